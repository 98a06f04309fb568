..
   ----------------------------------------------------------------------
   top-eco.rst
   Record of the top's post-route ECO on run R1's layout
   ----------------------------------------------------------------------

========================================================
Run record: the top's post-route ECO (runs eco X1 to X5)
========================================================

1. Cause
========

Run R1 routed the top with no violation, and its sign-off missed setup by
29.5 ps, hold by 20.8 ps, the slew limit on 266 pins and the clock limits
(record top-closure-route, section 6). The ECO stage repairs the routed
database on its own extraction. Run X1 is the ECO stage of commit a16fcd4
on run R1's routed database. Runs X2 and X3 are the restructured stage of
commits 21d954e and 812c92e on the same database. Run X4 completed run
X3's route and was signed off, and run X5 repeats the repairs with the fix
of section 10.

2. Run X1, the ECO stage with a route after each mode
=====================================================

Commit a16fcd4 puts the ECO's hold delay behind the port buffers, as the
global-route and route stages do. Placement estimates for the nets that
repair creates were tried first, read before the SPEF. The slack read from
the SPEF stayed the same, but setup repair then stopped with GRT-0703
under the incremental global route, so the estimates were left out.

The func session read the same slack as in run R1's record and made the
same repair. It inserted 121 slew buffers on 79 nets, swapped 19 cells to a
faster threshold voltage and inserted 111 hold buffers. Hold repair stopped
at -8.74 ps at SS with RSZ-0064. The changed 464 nets were routed in one
pass over the whole top and left violations, which the next passes repaired
slowly. The passes are listed below.

=====================  ==========  ==========  ===========
Pass                   Time        Memory      Violations
=====================  ==========  ==========  ===========
Changed nets routed    47 min 18   37.9 GB     3,923
First repair, to 90%   about 52    38.5 GB     1,688
=====================  ==========  ==========  ===========

The violations after the first pass lay on M1 to M4 around the new cells,
as the router's table shows.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing      289    705      0    131      0     27      0      4
   Short                0    592      9    496      2    268     10     68
   eolKeepOut           0    411      0    368      0    134      0     18

At about 60% fewer violations a pass and 50 min a pass, the route would have
needed some eight more passes. Run R1's full route of the top had ended
clean after seven. The run was stopped in its second pass, since its shift
session, which was to follow, had been found to repair false misses
(section 3).

3. Shift timing with both corners loaded
========================================

The ECO's shift session loaded the slow and the fast corner together.
Timed that way, run R1's routed database read shift hold at -292.8 ps at
SS on 18,052 endpoints and -331.3 ps at FF on 20,250 endpoints, against
-0.8 ps in sign-off. The shift clocks are generated clocks, and with both
corners loaded their latency mixes the corners, as the global-route stage
already records. The stage now repairs and times shift one corner at a
time.

4. Hold misses that repair leaves
=================================

The hold misses at SS that repair left all had ample setup slack. The path
report of the worst gives the picture below.

.. code-block:: text

   Startpoint: rx_empty[24] (input port clocked by core_clk)
   Endpoint: u_boundary.in_empty_q[24]$_DFF_P_
      0.00  573.58 v input external delay
     45.69  630.57 v input1060/Y (BUFx2_ASAP7_75t_L)
     23.98  654.56 v u_boundary.in_empty_q[24]$_DFF_P_/D
                  -9.77   slack (VIOLATED)        setup slack 231.21 ps

The ``telem_in`` registers had 186 ps of setup slack. The stage now puts a
delay cell HB1xp67 ahead of each data pin that still misses hold after
repair, where setup keeps 60 ps, and repeats that up to four rounds.

5. Clock causes found on run R1's layout
========================================

Four clock faults of run R1's sign-off were traced to their causes on the
routed database. Each is listed below with the ECO's edit.

=========================  ==========================================  ==========================================
Fault                      Cause                                       ECO edit
=========================  ==========================================  ==========================================
Clock slew at TT, 75 pins  The global router keeps the clock layers    The far sinks of each leaf net over 55 ps
over 60 ps                 M4 to M7 for the nets above the leaves      at SS get a buffer at their centroid, east
                           only, so leaf nets run on M2 and M3. The    and west apart, beyond 45 um from their
                           worst leaf reaches sinks 142 um from its    buffer. 11 nets, 14 buffers
                           buffer (``u_top_registers.active_clk``)
