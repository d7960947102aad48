// NLMS step size, error registers and commit control.
module stap_solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               accept,
  input  logic               cycle2,
  input  logic               cycle6,
  input  logic               cycle10,
  input  logic [3:0]         elem_en,       // programmed, loaded at accept
  input  logic [3:0]         elem_act,
  input  logic               solver_en,     // programmed, loaded at accept
  input  logic               solver_act,
  input  logic [3:0]         filling,
  input  logic [3:0]         mu_shift_act,
  input  logic               even_act,

  input  logic [3:0]         win_skip,
  input  logic [25:0]        energy [4],
  input  logic signed [15:0] out_i,
  input  logic signed [15:0] out_q,

  output logic signed [15:0] err_i,
  output logic signed [15:0] err_q,
  output logic signed [5:0]  step_r,
  output logic [3:0]         commit
);

  logic              solver_clk;
  logic [3:0]        use_lane;
  logic [3:0]        mu_c6;
  logic              even_c6;
  logic [25:0]       lane_energy [4];
  logic [26:0]       energy_pair [2];
  logic [27:0]       energy_sum;
  logic [9:7]        energy_stage;  // cycles 7 to 9 of an even slot
  logic [4:0]        log_energy;
  logic signed [6:0] exponent;
  logic [3:0]        update_ok;
  logic [3:0]        update_held;
  logic [3:0]        pending [4];
  logic [4:0]        enable_history [4];

  // CLOCK GATE
  stap_clock_gate u_gate (
    .clk         (clk),
    .enable      (solver_en | solver_act),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  // ENERGY
  // Lane settings are sampled in cycle 6, the last cycle in which the
  // active registers still belong to this slot.
  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      use_lane <= '0;
      mu_c6    <= '0;
      even_c6  <= 1'b0;
    end else if (cycle6) begin
      use_lane <= elem_act & ~filling;
      mu_c6    <= mu_shift_act;
      even_c6  <= even_act;
    end
  end

  // Only the step of an even slot is taken, in cycle 10, so the sum is formed
  // in cycles 7 to 9 of even slots alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      energy_stage <= '0;
    else
      energy_stage <= {energy_stage[8:7], cycle6 & even_act};
  end

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        lane_energy[e] <= '0;
      end
    end else if (energy_stage[7]) begin
      for (int e = 0; e < 4; e++) begin
        lane_energy[e] <= use_lane[e] ? energy[e] : 26'd0;
      end
    end
  end

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_pair[0] <= '0;
      energy_pair[1] <= '0;
    end else if (energy_stage[8]) begin
      energy_pair[0] <= 27'(lane_energy[0]) + 27'(lane_energy[1]);
      energy_pair[1] <= 27'(lane_energy[2]) + 27'(lane_energy[3]);
    end
  end

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n)
      energy_sum <= '0;
    else if (energy_stage[9])
      energy_sum <= 28'(energy_pair[0]) + 28'(energy_pair[1]);
  end

  // STEP EXPONENT
  always_comb begin
    log_energy = '0;
    for (int b = 1; b < 28; b++) begin
      if (energy_sum[b]) begin
        log_energy = 5'(b);
      end
    end
  end

  assign exponent = 7'(mu_c6) + 7'(log_energy) - 7'sd22;

  // ERROR AND STEP
  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      err_i  <= '0;
      err_q  <= '0;
      step_r <= '0;
    end else if (cycle10 && even_c6) begin
      err_i  <= out_i;
      err_q  <= out_q;
      step_r <= (exponent < -7'sd8) ? -6'sd8 : 6'(exponent);
    end
  end

  // SKIP DECISION
  // The window flags are valid in cycle 6, which may also be cycle 0 of the
  // next slot, so the decision goes straight into the pipeline then.
  assign update_ok = {4{even_act & solver_act & ~|(elem_act & win_skip)}} & elem_act;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_held <= '0;
    end else if (cycle6) begin
      update_held <= update_ok;
    end
  end

  // COMMIT PIPELINE
  // One stage per slot boundary, each qualified by the enables of the new slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        pending[k] <= '0;
      end
    end else if (accept) begin
      pending[0] <= (cycle6 ? update_ok : update_held) & elem_en & {4{solver_en}};
      for (int k = 1; k < 4; k++) begin
        pending[k] <= pending[k-1] & elem_en & {4{solver_en}};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= '0;
    end else begin
      commit <= cycle2 ? pending[3] : 4'd0;
    end
  end

  // ASSERTIONS
  // A lane may take an update only if it and the solver ran in each of the
  // five slots that the update spans.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        enable_history[e] <= '0;
      end
    end else if (accept) begin
      for (int e = 0; e < 4; e++) begin
        enable_history[e] <= {enable_history[e][3:0], elem_en[e] & solver_en};
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_commit_check
    a_commit_enabled : assert property (
      @(posedge clk) disable iff (!rst_n)
      commit[e] |-> (enable_history[e] == 5'b11111)
    );
  end

  a_commit_once : assert property (
    @(posedge clk) disable iff (!rst_n)
    |commit |=> ~|commit
  );

endmodule
