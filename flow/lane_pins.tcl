# lane ports on the south edge

source flow/checks.tcl
read_db $env(BUILD)/2_grid.odb
source flow/libraries.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $micron}]

# port order
# The compress path (raw_in, packed_out) takes the west half and the decompress path (packed_in, raw_out)
# the east half. Each port's bits stay together in bit order. Reset, mode and scan pins flank core_clk at
# the middle of the edge.
proc port_key {term} {
    set name [$term getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} { return [list $base $bit] }
    return [list $name 0]
}
proc by_port {a b} {
    set first [port_key $a]
    set second [port_key $b]
    set order [string compare [lindex $first 0] [lindex $second 0]]
    if {$order != 0} { return $order }
    expr {[lindex $first 1] - [lindex $second 1]}
}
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
set west [lsort -command by_port $west]
set east [lsort -command by_port $east]
set middle [lsort -command by_port $middle]
set half [expr {[llength $middle] / 2}]
set ordered [concat $west [lrange $middle 0 [expr {$half - 1}]] [list $clock] [lrange $middle $half end] $east]

# slots on M3 and M5 tracks
# Slots sit every fourth M3 track and every third M5 track. M5 slots keep 0.2 um clear of the supply straps,
# which are M5 as well.
proc layer_tracks {name} {
    foreach grid [[ord::get_db_block] getTrackGrids] {
        if {[[$grid getTechLayer] getName] eq $name} { return [$grid getGridX] }
    }
    error "no tracks on $name"
}
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            lappend straps [list [expr {[$box xMin] - 0.2 * $micron}] [expr {[$box xMax] + 0.2 * $micron}]]
        }
    }
}
set margin [expr {1.0 * $micron}]
set slots {}
foreach layer {M3 M5} step {4 3} {
    set index 0
    foreach x [layer_tracks $layer] {
        if {[incr index] % $step} continue
        if {$x < $margin || $x > [$die xMax] - $margin} continue
        set clear 1
        if {$layer eq "M5"} {
            foreach strap $straps {
                if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} { set clear 0; break }
            }
        }
        if {$clear} { lappend slots [list $x $layer] }
    }
}
set slots [lsort -integer -index 0 $slots]
if {[llength $slots] < [llength $ordered]} {
    error "[llength $ordered] ports need more than the [llength $slots] slots on the south edge"
}

# core_clk is put on the slot nearest the middle, and the other ports are spread evenly on each side of it.
set centre [expr {[$die xMax] / 2}]
set clock_slot 0
foreach slot $slots {
    if {[lindex $slot 0] >= $centre} break
    incr clock_slot
}
set clock_index [lsearch -exact $ordered $clock]
set before [lrange $ordered 0 [expr {$clock_index - 1}]]
set after [lrange $ordered [expr {$clock_index + 1}] end]
set assignment [list $clock [lindex $slots $clock_slot]]
foreach terms [list $before $after] first [list 0 [expr {$clock_slot + 1}]] last [list [expr {$clock_slot - 1}] [expr {[llength $slots] - 1}]] {
    set room [expr {$last - $first + 1}]
    set count [llength $terms]
    if {$count > $room} { error "$count ports do not fit in $room slots" }
    for {set i 0} {$i < $count} {incr i} {
        lappend assignment [lindex $terms $i] [lindex $slots [expr {$first + int(($i + 0.5) * $room / $count)}]]
    }
}

foreach {term slot} $assignment {
    lassign $slot x layer
    set pin_width [expr {double([[$tech findLayer $layer] getWidth]) / $micron}]
    place_pin -pin_name [$term getName] -layer $layer -location [list [expr {double($x) / $micron}] 0.15] \
        -pin_size [list $pin_width 0.3] -force_to_die_boundary
}
puts "placed [expr {[llength $assignment] / 2}] ports on [llength $slots] slots"

write_db $env(BUILD)/3_pins.odb
write_def $env(BUILD)/3_pins.def
