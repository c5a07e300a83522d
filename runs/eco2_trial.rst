eco2_trial: demand lines first at the host collector
====================================================

ECO 2 changes only the host collector's arbiter, which already receives the class of every offer. The
patch eco/eco2_class_priority.patch keeps one rotation for each class, takes the demand offers as the
pool whenever there is one, and otherwise the prefetch offers. The top was synthesized with the
Makefile's target (lanes as black boxes) from a copy of commit 099909e, with and without the patch, and
the collector and the arbiter were also synthesized on their own with one 909 ps clock.

Two earlier versions missed in the top at synthesis, because the collector's credit count reads the OR
of the grant. One chose the class first but found the next rotation from the pick by a second ripple
(-1.7 ps), and one worked out both class picks side by side and chose the class last (-19.1 ps). The
version in the patch chooses the class pool first and takes both the pick and the next rotation from
one prefix OR of that pool, and it meets.

=========================================  ===========  ===========
Figure                                     base         ECO 2
=========================================  ===========  ===========
lzc_top, synthesized cells                 16,165       16,254
lzc_host_collector alone                   5,841        5,990
lzc_host_arbiter alone                     69           102
arbiter registers                          8            16
lzc_top worst slack at synthesis (ps)      59.8         6.4
=========================================  ===========  ===========

The patch adds 89 cells to the top, 0.55% against a limit of 323 (2% of 16,165). The collector
synthesized alone grows by 149 cells, which is still 0.9% of the top. The cell condition holds.

The top's worst path at synthesis is now the collector's credit count, from granted_3[5] through the
arbiter to credit[1], with 6.4 ps of slack. In the base this path is not among the 20 worst, so it had
at least 59.8 ps, and the ECO takes at least 53 ps of it. Synthesis times with ideal clocks and wires by
fan-out, before any repair, so the path must be timed again on the routed top before the ECO is frozen.

The top bench run ``+test=class_priority`` (eco/eco2_tb.patch) holds every lane at two finished lines
while host_rd_ready is low, with demand lines ahead in every lane, behind in every lane, alternating, and
at random, twelve rounds. With the patch it passes, and so do the top bench's eight existing runs. On
the base arbiter it fails at the second round::

    ERROR cycle 1826 (class_priority): class_priority round 1, prefetch ahead in every lane: prefetch 0019
    (lane 1) left at 8 ahead of demand 0025 (lane 5), on offer since 8

With prefetch lines ahead in every lane the patched collector returns PPPPDDDDPPPPDDDD, because a lane's
demand line reaches the arbiter only after the prefetch ahead of it is granted. A lane offers its next
line five cycles after a grant (the offer is 0 in cycles t+2 to t+4 and back in t+5), once that line's
first word is staged. The interfaces document has the offer stand for the next line from t+4 on, so the
lane is one cycle later than described. The bench's bound for a line surely on offer (four grants after
the line ahead of it) rests on the five cycles.

Not checked: placement and routing of the patched top, the fast corner, equivalence, and the ECO as a
script on the routed top. The base top still misses by 6.7 ps at placement (lzc_top-06), so its slack
on the credit path after routing is not known.
