..
   ----------------------------------------------------------------------
   top-closure-route.rst
   Record of the top's closure route and its sign-off run
   ----------------------------------------------------------------------

==============================================================
Run record: the top's closure route and its sign-off (run R1)
==============================================================

1. Cause
========

Run E8's global route met the gate for the closure route on overflow and
setup, with hold and slew left to the ECO on the routed database (record
top-closure-gate, section 18). Run R1 is the detailed route of that
database with the committed route stage, its final layout and GDS, and a
sign-off run on them. The tile was signed off again on the same build,
since the top's levels check needs a passing tile run on the tile's
current GDS.

2. Tile sign-off on this build
==============================

The tile's final layout was rebuilt from synthesis in run E7 on a new
machine. Its sign-off ran again on that build with ``signoff run
signoff/hnf_tile.toml -j 3``, beside the top's detailed route, in 51 min,
and gave SIGNOFF PASS with 28 checks passed. Its record check passed 18 of
18 figures within 2% of the figures on record.

.. code-block:: text

   SIGNOFF PASS hnf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.01723 hold_slack_ns=0.001342 ... power_mw=7.7858 ...

3. Run R1, the closure route
============================

The route stage (``flow/route_detail.tcl``, at most eight rounds) ran on
run E8's saved global route at 12 threads. The tile's sign-off at 3 jobs
ran beside it from minute 26 to minute 77. The stage
took 9,828 s, of which the detailed route took 9,755 s, and it peaked at
40.3 GB. The rounds are listed below against run routed S1.

=====  ==========  ============  ==========  ============
Round  Run R1      Violations    Run S1      Violations
=====  ==========  ============  ==========  ============
0      57.2 min    22,804        48.2 min    21,533
1      70.7 min    2,306         72.3 min    2,470
2      17.6 min    1,234         20.3 min    1,414
3      7.9 min     42            9.8 min     71
4      2.6 min     3             5.6 min     5
5      0.0 min     3             0.1 min     5
6      1.7 min     0             1.5 min     4
=====  ==========  ============  ==========  ============

Run R1 ended with no violation after round 6, where run S1 kept four M6
shorts at tile 1's east edge after nine rounds. Since run E1 no cell stands
outside the spine (record top-closure-gate), which removed the repair
buffers in the channel beside those shorts. The antenna check of the
stage found no violation. The wires are listed below from the router's
report.

.. code-block:: text

   Total wire length = 2001641 um.
   Total wire length on LAYER M2 = 324823 um.
   Total wire length on LAYER M3 = 565212 um.
   Total wire length on LAYER M4 = 557369 um.
   Total wire length on LAYER M5 = 296953 um.
   Total wire length on LAYER M6 = 149817 um.
   Total number of vias = 781490.
   route_detail: detailed route in 9755 s
   [INFO ANT-0001] Found 0 pin violations.

The round-0 probe of the previous record, which had not left round 0 after
1 h 52 min, ran beside other work. Here round 0 took 57.2 min, 9 min more
than in run S1, with the tile's sign-off beside it for half of that time.
The later rounds took as long as run S1's or less. What the un-halved M7
costs the detailed router alone was not measured.

The final stage script was run by hand on the routed database
(``HNF_FINAL_SOURCE=routed``), with 264,904 fill cells, and the GDS was
streamed by ``flow/gds.sh``. Since the final stage of the flow now starts
from the ECO stage's database, this final layout carries no stage stamp.
The layout is shown below.

.. image:: top-closure-route-r1.png

The telemetry band crosses tiles 2 to 5 straight on M7, and no net runs
down the channels.

4. Timing of the routed top before the ECO
==========================================

The ECO stage's first session timed the routed database on its own
extraction in func mode. The figures are listed below.

=======  ==========  ==========  =============  ==============
Corner   Hold        Setup       Hold misses    Setup misses
=======  ==========  ==========  =============  ==============
SS       -8.74 ps    -28.28 ps   18             19
FF       -21.53 ps   +199.49 ps  145            0
=======  ==========  ==========  =============  ==============

The worst setup paths end at telemetry middle registers 388 to 504 and at
``telem_out[250]``. The worst hold misses at FF are the ring-clock paths
into the tiles' ``scan_in`` pins of tiles 0, 1, 4 and 5 (-21.5 ps at
``u_tile0/scan_in[2]``), then telemetry middle registers 76 to 255. Hold at
SS misses on ``rx_empty`` and ``rx_data`` inputs into the boundary
registers and on telemetry middle registers.

