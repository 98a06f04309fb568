..
   ----------------------------------------------------------------------
   rebuild-f.rst
   Record of the rebuild for the snapshot clear and south scan pins
   ----------------------------------------------------------------------

========================================================================
Run record: rebuild with the snapshot clear and south scan pins (F1, F2)
========================================================================

1. Cause
========

Four faults were mended in one change set, and both levels were built
again from synthesis on it.

* A core reset cleared the snapshot registers of each tile and of the top
  at once, while a ring node could be registering a counter read from them
  on an asynchronous edge of ``ring_clk``. The read could return a mix of
  old bits and zeros. ``hnf_snapshot_clear`` now clears them after the
  reset, behind a refusal of counter reads (commit 22343c8).
* The tile's timing views gave its input pins no slew limit, and only the
  top's flow mode set one, so sign-off passed any slew at a tile pin. Each
  view now holds the tile's data inputs to the largest slew that they take
  in the tile's own sign-off at that corner (commit 2c49cf5).
* ``make signoff`` succeeded after a SIGNOFF FAIL. The last step now reads
  both verdicts (commit a11f0eb).
* 80 of the 219 scan pins stood on the west and north edges, against the
  floorplan rule that ring and test pins sit on the south edge. Every scan
  pin now stands on the south edge (commit 7d5ad88).

The machine's build folder was empty, so run F1 rebuilt both levels from
synthesis, the tile at 7 threads and the top at 12.

2. Failing before the mend
==========================

Each mend has a check of the project's own that was seen to fail without
it. The results are listed below.

=====================  ======================================================  ===================================
Mend                   Check                                                   Before the mend
=====================  ======================================================  ===================================
Snapshot clear         Bench run ``snapshot_reset`` with the snapshot read     See section 3
                       monitor
Tile input slew        Sign-off electrical check at the top, reading the       No limit at any tile pin
                       tile views' ``max_transition``
Exit status            ``make signoff-verdicts``                               Exit 2 on a FAIL report
Scan pins              ``scripts/check_floorplan.tcl``                         FAIL for tiles 0, 1, 2, 4 and 6
=====================  ======================================================  ===================================

The floorplan check was run on a floorplan made with the previous pins
script on run F1's netlist (scratch build, not kept). It printed the lines
below.

.. code-block:: text

   FAIL  pins scan of tile 0     16 pins, bottom on M5/M7 within 0.0-10.5 um, misses: {scan_in[0] (left M6 202.3)} ...
   FAIL  pins scan of tile 2     16 pins, bottom on M5/M7 within 118.4-126.4 um, misses: {scan_in[16] (top M5 124.1)} ...
   FAIL  pins every scan port    219 pins, bottom on M5/M7, misses: {scan_in[0] (left M6 202.3)} ...

On run F1's scan database every pin check passes, with the 16 scan pins
of tiles 0 and 1 at x = 0.5 to 10.5 um and each channel's 16 at its south
mouth.

3. Snapshot clear
=================

The bench run ``snapshot_reset`` streams 56 counter reads of tile 3's
``BAD_CHECKSUM`` and the top's ``RUNTS``, word 0, past a two-cycle core
reset. The reset is stepped one cycle of ``clk`` at a time over 24 steps,
with ``ring_clk`` held at one phase against ``clk``. A zero-delay
simulation cannot show a register sampled while it changes, so the run
compares neighbouring steps. A read that returns zero in one step and the
previous snapshot in the next saw its word change within one clk period
before its capture edge. The bench observes only the ports, since
sign-off's design check allows it nothing inside the design.

The run was played on the RTL of commit 1df29d0 and on the snapshot clear,
directly from the bench's Verilator build. The old RTL gave the lines
below.

.. code-block:: text

   MISMATCH [snapshot_reset] read 3 of top RUNTS (node 8 address 0x010) returns 0000 in step 14 and 0008 in step 15, ...
   MISMATCH [snapshot_reset] read 8 of tile 3 BAD_CHECKSUM (node 3 address 0x08c) returns 0000 in step 14 and 0003 in step 15, ...
   BENCH FAIL 2 mismatches in run snapshot_reset

