===================================================
r19: release run, 1.3, derivative and ECO'd layouts
===================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
7a104e8 under the project's parent folder, with ``build/`` empty and an
empty ``HOME``, in 124 minutes; for its first 26 minutes a CI run of the
same commit (``.ci/run`` on another clean clone, which passed) shared the
machine. It made the copies of the new source, then ran release 1.2's
sign-off beside the derivative's build: for each four-lane grade it rebuilt
release 1.1 from ``rtl/`` to its recovered layout and held the closed and
recovered DEFs and the RTL to the digests of run r12, derived the patch
and found it equal to the committed one, applied the ECO, proved the ECO'd
netlist equal to the new RTL's synthesis, built the hand-off views and
signed off the ECO configuration; meanwhile it built the derivative from
its source copy to its recovered layout and hand-off. It then signed off
both of the derivative's configurations side by side and ran the
project's own checks on both of its layouts.

.. code-block:: text

   RELEASE DIGESTS PASS: 2 files
   SIGNOFF PASS halfbeak_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS halfbeak_fast_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS halfbeak_l3_recovered: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS halfbeak_l3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clone lay beside the folder that holds the specification's locked
limits, so the lock check compared them and passed in all four
configurations. The record check found every main figure as recorded: the
derivative's as in run r18, the ECO'd layouts' as in run r14. The
derivative's closed and recovered DEFs equal those of run r18 byte for
byte, and the committed views and spare-cell table equalled the rebuilt
ones.

The project's own checks passed on all four routed netlists, each with its
failing case: for the ECO'd layouts as in run r15 (the start check, scan
flush, reset simulation, Vt mix, leakage, clock report, register report,
hold buffers and the abstract against release 1.1's); for the derivative
as in run r18 (the floorplan check and its routing-layer, spare-table and
utilization cases, the placement's stitch and checks on a table without a
flop, scan flush, reset simulation, Vt mix with the spare cells apart,
leakage, clock and register reports, hold buffers, worst paths, the spare
table of each layout and the committed one, the unit bench of
``TILE_COUNT`` and the source check).

The figures are those of runs r14 and r18.
