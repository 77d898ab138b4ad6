// March C- memory BIST controller

module tai_mbist (
  input  logic       clk,
  input  logic       rst,
  input  logic       bist_select,
  input  logic       bist_go,

  output logic       bist_en,
  output logic [9:0] bist_we,
  output logic [9:0] bist_cmp,
  output logic [7:0] bist_addr,
  output logic [9:0] bist_wdata,
  output logic       bist_expect,
  input  logic [9:0] bist_fail,

  output logic       done,
  output logic       pass,
  output logic [3:0] fail_macro,
  output logic [7:0] fail_address
);

  // Local copy of the core reset
  // Keep it, or synthesis merges the copies of every unit into one flop.
  logic rst_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_copy <= rst;
  end

  localparam logic [3:0] LAST_MACRO = 4'd9;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam int DRAIN_CYCLES = 3;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISHED
  } bist_state_t;

  bist_state_t state;
  logic [3:0]  macro;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;
  logic [1:0]  drain_count;

  logic        op_read;
  logic        op_write;
  logic        descending;
  logic        two_ops;
  logic [7:0]  last_address;
  logic        element_end;
  logic [7:0]  next_first_address;

  logic [3:0]  macro_issued;
  logic [7:0]  address_issued;
  logic [3:0]  macro_delayed;
  logic [7:0]  address_delayed;
  logic [3:0]  macro_compared;
  logic [7:0]  address_compared;
  logic        failed;

  // Decode the operation of this cycle
  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign op_read = element != 3'd0 && !second_op;
  assign op_write = element == 3'd0 || second_op;
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_address = macro[3] ? 8'd63 : 8'd255;
  assign element_end = descending ? address == 8'd0 : address == last_address;
  assign next_first_address = (element == 3'd2 || element == 3'd3) ? last_address : 8'd0;
  assign failed = |bist_fail;

  // Step through macros, elements and addresses
  always_ff @(posedge clk) begin
    if (rst_copy) begin
      state <= IDLE;
      macro <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      drain_count <= '0;
      done <= 1'b0;
      pass <= 1'b0;
      fail_macro <= '0;
      fail_address <= '0;
    end else if (bist_go) begin
      state <= RUN;
      macro <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail_macro <= '0;
      fail_address <= '0;
    end else if ((state == RUN || state == DRAIN) && failed) begin
      state <= FINISHED;
      done <= 1'b1;
      pass <= 1'b0;
      fail_macro <= macro_compared;
      fail_address <= address_compared;
    end else if (state == RUN) begin
      if (two_ops && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!element_end) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element != LAST_ELEMENT) begin
          element <= element + 3'd1;
          address <= next_first_address;
        end else if (macro != LAST_MACRO) begin
          macro <= macro + 4'd1;
          element <= '0;
          address <= '0;
        end else begin
          state <= DRAIN;
          drain_count <= 2'(DRAIN_CYCLES - 1);
        end
      end
    end else if (state == DRAIN) begin
      if (drain_count == '0) begin
        state <= FINISHED;
        done <= 1'b1;
        pass <= 1'b1;
      end else begin
        drain_count <= drain_count - 2'd1;
      end
    end
  end

  // Keep a copy of the fill bit (element[0]) for each macro, updated with the
  // element, because one flop driving every wrapper's fill copies missed the
  // cycle after placement. Keep them, or synthesis merges the copies.
  logic [9:0] fill_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst_copy || bist_go) begin
      fill_copy <= '0;
    end else if (state == RUN && !failed && !(two_ops && !second_op) && element_end) begin
      if (element != LAST_ELEMENT) begin
        fill_copy <= {10{~element[0]}};
      end else if (macro != LAST_MACRO) begin
        fill_copy <= '0;
      end
    end
  end

  // Decode the next macro operation
  // Each wrapper registers these, so the outputs stay one cycle ahead of the
  // operation, and the issued address below is in step with the macro ports.
  always_comb begin
    bist_we = '0;
    bist_cmp = '0;
    if (state == RUN && !bist_go && !failed) begin
      bist_we[macro] = op_write;
      bist_cmp[macro] = op_read;
    end
  end

  assign bist_en = bist_select;
  assign bist_addr = address;
  assign bist_wdata = fill_copy;
  assign bist_expect = ~element[0];

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      macro_issued <= '0;
      address_issued <= '0;
    end else begin
      macro_issued <= macro;
      address_issued <= address;
    end
  end

  // Track the address of each read until its compare returns
  always_ff @(posedge clk) begin
    if (rst_copy) begin
      macro_delayed <= '0;
      address_delayed <= '0;
      macro_compared <= '0;
      address_compared <= '0;
    end else begin
      macro_delayed <= macro_issued;
      address_delayed <= address_issued;
      macro_compared <= macro_delayed;
      address_compared <= address_delayed;
    end
  end

endmodule
