include = "signoff/ekf_tracker.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/eco2/synth/ekf_tracker.v"
def = "build/flow/final/ekf_tracker.def"
gds = "build/flow/final/ekf_tracker.gds"

[[mode]]
name = "func"
sdc = ["constraints/ekf_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ekf_tracker_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ekf_tracker_capture.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_models.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tech/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sram_models.v"]

# scan is inserted by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL declares the scan ports with scan_out tied low"

# clock-domain crossings; the test-mode reset entry must come first
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["core_rst_n"]
reason = "in test modes scan_mode bypasses u_core_reset, so the tester drives the core reset straight from the pin, timed to core_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.first_q", "u_core_reset.second_q"]
reason = "asynchronous core reset, asserted at once and released through the two flops of u_core_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_req_fifo.wr_gray", "u_req_fifo.rd_gray", "u_rsp_fifo.wr_gray", "u_rsp_fifo.rd_gray"]
stages = 3
reason = "Gray-coded FIFO pointers through three stages, one more than the reset copies, so a half is cleared before it can see the other half's cleared pointer"

[[crossing]]
scheme = "qualified"
from = ["u_req_fifo.storage", "u_rsp_fifo.storage"]
reason = "FIFO words, read only at addresses that the synchronized write pointer has passed"

[[crossing]]
scheme = "synchroniser"
from = ["fabric_rst_n"]
to = ["u_fabric_alive.chain"]
reason = "fabric reset copy into the core domain, both edges synchronized in two core stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_alive.chain"]
to = ["u_core_ready.chain"]
reason = "core copy of the fabric reset returned to the fabric domain as CORE_READY, two fabric stages"

# SRAM pins with a limit that no kit cell meets
[[timing.macro_pin]]
name = ["u_*/u_macro/addr0*", "u_*/u_macro/wmask0*", "u_*/u_macro/addr1*"]
reason = "the SRAM's 0.04 ns slew limit on address and mask pins lies below what any kit cell gives at the slow corner; each pin is driven by a strong buffer beside it and held to the SDC's limit"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ both start a transfer, so the low bit of HTRANS carries nothing for this slave"

# workload power at tt, at most 140 mW (Specification, section Power)
[[goal]]
figure = "power_mw"
max = 140

# Release 1.5 is an ECO on release 1.4's routed database, which make rebuilds
# from release 1.4's RTL (eco2/): one input pin moves to another net, the two
# nets are routed again, and no cell is added, moved, resized or removed.
[frozen]
start = "build/flow/eco/ekf_tracker.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
