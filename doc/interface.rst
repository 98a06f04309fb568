..
   ----------------------------------------------------------------------
   interface.rst
   Ports, bus rules, registers and resets of Tufa-HNF
   ----------------------------------------------------------------------

==========================
Tufa-HNF interface
==========================

1. Overview
===========

Tufa-HNF normalizes the IPv4 header and the TCP or UDP header of every packet
on a 1024-bit segmented packet bus. Each packet leaves on an equal bus after a
constant latency, either rewritten, unchanged and marked for the slow path, or
removed. This document gives everything that is seen at the ports of the top
``tufa_hnf`` and of the hardened tile ``hnf_tile``, and is the reference from
which the block is verified.

The parameters that fix the sizes used below are listed in the following table.

============================  =======  ==============================================
Parameter                     Value    Meaning
============================  =======  ==============================================
``WINDOW_BYTES``              64       Bytes of a packet seen by its tile
``WINDOW_SEGMENTS``           4        Segments in a window, ceil(WINDOW_BYTES/16)
``LOOKAHEAD_SEGMENTS``        3        Segments of the next beat held by the top
``TILE_SCAN_CHAINS``          8        Scan chains in each tile
``TOP_SCAN_CHAINS``           44       Scan chains of the top's own flops
``SCAN_CHAINS``               108      Scan ports of the top, 8 x 8 + 44
``LATENCY``                   15       Cycles from an input beat to its output beat
============================  =======  ==============================================

2. Packet bus
=============

2.1 Segments and byte order
---------------------------

The input bus ``rx_`` and the output bus ``tx_`` each carry eight segments of
16 bytes in every cycle of ``clk``. Segment k occupies data bits
``[128k+127:128k]``. Byte j of a segment (j = 0 is first on the wire) occupies
bits ``[128k+8j+7:128k+8j]``. A packet's bytes therefore run from low to high
bits, and from segment 0 to segment 7.

The sideband signals of segment k are given in the following table.

===================  ==============  ====================================================
Signal               Bits of k       Meaning
===================  ==============  ====================================================
``valid``            ``[k]``         Segment k holds packet bytes
``sop``              ``[k]``         Segment k holds the first byte of a packet
``eop``              ``[k]``         Segment k holds the last byte of a packet
``empty``            ``[4k+3:4k]``   Unused bytes at the top of an end segment, 0 to 15
``slow`` (output)    ``[k]``         With ``sop``: the packet was not parsed, see 4.5
``error`` (output)   ``[k]``         With ``eop``: the frame failed a length check, see 5.2
===================  ==============  ====================================================

``empty`` is read only with ``eop``. An end segment holds 16 - ``empty`` bytes,
in byte lanes 0 upward. ``sop``, ``eop``, ``empty`` and the output's ``slow``
and ``error`` have no meaning on a segment whose ``valid`` is low.

2.2 Input bus rules
-------------------

The input bus has no backpressure and may carry a new beat in every cycle.
A packet occupies consecutive segment positions from its start segment to its
end segment, continuing from segment 7 of one beat to segment 0 of the next.
All its segments are valid. Idle segments (``valid`` low) may stand between
packets. Frames carry no FCS. The protocol allows at most two starts in a
beat. More are processed in the same way and are not counted as errors.

Departures from these rules are handled as follows.

* A valid segment that is neither a start nor inside an open packet is an
  orphan. It is removed and counted in ``DISCARDED_SEGMENTS``.
* A ``sop`` or ``eop`` on a segment whose ``valid`` is low is ignored and
  counted in ``PROTOCOL_ERRORS``, once for the segment.
* A start inside an open packet is counted in ``PROTOCOL_ERRORS``. The new
  start is taken, so the open packet leaves without an end segment, as it
  arrived.

2.3 Output bus rules
--------------------

Survivors of each beat are compacted toward segment 0 in their input order, so
the valid segments of an output beat are always segments 0 to n-1. A packet
that continues into the next beat resumes at segment 0 of that beat, so idle
segments can appear at the top of a beat inside a packet. Output bytes, ``sop``,
``eop`` and ``empty`` are those of the input, after rewriting. A dropped packet
is removed with all its segments, including those in later beats.

