# repair of the routed top on extracted wires, and the routes again for what changed

source flow/checks.tcl
source flow/top_clocks.tcl
read_db $env(BUILD)/10_route.odb
source flow/corners.tcl
read_liberty -corner slow $env(LANE_LIB)
read_liberty -corner fast $env(LANE_FAST_LIB)
set_dont_use {BUFx2_ASAP7* BUFx3_ASAP7*}
set ::clock_tree_built 1
read_constraints $env(SDC)
set_routing_layers -signal M2-M7 -clock M2-M7

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $env(BUILD)/11_eco_before.spef
read_spef -corner slow $env(BUILD)/11_eco_before.spef
read_spef -corner fast $env(BUILD)/11_eco_before.spef
report_worst_slack -max
report_tns
report_worst_slack -min

# edits, with the routes of what they touch updated at the end
global_route -start_incremental

# clock gates ahead of the tree
# A gate drives a branch of the tree, so its clock arrives early, and the enable of the memory output
# register's gate, from mem_wr_ready, missed by 43.5 ps while its registers stood 22 ps ahead of the
# mean. Each gate whose registers are on average more than 15 ps ahead gets a buffer before its clock
# pin, which moves the gate and its registers later together.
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
set delayed_gates {}
dict for {gate offsets} $gate_of {
    if {[tcl::mathop::+ {*}$offsets] / [llength $offsets] >= -15} continue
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

# setup, slews and hold
# Slews are repaired by placement estimates, for the reason given in the global routing stage.
if {[info exists env(PNR_SETTINGS)] && $env(PNR_SETTINGS) ne ""} { source $env(PNR_SETTINGS) }
repair_timing -setup
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
read_spef -corner slow $env(BUILD)/11_eco_before.spef
read_spef -corner fast $env(BUILD)/11_eco_before.spef

# Repair brings the top to about 35.4% SLVT cells, over the specification's 35%. Cells on paths with
# slack go back to a slower threshold, at the same size, down to 5 ps of slack.
repair_timing -recover_power 100 -skip_size_down -setup_margin 5
unset_dont_use {BUFx2_ASAP7* BUFx3_ASAP7*}
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental

# routes of the changed nets
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $env(BUILD)/11_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $env(BUILD)/11_eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
}
puts "router violations $violations"

write_db $env(BUILD)/11_eco.odb
write_def $env(BUILD)/11_eco.def
