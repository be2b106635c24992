Citrine-PCL specification
=========================

Citrine-PCL is the packet classifier of the DPU. It takes one packet per
cycle at 1.125 GHz, builds a 128-bit key from each header vector, walks eight
decision trees in parallel, one per engine, and returns the highest-priority
matching rule 24 cycles later. The behaviour at the ports is given in the
interface document. This document gives the implementation: the levels,
pipeline, clocking, reset, test, floorplan and budgets.

Levels
------

============================ ==================================================
Item                         Name
============================ ==================================================
top level                    ``citrine_pcl``
hardened engine              ``pcl_engine``, placed as ``u_engine_0`` to ``u_engine_7``
clock                        ``clk`` at both levels
modes                        ``func`` (888.88 ps) and ``shift`` (scan shift, 10 ns)
sizing parameter             ``RULES_PER_BUCKET`` in ``pcl_pkg`` (R)
SRAM macros                  ``fakeram_256x64`` (node levels), ``fakeram_256x128`` (leaf level)
============================ ==================================================

An engine holds the root register, five node SRAMs and 2R leaf SRAMs. The
plan was R = 4, which gives 104 SRAMs in the block. The first synthesis gave
an engine of 6,978 cells at R = 4 and 7,934 at R = 6, against about 22,000
planned, so R is set to 6, the allowed value nearest the planned size (the
counts for R = 3 to 6 are in the run records). The block therefore holds
8 x 17 = 136 SRAMs, and each bucket holds six rules, 1,536 rules per engine.

Pipeline
--------

A packet's place in the pipeline is fixed by its arrival cycle, so each SRAM
is read or written by exactly one packet in any cycle and no arbitration is
needed. A configuration write is applied at the stage where its memory is
read by lookups, which gives the ordering of the interface document. Stage
*n* ends in register *n*. Where an SRAM's input pins end a stage, the SRAM is
that stage's register and its read data is seen in the next stage.

===== ======================= ==============================================================
Stage Unit                    Work
===== ======================= ==============================================================
1     ``pcl_ingress``         header, profile, tag, type and valid registered at the west edge
2     ``pcl_key_builder``     profile table read, profile write; ``pcl_config_decode`` decodes
                              and checks the command and sets the status
3     ``pcl_key_builder``     sixteen 32-to-1 byte selects and the byte mask, key register
4-6   ``pcl_broadcast``       three register stages along the spine, the last one per column
7     ``pcl_engine``          engine input register
8     ``pcl_root_step``       root register read, root write, field extraction
9     ``pcl_root_step``       child address onto the level 1 SRAM pins
10-19 ``pcl_node_level`` x 5  per level: SRAM read and field extraction (even stage), then child
                              address, configuration select, onto the next SRAM's pins (odd stage)
20    ``pcl_leaf_level``      2R leaf SRAM reads, R ``pcl_rule_compare`` units, match registers
21    ``pcl_best_select``     best of R by priority then slot, engine output register
22    ``pcl_merge``           pair merge per column (engines c and c + 4)
23    ``pcl_merge``           column merge, four to two
24    ``pcl_egress``          final merge, rule index, acknowledgement, result register
===== ======================= ==============================================================

The leaf SRAM pins are driven in stage 19. A low half is written to the
engine's holding register in stage 19, and a high half writes both SRAMs of
its slot in stage 19.

The tag, type, status and valid of each packet ride a delay line in the
spine beside it. The engine returns ``match_valid`` for lookups only.

Child-address step
~~~~~~~~~~~~~~~~~~

The step after each node read is the critical path. The even stage of a
level holds the SRAM's clock-to-output (218 ps typical, derated by 10%
because the macro has a typical view only) and the field extraction: the key
field is selected and shifted right by the offset, and the low eight bits
are registered with the format, width and base. The odd stage holds the
width mask, the 8-bit add, the leaf-pointer and empty bypass, the
configuration address select and the wire to the next SRAM (setup 50 ps,
derated alike). The base revision leaves at least 150 ps of setup slack on
the odd stage at SS after hold repair at FF, because the two-field cut of
the final revision adds a shift there.

The SRAM address pins need 50 ps of hold (derated). The configuration and
bypass legs are padded ahead of the address select, so that the
select-to-pin net stays out of hold repair.

Reset
-----

``rst_n`` clears the two flops of ``pcl_reset_sync`` through their clear
pins and is released through them. The synchronized reset is then
registered three times: once for the top logic, twice more on the spine to
the engines, whose ``rst_n`` is synchronous. The ingress valid takes the
synchronized reset directly, so that no header is taken from the first edge
after ``rst_n`` falls. The result valid and the result registers must be
cleared at that same edge, far east of the first synchronizer, so a second
``pcl_reset_sync`` beside the result logic clears them. A fourth register
after the engines' reset enables the ingress, so that no header is taken
while any stage behind it is in reset. The resulting timing is given in the
interface document.

