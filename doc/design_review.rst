=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases by
hand and reported faults they could show. A second review of the corrected
plan added three cases (rows S1 to S3), and the plan's section on the
1.25 GHz speed grade was reviewed the same way before the grade was built
(rows 12 to 15). Every row below has a test or run in this repository; the
column on the right names it, and the runs that cover it on the head of the
repository. Bench runs are named by their plusargs (``test=NAME``); the
sign-off command runs every one of them on the RTL and on the synthesized
and final netlists, so each sign-off run covers them. Run r05 is the
sign-off of the closed layout from a clean checkout, r06 the leakage
recovery, and r07 the release run of both. Runs r09 and r10 are the
closure and the recovery of the 1.25 GHz grade, and r11 the release run of
both grades. Rows 16 to 20 cover the tile-counter ECO (runs r13 to r15),
rows 21 to 24 the three-lane derivative (runs r16 to r19), and rows 25 to
28 the clamp count of release 1.4 (runs r20 to r23), whose metal-only ECO
runs at commit fecb309; from release 1.7 the three-lane engine is laid out
anew with the count in its gates. Rows 7 and S2 name the reset pulse run
of release 1.7 (runs r33 and r34).

.. list-table::
   :header-rows: 1
   :widths: 3 22 7 34 34

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With one shared table address, b = 3 at frac = 128 blends bins 2 and 3
       in place of 3 and 4, and b = 7 reads bin 6 in place of bin 0.
     - high
     - Each macro has its own address register: the odd macro reads row
       ``b[2:1]``, the even macro ``(b[2:1] + b[0]) mod 4``.
     - model ``TableTest`` and ``InterpolationTest``; bench ``test=render``
       (a distinct value in every bin, b = 0 to 7 with the wrap); r05, r07
   * - 2
     - A quantizer with 17 levels gives index 16 for d = +2.0, which wraps to
       index 0, the sample at -2 pixels.
     - high
     - ``clamp(floor(4d), -8, 7) + 8`` for d and t, 16 levels from -2.00 to
       +1.75 pixels.
     - model ``QuantizerTest``; bench ``test=render`` (d and t at -2.0,
       +1.75, +2.0 and beyond 3, in four directions); r05, r07
   * - 3
     - An empty tile gave no beats and no ``pix_tlast``; one null pass per
       pass missed the drain limit.
     - high
     - An empty tile skips the lanes: the output stage sends its 16 beats of
       ``clamp(OFFSET)`` once the passes ahead of it have arrived.
     - bench ``test=sizes`` and ``test=workload`` (empty tile alone, between
       E = 2 tiles, after a 256-record tile), overhead at most 29; r05
       (overhead 24), r07
   * - 4
     - A 32-bit write can't update half of a 64-bit table word: the macro
       has no write mask, and the kit's model ORs writes and hides it.
     - medium
     - The low half is staged, the high-half write writes the word, reads go
       through a 64-bit holding register; the project's macro model
       overwrites.
     - bench ``test=registers`` (distinct samples loaded and read back from
       every lane, both write orders); r05, r07
   * - 5
     - With three lanes, pixel 4p+k skips pixels and addresses 64 to 86, and
       credits counted in passes overflow.
     - medium
     - Pixel 3p+k, lanes 1 and 2 idle in pass 21, credits counted in beats.
     - bench with ``LANES = 3`` (``make bench-lanes3``, run on the head
       for r05); model ``LanesTest``
   * - 6
     - A short ``rst_n`` pulse during an APB access hangs the bus, or a done
       table write is reported with PSLVERR.
     - high
     - The core half of the handshake is reset by ``presetn`` synchronized
       into ``clk``, answers with the error bit and no effect while the core
       is in reset, and holds its acknowledge until the request falls.
     - bench ``test=reset_phase`` (584 accesses, each met by a ``rst_n``
       pulse of 0.3 to 25 ns at a different phase); r05, r07
   * - 7
     - With ``pix_tready`` low and the clock gates closed, ``rst_n`` never
       reaches the output registers, and old beats leave after release.
     - high
     - Every clock gate is held open in reset, and ``edge_tready`` and
       ``pix_tvalid`` are forced low by the asynchronously asserted reset,
       held until the clocked reset has been released too.
     - bench ``test=reset_core``; bench ``test=order +then_reset_pulse``
       (four ``rst_n`` pulses with no ``clk`` edge inside, with beats
       waiting, an edge buffer free and a tile offered from the first edge
       after release), which fails on the sources of releases 1.4 and 1.6
       (``make l3-reset-pulse-fails``, ``make mbist-reset-pulse-fails``);
       ``make reset-xsim`` on both routed netlists; r05, r06, r07, r33, r34
   * - 8
     - The pixel output budget looked too small for the clock tree's
       insertion delay.
     - high as raised
     - No change to the budget: it counts from the mean clock arrival at the
       registers, and port registers hang on leaves near that arrival.
     - sign-off timing and clock checks in ``func`` at SS and FF (port
       register skew 11.3 ps in ``func``, 19.1 ps in ``shift``, limit
       44.5 ps, r05); r05, r07
   * - 9
     - Full products in one stage miss the period at SS.
     - high
     - Operands are recoded a stage early, products leave in carry-save
       form, stages are cut for RVT logic.
     - placed timing at SS per stage (r02), and the worst endpoints after
       routing beside their placed slack (r05)
   * - 10
     - The power behind the IR budget was too low, and idle macros burned
       clock power.
     - medium
     - Each macro has its own clock gate; the grid is sized from a placed
       power report with each SRAM at 2 mW or more.
     - sign-off power and IR runs on the workload (r05, r07), and the
       clock-gating share of the register report (r05)
   * - 11
     - The utilization target differed from the placer's own figure.
     - medium
     - Utilization counts cell and macro area of the netlist entering
       placement, scan flops in, over the whole core.
     - ``make check-floorplan`` in CI on every landing
   * - S1
     - An empty tile B between tile A and a one-record tile C: C's results
       collide with B's beats, and under back-pressure C reserves the FIFO
       ahead of B.
     - high
     - B reserves its 16 beats in tile order before any of C's, and the
       sequencer leaves 16 issue slots free, so C's first result reaches the
       output stage only after B's last beat is formed.
     - bench ``test=order`` and ``test=stalls`` (A, empty B, C with E = 1,
       with and without back-pressure); r05, r07
   * - S2
     - An asynchronous reset edge just before a clock edge opens a closed
       macro clock gate as its latch closes, and can split one table write
       between its error bit and its write enable.
     - high
     - The asynchronously asserted reset only forces the port handshakes
       low, until the clocked copy has been released too; resets, gate
       enables and the in-reset flag come from a copy asserted and released
       on the clock. ``presetn`` is treated the same.
     - bench ``test=reset_phase``, ``test=reset_core`` (six resets of an
       idle engine within 2 ps of a clock edge, tables read back) and
       ``test=order +then_reset_pulse`` (row 7); r05, r07, r33, r34
   * - S3
     - Stopping is undefined for tiles already accepted or half received,
       and a half-received tile can keep the engine from ever being idle.
     - medium
     - After ``RUN`` falls the engine receives the tile it has begun,
       renders and sends every accepted tile with the settings in force,
       then reports idle.
     - bench ``test=order`` (``RUN`` cleared while a tile is half received);
       r05, r07

