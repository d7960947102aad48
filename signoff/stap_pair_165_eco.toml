include = "signoff/stap_pair_165.limits.toml"
design = "designs/stap_pair_165_eco.json"

[files]
synth = "build/stap_pair_165_eco/synth/stap_pair.v"
def = "build/stap_pair_165_eco/final/stap_pair.def"
gds = "build/stap_pair_165_eco/final/stap_pair.gds"

# Release 2.0's pair as it stands, with release 2.1's macro in it
[frozen]
start = "build/releases/2.0/build/stap_pair/final/stap_pair.def"
keep = ["netlist", "placement", "base_layers", "pins", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.1 changes the macro's metal only, so the pair's netlist, placement and wires stay release 2.0's"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "stap"
lef = "build/stap_165_eco/views/stap.lef"
gds = "build/stap_165_eco/final/stap.gds"
lib = { slow = "build/stap_165_eco/views/stap_slow.lib", typical = "build/stap_165_eco/views/stap_typ.lib", fast = "build/stap_165_eco/views/stap_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/stap_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stap_pair_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["l1_scan_in*", "l1_scan_out*", "l5_scan_in*", "l5_scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched inside each macro"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["func"]
reason = "the reset enters each macro at its pin and is released there by the macro's own two-flop synchronizer, which the macro's sign-off checks"

# In function the scan chain ends are plain register pins next to the sample and output pins.
[[timing.port]]
name = "l*_scan_in*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "l*_scan_out*"
modes = ["func"]
output_ns = [0.0, 3.3]

# In shift the tester reaches the chains through the chip's pads and test multiplexers,
# which take up to 16 ns each way of the 40 ns shift period.
[[timing.port]]
name = "l*_scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "l*_scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# The neighbouring blocks keep their function timing while the pair shifts.
[[timing.port]]
name = "l*_smp_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "l*_out_*"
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
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses each macro's reset synchronizer, so the tester drives the reset directly"
