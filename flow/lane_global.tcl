# first global placement of the lane

source flow/checks.tcl
read_db $env(BUILD)/4_scan.odb
source flow/libraries.tcl
read_constraints $env(SDC)
set_routing_layers -signal M2-M5 -clock M2-M5

global_placement -timing_driven -routability_driven -density 0.60

write_db $env(BUILD)/5_global.odb
write_def $env(BUILD)/5_global.def
