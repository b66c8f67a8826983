====================================
r04: first full pass and sign-off
====================================

``make signoff SIGNOFF_ARGS=--record`` on commit 09ee6d7 rebuilt the engine
from synthesis to GDS (clock tree, global and detailed routing, fill) and
ran the whole sign-off in both modes at SS, TT and FF, then the project's
own checks on the routed netlist.

Before this run three earlier whole runs, on the same flow with older
netlists, found what had to change:

- Hold in ``shift`` failed by 58 ps at SS (40 ps at FF) from ``scan_in`` to
  the chain heads, because the functional constraints take hold off the
  scan inputs and the flow never padded those paths. The hook after the
  clock tree now times the scan inputs as ``shift`` does.
- Structure and crossings failed on entries that the configuration lacked:
  the zero upper nibble of each pixel field, the unread ``apb_paddr[1:0]``,
  and the register bus's synchronizers and held buses. They are listed with
  their reasons.
- IR drop read 3.25% on VDD and 3.34% on VSS, at the macros' channels by
  the north and south edges, where the M6/M7 step at 21.6 um carried the
  macros' current. At the mesh's 10.8 um pitch it reads 1.17%.

The SRAMs have a typical-only timing and power view (derated 10% for
timing), so the slack, power and drop figures below are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Verdict
     - SIGNOFF PASS, 28 checks passed
   * - Setup slack, ``func``, SS / FF
     - +98.1 ps / +256.1 ps
   * - Hold slack, worst (``shift``, FF)
     - +8.9 ps
   * - IR drop, worst rail
     - 1.17% (8.2 mV)
   * - Power on the workload, TT
     - 67.6 mW, 49.1 mW of it the ten macros (2 mW each added)
   * - Clock latency, skew, port-register skew (SS)
     - 276 ps, 41 ps, 19 ps
   * - Die
     - 176.904 x 126.360 um, 22,353.6 um2
   * - Cells
     - 25,544 synthesized, 30,006 placed
   * - DRC, router violations
     - 0, 0 (30,095 markers in the classes stock blocks break too)
   * - Coverage, lines / branches
     - 99.7% / 98.8%
   * - Mutants caught, all / control
     - 96.7% / 100%

Own checks on the routed netlist:

- scan flush: 16 chains, 6,600 flops, passed; the bad chain list failed;
- four-state reset simulation of RTL, synthesized and routed netlists:
  passed; the netlist with the core reset tied off failed;
- Vt mix: RVT 91.8%, LVT 6.2%, SLVT 1.9% of 30,006 standard cells, within
  the limits (SLVT at most 28%, RVT at least 35%);
- standard-cell leakage at TT by class, the baseline for recovery:

  ======  ======  ==============  ======
  Class   Cells   Leakage (uW)    Share
  ======  ======  ==============  ======
  RVT     27,557  3.381           30.1%
  LVT     1,873   2.696           24.0%
  SLVT    576     5.173           46.0%
  ======  ======  ==============  ======

- clock report by group of sinks, SS: 268 to 310 ps at the registers (41 ps
  skew), 190 to 236 ps at the macros, so the macros are clocked about 80 ps
  ahead of the registers, as the plan intends.

Not run: leakage recovery, which has its own configuration
(``signoff/halfbeak_recovered.toml``) and is not built yet.
