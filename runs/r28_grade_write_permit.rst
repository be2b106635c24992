Run 28: the speed grade with the write permit
=============================================

Run 27 laid out both 1.2 GHz engines with the write permit, but the speed
grade's top did not close on the new grade engine (-107.5 to -112.5 ps of
setup on three layouts) and the final top at 1.2 GHz was not built, so the
1.2 GHz levels shipped were release 1.4's, whose engines write a rule torn
when a scan session follows a reset in traffic. This run finds the cause,
mends the top's flow, lays out all four 1.2 GHz levels with the permit and
signs them off. It ran in one session on a machine whose build folder
started empty; every layout was rebuilt from the committed files.

The grade engine and the base engine rebuilt byte for byte as in run 27
(``final.def`` digests d8a88afc and 656a34ad), and release 1.4's grade
engine, rebuilt from a clone of 6e2167f, as in run 26 (8bad5224).

The cause
---------

The grade top's scripts are release 1.4's up to routing but for the layers
of the profile and merge nets, and the top's RTL is unchanged; only the
engine's views differ. The top was laid out from the floorplan to global
route with the scripts of this commit on four combinations of views, all
with release 1.4's top netlist (setup at SS at the end of the global-route
stage, which repairs):

================================================ ============= ==============
Engine views                                     Global route  Repair buffers
================================================ ============= ==============
release 1.4's abstract and timing views          -47.1 ps      9,483
the permit's abstract, release 1.4's timing      -141.7 ps     n/a
release 1.4's abstract, the permit's timing      -171.5 ps     n/a
the permit's abstract and timing views           -144.5 ps     9,798
================================================ ============= ==============

The two abstracts differ only in the edge detail of the obstructions, and
either view alone moved the result by about 100 ps, so no property of the
new engine causes the miss: the top's repair at global route is unstable.
The grade top itself (the permit's views and netlist, as run 27's third
layout, which this run reproduced at -149.4 ps at global route and
-112.5 ps at its end) behaves alike. On these layouts the global-route
stage's slew and load repair put 9,483 to 9,798 buffers on 8,467 to 8,753
nets, the timing repair then started 525 to 645 ps short, and the stage
ended 47 to 211 ps short. Those buffers answer the repair's own crosstalk
estimate on about 8,200 nets into or over the engines (8,198 on the layout
of the table's last row), which the place-and-route tool buffers by
default although no timing aim asks for it and the sign-off has no limit
for it. In the 21.6 um spine they form chains of repeaters on the long
merge, profile and result nets (run 27 found the profile select behind 20
of them). A stage that adds that many cells on the crowded nets ends where
small changes put it. Raising the price of area that the repair may
pay for speed (20% of area for 1% of the period, as the ECOs do) did not
help: -211.5 ps at global route.

The mend
--------

The grade top's settings set ``top_noise_cures 0`` (commit 9e72518), which
every top stage and both ECOs apply through ``top_repair_settings``: the
repairs put no buffers against crosstalk where no limit asks for them. On
the grade top the global-route stage then adds 213 repair buffers and ends
at -7.5 ps, and the routed repair at +31.3 ps of setup and +15.2 ps of hold
in the flow's own timing. The base top does not set it and rebuilt byte for byte
(``final.def`` 2fd82836, ``route/routed.odb`` cab00942, as in run 27).

With fewer buffers the repair drove ``rst_n`` past its port buffer through
a pair of inverters, and the reset ECO, which took only buffers off
``rst_n``, stopped: no gate that reads ``rst_n`` stood near the result
synchronizer. It now takes out pairs of inverters below ``rst_n``, its
port buffer and the synchronizer's nets too. On the grade top it takes out
4 repeaters and 3 pairs, and the reset's entry goes from -434.8 ps to
+39.0 ps in the ECO's own timing.

The first whole sign-off of that layout failed ``electrical``: a net behind
``test_mode`` ran 140 um from one INVx1 to the reset synchronizer's gates,
with 0.50 ns of slew at SS against the 0.32 ns limit (5 pins). Release 1.4's
grade top, with the crosstalk buffers, passed that check. The timer keeps no slew on nets under case
analysis and the estimate leaves their wires out, so no repair of the flow
saw it. Where the layout sets ``case_net_slews`` (the grade top), the reset
ECO now lists the nets over their slew limit on the routed wires with the
case analysis on ``scan_en`` and ``test_mode`` lifted, frees them for its
repair, repairs their slews with it lifted, and places and times again
before its timing repair (commit 98ef96f). It repaired that one net (its
driver resized and one buffer), and no pin is over its limit with the case
analysis lifted; the ECO's timing ends as before, +31.3 ps of setup and
+1.7 ps of hold, and the reset's entry at +39.0 ps.

The final revision at 1.2 GHz
-----------------------------

The final top at 1.2 GHz is the grade top's routed layout with the
decoder's ECO, with the final engine at 1.2 GHz in place of the grade
engine. On the new grade top it ended 24.5 ps short: the final engine's
outputs came up to 82 ps later than the grade engine's (``match_priority``
and ``match_action`` at SS), and the pair merge missed by 19.4 ps; and the
changed cones read a header bit's copy behind a 138 ps hold buffer of the
grade top. The final engine at 1.2 GHz now keeps its outputs to 520 ps
before the top's capture (constraints), which the grade engine as laid out
leaves the top (its latest output, ``match_valid``, 280 ps after the mean
arrival at SS), and the ECO's source taps stop at hold buffers (commit
c331feb). With the tighter outputs the engine's tree came out late with
the BUFx8 ahead of its root (298.0 and 312.0 ps mean and latest register
at the clock-tree step, against 289.0 and 299.2 ps) and with a BUFx16f
(293.4 and 307.4 ps); a BUFx12f puts it at 288.3 and 302.4 ps, within the
5 ps, at 55.5% utilization routed. The ECO (177 gates added, 57 swept,
nine registers four buffers late) then ends at +17.3 ps in the flow's
timing. The final top's ``[frozen]`` list names the new layout's swept
cells and late-clock buffers; the six resized leaf buffers of release 1.4
are not needed.

