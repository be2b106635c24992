Run 16: make signoff of both revisions from a clean checkout, and the release bars
==================================================================================

Clean build and sign-off
------------------------

A clean clone of commit 248a9f2, with an empty HOME, ran ``make signoff``
from 04:53 to 06:25, 92 minutes on this machine (layout at 8 threads,
sign-off at 8 jobs). It rebuilt the base engine and top from RTL to GDS and
signed each off, built the final engine from the patched sources in the base
engine's floorplan and signed it off, made the final top by its ECO on the
base top's routed layout (the changed cones found and the patch proved,
then placed and routed), wrote both tops' views, signed the final top off,
and ran every own check on the base (``make checks``) and on the final
(``make checks-final``). It exited 0.

============================= ===============================================
Step                          Result
============================= ===============================================
``pcl_engine``                SIGNOFF PASS, 28 checks
``citrine_pcl``               SIGNOFF OPEN, 28 checks pass, ``drc`` open on
                              the 'tool:' item in ``signoff/pending``
``pcl_engine_final``          SIGNOFF PASS, 29 checks (``frozen`` included)
``citrine_pcl_final``         SIGNOFF OPEN, 29 checks pass (``frozen``
                              included), ``drc`` open on its 'tool:' item
own checks, base              all PASS: flat func SS setup +22.6 ps, FF hold
                              +15.1 ps; 209 engine pins unmoved; ECO proof
own checks, final             all PASS: flat func SS setup +22.5 ps, FF hold
                              +9.4 ps; scan and the exit from test mode,
                              unknown outputs, SLVT, utilization 54.2%,
                              clocks, channels, engines in the top's GDS
============================= ===============================================

The four routed DEFs are byte for byte those of the working tree, whose
figures the README and runs 12, 13 and 15 give::

  5f3f311e30fdd2a83e36452ad4655b42  citrine_pcl/final/final.def
  45d9cf01cd151d921b9b10b29c3dd175  pcl_engine/final/final.def
  07738191e952778bc43de27fe15090dc  final/pcl_engine/final/final.def
  8147b11950dbd9476bdc95b9656206b3  final/citrine_pcl/final/final.def

The lock check is not applicable in a clone outside the project's folder,
since the lock it compares with is not there. ``.ci/run`` on a clean clone
of the same commit with an empty HOME passed in 17.1 minutes, beside this
run. ``make checks-negative`` (every negative target failed its bad input as
it should, the ECO proof's among them) and ``make handoff`` (61 files, both
revisions, both levels, with both tops' own views) ran in the working tree
on the same layouts.

Release bars
------------

``signoff run --release`` ran on each level in the working tree after the
clean run, on the same layouts, one at a time at 8 jobs:

======================= ========= ===================================================
Configuration           Minutes   Verdict
======================= ========= ===================================================
``pcl_engine``          9         SIGNOFF PASS, 29 checks (``lock`` among them)
``pcl_engine_final``    11        SIGNOFF PASS, 30 checks (``lock``, ``frozen``)
``citrine_pcl``         29        SIGNOFF FAIL, 29 checks pass; ``drc`` fails
``citrine_pcl_final``   33        SIGNOFF FAIL, 30 checks pass (``frozen`` among
                                  them); ``drc`` fails (23,730 markers)
======================= ========= ===================================================

At a release nothing may stay open, so the tops' ``drc`` 'tool:' items,
which the whole runs leave open, fail there::

  FAIL  drc          3 of 4 items passed, 1759 s
          fail rule/M4.W.3: 24045 of 'M4 vertical width may not be an even integer
          multiple of its minimum width' at (46.10, 81.55) in citrine_pcl, ...
          [open: tool: 24,045 M4.W.3 markers ...]
  SIGNOFF FAIL citrine_pcl (not signed off): 29 passed; failed: drc;
          not applicable: frozen, antenna, rebuilt, faults

Tags: ``base-1.0`` on commit 248a9f2, the commit that the clean run above
rebuilt, and ``release-1.0`` on the commit that lands this record. Neither
top is signed off; the release goes on from the best routed layouts, as the
README says.
