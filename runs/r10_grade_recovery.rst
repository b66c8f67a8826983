=============================================
r10: leakage recovery of the 1.25 GHz grade
=============================================

``make recover GRADE=fast`` ran the recovery stage of run r06 on the closed
layout of run r09, ``make handoff GRADE=fast`` and ``make views GRADE=fast``
wrote the grade's views from the result into ``views/fast/``, and ``signoff
run signoff/halfbeak_fast_recovered.toml --record`` judged it: SIGNOFF PASS,
30 checks, the committed views equal to the rebuilt ones and the
leakage goal met. The project's checks passed on the recovered netlist, and
``make check-abstract`` found the grade's abstract's outline and 256 pins
equal to ``views/halfbeak.lef``'s. Slack figures are estimates, as in r09.

.. code-block:: text

   Start: worst setup 33.9 ps, worst hold 12.2 ps over 6 scenes
   Candidates: 2207 low-Vt logic cells; 468 on the clock network and 8 held by the flow stay
   Swapped 1810 of 2207 cells, 7.387 uW saved at TT; worst setup 10.1 ps, worst hold 12.2 ps

The margins are those of r06: a swap stays where setup keeps 10 ps in every
scene and hold keeps 15 ps on the cell's pins and its drivers' (or what it
had). The grade starts with 24 ps of setup above that margin, against 92 ps
for 1.0, so more low-Vt cells stay. The 8 cells held by the flow are the
scan enable tree's low-Vt inverters and buffer, which the functional timing
cannot see (run r08). The swaps were 1,211 LVT to RVT, 529 SLVT to RVT and
70 SLVT to LVT.

Results
=======

Standard-cell leakage at TT (0.70 V, 25 C), from the leakage report of
``make handoff GRADE=fast``:

=====  ============  ============  ======  ============  ============  ======
Class  Closed cells  Closed (uW)   Share   Recovered     Recovered     Share
                                           cells         (uW)
=====  ============  ============  ======  ============  ============  ======
RVT    27,592        3.355         25.2%   29,332        3.545         65.7%
LVT    2,047         2.821         21.2%   906           1.685         31.2%
SLVT   636           7.126         53.6%   37            0.164         3.0%
Total  30,275        13.303        100%    30,275        5.394         100%
=====  ============  ============  ======  ============  ============  ======

The standard cells leak 59% less, and ``leakage_power_mw``, macros
included, moves from 1.3037 to 1.2950 mW (goal at most 1.300). Vt mix of
the recovered netlist (``scripts/vt_mix.py``): RVT 96.9%, LVT 3.0%, SLVT
0.1% of 30,275 standard cells, against SLVT at most 28% and RVT at least
35%. The 468 clock buffers keep LVT and leak 1.26 uW, 23% of the
recovered figure.

Of the 467 low-Vt logic cells that stay, 464 were refused by setup and 3
by hold. By the register group at the end of the worst path through each:

===============================  =====  ========  ==============
Endpoint group                   Cells  LVT/SLVT  Setup (ps)
===============================  =====  ========  ==============
output stage, ``o2_sum``         162    139 / 23  10.1 to 80.5
output stage, ``out_beat``       67     67 / 0    10.1 to 48.5
output stage, ``o3_scaled``      53     48 / 5    10.6 to 118.2
lane accumulators                52     51 / 1    11.0 to 20.9
output stage, ``o4_beat``        46     42 / 4    10.4 to 25.4
CSR read data                    9      8 / 1     13.8 to 30.6
lane 2 ``p1_difference``         9      9 / 0     10.9 to 24.1
lane ``p4_term``                 14     14 / 0    11.0 to 13.3
===============================  =====  ========  ==============

The gain product of the output stage holds most of them at 800 ps, where
at 889 ps the clamp and pack stage and the accumulators did (r06). A cell
can stay with a large slack of its own when its swap took the worst path of
another cell's group under 10 ps.

Sign-off
========

=================================================  ==========  ==========
Figure (sign-off)                                  Closed r09  Recovered
=================================================  ==========  ==========
Setup, ``func`` at SS (est.)                       +34.0 ps    +10.1 ps
Setup, ``func`` at TT / FF (est.)                  +140.3 /    +115.4 /
                                                   +186.5 ps   +166.6 ps
Hold, worst (``shift`` at FF, est.)                +13.0 ps    +12.4 ps
Power charged to the drop check                    72.99 mW    72.92 mW
Drop, worst rail                                   1.45%       1.44%
Cells resized / added / moved, nets rerouted       \-          1,810 / 0
                                                               / 0 / 0
=================================================  ==========  ==========

The frozen check found ports, logic, placement, pins, outline and clock
tree of the closed layout unchanged.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 182 s
   PASS  frozen       6 of 6 items passed, 231 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS halfbeak_fast_recovered: 30 passed; not applicable: antenna, levels, faults, record
