// Reset synchronizer with a bypass for scan test.
module stap_rst_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The tester drives the reset directly while test_mode is high. An AND-OR
  // without an inverted select keeps the output free of glitches.
  assign rst_n = stage[1] | (test_mode & rst_async_n);

endmodule
