Jostaberry-LZC
==============

Jostaberry-LZC compresses 64-byte cache lines on their way from the CXL transaction layer to the DRAM
controller of our memory expander, and expands them again on the way back. It runs on the controller's clock,
core_clk at 1.1 GHz (0.909 ns), and is built on ASAP7 as two levels. The lane, ``lzc_lane``, is hardened once
and placed eight times. The top, ``lzc_top``, holds the dispatcher that hands lines to the lanes, the two
collectors that take them back, and the AHB-Lite registers on the fabric clock. The port and register
details are in the companion document *Jostaberry-LZC interfaces*. This document is the specification of
the design, its floorplan and its clocking.

Byte i of a line is bits [8i+7:8i] of the 512-bit line. A line crosses every 256-bit port as word 0 (bytes 0
to 31, the first beat) and word 1 (bytes 32 to 63).


Data flow
---------

A write line arrives on the host side as two beats. The dispatcher registers it at the west edge and hands
whole lines to the lanes in strict rotation (lane 0, 1, ... 7, 0). At one beat a cycle each lane receives a
line every 16 cycles. The lane stores the line in its raw SRAM, compresses it, and writes the result to its
outgoing SRAM. The memory collector takes the results back in the same rotation and sends them out on the
east edge, one beat for a stored size of up to 32 bytes and two beats above that, with the size beside the
data. Because dispatch and collection follow the same rotation, lines leave on mem_wr in exactly the order in
which they arrived on host_wr.

A read line arrives on the memory side with its tag, its class bit (0 demand, 1 prefetch) and its stored
size. The dispatcher hands it to the next lane in a second, independent rotation. The lane stores it in its
incoming SRAM, expands it into its decompressed SRAM, and offers it to the host collector once the whole line
is expanded. Its two beats therefore leave back to back, and an error is known before the first one. A lane
offers its oldest finished line and holds at most two finished lines. The host collector grants the lanes
that offer a line in round-robin order, so lines return on host_rd in any order and the host matches them by
tag.

Each direction moves one line every two cycles while every lane unit finishes a line in 16 cycles. Every
unit is built to that rate. A lane that falls behind stalls its rotation (the dispatcher waits for it and
the ready at the port falls) instead of being skipped, so the order on mem_wr is never at risk.

A lane's outputs cannot be held back once granted. A collector therefore grants a line only while the queue
in front of its output register has room for every beat already granted plus the new line's beats.


Compressed format
-----------------

A line is coded as tokens packed into a bit stream, least significant bit first. Stream bit j is bit j of
the 512-bit concatenation {word 1, word 0}.

.. list-table::
   :header-rows: 1
   :widths: 12 10 60

   * - token
     - bits
     - layout
   * - literal
     - 9
     - bit 0 is 0, then the byte (8 bits, LSB first)
   * - copy
     - 13
     - bit 0 is 1, then the offset (6 bits, 1 to 63), then the length minus four (6 bits, lengths 4 to 63)

Byte p of a copy that starts at position *start* with offset *d* is byte start - d + ((p - start) mod d) of
the line. That byte always lies before the copy, although it may have been written by the copy itself when
the offset is smaller than the length. Decoding stops once 64 bytes are produced. The stream is padded with
zero bits to whole bytes, and the decoder ignores the pad. The stored size is the stream length in bytes,
from 1 to 48. A stream longer than 384 bits (48 bytes) is not kept, and the line is stored raw instead, with
size 64 and the two raw words as its data. Every line is stored raw while compression is disabled. A
48-byte stream holds at most 42 tokens, because 43 literals already take 387 bits.

Greedy rule
~~~~~~~~~~~

The compressor walks through the line from byte 0. At a position p that no copy covers, it looks for the
offsets d from 1 to min(p, WINDOW) at which the next four bytes repeat, that is line[p+i] = line[p-d+i] for i
from 0 to 3. If p is at most 60 and at least one such offset exists, a copy starts, and all those offsets form
its candidate set. The copy then grows one byte at a time. Each new byte ANDs the set with that byte's match
vector, and the copy stops just before the set would become empty, at length 63, or at byte 63. It takes the
smallest offset that survives to its end. Otherwise position p is emitted as a literal. This gives the
longest match, with ties going to the nearest offset, and the reference model in model/ implements exactly
this rule.

Two small examples show the format at work.

