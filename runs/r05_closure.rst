=========================================
r05: closure on the head, clean checkout
=========================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
9e1ac62, with ``build/`` empty and an empty ``HOME``. It rebuilt the engine
from synthesis to GDS, gave SIGNOFF PASS on ``signoff/halfbeak.toml`` (28
checks, both modes at SS, TT and FF, the outline goal included), and the
project's own checks passed on the routed netlist. The same run then built
and signed off the recovered layout, which run r06 records.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 175 s
   PASS  ir           2 of 2 items passed, 599 s
   PASS  drc          3 of 3 items passed, 605 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS halfbeak: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures that touch the SRAMs rest on their typical-only timing and power
view (derated 10% for timing), so every slack, power and drop figure below
is an estimate.

Hold margin
===========

The flow repairs hold to its margin on estimated wires, at the clock tree
and again after global routing. In run r04 that margin was 15 ps, and
sign-off's extraction left 73 endpoints in ``func`` and 77 in ``shift``
under 15 ps at FF, the worst at +8.9 ps. Every one was a scan input
(``SI``): a flop's ``QN`` wired straight to the next flop's scan input, or
five chain heads fed from ``scan_in``. Those paths are a few microns of
wire, so a small error in the estimate of the wire or of the clock branch
at each end is the whole margin. Sign-off read them up to 6.1 ps worse than
the global-route estimate. The hold margin is now 22 ps (15 ps plus that
error, rounded up), so the flow's last repair before detailed routing pads
them with the error included.

==============================================  ============  ============
Figure                                          r04           r05
==============================================  ============  ============
Hold margin of the flow's repair                15 ps         22 ps
Worst hold, sign-off (``shift``, FF)            +8.9 ps       +16.8 ps
Worst hold, ``func`` at FF                      +11.5 ps      +18.5 ps
Endpoints under 15 ps at FF, ``func/shift``     73 / 77       0 / 0
Worst setup, ``func`` at SS                     +98.1 ps      +105.4 ps
Hold buffers                                    2,372         3,767
Placed standard cells                           30,006        31,402
Cell area                                       5,034.6 um2   5,145.5 um2
Utilization of the core                         55.3%         55.8%
==============================================  ============  ============

The 1,395 extra hold buffers are small RVT buffers, 2.2% of the cell area.
Repairing only the 77 endpoints after routing would have cost fewer
buffers, but it needs an incremental route of the closed layout. The margin
keeps closure in the flow's own stages.

Worst endpoints after routing
=============================

The tables give sign-off's extracted slack of the ten worst endpoints of
each mode beside the slack that the same endpoint had on the placed design
of run r02 (after global placement, ideal clocks, placement-estimated
wires), from ``make worst-paths``. A negative change is what routing and
the clock tree cost.

.. list-table:: ``func``, ten worst setup endpoints at SS
   :header-rows: 1
   :widths: 44 28 9 9 10

   * - Endpoint
     - Register group
     - Routed (ps)
     - Placed (ps)
     - Change (ps)
   * - ``u_out_stage.o2_sum[13]/D``
     - output O2 sum
     - 105.4
     - 121.3
     - -15.9
   * - ``u_edge_in.ready/D``
     - record input ready
     - 108.8
     - 162.6
     - -53.8
   * - ``u_out_stage.o2_sum[47]/D``
     - output O2 sum
     - 112.7
     - 131.9
     - -19.2
   * - ``u_out_stage.o2_sum[63]/D``
     - output O2 sum
     - 114.0
     - 144.5
     - -30.5
   * - ``u_out_stage.o4_beat[41]/D``
     - output O4 beat
     - 115.0
     - 111.4
     - +3.5
   * - ``u_out_stage.o2_sum[98]/D``
     - output O2 sum
     - 115.2
     - 125.2
     - -10.0
   * - ``u_out_stage.o2_sum[133]/D``
     - output O2 sum
     - 115.4
     - 129.4
     - -14.1
   * - ``u_out_stage.o2_sum[108]/D``
     - output O2 sum
     - 115.8
     - 130.7
     - -14.9
   * - ``u_out_stage.o2_sum[131]/D``
     - output O2 sum
     - 116.4
     - 126.5
     - -10.1
   * - ``u_out_stage.o4_beat[36]/D``
     - output O4 beat
     - 116.5
     - 114.4
     - +2.1