The snapshot clear gave BENCH PASS, with the reads of both nodes refused
around the reset and zero after it until the next snapshot. The rest of the
bench passes on the change (``signoff --only lock,design,bench`` on both
levels before the run was added, and the CI run of section 7).

4. Tile input slew
==================

Each corner's view is written in a session of its own. After the model,
the session sets the sign-off port driver BUFx2 on every input and writes
the largest slew of the non-clock inputs as ``max_transition`` into their
pin and bus groups, 582 groups. The limits of run F1 are listed below.

===========  ===============  ============
Corner       Placed abstract  Final views
===========  ===============  ============
SS           42.7 ps          50.3 ps
TT           29.0 ps          34.5 ps
FF           21.4 ps          25.6 ps
===========  ===============  ============

The top's placement repair buffered the tile pin nets to these limits and
inserted 15,223 buffers in 5,176 nets in its first pass. The clock tree
stage's setup repair ended at -33.1 ps on tile 6's window inputs (run E7:
0.0 ps).

5. Global route, runs F1 and F2
===============================

Run F1's global route had no overflow on its first route, and none after
repair. It left func setup at -29.8 ps and 187 slew violators. 178 of them
were tile ring pins at up to 191 ps against 50.3 ps, each driven by an
HB2xp67 delay cell named ``wire*``, as below.

.. code-block:: text

   u_tile4/ring_in_data[15] driver wire58553/Y HB2xp67_ASAP7_75t_R slew 190.963425
   u_tile5/ring_snapshot_busy driver wire58559/Y HB2xp67_ASAP7_75t_R slew 186.243378

The global route stage set no list of cells to avoid, and a database keeps
none, so its ``repair_design`` chose delay cells as repeaters. The worst
setup path, into ``u_tile6`` from column register ``data_q[395]``, also
passed an HB1xp67 repeater. Commit 358bcf2 sets the list of the place and
clock tree stages before the repair, and run F2 repeated the stage.

The results of both runs are listed below, from the stage's reports at
SS for setup and FF for hold.

=============================  ================  ================
Figure                         Run F1            Run F2
=============================  ================  ================
Commit                         7d5ad88           358bcf2
Overflow after repair          0                 0
Func setup                     -29.8 ps (6)      +1.6 ps
Func hold at FF                -6.1 ps (7)       -2.6 ps (6)
Shift setup                    0.0 ps            0.0 ps
Shift hold at FF               +0.7 ps           -2.9 ps (1)
Func slew violators            187               85
Design area                    58,898 um2        58,899 um2
Stage time, 12 threads         2,257 s           1,951 s
=============================  ================  ================

Run F2's slew misses at SS in func are seven pins, six of them against
the Liberty limit of 320 ps (worst 439.4 ps at ``place38221/A``) and one
tile pin, ``u_tile6/win_data[365]``, at 51.7 ps against 50.3 ps. At FF,
79 tile pins are over 25.6 ps, the worst at 30.3 ps, 74 of them ring pins.
The stage repairs slew at SS only. The post-route ECO repairs at both
corners.

The layout picture of run F2 below shows the south scan pins at the west
margin and at the three channel mouths.

.. image:: rebuild-f2.png
   :width: 700
   :alt: Run F2 after global route, scan pins at the south channel mouths

6. Detailed route of run F2
===========================

Run F2's global route met the gate of the closure route, with no
overflow, setup met and hold within 3 ps, so its detailed route was
started at 12 threads. It ended with no violation after round 6, as the
router's counts below give.

=========  ==========
Round      Violations
=========  ==========
0          22,450
1          2,382
2          1,258
3          29
4, 5       1
6          0
=========  ==========

The detailed route took 3,845 s and the route stage 3,891 s, with a peak
of 34.1 GB, against 2 h 43 min for run R1's route of run E8. The machine
ran the bench of a helper beside it and nothing else. The antenna check
after the route found no violation.

7. ECO of run F2, placed
========================

