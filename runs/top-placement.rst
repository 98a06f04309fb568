..
   ----------------------------------------------------------------------
   top-placement.rst
   Record of the first synthesis and placement of the top
   ----------------------------------------------------------------------

==============================
Run record: top placement
==============================

1. Run
======

The top ``tufa_hnf`` was synthesized from the RTL of commit 259f34e, with the
eight tiles as black boxes timed by the Liberty views of the placed tile, and
placed with the flow of commit e92181a by ``make -f flow/flow.mk tufa_hnf-report``
with eight threads. Synthesis took about 110 s, placement about 820 s and the
report about 450 s. Timing is at the SS corner with 5% derates, ideal clocks
and estimated wires.

2. Size
=======

Synthesis gave the figures below for the top's own logic.

.. code-block:: text

   cells            38736
   flops            13333
   clock_gates      8
   cell_area_um2    5782.5
   slvt_share_pct   6.52

The plan estimated 19,000 cells for the top's own logic, and the top holds
about twice that. The register stages of the input, boundary, column,
write-back, transport, compaction and output account for most of the 13,333
flops, together with the telemetry pipe (1,024 flops) and the two 384-bit wrap
registers that carry tile 5 to 7 lanes into the next beat. The synthesized
count stays under the size check's bar of 1.5 times the 38,000 planned cells
of the limits.

3. Placement
============

The die is 476.39 x 218.70 um, with the eight tiles in four columns, the
north row mirrored, 8.08 um channels and a 100.19 um spine. The figures of the
placed top are listed below.

==========================  ===============
Figure                      Value
==========================  ===============
Placed cells, taps aside    47,604
Utilization, tiles counted  52.8%
SLVT share                  3.5%
Setup WNS, func             +65.3 ps
Setup TNS, func             0 ps
Setup WNS, capture          +65.3 ps
Setup WNS, shift            +300.2 ps
Hold WNS, SS / FF           +25.4 / +6.6 ps
Global route overflow       76,750
==========================  ===============

The worst setup path is the core reset tree, which crosses the die through
buffers and an AND3 with a 215 ps slew before it reaches the discard counter
of boundary detection. The next paths run from the east-end expected-length
register into the compaction unit (+82.5 ps) and from ``rx_data`` into the
input registers (+107 ps).

.. code-block:: text

   Startpoint: core_rst_n[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_boundary.count_discarded[1]$_SDFF_PN0_
                              65.3   slack (MET)

4. Congestion
=============

Global routing inside routability-driven placement ended with 76,750
overflowed edges after five rip-up rounds, mostly on M2, M3 and M4, at the
east end beside the window edges of tiles 6 and 7 and under the tile rows
near the north and south telemetry pins. Review finding S9 is therefore not
yet covered. The top congestion record follows the diagnosis and the fix.

There were also 28 maximum-slew violations, up to 1.4 ns, on buffers behind one
TIELO cell that drives 41 loads.

5. Not run
==========

Scan chains are not stitched, and the clock tree, hold repair, routing and IR
analysis were not run.
