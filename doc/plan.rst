===================================
Halfbeak-REND engine: design plan
===================================

Halfbeak-REND is one engine of the mask inspector's rendering ASIC. It turns
tiles of the mask database into the reference image that the comparator
checks against the optical image. The chip carries 32 engines; this
repository holds one, hardened flat on ASAP7 at 1.125 GHz (889 ps at the SS
corner, 0.63 V, 100 C), recovered in leakage to the product's Vt mix, and
handed to chip integration as GDS, LEF, SS and FF Liberty, the final netlist
and a leakage report. The same engine is also closed as a 1.25 GHz grade
on the same floorplan (Speed grade of 1.25 GHz, at the end).

What is seen at the ports and registers is in the interface specification
(``doc/interface.rst``). This document explains how the engine is built and
derives its main sizes and margins.

Data flow
=========

A tile arrives on ``edge_`` as up to 256 half-edge records and is written
into the free one of two edge buffers, while the other buffer renders.
Rendering is pixel-major. In pass p the sequencer reads the tile's records 0
to E-1, one a cycle, and broadcasts each to every lane. Lane k works on pixel
``LANES*p + k``. With four lanes a pass ends with four finished pixels, which
is one output beat, and a tile takes 16 passes, so 16E cycles. With three
lanes a tile takes 22 passes (22E cycles), lanes 1 and 2 idle in pass 21, and
the output stage packs pixels into beats of four.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Module
     - Function
   * - Record input
     - ``hb_edge_in``
     - AXI4-Stream slave, ping-pong write control, tile length, over-long
       tiles
   * - Edge buffers
     - 2 x ``hb_sram_256x64``
     - one record a word
   * - Sequencer
     - ``hb_sequencer``
     - buffer hand-over, pass and record counters, read address, broadcast
       register, FIFO credits
   * - Pixel lane (x LANES)
     - ``hb_lane``
     - geometry, table read, angle interpolation, accumulate
   * - Dot product (2 a lane)
     - ``hb_dot2``
     - a*b + c*d from radix-4 recoded partial products, one compression
       tree, one carry-propagate adder
   * - Output stage
     - ``hb_out_stage``
     - gain, offset and clamp for four pixels a beat, output FIFO,
       AXI4-Stream master
   * - Register bus
     - ``hb_apb_if`` (pclk), ``hb_csr`` (clk)
     - APB slave, handshake into the core, registers, table access
   * - Wrappers
     - ``hb_sram_256x64``, ``hb_clock_gate``, ``hb_sync``, ``hb_reset_sync``
     - macro, clock gate, two-flop synchronizer, reset synchronizer

An empty tile does not enter the lanes. The sequencer gives it 16 one-cycle
issue slots in tile order, with either lane count, and each slot reserves one
beat of FIFO room; nothing is broadcast in them. The output stage counts the
passes issued and the results arrived, queues the empty tile behind the
passes issued ahead of it, and once those have reached it injects 16 beats
of sum 0 into its own pipeline, so gain, offset, clamp and ``pix_tlast``
take the normal path and every pixel is ``clamp(OFFSET)``. Because the
slots are issue slots, the next tile's results can't overtake them at any
lane latency, and an assertion in the output stage checks that no real
result arrives while injected beats are owed. An empty tile that meets an idle engine is out after 24 cycles,
where sixteen one-cycle passes through the lanes would have taken 38.

The output FIFO holds 32 beats, more than the beats that can be in flight
between the sequencer and the FIFO. The sequencer starts a pass only when it
holds FIFO room for every beat the pass completes. No lane register ever
stalls, and ``pix_tready`` fans out to nothing but the FIFO and the output
register.

Arithmetic
==========

The lane follows the interface specification's rendering steps. The two
products of each dot product (``dy*ux - dx*uy`` and ``dx*ux + dy*uy``) share
one compression tree; the multiplier operands ``ux`` and ``uy`` are recoded
into radix-4 digits one stage ahead of the partial products, as described in
*Specialized Multiplier Circuits*, section 2.1 (Booth recoding). A 15 x 12
product then has 7 partial products in place of 12, and the two products of
a dot product 14 rows, which a tree of carry-save adders reduces to two in
two stages.

Bins alternate between the lane's two macros, so bins b and (b + 1) mod 8
always lie in different macros and both are read in one cycle. The odd macro
reads row ``b[2:1]`` and the even macro row ``(b[2:1] + b[0]) mod 4``, which
pairs bin 7 with bin 0.

The interpolation product ``(sb1 - sb) * frac`` is 17 x 8 bits. The
fraction is recoded into four radix-4 digits, so the product is four rows.
Rounding half to even needs only the eight bits below the binary point and
the quotient's least significant bit: the quotient rounds up when the
remainder is above 128, or exactly 128 with an odd quotient.

The term enters the accumulator inverted with a carry-in of 1 when its sign
is set, so subtraction costs no adder. The accumulator is 24 bits (Q9.14). A
term lies between -2.0 and +2.0 and a pixel sums at most 256 terms, so the
sum stays within -512.0 and just under +512.0, and wraps only when all 256
terms are +2.0. The model wraps it the same way.

The gain product is 24 x 16 bits. The CSR recodes the gain into nine radix-4
digits while the engine is stopped, so the output stage starts with nine
partial products per pixel.

Pipeline
========

Every stage is cut so that its logic meets the slow corner in RVT cells with
the wire it needs, apart from the two paths that the architecture fixes: the
lane's single-cycle accumulate loop and the table read registered after at
most a 4:1 sample select. That leaves the faster threshold voltages to timing
repair and keeps the Vt mix within reach.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Stage
     - Work
     - Where it sits
   * - I1, I2
     - ``edge_`` ports to the input register, edge buffer write
     - west edge
   * - S0, S1
     - buffer read address register, edge buffer read (macro)
     - west
   * - S2
     - 2:1 buffer select into the broadcast register
     - west, middle
   * - S3
     - broadcast wire to every lane's entry register
     - middle band
   * - G1
     - dx, dy, radix-4 recoding of ux and uy
     - lane
   * - G2, G3
     - ``hb_dot2`` partial products and compression to two rows
     - lane
   * - G4
     - 28-bit carry-propagate add
     - lane
   * - G5
     - quantize, saturate, the two macro addresses, registered at the macro
       pins
     - lane channel
   * - T1
     - table read (macro)
     - macros
   * - T2
     - 4:1 sample select into the sample register (fixed path)
     - lane channel
   * - P1
     - order by parity, difference, recoding of the fraction
     - lane
   * - P2
     - partial products and compression to two rows
     - lane
   * - P3
     - carry-propagate add and the round-half-to-even decision
     - lane
   * - P4
     - add sb and the rounding step, conditional inversion
     - lane
   * - A1
     - accumulate: 24-bit add with its clear select (fixed single-cycle loop)
     - lane
   * - O1
     - result transfer to the east strip
     - middle band
   * - O2, O3
     - gain partial products and compression, then carry-propagate add and
       rounding
     - east
   * - O4
     - offset add and clamp
     - east
   * - O5, O6
     - FIFO and output register at ``pix_``
     - east edge

Sizes and margins
=================

**Lanes.** Synthesis of the first full netlist gave 25,819 cells (6,650
registers, 11,075 um2 with 7,022 um2 of macros) with four lanes and 20,812
cells with three (run r01 in ``runs/``). Both lie far below the 51,000 cells
that the specification plans for, so four lanes are built: the nearer count,
and the only one with ten macros. Nothing is added to reach a size.

**Die.** The netlist entering placement, with every flop counted at its
scan twin's area, covers 11,829 um2. At 53% of the core that is a core of
22,319 um2, and with width 1.4 times height the die is 177.3 x 126.6 um
(0.54 um from core to die edge, so that the outer rows' rails take their
vias). The keep-out is then 35.5 x 31.7 um.

**Clock period.** Of the 889 ps period, 27 ps go to setup uncertainty and
5% of every delay to the derate, which leaves about 820 ps of logic and
wire for a register-to-register stage in RVT cells at SS.

**Ports.** An ``edge_`` input has 889 - 355 - 27 = 507 ps from the pin to
its input register, less the register's setup. A ``pix_`` output has
889 - 445 - 27 = 417 ps from the mean clock arrival to the pin, of which the
output register's clock-to-output takes about 60 ps at SS; the register
therefore hangs on a leaf near the mean arrival and sits at the east edge.

**Macros.** The table read takes the macro's 218 ps clock-to-output, 240 ps
with the 10% derate of a typical-only view, so the 4:1 sample select and
the wire to the sample registers have about 560 ps. The 50 ps hold at the
macro's inputs (55 ps derated) is bought partly by clocking each macro
ahead of its address registers and partly by hold buffers. These are
estimates, as is every timing, power and drop figure that rests on the
macro's typical-only view.

**Repair margins.** The flow repairs setup to 10 ps and hold to 22 ps of
slack on estimated wires. Sign-off's extraction of the first routed layout
read the short scan hops (a flop's output straight into the next flop's
scan input) up to 6 ps worse than the global-route estimate, so the hold
margin is the 15 ps that we want to keep at sign-off plus 7 ps (runs r04
and r05). The leakage recovery works on the extracted layout itself and
keeps 10 ps of setup and 15 ps of hold.

**Tile overhead.** From the cycle after a tile's last record is accepted,
the record input takes 2 cycles, the sequencer 3 to the broadcast register,
the lane 14 to its result and the output stage 5 to the output register,
so a tile's last beat leaves 21 to 22 cycles after its 16E cycles of
rendering, and an empty tile that meets an idle engine is out after 24
(bench figure of run r03), against the limit of 29.

