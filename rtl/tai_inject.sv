// Inject buffers and replay

module tai_inject (
    input  logic            clk,
    input  logic            rst,
    input  logic            test_en,

    output logic            div_free,
    input  logic            div_valid,
    input  logic            div_first,
    input  logic            div_last,
    input  logic [255:0]    div_data,
    input  logic [31:0]     div_keep,
    input  logic [8:0]      div_slot,
    input  logic [63:0]     div_seq,
    input  logic [7:0]      div_desc,
    input  logic            div_alert,
    input  logic [31:0]     div_tcp_seq,
    input  logic [6:0]      div_hdr_len,
    input  logic            div_cut,
    input  logic [10:0]     div_kept,
    input  logic [15:0]     div_kept_sum,

    output logic [1:0]      hold_valid,
    output logic [1:0][8:0] hold_slot,

    output logic            start_valid,
    input  logic            start_ready,
    output logic [8:0]      start_slot,
    output logic [63:0]     start_seq,
    output logic [7:0]      start_desc,
    input  logic            done_valid,
    output logic            done_ready,
    input  logic [191:0]    done_record,

    output logic            buf0_ce,
    output logic            buf0_we,
    output logic [5:0]      buf0_addr,
    output logic [255:0]    buf0_wdata,
    input  logic [255:0]    buf0_rdata,
    output logic            buf1_ce,
    output logic            buf1_we,
    output logic [5:0]      buf1_addr,
    output logic [255:0]    buf1_wdata,
    input  logic [255:0]    buf1_rdata,

    output logic            rep_valid,
    input  logic            rep_ready,
    output logic [255:0]    rep_data,
    output logic [31:0]     rep_keep,
    output logic            rep_last,
    output logic [8:0]      rep_slot,
    output logic            rep_injected,
    output logic            rep_alert
);

    typedef enum logic [1:0] {
        KindOrig  = 2'd0,
        KindCut   = 2'd1,
        KindAlert = 2'd2,
        KindReset = 2'd3
    } kind_t;

    // Replay start to first read, long enough for the checksum chain
    localparam logic [2:0] SetupCycles = 3'd5;

    // Add 16-bit words in one's complement
    function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
        logic [16:0] total;
        total = {1'b0, a} + {1'b0, b};
        return total[15:0] + {15'd0, total[16]};
    endfunction

    // The carry of a one's complement carry-save adder wraps around, so it
    // rotates left by one instead of growing a bit.
    function automatic logic [31:0] csa(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
        logic [15:0] sum;
        logic [15:0] major;
        sum = a ^ b ^ c;
        major = (a & b) | (a & c) | (b & c);
        return {major[14:0], major[15], sum};
    endfunction

    function automatic logic [15:0] add3(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
        logic [31:0] pair;
        pair = csa(a, b, c);
        return ones_add(pair[31:16], pair[15:0]);
    endfunction

    // Reduce 16 words to 6
    function automatic logic [95:0] reduce16(input logic [255:0] words);
        logic [175:0] level1;
        logic [127:0] level2;
        logic [95:0]  level3;
        for (int g = 0; g < 5; g++) begin
            level1[32*g +: 32] = csa(words[48*g +: 16], words[48*g+16 +: 16], words[48*g+32 +: 16]);
        end
        level1[175:160] = words[255:240];
        for (int g = 0; g < 3; g++) begin
            level2[32*g +: 32] = csa(level1[48*g +: 16], level1[48*g+16 +: 16], level1[48*g+32 +: 16]);
        end
        level2[127:96] = level1[175:144];
        for (int g = 0; g < 2; g++) begin
            level3[32*g +: 32] = csa(level2[48*g +: 16], level2[48*g+16 +: 16], level2[48*g+32 +: 16]);
        end
        level3[95:64] = level2[127:96];
        return level3;
    endfunction

    // Reduce 8 words to 2
    function automatic logic [31:0] reduce8(input logic [127:0] words);
        logic [95:0] level1;
        logic [63:0] level2;
        logic [47:0] level3;
        level1[31:0] = csa(words[15:0], words[31:16], words[47:32]);
        level1[63:32] = csa(words[63:48], words[79:64], words[95:80]);
        level1[95:64] = words[127:96];
        level2[31:0] = csa(level1[15:0], level1[31:16], level1[47:32]);
        level2[63:32] = csa(level1[63:48], level1[79:64], level1[95:80]);
        level3[31:0] = csa(level2[15:0], level2[31:16], level2[47:32]);
        level3[47:32] = level2[63:48];
        return csa(level3[15:0], level3[31:16], level3[47:32]);
    endfunction

    // Turn lanes into big-endian words
    function automatic logic [255:0] word_order(input logic [255:0] lanes);
        logic [255:0] words;
        for (int m = 0; m < 16; m++) begin
            words[16*m +: 16] = {lanes[16*m +: 8], lanes[16*m+8 +: 8]};
        end
        return words;
    endfunction

    // Track buffer ownership

    logic            wr_turn_q;
    logic            fill_q;
    logic [5:0]      wr_addr_q;
    logic            rep_turn_q;
    logic [1:0]      busy_q;
    logic [1:0]      written_q;
    logic            write_buf;
    logic [5:0]      write_addr;
    logic            first_beat;
    logic            last_beat;
    logic            replay_end;

    assign write_buf = div_first ? wr_turn_q : fill_q;
    assign write_addr = div_first ? 6'd0 : wr_addr_q;
    assign first_beat = div_valid & div_first;
    assign last_beat = div_valid & div_last;

    assign div_free = ~busy_q[wr_turn_q];

    always_ff @(posedge clk) begin
        if (rst) begin
            wr_turn_q <= 1'b0;
            fill_q <= 1'b0;
            wr_addr_q <= '0;
        end else if (div_valid) begin
            wr_addr_q <= write_addr + 6'd1;
            if (div_first) begin
                wr_turn_q <= ~wr_turn_q;
                fill_q <= wr_turn_q;
            end
        end
    end

    // Capture the segment fields per buffer
    logic [8:0]  slot_q [2];
    logic [63:0] seq_q [2];
    logic [7:0]  desc_q [2];
    logic        alert_q [2];
    logic [31:0] tcp_seq_q [2];
    logic [6:0]  hdr_len_q [2];
    logic [3:0]  ihl_q [2];
    logic        cut_q [2];
    logic [10:0] kept_q [2];
    logic [15:0] kept_sum_q [2];
    logic [10:0] bytes_q [2];
    logic [5:0]  last_count;

    always_comb begin
        last_count = 6'd0;
        for (int i = 0; i < 32; i++) begin
            if (div_keep[i]) begin
                last_count = 6'(i + 1);
            end
        end
    end

    // The fields are loaded through clock gates, because the diverted
    // stream's valid arrives late from the cut stage's output buffer.
    for (genvar b = 0; b < 2; b++) begin : g_fields
        logic        first_gclk;
        logic        last_gclk;
        logic [8:0]  slot_b;
        logic [63:0] seq_b;
        logic [7:0]  desc_b;
        logic        alert_b;
        logic [31:0] tcp_seq_b;
        logic [6:0]  hdr_len_b;
        logic [3:0]  ihl_b;
        logic        cut_b;
        logic [10:0] kept_b;
        logic [15:0] kept_sum_b;
        logic [10:0] bytes_b;

        tai_clock_gate u_cg_first (
            .clk     (clk),
            .en      (first_beat & (write_buf == 1'(b))),
            .test_en (test_en),
            .gclk    (first_gclk)
        );

        tai_clock_gate u_cg_last (
            .clk     (clk),
            .en      (last_beat & (write_buf == 1'(b))),
            .test_en (test_en),
            .gclk    (last_gclk)
        );

        always_ff @(posedge first_gclk) begin
            slot_b <= div_slot;
            seq_b <= div_seq;
            desc_b <= div_desc;
            alert_b <= div_alert;
            tcp_seq_b <= div_tcp_seq;
            hdr_len_b <= div_hdr_len;
            ihl_b <= div_data[3:0];
        end

        always_ff @(posedge last_gclk) begin
            cut_b <= div_cut;
            kept_b <= div_kept;
            kept_sum_b <= div_kept_sum;
            bytes_b <= {write_addr, 5'd0} + {5'd0, last_count};
        end

        assign slot_q[b] = slot_b;
        assign seq_q[b] = seq_b;
        assign desc_q[b] = desc_b;
        assign alert_q[b] = alert_b;
        assign tcp_seq_q[b] = tcp_seq_b;
        assign hdr_len_q[b] = hdr_len_b;
        assign ihl_q[b] = ihl_b;
        assign cut_q[b] = cut_b;
        assign kept_q[b] = kept_b;
        assign kept_sum_q[b] = kept_sum_b;
        assign bytes_q[b] = bytes_b;
    end

    for (genvar b = 0; b < 2; b++) begin : g_hold
        assign hold_valid[b] = busy_q[b];
        assign hold_slot[b] = slot_q[b];
    end

    // Sum the header words while the segment is written

    logic [2:0]   beat_index;
    logic [3:0]   ihl_in;
    logic [5:0]   half_len_in;
    logic [15:0]  ip_mask;
    logic [15:0]  tcp_mask;
    logic [15:0]  flags_mask;
    logic [15:0]  urgent_mask;
    logic         h0_valid_q;
    logic         h0_first_q;
    logic         h0_last_q;
    logic         h0_buf_q;
    logic [15:0]  h0_ip_mask_q;
    logic [15:0]  h0_tcp_mask_q;
    logic [15:0]  h0_flags_mask_q;
    logic [15:0]  h0_urgent_mask_q;
    logic [255:0] h0_data_q;
    logic         h0_clk;
    logic [255:0] h0_words;
    logic [255:0] ip_words;
    logic [255:0] tcp_words;
    logic [15:0]  flags_word;
    logic [15:0]  urgent_word;
    logic         h1_valid_q;
    logic         h1_first_q;
    logic         h1_last_q;
    logic         h1_buf_q;
    logic [95:0]  h1_ip_q;
    logic [95:0]  h1_tcp_q;
    logic [31:0]  ip_acc_q [2];
    logic [31:0]  tcp_acc_q [2];
    logic [15:0]  flags_word_q [2];
    logic [15:0]  urgent_q [2];
    logic [31:0]  ip_acc_in;
    logic [31:0]  tcp_acc_in;

    // Classify the words of the beat
    assign beat_index = (write_addr > 6'd4) ? 3'd4 : write_addr[2:0];
    assign ihl_in = div_first ? div_data[3:0] : ihl_q[fill_q];
    assign half_len_in = div_first ? div_hdr_len[6:1] : hdr_len_q[fill_q][6:1];

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            logic [6:0] word;
            logic [6:0] rel;
            logic       in_ip;
            logic       in_tcp;
            word = {beat_index, 4'(k)};
            rel = word - {2'd0, ihl_in, 1'b0};
            in_ip = word < {2'd0, ihl_in, 1'b0};
            in_tcp = ~in_ip & (word < {1'b0, half_len_in});
            ip_mask[k] = in_ip & (word != 7'd1) & (word != 7'd5);
            tcp_mask[k] = (in_tcp & (rel != 7'd2) & (rel != 7'd3) & (rel != 7'd6) & (rel != 7'd8) & (rel != 7'd9))
                        | ((word >= 7'd6) & (word <= 7'd9));
            flags_mask[k] = in_tcp & (rel == 7'd6);
            urgent_mask[k] = in_tcp & (rel == 7'd9);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            h0_valid_q <= 1'b0;
        end else begin
            h0_valid_q <= div_valid;
        end
        h0_first_q <= div_first;
        h0_last_q <= div_last;
        h0_buf_q <= write_buf;
        h0_ip_mask_q <= ip_mask;
        h0_tcp_mask_q <= tcp_mask;
        h0_flags_mask_q <= flags_mask;
        h0_urgent_mask_q <= urgent_mask;
    end

    tai_clock_gate u_cg_head (
        .clk     (clk),
        .en      (div_valid & (beat_index != 3'd4)),
        .test_en (test_en),
        .gclk    (h0_clk)
    );

    always_ff @(posedge h0_clk) begin
        h0_data_q <= div_data;
    end

    // Mask the words and reduce them in carry-save form
    assign h0_words = word_order(h0_data_q);

    always_comb begin
        flags_word = '0;
        urgent_word = '0;
        for (int k = 0; k < 16; k++) begin
            ip_words[16*k +: 16] = h0_words[16*k +: 16] & {16{h0_ip_mask_q[k]}};
            tcp_words[16*k +: 16] = h0_words[16*k +: 16] & {16{h0_tcp_mask_q[k]}};
            flags_word = flags_word | (h0_words[16*k +: 16] & {16{h0_flags_mask_q[k]}});
            urgent_word = urgent_word | (h0_words[16*k +: 16] & {16{h0_urgent_mask_q[k]}});
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            h1_valid_q <= 1'b0;
        end else begin
            h1_valid_q <= h0_valid_q;
        end
        h1_first_q <= h0_first_q;
        h1_last_q <= h0_last_q;
        h1_buf_q <= h0_buf_q;
        h1_ip_q <= reduce16(ip_words);
        h1_tcp_q <= reduce16(tcp_words);
        for (int b = 0; b < 2; b++) begin
            if (h0_valid_q & (h0_buf_q == 1'(b)) & (|h0_flags_mask_q)) begin
                flags_word_q[b] <= flags_word;
            end
            if (h0_valid_q & (h0_buf_q == 1'(b)) & (|h0_urgent_mask_q)) begin
                urgent_q[b] <= urgent_word;
            end
        end
    end

    // Accumulate per buffer in carry-save form
    assign ip_acc_in = h1_first_q ? 32'd0 : ip_acc_q[h1_buf_q];
    assign tcp_acc_in = h1_first_q ? 32'd0 : tcp_acc_q[h1_buf_q];

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (h1_valid_q & (h1_buf_q == 1'(b))) begin
                ip_acc_q[b] <= reduce8({h1_ip_q, ip_acc_in});
                tcp_acc_q[b] <= reduce8({h1_tcp_q, tcp_acc_in});
            end
        end
    end

    // Start and collect alert engine jobs

    logic [1:0]   start_pending_q;
    logic         start_buf;
    logic         job_active_q;
    logic         job_buf_q;
    logic [1:0]   record_done_q;
    logic [2:0]   rotate_left_q [2];
    logic [255:0] record_q [2];
    logic [1:0]   record_clk;
    logic [255:0] record_lanes;
    logic [1:0]   record_ok;
    logic [1:0]   replay_ok;

    // With both pending, the older one sits in the buffer whose turn is next
    assign start_buf = (start_pending_q[0] & start_pending_q[1]) ? wr_turn_q : start_pending_q[1];
    assign start_valid = ~job_active_q & (|start_pending_q);
    assign start_slot = slot_q[start_buf];
    assign start_seq = seq_q[start_buf];
    assign start_desc = desc_q[start_buf];
    assign done_ready = 1'b1;

    always_ff @(posedge clk) begin
        if (rst) begin
            start_pending_q <= '0;
            job_active_q <= 1'b0;
            job_buf_q <= 1'b0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (first_beat & (write_buf == 1'(b))) begin
                    start_pending_q[b] <= div_alert;
                end else if (start_valid & start_ready & (start_buf == 1'(b))) begin
                    start_pending_q[b] <= 1'b0;
                end
            end
            if (start_valid & start_ready) begin
                job_active_q <= 1'b1;
                job_buf_q <= start_buf;
            end else if (done_valid) begin
                job_active_q <= 1'b0;
            end
        end
    end

    // Place record byte 0 in lane 0
    always_comb begin
        record_lanes = '0;
        for (int n = 0; n < 24; n++) begin
            record_lanes[8*n +: 8] = done_record[191-8*n -: 8];
        end
    end

    // The record is rotated in place to the lane where the alert payload
    // starts (header length mod 32, four lanes per cycle), so the replay
    // needs no byte shifter.
    for (genvar b = 0; b < 2; b++) begin : g_record
        logic         record_load;
        logic         record_turn;
        logic [255:0] lanes_q;

        assign record_load = done_valid & job_active_q & (job_buf_q == 1'(b));
        assign record_turn = rotate_left_q[b] != 3'd0;
        assign record_ok[b] = record_done_q[b] & ~record_turn;

        always_ff @(posedge clk) begin
            if (rst) begin
                record_done_q[b] <= 1'b0;
                rotate_left_q[b] <= '0;
            end else if (first_beat & (write_buf == 1'(b))) begin
                record_done_q[b] <= 1'b0;
                rotate_left_q[b] <= '0;
            end else if (record_load) begin
                record_done_q[b] <= 1'b1;
                rotate_left_q[b] <= hdr_len_q[b][4:2];
            end else if (record_turn) begin
                rotate_left_q[b] <= rotate_left_q[b] - 3'd1;
            end
        end

        tai_clock_gate u_cg_record (
            .clk     (clk),
            .en      (record_load | record_turn),
            .test_en (test_en),
            .gclk    (record_clk[b])
        );

        always_ff @(posedge record_clk[b]) begin
            if (record_load) begin
                lanes_q <= record_lanes;
            end else begin
                lanes_q <= {lanes_q[223:0], lanes_q[255:224]};
            end
        end

        assign record_q[b] = lanes_q;

        assign replay_ok[b] = written_q[b] & (~alert_q[b] | record_ok[b]);
    end

    // Track buffer state

    logic rp_active_q;
    logic rp_buf_q;
    logic start_replay;

    assign start_replay = ~rp_active_q & replay_ok[rep_turn_q];

    always_ff @(posedge clk) begin
        if (rst) begin
            busy_q <= '0;
            written_q <= '0;
            rep_turn_q <= 1'b0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (first_beat & (write_buf == 1'(b))) begin
                    busy_q[b] <= 1'b1;
                    written_q[b] <= 1'b0;
                end else if (replay_end & (rp_buf_q == 1'(b))) begin
                    busy_q[b] <= 1'b0;
                    written_q[b] <= 1'b0;
                end else if (h1_valid_q & h1_last_q & (h1_buf_q == 1'(b))) begin
                    written_q[b] <= 1'b1;
                end
            end
            if (replay_end) begin
                rep_turn_q <= ~rep_turn_q;
            end
        end
    end

    // Compute lengths and checksums of the replayed packets

    logic [15:0] sel_ip_base;
    logic [6:0]  sel_hdr_len;
    logic [3:0]  sel_ihl;
    logic [31:0] sel_tcp_seq;
    logic [10:0] sel_kept;
    logic [15:0] sel_flags_word;

    logic [15:0] f1_ip_base_q;
    logic [15:0] f1_tcp_base_q;
    logic [15:0] f1_seq_sum_q;
    logic [15:0] f1_cut_words_q;
    logic [95:0] f1_record_q;
    logic [11:0] f1_cut_len_q;
    logic [6:0]  f1_tcp_hdr_q;
    logic [31:0] f1_seq_alert_q;
    logic [15:0] f2_ip_cut_q;
    logic [15:0] f2_ip_alert_q;
    logic [15:0] f2_ip_reset_q;
    logic [15:0] f2_cut_part_q;
    logic [31:0] f2_record_q;
    logic [11:0] f2_cut_tcp_len_q;
    logic [7:0]  f2_alert_tcp_len_q;
    logic [31:0] f2_seq_reset_q;
    logic [15:0] f2_seq_alert_sum_q;
    logic [15:0] f3_cut_sum_q;
    logic [15:0] f3_record_sum_q;
    logic [15:0] f3_alert_part_q;
    logic [15:0] f3_seq_reset_sum_q;
    logic [15:0] f4_tcp_cut_q;
    logic [15:0] f4_alert_sum_q;
    logic [15:0] f4_reset_part_q;
    logic [15:0] f5_tcp_alert_q;
    logic [15:0] f5_tcp_reset_q;

    logic [6:0]  rp_hdr_len_q;
    logic [3:0]  rp_ihl_q;
    logic [31:0] rp_tcp_seq_q;
    logic [10:0] rp_kept_q;
    logic [15:0] rp_flags_word_q;
    logic [31:0] rp_ip_acc_q;
    logic [31:0] rp_tcp_acc_q;
    logic [15:0] rp_urgent_q;
    logic        rp_alert_q;
    logic [15:0] rp_kept_sum_q;
    logic        rp_cut_q;
    logic [10:0] rp_bytes_q;
    logic [8:0]  rp_slot_q;

    // Copy the fields of the buffer to replay, so the checksum chain and the
    // patch selects start from flops instead of a wide buffer multiplexer.
    always_ff @(posedge clk) begin
        if (start_replay) begin
            rp_hdr_len_q <= hdr_len_q[rep_turn_q];
            rp_ihl_q <= ihl_q[rep_turn_q];
            rp_tcp_seq_q <= tcp_seq_q[rep_turn_q];
            rp_kept_q <= kept_q[rep_turn_q];
            rp_flags_word_q <= flags_word_q[rep_turn_q];
            rp_ip_acc_q <= ip_acc_q[rep_turn_q];
            rp_tcp_acc_q <= tcp_acc_q[rep_turn_q];
            rp_urgent_q <= urgent_q[rep_turn_q];
            rp_alert_q <= alert_q[rep_turn_q];
            rp_kept_sum_q <= kept_sum_q[rep_turn_q];
            rp_cut_q <= cut_q[rep_turn_q];
            rp_bytes_q <= bytes_q[rep_turn_q];
            rp_slot_q <= slot_q[rep_turn_q];
        end
    end

    assign sel_hdr_len = rp_hdr_len_q;
    assign sel_ihl = rp_ihl_q;
    assign sel_tcp_seq = rp_tcp_seq_q;
    assign sel_kept = rp_kept_q;
    assign sel_flags_word = rp_flags_word_q;
    assign sel_ip_base = ones_add(rp_ip_acc_q[31:16], rp_ip_acc_q[15:0]);

    // Reduce both records and select the result, which keeps the buffer
    // select off the front of the reduction
    logic [95:0] record_reduced [2];

    for (genvar b = 0; b < 2; b++) begin : g_record_reduce
        assign record_reduced[b] = reduce16(word_order(record_q[b]));
    end

    // Every stage recomputes each cycle from the selected buffer, whose
    // fields hold still from the replay start to its end, so the chain is
    // settled SetupCycles after the start.
    always_ff @(posedge clk) begin
        f1_ip_base_q <= sel_ip_base;
        f1_tcp_base_q <= add3(rp_tcp_acc_q[31:16], rp_tcp_acc_q[15:0], 16'd6);
        f1_seq_sum_q <= ones_add(sel_tcp_seq[31:16], sel_tcp_seq[15:0]);
        f1_cut_words_q <= ones_add(sel_flags_word & 16'hFFFE, rp_urgent_q);
        f1_record_q <= rp_buf_q ? record_reduced[1] : record_reduced[0];
        f1_cut_len_q <= {5'd0, sel_hdr_len} + {1'b0, sel_kept};
        f1_tcp_hdr_q <= sel_hdr_len - {1'b0, sel_ihl, 2'b00};
        f1_seq_alert_q <= sel_tcp_seq + {21'd0, sel_kept};

        f2_ip_cut_q <= ~ones_add(f1_ip_base_q, {4'd0, f1_cut_len_q});
        f2_ip_alert_q <= ~ones_add(f1_ip_base_q, {9'd0, sel_hdr_len} + 16'd24);
        f2_ip_reset_q <= ~ones_add(f1_ip_base_q, {9'd0, sel_hdr_len});
        f2_cut_part_q <= add3(f1_tcp_base_q, f1_seq_sum_q, f1_cut_words_q);
        f2_record_q <= reduce8({f1_record_q, 32'd0});
        f2_cut_tcp_len_q <= {5'd0, f1_tcp_hdr_q} + {1'b0, sel_kept};
        f2_alert_tcp_len_q <= {1'b0, f1_tcp_hdr_q} + 8'd24;
        f2_seq_reset_q <= f1_seq_alert_q + (rp_alert_q ? 32'd24 : 32'd0);
        f2_seq_alert_sum_q <= ones_add(f1_seq_alert_q[31:16], f1_seq_alert_q[15:0]);

        f3_cut_sum_q <= add3(f2_cut_part_q, rp_kept_sum_q, {4'd0, f2_cut_tcp_len_q});
        f3_record_sum_q <= ones_add(f2_record_q[31:16], f2_record_q[15:0]);
        f3_alert_part_q <= add3(f1_tcp_base_q, f2_seq_alert_sum_q, {sel_flags_word[15:8], 8'h18});
        f3_seq_reset_sum_q <= ones_add(f2_seq_reset_q[31:16], f2_seq_reset_q[15:0]);

        f4_tcp_cut_q <= ~f3_cut_sum_q;
        f4_alert_sum_q <= add3(f3_alert_part_q, f3_record_sum_q, {8'd0, f2_alert_tcp_len_q});
        f4_reset_part_q <= add3(f1_tcp_base_q, f3_seq_reset_sum_q, {sel_flags_word[15:8], 8'h14});

        f5_tcp_alert_q <= ~f4_alert_sum_q;
        f5_tcp_reset_q <= ~ones_add(f4_reset_part_q, {9'd0, f1_tcp_hdr_q});
    end

    // Sequence the replay

    logic [2:0]  setup_q;
    logic        streaming_q;
    kind_t       kind_q;
    logic [5:0]  beat_q;
    logic [11:0] remain_q;
    logic        avail_q;
    logic        held_q;
    kind_t       out_kind_q;
    logic [31:0] out_keep_q;
    logic        out_last_q;
    logic        out_final_q;
    logic        consume;
    logic        issue;
    logic        issue_last;
    logic        issue_final;
    logic [31:0] issue_keep;
    kind_t       next_kind;
    logic [11:0] next_bytes;

    assign consume = avail_q & rep_ready;
    assign issue = streaming_q & (~avail_q | consume);
    assign replay_end = consume & out_final_q;

    assign issue_last = remain_q <= 12'd32;
    assign issue_final = issue_last & ((kind_q == KindOrig) | (kind_q == KindReset));

    always_comb begin
        issue_keep = '1;
        if (remain_q < 12'd32) begin
            issue_keep = (32'd1 << remain_q[4:0]) - 32'd1;
        end
    end

    always_comb begin
        next_kind = KindReset;
        if ((kind_q == KindCut) & rp_alert_q) begin
            next_kind = KindAlert;
        end
    end

    assign next_bytes = (next_kind == KindAlert) ? ({5'd0, sel_hdr_len} + 12'd24) : {5'd0, sel_hdr_len};

    always_ff @(posedge clk) begin
        if (rst) begin
            rp_active_q <= 1'b0;
            rp_buf_q <= 1'b0;
            setup_q <= '0;
            streaming_q <= 1'b0;
            kind_q <= KindOrig;
            beat_q <= '0;
            remain_q <= '0;
        end else begin
            if (start_replay) begin
                rp_active_q <= 1'b1;
                rp_buf_q <= rep_turn_q;
                setup_q <= SetupCycles;
            end else if (replay_end) begin
                rp_active_q <= 1'b0;
            end

            if (setup_q != 3'd0) begin
                setup_q <= setup_q - 3'd1;
            end

            if (setup_q == 3'd1) begin
                streaming_q <= 1'b1;
                beat_q <= '0;
                if (rp_cut_q) begin
                    kind_q <= KindCut;
                    remain_q <= f1_cut_len_q;
                end else begin
                    kind_q <= KindOrig;
                    remain_q <= {1'b0, rp_bytes_q};
                end
            end else if (issue) begin
                if (issue_final) begin
                    streaming_q <= 1'b0;
                end else if (issue_last) begin
                    kind_q <= next_kind;
                    beat_q <= '0;
                    remain_q <= next_bytes;
                end else begin
                    beat_q <= beat_q + 6'd1;
                    remain_q <= remain_q - 12'd32;
                end
            end
        end
    end

    // Describe the beat at the output
    always_ff @(posedge clk) begin
        if (rst) begin
            avail_q <= 1'b0;
            held_q <= 1'b0;
            out_final_q <= 1'b0;
            out_kind_q <= KindOrig;
            out_last_q <= 1'b0;
        end else begin
            avail_q <= issue | (avail_q & ~consume);
            held_q <= avail_q & ~consume;
            if (issue) begin
                out_final_q <= issue_final;
                out_kind_q <= kind_q;
                out_last_q <= issue_last;
            end
        end
    end

    // Drive the buffer macro ports
    always_comb begin
        buf0_ce = 1'b0;
        buf1_ce = 1'b0;
        buf0_we = 1'b0;
        buf1_we = 1'b0;
        buf0_addr = beat_q;
        buf1_addr = beat_q;
        if (div_valid & ~write_buf) begin
            buf0_ce = 1'b1;
            buf0_we = 1'b1;
            buf0_addr = write_addr;
        end else if (issue & ~rp_buf_q) begin
            buf0_ce = 1'b1;
        end
        if (div_valid & write_buf) begin
            buf1_ce = 1'b1;
            buf1_we = 1'b1;
            buf1_addr = write_addr;
        end else if (issue & rp_buf_q) begin
            buf1_ce = 1'b1;
        end
    end

    assign buf0_wdata = div_data;
    assign buf1_wdata = div_data;

    // Patch fields on the read data
    // Every lane can hold only a few fields, because the TCP header starts on
    // a 4-byte boundary. The lane selects are worked out at issue and
    // registered, so the read data passes through one AND-OR stage only.
    logic [255:0] read_data;
    logic [255:0] patched;
    logic [255:0] record_sel;
    logic [15:0]  total_len;
    logic [15:0]  ip_sum;
    logic [15:0]  tcp_sum;
    logic [31:0]  tcp_seq;
    logic [7:0]   flags_keep;
    logic [7:0]   flags_set;
    logic [255:0] hold_q;
    logic         hold_clk;
    logic [31:0]  lane_seq;
    logic [31:0]  lane_sum;
    logic [31:0]  lane_flags;
    logic [31:0]  lane_zero;
    logic [31:0]  lane_ip;
    logic [31:0]  lane_record;
    logic [31:0]  out_seq_q;
    logic [31:0]  out_sum_q;
    logic [31:0]  out_flags_q;
    logic [31:0]  out_zero_q;
    logic [31:0]  out_ip_q;
    logic [31:0]  out_record_q;
    logic         lanes_clk;

    // Find the patched lanes of the beat being issued
    always_comb begin
        for (int lane = 0; lane < 32; lane++) begin
            logic       head;
            logic       fix;
            logic       tcp_here;
            logic       tcp_after;
            logic [6:0] rel;
            head = (kind_q != KindOrig) & (beat_q < 6'd3);
            fix = (kind_q == KindAlert) | (kind_q == KindReset);
            tcp_here = beat_q == {5'd0, sel_ihl[3]};
            tcp_after = beat_q == ({5'd0, sel_ihl[3]} + 6'd1);
            rel = 7'(lane) - {2'd0, sel_ihl[2:0], 2'b00};
            if (tcp_after) begin
                rel = rel + 7'd32;
            end
            head = head & (tcp_here | tcp_after);
            lane_seq[lane] = head & fix & (rel >= 7'd4) & (rel <= 7'd7);
            lane_flags[lane] = head & (rel == 7'd13);
            lane_sum[lane] = head & ((rel == 7'd16) | (rel == 7'd17));
            lane_zero[lane] = head & fix & ((rel == 7'd18) | (rel == 7'd19));
            lane_ip[lane] = (kind_q != KindOrig) & (beat_q == 6'd0)
                          & ((lane == 2) | (lane == 3) | (lane == 10) | (lane == 11));
            lane_record[lane] = (kind_q == KindAlert)
                              & (((beat_q == {4'd0, sel_hdr_len[6:5]}) & (5'(lane) >= sel_hdr_len[4:0]))
                                 | (beat_q == ({4'd0, sel_hdr_len[6:5]} + 6'd1)));
        end
    end

    // Gate the lane descriptor, so issue drives one cell instead of its enables
    tai_clock_gate u_cg_lanes (
        .clk     (clk),
        .en      (issue),
        .test_en (test_en),
        .gclk    (lanes_clk)
    );

    always_ff @(posedge lanes_clk) begin
        out_keep_q <= issue_keep;
        out_seq_q <= lane_seq;
        out_sum_q <= lane_sum;
        out_flags_q <= lane_flags;
        out_zero_q <= lane_zero;
        out_ip_q <= lane_ip;
        out_record_q <= lane_record;
    end

    // Select the field values of the packet kind
    // Select the read data and record in lanes of 64 bits, each lane from
    // its own copy of the buffer select, which must match rp_buf_q
    for (genvar lane = 0; lane < 4; lane++) begin : g_read_lane
        logic lane_buf;

        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                lane_buf <= 1'b0;
            end else if (start_replay) begin
                lane_buf <= rep_turn_q;
            end
        end

        assign read_data[64*lane +: 64] = lane_buf ? buf1_rdata[64*lane +: 64] : buf0_rdata[64*lane +: 64];
        assign record_sel[64*lane +: 64] = lane_buf ? record_q[1][64*lane +: 64] : record_q[0][64*lane +: 64];
    end

    always_comb begin
        total_len = {4'd0, f1_cut_len_q};
        ip_sum = f2_ip_cut_q;
        tcp_sum = f4_tcp_cut_q;
        tcp_seq = sel_tcp_seq;
        flags_keep = 8'hFE;
        flags_set = 8'h00;
        if (out_kind_q == KindAlert) begin
            total_len = {9'd0, sel_hdr_len} + 16'd24;
            ip_sum = f2_ip_alert_q;
            tcp_sum = f5_tcp_alert_q;
            tcp_seq = f1_seq_alert_q;
            flags_keep = 8'h00;
            flags_set = 8'h18;
        end else if (out_kind_q == KindReset) begin
            total_len = {9'd0, sel_hdr_len};
            ip_sum = f2_ip_reset_q;
            tcp_sum = f5_tcp_reset_q;
            tcp_seq = f2_seq_reset_q;
            flags_keep = 8'h00;
            flags_set = 8'h14;
        end
    end

    // Merge the fields into the lanes
    always_comb begin
        for (int lane = 0; lane < 32; lane++) begin
            logic [7:0] seq_byte;
            logic [7:0] sum_byte;
            logic [7:0] ip_byte;
            logic [7:0] set_bits;
            logic [7:0] keep_bits;
            logic       replaced;
            seq_byte = tcp_seq[8*(3-(lane%4)) +: 8];
            sum_byte = ((lane % 4) == 0) ? tcp_sum[15:8] : tcp_sum[7:0];
            case (lane)
                2: ip_byte = total_len[15:8];
                3: ip_byte = total_len[7:0];
                10: ip_byte = ip_sum[15:8];
                default: ip_byte = ip_sum[7:0];
            endcase
            replaced = out_seq_q[lane] | out_sum_q[lane] | out_zero_q[lane] | out_ip_q[lane] | out_record_q[lane];
            set_bits = ({8{out_seq_q[lane]}} & seq_byte)
                     | ({8{out_sum_q[lane]}} & sum_byte)
                     | ({8{out_ip_q[lane]}} & ip_byte)
                     | ({8{out_flags_q[lane]}} & flags_set)
                     | ({8{out_record_q[lane]}} & record_sel[8*lane +: 8]);
            keep_bits = replaced ? 8'h00 : (out_flags_q[lane] ? flags_keep : 8'hFF);
            patched[8*lane +: 8] = ((read_data[8*lane +: 8] & keep_bits) | set_bits) & {8{out_keep_q[lane]}};
        end
    end

    // Hold a beat that the egress did not take in its first cycle
    tai_clock_gate u_cg_hold (
        .clk     (clk),
        .en      (avail_q & ~consume & ~held_q),
        .test_en (test_en),
        .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_q <= patched;
    end

    assign rep_valid = avail_q;
    assign rep_data = held_q ? hold_q : patched;
    assign rep_keep = out_keep_q;
    assign rep_last = out_last_q;
    assign rep_slot = rp_slot_q;
    assign rep_injected = (out_kind_q == KindAlert) | (out_kind_q == KindReset);
    assign rep_alert = out_kind_q == KindAlert;

endmodule