Both synchronizers' outputs fall without a clock edge when ``rst_n`` falls,
and reach those registers and the result bank's clock-gate enable through
logic. So ``rst_n``'s fall is a timed input: it falls within 100 ps of the
mean clock arrival after a rising edge (75 ps at 1.2 GHz), and every path
from the pin through the clears to those registers meets setup at the next
edge and hold at that edge (Reset's entry, below). ``test_mode`` changes only
while ``rst_n`` is low, so that the synchronizers' outputs, low on both sides
of the change, do not fall with it. ``rst_n``'s rise stays asynchronous.

Only valid bits, control state, the root registers, the profile table and
the record of the last low half are reset. Data registers and SRAMs are not.

Reset's entry
~~~~~~~~~~~~~

The fall of ``rst_n`` reaches the D pins of the ingress valid and the top
reset register through the first synchronizer, and those of the result
valid and the 47 result registers and the enable of their clock gate
through the second, each through the flops' clear pins and clear-to-output
arcs and then through logic. The functional constraints make the fall an
input timed from the mean clock arrival, at most 100 ps after a rising edge
(75 ps at 1.2 GHz), with the timer following preset and clear arcs, so that
each of these paths is checked for setup at the next edge (edge A) and for
hold at the edge that the window counts from (edge A - 1). The rise has the
same window, in which it meets the clear pins' recovery and removal; a rise
at any other time is the asynchronous release, which the two-flop
synchronizers resolve. No path-delay bound or false path is left on
``rst_n``.

The layout stages up to detailed routing read the constraints that the
released layouts were built with (``layout.sdc`` of each top), which bound
the fall only to the clear pins. There the second synchronizer's flops
stand in the east column while its clear gate and its output gate stand
among the result logic, so that the fall crossed the east of the die twice
and missed edge A by up to 507 ps at 1.125 GHz and 580 ps at 1.2 GHz on the
released layouts (run 26). The reset ECO (``flow/eco_reset.tcl``) follows
detailed routing on each top. It moves the second synchronizer's flops,
their ties and the gate between them to its clear gate, on the nearest
ungated leaf of the clock tree whose registers stand within 20 ps of the
mean arrival (``reset_leaf_window``; the nearest leaf alone stood 61 ps
early on the base top of run 27); takes out the repeaters that the move makes
local, and those on ``rst_n``; gives ``rst_n`` three strong repeaters from
its input buffer to the synchronizer's gates; and repairs the setup of the
cells on the reset's paths with every other cell and wire held. It also
gives each result register an AND of its D value with the synchronizer's
output, beside the register, and ties to 1 the synchronizer's input of each
gate in the result logic whose cone reaches only those registers. Every
result register's value is 0 without a result, so each register's input is
the same function, which the sign-off's equivalence proves, and the fall
reaches the bank through one gate in place of the result logic: through
that logic it missed edge A by 20 to 40 ps at 1.125 GHz with the
synchronizer moved, and by 70 to 130 ps at 1.2 GHz, where the tag gates
stand by their data 180 um west of the bank. At 1.2 GHz the ECO also
repairs hold with a margin of 15 ps, since a rise at the start of the
window reached the first synchronizer 1.4 ps inside its removal limit at
FF at the sign-off of a layout made without it (run 26). At 1.125 GHz the
margin is 35 ps: the final engine of the write permit is clocked 14.8 ps
before the base engine, which moves the final top's mean arrival with the
engines flat by 13 ps, and the removal that the top's own sign-off held at
+7.4 ps fell to -11.8 ps flat (run 27). The final tops are made from these
layouts and keep the change.

The worst of the five groups (result valid, result registers, gate enable,
ingress valid, top reset register) in ``check-reset-entry``, on each top's
sign-off netlist and parasitics: before the ECO on the layouts released
before release 1.4 (run 26), and after it on the shipped layouts, those of
release 1.5 at 1.125 GHz (run 27) and of release 1.7 at 1.2 GHz (run 29):

========================== ================ ================ ==================
Top                        Before the ECO,  Shipped,         Shipped,
                           setup at edge A  setup at edge A  hold at edge A - 1
========================== ================ ================ ==================
``citrine_pcl``            -506.8 ps        +46.8 ps         +186.9 ps
``citrine_pcl_final``      -507.2 ps        +46.8 ps         +186.4 ps
``citrine_pcl_1200``       -579.3 ps        +37.2 ps         +150.9 ps
``citrine_pcl_final_1200`` -580.0 ps        +36.1 ps         +150.4 ps
========================== ================ ================ ==================

Clock gating and test
---------------------

Register banks that follow a valid (key, node, match and result registers,
and the tag line) are clock gated through ``pcl_clock_gate``, which is the
kit's ``ICGx1_ASAP7_75t_R``, with ``scan_en`` on its test enable. The key
banks carry configuration words too, so they are enabled by a lookup or a
configuration write in the stage before.

Every flip-flop is a scan flop except the synchronizer flops and each
engine's two write-permit flops. While ``test_mode`` is high, the internal
reset follows ``rst_n`` and the synchronizer is held clear. ``scan_en``
forces every SRAM's chip enable low in the SRAM wrappers.

While ``scan_en`` is high the pipeline registers load or shift whatever
reaches them, and an engine takes a reset three edges after the top does,
so a write in flight could reach its SRAM with a word that shifting left
behind. Each engine therefore passes its SRAM writes through a write
permit. An edge with ``scan_en`` high clears it, and it is set again at the
second of two successive edges that sample the engine's reset low. By then
every valid bit in the engine is clear and the top's column registers
carry no write, because ``rst_n`` is low when shifting ends and the top
reset register takes it at the next edge. The permit's flops stay out of the chains, so
that shifting can never set them. Each engine has 8 chains, balanced within one flop. The
top has 16 chains, balanced within 5%. Chain *k* (column *c* = *k* / 4,
*j* = *k* mod 4) starts at ``scan_in[k]`` on the west edge, passes a share of
the top's own flops, then engine *c* chains 2\ *j* and 2\ *j* + 1, then engine
*c* + 4 chains 2\ *j* and 2\ *j* + 1, then a second share of the top's flops,
and ends at ``scan_out[k]`` on the east edge. Each chain ends on a flop of the
east column, so that the path to ``scan_out`` is short in every mode. The
speed grade's chains end on its result bank instead (Speed grade).

Clock
-----

There is one clock, ``clk``, at both levels. In ``func`` it runs at
1.125 GHz (888.88 ps) and is timed at SS (0.63 V, 100 C) for setup and at
FF for hold, with 30 ps of setup and 8 ps of hold uncertainty and 5% on-chip
variation on cells and nets. The SRAMs have a typical view only, so their
instances are derated by 10%. In ``shift`` it runs at 100 MHz with
``scan_en`` high.

The SRAM clock pins hang on the register tree, not on a tree of their own,
so that the SRAMs and the registers that drive their address pins are
clocked alike. The top's tree is balanced to the engines' internal insertion
delay, which the engine's timing views carry.

Clock plan
~~~~~~~~~~

``clk`` enters the top from the north edge in the channel between engines 1
and 2. The port budgets count from the mean clock arrival over every
register of the block, so the plan is stated against that mean. The figures
are those of the routed base top of run 17 (layout 59), timed flat with
both levels' own parasitics (``check-clocks-top``), and the engines' clock
pins in the top's own timing.

=============================================== ============== ==============
Figure                                          SS             FF
=============================================== ============== ==============
mean arrival over all registers                 639.1 ps       398.0 ps
register arrivals, all levels                   619.9 to 680.0 381.7 to 423.5
``clk`` to each engine's clock pin              409.1 to 419.4 not measured
port registers against the mean, worst          41.0 (result)  25.5 (result)
port-register spread at the top's sign-off      28.3 ps        n/a
=============================================== ============== ==============

Layout 57 had the mean at 643.0 ps and the engines' clock pins at 411.7 to
418.6 ps (run 12). The entry keeps its place against every engine in the
smaller outline, so each engine's distance from it is unchanged.

The result registers take their clock one buffer after the tree, through
their clock gate's input, because their data comes from the column merges
across half the die while their outputs keep about 200 ps of slack to the
ports. They must stay within 5% of the period (44.4 ps) of the mean, the
sign-off's limit for registers on port paths. Three buffers put them at
+58 ps, over it (run 12), and on the engine of the write permit two put
them at +55.7 ps from the mean with the engines flat (run 27). The tree
step still places two, so that the top's repair sees the layout it was
tuned on, and the reset ECO takes the one nearest the gate out of the
routed layout (``result_clock_trim``), which leaves them within 30.6 ps.
Each engine's insertion depends only on the engine's own layout. The
final engine's was within 6 ps of the base's (run 11); with the write
permit it is 14.8 ps earlier on the registers' mean at SS (230.1 against
244.9 ps, run 27), which the reset ECO's hold margin covers (Reset's
entry).

Each figure is held by a check. The top's timing sign-off holds the port
registers' spread (``port_skew``, at most 44.4 ps, 28.3 ps on layout 59
and 17.4 ps on the base top of run 27) and
the clock-pin slew. ``check-clocks-top`` measures the insertion per corner
with the engines flat and holds every port register within the same limit.
``check-clocks-engine`` reports the engine's own insertion and skew. The
flat timing check holds setup and hold across both levels on the routed
clock tree.

Budgets
-------

