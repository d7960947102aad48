rtl/stap_pkg.sv
rtl/stap_rst_sync.sv
rtl/stap_clock_gate.sv
rtl/stap_cmul.sv
rtl/stap_squarer.sv
rtl/stap_detector.sv
rtl/stap_dly_ram.sv
rtl/stap_lane_cfg.sv
rtl/stap_lane_weights.sv
rtl/stap_lane.sv
rtl/stap_mask_ram.sv
rtl/stap_mask.sv
rtl/stap_slot.sv
rtl/stap_config.sv
rtl/stap_combiner.sv
rtl/stap_solver.sv
rtl/stap.sv
