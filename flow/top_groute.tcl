# global routing of the top, with timing on the routes

source flow/checks.tcl
source flow/top_clocks.tcl
read_db $env(BUILD)/8_cts.odb
source flow/corners.tcl
read_liberty -corner slow $env(LANE_LIB)
read_liberty -corner fast $env(LANE_FAST_LIB)
set_dont_use {BUFx2_ASAP7* BUFx3_ASAP7*}
# SLVT is given out only by the threshold stage, path by path, to hold the share well under 35%
set_dont_use *_ASAP7_75t_SL
set ::clock_tree_built 1
read_top_constraints $env(SDC)
set_wire_rc -clock -layer M5

# The top routes on M2 to M7, and over the lanes, whose views block M1 to M5, only on M6 and M7.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# routes without overflow
global_route -congestion_iterations 100 -congestion_report_file $env(BUILD)/9_groute_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# timing repair on the routes, then the routes again for what moved
# The router's own repair settings, if any, come from the file that PNR_SETTINGS names.
if {[info exists env(PNR_SETTINGS)] && $env(PNR_SETTINGS) ne ""} { source $env(PNR_SETTINGS) }
repair_timing -setup

# The electrical repair goes by placement estimates. On the routes it buffered every net into or over a
# lane for sharp edges (12,857 buffers on 12,645 nets), which no limit asks for, and setup fell from
# -98 to -505 ps. Setup repair, for its part, leaves scan enable nets under case analysis of 250 um on
# one BUFx3 (700 ps slews), which this repair mends.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 {*}$::repair_design_options
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
unset_dont_use {BUFx2_ASAP7* BUFx3_ASAP7*}
repair_timing -hold -hold_margin 10
set_dont_use {BUFx2_ASAP7* BUFx3_ASAP7*}
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# timing at both corners on the global routes
report_top_clocks [dict create slow $env(LANE_LIB) fast $env(LANE_FAST_LIB)]
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $env(BUILD)/9_groute_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $env(BUILD)/9_groute_hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $env(BUILD)/9_groute_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $env(BUILD)/9_groute_electrical.rpt
report_design_area

write_db $env(BUILD)/9_groute.odb
write_def $env(BUILD)/9_groute.def
