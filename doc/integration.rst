..
   ----------------------------------------------------------------------
   integration.rst
   Integration notes for the Tufa-HNF hard block
   ----------------------------------------------------------------------

==========================
Tufa-HNF integration
==========================

1. Block
========

Tufa-HNF is delivered as one hard block, ``tufa_hnf``, which contains eight
instances ``u_tile0`` to ``u_tile7`` of the hardened tile ``hnf_tile``. The chip
carries four copies, one for each group of three 400GbE ports. The block runs
its core at 1.125 GHz, takes power from bumps over its whole area, and has full
scan in four shift groups that shift a quarter of a shift period apart.

The ports, bus rules, registers and resets are specified in Tufa-HNF interface.
This document gives what the chip team needs beyond that to place, connect,
power, time and test the block. Every figure names the run that measured it,
and a figure of the top that needs its routed database is stated as not yet
measured. The runs are recorded in the runs folder of the repository.

Release 1.0 is made from the routed top. The tile is routed and signed off
(run tile-signoff C). The top is placed, stitched, has its clock trees and a
global route, and is not yet routed in detail, so its own views and measured
figures are not part of this document yet (section 12).

2. Views
========

2.1 List
--------

The views listed below are handed to chip integration. ``make handoff`` builds
them from the final layouts of both levels into ``build/handoff``, one folder a
level, after both levels have been signed off. Each file is named after its
level, shown here for ``LEVEL``.

=================================  ===============================================  ======  ======
File                               Content                                          Tile    Top
=================================  ===============================================  ======  ======
``LEVEL.gds``                      Layout with fill cells, the top with the tile    yes     yes
                                   layout merged
``LEVEL.v``                        Verilog netlist without supply pins              yes     yes
``LEVEL_power.v``                  Verilog netlist with supply pins, every cell     yes     yes
                                   included, as LVS compares the layout
``LEVEL.lef``                      Abstract with pins and obstructions              yes     yes
``hnf_tile_SS.lib``, ``_TT``,      Tile timing model, one corner a file             yes     no
``_FF``
``LEVEL_SS.spef``, ``_TT``,        Extracted parasitics, one corner a file          yes     yes
``_FF``
``LEVEL_MODE_CORNER.sdc``          Constraints of modes ``func``, ``shift`` and     yes     yes
                                   ``capture`` at SS, TT and FF, nine a level
``LEVEL_scan_chains.txt``          Scan chain description (section 7.6)             yes     yes
``LEVEL_ir_full.png``,             Static IR maps at 1.25 times full-load power     yes     yes
``LEVEL_ir_shift.png``             and at shift power
``LEVEL_ir.txt``                   Power and drop of each IR map                    yes     yes
=================================  ===============================================  ======  ======

``make handoff`` writes ``build/handoff/MANIFEST.txt`` with the SHA-256
checksum and size of every view, and prints it when it ends. The manifest
names the commit of the repository and the checksum of each level's final
database. A view that is missing or empty, or a file in the folder that the
list above does not name, fails the target before the manifest is written.

2.2 Layout and netlists
-----------------------

Every row of both levels is filled with decap cells and then filler cells of
the neighbouring threshold flavour. No metal fill is added, because the ASAP7
platform's rules set no metal density. ``LEVEL_power.v`` is written from the same final
database as the GDS, and holds the fill, decap and tap cells with their supply
connections. Sign-off traced the tile's GDS to that database with no open, no
short and no missing cell (run tile-signoff C). The top's netlists hold each
tile as an instance of ``hnf_tile``, whose contents are in the tile's netlists.

2.3 Parasitics and constraints
------------------------------

Each SPEF holds the nets of its own level. The top's SPEF ends at the tile
pins, and each tile's inner nets are in the tile's SPEF. The platform has one
set of extraction rules, so the three corners carry the same resistance and
capacitance. Coupling between the top's wires over a tile and the tile's wires
below them is in neither file.

Each SDC is the project's constraints of one mode as sign-off reads them at one
corner, written out flat by OpenSTA. Every port budget names as its reference
pin the register clock pin nearest the mean clock arrival at that corner, so
the three corners of one mode differ in those pins alone. Each written file was
read back alone and gave the same worst setup and hold slack as its source. On
the tile all nine files name the same reference pins, delays, clocks and
exceptions as the constraints that sign-off read, and the func and capture
files give exactly sign-off's slack at every corner (run handoff-release).