**IR drop.** The limit is 3% of the supply per rail, 21 mV at the typical
corner's 0.7 V, with each SRAM taken at 2 mW or more. Sign-off can only add
a fixed power to each macro on top of what its model gives on the
workload, and the two edge buffers draw less than 2 mW there (about 1.9
and 1.6 mW), so each SRAM is charged its model's power plus 2 mW. The drop
check therefore sees 20 mW more than the workload draws. Both figures are
given with each run, the workload's power from the models alone and the
power charged to the drop check.

Memories
========

The engine has ten ``fakeram_256x64`` macros (16.72 x 42.0 um, all pins on
one 42 um side on M4, obstruction on M1 to M4, one port, 218 ps clock to
output, 50 ps setup and hold, typical view only). Two are the edge buffers,
eight (six with three lanes) hold the tables. Every lane holds the whole
table, so a table write from APB goes to the same word of every lane's macro
of that parity at once, carried on the broadcast register; a read names one
lane. The macro has no write mask, so the low half of a table word is staged
in the CSR and the write of the high half writes the whole word.

The kit's simulation model of the macro ORs a write into the old word, which
would hide a wrong write order. The project's own model, used by the
testbench, overwrites the word.

Clocks, resets and modes
========================

``clk`` runs everything but the APB slave, which runs on ``pclk``. An APB
access crosses into the core by a four-phase request and acknowledge
handshake with two-flop synchronizers. Address, direction and write data are
held while the request is high, and read data and an error bit are held in
the core domain while the acknowledge is high, so these buses are qualified
by the synchronized strobes and need no synchronizer of their own.

The core half of the handshake is reset by ``presetn`` synchronized into
``clk``, not by ``rst_n``. While the rest of the core is in reset it answers
every request with the error bit set and no effect, and an acknowledge once
raised stays high until the request falls. A core reset can therefore
neither hang the bus nor report an error for a write that was done.

Each reset synchronizer has two stages. The first pair of flops is cleared
asynchronously and releases on the clock; its output forces the port
handshakes (``edge_tready``, ``pix_tvalid``, ``apb_pready``) low, at once. A
second pair of plain flops takes that output, so every synchronous reset,
every clock gate's hold-open and the CSR's in-reset flag are asserted and
released on the clock. An asynchronous edge just before a clock edge then
can't change a clock gate's enable while its latch closes. The port copy is
the AND of both pairs' outputs. A pulse with no clock edge inside it reaches
the second pair only as the first pair releases, and the handshakes must not
rise before the registers behind them have been reset. In ``shift`` the first
pair is bypassed by ``scan_mode``, and the port copy is the pin. Every other register has a
synchronous reset or none, so every functional flop maps to a scan flop
(ASAP7's scan flops have no asynchronous reset).

In ``shift`` both ``scan_mode`` and ``scan_en`` are 1, both clocks run at
200 MHz, and every clock gate is open through its test enable. In ``func``
both are 0 by case analysis.

Clock tree and gating
---------------------

The ``clk`` root is the south-centre pin. The tree builder grows the trunk
from a root buffer there, as an H-tree over the die, which reaches the west
strip, the four lanes and the east strip; the leaves hang under clock gates.
Clock buffers are LVT, and the clock wires are estimated at M5's
resistance, the layer they are routed on. Every pipeline
stage group of a lane, the output stage, the edge buffer write and read
sides and the CSR's holding registers have a clock gate (``ICGx1``, test
enable on ``scan_en``), so an idle engine stops its lane clocks. Each macro's
clock pin has a gate of its own, tapped early in the tree, so that the macro
is clocked ahead of its address registers, which buys part of the 50 ps hold
at its pins, and an idle macro's clock stops. The macro gates are not held
open in reset: no register sits behind them, and a closed gate keeps the
tables from being clocked while the core is reset. The APB domain has its own
small tree at the south edge.

Scan
----

Full scan, 16 chains of at most 500 flops, each in one clock domain: chains 0
to 14 hold the ``clk`` flops and chain 15 the ``pclk`` flops. The only flops
outside the chains are the reset synchronizers' asynchronously cleared
pairs, whose cells have no scan form. Flops are swapped to scan flops after
the floorplan and stitched by location after the first global placement. The
chains invert, because ASAP7's scan flop has only an inverted output. No
chain ends on a synchronizer's first stage.

Floorplan
=========

The die is a rectangle, width 1.4 times height, sized so that the netlist
that enters placement (scan flops in, before any buffering) fills 53% of the
whole core, keep-out included, as the placer counts utilization. The
keep-out for the engine's process monitor and thermal sensor is the
northeast 20% of the width by 25% of the height: a hard placement blockage
and a routing blockage on M1 to M5, so only M6 and above cross it.

The die is split by data flow. The west strip holds the record input, both
edge buffers and the sequencer: one edge buffer flush at the southwest
corner and one at the northwest corner, pins facing east, with the ``edge_``
pins on the west edge between them. The lanes take the four quadrants of the
middle, lanes 0 and 1 in the south half and lanes 2 and 3 in the north half.
Each lane's two table macros stand side by side, flush with the south (or
north) die edge, mirrored so that their pin sides face a channel of about
10 um between them, where the address registers, sample select and sample
registers sit. The broadcast runs east from the sequencer along the die's
centre line. The output stage is an east strip below the keep-out, next to
the ``pix_`` pins. Lane 3's macros stop west of the keep-out, so lane 3 has
the longest path to its macros. The APB slave and CSR sit at the south edge.
Macros keep orientation R0, MY, MX or R180, so their M4 pins are reached
along M4 while M5 to M7 pass over them.

Power grid and IR drop
======================

M1 and M2 rails, vertical M5 straps over the rows and across the macros' M4
supply pins, a sparse M6/M7 step, and a dense M8/M9 mesh whose M9 straps are
the block's supply pins. The budget is 3% static drop per rail (21 mV at the
typical corner's 0.7 V) with each SRAM taken as at least 2 mW. The SRAM
abstract already charges about 3 mW a macro when it is clocked every cycle.

Vt plan
=======

Synthesis maps to RVT and LVT, with flops in RVT and the clock tree in LVT;
SLVT is left to timing repair. Because the stages are cut for RVT, most
logic can end in RVT, and the multiplier cones are the likeliest to keep
LVT. After closure a recovery stage on the routed database swaps cells by
slack towards RVT until SLVT is at most 28% and RVT at least 35% of the
standard cells (physical-only cells excluded), with setup and hold met at
SS and FF. Leakage is reported at TT by Vt class before and after.

The closed layout already lies within the mix, so recovery goes further
and takes back all the leakage that the slack allows. Cells move to RVT,
or from SLVT to LVT, largest saving first, wherever setup keeps 10 ps and
hold 15 ps in both modes at SS, TT and FF on the extracted closed layout.
The flavours of a cell share its size, pins and metal, so nothing moves and
no wire changes. The clock tree keeps its LVT buffers, although they end
as about a quarter of the standard cells' leakage. Its insertion delay and
skew are what the port budgets, the hold repair and the timing models were
built on, and RVT buffers would lengthen it by roughly a quarter at SS and
move the port registers off the mean arrival. That is a new clock tree and
a new closure, not an ECO. Run r06 gives the figures.

RTL freeze
==========

The RTL is frozen from commit 09ee6d7, whose whole sign-off run passed (run
r04). Later changes to it go through an ECO. At 53% utilization the frozen
netlist, with width 1.4 times height, gives a die of 176.904 x 126.360 um,
``die_area_um2`` = 22,353.6.

Speed grade of 1.25 GHz
=======================

The same engine is also closed as a faster grade, ``halfbeak_fast``, with
``clk`` at 800 ps at SS, for chips whose comparator runs at 1.25 GHz. The
grade has the frozen RTL and function of release 1.0 and drops into the
chip's floorplan in its place, so it keeps the outline, pins, keep-out and
M8/M9 supply straps of the released layout. Everything else is rebuilt for
the new period: synthesis, placement, clock tree, repair, routing and the
leakage recovery. The grade builds in ``build/fast/`` with ``GRADE=fast``,
from ``constraints/halfbeak_fast_*.sdc`` and ``flow/config_fast.mk``, and
the 1.125 GHz build and its views are left as released.

Budgets
-------

**Clock period.** Of 800 ps, 27 ps go to setup uncertainty and 5% of every
delay to the derate, which leaves about 736 ps of logic and wire for a
register-to-register stage, against 820 ps at 889 ps. The worst stage of
the released layout, the output stage's ``o2_sum``, used about
889 - 27 - 105 = 757 ps with derates (run r05), so it has about 16 ps to
spare at 800 ps on that layout. The stages were cut for RVT logic, so the
grade is closed by the layout alone: synthesis at 800 ps, then the same
repair and Vt choice as for 1.0.

**Ports.** The budgets stay in ps, as the chip's side of each port does not
get faster with the clock: 355 ps each way on ``edge_``, 445 ps each way on
``pix_``, 4.5 ns on APB. An ``edge_`` input then has 800 - 355 - 27 =
418 ps to its register, and a ``pix_`` output 800 - 445 - 27 = 328 ps from
the mean clock arrival to the pin, of which the output register's
clock-to-output takes about 60 ps at SS. Cutting the budgets with the
period (40% and 50% of 800 ps) would ask the chip for time that its
cross-die wires do not have, and the engine does not need it.

