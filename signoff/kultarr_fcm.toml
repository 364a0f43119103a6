include = "signoff/kultarr_fcm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# CORNERS
# The I/O cells' Liberty is added to each locked corner.

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/kultarr_fcm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kultarr_fcm_shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PORTS
# The board's 8 pF lies above every output pad's own Liberty limit (about
# 2.1 pF, 2.2 pF for the tri-state pad, at the slow corner), while the pads'
# tables reach 10 to 30 pF.

[[timing.macro_pin]]
name = ["u_pad_txclk.u_io/pad", "g_pad_txd*.u_pad.u_io/pad", "g_pad_txk*.u_pad.u_io/pad", "u_pad_miso.u_io/pad", "g_pad_scan_out*.u_pad.u_io/pad"]
reason = "the board's 8 pF load is above the output pad's Liberty limit; the pad's delay tables cover it"

# CROSSINGS
# The clocks rxclk, core and sclk are mutually asynchronous. Every path
# between them is bounded in the SDC by set_max_delay -ignore_clock_latency
# at the shorter period of the two, with no hold check.

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.wr_gray_q", "u_core.u_fifo.wr_pointer_q[2]"]
reason = "FIFO write pointer in Gray code into u_wr_gray_sync. Its top bit equals the binary pointer's top bit, so synthesis keeps one flop for both, named wr_pointer_q[2]"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.storage_q"]
to = ["u_core.u_fifo.rd_data"]
reason = "FIFO words are written on the edge that advances the Gray pointer and are read only once the synchronized pointer covers them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_align.aligned"]
to = ["u_core.u_aligned_sync.stage_q"]
reason = "ALIGNED status flag, a slow level read by STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.core_ready_q"]
to = ["u_core.u_ready_sync.stage_q"]
reason = "core_ready, a level that enables the aligner's FIFO writes once the clear sweep is done"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.req_toggle"]
to = ["u_core.u_spi_bridge.u_request_sync.stage_q"]
reason = "SPI request toggle, flipped once per completed command"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_kind", "u_core.u_spi_slave.req_addr", "u_core.u_spi_slave.req_data"]
reason = "request registers, loaded with the toggle's flip and cleared only by rst_n; the bridge takes them when the synchronized toggle differs from its own copy"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_bridge.rsp_status", "u_core.u_spi_bridge.rsp_data"]
to = ["u_core.u_spi_slave.response_q"]
reason = "response registers, static in the core from the end of the core's response until the next request; the SPI slave loads them after the 8-cycle dummy byte, which covers the core's longest response"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.core_running_q"]
to = ["u_core.u_running_sync.stage_q"]
reason = "core-running flag, a level that rises once the core leaves reset; the SPI slave refuses commands until it has crossed"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous chip reset, released in each clock domain through its own fcm_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds rst_n high while it shifts"

[[crossing]]
scheme = "other"
from = ["cs_n"]
reason = "cs_n high clears the SPI bit counter and shift register asynchronously while sclk idles low; its release is timed against sclk by the port budget"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, held at 0 in functional use and at 1 for the whole of a scan shift"

# SCAN
# The flow swaps every flop for its scan twin and stitches the chains by
# location after placement. The RTL has the scan ports, with scan_out tied
# low through test_mode.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan_en drives every SCE pin added by the scan swap, and each chain runs from scan_in[i] to the scan_out[i] gate"

# POWER
# The workload spends most of its run on configuration and readback over
# SPI, so power is taken over the frame traffic alone, between the figures
# that the workload prints at its start and end, and the drop is judged at
# the sustained frame rate. The VDD and VSS block pins lie on the supply pads'
# bond pads, so the grid is fed at the pads only.

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
