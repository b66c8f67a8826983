========================================================================
r18: three-lane derivative, sign-off of the closed and recovered layouts
========================================================================

The layout of commit 9021325 (``make final GRADE=l3``, the spare ties
dont_touch), signed off by ``signoff run signoff/halfbeak_l3.toml
--record`` and, after ``make views GRADE=l3`` (leakage recovery and the
hand-off views), ``signoff run signoff/halfbeak_l3_recovered.toml
--record``; then ``make level-checks-closed GRADE=l3`` and ``make
level-checks-recovered GRADE=l3``, the project's own checks on both routed
netlists. The committed views and spare-cell table are this run's.

.. code-block:: text

   SIGNOFF PASS halfbeak_l3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS halfbeak_l3_recovered: 30 passed; not applicable: antenna, levels, faults, record

``record`` wrote each run's figures to ``runs/signoff.csv``.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Closed
     - Recovered
   * - Setup at SS, worst of both modes
     - +74.7 ps
     - +11.4 ps
   * - Hold, worst of both modes and three corners
     - +15.6 ps (``shift`` at FF)
     - +15.6 ps
   * - Die, core
     - 159.516 x 113.940 um (18,175 um2), core 17,881 um2
     - frozen
   * - Utilization at placement (floorplan check)
     - 53.4%
     - frozen
   * - Placed cells besides taps, fill and macros
     - 24,813 (531 spare cells and 117 spare ties among them)
     - the same, 1,354 resized to another Vt
   * - Hold buffers by cause
     - 1,543 (6.2% of the cells): 1,137 scan, 382 functional, 24 both
     - the same
   * - Wire
     - 156,537 um, 225,676 vias, no router violation
     - the same
   * - Workload power at TT (test=workload,lanes=3, 45.5 us)
     - 52.55 mW charged (36.5 mW from the models and 2 mW more per SRAM)
     - 52.50 mW
   * - Static drop, ``VDD`` / ``VSS``
     - 1.07% (7.5 mV) / 1.04% (7.3 mV)
     - the same
   * - Leakage at TT, macros included
     - 1.0406 mW
     - 1.0357 mW (goal at most 1.038)
   * - Standard-cell leakage at TT
     - 8.495 uW: RVT 2.849, LVT 2.240, SLVT 3.406
     - 4.162 uW: RVT 3.008, LVT 1.031, SLVT 0.123
   * - Vt mix (all cells; without the 648 spare and tie cells)
     - SLVT 1.6%, RVT 92.4%; SLVT 1.6%, RVT 92.2%
     - SLVT 0.1%, RVT 97.8%; SLVT 0.1%, RVT 97.7%
   * - Tile overhead beyond 22E (bench)
     - 24 cycles (goal at most 29)
     - 24 cycles
   * - Coverage by the design's own bench
     - lines 99.7%, branches 98.9%
     - the same
   * - Mutants caught by the design's own bench
     - 93.3% of all, 95.0% in control
     - the same

The spare cells are all RVT and the recovery left every one as it was.
The leakage recovery swapped 1,354 of 1,536 low-Vt logic cells, saved
4.304 uW at TT and kept +10.1 ps of setup and +15.7 ps of hold on its own
timing; the 359 LVT clock buffers stay.

Clocks
======

From the clock report of the closed layout, the flow's extraction without
derates (the recovery swaps no clock cell):

.. code-block:: text

   group                clock  sinks  min (ps) mean (ps)  max (ps) skew (ps)    corner
   all registers        clk     5513     258.5     280.5     295.7      37.2    SS
   all registers        clk     5513     145.0     155.5     165.0      20.1    FF
   port registers       clk      126     258.7     267.7     272.0      13.3    SS
   port registers       clk      126     146.9     151.0     152.8       6.0    FF
   macros               clk        8     194.2     204.6     232.5      38.3    SS
   macros               clk        8     102.3     110.1     128.6      26.4    FF
   all registers        pclk      85      78.7      79.4      80.2       1.5    SS
   all registers        pclk      85      43.7      44.5      45.1       1.5    FF

Sign-off reads a mean ``clk`` arrival of 276.4 ps at SS, 36.3 ps of skew
and 18.9 ps of port-register skew.

Worst paths
===========

