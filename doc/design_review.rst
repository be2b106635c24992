Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and each fault below was shown with a failing
case. A second set of cases came from reading the plan and the requirements
later. The table keeps each case, its severity, the fix, and the test or run
that covers it. The status of each test is in the verification document and
the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's SRAM models OR a write into the old word and turn the whole
       array to X on an unknown address, so rewriting a cut node as a leaf
       pointer stores format 3 and a cleared rule valid bit still reads 1.
     - high
     - Every simulation uses the project's own SRAM models, in which a write
       replaces the word. Chip enables are low on idle and skipped slots.
     - bench run ``overwrite`` on RTL, and the sign-off gate simulation of
       every run on both netlists
   * - R2
     - Mirroring the north row put its ports on the die's north edge, so no
       engine pin faced the spine.
     - high
     - The north row is placed R0 and the south row MX.
     - the floorplan check in CI (pin sides, macro orientation) and the
       placed top's picture
   * - R3
     - A rule spans two SRAMs written by two packets, so a lookup between
       them could match a mixed rule.
     - medium
     - The engine holds the low half in a register, and the high half writes
       both SRAMs of the slot in one cycle.
     - bench run ``atomic``
   * - R4
     - Key banks gated by ``key_valid`` alone keep a lookup's key when a
       configuration write follows in the next cycle, so the wrong word is
       written.
     - medium
     - Key banks are enabled by a lookup or a configuration write.
     - bench run ``back_to_back`` and the mutant run
   * - R5
     - With VDD and VSS alternating on one 50 um bump grid, the top's drop
       reads about 4% against its 2.2% share.
     - high
     - Each rail has its own 50 um bump grid, offset by 25 um. The budget is
       2.5% for the top and 0.5% for an engine. The M7 to M9 mesh is sized
       for the engines' 1.1 W, with M8 and M9 straps every 5.4 um for each
       rail and M7 straps every 2.7 um over the engines.
     - sign-off ``ir``: the engine passes (0.346%, run 07) and the top
       passes (1.93% VDD, 1.73% VSS, run 09)
   * - R6
     - The 6 um south band cannot hold thirteen copies of the 128-bit key,
       and each two-level node channel would need about 395 vertical
       tracks against 388.
     - medium
     - Each level's key copy sits in its node channel and passes east. The
       band keeps only the input and output registers, sideband and best-of-R.
     - congestion map and overflow of the first engine global route (run
       02)
   * - R7
     - Hold buffers on the shared select-to-pin net of the SRAM address cost
       a third of the 150 ps reserved for the final revision.
     - medium
     - The configuration and bypass legs are padded ahead of the select, and
       the 150 ps is measured after hold repair.
     - child-address slack at SS after hold repair, 209.5 ps node and
       229.6 ps leaf (runs 03 and 05)
   * - R8
     - The base accepts the reserved format 3, acknowledges it as written,
       and the walk then follows a wrong child.
     - high
     - Root and node words with format 3 or a reserved bit are rejected
       (status 3), and a walk treats format 3 as empty.
     - bench run ``reserved``
   * - R9
     - A merge that keeps its west input on a tie reports engine 4 where
       engine 1 must win.
     - medium
     - Every merge node compares priority and then engine number.
     - bench run ``ties``
   * - R10
     - ``rst_n`` rising inside the synchronizer's recovery window makes the
       first accepted cycle one edge late, so a header in the stated cycle
       is dropped.
     - medium
     - The first accepted cycle is counted for the late outcome, and the
       header in the cycle before it may be dropped.
     - bench run ``reset``
   * - R11
     - After a scan unload, ``cfg_valid`` or a result valid can be left set,
       so the first functional edges write a random word and send a result.
     - medium
     - In test mode the internal reset follows ``rst_n`` and the
       synchronizer is held clear, so leaving test mode passes through a
       full reset.
     - the scan shift check at the top, which leaves test mode and finds no
       result before the reset completes, and the bench run ``reset``
   * - S1
     - Low half of slot 0, low half of slot 1, high half of slot 0: with one
       holding register per engine, slot 0 receives slot 1's low half, and
       every packet is acknowledged as written. A lone high half, or a reset
       between the halves, does the same.
     - high
     - The configuration decoder records the engine, slot and bucket of the
       last accepted low half, and rejects a high half that does not match
       it (status 4). The record is cleared by reset and by every high half.
     - bench runs ``pairing`` and ``reset``
   * - S2
     - The first synthesis gave about 7,000 cells per engine at R = 4
       against 22,000 planned, so the planned outline of 240 by 90 um would
       have been mostly empty.
     - medium
     - R is set to 6, the allowed value nearest the plan, and the outline is
       derived from the synthesized engine (136 SRAMs in the block).
     - run 01 (rules per bucket) and the routed engine's utilization
   * - S3
     - With one synchronizer in the west column, the result valid in the
       east column could not be cleared at the first edge after ``rst_n``
       falls: the wire across the die took 550 to 600 ps.
     - medium
     - A second synchronizer stands beside the result register, and
       ``rst_n`` had to fall 700 ps before the edge it is counted at; case
       E1 replaces that bound with a timed window.
     - top placement run records, bench run ``reset``
   * - S4
     - With ``clk`` on the west edge, the top's clock tree reached 890 ps of
       insertion at the east end, and one register drove all eight engine
       resets across the die (21.8 ps short at sign-off).
     - medium
     - ``clk`` and ``rst_n`` enter from the north edge in the middle
       channel, and each engine column has its own reset register.
     - top timing sign-off
   * - S5
     - The plan gives no clock insertion budget, while the results leave
       about 1 mm from the clock pin. At 650 ps of insertion at SS, 5% OCV
       on both ends of a port or spine path costs about 65 ps of setup, and
       the merge to the result registers lost 100 ps between two layouts
       that differed in one blockage.
     - medium
     - The specification states the clock plan from the routed top: the
       insertion to each engine pin, each engine's own insertion, and the
       spread of the header and result registers against the mean arrival,
       each with the check that holds it. The result registers take their
       clock one buffer late, within the port-register limit (two until
       run 27, where the engine of the write permit put them 55.7 ps from
       the flat mean).
     - check-clocks-top, the top's timing sign-off (port skew), run 12's
       flat timing of two layouts, run 27

