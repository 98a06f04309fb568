..
   ----------------------------------------------------------------------
   top-first-route.rst
   Record of the top's first detailed route
   ----------------------------------------------------------------------

==========================================
Run record: the top's first detailed route
==========================================

1. Run
======

The top had reached global route three times without a detailed route, so
no class that only a routed layout shows had been seen (design review, case
D1). The first detailed route was therefore started on the newest global
route in the build folder, that of run top-trunk B, whatever its timing:
253 overflowed edges, func setup -176.3 ps and shift hold -29.8 ps on
global-route parasitics. The stage ``flow/route_detail.tcl`` of commit
b394e53 ran at eight threads with up to 64 rounds, beside the runs of record
top-one-trunk at six threads.

2. Detailed route
=================

The router's rounds are listed below with their violations at the end of
each round and their time.

=====  ==========  ===========
Round  Time        Violations
=====  ==========  ===========
0      76.5 min    22,378
1      98.2 min    2,513
2      35.7 min    1,521
3      15.8 min    126
4      5.5 min     56
5      9.3 min     35
6      9.7 min     35
=====  ==========  ===========

The violations left after round 2 are listed below by type and layer, from
the router's own summary.

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0     20      0    160      0      3      0      5      0
   EOL                  0     84     22      0      4      0      0      0      0      0      0
   Metal Spacing        3     82    186      0      7      0      0      0      1      0      0
   Recheck              2    123    107      0     17      0      0      0      0      0      0
   Short                0     87     40      0     16      0      7      0     30      0      1
   eolKeepOut           0    420     68      0     23      0      3      0      0      0      0

The first round left 22,378 violations, most of them end of line
keep-outs, shorts and spacing on M2 and M3, where the spine's cells take
their pin access. Rounds 5 and 6 each left the 35 listed below, 21 of them
shorts on M6. Peak memory was 32.7 GB.

.. code-block:: text

   Viol/Layer          M2     M3     M4     M5     M6     M7
   Metal Spacing        2      2      0      0      0      0
   Short                3      2      2      2     21      1

3. Result
=========

The route was stopped during round 7, four hours and twenty minutes after it
started, because it held at 35 violations and its 64 rounds would have run
far past the session. The stage saves its database only at its end, so
nothing of this route was kept: no routed database, DRC report, GDS or
sign-off run exists. The stage now caps the router at eight rounds, so that
it ends and saves its database, and the violations left go to the burn-down
on that database. The next route should be made on a global route without
overflow, such as that of run top-one-trunk T3, at every free thread.

4. What failed or went unchecked
================================

- No class that only a routed layout shows was judged: DRC by the sign-off
  deck, antennas, pin access at the tile pins, LVS against the tile
  abstracts, equivalence with the clock tree's copies, static IR at full
  load and at shift power, flat timing and the shift simulation of the
  final netlist all wait for a saved route.
- Where the 21 M6 shorts lie was not found, since the router's DRC report
  is written only at the end of the stage.
- The route shared the machine with the runs of record top-one-trunk, so
  its round times are not those of a route alone.
