Run 26: the reset's entry
=========================

``rst_n`` cleared both reset synchronizers' flops at once, and their
outputs fell without a clock edge into the D pins of the ingress valid, the
top reset register, the result valid and the 47 result registers, and into
the enable of the result bank's clock gate. With the fall allowed at any
phase, some phase lands inside those registers' setup and hold window, so a
valid result could leave with a torn tag, index or action, or a metastable
valid. The released constraints bounded only the pin to the clear pins
(700 ps) and the second synchronizer's clocked output to the result valid,
one period late, and left the 47 result registers unbounded.

This run makes the fall a timed input and mends every top's layout by an
ECO after detailed routing. It spans two sessions on two machines; the
second started with an empty build folder and rebuilt every layout.

Constraints and check
---------------------

``rst_n`` is one timed input in each top's functional constraints: it
changes 0 to 100 ps after the mean clock arrival at 1.125 GHz and 0 to 75 ps
at 1.2 GHz, with the timer's preset and clear arcs on, so that every path
from the pin through the synchronizers' clears is checked for setup at
edge A and for hold at edge A - 1. Each top's sign-off configuration gives
the port the same window. A first version kept the rise apart (its own
delay from the clock port, a 700 ps path bound and no hold check); the
sign-off's constraint check refused it, and with one window for both edges
the early sign-off passes its constraint, exception and SDC checks on both
tops with four exceptions, none of them on ``rst_n``. A rise inside the
window meets the clear pins' recovery and removal; one outside it is the
asynchronous release, which the two-flop synchronizers resolve.
``test_mode`` may change only while ``rst_n`` is low, so that leaving test
mode does not make the synchronizers' outputs fall on their own.

``check-reset-entry`` (``doc/checks.rst``) reports the fall's arrival at
each group of registers against edge A at SS and edge A - 1 at FF, on each
top's sign-off netlist and parasitics. On the released layouts, timed with
the new window, it fails on every top (worst setup at edge A, ps)::

  top                        result valid  result registers  gate enable  ingress valid  top reset
  citrine_pcl (layout 59)    -433.1        -506.8            -395.6       +235.7         +257.9
  citrine_pcl_final          -433.5        -507.2            -396.0       +235.3         +257.5
  citrine_pcl_1200 (88)      -295.5        -579.3            -353.7        +92.1         +273.1
  citrine_pcl_final_1200     -296.1        -580.0            -354.4        +91.9         +272.5

Hold at edge A - 1 was met there (+92.5 ps or more at 1.2 GHz, +115.3 ps or
more at 1.125 GHz). These figures come from the first session, on the
released layouts' sign-off outputs. With the released constraints
(``layout.sdc``) the check fails as well, because the clear arcs are
untimed and the result registers are bounded by a path delay;
``check-reset-entry-negative`` runs that case::

  check-reset-entry-negative: PASS the bad input fails as it should: check-reset-entry: FAIL citrine_pcl at 888.88 ps: ... SS: the constraints leave the synchronizers' clear arcs untimed, so the sign-off does not follow the fall; SS: u_egress.res_valid$_SDFF_PP0_/D is bounded by a path delay, not by the clock edge; ...

The reset ECO
-------------

The layout stages up to detailed routing read the released constraints
(``layout.sdc`` of each top), so that they rebuild the released routed
layouts byte for byte: in this run the base top's ``route/routed.odb`` has
digest 3cca9a97 and the engines' ``final.def`` digests are 45d9cf01
(base), 07738191 (final), 8bad5224 (grade) and 03489c8f (final at
1.2 GHz), as in run 25. The reset stage (``flow/eco_reset.tcl``) then
works on the routed layout:

- it moves the result synchronizer's two flops, their ties and the gate
  between them from the east column to its clear gate among the result
  logic, on the nearest ungated leaf of the clock tree;
- it takes out the repeaters that the move makes local and those on
  ``rst_n`` (17 on the base top, 23 on the grade top);
- it gives ``rst_n`` three ``BUFx16f`` from its input buffer to the
  synchronizer's gates and, on the 1.125 GHz tops, where the result bank
  stands 290 um east of the synchronizer, the synchronizer's output three
  more to the bank, and holds those chains through the repair;
- it gives each of the 48 result registers (the valid and the 47 others)
  an AND of its D value with the synchronizer's output, beside the
  register, and ties to 1 the synchronizer's input of the one gate in the
  result logic whose cone reaches only those registers; every result
  register's value is 0 without a result, so each register's input is the
  same function, which the sign-off's equivalence check proves;
