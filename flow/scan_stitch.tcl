# scan chains, stitched by location, for either level

source flow/checks.tcl
read_db $env(BUILD)/5_global.odb
source flow/libraries.tcl
if {[info exists env(LANE_LIB)]} { read_liberty $env(LANE_LIB) }
read_constraints $env(SDC)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SCAN_CHAINS pairs each clock with the chains that its flops fill, as {core_clk {0 1 2 3}}.
set flops_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
    if {[llength $clocks] != 1} { error "scan flop [$inst getName] has [llength $clocks] clocks" }
    dict lappend flops_of [get_name [lindex $clocks 0]] $inst
}
foreach clock [dict keys $flops_of] {
    if {![dict exists $env(SCAN_CHAINS) $clock]} { error "no scan chain is given for the flops of $clock" }
}

# order within a clock
# Seen from the scan pins, each chain takes one sector with equal numbers of flops. Inside a sector the
# chain runs out and back in rings of 12 um, turning at each ring, so consecutive flops stay close.
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc sector_order {flops origin} {
    lassign $origin origin_x origin_y
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set ordered {}
    foreach inst $flops {
        lassign [centre [$inst getBBox]] x y
        set dx [expr {$x - $origin_x}]
        set dy [expr {$y - $origin_y}]
        set angle [expr {atan2($dy, $dx)}]
        set ring [expr {int(hypot($dx, $dy) / $micron / 12.0)}]
        lappend ordered [list $inst $ring [expr {$ring % 2 ? -$angle : $angle}] $angle]
    }
    return $ordered
}

# Each synchronizer's first stage may not end a chain, where scan_out would read it.
proc chain_end_safe {insts} {
    set last [lindex $insts end]
    if {![string match {*.meta[[$]*} [$last getName]]} { return $insts }
    for {set i [expr {[llength $insts] - 2}]} {$i >= 0} {incr i -1} {
        if {![string match {*.meta[[$]*} [[lindex $insts $i] getName]]} {
            return [concat [lreplace $insts $i $i] [list [lindex $insts $i]]]
        }
    }
    error "a chain holds nothing but synchronizer stages"
}

proc stitch {chain insts} {
    set block [ord::get_db_block]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} { error "no scan port for chain $chain" }
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $previous
    }

    # scan_in feeds the first SI, each QN the next SI, and the last QN drives scan_out
    foreach inst $insts {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The RTL ties scan_out low. That driver and its buffers go once nothing else reads them.
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        set driver NULL
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "NULL"} break
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
        set tied $next
    }
    puts "chain $chain: [llength $insts] flops"
}

dict for {clock chains} $env(SCAN_CHAINS) {
    if {![dict exists $flops_of $clock]} { error "no scan flop on $clock" }
    set origin [centre [[$block findBTerm "scan_in\[[lindex $chains 0]\]"] getBBox]]
    set flops [lsort -real -decreasing -index 3 [sector_order [dict get $flops_of $clock] $origin]]
    set count [llength $flops]
    set parts [llength $chains]
    foreach chain $chains part [lsearch -all $chains *] {
        set sector [lrange $flops [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
        set sector [lsort -integer -index 1 [lsort -real -index 2 $sector]]
        stitch $chain [chain_end_safe [lmap flop $sector { lindex $flop 0 }]]
    }
}

require_constrained_endpoints

write_db $env(BUILD)/6_stitch.odb
write_def $env(BUILD)/6_stitch.def
