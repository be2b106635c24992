Run 25: the final revision at 1.2 GHz
=====================================

The final revision is built at 833.33 ps as two new levels. The engine,
``pcl_engine_final_1200``, is the final sources synthesized for the
period and laid out in the base engine's floorplan. The top,
``citrine_pcl_final_1200``, is the decoder's ECO on the grade top's routed
layout (layout 88). The released levels are not changed, and the base,
final and grade layouts rebuild byte for byte with this run's scripts
(``final.def`` digests 45d9cf01, 07738191, 8bad5224 and 30c163b0, as in
run 24).

Engine
------

With the grade engine's settings the engine routed in one pass, but its
tree came out 28 ps earlier than the grade engine's in the tree step's
estimate (259.9 against 288.0 ps), with one or two buffer levels fewer.
The top keeps the grade top's tree, so this was mended at the engine:

============================================ =============== ==============
Tree (tree step, SS, placement parasitics)   Mean            Latest
============================================ =============== ==============
grade engine, the target                     288.0 ps        297.9 ps
skew bound 25 ps, as the grade engine        259.9 ps        275.1 ps
one ``BUFx12`` ahead of the root             276.3 ps        n/a
two ``BUFx12`` ahead of the root             298.5 ps        313.8 ps
one ``BUFx8`` ahead of the root              281.7 ps        296.9 ps
skew bound 15 ps                             283.2 ps        293.4 ps
skew bound 20 ps (kept)                      285.5 ps        296.2 ps
============================================ =============== ==============

The bound of 15 ps left +4.4 ps of setup after the tree against +28.7 ps
with 20 ps. The tree step now stops the flow when either figure is more
than 5 ps from the target; ``check-clock-targets-negative`` runs the step
with the bound of 25 ps and sees it stop::

  check-clock-targets: FAIL registers at 259.9 ps on average and 275.1 ps latest, over 5.0 ps from the targets

The engine's whole sign-off is SIGNOFF PASS, 29 checks, and its release
bars pass (30 checks, ``record`` included)::

  PASS  frozen       3 of 3 items passed
  SIGNOFF PASS pcl_engine_final_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

=============================== ============== ==============
Figure                          Grade (20)     Final 1.2 GHz
=============================== ============== ==============
synthesis cells                 7,636          8,425
flow setup / hold, final        +27.3 / n/a    +36.9 / +10.4 ps
sign-off setup / hold           +37.9 / +10.8  +48.9 / +10.3 ps
utilization, routed             51.8%          54.7%
SLVT (flow summary)             11.0%          7.9%
child address after hold repair 179.6 / 206.5  +34.4 / +57.6 ps
  (node / leaf, against 833 ps)
clock insertion, mean / latest  264.4 / 282.6  261.6 / 276.1 ps
static drop                     0.334%         0.322%
power (workload, TT)            146.9 mW       147.2 mW
=============================== ============== ==============

The child-address figures of the grade engine count its 150 ps reserve;
against the base's 683.33 ps line the final engine keeps -115.6 and
-92.4 ps after hold repair and -84.8 and -67.8 ps routed (``make
final-grade-engine-address``). The repair made 5,289 Vt changes against
1,861 upsizes over placement, the tree and global routing.

Flat in layout 88
-----------------

Before the ECO, the final engine was timed flat in layout 88 with both
levels' sign-off parasitics (``make flat-report-final-engine-grade-top``,
``check-flat-timing`` and ``check-clocks-top`` with the levels named)::

  check-flat-timing-citrine_pcl: PASS ... func SS setup 10.6 ps hold 34.8 ps, func FF setup 78.1 ps hold 2.1 ps, shift SS setup 5131.1 ps hold 34.8 ps, shift FF setup 5450.6 ps hold 2.1 ps
  check-clocks-citrine_pcl: PASS ... SS insertion 653.5 to 719.5 ps, skew 66.1 ps, port registers within 28.9 ps of the mean

The class table is in the specification (Final revision at 1.2 GHz). The
engine to pair merge class keeps +2.0 ps of hold at FF, against +21.8 ps
with the grade engine: the final engine's outputs come 27 ps earlier at FF.
The engines' registers stand 2.7 ps before the grade engine's on the mean.

The decoder's ECO
-----------------

The ECO is made on layout 88 first with the grade engine's views (``make
final-grade-top-trial``), then with the final engine's. Each row is the
worst of the nine changed endpoints at SS in the layout timer: on global
routes after the first repair, and at the end of the ECO, after the
second repair on routed wires (``eco_endpoints.rpt``).

=============================================== ============ ============
ECO on layout 88                                Global route End of ECO
=============================================== ============ ============
as at 1.125 GHz, cones read at the registers    -615.2 ps    -676.5 ps
gates placed at their sources only              -974.4 ps    -1,034 ps (a)
cones read at the base's repeated copies        -490.7 ps    -557.9 ps (a)
cones and their bound, with the cones' inputs   -347.3 ps    -450.6 ps
  read at the registers
