# top outline, lane rows and the spine

source flow/checks.tcl
source flow/top_checks.tcl
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $env(LANE_LEF)
source flow/libraries.tcl
read_liberty $env(LANE_LIB)
read_verilog $env(BUILD)/synth.v
link_design lzc_top
read_constraints $env(SDC)
require_top_constrained

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster lzc_lane]
set lane_width [expr {double([$lane_master getWidth]) / $micron}]
set lane_height [expr {double([$lane_master getHeight]) / $micron}]

# outline
# Four lanes a row with 10.8 um channels between them and 5.4 um to the die edge. The die is twice as
# wide as high, and the spine between the rows takes what height is left.
set channel 10.8
set margin 5.4
set width [expr {0.432 * ceil((4 * $lane_width + 3 * $channel + 2 * $margin) / 0.432)}]
set height [expr {0.54 * ceil($width / 2 / 0.54)}]
set spine_bottom [expr {0.27 * ceil(($margin + $lane_height + 1) / 0.27)}]
set spine_top [expr {0.27 * floor(($height - $margin - $lane_height - 1) / 0.27)}]
if {$spine_top - $spine_bottom < 50} { error "a spine of [expr {$spine_top - $spine_bottom}] um is too low for the buses" }
puts [format "top: die %.3f x %.3f um, lanes %.3f x %.3f um, spine %.2f um high" \
    $width $height $lane_width $lane_height [expr {$spine_top - $spine_bottom}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# lanes
# Lanes 0 to 3 form the north row as placed, their ports facing south onto the spine. Lanes 4 to 7 form
# the south row, mirrored about the x axis so that their ports face north.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lzc_lane"} { lappend lanes [$inst getName] }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 8} { error "expected eight lanes, found [llength $lanes]" }
foreach name $lanes index {0 1 2 3 4 5 6 7} {
    set x [expr {$margin + ($index % 4) * ($lane_width + $channel)}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x [expr {$height - $margin - $lane_height}]] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x $margin] -orientation MX
    }
}
require_legal_macros

# rows in the spine only
# Every row outside the spine is removed, so the channels stay plain and all top logic sits in the spine.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_bottom * $micron || [$box yMax] > $spine_top * $micron} { odb::dbRow_destroy $row }
}

write_db $env(BUILD)/1_floorplan.odb
write_def $env(BUILD)/1_floorplan.def
