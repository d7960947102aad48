`timescale 1ns / 1ps

module reset_x_tb;

  // TIMING
  localparam real PERIOD_NS = 7.2727;
  localparam int POWER_EDGES = 4;     // clock running before the reset
  localparam int RESET_EDGES = 4;
  localparam int AFTER_EDGES = 64;    // checked after the release
  localparam int DETAIL_LIMIT = 10;

  // DUT
  // Inputs that the bench never drives stay unknown for the whole run.
  `include "stap_pins.svh"

  stap dut (
    `include "stap_ports.svh"
  );

  // CLOCK
  initial begin
    core_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  // CHECK
  // With no valid input the held outputs must stay at their reset value of
  // zero. The chain byte and the epoch word follow unknown inputs, so they are
  // checked only up to edge R + 1.
  int errors;
  int checks;

  task automatic expect_low(string name, logic [31:0] value, string when);
    checks++;
    if (value !== '0) begin
      errors++;
      if (errors <= DETAIL_LIMIT) begin
        $display("ERROR %s: %s is %s (%h)", when, name,
                 $isunknown(value) ? "unknown" : "high", value);
      end
    end
  endtask

  task automatic check(string when, bit in_reset);
    expect_low("out_valid", 32'(out_valid), when);
    expect_low("cfg_out_valid", 32'(cfg_out_valid), when);
    expect_low("cfg_out_start", 32'(cfg_out_start), when);
    expect_low("out_blank", 32'(out_blank), when);
    expect_low("out_i", 32'(out_i), when);
    expect_low("out_q", 32'(out_q), when);
    expect_low("scan_out", 32'(scan_out), when);
    if (in_reset) begin
      expect_low("cfg_out_data", 32'(cfg_out_data), when);
      expect_low("epoch_out", epoch_out, when);
    end
  endtask

  // SEQUENCE
  // The reset is asserted between edges, and R is the first rising edge
  // after the release. The design's assertions are off until the reset
  // holds, because an unknown reset does not disable them.
  initial begin
    bit started_unknown;
    errors = 0;
    checks = 0;
    $assertoff(0, dut);

    repeat (POWER_EDGES) @(negedge core_clk);
    started_unknown = $isunknown({out_valid, cfg_out_valid, cfg_out_start});

    core_rst_n = 1'b0;
    smp_valid = 1'b0;
    cfg_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    #1;
    $asserton(0, dut);
    check("just after the assertion", 1'b1);
    for (int k = 1; k <= RESET_EDGES; k++) begin
      @(negedge core_clk);
      check($sformatf("edge %0d of the reset", k), 1'b1);
    end

    core_rst_n = 1'b1;
    for (int k = 0; k <= AFTER_EDGES; k++) begin
      @(negedge core_clk);
      check($sformatf("after edge R + %0d", k), k <= 1);
    end

    // FIRST EPOCH WORD
    // The epoch register is loaded at every edge out of reset, so its first word shows which
    // edge the block leaves reset at. Through the synchronizer the first word is taken at
    // R + 2. With test_mode high the synchronizer is bypassed, and the word of R itself is taken.
    for (int bypass = 0; bypass <= 1; bypass++) begin
      test_mode = 1'(bypass);
      core_rst_n = 1'b0;
      repeat (RESET_EDGES) @(negedge core_clk);
      core_rst_n = 1'b1;
      for (int k = 0; k <= 3; k++) begin
        epoch_in = 32'hE0C0_0000 | (bypass << 8) | k;
        @(negedge core_clk);
        checks++;
        if (epoch_out !== (k >= (bypass ? 0 : 2) ? epoch_in : 32'h0)) begin
          errors++;
          $display("ERROR test_mode %0d, after edge R + %0d: epoch_out is %h", bypass, k, epoch_out);
        end
      end
    end
    test_mode = 1'b0;

    // REPORT
    if (!started_unknown) begin
      errors++;
      $display("ERROR the control outputs were known before the reset, so the run did not start from X");
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("outputs unknown, high or loaded too early around a reset");
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