.. list-table:: ``func``, ten worst hold endpoints at FF
   :header-rows: 1
   :widths: 44 28 9 9 10

   * - Endpoint
     - Register group
     - Routed (ps)
     - Placed (ps)
     - Change (ps)
   * - ``u_out_stage.o4_beat[39]/SI``
     - scan shift (output O4 beat)
     - 18.5
     - 32.8
     - -14.3
   * - ``g_lane[2].u_lane.p2_carry_save[2]/SI``
     - scan shift (lane 2 P2 carry save)
     - 18.6
     - 32.4
     - -13.8
   * - ``u_out_stage.credit_return/D``
     - output credit return
     - 18.8
     - 30.0
     - -11.2
   * - ``g_lane[2].u_lane.g5_control[1]/SI``
     - scan shift (lane 2 G5 control)
     - 19.0
     - 23.5
     - -4.4
   * - ``g_lane[2].u_lane.odd_write/SI``
     - scan shift (lane 2 odd write)
     - 19.2
     - 23.1
     - -3.9
   * - ``g_lane[1].u_lane.entry_table_address[1]/SI``
     - scan shift (lane 1 entry table address)
     - 19.4
     - 26.2
     - -6.8
   * - ``g_lane[2].u_lane.p2_carry_save[27]/SI``
     - scan shift (lane 2 P2 carry save)
     - 19.4
     - 20.1
     - -0.7
   * - ``g_lane[2].u_lane.g5_blend[4]/SI``
     - scan shift (lane 2 G5 blend)
     - 19.5
     - 22.5
     - -3.0
   * - ``g_lane[0].u_lane.entry_record[18]/SI``
     - scan shift (lane 0 entry record)
     - 19.5
     - 16.0
     - +3.5
   * - ``u_edge_in.beat_data[6]/SI``
     - scan shift (record input beat data)
     - 19.5
     - 31.5
     - -12.0

.. list-table:: ``shift``, ten worst setup endpoints at SS
   :header-rows: 1
   :widths: 44 28 9 9 10

   * - Endpoint
     - Register group
     - Routed (ps)
     - Placed (ps)
     - Change (ps)
   * - ``edge_tready``
     - port edge_tready
     - 606.2
     - 585.4
     - +20.8
   * - ``pix_tvalid``
     - port pix_tvalid
     - 635.3
     - 621.3
     - +13.9
   * - ``u_csr.u_req_sync.u_meta/D``
     - CSR request synchronizer
     - 652.3
     - 626.8
     - +25.5
   * - ``u_csr.access_word[4]/D``
     - CSR access word
     - 657.8
     - 628.5
     - +29.3
   * - ``u_csr.access_wdata[26]/D``
     - CSR access wdata
     - 658.2
     - 615.0
     - +43.2
   * - ``u_rst_sync_core.sync_meta/D``
     - core reset synchronizer
     - 669.2
     - 650.0
     - +19.2
   * - ``u_csr.access_word[9]/D``
     - CSR access word
     - 677.4
     - 621.4
     - +56.0
   * - ``u_rst_sync_apb_core.sync_meta/D``
     - APB reset synchronizer in core
     - 678.5
     - 613.7
     - +64.8
   * - ``u_csr.access_wdata[0]/D``
     - CSR access wdata
     - 683.3
     - 659.0
     - +24.3
   * - ``u_csr.access_wdata[18]/D``
     - CSR access wdata
     - 686.1
     - 638.5
     - +47.6

