Run 29: the grade top's flat hold and the final engine's insertion
==================================================================

Release 1.6 (run 28) left two figures of its 1.2 GHz levels unmet: with
its engines flat, the grade top missed hold at FF by 0.5 ps on
``hdr_data[8]``, and the final engine at 1.2 GHz clocked its latest
register 20.3 ps after the grade engine's at the sign-off. This run mends
both, lays out the grade top, the final engine at 1.2 GHz and the final
top at 1.2 GHz again, signs them off, and takes the 1.125 GHz levels' flat
figures again with the corrected flat script. It ran in one session on a
machine whose build folder started empty; every layout was rebuilt from
the committed files.

Rebuilt as they were
--------------------

From an empty build folder the committed scripts rebuilt the base engine,
both 1.125 GHz tops and the final engine at 1.125 GHz byte for byte as in
runs 27 and 28 (``final.def`` 656a34ad, 2fd82836, ff06c224, cba01b59), and
the grade engine, the grade top and the final engine at 1.2 GHz as in run
28 (d8a88afc, 84f9edfd, b043af4a). The grade engine's whole sign-off ran
again and passed with run 28's figures (+30.8 ps, +9.4 ps, 148.2 mW).

The grade top's hold with the engines flat
------------------------------------------

The port budgets count from the register nearest the registers' mean clock
arrival at every corner. In the top's own timing, which reads the engines
by their views, that is a register of the top's (on run 29's layout
``u_key_builder.profile_word[91]``); with the engines flat their 19,912
registers join the mean, and on run 28's layout, with the sign-off's
parasitics, the budgets counted from ``u_egress.g_line[14].tag_q[12]``
(411.4 ps at FF, midway between its early and late arrival, against a mean
of 411.6 ps). A hold check takes the reference's early arrival and the
header register's late one, and the header registers stand at the spine's
west end: in the ECO's own timing below, ``hdr_data[8]``'s register takes
its clock 60 ps after the reference's early arrival at FF. So
``hdr_data[8]`` kept -0.5 ps of hold flat where the top's sign-off kept
+12.3 ps, and no step of the flow timed against the flat budgets.

A new stage on the grade top, between detailed routing and the reset ECO
(commit 532bce9), writes the routed top's and the grade engine's netlists
and extracted wires (``flow/flat_parts.tcl``), times the top with its
engines flat as ``check-flat-timing`` does and names the register that the
budgets then count from (``flow/flat_reference.tcl``), and repairs the
header inputs' paths against those budgets with every other cell and net
held (``flow/eco_hold.tcl``). The layout tool's extraction is not the
sign-off's: on run 28's layout its wires carried 97.1 pF in all against
the sign-off's 91.2 pF, the budgets counted from
``u_egress.g_line[9].valid_q``, and the header inputs' flat hold at FF read
+5.0 ps where the sign-off's parasitics give -0.5 ps; the ECO's margin of
15 ps covers that difference. Three trials of the ECO, each on the same
routed top:

=========================================== ======= ================= =================
ECO                                         Buffers Flow, flat:       Sign-off's
                                                    FF hold, SS setup timing: top setup
=========================================== ======= ================= =================
15 ps hold margin, no setup bound           460     +21.2, -0.2 ps    not run
and 20 ps of setup against the flat budgets 284     +19.4, +18.8 ps   +5.8 ps (kept)
and 20 ps against the top's own budgets     327     +23.9, +12.6 ps   +1.2 ps
=========================================== ======= ================= =================

The header inputs' window is narrow: their registers are clocked after the
flat reference at FF and before the top's own reference at SS, and each
bound loses the clock paths' on-chip variation. Held against the top's own
budgets in the flow's timing the ECO did worse at the sign-off, because
the flow's extraction takes another register for those budgets than the
sign-off's (the third trial's figure is from a partial sign-off run,
``--only parasitics,slack``). The second trial ships (commit a2c339b
states the three);
the reset ECO took one of its 284 buffers out again
(``runs/top_grade_hold_eco_cells.png``: the 283 hold buffers in red, at the
header pins).

