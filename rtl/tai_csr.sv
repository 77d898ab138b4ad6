// Control and status registers

module tai_csr (
  input  logic        clk,
  input  logic        rst,

  input  logic        ev_seg_in,
  input  logic        ev_seg_out,
  input  logic        ev_dropped,
  input  logic        ev_cut,
  input  logic        ev_alert,
  input  logic        ev_reset,
  input  logic        ev_verdict,
  input  logic        ev_install,
  input  logic        ev_oos,

  output logic [8:0]  stat_slot,
  input  logic [15:0] stat_flags,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic        acc_error
);

  // Local copy of the core reset
  // Keep it, or synthesis merges the copies of every unit into one flop.
  logic rst_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_copy <= rst;
  end

  localparam logic [31:0] ID_VALUE = 32'h7A110001;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h01;
  localparam logic [7:0] ADDR_FIRST_COUNTER = 8'h10;
  localparam logic [7:0] ADDR_SLOT_SELECT = 8'h20;
  localparam logic [7:0] ADDR_SLOT_STATUS = 8'h21;
  localparam int COUNTERS = 9;

  logic [31:0] scratch;
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] event_pulse;
  logic [COUNTERS-1:0] counter_write;
  logic        counter_hit;
  logic [3:0]  counter_index;
  logic [31:0] read_data;
  logic        read_error;

  // Order the events by register address
  assign event_pulse = {ev_oos, ev_install, ev_verdict, ev_reset, ev_alert, ev_cut, ev_dropped, ev_seg_out, ev_seg_in};

  assign counter_index = acc_addr[3:0];
  assign counter_hit = acc_addr[7:4] == ADDR_FIRST_COUNTER[7:4] && acc_addr[3:0] < 4'(COUNTERS);

  always_comb begin
    counter_write = '0;
    if (acc_valid && acc_write && counter_hit) begin
      counter_write[counter_index] = 1'b1;
    end
  end

  // Count events, a write in the same cycle wins
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst_copy) begin
        counter[i] <= '0;
      end else if (counter_write[i]) begin
        counter[i] <= acc_wdata;
      end else if (event_pulse[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      scratch <= '0;
      stat_slot <= '0;
    end else if (acc_valid && acc_write) begin
      if (acc_addr == ADDR_SCRATCH) begin
        scratch <= acc_wdata;
      end
      if (acc_addr == ADDR_SLOT_SELECT) begin
        stat_slot <= acc_wdata[8:0];
      end
    end
  end

  // Select the read data
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    if (counter_hit) begin
      read_data = counter[counter_index];
    end else begin
      case (acc_addr)
        ADDR_ID: read_data = ID_VALUE;
        ADDR_SCRATCH: read_data = scratch;
        ADDR_SLOT_SELECT: read_data = {23'd0, stat_slot};
        ADDR_SLOT_STATUS: read_data = {16'd0, stat_flags};
        default: read_error = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      acc_done <= 1'b0;
      acc_rdata <= '0;
      acc_error <= 1'b0;
    end else begin
      acc_done <= acc_valid;
      if (acc_valid) begin
        acc_rdata <= read_data;
        acc_error <= read_error;
      end
    end
  end

endmodule
