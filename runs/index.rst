====
Runs
====

One row for each run that decided something. Slacks are in ps, the worst
setup at SS and the worst hold of every corner and mode, against the
grade's period (889 ps, or 800 ps for the 1.25 GHz grade in runs r08 to
r10 and for the second figure of runs r12 to r15; runs r16 to r18 are the
three-lane derivative at 889 ps, and give the closed and the recovered
layout's figures where there are two, runs r20 to r23 its clamp count, and
runs r24 to r28 the four-lane engine's release 1.2 layout and its
lower-power revision, runs r29 to r32 the memory BIST revision, and runs
r33 to r35 release 1.7's engines, at 889 ps) with 27 ps setup uncertainty and 5%
derates. Overflow is the global
router's count of edges short of tracks, and DRC the router's and the
kit's deck's markers. Area is the netlist's cell and macro area in um2. A
dash means the stage did not reach that figure. Slacks rest on the SRAMs'
typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 26 10 9 9 10 9 19

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - synthesis, LANES 4 and 3
     - -
     - -
     - -
     - -
     - -
     - 11,075 (4 lanes), 8,923 (3 lanes)
   * - r02
     - global placement, scan stitched
     - +90.2
     - 0
     - -
     - -
     - -
     - 11,829 with scan flops
   * - r03
     - testbench, mutants, coverage
     - -
     - -
     - -
     - -
     - -
     - -
   * - r04
     - GDS, whole sign-off (PASS)
     - +98.1
     - 0
     - +8.9
     - 0
     - 0
     - 12,057 (5,035 cells, 7,022 macros)
   * - r05
     - GDS from a clean checkout, whole sign-off (PASS), hold margin 22 ps
     - +105.4
     - 0
     - +16.8
     - 0
     - 0
     - 12,168 (5,146 cells, 7,022 macros)
   * - r06
     - leakage recovery, whole sign-off of the recovered layout (PASS)
     - +10.3
     - 0
     - +16.6
     - 0
     - 0
     - 12,168
   * - r07
     - release run of both layouts from a clean checkout (PASS)
     - +105.4, +10.3
     - 0
     - +16.8, +16.6
     - 0
     - 0
     - 12,168
   * - r08
     - 1.25 GHz grade, four layouts to GDS; sign-off FAIL on two (scan
       enable slew)
     - +25.3 to +53.7
     - 0
     - +7.3 to +16.2
     - 0
     - 0
     - 12,036 to 12,243
   * - r09
     - 1.25 GHz grade, GDS, whole sign-off (PASS)
     - +34.0
     - 0
     - +13.0
     - 0
     - 0
     - 12,077 (5,055 cells, 7,022 macros)
   * - r10
     - 1.25 GHz grade, leakage recovery, whole sign-off (PASS)
     - +10.1
     - 0
     - +12.4
     - 0
     - 0
     - 12,077
   * - r11
     - release run of both grades, four layouts, from a clean checkout
       (PASS)
     - +105.4, +10.3, +34.0, +10.1
     - 0
     - +16.8, +16.6, +13.0, +12.4
     - 0
     - 0
     - 12,168 and 12,077
   * - r12
     - release 1.1 rebuilt from a clean checkout to its recovered layouts;
       digests of the ECO's start
     - +102.1, +33.9 closed; +10.1, +10.1 recovered (by the recovery's timer)
     - 0
     - +16.6, +12.2
     - -
     - -
     - as r11
   * - r13
     - tile-counter ECO at 1.125 GHz, five attempts to GDS; slack FAIL on
       four
     - -259 to +3.5
     - -
     - -1.4 to +16.8
     - 0
     - 0
     - -
   * - r14
     - tile-counter ECO of both grades, whole sign-off (PASS)
     - +3.2, +10.1
     - 0
     - +16.7, +12.6
     - 0
     - 0
     - 5,173 and 5,083 cells (7,022 macros)
   * - r15
     - release run of release 1.2, both ECO'd layouts, from a clean
       checkout (PASS)
     - +3.2, +10.1
     - 0
     - +16.7, +12.6
     - 0
     - 0
     - as r14
   * - r16
     - three-lane derivative: synthesis, outline, first layout, whole
       sign-off (power and drop failed on the workload's name)
     - +87.0
     - 0
     - +15.9
     - 0
     - 0
     - 8,934 at synthesis (20,977 cells, 5,618 macros)
   * - r17
     - three-lane derivative, second layout; spare ties moved by repair
     - +92.3
     - 0
     - +18.2
     - 0
     - -
     - as r16
   * - r18
     - three-lane derivative, closed and recovered, whole sign-off (PASS)
     - +74.7, +11.4
     - 0
     - +15.6, +15.6
     - 0
     - 0
     - 9,810 (4,193 cells, 5,618 macros)
   * - r19
     - release run of release 1.3: the derivative's two layouts and
       release 1.2's two, from a clean checkout (PASS)
     - +74.7, +11.4; +3.2, +10.1
     - 0
     - +15.6, +15.6; +16.7, +12.6
     - 0
     - 0
     - as r18 and r14
   * - r20
     - clean rebuild of release 1.3's derivative at 7a104e8, digests
     - +74.7, +11.4
     - 0
     - +15.6, +15.6
     - 0
     - 0
     - as r18
   * - r21
     - clamp count on the spares, ten attempts at the patch
     - -684.8 to +2.2
     - -
     - +11.1 to +11.2
     - 0
     - 0
     - as r18, spares used
   * - r22
     - clamp count, ECO'd layout, whole sign-off (PASS)
     - +2.2
     - 0
     - +11.2
     - 0
     - 0
     - as r18 (4,193 cells, 5,618 macros)
   * - r23
     - release run of release 1.4 from a clean checkout (PASS)
     - +2.2
     - 0
     - +11.2
     - 0
     - 0
     - as r22
   * - r24
     - release 1.2's 1.125 GHz layout rebuilt at its release commit, digest
     - +3.2
     - 0
     - +16.7
     - 0
     - 0
     - 12,195 (5,173 cells, 7,022 macros)
   * - r25
     - release 1.2's layout, power on the sustained and mask workloads
     - -
     - -
     - -
     - -
     - -
     - as r24
   * - r26
     - lower-power revision, three layouts to GDS; hold margin at global
       route, recovery with the global hold guard
     - +95.9, +95.6, +10.0
     - 0
     - +4.5, +4.3, +4.8
     - 0
     - 0
     - 12,051 (5,029 cells, 7,022 macros)
   * - r27
     - lower-power revision, closed and recovered layouts and the mask
       workload, whole sign-off (PASS, three configurations)
     - +95.6, +10.3
     - 0
     - +4.3, +4.4
     - 0
     - 0
     - as r26
   * - r28
     - release run of release 1.5 from a clean checkout (PASS, three configurations)
     - +95.6, +10.3
     - 0
     - +4.3, +4.4
     - 0
     - 0
     - as r26
   * - r29
     - memory BIST revision, first layouts, partial sign-off of the
       closed and recovered layouts, mask and test workloads; the
       compare's mask kept
     - +79.3, +10.3; +10.5 with the mask kept
     - 0
     - +11.5; +12.2 with the mask kept
     - 0
     - -
     - 11,317 (4,295 cells, 7,022 macros) synthesized first, 11,364
       (4,342 cells) with the mask kept
   * - r30
     - memory BIST revision from a clean checkout (505d59c), ``--release
       --record`` refused, then ``--record``: closed SIGNOFF PASS;
       recovered, mask and test killed out of memory
     - +104.4
     - 0
     - +11.3
     - 0
     - 0
     - 12,337 (5,315 cells, 7,022 macros)
   * - r31
     - memory BIST revision, ``make signoff SIGNOFF_ARGS=--record`` with
       ``build/`` empty (84f8cd5): SIGNOFF PASS on all four configurations
     - +104.4, +10.5
     - 0
     - +11.3, +12.2
     - 0
     - 0
     - 12,337 (5,315 cells, 7,022 macros)
   * - r32
     - release run of release 1.6 (clean clone of 8a9d8ef, empty HOME):
       SIGNOFF PASS under the release bars on all four
     - as r31
     - 0
     - as r31
     - 0
     - 0
     - as r31
   * - r33
     - reset synchronizers' mend: three-lane engine in metal only on
       release 1.4's spares (two tries timed, ``rst_n`` to ``pix_tvalid``
       -71.9 and -1.9 ps, clocked copy to ``pix_tvalid`` -181.4 ps), then
       both engines laid out anew; four-lane drop 1.37%, then 0.87% with
       clock buffers off the rail stubs
     - -71.9, -1.9 (metal only); +50.4, +10.2 (four-lane); +46.8, +10.5
       (three-lane)
     - -
     - +11.1 (four-lane), +12.5 (three-lane)
     - 0
     - 0
     - 12,391 (5,369 cells, 7,022 macros) four-lane; 9,860 (4,243
       cells, 5,617 macros) three-lane
   * - r34
     - release 1.7, ``make signoff SIGNOFF_ARGS=--record`` in the working tree of bf60421 with run r33's layouts: SIGNOFF PASS on all six configurations
     - as r33
     - 0
     - as r33
     - 0
     - 0
     - as r33
   * - r35
     - release run of release 1.7 (clean clone of 2d5d236, empty HOME):
       SIGNOFF PASS under the release bars on all six
     - as r33
     - 0
     - as r33
     - 0
     - 0
     - as r33

Records:

- ``r01_size.rst``: cell count at the first synthesis and the choice of four
  lanes
- ``r02_placement.rst``: the designed floorplan at 889 ps, worst paths by
  stage
- ``r03_bench.rst``: testbench figures, the empty-tile overhead and its fix
- ``r04_first_pass.rst``: clock tree, routing, GDS and the whole sign-off;
  the Vt mix and leakage baseline
- ``r05_closure.rst``: the clean-checkout sign-off of the head, the hold
  margin, the worst endpoints after routing beside their placed slack,
  clock gating, scan, power and clock figures
- ``r06_recovery.rst``: leakage recovery, the Vt mix and leakage before and
  after, and the cells that keep a low Vt
- ``r07_release.rst``: the release run of release 1.0, both layouts under
  the release bars
- ``r08_grade_trials.rst``: the first layouts of the 1.25 GHz grade, hold
  buffers on scan hops and the order of the chains by clock gate, and the
  slew of the scan enable tree
- ``r09_grade_closure.rst``: closure of the 1.25 GHz grade, timing by stage
  before routing, the worst endpoints after routing, hold buffers by cause,
  power, drop and clocks
- ``r10_grade_recovery.rst``: leakage recovery of the 1.25 GHz grade
- ``r11_release.rst``: the release run of release 1.1, all four layouts
  under the release bars
- ``r12_release_start.rst``: the clean rebuild of release 1.1 and the
  digests that the ECO's start is held to
- ``r13_eco_attempts.rst``: the tile-counter ECO at 1.125 GHz, from the
  first patch to the one that met timing, with the failing paths of each
  attempt
- ``r14_eco_signoff.rst``: sign-off of both ECO'd layouts, the frozen
  figures, clocks of the new sinks and the read data registers, and the
  project's own checks
- ``r15_release.rst``: the release run of release 1.2, both ECO'd layouts
  under the release bars
- ``r16_l3_first_layout.rst``: the three-lane derivative's first
  synthesis against the plan's estimate, its outline, the first stitch
  that stopped on a spare flop, the keep-out margin, the congestion bands
  and the first whole sign-off
- ``r17_l3_layouts.rst``: the second layout, and the spare flops' tie
  cells that repair moved until they were kept
- ``r18_l3_signoff.rst``: sign-off of the derivative's closed and recovered
  layouts, its figures, clocks, worst paths beside the placed design and
  release 1.0's, mutants and the project's own checks
- ``r19_release.rst``: the release run of release 1.3
- ``r20_l3_release_start.rst``: the clean rebuild of release 1.3's
  derivative and the digests that the clamp count's ECO starts from
- ``r21_l3_eco_attempts.rst``: the clamp count's patch on the spares, from
  the first mapping to the one that met timing, with the failing paths of
  each attempt
- ``r22_l3_eco_signoff.rst``: sign-off of the ECO'd layout, the spares
  used, the nets and masks changed, the released endpoints that lost slack
  and why, and the project's own checks
- ``r23_release.rst``: the release run of release 1.4
- ``r24_release_1.2_rebuild.rst``: the clean rebuild of release 1.2's
  1.125 GHz layout and the digest that the revision's floorplan and frozen
  checks are held to
- ``r25_baseline_power.rst``: release 1.2's layout on the sustained and
  mask workloads, power by group, unit and macro with each macro's clock
  duty
- ``r26_lp_layouts.rst``: the lower-power revision's layouts, the hold
  margin at global route, the chain heads in ``shift``, and the recovery
  that needed the global hold guard
- ``r27_lp_signoff.rst``: sign-off of the revision's closed and recovered
  layouts and of the recovered one on the mask workload, power before and
  after, drop, hold buffers, the project's own checks and the mutants
- ``r28_release.rst``: the release run of release 1.5
- ``r29_mbist_layouts.rst``: the memory BIST revision's first layouts, the
  chain heads' hold, the compare's mask and the windows of the test's
  other phases
- ``r30_mbist_signoff.rst``: runs r30 to r32, sign-off of the memory BIST
  revision, its record and its release run, power by phase and the
  project's own checks
- ``r33_reset_mend.rst``: runs r33 to r35, the reset synchronizers' mend,
  the metal-only tries on the three-lane engine, both new layouts, the
  rail stubs' drop, the record and the release run