On the grade top so made (``final.def`` 795c5506) the whole sign-off is
SIGNOFF OPEN on the ``drc`` 'tool:' item alone, and ``make checks-grade``
passes every check (rc 0)::

  SIGNOFF OPEN citrine_pcl_1200 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record
  citrine_pcl_1200  figures: ... power_mw=1208.8 period_ns=0.83333 setup_slack_ns=0.005845 hold_slack_ns=0.014426
  citrine_pcl_1200  setup/func/SS 0.005845 ns, hdr_data[52] to u_ingress.data[52]$_DFF_P_/D
  citrine_pcl_1200  port_skew/func/SS/clk 0.01631 ns (at most 0.041667), mean 0.669; drop/VDD 1.9433 %, drop/VSS 1.8973 %
  citrine_pcl_1200  drc: fail rule/M4.W.3: 20474 of 'M4 vertical width may not be an even integer multiple of its minimum width'
  check-flat-timing-citrine_pcl: PASS citrine_pcl with 8 x pcl_engine flat: func SS setup 17.9 ps hold 29.9 ps, func FF setup 203.8 ps hold 9.3 ps, ...
  check-clocks-citrine_pcl: PASS citrine_pcl with 8 x pcl_engine flat, 23169 registers, 337 on port paths: SS insertion 635.3 to 690.8 ps, skew 55.5 ps, port registers within 23.8 ps of the mean; ...
  check-reset-entry: PASS citrine_pcl at 833.33 ps: ... SS ingress valid setup at edge A +37.2 ps ... FF top reset register hold at edge A - 1 +150.9 ps
  check-slvt-citrine_pcl: PASS citrine_pcl: SLVT 16.7% of 20126 logic cells (limit 35%; ...)

The flat report (``make flat-report-grade``) gives the header inputs
+19.6 ps of setup at SS and +18.2 ps of hold at FF; the worst hold flat,
+9.3 ps, is inside an engine. The hold ECO cost the header inputs' setup
at the top's own sign-off: +5.8 ps on ``hdr_data[52]``, where run 28's
layout kept +27.3 ps on its worst path. ``scripts/drc_sites.py`` places all
20,474 ``M4.W.3`` markers on the V4 pads over the SRAMs' supply pins, as in
run 28 (10,778 VDD, 9,696 VSS, on 10,353 pads).

The final engine's insertion
----------------------------

``check-engine-insertion`` (``make checks-final-grade``, commit a82da15)
compares both engines' registers at SS on their sign-off runs' netlists
and parasitics. On run 28's final engine (rebuilt, b043af4a)::

  check-engine-insertion: FAIL pcl_engine_final_1200 against pcl_engine_1200 at SS: mean 265.6 ps against 262.6 ps (+3.0 ps); latest register 294.5 ps against 274.2 ps (+20.3 ps), tolerance 5.0 ps; over it: latest register

Its latest register, ``g_level[1].u_level.cut_even[3]``, was the only sink
of a BUFx4 leaf buffer 39.4 um away (10.5 fF, 58.8 ps at SS), 12.5 ps after
the next clock pin; the clock-tree step's placement estimate put it at 302.6 ps
among a dozen registers and SRAMs within 3 ps of it, so the step's check
on the estimate passed. Where a layout sets ``clock_far_leaf_reach``, a
leaf buffer with a sink farther than that now takes the strongest clock
buffer. On trial layouts, measured by the check on each layout's exported
netlist and parasitics:

========================================= ============ ===============
Final engine at 1.2 GHz                   Mean at SS   Latest register
========================================= ============ ===============
run 28 (LVT BUFx12f ahead of the root)    +3.0 ps      +20.3 ps
leaves over 38 um strongest, LVT BUFx12f  +10.1 ps     +14.3 ps
leaves over 38 um strongest, SLVT BUFx12f -4.2 ps      +0.4 ps
========================================= ============ ===============

The 17 stronger leaves load the tree and move every register about 7 ps
later; the SLVT cell ahead of the root moves them 14 ps earlier. Swapping
that cell on the last layout's netlist, with its parasitics, kept the
latest register 16.2 ps after the mean with every cell tried, so the 5 ps
window holds a mean from 257.6 to 263.0 ps: BUFx16f (SLVT) gave -0.2 and
+4.4 ps, BUFx10 +0.3 and +4.9 ps, BUFx12 +3.3 and +7.9 ps, the RVT BUFx12f
+10.2 and +14.8 ps. The SLVT BUFx12f ships (commit a82da15), and the
engine's settings set no estimate targets any more; the check's negative
copy gives that cell its RVT flavour.

