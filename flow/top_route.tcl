# detailed routing and antenna check of the top

source flow/checks.tcl
read_db $env(BUILD)/9_groute.odb
source flow/corners.tcl
read_liberty -corner slow $env(LANE_LIB)
read_liberty -corner fast $env(LANE_FAST_LIB)
set ::clock_tree_built 1
read_constraints $env(SDC)
set_routing_layers -signal M2-M7 -clock M2-M7

# detailed routing
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $env(BUILD)/10_route_drc.rpt -verbose 1
set violations [route_markers]

# A second call goes on from the wires of the first and clears what is left in most runs.
if {$violations > 0} {
    detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $env(BUILD)/10_route_drc.rpt -verbose 1
    set violations [route_markers]
}
puts "router violations $violations"

# antennas
# The kit's LEF has no antenna rules, so the check finds nothing; it runs to show that.
puts "antenna violations [check_antennas -report_file $env(BUILD)/10_route_antenna.rpt]"

write_db $env(BUILD)/10_route.odb
write_def $env(BUILD)/10_route.def
