..
   ----------------------------------------------------------------------
   eco-trim.rst
   Record of the ECO's trim round on run G1
   ----------------------------------------------------------------------

=====================================================
Run record: ECO trim round on run G1's layout (G2)
=====================================================

1. Cause
========

Run G1's ECO repaired the routed top and then routed every net again. The
full reroute moved its repairs. Func setup went from +0.29 ps in the
repair's view to -27.24 ps at SS, and shift hold on the top's length
registers from +2.07 ps to -30.87 ps at FF. Sign-off found 32 tile pins
over their input slew limit at SS, where the repair's view had one
(record rebuild-g, sections 4 and 5).

Three causes were found on G1's databases with scratch timing sessions.

* The SPEF read that follows ``estimate_parasitics -placement`` in each
  repair session deletes every estimate. On G1's placed ECO database,
  ``u_tile0/ring_in_data[13]`` read 48.56 ps of slew at SS with its new
  net estimated and 10.10 ps, with no wire, after the read. Only the nets
  that repair itself created or rewired carried estimates. The nets of the
  clock edits, and in the shift sessions the nets of the func session,
  were bare.
* The placement estimate is optimistic for repeater nets into the tile's
  ring pins. Against the rerouted extraction, the 62 nets that the ECO
  created into tile pins took a median of 1.00 times their estimated slew
  at SS, but up to 1.43 times at SS and 1.58 times at FF. The worst,
  ``wire60081`` into ``u_tile0/ring_in_data[13]``, was repaired to 48.56
  ps against the 50.3 ps limit and routed to 69.44 ps.
* 358 of the boundary's input registers (``in_data_q``,
  ``extended_data`` and their valid and end flags) lay 44 to 81 ps before
  the mean core_clk arrival at SS on G1's rerouted extraction, against
  44.45 ps. They hang on leaves of the boundary's clock gates, whose
  subtrees are shallower than the rest. No port register lay late.

2. Flow change
==============

The ECO gained a second round, ``trim`` (commit b9d3a43). It repairs the
first round's routed database on that database's extraction and routes
only the nets that it changes, so that every other net keeps the wires on
which it was timed. The final layout comes from it. The first round is
unchanged, and its stages were restamped, not run again. The trim round
differs from the first in the points below.

* After the SPEF read, each session estimates again, net by net, the nets
  of its clock edits and those that the round's earlier sessions changed.
* After ``repair_design``, slew is repaired again with 30% of each limit
  kept, on the nets that repair created or changed, while every other net
  is held with ``dont_touch``.
* Setup is repaired with 3 ps of margin.
* The leaves whose port registers lie more than 25 ps before the core_clk
  mean at SS get delay cells ahead of their leaf buffer, sized by the
  clock tree stage's delay figures. The leaf net keeps its wires. The
  phase counter is left where the first round put it.
* The changed nets are routed alone, one pass for the unrouted nets and
  then repair passes.

The sign-off configuration lists the shift phase counter as a register
clocked apart (commit eba81cb). It is clocked at the depth of the leaf
gates for shift, as the integration notes state in section 7.2.

3. Trim repair
==============

The trim round's placed stage took 747 s at 12 threads, the sum of its
three sessions. In the func session the clock edits put 118 delay cells
ahead of the leaf buffers of 114 boundary leaves, whose earliest port registers lay 35 to
67 ps before the mean at SS. No leaf clock net was split, since the seven
over 55 ps at SS had no sink beyond 45 um of their buffer. The sessions'
figures before repair, on the first round's rerouted extraction, and
after it, with the new nets estimated, are listed below.

=======================  ==================  ==================
Figure                   Before repair       Placed
=======================  ==================  ==================
Func setup at SS         -27.24 ps (23)      +0.62 ps
Func hold at SS          +0.54 ps            +2.59 ps
Func hold at FF          -7.76 ps (10)       +2.01 ps
Shift hold at SS         -28.15 ps (4)       +2.59 ps
Shift hold at FF         -30.87 ps (7)       +2.01 ps
=======================  ==================  ==================

