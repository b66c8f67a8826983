=====================
r07: release run, 1.0
=====================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
bf27331, with ``build/`` empty and an empty ``HOME``. It rebuilt the engine
from synthesis to GDS, signed off the closed layout, ran the leakage
recovery, built the hand-off views and signed off the recovered layout,
each sign-off under the release bars, with nothing open. The project's own
checks passed on both routed netlists. Commit bf27331 holds the same RTL,
constraints, scripts and configurations as commit 9e1ac62 of runs r05 and
r06, and adds their records and the figures in ``runs/signoff.csv``.

Closed layout, ``signoff/halfbeak.toml``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 196 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS halfbeak: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Recovered layout, ``signoff/halfbeak_recovered.toml``:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 167 s
   PASS  frozen       6 of 6 items passed, 205 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS halfbeak_recovered: 31 passed; not applicable: antenna, levels, faults

The record check compared the run's main figures with ``runs/signoff.csv``
of runs r05 and r06 and found every one within 2% (a slack within 2% of the
period), so the rebuild from a clean checkout gave the same layouts. The
committed views equalled the rebuilt ones.

=======================================  ===========  ===========
Figure                                   Closed       Recovered
=======================================  ===========  ===========
Setup, ``func`` at SS (est.)             +105.4 ps    +10.3 ps
Hold, worst (``shift`` at FF, est.)      +16.8 ps     +16.6 ps
Leakage at TT, macros included           1.3023 mW    1.2950 mW
Power charged to the drop check (est.)   67.81 mW     67.74 mW
Static drop, worst rail (est.)           1.17%        1.17%
=======================================  ===========  ===========

Own checks on each routed netlist, each with its failing case: scan flush
(16 chains, 6,600 flops), four-state reset simulation, Vt mix, register
report, leakage and clock reports.

Not checked here: the SRAMs have a typical-only view, so every slack, power
and drop figure of this run that touches them is an estimate, and their
layout is empty in the GDS, which DRC and LVS take as its LEF pins.
