Run 27: the write permit
========================

A rule write in flight at a reset was written torn when ``scan_en`` was
high at an edge before the engines took the reset. The low-half holding
register of the leaf level is clocked through a gate whose test enable is
``scan_en``, so at every edge with ``scan_en`` high it loaded the level-5
word register (in the netlist both shift). The engines take the reset
three register stages after the block (``rst_top_n``, ``rst_spine_n`` and
``rst_engine_n``), so a high half sampled at edge A - 15 still reached its
leaf write at edge A + 3, and a ``scan_en`` edge at A + 1 or A + 2 had
replaced the low half it was written beside. This run mends the engine,
adds a testbench for the case, and lays out and signs off the levels
again. It spans two sessions on one machine.

The mend
--------

Each engine holds every SRAM write strobe behind a write permit
(``rtl/pcl_engine.sv``, commit 3a65147): two flops that an edge with
``scan_en`` high clears and that set again at the second of two successive
edges sampling the engine's ``rst_n`` low. ``pin_write & permit`` drives
every level's ``sram_write``. After any edge with ``scan_en`` high no SRAM
is written until the engine has been in reset for two edges, so a write
that was in flight is lost whole, and the registers that ``scan_en``
loaded are cleared by the reset before the next write. The layout's scan
step keeps both flops out of the chains (``flow/scan_swap.tcl``), so that
shifting never sets the permit. The interface (Test mode) and the
specification (Clock gating and test) say so.

The scan-reset bench
--------------------

``tb/citrine_pcl_scan_reset_tb.sv`` (``make bench-scan-reset`` and
``bench-scan-reset-final``, in ``make ci``) runs the case of the interface
with the high half at each edge from A - 18 to A - 12, ``scan_en`` high at
one or two edges from A + 1 to A + 3, and idle cycles or lookups before
the reset: 84 cases a revision. On the RTL of release 1.4 (rtl/ of
6e2167f) it fails 8 of 84 on the base, and likewise on the final::

  case 12 idle    H=A-16 scan A+1 engine 4 bucket 7f slot 2: X miss, Y miss: FAIL, both missed
  case 16 idle    H=A-16 scan A+1,A+3 engine 1 bucket a3 slot 0: X miss, Y miss: FAIL, both missed
  case 19 idle    H=A-15 scan A+2 engine 0 bucket 7e slot 4: X miss, Y miss: FAIL, both missed
  case 21 idle    H=A-15 scan A+1,A+2 engine 2 bucket 10 slot 0: X miss, Y miss: FAIL, both missed
  case 54 traffic H=A-16 scan A+1 engine 1 bucket 79 slot 3: X miss, Y miss: FAIL, both missed
  ...
  FAIL 8 of 84 cases

With the permit it ends ``PASS 84 cases`` on both revisions. The locked
testbench files were taken as given for this release (``rst_n`` falls 4 to
71 ps after an edge, and test mode is entered and left with ``rst_n`` low);
both benches pass with them, and the pending row on the reset window is
gone.

Engines
-------

All four engines were laid out again from synthesis, each in the base
engine's floorplan with every pin where the base engine has it
(``make compare-engines``, ``compare-engines-grade`` and
``compare-engines-final-grade``: 209 pins, none moved):

====================== ========= =========== ===============================
Engine                 Cells     Utilization Whole sign-off
                       (synth.)
====================== ========= =========== ===============================
pcl_engine             7,654     51.8%       PASS, +31.5 ps, +15.3 ps hold
pcl_engine_final       8,576     54.7%       PASS, +23.7 ps, +10.0 ps hold
pcl_engine_1200        7,665     52.3%       not completed (below)
pcl_engine_final_1200  8,522     55.7%       not run
====================== ========= =========== ===============================

The cell counts are those of synthesis with the SRAMs. The base engine's sign-off gives 139.1 mW and 0.350% of static drop, the
final engine's 139.4 mW.

