==============================================
r22: clamp count, sign-off of the ECO'd layout
==============================================

The patch of run r21's last attempt was derived by make and committed
(``make l3-eco-patch-update``), applied (``make l3-eco``) and proved equal
to the patched source's synthesis (``make l3-eco-equivalence``: strict,
register by register, ``scan_en`` held low). The hand-off views and the
spare-cell table were built from the ECO'd layout (``make l3-eco-views``),
and the layout was signed off in the working tree with ``--record``.

.. code-block:: text

   SIGNOFF PASS halfbeak_l3_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found the ports, pins, pin order, outline, base layers
and placement as released, the M8, M9 and V8 geometry unchanged, and the
clock tree changed only in the 38 listed cells: the 5 used clock gates,
the BUFx6f and the 32 used flops.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (sign-off, est.)
     - Release 1.3 (r18)
     - Release 1.4
   * - Cells added / removed / resized / moved
     - 
     - 0 / 0 / 0 / 0
   * - Nets routed again (sign-off's count)
     - 
     - 364
   * - Setup, ``func`` at SS / TT / FF
     - +11.4 ps
     - +2.2 / +181.2 / +240.0 ps
   * - Setup, ``shift`` at SS
     - 
     - +305.7 ps
   * - Hold, worst (FF, both modes)
     - +15.6 ps
     - +11.2 ps
   * - Clock skew / latency, ``clk`` at SS
     - 
     - 76.3 ps / 276.8 ps (the used spares at 314 to 338 ps)
   * - Clock slew at the pins, TT
     - 
     - 39.8 ps
   * - Power charged to the drop check, TT
     - 52.5 mW
     - 52.5 mW (clock 2.43 mW)
   * - Static drop, worst rail
     - 1.07% (7.5 mV)
     - 1.07% (7.5 mV)
   * - Leakage at TT, macros included (goal 1.038 mW)
     - 1.0357 mW
     - 1.0357 mW
   * - Wire length, vias
     - 
     - 159,978 um, 227,682
   * - Registers, timed endpoints
     - 
     - 5,630, 23,781
   * - Mutants, control mutants
     - 
     - 90%, 100%

The Vt mix is release 1.3's by construction, since no cell changed its
master, and the project's check reads it so: SLVT 0.1% and RVT 97.8% of all
cells, 97.7% without the spares. The standard cells leak 4.156 uW at TT
(4.162 uW in release 1.3; a used spare leaks by its new input states).

Spares used
===========

239 of 531 spares, by island (``views/l3/eco1/halfbeak_l3_spare_cells.tsv``
gives each):

- register bus block: 22 SDFHx1, 2 ICGx1, the BUFx6f, 20 INVx1, 6 INVx2,
  14 BUFx2, 4 BUFx4, 16 NAND2, 16 NOR2, 16 AND2, 14 OR2, 11 AO21, 14 AO22,
  8 AOI22, 4 XNOR2; free 18 SDFHx1, 1 AO21, 6 XOR2
- output stage: 6 SDFHx1, 2 ICGx1, 23 gates; free 34 SDFHx1, the BUFx6f
  and 127 gates
- lane 1: 4 SDFHx1, the ICGx1, 13 gates; free 11 gates
- sequencer: 20 gates of the count; record input: 2 gates of the count
- lanes 0 and 2: none

Nets and layers
===============

``scripts/eco_layers.py`` compares the wiring of every net in release
1.3's recovered DEF and the ECO'd one:

.. code-block:: text

   Nets added: 239; removed: 0; released nets routed again: 125
   Routing statements changed by layer: M1 1560, M2 4360, M3 2872, M4 1364, M5 738, M6 163, M7 23
   Vias and patches (RECT) changed by name: RECT 563, VIA12 1560, VIA23 2014, VIA34 1000, VIA45 463, VIA56 193, VIA67 40

The released nets routed again are those whose pins changed: 22 nets cut
where 39 released pins moved (the 16 ``rdata`` AO21s' A1 and A2, the
``err`` OA332's A1 to A3, B1 and C2, and the two chain hops), the nets
that the patch reads, and the spares' tie nets. The masks that change are
M1 (via landings at pins) to M7 and V1 to V6.

Released endpoints
==================

``scripts/endpoint_slack.tcl`` timed every register and clock-gate
endpoint of release 1.3's recovered layout and of the ECO'd one at SS in
``func``, each from sign-off's own database and extraction, and
``scripts/slack_fall.py`` compared them: 642 released endpoints lost more
than 2 ps. With the ECO's constraints:

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 12 34

   * - Endpoints
     - Count
     - Worst before / after (ps)
     - Largest fall (ps)
     - Cause
   * - ``o4_beat``, ``partial``
     - 83
     - +19.0 / +2.2
     - -29.5
     - the taps on the three clamp selects (2 to 3 fF each on an OR4x1,
       an OR4x2 and an AND2x2)
   * - ``u_csr.rdata``
     - 10
     - +12.5 / +2.7
     - -10.1
     - the joins on the released AO21s and new wires beside the last nets
       of the read data
   * - ``u_csr.tile_count``, its gate
     - 29
     - +11.6 / +9.2
     - -77.5
     - the APB-side reset net, read by the register bus block's new logic
   * - FIFO entry gates, pointers
     - 35
     - +105.2 / +36.5
     - -71.6
     - the core reset net ``net1483``, read through a BUFx4 of the output
       stage's island, and the gates on the pointers' leaf
   * - the rest: the record input's counters, ``u_csr`` access and
       request registers, lane and sequencer registers, ``out_beat``
     - 485
     - +23.1 / +20.8
     - -112.0
     - the reset nets, the request's start and the decodes that the patch
       reads, and the new clock gates' load on their leaves

Without the offset copy's two-cycle paths the ``o4_beat`` group misses by
up to 14.4 ps. The 37 new endpoints keep at least +83.3 ps.

Own checks
==========

``make l3-eco-checks`` passed on the ECO'd layout:

.. code-block:: text

   Used spare cells: 239, with 3 inputs of 3 cells left on tie nets
   Spare cells of build/l3/flow/final_eco1/halfbeak.def match build/l3/flow/results/asap7/halfbeak/base/spare_cells.tsv: 648 cells in 7 islands
   Scan chain domains: every flop of the 16 chains is clocked from its chain's port, longest 389 flops (limit 500)
   SCAN FLUSH PASS: 16 chains, 5624 flops, 4684 shift cycles
   RESET XSIM PASS: rtl, build/l3/eco1/synth/halfbeak.v, build/l3/flow/results/asap7/halfbeak/eco1/6_final.v
   VT MIX PASS: all cells SLVT 0.1% and RVT 97.8%, without spares SLVT 0.1% and RVT 97.7% (SLVT at most 28%, RVT at least 35%)
   REGISTER REPORT PASS: 5630 flops, 494 ungated and 6 off the chains, each with its reason, used spare flops 32 among them, and the free spare cells apart (flops 68, clock gates 4)

The failing cases failed as they must: the chain table with a ``pclk`` and
a ``clk`` flop swapped (``FAIL chain 15 position 40 (...): clocked from
clk in a pclk chain``), the scan flush on a swapped chain, the reset
simulation without the core reset, the Vt mix of a low-RVT netlist, the
register report without a reason, the hold-buffer count, each spare-cell
skip without a free flop, the spare table with a master changed, the
start check on a moved cell (``RELEASE DIGESTS FAIL: 1 of 1 files differ``)
and the source check on a copy with a blank line more. The clock report
gives the used spares as a group: 32 flops at 314 to 338 ps at SS (mean
327.5 ps) against 258.5 to 295.8 ps for the released registers, and the 5
gates at 268 to 276 ps. The unit bench of ``TILE_COUNT`` passed on the
patched copy. The committed spare-cell table equals the one of the ECO'd
layout.

Tests on release 1.3
====================

The patched testbench was run once on release 1.3's derivative RTL (the
copy in ``build/l3/src/rtl`` with the patch's testbench). Every one of its
12 runs failed, since each now ends by checking ``CLAMPED`` and
``CLAMP_COUNT``; the ``clamp_count`` run began so:

.. code-block:: text

   BENCH FAIL at 290.342 ns: read of 01c got PSLVERR
   BENCH FAIL at 430.342 ns: write of ffffffff to 01c got PSLVERR
   BENCH FAIL at 19450.342 ns: STATUS.CLAMPED 0 and CLAMP_COUNT 00000000, expected 1 and 0001
   BENCH FAIL at 20130.342 ns: STATUS.CLAMPED 0 and CLAMP_COUNT 00000000, expected 1 and 0002

On two broken copies of the patched RTL it failed as well: a tile pulse
that never falls (``tile_clamped`` out of its gate's enable) read
``CLAMP_COUNT 00000104, expected 1 and 0001``, and unmasked lanes in the
last pass read ``CLAMP_COUNT 00000006, expected 1 and 0004``. A third copy,
in which a clear and a count that meet in one cycle lose the tile, passes:
the run sweeps a clear across the cycle in which a tile is counted and
checks that the bit matches the count at every step, but from the ports it
cannot tell which step is the meeting cycle.

Sign-off's mutants on the patched copy reached 90% (100% of the control
mutants), 52 drawn. Five lie in the new logic: four were caught (a carry
bit by ``clamp_count``, ``tile_end`` and ``stage_valid`` by ``order``, and
the slot counter's gate clock by ``render``), and one survives, which we
argue is equivalent: the select registers' gate enable stuck at 1. The
decodes then load in every cycle, but the address, direction and write
data are held for the whole request, and the decodes are read only in a
request's execute and response cycles, so every access that completes
gives the same result. The two other survivors, the reset of
``empty_done`` and lane 1's ``result_valid`` stuck at 0, lie in released
logic and are argued as in runs r03 and r18.
