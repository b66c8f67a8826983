# Release 1.1, the start of the tile-counter ECO. The layout digests come
# from run r12, a clean rebuild of commit f34da88 with empty build/ and HOME
# (make recover, then make recover GRADE=fast). The RTL is release 1.1's,
# unchanged since commit 09ee6d7.
653af6ed3e765905306c8144ffe563d6e0f7e8a0bddda45d78c3956bcff44ea1  build/flow/final/halfbeak.def
8b6408cf1600e60bede66705aa779c01c35c7fffebb61cefb0a73a819ca3fb0d  build/flow/final_recovered/halfbeak.def
792409447c4ce15e093d27ae9ac24b2658d4f078ddd33e8619328d8cb08c4fdf  build/fast/flow/final/halfbeak.def
95e9880dc8d2b910c8096fdc7f712fbe96de6ba2dad7bae4e445e5a43bf152d3  build/fast/flow/final_recovered/halfbeak.def
2487a74acd14f84be61a88c6bd32a1b82064eac6e7ed9f75e07ca7f5920af122  rtl/hb_sync.sv
a63f1ab926fbfbafe0a181aaee497db479dbcee741497cb08f3b005533ba5fc1  rtl/hb_reset_sync.sv
271bc866edbc4d6cf7af6e013ac341488180abaec9caff138560c072317e673e  rtl/hb_clock_gate.sv
280b76901592e4facca51a52f105b9f514907b846422657d89447e91994cdb82  rtl/hb_sram_256x64.sv
a3d1d58b1a7e4025df07285739f3b40d4ca8e403a0d2f7c43bdf05ba132a43f8  rtl/hb_booth_recode.sv
156dd3e7815ddfe06a9160e4ba97d47800eccac3e67df94055dd15dd36c9603f  rtl/hb_booth_row.sv
08340587807beda0aee344a5337e8cc424d1186b7f494d7460518ba789136642  rtl/hb_csa_level.sv
3d8493941c182d71b228d3e943be1554cfdf9406095e5dbd058dc2b2f905ffcc  rtl/hb_dot2.sv
de350e746d8443b32cafc0b81e1bbbdce4ccfac18f10716590cba78486c1b48c  rtl/hb_lane.sv
5eb3ea3e6940768a3982333ce4100ba44d12a7268091a409db8ff9da23e5de0e  rtl/hb_edge_in.sv
d8c549421c8f9264804417344acbc523af1786648e99f3fe68db91d9fefd3b2a  rtl/hb_sequencer.sv
3dd1ec4c94ee3aa348dcc44409f750ecd03f33712d96686a7c1ba1cad0b5fd12  rtl/hb_gain_multiplier.sv
01af6606f3f6968eabd5cd989e88f306f881bb688976d5a0a6152458c6b235b0  rtl/hb_out_stage.sv
86d3b0c14058b0abcbfe15ac5d17503c64a29a56896d1a640e23f6ac9d3d6414  rtl/hb_apb_if.sv
ada0e145d6f79bfc9e61246ddfd30ef65e596e10e5d4a982487abe21f5fbdb08  rtl/hb_csr.sv
42b929d3535dbb69d9343425e011bb37d191ec963afeba0ff2fb1d126e8ffe97  rtl/halfbeak.sv
