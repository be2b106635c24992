Run 12: the top's setup margin over two layouts
===============================================

The top signed off at +2.9 ps of setup (layout 52, run 09) and timed flat at
+1.7 ps, and layout 50, which differed only in the V4 blockage over the
engines, read -98.6 ps at the end of the flow. Layout 50 was rebuilt from the
same commit with the blockage taken out, and came out bit for bit as before
(-98.6 ps on ``u_egress.res_action[7]``), so the two layouts could be
compared path by path.

Causes
------

Merge to result. On both layouts the worst path starts at
``u_merge.g_half[0]`` near x = 650 um and runs about 500 um along the spine,
through the 16-bit priority compare, to the result registers at the east
edge. The route is on M6 in both. Layout 50 carried 25 repeaters on it, one
every 15 to 30 um, and layout 52 ten, one every 35 to 64 um, about 250 ps
apart. The repeaters come from the design repair at global route, on the
global route's estimate, and the two layouts differed from placement on
(-13.9 and -3.3 ps), because the placer reads the V4 obstruction. On layout
52 the result registers' clock also arrived 104 ps before the launch at
``g_half[0]`` (late and early, with 5% OCV on about 650 ps of insertion),
while the result outputs kept 215 ps of slack to their ports.

Header to ingress. The input paths carried 6 to 9 hold buffers and ended
with 37 to 70 ps of hold slack at FF, where 15 ps was aimed at. The port
budgets count from a register at the mean clock arrival, which the SDC picks
when it is read, before any wire is estimated. At global route the register
picked then sat 13 ps early at FF against the mean, so the input hold looked
worse than it was, and the padding of the tree stage stayed on top of it.

Engine outputs to the pair merge. Hold buffers on a register's D pin, put
there for a short leg that a later round padded on its own, were left with
78 ps of hold surplus on setup-critical ends.

Reset pin. ``rst_n`` has 140 of its 700 ps to reach the first
synchronizer, and read 2 to 11 ps of slack, while the synchronizer's path to
the ingress valid kept 108 ps of its 540.

Fixes
-----

- The result registers take their clock two buffers after the tree, at
  their clock gate's input (about +31 ps against the mean at SS). Three
  buffers (layout 53) gave +30.5 ps flat but put the result registers 58 ps
  from the mean, over the sign-off's 44.4 ps for port registers::

    fail port_skew/func/SS/clk: 0.058041 ns (at most 0.044444)

- The SDC is read again once the wires are estimated, at the tree and at
  global route, so the port budgets count from a register at the mean of
  the real arrivals.
- At global route, after hold repair, hold buffers on ends with less than
  50 ps of setup slack come out again as far as 20 ps of hold slack at FF
  allows (91 removed on layout 57).
- The reset pin takes 160 ps and the path to the ingress valid 520.
- With these, every class sat within 10 ps of the repair's aim of 10 ps and
  moved with the layout (layouts 55 and 56), so the setup repair aims at
  30 ps.

Two layouts differing in one setting
------------------------------------

Layouts 57 and 58 are the final settings with and without the V4 blockage
over the engines, the setting that split layouts 50 and 52. Flat timing is
``check-flat-timing``'s set-up (both levels' netlists and SPEF, SS and FF
loaded), with the current constraints for every layout, so the reset pin
has 160 ps on layout 52 too. Class figures are the worst setup slack of
each class at SS.

========================= ====== ====== ====== ====== ====== ======
Figure (ps)               52     55     56     57     58     53
========================= ====== ====== ====== ====== ====== ======
V4 blocked over engines   yes    yes    no     yes    no     yes
result clock buffers      0      2      2      2      2      3
setup repair aim          10     10     10     30     30     10
flat setup, SS            +1.7   +7.9   +0.2   +22.6  +30.5  +30.5
flat hold, FF             +15.1  +15.1  +13.1  +15.1  +13.6  +11.6
merge to result           +1.7   +9.1   +3.4   +33.1  +78.4  +118.5
header to ingress         +33.6  +10.1  +18.3  +28.0  +69.4  +75.3
engine to pair merge      +25.6  +25.7  +41.7  +52.4  +45.3  +48.5
pair to column merge      +53.8  +15.0  +13.1  +29.8  +96.9  +94.4
reset pin                 +31.0  +7.9   +2.4   +22.6  +31.0  +32.7
inside the engines        +30.5  +30.5  +30.5  +30.5  +30.5  +30.5
top sign-off setup        +2.9   +5.4   +0.0   +24.5  +35.3  +39.0
========================= ====== ====== ====== ====== ====== ======

Layout 53 failed the port-register limit and is not used. Layout 57 is the
top's layout from here on. Its worst flat path is the reset pin's run to the
first synchronizer (22.6 ps), and on layout 58 a path inside the engines
(30.5 ps, the same on every layout, since the engines do not change).

Tried and not kept: a region holding the ingress, key builder and
configuration decoder in the west column, so that the header registers stay
at their pins. Global route overflowed at the column's mouth (1510% of
capacity at (41, 115) um), and with the ingress alone in the region the
miss moved to the configuration decoder (-496 ps at placement).

Open: the classes still move by tens of ps between the two layouts (merge to
result +33.1 and +78.4), because the repeaters on the long spine nets follow
the global route's estimate. The 20 ps aimed at holds on both, with 2.6 ps
to spare on layout 57.

The whole sign-off of layout 57 (recorded in ``signoff.csv``) ends::

  SIGNOFF OPEN citrine_pcl (not signed off): 28 passed; open: drc

with setup +24.5 ps and hold +19.4 ps, IR drop 1.93%, and port registers
within 35.4 ps of the mean. ``drc`` keeps the 'tool:' item of run 09, now
24,045 ``M4.W.3`` markers, every one inside an engine outline (counted from
the sign-off's marker list against the engines' placements). Every own check
passes on it, ``check-flat-timing`` with func SS setup +22.6 ps and FF hold
+15.1 ps, and ``check-engine-gds`` with the engines equal to the engine GDS.

Not done: layouts 53, 55, 56 and 58 were timed by the sign-off's timing
group alone and by the flat set-up above. They had no whole sign-off, and
``check-engine-gds`` ran on layout 57 only.
