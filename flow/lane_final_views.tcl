# abstract and timing view of the routed lane at one corner, for the top

source flow/checks.tcl
read_db $env(BUILD)/final.odb
source flow/libraries.tcl

# As for the placed views, the ports have no driving cells, which would add the clock driver to every arc.
set source [open $env(SDC)]
set view_sdc [open $env(BUILD)/final_views_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $view_sdc $line }
}
close $source
close $view_sdc
set ::clock_tree_built 1
read_constraints $env(BUILD)/final_views_$corner.sdc
read_spef $env(BUILD)/final.spef
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Each corner is written in a session of its own, since with several loaded every view would get the
# slow clock-to-output.
file mkdir $env(BUILD)/final
set view [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name lzc_lane_$view -cell_name lzc_lane $env(BUILD)/final/lzc_lane_$view.lib
if {$view eq "slow"} { write_abstract_lef -bloat_occupied_layers $env(BUILD)/final/lzc_lane.lef }
