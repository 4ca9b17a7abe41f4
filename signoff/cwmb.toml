# ------------------------------------------------------------------
# cwmb.toml  Sign-off configuration of the cwmb block
# ------------------------------------------------------------------

include = "signoff/cwmb.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/cwmb.v"
def   = "build/flow/9_eco.def"
gds   = "build/flow/9_eco.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------
# Delivered views
# ------------------------------------------------------------------

# The abstract and the timing models are committed for chip integration; every run holds them to the ones that
# make views has just built
[[rebuilt]]
committed = "views/cwmb.lef"
built     = "build/views/cwmb.lef"

[[rebuilt]]
committed = "views/cwmb_*.lib"
built     = "build/views/cwmb_*.lib"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# The kit's extra DRC rules run on one core and take over an hour on a die of
# this size; they are left to the release run, as for every IHP block over
# 10,000 cells
[decks]
extra_rules = false

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

# Peak switching window of the sustained run after the first frame, found by tests/power/peak_window.py
from_ns = 339500
to_ns   = 340500

# The north-edge taps of the placed design (TopMetal2 pin centres), so the drop is judged fed from the north only
sources.VDD = [["TopMetal2",  300.0, 1842.2], ["TopMetal2",  840.0, 1842.2], ["TopMetal2", 1380.0, 1842.2],
               ["TopMetal2", 1965.0, 1842.2], ["TopMetal2", 2505.0, 1842.2]]
sources.VSS = [["TopMetal2",  390.0, 1842.2], ["TopMetal2",  930.0, 1842.2], ["TopMetal2", 1470.0, 1842.2],
               ["TopMetal2", 2010.0, 1842.2], ["TopMetal2", 2550.0, 1842.2]]

# ------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------

[[inserted]]
hold   = { test_scan_en = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "scan flops, the chains, the lock-up latch and the scan output gates are added after synthesis; scan shift is tested by the project's own shift simulation"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock to the next"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["g_fb[*].u_collar.fail_q", "g_map[*].u_collar.fail_q", "u_collar_acc.fail_q", "u_collar_ing.fail_q",
          "u_front_end.u_flush_from_core.ack_q", "u_front_end.u_flush_from_core.request_q",
          "u_front_end.u_flush_from_mac.ack_q", "u_front_end.u_flush_from_mac.request_q",
          "u_front_end.u_ingress_fifo.ing_a_men",
          "u_front_end.u_ingress_fifo.read_gray_core_q", "u_front_end.u_ingress_fifo.write_gray_q",
          "u_front_end.u_return_fifo.read_gray_q", "u_front_end.u_return_fifo.write_gray_q",
          "u_test_ctrl.u_mbist.done_q", "u_test_ctrl.u_mbist.fail_any_q", "u_test_ctrl.u_mbist.running_q",
          "u_test_ctrl.u_mbist.start_ack_q", "u_test_ctrl.u_tap.start_req_q"]
reason = "Gray FIFO pointers, flush request and acknowledge, the ING write enable for the MBIST idle test, and MBIST start and status, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_front_end.u_return_fifo.store_q"]
reason = "return FIFO words, read on clk_mac only after the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["rst_core_n"]
reason = "the core reset pin reaches only the capture stages of its reset synchronizers"

[[crossing]]
scheme = "other"
modes  = ["func", "mbist"]
from   = ["rst_mac_n"]
reason = "besides its reset synchronizer, the MAC reset pin clears the west port registers (mac_in_tready, mac_out) at once, because the MAC is in reset with them; their release is not timed, and a pulse that ends before the synchronized domain reset is applied releases them while their D inputs can be 1, a fault of release 1.1 that release 1.3 repairs"

[[crossing]]
scheme = "other"
modes  = ["func", "mbist"]
from   = ["test_trst_n"]
reason = "IEEE 1149.1 resets the TAP directly from test_trst_n; the TAP's state is held while test_tck is stopped around the release, as the test access protocol requires"
