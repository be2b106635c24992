Run 22: the speed grade's port registers and result bank
========================================================

Run 20 left two of the speed grade's targets open: with the engines flat,
the result registers of ``citrine_pcl_1200`` stood 58.3 ps after the mean
clock arrival (limit 41.7 ps less a 5 ps spare, 36.7 ps), and the merge
classes moved by 13 to 17 ps between layouts that differ only in the
placement density. This run finds where the mean and the result registers
moved, changes the top's layout settings (layouts 74 to 88), compares layout 85
with its twin at a density of 0.51, and signs off layout 88, which is
layout 85 with one repeater mirrored at routing.

Where the clock moved
---------------------

Release 1.1's top and layout 72, timed flat at SS with both levels'
sign-off parasitics (``make flat-report``: each register's rising clock
arrival midway between early and late, each engine's clock input at its
first clock buffer)::

                                         release 1.1   layout 72
  all 23,153 registers, mean             643.0 ps      629.0 ps
  engine registers, mean of 8 engines    643.4 ps      626.1 ps
  engine clock input (first buffer)      414.8 ps      381.7 ps
  merge banks (pair, column)             635 to 638    637 to 638
  result registers                       675.4 ps      687.0 ps

The engines' clock inputs come 33.1 ps earlier, and their registers take
15.8 ps longer from there (the grade engine's own sign-off gives 15.4 ps),
so they land 17.3 ps earlier, 11 to 23 ps ahead of the top's registers.
They are 86% of all registers, so the mean follows them. Timed on the
routed top with the engines as timing views, the tree puts the engines'
pins 19.8 ps earlier against the top's registers than on release 1.1. The
tree builder balances a hardened block by the clock-tree path of its
timing view, which follows the latest register: at the view's smallest
slew 276.4 ps (rise) on the grade engine against 252.9 ps on the base
engine, 23.5 ps more. The remaining 13 ps of the shift were not traced.
The result registers, two buffers late behind the shared merge branch,
stood 58 ps after the mean.

Three ways were tried (layouts 74 to 79):

- Delay the engines' clock pins. One delay cell on each pin (layout 74)
  added 35 to 39 ps, far more than the 20 ps sought; sizing each pin's own
  leaf buffer to a target (layout 75, ``BUFx2`` to ``BUFx16f``) put the
  pins within 11 ps of each other in the tree's estimate, but flat the
  eight engines' registers spread over 29 ps (642 to 671 ps). Both pass the
  port-register limit (28.7 and 27.4 ps flat), but with the engines' 20,000
  registers later, the mean moves 26 ps later while the header inputs keep
  their budget from it: the header class fell to -20.1 and -11.4 ps flat,
  and layout 75 missed hold at FF by 3.2 ps.
- Take away the result registers' late clock at the pins. Their data
  comes from the two column merges, 490 um from the west half's at
  x = 652 um to the pins at x = 1,140 um, with about 280 ps of repeaters.
  Layout 73 of run 20, with one buffer in place of two, had missed setup by
  5.5 ps. A layout with no late buffer at the pins was not built.
- Move the result bank to where the two halves meet, 190 um west of the
  east half's column merge (x = 902 um), without the late clock. On
  layouts 76 and 77 the bank's placement did nothing: the result registers
  belong to the east column's region, which pulled them back to the pins,
  and without the late clock the result stage failed (-201.6 ps). Out of the region (layout 78) the column merge to result
  path keeps +37.9 ps flat without any late clock, the result registers
  stand within 23.8 ps of the mean flat and 28.2 ps at the sign-off, and
  their outputs keep the rest of the output budget for the 240 um to the
  pins (+42.5 ps flat). At x = 792 um (layout 79) the key builder's clock
  gates and a broadcast hold path missed.

The third is what the grade keeps. Its last miss on layout 78 was the
header valid (-2.5 ps at the sign-off): the valid register takes its pin
through one gate, with the accept enable and the reset synchronizer's
output, so the header registers' anchoring did not reach it, and the
placer had left it 467 um from its pin. Anchored at the spine's west end
with its gate left at x = 452 um (layouts 80, 81), the header path itself
ran there and back and missed by 346 and 435 ps. With its gate
(layouts 82 and 84), it missed the 520 ps bound from the reset
synchronizer at x = 575 um by 174 and 200 ps. Between the two, at
x = 250 um (layout 85), both paths pass. The position is not robust:
layout 86, which moves only the west column merge 28 um further west,
misses the same reset bound by 154 ps at the same x.

Layouts
-------

Figures are the sign-off's setup and hold (``--only slack,clocks``), the
sign-off's port-register spread, and flat timing with both levels'
parasitics (worst port register against the mean, func setup at SS and
hold at FF).

===== ============================================ ============== ======= ============ =================== ============================
Lay.  Change                                       Sign-off (ps)  Ports   Flat ports   Flat SS / FF (ps)   Result
===== ============================================ ============== ======= ============ =================== ============================
74    72 with a delay cell at each engine pin      +0.7 / +13.6   35.8    28.7         -20.1 / +10.9       header valid
75    72 with engine leaf buffers sized to -250 ps -1.9 / +14.4   29.7    27.4         -11.4 / -3.2        header inputs
76    result bank at 902 um, no late clock         -201.6 / +8.6  24.3    30.2         -210.4 / +1.6       bank held in the east column
77    the same at 792 um                           -96.1 / +14.1  17.2    30.6         -100.0 / +7.8       column merge, outputs
78    76 with the result bank out of the region    -2.5 / +13.3   28.2    23.8         -5.3 / +10.9        header valid
79    the same at 792 um                           -18.8 / -10.5  16.0    20.3         -18.9 / -10.5       key builder, hold
80    78, header valid at the west end, its gate   -345.8 / +13.2 13.2    27.2         -319.4 / +2.7       gate left at 452 um
      left; west column merge 48 um further west
81    80 at a placement density of 0.51            -434.6 / +0.4  12.6    29.2         -416.3 / -1.4       the same
82    78, header valid and its gate at the west    -199.9 / +5.1  17.0    26.0         -199.8 / -3.1       reset to valid, 520 ps bound
      end
83    82 with the west column merge 48 um west     -155.3 / +1.4  22.2    28.8         -155.2 / -16.9      key builder's clock gates
84    82 at a placement density of 0.51            -174.0 / +8.5  18.1    24.7         -173.7 / -11.6      reset to valid
85    78, header valid and its gate at 250 um      +14.5 / +11.0  19.0    26.7         +10.6 / +7.3        kept
86    85 with the west column merge 28 um west     -153.9 / +5.7  19.2    35.0         -153.6 / -17.2      reset to valid, 520 ps bound
87    85 at a placement density of 0.51            +33.0 / +13.9  9.4     28.3         +23.1 / -11.4       header hold at FF
88    85 with ``rebuffer137`` mirrored at routing  +14.1 / +11.3  19.1    26.6         +10.6 / +7.3        shipped
===== ============================================ ============== ======= ============ =================== ============================

Layouts 74 to 87 were built as trials, each a copy of the project's tree
with its settings. Layout 85 rebuilt in the project's tree came out byte
for byte the trial's, and again on a replaced machine (routed DEF
``afa960a6...``). Layout 88 is ``make grade-top`` at commit c9ae161
(routed DEF ``b0108d82...``).

