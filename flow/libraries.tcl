# cell views of one corner (slow unless CORNER names FF) and the cell choices of every stage

set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : "SS"}]
foreach vt {RVT LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAM has a typical view only, which every corner reads.
read_liberty $nldm/fakeram7_64x256.lib

# Thin cells are hard to reach on ASAP7's lower metals, and repair must not bring back flops without a scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ* DHL* DLL* SDF* ICG*}

set_thread_count 4
source $platform/setRC.tcl
