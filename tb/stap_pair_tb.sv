`timescale 1ns / 1ps

module stap_pair_tb;

  // MACROS
  localparam int TAPS = 2;                            // size of u_l1 and u_l5, their default
  localparam string CASE_PREFIX = "pair_";            // ahead of the case name in messages

  // EVENT KINDS
  localparam logic [7:0] KIND_SAMPLE_L1 = 8'h01;
  localparam logic [7:0] KIND_SAMPLE_L5 = 8'h05;

  // INSTANCES
  localparam int L1 = 0;
  localparam int L5 = 1;

  // DUT PINS
  logic        core_clk;
  logic        core_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  cfg_in_data;
  logic        cfg_in_start;
  logic        cfg_in_valid;
  logic [31:0] epoch_in;
  logic        l1_smp_valid;
  logic [47:0] l1_smp_i;
  logic [47:0] l1_smp_q;
  logic [7:0]  l1_scan_in;
  logic        l5_smp_valid;
  logic [47:0] l5_smp_i;
  logic [47:0] l5_smp_q;
  logic [7:0]  l5_scan_in;

  wire [7:0]   cfg_out_data;
  wire         cfg_out_start;
  wire         cfg_out_valid;
  wire [31:0]  epoch_out;
  wire         l1_out_valid;
  wire [15:0]  l1_out_i;
  wire [15:0]  l1_out_q;
  wire         l1_out_blank;
  wire [7:0]   l1_scan_out;
  wire         l5_out_valid;
  wire [15:0]  l5_out_i;
  wire [15:0]  l5_out_q;
  wire         l5_out_blank;
  wire [7:0]   l5_scan_out;

  stap_pair dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_start  (cfg_in_start),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_start (cfg_out_start),
    .cfg_out_valid (cfg_out_valid),
    .epoch_in      (epoch_in),
    .epoch_out     (epoch_out),
    .l1_smp_valid  (l1_smp_valid),
    .l1_smp_i      (l1_smp_i),
    .l1_smp_q      (l1_smp_q),
    .l1_out_valid  (l1_out_valid),
    .l1_out_i      (l1_out_i),
    .l1_out_q      (l1_out_q),
    .l1_out_blank  (l1_out_blank),
    .l1_scan_in    (l1_scan_in),
    .l1_scan_out   (l1_scan_out),
    .l5_smp_valid  (l5_smp_valid),
    .l5_smp_i      (l5_smp_i),
    .l5_smp_q      (l5_smp_q),
    .l5_out_valid  (l5_out_valid),
    .l5_out_i      (l5_out_i),
    .l5_out_q      (l5_out_q),
    .l5_out_blank  (l5_out_blank),
    .l5_scan_in    (l5_scan_in),
    .l5_scan_out   (l5_scan_out)
  );

  `include "stap_bench.svh"

  // OUTPUT VECTORS
  logic [127:0] expected_l1 [OUT_DEPTH];
  logic [127:0] expected_l5 [OUT_DEPTH];

  int out_count [2];

  // EPOCH STATE
  logic [31:0] epoch_west;    // epoch words loaded in u_l1 and u_l5
  logic [31:0] epoch_east;

  // INSTANCE STATE
  // Indexed by L1 or L5. In this bench a lane is an instance, not an element's lane.
  int out_index [2];
  int pair_index [2];    // listed output that the next pulse pairs with
  logic [15:0] held_i [2];
  logic [15:0] held_q [2];
  logic        held_blank [2];

  function automatic string lane_name(input int lane);
    return lane == L1 ? "l1" : "l5";
  endfunction

  // OUTPUT FIELDS
  function automatic logic [127:0] out_entry(input int lane, input int index);
    return lane == L1 ? expected_l1[index] : expected_l5[index];
  endfunction

  function automatic int out_take(input int lane, input int index);
    logic [127:0] entry;
    entry = out_entry(lane, index);
    return int'(entry[127:96]);
  endfunction

  function automatic int out_seen(input int lane, input int index);
    return out_take(lane, index) + LOAD_DELAY + 1;
  endfunction

  // CASE LOADING
  task automatic load_case();
    string cases_root;
    string folder;
    cases_root = "tests/cases";
    void'($value$plusargs("cases=%s", cases_root));
    folder = {cases_root, "/pair_", case_name, "/"};
    if (!file_exists({folder, "stim.hex"}) || !file_exists({folder, "out_l1.hex"}) ||
        !file_exists({folder, "out_l5.hex"}) || !file_exists({folder, "chain.hex"})) begin
      mismatch(0, {"missing vector files in ", folder});
      return;
    end

    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "out_l1.hex"}, expected_l1);
    $readmemh({folder, "out_l5.hex"}, expected_l5);
    $readmemh({folder, "chain.hex"}, chain);

    stim_count = stim_lines();
    for (int lane = 0; lane < 2; lane++) begin
      out_count[lane] = -1;
      for (int i = 0; i < OUT_DEPTH; i++) begin
        if (out_entry(lane, i) === '1) begin
          out_count[lane] = i;
          break;
        end
      end
    end
    chain_count = chain_lines();
    if (stim_count < 0 || out_count[L1] < 0 || out_count[L5] < 0 || chain_count < 0) begin
      mismatch(0, "a vector file has no terminator or is larger than the bench arrays");
      return;
    end

    check_stim();
  endtask

  // DRIVER
  task automatic take_sample(input logic [191:0] word, output bit taken);
    taken = 1'b1;
    case (word[159:152])
      KIND_SAMPLE_L1: begin
        l1_smp_valid = 1'b1;
        l1_smp_i = word[95:48];
        l1_smp_q = word[47:0];
      end
      KIND_SAMPLE_L5: begin
        l5_smp_valid = 1'b1;
        l5_smp_i = word[95:48];
        l5_smp_q = word[47:0];
      end
      default: taken = 1'b0;
    endcase
  endtask

  task automatic drive(input int at_edge);
    logic [63:0] junk;

    junk = {$urandom, $urandom};
    l1_smp_valid = 1'b0;
    l1_smp_i = junk[47:0];
    junk = {$urandom, $urandom};
    l1_smp_q = junk[47:0];
    junk = {$urandom, $urandom};
    l5_smp_valid = 1'b0;
    l5_smp_i = junk[47:0];
    junk = {$urandom, $urandom};
    l5_smp_q = junk[47:0];
    cfg_in_valid = 1'b0;
    cfg_in_start = 1'b0;
    junk = {$urandom, $urandom};
    cfg_in_data = junk[7:0];
    l1_scan_in = junk[15:8];
    l5_scan_in = junk[23:16];
    epoch_in = $urandom;

    take_events(at_edge);
  endtask

  // CHECKER
  task automatic check_lane(input int lane, input int at_edge, input bit quiet,
                            input logic got_valid, input logic [15:0] got_i,
                            input logic [15:0] got_q, input logic got_blank);
    logic [127:0] entry;

    if (quiet) begin
      while (out_index[lane] < out_count[lane] && out_seen(lane, out_index[lane]) <= at_edge) begin
        mismatch(at_edge, $sformatf("vectors: %s output %0d falls in a reset window",
                                    lane_name(lane), out_index[lane]));
        out_index[lane]++;
      end
      pair_index[lane] = out_index[lane];
      held_i[lane] = '0;
      held_q[lane] = '0;
      held_blank[lane] = 1'b0;
      return;
    end

    // outputs
    while (out_index[lane] < out_count[lane] && out_seen(lane, out_index[lane]) < at_edge) begin
      mismatch(at_edge, $sformatf("vectors: %s output %0d out of order", lane_name(lane),
                                  out_index[lane]));
      out_index[lane]++;
    end
    if (out_index[lane] < out_count[lane] && out_seen(lane, out_index[lane]) == at_edge) begin
      entry = out_entry(lane, out_index[lane]);
      if (got_valid !== 1'b1)
        mismatch(at_edge, $sformatf("%s_out_valid low, output %0d (taken at %0d) expected",
                                    lane_name(lane), out_index[lane],
                                    out_take(lane, out_index[lane])));
      else if ({got_blank, got_i, got_q} !== entry[32:0])
        mismatch(at_edge, $sformatf("%s output %0d (taken at %0d): out_i %h out_q %h out_blank %b, expected %h %h %b",
                                    lane_name(lane), out_index[lane],
                                    out_take(lane, out_index[lane]), got_i, got_q, got_blank,
                                    entry[31:16], entry[15:0], entry[32]));
      out_index[lane]++;
    end else begin
      if (got_valid !== 1'b0)
        mismatch(at_edge, $sformatf("%s_out_valid high with no output expected", lane_name(lane)));
      else if ({got_blank, got_i, got_q} !== {held_blank[lane], held_i[lane], held_q[lane]})
        mismatch(at_edge, $sformatf("%s outputs not held: out_i %h out_q %h out_blank %b, held %h %h %b",
                                    lane_name(lane), got_i, got_q, got_blank, held_i[lane],
                                    held_q[lane], held_blank[lane]));
    end

    // latency, paired by order of the pulses
    if (got_valid === 1'b1) begin
      held_i[lane] = got_i;
      held_q[lane] = got_q;
      held_blank[lane] = got_blank;
      pulses++;
      if (pair_index[lane] < out_count[lane]) begin
        add_latency(at_edge, out_entry(lane, pair_index[lane]));
        pair_index[lane]++;
      end
    end
  endtask

  task automatic check(input int at_edge);
    logic [7:0]  got_data;
    logic        got_start;
    logic        got_chain;
    logic [31:0] got_epoch;
    logic [7:0]  got_scan_l1;
    logic [7:0]  got_scan_l5;
    bit quiet;
    bit loading;

    got_data = cfg_out_data;
    got_start = cfg_out_start;
    got_chain = cfg_out_valid;
    got_epoch = epoch_out;
    got_scan_l1 = l1_scan_out;
    got_scan_l5 = l5_scan_out;

    // Edge 0 is not judged, because a flop whose reset net starts low clears only there.
    if (at_edge == 0)
      return;

    if ($isunknown({l1_out_valid, l1_out_i, l1_out_q, l1_out_blank, l5_out_valid, l5_out_i,
                    l5_out_q, l5_out_blank, got_data, got_start, got_chain, got_epoch,
                    got_scan_l1, got_scan_l5}))
      mismatch(at_edge, $sformatf("X on an output: l1_out %b %h %h %b l5_out %b %h %h %b cfg_out %b %b %h epoch_out %h scan_out %h %h",
                                  l1_out_valid, l1_out_i, l1_out_q, l1_out_blank,
                                  l5_out_valid, l5_out_i, l5_out_q, l5_out_blank, got_chain,
                                  got_start, got_data, got_epoch, got_scan_l1, got_scan_l5));

    quiet = (at_edge >= quiet_from && at_edge <= quiet_to);
    // The epoch registers clear in reset and load again from edge R + 2.
    loading = !(at_edge >= quiet_from && at_edge < quiet_to);
    if (at_edge >= quiet_from && at_edge < reset_low_until) begin
      epoch_west = '0;
      epoch_east = '0;
    end

    // reset window
    if (quiet) begin
      if ({l1_out_valid, l1_out_i, l1_out_q, l1_out_blank, l5_out_valid, l5_out_i, l5_out_q,
           l5_out_blank, got_data, got_start, got_chain, got_epoch, got_scan_l1,
           got_scan_l5} !== '0)
        mismatch(at_edge, $sformatf("outputs not low in reset: l1_out %b %h %h %b l5_out %b %h %h %b cfg_out %b %b %h epoch_out %h scan_out %h %h",
                                    l1_out_valid, l1_out_i, l1_out_q, l1_out_blank,
                                    l5_out_valid, l5_out_i, l5_out_q, l5_out_blank, got_chain,
                                    got_start, got_data, got_epoch, got_scan_l1, got_scan_l5));
      skip_chain_in_reset(at_edge);
    end

    check_lane(L1, at_edge, quiet, l1_out_valid, l1_out_i, l1_out_q, l1_out_blank);
    check_lane(L5, at_edge, quiet, l5_out_valid, l5_out_i, l5_out_q, l5_out_blank);

    if (!quiet) begin
      // chain, leaving u_l5
      check_chain(at_edge, got_chain, got_start, got_data);

      // epoch, one register in each instance
      if (got_epoch !== epoch_east)
        mismatch(at_edge, $sformatf("epoch_out %h, expected %h", got_epoch, epoch_east));
    end

    if (loading) begin
      epoch_east = epoch_west;
      epoch_west = epoch_in;
    end
  endtask

  // MAIN
  initial begin
    core_clk = 1'b0;
    core_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    cfg_in_data = '0;
    cfg_in_start = 1'b0;
    cfg_in_valid = 1'b0;
    epoch_in = '0;
    l1_smp_valid = 1'b0;
    l1_smp_i = '0;
    l1_smp_q = '0;
    l1_scan_in = '0;
    l5_smp_valid = 1'b0;
    l5_smp_i = '0;
    l5_smp_q = '0;
    l5_scan_in = '0;

    clear_run_state();
    epoch_west = '0;
    epoch_east = '0;
    for (int lane = 0; lane < 2; lane++) begin
      out_index[lane] = 0;
      pair_index[lane] = 0;
      held_i[lane] = '0;
      held_q[lane] = '0;
      held_blank[lane] = 1'b0;
      out_count[lane] = 0;
    end

    open_case();

    if (mismatches == 0) begin
      $display("case pair_%s: %0d events, %0d l1 and %0d l5 outputs, %0d chain bytes, end at edge %0d, period %.4f ns",
               case_name, stim_count, out_count[L1], out_count[L5], chain_count, end_edge,
               period_ns);
      run_edges();

      for (int lane = 0; lane < 2; lane++) begin
        if (out_index[lane] < out_count[lane])
          mismatch(end_edge, $sformatf("%0d expected %s outputs never came, the first taken at %0d",
                                       out_count[lane] - out_index[lane], lane_name(lane),
                                       out_take(lane, out_index[lane])));
      end
      check_chain_done();
      report_latency();
    end
    finish_run();
  end

endmodule
