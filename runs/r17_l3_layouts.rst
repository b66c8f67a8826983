============================================================
r17: three-lane derivative, second layout and the spare ties
============================================================

The build of run r16 was rebuilt from its committed inputs on a new
machine (``make final GRADE=l3``), with the soft blockage beside the
keep-out that run r16 had added. Synthesis and the outline were those of
run r16.

Second layout
=============

The floorplan check passed 325 items with none failed, utilization 53.4%
at placement. ``make signoff-timing GRADE=l3`` gave +92.3 ps of setup at
SS and +18.2 ps of hold, and global routing had no overflow. The
congestion map at global route (``make congestion GRADE=l3``) gave 49.0%
in the south band, 57.2% in the middle band (peak 97.1%, at the mouths of
the macro channels) and 46.5% in the north band.

The spare-cell table failed on the routed layout. The spare flops' and
clock gates' tie cells and tie nets had been left free, like the flops
themselves, and the layout tool's repair after placement gave their inputs
tie cells of their own and removed three tie cells whose loads a neighbour
served:

.. code-block:: text

   SPARE CELLS FAIL: spare_csr_000/D is not tied by a tie cell of the table
   SPARE CELLS FAIL: spare_csr_001/CLK is not tied by a tie cell of the table
   SPARE CELLS FAIL: spare_csr_001 has no pin on a tie net

460 pins failed so, on the flops and clock gates of every island. Every
input was still tied low, but by tie cells that the table does not list,
placed by the repair wherever it chose, so that a later change could not
take the table at its word (a log excerpt is kept with the tools' notes,
``tools/README.rst``).

Fix
===

``flow/spare_cells.tcl`` now sets dont_touch on every spare tie cell and
tie net, the flops' and clock gates' too; the flops and clock gates
themselves stay free for the tree builder. The placed DEF does not carry
dont_touch, so the tree stage's stamp now also counts that script, and the
back end ran again from the placement. The routed table check then passed
on all 648 cells in 7 islands; that layout is run r18's.

The same sign-off runs showed that the register report had no reason for
the three-lane beat packing's ungated flops (``u_out_stage.g_pack_3``:
three empty-tile flags and the 5-bit pass count, on the output stage's
free clock in the RTL); ``scripts/register_reasons.tsv`` gained them, and
the abstract step learned to leave the soft blockage out of the keep-out.
