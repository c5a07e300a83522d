# detailed routing and antenna check of the lane

source flow/checks.tcl
read_db $env(BUILD)/9_groute.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints $env(SDC)
set_routing_layers -signal M2-M5 -clock M2-M5

# detailed routing
# M1 is left to the cells' pins, as at the top. A router stub on M1 over a cell's pin widened the metal around
# the cell's own V0, which the deck's V0 enclosure rule (V0.M1.AUX.3) refuses.
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $env(BUILD)/10_route_drc.rpt -verbose 1
set violations [route_markers]

# A second call goes on from the wires of the first. On the lane with the packer of eb802db the first
# call left one M4 short at the lower east SRAM's pin edge, which the second cleared.
if {$violations > 0} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $env(BUILD)/10_route_drc.rpt -verbose 1
    set violations [route_markers]
}
puts "router violations $violations"

# antennas
# The kit's LEF has no antenna rules, so the check finds nothing; it runs to show that.
puts "antenna violations [check_antennas -report_file $env(BUILD)/10_route_antenna.rpt]"

write_db $env(BUILD)/10_route.odb
write_def $env(BUILD)/10_route.def

