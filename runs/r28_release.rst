=============================
r28: release run, release 1.5
=============================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
fe295f0, with ``build/`` empty and an empty HOME, in 88 minutes. It
rebuilt release 1.1's 1.125 GHz layouts from ``rtl/`` and held them and
the RTL to the digests of run r12, applied release 1.2's ECO and held the
handed-off DEF to the digest of run r24 (and saw that check fail on a copy
with one pin moved), built the two source copies with their checks, ran
the revision's flow, recovery and hand-off, compared its abstract with
release 1.2's, signed off the three configurations side by side under the
release bars, ran the project's own checks on both routed netlists and
broke both power runs down.

.. code-block:: text

   RELEASE DIGESTS PASS: 16 files
   RELEASE DIGESTS PASS: 2 files
   RELEASE DIGESTS PASS: 1 files
   Start: worst setup 95.4 ps, worst hold 4.8 ps over 6 scenes
   Swapped 1439 of 1789 cells, 5.134 uW saved at TT; worst setup 10.0 ps, worst hold 4.8 ps
   SIGNOFF PASS halfbeak_lp_mask: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS halfbeak_lp_recovered: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS halfbeak_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The clone lay beside the folder that holds the specification's locked
limits, so ``lock`` compared the project's copies with them and passed,
and ``record`` found every main figure within 2% of those that run r27
recorded. The closed and recovered DEFs equal run r27's byte for byte
(``864ca49c6137`` and ``caea347114ae``), and the committed views equalled
the rebuilt ones. The figures are run r27's: setup +95.6 ps closed and
+10.3 ps recovered, hold +4.3 and +4.4 ps, 67.29 mW on the sustained
workload with a drop of 1.06% and 0.91%, 51.09 mW on the mask workload
with 38.63 mW in the macros, and 1.2953 mW of leakage.

The project's own checks passed on both routed netlists, each with its
failing case, as listed in run r27. The earlier releases were not signed
off again in this run.
