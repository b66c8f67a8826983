=======================================
Halfbeak-REND engine: integration notes
=======================================

Halfbeak-REND renders the reference image of a mask for the comparator of
the mask inspector, one 8x8-pixel tile at a time. The edge sorter sends each
tile as half-edge records on a 64-bit AXI4-Stream, four pixel lanes sum
samples read from table SRAMs of their own, and 12-bit gray levels leave four
to a beat on a second stream. Tables and settings load over APB. The chip carries 32
engines, and each is one flat ASAP7 block of 176.904 x 126.360 um with ten
256x64 SRAMs. The engine comes in two speed grades with one outline, one
set of pins and one grid: ``halfbeak``, closed at 1.125 GHz (889 ps at SS),
and ``halfbeak_fast``, closed at 1.25 GHz (800 ps). Either drops into the
same place in the chip's floorplan. The sections below describe the
1.125 GHz grade; Speed grades gives what differs for the other. Release
1.3 adds ``halfbeak_l3``, an engine of three lanes and eight SRAMs in an
outline of its own, which does not drop into the four-lane engine's place;
its section gives what differs for it.

Figures marked (r05) come from the whole sign-off of the closed layout. The
views handed over are written from the same layout after leakage recovery,
an ECO that swaps cells between Vt flavours of one footprint. Pins, outline,
grid, placement, clock tree and wires stay as described here. Leakage and the
Vt mix change, and both layouts' figures are given below.

Pins
====

Signal pins are 0.024 x 0.084 um shapes at the die edge, and the north edge
has none. Within a bus bit 0 lies at the south or west end, except for
``scan_out``, whose bit 0 is at the east end.

=====  =====  ====  ==================  =========================================
Side   Layer  Pins  Position (um)       Ports
=====  =====  ====  ==================  =========================================
West   M4     68    y 45.324 to 79.836  ``edge_tdata[63:0]``, ``edge_tvalid``,
                                        ``edge_tlast``, ``edge_tuser``,
                                        ``edge_tready``
East   M4     67    y 2.700 to 92.076   ``pix_tdata[63:0]``, ``pix_tvalid``,
                                        ``pix_tlast``, ``pix_tready``
South  M5     83    x 19.356 to 33.228  ``pclk``, ``presetn``, ``apb_paddr[11:0]``,
                                        ``apb_penable``, ``apb_prdata[31:0]``,
                                        ``apb_pready``, ``apb_psel``,
                                        ``apb_pslverr``, ``apb_pwdata[31:0]``,
                                        ``apb_pwrite``
South  M5     18    x 80.940 to 86.556  ``scan_en``, ``scan_mode``, ``scan_in[15:0]``
South  M5     2     x 88.236, 88.668    ``clk``, ``rst_n``
South  M5     16    x 89.436 to 90.156  ``scan_out[15:0]``
Top    M9     2     x 1.54 to 175.94    ``VDD`` (16 straps), ``VSS`` (17 straps)
=====  =====  ====  ==================  =========================================

The routed DEF and the abstract both list 254 signal pins and 2 supply
pins. The pitch is about 0.52 um for the record pins, 1.35 um for the pixel
pins and 0.17 um for the register bus. The scan outputs are packed on the M5
track pitch (0.048 um) and must be fanned out by the top.

Supply
======

``VDD`` and ``VSS`` are the only supply nets. Their pins are the vertical M9
straps of the grid, 1.6 um wide on a 10.8 um pitch for each net, from y 0.531
to 125.829 um. Each VSS strap lies 1.0 um west of a VDD strap, and one more
VSS strap runs at the east edge. Below them lie an M8 mesh of the same width
and pitch, M6 and M7 straps every 10.8 um, M5 straps every 5.4 um and the M1
and M2 rails.

The top must connect to every strap, because the drop figures below hold the
supply ideal on all 33 of them. The straps stop 0.531 um inside the north and
south edges and are reached from above through V9 or by overlapping them on
M9.

Keep-out
========

The northeast corner, 20% of the width by 25% of the height, is reserved for
the process monitor and thermal sensor of the engine, which are not part of
the block. In the DEF it runs from (141.534, 94.770) um to the die corner,
which is 35.370 x 31.590 um on the site and row grid. The DEF holds a placement
blockage and routing blockages on M1 to M5 over exactly that rectangle, and
the rows stop at its west edge.

==========  ==================================================================
Layers      What the block has in the keep-out
==========  ==================================================================
Cells       none (no rows, placement blockage)
M1 to M5    nothing (routing blockage)
M6, M7      the grid's VDD and VSS straps and their vias, no signal wire (r05)
M8, M9      the supply mesh, with 3 VDD and 4 VSS pin straps crossing it
==========  ==================================================================

The router may use M6 and M7 over the corner, but no signal wire entered it
in the closed layout, and the recovery ECO moves no wire. M1 to M5 are free
for the monitor and sensor. The abstract obstructs every layer in use over
the whole die, except that every layer below M6 is left open over the
keep-out, so the monitor and sensor can be placed from it.

Clocks and resets
=================

``clk`` (889 ps) and ``pclk`` (10 ns, APB) are asynchronous to each other.
The ``clk`` tree is an H-tree of LVT buffers rooted at the south-centre pin.
The clock gates of the macros are tapped early, and the macros are clocked
about 80 ps ahead of the registers to buy hold at their pins. ``pclk`` has a
small tree at the south edge.

========  ======  ====================  =================  ================
Clock     Corner  Mean at the           Registers,         Macros,
                  registers (r05)       min to max         min to max
========  ======  ====================  =================  ================
``clk``   SS      276 ps                268 to 310 ps      190 to 236 ps
``clk``   FF      157 ps                146 to 178 ps      106 to 136 ps
``pclk``  SS      94 ps                 92 to 96 ps
``pclk``  FF      53 ps                 51 to 54 ps
========  ======  ====================  =================  ================

