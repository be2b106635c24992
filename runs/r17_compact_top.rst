Run 17: the compact top
=======================

Release 1.0's top (layout 57, 1,195.02 by 200.88 um) held 3,313 um2 of its
own cells in 46,900 um2 of its own area, about 7%. Its spine (28.08 um), west
column (40.176 um) and east column (20.034 um) were settings that the
specification did not derive. This run measures their demand on layout 57,
derives the three sizes, has the derivation reviewed, builds the outlines
around it, and signs off the one that is kept, layout 59, at 1,142.154 by
194.40 um (222,035 um2).

Demand of layout 57
-------------------

``scripts/floorplan_demand.py`` reads a routed DEF and prints the cells by
region and unit, the nets and tracks across every vertical cut of the spine,
the free tracks of each layer, the engine pins' access depth and the west
column's escape, then the sizes that follow::

  python3 scripts/floorplan_demand.py --def build/citrine_pcl/final/final.def \
    --macro-lef build/pcl_engine/views/pcl_engine.lef \
    --macro-lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef \
    --macro-lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef

On layout 57 it gives, in part::

  top's own area 46,900 um2, cells 3,312.7 um2 (7.1%)
  horizontal nets across the spine: worst cut at x = 280.2 um, 839 nets
      key broadcast              583
  tracks across the spine outside the pin bands: worst cut at x = 285.2 um, 871 tracks (M2 297, M4 351, M6 223)
      M2: 729 tracks at 0.039 um, 105 under straps or rails, 624 free (22.2 a um), 297 used outside the pin bands at the worst cut
      M4: 585 tracks at 0.048 um, 0 under straps or rails, 585 free (20.8 a um), 351 used outside the pin bands at the worst cut
      M6: 439 tracks at 0.064 um, 72 under straps or rails, 367 free (13.1 a um), 223 used outside the pin bands at the worst cut
  engine pin stubs from the spine: 1594, depth into the spine median 0.97 um, 90% within 16.21 um, longest 26.65 um
  west column at the spine's north edge: M3 96, M5 32, M7 5 vertical nets, 133 in all
  spine: routing 871 / (0.8 x 56.1 tracks a um) + 2 x 0.97 um = 21.34 um; cells 1,978 um2 in its west 300 um at 0.5, with the halo = 15.34 um; on the 2.16 um grid 21.60 um
  densest 100 um of the spine: 1,499 um2, 77% of the rows of a 21.60 um spine
  west column: escape 133 / (0.8 x 60.1) = 2.77 um, cells 89.8 um2 at 0.5 over 200.88 um = 0.89 um, halo 1.08 um; on the 0.432 um grid 4.752 um
  east column: 26 of the 64 pins over 36.29 um stand beside a 21.60 um spine, escape 26 / (0.8 x 60.1) = 0.54 um; cells 20.8 um2 at 0.5 in the spine's 19.44 um of rows = 2.14 um; 2.14 um

The specification (Floorplan, Top outline) gives the derivation in full. The
spine is held by the routing of the key builder's cluster, the west column
by the header pins' escape, and the east column by the result registers.

Review
------

The first derivation counted the spine's cut in nets, spread the west end's
cells over 300 um, kept the bump grids at their corner origin and counted
the east pins beside the rows as in layout 57's taller spine. The review of
the derivation (design review cases C1 to C9) found five faults. The high
one was the drop: with the bumps kept at their origin, the sign-off's own
drop analysis of layout 57 with only the sources moved gave 2.44% on VSS
against the top's 2.5%. The bump model is now centred on the die with every
pad on it. The others changed the derivation to its form above.

Outlines placed and routed
--------------------------

Pass rule: no gcell edge over its full capacity after the flow's global
route and repair, no violation left after the detailed route, and the
flow's own timing at SS of at least +20 ps once routed, as a first filter
ahead of the sign-off's flat timing. Overflow counts tracks over the
capacity that global routing keeps after its 20% reserve. Timing is the
flow's own (setup and hold, ps). Trials A to H were run before the engine
blockage of C10 and the routed repair's barred cells of C11.

