Jostaberry-LZC interfaces
=========================

lzc_top has four line ports on core_clk (raw lines from the host and to the host on the west edge,
compressed lines to and from memory on the east edge), an AHB-Lite slave on hclk for its registers, and the
scan ports. Every line port carries one 256-bit word a beat. Byte i of a line is bits [8i+7:8i] of the
512-bit line, beat 0 carries word 0 (bytes 0 to 31) and beat 1 carries word 1 (bytes 32 to 63). The
compressed format, the greedy rule and the malformed cases are specified in *Jostaberry-LZC*, the design's
plan.


Ports of lzc_top
----------------

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - width
     - dir
     - clock
     - meaning
   * - core_clk
     - 1
     - in
     -
     - core clock, 0.909 ns
   * - core_rst_n
     - 1
     - in
     - asynchronous
     - core reset, active low, may change at any time and is sampled on core_clk, which must run while it is
       low (see Reset of one domain)
   * - hclk
     - 1
     - in
     -
     - AHB-Lite clock, 2.5 ns, asynchronous to core_clk
   * - hresetn
     - 1
     - in
     - hclk
     - AHB-Lite bus reset, active low, synchronous to hclk (the fabric asserts and releases it on an hclk
       edge), with the AHB-Lite input budget

Host write, raw lines in (west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - width
     - dir
     - clock
     - meaning
   * - host_wr_valid
     - 1
     - in
     - core_clk
     - a beat is on host_wr_data
   * - host_wr_ready
     - 1
     - out
     - core_clk
     - the design takes the beat
   * - host_wr_data
     - 256
     - in
     - core_clk
     - word of a raw line
   * - host_wr_last
     - 1
     - in
     - core_clk
     - 0 on the first beat and 1 on the second (the design counts beats and does not check it)
   * - host_wr_tag
     - 16
     - in
     - core_clk
     - tag of the line, taken from the first beat

Host read, expanded lines out (west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - width
     - dir
     - clock
     - meaning
   * - host_rd_valid
     - 1
     - out
     - core_clk
     - a beat is on host_rd_data
   * - host_rd_ready
     - 1
     - in
     - core_clk
     - the host takes the beat
   * - host_rd_data
     - 256
     - out
     - core_clk
     - word of the expanded line, zero for a malformed line
   * - host_rd_last
     - 1
     - out
     - core_clk
     - 1 on the second beat
   * - host_rd_tag
     - 16
     - out
     - core_clk
     - tag of the read, on both beats
   * - host_rd_class
     - 1
     - out
     - core_clk
     - class of the read (0 demand, 1 prefetch), on both beats
   * - host_rd_error
     - 1
     - out
     - core_clk
     - 1 for a malformed line, on both beats

Memory write, compressed lines out (east)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - width
     - dir
     - clock
     - meaning
   * - mem_wr_valid
     - 1
     - out
     - core_clk
     - a beat is on mem_wr_data
   * - mem_wr_ready
     - 1
     - in
     - core_clk
     - the memory side takes the beat
   * - mem_wr_data
     - 256
     - out
     - core_clk
     - word of the stored image
   * - mem_wr_last
     - 1
     - out
     - core_clk
     - 1 on the final beat of the line
   * - mem_wr_tag
     - 16
     - out
     - core_clk
     - tag of the line, on every beat
   * - mem_wr_size
     - 7
     - out
     - core_clk
     - stored size in bytes, 1 to 48, or 64 for a raw line, on every beat

Memory read, compressed lines in (east)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - width
     - dir
     - clock
     - meaning
   * - mem_rd_valid
     - 1
     - in
     - core_clk
     - a beat is on mem_rd_data
   * - mem_rd_ready
     - 1
     - out
     - core_clk
     - the design takes the beat
   * - mem_rd_data
     - 256
     - in
     - core_clk
     - word of the stored image
   * - mem_rd_last
     - 1
     - in
     - core_clk
     - 1 on the final beat of the line
   * - mem_rd_tag
     - 16
     - in
     - core_clk
     - tag of the read, taken from the first beat
   * - mem_rd_class
     - 1
     - in
     - core_clk
     - class of the read (0 demand, 1 prefetch), taken from the first beat
   * - mem_rd_size
     - 7
     - in
     - core_clk
     - stored size, taken from the first beat

AHB-Lite (north)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ahb_hsel
     - 1
     - in
     - hclk
     - slave select
   * - ahb_haddr
     - 12
     - in
     - hclk
     - byte address within the register block
   * - ahb_htrans
     - 2
     - in
     - hclk
     - transfer type, NONSEQ and SEQ are taken, IDLE and BUSY ignored
   * - ahb_hwrite
     - 1
     - in
     - hclk
     - 1 for a write
   * - ahb_hsize
     - 3
     - in
     - hclk
     - transfer size, a write needs 2 (word)
   * - ahb_hwdata
     - 32
     - in
     - hclk
     - write data, in the data phase
   * - ahb_hready
     - 1
     - in
     - hclk
     - the previous transfer on the bus has ended
   * - ahb_hrdata
     - 32
     - out
     - hclk
     - read data, in the data phase
   * - ahb_hreadyout
     - 1
     - out
     - hclk
     - always 1 (zero wait states)
   * - ahb_hresp
     - 1
     - out
     - hclk
     - always 0 (OKAY)
   * - ahb_irq
     - 1
     - out
     - hclk
     - interrupt, active high level

Scan (south)
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - width
     - dir
     - clock
     - meaning
   * - scan_en
     - 1
     - in
     -
     - shift enable, 0 in func mode
   * - scan_mode
     - 1
     - in
     -
     - test mode, 0 in func mode
   * - scan_in
     - 34
     - in
     - by chain
     - chain inputs
   * - scan_out
     - 34
     - out
     - by chain
     - chain outputs

Chain 4l + c (0 to 31) is chain c of lane l, and shifts on core_clk. Chain 32 holds the top's core_clk
flops and chain 33 its hclk flops. Lanes 0 to 3 are the north row from west to east and lanes 4 to 7 the
south row.


Handshake
---------

The four line ports use the same handshake. A beat transfers at a rising core_clk edge where valid and
ready are both 1, and only transferred beats count.

* Once mem_wr_valid or host_rd_valid is 1, it stays 1 with the data and every side signal stable until the
  beat transfers. A core reset is the only exception (see below).
* host_wr_ready and mem_rd_ready may fall or rise in any cycle, whether valid is 1 or not.
* No output of a line port depends combinationally on an input of that port. The readies and valids
  come straight from registers, so they change only on a rising edge of core_clk.
* There may be cycles with valid low between the two beats of a line, in either direction.

Line framing
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 16 16 16

   * - port
     - beats
     - last
     - tag
     - class and size
     - error
   * - host_wr
     - exactly 2
     - ignored, beats are counted
     - first beat
     -
     -
   * - mem_wr
     - 1 for sizes 1 to 32, 2 for 33 to 64
     - on the final beat
     - every beat
     - size on every beat
     -
   * - mem_rd
     - 1 or 2, ended by last
     - ends the line
     - first beat
     - first beat
     -
   * - host_rd
     - always 2, consecutive, with no beat of another line between them
     - on the second beat
     - every beat
     - class on every beat
     - every beat

On mem_wr a compressed line carries the stream with zero pad bits, and every byte beyond the size is zero. A
raw line (size 64) carries the two words of the line as they arrived. On mem_rd the design ignores the bits
beyond the stream's last token, and a line that breaks a framing rule is malformed (see the plan's
malformed cases). A mem_rd line of three or more beats is taken up to its last beat, and beats after the
second are dropped. A malformed line returns on host_rd with its tag and class, host_rd_error 1 and zero
data on both beats.


Order, and requests that meet
-----------------------------

The design sees tags, not addresses. Where the host means two requests for one address, the table gives
what the ports show.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two writes to one address (through two lanes)
     - Lines leave on mem_wr in host_wr order, so the later write leaves later and the memory side sees the
       two in the order the host sent them.
   * - two reads of one address, or two reads with one tag
     - Each line returns once on host_rd with the tag, class and error of its own mem_rd line. The order on
       host_rd is free. The design never merges or checks tags.
   * - a write and then a read of one address
     - The design has no read command port and neither orders nor forwards between host_wr and mem_rd, so
       a read returns what the memory side sends. A write becomes visible to reads when its last beat has
       been accepted on mem_wr, at least 16 cycles after host_wr took its second beat. The memory controller gets each
       write's address with the tag that the transaction layer puts on host_wr_tag and the design returns
       on mem_wr_tag. It must hold a read of an address until every write to that address that it got before
       the read has had its last beat accepted on mem_wr, or serve the read from that write's data. The host
       then gets the line it wrote. A read that the controller lets through earlier returns the old line.
   * - several lanes with a line to return
     - The host collector grants round-robin among the lanes that offer, starting after the last one granted,
       so an offering lane is served before any other lane is served twice. For verification the order is
       free.
   * - demand and prefetch lines offered together (ECO 2 revision)
     - While any lane offers a demand line, a demand line is granted (round-robin among the demand offers).
       Prefetch lines are granted round-robin when no demand line is offered. Each class keeps its own
       rotation. The host collector decides the grant of cycle t in cycle t-1 on the lane offers of cycle t-2
       (at the lane pins). A lane's offer there is raw_out_offer with raw_out_offer_class, or
       raw_out_offer_second with raw_out_offer_second_class if the lane was granted in t-3 or t-2. A line that
       waits behind a lane's offered line does not count, so a demand line behind a prefetch leaves after it.
       The offers do not reach the ports of lzc_top, so a bench checks the rule on the order on host_rd, and
       counts a line as offered only from the fourth grant after that of the line ahead of it in its lane.
       Once the collector has granted at every decision for 64 grants in a row, it gives no grant for six
       cycles unless every lane then offers a line, so host_rd_valid can be 0 for up to six cycles more with
       lines waiting. It does this once, and again only after no lane has offered a line for eight cycles in
       a row, so a read that meets no other line is never delayed by it.
   * - a counter read while the counter counts
     - The read returns a snapshot taken at most 16 hclk cycles (40 ns) before the read. The four counters
       are copied from one snapshot on one hclk edge, although two separate reads may see two snapshots.
   * - a CONTROL write at a line boundary
     - A line whose first beat is transferred on host_wr four or more core cycles after the hclk edge that
       ends the write's data phase uses the new compress_enable. An earlier line may use either value, but
       every line uses one value for all of its bytes, never half a line each.
   * - a write of 1 to STATUS bit 1 on the hclk edge that sets it
     - error_seen stays 1.
   * - a read in the transfer right after a write to the same register
     - The read returns the written value.
   * - a write with ahb_hsize other than 2
     - Ignored. A read of any size returns the whole word.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

No port accepts or offers a transfer while the logic behind it is in reset.

core_rst_n may fall and rise at any time, and the design samples it on core_clk through a two-flop
synchronizer. core_clk must run while core_rst_n is low, and core_rst_n must stay low for at least four
core_clk cycles. Let E be the first rising edge of core_clk that samples core_rst_n low. That is the first
edge after the fall, or the next one if the fall comes within the synchronizer's setup and hold window.
The handshake outputs change only on rising edges, also around a reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edge
     - core reset
   * - E, E+1
     - The ports work as usual. Beats still transfer on all four.
   * - E+2
     - host_wr_ready, mem_rd_ready, host_rd_valid and mem_wr_valid are 0 after this edge. A beat that
       transfers on this edge is the last one before the reset, and the logic behind the port still takes
       it.
   * - E+3
     - The dispatcher, the collectors and the counters are in reset.
   * - E+5
     - The lanes are in reset.

Let R be the first rising edge that samples core_rst_n high again. The four handshake outputs stay 0 after
edges R to R+2 and may rise after R+3, the edge at which the logic behind them leaves reset.
host_wr_ready and mem_rd_ready rise within 20 core cycles after core_rst_n rises. A line taken on edge R+4 or
later is passed on to the lanes at once, so the first read after a reset meets the read latency of the plan
like any other. At power-up the handshake outputs are known from edge E+2 of the first reset on.

A core reset drops every line that has not left the design by edge E+2, including lines whose beats were
all taken before it. It also ends any line that is partly transferred on one of the four ports, and both
neighbours must drop that line as well. They see core_rst_n themselves (or a reset that is asserted with
it), and they go on with the handshake as usual until the design's outputs fall. A line whose last beat has
not transferred when core_rst_n rises again is dropped on both sides, and the next beat on that port after
release is the first beat of a line.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - port
     - core reset alone (core_rst_n low)
     - AHB reset alone (hresetn low)
   * - host_wr
     - host_wr_ready is 0 after edge E+2. A line of which one beat was taken is dropped. The host must not
       send its second beat after release, because the design counts beats from zero again and would take
       that beat as the first of a new line. Its next beat is the first beat of a line.
     - not affected
   * - mem_rd
     - mem_rd_ready is 0 after edge E+2. A line partly taken is dropped, and the controller's next beat
       after release must start a line.
     - not affected
   * - mem_wr
     - mem_wr_valid is 0 after edge E+2 and every line in flight is dropped. A line whose first beat has
       left never sends its second, and the controller must discard that beat. The next beat after release
       starts a line.
     - not affected
   * - host_rd
     - host_rd_valid is 0 after edge E+2, with the same outcome as mem_wr. The host discards a first beat
       whose second never came.
     - not affected
   * - AHB-Lite
     - Accesses complete as usual. CONTROL and error_seen keep their values, the counters read 0, and
       STATUS bit 0 reads 1.
     - The bus is in reset and no transfer is taken. ahb_hreadyout is 1, ahb_hresp 0 and ahb_irq 0.
       CONTROL returns to 0x00000001, error_seen to 0, and the counter copies read 0. After release the
       first snapshot sets error_seen again if DECODE_ERRORS is not 0.

No line that was in flight at the reset ever leaves, and the counters start again from 0. STATUS bit 0
reads 1 within five hclk cycles after core_rst_n falls and reads 0 again within four hclk cycles after the
core domain leaves reset. The counter copies read 0 from then until the first snapshot after release
arrives, within 16 hclk cycles.

After an AHB reset the core domain keeps its traffic and its counts. hresetn may be low for a single hclk
edge. The reset value of compress_enable (1) reaches the core domain like any CONTROL write, and applies by
the rule above from the hclk edge where hresetn was first sampled low. The counter copies show the core's
counts again within 16 hclk cycles after hresetn rises.

An AHB-Lite access whose address phase is sampled while hresetn is low is not taken. An access whose address
phase is sampled at the first hclk edge after hresetn rises is taken, so a write in that first cycle changes
its register and a read returns the register's value.


Registers
---------

The slave has zero wait states and always answers OKAY. A transfer is taken when ahb_hsel, ahb_hready and
ahb_htrans[1] are 1 in its address phase. The register is selected by ahb_haddr[11:2], and ahb_haddr[1:0] is
ignored. Write data is taken from ahb_hwdata in the data phase, and only word writes (ahb_hsize = 2) have an
effect. A read of any size returns the whole 32-bit word on ahb_hrdata in the data phase. A read returns
the register's value after the hclk edge that samples its address phase, and the times that this section
gives for a read count to that edge.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 14 46

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x4C5A4301
     - identification
   * - 0x004
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 compress_enable, bit 1 irq_enable, other bits read 0
   * - 0x008
     - STATUS
     - bit 0 RO, bit 1 W1C
     - bit 1 is 0
     - bit 0 core_reset, 1 while the core domain is in reset. Bit 1 error_seen, set when the DECODE_ERRORS
       copy takes a new value, cleared by writing 1. Other bits read 0.
   * - 0x010
     - LINES_WRITTEN
     - RO
     - 0
     - lines that left on mem_wr
   * - 0x014
     - LINES_RAW
     - RO
     - 0
     - of those, lines stored raw (size 64)
   * - 0x018
     - LINES_READ
     - RO
     - 0
     - lines that left on host_rd
   * - 0x01C
     - DECODE_ERRORS
     - RO
     - 0
     - of those, lines with host_rd_error

Every other offset reads 0 and ignores writes.

The counters are 32 bits wide and wrap to 0. They live in the core domain, count a line when its final
beat transfers on mem_wr or host_rd, and are cleared by a core reset. The hclk side holds a copy of all four,
refreshed by a toggle handshake that copies one snapshot of the four together. A read therefore never waits
on the core domain, and it may be a few cycles old (at most 16 hclk cycles). A bench that wants exact counts
waits 16 hclk cycles after the last line has left. The copies read 0 while the core domain is in reset, and
are cleared by hresetn, until the next snapshot arrives. Every copy comes from a snapshot that has not
changed since the core domain requested it, also around a reset of either domain alone. hresetn leaves the
handshake's acknowledge alone, and after a core reset the counters take their first snapshot only once the
register bank has seen the core domain leave reset (see *Jostaberry-LZC*, section Counter snapshot).

error_seen is set on an hclk edge where a new snapshot is copied in while the core domain is out of reset, and
its DECODE_ERRORS value differs from the copy held before. The clearing of the copies by a core reset does not
set it, because the core's counters restart from 0 as well and their first snapshot after the reset arrives
only after the copies have been cleared. An AHB reset alone clears the copies while the core keeps its counts,
so the first snapshot after hresetn rises sets error_seen again whenever DECODE_ERRORS is not 0. A snapshot
taken before a core reset can still be copied in, and set error_seen, until STATUS bit 0 reads 1.

Interrupt
~~~~~~~~~

ahb_irq is error_seen AND irq_enable, registered on hclk, so it follows either bit one hclk cycle later. It is
a level and stays high until software writes 1 to STATUS bit 1 or clears irq_enable.


Ports of lzc_lane
-----------------

The lane has one clock, core_clk, and every input and output goes through a register at the lane's edge.
The seven handshake outputs (both readies, the three offers and both valids) are also ANDed with the lane's
reset register. WINDOW (default 32, from 32 to 63) is its one parameter.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - name
     - width
     - dir
     - meaning
   * - core_clk
     - 1
     - in
     - core clock
   * - rst_n
     - 1
     - in
     - synchronous reset, active low
   * - compress_enable
     - 1
     - in
     - 0 stores the line raw, sampled with its first raw_in beat
   * - raw_in_valid
     - 1
     - in
     - a raw beat is on the pins
   * - raw_in_ready
     - 1
     - out
     - room for two more whole lines
   * - raw_in_data, raw_in_last, raw_in_tag
     - 256, 1, 16
     - in
     - word, last beat of the line, tag (with the first beat)
   * - packed_out_offer
     - 1
     - out
     - a stored line is waiting for its grant
   * - packed_out_grant
     - 1
     - in
     - one-cycle grant
   * - packed_out_valid
     - 1
     - out
     - a beat of the granted line is on the pins
   * - packed_out_data, packed_out_last, packed_out_tag, packed_out_size
     - 256, 1, 16, 7
     - out
     - word, last beat, tag and size on every beat
   * - packed_in_valid
     - 1
     - in
     - a compressed beat is on the pins
   * - packed_in_ready
     - 1
     - out
     - room for two more whole lines
   * - packed_in_data, packed_in_last, packed_in_tag, packed_in_class, packed_in_size
     - 256, 1, 16, 1, 7
     - in
     - word, last beat, and tag, class and size (with the first beat)
   * - raw_out_offer
     - 1
     - out
     - an expanded line is waiting for its grant
   * - raw_out_offer_class
     - 1
     - out
     - class of the line that the offer stands for
   * - raw_out_offer_second
     - 1
     - out
     - a second expanded line is waiting behind the one that the offer stands for
   * - raw_out_offer_second_class
     - 1
     - out
     - class of the line that the second offer stands for
   * - raw_out_grant
     - 1
     - in
     - one-cycle grant
   * - raw_out_valid
     - 1
     - out
     - a beat of the granted line is on the pins
   * - raw_out_data, raw_out_last, raw_out_tag, raw_out_class, raw_out_error
     - 256, 1, 16, 1, 1
     - out
     - word (zero on error), last beat, and tag, class and error on every beat
   * - scan_en, scan_mode
     - 1, 1
     - in
     - test controls, 0 in func mode
   * - scan_in, scan_out
     - 4, 4
     - in, out
     - four chains, stitched in layout (scan_out is 0 in the RTL)

Lane port protocol
~~~~~~~~~~~~~~~~~~

Times below are cycles at the lane's pins, and cycle t means the value on the pin during cycle t.

*Input ports* (raw_in and packed_in). Beats arrive with valid 1. There is no ready for each beat, and gaps
between the beats of a line are allowed. A line is the beats up to the one with last set. Ready is a level.
When it is 1 in cycle t, the lane can take two more whole lines beyond every beat that reached its pins before
cycle t. A sender may start a line whenever a ready of 1 that it saw still promises room for that line,
whatever ready shows then. A lane keeps up to 32 lines in each input SRAM, and its ready is 1 while at most
29 slots are taken, which keeps one slot beyond that promise. On packed_in a line frees its slot once the
decompressor has read its last word, and that read waits for a cycle without an arriving beat. While beats
arrive in every cycle, the line being expanded keeps its slot after its grant, so ready can be 0 with 29
ungranted lines in the lane.
compress_enable, tag, class and size are sampled with a line's first beat. On packed_in the beat count is
checked against the size at the last beat. A line with more beats than its size needs, or fewer, is
malformed, beats after the second are dropped, and the line returns on raw_out with zero data and the error
flag, as at the top.

*Output ports* (packed_out and raw_out). A grant is a one-cycle pulse. The first beat of the granted line is
on the pins exactly three cycles after the grant (grant in cycle t, beat 0 in cycle t+3 and beat 1 in t+4
for a two-beat line), with valid 1 on each beat, back to back and with no ready. Lines leave packed_out in
raw_in order and raw_out in packed_in order.

On packed_out, offer 1 means that the lane holds a finished line that has not been granted, and a grant is
given only while offer is 1. Offer is 0 in cycles t+2 and t+3, and from t+4 on it stands for the next finished
line, if there is one. For a next line that is already finished it rises at t+4 at the earliest, and a few
cycles later while the outgoing SRAM's port is busy. The collector must not grant the lane again until it has
seen that offer.

On raw_out the lane holds up to four finished lines and can send them back to back, one grant every two
cycles. The offers of cycle u count the lines that were not granted in cycles up to u-2: raw_out_offer
stands for the oldest of them and raw_out_offer_second for the one behind it, each with its class. A
collector may grant in cycle t if it did not grant in t-1 and, for a grant decided on the offers of cycle
u (u from t-2 to t), either it gave no grant in cycles u-1 to t-1 and raw_out_offer was 1 in cycle u, or it
gave one grant in those cycles and raw_out_offer_second was 1 in cycle u. Grants two cycles apart are
allowed. For example, the host collector decides the grant of cycle t+2 on the offers of cycle t, which it
has registered. If it granted a lane in cycle t and that lane's raw_out_offer_second was 1 in t, it can
grant the lane again in t+2, and the two lines' four beats fill cycles t+3 to t+6. A lane that was granted
in cycle t with raw_out_offer_second 1 shows raw_out_offer 1 in t+2, for the line behind. Both offers can
rise in the cycle after the decompressor delivers a line's word 0, and a grant in the first cycle of the
offer is still served three cycles later.

*Rate and reset.* A lane needs at most 16 cycles a line in each direction. The lane registers rst_n at its
edge, so its logic enters and leaves reset a cycle after the pin. While rst_n is low the lane drops every
line, and its readies, offers and valids are 0 from the first edge with rst_n low until at least one cycle
after it rises.

Every lane input has a maximum input delay of 0.50 ns and every output a maximum output delay of 0.50 ns on
core_clk, with minimum 0. The plan derives these budgets.
