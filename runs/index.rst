Runs
====

Each row is one run of the flow that decided something. WNS and TNS are
setup at SS, hold is the worst hold slack at FF where the clock tree exists
(ideal clocks before it), overflow is global-route overflow in tracks, and
area is standard-cell area without fill.

==== =========== ============== ========= ========== ========= ========= ===== ============= ===================
Run  Level       Stage reached  WNS (ps)  TNS (ps)   Hold (ps) Overflow  DRC   Area (um2)    Record
==== =========== ============== ========= ========== ========= ========= ===== ============= ===================
01   pcl_engine  synthesis      -251.4    -19,166    n/a       n/a       n/a   1,191 (cells) r01_rules_per_bucket
02   pcl_engine  placement      +18.9     0          +38.7     7 edges   n/a   1,692         r02_engine_placement
03   pcl_engine  sign-off       +37.1     0          +16.0     19 edges  0     1,904.5       r03_engine_route
04   citrine_pcl final (36)     -2.5      -7.0       +18.9     0         9     3,744.7       r04_top_route
05   pcl_engine  sign-off       +25.5     0          +12.3     15 edges  0     1,948.7       r05_engine_outline
06   pcl_engine  sign-off PASS  +42.6     0          +15.7     15 edges  0     1,753.8 (a)   r06_engine_signoff
07   both        top routed     +2.0      0          +16.9     1 edge    0     3,720.2       r07_pin_access
08   citrine_pcl sign-off FAIL  +2.0      0          +15.1     1 edge    128   3,720.2       r08_top_signoff
09   citrine_pcl sign-off OPEN  +2.9      0          +17.4     1 edge    0     3,561.2 (a)   r09_top_mesh
10   pcl_engine  synthesis      n/a       n/a        n/a       n/a       n/a   1,303.6 (b)   r10_final_trial
11   pcl_engine  final, routed  +18.3     0          +10.0     13 edges  0     2,046.9       r11_final_engine_place
12   citrine_pcl sign-off OPEN  +24.5     0          +19.4     8 edges   0     3,312.7 (a)   r12_top_setup
13   pcl_engine  sign-off PASS  +29.1     0          +9.4      13 edges  0     1,879.9 (a)   r13_final_engine_signoff
14   all         sign-off       (12, 13)  0          (12, 13)  n/a       n/a   n/a           r14_clean_signoff
15   citrine_pcl sign-off OPEN  +24.5     0          +19.4     0         0     3,325.2 (a)   r15_final_top_eco
16   all         release        (12-15)   0          (12-15)   n/a       n/a   n/a           r16_release
17   citrine_pcl sign-off OPEN  +39.5     0          +19.4     14        0     3,347.4 (a)   r17_compact_top
18   citrine_pcl sign-off OPEN  +39.7     0          +19.4     0         0     3,363.5 (a)   r18_final_top_eco
19   all         release        (17, 18)  0          (17, 18)  n/a       n/a   n/a           r19_release_1_1
20   both 1.2GHz sign-off OPEN  +14.6     0          +12.6     0         0     3,626.9 (a)   r20_speed_grade
21   all         release        (20)      0          (20)      n/a       n/a   n/a           r21_release_1_2
22   top 1.2GHz  sign-off OPEN  +14.1     0          +11.3     0         0     3,675.2 (a)   r22_grade_port_registers
23   all         release        (22)      0          (22)      n/a       n/a   n/a           r23_release_1_2_1
24   top 1.2GHz  trials         +16.7     0          +13.6     0         n/a   n/a           r24_merge_repeaters
25   eng. final  sign-off PASS  +48.9     0          +10.3     0         0     1,901.6 (a)   r25_final_grade
     1.2GHz
25   top final   sign-off OPEN  +13.7     0          +8.8      0         0     3,696.1 (a)   r25_final_grade
     1.2GHz
26   top, final  sign-off OPEN  +37.6     0          +19.4     0         0     3,353.4 (a)   r26_reset_entry
     (1.125GHz)                 +37.2     0          +19.4     0         0     3,370.8 (a)
26   top, final  sign-off OPEN  +14.1     0          +11.3     0         0     3,678.1 (a)   r26_reset_entry
     1.2GHz                     +13.8     0          +8.7      0         0     3,699.0 (a)
27   engine,     sign-off PASS  +31.5     0          +15.3     4 edges   0     1,790 (a)     r27_write_permit
     final                      +23.7     0          +10.0     10 edges  0     1,899.6 (a)
27   top, final  sign-off OPEN  +23.7     0          +19.4     40 edges  0     3,372.9 (a)   r27_write_permit
     (1.125GHz)                 +22.4     0          +19.4     0         0     3,390.1 (a)