The ECO stage's clock edits stopped on run F2's routed database with "the
phase counter's clock pins are on different nets", since the clock tree
stage had hung the counter's two flops on nets of their own. Commit
3ad98d4 moves each net up its own delay chain. The two nets then moved
from 465.7 and 480.2 ps to 373.5 and 371.2 ps after the root mux at SS,
against the leaf latches' mean of 355.1 ps, and five delay cells were
removed.

The placed stage of the ECO took 504 s at 12 threads. Its sessions read the
figures below, before repair on the routed extraction and after it with
the new nets unrouted.

=======================  ==================  ==================
Figure                   Before repair       Placed
=======================  ==================  ==================
Func setup at SS         -47.02 ps (88)      +0.48 ps
Func hold at SS          -6.67 ps (23)       +2.34 ps
Func hold at FF          -12.94 ps (171)     +2.02 ps
Shift hold at SS         -6.70 ps (1)        +2.34 ps
Shift hold at FF         -1.88 ps (1)        +2.02 ps
=======================  ==================  ==================

Func repair made 593 cells new or resized, removed 18 and changed 1,114
nets, with 63 delay cells in two hold rounds. The shift sessions changed
four cells.

8. ECO route of run F2
======================

The ECO's route removes every signal wire and routes the top again on the
kept guides. Its first run ended its ten passes on one violation, and the
stage stopped without a database.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1.
   violation type: Metal Spacing
           srcs: net:ring_data\[83\] inst:u_tile4
           bbox = (242.3520, 201.3840) - (242.4170, 201.4500) on Layer M4
   Error: eco.tcl, 137 eco: detailed route ended with violations

The last passes took seconds each, and the count had fallen from six to
one over the last five of them. Commit 145cbd2 lets the full reroute run up
to 30 passes, saves ``eco_violations.odb`` when violations remain, and then
routes only the nets that the violation report names, in a session of its
own. The router repeated the first run's counts pass for pass and ended
clean after pass 12, so the second session was not needed. Its counts are
listed below.

=========  ==========
Pass       Violations
=========  ==========
0          22,660
1          2,450
2          1,389
3          71
4 to 10    27, 6, 6, 5, 5, 5, 1
11         0
=========  ==========

The route took 4,166 s at 12 threads, with a peak of 35.6 GB. The
repaired paths moved with the new wires. The ECO's own timing sessions on
the rerouted database read the figures below.

=======================  ==================  ==================
Figure                   Placed              Routed
=======================  ==================  ==================
Func setup at SS         +0.48 ps            -33.25 ps (11)
Func hold at SS          +2.34 ps            +0.51 ps
Func hold at FF          +2.02 ps            -7.82 ps (10)
Shift hold at FF         +2.02 ps            -7.82 ps (8)
=======================  ==================  ==================

Ten of the eleven setup misses end on telemetry middle registers, the worst
at ``u_telemetry.middle_q[459]``. The worst hold miss ends on the SI pin of
``u_boundary.in_sop_q[0]``. Shift setup reads 0.00 ps on 33 latch
endpoints, which is time borrowing.

9. Top sign-off on run F2 after the ECO
=======================================

``signoff run signoff/tufa_hnf.toml -j 12 --record`` on the ECO's layout
took 36 min. It ended as below.

.. code-block:: text

   FAIL  constrained  24 of 26 items passed, 2133 s
           fail crossings/func: core_clk to ring_clk: no bound on the paths to u_tile0/scan_in[3], u_tile1/scan_in[3] and 6 more
   OPEN  slack        37 of 45 items passed, 502 s
   OPEN  clocks       24 of 33 items passed, 2132 s
   OPEN  electrical   10 of 19 items passed, 500 s
   SIGNOFF FAIL tufa_hnf (not signed off): 25 passed; failed: constrained; open: slack, clocks, electrical

Routing, DRC, LVS, static IR (1.19%), gate simulation, equivalence,
mutants (29 of 30, 19 of 20) and coverage (100% lines, 99.6% branches)
pass. The main figures are listed below.

