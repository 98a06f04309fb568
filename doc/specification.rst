..
   ----------------------------------------------------------------------
   specification.rst
   Design, clocking and floorplan of Tufa-HNF
   ----------------------------------------------------------------------

==========================
Tufa-HNF specification
==========================

1. Design
=========

1.1 Function
------------

Tufa-HNF normalizes IPv4 headers and their TCP or UDP headers on a 1.2 Tb/s
packet stream. It is the inspection front end of an inline security ASIC,
which carries four copies, one for each group of three 400GbE ports. Packets
arrive on a 1024-bit segmented bus of eight 16-byte segments, one beat in every
cycle of the 1.125 GHz core clock, with no backpressure. Each packet leaves on
an equal bus after a constant 15 cycles, rewritten, unchanged and marked for
the slow path, or removed.

The block is built in ASAP7 without macros, on two levels: eight copies of the
hardened tile ``hnf_tile`` and the top ``tufa_hnf``. Everything seen at the
ports and registers of both levels is given in Tufa-HNF interface. This
document gives the design behind it, its clocking, floorplan and budgets, and
the derivation of its main sizes. Sizes and counts that were measured name
the run that measured them, and the rest are estimates.

1.2 Parse graph
---------------

The parse graph is Ethernet, then IPv4 with options sized by IHL, then TCP or
UDP, after Extracting TCP/IP Headers at High Speed for the Anonymized Network
Traffic Graph Challenge, section IV. One 802.1Q tag (TPID 0x8100) is accepted
before the EtherType, because the full-load workload is tagged. Any other
packet passes unchanged. Frames on the bus carry no FCS.

The header offsets of the graph are listed below, counted from the first byte
of the packet.

=================  ======================  ===========================================
Header             Start                   Length
=================  ======================  ===========================================
Ethernet           0                       14 bytes, or 18 with one 802.1Q tag
IPv4 (L3)          14, or 18 when tagged   4 x IHL bytes, 20 to 60
TCP (L4)           L3 + 4 x IHL            20 bytes fixed part
UDP (L4)           L3 + 4 x IHL            8 bytes
=================  ======================  ===========================================

The L4 header is parsed, checked and rewritten only at fragment offset 0,
because a later fragment carries payload where a header would be. Later
fragments get only the IPv4 rewrites. The fields, verdict rules and rewrite
steps are given in Tufa-HNF interface, sections 4.2 to 4.5.

2. Units
========

The units and their level are listed below. The cell
estimates are 22,000 for the tile and 19,000 for the top's own logic, which is
41,000 unique and 195,000 placed cells.

========================  ======================  =====  ==========================================================
Unit                      Module                  Level  Function
========================  ======================  =====  ==========================================================
Boundary detection        ``hnf_boundary``        top    Input register, open-packet state, orphan removal, runt
                                                         decision, column registers that drive the tiles
Parser lane               ``hnf_parser``          tile   L3 and L4 location, IPv4 checks, fragment rules, verdict
                                                         and drop reason
Rewrite                   ``hnf_rewrite``         tile   TTL floor, DSCP remap, TCP flag scrub, option NOP,
                                                         incremental checksum update
Tile                      ``hnf_tile``            tile   Port registers, lane 0 pass-through, clock gating of
                                                         lanes 1 to 3
Merge and compaction      ``hnf_merge``           top    Lane registers, write-back slices, wrap write-back, drop
                                                         removal, length checks, compaction, output register
Ring node                 ``hnf_ring_node``       both   One node in the top and one in each tile
Tile registers            ``hnf_tile_registers``  tile   Shadow and active configuration, drop counters, snapshot
Top registers             ``hnf_top_registers``   top    Commit and snapshot, frame length limits, top counters,
                                                         apply and snapshot strobes to the tiles
Ring reset                ``hnf_ring_reset``      both   Delayed shadow reset and stretched node reset
Snapshot clear            ``hnf_snapshot_clear``  both   Clear of the snapshot registers after a core reset,
                                                         behind a refusal of counter reads
Telemetry pipe            ``hnf_telemetry_pipe``  top    Two register stages on the 512-bit telemetry bus
Test clock control        ``hnf_test_clocks``     top    Root muxes of both trunks, phase counter, phase enables
                                                         and ``scan_phase``
Leaf clock gates          ``hnf_clock_leaf``      top    ``g_group[g].g_CLUSTER.u_core_gate`` and ``u_ring_gate``
                                                         at the tile clock pins and register clusters
Reset synchronizers       ``hnf_reset_sync``      top    One for each clock domain, followed by a pipelined tree
Wrappers                  ``hnf_clock_gate``,     both   The only places where a kit cell is instantiated
                          ``hnf_sync``,
                          ``hnf_clock_mux``,
                          ``hnf_clock_leaf``
========================  ======================  =====  ==========================================================

3. Data path
============

3.1 Windows and tiles
---------------------

A packet is handled by the tile at the segment position where it starts. Tile
k takes the window that starts at segment k, which is segments k to k+3 of the
beat, where segments past 7 come from the next beat (the lookahead segments).
``WINDOW_BYTES`` is 64. Only 64, 72 and 80 are allowed, because a window under
58 bytes leaves the tagged TCP header of the full-load frame outside it. A
window takes ceil(``WINDOW_BYTES``/16) segments and the top holds one fewer
lookahead segments (three at 64 bytes, four at 72 and 80). The window is raised
after the first synthesis only if that brings the tile nearer its estimate.

Tile k always returns its whole window. Its own segment (lane 0) passes through
six registers every cycle, while lanes 1 to 3 and the parser and rewrite stages
are clock gated by a valid start at lane 0 entering each stage. Every segment
therefore reaches the merge through the tile that owns it, and the top needs no
delay line for the data.

3.2 Verdicts and runts
----------------------

The verdict rules are applied in the order of Tufa-HNF interface, section 4.3.
Every drop rule on an IPv4 header that lies wholly in the window (version, IHL,
length, checksum and both fragment rules) comes before the rule that sends a
packet to the slow path because its L4 header ends beyond the window. A fault
that is visible in the window therefore always drops the packet.

Runts are decided in the top. Boundary detection compares each frame that
starts in a beat with the active ``MIN_LENGTH`` and sends the result to the
tile as ``win_runt``. The tile then gives the verdict DROP and counts nothing,
and the top counts the frame in ``RUNTS``. A runt always ends inside its
window, because ``MIN_LENGTH`` is at most 63.