27   top 1.2GHz  final (trials) -112.5    n/a        -10.7     n/a       n/a   n/a           r27_write_permit
28   engines     sign-off PASS  +30.8     0          +9.4      9 edges   0     1,808.5 (a)   r28_grade_write_permit
     1.2GHz                     +32.7     0          +13.0     14 edges  0     1,931.0 (a)
28   top, final  sign-off OPEN  +27.3     0          +12.3     16 edges  0     2,937.9 (a)   r28_grade_write_permit
     1.2GHz                     +20.3     0          +12.8     0         0     2,959.6 (a)
29   eng. final  sign-off PASS  +34.1     0          +10.2     13 edges  0     1,942.5 (a)   r29_flat_hold_insertion
     1.2GHz
29   top, final  sign-off OPEN  +5.8      0          +14.4     16 edges  0     2,961.7 (a)   r29_flat_hold_insertion
     1.2GHz                     +4.7      0          +14.0     0         0     2,983.2 (a)
==== =========== ============== ========= ========== ========= ========= ===== ============= ===================

Overflow at the engine counts gcell edges with one track over the reduced
capacity that global routing keeps in reserve; none is over the full
capacity. Run 20 is the 1.2 GHz speed grade's top (layout 72); its engine
passes its own sign-off with +37.9 ps and +10.8 ps, and its overflow counts
edges over the whole capacity as the check now counts it. Run 22 is the
grade's top with its result bank (layout 88), on run 20's engine. Run 24 is
a trial of the grade's top, layout 88 with the placer's other seed
(layout 101), with the sign-off's timing group alone; its other trials
stopped at global route or, two of them, at routing, and no layout
changed. Run 25 is the final revision at 1.2 GHz: its engine, and its top,
the decoder's ECO on layout 88, whose trials are in its record. Run 26 is
the reset ECO on every top's routed layout, with the final tops' ECOs made
again on them; each row gives the top and then the final top. Run 27 is the
engines' write permit: the four engines laid out again (the rows give the
base and the final engine at 1.125 GHz), both tops at 1.125 GHz laid out
again with the reset ECO and the final top's ECO on them, and three
layouts of the speed grade's top on the new grade engine, none closed (the
worst setup and hold of the last at its own final stage); its overflow counts gcell edges over the reduced capacity, none
over the full). Run 28 lays out the four 1.2 GHz levels again with the
write permit: the rows give the grade engine and the final engine at
1.2 GHz, then the grade top and the final top at 1.2 GHz (the decoder's ECO
on it); overflow counts gcell edges over the reduced capacity, none over
the full. Run 29 repairs the grade top's header inputs for hold with the
engines flat and lays out the final engine at 1.2 GHz again with its clock
held to the grade engine's at the sign-off and an ECO on its routed
layout: the rows give that engine, then the grade top and the final top at
1.2 GHz made again on it; overflow counts as in run 28. Area of run 01
is the standard-cell area after synthesis, and (a) marks the sign-off's cell area, which leaves out taps. (b) is the
standard-cell area at synthesis. Runs 10, 11 and 13 are
of the final revision's engine, run 15 of its top (an ECO of run 12's layout) and run 18 of its top on the compact base (an ECO of run 17's layout), runs 10 and 11 with the flow's own timing (run 11 holds the
150 ps reserve on the child address, as the base does). The DRC column of
runs 11, 12 and 17 counts routing violations, and the tops' sign-off
``drc`` stays open on markers inside the engines, a 'tool:' item (24,045 in
run 12, 22,139 in run 17). Run 17's overflow counts tracks over the reduced
capacity, none over the full; its record lists the outlines tried before
layout 59.

Pictures: ``engine_routed.png`` (run 07), ``top_final.png`` and
``top_final_cells.png`` (run 09, the second without wires),
``final_engine_placed.png`` and ``final_engine_congestion.png`` (run 11),
``final_top.png`` and ``final_top_eco_cells.png`` (run 15),
``top_compact.png`` and ``top_compact_congestion.png`` (run 17),
``top_grade.png`` (run 22, layout 88), ``top_final_grade_eco_cells.png``
(run 25, where the final top's ECO cells stand at 1.2 GHz),
``top_reset_eco_cells.png`` and ``top_grade_reset_eco_cells.png`` (run 26,
where the reset ECO's cells stand in the base and grade tops).
``engine_write_permit.png`` and ``top_write_permit.png`` (run 27, the
routed engine and the final base top) and
``top_write_permit_reset_eco_cells.png`` (run 27, the reset ECO's cells).
``top_grade_write_permit.png`` (run 28, the routed grade top).
``top_grade_flat_hold.png`` and ``top_grade_hold_eco_cells.png`` (run 29,
the routed grade top and the hold ECO's buffers at the header pins).