In shift mode OpenSTA passes no clock edge through an ASAP7 clock gate whose SE
pin is held high, so a timer that reads the shift SDC with the kit's Liberty
leaves the registers behind those gates untimed, nine gates in the tile and four
in the top. Sign-off times them. The tile's shift files therefore give sign-off's slack only where its
worst path avoids those registers, setup at SS. An integration timer should
pass the clock through those gates for shift timing, for example by a case
value of 0 on their SE pins.

2.4 IR maps
-----------

Each map shows the static drop on VDD at the left and on VSS at the right, with
the power and the worst drop of each rail in its title. Scaled copies are kept
in the runs folder. The workloads, the supply model and the limits are given in
section 4.

3. Outline and pins
===================

3.1 Outline
-----------

The block is a rectangle of 476.82 x 260.55 um with two rows of four tiles on
either side of an east-west spine (Tufa-HNF specification, section 9.1). It
routes signals on M1 to M7 and uses M8 and M9 for power only. Its LEF obstructs
M1 to M9 over the whole block, so chip wires may cross it only above M9. The
tiles are placed as listed below, in um from the lower-left corner of the die.

=================  ================  ==================  ================
Instances          Row               y                   Orientation
=================  ================  ==================  ================
``u_tile1``,       south             5.1 to 59.4         as drawn (R0)
``u_tile3``,
``u_tile5``,
``u_tile7``
``u_tile0``,       north             201.4 to 255.7      mirrored about
``u_tile2``,                                             the x axis (MX)
``u_tile4``,
``u_tile6``
=================  ================  ==================  ================

Tiles 2c and 2c+1 stand in column c, whose left edge is at x = 10.5, 126.4,
242.5 and 358.4 um for columns 0 to 3. The channels between columns are 8 um
wide. The tile is 107.946 x 54.27 um.

3.2 Pin plan
------------

The pins of the top are listed below by edge and layer. The top's LEF from the
routed database is the reference for each pin's position.

===================  =====================================  ======  ==================================  ========
Interface            Ports                                  Pins    Edge and span                       Layers
===================  =====================================  ======  ==================================  ========
Input bus            ``rx_*``                               1,080   west, y 59 to 201 um                M4, M6
Output bus           ``tx_*``                               1,096   east, y 59 to 201 um                M4, M6
Telemetry in         ``telem_in``                           512     north, x 158.9 to 317.9 um          M7
Telemetry out        ``telem_out``                          512     south, x 158.9 to 317.9 um          M7
Clocks and test      ``clk``, ``rst_n``, ``ring_clk``,      7       south, within 24 um of x = 238.4    M5
                     ``ring_rst_n``, ``test_clk``,
                     ``test_mode``, ``scan_en``
Register ring        ``ring_*``                             34      south, within 24 um of x = 238.4    M5
Top scan             ``scan_in[64:107]``,                   90      south, within 24 um of x = 238.4    M5
                     ``scan_out[64:107]``, ``scan_phase``
Scan, tiles 0, 1     ``scan_in[0:15]``, ``scan_out[0:15]``  32      south, x 0.5 to 10.5 um             M5
Scan, tiles 2 to 7   ``scan_in[16:63]``,                    96      south, x 118.4 to 126.4, 234.3 to   M5
                     ``scan_out[16:63]``                            242.4 and 350.2 to 358.3 um
===================  =====================================  ======  ==================================  ========

The input bus aggregator abuts the west edge, and the consumer of the output
bus sits at the east edge. Tile t's eight chains use ``scan_in`` and
``scan_out`` 8t to 8t + 7. Their pins stand on the south edge where the
channel beside the tile's west edge meets it, or under the west margin for
tiles 0 and 1, so that each chain runs up that channel to the tile's side
pins. The chains of the north row cross the spine there. ``telem_in[i]`` and ``telem_out[i]`` stand at the
same x, so each telemetry bit crosses the block straight from north to south.

The tile's window ports lie on its long edge that faces the spine, on M3 and
M5, and its other 60 signal pins on its west edge on M4. Its supply pins are
its ten M6 straps of each net.

