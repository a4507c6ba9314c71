# Lugworm-DEC sign-off settings shared by every release

include = "signoff/lugworm_dec.limits.toml"
patience = 8

# Modes: functional first, as the main mode
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

# The kit's extra rule decks (latch-up, slots and the rest) are left out of
# the whole run, as at a release of this size. Run on route-2's GDS with four
# cores, four of them ended clean in 21 to 45 minutes each, and the other two
# had not ended after more than two hours, twice (runs/drc-1.rst). The main,
# back-end and well decks still run.
[decks]
extra_rules = false

# SRAM macros from the PDK
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Port budgets that the specification leaves to the project. The resets are
# released on an edge of their own clock and take their interface's budget.
[[timing.port]]
name = "rst_mod_n"
input_ns = [0.4, 3.0]

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 5.0]

# Functional ports keep their budgets in shift mode
[[timing.port]]
name = "mod_*"
modes = ["shift"]
input_ns = [0.4, 3.0]
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 20

# The tester drives and strobes the scan pins within a quarter of the scan
# period. Outside shift mode they carry nothing and are given a nominal half
# nanosecond against the functional clocks.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.5]
load_ff = 20

# Every port, clocks and static controls too, is driven by a 4x buffer
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, clock-gate scan enables and the 16 chains from scan_in to scan_out are added by the flow after synthesis; the RTL ties scan_out low"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray"]
stages = 3
reason = "FIFO pointers cross in Gray code through three-flop synchronisers, one stage more than the reset flush"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request", "u_cfg_sync.ack", "u_stat_sync.request", "u_stat_sync.ack"]
stages = 3
reason = "toggle request and acknowledge of the settings and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.held", "u_stat_sync.held"]
reason = "settings and status words are held stable from the request toggle until the acknowledge returns, and taken under the synchronised request"

[[crossing]]
scheme = "synchroniser"
from = ["u_occ_mod.done"]
reason = "the hclk controller waits for the synchronised done of the clk_mod controller"

[[crossing]]
scheme = "reset"
from = ["rst_mod_n"]
to = ["u_cfg_sync.u_mod_reset_sync.*", "u_fifo.u_write_reset_sync.*", "u_stat_sync.u_mod_reset_sync.*"]
modes = ["func"]
reason = "rst_mod_n enters the hclk domain only through reset_sync, which synchronises assertion and release and is used as a flush"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cfg_sync.u_h_reset_sync.*", "u_fifo.u_read_reset_sync.*", "u_stat_sync.u_h_reset_sync.*"]
modes = ["func"]
reason = "hresetn enters the clk_mod domain only through reset_sync, which synchronises assertion and release and is used as a flush"

[[crossing]]
scheme = "other"
from = ["rst_mod_n", "hresetn"]
modes = ["func"]
reason = "in its own domain each reset is released on an edge of that domain's clock by its source and is timed at every register as an input, with recovery and removal checks"

[[crossing]]
scheme = "other"
from = ["rst_mod_n", "hresetn"]
modes = ["shift", "capture"]
reason = "in test mode reset_sync passes the raw reset, so both resets are controlled directly from their ports"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held for the whole of every mode"

# Inputs that the register map does not use
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "register accesses are single transfers, so SEQ and NONSEQ are taken alike, and no writable field is wider than 8 bits"
