// Pulse detector of one element: threshold, guard timers and noise floor.
module stap_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_settings,     // cycle 0
  input  logic [7:0]  thresh_set,
  input  logic [7:0]  post_guard_set,
  input  logic [7:0]  freeze_guard_set,
  input  logic [2:0]  floor_shift_set,
  input  logic        detect_stage,      // cycle 4
  input  logic        floor_stage,       // cycle 5
  input  logic [23:0] power,
  input  logic        fill,
  output logic        det,
  output logic        blank,
  output logic        freeze,
  output logic        pulse,
  output logic [31:0] floor
);

  // ACTIVE SETTINGS
  logic [7:0] thresh;
  logic [7:0] post_guard;
  logic [7:0] freeze_guard;
  logic [2:0] floor_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh <= stap_pkg::THRESH_RESET;
      post_guard <= stap_pkg::POST_GUARD_RESET;
      freeze_guard <= stap_pkg::FREEZE_GUARD_RESET;
      floor_shift <= stap_pkg::FLOOR_SHIFT_RESET;
    end else if (load_settings) begin
      thresh <= thresh_set;
      post_guard <= post_guard_set;
      freeze_guard <= freeze_guard_set;
      floor_shift <= floor_shift_set;
    end
  end

  // DETECTION AND GUARDS
  logic       over;  // det(n)
  logic [7:0] post_count;
  logic [7:0] freeze_count;
  logic       post_busy;
  logic       freeze_busy;

  // F * T has only eight partial products, so it shares cycle 4 with the compare.
  assign over = {4'h0, power, 12'h000} > 40'(floor) * 40'(thresh);
  assign pulse = over & ~det;
  assign post_busy = post_count != 8'd0;
  assign freeze_busy = freeze_count != 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det <= 1'b0;
      blank <= 1'b0;
      freeze <= 1'b0;
      post_count <= '0;
      freeze_count <= '0;
    end else if (detect_stage) begin
      det <= over;
      blank <= over | post_busy;
      freeze <= over | freeze_busy;
      if (over)
        post_count <= post_guard;
      else if (post_busy)
        post_count <= post_count - 8'd1;
      if (over)
        freeze_count <= freeze_guard;
      else if (freeze_busy)
        freeze_count <= freeze_count - 8'd1;
    end
  end

  // FLOOR DIFFERENCE
  logic signed [32:0] difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      difference <= '0;
    else if (detect_stage)
      difference <= {1'b0, power, 8'h00} - {1'b0, floor};
  end

  // FLOOR UPDATE
  logic [3:0]         shift;
  logic [31:0]        step;
  logic               half;
  logic               sticky;
  logic               round_up;

  always_comb begin
    if (fill)
      shift = 4'd2;
    else
      shift = {1'b0, floor_shift} + 4'd1;
    step = 32'(difference >>> shift);
    half = 1'b0;
    sticky = 1'b0;
    for (int b = 0; b < 8; b++) begin
      if (b == int'(shift) - 1)
        half = difference[b];
      if (b < int'(shift) - 1)
        sticky = sticky | difference[b];
    end
    round_up = half & (sticky | step[0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      floor <= '0;
    else if (floor_stage && (fill || !blank))
      floor <= floor + step + {31'd0, round_up};
  end

endmodule