4. Power
========

4.1 Supply and bumps
--------------------

The block has one supply, VDD at 0.70 V typical, and ground, VSS. It takes
power from bumps over its whole area, which land on its M9 straps (Tufa-HNF
specification, section 9.5). The design assumes the chip's 50 um bump array
at the offset listed below, centered on the die. Every bump whose center lies
on the die feeds it.

=========================  ==========================================
Item                       Value
=========================  ==========================================
Bumps                      10 x 6 = 60, 30 of each net, VDD and VSS
                           alternating along each row and each column
Pitch                      50 um in x and in y
Offset                     first bump center at x = 13.41 um,
                           y = 5.275 um from the die's lower-left corner
Centers                    x = 13.41 to 463.41 um, y = 5.275 to 255.275 um
Bump at the offset         VDD
Pad                        16 um square; the pads of the lowest and
                           highest rows reach 2.7 um beyond the die
Landing                    Each pad lands on the M9 straps of its net
                           whose centers lie under it, three VDD or four
                           VSS straps of 1.5 um
=========================  ==========================================

The IR analysis feeds each bump at points 4 um apart on those straps under
the pad. The block's M8 and M9 straps are a comb of both nets at 5 um pitch,
so a pad at any offset covers three or four straps of its net. With the
array moved half a pitch in x and y, to 9 x 5 bumps, the top's drop at full
load was 1.34% on VDD and 1.32% on VSS in the project's own analysis,
against 1.34% and 1.19% at the offset above (run grid G1). A chip bump array
of another pitch, or without a bump at a position above, needs the top's IR
analysis made again with the chip's bump table.

4.2 IR shares
-------------

Static IR must stay within 3% on each rail at 1.25 times full-load power and
within 3% at shift power. The drops of the two levels add, so the limit is
shared out (Tufa-HNF specification, section 11.8). The tile's drop is measured
from its M6 pins, and the top's from the bumps to the tile pins and its own
cells. The shares at the power of each IR map are listed below.

==============================  ======  ======  ======
Workload                        Tile    Top     Sum
==============================  ======  ======  ======
1.25 times full-load power      1.0%    2.0%    3.0%
Shift                           1.0%    2.0%    3.0%
==============================  ======  ======  ======

At full-load power itself the shares are 0.8% and 1.6%, which are the figures
that sign-off judges. Full load is back-to-back 66-byte tagged TCP frames at
1.2 Tb/s, every one rewritten, with each instance's power taken from the
testbench's workload run at TT. The shift workload is random fill on every
chain at 300 MHz, each group on its own phase, with every scan flop output at
an activity of 0.5 a shift cycle.

4.3 Measured figures
--------------------

The figures measured so far are listed below. The top's figures are taken on
the routed layout of run routed S1 with the committed grid built in place of
its own (run grid G1), since no route of the committed flow has been made
yet. The top's full-load figure is sign-off's IR check alone, and the others
are the project's own checks.

==============================  ==========  =================================  ==================
Workload                        Tile power  Tile drop, VDD and VSS             Top drop, VDD and
                                                                               VSS (grid G1)
==============================  ==========  =================================  ==================
Full load, sign-off             7.81 mW     0.42% and 0.39% (tile-signoff C)   1.35% and 1.20%
1.25 times full load            9.76 mW     0.53% and 0.49% (handoff-release)  1.67% and 1.49%
Shift                           9.37 mW     0.41% and 0.44% (handoff-release)  1.23% and 1.15%
==============================  ==========  =================================  ==================

Each tile's power in the top's analysis is that of the tile's own run, drawn
at its supply pins. The top's largest drop lies in the band at the spine's
center where run routed S1 placed the telemetry stages.

5. Clocks
=========

5.1 Clock ports
---------------

The clocks that the chip supplies are listed below. Each has a 50% duty cycle.
The ring and test clocks are asynchronous to the core clock and to each other.

===============  ==========  ===========  ==============================================================
Port             SDC name    Frequency    Source
===============  ==========  ===========  ==============================================================
``clk``          core_clk    1.125 GHz    Chip core clock, the same clock as the aggregator on the
                                          input bus, the consumer of the output bus and the telemetry
                                          block on both sides
