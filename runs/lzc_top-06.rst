lzc_top-06: a reset trunk to the edges
======================================

Ten of the 13 misses of lzc_top-05 were paths from core_rst_n. The pin sits at the north centre, and
the constraint gives it one core period to reach the edge synchronizers' asynchronous pins and, through
the edge gates, the four gated handshake outputs. With the output budgets that leaves 319 ps from the
pin to mem_rd_ready and mem_wr_valid and 499 ps to host_wr_ready and host_rd_valid. The constraint
stays as it is. We tried to meet it in the layout, and judged each try on the M6 and M7 values that
the trunk is routed on, as well as on the platform's placement values.

Three things were wrong in lzc_top-05. Repair had strung core_rst_n through 26 small buffers on the
lower layers. Synthesis shares one inverter of core_rst_n between the west and east synchronizer muxes,
so the inverter stood in the middle of the die. And the edge gates (the synchronizer's output mux and
the NOR gate that drives each pin) were free, so placement left the east mux 54 um and the west one
141 um from their pins.

The global placement stage now does the following before it places anything:

* each edge gets its own inverter of core_rst_n, and the mux, the inverter and the output gates are
  fixed beside their pins;
* on the memory side each gated output gets its own copy of the mux, and the register behind the gate
  (u_dispatcher.u_east.ready_q and u_mem_collector.u_output.hold_valid) is fixed beside the pin too;
* these memory-side gates are SLVT, because repair leaves fixed cells at their size;
* a trunk of BUFx12f buffers, fixed and kept out of repair, runs from two buffers at the channel mouth
  along the top of the spine to each edge, on M6 and M7 (set_net_routing);
* the east trunk ends in an inverter midway between the two outputs, which drives the muxes' inverted
  reset inputs itself, so that no inverter is left on the east path.

Every step was a full run of the top from global placement, with placement estimates. The figures are
the worst slack in ps of mem_rd_ready and mem_wr_valid, and of host_wr_ready and host_rd_valid:

==========================================  =================  ===============  =============
Run                                         memory, platform   memory, M6/M7    host, M6/M7
==========================================  =================  ===============  =============
lzc_top-05                                  -149.7             not run          -86.5 (platform)
trunk of 130 um stages, split root          -106.1             -96.8            +66.8
mux copy per output, SLVT gates and trunk   -43.2              -32.9            met
trunk ending in an inverter                 -17.0              -11.3            +82.8
that inverter midway between the outputs    -6.7               -1.9             +98.4
==========================================  =================  ===============  =============

The synchronizers' asynchronous pins now have 630 ps of slack or more (they missed by 5.4 ps).

The remaining path, with M6 and M7 values::

    core_rst_n (in)                                  31.0    31.0
    reset_trunk_east_root7/Y (BUFx12f_ASAP7_75t_SL)  69.1   100.0
    reset_trunk_east_26/Y (BUFx12f_ASAP7_75t_SL)     50.6   150.7
    reset_trunk_east_15/Y (BUFx12f_ASAP7_75t_SL)     49.8   200.5
    reset_trunk_east_edge4/Y (INVx6_ASAP7_75t_SL)    53.7   254.1
    reset_mux_mem_rd_ready/Y (OA222x2_ASAP7_75t_SL)  43.8   298.0
    _20757_/Y (NOR2x2_ASAP7_75t_SL)                  22.1   320.1
    mem_rd_ready (out)                                0.8   320.9   slack -1.9

The pin is about 590 um from the east outputs (150 um down the channel, where there are no rows, and
440 um along the spine). At the slow corner a buffer costs about 35 ps whatever it drives, so the
trunk takes about 50 ps for each 130 um stage. The path is then near what the north-centre pin
allows. The timed path runs through the consensus term of the hazard-free mux (its C input), which
cannot change the output in functional mode. The path that does act is through the synchronizer's
clear arc, which OpenSTA does not time, and it has the same length.

With that run the top's other endpoints all met (13 misses before, 2 now). The worst of the others:

===============================================  =========
Endpoint                                         slack ps
===============================================  =========
u_mem_collector.u_output.took_q (mem_wr_ready)   +30.7
host_rd_valid (register to pin)                  +55.0
u_mem_collector.u_output.u_hold.q[19]            +57.2
lane inputs (raw_in_data of lanes 3 and 7)       +65.2
===============================================  =========

The lane input misses of the memory-side bus to lane 0 (packed_in_data, up to 16 ps in one of these
runs) and the mem_wr_ready path to took_q (up to 12 ps in another) came and went from run to run. Both
are long chains of BUFx2 and BUFx3 on the lower layers, and both met in the last run.

On the RTL with WINDOW at 32 the die is 18 um narrower. There, stages of 195 um in place of 130 did
worse (-10.6 ps on the platform's values, -5.9 on M6 and M7), so the flow keeps 130 um.

Not checked: routing of the trunk (the M6 and M7 figures are placement estimates), the clock tree,
the fast corner and the shift mode. The top still uses the lane views of the placed lane.
