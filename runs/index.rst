====
Runs
====

One row for each run that decided something. Slacks are in ps, the worst
setup at SS and the worst hold of every corner and mode, against 889 ps with
27 ps setup uncertainty and 5% derates. Area is the netlist's cell and macro
area in um2. A dash means the stage did not reach that figure. Slacks rest
on the SRAMs' typical-only view and are estimates.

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
