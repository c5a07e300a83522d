# electrical repair and legal placement of the top logic in the spine

source flow/checks.tcl
read_db $env(BUILD)/6_stitch.odb
source flow/libraries.tcl
read_liberty $env(LANE_LIB)
read_constraints $env(SDC)
require_constrained_endpoints
set_routing_layers -signal M2-M7 -clock M2-M7
set_net_routing -layers M6-M7 [get_nets {core_rst_n reset_trunk_*}]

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

# timing at the slow corner, ideal clocks, placement parasitics, lanes by their placed view
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $env(BUILD)/7_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $env(BUILD)/7_place_paths.rpt
report_design_area

# core_rst_n on the layers of its trunk
# Estimates take every net at set_wire_rc, so the reset paths are timed once more with M6 and M7 values,
# which the trunk is routed on. The few microns of lower-layer wire at the edges come out a little quick.
set_wire_rc -signal -layers {M6 M7}
estimate_parasitics -placement
report_checks -from [get_ports core_rst_n] -path_delay max -group_path_count 12 -format end > $env(BUILD)/7_place_reset.rpt
report_checks -from [get_ports core_rst_n] -to [get_ports {mem_rd_ready mem_wr_valid}] -path_delay max \
    -fields {slew cap fanout} -digits 1 >> $env(BUILD)/7_place_reset.rpt
source $platform/setRC.tcl
estimate_parasitics -placement

write_db $env(BUILD)/7_place.odb
write_def $env(BUILD)/7_place.def