======= ======= ======= ======= ============= ============ ============ ========= ========================
Layout  West    East    Spine   Overflow      GR timing    Routed       DRC left  Result
======= ======= ======= ======= ============= ============ ============ ========= ========================
A       10.368  6.048   21.60   5, none full  -14.0/-31.0  +32.1/+19.6  0         passes
B       10.368  6.048   19.44   8 edges full  n/a          n/a          n/a       global route stops
C       10.368  6.048   23.76   1             +28.0/+15.1  +30.8/+8.5   8         fails the route
D       5.184   4.050   21.60   5             -2.0/-19.8   +30.6/+19.8  0         passes
E       5.184   4.050   19.44   6             +29.7/+14.6  +23.2/+19.9  0         passes, this placement
F       5.184   4.050   23.76   1             +43.3/+1.4   +30.9/+20.6  16        fails the route
G       3.888   3.024   21.60   1             +39.5/+15.1  +31.3/+19.9  0         passes
H       4.752   2.592   21.60   5             -36.5/+15.0  +13.8/+19.0  0         reset pin +13.8 (C11)
H2      4.752   2.592   21.60   5             -36.5/+15.0  +30.8/+17.9  0         passes; C10 found
59a     4.752   2.160   21.60   51            -82.4/-6.9   +8.6/+18.9   0         column merge +8.6
P       4.752   2.160   23.76   1             +46.6/+15.0  +31.4/+20.0  16        fails the route
59      4.752   2.592   21.60   14            -17.4/-22.3  +31.1/+20.2  0         kept
======= ======= ======= ======= ============= ============ ============ ========= ========================

Widths and heights are in um. Pictures were drawn of layout 59 alone; the
other builds were not kept once their figures were read. H2 is H with the
routed repair's barred cells; 59a, P and 59 also keep the top's wires out of
the engines (C10), and P was built with repair's area price raised to 20 at
every stage.

The spine of 19.44 um overflowed at the key builder in one placement (B,
eight gcell edges three tracks over their full capacity at x = 340 to
361 um) and routed in another (E). The derivation's 80% reserve sets
21.60 um, with 0.26 um to spare at the busiest cut. Every spine of 23.76 um
left eight to sixteen M5 spacing faults at the two pins of each north engine
whose M5 rectangles lie off the top's M5 tracks; the cause was not pursued,
since that height is not the derived one.

Layout 59a has the derived east column of 2.160 um. Its own timing ended at
+8.6 ps on the column merge of column 0 (``u_merge.g_pair[0]`` to
``u_merge.g_half[0]``, a 16-bit priority compare over 500 um of the spine
across the key builder's cluster, with 113 ps between the launch and capture
clocks under 5% on-chip variation on a 640 ps tree). Two attempts to recover
it on the same outline did not: a higher area price for repair (20 area per
period) at the tree, global and routed stages gave -46.3 ps, and at the
routed stage alone +7.4 ps. The same paths keep +36 to +90 ps in layout 59,
whose merge registers stand within a few microns of 59a's, so the difference
lies in the routing detours at the cluster, where global routing ends with
51 tracks over the reserve in 59a and 14 in 59. The east column stays at
2.592 um, 84 um2 more than derived. The merge paths' margin is a weakness
of the compact outline: it moved by up to 40 ps between layouts that differ
only in the east column.

Layout 59
---------

Layout 59 is ``make top`` at commit fbf6d0d: 32,396 cells, 3,523 um2 of
cells without fill, 19.2% SLVT, and 12.2% of the top's own area. On it
``floorplan_demand.py`` gives::

  top's own area 28,879 um2, cells 3,347.4 um2 (11.6%)
  horizontal nets across the spine: worst cut at x = 317.8 um, 806 nets
  tracks across the spine outside the pin bands: worst cut at x = 324.8 um, 716 tracks (M2 231, M4 299, M6 186)
  engine pin stubs from the spine: 1542, depth into the spine median 2.00 um, 90% within 13.48 um, longest 21.35 um
  densest 100 um of the spine: 1,103 um2, 57% of the rows of a 21.60 um spine
  west column at the spine's north edge: M3 75, M5 47, M7 9 vertical nets, 131 in all

