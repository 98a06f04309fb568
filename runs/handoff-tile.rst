..
   ----------------------------------------------------------------------
   handoff-tile.rst
   Record of the tile's hand-off views
   ----------------------------------------------------------------------

===============================
Run record: tile hand-off views
===============================

1. Run
======

``make handoff-views HANDOFF_LEVELS=hnf_tile THREADS=4`` built the tile's
views from build C of the tile sign-off record, at commit d8fc24a, after the
tile's sign-off run of the same layout. The top has no final layout, so its
views were not built, and ``make handoff`` for both levels was not run.

2. Checks made while building
=============================

Each written SDC was read back alone and gave the worst slack listed below.

.. code-block:: text

   hnf_tile_func.sdc reads back alone, setup 7.079 ps at SS, hold 5.109 ps at FF
   hnf_tile_shift.sdc reads back alone, setup 687.576 ps at SS, hold 5.109 ps at FF
   hnf_tile_capture.sdc reads back alone, setup 7.079 ps at SS, hold 5.109 ps at FF
   hnf_tile  stitched order               8 chains as in scan_chains.txt   PASS
   hnf_tile  full load  VDD drop 2.94 mV, 0.420%
   hnf_tile  full load  VSS drop 2.75 mV, 0.390%

The func setup slack of the written SDC is 2.6 ps below sign-off's 9.7 ps.
The written SDC serves all three corners, so its port budgets count from one
reference register, while sign-off picks one a corner. Shift hold reads as in
func, because OpenSTA passes no edge through the clock gates with scan enable
held, which section 2 of the integration notes describes.

3. Views
========

The views and the first 16 digits of their SHA-256 sums are listed below, as
``build/handoff/MANIFEST.txt`` gave them. The SPEF files carry the date of
extraction and change their sums on every run.

=====================================  ============  ================
View                                   Bytes         SHA-256, first 16
=====================================  ============  ================
``hnf_tile/hnf_tile.gds``                  28279782  7f7873cad01d55d6
``hnf_tile/hnf_tile.lef``                    177280  10b9053651c28fb7
``hnf_tile/hnf_tile.v``                     3782320  114facb3ca74fec1
``hnf_tile/hnf_tile_FF.lib``                 934990  dcfe6bd801ec2b05
``hnf_tile/hnf_tile_FF.spef``              32137691  4627e31de783e2dd
``hnf_tile/hnf_tile_SS.lib``                 937235  0982102f6c445b32
``hnf_tile/hnf_tile_SS.spef``              32137691  71fbaceaccff7913
``hnf_tile/hnf_tile_TT.lib``                 935507  bcacfc7238f9bda4
``hnf_tile/hnf_tile_TT.spef``              32137691  12947f50651a9e57
``hnf_tile/hnf_tile_capture.sdc``            467243  c29811667c6fae78
``hnf_tile/hnf_tile_func.sdc``               467237  c1a1f706d28e501a
``hnf_tile/hnf_tile_ir_full.png``           1638341  8067db88821ed925
``hnf_tile/hnf_tile_ir_shift.png``          1628539  493d21d14a6349dd
``hnf_tile/hnf_tile_power.v``               5098732  5e6ffbde896739f4
``hnf_tile/hnf_tile_scan_chains.txt``        296228  daf188aca9a1a194
``hnf_tile/hnf_tile_shift.sdc``              463612  42e711db282acc7c
=====================================  ============  ================

The IR maps of both workloads are ``hnf_tile_ir_full.png`` and
``hnf_tile_ir_shift.png`` in this folder, scaled down.
