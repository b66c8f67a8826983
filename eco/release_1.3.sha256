# Release 1.3's three-lane derivative, the start of the clamp count's ECO.
# The layout digests come from run r20, a clean rebuild of commit 7a104e8
# with empty build/ and HOME (make recover GRADE=l3).
04a0dd69e771cb49efbe0f7cffecd1059c9fd5155ace7005c69d8a98dd1b53cd  build/l3/flow/final/halfbeak.def
b6e521b992c29d6a59db0e1df9ae3c882883e999dced0ceecc3920d1141179a4  build/l3/flow/final_recovered/halfbeak.def
