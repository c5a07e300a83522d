# global routing of the lane, with timing on the routes

source flow/checks.tcl
read_db $env(BUILD)/8_cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints $env(SDC)
set_wire_rc -clock -layer M5

# The lane routes on M1 to M5 alone. M1 only reaches into the cells' pins, so routes start on M2.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25

# room in front of the SRAM pins
# Every M4 track along an SRAM's pin edge holds a pin, whose wire turns to M3 or M5 within the first
# tracks outside the edge. The global router does not count those turns. It ran the write data of the
# lower east SRAM, which also feeds the bypass below the column, down the first tracks in front of the
# pins, and the router left shorts there. A strip of 1.2 um in front of each pin edge keeps 40% of its
# vertical capacity. A strip of 0.6 um at half capacity still left three markers.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set pins_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend pins_x $x }
    }
    set west [expr {[tcl::mathfunc::min {*}$pins_x] - [$box xMin] < [$box xMax] - [tcl::mathfunc::max {*}$pins_x]}]
    set edge [expr {double($west ? [$box xMin] : [$box xMax]) / $micron}]
    set outside [expr {$west ? $edge - 1.2 : $edge + 1.2}]
    set region [list [expr {min($edge, $outside)}] [expr {double([$box yMin]) / $micron}] \
        [expr {max($edge, $outside)}] [expr {double([$box yMax]) / $micron}]]
    foreach layer {M3 M5} { set_global_routing_region_adjustment $region -layer $layer -adjustment 0.6 }
}

# routes without overflow
global_route -congestion_iterations 100 -congestion_report_file $env(BUILD)/9_groute_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the routes, then the routes again for what moved
# Slews keep 10% in hand, since sign-off's extraction read the scan enable net 5% over the limit where
# the routes' estimate read it within. The scan controls leave case analysis for that repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 {*}$::repair_design_options
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# timing at both corners on the global routes
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $env(BUILD)/9_groute_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $env(BUILD)/9_groute_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $env(BUILD)/9_groute_electrical.rpt
report_design_area

write_db $env(BUILD)/9_groute.odb
write_def $env(BUILD)/9_groute.def