5. The ECO stage
================

The post-route ECO (``flow/eco.tcl``) is now a stage of the flow,
``tufa_hnf-eco``, between the detailed route and the final stage, and the
final stage of the top starts from its database (commit c486b9b). The tile
keeps its final stage on the routed database. The tile's final layout and
views came out byte-identical under the changed final script, first in a
copy of the build folder, then in place, so the top's stages stayed
current.

On run R1, the func session repaired 79 slew nets with 121 buffers, met
setup by swapping 19 cells to a faster threshold voltage (WNS +0.105 ps),
and added 111 hold buffers, which took hold from -21.5 ps to -8.7 ps,
short of its 2 ps margin (RSZ-0064). Its 256 new or resized cells were
legalised and 465 nets got new guides in 250 s. The detailed route of the
changed nets then started with a pass over the whole top, which reached
10% in 5 min 56 s at 8 threads and 26.9 GB. Beside the sign-off run the
machine had under 2 GB free, so the ECO was stopped and the sign-off run
kept. At that rate each routing pass over the top takes about an hour, and
the stage, with a func and a shift session, about two and a half hours.

6. Sign-off of run R1
=====================

``signoff run signoff/tufa_hnf.toml -j 6`` ran on run R1's final layout
without ``--record``. The run took 98 min and gave SIGNOFF FAIL with 21 checks passed. Four of
the six failed checks failed only on pending rows under which nothing
failed any more. The verdicts are listed below.

============  =======  ===========================================================
Check         Verdict  Reason
============  =======  ===========================================================
routing       fail     nothing fails under its pending row; the route is clean
lvs           fail     nothing fails under its pending row; LVS passes
ir            fail     nothing fails under its pending row; 1.04% VDD, 1.06% VSS
macros        fail     nothing fails under its pending row
constrained   fail     nothing fails under its pending row
record        fail     7 of 18 figures differ from run routed S1's record, since
                       this run was not recorded
slack         open     setup, hold, as listed below
clocks        open     clock slew at TT and the phase counter in shift
electrical    open     slew at SS, TT and FF
drc           pass     the kit's deck finds nothing in the GDS (260 windows)
levels        pass     the tile's run on this build passes
other         pass     lock, size, design, structure, placement, grid, crossings,
                       equiv, bench, coverage, parasitics, corners, power, rtl,
                       gatesim, mutants, exceptions, sdc, goals
============  =======  ===========================================================

.. code-block:: text

   figures: ... synth_cells=43599 ... cell_area_um2=11124 wire_length_um=2.0016e+06 power_mw=172.76
            period_ns=0.889 setup_slack_ns=-0.029534 hold_slack_ns=-0.020759 timed_endpoints=1.2258e+05 ...
   SIGNOFF FAIL tufa_hnf (not signed off): 21 passed; failed: macros, routing, ir, lvs, constrained,
            record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The main figures are set against run routed S1 below.

=========================  ==============  ==============
Figure                     Run S1          Run R1
=========================  ==============  ==============
Setup, worst mode          -192.8 ps       -29.5 ps
Hold, worst mode           -32.6 ps        -20.8 ps
Slew pins over, SS         1,081           266
Routing violations         4 M6 shorts     0
LVS                        one short       pass
Static IR, VDD / VSS       4.13% / 4.62%   1.04% / 1.06%
Top cell area              9,093.6 um2     11,124 um2
Power                      156.5 mW        172.8 mW
=========================  ==============  ==============

The slack misses are listed below by mode and corner.

=========================  ===========  ========  =====================================================
Check                      Slack        Misses    Worst endpoint
=========================  ===========  ========  =====================================================
setup, func and capture    -29.5 ps     24        ``telem_in[440]`` to ``u_telemetry.middle_q[440]``
output setup, func, SS     -19.3 ps     1         ``telem_out[250]``
hold, func, SS             -9.8 ps      21        ``rx_empty[24]`` to ``u_boundary.in_empty_q[24]``
hold, func, TT             -7.0 ps      38        ``telem_in[225]`` to ``u_telemetry.middle_q[225]``
hold, func, FF             -20.8 ps     151       ``scan_in[2]`` to ``u_tile0/scan_in[2]``
hold, shift, SS            -0.5 ps      2         ``u_tile3/rw_data[102]`` to ``lane_data[102]``
hold, shift, TT            -0.8 ps      1         ``u_tile3/rw_data[15]`` to ``lane_data[15]``
=========================  ===========  ========  =====================================================

