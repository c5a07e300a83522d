# lane outline, SRAM columns, keep-outs and unit regions

source flow/checks.tcl
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_64x256.lef
source flow/libraries.tcl
read_verilog $env(BUILD)/synth.v
link_design lzc_lane
read_constraints $env(SDC)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set db [ord::get_db]

# outline from the netlist
# Cell area counts the scan flops as they will be after the swap, plus 10% for taps, clock tree, repair and
# hold buffers. With the four SRAMs that is 46% of the core. The lane is wider than tall, in the ratio of
# the planned 165 x 128 um, so that its port edge is long and the SRAM columns leave rows below them.
set scan_growth [expr {[[$db findMaster SDFHx1_ASAP7_75t_R] getArea] - [[$db findMaster DFFHQNx1_ASAP7_75t_R] getArea]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getArea]) / ($micron * $micron)}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQNx1_* [$master getName]]} {
        set cell_area [expr {$cell_area + double($scan_growth) / ($micron * $micron)}]
    }
}
set core_area [expr {(1.10 * $cell_area + $macro_area) / 0.46}]
set aspect [expr {165.0 / 128.0}]
set row 0.27
set height [expr {0.54 * ceil(sqrt($core_area / $aspect) / 0.54)}]
set width [expr {0.432 * ceil($core_area / $height / 0.432)}]
puts [format "lane: cells %.0f um2, SRAMs %.0f um2, sized core %.3f x %.3f um" $cell_area $macro_area $width $height]

# The outline was frozen with the RTL, and the top's floorplan and the specification's area limit follow it,
# so the sized core is only reported and the frozen one is built.
set width 187.056
set height 145.260
puts [format "lane: frozen core %.3f x %.3f um, %.1f%% of it sized" $width $height \
    [expr {100.0 * $core_area / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# units by module
set units [open $env(BUILD)/synth_modules.txt]
set compress_prefixes {}
set decompress_prefixes {}
foreach {path module} [read $units] {
    switch -glob $module {
        lzc_compressor* - lzc_packer* - lzc_lane_compress_ctrl* - lzc_lane_packed_out_ctrl* {
            lappend compress_prefixes $path
        }
        lzc_decompressor* - lzc_lane_decompress_ctrl* - lzc_lane_raw_out_ctrl* {
            lappend decompress_prefixes $path
        }
    }
}
close $units
if {![llength $compress_prefixes] || ![llength $decompress_prefixes]} {
    error "the netlist keeps no compress or decompress unit"
}
proc unit_of {name} {
    foreach prefix $::compress_prefixes { if {[string match "$prefix.*" $name]} { return compress } }
    foreach prefix $::decompress_prefixes { if {[string match "$prefix.*" $name]} { return decompress } }
    return ""
}

# SRAM columns
# An SRAM belongs to the unit that most of its data and address pins connect to, counted over nets of up
# to 16 pins so that clock, reset and test nets do not vote. Compress SRAMs form the west column,
# mirrored so that their pin edge faces the middle; decompress SRAMs the east column. Both columns stand
# flush with the core edges, at the north, so no short rows are left beside them.
set sram_width 33.25
set sram_height 46.8
set columns(compress) {}
set columns(decompress) {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set votes(compress) 0
    set votes(decompress) 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            set unit [unit_of [[$other getInst] getName]]
            if {$unit ne ""} { incr votes($unit) }
        }
    }
    set side [expr {$votes(compress) >= $votes(decompress) ? "compress" : "decompress"}]
    lappend columns($side) [$inst getName]
    puts "[$inst getName]: $side ($votes(compress) compress, $votes(decompress) decompress pins)"
}
if {[llength $columns(compress)] != 2 || [llength $columns(decompress)] != 2} {
    error "expected two SRAMs on each side, found compress {$columns(compress)} decompress {$columns(decompress)}"
}
# The two SRAMs of a column stand two M4 pitches apart, on the M4 tracks. Abutted, the lowest pin of the
# upper SRAM lay 48 nm from the lower one's obstruction, inside the 72 nm that wide metal needs, and the
# router marked it. The gap is too narrow for any wire.
set pitch 0.048
set sram_gap [expr {2 * $pitch}]
set column_bottom [expr {$pitch * floor(($height - 2 * $sram_height - $sram_gap) / $pitch)}]
foreach side {compress decompress} x [list 0 [expr {$width - $sram_width}]] orientation {MY R0} {
    set y $column_bottom
    foreach name [lsort $columns($side)] {
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set y [expr {$y + $sram_height + $sram_gap}]
    }
}
require_legal_macros

# keep-outs
# Rows within 1 um of an SRAM are cut, which keeps its M4 pins reachable. In front of the pin edge a 5 um
# soft blockage keeps global placement away and leaves room for the hold buffers of the 513 inputs of
# each SRAM, which legalisation may put there.
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 1 -halo_width_y 1
proc soft_blockage {x1 y1 x2 y2} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set box [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]]
    $box setSoft
}
set west_edge $sram_width
set east_edge [expr {$width - $sram_width}]
soft_blockage [expr {$west_edge + 1}] $column_bottom [expr {$west_edge + 6}] $height
soft_blockage [expr {$east_edge - 6}] $column_bottom [expr {$east_edge - 1}] $height

# unit regions
# The placer treats a region as a fence that other cells stay out of. The compressor, packer and their
# control get the west 45% of the lane, the decompressor and its control the east 45%, both down to a
# 12 um band along the port edge. The band and a channel in the middle, near the clock pin, are left to
# the port stages.
set band [expr {$row * round(12.0 / $row)}]
proc unit_region {name x1 y1 x2 y2 prefixes} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
        [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach prefix $prefixes {
            if {[string match "$prefix.*" [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "$name: $count cells"
}
unit_region compress_path 0 $band [expr {0.45 * $width}] $height $compress_prefixes
unit_region decompress_path [expr {0.55 * $width}] $band $width $height $decompress_prefixes

write_db $env(BUILD)/1_floorplan.odb
write_def $env(BUILD)/1_floorplan.def
