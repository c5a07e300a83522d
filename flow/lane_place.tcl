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

write_db $env(BUILD)/7_place.odb
write_def $env(BUILD)/7_place.def
write_verilog $env(BUILD)/7_place.v