A frame longer than ``MAX_LENGTH``, or an IPv4 frame with verdict PASS or SLOW
that is shorter than its expected length, cannot be dropped once its start has
left. The tile returns the length that the IPv4 header implies, held at 16,383
when it is larger, and the top counts the bytes of the frame. At the end
segment such a frame is marked with ``tx_error`` and counted, as given in
Tufa-HNF interface, section 5.2. Most short frames that end inside their
window are dropped by rule 6 before this check.

3.3 Merge
---------

Every output of a tile is registered in the spine beside the tile, in the
tile's lane registers, with no logic between the tile pin and the register
other than the reset of the flags. In the same stage each write-back slice
registers which window owns its segment, decided from the start and end flags
as they leave the tiles. The write-back selection therefore starts from
registers of the top. When the slices took the tile outputs directly, the
tile's clock-to-output and the wire into the next columns left too little of
the cycle for about ten cells of selection, and those paths missed setup at SS
by up to 140.6 ps on 327 endpoints (run routed S1).

Each write-back slice takes one segment from the window that covers it with an
active start, while the segment belongs to the packet that opened the window,
and otherwise from lane 0 of the tile that owns it. The parts of windows that
fall in the next beat (tiles 5, 6 and 7 at 64 bytes, and tile 4 too at 72 or
80) are written into that beat one cycle later, at the east end where that
beat passes. A packet with a drop verdict has all its segments cleared, up to
its end segment in a later beat, by an open-packet drop state that the merge
keeps across beats. Survivors are then compacted toward segment 0 by three
shift stages of 1, 2 and 4 segments, least significant first. Each segment
moves by the count of removed segments below it, so no two segments collide.

The valid, start and end flags are control and are reset in every pipeline
stage, while the data is not. After the core reset ends, boundary detection
removes input segments until the first start and counts them, so a packet cut
by the reset never leaves as a spliced frame.

3.4 Pipeline and latency
------------------------

The register stages from input to output are listed below. The requirement is
a constant latency of at most 16 cycles.

=====  =========  ==============================  =============================================================
Stage  Cycles     Place                           Function
=====  =========  ==============================  =============================================================
L1     1          top, west end of the spine      Input register, no logic before it
L2     1          top, west end of the spine      Open-packet state, orphan removal, protocol error and discard
                                                  counts, discard until the first start after a core reset
L3     1          top, spine beside each column   Column registers holding segments 2c to 2c+4 for tiles 2c
                                                  and 2c+1 (segments past 7 taken from L1), runt decision,
                                                  drive of the ``win_`` ports
L4     1          tile                            Port register
L5-L8  4          tile                            Parser and rewrite
L9     1          tile                            Port register, drive of the ``rw_`` ports
L10    1          top, spine beside each tile     Lane registers of every ``rw_`` port, owner of each segment
L11    1          top, spine beside each column   Write-back slices
L12    1          top                             Transport east and wrap write-back
L13    1          top, east end                   Drop removal, length checks, compaction
L14    1          top, east end                   Compaction
L15    1          top, east end                   Output register, no logic after it
Total  15                                         One cycle under the limit
=====  =========  ==============================  =============================================================

Stage L10 was added after run routed S1 (section 3.3) and raised the latency
from 14 to 15 cycles. It delays everything behind the tiles by one cycle: the
output bus with all its sideband signals, the wrap write-back, and the length
checks with their count in ``LENGTH_ERRORS``. Boundary detection, the tiles,
the other counters, the telemetry stages, the ring and the commit and snapshot
strobes are unchanged. A commit still switches every active copy on one edge
of ``clk`` (section 7), so a new ``MAX_LENGTH`` now reaches the length checks
of beats that entered one cycle earlier than before, while the beats that the
tiles parse with the new configuration stay the same. The lane registers take
the write-back slices' local copy of the core reset (section 6), so a core
reset clears their flags on the same edge as those of every other stage.

4. Clocks and modes
===================

4.1 Clocks
----------

The clocks are listed below with their SDC names. Setup uncertainty is 3% of
each period and hold uncertainty is 8 ps on every clock. The ring and test
clocks are asynchronous to the core clock.

===================  ==============================  ===========  =======  ======  ===============
SDC name             Source                          Period       Setup    Hold    Modes
===================  ==============================  ===========  =======  ======  ===============
``core_clk``         port ``clk``                    888.9 ps     26.7 ps  8 ps    func, capture
``ring_clk``         port ``ring_clk``               4.000 ns     120 ps   8 ps    func, capture
``test_clk``         port ``test_clk``               833.3 ps     25 ps    8 ps    shift
``shift_clk0`` to    leaf gates of groups 0 to 3     3.333 ns     100 ps   8 ps    shift
``shift_clk3``
``shift_clk``        tile ports ``clk``,             3.333 ns     100 ps   8 ps    shift (tile)
                     ``ring_clk``
===================  ==============================  ===========  =======  ======  ===============

4.2 Clock root and shift phases
-------------------------------

The clock root in ``hnf_test_clocks`` holds one clock mux for each trunk and
the phase counter. Both muxes select ``test_clk`` when ``test_mode`` and
``scan_en`` are both high, which is the shift select. They are listed below.

===================================  ============  ============  ===========
Instance                             Select low    Select high   Output
===================================  ============  ============  ===========
``u_test_clocks.u_core_root_mux``    ``clk``       ``test_clk``  Core trunk
``u_test_clocks.u_ring_root_mux``    ``ring_clk``  ``test_clk``  Ring trunk
===================================  ============  ============  ===========

The phase counter is two bits clocked by the core trunk, so in shift it counts
the edges of ``test_clk`` as 0, 1, 2, 3 and repeats. The counter is held at 0
while ``scan_en`` is low, so shift always starts at phase 0. Its clear is
asynchronous, because outside shift the trunk carries ``clk``, which may be
stopped. After synthesis the two flops are ``DFFASRHQNx1`` cells with
``scan_en`` on their ``RESETN`` pins. They are the only flops outside the scan
chains, because they make the shift phases.

Each group g has a phase enable, which is 1 outside shift and, in shift, 1
while the count is g.

.. code-block:: text

   phase_enable[g] = !(test_mode & scan_en) | (count == g)

