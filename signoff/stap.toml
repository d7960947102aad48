include = "signoff/stap.limits.toml"
design = "designs/stap.json"
patience = 3

[files]
synth = "build/stap/synth/stap.v"
def = "build/stap/final/stap.def"
gds = "build/stap/final/stap.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/stap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stap_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into eight chains in the layout"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the two-flop synchronizer"

[[allow]]
what = "unread_input"
names = ["scan_in*"]
reason = "scan inputs are read only once the chains are stitched in the layout"
