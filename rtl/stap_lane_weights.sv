// Tap weight accumulators of one lane with the gradient step and commit.
module stap_lane_weights #(
  parameter int TAPS    = 2,
  parameter int ELEMENT = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic signed [28:0]    grad_i,
  input  logic signed [28:0]    grad_q,
  input  logic                  grad_load,   // update product at the multiplier output
  input  logic                  delta_load,
  input  logic signed [5:0]     step,        // r, -8 to 20
  input  logic [TAPS-1:0]       update_tap,  // one-hot, next accumulator stage
  input  logic                  commit,
  output logic [TAPS-1:0][15:0] weight_i,
  output logic [TAPS-1:0][15:0] weight_q
);

  import stap_pkg::*;

  localparam int REF_TAP = (TAPS - 1) / 2;

  // SATURATION TO ACCUMULATOR WIDTH
  function automatic logic signed [ACC_W-1:0] clamp_acc(input logic signed [36:0] value);
    if (value > 37'sd33554431)
      return 26'sh1FF_FFFF;
    if (value < -37'sd33554432)
      return 26'sh200_0000;
    return value[ACC_W-1:0];
  endfunction

  // ROUNDING SHIFT OF THE GRADIENT
  // g is taken as g * 2^8 and shifted right by r + 8, so one right shifter
  // covers the left shifts of negative r.
  function automatic logic signed [ACC_W-1:0] scale_grad(input logic signed [28:0] grad,
                                                         input logic [5:0]         shift);
    logic signed [36:0] wide;
    logic signed [36:0] shifted;
    logic               half;
    logic               sticky;
    wide = {grad, 8'h00};
    shifted = wide >>> shift;
    half = 1'b0;
    sticky = 1'b0;
    for (int b = 8; b < 36; b++) begin
      if (b == int'(shift) - 1)
        half = wide[b];
      if (b < int'(shift) - 1)
        sticky = sticky | wide[b];
    end
    if (half && (sticky || shifted[0]))
      shifted = shifted + 37'sd1;
    return clamp_acc(shifted);
  endfunction

  // GRADIENT REGISTER
  logic signed [28:0] grad_hold_i;
  logic signed [28:0] grad_hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grad_hold_i <= '0;
      grad_hold_q <= '0;
    end else if (grad_load) begin
      grad_hold_i <= grad_i;
      grad_hold_q <= grad_q;
    end
  end

  // STEP
  logic [5:0]              shift;
  logic signed [ACC_W-1:0] delta_i;
  logic signed [ACC_W-1:0] delta_q;

  assign shift = 6'(step + 6'sd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_i <= '0;
      delta_q <= '0;
    end else if (delta_load) begin
      delta_i <= scale_grad(grad_hold_i, shift);
      delta_q <= scale_grad(grad_hold_q, shift);
    end
  end

  // NEXT ACCUMULATOR VALUES
  // Every accumulator stays still from this stage to the commit, so A - D
  // is formed here one tap at a time and the commit is a plain load.
  logic signed [ACC_W-1:0] acc_i [TAPS];
  logic signed [ACC_W-1:0] acc_q [TAPS];
  logic signed [ACC_W-1:0] next_i [TAPS];
  logic signed [ACC_W-1:0] next_q [TAPS];
  logic signed [ACC_W-1:0] chosen_i;
  logic signed [ACC_W-1:0] chosen_q;
  logic signed [ACC_W-1:0] moved_i;
  logic signed [ACC_W-1:0] moved_q;

  always_comb begin
    chosen_i = '0;
    chosen_q = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (update_tap[k]) begin
        chosen_i = chosen_i | acc_i[k];
        chosen_q = chosen_q | acc_q[k];
      end
    end
    moved_i = clamp_acc(37'(chosen_i) - 37'(delta_i));
    moved_q = clamp_acc(37'(chosen_q) - 37'(delta_q));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        next_i[k] <= '0;
        next_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        if (update_tap[k]) begin
          next_i[k] <= moved_i;
          next_q[k] <= moved_q;
        end
      end
    end
  end

  // ACCUMULATORS AND WEIGHTS
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    if (ELEMENT == 0 && k == REF_TAP) begin : g_reference
      assign acc_i[k] = ACC_ONE;
      assign acc_q[k] = '0;
      assign weight_i[k] = weight_of(ACC_ONE);
      assign weight_q[k] = '0;
    end else begin : g_adaptive
      logic signed [ACC_W-1:0] value_i;
      logic signed [ACC_W-1:0] value_q;
      logic [15:0]             rounded_i;
      logic [15:0]             rounded_q;

      // Narrowed weights are registered with the accumulators, so the chain
      // read and the multiplier operands see no rounding logic.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          value_i <= '0;
          value_q <= '0;
          rounded_i <= '0;
          rounded_q <= '0;
        end else if (commit) begin
          value_i <= next_i[k];
          value_q <= next_q[k];
          rounded_i <= weight_of(next_i[k]);
          rounded_q <= weight_of(next_q[k]);
        end
      end

      assign acc_i[k] = value_i;
      assign acc_q[k] = value_q;
      assign weight_i[k] = rounded_i;
      assign weight_q[k] = rounded_q;
    end
  end

endmodule