The 1.2 GHz engines must be clocked as before, since the grade tops'
trees are balanced to their views. The grade engine's tree came out
37 ps early on the registers' mean with release 1.4's skew bound of 25 ps
(250.7 against 288.0 ps at the clock-tree step). With the same tree step
and bounds of 18, 20 and 22 ps its registers stood at 281.0, 262.6 and
289.0 ps on the mean (latest 290.9, 273.1 and 299.2 ps); the bound of 22 ps
is kept, and the grade engine's own targets (288.0 and 297.9 ps) hold it
within 5 ps. The final engine at 1.2 GHz must stand within 5 ps of the
grade engine: bounds of 19 to 35 ps gave means from 242.7 to 305.6 ps
without order, a bound of 19 ps met the targets (290.6 and 295.6 ps) at
56.8% utilization, over the 56% limit, and a buffer ahead of the root
(``clock_root_delay_cell``, new in ``flow/clock_tree.tcl``) moved the whole
tree: with a bound of 27 ps a ``BUFx8`` put it at 289.3 and 301.4 ps
against the targets 289.0 and 299.2 ps, at 55.7% utilization, which is kept.

Tops at 1.125 GHz
-----------------

Both tops were laid out again on the new engines from floorplan to the
reset ECO, and the final top is the decoder's ECO on the new base top, as
before. Three faults of the earlier scripts showed there.

The reset ECO clocked the moved result synchronizer from the nearest
ungated leaf; on the new layout that leaf stood 61 ps early, and the
sign-off's ``clocks`` failed on the synchronizer's flops (603.8 against a
mean of 664.9 ps at SS). The ECO now takes the nearest leaf whose
registers stand within 20 ps of the mean (``reset_leaf_window``, commit
ebcc01c); the synchronizer sits on ``clknet_leaf_65_clk``, 0.6 ps from
the mean.

With that layout the sign-off was open on ``drc`` alone, but the project's
``check-clocks-top`` failed: with the result registers clocked two
buffers late, ``u_egress.res_tag[14]`` stood 55.7 ps from the mean of all
registers with the engines flat at SS, over the 44.4 ps limit, while the
sign-off's top-level mean put it at 40.6 ps. The column merges reached the
result registers with +81.4 ps there. Built again with one buffer from the
tree step on, the top's repair came out differently: the merge to
``res_action[8]`` kept -0.9 ps in the flow's own timing, and the sign-off
missed setup on ``hdr_tag[11]`` by 2.5 ps, and by 3.2 ps with the port
reference read again on extracted wires before the routed repair. The tree
step now places both buffers again, which rebuilds the layout above up to
routing byte for byte, and the reset ECO takes the one nearest the gate
out of the routed layout (``result_clock_trim``, commit f0cabf6), with
every other cell and wire held. The ECO's own timing of the reset's entry
goes from -513.8 ps to +111.9 ps, and the sign-off's ``slack`` and
``clocks`` on that layout pass with +23.7 ps of setup and +6.5 ps of hold;
the result registers stand within 30.5 ps of the flat mean.

Both tops then passed their whole sign-offs but for the ``drc`` 'tool:'
item (base +23.7 ps and +6.5 ps, final +22.5 ps and +7.4 ps), and ``make
checks`` passed, but ``make checks-final`` failed the flat timing::

  check-flat-timing-citrine_pcl: FAIL citrine_pcl with 8 x pcl_engine flat: func SS setup 23.5 ps hold 19.3 ps, func FF setup 227.2 ps hold -11.8 ps, ...

