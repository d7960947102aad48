// Widths, reset values and narrowing functions shared by the beamformer RTL.
package stap_pkg;

  // NUMBER FORMATS
  localparam int SAMPLE_W   = 12;
  localparam int POWER_W    = 24;
  localparam int FLOOR_W    = 32;
  localparam int WEIGHT_W   = 16;
  localparam int ACC_W      = 26;
  localparam int PRODUCT_W  = 29;
  localparam int PSUM_W     = 31;
  localparam int SUM_W      = 33;
  localparam int OUT_W      = 16;
  localparam int LANE_ENERGY_W = 26;
  localparam int ENERGY_W   = 28;
  localparam int ACC_EXTRA  = ACC_W - WEIGHT_W;  // fraction bits of A beyond w

  localparam logic signed [ACC_W-1:0] ACC_ONE = 26'sd16777216;  // 1.0 in A

  // ELEMENT REGISTER RESET VALUES
  localparam logic [7:0] THRESH_RESET       = 8'h80;
  localparam logic [7:0] POST_GUARD_RESET   = 8'h04;
  localparam logic [7:0] FREEZE_GUARD_RESET = 8'h10;
  localparam logic [2:0] FLOOR_SHIFT_RESET  = 3'd5;

  // ELEMENT REGISTER OFFSETS
  localparam logic [3:0] REG_THRESH       = 4'h0;
  localparam logic [3:0] REG_POST_GUARD   = 4'h1;
  localparam logic [3:0] REG_FREEZE_GUARD = 4'h2;
  localparam logic [3:0] REG_FLOOR_SHIFT  = 4'h3;
  localparam logic [3:0] REG_PULSE_COUNT  = 4'h4;
  localparam logic [3:0] REG_FLOOR_HI     = 4'h5;
  localparam logic [3:0] REG_FLOOR_LO     = 4'h6;
  localparam logic [3:0] WEIGHT_PAGE      = 4'h8;  // high nibble of element 0 weights

  // GENERIC NARROWING
  // These take 64-bit values and are meant for constant shifts and widths,
  // where synthesis folds them down to the bits in use.
  function automatic logic signed [63:0] rshift_rne(input logic signed [63:0] value,
                                                    input int                  shift);
    logic signed [63:0] floor_part;
    logic               half;
    logic               sticky;
    if (shift <= 0)
      return value;
    floor_part = value >>> shift;
    half = value[shift-1];
    sticky = 1'b0;
    for (int b = 0; b < 63; b++)
      if (b < shift - 1)
        sticky = sticky | value[b];
    if (half && (sticky || floor_part[0]))
      floor_part = floor_part + 64'sd1;
    return floor_part;
  endfunction

  function automatic logic signed [63:0] sat(input logic signed [63:0] value,
                                             input int                  width);
    logic signed [63:0] top;
    logic signed [63:0] bottom;
    top = (64'sd1 <<< (width - 1)) - 64'sd1;
    bottom = -(64'sd1 <<< (width - 1));
    if (value > top)
      return top;
    if (value < bottom)
      return bottom;
    return value;
  endfunction

  // WEIGHT FROM ACCUMULATOR
  function automatic logic signed [WEIGHT_W-1:0] weight_of(input logic signed [ACC_W-1:0] acc);
    logic                      round_up;
    logic signed [WEIGHT_W:0]  rounded;
    round_up = acc[ACC_EXTRA-1] & ((|acc[ACC_EXTRA-2:0]) | acc[ACC_EXTRA]);
    rounded = {acc[ACC_W-1], acc[ACC_W-1:ACC_EXTRA]} + {{WEIGHT_W{1'b0}}, round_up};
    // Only +2^15 can come out of range, because the increment is never negative.
    if (rounded[WEIGHT_W] != rounded[WEIGHT_W-1])
      return {1'b0, {(WEIGHT_W-1){1'b1}}};
    return rounded[WEIGHT_W-1:0];
  endfunction

  // OUTPUT FROM COMBINED SUM
  function automatic logic signed [OUT_W-1:0] output_of(input logic signed [SUM_W-1:0] sum);
    logic                      round_up;
    logic signed [SUM_W-12:0]  rounded;
    round_up = sum[11] & ((|sum[10:0]) | sum[12]);
    rounded = {sum[SUM_W-1], sum[SUM_W-1:12]} + {{(SUM_W-12){1'b0}}, round_up};
    if (rounded > 22'sd32767)
      return 16'sh7FFF;
    if (rounded < -22'sd32768)
      return 16'sh8000;
    return rounded[OUT_W-1:0];
  endfunction

endpackage
