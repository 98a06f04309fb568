..
   ----------------------------------------------------------------------
   rebuild-time.rst
   Record of the clean-checkout sign-off's running time
   ----------------------------------------------------------------------

=====================================================
Run record: the clean-checkout sign-off in one day
=====================================================

1. Cause
========

A release is signed off by ``make signoff`` from a clean checkout, and the
run has to end within a working day of eight hours on the 15-core machine,
with margin. The target ran its steps one after another: both levels to
GDS, the tile's sign-off run, the top's sign-off run, the own checks and
the hand-off views. The tile's sign-off needs only the tile's GDS and
views, yet it waited for the top's detailed route, and every own check
waited for both sign-off runs. Both levels ran at eight threads by default,
at which the top's detailed route had not ended after 4 h 20 min (record
top-first-route).

2. Fix
======

``make signoff`` now runs its steps as make targets in two lanes, through
``make -k -j 2``, so that each step starts once its inputs exist and a
failed step stops only the steps that need its outputs. The targets are
listed below in order of start, with their thread counts by default.

==================  =======================================  ===================================  =======
Target              Work                                     Starts after                         Threads
==================  =======================================  ===================================  =======
layout-hnf_tile     tile from its sources to GDS and views   start                                8
layout-tufa_hnf     top from its sources to GDS              layout-hnf_tile                      12
signoff-hnf_tile    tile sign-off run                        layout-hnf_tile                      3
own-checks-tile     reset check, tile shift simulation,      signoff-hnf_tile                     3
                    tile floorplan check
signoff-tufa_hnf    top sign-off run                         layout-tufa_hnf, own-checks-tile     12
own-checks-layout   own checks of both final databases       layout-tufa_hnf, own-checks-tile     3
own-checks-signoff  flat timing, clock skew, grid IR,        signoff-tufa_hnf, own-checks-layout  3
                    shift IR
signoff-handoff     hand-off views of both levels            signoff-tufa_hnf, own-checks-layout  12
==================  =======================================  ===================================  =======

The top's clock tree reads the tile's final views, its GDS the tile's GDS,
and its synthesis the tile's abstract, so the top's stages start once the
tile is built. The tile's sign-off run then runs beside them at three
jobs, and the top's levels check reads that run. Both lanes together take
15 threads at most. Building the top's first stages beside the tile's
route would save about 22 min, but at the levels' thread counts it would
take 20 threads, so the tile is built alone.

A stage's hash covers its thread count, so the defaults are those of the
current stamps: the tile's stages at eight threads and the top's at 12.
``THREADS``, which the bench and hand-off targets also use, now defaults
to 12 (was 8), and ``THREADS_hnf_tile`` and ``SIGNOFF_TILE_JOBS`` are new,
at 8 and 3. Shift simulation now runs at the own checks' three threads
(was four).

The own checks are split by input into three groups. Clock skew and shift
IR extract the same parasitics file, so they stay in one group. A step
after ``.WAIT`` starts once the steps before it have ended, passed or not,
so a failed own check no longer keeps the hand-off views from running.
``.WAIT`` needs GNU make 4.4.

A FAIL verdict (exit 1) lets the rest run, as before. A sign-off run that
ends in ERROR (exit 2) or stops without a verdict now fails its target and
the exit status of ``make signoff``, where the leading ``-`` of the old
target hid it. An own check's FAIL fails its group and the exit status, as
before.

3. Stage times
==============

Each step's time is listed below with the run it comes from. "Stage log"
is the span of the stage's last log under ``build/LEVEL/logs``, from its
creation to its last write. The tile's stamps match the eight-thread
commands, so its stage logs are taken as eight-thread runs. Run E1's stage
logs are those of its last attempt.

========================  ========  ===========  ==============================================
Step                      Threads   Time         From
========================  ========  ===========  ==============================================
Tile synthesis            8         127 s        stage log
Tile floorplan            8         16 s         stage log
Tile power grid           8         28 s         stage log
Tile scan swap            8         29 s         stage log
Tile placement            8         193 s        stage log
Tile stitch               8         40 s         stage log
Tile clock tree           8         234 s        stage log
Tile route                8         2,035 s      tile-signoff B
Tile final                8         32 s         stage log
Tile GDS                  1         151 s        at most, final log's end to the GDS file
Tile views                8         187 s        closure-gate E0
Tile abstract             8         53 s         closure-gate E0
Top synthesis             12        159 s        routed S1
Top floorplan             12        16 s         closure-gate E1, stage log
Top power grid            12        23 s         closure-gate E1, stage log
Top scan swap             12        21 s         closure-gate E1, stage log
Top placement             12        1,008 s      closure-gate E1, stage log
Top stitch                12        99 s         closure-gate E1, stage log
Top clock tree            12        1,771 s      closure-gate E1, stage log
Top global route          12        806 s        closure-gate E1, global route alone
Top detailed route        12        9,862 s      routed S1
Top final                 12        42 s         routed S1
Top GDS                   1         29 s         routed S1
Tile sign-off             3 jobs    3,136 s      commit 630a7f7, report folder times
Top sign-off              12 jobs   4,680 s      routed S1, 78 min
Reset check               1         43 s         folder times of ``build/reset_xcheck``
Tile shift simulation     4         97 s         shift-simulation, tile final
Top shift simulation      4         801 s        routed S1, compile alone
Flat timing               2         1,800 s      routed S1, six sessions of about 5 min
Tile hand-off views       n/a       604 s        folder times of ``build/handoff/hnf_tile``
========================  ========  ===========  ==============================================