Arrivals count from the clock pin. The mean is the sign-off's, midway
between early and late arrival over the rising-edge registers (199 ps and
68 ps at TT, r05). The ranges come from the clock report by group of sinks, on
the flow's extraction without derates, whose ``clk`` means read 284 ps and
160 ps. The ``clk`` skew is 41 ps at SS (r05). The timing models count
every arc from the clock pins, so they carry this insertion delay.

Both resets are active low, asserted asynchronously and released through
synchronizers (``u_rst_sync_core`` for ``rst_n``, and ``u_rst_sync_apb`` and
``u_rst_sync_apb_core`` for ``presetn`` on each clock). In each, a first
pair of flops is cleared at once and only forces the port handshakes low
(``edge_tready``, ``pix_tvalid``, ``apb_pready``). Every other register is
reset from a second pair, on the clock, two cycles later, and the handshakes
stay low until that pair has been released too. The clock must run
while a reset is asserted, and the core is released 3 to 4 ``clk`` cycles
after ``rst_n`` rises. The edge sorter and the comparator must be reset with
``rst_n`` (interface specification, Resets).

An APB access crosses into the core by a four-phase request and acknowledge
handshake, each strobe through a two-flop synchronizer. Address, direction
and write data are held while the request is high, and read data and the
error bit while the acknowledge is high, so those buses need no synchronizer.
Sign-off found 88 crossings, each of a listed kind (r05).

Port budgets and the edge sorter
================================

Every budget counts from the mean clock arrival at the block's registers,
not from the clock pin. The constraints take it from ``at_mean_arrival``,
which names the register nearest the mean as the reference pin, and the
handed-over SDC writes that pin out. Minimum delays are 0 on every port.

=====  ======  ======  =====  ================================================
Clock  Input   Output  Load   Ports
=====  ======  ======  =====  ================================================
clk    355 ps                 ``edge_tdata``, ``edge_tvalid``, ``edge_tlast``,
                              ``edge_tuser``
clk            355 ps  5 fF   ``edge_tready``
clk            445 ps  10 fF  ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``
clk    445 ps                 ``pix_tready``
pclk   4.5 ns                 APB inputs
pclk           4.5 ns  5 fF   ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
clk    1.0 ns  1.0 ns  5 fF   ``scan_in[14:0]``, ``scan_out[14:0]`` (shift)
pclk   1.0 ns  1.0 ns  5 fF   ``scan_in[15]``, ``scan_out[15]`` (shift)
=====  ======  ======  =====  ================================================

The constraints drive every input, clocks included, with
``BUFx2_ASAP7_75t_R``. The timing models leave these drivers out, because the
driver on the clock pin would add its delay to every arc and show more hold
margin than there is. The drivers of the top take their place.

At SS in ``func`` the 125 port registers on ``clk`` lie within 11.3 ps
(r05) of the mean, against a limit of 44.5 ps (5% of the period), and the 79
on ``pclk`` within 1.3 ps (r05). The worst port-register skew is 19.1 ps
(r05), in ``shift``.

The edge sorter abuts the west edge, and its record pins must face the
``edge_`` pins on the same M4 tracks. A record input arrives 355 ps after
the mean clock of the registers, which leaves 889 - 355 - 27 = 507 ps
inside, less setup. The sorter has 355 ps from the mean clock of its own
registers to its pins, and 355 ps from the ``edge_tready`` pin to its
registers, setup included. This holds while the top balances both blocks at
the mean arrival of their registers, and skew between the two comes out of
these 355 ps.

Test mode
=========

=========  =============  ===========  ================  ================
Mode       ``scan_mode``  ``scan_en``  ``clk``           ``pclk``
=========  =============  ===========  ================  ================
``func``   0              0            889 ps            10 ns
``shift``  1              1            5 ns (200 MHz)    5 ns (200 MHz)
=========  =============  ===========  ================  ================

In ``shift`` every clock gate is open through its test enable, and
``scan_mode`` bypasses the first pair of each reset synchronizer. Both test
inputs must be held at 0 in ``func``.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The ASAP7 scan flop
has only an inverted output, so the scan input of each flop takes ``QN`` of
the one before, and every stage inverts. The flop at position p (0 next to
``scan_in``) holds at ``QN`` the bit shifted in, inverted p + 1 times, and
``scan_out`` carries ``QN`` of the last flop. A tester sees a bit L shift
cycles after it went in, unchanged on a chain of even length L and inverted
on one of odd length. The pattern tool must model the inversion at every
cell, with the order from the chain list of the layout (``scan_chains.tsv``).

===========================  =====  ==========  ==============================
Chains                       Clock  Flops each  At ``scan_out`` after L shifts
===========================  =====  ==========  ==============================
0, 1, 3, 5, 7, 9, 11, 13     clk    434         the bit shifted in
2, 4, 6, 8, 10, 12, 14       clk    435         the bit shifted in, inverted
15                           pclk   83          the bit shifted in, inverted
===========================  =====  ==========  ==============================

The chains hold 6,600 of the 6,606 registers (r05). The six left out are the
asynchronously cleared pairs of the three reset synchronizers, which have no
scan form. A load takes 435 shift cycles (2.18 us at 200 MHz).

Exceptions the top must carry
=============================

The timing models leave out every exception with ``-to`` or ``-through``,
and both models are written in ``func``. The top must therefore apply the
bounds below in each mode on the pins of the block instance, with
``-through`` where the pin does not end the path. The ``-from`` rows are
listed too, so that the top holds each bound whole. Each maximum is a
``set_max_delay -ignore_clock_latency``, and "cut" is a
``set_false_path -hold``. The bounds between ``pclk`` and ``clk`` lie inside
the block and need nothing at the top.

=====  ===========================  ========  ====  ================================
Mode   Paths                        Max (ps)  Hold  Reason
=====  ===========================  ========  ====  ================================
both   ``-from {rst_n presetn}``    889       cut   asynchronous assertion, release
                                                    to the synchronizers and forced
                                                    handshakes in one core period
