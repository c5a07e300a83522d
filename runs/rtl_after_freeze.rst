RTL changes after freeze
========================

The RTL was frozen at commit d1e5710. Each later change is listed here with the report that called for it.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - commit
     - change
     - reason
   * - b8c4611
     - rtl/lzc_compressor.sv: the beat-order assertion waits for the first reset
     - Sign-off's gatesim check of lzc_top failed all 20 items from random start values with
       ``lzc_compressor.sv:52: Assertion failed in lzc_top_tb.dut.u_g_lane[6].u_lane.u_compressor``.
       In a gate-level run of the top, the register that passes the core reset to each lane can start
       released, and beats from the top's random registers then reach the lane before its reset does.
       The assertion is not synthesized, and the lane's synthesized netlist is byte for byte the same,
       so the routed lane stands. With the change the top's gatesim check passes 20 of 20, and the lane
       was signed off again on this RTL.
   * - 948597d
     - rtl/lzc_token_queue.sv: a quad also enters the token ring with five or six entries taken when the
       group finishes the first one or two of them
     - Well-formed 41-token lines with two short copies in one group, the later one overlapping itself,
       took 13 decode cycles: the lane offered 18 cycles after the last packed_in beat and the top's
       latency run printed ``FIGURE read_latency_cycles 28``, against 17 and 26. A group that the split
       before a second short copy ends early left five or more tokens in the ring, the next quad waited a
       cycle, and a later group was cut short for want of tokens. The model's search over every
       well-formed line gives 14 group cycles for the old refill rule and 12 for the new one.
   * - cb17b21
     - rtl/lzc_dispatcher.sv: both rotations take the lanes as ready after a core reset until lane 0's
       ready has been seen
     - The first read line after a core reset took 28 cycles with its first beat on edge R+4 and 27 on
       R+5, because the dispatcher waited for lane 0's ready, which reaches it only after R+6, while
       mem_rd_ready is already 1 after R+3.
   * - 5a784cc
     - rtl/lzc_counters.sv, rtl/lzc_ahb_regs.sv, rtl/lzc_top.sv: the acknowledge follows the synchronized
       request in either reset, the register bank echoes the core reset for one more hclk cycle, and the
       counters take no snapshot after a reset until that echo has fallen
     - A core reset of four cycles set error_seen and ahb_irq, and a bench of the two modules counted
       copies taken less than a core cycle after the snapshot changed, after core resets of four cycles
       and after hresetn of one or two edges. A reset of one domain cleared its own half of the toggle
       handshake and so made up a request or an acknowledge.
   * - b743322, e3164bc
     - rtl/lzc_lane_raw_out_ctrl.sv, rtl/lzc_decompressor.sv, rtl/lzc_source_resolver.sv,
       rtl/lzc_token_queue.sv, rtl/lzc_lane.sv, rtl/lzc_host_collector.sv, rtl/lzc_top.sv: four decompressed
       slots, raw_out reads that hold the decompressor's output for a cycle, a second offer with its class,
       grants two cycles apart, and a host collector without the four-cycle sit-out
     - With the ECO revision's demand lines first, reads at one line every two cycles with random classes
       lost 1 to 3 host_rd cycles in windows of 1,920 cycles (957 to 959 lines instead of 960), and with
       every eighth read a prefetch 861 to 897 lines. Waiting lines gathered in the few lanes with a
       prefetch at their head, which could be granted once every 8 cycles and stopped expanding once both
       of their two slots were taken.
   * - d7c42f6
     - rtl/lzc_token_queue.sv: the token ring's early refill waits while the decompressor is held
     - A held group frees no ring entries, so the refill of 948597d, taken with five or six entries, let a
       quad overrun the ring while the decompressor was held. The lane bench's decompress run fails
       without the guard (wrong data on raw_out from cycle 3,762).
   * - 3a75c5b, f110585, fab1ba0
     - rtl/lzc_lane_raw_out_ctrl.sv, rtl/lzc_lane_decompress_ctrl.sv, rtl/lzc_lane.sv: a line takes its
       decompressed slot when its word 0 is written, and the decompressor holds a word 0 while all four
       slots are taken; the decompress feed's slot_free is 1 from the first cycle after reset, and
       raw_out's start input is gone. The last two commits change the form only, for the layout limits.
     - In the ECO revision, reads at full rate from an empty design with about one read in eight a prefetch
       lost host_rd cycles long after the warm-up (ECO bench ``test=prefetch_lane``: 6 of 6 seeds fail;
       ``test=prefetch_random``: 3 of 6). The lane holding the prefetches could not start its next line
       while three finished lines and one in expansion took its four slots (runs/eco2_reserve.rst). The
       ECO 2 patch changed with it (commit 38295ca): the host arbiter keeps a reserve of three finished
       lines at full rate.