Func repair found 69 nets over their slew limits and buffered them, and
the repair with 30% margin on the changed nets found one more. Setup
repair removed 36 buffers and inserted 2, and hold repair inserted 42
hold buffers and 43 delay cells. The shift sessions repaired slew on 4
nets at SS and 49 at FF, most of them tile ring pins at FF. The three
sessions made 367 cells new or resized, removed 44 and changed 649 nets,
597 of them still present for the route.

With its 3 ps margin, setup repair in the slow shift session also worked
on the enable paths into the leaf gates' latches, whose slack in shift
reads 0.00 ps, and removed 21 buffers and inserted 31. The first round
repairs setup with no margin.

4. Route of the changed nets
============================

The route of the 597 changed nets kept every other wire. Its first pass
routes the unrouted nets, and the repair passes follow. The counts are
listed below.

=========  ==========  ==========
Pass       Violations  Time
=========  ==========  ==========
0          3,499       27.6 min
1          1,216       27.7 min
2          12          5.7 min
3 to 14    2 to 1      1.4 min
=========  ==========  ==========

The last violation, an M2 spacing of ``net60141`` against a fixed shape of
``u_tile5``, stayed through the repair passes. The route then ran again
from its saved database with that net alone, as the flow provides.

The first route took 64.7 min. The second took 55 min, 3,293 s of it in
detailed routing, since its first pass again covered the whole top and
left 523 violations, which pass 1 brought to 2 and pass 2 to none. The
stage took 7,639 s in all with its extraction and checks. A changed-nets
route of the top therefore costs about as much as the full reroute of
run G1 (4,385 s), and more when a violation outlasts its passes. Its gain
is that the nets left alone keep their wires.

5. Timing after the route
=========================

The trim round's sessions on its own routed extraction read the figures
below, beside those of the first round's full reroute.

=======================  ==================  ==================  ==================
Figure                   G1, rerouted        G2, placed          G2, routed
=======================  ==================  ==================  ==================
Func setup at SS         -27.24 ps (23)      +0.62 ps            -0.75 ps (2)
Func hold at SS          +0.54 ps            +2.59 ps            +3.12 ps
Func hold at FF          -7.76 ps (10)       +2.01 ps            -4.50 ps (16)
Shift hold at SS         -28.15 ps (4)       +2.59 ps            +3.12 ps
Shift hold at FF         -30.87 ps (14)      +2.01 ps            -4.24 ps (14)
=======================  ==================  ==================  ==================

The route of the changed nets moved setup by 1.4 ps and hold by 6.5 ps,
against 27.5 ps and 32.9 ps for the full reroute of run G1. The two setup
misses end on the telemetry middle registers
(``u_telemetry.middle_q[302]`` at -0.75 ps). The hold misses end on the
lane registers of write-back slices 3 to 6, the worst
``u_merge.g_writeback[6].lane_data[506]`` at -4.24 ps at FF in shift and
the same paths in func, and on ``u_telemetry.middle_q[505]`` at -4.50 ps.
Why those paths lost 6.5 ps against the placed view was not traced. The
shift hold misses of the length registers are gone.

6. Top sign-off on run G2
=========================

``signoff run signoff/tufa_hnf.toml -j 12 --record`` on run G2's layout
took 2,499 s, beside the own checks of the final databases. It ended as
below.

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 599 s
   OPEN  slack        40 of 45 items passed, 605 s
   OPEN  clocks       27 of 30 items passed, 2480 s
   PASS  constrained  26 of 26 items passed, 2480 s
   SIGNOFF OPEN tufa_hnf (not signed off): 26 passed; open: slack, clocks, electrical

Routing, DRC, LVS, static IR, gate simulation, equivalence, mutants,
coverage, crossings, constraints and exceptions pass. The main figures are
listed below beside those of run G1.

