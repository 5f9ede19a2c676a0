# The modes, crossings, allowed structures and inserted scan that every
# part's sign-off shares, at the stream load and at the all-macro BIST load.
# Each configuration names its own macros, layout and load.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# resets in the functional modes
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist", "tap"]
reason = "each raw reset clears only the first two stages of its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "bist", "tap"]
reason = "trst_n clears the TAP flops directly, so that the controller leaves Test-Logic-Reset on the first rising tck edge after release; with tms high at release every edge keeps it in Test-Logic-Reset, so a late release is harmless"

# the test modes bypass the reset synchronizers
[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["shift", "capture"]
reason = "presetn clears only the first two stages of the APB reset synchronizer, which the test-mode bypass leaves unobserved"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["shift", "capture"]
reason = "the TAP is off the scan chains and trst_n clears it directly, as in the functional modes"

# request, acknowledge and single-bit state
[[crossing]]
scheme = "synchroniser"
from = [
  "u_cdc_config.req", "u_cdc_config.ack",
  "u_cdc_status.req", "u_cdc_status.ack",
  "u_reset_sync_core.plain_second_n",
  "u_tap.bist_req", "u_mbist.start_ack", "u_mbist.bist_active", "u_mbist.done",
]
reason = "four-phase handshakes and level signals through two-flop synchronizers"

# held payloads
[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.payload", "u_cdc_status.payload", "u_tap.bist_mask"]
reason = "the payload is loaded before the request rises and held until the acknowledge returns; the destination loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail", "u_mbist.fail_macro", "u_mbist.fail_address", "u_mbist.fail_element", "u_mbist.fail_count"]
reason = "the BIST result holds while DONE is high, and the TAP captures it only behind the synchronized DONE"

# the TAP sees the core reset, which rst_n drives directly in test mode
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_tap.u_sync_core_reset.first_stage"]
modes = ["shift", "capture"]
reason = "in test mode rst_n is the core reset, and the TAP reads it through its own two-flop synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the widest writable register has 16 bits"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
