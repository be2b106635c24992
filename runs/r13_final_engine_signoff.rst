Run 13: the final engine's whole sign-off
=========================================

The final engine of run 11 was taken to GDS and to its views (abstract and
a timing view at SS, TT and FF, each corner in a session of its own) by the
base engine's scripts, and signed off with ``signoff/pcl_engine_final.toml``.
That configuration includes the final revision's locked limits, points at
the patched sources, and adds a ``[frozen]`` table with the base engine's
routed DEF as its start, keeping ``pins``, ``pin_order`` and ``outline``,
because the final engine must take the base engine's place in the top with
every pin where it was.

The first whole run passed every check but ``record``, which wants the
configuration's first row in ``signoff.csv``. The recording run that
followed is in ``signoff.csv``.

=============================== ============== ==============
Figure                          Base (run 07)  Final
=============================== ============== ==============
setup slack, SS (ps)            +52.8          +29.1
hold slack, FF (ps)             +15.1          +9.4
IR drop                         0.346%         0.324%
clock latency (ps)              249.0          245.8
port-register spread (ps)       12.5           18.3
cell area, sign-off (um2)       1,762.5        1,879.9
utilization (own script)        51.1%          54.2%
=============================== ============== ==============

``frozen`` passed its three items (pins, pin order, outline against the base
engine's routed DEF), and ``make compare-engines`` shows the same on the
abstracts: 209 pins, none moved, added or removed. The child address keeps
168.3 ps of setup slack on the node SRAMs in the flow's own timing (run 11),
against the positive slack that the final revision needs.

The final engine's clock latency is within 3.2 ps of the base's, so the top's
tree, balanced to the base engine's view, serves the final engine as it is.

Not done here: the final top, which takes these views.