Every segment leaves exactly ``LATENCY`` cycles after it was sampled at the
input, in the output beat that corresponds to its input beat. The latency does
not depend on traffic or configuration.

2.4 Throughput
--------------

The block takes a beat in every cycle with no stall. With 66-byte 802.1Q-tagged
TCP frames sent back to back, five segments each, it carries 1.6 frames a cycle,
which is 1,238 Gb/s of Ethernet line rate at 1.125 GHz counting 20 bytes of
preamble and gap a frame.

3. Top ports
============

3.1 Port list
-------------

The ports of ``tufa_hnf`` are listed below. Directions are seen from the block.

=====================  =========  ==========  =================================================
Port                   Direction  Width       Function
=====================  =========  ==========  =================================================
``clk``                in         1           Core clock, 1.125 GHz
``rst_n``              in         1           Core reset, asynchronous, active low
``ring_clk``           in         1           Register ring clock, 250 MHz
``ring_rst_n``         in         1           Ring reset, asynchronous, active low
``test_clk``           in         1           Test clock, 1.2 GHz, used in shift
``test_mode``          in         1           Test mode, static during a test
``scan_en``            in         1           Scan shift enable
``rx_data``            in         1024        Input bus data
``rx_valid``           in         8           Input segment valid
``rx_sop``             in         8           Input segment start
``rx_eop``             in         8           Input segment end
``rx_empty``           in         32          Input segment empty bytes
``tx_data``            out        1024        Output bus data
``tx_valid``           out        8           Output segment valid
``tx_sop``             out        8           Output segment start
``tx_eop``             out        8           Output segment end
``tx_empty``           out        32          Output segment empty bytes
``tx_slow``            out        8           Output slow-path mark, with ``tx_sop``
``tx_error``           out        8           Output length error mark, with ``tx_eop``
``telem_in``           in         512         Telemetry bus from the north
``telem_out``          out        512         Telemetry bus to the south
``ring_in_valid``      in         1           Ring word valid
``ring_in_data``       in         16          Ring word
``ring_out_valid``     out        1           Ring word valid
``ring_out_data``      out        16          Ring word
``scan_in``            in         108         Scan chain inputs
``scan_out``           out        108         Scan chain outputs
``scan_phase``         out        2           Shift phase count, see 7.2
=====================  =========  ==========  =================================================

3.2 Telemetry
-------------

``telem_out`` is ``telem_in`` delayed by exactly two cycles of ``clk``. The
telemetry bus is not reset and is not affected by either reset.

4. Packet processing
====================

4.1 Windows
-----------

A packet is parsed from its first ``WINDOW_BYTES`` bytes, the window. Byte
offsets below count from the first byte of the packet. When the packet ends
inside the window, bytes at and after its end are parsed as zero. The frame
length is the number of valid bytes from the start to the end of the packet.

A window lane belongs to the packet while no earlier lane of the window holds
its end and no start stands between lane 0 and that lane. Lanes that do not
belong, and idle lanes, are parsed as zero. A packet cut by a start inside it
(section 2.2) therefore has no end in its window.

4.2 Parse graph
---------------

The Ethernet header is 14 bytes, with the EtherType at offsets 12 and 13. When
that EtherType is 0x8100, one 802.1Q tag follows, the EtherType is read at
offsets 16 and 17, and the IPv4 header starts at offset 18. Otherwise the IPv4
header starts at offset 14. This start is called L3 below. A packet is IPv4 when
its EtherType is 0x0800. Only one tag is accepted, so a second 0x8100 makes the
packet non-IPv4.

The IPv4 fields used are the version and IHL (L3+0), DSCP and ECN (L3+1), total
length (L3+2, L3+3), the flags and fragment offset (L3+6, L3+7), TTL (L3+8),
protocol (L3+9) and the header checksum (L3+10, L3+11). FO is the fragment
offset in units of 8 bytes. The L4 header starts at L4 = L3 + 4 x IHL. TCP is
protocol 6 and UDP is protocol 17. The TCP fields used are the data offset and
reserved bits (L4+12), the flags (L4+13) and the checksum (L4+16, L4+17).

4.3 Verdict
-----------

