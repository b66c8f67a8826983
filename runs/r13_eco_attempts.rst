===============================================
r13: tile-counter ECO, attempts at 1.125 GHz
===============================================

The ECO was worked out on the 1.125 GHz grade, on the recovered layout of
release 1.1 held to the digests of run r12, with
``make eco-patch-update eco`` and ``signoff run
signoff/halfbeak_eco1.toml --only slack`` (or all groups but the
testbench's) after each attempt. The patch was proved equal to the new
RTL's synthesis by the equivalence checker every time (``make
eco-equivalence``, strict, register by register, ``scan_en`` held low).

Patch without a kept response net
=================================

The first RTL patch let synthesis fold the count into the read
multiplexer. The derived patch then had 309 new cells and removed 136, as
the last levels of every read data bit were rebuilt in the new RTL's own
form. Keeping the response of the other registers as a net of its own
(``register_response``) cut it to 214 new cells and 5 removed: 33 scan
flops, the clock gate, the incrementer and write selects, a decode and 32
read selects, and four layout cells that only fed the old error bit.

Attempt 1: the patch alone
==========================

New cells were RVT, placed and routed with no timing repair.

.. code-block:: text

   fail setup/func/SS: -0.25899 ns, u_csr.tile_count[0]$_DFF_P_/QN to u_csr.tile_count[31]$_DFF_P_/D; 40 of 13909 endpoints miss
   fail hold/func/FF: -0.001374 ns, g_lane[0].u_lane.g1_dx[6]$_DFF_P_/QN to u_csr.tile_count[0]$_DFF_P_/SI
   placement fail 5 changes: _47395_ (removed), _47397_ (removed), rebuffer1763 (removed), remap1949 (removed), remap1950 (removed)

Synthesis had built the increment as a chain of 15 levels of OR gates,
which it took to fit at 889 ps with its own Vt mix; in RVT with wires it
took 1.1 ns. The hold miss is the scan hop into the new chain segment,
whose link is a released net that the repair may not pad. The removed
cells are the old error bit's logic, which the frozen check lists.

Attempt 2: repair of the new paths by placement estimate
========================================================

``repair_timing`` ran with the released cells and nets held, and with the
paths into released registers and outputs left out. The first version of
that exclusion compared names with and without their escapes and left most
released paths in, so the repair went by a released path (-45.7 ps by the
estimate, +10 ps on the routed layout) and did little. Compared without
escapes, 88,803 inputs were left out and the count path was repaired:

.. code-block:: text

   fail setup/func/SS: -0.043638 ns, u_csr.access_word[7]$_DFF_P_/QN to u_csr.rdata[8]$_DFF_P_/D; 29 of 13909 endpoints miss

The read select added a level (an AO21 of 42 ps) behind the read data
multiplexer's last OR gate, on a path that had about 10 ps to spare.

Attempt 3: the select ahead of the OR gate's earliest input
===========================================================

Where a changed register's old next state comes from an OR gate (OR4,
OR5, or the OR term of an AO331) that drives nothing else, the patch now
puts the new select on that gate's input with the fewest logic levels, so
that the late inputs gain nothing; this holds for all 32 read data bits.
The first in-stage extraction was not read back into the timer (the
parasitics have to pass through a SPEF), so its repair still went by the
estimate:

.. code-block:: text

   fail setup/func/SS: -0.015937 ns, u_csr.access_word[7]$_DFF_P_/QN to u_csr.rdata[11]$_DFF_P_/D; 13 of 13909 endpoints miss

This path is all released logic. The patch's decode had loaded two of its
nets (``_29171_``, ``_29188_``) and their wires were routed again.

Attempt 4: isolation of loaded released nets, two extracted rounds
==================================================================

After the first routing, each round extracts the layout, writes and reads
the SPEF, puts a buffer at the driver of every released net that the new
logic loads where the released paths have less than the setup margin to
spare, repairs the new paths and routes what changed.

.. code-block:: text

   fail setup/func/SS: -0.001737 ns, u_csr.access_word[0]$_DFF_P_/QN to u_csr.rdata[11]$_DFF_P_/D; 1 of 13909 endpoints miss
   fail hold/func/FF: -0.000548 ns, g_lane[0].u_lane.g1_dx[6]$_DFF_P_/QN to u_csr.tile_count[0]$_DFF_P_/SI

The isolation margin was then raised to 25 ps, and a new load that misses
hold on a released net is isolated too, so that the buffer pads the scan
hop. Hold then passed (+16.8 ps) and setup missed by 1.3 ps on the same
endpoint: against release 1.1 (+11.2 ps) its path lost 3.8 ps in the
``_29188_`` gate, whose net the patch loaded, and 3.6 ps in the read
multiplexer's last OR gate, whose neighbours were routed again.

Attempt 5: the RTL patch loads no late decode
=============================================

The cause was in the patch itself: its count decode (``access_word ==
6``), the error select (which took the response decode) and the count's
read select (which took the handshake state) all tapped nets of the read
multiplexer's late decode. The RTL patch now decodes the count's word as
the address is captured (``count_selected``, a new register clocked with
``access_word``), leaves the error rules of the other registers as they
were, takes the error bit's select from the execute state, and keeps the
error bit's old next state as a net of its own (``register_error_next``),
so that its patch is one AO32 cell beside the old next state. A new
register whose clock is an existing gate's joins the leaf of a register on
that gate. The patch then has 213 cells and removes none, and only one
released net needed isolation.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   {'setup_slack_ns': 3.5, 'hold_slack_ns': 16.8}

The whole sign-off of that layout passed (30 checks, with the testbench,
gate-level runs, coverage and mutants of the patched RTL). The 1.25 GHz
grade's layout then put ten of the count's clock pins at 60.6 ps against
the 60 ps limit behind the BUFx4, so the count's clock buffer became a
BUFx6f in both grades, and a released net whose pin only moved to a new
cell (as the read selects do) is no longer isolated, since it carries no
more load than before.
The sign-off of both grades with this last stage is run r14.
