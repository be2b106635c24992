Run 06: engine IR drop and the engine's whole sign-off
======================================================

The whole sign-off of run 05 failed the engine's IR drop limit on VSS::

  fail drop/VSS: 0.53929 % (at most 0.5), 3.78 mV at hold6299 (145.773, 0)

Every point over 3.5 mV lay on the bottom row. The current file of that run
shows no M2 to M5 via on the bottom VSS rail from x = 38.1 to 54.3, 86.7 to
102.9 and 135.3 to 151.5 um, while the rail above it had one at every strap.
In the DEF those VSS straps stop at the lowest M6 strap instead of reaching
the rail::

  NEW M5 216 + SHAPE STRIPE ( 38100 305 ) ( 38100 85968 )

Every strap that stopped short lay within 0.216 um of an M5 input pin on the
south edge. The input pins are 1.056 um apart and the straps were 5.40 um
apart, 0.12 um more than five pin pitches, so the straps drifted across the
pins and 18 of 52 stopped short, in runs of four or five. The M5 straps are
now 5.28 um apart, five pin pitches exactly, so that every VSS strap keeps
0.288 um from the inputs. Three isolated straps in the east part, where the
outputs stand 1.392 um apart, still stop short.

==================================== ============== ==============
Figure                               Run 05         Run 06
==================================== ============== ==============
VSS straps short of the bottom rail  18 of 52       3 of 53
longest bottom rail with no via      27.0 um        10.6 um
VSS drop                             0.539%         0.338%
VDD drop                             0.26%          0.279%
power (workload)                     137.57 mW      137.66 mW
sign-off setup / hold (ps)           +25.5 / +12.3  +42.6 / +15.7
routed utilization                   51.6%          50.8%
routing violations                   0              0
==================================== ============== ==============

The strap offset was chosen on routed utilization: an offset of 0.636 um
gave 0.306% but routed at 52.1%, which would reach 56.2% with the final
revision's 8% more cells. The engine's abstract keeps its 209 pins and its
size. The whole sign-off of this layout ends::

  SIGNOFF PASS pcl_engine: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

Its figures are recorded in ``signoff.csv``. Mutants, coverage, gate-level
simulation from random starts, equivalence, DRC and LVS are among the 27.
