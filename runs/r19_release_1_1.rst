Run 19: release 1.1
===================

Clean build and sign-off
------------------------

A clean clone of commit 022d7b4, with an empty HOME, ran ``make signoff``
from 13:40 to 15:07, 86 minutes on this machine (layout at 8
threads, sign-off at 8 jobs). It rebuilt the base engine and top from RTL to
GDS and signed each off, built the final engine from the patched sources in
the base engine's floorplan and signed it off, made the final top by its ECO
on the base top's routed layout, wrote both tops' views, signed the final
top off, and ran every own check on the base (``make checks``) and on the
final (``make checks-final``). It exited 0.

============================= ===============================================
Step                          Result
============================= ===============================================
``pcl_engine``                SIGNOFF PASS, 28 checks
``citrine_pcl``               SIGNOFF OPEN, 28 checks pass, ``drc`` open on
                              the 'tool:' item in ``signoff/pending``
                              (``record`` among the passes)
``pcl_engine_final``          SIGNOFF PASS, 29 checks (``frozen`` included)
``citrine_pcl_final``         SIGNOFF OPEN, 29 checks pass (``frozen`` with
                              the twelve swept cells), ``drc`` open on its
                              'tool:' item
own checks, base              all PASS: flat func SS setup +30.5 ps, FF hold
                              +15.1 ps; clocks, scan, unknown outputs, SLVT
                              (top 23.6%), utilization, channels, engines in
                              the top's GDS; 209 engine pins unmoved; the
                              ECO proof
own checks, final             all PASS: flat func SS setup +31.2 ps, FF hold
                              +9.4 ps; scan and the exit from test mode,
                              unknown outputs, SLVT (top 23.8%),
                              utilization 54.2%, clocks, channels, engines
                              in the top's GDS
============================= ===============================================

The four routed DEFs are byte for byte those of runs 17 and 18 and of the
working tree; the engines' are release 1.0's::

  45d9cf01cd151d921b9b10b29c3dd175  pcl_engine/final/final.def
  e6c68100b6a476882475a66430f358e2  citrine_pcl/final/final.def
  07738191e952778bc43de27fe15090dc  final/pcl_engine/final/final.def
  30c163b0e34dfe990a174d32d056c957  final/citrine_pcl/final/final.def

The lock check is not applicable in a clone outside the project's folder,
since the lock it compares with is not there. ``.ci/run`` on a clean clone
of the same commit with an empty HOME passed in 17.4 minutes, beside this
run. ``make handoff`` then assembled the hand-off views of both revisions
in the clean clone (61 files with their ``MANIFEST``).

Release bars
------------

``signoff run --release`` ran on each level in the working tree, on the same
layouts, one at a time at 8 jobs. The engines' runs came before the clean
run, on the engine layouts of release 1.0, which are unchanged:

======================= ========= ===================================================
Configuration           Minutes   Verdict
======================= ========= ===================================================
``pcl_engine``          9         SIGNOFF PASS, 29 checks (``lock`` among them)
``pcl_engine_final``    12        SIGNOFF PASS, 30 checks (``lock``, ``frozen``)
``citrine_pcl``         27        SIGNOFF FAIL, 29 checks pass (``lock`` among
                                  them); ``drc`` fails (22,139 markers)
``citrine_pcl_final``   28        SIGNOFF FAIL, 30 checks pass (``lock``,
                                  ``frozen``); ``drc`` fails (22,115 markers)
======================= ========= ===================================================

At a release nothing may stay open, so the tops' ``drc`` 'tool:' items,
which the whole runs leave open, fail there::

  FAIL  drc          3 of 4 items passed, 1632 s
          fail rule/M4.W.3: 22139 of 'M4 vertical width may not be an even integer
          multiple of its minimum width' at (314.28, 82.70) in citrine_pcl, ...
  SIGNOFF FAIL citrine_pcl (not signed off): 29 passed; failed: drc;
          not applicable: frozen, antenna, rebuilt, faults

Tags: ``base-1.1`` on commit 022d7b4, the commit that the clean run above
rebuilt, and ``release-1.1`` on the commit that lands this record. Neither
top is signed off; the release goes on from the best routed layouts, as the
README says. The tags of release 1.0 and of the RTL freeze were not in this
checkout, and were set again on their recorded commits: ``base-1.0`` on
248a9f2, ``release-1.0`` on 37fc9b1 and ``rtl-freeze-base`` on 96ca264.