gates started together between sources and ends overflow 26  stopped
full layout of the final top, grade settings    -199.6 ps    not routed
copies, cones bounded to 250 ps in synthesis    -2.7 ps      -69.6 ps
copies, cones bounded to 200 ps                 -23.2 ps     -64.2 ps
bounded to 250 ps, gates at their sources only  -96.2 ps     -151.9 ps
bounded to 250 ps, repair aim 80 ps             -2.7 ps      -35.4 ps
bounded to 250 ps, area price 80                -2.7 ps      -36.6 ps
bounded to 250 ps, new nets on M6 and M7        -2.7 ps      -54.7 ps
bounded to 250 ps, source repeaters freed       -2.7 ps      +28.2 ps
  for sizing and moving
bounded, capture clock 3 ``BUFx4`` late         -2.7 ps      -37.6 ps (a)
bounded, capture clock 4 ``BUFx4`` late (kept)  -2.7 ps      +23.4 ps
bounded, capture clock 5 ``BUFx4`` late         -2.7 ps      +24.7 ps
kept, final engine's views, seven leaves sized   -1.5 ps      +0.9 ps
kept, final engine's views, six leaves sized     -1.6 ps      +30.7 ps
=============================================== ============ ============

(a) on routed wires before the second repair; the end of those runs was
not kept.

The -2.7 ps on global routes is the grade top's own header path
(``u_ingress.data[138]``), which the ECO holds and which signs off at
+14.1 ps on layout 88; with five buffers the same path is the worst. As at
1.125 GHz, the first ECO's worst path spent 435 ps on 11 new repeaters
ahead of its first gate and 253 ps on 5 behind the last. The base
decoder reads each header bit from the base's repeaters at x = 240 to
300 um, and the new cones now read the same copies (85 of 86 sources).
Bounded in synthesis, they have seven levels in 168 gates in place of ten
in 89, and then missed only on routed wires, where the second repair gained
nothing. The header registers launch 80.9 ps after the decoder's
registers capture, so the nine changed registers take their clock late:
their outputs kept over 200 ps of setup and their inputs 102.8 ps of hold
at FF before the change. Freeing the repeaters of the source nets for the
repair, which the plan named, also closed the cones (+28.2 ps), but the
repair then resized 230 of the grade top's repeaters and moved 91, on
header bits that also feed the key builder and the broadcast, which
layout 88 was closed with. The late capture clock changes 28 cells of the
frozen tree and no placement, so it is kept; the results of both moved
by 30 ps or more between settings that differ little, as the table shows. The placed cones and their repairs (217 cells)
stand between x = 250 and 460 um (``top_final_grade_eco_cells.png``, made
by ``make final-grade-top-images``).

The gates started together (a fourth placement) overflowed 40 edges of
the spine and were stopped in detailed routing. The full layout stopped
at the grade's mirror step, which names a repeater of layout 88; its
header, key builder and broadcast classes also missed by 150 to 181 ps on
global routes, against 60 ps on layout 88 at that stage, so it was not
pursued. The clock and reset nets (438 with the capture buffers) were
kept out of the reroute, which found no violation.

Flat in layout 88 the final engine's registers stand 2.1 to 2.9 ps before
the grade engine's on each engine's mean and 5.8 to 6.5 ps before them on
its latest register. The top's leaf buffers at the clock pins of six
engines were sized down in the ECO (``BUFx16f`` to ``BUFx10``, ``BUFx12``
to ``BUFx8``), which delays those pins by 3.1 to 4.0 ps in the top's
timer. Engines 3 and 7 share a leaf buffer, which the next size down
delays by 6.9 ps; with it sized down they stood 6.8 ps late on the mean
flat, so it keeps its size. The frozen comparison against the grade top
passes with the 23 swept cells, the 12 capture buffers, the 9 registers
they clock and the 6 resized leaf buffers listed as exceptions::

  PASS  frozen       6 of 6 items passed
        note: placement: frozen.except allows 23 changes
        note: clock_tree: frozen.except allows 27 changes

Final top
---------

``make checks-final-grade`` on the final top with its engines flat::

  check-flat-timing-citrine_pcl: PASS ... func SS setup 10.6 ps hold 36.1 ps, func FF setup 78.1 ps hold 2.6 ps, shift SS setup 5115.5 ps hold 36.1 ps, shift FF setup 5437.2 ps hold 2.6 ps
  check-clocks-citrine_pcl: PASS ... SS insertion 657.0 to 818.6 ps, skew 161.6 ps, port registers within 26.6 ps of the mean
  check-slvt-citrine_pcl: PASS citrine_pcl: SLVT 29.0% of 29232 logic cells
  check-engine-gds: PASS 8 engines equal to build/final_1200/pcl_engine/final/final.gds, and no top shape on M1, M2, M3, M4, V1, V2, V3, V4 more than 1 um inside them

