=====================================
Halfbeak-REND engine: interface
=====================================

The engine renders the reference image of a mask one 8x8-pixel tile at a time.
The edge sorter sends each tile as a list of signed half-edges on the ``edge_``
stream. For every pixel the engine sums, over the tile's half-edges, an
edge-integral sample looked up by the pixel's perpendicular offset and
along-edge position, interpolated between two angle bins. The output stage
scales each sum to a 12-bit gray level and sends the tile as 16 beats of four
pixels on the ``pix_`` stream. Sample tables, gain and offset are loaded over
APB.

This document gives everything seen at the ports and registers. The Python
reference model in ``model/`` implements the arithmetic below bit for bit, and
the testbench checks the RTL against it.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 889 ps (800 ps in the 1.25 GHz grade)
   * - ``rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low, asserted asynchronously
   * - ``edge_tdata[63:0]``
     - in
     - clk
     - one half-edge record
   * - ``edge_tvalid``
     - in
     - clk
     - AXI4-Stream valid
   * - ``edge_tlast``
     - in
     - clk
     - last beat of a tile
   * - ``edge_tuser``
     - in
     - clk
     - on a beat with ``edge_tlast``: the beat carries no record
   * - ``edge_tready``
     - out
     - clk
     - AXI4-Stream ready
   * - ``pix_tdata[63:0]``
     - out
     - clk
     - four pixels, pixel 4b+i in bits 16i+11:16i, bits 16i+15:16i+12 zero
   * - ``pix_tvalid``
     - out
     - clk
     - AXI4-Stream valid
   * - ``pix_tlast``
     - out
     - clk
     - on the beat that carries pixel 63
   * - ``pix_tready``
     - in
     - clk
     - AXI4-Stream ready
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB3 control
   * - ``apb_paddr[11:0]``
     - in
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - pclk
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - pclk
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - pclk
     - the access failed and had no effect
   * - ``scan_en``
     - in
     - clk, pclk
     - scan shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     -
     - test mode; bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     - clk, pclk
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - clk, pclk
     - scan chain outputs; 0 in the RTL, connected when the chains are stitched

Both streams follow the AXI4-Stream rules: a beat moves in a cycle where valid
and ready are both high, and the source holds data, ``tlast`` and ``tuser``
steady while valid is high and ready is low. Ports that the tables do not name
(``TKEEP``, ``TSTRB``, ``TID``, ``TDEST``) are absent, and every beat is a full
64-bit word.

Half-edge records
=================

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - ``ex``
     - endpoint x, signed Q6.8, in tile pixel units
   * - 27:14
     - ``ey``
     - endpoint y, signed Q6.8
   * - 39:28
     - ``ux``
     - unit direction x, signed Q1.10
   * - 51:40
     - ``uy``
     - unit direction y, signed Q1.10
   * - 59:52
     - ``frac``
     - angle fraction, unsigned, in 1/256 of a bin
   * - 62:60
     - ``bin``
     - angle bin, 0 to 7
   * - 63
     - ``sign``
     - 1 subtracts the term from the sum

A tile is the sequence of beats up to and including the beat with
``edge_tlast`` high. A beat with both ``edge_tlast`` and ``edge_tuser`` high
carries no record, so an empty tile (E = 0) is a single such beat, and a tile
may also end with one after its records. ``edge_tuser`` is ignored on beats
without ``edge_tlast``.

A tile holds at most 256 records. Of a longer tile the first 256 records are
rendered; the rest, up to ``edge_tlast``, are accepted and dropped. Once the
tile's ``edge_tlast`` beat is accepted, it sets ``STATUS.OVERLONG`` and
increments ``OVERLONG_COUNT`` once. Both change 2 ``clk`` cycles after that
beat. A closing beat with ``edge_tuser`` carries no record, so 256 records followed by
one are not over-long.

Rendering
=========

Pixel n (0 to 63) of a tile lies in column n mod 8 and row n div 8, with its
centre at (column + 0.5, row + 0.5) in tile pixel units. For each pixel and
each record the engine forms, with exact integer arithmetic on the raw field
values:

1. ``dx = px - ex`` and ``dy = py - ey``, where ``px = 256*column + 128`` and
   ``py = 256*row + 128`` (Q7.8, 15 bits signed).
2. The perpendicular offset ``d = dy*ux - dx*uy`` and the along-edge position
   ``t = dx*ux + dy*uy`` (Q9.18, 28 bits signed).