Sign-offs and own checks
------------------------

Each whole sign-off ran alone, on the layouts built in this session from
the committed scripts (``final.def`` digests: grade engine d8a88afc, final
engine at 1.2 GHz b043af4a, grade top f60f4314 before the slew repair and
84f9edfd after it, final top at 1.2 GHz a68d6e53)::

  SIGNOFF PASS pcl_engine_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pcl_engine_final_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL citrine_pcl_1200 (not signed off): 28 passed; failed: electrical; open: drc; ...   (before the slew repair)
  SIGNOFF OPEN citrine_pcl_1200 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record
  SIGNOFF OPEN citrine_pcl_final_1200 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

  pcl_engine_1200        figures: ... power_mw=148.16 period_ns=0.83333 setup_slack_ns=0.030793 hold_slack_ns=0.009353
  pcl_engine_1200        drop/VDD 0.33386 %, drop/VSS 0.36043 % (at most 0.5); port_skew/func/SS 0.010885 ns, mean 0.2626
  pcl_engine_final_1200  figures: ... power_mw=148.94 period_ns=0.83333 setup_slack_ns=0.032712 hold_slack_ns=0.01303
  pcl_engine_final_1200  drop/VDD 0.27071 %, drop/VSS 0.46171 % (at most 0.5); port_skew/func/SS 0.029053 ns, mean 0.2655
  citrine_pcl_1200       figures: ... power_mw=1208.6 period_ns=0.83333 setup_slack_ns=0.027296 hold_slack_ns=0.012292
  citrine_pcl_1200       port_skew/func/SS/clk 0.017271 ns (at most 0.041667), mean 0.6689; drop/VDD 1.9433 %, drop/VSS 1.8973 %
  citrine_pcl_1200       OPEN drc: fail rule/M4.W.3: 20474 of 'M4 vertical width may not be an even integer multiple of its minimum width'
  citrine_pcl_final_1200 figures: ... power_mw=1214.4 period_ns=0.83333 setup_slack_ns=0.020335 hold_slack_ns=0.012766
  citrine_pcl_final_1200 port_skew/func/SS/clk 0.019277 ns (at most 0.041667), mean 0.6709; drop/VDD 1.9531 %, drop/VSS 1.9071 %
  citrine_pcl_final_1200 OPEN drc: fail rule/M4.W.3: 20451 of 'M4 vertical width may not be an even integer multiple of its minimum width'

The first whole sign-off of the final engine at 1.2 GHz, on its layout
with the 450 ps output budget, had passed too (+46.2 ps, +10.6 ps); that
layout was replaced. ``scripts/drc_sites.py`` places all 20,474
``M4.W.3`` markers of the grade top on the left or right edges of the
engine grid's V4 pads on the SRAMs' M4 supply pins (10,778 VDD, 9,696 VSS,
on 10,353 of the 80,200 pads), as before, with the sign-off's version 1.6d;
the pending row has the new counts.