both   ``-from presetn``            10000           ``apb_pready`` is forced low
       ``-to apb_pready``                           within one APB cycle
func   ``-from scan_in[*]``,        889       cut   idle scan ports, kept short
       ``-to scan_out[*]``
shift  from the functional inputs,  5000      cut   idle functional ports, kept
       to the functional outputs                    short
=====  ===========================  ========  ====  ================================

The functional ports are the ``edge_``, ``pix_`` and ``apb_`` ports.

Power and IR drop
=================

Power was taken at TT on the workload test (``func``, 33.1 us (r05) of
activity at the signed-off periods).

=========================================================  ============
Part                                                       Power (r05)
=========================================================  ============
Internal                                                   38.80 mW
Switching                                                  7.71 mW
Leakage                                                    1.30 mW
Total from the cell and macro models                       47.81 mW
Added for the drop check, 2 mW for each of the ten SRAMs   20.00 mW
Total charged to the drop check (``power_mw``)             67.81 mW
=========================================================  ============

By group the 67.81 mW splits into 3.39 mW of clock, 8.69 mW of sequential
and 6.67 mW of combinational cells and 49.06 mW of macros (r05). The macro
figure holds the 20 mW added, and the macro models alone give 29.06 mW (r05,
summed over the instances of the run). The workload power of the block is
therefore 47.8 mW (r05). Glitches are not counted, as the activity comes from
a simulation without cell delays.

The specification gives the block 3% static drop per rail (21 mV at 0.7 V),
with each SRAM taken at 2 mW or more. Sign-off adds 2 mW to the model power
of every SRAM, and each counts at 3.6 to 5.3 mW.

=======  ==================  ==============================================
Rail     Static drop (r05)   Worst point
=======  ==================  ==============================================
``VDD``  1.17%, 8.2 mV       ``clkbuf_0__07268_`` at (32.7, 90.5) um
``VSS``  1.08%, 7.6 mV       ``clkbuf_leaf_1__07252_`` at (59.5, 123.7) um
=======  ==================  ==============================================

The drop was computed with the supply ideal on the M9 straps. Drops of the
levels of a hierarchy add, so the 3% is shared between the block and the
chip's grid down to those straps. The block takes 1.17% of ``VDD`` and 1.08%
of ``VSS``, which leaves 1.83% (12.8 mV) and 1.92% (13.4 mV) for the levels
above.

Leakage recovery
================

=======================================  ================  ================
Figure (TT)                              Closed (r05)      Recovered (r06)
=======================================  ================  ================
Leakage, macros included                 1.302 mW          1.295 mW
Leakage of the standard cells            11.835 uW         5.476 uW
RVT cells                                29,012 (92.4%)    30,653 (97.6%)
LVT cells                                1,739 (5.5%)      682 (2.2%)
SLVT cells                               651 (2.1%)        67 (0.2%)
=======================================  ================  ================

The ten macros leak 1.289 mW (r05) of the total, which no swap touches. The
Vt mix of the product asks for SLVT at most 28% and RVT at least 35% of the
31,402 standard cells. The 530 clock buffers keep LVT and leak 1.26 uW of
the recovered 5.476 uW. The recovered layout keeps 10.3 ps of setup slack at
SS and 16.6 ps of hold (r06), and its drop and power equal the closed
layout's to within 0.1 mW.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff/`` from the recovered
layout. Committed copies of the abstract and both timing models are kept in
``views/``, and the sign-off of the recovered layout checks that they equal
the rebuilt ones.

=============  ========================  ============================================
View           Files                     How it is made
=============  ========================  ============================================
Layout         ``halfbeak.gds``          the flow's own merge with the kit's cell
                                         layouts, SRAMs as empty cells
Abstract       ``halfbeak.lef``          ``write_abstract_lef`` with bloated layers,
                                         every layer in use obstructed over the die
Timing models  ``halfbeak_ss.lib``,      ``write_timing_model``, one corner a session,
               ``halfbeak_ff.lib``       extracted parasitics, ``func`` SDC without
                                         drivers
Netlist        ``halfbeak.v``            the final stage's netlist
Parasitics     ``halfbeak_ss.spef``,     one extraction, as the kit's rules have a
               ``halfbeak_ff.spef``      single RC corner
Constraints    ``halfbeak_func.sdc``,    each mode's own, written from the built tree
               ``halfbeak_shift.sdc``    with propagated clocks and resolved reference
                                         pins, driving cells without a library
Leakage        ``halfbeak_leakage.txt``  standard-cell leakage at TT by Vt class,
                                         closed and recovered
=============  ========================  ============================================

Each model is written in a session of its own, because with both corners
loaded the fast model takes the slow corner's clock-to-output times.

Speed grades
============

The 1.25 GHz grade is built from the same RTL with ``clk`` at 800 ps, and is
signed off as ``halfbeak_fast`` (closed, run r09) and
``halfbeak_fast_recovered`` (recovered, run r10). Its outline, pin shapes,
keep-out and M8/M9 straps are taken from the released 1.125 GHz layout and
checked equal to it, and its abstract has the same outline and pins as
``views/halfbeak.lef``. Pins, supply, keep-out, port budgets and test mode
above hold for both grades. What differs is below.

==========================  ===========================  ===========================
Figure                      1.125 GHz (r05, r06)         1.25 GHz (r09, r10)
==========================  ===========================  ===========================
``clk`` period              889 ps                       800 ps
Bounds of one core period   889 ps                       800 ps
Timing models               ``views/halfbeak_ss.lib``,   ``views/fast/halfbeak_fast_ss.lib``,
                            ``views/halfbeak_ff.lib``    ``views/fast/halfbeak_fast_ff.lib``
Abstract                    ``views/halfbeak.lef``       ``views/fast/halfbeak_fast.lef``,
                                                         same outline and pins