3. The indexes ``id = clamp(floor(d / 2^16), -8, 7) + 8`` and
   ``it = clamp(floor(t / 2^16), -8, 7) + 8``. Each covers -2.00 to +1.75
   pixels in quarter-pixel steps and saturates beyond, so an offset of +3
   pixels reads index 15 and never wraps.
4. The samples ``sb = S(bin, id, it)`` and ``sb1 = S((bin + 1) mod 8, id, it)``
   from the tables (signed Q1.14, 16 bits). Bin 7 pairs with bin 0.
5. The interpolated sample ``s = sb + rne((sb1 - sb) * frac / 256)``, where
   ``rne`` rounds to the nearest integer and a tie (a product that is an odd
   multiple of 128) to the even one. ``s`` lies between ``sb`` and ``sb1``
   inclusive, so it fits 16 bits.
6. The term, ``s`` or ``-s`` by ``sign``, is added to a 24-bit two's
   complement sum (Q9.14) that starts at 0 for every pixel and wraps modulo
   2^24.

After the tile's last record the output stage computes, from the sum ``acc``,
the unsigned ``GAIN`` (Q12.4) and the signed ``OFFSET``:

``gray = clamp(floor((acc * GAIN + 2^17) / 2^18) + OFFSET, 0, 4095)``

so the product is rounded half up to a whole gray level before the offset is
added. With ``GAIN = 0x0010`` (1.0) a sum of 1.0 gives gray level 1, and a
gain of 4000.0 maps a fully covered pixel (sum 1.0) to 4000. An empty tile
gives ``clamp(OFFSET, 0, 4095)`` for every pixel. The sum wraps only when
every one of 256 terms is +2.0 (a sample of -2.0 with ``sign`` set), and it
then reads -512.0; the model wraps it the same way.

Sample tables
-------------

Each lane holds a full copy of the tables in two macros of 256 words of 64
bits: the even macro holds bins 0, 2, 4 and 6, the odd macro bins 1, 3, 5 and
7. Sample ``S(bin, id, it)`` lies in the macro of parity ``bin[0]``, at word
``{bin[2:1], id[3:0], it[3:2]}`` and bits ``16*it[1:0] + 15 : 16*it[1:0]``.
Software writes and reads the tables through ``TABLE_ADDR`` (``PARITY`` =
``bin[0]``, ``WORD`` as above) and the data registers. A write goes to that
word in every lane; a read names one lane, so that every copy can be checked.
The tables are not reset, and their contents after power-up are undefined.

A record reads ``sb`` from one macro and ``sb1`` from the other. In the
lower-power revision (``halfbeak_lp``, release 1.5) a record with ``frac`` = 0
reads only the macro of parity ``bin[0]``, since ``s = sb`` exactly, and the
other macro is not clocked for it. Nothing that software sees changes:
ports, registers, results and timing are those of release 1.2, and the
other macro's contents play no part in such a record, whatever they hold.

Pixel stream
============

Each tile gives 16 beats in tile order. Beat b carries pixels 4b to 4b+3,
pixel 4b+i in bits 16i+11:16i, with bits 16i+15:16i+12 zero. ``pix_tlast`` is
high on beat 15 only. Tiles leave in the order in which they arrived, empty
tiles included.

Registers
=========

