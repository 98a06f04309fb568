..
   ----------------------------------------------------------------------
   rebuild-g.rst
   Record of the top rebuild on the tile chain scan budgets
   ----------------------------------------------------------------------

=====================================================================
Run record: top rebuild on the tile chain scan budgets and ECO (G1)
=====================================================================

1. Cause
========

The top's scan constraints now read the tile chains that start on a ring
flop from the tile's timing view (record rebuild-f, section 10). The
constraints are an input of every top stage, so run G1 built the top again
from its floorplan on commit 6d96d9b, at 12 threads. The tile stayed at
run F1's layout, built at 7 threads, and its stages were up to date.

Two flow changes went into the run.

* The ECO's repairs on the routed extraction took every net that they
  created or rewired as bare pins, and ``repair_design`` buffered on wire
  load models (EST-0027). On run F2, 49 of the 53 tile pins that exceeded
  the tile's input slew limit at SS after the full reroute hung on
  repeaters that the ECO had added, the worst ``u_tile5/ring_in_data[9]``
  at 78.9 ps against 50.3 ps behind ``wire59368``. On the nets whose
  driver the ECO kept, the reroute moved tile pin slew by 0.8 ps at the
  99th percentile and put none over. Each repair session of the ECO now
  estimates parasitics from placement after its clock edits and then reads
  the SPEF again, so that only the nets that repair creates or rewires are
  estimated (commit 8b36402).
* The Makefile's default thread count for the tile's stages is now 7, the
  count of its current layout, so that the sign-off and own-check targets
  no longer restage the tile (commit 6d96d9b).

2. ECO estimates on run F2's database
=====================================

The func session of the ECO was run twice on run F2's routed database in a
scratch build, with the previous script and with commit 8b36402. Each
session listed its slew and capacitance violators after placement, in its
own view of extracted and new nets. The results are listed below.

=============================  ==================  ==================
Figure                         Previous script     Estimated new nets
=============================  ==================  ==================
Cells new or resized           594                 510
Cells removed                  18                  105
Nets changed                   1,116               1,029
Func setup at SS, placed       +0.48 ps            +0.48 ps
Func hold at FF, placed        +2.02 ps            +2.02 ps
Slew or capacitance violators  102                 40
Tile pins among them           0                   0
=============================  ==================  ==================

With the estimates, setup repair removed 87 more hold delay cells
(HB4xp67) on setup paths, and hold repair added delay cells again. The
violators left in both views are mostly scan enable pins of the top's
register block and scan paths from QN pins, whose nets keep the routed
wire to loads that repair has moved behind a new buffer.

3. Global and detailed route
============================

Run G1's global route ended with no overflow. Its figures after the
stage's repair are listed below beside those of run F2, which was built
with the previous scan constraints.

=============================  ================  ================
Figure                         Run F2            Run G1
=============================  ================  ================
Overflow after repair          0                 0
Func setup at SS               +1.6 ps           -1.7 ps (1)
Func hold at FF                -2.6 ps (6)       -2.3 ps (5)
Shift hold at FF               -2.9 ps (1)       -0.8 ps (1)
Func slew violators            85                97
Stage time, 12 threads         1,951 s           2,136 s
=============================  ================  ================

The detailed route ended with no violation after pass 6, as the counts
below give. It took 4,317 s of routing and 4,524 s for the stage, with a
peak of 34.0 GB, and the antenna check found no violation.

=========  ==========
Pass       Violations
=========  ==========
0          22,908
1          2,420
2          1,378
3          21
4, 5       2
6          0
=========  ==========

4. ECO of run G1
================

The placed stage of the ECO took 761 s at 12 threads. Its sessions read
the figures below, before repair on the routed extraction and after it,
with the new nets estimated from placement.

=======================  ==================  ==================
Figure                   Before repair       Placed
=======================  ==================  ==================
Func setup at SS         -45.74 ps (100)     +0.29 ps
Func hold at SS          -18.95 ps (125)     +2.57 ps
Func hold at FF          -24.69 ps (354)     +2.00 ps
Shift hold at SS         +1.51 ps            +2.57 ps
Shift hold at FF         -13.90 ps (9)       +2.07 ps
=======================  ==================  ==================

