Run 07: engine pin access and the top's final layout
====================================================

On the engine views of run 06 the top's detailed route left 16 opens at
engine pins (``key_data[87]``, ``[88]``, ``[122]``, ``[123]``). The engine
abstract merged neighbouring pins' own M5 wires into one obstruction, for
example (113.28, 0) to (114.36, 0.085) um over both ``key_data[87]`` and
``key_data[88]``, at 138 of 207 pins. Written with a bloat factor of 2 the
obstructions are the size of each wire, and the 16 opens went. Eight opens
at ``scan_out[6]`` remained, one an engine, where the engine's own wires ran
along its port edge: 332 engine nets ran M4 or M6 below y = 0.30 um, 203 of
them port nets.

The engine is now routed with obstructions along its south edge up to 0.30
um: M4 and M6 across the whole width, and M5 except a column 0.084 um either
side of each pin. Eleven pins stand under an M5 supply strap that stops
short of the edge, and M4 is left open 0.240 um either side of them, since
closing it there left 6 M4 shorts. The obstructions are removed after the
route check, so the DEF and the abstract carry only wires.

======================================== ============== ==============
Figure                                   Run 06         Run 07
======================================== ============== ==============
engine nets with M4 or M6 below 0.30 um  332            16
engine setup / hold at sign-off (ps)     +42.6 / +15.7  +52.8 / +15.1
engine IR drop, VDD / VSS                0.279 / 0.338% 0.278 / 0.346%
engine routed utilization                50.8%          51.1%
engine whole sign-off                    PASS           PASS
top opens at engine pins                 16             0
top routing violations                   16             0
top setup / hold at sign-off (ps)        -27.8 / n/a    +2.0 / +16.9
======================================== ============== ==============

The top (1,195.02 by 200.88 um, 39,237 cells, 3,720.2 um2) ends its flow at
+11.2 ps of setup and +17.5 ps of hold, and its timing sign-off passes 8
checks with nothing failed. Sign-off reads setup 9 ps below the flow, so the
top's setup margin is thin.