===============================  ==========================  ==========================
Figure                           Run G1                      Run G2
===============================  ==========================  ==========================
Func setup at SS                 -27.2 ps, 21 endpoints      -1.1 ps, 2 endpoints
Func hold at TT / FF             -2.2 ps / -7.8 ps           +2.0 ps / -4.3 ps (15)
Shift hold at SS / TT / FF       -28.1 / -25.8 / -30.9 ps    +3.1 / +3.9 / -4.2 ps (14)
Tile pins over the slew limit    32 / 41 / 58                32 / 37 / 53
at SS / TT / FF
Worst tile pin slew at SS / FF   69.4 ps / 38.9 ps           72.7 ps / 39.9 ps
Other pins over 320 ps at SS     34, worst 412.1 ps          1, place48416/A at 327.9 ps
Port registers beyond 44.45 ps   359 of 3,202                none
of the mean at SS
Phase counter                    112.5 ps early, judged      listed as clocked apart
Clock slew at TT                 4 pins over 60 ps, worst    3 pins, worst 105.5 ps
                                 104.0 ps
Static IR                        1.19%                       1.19%
Cell area, top own               11,891.4 um2                11,916.6 um2
Power                            178.7 mW                    178.9 mW
===============================  ==========================  ==========================

The worst setup path runs from ``telem_in[302]`` into
``u_telemetry.middle_q[302]``, the worst func hold path from
``telem_in[505]`` into ``u_telemetry.middle_q[505]``, and the worst shift
hold path from ``u_tile3/rw_data[506]`` into
``u_merge.g_writeback[6].lane_data[506]``. Every port register group now
lies within 44.45 ps of the mean. The clock slew misses stay on the leaf
nets that the ECO found over 55 ps at SS with every sink within 45 um of
the buffer, the worst at ``u_merge.g_writeback[2].u_slice.seg_empty[2]``.

7. Tile pin slew
================

The trim round did not meet the tile input slew limits. It buffered the
ring nets over the limit again, and its repair view, with 30% of each limit
kept on the nets that it changed, left none over at SS. After the route
the new repeaters drove their pins as badly as before, the worst
``wire60278`` into ``u_tile5/ring_snapshot_busy`` at 72.65 ps against 50.3
ps at SS. 30 of the 32 tile pins over at SS have a driver that the trim
round made.

The geometry was read on the routed database. The ring pins lie on the
tiles' side edges in the channels, where no cell is placed, so every
repeater stays at the spine's edge about 41 um from its pin. There a BUFx3
drives 10.4 fF of routed wire (``net60279`` into
``u_tile3/ring_commit_end``). In a timing session on run G2's routed
extraction, the drivers of the three worst pins were replaced in place.
The results at SS are listed below.

=============================  ==========  ==========  ==========
Pin                            BUFx3       BUFx6f      BUFx12f
=============================  ==========  ==========  ==========
u_tile3/ring_commit_end        69.17 ps    43.68 ps    33.15 ps
u_tile5/ring_snapshot_busy     72.65 ps    45.35 ps    33.95 ps
u_tile2/ring_in_data[13]       65.28 ps    44.92 ps    36.90 ps
=============================  ==========  ==========  ==========

The driver's resistance sets most of the slew, and the placement estimate
reads the channel wire low. Sizing the drivers of the tile's ring pins for
their routed load is the next change. It was not made, since the route of
a third round and a sign-off would not end within this run's time.

8. Own checks
=============

The project's own checks on run G2's databases and sign-off outputs gave
the results below. The layout checks ran at three threads beside the
sign-off, and the checks of the sign-off outputs at eight threads after
it.

==========================  =========================================  ======
Check                       Result                                     Status
==========================  =========================================  ======
SLVT share                  tile 7.89%, top 4.49%                      PASS
Hold buffer area            tile 7.24%, top 5.04%                      PASS
Scan groups                 24.42% to 26.32%, chains 392 to 407        PASS
                            flops, 3.83% apart