Where one path fails by far, the others fail too (layouts 80 to 84, 86):
the repair stops on the path that it cannot mend, and the repeater chains
that it leaves on other long nets are strings of ``BUFx2`` cells 20 to
30 um apart (the result hit output of layout 82: eleven repeaters and
388 ps for 240 um, against three and 186 ps on layout 78 from the same
register position).

Whole sign-off of layout 88
---------------------------

Layout 85 passed every check of its whole sign-off but ``drc`` (setup
+14.5 ps, hold +11.0 ps, port registers 7.2 ps at SS in the functional
mode). Besides the 20,108 M4.W.3 markers of the 'tool:' item, its ``drc``
found one marker of the kit's rule on contact and M1 widths
(V0.M1.AUX.3), 18 by 18 nm at (451.188, 91.116) um: the router had
reached the input of ``rebuffer137``, a ``BUFx8`` repeater of the scan
enable's tree, by an M1 stub between two V1 cuts over the cell's contact,
which its own check passed. The routing stage now mirrors the cells that
the layout settings name, in place in their rows (the flow stops if a
cell would move or is not found), takes the wires off their nets and
routes those nets again, then checks the routing again. On layout 88 the
router's check finds no violation, and the flow's own timing at the end
moves from -2.3 to -2.7 ps (its extraction, not the sign-off's).

Whole sign-off of layout 88 with the grade engine of run 20, in the
project's tree (``signoff run signoff/citrine_pcl_1200.toml -j 6
--record``, 49 minutes):

=============================== ============================================
Item                            Result
=============================== ============================================
sign-off                        SIGNOFF OPEN, 29 checks pass, ``drc`` open
                                on its 'tool:' item alone