The leaf gates of section 4.3 pass the trunk while their group's enable is 1.
Shift clock g is therefore one pulse of ``test_clk`` in every four. It rises
g x 833 ps after phase 0 and is high for 417 ps, which is ``-edges`` 2g+1, 2g+2
and 2g+9 of ``test_clk``. Every leaf output is low whenever ``test_clk`` is
stopped low.

A new count must reach each leaf latch after the rising edge that made it has
closed the latch, or the pulse of that edge goes to the wrong group. The
counter is therefore clocked from the trunk at the depth of the leaf gates,
not at the root. In shift the path from the counter to every leaf latch is
timed on ``test_clk``, with setup to the next rising edge at the latch and hold
to the same edge.

The count leaves the block on ``scan_phase``, so that a scan controller on
``test_clk`` launches each group's scan inputs on a known edge. The launch rule
is given in Tufa-HNF interface, section 7.2.

4.3 Modes and leaf clock gates
------------------------------

The three modes are set by case analysis on ``test_mode`` and ``scan_en`` as
shown below. Capture is at speed on the functional clocks.

=======  =============  ===========  =================  =================
Mode     ``test_mode``  ``scan_en``  Core flops         Ring flops
=======  =============  ===========  =================  =================
func     0              0            ``core_clk``       ``ring_clk``
shift    1              1            ``shift_clk``\ g   ``shift_clk``\ g
capture  1              0            ``core_clk``       ``ring_clk``
=======  =============  ===========  =================  =================

The core and ring trunks each reach every tile clock pin and every register
cluster of the top from the clock root in the spine center. Each pin and
cluster is clocked through a leaf gate, ``hnf_clock_leaf``, which stands beside
it and takes its group's phase enable. The gate is a latch that is open while
its clock is low (``DLLx1_ASAP7_75t_R``) followed by a two-input AND
(``AND2x2_ASAP7_75t_R``) of the clock and the latched enable. The latch holds
the enable while the clock is high, so the AND passes whole pulses only. Every
enable is 1 outside shift, and every leaf then passes its functional clock.

A path between two groups (a tile lane into the next column's write-back
slice, the wraps, the compaction stages) therefore shares the trunk of its
clock path in every mode, and on-chip variation applies only below the point
where the path's two clocks part. With one mux for each group at the root, the
trees of the four groups shared no clock path, and with the 914 ps insertion to
the top's core registers of run top-closure the derates of 1.05 and 0.95 cost
about 90 ps of setup and of hold on every such path.

The leaf gates are listed below. Each is named
``g_group[g].g_CLUSTER.u_core_gate`` on the core trunk or
``g_group[g].g_CLUSTER.u_ring_gate`` on the ring trunk, in the top's own scope,
so that a script finds the group and the cluster in the name. Block
``g_tile[t]`` holds the gates of tile t's clock pins, and every other block
those of a register cluster. The top has 16 tile pin gates and 35 register
cluster gates, 51 in all.

==================  ======  ==========  ======================================================
Block               Groups  Gates       Clocks
==================  ======  ==========  ======================================================
``g_tile[t]``       all     core, ring  ``clk`` and ``ring_clk`` pins of tile t, for t = 2g
                                        and 2g+1
``g_boundary``      all     core        Input and segment registers of boundary detection for
                                        segments 2g and 2g+1, and in group 0 the open-packet
                                        state and counter adds
``g_column``        all     core        Column registers of boundary detection, column g
``g_writeback``     all     core        Lane registers of tiles 2g and 2g+1 and write-back
                                        slices of segments 2g and 2g+1
``g_transport``     all     core        Transport registers of segments 2g and 2g+1, and in
                                        groups 0 and 1 the wrap registers
``g_east_end``      all     core        Compaction and output registers of segments 2g and
                                        2g+1, and in group 0 the length error count
``g_telemetry``     all     core        Telemetry bits 128g to 128g+127
``g_reset``         all     core, ring  Reset tree of group g, and in group 0 the three reset
                                        synchronizers
``g_registers``     0       core, ring  Register block with its ring node, registers,
                                        handshakes and counters
``g_ring_input``    0       ring        Ring input register and its reset delay
==================  ======  ==========  ======================================================

In shift the shift clock of group g is generated on each leaf gate's output
of group g, with the edges of section 4.2. The constraints name these clocks
by group as ``shift_clk0`` to ``shift_clk3``. OpenSTA traces a generated
clock's source latency through sequential arcs as well, and took the path
through the phase counter and the leaf latch into each AND gate's enable,
600 to 1,000 ps later than the trunk. The shift constraints therefore disable
the arcs to Q of every leaf latch. This holds because each latch drives only
its own AND gate and shares that gate's clock net, so its output changes only
while the gate's clock is low, which ``scripts/leaf_gates.tcl`` checks on the
database. The paths from the counter to the latches' D pins stay timed.

The clock tree stage builds both trunks itself. Each root mux stands at the
spine center beside the first buffer of an H-tree that halves the spine three
times and ends in 16 leaf buffers, and each register cluster's gate hangs on
the nearest leaf buffer. The tile clock pins have a root of their own beside
the mux, with one tap in the spine for each tile column, since each tile adds
its own insertion below its pin. Each clock port drives a buffer in the
channel mouth below the spine, so that the tester's driver does not drive the
wire up to the spine center.

The stage copies each register cluster's gate, latch and AND together into
every 60 um bin of each spine half that holds at least 16 of the cluster's
registers, and a smaller bin joins the nearest larger one. The clock gates
below a leaf gate take a copy of their own. The tree builder then builds only
the trees below the leaf gates and below those clock gates. Each gate is
brought to the arrival of the latest gate's registers by delay cells at its
input, a tile gate counting the tile's own insertion from its slow view, and
the delay that every gate of one branch lacks goes at that branch's root. The
latches and the phase counter stay on their gates' input nets throughout.
Trunk nets and every other clock net that drives no register are routed on
M5 to M7.

The leaf is a discrete latch and AND rather than an ICG. Case analysis holds
the enable at 1 in func, and OpenSTA passes no rising edge through an ASAP7 ICG
whose ``ENA`` or ``SE`` is held at 1, so every register behind such a gate
would go untimed in the per-mode timing. OpenSTA propagates the clock through
the AND gate.

