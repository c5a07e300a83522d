# electrical repair and legal placement of the top logic in the spine

source flow/checks.tcl
source flow/top_checks.tcl
read_db $env(BUILD)/6_stitch.odb
source flow/libraries.tcl
read_liberty $env(LANE_LIB)
read_constraints $env(SDC)
require_top_constrained

# The spine's buses run up to 400 um. Repair strung them with the weakest buffers, at about 75 ps a
# stage on the routes, so buffers start at x4 at the top.
set_dont_use {BUFx2_ASAP7* BUFx3_ASAP7*}
# SLVT is given out only by the threshold stage, path by path, to hold the share well under 35%
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal M2-M7 -clock M2-M7

estimate_parasitics -placement
repair_design
repair_timing -setup
# the trees that setup repair splits can leave a few slews over the limit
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
report_design_area

write_db $env(BUILD)/7_place.odb
write_def $env(BUILD)/7_place.def
