Run 24: repeaters at fixed places on the merge nets, and a seed twin
=====================================================================

Run 22 left one target of the speed grade open: between layouts 85 and
87, which differ only in the placement density (0.50 and 0.51), the pair
merge to column merge class moved by 14.5 ps and the engine to pair merge
by 20.2 ps, over the 10 ps asked, and the cause was the repair's buffering
of the long merge nets (the same six repeaters from pair bank 0, sized and
placed apart, 40 ps apart in delay). This run tries repeaters at fixed
places on those nets (layouts 89 to 100), and builds layout 88 again with
the placer's other seed (layout 101) to measure the classes on a second
neutral setting. No layout of the grade changes: layout 88 stays the
grade's top.

Layouts 89 to 101 were built as trials, each in a copy of the project's
tree with the settings given below, from the grade's synthesized netlist
and engine views; only their stated stages were run. Every figure below
that is not a sign-off's is the flow's own timing at SS: at the placement
and global-route stages on estimated wires, at the routed stage on the
flow's extraction (``flow`` in the tables).

Repeaters at fixed places
-------------------------

The layout step (``merge_repeaters`` and the settings beside it, in
``flow/place_top.tcl``, set in no level) gives each register of a named
merge bank a chain of repeaters to its loads in the next merge (every load
but the scan chain's): the first beside the bank, the last at the bank
where the other input of the same compare stands, the others evenly
between, each stage's repeaters in a block of rows, locked, with the nets
between them dont_touch so that the repair neither adds nor takes out
repeaters there. The trials set ``BUFx6f_ASAP7_75t_SL``, the cell the
repair itself chose for these nets on layout 88.

===== ===================================================== ========== ============= =========================
Lay.  Setting (on layout 88's settings)                     Placement  Global route  Routed (flow)
===== ===================================================== ========== ============= =========================
88    none (the shipped layout)                             +4.6       -60.0         -2.7
89    chains from pair banks 0 and 2 and from both column   -39.8      -146.8        -157.3 (header valid)
      merges, at most 75 um apart, sizes fixed, before
      the timed placement, density 0.50
90    89 at a density of 0.51                               -39.7      -145.9        -102.2 (header valid)
91    from pair banks 0 and 2 only                          not kept   -151.7        not run
92    91 at 0.51                                            not kept   -117.5        not run
93    91 at most 50 um apart (seven repeaters, 47.5 um)     not kept   -131.2        not run
94    93 at 0.51                                            not kept   -126.3        not run
95    93 after the timed placement, the legalizer clearing  -31.4      -253.4        not run
      their blocks of other cells
96    95 at 0.51                                            -15.3      -175.4        not run
97    95 with the repeaters sized by the repair             -32.4      -166.0        not run
98    97 at 0.51                                            -15.6      -227.3        not run
99    93 with the repeaters sized by the repair             -25.6      +6.8          not run
100   99 at 0.51                                            +12.7      -164.1        not run
===== ===================================================== ========== ============= =========================

The first two settings list the chains as in layout 89: pair bank 0 to
pair bank 1 and pair bank 2 to pair bank 3 at rows 8 to 11 above the
spine's middle row, column merges 0 and 1 to the result bank at rows 6
to 9 below it. Layouts 89 and 90 were routed; the flow's own classes at SS:

================================ ========= ========= =========
Class, setup (flow, routed)      88        89        90
================================ ========= ========= =========
header to ingress                -2.7      -157.3    -102.2
key builder                      +19.3     -136.7    -82.2
column merge to result           +50.3     -90.4     -32.0
pair merge to column merge       +20.4     -46.3     -42.0
engine to pair merge             +18.6     -26.4     -11.5
================================ ========= ========= =========

Where they went wrong. The chains themselves are about as fast as the
repair's:
on layout 89 the five repeaters from pair bank 0 took 217 ps for 285 um
on the flow's extraction, against 215 ps for the repair's six on layout 88
(its global-route estimate). What fails is the repair around them, at
global route. On layout 88 the setup repair there works on the key
builder's clock-gate enables to -103.6 ps, inserts 399 buffers in all and
ends at -51.3 ps; the hold repair then pads the rest. On the trials the
fixed chain makes the pair merge to column merge path the end that the
repair cannot mend (-58.2 and -71.3 ps at the end of its rounds on
layouts 91 and 92), and in its finish it inserts 2,182 to 2,622 buffers
(layouts 89 to 91, 93, 94 and 100) and
ends 117 to 253 ps short on paths that do not cross the chains: the
header inputs, the key builder and the broadcast to the engines. The same
collapse came on layouts 80 to 84 and 86 of run 22 without chains. Put in
after the placement (layouts 95 to 98), the chains' blocks moved logic by
up to 95.6 um in legalization, and the compare beside pair bank 3 missed
by 31 ps already at placement. The global-route stage run again with
the repair's finishing steps left out ended no better (-193.1 and
-139.9 ps on layouts 91 and 92; -60.0 ps, unchanged, on layout 88). Layout 99, sized by the repair and placed
with the logic, ended the global route at +6.8 ps (184 buffers in the
finish), but its twin at 0.51 (layout 100) collapsed, its repair stuck at
-91.1 ps on an engine's configuration input. Eleven of the twelve layouts
with chains collapsed at global route; only layouts 89 and 90 were routed.

Layouts 89 to 100 were built with earlier forms of the committed step
(the same chains, blocks and settings; the committed one gathers them in
one procedure) and were not rebuilt from it.

A seed twin of layout 88
------------------------

Layout 101 is layout 88 with the placer's seed 2 in place of its default 1
(``place_seed``, in both placements of the top) and without the mirrored
repeater of layout 88, which that layout does not have (the routing stage
stops on a cell name it cannot find). It passed the global route at
-41.5 ps (33 buffers in the setup repair's finish) and routed with no
violation. The sign-off's timing group on it (``signoff run ... --only
timing``, 8 of 8 checks) gives setup +16.7 ps and hold +13.6 ps, against
+14.1 and +11.3 ps on layout 88; its other checks were not run.

Timed flat with the grade engine's sign-off parasitics (``make
flat-report`` on its sign-off folder), the worst endpoint of each class:

