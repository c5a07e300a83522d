# Commands of the four tools, for the Makefile. Each runs with 4 threads (the equivalence job sets its own).

SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -threads 4 -no_splash -exit
SIM = poppy sim
EQUIV = eqcheck
EQUIV_REFERENCE = gatesyn ref --threads 4 --top lzc_lane --remove-port scan_out \
    --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
EQUIV_JOB = tools/lzc_lane_equiv.yaml
PNR_SETTINGS = tools/pnr_settings.tcl
PNR_OPTIONS = tools/pnr_options.tcl
