Run 15: the final top as a functional ECO of the base top
==========================================================

The final revision changes the top only in the configuration decoder's check
of a node word. The final top is the base top's routed layout (layout 57,
DEF md5 5f3f311e...) with that change made as a functional ECO, and the final
engine's views in the engines' places. ``make final-top-eco`` runs it in two
steps, each repeatable from committed files.

Changed cones, found by proof
-----------------------------

``make final-top-patch`` (``tools/eco_diff.sh``) runs the equivalence tool
on the final RTL against the base top's synthesis netlist. It finds them
different at nine registers, each by name in both netlists:

- ``u_config_decode.decoded_valid[0]`` to ``[7]``, the engine-select bits of
  a configuration write, which follow the status of the check;
- ``u_egress.g_line[2].status_q[1]``, the status bit that the result line
  returns for a configuration packet, in the east column.

``scripts/eco_cones.py`` cuts both netlists at registers, clock gates,
macros and ports, and takes the fan-in cones of those nine registers as the
final synthesis has them: 92 gates, reading 86 register outputs of the base
netlist (the ingress registers that hold the node word and the command). The
base gates that then drive nothing are swept (11 in the netlist). The base
netlist with that patch is proved equal to the final RTL in the first round
(``build/final/citrine_pcl/eco/result.txt``), and ``check-eco-proof``
repeats the proof. Its negative target builds the patch without
``decoded_valid[0]``, and the proof fails on it.

The ECO on the routed top
-------------------------