.. list-table:: ``shift``, ten worst hold endpoints at FF
   :header-rows: 1
   :widths: 44 28 9 9 10

   * - Endpoint
     - Register group
     - Routed (ps)
     - Placed (ps)
     - Change (ps)
   * - ``u_out_stage.g_entry[7].data[10]/SI``
     - scan shift (output FIFO)
     - 16.8
     - 43.9
     - -27.1
   * - ``u_out_stage.out_beat[6]/SI``
     - scan shift (output O6 register)
     - 17.2
     - 49.9
     - -32.7
   * - ``u_out_stage.g_entry[7].data[0]/SI``
     - scan shift (output FIFO)
     - 17.9
     - 44.8
     - -26.9
   * - ``u_out_stage.o4_beat[39]/SI``
     - scan shift (output O4 beat)
     - 18.5
     - 32.8
     - -14.3
   * - ``u_out_stage.spare_beat[2]/SI``
     - scan shift (output O6 spare)
     - 18.6
     - 49.1
     - -30.5
   * - ``g_lane[2].u_lane.p2_carry_save[2]/SI``
     - scan shift (lane 2 P2 carry save)
     - 18.6
     - 32.4
     - -13.8
   * - ``g_lane[2].u_lane.g5_control[1]/SI``
     - scan shift (lane 2 G5 control)
     - 19.0
     - 23.5
     - -4.4
   * - ``g_lane[2].u_lane.odd_write/SI``
     - scan shift (lane 2 odd write)
     - 19.2
     - 23.1
     - -3.9
   * - ``g_lane[1].u_lane.entry_table_address[1]/SI``
     - scan shift (lane 1 entry table address)
     - 19.4
     - 26.2
     - -6.8
   * - ``g_lane[2].u_lane.p2_carry_save[27]/SI``
     - scan shift (lane 2 P2 carry save)
     - 19.4
     - 20.1
     - -0.7

In ``func`` setup the output stage's ``o2_sum`` registers lose 10 to 31 ps.
Their data path is about as long as at placement, but the launching ``o1``
registers hang on their own clock gate's branch, which arrives at 293 ps,
and the capturing ``o2`` branch at 248 ps, so 44 ps of skew work against
the path and clock reconvergence gives 18 ps back. ``u_edge_in.ready``
loses 54 ps. Its budget counts from the mean clock arrival of the
registers (298 ps), its own clock arrives at 265 ps, and hold repair put two
buffers on the path, since the same budget has a minimum delay of 0. The
``o4_beat`` registers gain 2 to 4 ps, as repair after placement sped up
their path.

Every hold endpoint of the tables is a scan input but one, the
``credit_return`` register that takes ``pix_tready``. On the placed design
they read 16 to 50 ps with ideal clocks. After routing they read 16.8 to
19.5 ps, and the chain heads from ``scan_in`` lost the most (27 to 33 ps),
since their budget counts from the mean arrival and the output stage's
flops are clocked about 20 ps after it. The ``shift`` setup
endpoints are the reset ports and the register bus crossings, bounded by
``set_max_delay -ignore_clock_latency``, so the tree does not enter them;
they gained 14 to 65 ps, because the placement estimate of their long wires
was pessimistic.

Clock gating
============

The register report (``make register-report``) follows every clock pin back
to its port and counts the registers behind a clock gate.

====================  =====  =====  =====  =======
Unit                  Clock  Flops  Gated  Share
====================  =====  =====  =====  =======
lane 0 to lane 3      clk    3,732  3,732  100%
``u_out_stage``       clk    2,290  2,186  95.5%
``u_csr``             clk    235    139    59.1%
``u_sequencer``       clk    151    64     42.4%
``u_edge_in``         clk    105    0      0%
reset synchronizers   clk    8      0      0%
``u_apb_if``          pclk   81     0      0%
reset synchronizers   pclk   4      0      0%
All                   clk    6,521  6,121  93.9%
All                   pclk   85     0      0%
All                          6,606  6,121  92.7%
Macro clock pins      clk    10     10     100%
====================  =====  =====  =====  =======