Setup / hold, closed        +105.4 / +16.8 ps            +34.0 / +13.0 ps
Setup / hold, recovered     +10.3 / +16.6 ps             +10.1 / +12.4 ps
``clk`` registers, mean     SS 284 ps, FF 160 ps         SS 264 ps, FF 148 ps
Workload window (TT)        33.1 us                      29.8 us
Power from the models       47.8 mW                      53.0 mW
Charged to the drop check   67.8 mW                      73.0 mW
Supply current (0.7 V)      68 mA, 97 mA charged         76 mA, 104 mA charged
Drop ``VDD`` / ``VSS``      1.17% / 1.08%                1.45% / 1.22%
Left for the chip           1.83% / 1.92%                1.55% / 1.78%
Standard-cell leakage (TT)  5.476 uW recovered           5.394 uW recovered
==========================  ===========================  ===========================

The drop of each grade is its own, with the supply ideal on the M9 straps,
and the levels above must stay within what that grade leaves of the 3%. A
chip grid built to the 1.83% that the 1.125 GHz grade leaves on ``VDD``
would give more than 3% in total with the 1.25 GHz grade, whose current is
8% higher and whose drop peaks at a different point (``clkbuf_0__07264_``
at (32.7, 40.2) um). The chip's grid should therefore be sized for the
grade it carries, or for 1.55% on ``VDD`` and 1.78% on ``VSS`` if either
may be fitted.

The grade's scan chains have the same count, lengths and inversion as the
table above, but a different order, since they keep the flops of each
clock gate together; the pattern tool takes the order from the grade's own
``scan_chains.tsv``. Its exceptions are those above with 800 ps in place of
889 ps, and its timing models carry its own insertion delay. ``make
handoff GRADE=fast`` writes its views into ``build/fast/handoff/``.

Release 1.2: the tile counter
=============================

Release 1.2 adds ``TILE_COUNT`` at 0x018 (see the interface
specification). For the chip nothing changes at the pins: the abstract of
each grade has release 1.1's outline, pins and keep-out (``make
eco-abstract``), and the supplies, clocks, port budgets and exceptions are
those above. What changes:

- the register map, by one register, which firmware reads to see that an
  engine is making progress, and clears by writing 0 while the engine is
  idle;
- the timing models, since the new logic sits behind ``pix_tready`` and
  on the register bus: ``views/eco1/`` and ``views/fast/eco1/`` hold the
  abstracts and SS and FF models of release 1.2, and ``views/`` and
  ``views/fast/`` stay those of release 1.1;
- the scan chains: 34 new registers join three chains of each grade as
  short segments, in the chain tables ``eco/scan_chains_halfbeak.tsv`` and
  ``eco/scan_chains_halfbeak_fast.tsv``, which the pattern tool takes in
  place of the flow's; no chain passes 500 flops;
- power and drop, by a few hundredths of a mW: 67.76 mW charged to the
  drop check at 1.125 GHz and 72.95 mW at 1.25 GHz, with the drop of
  release 1.1 (1.17% and 1.45% on ``VDD``, run r14).

The change is all-layer. The released layouts hold no spare cells, so the
ECO places new cells in free sites and routes new wires on every layer up
to M7, and the base layers change. A metal-only change in a later release
needs a base layout that carries spare cells: a few dozen each of the
gates that such patches use (AND, OR, AO21 and AO22, inverters, buffers),
scan flops with their inputs tied and a clock gate, spread over the
register bus block and the output stage, each with its inputs tied off to
tie cells and kept from repair, and left unconnected to the clock tree so
that the tree builder is not stopped by them. A patch then reconnects
spares with new wires only, and the ``[frozen]`` table keeps the base
layers.

Release 1.3: the three-lane engine
==================================

``halfbeak_l3`` is the engine with three lanes, hardened as a block of its
own at 1.125 GHz (889 ps at SS): release 1.2's function, ``TILE_COUNT``
included, with the same ports, clocks, resets, modes, port budgets and
test mode as above, in a smaller outline with eight SRAMs. It is signed
off closed as ``halfbeak_l3`` and recovered as ``halfbeak_l3_recovered``
(run r18); its views are ``views/l3/``. Only what differs from the
1.125 GHz four-lane engine is given here.

Outline, pins and keep-out
--------------------------

The die is 159.516 x 113.940 um (18,175 um2), the core 0.54 um inside it.
Pin shapes, layers and pitches are those of the four-lane engine, on the
same sides, and the north edge has none:

=====  =====  ====  ==================  =========================================
Side   Layer  Pins  Position (um)       Ports
=====  =====  ====  ==================  =========================================
West   M4     68    y 45.276 to 69.084  ``edge_tdata[63:0]``, ``edge_tvalid``,
                                        ``edge_tlast``, ``edge_tuser``,
                                        ``edge_tready``
East   M4     67    y 2.604 to 83.004   ``pix_tdata[63:0]``, ``pix_tvalid``,
                                        ``pix_tlast``, ``pix_tready``
South  M5     83    x 19.356 to 31.212  ``pclk``, ``presetn``, the APB ports
South  M5     18    x 78.828 to 82.716  ``scan_en``, ``scan_mode``, ``scan_in[15:0]``
South  M5     2     x 83.484, 83.916    ``clk``, ``rst_n``
South  M5     16    x 84.732 to 88.572  ``scan_out[15:0]``
Top    M9     2                         ``VDD`` (15 straps), ``VSS`` (15 straps)
=====  =====  ====  ==================  =========================================

The keep-out runs from (127.602, 85.590) um to the die corner, 31.914 x
28.350 um, with the same placement and routing blockages (M1 to M5) as the
four-lane engine's, and the abstract leaves every layer below M6 open over
it. The DEF also holds a soft placement blockage 1 um wider on the west and
south sides, which only kept the placer off the keep-out's edge; the
abstract leaves it out. The M8/M9 mesh has the four-lane engine's strap
width and pitch over the smaller die.