================================ ========== ========== ========= ==========
Class                            88 setup   101 setup  Moved     Hold moved
================================ ========== ========== ========= ==========
reset synchronizers              +10.7      +21.6      +10.9     -2.5
pair merge to column merge       +18.5      +21.2      +2.7      -1.6
key builder                      +20.2      +37.7      +17.5     0.0
header to ingress                +27.9      +15.8      -12.0     +12.9
inside an engine                 +34.2      +34.2      0.0       0.0
result and test outputs          +34.3      +26.2      -8.2      -4.6
configuration decode             +40.9      +63.6      +22.7     -2.0
engine to pair merge             +45.9      +54.8      +8.9      +3.7
column merge to result           +56.1      +35.4      -20.7     +7.2
broadcast                        +59.4      +32.2      -27.2     +2.2
egress line                      +71.9      +89.1      +17.2     +0.4
================================ ========== ========== ========= ==========

The pair merge to column merge moves by 2.7 ps and the engine to pair
merge by 8.9 ps, under 10 ps; the column merge to result moves by 20.7 ps.
On its worst endpoint of layout 101 (``u_egress.res_index[8]``, from
column merge 1, 190 um away) the mean clock arrivals of the two banks
differ by -2.5 ps on layout 88 and +0.7 ps on layout 101, while the
repair's repeaters on the net from column merge 1 take 202 ps on layout 88
(five, ``BUFx2`` to ``BUFx5``) and 255 ps on layout 101 (six, ``BUFx2`` and
``BUFx3``), on the flow's extraction: the cause named in run 22, on another
net. The whole tree is 66 ps earlier on layout 101 (mean register arrival
615.1 against 681.2 ps at SS), which was not traced. Flat hold at FF,
worst: +7.3 ps on layout 88 (a header input), +10.9 ps on layout 101
(inside an engine).

