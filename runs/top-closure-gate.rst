..
   ----------------------------------------------------------------------
   top-closure-gate.rst
   Record of the closure route's gate at global route
   ----------------------------------------------------------------------

====================================================================
Run record: the closure route's gate at global route (runs E0 to E6)
====================================================================

1. Cause
========

The closure route starts from a global route with no overflow, setup
within about 5% of the period in every mode, and hold and slew repaired
(design review, case R10). The committed flow's global routes had
overflowed 694 to 1,274 edges at the channel mouths (runs D1 to D3, record
top-trunk-script), and its repair on global routes had never ended. Run E0
measured the committed flow once more from synthesis, and its database
served the experiments of section 3. Run E1 then built the top with every
change of this pass.

2. Run E0, the committed flow
=============================

Run E0 built the top of commit 6995019 from synthesis at eight threads.
The tile's views and abstract were written again, since their script had
changed. The stage times are listed below.

===============  ==========  =====================================================
Stage            Time        Notes
===============  ==========  =====================================================
abstract         53 s        tile, placed view
synth            144 s
floorplan        22 s
pdn              38 s
scan             33 s
place            906 s
stitch           94 s
views            187 s       tile, final views, one corner a session
cts              2,043 s     trunk target 684.6 ps, setup repair, hold by mode
route_global     950 s       global route alone; its repair was stopped
===============  ==========  =====================================================

The clock tree stage's setup repair started at -514.7 ps, on the tile lanes
into the write-back slices, and ended at -54.7 ps with 37 violators. Hold
repair inserted 2,719 buffers in func and 892 in shift.

Its global route overflowed 836 edges, listed below by layer from the
router's report.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             2465809       1019853           41.36%             0 /  1 /   2
   M4             1831670        752097           41.06%             2 /  0 / 112
   M5             1762617        461940           26.21%             0 /  3 / 381
   M6             1216530        243470           20.01%             2 /  0 / 119
   M7             1998931        175486            8.78%             0 /  3 / 222
   Total         11203349       3523563           31.45%             4 /  7 / 836

Every overflowed gcell lay at a channel mouth or on a tile edge beside a
channel, and most carried telemetry nets. A telemetry net's guides showed
why: ``telem_in[106]`` enters at x = 190.5 um and its register stands at
x = 190.8 um, yet the route ran along the north edge to the channel
between tiles 2 and 4, down the channel and back west in the spine. The
router did not cross the tile on M7.

The repair on global routes then began ``repair_design`` on 64,127 nets
and had ended no pass after 12 minutes. A stack trace of the stage showed
the time in the global router's maze routing, called from the parasitics
update that follows each repeater. With edges overflowed, each such update
ran the first route's 15 rip-up rounds again. The stage was stopped.

3. Global route alone on run E0's clock tree database
=====================================================

The changes were judged by the global route alone on a copy of run E0's
clock tree database, with the stage's layer settings, at one or two
threads, about six minutes a try. These tries carry no timing, so the
router marks no critical nets, and try 1 reads 498 edges where the stage
read 836. The results are listed below.

====  ======================================================  ========  ====  ====  ====  ====
Try   Change                                                  Overflow  M4    M5    M6    M7
====  ======================================================  ========  ====  ====  ====  ====
1     none                                                    498       121   84    208   82
2     telemetry bits 2 um clear of the channels               305       109   87    29    76
3     try 2 with region adjustments of 0.05 on M3, M5 and M7  783       77    269   156   96
      in the channels
4     try 3 with a macro extension of one gcell               955       84    375   169   96
5     try 2 routed up to M9 with M8 and M9 closed             408       97    73    230   8
6     try 5 with the scan ports on M7 over their column's     642       120   354   59    74
      south tile and their buffers at the spine edge
7     try 5 with M7 not derated                               150       90    10    42    7
8     try 7 with the telemetry bits 4 um clear of the         0         0     0     0     0
      channels
====  ======================================================  ========  ====  ====  ====  ====

