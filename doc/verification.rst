Citrine-PCL verification
========================

Testbench
---------

The testbench ``citrine_pcl_tb`` places ``citrine_pcl`` once as ``dut`` and
drives the header bus with a packet or an idle cycle in every clock cycle.
``scan_en`` and ``scan_in`` are held at 0, and ``test_mode`` is raised only
in the ``reset`` run. The clock period is
taken from ``+period_ns`` (0.88888 by default), and every run starts with a
power-on reset. A run is chosen with ``+test=NAME`` and ``+seed=N``. It ends
with ``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and a non-zero
exit, and a watchdog ends it after 40,000 cycles.

The bench holds a transaction-level model of the block, written from the
interface document: the profile table, the root registers, the node and rule
memories, the low half held in each engine and the record of the last low
half. Each accepted packet is applied to the model in arrival order, and its
result is expected at the 24th rising edge after its header. Inputs are
driven and outputs sampled at the falling edge. From the first reset on,
``res_valid``, ``res_hit``, ``res_tag``, ``res_index`` and ``res_action`` are
compared with the model in every cycle, so a missing, late, extra or wrong
result fails. While ``res_valid`` is low the other result outputs must be 0,
and an unknown value on any of them fails. ``scan_out`` is not compared,
because the chains that the layout stitches drive it.

SRAM contents are undefined at power-up, so the stimulus writes a node word
or a leaf pointer only when every child it can reach has been written, and
points to a bucket only when all R of its slots hold a rule. A lookup that
would read an unwritten word stops the run as a bench error. The words of an
engine are drawn within one small window of addresses that all its levels
and buckets share, so that trees grow deep and a write that reaches a wrong
target meets a live word. Rules are drawn around a few flows so that lookups
hit, and every ignored field of a packet carries random bits.

In a reset, ``rst_n`` falls 4 to 71 ps after a rising edge, inside the
window of both grades, and results due after edge A are removed from the
expected ones. Headers from edge A to edge 5 after the release must give no
result, a lookup at edge 6 may give its result or none,
and every header from edge 7 on must be taken. No SRAM write is sent within
24 cycles before a reset, because whether such a write lands is not defined.

The Python model in ``model/citrine_pcl_model.py`` describes both levels, and
the top uses the engine's walk and rule compare. ``model/gen_vectors.py``
draws a random stream of configuration and lookup packets under the same
rules and writes it, with the model's result for every packet, to
``tests/cases/random_stream.hex``. The first line of that file names the
script and seed that made it, and every other line is one cycle of 78
hexadecimal digits, most significant first. The ``vectors`` run drives the
stream, checks the design against these results, and fails wherever the
bench's own model disagrees with them.

