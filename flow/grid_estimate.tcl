# static drop of the top's grid with the lanes loaded alone, from the grid stage's DEF

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $env(LANE_LEF)
read_def $env(DEF)

# resistances of the platform's wire model
# The technology LEF has none. A layer's sheet resistance is its per-micron resistance at minimum width.
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
foreach {layer ohms_per_um} {M1 70.4175 M2 46.2311 M3 36.3251 M4 20.3083 M5 19.3005 M6 11.8619 M7 12.5311} {
    set found [$tech findLayer $layer]
    $found setResistance [expr {$ohms_per_um * [$found getWidth] / double($micron)}]
}
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} { [$tech findLayer $layer] setResistance $ohms }

# lanes
set lanes 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "lzc_lane"} continue
    set_pdnsim_inst_power -inst [$inst getName] -power $env(LANE_POWER_W)
    incr lanes
}
if {$lanes != 8} { error "found $lanes lanes, not 8" }

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    check_power_grid -net $net
    analyze_power_grid -net $net -voltage_file $env(OUT)/$net.voltage.csv
}
