Citrine-PCL interface
=====================

Citrine-PCL classifies one packet per cycle. Each packet enters on the header
bus, and exactly one result leaves on the result bus, in order, 24 cycles
later. A packet is either a lookup (``hdr_type`` = 0), whose result is the
highest-priority rule that matches its key, or a configuration packet
(``hdr_type`` = 1), whose result is an acknowledgement. This document gives
everything that can be seen at the ports of ``citrine_pcl`` and of the
hardened engine ``pcl_engine``, and the outcome wherever two requests meet on
one address or resource.

Top ports
---------

All ports are synchronous to the rising edge of ``clk``, and so is the fall
of ``rst_n``; its rise is asynchronous.
There is no back-pressure: every header with ``hdr_valid`` high is taken,
except during and just after a reset.

=============== ===== ===== ==========================================================
Port            Dir   Width Meaning
=============== ===== ===== ==========================================================
``clk``         in    1     lookup clock, 1.125 GHz (1.2 GHz in the speed grade)
``rst_n``       in    1     reset, active low: falls synchronously, rises asynchronously
``hdr_valid``   in    1     a packet is present in this cycle
``hdr_type``    in    1     0 lookup, 1 configuration
``hdr_profile`` in    3     key profile of a lookup, ignored for configuration
``hdr_tag``     in    16    returned unchanged on ``res_tag``
``hdr_data``    in    256   header vector, or configuration command and word
``res_valid``   out   1     a result is present in this cycle
``res_hit``     out   1     lookup matched a rule (0 for every acknowledgement)
``res_tag``     out   16    tag of the packet
``res_index``   out   14    rule index of the match, 0 on a miss and on acknowledgements
``res_action``  out   16    action of the match, 0 on a miss, status on acknowledgements
``scan_en``     in    1     scan shift enable
``test_mode``   in    1     scan test mode
``scan_in``     in    16    scan chain inputs
``scan_out``    out   16    scan chain outputs
=============== ===== ===== ==========================================================

Latency and order
-----------------

A header is sampled at the rising edge where ``hdr_valid`` is high. Its
result is driven from a register, so that it is seen at the 24th rising edge
after the sampling edge, with ``res_valid`` high for that one cycle. Every
accepted packet gives exactly one result, and results leave in the order in
which packets arrived. A stream of one packet per cycle gives one result per
cycle. While ``res_valid`` is low, ``res_hit``, ``res_tag``, ``res_index`` and
``res_action`` are 0.

Key
---

A lookup's 128-bit key is built by the profile named in ``hdr_profile``. The
header vector is taken as 32 bytes, byte *b* being ``hdr_data[8b+7:8b]``. The
key is 16 bytes, byte *i* being ``key[8i+7:8i]``. Key byte *i* is header byte
``select[i]`` where bit *i* of the profile's byte mask is set, and 0 where it
is clear.

The key fields are fixed:

====== ============ ==============================================
Field  Key bits     Content
====== ============ ==============================================
0      [127:96]     source address
1      [95:64]      destination address
2      [63:48]      source port
3      [47:32]      destination port
4      [31:24]      protocol
5      [23:0]       auxiliary, used by cuts and never by a rule
====== ============ ==============================================

Profile word
~~~~~~~~~~~~

Eight profiles are held in flops, and are all zero after reset (every select
0 and every mask bit clear, so the key is 0).

============ =========================================
Bits         Content
============ =========================================
[5i+4:5i]    ``select[i]`` of key byte *i*, *i* = 0 to 15
[95:80]      byte mask, bit *i* for key byte *i*
[127:96]     ignored
============ =========================================

Decision tree
-------------

Every engine walks its own tree with the same key. The tree has a root node
held            in a register, five node levels of 256 words each, and a leaf level of
256 buckets. A node word is 64 bits.

============ ========== =========================================================
Bits         Name       Content
============ ========== =========================================================
[1:0]        format     0 empty, 1 leaf pointer, 2 single-field cut, 3 reserved
[4:2]        field      key field 0 to 5; 6 and 7 are reserved
[9:5]        offset     lowest bit of the cut within the field, 0 to 31
[13:10]      width      number of bits cut, 0 to 8; 9 to 15 are reserved
[21:14]      base       child base, or the bucket of a leaf pointer
[63:22]      reserved   zero
============ ========== =========================================================

The walk starts at the root. A node is acted on by its format:

