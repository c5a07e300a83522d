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

# unit regions off
# The regions placed the units, and every cell of theirs is placed now. Clock and repair buffers join
# no group, and the placer keeps cells out of a region whose group they are not in, so with the regions
# left in place all 533 tree buffers stood in the middle channel and the port band, up to 80 um from
# their registers (leaf slews of 100 ps, 120 ps of skew). The regions are removed before the tree.
foreach region [$block getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

# clock gates near their registers
# Each gate that clocks more than 32 registers is copied, one copy for every group of up to 32 registers
# that lie together. Every gate stands at the centre of its group and is sized for it, so each gated
# branch is a short leaf like the free ones. With the large gates left whole (up to 529 registers) the
# tree needed 2,700 hold buffers, against 1,900 with the copies.
proc register_groups {pins limit} {
    if {[llength $pins] <= $limit} { return [list $pins] }
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set keyed {}
    foreach pin $pins {
        lappend keyed [list $pin {*}[lrange [$pin getAvgXY] 1 2]]
    }
    set sorted {}
    foreach entry [lsort -integer -index $axis $keyed] { lappend sorted [lindex $entry 0] }
    set half [expr {[llength $sorted] / 2}]
    concat [register_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [register_groups [lrange $sorted $half end] $limit]
}

set gates 0
set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    incr gates
    set output [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend pins $iterm }
    }
    set groups [register_groups $pins 32]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set cell $gate
        } else {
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
        set sum_x 0
        set sum_y 0
        foreach pin $group {
            lassign [$pin getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $cell setPlacementStatus PLACED
        if {[llength $group] > 8} {
            $cell swapMaster [[ord::get_db] findMaster [expr {[llength $group] > 16 ? "ICGx3_ASAP7_75t_R" : "ICGx2_ASAP7_75t_R"}]]
        }
        incr index
    }
}
puts "clock gates: $gates, copies added: $copies"
global_connect
detailed_placement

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
# The SRAM clocks arrive 70 to 110 ps before the registers' mean. That covers most of the SRAM's 50 ps
# hold at the write inputs, which would otherwise take several delay cells on each of 513 pins, and it
# helps the read paths, which are the longer ones. Nets that early lie 50 to 150 um from the SRAMs, so
# each SRAM gets two buffers: one beside the tree buffer that it taps, which drives the wire, and one
# beside the clock pin. The tap is picked by the lead measured at the pin, and another one if that misses.
set micron [$block getDbUnitsPerMicron]
set taps {}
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
            lappend taps [list $output $inst $lead]
        }
    }
    set front $next
}
proc sram_branch {sram tap} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set name [lindex [split [$sram getName] .] 0]
    lassign $tap net driver lead
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found x y
    set wire [odb::dbNet_create $block "sram_clock_wire_$name"]
    set leaf [odb::dbNet_create $block "sram_clock_$name"]
    $wire setSigType CLOCK
    $leaf setSigType CLOCK
    set head [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "sram_clock_head_$name"]
    set tail [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "sram_clock_buffer_$name"]
    [$head findITerm A] connect $net
    [$head findITerm Y] connect $wire
    [$tail findITerm Y] connect $leaf
    $pin connect $leaf
    lassign [$driver getLocation] driver_x driver_y
    $head setLocation $driver_x [expr {$driver_y + round(0.54 * $micron)}]
    set side [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
    $tail setLocation [expr {round($x + $side * 3 * $micron)}] [expr {round($y - 2 * $micron)}]
    set added [list $head $tail]
    set nets [list $wire $leaf]

    # A wire of more than 100 um gets a repeater halfway.
    if {abs($driver_x - $x) + abs($driver_y - $y) > 100 * $micron} {
        set middle [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "sram_clock_middle_$name"]
        set second [odb::dbNet_create $block "sram_clock_wire2_$name"]
        $second setSigType CLOCK
        [$middle findITerm A] connect $wire
        [$middle findITerm Y] connect $second
        [$tail findITerm A] connect $second
        $middle setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
        lappend added $middle
        lappend nets $second
    } else {
        [$tail findITerm A] connect $wire
    }
    foreach inst $added { $inst setPlacementStatus PLACED }
    return [list $added $nets]
}
foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found x y
    set chain 60.0
    set tried {}
    for {set try 0} {$try < 4} {incr try} {
        set best {}
        foreach tap $taps {
            if {[lindex $tap 0] in $tried} continue
            lassign [[lindex $tap 1] getLocation] tap_x tap_y
            set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $micron}]
            set score [expr {abs([lindex $tap 2] - 90.0 - $chain) + 0.2 * $distance}]
            if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $tap $distance] }
        }
        lassign $best score tap distance
        lappend tried [lindex $tap 0]
        set added [sram_branch $sram $tap]
        estimate_parasitics -placement
        set lead [expr {$register_latency - [clock_arrival [get_pins [$sram getName]/clk]]}]
        puts [format "%s: try %d, tap %.1f ps ahead and %.1f um away, %.1f ps ahead at the pin" [$sram getName] $try [lindex $tap 2] $distance $lead]
        if {($lead >= 70 && $lead <= 110) || $try == 3} break
        set chain [expr {[lindex $tap 2] - $lead}]
        $pin disconnect
        foreach inst [lindex $added 0] { odb::dbInst_destroy $inst }
        foreach net [lindex $added 1] { odb::dbNet_destroy $net }
    }
    if {$lead < 70 || $lead > 110} { error [format "%s: clock %.1f ps ahead, outside 70 to 110" [$sram getName] $lead] }
    puts [format "%s: clock from %s, %.1f ps ahead at the pin, tap %.1f um away" [$sram getName] \
        [[lindex $tap 0] getName] $lead $distance]
}

# buffers at ports that meet logic
# The handshake ports are gated with the reset in the RTL, so some ports meet an AND gate directly. Each
# of those gets a buffer of its own at the port. Ports on a register, a buffer or an inverter keep theirs.
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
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
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $port disconnect
        $port connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + round(1.08 * $micron)}]
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
puts "port buffers: $port_buffers"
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
# The scan controls are held by case analysis here, and repair then sees no slew on their nets, where
# sign-off reads 340 ps against 320 on the scan enable net. They are released for the electrical repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 {*}$::repair_design_options
set_case_analysis 0 [get_ports {scan_en scan_mode}]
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
