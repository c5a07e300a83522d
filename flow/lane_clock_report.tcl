# clock of the routed lane at the typical corner: slew at the clock pins, latency and skew

source flow/checks.tcl
read_db $env(BUILD)/final.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_constraints $env(SDC)
read_spef $env(BUILD)/final.spef

# The clock pins' slew is held to 60 ps at the typical corner.
set_max_transition -clock_path 60 [get_clocks core_clk]
report_check_types -max_slew -violators
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# slowest edges at the register clock pins
set slews {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    lappend slews [list $slew [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
puts [format "clock pins %d, slowest edge %.1f ps at %s" [llength $slews] {*}[lindex $slews 0]]
foreach entry [lrange $slews 1 4] { puts [format "    %.1f ps at %s" {*}$entry] }