Sign-off's extracted slack of the ten worst endpoints of ``func`` beside
the slack of the same endpoint on the placed design (ideal clocks,
placement-estimated wires), from ``make worst-paths``. Release 1.0's
worst setup endpoint had +105.4 ps (``u_out_stage.o2_sum[13]``) and its
``o4_beat`` +115.0 ps (run r05). Here the three-lane beat packing in front
of ``o4_beat`` has +92.3 ps (``o4_beat[24]``, +82.7 ps at placement), and
the worst path is lane 0's accumulator loop from ``p4_clear``, a 24-bit
ripple of full adders whose launch clock, on the interpolation gate's
branch, arrives 45 ps after the capture clock on the accumulate gate's.

.. list-table:: func mode, 10 worst setup endpoints at SS
   :header-rows: 1
   :widths: 34 18 30 6 6 6

   * - Endpoint
     - Register group
     - Startpoint (routed)
     - Routed (ps)
     - Placed (ps)
     - Difference (ps)
   * - ``g_lane[0].u_lane.accumulator[22]$_DFF_P_/D``
     - lane 0 accumulator
     - ``g_lane[0].u_lane.p4_clear$_DFF_P_/QN``
     - 74.7
     - 89.2
     - -14.5
   * - ``g_lane[0].u_lane.accumulator[23]$_DFF_P_/D``
     - lane 0 accumulator
     - ``g_lane[0].u_lane.p4_clear$_DFF_P_/QN``
     - 77.5
     - 92.6
     - -15.1
   * - ``g_lane[0].u_lane.p1_difference[15]$_DFF_P_/D``
     - lane 0 P1 difference
     - ``g_lane[0].u_lane.t2_blend[1]$_DFF_P_/QN``
     - 80.1
     - 106.6
     - -26.5
   * - ``g_lane[0].u_lane.accumulator[20]$_DFF_P_/D``
     - lane 0 accumulator
     - ``g_lane[0].u_lane.p4_clear$_DFF_P_/QN``
     - 83.0
     - 98.4
     - -15.4
   * - ``g_lane[0].u_lane.accumulator[19]$_DFF_P_/D``
     - lane 0 accumulator
     - ``g_lane[0].u_lane.p4_clear$_DFF_P_/QN``
     - 83.8
     - 98.6
     - -14.8
   * - ``g_lane[2].u_lane.accumulator[22]$_DFF_P_/D``
     - lane 2 accumulator
     - ``g_lane[2].u_lane.accumulator[0]$_DFF_P_/QN``
     - 87.8
     - 67.7
     - +20.1
   * - ``g_lane[1].u_lane.accumulator[23]$_DFF_P_/D``
     - lane 1 accumulator
     - ``g_lane[1].u_lane.p4_carry$_DFF_P_/QN``
     - 90.2
     - 86.6
     - +3.6
   * - ``g_lane[1].u_lane.accumulator[22]$_DFF_P_/D``
     - lane 1 accumulator
     - ``g_lane[1].u_lane.p4_carry$_DFF_P_/QN``
     - 90.3
     - 86.3
     - +4.0
   * - ``g_lane[0].u_lane.accumulator[18]$_DFF_P_/D``
     - lane 0 accumulator
     - ``g_lane[0].u_lane.p4_clear$_DFF_P_/QN``
     - 91.0
     - 105.8
     - -14.8
   * - ``u_out_stage.o2_sum[102]$_DFF_P_/D``
     - output O2 sum
     - ``u_out_stage.g_multiplier[2].booth[5]$_DFF_P_/QN``
     - 91.5
     - 120.2
     - -28.6

