Run 20: the 1.2 GHz speed grade
===============================

The speed grade times the base revision's frozen RTL at 833.33 ps as two
levels of their own, ``pcl_engine_1200`` and ``citrine_pcl_1200``, built by
``grade.mk`` into ``build/grade``. This run finds the cause of the flat gap
inside the engines, builds the grade's engine, builds its top in fourteen
layouts (60 to 73) and three more only to compare, and signs off the engine
and layout 72.

Flat gap inside the engines
---------------------------

Release 1.1's layouts, timed flat at 833.33 ps with both levels' sign-off
parasitics, fail first inside every engine, on the same path::

  u_engine_7/g_level[5].u_level.key_out[51]  ->  u_engine_7/u_leaf.hit_out[5]   -25.0 ps

At 888.88 ps the path has +30.5 ps flat and +56.6 ps at the engine's
sign-off. The same engine netlist, parasitics and constraints, timed alone,
give +30.5 ps in the layout tool's timer and +52.8 ps (worst) in the
sign-off's, so the gap is the timer, not the context. The clock terms agree
in both (24.1 ps after pessimism removal). The layout tool's delay
calculation adds a term for inputs that switch together::

  A2 ^ -> Y ^   AO32x1_ASAP7_75t_R   Table value = 83.93   Inputs that switch together: delay 10.43

which with the derate gives 99.1 ps against the sign-off's 88.2 ps on the
``AO32x1``, and 99.3 against 85.1 ps on the ``OA332x2`` after it. The
engine's flow repairs in the same timer (+15.0 ps on this path at its final
stage), so the grade engine's repair aims at 15 ps there
(``flow/pcl_engine_1200.tcl``).

Engine
------

The engine is synthesized for 833.33 ps (7,636 cells, 7,713 for the base)
and laid out by the base engine's scripts in the base engine's floorplan,
read from its grid database. It took under a minute from synthesis to
routed, with no routing violation.

=============================== ============= ==============
Figure                          Base (07)     Grade
=============================== ============= ==============
flow setup, final               +15.0 ps      +27.3 ps
utilization, routed             51.1%         51.8%
SLVT (``check-slvt``)           7.6%          11.0%
sign-off setup / hold           +52.8 / +15.1 +37.9 / +10.8 ps
child-address slack, node/leaf  54.6 / 64.0   29.6 / 56.5 ps
clock insertion (sign-off)      249.0 ps      264.4 ps
static drop VSS / VDD           0.346 / 0.278 0.334 / 0.266%
=============================== ============= ==============

The whole sign-off is SIGNOFF PASS, 29 checks, with ``[frozen]`` pins, pin
order and outline against the base engine::

  PASS  frozen       3 of 3 items passed
  PASS  slack        36 of 36 items passed
  SIGNOFF PASS pcl_engine_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make compare-engines-grade`` finds 209 pins unmoved in abstract and
layout. Timed flat at 833.33 ps in release 1.1's top, the grade engine
keeps +34.2 ps inside (was -25.0 ps); the engine's outputs gain 34.6 ps on
the pair merge, and the header class loses 37.3 ps. The insertion is
15.4 ps later than the base engine's with the same tree settings; the
cause was not looked into.

Top
---

Each layout uses the grade engine's views and the grade's constraints.
Figures are the flow's own final timing (flow), the sign-off's setup and
hold (sign-off, on the layouts that got one), and flat timing.

===== =============================================== ============ ===================== ==========================================
Lay.  Change                                          Flow (ps)    Sign-off (ps)         Result
===== =============================================== ============ ===================== ==========================================
60    the base top's scripts as they are              -132.3 (a)   n/a                   2 gcell edges called over their capacity
61    merge and result clock gates on one branch      -125.1 (a)   n/a                   3 edges called over
62    60 with release 1.1's synthesis                 -133.0 (a)   n/a                   not the synthesis
63    60 with release 1.1's placement                 -101.9 (a)   n/a                   not the placement alone
64    61 with the merge banks' outputs on M6-M7       -135.1       n/a                   header -126, key builder -135
65    64 with header registers beside their pins      n/a          n/a                   4 edges over, inside engine 0
66    header registers at the spine's west end        +28.2 (cts)  n/a                   1 edge called over (19 on 15 + 20%)
67    the overflow check counts whole tracks          -99.0        n/a                   engine to pair merge -99
68    merge banks in fixed blocks                     -25.5        -17.5                 column merge to result
69    west column merge moved east to 664 um          +3.7         -12.3                 header inputs padded for hold
70    routed repair reads budgets on extracted wires  +15.4        +9.3 / +13.9          flat +9.2; result valid 40.4 ps early
71    valid registers off the branch                  -14.8        -3.4                  engine 6 to pair merge
72    result valid behind the result bank's buffers   +15.6        +14.6 / +12.6         kept
73    72 with one result buffer                       -2.3         -5.5                  column merge; flat -7.0
===== =============================================== ============ ===================== ==========================================

