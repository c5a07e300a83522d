# gatesyn script: gatesyn tools/synth.tcl top=T out=DIR sdc=FILE rtl="FILES" [keep="MODULES"] [blackbox="MODULES"]

foreach word $argv {
    regexp {^([a-z]+)=(.*)$} $word -> key value
    set option($key) $value
}
foreach key {keep blackbox} {
    if {![info exists option($key)]} { set option($key) {} }
}
file mkdir $option(out)

# slow corner, RVT and LVT; SLVT is left to timing repair
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $nldm/fakeram7_64x256.lib

# Every plain flop must have a scan twin, so DFFHQNx1 is the only one left (swapped to SDFHx1 in layout).
# Scan flops and latches come from the RTL only, and no flop has an asynchronous reset.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* SDF* DHL* DLL*}

set_thread_count 4
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[llength $option(keep)]} { set_keep_hierarchy {*}$option(keep) }

set rtl_options [list -top $option(top)]
foreach module $option(blackbox) { lappend rtl_options -blackbox $module }
read_rtl {*}$rtl_options {*}$option(rtl)
link_design

read_sdc -read_dir /opt/signoff $option(sdc)

# instance paths of the kept modules, which the floorplan uses to place each unit
set modules [open $option(out)/synth_modules.txt w]
foreach instance [get_cells -hierarchical -filter {is_hierarchical == true}] {
    puts $modules "[get_full_name $instance] [get_property $instance ref_name]"
}
close $modules

# clock gates placed in the RTL stay, also where an enable is constant
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $option(out)/stages

write_netlist -flat -paths $option(out)/synth.v
report_cell_usage -flat > $option(out)/synth_cells.rpt
report_results > $option(out)/synth_results.rpt
report_checks -path_count 20 > $option(out)/synth_timing.rpt