The leaves were AO22 clock muxes until run top-trunk B. They chose between the
functional trunk and one of four phase clocks, each made by a clock gate at the
root and carried to the muxes of its group by a tree of its own. In shift the
tile flops then clocked 160 to 240 ps after the top registers of their group,
and 6,257 shift hold buffers followed, 8.95% of the cell area against the
budget of 8%. Each trunk now carries either its functional clock or
``test_clk``, so shift uses the tree of func and capture, and each group's
phase is passed at the leaves.

ASAP7 has no clock mux cell, so ``hnf_clock_mux`` is an AO22 with an inverter
on its select. The select of the root muxes, and with it every phase enable,
must change only while ``clk``, ``ring_clk`` and ``test_clk`` are stopped low,
to avoid a short pulse on the whole trunk. The leaf latches are open while the
trunks are low, so the new enables reach the AND gates before the first rising
edge.

In shift the scan flops take SI, but the ASAP7 scan flop Liberty keeps an
unconditioned setup and hold check on D. Functional paths between groups would
then be timed at 833 ps less uncertainty. The shift constraints therefore set
false paths from each shift clock to each other one, on all 12 pairs, by clock
alone. They hold because no chain crosses between groups, so every path from
one shift clock to another ends at the D pin of a scan flop, at a tile's
functional input or at a clock gate enable that SE holds open.
``scripts/scan_description.tcl`` shows that no chain crosses, since it fails
on a scan flop or tile chain whose SI comes from another group. The shift
simulation loads and unloads every chain with the phases staggered.

5. Shift groups
===============

Group g holds tiles 2g and 2g+1 in floorplan column g, the top's flops of
segments 2g and 2g+1 (their column registers, lane registers, write-back
slices, transport, compaction and output registers) and telemetry bits 128g
to 128g+127. The lane registers of a tile hold its whole window in the tile's
own group, including the lanes that fall in the next beat. The registers that
write the wrapped windows of tiles 5 to 7 into the next beat belong to
segments 0 to 2, so to groups 0 and 1. The top's shared control
(ring node, registers, handshakes, counters and reset synchronizers) runs on
the clocks of group 0. Each group has as many top chains as its flops need
for chains of equal length, 13, 11, 10 and 10.

The share of each group is given below. A tile holds 5,504 scan flops in eight
chains of 688 (run top-scan). The top's flops are those of its synthesized
netlist with the lane registers, 17,676 scan flops in 44 chains (record
lane-registers), and the chain lengths are those that the chain counts give.

=====  ======  ==========  =========  ======  ======  ================
Group  Tiles   Tile flops  Top flops  Total   Share   Top chains
=====  ======  ==========  =========  ======  ======  ================
0      0, 1    11,008      5,234      16,242  26.3%   13 of 402 to 403
1      2, 3    11,008      4,321      15,329  24.8%   11 of 392 to 393
2      4, 5    11,008      4,062      15,070  24.4%   10 of 406 to 407
3      6, 7    11,008      4,059      15,067  24.4%   10 of 405 to 406
All            44,032      17,676     61,708  100%
=====  ======  ==========  =========  ======  ======  ================

The limit is 30% for each group, which every group meets. Assigning the top's
flops by floorplan column instead would give group 3 the east end. The tile's
chains are equal. Group 0 holds the shared control and groups 0 and 1 the wrap
registers, so the groups differ in size, and six chains a group left the top's
chains 39% apart. The chain count of each group is therefore set from its
flops, which keeps the top's chains within 3.8% of each other against the 5%
to which the chains of a level must be balanced. The lane registers added
1,072 flops to every group, with which the earlier counts of 14, 11, 10 and
10 chains would have left the chains 9.1% apart, so group 0 gave up one
chain. The top's chains are shorter than the tile's, and the shift length is
set by the tile's chains, 688 flops.

6. Resets
=========

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and may be asserted
alone at any time for any number of cycles. Each is synchronized in the top by
two plain flops in ``hnf_reset_sync`` and distributed as a synchronous reset
through a pipelined tree for each group, since ASAP7 scan flops have no
asynchronous reset. The ring reset is also synchronized into ``clk`` for the
core side of the commit and snapshot handshakes, whose state on both sides is
reset only by the ring reset. Control (valid, start and end flags, verdict
flags, state machines and counters) is reset. Datapath registers are not.

The core tree has three register levels after its synchronizer. The first
holds one flop for each group. The second holds one flop for each group,
which also drives the reset pins of the group's two tiles, and one for the
register block. The third holds a local copy for each register cluster,
clocked with the registers that it resets and kept apart in synthesis, so that
the placer sets it among its loads. A first-level flop that reset the
register block's 452 flops through buffers missed setup by 196.4 ps on global
routes in run top-one-trunk T3. Each tile registers its reset pin once more, so every
register that carries traffic and every register of the register block that
the core reset clears enters and leaves reset on the same edge. A reset of
one cycle therefore clears the pipeline and the counters together, and no
counter adds the counts of a beat that boundary detection took before the
reset.

The local copies are listed below with the flops that each resets in the
synthesized netlist of record reset-tree, and for ``writeback_rst_n`` in that
of record lane-registers.

========================  ========================  ======  =============================================
Copy                      Module                    Copies  Flops reset by each
========================  ========================  ======  =============================================
``boundary_rst_n[g]``     ``hnf_boundary``          4       Segment registers, 9 or 10, and in group 0
                                                            the open-packet state and counter adds, 23
``column_rst_n``          ``hnf_boundary_column``   4       Column registers, 19 or 20
``writeback_rst_n[g]``    ``hnf_merge``             4       Lane registers and write-back slices, 25 to
                                                            30
``transport_rst_n[g]``    ``hnf_merge``             4       Transport and wrap registers, 12 to 16
``east_end_rst_n[g]``     ``hnf_compaction``        4       Compaction and output registers, 33 to 38
``carry_rst_n``           ``hnf_compaction``        1       Packet carried across beats and length error
                                                            count, 31
``counter_rst_n[r]``      ``hnf_top_registers``     4       One counter, 54
``strobe_rst_n``          ``hnf_top_registers``     1       Apply and snapshot strobes and the core side
                                                            of both handshakes, 24, and the snapshot
                                                            clear's request flag
``active_rst_n``          ``hnf_top_registers``     1       Active configuration, 20, and its clock gate
========================  ========================  ======  =============================================

The ring tree has one level of one flop for each group. It drives the ring
reset pins of the group's two tiles and, in group 0, the top's ring reset
sequence and the ring input register's reset delay. It has no local copies,
since none of its flops drives more than eight loads, and the node and shadow
resets of the register block drive at most 24 on the 4 ns ring clock.