**Exceptions.** The bounds that are one core period (resets, the
``pclk``/``clk`` crossings, idle scan ports in ``func``) follow the period:
the grade's constraint files set ``core_period`` once, at 800, and the
shared mode files take every bound from it. Scan shift stays at 5 ns with
1.0 ns at the scan ports.

Floorplan as a drop-in
----------------------

The grade's floorplan is not sized from its netlist. At 53% of the core, a
grade netlist 50 um2 larger than 1.0's would give 177.282 x 126.630 um and
move every pin. Instead ``flow/dropin_source.tcl`` reads the released
closed layout by query and writes its die, core, rows, keep-out blockages,
macro sites with orientation and halo, and pin shapes, and the grade's
floorplan hook rebuilds exactly these. The grid is built by the same
script on the same core, and the hook after it compares every row and
every M8/M9 strap with the released layout's. The grade's netlist then
fills 53.3% of the core at placement, as the placer counts it (``make
check-floorplan``), against 53.0% for 1.0, since synthesis at 800 ps adds
59 um2 (0.5%).

Sign-off holds the drop-in with a ``[frozen]`` table on the released
closed DEF that keeps ports, pins, outline and the M8 and M9 layers, whose
wires are the supply straps. The project's floorplan check compares die,
rows, keep-out, every pin statement, macro sites and the M8/M9 straps with
the released layout (in CI, with its placed layout, which holds the same),
and the abstract check compares the grade's LEF outline and pins with
``views/halfbeak.lef``.

Hold
----

Hold is repaired where it fails, on the scan hops. At the fast corner a
scan flop's clock-to-output is about 40 ps, while the next flop's clock
arrives up to 25 ps later when the two sit behind different clock gates,
and 8 ps of uncertainty and 5 ps of hold time come on top. In the released
layout, whose chains follow location alone, 87% of the 2,781 hops between
two gated branches needed a hold buffer, against 16% of the 3,803 hops
within one gate (run r08). Most of the released layout's 3,767 hold
buffers therefore sit on scan hops:

======================  ==================  ==================
Hold buffers            1.125 GHz (r05)     1.25 GHz (r09)
======================  ==================  ==================
Scan shift              3,152               1,309
Functional              463                 526
Both                    152                 36
All                     3,767 (12.0%)       1,871 (6.2%)
Area                    298.0 um2 (5.8%)    145.1 um2 (2.9%)
======================  ==================  ==================

The percentages are of the placed cells and of their area. The grade
orders each chain by clock gate: a chain keeps its stripe of the die and
its two ends near the south edge, as for 1.0, and within it the flops of
one gate on one leg of the stripe follow each other. Only 301 hops then
cross between gates, and the hold buffers halve. Of the grade's functional
ones, 207 pad the record inputs, whose minimum input delay is 0 from
the mean clock arrival, 252 pad short paths into registers, and 63 the 50 ps hold at the macros'
inputs. A first order that walked each gate's flops across the whole die
cut the hold buffers to 1,458, but left chain ends anywhere, and their
port wires pulled flops out of place (run r08).

The scan enable tree needs its own repair in the grade. The functional
constraints hold ``scan_en`` at 0, so the layout tool's timer sees no
transition on it, timing repair shrinks its buffers freely, and sign-off
then found its slew over the limit in two layouts of the grade (run r08).
The post-tree hook repairs the tree with the case analysis lifted and a
20% margin, and keeps its cells from later repairs. The 1.125 GHz layout
met the limit without it and is left as released.

Power and drop
--------------

Power rises with the clock: 53 mW from the models and 73 mW charged to the
drop check at 800 ps, against 47.8 and 67.8 mW at 889 ps. The grade's power
and drop runs use the workload simulated at 800 ps (the bench's
``+period_ns=0.800``), whose window is 29.8 us where 1.0's is 33.1 us. The
limit stays 3% per rail, and the integration notes give each grade's drop
and supply current, so that the chip's grid is built to the share that
each grade leaves.

Leakage recovery of the grade
-----------------------------

The grade is recovered by the same stage, with the same margins (10 ps of
setup, 15 ps of hold at SS, TT and FF in both modes on the extracted
layout), on its own closed layout, and signed off by
``signoff/halfbeak_fast_recovered.toml``. The cells of the scan enable tree
are held, like the clock tree's, since the functional timing cannot see
their slew. The Vt mix bounds are those of 1.0.

Tile counter (release 1.2)
==========================

Software can see whether an engine is idle, but not how far it has got, so
the chip's firmware cannot tell a stalled engine from a slow one. Release
1.2 adds one register, ``TILE_COUNT`` at 0x018, which counts the tiles
whose last beat has been accepted at the pixel port (the interface
specification gives its function). It is made as an ECO on the recovered
layouts of release 1.1 of both grades: placement, clock tree, outline and
pins stay as released, and only the new logic is placed and routed.

Where the new logic sits
------------------------

The output stage already registers each accepted beat as
``credit_return``, on an ungated leaf of the east strip near the ``pix_``
pins. The tile pulse ``tile_sent`` is registered beside it, from the same
handshake and ``pix_tlast``, on the same leaf, and the core reset clears
it. No new register therefore takes ``pix_tready`` far from its pin or
behind a clock gate, and the pulse has a whole cycle to cross the die to
the register bus block at the south edge.

In the register bus block the count sits behind a clock gate of its own,
which opens for the registered pulse, for an executed write of
``TILE_COUNT`` and while the core reset is asserted, like the block's
other gates. The count therefore increments in the cycle after the pulse,
and the reset clears it. A write is taken only while the engine is idle,
when no tile can end, and an assertion in the block checks that a write
never meets a pulse. The read is one more select beside the response of
the other registers.

Clocking
--------

The count's gate hangs on the leaf that clocks the block's response gate,
so the new registers are clocked with the read data register that they
feed. Its 32 clock pins would load an ICGx1 with about 15 fF before wire,
which gives about 135 ps of rise time at TT against the kit's 60 ps limit,
so the gate drives them through a BUFx6f of their own (a BUFx4 left ten
of them at 60.6 ps at 1.25 GHz, run r13). The gate, the buffer
and the 33 new registers are the clock tree's only change; the extra load
moves the response gate's leaf by a few ps, and sign-off times the block's
hold paths again.

How the patch is made
---------------------

``rtl/`` and ``tb/`` stay as released, so that make rebuilds release 1.1's
layouts. The change is ``eco/tile_count.patch``, which make applies to a
copy in ``build/eco1/src/``, and the new RTL's synthesis at each grade's
period is the golden netlist. The RTL is written for a small change at the
gates: the response of the other registers is a kept net,
``register_response``, so that the golden netlist holds a net equal to the
layout's old read data, and the read select costs one cell a bit.

``scripts/eco_patch.py`` derives the gate-level patch. It simulates the
layout's netlist and the golden one on the same random values of every
register, port and macro output, matched by name, with ``scan_en`` held
low. A register that the golden netlist adds, or whose next state differs
from the layout's, gets its input cone copied from the golden netlist down
to the first nets that the layout already has. Every register of the
changed modules that simulation finds alike is proved alike by the solver,
and so is every net that the patch takes from the layout, because a change
that only a rare access makes (a read of one address) can hide from random
values. Layout cells that only fed a replaced input are removed. New
registers are scan flops that join the nearest chain as one segment. Each
grade's patch is committed with its chain table (``eco/patch_halfbeak.tcl``,
``eco/patch_halfbeak_fast.tcl``), one comment line per new net naming the
pins it joins, and the build stops if a patch derived again differs.

``eco/tile_count.tcl`` applies the patch on the routed, recovered database.
It adds the cells, hangs the clock cells on their leaves, puts each new
cell at the middle of the placed pins it joins and legalizes with every
released cell locked. Released nets and cells are kept from repair, so
only the new nets are buffered or sized. The wires of every new or touched
net are taken up and routed again, and the fill goes back in the gaps.

The start is each grade's recovered layout, rebuilt from ``rtl/`` and held
to the digests that a clean rebuild of release 1.1 recorded
(``eco/release_1.1.sha256``, run r12).

Budget
------

The plan expected about 32 flops, a 32-bit incrementer, 32 write selects, a
clock gate, a decode and 32 read selects, some 200 to 300 cells, about 1%
of the placed cells, in a layout at 53% utilization. The counter's paths
are short at either period. The risk was the wire from the output stage in
the east strip to the register bus block at the south edge, which the
registered pulse absorbs, and the new load on the block's clock leaf.

Figures
-------

Run r14 signed off both ECO'd layouts. The patch added 216 cells at
1.125 GHz and 233 at 1.25 GHz (the derived patch's 213, the count's clock
buffer, and the buffers and hold padding of the repair), 0.7% of the
placed cells, and removed, moved or resized no released cell. The new
registers joined three chains of each grade, which now hold at most 467
flops. Setup at SS is +3.2 ps and +10.1 ps, hold +16.7 ps and +12.6 ps,
and leakage at TT 1.2950 and 1.2957 mW against goals of 1.298 and
1.300 mW, with the Vt mix at 0.2% and 0.3% SLVT.

Three-lane derivative (release 1.3)
===================================

Some inspectors need fewer engines' worth of throughput than others, and
the specification already accepts three lanes (eight macros, 22E cycles per
tile). The derivative, ``halfbeak_l3``, is that engine hardened as a block
of its own: release 1.2's function, ``TILE_COUNT`` included, with the same
ports, clocks, modes and port budgets, at 1.125 GHz (889 ps at SS), in its
own, smaller outline. It is also the first base layout built for later
metal-only changes, so it carries spare cells from its floorplan on.

