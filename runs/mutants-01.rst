mutants-01: the survivors of the lane's and the top's mutants checks
=====================================================================

The mutants check of run lzc_lane-signoff-02 left four survivors among the lane's 30 mutants (26 caught,
the bar), and that of run lzc_top-signoff-03 left three of the top's 30 and one of its 20 control mutants.
We read each one in its mutant report and in the mutated netlist beside it, planted it by hand in a copy of
the RTL outside the repository, and ran the benches on the copy, first in the simulator and then in
Verilator as the sign-off command builds them. The lane-specific mutants of the top were planted in the
named lane only. As a cross-check the top benches also ran on the sign-off command's own mutated netlist of
lzc_top, with each mutant switched on by its number.

Two of the top's survivors can be seen at the top's ports and are caught now. The other six change nothing
at their level's ports under any stimulus that the interfaces document allows, for the reasons below. No
RTL was changed.

Lane survivors
--------------

Mutant 1 clears bit 63 of token 2's period pattern in the source resolver when the token's anchor is even.
That bit is the top bit of the entry for distance 15 from the anchor, and it is 1 only for an offset of 0
or of 16 and more. Token 2 of a group starts at least two bytes into the window, because tokens 0 and 1
take a byte each at least, so its bytes in the window lie at distances 0 to 13 and the entry is never
selected.

Mutant 14 inverts the clock into the gate of entry 12 of the raw-line side table. The entry then loads at
the falling edge of the write cycle instead of the next rising edge, from the port register's tag and
compress flag, which hold through the cycle. The compressor reads the entry when it takes word 0 of the
line in slot 12, which is cycles after that line's first beat and before slot 12 is written again 32
lines later, because ready keeps at most 31 of the 32 slots taken. Only a sender that ignores ready, or
scan_en high (every gate open, and no chains in the RTL), shows a difference.

Mutant 18 holds the packed-in side's size_bad register in reset, so a two-beat line with a size of 49 to
63 or 65 to 127 reaches the decompressor without in_error. The decompressor checks the same size again at
the line's first word, and both checks read the size of the line's first beat (through the side table or
the line register), so the line is flagged malformed just the same. The two could only disagree if a
line's side-table entry were overwritten before the line is fed, which ready again excludes.

Mutant 26 clears bit 3 of line byte 60 where crossbar slot 12 selects it. Slot 12 writes bytes 12, 28, 44
and 60, and a copy reads only bytes before the one it writes, so slot 12 never reads byte 60 for a
well-formed line. A malformed copy of offset 0 reads its own byte, but that line leaves as zeros and the
next line writes every byte before it reads it.

Probes in a copy of the lane bench (not committed) support the first, second and fourth argument on the
unchanged RTL over the five lane runs. Token 2 covered 37,213 slots, none at distance 15 from an even
anchor. Entry 12 was written 52 times, never while the compressor took word 0 from slot 12. Slot 12 never
selected byte 60 in a cycle in which it wrote the line.

The lane's mutants check, run again on the unchanged lane bench (lane-mutants-01, 1,325 s), draws the same
mutants and reports the same four survivors. Its proofs of mutants 1, 18 and 26 ran into their CPU limit
undecided, and the proof of mutant 14 reports a difference in its first frame. These proofs take any
inputs, including those that the protocol excludes. The lane therefore stays at the bar::

    PASS  mutants      2 of 2 items passed, 1325 s
    all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The same run lists control mutants 102 and 104 as survivors, as lzc_lane-signoff-02 did. They were not
examined here.

Top survivors
-------------

Mutant 7 (lane 4) skips the RECEIVE_FIRST branch of the decompressor's fetch_active_next. A compressed line
whose first word is taken while the token ring has no room is then never fetched, so a line goes missing and
the next one leaves with its tag. It needs a line that is taken just as the line ahead ends its fetch with
the ring still full. The dispatcher's rotation keeps a lane's lines at least eight beats apart, so the line
ahead must still be expanding eight cycles after it arrived, with groups that end early. A probe in a copy
of the top bench found no such cycle in any lane over the ten earlier top runs. The new run
``test=back_to_back`` sends, for each lane, a slow line and then the lane's next line as early as the
rotation allows, with one-beat zero lines to the other lanes. The slow line of 28 literals and nine 4-byte
copies of offset 1 to 15 keeps the ring full to the end of its fetch. On the mutant the run reports a line
outstanding after 1,000 cycles and host_rd data that belongs to another line.

