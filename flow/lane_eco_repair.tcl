# repair stage of the lane's ECO, run by flow/eco_apply.tcl (ECO_REPAIR)

# The ECO may add or move at most 2% of the lane's cells, and the patch alone takes most of that. Every
# cell of the base lane is held where it stands again, so that legalizing the new cells moves none of
# them, and no cell is moved for shorter wires. A locked cell also keeps its master, so sizing and
# threshold swaps below reach the new cells alone, which count as added whatever their size.
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental

# new registers
# The patch gives every new register the smallest scan flop, and repair does not size flops. The later
# set's start flag drives 33 loads across the loop, so each new register takes the size that its loads
# ask for.
foreach entry $registers {
    set inst [lindex $entry 0]
    if {![regexp {^SDFHx1_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> flavour]} continue
    set loads 0
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] { incr loads [$iterm isInputSignal] }
    set size [expr {$loads > 16 ? 4 : $loads > 8 ? 3 : $loads > 4 ? 2 : 1}]
    if {$size == 1} continue
    $inst swapMaster [$db findMaster SDFHx${size}_$flavour]
    puts "register [$inst getName]: $loads loads, SDFHx$size"
}

# new cells sized first
# Setup repair buffers before it has sized the cells of a path to the end, and on this patch it added 271
# buffers where sizing alone leaves the loop within a few picoseconds of closing.
repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_last_gasp -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_remap -max_passes 20

# nets of the new cells
# The patch hangs new loads on reused nets, up to 64 on one AND5x1 of the start test, and design repair
# buffers these with every other net held.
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
set touched [eco_nets]
set held [lmap net [get_nets *] { expr {[dict exists $touched [get_full_name $net]] ? [continue] : $net} }]
puts "nets of the new cells: [dict size $touched]"
set_dont_touch $held
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design {*}$::repair_design_options
set_case_analysis 0 [get_ports {scan_en scan_mode}]
unset_dont_touch $held

repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_last_gasp

# slow nets of the ECO
# The base lane leaves some nets between 90% of the slew limit (288 ps) and the limit, SRAM inputs among
# them, and sign-off passes them. Only the ECO's own nets are repaired to 288 ps.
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
    set held [lmap net [get_nets *] { expr {[dict exists $slow [get_full_name $net]] ? [continue] : $net} }]
    set_dont_touch $held
    repair_design {*}$::repair_design_options
    unset_dont_touch $held
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# hold on the ECO's nets
# The base lane's own short paths meet hold by 2.57 ps in the flow and 7.04 ps in sign-off, and padding
# them took 31 buffers, so every net but the ECO's is held. The new registers' scan hops need a margin,
# because the flow's fast corner reads the scan flop's clock to QN about 8 ps slower than sign-off does.
# One such hop read +13.8 ps in the flow and +1.4 ps in sign-off.
set touched [eco_nets]
set held [lmap net [get_nets *] { expr {[dict exists $touched [get_full_name $net]] ? [continue] : $net} }]
set_dont_touch $held
repair_timing -hold -hold_margin 8 -skip_cell_moves
unset_dont_touch $held

# legal places and routes of the changed nets
detailed_placement
check_placement -verbose
global_route -end_incremental
route_changes

foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