``ring_clk``     ring_clk    250 MHz      Register ring clock of the chip's configuration master
``test_clk``     test_clk    1.2 GHz      Test clock from the chip's scan controller, used only in shift
===============  ==========  ===========  ==============================================================

``clk`` and ``ring_clk`` may have any phase. ``ring_clk`` runs at no more than
half the frequency of ``clk`` and at no less than a tenth of it, and neither
clock runs above its rated frequency. The upper bound lets ``clk`` see a ring
reset of one cycle, and the lower bound lets the ring nodes enter reset before
the core side of the handshakes leaves it, 32 cycles of ``clk`` after the ring
reset (Tufa-HNF specification, section 6).

The clock pins enter on the south edge at the middle channel and feed the clock
root in the spine center. There one mux for each trunk selects ``clk`` or
``ring_clk``, or ``test_clk`` in shift. From the root one trunk of each
reaches every tile clock pin and register cluster, and a leaf gate beside each
passes its group's phase in shift (section 7.4).

``clk``, ``ring_clk`` and ``test_clk`` must all be stopped low whenever
``scan_en`` or ``test_mode`` changes. The root muxes are AO22 gates, and a
select change while any of those clocks is high gives a short pulse on the
whole trunk.

5.2 Uncertainty allowed
-----------------------

The block's timing includes the clock uncertainty listed below, with 5% on-chip
variation on every cell and wire. Jitter and skew of the chip's clocks at the
block's pins must stay within it.

================  ===========  ===============  ========
Clock             Period       Setup            Hold
================  ===========  ===============  ========
``core_clk``      888.9 ps     26.7 ps (3%)     8 ps
``ring_clk``      4.000 ns     120 ps (3%)      8 ps
``test_clk``      833.3 ps     25 ps (3%)       8 ps
``shift_clk``\ g  3.333 ns     100 ps (3%)      8 ps
================  ===========  ===============  ========

5.3 Insertion delay
-------------------

The insertion delays measured so far are listed below, from each clock pin to
the mean clock arrival at the registers that it reaches. Port budgets count
from this mean (section 8).

====================================  ==================================  ==============
Clock path                            SS / FF                             Run
====================================  ==================================  ==============
Tile ``clk`` pin to tile registers    251.2 / 145.3 ps                    tile-signoff C
Tile ``ring_clk`` pin to tile         153.0 / 85.9 ps                     tile-signoff C
registers
Tile clock pins in shift              242.8 / 140.2 ps                    tile-signoff C
Top ``clk`` to top and tile           not yet measured on a routed top    none
registers
Top ``ring_clk`` to top and tile      not yet measured on a routed top    none
registers
Top ``test_clk`` to each group's      not yet measured on a routed top    none
registers
====================================  ==================================  ==============

On global-route parasitics the top's core registers clocked 811.2 to 929.8 ps
after ``clk`` at SS and 484.9 to 562.0 ps at FF (run top-one-trunk T3). Those
figures are of an earlier clock tree and serve only for planning.

6. Resets
=========

6.1 Behaviour
-------------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each may be
asserted alone at any time for at least one cycle of its clock, within the
limits of Tufa-HNF interface, section 7.1. Each is synchronized inside the
block. What each reset does, and each register's reset
domain, is given in Tufa-HNF interface, section 7.1. Both clocks must keep
running while either reset is low and while a commit or a snapshot is in
flight.

A core reset removes every packet in the pipeline. A packet whose first beats
left before the reset therefore ends on the output bus without an end segment,
and the next output start begins a new packet. The consumer of the output bus
must take a start inside an open packet as the end of a cut packet.

6.2 Release latency
-------------------

The release latency of each reset is given in the table below and nowhere else
in this document. It is counted in rising edges of the reset's clock, from
edge 1, the first at which the reset pin is sampled high, to the edge that
takes the first access. Each register cluster takes a local copy of the core
reset, which moved the first input beat from edge 4 to edge 5 (Tufa-HNF
interface, section 7.1).

==============  ============================================
Reset           First access after release
==============  ============================================
``rst_n``       input beat sampled at edge 5 of ``clk``
``ring_rst_n``  ring word sampled at edge 8 of ``ring_clk``
==============  ============================================

