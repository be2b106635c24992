Citrine-PCL integration
=======================

Citrine-PCL is placed on the chip as one hard block, ``citrine_pcl``, with
its own clock tree, supply mesh and scan chains. This document gives what
chip integration needs to place it, connect it and time it. Each figure
names the revision and the run it comes from. Both revisions have the same
outline, pins, budgets and supply plan, because the final revision keeps
the base engine's outline and every engine pin, and changes the top only
inside its configuration decoder.

Outline and pins
----------------

The block is 1,142.154 by 194.40 um (222,035 um2), die and core alike, from
release 1.1 (run 17). Release 1.0's block was 1,195.02 by 200.88 um
(240,056 um2); the engines, their outlines and their pins are unchanged,
and the top's spine and end columns are smaller. Its signal pins are on M4
along the west and east edges and on M5 on the north edge. The supply is
taken from M9 (see Supply). Positions are pin centres in the base top's
layout 59 (run 17), in um from the lower left corner.

================= ==== ====== ====== ==================== ======
Port              Dir  Width  Edge   Place (um)           Layer
================= ==== ====== ====== ==================== ======
``hdr_data``      in   256    west   y 1.98 to 185.44     M4
``hdr_profile``   in   3      west   y 81.85 to 83.10     M4
``hdr_tag``       in   16     west   y 83.72 to 93.08     M4
``hdr_type``      in   1      west   y 93.71              M4
``hdr_valid``     in   1      west   y 94.33              M4
``scan_en``       in   1      west   y 94.96              M4
``scan_in``       in   16     west   y 95.58 to 104.94    M4
``test_mode``     in   1      west   y 105.56             M4
``clk``           in   1      north  x 572.17             M5
``rst_n``         in   1      north  x 573.18             M5
``res_action``    out  16     east   y 79.07 to 87.71     M4
``res_hit``       out  1      east   y 88.28              M4
``res_index``     out  14     east   y 88.86 to 96.35     M4
``res_tag``       out  16     east   y 96.92 to 105.56    M4
``res_valid``     out  1      east   y 106.14             M4
``scan_out``      out  16     east   y 106.72 to 115.36   M4
================= ==== ====== ====== ==================== ======

The west pins keep their release 1.0 places. The east pins moved 3.26 um
down with the spine's middle, and ``clk`` and ``rst_n`` 35.43 um west with
the channel between engines 1 and 2, in which they enter. That channel is
5.67 um wide and holds no cells. The meaning of each port is in the
interface document.

Timing budgets
--------------

Every port is timed against the mean clock arrival over the block's
registers, at SS for setup and FF for hold, with 30 ps of setup and 8 ps of
hold uncertainty and 5% on-chip variation.

========================== ==== ======== ======== ======================================
Ports                      Dir  Max (ps) Min (ps) Meaning
========================== ==== ======== ======== ======================================
``hdr_*``                  in   400      0        arrival after the mean clock arrival
``scan_*``, ``test_mode``  in   355.552  0        the same
``res_*``                  out  355      0        required before the next mean arrival
``scan_out``               out  355.552  0        the same
``rst_n``                  in   100      0        after the mean clock arrival (75 ps at
                                                   1.2 GHz); its rise may also come at
                                                   any time
========================== ==== ======== ======== ======================================

These are the ``func`` budgets. The header, result and test budgets are
unchanged since release 1.0. In ``shift``
(100 MHz) every data input and output has 4,000 ps, with a minimum of 0.
The header and result budgets are the customer's. ``rst_n``'s fall is a
timed input, as the interface document's reset section states: it must come
from a register of ``clk`` and reach the pin within 100 ps (75 ps at
1.2 GHz) of the mean clock arrival, and every register that takes the reset
then takes it at the next edge. Its rise is the release: inside the same
window it meets the synchronizers' recovery and removal, and at any other
time the two-flop synchronizers resolve it. On the layout of release 1.5
the block meets these budgets with +23.7 ps of setup and +19.4 ps of hold
at its own sign-off, and +30.0 ps and +15.4 ps timed flat with the engines;
the final top gives +22.4 and +19.4 ps at its sign-off and +23.5 and
+10.0 ps flat (run 27). The reset's entry is given under Reset and first
accepted cycle.

The block's own constraints find the register nearest the mean clock
arrival with the sign-off's Tcl at run time. The hand-off constraints name
that register instead, as the sign-off resolved it for each mode and
corner, and read no other file.

