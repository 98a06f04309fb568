..
   ----------------------------------------------------------------------
   top-congestion.rst
   Record of the top's routing congestion, cause and fix
   ----------------------------------------------------------------------

==============================
Run record: top congestion
==============================

1. Runs
=======

Two placed databases of the top were routed by the new global route stage
``tufa_hnf-groute`` (script ``flow/global_route.tcl``) with five rip-up
rounds. The first database is the one of the top placement record, routed
with a 0.3 adjustment on M2 to M7, the settings of its own report. The second
was placed by the flow of this record, committed as e0d493e, through ``make -f flow/flow.mk tufa_hnf-place`` at eight threads
in 951 s. Its final global route, with the settings of section 3, took 200 s
and was run by the stage's command outside make, because the stage's script
and round count changed after placement. Timing is at the SS corner with
ideal clocks, estimated wires at placement and global-route wires at global
route.

2. Cause
========

The overflow had two causes, one in the spine and one over the tile rows.

In the spine, the east-end fence held only the registers of the compaction
network and the output stage. They were found by name, and the flat netlist
gives the network's 10,800 logic cells no module name, so those cells were
placed outside the fence, west of its edge at x = 448.7 um. Each beat thus
crossed the fence edge three times, into the compaction input register, out to
the shift logic and back into the compacted register. The nets crossing each
vertical cut of the die were counted on the placed databases, as listed below.
The spine offers 22 to 25 horizontal tracks in each 0.57 um of height after
the adjustment, about 4,100 in 100 um.

=================================  ==============  ==============
Cut at x                           Before          After
=================================  ==============  ==============
120 um, channel of columns 0, 1    2,179           2,177
240 um, channel of columns 1, 2    2,171           2,164
356 um, channel of columns 2, 3    2,221           2,230
440 um, east end                   3,220           2,139
450 um, east end                   5,852           1,786
Largest of all cuts                5,852           2,354
=================================  ==============  ==============

The column boundaries carry about 2,200 signals, near the plan's 2,300, and
only the cut inside the east end was over capacity. At x = 450 um it held 864
compacted data nets, 733 nets between shift stages, 459 transport nets and
3,267 unnamed nets of the same network.

Over the tile rows only M7 is free, and nearly every vertical overflow there
had a capacity of zero in the congestion report. The global router closes the
top routing layer over any block that obstructs the layer below it. The tiles
obstruct M1 to M6 and the top routes up to M7, so the router shut M7 over all
eight tiles, and the telemetry bus, which can cross only there, overflowed
over the whole height of both rows. The per-layer congestion map read M7 as
full over 94% of the gcells above the tiles, tiles 0, 1, 6 and 7 too, where
nothing crosses.

3. Fix
======

The changes below went into the placement run, and the last two into the
global route stage.

- The east-end fence holds the backward cone of the output ports, through
  logic and through the compaction and output registers, up to the transport
  registers: 14,389 cells in 42.5 x 100.2 um at density 0.5, where 4,693 were
  fenced before.
- Before each placement and legalisation, a cell whose signal nets stay among
  one fence's cells joins that fence. This places the port buffers and tie
  copies of the fences with them. Legalisation of the top may move a cell
  60 um sideways and 40 um up or down.
- Each telemetry bit runs straight down from ``telem_in[i]`` to
  ``telem_out[i]``, bit 0 westmost. Both pins are on M7 alone, on tracks clear
  of the M7 straps by 0.6 um.
- Ring, scan, test and clock pins sit on M5 within 24 um of the die center,
  at the mouth of the middle channel.
- Each of the 40 TIELO loads and 12 TIEHI loads gets its own tie cell.
- The global route adjustment is set in the global route stage, and placement
  reads none. The stage routes up to M8 and gives M8 no capacity, so that M7
  stays open over the tiles and no signal uses M8.
- Over the tiles the router also halves M7 above the obstructed M6, and at
  the 0.3 adjustment it left two tracks a gcell for about 2.4 telemetry bits.
  M7 carries only straight crossings there and is derated by 0.1.

A first run of the fix left an 8 um strip along each tile row beside the
east-end fence. Detailed placement then failed (DPL-0036) on 61 transport and
write-back registers of segments 6 and 7, which global placement had crowded
into the strips, so the fence again spans the spine. A global route of the
final placement with M7 as the router's top layer still ended at 44,135, with
the horizontal layers clean, which led to the last two changes. With M8 as
the router's top layer and M7 at 0.3, 1,371 remained, in ten single M7 columns
over tiles 2 to 5 that held three telemetry nets where the report gave a
capacity of two, and setup at global route was -39.2 ps.

