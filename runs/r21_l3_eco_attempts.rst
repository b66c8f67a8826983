=================================================
r21: clamp count on the spare cells, attempts
=================================================

The change was worked out on release 1.3's recovered derivative, held to
the digests of run r20. After each attempt the patch was derived again
(``scripts/eco_spares.py``), proved equal to the patched source's synthesis
by the equivalence checker (strict, register by register, ``scan_en`` held
low; every attempt passed), routed by the stage and timed with
``signoff run signoff/halfbeak_l3_eco1.toml --only slack,electrical``.

Mapping by function
===================

The first RTL patch counted with a ripple increment in plain registers and
read the count through the access word's decode. Its synthesis on the
spare masters needed 29 AO21 and 32 inverters in the register bus block,
against 12 and 26 in its island, and nine cells found no spare. The count
was then held inverted, so that the spare flops' inverted outputs give it
to the read data and the carries without inverters, and a cell with no
spare of its master left takes one of another master that does its
function (an AO21 as an AO22 with its B pins joined, an AND2 as an AO21
with B tied), or the complement and an inverter. The patch then fit the
islands.

Attempts
========

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - #
     - Patch
     - Result at SS (``func``)
   * - 1
     - the read select after the released read multiplexer, the error
       override after the released ``err`` gate, the decode from the access
       word's nets
     - the router left one short on M2 beside ``spare_csr_152``, whose pins
       sit next to a tie cell; with that spare left free: -175.9 ps,
       ``access_word[0]`` to ``err``, 106 endpoints. The taps loaded the
       access word's decode (an AND3 from 50 to 112 ps), and the override
       added two gates behind the released path's last one, which had
       36 ps to spare
   * - 2
     - the count's accesses decoded into registers as the request is taken,
       a register for the execute cycle, the new read data joined on each
       ``rdata`` AO21's early product input and the override on the
       ``err`` OA332's early input groups
     - -684.8 ps, inside the count: synthesis on the spare masters had
       built the carries as one ripple chain, and the substitutes doubled
       its levels
   * - 3
     - the carries' 4-bit group terms kept as nets, an AND folded into
       each join's AO22
     - -57.7 ps, the core reset synchronizer to an output stage clock
       gate: the output stage's logic read the synchronizer's output itself,
       100 um away
   * - 4
     - equal released nets read where they have 60 ps of setup slack, then
       the nearest
     - -211.0 ps on the same path, and slew up to 0.64 ns: both units read
       one reset net, from islands 132 um apart, and a NOR2 drove 16 joins
   * - 5
     - each unit reads its own nets; spare buffers on nets that cross
       islands or have more than 8 loads, and on released nets read twice
     - -21.5 ps, ``offset_copy[0]`` to ``o4_beat[24]``, 35 endpoints, and a
       long wire on the empty-slot register: the taps on the three clamp
       selects, 20 to 30 um from the island, added 4 to 5 fF to nets with
       4 to 5 ps of slack, 35 ps on the ``o4_beat`` paths
   * - 6
     - the cells that read a tight net go to the island nearest it; the
       offset copy's paths into O4 take two cycles (assertion
       ``offset_copy_settles``)
     - -24.9 ps on the new path from the selects to the tile's flag,
       -10.4 ps on ``o4_beat`` from ``o3_scaled``
   * - 7
     - the selects taken into registers in lane 1's island, one gate in
       front, and gathered a cycle later
     - -6.2 ps, ``read_pointer[4]`` to ``out_beat[14]``: the stage
       registers' clock gate hung on the read pointers' leaf, and its load
       made their launch later
   * - 8
     - a leaf whose registers launch paths with less than 40 ps takes a
       gate last; the empty tile's end marker in the sequencer's island
     - -116.0 ps, the reset to an output stage clock gate, and 29 slew
       misses: the marker's logic read the output stage's reset net 100 um
       away
   * - 9
     - the marker replaced by a count of the empty slots in O3, in the
       output stage; no chain hop next to a synchronizer
     - setup +1.7 ps, hold +11.1 ps, electrical clean (all corners and
       modes); but the output stage's two gates hung on the leaf of
       ``out_beat``, and the hand-off model's ``pix_tdata`` clock-to-output
       moved by up to 57 ps
   * - 10
     - no gate on a leaf of registers that drive or take a port; two spare
       buffers whose loads the scan enables had taken are left out
     - setup +2.2 ps, hold +11.2 ps, electrical and clocks clean;
       ``pix_tdata`` arcs within 1 ps of release 1.3's

The clamp selects cost the ``o4_beat`` paths most of their slack in every
attempt: each is driven by an OR4 or AND2 among loads a few um across, and
no island lies nearer than 15 to 30 um. The register stage and the nearer
island brought the cost to about 20 ps, and the offset copy's two-cycle
paths gave back the rest on the paths that start there. Attempt 10 is the
patch that run r22 signs off.
