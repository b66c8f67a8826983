=================================
r02: placement on the floorplan
=================================

``make ci-flow`` on a clean clone (commit 32717b1, 4 threads) took the
netlist of r01 through the floorplan, the scan swap, the first global
placement, the chain stitch and the timing-driven global placement.

Floorplan: die 177.282 x 126.630 um, 53.0% of the core as the placer
counts it (scan flops in), keep-out 20% x 25% at the northeast corner with
no cell inside and M1 to M5 blocked. Macros at the positions the plan
gives, pins by interface on their edges. Scan: 6,644 flops on 16 chains,
15 ``clk`` chains of 437 or 438 flops and one ``pclk`` chain of 83. (This
record first gave 6,642; run r05 rebuilt the placement and counted the
chains again.)
``make check-floorplan`` passed 331 items and failed, as it must, on the
settings file with M8 as a routing layer.

Timing after global placement, SS, estimated parasitics, ideal clocks.
Paths through the SRAMs use their typical-only view with a 10% derate, so
these slacks are estimates:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - clk
     - +90.2
     - 0
     - 0
   * - pclk
     - +5005.9
     - 0
     - 0

Worst setup slack by register group, which names the stage::

     90.2  u_out_stage.o3_scaled            O3 gain add and rounding
     96.3  u_out_stage.o4_beat              O4 offset add and clamp
    101.3  u_out_stage.o2_sum               O2 gain partial products
    107.8  g_lane[*].u_lane.u_position_dot.sum    G4 add of t
    108.2  g_lane[*].u_lane.u_offset_dot.sum      G4 add of d
    110.5  g_lane[*].u_lane.accumulator     A1 accumulate loop
    115.6  g_lane[*].u_lane.p3_step         P3 rounding decision
    123.5  g_lane[*].u_lane.g1_dy           G1 dx, dy
    125.0  g_lane[*].u_lane.p4_term         P4 term
    128.9  g_lane[*].u_lane.p1_difference   P1 difference
    135.0  pix_tvalid                       port, forced by reset
    207.3  g_lane[*].u_lane.even_address    G5 macro address

Every stage is within the period with at least 90 ps to spare, so the
design meets the target of 5% of the period (WNS no worse than -44 ps)
before the clock tree. The output stage's gain product is the tightest,
as synthesis already showed; its gain digits are static while the engine
runs, which leaves a two-cycle exception in reserve that is not used.

Equivalence: the synthesized netlist against the RTL and the placed
netlist against the synthesized one, both equivalent (``make equivalence``;
one direct job from the RTL to the placed netlist gave no answer in 11
minutes, so the proof is chained). ``signoff run --early`` on the placed
DEF passed lock, placement taps, constrained, exceptions and sdc.

Not judged here: clock tree, hold, routing and the sign-off timing with
extracted parasitics.
