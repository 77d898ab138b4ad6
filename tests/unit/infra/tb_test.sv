// TAP, test control and BIST testbench

module tb_test;

  logic         clk;
  logic         rst_n;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         scan_en;

  logic         tap_rst;
  logic         tap_test_mode;
  logic         tap_bist_select;
  logic         tap_bist_start;
  logic [14:0]  bist_status;

  logic         rst;
  logic         port_block;
  logic         test_mode;
  logic         key_clear;
  logic         kc_flag;
  logic         scan_qual;
  logic         test_en;
  logic         bist_select;
  logic         bist_go;
  logic         ring_clear;
  int           ring_clears;

  logic         bist_en;
  logic [9:0]   bist_we;
  logic [9:0]   bist_cmp;
  logic [7:0]   bist_addr;
  logic [9:0]   bist_wdata;
  logic         bist_expect;
  logic [9:0]   bist_fail;
  logic         bist_done;
  logic         bist_pass;
  logic [3:0]   bist_fail_macro;
  logic [7:0]   bist_fail_address;
  logic [255:0] unused_rdata [10];

  int           errors;
  int           passed;
  int           key_clear_cycles;
  int           reset_cycles;
  int           reset_runs;
  int           last_reset_length;
  logic         test_mode_last;
  logic         kc_flag_last;
  int           bist_cycles;
  int           expect_macro;
  int           expect_address;
  logic [31:0]  shifted;

  initial begin
    clk = 1'b0;
    forever #500 clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    #3100;
    forever #10000 tck = ~tck;
  end

  tai_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tap_rst     (tap_rst),
    .test_mode   (tap_test_mode),
    .bist_select (tap_bist_select),
    .bist_start  (tap_bist_start),
    .bist_status (bist_status)
  );

  tai_test_ctrl u_test_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .rst               (rst),
    .port_block        (port_block),
    .test_mode         (test_mode),
    .key_clear         (key_clear),
    .kc_flag           (kc_flag),
    .scan_qual         (scan_qual),
    .test_en           (test_en),
    .bist_select       (bist_select),
    .bist_go           (bist_go),
    .ring_clear        (ring_clear),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail_macro   (bist_fail_macro),
    .bist_fail_address (bist_fail_address),
    .tck               (tck),
    .tap_rst           (tap_rst),
    .tap_test_mode     (tap_test_mode),
    .tap_bist_select   (tap_bist_select),
    .tap_bist_start    (tap_bist_start),
    .bist_status       (bist_status)
  );

  tai_mbist u_mbist (
    .clk          (clk),
    .rst          (rst),
    .bist_select  (bist_select),
    .bist_go      (bist_go),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_cmp     (bist_cmp),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail),
    .done         (bist_done),
    .pass         (bist_pass),
    .fail_macro   (bist_fail_macro),
    .fail_address (bist_fail_address)
  );

  // Ten macros in BIST order
  for (genvar i = 0; i < 2; i++) begin : g_record
    tai_sram_256x128 u_sram (
      .clk (clk), .rst (rst), .ce (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (unused_rdata[i][127:0]),
      .bist_en (bist_en), .bist_we (bist_we[i]), .bist_cmp (bist_cmp[i]), .bist_addr (bist_addr),
      .bist_wdata (bist_wdata[i]), .bist_expect (bist_expect), .bist_fail (bist_fail[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_tcp
    tai_sram_256x64 u_sram (
      .clk (clk), .rst (rst), .ce (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (unused_rdata[2 + i][63:0]),
      .bist_en (bist_en), .bist_we (bist_we[2 + i]), .bist_cmp (bist_cmp[2 + i]), .bist_addr (bist_addr),
      .bist_wdata (bist_wdata[2 + i]), .bist_expect (bist_expect), .bist_fail (bist_fail[2 + i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_key
    tai_sram_256x256 u_sram (
      .clk (clk), .rst (rst), .ce (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (unused_rdata[4 + i]),
      .rd_zero (test_mode),
      .bist_en (bist_en), .bist_we (bist_we[4 + i]), .bist_cmp (bist_cmp[4 + i]), .bist_addr (bist_addr),
      .bist_wdata (bist_wdata[4 + i]), .bist_expect (bist_expect), .bist_fail (bist_fail[4 + i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_inject
    tai_sram_64x256 u_sram (
      .clk (clk), .rst (rst), .ce (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (unused_rdata[8 + i]),
      .bist_en (bist_en), .bist_we (bist_we[8 + i]), .bist_cmp (bist_cmp[8 + i]), .bist_addr (bist_addr[5:0]),
      .bist_wdata (bist_wdata[8 + i]), .bist_expect (bist_expect), .bist_fail (bist_fail[8 + i])
    );
  end

  // Measure key-clear pulses, reset runs and BIST length in clk cycles
  always @(posedge clk) begin
    if (key_clear) begin
      key_clear_cycles <= key_clear_cycles + 1;
    end
    if (ring_clear) begin
      ring_clears <= ring_clears + 1;
    end
    if (rst) begin
      reset_cycles <= reset_cycles + 1;
    end else if (reset_cycles != 0) begin
      last_reset_length <= reset_cycles;
      reset_runs <= reset_runs + 1;
      reset_cycles <= 0;
    end
    if (bist_go) begin
      bist_cycles <= 0;
    end else if (!bist_done) begin
      bist_cycles <= bist_cycles + 1;
    end
  end

  // Key clear must finish before the flag, and scan and BIST stay blocked until then
  always @(negedge clk) begin
    if (kc_flag && key_clear) begin
      fail("key_clear high together with the flag");
    end
    if (test_en && !(test_mode_last && kc_flag_last)) begin
      fail("test_en high without test mode and the flag");
    end
    if (bist_en && !kc_flag_last) begin
      fail("BIST port enabled without the flag");
    end
    test_mode_last <= test_mode;
    kc_flag_last <= kc_flag;
  end

  // Stop a run that hangs
  initial begin
    #400_000_000;
    $display("FAIL tb_test: timeout");
    $finish;
  end

  // Check that the ports are shut whenever the core or its reset input is in reset
  int port_block_misses;
  int port_block_cycles;
  // verilator lint_off SYNCASYNCNET
  always @(negedge clk) begin
    #1;
    port_block_cycles <= port_block_cycles + 1;
    if (port_block_cycles > 2 && (rst === 1'b1 || rst_n === 1'b0) && port_block !== 1'b1) begin
      port_block_misses <= port_block_misses + 1;
    end
  end
  // verilator lint_on SYNCASYNCNET

  task automatic fail(input string label);
    $display("FAIL %s", label);
    errors++;
  endtask

  task automatic check(input logic condition, input string label);
    if (condition) begin
      passed++;
      $display("ok   %s", label);
    end else begin
      fail(label);
    end
  endtask

  // One TCK cycle: drive on the falling edge, sample TDO on the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic idle(input int count);
    logic unused;
    repeat (count) step(1'b0, 1'b0, unused);
  endtask

  task automatic logic_reset();
    logic unused;
    repeat (5) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Shift an instruction from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic bit_out;
    step(1'b1, 1'b0, bit_out);
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, value[i], bit_out);
      captured[i] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
  endtask

  task automatic shift_dr(input logic [31:0] value, input int length, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
  endtask

  task automatic write_test_ctrl(input logic [2:0] value);
    logic [3:0] ir_captured;
    logic [31:0] dr_captured;
    shift_ir(4'b1000, ir_captured);
    shift_dr({29'd0, value}, 3, dr_captured);
  endtask

  task automatic read_status(output logic [14:0] status);
    logic [3:0] ir_captured;
    logic [31:0] dr_captured;
    shift_ir(4'b1001, ir_captured);
    shift_dr('0, 15, dr_captured);
    status = dr_captured[14:0];
  endtask

  // Wait for the key clear flag through BIST_STATUS
  task automatic wait_flag(output logic found);
    logic [14:0] status;
    found = 1'b0;
    for (int i = 0; i < 20 && !found; i++) begin
      read_status(status);
      found = status[14];
    end
  endtask

  // Wait for the next reset run to end and return its length
  task automatic reset_run(input int runs_before, output int length);
    for (int i = 0; i < 2000 && reset_runs == runs_before; i++) begin
      @(negedge clk);
    end
    length = reset_runs == runs_before ? 0 : last_reset_length;
  endtask

  initial begin
    logic [3:0] ir_captured;
    logic [14:0] status;
    logic found;
    int length;
    int start;
    int runs;
    int clears;

    errors = 0;
    passed = 0;
    key_clear_cycles = 0;
    ring_clears = 0;
    reset_cycles = 0;
    reset_runs = 0;
    last_reset_length = 0;
    bist_cycles = 0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b1;
    if (!$value$plusargs("expect_macro=%d", expect_macro)) begin
      expect_macro = -1;
    end
    if (!$value$plusargs("expect_address=%d", expect_address)) begin
      expect_address = -1;
    end
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    rst_n = 1'b1;
    idle(3);

    // IDCODE after reset and on request
    shift_dr('0, 32, shifted);
    check(shifted == 32'h17A11001, $sformatf("IDCODE selected after reset reads %h", shifted));
    shift_ir(4'b0010, ir_captured);
    check(ir_captured == 4'b0001, "Capture-IR loads 0001");
    shift_dr('0, 32, shifted);
    check(shifted == 32'h17A11001, "IDCODE instruction reads 0x17A11001");

    // BYPASS is one bit, for its own code and an unused one
    shift_ir(4'b1111, ir_captured);
    shift_dr(32'h0000_00B5, 9, shifted);
    check(shifted[8:0] == {8'hB5, 1'b0}, $sformatf("BYPASS delays by one bit (%h)", shifted[8:0]));
    shift_ir(4'b0101, ir_captured);
    shift_dr(32'h0000_0033, 7, shifted);
    check(shifted[6:0] == {6'h33, 1'b0}, "unused code 0101 selects BYPASS");

    // TEST_CTRL captures its current value
    shift_ir(4'b1000, ir_captured);
    shift_dr(32'd0, 3, shifted);
    check(shifted[2:0] == 3'b000 && !test_mode, "TEST_CTRL clear after reset");
    check(!scan_qual && !test_en, "scan blocked in functional mode");

    // Enter test mode and time the key clear
    start = key_clear_cycles;
    shift_dr(32'd1, 3, shifted);
    check(tap_test_mode == 1'b1, "TEST_CTRL update sets test mode");
    repeat (12) @(negedge clk);
    check(test_mode && kc_flag && scan_qual && test_en, "flag and qualified scan enable set after the key clear");
    check(key_clear_cycles - start == 4, $sformatf("key_clear high for %0d clk cycles", key_clear_cycles - start));
    shift_dr(32'd1, 3, shifted);
    check(shifted[2:0] == 3'b001, "TEST_CTRL reads back test mode");
    read_status(status);
    check(status == 15'h4000, $sformatf("BIST_STATUS shows the key clear done (%h)", status));

    // BIST start without BIST select does nothing
    write_test_ctrl(3'b101);
    repeat (40) @(negedge clk);
    check(!bist_en && !bist_done && bist_we == '0, "BIST start ignored without BIST select");
    write_test_ctrl(3'b001);

    // Run BIST from the TAP
    write_test_ctrl(3'b011);
    wait_flag(found);
    check(found && bist_select, "BIST select with the flag set");
    write_test_ctrl(3'b111);
    found = 1'b0;
    for (int i = 0; i < 100 && !found; i++) begin
      idle(20);
      read_status(status);
      found = status[0];
    end
    $display("BIST took %0d clk cycles from start to done", bist_cycles);
    if (expect_macro < 0) begin
      check(found && status == 15'h4003, $sformatf("BIST_STATUS done and pass (%h)", status));
    end else begin
      check(found && status == {1'b1, 8'(expect_address), 4'(expect_macro), 1'b0, 1'b1},
            $sformatf("BIST_STATUS names macro %0d address %0d (%h)", expect_macro, expect_address, status));
    end

    // Restart BIST by clearing and setting start
    write_test_ctrl(3'b011);
    write_test_ctrl(3'b111);
    idle(3);
    read_status(status);
    check(status[0] == 1'b0, "BIST_STATUS done clears on restart");
    found = 1'b0;
    for (int i = 0; i < 100 && !found; i++) begin
      idle(20);
      read_status(status);
      found = status[0];
    end
    check(found && status[1] == (expect_macro < 0), "second BIST run gives the same result");

    // A fall of BIST select holds the core in reset, then the key clear runs again
    start = key_clear_cycles;
    runs = reset_runs;
    clears = ring_clears;
    write_test_ctrl(3'b001);
    reset_run(runs, length);
    check(length == 32, $sformatf("BIST select fall holds reset for %0d clk cycles", length));
    check(ring_clears == clears, "BIST select fall leaves the ring side alone");
    check(!kc_flag || key_clear_cycles - start == 4, "flag cleared by the reset");
    repeat (12) @(negedge clk);
    check(kc_flag && key_clear_cycles - start == 4, "key clear runs again while test mode stays set");

    // A fall of test mode holds the core in reset and clears the flag
    runs = reset_runs;
    clears = ring_clears;
    write_test_ctrl(3'b000);
    reset_run(runs, length);
    check(length == 32, $sformatf("test mode fall holds reset for %0d clk cycles", length));
    check(ring_clears - clears == 1, $sformatf("test mode fall clears the ring side for %0d clk cycle", ring_clears - clears));
    check(!kc_flag && !scan_qual && !test_en && !test_mode, "flag and scan qualification cleared");
    read_status(status);
    check(status == 15'h0000, "BIST_STATUS clear after leaving test mode");

    // A TAP reset alone clears TEST_CTRL and resets the core
    write_test_ctrl(3'b001);
    repeat (12) @(negedge clk);
    check(kc_flag, "test mode entered again");
    shift_ir(4'b1111, ir_captured);
    runs = reset_runs;
    @(negedge tck);
    trst_n = 1'b0;
    #1;
    check(!tap_test_mode && !tap_bist_select && !tap_bist_start, "TAP reset clears TEST_CTRL without a tck edge");
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    reset_run(runs, length);
    check(length == 32, $sformatf("TAP reset in test mode holds the core in reset for %0d clk cycles", length));
    check(!tap_test_mode && !kc_flag, "TAP reset clears TEST_CTRL and the flag");

    // Wait out the two TCK edges of the TAP reset release
    idle(3);
    shift_dr('0, 32, shifted);
    check(shifted == 32'h17A11001, $sformatf("instruction is IDCODE after the TAP reset (%h)", shifted));

    // Test-Logic-Reset from TMS also clears TEST_CTRL
    write_test_ctrl(3'b001);
    repeat (12) @(negedge clk);
    runs = reset_runs;
    logic_reset();
    reset_run(runs, length);
    check(length == 32 && !tap_test_mode, $sformatf("five TMS ones clear TEST_CTRL and reset the core (%0d)", length));

    // Core reset alone in test mode clears the flag and the key clear runs again
    write_test_ctrl(3'b001);
    repeat (12) @(negedge clk);
    start = key_clear_cycles;
    clears = ring_clears;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (32) @(negedge clk);
    check(rst && !kc_flag && !scan_qual, "core reset clears the flag");
    check(ring_clears - clears == 1, "core reset in test mode clears the ring side");
    rst_n = 1'b1;
    repeat (16) @(negedge clk);
    check(kc_flag && key_clear_cycles - start == 4, "key clear runs after the core reset in test mode");
    runs = reset_runs;
    write_test_ctrl(3'b000);
    reset_run(runs, length);
    check(port_block_misses == 0, $sformatf("ports shut in every reset cycle (%0d misses)", port_block_misses));

    if (errors == 0) begin
      $display("PASS tb_test (%0d checks)", passed);
    end else begin
      $display("FAIL tb_test: %0d errors", errors);
    end
    $finish;
  end

endmodule
