module stap_fill_shadow (
  input logic        clk,
  input logic        rst_n,
  input logic        accept,
  input logic        cycle1,
  input logic        cycle3,
  input logic [3:0]  clear,          // fill counter clears, taken at accept
  input logic [3:0]  elem_act,
  input logic [3:0]  filling,
  input logic [3:0]  ahead_written,
  input logic        mask_enable,
  input logic        mask_write,
  input logic [7:0]  mask_addr,
  input logic [15:0] mask_data,      // SRAM output
  input logic [3:0]  lane_clk,
  input logic [3:0]  dly_enable,
  input logic [3:0]  dly_write,
  input logic [3:0]  dly_read,
  input logic [31:0] dly_addr,       // 8 bits per element
  input logic [95:0] dly_data        // 24 bits per element, SRAM output
);

  // SHADOW BITS
  // Each word keeps, per element, the clear count at its last write. Its
  // shadow bit is set while that stamp equals the element's clear count, so
  // one increment clears the bit of every word of the element at once. The
  // stamps start at -1, below any count, for words not written since power-up.
  int          clears [4];
  int          mask_stamp [4][256];
  logic [3:0]  stored_fresh;
  logic [3:0]  ahead_fresh;
  logic [3:0]  read_fresh;
  logic [7:0]  stored_addr;
  logic [7:0]  ahead_addr;
  logic [7:0]  read_addr [4];
  int          checks_delay;
  int          checks_stored;
  int          checks_ahead;

  // POWER-UP CONTENTS
  // Reads of words never written must return the random start contents.
  logic        mask_first_read;
  int          first_reads_mask;
  int          first_nonzero_mask;

  initial begin
    for (int e = 0; e < 4; e++) begin
      clears[e] = 0;
      for (int a = 0; a < 256; a++)
        mask_stamp[e][a] = -1;
    end
    stored_fresh = '0;
    ahead_fresh = '0;
    mask_first_read = 1'b0;
    checks_delay = 0;
    checks_stored = 0;
    checks_ahead = 0;
    first_reads_mask = 0;
    first_nonzero_mask = 0;
  end

  // CLEARS AND MASK LINE
  // A reset clears every element. The stored word is read at the accept
  // edge that may also clear, and then counts as written before the clear.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++)
        clears[e] <= clears[e] + 1;
      stored_fresh <= '0;
      ahead_fresh <= '0;
      mask_first_read <= 1'b0;
    end else begin
      if (mask_first_read) begin
        first_reads_mask++;
        if (mask_data != '0)
          first_nonzero_mask++;
      end
      mask_first_read <= 1'b0;

      if (mask_enable && mask_write) begin
        for (int e = 0; e < 4; e++)
          mask_stamp[e][mask_addr] <= clears[e];
      end else if (mask_enable) begin
        mask_first_read <= (mask_stamp[0][mask_addr] < 0);
        if (accept)
          stored_addr <= mask_addr;
        else if (cycle1)
          ahead_addr <= mask_addr;
        for (int e = 0; e < 4; e++) begin
          if (accept)
            stored_fresh[e] <= !clear[e] && mask_stamp[e][mask_addr] == clears[e];
          else if (cycle1)
            ahead_fresh[e] <= mask_stamp[e][mask_addr] == clears[e];
        end
      end

      if (accept) begin
        for (int e = 0; e < 4; e++) begin
          if (clear[e])
            clears[e] <= clears[e] + 1;
        end
      end

      // USES IN CYCLE 3
      if (cycle3) begin
        for (int e = 0; e < 4; e++) begin
          if (elem_act[e] && !filling[e]) begin
            checks_delay++;
            checks_stored++;
            if (!read_fresh[e])
              $error("shadow: element %0d used delay-line word %0d, not written since its clear",
                     e, read_addr[e]);
            if (!stored_fresh[e])
              $error("shadow: element %0d used stored mask word %0d, not written since its clear",
                     e, stored_addr);
          end
          if (elem_act[e] && ahead_written[e]) begin
            checks_ahead++;
            if (!ahead_fresh[e])
              $error("shadow: element %0d used look-ahead mask word %0d, not written since its clear",
                     e, ahead_addr);
          end
        end
      end
    end
  end

  // DELAY LINES
  // Each SRAM runs on its lane clock, which is stopped while the element is
  // off, so the lane keeps its own stamps and reads the clear count of the
  // centre. The read word is on the SRAM output at the next lane edge.
  for (genvar e = 0; e < 4; e++) begin : g_lane
    int         stamp [256];
    logic       fresh;
    logic [7:0] fresh_addr;
    logic       first_read;
    int         first_reads;
    int         first_nonzero;
    logic [7:0] addr;

    assign addr = dly_addr[8*e +: 8];
    assign read_fresh[e] = fresh;
    assign read_addr[e] = fresh_addr;

    initial begin
      for (int a = 0; a < 256; a++)
        stamp[a] = -1;
      fresh = 1'b0;
      first_read = 1'b0;
      first_reads = 0;
      first_nonzero = 0;
    end

    always @(posedge lane_clk[e]) begin
      if (first_read) begin
        first_reads++;
        if (dly_data[24*e +: 24] != '0)
          first_nonzero++;
      end
      first_read <= 1'b0;

      if (dly_enable[e] && dly_write[e]) begin
        stamp[addr] <= clears[e];
      end else if (dly_enable[e] && dly_read[e]) begin
        fresh <= stamp[addr] == clears[e];
        fresh_addr <= addr;
        first_read <= stamp[addr] < 0;
      end
    end
  end

  // SUMMARY
  // A run that checked nothing, or read only zeros from never-written words,
  // proves nothing and fails.
  final begin
    int reads;
    int nonzero;
    reads = g_lane[0].first_reads + g_lane[1].first_reads + g_lane[2].first_reads
          + g_lane[3].first_reads;
    nonzero = g_lane[0].first_nonzero + g_lane[1].first_nonzero + g_lane[2].first_nonzero
            + g_lane[3].first_nonzero;
    $display("SHADOW checks: %0d delay-line reads, %0d stored words, %0d look-ahead words",
             checks_delay, checks_stored, checks_ahead);
    $display("SHADOW power-up words read: delay lines %0d, %0d nonzero; mask line %0d, %0d nonzero",
             reads, nonzero, first_reads_mask, first_nonzero_mask);
    if (checks_delay == 0 || checks_stored == 0 || checks_ahead == 0)
      $display("SHADOW FAIL: a kind of use was never checked");
    else if (nonzero == 0 || first_nonzero_mask == 0)
      $display("SHADOW FAIL: the SRAMs did not come up with random contents");
    else
      $display("SHADOW PASS");
  end

endmodule

bind stap stap_fill_shadow u_fill_shadow (
  .clk           (core_clk),
  .rst_n         (rst_n),
  .accept        (accept),
  .cycle1        (cycle1),
  .cycle3        (cycle3),
  .clear         ({u_mask_line.clear[3], u_mask_line.clear[2], u_mask_line.clear[1], u_mask_line.clear[0]}),
  .elem_act      (elem_act),
  .filling       (filling),
  .ahead_written (u_mask_line.ahead_written),
  .mask_enable   (mask_enable),
  .mask_write    (mask_write),
  .mask_addr     (mask_addr),
  .mask_data     (u_mask.dout),
  .lane_clk      ({g_lane[3].u_lane.lane_clk, g_lane[2].u_lane.lane_clk,
                   g_lane[1].u_lane.lane_clk, g_lane[0].u_lane.lane_clk}),
  .dly_enable    ({g_lane[3].u_lane.ram_enable, g_lane[2].u_lane.ram_enable,
                   g_lane[1].u_lane.ram_enable, g_lane[0].u_lane.ram_enable}),
  .dly_write     ({g_lane[3].u_lane.ram_wen, g_lane[2].u_lane.ram_wen,
                   g_lane[1].u_lane.ram_wen, g_lane[0].u_lane.ram_wen}),
  .dly_read      ({g_lane[3].u_lane.ram_ren, g_lane[2].u_lane.ram_ren,
                   g_lane[1].u_lane.ram_ren, g_lane[0].u_lane.ram_ren}),
  .dly_addr      ({g_lane[3].u_lane.ram_addr, g_lane[2].u_lane.ram_addr,
                   g_lane[1].u_lane.ram_addr, g_lane[0].u_lane.ram_addr}),
  .dly_data      ({g_lane[3].u_lane.u_dly_ram.ram_dout[23:0], g_lane[2].u_lane.u_dly_ram.ram_dout[23:0],
                   g_lane[1].u_lane.u_dly_ram.ram_dout[23:0], g_lane[0].u_lane.u_dly_ram.ram_dout[23:0]})
);
