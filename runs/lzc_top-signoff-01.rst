lzc_top-signoff-01: the first whole sign-off run of the top
===========================================================

The run judged the routed top of lzc_top-10 (RTL d1e5710, whose top modules are those of the frozen RTL)
with the routed lane of lzc_lane-14 as its block, on commit 9e5ef04. It was started after the lane's
whole run on the same RTL had passed, and it had not ended when this record was written, about 80 minutes
in, in the DRC deck. Before it, a first whole run (commit 695b22c) was stopped after 18 minutes, once it had
shown the two faults below, so that the lane could be signed off again on the changed RTL first.

Faults found and mended on the way
----------------------------------

* structure: the AHB-Lite slave's constant HREADYOUT and HRESP, the 33 address, transfer and write-data
  bits that no register decodes, and host_wr_last (the dispatcher counts beats) were not listed. They are
  now listed with their reasons, and the check passes 7 of 7.
* gatesim: every run failed from random start values on the compressor's beat-order assertion, which
  fired before the lane's reset had arrived. The assertion now waits for the first reset (see
  rtl_after_freeze.rst), and the check passes 20 of 20.
* crossings (run on its own before): the reset synchronizer's scan select, mapped by synthesis to an
  OA222 with a redundant term, let core_rst_n reach the reset tree in functional mode. The select is now
  built from cells (commit d1e5710), and the check passes 7 of 7.
* constrained: the constraints gave core_rst_n a bound but no arrival, so the timer left the
  synchronizer's first flop unconstrained. Both modes now give the pin an input delay of 0 under the bound.

Results so far
--------------

===========  =============================================================================
check        result
===========  =============================================================================
lock         PASS
size         PASS, 16,375 cells synthesized (cells inside the lanes not counted)
structure    PASS 7 of 7
design       PASS 14 of 14
equiv, rtl   PASS 6 of 6 each
bench        PASS 14 of 14 (35,203 MB/s each way, read latency 26 cycles)
coverage     PASS 3 of 3
gatesim      PASS 20 of 20
crossings    PASS 7 of 7
mutants      PASS 2 of 2
grid         PASS 7 of 7
macros       PASS 7 of 7
placement    PASS 4 of 4
lvs          FAIL, the four flipped lanes of the south row are not at their places in the GDS
===========  =============================================================================

The LVS fault lies in the GDS merge. Its DEF reader did not take the lane from the top's abstract LEF
(it warned "Macro not found in LEF file: lzc_lane - creating dummy macro"), and placed the FS lanes as
if the cell had no extent, with their origin at the DEF corner, so they lay below the die::

    m0 *1 203.328,5.4 (203.328,-139.883;390.384,5.423)      before
    m0 *1 203.328,150.66 (203.328,5.377;390.384,150.683)    after

The merge now places every block instance again from the DEF with its LEF size (commit c2ea9ac), and a
GDS written that way has all eight lanes on their outlines. LVS and DRC have not yet been run on it.

Later results
-------------

By 95 minutes the run had also given: power PASS 4 of 4, parasitics PASS, corners PASS, slack FAIL on
setup at SS in the functional mode (-24.5 ps from mem_wr_ready to the memory output register's gate
enables, 98 of 19,545 endpoints, -488.6 ps in all; hold met everywhere), and electrical FAIL on 270 slews
over 320 ps at SS (938 ps at the core reset synchronizer's scan enable) and on 21 AHB-Lite ports that
meet logic with no buffer. The paragraph below was written before those lines came in.

Still to be judged
------------------

Routing, DRC, power, IR drop and the timing groups had not reported. Sign-off's own timing scripts, run
by hand on the extracted lzc_top-10, and the project's flat timing check of the top with its eight lane
netlists both read a setup miss at the slow corner on the enables of the memory output register's clock
gates behind mem_wr_ready (-24.5 ps and -23.1 ps), and the scripts read 271 slews over 320 ps at the slow
corner, most of them on scan enable nets. Both are listed in signoff/pending.
