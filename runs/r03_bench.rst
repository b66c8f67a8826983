====================================
r03: testbench, mutants and coverage
====================================

``signoff run signoff/halfbeak.toml --only lock,design,bench,mutants``
and ``--only coverage`` on the RTL of commit 35f8de8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``bench_tile_overhead_cycles``
     - 24 (limit 29)
   * - ``bench_cycles`` of the workload
     - 37,283 for 2,312 records (16 x 2,312 = 36,992)
   * - runs
     - 10, all passing, about 16 s together in Verilator
   * - mutants
     - passed (26 of 30 drawn, 14 of 20 in control logic, as the bars ask)
   * - coverage
     - passed, 90% of lines and branches or more

The first version issued an empty tile as sixteen one-cycle null passes
through the lanes. That kept tile order, but an empty tile that met an idle
engine took 38 cycles beyond its render start, over the limit of 29, and
the workload did not show it because its empty tiles all followed other
tiles. The output stage now makes an empty tile's beats itself once the
passes ahead of it have arrived (``doc/plan.rst``, Data flow), and the
workload opens with an empty tile on an idle engine. The figure went from
21 (without that case) to 24 (with it).

The ``reset_phase`` run first failed: nine table writes met by a short
``rst_n`` pulse were answered without an error although the lanes, in
reset, had dropped them. The CSR now holds its acknowledge for the three
cycles that a table write takes to reach the macros and reports an error
if the core reset falls in any of them; the run passes.

One drawn mutant survives in every run so far: the core reset stuck
inactive in the logic of ``u_out_stage.empty_done``. ``reset_core`` now
also resets the engine while an empty tile's beats are still being formed
and sends later empty tiles, and that run passes on the design, but the
mutant still survives (bench of commit 57febb7). By reasoning
it changes no output: ``empty_done`` is loaded from the last-beat strobe in
every cycle, that strobe is 0 from the first cycle of reset because the
count of waiting empty tiles is cleared, and the sequencer's room counter
that ``empty_done`` feeds is itself in reset. The sign-off command could
not prove this within its time, so the mutant is listed here as a survivor
that no test can catch.

With three lanes (``make bench-lanes3``, Verilator, commit da124a3) all ten
runs pass as well.
