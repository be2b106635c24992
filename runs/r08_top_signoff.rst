Run 08: the top's whole sign-off and flat timing
================================================

The whole sign-off of the final top (run 07's layout, on the engine views
of the same run) passed 26 checks, among them timing at every mode and
corner, equivalence with the RTL, crossings, LVS, gate-level simulation,
coverage, mutants and power, and failed four::

  fail rules/Lef58EolKeepOut/M5: 128 ... _03261_ and inst:u_engine_7 at 1120.416 86.316 um
  fail drop/VDD: 22.383 % (at most 2.5), 157 mV at u_engine_4 (63.966, 44.03)
  fail drop/VSS: 26.814 % (at most 2.5), 188 mV at u_engine_4 (63.84, 44.374)
  fail rule/M4.W.3: 24145 of 'M4 vertical width may not be an even integer
       multiple of its minimum width' ...

and the run record, which the top does not have yet. The end-of-line
markers sit where the top's M5 wires land on the south-row engine pins; the
router's own check found none. The IR drop comes from the eight engines at
137.7 mW each over an M8 and M9 mesh of 1.6 um straps every 50 um a rail,
which is far too thin for 1.1 W. The M4 markers all lie inside the engine
rows, none in the spine or the side columns. Each is listed in the open
items.

The project's flat timing check read both levels' sign-off netlists and
parasitics, the eight engines by their own SPEF:

====== ====== ============== =============
Mode   Corner Setup (ps)     Hold (ps)
====== ====== ============== =============
func   SS     +2.0           +43.1
func   FF     +80.2          +15.1
shift  SS     +4,901.1       +43.1
shift  FF     +5,341.7       +15.1
====== ====== ============== =============

The channel check found five clock tree buffers in the channels between
engines, four of them where ``clk`` enters between engines 1 and 2.
