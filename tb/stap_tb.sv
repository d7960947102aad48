`timescale 1ns / 1ps

module stap_tb;

  // MACRO
  localparam int TAPS = 3;                            // the DUT's default size
  localparam int LOAD_DELAY = TAPS == 2 ? 16 : 10;    // sample take to output register load
  localparam int REFERENCE_TAP = (TAPS - 1) / 2;      // c0
  localparam int LATENCY_EXCESS = 16;                 // K, through the reference tap

  // VECTOR LIMITS
  localparam int STIM_DEPTH = 1 << 16;
  localparam int OUT_DEPTH = 1 << 15;
  localparam int CHAIN_DEPTH = 1 << 13;
  localparam int DETAIL_LIMIT = 10;
  localparam int WATCHDOG_EDGES = 200;
  localparam int SETTLE_EDGES = 2;    // reset release to first taking edge

  // EVENT KINDS
  localparam logic [7:0] KIND_SAMPLE = 8'h01;
  localparam logic [7:0] KIND_CHAIN = 8'h02;
  localparam logic [7:0] KIND_RESET = 8'h03;
  localparam logic [7:0] KIND_END = 8'h04;

  localparam logic [31:0] NO_EDGE = 32'hFFFF_FFFF;

  // REFERENCE MARKERS
  localparam logic [11:0] MARKER_I = 12'd300;
  localparam logic [11:0] MARKER_Q = -12'sd200;
  localparam logic [15:0] MARKER_OUT_I = 16'd1200;
  localparam logic [15:0] MARKER_OUT_Q = -16'sd800;

  // DUT PINS
  logic        core_clk;
  logic        core_rst_n;
  logic        smp_valid;
  logic [47:0] smp_i;
  logic [47:0] smp_q;
  logic [7:0]  cfg_in_data;
  logic        cfg_in_start;
  logic        cfg_in_valid;
  logic [3:0]  cfg_id;
  logic [31:0] epoch_in;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;

  wire         out_valid;
  wire [15:0]  out_i;
  wire [15:0]  out_q;
  wire         out_blank;
  wire [7:0]   cfg_out_data;
  wire         cfg_out_start;
  wire         cfg_out_valid;
  wire [31:0]  epoch_out;
  wire [7:0]   scan_out;

  stap dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .out_valid     (out_valid),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_blank     (out_blank),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_start  (cfg_in_start),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_start (cfg_out_start),
    .cfg_out_valid (cfg_out_valid),
    .cfg_id        (cfg_id),
    .epoch_in      (epoch_in),
    .epoch_out     (epoch_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // VECTORS
  logic [191:0] stim [STIM_DEPTH];
  logic [127:0] expected [OUT_DEPTH];
  logic [63:0]  chain [CHAIN_DEPTH];

  int stim_count;
  int out_count;
  int chain_count;
  int end_edge;
  string cases_root;
  string case_name;
  real period_ns;

  // RUN STATE
  int mismatches;
  int stim_index;
  int out_index;
  int chain_index;
  int pair_index;
  int reset_low_until;    // first edge with core_rst_n high again
  int quiet_from;         // outputs must read 0 over these edges
  int quiet_to;
  logic [31:0] epoch_taken;
  logic [15:0] held_i;
  logic [15:0] held_q;
  logic        held_blank;

  // LATENCY AND RATE
  int pulses;
  int first_pulse;
  int last_pulse;
  int lead_count;
  int lead_min;
  int lead_max;
  int take_min;
  int take_max;

  // REFERENCE LATENCY
  bit marker_case;
  int marker_takes [$];
  int marker_loads [$];
  int marker_lookahead [$];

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
      $error("%0d mismatches in case %s", mismatches, case_name);
`endif
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // VECTOR FIELDS
  function automatic int stim_edge(input int index);
    return int'(stim[index][191:160]);
  endfunction

  function automatic logic [7:0] stim_kind(input int index);
    return stim[index][159:152];
  endfunction

  function automatic int out_take(input int index);
    return int'(expected[index][127:96]);
  endfunction

  function automatic int out_seen(input int index);
    return out_take(index) + LOAD_DELAY + 1;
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
    folder = {cases_root, "/", case_name, "/"};
    if (!file_exists({folder, "stim.hex"}) || !file_exists({folder, "out.hex"}) ||
        !file_exists({folder, "chain.hex"})) begin
      mismatch(0, {"missing vector files in ", folder});
      return;
    end

    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "out.hex"}, expected);
    $readmemh({folder, "chain.hex"}, chain);

    stim_count = -1;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stim[i] === '1) begin
        stim_count = i;
        break;
      end
    end
    out_count = -1;
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (expected[i] === '1) begin
        out_count = i;
        break;
      end
    end
    chain_count = -1;
    for (int i = 0; i < CHAIN_DEPTH; i++) begin
      if (chain[i] === '1) begin
        chain_count = i;
        break;
      end
    end
    if (stim_count < 0 || out_count < 0 || chain_count < 0) begin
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
    smp_valid = 1'b0;
    smp_i = junk[47:0];
    junk = {$urandom, $urandom};
    smp_q = junk[47:0];
    cfg_in_valid = 1'b0;
    cfg_in_start = 1'b0;
    junk = {$urandom, $urandom};
    cfg_in_data = junk[7:0];
    scan_in = junk[15:8];
    epoch_in = $urandom;

    while (stim_index < stim_count && stim_edge(stim_index) <= at_edge) begin
      word = stim[stim_index];
      if (stim_edge(stim_index) < at_edge) begin
        mismatch(at_edge, $sformatf("vectors: stim line %0d for a past edge", stim_index));
      end else begin
        case (word[159:152])
          KIND_SAMPLE: begin
            smp_valid = 1'b1;
            smp_i = word[95:48];
            smp_q = word[47:0];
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
  task automatic check(input int at_edge);
    logic        got_valid;
    logic [15:0] got_i;
    logic [15:0] got_q;
    logic        got_blank;
    logic [7:0]  got_data;
    logic        got_start;
    logic        got_chain;
    logic [31:0] got_epoch;
    logic [7:0]  got_scan;
    logic [127:0] entry;
    logic [63:0] byte_entry;
    bit quiet;
    int excess;

    got_valid = out_valid;
    got_i = out_i;
    got_q = out_q;
    got_blank = out_blank;
    got_data = cfg_out_data;
    got_start = cfg_out_start;
    got_chain = cfg_out_valid;
    got_epoch = epoch_out;
    got_scan = scan_out;

    // A flop whose reset net starts low from a random start sees no falling
    // edge, so it clears only at edge 0. Judging starts at edge 1.
    if (at_edge == 0) begin
      epoch_taken = epoch_in;
      return;
    end

    if ($isunknown({got_valid, got_i, got_q, got_blank, got_data, got_start, got_chain,
                    got_epoch, got_scan}))
      mismatch(at_edge, $sformatf("X on an output: out_valid %b out_i %h out_q %h out_blank %b cfg_out %b %b %h epoch_out %h scan_out %h",
                                  got_valid, got_i, got_q, got_blank, got_chain, got_start,
                                  got_data, got_epoch, got_scan));

    quiet = (at_edge >= quiet_from && at_edge <= quiet_to);

    // reset window
    if (quiet) begin
      if ({got_valid, got_i, got_q, got_blank, got_data, got_start, got_chain, got_epoch,
           got_scan} !== '0)
        mismatch(at_edge, $sformatf("outputs not low in reset: out_valid %b out_i %h out_q %h out_blank %b cfg_out %b %b %h epoch_out %h scan_out %h",
                                    got_valid, got_i, got_q, got_blank, got_chain, got_start,
                                    got_data, got_epoch, got_scan));
      while (out_index < out_count && out_seen(out_index) <= at_edge) begin
        mismatch(at_edge, $sformatf("vectors: output %0d falls in a reset window", out_index));
        out_index++;
      end
      while (chain_index < chain_count && chain_seen(chain_index) <= at_edge) begin
        mismatch(at_edge, $sformatf("vectors: chain byte %0d falls in a reset window", chain_index));
        chain_index++;
      end
      pair_index = out_index;
      held_i = '0;
      held_q = '0;
      held_blank = 1'b0;
      epoch_taken = epoch_in;
      return;
    end

    // marker samples
    if (marker_case && smp_valid === 1'b1 && smp_i[11:0] === MARKER_I &&
        smp_q[11:0] === MARKER_Q)
      marker_takes.push_back(at_edge);

    // outputs
    while (out_index < out_count && out_seen(out_index) < at_edge) begin
      mismatch(at_edge, $sformatf("vectors: output %0d out of order", out_index));
      out_index++;
    end
    if (out_index < out_count && out_seen(out_index) == at_edge) begin
      entry = expected[out_index];
      if (got_valid !== 1'b1)
        mismatch(at_edge, $sformatf("out_valid low, output %0d (taken at %0d) expected",
                                    out_index, out_take(out_index)));
      else if ({got_blank, got_i, got_q} !== entry[32:0])
        mismatch(at_edge, $sformatf("output %0d (taken at %0d): out_i %h out_q %h out_blank %b, expected %h %h %b",
                                    out_index, out_take(out_index), got_i, got_q, got_blank,
                                    entry[31:16], entry[15:0], entry[32]));
      out_index++;
    end else begin
      if (got_valid !== 1'b0)
        mismatch(at_edge, "out_valid high with no output expected");
      else if ({got_blank, got_i, got_q} !== {held_blank, held_i, held_q})
        mismatch(at_edge, $sformatf("outputs not held: out_i %h out_q %h out_blank %b, held %h %h %b",
                                    got_i, got_q, got_blank, held_i, held_q, held_blank));
    end

    // latency and rate, paired by order of the pulses
    if (got_valid === 1'b1) begin
      held_i = got_i;
      held_q = got_q;
      held_blank = got_blank;
      if (pulses == 0)
        first_pulse = at_edge;
      last_pulse = at_edge;
      pulses++;
      if (pair_index < out_count) begin
        entry = expected[pair_index];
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
        if (marker_case && got_i === MARKER_OUT_I && got_q === MARKER_OUT_Q) begin
          marker_loads.push_back(at_edge - 1);
          marker_lookahead.push_back(int'(entry[63:56]));
        end
        pair_index++;
      end
    end

    // chain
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

    // epoch
    if (got_epoch !== epoch_taken)
      mismatch(at_edge, $sformatf("epoch_out %h, expected %h", got_epoch, epoch_taken));
    epoch_taken = epoch_in;
  endtask

  // Markers pair up in order of arrival. The figure is printed only when
  // every pair gives K.
  task automatic report_reference_latency();
    int excess;
    bit agreed;

    if (marker_takes.size() != marker_loads.size()) begin
      mismatch(end_edge, $sformatf("reference latency: %0d marker samples taken, %0d marker outputs seen",
                                   marker_takes.size(), marker_loads.size()));
      return;
    end
    if (marker_takes.size() == 0) begin
      mismatch(end_edge, "reference latency: no marker sample or output seen");
      return;
    end

    agreed = 1;
    foreach (marker_takes[i]) begin
      excess = marker_loads[i] - marker_takes[i] - 6 * marker_lookahead[i];
      if (excess != LATENCY_EXCESS) begin
        mismatch(marker_loads[i], $sformatf("reference latency: marker %0d taken at %0d, loaded at %0d with L %0d, %0d clocks beyond 6L instead of %0d",
                                            i, marker_takes[i], marker_loads[i],
                                            marker_lookahead[i], excess, LATENCY_EXCESS));
        agreed = 0;
      end
    end
    if (agreed)
      $display("FIGURE reference_latency_excess_clocks %0d", excess);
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
    if (marker_case)
      report_reference_latency();
    if (case_name == "workload") begin
      if (pulses >= 2)
        $display("FIGURE clocks_per_output %.2f",
                 real'(last_pulse - first_pulse) / real'(pulses - 1));
      else
        mismatch(end_edge, "fewer than two outputs in the workload");
    end
  endtask

  // MAIN
  initial begin
    core_clk = 1'b0;
    core_rst_n = 1'b1;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    cfg_in_data = '0;
    cfg_in_start = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_id = 4'd1;
    epoch_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    mismatches = 0;
    stim_index = 0;
    out_index = 0;
    chain_index = 0;
    pair_index = 0;
    reset_low_until = 0;
    quiet_from = 0;
    quiet_to = -1;
    epoch_taken = '0;
    held_i = '0;
    held_q = '0;
    held_blank = 1'b0;
    pulses = 0;
    first_pulse = 0;
    last_pulse = 0;
    lead_count = 0;
    lead_min = 0;
    lead_max = 0;
    take_min = 0;
    take_max = 0;
    stim_count = 0;
    out_count = 0;
    chain_count = 0;
    end_edge = -1;

    period_ns = 7.2727;
    void'($value$plusargs("period_ns=%f", period_ns));
    cases_root = "tests/cases";
    void'($value$plusargs("cases=%s", cases_root));
    case_name = "";
    if (!$value$plusargs("case=%s", case_name))
      mismatch(0, "no +case=NAME given");
    else
      load_case();
    marker_case = (case_name == "reference_latency" || case_name == "directed");

    if (mismatches == 0) begin
      $display("case %s: %0d events, %0d outputs, %0d chain bytes, end at edge %0d, period %.4f ns",
               case_name, stim_count, out_count, chain_count, end_edge, period_ns);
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

      if (out_index < out_count)
        mismatch(end_edge, $sformatf("%0d expected outputs never came, the first taken at %0d",
                                     out_count - out_index, out_take(out_index)));
      if (chain_index < chain_count)
        mismatch(end_edge, $sformatf("%0d expected chain bytes never came, the first at %0d",
                                     chain_count - chain_index, chain_seen(chain_index)));
      report_figures();
    end
    finish_run();
  end

endmodule