6.3 Sequences
-------------

The configuration is applied by a commit, which needs both domains out of
reset. The bring-up sequence is as follows.

#. Assert ``rst_n`` and ``ring_rst_n`` with ``clk`` and ``ring_clk`` running,
   ``test_mode`` and ``scan_en`` low and ``test_clk`` stopped low.
#. Release both resets, in either order.
#. Write the configuration through the ring, from the first ring word that
   section 6.2 gives after ``ring_rst_n``.
#. Write ``COMMIT`` and read it until bit 0 (busy) is low. Bit 1 high means
   that the core domain was in reset and nothing was applied.
#. Send traffic from the first input beat that section 6.2 gives after
   ``rst_n``.

A core reset alone is handled as follows. The active configuration returns to
its reset values, with every rewrite step disabled, and input segments are
discarded until the first start after the reset. The shadow configuration is
kept, so a single write to ``COMMIT`` after the reset ends restores the
configuration.

A ring reset alone is handled as follows. Traffic, counters and the active
configuration are unaffected, and words on ``ring_in`` are lost while the ring
is in reset. The shadow configuration returns to its reset values, so it must
be written again before the next commit.

7. Test
=======

7.1 Modes and test set-up
-------------------------

The modes are set by ``test_mode`` and ``scan_en`` as listed below (Tufa-HNF
interface, section 7.2). ``test_mode`` is static during a test.

=======  =============  ===========  ===========================================
Mode     ``test_mode``  ``scan_en``  Flops are clocked by
=======  =============  ===========  ===========================================
func     0              0            ``clk`` and ``ring_clk``
shift    1              1            ``test_clk``, one pulse in four for each
                                     group
capture  1              0            ``clk`` and ``ring_clk``, at speed
=======  =============  ===========  ===========================================

Every flop is a scan flop except the two flops of the shift phase counter. The
clock gates of the tiles have their SE pins on ``scan_en``, so every gate is
open in shift. The first flops of the reset synchronizers are scan flops that
sample ``rst_n`` and ``ring_rst_n``, so the tester holds both pins at a known
level through shift and capture. A test pattern is applied as follows.

#. Stop ``clk``, ``ring_clk`` and ``test_clk`` low. Set ``test_mode`` high,
   then ``scan_en`` high.
#. Run ``test_clk``. Each group takes one pulse in every four cycles, so a
   load of the tile's 688-flop chains takes 2,752 cycles. The top's own chains
   are about 392 to 407 flops long, by the synthesized flop counts of record
   lane-registers, and are padded at their scan inputs.
#. Stop ``test_clk`` low and set ``scan_en`` low.
#. Give the capture pulses on ``clk`` and ``ring_clk``, and stop them low.
#. Set ``scan_en`` high and run ``test_clk`` to unload, while the next pattern
   loads.

7.2 Shift phases and scan_phase
-------------------------------

In shift a two-bit counter on the core trunk counts the edges of ``test_clk``
0, 1, 2, 3 and repeats. It is cleared asynchronously while ``scan_en`` is low,
so no edge of ``test_clk`` is needed before the first shift, and the first
rising edge after ``scan_en`` rises is the pulse of group 0. Shift clock g is
the pulse of ``test_clk`` given while the count is g. It rises g x 833.3 ps
after shift clock 0 and is high for 416.7 ps.

``scan_phase`` shows the count. It is clocked at the depth of the leaf gates,
so it changes after the block's insertion delay. A flop of the scan controller
on ``test_clk`` whose clock is aligned with the mean clock arrival at the
block's registers, as every port budget assumes, samples ``scan_phase`` equal
to g at the rising edge at which shift clock g rises. ``scan_phase`` is timed
on ``test_clk`` with 333 ps of the 833.3 ps period outside the block.

7.3 Scan ports
--------------

Tile t's chain c is on scan port 8t + c. The top's own chains follow from port
64, 13, 11, 10 and 10 of them in groups 0 to 3. The ports of each group, and the
edges at which they are launched and sampled, are listed below. The edges are
named by the value of ``scan_phase`` that the scan controller samples at them.

=====  =====  ====================  =============  ========================  ========================
Group  Tiles  Scan ports            Captured by    Controller launches       Controller samples
                                                   ``scan_in`` at            ``scan_out`` at
