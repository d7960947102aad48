// Abutted L1 and L5 instances sharing the configuration chain and epoch bus.
module stap_pair (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic [7:0]  cfg_in_data,
  input  logic        cfg_in_start,
  input  logic        cfg_in_valid,
  output logic [7:0]  cfg_out_data,
  output logic        cfg_out_start,
  output logic        cfg_out_valid,

  input  logic [31:0] epoch_in,
  output logic [31:0] epoch_out,

  input  logic        l1_smp_valid,
  input  logic [47:0] l1_smp_i,
  input  logic [47:0] l1_smp_q,
  output logic        l1_out_valid,
  output logic [15:0] l1_out_i,
  output logic [15:0] l1_out_q,
  output logic        l1_out_blank,
  input  logic [7:0]  l1_scan_in,
  output logic [7:0]  l1_scan_out,

  input  logic        l5_smp_valid,
  input  logic [47:0] l5_smp_i,
  input  logic [47:0] l5_smp_q,
  output logic        l5_out_valid,
  output logic [15:0] l5_out_i,
  output logic [15:0] l5_out_q,
  output logic        l5_out_blank,
  input  logic [7:0]  l5_scan_in,
  output logic [7:0]  l5_scan_out
);

  logic [7:0]  link_data;
  logic        link_start;
  logic        link_valid;
  logic [31:0] link_epoch;

  // WEST INSTANCE
  stap u_l1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .smp_valid     (l1_smp_valid),
    .smp_i         (l1_smp_i),
    .smp_q         (l1_smp_q),
    .out_valid     (l1_out_valid),
    .out_i         (l1_out_i),
    .out_q         (l1_out_q),
    .out_blank     (l1_out_blank),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_start  (cfg_in_start),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_out_data  (link_data),
    .cfg_out_start (link_start),
    .cfg_out_valid (link_valid),
    .cfg_id        (4'd1),
    .epoch_in      (epoch_in),
    .epoch_out     (link_epoch),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (l1_scan_in),
    .scan_out      (l1_scan_out)
  );

  // EAST INSTANCE
  stap u_l5 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .smp_valid     (l5_smp_valid),
    .smp_i         (l5_smp_i),
    .smp_q         (l5_smp_q),
    .out_valid     (l5_out_valid),
    .out_i         (l5_out_i),
    .out_q         (l5_out_q),
    .out_blank     (l5_out_blank),
    .cfg_in_data   (link_data),
    .cfg_in_start  (link_start),
    .cfg_in_valid  (link_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_start (cfg_out_start),
    .cfg_out_valid (cfg_out_valid),
    .cfg_id        (4'd2),
    .epoch_in      (link_epoch),
    .epoch_out     (epoch_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (l5_scan_in),
    .scan_out      (l5_scan_out)
  );

endmodule
