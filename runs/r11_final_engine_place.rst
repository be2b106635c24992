Run 11: the final engine placed in the base outline
===================================================

The final engine's netlist of run 10 was placed with the base engine's
scripts, in the base engine's floorplan. The floorplan is not computed
again. ``scripts/floorplan_def.py`` writes the base engine's grid database
as a DEF with only the SRAMs among its components, and the final floorplan
reads it with ``read_def -floorplan_initialize`` after the supply nets are
made, then adds the taps with the base's script. Against the base's grid
database, the outline, the 2,826 rows, the tracks, the 209 pins, the 17
SRAMs and the taps, the 35,311 grid shapes and the 14 placement blockages
are the same, each compared as written in the two DEFs.

The stages after it are the base engine's own (scan swap, global placement,
scan stitching, placement, clock tree and global route), timed at SS with
the scan flops, clock gates, 5% OCV and 30 ps of setup uncertainty, as the
base is.

================================== =============== ===============
Figure                             Base            Final
================================== =============== ===============
utilization, placed (own script)   46.4%           48.0%
cell area, placed (um2)            1,752.8         1,816.1
setup WNS, placed (ps)             +15.4           +68.4
utilization after the clock tree   48.9%           52.5%
utilization after global route     50.4%           54.2%
setup WNS at global route (ps)     +40.9           +31.4
hold WNS at global route (ps)      +12.2           +10.1
child address beyond the 150 ps    +45.7 / +50.6   +42.0 / +66.0
reserve, node / leaf SRAMs (ps)
clock insertion after the tree     147.7 to 306.3  142.8 to 300.0
(ps, SS, estimated wires)
global-route overflow (gcell       10              13
edges over the reduced capacity)
================================== =============== ===============

Utilization is by ``scripts/check_utilization.py`` at placement, and from
the stage summaries after the tree and global route, which use the same
definition. The base gained 0.7 points from global route to the routed
layout, which would put the final engine near 55%, under the 56% allowed,
if it gains the same. No edge of either global route is short of the full
track count.

The worst child-address path of the final engine starts at the root step's
``width_even`` register and ends on the level 1 SRAM's address pin, through
the shift by ``width2``, the sum and the address select::

  u_root.width_even[1]$_DFF_P_/QN   427.5
  _11311_/Y (AND3x1)                457.6
  ...
  g_level[1].u_level.u_sram.u_macro/addr_in[7]   877.3
  data required time 919.2, slack 41.9 beyond the 150 ps reserve

The final engine's clock insertion after the tree is within 6 ps of the
base's at both ends, so the top's tree, balanced to the base engine, needs
no change for it at this stage.

``final_engine_placed.png`` shows the placed cells and
``final_engine_congestion.png`` the congestion map of a global route of the
placed DEF. The node channels and the band along the port edge carry the
added logic. The SRAMs show as full, since the map counts their
obstructions.

The same scripts then routed the final engine (``make final-engine-route``)
with no routing violation left. Its routed utilization by the project's
script is 54.2% (2,046.9 um2), against 51.1% for the base, so the addition
came to 117.4 um2 routed, 1.05 times its area at synthesis. At the end of
the flow the child address has 18.3 ps beyond the 150 ps reserve on the
node SRAMs (168.3 ps of slack) and 68.7 ps on the leaf SRAMs, setup WNS is
+18.3 ps and hold WNS +10.0 ps, with estimated extraction in the flow.

Not done here: no sign-off of the final engine, no GDS, views or IR drop.
The routed figures are the flow's own, not the sign-off's.
