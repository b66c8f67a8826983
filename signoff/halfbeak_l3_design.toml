# Macros, scan, structure and crossings of the three-lane engine. Its source
# is release 1.2's with LANES = 3, the clamp count and the mend of the reset
# synchronizers, patched into copies by make, and every bench run takes
# +lanes=3.

design = "design_l3.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan and are stitched after the first global placement"

# Ports held by the interface
[[allow]]
what = "constant_output"
names = ["pix_tdata[12]", "pix_tdata[13]", "pix_tdata[14]", "pix_tdata[15]",
         "pix_tdata[28]", "pix_tdata[29]", "pix_tdata[30]", "pix_tdata[31]",
         "pix_tdata[44]", "pix_tdata[45]", "pix_tdata[46]", "pix_tdata[47]",
         "pix_tdata[60]", "pix_tdata[61]", "pix_tdata[62]", "pix_tdata[63]"]
reason = "each 16-bit pixel field carries a 12-bit gray level, and its upper four bits are zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded"

# Register bus crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.req", "u_csr.ack"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.write", "u_apb_if.word_address", "u_apb_if.wdata"]
reason = "direction, address and write data are held while the request is high and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.rdata", "u_csr.err"]
reason = "read data and the error bit are held while the acknowledge is high and taken on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_rst_sync_core.async_meta", "u_rst_sync_core.async_out", "u_rst_sync_core.sync_meta"]
reason = "asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_rst_sync_apb.async_meta", "u_rst_sync_apb.async_out", "u_rst_sync_apb.sync_meta",
      "u_rst_sync_apb_core.async_meta", "u_rst_sync_apb_core.async_out", "u_rst_sync_apb_core.sync_meta"]
reason = "asserted asynchronously and released through the register bus reset synchronizers, one for each clock"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["presetn"]
reason = "the asynchronous copy of presetn stops a new request at once, which the handshake's request flag (and, where synthesis keeps it apart, its release flag) sees; a request starts only while that copy is high, and its release comes through the synchronizer"

# Unit bench of the register bus block and the output stage, which sees the
# clk cycle in which a TILE_COUNT access executes
[[extra_bench]]
top = "tile_count_tb"
files = ["tests/tile_count_unit.sv", "tests/tile_count_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