Every packet gets exactly one verdict, PASS, SLOW or DROP. The rules below are
applied in order and the first that matches decides. A DROP increments the
counter of its reason in the packet's tile, except for runts, which the top
counts. A SLOW increments the tile's ``SLOW_PATH`` counter.

=====  ============================================================  ========  ===================
Rule   Condition                                                     Verdict   Counter
=====  ============================================================  ========  ===================
1      Frame length below ``MIN_LENGTH``                             DROP      top ``RUNTS``
2      Not IPv4                                                      PASS      none, unchanged
3      Version is not 4                                              DROP      ``BAD_VERSION``
4      IHL below 5                                                   DROP      ``BAD_IHL``
5      L4 beyond the window (L3 + 4 x IHL > ``WINDOW_BYTES``)        SLOW      ``SLOW_PATH``
6      Total length below 4 x IHL, or the frame ends in the          DROP      ``BAD_LENGTH``
       window and is shorter than L3 + total length
7      Header checksum is wrong                                      DROP      ``BAD_CHECKSUM``
8      TCP, FO = 0, total length - 4 x IHL below 20, rule enabled    DROP      ``TINY_FRAGMENT``
9      TCP, FO = 1, rule enabled                                     DROP      ``OVERLAP_FRAGMENT``
10     FO = 0 and the fixed L4 header ends beyond the window         SLOW      ``SLOW_PATH``
       (TCP: L4 + 20, UDP: L4 + 8, greater than ``WINDOW_BYTES``)
11     TCP, FO = 0, SYN and FIN both set, rule enabled               DROP      ``SYN_FIN``
12     Otherwise                                                     PASS      none, rewritten
=====  ============================================================  ========  ===================

The header checksum is right when the 16-bit ones' complement sum of the
2 x IHL header words is 0xFFFF. Rules 3 to 9 therefore judge every IPv4 header
that lies wholly in the window before the L4 window rule, so a fault that is
visible in the window always drops the packet. The rule enables are bits of
``RULES`` (6.3). Later fragments (FO above 0) are not parsed beyond the IPv4
header, and rule 11 and the TCP rewrite do not apply to them.

4.4 Rewrite
-----------

A packet with verdict PASS under rule 12 is rewritten as follows. Each step has
an enable bit in ``RULES``.

==================  ==============================================================  ==================
Step                Change                                                          Applies to
==================  ==============================================================  ==================
TTL floor           TTL becomes ``TTL_FLOOR`` when it is lower                      IPv4
DSCP remap          DSCP becomes ``DSCP_MAP[DSCP]``, ECN is kept                    IPv4
Option NOP          Bytes L3+20 to L4-1 become 0x01                                 IPv4, IHL > 5
TCP flag scrub      Byte L4+13 is ANDed with the inverse of ``SCRUB_MASK[7:0]``,    TCP, FO = 0,
                    and bits 3 to 0 of byte L4+12 with the inverse of               total length at
                    ``SCRUB_MASK[11:8]``                                            least 4 x IHL + 20
==================  ==============================================================  ==================

Checksums are updated incrementally by equation 3 of RFC 1624,
HC' = ~(~HC + ~m + m'), in 16-bit ones' complement arithmetic (end-around
carry). For the IPv4 header, m is the ones' complement sum of the old values of
header words 0 and 4 and of every option word (words 10 to 2 x IHL - 1), and m'
is that of their new values. For TCP, m and m' are the old and new values of TCP
header word 6 (bytes L4+12 and L4+13). A checksum is rewritten only when at
least one byte that it covers has changed, so a packet that no step changes
passes with all its bytes unchanged. Bytes outside the fields named here are
never changed.

4.5 Slow path
-------------

A packet with verdict SLOW passes with all its bytes unchanged, and ``tx_slow``
is high on its start segment. The top's length checks still apply to it.

5. Frame length checks
======================

5.1 Runts
---------

A frame shorter than ``MIN_LENGTH`` ends inside its window. It is dropped and
counted in ``RUNTS``, whatever its contents.

5.2 Length errors
-----------------

