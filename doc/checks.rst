Citrine-PCL own checks
======================

The sign-off judges each level on its own, with the engines seen from the top
through their abstract and timing views. The checks below cover what it does
not measure: scan shift and the exit from test mode in gate simulation,
unknown control outputs after reset, the SLVT share and utilization as the
specification defines them, clocks and timing with the engines flat in the
top, the channels between engines, and the engines inside the top's GDS.

Each check is a make target that prints one line, PASS or FAIL, with its
figure, and exits non-zero when it fails. A check that cannot run also fails:
a missing input, an unread line of a report, a simulation or timer that stops
or runs out of time. Each check has a negative target that runs it on a bad
input and passes only when the check fails for the expected reason. The bad
inputs are small files under ``tests/cases/checks``, or copies of real inputs
with one fault made in them at run time. Scratch files go to ``build/checks``.

=============================== ============================================== ===================
Target                          Measures                                       Limit
=============================== ============================================== ===================
``check-scan-engine``           scan shift through the engine's 8 chains       exact chain length
``check-scan-top``              scan shift through the top's 16 chains, then   exact chain length,
                                the exit from test mode                        24-cycle latency
``check-xprop-engine``          ``match_valid``, ``match_hit`` after reset      never unknown
``check-xprop-top``             ``res_valid``, ``res_hit``, ``scan_out`` after  never unknown
                                reset
``check-slvt-engine``           SLVT share of the engine's logic cells         35%
``check-slvt-top``              SLVT share of the top's own logic cells        35%
``check-utilization``           engine utilization at each stage with a DEF    56%
``check-clocks-engine``         insertion delay and skew per corner            figures only
``check-clocks-top``            the same with the engines flat, and registers  5% of the period
                                on port paths against the mean arrival
``check-channels``              channels between neighbouring engines          10 um, no logic
``check-engine-gds``            the engines in the top's GDS against the        equal, no top shape
                                engine's own GDS
``check-flat-timing``           setup and hold with the engines flat, both     0 ps
                                modes, SS and FF
``check-reset-entry``           the fall of ``rst_n`` to each register that    0 ps, against the
                                takes it through its D pin or a gate's         edges named
                                enable, setup at edge A and hold at edge A - 1
``compare-engines``             every pin of the base and final engines, in    no pin moved,
                                their abstracts and routed layouts, and both   added or removed;
                                utilizations                                   56%
``check-engine-insertion``      the final engine at 1.2 GHz against the grade  5 ps each
                                engine: registers' mean and latest clock
                                arrival at SS on their sign-off runs
=============================== ============================================== ===================

``make checks`` runs every check and ``make checks-negative`` every negative
target. ``make checks-final`` runs the level checks on the final revision
and ``make checks-grade`` on the 1.2 GHz speed grade, with that level's own
constraints and sign-off runs, and ``compare-engines-grade``. ``make
checks-final-grade`` does the same on the final revision at 1.2 GHz, with
its engine's constraints, the grade top's constraints, the grade top's scan
chains, ``compare-engines-final-grade`` and ``check-engine-insertion``. The tools that the checks run
are named in the tools folder.

Inputs
------

Every check reads what the flow and the sign-off leave in ``build``, and
never writes there. Make variables select other inputs.

=============================== ===============================================================
Variable                        Default
=============================== ===============================================================
``CHECK_ENGINE_SCAN_NETLIST``   the engine's final netlist, or its stitched netlist before it
``CHECK_TOP_SCAN_NETLIST``      the same for the top
``CHECK_ENGINE_XPROP_NETLIST``  the engine's synthesized netlist
``CHECK_TOP_XPROP_NETLIST``     the top's synthesized netlist
``CHECK_ENGINE_SIGNOFF``        the engine's sign-off run, for its netlist and parasitics
``CHECK_TOP_SIGNOFF``           the top's sign-off run, for its netlist and parasitics
=============================== ===============================================================

