# Archerfish-BIN, flat block: sign-off settings that every layout variant shares
# Included by signoff/afbin.toml (the flow's layout) and signoff/afbin_eco.toml (the
# metal-only ECO variant); each of those names its own files.
design = "design.json"

# Functional mode: 909 ps core clock, scan off, resets through their synchronisers
[[mode]]
name = "func"
sdc = ["flow/afbin.sdc"]

# Scan shift: both clocks at 10 ns, scan_en and test_mode held at 1
[[mode]]
name = "shift"
sdc = ["flow/afbin.sdc"]

# SRAM macros of the kit, simulated by our own models (writes replace, reads hold)
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched after global placement"

# Reset pins in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous pins, each synchronised by two flops into clk and into pclk"

# Clock and reset pins: no budget, the same driver as the data ports
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# Scan and test pins: the core ports' budget in both modes
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
input_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"

# Data ports in shift mode: the functional budgets, against the 10 ns shift clock
[[timing.port]]
name = "geo_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "rast_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# APB requests and toggles into the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb.conf_request", "u_regs.u_apb.flush_toggle", "u_regs.u_apb.commit_toggle", "u_regs.u_apb.snap_request"]
reason = "one-bit levels from pclk, each into its own two-flop afbin_sync on clk"

# Core acknowledges into the APB clock
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.conf_seen", "u_regs.u_core.snap_seen"]
reason = "one-bit levels from clk, each into its own two-flop afbin_sync on pclk"

# Configuration words into the core clock
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.conf_enable", "u_regs.u_apb.conf_guard_x", "u_regs.u_apb.conf_guard_y", "u_regs.u_apb.conf_probe_id", "u_regs.u_apb.conf_probe_gen"]
reason = "held in pclk from the request until its acknowledge; clk loads them on the synchronised request edge"

# Status snapshot into the APB clock
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.snap_active_buf", "u_regs.u_core.snap_tables_valid", "u_regs.u_core.snap_commit_echo", "u_regs.u_core.snap_commit_busy", "u_regs.u_core.snap_enable", "u_regs.u_core.snap_busy", "u_regs.u_core.snap_probe_gen", "u_regs.u_core.snap_probe_valid", "u_regs.u_core.snap_probe_cycles", "u_regs.u_core.snap_prims", "u_regs.u_core.snap_pairs", "u_regs.u_core.snap_beats", "u_regs.u_core.snap_batches"]
reason = "held in clk from the snapshot until the next request; pclk loads it on the synchronised acknowledge edge"

# Coverage: lane selection at NUM_LANES = 1
[[coverage.exclude]]
module = "afbin_adm"
text = ["if (lane == LANE_BITS'(i)) begin", "lane <= (lane == LANE_BITS'(NUM_LANES - 1)) ? '0 : lane + 1'b1;"]
reason = "NUM_LANES is 1, so the lane index is always 0 and the other arm is never taken"

[[coverage.exclude]]
module = "afbin_rep"
text = ["if (next_lane == LANE_BITS'(i)) begin", "next_lane <= next_lane == LANE_BITS'(NUM_LANES - 1) ? '0 : next_lane + 1'b1;"]
reason = "NUM_LANES is 1, so the lane index is always 0 and the other arm is never taken"

[[coverage.exclude]]
module = "afbin_xbar"
text = ["if (head_lane[v] == LANE_BITS'(i)) begin"]
reason = "NUM_LANES is 1, so the lane index is always 0 and the other arm is never taken"

# Coverage: release start without a release
[[coverage.exclude]]
module = "afbin_rel"
text = ["else if (~start)"]
reason = "admission pulses release_start for one cycle, and only after release_done of the batch before, when the release is idle and armed, so start never stays high without starting a release"

# APB address bits below the word
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word at a word address, so the byte offset within the word selects nothing"
