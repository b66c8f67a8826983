==============================================
r23: release run, 1.4, the clamp count
==============================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
b261d1a under the project's parent folder, with ``build/`` empty and an
empty ``HOME``, in 35 min 37 s, with a CI run of a later commit sharing the
machine. It built the patched copy of the source, rebuilt release 1.3's
derivative from its source copy to its recovered layout and held the
closed and recovered DEFs to ``eco/release_1.3.sha256``, synthesized the
patched copy as built and on the spare masters, derived the patch on the
spares and found it equal to the committed one, made the ECO, proved the
ECO'd netlist equal to the patched source's synthesis, built the hand-off
and the spare-cell table, signed off ``signoff/halfbeak_l3_eco1.toml`` and
ran the project's own checks on its layout.

.. code-block:: text

   RELEASE DIGESTS PASS: 2 files
   Spares used: 239; released pins moved: 39; new nets: 239
   Nets to route: 364, of which released: 125
   Router call 1: 0 violations
   SIGNOFF PASS halfbeak_l3_eco1: 31 passed; not applicable: antenna, levels, faults

The clone lay beside the folder that holds the specification's locked
limits, so the lock check compared them and passed. The record check found
every main figure as run r22 recorded it, and the ECO'd DEF equals run
r22's byte for byte; the committed views and spare-cell table equalled the
rebuilt ones, and the abstract's outline and pins equalled release 1.3's
(258 items).

The project's own checks passed with each failing case:

.. code-block:: text

   Used spare cells: 239, with 3 inputs of 3 cells left on tie nets
   Scan chain domains: every flop of the 16 chains is clocked from its chain's port, longest 389 flops (limit 500)
   SCAN FLUSH PASS: 16 chains, 5624 flops, 4684 shift cycles
   RESET XSIM PASS: rtl, build/l3/eco1/synth/halfbeak.v, build/l3/flow/results/asap7/halfbeak/eco1/6_final.v
   VT MIX PASS: all cells SLVT 0.1% and RVT 97.8%, without spares SLVT 0.1% and RVT 97.7% (SLVT at most 28%, RVT at least 35%)
   REGISTER REPORT PASS: 5630 flops, 494 ungated and 6 off the chains, each with its reason, used spare flops 32 among them, and the free spare cells apart (flops 68, clock gates 4)
   RELEASE DIGESTS FAIL: 1 of 1 files differ from eco/release_1.3.sha256

The last line is the start check's failing case, on a copy of the
recovered DEF with one cell moved. The unit bench of ``TILE_COUNT`` passed
on the patched copy (both seeds). Commit f8defcb, which follows, changes
only the mapping on a placed layout, which CI uses; ``make l3-eco-patch``
finds the routed layout's patch unchanged by it. Releases 1.1 to 1.3 were
not signed off again in this run; their rules are as they were, under
``make signoff-release-1.1``, ``-1.2`` and ``-1.3``.
