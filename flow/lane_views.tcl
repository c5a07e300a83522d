# abstract and timing view of the placed lane at one corner, for the top

source flow/checks.tcl
read_db $env(BUILD)/7_place.odb
source flow/libraries.tcl

# The view is timed without the port driving cells, which the top's own cells replace. With them the
# clock pin's driver would be counted into every arc.
set source [open $env(SDC)]
set view_sdc [open $env(BUILD)/lane_views_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $view_sdc $line }
}
close $source
close $view_sdc
read_constraints $env(BUILD)/lane_views_$corner.sdc
estimate_parasitics -placement

# Each corner's view is written in a session of its own, because with several corners loaded every
# view would get the slow clock-to-output.
set view [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name lzc_lane_$view -cell_name lzc_lane $env(BUILD)/lzc_lane_$view.lib
if {$view eq "slow"} { write_abstract_lef -bloat_occupied_layers $env(BUILD)/lzc_lane.lef }
