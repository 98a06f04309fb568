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
four cells. The ECO's route of the top was started on this database.

8. Tile sign-off on run F1's build
==================================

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
section 10.

9. Stage times
==============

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
==================  ==========  ===================================

10. What failed or was not checked
==================================

* The top was not signed off on the change set. The tile passes (section
  8). The top's detailed
  route of run F2 ended clean, and the ECO's placed stage met setup and
  hold with the new nets unrouted, but the ECO's route had not ended when
  this record was written. The GDS and sign-off of the top have
  not run on it.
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
* The tile input slew limits hold at FF on 79 tile pins only after the
  ECO, which has not run. The global route stage repairs slew at SS only.
* The edge from which the ring reset acts (edge 5 of ``ring_clk``) was
  read from the RTL. The bench's ring_reset run has no word in flight at
  any of its resets, so the simulation did not show it.
* Coverage and mutants on the new RTL pass in the tile's sign-off and in
  the CI bench lane of the top. The surviving mutants of the tile, two in
  each set, have no better test yet.
