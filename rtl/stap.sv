// Pulse blanker and four-element space-time adaptive beamformer.
module stap #(
  parameter int TAPS = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        smp_valid,
  input  logic [47:0] smp_i,
  input  logic [47:0] smp_q,

  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_blank,

  input  logic [7:0]  cfg_in_data,
  input  logic        cfg_in_start,
  input  logic        cfg_in_valid,
  output logic [7:0]  cfg_out_data,
  output logic        cfg_out_start,
  output logic        cfg_out_valid,
  input  logic [3:0]  cfg_id,

  input  logic [31:0] epoch_in,
  output logic [31:0] epoch_out,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic               rst_n;

  logic               accept;
  logic               accept_even;
  logic               early_valid;
  logic               cycle1;
  logic               cycle2;
  logic               cycle3;
  logic               cycle5;
  logic               cycle6;
  logic               cycle9;
  logic               cycle10;
  logic [15:0]        sample_count;
  logic [7:0]         stored_addr;
  logic [7:0]         ahead_addr;
  logic [7:0]         write_addr;
  logic [3:0]         elem_act;
  logic               solver_act;
  logic [7:0]         pre_guard_act;
  logic [3:0]         mu_shift_act;
  logic               even_act;

  logic               wr_valid;
  logic [7:0]         wr_addr;
  logic [15:0]        wr_data;
  logic [7:0]         rd_addr;
  logic [15:0]        rd_lane_data;
  logic [15:0]        lane_rd_data [4];
  logic               solver_en;
  logic [3:0]         elem_en;
  logic [7:0]         lookahead;
  logic [7:0]         pre_guard;
  logic [3:0]         mu_shift;
  logic               lookahead_wr;

  logic               mask_enable;
  logic               mask_write;
  logic [7:0]         mask_addr;
  logic [15:0]        mask_write_data;
  logic [15:0]        mask_read_data;
  logic [3:0]         filling;
  logic [3:0]         blk_b;
  logic [3:0]         blk_s;
  logic [3:0]         blk_fill;

  logic [2:0]         mask_bits [4];
  logic signed [30:0] psum_i [4];
  logic signed [30:0] psum_q [4];
  logic [3:0]         win_blank;
  logic [3:0]         win_skip;
  logic [25:0]        energy [4];

  logic               comb_valid;
  logic signed [15:0] comb_i;
  logic signed [15:0] comb_q;
  logic               comb_blank;

  logic signed [15:0] err_i;
  logic signed [15:0] err_q;
  logic signed [5:0]  step_r;
  logic [3:0]         commit;

  // RESET
  stap_rst_sync u_rst_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  // EPOCH
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_out <= '0;
    end else begin
      epoch_out <= epoch_in;
    end
  end

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // SLOT CONTROL
  stap_slot u_slot (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .elem_en       (elem_en),
    .solver_en     (solver_en),
    .lookahead     (lookahead),
    .pre_guard     (pre_guard),
    .mu_shift      (mu_shift),
    .accept        (accept),
    .accept_even   (accept_even),
    .early_valid   (early_valid),
    .cycle1        (cycle1),
    .cycle2        (cycle2),
    .cycle3        (cycle3),
    .cycle5        (cycle5),
    .cycle6        (cycle6),
    .cycle9        (cycle9),
    .cycle10       (cycle10),
    .sample_count  (sample_count),
    .stored_addr   (stored_addr),
    .ahead_addr    (ahead_addr),
    .write_addr    (write_addr),
    .elem_act      (elem_act),
    .solver_act    (solver_act),
    .pre_guard_act (pre_guard_act),
    .mu_shift_act  (mu_shift_act),
    .even_act      (even_act)
  );

  // CONFIGURATION
  stap_config #(
    .TAPS (TAPS)
  ) u_config (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .cfg_id        (cfg_id),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_start  (cfg_in_start),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_start (cfg_out_start),
    .cfg_out_valid (cfg_out_valid),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .rd_addr       (rd_addr),
    .rd_lane_data  (rd_lane_data),
    .solver_en     (solver_en),
    .elem_en       (elem_en),
    .lookahead     (lookahead),
    .pre_guard     (pre_guard),
    .mu_shift      (mu_shift),
    .lookahead_wr  (lookahead_wr),
    .early_valid   (early_valid),
    .filling       (filling),
    .sample_count  (sample_count)
  );

  assign rd_lane_data = lane_rd_data[0] | lane_rd_data[1] | lane_rd_data[2] | lane_rd_data[3];

  // LANES
  for (genvar e = 0; e < 4; e++) begin : g_lane
    stap_lane #(
      .TAPS    (TAPS),
      .ELEMENT (e)
    ) u_lane (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .smp_i        (smp_i[12*e +: 12]),
      .smp_q        (smp_q[12*e +: 12]),
      .smp_valid    (smp_valid),
      .accept       (accept),
      .accept_even  (accept_even),
      .en_prog      (elem_en[e]),
      .en_act       (elem_act[e]),
      .lookahead    (lookahead),
      .cfg_wr_valid (wr_valid),
      .cfg_wr_addr  (wr_addr),
      .cfg_wr_data  (wr_data),
      .cfg_rd_addr  (rd_addr),
      .cfg_rd_data  (lane_rd_data[e]),
      .blk_b        (blk_b[e]),
      .blk_s        (blk_s[e]),
      .blk_fill     (blk_fill[e]),
      .mask_bits    (mask_bits[e]),
      .psum_i       (psum_i[e]),
      .psum_q       (psum_q[e]),
      .win_blank    (win_blank[e]),
      .win_skip     (win_skip[e]),
      .energy       (energy[e]),
      .err_i        (err_i),
      .err_q        (err_q),
      .step_r       (step_r),
      .commit       (commit[e])
    );
  end

  // MASK LINE
  stap_mask #(
    .TAPS (TAPS)
  ) u_mask_line (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .accept         (accept),
    .cycle1         (cycle1),
    .cycle2         (cycle2),
    .cycle3         (cycle3),
    .cycle5         (cycle5),
    .stored_addr    (stored_addr),
    .ahead_addr     (ahead_addr),
    .write_addr     (write_addr),
    .elem_en        (elem_en),
    .elem_act       (elem_act),
    .lookahead      (lookahead),
    .pre_guard_act  (pre_guard_act),
    .lookahead_wr   (lookahead_wr),
    .mask_bits      (mask_bits),
    .ram_enable     (mask_enable),
    .ram_write      (mask_write),
    .ram_addr       (mask_addr),
    .ram_write_data (mask_write_data),
    .ram_read_data  (mask_read_data),
    .filling        (filling),
    .blk_b          (blk_b),
    .blk_s          (blk_s),
    .blk_fill       (blk_fill)
  );

  stap_mask_ram u_mask (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .enable     (mask_enable),
    .write      (mask_write),
    .addr       (mask_addr),
    .write_data (mask_write_data),
    .read_data  (mask_read_data)
  );

  // COMBINER
  stap_combiner u_combiner (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .cycle6    (cycle6),
    .cycle9    (cycle9),
    .elem_act  (elem_act),
    .filling   (filling),
    .psum_i    (psum_i),
    .psum_q    (psum_q),
    .win_blank (win_blank),
    .out_valid (comb_valid),
    .out_i     (comb_i),
    .out_q     (comb_q),
    .out_blank (comb_blank)
  );

  // OUTPUT ALIGNMENT
  // With TAPS = 2 the reference tap is tap 0, one sample newer than at TAPS 3
  // and 4, so each result is held back one slot to give the same K.
  if (TAPS == 2) begin : g_output_slot
    logic [4:0] valid_delay;

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_delay <= '0;
        out_valid   <= 1'b0;
        out_i       <= '0;
        out_q       <= '0;
        out_blank   <= 1'b0;
      end else begin
        valid_delay <= {valid_delay[3:0], comb_valid};
        out_valid   <= valid_delay[4];
        if (valid_delay[4]) begin
          out_i     <= comb_i;
          out_q     <= comb_q;
          out_blank <= comb_blank;
        end
      end
    end
  end else begin : g_output_direct
    assign out_valid = comb_valid;
    assign out_i     = comb_i;
    assign out_q     = comb_q;
    assign out_blank = comb_blank;
  end

  // SOLVER
  stap_solver u_solver (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .accept       (accept),
    .cycle2       (cycle2),
    .cycle6       (cycle6),
    .cycle10      (cycle10),
    .elem_en      (elem_en),
    .elem_act     (elem_act),
    .solver_en    (solver_en),
    .solver_act   (solver_act),
    .filling      (filling),
    .mu_shift_act (mu_shift_act),
    .even_act     (even_act),
    .win_skip     (win_skip),
    .energy       (energy),
    .out_i        (comb_i),
    .out_q        (comb_q),
    .err_i        (err_i),
    .err_q        (err_q),
    .step_r       (step_r),
    .commit       (commit)
  );

  // ASSERTIONS
  // The checks look back over a slot, so they also require that no reset
  // fell inside the window they look at.
  for (genvar e = 0; e < 4; e++) begin : g_det_written
    a_det_written : assert property (
      @(posedge core_clk) disable iff (!rst_n)
      ($past(accept, 5) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)
       && $past(rst_n, 4) && $past(rst_n, 5))
      |-> (mask_enable && mask_write
           && mask_addr == 8'(sample_count - 16'd1)
           && mask_write_data[3*e] == (elem_act[e] & mask_bits[e][0]))
    );
  end

  a_output_at_ten : assert property (
    @(posedge core_clk) disable iff (!rst_n)
    ($past(accept, 10) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)
     && $past(rst_n, 4) && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7)
     && $past(rst_n, 8) && $past(rst_n, 9) && $past(rst_n, 10))
    |-> comb_valid
  );

  a_element0_on : assert property (
    @(posedge core_clk) disable iff (!rst_n)
    elem_en[0] && elem_act[0]
  );

  a_mask_port_free : assert property (
    @(posedge core_clk) disable iff (!rst_n)
    accept |-> !(cycle1 || cycle5)
  );

endmodule
