====================================================
r30 to r32: sign-off and release run of release 1.6
====================================================

r30
===

``make signoff SIGNOFF_ARGS="--release --record"`` on a clean clone of
commit 505d59c rebuilt release 1.2's and release 1.5's layouts (digests
held) and the memory BIST revision's, and the sign-off command then refused
to record in a release run. ``make signoff SIGNOFF_ARGS=--record`` in the
same checkout gave SIGNOFF PASS on ``halfbeak_mbist`` (29 passed), but the
recovered, mask and test runs, four side by side, were killed when the
machine's 47 GB ran out. ``make signoff`` now runs the four two at a time
(commit 84f8cd5).

r31
===

``make signoff SIGNOFF_ARGS=--record`` in the working tree of commit
84f8cd5 with ``build/`` empty, in 78 minutes, wrote the record (commit
8a9d8ef):

.. code-block:: text

   SIGNOFF PASS halfbeak_mbist_recovered: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS halfbeak_mbist: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS halfbeak_mbist_mask: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS halfbeak_mbist_test: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The closed and recovered DEFs are run r29's (``d58674516f10``,
``fbb49b2aa42c``). Figures (TT unless named):

=========================================  ===================================
Setup at SS, closed / recovered            +104.4 / +10.5 ps
Hold, closed / recovered (FF)              +11.3 / +12.2 ps
Sustained workload                         67.52 mW, macros 49.04 mW
Mask workload                              51.26 mW, macros 38.65 mW
Memory test, tables' phase (214-4723 ns)   52.87 mW, macros 46.11 mW
Macro energy in that window                111,848 pJ (goal 110,000)
Drop VDD / VSS: sustained; mask; test      0.99/1.08%; 0.78/0.79%; 0.97/1.03%
Leakage, recovered / closed                1.2954 / 1.3021 mW (goal 1.298)
Placed cells, cell area, utilization       31,354, 5,314.6 um2, 56.6%
Bench mutants (sign-off draw)              96.7%, control 100%
=========================================  ===================================

The one surviving drawn mutant is release 1.1's (``rst_n`` stuck at 1 in
the output stage's ``empty_done``). ``make mbist-phase-power`` then gave
29.02 mW (macros 26.45 mW) over the edge buffers' phase and 39.86 mW
(macros 35.38 mW) over the whole test, 10,012 ns. The project's own checks
passed on both routed netlists, each with its failing case: 414 hold
buffers (173 scan, 238 functional, 3 both), standard-cell leakage 5.783 uW
(RVT 3.781, LVT 1.537, SLVT 0.465), clock insertion at SS 255.5 ps mean.
A CI run of commit 84f8cd5 on a clean clone with an empty HOME passed
alongside, in 1,706 s.

r32
===

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 8a9d8ef
with ``build/`` and HOME empty, in 72 minutes (4,318 s):

.. code-block:: text

   SIGNOFF PASS halfbeak_mbist_recovered: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS halfbeak_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS halfbeak_mbist_mask: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS halfbeak_mbist_test: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed on all four against run r31's figures, and the project's
own checks passed on both routed netlists. Releases 1.1 to 1.5 were not
signed off again.
