=====================
r06: leakage recovery
=====================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
9e1ac62 built the closed layout of run r05, ran ``make recover`` on it,
wrote the hand-off views from the result and signed it off with
``signoff/halfbeak_recovered.toml``, then ran the project's checks on the
recovered netlist.

The closed layout already met the Vt mix (SLVT 2.1%, RVT 92.4%), but its
651 SLVT cells drew 48% of the standard cells' leakage at TT and its 1,739
LVT cells another 22%, with 105 ps of setup slack at SS. The recovery stage
(``eco/recover_leakage.tcl``) takes that slack back.

How it works
============

The stage reads the closed database with sign-off's own extraction of it,
and both modes at SS, TT and FF as six scenes of one timing session. Its
slacks came within 4 ps of sign-off's on the same layout, on the safe side
(setup +102.1 against +105.4 ps). Each low-Vt logic cell is tried at RVT,
largest leakage saving first, and an SLVT cell that can't take RVT is tried
at LVT. A swap stays if the worst setup slack of all scenes keeps 10 ps and
the hold slack on the cell's pins and on the pins that drive it keeps 15 ps
(or what it had, if that was less). Before the first swap of a cell type the
stage checks that both flavours have the same size, pins, pin shapes and
metal obstructions; only the Vt implant layers differ. At the end slew,
load and fanout are checked against every limit.

The clock network stays as built. Its 530 LVT buffers end as 23% of the
recovered standard-cell leakage (1.26 uW), but the tree's insertion delay
and skew are what the port budgets, the hold repair and the timing models
rest on. A session that swapped them to RVT on the recovered layout (the
clock report's method, not kept) read the mean arrival at the ``clk``
registers at 359 ps in place of 284 ps at SS, the skew at 52 ps in place of
41 ps, and the macros 113 ps ahead of the registers in place of 82 ps.
That would need a new tree and a new closure.

.. code-block:: text

   Start: worst setup 102.1 ps, worst hold 16.6 ps over 6 scenes
   Candidates: 1860 low-Vt logic cells; 530 on the clock network stay
   Swapped 1660 of 1860 cells, 6.546 uW saved at TT; worst setup 10.1 ps, worst hold 16.6 ps

The swaps were 1,076 LVT to RVT, 565 SLVT to RVT and 19 SLVT to LVT. The
stage runs in about 90 s on four threads, and the flow's final stage then
writes the recovered database, netlist, parasitics and GDS.

Results
=======

Standard-cell leakage at TT (0.70 V, 25 C), from the project's leakage
report:

=====  ============  ============  ======  ============  ============  ======
Class  Closed cells  Closed (uW)   Share   Recovered     Recovered     Share
                                           cells         (uW)
=====  ============  ============  ======  ============  ============  ======
RVT    29,012        3.499         29.6%   30,653        3.682         67.2%
LVT    1,739         2.604         22.0%   682           1.379         25.2%
SLVT   651           5.731         48.4%   67            0.415         7.6%
Total  31,402        11.835        100%    31,402        5.476         100%
=====  ============  ============  ======  ============  ============  ======

The standard cells leak 54% less. The ten macros leak 1,289 uW by their
model and are untouched, so the sign-off figure ``leakage_power_mw`` moves
only from 1.3023 to about 1.296 mW.

Vt mix of the recovered netlist (``scripts/vt_mix.py``, physical-only cells
left out): RVT 97.6%, LVT 2.2%, SLVT 0.2% of 31,402 standard cells, against
SLVT at most 28% and RVT at least 35%.

The 219 low-Vt logic cells that stay were all refused by setup: a swap
would have left under 10 ps somewhere. By the register group at the end of
the worst path through each:

===============================  =====  ========  ==============
Endpoint group                   Cells  LVT/SLVT  Setup (ps)
===============================  =====  ========  ==============
output stage, ``o4_beat``        87     70 / 17   10.1 to 37.1
lane accumulators                72     30 / 42   10.6 to 23.9
lane ``p1_difference``           18     18 / 0    10.6 to 17.9
output stage, ``o3_scaled``      9      9 / 0     10.4 to 16.0
lane ``p3_step``                 9      4 / 5     11.2 to 19.0
CSR read data                    6      4 / 2     11.2 to 20.2
output stage, ``o2_sum``         6      6 / 0     17.3 to 37.4
lane ``p4_term``                 6      5 / 1     12.3 to 13.1
output stage, ``out_beat``       4      4 / 0     11.9 to 15.4
CSR gain and its digits          2      2 / 0     12.9 to 22.7
===============================  =====  ========  ==============

These are the clamp and pack stage of the output, and each lane's
single-cycle accumulate loop, which the architecture fixes as one 24-bit
add with its clear select. The record (``build/recover/recovery.tsv``)
lists every swap and every cell kept, with the slack that the refused swap
would have left.

Sign-off
========

The recovered layout gave SIGNOFF PASS on
``signoff/halfbeak_recovered.toml``, 30 checks, both modes at SS, TT and
FF. The frozen check found ports, logic, placement, pins, outline and
clock tree of the closed layout unchanged, with 1,660 cells resized and
none added, moved or rerouted, and the committed views equal to the rebuilt
ones.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 244 s
   PASS  slack        42 of 42 items passed, 193 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS halfbeak_recovered: 30 passed; not applicable: antenna, levels, faults, record

=================================================  ==========  ==========
Figure (sign-off)                                  Closed r05  Recovered
=================================================  ==========  ==========
Setup, ``func`` at SS (est.)                       +105.4 ps   +10.3 ps
Setup, ``func`` at TT / FF (est.)                  +208.5 /    +176.9 /
                                                   +260.9 ps   +242.6 ps
Hold, worst (``shift`` at FF, est.)                +16.8 ps    +16.6 ps
Leakage at TT, macros included (goal below 1.298)  1.3023 mW   1.2950 mW
Power charged to the drop check (est.)             67.81 mW    67.74 mW
Static drop, worst rail (est.)                     1.171%      1.170%
Clock latency / skew / port skew at SS             275.8 /     275.7 /
                                                   40.6 /      40.6 /
                                                   19.1 ps     19.1 ps
=================================================  ==========  ==========

The project's checks passed on the recovered netlist as on the closed one:
scan flush, four-state reset simulation, Vt mix, register report, leakage
and clock reports, each check with its failing case.

Not run in this record: the release bars, which run r07 applies to both
configurations.
