# first global placement of the top logic in the spine

source flow/checks.tcl
read_db $env(BUILD)/4_scan.odb
source flow/libraries.tcl
read_liberty $env(LANE_LIB)
read_constraints $env(SDC)
set_routing_layers -signal M2-M7 -clock M2-M7

# edge registers
# The port budgets leave under 300 ps between a memory-side pin and its register, so every register that
# a host or memory pin reaches through buffers and inverters alone is fixed beside its pin, in the rows
# nearest the pin, filled from the die edge inwards. Each edge reset synchronizer, which gates that
# edge's handshake outputs, goes first, in the middle rows. A pin that reaches more than four registers
# drives an enable, and those registers stay free.
set block [ord::get_db_block]
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]
set site [[[lindex $rows 0 1] getSite] getWidth]
set depth_limit [expr {round(20.0 * [$block getDbUnitsPerMicron])}]

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc port_registers {term} {
    set input [expr {[$term getIoType] eq "INPUT"}]
    set net [$term getNet]
    set found {}
    for {set step 0} {$step < 3 && $net ne "NULL"} {incr step} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {$input != [$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                foreach other [$inst getITerms] {
                    if {$input ? [$other isOutputSignal] : [$other isInputSignal]} { set next [$other getNet] }
                }
            }
        }
        set net $next
    }
    return $found
}

# Rows under the lanes' halos are cut into short pieces, so an edge takes only the rows that reach it.
set west_end [tcl::mathfunc::min {*}[lmap pair $rows { [[lindex $pair 1] getBBox] xMin }]]
set east_end [tcl::mathfunc::max {*}[lmap pair $rows { [[lindex $pair 1] getBBox] xMax }]]

