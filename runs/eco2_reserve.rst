eco2_reserve: the ECO revision's lost host_rd cycles with sparse prefetches, and their mend
===========================================================================================

Report
------

In the ECO revision (demand lines first), reads at full rate from a core reset with nothing inside lost
host_rd cycles long after the warm-up when about one read in eight was a prefetch: with every eighth read a
prefetch, all of them in lane 7 and writes beside them, and with each read a prefetch with odds of one in
eight. host_rd_valid fell for two cycles in all, once or twice, and afterwards 14 lines were inside instead
of 13. The README and the plan listed the case as open.

Runs
----

All runs here are simulations of the top bench with Verilator (the bench and models that the sign-off
command compiles), at 0.909 ns, in scratch copies of the repository with the four ECO patches applied. A
trial bench run counted host_rd_valid low after the first 400 cycles of traffic, over 40 windows of 1,920
cycles, from the start-up reset. Case A is every eighth read a prefetch in one lane with writes beside,
case B one read in eight a prefetch at random without writes.

==========================================================  ======================  ======================
design                                                      case A (cycles lost     case B
                                                            in each seed)
==========================================================  ======================  ======================
commit 3519973 (four slots reserved at the decompressor's   40 seeds: 1 lost        40 seeds: 0 lost in
entry, demand-first arbiter)                                in 2, 2 in 35, 3 in     3, 1 in 2, 2 in 35
                                                            2, 4 in 1
the same with the base round-robin arbiter                  6 seeds: 0              6 seeds: 0
eight slots in the lane, no other change                    the same seeds lost     the same
                                                            the same cycles
eight slots and a decompressed SRAM with a second port      40 seeds: 0             40 seeds: 0
(no write held back by a read), as a model only
eight slots, the same model, a line offered only once       40 seeds: 1 lost in     40 seeds: 1 lost in
its word 1 cannot be held back                              38                      37
four slots, grants held for 2, 4 or 6 cycles at cycle 300   40 seeds each: lost     lost in 38, 5 and 3
                                                            in 37, 32 and 34        of 40
eight slots, grants held for 4 cycles at cycle 300          140 seeds: 0            140 seeds: 0
eight slots, grants held for 2 cycles at cycle 300          40 seeds: 1 lost in     40 seeds: 1 lost in
                                                            39                      38
==========================================================  ======================  ======================

Diagnosis
---------

Traces of the losses showed two ways in which the lane that holds the prefetches ran out of finished
lines while the other lanes' demand lines were still being expanded:

- the lane held three finished prefetches and one line in expansion, so its next line could not enter
  the decompressor until a grant freed a slot; when a run of late demand lines drained the lane, that line
  had only just started;
- the lane was granted twice in a row, and the reads that stage the second line held back the word 1 of
  the line in expansion behind it by two cycles, or reads that staged the next line held back its word 0.

The base revision loses nothing because its round robin never leaves finished lines in one lane. With
demand lines first, a demand line leaves as soon as it is expanded, so the demand lines run with no slack
and the prefetches waiting in their lane are the only reserve. A larger reserve helped only where the lane
could keep it finished: holding grants for a few cycles raised the lines inside, but with four slots the
extra lines waited unexpanded in the lane's input.

Mend
----

- Lane (commits 3a75c5b, f110585 and fab1ba0): a line takes its decompressed slot when its word 0 is
  written instead of when it enters the decompressor, and the decompressor holds a word 0 while all four
  slots are taken. A lane then keeps expanding behind four finished lines, and a fifth waits expanded in
  the decompressor. The form kept is chosen for its layout (below).
- ECO 2 (commit 38295ca): once the host arbiter has granted at every decision for 64 grants in a row, it
  gives no grant for six cycles, unless every lane has a line on offer, and does so again only after no
  line has been on offer for eight cycles. The lanes then hold three more finished lines. The exception for
  every lane on offer keeps the base bench's backpressure run, whose lanes each hold two old lines, free of
  idle host_rd cycles.

With both, the bench runs of the ECO revision gave the following. A trial with four cycles held instead of
six lost one cycle in 1 of 40 seeds of case B.

=========================================  ==========================  ==========================
run (40 windows of 1,920 cycles each)      mended lane and arbiter     commit 3519973's lane and
                                                                       arbiter
=========================================  ==========================  ==========================
``+test=prefetch_lane``, seeds 1 to 120    960 lines in every window   seeds 1 to 6: all fail
``+test=prefetch_random``, seeds 1 to 160  960 lines in every window   seeds 1 to 6: 3, 5 and 6
                                                                       fail
=========================================  ==========================  ==========================

The ECO top bench runs prefetch_lane with seeds 1, 2 and 3 and prefetch_random with seeds 3, 5 and 6. All
other ECO bench runs pass with the mend (latency run 26 cycles, workload 35,203 MB/s both ways), and the
lane bench and the base top bench pass with the mended lane. From an empty design at full read rate the
six held cycles began 147 to 300 cycles after the first read (40 seeds). 15 or 16 lines are then inside,
depending on the cycle in which they are counted.

Lane forms and their layouts
----------------------------

The lane mend changes logic that synthesis shapes together with the compressor and the packer, and the
ECO 1 patch rewires the packer of the routed lane, so equivalent forms of the same raw_out logic gave
different layouts. Each was laid out with ``make lane-gds eco1-gds eco1-cells`` in a scratch clone (4
threads, as in the build), and its utilization measured with ``checks/lane_utilization.py``. Slacks are
the flow's, at the end of the lane's and the ECO lane's finishing stages.

=================================================  =======  ==========  ===============  ===============
form of the raw_out change                         lane     ECO 1 adds  lane setup,      ECO lane setup,
                                                   util.    (2% = 811)  hold (ps)        hold (ps)
=================================================  =======  ==========  ===============  ===============
slot_free and raw_out's start removed (3a75c5b)    46.80%   909         +23.63, +8.43    -129.95, +8.43
the same with the feed's start output kept         46.80%   909         +23.63, +8.43    -129.95, +8.43
slot_free kept as a register, 1 after reset        47.05%   749         +37.92, +6.97    +37.82, +7.03
(f110585)
the same, slot open while bit 2 of the count is 0  47.05%   749         +37.92, +6.97    +37.82, +7.03
the same, slot_free a constant                     46.80%   909         +23.63, +8.43    -129.95, +8.43
the same, slot open while the count is not four    46.85%   757         +15.07, +3.30    +0.68, +3.25
(kept, fab1ba0)
the same, word written while not held              46.65%   756         +0.07, +5.31     -0.07, +5.30
both of the last two                               46.75%   1045        -10.27, -0.07    -8.74, -0.06
=================================================  =======  ==========  ===============  ===============

In the forms where ECO 1 adds 909 cells, its patch script left 17 packer endpoints to their ECO cones:
after rewiring, each differed from the ECO netlist on 1 to 8 of 512 sampled patterns, so the script copied
their logic instead. The kept form is the only one within the utilization band, the 2% limit and
non-negative flow slacks at both levels; its margins are the thinnest of the lane's layouts so far, and
its sign-off figures are those of the run that signed it off.