Registers sit on the APB bus at 32-bit aligned byte offsets. Every access
crosses into the core clock domain and back, so ``apb_pready`` rises a few
cycles of each clock after the access phase begins. With the clocks of the
specification an access takes 5 ``pclk`` cycles from its setup phase to its
end on an idle bus, and 7 back to back. Bits not named read as 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 8 20 14 10 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``: 1 lets the engine take new tiles
   * - 0x004
     - ``STATUS``
     - RO, bits 2:1 W1C
     - 0x1
     - bit 0 ``IDLE``; bit 1 ``OVERLONG``, sticky; bit 2 ``CLAMPED``,
       sticky (three-lane engine, release 1.4)
   * - 0x008
     - ``OVERLONG_COUNT``
     - RO
     - 0
     - bits 15:0, over-long tiles, saturating at 0xFFFF
   * - 0x00C
     - ``CONFIG``
     - RO
     - LANES
     - bits 2:0 ``LANES`` (4, or 3)
   * - 0x010
     - ``GAIN``
     - RW, idle only
     - 0x0010
     - bits 15:0, unsigned Q12.4
   * - 0x014
     - ``OFFSET``
     - RW, idle only
     - 0
     - bits 12:0, signed gray levels
   * - 0x018
     - ``TILE_COUNT``
     - RO, W idle only
     - 0
     - bits 31:0, tiles sent, wrapping (release 1.2)
   * - 0x01C
     - ``CLAMP_COUNT``
     - RO
     - 0
     - bits 15:0, clamped tiles, saturating at 0xFFFF (three-lane engine,
       release 1.4)
   * - 0x020
     - ``TABLE_ADDR``
     - RW, idle only
     - 0
     - bits 7:0 ``WORD``, bit 8 ``PARITY``, bits 11:10 ``LANE``
   * - 0x024
     - ``TABLE_WDATA_LO``
     - RW, idle only
     - 0
     - bits 31:0 of the next table word
   * - 0x028
     - ``TABLE_WDATA_HI``
     - WO, idle only
     -
     - a write stores a table word (below); reads return 0
   * - 0x02C
     - ``TABLE_RDATA_LO``
     - RO, idle only
     -
     - a read fetches a table word and returns bits 31:0
   * - 0x030
     - ``TABLE_RDATA_HI``
     - RO, idle only
     -
     - returns bits 63:32 of the fetched word
   * - 0x04C
     - ``MBIST_CTRL``
     - WO, idle only
     -
     - bit 0 ``START``: a write of 1 starts a memory test; reads return 0
       (memory BIST revision, release 1.6)
   * - 0x050
     - ``MBIST_STATUS``
     - RO
     - 0
     - memory test state and result, below (memory BIST revision,
       release 1.6)

``STATUS.IDLE`` is 1 when ``RUN`` is 0 and the engine holds no tile: none is
partly received, waiting, rendering or in the output FIFO, and ``pix_tvalid``
is low. In the memory BIST revision it is also 0 while a memory test runs.
``IDLE`` is registered and follows these conditions one ``clk`` cycle late.
Writing 1 to ``STATUS.OVERLONG`` clears it and ``OVERLONG_COUNT``.

``TILE_COUNT`` counts the tiles whose last beat has been accepted
(``pix_tvalid``, ``pix_tready`` and ``pix_tlast`` high in one ``clk`` cycle),
empty tiles included, and wraps from 0xFFFFFFFF to 0. It is read at any time.
A write sets it to ``PWDATA`` and is taken only while ``STATUS.IDLE`` is 1, so
software clears the count by writing 0 to a stopped engine. The register is
new in release 1.2. Release 1.1 has no register at 0x018 and answers an
access there with ``apb_pslverr``.

``CLAMP_COUNT`` counts the tiles in which at least one pixel was clamped,
which is when ``floor((acc * GAIN + 2^17) / 2^18) + OFFSET`` lies below 0 or
above 4095. ``STATUS.CLAMPED`` is set when a tile is counted and stays set.
Writing 1 to ``CLAMPED`` clears it and ``CLAMP_COUNT``. Both can be read at
any time. Empty tiles follow the same rule. Each of their pixels is
``clamp(OFFSET, 0, 4095)``, so an empty tile is counted when ``OFFSET`` is
negative. With three lanes a tile is rendered in 22 passes of three pixel
slots, 66 slots for 64 pixels. Lanes 1 and 2 of the last pass hold no pixel
and are not counted, whatever their sums.

A tile is counted where the output stage computes its last pixel, ahead of
the output FIFO: the count moves three ``clk`` cycles after that pixel is
computed, no later than the cycle in which the tile's last beat can be
accepted at the pixel port. A read while tiles are in flight can
therefore run ahead of the pixel stream by the tiles whose beats still wait
in the FIFO, which holds 32 beats. The count holds the tiles whose last
pixel was computed after the last clear or core reset. Unless that clear
was written while ``STATUS.IDLE`` was 0, it equals the number of clamped
tiles sent since the clear or reset. The clamps of a tile are gathered in a
flag that is cleared at the end of the tile and by a core reset, not by the
``STATUS`` write, so a clear in mid-tile loses no tile.

