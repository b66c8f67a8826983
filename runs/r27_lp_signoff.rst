=======================================================================
r27: lower-power revision, sign-off of the closed and recovered layouts
=======================================================================

The layouts of run r26's second flow, with the recovery's global hold
guard, at commit 293f7e7: ``signoff run signoff/halfbeak_lp.toml
--record``, ``signoff run signoff/halfbeak_lp_recovered.toml --record`` and
``signoff run signoff/halfbeak_lp_mask.toml --record``, side by side, after
``make views GRADE=lp``; then ``make level-checks-closed GRADE=lp`` and
``make level-checks-recovered GRADE=lp``, the project's own checks on both
routed netlists, and ``scripts/power_breakdown.py`` on both power runs. The
committed views and spare-cell table are this run's.

.. code-block:: text

   SIGNOFF PASS halfbeak_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS halfbeak_lp_recovered: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS halfbeak_lp_mask: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote each run's figures to ``runs/signoff.csv``.

Figures
=======

=======================================  ============================  ==========================
Figure                                   Closed                        Recovered (handed off)
=======================================  ============================  ==========================
Setup at SS, worst of both modes         +95.6 ps (``o2_sum[18]``)     +10.3 ps
Hold, both modes, three corners          +4.3 ps (``shift`` at FF)     +4.4 ps
Hold in ``func``                         +11.0 ps (FF)                 +11.0 ps
Die, core                                22,354 um2, core 22,027 um2   frozen
Placed cells besides taps, fill, macros  29,182 (684 spares and ties)  the same, 1,439 swapped
Cell area                                5,028.6 um2                   the same
Hold buffers (scan / functional)         523 (163 / 360)               the same
Wire                                     200,983 um, no violation      the same
Power, sustained workload, charged       67.35 mW                      67.29 mW
Power, mask workload, charged            not run                       51.09 mW
Macros, mask workload, charged           not run                       38.63 mW
Static drop ``VDD`` / ``VSS``            1.06% / 0.91%                 1.06% / 0.91%
Static drop on the mask workload         not run                       0.85% / 0.83%
Leakage at TT, macros included           1.3011 mW                     1.2953 mW
Vt mix, SLVT / RVT                       1.8% / 92.4%                  0.3% / 97.2%
=======================================  ============================  ==========================

The mask run counted 72 tiles, 2,322 records and 1,976 records with
``frac`` = 0 (85.1%) on ``edge_*``, within the limits, and its window was
72,112 to 105,171 ns (33.1 us). The sustained run's window was 72,112 to
105,255 ns. The worst setup paths of both layouts are the output stage's
``o2_sum`` and ``o4_beat``, as in release 1.0; the lane's final add with
its new select keeps +165.5 ps closed, the macros' address registers at
FF keep 17.2 ps of hold against the macros' 50 ps, and the macro gates'
enables keep 281 ps of hold.

Power before and after
======================

Release 1.2's figures are run r25's, on its handed-off layout. At TT,
889 ps, with 2 mW charged to each SRAM:

==========================  ===========  ===========  ===========  ===========
Figure (mW)                 1.2 sust.    1.5 sust.    1.2 mask     1.5 mask
==========================  ===========  ===========  ===========  ===========
Charged in all              67.76        67.29        61.89        51.09
From the models             47.76        47.29        41.89        31.09
Internal                    38.75        38.43        36.16        25.69
Switching                   7.71         7.57         4.44         4.11
Leakage                     1.30         1.30         1.30         1.30
Macros, charged             49.06        48.99        49.08        38.63
Sequential cells            8.66         8.70         6.92         6.97
Combinational cells         6.63         6.37         2.48         2.32
Clock tree                  3.40         3.23         3.41         3.17
==========================  ===========  ===========  ===========  ===========

==================================  ===========================  ===========================
Macros (model mW each, clock duty)  Release 1.2 (r25)            Release 1.5 (r27)
==================================  ===========================  ===========================
Even tables, sustained workload     3.17 to 3.25, 99.2%          3.16 to 3.24, 99.0%
Odd tables, sustained workload      3.16 to 3.24, 99.2%          3.15 to 3.23, 99.1%
Even tables, mask workload          3.18 to 3.24, 99.9%          2.73 to 2.78, 85.2%
Odd tables, mask workload           3.17 to 3.23, 99.9%          1.03 to 1.05, 29.6%
Edge buffers, sustained workload    1.94 and 1.56, 59% and 47%   1.94 and 1.56, 59% and 47%
Edge buffers, mask workload         1.79 and 1.69, 55% and 52%   1.79 and 1.69, 55% and 52%
==================================  ===========================  ===========================

