..
   ----------------------------------------------------------------------
   top-eco.rst
   Record of the top's post-route ECO on run R1's layout
   ----------------------------------------------------------------------

========================================================
Run record: the top's post-route ECO (runs eco X1 to X3)
========================================================

1. Cause
========

Run R1 routed the top with no violation, and its sign-off missed setup by
29.5 ps, hold by 20.8 ps, the slew limit on 266 pins and the clock limits
(record top-closure-route, section 6). The ECO stage repairs the routed
database on its own extraction. Run X1 is the ECO stage of commit a16fcd4
on run R1's routed database. Runs X2 and X3 are the restructured stage of
commits 21d954e and 812c92e on the same database.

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

8. What failed or went unchecked
================================

- No ECO database was signed off. Run X1 was stopped in its second routing
  pass, run X2's route stopped at its setup, and run X3's route was stopped in its fifth round with 54 violations left after its fourth.
- The timing of the repairs was read with the new nets unrouted. How far
  the full reroute moves the slack of unchanged paths is not known yet.
- The clock edits were judged on the timer's figures before routing. Clock
  slew at TT, the phase counter's offset in shift and the port groups'
  offsets have not been read by sign-off after them.
- The clock tree stage still builds the bare ring leaves and the phase
  counter's delay cells, and the global router still routes leaf clock nets
  on signal layers. The ECO mends them on each route.
