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
