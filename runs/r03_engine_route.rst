Run 03: engine clock tree, routing and sign-off timing
======================================================

The placed engine of run 02 was taken through the clock tree, timing and hold
repair with both corners loaded, global and detailed routing on M1 to M6,
fill and GDS, and its views were written one corner at a time.

SRAM clock pins
---------------

Taking the SRAM clock pins off the net before the tree and hanging them on
the nearest free-running leaf put all twelve leaf SRAMs on one leaf net 113
um from its driver, because only 4 of 166 leaves are ungated: setup -408 ps
and hold -618 ps on ``wd_in``. Left on the clock net, the tree builder gives
each SRAM its own leaf buffer on the register tree, within -10.7 to +6.0 ps
of the register mean. The stage now fails if any SRAM is more than 40 ps
off.

Routing
-------

The first detailed route left 14 M4 violations at macro edges::

  Metal Spacing ... inst:u_leaf.g_slot[0].u_sram_low.u_macro
                    inst:u_leaf.g_slot[1].u_sram_high.u_macro ... on M4

Back-to-back leaf SRAMs stood 0.006 to 0.02 um apart, under the spacing of
their M4 obstructions, and the stacked node SRAMs abutted. They now stand
0.072 um and 0.288 um apart, and detailed routing ends with 0 violations.
Global routing still reports 19 gcell edges with one track of overflow
against the 20% reserve, none over the full capacity, at the leaf channel
mouths and in the south band. Partial blockages at the mouths cut it to 8
at the first route, but cannot be written to DEF and are removed before
legalization.

Sign-off timing found the SRAM hold checks derated by 0.90 in place of 1.10
(``the derate helps, by 10%``), and 0.4 ps of shift hold on ``key_data``
with a minimum input delay of 0. Both constraints were corrected.

======================================== ==================
Figure                                   Routed engine
======================================== ==================
sign-off setup / hold (ps)               +37.1 / +16.0
child address, node / leaf (ps)          +22.1 / +66.0 beyond the 150 ps reserve
SRAM address hold, node / leaf (ps)      +23.8 / +37.3
clock insertion at SS (ps)               252.8 to 274.6, skew 21.9
routing violations                       0
cells, SLVT                              17,818, 5.0%
routed utilization                       45.1%
======================================== ==================

The child-address step thus has 172 ps of setup slack at SS after hold
repair, against the 150 ps the final revision needs (design review case R7).
The 145 nets from each address select to its SRAM pins were held out of
hold repair, and no hold buffer landed on them.

Not run here: the power and IR checks, whose gate-level workload did not
finish building in 75 minutes and was stopped.
