=======================================
r09: closure of the 1.25 GHz grade
=======================================

``make final GRADE=fast`` built the grade's layout with the flow of commit
c971e49 (scan chains ordered by clock gate within their stripes, the scan
enable tree repaired for slew), and ``signoff run
signoff/halfbeak_fast.toml --record`` judged it: SIGNOFF PASS, 29 checks,
both modes at SS, TT and FF, with the outline goal and the ``[frozen]``
ports, pins, outline and M8/M9 layers of the released layout. The
project's own checks passed on the routed netlist. The same layout was
rebuilt byte for byte in the release run r11. Slack, power and drop figures
rest on the SRAMs' typical-only view and are estimates.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 193 s
   PASS  slack        42 of 42 items passed, 205 s
   PASS  frozen       5 of 5 items passed, 212 s
   PASS  power        4 of 4 items passed, 719 s
   PASS  ir           2 of 2 items passed, 810 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS halfbeak_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Timing by stage before routing
==============================

Synthesis at 800 ps gave 26,247 cells and 11,099 um2 (1.0: 25,554 and
11,041 um2). After global placement, with scan flops, clock gates, 5%
derates and 27 ps of uncertainty in, at SS on estimated wires with ideal
clocks, every register group of ``clk`` met 800 ps (``place_timing.rpt``):

==================================================  ============  ============
Worst register groups after placement                1.0 at 889    grade at 800
==================================================  ============  ============
``u_out_stage.o2_sum``                               +116.8        +47.1
``g_lane[*].u_lane.p1_difference``                   \-            +57.1
``g_lane[*].u_lane.u_position_dot.partial_rows``     \-            +82.5
``u_out_stage.o2_carry``                             \-            +86.7
``u_out_stage.o4_beat``                              +79.8         +94.6
``g_lane[*].u_lane.accumulator``                     +98.4         \-
``edge_tready``, ``pix_tvalid`` (port paths)         \-            +91.9, +93.4
==================================================  ============  ============

A dash means the group is not among the worst seven of that run. The output
stage's gain product (``o2_sum``, the 24 x 16 product's carry-save sum) is
the worst stage at 800 ps, as the plan expected.

Worst endpoints after routing
=============================

Sign-off's ten worst endpoints of each mode, beside their slack on the
placed design (``make worst-paths GRADE=fast``; placed slack with ideal
clocks and placement-estimated wires, at the corner named):

=========================================  ==========================  =======  =======  =======
Endpoint                                   From                        Routed   Placed   Change
=========================================  ==========================  =======  =======  =======
``func`` setup at SS
``u_out_stage.o2_sum[90]/D``               ``g_multiplier[2].booth``   +34.0    +86.2    -52.1
``u_out_stage.o2_sum[20]/D``               ``g_multiplier[0].booth``   +34.9    +115.9   -81.0
``u_out_stage.o2_sum[24]/D``               ``g_multiplier[0].booth``   +35.6    +85.9    -50.4
``u_out_stage.o2_sum[91]/D``               ``u_out_stage.o1_acc``      +39.8    +79.3    -39.5
``func`` hold at FF
``u_edge_in.in_tile/D``                    ``edge_tlast``              +17.0    +50.2    -33.1
``u_edge_in.beat_data[55]/D``              ``edge_tdata[55]``          +19.6    +8.6     +11.0
``shift`` hold at FF
``u_out_stage.out_beat[0]/SI``             ``scan_in[14]``             +13.0    +39.9    -26.9
``g_lane[0].u_lane.g1_y_digits[17]/SI``    ``scan_in[2]``              +15.3    +36.5    -21.1
=========================================  ==========================  =======  =======  =======

The clock tree and routing cost the gain product 40 to 80 ps (15 to 30 ps
at 889 ps in run r05): its cone spreads over the east strip, and the
placer's estimate is kinder to long wires than extraction. The worst hold
endpoints are chain heads fed from the ``scan_in`` pins at the south
centre, and record inputs.

Hold buffers
============

``make hold-buffers`` traces each hold buffer to the pins that end its
paths:

==================  ===================  ===================
Hold buffers        1.0 (r05)            grade (r09)
==================  ===================  ===================
Scan shift          3,152                1,309
Functional          463                  526
Both                152                  36
All                 3,767 (12.0%)        1,871 (6.2%)
Area                298.0 um2 (5.8%)     145.1 um2 (2.9%)
==================  ===================  ===================

Shares are of the placed cells (31,402 and 30,275) and of their area. The
grade's chains keep the flops of one clock gate together (run r08), so only
301 of its 6,584 scan hops cross between gates, and 236 buffers sit on
them; 1,166 more pad hops within a gate. The repair is the flow's own, to
22 ps of hold on estimated wires, which leaves at least 13.0 ps at
sign-off.

Power, drop and clocks
======================

The workload ran at 800 ps: 29,826 ns of activity (``workload_ns``) at TT.

====================================  ==============  ==============
Figure                                1.0 (r05)       grade (r09)
====================================  ==============  ==============
Power from the models                 47.81 mW        52.99 mW
Charged to the drop check             67.81 mW        72.99 mW
Drop on ``VDD``                       1.17%, 8.2 mV   1.45%, 10.1 mV
Drop on ``VSS``                       1.08%, 7.6 mV   1.22%, 8.5 mV
``clk`` registers, SS mean / skew     283.8 / 40.7    263.5 / 28.7
``clk`` registers, FF mean / skew     159.9 / 31.9    147.7 / 21.7
Port-register skew (sign-off)         19.1 ps         8.5 ps
Clock gating, flops / macro pins      92.7% / 10      92.7% / 10
Scan                                  6,600 on 16     6,600 on 16
Vt mix, SLVT / LVT / RVT              2.1/5.5/92.4%   2.1/6.8/91.1%
Standard-cell leakage at TT           11.835 uW       13.303 uW
====================================  ==============  ==============

The ``VDD`` drop peaks at ``clkbuf_0__07264_`` (32.7, 40.2 um), near the
west strip's sequencer. Clock figures are from the clock report on the
flow's extraction without derates, except the port-register skew.

Not done
========

The 1.125 GHz layout keeps its location-ordered chains and its 3,767 hold
buffers: it is left as released.
