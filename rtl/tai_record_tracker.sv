// TLS record tracker

module tai_record_tracker (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // Stage 3 register
  input  logic         s3_valid,
  input  logic         s3_install,
  input  logic         s3_first,
  input  logic         s3_last,
  input  logic [2:0]   s3_tag,
  input  logic [8:0]   s3_slot,
  input  logic [5:0]   s3_beat,
  input  logic [5:0]   s3_bytes,
  input  logic [255:0] s3_data,
  input  logic [31:0]  s3_keep,
  input  logic         s3_track,
  input  logic [4:0]   s3_low,
  input  logic         s3_offset_known,
  input  logic         s3_gap,
  input  logic [17:0]  s3_offset,
  input  logic [4:0]   s3_header_low,
  input  logic [31:0]  s3_tcp_final,
  input  logic         s3_live,
  input  logic         s3_sync,
  input  logic [31:0]  s3_tcp_seq,
  input  logic [16:0]  s3_position,
  input  logic [7:0]   s3_held,
  input  logic [63:0]  s3_rec_seq,

  // Pipeline control
  input  logic         cut_full,
  input  logic         s4_taken,
  output logic         track_take,
  output logic         s4_load,
  output logic         again,

  // Completed state in the output register
  output logic         ev4_valid,
  output logic [8:0]   ev4_slot,
  output logic         ev4_live,
  output logic         ev4_sync,
  output logic [31:0]  ev4_tcp_seq,
  output logic [16:0]  ev4_position,
  output logic [7:0]   ev4_held,
  output logic [63:0]  ev4_rec_seq,

  // Stage 4 register
  output logic         s4_valid,
  output logic         s4_install,
  output logic         s4_first,
  output logic         s4_last,
  output logic [2:0]   s4_tag,
  output logic [8:0]   s4_slot,
  output logic [5:0]   s4_beat,
  output logic [255:0] s4_data,
  output logic [31:0]  s4_keep,
  output logic         s4_cut,
  output logic [4:0]   s4_cut_position,

  // Segment view for the cut stage
  output logic         segment_live,
  output logic         segment_sync,
  output logic         segment_lost,
  output logic [31:0]  segment_tcp_start,
  output logic [63:0]  segment_rec_start,
  output logic         segment_held_start
);

  // Local copy of the core reset
  // Keep it, or synthesis merges the copies of every unit into one flop.
  logic rst_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_copy <= rst;
  end

  // Segment state
  logic         seg_live;
  logic         seg_sync;
  logic         seg_lost;
  logic         seg_gap;
  logic         seg_converted;
  logic         seg_tracked;
  logic [31:0]  seg_tcp_seq;
  logic [31:0]  seg_tcp_start;
  logic [16:0]  seg_position_start;
  logic [63:0]  seg_rec_start;
  logic [7:0]   seg_held;
  logic [63:0]  seg_rec_seq;
  logic signed [17:0] position_next;
  logic signed [17:0] position_same;

  // Forward the completed state of the same slot from the output register
  logic         forward;
  logic         start_live;
  logic         start_sync;
  logic [16:0]  start_position;
  logic [7:0]   start_held;
  logic [63:0]  start_rec_seq;

  assign forward = ev4_valid && ev4_slot == s3_slot;
  assign start_live = forward ? ev4_live : s3_live;
  assign start_sync = forward ? ev4_sync : s3_sync;
  assign start_position = forward ? ev4_position : s3_position;
  assign start_held = forward ? ev4_held : s3_held;
  assign start_rec_seq = forward ? ev4_rec_seq : s3_rec_seq;

  // Move the position to the first tracked beat
  logic [4:0]         shift_low;
  logic signed [17:0] shift_offset;
  logic [16:0]        convert_base;
  logic signed [17:0] converted;

  assign shift_low = s3_gap ? s3_header_low : s3_header_low + s3_offset[4:0];
  assign shift_offset = s3_gap ? $signed(s3_offset) : 18'sd0;
  assign convert_base = s3_first ? start_position : seg_position_start;
  assign converted = $signed({1'b0, convert_base}) + $signed({13'd0, shift_low}) + shift_offset;

  // Control
  logic segment_beat;
  logic walk_fresh;
  logic convert_stall;

  assign segment_beat = s3_valid & ~s3_install;
  assign walk_fresh = segment_beat & s3_track & ~s3_first & seg_live & seg_sync & ~seg_lost;
  assign convert_stall = walk_fresh & ~seg_converted;
  assign track_take = ~cut_full & ~again & ~convert_stall;
  assign s4_load = track_take & s3_valid;

  // One header per pass
  logic [4:0]         s4_low;
  logic [5:0]         s4_bytes;
  logic [255:0]       data_in;
  logic [263:0]       data_back;
  logic [5:0]         bytes_in;
  logic [4:0]         low_in;
  logic signed [17:0] position_in;
  logic               walk;
  logic               header_starts;
  logic               header_ends;
  logic               cut_here;
  logic [7:0]         length_low;
  logic [7:0]         length_high;
  logic [15:0]        record_length;
  logic signed [17:0] room;
  logic               again_next;
  logic signed [17:0] same_next;
  logic signed [17:0] next_next;
  logic               lost_here;

  // Select the data in lanes of 32 bits, each lane from its own copy of again
  // (same update as again), because one flop cannot drive all 256 selects
  for (genvar lane = 0; lane < 8; lane++) begin : g_data_lane
    logic lane_again;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst_copy) begin
        lane_again <= 1'b0;
      end else begin
        lane_again <= walk & again_next;
      end
    end

    assign data_in[32*lane +: 32] = lane_again ? s4_data[32*lane +: 32] : s3_data[32*lane +: 32];
  end

  assign data_back = {data_in, 8'h00};
  assign bytes_in = again ? s4_bytes : s3_bytes;
  assign low_in = again ? s4_low : s3_low;
  assign position_in = again ? position_same : position_next;
  assign walk = again | (track_take & walk_fresh);

  // Prefix adder for the position arithmetic behind the length bytes
  function automatic logic [17:0] position_add(input logic [17:0] a, input logic [17:0] b);
    logic [17:0] generate_bits;
    logic [17:0] propagate_bits;
    logic [17:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    for (int span = 1; span < 18; span = span * 2) begin
      for (int i = 17; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    return half_sum ^ {generate_bits[16:0], 1'b0};
  endfunction

  // Offsets that do not need the length are ready before the length bytes
  logic signed [17:0] past_header;
  logic signed [17:0] past_header_wrapped;
  logic signed [17:0] position_wrapped;

  assign past_header = position_in + 18'sd5;
  assign past_header_wrapped = position_in + 18'sd5 - $signed({12'd0, bytes_in});
  assign position_wrapped = position_in - $signed({12'd0, bytes_in});

  assign header_starts = position_in < $signed({12'd0, bytes_in}) + 18'sd4;
  assign header_ends = position_in < $signed({12'd0, bytes_in});
  assign cut_here = header_starts && position_in >= $signed({13'd0, low_in}) + 18'sd4 && !seg_gap;
  assign length_low = data_in[8*position_in[4:0] +: 8];
  assign length_high = position_in == $signed({13'd0, low_in}) ? seg_held : data_back[8*position_in[5:0] +: 8];
  assign record_length = {length_high, length_low};
  assign room = $signed({12'd0, bytes_in}) - position_in - 18'sd1;
  assign again_next = header_ends && !seg_gap && {2'b00, record_length} < room;
  assign same_next = position_add(past_header, {2'b00, record_length});
  assign next_next = header_ends ? position_add(past_header_wrapped, {2'b00, record_length}) : position_wrapped;
  assign lost_here = seg_gap & header_starts;

  // Next record number, a prefix increment
  logic [63:0] rec_seq_carry;
  logic [63:0] rec_seq_next;

  always_comb begin
    rec_seq_carry = {seg_rec_seq[62:0], 1'b1};
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 63; i >= span; i--) begin
        rec_seq_carry[i] = rec_seq_carry[i] & rec_seq_carry[i-span];
      end
    end
    rec_seq_next = seg_rec_seq ^ rec_seq_carry;
  end

  // Stage 4 register
  logic s4_gclk;

  tai_clock_gate u_s4_gate (
    .clk     (clk),
    .en      (s4_load),
    .test_en (test_en),
    .gclk    (s4_gclk)
  );

  // Stage 4 stays valid until the cut stage takes it
  logic finish;

  assign finish = ((s4_load & s3_last) | (again & s4_last)) & ~(walk & again_next);

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      s4_valid <= 1'b0;
      again <= 1'b0;
      ev4_valid <= 1'b0;
    end else begin
      if (s4_load) begin
        s4_valid <= 1'b1;
      end else if (s4_taken) begin
        s4_valid <= 1'b0;
      end
      again <= walk & again_next;
      ev4_valid <= finish;
    end
  end

  always_ff @(posedge s4_gclk) begin
    s4_install <= s3_install;
    s4_first <= s3_first;
    s4_last <= s3_last;
    s4_tag <= s3_tag;
    s4_slot <= s3_slot;
    s4_beat <= s3_beat;
    s4_bytes <= s3_bytes;
    s4_data <= s3_data;
    s4_keep <= s3_keep;
    s4_low <= s3_low;
  end

  // Note the first record end of each beat
  always_ff @(posedge clk) begin
    if (rst_copy) begin
      s4_cut <= 1'b0;
      s4_cut_position <= 5'd0;
    end else if (again || s4_load) begin
      if (again && s4_cut) begin
        s4_cut <= 1'b1;
      end else begin
        s4_cut <= walk & cut_here & ~(again & s4_cut);
        s4_cut_position <= position_in[4:0] - 5'd4;
      end
    end
  end

  // Update the segment state
  always_ff @(posedge clk) begin
    if (rst_copy) begin
      seg_live <= 1'b0;
      seg_sync <= 1'b0;
      seg_lost <= 1'b0;
      seg_gap <= 1'b0;
      seg_converted <= 1'b0;
      seg_tracked <= 1'b0;
      seg_tcp_seq <= 32'd0;
      seg_tcp_start <= 32'd0;
      seg_position_start <= 17'd4;
      seg_rec_start <= 64'd0;
      seg_held <= 8'd0;
      seg_rec_seq <= 64'd0;
      position_next <= 18'sd4;
      position_same <= 18'sd4;
    end else begin
      if (track_take && s3_valid && s3_install) begin
        seg_live <= 1'b1;
        seg_sync <= 1'b1;
        seg_lost <= 1'b0;
        seg_gap <= 1'b0;
        seg_converted <= 1'b0;
        seg_tracked <= 1'b0;
        seg_tcp_seq <= s3_tcp_seq;
        seg_tcp_start <= s3_tcp_seq;
        seg_position_start <= 17'd4;
        seg_rec_start <= s3_rec_seq;
        seg_held <= 8'd0;
        seg_rec_seq <= s3_rec_seq;
        position_next <= 18'sd4;
      end else if (track_take && segment_beat && s3_first) begin
        seg_live <= start_live;
        seg_sync <= start_sync;
        seg_lost <= 1'b0;
        seg_gap <= s3_gap;
        seg_converted <= s3_offset_known;
        seg_tracked <= 1'b0;
        seg_tcp_seq <= s3_last ? s3_tcp_final : s3_tcp_seq;
        seg_tcp_start <= s3_tcp_seq;
        seg_position_start <= start_position;
        seg_rec_start <= start_rec_seq;
        seg_held <= start_held;
        seg_rec_seq <= start_rec_seq;
        position_next <= s3_offset_known ? converted : $signed({1'b0, start_position});
      end else begin
        if (!seg_converted && segment_beat && s3_offset_known) begin
          seg_converted <= 1'b1;
          seg_gap <= s3_gap;
          position_next <= converted;
        end
        if (track_take && segment_beat && s3_last) begin
          seg_tcp_seq <= s3_tcp_final;
        end
        if (walk) begin
          seg_tracked <= 1'b1;
          if (lost_here) begin
            seg_lost <= 1'b1;
          end
          if (!seg_gap && header_ends) begin
            seg_rec_seq <= rec_seq_next;
            position_same <= same_next;
          end
          if (!seg_gap && header_starts && !header_ends && position_in == $signed({12'd0, bytes_in})) begin
            seg_held <= data_back[8*position_in[5:0] +: 8];
          end
          position_next <= next_next;
        end
      end
    end
  end

  // Completed state, shown for one cycle and written back then
  assign ev4_slot = s4_slot;
  assign ev4_live = seg_live;
  assign ev4_sync = seg_sync & ~seg_lost;
  assign ev4_tcp_seq = seg_tcp_seq;
  assign ev4_position = seg_tracked ? position_next[16:0] : seg_position_start;
  assign ev4_held = seg_held;
  assign ev4_rec_seq = seg_rec_seq;

  assign segment_live = seg_live;
  assign segment_sync = seg_sync;
  assign segment_lost = seg_lost;
  assign segment_tcp_start = seg_tcp_start;
  assign segment_rec_start = seg_rec_start;
  assign segment_held_start = seg_position_start < 17'd4;

endmodule
