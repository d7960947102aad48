// One element lane: input, detector, delay line, history, weights and partial sum.
module stap_lane #(
  parameter int TAPS    = 2,
  parameter int ELEMENT = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [11:0]        smp_i,
  input  logic [11:0]        smp_q,
  input  logic               smp_valid,
  input  logic               accept,
  input  logic               accept_even,
  input  logic               en_prog,
  input  logic               en_act,
  input  logic [7:0]         lookahead,
  input  logic               cfg_wr_valid,
  input  logic [7:0]         cfg_wr_addr,
  input  logic [15:0]        cfg_wr_data,
  input  logic [7:0]         cfg_rd_addr,
  output logic [15:0]        cfg_rd_data,
  input  logic               blk_b,
  input  logic               blk_s,
  input  logic               blk_fill,
  output logic [2:0]         mask_bits,
  output logic signed [30:0] psum_i,
  output logic signed [30:0] psum_q,
  output logic               win_blank,
  output logic               win_skip,
  output logic [25:0]        energy,
  input  logic signed [15:0] err_i,
  input  logic signed [15:0] err_q,
  input  logic signed [5:0]  step_r,
  input  logic               commit
);

  import stap_pkg::*;

  localparam int HIST = TAPS + 2;

  // Taps and history entries that exist only for larger TAPS fall back to
  // entry 0, where their cycles carry nothing.
  localparam int TAP_2 = (TAPS > 2) ? 2 : 0;
  localparam int TAP_3 = (TAPS > 3) ? 3 : 0;
  localparam int HIST_2 = (TAPS > 3) ? 2 : 0;
  localparam int HIST_4 = (TAPS > 2) ? 4 : 0;
  localparam int HIST_5 = (TAPS > 3) ? 5 : 0;
  localparam int LAST_CYCLE = (TAPS > 3) ? 9 : ((TAPS > 2) ? 8 : 6);

  // INPUT REGISTER
  logic signed [SAMPLE_W-1:0] pin_i;
  logic signed [SAMPLE_W-1:0] pin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_i <= '0;
      pin_q <= '0;
    end else if (smp_valid) begin
      pin_i <= smp_i;
      pin_q <= smp_q;
    end
  end

  // SLOT CYCLE STROBES
  // These stay on the free-running clock so that a lane whose clock was
  // stopped mid-slot starts again with no stale strobe.
  logic [LAST_CYCLE:1] cycle;  // cycle c of a slot
  logic [9:1]          cycle_even;  // cycle c of an even slot

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      cycle_even <= '0;
    end else begin
      cycle <= {cycle[LAST_CYCLE-1:1], accept};
      cycle_even <= {cycle_even[8:1], accept & accept_even};
    end
  end

  // SLOT ACTIVE FLAG
  // The lane clock can restart during the last cycles of a slot in which the
  // lane was off, so the steps that change detector state or the history
  // need the active enable of their own slot, sampled here in cycle 1.
  logic slot_live;
  logic detect_step;
  logic enter_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_live <= 1'b0;
    else if (cycle[1])
      slot_live <= en_act;
  end

  assign detect_step = cycle[4] & slot_live;
  assign enter_step = cycle[5] & slot_live;

  // SAMPLE POINTER
  logic [7:0] write_ptr;  // n mod 256 during cycle 0

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_ptr <= '0;
    else if (accept)
      write_ptr <= write_ptr + 8'd1;
  end

  // ELEMENT REGISTERS
  logic [7:0]            thresh;
  logic [7:0]            post_guard;
  logic [7:0]            freeze_guard;
  logic [2:0]            floor_shift;
  logic                  pulse;
  logic                  pulse_seen;
  logic [FLOOR_W-1:0]    floor;
  logic [TAPS-1:0][15:0] weight_i;
  logic [TAPS-1:0][15:0] weight_q;

  // The counter runs on the free-running clock so that a write clears it
  // also while the lane is stopped.
  assign pulse_seen = pulse & detect_step;

  stap_lane_cfg #(
    .TAPS    (TAPS),
    .ELEMENT (ELEMENT)
  ) u_cfg (
    .clk          (clk),
    .rst_n        (rst_n),
    .wr_valid     (cfg_wr_valid),
    .wr_addr      (cfg_wr_addr),
    .wr_data      (cfg_wr_data),
    .rd_addr      (cfg_rd_addr),
    .rd_data      (cfg_rd_data),
    .thresh       (thresh),
    .post_guard   (post_guard),
    .freeze_guard (freeze_guard),
    .floor_shift  (floor_shift),
    .pulse_seen   (pulse_seen),
    .floor        (floor),
    .weight_i     (weight_i),
    .weight_q     (weight_q)
  );

  // LANE CLOCK GATE
  logic lane_clk;
  logic lane_enable;

  assign lane_enable = en_prog | en_act;

  stap_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // SAMPLE REGISTER
  logic signed [SAMPLE_W-1:0] sample_i;
  logic signed [SAMPLE_W-1:0] sample_q;
  logic [7:0]         write_addr;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
      write_addr <= '0;
    end else if (accept) begin
      sample_i <= pin_i;
      sample_q <= pin_q;
      write_addr <= write_ptr;
    end
  end

  // DELAY LINE
  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [7:0]  ram_addr;
  logic        ram_enable;
  logic [23:0] delayed;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      ram_addr <= '0;
    end else if (accept) begin
      ram_men <= 1'b1;
      ram_ren <= 1'b1;
      ram_wen <= 1'b0;
      ram_addr <= write_ptr - lookahead;
    end else if (cycle[1]) begin
      ram_ren <= 1'b0;
      ram_wen <= 1'b1;
      ram_addr <= write_addr;
    end else if (cycle[2]) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
    end
  end

  // The control registers of a lane stopped mid-slot may hold a request, so
  // the active enable masks the macro enable.
  assign ram_enable = ram_men & en_act;

  stap_dly_ram u_dly_ram (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .enable     (ram_enable),
    .write      (ram_wen),
    .read       (ram_ren),
    .address    (ram_addr),
    .load       (cycle[2]),
    .write_data ({sample_i, sample_q}),
    .read_data  (delayed)
  );

  logic signed [11:0] raw_i;
  logic signed [11:0] raw_q;

  assign raw_i = delayed[23:12];
  assign raw_q = delayed[11:0];

  // SQUARER
  logic signed [11:0] square_in;
  logic [22:0]        square_out;
  logic [22:0]        square_now;
  logic [22:0]        square_prev;
  logic [POWER_W-1:0] square_sum;
  logic [POWER_W-1:0] power;

  always_comb begin
    if (cycle[1])
      square_in = sample_i;
    else if (cycle[2])
      square_in = sample_q;
    else if (cycle[3])
      square_in = raw_i;
    else
      square_in = raw_q;
  end

  stap_squarer u_squarer (
    .value  (square_in),
    .square (square_out)
  );

  assign square_sum = 24'(square_prev) + 24'(square_now);

  // Squares of cycles 1 to 4 are summed in pairs in cycles 3 and 5.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_now <= '0;
    end else if (cycle[1] || cycle[2] || cycle[3] || cycle[4]) begin
      square_now <= square_out;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_prev <= '0;
    end else if (cycle[2] || cycle[4]) begin
      square_prev <= square_now;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n)
      power <= '0;
    else if (cycle[3])
      power <= square_sum;
  end

  // DETECTOR
  logic det;
  logic blank;
  logic freeze;
  logic slot_fill;

  stap_detector u_detector (
    .clk              (lane_clk),
    .rst_n            (rst_n),
    .load_settings    (accept),
    .thresh_set       (thresh),
    .post_guard_set   (post_guard),
    .freeze_guard_set (freeze_guard),
    .floor_shift_set  (floor_shift),
    .detect_stage     (detect_step),
    .floor_stage      (enter_step),
    .power            (power),
    .fill             (slot_fill),
    .det              (det),
    .blank            (blank),
    .freeze           (freeze),
    .pulse            (pulse),
    .floor            (floor)
  );

  assign mask_bits = {freeze, blank, det};

  // BLANKING FROM THE CENTRE
  logic slot_blank;
  logic slot_skip;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_blank <= 1'b0;
      slot_skip <= 1'b0;
      slot_fill <= 1'b0;
    end else if (cycle[4]) begin
      slot_blank <= blk_b;
      slot_skip <= blk_s;
      slot_fill <= blk_fill;
    end
  end

  // HISTORY
  // Entry j holds u(n-1-j) up to cycle 5 of slot n and u(n-j) after it.
  logic signed [11:0] hist_i [HIST];
  logic signed [11:0] hist_q [HIST];
  logic [POWER_W-1:0] hist_power [HIST];
  logic [TAPS-2:0]    hist_blank;
  logic [TAPS-2:0]    hist_skip;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < HIST; j++) begin
        hist_i[j] <= '0;
        hist_q[j] <= '0;
        hist_power[j] <= '0;
      end
      hist_blank <= '0;
      hist_skip <= '0;
    end else if (enter_step) begin
      hist_i[0] <= slot_blank ? 12'sd0 : raw_i;
      hist_q[0] <= slot_blank ? 12'sd0 : raw_q;
      hist_power[0] <= slot_blank ? 24'd0 : square_sum;
      for (int j = 1; j < HIST; j++) begin
        hist_i[j] <= hist_i[j-1];
        hist_q[j] <= hist_q[j-1];
        hist_power[j] <= hist_power[j-1];
      end
      hist_blank[0] <= slot_blank;
      hist_skip[0] <= slot_skip;
      for (int j = 1; j < TAPS - 1; j++) begin
        hist_blank[j] <= hist_blank[j-1];
        hist_skip[j] <= hist_skip[j-1];
      end
    end
  end

  // WINDOW FLAGS
  logic window_blank;
  logic window_skip;

  always_comb begin
    window_blank = slot_blank;
    window_skip = slot_skip;
    for (int j = 0; j < TAPS - 1; j++) begin
      window_blank = window_blank | hist_blank[j];
      window_skip = window_skip | hist_skip[j];
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_blank <= 1'b0;
      win_skip <= 1'b0;
    end else if (cycle[5]) begin
      win_blank <= window_blank;
      win_skip <= window_skip;
    end
  end

  // ENERGY
  logic [LANE_ENERGY_W-1:0] energy_sum;

  always_comb begin
    energy_sum = '0;
    for (int j = 0; j < TAPS; j++)
      energy_sum = energy_sum + LANE_ENERGY_W'(hist_power[j]);
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n)
      energy <= '0;
    else if (cycle[6])
      energy <= energy_sum;
  end

  // ERROR AND STEP
  // The centre holds y(m) and r(m) from cycle 11 of slot m to cycle 10 of
  // slot m + 2, so they are taken straight into the working registers.
  logic signed [15:0] err_work_i;
  logic signed [15:0] err_work_q;
  logic signed [5:0]  step_work;
  logic signed [5:0]  step_hold;
  logic               commit_hold;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n)
      commit_hold <= 1'b0;
    else
      commit_hold <= commit;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      err_work_i <= '0;
      err_work_q <= '0;
      step_work <= '0;
    end else if (accept && accept_even) begin
      err_work_i <= err_i;
      err_work_q <= err_q;
      step_work <= step_r;
    end
  end

  // The next even slot can replace step_work before the second step of the
  // odd slot, so the step stage keeps its own copy.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n)
      step_hold <= '0;
    else if (cycle[6])
      step_hold <= step_work;
  end

  // MULTIPLIER OPERANDS
  // Operand cycles 0 to 3 carry the combiner taps TAPS-1 to 0, cycles 4 and 5
  // the update taps 0 and 1 (even slot) or 2 and 3 (odd slot).
  logic signed [15:0] mul_a_i;
  logic signed [15:0] mul_a_q;
  logic signed [11:0] mul_b_i;
  logic signed [11:0] mul_b_q;
  logic               mul_conj;

  always_comb begin
    mul_conj = 1'b0;
    if (cycle[1]) begin
      mul_a_i = weight_i[TAP_2];
      mul_a_q = weight_q[TAP_2];
      mul_b_i = hist_i[1];
      mul_b_q = hist_q[1];
    end else if (cycle[2]) begin
      mul_a_i = weight_i[1];
      mul_a_q = weight_q[1];
      mul_b_i = hist_i[0];
      mul_b_q = hist_q[0];
    end else if (cycle[3]) begin
      mul_a_i = weight_i[0];
      mul_a_q = weight_q[0];
      mul_b_i = raw_i;
      mul_b_q = raw_q;
    end else if (cycle[4]) begin
      mul_conj = 1'b1;
      mul_a_i = err_work_i;
      mul_a_q = err_work_q;
      mul_b_i = cycle_even[4] ? hist_i[1] : hist_i[HIST_4];
      mul_b_q = cycle_even[4] ? hist_q[1] : hist_q[HIST_4];
    end else if (cycle[5]) begin
      mul_conj = 1'b1;
      mul_a_i = err_work_i;
      mul_a_q = err_work_q;
      mul_b_i = cycle_even[5] ? hist_i[2] : hist_i[HIST_5];
      mul_b_q = cycle_even[5] ? hist_q[2] : hist_q[HIST_5];
    end else begin
      mul_a_i = weight_i[TAP_3];
      mul_a_q = weight_q[TAP_3];
      mul_b_i = hist_i[HIST_2];
      mul_b_q = hist_q[HIST_2];
    end
  end

  // The multiplier loads only in operand cycles that carry a tap. Update taps 2
  // and 3 of odd slots exist only for larger TAPS.
  logic       mul_update;
  logic       mul_load;
  logic [2:0] update_stage;  // update operand cycle, delayed

  assign mul_update = (cycle[4] && (cycle_even[4] || TAPS > 2))
                    || (cycle[5] && (cycle_even[5] || TAPS > 3));
  assign mul_load = mul_update || cycle[2] || cycle[3] || (cycle[1] && TAPS > 2) || (accept && TAPS > 3);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n)
      update_stage <= '0;
    else
      update_stage <= {update_stage[1:0], mul_update};
  end

  logic signed [PRODUCT_W-1:0] prod_i;
  logic signed [PRODUCT_W-1:0] prod_q;

  stap_cmul u_cmul (
    .clk   (lane_clk),
    .rst_n (rst_n),
    .load  (mul_load),
    .a_i   (mul_a_i),
    .a_q   (mul_a_q),
    .b_i   (mul_b_i),
    .b_q   (mul_b_q),
    .conj  (mul_conj),
    .re    (prod_i),
    .im    (prod_q)
  );

  // PARTIAL SUM
  // Products leave the multiplier two cycles after their operand cycle, so
  // the first tap lands in cycle 6 - TAPS and tap 0 in cycle 5.
  logic psum_first;
  logic psum_middle;
  logic psum_last;

  always_comb begin
    psum_first = cycle[6-TAPS];
    psum_middle = 1'b0;
    for (int c = 7 - TAPS; c <= 4; c++)
      psum_middle = psum_middle | cycle[c];
    psum_last = cycle[5] & ~slot_blank;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_i <= '0;
      psum_q <= '0;
    end else if (psum_first) begin
      psum_i <= PSUM_W'(prod_i);
      psum_q <= PSUM_W'(prod_q);
    end else if (psum_middle || psum_last) begin
      psum_i <= psum_i + PSUM_W'(prod_i);
      psum_q <= psum_q + PSUM_W'(prod_q);
    end
  end

  // WEIGHTS
  logic [TAPS-1:0] update_tap;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      if (k < 2)
        update_tap[k] = cycle_even[8+k];
      else
        update_tap[k] = cycle[6+k] & ~cycle_even[6+k];
    end
  end

  stap_lane_weights #(
    .TAPS    (TAPS),
    .ELEMENT (ELEMENT)
  ) u_weights (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .grad_i     (prod_i),
    .grad_q     (prod_q),
    .grad_load  (update_stage[1]),
    .delta_load (update_stage[2]),
    .step       (step_hold),
    .update_tap (update_tap),
    .commit     (commit_hold),
    .weight_i   (weight_i),
    .weight_q   (weight_q)
  );

  // ASSERTIONS

  a_ram_idle_when_off: assert property (
    @(posedge clk)
    !(en_prog || en_act) |-> !ram_enable
  );

  // The centre writes the mask bits in cycle 5, so the detector register
  // must load at the end of cycle 4 with the lane clock running.
  a_mask_by_cycle_4: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(accept && en_prog, 4) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      |-> (cycle[4] && lane_enable)
  );

endmodule