Clock
-----

There is one clock, ``clk``, at 1.125 GHz (888.88 ps) in ``func`` and
100 MHz in ``shift``. It enters from the north edge in the channel between
engines 1 and 2, and the block's tree runs from the ``clk`` pin to every
register and to each engine's ``clk`` pin. On the base top of release 1.5
at SS (run 27, ``make flat-report`` and the top's sign-off):

=============================================== ==========================
Figure                                          SS
=============================================== ==========================
mean arrival over all registers                 649.6 ps
``clk`` to each engine's clock pin              417.7 to 429.9 ps
port registers against the mean, worst          30.6 ps, result register
port-register spread at the top's sign-off      17.4 ps
=============================================== ==========================

Port registers must stay within 44.4 ps (5% of the period) of the mean, the
sign-off's limit for registers on port paths. The final top keeps the base
top's tree, but the final engine's registers are clocked 14.8 ps earlier on
their mean than the base engine's (run 27), so with the engines flat the
final top's mean arrival is 636.7 ps and its worst port register, a result
register, stands 43.5 ps from it; at its own sign-off the spread is 17.9 ps.

Reset and first accepted cycle
------------------------------

``rst_n`` falls inside its budget (Timing budgets) and must stay low across
at least two rising edges of ``clk``; its rise is released asynchronously.
Counting edge 0 as the first edge that samples ``rst_n`` high, headers at
edges 0 to 5 are dropped with no result, a header at edge 6 may be dropped,
and every header from edge 7 on is taken. The interface document gives the
rest, including which results in flight are lost.

From the ``rst_n`` pin the fall runs through each synchronizer's clear pins
and clear-to-output arc to the registers that take it through their D pins
or a clock gate's enable: the ingress valid and the top reset register
behind the first synchronizer, in the middle of the spine, and the result
valid, the 47 result registers and their clock gate's enable behind the
second, which stands beside the result logic. Each is timed for setup at
the edge after the fall's window and for hold at the edge that the window
counts from, so that every result bit takes the reset at the same edge
(``make checks``, ``check-reset-entry``). On the 1.125 GHz tops of release
1.5 the fall meets edge A by +46.8 ps or more and edge A - 1 by +186.4 ps or
more (run 27), and on the 1.2 GHz tops of release 1.7 by +36.1 ps and
+150.4 ps or more (run 29); the specification gives each top's figures
under Reset's entry.

Scan and test mode
------------------

The block has 16 scan chains, ``scan_in[k]`` to ``scan_out[k]``, of 1,437
to 1,440 flops each (base, layout 59 and run 27), each made of four engine
chains and a share of the top's flops; the synchronizer flops and each
engine's two write-permit flops are in no chain. ``scan_en`` high shifts them and holds every
SRAM chip enable low. ``test_mode`` high makes the internal reset follow
``rst_n`` and holds the reset synchronizers clear; ``test_mode`` may change
only while ``rst_n`` is low, as the interface document's test mode section
states, so that leaving test mode ends with ``rst_n``'s release. What a
scan session loses and keeps is given there too. The project's scan check
shifts every chain and leaves test
mode with a reset (``check-scan-top``, runs 17 and 27).

Supply
------

The block is fed as by flip-chip bumps. Each rail has its own 50 um bump
grid, the VDD and VSS grids offset by 25 um in x and y and centred on the
die together, VSS west of and above VDD, with every 16 um pad wholly on the
die: 92 bumps a rail on layout 59 (96 VDD and 92 VSS on release 1.0's die).
Each bump feeds the M9 straps under its pad (1,220 VDD and 1,240 VSS points).
M8 and M9 carry 1.6 um straps every 5.4 um for each rail, and M7 straps
join them to the engines' M6 supply pins and to the top's own grid.

================== ============ ============ ==================================
Level              IR budget    Measured     Run
================== ============ ============ ==================================
``citrine_pcl``    2.5%         1.82%        27 (base top)
``citrine_pcl``    2.5%         1.83%        27 (final top)
``pcl_engine``     0.5%         0.350%       27 (base engine)
``pcl_engine``     0.5%         0.362%       27 (final engine)
================== ============ ============ ==================================

The drops are static, at TT, with 3 mW for each active 256x64 SRAM and 5 mW
for each 256x128, and add to at most 3%.

Power
-----

The power figures of the 1.125 GHz levels are those of each level's whole
sign-off in run 27, on the layouts of release 1.5, and those of the
1.2 GHz levels those of each level's whole sign-off in run 29, on the
layouts of release 1.7 (the grade engine's layout is run 28's). The sign-off analyses the signed-off netlist with its TT
parasitics on the run test=workload, in mode func at corner TT, as its
report states. Every pin's activity comes from that testbench run on the
same netlist (4,012 ns at 888.88 ps, 3,768 ns at 833.33 ps), and an
engine's is that of engine 0 in the block's testbench. The simulation has
no cell delays, so glitch power is left out.

=============== ================ ==================== =================== =========================
Power (mW)      ``pcl_engine``   ``pcl_engine_final`` ``pcl_engine_1200`` ``pcl_engine_final_1200``
=============== ================ ==================== =================== =========================
internal        56.57            56.59                60.32               60.53
switching       5.35             5.64                 5.55                6.26
leakage         2.202            2.208                2.209               2.215
clock           2.11             2.15                 2.21                2.37
sequential      3.81             3.91                 4.04                4.12
combinational   4.07             4.23                 4.38                4.95
macro           129.13           129.15               137.54              137.66
total           139.12           139.44               148.16              149.09
=============== ================ ==================== =================== =========================

=============== ================ ===================== ==================== ==========================
Power (mW)      ``citrine_pcl``  ``citrine_pcl_final`` ``citrine_pcl_1200`` ``citrine_pcl_final_1200``
=============== ================ ===================== ==================== ==========================
internal        11.32            11.15                 10.62                10.51
switching       10.24            10.11                 12.82                12.53
leakage         0.101            0.103                 0.051                0.053
clock           3.09             3.09                  3.67                 3.70
sequential      4.54             4.49                  5.53                 5.44
combinational   14.03            13.78                 14.30                13.95
macro           1,112.92         1,115.52              1,185.30             1,192.71
total           1,134.58         1,136.88              1,208.79             1,215.80
=============== ================ ===================== ==================== ==========================

Internal, switching and leakage power are the timer's figures from the
Liberty models of the cells and SRAMs. Clock, sequential, combinational and
macro are groups of instances, and the macro group also holds the analysis
power given to each active SRAM (3.0 mW for a 256x64 and 5.0 mW for a
256x128, 3.2 and 5.34 mW at 1.2 GHz), which is 75.0 mW an engine and
80.1 mW at 1.2 GHz. The four groups add up to the total, and the three
kinds fall short of it by that analysis power.

The top's report counts each of its eight engines as a macro at the total
of the engine level's own whole sign-off (139.1, 139.4, 148.2 and
149.1 mW), as
its notes state. It takes no power from the engines' timing views, which
carry none. The top's macro row is therefore eight times its engine's
total, and its internal, switching and leakage rows and its clock,
sequential and combinational groups cover the top's own cells alone.

Nearly all of the block's leakage is in the engines' SRAMs. An engine leaks
2.21 mW, of which its SRAMs account for 2.19 mW in the sign-off's
per-instance table. The base and final tops' own cells leak 0.101 and
0.103 mW, with 22.9% and 23.1% SLVT cells (``check-slvt``). The 1.2 GHz top has
16.7% SLVT cells and leaks 0.051 mW, which is 0.004% of its 1,208.8 mW
total and 0.2% of the 23.5 mW of its own cells. With its eight engines the
1.2 GHz block leaks 17.7 mW. The final top at 1.2 GHz has 17.3% SLVT cells
and leaks 0.053 mW (run 27 for the 1.125 GHz tops, run 29 for the 1.2 GHz
tops).

The SRAMs have a typical view only, and their power is what that view and
the analysis power above give, so every figure in this section is an
estimate, as the sign-off's notes state. Power was not measured at SS or
FF, nor on any run but the workload.

Routing and blockages
---------------------

The block routes signals on M1 to M7, and M8 and M9 carry its supply mesh
over the whole die, so no chip-level wire can cross it. Inside the block,
each engine routes on M1 to M6. The top keeps its wires on M1 to M5 out of
the engines but for the 0.30 um band along each engine's port edge, which
the engine keeps clear for the top's access to its M5 pins, places no V4
inside an engine, and uses M6 only in that band and M7 over the engines.
The channels between engines have no placement rows.

Hand-off views
--------------

``make handoff`` assembles, after ``make signoff``, one folder for each
revision under ``build/handoff`` with a ``MANIFEST`` of SHA-256 sums:

====================== ================================================ ======================
File                   Content                                          Revisions
====================== ================================================ ======================
``LEVEL.gds``          layout, SRAMs as black boxes                     both tops, both engines
``LEVEL.v``            netlist as signed off                            both tops, both engines
``LEVEL_C.spef``       parasitics at corner C (ss, tt, ff)              both tops, both engines
``LEVEL_M_C.sdc``      constraints for mode M (func, shift) at corner C both tops, both engines
``pcl_engine.lef``     engine abstract                                  both engines
``pcl_engine_C.lib``   engine timing view at corner C                   both engines
``citrine_pcl.lef``    the block's abstract                             both tops
``citrine_pcl_C.lib``  the block's timing view at corner C              both tops
====================== ================================================ ======================

Each timing view is written in a session of its own for its corner, from the
level's ``func`` constraints without the ``set_driving_cell`` lines, so
that no view takes another corner's delays and no arc counts the clock
port's driver. The block's views are timed through the engines' own views,
and are meant for placing the block in the chip and for timing the chip's
paths to its ports; the block's own sign-off and flat timing (run 27) are
the reference for its inside.

1.2 GHz speed grade
-------------------

The speed grade (``citrine_pcl_1200`` with ``pcl_engine_1200``) is the same
block at 1.2 GHz. Its outline, pins, pin order, bump plan, ports and
cycle-level behaviour are those of release 1.1's base top, and its
hand-off views stand in ``build/handoff/grade_1200`` under the level names
``citrine_pcl_1200`` and ``pcl_engine_1200``, with the same files as above;
the cells and modules inside keep the names ``citrine_pcl`` and
``pcl_engine``. What differs for integration:

============================== ======================== ========================
Item                           Release 1.1 base         1.2 GHz grade
============================== ======================== ========================
``clk`` period (func)          888.88 ps                833.33 ps
test ports, 40% of the period  355.552 ps               333.332 ps
``rst_n``'s fall after the     100 ps                   75 ps
mean clock arrival
mean clock arrival, SS, flat   643.0 ps                 654.9 ps
engines' clock inputs, flat    411.7 to 418.6 ps        403.6 to 419.2 ps
port registers from the mean   28.3 ps (sign-off)       16.3 ps (sign-off, func)
engine insertion               249.0 ps                 262.6 ps
SRAM analysis power            3.0 and 5.0 mW           3.2 and 5.34 mW
engine power (TT, workload)    137.7 mW                 148.2 mW
block power (TT, workload)     1,122.6 mW               1,208.8 mW
static drop, top worst rail    1.81%                    1.94%
static drop, engine            0.346%                   0.360%
============================== ======================== ========================

The header input delay (400 ps) and the result output delay (355 ps) are
the same absolute budgets, so the chip's paths to the block's ports keep
their timing and only the internal margin shrinks. The grade's SDC
differs from the base's only in the rows above; its shift constraints are
the base's. The grade's figures are those of run 29's layouts (the engines'
write permit, the grade engine as laid out in run 28). The flat figures are the top timed with its engines flat
(``make flat-report-grade``), each engine's clock input taken at its first
clock buffer. The port registers' spread is the sign-off's, in which the
registers that take ``rst_n`` count among them. The grade's tree is 11.9 ps
later than release 1.1's on the mean, which the port budgets count from,
so the chip's clock source sees a later block. Its worst port register
stands 23.8 ps from the mean with the engines flat (the ingress valid) and
the result registers at most 2.4 ps, within the 41.7 ps limit with 5 ps to
spare. The header inputs carry hold buffers beside their registers, repaired
against the budgets as they count with the engines flat: there they keep
+18.2 ps of hold at FF and +19.6 ps of setup at SS (``make
flat-report-grade``), and at the top's own sign-off +5.8 ps of setup at SS
on ``hdr_data[52]``, the block's worst path.

