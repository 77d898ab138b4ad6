// Grossular-TAI top-level testbench

module grossular_tai_tb;

  localparam int SLOTS = 512;
  localparam int STIM_WIDTH = 672;
  localparam int STIM_DEPTH = 16384;
  localparam int EGRESS_WIDTH = 300;
  localparam int EGRESS_DEPTH = 16384;
  localparam int REGS_DEPTH = 8192;
  localparam int STAMP_DEPTH = 8192;
  localparam int BUILT_REGION_BEATS = 256;

  localparam logic [5:0]  NODE_ID = 6'h2D;
  localparam logic [31:0] REGISTER_ID = 32'h7A11_0001;
  localparam logic [31:0] IDCODE = 32'h17A1_1001;

  // Stimulus word kinds and wait flags, as written by gen_cases.py
  localparam logic [3:0] KIND_END = 4'd0;
  localparam logic [3:0] KIND_BEAT = 4'd1;
  localparam logic [3:0] KIND_INSTALL = 4'd2;
  localparam logic [3:0] KIND_VERDICT = 4'd3;
  localparam logic [3:0] KIND_MARK = 4'd4;

  localparam int WAIT_ACCEPTED = 0;
  localparam int WAIT_ENTERED = 1;
  localparam int WAIT_DRAIN = 2;
  localparam int WAIT_STARTED = 3;

  localparam int MARK_THROUGH_START = 1;
  localparam int MARK_THROUGH_END = 2;
  localparam int MARK_ALERT_START = 3;
  localparam int MARK_ALERT_END = 4;
  localparam int MARK_POWER_FROM = 5;
  localparam int MARK_POWER_TO = 6;
  localparam int MARK_REGISTERS = 7;

  localparam logic [7:0] REG_OP_WRITE = 8'd1;
  localparam logic [7:0] REG_OP_BLOCK_END = 8'd3;

  localparam int DRAIN_QUIET_CYCLES = 24;
  localparam int READY_AFTER_RESET_CYCLES = 8;

  // Workload limits
  localparam longint THROUGH_BEATS_PER_KCYCLE = 1000;
  localparam longint THROUGH_LATENCY_CYCLES = 9;
  localparam longint ALERT_INTERVAL_CYCLES = 64;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_SEG_IN = 8'h10;
  localparam logic [7:0] REG_SEG_OUT = 8'h11;
  localparam logic [7:0] REG_SEG_DROPPED = 8'h12;
  localparam logic [7:0] REG_SEG_CUT = 8'h13;
  localparam logic [7:0] REG_ALERTS = 8'h14;
  localparam logic [7:0] REG_RESETS = 8'h15;
  localparam logic [7:0] REG_VERDICTS = 8'h16;
  localparam logic [7:0] REG_INSTALLS = 8'h17;
  localparam logic [7:0] REG_OUT_OF_SYNC = 8'h18;
  localparam logic [7:0] REG_SLOT_SELECT = 8'h20;
  localparam logic [7:0] REG_SLOT_STATUS = 8'h21;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_TEST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Ports of the block
  logic         clk;
  logic         rst_n;
  logic         in_tvalid;
  logic         in_tready;
  logic [255:0] in_tdata;
  logic [31:0]  in_tkeep;
  logic         in_tlast;
  logic [8:0]   in_tuser;
  logic         out_tvalid;
  logic         out_tready;
  logic [255:0] out_tdata;
  logic [31:0]  out_tkeep;
  logic         out_tlast;
  logic [9:0]   out_tuser;
  logic         ctx_valid;
  logic         ctx_ready;
  logic [8:0]   ctx_slot;
  logic [255:0] ctx_key;
  logic         ctx_key256;
  logic [95:0]  ctx_iv;
  logic [127:0] ctx_hkey;
  logic [31:0]  ctx_tcp_seq;
  logic [63:0]  ctx_rec_seq;
  logic         vrd_valid;
  logic         vrd_ready;
  logic [8:0]   vrd_slot;
  logic [7:0]   vrd_alert;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [5:0]   ring_node_id;
  logic         tap_tck;
  logic         tap_trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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
    .out_tready     (out_tready),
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
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .tap_tck        (tap_tck),
    .tap_trst_n     (tap_trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bench state
  real          period_ns;
  string        test_name;
  string        case_name;
  int           errors;
  int           max_errors;
  int           ready_pct;
  int           valid_pct;
  longint       cycle;

  logic [STIM_WIDTH-1:0]   stim [STIM_DEPTH];
  logic [EGRESS_WIDTH-1:0] egress [EGRESS_DEPTH];
  logic [31:0]             egress_index [SLOTS];
  logic [79:0]             regs [REGS_DEPTH];
  bit                      word_done [STIM_DEPTH];
  bit                      word_started [STIM_DEPTH];
  int                      fence_list [STIM_DEPTH];
  int                      stim_count;
  int                      fence_count;
  int                      fence_pointer;
  int                      first_open;
  int                      expected_packets;
  int                      regs_pointer;
  int                      exp_next [SLOTS];
  int                      exp_end [SLOTS];

  bit           bench_ready;
  bit           checking;
  bit           stop_traffic;
  bit           registers_busy;
  bit           expect_quiet;
  bit           check_ctx_blocked;
  bit           check_scan_out;
  bit           random_scan_en;
  bit           hold_scan_in;
  bit           chains_shifting;
  logic [15:0]  held_scan_in;
  longint       packets_out;
  longint       beats_out;
  int           installs_accepted;
  int           installs_entered;
  int           rst_low_cycles;
  longint       release_cycle;

  // Egress packet tracking
  bit           out_in_packet;
  logic [8:0]   packet_slot;
  bit           packet_injected;
  logic [8:0]   previous_packet_slot;
  bit           previous_packet_valid;
  bit           out_held;
  logic [298:0] out_held_beat;

  // Workload figures
  bit           through_window;
  bit           latency_window;
  longint       through_valid_cycles;
  longint       through_beats;
  longint       stamp [STAMP_DEPTH];
  int           stamps_in;
  int           stamps_out;
  longint       latency_max;
  bit           alert_window;
  int           alerts_seen;
  longint       alert_first_cycle;
  longint       alert_last_cycle;
  real          power_from_ns;
  real          power_to_ns;

  // Bench-built cases
  logic [7:0]   segment_bytes [2048];
  int           segment_length;
  int           built_base [SLOTS];
  int           built_regions;
  int           built_segments;
  int           built_installs;
  int           built_verdicts;
  int           egress_hold;

  // Ring node observation
  bit           ring_previous_valid;
  logic [63:0]  ring_previous_data;
  int           ring_relax;
  int           ring_low_cycles;
  int           ring_responses;
  int           ring_taken;
  int           ring_passed;
  logic [63:0]  ring_last_response;
  bit           ring_request_sent;

  // Clocks with unrelated phases
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    #0.37;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.71;
    forever begin
      #2.5;
      ring_clk = ~ring_clk;
    end
  end

  // Hold tap_tck low while tck_held is set
  bit tck_held = 1'b0;

  initial begin
    tap_tck = 1'b0;
    #3.13;
    forever begin
      #10.0;
      tap_tck = ~tap_tck & ~tck_held;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // Watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) begin
      limit = 400000;
    end
    #1;
    while (cycle < limit) begin
      @(posedge clk);
    end
    $display("watchdog: %0d cycles in test %s, case %s: stimulus word %0d of %0d, %0d of %0d packets",
             cycle, test_name, case_name, first_open, stim_count, packets_out, expected_packets);
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

  // Reporting
  task automatic mismatch(string message);
    errors++;
    $display("MISMATCH at %0.1f ns, cycle %0d, case %s: %s", $realtime, cycle, case_name, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $error("%s", message);
      $finish;
    end
  endtask

  // Quiet ports and the first resets
  task automatic init_ports();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    in_tvalid = 1'b0;
    in_tdata = '0;
    in_tkeep = '0;
    in_tlast = 1'b0;
    in_tuser = '0;
    ctx_valid = 1'b0;
    ctx_slot = '0;
    ctx_key = '0;
    ctx_key256 = 1'b0;
    ctx_iv = '0;
    ctx_hkey = '0;
    ctx_tcp_seq = '0;
    ctx_rec_seq = '0;
    vrd_valid = 1'b0;
    vrd_slot = '0;
    vrd_alert = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_node_id = NODE_ID;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    out_tready = 1'b1;
  endtask

  task automatic init_bench();
    cycle = 0;
    errors = 0;
    bench_ready = 1'b0;
    egress_hold = 0;
    checking = 1'b0;
    stop_traffic = 1'b0;
    registers_busy = 1'b0;
    expect_quiet = 1'b0;
    check_ctx_blocked = 1'b0;
    check_scan_out = 1'b1;
    random_scan_en = 1'b0;
    hold_scan_in = 1'b0;
    held_scan_in = '0;
    chains_shifting = 1'b0;
    packets_out = 0;
    beats_out = 0;
    installs_accepted = 0;
    installs_entered = 0;
    rst_low_cycles = 0;
    release_cycle = 0;
    out_in_packet = 1'b0;
    packet_slot = '0;
    packet_injected = 1'b0;
    previous_packet_slot = '0;
    previous_packet_valid = 1'b0;
    out_held = 1'b0;
    out_held_beat = '0;
    through_window = 1'b0;
    latency_window = 1'b0;
    through_valid_cycles = 0;
    through_beats = 0;
    stamps_in = 0;
    stamps_out = 0;
    latency_max = 0;
    alert_window = 1'b0;
    alerts_seen = 0;
    alert_first_cycle = 0;
    alert_last_cycle = 0;
    power_from_ns = 0.0;
    power_to_ns = 0.0;
    ring_previous_valid = 1'b0;
    ring_previous_data = '0;
    ring_relax = 8;
    ring_low_cycles = 0;
    ring_responses = 0;
    ring_taken = 0;
    ring_passed = 0;
    ring_last_response = '0;
    ring_request_sent = 1'b0;
    stim_count = 0;
    fence_count = 0;
    fence_pointer = 0;
    first_open = 0;
    expected_packets = 0;
    case_name = "none";
  endtask

  // Apply every reset at its minimum length, from any state
  task automatic reset_all();
    fork
      begin
        #($urandom_range(900) / 100.0);
        rst_n = 1'b0;
        repeat (32) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
      end
      begin
        #($urandom_range(900) / 100.0);
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        #($urandom_range(900) / 100.0);
        tap_trst_n = 1'b0;
        repeat (2) @(posedge tap_tck);
        @(negedge tap_tck);
        tap_trst_n = 1'b1;
      end
    join
    @(negedge clk);
  endtask

  // The ports open once the released reset has passed its synchronizer
  task automatic check_ready_after_reset(string when);
    while (!(in_tready && ctx_ready && vrd_ready) && cycle - release_cycle < READY_AFTER_RESET_CYCLES) begin
      @(negedge clk);
    end
    $display("ports open by cycle %0d, %0d cycles after the release of %s", cycle, cycle - release_cycle, when);
    if (!(in_tready && ctx_ready && vrd_ready)) begin
      mismatch($sformatf("ports still closed %0d cycles after %s: in_tready %b ctx_ready %b vrd_ready %b",
                         READY_AFTER_RESET_CYCLES, when, in_tready, ctx_ready, vrd_ready));
    end
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    #(period_ns * $urandom_range(40) / 100.0);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // Random scan inputs; they must never reach scan_out in functional mode
  // Drive a little after the falling edge, so the monitor on that edge never sees the new values
  always begin
    @(negedge clk);
    #0.1;
    scan_in = hold_scan_in ? held_scan_in : 16'($urandom);
    if (random_scan_en) begin
      scan_en = 1'($urandom);
    end
  end

  // Egress back-pressure
  always begin
    @(negedge clk);
    #0.1;
    if (egress_hold > 0) begin
      out_tready = 1'b0;
      egress_hold--;
    end else if (ready_pct >= 100 || latency_window) begin
      out_tready = 1'b1;
    end else begin
      out_tready = ($urandom_range(99) < ready_pct);
    end
  end

  // Case files
  function automatic bit is_command(int index);
    logic [3:0] kind;
    kind = stim[index][3:0];
    return kind != KIND_BEAT || stim[index][64 + 298];
  endfunction

  task automatic load_case(string name);
    string base;
    base = {"tests/cases/", name};
    case_name = name;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = '0;
      word_done[i] = 1'b0;
      word_started[i] = 1'b0;
    end
    for (int i = 0; i < EGRESS_DEPTH; i++) begin
      egress[i] = '0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      egress_index[i] = '0;
    end
    for (int i = 0; i < REGS_DEPTH; i++) begin
      regs[i] = '0;
    end
    $readmemh({base, ".stim.hex"}, stim);
    $readmemh({base, ".egress.hex"}, egress);
    $readmemh({base, ".index.hex"}, egress_index);
    $readmemh({base, ".regs.hex"}, regs);

    // Find the end word and the fences
    stim_count = -1;
    fence_count = 0;
    for (int i = 0; i < STIM_DEPTH && stim_count < 0; i++) begin
      if (stim[i][3:0] == KIND_END) begin
        stim_count = i;
      end else if (is_command(i) && stim[i][7:4] != 4'd0) begin
        fence_list[fence_count] = i;
        fence_count++;
      end
    end
    if (stim_count <= 0) begin
      mismatch({"case files missing or empty: ", base});
    end
    expected_packets = int'(stim[stim_count][47:24]);
    fence_pointer = 0;
    first_open = 0;
    regs_pointer = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      exp_next[slot] = int'(egress_index[slot][15:0]);
      exp_end[slot] = int'(egress_index[slot][15:0]) + int'(egress_index[slot][31:16]);
    end
    $display("case %s: %0d stimulus words, %0d packets expected", name, stim_count, expected_packets);
  endtask

  // Ordering between the three ports
  function automatic bit may_start(int index);
    logic [3:0] flags;
    flags = stim[index][7:4];
    if (fence_pointer < fence_count && fence_list[fence_pointer] < index) begin
      return 1'b0;
    end
    if (flags[WAIT_ACCEPTED] && first_open < index) begin
      return 1'b0;
    end
    if (flags[WAIT_ENTERED] && installs_entered != installs_accepted) begin
      return 1'b0;
    end
    if (flags[WAIT_DRAIN] && packets_out < longint'(stim[index][47:24])) begin
      return 1'b0;
    end
    if (flags[WAIT_STARTED] && !word_started[int'(stim[index][47:24])]) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic mark_done(int index, int length);
    for (int i = index; i < index + length; i++) begin
      word_done[i] = 1'b1;
    end
    while (first_open < stim_count && word_done[first_open]) begin
      first_open++;
    end
    while (fence_pointer < fence_count && word_done[fence_list[fence_pointer]]) begin
      fence_pointer++;
    end
  endtask

  // Wait at a falling edge until a command may go, then its delay
  // A wait counts only while no packet leaves and no register check runs
  task automatic wait_turn(int index);
    longint start;
    longint progress;
    start = cycle;
    progress = packets_out;
    while (!may_start(index) && !stop_traffic) begin
      @(negedge clk);
      if (registers_busy || packets_out != progress) begin
        start = cycle;
        progress = packets_out;
      end
      if (cycle - start == 20000) begin
        mismatch($sformatf("stimulus word %0d still waiting after 20000 quiet cycles: %0d of %0d packets out",
                           index, packets_out, expected_packets));
      end
    end
    if (stim[index][4 + WAIT_DRAIN]) begin
      repeat (DRAIN_QUIET_CYCLES) @(negedge clk);
    end
    repeat (int'(stim[index][23:8])) @(negedge clk);
  endtask

  // Ingress driver
  task automatic drive_ingress();
    int index;
    int beat;
    index = 0;
    while (index < stim_count && !stop_traffic) begin
      if (stim[index][3:0] == KIND_BEAT && stim[index][64 + 298]) begin
        if (!may_start(index) || stim[index][23:8] != 16'd0) begin
          in_tvalid = 1'b0;
        end
        wait_turn(index);
        beat = index;
        forever begin
          if (beat != index && stim[beat][23:8] != 16'd0) begin
            in_tvalid = 1'b0;
            repeat (int'(stim[beat][23:8])) @(negedge clk);
          end else if (beat != index && valid_pct < 100 && $urandom_range(99) >= valid_pct) begin
            in_tvalid = 1'b0;
            repeat ($urandom_range(3, 1)) @(negedge clk);
          end
          in_tvalid = 1'b1;
          in_tdata = stim[beat][64 +: 256];
          in_tkeep = stim[beat][320 +: 32];
          in_tlast = stim[beat][352];
          in_tuser = stim[beat][353 +: 9];
          while (!in_tready && !stop_traffic) begin
            @(negedge clk);
          end
          if (stop_traffic) begin
            break;
          end
          if (beat == index) begin
            word_started[index] = 1'b1;
          end
          @(negedge clk);
          if (stim[beat][352]) begin
            break;
          end
          beat++;
        end
        mark_done(index, beat - index + 1);
        index = beat + 1;
      end else if (stim[index][3:0] == KIND_MARK) begin
        // Drop valid even when the mark may go at once, or a drain would repeat the last beat
        in_tvalid = 1'b0;
        wait_turn(index);
        apply_mark(int'(stim[index][55:48]));
        mark_done(index, 1);
        index++;
      end else begin
        index++;
      end
    end
    in_tvalid = 1'b0;
  endtask

  // Context and verdict drivers
  task automatic drive_context();
    logic [585:0] fields;
    for (int index = 0; index < stim_count && !stop_traffic; index++) begin
      if (stim[index][3:0] == KIND_INSTALL) begin
        if (!may_start(index) || stim[index][23:8] != 16'd0) begin
          ctx_valid = 1'b0;
        end
        wait_turn(index);
        fields = stim[index][64 +: 586];
        ctx_valid = 1'b1;
        ctx_slot = fields[8:0];
        ctx_key = fields[9 +: 256];
        ctx_key256 = fields[265];
        ctx_iv = fields[266 +: 96];
        ctx_hkey = fields[362 +: 128];
        ctx_tcp_seq = fields[490 +: 32];
        ctx_rec_seq = fields[522 +: 64];
        while (!ctx_ready && !stop_traffic) begin
          @(negedge clk);
        end
        if (stop_traffic) begin
          break;
        end
        @(negedge clk);
        installs_accepted++;
        mark_done(index, 1);
      end
    end
    ctx_valid = 1'b0;
  endtask

  task automatic drive_verdict();
    for (int index = 0; index < stim_count && !stop_traffic; index++) begin
      if (stim[index][3:0] == KIND_VERDICT) begin
        if (!may_start(index) || stim[index][23:8] != 16'd0) begin
          vrd_valid = 1'b0;
        end
        wait_turn(index);
        vrd_valid = 1'b1;
        vrd_slot = stim[index][64 +: 9];
        vrd_alert = stim[index][73 +: 8];
        while (!vrd_ready && !stop_traffic) begin
          @(negedge clk);
        end
        if (stop_traffic) begin
          break;
        end
        @(negedge clk);
        mark_done(index, 1);
      end
    end
    vrd_valid = 1'b0;
  endtask

  task automatic apply_mark(int mark);
    case (mark)
      MARK_THROUGH_START: begin
        through_window = 1'b1;
        latency_window = 1'b1;
        through_valid_cycles = 0;
        through_beats = 0;
        stamps_in = 0;
        stamps_out = 0;
        latency_max = 0;
        $display("workload: through window opens at cycle %0d", cycle);
      end
      MARK_THROUGH_END: begin
        through_window = 1'b0;
        $display("workload: through window closes at cycle %0d, %0d beats in %0d valid cycles",
                 cycle, through_beats, through_valid_cycles);
      end
      MARK_ALERT_START: begin
        alert_window = 1'b1;
        alerts_seen = 0;
        $display("workload: alert window opens at cycle %0d", cycle);
      end
      MARK_ALERT_END: begin
        alert_window = 1'b0;
        $display("workload: alert window closes at cycle %0d, %0d alerts", cycle, alerts_seen);
      end
      MARK_POWER_FROM: begin
        power_from_ns = $realtime;
        $display("workload: power window opens at %0d ns", $rtoi(power_from_ns));
      end
      MARK_POWER_TO: begin
        power_to_ns = $realtime;
        $display("workload: power window closes at %0d ns", $rtoi(power_to_ns));
      end
      MARK_REGISTERS: begin
        registers_busy = 1'b1;
        check_registers();
        registers_busy = 1'b0;
      end
      default: begin
      end
    endcase
  endtask

  // Sample the core ports a quarter period before each rising edge
  always begin
    @(negedge clk);
    #(period_ns / 4.0);
    sample_core();
  end

  task automatic sample_core();
    bit in_fire;
    bit out_fire;
    in_fire = in_tvalid && in_tready;
    out_fire = out_tvalid && out_tready;

    // Judge nothing before the first resets have acted
    if (!bench_ready) begin
      return;
    end

    // Nothing is accepted or sent while the core is in reset
    if (!rst_n) begin
      rst_low_cycles++;
    end else begin
      rst_low_cycles = 0;
    end
    if (rst_low_cycles >= 2) begin
      if (in_tready || ctx_ready || vrd_ready || out_tvalid) begin
        mismatch($sformatf("port active in reset: in_tready %b ctx_ready %b vrd_ready %b out_tvalid %b",
                           in_tready, ctx_ready, vrd_ready, out_tvalid));
      end
      out_in_packet = 1'b0;
      out_held = 1'b0;
      previous_packet_valid = 1'b0;
    end
    // While the chains shift, and until the core reset after them, the final
    // netlist's egress registers hold scan data, which shows on out_; the
    // egress is not judged then, and no packet of it is counted
    if (chains_shifting) begin
      out_in_packet = 1'b0;
      out_held = 1'b0;
      previous_packet_valid = 1'b0;
      return;
    end
    if (expect_quiet && rst_n && out_tvalid) begin
      mismatch("egress valid after a core reset before any new ingress");
    end
    if (in_fire) begin
      expect_quiet = 1'b0;
    end
    if (check_ctx_blocked && ctx_ready) begin
      mismatch("ctx_ready high in test mode");
    end
    if (check_scan_out && scan_out !== 16'h0000) begin
      mismatch($sformatf("scan_out %h outside test mode", scan_out));
    end

    // Throughput and latency
    if (through_window && in_tvalid) begin
      through_valid_cycles++;
    end
    if (through_window && in_fire) begin
      through_beats++;
      if (stamps_in < STAMP_DEPTH) begin
        stamp[stamps_in] = cycle;
        stamps_in++;
      end
    end

    // A held beat must not change
    if (out_held && rst_n) begin
      if (!out_tvalid || {out_tuser, out_tlast, out_tkeep, out_tdata} !== out_held_beat) begin
        mismatch("egress beat changed while out_tready was low");
      end
    end
    out_held = out_tvalid && !out_tready && rst_n;
    out_held_beat = {out_tuser, out_tlast, out_tkeep, out_tdata};

    if (out_fire && rst_n) begin
      check_egress_beat();
    end
  endtask

  task automatic check_egress_beat();
    logic [8:0] slot;
    logic       injected;
    logic [EGRESS_WIDTH-1:0] expected;
    bit         first;
    slot = out_tuser[8:0];
    injected = out_tuser[9];
    first = !out_in_packet;
    beats_out++;

    // Keep is contiguous from byte 0
    if (out_tkeep == 32'h0 || (out_tkeep & (out_tkeep + 32'h1)) != 32'h0 ||
        (!out_tlast && out_tkeep != 32'hFFFF_FFFF)) begin
      mismatch($sformatf("bad out_tkeep %h (tlast %b)", out_tkeep, out_tlast));
    end

    // Packets are never interleaved
    if (first) begin
      packet_slot = slot;
      packet_injected = injected;
      if (injected && (!previous_packet_valid || previous_packet_slot != slot)) begin
        mismatch($sformatf("injected packet of slot %0d does not follow a packet of its slot", slot));
      end
    end else if (slot != packet_slot || injected != packet_injected) begin
      mismatch($sformatf("out_tuser changed inside a packet: slot %0d to %0d", packet_slot, slot));
    end

    // Latency of through beats
    if (latency_window && stamps_out < stamps_in) begin
      if (cycle - stamp[stamps_out] > latency_max) begin
        latency_max = cycle - stamp[stamps_out];
      end
      stamps_out++;
      if (!through_window && stamps_out == stamps_in) begin
        latency_window = 1'b0;
      end
    end

    // Compare with the next expected beat of the slot
    if (checking) begin
      if (exp_next[slot] >= exp_end[slot]) begin
        mismatch($sformatf("unexpected beat for slot %0d: %h", slot, out_tdata));
      end else begin
        expected = egress[exp_next[slot]];
        if (out_tkeep != expected[287:256] || out_tlast != expected[288] ||
            injected != expected[298]) begin
          mismatch($sformatf("slot %0d beat %0d: keep %h last %b injected %b, expected keep %h last %b injected %b",
                             slot, exp_next[slot], out_tkeep, out_tlast, injected,
                             expected[287:256], expected[288], expected[298]));
        end
        for (int byte_index = 0; byte_index < 32; byte_index++) begin
          if (expected[256 + byte_index] && out_tdata[8 * byte_index +: 8] != expected[8 * byte_index +: 8]) begin
            mismatch($sformatf("slot %0d beat %0d byte %0d: got %h, expected %h\n  got      %h\n  expected %h",
                               slot, exp_next[slot], byte_index, out_tdata[8 * byte_index +: 8],
                               expected[8 * byte_index +: 8], out_tdata, expected[255:0]));
            break;
          end
        end
        if (first && expected[299] && alert_window) begin
          if (alerts_seen == 0) begin
            alert_first_cycle = cycle;
          end
          alert_last_cycle = cycle;
          alerts_seen++;
        end
        exp_next[slot]++;
      end
    end

    out_in_packet = !out_tlast;
    if (out_tlast) begin
      packets_out++;
      previous_packet_slot = slot;
      previous_packet_valid = 1'b1;
    end
  endtask

  // Installs count as entered once ctx_ready is high after their handshake
  always begin
    @(negedge clk);
    #(period_ns / 8.0);
    if (ctx_ready && rst_n) begin
      installs_entered = installs_accepted;
    end
  end

  // Run one case file to its end
  task automatic run_traffic();
    stop_traffic = 1'b0;
    fork
      drive_ingress();
      drive_context();
      drive_verdict();
    join
  endtask

  task automatic finish_case();
    longint start;
    int left;
    start = cycle;
    while (packets_out < longint'(expected_packets) && cycle - start < 20000) begin
      @(negedge clk);
    end
    repeat (DRAIN_QUIET_CYCLES) @(negedge clk);
    left = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (exp_next[slot] != exp_end[slot]) begin
        left++;
        if (left <= 4) begin
          mismatch($sformatf("slot %0d: %0d expected beats never left", slot, exp_end[slot] - exp_next[slot]));
        end
      end
    end
    if (packets_out != longint'(expected_packets)) begin
      mismatch($sformatf("%0d packets left, %0d expected", packets_out, expected_packets));
    end
    check_registers();
    $display("case %s: %0d packets and %0d beats checked, done at cycle %0d",
             case_name, packets_out, beats_out, cycle);
  endtask

  task automatic begin_case(string name);
    load_case(name);
    packets_out = 0;
    beats_out = 0;
    installs_accepted = 0;
    installs_entered = 0;
    checking = 1'b1;
  endtask

  task automatic run_case(string name, bit reset_first);
    // Align to the falling edge, since the port drivers sample ready there
    @(negedge clk);
    if (reset_first) begin
      core_reset(32);
      check_ready_after_reset("a core reset");
    end
    begin_case(name);
    run_traffic();
    finish_case();
  endtask

  // Register ring
  always begin
    @(negedge ring_clk);
    #1.25;
    sample_ring();
  end

  task automatic sample_ring();
    bit request_for_node;
    if (!bench_ready) begin
      ring_previous_valid = ring_in_valid;
      ring_previous_data = ring_in_data;
      return;
    end
    if (!ring_rst_n) begin
      ring_low_cycles++;
      ring_relax = 8;
    end else begin
      ring_low_cycles = 0;
      if (ring_relax > 0) begin
        ring_relax--;
      end
    end
    if (ring_low_cycles >= 2 && ring_out_valid) begin
      mismatch("ring_out_valid high in ring reset");
    end

    // While the chains shift, and until the core reset after them clears the
    // ring side, the ring node's flops hold scan data, which the final
    // netlist shows on ring_out; the ring is not judged then
    if (chains_shifting) begin
      ring_relax = 8;
    end

    // Collect responses of this node
    if (!chains_shifting && ring_out_valid && ring_out_data[57] && ring_out_data[63:58] == NODE_ID && !ring_previous_valid) begin
      ring_responses++;
      ring_last_response = ring_out_data;
    end

    // Every flit passes through one register unless this node takes it
    if (ring_relax == 0) begin
      request_for_node = ring_previous_data[63:58] == NODE_ID && !ring_previous_data[57];
      if (ring_previous_valid) begin
        if (request_for_node && !ring_out_valid) begin
          ring_taken++;
        end else if (ring_out_valid && ring_out_data == ring_previous_data) begin
          if (request_for_node) begin
            ring_passed++;
          end
        end else begin
          mismatch($sformatf("ring flit %h came out as valid %b data %h",
                             ring_previous_data, ring_out_valid, ring_out_data));
        end
      end else if (ring_out_valid && !(ring_out_data[57] && ring_out_data[63:58] == NODE_ID)) begin
        mismatch($sformatf("ring flit %h out of an idle cycle", ring_out_data));
      end
    end
    ring_previous_valid = ring_in_valid;
    ring_previous_data = ring_in_data;
  endtask

  task automatic ring_send(logic [63:0] flit);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = flit;
    ring_request_sent = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_request_sent = 1'b0;
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             input int timeout, output logic [63:0] response, output bit answered);
    int responses_before;
    int waited;
    responses_before = ring_responses;
    ring_send({NODE_ID, 1'b0, write, 1'b0, 7'd0, address, 8'd0, data});
    waited = 0;
    while (ring_responses == responses_before && waited < timeout) begin
      @(negedge ring_clk);
      waited++;
    end
    #2.0;
    answered = ring_responses != responses_before;
    response = ring_last_response;
    if (answered) begin
      if (response[56] != write || response[47:40] != address || response[54:48] != 7'd0 ||
          response[39:32] != 8'd0) begin
        mismatch($sformatf("ring response %h does not match request %0s %h", response,
                           write ? "write" : "read", address));
      end
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value, output bit error);
    logic [63:0] response;
    bit answered;
    ring_access(1'b0, address, 32'h0, 200, response, answered);
    if (!answered) begin
      mismatch($sformatf("no ring response to a read of %h", address));
    end
    value = response[31:0];
    error = response[55];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value, output bit error);
    logic [63:0] response;
    bit answered;
    ring_access(1'b1, address, value, 200, response, answered);
    if (!answered) begin
      mismatch($sformatf("no ring response to a write of %h", address));
    end
    if (answered && response[31:0] != value) begin
      mismatch($sformatf("ring write response data %h, expected %h", response[31:0], value));
    end
    error = response[55];
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected,
                             input logic [31:0] mask);
    logic [31:0] value;
    bit error;
    ring_read(address, value, error);
    if (error) begin
      mismatch($sformatf("register %h read with the error bit", address));
    end
    if ((value & mask) != (expected & mask)) begin
      mismatch($sformatf("register %h: got %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  // Run the register accesses up to the next block end
  task automatic check_registers();
    logic [31:0] value;
    bit error;
    int checked;
    int selected;
    int i;
    checked = 0;
    selected = -1;
    for (i = regs_pointer; i < REGS_DEPTH && regs[i][7:0] != 8'd0 && regs[i][7:0] != REG_OP_BLOCK_END; i++) begin
      if (regs[i][7:0] == REG_OP_WRITE) begin
        if (regs[i][15:8] == REG_SLOT_SELECT) begin
          selected = int'(regs[i][24:16]);
        end
        ring_write(regs[i][15:8], regs[i][47:16], error);
        if (error) begin
          mismatch($sformatf("register write %h answered with the error bit", regs[i][15:8]));
        end
      end else if (regs[i][15:8] == REG_SLOT_STATUS) begin
        ring_read(REG_SLOT_STATUS, value, error);
        if (error || (value & regs[i][79:48]) != (regs[i][47:16] & regs[i][79:48])) begin
          mismatch($sformatf("slot %0d: SLOT_STATUS %h (error %b), expected %h under mask %h",
                             selected, value, error, regs[i][47:16], regs[i][79:48]));
        end
        checked++;
      end else begin
        ring_expect(regs[i][15:8], regs[i][47:16], regs[i][79:48]);
        checked++;
      end
    end
    regs_pointer = (i < REGS_DEPTH && regs[i][7:0] == REG_OP_BLOCK_END) ? i + 1 : i;
    $display("case %s: %0d registers checked at cycle %0d", case_name, checked, cycle);
  endtask

  // TAP
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(int count, bit tms);
    bit tdo;
    repeat (count) tap_step(tms, 1'b0, tdo);
  endtask

  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_shift_dr(input logic [31:0] data, input int length, output logic [31:0] captured);
    bit tdo;
    captured = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    if (captured != 4'b0001) begin
      mismatch($sformatf("IR capture %b, expected 0001", captured));
    end
  endtask

  task automatic tap_check_idcode(string when);
    logic [31:0] value;
    tap_shift_dr(32'h0, 32, value);
    if (value != IDCODE) begin
      mismatch($sformatf("IDCODE %h %s, expected %h", value, when, IDCODE));
    end
  endtask

  task automatic tap_test_ctrl(input logic [2:0] value);
    logic [31:0] captured;
    tap_instruction(IR_TEST_CTRL);
    tap_shift_dr({29'd0, value}, 3, captured);
  endtask

  task automatic tap_bist_status(output logic [14:0] status);
    logic [31:0] captured;
    tap_instruction(IR_BIST_STATUS);
    tap_shift_dr(32'h0, 15, captured);
    status = captured[14:0];
  endtask

  // Enter test mode and wait for the key clear
  task automatic enter_test_mode();
    logic [14:0] status;
    random_scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b0;
    tap_idle(2, 1'b0);
    // Stop judging scan_out first, since the chains open a few clk cycles after Update-DR
    check_scan_out = 1'b0;
    tap_test_ctrl(3'b001);
    repeat (64) @(negedge clk);
    tap_bist_status(status);
    if (!status[14]) begin
      mismatch($sformatf("key-clear flag not set after test-mode entry (status %h)", status));
    end
    check_ctx_blocked = 1'b1;
    $display("test mode entered, BIST_STATUS %h at cycle %0d", status, cycle);
  endtask

  task automatic leave_test_mode();
    logic [14:0] status;
    check_ctx_blocked = 1'b0;
    tap_test_ctrl(3'b000);
    repeat (80) @(negedge clk);
    check_scan_out = 1'b1;
    tap_bist_status(status);
    if (status[14]) begin
      mismatch($sformatf("key-clear flag still set after test-mode exit (status %h)", status));
    end
    $display("test mode left, BIST_STATUS %h at cycle %0d", status, cycle);
  endtask

  // In test mode scan_out is 0 while scan_en is low, and shows the chains'
  // tails while it is high. The RTL and the synthesis netlist have no chains,
  // so there scan_out is scan_in; on the final netlist each output is its
  // chain's tail, which after a chain's length of shifts holds the bit held
  // on scan_in, inverted or not with the length's parity. So with scan_en
  // high and scan_in held at all ones, then at all zeros, for 3,000 clk
  // cycles each (more than a chain's 1,246 clk and up to 62 ring_clk flops
  // take), every output must show both 0 and 1, on every level of the design.
  task automatic check_scan_out_gate();
    int wrong;
    logic [15:0] seen_one;
    logic [15:0] seen_zero;
    wrong = 0;
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      scan_en = 1'b0;
      #(period_ns / 4.0);
      if (scan_out !== 16'h0000) begin
        mismatch($sformatf("test mode, scan_en 0: scan_out %h, expected 0", scan_out));
        wrong++;
      end
    end
    seen_one = '0;
    seen_zero = '0;
    chains_shifting = 1'b1;
    hold_scan_in = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      held_scan_in = phase == 0 ? 16'hFFFF : 16'h0000;
      for (int i = 0; i < 3000; i++) begin
        @(negedge clk);
        scan_en = 1'b1;
        #(period_ns / 4.0);
        seen_one = seen_one | scan_out;
        seen_zero = seen_zero | ~scan_out;
      end
    end
    hold_scan_in = 1'b0;
    @(negedge clk);
    scan_en = 1'b0;
    if (seen_one !== 16'hFFFF || seen_zero !== 16'hFFFF) begin
      mismatch($sformatf("test mode, scan_en 1: scan_out bits seen at 1 %h and at 0 %h over 6,000 shifts, expected every bit at both",
                         seen_one, seen_zero));
      wrong++;
    end
    $display("scan_out gate: 8 cycles with scan_en low, 6,000 shifts with it high, %0d wrong, at cycle %0d", wrong, cycle);
  endtask

  // Reset the core with test mode held; scan stays shut until the key clear has run again
  task automatic core_reset_in_test_mode();
    logic [14:0] status;
    @(negedge clk);
    scan_en = 1'b1;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    for (int i = 0; i < 30; i++) begin
      @(negedge clk);
      if (scan_out !== 16'h0000 || ctx_ready) begin
        mismatch($sformatf("core reset in test mode: scan_out %h, ctx_ready %b", scan_out, ctx_ready));
      end
    end
    // scan_en falls with the reset's release: the key clear then runs for a
    // few cycles and qualifies scan_en again, and a netlist with chains would
    // shift from there on, which the RTL does not model
    rst_n = 1'b1;
    scan_en = 1'b0;
    repeat (40) @(negedge clk);
    tap_bist_status(status);
    if (!status[14]) begin
      mismatch($sformatf("key-clear flag not set again after a core reset in test mode (status %h)", status));
    end
    $display("core reset in test mode, BIST_STATUS %h at cycle %0d", status, cycle);
  endtask

  // Run March C- from the TAP; return the final status
  task automatic run_bist(output logic [14:0] status);
    longint start;
    tap_test_ctrl(3'b011);
    tap_test_ctrl(3'b111);
    start = cycle;
    status = '0;
    while (!status[0] && cycle - start < 60000) begin
      repeat (2000) @(negedge clk);
      tap_bist_status(status);
    end
    $display("BIST status %h after %0d cycles", status, cycle - start);
    if (!status[0]) begin
      mismatch("BIST never finished");
    end
  endtask

  // Segments of a slot without a session, outside any case
  task automatic send_unchecked(int count, logic [8:0] slot);
    for (int n = 0; n < count; n++) begin
      for (int beat = 0; beat < 2; beat++) begin
        @(negedge clk);
        in_tvalid = 1'b1;
        in_tdata = {8{$urandom}};
        in_tdata[7:0] = 8'h45;
        in_tdata[79:72] = 8'd17;
        in_tkeep = beat == 0 ? 32'hFFFF_FFFF : 32'h0000_00FF;
        in_tlast = beat == 1;
        in_tuser = slot;
        while (!in_tready) begin
          @(negedge clk);
        end
      end
      @(negedge clk);
      in_tvalid = 1'b0;
    end
  endtask

  task automatic wait_unchecked(longint packets);
    longint start;
    start = cycle;
    while (packets_out < packets && cycle - start < 2000) begin
      @(negedge clk);
    end
    if (packets_out < packets) begin
      mismatch($sformatf("%0d of %0d unchecked packets left", packets_out, packets));
    end
  endtask

  // Bench-built segments
  // Each slot used gets its own region of the expected beat array.
  task automatic expect_beat(input logic [8:0] slot, input logic [255:0] data, input logic [31:0] keep,
                            input bit last);
    if (built_base[slot] < 0) begin
      built_base[slot] = built_regions * BUILT_REGION_BEATS;
      built_regions++;
      exp_next[slot] = built_base[slot];
      exp_end[slot] = built_base[slot];
    end
    if (exp_end[slot] - built_base[slot] >= BUILT_REGION_BEATS) begin
      mismatch($sformatf("slot %0d: more than %0d expected beats in a built case", slot, BUILT_REGION_BEATS));
      return;
    end
    egress[exp_end[slot]] = {1'b0, 1'b0, slot, last, keep, data};
    exp_end[slot]++;
  endtask

  task automatic begin_built_case(string name);
    case_name = name;
    for (int i = 0; i < EGRESS_DEPTH; i++) begin
      egress[i] = '0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      built_base[slot] = -1;
      exp_next[slot] = 0;
      exp_end[slot] = 0;
    end
    built_regions = 0;
    built_segments = 0;
    built_installs = 0;
    built_verdicts = 0;
    expected_packets = 0;
    packets_out = 0;
    beats_out = 0;
    checking = 1'b1;
    $display("case %s: built by the testbench", name);
  endtask

  // Records of one length from stream position 0, bodies filled from the position
  function automatic logic [7:0] stream_byte(input int record_length, input longint position);
    longint offset;
    offset = position % longint'(record_length + 5);
    if (offset == 0) begin
      return 8'h17;
    end else if (offset < 3) begin
      return 8'h03;
    end else if (offset == 3) begin
      return 8'(record_length >> 8);
    end else if (offset == 4) begin
      return 8'(record_length);
    end
    return 8'(position * 37 + 11);
  endfunction

  function automatic logic [15:0] fold_sum(input logic [31:0] sum);
    while (sum > 32'hFFFF) begin
      sum = (sum & 32'hFFFF) + (sum >> 16);
    end
    return sum[15:0];
  endfunction

  // Write one segment into segment_bytes, options filled with no-operation bytes
  task automatic build_segment(input logic [8:0] slot, input logic [31:0] seq, input int ip_options,
                               input int tcp_options, input int record_length, input longint position,
                               input int payload_length);
    int ip_length;
    int tcp;
    int header_length;
    logic [31:0] sum;
    logic [15:0] checksum;
    ip_length = 20 + ip_options;
    tcp = ip_length;
    header_length = ip_length + 20 + tcp_options;
    segment_length = header_length + payload_length;
    for (int i = 0; i < header_length; i++) begin
      segment_bytes[i] = 8'h01;
    end

    // IPv4 header
    segment_bytes[0] = {4'd4, 4'(ip_length / 4)};
    segment_bytes[1] = 8'h00;
    segment_bytes[2] = 8'(segment_length >> 8);
    segment_bytes[3] = 8'(segment_length);
    segment_bytes[4] = 8'(built_segments >> 8);
    segment_bytes[5] = 8'(built_segments);
    segment_bytes[6] = 8'h40;
    segment_bytes[7] = 8'h00;
    segment_bytes[8] = 8'd64;
    segment_bytes[9] = 8'd6;
    segment_bytes[10] = 8'h00;
    segment_bytes[11] = 8'h00;
    segment_bytes[12] = 8'd10;
    segment_bytes[13] = 8'd1;
    segment_bytes[14] = 8'(slot >> 8);
    segment_bytes[15] = 8'(slot);
    segment_bytes[16] = 8'd192;
    segment_bytes[17] = 8'd168;
    segment_bytes[18] = 8'd7;
    segment_bytes[19] = 8'd9;

    // TCP header
    segment_bytes[tcp] = 8'h01;
    segment_bytes[tcp + 1] = 8'hBB;
    segment_bytes[tcp + 2] = 8'hC0;
    segment_bytes[tcp + 3] = 8'(slot);
    for (int i = 0; i < 4; i++) begin
      segment_bytes[tcp + 4 + i] = seq[31 - 8 * i -: 8];
      segment_bytes[tcp + 8 + i] = 8'h5A + 8'(i);
    end
    segment_bytes[tcp + 12] = {4'((20 + tcp_options) / 4), 4'd0};
    segment_bytes[tcp + 13] = 8'h18;
    segment_bytes[tcp + 14] = 8'hFF;
    segment_bytes[tcp + 15] = 8'hFF;
    for (int i = 16; i < 20; i++) begin
      segment_bytes[tcp + i] = 8'h00;
    end
    for (int i = 0; i < payload_length; i++) begin
      segment_bytes[header_length + i] = stream_byte(record_length, position + longint'(i));
    end

    // Checksums, the TCP one over the pseudo-header
    sum = 0;
    for (int i = 0; i < ip_length; i += 2) begin
      sum += {16'd0, segment_bytes[i], segment_bytes[i + 1]};
    end
    checksum = ~fold_sum(sum);
    segment_bytes[10] = checksum[15:8];
    segment_bytes[11] = checksum[7:0];
    sum = 32'd6 + 32'(segment_length - ip_length);
    for (int i = 12; i < 20; i += 2) begin
      sum += {16'd0, segment_bytes[i], segment_bytes[i + 1]};
    end
    for (int i = tcp; i < segment_length; i += 2) begin
      sum += {16'd0, segment_bytes[i], i + 1 < segment_length ? segment_bytes[i + 1] : 8'h00};
    end
    checksum = ~fold_sum(sum);
    segment_bytes[tcp + 16] = checksum[15:8];
    segment_bytes[tcp + 17] = checksum[7:0];
  endtask

  // Drive segment_bytes on in_ from a falling edge; in_tvalid drops for header_gap cycles after each header beat
  task automatic send_built(input logic [8:0] slot, input bit pass_unchanged, input int header_beats,
                            input int header_gap);
    int beats;
    logic [255:0] data;
    logic [31:0] keep;
    beats = (segment_length + 31) / 32;
    for (int beat = 0; beat < beats; beat++) begin
      data = '0;
      keep = '0;
      for (int i = 0; i < 32 && 32 * beat + i < segment_length; i++) begin
        data[8 * i +: 8] = segment_bytes[32 * beat + i];
        keep[i] = 1'b1;
      end
      if (pass_unchanged) begin
        expect_beat(slot, data, keep, beat == beats - 1);
      end
      if (beat > 0 && beat <= header_beats && header_gap > 0) begin
        in_tvalid = 1'b0;
        repeat (header_gap) @(negedge clk);
      end
      in_tvalid = 1'b1;
      in_tdata = data;
      in_tkeep = keep;
      in_tlast = beat == beats - 1;
      in_tuser = slot;
      while (!in_tready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    in_tvalid = 1'b0;
    if (pass_unchanged) begin
      expected_packets++;
    end
    built_segments++;
  endtask

  // Install a session from a falling edge and return on the falling edge after the handshake
  task automatic send_install(input logic [8:0] slot, input logic [31:0] tcp_seq);
    ctx_valid = 1'b1;
    ctx_slot = slot;
    ctx_key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    ctx_key256 = 1'b1;
    ctx_iv = {$urandom, $urandom, $urandom};
    ctx_hkey = {$urandom, $urandom, $urandom, $urandom};
    ctx_tcp_seq = tcp_seq;
    ctx_rec_seq = {$urandom, $urandom};
    while (!ctx_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    ctx_valid = 1'b0;
    built_installs++;
  endtask

  task automatic send_verdict(input logic [8:0] slot, input logic [7:0] description);
    vrd_valid = 1'b1;
    vrd_slot = slot;
    vrd_alert = description;
    while (!vrd_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    vrd_valid = 1'b0;
    built_verdicts++;
  endtask

  task automatic wait_ctx_ready();
    while (!ctx_ready) begin
      @(negedge clk);
    end
  endtask

  task automatic expect_slot_status(input logic [8:0] slot, input logic [3:0] flags);
    logic [31:0] value;
    bit error;
    ring_write(REG_SLOT_SELECT, 32'(slot), error);
    ring_read(REG_SLOT_STATUS, value, error);
    if (error || value[3:0] != flags) begin
      mismatch($sformatf("slot %0d: SLOT_STATUS %h (error %b), expected flags %b", slot, value, error, flags));
    end
  endtask

  // Wait for the expected packets, then check the counters of pass-through traffic
  task automatic finish_built_case(input int out_of_sync);
    longint start;
    start = cycle;
    while (packets_out < longint'(expected_packets) && cycle - start < 20000) begin
      @(negedge clk);
    end
    repeat (DRAIN_QUIET_CYCLES) @(negedge clk);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (exp_next[slot] != exp_end[slot]) begin
        mismatch($sformatf("slot %0d: %0d expected beats never left", slot, exp_end[slot] - exp_next[slot]));
      end
    end
    if (packets_out != longint'(expected_packets)) begin
      mismatch($sformatf("%0d packets left, %0d expected", packets_out, expected_packets));
    end
    ring_expect(REG_SEG_IN, 32'(built_segments), 32'hFFFF_FFFF);
    ring_expect(REG_SEG_OUT, 32'(expected_packets), 32'hFFFF_FFFF);
    ring_expect(REG_SEG_DROPPED, 32'h0, 32'hFFFF_FFFF);
    ring_expect(REG_SEG_CUT, 32'h0, 32'hFFFF_FFFF);
    ring_expect(REG_VERDICTS, 32'(built_verdicts), 32'hFFFF_FFFF);
    ring_expect(REG_INSTALLS, 32'(built_installs), 32'hFFFF_FFFF);
    ring_expect(REG_OUT_OF_SYNC, 32'(out_of_sync), 32'hFFFF_FFFF);
    $display("case %s: %0d packets and %0d beats checked, done at cycle %0d", case_name, packets_out, beats_out, cycle);
  endtask

  // Case: segments right behind an install of their slot
  task automatic run_behind_install();
    logic [8:0]  slots [4];
    logic [8:0]  slot;
    logic [31:0] seq;
    logic [8:0]  opened [$];
    logic [8:0]  reused [$];
    logic [31:0] next_seq [SLOTS];
    int          out_of_sync;
    slots = '{9'd6, 9'd130, 9'd261, 9'd509};
    @(negedge clk);
    core_reset(32);
    check_ready_after_reset("a core reset");
    begin_built_case("behind_install");

    // Leave an old session out of sync on every slot of the case
    // The state macros are not reset. A known stale state makes a segment that misses the
    // install ahead of it take its slot out of sync from every start, not only by chance.
    reused = '{9'd6, 9'd130, 9'd261, 9'd509, 9'd71, 9'd333};
    for (int hold = 0; hold < 12; hold++) begin
      reused.push_back(9'(17 + 41 * hold));
    end
    out_of_sync = 0;
    foreach (reused[i]) begin
      seq = $urandom;
      send_install(reused[i], seq);
      wait_ctx_ready();
      build_segment(reused[i], seq, 0, 0, 100, 0, 50);
      send_built(reused[i], 1'b1, 0, 0);
      build_segment(reused[i], seq + 32'd400, 0, 0, 100, 400, 50);
      send_built(reused[i], 1'b1, 0, 0);
      out_of_sync++;
    end

    // Open each slot with a segment right behind its install, then one more in order
    foreach (slots[i]) begin
      seq = $urandom;
      send_install(slots[i], seq);
      build_segment(slots[i], seq, 0, 12, 40, 0, 200);
      send_built(slots[i], 1'b1, 0, 0);
      build_segment(slots[i], seq + 32'd200, 0, 12, 40, 200, 300);
      send_built(slots[i], 1'b1, 0, 0);
      opened.push_back(slots[i]);
      next_seq[slots[i]] = seq + 32'd500;
    end

    // Stall egress behind a segment of a slot without a session, then an install and the segment behind it
    // Vary the stall and the segment ahead, so that in some rounds the segment closes up on the install
    // at the cut stage and takes its flags in the cycle the install writes them.
    for (int hold = 0; hold < 12; hold++) begin
      slot = 9'(17 + 41 * hold);
      seq = $urandom;
      build_segment(9'd400, 32'(hold), 0, 0, 100, 0, 32 * (hold % 6) + 24);
      wait_unchecked(longint'(expected_packets));
      egress_hold = 14 + 2 * hold;
      fork
        send_built(9'd400, 1'b1, 0, 0);
        begin
          repeat (2) @(negedge clk);
          send_install(slot, seq);
        end
      join
      build_segment(slot, seq, 0, 12, 40, 0, 200);
      send_built(slot, 1'b1, 0, 0);
      wait_ctx_ready();
      opened.push_back(slot);
      next_seq[slot] = seq + 32'd200;
    end

    // An install waits for an older segment of its slot, and the segment accepted after it waits for the install
    for (int i = 0; i < 2; i++) begin
      slot = i == 0 ? 9'd71 : 9'd333;
      seq = $urandom;
      wait_unchecked(longint'(expected_packets));
      build_segment(slot, 32'h0, 0, 0, 100, 0, 1400);
      fork
        send_built(slot, 1'b1, 0, 0);
        begin
          repeat (4 + 6 * i) @(negedge clk);
          send_install(slot, seq);
        end
      join
      build_segment(slot, seq, 0, 12, 40, 0, 300);
      send_built(slot, 1'b1, 0, 0);
      build_segment(slot, seq + 32'd300, 0, 12, 40, 300, 300);
      send_built(slot, 1'b1, 0, 0);
      wait_ctx_ready();
      build_segment(slot, seq + 32'd600, 0, 12, 40, 600, 300);
      send_built(slot, 1'b1, 0, 0);
      opened.push_back(slot);
      next_seq[slot] = seq + 32'd900;
    end

    // Make two slots pending, then install again with a segment right behind
    wait_unchecked(longint'(expected_packets));
    repeat (DRAIN_QUIET_CYCLES) @(negedge clk);
    for (int i = 0; i < 2; i++) begin
      send_verdict(slots[i], 8'h28 + 8'(i));
      repeat (4 * i) @(negedge clk);
      seq = $urandom;
      send_install(slots[i], seq);
      build_segment(slots[i], seq, 40, 40, 30, 0, 400);
      send_built(slots[i], 1'b1, 0, 0);
      next_seq[slots[i]] = seq + 32'd400;
    end

    // Check the flags before the verdicts
    wait_unchecked(longint'(expected_packets));
    repeat (DRAIN_QUIET_CYCLES) @(negedge clk);
    foreach (slots[i]) begin
      expect_slot_status(slots[i], 4'b1001);
    end
    expect_slot_status(9'd71, 4'b1001);
    expect_slot_status(9'd333, 4'b1001);

    // Close with a verdict and an empty segment per slot
    // A slot still in sync replays the empty segment unchanged and stays pending. Had a segment
    // right behind an install missed the installed state, its slot would be untracked by now,
    // and the verdict would cut and close it.
    foreach (opened[i]) begin
      send_verdict(opened[i], 8'h60 + 8'(i));
    end
    foreach (opened[i]) begin
      build_segment(opened[i], next_seq[opened[i]], 0, 12, 40, 0, 0);
      send_built(opened[i], 1'b1, 0, 0);
    end
    finish_built_case(out_of_sync);
    foreach (opened[i]) begin
      expect_slot_status(opened[i], 4'b1011);
    end
    $display("case behind_install: %0d slots read back pending at cycle %0d", opened.size(), cycle);
  endtask

  // Case: a header split after its high length byte, the next segment stalled behind it
  task automatic run_split_stall();
    logic [8:0]  slot;
    logic [31:0] seq;
    logic [8:0]  swept [$];
    @(negedge clk);
    core_reset(32);
    check_ready_after_reset("a core reset");
    begin_built_case("split_stall");

    // Sweep an egress stall over the end of the first segment
    // The first segment ends on the high length byte of a 300-byte record, and the second follows
    // one idle cycle later with the low byte. In some rounds the stall holds the second segment's
    // first beat in stage 2 while the first segment's state completes, and the beat must take the
    // high byte from that state. A gap segment then stays in sync only if the record length was
    // 300 and not the 44 of the low byte alone.
    for (int round = 0; round < 20; round++) begin
      slot = 9'(40 + 23 * round);
      seq = $urandom;
      wait_unchecked(longint'(expected_packets));
      send_install(slot, seq);
      wait_ctx_ready();
      build_segment(slot, seq, 0, 0, 300, 0, 309);
      fork
        begin
          send_built(slot, 1'b1, 0, 0);
          @(negedge clk);
          build_segment(slot, seq + 32'd309, 0, 0, 300, 309, 45);
          send_built(slot, 1'b1, 0, 0);
        end
        begin
          repeat (round) @(negedge clk);
          egress_hold = 40;
        end
      join
      build_segment(slot, seq + 32'd364, 0, 0, 300, 364, 10);
      send_built(slot, 1'b1, 0, 0);
      swept.push_back(slot);
    end
    finish_built_case(0);
    foreach (swept[i]) begin
      expect_slot_status(swept[i], 4'b1001);
    end
  endtask

  // Case: tracked sessions whose sequence number or data offset arrives after the first beat
  task automatic run_late_headers();
    logic [31:0] start;
    int out_of_sync;
    int gap_order [4];
    gap_order = '{0, 2, 3, 1};
    @(negedge clk);
    core_reset(32);
    check_ready_after_reset("a core reset");
    begin_built_case("late_headers");
    out_of_sync = 0;

    // Overlap with sequence numbers on both sides of bit 11
    start = {20'($urandom), 12'h500};
    send_install(9'd44, start);
    wait_ctx_ready();
    build_segment(9'd44, start, 40, 40, 100, 0, 1000);
    send_built(9'd44, 1'b1, 3, 4);
    build_segment(9'd44, start + 32'd500, 40, 40, 100, 500, 1000);
    send_built(9'd44, 1'b1, 3, 4);
    build_segment(9'd44, start + 32'd1500, 40, 40, 100, 1500, 600);
    send_built(9'd44, 1'b1, 3, 5);

    // Gap inside one long record, the lost segment sent last
    start = $urandom;
    send_install(9'd300, start);
    wait_ctx_ready();
    foreach (gap_order[i]) begin
      build_segment(9'd300, start + 32'(1000 * gap_order[i]), 40, 12, 16000, 1000 * gap_order[i], 1000);
      send_built(9'd300, 1'b1, 2, 3 + i);
    end

    // Data offset in the second beat, segments of every length class
    start = $urandom;
    send_install(9'd131, start);
    wait_ctx_ready();
    for (int i = 0; i < 8; i++) begin
      build_segment(9'd131, start + 32'(300 * i), 0, 12, 57, 300 * i, 300);
      send_built(9'd131, 1'b1, 1, 1 + i % 4);
    end

    // A gap over a record header leaves sync
    start = $urandom;
    send_install(9'd470, start);
    wait_ctx_ready();
    build_segment(9'd470, start, 40, 0, 100, 0, 500);
    send_built(9'd470, 1'b1, 2, 4);
    build_segment(9'd470, start + 32'd900, 40, 0, 100, 900, 200);
    send_built(9'd470, 1'b1, 2, 4);
    out_of_sync++;

    finish_built_case(out_of_sync);
    expect_slot_status(9'd44, 4'b1001);
    expect_slot_status(9'd300, 4'b1001);
    expect_slot_status(9'd131, 4'b1001);
    expect_slot_status(9'd470, 4'b0001);
  endtask

  // Case: an install and a verdict waiting in their ports are lost with a core reset
  task automatic run_lost_in_reset();
    logic [8:0] slot;
    slot = 9'd222;
    @(negedge clk);
    core_reset(32);
    check_ready_after_reset("a core reset");
    checking = 1'b0;

    // Hold the install behind a long segment of its slot, and the verdict behind the install
    build_segment(slot, 32'h0001_0000, 0, 0, 100, 0, 1400);
    fork
      send_built(slot, 1'b0, 0, 0);
      begin
        repeat (6) @(negedge clk);
        send_install(slot, 32'h0002_0000);
        send_verdict(slot, 8'h33);
      end
    join
    core_reset(32);
    check_ready_after_reset("a core reset with an install and a verdict waiting");

    // The slot has no session and no verdict, so its next segment passes untracked
    begin_built_case("lost_in_reset");
    expect_slot_status(slot, 4'b0000);
    build_segment(slot, 32'h0003_0000, 0, 12, 100, 0, 300);
    send_built(slot, 1'b1, 0, 0);
    finish_built_case(0);
    expect_slot_status(slot, 4'b0000);
  endtask

  // Case: every slot keeps the description of its verdict through a later install
  task automatic run_description_sweep();
    logic [31:0] value;
    bit error;
    @(negedge clk);
    core_reset(32);
    check_ready_after_reset("a core reset");
    begin_built_case("descriptions");
    for (int slot = 0; slot < SLOTS; slot++) begin
      send_verdict(9'(slot), 8'(slot * 97 + 29));
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      send_install(9'(slot), $urandom);
    end
    wait_ctx_ready();

    // One more verdict, on a slot of its own, moves no other description
    send_verdict(9'd0, 8'hE1);
    repeat (DRAIN_QUIET_CYCLES) @(negedge clk);
    finish_built_case(0);
    for (int slot = 0; slot < SLOTS; slot++) begin
      ring_write(REG_SLOT_SELECT, 32'(slot), error);
      ring_read(REG_SLOT_STATUS, value, error);
      if (error || value != {16'd0, slot == 0 ? 8'hE1 : 8'(slot * 97 + 29), 8'(slot == 0 ? 4'b1011 : 4'b1001)}) begin
        mismatch($sformatf("slot %0d: SLOT_STATUS %h (error %b) after a verdict and an install", slot, value, error));
      end
    end
    $display("case descriptions: 512 slots read at cycle %0d", cycle);
  endtask

  // Case: an install waits for a replay of its slot while the new session's first segment waits behind it
  // The ingress buffer entries that the slot's older segment used still hold its slot once they are
  // read. A two-beat pad segment of another slot moves the buffer position from round to round, so
  // that with each delay the held segment lands on every entry.
  task automatic run_install_replay();
    logic [8:0]  slot;
    logic [31:0] seq;
    logic [31:0] next_seq;
    logic [8:0]  opened [$];
    longint      start;
    @(negedge clk);
    core_reset(32);
    check_ready_after_reset("a core reset");
    begin_built_case("install_replay");
    for (int round = 0; round < 6; round++) begin
      slot = 9'(90 + 37 * round);
      seq = $urandom;
      next_seq = $urandom;

      // Open the old session and make it pending
      send_install(slot, seq);
      wait_ctx_ready();
      build_segment(slot, seq, 0, 0, 100, 0, 65);
      send_built(slot, 1'b1, 0, 0);
      wait_unchecked(longint'(expected_packets));
      send_verdict(slot, 8'h40 + 8'(round));

      // Move the buffer position by two entries
      build_segment(9'd401, 32'(round), 0, 0, 100, 0, 10);
      send_built(9'd401, 1'b1, 0, 0);
      wait_unchecked(longint'(expected_packets));
      repeat (DRAIN_QUIET_CYCLES) @(negedge clk);

      // Send a retransmission and the install in one cycle, then the new session's segment
      // The retransmission has no cut point, so it is replayed unchanged, and the install waits for the replay.
      build_segment(slot, seq, 0, 0, 100, 0, 55);
      fork
        send_built(slot, 1'b1, 0, 0);
        send_install(slot, next_seq);
        begin
          repeat (round < 3 ? 4 : 8) @(negedge clk);
          build_segment(slot, next_seq, 0, 0, 5, 0, 10);
          send_built(slot, 1'b1, 0, 0);
        end
      join

      // Expect the install to enter once the replay has ended, with no other traffic
      start = cycle;
      while (!ctx_ready && cycle - start < 1000) begin
        @(negedge clk);
      end
      if (!ctx_ready) begin
        mismatch($sformatf("slot %0d: install still waiting %0d cycles after the held segment, %0d of %0d packets out",
                           slot, cycle - start, packets_out, expected_packets));
      end
      wait_unchecked(longint'(expected_packets));
      $display("case install_replay: round %0d, slot %0d installed again by cycle %0d", round, slot, cycle);
      opened.push_back(slot);
    end
    finish_built_case(0);
    foreach (opened[i]) begin
      expect_slot_status(opened[i], 4'b1001);
    end
  endtask

  // Case: a malformed segment right behind a segment of its pending slot that waits for its replay
  task automatic run_malformed_behind_replay();
    logic [8:0]  slot;
    logic [31:0] seq;
    @(negedge clk);
    core_reset(32);
    check_ready_after_reset("a core reset");
    begin_built_case("malformed_behind_replay");

    // Send a retransmission of a pending slot, then a segment with IP version 2
    slot = 9'd58;
    send_install(slot, 32'd1000);
    wait_ctx_ready();
    build_segment(slot, 32'd1000, 0, 0, 300, 0, 305);
    send_built(slot, 1'b1, 0, 0);
    wait_unchecked(longint'(expected_packets));
    send_verdict(slot, 8'h2F);
    repeat (20) @(negedge clk);
    build_segment(slot, 32'd1000, 0, 0, 300, 0, 305);
    send_built(slot, 1'b1, 0, 0);
    build_segment(slot, 32'd1305, 0, 0, 300, 305, 31);
    segment_bytes[0] = 8'h25;
    send_built(slot, 1'b1, 0, 0);

    // Hold a segment without payload and a malformed one behind an install, with a verdict waiting on it
    slot = 9'd313;
    seq = $urandom;
    wait_unchecked(longint'(expected_packets));
    build_segment(slot, 32'h0, 0, 0, 100, 0, 1400);
    fork
      send_built(slot, 1'b1, 0, 0);
      begin
        repeat (4) @(negedge clk);
        send_install(slot, seq);
        send_verdict(slot, 8'h31);
      end
    join
    build_segment(slot, seq, 0, 0, 100, 0, 0);
    send_built(slot, 1'b1, 0, 0);
    build_segment(slot, seq, 0, 0, 100, 0, 31);
    segment_bytes[0] = 8'h25;
    send_built(slot, 1'b1, 0, 0);

    finish_built_case(0);
    expect_slot_status(9'd58, 4'b1011);
    expect_slot_status(9'd313, 4'b1011);
  endtask

  // Case: ALERTS and RESETS count an injected segment once its last beat has left
  // Egress stalls on the first beat of the alert in round 0 and of the reset in round 1, while the
  // counters are read. The cut and injected segments are checked by the cut_alert case, not here.
  task automatic run_injected_counts();
    logic [8:0]  slot;
    logic [31:0] seq;
    longint      base;
    @(negedge clk);
    core_reset(32);
    check_ready_after_reset("a core reset");
    begin_built_case("injected_counts");
    checking = 1'b0;
    for (int round = 0; round < 2; round++) begin
      slot = 9'(66 + 200 * round);
      seq = $urandom;

      // Open a session with a record in flight and make it pending
      send_install(slot, seq);
      wait_ctx_ready();
      build_segment(slot, seq, 0, 0, 100, 0, 60);
      send_built(slot, 1'b0, 0, 0);
      wait_unchecked(longint'(4 * round + 1));
      send_verdict(slot, 8'h3A);

      // Cut 45 bytes in and stall egress on the first beat of the injected segment
      base = packets_out;
      build_segment(slot, seq + 32'd60, 0, 0, 100, 60, 80);
      fork
        send_built(slot, 1'b0, 0, 0);
        begin
          do begin
            @(negedge clk);
          end while (!(packets_out == base + 1 + round && out_tvalid && out_tuser == {1'b1, slot}));
          egress_hold = 100000;
        end
      join
      $display("case injected_counts: egress stalled on the %0s of slot %0d at cycle %0d",
               round == 0 ? "alert" : "reset", slot, cycle);

      // Read the counters while the last beat waits inside egress
      repeat (DRAIN_QUIET_CYCLES) @(negedge clk);
      ring_expect(REG_ALERTS, 32'(2 * round), 32'hFFFF_FFFF);
      ring_expect(REG_RESETS, 32'(round), 32'hFFFF_FFFF);
      ring_expect(REG_SEG_OUT, 32'(2 + 5 * round), 32'hFFFF_FFFF);
      ring_expect(REG_SEG_CUT, 32'(1 + round), 32'hFFFF_FFFF);
      egress_hold = 0;
      wait_unchecked(base + 3);
    end

    // Count both alerts and resets once they have left
    repeat (DRAIN_QUIET_CYCLES) @(negedge clk);
    ring_expect(REG_ALERTS, 32'd2, 32'hFFFF_FFFF);
    ring_expect(REG_RESETS, 32'd2, 32'hFFFF_FFFF);
    ring_expect(REG_SEG_OUT, 32'd8, 32'hFFFF_FFFF);
    ring_expect(REG_SEG_CUT, 32'd2, 32'hFFFF_FFFF);
    ring_expect(REG_SEG_IN, 32'd4, 32'hFFFF_FFFF);
    $display("case injected_counts: counters checked at cycle %0d", cycle);
  endtask

  // Run: workload
  task automatic run_workload();
    longint rate;
    longint interval;
    run_case("workload", 1'b0);
    if (through_valid_cycles == 0 || alerts_seen < 2) begin
      mismatch("workload windows saw no traffic");
    end else begin
      rate = (1000 * through_beats) / through_valid_cycles;
      interval = (alert_last_cycle - alert_first_cycle) / longint'(alerts_seen - 1);
      $display("FIGURE through_beats_per_kcycle %0d", rate);
      $display("FIGURE through_latency_cycles %0d", latency_max);
      $display("FIGURE alert_interval_cycles %0d", interval);
      $display("FIGURE power_from_ns %0d", $rtoi(power_from_ns));
      $display("FIGURE power_to_ns %0d", $rtoi(power_to_ns));

      // Hold the figures to the specification
      if (rate < THROUGH_BEATS_PER_KCYCLE) begin
        mismatch($sformatf("through traffic %0d beats per kcycle, below %0d", rate, THROUGH_BEATS_PER_KCYCLE));
      end
      if (latency_max > THROUGH_LATENCY_CYCLES) begin
        mismatch($sformatf("through latency %0d cycles, above %0d", latency_max, THROUGH_LATENCY_CYCLES));
      end
      if (interval > ALERT_INTERVAL_CYCLES) begin
        mismatch($sformatf("alert interval %0d cycles, above %0d", interval, ALERT_INTERVAL_CYCLES));
      end
    end
  endtask

  // Run: resets
  task automatic ring_traffic_with_reset();
    logic [31:0] value;
    logic [63:0] response;
    bit error;
    bit answered;
    repeat ($urandom_range(40, 10)) @(negedge ring_clk);
    ring_write(REG_SCRATCH, 32'h1357_9BDF, error);
    ring_expect(REG_SCRATCH, 32'h1357_9BDF, 32'hFFFF_FFFF);

    // Reset the ring node with a write outstanding
    fork
      ring_access(1'b1, REG_SCRATCH, 32'h2468_ACE0, 12, response, answered);
      begin
        repeat ($urandom_range(3, 1)) @(negedge ring_clk);
        #($urandom_range(200) / 100.0);
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    $display("resets: ring reset alone at cycle %0d", cycle);

    // A request in the first ring cycle after the reset may be lost, never garbled
    ring_access(1'b0, REG_SCRATCH, 32'h0, 40, response, answered);
    if (answered && !response[55] && response[31:0] != 32'h1357_9BDF && response[31:0] != 32'h2468_ACE0) begin
      mismatch($sformatf("SCRATCH read %h right after a ring reset", response[31:0]));
    end
    ring_read(REG_SCRATCH, value, error);
    if (error || (value != 32'h1357_9BDF && value != 32'h2468_ACE0)) begin
      mismatch($sformatf("SCRATCH %h (error %b) after a ring reset", value, error));
    end
    ring_expect(REG_ID, REGISTER_ID, 32'hFFFF_FFFF);
  endtask

  task automatic tap_traffic_with_reset();
    logic [31:0] value;
    bit tdo;
    tap_idle(3, 1'b0);
    tap_check_idcode("before a TAP reset");

    // Reset the TAP in the middle of a shift
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    repeat ($urandom_range(12, 3)) tap_step(1'b0, 1'b1, tdo);
    #($urandom_range(900) / 100.0);
    tap_trst_n = 1'b0;
    repeat (2) @(posedge tap_tck);
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    $display("resets: TAP reset alone at cycle %0d", cycle);

    // Shift from the first cycle after the reset
    tap_step(1'b0, 1'b0, tdo);
    tap_idle(2, 1'b0);
    tap_shift_dr(32'h0, 32, value);
    if (value != IDCODE) begin
      mismatch($sformatf("IDCODE %h right after a TAP reset", value));
    end
  endtask

  task automatic core_reset_during_traffic();
    longint start;
    begin_case("resets_a");
    checking = 1'b0;
    start = cycle;
    fork
      run_traffic();
      begin
        repeat ($urandom_range(900, 300)) @(negedge clk);
        #(period_ns * $urandom_range(90) / 100.0);
        rst_n = 1'b0;
        stop_traffic = 1'b1;
        $display("resets: core reset in mid-traffic at cycle %0d", cycle);
      end
    join
    in_tvalid = 1'b1;
    ctx_valid = 1'b1;
    vrd_valid = 1'b1;
    repeat (31) @(posedge clk);

    // Start the next case so that its first accesses meet the reset release
    begin_case("resets_b");
    expect_quiet = 1'b1;
    in_tvalid = 1'b0;
    ctx_valid = 1'b0;
    vrd_valid = 1'b0;
    fork
      run_traffic();
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    finish_case();
  endtask

  task automatic core_reset_across_ring();
    logic [63:0] response;
    logic [31:0] value;
    bit answered;
    bit error;
    int errors_seen;
    errors_seen = 0;

    // A request during the core reset is answered with the error bit
    @(negedge clk);
    rst_n = 1'b0;
    repeat (12) @(negedge ring_clk);
    ring_read(REG_ID, value, error);
    if (!error) begin
      mismatch("ring read during a core reset answered without the error bit");
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);

    // Assert the core reset in each cycle of a write's crossing
    for (int offset = 0; offset < 40; offset++) begin
      fork
        ring_access(1'b1, REG_SCRATCH, 32'hC0DE_0000 + offset, 200, response, answered);
        begin
          while (!ring_request_sent) begin
            @(negedge clk);
          end
          repeat (offset) @(negedge clk);
          #(period_ns * $urandom_range(90) / 100.0);
          rst_n = 1'b0;
          repeat (32) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      if (!answered) begin
        mismatch($sformatf("no ring response with a core reset %0d cycles into the crossing", offset));
      end else if (response[55]) begin
        errors_seen++;
      end
      repeat (10) @(negedge ring_clk);
      ring_expect(REG_ID, REGISTER_ID, 32'hFFFF_FFFF);
    end
    $display("resets: core reset in 40 cycles of a ring crossing, %0d answered with the error bit", errors_seen);
    if (errors_seen == 0) begin
      mismatch("no ring request met the core reset");
    end
  endtask

  task automatic resets_together();
    begin_case("resets_a");
    checking = 1'b0;
    fork
      run_traffic();
      begin
        repeat ($urandom_range(500, 100)) @(negedge clk);
        stop_traffic = 1'b1;
        in_tvalid = 1'b0;
        ctx_valid = 1'b0;
        vrd_valid = 1'b0;
        fork
          begin
            #($urandom_range(3000) / 100.0);
            rst_n = 1'b0;
            expect_quiet = 1'b1;
            repeat (32) @(posedge clk);
            #($urandom_range(90) / 100.0);
            rst_n = 1'b1;
          end
          begin
            #($urandom_range(3000) / 100.0);
            ring_rst_n = 1'b0;
            repeat (4) @(posedge ring_clk);
            #($urandom_range(400) / 100.0);
            ring_rst_n = 1'b1;
          end
          begin
            #($urandom_range(3000) / 100.0);
            tap_trst_n = 1'b0;
            repeat (2) @(posedge tap_tck);
            #($urandom_range(1500) / 100.0);
            tap_trst_n = 1'b1;
          end
        join
        $display("resets: all three resets together at cycle %0d", cycle);
      end
    join
    in_tvalid = 1'b0;
    ctx_valid = 1'b0;
    vrd_valid = 1'b0;
    repeat (40) @(negedge clk);
    ring_expect(REG_ID, REGISTER_ID, 32'hFFFF_FFFF);
    ring_expect(REG_SEG_IN, 32'h0, 32'hFFFF_FFFF);
    tap_idle(3, 1'b0);
    tap_check_idcode("after all resets");
    run_case("resets_b", 1'b0);
  endtask

  // Count the clk edges from the rst_n release to the open ports
  task automatic check_core_release();
    bit open;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (32) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    for (int edge_count = 1; edge_count <= 5; edge_count++) begin
      @(negedge clk);
      open = in_tready && ctx_ready && vrd_ready;
      if (open != (edge_count == 5)) begin
        mismatch($sformatf("after clk edge %0d of the core reset release: in_tready %b ctx_ready %b vrd_ready %b",
                           edge_count, in_tready, ctx_ready, vrd_ready));
      end
    end
    $display("resets: core reset release opened the ports on clk edge 5 at cycle %0d", cycle);
  endtask

  // Reset the TAP from test mode with tap_tck held low, then the core
  task automatic check_tap_reset_without_tck();
    logic [14:0] status;
    logic [31:0] value;
    enter_test_mode();
    check_ctx_blocked = 1'b0;
    @(negedge tap_tck);
    tck_held = 1'b1;
    #($urandom_range(900) / 100.0);
    tap_trst_n = 1'b0;
    $display("resets: TAP reset with tap_tck held low at cycle %0d", cycle);
    core_reset(60);
    check_ready_after_reset("rst_n with tap_trst_n low and tap_tck held low");
    repeat (100) @(negedge clk);
    if (!(in_tready && ctx_ready && vrd_ready)) begin
      mismatch($sformatf("ports closed after the core reset with the TAP reset held: in_tready %b ctx_ready %b vrd_ready %b",
                         in_tready, ctx_ready, vrd_ready));
    end
    check_scan_out = 1'b1;

    // Release the TAP reset, then start tap_tck; edge 3 leaves Test-Logic-Reset
    tap_trst_n = 1'b1;
    repeat (10) @(negedge clk);
    tck_held = 1'b0;
    tap_idle(3, 1'b0);
    tap_check_idcode("after a TAP reset with tap_tck held low");
    tap_instruction(IR_TEST_CTRL);
    tap_shift_dr(32'h0, 3, value);
    if (value[2:0] != 3'b000) begin
      mismatch($sformatf("TEST_CTRL %b after a TAP reset with tap_tck held low", value[2:0]));
    end
    tap_bist_status(status);
    if (status != 15'h0) begin
      mismatch($sformatf("BIST_STATUS %h after a TAP reset with tap_tck held low", status));
    end
    $display("resets: functional mode after the TAP reset without tap_tck, at cycle %0d", cycle);
  endtask

  task automatic check_ring_release();
    logic [63:0] flit;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Offer a flit of another node for each of the first three edges; only the third passes
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      flit = {NODE_ID ^ 6'h3F, 1'b0, 1'b0, 1'b0, 7'd0, 8'(edge_count), 8'd0, 32'hA5A5_0000 | 32'(edge_count)};
      ring_in_valid = 1'b1;
      ring_in_data = flit;
      @(negedge ring_clk);
      if (edge_count < 3 && ring_out_valid) begin
        mismatch($sformatf("ring flit %h of ring_clk edge %0d after the ring reset release was not dropped",
                           ring_out_data, edge_count));
      end
      if (edge_count == 3 && (!ring_out_valid || ring_out_data != flit)) begin
        mismatch($sformatf("ring flit %h of ring_clk edge 3 after the ring reset release came out as valid %b data %h",
                           flit, ring_out_valid, ring_out_data));
      end
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    $display("resets: ring reset release passed its first flit on ring_clk edge 3 at cycle %0d", cycle);
  endtask

  // Release the TAP reset with tap_tms set for each of the first edges
  task automatic release_tap(input bit tms_first, input bit tms_second, input bit tms_third);
    bit tdo;
    @(negedge tap_tck);
    tap_trst_n = 1'b0;
    repeat (2) @(posedge tap_tck);
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    tap_tms = tms_first;
    @(posedge tap_tck);
    tap_step(tms_second, 1'b0, tdo);
    tap_step(tms_third, 1'b0, tdo);
  endtask

  task automatic check_tap_release();
    bit tdo;

    // Edge 3 leaves Test-Logic-Reset, so IDCODE shifts from Run-Test/Idle
    release_tap(1'b1, 1'b1, 1'b0);
    tap_check_idcode("with tap_tms low on the third tap_tck edge after the TAP reset release");

    // A low tap_tms on edge 2 is ignored, so the high one on edge 3 keeps Test-Logic-Reset
    release_tap(1'b1, 1'b0, 1'b1);
    tap_step(1'b0, 1'b0, tdo);
    tap_check_idcode("with tap_tms low on the second tap_tck edge after the TAP reset release");
    $display("resets: TAP reset release followed tap_tms from tap_tck edge 3 at cycle %0d", cycle);
  endtask

  task automatic run_resets();
    random_scan_en = 1'b1;

    // Release of the ring and TAP resets alone
    check_ring_release();
    check_tap_release();

    // Align to the falling edge, since the port drivers sample ready there
    @(negedge clk);

    // Ring and TAP resets alone under checked traffic
    begin_case("resets_a");
    fork
      run_traffic();
      ring_traffic_with_reset();
      tap_traffic_with_reset();
    join
    finish_case();

    core_reset_during_traffic();
    core_reset_across_ring();
    resets_together();
    run_lost_in_reset();
  endtask

  // Run: ring_tap_bist
  task automatic check_ring_node();
    logic [31:0] value;
    logic [63:0] response;
    bit error;
    bit answered;
    int taken;
    int passed;
    int responses;

    ring_expect(REG_ID, REGISTER_ID, 32'hFFFF_FFFF);
    ring_write(REG_ID, 32'h0, error);
    if (error) begin
      mismatch("write to the read-only ID answered with the error bit");
    end
    ring_expect(REG_ID, REGISTER_ID, 32'hFFFF_FFFF);
    ring_expect(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF);
    ring_write(REG_SCRATCH, 32'hA5A5_5A5A, error);
    ring_expect(REG_SCRATCH, 32'hA5A5_5A5A, 32'hFFFF_FFFF);
    ring_write(REG_SCRATCH, 32'h0000_FFFF, error);
    ring_expect(REG_SCRATCH, 32'h0000_FFFF, 32'hFFFF_FFFF);
    ring_write(REG_SLOT_SELECT, 32'hFFFF_FFA3, error);
    ring_expect(REG_SLOT_SELECT, 32'h0000_01A3, 32'hFFFF_FFFF);

    // Unmapped addresses
    ring_read(8'h05, value, error);
    if (!error || value != 32'h0) begin
      mismatch($sformatf("unmapped read: data %h error %b", value, error));
    end
    ring_write(8'h30, 32'h1234_5678, error);
    if (!error) begin
      mismatch("unmapped write answered without the error bit");
    end
    ring_read(8'h30, value, error);
    if (!error || value != 32'h0) begin
      mismatch($sformatf("unmapped read after a write: data %h error %b", value, error));
    end
    $display("ring: registers and unmapped addresses checked at cycle %0d", cycle);

    // Flits of other nodes pass unchanged
    for (int i = 0; i < 6; i++) begin
      ring_send({NODE_ID ^ 6'(i + 1), 1'b0, 1'b0, 1'b0, 7'd0, 8'(i), 8'd0, $urandom});
      ring_send({NODE_ID, 1'b1, 1'b1, 1'b0, 7'd0, 8'(i), 8'd0, $urandom});
    end

    // A second request while one is outstanding passes on
    taken = ring_taken;
    passed = ring_passed;
    responses = ring_responses;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {NODE_ID, 1'b0, 1'b0, 1'b0, 7'd0, REG_ID, 8'd0, 32'h0};
    @(negedge ring_clk);
    ring_in_data = {NODE_ID, 1'b0, 1'b1, 1'b0, 7'd0, REG_SCRATCH, 8'd0, 32'hDEAD_0001};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (60) @(negedge ring_clk);
    if (ring_taken - taken != 1 || ring_passed - passed != 1 || ring_responses - responses != 1) begin
      mismatch($sformatf("busy node: %0d taken, %0d passed, %0d answered; expected one each",
                         ring_taken - taken, ring_passed - passed, ring_responses - responses));
    end
    ring_expect(REG_SCRATCH, 32'h0000_FFFF, 32'hFFFF_FFFF);
    $display("ring: pass-through and busy node checked at cycle %0d", cycle);

    // A counter write, then increments that wrap
    checking = 1'b0;
    packets_out = 0;
    ring_read(REG_SEG_OUT, value, error);
    ring_write(REG_SEG_IN, 32'hFFFF_FFFE, error);
    send_unchecked(3, 9'd17);
    wait_unchecked(3);
    ring_expect(REG_SEG_IN, 32'h0000_0001, 32'hFFFF_FFFF);
    ring_expect(REG_SEG_OUT, value + 32'd3, 32'hFFFF_FFFF);

    // A write while the counter counts
    packets_out = 0;
    fork
      send_unchecked(30, 9'd18);
      begin
        repeat (10) @(negedge clk);
        ring_write(REG_SEG_IN, 32'd1000, error);
      end
    join
    wait_unchecked(30);
    ring_read(REG_SEG_IN, value, error);
    if (value < 32'd1000 || value > 32'd1030) begin
      mismatch($sformatf("SEG_IN %0d after a write of 1000 during 30 segments", value));
    end
    $display("ring: counter writes checked at cycle %0d", cycle);
  endtask

  task automatic check_tap();
    logic [3:0] captured;
    logic [31:0] value;
    logic [31:0] pattern;

    // IDCODE after Test-Logic-Reset
    tap_idle(6, 1'b1);
    tap_idle(2, 1'b0);
    tap_check_idcode("after Test-Logic-Reset");

    // BYPASS for its own code and an unused one
    for (int i = 0; i < 2; i++) begin
      tap_instruction(i == 0 ? IR_BYPASS : 4'b0101);
      pattern = $urandom;
      tap_shift_dr(pattern, 32, value);
      if (value != {pattern[30:0], 1'b0}) begin
        mismatch($sformatf("BYPASS returned %h for %h", value, pattern));
      end
    end
    tap_instruction(IR_IDCODE);
    tap_check_idcode("after loading IDCODE");

    // TEST_CTRL reads back what was written
    tap_test_ctrl(3'b000);
    tap_instruction(IR_TEST_CTRL);
    tap_shift_dr(32'h0, 3, value);
    if (value[2:0] != 3'b000) begin
      mismatch($sformatf("TEST_CTRL captured %b", value[2:0]));
    end
    $display("tap: IDCODE, BYPASS and TEST_CTRL checked at cycle %0d", cycle);
  endtask

  task automatic run_ring_tap_bist();
    logic [14:0] status;
    logic [31:0] value;
    bit tdo;
    random_scan_en = 1'b1;
    run_case("registers", 1'b0);
    check_ring_node();
    check_tap();

    // Test-mode entry, BIST and exit
    ctx_valid = 1'b0;
    enter_test_mode();
    ctx_valid = 1'b1;
    ctx_slot = 9'd5;
    run_bist(status);
    if (!status[1] || !status[14]) begin
      mismatch($sformatf("BIST on good memories: status %h, expected done, pass and key-clear", status));
    end
    check_scan_out_gate();
    core_reset_in_test_mode();
    chains_shifting = 1'b0;
    ctx_valid = 1'b0;
    leave_test_mode();
    ring_expect(REG_ID, REGISTER_ID, 32'hFFFF_FFFF);
    ring_expect(REG_SEG_IN, 32'h0, 32'hFFFF_FFFF);

    // A TAP reset in test mode resets the core
    enter_test_mode();
    check_ctx_blocked = 1'b0;
    #($urandom_range(900) / 100.0);
    tap_trst_n = 1'b0;
    repeat (2) @(posedge tap_tck);
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    tap_step(1'b0, 1'b0, tdo);
    tap_idle(2, 1'b0);
    tap_check_idcode("after a TAP reset in test mode");
    repeat (80) @(negedge clk);
    check_scan_out = 1'b1;
    tap_bist_status(status);
    if (status[14]) begin
      mismatch($sformatf("key-clear flag set after a TAP reset (status %h)", status));
    end
    tap_instruction(IR_TEST_CTRL);
    tap_shift_dr(32'h0, 3, value);
    if (value[2:0] != 3'b000) begin
      mismatch($sformatf("TEST_CTRL %b after a TAP reset", value[2:0]));
    end
    run_case("registers", 1'b0);
  endtask

  // Run: bist_fault
  task automatic run_bist_fault();
    string request;
    string name;
    int colon;
    int macro;
    int address;
    logic [14:0] status;
    string names [10];
    names = '{"rec0", "rec1", "tcp0", "tcp1", "key0", "key1", "ivh0", "ivh1", "buf0", "buf1"};
    if (!$value$plusargs("sram_fault=%s", request)) begin
      mismatch("bist_fault needs +sram_fault=<instance>:<address>");
      return;
    end
    colon = -1;
    for (int i = 0; i < request.len(); i++) begin
      if (request[i] == ":") begin
        colon = i;
      end
    end
    if (colon <= 0) begin
      mismatch({"bad +sram_fault value ", request});
      return;
    end
    name = request.substr(0, colon - 1);
    address = request.substr(colon + 1, request.len() - 1).atoi();
    macro = -1;
    for (int m = 0; m < 10; m++) begin
      for (int i = 0; i + names[m].len() <= name.len(); i++) begin
        if (name.substr(i, i + names[m].len() - 1) == names[m]) begin
          macro = m;
        end
      end
    end
    if (macro < 0) begin
      mismatch({"+sram_fault names no known macro: ", name});
      return;
    end
    $display("bist_fault: expecting macro %0d address %0d", macro, address);
    enter_test_mode();
    run_bist(status);
    if (status[1] || int'(status[5:2]) != macro || int'(status[13:6]) != address) begin
      mismatch($sformatf("BIST status %h: pass %b macro %0d address %0d, expected fail at macro %0d address %0d",
                         status, status[1], status[5:2], status[13:6], macro, address));
    end
    leave_test_mode();
  endtask

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("ready_pct=%d", ready_pct)) begin
      ready_pct = 100;
    end
    if (!$value$plusargs("valid_pct=%d", valid_pct)) begin
      valid_pct = 100;
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    init_bench();
    init_ports();
    $display("test %s: clk period %0.3f ns, out_tready %0d%%, in_tvalid inside segments %0d%%",
             test_name, period_ns, ready_pct, valid_pct);
    reset_all();
    bench_ready = 1'b1;
    check_ready_after_reset("the first resets");
    case (test_name)
      "workload": run_workload();
      "tracking": run_case("tracking", 1'b0);
      "cut_alert": begin
        run_case("cut_alert", 1'b0);
        run_case("slots", 1'b1);
        run_injected_counts();
      end
      "ordering": begin
        run_case("ordering", 1'b0);
        run_behind_install();
        run_split_stall();
        run_install_replay();
        run_malformed_behind_replay();
      end
      "ingress_gaps": begin
        run_case("tracking", 1'b0);
        run_late_headers();
        run_description_sweep();
      end
      "core_release": begin
        check_core_release();
        check_tap_reset_without_tck();
      end
      "resets": run_resets();
      "ring_tap_bist": run_ring_tap_bist();
      "bist_fault": run_bist_fault();
      default: mismatch({"unknown test ", test_name});
    endcase
    repeat (20) @(negedge clk);
    $display("test %s: %0d cycles, %0d mismatches", test_name, cycle, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