.. list-table:: func mode, 10 worst hold endpoints at FF
   :header-rows: 1
   :widths: 34 18 30 6 6 6

   * - Endpoint
     - Register group
     - Startpoint (routed)
     - Routed (ps)
     - Placed (ps)
     - Difference (ps)
   * - ``g_lane[0].u_lane.p2_carry_save[37]$_DFF_P_/SI``
     - scan shift (lane 0 P2 carry save)
     - ``g_lane[2].u_lane.entry_record[32]$_DFF_P_/QN``
     - 19.3
     - 47.6
     - -28.3
   * - ``u_out_stage.out_valid$_DFFE_PP_/SI``
     - scan shift (output out valid)
     - ``u_out_stage.g_entry[4].data[36]$_DFF_P_/QN``
     - 19.8
     - 35.2
     - -15.4
   * - ``g_lane[2].u_lane.accumulator[2]$_DFF_P_/SI``
     - scan shift (lane 2 accumulator)
     - ``u_out_stage.o1_acc[50]$_DFF_P_/QN``
     - 20.1
     - 26.8
     - -6.7
   * - ``g_lane[1].u_lane.entry_table_lane[1]$_DFF_P_/D``
     - lane 1 entry table lane
     - ``u_sequencer.bc_tbl_lane[1]$_DFF_P_/QN``
     - 20.1
     - 41.7
     - -21.7
   * - ``g_lane[1].u_lane.p2_carry_save[46]$_DFF_P_/SI``
     - scan shift (lane 1 P2 carry save)
     - ``g_lane[1].u_lane.p2_base[13]$_DFF_P_/QN``
     - 20.1
     - 26.3
     - -6.2
   * - ``g_lane[0].u_lane.u_position_dot.carry_save[22]$_DFF_P_/SI``
     - scan shift (lane 0 position dot carry save)
     - ``g_lane[0].u_lane.u_position_dot.partial_rows[105]$_DFF_P_/QN``
     - 20.3
     - 30.6
     - -10.3
   * - ``g_lane[1].u_lane.p4_clear$_DFF_P_/SI``
     - scan shift (lane 1 P4 clear)
     - ``u_out_stage.o3_scaled[20]$_DFF_P_/QN``
     - 20.4
     - 42.2
     - -21.9
   * - ``g_lane[0].u_lane.g1_dy[9]$_DFF_P_/SI``
     - scan shift (lane 0 G1 dy)
     - ``g_lane[0].u_lane.g1_dy[13]$_DFF_P_/QN``
     - 20.6
     - 28.3
     - -7.7
   * - ``u_csr.overlong_count[12]$_DFFE_PP_/SI``
     - scan shift (CSR overlong count)
     - ``u_csr.overlong_count[10]$_DFFE_PP_/QN``
     - 20.7
     - 30.3
     - -9.6
   * - ``g_lane[0].u_lane.u_position_dot.partial_rows[110]$_DFF_P_/SI``
     - scan shift (lane 0 position dot partial rows)
     - ``g_lane[0].u_lane.u_position_dot.partial_rows[107]$_DFF_P_/QN``
     - 20.8
     - 29.7
     - -8.9


Own checks
==========

Both routed netlists passed every check, each with its failing case:

- scan flush through the 16 chains, 5,592 flops in 4,432 shift cycles,
  with the 100 spare flops left out by name; fails on two swapped flops;
- four-state reset simulation of the RTL, the synthesized netlist and the
  routed netlist; fails on a netlist with the core reset tied off;
- the Vt mix, all cells and without the spare cells, as above; fails on
  the low-RVT case;
- leakage by Vt class, the clock report at SS and FF, and the hold buffers
  by cause, as above;
- the register report: 5,598 flops, 92.6% of the ``clk`` flops and all 8
  macro clock pins gated, 494 ungated and 6 off the chains, each with its
  reason, and the 100 spare flops and 9 spare clock gates apart; fails on
  reasons that leave out the synchronizers;
- the spare-cell table of each routed layout held to the floorplan's: 648
  cells in 7 islands, masters, places, ties and open outputs; fails on a
  table with one gate's master changed;
- on a copy of the table without its first flop: the scan stitch and the
  placement checks (a variant of the flow), the floorplan check, the scan
  flush and the register report each fail on that flop;
- the floorplan check of the placed layout (325 items), and its failing
  cases on routing layers up to M8 and on a 58% utilization target;
- the unit bench of ``TILE_COUNT`` on release 1.2's source and on the
  derivative's (both lane counts, two seeds each), and its failing case
  on the one-cycle-early count;
- the derivative's source against release 1.2's, and its failing case.

Mutants
=======

Both runs drew the same mutants; three survive, each argued equivalent
under the specification:

- the reset of ``u_out_stage.empty_done`` (as in releases 1.1 and 1.2);
- ``result_valid`` of lane 1 stuck at 0: the lanes run in lockstep, the
  output stage reads lane 0's ``res_valid`` only, the engine's busy term
  ORs every lane's, and lane 1's accumulator, which the stuck bit no longer
  clocks in the result cycle, is cleared by the next pass's ``p4_clear``
  before it is read again;
- ``!write_table_wdata_hi`` stuck at 1 in ``u_csr.finish_execute`` (as in
  release 1.2, at the specification's clocks only).

Times
=====

The closed run took 32 minutes and the recovered one 35, side by side.

