// Ingress buffer and header capture

module tai_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [8:0]   in_tuser,

  // Install transactions
  input  logic         inst_valid,
  output logic         inst_ready,
  input  logic         inst_full,
  input  logic [8:0]   inst_slot,
  input  logic [31:0]  inst_tcp_seq,
  input  logic [63:0]  inst_rec_seq,
  input  logic         inst_clear,

  // Pipeline control
  input  logic         front_run,
  input  logic         write_block,

  // State read at a segment start
  output logic         read_req,
  output logic [8:0]   read_slot,

  // Stage 1 register
  output logic         s1_valid,
  output logic         s1_install,
  output logic         s1_first,
  output logic         s1_last,
  output logic [2:0]   s1_tag,
  output logic [8:0]   s1_slot,
  output logic [5:0]   s1_beat,
  output logic [5:0]   s1_bytes,
  output logic [255:0] s1_data,
  output logic [31:0]  s1_keep,
  output logic [31:0]  s1_inst_tcp_seq,
  output logic [63:0]  s1_inst_rec_seq,

  // Buffered slots, for the install check
  output logic [2:0]   buffer_valid,
  output logic [26:0]  buffer_slot,

  // Header table read port of the TCP compare, selected by one-hot copies of
  // the stage 2 tag: one for the sequence numbers, one for the other fields
  input  logic [7:0]   tcp_select_seq,
  input  logic [7:0]   tcp_select_misc,
  output logic         tcp_seq_known,
  output logic [31:0]  tcp_seq,
  output logic         tcp_header_known,
  output logic [6:0]   tcp_header_length,
  output logic         tcp_end_known,
  output logic [31:0]  tcp_seq_end,
  output logic         tcp_payload,
  output logic         tcp_malformed,

  // Header table read port of the cut stage
  input  logic [2:0]   cut_tag,
  output logic         cut_complete,
  output logic         cut_malformed,
  output logic [31:0]  cut_seq,
  output logic [6:0]   cut_header_length,

  output logic         ev_seg_in
);

  // Local copy of the core reset
  // Keep it, or synthesis merges the copies of every unit into one flop.
  logic rst_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_copy <= rst;
  end

  localparam int DEPTH = 3;
  localparam int TAGS = 8;

  // Accept from the port
  logic         accept;
  logic         in_packet;
  logic [5:0]   in_beat;
  logic [2:0]   in_tag;
  logic [2:0]   tag_now;
  logic [5:0]   beat_now;
  logic [5:0]   in_bytes;

  assign accept = in_tvalid & in_tready;
  assign tag_now = in_packet ? in_tag : in_tag + 3'd1;
  assign beat_now = in_packet ? in_beat : 6'd0;

  // Count a new segment a cycle after its first beat
  always_ff @(posedge clk) begin
    if (rst_copy) begin
      ev_seg_in <= 1'b0;
    end else begin
      ev_seg_in <= accept & ~in_packet;
    end
  end

  // A segment that arrives while an install of its slot waits goes behind the install
  logic         take_install;
  logic         in_behind;
  logic         behind_now;

  assign behind_now = in_packet ? in_behind & inst_full & ~take_install :
                                  inst_full & ~take_install & in_tuser == inst_slot;

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      in_behind <= 1'b0;
    end else if (accept) begin
      in_behind <= behind_now;
    end else if (!inst_full || take_install) begin
      in_behind <= 1'b0;
    end
  end

  // Count the bytes from the end of the keep bits
  // The keep bits are contiguous from byte 0, so the count is the index of
  // the last set bit plus one, found from the edges in a few OR levels.
  logic [31:0] keep_edge;

  assign keep_edge = in_tkeep & ~{1'b0, in_tkeep[31:1]};

  always_comb begin
    in_bytes = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (keep_edge[i]) begin
        in_bytes = in_bytes | 6'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      in_packet <= 1'b0;
      in_beat <= 6'd0;
      in_tag <= 3'd0;
    end else if (accept) begin
      in_packet <= ~in_tlast;
      in_tag <= tag_now;
      if (in_tlast) begin
        in_beat <= 6'd0;
      end else if (beat_now != 6'd63) begin
        in_beat <= beat_now + 6'd1;
      end
    end
  end

  // Header table, one entry per segment in flight
  logic         table_bad [TAGS];
  logic [5:0]   table_ihl4 [TAGS];
  logic         table_seq_known [TAGS];
  logic [31:0]  table_seq [TAGS];
  logic         table_header_known [TAGS];
  logic [6:0]   table_header_length [TAGS];
  logic [10:0]  table_seen [TAGS];
  logic         table_end_known [TAGS];
  logic [31:0]  table_seq_end [TAGS];
  logic         table_payload [TAGS];
  logic         table_short [TAGS];
  logic         end_pending;
  logic [2:0]   end_tag;
  logic         end_add;
  logic [2:0]   end_add_tag;
  logic [31:0]  end_base;
  logic [31:0]  end_length;
  logic [31:0]  end_sum;

  // Prefix adder for the end sequence number
  always_comb begin
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] half_sum;
    half_sum = end_base ^ end_length;
    generate_bits = end_base & end_length;
    propagate_bits = half_sum;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 31; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    end_sum = half_sum ^ {generate_bits[30:0], 1'b0};
  end

  // Locate the sequence number and data offset in this beat
  logic [7:0]   byte_zero;
  logic [5:0]   ihl4_now;
  logic [4:0]   seq_word_index;
  logic [4:0]   offset_word_index;
  logic         seq_here;
  logic         offset_here;
  logic [31:0]  seq_word;
  logic [3:0]   offset_nibble;
  logic [10:0]  seen_now;
  logic [6:0]   header_length_now;
  logic         header_known_now;

  assign byte_zero = in_tdata[7:0];
  assign ihl4_now = in_packet ? table_ihl4[in_tag] : {byte_zero[3:0], 2'b00};
  assign seq_word_index = {1'b0, ihl4_now[5:2]} + 5'd1;
  assign offset_word_index = {1'b0, ihl4_now[5:2]} + 5'd3;
  assign seq_here = seq_word_index[4:3] == beat_now[1:0] && beat_now[5:2] == 4'd0;
  assign offset_here = offset_word_index[4:3] == beat_now[1:0] && beat_now[5:2] == 4'd0;
  assign seen_now = {beat_now, 5'd0} + {5'd0, in_bytes};
  assign header_length_now = {1'b0, ihl4_now} + {1'b0, offset_nibble, 2'b00};
  assign header_known_now = offset_here | (in_packet & table_header_known[in_tag]);

  always_comb begin
    seq_word = 32'd0;
    offset_nibble = 4'd0;
    for (int w = 0; w < 8; w++) begin
      if (seq_word_index[2:0] == 3'(w)) begin
        seq_word = {in_tdata[32*w +: 8], in_tdata[32*w+8 +: 8], in_tdata[32*w+16 +: 8], in_tdata[32*w+24 +: 8]};
      end
      if (offset_word_index[2:0] == 3'(w)) begin
        offset_nibble = in_tdata[32*w+4 +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      end_pending <= 1'b0;
      end_tag <= 3'd0;
      end_add <= 1'b0;
      end_add_tag <= 3'd0;
      end_base <= 32'd0;
      end_length <= 32'd0;
      for (int t = 0; t < TAGS; t++) begin
        table_bad[t] <= 1'b0;
        table_ihl4[t] <= 6'd0;
        table_seq_known[t] <= 1'b0;
        table_seq[t] <= 32'd0;
        table_header_known[t] <= 1'b0;
        table_header_length[t] <= 7'd0;
        table_seen[t] <= 11'd0;
        table_end_known[t] <= 1'b0;
        table_seq_end[t] <= 32'd0;
        table_payload[t] <= 1'b0;
        table_short[t] <= 1'b0;
      end
    end else begin
      end_pending <= accept & in_tlast;
      end_tag <= tag_now;
      end_add <= end_pending;
      end_add_tag <= end_tag;

      // Open the entry on the first beat
      if (accept && !in_packet) begin
        table_bad[tag_now] <= byte_zero[7:4] != 4'd4 || byte_zero[3:0] < 4'd5 || in_tdata[79:72] != 8'd6;
        table_ihl4[tag_now] <= {byte_zero[3:0], 2'b00};
        table_seq_known[tag_now] <= 1'b0;
        table_header_known[tag_now] <= 1'b0;
        table_end_known[tag_now] <= 1'b0;
        table_payload[tag_now] <= 1'b0;
        table_short[tag_now] <= 1'b0;
      end

      // Record the fields found in this beat
      if (accept) begin
        table_seen[tag_now] <= seen_now;
      end
      if (accept && seq_here) begin
        table_seq[tag_now] <= seq_word;
        table_seq_known[tag_now] <= 1'b1;
      end
      if (accept && offset_here) begin
        table_header_length[tag_now] <= header_length_now;
        table_header_known[tag_now] <= 1'b1;
        if (offset_nibble < 4'd5) begin
          table_bad[tag_now] <= 1'b1;
        end
      end
      if (accept && in_tlast && !header_known_now) begin
        table_short[tag_now] <= 1'b1;
      end

      // Take the payload length one cycle after the last beat, and add it in the next
      if (end_pending) begin
        end_base <= table_seq[end_tag];
        end_length <= 32'($signed({1'b0, table_seen[end_tag]}) - $signed({5'd0, table_header_length[end_tag]}));
        table_payload[end_tag] <= table_seen[end_tag] > 11'(table_header_length[end_tag]);
        if (table_seen[end_tag] < 11'(table_header_length[end_tag])) begin
          table_short[end_tag] <= 1'b1;
        end
      end
      if (end_add) begin
        table_end_known[end_add_tag] <= 1'b1;
        table_seq_end[end_add_tag] <= end_sum;
      end
    end
  end

  // Read ports. The TCP compare's port is an AND-OR of the entries under a
  // registered one-hot select, which keeps the tag decode and its fanout out
  // of the cycle that subtracts the sequence numbers.
  always_comb begin
    tcp_seq_known = 1'b0;
    tcp_seq = '0;
    tcp_header_known = 1'b0;
    tcp_header_length = '0;
    tcp_end_known = 1'b0;
    tcp_seq_end = '0;
    tcp_payload = 1'b0;
    tcp_malformed = 1'b0;
    for (int t = 0; t < TAGS; t++) begin
      tcp_seq = tcp_seq | (table_seq[t] & {32{tcp_select_seq[t]}});
      tcp_seq_end = tcp_seq_end | (table_seq_end[t] & {32{tcp_select_seq[t]}});
      tcp_seq_known = tcp_seq_known | (table_seq_known[t] & tcp_select_misc[t]);
      tcp_header_known = tcp_header_known | (table_header_known[t] & tcp_select_misc[t]);
      tcp_header_length = tcp_header_length | (table_header_length[t] & {7{tcp_select_misc[t]}});
      tcp_end_known = tcp_end_known | (table_end_known[t] & tcp_select_misc[t]);
      tcp_payload = tcp_payload | (table_payload[t] & tcp_select_misc[t]);
      tcp_malformed = tcp_malformed | ((table_bad[t] | table_short[t]) & tcp_select_misc[t]);
    end
  end

  // Register the headers-complete bit of every entry. It lags the table by a
  // cycle, which only delays a waiting first beat, because an entry is reopened
  // long before its new segment can reach the cut stage.
  logic [TAGS-1:0] table_complete;

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      table_complete <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        table_complete[t] <= table_end_known[t] |
                             (table_header_known[t] & table_seen[t] >= 11'(table_header_length[t]));
      end
    end
  end

  assign cut_complete = table_complete[cut_tag];
  assign cut_malformed = table_bad[cut_tag] | table_short[cut_tag] | ~table_seq_known[cut_tag];
  assign cut_seq = table_seq[cut_tag];
  assign cut_header_length = table_header_length[cut_tag];

  // Input buffer
  logic [255:0] buffer_data [DEPTH];
  logic [31:0]  buffer_keep [DEPTH];
  logic         buffer_last [DEPTH];
  logic         buffer_first [DEPTH];
  logic [8:0]   buffer_slot_entry [DEPTH];
  logic [2:0]   buffer_tag [DEPTH];
  logic [5:0]   buffer_beat [DEPTH];
  logic [5:0]   buffer_bytes [DEPTH];
  logic [DEPTH-1:0] buffer_behind;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [DEPTH-1:0] entry_gclk;
  logic         take;
  logic         head_valid;
  logic         head_first;
  logic         head_last;

  assign head_valid = count != 2'd0;
  assign head_first = buffer_first[read_pointer];
  assign head_last = buffer_last[read_pointer];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [255:0] data_q;
    logic [31:0]  keep_q;
    logic         last_q;
    logic         first_q;
    logic [8:0]   slot_q;
    logic [2:0]   tag_q;
    logic [5:0]   beat_q;
    logic [5:0]   bytes_q;

    tai_clock_gate u_gate (
      .clk     (clk),
      .en      (accept && write_pointer == 2'(e)),
      .test_en (test_en),
      .gclk    (entry_gclk[e])
    );

    always_ff @(posedge entry_gclk[e]) begin
      data_q <= in_tdata;
      keep_q <= in_tkeep;
      last_q <= in_tlast;
      first_q <= ~in_packet;
      slot_q <= in_tuser;
      tag_q <= tag_now;
      beat_q <= beat_now;
      bytes_q <= in_bytes;
    end

    assign buffer_data[e] = data_q;
    assign buffer_keep[e] = keep_q;
    assign buffer_last[e] = last_q;
    assign buffer_first[e] = first_q;
    assign buffer_slot_entry[e] = slot_q;
    assign buffer_tag[e] = tag_q;
    assign buffer_beat[e] = beat_q;
    assign buffer_bytes[e] = bytes_q;
  end

  assign count_next = count + {1'b0, accept} - {1'b0, take};

  // Drop the marks once the install has entered or gone
  always_ff @(posedge clk) begin
    if (rst_copy) begin
      buffer_behind <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (accept && write_pointer == 2'(e)) begin
          buffer_behind[e] <= behind_now;
        end else if (!inst_full || take_install) begin
          buffer_behind[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      count <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      in_tready <= 1'b0;
    end else begin
      count <= count_next;
      in_tready <= count_next < 2'(DEPTH);
      if (accept) begin
        write_pointer <= write_pointer == 2'(DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer == 2'(DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
      end
    end
  end

  // Take each entry's distance from the read pointer at full width, because
  // DEPTH is not a power of two and a two-bit difference would wrap at 4.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      buffer_valid[e] = ((e - int'(read_pointer) + DEPTH) % DEPTH) < int'(count) && !buffer_behind[e];
      buffer_slot[9*e +: 9] = buffer_slot_entry[e];
    end
  end

  // Choose what enters stage 1
  logic front_active;
  logic front_single;
  logic take_first;
  logic install_last;
  logic [8:0] install_slot_last;
  logic install_gap;

  // Leave a cycle between an install and the next segment of its slot, so that
  // a verdict held behind the install is written before that segment reads the flags
  assign install_gap = install_last & (buffer_slot_entry[read_pointer] == install_slot_last);

  assign take_install = inst_valid & inst_clear & front_run & ~front_active & ~write_block;
  assign take_first = head_valid & head_first & front_run & ~front_active & ~front_single &
                      ~write_block & ~take_install & ~buffer_behind[read_pointer] & ~install_gap;
  assign take = take_first | (head_valid & ~head_first & front_run);
  assign inst_ready = take_install;
  assign read_req = take_first;
  assign read_slot = buffer_slot_entry[read_pointer];

  // A one-beat segment leaves an empty cycle behind it
  always_ff @(posedge clk) begin
    if (rst_copy) begin
      front_active <= 1'b0;
      front_single <= 1'b0;
      install_last <= 1'b0;
      install_slot_last <= 9'd0;
    end else if (front_run) begin
      front_single <= take_first & head_last;
      install_last <= take_install;
      install_slot_last <= inst_slot;
      if (take) begin
        front_active <= ~head_last;
      end
    end
  end

  // Stage 1 register
  logic s1_gclk;

  tai_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (take | take_install),
    .test_en (test_en),
    .gclk    (s1_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      s1_valid <= 1'b0;
      s1_install <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
    end else if (front_run) begin
      s1_valid <= take | take_install;
      s1_install <= take_install;
      s1_first <= take_install | head_first;
      s1_last <= take_install | head_last;
    end
  end

  always_ff @(posedge s1_gclk) begin
    if (take_install) begin
      s1_slot <= inst_slot;
      s1_tag <= 3'd0;
      s1_beat <= 6'd0;
      s1_bytes <= 6'd0;
      s1_keep <= 32'd0;
      s1_inst_tcp_seq <= inst_tcp_seq;
      s1_inst_rec_seq <= inst_rec_seq;
    end else begin
      s1_slot <= buffer_slot_entry[read_pointer];
      s1_tag <= buffer_tag[read_pointer];
      s1_beat <= buffer_beat[read_pointer];
      s1_bytes <= buffer_bytes[read_pointer];
      s1_keep <= buffer_keep[read_pointer];
    end
  end

  // Load the data also for an install, whose data no stage reads, so the
  // install decision does not select all 256 bits. Each lane of 64 bits is
  // selected by its own copy of the read pointer (same update as read_pointer).
  for (genvar lane = 0; lane < 4; lane++) begin : g_data_lane
    logic [1:0] lane_pointer;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst_copy) begin
        lane_pointer <= 2'd0;
      end else if (take) begin
        lane_pointer <= lane_pointer == 2'(DEPTH - 1) ? 2'd0 : lane_pointer + 2'd1;
      end
    end

    always_ff @(posedge s1_gclk) begin
      s1_data[64*lane +: 64] <= buffer_data[lane_pointer][64*lane +: 64];
    end
  end

endmodule
