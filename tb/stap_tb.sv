`timescale 1ns / 1ps

module stap_tb;

  // MACRO
  localparam int TAPS = 2;                            // the DUT's default size
  localparam int LATENCY_EXCESS = 16;                 // K, through the reference tap
  localparam string CASE_PREFIX = "";                 // ahead of the case name in messages

  // EVENT KINDS
  localparam logic [7:0] KIND_SAMPLE = 8'h01;

  // REFERENCE MARKERS
  // The case zeroes every weight but the reference tap, so a marker leaves at four times its value.
  localparam logic [11:0] MARKER_I = 12'd300;
  localparam logic [11:0] MARKER_Q = -12'sd200;
  localparam logic [15:0] MARKER_OUT_I = 16'd1200;
  localparam logic [15:0] MARKER_OUT_Q = -16'sd800;

  // DUT
  `include "stap_pins.svh"

  stap dut (
    `include "stap_ports.svh"
  );

  `include "stap_bench.svh"

  // OUTPUT VECTORS
  logic [127:0] expected [OUT_DEPTH];

  int out_count;
  string cases_root;

  // OUTPUT STATE
  int out_index;
  int pair_index;    // listed output that the next pulse pairs with
  logic [31:0] epoch_taken;
  logic [15:0] held_i;
  logic [15:0] held_q;
  logic        held_blank;

  // RATE
  int first_pulse;
  int last_pulse;

  // REFERENCE LATENCY
  bit marker_case;
  int marker_takes [$];
  int marker_loads [$];
  int marker_lookahead [$];

  // OUTPUT FIELDS
  function automatic int out_take(input int index);
    return int'(expected[index][127:96]);
  endfunction

  function automatic int out_seen(input int index);
    return out_take(index) + LOAD_DELAY + 1;
  endfunction

  // CASE LOADING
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

    stim_count = stim_lines();
    out_count = -1;
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (expected[i] === '1) begin
        out_count = i;
        break;
      end
    end
    chain_count = chain_lines();
    if (stim_count < 0 || out_count < 0 || chain_count < 0) begin
      mismatch(0, "a vector file has no terminator or is larger than the bench arrays");
      return;
    end

    check_stim();
  endtask

  // DRIVER
  task automatic take_sample(input logic [191:0] word, output bit taken);
    taken = 1'b1;
    case (word[159:152])
      KIND_SAMPLE: begin
        smp_valid = 1'b1;
        smp_i = word[95:48];
        smp_q = word[47:0];
      end
      default: taken = 1'b0;
    endcase
  endtask

  task automatic drive(input int at_edge);
    logic [63:0] junk;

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

    take_events(at_edge);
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
    bit quiet;

    got_valid = out_valid;
    got_i = out_i;
    got_q = out_q;
    got_blank = out_blank;
    got_data = cfg_out_data;
    got_start = cfg_out_start;
    got_chain = cfg_out_valid;
    got_epoch = epoch_out;
    got_scan = scan_out;

    // Edge 0 is not judged, because a flop whose reset net starts low clears only there.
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
      skip_chain_in_reset(at_edge);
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
        add_latency(at_edge, entry);
        if (marker_case && got_i === MARKER_OUT_I && got_q === MARKER_OUT_Q) begin
          marker_loads.push_back(at_edge - 1);
          marker_lookahead.push_back(int'(entry[63:56]));
        end
        pair_index++;
      end
    end

    check_chain(at_edge, got_chain, got_start, got_data);

    // epoch
    if (got_epoch !== epoch_taken)
      mismatch(at_edge, $sformatf("epoch_out %h, expected %h", got_epoch, epoch_taken));
    epoch_taken = epoch_in;
  endtask

  // FIGURES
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
    report_latency();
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

    clear_run_state();
    out_index = 0;
    pair_index = 0;
    epoch_taken = '0;
    held_i = '0;
    held_q = '0;
    held_blank = 1'b0;
    first_pulse = 0;
    last_pulse = 0;
    out_count = 0;

    cases_root = "tests/cases";
    void'($value$plusargs("cases=%s", cases_root));
    open_case();
    marker_case = (case_name == "reference_latency" || case_name == "directed");    // directed includes that case

    if (mismatches == 0) begin
      $display("case %s: %0d events, %0d outputs, %0d chain bytes, end at edge %0d, period %.4f ns",
               case_name, stim_count, out_count, chain_count, end_edge, period_ns);
      run_edges();

      if (out_index < out_count)
        mismatch(end_edge, $sformatf("%0d expected outputs never came, the first taken at %0d",
                                     out_count - out_index, out_take(out_index)));
      check_chain_done();
      report_figures();
    end
    finish_run();
  end

endmodule
