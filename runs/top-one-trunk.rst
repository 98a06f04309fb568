..
   ----------------------------------------------------------------------
   top-one-trunk.rst
   Record of the top's one clock trunk for every mode
   ----------------------------------------------------------------------

=====================================
Run record: one clock trunk per clock
=====================================

1. Runs
=======

Run top-trunk B reached the shift flops through four phase trees of their
own, and took 6,257 shift hold buffers, 8.95% of the cell area against the
budget of 8%. This pass selects ``clk`` or ``test_clk`` once at the root of
each trunk and passes each group's phase at the leaves, by a latch and an AND
gate in front of each tile clock pin and register cluster (specification,
sections 4.2 and 4.3). The runs are listed below in the order they were made.
Every run used six threads, the RTL of the one-trunk change and the final
views of tile-signoff C. Each started from the same stitched top.

=====  ======================================================  ==========================================
Run    Change against the run before                           Outcome
=====  ======================================================  ==========================================
T1     Latches and phase counter on the trunks, root muxes     stopped in shift hold repair
       AO22x1
T2     Latches and counter held off the trunks while the       stopped in shift hold repair
       trees are built, root muxes AO22x2
T3     Tile gate placement mended, latch arcs to Q disabled    global route judged in three modes
       in shift, shift hold repaired one corner a session
=====  ======================================================  ==========================================

2. Clock tree
=============

In run T1 the tree builder split each trunk into a tree for the 145 AND
gates and a tree for the 147 latches and counter flops, and balanced one
against the other with chains of up to 14 delay buffers. Core latency at SS
on placement estimates ran from 433.9 to 1,047.6 ps, and the root mux, an
AO22x1 far from the first tree buffer, took 168 ps. From run T2 on, the
clock tree stage takes the latch and counter clock pins off the trunks,
builds the trees, and then joins each latch to the net at its own AND gate's
input and the counter to that of the nearest core gate (162 pins). The
trunks then have one kind of sink, and ``scripts/leaf_gates.tcl`` checks
that each latch shares its gate's clock net.