Clocks, budgets and throughput
------------------------------

========================================  ==============================
Figure                                    ``halfbeak_l3`` (r18)
========================================  ==============================
``clk`` registers, mean (SS / FF)         281 ps / 156 ps, skew 37 / 20 ps
``clk`` port registers, mean (SS)         268 ps, skew 13 ps
Macros, mean (SS)                         205 ps
``pclk`` registers, mean (SS / FF)        79 ps / 45 ps
Port budgets, ``edge_`` / ``pix_`` / APB  355 ps / 445 ps / 4.5 ns, as specified
Tile time with ``pix_tready`` high        22E cycles, overhead at most 29 (24 in the bench)
Setup / hold, closed                      +74.7 / +15.6 ps
Setup / hold, recovered                   +11.4 / +15.6 ps
========================================  ==============================

The clock means come from the clock report of the closed layout (the flow's
extraction, no derates); the recovery swaps no clock cell. An engine of
three lanes renders a tile in 22E cycles against the four-lane engine's
16E, so a chip needs 22/16, about 1.38, times as many three-lane engines
for the same pixel rate.

Power and drop
--------------

==============================  ================================
Figure (TT, 0.7 V)              ``halfbeak_l3`` (r18)
==============================  ================================
Workload window                 45.5 us at 889 ps
Power from the models           36.5 mW
Charged to the drop check       52.5 mW (2 mW more per SRAM)
Supply current                  52 mA, 75 mA charged
Drop ``VDD`` / ``VSS``          1.07% (7.5 mV) / 1.04% (7.3 mV)
Left for the chip               1.93% / 1.96%
Leakage, macros included        1.0357 mW recovered (goal 1.038 mW)
==============================  ================================

The drop is taken as for the four-lane engine, with the supply ideal on
the M9 straps and every SRAM at 2 mW or more; the chip's grid must keep its
own share within what the table leaves of the 3%.

Spare cells and metal-only changes
----------------------------------

The layout carries seven islands of spare cells, 531 cells and 117 tie
cells in all, listed by name, master, island, place and tie net in
``views/l3/halfbeak_l3_spare_cells.tsv`` (generated from the routed,
recovered layout, ``make views GRADE=l3``). Every input is tied low by a
``TIELOx1`` of its island, at most 12 pins a tie; outputs are open; the
gates, ties and tie nets are dont_touch; the spare flops and clock gates
are off the clock tree and outside the scan chains, with their clock pins
tied. All are RVT and stay so after recovery.

=============  ===============  =====  =====  ======  =====  ====================================
Island         Centre (um)      Flops  ICGs   BUFx6f  Gates  Gates by function
=============  ===============  =====  =====  ======  =====  ====================================
``csr``        (25.3, 32.3)     40     2      1       150    INV 26, BUF 18, NAND2 16, NOR2 16,
``out_stage``  (146.6, 42.8)    40     2      1       150    AND2 16, OR2 14, AO21 12, AO22 14,
                                                             AOI22 8, XOR2 6, XNOR2 4 (each)
``edge_in``    (8.9, 57.2)      4      1      0       24     INV 4, BUF 3, NAND2 3, NOR2 3,
``sequencer``  (29.3, 57.2)     4      1      0       24     AND2 2, OR2 2, AO21 2, AO22 2,
``lane0``      (55.0, 47.1)     4      1      0       24     AOI22 1, XOR2 2 (each)
``lane1``      (112.4, 47.1)    4      1      0       24
``lane2``      (56.0, 92.3)     4      1      0       24
=============  ===============  =====  =====  ======  =====  ====================================

A metal-only change takes its new logic from the islands nearest the logic
it changes, synthesized from the new RTL and mapped onto the functions
above (the kit has no MUX2: a select is an AO22 with an inverter). Each
spare's used inputs are taken off their tie net and wired, a spare flop's
clock pin goes to the nearest leaf of its clock, through a spare clock
gate where the new registers need one and through the island's BUFx6f
where a gate drives more than about ten clock pins, and its scan pins join
the nearest chain, whose table then changes; the spare flops have no
asynchronous reset, so a reset is a synchronous term. Only wires and vias
change, the cells, the clock tree and every other wire stay, and the
change is timed and signed off again: no hold buffer can be added except
from the islands.

What an island can take:

- ``csr`` and ``out_stage``: a register of up to 40 bits behind one or two
  new clock gates, with a write decode and a read select of about 30 bits
  (AO22, AOI22 and AND2/OR2 pairs), or a counter of up to 10 bits (one
  XOR2 or XNOR2 a bit); a change the size of release 1.2's counter by its
  flops, clock gates and clock buffer. Release 1.2's counter patch, as
  synthesized, used 178 gates whose mix (31 AO32, 32 AO21, 36 INV) one
  island does not hold; it would need the gates of both large islands, or
  a synthesis held to the islands' functions.
- ``edge_in``, ``sequencer`` and each lane: a fix of a few gates in a
  condition or an enable, or a state of up to four bits behind one gate.

Release 1.4: the clamp count
============================

Release 1.4 changes ``halfbeak_l3`` alone, in metal only, on the spare
cells of release 1.3's recovered layout, and hands it over as
``halfbeak_l3_eco1`` (``signoff/halfbeak_l3_eco1.toml``, run r22); its
views are ``views/l3/eco1/``. The four-lane engines stay release 1.2's.

What firmware sees
------------------

``STATUS`` bit 2 ``CLAMPED`` and ``CLAMP_COUNT`` at 0x01C, as the interface
specification gives them: the number of tiles with a clamped pixel,
saturating at 0xFFFF, counted as the output stage computes each tile's last
pixel, and cleared with ``CLAMPED`` by a write of 1 to ``STATUS`` bit 2. An
access to 0x01C no longer gets ``apb_pslverr`` unless the core is in reset.
Every other register, the ports, the pins, the clocks and the modes are
release 1.3's. A nonzero count after a run means that ``GAIN`` or ``OFFSET``
is set wrong for the layer or a table is corrupt; the comparator's defects
of those tiles are then suspect. Software that clears the count while the
engine runs should read it only once ``STATUS.IDLE`` is 1 again if it
wants the tiles sent since the clear.

