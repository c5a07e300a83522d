Own checks: scan shift, unknown outputs, SLVT, utilization, channels and coverage
=================================================================================

These checks cover what the sign-off command doesn't measure. They ran on the routed lane at WINDOW 32, on
its placement as rebuilt after that route, and on the placed top, and coverage ran on the RTL of commit
ecd1973. Each check also ran once on a broken copy of its input, which it must refuse. The utilization
target is held to within one point either side, because the lane outline is drawn for 46%.

Results
-------

======================================  ======================  ==============================  ======
Check                                   Limit                   Measured                        Result
======================================  ======================  ==============================  ======
Scan shift, routed lane (final.v)       4 chains, every flop    4 x 1,996 flops, 0 bits missed  pass
Scan shift, placed lane (7_place.v)     4 chains, every flop    4 x 1,996 flops, 0 bits missed  pass
Control outputs known, lzc_top RTL      none unknown            4 unknown until the first line  fail
SLVT share, routed lane (final.def)     at most 35%             1.66% (665 of 40,079)           pass
SLVT share, placed lane (7_place.def)   at most 35%             2.55% (946 of 37,082)           pass
SLVT share, placed top (7_place.def)    at most 35%             31.79% (11,514 of 36,224)       pass
Lane utilization, routed (final.def)    46%, within 1 point     46.61%                          pass
Lane utilization, placed (7_place.def)  46%, within 1 point     45.07%                          pass
Channels between lanes, placed top      at most 12 um           10.80 um, all six               pass
Coverage, lane bench                    90% lines and branches  99.60% and 98.14%               pass
Coverage, top bench                     90% lines and branches  98.98% and 96.24%               pass
======================================  ======================  ==============================  ======

Scan shift
----------

The check traces each chain from scan_in through the SI and QN pins and any buffers or inverters to a
scan_out, and then shifts a random pattern followed by its complement through all four chains in Verilator,
with scan_en and scan_mode held at 1 and a 10 ns clock. Every bit must come out at the matching scan_out
exactly one chain length later. Each chain holds 1,996 flops and no inverter between them, so its 1,996
inversions leave scan_out equal to scan_in. The chains hold all 7,984 scan flops of the lane.

The kit's combinational models are used as they are. The kit's sequential models are built from UDP
tables, and Verilator passes a bit through two of its SDFHx1 cells in a row on one clock edge, so the check
reads our own models of SDFHx1 and ICGx1 to ICGx3 instead. LVT and SLVT cells are simulated with the RVT
model of the same cell. The build of the routed lane takes 104 s on one thread and the 4,120 shift cycles
take 0.1 s.

With the scan enable of the netlist's first scan flop tied to 0, chain 2 missed 1,064 of 2,125 bits and
the check failed::

    chain 2: 1064 of 2125 bits missed
    FAIL chain 2 shifted wrongly (1064 of 2125 bits missed)

Unknown control outputs
-----------------------

A short testbench runs the RTL of lzc_top in four states for 485 core cycles. It writes 48 lines, returns
40 stored lines on mem_rd, reads 40 lines on host_rd and makes a few AHB-Lite accesses. Checking starts in
the fourth cycle of core reset, and every falling edge of either clock is a sample::

    FAIL host_rd_last unknown in 143 samples, from 3.640 to 98.280 ns
    FAIL host_rd_class unknown in 143 samples, from 3.640 to 98.280 ns
    FAIL host_rd_error unknown in 143 samples, from 3.640 to 98.280 ns
    FAIL mem_wr_last unknown in 114 samples, from 3.640 to 79.170 ns

These four outputs leave the output port stages of the collectors in the data word, beside tag and data,
and that register has no reset. They are unknown from reset until the first line leaves, while their valid
is low. Resetting those bits of the port stages, or keeping them apart from the data word, would clear the
miss. The other eight control outputs were known in every sample. With the reset of the interrupt register
removed from a copy of the RTL, the check also reported ahb_irq unknown from 3.640 to 18.200 ns.

Coverage
--------

Neither bench leaves more than 10% uncovered, and no exclusion was added. The gaps per module:

========================  ===================================================================  =========
Module                    Lines with a branch not taken                                        Bench
========================  ===================================================================  =========
lzc_decompressor          135 (else arm of the ``in_last`` select), 211 (``if (late_error)``)  lane, top
lzc_lane_compress_ctrl    71 (else of ``!beat_count[1]``), 110 (else of ``accept``)            lane, top
lzc_lane_compress_ctrl    111 (else), 119 and 120 (``FEED_NEED1``), 126 (else)                 top
lzc_lane_decompress_ctrl  120 (else of ``!beat_count[1]``)                                     lane, top
lzc_lane_decompress_ctrl  188 (else arm), 195 and 214 (else of ``accept``)                     top
lzc_lane_raw_out_ctrl     119 (else of ``port_free``)                                          lane, top
lzc_lane_raw_out_ctrl     130 (else), 132 (``if (grant)``)                                     top
lzc_unpack_shifter        53 and 54 (then arms of the pointer selects)                         lane, top
lzc_reset_sync            23 (then arm of ``scan_mode ? arst_n : held``)                       top
========================  ===================================================================  =========

The lane bench misses 4 of 1,012 lines and 8 of 429 branches. The top bench misses 13 of 1,279 lines and
19 of 505 branches. The top bench never sets scan_mode, so the reset bypass of lzc_reset_sync is not taken.

Not checked
-----------

The scan shift check covers the lane alone. The top's chains 32 and 33 and the lane chains through the top
were not simulated. The four-state run covers the RTL only and one seed. Utilization is judged on the routed DEF,
which is older than the rebuilt placement. Channels are measured with the
lane outline of the placed lane's LEF, which has the same size as the routed lane's.

Commands
--------

::

    make scan-shift top-known-outputs slvt-share lane-utilization
    make scan-shift-refuses-broken top-known-outputs-refuses-unreset slvt-share-refuses-bad lane-utilization-refuses-bad
    signoff run signoff/lzc_lane.toml --only coverage --out /tmp/verif/cov_lane
    signoff run signoff/lzc_top.toml --only coverage --out /tmp/verif/cov_top
