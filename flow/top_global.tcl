# first global placement of the top logic in the spine

source flow/checks.tcl
read_db $env(BUILD)/4_scan.odb
source flow/libraries.tcl
read_liberty $env(LANE_LIB)
read_constraints $env(SDC)
set_routing_layers -signal M2-M7 -clock M2-M7

# edge reset synchronizers
# Each edge synchronizer gates that edge's handshake outputs, which have 289 ps on the memory side, so
# its flops are fixed in the middle rows of the spine right at the die edge, beside the ports.
set block [ord::get_db_block]
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]
set middle [expr {[llength $rows] / 2}]
foreach prefix {u_reset_west u_reset_east} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match "$prefix.*" [$inst getName]] && [[$inst getMaster] isSequential]} { lappend flops $inst }
    }
    if {![llength $flops]} { error "no flops in $prefix" }
    set index $middle
    foreach flop $flops {
        set row [lindex $rows $index 1]
        set site [expr {[[$row getSite] getWidth]}]
        set box [$row getBBox]
        if {$prefix eq "u_reset_west"} {
            set x [expr {[$box xMin] + 4 * $site}]
        } else {
            set x [expr {[$box xMax] - 4 * $site - [[$flop getMaster] getWidth]}]
            set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
        }
        $flop setOrient [$row getOrient]
        $flop setLocation $x [$box yMin]
        $flop setPlacementStatus FIRM
        incr index
    }
}

global_placement -timing_driven -routability_driven -density 0.60

write_db $env(BUILD)/5_global.odb
write_def $env(BUILD)/5_global.def
