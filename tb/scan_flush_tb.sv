`timescale 1ns / 1ps

module scan_flush_tb;

  // LIMITS
  localparam int CHAINS = 8;
  localparam int MAX_EDGES = 1 << 14;
  localparam real PERIOD_NS = 40.0;    // 25 MHz shift clock
  localparam int DETAIL_LIMIT = 4;

  // DUT
  `include "stap_pins.svh"

  stap dut (
    `include "stap_ports.svh"
  );

  // SETTINGS
  int length [CHAINS];
  int margin;    // edges shifted beyond the longest chain
  int edges;
  bit shifting;

  // CLOCK GATES
  // Every gating cell of the netlist gets a probe, which counts it as open or shut once the
  // shift is over.
  bind sg13g2_slgcp_1 scan_flush_gate_probe gate_probe (.GCLK(GCLK));

  event tally;
  int gates_open;
  int gates_shut;

  initial begin
    margin = 64;
    void'($value$plusargs("margin=%d", margin));
    edges = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        $fatal(1, "ERROR no +length%0d", c);
      end
      length[c] = value;
      reset_ones[c] = '0;
      void'($value$plusargs($sformatf("reset_ones%0d=%%h", c), reset_ones[c]));
      if (length[c] < 1 || length[c] + margin >= MAX_EDGES) begin
        $fatal(1, "ERROR chain %0d length %0d out of range", c, length[c]);
      end
      if (length[c] + margin > edges) begin
        edges = length[c] + margin;
      end
    end
  end

  // PATTERNS
  // Each chain gets its own pseudo-random stream (xorshift32), so a chain whose
  // output is swapped with another of equal length still fails.
  bit   pattern [CHAINS][MAX_EDGES];
  bit   [MAX_EDGES-1:0] reset_ones [CHAINS];  // edges that show a reset flop through an odd inversion
  logic seen [CHAINS][MAX_EDGES];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] state;
      state = 32'h9E37_79B9 ^ (32'(c + 1) * 32'h0101_0101);
      for (int k = 0; k < MAX_EDGES; k++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[c][k] = state[0];
      end
    end
  end

  // CLOCK
  initial begin
    core_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  // SHIFT
  // Inputs change at the falling edge, and the outputs are read there too,
  // half a period after the rising edge that loaded them.
  initial begin
    core_rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    cfg_in_data = '0;
    cfg_in_start = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_id = 4'd1;
    epoch_in = '0;

    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;

    // edge k takes the bit driven before it, pattern index k - 1
    shifting = 1'b1;
    for (int k = 1; k <= edges; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][k - 1];
      end
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][k] = scan_out[c];
      end
    end
    shifting = 1'b0;
    -> tally;
    #1;
    report();
    $finish;
  end

  // CHECK
  // Every chain must show its own stream from edge length[c] on, delayed by
  // exactly length[c] edges. Before that it shows the flops that the reset
  // cleared, low but for those behind an odd number of inversions.
  task automatic report();
    int failed;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int early;
      int wrong;
      int unknown;
      int first;
      early = 0;
      wrong = 0;
      unknown = 0;
      first = -1;
      for (int k = 1; k < length[c]; k++) begin
        if (seen[c][k] !== logic'(reset_ones[c][k])) early++;
      end
      for (int k = length[c]; k <= edges; k++) begin
        if (seen[c][k] !== logic'(pattern[c][k - length[c]])) begin
          wrong++;
          if ($isunknown(seen[c][k])) unknown++;
          if (first < 0) first = k;
        end
      end

      if (early == 0 && wrong == 0) begin
        $display("chain %0d length %0d flushed, %0d bits compared", c, length[c],
                 edges - length[c] + 1);
        continue;
      end
      failed++;
      if (early > 0) begin
        $display("ERROR chain %0d: %0d of the %0d bits shifted out after the reset differ from the reset image",
                 c, early, length[c] - 1);
      end
      if (wrong > 0) begin
        $display("ERROR chain %0d length %0d: %0d of %0d bits wrong, %0d unknown, first at edge %0d (seen %b, expected %b)",
                 c, length[c], wrong, edges - length[c] + 1, unknown, first, seen[c][first],
                 pattern[c][first - length[c]]);
        diagnose(c);
      end
    end

    $display("clock gates %0d held open in shift, %0d shut", gates_open, gates_shut);

    if (failed == 0 && gates_shut == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $error("%0d of %0d chains failed, %0d clock gates shut", failed, CHAINS, gates_shut);
      $display("SCAN FLUSH FAIL");
    end
  endtask

  // DIAGNOSIS
  // Looks for the stream of any chain at any delay up to the last edge less
  // the margin, which names a wrong length or a crossed chain.
  function automatic bit carries(int chain, int source, int delay);
    for (int k = delay; k <= edges; k++) begin
      if (seen[chain][k] !== logic'(pattern[source][k - delay])) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic diagnose(int chain);
    int found;
    found = 0;
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay <= edges - margin; delay++) begin
        if (found < DETAIL_LIMIT && carries(chain, source, delay)) begin
          $display("  scan_out[%0d] carries the stream of scan_in[%0d] after %0d edges",
                   chain, source, delay);
          found++;
        end
      end
    end
    if (found == 0) begin
      $display("  scan_out[%0d] carries no input stream at any delay", chain);
    end
  endtask

endmodule

// A gate is held open when its output is high a quarter period after every rising edge of
// the shift clock. The edge is taken at the bench, because a gate behind a shut one sees none.
module scan_flush_gate_probe (
  input logic GCLK
);

  localparam int DETAIL_LIMIT = 4;

  int shut = 0;

  always @(posedge scan_flush_tb.core_clk) begin
    if (scan_flush_tb.shifting) begin
      #(scan_flush_tb.PERIOD_NS / 4.0);
      if (GCLK !== 1'b1) shut++;
    end
  end

  always @(scan_flush_tb.tally) begin
    if (shut == 0) begin
      scan_flush_tb.gates_open++;
    end else begin
      scan_flush_tb.gates_shut++;
      if (scan_flush_tb.gates_shut <= DETAIL_LIMIT) begin
        $display("ERROR clock gate %m shut at %0d of %0d shift edges", shut, scan_flush_tb.edges);
      end
    end
  end

endmodule