``make -k checks-grade`` passes every check but the flat timing (rc 2)::

  check-engine-speed-grades: PASS 209 abstract pins and 209 layout pins compared, 0 moved, added or removed; utilization base 51.8%, 1.2 GHz 52.3%
  check-slvt-citrine_pcl: PASS citrine_pcl: SLVT 17.1% of 19843 logic cells (limit 35%; ...)
  check-clocks-citrine_pcl: PASS citrine_pcl with 8 x pcl_engine flat, 23169 registers, 337 on port paths: SS insertion 635.3 to 690.8 ps, skew 55.5 ps, port registers within 23.9 ps of the mean; ...
  check-flat-timing-citrine_pcl: FAIL citrine_pcl with 8 x pcl_engine flat: func SS setup 18.3 ps hold 29.9 ps, func FF setup 204.5 ps hold -0.5 ps, ...
  check-reset-entry: PASS citrine_pcl at 833.33 ps: ... SS ingress valid setup at edge A +27.8 ps ... FF top reset register hold at edge A - 1 +154.5 ps ...

The flat check first failed by 13.2 ps of hold at FF on ``hdr_data[8]``:
it read the constraints before the parasitics, so the register that the
port budgets count from was picked on arrivals without wires, one in
engine 3 39 ps before the mean at FF (``signoff/pending``,
``flat-timing-reference``). Read after the parasitics (commit 06db189), the
reference is ``u_egress.g_line[14].tag_q[12]``, at 384.8 ps at FF against a
flat mean of 411.6 ps, and ``hdr_data[8]`` into its header register still
misses by 0.5 ps, ``hdr_data[18]`` keeps +2.6 ps; the top's own sign-off
holds them at +12.3 ps or more. A hold repair there changes the routed
grade top and with it the final top at 1.2 GHz, and both whole sign-offs
again, which the session could not hold; the miss stays in
``signoff/pending`` (``flat-hold-citrine_pcl_1200``). The flat report
(``make flat-report-grade``) gives +18.4 ps on the result and test outputs,
+35.7 ps from the pair merge to the column merge and +49.4 ps from the
column merge to the result at SS.

On the final top at 1.2 GHz the markers number 20,451 (10,702 VDD, 9,749
VSS, on 10,342 pads), all of the same kind, and its ``[frozen]`` check
passes with the new layout's 57 swept cells, eight late-clock buffers and
nine late registers listed. ``make -k checks-final-grade`` passes every
check (rc 0)::

  check-engine-final-revisions: PASS 209 abstract pins and 209 layout pins compared, 0 moved, added or removed; utilization base 51.8%, 1.2 GHz 55.5%
  check-clocks-pcl_engine: PASS pcl_engine, 2570 registers, 285 on port paths: SS insertion 255.2 to 294.5 ps, skew 39.3 ps, port registers within 28.9 ps of the mean; ...
  check-clocks-citrine_pcl: PASS citrine_pcl with 8 x pcl_engine flat, 23817 registers, 337 on port paths: SS insertion 637.2 to 817.1 ps, skew 179.9 ps, port registers within 21.9 ps of the mean; ...
  check-flat-timing-citrine_pcl: PASS citrine_pcl with 8 x pcl_engine flat: func SS setup 16.6 ps hold 33.3 ps, func FF setup 202.8 ps hold 0.0 ps, ...
  check-reset-entry: PASS citrine_pcl at 833.33 ps: ... SS ingress valid setup at edge A +27.3 ps ... FF top reset register hold at edge A - 1 +154.0 ps ...
  check-slvt-citrine_pcl: PASS citrine_pcl: SLVT 17.6% of 20055 logic cells (limit 35%; ...)

The final engine at 1.2 GHz stands within 2.9 ps of the grade engine on
its registers' mean at the sign-off (265.5 against 262.6 ps) but its latest
register 20.3 ps after the grade engine's (294.5 against 274.2 ps), over
the 5 ps asked; the pending row has the figures. Its flow report of the
child address gives +67.1 ps (node) and +36.6 ps (leaf) against the period
after hold repair (``make final-grade-engine-address``), and the grade
engine's gives a reserve of 174.6 ps (node) and 214.2 ps (leaf).

The scripts of 06db189 rebuilt the base engine, both 1.125 GHz tops and the
final engine at 1.125 GHz byte for byte as in run 27 (``final.def``
656a34ad, 2fd82836, ff06c224 and cba01b59; the base top's reset stage ran
again with the changed ECO script).

What was not run
----------------

``make signoff`` from a clean checkout was not run, nor were the release
bars (``signoff run --release``) on any level, nor ``make handoff``. The
1.125 GHz levels' sign-offs and ``make checks`` and ``make checks-final``
were not run again; their layouts rebuilt byte for byte, but their flat
figures come from run 27, before the flat script's correction. The hold
miss of 0.5 ps with the engines flat on the grade top's header input was
not repaired (``signoff/pending``). The merge classes' movement between
neutral settings was not measured on run 28's layout. The power breakdown
tables of doc/integration.rst for the 1.2 GHz levels are release 1.4's;
only the totals were taken again. ``.ci/run`` passed on a clean clone of
98ef96f with an empty HOME, in 38 minutes beside a whole sign-off.