Scan port paths, leaf       232 ports, 0 failures; 143 latches, 143    PASS
gates                       AND gates
Floorplan, top              every pin rule, 219 scan pins south        PASS
Shift simulation, top       0 mismatches in load, unload and capture   PASS
Static IR, full load        1.187% VDD, 1.161% VSS                     PASS
Static IR, 1.25 x load      1.484% VDD, 1.452% VSS                     PASS
Static IR, shift            top 1.20% VDD, 1.17% VSS, with the tile    PASS
                            1.58% and 1.56%
Flat timing                 func setup -14.3 ps and hold -8.2 ps at    FAIL
                            SS, hold -34.5 ps at FF, shift hold
                            -45.2 ps at SS and -33.9 ps at FF
Clock skew                  top core registers 524.9 / 639.1 / 745.0   FAIL
                            ps at SS, skew 220.1 ps, 144.3 ps at FF,
                            against 44.4 ps; tile 36.5 ps; flat
                            shift_clk0 166.7 ps at SS against 166.7
==========================  =========================================  ======

Flat timing's worst setup path ends on ``u_tile6/window_4[508]``. Its
worst hold paths at FF run from ``telem_in`` into the telemetry middle
registers, ``telem_in[505]`` at -34.5 ps, where sign-off reads -4.3 ps on
the same path. The flat view sets the port budgets from the register
nearest the mean of all 57,864 sinks, tiles included, whose clock arrives
at 317.3 ps at FF, while the capture register's arrives at 392.1 ps. Its
shift hold misses run in each tile from
``u_registers.u_snapshot_clear.request`` into its synchronizer's first
stage, as on runs F2 and G1. The flat skew of shift_clk0 at SS reached its
limit of 166.7 ps and fails on it. That was not traced.

9. Stage times
==============

The stage times of run G2 are listed below, at 12 threads. The stages up
to the first round's ECO are run G1's (record rebuild-g).

====================  ==========  ===================================
Stage                 Time        Notes
====================  ==========  ===================================
top eco_trim_placed   747 s       three repair sessions
top eco_trim          7,639 s     route 64.7 min, route of one net
                                  again 55 min, extraction and checks
top final and gds     51 s
top sign-off          2,499 s     ``-j 12``, beside the own checks
====================  ==========  ===================================

The first round's func session was run once more by mistake, when its
stage input changed before the restamp. It gave the same figures as on
run G1 (691 cells new or resized, 116 removed, 1,423 nets changed,
+0.29 ps and +2.00 ps placed), and its list of changed nets kept the same
content, so the first round's route stayed up to date.

10. What failed or was not checked
==================================

* The top is not signed off. Its sign-off on run G2 ends SIGNOFF OPEN on
  slack, clocks and electrical (section 6). The tile passes on run F1's
  build, which runs G1 and G2 kept.
* The tile input slew limits are not met (section 7). Sizing the drivers
  of the tile ring pins for their routed load is known to work in a timing
  session on three pins and is not yet in the flow.
* Func setup (-1.1 ps), func hold (-4.3 ps) and shift hold (-4.2 ps) still
  miss after the trim round. Why the hold paths into the write-back lane
  registers and the telemetry middle registers lost 6.5 ps between the
  placed view and the route was not traced.
* Three clock pins exceed 60 ps of slew at TT. The ECO splits only leaf
  nets with far sinks, and these have none. Their cause was not studied.
* With its 3 ps setup margin, the slow shift session reworked the enable
  paths of the leaf gate latches, whose slack reads 0.00 ps. Shift timing
  passes after it, and whether that margin should skip latch enables was
  not decided.
* The route of the changed nets is no faster than the full reroute on the
  top (section 4). A third round was not run, since its route and
  sign-off would not have ended within this run's time.
* Flat timing and the clock skew check fail (section 8). The gap between
  flat and sign-off hold on the telemetry inputs comes from the register
  that each picks for the port budgets; it was read on one path and not
  analysed further.
* The own floorplan check of the tile still fails on its utilization,
  67.0%, and was not run again, since the tile did not change.