============================= ==================================================
Item                          Budget
============================= ==================================================
period (func)                 888.88 ps
setup uncertainty             30 ps
hold uncertainty              8 ps
header input delay            400 ps
result output delay           355 ps
latency                       24 cycles (26 allowed)
throughput                    one packet per cycle, 1.125 G lookups/s
cells                         engine about 8,000 and top about 9,000 at synthesis (7,713 and 8,926 in run 01 and the base top's synthesis), corrected from the customer's 22,000 and 13,000
SLVT                          at most 35% of cells at each level
static IR drop at TT          top 2.5%, engine 0.5%
child-address setup slack     base: at least 150 ps at SS after hold repair; final: positive
============================= ==================================================

The engine's port budgets are the project's own. Its inputs come straight
from the spine registers of stage 6 beside its south edge, and its outputs
go to the pair merge of stage 22 in the spine. An input may arrive 180 ps
after the mean clock arrival: the spine register's clock-to-output at SS
(about 60 ps), a driver (about 25 ps), up to 150 um of wire (about 45 ps)
and 50 ps for skew between the levels. An output must arrive 450 ps before
the next edge, which leaves the top the rest of the cycle for the 16-bit
priority compare and select of the pair merge and the wire into the spine.
The minimum input delay is 20 ps, a spine register's clock-to-output at FF.
In shift mode the budgets are 4 ns, 40% of the period.

The latency of 24 cycles leaves two of the 26 that the packet pipeline
allows. They are held for a transport stage on the broadcast or the merge,
should placement show that one is needed.

The SRAM read stage has 888.88 - 30 = 859 ps before setup uncertainty. The
clock-to-output of a node SRAM is 218 ps typical, 240 ps derated, which
leaves about 590 ps for the field extraction and the register setup. The
odd stage holds the mask, an 8-bit add, two 2-to-1 selects and the wire to
the next SRAM, whose setup is 55 ps derated. The base revision must leave at
least 150 ps of this stage unused.

Floorplan
---------

The top is a rectangle of 1,142.154 by 194.40 um from release 1.1 (222,035
um2). The eight engines stand in
two rows of four: engines 0 to 3 in the north row from west to east, placed
as drawn (R0), and engines 4 to 7 in the south row, mirrored about the x
axis (MX). Every engine's port edge therefore faces a horizontal spine
between the rows, which holds the key builder, the broadcast registers, the
tag line and the pair merges. Data flows west to east along the spine. The
header bus is spread along the west edge, and a narrow west column carries
its wires into the spine. The key builder and the configuration decoder
stand at the west end of the spine, because a west column holding them as
well needed 2,652 nets across its edge against 1,120 routing tracks. A
narrow east column holds the result registers, with the result bus on the
east edge. Channels between neighbouring engines are 5.67 um wide, within
the 10 um allowed. They have no placement rows, so they hold no cells.

``clk`` and ``rst_n`` enter from the north edge, in the channel between
engines 1 and 2, run down it as wires, and the first reset synchronizer
stands at its mouth in the middle of the spine. From the west edge the
clock tree reached 600 to 890 ps of insertion, against 361 to 631 ps from
the middle, and the synchronized reset could not reach both ends of the
spine within a cycle. The layout stages put the second synchronizer's flops
beside the result register in the east column; the reset ECO moves them to
its clear and output gates among the result logic (Reset's entry).

Top outline
~~~~~~~~~~~

The engines fix most of the outline: two engine heights (2 x 86.40 um) and
four engine widths with three channels. The spine's height and the two
columns' widths are the top's own, and each is derived from its demand as
measured on the routed base top of release 1.0 (layout 57, 1,195.02 by
200.88 um) by ``scripts/floorplan_demand.py``. Global routing may fill 80%
of the free tracks (the flow reserves 20% of each layer's capacity), and
the top's cells are placed at a density of 50%. Both are the flow's own
settings.

The spine carries every horizontal wire between the west end and the
engines. Its busiest vertical cut lies 240 to 245 um from its west end, in
the cluster of the key builder and the first broadcast stages, where layout
57 has 839 nets across it:

==================================== ======
Nets across the busiest cut          Count
==================================== ======
key builder and key broadcast        583
pair-merge results                   37
tag line                             31
clock tree                           23
scan                                 15
configuration                        14
pair-merge inputs                    10
reset                                5
other (buffered and unnamed)         121
==================================== ======

Most of these nets begin and end within the cluster, so the cut measures
its own wiring rather than traffic passing through. The engines' pins are
on M5 at their edges, and the top's wires reach them on M5 and turn onto M4
or M6 a median 0.97 um inside the spine. That band along each engine row is
counted as pin access. Outside the two bands the busiest cut takes 871
horizontal tracks (297 on M2, 351 on M4 and 223 on M6). Across the spine's
height the free tracks are 22.2 a um on M2 (less the follow-pin rails),
20.8 on M4 and 13.1 on M6 (less the M6 supply straps), 56.1 a um in all.
The routing demand is therefore 871 / (0.8 x 56.1) + 2 x 0.97 = 21.3 um. At
that height M4 and M6 alone cannot carry the cut at 80%, so M2 must take
the rest, between the cluster's cells.

The cells ask less. The rows stop 1.08 um short of each engine row, and the
west 300 um of the spine hold 1,978 um2 of cells (key builder, broadcast,
configuration decoder and their buffers), which take 13.2 um of rows at 50%,
15.3 um with the halo. In layout 57 the placer packed that cluster into
100 um (1,499 um2), which would fill 77% of a 21.60 um spine's rows, so the
cluster must spread along the spine's west end in the smaller outline.

The die's height must be a multiple of the row height and the M4 pitch
(2.16 um), so the spine is 21.60 um, down from 28.08, and it is held by the
routing of the key builder's cluster.

The west column carries the 295 header and test inputs, spread along the
west edge on M4, into the spine. In layout 57, 133 nets cross each of the
spine's edges inside the column on M3, M5 and M7, whose free vertical
tracks are 60.1 a um, so the escape takes 133 / (0.8 x 60.1) = 2.8 um. The
column's cells (the ingress registers nearest their pins and the inputs'
hold buffers, 89.8 um2) take 0.9 um over the die's height at 50%, and the
rows stop 1.08 um short of the engines. The engines stand on the 0.432 um
grid that puts their M5 pins on the top's tracks, so the column is 4.752 um
(11 steps of the grid), down from 40.176, and it is held by the header
escape. The top's wires on M1 to M5 are kept out of the engines but for the
0.30 um band along each port edge, so the escape has the column alone.

The east column holds the result registers and the second reset
synchronizer, 20.8 um2 in layout 57. Its rows beside the engines are too
short for a flop, so these cells stand in the spine's 19.44 um of rows at
its east end, which takes 2.14 um at 50%. The 64 result and scan pins stand
across the spine's end over 36.3 um, so 26 of them lie beside the engine
rows and their escape takes 26 / (0.8 x 60.1) = 0.5 um, over the same
width. The column's demand is therefore 2.14 um, 2.160 um once the die's
width is rounded up to the placement site (0.054 um), and it is held by the
result registers.

The column is built at 2.592 um, 0.43 um (84 um2) above that demand. Built
at 2.160 um, the top's own timing ended at +8.6 ps on the column merge of
column 0, a 16-bit priority compare over 500 um of the spine that crosses
the key builder's cluster, where the spine has 0.26 um of routing margin.
At 2.592 um the same paths keep +36 ps and more, with the merge registers
placed alike, so the cause lies in the routing detours at the cluster, not
in the east column. Run 17 gives both layouts and lists that margin as a
weakness of the compact outline.

=============================== ==================== ====================
Figure                          Release 1.0          Release 1.1
=============================== ==================== ====================
outline (um)                    1,195.02 x 200.88    1,142.154 x 194.40
die area                        240,056 um2          222,035 um2
spine height                    28.08 um             21.60 um
west column                     40.176 um            4.752 um
east column                     20.034 um            2.592 um
top's own area (die less        46,900 um2           28,879 um2
engines)
top's own cell density          7.1% (layout 57)     11.6% (layout 59)
=============================== ==================== ====================

``scripts/floorplan_demand.py`` prints each of these figures and the sizes
that follow from them. Run 17 records the outlines that were placed and
routed around this one, among them a spine of 19.44 um whose global route
overflowed at the key builder in one placement and not in another.

The top grew from the planned 1,030 um because each engine carries 17
SRAMs at R = 6.

An engine is 279.45 by 86.40 um, with all its ports on its own south edge,
inputs toward the west end and outputs toward the east end. Its 17 SRAMs
stand upright in one row against the north edge, flush with the core
boundary. From west to east there are three node columns (levels 1 and 2
stacked, levels 3 and 4 stacked, level 5) and six leaf pairs. The SRAM pins
are on the macro's west edge, so a leaf pair is one SRAM mirrored (MY) and
one as drawn, their pin edges facing each other across a channel that holds
that slot's comparator. Each node column has its level logic and that
level's copy of the key pipeline in the channel on its pin side, and the key
passes east from column to column. A band along the south edge holds only
the input registers, the configuration sideband, the best-of-R select and
the output registers.

The 15 SRAM columns take 15 x 16.72 = 251 um of the engine's width, and the
SRAMs take 5 x 702 + 12 x 1,404 = 20,360 um2 of its area. Utilization is
standard-cell area (logic, scan, clock tree, buffers and taps, without fill
or decap) over the core area less the macro footprints. The base engine
routes at about 51% in its outline, and the final engine must route in the
same outline at no more than 56%.

The outline is derived from the routed base engine. The height is the 84 um
leaf SRAM and a 2.4 um band, 86.40 um, a multiple of both the
row height (0.27 um) and the M4 pitch, so that the SRAMs flush with the north
edge keep their pins on track. The SRAMs take 20,365 um2. A first outline of
284.58 um routed 1,904.5 um2 of cells at 45.1%, which gives a width of
(1,904.5 / 0.51 + 20,365) / 86.40 = 278.9 um for 51%. The narrower outline
added 2 to 4% of hold buffers, so the width is 5,175 sites, 279.45 um, where
the engine routed at 51.6% (1,948.7 um2, run 05), at 51.1% (1,929.5 um2)
from run 06 to run 26, and routes at 51.8% (1,957.0 um2) with the write
permit (run 27). The final revision's area is derived under
Final revision. The width comes out of the
node channels, now 3.24, 2.97 and 2.70 um, while the leaf channels keep
3.13 um because they hold the routing hot spots.

Power
-----

The engine's grid has the M1 and M2 follow-pin rails, M5 straps that cross
the SRAMs' M4 supply stripes, and M6 straps that are the engine's supply
pins. The top adds M7 straps over the engines and the top logic, and an M8
and M9 mesh over the whole die. The top is fed as by flip-chip bumps: each
rail has its own 50 um grid, the VDD and VSS grids offset by 25 um in x and
y, and each bump feeds the M9 straps under its 16 um pad. The two grids
together are centred on the die with every pad wholly on it, VSS west of
and above VDD, which gives 92 bumps a rail on the release 1.1 outline. Kept
at the corner origin of release 1.0, the grids left the west end of engines
0 and 4 57.7 um from a VSS bump on the smaller die (design review case C1).

The SRAMs draw 3 mW for each active 256x64 and 5 mW for each 256x128, which
is 8 x (5 x 3 + 12 x 5) = 600 mW. Over the engines' SRAM rows, about
8 x 270 x 90 um = 0.19 mm2, that is about 3 W/mm2, and each engine as
built draws 137.7 mW in the sign-off's power analysis, 1.1 W in all. The
static drop at TT is budgeted at 2.5% for the top and 0.5% inside an
engine, 3% together.

M7 to M9 have about 0.4 ohm a square, so the mesh is sized by its metal
share. M8 and M9 carry straps of 1.6 um (the deck allows at most 2 um)
every 5.4 um for each rail, VDD and VSS alternating 1.1 um apart. Each
layer is then 59% supply metal, and each 16 um bump pad covers three straps
of its rail. M7 has a 0.544 um strap every 10.8 um for each rail over the
top logic, where it also routes signals, and every 2.7 um over the engines.
The drop analysis draws an engine's current through the middle of its M6
pins, so the M7 straps there must lie close to every point of the pins.
With one M8 and M9 strap every 50 um for each rail the top's drop was
22.4% (run 08), with the dense M8 and M9 alone it was 3.35% (run 09), and
with the dense M7 over the engines as well it was 1.93% on VDD and 1.73% on
VSS (run 09). On the release 1.1 outline it is 1.81% on VDD and 1.76% on VSS
(run 17).

Routing
-------

Engines route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only.

The engine keeps its own wires off its port edge. While the engine is
routed, M4 and M6 are blocked along the south edge up to 0.30 um, and M5 is
blocked there except in a column over each pin, so that the top reaches
every engine pin from outside. The engine's abstract is written with
obstructions the size of each pin's own wire, because at the default size
neighbouring pins merged into one obstruction and the top could not reach
them. No pin rectangle is repeated among the obstructions, since a routing
check reads such a copy under the top's wire as a blockage of another net.
The abstract carries no via cuts, and eight pins are reached from inside
the engine through a V4 within the pin. The top therefore places no V4 or
V5 inside an engine and brings its wires to the M5 pins from the spine.
Its wires on M1 to M5 also stay out of the engines but for the 0.30 um band
along each port edge. The abstract leaves gaps among the engine's own wires
near its other edges, and a top routed through them conflicts with another
engine layout in the same outline (design review case C10).

Final revision
--------------

The final revision adds the two-field cut of the interface document to the
root step and the five node levels, and the check of its node word to the
top's configuration decoder. It is built as a change to the frozen base. The
RTL, model and testbench changes are patches under ``eco/`` that make
applies to a copy under ``build/final``. The engine is placed and routed
again in the base outline with the base pins, and the top's decoder change
is made on the routed top.

Child-address step
~~~~~~~~~~~~~~~~~~

The even stage selects the second field beside the first field's select,
from the same key register, and takes the byte of it that ``offset2`` names.
That byte is registered as the second cut, together with ``width2``, which
is forced to 0 unless the format is 3. A single-field cut then acts the same
whatever its bits [33:22] hold.

The odd stage masks both cuts by their widths, shifts the first cut left
by ``width2`` (0 to 8) and ORs in the second, and adds the result to the
base. The shift comes before the add, so it lengthens the critical path by
four 2-to-1 multiplexer levels (a shift of 0 to 8) and an OR. ``take_cut``
is set by format 2 or 3. The leaf-pointer and empty bypass and the
configuration address select are unchanged.

The root register widens from 22 to 34 bits, of which the three that hold
the low bits of ``offset2`` are never read, so synthesis drops them.

Configuration decoder
~~~~~~~~~~~~~~~~~~~~~

The top's node-word check gains the format 3 branch of the interface
document: ``field2`` above 5, ``width2`` above 8, the widths' 5-bit sum
above 8, ``offset2`` off a byte, and bits [63:34]. The base branch stays as
it is for formats 0 to 2. The trial synthesis adds 14 cells to the top for
it (run 10), ahead of the status register. That cycle has little slack,
because the change's cones run from the header registers at the west end to
the decoder, and across the spine to the result line's status bit in the
east column. At 888.88 ps they ended at +7.5 ps in the flow's own timing in
the ECO on layout 57 (run 15), and at +71.3 ps on layout 59 only after a
second repair on their routed wires (run 18).

Area
~~~~

The routed base engine holds 1,929.5 um2 of cells in the outline's 3,779.5
um2 of free area (51.1%), so the 56% allowed leaves 187 um2. Scan flops,
buffering and hold repair grew the base from 1,191.3 um2 at synthesis to
that routed area, 1.62 times, or 1.48 times without the taps, which the
outline fixes. With the write permit the engine routes 1,957.0 um2 (51.8%,
run 27).

The trial synthesis of the final engine with a free ``offset2`` added 145.0
um2 (run 10), which predicts 56.6% to 57.3% routed. A second field select
of one byte synthesizes to 13.0 um2 with its register against 17.6 um2 for
a free shift, so the interface restricts ``offset2`` to multiples of 8. The
trial synthesis then adds 112.3 um2 and 81 registers, which predicts 55.4%
to 55.9%. Moving the first cut's shift and the OR into the even stage would
remove the 12 registers a step, but the even stage has 70.8 ps of setup
slack at level 5 in the routed base, less than that logic takes.

Placed in the base floorplan, the final engine reads 48.0% against the
base's 46.4% at the same stage, and 54.2% against 50.4% after the clock
tree and global route, and routed at 54.2% (run 11), 1.8 points under the
56% allowed; with the write permit it routes at 54.7% (run 27).

Timing
~~~~~~

The engine's constraints keep the base's 150 ps reserve on the child
address, so the final revision is held to it too, although it needs only
positive slack there. At global route the final engine has 42.0 ps beyond
the reserve on the node levels, against 45.7 ps for the base at the same
stage, and 18.3 ps routed (run 11). Its worst child-address path now starts
at the root step's ``width_even`` and runs through the shift into the level
1 address. The final engine's whole sign-off has +29.1 ps of setup and
+9.4 ps of hold (run 13).

Speed grade
-----------

The speed grade runs the base revision at 1.2 GHz (833.33 ps), which gives
1.2 G lookups/s from the same frozen RTL, testbench, SRAMs, pins and
outlines. It is built as two levels of its own, ``pcl_engine_1200`` and
``citrine_pcl_1200``, beside the released ones, which stay as they are. Each
has its own constraints (``constraints/pcl_engine_1200``,
``constraints/citrine_pcl_1200``), layout settings and sign-off
configuration.

The levels shipped in release 1.7 have the engines' write permit: the
grade engine of run 28, and the grade top, the final engine and the final
top at 1.2 GHz of run 29. The grade top's repairs put no buffers against crosstalk where no
timing aim asks for them (``top_noise_cures``): at the global route those
buffers were about 9,500 on 8,500 nets of the spine, chains of them on the
long merge, profile and result nets, and the global route's repair ended
84 to 211 ps short on every layout with the permit's engines (run 28),
while without them it closes
at its sign-off. Its reset ECO then repairs the slew of the
nets behind the case-analysis ports (``case_net_slews``), which the
timer does not see; one of them broke its slew limit without those buffers.
Before the reset ECO, a hold ECO repairs the header inputs against the port
budgets as they count with the engines flat (``flow/eco_hold.tcl``, run 29):
with the engines' registers in the mean clock arrival the budgets count
from a register clocked earlier at FF than the one of the top's own
timing, and the header registers, at the spine's west end, are clocked
late, so on run 28's layout the header inputs missed hold at FF by 0.5 ps
with the engines flat where the top's sign-off kept +12.3 ps. The ECO puts
hold buffers beside the header registers (283 on the shipped layout),
holding 15 ps over the flat budgets' early bound and 20 ps of setup; with the engines flat the header inputs
then keep +18.2 ps of hold at FF and +19.6 ps of setup at SS, and at the
top's own sign-off, whose budgets count from a register clocked later at
SS, +5.8 ps of setup, the top's worst path. Where the figures below
name layouts 72 and 88 or runs 20 to 26, they are those of release 1.4's
levels and were not taken again on run 28's or run 29's.

Only the period and the bounds that follow from it change:

============================================ =============== ===============
Item                                         1.125 GHz       1.2 GHz
============================================ =============== ===============
period (func)                                888.88 ps       833.33 ps
SRAM address pins (``set_max_delay``)        738.88 ps       683.33 ps
``rst_n``'s fall after the mean arrival      100 ps          75 ps
test ports, 40% of the period                355.552 ps      333.332 ps
port registers, 5% of the period             44.4 ps         41.7 ps
SRAM analysis power, 256x64 and 256x128      3.0 and 5.0 mW  3.2 and 5.34 mW
============================================ =============== ===============

The header input delay (400 ps), the result output delay (355 ps), the
uncertainties, SLVT at most 35%, and the drop
budgets of 0.5% in an engine and 2.5% in the top are unchanged. The shift
mode is unchanged, so both grade levels use the base constraints of that
mode.

Budget at 833.33 ps
~~~~~~~~~~~~~~~~~~~

The table gives each path class's slack on the released layouts (layouts
59 and the base engine of run 07) timed flat at 833.33 ps with both levels'
sign-off parasitics, then the same with the grade's engine in the released
top (run 20), and on the grade's own top, layout 88 of run 22 (``make
flat-report-grade``). Each class is its worst endpoint at SS.