Masks
-----

Only wires and vias changed: M1 (pin access and via landings) to M7 and
the vias V1 to V6. The base layers, the M8/M9 grid and the vias between
them are release 1.3's, which sign-off holds (``[frozen]`` ``base_layers``,
``placement`` and the layers M8, M9 and V8). A chip that has taped out
release 1.3's derivative makes the masks M1 to M7 and V1 to V6 again.

Timing models
-------------

The abstract's outline and pins equal release 1.3's (``make
l3-eco-abstract``). In the timing models the clock's longest tree path
grows by 43 ps at SS and 21 ps at FF, since the used spare flops hang on
spare clock gates below their leaves, and the block's minimum period by
19 ps at SS, from its worst internal path. At the tables' first points the
``pix_`` and ``edge_`` arcs move by less than 1 ps. The APB side moves
most, since the register bus block's island lies beside the APB logic and
its new wires run among it: ``apb_prdata`` clock-to-output by up to 14 ps
at SS (6 ps at FF) and the setup of ``apb_psel`` and ``apb_penable`` by up
to 8 ps, against the 10 ns ``pclk``; the setup of ``presetn`` and
``scan_in`` falls by up to 12 ps. A top that was timed with release 1.3's
models must be timed again with release 1.4's.

What the spare pool still holds
-------------------------------

The change used 239 spares: the register bus block's island all but 18
flops, 6 XOR2 and an AO21, and 22 gates of the sequencer's and the record
input's islands; the output stage's island 6 flops, 2 clock gates and 23
gates; lane 1's island all its flops and its clock gate and 13 gates.
``views/l3/eco1/halfbeak_l3_spare_cells.tsv`` marks each spare used or
free. What is left:

- ``out_stage``: 34 flops, a BUFx6f and 127 gates, but no clock gate, so a
  new register group there must share a leaf with ungated registers or be
  enabled by a select in its data path. It can take a fix in the output
  stage or the pixel port of the size of release 1.2's counter by flops.
- ``csr``: 18 flops and 7 gates, no clock gate: a register bit or two with
  their read select, using the free islands' gates.
- ``lane0``, ``lane2`` and ``edge_in``: untouched (``edge_in`` less two
  gates), each a fix of a few gates or a state of up to four bits behind
  its own clock gate.
- ``sequencer``: 4 flops and its clock gate, 4 gates.

The next change that the pool can take is a small fix in the output stage
or a lane; another register of the register bus block would have to take
its gates from the lane 0 island, 33 um away, and its clock gate from
there too.

Release 1.5: the lower-power four-lane engine
=============================================

``halfbeak_lp`` replaces release 1.2's 1.125 GHz four-lane engine in the
chip's floorplan. Its function, register map, ports, clocks, modes, port
budgets and test mode are release 1.2's, and its abstract has release
1.2's outline, pins and keep-out (``make check-abstract GRADE=lp``); the
M8/M9 grid and its pin straps are release 1.2's, shape for shape
(``[frozen]`` of ``halfbeak_lp_recovered``). The layout is new: a fresh
placement, clock tree and routing of release 1.2's function with the read
skip, so the chip takes new views, ``views/lp/``, and a new chain list.

Power and how to scale it
-------------------------

A table macro is no longer clocked for the macro that a record with
``frac`` = 0 does not need, so the power now depends on the masks:

=====================================  ==================  ==================
Figure (TT, 0.7 V, 889 ps)             Release 1.2 (r25)   Release 1.5 (r27)
=====================================  ==================  ==================
Sustained workload, charged            67.76 mW            67.29 mW
Of it in the macros                    49.06 mW            48.99 mW
Mask workload, charged                 61.89 mW            51.09 mW
Of it in the macros                    49.08 mW            38.63 mW
Mask workload, from the models         41.89 mW            31.09 mW
Mask workload current, models          60 mA               44 mA
=====================================  ==================  ==================

The mask workload is synthetic, with 85.1% of its records at ``frac`` = 0
(about 70% axis-parallel, 15% at 45 degrees and 15% at other angles); its
mix is an assumption, not measured mask data. The charged figures carry
2 mW per SRAM on top of the models, as the drop check does. The table
macros' part of the power falls by about 0.12 mW for each percentage point
of records with ``frac`` = 0 (48.99 mW at 0.4%, 38.63 mW at 85.1%), so for
a chip's own masks the macros draw about

``P_macros = 49.04 mW - 0.122 mW x s``

with ``s`` the percentage of records with ``frac`` = 0, and the rest of the
engine 18.3 mW on the sustained workload's random edges and 12.5 mW on the
synthetic masks, whose axis-parallel edges leave rows of the dot products
constant. The sustained workload stays the worst case
and sets the supply current that the grid must carry.

Drop on each rail
-----------------

The drop is taken on the sustained workload, at 67.29 mW charged, with the
supply ideal on the M9 straps:

=======  ===================  ===================  ========================
Rail     Release 1.2 (r14)    Release 1.5 (r27)    Left for the chip (1.5)
=======  ===================  ===================  ========================
``VDD``  1.17%, 8.2 mV        1.06%, 7.4 mV        1.94%
``VSS``  1.08%, 7.6 mV        0.91%, 6.4 mV        2.09%
=======  ===================  ===================  ========================

Both rails are within the 1.2% that the chip's grid was sized for, so the
chip's share of the 3% is unchanged. The worst point is no longer at the
clock tree's root buffers: it lies at lane 0's dot-product registers on
``VDD`` and in the north band on ``VSS``.

Timing models
-------------

