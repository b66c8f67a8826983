=================================================================
r29: memory BIST revision, first layouts and the compare's mask
=================================================================

The first flows of ``halfbeak_mbist`` (``make recover GRADE=mbist``) on
release 1.5's handed-off layout, with partial sign-off runs of the closed
and recovered layouts (``--only`` parasitics, slack, clocks, electrical,
power, ir and frozen, each in a folder of its own), then the recovered
layout on the mask workload and on the memory test, and one probe of
release 1.5's chain heads. Three decisions came out of it: where the chain
heads' hold is lost, the compare's mask, and the windows of the test's
other phases.

Chain heads
===========

Release 1.5 left the chain heads fed from ``scan_in[12]`` and
``scan_in[14]`` at +4.3 and +4.4 ps in ``shift`` at FF, although the flow
repaired them to its 12 ps margin on the global routes. The flow's
reference register for those inputs lies 0.2 ps from the one sign-off
takes (the first flow printed both), and the layout tool's own timer, on
release 1.5's closed layout with sign-off's extraction, read the path as
sign-off does:

.. code-block:: text

   FF alone:   scan_in[14] -> u_out_stage.out_beat[5]   4.3965 slack (MET)
   SS and FF:  scan_in[14] -> u_out_stage.out_beat[5]   4.5155 slack (MET)

So the reference is not the cause. The global routes read these paths
about 7.6 ps better than the extracted layout, against about 1 ps on the
register hops (12 ps repaired, +11.0 ps in ``func``). The flow now moves
the ``scan_in`` ports' minimum input delay 10 ps earlier in its repair
(``SCAN_IN_HOLD_MARGIN = 10`` in ``flow/config_mbist.mk``). The closed
layout's worst hold in ``shift`` at FF is then +11.5 ps, at the chain head
of ``scan_in[13]``.

Compare mask
============

The compare masks the read word with the test-read flag ahead of its XORs,
so that the trees stay still while rendering. The flags' own registers AND
the result with the same flag, which made the mask redundant, and
synthesis removed it. The recovered layout then drew 67.90 mW on the
sustained workload, 0.10 mW under the limit, with each lane 0.10 to 0.12 mW
above release 1.5's. With the masked words kept as nets (commit ac06e95)
the same flow gave:

=======================================  ==================  ==================
Figure                                   Mask removed        Mask kept
=======================================  ==================  ==================
Synthesized cells, area                  27,672, 11,317 um2  28,184, 11,364 um2
Hold buffers (after tree, global route)  318 + 230           123 + 291
Setup / hold, recovered                  +10.3 / +11.5 ps    +10.5 / +12.2 ps
Power, sustained workload, recovered     67.90 mW            67.52 mW
Static drop, sustained, worst rail       1.10%               1.08%
=======================================  ==================  ==================

The first layout's other figures: closed setup +79.3 ps and power 67.95 mW;
mask workload 51.44 mW, macros 38.66 mW, drop 0.80%; memory test over the
tables' phase (4,509 ns) 52.65 mW charged, macros 46.14 mW, 112,009 pJ of
macro energy against the goal of 110,000, drop 0.94%. The first layout was
built twice, with eight and with four front-end threads, and gave the same
recovered DEF (``729dc81c7620``); the layout with the mask kept was built
twice, in the working tree and in a copy of it, and gave the same closed
DEF (``d58674516f10``).

Other phases
============

Sign-off judges the tables' phase only. The edge buffers' phase and the
whole fault-free test are measured by the power check alone, by
``signoff/halfbeak_mbist_test_buffers.toml`` and
``signoff/halfbeak_mbist_test_whole.toml``, whose windows (4,760 to
10,180 ns and 186 to 10,198 ns) come from the bench's fixed schedule: the
first table operation at 186 ns, the table phase ending at 4,738 ns and
``BUSY`` falling at 10,198 ns (``make mbist-phase-power``).

Not checked here
================

These runs left out the function, logic, decks and project checks; the
release run r30 runs them all.
