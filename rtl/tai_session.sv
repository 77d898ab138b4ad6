// Session state, bypass and slot flags

module tai_session (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // Record state macros, upper bits spare
  /* verilator lint_off UNUSEDSIGNAL */
  output logic         rec0_ce,
  output logic         rec0_we,
  output logic [7:0]   rec0_addr,
  output logic [127:0] rec0_wdata,
  input  logic [127:0] rec0_rdata,
  output logic         rec1_ce,
  output logic         rec1_we,
  output logic [7:0]   rec1_addr,
  output logic [127:0] rec1_wdata,
  input  logic [127:0] rec1_rdata,

  // TCP state macros
  output logic         tcp0_ce,
  output logic         tcp0_we,
  output logic [7:0]   tcp0_addr,
  output logic [63:0]  tcp0_wdata,
  input  logic [63:0]  tcp0_rdata,
  output logic         tcp1_ce,
  output logic         tcp1_we,
  output logic [7:0]   tcp1_addr,
  output logic [63:0]  tcp1_wdata,
  input  logic [63:0]  tcp1_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // Read request from stage 1
  input  logic         read_req,
  input  logic [8:0]   read_slot,

  // Stage 1 register
  input  logic         s1_valid,
  input  logic         s1_install,
  input  logic         s1_first,
  input  logic         s1_last,
  input  logic [2:0]   s1_tag,
  input  logic [8:0]   s1_slot,
  input  logic [5:0]   s1_beat,
  input  logic [5:0]   s1_bytes,
  input  logic [255:0] s1_data,
  input  logic [31:0]  s1_keep,
  input  logic [31:0]  s1_inst_tcp_seq,
  input  logic [63:0]  s1_inst_rec_seq,

  input  logic         front_run,

  // States completed ahead, for the bypass
  input  logic         ev3_valid,
  input  logic [8:0]   ev3_slot,
  input  logic [31:0]  ev3_tcp_seq,
  input  logic         ev4_valid,
  input  logic [8:0]   ev4_slot,
  input  logic         ev4_live,
  input  logic         ev4_sync,
  input  logic [31:0]  ev4_tcp_seq,
  input  logic [16:0]  ev4_position,
  input  logic [7:0]   ev4_held,
  input  logic [63:0]  ev4_rec_seq,

  // Stage 2 register with the segment's starting state
  output logic         s2_valid,
  output logic         s2_install,
  output logic         s2_first,
  output logic         s2_last,
  output logic [2:0]   s2_tag,
  output logic [7:0]   s2_select_seq,
  output logic [7:0]   s2_select_misc,
  output logic [8:0]   s2_slot,
  output logic [5:0]   s2_beat,
  output logic [5:0]   s2_bytes,
  output logic [255:0] s2_data,
  output logic [31:0]  s2_keep,
  output logic         s2_live,
  output logic         s2_sync,
  output logic [31:0]  s2_tcp_seq,
  output logic [16:0]  s2_position,
  output logic [7:0]   s2_held,
  output logic [63:0]  s2_rec_seq,

  // Write-back of completed states
  input  logic         push_valid,
  input  logic         push_install,
  input  logic [8:0]   push_slot,
  input  logic         push_sync,
  input  logic [31:0]  push_tcp_seq,
  input  logic [16:0]  push_position,
  input  logic [7:0]   push_held,
  input  logic [63:0]  push_rec_seq,
  output logic         write_block,

  // Flag updates from the cut stage
  input  logic         flag_install,
  input  logic         flag_cut,
  input  logic         flag_lost,
  input  logic [8:0]   flag_slot,
  input  logic         flag_verdict,
  input  logic [8:0]   flag_verdict_slot,
  input  logic [7:0]   flag_desc_in,

  // Flag read for the cut stage, shared with the status read
  input  logic         read_flag_request,
  input  logic [7:0]   read_flag_group,
  input  logic [63:0]  read_flag_index,
  output logic         read_flag_pending,
  output logic         read_flag_closed,
  output logic [7:0]   read_flag_desc,

  // Verdicts
  input  logic         vset_valid,
  output logic         vset_ready,
  input  logic [8:0]   vset_slot,
  output logic         verdict_take,

  // Installs
  input  logic         inst_full,
  input  logic [8:0]   inst_slot,
  output logic         inst_clear,
  input  logic [14:0]  busy_valid,
  input  logic [134:0] busy_slot,
  input  logic [4:0]   install_valid,
  input  logic [44:0]  install_slot,

  // Slot status
  input  logic [8:0]   stat_slot,
  output logic [15:0]  stat_flags
);

  // Local copy of the core reset
  // Keep it, or synthesis merges the copies of every unit into one flop.
  logic rst_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_copy <= rst;
  end

  localparam int WB_DEPTH = 4;
  localparam int SLOTS = 512;
  localparam int GROUP_SLOTS = 64;

  // Write-back buffer
  logic [8:0]   wb_slot [WB_DEPTH];
  logic         wb_sync [WB_DEPTH];
  logic [31:0]  wb_tcp_seq [WB_DEPTH];
  logic [16:0]  wb_position [WB_DEPTH];
  logic [7:0]   wb_held [WB_DEPTH];
  logic [63:0]  wb_rec_seq [WB_DEPTH];
  logic [WB_DEPTH-1:0] wb_gclk;
  logic [1:0]   wb_head;
  logic [1:0]   wb_tail;
  logic [WB_DEPTH-1:0] wb_fill;
  logic         wb_write;
  logic         wb_half;

  // Write when the head's macros are not read this cycle
  assign wb_half = wb_slot[wb_head][8];
  assign wb_write = wb_fill[0] && !(read_req && read_slot[8] == wb_half);
  assign write_block = wb_fill[WB_DEPTH-2];

  for (genvar e = 0; e < WB_DEPTH; e++) begin : g_wb
    logic [8:0]   slot_q;
    logic         sync_q;
    logic [31:0]  tcp_seq_q;
    logic [16:0]  position_q;
    logic [7:0]   held_q;
    logic [63:0]  rec_seq_q;

    tai_clock_gate u_gate (
      .clk     (clk),
      .en      (push_valid && wb_tail == 2'(e)),
      .test_en (test_en),
      .gclk    (wb_gclk[e])
    );

    always_ff @(posedge wb_gclk[e]) begin
      slot_q <= push_slot;
      sync_q <= push_sync;
      tcp_seq_q <= push_tcp_seq;
      position_q <= push_position;
      held_q <= push_held;
      rec_seq_q <= push_rec_seq;
    end

    assign wb_slot[e] = slot_q;
    assign wb_sync[e] = sync_q;
    assign wb_tcp_seq[e] = tcp_seq_q;
    assign wb_position[e] = position_q;
    assign wb_held[e] = held_q;
    assign wb_rec_seq[e] = rec_seq_q;
  end

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      wb_head <= 2'd0;
      wb_tail <= 2'd0;
      wb_fill <= '0;
    end else begin
      if (push_valid) begin
        wb_tail <= wb_tail + 2'd1;
      end
      if (wb_write) begin
        wb_head <= wb_head + 2'd1;
      end
      // Keep the fill level as a thermometer code
      if (push_valid && !wb_write) begin
        wb_fill <= {wb_fill[WB_DEPTH-2:0], 1'b1};
      end else if (!push_valid && wb_write) begin
        wb_fill <= {1'b0, wb_fill[WB_DEPTH-1:1]};
      end
    end
  end

  // Macro ports, a read and a write can go to different halves in one cycle
  logic         read_half0;
  logic         read_half1;
  logic [7:0]   half0_addr;
  logic [7:0]   half1_addr;
  logic [127:0] rec_word;
  logic [63:0]  tcp_word;

  assign read_half0 = read_req & ~read_slot[8];
  assign read_half1 = read_req & read_slot[8];
  assign half0_addr = read_half0 ? read_slot[7:0] : wb_slot[wb_head][7:0];
  assign half1_addr = read_half1 ? read_slot[7:0] : wb_slot[wb_head][7:0];
  assign rec_word = {39'd0, wb_rec_seq[wb_head], wb_held[wb_head], wb_position[wb_head]};
  assign tcp_word = {31'd0, wb_sync[wb_head], wb_tcp_seq[wb_head]};

  assign rec0_ce = read_half0 | (wb_write & ~wb_half);
  assign rec0_we = ~read_half0;
  assign rec0_addr = half0_addr;
  assign rec0_wdata = rec_word;
  assign rec1_ce = read_half1 | (wb_write & wb_half);
  assign rec1_we = ~read_half1;
  assign rec1_addr = half1_addr;
  assign rec1_wdata = rec_word;
  assign tcp0_ce = rec0_ce;
  assign tcp0_we = rec0_we;
  assign tcp0_addr = half0_addr;
  assign tcp0_wdata = tcp_word;
  assign tcp1_ce = rec1_ce;
  assign tcp1_we = rec1_we;
  assign tcp1_addr = half1_addr;
  assign tcp1_wdata = tcp_word;

  // Slot flags, one set per slot
  logic [SLOTS-1:0] flag_live;
  logic [SLOTS-1:0] flag_pending;
  logic [SLOTS-1:0] flag_closed;
  logic [SLOTS-1:0] flag_sync;
  logic [7:0]       flag_desc [SLOTS];

  assign verdict_take = vset_valid & vset_ready;

  // Flag groups of 64 slots, each reset from its own copy of the core reset
  for (genvar g = 0; g < SLOTS / GROUP_SLOTS; g++) begin : g_flag_group
    logic                   rst_copy_group;
    logic [GROUP_SLOTS-1:0] live_q;
    logic [GROUP_SLOTS-1:0] pending_q;
    logic [GROUP_SLOTS-1:0] closed_q;
    logic [GROUP_SLOTS-1:0] sync_q;

    (* keep *)
    always_ff @(posedge clk) begin
      rst_copy_group <= rst;
    end

    always_ff @(posedge clk) begin
      if (rst_copy_group) begin
        live_q <= '0;
        pending_q <= '0;
        closed_q <= '0;
        sync_q <= '0;
      end else begin
        for (int i = 0; i < GROUP_SLOTS; i++) begin
          // Set valid with the installed state's write-back, because a segment
          // that reads the state after it must also see the slot valid
          if (push_valid && push_install && push_slot == 9'(g * GROUP_SLOTS + i)) begin
            live_q[i] <= 1'b1;
          end
          if (flag_install && flag_slot == 9'(g * GROUP_SLOTS + i)) begin
            pending_q[i] <= 1'b0;
            closed_q[i] <= 1'b0;
          end else if (flag_cut && flag_slot == 9'(g * GROUP_SLOTS + i)) begin
            pending_q[i] <= 1'b0;
            closed_q[i] <= 1'b1;
          end else if (flag_verdict && flag_verdict_slot == 9'(g * GROUP_SLOTS + i) && !pending_q[i] && !closed_q[i]) begin
            pending_q[i] <= 1'b1;
          end
          if (flag_install && flag_slot == 9'(g * GROUP_SLOTS + i)) begin
            sync_q[i] <= 1'b1;
          end else if (flag_lost && flag_slot == 9'(g * GROUP_SLOTS + i)) begin
            sync_q[i] <= 1'b0;
          end
        end
      end
    end

    assign flag_live[g * GROUP_SLOTS +: GROUP_SLOTS] = live_q;
    assign flag_pending[g * GROUP_SLOTS +: GROUP_SLOTS] = pending_q;
    assign flag_closed[g * GROUP_SLOTS +: GROUP_SLOTS] = closed_q;
    assign flag_sync[g * GROUP_SLOTS +: GROUP_SLOTS] = sync_q;
  end

  // The description is written with the pending flag, through a clock gate per slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_desc
    logic desc_write;
    logic desc_gclk;

    assign desc_write = flag_verdict && flag_verdict_slot == 9'(s) && !flag_pending[s] && !flag_closed[s];

    tai_clock_gate u_gate (
      .clk     (clk),
      .en      (desc_write),
      .test_en (test_en),
      .gclk    (desc_gclk)
    );

    logic [7:0] desc_q;

    always_ff @(posedge desc_gclk) begin
      desc_q <= flag_desc_in;
    end

    assign flag_desc[s] = desc_q;
  end

  // One read port, the cut stage first and the status register in its free cycles
  // The cut stage's slot comes as registered one-hot group and index lines,
  // because the bits of a binary slot would each select half the array.
  logic [7:0]  read_group;
  logic [63:0] read_index;
  logic [11:0] flag_read_word;

  assign read_group = read_flag_request ? read_flag_group : 8'd1 << stat_slot[8:6];
  assign read_index = read_flag_request ? read_flag_index : 64'd1 << stat_slot[5:0];

  always_comb begin
    flag_read_word = '0;
    for (int g = 0; g < SLOTS / GROUP_SLOTS; g++) begin
      logic [11:0] group_word;
      group_word = '0;
      for (int i = 0; i < GROUP_SLOTS; i++) begin
        if (read_index[i]) begin
          group_word = group_word | {flag_desc[g * GROUP_SLOTS + i], flag_sync[g * GROUP_SLOTS + i],
                                     flag_closed[g * GROUP_SLOTS + i], flag_pending[g * GROUP_SLOTS + i],
                                     flag_live[g * GROUP_SLOTS + i]};
        end
      end
      if (read_group[g]) begin
        flag_read_word = flag_read_word | group_word;
      end
    end
  end

  assign read_flag_pending = flag_read_word[1];
  assign read_flag_closed = flag_read_word[2];
  assign read_flag_desc = flag_read_word[11:4];

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      stat_flags <= 16'd0;
    end else if (!read_flag_request) begin
      stat_flags <= {flag_read_word[11:4], 4'd0, flag_read_word[3:0]};
    end
  end

  // Note a verdict that reached the port register before the waiting install
  // An install loaded behind such a verdict must not overtake it, or the older
  // verdict would land on the new session.
  logic verdict_ahead;

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      verdict_ahead <= 1'b0;
    end else if (vset_valid && vset_ready) begin
      verdict_ahead <= 1'b0;
    end else if (vset_valid && !inst_full) begin
      verdict_ahead <= 1'b1;
    end
  end

  // Hold an install back while its slot is in flight, held or has an older verdict
  always_comb begin
    inst_clear = !(vset_valid && verdict_ahead && vset_slot == inst_slot);
    for (int i = 0; i < 15; i++) begin
      if (busy_valid[i] && busy_slot[9*i +: 9] == inst_slot) begin
        inst_clear = 1'b0;
      end
    end
  end

  // Hold a newer verdict back while an install of its slot is ahead of the flags
  always_comb begin
    vset_ready = !rst_copy && !(inst_full && !verdict_ahead && inst_slot == vset_slot);
    for (int i = 0; i < 5; i++) begin
      if (install_valid[i] && install_slot[9*i +: 9] == vset_slot) begin
        vset_ready = 1'b0;
      end
    end
  end

  // Merge the read word with newer states
  logic         read_pending;
  logic [8:0]   read_slot_q;
  logic         base_sync;
  logic [31:0]  base_tcp_seq;
  logic [16:0]  base_position;
  logic [7:0]   base_held;
  logic [63:0]  base_rec_seq;
  logic [88:0]  read_rec_word;
  logic [32:0]  read_tcp_word;

  logic [7:0]   read_group_q;
  logic [63:0]  read_index_q;
  logic         read_live;

  // Keep the read slot also as one-hot group and index lines for the valid flag
  always_ff @(posedge clk) begin
    if (rst_copy) begin
      read_pending <= 1'b0;
      read_slot_q <= 9'd0;
      read_group_q <= 8'd1;
      read_index_q <= 64'd1;
    end else begin
      read_pending <= read_req;
      if (read_req) begin
        read_slot_q <= read_slot;
        read_group_q <= 8'd1 << read_slot[8:6];
        read_index_q <= 64'd1 << read_slot[5:0];
      end
    end
  end

  always_comb begin
    read_live = 1'b0;
    for (int g = 0; g < SLOTS / GROUP_SLOTS; g++) begin
      if (read_group_q[g] && |(read_index_q & flag_live[g * GROUP_SLOTS +: GROUP_SLOTS])) begin
        read_live = 1'b1;
      end
    end
  end

  assign read_rec_word = read_slot_q[8] ? rec1_rdata[88:0] : rec0_rdata[88:0];
  assign read_tcp_word = read_slot_q[8] ? tcp1_rdata[32:0] : tcp0_rdata[32:0];

  // The youngest waiting entry of the slot wins. The entries are compared in
  // place and ranked by age, so the head pointer selects no data.
  logic [WB_DEPTH-1:0] wb_match;
  logic [WB_DEPTH-1:0] wb_win;

  always_comb begin
    for (int e = 0; e < WB_DEPTH; e++) begin
      wb_match[e] = wb_fill[2'(2'(e) - wb_head)] && wb_slot[e] == read_slot_q;
    end
    for (int e = 0; e < WB_DEPTH; e++) begin
      wb_win[e] = wb_match[e];
      for (int f = 0; f < WB_DEPTH; f++) begin
        if (wb_match[f] && 2'(2'(f) - wb_head) > 2'(2'(e) - wb_head)) begin
          wb_win[e] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    base_sync = read_tcp_word[32];
    base_tcp_seq = read_tcp_word[31:0];
    base_position = read_rec_word[16:0];
    base_held = read_rec_word[24:17];
    base_rec_seq = read_rec_word[88:25];
    for (int e = 0; e < WB_DEPTH; e++) begin
      if (wb_win[e]) begin
        base_sync = wb_sync[e];
        base_tcp_seq = wb_tcp_seq[e];
        base_position = wb_position[e];
        base_held = wb_held[e];
        base_rec_seq = wb_rec_seq[e];
      end
    end
  end

  // Lane of the first beat waiting in stage 1
  logic         lane1_live;
  logic         lane1_sync;
  logic [31:0]  lane1_tcp_seq;
  logic [16:0]  lane1_position;
  logic [7:0]   lane1_held;
  logic [63:0]  lane1_rec_seq;
  logic         now1_live;
  logic         now1_sync;
  logic [31:0]  now1_tcp_seq;
  logic [16:0]  now1_position;
  logic [7:0]   now1_held;
  logic [63:0]  now1_rec_seq;
  logic         hit1_record;
  logic         hit1_tcp;

  assign hit1_record = ev4_valid && ev4_slot == s1_slot;
  assign hit1_tcp = ev3_valid && ev3_slot == s1_slot;

  always_comb begin
    if (read_pending) begin
      now1_live = read_live;
      now1_sync = base_sync;
      now1_tcp_seq = base_tcp_seq;
      now1_position = base_position;
      now1_held = base_held;
      now1_rec_seq = base_rec_seq;
    end else begin
      now1_live = lane1_live;
      now1_sync = lane1_sync;
      now1_tcp_seq = lane1_tcp_seq;
      now1_position = lane1_position;
      now1_held = lane1_held;
      now1_rec_seq = lane1_rec_seq;
    end
    if (hit1_record) begin
      now1_live = ev4_live;
      now1_sync = ev4_sync;
      now1_tcp_seq = ev4_tcp_seq;
      now1_position = ev4_position;
      now1_held = ev4_held;
      now1_rec_seq = ev4_rec_seq;
    end
    if (hit1_tcp) begin
      now1_tcp_seq = ev3_tcp_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && s1_first && !s1_install) begin
      lane1_live <= now1_live;
      lane1_sync <= now1_sync;
      lane1_tcp_seq <= now1_tcp_seq;
      lane1_position <= now1_position;
      lane1_held <= now1_held;
      lane1_rec_seq <= now1_rec_seq;
    end
  end

  // Stage 2 register
  logic s2_gclk;
  logic hit2_record;
  logic hit2_tcp;
  logic lane2_snoop;

  assign hit2_record = ev4_valid && ev4_slot == s2_slot;
  assign hit2_tcp = ev3_valid && ev3_slot == s2_slot;
  assign lane2_snoop = s2_valid && s2_first && !s2_install;

  tai_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (front_run & s1_valid),
    .test_en (test_en),
    .gclk    (s2_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      s2_valid <= 1'b0;
    end else if (front_run) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge s2_gclk) begin
    s2_install <= s1_install;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_tag <= s1_tag;
    s2_slot <= s1_slot;
    s2_beat <= s1_beat;
    s2_bytes <= s1_bytes;
    s2_data <= s1_data;
    s2_keep <= s1_keep;
  end

  // One-hot copies of the stage 2 tag for the header table's TCP read port,
  // one for the sequence numbers and one for the other fields. Keep them, or
  // synthesis merges the copies.
  (* keep *)
  always_ff @(posedge s2_gclk) begin
    s2_select_seq <= 8'd1 << s1_tag;
    s2_select_misc <= 8'd1 << s1_tag;
  end

  // Keep the stage 2 lane current
  always_ff @(posedge clk) begin
    if (front_run) begin
      if (s1_install) begin
        s2_live <= 1'b1;
        s2_sync <= 1'b1;
        s2_tcp_seq <= s1_inst_tcp_seq;
        s2_position <= 17'd4;
        s2_held <= 8'd0;
        s2_rec_seq <= s1_inst_rec_seq;
      end else begin
        s2_live <= now1_live;
        s2_sync <= now1_sync;
        s2_tcp_seq <= now1_tcp_seq;
        s2_position <= now1_position;
        s2_held <= now1_held;
        s2_rec_seq <= now1_rec_seq;
      end
    end else if (lane2_snoop) begin
      if (hit2_record) begin
        s2_live <= ev4_live;
        s2_sync <= ev4_sync;
        s2_tcp_seq <= ev4_tcp_seq;
        s2_position <= ev4_position;
        s2_held <= ev4_held;
        s2_rec_seq <= ev4_rec_seq;
      end
      if (hit2_tcp) begin
        s2_tcp_seq <= ev3_tcp_seq;
      end
    end
  end

endmodule