Source
------

``rtl/`` and ``tb/`` stay release 1.1's and ``eco/tile_count.patch`` as
released, so make builds the derivative's source as a copy in
``build/l3/src/`` (``make l3-src``): release 1.1's RTL and testbench, the
tile counter's patch, and the top's ``LANES`` default set to 3. The step
stops with a message when the copy differs from release 1.2's source in
anything but that default (``make l3-src-fails`` shows it on a copy with
one blank line more). ``GRADE=l3`` builds from the copy with ``LANES`` = 3
for synthesis, the equivalence reference and their stamps, and its
floorplan stops unless it finds exactly eight macros. Its design file,
``design_l3.json``, runs every bench entry with ``+lanes=3``, and its
sign-off configuration's power workload is that three-lane run.

Size
----

The plan's estimate was about 21,000 cells after synthesis and about
9,500 um2 as the netlist enters placement, scan flops and the eight macros
(5,618 um2) in. The first synthesis gave 20,977 cells, 5,598 of them
registers, and 8,933.6 um2; with its flops at their scan twins' area it
enters placement at about 9,460 um2 (run r16). The estimate stands, and
nothing was padded or cut. Placed, with the clock tree, the hold buffers
and the spare cells, the closed layout has 24,813 cells besides taps, fill
and macros (run r18), against the specification's bound of 50,000.

Outline
-------

The release 1.0 rules, applied to the derivative's own netlist: 53%
utilization as the placer counts it, width 1.4 times height, 0.54 um from
core to die edge. The first accepted floorplan sized the die to
159.516 x 113.940 um (18,175 um2, against the bound of 19,000), snapped to
the row and site grid, and its die and core were written into
``flow/config_l3.mk`` as ``DIE_AREA`` and ``CORE_AREA``, with
``CORE_UTILIZATION`` empty. Later floorplans take these, so the outline,
rows, keep-out and pin places no longer follow the netlist, and utilization
at placement is a figure: 53.4%, which the floorplan check holds within one
point of 53%. The keep-out is the northeast 20% of the width by 25% of the
height, 31.914 x 28.350 um from (127.602, 85.590) um, with the four-lane
engine's blockages: a hard placement blockage and routing blockages on M1
to M5. A soft placement blockage 1 um wider on its west and south sides
keeps the global placer from pushing cells to its edge, where legalization
had put two output-stage cells 0.07 um inside it (run r16).

Floorplan
---------

The die is split by data flow, as the four-lane engine's. The west strip
holds the record input, both edge buffers and the sequencer: the edge
buffers sit flush at the southwest (R180) and northwest (MY) corners,
pins facing east, with the ``edge_`` pins on the west edge between them.
Along the south edge from the west come the register bus pins, lane 0's
macro pair (x 33.264 um), the scan, ``clk`` and ``rst_n`` pins, lane 1's
pair (x 90.720 um), and the east strip of 24.8 um, below the keep-out,
for the output stage next to the ``pix_`` pins. Lane 2's pair sits on the
north edge (x 61.992 um), halfway between lanes 0 and 1, so that its
results have no further to go to the output stage than lane 0's, and the
north half west and east of it takes its geometry and interpolation
logic. In each pair the even macro is the western one and both face a
10 um channel between them (R180 and MX on the south edge, MY and R0 on
the north). The middle band between the macro rows is 28 um high, against
42 um in the four-lane die; the broadcast runs east along it with its one
register stage. ``flow/floorplan_l3.tcl`` finds every macro by query and
places it from these rules.

Grid, clock tree and scan
-------------------------

The grid is the four-lane engine's over the smaller die: M1 and M2 rails,
M5 straps over the rows and across the macros' M4 supply pins, M6 and M7
straps, and the M8/M9 mesh whose M9 straps are the supply pins. It is
sized for eight SRAMs at 2 mW or more each, within 3% static drop per
rail. The clock tree is built with the four-lane engine's settings (LVT
buffers, wires estimated at M5, the macros' gates tapped early), and the
scan enable tree is repaired for slew 20% under the limit, as in the
1.25 GHz grade. The 16 chains are ordered by clock gate from the first
layout on, as the 1.25 GHz grade's,
15 of 367 or 368 ``clk`` flops and one of 83 ``pclk`` flops; the reset
synchronizers' first pairs and the spare flops are the only flops outside
them.

Spare cells
-----------

Seven islands, placed by ``flow/spare_cells.tcl`` after the power grid on
free row sites beside the units that a change is likely to touch: the
register bus block (25.3, 32.3 um), the output stage (146.6, 42.8 um), the
record input, the sequencer and each lane. The register bus block's and
the output stage's islands each hold 40 scan flops, two clock gates, a
BUFx6f clock buffer and 150 gates, enough for a change as large as release
1.2's counter; the five others 4 scan flops, a clock gate and 24 gates.
The gates are RVT inverters, buffers, NAND2, NOR2, AND2, OR2, AO21, AO22,
AOI22, XOR2 and XNOR2; the kit has no MUX2, so a multiplexer is an AO22
with an inverter. Together 531 cells and 117 tie cells, about 2% of the
placed cells. Every input is tied to a TIELO cell of the island, at most
12 pins a tie, flops and clock gates on ties of their own, and outputs
are open. Gates, tie cells and tie nets are dont_touch, which keeps them
from repair, resizing, buffer removal and the layout tool's tie repair;
the flops and clock gates stay free, since the tree builder stops on a
dont_touch flop, and nothing times them. The leakage recovery leaves
every listed cell as it is. The spare flops and clock gates are off the
clock tree, so they cost no clock power and neither load nor skew it, and
are therefore outside the chains: every script that walks flops or clock
pins skips exactly the cells of the floorplan's spare-cell table, by name
and with that reason, and fails on a flop that the table leaves out
(review row 21). The table of the routed layout is committed as
``views/l3/halfbeak_l3_spare_cells.tsv``, and the placed picture
``doc/halfbeak_l3_placed.png`` marks the islands in green.

Budget
------