What is left
------------

Three approaches to the merge classes' spread have been built: the shared
merge and result clock branch with the merge runs on M6 and M7 (run 20),
the banks in fixed blocks and the result bank where the column merges meet
(run 22), and repeaters at fixed places on the long merge nets (this run).
The clock terms now agree within 3 ps between twins; the long nets'
buffering still moves each merge class by up to 20.7 ps, and fixing that
buffering makes the global-route repair fail elsewhere on eleven layouts
of twelve. What limits it is the global-route repair's treatment of the top's
long nets and of the header and key builder paths, which need hold padding
at FF and have little setup slack at SS, not the merge logic. The item
stays in ``signoff/pending`` with these figures; the best pair measured
(layouts 88 and 101) moves the three merge classes by 8.9, 2.7 and
20.7 ps.

Changes kept
------------

The flow keeps the repeater step and the seed as settings that no level
sets (commit 03ae4bd). With them, ``make all grade-top final-top-gds`` in
the project's tree rebuilt all six layouts byte for byte (the routed DEFs'
digests of run 23), in 11.7 minutes for the base levels and the grade and
3.7 minutes for the final revision.

Clean build and sign-off of 03ae4bd
-----------------------------------

A clean clone of commit 03ae4bd, with an empty HOME and an empty build
folder, ran ``make -k signoff`` from 07:10 to 10:32, 202 minutes (layout
at 8 threads, sign-off at 8 jobs), beside the trials' last runs, the
grade's release bars and a CI run, which slowed it (release 1.2's took 129
minutes). It rebuilt all six layouts from RTL to GDS, byte for byte those
of run 23, and signed each level off:

============================= ===============================================
Step                          Result
============================= ===============================================
``pcl_engine``                SIGNOFF PASS, 28 checks
``citrine_pcl``               SIGNOFF OPEN, 28 checks pass, ``drc`` open on
                              its 'tool:' item (22,139 markers)
``pcl_engine_final``          SIGNOFF PASS, 29 checks
``citrine_pcl_final``         SIGNOFF OPEN, 29 checks pass, ``drc`` open on
                              its 'tool:' item (22,115 markers)
``pcl_engine_1200``           SIGNOFF PASS, 29 checks
``citrine_pcl_1200``          SIGNOFF OPEN, 29 checks pass, ``record``
                              included, ``drc`` open on its 'tool:' item
                              (20,108 markers)
own checks                    all PASS (exit 0): base flat +30.5 ps at SS and
                              +15.1 ps hold at FF, port registers within
                              41.0 ps; final +31.2 and +9.4 ps, within
                              43.7 ps, the ECO proof; grade +10.6 and
                              +7.3 ps, port registers within 26.6 ps of the
                              mean, SLVT 11.0% (engine) and 28.7% (top),
                              utilization 51.8%; 209 engine pins unmoved in
                              both revisions and the grade
``make handoff``              91 files with their ``MANIFEST``
============================= ===============================================

The grade top's ``record`` passes on this commit, whose figures file holds
layout 88's (run 22); run 23's clean run of c9ae161 had failed it on
layout 72's. The sign-off's 'tool:' items were tried again, as its notes
ask: ``drc`` found the same M4.W.3 markers inside the engines on all three
tops, in the same counts as in runs 22 and 23.

Release bars of the grade's levels in the project's tree (``signoff run
--release``, layouts identical to the clean run's): ``pcl_engine_1200``
SIGNOFF PASS (30 checks); ``citrine_pcl_1200`` SIGNOFF FAIL on ``drc``
alone (30 checks pass, ``record`` included), where the 'tool:' item may not
stay open. CI passed on commit b05cdcb in 32 minutes.

Not run
-------

No trial layout got a whole sign-off, a ``drc`` or the project's checks;
layouts 91 to 100 were not routed. No chain was tried on M7 alone, with
larger repeaters than the repair's, or on the column merges without the
pair banks. The seed twin was built once, with seed 2 only; no other seed
or neutral setting was built in this run.
