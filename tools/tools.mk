# Commands of the four tools, for the Makefile. Each runs with 4 threads.

SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -threads 4 -no_splash -exit
SIM = poppy sim
EQUIV = eqcheck --threads 4
EQUIV_REFERENCE = gatesyn ref --threads 4
EQUIV_JOB = tools/lzc_lane_equiv.yaml