===============================  ==============================================
Figure                           Value
===============================  ==============================================
Func setup at SS                 -33.3 ps, 11 endpoints, 75.8 ps in all
Hold at TT / FF                  -4.3 ps / -7.8 ps, every mode
Tile pins over the slew limit    53 at SS, 61 at TT, 74 at FF
Other pins over 320 ps at SS     21, worst 352.9 ps
Port registers off the mean      phase counter 115.1 ps early at SS, 386 of
                                 3,202 beyond 44.45 ps
Clock slew at TT                 13 pins over 60 ps, worst 103.5 ps
Cell area, top own / with tiles  11,863.3 um2 / 58,705.7 um2
Power                            178.6 mW
===============================  ==============================================

The slew misses at the tile pins are mostly ring pins (47 of 53 at SS, 65
of 74 at FF), the worst ``u_tile5/ring_in_data[9]`` at 78.9 ps against
50.3 ps behind the BUFx2 repeater ``wire59368``. On run F2's global routes
one tile pin was over at SS and 79 at FF. The ECO's slew repair found 170
nets on the routed extraction and buffered them before the full reroute.
Why the ring pins' slew rose after the reroute was not studied.

The project's own checks on the same databases and sign-off outputs gave
the results below, at two or three threads beside other runs.

==========================  =========================================  ======
Check                       Result                                     Status
==========================  =========================================  ======
SLVT share                  tile 7.89%, top 4.52%                      PASS
Hold buffer area            tile 7.24%, top 4.95%                      PASS
Scan groups                 26.32%, 24.84%, 24.42%, 24.42%, chains     PASS
                            392 to 407 flops, 3.83% apart
Scan port paths, leaf       232 ports, 0 failures; 143 latches, 143    PASS
gates                       AND gates
Floorplan                   every pin rule, 219 scan pins south        PASS
Shift simulation, top       0 mismatches in load, unload and capture   PASS
Static IR, full load        1.19% VDD, 1.16% VSS                       PASS
Static IR, 1.25 x load      1.48% VDD, 1.45% VSS                       PASS
Static IR, shift            top 1.20% VDD, 1.17% VSS, with the tile    PASS
                            1.58% and 1.56%
Flat timing                 func setup -41.9 ps and hold -11.0 ps at   FAIL
                            SS, hold -9.7 ps at FF, shift hold
                            -57.7 ps at SS and -44.5 ps at FF
Clock skew                  top core registers 217.4 ps at SS and      FAIL
                            143.4 ps at FF, against 44.4 ps
==========================  =========================================  ======

The worst flat shift hold misses run in each tile from
``u_registers.u_snapshot_clear.request`` to the D pin of its request
synchronizer's first stage. In shift both flops take the group's shift
clock, and the tile's own sign-off does not time this core to ring path
in shift. The path carries no data while scan enable is high. Its effect
at the change of scan enable was not analysed.

10. Scan input budgets of the tile chains
=========================================

The constrained check's failure comes from the snapshot clear. Its flops
on ``ring_clk`` made the tile's chain 3 start on a ring flop, as the tile's
timing view shows (``ring_clk -> scan_in[3] setup``). The top's scan
constraints held chains 0 to 2 of each tile as the ones that start on a
ring flop, so in func and capture the scan input of chain 3 was budgeted on
``core_clk`` and its path crossed into ``ring_clk`` under the setup false
path of the scan inputs, with no bound.

``constraints/tufa_hnf/scan.sdc`` now reads the tile chains that start on a
ring flop from the setup arcs of the tile's timing view. The layout of run
F2 was built with the previous constraints. ``signoff run --only
constrained,sdc,exceptions,slack`` with the new constraints on the same
layout gave the lines below.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 3516 s
   PASS  constrained  26 of 26 items passed, 3517 s
   PASS  sdc          31 of 31 items passed, 3520 s
   SIGNOFF PARTIAL tufa_hnf (not signed off): 3 passed

Chain 3's scan inputs are now timed for hold on ``ring_clk``, and the paths
from ``scan_in[43]`` into ``u_tile5/scan_in[3]`` miss by 18.9 ps at FF and
5.9 ps at TT. The flow's hold repair saw these inputs on ``core_clk`` when
the layout was made.

