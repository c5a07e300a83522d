# lane ports on the south edge

source flow/checks.tcl
source flow/pins.tcl
read_db $env(BUILD)/2_grid.odb
source flow/libraries.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $micron}]

# port order
# The compress path (raw_in, packed_out) takes the west half and the decompress path (packed_in, raw_out)
# the east half. Each port's bits stay together in bit order. Reset, mode and scan pins flank core_clk at
# the middle of the edge.
set west {}
set east {}
set middle {}
set clock {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    switch -glob [$term getName] {
        raw_in_* - packed_out_* { lappend west $term }
        packed_in_* - raw_out_* { lappend east $term }
        core_clk { set clock $term }
        default { lappend middle $term }
    }
}
set middle [lsort -command by_port $middle]
set half [expr {[llength $middle] / 2}]
set west [concat [lsort -command by_port $west] [lrange $middle 0 [expr {$half - 1}]]]
set east [concat [lrange $middle $half end] [lsort -command by_port $east]]

# slots every fourth M3 track and every third M5 track, 1 um in from the corners
# core_clk takes the slot nearest the middle and the other ports are spread evenly on each side of it.
set slots [edge_slots south 1.0 [expr {$width - 1.0}] {M3 M5} {4 3}]
set centre [expr {$width / 2 * $micron}]
set clock_slot 0
foreach slot $slots {
    if {[lindex $slot 0] >= $centre} break
    incr clock_slot
}
place_on_slot south $clock [lindex $slots $clock_slot]
spread_pins south $west [lrange $slots 0 [expr {$clock_slot - 1}]]
spread_pins south $east [lrange $slots [expr {$clock_slot + 1}] end]
puts "placed [expr {[llength $west] + [llength $east] + 1}] ports on [llength $slots] slots"

write_db $env(BUILD)/3_pins.odb
write_def $env(BUILD)/3_pins.def
