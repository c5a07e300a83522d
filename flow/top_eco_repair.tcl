# repair stage of the top's ECO, run by flow/eco_apply.tcl (ECO_REPAIR)

# The ECO may add or move at most 2% of the top's cells. Every cell of the base top is held where it stands
# again, so that legalizing the new cells moves none of them, and a locked cell also keeps its master, so
# sizing and threshold swaps below reach the new cells alone. The stage's former repair sized any cell and
# legalized with the old cells free to move, and 675 old cells of lzc_top-21 changed (eco2_layout-03).
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental

# nets of the new cells, reused nets among them
proc eco_nets {} {
    global block locked
    set old [dict create]
    foreach name $locked { dict set old $name 1 }
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $old [$inst getName]] || [$inst isFixed]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] 1 }
        }
    }
    return $nets
}

# every net but the given ones, for set_dont_touch
proc other_nets {nets} {
    lmap net [get_nets *] { expr {[dict exists $nets [get_full_name $net]] ? [continue] : $net} }
}

# new loads off short old paths
# A path of old cells alone can only have been slowed by the new loads on its nets, and the old cells stay
# as they are. On eco2_layout-09 two new cells on the QN of core_rst_n_central raised its delay by 38 ps,
# and new loads on u_dispatcher.raw_valid[3] cost lane 3's raw_in_valid 43 ps. So the new loads of every net
# on such a path within 10 ps of failing move behind a buffer of their own, placed by the net's driver.
proc old_only_paths {} {
    global block locked
    set old [dict create]
    foreach name $locked { dict set old $name 1 }
    set nets [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -slack_max 10] {
        set cells {}
        set path_nets {}
        foreach pin [[$path_end path] pins] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} { lappend path_nets [[sta::sta_to_db_net $net] getName] }
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq "" || [get_full_name $cell] eq ""} continue
            set inst [sta::sta_to_db_inst $cell]
            if {![$inst isFixed]} { lappend cells [$inst getName] }
        }
        set fresh [lmap cell $cells { expr {[dict exists $old $cell] ? [continue] : $cell} }]
        if {[llength $fresh]} continue
        foreach net $path_nets { dict set nets $net 1 }
    }
    return [dict keys $nets]
}
set isolated 0
foreach name [old_only_paths] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        if {[[$iterm getMTerm] getName] eq "CLK"} continue
        if {[$iterm isInputSignal] && [lsearch -exact $locked [[$iterm getInst] getName]] < 0} { lappend loads $iterm }
    }
    if {$driver eq "NULL" || ![llength $loads]} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_isolation_buffer_$isolated]
    set output [odb::dbNet_create $block eco_isolation_net_$isolated]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "new loads of $name behind eco_isolation_buffer_$isolated: [llength $loads]"
    incr isolated
}
puts "buffers for new loads on old paths: $isolated"
global_connect

# new cells sized first
# The arbiter's new logic runs 13 cells deep from offer_q to grant_q, synthesized without wires, and sizing
# and threshold swaps of those cells alone come before any buffer. Setup is repaired to 10 ps, since
# sign-off reads the long nets between the spine and the lanes up to 10 ps slower than the flow.
repair_timing -setup -setup_margin 10 -skip_cell_moves -skip_last_gasp -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_remap -max_passes 20

# slews and loads of the new cells' nets, every other net held
# Among them are the lanes' class outputs, which only the ECO reads, from the lanes' output drivers across
# the spine to the collector.
set touched [eco_nets]
puts "nets of the new cells: [dict size $touched]"
set held [other_nets $touched]
set_dont_touch $held
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design {*}$::repair_design_options
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# setup on the new cells' nets
# Buffers go onto the ECO's nets alone, with the old nets held as above.
repair_timing -setup -setup_margin 10 -skip_cell_moves -skip_last_gasp
unset_dont_touch $held

# slow nets of the ECO
# The base top leaves some nets between 90% of the slew limit (288 ps) and the limit, and sign-off passes
# them, so only the ECO's own nets are repaired to 288 ps.
set touched [eco_nets]
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_transition 288 [current_design]
sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
set slow [dict create]
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    set net [get_full_name [get_nets -of_objects $object]]
    if {[dict exists $touched $net]} { dict set slow $net 1 }
}
puts "nets of the ECO over 288 ps: [dict size $slow]"
if {[dict size $slow]} {
    set held [other_nets $slow]
    set_dont_touch $held
    repair_design {*}$::repair_design_options
    unset_dont_touch $held
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# hold on the ECO's nets
# Sign-off reads hold at the fast corner up to 4.5 ps worse than the flow on port paths, and a scan hop of
# a new register in the lane's ECO read 12 ps worse. The ECO's nets are padded to 10 ps with every other net
# held, so that the base top's own short paths stay as they are.
set touched [eco_nets]
set held [other_nets $touched]
set_dont_touch $held
repair_timing -hold -hold_margin 10 -skip_cell_moves
unset_dont_touch $held
report_worst_slack -max
report_worst_slack -min

# legal places and routes of the changed nets
detailed_placement
check_placement -verbose
global_route -end_incremental
route_changes

foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