- Single-field cut: the cut value is ``(field >> offset) & ((1 << width) - 1)``,
  where bits beyond the field's own width read as zero. The child address is
  ``(base + cut) mod 256``. A cut at the root or at levels 1 to 4 addresses
  the next node level. A cut at level 5 addresses a bucket.
- Leaf pointer: the walk ends its descent, and ``base`` is the bucket. The
  remaining node levels are not read.
- Empty: the walk ends with a miss for this engine.
- Format 3: treated as empty. A root or node word with format 3 is never
  written by a configuration packet, so it can only be met in an SRAM word
  that was never written.

Node and leaf SRAM contents are undefined at power-up and are kept through
a reset.
The root register is reset to 0 (empty), so after reset every engine misses
until its root is written. A walk that reaches a node word or a rule slot
that was never written gives an undefined result for that engine, but still
exactly one result for the packet.

Rule word
---------

A bucket holds ``RULES_PER_BUCKET`` (R, 6 in this design) slots, each with a
256-bit rule. Bits [127:0] are the rule's low half and bits [255:128] its
high half.

============ =================================================================
Bits         Content
============ =================================================================
[31:0]       source address value
[63:32]      destination address value
[69:64]      source prefix length, 0 to 32 (values above 32 act as 32)
[71:70]      ignored
[77:72]      destination prefix length, 0 to 32 (values above 32 act as 32)
[79:78]      ignored
[95:80]      source port low bound
[111:96]     source port high bound
[127:112]    destination port low bound
[143:128]    destination port high bound
[151:144]    protocol value
[159:152]    protocol mask
[175:160]    priority, unsigned, higher wins
[191:176]    action
[192]        valid
[255:193]    ignored
============ =================================================================

A valid rule matches a key when all of these hold:

- the top *n* bits of key field 0 equal those of the source value, *n* being
  the source prefix length (length 0 matches every address),
- the same for key field 1 and the destination prefix,
- low bound <= key field 2 <= high bound, for the source port,
- the same for key field 3 and the destination port,
- ``(key field 4 & mask) == (value & mask)`` for the protocol.

A range whose low bound is above its high bound never matches.

Within an engine, the matching rule with the highest priority wins, and a tie
goes to the lower slot. Across engines, the highest priority wins, and a tie
goes to the lower engine number. The result of a lookup is:

============== ================================================================
Port           Value
============== ================================================================
``res_hit``    1 if any engine found a matching rule
``res_index``  ``{engine[2:0], bucket[7:0], slot[2:0]}`` of the winner, else 0
``res_action`` action of the winner, else 0
============== ================================================================

Configuration packets
---------------------

A configuration packet carries a command in ``hdr_data[145:128]`` and the
word to be written in ``hdr_data[127:0]``. ``hdr_profile`` and
``hdr_data[255:146]`` are ignored.

============ ========= ================================================================
Bits         Name      Content
============ ========= ================================================================
[127:0]      word      profile word, rule half, or node word in [63:0] with [127:64] ignored
[135:128]    address   node word address, bucket, or profile number
[140:136]    target    engine memory, see below (ignored for the profile table)
[143:141]    engine    engine number, 0 to 7 (ignored for the profile table)
[145:144]    unit      0 engine, 1 profile table, 2 and 3 do not exist
============ ========= ================================================================

Engine targets:

=================== =============================================================
Target              Memory
=================== =============================================================
0                   root register (the address is ignored)
1 to 5              node level 1 to 5, word ``address``
16 + 2s             low half of slot *s* (*s* < R), bucket ``address``
17 + 2s             high half of slot *s* (*s* < R), bucket ``address``
other codes         do not exist
=================== =============================================================

For the profile table, ``address`` 0 to 7 names a profile, and higher
addresses do not exist.

A rule is written by two packets, the low half and then the high half. The
low half is held in the engine and written to no SRAM. The high half writes
both halves of the slot in the same cycle, so that a lookup sees either the
whole old rule or the whole new one. A high half is accepted only if the last
low half accepted anywhere in the block was for the same engine, slot and
bucket, and no high half has been accepted or rejected since it. The record
of the last low half is cleared by reset and by every high half of an
existing slot, accepted or not. A packet whose target does not exist is not
a high half, and leaves the record as it is.

Acknowledgement
~~~~~~~~~~~~~~~

Every configuration packet gives a result with its own tag, ``res_hit`` = 0,
``res_index`` = 0 and a status in ``res_action``:

====== =================================================================
Status Meaning
====== =================================================================
1      written
2      rejected: the unit, target or address does not exist
3      rejected: a root or node word with format 3, field 6 or 7, width
       above 8, or a reserved bit set
4      rejected: a high half without its low half
====== =================================================================

A rejected packet writes nothing. The checks are made in this order, and the
first that fails gives the status: target (2), word (3, root and node targets
only), pairing (4, high halves only). A rejected low half does not change the
record of the last low half.

Requests on one resource
------------------------

Packets are applied in arrival order, each at a fixed pipeline stage, so the
outcome of any two requests on one resource follows from their order alone.

========================================== ==================================================
Requests                                   Outcome
========================================== ==================================================
configuration write, then a lookup         the lookup sees the write, from the next cycle on
lookup, then a configuration write         the lookup does not see the write
two writes to one word                     the later one stays; both are acknowledged
two low halves, then a high half           the high half pairs with the later low half if it
                                           names the same engine, slot and bucket, and is
                                           rejected (status 4) otherwise
a high half with no low half before it     rejected (status 4), nothing written
low half, reset, high half                 the high half is rejected (status 4)
lookups between a rule's two halves        every one sees the old rule whole
profile write, then a lookup with it       the lookup uses the new profile
lookup, then a profile write               the lookup uses the old profile
configuration write, then a lookup, next   each packet is applied in its own cycle, so a write
cycle, same engine                         followed at once by a lookup (or the reverse) needs
                                           no gap
bad target or reserved format              nothing written, status 2 or 3
two engines match at equal priority        the lower engine number wins
two slots of one bucket at equal priority  the lower slot wins
========================================== ==================================================

Reset
-----

``rst_n`` falls synchronously to ``clk`` and is released asynchronously
through a two-flop synchronizer, then passed through three register stages
to the engines. The minimum reset length is two cycles of ``clk`` (``rst_n``
low across at least two rising edges). A shorter pulse also resets the whole
block, but is not specified.

``rst_n`` must fall between 0 and 100 ps after a rising edge of ``clk``
at 1.125 GHz, and between 0 and 75 ps after it at 1.2 GHz, counted from
the clock's mean arrival at the block's registers as the other ports'
budgets are (integration notes, Timing budgets). Let edge A be the first
rising edge after ``rst_n`` falls. A result due at edge A or before is
delivered. Every result due after edge A is lost, and ``res_valid`` is low
from edge A + 1 until the first result of a packet accepted after the
reset. Headers are not accepted while ``rst_n`` is low. Every result output
takes the reset at the same edge, so a result is delivered whole or not at
all.

Let edge 0 be the first rising edge that samples ``rst_n`` high. Headers
sampled at edges 0 to 5 are dropped with no result. A header at edge 6 is
accepted if the synchronizer resolved the release at edge 0, and may be
dropped with no result if ``rst_n`` rose inside the synchronizer's recovery
window. Every header from edge 7 on is accepted.

A configuration packet sampled at edges A - 23 to A - 1 gets no
acknowledgement, and its write may or may not take effect. If it does, it
takes effect before the first header accepted after the reset. The profile
table, the roots and the record are clear after a reset, whatever was in
flight.

A reset clears the profile table, every engine's root register, the record
of the last low half, and every valid bit. SRAM contents, and the low half
held            in each engine, are kept.

Test mode
---------

While ``test_mode`` is high, the internal reset follows ``rst_n`` directly
and the synchronizer is held in reset. ``test_mode`` may rise or fall only
while ``rst_n`` is low, so that the internal reset is low on both sides of
the change; leaving test mode then ends with ``rst_n``'s release, as above,
and edge 0 is the first rising edge that samples ``rst_n`` high after
``test_mode`` has fallen. With ``test_mode`` high and ``scan_en`` low the
block works as in functional mode, with its reset taken from ``rst_n``
directly. While ``scan_en`` is high, headers may be lost and the result
outputs are free. ``scan_en`` holds every SRAM chip enable low, so shifting
writes no memory. After any cycle with ``scan_en`` high the engines write no
SRAM until the block has taken a reset, so a node or rule write in flight
when a scan session begins is lost whole. A scan session loses the profile table, the roots and
the record of the last low half. Node and rule words are kept only if
``scan_en`` is high in every cycle in which ``test_mode`` is high. There
are 16 scan chains, chain *k* running from
``scan_in[k]`` to ``scan_out[k]``. In the RTL the chains are left open
and ``scan_out`` is 0.

Engine ports
------------