The timing checks take each level's netlist from its sign-off run, which was
exported from the same database as the parasitics that it extracted. A flow
netlist that is newer than the parasitics would leave nets without them, and
such a pair is refused.

Scan shift
----------

The chains of each level are traced in its netlist from ``scan_in[k]`` to
``scan_out[k]`` through buffers and inverters, and compared segment by
segment with the flow's chain report. A run of engine chains that the RTL
joins with no top flop between them counts as one segment. Every scan flop
must be on a chain. The lengths and the inversion of each chain come from
this trace. The SDFH scan flops have only an inverting output, so a chain
inverts once for each flop and each inverter on it.

The netlist is then simulated with the kit's cell models and the project's
SRAM models, with ``scan_en`` and ``test_mode`` high, ``rst_n`` high and a
10 ns clock. A pseudo-random pattern is shifted into every chain, and each bit
must leave ``scan_out`` exactly as many edges later as the chain has flops,
with the chain's inversion. Every chain is compared over at least 64 bits, so
a chain of another length passes with a chance of 2\ :sup:`-64`. The kit
has RVT models only, so its models are copied under the LVT and SLVT names.

At the top, ``scan_en`` and ``test_mode`` then fall together with ``rst_n``
high, at the falling edge before edge 0. A header is sent at each of edges 0
to 7. The headers at edges 0 to 5 are profile writes that must be dropped. The
header at edge 6 is a profile write that must be acknowledged with status 1 at
edge 30, and the one at edge 7 a lookup that must miss at edge 31, because the
exit reset clears every root. ``res_valid`` must be low at every other edge
from edge 1 to edge 39. The edges are those of the interface document
(Citrine-PCL interface, Reset and Test mode), and the test covers case R11 of
the design review.

A bad copy of the engine netlist, with the scan enable of its first scan flop
tied low, must fail with bits lost on that flop's chain.

Unknown outputs after reset
---------------------------

The synthesized netlist of each level is simulated in four states from X,
with the kit's cell models and the project's SRAM models, whose words start
unknown. ``rst_n`` is held low across two rising edges, the minimum reset
length, and released. Every edge after the release is checked. At the top,
two profiles, then every engine's root, one cut word at each node level, a
leaf pointer and three buckets of R rules each are written, so that every walk
reaches written words only, and 48 lookups follow. The engine is configured
and looked up alike through its own ports. The check fails on any unknown
value of ``res_valid``, ``res_hit`` or ``scan_out`` at the top, or of
``match_valid`` or ``match_hit`` at the engine. It also fails when a packet
has no result, an acknowledgement is not status 1, or the lookups give no hit
or no miss, since such a run proves little.

A hand-made engine netlist whose valid register has no reset must fail.

SLVT share
----------

The share is counted over the logic cells of one level, in the DEF of its
latest stage, or in its synthesized netlist before any DEF exists. Fill,
decap and tap cells have no logic function and count on neither side. At the
top the engines are macros and are left out. The limit of 35% at each level
is the specification's (Citrine-PCL specification, Budgets). A hand-made DEF
with 4 SLVT cells of 10 must fail.

Utilization
-----------

Utilization is standard-cell area over the core area less the macro
footprints. Standard-cell area counts logic, scan, clock tree, buffers and
taps, and leaves out fill and decap. The core is the bounding box of the
rows. Every stage of the engine that has a DEF is measured. The base engine
is planned at about 51%, and the limit of 56% is the one that the final
revision must keep in the same outline (Citrine-PCL specification,
Floorplan). A hand-made DEF at 60% must fail.

Clocks
------

Each routed level is loaded with its netlist and parasitics at SS, TT and FF
in the functional mode, with propagated clocks. The insertion delay of a
register is its clock arrival midway between the early and the late derated
arrival. The figures per corner are the least and greatest insertion delay
over the registers, and the skew between them. Clock gates and SRAMs are left
out of both.