``flow/eco_top.tcl`` reads the base top's routed DEF with the final engine's
abstract (whose edge shapes differ from the base's) and both corners' views,
and:

1. creates the 92 gates and their nets, and moves the nine registers' D pins
   to them;
2. sweeps what drives nothing: the 11 gates above, and a slew buffer and a
   rebuffer of the base layout that fed only the old cones (13 cells);
3. sets every other cell dont_touch and LOCKED, and every other net
   dont_touch but those that the patch reads (whose drivers now have the new
   gates as far loads), places each new gate at the mean of its driver and
   loads, and lets the router's edit session place them legally and route
   the changed nets;
4. repairs design rules and setup on what the patch added alone, then
   routes in detail, reroutes the nets of the violations that the check
   finds, fills the gaps, and joins the supplies.

================================== ============ ============ ================
Step (flow's timing, SS and FF)    Setup (ps)   Hold (ps)    Note
================================== ============ ============ ================
new gates placed, routed globally  -981.2       +20.0        as synthesized
repair of the new cones            +14.7        +20.0        58 buffers
routed in detail                   +7.5         +20.0        1,406 violations
rerouted (650 nets)                n/a          n/a          0 violations
extracted, final                   +7.5         +20.0
================================== ============ ============ ================

Before the repair the header register bit ``u_ingress.data[145]`` reached
``u_egress.g_line[2].status_q[1]`` in 1,136 ps through five new gates and
unbuffered wire from the west column to the east, and the decoder's select
bits missed by 323 to 351 ps. The repair put 58 buffers and sizes on the new
nets and on the source nets that the new gates load. On extracted wires the
nine registers keep +7.5 ps (``decoded_valid[3]``) to +43.0 ps
(``status_q[1]``), and they are the top's worst ends in the flow. The design
review's row F9 had expected 500 ps of slack on this stage, and is
corrected.

A first ECO run held only the base cells. Its repair then also buffered the
reset input ``rst_n`` (a net that the patch does not touch), which cost 16 ps
of the reset pin's 160 ps budget; holding every base net but the sources
keeps the reset path as on the base (+22.5 ps in the flow), and costs the
new cones 11 ps of the 18 ps that they had then.

The 1,406 violations after the detailed route are M1 spacing and corner
spacing (1,400) and six on M4, on 650 nets spread over the spine, most of
them nets that the ECO did not touch. They appear only when the base cells
are LOCKED for the placement of the new ones (a run without the lock routed
clean, but its legalizer moved two base buffers); the cause was not found.
The reroute of those nets cleared them all, so the final top's wires differ
from the base's on those 650 nets, clock leaf nets among them; the
``frozen`` check holds cells, places and the clock tree's sinks, not wires.

.. image:: final_top_eco_cells.png

The ECO's 150 cells in red, over the base top's cells in grey and the eight
engine outlines (drawn by ``scripts/eco_picture.py``): the patch's gates sit
between the ingress registers and the decoder in the west part of the spine,
and the repair's buffers line the spine to the result line in the east.
``final_top.png`` is the whole die.

Sign-off
--------

``signoff/citrine_pcl_final.toml`` includes the final revision's locked
limits and the base top's bump model, takes the final engine's abstract,
GDS and timing views, and holds pins, pin order, outline, placement and
clock tree to the base top's routed DEF by ``[frozen]``, with the 13 swept
cells under ``except``.

A first whole run, on the layout of the first ECO run above (with the reset
input buffered), passed 29 checks and failed ``drc`` and ``record``.
``drc`` found 23,730 ``M4.W.3`` markers, every one inside an engine outline,
counted against the placements: the same fault as the base top's, now a row
of its own in ``signoff/pending``; ``record`` wanted the configuration's
first row in ``signoff.csv``. That run was not kept. The layout of this
record (DEF md5 8147b119...) then had its whole run with ``--record``
(signoff 1.6d, 32 minutes at 8 jobs): SIGNOFF OPEN, 29 checks pass, ``drc``
open on the 'tool:' item, and ``record`` wrote the configuration's first
rows to ``signoff.csv``. ``frozen`` passed its six items with 150 cells
added, the 13 listed removed, none resized or moved, and 5,322 nets whose
wires differ from the base's.

Excerpt of the recording run::

  PASS  equiv        6 of 6 items passed, 47 s
  PASS  rtl          6 of 6 items passed, 187 s
  PASS  frozen       6 of 6 items passed, 192 s
          note: placement: frozen.except allows 13 changes
  PASS  slack        39 of 39 items passed, 1157 s
  PASS  clocks       10 of 10 items passed, 1388 s
  PASS  ir           2 of 2 items passed, 1620 s
  PASS  routing      6 of 6 items passed, 1649 s
  OPEN  drc          3 of 4 items passed, 1908 s
          fail rule/M4.W.3: 23730 of 'M4 vertical width may not be an even integer
          multiple of its minimum width' at (48.74, 81.17) in citrine_pcl, ...
  SIGNOFF OPEN citrine_pcl_final (not signed off): 29 passed; open: drc;
          not applicable: antenna, rebuilt, faults, record

=============================== ============== ==============
Figure (sign-off)               Base top (12)  Final top
=============================== ============== ==============
setup slack, SS (ps)            +24.5          +24.5
hold slack, FF (ps)             +19.4          +19.4
IR drop, worst rail             1.93%          1.94%
clock latency (ps)              640.6          641.0
clock skew (ps)                 55.7           55.7
port-register spread (ps)       35.4           34.9
cell area (um2)                 3,312.7        3,325.2
synthesis cells                 8,918          8,932
wire length (um)                412,462        416,142
power at the workload (mW)      1,121.4        1,123.7
=============================== ============== ==============

In the sign-off's timing at SS the changed registers' worst end is
``decoded_valid[3]``, at +24.6 ps from ``u_ingress.data[145]``, beside the
top's worst end at +24.5 ps; the sign-off reads that path 17 ps better than
the flow's own timing did (+7.5 ps).

Checks on the final revision (``make checks-final``): scan shift through
all 16 chains and the exit from test mode, unknown outputs after reset at
both levels, SLVT (engine 7.3%, top 21.7%), engine utilization (54.2%),
channels (5.67 um, no logic) and the engines in the top's GDS pass, and so
do the clocks with the engines flat (SS insertion 618.7 to 675.8 ps, skew
57.1 ps, port registers within 35.6 ps of the mean against 44.4 ps) and the
flat timing (func SS setup +22.5 ps, func FF hold +9.4 ps; the base reads
+22.6 and +15.1 ps, and the hold end is inside the final engine, whose own
sign-off reads +9.4 ps).