Review of the 1.25 GHz grade
============================

The grade's section of the plan and its limits were reviewed against the
budgets, with cases worked by hand from the records of runs r05 and r06.
The plan and the limits were corrected for each finding before the grade
was built.

.. list-table::
   :header-rows: 1
   :widths: 3 22 7 34 34

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A floorplan sized from the grade's netlist at 53% moves the outline
       and every pin: 50 um2 more netlist gives 177.282 x 126.630 um, one
       row less gives 176.526 x 126.090 um, which passes an area goal with
       another outline.
     - high
     - Die, core, rows, keep-out, macro sites and pin shapes are read from
       the released closed layout, and the grid is compared with it; the
       grade's sign-off freezes ports, pins, outline and the M8/M9 layers
       against the released DEF; the limits hold ``die_area_um2`` between
       22,353 and 22,354.
     - ``frozen`` and ``goals`` of ``halfbeak_fast`` (r09, r11); the grade's
       ``make check-floorplan`` in CI and in ``make signoff``, which fails on
       a released layout with one pin moved; ``make check-abstract`` against
       ``views/halfbeak.lef`` (r10, r11)
   * - 13
     - Port budgets cut with the period (320 and 400 ps) ask the chip for
       time that the sorter's boundary and the cross-die wire to the
       comparator cannot give, on every engine.
     - medium
     - The grade keeps 355 ps on ``edge_`` and 445 ps on ``pix_``, from the
       mean clock arrival.
     - ``slack`` and ``sdc`` of ``halfbeak_fast`` in ``func`` at SS and FF
       (r09, r11)
   * - 14
     - At the grade's current the block's drop and a chip grid built to the
       share that 1.0 leaves add to more than 3%.
     - medium
     - The integration notes give each grade's drop, supply current and the
       chip's share of the 3%; the block's limit stays 3% per rail.
     - ``ir`` of ``halfbeak_fast`` (r09, r11); integration notes, Speed
       grades
   * - 15
     - The grade's power and drop taken on the bench's 889 ps activity read
       about 7% low.
     - low
     - The grade's workload runs at 800 ps (``+period_ns=0.800``), a window
       of 29.8 us.
     - ``power`` of ``halfbeak_fast`` with ``workload_ns`` in its record
       (r09, r11)

