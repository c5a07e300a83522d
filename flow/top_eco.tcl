# repair of the routed top on extracted wires, and the routes again for what changed

source flow/checks.tcl
source flow/top_clocks.tcl
read_db $env(BUILD)/10_route.odb
source flow/extraction.tcl
source flow/corners.tcl
read_liberty -corner slow $env(LANE_LIB)
read_liberty -corner fast $env(LANE_FAST_LIB)
set_dont_use {BUFx2_ASAP7* BUFx3_ASAP7*}
# SLVT is given out only by the threshold stage, path by path, to hold the share well under 35%
set_dont_use *_ASAP7_75t_SL
set ::clock_tree_built 1
read_top_constraints $env(SDC)
set_routing_layers -signal M2-M7 -clock M2-M7

# timing on extracted wires
# The port budgets follow the tree (the constraints take the clock's mean arrival when read), so the
# constraints are read again after each change to the tree.
proc extracted_timing {name} {
    global env platform
    extract_with_vias $name
    read_spef -corner slow $env(BUILD)/$name.spef
    read_spef -corner fast $env(BUILD)/$name.spef
    read_top_constraints $env(SDC)
    # a set_load read after the parasitics is timed wrongly until they are read again
    read_spef -corner slow $env(BUILD)/$name.spef
    read_spef -corner fast $env(BUILD)/$name.spef
    report_worst_slack -max
    report_tns
    report_worst_slack -min
}

# routes of the changed nets
proc route_changes {} {
    global env
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $env(BUILD)/11_eco_drc.rpt -verbose 1
    set violations [route_markers]
    if {$violations > 0} {
        detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $env(BUILD)/11_eco_drc.rpt -verbose 1
        set violations [route_markers]
    }
    puts "router violations $violations"
}

# The last repairs of each round: hold buffers that setup cannot afford, SLVT for what still misses
# setup, and hold.
# Hold repair at the tree stage padded the paths from mem_rd_data into the dispatcher's east registers
# against that stage's clocks. On lzc_top-11 six buffers stood on each, with 43 ps of hold slack at the
# fast corner left over, and the paths missed setup by up to 21.3 ps on extracted wires. The surplus
# buffers go, keeping 10 ps of hold in hand at both corners, before hold repair, so that hold repair sees
# the faster registers too.
proc finish_round {} {
    puts "hold buffers taken out: [trim_hold_buffers 10 10]"
    puts "registers and clock gates made SLVT: [slvt_late_registers]"
    unset_dont_use {BUFx2_ASAP7* BUFx3_ASAP7*}
    repair_timing -hold -hold_margin 10
    set_dont_use {BUFx2_ASAP7* BUFx3_ASAP7*}
    report_worst_slack -max
    report_worst_slack -min
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    route_changes
}

extracted_timing 11_eco_before

# first round of edits, with the routes of what they touch updated at the end
global_route -start_incremental

# clock gates short of setup
# A gate whose enable keeps under 10 ps of setup slack on the extracted wires takes the SLVT master of
# its size, which has the same outline and pins, so no wire changes.
set faster 0
foreach cell [get_cells -quiet -filter {ref_name =~ ICGx*} *] {
    if {[get_property [get_pins [get_full_name $cell]/ENA] slack_max] < 10} {
        incr faster [slvt_clock_gate [sta::sta_to_db_inst $cell]]
    }
}
puts "clock gates short of setup made SLVT: $faster"
report_worst_slack -max

