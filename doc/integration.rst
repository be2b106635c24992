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

The block is 1,195.02 by 200.88 um, die and core alike. Its signal pins are
on M4 along the west and east edges and on M5 on the north edge. The supply
is taken from M9 (see below). Positions are those of the base top's layout
57 (run 12), in um from the lower left corner.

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
``clk``           in   1      north  x 607.60             M5
``rst_n``         in   1      north  x 608.60             M5
``res_action``    out  16     east   y 82.33 to 90.97     M4
``res_hit``       out  1      east   y 91.55              M4
``res_index``     out  14     east   y 92.12 to 99.61     M4
``res_tag``       out  16     east   y 100.19 to 108.83   M4
``res_valid``     out  1      east   y 109.40             M4
``scan_out``      out  16     east   y 109.98 to 118.62   M4
================= ==== ====== ====== ==================== ======

``clk`` and ``rst_n`` enter in the 5.67 um channel between engines 1 and 2,
which holds no cells. The meaning of each port is in the interface
document.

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
``rst_n``                  in   700      none     from the clock port, asynchronous
========================== ==== ======== ======== ======================================

These are the ``func`` budgets. In ``shift`` (100 MHz) every data input and
output has 4,000 ps, with a minimum of 0. The header and result budgets are
the customer's. ``rst_n`` must fall at
least 700 ps before the edge at which a reset is counted, as the interface
document's reset section states. On layout 57 the block meets these budgets
with +24.5 ps of setup and +19.4 ps of hold at its own sign-off, and +22.6
ps and +15.1 ps timed flat with the engines (run 12).

The block's constraints take the mean clock arrival from the sign-off's own
Tcl at run time. A hand-off SDC with the resolved numbers is not written
yet (see Open items).

Clock
-----

There is one clock, ``clk``, at 1.125 GHz (888.88 ps) in ``func`` and
100 MHz in ``shift``. The block's tree runs from the ``clk`` pin to every
register. The mean arrival over all registers is 643.0 ps at SS and 404.4
ps at FF, and each engine's clock pin is reached in 411.7 to 418.6 ps at SS
(run 12). The header registers lie within 8 ps of the mean and the result
registers about 31 ps after it, within the 44.4 ps that the sign-off allows
for port registers. The final engine's clock latency is within 3.2 ps of
the base engine's (run 13), so these figures hold for both revisions.

Reset and first accepted cycle
------------------------------

``rst_n`` is asserted asynchronously and must stay low across at least two
rising edges of ``clk``. Counting edge 0 as the first edge that samples
``rst_n`` high, headers at edges 0 to 5 are dropped with no result, a header
at edge 6 may be dropped, and every header from edge 7 on is taken. The
interface document gives the rest, including which results in flight are
lost.

Scan and test mode
------------------

The block has 16 scan chains, ``scan_in[k]`` to ``scan_out[k]``, of 1,437
to 1,440 flops each (base, layout 57), each made of four engine chains and a
share of the top's flops. ``scan_en`` high shifts them and holds every SRAM
chip enable low. ``test_mode`` high makes the internal reset follow
``rst_n`` and holds the reset synchronizers clear, so leaving test mode
always passes through a full reset. The configuration is lost after any scan
session. The project's scan check shifts every chain and leaves test mode
with a reset (``check-scan-top``).

Supply
------

The block is fed as by flip-chip bumps. Each rail has its own 50 um bump
grid, the VDD and VSS grids offset by 25 um in x and y, and each bump feeds
the M9 straps under its 16 um pad (1,280 VDD and 1,240 VSS points over the
die). M8 and M9 carry 1.6 um straps every 5.4 um for each rail, M7 straps
join them to the engines' M6 supply pins and to the top's own grid.

================== ============ ============ ==================================
Level              IR budget    Measured     Run
================== ============ ============ ==================================
``citrine_pcl``    2.5%         1.93%        12 (base top, layout 57)
``pcl_engine``     0.5%         0.346%       07 (base engine)
``pcl_engine``     0.5%         0.324%       13 (final engine)
================== ============ ============ ==================================

The drops are static, at TT, with 3 mW for each active 256x64 SRAM and 5 mW
for each 256x128, and add to at most 3%. The block draws about 1.12 W in the
sign-off's power analysis of the workload run (base, layout 57).

Routing and blockages
---------------------

The block routes signals on M1 to M7, and M8 and M9 carry its supply mesh
over the whole die, so no chip-level wire can cross it. Inside the
block, each engine routes on M1 to M6, and the top uses only M7 over the
engines, with V4 blocked there. The channels between engines have no
placement rows.

Open items
----------

- The top's sign-off ``drc`` stays open on 24,045 ``M4.W.3`` markers, every
  one inside an engine, listed as a fault of the sign-off command. The
  engine's own ``drc`` passes on the same engine GDS, and
  ``check-engine-gds`` shows that the block's GDS holds that engine GDS
  unchanged.
- The final revision's top (the decoder change as a functional ECO on the
  base top, with the final engine's views) is not built. Every figure of the
  top above is the base revision's.
- The hand-off views by make (GDS, abstract, Liberty at each corner,
  netlist, SPEF and an SDC with resolved numbers) are not assembled yet. The
  views exist in the build of each level.
