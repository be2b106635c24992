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
       ``rst_n`` must fall 700 ps before the edge it is counted at.
     - top placement run records, bench run ``reset``
   * - S4
     - With ``clk`` on the west edge, the top's clock tree reached 890 ps of
       insertion at the east end, and one register drove all eight engine
       resets across the die (21.8 ps short at sign-off).
     - medium
     - ``clk`` and ``rst_n`` enter from the north edge in the middle
       channel, and each engine column has its own reset register.
     - top timing sign-off
