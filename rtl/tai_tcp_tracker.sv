// TCP sequence compare and payload window

module tai_tcp_tracker (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // Stage 2 register
  input  logic         s2_valid,
  input  logic         s2_install,
  input  logic         s2_first,
  input  logic         s2_last,
  input  logic [2:0]   s2_tag,
  input  logic [8:0]   s2_slot,
  input  logic [5:0]   s2_beat,
  input  logic [5:0]   s2_bytes,
  input  logic [255:0] s2_data,
  input  logic [31:0]  s2_keep,
  input  logic         s2_live,
  input  logic         s2_sync,
  input  logic [31:0]  s2_tcp_seq,
  input  logic [16:0]  s2_position,
  input  logic [7:0]   s2_held,
  input  logic [63:0]  s2_rec_seq,

  // Header table
  input  logic         table_seq_known,
  input  logic [31:0]  table_seq,
  input  logic         table_header_known,
  input  logic [6:0]   table_header_length,
  input  logic         table_end_known,
  input  logic [31:0]  table_seq_end,
  input  logic         table_payload,
  input  logic         table_malformed,

  // Pipeline control
  input  logic         track_take,
  output logic         compare_wait,

  // State completed in the tracker
  input  logic         ev4_valid,
  input  logic [8:0]   ev4_slot,
  input  logic         ev4_live,
  input  logic         ev4_sync,
  input  logic [31:0]  ev4_tcp_seq,
  input  logic [16:0]  ev4_position,
  input  logic [7:0]   ev4_held,
  input  logic [63:0]  ev4_rec_seq,

  // Final expected sequence number of the segment in stage 3
  output logic         ev3_valid,
  output logic [8:0]   ev3_slot,
  output logic [31:0]  ev3_tcp_seq,

  // Stage 3 register
  output logic         s3_valid,
  output logic         s3_install,
  output logic         s3_first,
  output logic         s3_last,
  output logic [2:0]   s3_tag,
  output logic [8:0]   s3_slot,
  output logic [7:0]   s3_slot_group,
  output logic [63:0]  s3_slot_index,
  output logic [5:0]   s3_beat,
  output logic [5:0]   s3_bytes,
  output logic [255:0] s3_data,
  output logic [31:0]  s3_keep,
  output logic         s3_track,
  output logic [4:0]   s3_low,
  output logic         s3_offset_known,
  output logic         s3_gap,
  output logic [17:0]  s3_offset,
  output logic [4:0]   s3_header_low,
  output logic [31:0]  s3_tcp_final,
  output logic         s3_live,
  output logic         s3_sync,
  output logic [31:0]  s3_tcp_seq,
  output logic [16:0]  s3_position,
  output logic [7:0]   s3_held,
  output logic [63:0]  s3_rec_seq
);

  // Local copy of the core reset
  // Keep it, or synthesis merges the copies of every unit into one flop.
  logic rst_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_copy <= rst;
  end

  // Expected sequence number of the segment, forwarded on its first beat
  logic [31:0] segment_tcp_seq;
  logic [31:0] start_tcp_seq;
  logic        hit3;
  logic        hit4;
  logic        segment_beat;

  assign segment_beat = s2_valid & ~s2_install;
  assign hit3 = ev3_valid && ev3_slot == s2_slot;
  assign hit4 = ev4_valid && ev4_slot == s2_slot;

  // Prefix subtractor, written out so synthesis does not share it behind a select
  function automatic logic [31:0] difference(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] half_sum;
    logic [31:0] carry;
    half_sum = a ^ ~b;
    generate_bits = a & ~b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | propagate_bits[0];
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 31; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    carry = {generate_bits[30:0], 1'b1};
    return half_sum ^ carry;
  endfunction

  // Subtract from every candidate, then select, to keep the forward off the adder
  logic [31:0] distance_own;
  logic [31:0] distance_ahead;
  logic [31:0] distance_lane;
  logic [31:0] distance_segment;
  logic [31:0] distance_first;
  logic [31:0] distance;

  assign distance_own = difference(ev3_tcp_seq, table_seq);
  assign distance_ahead = difference(ev4_tcp_seq, table_seq);
  assign distance_lane = difference(s2_tcp_seq, table_seq);
  assign distance_segment = difference(segment_tcp_seq, table_seq);
  assign distance_first = hit3 ? distance_own : (hit4 ? distance_ahead : distance_lane);
  assign distance = s2_first ? distance_first : distance_segment;

  always_comb begin
    if (!s2_first) begin
      start_tcp_seq = segment_tcp_seq;
    end else if (hit3) begin
      start_tcp_seq = ev3_tcp_seq;
    end else if (hit4) begin
      start_tcp_seq = ev4_tcp_seq;
    end else begin
      start_tcp_seq = s2_tcp_seq;
    end
  end

  // Saturate the offset to the width the tracker uses
  logic        gap_now;
  logic [17:0] offset_now;

  assign gap_now = distance[31];
  always_comb begin
    if (gap_now) begin
      offset_now = &distance[30:17] ? distance[17:0] : 18'h20001;
    end else begin
      offset_now = |distance[30:17] ? 18'h1FFFF : distance[17:0];
    end
  end

  // Offset of the segment, once its sequence number is known
  logic        offset_known;
  logic        offset_gap;
  logic [17:0] offset;

  // The tracker needs the header length with the offset
  logic fields_known;

  assign fields_known = table_seq_known & table_header_known;
  assign compare_wait = segment_beat & ~s2_first & ~offset_known & fields_known;

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      offset_known <= 1'b0;
      offset_gap <= 1'b0;
      offset <= 18'd0;
      segment_tcp_seq <= 32'd0;
    end else if (track_take && segment_beat) begin
      if (s2_first) begin
        segment_tcp_seq <= start_tcp_seq;
      end
      if (s2_first || !offset_known) begin
        offset_known <= fields_known;
        offset_gap <= gap_now;
        offset <= offset_now;
      end
    end
  end

  // Tracked window of this beat
  logic [11:0] tracked_start;
  logic        window_known;
  logic        window_track;
  logic [6:0]  start_beat;

  assign window_known = offset_known & ~s2_first & table_header_known & ~table_malformed;
  always_comb begin
    if (offset_gap) begin
      tracked_start = {5'd0, table_header_length};
    end else if (offset[17:11] != 7'd0) begin
      tracked_start = 12'hFFF;
    end else begin
      tracked_start = {5'd0, table_header_length} + {1'b0, offset[10:0]};
    end
  end
  assign start_beat = tracked_start[11:5];
  assign window_track = window_known &&
                        ({1'b0, s2_beat} > start_beat ||
                         ({1'b0, s2_beat} == start_beat && {1'b0, tracked_start[4:0]} < s2_bytes));

  // Move the expected number past the payload, deciding per candidate
  function automatic logic ahead_of(input logic [31:0] a, input logic [31:0] b);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] advance;
    /* verilator lint_on UNUSEDSIGNAL */
    advance = difference(a, b);
    return ~advance[31] & (a != b);
  endfunction

  logic        ahead_own;
  logic        ahead_ahead;
  logic        ahead_lane;
  logic        ahead_segment;
  logic        ahead_start;
  logic        moves;

  assign ahead_own = ahead_of(table_seq_end, ev3_tcp_seq);
  assign ahead_ahead = ahead_of(table_seq_end, ev4_tcp_seq);
  assign ahead_lane = ahead_of(table_seq_end, s2_tcp_seq);
  assign ahead_segment = ahead_of(table_seq_end, segment_tcp_seq);

  always_comb begin
    if (!s2_first) begin
      ahead_start = ahead_segment;
    end else if (hit3) begin
      ahead_start = ahead_own;
    end else if (hit4) begin
      ahead_start = ahead_ahead;
    end else begin
      ahead_start = ahead_lane;
    end
  end

  assign moves = table_end_known & table_payload & ~table_malformed & ahead_start;

  // Keep both candidates for the final number and choose behind the register,
  // so the move decision drives one flop instead of 32 multiplexers
  logic        s3_moves;
  logic [31:0] s3_seq_end;
  logic [31:0] s3_seq_stay;

  // Stage 3 register
  logic s3_gclk;

  tai_clock_gate u_s3_gate (
    .clk     (clk),
    .en      (track_take & s2_valid & ~compare_wait),
    .test_en (test_en),
    .gclk    (s3_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      s3_valid <= 1'b0;
    end else if (track_take) begin
      s3_valid <= s2_valid & ~compare_wait;
    end
  end

  always_ff @(posedge s3_gclk) begin
    s3_install <= s2_install;
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_tag <= s2_tag;
    s3_slot <= s2_slot;
    s3_slot_group <= 8'd1 << s2_slot[8:6];
    s3_slot_index <= 64'd1 << s2_slot[5:0];
    s3_beat <= s2_beat;
    s3_bytes <= s2_bytes;
    s3_data <= s2_data;
    s3_keep <= s2_keep;
    s3_track <= window_track & ~s2_install;
    s3_low <= s2_beat == start_beat[5:0] ? tracked_start[4:0] : 5'd0;
    s3_header_low <= table_header_length[4:0];
    if (s2_first || !offset_known) begin
      s3_offset_known <= fields_known & ~s2_install;
      s3_gap <= gap_now;
      s3_offset <= offset_now;
    end else begin
      s3_offset_known <= offset_known;
      s3_gap <= offset_gap;
      s3_offset <= offset;
    end
    s3_moves <= moves & ~s2_install;
    s3_seq_end <= table_seq_end;
    s3_seq_stay <= s2_install ? s2_tcp_seq : start_tcp_seq;
  end

  assign s3_tcp_final = s3_moves ? s3_seq_end : s3_seq_stay;

  // Keep the stage 3 lane current
  logic hit_lane;

  assign hit_lane = ev4_valid && ev4_slot == s3_slot && s3_valid && s3_first && !s3_install;

  always_ff @(posedge clk) begin
    if (track_take && s2_valid && !compare_wait) begin
      s3_tcp_seq <= s2_install ? s2_tcp_seq : start_tcp_seq;
      if (hit4 && !s2_install) begin
        s3_live <= ev4_live;
        s3_sync <= ev4_sync;
        s3_position <= ev4_position;
        s3_held <= ev4_held;
        s3_rec_seq <= ev4_rec_seq;
      end else begin
        s3_live <= s2_live;
        s3_sync <= s2_sync;
        s3_position <= s2_position;
        s3_held <= s2_held;
        s3_rec_seq <= s2_rec_seq;
      end
    end else if (hit_lane) begin
      s3_live <= ev4_live;
      s3_sync <= ev4_sync;
      s3_position <= ev4_position;
      s3_held <= ev4_held;
      s3_rec_seq <= ev4_rec_seq;
    end
  end

  assign ev3_valid = s3_valid & s3_last;
  assign ev3_slot = s3_slot;
  assign ev3_tcp_seq = s3_tcp_final;

endmodule
