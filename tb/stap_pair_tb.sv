`timescale 1ns / 1ps

module stap_pair_tb;

  // MACROS
  localparam int TAPS = 3;                            // size of u_l1 and u_l5
  localparam int LOAD_DELAY = TAPS == 2 ? 16 : 10;    // sample take to output register load
  localparam int REFERENCE_TAP = (TAPS - 1) / 2;      // c0

  // VECTOR LIMITS
  localparam int STIM_DEPTH = 1 << 16;
  localparam int OUT_DEPTH = 1 << 15;
  localparam int CHAIN_DEPTH = 1 << 13;
  localparam int DETAIL_LIMIT = 10;
  localparam int WATCHDOG_EDGES = 200;
  localparam int SETTLE_EDGES = 2;    // reset release to first taking edge

  // EVENT KINDS
  localparam logic [7:0] KIND_SAMPLE_L1 = 8'h01;
  localparam logic [7:0] KIND_CHAIN = 8'h02;
  localparam logic [7:0] KIND_RESET = 8'h03;
  localparam logic [7:0] KIND_END = 8'h04;
  localparam logic [7:0] KIND_SAMPLE_L5 = 8'h05;

  localparam logic [31:0] NO_EDGE = 32'hFFFF_FFFF;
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

  // VECTORS
  logic [191:0] stim [STIM_DEPTH];
  logic [127:0] expected_l1 [OUT_DEPTH];
  logic [127:0] expected_l5 [OUT_DEPTH];
  logic [63:0]  chain [CHAIN_DEPTH];

  int stim_count;
  int out_count [2];
  int chain_count;
  int end_edge;
  string case_name;
  real period_ns;

  // RUN STATE
  int mismatches;
  int stim_index;
  int chain_index;
  int reset_low_until;    // first edge with core_rst_n high again
  int quiet_from;         // outputs must read 0 over these edges
  int quiet_to;
  logic [31:0] epoch_west;    // epoch words loaded in u_l1 and u_l5
  logic [31:0] epoch_east;

  // LANE STATE
  int out_index [2];
  int pair_index [2];
  logic [15:0] held_i [2];
  logic [15:0] held_q [2];
  logic        held_blank [2];

  // LATENCY
  int pulses;
  int lead_count;
  int lead_min;
  int lead_max;
  int take_min;
  int take_max;

  // REPORTING
  task automatic mismatch(input int at_edge, input string what);
    mismatches++;
    if (mismatches <= DETAIL_LIMIT) begin
      // A Verilator run ends at its first $error by default, which would cut
      // off the summary and the verdict line, so it gets plain error lines.
`ifdef VERILATOR
      $display("ERROR: edge %0d: %s", at_edge, what);
`else
      $error("edge %0d: %s", at_edge, what);
`endif
    end
  endtask

  task automatic finish_run();
    if (mismatches > DETAIL_LIMIT)
      $display("%0d more mismatches not shown", mismatches - DETAIL_LIMIT);
    if (mismatches != 0) begin