For every IPv4 packet with verdict PASS or SLOW the expected length is
L3 + total length, taken as 16,383 when it is larger. A frame that is longer
than ``MAX_LENGTH``, or an IPv4 frame with verdict PASS or SLOW that is shorter
than its expected length, leaves with ``tx_error`` high on its end segment and
is counted once in ``LENGTH_ERRORS``. The ``MAX_LENGTH`` check applies to every
frame that leaves with an end segment. Most short frames that end inside their
window are dropped by rule 6 before this check. A frame cut by a start inside
it has no end segment and gets no length check.

6. Register ring
================

6.1 Ring and messages
---------------------

The ring runs on ``ring_clk``. A word enters at ``ring_in_data`` when
``ring_in_valid`` is high and passes, one register stage each, through the ring
input register of the top, the nodes of tiles 0 to 7 and the top's node, to
``ring_out_data``. Each node registers the word and may change it in place. The
ring never stalls and drops no word. Each node has an input and an output
register, so a word takes 19 cycles of ``ring_clk`` from ``ring_in`` to
``ring_out``.

A message is two words on consecutive cycles, a header and then a data word.
Messages may follow each other with no gap. A header whose next cycle has
``ring_in_valid`` low is not a message. No node reads or writes for it, though
the node it names may have set its STATUS. The header is laid out as shown below.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
[15:14]    STATUS      0 when sent; set by the node that takes the message
[13:10]    NODE        Tile 0 to 7, top 8, all tiles 15
[9]        WRITE       1 for a write, 0 for a read
[8:0]      ADDRESS     Register address in the node
=========  ==========  ======================================================

The data word of a write carries the write data and leaves unchanged. For a
read it returns with the read value, zero-extended. Write data is cut to the
register's width. A write to a
read-only register returns ERROR and changes nothing. A node that takes a
message sets STATUS to the larger of the STATUS it received and its own code,
listed below. A node 15 message is
taken by every tile, so it returns with the worst code of the eight tiles and
the read value of tile 7. The top's node does not take node 15.

========  =========  ===========================================================
STATUS    Name       Meaning
========  =========  ===========================================================
0         NONE       No node took the message
1         DONE       Written or read
2         REFUSED    Not done, because a commit, a snapshot or a snapshot clear was in flight
3         ERROR      Not done, because the address is not mapped or is read-only
========  =========  ===========================================================

6.2 Shadow and active configuration
-----------------------------------

Ring writes go to a shadow copy of each configuration register, in the ring
domain. Reads return the shadow copy. Traffic uses an active copy in the core
domain, which takes the shadow values only at a commit, in the same cycle of
``clk`` in all eight tiles and the top.

A commit is a write of any value to ``COMMIT`` in the top (node 8). The commit
takes exactly the shadow writes that are ahead of it on the ring. This follows
from the ring order: the top's node is last, so every earlier write has passed
its tile before the commit reaches the top. Once a commit message has passed a
tile, that tile refuses shadow writes (STATUS REFUSED) until that commit has
ended at the top. A commit ends when its handshake completes, or at once when
the top refuses it because another commit is in flight. Shadow values are
therefore stable from before the commit is taken until after every tile has
copied them. The top refuses writes to ``MIN_LENGTH`` and ``MAX_LENGTH`` while
``COMMIT`` bit 0 is high. A tile reads all of its active configuration in one
stage, so every packet is parsed and rewritten under one commit's
configuration.

The commit crosses into the core domain as a four-phase handshake. Its core
side copies shadow to active in every tile and in the top through pipelines of
equal length, then acknowledges. If the core domain is in reset when the request
arrives, the core side acknowledges with an error and copies nothing.
``COMMIT`` reads back the state of the last commit.

Counter reads return a snapshot. A write of any value to ``SNAPSHOT`` in the top
starts a second four-phase handshake, whose core side copies every counter of
the tiles and the top into its snapshot register on one edge of ``clk``. Each
counter counts at its own pipeline stage, so one copy holds a different input
beat for each stage, as the tables of counters in sections 6.3 and 6.4 give. A
tile refuses reads of its snapshot registers from the fourth rising edge of
``ring_clk`` after the one at which the top takes the write until the second
after the handshake completes, and the top refuses its own while ``SNAPSHOT``
bit 0 is high. A read answered before then returns the previous snapshot, so a
host reads counters after ``SNAPSHOT`` reads back with bit 0 low.