====== ===========================================================
Digits Content
====== ===========================================================
1      {end of stream, ``hdr_valid``, ``hdr_type``, ``res_hit``}
1      ``hdr_profile``
4      ``hdr_tag``
64     ``hdr_data``
4      ``res_index``
4      ``res_action``
====== ===========================================================

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Run
     - Checks
     - Review case
   * - ``+test=random +seed=1``
     - 10,000 cycles of random trees, rules and profiles written between
       lookups, with overwrites, unpaired high halves, reserved words and
       missing targets mixed in.
     - R1
   * - ``+test=vectors``
     - The stream and results of the Python model.
     -
   * - ``+test=overwrite``
     - A live root, node word or rule on the path of a lookup is rewritten,
       or its valid bit is cleared or set, with lookups before and after.
     - R1
   * - ``+test=atomic``
     - A rule is replaced while a lookup runs in every cycle before, between
       and after its two halves. The keys are chosen so that a mix of old and
       new halves gives a wrong result.
     - R3
   * - ``+test=back_to_back``
     - A write to the root, a node level or a rule on the path of a lookup,
       with that lookup in the cycle before and the cycle after. A profile
       write between lookups that use the profile.
     - R4
   * - ``+test=reserved``
     - Root and node words with format 3, field 6 or 7, a width of 9 to 15,
       or one of bits 22 to 63 set are refused with status 3, and a lookup
       through the node in the next cycle sees the old word. Set bits in
       [127:64] of a node write are ignored.
     - R8
   * - ``+test=ties``
     - Every pair of engines, and every pair of slots in a bucket, at one
       priority above the rest. The lower engine or slot must win.
     - R9
   * - ``+test=reset``
     - Eight resets in traffic that follows random configuration, six of the
       minimum two cycles and two of five, with a header at every edge from
       A to 7. Lookups after the reset show that roots and profiles were
       cleared and that trees and rules were kept. A low half, a reset and
       then its high half, which is refused with status 4. Then a reset
       during which ``test_mode`` rises, with no header before edge 7 of
       the release and the profiles and roots written again, 200 cycles of
       traffic with ``test_mode`` high and ``scan_en`` low, which must run
       as in functional mode, and a ninth reset during which ``test_mode``
       falls while ``rst_n`` is low.
     - R10, S1
   * - ``+test=compare``
     - For each slot, a rule in every engine that matches one key exactly,
       then lookups with each address and protocol bit of the key changed,
       which must all miss, and keys on and just beyond each port bound.
       Then the same rule with no prefix and no protocol mask in one engine
       at a time, which must match every changed key. Throughout, every
       word of node levels 1 to 5 is a leaf pointer to a decoy bucket whose
       rules match any key at priority 0xffff, so a walk that ends at the
       root and still reads a later level shows. Then each engine in turn
       has a root cut of width 8 on eight live bits of a field. The level 1
       words at an odd parity of the cut point to one bucket, and the others
       lead through width-0 cuts to a one-bit cut at level 5, so that a mask
       bit lost at the root changes the bucket. The level 5 cut takes each
       of fields 1 to 5 in turn, with 16 random keys each, and is then
       replaced by a leaf pointer, so that walks that read it are mixed
       with walks that end at level 1. Last, with every other root
       empty, each engine from 7 down to 0 has a path of width-0 cuts to
       a leaf pointer at level 5, whose bucket holds rules that match any
       key. The root and then each word of levels 1 to 4 on the path is
       made empty for two lookups, each time just after a lookup through
       the whole path. These lookups must miss. A level 5 that acted again
       on the leaf pointer it read last would read that bucket and hit.
     -
   * - ``+test=targets``
     - Status 2 for units 2 and 3 with every target code, for engine targets
       6 to 15 and 16 + 2R to 31, and for profile addresses 8 to 255. Each
       carries a word that would change a later lookup if it were written.
       The engine and target fields are ignored for the profile table.
     -
   * - ``+test=pairing``
     - Two low halves and then the high half of the first or of the second,
       a lone high half, a repeated high half, a high half for another
       engine, slot or bucket, and a low half in another engine. A rejected
       low half, a missing target, node and profile writes between the halves
       leave the record as it is. Refused high halves write nothing.
     - S1
   * - ``+test=workload``
     - 3,000 lookups, one per cycle. The run prints the results per 1,000
       cycles in steady state and the latency, and gives the activity for
       power.
     -

Each run also checks that it did what it is for, with a minimum number of
results and hits, and of the statuses or resets that it is about. At this
revision all twelve runs pass in the sign-off's simulator and in four-state
simulation, and together take 1.42 s of simulation in the top's whole
sign-off (run 09). The workload run measures
1,000 results in 1,000 cycles of steady state and a latency of 24 cycles.

Scan shift and a reset pulse shorter than two cycles are not exercised by
the bench, and neither is a configuration write in flight at a reset (the
scan-reset bench below covers one such write). Test mode is entered and
left while ``rst_n`` is low, never released on its own. The RTL has no
delays, so the header at edge 6 is always taken and the fall of ``rst_n``
inside its window gives one outcome only. The checks allow both outcomes,
but only one of each is seen.

Scan-reset bench
----------------

``citrine_pcl_scan_reset_tb`` (``tb/citrine_pcl_scan_reset_tb.sv``, run by
``make bench-scan-reset`` on the base RTL and ``make
bench-scan-reset-final`` on the final, both in ``make ci``) places
``citrine_pcl`` once and drives a rule write in flight at a reset that opens
a scan session. Each case resets the block, writes profile 0 as the
identity profile, points engine *e*'s root at bucket *b*, fills the bucket's
six slots and checks that a lookup with source X hits the old rule in slot
*s*. It then sends the low half of a new rule for slot *s* (source Y, another
action) at edge H - 2, a lookup at H - 1 and the high half at H, and lets
``rst_n`` fall 4 to 71 ps after edge A - 1. ``test_mode`` and ``scan_en``
are high together at one or two of edges A + 1 to A + 3 and low between
them, and ``rst_n`` rises after edge A + 3. After the release the profile
and the root are written again at edges 6 and 7, and lookups with source X
and then Y must find exactly one of the two rules whole in slot *s*: the old
one hit by X, or the new one hit by Y. The last step writes the slot again
normally and checks it.

H takes every edge from A - 18 to A - 12, with each of the six sets of scan
edges, once with idle cycles from H + 1 to A - 1 and once with lookups
there, so the bench has 84 cases, and *e*, *b* and *s* change from case to
case. A result after the release other than the expected ones, an unknown
result output, or a probe that gets no result fails the case. The bench
prints one line a case and ends with ``PASS 84 cases``.

On the RTL of release 1.4 it fails 8 of 84 cases on each revision, the ones
where the high half's leaf write comes after a scan edge (H = A - 16 with
scan at A + 1, H = A - 15 with scan at A + 2, each alone and with a second
scan edge, idle and with traffic): both lookups miss, because the slot was
written with the new high half and a low half that ``scan_en`` had loaded
into the holding register. With the engines' write permit
(Specification, Clock gating and test) it passes all 84 on
both revisions (run 27). It runs in the RTL only: that shifting in the
netlist never writes an SRAM follows from the permit's flops being out of
the chains, which the layout's scan step reports, and is not simulated.

