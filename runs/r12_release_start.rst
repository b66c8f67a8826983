=====================================================
r12: release 1.1 rebuilt, digests of the ECO's start
=====================================================

Run r11 found the closed layouts of release 1.1 equal byte for byte to
those of the runs that recorded them, but kept no digest of the recovered
layouts, which are the start of the tile-counter ECO. A digest taken from
the ECO's own rebuild would prove nothing, so the release was rebuilt from
a clean clone of commit f34da88 (release 1.1 with its README), with
``build/`` and ``HOME`` empty, by ``make recover`` and then
``make recover GRADE=fast``, at the flow's pinned thread counts. It took
16 minutes.

.. code-block:: text

   Start: worst setup 102.1 ps, worst hold 16.6 ps over 6 scenes
   Swapped 1660 of 1860 cells, 6.546 uW saved at TT; worst setup 10.1 ps, worst hold 16.6 ps
   Start: worst setup 33.9 ps, worst hold 12.2 ps over 6 scenes
   Swapped 1810 of 2207 cells, 7.387 uW saved at TT; worst setup 10.1 ps, worst hold 12.2 ps

The recovery lines are those of runs r06 and r10. The SHA-256 of the four
DEFs, and of the RTL files (unchanged since commit 09ee6d7), went into
``eco/release_1.1.sha256``:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - DEF
     - SHA-256, first 12 digits
   * - ``build/flow/final/halfbeak.def``
     - 653af6ed3e76
   * - ``build/flow/final_recovered/halfbeak.def``
     - 8b6408cf1600
   * - ``build/fast/flow/final/halfbeak.def``
     - 792409447c4c
   * - ``build/fast/flow/final_recovered/halfbeak.def``
     - 95e9880dc8d2

A second rebuild in the working tree, after the ECO's make rules were
added, gave the same four digests, and ``make eco-start`` passed on it.
``make eco-start-fails`` writes a copy of the recovered layout with one
cell's x coordinate multiplied by ten and holds it to the recorded digest,
which fails as it must.