The clock's spread (161.6 ps) is the nine late registers; the port
registers stand where they did. The class table of ``make
flat-report-final-grade`` is in the specification. The decoder's class
keeps +34.4 ps flat, and the thinnest classes are those of layout 88 (the
reset pin to the first synchronizer, +10.7 ps) and the engine to pair merge
hold (+2.6 ps at FF).

The final top's whole sign-off is SIGNOFF OPEN on the ``drc`` 'tool:' item
alone, 29 checks passing with ``frozen`` among them::

  PASS  slack        39 of 39 items passed
  OPEN  drc          3 of 4 items passed
        fail rule/M4.W.3: 20419 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
  SIGNOFF OPEN citrine_pcl_final_1200 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

====================================== ================= ==================
Figure                                 Grade top (22)    Final top
====================================== ================= ==================
sign-off setup / hold                  +14.1 / +11.3 ps  +13.7 / +8.8 ps
port registers, func SS / TT / FF      7.0 / 7.6 / 7.7   7.4 / 8.0 / 8.1 ps
static drop, worst rail                1.93%             1.93%
power (workload, TT)                   1,202.3 mW        1,204.7 mW
SLVT (``check-slvt``)                  28.7%             29.0%
``drc`` M4.W.3 markers                 20,108            20,419
====================================== ================= ==================

``scripts/drc_sites.py`` places every one of the 20,419 markers (10,668 VDD,
9,751 VSS) on the edge of a 216 by 96 nm V4 pad over an SRAM's M4 supply
pin inside an engine, on 10,322 of the 80,200 pads, and none elsewhere;
the sign-off's other drc items pass on the ECO layout, so the ECO needed no
mirrored cell.

Clock figures of the grade
--------------------------

The causes that release 1.2.1 left untraced were traced in this run on the
released databases, with the tree step run again on its placements and
flat timing on the sign-off parasitics. The findings are in the
specification (Clock plan at 1.2 GHz): the grade engine's deeper tree is
the tree builder's outcome at its inputs, whose mean moves by up to 23 ps
for a 1 ps change of the skew bound; the grade top's later tree follows
the result bank's place through the builder's timing-driven mode (moving
only the bank's 49 cells back to run 20's places gives run 20's tree);
engines 2 and 6 are early by the builder's balance and by extraction on the
east trunk; and 21.9 ps of the header loss is the flat script's choice of
reference register before the parasitics are read.

Rebuilds, CI and what was not run
---------------------------------

A clean clone of 815fce3 rebuilt the grade engine and top, the final engine
at 1.2 GHz and the final top's ECO from RTL in 15 minutes, byte for byte
those of the working tree at that commit (grade top ``final.def``
b0108d82, final engine 03489c8f, final top sha256 bc3267dc). A clean clone of
56c55f4, whose top keeps the leaf buffer of engines 3 and 7, rebuilt them in
11 minutes, byte for byte those signed off (final engine ``final.def``
03489c8f, final top 83c86a20). ``.ci/run`` on a clean clone of 815fce3 with an empty HOME passed
in 33 minutes, with the lock, the design check and the early sign-off of
both new levels.

A clean clone of 09af1c1 with an empty HOME then ran ``make
signoff-engine-final-grade signoff-top-final-grade`` in 50 minutes (15:20 to
16:11). It rebuilt the two new levels and the layouts they read (the base
engine, the grade engine and the grade top, all byte for byte, with
``final.def`` digests 45d9cf01, 8bad5224, b0108d82, 03489c8f and 83c86a20),
and gave the working tree's verdicts and figures::

  SIGNOFF PASS pcl_engine_final_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF OPEN citrine_pcl_final_1200 (not signed off): 29 passed; open: drc; not applicable: lock, antenna, rebuilt, faults

A first clone (eda031f) stopped on the engine's ``frozen`` check, whose
start is the base engine's routed layout, which the engine's sign-off
target did not build (fixed in 09af1c1, for the grade engine too). In the
clone of 09af1c1, ``make checks-final-grade`` then stopped on the base
engine's abstract for the pin comparison (fixed in 7417fe2), and with that
fix all fourteen checks passed in the same clone with the working tree's
figures. In ``make signoff`` both are built before these levels.

``make handoff`` assembled 121 files in the working tree (30 of them the new
levels'), with the sign-off outputs of release 1.1's four levels taken from
run 24's clean build, whose layouts are byte for byte the working tree's.

``make signoff`` of all eight levels from a clean checkout was not run: with
one whole sign-off at a time it takes about four and a half hours (engines
12 to 19 minutes and tops 39 to 50 minutes each in this run), longer than
this session had left once the layouts closed.
The release bars of the final top (``signoff run --release``, 39 minutes)
fail on ``drc`` alone, where nothing may stay open, with the other 30
checks passing, ``record`` included; the engine's pass (30 checks, 19
minutes).
