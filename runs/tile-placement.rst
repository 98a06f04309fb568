..
   ----------------------------------------------------------------------
   tile-placement.rst
   Record of the first synthesis and placement of the tile
   ----------------------------------------------------------------------

===============================
Run record: tile placement
===============================

1. Run
======

The tile ``hnf_tile`` was synthesized from the RTL of commit 259f34e and placed
with the flow of commit e92181a, by ``make -f flow/flow.mk hnf_tile-report``
with eight threads. Synthesis took about 100 s and placement about 150 s.
Timing is at the SS corner with 5% derates, 26.7 ps setup uncertainty, ideal
clocks and wires estimated from placement. Hold is before the clock tree and
without hold repair.

2. Size and the window
======================

Synthesis gave the figures below.

.. code-block:: text

   cells            19592
   flops            5504
   clock_gates      9
   cell_area_um2    2834.4
   slvt_share_pct   14.29

The plan estimated 22,000 cells with about 4,450 flops. The tile has 11% fewer
cells but 24% more flops, because the six register stages of the 64-byte
window alone hold 3,072 flops and the configuration with its shadow, active
and snapshot copies holds 1,671. Its placed cell area of 3,297 um2 is within
3% of the plan's area estimate of about 3,380 um2, which was the basis of the
110 x 55 um outline. A 72-byte window would raise the count toward 22,000 by
adding a fifth lane, but it would also add about 20% of area and 128 window
ports each way for no function, since the full-load header ends at byte 58.
``WINDOW_BYTES`` therefore stays at 64, and the planned tile size is corrected
to about 20,000 cells and 5,500 flops.

3. Placement
============

The outline was sized from the synthesized area for 57% utilization at 2:1.
The figures of the placed tile are listed below.

==========================  ===============
Figure                      Value
==========================  ===============
Outline                     107.84 x 54.27 um
Placed cells, taps aside    20,354
Utilization                 58.5%
SLVT share                  11.0%
Setup WNS, func             +193.7 ps
Setup TNS, func             0 ps
Setup WNS, capture          +193.7 ps
Setup WNS, shift            +842.9 ps
Hold WNS, SS / FF           +11.1 / -0.4 ps
Global route overflow       0
==========================  ===============

The worst setup paths run from the last window register through the inverter
that every ASAP7 scan flop needs behind its QN output to the ``rw_`` ports,
whose budget leaves the tile 40% of the period. The worst path between
registers, from ``eop_4`` to the checksum sum register, arrives at 610 ps and
has about 223 ps of slack.

.. code-block:: text

   Startpoint: lane_9[6]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: rw_data[6] (output port clocked by core_clk)
                     -533.4  328.9   output external delay
                              194.0   slack (MET)

The hold miss of 0.4 ps at the FF corner is on input ports before any hold
repair, which the clock tree stage adds.

4. Layout
=========

The placed tile is shown in ``hnf_tile_placed.png``, with the window ports on
the long edge that faces the spine and the ring, scan, clock and reset pins on
the west edge.

5. Not run
==========

Scan chains are not stitched (each SI is tied to its own flop's QN), and the
clock tree, hold repair, routing and IR analysis were not run.
