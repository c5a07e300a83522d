# first global placement of the top logic in the spine

source flow/checks.tcl
read_db $env(BUILD)/4_scan.odb
source flow/libraries.tcl
read_liberty $env(LANE_LIB)
read_constraints $env(SDC)
set_routing_layers -signal M2-M7 -clock M2-M7

global_placement -timing_driven -routability_driven -density 0.60

write_db $env(BUILD)/5_global.odb
write_def $env(BUILD)/5_global.def