================================ ============= ============== =============
Path class                       Released      Grade engine   Grade
================================ ============= ============== =============
inside an engine (leaf compare)  -25.0 ps      +34.2 ps       +34.2 ps
engine to pair merge             -4.8 ps       +29.8 ps       +45.9 ps
pair merge to column merge       +22.5 ps      +22.5 ps       +18.5 ps
column merge to result           +1.6 ps       +1.6 ps        +56.1 ps
header to ingress                +11.8 ps      -25.5 ps       +27.9 ps
key builder                      +42.1 ps      +42.1 ps       +20.2 ps
reset pin to first synchronizer  +31.2 ps      +31.2 ps       +10.7 ps
result outputs (355 ps)          n/a           n/a            +34.3 ps
second synchronizer to result    n/a           n/a            +366.6 ps
test outputs (40%)               n/a           n/a            +77.8 ps
================================ ============= ============== =============

The last three rows are flat too; on run 20's layout, with the result
registers at their pins, the second synchronizer kept +582.6 ps and the
test outputs +58.2 ps at the sign-off. The thinnest class on layout 88 is
the reset pin to the first synchronizer, which keeps +10.7 ps of its
160 ps bound, so flat setup meets the 10 ps asked by 0.6 ps. These classes
are those of the layout stages' constraints, in which the reset is bounded
only from its pin to the synchronizers' clear pins; the reset's fall is
timed to its registers since release 1.4 (Reset's entry).

The gains come from these changes, each given below: the engine is
synthesized and repaired for the new period (the leaf compare and the
engine's outputs); the header registers stand at the spine's west end
(header to ingress); the merge banks stand at fixed places and their
clock gates share one branch of the tree (engine to pair merge); the
result registers stand in a bank where the column merges meet (column
merge to result, +54.5 ps, with no late clock); and the routed repair
reads the port budgets on extracted wires (header to ingress). The
pair-to-column class loses 4.0 ps. The key builder's clock-gate enables,
which the header data registers reach over 350 um from the spine's west
end, and the reset pin's 160 ps bound lose 22 and 20 ps; both move by as
much between layouts (run 22). With the grade's engine in the released top
the header class loses 37.3 ps: 13.2 ps from the mean arrival that the
header budget counts from, which moves with the engine's later registers,
2.1 ps of variation, and 21.9 ps from the flat script's choice of reference
register (Clock plan at 1.2 GHz, run 25).

The child-address step keeps its 150 ps reserve: the address pins are held
to 683.33 ps, so the reserve is the slack against that bound plus 150 ps.
The leaf SRAM's clock-to-output (218 ps typical, 240 ps derated) feeds the
rule compare, which is the engine's worst class.

Multi-input switching
~~~~~~~~~~~~~~~~~~~~~

The released layouts had +30.5 ps of flat setup against +52.8 ps at the
engine's own sign-off, and the flat worst path lay inside every engine:
``g_level[5].u_level.key_out[51]`` to ``u_leaf.hit_out[5]``, +30.5 ps in all
eight. The gap is not a context effect. Timed alone, with its own
constraints and parasitics, the engine gives the same +30.5 ps in the layout
tool's timer and +52.8 ps in the sign-off's timer. The clock terms of the
path agree (24.1 ps of launch after capture once common-path pessimism is
removed, in both). The data path differs mostly on two gates of the
compare, an ``AO32x1`` (99.1 ps against 88.2 ps) and an ``OA332x2``
(99.3 ps against 85.1 ps), 25.1 ps together, of which the other stages give
back 2.8 ps. Where two inputs of a gate switch together, the layout tool's
timer adds a delay for multi-input switching (10.4 ps on the ``AO32x1``
input ``A2``), and the sign-off's timer does not.

The project's flat check runs in the layout tool's timer, as does the
engine's flow, whose own timing showed +15.0 ps on the same path. The
grade therefore sets the engine's repair target in that timer. The grade
must keep 10 ps of flat setup at SS. On the released engine the flow's own
timing read 15.5 ps below the flat figure on the same path, so a target of
10 ps would do; the repair aims at 15 ps to keep 5 ps against the difference
between the flow's extraction and the sign-off's. Flat
timing of the grade's engine in the released top gives +34.2 ps inside the
engines, and its own sign-off gives +37.9 ps.

Engine
~~~~~~

``pcl_engine_1200`` is synthesized for 833.33 ps and laid out in the base
engine's floorplan, read from the base engine's grid database, with every
pin where the base engine has it (``[frozen]`` pins, pin order and outline
against the base engine, and ``make compare-engines-grade``). Synthesis
mixes the three Vt flavors, and the repair changes a cell's Vt before it
upsizes it, so that area stays within the cap. The final revision adds
119.0 um2 of cells, 3.15 points of the 3,779.5 um2 free, so a base engine
at or below 52.85% leaves a final engine of the same grade within 56%. The
plan's cap of 52.9% rounds that up. The grade routes at 51.8%.

============================== ============== ==============
Figure                         Base (run 07)  Grade (run 20)
============================== ============== ==============
routed utilization             51.1%          51.8%
SLVT share (``check-slvt``)    7.6%           11.0%
setup at sign-off              +52.8 ps       +37.9 ps
hold at sign-off               +15.1 ps       +10.8 ps
child-address reserve, node    204.6 ps       179.6 ps
child-address reserve, leaf    214.0 ps       206.5 ps
clock insertion (mean)         249.0 ps       264.4 ps
============================== ============== ==============

The child-address reserves are 150 ps plus the flow's slack against the
address bound at SS after hold repair. The final revision's shift took
36.3 ps of the node reserve at 1.125 GHz, which would leave 143.3 ps on
the grade: positive, as the final revision needs, but short of the 150 ps
bound that the final engine's constraints keep from the base's, which its
speed grade will therefore time against the period alone. The grade's clock insertion is
15.4 ps later than the base's, with the same tree settings. It was not held
to the base's: the top's tree is built again on the grade engine's timing
views, which carry the later insertion, and balances the top to it. It
overshoots (Clock plan at 1.2 GHz below).

Top
~~~

``citrine_pcl_1200`` is laid out in release 1.1's outline, grid and bump
plan, with the top's pins, pin order and outline held to the base top's by
``[frozen]``, and the grade engine's abstract and timing views. It is
built by the base top's scripts, which take the grade's steps only where
its layout settings name them, so that the base top rebuilds byte for
byte. The grade's settings add the following, each for a cause found on
the grade's earlier layouts (runs 20 and 22):

- The header registers stand at the spine's west end, at their pins'
  height where the spine allows. The tag line had drawn the 16 tag
  registers 400 um into the spine (x = 410 to 630 um), so the header input,
  which has 433 ps after its 400 ps budget, spent 440 ps on repeaters. At
  the clock tree stage this took the top's worst setup from -76.7 ps to
  +28.2 ps.
- The header valid's register, which takes its pin through one gate with
  the accept enable and the reset synchronizer's output, stands with that
  gate at x = 250 um. Left to the placer it stood 440 to 470 um from its
  pin, 2.5 ps short of the header budget (run 22, layout 78); at the west
  end with its gate it missed the 520 ps bound from the reset synchronizer
  at x = 575 um by 174 and 200 ps (layouts 82 and 84). At 250 um it passes
  on layouts 85, 87 and 88 but missed that bound by 154 ps on layout 86, whose
  west column merge stood 28 um further west, so the position holds
  little margin.
- Each merge bank's registers and clock gate stand in a block of four rows
  at the output pins of its engines, fixed while the logic around them is
  placed. The placer had spread each bank over up to 280 um of the spine,
  with part of pair bank 0 next to the column merge and 250 um from its
  engines. The pair banks stand at their engine columns' outputs, the east
  half's column merge beside pair bank 3, and the west half's column merge
  at x = 652 um.
- The result registers stand in such a bank at x = 902 um, where the two
  halves' column merges meet, and not in the east column at their pins.
  At the pins they needed their clock two buffers late to meet the
  490 um from the west half's column merge, which put them 58.3 ps after
  the mean with the engines flat, over the port registers' limit (run 20).
  In the bank they take the merge branch's clock with no delay, and their
  outputs keep the rest of the output budget for the 240 um to their pins.
  The east column keeps the result reset synchronizer. The scan chains end
  on result registers in the bank (all 16 on layout 88), not in the east
  column, and the flow's check holds each chain's last flop east of
  x = 850 um; their paths to ``scan_out`` run 240 um.
- The merge banks' outputs run on M6 and M7, so that their delay does not
  follow the detours at the key builder's cluster.
- The clock gates of the pair, column and result banks, the pair valid
  registers and the result valid hang on one buffer, which the tree
  balances as a sink with the time behind it. Launch and capture of the
  merge paths then share the tree down to that buffer, about 370 ps of
  the 690 ps to the registers: the column-to-result path's pessimism removal grew from
  16.8 ps on layout 59 to 44.3 ps (run 20).
- The routed repair reads the port budgets again on extracted wires before
  it repairs. Read on unextracted wires, the mean-arrival register was one
  whose extracted arrival is 15 ps from the mean, so the repair padded the
  header inputs for hold against a reference 12 ps earlier than the
  sign-off's at FF, and they missed setup by 12.4 ps at the sign-off.
- After the routed repair, one repeater of the scan enable's tree
  (``rebuffer137``) is mirrored in its row and its two nets are routed
  again. The router had reached the repeater's input by an M1 stub between
  two V1 cuts over the cell's contact, which the sign-off's ``drc`` flagged
  under the kit's rule on contact and M1 widths (V0.M1.AUX.3, one marker on
  layout 85) and the router's own check did not. Mirrored, the pin is
  reached from its other side, and layout 88 keeps only the markers of the
  'tool:' item. The step is named by cell, so a layout that changes the
  repair's cells must be checked again by the sign-off's ``drc``.

The check that stops global routing at an overflow of a gcell's whole
capacity counted a fraction of a track: it now takes the whole capacity as
the least whole number of tracks that the reserve rounds down to the
reported capacity.

The margin of the merge classes still moves with the layout. Rebuilt with
a placement density of 0.51 in place of 0.50 (run 22, layouts 85 and 87),
the column merge to result moves by 7.4 ps, but the pair merge to column
merge moves by 14.5 ps (+18.5 to +33.0 ps flat), over the 10 ps asked, and
the density-0.51 twin misses flat hold at FF by 11.4 ps on a header input.
On the worst pair-to-column endpoint the two layouts' clock terms agree
within 2 ps after pessimism removal, and the data path from pair bank 0
differs by 40 ps through the same six repeaters and the same logic, sized
and placed apart. The banks and their clock branch are fixed; the repair's
buffering of the long nets between them is not. Where one path fails by
far, the repair stops on it and leaves strings of ``BUFx2`` repeaters
20 to 30 um apart on other long nets, so that a layout that misses on one
path misses on many (layouts 80 to 84 and 86).

Run 24 built layout 88 again with the placer's seed 2 in place of 1
(layout 101, sign-off timing +16.7 ps setup and +13.6 ps hold). Timed
flat, the engine to pair merge moves by 8.9 ps and the pair merge to
column merge by 2.7 ps, but the column merge to result by 20.7 ps (+56.1
to +35.4 ps): the two banks' clock arrivals agree within 3 ps, and the
repair's repeaters on the 190 um net from column merge 1 take 202 ps on
one layout and 255 ps on the other. Repeaters at fixed places on the long
merge nets (layouts 89 to 100), about as fast as the repair's own, left the
global-route repair a merge path it could not mend; it then missed by 117
to 253 ps on the header, key builder and broadcast paths on eleven
layouts of twelve, so none was kept. The classes' spread stays listed,
after the shared clock branch with the merge runs on M6 and M7 (run 20),
the fixed banks and result bank (run 22) and the fixed repeaters (run 24).

Clock plan at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~

The figures are those of the grade's routed top (run 22, layout 88), timed
flat with both levels' own parasitics (``make flat-report-grade`` and
``check-clocks-top``), each register's arrival midway between early and
late.