A core reset does not clear the snapshot registers at once. Each tile and the
top refuse reads of their snapshot registers from at most four rising edges of
``ring_clk`` after the core reset reaches them, clear the registers after the
reset has ended, and answer reads again within ten cycles of ``ring_clk`` after
the core reset ends, or after the first access that follows a ring reset if that
is later. A read answered before the refusal returns the previous snapshot, and
a read after it returns zero until the next snapshot. No read returns a value
that is partly cleared.

6.3 Tile registers
------------------

Each tile (node 0 to 7) holds the registers below. Configuration registers are
written and read through their shadow copy. Counters are read from their
snapshot and are 48 bits wide, read 16 bits at a time with word w at address
base + w. Word w holds bits 16w+15 to 16w of the counter. Addresses not listed
return ERROR.

==============  ==========  =====  ======  ================  ======================================
Address         Name        Bits   Access  Reset value       Function
==============  ==========  =====  ======  ================  ======================================
0x000 + i       DSCP_MAP    6      RW      i                 New DSCP for DSCP i, i = 0 to 63
0x040           TTL_FLOOR   8      RW      0x00              Lowest TTL that leaves
0x041           SCRUB_MASK  12     RW      0x000             TCP bits cleared by the flag scrub
0x042           RULES       7      RW      0x70              Rule enables, below
0x080 + 4r + w  COUNTER     16     R       0                 Word w of counter r, w = 0 to 2
==============  ==========  =====  ======  ================  ======================================

The bits of ``RULES`` are listed below.

=====  ===============================================
Bit    Enables
=====  ===============================================
0      TTL floor
1      DSCP remap
2      TCP flag scrub
3      Option NOP
4      Rule 8, tiny first fragment
5      Rule 9, offset-one fragment
6      Rule 11, SYN with FIN
=====  ===============================================

The tile counters r are listed below. Each counts the verdict of stage L8 of
the pipeline (Tufa-HNF specification, section 3.4).

===  =====================  =========================================
r    Name                   Counts
===  =====================  =========================================
0    BAD_VERSION            Drops by rule 3
1    BAD_IHL                Drops by rule 4
2    BAD_LENGTH             Drops by rule 6
3    BAD_CHECKSUM           Drops by rule 7
4    TINY_FRAGMENT          Drops by rule 8
5    OVERLAP_FRAGMENT       Drops by rule 9
6    SYN_FIN                Drops by rule 11
7    SLOW_PATH              Verdicts SLOW, rules 5 and 10
===  =====================  =========================================

6.4 Top registers
-----------------

The top (node 8) holds the registers below. ``MIN_LENGTH`` and ``MAX_LENGTH``
have shadow and active copies like the tiles' configuration.

==============  ===============  =====  ======  ===========  =================================================
Address         Name             Bits   Access  Reset value  Function
==============  ===============  =====  ======  ===========  =================================================
0x000           COMMIT           2      RW      0            Write starts a commit; read: bit 0 busy,
                                                             bit 1 the core was in reset during the
                                                             last commit
0x001           SNAPSHOT         2      RW      0            Write starts a snapshot; read as ``COMMIT``
0x002           MIN_LENGTH       6      RW      60           Shortest frame that is not a runt
0x003           MAX_LENGTH       14     RW      1518         Longest frame without a length error
0x010 + 4r + w  COUNTER          16     R       0            Word w of top counter r, w = 0 to 2
==============  ===============  =====  ======  ===========  =================================================

A write to ``COMMIT`` while a commit is in flight, or to ``SNAPSHOT`` while a
snapshot is in flight, is refused. Bit 1 of ``COMMIT`` and of ``SNAPSHOT`` is
defined only while bit 0 is low. The top counters r are listed below with the
pipeline stage at which each counts (Tufa-HNF specification, section 3.4). Each
is 48 bits wide and wraps.

===  =====================  =====  ============================================================
r    Name                   Stage  Counts
===  =====================  =====  ============================================================
0    RUNTS                  L3     Frames dropped by rule 1
1    LENGTH_ERRORS          L13    Frames marked with ``tx_error``
2    PROTOCOL_ERRORS        L2     Flags on idle segments, and starts inside an open packet
3    DISCARDED_SEGMENTS     L2     Orphan segments removed, including those after a core reset
===  =====================  =====  ============================================================

