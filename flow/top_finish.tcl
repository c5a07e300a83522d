# fill, extraction and timing of the routed top

source flow/checks.tcl
source flow/top_clocks.tcl
# An ECO finishes its own database in the same way.
set start [expr {[info exists env(FINISH_FROM)] ? $env(FINISH_FROM) : "12_vt"}]
read_db $env(BUILD)/$start.odb
source flow/extraction.tcl
source flow/corners.tcl
read_liberty -corner slow $env(LANE_LIB)
read_liberty -corner fast $env(LANE_FAST_LIB)
set ::clock_tree_built 1
read_top_constraints $env(SDC)

# fill
# Only plain fillers go in after routing, because decap cells bring pins that the wires may pass too close to.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
require_legal_macros
require_connected_supplies

# port net names
# The port buffers of the tree stage moved each buffered output port onto a new net and left the port's
# name on the inner net, which the netlist then writes as a second driver of the port (sign-off's
# structure and equivalence checks failed lzc_top-13 on 12 such outputs). Each port's net takes the port's
# name back here, before any netlist or parasitics are written, as in the lane's finishing stage.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set net [$port getNet]
    set name [$port getName]
    set inner [$block findNet $name]
    if {$net eq "NULL" || $inner eq "NULL" || $inner eq $net} continue
    $inner rename "port_logic_[string map {[ _ ] _} $name]"
    $net rename $name
    puts "port net renamed: $name"
}

# Extraction drops the router's patches, so the database and DEF are written first.
write_db $env(BUILD)/final.odb
write_def $env(BUILD)/final.def
write_verilog $env(BUILD)/final.v

# timing at both corners on extracted wires
extract_with_vias final
read_spef -corner slow $env(BUILD)/final.spef
read_spef -corner fast $env(BUILD)/final.spef
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick
# from the timing they are read in, so they are read again on extracted wires (see the threshold stage).
read_top_constraints $env(SDC)
read_spef -corner slow $env(BUILD)/final.spef
read_spef -corner fast $env(BUILD)/final.spef
report_top_clocks [dict create slow $env(LANE_LIB) fast $env(LANE_FAST_LIB)]
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $env(BUILD)/final_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $env(BUILD)/final_hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $env(BUILD)/final_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $env(BUILD)/final_electrical.rpt
# The scan controls, held at 0 by case analysis above, carry slews too; sign-off reads them in both modes.
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -violators > $env(BUILD)/final_electrical_scan.rpt
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_design_area