``CLAMP_COUNT`` is new in release 1.4 and exists in the three-lane engine
only. Before release 1.4 an access to 0x01C got ``apb_pslverr``. It now
gets an error only while the core is in reset, as at any other register,
and a write is ignored as at every read-only register. The four-lane
engines (release 1.2) have no clamp count. They still answer an access to
0x01C with ``apb_pslverr``, and their ``STATUS`` bit 2 reads 0.

The macros have no write mask, so a table word is written in two steps. A
write to ``TABLE_WDATA_LO`` stages the low half. A write to ``TABLE_WDATA_HI``
then writes ``{PWDATA, TABLE_WDATA_LO}`` to word ``WORD`` of the macro
``PARITY`` in every lane and increments ``{PARITY, WORD}`` as one 9-bit number
that wraps from 511 to 0. A read of ``TABLE_RDATA_LO`` fetches word ``WORD`` of
macro ``PARITY`` of lane ``LANE`` into a 64-bit holding register and returns
its low half; a read of ``TABLE_RDATA_HI`` returns the high half of the
holding register and increments ``{PARITY, WORD}`` the same way. A whole table
(512 words) therefore loads with one write of ``TABLE_ADDR`` and 1,024 data
writes.

An access gets ``apb_pslverr`` with no effect and read data 0 when:

- its offset is not in the table above, it is 0x01C on a four-lane
  engine, or it is 0x04C or 0x050 on an engine without the memory test;
- it is to an idle-only register, or it writes ``TILE_COUNT``, while
  ``STATUS.IDLE`` is 0 (it then neither stages, nor writes, nor increments the
  address);
- it writes ``CTRL`` while a memory test runs;
- it reads ``TABLE_RDATA_LO`` with ``LANE`` at or above the number of lanes;
- the core is in reset (``rst_n`` low, or its synchronizer not yet released).

Writes to read-only registers and fields are ignored without an error,
except that an idle-only one is refused as above while ``STATUS.IDLE`` is 0.

Memory test registers
---------------------

``MBIST_CTRL`` and ``MBIST_STATUS`` exist only in the memory BIST revision
(``halfbeak_mbist``, release 1.6). The other engines answer an access to
0x04C or 0x050 with ``apb_pslverr``. Offsets 0x034 to 0x048 stay unmapped in
every engine and also answer with ``apb_pslverr``.

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``BUSY``
     - a test is running
   * - 1
     - ``DONE``
     - the last test started has run to its end
   * - 2
     - ``FAIL``
     - OR of the ``MACRO_FAIL`` bits
   * - 13:4
     - ``MACRO_FAIL``
     - bit 4+m is set when a read of macro m differed from the expected
       word in any bit
   * - 19:16
     - ``FAIL_MACRO``
     - number of the macro of the first failing read, 0 while ``FAIL`` is 0
   * - 31:24
     - ``FAIL_WORD``
     - word (0 to 255) of the first failing read, 0 while ``FAIL`` is 0

.. list-table:: Macro numbers
   :header-rows: 1
   :widths: 20 80

   * - m
     - Macro
   * - 2k (0, 2, 4, 6)
     - even table macro of lane k, ``PARITY`` 0
       (``g_lane[k].u_lane.u_table_even``)
   * - 2k+1 (1, 3, 5, 7)
     - odd table macro of lane k, ``PARITY`` 1
       (``g_lane[k].u_lane.u_table_odd``)
   * - 8
     - edge buffer 0 (``u_edge_buf_0``)
   * - 9
     - edge buffer 1 (``u_edge_buf_1``)

The first failing read is the first in the order in which the reads are
made. Reads made in the same cycle are ordered by macro number, lowest
first, and the eight tables make each of their reads in the same cycle. For
example, with one bit of word 0x12 stuck at 0 in the odd macros of lanes 1
and 3, the first reads to fail are the two reads of word 0x12 in element E2
on the solid background (Operation, below), and after the test
``MBIST_STATUS`` reads 0x1203_0886.

A write of 1 to ``START`` while ``STATUS.IDLE`` is 1 starts a test. It
clears ``DONE``, ``MACRO_FAIL``, ``FAIL_MACRO`` and ``FAIL_WORD`` and sets
``BUSY``. At the end of the test ``BUSY`` falls and ``DONE`` rises, and the
result stays until the next start or core reset. The fields other than
``BUSY`` are final only once ``DONE`` is 1. A write of 0 while idle is
accepted and does nothing. Because ``MBIST_CTRL`` is idle-only, a start while
``RUN`` is 1 or a tile is in the engine is refused with ``apb_pslverr``, and
so is any access to it while a test runs.

