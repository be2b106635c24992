Run 14: make signoff from a clean checkout
==========================================

A clean clone of commit 67c60a9, with an empty HOME, ran ``make signoff``
from 01:03 to 01:57, 54 minutes on this machine. It rebuilt the base engine
and top from RTL to GDS, ran both whole sign-offs, built the final engine
from the patched sources in the base engine's floorplan to GDS and views,
ran its whole sign-off, and then every own check. It exited 0.

============================= ===============================================
Step                          Result
============================= ===============================================
``pcl_engine``                SIGNOFF PASS, 28 checks
``citrine_pcl``               SIGNOFF OPEN, 28 checks pass, ``drc`` open on
                              the 'tool:' item in ``signoff/pending``
``pcl_engine_final``          SIGNOFF PASS, 29 checks (``frozen`` included)
own checks                    all PASS, ``check-flat-timing`` func SS setup
                              +22.6 ps and FF hold +15.1 ps,
                              ``compare-engines`` 209 pins unmoved
============================= ===============================================

The three routed DEFs are byte for byte those of the working tree, whose
figures the README and runs 12 and 13 give::

  5f3f311e30fdd2a83e36452ad4655b42  citrine_pcl/final/final.def
  45d9cf01cd151d921b9b10b29c3dd175  pcl_engine/final/final.def
  07738191e952778bc43de27fe15090dc  final/pcl_engine/final/final.def

The lock check is not applicable in a clone outside the project's folder,
since the lock it compares with is not there. ``.ci/run`` on a clean clone
of commit 7dbb08f with an empty HOME passed in 16.9 minutes.

Not run in the clean clone: the negative targets of the own checks and
``make handoff``, which ran in the working tree on the same layouts (every
negative target failed its bad input as it should), and the release bars,
which no run has applied yet.