7. Clocks, resets and modes
===========================

7.1 Resets
----------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is
synchronized in the top and distributed as a synchronous reset. Either reset
can be asserted alone, at any time, and must be held low for at least one
cycle of its clock. ``rst_n`` must stay high for at least four cycles of
``ring_clk`` between two core resets.

While the core domain is in reset, the input bus is ignored, ``tx_valid`` is
low, every counter is cleared, counter reads are refused, and the active
configuration of every tile and the top returns to its reset value. The shadow
configuration, the ring and any handshake in flight are unaffected. After the
core reset ends, input segments are discarded and counted in
``DISCARDED_SEGMENTS`` until the first start, so a packet cut by the reset never
leaves as a spliced frame. A packet whose first beats left before the reset
leaves without an end segment. The active configuration stays at its reset values
until the next commit. The snapshot registers are cleared after the core reset
ends, as section 6.2 gives.

While the ring domain is in reset, every node is idle and ``ring_out_valid`` is
low, words on ``ring_in`` are lost, both handshakes return to idle and the
shadow configuration returns to its reset values. Traffic, counters and the
active configuration are unaffected. The nodes stay in reset for three cycles
of ``ring_clk`` after the ring reset is released, and the shadow registers are
cleared during those cycles, at least three cycles after the nodes entered
reset. A commit whose copy is under way therefore finishes before the shadow
values change.

Both clocks must run while either reset is low and while a commit or a
snapshot is in flight. The handshakes cross between the domains through
synchronizers on both clocks, so a stopped ``clk`` holds the core side of a
commit where it is. A ring reset and a new commit during such a stop can end
with ``COMMIT`` reading done, without error, and nothing applied. The bench
does not cover a stopped clock.

The edge from which each reset acts and the first access after it are given in
the table below, in rising edges of the reset's clock. The edge from which a
reset acts is counted from the first edge at which the pin is sampled low, and
the first access from the first edge at which it is sampled high. Each of those
is edge 1, whatever the length of the reset.

==============  ==========================================  ==========================================
Reset           Acts                                        First access taken
==============  ==========================================  ==========================================
``rst_n``       The pipeline, ``tx_valid`` and the          The input beat sampled at edge 5 of
                counters clear at edge 6 of ``clk``. Every  ``clk``
                beat still in the pipeline at that edge is
                lost.
``ring_rst_n``  ``ring_out_valid`` is low from edge 5 of    The ring word sampled at edge 8 of
                ``ring_clk``. Every word that has not       ``ring_clk``
                reached ``ring_out_data`` by edge 4 is
                lost, and so is every word sampled on
                ``ring_in`` before the first access.
==============  ==========================================  ==========================================

7.2 Test modes
--------------

The modes are set by ``test_mode`` and ``scan_en`` as follows.

=======  =============  ===========  ============================
Mode     ``test_mode``  ``scan_en``  Flops are clocked by
=======  =============  ===========  ============================
func     0              0            ``clk`` and ``ring_clk``
shift    1              1            Shift clock of their group
capture  1              0            ``clk`` and ``ring_clk``
=======  =============  ===========  ============================

In shift, a two-bit counter on ``test_clk`` counts 0, 1, 2, 3 and repeats. It
is cleared as soon as ``scan_en`` is low, and held at 0 while it stays low.
Shift clock g is one pulse of ``test_clk`` in every four, given while the count
is g, so it rises g x 833 ps after shift clock 0. ``scan_phase`` shows the
count, registered on ``test_clk`` after the block's clock tree.
Group g holds tiles 2g and 2g+1 and a share of the top's flops. Its scan inputs
are captured, and its scan outputs change, at the rising edge of shift clock g.
Shift clock g rises at the edge of ``test_clk`` at which a flop on ``test_clk``
samples ``scan_phase`` equal to g. A scan controller on ``test_clk`` launches
the ``scan_in`` bits of group g at the next rising edge, at which it samples
g+1, and samples the ``scan_out`` bits of group g at an edge at which it samples
g.