=============================================== ============== ==============
Figure                                          SS             FF
=============================================== ============== ==============
mean arrival over all registers                 681.2 ps       425.4 ps
register arrivals, all levels                   656.2 to 719.5 404.7 to 460.7
each engine's clock input (first clock buffer)  423.5 to 437.5 not measured
engines' registers, mean of each engine         667.0 to 683.5 not measured
port registers against the mean, worst          26.6 (header)  23.3 (header)
port registers at the top's sign-off, func      7.0 ps         7.7 ps
=============================================== ============== ==============

The tree builder balances each engine by the clock-tree path of its timing
view, which follows the engine's latest register and is 23.5 ps later on
the grade engine than on the base engine, while the mean insertion is
15.4 ps later. The engines' registers, 86% of all, therefore come earlier
than the top's, and the mean lies with them: the top's registers stand
3 to 27 ps after it. The result registers stand in their bank on the merge
branch with no late clock, 23.0 to 24.7 ps after the mean, and the worst
port register is the header valid, 26.6 ps after it. Both are within 36.7 ps,
the limit of 5% of the period (41.7 ps) less the 5 ps spare, at every
corner. The top's own sign-off, with the engines as timing views, puts
the worst port register 7.0 to 7.7 ps from the mean in the functional mode
at SS, TT and FF (its ``port_skew`` figure, 19.1 ps, is the shift mode's, against 500 ps).

On run 20's layout the result registers took their clock two buffers late
at the pins and stood 58.3 ps after the mean. Delaying the engines' clock
pins instead (run 22, layouts 74 and 75) brought them within the limit,
but moved the mean, from which the header budget counts, 26 ps later while
the top's registers stayed, and the header class failed.

The tree is 52 ps later at SS than on run 20's layout (mean 681.2 ps
against 629.0 ps). The cause is the result bank at x = 902 um. The tree
builder works in its timing-driven mode, and on run 20's placement it
copied the merge branch's buffer to each bank (eight copies), which
brought the tree 22 ps under the one that the geometry alone gives. With
the result bank where it now stands it made no copy, built one subtree of
58 buffers across 860 um and came out 30 ps over it. Built again on layout
88's placement with only the result bank's 49 cells at their run 20
places, the tree comes out at run 20's figure (673.4 against 679.6 ps in
the tree step's estimate), and without the timing-driven mode both
placements give the same tree within 2 ps (run 25). The tree is balanced,
so it costs only the variation on the longer unshared branches.

