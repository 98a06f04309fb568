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
carries four copies, one for each group of three 400GbE ports. The block is a
rectangle of 476.82 x 260.55 um (Tufa-HNF specification, section 9.1), routes
signals on M1 to M7 and takes M8 and M9 for power.

The ports, bus rules, registers and resets are specified in Tufa-HNF interface.
This document gives what the chip team needs beyond that to place, connect,
time, test and power the block.

2. Views
========

The views listed below are handed to chip integration. ``make handoff`` builds
them from the final layouts of both levels into ``build/handoff``, one folder a
level, and prints a list of their SHA-256 checksums and sizes, which it also
writes to ``build/handoff/MANIFEST.txt``. ``make signoff`` rebuilds both levels
from a clean checkout, runs sign-off on each and then builds the views. A view
that cannot be built fails the target.

=========================  ================================================  ===============================
View                       Content                                           Corners or modes
=========================  ================================================  ===============================
GDS                        Layout of each level, with fill                   none
LEF                        Tile abstract, with the pins and obstructions     none
                           that the top routes against
Liberty                    Tile timing model, each corner written in a       SS 0.63 V 100 C, TT 0.70 V 25 C,
                           session of its own                                FF 0.77 V 0 C
Netlist                    Verilog of each level, and the netlist with       none
                           supply pins that LVS compares
SPEF                       Extracted parasitics of each level, one corner    SS, TT, FF
                           a session
SDC                        Constraints of each level as sign-off reads       func, shift, capture
                           them, written out flat
Scan chain description     Every chain with its ports, group, phase,         shift
                           length and flops in order
IR maps                    Static IR of each level                           full-load and shift workloads
=========================  ================================================  ===============================

The top's SPEF holds the top's own nets up to the tile pins, and each tile's
inner nets are in the tile's SPEF. The platform has one set of extraction
rules, so the three corners carry the same resistance and capacitance.
Coupling between the top's wires over a tile and the tile's wires below is in
neither file.

Each written SDC was read back alone and gave the same worst setup and hold
slack as the project's constraints. In shift mode OpenSTA passes no clock edge
through a clock gate whose SE pin is held high, so a timer that reads the
shift SDC as written leaves the registers behind the tile's clock gates
untimed. Sign-off times them. An integration timer should release the case
analysis on ``scan_en`` for hold in shift mode.

Sign-off figures (timing, IR, utilization, shift-group shares) come only from
runs recorded in the runs folder of the repository, and each names its run.

3. Clocks
=========

The clocks that the chip supplies are listed below. The ring and test clocks
are asynchronous to the core clock and to each other.

===============  ==========  ===========  ==============================================================
Port             SDC name    Frequency    Source
===============  ==========  ===========  ==============================================================
``clk``          core_clk    1.125 GHz    Chip core clock, the same clock as the aggregator on the
                                          input bus, the consumer of the output bus and the telemetry
                                          block on both sides
``ring_clk``     ring_clk    250 MHz      Register ring clock of the chip's configuration master
``test_clk``     test_clk    1.2 GHz      Test clock from the chip's scan controller, used only in shift
===============  ==========  ===========  ==============================================================

The clock pins enter on the south edge at the middle channel and feed a clock
root in the spine center. There one mux for each trunk selects ``clk`` or
``ring_clk``, or ``test_clk`` in shift. From the root one trunk of each reaches
every tile clock pin and register cluster, and a leaf gate beside each of them
passes its group's phase in shift (Tufa-HNF specification, sections 4.2 and
4.3). The insertion delay of each clock is given by the Liberty model once it
is built.

``clk``, ``ring_clk`` and ``test_clk`` must all be stopped low whenever
``scan_en`` or ``test_mode`` changes. The root muxes are AO22 gates, and a
select change while any of those clocks is high gives a short pulse on the
whole trunk. ``test_mode`` is static during a test.

4. Resets
=========

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each may be
asserted alone at any time for any number of cycles. Each is synchronized
inside the block. What each reset does, and the first access taken after it,
is given in Tufa-HNF interface, section 7.1.

The configuration is applied by a commit, which needs both domains out of
reset. A bring-up sequence is as follows.

#. Assert ``rst_n`` and ``ring_rst_n`` with ``clk`` and ``ring_clk`` running.
   Both clocks must keep running while either reset is low and while a commit
   or a snapshot is in flight (Tufa-HNF interface, section 7.1).
