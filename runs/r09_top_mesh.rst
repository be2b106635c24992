Run 09: the top's mesh, channels and engine pins
================================================

Run 08 left the top with three layout faults: a static drop of 22.4% on
VDD and 26.8% on VSS, 128 end-of-line markers on M5 where the top's wires
end on engine pins, and five clock buffers in the channels between engines.
Each was fixed in the top's flow and the engine's abstract, and the RTL and
the engine layout are unchanged. The top was laid out from its floorplan
four times in this run (layouts 49 to 52), and the last is the one signed
off.

The drop came from the mesh. M7 to M9 have about 0.4 ohm a square in the
sign-off's analysis, and one 1.6 um strap every 50 um a rail on M8 and M9
left a single strap under each bump carrying up to 27 mA. Straps every
5.4 um a rail (59% of each layer) brought the drop to 3.35% (layout 49).
The rest came from M7: the analysis draws each engine's current through
the middle of its M6 pins, and the nearest M7 strap of a rail could stand
5 um away along the pin, where the largest currents were 19 mA through a
single via array. M7 straps every 2.7 um a rail over the engines, in the
engines' own grid, gave 1.93% on VDD and 1.73% on VSS (layout 50, same
grid as layout 52)::

  Worstcase IR drop: 1.35e-02 V
  Percentage drop  : 1.93 %

The engine abstract repeated eight pin rectangles under its obstructions.
The routing check read each copy as a blockage of no net under the top's
wire, which ended on the pin. With those copies dropped from the abstract,
the routing check passed on run 07's layout and again on layout 49. The
router then put V4 cuts on those eight pins, which the engine reaches
through a V4 of its own inside the pin, and the top's DRC found V4 spacing
markers there (``V4.S.1-2-3``, 3 in the windows checked on layout 49).
The top now blocks V4 over the engines. Blocking V5 as well left 16 cut
shorts at pins off the M5 tracks, which the router reaches from M6.

The channels lost their rows at the floorplan, and the clock tree step
moves any buffer left there to the channel's mouth. None was left: the
root buffer stands at (617.6, 113.1) um on the spine, and ``clk`` runs down
the channel between engines 1 and 2 as a wire.

======================================== ============== ==============
Figure                                   Run 08         Run 09
======================================== ============== ==============
top IR drop, VDD / VSS                   22.4 / 26.8%   1.93 / 1.73%
M5 end-of-line markers at engine pins    128            0
clock buffers in the channels            5              0
top flow setup / hold (ps)               +11.2 / +17.5  +9.4 / +18.3
top sign-off setup / hold (ps)           +2.0 / +15.1   +2.9 / +17.4
top wire length (um)                     406,640        420,800
top whole sign-off                       26 passed      28 passed, OPEN
======================================== ============== ==============

The whole sign-off of layout 52 passed 28 checks. Only ``drc`` stays open,
with 23,476 ``M4.W.3`` markers in the 504 windows checked, every one inside
an engine, as in run 08. It is listed as a tool item: the engine's own
sign-off passes ``drc`` on the same engine GDS, with the SRAM pins drawn
in, while the top's does not draw them inside the hardened block.

Layout 50 had the final grid but no V4 blockage, and its setup at the end
of the flow read -98.6 ps (from ``u_merge.g_half[0]`` to the result
registers, and from ``hdr_data`` to the ingress registers). Its global
route was not kept. Layout 52 differs from it only by the V4 blockage, and
reads +9.4 ps both at global route and at the end of the flow. The cause of
layout 50's loss was not found.

The recording run of the same layout ended as follows, and its figures are
the top's rows in runs/signoff.csv::

  PASS  ir           2 of 2 items passed, 1376 s
  PASS  routing      6 of 6 items passed, 1554 s
  OPEN  drc          3 of 4 items passed
          fail rule/M4.W.3: 23476 of 'M4 vertical width may not be an even
          integer multiple of its minimum width' ... [open: tool: ...]
  SIGNOFF OPEN citrine_pcl (not signed off): 28 passed; open: drc

``make signoff`` from a clean clone of commit 96ca264, with an empty HOME,
rebuilt both levels from RTL to GDS in 41 minutes on 8 threads, ran both
whole sign-offs and then the project's checks, and exited 0. Its top DEF is
byte for byte the one signed off above. The engine's sign-off passed (27
checks), the top's was OPEN on ``drc`` alone with 28 checks passed, and
``record`` passed at both levels. The lock was not compared there, since the
clone had no specification folder beside it. The own checks on that build:

=================== ==========================================================
Check               Result
=================== ==========================================================
check-scan          engine 8 chains of 308 to 309 flops, top 16 chains of
                    1,437 to 1,440 flops; leaving test mode, no result before
                    edge 30
check-xprop         engine and top outputs known at every edge after reset
check-slvt          engine 7.6%, top 18.1% of logic cells
check-utilization   engine 51.1% routed, 46.4% placed
check-clocks        top flat: skew 32.4 ps at SS, 34.8 ps at FF (limit 44.4)
check-channels      6 channels of 5.67 um, no cells in them
check-flat-timing   func SS setup +1.7 ps, func FF hold +15.1 ps, shift SS
                    setup +5,075.6 ps, shift FF hold +15.1 ps
check-engine-gds    8 engines equal to the engine GDS, no top shape inside
                    (run afterwards on the same build, as the check was added
                    after commit 96ca264)
=================== ==========================================================

Flat timing leaves the top 1.7 ps of setup at SS, against the 2.9 ps that
the top's sign-off reads with the engines as timing views. That margin is
thin, and any change to the top's layout must be timed flat again.