=====  =====  ====================  =============  ========================  ========================
0      0, 1   0 to 15, 64 to 76     shift clock 0  ``scan_phase`` = 1        ``scan_phase`` = 0
1      2, 3   16 to 31, 77 to 87    shift clock 1  ``scan_phase`` = 2        ``scan_phase`` = 1
2      4, 5   32 to 47, 88 to 97    shift clock 2  ``scan_phase`` = 3        ``scan_phase`` = 2
3      6, 7   48 to 63, 98 to 107   shift clock 3  ``scan_phase`` = 0        ``scan_phase`` = 3
=====  =====  ====================  =============  ========================  ========================

``scan_out`` of group g changes after each rising edge of shift clock g. The
controller launches the ``scan_in`` bits of group g one test clock after that
group's pulse, which gives them a full shift period less one test clock cycle
before group g captures them. It samples the ``scan_out`` bits of group g at
the edge of the next pulse of group g, before they change. Each port is timed
on its group's shift clock with 1.333 ns of the 3.333 ns period outside the
block (section 8). The input budget includes the 833 ps from the edge of shift
clock g to the launch edge, which leaves the controller 500 ps for its
clock-to-output and wiring.

In shift the functional ports are held like the scan ports, 1.333 ns outside
the block, against the phase of the group that samples or drives them. The bus
ports of segments 2g and 2g+1 and telemetry bits 128g to 128g+127 belong to
group g, and the ring ports to group 0. In shift and capture ``telem_out``
carries scan data, so the telemetry block must not use it in test mode.

7.4 Leaf gates and their enables
--------------------------------

Each tile clock pin and each register cluster of the top is clocked through a
leaf gate, which passes its trunk while its group's enable is 1. The gates and
their enables are listed below (Tufa-HNF specification, sections 4.2 and 4.3).

=============================  ==========================================================
Item                           Value
=============================  ==========================================================
Enable of group g              ``phase_enable[g] = !(test_mode & scan_en) | (count == g)``,
                               1 in every gate outside shift
Gate                           Latch ``DLLx1_ASAP7_75t_R``, open while the clock is low,
                               holding the enable, followed by ``AND2x2_ASAP7_75t_R`` of
                               the clock and the latched enable
Tile clock pin gates           ``g_group[g].g_tile[t].u_core_gate`` on ``clk`` and
                               ``u_ring_gate`` on ``ring_clk`` of tile t, 16 in all
Register cluster gates         ``g_group[g].g_CLUSTER.u_core_gate`` and ``u_ring_gate``,
                               35 in all
Copies                         Each cluster gate's latch and AND, copied into every 60 um
                               bin that holds its registers, named ``u_latch_copy``\ N
                               and ``u_and_copy``\ N
=============================  ==========================================================

The latch holds the enable while the clock is high, so each gate passes whole
pulses only. The leaf latches are open while the trunks are low, so a new
enable reaches every AND gate before the first rising edge after the clocks
restart.

7.5 Timing of the shift paths
-----------------------------

Every chain lies inside one group, so no chain crosses between phases and none
needs a lockup latch. The shift constraints set false paths between different
shift clocks, because every such path ends at the D pin of a scan flop, at a
tile's functional input or at a clock gate enable that ``scan_en`` holds open.
The shift simulation loads and unloads every chain with the four phases
staggered (Tufa-HNF specification, section 8).

7.6 Scan chain description
--------------------------

The scan chain description is one text file for each level,
``tufa_hnf_scan_chains.txt`` and ``hnf_tile_scan_chains.txt``, written by
``scripts/scan_description.tcl``. It is traced from the routed database, from
each ``scan_in`` port through the SI pins of the scan flops to the ``scan_out``
port of the same index, with only buffers and inverters between two flops. Text
from ``#`` to the end of a line is a comment.

The file holds a line for each chain, then a line for each flop in shift
order. The fields of a chain line are listed below.

=====  ================  ==========================================
Field  Example           Content
=====  ================  ==========================================
1      ``chain``         Keyword
2      ``16``            Chain index, the index of its scan ports
3      ``scan_in[16]``   Scan input port
4      ``scan_out[16]``  Scan output port
5      ``1``             Shift group
6      ``1``             Shift phase, the pulse of shift clock g
7      ``688``           Length in flops
8      ``+``             Polarity at the scan output
=====  ================  ==========================================

