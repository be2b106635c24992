Run 23: release 1.2.1
=====================

Release 1.2.1 is release 1.2 with the speed grade's top of run 22
(layout 88): its result registers in a bank where the two column merges
meet, with no late clock, the header valid with its gate at x = 250 um,
and one repeater mirrored at routing. The other five layouts are
release 1.2's.

Clean build and sign-off
------------------------

A clean clone of commit c9ae161, with an empty HOME, on a replaced
machine with an empty build folder, ran ``make -k signoff`` from 01:28 to
04:55, 207 minutes (layout at 8 threads, sign-off at 8 jobs). Beside it
ran, in the project's tree, the grade's whole sign-offs of run 22 (its
first 70 minutes), a CI run and the grade top's release bars, which
slowed it (release 1.2's took 129 minutes). It rebuilt the base engine and
top, the final engine and the final top's ECO, and the speed grade's
engine and top, from RTL to GDS, and signed each level off.

============================= ===============================================
Step                          Result
============================= ===============================================
``pcl_engine``                SIGNOFF PASS, 28 checks
``citrine_pcl``               SIGNOFF OPEN, 28 checks pass, ``drc`` open on
                              its 'tool:' item (22,139 markers)
``pcl_engine_final``          SIGNOFF PASS, 29 checks (``frozen`` included)
``citrine_pcl_final``         SIGNOFF OPEN, 29 checks pass, ``drc`` open on
                              its 'tool:' item (22,115 markers)
``pcl_engine_1200``           SIGNOFF PASS, 29 checks (``frozen`` included)
``citrine_pcl_1200``          SIGNOFF FAIL: 28 checks pass, ``drc`` open on
                              its 'tool:' item (20,108 markers), and
                              ``record`` fails on the wire length
============================= ===============================================

The grade top's ``record`` failed because commit c9ae161 still holds run
20's recorded figures of layout 72 (wire length 496,079 um against
528,944 um on layout 88, more than the 9,920 um allowed; every other
figure passed). Layout 88's figures were recorded by run 22's whole sign-off in
the project's tree and committed after c9ae161, in bcd8f5e, which changes
only documents, run records and the figures file. The clean run's figures
are those recorded: cell area 3,675.2 um2, wire length 528,944 um, power
1,202.3 mW, setup +14.05 ps, hold +11.31 ps. With bcd8f5e's figures, the
release bars below pass ``record`` on the same layout.

The failing sign-off stopped ``make signoff`` before the project's own
checks (exit 2); ``make -k checks checks-final checks-grade`` then ran in
the same clone, in 8 minutes, and passed every check (exit 0):

============================= ===============================================
Checks                        Result
============================= ===============================================
base                          all PASS: flat func SS setup +30.5 ps, FF hold
                              +15.1 ps; port registers within 41.0 ps
final revision                all PASS: flat +31.2 ps and +9.4 ps; port
                              registers within 43.7 ps; the ECO proof; 209
                              engine pins unmoved
speed grade                   all PASS: flat func SS setup +10.6 ps, FF hold
                              +7.3 ps; port registers within 26.6 ps of the
                              mean (limit 36.7 ps with the spare); scan and
                              the exit from test mode; unknown outputs; SLVT
                              engine 11.0%, top 28.7%; utilization 51.8%;
                              channels; engines in the top's GDS; 209 engine
                              pins unmoved
============================= ===============================================

The six routed DEFs are byte for byte those of the project's tree, the
four of release 1.1 are release 1.1's and the grade engine is release
1.2's::

  45d9cf01cd151d921b9b10b29c3dd175  pcl_engine/final/final.def
  e6c68100b6a476882475a66430f358e2  citrine_pcl/final/final.def
  07738191e952778bc43de27fe15090dc  final/pcl_engine/final/final.def
  30c163b0e34dfe990a174d32d056c957  final/citrine_pcl/final/final.def
  8bad5224d7b2d88385fee43e394eb1fe  grade/pcl_engine/final/final.def
  b0108d82a11f0cf47390125185fd86a0  grade/citrine_pcl/final/final.def

``make handoff`` then assembled the hand-off views of both revisions and
the speed grade in the clean clone (91 files with their ``MANIFEST``).

The lock check is not applicable in a clone outside the project's folder,
since the lock it compares with is not there. ``.ci/run`` on a clean clone
of commit bcd8f5e with an empty HOME passed in 30 minutes, beside the
clean run.

Release bars
------------

``signoff run signoff/citrine_pcl_1200.toml --release`` ran on layout 88
in the project's tree at bcd8f5e, at 4 jobs, beside the clean run, in 97
minutes:

======================= =================================================
Level                   Release bars
======================= =================================================
``citrine_pcl_1200``    SIGNOFF FAIL, 30 checks pass (``record``
                        included), ``drc`` fails on the 'tool:' item,
                        since nothing may stay open
======================= =================================================

The grade engine's bars were not run again: its layout and configuration
are those of run 21, which passed them (30 checks). The released levels'
bars were not run again either.

Not run
-------

A rebuild of release 1.0, 1.1 or 1.2 from their own commits was not run;
the clean run above rebuilt release 1.1's four layouts and release 1.2's
grade engine byte for byte from this release's commit. A clean ``make
signoff`` of bcd8f5e, whose ``record`` would compare layout 88 with its own
figures, was not run.