The worst hold misses before repair end on the lane registers of
write-back slices 6 and 7 (``u_merge.g_writeback[7].lane_data[184]`` at
-18.95 ps). Func repair made 691 cells new or resized, removed 116 and
changed 1,423 nets. The shift sessions changed 13 and 64 cells. In the
sessions' own view one tile pin stayed over its limit,
``u_tile0/ring_in_data[14]`` at 26.71 ps against 25.60 ps at FF.

The full reroute of 78,276 nets ended clean after pass 9, as listed below.
It took 4,385 s at 12 threads with a peak of 35.2 GB, and the stage 4,799
s with its extraction and checks.

=========  ==========
Pass       Violations
=========  ==========
0          22,710
1          2,239
2          1,338
3          59
4 to 8     10, 9, 9, 9, 1
9          0
=========  ==========

The ECO's timing sessions on the rerouted database read the figures below.

=======================  ==================  ==================
Figure                   Placed              Routed
=======================  ==================  ==================
Func setup at SS         +0.29 ps            -27.24 ps (23)
Func hold at SS          +2.57 ps            +0.54 ps
Func hold at FF          +2.00 ps            -7.76 ps (10)
Shift hold at SS         +2.57 ps            -28.15 ps (4)
Shift hold at FF         +2.07 ps            -30.87 ps (14)
=======================  ==================  ==================

The shift hold misses end on the D pins of the top's length registers,
the worst ``u_top_registers.max_length[4]`` at -30.87 ps at FF, which the
ECO's sessions time with scan enable free. Why these paths lost about
30 ps through the reroute was not traced.

5. Top sign-off on run G1
=========================

``signoff run signoff/tufa_hnf.toml -j 12 --record`` on run G1's layout
took 44 min, beside a CI run and the own checks. It ended as below.

.. code-block:: text

   PASS  constrained  26 of 26 items passed, 2636 s
   OPEN  slack        36 of 45 items passed, 687 s
   OPEN  clocks       24 of 33 items passed, 2636 s
   OPEN  electrical   10 of 19 items passed, 682 s
   SIGNOFF OPEN tufa_hnf (not signed off): 26 passed; open: slack, clocks, electrical

The constrained check, which failed on run F2, passes on the scan budgets
of the tile chains. Routing, DRC, LVS, static IR, gate simulation,
equivalence, mutants and coverage pass. The main figures are listed below
beside those of run F2.

===============================  ==========================  ==========================
Figure                           Run F2                      Run G1
===============================  ==========================  ==========================
Func setup at SS                 -33.3 ps, 11 endpoints      -27.2 ps, 21 endpoints
Func hold at TT / FF             -4.3 ps / -7.8 ps           -2.2 ps / -7.8 ps
Shift hold at TT / FF            -4.3 ps / -7.8 ps           -25.8 ps / -30.9 ps
Tile pins over the slew limit    53 / 61 / 74 at SS / TT /   32 / 41 / 58
                                 FF
Worst tile pin slew at SS / FF   78.9 ps / 47.3 ps           69.4 ps / 38.9 ps
Other pins over 320 ps at SS     21, worst 352.9 ps          34, worst 412.1 ps
Phase counter against the        115.1 ps early at SS        112.5 ps early at SS
port register mean
Port registers beyond 44.45 ps   386 of 3,202                359 of 3,202
Clock slew at TT                 13 pins over 60 ps          4 pins, worst 104.0 ps
Static IR                        1.19%                       1.19%
Cell area, top own               11,863.3 um2                11,891.4 um2
Power                            178.6 mW                    178.7 mW
===============================  ==========================  ==========================

The worst setup path runs from ``u_boundary.g_column[3].u_column.data_q[538]``
into ``u_tile7/win_data[410]``. The worst func hold path ends on the SI pin
of ``u_boundary.in_sop_q[0]``, as on run F2. The shift hold misses end on
the D pins of the top's length registers, from their shadow registers, the
worst ``max_length_shadow[4]`` to ``max_length[4]`` at -30.9 ps at FF.

The tile pins over their limit are ring pins in 30 of 32 at SS and 51 of
58 at FF, the worst ``u_tile0/ring_in_data[13]`` at 69.4 ps against 50.3
ps. The ECO's sessions, with the new nets estimated, saw one tile pin over
at FF. The routed ring nets therefore take more slew than the placement
estimate gives them, and the ECO repairs them with no margin for it.