While ``BUSY`` is 1, ``STATUS.IDLE`` reads 0, so the idle-only registers and
``TILE_COUNT`` writes are refused as while the engine renders. A ``CTRL``
write is refused as well, and ``RUN`` stays 0. Accesses to ``STATUS``,
``OVERLONG_COUNT``, ``CONFIG`` and ``MBIST_STATUS`` are carried out, and so
are reads of ``CTRL`` and ``TILE_COUNT``.

Operation
=========

Software loads the tables, ``GAIN`` and ``OFFSET`` while the engine is
stopped, then sets ``RUN``. While ``RUN`` is 1 the engine takes tiles whenever
it has a free edge buffer, renders each as soon as the previous one has been
issued, and sends its beats as the comparator accepts them. With
``pix_tready`` held high a tile of E records takes 16E cycles of rendering
(22E with three lanes), and tiles follow each other with no gap.

To change settings, software clears ``RUN`` and polls ``STATUS.IDLE``. After
``RUN`` falls the engine receives the rest of a tile that it has begun, renders
and sends every tile that it has accepted, and then reports idle. It takes no
new tile until ``RUN`` is set again. Because ``GAIN``, ``OFFSET`` and the
tables can change only while the engine is idle, every accepted tile is
rendered with the settings in force when it was accepted.

Memory test
-----------

The memory BIST revision tests its ten SRAMs at the core clock through
their functional read paths. A test runs March C- on every word of every
macro, first with a solid and then with a checkerboard background, and
compares each read with the expected word in all 64 bits. The eight table
macros are tested first, all taking the same operation in the same cycle.
The two edge buffers follow, with buffer 1 taking each of buffer 0's
operations one cycle later. A failure does not stop the test, which always
runs to its end.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Element
     - Words
     - Operations on each word
   * - E0
     - 0 to 255
     - write 0
   * - E1
     - 0 to 255
     - read 0, write 1
   * - E2
     - 0 to 255
     - read 1, write 0
   * - E3
     - 255 to 0
     - read 0, write 1
   * - E4
     - 255 to 0
     - read 1, write 0
   * - E5
     - 0 to 255
     - read 0

A value v is written and expected as a whole word. On the solid background
every bit of the word is v. On the checkerboard background bit i of word a
is ``v XOR i[0] XOR a[0]``, so an even word holds v in its even bits and the
inverse in its odd bits, and an odd word the other way round. A write of 1
on the checkerboard, for example, puts 0x5555_5555_5555_5555 into word 0
and 0xAAAA_AAAA_AAAA_AAAA into word 1.

A test holds ``BUSY`` for 11,267 ``clk`` cycles, 10.0 us at 889 ps. It
overwrites every word of all ten macros, so the tables hold test patterns
afterwards, whether the test passed or not, and software must load them
again before it renders. The edge buffers need nothing, since every tile
writes the words that it uses. ``GAIN``, ``OFFSET``, ``TABLE_ADDR`` and the
staging and holding registers keep their values.

Software runs a test as follows:

1. Clear ``RUN`` and poll ``STATUS`` until ``IDLE`` reads 1.
2. Write 1 to ``MBIST_CTRL``. An error response means that the engine was
   not idle and no test started.
3. Poll ``MBIST_STATUS`` until ``BUSY`` reads 0 or ``DONE`` reads 1.
4. Read the result from ``MBIST_STATUS``. ``DONE`` at 1 with ``FAIL`` at 0 is
   a pass. ``DONE`` at 0 means that a core reset stopped the test.