``clk``, ``ring_clk`` and ``test_clk`` must be stopped low while ``test_mode``
or ``scan_en`` changes, because the clock selects are gates without glitch
protection. No edge of ``test_clk`` is needed with ``scan_en`` low before the
first shift, because the counter clears without a clock. ``scan_phase`` is
defined in the three modes above. With ``scan_en`` high and ``test_mode`` low
the counter runs on ``clk``.

The scan ports of each group are listed below. Tile t's chain c is on port
8t + c. The top's own chains follow from port 64, group by group, and each
group has as many as its share of the top's flops needs for chains of equal
length (``GROUP0_SCAN_CHAINS`` to ``GROUP3_SCAN_CHAINS`` in the RTL package).

=======  ======================  ===========================
Group    Tiles                   Scan ports
=======  ======================  ===========================
0        0, 1                    0 to 15, 64 to 76
1        2, 3                    16 to 31, 77 to 87
2        4, 5                    32 to 47, 88 to 97
3        6, 7                    48 to 63, 98 to 107
=======  ======================  ===========================

8. Tile ports
=============

The hardened tile ``hnf_tile`` takes the window of one segment position. Tile k
receives segments k to k+3 of a beat, where segments past 7 are the first
segments of the next beat, as lanes 0 to 3 of its window. Its outputs for a
window change at the fifth rising edge of ``clk`` after the edge that samples
its inputs. Every input is sampled by a register and every output is driven by
one.

=======================  =========  ======  ========  ================================================
Port                     Direction  Width   Clock     Function
=======================  =========  ======  ========  ================================================
``clk``                  in         1                 Core clock of the tile's group
``rst_n``                in         1       clk       Synchronous core reset, active low
``ring_clk``             in         1                 Ring clock of the tile's group
``ring_rst_n``           in         1       ring_clk  Synchronous ring reset, active low
``scan_en``              in         1                 Scan shift enable
``scan_in``              in         8                 Scan chain inputs
``scan_out``             out        8                 Scan chain outputs
``win_data``             in         512     clk       Window, lane i in bits [128i+127:128i]
``win_valid``            in         4       clk       Lane valid
``win_sop``              in         1       clk       Lane 0 is a packet start
``win_eop``              in         4       clk       Lane end
``win_empty``            in         16      clk       Lane empty bytes
``win_runt``             in         1       clk       The packet at lane 0 is a runt
``core_apply``           in         1       clk       Copy shadow to active configuration
``core_snapshot``        in         1       clk       Copy counters to snapshot registers
``rw_data``              out        512     clk       Rewritten window
``rw_valid``             out        1       clk       Lane 0 valid
``rw_sop``               out        1       clk       Lane 0 start
``rw_eop``               out        1       clk       Lane 0 end
``rw_empty``             out        4       clk       Lane 0 empty bytes
``rw_drop``              out        1       clk       With ``rw_sop``: verdict DROP
``rw_slow``              out        1       clk       With ``rw_sop``: verdict SLOW
``rw_length``            out        14      clk       With ``rw_length_check``: expected frame length
``rw_length_check``      out        1       clk       With ``rw_sop``: the packet is IPv4, PASS or SLOW
``ring_in_valid``        in         1       ring_clk  Ring word valid from the previous node
``ring_in_data``         in         16      ring_clk  Ring word from the previous node
``ring_out_valid``       out        1       ring_clk  Ring word valid to the next node
``ring_out_data``        out        16      ring_clk  Ring word to the next node
``ring_commit_end``      in         1       ring_clk  One pulse when a commit ends at the top
``ring_snapshot_busy``   in         1       ring_clk  A snapshot is in flight
``ring_node``            in         3       static    Node number, tied by the top to the tile index
=======================  =========  ======  ========  ================================================

``rw_data`` lane 0 is always the tile's own segment. Lanes 1 to 3 hold the
rewritten window only in the cycle in which ``rw_sop`` and ``rw_valid`` are
high, and are otherwise undefined. The tile takes ``core_apply`` and
``core_snapshot`` in the cycle in which they are high. Because all eight tiles
are one hardened layout, each takes its node number from ``ring_node``, which
the top ties to the index of the instance.