Engines 2 and 6 take their clock 13 ps before the other six. Their leaf
buffers, pin wires and slews match those of engines 1 and 5. About 5 ps
of the offset is the tree builder's own balance, within its skew bound,
and the rest comes from extraction: from the tree step's estimate to the
sign-off the east trunk that reaches engines 2 and 6 loses 34 to 37 ps
and the west trunk 25 to 28 ps. Why the east trunk loses more was not
found. Flat, the two engines hold 21% of the registers, so they lower the
mean by about 3 ps.

The grade engine's insertion is 15.4 ps later than the base engine's with
the same tree settings, because its tree has one or two more buffer levels
(most of its registers at depth 8, against depth 6 on the base engine).
The clock gates, their fanout and the registers' spread are alike in the
two engines, and a period 1 ps different gives the same trees. The levels
are the tree builder's outcome at exactly these inputs: a skew bound of
24 or 26 ps in place of 25 moves the base engine's mean by 9 to 23 ps, and
over ten bounds from 20 to 30 ps the two placements average within 3.2 ps
of each other. The builder reports that it keeps 37 ps back for later
growth under a bound of 25 ps, so it works with no room (run 25).

Of the header class's 37.3 ps loss when the grade engine entered the
released top (run 20), 13.2 ps is the mean moving with the engines' later
registers, 2.1 ps is variation, and 21.9 ps is the flat check's own: the
constraints name the register nearest the mean arrival as the reference of
the port budgets, and the flat timing script reads the constraints before
the parasitics, so it picks that register on arrivals without wires. With
the base engine the register it picked lies 12.9 ps before the real mean,
with the grade engine 9.0 ps after it. Read again after the parasitics, the
released top's header class is -1.7 ps with the base engine and -16.5 ps
with the grade engine at 833.33 ps, so the released figure of +11.8 ps was
13.5 ps high. On layout 88 the register picked lies 1.4 ps from the mean,
so the grade's flat figures stand. This weakness of the flat check is
listed in ``signoff/pending``.

