# ============================================================================
# ssbm_block.toml : macros, crossings and scan of the ssbm block
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_rx_n"]
modes  = ["func"]
reason = "asynchronous resets, released by a two-flop synchronizer in each domain that they reach"

# scan_en into each OCC's synchronizer has no entry: the crossing search
# holds scan_en at 0, as [[inserted]] states, so it never meets that path. The
# shift SDC bounds it at 4 ns plus one period of the OCC's clock.

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "FIFO pointers in Gray code, so a pointer sampled while it changes is off by one position at most; two-flop synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_report.snap_req_tgl", "u_ingress.snap_ack_tgl"]
reason = "status snapshot request and acknowledge cross as toggles, never as single-cycle pulses; two-flop synchronizer each"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.words"]
to     = ["u_parser.word"]
reason = "FIFO words are read only below the synchronized write pointer, so a word is stable for at least two clk_core cycles before it is read"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress.snap_received", "u_ingress.snap_dropped"]
to     = ["u_report.status_received", "u_report.status_rx_dropped"]
reason = "rx counters are copied into held registers before the acknowledge toggles, and the report reads them only after the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The feed points under the bump pads are written by the power grid stage of
# the layout. The committed copy must equal the one of the current floorplan.
[[rebuilt]]
committed = "signoff/ssbm_power.toml"
built     = "$layout/reports/asap7/ssbm/base/power_sources.toml"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan, which moves each scan output gate onto its chain's last flop"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["rx_tag[13]", "rx_tag[14]", "rx_tag[15]"]
reason = "reserved tag bits, which the interface specification (Table 3.2) requires to be 0 and the block ignores"
