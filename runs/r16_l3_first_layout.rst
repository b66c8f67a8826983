=================================================================
r16: three-lane derivative, first synthesis, floorplan and layout
=================================================================

The derivative's first build, ``make final GRADE=l3`` with the first
versions of ``flow/floorplan_l3.tcl`` and ``flow/spare_cells.tcl``, then
``make signoff-timing GRADE=l3`` and one whole sign-off run of
``signoff/halfbeak_l3.toml`` without ``--record``. Its build folder was
lost with the machine it ran on; the figures below are those its logs
gave at the time. The layouts of runs r17 and r18 replace it.

Synthesis
=========

Release 1.2's source with ``LANES`` = 3 (``make l3-src``), synthesized at
889 ps:

.. code-block:: text

   cells 20977
   registers 5598
   area 8933.640

That is 8,933.6 um2 with the eight macros (5,618 um2), against the plan's
estimate of about 21,000 cells; with the flops at their scan twins' area
the netlist enters placement at about 9,460 um2, against the estimate of
about 9,500. The estimate stands.

Outline
=======

The floorplan swapped 5,592 flops for scan flops and sized the die from
that netlist at 53% of the core, 1.4 times as wide as high, 0.54 um from
core to die edge, snapped to the row and site grid:

.. code-block:: text

   Floorplan: die 159.516 x 113.940 um, 52.9% of the core filled with scan flops counted

18,175 um2, under the specification's bound of 19,000 um2. The die and core
went into ``flow/config_l3.mk`` as ``DIE_AREA`` and ``CORE_AREA``, and
``CORE_UTILIZATION`` was emptied, so later floorplans keep them.

Scan stitching and the spare flops
==================================

The first placement stopped in the scan stitch, as the review's row 21
said it would, before the stitcher skipped the spare-cell table:

.. code-block:: text

   Scan flop spare_csr_000 has no clock port

With the table skipped, the stitcher built 16 chains, 15 of 367 or 368
flops on ``clk`` and one of 83 on ``pclk``, and left 100 spare flops and 9
spare clock gates out of them.

Placement
=========

Utilization at placement was 53.4% as the placer counts it. The worst
``clk`` setup estimate after global placement was +14.2 ps, on the
``pix_tvalid`` output; the three-lane beat packing in front of
``o4_beat`` had +73 ps (``o4_beat[40]``). The spare islands' centres lay
14 to 27 um from the register centroid of their unit, after the register
bus block's island was moved north and lane 2's west of its pair.

Two output-stage cells (``u_out_stage.o2_carry[63]`` and
``o2_sum[62]``) were placed 0.07 um inside the keep-out, where the hard
blockage ends and legalization took them, and the floorplan check failed
on them. A hard blockage 1 um wider than the keep-out stopped detailed
placement (DPL-0033), since taps stand under it; a soft one, which only
steers the global placer, cleared it, and the floorplan check then passed
325 items with none failed. That margin is in every later layout.

Clock tree and routing
======================

``clk`` insertion delay 241.9 to 259.2 ps at the flow's corner, 17.3 ps of
skew. Global routing ended with no overflow, 14.1% of the tracks used. The
congestion map (``make congestion GRADE=l3``, the macros and keep-out left
out) gave a mean of 49.3% in the south band, 57.5% in the 28 um middle
band between the macro rows and 46.0% in the north band, against 51.3%,
55.3% and 48.1% in the 1.25 GHz four-lane layout of run r09: the middle
band is two points fuller than the four-lane one's, and it routed.

Sign-off
========

``make signoff-timing GRADE=l3`` gave +87.0 ps of setup at SS and +15.9 ps
of hold. The whole run passed 26 groups, equivalence, structure, DRC,
LVS, the bench's 15 runs, coverage, the netlist simulations and mutants
among them, and failed two:

- ``power`` and ``ir``: the configuration named the workload run
  ``test=workload,+lanes=3``, which matches no run of the design file, so
  neither ran (row 22 of the review). It now names
  ``test=workload,lanes=3``.
- ``record``: the run was not recorded.

Three mutants of its draw survived: the reset of ``empty_done`` in the
output stage (as in releases 1.1 and 1.2), ``result_valid`` of lane 1
stuck at 0, and a term of ``finish_execute`` in the register bus block.
The bench, coverage and mutants took 566, 612 and 914 s.

The leakage recovery of that layout swapped 1,301 of 1,527 low-Vt cells,
saved 4.996 uW at TT and left +10.1 ps of setup (from +84.8 ps on the
recovery's own timing) and +15.7 ps of hold.