The key builder's cluster spread along the spine's west end (57% of the
rows at its densest), and the busiest cut fell to 716 tracks outside the pin
bands, while the pin access band widened from 0.97 to 2.00 um.

.. image:: top_compact.png

The whole die, drawn from layout 59. ``top_compact_congestion.png`` is the
congestion of its placement from the spine's west end to x = 400 um, after a
global route with the flow's reserve: the key builder's cluster from 200 to
400 um is the one hot region, and the engines read as blocked on M1 to M5.

Sign-off of layout 59
---------------------

The whole sign-off of layout 59 (signoff 1.6d, 8 jobs, 29 minutes) passed
every check but ``drc``, open on its 'tool:' item, and ``record``, whose
die and core areas were still release 1.0's::

  PASS  slack        39 of 39 items passed, 165 s
  PASS  ir           2 of 2 items passed, 1055 s
  PASS  mutants      2 of 2 items passed, 1480 s
  OPEN  drc          3 of 4 items passed, 1679 s
          fail rule/M4.W.3: 22139 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
  PASS  levels       1 of 1 items passed, 0 s
  FAIL  record       15 of 17 items passed, 0 s
          fail core_area_um2: 2.2203e+05, recorded as 2.4006e+05 (within 4.8e+03)
          fail die_area_um2: 2.2203e+05, recorded as 2.4006e+05 (within 4.8e+03)

``--record`` runs of ``placement`` and ``slack``, then of ``routing`` and
``power``, on the same layout wrote the new figures to ``signoff.csv``. The
clean run of release 1.1 (run 19) repeats the whole sign-off on the same
layout with them.

=================================== ============== ==============
Figure                              Layout 57      Layout 59
=================================== ============== ==============
die area (um2)                      240,056        222,035
top's own area (um2)                46,900         28,879
cell area, sign-off (um2)           3,312.7        3,347.4
top's own cell density              7.1%           11.6%
setup slack, SS (ps)                +24.5          +39.5
hold slack, FF (ps)                 +19.4          +19.4
flat setup, func SS (ps)            +22.6          +30.5
flat hold, func FF (ps)             +15.1          +15.1
port-register spread (ps)           35.4           28.3
port registers against the mean,    32.9           41.0
worst, flat SS (ps)
IR drop, worst rail                 1.93%          1.81%
SLVT share of the top               21.7%          23.6%
M4.W.3 markers, windows checked     24,045, 504    22,139, 460
power (mW)                          1,121.4        1,122.6
=================================== ============== ==============

The project's checks on layout 59 (``make checks``) pass: flat timing,
clocks (SS insertion 619.9 to 680.0 ps, mean 639.1 ps, port registers within
41.0 ps of the mean against 44.4), scan shift through all 16 chains (1,437
to 1,440 flops) and the exit from test mode, SLVT, channels (5.67 um, no
cells) and the engines in the top's GDS. The worst port register, a result
register, is 41.0 ps from the mean (32.9 ps on layout 57), 3.4 ps inside
the limit. The cause was not traced; the result registers keep their two
clock delay buffers, and the margin is listed as a weakness.

``scripts/drc_sites.py`` places every one of the 22,139 ``M4.W.3`` markers
(11,619 on VDD pins, 10,520 on VSS) on the left or right edge of a
216 by 96 nm M4 pad of a V4 via that the engine's grid puts on an SRAM M4
supply pin (96 nm tall and 16.624 um long), on 11,200 of the 80,200 such
pads in the eight engines; none lies elsewhere.
