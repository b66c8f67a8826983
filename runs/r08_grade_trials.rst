===========================================
r08: first layouts of the 1.25 GHz grade
===========================================

Four layouts of ``halfbeak_fast`` were built with ``make final GRADE=fast``
(the scan order and the scan enable repair changed between them) and judged
by ``signoff run signoff/halfbeak_fast.toml``, whole for A and B2, only
``electrical,slack`` for B1 and C. Each started from the same synthesis at
800 ps (26,247 cells, 11,099 um2) and the same drop-in floorplan, whose
rows and M8/M9 straps equalled the released layout's. None is the grade's
final layout: run r09 is. Slacks rest on the SRAMs' typical-only view and
are estimates.

=======  ================================  ========  ======  ======  =====================  ======================
Layout   Scan order                        Placed    Setup   Hold    Electrical             Hold buffers (scan)
=======  ================================  ========  ======  ======  =====================  ======================
A        by location, as 1.0               +38.7     +25.3   +13.3   FAIL, 17 pins          3,757 (3,266)
B1       by clock gate, walked over die    +45.4     +40.2   +7.3    pass                   1,454 (1,013)
B2       B1 with each chain reversed       -142.4    +53.7   +16.2   pass                   1,458 (1,027)
         to start at its southern end
C        by clock gate within stripes      +47.1     +37.8   +15.2   FAIL, 15 pins          1,874 (1,315)
=======  ================================  ========  ======  ======  =====================  ======================

Slacks in ps: the worst setup of the placed design at SS on estimated
wires, then sign-off's worst setup at SS and worst hold over every corner
and mode. A whole run of A gave SIGNOFF FAIL on ``electrical`` alone (and
``record``, which had no row yet), at 73.18 mW charged to the drop check,
1.20% drop and 29,826 ns of workload at 800 ps. B2 passed every check but
``record`` (72.84 mW, 1.22%).

Hold buffers on scan hops
=========================

In A, as in the released layout, most hold buffers sat on scan hops. We
counted the hops of the released layout of run r05 by the clock gate
behind each end:

========================================  ======  ===========  =======
Hop of the released layout (r05)          Hops    With buffer  Buffers
========================================  ======  ===========  =======
between two clock gates                   2,781   2,425 (87%)  2,742
within one gate, different tree leaves    969     282 (29%)    285
within one gate and one leaf              2,834   312 (11%)    312
========================================  ======  ===========  =======

At FF a scan flop's clock-to-output is about 40 ps, and two gated branches
differ by up to 25 ps at the capture flop, so with 8 ps of uncertainty and
5 ps of hold time a hop between gates has almost nothing left above the
flow's 22 ps margin. Ordering the chains by clock gate (B1) cut the hold
buffers by 61%. But B1 walked each gate's flops over the whole die, so its
chains began and ended anywhere, and the wire from a chain head to its
``scan_in`` pin on the south edge left the head's hold at +7.3 ps. B2 turned
each chain to start at its southern end, which only moved the problem: after
placement one flop (``g_lane[2].u_lane.p3_step[13]``) sat 100 um from its
logic, pulled by its port wire, and missed setup by 142 ps until repair
buffered it.

C keeps the 1.0 stripes and both chain ends near the south edge, and orders
the flops of each gate and leg of the stripe together. Its placement has no
such outlier, and 301 hops cross between gates. That order is kept.

Scan enable slew
================

A and C failed sign-off on the slew of the ``scan_en`` tree, in both modes
at SS:

.. code-block:: text

   fail slew/func/SS: 17 pins over; worst g_lane[2].u_lane.u_accumulate_gate.u_icg/SE 0.4209 ns (at most 0.32)
   fail slew/func/SS: 15 pins over; worst rebuffer869/A 0.3238 ns (at most 0.32)

The flow's timer read 41 ps on the first pin and 463 ps once the case
analysis on ``scan_en`` was lifted: the functional constraints hold
``scan_en`` at 0, and a net held constant has no transitions for that
timer. Timing repair had shrunk the tree's inverters to ``INVx1`` (13 loads
on one of them), and no later repair looked at their slew. B1 and B2 passed
by chance. The grade's post-tree hook now repairs the tree after timing
repair with the case analysis lifted and a 20% margin, and keeps its cells
from later repairs (run r09). Two first tries, before and after timing
repair, repaired nothing, because the repair kept the slews of the estimate
made before the case analysis was lifted; the hook now estimates the
parasitics again first.

Not judged
==========

B1 and C were judged on ``electrical`` and ``slack`` only. The 1.125 GHz
layout's tree met the limit in run r05 without the repair; it is left as
released.
