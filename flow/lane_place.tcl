# electrical repair and legal placement of the lane

source flow/checks.tcl
read_db $env(BUILD)/6_stitch.odb
source flow/libraries.tcl
read_constraints $env(SDC)
require_constrained_endpoints
set_routing_layers -signal M2-M5 -clock M2-M5

# repair and legalisation
estimate_parasitics -placement
repair_design
# The comparator inputs fan out to four times WINDOW readers each, and the buffer trees that repair_design
# builds for them cost about 300 ps. Setup repair before legalisation sizes and splits those trees.
repair_timing -setup
# the trees that setup repair splits can leave a few slews over the limit
repair_design

# scan inputs back on the flops' outputs
# Repair puts buffers and inverters on flop outputs and can leave the next flop's scan input behind them.
# The chain still shifts, but no longer runs from flop to flop, which is how the scan targets follow it.
# Each such scan input is joined again to the output of the flop before it. A scan output port is joined
# again only where it sits behind an inverter or behind one of several buffers, so that most ports keep
# their buffers.
proc buffer_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr count }
    }
    return $count
}
set block [ord::get_db_block]
set rejoined 0
set scan_inputs {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_inputs [list flop [$inst findITerm SI]] }
}
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} { lappend scan_inputs [list port $port] }
}
foreach entry $scan_inputs {
    lassign $entry kind scan_input
    set net [$scan_input getNet]
    set buffers 0
    set inverters 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match INV* $cell]} {
            incr inverters
        } elseif {[string match BUF* $cell]} {
            incr buffers
        } else {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
    if {$kind eq "port"} {
        if {!$inverters && ($buffers == 0 || [buffer_loads $net] == 1)} continue
    } elseif {!$inverters && !$buffers} {
        continue
    }
    $scan_input disconnect
    $scan_input connect $net
    incr rejoined
}
puts "scan inputs rejoined to flop outputs: $rejoined"
detailed_placement
optimize_mirroring
check_placement -verbose
require_legal_macros
require_connected_supplies

# timing at the slow corner, ideal clocks, placement parasitics
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $env(BUILD)/7_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $env(BUILD)/7_place_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $env(BUILD)/7_place_electrical.rpt
report_design_area

# cell count and threshold mix, taps left out
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# worst path of each unit
proc worst_path {label args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} { return [format "%-28s no path" $label] }
    set path [lindex $paths 0]
    format "%-28s %8.1f ps  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
set srams [get_cells -filter {ref_name == fakeram7_64x256} *]
set units [open $env(BUILD)/7_place_units.rpt w]
foreach {label selection} [list \
    "selection loop" [list -to [get_cells {u_compressor.copy_set* u_compressor.copy_live* u_compressor.tail*}]] \
    "compressor" [list -to [get_cells u_compressor.*]] \
    "packer" [list -to [get_cells u_packer.*]] \
    "crossbar and line register" [list -to [get_cells u_decompressor.u_crossbar.*]] \
    "source resolver" [list -to [get_cells u_decompressor.u_resolver.*]] \
    "decompressor" [list -to [get_cells u_decompressor.*]] \
    "SRAM reads" [list -from $srams] \
    "SRAM writes" [list -to $srams] \
    "input ports" [list -from [all_inputs -no_clocks]] \
    "output ports" [list -to [all_outputs]]] {
    puts $units [worst_path $label {*}$selection]
}
close $units

write_db $env(BUILD)/7_place.odb
write_def $env(BUILD)/7_place.def
write_verilog $env(BUILD)/7_place.v