- it repairs setup on the reset's cells with every other cell held, routes
  the changed nets and repairs once more on the routed wires.

Through the result logic the fall had missed edge A by 20 to 40 ps at
1.125 GHz with the synchronizer moved, and by 70 to 130 ps at 1.2 GHz,
where the tag gates stand by their data 180 um west of the bank; the
register gates were added for that (first session). The ECO's own timing
of the worst reset path, before and after::

  citrine_pcl        reset: entry setup -511.1 ps before the edit ... reset: entry setup 41.2 ps after the edit
  citrine_pcl_1200   reset: entry setup -614.4 ps before the edit ... reset: entry setup 14.5 ps after the edit

(+36.5 ps on the grade top before its hold margin, below).

The final tops are the decoder's ECO on these layouts, as before. On the
speed grade's layout the decoder ECO's nine registers, clocked four
buffers late, left their scan inputs -80.8 and -52.3 ps of hold; repaired
only in the rounds on routed wires, each hold buffer brought 3 to 8 routing
violations, its round was undone, and the ECO ended at -52.1 ps. The ECO
now repairs that hold before the cones are placed, so that the hold
buffers are routed with them (commit 065c6d8): it ends at +2.8 ps of hold,
-1.7 ps of setup on the grade top's own header path
(``u_ingress.data[138]``, which signs off positive), and no pin at a limit.
The base final top's ECO delays no clock and is unchanged by it.

Pictures: ``top_reset_eco_cells.png`` and ``top_grade_reset_eco_cells.png``
(``make top-reset-image`` and ``make grade-top-reset-image``) show the
moved synchronizer, the chains and the 48 gates in red.

The speed grade's first sign-off
--------------------------------

The grade top's first whole sign-off on this layout failed ``slack`` alone
before its ``drc`` had ended, and was stopped there::

  FAIL  slack        41 of 42 items passed
        fail removal/func/FF: -0.001408 ns (at least 0), rst_n to u_reset_sync.stage_2$_DFF_PN0_/RESETN; 2 of 4 endpoints miss, by 0.002752 ns in all

A rise of ``rst_n`` at the start of its window reached the first
synchronizer's two flops 1.4 ps inside their removal limit at FF, where the
ECO's own timing gave +3.3 ps. The grade top's settings now give the
reset ECO a hold margin of 15 ps (``reset_hold_margin``), repaired before
routing with the rest; the base tops meet removal by 45.5 ps or more at
their sign-offs and keep their layouts. With it the ECO puts four hold
buffers on the first synchronizer's clear net and ends at +15.2 ps of hold
and +14.5 ps on the reset's entry in its own timing, the ingress valid now
its worst path (commit b6bd8e2); the final top at 1.2 GHz, the decoder's
ECO on that layout, ends at +5.6 ps of hold and -1.7 ps of setup on the
header path. Their ``final.def`` digests are dcaa7bd1 and d68d94d7. The
figures below are of these layouts.

Whole sign-offs
---------------