The final top's first whole sign-off on that engine failed two checks
that the engine's own does not see. ``electrical``: ``key_valid`` reached
its first buffer 39 um from its pin, so the engine's timing view gave the
pin 11.8 fF and a 0.298 ns limit, which the top's nets into engines 1 and 5
broke at SS (0.317 ns). ``drc``: four ``V0.M1.AUX.3`` markers, three at
one place in engines 1, 4 and 5, where the router reached the B pin of
``_14577_`` (OR2x2) with M1 over its V0, and one in the top beside an ECO
gate. The engine's own ``drc`` windows do not cover that place, and the
kit's deck (KLayout) on a 7 by 3 um window of the engine's GDS around it
found the marker. An ECO stage on the routed engine (``flow/eco_engine.tcl``,
commit 2777dd4) puts a BUFx4 beside ``key_valid``'s pin (the view then
gives 0.67 fF and 0.320 ns), and moves ``_14577_`` two sites west with its
nets routed again; routed again in place it drew the same marker. The kit's
deck on the same window then finds none. The engine's clock is untouched
and its insertion figures stay as above.

On the final engine so made (``final.def`` 4c897edd, 55.8% utilization)
the whole sign-off passes::

  SIGNOFF PASS pcl_engine_final_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  pcl_engine_final_1200  figures: ... power_mw=149.09 period_ns=0.83333 setup_slack_ns=0.034127 hold_slack_ns=0.010212
  pcl_engine_final_1200  drop/VDD 0.267 %, drop/VSS 0.41457 % (at most 0.5); port_skew/func/SS 0.016342 ns, mean 0.2583
  check-engine-insertion: PASS pcl_engine_final_1200 against pcl_engine_1200 at SS: mean 258.4 ps against 262.6 ps (-4.2 ps); latest register 274.6 ps against 274.2 ps (+0.4 ps), tolerance 5.0 ps

The final top at 1.2 GHz
------------------------

The decoder's ECO ran again on run 29's grade top with this engine's
views (177 gates added, 57 swept, nine registers four buffers late, as in
run 28), and ends at +23.3 ps of setup in the flow's timing. The first
whole sign-off of the final top, on the final engine before its ECO stage,
failed ``electrical`` and ``drc`` as above (SIGNOFF FAIL, +5.5 ps setup).
With the final engine of the ECO stage the final top's layout
(``final.def`` 15dc0a67; 2c18732f with the engine before it) no longer
holds the top's marker beside the ECO gate (the kit's deck finds none on
a window around it, nor on the spine from x = 200 to 350 um, where the
ECO's gates stand), and the whole sign-off is SIGNOFF OPEN on the
``drc`` 'tool:' item alone; ``make checks-final-grade`` passes every check (rc 0)::

  SIGNOFF OPEN citrine_pcl_final_1200 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record
  citrine_pcl_final_1200  figures: ... power_mw=1215.8 period_ns=0.83333 setup_slack_ns=0.004679 hold_slack_ns=0.014032
  citrine_pcl_final_1200  setup/func/SS 0.004679 ns, hdr_data[52] to u_ingress.data[52]$_DFF_P_/D
  citrine_pcl_final_1200  port_skew/func/SS/clk 0.018056 ns (at most 0.041667), mean 0.6707; drop/VDD 1.9551 %, drop/VSS 1.9091 %
  citrine_pcl_final_1200  electrical: slew/func/SS 0 pins over; worst eco__10373_/A 0.3035 ns (at most 0.32)
  citrine_pcl_final_1200  drc: fail rule/M4.W.3: 20495 of 'M4 vertical width may not be an even integer multiple of its minimum width'
  check-engine-final-revisions: PASS 209 abstract pins and 209 layout pins compared, 0 moved, added or removed; utilization base 51.8%, 1.2 GHz 55.8%
  check-engine-insertion: PASS pcl_engine_final_1200 against pcl_engine_1200 at SS: mean 258.4 ps against 262.6 ps (-4.2 ps); latest register 274.6 ps against 274.2 ps (+0.4 ps), tolerance 5.0 ps
  check-flat-timing-citrine_pcl: PASS citrine_pcl with 8 x pcl_engine flat: func SS setup 15.1 ps hold 32.1 ps, func FF setup 202.2 ps hold 10.3 ps, ...
  check-clocks-citrine_pcl: PASS citrine_pcl with 8 x pcl_engine flat, 23817 registers, 337 on port paths: SS insertion 630.4 to 816.8 ps, skew 186.4 ps, port registers within 27.8 ps of the mean; ...
  check-reset-entry: PASS citrine_pcl at 833.33 ps: ... SS ingress valid setup at edge A +36.1 ps ... FF top reset register hold at edge A - 1 +150.4 ps
  check-slvt-pcl_engine: PASS pcl_engine: SLVT 12.6% of 13842 logic cells (limit 35%; ...)
  check-slvt-citrine_pcl: PASS citrine_pcl: SLVT 17.3% of 20335 logic cells (limit 35%; ...)

