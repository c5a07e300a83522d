# abstract and timing view of the routed top at one corner, for the chip

source flow/checks.tcl
read_db $env(BUILD)/final.odb
source flow/libraries.tcl
read_liberty $env(LANE_LIB)

# The view's constraints drop set_driving_cell, because the timing model would count the clock port's
# driver into every arc.
set source [open $env(SDC)]
set view_sdc [open $env(BUILD)/final_views_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $view_sdc $line }
}
close $source
close $view_sdc

# The port budgets take their reference register from the timing they are read in, so the wires come first.
set ::clock_tree_built 1
read_spef $env(BUILD)/final.spef
read_constraints $env(BUILD)/final_views_$corner.sdc
# a set_load read after the parasitics is timed wrongly until they are read again
read_spef $env(BUILD)/final.spef
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# One corner a session, since with several loaded the fast view would take the slow clock-to-output.
file mkdir $env(BUILD)/final
set view [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name lzc_top_$view -cell_name lzc_top $env(BUILD)/final/lzc_top_$view.lib
if {$view eq "slow"} { write_abstract_lef -bloat_occupied_layers $env(BUILD)/final/lzc_top.lef }
