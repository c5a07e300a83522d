# last setup misses of the routed top, mended by threshold swaps alone

# Sign-off read the paths from input ports into their registers about 13 ps worse than the flow on
# lzc_top-13: -0.9 ps into the dispatcher's east register q[267] from mem_rd_tag[11], where the flow read
# +12.3 ps. It takes the port budgets from the register nearest the mean arrival of its own timing, one
# corner at a time, and the flow's sessions hold both corners. So each register whose worst setup path
# starts at an input port and keeps under 15 ps here takes the SLVT master of its size. Its setup time
# at the slow corner is about 10 ps shorter (SDFHx1, 14 against 23 to 25 ps over the first slews of the
# Liberty table), and it has the same outline and pins, so no wire changes. A swap that takes the hold
# slack at the register's input or on the paths it launches under 5 ps, or lower where it was lower, is
# taken back, and hold must stay over 3 ps in all.

source flow/checks.tcl
source flow/top_clocks.tcl
read_db $env(BUILD)/11_eco.odb
source flow/corners.tcl
read_liberty -corner slow $env(LANE_LIB)
read_liberty -corner fast $env(LANE_FAST_LIB)
set ::clock_tree_built 1
read_constraints $env(SDC)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $env(BUILD)/12_vt_before.spef
read_spef -corner slow $env(BUILD)/12_vt_before.spef
read_spef -corner fast $env(BUILD)/12_vt_before.spef
report_worst_slack -max
report_tns
report_worst_slack -min

set block [ord::get_db_block]
sta::with_output_to_variable text { report_checks -path_delay max -slack_max 15 -group_path_count 5000 -endpoint_path_count 1 -format end }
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
        if {$new < min($old, 5.0)} { set kept 0 }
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

report_worst_slack -max
report_tns
report_worst_slack -min
sta::with_output_to_variable text { report_worst_slack -min }
if {![regexp {worst slack min ([-0-9.]+)} $text -> hold]} { error "no hold slack in: $text" }
if {$hold < 3} { error [format "hold slack %.1f ps after the swaps, under 3 ps" $hold] }

write_db $env(BUILD)/12_vt.odb
write_def $env(BUILD)/12_vt.def