The miss is the removal of ``rst_n``'s rise at the first synchronizer,
which the top's own sign-off held at +7.4 ps. The final engine of the write
permit is clocked 14.8 ps before the base engine on its registers' mean at
SS (230.1 against 244.9 ps, ``check-clocks-engine``), so with the engines
flat the final top's mean arrival, which ``rst_n``'s window counts from,
lies 13 ps earlier (636.7 against 649.6 ps), and the rise reaches the
synchronizer that much earlier against its clock. The base top kept
+2.4 ps there flat. The reset ECO now holds the rise 35 ps from the
removal limit on the base top (``reset_hold_margin``, commit e699e29, as
the speed grade's 15 ps); the ECO's timing of the reset's entry goes to
+68.1 ps, and the final top's flat timing, run on a ``slack`` sign-off of
the new layout, passes with +10.0 ps of hold at FF (an engine's own path)
before the whole sign-offs below.

Sign-offs and own checks
------------------------

Each whole sign-off ran alone, on layouts that clean clones with an empty
HOME rebuilt byte for byte: of dbbb0b2 for the four engines (``final.def``
digests 656a34ad, cba01b59, d8a88afc and 4c52c274 for the base, final,
grade and final 1.2 GHz engines) and of e699e29 for the 1.125 GHz engines
and tops (tops 2fd82836 and ff06c224, the base top's ``route/routed.odb``
cab00942). The engines' sign-offs ran in the first session, the tops'
after e699e29::

  SIGNOFF PASS pcl_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pcl_engine_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN citrine_pcl (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN citrine_pcl_final (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

  citrine_pcl  figures: ... cell_area_um2=3372.9 wire_length_um=4.287e+05 power_mw=1134.6 period_ns=0.88888 setup_slack_ns=0.023651 hold_slack_ns=0.01937
  citrine_pcl  port_skew/func/SS/clk 0.017423 ns (at most 0.044444), u_ingress.data[52]$_DFF_P_/CLK at 0.6471, mean 0.6645
  citrine_pcl  drop/VDD 1.8244 % (at most 2.5); drop/VSS 1.7807 %
  citrine_pcl  OPEN drc: fail rule/M4.W.3: 22246 of 'M4 vertical width may not be an even integer multiple of its minimum width'
  citrine_pcl_final  figures: ... cell_area_um2=3390.1 wire_length_um=4.3308e+05 power_mw=1136.9 period_ns=0.88888 setup_slack_ns=0.022386 hold_slack_ns=0.01937
  citrine_pcl_final  port_skew/func/SS/clk 0.017851 ns (at most 0.044444), u_ingress.data[52]$_DFF_P_/CLK at 0.6474, mean 0.6652
  citrine_pcl_final  drop/VDD 1.8286 % (at most 2.5); drop/VSS 1.7849 %
  citrine_pcl_final  PASS frozen: frozen.except allows 14 changes ... OPEN drc: fail rule/M4.W.3: 22360

The reset's hold margin delays the fall to the first synchronizer too: the
top reset register now takes it at edge A with +46.8 ps (+108.5 ps
before). The engines' sign-offs give +31.5 and +23.7 ps of setup, +15.3 and
+10.0 ps of hold, 139.1 and 139.4 mW, and the base engine 0.350% of static
drop. ``scripts/drc_sites.py`` places all 22,246 ``M4.W.3`` markers of the
base top on the left or right edges of the engine grid's V4 pads on the
SRAMs' M4 supply pins (11,631 VDD, 10,615 VSS, on 11,258 of the 80,200
pads), as before; the pending row has the new counts.

``make -k checks`` passes every check on the base (rc 0)::

  check-clocks-citrine_pcl: PASS ... SS insertion 630.9 to 686.7 ps, skew 55.8 ps, port registers within 30.6 ps of the mean ... (limit 44.4 ps, 5% of the period)
  check-flat-timing-citrine_pcl: PASS ... func SS setup 30.0 ps hold 48.4 ps, func FF setup 212.9 ps hold 15.4 ps, shift SS setup 5468.2 ps hold 48.4 ps, shift FF setup 5630.5 ps hold 15.4 ps
  check-reset-entry: PASS citrine_pcl at 888.88 ps: ... SS top reset register setup at edge A +46.8 ps ... FF ingress valid hold at edge A - 1 +186.9 ps ...
  check-engine-revisions: PASS 209 abstract pins and 209 layout pins compared, 0 moved, added or removed; utilization base 51.8%, final 54.7%
  check-slvt-citrine_pcl: PASS citrine_pcl: SLVT 22.9% of 26132 logic cells
  check-channels: PASS 6 channels of 5.670 to 5.670 um (limit 10 um, no logic cells ...)

On the final top the markers number 22,360 (11,649 VDD, 10,711 VSS, on
11,315 pads), all of the same kind. ``make -k checks-final`` passes every
check (rc 0)::

  check-clocks-pcl_engine: PASS pcl_engine, 2570 registers, 284 on port paths: SS insertion 216.9 to 254.6 ps, skew 37.8 ps, port registers within 21.6 ps of the mean ...
  check-clocks-citrine_pcl: PASS ... SS insertion 613.3 to 687.8 ps, skew 74.5 ps, port registers within 43.5 ps of the mean ...
  check-flat-timing-citrine_pcl: PASS ... func SS setup 23.5 ps hold 39.3 ps, func FF setup 226.9 ps hold 10.0 ps, shift SS setup 5484.7 ps hold 39.3 ps, shift FF setup 5644.8 ps hold 10.0 ps
  check-reset-entry: PASS citrine_pcl at 888.88 ps: ... SS top reset register setup at edge A +46.8 ps ... FF ingress valid hold at edge A - 1 +186.4 ps ...
  check-slvt-citrine_pcl: PASS citrine_pcl: SLVT 23.1% of 26312 logic cells

The final top's worst port register, ``u_egress.res_tag[14]``, stands
43.5 ps from the flat mean, 0.9 ps inside the limit, because the final
engine's registers pull that mean 13 ps earlier than the base's; the base
top's stands at 30.6 ps.

Tops at 1.2 GHz
---------------

The speed grade's top does not close on the new grade engine, and the
final top at 1.2 GHz was not built on it. Three layouts of the grade top,
each from the floorplan with release 1.4's settings:

- on the grade engine at 250.7 ps (skew bound 25 ps), routed and repaired
  to -107.5 ps of setup; the engine to pair merge lost 38 ps of hold after
  global route;
- on the grade engine at 289.0 ps, -174.6 ps after routing, on the profile
  select through 20 repeaters, and the reset ECO stopped: no gate of the
  result registers' cones read the synchronizer's output;
- the same with the long port-register nets on M6 and M7, -149.4 ps after
  routing and -112.5 ps of setup and -10.7 ps of hold at the end, spread
  over the key builder's profile gate enable, the half merges and the
  result tags.

The engine's input hold in the grade's view rose about 23 ps, since the
engine now has fewer input buffers, but the cause of the top's spread was
not found. Layout 88's settings for the cell mirrored at routing and the
six resized clock leaves no longer apply to a new layout, and stand in
``flow/retired`` (commit b727fa7), out of the build and CI; they run at
6e2167f. The 1.2 GHz levels of this release are release 1.4's, at
6e2167f, which lack the permit; the row ``write-permit-1200`` in
``signoff/pending`` says so.

What was not run
----------------

``make signoff`` from a clean checkout was not run, nor were the release
bars (``signoff run --release``) on any level: the whole sign-offs, one at
a time, took the session. ``make handoff`` was not run. The 1.2 GHz tops
were not signed off and the final top at 1.2 GHz was not laid out on the
new engines; ``make checks-grade`` and ``make checks-final-grade`` were not
run. The scan-reset bench runs on the RTL alone: that shifting in the
netlist never writes an SRAM rests on the permit's flops being out of the
chains, which the scan step's chain report shows, and was not simulated.
The 1.2 GHz engines' whole sign-offs were not completed: the grade
engine's was stopped to give the tops' second sign-offs the machine, after
23 checks had passed (``slack``, ``clocks``, ``frozen``, ``equiv``,
``rtl``, ``lvs``, ``bench`` and ``coverage`` among them) and before
``drc``, ``power``, ``ir``, ``gatesim`` and ``mutants`` had ended; the
final engine at 1.2 GHz was not signed off. Their
utilization and pins are those of ``make compare-engines-grade`` and
``compare-engines-final-grade``, and their clock insertion that of the
clock-tree step.
