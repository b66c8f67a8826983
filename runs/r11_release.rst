=====================================
r11: release run, 1.1, both grades
=====================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
8079790, with ``build/`` empty and an empty ``HOME``, in 85 minutes. It
rebuilt the 1.125 GHz grade from synthesis to GDS, signed off its closed
layout, ran the leakage recovery, built the hand-off views and signed off
the recovered layout, then did the same for the 1.25 GHz grade on the
floorplan of the first. Every sign-off ran under the release bars, with
nothing open, and the project's own checks passed on all four routed
netlists, each with its failing case. Commit 8079790 holds the RTL,
constraints, scripts and configurations of runs r05, r06, r09 and r10,
with their figures in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS halfbeak: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS halfbeak_recovered: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS halfbeak_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS halfbeak_fast_recovered: 31 passed; not applicable: antenna, levels, faults

The record check found the main figures of each configuration within 2%
of the recorded ones (23 figures for each 1.125 GHz configuration, 24 for
each 1.25 GHz one, with the power run's window), so the clean rebuild gave
the recorded layouts. The closed DEFs equal byte for byte those of the
runs that recorded them. The committed views of both grades equalled the
rebuilt ones, the grade's frozen check found ports, pins, outline and the
M8/M9 layers of the released layout unchanged, and its floorplan check
(602 items) and abstract check (258 items) passed against the released
floorplan and abstract.

============================================  ===========  ===========  ===========  ===========
Figure (sign-off, est.)                       1.125 GHz    recovered    1.25 GHz     recovered
============================================  ===========  ===========  ===========  ===========
Setup, ``func`` at SS                         +105.4 ps    +10.3 ps     +34.0 ps     +10.1 ps
Hold, worst (``shift`` at FF)                 +16.8 ps     +16.6 ps     +13.0 ps     +12.4 ps
Power charged to the drop check               67.81 mW     67.74 mW     72.99 mW     72.92 mW
Static drop, worst rail                       1.17%        1.17%        1.45%        1.44%
Vt mix, SLVT / RVT                            2.1 / 92.4%  0.2 / 97.6%  2.1 / 91.1%  0.1 / 96.9%
============================================  ===========  ===========  ===========  ===========

Own checks on each routed netlist: scan flush (16 chains, 6,600 flops,
5,236 shift cycles), four-state reset simulation, Vt mix, register report,
leakage, clock report and hold buffers by cause, and on the 1.25 GHz grade
the floorplan and abstract checks against the released ones.

Not checked here: the SRAMs have a typical-only view, so every slack, power
and drop figure of this run that touches them is an estimate, and their
layout is empty in the GDS, which DRC and LVS take as its LEF pins.