#. Release both resets, in either order.
#. Write the configuration through the ring, starting no earlier than the ring
   word that the interface names as the first taken after ``ring_rst_n``.
#. Write ``COMMIT`` and read it until bit 0 (busy) is low. Bit 1 high means
   the core domain was in reset and nothing was applied.
#. Send traffic.

After every core reset the active configuration is at its reset values, with
the rewrite steps disabled, until the next commit. The shadow configuration is
kept through a core reset, so a single write to ``COMMIT`` after the core reset
ends restores the configuration. After a ring reset the shadow configuration
is at its reset values while traffic keeps the active configuration, so it
must be written again before the next commit.

A core reset removes every packet in the pipeline. A packet whose first beats
left before the reset therefore ends on the output bus without an end segment,
and the next output start begins a new packet. The consumer of the output bus
must take a start inside an open packet as the end of a cut packet.

5. Test
=======

5.1 Modes
---------

The modes are set by ``test_mode`` and ``scan_en`` as given in Tufa-HNF
interface, section 7.2. Capture is at speed on ``clk`` and ``ring_clk``, so the
chip supplies the capture pulses on those pins. Only the two flops of the
shift phase counter are outside the scan chains.

5.2 Shift phases and the scan controller
----------------------------------------

In shift the block divides ``test_clk`` into four shift clocks of 300 MHz, one
for each group, rising 833 ps apart. Group g holds tiles 2g and 2g+1, with
16 chains, and about a quarter of the top's flops, with 14, 11, 10 or 10
chains. The package cannot take every
flop shifting on one edge, which is why the groups are staggered.

``scan_phase`` gives the phase count, registered on ``test_clk`` after the
block's clock tree, so that a scan controller on ``test_clk`` knows which
group shifts next. The pulse of
group g comes at the rising edge of ``test_clk`` at which the controller
samples ``scan_phase`` equal to g. The controller launches the ``scan_in`` bits
of group g at the next rising edge, at which it samples ``scan_phase`` equal to
g+1, as the interface requires. That gives the bits a full shift period, less
one test clock cycle, before group g captures them. The controller samples the
``scan_out`` bits of group g at a rising edge at which it samples
``scan_phase`` equal to g, which is the edge of the next pulse of group g,
before they change. Both rules fit the scan port budgets of section 8, which
are timed to each group's shift clock. The input budget of 1.333 ns after the
edge of shift clock g includes the 833 ps to the launch edge, which leaves the
controller 500 ps for its clock-to-output and wiring.

The phase counter is cleared asynchronously while ``scan_en`` is low, so the
controller needs no edge of ``test_clk`` before the first shift. It stops the
clocks low, raises ``scan_en`` and starts ``test_clk``.

The scan ports of each group, and the port of every chain, are given in
Tufa-HNF interface, section 7.2. The scan chain description lists the flops
of each chain in order.

5.3 Scan chain description
--------------------------

The scan chain description is one text file for each level,
``tufa_hnf_scan_chains.txt`` and ``hnf_tile_scan_chains.txt``. It is traced
from the final database, from each ``scan_in`` port through the SI pins of the
scan flops to the ``scan_out`` port of the same index, with only buffers and
inverters between two flops. Text from ``#`` to the end of a line is a comment.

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
6      ``1``             Shift phase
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

Group g shifts on phase g, the pulse of shift clock g. In the top's file the
chains on ports 0 to 63 run through the tiles, tile t's chain c on port
8t + c, and each tile flop is listed under its tile instance, as
``u_tile2/INSTANCE``. Tile t shifts in group t/2. The tile's own file gives
``-`` for group and phase, because a tile takes the group of its instance.
The top's own chains are on ports 64 to 108, 14, 11, 10 and 10 of them for
groups 0 to 3.

Instance names are those of the database. A backslash escapes a bracket that
belongs to a flattened name, so ``u_registers.dscp_shadow\[9\]\[0\]$_SDFFCE_PN1P_``
is the Verilog escaped identifier ``\u_registers.dscp_shadow[9][0]$_SDFFCE_PN1P_``.

The description is not written when a trace ends short of its scan output or
reaches two chain pins, when a flop is passed twice or is clocked in another
group, when a scan flop is in no chain, or when the order differs from the one
recorded at stitching.

6. Pins
=======

