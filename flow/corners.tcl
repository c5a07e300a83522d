# slow and fast cell views together, for the stages from the clock tree on

set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
define_corners slow fast
foreach {name corner} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $name $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $name $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $name $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $name $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $name $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # The SRAM has a typical view only, which both corners read.
    read_liberty -corner $name $nldm/fakeram7_64x256.lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ* DHL* DLL* SDF* ICG*}

set_thread_count 4
source $platform/setRC.tcl