While the core domain is in reset the input bus is ignored, ``tx_valid`` is
low, the counters clear, and the active configuration returns to its reset
values until the next commit. The snapshot registers are cleared after the
reset ends (section 7). While the ring domain is in
reset every ring node is idle, its output is invalid, both handshakes return to
idle and the shadow configuration returns to its reset values. Traffic,
counters and the active configuration are unaffected.

``hnf_ring_reset`` holds the ring nodes in reset for three cycles of
``ring_clk`` after the ring reset is released, and clears the shadow registers
during those cycles, at least three cycles after the nodes entered reset,
however short the reset pulse. The core side of both handshakes is reset by
``ring_rst_n`` synchronized to ``clk``, held for 32 cycles of ``clk`` and then
until the top's node reset, synchronized to ``clk``, is released. It therefore
never samples a request register that the ring reset has not reached yet. A commit whose copy is under way in the core
domain therefore finishes before the shadow values change. The first access
taken after each reset, and each register's reset domain, are given in
Tufa-HNF interface, section 7.1.

7. Register ring
================

The registers, the message format and the outcome of every access are given in
Tufa-HNF interface, section 6. This section gives the design behind them.

The ring runs on ``ring_clk`` from the south-edge ports ``ring_in_valid`` and
``ring_in_data`` through the top's ring input register, the nodes of tiles 0 to
7 and then the top's node, to ``ring_out_valid`` and ``ring_out_data``. Each
node registers the ring, recognizes its node number or the broadcast number,
and answers in place. A tile takes its node number from its ``ring_node`` port,
which the top ties to the instance index, because all eight tiles are one
hardened layout.

Ring writes go to a shadow copy of the configuration in the ring domain. The
commit is a write to ``COMMIT`` in the top's node. Because that node is last on
the ring, a commit reaches the top only after every write ahead of it has
passed its tile, so a commit takes exactly the writes ahead of it. Each tile
counts the commit messages (a header and data word of a write to node 8,
address 0x000) that pass it, and subtracts one at each pulse of
``ring_commit_end``. While its count is not zero the tile refuses shadow writes
with STATUS REFUSED. The top pulses ``ring_commit_end`` once for every commit
message that reaches it, at once when it refuses the commit because another is
in flight, and otherwise when the commit's handshake completes. The shadow
values are therefore stable from before a commit is taken until after every
tile has copied them, which qualifies the crossing.

The commit crosses into the core domain once, as a four-phase handshake
through ``hnf_sync``. Its core side sends ``core_apply`` to every tile through
register pipelines of equal length, and each tile and the top copy shadow to
active configuration on the same beat. The core side answers a request that
arrives while the core domain is in reset with an acknowledge and an error
status, and changes nothing. The ring side never abandons a handshake and
raises a request only while it sees the acknowledge low.

A counter read returns a snapshot. A write to ``SNAPSHOT`` starts a second
four-phase handshake, whose core side sends ``core_snapshot`` to every tile
through equal pipelines, so that every counter is copied on one beat. The top
raises ``ring_snapshot_busy`` to every tile before it raises the snapshot
request toward the core domain, and lowers it only after the acknowledge, so
that no snapshot register changes while a tile can answer a read from it.

A core reset does not clear the snapshot registers directly, since the ring
node of a tile or the top reads them with no qualifier of the core domain. In
each tile and in the top, ``hnf_snapshot_clear`` runs a third four-phase
handshake through ``hnf_sync``. The core reset sets a request flag, and the
request is raised only while the acknowledge is seen low. The ring node refuses
counter reads from the synchronized request and acknowledges one edge of
``ring_clk`` later, when the last read taken before the refusal has registered
its data. The core side clears the snapshot registers at the first edge of
``clk`` at which the reset has ended and the acknowledge is seen, and then
drops the request, which ends the refusal. A snapshot strobe that comes first
cancels the clear, and a part that loads on the clear's edge takes its count.
No snapshot register therefore changes while a ring node can sample it, which
qualifies the crossing from the snapshot registers to the ring.

8. Test
=======

The block has full scan with the ICGs' SE pins on ``scan_en``. Every chain lies
inside one group, so no chain crosses between phases and none needs a lockup
latch. The tile has eight chains, which go straight to top-level scan ports.
The top has 44 chains of its own flops, 13, 11, 10 and 10 in groups 0 to 3.
The scan port of each chain is given in Tufa-HNF interface, section 7.2. The
scan ports are declared in the RTL with outputs tied low, so that the tile's
LEF and RTL agree, and scan insertion connects them.

Chains are stitched after placement by location, inside each group. A tile
chain holds 688 flops and a top chain about 392 to 407, as section 5 tabulates.
Within a chain the flops of the ring tree come first and those of each clock
branch follow one another, so that a chain crosses between branches only a
few times and needs little hold delay. Each chain's order is written to
``scan_chains.txt`` beside the level's stitched netlist.

The shift simulation runs every chain through the final netlists with the four
phases staggered, starts and stops shift, captures on ``clk`` and unloads. The
four-state reset simulation shows no unknown control output, including
``scan_phase``, after reset.

9. Floorplan
============

9.1 Outline
-----------

The block is a rectangle with two rows of four tiles either side of an
east-west spine. Column c, counted from the west, holds tile 2c in the north
row and tile 2c+1 in the south row, which keeps each tile beside the segments
of its window. The tiles face the spine with their long edge. South-row tiles
are placed unmirrored and north-row tiles mirrored about the x axis, so the
pin edge of the one tile layout faces the spine in both rows. The channels
between tiles are 8 um wide, within the limit of 10 um.

The outline is given below in um from the lower-left corner of the die. The
die is derived from the tile's built size (107.95 x 54.27 um) and the spine
height of section 11.6.

======================  ===================================  ===========
Item                    Position                             Size
======================  ===================================  ===========
Die                     0 to 476.82, 0 to 260.55             476.82 x 260.55
South tile row          y 5.1 to 59.4                        54.3 high
Spine                   y 59.4 to 201.4                      142 high
North tile row          y 201.4 to 255.7                     54.3 high
Tile columns 0 to 3     x from 10.5, 126.4, 242.5, 358.4     108 wide
Channels                x 118.5, 234.4, 350.4, each 8 wide   8 wide
Middle third            x 158.9 to 317.9                     158.9 wide
======================  ===================================  ===========

