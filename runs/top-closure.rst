..
   ----------------------------------------------------------------------
   top-closure.rst
   Record of the top's first routed pass and its fixes
   ----------------------------------------------------------------------

===================================
Run record: top closure, first pass
===================================

1. Runs
=======

Both levels were rebuilt by ``flow/flow.mk`` at eight threads from commit
0f9fae2 onward. The tile was stitched again in lanes and taken through its
clock tree, routing, fill, GDS and views. The top was synthesized again for
its new scan ports, floorplanned with the wider east end, placed, stitched,
given its clock trees and routed. Its detailed route and sign-off are
described in section 7.

2. Chain balance
================

``scripts/scan_groups.tcl`` on the top of run top-route reported its 24
chains at 496 to 691 flops, 39% apart against 5%. Group 0 holds the shared
control and groups 0 and 1 the wrap registers, so the groups hold 4,145,
3,239, 2,979 and 2,976 top flops, and six chains a group cannot be equal.
The RTL package now sets the chain count of each group from its flops,
14, 11, 10 and 10, so that the top has 45 chains and 109 scan ports. The
stitch stage of this run laid the chains as listed below.

=========================  ==============  ==============
Figure                     Run top-route   This run
=========================  ==============  ==============
Top chains                 24              45
Shortest chain, flops      496             294
Longest chain, flops       691             298
Spread                     39.3%           1.4%
=========================  ==============  ==============

3. East end
===========

The east-end fence was sized for its synthesized cells at a density of 0.5,
42.5 x 100.2 um. The clock tree and hold repair of run top-route added 22% to
its area, and global routing overflowed 53,261 edges there. The floorplan now
sizes the fence for 1.25 times its synthesized area (2,127 um2) at a density
of 0.35, which gives 75.9 x 100.2 um. The fence is not split or moved, and
stays the east end of the spine that the plan gives the compaction network
and output registers.

The first placement in the wider fence stopped in detailed placement.

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 9 instances:
   [ERROR DPL-0036] Detailed placement failed.

A copy of the placement script that saved the database at the failure
showed eight BUFx3 to BUFx6f buffers of select trees with 33 to 60 pins and
one inverter at x = 461 to 471 um, inside the fence but in no fence group.
Their nets reach cells outside the fence, so the net-based joining of the
placement script left them out, and the nearest row outside the fence lay
about 50 um away, beyond the 40 um that legalising may move a cell up or
down. Placement now legalises through the procedure that the later stages
use, which joins a cell standing inside a fence to that fence first. The
tile has no fence, and its placement is unchanged by this.

After the clock tree and both hold sessions the fence held the cells below,
counted on the clock tree database.

=============================  ==============  ==============
Figure                         Run top-route   This run
=============================  ==============  ==============
Fence                          42.5 x 100.2    75.9 x 100.2
Cells in the east end          18,869          17,424
Cell area, um2                 2,602.5         2,524.4
Density after hold repair      about 0.61      0.33
Clock cells                    850             847
Hold buffers                   300             925
=============================  ==============  ==============

The run top-route figures were counted east of x = 430 um.

4. Clock tree and hold
======================

The clock tree stage took 830 s. Setup after its repair was +5.6 ps at SS
with the flow's constraints. The func session inserted 2,543 hold buffers and
the shift session 1,463, against 2,289 and 86 in run top-route. The shift
session now keeps 12 ps of margin, after the tile lost up to 6.5 ps of shift
hold slack to routing. The clock skew report of the stage gave the latencies
below at SS.

.. code-block:: text

   Clock core_clk
     803.7 source latency u_boundary.g_column[3].u_column.data_q[240]$_DFF_P_/CLK ^
    -523.3 target latency u_tile6/clk ^
   Clock ring_clk
     581.1 source latency u_top_registers.ring_commit_end$_SDFF_PP0_/CLK ^
    -397.0 target latency u_tile5/ring_clk ^

The tree was built as in run top-route, and no plan of the top's trunk was
made in this run, so the insertion delays stand as before.

5. Global route
===============

The route stage's global route ended after fifteen rip-up rounds in 26 min
39 s, with the final report below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1434540        795063           55.42%             0 /  0 /  0
   M3             1835045        813746           44.34%             0 /  1 /  1
   M4             1369241        778338           56.84%             2 /  0 / 227
   M5             1310923        408582           31.17%             0 /  4 / 182
   M6              904053        361498           39.99%             2 /  0 / 241
   M7             1577835        147492            9.35%             0 /  2 / 96
   Total          8431637       3304719           39.19%             4 /  7 / 747
   Total wirelength: 2046686 um