Final revision
--------------

The two-field cut changes the architecture, so its plan (the final
revision's sections of the interface and the specification) went through
the same review before its RTL, by a reviewer who had only the requirements
and that plan. Cases F1 to F4 were faults and were fixed. Cases F5 to F9
were worked through and hold, and each has a test.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Area against the headroom. The routed base leaves about 170 um2 below
       56%, and the base grew 1.6 times from synthesis to routing. The
       estimated 140 um2 at synthesis would then take about 229 um2 routed,
       57.6%.
     - high
     - The second cut starts on a byte of its field (``offset2`` a
       multiple of 8), which the interface states and the decoder checks.
       Moving the shift into the even stage was rejected, because that stage
       has 70.8 ps of slack at level 5.
     - run 10 (trial synthesis, 55.4% to 55.9% predicted), run 11 (placed
       final engine)
   * - F2
     - The revision probe wrote ``0x3`` into a live root, so every lookup of
       that engine went to level 1 word 0 until the real root was written,
       24 cycles or more.
     - medium
     - The probe writes a node-level word after reset, while the root is
       still empty. Software stops a tree load at the first status 3.
     - bench run ``reserved`` (the probe at level 1 word 0 on the final
       revision, and format 3 node words refused on the base)
   * - F3
     - The final engine gets a new clock tree, but the top changes only by a
       functional ECO, so nothing held the final engine's insertion delay to
       the base's, on which the top's tree is balanced.
     - medium
     - The final engine's insertion is compared with the base's at the same
       stage, and the top's ECO rebalances the engine branches if the two
       differ by more than the port-register limit.
     - run 11 (insertion of both engines after the clock tree)
   * - F4
     - The budget of at least 150 ps on the child address named no
       revision, and the final revision would fail it by design.
     - low
     - The row applies to the base. The final needs positive slack, and is
       still timed with the reserve, so it is held to more.
     - run 11 (child-address slack, root step included)
   * - F5
     - A format 3 write to a node level directly before or after a lookup
       through that node, and a root write followed by a lookup.
     - none
     - Holds: each packet acts at its own stage, so the later lookup sees
       the write and the earlier one does not.
     - bench runs ``back_to_back`` and ``random``
   * - F6
     - A mixed tree: two-field cuts at the root and at level 5 (addressing a
       bucket), single-field cuts, leaf pointers and empty nodes.
     - none
     - Holds.
     - bench runs ``random`` and ``vectors`` against the model, run
       ``compare`` (directed two-field paths at every level)
   * - F7
     - Widths 8 + 0, 0 + 8, 0 + 0 and 4 + 4 accepted, 8 + 1, 9 + 0 and 0 + 9
       rejected, one field used twice, and an offset past the field's width.
     - none
     - Holds. The 0 + 8 case depends on the sum check, and the offset case
       on the field reading zero beyond its width, which the interface
       states.
     - bench runs ``reserved`` and ``compare``
   * - F8
     - The base revision meets format 3, and the final a format 0 to 2 word
       with bits [33:22] set.
     - none
     - Holds: the base rejects the write and walks a never-written format 3
       word as empty, and the final rejects such a word.
     - bench run ``reserved`` on both revisions
   * - F9
     - The top decoder's change made as a functional ECO on the routed top.
       The review expected some 30 gates ahead of the status register, in a
       stage with over 500 ps of slack; the ECO found otherwise.
     - medium
     - The changed cones end at nine registers: the eight engine-select
       bits of the decoder and one status bit of the result line in the
       east column, which the west column's header registers feed across
       the die. Their cones in the final synthesis are 92 gates, and placed
       and routed as they came they missed setup by 396 ps. Repair on the
       new cones alone (58 buffers and sizes, every base cell and net but
       the cones' sources held) brought them to +7.5 ps in the flow. The review's slack figure was wrong;
       the case holds only with that repair.
     - run 15 (ECO, its proof and the final top's whole sign-off)

Compact top
-----------

The top's outline of release 1.1 (Floorplan, Top outline in the
specification) was derived from the demand of the routed base top of
release 1.0 and reviewed, before it was built, by a reviewer who had only
the requirements and that derivation. Cases C1 to C5 were faults and were
fixed. Cases C6 to C9 were worked through and hold. Cases C10 and C11 were
found while the outline was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Static drop on the smaller die with the bump grids kept at their
       corner origin: engines 0 and 4 move 35.4 um west, the first VSS
       column stays at x = 62.5, and 26 pads overhang the die's east and
       north edges. The sign-off's own drop analysis of layout 57 with only
       the sources moved gave 2.44% on VSS (2.56% with the overhanging pads
       left out), against the top's 2.5%.
     - high
     - The bump model is centred on the die with every pad wholly on it,
       VSS west of and above VDD, still 50 um a rail and 25 um apart
       (``scripts/power_sources.py``): 92 bumps a rail.
     - run 17 (the base top's whole sign-off, ``ir``)
   * - C2
     - The cells of the spine's west end were spread over 300 um (13.2 um
       of rows), but layout 57 packed 1,499 um2 of them into 100 um, which
       would fill 77% of a 21.60 um spine's rows.
     - medium
     - The derivation states that the key builder's cluster must spread
       along the spine's west end in the smaller outline, and counts the
       halo. The new layout's densest 100 um is given in run 17.
     - run 17 (``floorplan_demand.py`` on layout 59)
   * - C3
     - The spine of 19.44 um was said to overflow in a run that was not
       recorded, and layout 57 itself ends its first global route with
       overflow on the reduced capacity, so that figure bounds nothing.
     - medium
     - Run 17 records every outline that was placed and routed, with its
       global-route overflow on the reduced and the full capacity, and
       states the rule: no gcell edge over its full capacity after the
       flow's repair, a clean detailed route, and flat setup of at least
       20 ps.
     - run 17
   * - C4
     - The busiest cut was counted in nets, not tracks: 839 nets take 895
       tracks, 872 of them outside the pin bands, and M4 and M6 alone
       cannot carry them at 80% of a 21.60 um spine, so the margin is
       0.26 um, not 0.97.
     - low
     - ``floorplan_demand.py`` counts tracks outside the pin bands (871)
       and the specification states that M2 must take the excess.
     - run 17
   * - C5
     - The east column counted 16 pins beside the engine rows, as in
       layout 57's taller spine; the smaller spine leaves 26 there (2.77 um
       by the same sum). Its rows beside the engines are too short for a
       flop.
     - low
     - The column's demand is the result registers in the spine's rows at
       50% (2.14 um, 2.160 um after rounding), with the 26 pins' escape
       (0.54 um) over the same width. It is built at 2.592 um, because the
       build at 2.160 um missed the timing margin on the column merge for
       a cause at the key builder's cluster (run 17).
     - run 17
   * - C6
     - The west column's escape through 4.752 um: 289 vertical tracks, 231
       at 80%, for 136 nets at the spine's south edge, and rows of 64 sites
       for the ingress registers and hold buffers.
     - none
     - Holds by count. The key builder, decoder and ingress cells already
       stood in the spine on layout 57.
     - run 17 (the routed layout, C10)
   * - C7
     - Clock insertion to the far engines and the port registers' spread.
       The clock enters in the middle channel, which keeps its place
       against every engine, so each engine's distance from the entry is
       unchanged and the result registers come closer.
     - none
     - Holds. The clock plan's figures are restated for layout 59.
     - run 17 (``check-clocks-top``, the sign-off's port skew)
   * - C8
     - The reset's 160 ps and 520 ps shares and the 566 um run east to the
       second synchronizer.
     - none
     - Holds: every reset path keeps its geometry.
     - run 17 (the sign-off's timing)
   * - C9
     - The outline's arithmetic, areas and channel widths.
     - none
     - Holds.
     - run 17
   * - C10
     - Beside the 4.752 um west column the router took the header escape
       through gaps in the base engine's abstract on M1 to M5, up to 5.4 um
       into engine 0. The final engine's wires lie elsewhere, so the final
       top's ECO had to move those wires and left 1,452 M1 spacing faults.
     - high
     - The top's wires on M1 to M5 are kept out of the engines but for the
       0.30 um band along each port edge, which the engine keeps clear.
     - runs 17 and 18
   * - C11
     - The routed repair used the weak HB1xp67 as a load buffer on
       ``rst_n``, whose pin has 160 ps to the first synchronizer, because
       the cells barred at every earlier stage were not barred there
       (+13.8 ps against +33.7 ps).
     - medium
     - The routed repair bars the same cells.
     - run 17

Speed grade
-----------

The plan of the 1.2 GHz speed grade (Speed grade in the specification) was
reviewed against its budgets and limits with the released figures. Cases G1
to G5 came from that review. Cases G6 to G12 came from a reviewer who had
no part in the written section and had only the requirements and the
specification; the section was corrected for each, and the layout was not
changed for them. Cases G13 to G15 came from the layouts of run 22, which
changed the grade top for G2 and G6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Flat setup on the released layouts is +30.5 ps while every top class
       is higher, so the flat worst path is inside an engine, 22.3 ps worse
       than the engine's own sign-off (+52.8 ps), and -25.1 ps at
       833.33 ps. An engine closed to +3 ps on its own would leave flat
       timing near -19 ps.
     - high
     - The path is ``key_out[51]`` to ``u_leaf.hit_out[5]`` in every
       engine. The gap is the layout tool's timer counting multi-input
       switching on two compare gates, which the sign-off's timer does not:
       the engine alone gives +30.5 ps in the first and +52.8 ps in the
       second. The grade engine's repair aims at 15 ps in the layout
       tool's timer, so its paths hold flat.
     - run 20: the grade engine flat in the released top (+34.2 ps inside
       the engines), then in the grade's top (+34.2 ps)
   * - G2
     - The port-register limit becomes 41.7 ps against 41.0 ps measured on
       release 1.1, and the result registers' late clock is also the useful
       skew of the merge-to-result path.
     - high
     - The top's tree is built again on the grade engine's views, which
       carry its 15.4 ps later insertion. On run 20's layout the result
       registers stood 58.3 ps from the mean with the engines flat and
       40.6 ps at the sign-off. Run 22 moves the result registers to a
       bank where the column merges meet, with no late clock (G13): the
       worst port register stands 26.6 ps from the mean flat and 7.7 ps at
       the sign-off in the functional mode, within the 36.7 ps that the 5 ps spare leaves.
     - run 20, run 22 (``check-clocks-top`` on the grade, the top's port
       skew)
   * - G3
     - The column merge keeps +36 ps on layout 59 and +8.6 ps on 59a, -19.6
       and -47.0 ps at 833.33 ps, because launch and capture part early on
       a 640 ps tree under 5% on-chip variation.
     - high
     - The cause was both the clock and the placement: on layout 59 the
       column merge's capture clock came 85 ps before its launch, common to
       the tree's second level only, and the placer spread each merge bank
       over up to 280 um, so a change in the east column moved the west
       column merge's registers 62 um east. The grade fixes the banks in
       blocks at their engines' outputs, runs their outputs on M6 and M7,
       and hangs their clock gates on one branch (pessimism removal on the
       result stage from 16.8 to 44.3 ps). Not met: a layout that differs
       in placement density (0.51 for 0.50) moved the column merge by
       17.3 ps and the result stage by 13.2 ps in run 20; with the result
       bank of run 22 the result stage moves 7.4 ps and the column merge
       still 14.5 ps and the engine to pair merge 20.2 ps, over the 10 ps
       asked, from the repair's buffering of the long merge nets (G15).
       With the placer's seed 2 for 1 (run 24, layouts 88 and 101) the
       engine to pair merge moves 8.9 ps and the pair merge to column
       merge 2.7 ps, but the result stage 20.7 ps, for the same cause on
       the net from column merge 1. Listed as open after three approaches
       (runs 20, 22, 24).
     - run 20, run 22, run 24 (flat classes of the three pairs of layouts)
   * - G4
     - The child-address reserve at 833.33 ps is between -2.8 and +4 ps
       above 150 ps on the released engine, and a 1.2 GHz base engine that
       grows by more than 1.8 points leaves the final revision's grade no
       room under 56%.
     - medium
     - The locked limit holds the SRAM address pins to 683.33 ps. The grade
       engine keeps 179.6 ps (node) and 206.5 ps (leaf) of reserve at SS
       after hold repair and routes at 51.8%, under the 52.9% cap.
     - run 20 (the engine's child-address reports, ``make
       compare-engines-grade``)
   * - G5
     - The limits changed only the period: the SRAM address bound
       (738.88 ps), the bound from the second synchronizer to the result
       valid (868.88 ps, longer than the new period) and the SRAM analysis
       power would each pass if left.
     - medium
     - The locked limits set the longest ``set_max_delay`` to 683.33 ps in
       the engine and 813.33 ps in the top, and the SRAM power to 3.2 and
       5.34 mW. The grade's constraints carry both bounds.
     - every sign-off of the grade's levels (``sdc``, ``power``, ``ir``)
   * - G6
     - The grade top's result registers stand 58.3 ps from the mean with
       the engines flat, over the 41.7 ps limit, so ``check-clocks-top``
       fails, and the section did not say so.
     - high
     - The section stated the failure, and ``signoff/pending`` listed it
       with its figure and cause (G7) until run 22 removed it (G13).
     - run 20, run 22 (``check-clocks-top`` on the grade)
   * - G7
     - The tree clocks the engines' pins 44 to 48 ps earlier than on
       release 1.1, so the engines' registers come 28 to 33 ps earlier,
       about 30 ps more than the grade engine's later insertion needs; the
       mean falls 10.1 ps and the result registers gain 17.3 ps against it.
     - medium
     - Stated as the cause of G6. The tree builder balances an engine by
       its view's clock-tree path, which follows the latest register
       (23.5 ps later on the grade engine). Delaying the engines' pins by
       a delay cell or by sizing their leaf buffers (run 22, layouts 74 and
       75) passed the port registers but moved the mean, from which the
       header budget counts, 26 ps later while the top's registers stayed,
       and the header class failed; not kept. With the result bank (G13)
       the port registers pass with the engines left as the tree puts them.
       Run 25 traced the tree's later shift to the result bank's place
       (case P5).
     - run 20, run 22 (flat clock figures, ``make flat-report-grade``)
   * - G8
     - With the grade engine in the released top the header class loses
       37.3 ps, but the engine's later insertion can move the mean by at
       most 15.4 ps.
     - medium
     - The section now says that at most 15.4 ps comes from the mean, and
       run 25 traced the rest to the flat script's choice of reference
       register (case P5). The grade's own top kept +39.9 ps on the class
       in run 20 and keeps +27.9 ps in run 22.
     - run 20 (flat classes)
   * - G9
     - The final revision adds 3.15 points, not 3.1, so a base engine at
       the 52.9% cap leaves a final engine at 56.05%, over 56%; and the
       final's shift would leave the grade's node reserve at 143.3 ps,
       short of the 150 ps bound that the final engine's constraints keep.
     - medium
     - The section derives the cap as 52.85% (the grade routes at 51.8%)
       and states that the final revision's grade must be timed against
       the period alone on the child address, which is what it needs.
     - run 20 (utilization), the final revision's grade (a later job)
   * - G10
     - The result valid's new bound and the test ports' 40% budget had no
       slack shown, the reset's split was not defined, and the window in
       which ``rst_n`` may fall before a reset's first edge shrinks from
       189 to 133 ps at 1.2 GHz.
     - medium
     - The budget table gives both (+582.6 ps and +58.2 ps at the
       sign-off), and the section defines the split and states the window.
       The interface document gives the grade's clock.
     - run 20 (the top's whole sign-off)
   * - G11
     - The two compare gates differ by 25.1 ps against a 22.3 ps gap, and
       the 10 ps of flat setup behind the engine's repair target was not
       stated, while the flow read 15.5 ps below flat timing.
     - low
     - The section gives the 2.8 ps that the other stages give back, the
       10 ps requirement, and the 15 ps target as 10 ps plus 5 ps against
       the difference in extraction.
     - run 20
   * - G12
     - The merge changes are credited to the merge classes, yet pair merge
       to column merge falls from +22.5 to +14.6 ps and is the grade top's
       thinnest class.
     - low
     - The section gives the gains and losses by class. With the result
       bank of run 22 the class keeps +18.5 ps, and the thinnest is the
       reset pin's 160 ps bound (+10.7 ps).
     - run 20, run 22 (flat classes)
   * - G13
     - At the pins, the result registers need their clock two buffers late
       to meet the 490 um from the west half's column merge, which breaks
       the port-register limit; without it the path fails.
     - high
     - The result registers stand in a bank at x = 902 um, where the two
       halves' column merges meet, with no late clock; the east column
       keeps the result reset synchronizer, and the scan chains end east
       of 850 um. The result stage keeps +56.1 ps flat and the outputs
       +34.3 ps. The bank's placement alone did nothing while the result
       registers belonged to the east column's region (layouts 76, 77).
     - run 22 (layouts 76 to 79, 85 and 88, ``check-clocks-top``,
       ``check-flat-timing``)
   * - G14
     - The header registers' anchoring follows buffers only, so the header
       valid, which takes its pin through a gate with the accept enable and
       the reset synchronizer's output, was left 440 to 470 um from its pin
       and missed the header budget by 2.5 ps.
     - medium
     - The anchoring follows one gate too, and places a register behind a
       gate, with the gate, at x = 250 um, between the pin and the
       synchronizer 575 um away under its 520 ps bound. At the west end the
       reset path missed by 174 and 200 ps. At 250 um it passes on layouts
       85 and 87 and missed by 154 ps on layout 86, so the position holds
       little margin; stated.
     - run 22 (layouts 78, 80 to 87)
   * - G15
     - The same endpoint moves by 40 ps between layouts that differ in a
       neutral setting, with the same clock, because the repair buffers the
       long merge nets differently; and where one path fails by far, the
       repair stops and leaves strings of ``BUFx2`` repeaters on other long
       nets, so one miss brings many.
     - medium
     - Stated; not fixed. Repeaters at fixed places on the long merge
       nets (run 24) were about as fast as the repair's, but left the
       global-route repair an end it could not mend, and it then missed
       by 117 to 253 ps elsewhere on eleven layouts of twelve; none was
       kept. Each layout of the grade is judged on its own sign-off and
       flat timing.
     - run 22 (layouts 85 and 87; layouts 80 to 84 and 86), run 24
       (layouts 89 to 101)

Final revision at 1.2 GHz
-------------------------

The plan of the final revision at 1.2 GHz (Final revision at 1.2 GHz in the
specification) was reviewed against its budgets and limits with the
figures of release 1.2.1. Cases P1 to P4 came from that review. Cases P5
and P6 came from tracing the grade's clock figures. Cases P7 to P12 came
from a reviewer who had no part in the written section and had the
requirements, the plan, the limits and the section; the section was
corrected for each (run 25).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The decoder ECO's nine cones run from the header registers at the
       west end to the decoder and the result line's status bit. At
       888.88 ps they ended at +7.5 ps (layout 57) and +71.3 ps (layout 59)
       only after repair; less 55.6 ps that is -48.1 and +15.7 ps. The
       reroute released every held net, clock leaf nets among them, and the
       specification still said the change had 500 ps of slack.
     - high
     - Tried first on layout 88 with the grade engine's views, the ECO as
       at 1.125 GHz missed by 676.5 ps. Three changes close it: the cones
       read the base's repeated copies of their sources near the decoder,
       their synthesis bounds them to 250 ps, and the nine changed
       registers take their clock four buffers late. They then keep
       +23.4 ps with the grade engine's views and +0.9 ps with the final
       engine's in the layout timer. Freeing the source nets' repeaters
       for sizing also closed them (+28.2 ps) but resized 230 and moved 91
       of the grade top's cells, so the late clock is kept. The clock and
       reset nets stay out of the reroute: a
       route-check violation on one stops the ECO. The specification is
       corrected.
     - run 25 (``eco_endpoints.rpt``, ``make final-grade-top-trial``), the
       final top's sign-off
   * - P2
     - Nothing held the final engine to the frozen grade tree. The grade
       engine came out 15.4 ps later on the mean and 23.5 ps later on its
       view's clock-tree path than the base engine with the same settings.
     - high
     - The clock-tree step holds the engine's mean and latest register to
       the grade engine's (288.0 and 297.9 ps in that step) within 5 ps and
       stops the flow otherwise (``check-clock-targets-negative``). With a
       skew bound of 20 ps the engine lands at 285.5 and 296.2 ps; at the
       sign-off its mean is 2.8 ps early and its latest register 6.5 ps
       early, which is listed. The top's leaf buffers at six engines' clock
       pins are sized down to clock them 3.1 to 4.0 ps later. Timed flat in
       layout 88 before the ECO: +10.6 ps at SS, +2.1 ps hold at FF in both
       modes, port registers within 28.9 ps.
     - run 25 (``check-clocks-engine``, ``make
       flat-report-final-engine-grade-top``, ``check-flat-timing``,
       ``check-clocks-top``)
   * - P3
     - The grade engine's constraints hold the address pins to 683.33 ps.
       The final engine's expected reserve of 143.3 ps misses that bound
       by 6.7 ps, and buying it back would spend the last point of area.
     - medium
     - The final engine has its own constraints without the bound, with the
       reason in a comment. The slack against the 683.33 ps line is
       reported (-115.6 ps node, -92.4 ps leaf after hold repair), not
       bound.
     - run 25 (``make final-grade-engine-address``), the engine's sign-off
   * - P4
     - The ECO checks only with the router's own check, which passed an M1
       stub on layout 85 that the sign-off's drc flagged.
     - medium
     - The sign-off's drc runs on the ECO layout in its whole sign-off,
       and its markers are measured against the engine's layout by
       ``scripts/drc_sites.py``.
     - run 25 (the final top's whole sign-off)
   * - P5
     - The grade top's tree came out 52 ps later than run 20's, and the
       header class lost 21.9 ps with the grade engine for no traced cause.
     - medium
     - Traced: the tree builder's timing-driven choice at the result bank's
       new place (no copies of the merge buffer), and the flat check's
       choice of reference register on arrivals without wires (12.9 ps
       before and 9.0 ps after the mean). Both stated in the clock plan; the
       flat check's weakness is listed.
     - run 25 (tree-step trials on layouts 72 and 88, flat trials on layout
       59)
   * - P6
     - A 1 ps change of the tree's skew bound moves an engine's insertion by
       up to 23 ps, so any rebuild of an engine can move it 10 to 30 ps
       against a frozen top tree.
     - medium
     - The clock-tree step's target check stops such a rebuild. It judges
       the estimate on placement parasitics, which followed the sign-off's
       mean within 0.3 ps but not its latest register (4.8 ps apart).
     - run 25
   * - P7
     - The section put the ECO's miss down to the late launch and the
       span. Its worst path spent 435 ps on 11 repeaters ahead of the first
       gate and 253 ps on 5 behind the last, while the base decoder's four
       levels keep +49 ps with the same clocks, and the launch offset is
       80.9 ps, not 100 ps.
     - high
     - The path's breakdown and the 80.9 ps are stated, and the ECO reads
       the base's repeated copies of its sources (P1).
     - run 25
   * - P8
     - The top's sign-off was neither run nor reported, and the drc row
       had no marker count.
     - high
     - The top's whole sign-off is run and its figures are given in the
       run record, the integration notes and ``signoff/pending``.
     - run 25
   * - P9
     - The result-output class's 20.6 ps loss was called untraced, but only
       its required time moved: the port budgets' reference register moved.
     - medium
     - Stated, with the flat script's weakness listed.
     - run 25 (flat report)
   * - P10
     - Hold from the engine's outputs to the pair merge keeps +2.0 ps at FF
       flat. The engine's constraints allow its outputs any hold time from
       the mean, while the pair merge is clocked after it, so the engine's
       own sign-off does not guard the class.
     - medium
     - Stated; not changed. The flat check judges the class at every run.
       A minimum output delay derived from the pair merge's clock offset
       would guard it at the engine.
     - run 25 (``check-flat-timing``)
   * - P11
     - The section explained the child-address step's lost reserve as what
       the repair left, but both address figures stand above the repair's
       aim, and the routed figures had no make target.
     - medium
     - Restated: without the bound, synthesis and placement build these
       paths until they stand near the engine's worst. The make target
       reports the routed figures too.
     - run 25 (``make final-grade-engine-address``)
   * - P12
     - The figures cited a run without a record, the flat summary
       disagreed with its table and left out two classes, and the power
       sentence misstated its parts.
     - low
     - The run record is written, both flat tools' figures are named, every
       class is in the table, and the power is given by kind and group.
     - run 25

Reset's entry
-------------

A later reading of the reset against the interface found that the reset's
entry was not tied to a clock edge (Reset, Reset's entry in the
specification). The case was shown on the released layouts by the
project's reset-entry check before any change (run 26).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``rst_n`` clears both synchronizers' flops at once, and their outputs
       fall without a clock edge into the D pins of the result valid, the
       47 result registers, the ingress valid and the top reset register
       and into the result bank's clock-gate enable. With a fall allowed at
       any phase, some phase lands in their setup and hold window: a valid
       result with a torn tag, index or action, or a metastable valid. The
       constraints bounded only the pin to the clear pins, and the
       synchronizer's clocked output to the valid registers, one period
       late; on the released layouts the fall reached the result registers
       up to 580 ps after edge A at 1.2 GHz.
     - high
     - ``rst_n``'s fall is a timed input (100 ps after the mean clock
       arrival, 75 ps at 1.2 GHz), timed through the clears at both ends of
       its window; ``test_mode`` changes only while ``rst_n`` is low. The
       reset ECO moves the result synchronizer beside its gates and repairs
       the paths; the result registers take the reset at their D pins. The interface and integration notes give the window.
     - ``check-reset-entry`` on every top, its negative case on the
       layout stages' constraints, and each top's whole sign-off (run 26)
