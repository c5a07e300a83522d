eco1_trial: lazy matching against the base selector
===================================================

ECO 1 changes the selection loop, so we tried it before RTL freeze. The patch eco/eco1_lazy_matching.patch
was applied to a copy of commit 099909e and the lane was synthesized and placed with the Makefile's lane
targets, beside the unpatched lane of the same commit. Both ran at WINDOW 32, the lane's setting, and again
at WINDOW 63. The base at 32 was also routed, once from the same commit and once from commit 9b83251, whose
lane routes without router markers, to time its loop on extracted wires. At WINDOW 32 the lazy lane passes
every lane bench run and every top bench run with the lazy reference (eco/eco1_tb.patch), and with both
ECOs applied together the lane's compress, hazards, stream and reset runs and the top's class_priority,
workload, extremes and backpressure runs pass. A scratch compress-path bench of 25,000 model lines, of
which 3,816 code differently from greedy at WINDOW 32 and 3,574 at 63, passes at both windows. The bench
runs were last repeated on commit 2a07d4e with the patches as committed.

The patch keeps a later candidate set beside the running one, started one position later, and switches to it
when the running copy ends while the later set still covers two more positions. Looking two positions into
the next group needs two more prefix products. A first version registered them, which cost 64 flops at
WINDOW 32 and 126 at 63. They are now formed from registers the loop already has (the start sets of
positions 1 and 2), which took the added cells from 911 to 771 at 32 and from 1,355 to 1,036 at 63. The
packer takes a literal ahead of a copy in one slot, so its chunk grows from 40 to 49 bits.

Cells
-----

Cells are synthesized counts of the kept modules, with the same script and constraints for both.

=======================  ========  ========  ========  ========
Figure                   base 32   lazy 32   base 63   lazy 63
=======================  ========  ========  ========  ========
lane, synthesized        33,940    34,755    36,314    37,608
lzc_compressor           6,204     6,678     8,520     9,244
lzc_packer               2,576     2,873     2,591     2,903
added by the patch                 771                 1,036
share of the lane                  2.27%               2.85%
limit, 2% of the lane    679                 726
lane, placed             36,706    37,518    39,276    40,433
SLVT, placed             712       568       987       1,019
=======================  ========  ========  ========  ========

The patch misses the 2% limit at both windows, by 92 cells at 32 and by 310 at 63. The same RTL does not
always give the same count, because synthesis is timing-driven across the lane. The unchanged decompressor
came out between 18,231 and 18,543 cells in these runs, and the unchanged base compressor at 6,144 and
6,204, so a count is good to about 60 cells.

Selection loop
--------------

The loop was timed at the slow corner from its registers (copy_set and, in the lazy version, later_set,
copy_live, copy_deferred and later_next_group) to themselves. Figures are arrival and slack in ps, with
ideal clocks and placement parasitics until the clock tree, and from commit 099909e unless a row names
another.

=======================================  ==============  =============  =============  =============
Stage                                    base 32         lazy 32        base 63        lazy 63
=======================================  ==============  =============  =============  =============
global placement, before setup repair    827.6 / 9.2     754.7 / 81.8   773.8 / 63.7   876.8 / -60.4
placement                                772.2 / 64.2    741.0 / 102.9  682.2 / 156.1  720.0 / 98.2
clock tree, propagated clock             1030.5 / 115.2  not run        not run        not run
routed, extracted (six router markers)   997.3 / 127.0   not run        not run        not run
placement, commit 9b83251                743.2 / 93.6    not run        not run        not run
routed, extracted, commit 9b83251        946.6 / 126.6   not run        not run        not run
compressor alone at its limit, no wires  262.9           375.4          not run        not run
=======================================  ==============  =============  =============  =============

Synthesis and placement repair both versions against the same clock, so the difference at placement shows
how much the tools spent, not how deep the logic is. At WINDOW 32 the lazy loop even comes out faster. To
see the logic itself we synthesized the compressor alone for clocks that neither loop can meet and timed the
netlists at the slow corner without wires. The base loop gets down to 262.9 ps (271.0 ps from copy_set to
copy_set) for a 250 ps clock, and the lazy loop to 375.4 ps (365.1 ps) for 350 ps, its best. The lazy logic
therefore adds about 94 to 113 ps, or 99 to 118 ps with the 5% derate. That is the figure an ECO on the
routed base would add, because the base's part of the loop is frozen there.

