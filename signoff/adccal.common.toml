# Top level sign-off settings, included by adccal.toml: modes, macros, power, port budgets, crossings, scan and
# allowances

[[mode]]
name = "func"
sdc = ["constraints/adccal.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adccal.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.v"]

# The hardened lane, from its own run
[[macro]]
name = "adccal_lane"
lef = "build/adccal_lane/adccal_lane.lef"
gds = "build/adccal_lane/6_final.gds"
lib = { slow = "build/adccal_lane/adccal_lane_ss.lib", typical = "build/adccal_lane/adccal_lane_tt.lib", fast = "build/adccal_lane/adccal_lane_ff.lib" }
report = "build/signoff/adccal_lane/report.json"

# The chip's grid feeds both rails on the M7 straps, at the points in adccal.feeds.toml
[power]
macro_mw = { fakeregfile_128x64 = 2.5, fakeram_256x64 = 2.0 }

# Every port is driven and loaded by the SoC's cells
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Asynchronous inputs
# Each lane takes its resets into its own domains through reset_sync, which the lane's sign-off checks.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_lane0_n", "rst_lane1_n", "rst_lane2_n", "rst_lane3_n"]
to = ["u_lane*.rst_core_n", "u_lane*.rst_lane_n"]
reason = "asynchronous resets passed to the lanes' pins, where each lane synchronizes them in every domain it clears"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lane0_n", "rst_lane1_n", "rst_lane2_n", "rst_lane3_n", "presetn"]
reason = "asynchronous resets at the pins, taken through reset_sync in each domain they clear"

# APB handshake between PCLK and CLK_CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge"]
reason = "request and acknowledge levels of the APB handshake, each taken through cdc_sync in the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_addr", "u_apb_regs.request_write", "u_apb_regs.request_wdata"]
reason = "request held in PCLK while the request level is up; the core takes it once request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.answer_data"]
reason = "answer held in CLK_CORE until the request falls; PCLK takes it once acknowledge_sync shows the acknowledge"

[[crossing]]
scheme = "other"
from = ["u_apb_regs.dither_enable"]
to = ["u_lane*.cfg_dither_en"]
reason = "a CTRL level that each lane takes into LCLK through its own cdc_sync, which the lane's sign-off checks"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan enable, held at 0 in function and at 1 while shifting"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched into chains after synthesis"

# APB inputs the register block does not use
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is not decoded"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "a transfer is taken in its setup phase, which APB3 marks by apb_psel alone, and apb_pready is raised no earlier than the access phase that always follows"
