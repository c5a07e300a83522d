# clock trees of the top, port budgets on the trees, setup and hold repair

source flow/checks.tcl
source flow/top_checks.tcl
source flow/top_clocks.tcl
read_db $env(BUILD)/7_place.odb
source flow/corners.tcl
read_liberty -corner slow $env(LANE_LIB)
read_liberty -corner fast $env(LANE_FAST_LIB)
set_dont_use {BUFx2_ASAP7* BUFx3_ASAP7*}
# SLVT is given out only by the threshold stage, path by path, to hold the share well under 35%
set_dont_use *_ASAP7_75t_SL
read_top_constraints $env(SDC)
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
require_top_constrained

# clock gates near their registers
# A gate ahead of a large register gets its clock well before the tree's other leaves (195 ps for the
# east output register's 280 flops), which its enable from mem_wr_ready cannot afford. So each gate that
# clocks more than 32 registers is copied, one copy for each group of up to 32 registers that lie
# together, and every copy stands at the centre of its group, sized for it.
proc register_groups {pins limit} {
    if {[llength $pins] <= $limit} { return [list $pins] }
    set keyed [lmap pin $pins { list $pin {*}[lrange [$pin getAvgXY] 1 2] }]
    set xs [lmap entry $keyed { lindex $entry 1 }]
    set ys [lmap entry $keyed { lindex $entry 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap entry [lsort -integer -index [expr {$wide ? 1 : 2}] $keyed] { lindex $entry 0 }]
    set half [expr {[llength $sorted] / 2}]
    concat [register_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [register_groups [lrange $sorted $half end] $limit]
}

set block [ord::get_db_block]
set gates 0
set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    incr gates
    set output [[$gate findITerm GCLK] getNet]
    set pins [lmap iterm [$output getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    set index 0
    foreach group [register_groups $pins 32] {
        set cell $gate
        if {$index > 0} {
            set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
            foreach name {CLK ENA SE} { [$cell findITerm $name] connect [[$gate findITerm $name] getNet] }
            set net [odb::dbNet_create $block "[$output getName]_copy$index"]
            $net setSigType CLOCK
            [$cell findITerm GCLK] connect $net
            foreach pin $group {
                $pin disconnect
                $pin connect $net
            }
            incr copies
        }
        set xs [lmap pin $group { lindex [$pin getAvgXY] 1 }]
        set ys [lmap pin $group { lindex [$pin getAvgXY] 2 }]
        $cell setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
        $cell setPlacementStatus PLACED
        if {[llength $group] > 8} {
            $cell swapMaster [[ord::get_db] findMaster [expr {[llength $group] > 16 ? "ICGx3_ASAP7_75t_R" : "ICGx2_ASAP7_75t_R"}]]
        }
        incr index
    }
}
if {!$gates} { error "no clock gates found" }
puts "clock gates: $gates, copies added: $copies"

# The memory output register's gates, behind mem_wr_ready, missed setup by 24.5 ps at sign-off on
# lzc_top-10 as RVT cells. Every gate that an input port reaches takes the SLVT master of its size before
# the tree is built, so that the tree sees its delay.
set faster 0
foreach gate [port_clock_gates] { incr faster [slvt_clock_gate $gate] }
puts "clock gates on port paths made SLVT: $faster"
global_connect
detailed_placement

# core_clk and hclk trees
# The lanes' clock pins are sinks of the core_clk tree. The tree builder reads each lane's insertion delay
# from the clock tree path arcs of its timing view and drives the pin that much earlier than the top's
# registers, so that the lane's flops and the top's registers that talk to them see the same edge.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -max_sink_slew 70 -apply_ndr none
set_propagated_clock [all_clocks]

# buffers at ports that meet logic
# The AHB-Lite address, transfer and control inputs reach decoding gates directly, and sign-off's
# electrical check wants a buffer at each port that meets logic (21 ports on lzc_top-10). Each such port
# gets a buffer of its own, placed inside the core next to its pin. Ports on a register, a buffer, an
# inverter or a lane's pin keep theirs; clock nets are left to the tree.
set die [$block getDieArea]
set core [$block getCoreArea]
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![$master isSequential] && ![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
            set logic 1
        }
    }
    if {!$logic} continue
    set name [string map {[ _ ] _} [$port getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "port_buffer_$name"]
    set inner [odb::dbNet_create $block "port_net_$name"]
    if {[$port getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
    } else {
        $port disconnect
        $port connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
puts "port buffers: $port_buffers"
global_connect
detailed_placement
estimate_parasitics -placement

# port budgets on the trees
set ::clock_tree_built 1
read_top_constraints $env(SDC)
require_top_constrained
estimate_parasitics -placement
set lane_views [dict create slow $env(LANE_LIB) fast $env(LANE_FAST_LIB)]
report_top_clocks $lane_views
report_worst_slack -max
report_worst_slack -min

# repair against the propagated clocks
# The scan controls leave case analysis for the electrical repair, which would otherwise see no slew on
# the scan enable net. Hold keeps 10 ps in hand at both corners.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 {*}$::repair_design_options
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup
unset_dont_use {BUFx2_ASAP7* BUFx3_ASAP7*}
repair_timing -hold -hold_margin 10
set_dont_use {BUFx2_ASAP7* BUFx3_ASAP7*}
detailed_placement
optimize_mirroring
check_placement -verbose
require_legal_macros
require_connected_supplies

# timing at both corners, propagated clocks, placement parasitics
estimate_parasitics -placement
report_top_clocks $lane_views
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