The routed base from commit 9b83251 has no router markers and was extracted by the flow's own finish stage.
Its loop, at the slow corner with extracted wires and the propagated clock::

    Startpoint: u_compressor.copy_set[16]$_DFF_P_
    Endpoint: u_compressor.copy_set[2]$_DFF_P_
          0.9  255.0 ^ u_compressor.copy_set[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
               946.6   data arrival time
               126.6   slack (MET)

The same lane had 93.6 ps on the loop at placement, so the loop gained 33 ps between placement and routing,
because the clock tree and global routing stages repair setup. The earlier routed base of commit 099909e
gained 63 ps (64.2 to 127.0 ps). The placement-to-route loss is therefore taken as zero.

Against the architecture's rule at WINDOW 32, the routed base leaves 126.6 ps, and the lazy logic needs 99
to 118 ps plus no loss. The timing condition holds, but only by 8 to 28 ps. The cell condition fails, so by
the rule the selector is restructured before freeze.

Proposed restructuring
----------------------

The packer's share of the patch does not depend on the selector. We propose that the base packer take a
literal ahead of a copy in one token slot from the start, with the 49-bit chunk, so that the ECO changes
the compressor alone. A lane synthesized from the base RTL with the lazy packer has 34,189 cells, of which
6,144 are the compressor and 2,915 the packer, and that lane passes the lane bench's compress, hazards and
stream runs and the top bench's workload and extremes runs unchanged. The ECO then adds 474 to 534 cells
(the compressor's spread above), 1.4% to 1.6% against a limit of 684, which leaves about 150 cells. The
selection loop keeps its timing. At WINDOW 63 the compressor's part alone is 724 cells against 726, so this
only holds at WINDOW 32. The timing margin of 8 to 28 ps is thin as well. A maximum delay between the loop
registers about 130 ps under the clock period, in the base's constraints, would make the flow keep that
margin, where today the loop keeps whatever the repairs happen to leave. If more margin is wanted, the
token stage's literal byte and the end-set select could also move into the base, but there they would carry
a constant, and the base would hold logic that only the ECO revision uses.

Packer moved into the base
--------------------------

We took the proposal. From commit eb802db the base packer takes a literal ahead of a copy in one token slot
and its chunk is 49 bits wide. The base compressor never drives token_literal and token_copy high in the
same slot, so the base now carries a token pair that only the lazy compressor produces. We accept that
because ECO 1 has to fit in 2% of the lane's cells once the design is frozen, and with the packer's half
in place the ECO changes the compressor alone. The compressor-to-packer interface already carried the pair,
so the base compressor is unchanged, and eco/eco1_lazy_matching.patch is now the compressor hunk of the
earlier patch, byte for byte. The four ECO patches still apply with ``patch -p1 -F0`` to the current base,
in either order.

Every other slot gives the same bits as before, with the new upper chunk bits at zero, so every base line
codes exactly as before. The benches agree. The sign-off configurations' design and bench groups pass for
the lane (8 of 8 bench items) and the top (12 of 12), with the top's figures at 35,203 MB/s each way and
26 read cycles::

    PASS  bench        8 of 8 items passed, 84 s
    PASS  bench        12 of 12 items passed, 87 s
    figures: bench_compress_mbps=35203 bench_decompress_mbps=35203 bench_read_latency_cycles=26

A copy of the new base with all four ECO patches applied passes the lane's eight bench items (the compress run
against compress_lazy_window32.hex, and the decompress, hazards, stream and reset runs) and the top's twelve,
run by the sign-off bench group in Verilator inside the copy, and the top's class_priority run with the same
bench build. The lane and top figures are the same as for the base.

We synthesized three lanes at WINDOW 32 with the Makefile's lane-synth target and tools/synth.tcl, each in
a copy under /tmp: the base before the change (commit ecd1973, whose RTL is that of 099909e), the new base,
and the new base with the ECO 1 patch. The first and last reproduce the trial's counts exactly.

===========================  ===========  ===========  ===========
Figure                       base before  base after   with ECO 1
===========================  ===========  ===========  ===========
lane, synthesized            33,940       34,189       34,755
registers                    7,984        8,001        8,053
lzc_compressor               6,204        6,144        6,678
lzc_packer                   2,576        2,915        2,873
compressor and packer        8,780        9,059        9,551
added by ECO 1               771          492
share of the lane            2.27%        1.44%
limit, 2% of the lane        679          684
===========================  ===========  ===========  ===========

ECO 1 now adds 492 cells against a limit of 684, which leaves 192. The packer comes out 42 cells smaller
with the ECO although its RTL is the same, so part of the 492 is the synthesis spread noted above. Counting
the compressor alone, the ECO adds 534 cells (1.56%), and the whole lane grows by 566 (1.66%). Both are
within the limit. The base pays 279 cells in the compressor and packer for this, 249 in the lane, and
44 um2 of cell area (11,130.1 to 11,173.7 um2).

The wider slot select lengthens the packer's path from the token registers to chunk_held. Before any repair,
synthesis reports the lane's worst slack at -169.4 ps on that path (from u_compressor/output_literal[0] to
u_packer/chunk_held[44]), where the base before had -96.1 ps on the same path from output_end_slot[0]. The
lazy lane of the trial, with the same packer, met setup at placement with 42.6 ps, but the new base has not
been placed. The selection loop is untouched in the base, so its timing figures above still hold.

