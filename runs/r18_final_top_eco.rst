Run 18: the final top on the compact base
==========================================

The final top is again the functional ECO of run 15, made by the same
scripts on the routed base top of run 17 (layout 59). The changed cones are
the same nine registers' (92 gates from the final synthesis), and the
patched netlist's proof is unchanged, since neither synthesis changed. On
the new base 12 gates are left without a load and swept (13 on layout 57).

M1 spacing faults after the ECO's route
---------------------------------------

The first ECO on the compact base, with the flow of run 15, routed the patch
and then reported 1,452 violations (888 M1 spacing and 533 M1 corner
spacing among them) on base nets and cells all over the spine and the west
column, as run 15 had seen 1,406 on layout 57. Run 15 had tied them to the
base cells' LOCKED status. The experiments on layout 59's first build, each
a whole ECO or edit session:

======================================================== ==========
ECO run                                                  Violations
======================================================== ==========
as in run 15 (base cells LOCKED and held, nets held)     1,452
base cells unlocked before the detailed route            1,452
base cells and nets released before the detailed route   1,452
as in run 15, with the base engine's abstract            0
no edit at all, final engine's abstract                  78
no edit at all, base engine's abstract                   0
======================================================== ==========

The lock and the holds play no part. The final engine's abstract does: an
edit session with no edit, read with it, leaves 78 shorts and spacing faults
on M3 to M5 at the west corners of engines 0 and 4. The base top had
routed wires inside the engines through gaps in the base engine's abstract,
which the final engine's own wires close. On that build 35 segments on M3,
25 on M4, 18 on M5 and 27 on M6 lay more than 0.1 um inside an engine, the
longest a header escape net on M5 at x = 5.24 um, 5.4 um into engine 0 along
its west edge, beside the 4.752 um west column. The ECO's router had to move
those wires, and the nets it ripped up around them came back with the M1
faults at the pins that they share with the cluster's cells.

The fix is in the base top (design review case C10): its wires on M1 to M5
stay out of the engines but for the 0.30 um band along each port edge, which
the engine keeps clear for the top. The engine outlines are obstructed on
those layers at the floorplan. On layout 59 only wires in that band remain
inside an engine, and the ECO routes with no violation, so no net is
rerouted after it.

Timing of the new cones
-----------------------

Repair at global route brought the cones from -667.6 ps to +20.3 ps (59
buffers on 52 nets, 16 cells resized). After the detailed route they read
-58.7 ps: the new cones cross the spine from the ingress registers to the
result line, and their routed wires were slower than the global routes. The
ECO now repairs them once more on extracted routed wires, with every base
cell and net still held, and routes what that repair changed (12 buffers on
12 nets, 15 more buffers and 26 cells resized). The cones end at +71.3 ps
in the flow's own timing:

=============================================== ==========
Endpoint                                        Slack (ps)
=============================================== ==========
``u_config_decode.decoded_valid[1]``            +71.3
``u_config_decode.decoded_valid[5]``            +74.3
``u_config_decode.decoded_valid[4]``            +76.1
``u_egress.g_line[2].status_q[1]``              +98.5
``u_config_decode.decoded_valid[0]``            +106.8
=============================================== ==========

Sign-off
--------

The final top's whole sign-off with ``--record`` (signoff 1.6d, 8 jobs,
32 minutes) passed every check but ``drc``, open on its 'tool:' item, and
``frozen``, whose exceptions still named two of the cells that the ECO had
swept on layout 57::

  FAIL  frozen       4 of 6 items passed, 152 s
          fail placement: 1 changes: rebuffer6772 (removed)
          fail listed: 2 frozen.except names that match no change: load_slew20967, rebuffer6683
  PASS  slack        39 of 39 items passed, 208 s
  PASS  ir           2 of 2 items passed, 1027 s
  PASS  mutants      2 of 2 items passed, 1528 s
  OPEN  drc          3 of 4 items passed, 1752 s
  PASS  levels       1 of 1 items passed, 0 s

The exceptions now list the twelve swept cells of ``eco_cells.txt``, and
``frozen`` alone then passed its six items (pins, pin order, outline,
placement with twelve removals, clock tree). The clean run of release 1.1
(run 19) repeats the whole sign-off with them.

=================================== ============== ==============
Figure                              Run 15         Run 18
=================================== ============== ==============
setup slack, SS (ps)                +24.5          +39.7
hold slack, FF (ps)                 +19.4          +19.4
flat setup, func SS (ps)            +22.5          +31.2
flat hold, func FF (ps)             +9.4           +9.4
IR drop, worst rail                 1.94%          1.81%
port-register spread (ps)           34.9           28.3
port registers against the mean,    35.6           43.7
worst, flat SS (ps)
SLVT share of the top               21.7%          23.8%
M4.W.3 markers                      23,730         22,115
cells added, swept                  150, 13        178, 12
=================================== ============== ==============

``make checks-final`` passes on the final revision: flat timing, clocks,
scan shift through all 16 chains (1,477 to 1,480 flops) and the exit from
test mode, unknown outputs after reset, SLVT, utilization (54.2%), channels
and the engines in the top's GDS. The worst port register, a result
register, lies 43.7 ps from the mean with the final engines flat, 0.7 ps
inside the 44.4 ps limit, because the final engine's own insertion moves the
mean by 2.7 ps (35.6 ps on the final top of run 15); the sign-off's own port
skew is 28.3 ps. This margin is listed as a weakness.

As on the base top, every one of the 22,115 ``M4.W.3`` markers is the edge
of a lone 216 by 96 nm V4 pad on an SRAM M4 supply pin
(``scripts/drc_sites.py``: 11,619 on VDD pins, 10,496 on VSS).
