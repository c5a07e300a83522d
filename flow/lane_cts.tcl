# clock tree, port budgets on the tree, setup and hold repair of the lane

source flow/checks.tcl
read_db $env(BUILD)/7_place.odb
source flow/corners.tcl
read_constraints $env(SDC)
set_routing_layers -signal M2-M5 -clock M2-M5

# Clock wires are estimated on M5, whose resistance is under half of the platform's clock wire value.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# The fast XOR views lack an arc group, which the first timing update warns about once.
report_worst_slack -max
require_constrained_endpoints

# SRAM clock pins off the tree
# The tree builder would put the four SRAMs on a macro tree of their own, clocked well apart from the
# registers. Their clock pins are taken off core_clk here and hung on an early branch below.
set block [ord::get_db_block]
set clock_net [$block findNet core_clk]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} { error "[$inst getName]/clk is not on core_clk" }
    $pin disconnect
    lappend srams $inst
}
if {[llength $srams] != 4} { error "expected four SRAMs, found [llength $srams]" }

# register tree
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -max_skew 60 -max_sink_slew 70 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean register latency at the slow corner
proc clock_arrival {pin} {
    sta::with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[catch {clock_arrival $pin} arrival]} continue
    set total [expr {$total + $arrival}]
    incr count
}
set register_latency [expr {$total / $count}]
puts [format "register latency %.1f ps over %d clock pins" $register_latency $count]

# SRAMs on an early branch
# Each SRAM gets a buffer of its own beside its clock pin, fed from the tree net nearest to that pin
# whose arrival lies 70 to 110 ps before the registers' mean. The earlier SRAM clock covers most of its
# 50 ps hold at the write inputs, which would otherwise take several delay cells on each of 513 pins,
# and it helps the read paths, which are the longer ones.
set micron [$block getDbUnitsPerMicron]
set branch_nets {}
set front [list $clock_net]
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            lappend next $output
            set lead [expr {$register_latency - [clock_arrival [get_pins [$inst getName]/Y]]}]
            if {$lead >= 70 && $lead <= 110} { lappend branch_nets [list $output [$inst getLocation] $lead] }
        }
    }
    set front $next
}
if {![llength $branch_nets]} { error "no tree net arrives 70 to 110 ps before the registers" }
foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best {}
    foreach candidate $branch_nets {
        lassign $candidate net location lead
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net $lead] }
    }
    lassign $best distance net lead
    set name [$sram getName]
    set leaf [odb::dbNet_create $block "sram_clock_[lindex [split $name .] 0]"]
    $leaf setSigType CLOCK
    $pin connect $leaf
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] "sram_clock_buffer_[lindex [split $name .] 0]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    set side [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
    $buffer setLocation [expr {round($x + $side * 3 * $micron)}] [expr {round($y - 2 * $micron)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s: clock from %s, %.1f ps ahead, %.1f um away" $name [$net getName] $lead [expr {double($distance) / $micron}]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# port budgets on the tree
set ::clock_tree_built 1
read_constraints $env(SDC)
require_constrained_endpoints
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# repair against the propagated clocks
# Hold is repaired over both corners with 10 ps in hand, which covers the few ps that flat timing at
# the top reads worse than the lane alone.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
require_legal_macros
require_connected_supplies

# timing at both corners, propagated clocks, placement parasitics
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $env(BUILD)/8_cts_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $env(BUILD)/8_cts_hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $env(BUILD)/8_cts_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $env(BUILD)/8_cts_electrical.rpt
report_design_area

write_db $env(BUILD)/8_cts.odb
write_def $env(BUILD)/8_cts.def
