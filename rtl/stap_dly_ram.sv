// Delay-line SRAM of one element with its read register at the pins.
module stap_dly_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic        load,        // read data at the macro pins
  input  logic [23:0] write_data,
  output logic [23:0] read_data
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] ram_dout;  // bits 31:24 are never written
  /* verilator lint_on UNUSEDSIGNAL */

  RM_IHPSG13_1P_256x32_c2_bm_bist u_dly (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       ({8'h00, write_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (ram_dout),
    .A_BM        (32'h00FF_FFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0000_0000),
    .A_BIST_BM   (32'h0000_0000)
  );

  // READ REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_data <= '0;
    else if (load)
      read_data <= ram_dout[23:0];
  end

endmodule
