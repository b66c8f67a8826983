====
Runs
====

One row for each run that decided something. Slacks are setup and hold at
the SS corner in ps, against 889 ps with 27 ps setup uncertainty and 5%
derates; area is the netlist's cell and macro area in um2. A dash means the
stage did not reach that figure.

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

Records:

- ``r01_size.rst``: cell count at the first synthesis and the choice of four
  lanes
- ``r02_placement.rst``: the designed floorplan at 889 ps, worst paths by
  stage
- ``r03_bench.rst``: testbench figures, the empty-tile overhead and its fix
- ``r04_first_pass.rst``: clock tree, routing, GDS and the whole sign-off;
  the Vt mix and leakage baseline
