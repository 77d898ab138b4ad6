// JTAG TAP controller

module tai_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        tap_rst,
  output logic        test_mode,
  output logic        bist_select,
  output logic        bist_start,
  input  logic [14:0] bist_status
);

  localparam logic [31:0] IDCODE_VALUE = 32'h17A11001;

  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_TEST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic        tdo_q;

  tai_reset_sync u_trst_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .rst   (tap_rst)
  );

  // Follow TMS through the state diagram
  always_comb begin
    state_next = state;
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  // Reset every TAP register as soon as tap_rst rises, so that tap_trst_n
  // acts with tap_tck stopped. None of them is on a scan chain.
  always_ff @(posedge tck or posedge tap_rst) begin
    if (tap_rst) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Capture and shift the instruction
  always_ff @(posedge tck or posedge tap_rst) begin
    if (tap_rst) begin
      ir_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update the instruction on the falling edge
  always_ff @(negedge tck or posedge tap_rst) begin
    if (tap_rst) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Capture and shift the selected data register
  always_ff @(posedge tck or posedge tap_rst) begin
    if (tap_rst) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= IDCODE_VALUE;
        IR_TEST_CTRL: dr_shift <= {29'd0, bist_start, bist_select, test_mode};
        IR_BIST_STATUS: dr_shift <= {17'd0, bist_status};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        IR_TEST_CTRL: dr_shift[2:0] <= {tdi, dr_shift[2:1]};
        IR_BIST_STATUS: dr_shift[14:0] <= {tdi, dr_shift[14:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // Update TEST_CTRL on the falling edge
  always_ff @(negedge tck or posedge tap_rst) begin
    if (tap_rst) begin
      test_mode <= 1'b0;
      bist_select <= 1'b0;
      bist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
      bist_select <= 1'b0;
      bist_start <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_TEST_CTRL) begin
      test_mode <= dr_shift[0];
      bist_select <= dr_shift[1];
      bist_start <= dr_shift[2];
    end
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tck or posedge tap_rst) begin
    if (tap_rst) begin
      tdo_q <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_q <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_q <= dr_shift[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