9.2 Placement of the top
------------------------

Boundary detection registers the input once for each column, holding the
segments that the column's two tiles use, so only the raw bus crosses each
column boundary eastward and no segment runs back west. The input and boundary
registers sit at the west end of the spine, and the compaction network and
output registers at the east end. The column registers and write-back slices of
each column are fenced in the spine beside that column. Routing all eight
windows to one merge would put about 5,200 signals through the east end of
the spine. With the write-back beside the tiles, the worst cut into the east
end was crossed by 3,002 nets on the placed database and 3,244 after the
clock tree and global route (section 11.6). These counts were taken on the
100 um spine of run top-closure, whose east-end fence began at x = 400.4 um.

The east-end fence is sized for 1.25 times the synthesized area of its cells,
about 2,130 um2, at a density of 0.35. With the 142 um spine it is 53.6 x
142.0 um and starts at x = 422.7 um, so the worst cut, which lay 6 um west of
the fence, moves about 22 um east with it.

The telemetry registers are fenced in the middle third of the spine, and the
telemetry bus crosses the tile rows on M7. The clock root and the shift phase
generator sit in the spine center, fed from the south edge through the middle
channel of the south row. Each leaf clock gate stands beside the tile clock
pin or register cluster that it clocks (section 4.3). The channels hold no
cells other than repeaters and the feed of clocks, resets and test signals.

9.3 Pins
--------

The pins of the top are placed as listed below. The LEF of the built top is the
final reference for their positions.

===================  =====================================  ======  ============================  ========
Interface            Ports                                  Pins    Edge and span                 Layers
===================  =====================================  ======  ============================  ========
Input bus            ``rx_*``                               1,080   west, y 59 to 201             M4, M6
Output bus           ``tx_*``                               1,096   east, y 59 to 201             M4, M6
Telemetry in         ``telem_in``                           512     north, middle third           M7
Telemetry out        ``telem_out``                          512     south, middle third           M7
Clocks and test      ``clk``, ``rst_n``, ``ring_clk``,      7       south, at the middle channel  M5
                     ``ring_rst_n``, ``test_clk``,
                     ``test_mode``, ``scan_en``
Register ring        ``ring_*``                             34      south, at the middle channel  M5
Top scan             ``scan_in[64:107]``,                   90      south, at the middle channel  M5
                     ``scan_out[64:107]``, ``scan_phase``
Tile scan            ``scan_in[0:63]``, ``scan_out[0:63]``  128     at each tile's channel mouth  M4 to M6
===================  =====================================  ======  ============================  ========

The 131 clock, test, ring and top scan pins lie within 24 um of the die
center, and tile 5's 16 scan pins stand in the same channel mouth. The
scan pins are 108 inputs, 108 outputs and the two bits of ``scan_phase``.
Tile t's chains use ports 8t to 8t + 7, whose pins stand where the channel
beside the tile's west edge meets the die edge, on the west edge for tiles 0
and 1. The telemetry pins of bit i stand one above the other, so each bit
crosses the die straight from north to south on M7.

The tile's window ports lie on its spine-facing long edge on M3 and M5, and its
ring, scan, clock and reset pins on its west edge on M4. Its power pins are on
its M6 straps.

9.4 Routing layers
------------------

Tiles route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power. The top uses M7 for the telemetry bus across the tile rows, since the
tiles leave it free.

9.5 Power grid and bumps
------------------------

The tile grid has M1 and M2 rails and M5 and M6 straps. The top's own cells
have the same rails and straps in the spine, and the top adds M7, M8 and M9
straps over the whole die, which reach each tile's M6 straps. The grid is
built by the power grid stage and is sized for 1.25 times full-load power,
which is above shift power for the tiles and for the top's own cells. The
currents that size it are listed below, at 0.70 V, from the power check of
run routed S1's sign-off, the tile's own run and the project's shift IR
check. Power is that of 1.25 times full load except in the shift row. The
band is where run routed S1 placed the telemetry stages and their port
buffers.

================================  ============  =============  =============================
Region                            Area um2      Power, mW      Density
================================  ============  =============  =============================
Whole die, 1.25 x full load       124,235       195.7          1.6 W/mm2, 280 mA a rail
Whole die, shift                  124,235       143.2          1.2 W/mm2, 205 mA a rail
Tile, each                        5,858         9.8            1.7 W/mm2
Spine, the top's own cells        67,700        117.4          1.7 W/mm2
East end beyond the tiles         1,485         6.7            4.5 W/mm2
Telemetry stages, a 6 um band     1,080         9.6            8.9 W/mm2
================================  ============  =============  =============================

Bumps sit on a 50 um grid over the whole block, VDD and VSS alternating. The
grid is centered on the die, and every bump whose center lies on the die
feeds it, so the die holds 10 x 6 = 60 bumps, 30 of each net, with centers
at x = 13.41 to 463.41 um and y = 5.275 to 255.275 um, and no point of the
die lies more than 25 um in x from a bump column. At 1.25 times full load
each bump carries 9.3 mA on average. Each bump's pad is a 16 um square that
lands on every M9 strap of its net whose center lies under it, and the IR
analysis feeds each such strap at points 4 um apart under the pad.

The straps are listed below. M8 and M9 carry no signal, so each is a comb
of straps of both nets at the kit's spacing for wide metal, with a pitch
that divides the bump pitch, so that every pad lands on the same straps.
The M5, M6 and M7 straps keep the tile's pattern and the top's M7 pitch,
which the telemetry pins stand between, because those layers carry the
spine's signals. One more M7 pair stands near the east edge, beyond the last
strap of the pitch, so that M8 and M9 reach over the output registers.

=========  ======================================  ==================  ===========================
Layer      Straps of each net                      Share of the layer  Joined to the layer above
=========  ======================================  ==================  ===========================
M1, M2     0.018 um rails on every row             cell rails          V2 to V4 stacks at M5
M5         0.12 um at 5.4 um pitch                 2.2%                two V5 bars at M6
M6         0.288 um at 5.4 um pitch                5.3%                3 x 2 V6 cuts at 0.34 and
                                                                       0.08 um pitch
M7         0.544 um at 10.8 um pitch, one pair     5.0%                V7 arrays at 0.078 um pitch
           at x = 473 to 474.5 um
M8         1.5 um at 5 um pitch, 1 um from the     30%                 V8 arrays at 0.114 um pitch
           other net