The grade's result registers stand in a bank 240 um west of their pins,
not in the east column, and its scan chains end on them, so the paths from
the result registers to ``res_*`` and from the chains' last flops to
``scan_out`` run 240 um inside the block (the result and test outputs keep
+17.9 ps flat at SS against the output budgets, on ``res_tag[11]``). The engine's timing views carry its later
insertion, and the grade's top tree is balanced to them.

Final revision at 1.2 GHz
-------------------------

The final revision at 1.2 GHz (``citrine_pcl_final_1200`` with
``pcl_engine_final_1200``) is the final revision's block at the speed
grade's clock. Its outline, pins, pin order, bump plan, ports, port budgets
and constraints are those of the 1.2 GHz grade, and its cycle-level
behaviour is the final revision's (the two-field cut node and the
decoder's check of it). Its hand-off views stand in
``build/handoff/final_1200`` under the level names, with the same files as
above, and the cells and modules inside keep the names ``citrine_pcl`` and
``pcl_engine``. It uses the grade top's constraints, and the engine's own
constraints leave out the grade engine's bound on the SRAM address pins.

============================== ======================== ========================
Item                           1.2 GHz grade            Final at 1.2 GHz
============================== ======================== ========================
mean clock arrival, SS, flat   654.9 ps                 652.0 ps
engines' clock inputs, flat    403.6 to 419.2 ps        425.8 to 444.3 ps
port registers from the mean   16.3 ps (sign-off, func) 18.1 ps (sign-off, func)
engine insertion, mean         262.6 ps                 258.4 ps
engine insertion, latest       274.2 ps                 274.6 ps
engine power (TT, workload)    148.2 mW                 149.1 mW
block power (TT, workload)     1,208.8 mW               1,215.8 mW
static drop, top worst rail    1.94%                    1.96%
static drop, engine            0.360%                   0.415%
============================== ======================== ========================

