Run 21: release 1.2
===================

Clean build and sign-off
------------------------

A clean clone of commit dc4202d, with an empty HOME, ran ``make -k
signoff`` from 19:22 to 21:31, 129 minutes (layout at 8 threads, sign-off
at 8 jobs),
beside the release bars and a CI run of its own, which slowed it. It
rebuilt the base engine and top, the final engine and the final top's ECO,
and the speed grade's engine and top, from RTL to GDS, signed each level
off, and ran the project's own checks on the base, the final revision and
the speed grade. ``-k`` lets the checks go on past a failing one.

============================= ===============================================
Step                          Result
============================= ===============================================
``pcl_engine``                SIGNOFF PASS, 28 checks
``citrine_pcl``               SIGNOFF OPEN, 28 checks pass, ``drc`` open on
                              its 'tool:' item (``record`` among the passes)
``pcl_engine_final``          SIGNOFF PASS, 29 checks (``frozen`` included)
``citrine_pcl_final``         SIGNOFF OPEN, 29 checks pass, ``drc`` open on
                              its 'tool:' item
``pcl_engine_1200``           SIGNOFF PASS, 29 checks (``frozen`` included)
``citrine_pcl_1200``          SIGNOFF OPEN, 29 checks pass, ``drc`` open on
                              its 'tool:' item
own checks, base              all PASS, as in run 19: flat func SS setup
                              +30.5 ps, FF hold +15.1 ps; port registers
                              within 41.0 ps; 209 engine pins unmoved; the
                              ECO proof
own checks, final             all PASS, as in run 19: flat +31.2 ps and
                              +9.4 ps; port registers within 43.7 ps
own checks, speed grade       all PASS but ``check-clocks-top``, which fails
                              as listed (result registers 58.3 ps from the
                              mean, limit 41.7 ps): flat func SS setup
                              +14.6 ps, FF hold +0.9 ps; scan and the exit
                              from test mode; unknown outputs; SLVT engine
                              11.0%, top 28.9%; utilization 51.8%; channels;
                              engines in the top's GDS; 209 engine pins
                              unmoved
============================= ===============================================

``make -k signoff`` exited 2, on the grade's ``check-clocks-top`` alone.
The six routed DEFs are byte for byte those of the working tree, and the
four of release 1.1 are release 1.1's::

  45d9cf01cd151d921b9b10b29c3dd175  pcl_engine/final/final.def
  e6c68100b6a476882475a66430f358e2  citrine_pcl/final/final.def
  07738191e952778bc43de27fe15090dc  final/pcl_engine/final/final.def
  30c163b0e34dfe990a174d32d056c957  final/citrine_pcl/final/final.def
  8bad5224d7b2d88385fee43e394eb1fe  grade/pcl_engine/final/final.def
  d99acfab16955c500f88eba85af7e3c0  grade/citrine_pcl/final/final.def

``make handoff`` then assembled the hand-off views of both revisions and
the speed grade in the clean clone (91 files with their ``MANIFEST``).

The lock check is not applicable in a clone outside the project's folder,
since the lock it compares with is not there. ``.ci/run`` on a clean clone
of commit 8072151 with an empty HOME passed in 23.0 minutes, beside this
run and the release bars; a first CI run on dc4202d stopped at the grade
engine's early sign-off, for which make had no rule to the placed DEF, and
commit 8072151 adds it.

Release bars
------------

``signoff run --release`` ran on the speed grade's levels in the working
tree, on layout 72 and the grade engine of run 20, at 6 jobs, beside the
clean run:

======================= =================================================
Level                   Release bars
======================= =================================================
``pcl_engine_1200``     SIGNOFF PASS, 30 checks (``record`` included)
``citrine_pcl_1200``    SIGNOFF FAIL, 30 checks pass, ``drc`` fails on
                        the 'tool:' item, since nothing may stay open
======================= =================================================

The released levels' bars were not run again: their layouts and
configurations are those of run 19, which ran them.

Not run
-------

The released levels' release bars, and a rebuild of release 1.0 or 1.1
from their own commits, were not run in this session; the clean run above
rebuilt release 1.1's four layouts byte for byte from this release's
commit. The lock check was not applicable in the clean clone.
