# Verilog netlist of a DEF, and with SPEF the placement's estimated parasitics, for checks that run before a
# level writes its own

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_64x256.lef
foreach lef $env(EXTRA_LEF) { read_lef $lef }
read_def $env(DEF)
write_verilog $env(NETLIST)

# estimated wires
if {[info exists env(SPEF)]} {
    set nldm $platform/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
        read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
        read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    read_liberty $nldm/fakeram7_64x256.lib
    foreach lib $env(EXTRA_LIB) { read_liberty $lib }
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $env(SPEF)
}