The figures are those of run 29's layouts (the grade engine's is run
28's). The flat figures come from ``make flat-report-grade`` and ``make
flat-report-final-grade``, each engine's clock input taken at its root
clock buffer, which in the final engine stands behind a delay cell; the
engine insertion is that of ``check-engine-insertion`` at SS. The top
keeps the grade top's tree with one change: the nine registers that the
decoder's change feeds (``decoded_valid`` and one status bit of the result
line) take their clock four buffers late. The engine's timing views carry
its own insertion, whose mean at SS is 4.2 ps before the grade engine's
and whose latest register is 0.4 ps after the grade engine's.

Changes since release 1.0
-------------------------

- The outline is 1,142.154 by 194.40 um, down from 1,195.02 by 200.88 um:
  the spine is 21.60 um (28.08), the west column 4.752 um (40.176) and the
  east column 2.592 um (20.034). The engines' GDS, abstracts, timing views
  and pins are unchanged.
- ``clk``, ``rst_n`` and the east pins moved as given under Outline and
  pins. The west pins, the budgets and the clock plan's limits are
  unchanged.
- The bump grids are centred on the new die (92 bumps a rail).
- The top's wires stay out of the engines on M1 to M5 but for the port
  band.

Open items
----------

- Both tops' sign-off ``drc`` stays open on ``M4.W.3`` markers,
  22,139 on the base top and 22,115 on the final, every one inside
  an engine, listed as a fault of the sign-off command. Measured against
  the engine's layout (``scripts/drc_sites.py``), every marker is the left
  or right edge of a 216 by 96 nm M4 pad of a V4 via that the engine's grid
  places on an SRAM M4 supply pin, and none lies anywhere else. The pin
  under the pad is 96 nm tall and 16.624 um long, so pad and pin merge into
  one shape that the rule does not flag. The SRAMs have no layout of their
  own, and the top's check does not draw their abstract pins inside the
  hardened engine, so the pad stands alone there, 216 nm wide and 96 nm
  tall, an even multiple of the 24 nm minimum width. The engine's own
  ``drc``, which draws those pins in, passes on the same engine GDS, and
  ``check-engine-gds`` shows that each block's GDS holds that engine GDS
  unchanged. At the sign-off's release bars, where nothing may stay open,
  both tops fail on that item alone (run 19); both engines pass them.
- The speed grade's top shows the same ``drc`` markers inside its engines
  (20,474 in run 29) and its sign-off stays open on that item alone. Its
  merge paths moved by up to 20.7 ps between layouts of
  release 1.4 that differ only in placement density or the placer's seed
  (runs 22 and 24).
- The final top is the base top's layout with a functional ECO: its figures
  above are the base top's where the ECO leaves them (outline, pins, bumps,
  clock tree, budgets), and run 18 gives its own timing and drop.