The pins of the top are placed as listed below (Tufa-HNF specification,
section 9.3). Spans are first estimates, and the delivered LEF is the final
reference.

===================  =====================================  ======  ============================  ========
Interface            Ports                                  Pins    Edge and span                 Layers
===================  =====================================  ======  ============================  ========
Input bus            ``rx_*``                               1,080   west, within the spine        M4, M6
Output bus           ``tx_*``                               1,096   east, within the spine        M4, M6
Telemetry in         ``telem_in``                           512     north, middle third           M7
Telemetry out        ``telem_out``                          512     south, middle third           M7
Clocks and test      ``clk``, ``rst_n``, ``ring_clk``,      7       south, at the middle channel  M5
                     ``ring_rst_n``, ``test_clk``,
                     ``test_mode``, ``scan_en``
Register ring        ``ring_*``                             34      south, at the middle channel  M5
Scan                 ``scan_in``, ``scan_out``,             220     south, at the middle channel  M5
                     ``scan_phase``
===================  =====================================  ======  ============================  ========

The input bus aggregator abuts the west edge. The consumer of the output bus
sits at the east edge, and the telemetry block's bus enters at the north edge
and leaves at the south edge within the middle third.

7. Power
========

The block has one supply, VDD, and ground, VSS. It takes power from bumps on a
50 um grid over the whole block, VDD and VSS alternating, which land on its M9
straps. The IR maps model each bump as source points on the M9 straps under its
pad, and the bump positions used are recorded with each IR run. The chip's bump
array must match them, or the IR maps be rerun.

The block's static IR limit is 3% on each rail at 1.25 times full-load power
and 3% at shift power, measured from the bumps. It is shared between the tile
and the top as given in Tufa-HNF specification, section 11.8. Full load is
back-to-back 66-byte tagged TCP frames at 1.2 Tb/s, every one rewritten. The
shift workload is random fill on all chains at 300 MHz with the four groups
staggered. No power figure has been measured yet.

8. Timing budgets
=================

The port budgets are listed below. Each is the share of the period that lies
outside the block, from the mean clock arrival at the block's registers.

==============================  ============  ======================  =============
Ports                           Clock         Outside the block       Modes
==============================  ============  ======================  =============
``rx_*``                        core_clk      400 ps input delay      func, capture
``tx_*``                        core_clk      445 ps output delay     func, capture
``telem_in``                    core_clk      445 ps input delay      func, capture
``telem_out``                   core_clk      445 ps output delay     func, capture
``ring_in_*``, ``ring_out_*``   ring_clk      1.6 ns each side        func, capture
``scan_in``, ``scan_out``       shift_clk\ g  1.333 ns each side      shift
``scan_phase``                  test_clk      333 ps output delay     shift
==============================  ============  ======================  =============

The budgets assume a BUFx2_ASAP7_75t_R driving every input, and a load of
3 fF on every bus and telemetry output and 5 fF on every other output. Setup
uncertainty is 3% of each clock period and hold uncertainty 8 ps.

9. Telemetry stages
===================

The telemetry bus of another block crosses Tufa-HNF from north to south within
the middle third. The block holds its two register stages, fenced in the middle
third of the spine, and the bus crosses the tile rows on M7. ``telem_out`` is
``telem_in`` delayed by exactly two cycles of ``clk``. The stages are not reset
and are not affected by either reset, so the telemetry bus runs through a
reset of Tufa-HNF.

The telemetry flops are scan flops. Bits 128g to 128g+127 are in group g. In
shift and capture ``telem_out`` carries scan data, so the telemetry block must
not use it in test mode.

10. Not yet delivered
=====================

The tile is signed off (tile sign-off record, build C), and ``make handoff``
builds its views. The top is placed, stitched and has its clock trees and a
global route, but it is not routed in detail, so none of its views exists and
it is not signed off. The items below are open.

* The top's GDS, netlists, SPEF, SDC, scan chain description and IR maps.
* Sign-off of the top in every mode, flat timing across both levels, and the
  top's static IR at full load and at shift power.
* The clock insertion delays of the top, which its routed tree sets. The
  tile's own insertion delay of the core clock is 251 ps at SS and 145 ps at
  FF (tile sign-off record, build C).
* The final pin positions, which the top's routed LEF gives.

Each of these comes from a run recorded in the runs folder, and this document
will cite that run when it exists.