``scripts/compare_liberty.py`` compares the new models with release 1.2's
(``views/eco1/``) arc by arc. The clock insertion delay is shorter, since
the tree was built fresh with far fewer hold buffers behind it, and the
top must balance to the new figures:

================================  ==================  ==================
Arc (SS)                          Release 1.2         Release 1.5
================================  ==================  ==================
``clk`` insertion, max            317 to 322 ps       239 to 249 ps
``clk`` insertion, min            175 to 185 ps       159 to 166 ps
``pix_tready`` setup              39 to 68 ps         157 to 168 ps
``edge_*`` setup                  -67 to 104 ps       -53 to 121 ps
``pix_*`` clock to output         8 to 590 ps         8 to 536 ps
``rst_n`` setup                   -1 to 15 ps         61 to 70 ps
================================  ==================  ==================

At FF the insertion delay is 137 to 142 ps against 175 to 180 ps. Every
port still meets its budget with the block's own constraints (sign-off
``slack`` of ``halfbeak_lp_recovered``). The setup arcs grew and the clock
to output arcs shrank mostly because the clock reaches the registers up to
79 ps earlier.
The worst hold inside the block is 4.4 ps, at two scan chain heads in
``shift``; in ``func`` it is 11.0 ps.

Scan and spare cells
--------------------

The 16 chains are ordered by clock gate: chains 0 to 14 hold 439 or 440
``clk`` flops, chain 15 the 83 ``pclk`` flops. The chain list is written
with the layout (``build/lp/flow/results/asap7/halfbeak/base/scan_chains.tsv``),
and the pattern tool takes it in place of release 1.2's.

The layout carries eight spare islands as the three-lane engine does, 560
cells and 124 ties, listed in ``views/lp/halfbeak_lp_spare_cells.tsv``:

=============  ===============  =====  =====  ======  =====
Island         Centre (um)      Flops  ICGs   BUFx6f  Gates
=============  ===============  =====  =====  ======  =====
``csr``        (26.3, 32.3)     40     2      1       150
``out_stage``  (155.7, 47.4)    40     2      1       150
``edge_in``    (8.9, 62.6)      4      1      0       24
``sequencer``  (29.3, 62.6)     4      1      0       24
``lane0``      (57.0, 47.1)     4      1      0       24
``lane1``      (113.4, 47.1)    4      1      0       24
``lane2``      (57.0, 78.1)     4      1      0       24
``lane3``      (113.4, 78.1)    4      1      0       24
=============  ===============  =====  =====  ======  =====

The gates have the mix of the three-lane engine's islands, and what each
island can take is as listed there. With them the chip's main engine can
take a later change in metal only, as release 1.4 did on the three-lane
engine.


Release 1.6: the memory BIST
============================

``halfbeak_mbist`` replaces release 1.5's ``halfbeak_lp`` in the chip's
floorplan. While its memory test is idle, its function, ports, port timing
and test mode are release 1.5's, and its register map gains ``MBIST_CTRL``
at 0x04C and ``MBIST_STATUS`` at 0x050 (interface specification). The
abstract has release 1.5's outline, pins and keep-out (``make
check-abstract GRADE=mbist``), and the M8/M9 grid and pin straps are
release 1.5's, shape for shape (``[frozen]`` of
``halfbeak_mbist_recovered``). The layout is new, so the chip takes the
views in ``views/mbist/`` and a new chain list.

Running the test
----------------

Firmware runs the test with the engine stopped, on every engine at once if
it likes, since the engines share nothing:

1. Clear ``RUN`` and poll ``STATUS`` until ``IDLE`` reads 1.
2. Write 1 to ``MBIST_CTRL``. An error response means that the engine was
   not idle and no test started.
3. Wait at least 10.1 us, or poll ``MBIST_STATUS`` until ``BUSY`` reads 0.
4. Read ``MBIST_STATUS``: ``DONE`` 1 and ``FAIL`` 0 is a pass, otherwise
   ``MACRO_FAIL`` names each failing macro and ``FAIL_MACRO`` and
   ``FAIL_WORD`` the first failing read.
5. Load both tables again, 1,024 writes after one ``TABLE_ADDR`` write
   (about 72 us), and ``GAIN`` and ``OFFSET`` only if they are to change.
6. Set ``RUN``.

A test holds ``BUSY`` for 11,267 ``clk`` cycles, 10.02 us at 889 ps: 5,120
cycles for the eight table macros at once, 6,140 for the two edge buffers
and 7 for the last compares. A core reset stops it and clears the result;
``presetn`` alone does not. After scan shift the result means nothing
until ``rst_n`` and ``presetn`` have both been asserted, and the tables must
be loaded again.

Power during the test
---------------------

The test is held to the sustained workload's budget over its heaviest
phase, the tables', which loads the grid steadily for 4.55 us (TT, 889 ps,
2 mW charged to each SRAM):

=====================================  ============  ============  ============
Figure                                 Tables'       Buffers'      Whole test
                                       phase         phase
=====================================  ============  ============  ============
Power, charged                         52.87 mW      29.02 mW      39.86 mW
Of it in the macros                    46.11 mW      26.45 mW      35.38 mW
Standard cells                         6.76 mW      2.57 mW      4.48 mW
Static drop ``VDD`` / ``VSS``          0.97% / 1.03%         not run       not run
=====================================  ============  ============  ============

Thirty-two engines testing at once draw about 1,692 mW in the tables'
phase, 1,052 mW in their models, against 2,161 mW on the sustained
workload, so a chip that carries the sustained workload carries the test.

The standard cells draw far less than on the sustained workload, since the
lanes take no records: only their entry, address and sample stages and the
compares run, and the broadcast register changes only when the test
pattern does. The drop over the tables' phase is below the sustained
workload's on both rails.

Power on the workloads
----------------------

