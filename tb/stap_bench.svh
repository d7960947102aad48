  // TIMING
  // TAPS, CASE_PREFIX and the DUT pins come from the including bench.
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
  localparam logic [7:0] KIND_CHAIN = 8'h02;
  localparam logic [7:0] KIND_RESET = 8'h03;
  localparam logic [7:0] KIND_END = 8'h04;

  localparam logic [31:0] NO_EDGE = 32'hFFFF_FFFF;

  // VECTORS
  logic [191:0] stim [STIM_DEPTH];
  logic [63:0]  chain [CHAIN_DEPTH];

  int stim_count;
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

  // LATENCY
  // lead_* is the excess over 6L through the reference tap, take_* the take to load delay.
  int pulses;
  int lead_count;
  int lead_min;
  int lead_max;
  int take_min;
  int take_max;

  task automatic clear_run_state();
    mismatches = 0;
    stim_index = 0;
    chain_index = 0;
    reset_low_until = 0;
    quiet_from = 0;
    quiet_to = -1;
    pulses = 0;
    lead_count = 0;
    lead_min = 0;
    lead_max = 0;
    take_min = 0;
    take_max = 0;
    stim_count = 0;
    chain_count = 0;
    end_edge = -1;
  endtask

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
      $error("%0d mismatches in case %s%s", mismatches, CASE_PREFIX, case_name);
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

  function automatic int chain_seen(input int index);
    return int'(chain[index][63:32]);
  endfunction

  // CASE LOADING
  // The bench's load_case reads the files of the case.
  task automatic open_case();
    period_ns = 7.2727;
    void'($value$plusargs("period_ns=%f", period_ns));
    case_name = "";
    if (!$value$plusargs("case=%s", case_name))
      mismatch(0, "no +case=NAME given");
    else
      load_case();
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Each file ends with a line of all ones, and -1 means none was found.
  function automatic int stim_lines();
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stim[i] === '1)
        return i;
    end
    return -1;
  endfunction

  function automatic int chain_lines();
    for (int i = 0; i < CHAIN_DEPTH; i++) begin
      if (chain[i] === '1)
        return i;
    end
    return -1;
  endfunction

  task automatic check_stim();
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

  // EDGE LOOP
  // drive and check are the bench's own. Inputs change half a period ahead
  // of the edge that takes them.
  task automatic run_edges();
    fork
      run_clock();
      watchdog();
    join_none

    #(period_ns / 2.0);
    for (int at_edge = 0; ; at_edge++) begin
      drive(at_edge);
      @(posedge core_clk);
      check(at_edge);
      if (at_edge >= end_edge)
        break;
      @(negedge core_clk);
    end
  endtask

  // EVENTS
  // Sample kinds go to the bench's take_sample, which clears taken for a
  // kind it does not know.
  task automatic take_events(input int at_edge);
    logic [191:0] word;
    bit taken;

    while (stim_index < stim_count && stim_edge(stim_index) <= at_edge) begin
      word = stim[stim_index];
      if (stim_edge(stim_index) < at_edge) begin
        mismatch(at_edge, $sformatf("vectors: stim line %0d for a past edge", stim_index));
      end else begin
        case (word[159:152])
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
          default: begin
            take_sample(word, taken);
            if (!taken)
              mismatch(at_edge, $sformatf("vectors: unknown kind %h", word[159:152]));
          end
        endcase
      end
      stim_index++;
    end

    core_rst_n = (at_edge >= reset_low_until);
  endtask

  // CHAIN
  task automatic skip_chain_in_reset(input int at_edge);
    while (chain_index < chain_count && chain_seen(chain_index) <= at_edge) begin
      mismatch(at_edge, $sformatf("vectors: chain byte %0d falls in a reset window", chain_index));
      chain_index++;
    end
  endtask

  task automatic check_chain(input int at_edge, input logic got_chain, input logic got_start,
                             input logic [7:0] got_data);
    logic [63:0] byte_entry;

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
  endtask

  task automatic check_chain_done();
    if (chain_index < chain_count)
      mismatch(end_edge, $sformatf("%0d expected chain bytes never came, the first at %0d",
                                   chain_count - chain_index, chain_seen(chain_index)));
  endtask

  // LATENCY FIGURES
  // entry is the listed output paired with the pulse at at_edge, and pulses
  // already counts that pulse.
  task automatic add_latency(input int at_edge, input logic [127:0] entry);
    int excess;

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
  endtask

  task automatic report_latency();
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
