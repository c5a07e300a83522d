# pin slots on a die edge and their assignment

# {base bit} of a port name, for sorting ports with their bits in order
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

# Slots on every step-th track of each layer between low and high (um) along the edge. A slot keeps
# 0.2 um clear of the supply straps of its own layer, which also run to the edge.
proc edge_slots {edge low high layers steps} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set along [expr {$edge in {south north} ? "x" : "y"}]
    set slots {}
    foreach layer $layers step $steps {
        set straps {}
        foreach net {VDD VSS} {
            set supply [$block findNet $net]
            if {$supply eq "NULL"} continue
            foreach swire [$supply getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                    if {$along eq "x"} {
                        lappend straps [list [expr {[$box xMin] - 0.2 * $micron}] [expr {[$box xMax] + 0.2 * $micron}]]
                    } else {
                        lappend straps [list [expr {[$box yMin] - 0.2 * $micron}] [expr {[$box yMax] + 0.2 * $micron}]]
                    }
                }
            }
        }
        set tracks {}
        foreach grid [$block getTrackGrids] {
            if {[[$grid getTechLayer] getName] ne $layer} continue
            set tracks [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]
        }
        if {![llength $tracks]} { error "no tracks on $layer" }
        set index 0
        foreach position $tracks {
            if {[incr index] % $step} continue
            if {$position < $low * $micron || $position > $high * $micron} continue
            set clear 1
            foreach strap $straps {
                if {$position >= [lindex $strap 0] && $position <= [lindex $strap 1]} { set clear 0; break }
            }
            if {$clear} { lappend slots [list $position $layer] }
        }
    }
    return [lsort -integer -index 0 $slots]
}

# Spreads the ports evenly over the slots, in order.
proc spread_pins {edge terms slots} {
    set count [llength $terms]
    set room [llength $slots]
    if {$count > $room} { error "$count ports do not fit in $room slots on the $edge edge" }
    for {set i 0} {$i < $count} {incr i} {
        place_on_slot $edge [lindex $terms $i] [lindex $slots [expr {int(($i + 0.5) * $room / $count)}]]
    }
}

proc place_on_slot {edge term slot} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    lassign $slot position layer
    set width [expr {double([[[[ord::get_db] getTech] findLayer $layer] getWidth]) / $micron}]
    set along [expr {double($position) / $micron}]
    switch $edge {
        south { set location [list $along 0.15]; set size [list $width 0.3] }
        north { set location [list $along [expr {double([$die yMax]) / $micron - 0.15}]]; set size [list $width 0.3] }
        west { set location [list 0.15 $along]; set size [list 0.3 $width] }
        east { set location [list [expr {double([$die xMax]) / $micron - 0.15}] $along]; set size [list 0.3 $width] }
    }
    place_pin -pin_name [$term getName] -layer $layer -location $location -pin_size $size -force_to_die_boundary
}