*A line of 64 zero bytes.* Position 0 has no earlier byte, so it becomes a literal 0x00. At position 1 the
offset 1 matches, and the copy grows until it reaches byte 63, giving offset 1 and length 63. The stream is
22 bits long (bit 9 is the copy flag, bits 10 to 15 hold the offset 1 and bits 16 to 21 hold 59), so the
stored size is 3 and the stored bytes are 00 06 3B. The line leaves on mem_wr as one beat.

*An overlapping copy.* Take a line of the two bytes 41 42 repeated 32 times. Bytes 0 and 1 become literals.
At position 2 only the offset 2 matches, and the copy runs to the end of the line, so it has offset 2 and
length 62. The stream is 31 bits (size 4, stored bytes 82 08 15 74). When this line is expanded, byte 4 is a
copy of byte 2, which the same copy wrote two bytes earlier. By the formula above every byte of the copy
reads byte 0 or byte 1, which are the two literals.

Lazy matching (ECO 1)
~~~~~~~~~~~~~~~~~~~~~

The first functional ECO changes the rule, and the base revision ships without it. Take a position p where
a copy could start, and let L be the length of the copy that the greedy rule starts there. If the copy that
the greedy rule would start at p+1 is at least L+2 bytes long, the compressor emits a literal at p and then
that later copy, exactly as the greedy rule gives it. Otherwise it emits the copy at p. The later copy is not
tested again at p+2, so the hardware needs one later candidate set beside the running one and never a third.

In a line that begins ``abcdxbcdefgy`` and continues with ``abcdefg`` at byte 12, the greedy rule codes
bytes 12 to 15 as copy(12, 4), because byte 16 (e) differs from byte 4 (x). Position 13 offers copy(8, 6),
which is two bytes longer, so the lazy rule codes the same bytes as the literal a and copy(8, 6). When the
next position offers a longer copy still, it is passed over. In the line ``abcdxbcdefgycdefghijzabcdefghij``
followed by 33 zero bytes, position 21 offers copy(21, 4), position 22 copy(17, 6) and position 23
copy(11, 8). The lazy rule emits the literal a and copy(17, 6), then the literals h, i and j. Deferring once
more would have given a, b and copy(11, 8). The reference model has the lazy rule as an option, and the
model's tests hold both lines.

Malformed lines
~~~~~~~~~~~~~~~

The memory side may return a line that no compressor wrote. Every such line still comes back on host_rd,
with its own tag and class, host_rd_error set and all 64 data bytes zero. It counts in LINES_READ and in
DECODE_ERRORS. The malformed cases are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - how it is found
   * - size 0, 49 to 63, or 65 to 127
     - from the size taken with the first beat
   * - beat count differs from the size
     - sizes 1 to 32 need exactly one beat and sizes 33 to 64 exactly two, checked at the last beat
   * - three or more beats (no last on the second beat)
     - every beat is taken up to the one with mem_rd_last, and beats after the second are dropped
   * - copy offset 0
     - at the copy token
   * - copy reaching before byte 0
     - the offset is larger than the number of bytes produced so far
   * - copy running past byte 63
     - its start plus its length exceeds 64
   * - stream ends before 64 bytes are produced
     - all size x 8 bits are used, or the next token would need bits beyond them

Nonzero pad bits and bits beyond the 64th byte are not errors. The decompressor never reads a word that the
lane did not receive, so a one-beat line is decoded from word 0 alone.


The lane
--------

A lane holds one compress path (raw_in to packed_out) and one decompress path (packed_in to raw_out), each
with two SRAMs, and a register on every input and output at its edge. Each path needs at most 16 cycles a
line.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - lzc_compressor
     - reads a raw line as two words, compares every byte with the WINDOW bytes before it, and selects
       literals and copies by the greedy rule, four positions a cycle
   * - lzc_packer
     - packs the tokens into a 384-bit buffer, falls back to raw on overflow, and writes the outgoing SRAM
   * - lzc_decompressor
     - unpack shifter and source resolver for up to four tokens a cycle, then a crossbar into the 64-byte
       line register, up to 16 bytes a cycle
   * - lzc_sram_64x256
     - wrapper of the 64 x 256 single-port SRAM macro, which holds 32 lines of two words
   * - port stages
     - one register behind every lane input and in front of every output

Compressor
~~~~~~~~~~