The congestion map of this global route is ``tufa_hnf_route_congestion.png``,
drawn by ``scripts/congestion_map.py`` from the route stage's heat map. The
tiles read full, since they block M1 to M6. The spine reads 60 to 90% and
no longer saturates at the east end. Eight gcells of 320,188 are over 100%,
all at the mouths of the channels between columns 0, 1 and 2, and the worst
is 102.9%.

=============================  ==============  ==============
Figure                         Run top-route   This run
=============================  ==============  ==============
Total overflow                 53,261          747
Largest overflow of one edge   9               2
Global route wirelength, um    2,350,111       2,046,686
=============================  ==============  ==============

Detailed routing was started with these 747 edges over, against the rule
that it starts with none, because a further placement pass would not have
left time for routing and sign-off in this pass. The overflow is at most two
tracks an edge.

6. Bench and mutants
====================

The bench gained three checks, each written from the specification. The ring
run drives a tile counter past 65,535 before its snapshot, the mixed run adds
frames of 34 to 64 bytes at every segment position, which rewrite IPv4
options up to byte 42, and the ring and ring reset runs read around a
snapshot write and write into a ring reset. The bench's cycles rose from
182,968 to 190,411. In the tile's sign-off draw two more mutants are caught,
28 of 30 in all, and 18 of 20 in control as before. The top's draw caught
29 of 30 and 19 of 20, by a sign-off run of design, bench, mutants and
coverage alone.

The survivors listed below stay in the draw. None is observable at the ports
of the level whose bench runs it at the specified clocks, as the reason
column gives. Each was applied by hand to a scratch copy of the RTL and run
through the bench, and passed it.

======  =========  ===================================  ==================================================
Level   Number     Mutation                             Reason it is not observable
======  =========  ===================================  ==================================================
tile    1          ``hnf_parser.sv:90``, bit 1 of       Changes the end-lane empty count only for frames
                   ``end_empty`` stuck at 0             of 32 bytes or less, which rule 6 drops whatever
                                                        the count, and rewrite and length do not use
tile    2          ``hnf_ring_reset.sv:36``, reset      Clears the shadows one ring cycle after the reset
                   age held full                        is sampled, not three after release. Through the
                                                        top no commit can fall in that gap, since the top
                                                        resets the core side within three core cycles. A
                                                        tile-level test shows it and is not written
tile    100        ``hnf_ring_reset.sv:34``, bit 1 of   Nodes leave reset one ring cycle earlier. The
                   the reset age start inverted         top's ring input holds every word invalid until
                                                        the eighth edge, and three cycles still meet the
                                                        specification
tile    102        ``hnf_parser.sv:456``, start held    Changes ``rw_slow`` only on cycles without a
                   in the slow flag                     start, where the interface leaves it undefined
top     13         ``hnf_ring_node.sv:98``, tile 0      Takes one more shadow write at the first edge of a
                   write taken in reset                 node reset, which the delayed shadow clear erases
                                                        before it can be read or committed
top     98         ``hnf_handshake_request.sv:56``,     Raises the snapshot request two ring cycles
                   snapshot request delay 3 to 1        earlier. The snapshot still changes 2.2 ns after
                                                        the last read a tile answers, and would fail only
                                                        with the ring clock below about 160 MHz
======  =========  ===================================  ==================================================

7. Timing on global routes
==========================

The first route run of this pass went on from its global route to
``repair_design`` on global-route parasitics, which had not finished its
first pass after 30 minutes. A stack of the process showed the resizer in
FastRoute's maze router under ``ensureWireParasitic``, routing each net again
after every repeater it inserted. The run was stopped, and the top now saves
its global route, reports its timing there and goes to detailed routing
without that repair. The second run stopped on the heat map dump (GUI-0072),
because the map fills only once it is drawn, and the third ran through. Each
global route gave the same 747 overflowed edges.

Timing on the saved global route, in func mode, is given below with the same
paths on placement estimates after the clock tree stage.

=====================================  ==================  ==================
Figure                                 Clock tree stage    Global route
=====================================  ==================  ==================
Setup WNS, SS                          +5.6 ps (flow       -680.9 ps
                                       constraints)
Hold WNS, FF                           0 ps after repair   -99.4 ps
Slew violations, SS                    176                 1,559
Capacitance violations, SS             0                   7
Path data_q[279] to u_tile6, SS        +400.0 ps           -402.2 ps
Load on data_q[279] QN                 8.0 fF              53.2 fF
=====================================  ==================  ==================

