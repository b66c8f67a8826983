=====================================
r15: release run, 1.2, both grades
=====================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
d897f7d, with ``build/`` empty and an empty ``HOME``, in 53 minutes, the
two grades side by side after the 1.125 GHz start. For each grade it
rebuilt release 1.1 from ``rtl/`` to its recovered layout and held the
closed and recovered DEFs and the RTL to the digests of run r12, derived
the patch from the new RTL's synthesis and found it equal to the committed
one, applied the ECO, proved the ECO'd netlist equal to the new RTL's
synthesis, built the hand-off views and signed off the ECO configuration
under the release bars.

.. code-block:: text

   RELEASE DIGESTS PASS: 2 files
   SIGNOFF PASS halfbeak_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS halfbeak_fast_eco1: 30 passed; not applicable: lock, antenna, levels, faults

The clone lay outside the folder that holds the specification's locked
limits, so the lock check had nothing to compare there; in the working
tree, where the limits are, ``signoff lock`` passed and the lock check
passed in both configurations of run r14. The ECO'd DEFs of both grades
equal those of run r14 byte for byte, and the record check found every
main figure as recorded. The committed views equalled the rebuilt ones.

The project's own checks passed on both routed netlists, each with its
failing case: the start check on a copy with one cell moved, the scan
flush (16 chains, 6,634 flops), the four-state reset simulation of the
new RTL, its synthesis and the ECO'd netlist, the Vt mix (SLVT 0.2% and
0.3%, RVT 97.6% and 96.7%), leakage by Vt class, the clock report, the
register report (6,640 flops, each ungated or unchained one with its
reason), the hold buffers by cause, and the abstract of each grade against
release 1.1's outline and pins.

The figures are those of run r14.
