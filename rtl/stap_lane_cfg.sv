// Element registers of one lane and their read-back.
module stap_lane_cfg #(
  parameter int TAPS    = 2,
  parameter int ELEMENT = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  wr_valid,
  input  logic [7:0]            wr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           wr_data,  // element registers use bits 7:0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]            rd_addr,
  output logic [15:0]           rd_data,
  output logic [7:0]            thresh,
  output logic [7:0]            post_guard,
  output logic [7:0]            freeze_guard,
  output logic [2:0]            floor_shift,
  input  logic                  pulse_seen,
  input  logic [31:0]           floor,
  input  logic [TAPS-1:0][15:0] weight_i,
  input  logic [TAPS-1:0][15:0] weight_q
);

  import stap_pkg::*;

  localparam logic [3:0] ELEMENT_PAGE = 4'(ELEMENT + 1);
  localparam logic [3:0] TAP_PAGE = WEIGHT_PAGE + 4'(ELEMENT);

  logic [15:0] pulse_count;
  logic        write_here;

  assign write_here = wr_valid && wr_addr[7:4] == ELEMENT_PAGE;

  // SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh <= THRESH_RESET;
      post_guard <= POST_GUARD_RESET;
      freeze_guard <= FREEZE_GUARD_RESET;
      floor_shift <= FLOOR_SHIFT_RESET;
    end else if (write_here) begin
      case (wr_addr[3:0])
        REG_THRESH:       thresh <= wr_data[7:0];
        REG_POST_GUARD:   post_guard <= wr_data[7:0];
        REG_FREEZE_GUARD: freeze_guard <= wr_data[7:0];
        REG_FLOOR_SHIFT:  floor_shift <= wr_data[2:0];
        default: ;
      endcase
    end
  end

  // PULSE COUNTER
  // A write of any value clears the count, also against a pulse at the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pulse_count <= '0;
    else if (write_here && wr_addr[3:0] == REG_PULSE_COUNT)
      pulse_count <= '0;
    else if (pulse_seen && pulse_count != 16'hFFFF)
      pulse_count <= pulse_count + 16'd1;
  end

  // READ-BACK
  always_comb begin
    rd_data = '0;
    if (rd_addr[7:4] == ELEMENT_PAGE) begin
      case (rd_addr[3:0])
        REG_THRESH:       rd_data = {8'h00, thresh};
        REG_POST_GUARD:   rd_data = {8'h00, post_guard};
        REG_FREEZE_GUARD: rd_data = {8'h00, freeze_guard};
        REG_FLOOR_SHIFT:  rd_data = {13'h0000, floor_shift};
        REG_PULSE_COUNT:  rd_data = pulse_count;
        REG_FLOOR_HI:     rd_data = floor[31:16];
        REG_FLOOR_LO:     rd_data = floor[15:0];
        default:          rd_data = '0;
      endcase
    end else if (rd_addr[7:4] == TAP_PAGE) begin
      for (int k = 0; k < TAPS; k++)
        if (int'(rd_addr[3:1]) == k)
          rd_data = rd_addr[0] ? weight_q[k] : weight_i[k];
    end
  end

endmodule
