// Mask line, look-ahead blanking and fill tracking.
module stap_mask #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        accept,
  input  logic        cycle1,
  input  logic        cycle2,
  input  logic        cycle3,
  input  logic        cycle5,
  input  logic [7:0]  stored_addr,
  input  logic [7:0]  ahead_addr,
  input  logic [7:0]  write_addr,

  input  logic [3:0]  elem_en,              // programmed, loaded at accept
  input  logic [3:0]  elem_act,
  input  logic [7:0]  lookahead,            // programmed, loaded at accept
  input  logic [7:0]  pre_guard_act,
  input  logic        lookahead_wr,

  input  logic [2:0]  mask_bits [4],        // {freeze, blank, det} per lane

  output logic        ram_enable,           // mask SRAM port
  output logic        ram_write,
  output logic [7:0]  ram_addr,
  output logic [15:0] ram_write_data,
  input  logic [15:0] ram_read_data,

  output logic [3:0]  filling,
  output logic [3:0]  blk_b,
  output logic [3:0]  blk_s,
  output logic [3:0]  blk_fill
);

  logic        clear_pending;
  logic [8:0]  fill_target;
  logic [8:0]  fill_count [4];
  logic [8:0]  count_next [4];
  logic        clear [4];
  logic [15:0] stored_word;
  logic [7:0]  ahead_span;
  logic [7:0]  guard [4];
  logic [7:0]  guard_kept [4];
  logic [7:0]  guard_next [4];
  logic [3:0]  ahead_written;
  logic [3:0]  ahead_det;
  logic [3:0]  b_next;
  logic [3:0]  s_next;

  // SRAM ACCESS
  assign ram_enable = accept | cycle1 | cycle5;
  assign ram_write  = cycle5;

  always_comb begin
    if (cycle5) begin
      ram_addr = write_addr;
    end else if (cycle1) begin
      ram_addr = ahead_addr;
    end else begin
      ram_addr = stored_addr;
    end
  end

  always_comb begin
    ram_write_data = '0;
    for (int e = 0; e < 4; e++) begin
      ram_write_data[3*e +: 3] = elem_act[e] ? mask_bits[e] : 3'b000;
    end
  end

  // FILL COUNTERS
  // Any LOOKAHEAD write clears the counters at the next slot boundary.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (lookahead_wr) begin
      clear_pending <= 1'b1;
    end else if (accept) begin
      clear_pending <= 1'b0;
    end
  end

  // The fill ends in the first slot that reads a word written since the clear,
  // sample n - L with the counter at L + 1. A counter never passes the target,
  // because any change of L also clears it, so equality is enough.
  assign fill_target = {1'b0, lookahead} + 9'd1;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      clear[e] = clear_pending | (elem_en[e] & ~elem_act[e]);
      if (clear[e]) begin
        count_next[e] = {8'd0, elem_en[e]};
      end else if (elem_en[e] && fill_count[e] != fill_target) begin
        count_next[e] = fill_count[e] + 9'd1;
      end else begin
        count_next[e] = fill_count[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        fill_count[e] <= '0;
      end
      filling <= 4'hF;
    end else if (accept) begin
      for (int e = 0; e < 4; e++) begin
        fill_count[e] <= count_next[e];
        filling[e]    <= (count_next[e] != fill_target);
      end
    end
  end

  // STORED WORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_word <= '0;
    end else if (cycle2) begin
      stored_word <= ram_read_data;
    end
  end

  // PRE-GUARD AND BLANKING
  // In cycle 3 the read register holds the look-ahead word, of sample
  // n - L + Pe. It was written since the element's clear once the counter
  // (n - c + 1) exceeds L - Pe, the distance between the write and look-ahead
  // pointers, which were both loaded at the accept of this slot. The counter
  // reads 1 only in the first slot after a clear, where the guard restarts.
  assign ahead_span = write_addr - ahead_addr;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      ahead_written[e] = fill_count[e] > {1'b0, ahead_span};
      ahead_det[e]     = ram_read_data[3*e] & ahead_written[e] & elem_act[e];
      guard_kept[e]    = (fill_count[e] == 9'd1) ? 8'd0 : guard[e];
      if (ahead_det[e]) begin
        guard_next[e] = pre_guard_act;
      end else if (guard_kept[e] != 8'd0) begin
        guard_next[e] = guard_kept[e] - 8'd1;
      end else begin
        guard_next[e] = 8'd0;
      end
      b_next[e] = filling[e] | stored_word[3*e + 1] | (guard_next[e] != 8'd0);
      s_next[e] = b_next[e] | stored_word[3*e + 2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        guard[e] <= '0;
      end
      blk_b    <= 4'hF;
      blk_s    <= 4'hF;
      blk_fill <= 4'hF;
    end else if (cycle3) begin
      for (int e = 0; e < 4; e++) begin
        guard[e] <= guard_next[e];
      end
      blk_b    <= b_next;
      blk_s    <= s_next;
      blk_fill <= filling;
    end
  end

  // ASSERTIONS
  // The look-ahead word must belong to an earlier sample than the one
  // written in this slot.
  a_ahead_written : assert property (
    @(posedge clk) disable iff (!rst_n)
    cycle1 |-> ahead_addr != write_addr
  );

  for (genvar e = 0; e < 4; e++) begin : g_fill_check
    a_fill_in_range : assert property (
      @(posedge clk) disable iff (!rst_n)
      accept && !clear[e] |-> fill_count[e] <= fill_target
    );
  end

endmodule