The derivative's paths are release 1.0's with one lane fewer on the
broadcast and a shorter die. One stage is new to layout: with three lanes
the output stage packs pixels into beats through a select by pass in front
of ``o4_beat``, which no released layout had timed. The risks were the
28 um middle band, where broadcast, result wires and lane logic meet, and
lane 2's distance to the output stage. After global placement the worst
``clk`` estimate was +67.7 ps (lane 2's accumulator), with ``o4_beat`` at
+82.7 ps. At global route the middle band's mean congestion was 57.6%
(peak 97.1% at the channel mouths), against 55.3% in the four-lane
1.25 GHz layout, with no overflow; it routed with no violation (run r18,
``doc/halfbeak_l3_congestion.png``).

After routing the worst ``func`` setup path at SS is lane 0's accumulator
loop from ``p4_clear`` (+74.7 ps), and the three-lane beat packing in front
of ``o4_beat`` has +92.3 ps (``o4_beat[24]``), against release 1.0's worst
of +105.4 ps (``o2_sum``) and +115.0 ps at ``o4_beat[41]`` (run r05);
``o2_sum`` has +91.5 ps here. The accumulator path is a 24-bit ripple of
full adders behind the ``p4_clear`` select, launched from the
interpolation gate's branch of the tree, which has two buffers more than
the accumulate gate's: the launch clock arrives 45 ps after the capture
clock, more than the 14.5 ps that the path lost from placement (+89.2 ps,
ideal clocks) to routing, which repair made up in part; it comes from the
tree, not from the die's size. No path misses or comes near the
recovery's 10 ps margin at closure, so none was changed; the skew between
a lane's gated branches is the first place to look if a later change
needs slack there.

Figures
-------

Run r18 signed off both layouts. Setup at SS is +74.7 ps closed and
+11.4 ps recovered, hold +15.6 ps in both; the recovery swapped 1,354 of
1,536 low-Vt logic cells, and the recovered layout leaks 1.0357 mW at TT
with the macros (goal 1.038 mW; 1.0406 mW closed), with SLVT at 0.1% and
RVT at 97.8% of the standard cells (97.7% without the 648 spare and tie
cells, which are all RVT). The drop is 1.07% on ``VDD`` and 1.04% on
``VSS`` with 52.5 mW charged at TT, and the bench's tile overhead is 24
cycles against 22E.

Clamp count (release 1.4)
=========================

A chip that takes the three-lane engine wants to see how often the output
stage clamps, since a clamped pixel means that ``GAIN`` or ``OFFSET`` is
wrong for the mask layer or a table is corrupt, and the comparator then
reports false defects. Release 1.4 adds ``STATUS.CLAMPED`` and
``CLAMP_COUNT`` at 0x01C to ``halfbeak_l3`` (the interface specification
gives their function) and makes the change as a chip makes it once its base
layers are committed: in metal only, on the spare cells of release 1.3's
recovered layout. No cell is added, removed, moved, resized or swapped in
Vt, and fill, taps and ties stay. The four-lane engines do not take it.

Function in the gates
---------------------

In the output stage each lane's clamp (the sum below 0 or above 4095) is a
kept net beside the gray level's select. The three selects are taken into
registers a cycle after O4, with lanes 1 and 2 masked in the last of the
22 passes, and a tile's flag gathers them until the tile ends. A tile ends
with its last pass, or with the 16th slot of an empty tile, which a 4-bit
count of the empty slots in O3 finds, since an empty tile's slots pass O3
together. At the end the flag, or the last result's clamp, makes a
one-cycle pulse, and the flag clears; only the tile's end and the core
reset clear it, so a ``STATUS`` write in mid-tile loses no tile (review row
25). The pulse crosses the die to the register bus block. There the count
and the sticky bit sit behind a clock gate that opens for a pulse while
the count is below 0xFFFF, for a clear and while the core reset is
asserted; a clear and a pulse in one cycle give 1, as ``OVERLONG`` does.
The increment takes its carries in 4-bit groups whose terms are kept nets,
about 8 levels (review row 27). The count and the bit are held inverted,
since a spare flop has only an inverted output, so that the read data and
the carries take them without inverters.

The register bus block decodes the count's accesses as it takes the
request, beside the access word, into four registers of its own (a read of
the count, a read of ``STATUS``, a clear, and any access to 0x01C), and a
fifth register marks the execute cycle. The count therefore reads none of
the late decode of the other registers, whose read and error paths keep
their released gates: the new read data joins each ``rdata`` bit on the
early product input of the bit's released AO21, and the error bit's
override joins the released OA332 in front of ``err`` on its early input
groups, so that the late inputs of both gain no level.

Source and start
----------------

``rtl/``, ``tb/``, the tile counter's patch and release 1.3's derivative
copy stay as released. The change and its tests are ``eco/clamp_count.patch``,
which make applies after the tile counter's patch and the ``LANES`` = 3
default to a copy in ``build/l3/eco1/src/`` (``make l3-eco-src``); the step
stops with a message when the copy differs from release 1.3's derivative
source in anything but that patch (``make l3-eco-src-fails`` shows it on a
copy with one blank line more). The patched copy is synthesized twice: as
the design is built, which is the golden netlist for equivalence and
sign-off, and on the spare cells' masters alone, from which the patch takes
its gates.

The start is release 1.3's recovered derivative, rebuilt from committed
files (``make recover GRADE=l3``) and held to the SHA-256 digests of its
closed and recovered DEFs that run r20 recorded from a clean rebuild of
release 1.3's commit, 7a104e8, in ``eco/release_1.3.sha256``. A start that
differs stops the ECO (``make l3-eco-start``), and ``make
l3-eco-start-fails`` shows it on a recovered DEF with one cell moved.

Mapping onto the spares
-----------------------

``scripts/eco_spares.py`` derives the gate-level patch with
``scripts/eco_patch.py``'s comparison: both netlists simulated on shared
random register, port and macro values, every register of the two units
proved unchanged or found changed, and each new or changed register's cone
copied from the synthesis on the spare masters down to the first nets that
the layout already has, each such net proved equal by the solver. Among
equal released nets it reads those with at least 60 ps of setup slack in
the recovered layout first, and the nearest. Each new cell then takes a
free spare of its master, nearest the cells that it joins, in its unit's
own island first: the register bus block's logic in its island, then the
sequencer's, the record input's and lane 0's; the output stage's in its
own, except the clamp-select registers, which go to lane 1's island,
nearest the selects. Where an island has no spare of a master left, a
spare of another master does the function (an AO21 is an AO22 with its B
pins joined, an AND2 an AO21 with its B pin left tied, an inverter a NAND2
with its inputs joined), and last the complement with an inverter. Spare
buffers drive each new net that crosses to another island or has more than
eight loads, and each released net that an island reads twice or more.
``spare_csr_152`` stays free: beside a tie cell, its pins could not be
reached for two of the patch's nets (run r21). The committed patch,
``eco/spare_patch_halfbeak_l3.tcl``, lists each used spare with its master,
island and new connections, and each released pin that moves; ``make
l3-eco-patch`` derives it again and stops when the two differ.

Tally
-----

Against the supply of release 1.3's islands the patch uses 239 spares:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Island
     - Supply
     - Used by the patch
   * - register bus
     - 40 SDFH, 2 ICG, 1 BUFx6f, 150 gates
     - 22 SDFH, 2 ICG, 1 BUFx6f, 143 gates (all but 6 XOR2 and 1 AO21)
   * - output stage
     - 40 SDFH, 2 ICG, 1 BUFx6f, 150 gates
     - 6 SDFH, 2 ICG, 23 gates
   * - lane 1
     - 4 SDFH, 1 ICG, 24 gates
     - 4 SDFH, 1 ICG, 13 gates
   * - sequencer
     - 4 SDFH, 1 ICG, 24 gates
     - 20 gates of the register bus block's count
   * - record input
     - 4 SDFH, 1 ICG, 24 gates
     - 2 gates of the same
   * - lanes 0 and 2
     - 4 SDFH, 1 ICG, 24 gates each
     - none

The register bus block's logic needs about 165 gates: the 16-bit count
with its group carries (XORs built from AO22 and AOI22 where its 10 XOR
cells ran short), 16 AO22 that join the read data, the decodes, the clear,
the error override and buffers. Its island's 150 do not take it all, so 22
gates of the count go to the sequencer's and the record input's islands,
25 to 40 um away, on paths with several hundred ps to spare. The output
stage's island keeps 34 flops, a BUFx6f and 127 gates free, enough for a
change of the size of release 1.2's counter; the register bus block's has
18 flops and 7 gates left (the integration notes list what each island can
still take).

Clocks and scan
---------------

Five used clock gates hang on ungated leaves that clock registers of their
unit: the register bus block's two on the leaf of its ``err``, ``ack`` and
state registers, the output stage's two and lane 1's on the leaf of the
output stage's pass, valid and write pointer registers. A leaf of
registers that drive or take a port is not taken, since a later clock
there moves the block's port timing (the output stage's gates first sat on
the leaf of ``out_beat`` and moved ``pix_tdata``'s clock-to-output by up to
57 ps, run r21), and a leaf whose registers launch paths with less than
40 ps of setup slack is taken last, since the gate's load makes their
clock later (the first choice for lane 1's gate moved the read pointers'
clock and cost the FIFO's output paths 6 ps, run r21). Each gate's enable
is its group's own load condition with the core reset (review row 16),
and the registers that must fall after a cycle (the stage valid, the
tile-end pulse and the execute marker) have gates that their own outputs
open (review row 25). The count's 17 registers take the island's BUFx6f
after their gate, against the clock-pin slew limit (review row 17). The
gates' test enables and the flops' scan enables take the nearest
``scan_en`` tree net. Every used flop is stitched by metal into a ``clk``
chain next to a register of its own leaf and never next to a synchronizer
(review row 28): 22 into chain 1 after ``u_csr.ack`` and 10 into chain 12
after ``u_out_stage.beat_count[1]``, so the longest chain grows from 368 to
389 flops. ``eco/scan_chains_halfbeak_l3_eco1.tsv`` is the chain table,
which the scan flush checks to hold one clock a chain.

Routing
-------

The router moves the wires of nets next to the ones that it routes, and
fixed wires or dont_touch do not stop it, so the stage routes the patch's
nets in a scratch copy of the layout in which every other net is special
wiring that the router only avoids (``eco/spare_route.tcl``), and splices
their wiring back (``scripts/def_splice.py``). The nets routed are the 239
new nets and the 125 released nets whose pins changed: nets tapped by the
patch, the ``rdata`` and ``err`` gates' early inputs, the chain hops and
the spares' tie nets, on M2 to M7 with their M1 pin access, outside the
keep-out below M6. The masks that change are M1 to M7 and the vias V1 to
V6; the M8/M9 grid and the vias between them are held by sign-off's
``[frozen]`` check.

Budget
------

The recovered layout keeps 11.4 ps of setup at SS on its worst path, and
the leakage recovery brought every path that it touched to about 10 ps, so
every tap costs a released path. The clamp selects were the hardest. Each
lane's select is driven by an OR4 or an AND2 inside a cluster of loads a
few um across, 15 to 30 um from the nearest island, and its released slack
is 4.4 to 5.1 ps by the layout's own extraction. A tap adds 2 to 3 fF of
wire to such a net. Taken straight into the output stage's logic, the
selects cost the ``o4_beat`` paths 35 ps (run r21); taken into registers
in lane 1's island, nearer the selects, with one gate in front, they cost
29.5 ps at most. The paths that then missed start at ``offset_copy``,
whose value changes only while O3 holds no result (the assertion
``offset_copy_settles``), so the clamp count's functional constraints give
those paths two cycles (``constraints/halfbeak_l3_eco1_func.sdc``), and the
paths from ``o3_scaled`` meet with +2.2 ps. The read path keeps its
released late inputs; the joins and the new wires beside the last nets of
the read data cost it up to 10 ps (+2.7 ps left). The reset nets and the
access decodes are read where they have slack to spare, and the five new
clock gates make their leaves' clocks up to 70 ps later for registers
whose paths had that much to spare. Run r22 lists the 642 released
endpoints whose slack fell by more than 2 ps, by group and cause; all keep
positive slack.

Lower-power revision on mask data (release 1.5)
===============================================

The chip runs 32 four-lane engines without pause, so what one engine draws
on the data it renders in the product sets much of the chip's power and
thermal budget. Mask layouts are mostly rectilinear, with 45-degree edges
and a growing share of curved ones, and with eight angle bins 45 degrees
apart every axis-parallel or 45-degree edge has ``frac`` = 0, for which
the interpolation gives ``s = sb`` exactly. Release 1.5, ``halfbeak_lp``,
is a revision of the four-lane engine at 1.125 GHz that skips the table
read that such a record does not need. Function, ports, registers, port
timing and outline are release 1.2's, so it drops into the chip's
floorplan in place of release 1.2's layout.

Where the power goes
--------------------

Release 1.2's handed-off layout, rebuilt and held to its digest (run r24),
was run by sign-off's power check on both workloads (run r25). At TT and
889 ps, with 2 mW charged to each SRAM on top of its model:

==========================  ==================  ==================
Figure (mW)                 Sustained workload  Mask workload
==========================  ==================  ==================
Charged in all              67.76               61.89
From the models             47.76               41.89
Macros, charged             49.06               49.08
Eight table macros, models  25.57               25.60
Sequential cells            8.66                6.92
Combinational cells         6.63                2.48
Clock tree                  3.40                3.41
Leakage                     1.30                1.30
==========================  ==================  ==================

The macro model puts its dynamic energy on the clock pin, 1.345 pJ an edge
(3.03 mW for a macro clocked every cycle), and almost nothing on ``ce``,
address or data, so a macro costs what its clock's duty costs. Each lane's
two table macros shared one clock gate and were clocked in 99.2% of the
cycles on the sustained workload and 99.9% on the mask workload, about
25.6 mW together. By unit (run r25), each lane's standard cells draw about
3.4 mW on the sustained workload and the clock tree 3.3 mW. On the mask
workload the lanes fall to about 2.0 mW each, since a zero ``ux`` or
``uy`` leaves rows of the dot products constant, and the whole layout to
61.9 mW, while the macros do not move. Logic that synthesis flattened is
counted with the unit of the registers that it feeds.

Read skip
---------

For a record with ``frac`` = 0 a lane reads only the macro of parity
``bin[0]``: axis-parallel records have even bins, 45-degree records odd
ones. Gating ``ce`` alone would save nothing in the macro's model, so each
table macro now has a clock gate of its own, enabled by its own read or
write. The enables are the macros' ``ce`` registers, which the address
stage loads one cycle ahead of the read, so the gates' enables come
straight from registers as the other gates' do. The zero test on the
8-bit fraction is made at the lane's entry register and travels with the
record as a flag, off the address stage's path. As before, the macro gates
are not held open by the reset. An APB table write or read opens exactly
the macro that it addresses, as it did.

The unread macro keeps its last output, or an unknown one after power-up
in simulation. A zero fraction recodes to four zero Booth digits, so the
product and its rounding bit are zero whatever that output holds, and the
interpolation registers are not held for it: holding them would carry the
last non-zero step of an earlier record, or an unknown one after reset,
into later records (review row 32). The flag goes on through the
interpolation stages to the final add, which takes ``sb`` alone, so that
such a result never depends on the unread macro. It costs one select
level in front of a 16-bit add that has +165.5 ps of slack at SS.

Two assertions in the lane, ``even_macro_shut`` and ``odd_macro_shut``,
hold on every rising edge of a macro's gated clock that the record being
read is not a ``frac`` = 0 record of the other parity, so the unread
macro's clock stays shut for either parity. They test the fraction itself,
not the flag, and are live in every bench run on both workloads.
Sign-off's mutants are read without assertions, and a read skip that stops
firing changes no output, so ``make lp-mutants`` runs 24 hand-written
mutants of the new logic through the bench with the assertions: 20 are
caught, and the four that hold a stage's flag at 0 are equivalent for the
reason above and pass.

Mask workload
-------------

The bench's sustained workload draws its records at random angles, about
0.4% of them with ``frac`` = 0, and stays the worst case of table reads.
The mask workload, ``+test=mask``, is cut from a synthetic mask layout by
``model/gen_mask.py`` with a fixed seed. A layout of 96 x 48 pixels on a
1/16-pixel grid is split into twelve regions, each filled by one pattern:
lines and spaces at pitches of 4, 5 and 8 pixels with line ends and jogs,
contact arrays, L and T shapes, diagonal stripes, octagonal pads and
chamfered bends, and circular pillars and quarter-ring bends polygonized
into edges of 1 to 1.4 pixels. It is cut into 72 tiles of 8 x 8 pixels in
raster order, and every edge that touches a tile gives two half-edge
records, clipped to 3 pixels beyond the tile as the sustained workload's
endpoints are, with ``bin`` and ``frac`` from the edge's direction as the
sorter computes them. The expected beats come from the reference model,
with the sustained workload's tables, ``GAIN`` and ``OFFSET``.

The mix is an assumption of this plan, not measured mask data: about 70%
of the records axis-parallel, 15% at 45 degrees and 15% at other angles.
The generated set has 2,322 records (70.4%, 14.7% and 14.9%), 1,976 of
them (85.1%) with ``frac`` = 0, and 6 to 72 records a tile. The run sends
at full rate with the sink always ready and prints its window and the
tiles, records and ``frac`` = 0 records that it counted on ``edge_*``; the
limits of ``halfbeak_lp_mask`` bound the last three (review row 31). The
test arrives as ``eco/mask_workload.patch``, applied to a copy of release
1.2's four-lane source, and make stops if the patch removes or changes a
line. On release 1.2's source it is the baseline's bench.

Floorplan, grid and spare cells
-------------------------------

Die, core, keep-out, rows, macro sites, pin shapes and the M8/M9 straps
are read from release 1.2's handed-off layout (the ECO'd one), as the
1.25 GHz grade reads release 1.1's, and not sized from the netlist;
sign-off's ``[frozen]`` check holds ports, pins, pin order, outline and
the M8, M9 and V8 shapes to that layout, and the abstract is compared with
release 1.2's. The grid is release 1.2's. After it, eight spare islands go
in as the derivative's: the register bus block, the output stage, the
record input and the sequencer, and one for each lane along its macro
pair's edge of the middle band, 560 cells and 124 ties
(``views/lp/halfbeak_lp_spare_cells.tsv``), tied, kept and outside the
chains, so that the chip's main engine can also take a later change in
metal only.