On the mask workload every even macro is clocked for the 70.4% of
axis-parallel records, the 14.9% at other angles and the table writes,
and every odd macro for the 14.7% at 45 degrees and the 14.9%; release
1.2 clocked both for every record. The macros save 10.4 mW and the
engine 10.8 mW. By unit, the standard cells of each lane draw 3.42 to 3.56
mW on the sustained workload and 2.04 to 2.08 mW on the mask workload, the
clock tree 3.15 and 3.10 mW, and the 523 hold buffers 0.06 mW,
against 0.42 mW for release 1.2's 3,768.

Hold buffers by cause
=====================

``make hold-buffers`` traces each hold buffer to the pins that end its
paths:

==================  ===================  ===================
Hold buffers        Release 1.2 (r24)    Release 1.5 (r27)
==================  ===================  ===================
Scan shift          3,150                163
Functional          464                  360
Both                154                  0
All                 3,768 (11.9%)        523 (1.8%)
Area                298.1 um2 (5.8%)     43.0 um2 (0.9%)
==================  ===================  ===================

The chains keep the flops of one clock gate together, and hold is repaired
to a 12 ps margin at global route rather than to 22 ps on placement's
wires; 203 of the buffers went in after the tree and 320 at global route.

The project's own checks
========================

Both routed netlists passed, and each check failed on its bad case:

- the floorplan check of the placed layout against release 1.2's (602
  items: die, 1,804 rows, keep-out, every pin, macro sites and M8/M9
  straps), failing on a released layout with one pin moved, on settings
  with M8 for signals, and on a spare-cell table without one flop;
- the scan flush: 16 chains, 6,674 flops, 5,296 shift cycles, one clock a
  chain, failing on a table with two flops swapped and on one with a
  ``pclk`` and a ``clk`` flop exchanged;
- the four-state reset simulation of the RTL, the synthesized and both
  routed netlists, failing on a netlist with its core reset tied off;
- the Vt mix (closed SLVT 1.8% and RVT 92.4%, recovered 0.3% and 97.2%)
  and the leakage by Vt class (standard cells 10.92 uW closed, 5.76 uW
  recovered, 1.21 uW of it the clock tree's LVT buffers);
- the clock report at SS and FF, with the ten macro clock gates as a group
  (119.5 ps mean at SS, the macros at 194.1 ps, the registers at
  245.1 ps, skew over all registers 30.2 ps);
- the register report: 6,680 flops, 6,194 of the 6,595 ``clk`` flops
  gated and every lane flop, all ten macro clock pins behind a gate of
  their own, 486 ungated and 6 off the chains, each with its reason,
  failing on reasons that leave out the synchronizers;
- the hold-buffer count above, failing on the synthesized netlist;
- the spare-cell table of both layouts (684 cells in 8 islands, equal to
  the floorplan's and to ``views/lp/``), failing on a table that gives a
  gate another master, with the scan flush and the register report failing
  on a table without one flop;
- the source checks (``lp-src-fails``, ``mask-patch-fails``) and the
  tile counter's unit bench on the revision's source, both seeds;
- the worst sign-off endpoints of the closed layout beside their placed
  slack (``build/lp/checks/closed/worst_paths.rst``).

Mutants
=======

All three runs drew the same 30 and 20 mutants over the whole design and
caught 93.3% and 100%. Two survive: the reset of
``u_out_stage.empty_done``, as in every release, and lane 1's even macro's
gate enable stuck at 1, which only clocks that macro more. Sign-off reads
the mutants without assertions; ``make lp-mutants`` catches that kind
(``even_gate_open``) by ``even_macro_shut``. ``make lp-mutants`` ran 24
mutants of the new logic: 20 were caught, 11 of them by the lane's
assertions, and the four that hold the zero-fraction flag at 0 in G5, P1,
P2 or P3 pass, as argued in the plan.

Earlier releases
================

The revision changed scripts that the earlier layouts share: the clock
tree's repair hook (an optional hold margin after the tree), the leakage
recovery (the optional global hold guard), the spare cells (islands for
four lanes) and the clock report (a group of the macros' clock gates).
After the change the working tree rebuilt release 1.1's closed and
recovered layouts of both grades (``make eco-start`` and ``make eco-start
GRADE=fast``) and release 1.3's (``make l3-eco-start``), the starts of
releases 1.2 and 1.4, and all six DEFs equal their recorded digests:

.. code-block:: text

   pass build/flow/final/halfbeak.def: sha256 653af6ed3e76
   pass build/flow/final_recovered/halfbeak.def: sha256 8b6408cf1600
   pass build/fast/flow/final/halfbeak.def: sha256 792409447c4c
   pass build/fast/flow/final_recovered/halfbeak.def: sha256 95e9880dc8d2
   pass build/l3/flow/final/halfbeak.def: sha256 04a0dd69e771
   pass build/l3/flow/final_recovered/halfbeak.def: sha256 b6e521b992c2

The earlier releases' sign-off runs were not repeated in this run.