The engine ``pcl_engine`` is placed eight times (``u_engine_0`` to
``u_engine_7``). Its inputs come from registers of the top and its outputs
are registers, so every port is a whole cycle at its level.

================== ===== ===== =================================================
Port               Dir   Width Meaning
================== ===== ===== =================================================
``clk``            in    1     lookup clock
``rst_n``          in    1     synchronous reset, active low
``key_valid``      in    1     a lookup in this cycle
``key_data``       in    128   the key, or the configuration word
``cfg_valid``      in    1     an accepted configuration write to this engine
``cfg_target``     in    5     engine target, as in the command
``cfg_addr``       in    8     word address or bucket
``match_valid``    out   1     lookup result, 15 cycles after ``key_valid``
``match_hit``      out   1     a rule matched
``match_bucket``   out   8     bucket of the best rule
``match_slot``     out   3     slot of the best rule
``match_priority`` out   16    its priority
``match_action``   out   16    its action
``scan_en``        in    1     scan shift enable
``scan_in``        in    8     scan chain inputs
``scan_out``       out   8     scan chain outputs
================== ===== ===== =================================================

``key_valid`` and ``cfg_valid`` are never high together. A configuration
write that reaches the engine has already been checked by the top, so the
engine writes it without checks: a root or node write stores ``key_data[63:0]``,
a low half is held, and a high half writes the held low half and
``key_data`` to its slot. The match outputs are held at 0 when
``match_valid`` is low.

Final revision
--------------

The final revision adds a two-field cut, which takes bits from two key
fields at one node. Everything above holds for it unchanged, ports and
latency included, except the node word's format 3 and the checks on it.

Two-field cut
~~~~~~~~~~~~~

Format 3 uses bits that the base revision reserves for the second field.

============ ========== =========================================================
Bits         Name       Content
============ ========== =========================================================
[1:0]        format     3 two-field cut
[4:2]        field      first key field, 0 to 5
[9:5]        offset     lowest bit of the first cut within its field, 0 to 31
[13:10]      width      bits of the first cut, 0 to 8
[21:14]      base       child base
[24:22]      field2     second key field, 0 to 5
[29:25]      offset2    lowest bit of the second cut within its field, 0, 8, 16 or 24
[33:30]      width2     bits of the second cut, 0 to 8
[63:34]      reserved   zero
============ ========== =========================================================

The two widths together are at most 8. The second cut starts on a byte of
its field, so ``offset2`` is a multiple of 8. This keeps the second field's
select to a byte select, which is what fits the final engine in the base
engine's outline. Each cut is taken as in a single-field cut, with bits
beyond the field's own width read as zero, and the first is placed above the
second::

    cut1  = (field  >> offset)  & ((1 << width)  - 1)
    cut2  = (field2 >> offset2) & ((1 << width2) - 1)
    child = (base + (cut1 << width2 | cut2)) mod 256

A two-field cut at the root or at levels 1 to 4 addresses the next node
level, and at level 5 a bucket, as a single-field cut does. Either width may
be 0, which leaves that field out. With ``width2`` = 0 the node acts as a
single-field cut, and with both widths 0 every key goes to ``base``. Both
fields may be the same field.

Formats 0 to 2 are unchanged, and must keep bits [33:22] at zero, as in the
base revision. The root register holds bits [33:0] of the root word.

Checks
~~~~~~

A root or node word is rejected with status 3, and nothing is written, when
any of these holds:

- format 0 to 2, and field above 5, width above 8, or any of bits [63:22] set
  (the base revision's check)
- format 3, and field or field2 above 5, width or width2 above 8, the two
  widths together above 8, ``offset2`` not a multiple of 8, or any of bits
  [63:34] set

The checks on every other target, and their order, are as in the base
revision.

Telling the revisions apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software writes a legal format 3 word (``0x3``, both widths 0) to a node
level, for example level 1 word 0 of engine 0, after a reset and before it
writes that engine's root, and reads the acknowledgement. The base revision
rejects the word with status 3 and writes nothing. The final revision writes
it with status 1. The root is still empty, so no lookup reaches the word,
and the tree that software loads next overwrites it. A probe of the root
itself would send every lookup of that engine through level 1 word 0 until
the real root is written.

A tree with two-field cuts that is loaded into a base part has every format
3 word rejected, and the nodes above them then lead to stale words. Software
must stop a tree load at the first status 3. A lookup through a node of
format 3 on the base revision, which can only meet one in an SRAM word that
was never written, ends as at an empty node.
