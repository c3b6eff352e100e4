# Lane partition sign-off

include = "signoff/adccal_lane.limits.toml"
design = "designs/adccal_lane.json"

[files]
synth = "build/adccal_lane/1_synth.v"
odb = "build/adccal_lane/6_final.odb"
gds = "build/adccal_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/adccal_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adccal_lane.shift.sdc"]

# The top's memories, for the top's bench that tests the lane where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# Every port is driven and loaded by the top's cells
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Converter, 50 ps of the top's wiring added to its 750 and 850 ps
[[timing.port]]
name = "adc*"
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.90]
against = "pin"

# Core side: the lane keeps 40% of the period and gives the top 60%
[[timing.port]]
name = "frame_tick"
modes = ["func"]
input_ns = [0.0, 0.5647]

[[timing.port]]
name = "trim_*"
modes = ["func"]
input_ns = [0.0, 0.5647]

[[timing.port]]
name = "cfg_trim_en"
modes = ["func"]
input_ns = [0.0, 0.5647]

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 0.5647]

[[timing.port]]
name = "feed_*"
modes = ["func"]
output_ns = [0.0, 0.5647]

[[timing.port]]
name = "frame_seen"
modes = ["func"]
output_ns = [0.0, 0.5647]

[[timing.port]]
name = "align_err"
modes = ["func"]
output_ns = [0.0, 0.5647]

# Asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from = ["rst_lane_n", "rst_core_n"]
reason = "asynchronous resets at the pins, taken through reset_sync in each domain they clear"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_dither_en"]
reason = "static enable from the top's CLK_CORE registers, taken into LCLK through cdc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["ebuf.write_gray"]
reason = "Gray-coded write pointer of the elastic buffer, two-flop synchronizer in CLK_CORE"

[[crossing]]
scheme = "qualified"
from = ["ebuf.slots[*].slot_data"]
reason = "buffer entries, read in CLK_CORE only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "static"
from = ["cfg_lane_id"]
reason = "lane number, tied at the top, seeds the PRBS at the LCLK side reset"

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
