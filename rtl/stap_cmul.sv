// Shared complex multiplier with three real products: operand and product stages, combination out.
module stap_cmul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,  // operand cycle in use
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [11:0] b_i,
  input  logic signed [11:0] b_q,
  input  logic               conj,  // multiply by the conjugate of b
  output logic signed [28:0] re,
  output logic signed [28:0] im
);

  // With a = ar + j ai, b = br + j bi and k = br (ar + ai):
  //   a * b       = (k - ai (br + bi)) + j (k + ar (bi - br))
  //   a * conj(b) = (k - ai (br - bi)) + j (k - ar (br + bi))
  // Each result fits 29 bits, so the sums may wrap on the way.

  // OPERANDS
  logic signed [16:0] sum_a;
  logic signed [12:0] diff_b;
  logic signed [12:0] sum_b;

  logic signed [16:0] op_common;
  logic signed [11:0] op_common_b;
  logic signed [15:0] op_real;
  logic signed [12:0] op_real_b;
  logic signed [15:0] op_imag;
  logic signed [12:0] op_imag_b;
  logic               op_conj;

  assign sum_a = 17'(a_i) + 17'(a_q);
  assign sum_b = 13'(b_i) + 13'(b_q);
  assign diff_b = conj ? 13'(b_i) - 13'(b_q) : 13'(b_q) - 13'(b_i);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_common <= '0;
      op_common_b <= '0;
      op_real <= '0;
      op_real_b <= '0;
      op_imag <= '0;
      op_imag_b <= '0;
      op_conj <= 1'b0;
    end else if (load) begin
      op_common <= sum_a;
      op_common_b <= b_i;
      op_real <= a_i;
      op_real_b <= conj ? sum_b : diff_b;
      op_imag <= a_q;
      op_imag_b <= conj ? diff_b : sum_b;
      op_conj <= conj;
    end
  end

  // REAL PRODUCTS
  logic signed [28:0] prod_common;
  logic signed [28:0] prod_real;
  logic signed [28:0] prod_imag;
  logic               prod_conj;
  logic               op_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      op_loaded <= 1'b0;
    else
      op_loaded <= load;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_common <= '0;
      prod_real <= '0;
      prod_imag <= '0;
      prod_conj <= 1'b0;
    end else if (op_loaded) begin
      prod_common <= op_common * op_common_b;
      prod_real <= op_real * op_real_b;
      prod_imag <= op_imag * op_imag_b;
      prod_conj <= op_conj;
    end
  end

  // COMBINATION
  assign re = prod_common - prod_imag;
  assign im = prod_conj ? prod_common - prod_real : prod_common + prod_real;

endmodule
