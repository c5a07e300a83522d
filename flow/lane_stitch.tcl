# scan chains of the lane, stitched by location

source flow/checks.tcl
read_db $env(BUILD)/5_global.odb
source flow/libraries.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set pi [expr {acos(-1)}]
set chains 4

# flops by angle around the middle of the south edge
# The scan pins sit at the middle of the south edge, so each chain takes one sector of the lane, seen from
# there, with equal numbers of flops. Inside a sector the chain runs out and back in rings of 12 um,
# turning at each ring, so consecutive flops stay close.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - $centre_x}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend flops [list $inst [expr {atan2($y, $x)}] [expr {hypot($x, $y) / $micron}]]
}
set flops [lsort -real -decreasing -index 1 $flops]
set count [llength $flops]
if {$count < $chains} { error "only $count scan flops" }

for {set chain 0} {$chain < $chains} {incr chain} {
    set sector [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set ordered {}
    foreach flop $sector {
        set ring [expr {int([lindex $flop 2] / 12.0)}]
        set angle [expr {$ring % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
        lappend ordered [list [lindex $flop 0] $ring $angle]
    }
    set ordered [lsort -integer -index 1 [lsort -real -index 2 $ordered]]

    # scan_in feeds the first SI, each QN the next SI, and the last QN drives scan_out
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach flop $ordered {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }

    # the RTL ties scan_out low: drop that driver
    set output [$block findBTerm "scan_out\[$chain\]"]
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
    puts "chain $chain: [llength $ordered] flops"
}

read_constraints $env(SDC)
require_constrained_endpoints

write_db $env(BUILD)/6_stitch.odb
write_def $env(BUILD)/6_stitch.def
