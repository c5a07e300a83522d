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
offers its oldest finished line and the one behind it, and holds at most four finished lines. The host
collector grants the lanes that offer a line in round-robin order, so lines return on host_rd in any order
and the host matches them by tag.

The design has no read command port. A read command goes from the transaction layer straight to the memory
controller, while a write's line spends at least 16 cycles in a lane before it leaves on mem_wr, so a read
that follows a write to the same address could overtake it and return the old line. A write therefore
becomes visible to reads only when its last beat has been accepted on mem_wr. The memory controller gets
each write's address with the tag that the design returns on mem_wr_tag, and it holds a read of that address
until then, or serves the read from the write's data.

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

The first functional ECO changes the rule, and the base revision ships without it. Take a position p where a
copy could start, and let L be the length of the copy that the greedy rule starts there. If the copy that the
greedy rule would start at p+1 is at least L+2 bytes long, the compressor emits a literal at p and then that
later copy, exactly as the greedy rule gives it. Otherwise it emits the copy at p. Counted in positions, the
copy at p ends at byte p+L-1, and the later candidate set must still cover byte p+L+2, the third position
after the running copy's last byte. A later copy that is only one byte longer ends at byte p+L+1 and is
passed over. The later copy is not tested again at p+2, so the hardware needs one later candidate set beside the
running one and never a third. The literal at p leaves in the same token slot as the later copy, ahead of it,
which the base packer already accepts.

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
   * - buffer controllers
     - one per port (lzc_lane_compress_ctrl, lzc_lane_packed_out_ctrl, lzc_lane_decompress_ctrl,
       lzc_lane_raw_out_ctrl), which own the SRAM slots, the readies, the offers and the line checks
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
(size 64) writes its two raw words. The lane starts a line into the compressor only while one of the
outgoing SRAM's eight line slots is free, so the packer never waits for room, and its writes always take
the SRAM port.

A token slot can also hold a literal followed by a copy, which gives 22 bits in that slot and at most 49
bits a window, because a window holds at most one copy. The base compressor never produces that pair. It
is the literal that lazy matching emits ahead of a deferred copy, and the packer takes it already so that
ECO 1 changes the compressor alone (see ECO limits).

Decompressor
~~~~~~~~~~~~

The decompressor expands up to four tokens and up to 16 bytes a cycle into its 64-byte line register. A copy
that does not fit into the bytes left in a cycle continues in the next.

The unpack shifter keeps the line's stream in place and cuts a 52-bit window at the bit pointer, which is the
longest span of four tokens. The first bit of each token gives its length, so all four are found in one
cycle. While no line is being fetched, the window looks at the arriving word, so a line's first four tokens
are found as its word 0 arrives. The tokens then get their start and end bytes in the line and the
malformed checks, and enter an eight-entry token ring. A quad goes in while at most four entries are
taken, and also with five (or six) taken when the group of that cycle finishes at least one (or two)
tokens. Without the second case, a group that ends early leaves five or more tokens in the ring, the next
quad waits, and the full group after it leaves the ring with fewer than four tokens for the group after
that.

Each cycle the group former takes up to four tokens from the head of the ring as one group, which writes a
window of 16 bytes starting where the previous group ended. The group ends at the first token that runs
past the window, and that token heads the next group with its remaining bytes. The group also ends before a
second copy with an offset below 16 behind its head. We call these short copies, because they are the only
ones that can read bytes written in the same cycle.

Byte p of a copy reads byte base + ((p - start) mod offset), where base is the copy's start minus its
offset. That byte always lies before the copy, but it may be written in the same cycle by an earlier token
of the group. The source resolver works out, for each of the 16 output bytes, where the byte comes from, in
two register stages ahead of the crossbar. The first stage finds each byte's source and, where that source
is written in the same cycle, points at the slot that writes it. The second stage follows that pointer one
step. One step is enough because of the grouping rule. The head of a group starts at the window's first
byte or before it, so it reads only bytes before the window, which are already in the line register. A
literal reads nothing, and a copy with an offset of 16 or more reads bytes at least 16 back, which also lie
before the window. The single short copy of a group therefore reads bytes whose own source is already
known.

In the line of zero bytes, the first group is the literal and bytes 1 to 15 of copy(1, 63), and all
fifteen copy bytes resolve to the literal. In a line that starts with a literal, copy(1, 4) and copy(2, 4),
the second copy reads bytes 3 and 4, which the first copy writes from the literal in the same cycle. That
would take two steps, so copy(2, 4) heads the next group instead.