Clock tree, scan and hold
-------------------------

The tree is built fresh with release 1.2's settings. The ten macro gates
(eight table gates and the two edge buffers') are tapped two buffer levels
above their leaves, as before, and the clock report gives them as a group.
The 16 chains are ordered by clock gate, as the 1.25 GHz grade's and the
derivative's: 15 of 439 or 440 ``clk`` flops and one of 83 ``pclk`` flops.

Release 1.2 carries 3,768 hold buffers, 12% of its cells, most on scan hops
between gated branches, repaired to 22 ps on placement's estimated wires.
Here hold is repaired to what sign-off needs. After the tree only the
misses that the placed wires show are mended (margin 0); the repair on the
global routes, which reads hold about 4 ps better than the extracted
layout does, keeps 12 ps, which leaves the 4 to 6 ps that a chip's flat
timing reads worse than a block alone. With the chains ordered by gate
that takes 523 hold buffers (163 on scan hops,
360 functional), against the bound of 1,884. The worst hold at
sign-off is +4.3 ps, at two chain heads fed from ``scan_in``
pins in ``shift`` at FF, whose input delay sign-off takes from another
reference flop than the flow does; in ``func`` it is +11.0 ps.

The leakage recovery keeps 10 ps of setup and, at each swap, the hold
slack of the swapped cell's pins and drivers at 15 ps or where it was.
Those pins' slack does not cover every scene, and from a start at 4.8 ps
the first recovery of this layout left 4.5 ps (run r26). With hold
repaired to sign-off's needs the layout starts below the recovery's
margin, so for this level each swap also holds the worst hold slack of
all scenes.

Budget
------

The new enables are short: each gate's enable is a ``ce`` register, and
the fraction's zero test sits in the entry stage, which has the whole
cycle for an 8-input NOR. The eight macro gates move the macros' clock
arrival, which is timed again at SS and FF against their address and data
registers. The select in front of the final add is one gate level on a
path that release 1.2 met with room to spare. The closed layout has
+95.6 ps of setup at SS, against +105.4 ps for release 1.1's closed
layout, on which release 1.2 was built, and the recovery takes it to
+10.3 ps, as before.

Estimate and goals
------------------

The plan's estimate was 67.8 mW on the sustained workload (the skip fires
for 0.4% of its records) and about 57 mW on the mask workload, with 38.9
mW in the macros, from 8 x 3.03 mW x 0.99 = 24.0 mW of table-macro clock
of which 0.85 x 0.5 stops. The goals are 68.0 mW on the sustained
workload, and on the mask workload 60.0 mW in all and 40.0 mW in the
macros; a skip that missed the 45-degree records would save only about
8.4 mW and leave the macros at about 40.7 mW (review row 30). The drop is
held within 1.2% on each rail (review row 29), since the chip's grid was
sized to what release 1.2's engine leaves of the 3%.

Figures
-------

Run r27 signed off the closed and recovered layouts on the sustained
workload and the recovered one on the mask workload; release 1.2's figures
come from its rebuilt layout (runs r24 and r25) and its records.

======================================  =========================  =========================
Figure (TT unless named)                Release 1.2                Release 1.5
======================================  =========================  =========================
Power, sustained workload (charged)     67.76 mW                   67.29 mW
Macros of it (charged)                  49.06 mW                   48.99 mW
Power, mask workload (charged)          61.89 mW                   51.09 mW
Macros of it (charged)                  49.08 mW                   38.63 mW
Table macros' clock duty, mask          99.9%                      85.2% even, 29.6% odd
Setup at SS, closed / handed off        +10.3 / +3.2 ps            +95.6 / +10.3 ps
Hold, closed / handed off               +16.6 / +16.7 ps           +4.3 / +4.4 ps
Hold buffers (scan, functional, both)   3,768 (3,150, 464, 154)    523 (163, 360, 0)
Placed cells, cell area                 31,618, 5,172.9 um2        29,182, 5,028.6 um2
Leakage, macros included                1.2950 mW                  1.2953 mW
Vt mix, SLVT / RVT                      0.2% / 97.6%               0.3% / 97.2%
Static drop, ``VDD`` / ``VSS``          1.17% / 1.08%              1.06% / 0.91%
======================================  =========================  =========================

