# Top level sign-off: release 1.2's metal-only change of release 1.1's top
# The change's sources are the patched copy that make eco-copy writes to build/eco, and its layout is the spare
# map applied to release 1.1's final top in build/adccal_eco. The limits are the top's locked ones.

include = ["signoff/adccal.limits.toml", "signoff/adccal.feeds.toml", "signoff/adccal.common.toml"]
design = "build/eco/design.json"
patience = 3

# The change's build folder, and release 1.1's final top, which the change starts from
[vars]
eco = "build/adccal_eco"
base = "build/adccal/6_final.odb"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# The change is made in the metal layers alone, on release 1.1's spare cells
[frozen]
start = "$base"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M7", "M8", "M9", "V7", "V8", "V9"]
except = ["spare_06_dffhqn_0", "spare_07_dffhqn_0", "spare_08_dffhqn_0", "spare_22_dffhqn_0"]
reason = "the used spare flops are clocked from the nearest CLK_CORE leaf net, so each is a new clock sink"

# The change's own targets: no cell added, removed, resized or moved, at most 80 nets routed again, and no
# wire added on M7 and above, where release 1.1 has 2.368 um of M7 and none on M8 or M9
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80

[[goal]]
figure = "wire_length_M7_um"
max = 2.37

[[goal]]
figure = "wire_length_upper_um"
value = "wire_length_M8_um + wire_length_M9_um"
max = 0
