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

The block's own constraints find the register nearest the mean clock
arrival with the sign-off's Tcl at run time. The hand-off constraints name
that register instead, as the sign-off resolved it for each mode and
corner, and read no other file. Timed in one session on layout 57 at SS,
the hand-off SDC and the block's own give the same worst slacks (setup
+22.6 ps and hold +56.9 ps in that session's timer).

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
paths to its ports; the block's own sign-off and flat timing (run 12, and
run 15 for the final) are the reference for its inside.

Open items
----------

- Both tops' sign-off ``drc`` stays open on ``M4.W.3`` markers, 24,045 on
  the base top and 23,730 on the final, every one inside an engine, listed
  as a fault of the sign-off command. Each engine's own ``drc`` passes on the
  same engine GDS, and ``check-engine-gds`` shows that each block's GDS holds
  that engine GDS unchanged. At the sign-off's release bars, where nothing
  may stay open, both tops fail on that item alone (run 16); both engines
  pass them.
- The final top is the base top's layout with a functional ECO: its figures
  above are the base top's where the ECO leaves them (outline, pins, bumps,
  clock tree, budgets), and run 15 gives its own timing and drop.