Review of the tile-counter ECO
==============================

The plan's section on the tile counter was reviewed against the released
project (register map, register bus block, output stage, sign-off
configurations and run records), looking for faults in operation, at
limits and mode changes, and against the budgets. Cases were worked by
hand; nothing was run. The plan was corrected for each finding before the
RTL patch was written.

.. list-table::
   :header-rows: 1
   :widths: 3 22 7 34 34

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - A gate enabled by the accepted last beat is shut when the registered
       pulse arrives a cycle later, so one tile reads 0 (or one tile
       late). Without the reset in its enable, a ``rst_n`` pulse after some
       tiles leaves the count as it was, and after power-up it is unknown.
     - high
     - The gate opens for the registered tile pulse, an executed
       ``TILE_COUNT`` write, or the core reset.
     - Bench run ``tile_count`` (one tile, back-to-back and empty tiles,
       ``rst_n`` in mid-count) at 4 lanes (sign-off's ``bench``) and 3
       lanes (``make eco-bench-lanes3``); four-state reset simulation of
       both ECO'd netlists (``make eco-checks``, r14)
   * - 17
     - 32 scan-flop clock pins on one new ICGx1 load it with about 15 fF
       before wire, about 135 ps of rise time at TT against the 60 ps
       clock-pin limit, at both grades.
     - high
     - The gate drives the count through a clock buffer of its own; gate,
       buffer and registers are the ``[frozen]`` clock-tree exceptions.
     - ``electrical`` and ``clocks`` of ``halfbeak_eco1`` and
       ``halfbeak_fast_eco1``; the clock report of the new sinks (r14).
       A BUFx4 left ten clock pins at 60.6 ps at 1.25 GHz (r13); the
       buffer is a BUFx6f (40.2 and 43.2 ps)
   * - 18
     - A tile-pulse register behind the new gate at the south edge is
       clocked a gate delay late, and either far from its pin or fed by
       ``pix_tready`` across the die, against the rule that port registers
       sit at their pin on a leaf near the mean arrival.
     - medium
     - The pulse is registered beside ``credit_return`` on the output
       stage's ungated port leaf, reset by the core reset; only the count
       is behind the new gate.
     - ``slack`` of both ECO configurations for ``pix_tready`` at SS and FF;
       port-register arrival against the mean in ``clocks`` and in the
       clock report (r14)
   * - 19
     - Run r11 recorded no digest of the recovered layouts, so the ECO's
       start cannot be compared with the release, and a digest taken from
       the ECO's own rebuild proves nothing.
     - medium
     - A clean rebuild at the release commit recorded the SHA-256 of both
       grades' closed and recovered DEFs in ``eco/release_1.1.sha256``, and
       the ECO holds its rebuilt start to them.
     - Run r12; ``make eco-start``, and ``make eco-start-fails`` on a copy
       with one cell moved (r14, r15)
   * - 20
     - The release 1.1 recovered configurations keep ``[[rebuilt]]`` on
       ``views/`` and ``views/fast/``; 1.2 views committed there, or built
       through the same hand-off folder, fail one side.
     - medium
     - Release 1.2 views are built in ``build/eco1/handoff/`` and
       ``build/fast/eco1/handoff/`` and committed in ``views/eco1/`` and
       ``views/fast/eco1/``, checked by the ECO configurations; the 1.1
       views stay as released.
     - ``rebuilt`` of ``halfbeak_eco1``, ``halfbeak_fast_eco1`` (r15) and
       of ``halfbeak_recovered``, ``halfbeak_fast_recovered`` (r15)

Review of the three-lane derivative
===================================

The plan's section on the three-lane derivative was reviewed against the
released project (make rules, flow scripts, project checks, sign-off
configurations and run records), looking for what would stop the build or
let it pass without holding the plan. Cases were worked by hand from the
scripts and figures; nothing was run. The plan was corrected for each
finding before the derivative was built.

.. list-table::
   :header-rows: 1
   :widths: 3 22 7 34 34

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - At the first global placement the scan stitcher traces every scan
       flop's clock pin to a port; a spare flop's tie cell ends the trace
       and the flow stops ("no clock port"), so CI fails. Skipped there, the
       floorplan check and scan flush report the spare flops as flops in no
       chain, and the placement's unclocked-pin check lists their clock
       pins; the plan said the reset synchronizers stay the only flops
       outside the chains.
     - high
     - Spare flops and clock gates are a second listed exception: every
       script that walks flops or clock pins (scan stitching, placement
       checks, floorplan check, scan flush, register report, clock report,
       Vt mix, leakage recovery) skips exactly the instances of the
       spare-cell table, by name and with the reason, and fails on a scan
       flop that the table leaves out.
     - The derivative's flow through global placement in CI (``make ci``);
       on a copy of the table without its first flop: the stitch and the
       placement checks (``make place-spares-fails``), the floorplan check
       (``make check-floorplan-spares-fails``), scan flush and register
       report on the recovered netlist (``make spares-fails``). The first
       stitch without the skip stopped as the review said (r16)
   * - 22
     - ``LANES`` = 3 in the copy does not reach synthesis, the equivalence
       reference or the power run: the make rules pass ``LANES`` (default 4)
       explicitly, so the copy synthesizes ten macros, about 11,670 um2, a
       22,354 um2 die against the 19,000 bound; the power workload
       ``test=workload`` names no run of a bench whose runs carry
       ``+lanes=3``.
     - medium
     - The derivative's build sets ``LANES`` = 3 for synthesis, the
       equivalence reference and their stamps; its floorplan stops unless
       it finds exactly eight macros; its configuration's workload names
       the three-lane run ``test=workload,lanes=3``.
     - Synthesis of the derivative: 20,977 cells, eight macros (r16);
       ``bench``, ``power`` and ``ir`` of ``halfbeak_l3`` (r18). The first
       sign-off run named the workload ``+lanes=3`` and its power and drop
       checks failed (r16)
   * - 23
     - Nothing held the outline once chosen: the floorplan sizes the die
       from each netlist at 53%, and a netlist 1% larger gives about
       160.5 x 114.6 um, which passes the 19,000 um2 bound and a 53% check
       yet moves the outline and every pin after integration took the
       first.
     - medium
     - The first accepted floorplan's die and core are written into the
       derivative's settings (``DIE_AREA``, ``CORE_AREA``) and kept; later
       floorplans take them, ``CORE_UTILIZATION`` is empty, and the
       floorplan check holds the die to them and the placed utilization
       within one point of 53%.
     - ``make check-floorplan GRADE=l3`` and its failing case at a 58%
       target (``make check-floorplan-utilization-fails GRADE=l3``);
       ``frozen`` outline and pins and ``rebuilt`` abstract of
       ``halfbeak_l3_recovered`` (r18, r19)
   * - 24
     - About 1.5% of 24,000 cells over seven or more islands is some 50
       cells an island with a few flops and one clock gate; release 1.2's
       counter needed 216 cells, 34 flops at the register bus block, a
       clock gate and a BUFx6f (row 17), so it could not be made in metal
       only.
     - low
     - About 2% of the cells: the register bus block's and the output
       stage's islands hold 40 scan flops, two clock gates, a BUFx6f and
       150 gates each; the five small islands 4 flops, a clock gate and 24
       gates each. The integration notes say which changes each island
       can take.
     - The spare-cell table of the routed layout
       (``views/l3/halfbeak_l3_spare_cells.tsv``, ``make spare-table
       GRADE=l3`` on both routed layouts, failing on a table with one
       master changed); the integration notes (r18)

Review of the clamp count
=========================

The plan's section on the clamp count was reviewed against the released
project (register map, register bus block, output stage, the tile
counter's patch, the spare-cell table, the derivative's configurations, run
records and integration notes), looking for faults in operation, at limits
and mode changes, and against the budgets. Cases were worked by hand;
nothing was run. The plan was corrected for each finding before the change
was made.

.. list-table::
   :header-rows: 1
   :widths: 3 22 7 34 34

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The tile-end pulse sits behind the flag's clock gate and does not
       fall. With three lanes and E = 5, pass 21 is in O3 in cycle t and
       sets the pulse at t+1, but the flag's gate opens again only with the
       next O3 result at t+5, so the count's gate sees the pulse for 5
       cycles and counts 5. After the last tile no result comes and the
       pulse stays high, and ``CLAMP_COUNT`` reaches 0xFFFF in about 58 us.
       With the ``STATUS`` clear in the flag's enable, a clamp in pass 3 and
       a clear in pass 10 lose the tile.
     - high
     - A register that must fall one cycle after it rises is on a gate
       enabled by its next value or its own output, or on an ungated leaf.
       The tile's flag is cleared only at the tile's end and by the core
       reset.
     - The bench's ``clamp_count`` run (``+test=clamp_count +lanes=3``):
       one clamped tile and then ``RUN`` low (the count reads 1 and stays
       1 after 3,000 cycles), a clear in mid-tile, and back-to-back clamped
       tiles; ``equiv`` of ``halfbeak_l3_eco1``, with the clock gates proved
       as enables (r22);
       four-state reset simulation of the ECO'd netlist
   * - 26
     - A count of the tiles sent since the last clear breaks when a clear
       meets counted beats in the FIFO. With ``OFFSET`` = -1, ``RUN`` = 1
       and ``pix_tready`` low, one empty tile passes O3 and is counted while
       its 16 beats wait in the FIFO. A ``STATUS`` write of 0x4 clears the
       count, the beats leave, and ``IDLE`` reads 1 with ``CLAMP_COUNT`` = 0
       where that rule gives 1.
     - medium
     - The count is defined where a tile's last pixel is computed. It holds
       the tiles computed after the last clear or core reset, and equals
       the tiles sent only when no clear was written while ``IDLE`` was 0
       (interface specification, Registers).
     - The ``clamp_count`` run, this sequence checked against the
       specification's rule
   * - 27
     - A count mapped by function misses setup on the RVT spares, and the
       register bus block's island has too few XORs. A 16-bit saturating
       ripple increment is about 16 levels. Release 1.2's trials took about
       1.1 ns for 15 levels of RVT logic with wires, against 862 ps, and a
       metal-only change cannot lower the Vt. Bits 1 to 15 need 15 XOR-type
       cells where the island has 10. XORs built from NAND2 need 20 of its
       16 NAND2, and the output stage's island lies 132 um away, about
       49 ps of wire a leg and three legs a bit.
     - medium
     - The difference is synthesized against the exact spare masters and
       their places. The count takes its carries in groups of four bits
       (about 8 levels), and the missing XORs are built from AO22 or AOI22
       with the flops' QN. Each island's supply is tallied before the patch
       is fixed.
     - ``slack`` of ``halfbeak_l3_eco1`` at SS (r21, r22); the spare tally
       in the plan's section "Clamp count (release 1.4)"; the spare-cell
       table of the ECO'd layout (``views/l3/eco1/``)
   * - 28
     - The nearest chain can be the ``pclk`` chain, whose hops into ``clk``
       flops nothing times for hold. The register bus block's island sits
       beside the 85 ``pclk`` flops of chain 15. A clamp flop stitched after
       one of them gets ``pclk`` at 44.5 ps at FF and its own clock at about
       172 ps, so the hop misses hold by about 110 ps. The constraints cut
       hold between ``pclk`` and ``clk`` in both modes, so sign-off passes
       it, and the scan flush simulation has no delays and passes it too.
     - medium
     - Used flops are stitched only into ``clk`` chains, at a hop whose
       neighbour shares their leaf, and each chain keeps one clock.
     - The chain table of the ECO'd layout, checked for one clock a chain
       by the scan flush (failing on a table with a ``pclk`` and a ``clk``
       flop swapped); scan flush; ``slack`` of ``halfbeak_l3_eco1`` for
       hold in ``shift`` at FF (r22)

Review of the lower-power revision
==================================

The plan's section on the lower-power revision was reviewed against the
released project (the lane's RTL, the macro's model and Liberty, the
testbench, the power breakdown of release 1.2 and the run records),
looking for faults in operation, at limits and mode changes, and against
the budgets. Cases were worked by hand; nothing was run. The macros' clock
energy (3.03 mW a macro at 889 ps, none on ``ce``), the ten macros' 29 mW,
the exactness of ``frac`` = 0 for every bin pair, the 68.0 mW ceiling, the
leakage goal with the spare cells and the outline were worked again and
held. The plan and the limits were corrected for each finding before the
change was made.

.. list-table::
   :header-rows: 1
   :widths: 3 22 7 34 34

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - Nothing held the drop-in's drop to the chip's share. The chip's grid
       was sized to what release 1.2 leaves of the 3% (1.83% of ``VDD``,
       1.92% of ``VSS``). The 1.25 GHz grade on the same grid drew 7.7%
       more power and its drop rose 24% as the peak moved. A fresh tree,
       new gates, spares and a new chain order could likewise give about
       1.35%, and 1.35 + 1.83 = 3.18% at the chip, while the block's own
       3% still passes.
     - high
     - The revision's limits hold the drop within 1.2% on each rail, and
       the integration notes give both rails beside release 1.2's.
     - ``ir`` of ``halfbeak_lp`` and ``halfbeak_lp_recovered`` (r27:
       1.06% and 0.91% recovered); integration notes, release 1.5
   * - 30
     - The 60 mW goal passed a read skip that misses a quarter of the
       records. A full skip saves 0.85 x 0.5 x 24.0 = 10.2 mW, and the goal
       needs 7.8. A skip that fires only for even bins (the 70% of
       axis-parallel records) saves 8.4 mW and gives about 59.1 mW, a pass.
     - medium
     - A second goal bounds the macros at 40.0 mW on the mask run (full
       skip about 38.9 mW, even bins only about 40.7 mW). Two assertions
       hold the unread macro's gate shut in the read cycle of every
       ``frac`` = 0 record of either parity.
     - ``power`` and ``goals`` of ``halfbeak_lp_mask`` (r27: 51.09 mW,
       macros 38.63 mW); ``even_macro_shut`` and ``odd_macro_shut`` in
       every bench run, both workloads included; ``make lp-assert-fails``;
       the parity mutants of ``make lp-mutants``
   * - 31
     - The mask workload behind the goal was not pinned. Only the run's
       name was locked, while the generator, seed, data and bench patch are
       the project's. Each 10 points of ``frac`` = 0 share move the figure
       by about 1.2 mW, and a set regenerated at 90% passes more easily
       while the record check renews the figure.
     - medium
     - The mask run prints its tiles, records and ``frac`` = 0 records,
       counted from the data it sends, and the locked limits bound them
       (72; 2,266 to 2,358; 84% to 86%). The data and the patch join the
       lock after the release.
     - The three workload goals of ``halfbeak_lp_mask`` (r27: 72, 2,322,
       85.1%); ``make mask-cases-fails``; ``signoff lock`` after the
       release
   * - 32
     - Holding the interpolation registers carries an old step into
       ``frac`` = 0 records. Tile N ends with ``frac`` = 128, ``sb`` = 100
       and ``sb1`` = 1100, which leaves a step of 500. Tile N+1 has only
       ``frac`` = 0 records, and its first (``sb`` = 200) renders 700.
       After reset the held registers are unknown. With ``frac`` = 0 the
       recoded digits are zero anyway, so the product rows are constant and
       a hold saves about 0.1 mW.
     - medium
     - No hold on the interpolation. A ``frac``-zero flag travels to the
       final add, which takes ``sb`` alone.
     - The ``render`` run: this case with an odd and an even bin, and
       ``frac`` = 0 records first after every core reset in ``reset_core``;
       the mask run against the model; the ``step_held`` mutant of
       ``make lp-mutants``

Review of the memory BIST
=========================

The plan's section on the memory BIST was reviewed against the released
project (record input, sequencer, lane, register bus block, memory model
and Liberty, bench description and run records), looking for faults in
operation, at limits, resets and mode changes, and against the budgets.
Cases were worked by hand; nothing was run. The area share, the time of a
March test over APB, the March C- coverage of the listed faults, the table
path at one access a cycle, a registered compare at 889 ps, the start and
``presetn`` cases, and utilization in the fixed outline were worked again
and held. The plan and the limits were corrected for each finding before
the change was made. Rows 33 to 36 belonged to a plan for a smaller outline
that was withdrawn before any work, and they ask for nothing.

.. list-table::
   :header-rows: 1
   :widths: 3 22 7 34 34

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37
     - The edge buffers cannot be read from their write side, since the
       record input's write enable is the buffer's chip enable, and a test
       read of word 0 there writes the word. Read through the sequencer,
       two buffers in one cycle give the OR of both words in the broadcast
       register, so an r1 read of buffer 0 with a bit stuck at 0 reads 1
       through buffer 1. Loading the broadcast register by ``s1_valid``
       raises ``bc_valid``, so four lanes take the test word as a record
       and ``table_only_when_idle`` fails.
     - high
     - Writes pass a select in front of the record input's registers and
       word count, and reads a select in front of the sequencer's buffer
       enables and address, one buffer a cycle. The broadcast register's
       gate takes a test-read term with ``bc_valid`` low. The tables are
       tested first, then the two buffers, one reading while the other
       writes.
     - The ``mbist`` run (``+test=mbist``): faults in each edge buffer set
       that buffer's bit alone, with the released assertions live; sign-off's
       ``bench`` of ``halfbeak_mbist`` (run r31)
   * - 38
     - The test-power limits passed a padded or partial test. A test that
       skips the edge buffers, or a controller that clocks no macro for
       5,120 cycles, draws about 23 to 25 mW and passes 68.0 mW. A window
       that takes in the table reload (about 72 us near idle) averages a
       9 us March down, whatever its power, and the whole test's average
       hides its heaviest phase, which loads the grid steadily for
       microseconds.
     - high
     - Power and drop are judged over the heaviest phase, from
       ``mbist_peak_start_ns`` to ``mbist_peak_end_ns``. Goals hold the
       window within the test and ask at least the eight tables' March of
       macro energy in it (110,000 pJ), and the whole test takes at least
       5,120 cycles.
     - ``power``, ``ir`` and ``goals`` of ``halfbeak_mbist_test``
       (``make mbist-signoff-test``, run r31: 52.87 mW, 111,848 pJ,
       11,316 cycles)
   * - 39
     - The verification plan broke the bench's rules. The four-lane bench
       already has twelve runs, the most sign-off allows, so
       ``+test=mbist`` makes thirteen. Forcing a fault into the macro's
       memory array reaches inside the design, the locked memory model has
       no fault hook, and fifty fault cases cannot each get a run.
     - medium
     - Two released runs are joined by added lines. Faults are planted by
       a copy of the memory model, patched by added lines, which reads a
       fault list from a plusarg, matches its own instance path and arms
       each fault at a stated time. One run holds the fault-free test (the
       power window) and then the faulted tests, each checking exactly the
       faulted macros' fail bits.
     - Sign-off's ``design`` (bench runs, nothing reached inside) and
       ``bench`` of ``halfbeak_mbist`` (``make mbist-signoff-closed``); the
       fault table of the ``mbist`` run (run r31)
   * - 40
     - "Scan shift stops the BIST" cannot hold on the netlist. In shift
       every macro gate opens through its test enable, the macros' pin
       registers shift chain data and write the macros, and the
       controller's flops shift too, so after ``scan_en`` falls the status
       can read done with no fail for a test that never ran. The RTL has no
       chains, so a bench case that expects "stopped" passes on the RTL and
       fails on the final netlist in gate simulation.
     - medium
     - Shift leaves the controller, its result and the ten macros
       undefined until a core reset, and the controller takes no
       functional input from ``scan_en`` (interface specification,
       Resets). The bench case is shift, then core reset, then a full test
       that passes, with nothing checked before the reset.
     - The case in the ``mbist`` run on the RTL and on the synthesized and
       final netlists (sign-off's ``bench`` and ``gatesim`` of
       ``halfbeak_mbist``, run r31)
   * - 41
     - The test-power estimate was low. Run r27 gives each table macro
       about 3.2 mW at full duty, and checkerboard writes add about
       0.47 mW a macro, so ten macros at once draw about 37 mW with 20 mW
       charged on top. That leaves about 11 mW for standard cells that draw
       18.3 mW on the sustained workload, and a test read that loads zeros
       into the broadcast register toggles the broadcast and the lanes every
       cycle.
     - low
     - The plan estimates power by phase, the tables' phase at 46 to 50 mW
       in the macros with the edge buffers idle. The broadcast register
       keeps its word during a test read.
     - The power-by-phase figures of the ``mbist`` run
       (``make mbist-power``, run r31) beside the plan's estimate (plan,
       "Memory BIST (release 1.6)", Power by phase)
