// Sum of the lane partial sums, rounding, saturation and output registers.
module stap_combiner (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               cycle6,
  input  logic               cycle9,
  input  logic [3:0]         elem_act,
  input  logic [3:0]         filling,

  input  logic signed [30:0] psum_i [4],
  input  logic signed [30:0] psum_q [4],
  input  logic [3:0]         win_blank,

  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_blank
);

  logic signed [30:0] part_i [4];
  logic signed [30:0] part_q [4];
  logic               blank_c6;
  logic signed [31:0] pair_i [2];
  logic signed [31:0] pair_q [2];
  logic               blank_c7;
  logic signed [32:0] total_i;
  logic signed [32:0] total_q;
  logic               blank_c8;
  logic               cycle7;
  logic               cycle8;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;

  // PARTIAL SUMS
  // Disabled and filling lanes are dropped here, because their registers may
  // still hold old sums.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        part_i[e] <= '0;
        part_q[e] <= '0;
      end
      blank_c6 <= 1'b0;
    end else if (cycle6) begin
      for (int e = 0; e < 4; e++) begin
        part_i[e] <= (elem_act[e] & ~filling[e]) ? psum_i[e] : 31'sd0;
        part_q[e] <= (elem_act[e] & ~filling[e]) ? psum_q[e] : 31'sd0;
      end
      blank_c6 <= |(elem_act & win_blank);
    end
  end

  // ADDER STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle7 <= 1'b0;
      cycle8 <= 1'b0;
    end else begin
      cycle7 <= cycle6;
      cycle8 <= cycle7;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_i[0] <= '0;
      pair_i[1] <= '0;
      pair_q[0] <= '0;
      pair_q[1] <= '0;
      blank_c7  <= 1'b0;
    end else if (cycle7) begin
      pair_i[0] <= 32'(part_i[0]) + 32'(part_i[1]);
      pair_i[1] <= 32'(part_i[2]) + 32'(part_i[3]);
      pair_q[0] <= 32'(part_q[0]) + 32'(part_q[1]);
      pair_q[1] <= 32'(part_q[2]) + 32'(part_q[3]);
      blank_c7  <= blank_c6;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_i   <= '0;
      total_q   <= '0;
      blank_c8  <= 1'b0;
    end else if (cycle8) begin
      total_i   <= 33'(pair_i[0]) + 33'(pair_i[1]);
      total_q   <= 33'(pair_q[0]) + 33'(pair_q[1]);
      blank_c8  <= blank_c7;
    end
  end

  // ROUNDING AND SATURATION
  assign y_i = stap_pkg::output_of(total_i);
  assign y_q = stap_pkg::output_of(total_q);

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
      out_blank <= 1'b0;
    end else begin
      out_valid <= cycle9;
      if (cycle9) begin
        out_i     <= y_i;
        out_q     <= y_q;
        out_blank <= blank_c8;
      end
    end
  end

endmodule