Release 1.2's closed figures are release 1.1's recovered layout, on which
its ECO was made. The read skip saves 10.4 mW of macro power on the mask
workload and 10.8 mW in all; on the sustained workload, where it fires for
0.4% of the records, the layout draws 0.5 mW less than release 1.2's,
mostly from its 3,245 fewer hold buffers and a smaller tree. The table
macros' part falls by about 0.12 mW for each percentage point of records
with ``frac`` = 0, from 48.99 mW at 0.4% to 38.63 mW at 85.1%, which is
how a chip can scale the figure to its own masks. The drop's peak moved
from the clock tree's root buffers to lane 0's dot-product registers on
``VDD`` and to a cell in the north band on ``VSS``.

Memory BIST (release 1.6)
=========================

Nothing tests the arrays of the engine's ten SRAMs in production. Scan
reaches the flops around them but not the bit cells. A March test over APB
takes about half a millisecond a macro and background, never at the core
clock, and the edge buffers cannot be reached at all except by rendering.
The chip's test program needs every engine's memories tested at speed, all
32 engines at once, on the tester and after power-up in the system, with a
pass or fail and the failing macro. Release 1.6, ``halfbeak_mbist``, adds a
memory BIST to release 1.5. It is a controller, ``hb_mbist``, in the core
clock domain and on the core reset only, started and read through
``MBIST_CTRL`` and ``MBIST_STATUS`` (the interface specification gives the
registers, the test and the firmware sequence). While the BIST is idle,
function, ports, port timing and outline are release 1.5's, so the revision
drops into release 1.5's slot. The test reads through the functional read
paths, so that the macros' access time and their read registers are tested
at speed.

Source
------

``rtl/``, ``tb/`` and the released patches stay as released, and releases
1.1 to 1.5 stay buildable. The revision's source is a copy in
``build/mbist/src/``, made from release 1.5's source as ``make lp-src``
builds it, with ``eco/mbist.patch`` on top. The patch adds ``hb_mbist`` and
its routes in the record input, the sequencer, the lanes, the CSR and the
top. The tests come as a second patch, ``eco/mbist_tests.patch``, which only
adds lines, to the testbench and to a copy of the memory model in
``build/mbist/src/tb/models/``. As with the mask workload, the step
(``make mbist-src``) stops if the patch removes or changes a line, and
``make mbist-src-fails`` shows it on a copy with one blank line more.

The copied model plants the faults. It reads a fault list from a plusarg,
matches each entry to its own instance path and arms it at a stated time,
so the bench never reaches inside the design (review row 39). Sign-off
allows twelve bench runs, which the released bench already has, so two
released runs are joined into one by added lines, and ``+test=mbist`` takes
the freed place. The run starts with the fault-free test, which is also the
power window, and then arms faults of each kind (a bit stuck at 0 or at 1, a
transition fault, a coupling between two words, an address that aliases
another) in chosen macros, every macro at least once. Each test must set
exactly the fail bits of the faulted macros.

Routes into and out of each macro
---------------------------------

**Tables.** The controller drives the sequencer's table-access registers
(``bc_tbl_we``, ``bc_tbl_re``, ``bc_tbl_addr``) and two new ones beside them:
``bc_tbl_all``, which opens both parities in every lane, and
``bc_tbl_pattern``, the two bits {odd bits, even bits} of the word pattern.
In each lane the table-access select takes a test access into both macros'
address registers as it takes an APB access. One access a cycle therefore
reaches all eight macros, and no new gate sits between a register and a
macro pin. Write data enters the broadcast register as ``{32{odd, even}}``,
as the data of an APB write does. A test read does not load the broadcast
register, which keeps its word, so the broadcast wires and the lanes' entry
registers switch only when the pattern changes (review row 41). Each
macro's read data is compared in full in the macro's read cycle, against
the pattern carried along with the access, reduced to four groups of 16
bits and registered beside the sample registers. The OR of a macro's four
bits goes to the controller.

**Edge buffers.** A buffer's write enable is its chip enable, so the record
input cannot read it (review row 37), and the buffers take two routes. A
test write passes a select in front of the record input's I1 registers
(``beat_valid``, ``beat_buffer``, ``beat_data``) and its word count
(``record_count``), and reaches the buffer as a record beat through the
input's own write path. A test read passes a select in front of the
sequencer's S0 buffer enables and address, and its word is loaded into the
broadcast register. That register's clock gate takes a test-read term while
``bc_valid`` stays low, so no lane takes the word as a record and the
released assertion ``table_only_when_idle`` still holds. The compare sits
behind the broadcast register and is registered before the controller. Each
route serves one buffer a cycle.

Two buffers are never read in one cycle. The sequencer's 2:1 buffer select
is an AND-OR of both read words by their enables, so two reads in one cycle
give the OR of the two words. An r1 read of buffer 0 with a bit stuck at 0
would then read 1 through buffer 1, and the fault would hide. The schedule
never issues two reads, or two writes, in one cycle, and assertions check
it in every bench run.

Compare and timing
------------------

The table read is the path that runs at full speed. The macro's
clock-to-output is 218 ps at SS in its Liberty view, 240 ps with the derate
of a typical-only view, which leaves the 4:1 sample select and its wire
about 560 ps (Sizes and margins). The compare hangs on the same macro
outputs: a 64-bit XOR against the pattern and an OR reduction to four
groups, about five levels, into registers of its own beside the sample
registers. The read path's register sees no new logic, and the read path
pays only one more pin on each macro output net, an AND that masks the word
outside test reads. The buffer compare is the
same logic behind the broadcast register.

Everything else is ordinary single-cycle logic. The selects in front of the
I1 and S0 registers sit ahead of registers, not between a register and a
macro pin. The wires between the controller and the units it drives are
registered at both ends, and the fail bits reach it through no more than
an OR of a macro's four group bits. No multicycle path is planned, and the
constraints take no new exception.

Schedule
--------

The broadcast register carries both the tables' write data and the buffers'
read data, so the tables and the buffers cannot run at once. The eight
tables go first and take the same operation in the same cycle. The two
buffers follow, buffer 1 taking each of buffer 0's operations one cycle
later. In E1 to E4 an operation issues every cycle, so one buffer reads
while the other writes. In E0 and E5 an operation issues every other cycle,
so two writes or two reads never meet. Each element's first operation
issues in the cycle after the previous element's last.

==================================  ==============
Phase                               Cycles
==================================  ==============
Tables, both backgrounds            5,120
Buffers, E0, each background        511
Buffers, E1 to E4, each background  2,048
Buffers, E5, each background        511
Buffers, both backgrounds           6,140
Last compares                       7
Whole test                          11,267
==================================  ==============

The plan's first estimate was 5,120 cycles a phase, 10,240 cycles (9.1 us)
in all. The two buffers share one write path and one read path, so the
write-only E0 and the read-only E5 take two cycles an operation for the
pair, and the buffers' phase takes about 1,020 cycles more than the
tables'.

Power by phase
--------------

The chip runs the test on all 32 engines at once, on a grid and a budget
sized to the sustained workload, and a phase lasts long enough to load the
grid steadily. The heaviest phase is therefore held to that workload's
68.0 mW and 1.2% drop, measured between the bench's
``mbist_peak_start_ns`` and ``mbist_peak_end_ns``, which bracket the
tables' phase of the fault-free test.

The estimate rests on run r27 (TT, 889 ps, 2 mW charged to each SRAM). A
table macro clocked every cycle draws about 3.2 mW in its model, leakage
included, and checkerboard writes add about 0.47 mW a macro for the data
pins. An idle macro draws its leakage, about 0.13 mW. The standard cells
draw 18.3 mW on the sustained workload, about 13.9 mW of it in the lanes.
In the test the lanes take no records, so only their entry, address and
sample stages run, with the compares, the controller and the broadcast
register.
The standard cells' figures below are the least certain. Ranges run from
the solid background to the checkerboard.

==============================  ================  ================  =========
Estimate (mW, TT)               Tables' phase     Buffers' phase    Idle
==============================  ================  ================  =========
Table macros, models            25.6 to 29.4      1.0               1.0
Edge buffers, models            0.3               6.4 to 7.3        0.3
Charged, 2 mW a macro           20.0              20.0              20.0
Standard cells                  about 7           about 5           about 3
In all, charged                 53 to 57          about 33          about 24
Limit                           68.0              68.0              68.0
Macro energy in the phase       about 120,000 pJ  about 30,000 pJ   none
==============================  ================  ================  =========

The macro energy is the macros' power, less the 20 mW charged and their
1.3 mW of leakage, times the window's length (4.55 us for the tables'
phase, 5.46 us for the buffers'). Its goal asks at least 110,000 pJ, the
eight tables' March at 2.69 pJ a cycle, so a window on the buffers' phase,
or one in which the tables are not clocked every cycle, fails (review
row 38). At the tables' 50 mW the
standard cells could draw about 18 mW, their whole sustained figure, before
the phase reached the limit.

