Design review
=============

Before any design work, the first plan was reviewed against the requirements alone, in three independent
passes (ordinary operation, then limits, errors and mode changes, then budgets). The reviewers worked
concrete cases through the plan step by step and reported only faults they could show with a failing case.
The plan was then fixed, and *Jostaberry-LZC* already describes the fixed design. Each finding is listed
below with the test or run that covers it. The tests are runs of the lane bench and the top bench, and the
two runs are recorded under runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A line of 64 zero bytes is a literal and copy(1, 63), both decoded in the first cycle. Bytes 1 to 15
       read byte 0 from the line register before the literal has reached it, so the host gets the previous
       line's byte 0 fifteen times. A line with a period of five bytes, or a copy that reads an earlier copy
       of its group, goes wrong the same way.
     - high
     - The source resolver in the unpack stage, a cycle ahead of the crossbar, follows each output byte back
       through the group's earlier tokens (at most three steps) to a line-register byte or a literal of the
       group. The crossbar selects among 68 sources, and the line-register loop stays a register-to-register
       select.
     - lane bench ``test=hazards``: the zero line, a literal then copy(1, 4) in one group, and a copy reading
       a copy in one group, each after a non-zero line in the same lane
   * - 2
     - The latency budget let beat 0 leave at half a line. That stalls host_rd for up to 8 cycles a line and
       leaves no way to flag an error found after beat 0. Sending whole lines under the older decode bound
       of 15 cycles gives 27 cycles, over the 26 allowed.
     - medium
     - A lane offers only whole expanded lines. The worst line (41 literals and one 23-byte copy) decodes in
       12 cycles, and the incoming SRAM is bypassed while the decompressor waits, so the path through the
       offer and grant is 24 cycles.
     - top bench ``test=latency``, FIGURE read_latency_cycles on that line without contention
   * - 3
     - The start test at the last position of a group needs bytes 4k+4 to 4k+6 of the next group. With
       match vectors only one cycle ahead the comparators sit inside the selection loop, about 100 ps more
       than the cycle has.
     - medium
     - The comparators run two groups ahead of the loop and the start sets are registered, so the loop holds
       only the AND and zero-detect chain.
     - run: placed lane timing of the selection loop
   * - 4
     - With hresetn through a two-flop synchronizer, the slave is still in reset when the master's first
       address phase is sampled. A write in that cycle completes OKAY and changes nothing, and an ID read
       returns 0.
     - high
     - hresetn, which the fabric releases on an hclk edge, is the synchronous reset of the hclk registers
       and is timed as an AHB input.
     - top bench ``test=ahb_reset``: AHB reset alone in mid-traffic, then a write and a read in the first
       cycle after release
   * - 5
     - With host_rd_ready low for 40 cycles, every lane holds a prefetch at its head with a demand line behind
       it. The ECO 2 collector sees only prefetch offers and alternates classes.
     - high
     - A lane offers its oldest finished line, holds at most two, and gives the class with its offer. The
       priority is defined among the offered lines.
     - ECO 2 top bench ``test=class_priority``: mixed classes under long backpressure
   * - 6
     - A copy with offset 0 passes every listed check and the overlap formula divides by zero. A size of 65
       to 127, or a beat count that disagrees with the size, makes the lane read a word it never received
       and return stale data.
     - medium
     - Offset 0, sizes 0, 49 to 63 and 65 to 127, and a wrong beat count are malformed, and every malformed
       line returns zero data with host_rd_error. The lane checks the beat count at the last beat and never
       reads a word it did not receive.
     - top bench ``test=malformed``: one line for each case, with host_rd_error and DECODE_ERRORS checked
   * - 7
     - With mem_wr_ready registered, the collector cannot tell whether a beat left, so it must drop valid
       after every beat. Incompressible lines then move at 17.6 GB/s, half the target.
     - medium
     - mem_wr_ready, and host_rd_ready on the west, drive only the output register's load enable and a
       registered copy. The queue behind the output register takes the beats already granted, and every
       grant reserves room for its own.
     - top bench ``test=workload`` on incompressible lines, and ``test=backpressure`` with the readies
       toggling
   * - 8
     - core_rst_n falls just after a clock edge while host_wr_ready is 1. The ready holds 1 until the next
       edge, the host counts a beat, and the logic in reset drops it.
     - medium
     - Edge synchronizers at the west and east gate host_wr_ready, mem_rd_ready, host_rd_valid and
       mem_wr_valid, so they fall as the reset asserts. Their registers reset to 0 and rise at least a cycle
       after release.
     - top bench ``test=core_reset``: core reset asserted during a beat on each port
   * - 9
     - Lazy matching adds a second candidate set and about two logic levels to the selection loop (75 to
       100 ps at the slow corner), against 60 ps of slack judged after placement, and about 630 cells
       against a limit of about 520.
     - medium
     - The lazy version is synthesized, placed and timed before RTL freeze. The routed base must leave at
       least the measured extra delay plus the loop's loss from placement to routing, and the change must
       stay within 2% of the lane's cells, or the selector is restructured before freeze.
     - run: ECO 1 trial run record before freeze

Later changes to the architecture get the same review before they are built, and their findings are added
to this table.
