# last setup misses of the routed top, mended by threshold swaps alone

# Each register whose worst setup path starts at an input port and keeps under 5 ps here takes the SLVT
# master of its size. Its setup time at the slow corner is about 10 ps shorter (SDFHx1, 14 against 23 to
# 25 ps over the first slews of the Liberty table), and it has the same outline and pins, so no wire
# changes. A swap that takes the hold slack at the register's input or on the paths it launches under
# hold_margin, or lower where it was lower, is taken back, and hold must stay over 3 ps in all.
# hold_margin is the repair stage's hold margin. It was 5 ps until lzc_top-23, where the path pass below
# made the five hold buffers from mem_rd_data[13] into the dispatcher's east register SLVT, one by one,
# taking that path's fast-corner hold from 10.15 to 4.27 ps in the flow, and sign-off read -2.5 ps: the
# flow's fast corner is timed against the fast reference register too now (read_top_constraints), but
# sign-off's extraction still reads this kind of path about 4.4 ps worse.
# The bound was 15 ps while the flow read these paths 11 to 13 ps better than sign-off. On lzc_top-15,
# 5 ps on budgets read on extracted wires takes in all 74 input paths that 15 ps took in before, and 20
# more.

source flow/checks.tcl
source flow/top_clocks.tcl
read_db $env(BUILD)/11_eco.odb
source flow/extraction.tcl
source flow/corners.tcl
read_liberty -corner slow $env(LANE_LIB)
read_liberty -corner fast $env(LANE_FAST_LIB)
set ::clock_tree_built 1
read_top_constraints $env(SDC)

extract_with_vias 12_vt_before
read_spef -corner slow $env(BUILD)/12_vt_before.spef
read_spef -corner fast $env(BUILD)/12_vt_before.spef

# port budgets on extracted wires
# The constraints take the register nearest the mean clock arrival of the timing they are read in. Read
# before the parasitics, they took an east dispatcher register that stands at the mean on unrouted clock
# nets but 12 ps ahead of it on extracted wires, as the capturing east registers do. Sign-off picks its
# register on extracted wires. So the constraints are read again here, and the parasitics once more after
# them, because a set_load read later is timed wrongly until then.
read_top_constraints $env(SDC)
read_spef -corner slow $env(BUILD)/12_vt_before.spef
read_spef -corner fast $env(BUILD)/12_vt_before.spef
report_worst_slack -max
report_tns
report_worst_slack -min

set hold_margin 10.0
set block [ord::get_db_block]
sta::with_output_to_variable text { report_checks -path_delay max -slack_max 5 -group_path_count 5000 -endpoint_path_count 1 -format end }
set candidates {}
foreach line [split $text \n] {
    if {[regexp {^(\S+)/(D|ENA)\s+\((\S+)_ASAP7_75t_(R|L)\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> inst pin size vt slack]} {
        lappend candidates $inst $pin $size $slack
    }
}
set swapped 0
foreach {inst pin size slack} $candidates {
    sta::with_output_to_variable path { report_checks -path_delay max -to [get_pins $inst/$pin] -format full }
    if {![regexp {Startpoint: (\S+) \(input port} $path -> port]} continue
    set cell [$block findInst $inst]
    set slower [$cell getMaster]
    set faster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    if {$cell eq "NULL" || $faster eq "NULL"} { error "no SLVT master for $inst ($size)" }
    # hold at the register's input and on the paths that it launches, before and after
    set pins [get_pins $inst/$pin]
    if {[$cell findITerm QN] ne "NULL"} { lappend pins [get_pins $inst/QN] }
    set before [lmap item $pins { get_property $item slack_min }]
    $cell swapMaster $faster
    set after [lmap item $pins { get_property $item slack_min }]
    set kept 1
    foreach old $before new $after {
        if {$new < min($old, $hold_margin)} { set kept 0 }
    }
    if {!$kept} {
        $cell swapMaster $slower
        puts [format "kept: %s, hold would fall from %s to %s ps" $inst [join $before /] [join $after /]]
        continue
    }
    puts [format "SLVT: %s (%s, %.1f ps from %s)" $inst $size $slack $port]
    incr swapped
}
puts "registers behind input ports made SLVT: $swapped"

# cells on the paths still short of setup
# Repair keeps SLVT out, so what still keeps under 15 ps takes it here, one cell at a time along the
# endpoint's worst path from the endpoint back, until the endpoint has 15 ps. A swap keeps the outline
# and pins, and is taken back where it would bring the hold slack through the cell under hold_margin, or lower
# where it was lower. The margin covers what sign-off's extraction adds to long nets: on lzc_top-21 it
# read a path from u_host_collector.u_output.took_q, which the flow read at over +8.6 ps, at -1.1 ps.
set path_margin 15
# Cells of the clock network are left alone: a faster capture clock takes from every path it ends.
proc slvt_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> size] || [regexp {^(TAP|FILL|DECAP|ICG)} $name]} { return NULL }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} { return NULL }
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "CLK"} { return NULL }
        }
    }
    return [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
}
set path_swaps 0
set short_ends 0
for {set round 0} {$round < 10} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $path_margin]
    if {![llength $ends]} break
    set before_round $path_swaps
    foreach end $ends {
        set pins [lreverse [[$end path] pins]]
        set endpoint [lindex $pins 0]
        if {[get_property $endpoint slack_max] >= $path_margin} continue
        set seen {}
        foreach pin $pins {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq "" || [dict exists $seen [get_full_name $cell]]} continue
            dict set seen [get_full_name $cell] 1
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL"} continue
            set faster [slvt_master $inst]
            if {$faster eq "NULL"} continue
            set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
            if {![llength $outputs]} continue
            set before [lmap item $outputs { get_property $item slack_min }]
            set slower [$inst getMaster]
            $inst swapMaster $faster
            set kept 1
            foreach old $before new [lmap item $outputs { get_property $item slack_min }] {
                if {$new < min($old, $hold_margin)} { set kept 0 }
            }
            if {!$kept} {
                $inst swapMaster $slower
                continue
            }
            incr path_swaps
            if {[get_property $endpoint slack_max] >= $path_margin} break
        }
    }
    puts "round $round: [llength $ends] endpoints under $path_margin ps, [expr {$path_swaps - $before_round}] cells made SLVT"
    if {$path_swaps == $before_round} break
}
puts "cells on short paths made SLVT: $path_swaps"

report_worst_slack -max
report_tns
report_worst_slack -min
sta::with_output_to_variable text { report_worst_slack -min }
if {![regexp {worst slack min ([-0-9.]+)} $text -> hold]} { error "no hold slack in: $text" }
if {$hold < 3} { error [format "hold slack %.1f ps after the swaps, under 3 ps" $hold] }

write_db $env(BUILD)/12_vt.odb
write_def $env(BUILD)/12_vt.def
