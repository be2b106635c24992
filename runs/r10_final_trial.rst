Run 10: trial synthesis of the final revision
=============================================

The final revision's RTL (``eco/rtl.patch`` on the frozen base) was
synthesized at both levels with the base's constraints and script, before
any layout, to see whether its engine fits the base outline at 56%.

The first patch took the second cut at any bit offset, the same logic as the
first field's select. It added 145.0 um2 of cells to the engine. The routed
base grew 1.62 times from synthesis to routing (1.48 times without the taps,
which the outline fixes), so the addition predicted 56.6% to 57.3% routed,
over the limit. The design review of the final revision found the same
(case F1 in the design review).

A byte select of the second field with its register synthesizes to 13.0 um2
against 17.6 um2 for a select with a free shift (a nibble select 14.6 um2, a
select of the port and protocol fields alone 9.8 um2), each measured alone
with the same script. The interface therefore restricts ``offset2`` to
multiples of 8, which keeps every field pair and limits only where the
second cut starts. The decoder rejects any other ``offset2`` with status 3.

============================== ========== ================ ================
Figure                         Base       Final, free      Final, byte
                                          ``offset2``      ``offset2``
============================== ========== ================ ================
engine cells                   7,713      8,875            8,512
engine registers               2,470      2,554            2,551
engine cell area (um2)         1,191.3    1,336.3          1,303.6
added cell area (um2)          n/a        145.0            112.3
predicted routed utilization   51.1%      56.6 to 57.3%    55.4 to 55.9%
top cells                      8,926      8,928            8,940
top registers                  3,257      3,257            3,257
============================== ========== ================ ================

The synthesis report lines of the byte-select build::

  pcl_engine: 8512 cells, 2551 of them registers, area 21254.7; the clock
  of 889 ps is met with 3 ps to spare, by an estimate of the layout
  citrine_pcl: 8940 cells, 3257 of them registers, area 175216.5; the clock
  of 889 ps is met with 0 ps to spare, by an estimate of the layout

The areas include the SRAMs (19,951.2 um2 at synthesis). The synthesis's
latest engine path moved from the leaf compare to the child address
(``width2_even`` of level 2 to the level 3 SRAM address). Timed on the two
netlists with ideal clocks, the node levels' child address lost 39 to 46 ps
against the base, less than the 60 to 80 ps estimated in the specification.
The root bits that hold the low three bits of ``offset2`` are never read, so
synthesis drops them, and the engine gains 81 registers, not 84.

The top's decoder change costs 14 cells. Its worst path stays on the merge.

Not done here: no layout figure comes from this run. The placed engine is
run 11.