Mutant 23 holds lane 2's raw_out_offer at 1, so the host collector grants lane 2 when it has nothing to
send. A grant that finds a line staged is served correctly and data and order stay right, but every idle
grant takes a grant slot and shuts lane 2 out for four cycles. A read through another lane that arrives
just after such a grant waits a cycle longer, and a line of lane 2 that meets one waits up to four. The
latency run measured one fixed phase of these grants and stayed at 26 cycles. It now sends the 41-literal
lines at offsets 41 and 23 through every lane five more times, each after an extra pause of 0 to 4 cycles,
and fails when any read takes more than the specification's 26 cycles. The unchanged top still reads 26,
and the mutant reads 28.

Mutant 5 (lane 4) sets the raw flag of every special entry in the token ring, so a malformed line is also
marked raw. Its data is zeroed by the error either way. The flag also clears raw_hold when the line leaves,
which matters only when a raw line behind it has set raw_hold, and then only if a third line could enter
the decompressor before that raw line leaves. The third line needs a free decompressed slot, so the
malformed line must have been granted. That takes at least five cycles after it leaves, because no early
offer is allowed once the raw line has started, and the raw line leaves within three. This holds at the
lane's ports as well, and the lane bench does not catch the mutant when it is planted in the lane.

Mutant 94 (lane 0, control) clears raw_hold in every cycle, so in_ready can rise two cycles after a raw
line's second word while the line still waits in the stream register. At the lane's ports this is seen.
Planted in the lane, it fails the lane runs decompress, hazards and reset. At the top it needs the lane's
next line to reach the decompressor at most four cycles after the raw line's second word. That word is
taken a cycle after the raw line's last beat when the decompressor is free, and the next line reaches the
lane at least eight cycles after that beat, behind seven lines to the other lanes. A line ahead that
delays the raw line keeps the second decompressed slot until it is granted, which is after the raw line
has left. A probe in a copy of the top bench found no cycle, in any lane, with a line offered to the
decompressor while raw_hold was set, over the ten earlier top runs and a sweep of 768 back-to-back cases.

Results
-------

The "before" column is the mutants check of the named run. For the lane, "after" is the mutants check of
lane-mutants-01, which matches the five lane runs on our copies in the simulator. For the top it is the
verdict over its eleven runs on our copies in both simulators and on the sign-off command's mutated netlist
in the simulator, which all agree.

=======  ==============================  ==================================  ==============================
mutant   before                          after                               note
=======  ==============================  ==================================  ==============================
lane 1   survived, lzc_lane-signoff-02   survived, lane-mutants-01           not visible at the lane's ports
lane 14  survived, lzc_lane-signoff-02   survived, lane-mutants-01           not visible at the lane's ports
lane 18  survived, lzc_lane-signoff-02   survived, lane-mutants-01           not visible at the lane's ports
lane 26  survived, lzc_lane-signoff-02   survived, lane-mutants-01           not visible at the lane's ports
top 5    survived, lzc_top-signoff-03    passes all eleven runs              not visible at the top's ports
top 7    survived, lzc_top-signoff-03    caught by ``test=back_to_back``     seeds 1 and 9, 20 errors each
top 23   survived, lzc_top-signoff-03    caught by ``test=latency``          worst read 28 cycles
top 94   survived, lzc_top-signoff-03    passes all eleven runs              not visible at the top's ports
=======  ==============================  ==================================  ==============================

On the unchanged RTL every top run passes in both simulators. The latency run prints
``FIGURE read_latency_cycles 26`` and the workload run 35,203 MB/s each way, as before. In Verilator the
eleven runs take 10.8 s together on a loaded machine, 2.7 s of it the latency run and 2.2 s back_to_back.
The sign-off command's lock, design, bench and coverage checks of the top pass on the changed bench
(top-function-01), with line coverage at 98.76% as before and branch coverage at 97.04% (96.25% in the CI
run of commit 115419e)::

    PASS  bench        15 of 15 items passed, 337 s
    PASS  coverage     3 of 3 items passed, 380 s
    figures: bench_compress_mbps=35203 bench_decompress_mbps=35203 bench_read_latency_cycles=26

The lane's bench is unchanged, and its lock, design, bench and coverage checks pass as well
(lane-function-01).

The four ECO patches still apply with ``patch -p1 -F0`` to scratch copies of rtl/ and tb/, each alone and
all four in either order. On the ECO revision the runs latency, back_to_back, class_priority, extremes and
workload and every lane run pass, the latency run again at 26 cycles.

Not run
-------

The top's mutants check was not run, because its proofs need over 40 GB, more than could be spared beside
the other jobs on this machine, so the top's count after the change is not measured by the sign-off
command. If it draws the same mutants,
which depend on the RTL alone, mutants 7 and 23 should count as caught (29 of 30, and 19 of 20 control).