The compares are the one new load in rendering. Their XORs hang on the
macro outputs, which change with nearly every read on the sustained
workload, where release 1.5 leaves 0.7 mW below the 68.0 mW goal. The read
data therefore passes an AND with the test-read flag ahead of each XOR, so
the trees stay still while rendering. The flags' registers take the same
AND, which makes the mask redundant to synthesis: in the first layout of
run r29 synthesis removed it, and the recovered layout drew 67.90 mW. The
masked words are now kept nets, and the same layout draws 67.52 mW.

Test time
---------

A test holds ``BUSY`` for 11,267 cycles, 10.0 us at 889 ps, of which the
tables take 4.55 us and the buffers 5.46 us. The bench prints
``mbist_cycles`` from the ``START`` write's end to the first status read
that shows ``BUSY`` low, 11,316 cycles, and the goal of ``halfbeak_mbist_test`` holds it at 5,120
cycles or more. In the system the reload of the tables afterwards takes
about 72 us over APB, far longer than the test.

Area
----

The BIST adds about 800 to 1,200 cells, about 200 to 300 um2, most of them
in the nine compares and the controller. Release 1.5's placed cells and
macros fill 54.7% of the fixed core (5,028.6 and 7,022.4 um2 of 22,027
um2), so the revision should place at about 56%. Synthesis adds 2,205
cells and 271.5 um2 to release 1.5's netlist (run r29), more cells than
the estimate because each of the nine compares is 64 ANDs, 64 XORs and an
OR tree: the read words are masked ahead of the compare, which keeps it
still while rendering.

Floorplan
---------

The revision is a drop-in on release 1.5's handed-off layout. Die, core,
keep-out, rows, macro sites, pin shapes and the M8/M9 straps are read from
that layout, and sign-off's ``[frozen]`` check holds ports, pins, pin order,
outline and the M8, M9 and V8 shapes to it. The grid, the spare islands,
the chains ordered by clock gate, the hold repair and the leakage recovery
(to at most 1.298 mW with the Vt mix held) are release 1.5's. The new logic
is placed by the units that it joins: the controller by the register bus
block at the south edge, the compare beside each macro pair's read
registers in the lane's channel, and the buffer selects by the record input
and the sequencer in the west strip, with the buffer compare beside the
broadcast register.

The flow changes in one point, the hold of the chain heads. Release 1.5
left two of them at +4.3 ps in ``shift`` at FF, although the flow had
repaired them to its 12 ps margin on the global routes. Its reference
register is the one sign-off takes to within 0.2 ps, and on the extracted
layout the flow's timer reads the same +4.4 ps as sign-off (run r29), so
the gap is the global routes' estimate of those paths, about 7.6 ps
against about 1 ps on the register hops. The flow now moves the
``scan_in`` ports' minimum input delay 10 ps earlier during repair
(``SCAN_IN_HOLD_MARGIN`` in ``flow/config_mbist.mk``), so that the chain
heads are repaired to 22 ps on the global routes.

Estimate and goals
------------------

The tables' phase is held by ``halfbeak_mbist_test``, the sustained workload
by ``halfbeak_mbist`` and ``halfbeak_mbist_recovered``, and the mask
workload by ``halfbeak_mbist_mask``.

=========================================  ===================  =======================
Limit or goal                              Bound                Estimate
=========================================  ===================  =======================
Power over the tables' phase, charged      at most 68.0 mW      53 to 57 mW
Drop over the tables' phase, each rail     within 1.2%          below 1.06% / 0.91%
Macro energy in the window                 at least 110,000 pJ  about 120,000 pJ
Window's share of the whole test           at most 1.0          0.45
Whole test (cycles)                        at least 5,120       11,267
Power, sustained workload, charged         at most 68.0 mW      67.5 to 67.8 mW
Power, mask workload, charged              at most 60.0 mW      about 51.4 mW
Macros, mask workload, charged             at most 40.0 mW      38.6 mW
Drop, sustained workload, each rail        within 1.2%          about 1.06% / 0.91%
Leakage at TT, macros included             at most 1.298 mW     about 1.296 mW
Tile overhead                              at most 29 cycles    24 cycles
Die area (um2)                             22,353 to 22,354     22,354, frozen
=========================================  ===================  =======================

The drop over the tables' phase should stay below the sustained workload's,
since the tables draw about what they draw there and the lanes are quiet.

Figures
-------

Run r30 signed off the closed and recovered layouts on the sustained
workload and the recovered one on the mask workload and on the memory
test; the buffers' phase and the whole test are the power check's alone
(``make mbist-phase-power``), and the worst hold in ``func``, the hold
buffers, the Vt mix and the clock insertion delay come from the project's
own checks. Release 1.5's figures are run r27's.

======================================  ========================  ==========================
Figure (TT unless named)                Release 1.5               Release 1.6
======================================  ========================  ==========================
Power, tables' phase (charged)                                    52.87 mW
Power, buffers' phase (charged)                                   29.02 mW
Power, whole test (charged)                                       39.86 mW
Macro energy in the window                                        111,848 pJ
Power, sustained workload (charged)     67.29 mW                  67.52 mW
Power, mask workload (charged)          51.09 mW                  51.26 mW
Macros of it (charged)                  38.63 mW                  38.65 mW
Test time                                                         11,267 cycles, 10.0 us
Cell area                               5,028.6 um2               5,314.6 um2
Placed cells besides taps and fill      29,182                    31,354
Utilization, placed                     54.7%                     56.6%
Setup at SS, closed / handed off        +95.6 / +10.3 ps          +104.4 / +10.5 ps
Hold, closed / handed off               +4.3 / +4.4 ps            +11.3 / +12.2 ps
Hold buffers (scan, functional, both)   523 (163, 360, 0)         414 (173, 238, 3)
Leakage, macros included                1.2953 mW                 1.2954 mW
Vt mix, SLVT / RVT                      0.3% / 97.2%              0.2% / 97.6%
Drop ``VDD`` / ``VSS``, sustained       1.06% / 0.91%             0.99% / 1.08%
Drop ``VDD`` / ``VSS``, mask            0.85% / 0.83%             0.78% / 0.79%
Drop ``VDD`` / ``VSS``, tables' phase                             0.97% / 1.03%
Clock insertion delay at SS, mean       245.1 ps, macros 194.1    255.5 ps, macros 199.2
======================================  ========================  ==========================

Power by phase (run r31 and ``make mbist-phase-power``, TT, charged), by
group:

======================  ============  ============  ============
Group (mW)              Tables'       Buffers'      Whole test
                        phase         phase
======================  ============  ============  ============
Macros, charged         46.11         26.45         35.38
Sequential cells        3.02       1.17          2.02
Combinational cells     1.99      0.48          1.16
Clock tree              1.76       0.92          1.31
In all                  52.87         29.02         39.86
======================  ============  ============  ============

In the tables' phase each table macro is clocked in every cycle and draws
3.20 to 3.29 mW in its model, the edge buffers 0.13 mW of leakage. In the
buffers' phase each edge buffer is clocked in 83.6% of the cycles and
draws 2.71 mW, the tables 0.13 mW.

Reset synchronizers' mend (release 1.7)
=======================================

A reset pulse with no clock edge inside it reached the clocked pair only as
the asynchronous pair released, so the port copy rose one cycle before the
registers behind the handshakes were reset. The port copy is now the AND
of both pairs' outputs (Clocks, resets and modes), in all three
synchronizers, and both handed-over engines are laid out anew from the
mended source.

Four-lane engine
----------------

``halfbeak_mbist`` keeps release 1.6's source, floorplan, flow and margins,
with one addition after the clock tree. A row that ends at a macro's halo
stops 0.3 um short of the M5 strap pair there, so the last 5 um or so of
its rails reach the grid from one side only. The first layout put a leaf
buffer of the ``clk`` tree on such a stub beside lane 0's odd table, and
the static drop read 1.37% against the limit of 1.2% (run r33). The flow
now moves every clock buffer on a stub inside the row's last strap before
legalization (113 of them), and the drop came back to 0.87%.

Three-lane engine
-----------------

Release 1.4's layout could not take the mend in metal only. Its path from
``rst_n`` to ``pix_tvalid`` had no time left for a gate, and the clocked
copy's flop sits 114 um west of the pixel port's gate, farther than the
spare islands can carry it within the port's 445 ps output budget (run
r33). ``halfbeak_l3`` is therefore laid out anew in the derivative's
outline and floorplan, from the derivative's source with the clamp count's
and the mend's patches, and the clamp count's logic is synthesized and
placed with the rest. The spare islands come back with every spare free,
and the abstract equals release 1.4's.

Figures
-------

Both engines signed off in run r34, TT unless named:

=====================================  ========================  ========================
Figure                                 Four-lane, release 1.7    Three-lane, release 1.7
=====================================  ========================  ========================
Setup at SS, closed / handed off       +50.4 / +10.2 ps          +46.8 / +10.5 ps
Hold, handed off                       +11.1 ps                  +12.5 ps
Power, sustained workload              67.73 mW (limit 68.0)     52.71 mW
Drop, sustained, worst rail            0.87%                     1.10%
Leakage, macros included               1.2958 mW                 1.0359 mW
Placed cells                           31,963                    25,111
=====================================  ========================  ========================

On the memory test the four-lane engine draws 53.01 mW over the tables'
phase with 111,933 pJ of macro energy in the window, and on the mask
workload 51.36 mW, of which the macros draw 38.65 mW.