The second session's whole sign-offs ran one at a time, at 12 jobs (the
last at 15), on the
layouts above, in make signoff's order (engine, then top, for each
revision), each top with ``--record``::

  SIGNOFF PASS pcl_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN citrine_pcl (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS pcl_engine_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN citrine_pcl_final (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS pcl_engine_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN citrine_pcl_1200 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS pcl_engine_final_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN citrine_pcl_final_1200 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

The base top's first whole sign-off ran before its engine's and failed
``levels`` alone (no run of the engine's own had judged its GDS); it also
counted no engine power, since a top takes each engine's power from the
engine's own sign-off. It was run again after the engine's. Each top's
``drc`` is open on its narrowed 'tool:' row alone (``rule/M4.W.3``), with
the deck's other items passing, and ``scripts/drc_sites.py`` places every
marker on the edge of a V4 pad over an SRAM's M4 supply pin inside an
engine, as before:

========================== ======= ================ ============= ========
Top                        Markers VDD / VSS        Pads (of      Released
                                                    80,200)       layout
========================== ======= ================ ============= ========
``citrine_pcl``            22,202  11,658 / 10,544  11,238        22,139
``citrine_pcl_final``      22,115  11,619 / 10,496  11,188        22,115
``citrine_pcl_1200``       20,108  10,578 / 9,530   10,166        20,108
``citrine_pcl_final_1200`` 20,823  10,868 / 9,955   10,524        20,419
========================== ======= ================ ============= ========

Figures of the new layouts (sign-off at SS for setup and FF for hold;
flat from ``check-flat-timing``; released figures in brackets):

============================ ================ ================ ================ ================
Figure                       ``citrine_pcl``  final            1.2 GHz          final, 1.2 GHz
============================ ================ ================ ================ ================
sign-off setup (ps)          +37.6 (+39.5)    +37.2 (+39.7)    +14.1 (+14.1)    +13.8 (+13.7)
sign-off hold (ps)           +19.4 (+19.4)    +19.4 (+19.4)    +11.3 (+11.3)    +8.7 (+8.8)
flat setup, SS (ps)          +30.5 (+30.5)    +43.0 (+31.2)    +18.4 (+10.6)    +17.8 (+10.6)
flat hold, FF (ps)           +15.1 (+15.1)    +9.4 (+9.4)      +7.3 (+7.3)      +2.5 (+2.6)
static drop, worst rail      1.81%            1.81%            1.93%            1.93%
power (workload, TT, mW)     1,122.6          1,125.0          1,202.3          1,204.7
SLVT (``check-slvt``)        23.8%            24.1%            28.8%            29.1%
routed cells                 32,443           32,636           35,078           35,298
============================ ================ ================ ================ ================


Own checks
----------

``make checks``, ``make checks-final``, ``make checks-grade`` and ``make
checks-final-grade`` pass every check on the new layouts; ``check-reset-entry`` gives (worst setup at edge A at SS, worst
hold at edge A - 1 at FF, ps)::

  top                      result valid  result regs  gate enable  ingress valid  top reset
  citrine_pcl      setup   +50.1         +103.7       +37.0        +64.3          +86.4
                   hold    +249.3        +209.0       +247.1       +194.2         +181.9
  citrine_pcl_final setup  +50.5         +104.0       +37.3        +64.7          +86.8
                   hold    +249.3        +209.0       +247.1       +194.2         +181.9
  citrine_pcl_1200 setup   +87.2         +86.4        +52.2        +29.3          +203.0
                   hold    +180.3        +148.2       +210.7       +212.0         +117.4
  citrine_pcl_final_1200 setup +86.7         +85.9        +51.6        +29.3          +202.4
                   hold    +180.5        +148.4       +210.9       +211.7         +117.6

The ingress valid keeps less than on the released layouts (+64.3 against
+235.7 ps on the base top), because the repeaters on ``rst_n`` that the
ECO takes out also served the first synchronizer, and at 1.2 GHz (+29.3
against +92.1 ps) the hold buffers on that synchronizer's clear net delay
its fall as well. The grade top's port registers at its sign-off now
include those that take ``rst_n`` (19.2 ps from the mean, against 7.7 ps
before), inside the 41.7 ps limit.

Rebuilds, CI and what was not run
---------------------------------

A clean clone of 065c6d8 with an empty HOME rebuilt all eight layouts in
42 minutes, beside the sign-offs, byte for byte those of the working tree
at that commit (``final.def`` digests: engines 45d9cf01, 07738191, 8bad5224
and 03489c8f; tops ab6ec07a, 797eff67, 3699b7cc and e23ab159; the base
top's ``route/routed.odb`` 3cca9a97, as released). Moved to b6bd8e2, the
same clone rebuilt the grade top from its floorplan and the final top at
1.2 GHz in 35 minutes, byte for byte those signed off (``route/routed.odb``
7dfd755d as released, ``final.def`` dcaa7bd1 and d68d94d7); the other six
layouts signed off are those of 065c6d8. ``.ci/run`` on a clean clone of
065c6d8 with an empty HOME passed in 40 minutes, beside two whole
sign-offs and that rebuild; b6bd8e2 changes only the grade top's layout
settings and the reset ECO's script, which CI does not run.

``make signoff`` of all eight levels from a clean checkout was not run, and
neither were the release bars (``signoff run --release``): the whole
sign-offs, one at a time, took the rest of the session. The engines'
layouts are byte for byte those of release 1.3, whose release bars they
passed; the tops fail the release bars on the ``drc`` 'tool:' item alone,
where nothing may stay open. ``make handoff`` was not run.