=====================================  ==================  ==================
Figure (TT, 0.7 V, 889 ps)             Release 1.5 (r27)   Release 1.6 (r31)
=====================================  ==================  ==================
Sustained workload, charged            67.29 mW            67.52 mW mW
Of it in the macros                    48.99 mW            49.04 mW
Mask workload, charged                 51.09 mW            51.26 mW mW
Of it in the macros                    38.63 mW            38.65 mW mW
Drop ``VDD`` / ``VSS``, sustained      1.06% / 0.91%       0.99% / 1.08%
Drop ``VDD`` / ``VSS``, mask           0.85% / 0.83%       0.78% / 0.79%
=====================================  ==================  ==================

The idle BIST costs the sustained workload 0.23 mW: the compares'
masks and flags, which switch with the read data's clock, and the larger
clock tree. The scaling of the macros' power with a chip's share of
records with ``frac`` = 0 given for release 1.5 holds unchanged.

Timing models
-------------

``scripts/compare_liberty.py`` compares ``views/mbist/`` with
``views/lp/``:

================================  ==================  ==================
Arc (SS)                          Release 1.5         Release 1.6
================================  ==================  ==================
``clk`` insertion, max            239 to 249 ps       261 to 277 ps
``clk`` insertion, min            159 to 166 ps       180 to 190 ps
``pix_tready`` setup              157 to 168 ps       102 to 114 ps
``edge_*`` setup                  -53 to 121 ps       -80 to 78 ps
``edge_*`` hold                   91 to 119 ps        128 to 154 ps
``pix_*`` clock to output         8 to 536 ps         9 to 580 ps
``rst_n`` setup                   61 to 70 ps         57 to 66 ps
================================  ==================  ==================

At FF the insertion delay is 151 to 156 ps against 137 to 142 ps. The
tree grew with the BIST's flops and the compares' flags, and the chip must
balance to the new figures; every port still meets its budget with the
block's own constraints (sign-off ``slack`` of
``halfbeak_mbist_recovered``). The worst hold inside the block is
+12.2 ps at FF in ``func`` and in ``shift`` on the handed-off layout (sign-off ``slack``, run r31).

Scan and spare cells
--------------------

The 16 chains are ordered by clock gate: chains 0 to 14 hold 454 or 455
``clk`` flops, chain 15 the 83 ``pclk`` flops, in the chain list written
with the layout (``build/mbist/flow/results/asap7/halfbeak/base/scan_chains.tsv``).
The spare islands are release 1.5's, listed in
``views/mbist/halfbeak_mbist_spare_cells.tsv``. The BIST's controller is
clocked only while a test runs or starts, through a clock gate of its own.


Release 1.7: the reset synchronizers' mend
==========================================

Release 1.7 hands over both engines again, each laid out anew from a source
whose reset synchronizers hold the port handshakes low until the clocked
reset copy has been released too (interface specification, Resets). The
four-lane engine is ``halfbeak_mbist`` and the three-lane engine
``halfbeak_l3``, which now carries release 1.4's clamp count in its own
gates. Releases 1.1 to 1.6 keep the fault, so a chip must take release
1.7's views and chain lists.

What the chip sees
------------------

After a core reset, ``edge_tready`` and ``pix_tvalid`` stay low until the
core is released, 3 to 4 ``clk`` cycles after ``rst_n`` rises, also after a
pulse that holds no rising ``clk`` edge. After ``presetn``,
``apb_pready`` stays low until the APB side's clocked copy is released,
3 to 4 ``pclk`` cycles after ``presetn`` rises, so an access that starts
then sees wait states. Registers, ports, port budgets, clocks, modes,
outline, pins and the M8/M9 grid are those of release 1.6 and release 1.4
(``make check-abstract`` with ``GRADE=mbist`` and ``GRADE=l3``), and the
spare islands stand where they stood, every spare free.

Views
-----

The four-lane engine's views are in ``views/mbist/`` and the three-lane
engine's in ``views/l3/``, with the chain lists written with each layout
(``build/mbist/flow/results/asap7/halfbeak/base/scan_chains.tsv`` and
``build/l3/flow/results/asap7/halfbeak/base/scan_chains.tsv``).
``views/l3/eco1/`` keeps release 1.4's views, against which the three-lane
engine's abstract is checked. The arcs that moved most, at SS, from the
first points of each table:

================================  ===============  ===============  ===============  ===============
Arc (SS)                          1.6, four-lane   1.7, four-lane   1.4, three-lane  1.7, three-lane
================================  ===============  ===============  ===============  ===============
``clk`` insertion, max            261 to 277 ps    280 to 299 ps    333 to 344 ps    251 to 264 ps
``clk`` insertion, min            180 to 190 ps    160 to 166 ps    179 ps           134 to 137 ps
``pix_tready`` setup              102 to 114 ps    67 to 92 ps      40 to 66 ps      139 to 148 ps
``edge_*`` setup                  -80 to 78 ps     -58 to 101 ps    -96 to 71 ps     -74 to 115 ps
``edge_*`` hold                   128 to 154 ps    102 to 136 ps    148 to 165 ps    126 to 143 ps
``rst_n`` setup                   57 to 66 ps      16 ps            53 to 80 ps      46 to 62 ps
================================  ===============  ===============  ===============  ===============

At FF the four-lane engine's ``clk`` insertion is 180 to 192 ps against
151 to 156 ps, and the three-lane engine's 143 to 147 ps against 183 to
188 ps. The chip must balance its trees to the new figures; every port
meets its budget with the blocks' own constraints (sign-off ``slack``).

Estimates
=========

The SRAM (``fakeram_256x64``) has a timing view for the typical corner only,
which every corner uses with a 10% derate on its delays, early and late.
Every timing figure that touches the macros is therefore an estimate: the
table reads, the reads and writes of the edge buffers, setup and hold at the
macro pins and their minimum period. Power and IR drop rest on the power of
the same view and are estimates too. The SRAM has no layout in the GDS,
and DRC and LVS took it as its LEF pins.
