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
# nearest the pin, filled from the die edge inwards. A pin that reaches more than four registers drives
# an enable, and those registers stay free.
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

# registers behind a few gates of logic from an input, up to the given depth
proc logic_registers {term depth} {
    set found {}
    set front [list [$term getNet]]
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || [string match ICG* [$master getName]]} continue
                if {[$master isSequential]} {
                    lappend found [$iterm getInst]
                    continue
                }
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
                }
            }
        }
        set front [lsort -unique $next]
    }
    lsort -unique $found
}

foreach {side ports} {west host_* east mem_*} {
    set count 0
    foreach term [$block getBTerms] {
        if {![string match $ports [$term getName]]} continue
        set registers [port_registers $term]
        # An input that drives an enable (mem_wr_ready, host_rd_ready) reaches its few control
        # registers through logic alone. Those are fixed beside the pin too, since placement left the
        # memory side's took_q in the middle of the spine, with the logic that it shares with
        # hold_control beside the pin, which then missed by 68 ps on extracted wires.
        if {[llength $registers] > 4 || ![llength $registers]} {
            if {[$term getIoType] ne "INPUT"} continue
            set registers [logic_registers $term 5]
            if {[llength $registers] > 8} continue
            if {[llength $registers]} { puts "[$term getName]: [llength $registers] registers behind its logic" }
        }
        set box [$term getBBox]
        foreach inst $registers {
            if {[$inst isFixed]} continue
            fix_at_edge $side $inst [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {!$count} { error "no register found behind the $side pins" }
    puts "$side edge: $count registers fixed"
}
global_connect

global_placement -timing_driven -routability_driven -density 0.60

write_db $env(BUILD)/5_global.odb
write_def $env(BUILD)/5_global.def