Registers on port paths are those that a data input reaches or that reach an
output, in the functional mode's case analysis. The synchronizer's clear
pins do not count, because the reset reaches them on a bound that ignores
clock latency. Each register on a port path must lie within 5% of the period
(44.4 ps) of the mean insertion delay at every corner, which is the
sign-off's limit for ASAP7. At the engine this is the sign-off's own clock
check, so the figures are reported and not judged here. At the top the
engines are flat, so their registers count in the mean, and a port path that
ends or starts inside an engine is judged too, which the sign-off leaves out.

On the speed grade the limit is 5% of 833.33 ps (41.7 ps), and the top's
port registers must keep 5 ps inside it (``--spare``, 36.7 ps). The negative
target ``check-clocks-spare-negative`` judges the base top, whose worst port
register lies 41.0 ps from the mean, against the grade's period with that
spare, and the check then fails on it.

The SDC sets no limit on clock-path slew today, so clock-pin slew is not
measured beyond the sign-off's typical corner. The check fails if any mode's
SDC of either level gains such a limit (``set_max_transition`` on clocks or
with ``-clock_path``), until it measures it. A hand-made SDC with such a limit
must fail.

Channels
--------

The engines of each row are taken in x order from the top's latest DEF, and
each channel spans the gap between two neighbours over the row's height. A
channel must be at most 10 um wide and hold no logic cell (Citrine-PCL
specification, Floorplan). Tap and fill cells that end the rows cut by the
engines are counted in the figure and allowed. A hand-made DEF with two
channels of 12.42 um and a buffer in a third must fail.

Engines in the top's GDS
------------------------

The sign-off's ``drc`` at the top does not draw the SRAM pins inside the
hardened engines, and marks the M4 pads of the engine grid's vias there,
while the engine's own sign-off draws them and passes ``drc`` on the same
engine GDS. This check stands in for the top's ``drc`` inside the engines.
It reads the top's GDS and the engine's GDS, and requires that the engine
cell in the top holds the same shapes and instances as the engine's own,
cell by cell (library cells that the GDS merge copied under a suffixed name
are compared with their originals). It also requires that the top draws no
shape of its own on M1 to M4 or V1 to V4 more than 1 um inside any of the
eight engine outlines. The 1 um band along each edge is the one the abstract
shows in detail, where the top's wires may run and the top's ``drc`` judges
them. A copy of the top's GDS with one M4 rectangle drawn in the middle of
an engine must fail.

Flat timing
-----------

The top's netlist is read with the engine's netlist, and each engine instance
takes the engine's parasitics by its path. Each mode is timed with the top's
SDC, at SS for setup and at FF for hold, and both slacks are reported at both
corners. The SRAMs take the 10% derate of their typical view, as in each
level's own constraints. The engine's own reserve on the child-address step
is held by its own sign-off and is not applied here. The check fails on a
negative slack, and on any loaded net without parasitics, which shows a
netlist and parasitics that do not belong together. Slacks are in ps.

Two negative runs must fail. One is a hand-made engine netlist without
parasitics. The other is the engine's sign-off netlist and parasitics with a
copy of its SDC at a 300 ps period, which needs the engine's sign-off run.

Engine revisions
----------------

``compare-engines`` reads each pin's name, direction, layers and rectangles
from both engines' abstracts (``pcl_engine.lef``) and from both routed DEFs,
and fails on any pin that moved, was added or was removed, or on a final
engine over 56%. It writes the table ``doc/engine_revisions.rst``. Its
negative target moves the first pin of a copy of the final abstract by one
M5 pitch, and the check then fails on it.

``compare-engines-grade`` compares the speed grade's engine with the base
engine in the same way, with its utilization held to 52.9%, and writes
``doc/engine_grade.rst``. Its negative target moves a pin of a copy of the
grade engine's abstract. ``compare-engines-final-grade`` does the same for
the final revision's engine at 1.2 GHz, held to 56%, and writes
``doc/engine_final_grade.rst``.