M9         1.5 um at 5 um pitch, 1 um from the     30%                 bumps
           other net
=========  ======================================  ==================  ===========================

On run routed S1's layout with this grid built in place of its own,
sign-off's IR check reads 1.35% on VDD and 1.20% on VSS at full load,
against 4.13% and 4.62% with the earlier grid, whose M8 and M9 straps were
1.6 um at 25 and 50 um pitch and whose 9 x 5 bumps left 38 um at each end of
the die (run grid G1, record top-power-grid). The largest drop
lies in the telemetry stages' band at the spine's center, where the M5 to M7
straps carry five times the spine's average current. The tile's IR figures
are taken from its M6 pins and do not depend on the bumps.

10. Budgets
===========

The budgets that bind each level are listed below. They are targets. The
figures measured against them are kept in the run records.

============================  =========  =========  ========================================================
Budget                        Tile       Top        Basis
============================  =========  =========  ========================================================
Setup at SS 0.63 V 100 C      0 ps       0 ps       3% uncertainty and 5% OCV included, in all three modes
Hold at SS and FF             0 ps       0 ps       8 ps uncertainty, in all three modes
Setup after placement         -44 ps     -44 ps     within 5% of the core period
Static IR, full load          0.8%       1.6%       section 11.8
Static IR, shift              1.0%       2.0%       section 11.8
SLVT cells                    25%        25%        appliance thermal budget
Hold buffer area              under 8%   under 8%   of cell area
Utilization                   57%        none       tile aspect 2:1
Planned cells in the limits   44,000     38,000     twice the estimate, section 11.5
Shift group share             none       30%        of all scan flops, section 5
Chain balance                 5%         5%         between the chains of a level
============================  =========  =========  ========================================================

Under the SLVT cap the compaction crossbar and the checksum trees are the
critical paths. The RTL is pipelined for about 20 gate levels between flops at
the slow corner.

11. Derivation of sizes and margins
===================================

11.1 Core clock
---------------

The core clock is sized for the 65-byte frame, the shortest legal frame that
uses a single byte of its last segment. It takes five segments, 80 bytes of the
128-byte bus, and 85 bytes on the line with 20 bytes of preamble and gap. The
FCS, removed before the bus, is not counted, which errs on the safe side. The
arithmetic is as follows.

======================================  ======================================
Quantity                                Value
======================================  ======================================
Bits a frame on the line                (65 + 20) x 8 = 680
Frames a second at 1.2 Tb/s             1.2e12 / 680 = 1.765e9
Frames a beat                           128 / 80 = 1.6
Clock needed                            1.765e9 / 1.6 = 1.103 GHz
Clock chosen                            1.125 GHz, 888.9 ps, 2.0% above need
======================================  ======================================

The same count gives the need for any frame length L as 1,171.9 MHz x
16 ceil(L/16) / (L + 20). It is at most 1,125 MHz for every length up to
112 bytes. It exceeds 1,125 MHz for some lengths from 113 bytes and for every
length from 481 bytes, by at most 3.8% (1,168 MHz at 1,505 bytes), because the
bus at 1.125 GHz moves 1,152 Gb/s of frame bytes. A stream of such long frames
at the full 1.2 Tb/s line rate is more than the bus can carry. The block has no
backpressure, so such traffic must be limited before it reaches the input bus.

11.2 Workload throughput
------------------------

The full-load workload sends 66-byte 802.1Q-tagged TCP frames back to back,
five segments each, which is 1.6 frames a beat. At 1.125 GHz that is 1.8e9
frames a second, and with 20 bytes of preamble and gap each frame is 688 bits
on the line, so the workload carries 1.8e9 x 688 = 1,238 Gb/s. The testbench
reports the throughput and latency of this run, and they must reach 1,200 Gb/s
and at most 16 cycles.

11.3 Port budgets
-----------------

The port budgets are set by the neighbours of the block, and the block keeps
the rest of the period less the setup uncertainty, as listed below. Budgets are
from the mean clock arrival at the registers.

===========================  ============  ==========  ============================  ============================
Ports                        Clock         Period      Outside                       Inside
===========================  ============  ==========  ============================  ============================
``rx_*``                     core_clk      888.9 ps    400 ps, the aggregator abuts  889 - 400 - 26.7 = 462 ps
``tx_*``                     core_clk      888.9 ps    445 ps, half the period       889 - 445 - 26.7 = 417 ps
``telem_in``, ``telem_out``  core_clk      888.9 ps    445 ps each side              417 ps each side
``ring_*``                   ring_clk      4.000 ns    1.6 ns, 40% of the period     4.000 - 1.6 - 0.12 = 2.28 ns
``scan_in``, ``scan_out``    shift_clk\ g  3.333 ns    1.333 ns, 40% of the period   3.333 - 1.333 - 0.1 = 1.9 ns
``scan_phase``               test_clk      833.3 ps    333 ps, 40% of the period     833 - 333 - 25 = 475 ps
===========================  ============  ==========  ============================  ============================

The input and output buses are registered at the pins with no logic between,
so the inside share is wire and buffering from the edge to the register
column. The telemetry bus has its two register stages in the top, which that
block's budget fixes. Each inside share of 417 ps covers the route of about
128 um on M7 between the die edge and the registers fenced at the spine
center, which was about 110 um with the 100 um spine. By the platform's M7
resistance and capacitance that route has about 1.6 kohm and 19 fF, or about
15 ps of wire delay.

11.4 Tile ports
---------------

Both sides of every tile port are registered. The tile keeps 40% of the period
on its side of each port and the top the other 60%, as listed below. The tile's
constraints express this as input and output delays of 60% of the period.

===========================  ===========  ============  ============
Ports                        Period       Tile side     Top side
===========================  ===========  ============  ============
``win_*``, ``rw_*``,         888.9 ps     356 ps        533 ps
``core_apply``,
``core_snapshot``
Ring ports                   4.000 ns     1.6 ns        2.4 ns
Scan ports                   3.333 ns     1.333 ns      2.0 ns
===========================  ===========  ============  ============