The tile's stages take 3,072 s, 51 min, and the top's stages with the
tile's abstract 13,889 s, 3 h 51 min, before the repair on global routes.

4. Timeline
===========

The expected clean-checkout timeline is listed below in hours and minutes
from the start, by the old serial order and by the two lanes, both from
the times and thread counts of section 3. Every time from the top's
global route on leaves out the repair on global routes, which is not
measured, and the own checks and views count only their measured parts.

=================================  ==============  ==============
Step                               Serial, before  Lanes, after
=================================  ==============  ==============
Tile stages                        0:00 to 0:51    0:00 to 0:51
Top stages                         0:51 to 4:43    0:51 to 4:43
Tile sign-off                      4:43 to 5:35    0:51 to 1:43
Own checks of the tile             in own checks   1:43 to 1:46
Top sign-off                       5:35 to 6:53    4:43 to 6:01
Own checks of the final databases  in own checks   4:43 to 4:56
Own checks of the sign-off runs    in own checks   6:01 to 6:31
Own checks, all                    6:53 to 7:39
Hand-off views                     7:39 to 7:49    6:01 to 6:11
End                                7:49            6:31
=================================  ==============  ==============

The lanes take 78 min off the measured total, the tile's sign-off run
among them, and leave 1 h 29 min of the day for the repair on global
routes and the parts not measured. The serial order left 11 min.

5. Checks of the targets
========================

``make -n signoff`` and ``make -n -j signoff`` listed the same steps in the
same order: the tile's stages to GDS and views, then the top's stages and
the tile's sign-off run at ``-j 3``, the checks of the tile, the top's
sign-off run at ``-j 12`` and the checks of the final databases, then the
checks of the sign-off runs and the hand-off views.

The targets were then run in a copy of the repository in which each
stage, sign-off run, own check and hand-off script was a stand-in that
waited a few seconds and logged its start and end, so that nothing was
built. The lines below are from that log, in seconds from the start.

.. code-block:: text

   14 end   hnf_tile_views exit 0
   14 start signoff_hnf_tile_j3
   16 start tufa_hnf_synth
   19 end   signoff_hnf_tile_j3 exit 0
   20 start reset_xcheck
   42 end   tufa_hnf_gds exit 0
   42 start signoff_tufa_hnf_j12
   42 start slvt_share
   50 end   signoff_tufa_hnf_j12 exit 0
   50 start handoff_hnf_tile
   50 start flat_timing

With the same stand-ins, the old target ended after 75 s and the new one
after 56 s. Each stand-in was then made to fail in turn. The steps that
did not run and the exit status of ``make signoff`` are listed below.

====================================  ==================================================  ====
Failure                               Steps not run                                       Exit
====================================  ==================================================  ====
none                                  none                                                0
tile sign-off FAIL, exit 1            none                                                0
tile sign-off ERROR, exit 2           top sign-off, checks of the sign-off runs, views    2
top sign-off ERROR, exit 2            checks of the sign-off runs, views                  2
top detailed route fails              top final and GDS, top sign-off, checks of the      2
                                      final databases and sign-off runs, views
tile floorplan check FAIL             none                                                2
a tile RTL file missing               every step                                          2
====================================  ==================================================  ====

The last row used the real stage runner, which stopped the tile's
synthesis before it ran on the line below.

.. code-block:: text

   stage.sh: missing input /tmp/signoff-order/copy/rtl/hnf_counter.sv
   make[2]: *** [flow/flow.mk:60: hnf_tile-synth] Error 1

6. What failed or went unchecked
================================

- The day is not shown to be met. The repair on global routes of run E1
  did not end within a day (record top-closure-gate), and it is left out
  of every time above.
- The closure route's detailed route and sign-off run are not measured.
  Run routed S1's 2 h 44 min and 78 min stand in for them.
- The top's hand-off views, the clock skew, grid IR and shift IR checks on
  a routed top, the own checks of the final databases other than shift
  simulation, and the tile's floorplan check are not measured either.
- The memory of the steps that now run together was not measured. The
  top's shift simulation took up to 8.8 GB to compile (record
  shift-simulation) and now runs beside the top's sign-off run.
- The tile's route time is build B's, on older RTL, since the current
  route log was overwritten. The tile's GDS time is an upper bound.
- No stage, sign-off run or own check was run for this record. The targets
  were judged only by dry runs and by the stand-in runs of section 5.
- The old target at its default of eight threads would route the top at
  eight threads, which ran more than 4 h 20 min in run top-first-route, so
  its day was longer than the serial column shows.
