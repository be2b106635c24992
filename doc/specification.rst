Citrine-PCL specification
=========================

Citrine-PCL is the packet classifier of the DPU. It takes one packet per
cycle at 1.125 GHz, builds a 128-bit key from each header vector, walks eight
decision trees in parallel, one per engine, and returns the highest-priority
matching rule 24 cycles later. The behaviour at the ports is given in the
interface document. This document gives the implementation: the levels,
pipeline, clocking, reset, test, floorplan and budgets.

Levels
------

============================ ==================================================
Item                         Name
============================ ==================================================
top level                    ``citrine_pcl``
hardened engine              ``pcl_engine``, placed as ``u_engine_0`` to ``u_engine_7``
clock                        ``clk`` at both levels
modes                        ``func`` (888.88 ps) and ``shift`` (scan shift, 10 ns)
sizing parameter             ``RULES_PER_BUCKET`` in ``pcl_pkg`` (R)
SRAM macros                  ``fakeram_256x64`` (node levels), ``fakeram_256x128`` (leaf level)
============================ ==================================================

An engine holds the root register, five node SRAMs and 2R leaf SRAMs. With
R = 4 the block holds 8 x 13 = 104 SRAMs.

Pipeline
--------

A packet's place in the pipeline is fixed by its arrival cycle, so each SRAM
is read or written by exactly one packet in any cycle and no arbitration is
needed. A configuration write is applied at the stage where its memory is
read by lookups, which gives the ordering of the interface document. Stage
*n* ends in register *n*. Where an SRAM's input pins end a stage, the SRAM is
that stage's register and its read data is seen in the next stage.

===== ======================= ==============================================================
Stage Unit                    Work
===== ======================= ==============================================================
1     ``pcl_ingress``         header, profile, tag, type and valid registered at the west edge
2     ``pcl_key_builder``     profile table read, profile write; ``pcl_config_decode`` decodes
                              and checks the command and sets the status
3     ``pcl_key_builder``     sixteen 32-to-1 byte selects and the byte mask, key register
4-6   ``pcl_broadcast``       three register stages along the spine, the last one per column
7     ``pcl_engine``          engine input register
8     ``pcl_root_step``       root register read, root write, field extraction
9     ``pcl_root_step``       child address onto the level 1 SRAM pins
10-19 ``pcl_node_level`` x 5  per level: SRAM read and field extraction (even stage), then child
                              address, configuration select, onto the next SRAM's pins (odd stage)
20    ``pcl_leaf_level``      2R leaf SRAM reads, R ``pcl_rule_compare`` units, match registers
21    ``pcl_best_select``     best of R by priority then slot, engine output register
22    ``pcl_merge``           pair merge per column (engines c and c + 4)
23    ``pcl_merge``           column merge, four to two
24    ``pcl_egress``          final merge, rule index, acknowledgement, result register
===== ======================= ==============================================================

The leaf SRAM pins are driven in stage 19. A low half is written to the
engine's holding register in stage 19, and a high half writes both SRAMs of
its slot in stage 19.

The tag, type, status and valid of each packet ride a delay line in the
spine beside it. The engine returns ``match_valid`` for lookups only.

Child-address step
~~~~~~~~~~~~~~~~~~

The step after each node read is the critical path. The even stage of a
level holds the SRAM's clock-to-output (218 ps typical, derated by 10%
because the macro has a typical view only) and the field extraction: the key
field is selected and shifted right by the offset, and the low eight bits
are registered with the format, width and base. The odd stage holds the
width mask, the 8-bit add, the leaf-pointer and empty bypass, the
configuration address select and the wire to the next SRAM (setup 50 ps,
derated alike). The base revision leaves at least 150 ps of setup slack on
the odd stage at SS after hold repair at FF, because the two-field cut of
the final revision adds a shift there.

The SRAM address pins need 50 ps of hold (derated). The configuration and
bypass legs are padded ahead of the address select, so that the
select-to-pin net stays out of hold repair.

Reset
-----

``rst_n`` clears the two flops of ``pcl_reset_sync`` asynchronously and is
released through them. The synchronized reset is then registered three
times: once for the top logic, twice more on the spine to the engines, whose
``rst_n`` is synchronous. A fourth register after the engines' reset
enables the ingress, so that no header is taken while any stage behind it is
in reset. The resulting timing is given in the interface document.

Only valid bits, control state, the root registers, the profile table and
the record of the last low half are reset. Data registers and SRAMs are not.

Clock gating and test
---------------------

Register banks that follow a valid (key, node, match and result registers,
and the tag line) are clock gated through ``pcl_clock_gate``, which is the
kit's ``ICGx1_ASAP7_75t_R``, with ``scan_en`` on its test enable. The key
banks carry configuration words too, so they are enabled by a lookup or a
configuration write in the stage before.

Every flip-flop is a scan flop except the two synchronizer flops. While
``test_mode`` is high, the internal reset follows ``rst_n`` and the
synchronizer is held clear. ``scan_en`` forces every SRAM's chip enable low
in the SRAM wrappers. Each engine has 8 chains, balanced within one flop. The
top has 16 chains. Chain *k* (column *c* = *k* / 4, *j* = *k* mod 4) starts
at ``scan_in[k]``, passes a share of the top's own flops, then engine *c*
chains 2\ *j* and 2\ *j* + 1, then engine *c* + 4 chains 2\ *j* and 2\ *j* + 1,
and ends at ``scan_out[k]``.
