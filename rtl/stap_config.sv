// Configuration chain, global registers and register read-back.
module stap_config #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  cfg_id,
  input  logic [7:0]  cfg_in_data,
  input  logic        cfg_in_start,
  input  logic        cfg_in_valid,
  output logic [7:0]  cfg_out_data,
  output logic        cfg_out_start,
  output logic        cfg_out_valid,

  output logic        wr_valid,             // write bus
  output logic [7:0]  wr_addr,
  output logic [15:0] wr_data,
  output logic [7:0]  rd_addr,              // read bus
  input  logic [15:0] rd_lane_data,

  output logic        solver_en,            // programmed settings
  output logic [3:0]  elem_en,
  output logic [7:0]  lookahead,
  output logic [7:0]  pre_guard,
  output logic [3:0]  mu_shift,
  output logic        lookahead_wr,

  input  logic        early_valid,          // status sources
  input  logic [3:0]  filling,
  input  logic [15:0] sample_count
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;
  localparam logic [3:0] ID_ALL   = 4'd15;

  localparam logic [7:0] ADDR_INFO      = 8'h00;
  localparam logic [7:0] ADDR_CONTROL   = 8'h01;
  localparam logic [7:0] ADDR_ELEM_EN   = 8'h02;
  localparam logic [7:0] ADDR_LOOKAHEAD = 8'h03;
  localparam logic [7:0] ADDR_PRE_GUARD = 8'h04;
  localparam logic [7:0] ADDR_MU_SHIFT  = 8'h05;
  localparam logic [7:0] ADDR_STATUS    = 8'h06;
  localparam logic [7:0] ADDR_COUNT     = 8'h07;

  localparam logic [15:0] INFO_VALUE = 16'h5A00 + 16'(TAPS);

  logic        started;
  logic        forward;
  logic [2:0]  index;                       // position of the byte last parsed, 4 when idle
  logic        is_write;
  logic        is_read;
  logic [7:0]  addr_q;
  logic [7:0]  data_high;
  logic [2:0]  index_next;
  logic        is_write_next;
  logic        is_read_next;
  logic        replace_low;
  logic        replace_high;
  logic [7:0]  snap_low;
  logic [15:0] rd_data;
  logic [15:0] rd_centre;
  logic        early_seen;
  logic        elem0_cleared;
  logic        write_last;

  // PASS REGISTER
  // Bytes are forwarded only once a start byte has been taken since reset.
  assign forward = cfg_in_valid & (cfg_in_start | started);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (cfg_in_valid & cfg_in_start) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_start <= 1'b0;
      cfg_out_data  <= '0;
    end else begin
      cfg_out_valid <= forward;
      cfg_out_start <= forward & cfg_in_start;
      if (forward) begin
        if (replace_high) begin
          cfg_out_data <= rd_data[15:8];
        end else if (replace_low) begin
          cfg_out_data <= snap_low;
        end else begin
          cfg_out_data <= cfg_in_data;
        end
      end
    end
  end

  // PARSER
  // The parser works on the pass register. Its next state also tells where
  // the byte now at the pins sits in its packet.
  always_comb begin
    index_next    = index;
    is_write_next = is_write;
    is_read_next  = is_read;
    if (cfg_out_valid) begin
      if (cfg_out_start) begin
        index_next    = 3'd0;
        is_write_next = (cfg_out_data[3:0] == OP_WRITE)
                        & ((cfg_out_data[7:4] == cfg_id) | (cfg_out_data[7:4] == ID_ALL));
        is_read_next  = (cfg_out_data[3:0] == OP_READ)
                        & (cfg_out_data[7:4] == cfg_id) & (cfg_out_data[7:4] != ID_ALL);
      end else if (index != 3'd4) begin
        index_next = index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index     <= 3'd4;
      is_write  <= 1'b0;
      is_read   <= 1'b0;
      data_high <= '0;
    end else begin
      index    <= index_next;
      is_write <= is_write_next;
      is_read  <= is_read_next;
      if (cfg_out_valid && !cfg_out_start && index == 3'd1) begin
        data_high <= cfg_out_data;
      end
    end
  end

  // The address byte is caught at the pins so that a read can use it in the
  // very next cycle straight from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
    end else if (forward && !cfg_in_start && index_next == 3'd0) begin
      addr_q <= cfg_in_data;
    end
  end

  // READ REPLACEMENT
  assign replace_high = cfg_in_valid & ~cfg_in_start & is_read_next & (index_next == 3'd1);
  assign replace_low  = cfg_in_valid & ~cfg_in_start & is_read_next & (index_next == 3'd2);
  assign rd_addr      = addr_q;

  // Byte 3 returns the low half of the snapshot taken with byte 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_low <= '0;
    end else if (replace_high) begin
      snap_low <= rd_data[7:0];
    end
  end

  // WRITE BUS
  assign write_last = cfg_out_valid & ~cfg_out_start & is_write & (index == 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_addr  <= '0;
      wr_data  <= '0;
    end else begin
      wr_valid <= write_last;
      if (write_last) begin
        wr_addr <= addr_q;
        wr_data <= {data_high, cfg_out_data};
      end
    end
  end

  // GLOBAL REGISTERS
  assign lookahead_wr = wr_valid & (wr_addr == ADDR_LOOKAHEAD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_en <= 1'b1;
      elem_en   <= 4'hF;
      lookahead <= 8'd128;
      pre_guard <= 8'd8;
      mu_shift  <= 4'd4;
    end else if (wr_valid) begin
      case (wr_addr)
        ADDR_CONTROL: begin
          solver_en <= wr_data[0];
        end
        ADDR_ELEM_EN: begin
          if (wr_data[0]) begin
            elem_en <= wr_data[3:0];
          end
        end
        ADDR_LOOKAHEAD: begin
          lookahead <= (wr_data[7:0] < 8'd32) ? 8'd32 : wr_data[7:0];
        end
        ADDR_PRE_GUARD: begin
          pre_guard <= wr_data[7:0];
        end
        ADDR_MU_SHIFT: begin
          mu_shift <= wr_data[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // STATUS
  // A new event wins over a write of 1 at the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_seen    <= 1'b0;
      elem0_cleared <= 1'b0;
    end else begin
      if (early_valid) begin
        early_seen <= 1'b1;
      end else if (wr_valid && wr_addr == ADDR_STATUS && wr_data[0]) begin
        early_seen <= 1'b0;
      end
      if (wr_valid && wr_addr == ADDR_ELEM_EN && !wr_data[0]) begin
        elem0_cleared <= 1'b1;
      end else if (wr_valid && wr_addr == ADDR_STATUS && wr_data[1]) begin
        elem0_cleared <= 1'b0;
      end
    end
  end

  // READ MUX
  always_comb begin
    case (rd_addr)
      ADDR_INFO:      rd_centre = INFO_VALUE;
      ADDR_CONTROL:   rd_centre = {15'd0, solver_en};
      ADDR_ELEM_EN:   rd_centre = {12'd0, elem_en};
      ADDR_LOOKAHEAD: rd_centre = {8'd0, lookahead};
      ADDR_PRE_GUARD: rd_centre = {8'd0, pre_guard};
      ADDR_MU_SHIFT:  rd_centre = {12'd0, mu_shift};
      ADDR_STATUS:    rd_centre = {8'd0, filling, 2'd0, elem0_cleared, early_seen};
      ADDR_COUNT:     rd_centre = sample_count;
      default:        rd_centre = 16'd0;
    endcase
  end

  assign rd_data = rd_centre | rd_lane_data;

endmodule
