# parasitics of a routed DEF with the platform's via resistances

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_64x256.lef
foreach lef $env(EXTRA_LEF) { read_lef $lef }
read_def $env(DEF)

# The technology LEF gives the cut layers no resistance, and the router's own extraction counts none even
# when they are set, while the platform's RC settings and sign-off's extraction count 17.2 ohm a cut on V1
# to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8 and V9. On the spine's long nets into the lanes
# the flow read setup about 20 ps better than sign-off without them (lzc_top-signoff-05 on lzc_top-24).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $env(SPEF)