The fields of a flop line are listed below.

=====  ==========  ==========================================
Field  Example     Content
=====  ==========  ==========================================
1      ``flop``    Keyword
2      ``16``      Chain index
3      ``0``       Position, 0 at the scan input
4      ``+``       Polarity
5      (name)      Instance
=====  ==========  ==========================================

A bit applied at ``scan_in`` is in the flop at position p after p + 1 pulses
of its group's shift clock, and reaches ``scan_out`` after as many pulses as
the chain has flops. The polarity is ``+`` where the flop holds the bit as it
was applied at ``scan_in`` and ``-`` where it holds its inverse. The ASAP7
scan flop has only an inverting output, so the polarity alternates along a
chain unless an inverter lies between two flops.

The top's file includes the tiles' chains. The chains on ports 0 to 63 run
through the tiles, tile t's chain c on port 8t + c, and each tile flop is
listed under its tile instance, as ``u_tile2/INSTANCE``. Tile t shifts in
group t/2. The tile's own file gives ``-`` for group and phase, because a tile
takes the group of its instance. The top's own chains are on ports 64 to 107.

Instance names are those of the database. A backslash escapes a bracket that
belongs to a flattened name, so ``u_registers.dscp_shadow\[9\]\[0\]$_SDFFCE_PN1P_``
is the Verilog escaped identifier ``\u_registers.dscp_shadow[9][0]$_SDFFCE_PN1P_``.

The description is not written when a trace ends short of its scan output or
reaches two chain pins, when a flop is passed twice or is clocked in another
group, when a scan flop is in no chain, or when the order differs from the one
recorded at stitching. On the top's global-route database of the RTL before
the lane registers (Tufa-HNF specification, section 3.3) it traced 109 chains
and 57,371 flops, 44,032 of them in the tiles, with 14, 11, 10 and 10 top
chains in groups 0 to 3 on ports 64 to 108 (run handoff-release).

8. Timing budgets
=================

8.1 Port budgets
----------------

The port budgets are listed below. Each is the share of the period that lies
outside the block, from the mean clock arrival at the block's registers
(Tufa-HNF specification, section 11.3).

==============================  ============  ======================  =============
Ports                           Clock         Outside the block       Modes
==============================  ============  ======================  =============
``rx_*``                        core_clk      400 ps input delay      func, capture
``tx_*``                        core_clk      445 ps output delay     func, capture
``telem_in``                    core_clk      445 ps input delay      func, capture
``telem_out``                   core_clk      445 ps output delay     func, capture
``ring_in_*``, ``ring_out_*``   ring_clk      1.6 ns each side        func, capture
``scan_in``, ``scan_out``       core_clk      356 ps each side, hold  func, capture
                                              only
``scan_in``, ``scan_out``, bus  shift_clk\ g  1.333 ns each side      shift
and ring ports
``scan_phase``                  test_clk      333 ps output delay     shift
==============================  ============  ======================  =============

The budgets assume a BUFx2_ASAP7_75t_R driving every input, and a load of
3 fF on every bus and telemetry output in func and capture and 5 fF on every
other output. The minimum delay on every port is 0 ps from the mean.

8.2 Port registers against the mean
-----------------------------------

Each budget counts from the mean clock arrival, so a port register that clocks
away from the mean takes the difference from the block's share of the budget.
Sign-off holds every port register within 5% of its clock's period of the mean
at every corner. The worst offsets are listed below by clock, as sign-off
measures them. The tile's figures are for its own ports, against the tile's
own mean arrival.

=============  ========  ==========  ==================================  ====================  ============================
Clock          Level     Limit       Port registers of                   SS / FF               Run
=============  ========  ==========  ==================================  ====================  ============================
core_clk       tile      44.4 ps     ``win_*``, ``rw_*``, ``core_*``,    17.5 / 11.6 ps        tile-signoff C
                                     ``scan_*``