`ifndef VERILATOR
      $error("%0d mismatches in case pair_%s", mismatches, case_name);
`endif
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic string lane_name(input int lane);
    return lane == L1 ? "l1" : "l5";
  endfunction

  // VECTOR FIELDS
  function automatic int stim_edge(input int index);
    return int'(stim[index][191:160]);
  endfunction

  function automatic logic [7:0] stim_kind(input int index);
    return stim[index][159:152];
  endfunction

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

  function automatic int chain_seen(input int index);
    return int'(chain[index][63:32]);
  endfunction

  // CASE LOADING
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case();
    string folder;
    folder = {"tests/cases/pair_", case_name, "/"};
    if (!file_exists({folder, "stim.hex"}) || !file_exists({folder, "out_l1.hex"}) ||
        !file_exists({folder, "out_l5.hex"}) || !file_exists({folder, "chain.hex"})) begin
      mismatch(0, {"missing vector files in ", folder});
      return;
    end

    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "out_l1.hex"}, expected_l1);
    $readmemh({folder, "out_l5.hex"}, expected_l5);
    $readmemh({folder, "chain.hex"}, chain);

    stim_count = -1;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stim[i] === '1) begin
        stim_count = i;
        break;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      out_count[lane] = -1;
      for (int i = 0; i < OUT_DEPTH; i++) begin
        if (out_entry(lane, i) === '1) begin
          out_count[lane] = i;
          break;
        end
      end
    end
    chain_count = -1;
    for (int i = 0; i < CHAIN_DEPTH; i++) begin
      if (chain[i] === '1) begin
        chain_count = i;
        break;
      end
    end
    if (stim_count < 0 || out_count[L1] < 0 || out_count[L5] < 0 || chain_count < 0) begin
      mismatch(0, "a vector file has no terminator or is larger than the bench arrays");
      return;
    end

    // vector sanity
    if (stim_count == 0 || stim_kind(0) != KIND_RESET || stim_edge(0) != 0)
      mismatch(0, "vectors: the run must start with a reset at edge 0");
    end_edge = -1;
    for (int i = 0; i < stim_count; i++) begin
      if (i > 0 && stim_edge(i) < stim_edge(i - 1))
        mismatch(stim_edge(i), $sformatf("vectors: stim line %0d out of order", i));
      if (stim_kind(i) == KIND_END && end_edge < 0)
        end_edge = stim_edge(i);
    end
    if (end_edge < 0)
      mismatch(0, "vectors: no end-of-run line");
  endtask

  // CLOCK AND WATCHDOG
  task automatic run_clock();
    #(period_ns);
    forever begin
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  endtask

  task automatic watchdog();
    #((real'(end_edge) + real'(WATCHDOG_EDGES) + 1.0) * period_ns);
    mismatch(end_edge + WATCHDOG_EDGES, "watchdog: the run went past its end edge");
    finish_run();
  endtask

  // DRIVER
  task automatic drive(input int at_edge);
    logic [63:0] junk;
    logic [191:0] word;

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

    while (stim_index < stim_count && stim_edge(stim_index) <= at_edge) begin
      word = stim[stim_index];
      if (stim_edge(stim_index) < at_edge) begin
        mismatch(at_edge, $sformatf("vectors: stim line %0d for a past edge", stim_index));
      end else begin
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
          KIND_CHAIN: begin
            cfg_in_valid = 1'b1;
            cfg_in_start = word[8];
            cfg_in_data = word[7:0];
          end
          KIND_RESET: begin
            if (word[31:0] == 0)
              mismatch(at_edge, "vectors: reset of zero edges");
            reset_low_until = at_edge + int'(word[31:0]);
            quiet_from = at_edge;
            quiet_to = reset_low_until + SETTLE_EDGES;
          end
          KIND_END: ;
          default:
            mismatch(at_edge, $sformatf("vectors: unknown kind %h", word[159:152]));
        endcase
      end
      stim_index++;
    end

    core_rst_n = (at_edge >= reset_low_until);
  endtask

  // CHECKER
  task automatic check_lane(input int lane, input int at_edge, input bit quiet,
                            input logic got_valid, input logic [15:0] got_i,
                            input logic [15:0] got_q, input logic got_blank);
    logic [127:0] entry;
    int excess;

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
        entry = out_entry(lane, pair_index[lane]);
        if (entry[95:64] != NO_EDGE) begin
          excess = at_edge - 1 - int'(entry[95:64]) - 6 * int'(entry[63:56]);
          if (lead_count == 0 || excess < lead_min)
            lead_min = excess;
          if (lead_count == 0 || excess > lead_max)
            lead_max = excess;
          lead_count++;
        end
        excess = at_edge - 1 - int'(entry[127:96]);
        if (pulses == 1 || excess < take_min)
          take_min = excess;
        if (pulses == 1 || excess > take_max)
          take_max = excess;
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
    logic [63:0] byte_entry;
    bit quiet;
    bit loading;

    got_data = cfg_out_data;
    got_start = cfg_out_start;
    got_chain = cfg_out_valid;
    got_epoch = epoch_out;
    got_scan_l1 = l1_scan_out;
    got_scan_l5 = l5_scan_out;

    // A flop whose reset net starts low from a random start sees no falling
    // edge, so it clears only at edge 0. Judging starts at edge 1.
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
      while (chain_index < chain_count && chain_seen(chain_index) <= at_edge) begin
        mismatch(at_edge, $sformatf("vectors: chain byte %0d falls in a reset window", chain_index));
        chain_index++;
      end
    end

    check_lane(L1, at_edge, quiet, l1_out_valid, l1_out_i, l1_out_q, l1_out_blank);
    check_lane(L5, at_edge, quiet, l5_out_valid, l5_out_i, l5_out_q, l5_out_blank);

    if (!quiet) begin
      // chain, leaving u_l5
      while (chain_index < chain_count && chain_seen(chain_index) < at_edge) begin
        mismatch(at_edge, $sformatf("vectors: chain byte %0d out of order", chain_index));
        chain_index++;
      end
      if (chain_index < chain_count && chain_seen(chain_index) == at_edge) begin
        byte_entry = chain[chain_index];
        if ({got_chain, got_start, got_data} !== {1'b1, byte_entry[8:0]})
          mismatch(at_edge, $sformatf("chain byte %0d: cfg_out valid %b start %b data %h, expected start %b data %h",
                                      chain_index, got_chain, got_start, got_data,
                                      byte_entry[8], byte_entry[7:0]));
        chain_index++;
      end else if (got_chain !== 1'b0) begin
        mismatch(at_edge, $sformatf("cfg_out_valid high with no byte expected (start %b data %h)",
                                    got_start, got_data));
      end

      // epoch, one register in each instance
      if (got_epoch !== epoch_east)
        mismatch(at_edge, $sformatf("epoch_out %h, expected %h", got_epoch, epoch_east));
    end

    if (loading) begin
      epoch_east = epoch_west;
      epoch_west = epoch_in;
    end
  endtask

  task automatic report_figures();
    if (pulses > 0) begin
      if (lead_count > 0) begin
        $display("FIGURE latency_excess_clocks %0d", lead_max);
        if (lead_min != lead_max)
          mismatch(end_edge, $sformatf("latency excess varies from %0d to %0d clocks",
                                       lead_min, lead_max));
      end else begin
        // No output lists its reference tap's take edge, so the excess is
        // the take to load delay plus the 6 c0 clocks of the reference tap.
        $display("FIGURE latency_excess_clocks %0d", take_max + 6 * REFERENCE_TAP);
        if (take_min != take_max)
          mismatch(end_edge, $sformatf("take to output latency varies from %0d to %0d clocks",
                                       take_min, take_max));
      end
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

    mismatches = 0;
    stim_index = 0;
    chain_index = 0;
    reset_low_until = 0;
    quiet_from = 0;
    quiet_to = -1;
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
    pulses = 0;
    lead_count = 0;
    lead_min = 0;
    lead_max = 0;
    take_min = 0;
    take_max = 0;
    stim_count = 0;
    chain_count = 0;
    end_edge = -1;

    period_ns = 7.2727;
    void'($value$plusargs("period_ns=%f", period_ns));
    case_name = "";
    if (!$value$plusargs("case=%s", case_name))
      mismatch(0, "no +case=NAME given");
    else
      load_case();

    if (mismatches == 0) begin
      $display("case pair_%s: %0d events, %0d l1 and %0d l5 outputs, %0d chain bytes, end at edge %0d, period %.4f ns",
               case_name, stim_count, out_count[L1], out_count[L5], chain_count, end_edge,
               period_ns);
      fork
        run_clock();
        watchdog();
      join_none

      // inputs change half a period ahead of the edge that takes them
      #(period_ns / 2.0);
      for (int at_edge = 0; ; at_edge++) begin
        drive(at_edge);
        @(posedge core_clk);
        check(at_edge);
        if (at_edge >= end_edge)
          break;
        @(negedge core_clk);
      end

      for (int lane = 0; lane < 2; lane++) begin
        if (out_index[lane] < out_count[lane])
          mismatch(end_edge, $sformatf("%0d expected %s outputs never came, the first taken at %0d",
                                       out_count[lane] - out_index[lane], lane_name(lane),
                                       out_take(lane, out_index[lane])));
      end
      if (chain_index < chain_count)
        mismatch(end_edge, $sformatf("%0d expected chain bytes never came, the first at %0d",
                                     chain_count - chain_index, chain_seen(chain_index)));
      report_figures();
    end
    finish_run();
  end

endmodule