The worst setup paths run from scan inputs to the SI pins of the chains' first
flops and to the tiles' scan inputs, which the functional constraints time
against the core clock, and from the boundary registers to the tiles' window
inputs. Their loads grew several times between placement and global routing:
the QN net of ``u_boundary.g_column[3].u_column.data_q[279]``, which feeds an
inverter and the next flop's SI, went from 8.0 to 53.2 fF. The spine is used
at 60 to 90% after the global route, and the router lengthened many nets to
keep within its capacity. Placement estimates do not see that, so the clock
tree stage's repair left the nets unbuffered. The fix needs either repair on
global-route parasitics at a cost the flow can bear, or a spine that is less
crowded. Neither was tried in this pass.

8. Global route settings tried
==============================

The detailed route of the third run was stopped in its first iteration,
which had reached 40% with 6,609 violations after 12 minutes, because it
could not end before the end of the pass and its timing on global routes was
far from met. Three global routes of the clock tree database were run
instead, each with one change from the route stage, to see whether routing
settings alone shorten the lengthened nets. Each was judged in func mode on
global-route parasitics, with the tile views from before the fix of the tile
sign-off record, as the route stage had them.

=============================  ============  ============  ============  ============
Figure                         Route stage   Adjustment    Critical      CUGR
                                             0.2           nets first    router
=============================  ============  ============  ============  ============
Total overflow                 747           318           1,207         75,691
Wirelength, m                  2.047         1.974         2.052         2.104
Setup WNS, SS, ps              -680.9        -880.9        -633.6        -605.3
Setup TNS, SS, ps              not taken     -40,533       -39,705       -72,360
Hold WNS, FF, ps               -99.4         -68.3         -42.5         -37.9
Slew violations, SS            1,559         1,064         1,610         1,432
Capacitance violations, SS     7             2             6             30
Run time                       26 min        11 min        21 min        2 min
=============================  ============  ============  ============  ============

The critical-nets column ran ``global_route -critical_nets_percentage 30
-resistance_aware``, and the CUGR column ``global_route -use_cugr``. A 0.2
adjustment on M2 to M6 cut the overflow to 318 and a third of the slew
violations, but no setting brought the slew violations near the 176 that
placement estimates show, so the long nets need buffers placed on global
routes. That is left to the next pass, with the top's clock tree stage run
again on the corrected tile views.

9. Open
=======

The items below are open after this pass, each listed in
``signoff/pending`` where it is a target.

- The top is not routed in detail, and no sign-off run, flat timing, static
  IR, final shift simulation or hand-off view of the top exists.
- Buffering of the nets that global routing lengthens, at a cost the route
  stage can bear, and the top's global route without overflow.
- The top's clock tree plan: trunk, buffer sizes and target latency. The
  tree was built as in run top-route, with 803.7 ps to the latest top core
  register and 523.3 ps to the clock pin of tile 6 at SS.
- The clock tree stage of the top again, on the tile views timed with wires.
- The post-route ECO of ``flow/eco.tcl`` reroutes every net. It is not yet a
  stage of the flow.
- The tile's placed abstract and its final views write the same files. A
  change to the view script reran the abstract stage, which overwrote the
  final views, and they were written again by hand. The two need names of
  their own.
- The proof for the false paths between shift clocks is
  ``scripts/scan_description.tcl``, which fails on an SI fed from another
  group. It ran on the tile and on test copies of the top, not on a final top.

10. Clock tree on the corrected tile views
==========================================

The top's clock tree stage ran again, in 690 s, on the tile views written with
wires (commit d8fc24a), from the same stitched database. Its figures are set
against the first run of this pass below.

=================================  ==============  ==============
Figure                             Old views       New views
=================================  ==============  ==============
Setup WNS after repair, SS         +5.6 ps         +5.1 ps
Hold buffers, func                 2,543           2,676
Hold buffers, shift                1,463           1,510
Latest top core register, SS       803.7 ps        914.2 ps
Tile clock pin named, SS           523.3 ps        558.6 ps
=================================  ==============  ==============

The tree builder balances the top's registers against each tile's clock pin
plus the tile's own insertion delay, which the new views give about 60 ps
longer, so the top's core registers are now reached after more than a clock
period. A plan of the top's trunk that shortens the tiles' branches is the
first item of the next pass.

Its global route by the route stage, in 19 min 49 s, ended with 824
overflowed edges and 2,055,353 um of wire. On global-route parasitics setup
was -739.9 ps at SS and hold -90.0 ps at FF in func mode, against -680.9 and
-99.4 ps on the old views. The detailed route that followed was stopped at
the end of the pass.