The compressor takes a line in groups of four bytes, one group a cycle, so a line takes 16 cycles. Whether
the last position of group k can start a copy depends on bytes 4k+4 to 4k+6, which belong to the next group.
For that reason the work is split into three steps that run a group apart:

#. The comparators take group k+2. Each of its four bytes is compared with the WINDOW bytes before it
   (4 x WINDOW byte comparators), which gives one match vector per byte.
#. The start test takes group k+1. For each position it ANDs the match vectors of the four bytes from that
   position on and masks the result to offsets no larger than the position, and to positions up to 60. The
   four start sets are registered.
#. The selection loop takes group k. It carries the running copy from the previous group (its candidate
   set, its length and the positions it still covers) and decides the four positions in order.

The loop then holds only the AND and zero-detect chain of the candidate set and the choice between
continuing the copy, starting a new one from a registered start set, and emitting a literal. The smallest
surviving offset of a finished copy is found by a priority encoder after the loop. Pipelining the loop
would halve throughput, so it stays in one cycle, and the candidate set is a WINDOW-bit vector with a
balanced zero-detect tree. The compressor hands each group's tokens to the packer, together with the raw
words of the line for the raw fallback.

Packer
~~~~~~

The packer appends each cycle's tokens to a 384-bit buffer at the running bit count. When the count would
pass 384, the line is marked raw and the rest of its tokens are dropped. At the end of the line it writes to
the outgoing SRAM exactly the words that the size needs, word 0 first, with the size and the tag. A line of
size 1 to 32 writes one word and a line of size 33 to 48 writes two, with the unused bytes zero. A raw line
(size 64) writes its two raw words. The lane starts a line into the compressor only when the outgoing SRAM
has a free line slot, so the packer's output never waits for room.

Decompressor
~~~~~~~~~~~~

The decompressor expands up to four tokens and up to 16 bytes a cycle into its 64-byte line register. A copy
that does not fit into the bytes left in a cycle continues in the next. The work is split into two stages.

The unpack stage holds the stream and a bit pointer. Its shifter finds up to four token boundaries a cycle
(the first bit of each token gives its length), extracts the literals and the copy fields, and makes the
malformed checks. Its source resolver works out, for each of the next cycle's 16 output bytes, where the
byte comes from. A copy byte may read a byte that is written in the same cycle by a literal or an earlier
copy of the same group. The resolver follows such a byte back through the group's earlier tokens, at most
three steps, until it reaches a byte already in the line register or one of the group's literals. In the
line of zero bytes, the first cycle decodes the literal and bytes 1 to 15 of the copy, and all fifteen copy
bytes resolve to the literal of the group, not to the line register.

