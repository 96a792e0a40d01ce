# MACROS
# The kit's models OR each write into the old word, so every shape is simulated with its own model.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement; the RTL leaves scan_in unread and ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fill_fifo.wr_gray", "u_fill_fifo.rd_gray", "u_drain_fifo.wr_gray", "u_drain_fifo.rd_gray"]
reason = "FIFO pointers in Gray code, so that one bit changes for each write or read; each enters a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_fill_fifo.wr_request", "u_fill_fifo.wr_ack", "u_fill_fifo.rd_request", "u_fill_fifo.rd_ack",
        "u_drain_fifo.wr_request", "u_drain_fifo.wr_ack", "u_drain_fifo.rd_request", "u_drain_fifo.rd_ack"]
reason = "reset handshake levels between the two sides of each FIFO, each held until the other side has answered it through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fill_fifo.g_entry*word", "u_drain_fifo.g_entry*word"]
reason = "FIFO words are written in the source domain and loaded into the output register only when the synchronized write pointer shows them, through a clock gate that this pointer enables"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "noc_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer in each domain that they reach (core_rst_n in both)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "noc_rst_n"]
modes = ["shift"]
reason = "in scan test test_mode is 1, so the tester drives both resets past the synchronizers and holds them while it shifts"