Phase counter 105.3 ps     Sign-off's reference is the mean arrival    The phase counter's clock pins move up
late in shift at SS        of test_clk's sinks in shift, which are     its delay chain to the net nearest the
                           the 145 leaf latches, 346.2 ps after their  latches' mean, 347.1 ps, and its two own
                           root mux at SS. The clock tree stage set    delay cells go
                           the counter at the registers' arrival,
                           474.9 ps
Two leaf latches drive a   Placement repair buffered the enables of    The buffers are taken out and each AND
repair buffer              ``g_group[0].g_registers`` (place35195)     gate's enable joins its latch again
                           and ``g_group[3].g_tile[6]`` ring gate
                           (place35194)
12 net drivers without     The ring trunk has gates under 4 of its 16  The 12 bare leaf buffers are taken out
parasitics                 leaves, and the other 12 leaf buffers
                           drive bare nets
=========================  ==========================================  ==========================================

The clock tree stage still builds the 12 bare ring leaves. Its fix would
restart the top from the clock tree, so it waits for the next full route.

6. Run X2, repairs placed before one route
==========================================

Commit 21d954e splits the ECO into two stages. Stage ``tufa_hnf-eco_placed``
extracts the routed database, repairs func on both corners with the clock
edits, then shift at SS and at FF, and places every change. Stage
``tufa_hnf-eco`` routes the top once and times the result. The incremental
global router gives new guides only to nets whose pins change while it
runs, and to nets created while it runs. The route session therefore takes
a pin off each changed net and puts it back, and creates each new net
again. The first alone left 453 of 828 changed nets without a guide, all of
them new. With both, every changed net had a guide in 24 s.

The repair sessions' figures on the routed database's SPEF are listed
below. Nets that repair created are timed without wires until they are
routed.

===========  ======  ==========  ==========  ===================================
Session      Corner  Hold        Setup       Changes
===========  ======  ==========  ==========  ===================================
func before  SS      -8.74 ps    -28.28 ps   none
func before  FF      -21.53 ps   +199.49 ps  none
func placed  SS      +2.40 ps    +0.11 ps    473 cells new or resized, 16 removed,
                                             818 nets
func placed  FF      +2.00 ps    +211.72 ps
shift, SS    SS      +2.40 ps    0.00 ps     6 slew buffers, 12 nets
shift, FF    FF      +2.03 ps    +3.56 ps    none
===========  ======  ==========  ==========  ===================================

Setup at 0.00 ps in shift is the latches' time borrowing. Func repair
inserted 121 slew buffers, swapped 21 cells to a faster threshold voltage,
added 116 hold buffers and then 196 delay cells in three rounds (111, 82
and 3).

Run X2's route session stopped 2 min after it started, at the detailed
router's setup, with the line below. The ring trunk buffer
``ring_trunk_2_12`` had lost all four of its leaves to the clock edits and
drove a net with one pin.

.. code-block:: text

   [ERROR DRT-0222] Pin ring_trunk_2_12/Y is not visited by any guide

Commit 812c92e removes trunk buffers left without loads level by level,
and the route session now stops before the detailed router on any changed
net with one pin. Run X3 is the ECO of that commit on the same database.

7. Run X3
=========

Stage ``tufa_hnf-eco_placed`` of run X3 ended with the figures of run X2,
with 17 cells removed, and is stamped current. Its route reroutes every net
of the top on the kept guides. It tracked run R1's full route round for
round, as listed below, and was stopped in its fifth round at the end of
the day's work, 2 h 29 min after it started.

=====  ==============  ============  ==============  ============
Round  Run R1 time     Run R1 viol.  Run X3 time     Run X3 viol.
=====  ==============  ============  ==============  ============
0      57.2 min        22,804        47.4 min        22,821
1      70.7 min        2,306         70.6 min        2,384
2      17.6 min        1,234         20.6 min        1,431
3      7.9 min         42            10.5 min        54
=====  ==============  ============  ==============  ============