# taps and endcaps already in each row, by the row's height
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc fix_at_edge {side inst y} {
    global rows site used taken depth_limit west_end east_end
    set width [expr {([[$inst getMaster] getWidth] + $site - 1) / $site * $site}]
    set best ""
    foreach pair $rows {
        lassign $pair bottom row
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $depth_limit} continue
        if {$side eq "west" ? [$box xMin] > $west_end : [$box xMax] < $east_end} continue
        if {![info exists used($row)]} { set used($row) [expr {4 * $site}] }
        if {$used($row) + $width > $depth_limit} continue
        set distance [expr {abs($bottom - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row $bottom] }
    }
    if {$best eq ""} { error "no room at the $side edge for [$inst getName]" }
    lassign $best distance row bottom
    set box [$row getBBox]
    set clear 0
    while {!$clear} {
        set x [expr {$side eq "west" ? [$box xMin] + $used($row) : [$box xMax] - $used($row) - $width}]
        set clear 1
        foreach span [expr {[info exists taken($bottom)] ? $taken($bottom) : {}}] {
            lassign $span low high
            if {$x < $high && $low < $x + $width} {
                set used($row) [expr {$side eq "west" ? $high - [$box xMin] : [$box xMax] - $low}]
                set clear 0
                break
            }
        }
    }
    incr used($row) $width
    $inst setOrient [$row getOrient]
    $inst setLocation $x $bottom
    $inst setPlacementStatus FIRM
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc pin_y {term} {
    set box [$term getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

# the SLVT twin of a cell, with twice the drive for a gate of drive 1
proc fastest {master} {
    set name [regsub {_(R|L|SL)$} [$master getName] _SL]
    set stronger [[ord::get_db] findMaster [regsub {x1_} $name x2_]]
    expr {$stronger ne "NULL" ? $stronger : [[ord::get_db] findMaster $name]}
}

# edge reset gates
# Each handshake output is its register ANDed with the edge synchronizer's output, through a gate that
# drives the pin, and the synchronizer's output mux also takes core_rst_n through an inverter that
# synthesis shares between both edges. Every edge gets its own inverter. The mux and the inverter stand
# beside the synchronizer, and the output gate and its register beside the pin, so that only the reset
# trunk crosses the die. On the memory side, whose outputs have 319 ps from core_rst_n, each output also
# gets a copy of the mux beside its gate, and the register behind the gate is fixed there too. These
# gates are SLVT, since repair leaves fixed cells at their size.
proc edge_gates {side synchronizer ports copies} {
    global block db reset_inverters
    set held [[[$block findInst "$synchronizer.held\$_DFF_PN0_"] findITerm QN] getNet]
    set muxes {}
    foreach iterm [$held getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} { lappend muxes [$iterm getInst] }
    }
    set muxes [lsort -unique $muxes]
    if {[llength $muxes] != 1} { error "$synchronizer drives [llength $muxes] gates, expected its output mux alone" }
    set mux [lindex $muxes 0]
    set reset [[$block findBTerm core_rst_n] getNet]
    set inverter NULL
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set source [driver [$iterm getNet]]
        if {$source eq "NULL" || ![string match INV* [[$source getMaster] getName]]} continue
        if {[[$source findITerm A] getNet] ne $reset} continue
        if {$inverter eq "NULL"} {
            set inverter [odb::dbInst_create $block [$source getMaster] "reset_invert_$side"]
            [$inverter findITerm A] connect $reset
            set inverted [odb::dbNet_create $block "reset_inverted_$side"]
            [$inverter findITerm Y] connect $inverted
            lappend reset_inverters $source
        }
        $iterm connect $inverted
    }
    if {$inverter eq "NULL"} { error "the mux of $synchronizer takes no inverted core_rst_n" }
    if {$copies} { $inverter swapMaster [$db findMaster INVx3_ASAP7_75t_SL] }
    fix_at_edge $side $mux $::middle
    fix_at_edge $side $inverter $::middle
    set muxed [[$mux findITerm Y] getNet]
    foreach port $ports {
        set term [$block findBTerm $port]
        set gate [driver [$term getNet]]
        if {$gate eq "NULL" || [[$gate getMaster] isSequential]} { error "$port is not driven by a gate" }
        if {$copies} {
            set copy [odb::dbInst_create $block [fastest [$mux getMaster]] "reset_mux_$port"]
            foreach iterm [$mux getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set output [odb::dbNet_create $block "reset_muxed_$port"]
            [$copy findITerm Y] connect $output
            foreach iterm [$gate getITerms] {
                if {[$iterm getNet] eq $muxed} { $iterm connect $output }
            }
            fix_at_edge $side $copy [pin_y $term]
            $gate swapMaster [fastest [$gate getMaster]]
        }
        fix_at_edge $side $gate [pin_y $term]
        if {!$copies} continue
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set source [driver [$iterm getNet]]
            if {$source ne "NULL" && [[$source getMaster] isSequential]} { fix_at_edge $side $source [pin_y $term] }
        }
    }
}

set db [ord::get_db]
set middle [lindex $rows [expr {[llength $rows] / 2}] 0]
set reset_inverters {}
foreach {side synchronizer ports gated copies} {
    west u_reset_west host_* {host_wr_ready host_rd_valid} 0
    east u_reset_east mem_* {mem_rd_ready mem_wr_valid} 1
} {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "$synchronizer.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            fix_at_edge $side $inst $middle
            incr count
        }
    }
    if {!$count} { error "no flops in $synchronizer" }
    edge_gates $side $synchronizer $gated $copies
    set gated_middle($side) [expr {([pin_y [$block findBTerm [lindex $gated 0]]] + [pin_y [$block findBTerm [lindex $gated 1]]]) / 2}]
    foreach term [$block getBTerms] {
        if {![string match $ports [$term getName]]} continue
        set registers [port_registers $term]
        if {[llength $registers] > 4} continue
        set box [$term getBBox]
        foreach inst $registers {
            if {[$inst isFixed]} continue
            fix_at_edge $side $inst [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    puts "$side edge: $count registers fixed"
}
foreach inverter [lsort -unique $reset_inverters] {
    set output [[$inverter findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1} continue
    puts "shared reset inverter [$inverter getName] removed"
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $output
}

# reset trunk
# core_rst_n enters at the north centre and must reach both edges within the port budget: 319 ps on
# the memory side, from pin to pin. The trunk runs down the central channel and along the spine on M6
# and M7, with a buffer at the channel mouth and one every 130 um or so, the last at each edge midway
# between the two gated outputs. Its cells and nets are kept out of repair, which would rebuild it on the lower layers.
# At the slow corner a buffer costs about 35 ps whatever it drives, so on these layers stages of 130 um
# are quicker than shorter ones. Two buffers at the channel mouth split the trunk, so that the east
# branch, which has the least time, carries no other load.
proc fix_near {inst x y} {
    global rows site taken
    set width [expr {([[$inst getMaster] getWidth] + $site - 1) / $site * $site}]
    set best ""
    foreach pair $rows {
        lassign $pair bottom row
        set box [$row getBBox]
        foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
            set left [expr {[$box xMin] + (($x - [$box xMin]) / $site + $step) * $site}]
            if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
            set clear 1
            foreach span [expr {[info exists taken($bottom)] ? $taken($bottom) : {}}] {
                lassign $span low high
                if {$left < $high && $low < $left + $width} { set clear 0; break }
            }
            if {!$clear} continue
            set distance [expr {abs($bottom - $y) + abs($left - $x)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row $bottom $left] }
            break
        }
    }
    if {$best eq ""} { error "no room for [$inst getName] near [expr {$x / 1000.0}] um" }
    lassign $best distance row bottom left
    lappend taken($bottom) [list $left [expr {$left + $width}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
}

set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_top [lindex $rows end 0]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set reset [[$block findBTerm core_rst_n] getNet]
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_pitch [expr {round(130 * $micron)}]
set trunk_cells {}
set trunk_nets {}
foreach {side synchronizer} {west u_reset_west east u_reset_east} {
    set loads {}
    foreach iterm [$reset getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]
        if {[string match "$synchronizer.*" $name] || $name eq "reset_invert_$side"} { lappend loads $iterm }
    }
    set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set edge_x [expr {$side eq "west" ? [$die xMin] + 8 * $micron : [$die xMax] - 12 * $micron}]
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $pins -buffer_name reset_trunk_${side}_edge \
        -net_name reset_trunk_${side}_edge]
    set inst [$block findInst [get_name $buffer]]
    fix_at_edge $side $inst $gated_middle($side)
    lappend trunk_cells $inst
    set x [lindex [$inst getLocation] 0]
    set step 1
    while {abs($centre - $x) > 1.3 * $trunk_pitch} {
        set x [expr {$side eq "west" ? $x + $trunk_pitch : $x - $trunk_pitch}]
        set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins [$inst getName]/A] \
            -buffer_name reset_trunk_${side}_$step -net_name reset_trunk_${side}_$step]
        set inst [$block findInst [get_name $buffer]]
        fix_near $inst $x $spine_top
        lappend trunk_cells $inst
        incr step
    }
    set branch($side) [get_pins [$inst getName]/A]
}
foreach iterm [$reset getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $trunk_cells} {
        lappend branch(west) [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
# The east trunk ends in an inverter, which drives the output muxes' inverted reset inputs itself. The
# edge inverter behind it then only turns the reset back for the synchronizer's flops, which have time.
set edge [$block findInst [get_name [get_cells reset_trunk_east_edge*]]]
$edge swapMaster [$db findMaster INVx6_ASAP7_75t_SL]
set trunk_end [[$edge findITerm Y] getNet]
set turned [[[$block findInst reset_invert_east] findITerm Y] getNet]
set muxes [lmap iterm [$turned getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set flops [lmap iterm [$trunk_end getITerms] { expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] ? $iterm : [continue]} }]
foreach iterm $muxes { $iterm connect $trunk_end }
foreach iterm $flops { $iterm connect $turned }

foreach side {east west} {
    set root [insert_buffer -buffer_cell $trunk_buffer -load_pins $branch($side) -buffer_name reset_trunk_${side}_root \
        -net_name reset_trunk_${side}_root]
    set inst [$block findInst [get_name $root]]
    fix_near $inst $centre $spine_top
    lappend trunk_cells $inst
}
foreach inst $trunk_cells {
    lappend trunk_nets [[$inst findITerm Y] getNet]
    puts [format "%s at %.1f %.1f um" [$inst getName] {*}[lmap value [$inst getLocation] { expr {double($value) / $micron} }]]
}
lappend trunk_nets $reset
set_dont_touch [lmap inst $trunk_cells { get_cells [$inst getName] }]
set_dont_touch [lmap net $trunk_nets { get_nets [$net getName] }]
set_net_routing -layers M6-M7 [lmap net $trunk_nets { get_nets [$net getName] }]
global_connect

global_placement -timing_driven -routability_driven -density 0.60

write_db $env(BUILD)/5_global.odb
write_def $env(BUILD)/5_global.def
