====================================================
r24: clean rebuild of release 1.2's 1.125 GHz layout
====================================================

Release 1.2's commit, d897f7d, was cloned into an empty folder and built
with an empty ``build/`` and an empty HOME: ``make eco-start eco-src``,
which rebuilds release 1.1's closed and recovered layouts from ``rtl/`` and
holds them and the RTL to the digests of run r12, then ``make eco``, the
tile counter's patch and ECO on the recovered layout. The first step took
6 min 28 s and the ECO 2 min 18 s, on four and eight threads.

.. code-block:: text

   RELEASE DIGESTS PASS: 16 files
   RELEASE DIGESTS PASS: 2 files
   Patch: 213 cells and 213 nets added, 0 cells removed
   Cells added 216, removed 0, released cells moved 0, nets routed again 307

The SHA-256 of the ECO'd DEF, the layout that release 1.2 handed off, went
into ``eco/release_1.2.sha256``:

.. code-block:: text

   6818d39ae050af931d6bc7b3138ee233d5b2a758799680854e54a5aa3bca0cf8  build/flow/final_eco1/halfbeak.def

The working tree's own rebuild (``make eco-start eco``, with the revision's
new constraint files beside the released ones) gave the same digest.
``make lp-reference`` rebuilds that layout and holds it to the digest
before the revision's floorplan reads it, and ``make lp-reference-fails``
shows the check failing on a copy with one pin moved.