6. Own checks
=============

The project's own checks on run G1's databases and sign-off outputs, at
three threads beside the sign-off run, gave the results below.

==========================  =========================================  ======
Check                       Result                                     Status
==========================  =========================================  ======
SLVT share                  tile 7.89%, top 4.44%                      PASS
Hold buffer area            tile 7.24%, top 5.02%                      PASS
Scan groups                 26.32%, 24.84%, 24.42%, 24.42%, chains     PASS
                            392 to 407 flops, 3.83% apart
Scan port paths, leaf       232 ports, 0 failures; 143 latches, 143    PASS
gates                       AND gates
Floorplan, top              every pin rule, 219 scan pins south        PASS
Floorplan, tile             placed utilization 67.0% against 55 to     FAIL
                            65%, every other rule passes
Shift simulation, top       0 mismatches in load, unload and capture   PASS
Static IR, full load        1.19% VDD, 1.16% VSS                       PASS
Static IR, 1.25 x load      1.48% VDD, 1.45% VSS                       PASS
Static IR, shift            top 1.20% VDD, 1.17% VSS, with the tile    PASS
                            1.58% and 1.56%
Flat timing                 func setup -42.2 ps and hold -10.2 ps at   FAIL
                            SS, hold -8.3 ps at FF, shift hold
                            -48.7 ps at SS and -37.2 ps at FF
Clock skew                  top core registers 524.3 / 637.7 / 744.1   FAIL
                            ps at SS, skew 219.7 ps, 144.0 ps at FF,
                            against 44.4 ps; tile 36.5 ps
==========================  =========================================  ======

Flat timing's worst setup path ends on ``u_tile7/window_4[410]``, the
register behind the tile pin that sign-off's worst setup path reaches, and
its worst func hold paths end on the lane registers of write-back slice 6.
Its worst shift hold paths run in each tile from
``u_registers.u_snapshot_clear.request`` to the D pin of its request
synchronizer's first stage, as on run F2. In the clock skew check the
top's core registers spread as on run F2 (217.4 ps at SS). Of the port
register groups, the rx registers lie 43.8 ps before the mean at SS and the
phase counter 113.0 ps before it.

7. Stage times
==============

The stage times of run G1 are listed below, at 12 threads.

==================  ==========  ===================================
Stage               Time        Notes
==================  ==========  ===================================
top floorplan       37 s        floorplan, grid and scan swap
top place           401 s
top stitch          78 s
top cts             977 s
top route_global    2,136 s
top route           4,524 s     detailed route 4,317 s
top eco_placed      761 s       beside scratch ECO sessions
top eco             4,799 s     route 4,385 s
top final and gds   51 s
top sign-off        2,642 s     ``-j 12``, beside CI and own checks
==================  ==========  ===================================

8. What failed or was not checked
=================================

* The top is not signed off. Its sign-off on run G1 ends SIGNOFF OPEN on
  slack, clocks and electrical (section 5). The tile passes on run F1's
  build, which run G1 kept.
* The tile input slew limits are not met. Estimating the ECO's new nets
  cut the tile pins over the limits from 53 to 32 at SS and from 74 to 58
  at FF, but the routed ring nets still take more slew than the estimate.
  A repair margin at the tile pins, or a second repair on the rerouted
  extraction with a route of its changed nets, was not tried.
* The full reroute moved the ECO's repairs, as on runs X4 and F2: setup
  from +0.29 ps to -27.2 ps, func hold from +2.00 ps to -7.8 ps and shift
  hold from +2.07 ps to -30.9 ps. The shift hold paths of the top's length
  registers lost about 30 ps and were not traced. No second ECO round was
  run.
* The comparison of section 2 was made on the func session alone, in its
  own view of the database. How far the estimates moved the rerouted
  slacks, against the previous script, was not measured, since one route
  of the top takes over an hour.
* The own floorplan check fails on the tile's utilization, 67.0% against
  the placed bound of 55 to 65%, as listed in ``signoff/pending``. When
  run as ``make own-floorplan``, the failure of the tile's part stops the
  top's part, which was run alone.
* Flat timing fails (section 6). Its worst shift hold misses run in every
  tile from the snapshot clear's request into its synchronizer, a core to
  ring path that carries no data while scan enable is high. Its effect at
  the change of scan enable was not analysed.
