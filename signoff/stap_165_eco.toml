include = ["signoff/stap_165.limits.toml", "signoff/stap_165_eco_frozen.toml"]
design = "designs/stap_165_eco.json"
patience = 3

[files]
synth = "build/stap_165_eco/synth/stap.v"
def = "build/stap_165_eco/final/stap.def"
gds = "build/stap_165_eco/final/stap.gds"

# Release 2.0's routed macro, rebuilt in ace1080's own tree, is the ECO's start. The used spares
# are listed in signoff/stap_165_eco_frozen.toml.
[frozen]
start = "build/releases/2.0/build/stap/final/stap.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["TopMetal1", "TopVia1"]
reason = "a metal-only ECO: the patch rewires spare cells of release 2.0, whose base layers, fill, pins and supply grid stay"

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to the next, open while the launching branch's clock is low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the two-flop synchronizer"

# In function the scan chain ends are plain register pins next to the sample and output pins.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.3]

# In shift the tester reaches the chains through the chip's pads and test multiplexers,
# which take up to 16 ns each way of the 40 ns shift period.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# The neighbouring blocks keep their function timing while this one shifts.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "epoch_*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[crossing]]
scheme = "static"
from = ["cfg_id"]
reason = "instance ID strap tied at the chip top and never changed while the block runs"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the reset directly"

[decks]
extra_rules = false