(a) with the overflow check bypassed in a copy, to see the timing. Two more
layouts were built from 72 only to compare: placement density 0.51 (in
place of 0.50), and the east column at 2.160 um. One more, with pair bank 0
shifted 60 um east and one result buffer, failed by 132.7 ps on a scan hop
of 680 um from the west column merge to a header register, which were
moved after the chains were stitched; it was not pursued.

Layouts 60 to 63 ended 100 to 130 ps short whatever the synthesis,
placement or clock branch. At the clock tree stage of layout 64 the header
input ``hdr_tag[2]`` spent 440 ps on repeaters: the 16 tag registers stood
at x = 410 to 630 um, drawn by the tag line. Moving the header registers to
the spine's west end (layout 66) took the clock tree stage from -76.7 to
+28.2 ps. Beside their pins in the west column (layout 65) they crowded it,
and nets crossed into engine 0 where the top has no tracks.

The overflow check had counted 19 wires on an edge with 15 tracks after
the 20% reserve as over the whole capacity (15 / 0.8 = 18.75). The whole
capacity is the least whole number of tracks that the reserve rounds down
to 15, which is 19, so the check now takes that (layout 67).

On layout 67 pair bank 0 spread from x = 242 to 524 um (release 1.1: 235
to 510 um), and its worst register was 11 repeaters from its engines'
outputs. Fixed in blocks of four rows at its engines' outputs (layout 68),
the banks left only the column merge to result stage failing; moving the
west column merge east (69) left the header inputs, which carried six hold
buffers with +56 ps of hold at the sign-off's FF. The routed repair had
read its port budgets before extraction, on a mean-arrival register whose
extracted arrival is 15 ps from the mean; read again on extracted wires
(70) the header inputs kept setup. A first reading after an extraction
that did not annotate the timer changed nothing, and is not counted. The result valid, on the branch without
the result bank's two late buffers, stood 40.4 ps before the mean at the
sign-off; behind those buffers too (72) the top signs off.

Layout 72
---------

Layout 72 is ``make grade-top`` at commit 1a99e3e: 33,772 cells,
3,802.5 um2 of cells without fill, 23.7% SLVT. Rebuilt, it comes out byte
for byte the same. Its whole sign-off is SIGNOFF OPEN on the ``drc``
'tool:' item alone::

  PASS  slack        39 of 39 items passed
  PASS  clocks       10 of 10 items passed
  PASS  frozen       3 of 3 items passed
  PASS  ir           2 of 2 items passed
  FAIL  drc          (the pending 'tool:' row, 19,790 markers)

============================== ================ ================
Figure                         Layout 59        Layout 72
============================== ================ ================
sign-off setup / hold          +39.5 / +19.4    +14.6 / +12.6 ps
flat setup SS / hold FF        +30.5 / +15.1    +14.6 / +0.9 ps
port registers, sign-off       28.3 ps          40.6 ps
port registers, flat           41.0 ps          58.3 ps
static drop, worst rail        1.81%            1.93%
============================== ================ ================

Flat classes at 833.33 ps, worst endpoint of each at SS:

================================ =========== ============ ============
Class                            Layout 72   Density 0.51 East 2.160
================================ =========== ============ ============
pair merge to column merge       +14.6 ps    -2.7 ps      n/a
column merge to result           +27.0 ps    +13.8 ps     -135.8 (b)
reset pin to first synchronizer  +32.5 ps    not read     n/a
inside an engine                 +34.2 ps    not read     n/a
header to ingress                +39.9 ps    not read     n/a
engine to pair merge             +43.6 ps    not read     n/a
================================ =========== ============ ============

(b) at the sign-off, not flat. With the engines flat, ``check-clocks-top``
fails: the result registers stand 58.3 ps after the mean at SS, over the
41.7 ps limit. The tree clocks the engines' pins 44 to 48 ps earlier than
on layout 59, which puts the engines' registers about 30 ps earlier than
the grade engine's later insertion needs and lowers the mean. One result
buffer in place of two (layout 73) brings the result registers in but
misses setup. The merge classes move by 13 to 17 ps with the placement
density, over the 10 ps asked. Both stand in ``signoff/pending``.

Not run
-------

The release bars were run on the grade's levels only (run 21). Layout 72's
clock tree was not balanced to keep release 1.1's engine register
arrivals, which is the next step for the port registers. The cause of the
grade engine's later insertion and the 22 ps of the header loss in release
1.1's top that the mean does not explain were not traced.