ring_clk       tile      200 ps      ring ports                          4.9 / 3.9 ps          tile-signoff C
shift_clk      tile      166.7 ps    every port                          91.7 / 55.4 ps        tile-signoff C
core_clk       top       44.4 ps     ``rx_*``, ``tx_*``, ``telem_*``,    not yet measured on   none
                                     ``scan_*``                          a routed top
ring_clk       top       200 ps      ``ring_in_*``, ``ring_out_*``       not yet measured on   none
                                                                         a routed top
shift_clk0     top       166.7 ps    group 0 ports                       not yet measured on   none
                                                                         a routed top
shift_clk1     top       166.7 ps    group 1 ports                       not yet measured on   none
                                                                         a routed top
shift_clk2     top       166.7 ps    group 2 ports                       not yet measured on   none
                                                                         a routed top
shift_clk3     top       166.7 ps    group 3 ports                       not yet measured on   none
                                                                         a routed top
test_clk       top       41.7 ps     ``scan_phase``                      not yet measured on   none
                                                                         a routed top
=============  ========  ==========  ==================================  ====================  ============================

8.3 Tile ports
--------------

Both sides of every tile port are registered. The tile keeps 40% of the period
on its side of each port and the top the other 60% (Tufa-HNF specification,
section 11.4). The tile's SDC expresses this as input and output delays of 60%
of the period. In the top every ``rw_*`` pin drives its lane register beside
the tile, and the start and end flags also drive the owner registers of the
write-back slices through a few gates, so no path from a tile output passes
the slices' selection (Tufa-HNF specification, section 3.3).

9. Telemetry stages
===================

The telemetry bus of another block crosses Tufa-HNF from north to south within
the middle third. The block holds its two register stages, fenced in the middle
third of the spine, and the bus crosses the tile rows on M7. ``telem_out`` is
``telem_in`` delayed by exactly two cycles of ``clk``. The stages are not reset
and are not affected by either reset, so the telemetry bus runs through a
reset of Tufa-HNF. The telemetry flops are scan flops, and bits 128g to
128g+127 are in group g.

10. Abstracts and corners
=========================

The tile's abstracts are the views that the top was placed, routed and timed
against, and the top's LEF is the view by which the chip places the block. The
corners are listed below.

======  =======  ===========  =============================================
Corner  Supply   Temperature  Use
======  =======  ===========  =============================================
SS      0.63 V   100 C        Setup in every mode
TT      0.70 V   25 C         Power and static IR
FF      0.77 V   0 C          Hold in every mode, with SS
======  =======  ===========  =============================================

The tile's Liberty model of each corner is written by OpenSTA's
``write_timing_model`` from the final tile, with its extracted wires, in a
session that holds that corner alone, because with several corners loaded
every view takes the slow clock-to-output. It is written from the tile's flow
constraints without a driving cell on the inputs, which the model would
otherwise count into every arc. The first arc of ``rw_data[0]`` from ``clk``
is 313.8 ps at SS and 186.6 ps at FF (run tile-signoff C, section 6). The
model covers the tile's ports only, so paths inside the tile are timed in the
tile's own sign-off and in the flat timing of both levels.

The tile's LEF obstructs M1 to M6 over the whole tile and leaves M7 to M9 free,
where the top runs the telemetry bus and its power straps. Its pins are those
of section 3.2.

No timing model of the top is delivered. The chip times the block by its port
budgets (section 8), or flat from both levels' netlists, SPEF and SDC.

11. Hand-off runs
=================

The tile's views were built by ``make handoff-views HANDOFF_LEVELS=hnf_tile``
from build C of run tile-signoff C, and the top's scan chain description was
traced from the top's global-route database of the RTL before the lane
registers (run handoff-release). Both levels' views are built together by
``make handoff`` once the top is routed and signed off.

12. Open items
==============

The items below are open for release 1.0. Each is filled in from a run recorded
in the runs folder, and this document will cite that run.

* The top's detailed route, final database and sign-off in every mode, and the
  flat timing of both levels.
* The top's views: GDS, netlists, LEF, SPEF, SDC, scan chain description from
  the routed database, and IR maps with their figures at 1.25 times full load
  and at shift power.
* The top's clock insertion delays at SS and FF (section 5.3) and its port
  register offsets from the mean (section 8.2).
* The final pin positions, which the top's LEF from the routed database gives.
* The shift simulation of the final top netlist.