The crossbar then selects each output byte among 68 sources (the 64 bytes of the line register and the
group's four literals) and writes it into the line register. The loop that updates the line register and
reads it for the next cycle's copies is a plain register-to-register select, because the resolver runs
ahead of it. The last group of a line writes only bytes 48 and up, so word 0 leaves in the cycle of the
last group and word 1 in the next. A raw line leaves from the stream register, and a malformed line leaves
as two zero words with its error flag.

The slowest line has 41 literals and one copy of 23 bytes, 382 bits in 48 bytes. It takes ten cycles of
four literals, then the last literal with 15 bytes of the copy, then the last 8 bytes, 12 decode cycles in
all. From its last word into the decompressor to its word 0 out it takes 14 cycles, and the line of zero
bytes takes 7. A one-beat line takes a cycle more after its last word for the same decode cycles. Back to
back, the slowest lines leave at one every 12 cycles and raw lines at one every 8, inside the 16 cycles a
line.

No well-formed line needs more than 12 decode cycles, and no one-beat line more than 10. The reference
model shows it with an exhaustive search (its most_decode_cycles, run by the model's tests),
which follows the group former and the token ring as built, split and refill included, over every token
sequence of at most 384 bits (256 bits for one beat). The search picks each token, a literal or a copy of
any length, short or not where the copy's start allows it, when the group former first looks at it. The
tokens' ends, their short flags and the ring's count are all that steer the grouping, so the search covers
every line. A walk of one given line through the same search matches the model's group former, and the
model's group starts matched those of the RTL on 6,000 random lines.

The raw_out controller can hold the decompressor's output for a cycle, when one of its own reads of the
decompressed SRAM falls on a cycle with a word to write. The word then stays on the outputs, the two resolver
stages keep their groups and the group former keeps its place, while quads still enter the token ring, though
the early refill waits for the hold to fall. The controller knows its reads a cycle ahead, so the hold comes
from registers. Each line staged on raw_out reads two words, so the holds add at most two cycles a line, and
the slowest lines still leave within 14 cycles a line. A line alone in the lane meets no hold, and the search
above assumes none, so the read latency does not change.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - decompressor figure
     - measured
     - the testbench fails above
   * - decode cycles, slowest line (copy after 1 to 41 literals)
     - 12
     - 15
   * - decode cycles, every line of the unit testbench (1,166 lines)
     - at most 12
     - 15
   * - last word in to word 0 out, slowest line
     - 14
     - 14
   * - slowest lines back to back
     - 12 cycles a line
     - 16
   * - raw lines back to back
     - 8 cycles a line
     - 16

These figures come from the decompressor's unit testbench, which counts the decode cycles of every line it
sends, the decompress vectors among them.

SRAMs, port stages and bypasses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has four SRAMs of 64 words by 256 bits, that is 32 lines of two words each. Not every SRAM uses
all of its slots.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 42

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
     - packed_out staging
     - up to 8 stored lines waiting for the memory collector (8 of its 32 slots)
   * - incoming
     - packed_in beats
     - decompressor
     - up to 32 compressed lines waiting to be expanded
   * - decompressed
     - decompressor
     - raw_out staging
     - at most four finished lines (4 of its 32 slots)

Each SRAM has one writer and one reader and sees four accesses a line (two writes, two reads) in 16
cycles. Three writers cannot wait, because an arriving beat has no ready and the packer has no stall. Their
writes always take the port, and a read moves to the next free cycle. The decompressed SRAM is the other way
round. Its reads always take the port, and the decompressor holds its output word for a cycle when a read
is due (see Decompressor). The design relies on the macro keeping its read data on its output until its
next read, through any writes in between, as our behavioural model of it does (the kit's model is empty).
A word read for the compressor or the decompressor therefore stays there until the unit takes it, and a
staged word 1 (below) stays there while the packer or the decompressor writes the lines behind it.

A granted line must be on the pins exactly three cycles after its grant, so a read for it could not wait
either. The packed_out and raw_out controllers therefore stage the oldest finished line before they offer
it. Word 0 goes into the output data register, and word 1 is read and held on the SRAM output, from where
it goes out in the cycle after word 0. A grant then needs no SRAM cycle at all. On raw_out a second line can
follow right behind. While the granted line's word 1 is loaded into the output register, word 0 of the next
finished line is read, and its word 1 in the cycle after, so a grant two cycles after the first finds both
words in time. Those two reads are why the decompressed SRAM's reads cannot wait. A line counts as finished
for these reads once its word 1 is written, while its offer already rises in the cycle after its word 0 is
written, unless word 1 is then held back. When the next line's word 1 is not written by the cycle in which
the granted line's word 1 is loaded, its two reads follow in the two cycles after that write. A grant
reaches the controller a cycle after the lane's pins, so even a grant in the first cycle of the offer finds
word 1 written and both reads in time.

The outgoing SRAM uses 8 of its 32 slots. The raw SRAM already holds 32 lines ahead of the compressor, and
eight results cover the memory collector's rotation, so the outgoing side table stays small. A slot is
reserved when a line enters the compressor and comes back when the line is staged. The decompressed SRAM
uses four slots, and these are the bound of four finished lines. A line takes its slot when its word 0 is
written and frees it at its grant. While all four are taken, the decompressor holds the next line's word 0,
and the slot opens a cycle after the grant that frees it, when the granted line's words are read or held
on the SRAM output. So a lane goes on expanding while four lines that the host collector passes over wait
in it, and a fifth waits expanded in the decompressor.

Two bypasses keep the read latency short. While the decompressor is waiting, an incoming line goes to it
from a hold register that keeps the previous beat, instead of being read back from the SRAM, so a two-beat
line starts in the cycle of its last beat. On the way out, when nothing is staged, word 0 goes straight from
the decompressor into the raw_out data register, and the offer rises with it. Word 1 is then written in the
next cycle and read in the one after, which is still in time for a grant in the first cycle of the offer.

A packed line is checked at its last beat, where its beat count must match its size (one beat for sizes 1
to 32, two for 33 to 64). Only the first two beats of a line are written, so a line with more beats than its
size needs keeps two words and is malformed. The decompressor gets the words that were stored, together
with the result of the check, and the line comes out as zeros with its error flag.

The input SRAMs hold 32 lines, and ready stays high while at most 29 slots are taken, counting a line whose
first beat is just arriving. Ready promises room for two more lines, and the third slot is kept because
ready reaches the pins a cycle after it is computed, so a line may start on the pins in that cycle unseen.

The port stages are one register behind every input pin and one in front of every output pin. They are the
only logic between a lane pin and the lane's units, which is what the lane's port budget relies on. The
reset has a register of its own at the edge as well, so that its tree inside the lane gets a whole cycle.
That register delays the lane's reset by a cycle, so the seven handshake outputs (raw_in_ready,
packed_in_ready, packed_out_offer, raw_out_offer, raw_out_offer_second and both valids) are ANDed with it,
and they fall from the first edge with rst_n low.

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
register and into a queue at its edge, in front of the output register. It grants at most one line every
two cycles. A granted line cannot be stopped. Its first beat is on the lane's pins three cycles after the
grant and enters the queue a cycle later, so when the port stalls, the beats of up to three grants are
still on their way. Every grant therefore reserves two places in a queue of seven, and a place comes back
when its beat leaves the queue, or when a one-beat line leaves its second place unused. At full rate three
grants still hold five places when the next grant is decided, and that grant needs two more, so seven
places keep one line every two cycles, where six would give about 0.43 lines a cycle.

The output register takes the oldest beat of the queue, or the arriving beat directly when the queue is
empty, so the queue adds no latency. The ready pin (mem_wr_ready or host_rd_ready) drives only the clock
gate of the output register and a few control flops, which tell the queue and the counters a cycle later
that a beat has left.

The memory collector grants the lane whose turn it is in the write rotation and waits for it. A lane comes
round again only after seven other grants, at least 16 cycles later, so the offer that the collector sees
is never stale. The host collector chooses among the lanes with a line offered, round-robin from the lane
after the last one granted. It registers the offers and decides the grant of cycle t in cycle t-1 on the
offers of cycle t-2, which do not show a grant of cycle t-3 or t-2 yet. For a lane granted in t-3 or t-2 it
therefore takes the lane's second offer, which stands for the line behind, so such a lane can be granted
again two cycles after its last grant. This is the lane port protocol of the interfaces document with
u = t-2. The counters count at the collectors' outputs, so a lane needs no status ports.

ECO 2, a later change, makes the host collector serve demand lines before prefetches. Among the lines that
the lanes offer, it grants a demand line whenever one is offered, round-robin among the demand offers, and
otherwise round-robin among the prefetch offers. raw_out_offer_class gives the class of each offer and
raw_out_offer_second_class that of each second offer. A lane counts by the offer that the collector takes
for it, so by the class of its oldest line, and by that of the line behind only for a lane granted in the
cycle of the offers or the one before (see *Jostaberry-LZC interfaces*, section Order, and requests that
meet). A demand line behind a prefetch in its lane therefore leaves only after that prefetch. To keep a
reserve of finished lines at full rate, the ECO collector gives no grant for six cycles once it has granted
at every decision for 64 grants in a row, unless every lane has a line on offer, and it does so once until
no line has been on offer for eight cycles (see Throughput).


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
core domain's reset state crosses to hclk through a two-flop synchronizer for the STATUS register and the
counter copies, and the register bank returns it to the counters as an echo through another one.

Core reset
~~~~~~~~~~

core_rst_n may fall and rise at any time. One two-flop synchronizer at the centre samples it on core_clk,
for its assertion as well as its release, so the reset reaches every core register on a clock edge. Every
core register takes a synchronous reset, because no ASAP7 scan flop has an asynchronous one. core_clk must
therefore run while core_rst_n is low, and core_rst_n must stay low for at least four core cycles.

The synchronizer's output resets the four handshake registers at the edges (host_wr_ready, mem_rd_ready,
host_rd_valid, mem_wr_valid), and a register behind it resets the dispatcher, the collectors and the
counters a cycle later. The handshake registers leave reset together with that logic. So a beat that a port
takes on its last edge before it falls still finds the logic behind it running, and no port accepts or offers
a transfer while that logic is in reset. The outputs come straight from these registers, with no gate after
them, so they change only on a clock edge and meet their output budgets like any other register output.
Counting from the first edge that samples core_rst_n low, the ports fall on the third and the logic behind
them is in reset from the fourth. The top passes the reset on to each lane through a register of its own,
and the lane registers it once more at its edge, so the lanes are in reset from the sixth edge. The release
takes the same path, and the ports may rise on the fourth edge that samples core_rst_n high.

The lanes therefore leave reset two cycles after the dispatcher and show their readies a cycle later still,
while the ports already take beats. A lane is empty after a reset, so both rotations take every lane as
ready until lane 0's ready has been seen, and a line taken on the first edge after the ports rise goes on to
lane 0 without a wait. Its first beat reaches the lane's pins a cycle after the lane has left reset. A
further reset register in front of the lanes would break this, and the ports would then have to rise later.

A core reset drops every line in flight, in the lanes, the dispatcher and the collectors, and ends any line
that is partly transferred on one of the four ports. Both rotations start again at lane 0, and each port
starts again at a first beat. The host and the memory controller must drop such a line as well, so both
need to see the core reset. AHB accesses go on completing, the control registers keep their values, the
counter copies read zero, and STATUS bit 0 reads 1. The interfaces document gives the exact cycles.

We first let the synchronizers assert asynchronously and gated the four outputs with their output. The
outputs then fell as soon as core_rst_n did, up to a whole cycle before the next edge, where the neighbours
need them stable 410 or 590 ps ahead, and the path from core_rst_n through the gates to mem_rd_ready and
mem_wr_valid missed its 319 ps at placement even on a trunk of buffers on M6 and M7. With the assertion
synchronized, core_rst_n reaches only the synchronizer's first flop, and no path runs from it to an output.

AHB reset
~~~~~~~~~

hresetn is the AHB-Lite bus reset, which the fabric drives from an hclk register, so it asserts and releases
on an hclk edge. It is synchronous to hclk, used directly as the synchronous reset of the hclk registers and
timed as an AHB input (1.25 ns, with no false path), so the slave leaves reset on the same edge as the master,
and an AHB access in the first cycle after hresetn rises is taken. An AHB reset alone returns the control
registers to their reset values and clears the counter copies until the next snapshot. Core traffic continues.
The core domain takes the reset value of CONTROL through its synchronizer and applies it from the next line
on.

Counter snapshot
~~~~~~~~~~~~~~~~

The counters take a snapshot of all four counts and toggle their request with it. The register bank
synchronizes the request, copies the snapshot in the cycle in which the synchronized request differs from
its acknowledge, and sets the acknowledge to the request in the same cycle. Back in the core domain the
synchronized acknowledge then equals the request, and only then is the next snapshot taken. Each copy is
therefore taken at least two hclk cycles after its snapshot was loaded and at least two core cycles before
the next one.

A reset of one domain alone must not make up a request or an acknowledge. hresetn resets the bus side of the
bank only. The acknowledge follows the synchronized request in every cycle, in reset as well, so it never
shows a request that the core did not make, and a request acknowledged during hresetn is simply not copied.
The core reset is harder, because it must clear the request to give the counters a known start. Clearing a
request of 1 makes up a request, or withdraws one as a short pulse, and the bank may copy the held snapshot
for it until it has seen the reset. So the bank treats the core as in reset for one hclk cycle longer than
its synchronizer shows and copies nothing then, and it returns that state to the counters as an echo.
After a reset the counters take no snapshot until they have seen the echo fall.

The order is as follows. From the echo's rise the bank copies nothing until the echo falls. By then the
cleared request has settled in the bank, because the request is cleared a core cycle after the reset state
falls and at least two core cycles before it rises again, so the bank's synchronizer shows the cleared request
no later than it shows the core running, and in the extra cycle the acknowledge takes it over. The counters
keep their snapshot until they see the echo fall, so any copy before that is of a snapshot held since before
the reset. They look for any fall after their reset. If the reset cleared a request of 1, they had seen the
previous echo fall before it, so the next fall is that of the echo of this reset. If the request was clear
already, the reset made nothing up and any fall will do. The echo falls after the copies were cleared, so
the first snapshot after a reset cannot set error_seen unless a decode error has come since. The bank's
synchronizer must see the reset for the echo to rise, which the minimum of four core cycles (3.6 ns against
the 2.5 ns hclk period) gives.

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

Scan is full and every flop is on a chain, the reset synchronizer's included. scan_mode bypasses that
synchronizer, so that the tester drives the core reset directly. The tester holds core_rst_n and hresetn
inactive during shift. A chain never mixes clocks. Each lane has four chains, stitched by location after
placement (the RTL ties the lane's scan_out to 0). The top has one chain on core_clk for its own flops and one
on hclk, and it brings out the lanes' 32 chains, so it has 34. The SRAMs are not scanned, and scan_mode holds
their chip enables low.

Clock gating
~~~~~~~~~~~~

Wide data registers that load only with a beat or a line are clock gated: the edge and repeater
registers, the queues, the slot tables, the staging and hold registers, and the compressor's word buffer,
line ring and line copy, which also stop while the compressor idles. The decompressor and the packer run
ungated. Every gate is an ASAP7 ICG cell behind the lzc_clock_gate wrapper, with its test enable tied to
scan_en, so every flop shifts in shift mode. The gates are leaves of the clock tree, which is frozen for the
ECOs.


Floorplan
---------

Lane
~~~~

The lane is wider than tall, in the ratio 165 to 128 of the planned outline, and the flow sizes it from the
netlist (see Lane area). Every port is on its south edge, on M3 and M5. The compress path (raw_in, packed_out)
takes the west half of that edge and the decompress path (packed_in, raw_out) the east half. The clock pin
sits at the middle of the edge. The SRAMs stand in two columns of two in the north corners, the compress SRAMs
(raw, outgoing) at the west and the decompress SRAMs (incoming, decompressed) at the east. Their M4 pin edges
face the middle, so the west column is mirrored. The compressor and packer sit between the west column and the
centre, and the decompressor between the centre and the east column, with only M5 above the SRAMs. The rows
along the port edge run the full width under the columns. The lane routes on M1 to M5. Its power grid ends on
M5, and the M5 straps are its supply pins.

Top
~~~

The die is a 2:1 rectangle whose width follows from the lane (791.4 x 395.8 um, frozen with the RTL, see
Die outline). The lanes stand in two rows of four with the spine between them. The north row is placed as drawn,
with its ports facing south, and the south row is mirrored about the x axis, with its ports facing north.
Lanes 0 to 3 form the north row from west to east, and lanes 4 to 7 the south row. Plain channels of 10.8 um
separate neighbouring lanes, and 5.4 um lie between the lanes and the die edge. The spine (94.5 um between
the rows) runs from west to east and holds all top logic. Host pins are on the west edge of the spine,
memory pins on the east edge, and the AHB-Lite pins, clocks and resets on the north edge over the central
channel (between lanes 1 and 2). Scan pins are on the south edge. The repeater registers of the broadcast and
collector buses sit near the middle of the spine and the AHB-Lite slave under the central channel. The port
registers are fixed beside their pins. The top routes on M1 to M7, and over the lanes only on M6 and M7. Its
grid has two regions, the spine and the lanes, both with supply pins on M7 (see Top power grid).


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

The figures below began as planning figures. Where synthesis or layout has since given a figure, it stands
beside the plan's, with the run it comes from. The lane outline is fixed from the measured area at RTL
freeze.

Lane area
~~~~~~~~~

Utilization is standard cells, taps and SRAMs over the core area, measured on the routed lane without fill
or decap, and the target is 46%. The plan started from 26,000 cells at about 0.14 um², which already
weights in the scan flops (0.36 um² each), about 120 um² of taps and four SRAMs of 33.25 x 46.8 um
(6,224 um²). That is about 9,980 um², or a core of about 21,700 um² at 46%, for example 165 x 128 um.

Synthesis gave more cells than that at either setting of WINDOW (lzc_lane-w63 and lzc_lane-w32, recorded
in the lane sizing run). About 18,600 of them are the decompressor, whose 16 byte selects of 68 sources and
source resolver are what 16 bytes a cycle need. The rest of the excess lies in the port stages and the slot
tables.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - lane
     - plan
     - WINDOW 63
     - WINDOW 32
   * - cells after synthesis
     - 26,000
     - 36,314
     - 33,940
   * - cell area without the SRAMs
     - about 3,640 um² with scan flops
     - 5,248 um², 6,014 um² with scan flops
     - 4,906 um² before the scan swap
   * - decompressor share of the cells
     -
     - about 51%
     - about 55%
   * - outline
     - 165 x 128 um
     - 189.6 x 147.4 um
     - 187.056 x 145.260 um, frozen

The flow sizes the lane from the synthesized netlist. It counts each flop as the scan flop it becomes, adds
10% for taps, clock tree, repair and hold buffers, adds the SRAMs, divides by 0.46 and keeps the planned ratio
of 165 to 128. For the WINDOW 63 netlist that is (1.1 x 6,014 + 6,224) / 0.46, about 27,900 um², which the
site grid rounds to 189.6 x 147.4 um. The SRAM columns still take 66.5 um of the width and 93.6 um of the
height, which leaves about 123 um between them for the logic and a 54 um band along the port edge. At WINDOW
32 the lane comes out smaller, and lzc_top-06 notes a die about 18 um narrower. The outline is declared at RTL
freeze, and from then on the flow builds the frozen outline and only reports the size that it derives.

Routed at WINDOW 63 (lzc_lane-10), the lane measured 45% at placement and 48% routed, over the 46% target,
because hold repair added 5,649 buffers, more than the 10% allowance covers. At WINDOW 32 the allowance
held. The routed lane of lzc_lane-14 has 12,662 um² of cells, taps and SRAMs in a core of 187.056 x 145.260
um (27,172 um²), which is 46.6%, so that outline is the lane's frozen outline.

A lane has 1,135 pins (four ports of 275 to 283 pins, and clock, reset, compress_enable and ten scan pins).
The 189.6 um port edge has about 5,270 M3 tracks and 3,950 M5 tracks, so the pins use about one track in
eight (one in seven on the planned 165 um).

Die outline
~~~~~~~~~~~

The flow derives the die from the lane. Four lanes a row with their channels and edges give the width, the
die is twice as wide as high, and the spine takes the height left between the two rows, less 1 um of
clearance from each row.

.. list-table::
   :header-rows: 1
   :widths: 16 32 16 18 18

   * - dimension
     - arithmetic
     - plan
     - lzc_top-05
     - frozen
   * - width
     - 4 lanes + 3 channels + 2 edges
     - 4 x 165 + 3 x 12 + 2 x 7 = 710 um
     - 4 x 189.6 + 3 x 10.8 + 2 x 5.4 = 801.8 um
     - 4 x 187.056 + 3 x 10.8 + 2 x 5.4 = 791.424 um
   * - height
     - half the width, in whole rows
     - 355 um
     - 401.2 um
     - 395.820 um
   * - spine
     - height less 2 lanes, 2 edges and 2 clearances
     - 75 um
     - 93.4 um
     - 92.5 um
   * - die area
     -
     - 252,050 um²
     - 321,682 um²
     - 313,262 um²

Spine wires
~~~~~~~~~~~

A cut across the spine meets four buses. The host write broadcast has 274 wires (data, last, tag and
compress_enable), the memory read broadcast 281 (data, last, tag, class and size), the memory collector bus
280 and the host collector bus 275. With up to 13 handshake wires for each lane beyond the cut, that is
about 1,110 to 1,215 wires, on M2, M4 and M6. The 93.4 um spine of lzc_top-05 has about 2,590 M2, 1,950 M4
and 1,460 M6 tracks. Counting only M4 and M6, because the spine's own cells use much of M2, the buses take
about a third of the tracks (44% on the planned 75 um spine).

The west edge of the spine carries 552 host pins and the east edge 565 memory pins, against about 3,400 M4
and M6 tracks on each edge.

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

Every memory-side input goes straight to a register, except mem_wr_ready. That pin drives the enable of
the east output register's clock gate and the control flops of its queue, but no mux in front of the 280
data bits, so it fits the 150 ps as well. The east registers must stand within about 30 um of the east
edge, and the flow fixes them beside their pins.

The host side works the same way with 410 ps, which leaves 909 - 410 - 30 = 469, about 470 ps, for the
same paths on the west edge, including the host_rd_ready load enable. The AHB-Lite pins have 1.25 ns in and
out on the 2.5 ns hclk, which leaves 2,500 - 1,250 - 75 = 1,175 ps for about 150 um from the north edge to
the slave, and is not a concern.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane input has a maximum input delay of 0.50 ns and every lane output a maximum output delay of
0.50 ns on core_clk (minimum 0). That is the top's share of a path from its spine register to the lane's
edge register, or back. Each bus has one register stage near the middle of the spine, so no lane pin is
further from its spine register than half the die width plus the spine height. That was about 430 um of
wire for the planned die, and it is about 495 um for the die of lzc_top-05.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - top's share, spine register to lane pin
     - ps
   * - clock to output of the spine register
     - about 90
   * - 495 um on M6, buffered, about 60 ps per 100 um at the slow corner
     - about 300
   * - the two port registers each up to 30 ps from the mean clock
     - 60
   * - 5% derate
     - about 20
   * - total, against 500
     - about 470

The lane keeps 909 - 500 - 30 = 379 ps for a few microns from its pin to its edge register, which leaves it
most of the cycle to spare. The wire figure comes from the kit's layer resistance and capacitance and the
slow-corner buffer tables. At placement the lane inputs missed by up to 19 ps in lzc_top-04, on the memory
read bus to lane 0, and met with 65 ps to spare in lzc_top-06, both with ideal clocks.

Read latency
~~~~~~~~~~~~

Read latency runs from the transfer of the last compressed beat on mem_rd to the transfer of the first
expanded beat on host_rd, without contention and with host_rd_ready high. Contention means other read
lines in the design, or host_rd_ready low. Write traffic is not contention. The target is 26 cycles. The
table follows the worst line through the stages as built, with the last mem_rd beat transferred in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - stage
     - cycles
     - on the pins or in the register in cycle
   * - east input register
     - 1
     - 1
   * - memory read bus repeater register, on the lane pins
     - 1
     - 2
   * - lane input register (word 0 enters the decompressor from the hold register)
     - 1
     - 3
   * - hold register, the last word enters the decompressor (incoming SRAM bypassed)
     - 1
     - 4
   * - decompressor, last word in to word 0 out, worst line (12 decode cycles)
     - 14
     - 18
   * - word 0 into the raw_out data register, offer register
     - 1
     - 19, offer on the lane pin
   * - host collector registers the offer and grants
     - 2
     - 21, grant on the lane pin
   * - grant register, send state and valid register of the lane
     - 3
     - 24, beat 0 on the lane pin
   * - host collector select and repeater register
     - 1
     - 25
   * - host_rd output register
     - 1
     - 26, beat 0 transfers on host_rd
   * - total, against 26
     - 26
     -

The lane's share is 20 cycles, 17 from the last beat on its pins to the offer and 3 from the grant to the
first beat. The 17 cycles hold for a line alone in the lane, with gaps between its own beats allowed. A later
line on packed_in delays it, and so does a grant of an earlier finished line while it expands, because the
decompressor holds its output during the two staging reads of the line behind the granted one. The top's
share is 6, two on the way in, two for the grant and two on the way out. Because no well-formed line needs
more than 12 decode cycles (see Decompressor), every line alone in the lane is offered within the lane's 17
cycles. The top bench measures the worst line with 41 literals and one 23-byte copy through every lane, at
offsets 41, 23, 5 and 1 (bytes 0x00 to 0x28 followed by a repeat of bytes 0 to 22 codes as copy(41, 23)),
together with 41-token lines that have two short copies in one group, and prints
``FIGURE read_latency_cycles 26``. The first read after a core reset takes the same path from its first beat
on edge R+4, and the core_reset run checks it after resets of 4 to 40 cycles.

There is no margin left. The plan's 24 cycles counted 13 from the lane's input register to the offer on its
pins, one to unpack and 12 to decode. As built that part takes 16, with the hold register in front of the
decompressor, 14 cycles from its last word in to word 0 out, and the offer register behind it. The top's part
from the lane's pins to host_rd is a cycle shorter than planned. Both bypasses of the lane are already needed
to reach 26. Any stage added on this path, in the lane or in the spine, misses the target. The fix is still
open. The most direct one is an earlier offer from the decompressor, which knows its last group before word 0
leaves, but the lane must then have word 0 and word 1 in place for a grant in the first cycle of that offer.

Throughput
~~~~~~~~~~

A lane takes at most 16 cycles a line in each direction, and eight lanes work in parallel, so each direction
moves one line every two cycles, 32 bytes a cycle, or 32 bytes / 0.909 ns = 35.2 GB/s. The top bench's
workload run sends mixed lines of random class both ways at full rate. After a warm-up of 400 cycles it
counts 32 bytes for every beat taken on host_wr (compress) and every beat delivered on host_rd
(decompress) over a window of 1,280 cycles (80 periods of 16), and prints ``FIGURE compress_mbps N`` and
``FIGURE decompress_mbps N``. Both must reach 35,200, which 1,280 beats give (35,203) and 1,278 do not,
so the window has no line to spare. Its latency run prints ``FIGURE read_latency_cycles N``, which
must be at most 26.

On the read side the host port has nothing to spare at full input rate, so a grant that the host collector
cannot give is lost for good, and it can give none only when no lane has a finished line that it may
grant. In the ECO revision demand lines pass prefetches: a demand line is granted as soon as it is expanded,
and the prefetches wait finished in their lanes and fill the slots that late demand lines leave. With every
eighth read a prefetch, all the prefetches wait in one lane, which must then fill every slot that the seven
others leave. Three properties of the lane and one of the ECO collector keep the collector supplied for any
mix of classes:

* A lane goes on expanding while four finished lines wait in it, so a prefetch at its head does not hold
  back the lines behind it. A line takes its slot when its word 0 is written, and with four finished lines
  the next line waits expanded in the decompressor until a grant frees a slot.
* A lane with two finished lines can be granted every second cycle, and after each grant the next line is
  offered again, so one lane can fill a run of slots as long as it has finished lines.
* A line is offered in the cycle after its word 0 leaves the decompressor, whether it is bypassed,
  finishes behind other lines or finishes while the lane is sending, unless its word 1 is held back.
* The ECO collector builds a reserve. Once it has granted at every decision for 64 grants in a row, it
  gives no grant for six cycles, unless every lane then has a line on offer. At full input rate the design
  then holds three more lines, and they wait finished in the lanes. The collector does this once, and again
  only after no line has been on offer for eight cycles in a row, so a read that meets no other line is
  never held back. From an empty design at full read rate the six cycles began 147 to 300 cycles after the
  first read in our runs (40 seeds), within the warm-up of every throughput run.

What remains is the spread of expansion times (7 to 14 cycles from the last word in), against which the
lines inside the design are the reserve. From an empty design at full read rate the base revision keeps 13
lines inside and lost no grant in our runs. In the ECO revision 13 lines are too few: prefetches that wait
finished in one lane cover a run of late demand lines only while that lane has them, and its next line is
late when the run drains it (see runs/eco2_reserve.rst). With the collector's reserve, 15 or 16 lines are
inside, depending on the cycle in which they are counted, and full rate held in every seed that we tried.
That is a measurement and not a bound. The ECO revision's bench runs count windows of 1,920 cycles after a
warm-up of 1,920 cycles, each of which must deliver 960 lines with host_rd_valid and mem_rd_ready high
throughout and the number of lines inside unchanged, so a loss inside one of its windows fails the run:
``class_priority`` after its class rounds (six windows with random classes, then three with every eighth
read a prefetch), and ``prefetch_lane`` and ``prefetch_random`` from the start-up reset (40 windows each,
three seeds each).

===========================================  ===================================================
traffic, reads at full rate, ECO revision     lines per window of 1,920 cycles (simulation)
===========================================  ===================================================
random classes (``class_priority``)           960 in every window (1 seed)
every eighth read a prefetch, in one lane,    960 in every window of 40 (seeds 1 to 120)
writes beside (``prefetch_lane``)
one read in eight a prefetch at random,       960 in every window of 40 (seeds 1 to 160)
no writes (``prefetch_random``)
===========================================  ===================================================

Power, IR drop and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static IR drop is at most 3% per rail in all, and it is divided between the levels because their drops add.
The lane gets 1% of the supply, measured from its M5 pins, and the top gets 2%, measured to the lane pins.
Each SRAM is taken at 3 mW, which is 12 mW a lane and 96 mW for the 32 SRAMs of the die.

Top power grid
~~~~~~~~~~~~~~

A lane draws 37.7 mW at the typical corner on the bench workload (lzc_lane-signoff-02), which is 54 mA on
each rail. It enters the top through the lane's supply pins, vertical M5 straps of 0.12 um in VDD and VSS
pairs every 5.4 um, 35 of each across the lane. The sign-off drop analysis loads each of these pins at its
midpoint, on the lane's centre line, so almost all of a lane's current leaves its pins within a few microns
of that line. We use the sheet and cut resistances of the platform's wire model (M5 0.46 and M6 0.38 ohm a
square, one V5 cut 11.8 ohm and one V6 cut 8.2 ohm).

In the spine, rails on M1 and M2 reach horizontal M6 straps of 0.288 um every 10.8 um through M5 straps, and
vertical M7 straps of 0.544 um every 21.6 um, the supply pins, cross them. The spine's buses run on M4 and
M6, so these pitches stay. The spine itself dropped 1.3% at worst (its east end, lzc_top-signoff-03).

With that grid over the lanes too, the lane pins met an M6 strap every 10.8 um, so a strap 1.5 um from the
centre line carried 33 of lane 0's 54 mA along up to 10.8 um of 0.288 um M6 (1.3 ohm a micron) to the M7
straps. The drop came to 2.48% on VDD and 2.66% on VSS, against the top's 2%. Each lane therefore has a
grid of its own. M6 straps of 0.288 um run every 5.4 um, with one VDD and VSS pair set on the lane's centre
line, and M7 straps of 0.544 um run every 10.8 um, each set right above one of the lane's M5 pins, so most of
the current goes straight up through the cuts and hardly runs along M6. The lane's M7 straps are supply pins
of the top as well. Over the lanes the top has no buses, so the denser straps cost it nothing.

We sized this grid with an own estimate (flow/grid_estimate.tcl, make top-grid-estimate), which solves the
grid of the top after its grid stage with each lane loaded at 37.7 mW and the spine left unloaded. On the
grid of lzc_top-15 it gives the same 2.48% and 2.66% as the sign-off run, since the lanes' drop does not
depend on the spine's load.

======================================================  =========  =========
grid over the lanes (estimate, lanes loaded alone)       VDD        VSS
======================================================  =========  =========
M6 every 10.8 um, M7 every 21.6 um (lzc_top-15)          2.48%      2.66%
M6 every 5.4 um, M7 every 10.8 um over the pins          0.34%      0.34%
the same, M6 pair 2.7 um off the centre line             1.41%      1.41%
the same, M7 every 5.4 um                                0.21%      0.21%
======================================================  =========  =========

The chosen grid leaves most of the 2% to spare, which ECOs and a later change of the lane keep. Even with
its M6 straps placed worst against the lane's centre line it stays under 2%.

SLVT cells are held to at most 35% of each level's cells. Synthesis maps to RVT and LVT. In the lane, SLVT
is left to timing repair, which brought 2.27% of its cells to SLVT in lzc_lane-15. At the top, repair at
every stage used to reach for SLVT first, and the share climbed to 29.8% (lzc_top-15), and to 36.7% once the
grid took more tracks (lzc_top-17). The placement, clock tree and global routing repairs of the top now
leave SLVT out, and it is given only where a path still misses on extracted wires: by the setup repair of
the repair stage, on the paths it mends, and by the threshold stage, which swaps cells one at a time along
each path that keeps under 5 ps, without moving a wire. That left 5.30% of the top's cells SLVT in
lzc_top-21, with setup and hold met.

ECO limits
~~~~~~~~~~

After netlist freeze, each ECO is a script on its level's routed database, proved equivalent to the changed
RTL and signed off to the same targets. The clock tree is frozen. At most 2% of a level's cells may be added
or moved. The plan counted about 520 cells in a lane of 26,000 and about 300 at a top of 15,000. The lane now
places at about 39,000 cells (lzc_lane-09), which allows about 780, and the top synthesizes to about 16,200
cells before placement adds its buffers. New flops join existing clock leaves and scan chains. The base
revision ships without the ECOs, and both revisions are delivered.

ECO 1 changes the selection loop itself, because the lazy rule needs a second candidate set, started one
position later, and a decision that waits until the running copy has ended and the later set is seen to cover
three positions beyond its last byte, which makes the later copy at least two bytes longer. The lazy version
is therefore written as an RTL change before RTL freeze, synthesized and placed like the base, and its loop is
timed. The routed base must leave on the selection loop, at the slow corner with extracted parasitics, at
least the delay that the lazy version adds plus what the loop loses between placement and routing. The change
must also stay within 2% of the lane's cells. If either fails, the selector is restructured before freeze.
WINDOW is not reduced to make the ECO fit.

The trial at WINDOW 32 met the timing condition, with 126.6 ps left on the routed loop against 99 to 118 ps
added, but the first lazy patch added 771 cells to the compressor and packer against a limit of 679 (2.27%).
Its packer half does not depend on the selector, so it went into the base packer, which takes the lane from
33,940 to 34,189 cells. The ECO now changes only the compressor and adds 492 cells (1.44%, limit 684). At
WINDOW 63 the compressor's part alone came to 724 cells against a limit of 726, so the ECO fits at the lane's
setting of 32 only.


WINDOW
------

WINDOW is the sizing parameter of the lane. It bounds the offsets that the compressor searches and so sets
the number of comparators (4 x WINDOW) and the width of the candidate set. It was planned at 63, to be set
from 32 to 63 after the first synthesis so as to bring the lane nearest 26,000 cells. Both ends came out
above that (36,314 cells at 63 and 33,940 at 32, see Lane area), so WINDOW is 32, the lane's default.
Throughput does not change, because a line still takes 16 cycles. The decompressor accepts every offset up
to 63 whatever WINDOW is, so lines written by any compressor setting read back correctly. The reference
model takes the same parameter, and the compress vectors exist for both settings.


Status
------

The RTL was frozen at commit d1e5710, with WINDOW at 32. The run records list each later change with its
reason: a simulation assertion, the token ring's refill, the dispatcher's start after a core reset, the
counter snapshot's handshake, raw_out's four slots and back-to-back grants with the host collector that
uses them, and raw_out's slots taken at word 0 with the ECO collector's reserve. The lane's outline is
187.056 x 145.260 um (27,172 um² at 46.6% utilization) and the die's 791.424 x 395.820 um (313,262 um²), as
derived under Lane area and Die outline. From here on an RTL change needs a reason from a report, a review
or a failing test, given in its commit and in the run records. The two ECOs stay patches in eco/, applied
to copies. One point is open: the read latency meets its 26 cycles with no margin (see Read latency).
Figures that rest on the SRAM's typical-only view (SRAM read and write paths, the hold margin on the SRAM
inputs and the SRAM share of the IR drop) are estimates.
