============================================================
r14: tile-counter ECO, sign-off of both grades
============================================================

The last stage of run r13, with the count's clock buffer a BUFx6f, was
run on the recovered layouts of both grades (``make eco``, then ``make
eco-views``), and each ECO'd layout was signed off in the working tree with
``--record``. Both patches were proved equal to the new RTL's synthesis by
the equivalence checker (``make eco-equivalence``: strict, register by
register, ``scan_en`` held low), and by sign-off's own ``equiv`` and
``rtl`` checks.

.. code-block:: text

   SIGNOFF PASS halfbeak_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS halfbeak_fast_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found ports, pins, outline and placement unchanged, and
the clock tree changed only in the listed cells: the count's clock gate
and buffer and the 34 new registers. The stage's own check found no
released cell moved or changed in master.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (sign-off, est.)
     - 1.125 GHz
     - 1.25 GHz
   * - Cells added / removed / resized / moved
     - 216 / 0 / 0 / 0
     - 233 / 0 / 0 / 0
   * - Nets routed again
     - 345
     - 347
   * - Placed cells (release 1.1)
     - 31,618 (31,402)
     - 30,508 (30,275)
   * - Setup, ``func`` at SS (release 1.1)
     - +3.2 ps (+10.3)
     - +10.1 ps (+10.1)
   * - Hold, worst (release 1.1)
     - +16.7 ps (+16.6)
     - +12.6 ps (+12.4)
   * - Clock slew at the pins, TT
     - 40.2 ps
     - 43.2 ps
   * - Port-register skew
     - 18.8 ps
     - 8.1 ps
   * - Power charged to the drop check
     - 67.76 mW
     - 72.95 mW
   * - Static drop, ``VDD`` / ``VSS``
     - 1.17% / 1.09%
     - 1.45% / 1.22%
   * - Leakage at TT, macros included (goal)
     - 1.2950 mW (1.298)
     - 1.2957 mW (1.300)
   * - Vt mix, SLVT / LVT / RVT
     - 0.2 / 2.2 / 97.6%
     - 0.3 / 3.0 / 96.7%

The new cells are RVT but where the repair of the new paths needed a lower
Vt. The clock report (``scripts/clock_report.tcl``) gives the new sinks and
the read data registers, whose response gate shares its leaf with the
count's gate, before and after, at SS with extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Arrival at SS, mean (max)
     - 1.125 GHz
     - 1.25 GHz
   * - Read data registers, release 1.1
     - 292.2 ps
     - 267.2 ps
   * - Read data registers, release 1.2
     - 294.9 ps
     - 284.1 ps
   * - Tile counter registers
     - 322.9 (326.0)
     - 339.6 (346.2)
   * - Port registers, release 1.2
     - 286.7 ps
     - 263.3 ps

The count's registers sit a clock gate and a BUFx6f deeper than the leaf,
and the counter's own paths see the same delay at both ends. The count's
gate loads the response gate's leaf, which moves the read data registers
2.7 ps later at 1.125 GHz and 16.9 ps at 1.25 GHz, where the leaf is
longer; sign-off timed the register bus block's paths again with it. The
tile pulse is a port register on the output stage's leaf and arrives with
the others (126 port registers, skew 22.3 and 15.3 ps).

The project's own checks passed on both routed netlists, each with its
failing case: the scan flush through all 16 chains (6,634 flops; the new
registers are in chains 2, 3 and 12 at 1.125 GHz, 0, 3 and 13 at
1.25 GHz, at most 467 and 466 flops), the four-state reset simulation of the new
RTL, the synthesized and the ECO'd netlist, the Vt mix, leakage by Vt
class, the register report (6,640 flops, each ungated or unchained one
with its reason) and the hold buffers by cause (3,768 at 1.125 GHz, one
more than released, on a scan hop into the new segment). The abstracts
equal release 1.1's outline and pins (``make eco-abstract``), and the
start check failed on its bad copy (``make eco-start-fails``).

The worst paths are released ones at both grades. Hold: at 1.125 GHz a
chain head fed from ``scan_in[11]`` (+16.7 ps, ``shift`` at FF), at
1.25 GHz one fed from ``scan_in[14]`` (+12.6 ps), as in release 1.1. Setup
at 1.25 GHz is the output stage's ``read_pointer`` to ``out_beat`` path of
release 1.1 (+10.1 ps). At 1.125 GHz it is the read data path from
``access_word[7]`` to ``rdata[11]`` (+3.2 ps, +11.2 ps in release 1.1),
which lost time to the load of an isolation buffer on one of its nets and
to the rerouted wires around the read multiplexer's last gate.
