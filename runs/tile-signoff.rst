..
   ----------------------------------------------------------------------
   tile-signoff.rst
   Record of the tile's first routing and sign-off runs
   ----------------------------------------------------------------------

================================
Run record: tile sign-off
================================

1. Runs
=======

The tile ``hnf_tile`` was taken from placement to GDS by the new stages of
``flow/flow.mk`` (stitch, clock tree, hold, route, final, GDS and views) at
eight threads, and signed off whole by ``signoff run signoff/hnf_tile.toml``
at five cores. Two builds were made. Build A is the flow of commit d358821
with the fill and GDS fixes of commit 36f2ced. Build B adds the shift hold
repair of commit ca5110f and was signed off with ``--record``. Detailed routing
took 2,035 s in build B, of which 28.5 minutes were in the detailed router.

2. Clock tree and hold
======================

The first clock tree run repaired hold in the flow's own constraints, which
time the SI pin of every scan flop on the functional clocks, and inserted
2,437 hold buffers, 7.1% of the cell area. Most were on chain hops between
clock branches, because the chains were stitched by location alone and each
hop then crossed between branches of the tree. Chains now take the ring
flops first and then the flops of each clock net in turn, and hold is
repaired in the func and shift modes, each in a session of its own. Build A
inserted 911 hold buffers at the clock tree (2.6% of the cell area) and 67
more after global routing.

A session that read the shift constraints after the func constraints
crashed in OpenSTA (ORD-2018), because the shift clock replaced the clock of
an input delay with a reference pin. Each mode's hold repair therefore runs
in an openroad session of its own.

3. Sign-off of build A
======================

Build A passed 24 checks, DRC and LVS among them, and failed three. The
failures are listed below.

.. code-block:: text

   FAIL  crossings    2 of 4 items passed
         fail unlisted/func: 795 crossings with no [[crossing]] entry:
         u_registers.dscp_shadow[1][3] (ring_clk) to u_registers.dscp_map[9] (core_clk) ...
   FAIL  slack        42 of 45 items passed
         fail hold/shift/SS: -0.062229 ns (at least 0),
         u_registers.u_ring_reset.reset_age[0]$_SDFF_PN1_/QN to
         u_registers.snapshot[332]$_SDFF_PN0_/SI; 413 of 11011 endpoints miss
   ERROR record       runs/signoff.csv has no row for hnf_tile

The tile has no synchronizer of its own. The shadow-to-active copies and the
snapshot read are qualified by strobes that the top synchronizes and sends to
every tile, so they are listed as scheme ``other`` with that reason, and
``--only crossings`` then passed.

The shift hold misses were at gated registers. OpenSTA passes no edge through
a clock gate whose SE pin is held high, so in the flow's shift session the
3,341 registers behind the tile's gates had no clock, and hold repair there
found only 4 endpoints. Sign-off times them. In shift the tile's two clock
ports carry the same clock, and the ring tree reaches its registers about
90 ps before the gated core registers, so the unconditioned D checks of the
shadow-to-active copies and the chain hops from ring to core flops missed
hold by up to 62 ps at SS. The shift repair now frees scan enable, so that the
gates pass the shift clock, and repairs both the SI and the D checks, as
sign-off times them. In build B it found 418 endpoints and inserted 503
buffers.

4. Results
==========

Build B passed 25 checks and failed one, slack, on two endpoints. The
failure is given below.

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 746 s
         fail hold/shift/FF: -0.000458 ns (at least 0),
         u_registers.dscp_shadow[62][3]$_SDFFCE_PN1P_/QN to
         u_registers.dscp_map[375]$_SDFF_PN1_/D; 2 of 11011 endpoints miss
   SIGNOFF FAIL hnf_tile (not signed off): 25 passed; failed: slack

The figures of both builds are given below, from the sign-off reports, with
the own checks of ``make own-checks`` on build B's database.

===============================  ================  ================
Figure                           Build A           Build B
===============================  ================  ================
Setup WNS, func and capture, SS  +36.2 ps          +36.9 ps
Setup WNS, shift, SS             +682.8 ps         +682.4 ps
Hold WNS, func, FF               +1.7 ps           +3.1 ps
Hold WNS, shift, FF              -40.8 ps          -0.46 ps
Hold WNS, shift, SS              -62.2 ps          +16.6 ps
Shift hold endpoints missed      413               2
Router violations                0                 0
DRC violations                   0                 0
LVS                              pass              pass
Static IR, full load             0.40%             0.40%
Power, workload                  7.74 mW           7.74 mW
Placed cells                     22,691            23,254
Cell area                        3,601 um2         3,658 um2
Utilization                      63.8%             64.8%
Hold buffers, share of area      2.78%             4.31%
SLVT share                       7.94%             7.74%
Wire length                      110,126 um        110,604 um
Clock latency, core, SS          246 ps            247 ps
Clock skew                       111.6 ps          112.8 ps
Mutants, all and control         26 and 18 of 30   26 and 18 of 30
                                 and 20            and 20
Lines and branches covered       100% and 100%     100% and 100%
===============================  ================  ================

