=============================
r01: first synthesis and size
=============================

The whole RTL (ten SRAMs, every unit) was synthesized at the SS corner in
RVT and LVT with registers kept by name, at both lane counts
(``make synth`` and ``make synth LANES=3 SYNTH_DIR=build/synth_lanes3``,
commit 13703e2).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2)
     - Macros
   * - 4
     - 25,819
     - 6,650
     - 11,075
     - 10
   * - 3
     - 20,812
     - 5,597
     - 8,923
     - 8

The specification plans about 51,000 placed cells with ten SRAMs. Four
lanes come nearer and are the only choice with ten macros, so ``LANES``
stays 4. The netlist is about half the planned count. No logic is added to
reach a size.

Synthesis's own estimate of the layout flagged one path, from the core
reset synchronizer to ``pix_tvalid`` (the asynchronously asserted reset
that forces the handshake low), as 81 ps short. After placement that path
has 135 ps of slack (r02), so the estimate was pessimistic about the wire.