The merge classes' spread between layouts is listed in
``signoff/pending``.

Final revision at 1.2 GHz
-------------------------

The final revision (the two-field cut) also ships at 1.2 GHz, as two levels
of its own, ``pcl_engine_final_1200`` and ``citrine_pcl_final_1200``. They
take the final revision's RTL and testbench as released and the speed
grade's period, modes, corners, port budgets, outlines, pins, SRAM power and
top layout. The engine has constraints of its own
(``constraints/pcl_engine_final_1200``); the top uses the grade top's, and
the synthesis from which its ECO takes the changed cones adds one bound
(``constraints/citrine_pcl_final_1200/cones.sdc``). The engine's outputs keep
520 ps before the top's capture, 70 ps more than the grade engine's own
constraints ask and what the grade engine as laid out leaves the top (its
latest output 280 ps after the mean arrival at SS), so that it stands in the
grade engine's place; with 450 ps its outputs came up to 82 ps later than
the grade engine's on run 28's grade top, and the pair merge missed by
19.4 ps. Its registers' mean and latest clock arrival at SS stand within
5 ps of the grade engine's at the sign-off (``check-engine-insertion``):
its leaf buffers that reach farther than 38 um take the strongest clock
buffer, and an SLVT BUFx12f ahead of its clock root sets the whole tree,
which puts the mean 4.2 ps before the grade engine's and the latest
register 0.4 ps after it (run 29). An ECO on the routed engine
(``flow/eco_engine.tcl``) gives ``key_valid`` a buffer beside its pin, so
that the pin's view is one buffer's input, and moves one gate whose pin
access broke ``V0.M1.AUX.3`` two sites along its row. The ECO's
cones read the grade top's copies of the header bits short of any hold
buffer (run 28).

Budget at 833.33 ps
~~~~~~~~~~~~~~~~~~~

The second cut width lengthens the child-address step into every SRAM
address pin. The base engines keep 150 ps of that cycle free for it, which
the grade engine does by holding the address pins to 683.33 ps. No later
drop is planned, so this engine times the address pins against the period
alone, and its constraints carry no address bound. The slack against the
683.33 ps line is reported by ``make final-grade-engine-address`` and is
not bound, so no area is spent on it.

================================ ================== ==================
Child-address step at SS         against 833.33 ps  against 683.33 ps
================================ ================== ==================
node SRAMs, after hold repair    +34.4 ps           -115.6 ps
leaf SRAMs, after hold repair    +57.6 ps           -92.4 ps
node SRAMs, routed               +65.2 ps           -84.8 ps
leaf SRAMs, routed               +82.2 ps           -67.8 ps
================================ ================== ==================

The figures are the layout timer's (run 25). The grade engine keeps
179.6 ps against the period, and the drop accounts for about 36 ps of the
difference. The rest is what synthesis and placement build without the
bound: the address paths then have slack to spare at every step, and are
built smaller and slower until they stand near the engine's worst paths
(+28.7 ps after hold repair). The reserve of about 143 ps that the plan
expected is therefore not reached, and nothing in this revision needs it.

The table gives each path class's worst setup at SS and hold at FF, timed
flat with both levels' sign-off parasitics (``make flat-report`` with the
levels named, run 25): the grade engine in layout 88 (run 22), the final
engine in layout 88 as it stands, before the decoder's ECO, and the final
top with its ECO (``make flat-report-final-grade``).

