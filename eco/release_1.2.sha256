# Release 1.2's 1.125 GHz layout as handed off, the ECO'd layout that the
# lower-power revision drops in for. The digest comes from run r24, a clean
# rebuild of commit d897f7d with empty build/ and HOME (make eco-start
# eco-src, then make eco).
6818d39ae050af931d6bc7b3138ee233d5b2a758799680854e54a5aa3bca0cf8  build/flow/final_eco1/halfbeak.def
