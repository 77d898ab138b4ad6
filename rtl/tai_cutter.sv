// Cut, drop and diversion

module tai_cutter (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // Stage 4 register
  input  logic         s4_valid,
  input  logic         s4_install,
  input  logic         s4_first,
  input  logic         s4_last,
  input  logic [2:0]   s4_tag,
  input  logic [8:0]   s4_slot,
  input  logic [5:0]   s4_beat,
  input  logic [255:0] s4_data,
  input  logic [31:0]  s4_keep,
  input  logic         s4_cut,
  input  logic [4:0]   s4_cut_position,
  input  logic         s4_load,
  input  logic         again,
  output logic         s4_taken,
  output logic         cut_full,

  // Segment view of the tracker
  input  logic         segment_live,
  input  logic         segment_sync,
  input  logic         segment_lost,
  input  logic [31:0]  segment_tcp_start,
  input  logic [63:0]  segment_rec_start,
  input  logic         segment_held_start,

  // Header table
  output logic [2:0]   table_tag,
  input  logic         table_complete,
  input  logic         table_malformed,
  input  logic [31:0]  table_seq,
  input  logic [6:0]   table_header_length,

  // Slot flags
  input  logic         s3_valid,
  input  logic         s3_first,
  input  logic [8:0]   s3_slot,
  output logic         read_flag_request,
  input  logic         read_flag_pending,
  input  logic         read_flag_closed,
  input  logic [7:0]   read_flag_desc,
  input  logic         verdict_take,
  input  logic [8:0]   verdict_slot,
  input  logic [7:0]   verdict_desc,
  output logic         flag_install,
  output logic         flag_cut,
  output logic         flag_lost,
  output logic [8:0]   flag_slot,
  output logic         flag_verdict,
  output logic [8:0]   flag_verdict_slot,
  output logic [7:0]   flag_desc,

  // Through stream
  output logic         thr_valid,
  input  logic         thr_ready,
  output logic [255:0] thr_data,
  output logic [31:0]  thr_keep,
  output logic         thr_last,
  output logic [8:0]   thr_slot,

  // Diverted stream
  input  logic         div_free,
  output logic         div_valid,
  output logic         div_first,
  output logic         div_last,
  output logic [255:0] div_data,
  output logic [31:0]  div_keep,
  output logic [8:0]   div_slot,
  output logic [63:0]  div_seq,
  output logic [7:0]   div_desc,
  output logic         div_alert,
  output logic [31:0]  div_tcp_seq,
  output logic [6:0]   div_hdr_len,
  output logic         div_cut,
  output logic [10:0]  div_kept,
  output logic [15:0]  div_kept_sum,

  // Slots held by the inject buffers
  input  logic [1:0]      hold_valid,
  input  logic [1:0][8:0] hold_slot,

  // Slots past the cut stage, for the install check
  output logic [4:0]   busy_valid,
  output logic [44:0]  busy_slot,
  output logic         skid_install,

  output logic         ev_dropped,
  output logic         ev_cut,
  output logic         ev_oos
);

  // Local copy of the core reset
  // Keep it, or synthesis merges the copies of every unit into one flop.
  logic rst_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_copy <= rst;
  end

  localparam logic [1:0] PASS = 2'd0;
  localparam logic [1:0] DROP = 2'd1;
  localparam logic [1:0] DIVERT = 2'd2;

  // The flag array is written from these registers, a cycle after the events.
  // A flag set read from the array has them applied, so it is current.
  logic       written_install;
  logic       written_cut;
  logic       written_lost;
  logic [8:0] written_slot;
  logic       written_verdict;
  logic [8:0] written_verdict_slot;
  logic [7:0] written_desc;
  logic       event_install;
  logic       event_cut;
  logic       event_lost;

  function automatic logic [9:0] flags_now(input logic [9:0] flags, input logic [8:0] slot, input logic install,
                                           input logic cut, input logic [8:0] write_slot, input logic verdict,
                                           input logic [8:0] mark_slot, input logic [7:0] mark_desc);
    logic       pending;
    logic       closed;
    logic [7:0] value;
    {pending, closed, value} = flags;
    if (install && write_slot == slot) begin
      pending = 1'b0;
      closed = 1'b0;
    end
    if (cut && write_slot == slot) begin
      pending = 1'b0;
      closed = 1'b1;
    end
    if (verdict && mark_slot == slot && !pending && !closed) begin
      pending = 1'b1;
      value = mark_desc;
    end
    return {pending, closed, value};
  endfunction

  assign flag_install = written_install;
  assign flag_cut = written_cut;
  assign flag_lost = written_lost;
  assign flag_slot = written_slot;
  assign flag_verdict = written_verdict;
  assign flag_verdict_slot = written_verdict_slot;
  assign flag_desc = written_desc;

  // Read a first beat's flags in stage 3 and keep them current
  logic [9:0] flags3_now;
  logic [9:0] flags4;
  logic [9:0] flags4_now;

  assign read_flag_request = s3_valid & s3_first;
  assign flags3_now = flags_now({read_flag_pending, read_flag_closed, read_flag_desc}, s3_slot, written_install,
                                written_cut, written_slot, written_verdict, written_verdict_slot, written_desc);
  assign flags4_now = flags_now(flags4, s4_slot, written_install, written_cut, written_slot, written_verdict,
                                written_verdict_slot, written_desc);

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      flags4 <= 10'd0;
    end else if (s4_load && s3_first) begin
      flags4 <= flags3_now;
    end else begin
      flags4 <= flags4_now;
    end
  end

  // Next record number for a segment that starts inside a held header
  // The increment works on the tracker's register, ahead of the skid select,
  // and the held-header bit only picks the result.
  logic [63:0] segment_rec_next;
  logic [63:0] rec_carry;

  always_comb begin
    rec_carry = {segment_rec_start[62:0], 1'b1};
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 63; i >= span; i--) begin
        rec_carry[i] = rec_carry[i] & rec_carry[i-span];
      end
    end
  end

  assign segment_rec_next = segment_rec_start ^ rec_carry;

  // Skid entry for a stage 4 beat the cut stage could not take
  // The tracker learns of a stall one cycle late, so the beat it moves into
  // stage 4 in a stall cycle pushes the waiting one here.
  logic         skid4_valid;
  logic         skid4_load;
  logic         skid4_gclk;
  logic         skid4_install;
  logic         skid4_first;
  logic         skid4_last;
  logic [2:0]   skid4_tag;
  logic [8:0]   skid4_slot;
  logic [5:0]   skid4_beat;
  logic [255:0] skid4_data;
  logic [31:0]  skid4_keep;
  logic         skid4_cut;
  logic [4:0]   skid4_cut_position;
  logic         skid4_live;
  logic         skid4_sync;
  logic         skid4_lost;
  logic [31:0]  skid4_tcp_start;
  logic [63:0]  skid4_rec_start;
  logic [63:0]  skid4_rec_next;
  logic         skid4_held_start;
  logic [9:0]   skid4_flags;
  logic [9:0]   skid4_flags_now;
  logic         move;

  assign skid4_load = s4_load & s4_valid & ~s4_taken;
  assign cut_full = skid4_valid;
  assign skid_install = skid4_valid & skid4_install;
  assign skid4_flags_now = flags_now(skid4_flags, skid4_slot, written_install, written_cut, written_slot,
                                     written_verdict, written_verdict_slot, written_desc);

  tai_clock_gate u_skid4_gate (
    .clk     (clk),
    .en      (skid4_load),
    .test_en (test_en),
    .gclk    (skid4_gclk)
  );

  always_ff @(posedge skid4_gclk) begin
    skid4_install <= s4_install;
    skid4_first <= s4_first;
    skid4_last <= s4_last;
    skid4_tag <= s4_tag;
    skid4_slot <= s4_slot;
    skid4_beat <= s4_beat;
    skid4_data <= s4_data;
    skid4_keep <= s4_keep;
    skid4_cut <= s4_cut;
    skid4_cut_position <= s4_cut_position;
    skid4_live <= segment_live;
    skid4_sync <= segment_sync;
    skid4_lost <= segment_lost;
    skid4_tcp_start <= segment_tcp_start;
    skid4_rec_start <= segment_rec_start;
    skid4_rec_next <= segment_rec_next;
    skid4_held_start <= segment_held_start;
  end

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      skid4_valid <= 1'b0;
      skid4_flags <= 10'd0;
    end else begin
      if (skid4_load) begin
        skid4_valid <= 1'b1;
        skid4_flags <= flags4_now;
      end else begin
        if (move && skid4_valid) begin
          skid4_valid <= 1'b0;
        end
        skid4_flags <= skid4_flags_now;
      end
    end
  end

  // The cut stage takes the skid entry first
  logic         c_valid;
  logic         c_install;
  logic         c_first;
  logic         c_last;
  logic [2:0]   c_tag;
  logic [8:0]   c_slot;
  logic [5:0]   c_beat;
  logic [255:0] c_data;
  logic [31:0]  c_keep;
  logic         c_cut;
  logic [4:0]   c_cut_position;
  logic         c_live;
  logic         c_sync;
  logic         c_lost;
  logic [31:0]  c_tcp_start;
  logic [63:0]  c_rec_start;
  logic         c_held_start;
  logic [63:0]  c_rec_next;
  logic         pending_now;
  logic         closed_now;
  logic [7:0]   desc_now;

  // Copies of the skid valid bit for the wide selects
  // The data is selected in lanes of 32 bits, each lane from its own copy,
  // because one flop cannot drive 400 multiplexers and the checksum behind
  // them in one cycle. The copies must match skid4_valid in every cycle.
  logic       skid4_valid_next;
  logic       skid4_wide_valid;

  assign skid4_valid_next = skid4_load | (skid4_valid & ~move);

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst_copy) begin
      skid4_wide_valid <= 1'b0;
    end else begin
      skid4_wide_valid <= skid4_valid_next;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_skid4_lane
    logic lane_valid;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst_copy) begin
        lane_valid <= 1'b0;
      end else begin
        lane_valid <= skid4_valid_next;
      end
    end

    assign c_data[32*lane +: 32] = lane_valid ? skid4_data[32*lane +: 32] : s4_data[32*lane +: 32];
  end

  assign c_valid = skid4_valid | (s4_valid & ~again);
  assign c_install = skid4_valid ? skid4_install : s4_install;
  assign c_first = skid4_valid ? skid4_first : s4_first;
  assign c_last = skid4_valid ? skid4_last : s4_last;
  assign c_tag = skid4_valid ? skid4_tag : s4_tag;
  assign c_slot = skid4_valid ? skid4_slot : s4_slot;
  assign c_beat = skid4_valid ? skid4_beat : s4_beat;
  assign c_keep = skid4_wide_valid ? skid4_keep : s4_keep;
  assign c_cut = skid4_valid ? skid4_cut : s4_cut;
  assign c_cut_position = skid4_valid ? skid4_cut_position : s4_cut_position;
  assign c_live = skid4_valid ? skid4_live : segment_live;
  assign c_sync = skid4_valid ? skid4_sync : segment_sync;
  assign c_lost = skid4_valid ? skid4_lost : segment_lost;
  assign c_tcp_start = skid4_wide_valid ? skid4_tcp_start : segment_tcp_start;
  assign c_rec_start = skid4_wide_valid ? skid4_rec_start : segment_rec_start;
  assign c_rec_next = skid4_wide_valid ? skid4_rec_next : segment_rec_next;
  assign c_held_start = skid4_valid ? skid4_held_start : segment_held_start;
  assign {pending_now, closed_now, desc_now} = skid4_valid ? skid4_flags_now : flags4_now;

  assign table_tag = c_tag;

  // Register the flag events
  always_ff @(posedge clk) begin
    if (rst_copy) begin
      written_install <= 1'b0;
      written_cut <= 1'b0;
      written_lost <= 1'b0;
      written_slot <= 9'd0;
      written_verdict <= 1'b0;
      written_verdict_slot <= 9'd0;
      written_desc <= 8'd0;
    end else begin
      written_install <= event_install;
      written_cut <= event_cut;
      written_lost <= event_lost;
      written_slot <= c_slot;
      written_verdict <= verdict_take;
      written_verdict_slot <= verdict_slot;
      written_desc <= verdict_desc;
    end
  end

  // Output buffer state, needed by the stall decision
  logic main_valid;
  logic main_divert;
  logic main_first;
  logic skid_valid;
  logic skid_divert;
  logic skid_first;
  logic recent_divert;
  logic [8:0] recent_slot;
  logic s5_valid;
  logic s5_divert;
  logic s5_first;

  // Decide on the first beat of a segment
  logic       segment_start;
  logic       divert_open;
  logic       start_stall;
  logic [1:0] start_mode;
  logic       slot_diverted;

  // Hold a segment for one cycle right behind an install of its slot. The
  // skid entry can close the gap ingress leaves, and a verdict released by the
  // install must be written before the segment takes its flags.
  logic       install_behind;

  assign install_behind = written_install & (written_slot == c_slot);
  assign segment_start = c_valid & c_first & ~c_install;
  assign divert_open = div_free & ~(s5_valid & s5_divert & s5_first) & ~(main_valid & main_divert & main_first) &
                       ~(skid_valid & skid_divert & skid_first) & ~recent_divert;
  assign start_stall = segment_start &
                       (install_behind |
                        (~closed_now & pending_now & (~table_complete | (~table_malformed & ~divert_open) |
                                                      (table_malformed & slot_diverted))));

  always_comb begin
    if (closed_now) begin
      start_mode = DROP;
    end else if (pending_now && !table_malformed) begin
      start_mode = DIVERT;
    end else begin
      start_mode = PASS;
    end
  end

  // Stage control
  logic out_hold;

  assign out_hold = skid_valid;
  assign move = c_valid & ~out_hold & ~start_stall;
  assign s4_taken = move & ~skid4_valid;

  // Segment decisions in stage 5
  logic [1:0]  seg_mode;
  logic        seg_untracked;
  logic        seg_found;
  logic [10:0] seg_cut_at;
  logic [6:0]  seg_header_length;
  logic [1:0]  mode;
  logic        untracked;
  logic        found;
  logic [10:0] cut_at;
  logic [6:0]  header_length;
  logic        found_here;

  assign mode = c_first ? start_mode : seg_mode;
  assign untracked = c_first ? ~(c_live & c_sync) : seg_untracked;
  assign header_length = c_first ? table_header_length : seg_header_length;
  assign found_here = c_cut & ~found & ~untracked;
  assign found = c_first ? 1'b0 : seg_found;
  assign cut_at = found ? seg_cut_at : {c_beat, c_cut_position};

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      seg_mode <= PASS;
      seg_untracked <= 1'b0;
      seg_found <= 1'b0;
      seg_cut_at <= 11'd0;
      seg_header_length <= 7'd0;
    end else if (move && !c_install) begin
      seg_mode <= mode;
      seg_untracked <= untracked;
      seg_found <= found | found_here;
      seg_cut_at <= cut_at;
      seg_header_length <= header_length;
    end
  end

  // Mask the kept payload bytes of this beat
  // The payload starts in beat 1 to 3, so a first beat keeps nothing and the
  // bounds come from the segment registers. A cut point found in this beat is
  // its own byte index, so the bounds need no subtraction.
  logic [5:0]  keep_low;
  logic [5:0]  keep_high;
  logic [31:0] kept_mask;
  logic [15:0] words [16];

  always_comb begin
    if (c_beat > {4'd0, seg_header_length[6:5]}) begin
      keep_low = 6'd0;
    end else if (c_beat == {4'd0, seg_header_length[6:5]}) begin
      keep_low = {1'b0, seg_header_length[4:0]};
    end else begin
      keep_low = 6'd32;
    end
    if (c_first || seg_untracked || seg_found) begin
      keep_high = 6'd0;
    end else if (found_here) begin
      keep_high = {1'b0, c_cut_position};
    end else begin
      keep_high = 6'd32;
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      kept_mask[i] = 6'(i) >= keep_low && 6'(i) < keep_high && c_keep[i];
    end
    for (int w = 0; w < 16; w++) begin
      words[w] = {c_data[16*w +: 8] & {8{kept_mask[2*w]}}, c_data[16*w+8 +: 8] & {8{kept_mask[2*w+1]}}};
    end
  end

  // Reduce the 16 words to four, with the carry wrapped around
  function automatic logic [31:0] wrap_add3(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {sum, carry[14:0], carry[15]};
  endfunction

  logic [15:0] level1 [11];
  logic [15:0] level2 [8];
  logic [15:0] level3 [6];
  logic [15:0] level4 [4];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      {level1[2*i], level1[2*i+1]} = wrap_add3(words[3*i], words[3*i+1], words[3*i+2]);
    end
    level1[10] = words[15];
    for (int i = 0; i < 3; i++) begin
      {level2[2*i], level2[2*i+1]} = wrap_add3(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int i = 0; i < 2; i++) begin
      {level3[2*i], level3[2*i+1]} = wrap_add3(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      {level4[2*i], level4[2*i+1]} = wrap_add3(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end
  end

  // Flag writes and events
  logic dropped;
  logic diverted;
  logic cut_made;

  assign dropped = mode == DROP;
  assign diverted = mode == DIVERT;
  assign cut_made = diverted & c_last & (found | found_here | untracked | c_lost);

  assign event_install = move & c_install;
  assign event_cut = move & ~c_install & cut_made;
  assign event_lost = move & ~c_install & c_last & ~dropped & c_lost;

  // Count from the registered events, a cycle late, so the counters hang on no decision
  logic dropped_event;

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      dropped_event <= 1'b0;
    end else begin
      dropped_event <= move & segment_start & dropped;
    end
  end

  assign ev_dropped = dropped_event;
  assign ev_cut = written_cut;
  assign ev_oos = written_lost;

  // Stage 5 register
  logic         s5_gclk;
  logic         s5_load;
  logic         s5_last;
  logic [8:0]   s5_slot;
  logic [255:0] s5_data;
  logic [31:0]  s5_keep;
  logic [63:0]  s5_seq;
  logic         s5_live_sync;
  logic [31:0]  s5_tcp_start;
  logic [7:0]   s5_desc;
  logic [31:0]  s5_tcp_seq;
  logic [6:0]   s5_header_length;
  logic         s5_cut;
  logic [10:0]  s5_kept;
  logic         s5_zero;
  logic [15:0]  s5_part [4];

  assign s5_load = move & ~c_install & ~dropped;

  tai_clock_gate u_s5_gate (
    .clk     (clk),
    .en      (s5_load),
    .test_en (test_en),
    .gclk    (s5_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      s5_valid <= 1'b0;
    end else if (!out_hold) begin
      s5_valid <= s5_load;
    end
  end

  always_ff @(posedge s5_gclk) begin
    s5_divert <= diverted;
    s5_first <= c_first;
    s5_last <= c_last;
    s5_slot <= c_slot;
    s5_data <= c_data;
    s5_keep <= c_keep;
    s5_seq <= c_held_start ? c_rec_next : c_rec_start;
    s5_desc <= desc_now;
    s5_live_sync <= c_live & c_sync;
    s5_tcp_start <= c_tcp_start;
    s5_tcp_seq <= table_seq;
    s5_header_length <= header_length;
    s5_cut <= cut_made;
    s5_zero <= untracked | c_lost;
    s5_kept <= (found | found_here) & ~untracked & ~c_lost ? cut_at - {4'd0, header_length} : 11'd0;
    for (int i = 0; i < 4; i++) begin
      s5_part[i] <= level4[i];
    end
  end

  // Accumulate the kept sum of the diverted segment
  logic [15:0] sum_a;
  logic [15:0] sum_b;
  logic [15:0] total_a;
  logic [15:0] total_b;
  logic [15:0] step_a [4];
  logic [15:0] step_b [2];
  logic        sum_clear;

  assign sum_clear = s5_first;

  always_comb begin
    {step_a[0], step_a[1]} = wrap_add3(sum_clear ? 16'd0 : sum_a, sum_clear ? 16'd0 : sum_b, s5_part[0]);
    {step_a[2], step_a[3]} = wrap_add3(s5_part[1], s5_part[2], s5_part[3]);
    {step_b[0], step_b[1]} = wrap_add3(step_a[0], step_a[1], step_a[2]);
    {total_a, total_b} = wrap_add3(step_b[0], step_b[1], step_a[3]);
  end

  // Fold the two sum words with the end-around carry, in one prefix network
  logic [15:0] kept_sum;

  always_comb begin
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] half_sum;
    logic        wrap;
    half_sum = total_a ^ total_b;
    generate_bits = total_a & total_b;
    propagate_bits = half_sum;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 15; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    wrap = generate_bits[15];
    kept_sum = half_sum ^ ({generate_bits[14:0], 1'b0} | ({propagate_bits[14:0], 1'b1} & {16{wrap}}));
  end

  logic s6_push;

  assign s6_push = ~out_hold & s5_valid;

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      sum_a <= 16'd0;
      sum_b <= 16'd0;
    end else if (s6_push && s5_divert) begin
      sum_a <= total_a;
      sum_b <= total_b;
    end
  end

  // Alert flag of a diverted segment, formed behind the stage 5 register
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] behind;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        s5_alert;

  assign behind = s5_tcp_start - s5_tcp_seq;
  assign s5_alert = s5_live_sync & ~behind[31];

  // Output buffer, a main entry and a skid entry
  localparam int ENTRY = 256 + 32 + 1 + 9 + 64 + 8 + 1 + 32 + 7 + 1 + 11 + 16 + 2;

  logic [ENTRY-1:0] entry_in;
  logic [ENTRY-1:0] main_entry;
  logic [ENTRY-1:0] skid_entry;
  logic             pop;
  logic             main_gclk;
  logic             skid_gclk;
  logic             main_load;
  logic             skid_load;

  assign entry_in = {s5_first, s5_divert, s5_data, s5_keep, s5_last, s5_slot, s5_seq, s5_desc, s5_alert,
                     s5_tcp_seq, s5_header_length, s5_cut, s5_kept, s5_zero ? 16'd0 : kept_sum};
  assign pop = main_valid & (main_divert | thr_ready);
  assign main_load = (s6_push & (~main_valid | pop)) | (pop & skid_valid);
  assign skid_load = s6_push & main_valid & ~pop;

  tai_clock_gate u_main_gate (
    .clk     (clk),
    .en      (main_load),
    .test_en (test_en),
    .gclk    (main_gclk)
  );

  tai_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (test_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge main_gclk) begin
    main_entry <= skid_valid ? skid_entry : entry_in;
  end

  always_ff @(posedge skid_gclk) begin
    skid_entry <= entry_in;
  end

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      recent_divert <= 1'b0;
      recent_slot <= 9'd0;
    end else begin
      if (skid_valid) begin
        if (pop) begin
          skid_valid <= 1'b0;
        end
      end else begin
        if (s6_push && main_valid && !pop) begin
          skid_valid <= 1'b1;
        end
      end
      if (pop) begin
        main_valid <= skid_valid | s6_push;
      end else if (!main_valid) begin
        main_valid <= s6_push;
      end
      recent_divert <= pop & main_divert & main_first;
      recent_slot <= div_slot;
    end
  end

  // Drive the two streams from the main entry
  logic [255:0] out_data;
  logic [31:0]  out_keep;
  logic         out_last;
  logic [8:0]   out_slot;

  assign {main_first, main_divert, out_data, out_keep, out_last, out_slot, div_seq, div_desc, div_alert,
          div_tcp_seq, div_hdr_len, div_cut, div_kept, div_kept_sum} = main_entry;
  assign skid_first = skid_entry[ENTRY-1];
  assign skid_divert = skid_entry[ENTRY-2];

  assign thr_valid = main_valid & ~main_divert;
  assign thr_data = out_data;
  assign thr_keep = out_keep;
  assign thr_last = out_last;
  assign thr_slot = out_slot;

  assign div_valid = main_valid & main_divert;
  assign div_first = main_first;
  assign div_last = out_last;
  assign div_data = out_data;
  assign div_keep = out_keep;
  assign div_slot = out_slot;


  assign busy_valid = {recent_divert, skid_valid, main_valid, s5_valid, skid4_valid};
  assign busy_slot = {recent_slot, skid_entry[ENTRY-292 -: 9], out_slot, s5_slot, skid4_slot};

  // Find diverted segments of the cut stage's slot, which a malformed segment must not overtake
  assign slot_diverted = (s5_valid & s5_divert & s5_slot == c_slot) |
                         (main_valid & main_divert & out_slot == c_slot) |
                         (skid_valid & skid_divert & skid_entry[ENTRY-292 -: 9] == c_slot) |
                         (hold_valid[0] & hold_slot[0] == c_slot) |
                         (hold_valid[1] & hold_slot[1] == c_slot);

endmodule
