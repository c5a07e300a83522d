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
# The router reaches the cells' M1 pins from M2 and draws no M1 of its own. On lzc_top-21 it joined two
# V1 cuts on an OR2x2's B pin with an M1 piece that widened the metal over the cell's V0 cut, which the
# kit's rules forbid (V0.M1.AUX.3 at sign-off).
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $env(BUILD)/10_route_drc.rpt -verbose 1
set violations [route_markers]

# A second call goes on from the wires of the first and clears what is left in most runs.
if {$violations > 0} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $env(BUILD)/10_route_drc.rpt -verbose 1
    set violations [route_markers]
}
puts "router violations $violations"

# antennas
# The kit's LEF has no antenna rules, so the check finds nothing; it runs to show that.
puts "antenna violations [check_antennas -report_file $env(BUILD)/10_route_antenna.rpt]"

write_db $env(BUILD)/10_route.odb
write_def $env(BUILD)/10_route.def