``scripts/drc_sites.py`` places all 20,495 markers on the V4 pads over the
SRAMs' supply pins (10,692 VDD, 9,803 VSS, on 10,364 pads); the sign-off's
list holds no ``V0.M1.AUX.3`` marker. Its ``[frozen]`` check passes with
the list of run 28 (57 swept cells, eight late-clock buffers, nine late
registers). The final engine's flow report of the child address gives
+41.9 ps (node) and +50.4 ps (leaf) against the period on the routed
engine (``make final-grade-engine-address``). The flat report (``make
flat-report-final-grade``) gives the header inputs +23.1 ps of setup at SS
and +15.4 ps of hold at FF.

Like the grade top's, the final top's worst setup at its own sign-off is
on a hold-buffered header input: ``hdr_data[52]``, +4.7 ps, where run 28's
final top kept +20.3 ps.

The 1.125 GHz levels' flat figures
----------------------------------

The 1.125 GHz levels were not laid out again. Their layouts' netlists and
parasitics were exported by partial sign-off runs (``signoff run ... --only
parasitics``), and ``make checks`` and ``make checks-final`` ran on them
(rc 0). With the flat script's correction (06db189) the base top keeps
+35.1 ps of setup at SS and +15.4 ps of hold at FF with its engines flat
(run 27 gave +30.0 and +15.4 ps), and the final top +23.5 and +10.0 ps (as
run 27). With the engines flat the base top's port registers lie within
30.6 ps of the mean at SS and the final top's within 43.5 ps.

What was not run
----------------

The release bars (``signoff run --release``) ran on the four engines, each
alone after the whole sign-offs, and each passed::

  SIGNOFF PASS pcl_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pcl_engine_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS pcl_engine_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS pcl_engine_final_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Those of the four tops were
not run; each stays SIGNOFF OPEN on its ``drc`` 'tool:' item, which the
release bars do not let stand. ``make handoff`` ran on this run's layouts
and sign-off runs and wrote 121 files (``MANIFEST`` sha256 226cfb2b); the
1.125 GHz levels' netlists, parasitics and timing facts in it come from the
partial sign-off runs above, since their whole sign-offs were not run
again.

``make signoff`` from a clean checkout was not run: it takes about four
and a half hours, longer than this session held after the layouts. The
kit's deck (KLayout) ran only on windows around the ``V0.M1.AUX.3``
markers and on the final top's ECO region of the spine; a run on the
whole engine GDS was stopped unfinished, so the engines' layouts were not
searched for that rule beyond the sign-off's windows. The merge classes'
movement between neutral settings was not measured. The margins of the
grade top's hold ECO rest on one layout's comparison of the layout tool's
extraction with the sign-off's. ``.ci/run`` passed on clean clones of
a2c339b and 0ec3669 with an empty HOME, in 20 and 22 minutes beside the
whole sign-offs. The settings' comments changed once more after the
sign-offs (commit 43abbe0); its scripts rebuilt the grade top, the final
engine and the final top at 1.2 GHz byte for byte (795c5506, 4c897edd,
15dc0a67).