On the own checks of the placed ECO database, leaf gates pass (they fail
on run R1's routed database with the two latches of section 5), the hold
buffer area is 5,497 cells and 4.95% and the SLVT share 2.65%. The hold
buffer check now counts the ECO's delay cells, ``eco_<session>_hold_<N>``,
which it had missed (5,301 cells before).

8. Run X4, the route of the repaired top
=======================================

Run X4 ran stage ``tufa_hnf-eco`` of commit 812c92e on run X3's stamped
``eco_placed.odb``, with 14 threads for the route session. The full reroute
ended clean after its seventh round. Its rounds are listed below against
run R1's route of the same top.

=====  ==============  ============  ==============  ============
Round  Run R1 time     Run R1 viol.  Run X4 time     Run X4 viol.
=====  ==============  ============  ==============  ============
0      57.2 min        22,804        46.1 min        22,821
1      70.7 min        2,306         78.8 min        2,384
2      17.6 min        1,234         20.2 min        1,431
3      7.9 min         42            14.4 min        54
4 to 6 n/a             0             4.0 min         0
=====  ==============  ============  ==============  ============

The detailed route took 2 h 43 min 29 s at a peak of 40.9 GB, and the
stage with its extraction and checks 10,696 s, 2 h 58 min. The stage's own
checks on the rerouted top read the figures below, against those of the
repairs with their new nets unrouted (section 6).

========  ======  ===============  ===============  ===========================
Session   Corner  Hold, placed     Hold, routed     Setup, placed / routed
========  ======  ===============  ===============  ===========================
func      SS      +2.40 ps         -7.19 ps, 3      +0.11 ps / -103.04 ps, 6
func      FF      +2.00 ps         -13.43 ps, 14    +211.72 ps / +210.20 ps
shift     SS      +2.40 ps         +1.86 ps         0.00 ps / 0.00 ps
shift     FF      +2.03 ps         -1.59 ps, 3      +3.56 ps / 0.00 ps
========  ======  ===============  ===============  ===========================

The count after a routed figure is that of the missing endpoints. Setup at
0.00 ps in shift is the latches' time borrowing, as before.

9. Sign-off of run X4
=====================

``signoff run signoff/tufa_hnf.toml -j 12 --record`` ran on run X4's final
layout. It took 91 min and gave SIGNOFF OPEN, not signed off, with 26
checks passed and slack, clocks and electrical open on their pending rows.
Routing, LVS, DRC, static IR (1.04% VDD, 1.06% VSS), macros, levels and
every logic and function check pass, as on run R1's layout.

On the same layout the own checks of SLVT share (2.65%), hold buffer area
(4.95%), leaf gates, shift group share (24.42%) and scan port paths pass.

The timing figures of sign-off agree with the stage's own checks. They are
listed below against run R1's sign-off before the ECO.

==========================  ===========================  ===========================
Item                        Run R1, before the ECO       Run X4, after the ECO
==========================  ===========================  ===========================
Func setup at SS            -29.5 ps, 24 endpoints       -103.0 ps, 6 endpoints
Func hold at SS             -9.8 ps                      -7.1 ps, 3 endpoints
Func hold at TT             -7.0 ps                      -3.0 ps, 1 endpoint
Func hold at FF             -20.8 ps, 151 endpoints      -12.9 ps, 10 endpoints
Shift hold at FF            -0.8 ps                      -1.6 ps, 2 endpoints
Slew at SS                  266 pins, worst 422.9 ps     53 pins, worst 568.2 ps
Slew at TT                  19 pins                      4 pins, worst 371.3 ps
Capacitance                 none listed                  1 pin, 23.66 fF at FF
Slew at FF                  40 pins                      none
Clock slew at TT            75 pins, worst 132.7 ps      23 pins, worst 105.3 ps
Phase counter, shift at SS  105.3 ps from the mean       within the limit
Phase counter, func at SS   within the limit             92.8 ps early, mean 616.1 ps
==========================  ===========================  ===========================

The layout of run X4 is pictured below.

.. image:: top-eco-x4.png
   :width: 700
   :alt: Run X4's final top after the ECO, tiles above and below the core band

The phase counter's move to the latches' mean in shift (section 5) took
it 92.8 ps before the mean of core_clk's port registers in func at SS,
against 44.45 ps. In func it is timed against the port registers, 616.1 ps
from the clock port, and in shift against the leaf latches, so one clock
pin position cannot meet both where the two means lie more than 88.9 ps
apart. The clock edit has no figure for func and was judged in shift alone.

The worst setup path runs from ``u_boundary.g_column[3].u_column.data_q[423]``
into ``u_tile6/win_data[423]``. Its excerpt is below.

.. code-block:: text

     1   11.3   54.0   34.1  833.8 ^ place27454/Y (BUFx3_ASAP7_75t_L)
                63.3   12.2  846.0 ^ wire42733/A (HB1xp67_ASAP7_75t_R)
     1   20.1  473.1  223.8 1069.8 ^ wire42733/Y (HB1xp67_ASAP7_75t_R)
               483.9   41.6 1111.4 ^ place27453/A (BUFx3_ASAP7_75t_L)
                            -103.0   slack (VIOLATED)

10. Delay cells used as repeaters
=================================

``wire42733`` is a repeater that the ECO's slew repair inserted, and it is
the delay cell HB1xp67, whose drive is among the weakest of the library.
The ECO freed the delay cells before slew and setup repair, for its hold
repair further on. Slew repair then placed HB1xp67 as the repeater of long
nets, and since those nets were new and had no wires until the route,
their load was not seen. Run X4's layout holds 118 such cells, 97 named
``wire`` and 21 ``load_slew``. At SS they drive at least eight of the ten
worst slew pins and 28 of the 36 slew pins whose driver was looked up on
the database (the other 17 names hold brackets and were not looked up),
the one capacitance miss (``wire42757``) and the three worst setup paths
(-103.0, -60.5 and -28.8 ps).

The ECO stage of commit e2d9d9b frees the delay cells only after slew and
setup repair, just before hold repair. Run X5 ran stage ``tufa_hnf-eco_placed`` of the
fixed stage on run R1's database at three threads (1,359 s). Its figures are
listed below against run X3's stamped stage.

========================================  ==============  ==============
Figure                                    Run X3          Run X5
========================================  ==============  ==============
Func SS hold / setup, placed              +2.40 / +0.11   +2.40 / +0.11
Func FF hold, placed                      +2.00 ps        +2.00 ps
Shift SS and FF hold, placed              +2.40 / +2.03   +2.40 / +2.03
Cells new or resized / removed            473 / 17        471 / 17
Delay cells after hold repair             196             174
Delay cells as repeaters                  118             0
Hold buffers of the flow (``hold``)       5,272           5,285
========================================  ==============  ==============

Run X5's placed database is stamped current. Its route, stage
``tufa_hnf-eco``, has not run.

The full reroute of run X4 moved hold at FF by 15.4 ps or more on an
endpoint that repair had met at +2.00 ps or better, and setup at SS by
10.7 ps or more away from the delay cells (section 8). Run X6 tried margins of 15 ps for hold and setup on run X5's
stage in a scratch build. Repair then changed 4,035 cells and added 694
delay cells, and legalisation stopped with the line below. The margins
stay at 2 ps for hold and none for setup.

.. code-block:: text

   [ERROR DPL-0017] cannot place instance u_telemetry.telem_out\[15\]$_DFF_P_.

11. What failed or went unchecked
=================================

- The full reroute moved slack on paths that the repair had met. Func hold
  at FF went from +2.00 ps to -13.43 ps and at SS from +2.40 ps to -7.19 ps,
  on input port registers and telemetry middle registers, and shift hold
  at FF to -1.59 ps. The ECO's hold margin of 2 ps is too small for a full
  reroute of the top. It was left unchanged, since a larger margin has not
  been judged against the setup of the same endpoints.
- The phase counter now misses the port register limit in func and
  capture at every corner (92.8 ps at SS). Whether the two modes' means
  can both be met by the clock tree, or need a change to the counter's
  constraints or design, has not been worked out.
- Flat timing (``scripts/flat_timing.tcl``) on run X4's layout fails. It
  read func and capture setup -139.8 ps and hold -36.7 ps at SS, hold
  -27.2 ps at FF, and shift hold -8.9 ps at SS and -8.5 ps at FF, with no
  net driver left without parasitics (run R1 had 12). Clock skew, grid IR
  and shift IR were not run as own checks on run X4.
- The margins that would cover the reroute's drift were not found. At
  15 ps the repair did not legalise (run X6), and no value between was
  tried.
- Run X5's repairs were judged with their new nets unrouted, as run X2's
  were, and have not been routed or signed off.
- The tile's route stage also frees the delay cells before its slew and
  setup repair. It was left as it is, since the tile passes sign-off and a
  change there restarts both levels.
- The clock tree stage still builds the bare ring leaves and the phase
  counter's delay cells, and the global router still routes leaf clock nets
  on signal layers. The ECO mends them on each route.
- A full reroute takes 2 h 58 min with the stage's checks, so ``make
  signoff`` from a clean checkout holds two full detailed routes of the top
  and does not fit a working day (record rebuild-time).
