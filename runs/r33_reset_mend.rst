==========================================================================
r33 to r35: the reset synchronizers' mend, its layouts, record and release
==========================================================================

A ``rst_n`` pulse with no rising ``clk`` edge inside it released the port
copy of the core reset at the same edge at which the clocked copy first
went low, so for one cycle ``edge_tready`` and ``pix_tvalid`` showed the
registers' state from before the pulse. The port copy is now the AND of
the asynchronous pair's output and the clocked copy, forced to the pin in
scan mode, and the clocked pair still samples the asynchronous pair alone
(``eco/reset_sync.patch``, the same for both engines and for the three
synchronizers). This record covers the test, three tries at mending the
three-lane engine in metal only, and the new layouts of both engines.

Test
====

``run_reset_pulse`` (``eco/reset_pulse_tests.patch`` and
``eco/reset_pulse_tests_l3.patch``, added lines only) follows the order
run when ``+then_reset_pulse`` is given. Four pulses of 0.05 to 0.3 ns,
each inside one ``clk`` period, come while a two-record tile's beats wait
with ``pix_tready`` low and the other edge buffer is free; from the first
edge after release the source offers a tile of 5 or 20 records and
``pix_tready`` is high. On the unmended sources of release 1.6 and release
1.4 the first pulse already fails:

.. code-block:: text

   BENCH FAIL at 24995.346 ns: tile 3 was taken while RUN is 0
   BENCH FAIL at 24995.346 ns: pix_tvalid is high with no tile outstanding
   BENCH FAIL at 24995.347 ns: pulse 0: edge_tready rose before RUN was set
   BENCH FAIL at 24995.347 ns: pulse 0: pix_tvalid rose before RUN was set

and every later beat of the offered tile is wrong; the mended sources
pass. A run of its own (``+test=reset_pulse``) was first added to each
design file, and sign-off refused it: a bench has twelve runs at most, and
both design files had twelve. The pulses therefore run after the order
run, on its tiles, in the same run.

Three-lane engine in metal only
===============================

Release 1.4's layout was rebuilt (release 1.3's layout held to its
digests, the clamp count's patch derived again and equal to the committed
one), and the mend was mapped onto the spares left free by the clamp count,
with the port copy gated after the mux that reads the asynchronous pair.
The ECO'd layouts were proved equal to the mended source (eqcheck, strict)
and timed by ``signoff run --only slack,electrical``:

=====================================  ================  ================
Try                                    ``rst_n`` to      Clocked copy to
                                       ``pix_tvalid``    ``pix_tvalid``
=====================================  ================  ================
AO21 after each mux, 20 to 55 um away  -71.9 ps          met
Gates reading the mux past its tree,   -1.9 ps           -181.4 ps
enables from the reset tree
=====================================  ================  ================

On release 1.4's layout ``rst_n`` to ``pix_tvalid`` had well under 1 ps
to spare (the first try's arrival, less its AO21's 72 ps, against
0.444 ns), so any gate on that path misses. Taking the mux
directly, past the two inverters of its tree, won back all but 1.9 ps, but
the enable must then reach the pixel port within the 445 ps output budget
from the clocked copy's flop, at x = 43 um, 114 um west of the port's
gate. The reset tree reaches x = 110 um 324 ps after the clock edge, and
the path arrived at 0.897 ns against 0.716 ns required. Both tries also
over-loaded ``scan_mode`` or its inverter, with slews of 0.40 to 0.45 ns
against 0.32 ns. A third mapping, with the enable ANDed into the pixel
gate's other input and carried by spare buffers from island to island,
was worked out but not laid out: by the islands' places it needs about
340 ps of the 342 ps left after the flop's clock-to-output, at x1 and x2
drive. The three-lane engine is therefore laid out anew, with the clamp
count in its own gates, and release 1.4's metal-only ECO stays in the tree
as it ran at commit fecb309.

New layouts
===========

The three-lane engine's first layout met everything but the record, whose
figures were release 1.3's: setup +46.8 ps closed and +10.5 ps recovered,
hold +12.5 ps, 52.71 mW, drop 1.10%, leakage 1.0359 mW against the goal of
1.038 mW, and the abstract equal to release 1.4's.

