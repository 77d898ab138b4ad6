// Test mode control

module tai_test_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        rst,
  output logic        port_block,
  output logic        test_mode,
  output logic        key_clear,
  output logic        kc_flag,
  output logic        scan_qual,
  output logic        test_en,
  output logic        bist_select,
  output logic        bist_go,
  output logic        ring_clear,

  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [3:0]  bist_fail_macro,
  input  logic [7:0]  bist_fail_address,

  input  logic        tck,
  input  logic        tap_rst,
  input  logic        tap_test_mode,
  input  logic        tap_bist_select,
  input  logic        tap_bist_start,
  output logic [14:0] bist_status
);

  localparam int KEY_CLEAR_CYCLES = 4;
  localparam int RESET_HOLD_CYCLES = 32;

  logic       reset_in;
  logic       test_mode_sync;
  logic       bist_select_sync;
  logic       bist_start_sync;
  logic       test_mode_last;
  logic       bist_select_last;
  logic       bist_start_last;
  logic       mode_fall;
  logic [5:0] reset_hold_count;
  logic       core_reset;
  logic       rst_copy_last;
  logic [2:0] key_clear_count;

  logic       done_sync;
  logic       kc_flag_sync;
  logic       status_done;
  logic       status_pass;
  logic [3:0] status_macro;
  logic [7:0] status_address;

  // Synchronize the reset and the TEST_CTRL bits
  tai_reset_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (reset_in)
  );

  tai_sync u_test_mode_sync (
    .clk (clk),
    .rst (reset_in),
    .d   (tap_test_mode),
    .q   (test_mode_sync)
  );

  tai_sync u_bist_select_sync (
    .clk (clk),
    .rst (reset_in),
    .d   (tap_bist_select),
    .q   (bist_select_sync)
  );

  tai_sync u_bist_start_sync (
    .clk (clk),
    .rst (reset_in),
    .d   (tap_bist_start),
    .q   (bist_start_sync)
  );

  always_ff @(posedge clk) begin
    if (reset_in) begin
      test_mode_last <= 1'b0;
      bist_select_last <= 1'b0;
      bist_start_last <= 1'b0;
    end else begin
      test_mode_last <= test_mode_sync;
      bist_select_last <= bist_select_sync;
      bist_start_last <= bist_start_sync;
    end
  end

  // Hold the core in reset after leaving test mode or BIST
  assign mode_fall = (test_mode_last & ~test_mode_sync) | (bist_select_last & ~bist_select_sync);

  always_ff @(posedge clk) begin
    if (reset_in) begin
      reset_hold_count <= '0;
    end else if (mode_fall) begin
      reset_hold_count <= 6'(RESET_HOLD_CYCLES - 1);
    end else if (reset_hold_count != '0) begin
      reset_hold_count <= reset_hold_count - 6'd1;
    end
  end

  assign core_reset = reset_in | mode_fall | (reset_hold_count != '0);

  // Clear the ring side when test mode ends, under rst_n too, because a scan
  // load can leave its flops in any state. The pulse asserts the ring node's
  // clear synchronizer asynchronously.
  always_ff @(posedge clk) begin
    ring_clear <= test_mode_last & (reset_in | ~test_mode_sync);
  end

  always_ff @(posedge clk) begin
    rst <= core_reset;
  end

  // Every unit gets its own registered copy of rst, so that no flop drives
  // the whole core. Each copy is a flop whose name begins with rst_copy: in
  // the unit, in each group of slot flags, or at the top for the back-end
  // units. The copies reset functional logic only and may go on the chains.
  // The key-clear flag below stays on core_reset. Keep the last copy here,
  // or synthesis merges it with a unit copy far from the ports.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_copy_last <= rst;
  end

  // Block the ports from the first cycle of a reset until the unit copies have released
  // Only the reset synchronizer is taken without a register. A mode fall
  // blocks the ports from the next cycle, with rst, which is still a cycle
  // ahead of the unit copies, so the port paths start at flops.
  assign port_block = reset_in | rst | rst_copy_last;

  // Clear key material whenever test mode is set without the flag
  always_ff @(posedge clk) begin
    if (core_reset) begin
      key_clear_count <= '0;
      key_clear <= 1'b0;
      kc_flag <= 1'b0;
    end else if (!test_mode_sync) begin
      key_clear_count <= '0;
      key_clear <= 1'b0;
    end else if (!kc_flag) begin
      if (key_clear_count == 3'(KEY_CLEAR_CYCLES)) begin
        key_clear <= 1'b0;
        kc_flag <= 1'b1;
      end else begin
        key_clear_count <= key_clear_count + 3'd1;
        key_clear <= 1'b1;
      end
    end
  end

  // Qualify scan and BIST by test mode and the flag
  always_ff @(posedge clk) begin
    if (core_reset) begin
      scan_qual <= 1'b0;
      bist_select <= 1'b0;
      bist_go <= 1'b0;
    end else begin
      scan_qual <= test_mode_sync & kc_flag;
      bist_select <= test_mode_sync & bist_select_sync & kc_flag;
      bist_go <= test_mode_sync & bist_select_sync & kc_flag & bist_start_sync & ~bist_start_last;
    end
  end

  assign test_mode = test_mode_sync;
  assign test_en = scan_en & scan_qual;

  // Return the status to the TCK domain
  // Like the TAP, these reset as soon as tap_rst rises.
  tai_sync #(
    .ASYNC_RESET (1'b1)
  ) u_done_sync (
    .clk (tck),
    .rst (tap_rst),
    .d   (bist_done),
    .q   (done_sync)
  );

  tai_sync #(
    .ASYNC_RESET (1'b1)
  ) u_kc_flag_sync (
    .clk (tck),
    .rst (tap_rst),
    .d   (kc_flag),
    .q   (kc_flag_sync)
  );

  // Load the result once, on the rise of done, because it is stable only while done is set
  always_ff @(posedge tck or posedge tap_rst) begin
    if (tap_rst) begin
      status_done <= 1'b0;
      status_pass <= 1'b0;
      status_macro <= '0;
      status_address <= '0;
    end else if (!done_sync) begin
      status_done <= 1'b0;
      status_pass <= 1'b0;
      status_macro <= '0;
      status_address <= '0;
    end else if (!status_done) begin
      status_done <= 1'b1;
      status_pass <= bist_pass;
      status_macro <= bist_fail_macro;
      status_address <= bist_fail_address;
    end
  end

  assign bist_status = {kc_flag_sync, status_address, status_macro, status_pass, status_done};

endmodule
