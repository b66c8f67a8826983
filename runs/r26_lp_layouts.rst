===========================================================
r26: layouts of the lower-power revision, hold and recovery
===========================================================

The revision's flow (``GRADE=lp``) ran from the synthesis of the read
skip's source to GDS three times, each with the floorplan read from
release 1.2's layout (run r24) and the spare cells in. Synthesis gave
25,979 cells, 6,680 of them registers, and 11,092.6 um2 (release 1.2's
netlist: 25,544 cells after its ECO). The floorplan check found die,
rows, keep-out, 254 pin shapes, macro sites and the 57 M8/M9 straps equal
to release 1.2's, and 16 chains of 439 or 440 ``clk`` flops and one of 83
``pclk`` flops, ordered by clock gate. At global route the middle band's
mean congestion was 56.2% (peak 94.1%), with no edge short of tracks
after repair (``doc/halfbeak_lp_congestion.png``); detailed routing left
no violation.

Hold
====

Hold was repaired at 0 ps after the tree, on the placed wires, and to a
margin at global route. The sign-off timing of each closed layout
(``--only slack,electrical``) gave:

=================================  ==================  ==================
Figure                             GRT margin 8 ps     GRT margin 12 ps
=================================  ==================  ==================
Hold buffers after the tree        203                 203
Hold buffers at global route       280                 320
Hold buffers (scan / functional)   483 (157 / 326)     523 (163 / 360)
Setup at SS                        +95.9 ps            +95.6 ps
Hold, ``func`` at FF               +7.7 ps             +11.0 ps
Hold, ``shift`` at FF              +4.5 ps             +4.3 ps
=================================  ==================  ==================

Global route read hold about 4 ps better than sign-off's extraction in
``func``. The worst hold in ``shift`` sits on two chain heads,
``scan_in[14]`` into ``u_out_stage.out_beat[5]`` and ``scan_in[12]``, and
did not move with the margin: sign-off takes their input delay from the
clock arrival at one reference flop, the flow from the mean arrival of
the chain's clock, so the flow sees them about 8 ps better. The 12 ps
margin was kept, so that ``func`` keeps the 4 to 6 ps that a chip's flat
timing reads worse than the block; it costs 40 buffers more. Release 1.2
carries 3,768.

Recovery
========

The leakage recovery failed on both layouts:

.. code-block:: text

   Start: worst setup 95.8 ps, worst hold 4.1 ps over 6 scenes
   Swapped 1452 of 1789 cells, 5.186 uW saved at TT; worst setup 10.1 ps, worst hold 4.1 ps
   Error: recover_leakage.tcl, 347 recovery left setup at 10.1 ps or hold at 4.1 ps

   Start: worst setup 95.4 ps, worst hold 4.8 ps over 6 scenes
   Swapped 1462 of 1789 cells, 5.263 uW saved at TT; worst setup 10.0 ps, worst hold 4.5 ps
   Error: recover_leakage.tcl, 347 recovery left setup at 10.0 ps or hold at 4.5 ps

Each swap holds the hold slack of the swapped cell's pins and of their
drivers at 15 ps, or where it was. Earlier layouts started above 15 ps
everywhere, but this one starts below, and the pins' slack does not cover
every scene, so a few swaps took the worst slack down a little. With
``GLOBAL_HOLD_GUARD``, set for this level alone, each swap must also keep
the worst hold slack of all six scenes at its start or 15 ps. The third
run of the second layout then passed:

.. code-block:: text

   Start: worst setup 95.4 ps, worst hold 4.8 ps over 6 scenes
   Candidates: 1789 low-Vt logic cells; 429 on the clock network and 3 held by the flow stay
   Swapped 1439 of 1789 cells, 5.134 uW saved at TT; worst setup 10.0 ps, worst hold 4.8 ps

The earlier levels' recoveries run without the guard and are unchanged.