================================ ================== ================== ==================
Path class (setup / hold)        Grade engine       Final engine       Final top
================================ ================== ================== ==================
inside an engine (leaf compare)  +34.2 / +10.9 ps   +48.5 / +10.3 ps   +48.5 / +10.3 ps
engine to pair merge             +45.9 / +21.8 ps   +25.3 / +2.0 ps    +25.3 / +2.6 ps
pair merge to column merge       +18.5 / +27.3 ps   +18.5 / +27.3 ps   +17.8 / +27.3 ps
column merge to result           +56.1 / +23.0 ps   +56.1 / +23.0 ps   +56.2 / +23.0 ps
header to ingress                +27.9 / +7.3 ps    +27.9 / +8.6 ps    +23.3 / +10.8 ps
key builder                      +20.2 / +13.7 ps   +20.2 / +13.7 ps   +18.6 / +13.6 ps
reset pin to first synchronizer  +10.7 / +22.1 ps   +10.7 / +22.1 ps   +10.7 / +22.1 ps
configuration decode             +40.9 / +17.2 ps   +40.9 / +17.2 ps   +34.4 / +17.0 ps
broadcast                        +59.4 / +13.3 ps   +59.4 / +13.3 ps   +61.0 / +13.2 ps
egress line                      +71.9 / +15.5 ps   +71.9 / +15.5 ps   +45.8 / +15.5 ps
result and test outputs          +34.3 / +99.9 ps   +13.7 / +87.5 ps   +24.5 / +74.1 ps
================================ ================== ================== ==================

The final engine's outputs reach the pair merge 25.8 ps later at SS and
27 ps earlier at FF, with the pair merge's clock unchanged. The engine's
constraints allow its outputs any hold time from the mean arrival
(``set_output_delay -min 0``), while the pair merge's registers are
clocked after it, so the engine's own sign-off does not guard this class.
It keeps +2.0 ps of hold, the thinnest of the levels. On the result
outputs only the required time moved (1,125.0 to 1,104.3 ps on
``res_index[13]``): the port budgets count from the register nearest the
mean arrival, which the flat script picks before it reads the parasitics,
and with the final engine it picks another register (a weakness listed in
``signoff/pending``). ``check-flat-timing`` gives +10.6 ps of setup at SS
and +2.1 ps of hold at FF in both modes before the ECO, and +10.6 and
+2.6 ps on the final top, and ``check-clocks-top`` puts every port register
within 28.9 and 26.6 ps of the mean, inside the 36.7 ps that the limit less
its spare allows (``make checks-final-grade``).

Engine
~~~~~~

The engine is synthesized for 833.33 ps from the final sources (8,425
cells) and laid out by the base engine's scripts in the base engine's
floorplan, with every pin where the base engine has it (``make
compare-engines-final-grade``). The repair aims at 15 ps in the layout
timer, as the grade engine's does. Over placement, the tree and global
routing it made 5,289 Vt changes against 1,861 upsizes, and it leaves 7.9%
of the cells SLVT. The engine routes at 54.7%.

The top keeps the grade top's tree, which reaches the engines' clock pins
at times that suit the grade engine, so this engine's tree is held to the
grade engine's mean and latest register. The clock-tree step estimates both
on placement parasitics and stops the flow when either is more than 5 ps
from the grade engine's figures at the same step (288.0 and 297.9 ps).
With the grade engine's skew bound of 25 ps the tree came out at 259.9 ps,
with one or two buffer levels fewer, and buffers added ahead of the root
moved it in steps of 16 to 22 ps. With the bound at 20 ps the builder adds
the levels.

=============================== ============== ============== ==========
Clock insertion at SS           Grade engine   Final engine   Allowed
=============================== ============== ============== ==========
tree step, registers' mean      288.0 ps       285.5 ps       5 ps
tree step, latest register      297.9 ps       296.2 ps       5 ps
sign-off, registers' mean       264.4 ps       261.6 ps       5 ps
sign-off, latest register       282.6 ps       276.1 ps       5 ps
timing view, max clock path     276.4 ps       264.0 ps       none
=============================== ============== ============== ==========

The tree step's estimate follows the sign-off's mean within 0.3 ps but not
its latest register, which is 6.5 ps early at the sign-off, 1.5 ps over
the allowance. The top therefore takes six engines' clock later: their
leaf buffers at the engines' clock pins are sized down (``BUFx16f`` to
``BUFx10`` and ``BUFx12`` to ``BUFx8``), which delays the pins by 3.1 to
4.0 ps, and are listed as exceptions to the frozen tree. Flat in the final
top, those six engines stand within 2.2 ps of the grade engine in layout 88
on their mean and within 3.1 ps on their latest register. Engines 3 and 7
share a leaf buffer, whose next size down put them 6.8 ps late on the mean,
so it keeps its size, and they stand 2.1 ps early on the mean and 5.8 ps
early on the latest register, 0.8 ps over. The timing view's
clock path is 12.4 ps shorter than the grade engine's. The top's tree is
not built again, so the view's clock path sets no target here, and the
engine's timing at the top is judged flat and by the top's sign-off.

Top and the decoder's ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

The top is the grade top's routed layout (layout 88) with the decoder's
change as a functional ECO, made as on the base top. The nine changed
registers' cones come from the final synthesis, the grade top's cells,
nets, clock tree and pins are held, the patched netlist is proved equal
to the final RTL, and the new cones are placed, routed and repaired. The
clock and reset nets, from the clock port, the reset pin and the two
synchronizers' outputs through their buffers and clock gates, keep their
wires: a route-check violation on one of them stops the ECO.

The cones run from the header registers at the spine's west end (x = 8 um)
to the decoder's registers at x = 460 um and the result line's status bit
beside them. The header registers launch 80.9 ps after the decoder's
registers capture at SS (derates and pessimism removal included), and
their bits reach the decoder's side of the spine on the base's repeaters,
about 330 ps after the launch. Made as at 1.125 GHz, the ECO missed by
676.5 ps with the grade engine's views: its cones read the registers at
the west end, and the repair strung 11 repeaters (435 ps) along the span
ahead of the first gate and 5 (253 ps) behind the last. Three changes close
it:

- The cones read the base's own repeated copy of each source nearest the
  changed registers (85 of 86 sources, at x = 240 to 460 um).
- The synthesis from which the cones are taken bounds them to 250 ps
  (``cones.sdc``). At the full period they had ten levels and 400 ps; with
  the bound, seven levels for 168 gates in place of 89.
- The nine changed registers take their clock four ``BUFx4`` buffers late
  (about 110 ps at SS). Their outputs keep over 200 ps of setup and their
  inputs over 30 ps of hold, and their scan inputs are freed for the hold
  repair. The buffers are exceptions to the frozen tree.

With the cones read at the copies and bounded but no late clock, the ECO
kept -2.7 ps on global routes and fell to -70 ps on routed wires. Freeing
the source nets' repeaters for the repair, as the plan had it, also closed
the cones (+28.2 ps), but the repair then resized 230 of the grade top's
repeaters and moved 91, on header bits that feed the key builder and the
broadcast too. The late clock changes 28 cells of the frozen tree and no
placement, so it is kept. With it the cones keep +23.4 ps with the grade
engine's views and +30.7 ps with the final engine's and the leaf buffers
of six engines sized down, in the layout timer (run 25). The top's whole
sign-off is open on the ``drc`` 'tool:' item alone, with +13.7 ps of setup
and +8.8 ps of hold, and its drc finds no marker outside the engines' V4
pads on the SRAMs' supply pins.

Power and IR
~~~~~~~~~~~~

The engine draws 147.2 mW in the workload at TT: internal 59.8, switching
5.1 and leakage 2.2 mW by kind, and clock 2.3, sequential 3.8,
combinational 3.9 and macros 137.1 mW by group, where the macro group
holds the SRAMs' own Liberty power and their analysis power (80.1 mW). Its
static drop is 0.322% of the supply, within its 0.5%. The block draws
1,204.7 mW, 2.4 mW more than the grade, and the top's worst rail drops
1.93%, within its 2.5%, with 29.0% of the top's cells SLVT (run 25).