That run read the constraints of commit 5555aab. Commit a9cdd75 then let
the top's synthesis through, which reads the placed tile's view, written
before the tile's chains are stitched, with no timing at its scan inputs.
It takes the same chains wherever the view times them. Flat timing,
which reads the tile as a netlist and traces the chains, was repeated
with the constraints of commit a9cdd75 and gave the figures of section 9.
An earlier partial run failed the exceptions check only because the file
was edited while it ran, and was repeated.

11. Tile sign-off on run F1's build
===================================

``signoff run signoff/hnf_tile.toml -j 3 --record`` on run F1's tile, with
the bench run ``snapshot_reset`` in its bench, took 30 min beside the top's
ECO and ended as below. The record check wrote the figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1776 s
   PASS  slack        45 of 45 items passed, 609 s
   PASS  crossings    7 of 7 items passed, 825 s
   SIGNOFF PASS hnf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its main figures are listed below.

==========================  =====================================
Figure                      Value
==========================  =====================================
Setup slack                 +28.7 ps
Hold slack                  +0.4 ps
Mutants, all / control      28 of 30 / 18 of 20
Coverage, lines / branches  100% / 100%
Synthesized cells           19,619
Cell area                   3,785.1 um2
Power                       7.93 mW
==========================  =====================================

Two mutants survive in each set, among them ``hnf_parser.sv:90`` bit 1 of
the end empty count stuck at 0 and ``hnf_ring_reset.sv:36`` the node reset
stuck at 1 in the age count. They are listed as weaknesses of the bench in
section 13.

12. Stage times
===============

The stage times of runs F1 and F2 are listed below.

==================  ==========  ===================================
Stage               Time        Notes
==================  ==========  ===================================
tile route          1,133 s     7 threads
tile views          96 s        one corner a session
top place           531 s       12 threads
top stitch          67 s
top cts             811 s
top route_global    2,257 s     run F1; 1,951 s in run F2
top route           3,891 s     run F2
top eco_placed      504 s       run F2, 12 threads
top eco             4,500 s     route 4,166 s, extraction and
                                timing, second run
top final and gds   33 s
top sign-off        2,139 s     ``-j 12``
==================  ==========  ===================================

The first run of the eco stage failed after about 79 min (section 8). The
placed stage ran again in 503 s after commit 145cbd2 changed its script,
with the same repairs.

13. What failed or was not checked
==================================

* The top is not signed off on the change set. The tile passes (section
  11). The top's sign-off on run F2 after the ECO ends SIGNOFF FAIL on the
  constrained check, which the scan constraints of section 10 mend, and
  is open on slack, clocks and electrical (section 9). The new constraints
  were judged on the same layout by a partial run only, and no layout has
  been built with them.
* The tile input slew limits are not met on the new layout: 53 tile pins
  over at SS, 61 at TT and 74 at FF. The ECO's repair on the routed
  extraction did not hold through the full reroute.
* The ECO's full reroute moved the repaired paths from +0.48 ps setup and
  +2.02 ps hold to -33.3 ps and -7.8 ps, as in run X4. No second ECO
  round was run.
* The interface's bound of ten ring_clk cycles from the end of a core
  reset until counter reads are answered again comes from the RTL's
  handshake path. The bench checks only that reads whose header enters the
  ring 64 ring cycles after the release return zero, and it steps a
  two-cycle pulse only, so a long reset's clear is not stepped.
* The bench run's value check (previous snapshot, zero or REFUSED) cannot
  fail in a zero-delay simulation. It, the ordering check and the 64-cycle
  check were seen to fail only on a copy of the bench with a wrong
  expected value. The run reads word 0 of tile 3 and the top alone, and
  its ring clock stretch before each step keeps the clock edges apart only
  at the 0.889 ns period; a phase check guards the steps at others. The
  run was not played on a netlist.
* The edge from which the ring reset acts (edge 5 of ``ring_clk``) was
  read from the RTL. The bench's ring_reset run has no word in flight at
  any of its resets, so the simulation did not show it.
* Coverage and mutants on the new RTL pass in the tile's sign-off and in
  the CI bench lane of the top. The surviving mutants of the tile, two in
  each set, have no better test yet.