5. Load the tables again (about 72 us over APB for 1,025 accesses).
6. Set ``RUN``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - APB write or read of ``GAIN``, ``OFFSET`` or a table register while
       the engine is rendering, receiving or sending
     - ``apb_pslverr``, no effect, read data 0
   * - ``CTRL``, ``STATUS``, ``OVERLONG_COUNT``, ``CONFIG``,
       ``CLAMP_COUNT`` while rendering
     - carried out normally
   * - ``TILE_COUNT`` read while tiles are sent
     - returns the count in the ``clk`` cycle in which the access executes,
       which is 2 cycles after the last beat that it includes. It is at least
       the number of last beats accepted before the access phase began and at
       most the number accepted before ``apb_pready`` rose
   * - ``TILE_COUNT`` written while ``STATUS.IDLE`` is 0
     - ``apb_pslverr``, no effect; the count goes on
   * - ``RUN`` cleared while a tile is half received
     - the tile is received to its ``edge_tlast``, rendered and sent; then
       ``IDLE``
   * - ``RUN`` set again before ``IDLE``
     - the engine goes on as if ``RUN`` had not been cleared
   * - ``TABLE_WDATA_HI`` written twice without a new ``TABLE_WDATA_LO``
     - both words get the same low half
   * - ``TABLE_RDATA_HI`` read without a ``TABLE_RDATA_LO`` read
     - returns the high half of the last word fetched (0 after reset) and
       increments the address
   * - an over-long tile is recorded in the cycle in which a write of 1
       clears ``OVERLONG``
     - the clear acts first: ``OVERLONG`` reads 1 and ``OVERLONG_COUNT`` 1
   * - a clamped tile is counted in the cycle in which a write of 1 clears
       ``CLAMPED``
     - the clear acts first, as for ``OVERLONG``: ``CLAMPED`` reads 1 and
       ``CLAMP_COUNT`` 1
   * - ``CLAMPED`` cleared while tiles are in flight or their beats wait in
       the output FIFO
     - the clear also removes tiles that were counted but whose beats have
       not been sent. For example, with ``OFFSET`` = -1, ``RUN`` = 1 and
       ``pix_tready`` low, one empty tile is counted (``CLAMP_COUNT`` reads
       1) while its 16 beats wait. A ``STATUS`` write of 0x4 clears the
       count. Once ``pix_tready`` rises and ``RUN`` is cleared, the beats
       leave and ``IDLE`` reads 1 with ``CLAMP_COUNT`` = 0
   * - ``CLAMPED`` cleared in mid-tile
     - the tile's flag is kept, and the tile is counted at its end if a
       pixel was clamped before the clear or after it
   * - ``CLAMP_COUNT`` read while tiles flow
     - returns the count in the ``clk`` cycle in which the access executes.
       Unless the last clear was written while ``IDLE`` was 0, the count is
       at least the number of clamped tiles whose last beat was accepted
       before the access phase began, and at most two more than the number
       accepted before ``apb_pready`` rose
   * - empty tile between two tiles, with or without back-pressure
     - its 16 beats leave after the previous tile's and before the next
       tile's; nothing is lost
   * - ``pix_tready`` low for any time
     - nothing is lost; the engine stops taking tiles once both edge buffers
       are full and its FIFO room is reserved
   * - ``MBIST_CTRL`` written with ``START`` while a memory test runs
     - ``apb_pslverr``, no effect; the test goes on
   * - ``MBIST_CTRL`` written with ``START`` while ``RUN`` is 1 or a tile is
       in the engine
     - ``apb_pslverr``, no effect; rendering goes on and no test starts
   * - ``CTRL`` written during a memory test
     - ``apb_pslverr``, no effect; ``RUN`` stays 0
   * - ``GAIN``, ``OFFSET``, a table register or a ``TILE_COUNT`` write
       during a memory test
     - ``apb_pslverr``, no effect, read data 0
   * - ``STATUS``, ``OVERLONG_COUNT``, ``CONFIG``, ``MBIST_STATUS``, and
       reads of ``CTRL`` and ``TILE_COUNT``, during a memory test
     - carried out normally; ``STATUS.IDLE`` and ``RUN`` read 0, and
       ``MBIST_STATUS.BUSY`` reads 1
   * - ``rst_n`` during a memory test
     - the test stops and ``MBIST_STATUS`` reads 0 after the release; the
       tables and edge buffers hold whatever the test left
   * - ``presetn`` alone during a memory test
     - the test runs to its end, and ``MBIST_STATUS`` gives its result once
       the APB side is out of reset

Resets
======