Build B's figures are in ``runs/signoff.csv``. The clock skew that sign-off
gives is that of shift mode, where the ring tree is about 90 ps earlier than
the gated core registers. In func mode the core clock's skew at SS is
35.5 ps (``scripts/clock_skew.tcl`` on build A). Static IR at shift power is
0.41% on VDD and 0.44% on VSS (``scripts/ir_shift.tcl`` on build A).

5. Build C
==========

Build C was made by the flow of commit 0f9fae2 from build B's placement. Its
chains were stitched again in lanes, and the shift hold session of its clock
tree stage kept 12 ps of margin in place of 6, which is the fix for build B's
two misses. The route stage's detailed route ended with no violation. The
route stage's log was overwritten when the stage was started again by
mistake, and the database of the first, complete run was kept, after every
signal net was found routed in it. ``signoff run signoff/hnf_tile.toml -j 4
--record`` on build C ended as given below.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1191 s
   PASS  mutants      2 of 2 items passed, 2296 s
   PASS  drc          3 of 3 items passed, 2938 s
   SIGNOFF PASS hnf_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

The figures of builds B and C are compared below, from the sign-off reports
and the own checks.

===============================  ================  ================
Figure                           Build B           Build C
===============================  ================  ================
Setup WNS, func and capture, SS  +36.9 ps          +9.7 ps
Setup WNS, shift, SS             +682.4 ps         +677.3 ps
Hold WNS, func, FF               +3.1 ps           +5.1 ps
Hold WNS, shift, FF              -0.46 ps          +1.7 ps
Router violations                0                 0
DRC violations                   0                 0
LVS                              pass              pass
Static IR, full load             0.40%             0.42%
Power, workload                  7.74 mW           7.81 mW
Placed cells                     23,254            24,215
Cell area                        3,658 um2         3,757 um2
Utilization                      64.8%             66.5%
Hold buffers, share of area      4.31%             6.80%
SLVT share                       7.74%             7.44%
Clock latency, core, SS          247 ps            251 ps
Clock skew                       112.8 ps          121.5 ps
Mutants, all and control         26 and 18 of 30   28 and 18 of 30
                                 and 20            and 20
Shift simulation, final netlist  pass              pass, 8 x 688
===============================  ================  ================

The wider shift hold margin cost 961 placed cells, most of them hold buffers,
and 27 ps of func setup slack at SS, which remains positive. The mutant
figure includes the bench's new checks, and the two survivors are listed
with their reasons in the top closure record.

6. Views
========

No check of the tile is open. The tile's Liberty views written from build C
by ``flow/hnf_tile/timing_view.tcl`` were timed without wire parasitics,
because parasitic extraction alone annotates nothing in OpenSTA. A session
that repeated the script's steps on build C found 24,790 drivers without
wires. The script now writes the extracted wires to a SPEF and reads it back
before the model is written. The views were written again from build C, and
two arcs of port ``rw_data[0]`` and ``win_data[0]`` changed as listed below.

=====================================  ==========  ==========  ==========  ==========
Arc, first table entry                 SS before   SS after    FF before   FF after
=====================================  ==========  ==========  ==========  ==========
``clk`` to ``rw_data[0]``, rise        251.5 ps    313.8 ps    140.6 ps    186.6 ps
Hold of ``win_data[0]`` on ``clk``     57.0 ps     100.3 ps    41.9 ps     80.5 ps
=====================================  ==========  ==========  ==========  ==========

The top of the top closure record was placed, stitched and given its clock
trees against the views from before the fix, so its tree and hold repair at
the tile ports rest on clock-to-output times 46 to 62 ps short and hold
requirements 38 to 43 ps short. Its clock tree stage runs again on the new
views.

7. Build D
==========

Build D was made from the tile's stitched database of the committed RTL by
the flow of commit 40820ad, whose hold repair reads the port budgets on
estimated wires and keeps its delay cells off the input port nets, and
whose route stage reads its constraints on global-route wires. The clock
tree stage took 257 s and the route stage 2,649 s, beside the top's
placement at 12 threads. Hold repair inserted 912 buffers in func and
1,578 in shift at the clock tree, against 912 and 1,566 in the last build,
so the tile's reference register did not move. ``signoff run
signoff/hnf_tile.toml --record -j 3`` took 47 min and ended as given
below.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 575 s
   PASS  clocks       21 of 21 items passed, 1583 s
   PASS  drc          3 of 3 items passed, 2651 s
   PASS  mutants      2 of 2 items passed, 2805 s
   SIGNOFF PASS hnf_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

Its figures from the sign-off report are listed below against build C.

===============================  ================  ================
Figure                           Build C           Build D
===============================  ================  ================
Setup WNS, func and capture, SS  +9.7 ps           +17.2 ps
Hold WNS, func, FF               +5.1 ps           +5.2 ps
Hold WNS, shift, FF              +1.7 ps           +1.3 ps
Cell area                        3,757 um2         3,755 um2
Power, workload                  7.81 mW           7.79 mW
===============================  ================  ================

The own checks of the tile (shift simulation of the final netlist, reset
check, floorplan check) were not run again on build D.