Final revision
--------------

The final revision's model and testbench are the base's with the patches
``eco/model.patch`` and ``eco/bench.patch``, which make applies with
``eco/rtl.patch`` to a copy under ``build/final``. The model takes the
revision as a parameter (``base`` or ``final``), which sets the node word's
check, the walk of format 3 and the width of the root register. With the
model patch alone, ``gen_vectors.py --revision base`` writes the committed
base stream byte for byte. In the copy, ``gen_vectors.py`` writes the final
revision's stream by default: mixed trees of single-field and two-field
cuts, leaf pointers and empty words at every level and at the root, widths
of 0 and 8 in either field, and format 3 words that must be refused. In the
stream of seed 1, 155 two-field words are written, 21 are refused, and 750
of 774 lookups pass through a two-field cut.

The final bench keeps the base's twelve runs and names. Three of them change:

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Run
     - Final revision's checks
     - Review case
   * - ``+test=random +seed=1``
     - The bench's own random trees include two-field cuts at every level.
     - F5, F6
   * - ``+test=reserved``
     - Width pairs 8 + 0, 0 + 8, 0 + 0 and 4 + 4 are written and take
       effect. 8 + 1, 9 + 0, 0 + 9, ``offset2`` off a byte, a set bit in
       [63:34], and a set bit in [33:22] on formats 0 to 2 are refused with
       status 3. ``0x3`` is written to level 1 word 0 after reset, as the
       revision probe, and to the root, where it takes effect.
     - F2, F7, F8
   * - ``+test=compare``
     - Adds directed two-field paths: every level 1 to 5 word rewritten in
       every engine, every split of 8 bits between the two widths at the
       root and levels 1 to 4, and the shift into buckets at level 5.
     - F6, F7
   * - ``+test=vectors``
     - The final revision's stream and results from the patched model.
     - F6

On the final RTL, all twelve runs pass at both levels, in 2.2 s of
simulation at the top and 1.7 s at the engine, and the mutants pass their
bars (top 28 of 30 and 18 of 20, engine 27 of 30 and 20 of 20), as CI runs
them with ``signoff run`` on the final configurations. Every mutant drawn in
the two-field logic (the shift, the masks, the width-sum check and the
second field's select) was caught. The survivors are those of the base
listed below. The ``compare`` run takes about 35,000 cycles of its 40,000
cycle watchdog. Because ``offset2`` falls on a byte, random trees use a
``width2`` of 8 only with the second cut beyond its field, so a second cut
of 8 live bits is exercised by ``compare`` alone.

The final top's layout netlist is the base top's with an ECO patch (run
15). Before layout, the base top's synthesis netlist with the patch is
proved equal to the final RTL (``check-eco-proof``, which fails on a patch
with one changed register left out). The final top's whole sign-off then
ran its ``equiv``, ``rtl`` and gate-level ``gatesim`` checks on the routed
netlist, with the final engine's views, and the bench in the final
configuration; ``make checks-final`` runs scan shift with the exit from test
mode, the unknown-output check and the flat timing on the final revision.

Surviving mutants
-----------------

The mutants below survive the sign-off's draw. Each changes only behaviour
that the interface leaves open or that cannot reach the result outputs, so
no test can catch them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason it is left
   * - ``u_engine_2`` level 1 reset lost in the logic of level 5
       ``write_even``, and the same at the engine level for level 2
     - Only a write in flight at a reset is affected. Such a write may or
       may not take effect, so either outcome is correct.
   * - ``u_engine_0.u_leaf`` ``hold_load`` also on a high half
     - The held low half is overwritten after its slot is written. By the
       pairing rule, the next high half that reaches the engine follows a
       new low half to that engine, which reloads the held word first.
   * - ``u_engine_3`` level 1 write data bit 57 inverted
     - Bits 22 to 63 of a node word are reserved. A word with one of them
       set is refused, and the walk reads only bits 0 to 21, so a stored 1
       in bit 57 changes no lookup.
   * - ``u_broadcast`` stage 4 key valid without reset
     - The only lookup let through was taken before edge A, so no result is
       due for it. It reaches the root step after the same reset has
       cleared every root register, and misses.
   * - Level 5 field select with the match for field 0 stuck at 1
     - Cuts on fields 1 to 5 at level 5 in engine 0 still select their own
       field, so the change is confined to fields 6 and 7, which no
       accepted node word can hold.
   * - ``lookup_7`` set to 1 by the engine's reset
     - The extra lookup at the end of the reset reads a root register that
       the same reset cleared, so it misses, and no result is due in its
       cycle.