The crossbar stage then selects each output byte among 68 sources (the 64 bytes of the line register and the
group's four literals) and writes it into the line register. The loop that updates the line register and
reads it for the next cycle's copies is a plain register-to-register select, because the resolver runs a
cycle ahead. The finished line is written to the decompressed SRAM as two words in the two cycles after the
last decode cycle. The next line can start at the same time, because a decode cycle writes at most 16
bytes, so the first two cycles of the next line touch only bytes 0 to 31 while word 0 and word 1 are written.
A malformed line is written as two zero words with its error flag.

The worst well-formed line has 41 literals and one copy of 23 bytes, 382 bits in 48 bytes. It takes ten
cycles of four literals, then the last literal with 15 bytes of the copy, then the last 8 bytes, 12 cycles in
all. Counting every token sequence that fits in 48 bytes gives no line slower than that. The simple bound
ceil(42/4) + 64/16 = 15 also stays within the 16 cycles a line.

SRAMs, port stages and bypasses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has four SRAMs of 64 words by 256 bits, that is 32 lines of two words each.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - SRAM
     - written by
     - read by
     - holds
   * - raw
     - raw_in beats
     - compressor
     - up to 32 raw lines waiting to be compressed
   * - outgoing
     - packer
     - packed_out, after a grant
     - compressed or raw lines waiting for the memory collector
   * - incoming
     - packed_in beats
     - decompressor
     - up to 32 compressed lines waiting to be expanded
   * - decompressed
     - decompressor
     - raw_out, after a grant
     - at most two finished lines

Each SRAM does one access a cycle and sees four accesses a line (two writes, two reads) in 16 cycles. The
accesses at the lane's pins are fixed in time, because an arriving beat has no ready and a granted line must
be on the pins exactly three cycles after its grant. They take the port first. The unit inside the lane
gives way. The compressor and decompressor read when the port is free. The words of a finished line that
meet a granted read wait for the cycle or two that the read takes. The compressor has no spare cycle in its
16, so the packer needs a holding register for this, while the decompressor can keep the words in its line
register and start the next line up to two cycles later, because its worst line leaves it four spare
cycles.

The incoming SRAM is bypassed when the decompressor is waiting, so a line's words go from the lane's input
register straight into the unpack stage. This bypass keeps two cycles off the read latency (see the
read-latency budget below). The decompressed SRAM needs no bypass in that path, because its two writes
overlap the offer and grant round trip.

The port stages are one register behind every input pin and one in front of every output pin. They are the
only logic between a lane pin and the lane's units, which is what the lane's port budget relies on.

SRAM timing rests on the macro's typical-only view (clock to output 218 ps, setup and hold 50 ps), which
takes a 10% derate. The SRAM clock pins are driven from an early branch of the lane tree, to keep hold
buffering on the 1,056 SRAM inputs of a lane small, and the same skew helps the read paths. Every SRAM slack
quoted for this design is an estimate for that reason.


The top
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - lzc_dispatcher
     - input registers at the west (host) and east (memory) edges, two 256-bit broadcast buses along the
       spine with one repeater register each, and a per-lane valid from the two rotations
   * - lzc_mem_collector
     - takes lines from the lanes in the write rotation, with its output register and queue at the east edge
   * - lzc_host_collector
     - takes lines round-robin from the lanes that offer one, with its output register and queue at the west
       edge
   * - lzc_ahb_regs
     - AHB-Lite slave on hclk with identification, control, status, the four counter copies and the
       interrupt
   * - reset and crossing cells
     - reset synchronizers, two-flop synchronizers and the counters' toggle handshake, behind wrappers

The dispatcher takes each port's beats into a pair of edge registers with a registered ready, so the data
pins drive nothing but a register. It sends a line to the next lane in its rotation once that lane's ready
has been seen high, and it waits otherwise. A lane's ready means room for two more whole lines, which covers
the few cycles that the ready takes to reach the dispatcher. compress_enable is sampled when a line's first
beat enters the dispatcher and travels with the line, so a line is never half compressed.

Each collector selects one lane's beats at a time onto a 256-bit bus along the spine, through a repeater
register and into the queue at its edge. It grants at most one line every two cycles. A lane's beats reach
its pins three cycles after the grant, and about seven cycles pass from a grant to the beat's arrival in the
output register. To keep one beat a cycle while the port's ready stays high, the output register carries a
queue of seven beats behind it, and every grant reserves its beats in that queue. The ready pin itself
(mem_wr_ready or host_rd_ready) drives only the load enable of the output register and a registered copy,
which the queue and the collector use one cycle later.

The memory collector waits for the lane whose turn it is. The host collector chooses among the lanes with a
line offered, round-robin from the lane after the last one granted. The counters count at the collectors'
outputs, so a lane needs no status ports.

ECO 2, a later change, makes the host collector serve demand lines before prefetches. Among the lines that
the lanes offer, it grants a demand line whenever one is offered, round-robin among the demand offers, and
otherwise round-robin among the prefetch offers. raw_out_offer_class gives the class of each offer. The bound
of two finished lines per lane is what keeps this priority meaningful after host_rd_ready has been low for a
long time, because every finished line is then at most one place from the head of its lane.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - clock
     - period
     - registers
   * - core_clk
     - 0.909 ns
     - lanes, dispatcher, collectors, counters
   * - hclk
     - 2.5 ns, asynchronous to core_clk
     - AHB-Lite slave, control registers, counter copies

Between the two domains there are only three kinds of crossing. compress_enable crosses to core_clk through
a two-flop synchronizer (irq_enable is used on hclk only). The four counters cross to hclk as one snapshot by
a toggle handshake, so an AHB read never waits on the core domain and cannot hang while it is in reset. The
core domain's reset state crosses to hclk through a two-flop synchronizer for the STATUS register.

Core reset
~~~~~~~~~~

core_rst_n is asserted asynchronously at its port and released through two-flop synchronizers on core_clk,
one at the centre and one at each of the west and east edges. Every core register takes a synchronous reset
from a synchronizer, because no ASAP7 scan flop has an asynchronous reset. The top passes the core reset to
each lane through a register of its own, and the lane's rst_n is synchronous.

A core reset alone drops every line in flight, in the lanes, the dispatcher and the collectors. No port
accepts a transfer while the logic behind it is in reset. The four handshake outputs at the edges
(host_wr_ready, mem_rd_ready, host_rd_valid, mem_wr_valid) are ANDed with the output of the edge synchronizer,
so they fall as the reset is asserted, before the next clock edge, and no beat is taken by logic in reset.
Their registers reset to 0 and rise no earlier than one cycle after the synchronizer releases, so the
release is never seen at a port through the gate. Both rotations start again at lane 0. AHB accesses go on
completing, the control registers keep their values, the counter copies read zero, and STATUS bit 0 reads 1.

AHB reset
~~~~~~~~~

hresetn is the AHB-Lite bus reset, which the fabric releases on an hclk edge. It is used directly as the
synchronous reset of the hclk registers and timed as an AHB input, so the slave leaves reset on the same edge
as the master, and an AHB access in the first cycle after hresetn rises is taken. An AHB reset alone returns
the control registers to their reset values and clears the counter copies until the next snapshot. Core
traffic continues. The core domain takes the reset value of CONTROL through its synchronizer and applies it
from the next line on.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - scan_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - core_clk 0.909 ns, hclk 2.5 ns
   * - shift
     - 1
     - 1
     - both 10 ns, each from its own port

The constraints and the limits use these names for the clocks and the modes.

Scan
~~~~

Scan is full. Every flop is on a chain except those of the reset synchronizers, which scan_mode bypasses so
that the tester drives the resets directly. The tester holds core_rst_n and hresetn inactive during shift. A
chain never mixes clocks. Each lane has four chains, stitched by location after placement (the RTL ties
the lane's scan_out to 0). The top has one chain on core_clk for its own flops and one on hclk, and it brings
out the lanes' 32 chains, so it has 34. The SRAMs are not scanned, and scan_mode holds their chip enables low.

Clock gating
~~~~~~~~~~~~

Units that idle, and wide registers that load only with a valid beat, are clock gated. Every gate is an
ASAP7 ICG cell behind the lzc_clock_gate wrapper, with its test enable tied to scan_en, so every flop shifts
in shift mode. The gates are leaves of the clock tree, which is frozen for the ECOs.


Floorplan
---------

Lane
~~~~

The lane is wider than tall, about 165 x 128 um for planning, with every port on its south edge on M3 and
M5. The compress path (raw_in, packed_out) takes the west half of that edge and the decompress path
(packed_in, raw_out) the east half. The clock pin sits at the middle of the edge. The SRAMs stand in two
columns of two in the north corners, the compress SRAMs (raw, outgoing) at the west and the decompress SRAMs
(incoming, decompressed) at the east. Their M4 pin edges face the middle, so the west column is mirrored.
The compressor and packer sit between the west column and the centre, and the decompressor between the
centre and the east column, with only M5 above the SRAMs. The rows along the port edge run the full width
under the columns. The lane routes on M1 to M5. Its power grid ends on M5, and the M5 straps are its supply
pins.

Top
~~~

The die is a 2:1 rectangle of about 710 x 355 um. The lanes stand in two rows of four with the spine between
them. The north row is placed as drawn, with its ports facing south, and the south row is mirrored about the
x axis, with its ports facing north. Lanes 0 to 3 form the north row from west to east, and lanes 4 to 7 the
south row. Plain channels of 12 um separate neighbouring lanes. The spine, about 75 um high, runs from west
to east and holds all top logic. Host pins are on the west edge of the spine, memory pins on the east edge,
and the AHB-Lite pins, clocks and resets on the north edge over the central channel (between lanes 1 and 2).
Scan pins are on the south edge. The repeater registers of the broadcast and collector buses sit near the
middle of the spine and the AHB-Lite slave under the central channel. The top routes on M1 to M7, and over
the lanes only on M6 and M7. Its grid of M6 and M7 straps covers the die and lands on the lanes' M5 pins.


Clocking plan
-------------

core_clk enters at the north centre, runs down the central channel to the spine and along it, in a
symmetric tree, to the spine registers and to each lane's clock pin at the middle of its port edge. The top
tree is balanced against the lane's own insertion delay, taken from the lane's timing view. Every register
on a port, at the top's edges, in the spine and at the lanes' edges, must see the clock within 30 ps of the
mean, across the whole die width. Inside the lane, the SRAM clocks come from an early branch. hclk enters
beside core_clk and has a short tree of its own to the AHB-Lite slave. The two trees share no buffer.


Sizes and budgets
-----------------

The figures below are planning figures. The lane outline is fixed from the measured area at RTL freeze.

Lane area
~~~~~~~~~

Utilization is standard cells, taps and SRAMs over the core area, measured on the routed lane without fill
or decap, and the target is 46%. The cell average of 0.14 um² already weights in the scan flops (0.36 um²
each).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - item
     - area
   * - 26,000 cells at about 0.14 um²
     - 3,640 um²
   * - taps, about 4,000 of 0.029 um²
     - about 120 um²
   * - four SRAMs of 33.25 x 46.8 um
     - 6,224 um²
   * - total
     - about 9,980 um²
   * - core at 46% (9,980 / 0.46)
     - about 21,700 um²

This is a core of about 21,000 to 22,000 um², for example 165 x 128 um (21,120 um²). The SRAM columns take
2 x 33.25 = 66.5 um of the width and 2 x 46.8 = 93.6 um of the height, which leaves about 98 um between them
for the logic and a 34 um band along the port edge.

A lane has 1,133 pins (four ports of 275 to 283 pins, and clock, reset, compress_enable and ten scan pins).
The 165 um port edge has 4,583 M3 tracks and 3,437 M5 tracks, so the pins use about one track in seven.

Die outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - dimension
     - arithmetic
     - result
   * - width
     - 4 x 165 um lanes + 3 x 12 um channels + 2 x 7 um edges
     - 710 um
   * - height
     - 2 x 128 um lanes + 75 um spine + 2 x 12 um edges
     - 355 um

Spine wires
~~~~~~~~~~~

A cut across the spine meets four buses. The host write broadcast has 274 wires (data, last, tag and
compress_enable), the memory read broadcast 281 (data, last, tag, class and size), the memory collector bus
280 and the host collector bus 275. With up to eleven handshake wires for each lane beyond the cut, that is
about 1,100 to 1,200 wires, on M2, M4 and M6. The 75 um spine has 2,083 M2, 1,562 M4 and 1,171 M6 tracks.
Counting only M4 and M6, because the spine's own cells use much of M2, the buses take about 44% of the
tracks.

The west edge of the spine carries 552 host pins and the east edge 565 memory pins, against 2,733 M4 and M6
tracks on each 75 um edge.

Port budgets of the top
~~~~~~~~~~~~~~~~~~~~~~~

Setup is timed at the slow corner with 5% OCV and 30 ps of setup uncertainty on core_clk (75 ps on hclk).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - memory side, each pin to or from its register
     - ps
     - left
   * - core_clk period
     - 909
     - 909
   * - external delay
     - 590
     - 319
   * - setup uncertainty
     - 30
     - 289
   * - clock to output of the port register at the slow corner
     - about 90
     - about 200
   * - port register clock up to 30 ps late, and 5% derate
     - about 50
     - about 150

Every memory-side input goes straight to a register, except mem_wr_ready. That pin drives the load enable of
the east output register (about 280 flops through three levels of buffers, about 40 ps each at the slow
corner) and its mux, which uses most of the 150 ps. The east registers therefore stand within about 30 um of
the east edge.

The host side works the same way with 410 ps, which leaves 909 - 410 - 30 = 469, about 470 ps, for the
same paths on the west edge, including the host_rd_ready load enable. The AHB-Lite pins have 1.25 ns in and
out on the 2.5 ns hclk, which leaves 2,500 - 1,250 - 75 = 1,175 ps for about 150 um from the north edge to
the slave, and is not a concern.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane input has a maximum input delay of 0.50 ns and every lane output a maximum output delay of
0.50 ns on core_clk (minimum 0). That is the top's share of a path from its spine register to the lane's
edge register, or back. Each bus has one register stage near the middle of the spine, so no lane pin is
further from its spine register than half the die width plus the spine height, about 430 um of wire.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - top's share, spine register to lane pin
     - ps
   * - clock to output of the spine register
     - about 90
   * - 430 um on M6, buffered, about 60 ps per 100 um at the slow corner
     - about 260
   * - the two port registers each up to 30 ps from the mean clock
     - 60
   * - 5% derate
     - about 20
   * - total, against 500
     - about 430

The lane keeps 909 - 500 - 30 = 379 ps for a few microns from its pin to its edge register, which leaves it
most of the cycle to spare. The wire figure comes from the kit's layer resistance and capacitance and the
slow-corner buffer tables, not from a placed layout.

Read latency
~~~~~~~~~~~~

Read latency runs from the transfer of the last compressed beat on mem_rd to the transfer of the first
expanded beat on host_rd, without contention and with host_rd_ready high. The target is 26 cycles. The path
below follows the lane port protocol of the interface document.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - stage
     - cycles
     - on the pins or register in cycle
   * - mem_rd input register
     - 1
     - 1
   * - spine repeater register, on the lane pins
     - 1
     - 2
   * - lane input register
     - 1
     - 3
   * - incoming SRAM, bypassed while the decompressor waits
     - 0
     - 3
   * - unpack shifter and source resolver
     - 1
     - 4
   * - decode, worst line
     - 12
     - 16, offer on the lane pin
   * - host collector registers the offer and grants
     - 2
     - 18, grant on the lane pin
   * - grant to first beat (decompressed SRAM read and lane output register)
     - 3
     - 21, beat on the lane pin
   * - host collector select and repeater register
     - 2
     - 23
   * - host_rd output register
     - 1
     - 24
   * - total, against 26
     - 24
     -

The margin is two cycles. Without the incoming SRAM bypass the line would wait two cycles more, and the path
would be exactly 26. The top bench measures the worst line with 41 literals and one 23-byte copy (for
example bytes 0x00 to 0x28 followed by a repeat of bytes 0 to 22, which codes as copy(41, 23)).

Throughput
~~~~~~~~~~

A lane takes at most 16 cycles a line in each direction, and eight lanes work in parallel, so each direction
moves one line every two cycles, 32 bytes a cycle, or 32 bytes / 0.909 ns = 35.2 GB/s. The top bench's
workload counts 64 bytes for every line that leaves on mem_wr (compress) or host_rd (decompress), over a
steady window of whole 16-cycle periods, and prints ``FIGURE compress_mbps N`` and ``FIGURE
decompress_mbps N``. Both must reach 35,200. Its latency run prints ``FIGURE read_latency_cycles N``, which
must be at most 26.

Power, IR drop and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static IR drop is at most 3% per rail in all, and it is divided between the levels because their drops add.
The lane gets 1% of the supply, measured from its M5 pins, and the top gets 2%, measured to the lane pins.
Each SRAM is taken at 3 mW, which is 12 mW a lane and 96 mW for the 32 SRAMs of the die.

SLVT cells are held to at most 35% of each level's cells, at most about 9,100 in a lane of 26,000. Synthesis
maps to RVT and LVT, and SLVT is left to timing repair.

ECO limits
~~~~~~~~~~

After netlist freeze, each ECO is a script on its level's routed database, proved equivalent to the changed
RTL and signed off to the same targets. The clock tree is frozen. At most 2% of a level's cells may be added
or moved, which is about 520 cells in a lane of 26,000 and about 300 at a top of 15,000. New flops join
existing clock leaves and scan chains. The base revision ships without the ECOs, and both revisions are
delivered.

ECO 1 changes the selection loop itself, because the lazy rule needs a second candidate set, started one
position later, and a decision that waits until it has outlived the first by two positions. The lazy version
is therefore written as an RTL change before RTL freeze, synthesized and placed like the base, and its loop
is timed. The routed base must leave on the selection loop, at the slow corner with extracted parasitics, at
least the delay that the lazy version adds plus what the loop loses between placement and routing. The
change must also stay within 2% of the lane's cells. If either fails, the selector is restructured before
freeze. WINDOW is not reduced to make the ECO fit.


WINDOW
------

WINDOW is the sizing parameter of the lane. It bounds the offsets that the compressor searches and so sets
the number of comparators (4 x WINDOW) and the width of the candidate set. It is planned at 63 and may be set
from 32 to 63 after the first synthesis, to bring the lane nearest 26,000 cells. Throughput does not change,
because a line still takes 16 cycles. The decompressor accepts every offset up to 63 whatever WINDOW is, so
lines written by any compressor setting read back correctly. The reference model takes the same parameter,
and the compress vectors are written for the value in use.


Status
------

RTL freeze has not been declared. Until it is, the lane outline, WINDOW and the cell counts above are
planning figures. Figures that rest on the SRAM's typical-only view (SRAM read and write paths, the hold
margin on the SRAM inputs and the SRAM share of the IR drop) are estimates.
