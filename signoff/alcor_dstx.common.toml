# Shared by the configurations of both slices and both speed grades: alcor_dstx_1250.toml at 1.25 GHz and
# alcor_dstx.toml at 1.125 GHz judge the standard slice's layout, alcor_dstx_narrow_1250.toml and
# alcor_dstx_narrow.toml the narrow slice's. Modes and power, where the grades differ, stand in each, and each
# slice's bump feeds in its own sources file.

# PORTS THE REQUIREMENTS LEAVE OPEN
# These hold the constraints to the assumptions that they state: an AHB input budget for HRESETn, the passing
# bus's output budget for frm_ready and scan_out, the tester's fifth of a period in test, and the neighbours' BUFx4
# and 2 fF.
[[timing.port]]
name = "rst_ahb_n"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "frm_ready"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

# MACROS
# Power analysis reads copies of the kit's views with internal and leakage power at zero, because [power] macro_mw
# already counts each macro as read every cycle. Their timing is the kit's.
[[macro]]
name = "fakeram_256x128"
lib = "build/lib/fakeram_256x128.lib"

[[macro]]
name = "fakeram7_256x34"
lib = "build/lib/fakeram7_256x34.lib"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan step swaps the flops and stitches the chains after the first placement, and scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# PORTS THAT THE SPECIFICATION FIXES
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave answers every transfer with zero wait states and OKAY, so HREADYOUT is tied to 1 and HRESP to 0"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are at word addresses with byte lanes not decoded, and NONSEQ and SEQ are served alike"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_line_n"]
modes = ["func"]
reason = "both resets are asserted at any time and reach only two-flop synchronizers in their own domain and in the core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_line_n"]
modes = ["shift", "capture"]
reason = "the synchronizers have no bypass in test, so capture sees the same chains as functional mode and shift holds both resets high"

# This entry must come before the synchronizers, because a chain may end on the source flop of one.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "outside shift each scan_out pin shows the last flop of its chain, whatever its clock, and the tester reads it in shift alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets.u_sync_core.second_stage", "u_resets.u_sync_line.second_stage", "u_line_path.core_running"]
reason = "reset levels: the core's seen in the line domain, the line's in the core and in STATUS.LINE_READY, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_path.u_tx_fifo.wr_gray", "u_line_path.u_tx_fifo.rd_gray"]
reason = "Gray-coded pointers of the TX FIFO, through two flops on the far side"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_path.u_line_out.ends_sent", "u_line_path.u_line_out.stopped", "u_line_path.core_alive"]
reason = "Gray count of frame ends sent and the read side's reset level, each through two flops in the core, and the core reset level through two flops in the line domain"

[[crossing]]
scheme = "qualified"
from = ["u_line_path.u_tx_fifo.memory"]
reason = "FIFO words, read on the line side only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets.rst_ahb_q_n"]
reason = "the registered AHB reset level, seen in the core through two flops so that the core resets its side of the command handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_ahb.request", "u_cmd_core.handshake_state"]
reason = "command request level from the AHB side and the Gray-coded handshake state back"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_ahb.request_op", "u_cmd_ahb.request_index", "u_cmd_ahb.request_key", "u_cmd_ahb.request_pn",
        "u_cmd_ahb.request_parity_invert", "u_cmd_ahb.request_fec_en", "u_cmd_ahb.request_sci_mac"]
reason = "command payload, held from the request until the handshake returns to idle, and read only while the synchronized request is up"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_core.status_busy", "u_cmd_core.status_core_ready", "u_event_sync.request", "u_event_sync.acknowledge"]
reason = "status levels and the four-phase request and acknowledge of each event, through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_pn_event_sync.request", "u_pn_event_sync.acknowledge"]
reason = "request level of the threshold event from the core and its acknowledge back, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_pn_event_sync.request_index"]
reason = "association index of the event, set with the request's rise and read only at the rise of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
reason = "counter snapshot, stable before the core acknowledges SNAPSHOT, and copied on the synchronized acknowledge"