setup, worst                    +14.1 ps, ``hdr_data[138]`` to its ingress
                                register (func, SS)
hold, worst                     +11.3 ps
port registers (``port_skew``)  func 7.0 ps SS, 7.6 ps TT, 7.7 ps FF
                                (limit 41.7 ps); shift 19.1 ps (limit 500 ps)
clock slew, TT                  35.3 ps (limit 60 ps)
static IR drop                  1.93% VDD, 1.88% VSS (budget 2.5%)
power, TT, workload             1,202.3 mW
cell area                       3,675.2 um2 (without taps)
``drc``                         20,108 M4.W.3 markers and no other; by
                                ``scripts/drc_sites.py`` every one is the
                                left or right edge of a V4 pad on an SRAM's
                                M4 supply pin inside an engine (10,578 VDD,
                                9,530 VSS, on 10,166 of the 80,200 pads)
=============================== ============================================

The 'tool:' item was tried again, as the sign-off's notes ask: with the
sign-off's version 1.6d, ``drc`` on run 20's layout 72 gave the same
19,790 markers as with release 1.2's version, and on layout 88 20,108, all
of the same kind. It stays open.

The first whole sign-off of layout 88 on this machine ran before the grade
engine's own sign-off and the base top had been rebuilt there: it failed
``frozen`` (no base top to compare) and ``levels`` (no run had judged the
engine's GDS), and its power figure, 26.9 mW, left out the engines. It was
run again after the engine's sign-off (SIGNOFF PASS, 29 checks, the same
figures as run 20) and the base top (byte for byte release 1.1's), and the
table above is that second run, whose figures ``runs/signoff.csv`` holds.

``make -k checks-grade`` on layout 88 then passed every check: flat
timing func setup +10.6 ps at SS and hold +7.3 ps at FF (shift the same
hold); ``check-clocks-top`` with the engines flat puts the port registers
within 26.6 ps of the mean at SS, 24.7 ps at TT and 23.3 ps at FF (limit
36.7 ps with the spare); SLVT 28.7% in the top and 11.0% in the engine;
16 scan chains of 1,435 to 1,440 flops, each ending on a result register;
channels, the engines in the top's GDS, and 209 engine pins unmoved.
``make flat-report-grade`` gives the classes of layout 88: as layout 85's
in the next table but the key builder, +20.2 ps.

Neutral setting
---------------

Layout 87 is layout 85 with a placement density of 0.51. The worst
endpoint of each class, timed flat at SS (setup) and FF (hold):

================================ ============ ============ =========
Class, setup at SS               Layout 85    Layout 87    Moved
================================ ============ ============ =========
reset synchronizers              +10.7 ps     +23.1 ps     +12.4 ps
pair merge to column merge       +18.5 ps     +33.0 ps     +14.5 ps
key builder                      +19.9 ps     +46.1 ps     +26.2 ps
header to ingress                +27.9 ps     +47.6 ps     +19.8 ps
inside an engine                 +34.2 ps     +34.2 ps     0.0 ps
result and test outputs          +34.3 ps     +51.0 ps     +16.7 ps
engine to pair merge             +45.9 ps     +66.1 ps     +20.2 ps
column merge to result           +56.1 ps     +63.5 ps     +7.4 ps
================================ ============ ============ =========

The column merge to result moves 7.4 ps. The pair merge to column merge
moves 14.5 ps and the engine to pair merge 20.2 ps, over the 10 ps asked,
and the classes outside the merge move as much (up to 26.2 ps on the key
builder's clock-gate enables, which the header data registers at the west
end reach over 350 um). Layout 87 also misses hold at FF by 11.4 ps on a
header input. On the worst pair merge to column merge endpoint
(``u_merge.g_half[0].bucket_q[4]``) the two layouts' clock terms agree
within 2 ps after pessimism removal, while the data path from pair bank 0
differs by 40 ps (706 against 667 ps): the same six repeaters and the same
logic, sized and placed apart. Only that endpoint was read this way. The
banks and the branch are fixed; the repair's buffering of the long nets
between them is not.

Not run
-------

Layout 88's clock tree is 52 ps later than layout 72's at SS (mean
681.2 ps against 629.0 ps). Under the merge branch's buffer the tree
builder made 68 buffers on layouts 78 and 85, against 15 on layout 74
(whose merge branch the repair then copied 20 times), and it balances the
rest of the tree to that branch; why it built the larger tree was not
traced. Engines 2 and 6 take their clock 13 ps before the other six, also
not traced. No layout with fixed repeaters on the merge nets was built,
and the result outputs' nets were not put on M6 and M7.
