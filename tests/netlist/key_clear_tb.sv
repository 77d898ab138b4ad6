// Key clear testbench

`timescale 1ns/1ps

module key_clear_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int CYCLE_LIMIT = 50000;

  logic         shift_speed = 1'b0;
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         tap_tck = 1'b0;
  logic         tap_trst_n = 1'b0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [255:0] in_tdata = '0;
  logic [31:0]  in_tkeep = '0;
  logic         in_tlast = 1'b0;
  logic [8:0]   in_tuser = '0;
  logic         out_tvalid;
  logic [255:0] out_tdata;
  logic [31:0]  out_tkeep;
  logic         out_tlast;
  logic [9:0]   out_tuser;
  logic         ctx_valid = 1'b0;
  logic         ctx_ready;
  logic [8:0]   ctx_slot = '0;
  logic [255:0] ctx_key = '0;
  logic         ctx_key256 = 1'b0;
  logic [95:0]  ctx_iv = '0;
  logic [127:0] ctx_hkey = '0;
  logic [31:0]  ctx_tcp_seq = '0;
  logic [63:0]  ctx_rec_seq = '0;
  logic         vrd_valid = 1'b0;
  logic         vrd_ready;
  logic [8:0]   vrd_slot = '0;
  logic [7:0]   vrd_alert = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;

  // Drive clk and ring_clk at 1 GHz and 200 MHz for traffic and capture, and
  // both from one 100 MHz source for TAP access and shift
  // The 0.25 ns offset keeps every clk rising edge off the TCK edges.
  initial begin
    #0.25;
    forever begin
      if (shift_speed) begin
        clk = 1'b1;
        ring_clk = 1'b1;
        #5;
        clk = 1'b0;
        ring_clk = 1'b0;
        #5;
      end else begin
        for (int i = 0; i < 5; i++) begin
          clk = 1'b1;
          ring_clk = ring_clk | (i == 0);
          #0.5;
          clk = 1'b0;
          ring_clk = ring_clk & (i != 2);
          #0.5;
        end
      end
    end
  end

  always #10 tap_tck = ~tap_tck;

  grossular_tai dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_tvalid      (in_tvalid),
    .in_tready      (in_tready),
    .in_tdata       (in_tdata),
    .in_tkeep       (in_tkeep),
    .in_tlast       (in_tlast),
    .in_tuser       (in_tuser),
    .out_tvalid     (out_tvalid),
    .out_tready     (1'b1),
    .out_tdata      (out_tdata),
    .out_tkeep      (out_tkeep),
    .out_tlast      (out_tlast),
    .out_tuser      (out_tuser),
    .ctx_valid      (ctx_valid),
    .ctx_ready      (ctx_ready),
    .ctx_slot       (ctx_slot),
    .ctx_key        (ctx_key),
    .ctx_key256     (ctx_key256),
    .ctx_iv         (ctx_iv),
    .ctx_hkey       (ctx_hkey),
    .ctx_tcp_seq    (ctx_tcp_seq),
    .ctx_rec_seq    (ctx_rec_seq),
    .vrd_valid      (vrd_valid),
    .vrd_ready      (vrd_ready),
    .vrd_slot       (vrd_slot),
    .vrd_alert      (vrd_alert),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (6'd1),
    .tap_tck        (tap_tck),
    .tap_trst_n     (tap_trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int cycles = 0;
  int errors = 0;
  int injected = 0;

  `include "tap_tasks.svh"
  `include "test_probes.svh"

  // Key flops with their chain and position, written from the netlist
  `include "key_flops.svh"

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (out_tvalid && out_tlast && out_tuser[9]) begin
      injected <= injected + 1;
    end
  end

  // Install a session on the context port
  task automatic install(input logic [8:0] slot, input logic [255:0] key, input logic [95:0] iv,
                         input logic [127:0] hkey, input logic [31:0] tcp_seq);
    @(negedge clk);
    ctx_valid = 1'b1;
    ctx_slot = slot;
    ctx_key = key;
    ctx_key256 = 1'b1;
    ctx_iv = iv;
    ctx_hkey = hkey;
    ctx_tcp_seq = tcp_seq;
    ctx_rec_seq = 64'd7;
    @(posedge clk);
    while (ctx_ready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    ctx_valid = 1'b0;
    ctx_key = '0;
    ctx_iv = '0;
    ctx_hkey = '0;
  endtask

  task automatic verdict(input logic [8:0] slot);
    @(negedge clk);
    vrd_valid = 1'b1;
    vrd_slot = slot;
    vrd_alert = 8'h28;
    @(posedge clk);
    while (vrd_ready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    vrd_valid = 1'b0;
  endtask

  // Send a 64-byte segment whose payload starts with a record header
  task automatic segment(input logic [8:0] slot, input logic [31:0] sequence_number);
    logic [7:0] bytes [64];
    for (int i = 0; i < 64; i++) begin
      bytes[i] = 8'(i * 7 + 1);
    end
    bytes[0] = 8'h45;
    bytes[1] = 8'h00;
    bytes[2] = 8'h00;
    bytes[3] = 8'd64;
    bytes[6] = 8'h40;
    bytes[7] = 8'h00;
    bytes[8] = 8'd64;
    bytes[9] = 8'd6;
    bytes[24] = sequence_number[31:24];
    bytes[25] = sequence_number[23:16];
    bytes[26] = sequence_number[15:8];
    bytes[27] = sequence_number[7:0];
    bytes[32] = 8'h50;
    bytes[33] = 8'h18;
    bytes[40] = 8'h17;
    bytes[41] = 8'h03;
    bytes[42] = 8'h03;
    bytes[43] = 8'h00;
    bytes[44] = 8'd40;
    for (int beat = 0; beat < 2; beat++) begin
      @(negedge clk);
      in_tvalid = 1'b1;
      in_tuser = slot;
      in_tkeep = '1;
      in_tlast = beat == 1;
      for (int i = 0; i < 32; i++) begin
        in_tdata[8*i +: 8] = bytes[32*beat + i];
      end
      @(posedge clk);
      while (in_tready !== 1'b1) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
  endtask

  // Put a session's key material into the context register and the alert engine
  task automatic start_alert(input logic [8:0] slot, input logic [255:0] key);
    int sent_before;
    int nonzero_context;
    int nonzero_alert;
    string name;
    shift_speed = 1'b0;
    repeat (40) @(posedge clk);
    install(slot, key, 96'hcafe_f00d_1234_5678_9abc_def0, ~key[255:128], 32'd1000);
    verdict(slot);
    repeat (8) @(posedge clk);
    sent_before = injected;
    segment(slot, 32'd1000);
    for (int i = 0; i < 600 && injected < sent_before + 2; i++) begin
      @(posedge clk);
    end
    $display("key: %0d injected packets sent at cycle %0d", injected - sent_before, cycles);
    if (injected < sent_before + 2) begin
      $display("ERROR: the alert and reset for slot %0d did not leave", slot);
      errors++;
    end
    nonzero_context = 0;
    nonzero_alert = 0;
    for (int i = 0; i < KEY_FLOPS; i++) begin
      if (key_qn[i] === 1'b0) begin
        name = key_name[i];
        if (name.substr(0, 8) == "u_context") begin
          nonzero_context++;
        end else begin
          nonzero_alert++;
        end
      end
    end
    $display("key: %0d context and %0d alert engine key flops hold ones", nonzero_context, nonzero_alert);
    if (nonzero_context < 32 || nonzero_alert < 32) begin
      $display("ERROR: too little key material loaded to test the clear");
      errors++;
    end
  endtask

  // Every key flop must hold zero, which its QN shows as one
  task automatic check_key_flops(input string when);
    int wrong;
    wrong = 0;
    for (int i = 0; i < KEY_FLOPS; i++) begin
      if (key_qn[i] !== 1'b1) begin
        if (wrong < 5) begin
          $display("ERROR: %s: %s holds %b", when, key_name[i], ~key_qn[i]);
        end
        wrong++;
      end
    end
    $display("key: %s: %0d of %0d key flops read zero", when, KEY_FLOPS - wrong, KEY_FLOPS);
    errors += wrong > 0;
  endtask

  task automatic enter_test_mode();
    logic [14:0] status;
    logic        found;
    shift_speed = 1'b1;
    @(posedge tap_tck);
    sequence_begin();
    write_test_ctrl(3'b001);
    wait_status_bit(14, 20, status, found);
    if (!found) begin
      $display("ERROR: key-clear flag never set, BIST_STATUS %h", status);
      errors++;
    end
    $display("key: test mode entered, key clear done at cycle %0d", cycles);
    sequence_end("key", "test-mode entry");
    check_edges("key", "key-clear flag", flag_edge - mode_edge, 7);
    check_edges("key", "scan qualified", qual_edge - mode_edge, 8);
  endtask

  // Unload every chain and check the bits that come from key flops. A chain
  // inverts at every flop, so a zero seen after k shifts arrives as 1 when k
  // is even.
  logic [MAX_LENGTH-1:0] unloaded [CHAINS];

  task automatic unload_chains(input string when);
    int longest;
    int wrong;
    int checked;
    int shift;
    logic expected;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = chain_length[c] > longest ? chain_length[c] : longest;
    end
    shift_speed = 1'b1;
    @(negedge clk);
    sequence_begin();
    scan_en = 1'b1;
    scan_in = '0;
    // Let scan_out open behind scan_en before the first sample
    #1;
    for (int k = 0; k < longest; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        unloaded[c][k] = scan_out[c];
      end
      @(negedge clk);
    end
    scan_en = 1'b0;
    sequence_end("key", "unload");
    wrong = 0;
    checked = 0;
    for (int i = 0; i < KEY_FLOPS; i++) begin
      if (key_chain[i] < 0) begin
        $display("ERROR: key flop %s is on no chain", key_name[i]);
        wrong++;
        continue;
      end
      shift = chain_length[key_chain[i]] - 1 - key_position[i];
      expected = logic'((shift + 1) % 2);
      checked++;
      if (unloaded[key_chain[i]][shift] !== expected) begin
        if (wrong < 5) begin
          $display("ERROR: %s: unload of %s on chain %0d shows a one", when, key_name[i], key_chain[i]);
        end
        wrong++;
      end
    end
    $display("key: %s: unloaded %0d shifts, %0d key flop bits checked, %0d wrong", when, longest, checked, wrong);
    errors += wrong > 0;
  endtask

  initial begin
    // Reset every domain together
    #60;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    @(posedge tap_tck);
    sequence_begin();
    tap_reset();
    sequence_end("key", "TAP reset");

    // First entry
    $display("key: first session");
    start_alert(9'd5, {8'h8f, 248'h0123_4567_89ab_cdef_fedc_ba98_7654_3210_0f1e_2d3c_4b5a_6978_8796_a5b4_c3d2_e1});
    enter_test_mode();
    check_key_flops("first entry");
    unload_chains("first entry");

    // Leave through a TAP reset, run a new session and enter again
    $display("key: TAP reset and second session");
    sequence_begin();
    @(negedge tap_tck);
    tap_trst_n = 1'b0;
    repeat (2) @(negedge tap_tck);
    tap_trst_n = 1'b1;
    tap_reset();
    for (int i = 0; i < 100 && !ports_open; i++) begin
      @(posedge clk);
    end
    sequence_end("key", "tap_trst_n reset out of test mode");
    check_edges("key", "ports open", open_edge - mode_edge, 37);
    start_alert(9'd300, {8'hc3, 248'h1111_2222_3333_4444_5555_6666_7777_8888_9999_aaaa_bbbb_cccc_dddd_eeee_ffff_01});
    enter_test_mode();
    check_key_flops("re-entry");

    // Capture at speed with a context offered on the port
    $display("key: capture with ctx_valid high");
    sequence_begin();
    shift_speed = 1'b0;
    @(negedge clk);
    ctx_valid = 1'b1;
    ctx_slot = 9'd9;
    ctx_key = '1;
    ctx_iv = '1;
    ctx_hkey = '1;
    ctx_tcp_seq = '1;
    ctx_rec_seq = '1;
    for (int i = 0; i < 64; i++) begin
      @(posedge clk);
      if (ctx_ready !== 1'b0) begin
        $display("ERROR: ctx_ready is %b in test mode", ctx_ready);
        errors++;
      end
    end
    @(negedge clk);
    ctx_valid = 1'b0;
    shift_speed = 1'b1;
    sequence_end("key", "capture");
    check_key_flops("capture");
    unload_chains("re-entry and capture");

    $display("key: %0d tap_tck cycles, %0d clk cycles in all", tck_cycles, cycles);
    if (cycles >= CYCLE_LIMIT || tck_cycles >= CYCLE_LIMIT) begin
      $display("ERROR: over %0d cycles", CYCLE_LIMIT);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
