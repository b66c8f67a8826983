========================================================
r20: clean rebuild of release 1.3's derivative, digests
========================================================

Release 1.3's commit, 7a104e8, was cloned into an empty folder and built
with ``make recover GRADE=l3``, an empty ``build/`` and an empty HOME: the
derivative's source copy, synthesis, flow, closure and leakage recovery
from committed files. The run took 5 min 22 s on four and eight threads.
The SHA-256 digests of its closed and recovered DEFs are recorded in
``eco/release_1.3.sha256``; they equal those of the layouts that run r19
signed off.

.. code-block:: text

   04a0dd69e771cb49efbe0f7cffecd1059c9fd5155ace7005c69d8a98dd1b53cd  build/l3/flow/final/halfbeak.def
   b6e521b992c29d6a59db0e1df9ae3c882883e999dced0ceecc3920d1141179a4  build/l3/flow/final_recovered/halfbeak.def

``make l3-eco-start`` rebuilds the derivative and holds both DEFs to these
digests before the clamp count's ECO starts, and ``make l3-eco-start-fails``
shows the check failing on a copy of the recovered DEF with one cell moved.