Each reset is asserted asynchronously and released through a synchronizer of
its own. The asynchronously asserted copy only forces the port handshakes
low; every other register is reset by a copy that is both asserted and
released on the clock, two cycles after the first. This keeps a reset edge
close to a clock edge from glitching a closed clock gate or splitting one
table write between its error bit and its write enable. The handshakes stay
low until the clocked copy has been released too, so even a pulse with no
clock edge inside it resets every register before a handshake can rise
again. The clock must run while a reset is asserted; a reset pulse of any
width is stretched to at least two cycles inside.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - ``edge_tready`` and ``pix_tvalid`` go low at once and stay low until
       the core is released. Edge buffers are emptied, a tile in flight is
       dropped, the output FIFO is flushed. ``CTRL``, ``GAIN``, ``OFFSET``,
       ``TABLE_ADDR``, the staging and holding registers, ``OVERLONG``,
       ``OVERLONG_COUNT``, ``TILE_COUNT``, ``CLAMPED``, ``CLAMP_COUNT`` and
       ``MBIST_STATUS`` return to their reset values; the tables keep
       their contents. A memory test stops, and the tables and edge buffers
       then hold whatever it left. APB accesses that meet the core in reset
       end with ``apb_pslverr`` and no effect; none hangs, and no write that
       was done is reported as failed. After release ``RUN`` is 0, so the
       engine takes no tile until software sets it.
   * - ``presetn`` alone
     - ``apb_pready`` goes low at once. The APB slave and both halves of the
       clock-crossing handshake return to idle. Rendering, a memory test and
       the core's registers go on, so ``MBIST_STATUS`` gives a test's result
       once the APB side is out of reset. An access that ``presetn`` cuts may
       be done or not.

The engine cannot tell the rest of a cut tile from a new one, so the edge
sorter and the comparator must be reset with ``rst_n``. An access that begins
in the first cycles after a reset is released is carried out normally, or (for
APB, while the core half still sees ``rst_n``) ends with ``apb_pslverr`` and no
effect. The core is released 3 to 4 ``clk`` cycles after ``rst_n`` rises, and
an APB access whose setup phase comes 2 ns or more after that is always
served. An access served after a core reset uses the reset values of
``TABLE_ADDR`` and the staging register, so a ``TABLE_WDATA_HI`` write that
straddles a core reset writes ``{PWDATA, 0}`` to word 0 of the even macro.

Scan shift leaves the memory test's state, its result and the contents of
all ten macros undefined until the next core reset. In shift every macro's
clock gate is open and the macros' pin registers carry chain data, so the
macros are written, and the test controller's flops shift with the chains.
The controller takes no functional input from ``scan_en``, so nothing marks
a test as stopped, and ``MBIST_STATUS`` can read ``DONE`` without ``FAIL``
for a test that never ran. After shift, ``rst_n`` and ``presetn`` must both be
asserted before software reads ``MBIST_STATUS`` or starts a test, and the
tables must be loaded again before the engine renders.

Timing
======

With ``pix_tready`` high a tile's overhead is the time from its render start
to its last accepted beat, less 16E cycles (22E with three lanes). Its render
start is the later of the cycle after its last beat is accepted and the end of
the previous tile's issue time, where a tile's issue time is 16E cycles (22E)
from its render start, or 16 cycles for an empty tile, with either lane
count. An empty tile's
overhead counts from the later of its render start and the previous tile's
last beat, since its beats must follow those. The overhead is at most 29
cycles for every tile, empty or not.

Three-lane engine
=================

Release 1.3 adds ``halfbeak_l3``, the engine built with three lanes as a
block of its own, and release 1.4 adds the clamp count to it. Its ports,
clocks, modes, port budgets, register map, reset values and test mode are
those above; what software and the chip see differently is this:

- ``CONFIG.LANES`` reads 3;
- a table write still writes its word in every lane, now three;
  ``TABLE_RDATA_LO`` with ``LANE`` = 3 gets ``apb_pslverr`` and read
  data 0;
- with ``pix_tready`` high a tile of E records takes 22E cycles of
  rendering, 16 cycles for an empty tile, with either lane count, and the
  overhead beyond 22E is at most 29 cycles; the engine sends the same
  pixels, four to a beat;
- ``TILE_COUNT`` counts as in the four-lane engine;
- from release 1.4, ``STATUS.CLAMPED`` and ``CLAMP_COUNT`` count clamped
  tiles, with the last pass's lanes 1 and 2 left out;
- the 16 scan chains are shorter, and the chain list is written with its
  layout; the spare cells of its layout are in no chain (the integration
  notes list them).

Test mode
=========

In scan shift ``scan_mode`` and ``scan_en`` are 1, both clocks run at 200 MHz,
every clock gate is open through its test enable, and the reset synchronizers
are bypassed. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``; the
chain list is written with the layout. In functional mode both inputs must be
0.