Run T2 showed that the tile pin gates had never been placed beside the tile
clock pins. The database keeps bracketed names escaped, so the pattern
``g_tile\[`` of the clock tree stage matched none of them, and each tile's
mux or gate was placed as a register cluster at the centroid of its one
sink, the tile's origin corner, up to 53 um from the pin. Run top-trunk B
had the same fault. From run T3 the patterns take the backslash, and the
stage stops unless it finds all 32 tile gate cells. The AND gates moved to
the pins and the func hold buffers rose from 2,439 to 3,454.

3. Shift hold
=============

The phase clocks are generated clocks on the AND gates' outputs. OpenSTA
traced their source latency through the phase counter and each latch into
the gate's enable, which made the capture edge 600 to 1,000 ps late, and hold
at the tile pins read -1,072.0 ps in run T2. The shift constraints now
disable the latches' arcs to Q (specification, section 4.3).

Run T3's shift hold repair still found 15,400 violating endpoints and
stopped after 13,517 buffers (RSZ-0060) at -505.9 ps. The flow loads the
slow and the fast corner in one session, and a generated clock's latency
then mixes them. One path read as below, the capture edge of the fast
corner taken along the slow trunk.

.. code-block:: text

   Startpoint: u_merge.g_writeback[3].u_slice.seg_data[82]$_DFF_P_ (shift_clk1)
   Endpoint:   u_merge.east_data_q[466]$_DFF_P_ (shift_clk1), hold, fast
     14.9 1275.1 ^ g_group[1].g_writeback.u_core_gate.u_and_copy3/Y   launch
     29.3 1706.4 ^ g_group[1].g_transport.u_core_gate.u_and_copy7/Y   capture
                  -401.2   slack (VIOLATED)
   Same path in func, both corners loaded alike
     14.9  434.0 ^ g_group[1].g_writeback.u_core_gate.u_and_copy3/Y
     15.1  503.7 ^ g_group[1].g_transport.u_core_gate.u_and_copy7/Y
                    12.2   slack (MET)

The top's shift hold is therefore repaired in two sessions of one corner
each, fast and then slow, and global route reports shift one corner a
session. The two sessions of run T3 were run by hand from the stage's own
func-repaired database, in the order that the stage now runs them, and the
stage was then marked current. Run top-trunk B's shift clocks were generated
clocks too, so its 6,257 shift hold buffers were repaired against the same
mixed latency.

=================================  ==============  ==============
Hold repair                        top-trunk B     T3
=================================  ==============  ==============
Func buffers                       2,047           3,454
Shift buffers, fast corner         6,257 (both)    1,767
Shift buffers, slow corner                         15
Shift slack after repair, FF       not recorded    +12.0 ps
Hold buffer area, clock tree       8.95%           5.80%
=================================  ==============  ==============

The hold buffer area is that of ``scripts/hold_buffers.tcl`` on the clock
tree stage's database, 5,236 buffers of 526.9 um2 in 9,092.6 um2.

4. Global route
===============

Run T3's global route took 4.5 min, and the stage with its reports 13.4
min. It ended with no overflow after three extra rounds, against 253 edges
in run top-trunk B. Its figures are listed below for each mode on
global-route parasitics. Shift is reported one corner a session.

====================  ==============  ==============  ==============  ==============
Figure                top-trunk B     T3 func         T3 capture      T3 shift
====================  ==============  ==============  ==============  ==============
Overflowed edges      253             0               0               0
Setup WNS, SS         -176.3 ps       -196.4 ps       -196.4 ps       -94.3 ps
Setup TNS, SS         -31,769 ps      -22,895 ps      -22,895 ps      -244 ps
Setup violators       711             597             597             5
Hold WNS, FF          -15.9 ps        -28.9 ps        -28.9 ps        -10.3 ps
Hold TNS, FF          -321 ps         -2,251 ps       -2,251 ps       -380 ps
Hold violators        66              219             219             80
Slew violators        876             815             815             569 to 803
====================  ==============  ==============  ==============  ==============

The congestion map of run T3 is shown below (``scripts/congestion_map.py``,
no gcell over 100%).

.. image:: top-one-trunk-congestion.png
   :width: 700
   :alt: Global route congestion of run T3, spine between the two tile rows

The worst func paths are of two kinds. The core reset tree's first flop
reaches the register block's length registers through four placement
buffers of fanout 17 to 60 and two hold buffers, launched through six delay
buffers below the trunk's branch and captured through the block's clock gate.
The tile lanes into the next column's write-back slice follow, as in run
top-trunk B. ``telem_in`` is no longer among the worst 20.

.. code-block:: text

   Startpoint: core_tree_q[0]$_DFF_P_ (core_clk)
   Endpoint:   u_top_registers.max_length[11]$_SDFF_PN0_ (core_clk)
     1   23.0  195.4   92.8  115.6 ^ u_test_clocks.u_core_root_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
     2   10.5   30.3  124.9  240.5 ^ clkbuf_0_core_trunk_clk/Y (BUFx12_ASAP7_75t_L)
    13   21.8   34.8   36.3  813.0 ^ delaybuf_86_core_clk/Y (BUFx12_ASAP7_75t_L)
    60   81.1  220.8  116.2 1197.1 ^ place30051/Y (BUFx5_ASAP7_75t_L)
     1    1.3   44.4  126.7 1755.7 v hold37464/Y (HB4xp67_ASAP7_75t_R)
     1    1.7   51.4  128.5 1884.2 v hold35770/Y (HB4xp67_ASAP7_75t_R)
                            -196.4   slack (VIOLATED)
   Startpoint: u_tile3 (core_clk)
   Endpoint:   u_merge.g_writeback[5].u_slice.seg_data[46]$_DFF_P_
                            -138.5   slack (VIOLATED)

The five shift setup misses are the phase counter, on the core trunk, into
the latches of ring gates, whose trunk reaches them earlier: -94.3 ps at
``g_group[0].g_ring_input.u_ring_gate.u_latch``. The two trunks carry the
same test clock in shift but are built as separate trees.

5. Clock figures
================

``scripts/clock_skew.tcl`` measured run T3's global-route database on its
global-route parasitics, one corner a session. The func figures were taken
with the constraints of commit f00d34d, whose leaf latch arcs are disabled
in func as well, since with them live the script read data arrivals through
the latches as clock arrivals (1,092 to 1,262 ps). Insertion is given as
minimum, mean and maximum in ps.

=================================  ==========================  ==========================
Figure                             SS                          FF
=================================  ==========================  ==========================
Top core registers, func           811.2 / 851.3 / 929.8       484.9 / 510.2 / 562.0
Tile clock pins, core, func        582.4 / 602.2 / 630.2       350.1 / 371.6 / 405.6
Tile flops, core, func (pin plus   833.6 / 853.4 / 881.4       484.4 / 516.9 / 562.6
the tile's own 251.2 and 145.3)
Top ring registers, func           533.6 / 553.8 / 590.6       328.5 / 342.4 / 361.6
Tile clock pins, ring, func        426.9 / 456.1 / 490.8       265.0 / 289.6 / 321.7
Top registers, shift, group 0      552.1 / 857.3 / 925.8       338.8 / 514.4 / 558.0
Skew in shift, groups 0 to 3       373.7, 332.4, 330.3, 375.7  219.2, 200.4, 194.1, 220.2
=================================  ==========================  ==========================

In func the tile flops now clock within the range of the top's core
registers, 2 ps from their mean at SS, where in run top-trunk B the tile
pins stood at 483.5 to 529.7 ps against registers at 690.1 to 820.5 ps on
placement estimates. The top's core registers still spread over 118.6 ps,
against the 44.4 ps that the script allows, because the tree builder
balances with delay chains below its branches.

In shift both trunks carry the test clock, and each group's flops on the
ring trunk clock about 300 ps before those on the core trunk at SS. That is
the shift skew of 330 to 376 ps. The ring trunk is short because it has
few sinks, and its latency does not matter in func, where ring paths are
crossings. Delaying the ring trunk to the core trunk's latency would close
the gap and the ring latches' setup misses.

6. Ring trunk delay
===================

From run T4 the clock tree stage brings the ring gates to the core gates'
mean arrival at SS by buffers at the ring root, added one at a time until
the gap is under 15 ps. Run T4 placed the top again, because the scan input
exception of commit d2ad629 had changed the flow's constraints, and that
exception also made the flow's repair chase scan input paths to ring flops
at -708.8 ps. Its figures therefore mix the two changes. The exception was
restored in commit 72a9c9e. Run T4's clock tree stage is compared with run
T3's below.

=================================  ==============  ==============
Figure                             T3              T4
=================================  ==============  ==============
Ring trunk delay buffers           none            10
Ring to core gate arrival, SS      about -300 ps   +4.7 ps
Func hold buffers                  3,454           2,485
Shift hold buffers, fast and slow  1,767 and 15    1,544 and 2
Hold buffer area, clock tree       5.80%           4.59%
=================================  ==============  ==============

Run T4's global route took 20.8 min and left 352 overflowed edges, at most
4 horizontal and 6 vertical on one edge, where run T3's left none. Its
placement differs from run T3's through the exception, and the two causes
were not separated. Its timing reports were not read. The ring trunk delay
stays in the clock tree stage, to be judged again on a placement with the
restored exception.

7. What failed or went unchecked
================================

- Two mutants of the one-trunk RTL survive the bench (27 of 30 and 19 of 20
  caught, above both bars). Mutant 12 opens the group 0 transport gate's
  latch while its clock is high, and mutant 23 holds the ring root mux's
  inverted select at 1. A bench check on the 51 leaf gate outputs caught
  mutant 12, but sign-off's design check refuses a bench that reaches
  inside the design, and the mutants' netlist has no such scopes, so it was
  not kept. A check at the ports with ``ring_clk`` running in shift passed
  on the mutant 23 copy too, since that mutant loses ring pulses rather
  than adding them, so it was not kept either. A test that runs one shift
  stretch twice, with ``ring_clk`` stopped and running, and compares
  ``ring_out`` at every test clock edge was not written. Mutants 13 and 97
  survive as before.
- The four-state reset check passed on a copy whose leaf latch output was
  always X, since Icarus takes a change from 0 to X as a rising edge, so it
  does not show that the leaf latches are known after reset.

- Runs T1 and T2 were stopped in shift hold repair, and run T3's stage
  failed there (RSZ-0060) before the repair was split by corner.
- The root mux drives its trunk over a long wire with 190 ps of slew, and
  the tree builder still puts its balancing chains below its branches
  (finding F1). Neither was changed in this pass.
- The ring gates' latches missed setup in shift by up to 94.3 ps in run T3,
  because the ring trunk reached them about 300 ps early. Run T4's ring
  trunk delay was not judged at global route apart from the exception.
- The input-port registers were not moved to the mean arrival, and the
  port register offsets from the mean were not measured.
- Run T3's stages read constraints whose latch arcs were disabled in shift
  alone. Commit f00d34d disables them in func and capture too, which removes
  the gating checks at the AND gates there (+105.5 ps at worst at the clock
  tree stage). The func figures of section 4 were not taken again.
- The shift simulation ran on run T3's stitched top with the final tiles
  (109 chains, 57,371 flops, no mismatch, Verilator, 943 s to compile), not
  on a routed netlist.
- No detailed route was made of this pass.
