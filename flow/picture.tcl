# picture of a placed or routed DEF

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_64x256.lef
if {[info exists env(EXTRA_LEF)]} { foreach lef $env(EXTRA_LEF) { read_lef $lef } }
read_def $env(DEF)

# cells, macros and pins, and with ROUTING the signal and clock wires; the grid and the regions would hide them
set options {}
if {[info exists env(AREA)]} { lappend options -area $env(AREA) }
if {[info exists env(GRID)]} {
    foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} { lappend options -display_option [list Layers/$layer false] }
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Instances/Macro false}
} elseif {[info exists env(ROUTING)]} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
} else {
    foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} { lappend options -display_option [list Layers/$layer false] }
}
lappend options -display_option {Misc/Regions false}
save_image -resolution $env(RESOLUTION) {*}$options $env(IMAGE)
