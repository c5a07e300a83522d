# top ports: host west, memory east, AHB-Lite and clocks north, scan south

source flow/checks.tcl
source flow/pins.tcl
read_db $env(BUILD)/2_grid.odb
source flow/libraries.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $micron}]

# the spine and the central channels, from the rows and the lanes
set spine_bottom 1e9
set spine_top 0
foreach row [$block getRows] {
    set spine_bottom [expr {min($spine_bottom, double([[$row getBBox] yMin]) / $micron)}]
    set spine_top [expr {max($spine_top, double([[$row getBBox] yMax]) / $micron)}]
}
set centre [expr {$width / 2}]
set channel_west 0
set channel_east $width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lzc_lane"} continue
    set box [$inst getBBox]
    set west [expr {double([$box xMin]) / $micron}]
    set east [expr {double([$box xMax]) / $micron}]
    if {$east <= $centre} { set channel_west [expr {max($channel_west, $east)}] }
    if {$west >= $centre} { set channel_east [expr {min($channel_east, $west)}] }
}
puts [format "spine %.2f to %.2f um, central channel %.2f to %.2f um" $spine_bottom $spine_top $channel_west $channel_east]

set groups(host) {}
set groups(memory) {}
set groups(fabric) {}
set groups(scan) {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    switch -glob [$term getName] {
        host_* { lappend groups(host) $term }
        mem_* { lappend groups(memory) $term }
        scan_* { lappend groups(scan) $term }
        default { lappend groups(fabric) $term }
    }
}

# host side on the west edge of the spine, memory side on the east, on M4 and M6
set west_slots [edge_slots west [expr {$spine_bottom + 1}] [expr {$spine_top - 1}] {M4 M6} {3 2}]
spread_pins west [lsort -command by_port $groups(host)] $west_slots
set east_slots [edge_slots east [expr {$spine_bottom + 1}] [expr {$spine_top - 1}] {M4 M6} {3 2}]
spread_pins east [lsort -command by_port $groups(memory)] $east_slots

# AHB-Lite, clocks and resets on the north edge over the central channel, scan on the south edge below it
set channel_slots(north) [edge_slots north [expr {$channel_west + 1}] [expr {$channel_east - 1}] {M3 M5 M7} {4 3 2}]
set channel_slots(south) [edge_slots south [expr {$channel_west + 1}] [expr {$channel_east - 1}] {M3 M5 M7} {4 3 2}]
spread_pins north [lsort -command by_port $groups(fabric)] $channel_slots(north)
spread_pins south [lsort -command by_port $groups(scan)] $channel_slots(south)

write_db $env(BUILD)/3_pins.odb
write_def $env(BUILD)/3_pins.def
