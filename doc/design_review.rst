Design review
=============

Before any design work, the first plan was reviewed against the requirements alone, in three independent
passes (ordinary operation, then limits, errors and mode changes, then budgets). The reviewers worked
concrete cases through the plan step by step and reported only faults they could show with a failing case.
The plan was then fixed, and *Jostaberry-LZC* already describes the fixed design. Each finding is listed
below with the test or run that covers it. The tests are runs of the lane bench, the top bench and the
decompressor's unit testbench, and the layout runs are recorded under runs/.

Rows 10 to 19 record where the RTL and the first layouts departed from the plan in ways that change the
architecture, in the same form. Rows 20 to 23 come from a second review of the plan by reading alone.
Rows 20 to 22 were each confirmed by the test named with it before the fix, and row 23 found the plan's
wording at fault but not the design. Row 17 is still open. Rows 24 to 33 come from a review of the raw_out
change (four decompressed slots, the decompressor hold, the second offer and grants two cycles apart) by
reading the plan and the interfaces document alone. In each the RTL already followed a rule that the
documents did not state or stated wrongly, so the documents were fixed and the RTL was left as it is. Rows
27 and 32 leave a point open.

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
     - The source resolver, ahead of the crossbar, follows each output byte back to a line-register byte or
       a literal of the group. The plan allowed three steps, and the design as built takes one (row 11). The
       crossbar selects among 68 sources, and the line-register loop stays a register-to-register select.
     - lane bench ``test=hazards``: the zero line, a literal then copy(1, 4) in one group, and a copy reading
       a copy in one group, each after a non-zero line in the same lane
   * - 2
     - The latency budget let beat 0 leave at half a line. That stalls host_rd for up to 8 cycles a line and
       leaves no way to flag an error found after beat 0. Sending whole lines under the older decode bound
       of 15 cycles gives 27 cycles, over the 26 allowed.
     - medium
     - A lane offers only whole expanded lines. The worst line (41 literals and one 23-byte copy) decodes in
       12 cycles, and the incoming SRAM is bypassed while the decompressor waits. The plan's path through the
       offer and grant was 24 cycles, and as built it measures 26 (row 17).
     - top bench ``test=latency``, FIGURE read_latency_cycles on that line without contention
   * - 3
     - The start test at the last position of a group needs bytes 4k+4 to 4k+6 of the next group. With
       match vectors only one cycle ahead the comparators sit inside the selection loop, about 100 ps more
       than the cycle has.
     - medium
     - The comparators run two groups ahead of the loop and the start sets are registered, so the loop holds
       only the AND and zero-detect chain.
     - lzc_lane-06: the selection loop has 72.7 ps of slack at placement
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
     - mem_wr_ready, and host_rd_ready on the west, drive only the enable of the output register's clock
       gate and a few control flops. The queue in front of the output register takes the beats already
       granted, and every grant reserves room for its own (seven places, row 10).
     - top bench ``test=workload`` on incompressible lines, and ``test=backpressure`` with the readies
       toggling
   * - 8
     - core_rst_n falls just after a clock edge while host_wr_ready is 1. The ready holds 1 until the next
       edge, the host counts a beat, and the logic in reset drops it.
     - medium
     - Edge synchronizers at the west and east gate host_wr_ready, mem_rd_ready, host_rd_valid and
       mem_wr_valid, so they fall as the reset asserts. Their registers reset to 0 and rise at least a cycle
       after release. Row 20 replaces the gates.
     - top bench ``test=core_reset``: core reset asserted during a beat on each port. The timing of the
       gates is row 18.
   * - 9
     - Lazy matching adds a second candidate set and about two logic levels to the selection loop (75 to
       100 ps at the slow corner), against 60 ps of slack judged after placement, and about 630 cells
       against a limit of about 520.
     - medium
     - The lazy version is synthesized, placed and timed before RTL freeze. The routed base must leave at
       least the measured extra delay plus the loop's loss from placement to routing, and the change must
       stay within 2% of the lane's cells, or the selector is restructured before freeze.
     - a trial run of the lazy version before freeze, not made yet
   * - 10
     - The first plan had a two-entry skid buffer behind each collector's output register. When mem_wr_ready
       falls, up to five beats of lines already granted are still on their way from the lanes, which cannot
       hold them back, and the beats that find no place are lost.
     - high
     - Each collector has a queue of seven places in front of its edge output register and grants at most
       one line every two cycles, only while two places are free. At full rate three grants still hold five
       places when the next is decided, so seven places keep one line every two cycles, where six give about
       0.43. The host collector leaves a lane out for four cycles after its grant, because the offer that it
       registers shows the grant only then.
     - top bench ``test=backpressure`` with the readies low, high and toggling, and ``test=workload`` at full
       rate
   * - 11
     - A literal, copy(1, 4) and copy(2, 4) fall in one group. copy(2, 4) reads bytes 3 and 4, which copy(1, 4)
       writes in the same cycle from the literal. A resolver that follows one pointer gives bytes that are not
       known yet, and following up to three, as first planned, took about 4,800 cells in two rounds of
       pointer jumping.
     - high
     - The group former ends a group before a second copy with an offset below 16 behind its head. Every byte
       that a copy reads inside the window is then written by a literal or by a token that reads only the
       line register, and the resolver follows one step (about 2,400 cells).
     - lane bench ``test=hazards`` (with a three-deep copy chain), top bench ``test=extremes``, and the
       decompressor's unit testbench with lines that split groups on short-offset copies
   * - 12
     - The split adds groups. 28 literals followed by nine short copies take 12 decode cycles, as many as the
       slowest line known. The bound ceil(42/4) + 64/16 = 15 no longer follows, because a group can end with
       fewer than four tokens and 16 bytes, and the model's search over every token sequence does not split
       groups.
     - medium
     - None needed so far. No line of the unit testbench took more than 12 decode cycles, and the slowest
       line keeps the decompressor's 14-cycle latency. The bound for every line rests on the lines tested
       until the search takes in the split.
     - the decompressor's unit testbench, which counts decode cycles on every line (1,166 with the decompress
       vectors) and fails a line above 15
   * - 13
     - A grant needs the outgoing SRAM in the cycle in which the packer writes a result word, or the
       decompressed SRAM in the cycle in which the decompressor writes one. Neither side can wait, because the
       units have no stall and the beat must be on the pins exactly three cycles after the grant.
     - high
     - Input beats and unit results always take the SRAM port, and reads wait for a free cycle. The oldest
       finished line is staged before its offer (word 0 in the output data register, word 1 read and held on
       the SRAM output), so a grant never uses the port. This relies on the macro keeping its read data
       between reads. The outgoing SRAM uses 8 of its 32 slots and the decompressed SRAM 2.
     - lane bench ``test=compress`` and ``test=decompress`` with grants delayed and held at random, and
       ``test=stream`` at full rate both ways
   * - 14
     - Ready is computed a cycle before it reaches the lane's pins, and a line can start on the pins in that
       cycle unseen. A ready that keeps room for exactly two lines then lets a third line into a full SRAM.
     - medium
     - Ready is 1 while at most 29 of the 32 slots are taken, one slot beyond the two lines that it promises.
     - the lane smoke testbench's stress run, which held up to 31 raw and 32 incoming lines behind long
       collector stalls (its compress checks still expect WINDOW 63), and top bench ``test=backpressure``
   * - 15
     - The lane registers rst_n at its edge, which delays its reset by a cycle. Its edge registers then keep a
       ready, offer or valid at 1 for a cycle after the first edge with rst_n low, while the lane already
       drops every line.
     - medium
     - The six handshake outputs are ANDed with the lane's reset register, so they are 0 from the first edge
       with rst_n low.
     - lane bench ``test=reset``, with rst_n in mid-traffic and twice between the beats of a line
   * - 16
     - The lane synthesizes to 36,314 cells at WINDOW 63 against the 26,000 planned, about 18,600 of them in
       the decompressor. The planned 165 x 128 um lane and 710 x 355 um die are too small for 46%.
     - medium
     - WINDOW is set to 32 (33,940 cells), the nearest the lane comes to the plan. The decompressor is not
       cut, because 16 bytes a cycle need its selects and resolver. The flow computes the lane outline from
       the netlist area at 46% and the die from the lane (189.6 x 147.4 um and 801.8 x 401.2 um at WINDOW
       63), and the outline is fixed at RTL freeze. The routed lane of lzc_lane-10 measured 48%, so the 10%
       allowance for buffers is checked again before then.
     - runs: lane sizing (lzc_lane-w63, lzc_lane-w32), lzc_lane-10, lzc_top-05
   * - 17
     - The worst line (41 literals and one 23-byte copy) measures 26 cycles at the top, exactly the limit,
       with 20 in the lane from pin to pin and 6 in the top. Any stage added in the lane or in the spine
       misses.
     - medium
     - Open. The most direct fix is an earlier offer from the decompressor, which knows its last group before
       word 0 leaves, provided that both words are in place for a grant in the first cycle of the offer.
     - top bench ``test=latency``, FIGURE read_latency_cycles
   * - 18
     - core_rst_n enters at the north centre and must reach the edge synchronizers within one core period,
       and mem_rd_ready and mem_wr_valid through the edge gates within 319 ps, about 590 um away. In
       lzc_top-05 ten endpoints on these paths missed at placement, by up to 149.7 ps, so a reset that falls
       just after an edge could leave mem_rd_ready high at the next one.
     - medium
     - lzc_top-06 ran core_rst_n to both edges on a fixed trunk on M6 and M7, with the edge gates and the
       memory-side output registers fixed beside their pins. The host side and the synchronizers then met,
       and the two memory-side outputs still missed by 1.9 ps on M6 and M7 values at placement. Closed by
       row 20, which removes these paths.
     - runs lzc_top-04, lzc_top-05 and lzc_top-06, and top bench ``test=core_reset`` for the function
   * - 19
     - Lazy matching (ECO 1) as one patch of the compressor and packer adds 771 cells at WINDOW 32, 2.27% of
       the 33,940-cell lane, where an ECO on the frozen design may add 679.
     - medium
     - The packer's half moves into the base. A token slot there takes a literal ahead of a copy, and the
       chunk grows to 49 bits, although the base compressor never produces that pair. The ECO then changes
       the compressor alone and adds 492 cells to a lane of 34,189 (1.44%, limit 684).
     - ECO 1 trial, section on the packer moved into the base (eco1_trial-newbase32 and
       eco1_trial-lazy32-newbase), with the lane and top bench runs on the base and with both ECOs
   * - 20
     - core_rst_n falls 300 ps before a core_clk edge. Through the edge gates of row 8, mem_wr_valid falls
       about 250 ps before that edge, inside the 590 ps for which the memory controller needs it stable
       (its ECC logic follows the pin), so some of its flops see 1 and some 0, or go metastable. The other
       three handshake outputs do the same to their neighbours.
     - high
     - The synchronizer samples the assertion as well as the release, and one serves the whole core
       domain. The four handshake registers are reset on a clock edge and the logic behind them a cycle
       later, and both leave reset together. The outputs come straight from the registers, so core_rst_n
       reaches only the synchronizer's first flop. core_clk must run while core_rst_n is low, for at least
       four cycles, and the ports fall on the third edge that samples it low.
     - top bench ``test=core_reset``, with core_rst_n falling 300 ps before and 50 ps after a transfer's
       edge, and every top run, which fails on a handshake output that changes between rising edges (the
       RTL with the gates fails all of them). At synthesis no path runs from core_rst_n to an output, where
       before it reached mem_rd_ready and mem_wr_valid.
   * - 21
     - The host has sent the first beat of a write when a core reset comes and goes, without resetting the
       host. The host then sends the second beat with host_wr_last 1, and the design, which counts beats
       from zero again, takes it as the first beat of a new line. Likewise the controller has taken the
       first beat of a two-beat line on mem_wr that never gets its second.
     - medium
     - A core reset ends a line that is partly transferred on any of the four ports. Both neighbours see
       the reset, drop the half-sent line, and start again at a first beat after release, as the design
       does.
     - top bench ``test=reset_beats``: a reset between the beats of a line on each port, with the bench's
       neighbours following the rule, and no joined or stale line after it. Copies that keep the
       dispatcher's or the lane's beat count or an output valid through the reset fail it, and so does a
       host that sends the second beat after release.
   * - 22
     - The host writes a line and then reads its address. The line spends at least 16 cycles in a lane,
       while the read command reaches the memory controller by another path, so the controller can return
       the old line before the new one has arrived on mem_wr.
     - high
     - A write is visible to reads once its last beat is accepted on mem_wr. The memory controller gets each
       write's address with its tag, sees the tag again on mem_wr_tag, and holds a read of that address
       until then, or serves the read from the write's data.
     - top bench ``test=read_after_write``: 240 writes to six addresses, each followed by a read of its
       address, with a controller model that holds the reads. Without the hold the run fails on old data.
   * - 23
     - The plan's ECO limits said that the lazy decision waits until the later set has outlived the first
       by two positions. With a copy of length 4 at p (bytes p to p+3) and one of length 5 at p+1 (bytes
       p+1 to p+5), the later set outlives the first at p+4 and p+5, so read that way the rule takes a
       copy only one byte longer, where the requirement asks for two.
     - low
     - The rule section, the reference model, the bench reference and the ECO 1 selector all compare
       lengths already, and the selector switches only when the running copy ends at byte e and the later
       set still covers e+3. The plan and the ECO notes now give the rule in these terms.
     - model tests ``test_lazy_one_byte_longer_stays_greedy``,
       ``test_lazy_two_bytes_longer_takes_the_later_copy`` and ``test_lazy_threshold`` (18 lines where the
       later copy is exactly one or two bytes longer, from each position of a group, some ending at byte
       63), and the lane bench ``test=compress`` with both ECOs on compress_lazy_window32.hex, which holds
       those lines
   * - 24
     - A lane has line A staged and line B expanding. A is granted, and B's word 0 is written in the cycle in
       which A's word 1 is loaded. Read as finished from its word 0 on, B is staged at once and its word 1
       is read before it is written, so the host gets stale data.
     - high
     - None in the RTL. Staging reads only lines whose word 1 is written (lines_finished counts unit_word1).
       B's offer rises in the cycle after its word 0 is written, unless its word 1 is then held, and its two
       reads follow its word 1. A grant reaches the controller a cycle after the lane's pins, which is in
       time. The plan now says when a line counts as finished for staging and what follows when it is late.
     - lane bench ``test=decompress``, which grants as early as the offers allow, two cycles after the last
       grant included, and checks the data of both beats. No run is known to reach this exact cycle.
   * - 25
     - Under ECO 2, lane 2 offers a prefetch with a demand line as its second offer, and lane 6 offers a
       prefetch. Whether lane 2 counts as offering a demand line was left open.
     - medium
     - None in the RTL. A lane counts by raw_out_offer and its class, and by raw_out_offer_second and its
       class only when it was granted in the cycle of the offers or the one before, so lane 2 counts as a
       prefetch unless it was just granted. The interfaces document now defines a lane's offer and class, and the plan says that a
       demand line behind a prefetch leaves after it.
     - ECO 2 top bench ``test=class_priority``, the round with a prefetch ahead in every lane
   * - 26
     - Under ECO 2, lane 3 alone offers a prefetch in cycle 10 and lane 5 a demand line in cycle 11. The
       collector grants lane 3 in cycle 12, and a checker written from the order table flags it.
     - medium
     - None in the RTL. The grant of cycle t is decided in t-1 on the lane offers of cycle t-2, which the
       order table now states. The offers do not reach the ports of lzc_top, so the table also says how a
       bench checks the rule on host_rd order.
     - ECO 2 top bench ``test=class_priority``, which counts a line as offered only from the fourth grant
       after the line ahead of it in its lane
   * - 27
     - With every eighth read a prefetch, 959 lines leave in one 1,920-cycle window, 35,166 MB/s against
       35,200, in 4 of 10 seeds, and the plan did not define the window that the target applies to.
     - medium
     - The plan now gives the windows that the benches measure (the workload's 1,280 cycles after a warm-up
       of 400, and the class_priority run's 1,920-cycle windows after a warm-up of 1,920) and states that
       the ECO revision can lose up to two host_rd cycles from an empty design with every eighth read a
       prefetch. That full rate holds afterwards is a measurement, not a bound. Whether the loss is
       acceptable is open, as listed in the plan's status.
     - top bench ``test=workload`` (FIGURE decompress_mbps) and the ECO 2 top bench
       ``test=class_priority``, which fails on a loss inside one of its windows
   * - 28
     - Lines A and B wait finished and the slowest line X has its last beat in cycle 2, so its word 0 is due
       in cycle 18. A is granted in cycle 15, B's staging reads take cycles 18 and 19 and hold X's word 0,
       and X is offered in cycle 21, 19 cycles after its last beat against the plan's 17.
     - low
     - None in the RTL. The read latency is defined without contention, and A and B are contention. The
       plan now gives the 17 cycles for a line alone in the lane and says that a grant of an earlier line
       while it expands delays it.
     - lane bench ``test=stream`` (24 slow lines alone, each offered within 17 cycles) and top bench
       ``test=latency``
   * - 29
     - The plan said a lane goes on expanding while up to four finished lines wait. A slot is reserved when
       a line enters the decompressor, so with four waiting none is free.
     - low
     - None in the RTL. The plan now says three, the fourth slot being the line in expansion, and that with
       four finished lines the next line waits for a grant. Commits 3a75c5b to fab1ba0 later changed the
       RTL so that a line takes its slot at word 0: four finished lines now wait, and a fifth waits in the
       decompressor.
     - lane bench ``test=decompress``, whose bursts with grants held fill all four slots
   * - 30
     - The plan listed six handshake outputs gated by the lane's reset register and the interfaces document
       seven. The plan left out raw_out_offer_second.
     - low
     - None in the RTL, which gates seven. The plan now names them.
     - lane bench ``test=reset``, which checks both readies, the three offers and both valids from the first
       edge with rst_n low
   * - 31
     - The plan's "a lane that it granted in the last two cycles" had no reference cycle, so a collector could
       be built to count from the offer cycle or from the grant cycle.
     - low
     - None in the RTL. The plan now says that the grant of cycle t is decided in t-1 on the offers of t-2,
       with a lane granted in t-3 or t-2 taken by its second offer, which is the lane port protocol of the
       interfaces document with u = t-2.
     - every lane bench run, whose collector grants by that protocol, and the top bench runs
   * - 32
     - A is staged with its word 1 on the decompressed SRAM's output, and B's words are written while A waits.
       A macro that changes its output on a write sends wrong data for A's second beat.
     - low
     - None in the RTL. The plan now says where it describes staging that the design relies on the macro
       keeping its read data through writes until its next read. Our behavioural model does so, and the
       kit's model is empty, so this rests on the macro as modelled and stays open.
     - every lane and top bench run, on the behavioural model only
   * - 33
     - The plan gave 1,133 lane pins and up to eleven handshake wires a lane in the spine.
     - low
     - None in the RTL. The ports of lzc_lane count 1,135 bits, and each lane has 13 handshake wires
       (raw_in valid and ready, packed_out offer, grant and valid, packed_in valid and ready, and on raw_out
       both offers with their classes, the grant and valid), which gives about 1,110 to 1,215 wires across
       the spine. The plan now gives these counts.
     - the port list of lzc_lane

Later changes to the architecture get the same review before they are built, and their findings are added
to this table.
