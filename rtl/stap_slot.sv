// Sample acceptance, slot phases, sample counter and active settings.
module stap_slot (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,

  input  logic [3:0]  elem_en,              // programmed settings
  input  logic        solver_en,
  input  logic [7:0]  lookahead,
  input  logic [7:0]  pre_guard,
  input  logic [3:0]  mu_shift,

  output logic        accept,
  output logic        accept_even,
  output logic        early_valid,
  output logic        cycle1,               // cycle c of a slot
  output logic        cycle2,
  output logic        cycle3,
  output logic        cycle5,
  output logic        cycle6,
  output logic        cycle9,
  output logic        cycle10,
  output logic [15:0] sample_count,

  output logic [7:0]  stored_addr,          // cycle 0 mask read
  output logic [7:0]  ahead_addr,           // cycle 1 mask read
  output logic [7:0]  write_addr,           // cycle 5 mask write

  output logic [3:0]  elem_act,             // active settings
  output logic        solver_act,
  output logic [7:0]  pre_guard_act,
  output logic [3:0]  mu_shift_act,
  output logic        even_act
);

  logic        valid_q;
  logic [2:0]  since_take;
  logic        ready;
  logic [7:0]  guard_eff;
  logic [10:1] phase;

  // VALID INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= smp_valid;
    end
  end

  // SPACING
  // since_take is the slot cycle number, saturating at 6 once a new sample may come.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_take <= 3'd6;
    end else if (accept) begin
      since_take <= 3'd1;
    end else if (!ready) begin
      since_take <= since_take + 3'd1;
    end
  end

  assign ready       = (since_take == 3'd6);
  assign accept      = valid_q & ready;
  assign early_valid = valid_q & ~ready;
  assign accept_even = ~sample_count[0];

  // PHASES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[9:1], accept};
    end
  end

  assign cycle1  = phase[1];
  assign cycle2  = phase[2];
  assign cycle3  = phase[3];
  assign cycle5  = phase[5];
  assign cycle6  = phase[6];
  assign cycle9  = phase[9];
  assign cycle10 = phase[10];

  // SAMPLE COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (accept) begin
      sample_count <= sample_count + 16'd1;
    end
  end

  // MASK POINTERS
  assign stored_addr = sample_count[7:0] - lookahead;
  assign guard_eff   = (pre_guard < lookahead) ? pre_guard : lookahead - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_addr <= '0;
      write_addr <= '0;
    end else if (accept) begin
      ahead_addr <= stored_addr + guard_eff;
      write_addr <= sample_count[7:0];
    end
  end

  // ACTIVE SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elem_act      <= 4'hF;
      solver_act    <= 1'b1;
      pre_guard_act <= 8'd8;
      mu_shift_act  <= 4'd4;
      even_act      <= 1'b0;
    end else if (accept) begin
      elem_act      <= elem_en;
      solver_act    <= solver_en;
      pre_guard_act <= guard_eff;
      mu_shift_act  <= mu_shift;
      even_act      <= accept_even;
    end
  end

endmodule