Capture mode reads as func. Shift setup passes. Slew fails on 266 pins at
SS in every mode, the worst at 422.9 ps on
``u_boundary.extended_data[647]``, and on 19 pins at TT and 40 at FF, all
of them boundary column 3 scan enable pins at up to 332.8 ps. Run E8's
global routes had 9 pins over the limit. The detailed route lengthened the
wires that repair had sized on global routes, which is the work the ECO
stage's repair_design does (79 nets on the ECO's own extraction).

The clocks check passes every functional port group, but 75 clock pins
exceed the 60 ps clock slew limit at TT, the worst at 132.7 ps on
``u_top_registers.max_length[4]``, and in shift mode the phase counter is
clocked 105.3 ps after the mean of ``test_clk``'s port registers at SS
(49.4 ps at FF, against 41.7 ps). The constrained check passes, and its
pending row was removed.

Static IR passes at 1.04% on VDD and 1.06% on VSS against 1.6% (run
routed S1: 4.13% and 4.62%). LVS passes, where run S1 had one short. The
macros check passes, with the tile's abstract covering its whole outline.
The pending rows of IR, LVS and macros failed only because nothing failed
under them, and were removed.

7. Own checks on run R1
=======================

The own checks of the final databases and of the sign-off run were run on
run R1's layout and sign-off folder. Their results are listed below.

=======================  =======  ==================================================================
Check                    Result   Figures
=======================  =======  ==================================================================
Scan port paths          pass     232 ports traced, no failure
Floorplan                pass     scan pins, fences, scan flops, SLVT share 1.7%
Hold buffer area         pass     top 4.75%, tile 6.77%, under 8%
SLVT share               pass     top 2.63%, tile 7.44%
Scan groups              pass     chains 13 11 10 10, balance 3.83%, group shares 24.4 to 26.3%
Leaf gates               fail     two latches drive a repair buffer ahead of their AND gate
Flat timing              fail     func setup -53.5 ps and hold -39.9 ps at SS, hold -36.1 ps at FF,
                                  shift hold -12.2 ps, 12 net drivers without parasitics
Clock skew               fail     core registers 584.4 / 618.2 / 676.1 ps at SS, skew 91.7 ps
                                  against 44.4 ps
=======================  =======  ==================================================================

The clock skew check places every functional port group within 34.7 ps of
the mean at SS. The rx registers lie 21.7 ps and the telem_in registers
17.8 ps before the mean, and one ``scan_out`` register 51.8 ps from it. The
tile clock pins arrive at 375.2 to 436.5 ps at SS.

The worst setup path of sign-off enters at ``telem_in[440]``. Behind the
port buffer, a hold buffer HB4xp67 drives the long wire to the register
and takes 169.8 ps at a 166 ps slew. Which stage inserted that buffer was
not traced.

8. What failed or went unchecked
================================

- The ECO stage did not run to its end on run R1, so no ECO database,
  final layout from the flow's own final stage, or sign-off of a repaired
  top exists. Each routing pass of the ECO covers the whole top, at about
  an hour and 27 to 32 GB a pass.
- Setup misses by 29.5 ps, hold by 20.8 ps, and 266 pins exceed the slew
  limit at SS on run R1's layout, all left to the ECO.
- Hold at SS on the ``rx_empty`` inputs and the telemetry middle registers
  stayed at -8.7 ps after the ECO's func repair. Hold at the slow corner
  with setup met in the same registers points at clock skew between the
  port registers and their launch, which was not traced.
- The own leaf gate check fails on run R1's layout: two leaf gate latches
  drive a repair buffer between latch and AND gate, the first
  ``g_group[0].g_registers.u_core_gate.u_latch`` into ``place35195``.
- The final layout of run R1 was made by hand from the committed final
  script. Its stage stamp is absent, and the flow's final stage will
  replace it from the ECO's database.
- The own shift IR, grid drop and reset checks and the final shift
  simulation of the top were not run on run R1.