Clock-tree targets
------------------

The final engine at 1.2 GHz must be clocked as the grade engine, whose
views the grade top's frozen tree was built to. ``check-engine-insertion``
times both engines alone at SS, each from its sign-off run's netlist and
parasitics (``scripts/check_clocks.tcl``, the script of
``check-clocks-engine``), and fails when the final engine's registers'
mean or latest clock arrival lies more than 5 ps from the grade engine's.
On run 28's final engine it failed on the latest register (+20.3 ps, run
29). Its negative target gives a copy of the final engine's netlist the
RVT flavour of the delay cell ahead of its clock root, which clocks every
register about 14 ps later, and passes only if the check fails on both
figures.

A level's clock-tree step may also be held to a mean and latest arrival
that it estimates on placement parasitics (``clock_mean_target`` and
``clock_latest_target``): it stops the flow when either lies more than 5 ps
from them. The grade engine is held so to release 1.4's insertion.
``check-clock-targets-negative`` runs the grade engine's step with the base
engine's skew bound of 25 ps, whose tree is 37 ps early, and passes only if
the step stops on it. The estimate follows the sign-off's mean but not its
latest register, so the final engine at 1.2 GHz sets no such targets.
``make final-grade-engine-address`` prints the child-address slack against
the period and against 683.33 ps, and fails when the stage's summary lacks
either SRAM kind.

ECO proof
---------

``check-eco-proof`` runs the project's equivalence script on the netlist that
the final top's ECO step writes beside its patch (the base top's synthesis
netlist, with the changed registers' cones from the final synthesis and the
gates left without a load swept) against the final RTL, with the scan
outputs removed and the scan enable held at 0. Only a proof passes. Its
negative target builds the same patch with one of the nine changed
registers left out, and the proof then fails on it.

Hand-off constraints
--------------------

``scripts/handoff_sdc.py`` writes each level's constraints for hand-off, with
the register that the sign-off chose as the port budgets' reference in place
of the sign-off's Tcl, for each mode and corner. It fails when the sign-off's
timing facts of that mode and corner name more than one reference register,
or when the register is not in the netlist. Its negative target gives one
input delay of a copy of those facts another register.

Reset's entry
-------------

``check-reset-entry`` times the fall of ``rst_n`` on the top's routed
netlist and parasitics as its sign-off exported them, with the engines by
their timing views and the level's functional constraints, one corner a
session, the parasitics read before the constraints. It follows the fall
through the synchronizers' clear pins and clear-to-output arcs to the D pins
of the result valid, each of the 47 result registers, the ingress valid and
the top reset register, and to the enable of the result bank's clock gate,
and reports each group's worst slack, arrival and required time: setup at SS
against edge A, the edge after the one that the fall's window counts from,
and hold at FF against that edge, edge A - 1. It fails when a register or
path is missing, when a path is bounded by ``set_max_delay`` instead of a
clock edge or has no hold check, when it is checked against another edge,
when the constraints leave preset and clear arcs untimed (the check then
still follows them, to give the arrivals), on a negative slack, and on an
unannotated net. Its negative target runs it with the layout stages'
constraints (``layout.sdc``), which bound the fall only to the clear pins.

Flat report
-----------

``make flat-report`` (``flat-report-grade`` on the speed grade) is a report,
not a check, and is not part of ``make checks``. It times the top flat with
its engines, as ``check-flat-timing`` does, and prints the worst setup slack
at SS and hold slack at FF of each path class (an endpoint's class follows
its unit: inside an engine, the pair and column merges, the result
registers, the header registers, the reset synchronizers, the key builder
and so on), and each unit's mean clock arrival at SS against the mean of all
registers, with each engine's clock input at its root clock buffer (``clkbuf_0_clk``). It
stops with an error when the timer does not finish or a report has no
endpoint. Run 22's class and arrival tables come from it.