In try 5 ``telem_in[106]`` crossed the tile on M7 straight to its register.
With M8 alone closed above M7, the router had kept it off M7 over the
tiles. The router also halves M7 over a block that obstructs M6, so at the
stage's derating of 0.1 the telemetry bits filled M7 over the south tiles,
and their routes ran along the south edge on M6 (try 5's M6 count). With
M7 not derated, try 7 left 150 edges, most at the north mouth of the middle
channel, where telemetry bits near the tile edges still turned into the
channel. With the bits 4 um clear of the channels, try 8 overflowed none. The region adjustments of tries 3
and 4 reported layer resources several times the layer's tracks, and are
not used. The router's CUGR mode, tried once, left 7,239 overflowed wire
segments.

In try 6 the scan ports, moved onto M7 over the south tiles, also found no
way up and ran along the south edge. They stay at the middle channel's
mouth on M5.

4. Run E1, every change of this pass
====================================

Run E1 built the top from synthesis at 12 threads with the changes listed
below, each from its own record or commit.

- Lane registers of design review case R9, stage L10, latency 15 (record
  lane-registers), with the top's scan chains cut to 13, 11, 10 and 10.
- The power grid of design review case R8 (record top-power-grid).
- Placement blockages over the north and south tile rows while legalising,
  so that every legalised cell stands in the spine.
- The telemetry bits 4 um clear of the channels, the global route up to M9
  with M8 and M9 closed, and M7 not derated (section 3).
- The phase counter brought by delay cells to 10 ps before the registers'
  arrival, since sign-off counts it among the port registers.
- The repair on global routes with one rip-up round for its reroutes, and
  the routes before repair kept as a database of their own.

Its first three attempts stopped in placement. With the blockages made in
the floorplan, global placement counted them as fixed area inside each
fence region, whose utilization went negative, and the placer diverged
(GPL-0304). Made after global placement, they let legalising fail on 292
cells that global placement had put beside the die edge, up to 59 um from
the spine, beyond the 40 um that legalising could move a cell up or down
(DPL-0036), so the limit is now 70 um. Left in place, they then failed the
placement check on every tap cell under them (DPL-0033, 4,423 cells). The
blockages now stand only while each legalisation runs.

5. Run E1's clock tree stage
============================

The clock tree stage built the trunks with 84 cluster gate copies and 135
leaf gates on 60 trunk buffers, and balanced them to a target of 656.8 ps
in six passes, against 684.6 ps in run E0. The phase counter was 104.9 ps
short of 10 ps before that target, and three delay cells brought it to
1.2 ps short. Its first attempt had stopped there, since the timing graph
held no arrival after the parasitics changed. The stage now runs a full
timing update first.

Setup repair with the flow's constraints started at -237.6 ps, on the
enable of tile 3's core gate, and ended at 0.0 ps within its 5 ps margin.
The worst paths of run E0, the tile lanes into the write-back slices at
-514.7 ps, are gone with the lane registers. The phase counter's delay
lengthens its paths into the leaf gates' latches, which the flow's
constraints time in every mode, and shift mode's timing of those paths is
still to be read. Hold repair inserted 3,298 buffers in func, at 2,901
endpoints, and 1,530 in shift at FF, against 2,719 and 891 in run E0; the
lane registers' paths from the tile pins carry no logic.

``scripts/clock_skew.tcl`` measured run E1's clock tree database on
placement estimates in func, one corner a session. Its figures are listed
below in ps as minimum, mean and maximum, and each port group as its
registers' farthest distance from the mean of all the top's registers of
the clock, which sign-off's port skew item limits to 44.45 ps.

==============================  ==========================  ==========================
Figure                          SS                          FF
==============================  ==========================  ==========================
Top core registers              598.4 / 637.8 / 665.7       345.7 / 368.9 / 394.7
Tile clock pins, core           392.2 / 398.9 / 405.9       228.3 / 233.5 / 240.6
Top ring registers              636.6 / 641.2 / 646.2       367.3 / 371.5 / 372.6
rx registers, 1,080             13.0                        8.7
telem_in registers, 512         6.6                         3.3
tx registers, 1,096             9.1                         7.1
telem_out registers, 512        7.0                         4.9
Scan port registers             17.1                        8.8
Phase counter, 2                11.4, early                 10.7, early
==============================  ==========================  ==========================

On run E0's clock tree database the phase counter was 113 ps early at SS
and every other port group within 16.3 ps. The core registers still spread
over 67.3 ps at SS, against the 44.45 ps that the project's skew check
allows, from the trees below the gates.

6. Run E1's global route
========================

Run E1's global route took 806 s and overflowed 540 edges, listed below by
layer from the router's report.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1900578        795815           41.87%             0 /  0 /   0
   M3             2465809       1066430           43.25%             0 /  0 /   0
   M4             1831670        851694           46.50%             2 /  0 / 213
   M5             1762617        492293           27.93%             0 /  1 /   8
   M6             1216530        285386           23.46%             4 /  0 / 302
   M7             2342075        146306            6.25%             0 /  1 /  17
   Total         11519279       3637924           31.58%             6 /  2 / 540

Against run E0 the vertical overflow is gone (M5 from 381 to 8, M7 from 222
to 17), and the horizontal layers carry it (M4 from 112 to 213, M6 from 119
to 302). The router's congestion report and map put only eight gcells over
their capacity, at the channel mouths on telemetry nets near the tile edges
and on ``clk``, so most of the 540 edges come from the layer assignment, not
the two-dimensional route. The spine now holds every cell, 4,306 lane and
owner registers more than run E0, and M4 demand rose from 41.1% to 46.5%.
Section 7 traces where the layer assignment overflows.

Its repair on global routes began ``repair_design`` on 71,235 nets and was
still in its first pass when the day's work was landed, so the run gives no
timing after repair, and its reports in func, capture and shift were not
written. The routes before repair are saved in
``build/tufa_hnf/route_global_unrepaired.odb``.

7. Where run E1's global route overflows
========================================

The global route keeps its capacity and usage per layer and gcell in the
database, and the gcells over capacity were counted from run E1's routes
before repair. Of the 540 edges, 205 gcells on M4 and 230 on M6 lie in the
strips between the die edge and the tile rows, 5.1 um high in the south
and 4.8 um in the north, between x = 120 um and 340 um. The nets through
them are telemetry nets (211), ring nets between tile columns (30) and scan
nets (29).

The telemetry nets jog sideways in those strips. ``telem_in[0]`` enters at
x = 160.0 um and its buffer stood at x = 159.6 um, in the next gcell
column, yet the route ran 14 um west along the north strip on M6, crossed
the tile on M7 there and came back east in the spine. M7 over the tile had
room, four free tracks in nine, since the router keeps about five of M7's
nine tracks a gcell over a block that obstructs M6. The two-dimensional
route counts M2 in the strip's horizontal capacity and so finds the strip
cheaper than the fuller spine, and the layer assignment then puts the
jogs on M4 and M6 beside the M7 pins and overflows there. In run E1 the
telemetry's port buffers stood in the telemetry fence at the spine's
center, 2.5 um on average and up to 10.3 um sideways from their pins,
where run E0 had 0.6 um. Against try 8 on run E0's database (section 3), M7
demand fell from 211,679 to 146,306 and M4 demand rose from 705,153 to
851,694. Of 512 telemetry inputs, 208 crossed the north tiles on one M7
guide, against 375 in that try.

8. Global route alone on run E1's clock tree database
=====================================================

The fixes were tried by the global route alone on a copy of run E1's
clock tree database with the stage's layer settings, at two to four
threads, about six minutes a try with 15 rip-up rounds. The results are
listed below.

====  ======================================================  ========  =====  =====  =====  =====
Try   Change                                                  Overflow  M4     M5     M6     M7
====  ======================================================  ========  =====  =====  =====  =====
1     none                                                    463       251    3      202    7
2     telemetry buffers moved under their pins and legalised  588       304    21     260    3
3     try 2 with M4 and M6 derated by 0.15                    168       83     9      60     16
4     try 2 with M2 derated by 0.5 and M3 by 0.4              260       108    3      149    0
5     M2 0.5, M3 0.4, M4 and M6 0.15                          112       75     2      33     2
6     try 5 with the buffers of try 2                         100       28     41     29     2
7     M4 and M6 0.15 alone                                    369       110    182    62     15
8     try 5 with 50 rip-up rounds (3,011 s)                   67        13     11     43     0
9     try 6 with 50 rip-up rounds (3,467 s)                   58        16     11     28     2
10    obstructions on M2, M4 and M6 in the strips             4,813     332    125    4,068  14
====  ======================================================  ========  =====  =====  =====  =====

Moving the buffers alone (try 2) left the jogs in the strips, since a
buffer a gcell off its pin still needs one. Derating M2 and M3 more takes
the strips' M2 out of the router's reckoning, and derating M4 and M6 less
gives the layer assignment the tracks that it needs there (try 5). Pin
access in the spine also crowds M2 and M3, where 18,211 of run routed S1's
21,533 first-round violations of the detailed route lay (record
top-routed). The flow now derates M2 by 0.5, M3 by 0.4, M4 and M6 by 0.15
and M5 by 0.3 (commit d9f92fa). More rip-up rounds (tries 8 and 9) brought
the overflow down slowly at about a minute a round and were not taken.
Obstructions in the strips (try 10) closed the layers over the tile edges
too and overflowed 4,068 edges on M6.

The remaining edges lie at the north mouth of the middle channel on M4,
in the middle channel on M5 and M6, and on ring nets between columns in
the south strip.

9. Run E2, the global route stage on run E1's clock tree
========================================================

Run E2 ran the global route stage with the derating of try 5 on run E1's
clock tree database (commit d9f92fa). Its global route took 1,118 s and
overflowed 109 edges, listed below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1349916        566695           41.98%             0 /  0 /   0
   M3             2050688        939845           45.83%             0 /  0 /   0
   M4             2284528       1057164           46.27%             3 /  0 /  34
   M5             1762617        591327           33.55%             0 /  2 /  49
   M6             1433565        311267           21.71%             3 /  0 /  25
   M7             2342075        170371            7.27%             0 /  1 /   1
   Total         11223389       3636669           32.40%             6 /  3 / 109

Before repair, on its global-route parasitics in func, the worst setup
slack was -15.1 ps at SS and the worst hold slack -16.6 ps at FF, and 826
pins were over the slew limit: 272 input buffers of ports, 237 of them
``telem_in``, whose nets ran 130 um from the pin to a buffer at the spine's
center, 227 scan enable pins and the rest scattered.

Its repair on global routes was still in the first pass of
``repair_design`` after 25 minutes. A stack trace put the time in the
router's maze routing under the parasitics update after each repeater, as
in run E0, although the reroutes had one rip-up round. On a copy of its
routes before repair, the same repair with no rip-up rounds went through
all 71,235 nets in four minutes and inserted 602 buffers on 314 nets. The
router's incremental reroute after legalising then spent over 15 minutes
in collecting the nets near each overflowed edge and was stopped. The
stage now repairs with no rip-up rounds, legalises, and routes every net
again (commit 1a970ba). The change was run through the stage on the tile,
where the repair and the second route took 52 s.

The telemetry buffers had joined the telemetry fence through the rule
that a cell whose nets all end in one fence joins it. A port buffer now
joins a fence only where the fence reaches its pin, and the top holds the
telemetry buffers in the spine's edge row under their pins, and the buffers
of the ports at the middle channel's mouth above that mouth, while global
placement runs (``flow/tufa_hnf/port_buffers.tcl``, commit 625bb8b). Run E3
builds the top from placement with these changes.

10. Run E3, the top from placement with the port buffers held
==============================================================

Run E3 built the top from placement with the port buffers held at the
spine edge (commit 625bb8b) and the global route stage of commit 1a970ba.
Its stage times are listed below.

============  ==========  =====================================================
Stage         Time        Notes
============  ==========  =====================================================
place         800 s       1,241 port buffers held at the spine edge
stitch        103 s
cts           3,079 s     setup repair -96.1 to -2.1 ps, 59 endpoints in margin
route_global  2,210 s     global route 695 s, repair and second route 1,009 s
============  ==========  =====================================================

The telemetry buffers stood 0.1 um from their pins on average (0.2 um for
the outputs, 1.4 um at most), against 2.5 um in run E1. The clock tree stage
took longer than run E1's (1,771 s), since its setup repair started from
-96.1 ps, on the spine's paths into tile 6's window inputs, and not from
within the margin. Hold repair inserted 3,678 buffers in func, 1,658 in
shift at FF and 31 in shift at SS, against 3,298, 1,530 and 42 in run E1.

Its global route overflowed 113 edges (M4 52, M5 35, M6 14, M7 12), every
one at the middle channel: at its north mouth on M4 and M6, where telemetry
inputs next to the channel's keep-out still turned into the channel, and
in the channel itself on M5 and M7, on scan and ring nets. The repair found
81 nets over the slew limit and inserted 124 buffers on 74 nets, and the
setup repair ended at +5.1 ps. The second route overflowed 93 edges, in 89
gcells (M4 37, M5 19, M6 14, M7 19).

Its timing on global-route parasitics is listed below, after the reports
were run again with the constraints read on the wires (commit b6f6a48).
Read before the wires, the constraints had taken a reference register 44 ps
later than the mean, and hold had read -18.9 ps at 262 endpoints.

=================  ==========  ==========  ==============  ==============
Mode               Setup SS    Hold FF     Slew pins SS    Slew pins FF
=================  ==========  ==========  ==============  ==============
func, capture      -161.2 ps   -12.6 ps    277             n/a
shift              0.0 ps      -10.1 ps    287             111
=================  ==========  ==========  ==============  ==============

Every func setup violator is a ``telem_in`` input into the telemetry's
first register. The path below shows why: the clock tree stage's hold
repair put a delay cell on the port net, and behind a 36 fF port wire with
293 ps of slew the cell takes 196 ps at SS.

.. code-block:: text

      445.0 1260.4 ^ input external delay
      178.3 1438.8 ^ telem_in[73] (in)
      196.3 1635.0 ^ hold35778/Y (HB4xp67_ASAP7_75t_R)
       52.3 1687.3 ^ input1647/Y (BUFx2_ASAP7_75t_L)
       14.1 1701.4 ^ u_telemetry.middle_q[73]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                    -161.2   slack (VIOLATED)

The input registers stand at the mean clock arrival with a hold budget of
0 ps, so each input path needs about one register's hold time of delay,
and the repair gave it as a delay cell on the slow side of the port
buffer. The hold misses that remain are on ``rx_*`` and ``telem_in``
inputs. Of the slew pins, 301 in a func session on the same routes were
scan enable pins: the stage repaired under func's case analysis, which
holds scan enable constant. It now repairs under the flow's constraints
(commit 946936e).

``scripts/clock_skew.tcl`` on run E3's global-route parasitics gave the
figures below in ps, as in section 5.

==============================  ==========================  ==========================
Figure                          SS                          FF
==============================  ==========================  ==========================
Top core registers              729.1 / 766.1 / 863.1       412.4 / 433.2 / 514.9
Tile clock pins, core           513.5 / 520.2 / 531.5       286.8 / 294.2 / 304.3
rx registers                    19.1                        10.7
telem_in registers              9.8                         9.4
tx registers                    8.5                         8.8
telem_out registers             10.0                        9.6
Scan port registers, core       39.3                        25.0
Phase counter                   10.3, early                 11.0, early
==============================  ==========================  ==========================

The clock arrives 128 ps later at SS on global-route wires than on the
clock tree stage's estimates (638.1 ps mean), and the registers spread
over 134 ps against 113 ps. Every port group stays within the 44.45 ps of
sign-off's port skew item, the scan input registers closest to it.

11. Run E4, the global route stage on run E3's clock tree
=========================================================

Run E4 ran the global route stage again on run E3's clock tree database,
with M5 derated by 0.15 (commit b6f6a48), since the global route alone on
that database had overflowed 219 edges with M5 at 0.3 and 58 at 0.15, and
with the repair under the flow's constraints (commit 946936e). The stage
took 3,460 s. Its figures are listed below against run E3's.

===============================  ==============  ==============
Figure                           Run E3          Run E4
===============================  ==============  ==============
First route, overflowed edges    113             208
Nets over the slew limit         81              110
Setup endpoints repaired         350             456
Repair and second route          1,009 s         2,075 s
Second route, gcells over        89              102
func setup at SS                 -161.2 ps       -167.8 ps
func hold at FF                  -12.6 ps        -11.8 ps
func slew pins                   277             62
shift setup at SS                0.0 ps          0.0 ps
shift hold at FF                 -10.1 ps        -11.6 ps
shift slew pins, SS and FF       287, 111        72, 0
===============================  ==============  ==============

With the repair under the flow's constraints the scan enable tree was
repaired, and the func slew pins fell from 277 to 62. The repair also
timed the scan paths, 456 endpoints against 350, and took twice as long.
M5 at 0.15 overflowed more in the stage's first route, 97 edges on M7 in
the middle channel's north half, so the derating of M5 went back to 0.3.
The second route overflowed M4 and M6 only. Every func setup violator is
again a ``telem_in`` input behind a hold delay cell. In run E4, 282 of the
512 telemetry inputs ran down the middle channel's north half. The layout
at global route is shown below.

.. image:: top-closure-gate-e4.png
   :width: 700
   :alt: Run E4's top at global route, tiles in two rows around the spine

12. Causes on run E3's databases
================================

Three causes were found on copies of run E3's databases, each in a
session of its own at two to four threads.

The port budgets take as their reference the register nearest the mean
clock arrival, chosen when the constraints are read. The clock tree
stage's hold sessions and the global route stage read the constraints
before any wire was estimated, so the reference was chosen on a tree
without wires. In a func session at FF on run E3's clock tree database
after its setup repair, the inputs' hold before repair is listed below,
with the constraints read before and after the wires were estimated.

==========================  ====================  ====================
Inputs, hold before repair  Read before wires     Read on wires
==========================  ====================  ====================
``telem_in``, failing       443 of 512            69 of 512
``telem_in``, worst, mean   -7.8 ps, -2.4 ps      -2.2 ps, +3.2 ps
``rx_*``, failing           984 of 1,080          940 of 1,080
``rx_*``, worst, mean       -55.8 ps, -27.4 ps    -50.3 ps, -21.9 ps
==========================  ====================  ====================

The reference register's early arrival moved from 347.7 ps to 353.2 ps,
against a mean of 378.0 ps. The rest of each input's need is the derates:
the reference launches at its early arrival, 5% below its latency, and the
input register captures at its late arrival, 5% above, so two registers at
the mean stand 38 ps apart at FF. ``rx_data[1009]``'s register clocked at
407.0 ps late, 29 ps after the mean, behind three levels of its gate's
tree. The hold sessions and the global route stage now read the
constraints on estimated wires (commit 955a057).

The repair put its delay cells on the port net ahead of the port buffer,
where the legaliser moved them up to tens of microns from the pin. The
hold cell of run E3's worst path, ``hold35778``, took 196.3 ps at SS behind
a 36 fF port wire with 293 ps of slew. Hold repair now holds the input
port nets, so that delay goes behind the port buffer (commit 955a057).

The scan ports at the middle channel's south mouth sent 211 scan nets up
the channel's south half, and the global route alone on run E3's clock
tree database overflowed 121 gcells of M5 there, at x = 238 um and y = 25
to 55 um. Each tile's scan ports now stand where the channel beside its
west edge meets the die edge, and the top's own chains stay at the middle
channel (commit 2b227e8). The global route alone on the new stitched
placement, before the clock tree, overflowed 35 gcells (M4 24, M5 1, M6 8,
M7 2), the M4 ones in the north strip beside the middle channel's mouth.

Design review case D2 asks that input port registers clock at or a little
before the mean. The clock tree stage now gives the ``rx_*`` and
``telem_in`` registers leaf gate copies of their own, which the trunk
balance targets 25 ps before the other gates at SS on estimates (commit
05201db). On run E3's placement the 18 port gates came to 635.0 ps and
the other 130 gates to 660.5 ps, for a target of 657.0 ps.

13. The telemetry inputs in the middle channel
==============================================

The telemetry inputs that turn into the middle channel were traced by the
global route alone on run E3's clock tree database. The router does move
them: with no rip-up round 49 of them crossed the channel at y = 230 um,
with 1, 2, 4 and 8 rounds 66, 104, 147 and 220, and with the stage's 15
rounds 258. The congestion reports of those runs name no telemetry net on
an overflowed edge at their end. With no rip-up round the overflow lay on
ring and tile side-pin nets routed straight across the tiles on M2, M4
and M6 at the side pins' height, which the rounds move into the strips and
channels. M7 over the tiles has four free tracks in nine: the router
halves a transition layer over a block that obstructs the layer below.
Which rounds move the telemetry nets, and why, was not found. The tries
below did not keep them out of the channel and were not taken.

====  ======================================================  ===============  ===========================
Try   Change                                                  In the channel   Gcells over capacity
====  ======================================================  ===============  ===========================
11    none, 15 rounds                                         258              209 (M5 121, M4 42)
12    routing region adjustment of 0.6 in the channel's       54               503, and the router's
      north half                                                               resources changed on every
                                                                               layer
13    M5 and M7 obstructed in the channel's north half        59               1,045 (M5 756, M7 256)
14    M4 and M6 obstructed in the north strip 40 um each      149              609 (M6 441, M2 110)
      side of the channel's mouth
15    telemetry pins over the tiles' west 50 um, free of      211              829 (M6 393, M2 182)
      the tiles' window pins
16    none, 8 rounds                                          220              84
====  ======================================================  ===============  ===========================

With a region adjustment (try 12) the router's resource figures rose on
every layer, M2 from 1,349,983 to 7,307,258, so its figures were not
trusted.

14. Run E5
==========

Run E5's clock tree stage first started at 07:17 and stopped at 07:24 with
``Ambiguous command name "s"`` at line 277 of ``flow/cts.tcl``. The file had
been rewritten in the working tree while the stage ran, and openroad reads
its script as it runs. The stage was started again at 09:14 from the same
committed files, after an hour and 50 minutes in which the failure was
not seen.

Run E5 ran the committed flow of commit 40820ad from the top's placement,
with the scan ports at the channel mouths and the port gates of section
12, at 12 threads for the top and 8 for the tile. Its clock tree stage
took 2,109 s, against 3,079 s in run E3. The trunk balance set its target
of 695.3 ps by ``g_group[0].g_registers.u_core_gate.u_and_copy1``, a core
gate copy and not a port gate, and the stage made 89 gate copies, 15 of
them for the 1,592 input port registers. Hold repair added 4,124 buffers
in func (3,678 in run E3), 1,570 in shift at FF and 49 in shift at SS.
These figures were read from the stage's log while the run went on. The
machine was replaced during run E5's global route stage, and its build
folder and logs were lost with it, so no global route of run E5 exists.

15. Run E6, both levels from synthesis
======================================

Run E6 rebuilt both levels from synthesis on a new machine with an empty
build folder, from the flow files of commit 40820ad (commit 1d9e00e, whose
later changes touch checks and records only). The tile ran at 7 threads
beside the top's synthesis and placement at 8, and the top's clock tree
and global route stages at 14. The time of each stage is listed below.

==========  ================  ================
Stage       Tile              Top
==========  ================  ================
synth       89 s              183 s
floorplan   12 s              18 s
pdn         21 s              27 s
scan        20 s              24 s
place       147 s             693 s
stitch      40 s              95 s
cts         216 s             1,462 s
route       1,549 s           n/a
final       21 s              n/a
views       140 s             n/a
groute      n/a               2,584 s
==========  ================  ================

The top's clock tree stage repeated run E5's figures to the digit: trunk
target 695.3 ps set by ``g_group[0].g_registers.u_core_gate.u_and_copy1``,
89 gate copies, 15 of them for port registers, and hold buffers 4,125 in
func, 1,569 in shift at FF and 49 at SS. Its setup repair went from
-154.4 ps to -176.2 ps with 78 endpoints left, the worst on ``u_tile6``
window inputs.

.. code-block:: text

       0* |  0 |   0 |  0 | 0 | 0 | +0.0% | -154.357 | ... | 176 | g_group[1].g_tile[3].u_core_gate.u_and/B
    final | 26 | 203 | 96 | 0 | 3 | +0.0% | -176.208 | ... |  78 | u_tile6/win_data[437]

The worst path after the clock tree starts at
``u_boundary.g_column[3].u_column.data_q[437]``, which the placer put at
x = 46 um beside its ``rx_data`` port on the west die edge, while its loads
are the window pins of tiles 6 and 7 at x = 358 to 466 um. One
CKINVDCx9p33 drives the 97 fF net, and the wire gives 647 ps and a slew
of 1,952 ps at the tile pin. The tile's timing view gives its input pins
no slew limit, so repair on estimated wires does not buffer such a net.
Column 3 of the boundary spreads from x = 43 to 402 um (mean 247 um),
against columns 0 to 2 at means of 83, 171 and 282 um. The repair on
global-route parasitics buffered these nets, and none of them fails
there.

The global route stage took 543 s to its first route and 1,390 s for its
repair on global routes. Its figures are listed below against run E3.

=================================  ==============  ==============
Figure                             Run E3          Run E6
=================================  ==============  ==============
Gcells over capacity after repair  113             92 (M4 26, M5 39,
                                                   M6 26, M7 1)
func setup at SS                   -161.2 ps       -145.2 ps
func setup TNS, endpoints          -2,656 ps       -986.4 ps, 21
func hold at FF                    -12.6 ps        -13.3 ps, 30
func slew pins                     277             52
shift setup at SS                  n/a             0.0 ps
shift hold at FF                   n/a             -13.3 ps, 14
shift slew pins                    n/a             60
Cell area                          58,169 um2      58,179 um2
=================================  ==============  ==============

The router's own overflow count after repair is 99 edges, and its
congestion report lists six overflowed gcells, at the middle channel's
mouths (x = 220 to 243 um) and at x = 120 um, on ``telem_out`` and
``telem_in`` nets. The scan nets no longer fill the middle channel's
south half.

Func setup fails only on the telemetry ports. The worst path enters at
``telem_in[87]`` through a 35.8 fF port wire with a slew of 293.8 ps and
two wire buffers, and its register ``u_telemetry.middle_q[87]`` is clocked
at 615.6 ps at SS, 130.8 ps before the reference register's late arrival
of 746.4 ps. Bits 72 to 87 fail by up to 145.2 ps, and ``telem_out`` bits
436 to 471 by up to 37.6 ps. Hold at FF fails by up to 13.3 ps inside the
boundary and merge blocks.

The clock figures of ``scripts/clock_skew.tcl`` on the global routes in
func are listed below, in ps.

==================================  ======================  ======================
Figure                              SS                      FF
==================================  ======================  ======================
Core registers, min / mean / max    654.5 / 700.2 / 744.5   369.8 / 399.7 / 434.1
Ring registers, min / mean / max    757.3 / 774.3 / 786.0   422.3 / 438.4 / 440.8
Tile core clock pins                445.4 to 473.6          251.6 to 276.3
Tile ring clock pins                626.9 to 646.0          345.8 to 355.5
``rx_*``, mean, farthest            -32.8, 45.7             -20.3, 29.9
``telem_in``, mean, farthest        -22.6, 40.6             -12.7, 25.2
``tx_*``, mean, farthest            +7.8, 15.2              +7.0, 12.9
``telem_out``, mean, farthest       +2.1, 18.7              +1.5, 14.6
Phase counter, offset               -14.7                   -17.6
==================================  ======================  ======================

The ``rx_*`` registers reach 45.7 ps from the mean at SS, 1.3 ps over the
limit of 44.45 ps. The port gates stand 33 ps before the mean at SS,
against the 25 ps that the trunk balance aims for on estimates.

No layout picture of run E6 was made.


16. What failed or went unchecked
=================================

- The gate for the closure route is not met by run E6: 92 gcells over
  capacity after repair, func setup -145.2 ps on the telemetry ports, hold
  -13.3 ps at FF in func and shift, and 52 and 60 slew pins. The closure
  route did not start.
- Why the telemetry port registers are clocked 131 ps before the reference
  register at SS, where the port gates aim for 25 ps, was not traced.
- The boundary's column 3 registers beside the west ports, and the tile
  input pins without a slew limit, are causes for the next run. Neither
  was changed.
- Run E6's global route was not drawn, and its shift clock figures were
  not read.
- The gate for the closure route is not met: run E3 overflows 113 edges at
  the middle channel, its func setup on global routes is -161.2 ps on the
  telemetry inputs and hold -12.6 ps on the input ports, and 277 pins are
  over the slew limit. The closure route did not start.
- In run E3, 258 of the 512 telemetry inputs ran down the middle channel's
  north half instead of crossing their tile on M7 (282 in run E4, section
  11), where try 8 on
  run E0's database crossed 375 straight. Why the router leaves M7 over the
  tile was not found. The bits from x = 189 um eastward (``telem_in[102]``
  and up) turn into the channel, though M7 over tiles 2 and 4 keeps four of
  nine tracks a gcell free there, and the bits west of it cross straight.
  With the telemetry buffers moved 2 um further into the spine, the global
  route alone on run E3's clock tree database still sent 259 bits down the
  channel (258 without the move), so the buffers' row is not the cause.
- The input registers stand at the mean arrival with a hold budget of 0 ps,
  and the clock tree stage's hold repair gives those paths delay cells on
  the slow side of the port buffer. Clocking the input registers a little
  before the mean, as design review case R4 asks, was not built.
- The clock arrives 128 ps later on global-route wires than on the clock
  tree stage's estimates. The clock tree stage still balances on the
  estimates.
- The scan ports' move onto M7 over the south tiles failed (try 6 of
  section 3), and why was not found. Their nets and the ring nets fill the
  middle channel's south half.
- Shift timing of the phase counter's paths into the leaf gates' latches
  was read only as the stage's shift reports (setup 0.0 ps on run E3).
- The detailed-route time at its cause is to be read at the next route's
  first round, with M2 and M3 derated more.
- Runs E0 to E4 were not signed off. Run E4's databases are those of the
  build folder. The flow now derates M5 by 0.3 again, so its global route
  stage reruns from run E3's clock tree database.