Not checked
-----------

The lazy lane was not routed, so its own placement-to-route behaviour is not known. The routed base of commit
099909e kept six router markers, as in lzc_lane-11, so its loop was timed with extraction allowed to pass
connection faults (the six nets are in the decompressor and the output controllers). The added delay of the
lazy logic comes from the compressor synthesized alone without wires, not from a placed ECO. The fast corner,
hold, the shift mode and equivalence of the lazy netlist were not run. The ECO was not tried as a script on
the routed database, where resized and moved cells also count against the 2%. The new base with the lazy
packer (commit eb802db) was synthesized only, not placed, routed or checked for equivalence, and the changed
packer's timing after repair is therefore not known. It was measured at WINDOW 32 only.
The base benches never reach the literal and copy pair in one slot, because the base compressor does not
produce it. Only the ECO copy's benches exercise it.

Lazy threshold lines
--------------------

A second reading of the plan asked whether the lazy rule switches for a later copy only one byte longer,
because the ECO limits said that the later set must outlive the running one by two positions. The model,
the bench reference and the patched selector all compare lengths, and the selector switches only when the
running copy has ended at byte e and the later set still covers e+3. To show this on the RTL, the vectors
gained 18 lines where the later copy is exactly one byte longer (the greedy copy stays) or exactly two
bytes longer (the literal and the later copy), with the running copy starting in each of the four
positions of a group, and with the later copy ending at byte 63 in eight of them.

We applied the four ECO patches with ``patch -p1 -F0`` to a copy of commit 26aae26 and ran the sign-off
configuration's design and bench groups for the lane inside the copy. The compress run read all 284
records of compress_lazy_window32.hex, the 18 lines among them, and every bench item passed::

    compress: 284 records from tests/cases/compress_lazy_window32.hex, 57 sent again disabled, 200 random
    PASS  design       14 of 14 items passed, 29 s
    PASS  bench        8 of 8 items passed, 109 s

To see that the runs can fail, we changed the patched selector in a scratch copy so that it switches when
the later set covers e+2, which is a copy one byte longer. The compress run then stopped at 20 errors and
the reset run had 4::

    fail run/test=compress: BENCH FAIL: 20 errors in compress, after: ERROR cycle 1234 (compress):
      packed_out tag 6198 beat 0 data ...a4180011e8ef00099452ed79a54a22976bcc8e, expected ...

By the model, that rule stores 23 of the 284 lines differently at WINDOW 32. Nine of them are the new
one-byte lines, and the other 14 were already in the vectors, so the earlier benches would have caught
such a selector as well.

=========================  ==========================  ==========================
Figure                     before                      after
=========================  ==========================  ==========================
compress records           266                         284
directed threshold lines   2 (the plan's examples)     20
lazy selector, bench       8 of 8 items                8 of 8 items
one-byte selector, bench   not run                     fails compress and reset
=========================  ==========================  ==========================

Not checked: the lazy RTL at WINDOW 63 against compress_lazy.hex, because the lane bench runs at the
lane's WINDOW of 32, and the top bench on the new vectors.
