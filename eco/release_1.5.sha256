# Release 1.5's layout as handed off, the recovered layout of the lower-power
# revision that the memory BIST revision drops in for. The digest comes from
# run r28, the release run of release 1.5 on a clean checkout of commit fe295f0
# with empty build/ and HOME.
caea347114ae68456f2e4f7d6361fcb70a4a87f23d73efdf3eaa175e4bb0442b  build/lp/flow/final_recovered/halfbeak.def