Each of the 485 ungated flops is listed by name with its reason in
``scripts/register_reasons.tsv``, and the report fails on one without. The
largest groups are the record input register (68 flops), loaded on every
beat the sorter offers, the pixel output register (51), loaded by the late
``pix_tready``, the gain and its recoded digits (41), the synchronizers and
handshake state, which must sample every cycle, and the APB side, whose
100 MHz domain has no clock gates.

Full scan
=========

All 6,606 flops of the routed netlist are scan flops but six, and 6,600 sit
on 16 chains (15 ``clk`` chains of 434 or 435 flops, one ``pclk`` chain of
83), which the scan flush shifts through. The six left off are the
asynchronously cleared first pairs of the three reset synchronizers, which
have no scan form in the kit and which ``scan_mode`` bypasses in shift.

The earlier counts were of two netlists. Run r01's 6,650 is synthesis's
register count on the RTL of commit 13703e2, six reset flops included. Run
r02 placed that same netlist, and its record gave 6,642 flops on the
chains. A placement of commit 32717b1 rebuilt for this record puts 6,644 on
them (six chains of 438, nine of 437 and one of 83), which is r01's 6,650
less the six reset flops, so the record's figure was wrong and is corrected
there. Commit b14b13e then removed the lanes' null-pass bit, 11 stage
registers in each of the four lanes (44 flops), and from run r04 on the
netlist has 6,606 registers, 6,600 of them on the chains.

Power and IR drop
=================

Power is taken at TT on the workload test, 33.1 us of activity at the
signed-off periods (sign-off's power check).

==============================================  =========
Figure                                          Power
==============================================  =========
Workload power from the cell and macro models   47.81 mW
of which the ten SRAMs                          29.06 mW
of which leakage, macros included               1.30 mW
Charged to the drop check (2 mW more per SRAM)  67.81 mW
Static drop, worst rail                         1.17% (8.2 mV)
==============================================  =========

Sign-off adds its fixed macro power to what each SRAM's model draws on the
workload, and the two edge buffers draw only 1.9 and 1.6 mW there, so 2 mW
is added to every SRAM to take each at 2 mW or more. The drop is therefore
taken at 20 mW above the workload's power.

Clock figures
=============

From the clock report by group of sinks, on the flow's extraction without
derates (``make clock-report``), and from sign-off's clock check.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 18 10 12 18 10

   * - Group
     - Sinks
     - SS mean (ps)
     - SS min to max (ps)
     - SS skew (ps)
     - FF mean (ps)
     - FF min to max (ps)
     - FF skew (ps)
   * - ``clk`` registers
     - 6,521
     - 283.8
     - 268.5 to 309.3
     - 40.7
     - 159.9
     - 145.9 to 177.8
     - 31.9
   * - ``clk`` port registers
     - 125
     - 286.2
     - 271.8 to 292.9
     - 21.1
     - 166.1
     - 154.8 to 172.9
     - 18.1
   * - macros
     - 10
     - 201.9
     - 189.9 to 235.9
     - 46.0
     - 115.2
     - 106.2 to 136.1
     - 29.9
   * - ``pclk`` registers
     - 85
     - 93.8
     - 92.2 to 95.4
     - 3.2
     - 52.4
     - 51.0 to 54.2
     - 3.1

Sign-off's own figures at SS: ``clk`` latency 275.8 ps (the mean of early
and late arrival), skew 40.6 ps, port-register skew 19.1 ps, clock slew
24.8 ps.

Own checks
==========

On the routed netlist, each with its failing case:

- scan flush: 16 chains, 6,600 flops, passed; the chain list with two
  flops swapped failed at chain 3, position 200;
- four-state reset simulation of the RTL, the synthesized and the routed
  netlists: passed; the netlist with the core reset tied off failed;
- Vt mix: RVT 92.4%, LVT 5.5%, SLVT 2.1% of 31,402 standard cells, passed;
  the low-RVT case failed;
- register report: passed; the reasons without the synchronizers failed;
- leakage by Vt class and the clock report: written (r06 has the table).

``make bench-lanes3`` (the testbench on an engine of three lanes) passed
all ten runs on the head.