The four-lane engine's first layout, from release 1.6's flow, met timing
(``rst_n`` to ``pix_tvalid`` +108 ps) but not the static drop:

.. code-block:: text

   fail drop/VDD: 1.3704 % (at most 1.2), 9.59 mV at clkbuf_leaf_0_clk (59.454, 21.87)
   fail drop/VSS: 1.374 % (at most 1.2), 9.62 mV at clkbuf_leaf_0_clk (59.454, 22.14)

and 1.27% on the memory test. The buffer sat at the east end of a row
that stops at lane 0's odd table's halo, 0.3 um short of the M5 strap
pair at x = 60.24 and 60.43 um, so the row's rails met the grid last at
x = 54.84 um and the buffer's current came along 5 um of M1 and M2 rail.
The next worst point, 1.13%, was another clock buffer on such a stub. The
flow now moves every clock buffer on a rail stub inside its row's last
strap after the tree, before legalization (``CLOCK_BUFFER_STUBS`` in
``flow/config_mbist.mk``, ``flow/cts_repair.tcl``): 113 buffers moved,
and the drop fell to 0.87% / 0.84% on the sustained workload and 0.85% on
the memory test, with setup +10.2 ps and hold +11.1 ps recovered.

r34
===

``make signoff SIGNOFF_ARGS=--record`` in the working tree of commit
bf60421, with ``build/`` holding run r33's layouts, rebuilt release 1.2's
and release 1.5's layouts after the tree script's change (digests held),
ran both failing cases of the reset pulse run and wrote the record (commit
2d5d236) in 91 minutes:

.. code-block:: text

   SIGNOFF PASS halfbeak_mbist: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS halfbeak_mbist_recovered: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS halfbeak_mbist_mask: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS halfbeak_mbist_test: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS halfbeak_l3_recovered: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS halfbeak_l3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================================  ========================  ========================
Figure (TT unless named)                   Four-lane                 Three-lane
=========================================  ========================  ========================
Setup at SS, closed / recovered            +50.4 / +10.2 ps          +46.8 / +10.5 ps
Hold, recovered                            +11.1 ps                  +12.5 ps
Sustained workload                         67.73 mW, macros 49.06    52.71 mW, macros 38.58
Mask workload                              51.36 mW, macros 38.65    no limit
Memory test, tables' phase                 53.01 mW, 111,933 pJ      no test
Drop, sustained / mask / test              0.87 / 0.78 / 0.85%       1.10%
Leakage, recovered                         1.2958 mW                 1.0359 mW
Standard-cell leakage, recovered           6.038 uW                  4.284 uW
Vt mix, SLVT / RVT, recovered              0.3 / 97.6%               0.0 / 97.7%
Hold buffers (scan, functional, both)      881 (273, 599, 9)         1,590 (1,124, 434, 32)
Clock mean at the registers, SS            266.0 ps                  267.5 ps
Placed cells, cell area                    31,963, 5,369.1 um2       25,111, 4,242.5 um2
=========================================  ========================  ========================

The project's own checks passed on the four routed netlists, each with its
failing case. A CI run (``.ci/run``) of commit bf60421 on a clean clone
with an empty HOME passed beside it in 1,616 s; its longest job, the
memory BIST revision's bench, took 1,459 s.

r35
===

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 2d5d236
with empty ``build/`` and HOME, in 104 minutes:

.. code-block:: text

   SIGNOFF PASS halfbeak_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS halfbeak_mbist_recovered: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS halfbeak_mbist_test: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS halfbeak_mbist_mask: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS halfbeak_l3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS halfbeak_l3_recovered: 31 passed; not applicable: antenna, levels, faults

Release 1.2's and release 1.5's layouts were held to their digests, the
project's own checks passed on the four routed netlists, and the DEFs
equal run r33's (four-lane ``fc128c8249fc`` closed and ``2f5afb9b144d``
recovered, three-lane ``5c7ae1e12ca3`` and ``118a8a7a517e``).

Not checked here
================

The mend's presetn side is covered by the same test only through the
synchronizer that both resets share; no pulse of ``presetn`` without a
``pclk`` edge is simulated.