4. Results
==========

The overflow of each layer and the timing of the runs are given below. The
middle column is the final placement routed with M7 as the router's top
layer and 0.3 on every layer.

============================  ============  ============  ============
Figure                        Before        M7 closed     After
============================  ============  ============  ============
M2 overflow                   15,964        24            0
M3 overflow                   39,279        13,475        1
M4 overflow                   10,995        172           2
M5 overflow                   4,564         28,090        165
M6 overflow                   5,109         124           11
M7 overflow                   729           2,250         85
M8 overflow                   n/a           n/a           0
Total overflow                76,640        44,135        264
Global route wirelength, um   1,900,948     1,798,414     1,768,972
Setup WNS, placed             +65.3 ps      +45.5 ps      +45.5 ps
Setup WNS, global route       -176.3 ps     -62.6 ps      -84.6 ps
Setup TNS, global route       -11,794 ps    -3,398 ps     -4,969 ps
Hold WNS, SS / FF, placed     +25.4 / +6.6  +27.6 / +7.7  +27.6 / +7.7
Maximum-slew violations       28            6             6
============================  ============  ============  ============

The first placement's own report gave a total of 76,750 with the same
settings. The worst placed path now runs inside the compaction network, and
the final global route reports the layers below.

.. code-block:: text

   Startpoint: u_merge.u_compaction.max_length_q[10]$_DFF_P_
   Endpoint: u_merge.u_compaction.count_length_errors[2]$_SDFF_PN0_
                              45.5   slack (MET)

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2      1432049    657846    45.94%      0 / 0 / 0
   M3      1835877    639378    34.83%      0 / 1 / 1
   M4      1366112    737589    53.99%      1 / 0 / 2
   M5      1312973    363436    27.68%      0 / 1 / 165
   M6       905040    333695    36.87%      2 / 0 / 11
   M7      1575853    166846    10.59%      0 / 2 / 85
   M8            0         0     0.00%      0 / 0 / 0

The placed top of the final run is shown in ``tufa_hnf_placed.png``, drawn by
``make -f flow/flow.mk tufa_hnf-picture``, with the dense east-end fence and the
telemetry fence in the middle of the spine. The congestion maps before and
after are ``top-congestion-before.png`` and
``top-congestion-after.png``. They show global-route usage in gcells of
0.57 um, from dark blue through blue and green to yellow at 85%, with
overflowed gcells orange (one or two) and red (three or more), tile outlines in
white and fences in cyan. The east-end wall and the overflow over the tiles
are gone. The congestion report of the final run lists 15 overflowed gcells,
all in the middle channel and at its north mouth, on telemetry nets.

The placed database passes every floorplan check of
``scripts/check_floorplan.tcl``. The tile was placed from its scan database
by the flow before and after the change to the shared placement script, and
gave the same report figures and cell positions. Three of its 20,354 cells
differ in mirroring, which two runs of the old script did not show, and its
routed demand by 8 of 155,525 with no overflow.

5. Open
=======

The global route still ends with 264 overflowed edges, so finding S9 is not
yet covered. They lie in the middle channel and at its north mouth, where
telemetry nets meet the clock, ring and scan nets. The detailed router must be held to
M7 as well, since the global route stage names M8 as its top layer, and no
detailed route was run to show that the telemetry crossings route on M7.

Setup at global route fell from -39.2 to -84.6 ps when M7 was derated by 0.1
in place of 0.3. The paths behind it were not examined. Setup at placement,
which the budget binds, is +45.5 ps.

The final files were then run again through make, from the floorplan to the
global route in a separate build folder, in 781 s for placement and 370 s for
global route. Placement came out the same apart from two pairs of swapped
inverters and +45.5 ps again. Global route ended at 254 overflowed edges
(M5 155, M7 85, M6 11, M4 2, M3 1) and at -100.5 ps, so setup at global route
varies by 16 ps between equal placements.

The remaining six slew violations, up to 15 ps, lie on repair buffers. Repair
at placement, which times ``scan_en`` as a four-cycle path, ended 9 ps short
on the path to ``u_tile0/scan_en``. Func mode holds ``scan_en`` constant and
does not time it. A 30-round global route of the new placement was stopped at
round 14 to save time, and the stage now runs five rounds. Shift and capture
timing and detailed routing were not run. The specification's pin table had
placed the ring pins in the west third and the scan pins in the west and east
thirds; it now gives the center of the south edge, which the floorplan check
holds.