# clock gates ahead of the tree
# A gate drives a branch of the tree, so its clock arrives early, and the enable of the memory output
# register's gate, from mem_wr_ready, missed by 43.5 ps while its registers stood 22 ps ahead of the
# mean (lzc_top-08). A buffer before a gate's clock pin moves the gate and its registers later together.
set arrivals [dict get [::clock_arrival::sinks core_clk] slow]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set block [ord::get_db_block]
set gate_of {}
dict for {pin time} $arrivals {
    set net [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK] getNet]
    for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            dict lappend gate_of [$driver getName] [expr {$time - $mean}]
            break
        }
        if {![regexp {^(BUF|CKINV|INV|HB)} $master]} break
        set net [[$driver findITerm A] getNet]
    }
}
# Only a gate whose enable keeps under 10 ps of setup slack gets the buffer, and only if none of its
# registers is behind the mean, since the buffer's 10 to 20 ps then keep its port registers within 30 ps
# of the mean. On lzc_top-11 and lzc_top-12 every gate whose registers stood over 15 ps ahead got one
# (113 gates), among them the gates of the dispatcher's east registers, which take mem_rd_data: their
# later clock called for more hold buffers on those inputs, and setup then missed by 21.3 and 18.5 ps there. An early register behind an
# input port gains in hold, at the fast corner, what it loses in setup at the slow one, where buffers
# are about twice as slow.
set delayed_gates {}
dict for {gate offsets} $gate_of {
    if {[get_property [get_pins $gate/ENA] slack_max] >= 10 || [tcl::mathfunc::max {*}$offsets] >= 0} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $gate/CLK] -buffer_name gate_clock_delay -net_name gate_clock_delay
    lappend delayed_gates $gate
}
puts "clock gates delayed: [llength $delayed_gates]"

# port registers early on the tree
# Routing the clock nets left a port register 31.4 ps ahead of the mean at the slow corner, where the
# port budgets allow 30. Each port register more than 24 ps ahead gets a buffer in front of its clock pin.
set ports [dict create {*}[concat {*}[lmap name [port_registers] { list [string map {\\ {}} $name] 1 }]]]
set arrivals [dict get [::clock_arrival::sinks core_clk] slow]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set delayed 0
dict for {pin time} $arrivals {
    if {$mean - $time <= 24 || ![dict exists $ports [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $pin] -buffer_name port_clock_delay -net_name port_clock_delay
    incr delayed
}
puts "port registers delayed: $delayed"
read_top_constraints $env(SDC)

# setup, slews and hold
# Slews are repaired by placement estimates, for the reason given in the global routing stage, and then
# the nets still over 90% of the limit on their extracted wires alone.
if {[info exists env(PNR_SETTINGS)] && $env(PNR_SETTINGS) ne ""} { source $env(PNR_SETTINGS) }
# Setup repair on extracted wires is the first that may use SLVT, and only on the paths it mends. Without
# it lzc_top-20 ended this stage at -35.9 ps and the threshold stage left one path at -2.6 ps, from
# mem_wr_ready into a register that the tree clocks 94 ps early. Releasing SLVT releases the barred thin
# cells' and small buffers' SLVT masters too, so those are barred again (lzc_top-21 took HB1xp67 cells).
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ* DHL* DLL* SDF* ICG* BUFx2_ASAP7* BUFx3_ASAP7*}
unset_dont_use *_ASAP7_75t_SL
set_dont_use $barred_cells
repair_timing -setup -setup_margin 10
set_dont_use *_ASAP7_75t_SL
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 {*}$::repair_design_options
set_case_analysis 0 [get_ports {scan_en scan_mode}]
read_spef -corner slow $env(BUILD)/11_eco_before.spef
read_spef -corner fast $env(BUILD)/11_eco_before.spef
repair_slow_nets 288

# Repair brings the top to about 35.4% SLVT cells, over the specification's 35%. Cells on paths with
# slack go back to a slower threshold, at the same size, down to 10 ps of slack.
repair_timing -recover_power 100 -skip_size_down -setup_margin 10
finish_round

# second round on the routes of the first
# Timing after the first round's routes differs from its estimates for the nets it changed, so setup,
# slews and hold are repaired once more on extracted wires.
extracted_timing 11_eco_round1
global_route -start_incremental
unset_dont_use *_ASAP7_75t_SL
set_dont_use $barred_cells
repair_timing -setup -setup_margin 10
set_dont_use *_ASAP7_75t_SL
repair_slow_nets 288
finish_round

write_db $env(BUILD)/11_eco.odb
write_def $env(BUILD)/11_eco.def