The tile side holds only the route from the pin to the port register. The top
side covers the route from a column register to the tile pin, or from the tile
pin to its lane register and to the owner registers of the write-back slices
up to three segments east (section 3.3). That route was about 120 um with the
100 um spine and grows by the 21 um that the spine's half-height gained, to
about 140 um. The shares are fractions of the period and were not timed again
for the 142 um spine. Until run routed S1 the top side of ``rw_*`` also held
about ten cells of the slices' selection, which missed setup by up to 140.6 ps
there (section 3.3). With the 100 um spine a path from a column
register of column 3 to tile 6 missed setup by 402 ps on the global routes of
run top-closure, where routing had lengthened it.

11.5 Tile and cell counts
-------------------------

The tile holds about 4,450 scan flops at 0.3645 um2 and 17,550 other cells at
0.10 um2, which is 1,622 + 1,755 = 3,377 um2 of cells. At 57% utilization that
is 5,925 um2, and at an aspect of 2:1 the tile is 110 x 55 um (6,050 um2). The
planned cells in the limits are twice the estimates (44,000 for the tile and
38,000 for the top), since synthesis settings alone move the count by half. The
size check allows a synthesized netlist of 1.5 times that setting.

11.6 Spine tracks
-----------------

The east-west signals at each column boundary are estimated below. An input
segment is 135 bits (data, valid, start, end and empty). A window lane returned
to a write-back slice is 131 bits (data and the start, drop and slow flags of
its window). A written-back segment is 152 bits (the input's 135 bits, slow,
drop, expected length and its check flag).

======================================  ==============  ==============  ==============
Signals                                 Columns 0 to 1  Columns 1 to 2  Columns 2 to 3
======================================  ==============  ==============  ==============
Input segments of the current beat      6 x 135 = 810   4 x 135 = 540   2 x 135 = 270
Lookahead segments of the next beat     3 x 135 = 405   3 x 135 = 405   3 x 135 = 405
Window lanes to write-back slices       5 x 131 = 655   6 x 131 = 786   6 x 131 = 786
Written-back segments going east        2 x 152 = 304   4 x 152 = 608   6 x 152 = 912
Control, resets and ring                about 50        about 50        about 50
Total                                   about 2,220     about 2,390     about 2,420
======================================  ==============  ==============  ==============

The horizontal tracks per um of spine height are listed below. About 70% of
them are taken as usable, the rest going to the rails and pin access of the
spine's own cells and to power straps.

=======  ================  ===========  ==================
Layer    Track pitch       Tracks/um    Usable tracks/um
=======  ================  ===========  ==================
M2       7 in each 270 nm  25.9         18.1
M4       48 nm             20.8         14.6
M6       64 nm             15.6         10.9
M4, M6                     36.5         25.5
All                        62.4         43.7
=======  ================  ===========  ==================

M2 is counted at the same 70% as M4 and M6, although a rail covers one of its
seven tracks in each row and the pin access of the spine's cells takes more of
it than of the upper layers. Its share is therefore the least certain.

The nets that cross each column boundary within the spine were counted on the
top's placed database and after its clock tree and global route (run
top-closure, net bounding boxes). They were taken on the 100 um spine of that
run. The counts are listed below. The boundaries match the estimate above
within 10%. The worst cut lies 6 um west of that floorplan's east-end fence,
where the written-back segments of all columns and the lanes of column 3 enter
the compaction network.

======================  ============  ============  ============  ================
Database                Columns 0-1   Columns 1-2   Columns 2-3   Worst, x 394 um
======================  ============  ============  ============  ================
Placed                  2,205         2,235         2,227         3,002
Clock tree and routes   2,283         2,317         2,309         3,244
======================  ============  ============  ============  ================

8 um beside each tile row is kept for the escape of the window pins, so a
spine of h um offers 43.7 x (h - 16) usable tracks. The 8 um is a choice, not
a derived figure, where the first plan kept 10 um. It keeps a routing band of
126 um within a spine that the outline goal allows. With the 100 um spine of
the first floorplan the worst boundary took 63% and the worst cut 88% of them,
and global routing lengthened nets around the spine. The worst boundary at half
of the usable tracks needs h = 2,317 / 0.5 / 43.7 + 16 = 122 um, and the worst
cut at half would need 164 um, which the outline goal of 125,000 um2 does not
allow. The spine is 142 um, close to the largest height that the outline goal
allows on the row grid. The worst boundary then takes 42% and the worst cut
59% of the usable tracks. M4 and M6 alone offer 3,213 usable tracks in the
126 um band, of which the worst boundary would take 72% and the worst cut
101%, so part of the east-west load must run on M2.

11.7 Die size
-------------

The die width is four tiles of 107.95 um and three channels of 8 um, plus
10.5 um at each end for the edge pins of the buses, rounded up to the site
grid of 0.054 um. The height is two tile rows of 54.27 um and the 142 um
spine, plus 5 um at the north and south edges for the edge pins, rounded up
to the row grid of 0.27 um. The die of section 9.1 has an area of 124,235 um2,
within the outline goal of 125,000 um2.

The pin sites of each edge are listed below. Pins stand at least 0.128 um
apart on the top's edges and 0.144 um apart on the tile's, so a site falls on
every second, third or fourth track of a layer.

=========================  ======  ==========================================  ======  ======
Edge                       Length  Sites                                       Total   Pins
=========================  ======  ==========================================  ======  ======
Top, west                  142 um  986 on M4 at every third track, 1,109 on    2,095   1,080
                                   M6 at every second track
Top, east                  142 um  As the west edge                            2,095   1,096
Top, south middle channel  48 um   333 on M5 at every third track              333     259
Tile, spine-facing edge    108 um  750 on M3 at every fourth track, 750 on     1,500   1,076
                                   M5 at every third track
=========================  ======  ==========================================  ======  ======

The tile's other 60 signal pins are on its west edge on M4.

11.8 IR shares
--------------

Static IR must stay within 3% on each rail at 1.25 times full-load power, which
is 2.4% at full-load power, and within 3% at shift power. In the hierarchy the
drops of the two levels add, so the limit is shared out. The tile gets one
third, measured from its M6 pins, and the top two thirds, measured from the
bumps to the tile pins and its own cells, because the top's grid carries the
current of all eight tiles.

===========  ======  ======  ======
Workload     Tile    Top     Sum
===========  ======  ======  ======
Full load    0.8%    1.6%    2.4%
Shift        1.0%    2.0%    3.0%
===========  ======  ======  ======

The full-load activity is that of the throughput workload, in which every frame
is rewritten. The shift workload is random fill on all chains at 300 MHz, with
each group shifting on its own phase.
