// Back-end unit testbench

`timescale 1ns/1ps

module backend_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic test_en = 1'b0;
    logic test_mode = 1'b0;
    logic key_clear = 1'b0;
    int   cycle = 0;
    int   errors = 0;
    bit   forcing = 0;

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
        if (errors > 20) begin
            $fatal(1, "too many errors");
        end
    endtask

    // ------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------

    logic         ctx_valid = 1'b0;
    logic         ctx_ready;
    logic [8:0]   ctx_slot = '0;
    logic [255:0] ctx_key = '0;
    logic         ctx_key256 = 1'b0;
    logic [95:0]  ctx_iv = '0;
    logic [127:0] ctx_hkey = '0;
    logic [31:0]  ctx_tcp_seq = '0;
    logic [63:0]  ctx_rec_seq = '0;
    logic         inst_valid;
    logic         inst_ready = 1'b0;
    logic [8:0]   inst_slot;
    logic [31:0]  inst_tcp_seq;
    logic [63:0]  inst_rec_seq;
    logic         key_rd_req = 1'b0;
    logic [8:0]   key_rd_slot = '0;
    logic [255:0] key_rd_key;
    logic         key_rd_key256;
    logic [95:0]  key_rd_iv;
    logic [127:0] key_rd_h;
    logic         ev_install;
    logic [3:0]   key_ce;
    logic [3:0]   key_we;
    logic [7:0]   key_addr [4];
    logic [255:0] key_wdata [4];
    logic [255:0] key_rdata [4];

    tai_context u_context (
        .clk           (clk),
        .rst           (rst),
        .test_en       (test_en),
        .test_mode     (test_mode),
        .key_clear     (key_clear),
        .ctx_valid     (ctx_valid),
        .ctx_ready     (ctx_ready),
        .ctx_slot      (ctx_slot),
        .ctx_key       (ctx_key),
        .ctx_key256    (ctx_key256),
        .ctx_iv        (ctx_iv),
        .ctx_hkey      (ctx_hkey),
        .ctx_tcp_seq   (ctx_tcp_seq),
        .ctx_rec_seq   (ctx_rec_seq),
        .inst_valid    (inst_valid),
        .inst_ready    (inst_ready),
        .inst_slot     (inst_slot),
        .inst_tcp_seq  (inst_tcp_seq),
        .inst_rec_seq  (inst_rec_seq),
        .key0_ce       (key_ce[0]),
        .key0_we       (key_we[0]),
        .key0_addr     (key_addr[0]),
        .key0_wdata    (key_wdata[0]),
        .key0_rdata    (key_rdata[0]),
        .key1_ce       (key_ce[1]),
        .key1_we       (key_we[1]),
        .key1_addr     (key_addr[1]),
        .key1_wdata    (key_wdata[1]),
        .key1_rdata    (key_rdata[1]),
        .ivh0_ce       (key_ce[2]),
        .ivh0_we       (key_we[2]),
        .ivh0_addr     (key_addr[2]),
        .ivh0_wdata    (key_wdata[2]),
        .ivh0_rdata    (key_rdata[2]),
        .ivh1_ce       (key_ce[3]),
        .ivh1_we       (key_we[3]),
        .ivh1_addr     (key_addr[3]),
        .ivh1_wdata    (key_wdata[3]),
        .ivh1_rdata    (key_rdata[3]),
        .key_rd_req    (key_rd_req),
        .key_rd_slot   (key_rd_slot),
        .key_rd_key    (key_rd_key),
        .key_rd_key256 (key_rd_key256),
        .key_rd_iv     (key_rd_iv),
        .key_rd_h      (key_rd_h),
        .ev_install    (ev_install)
    );

    for (genvar m = 0; m < 4; m++) begin : g_key_macro
        backend_sram #(.Words(256), .Bits(256)) u_macro (
            .clk   (clk),
            .ce    (key_ce[m]),
            .we    (key_we[m]),
            .addr  (key_addr[m]),
            .wdata (key_wdata[m]),
            .rdata (key_rdata[m])
        );
    end

    logic       vrd_valid = 1'b0;
    logic       vrd_ready;
    logic [8:0] vrd_slot = '0;
    logic [7:0] vrd_alert = '0;
    logic       vset_valid;
    logic       vset_ready = 1'b0;
    logic [8:0] vset_slot;
    logic [7:0] vset_desc;
    logic       ev_verdict;

    tai_verdict u_verdict (
        .clk        (clk),
        .rst        (rst),
        .vrd_valid  (vrd_valid),
        .vrd_ready  (vrd_ready),
        .vrd_slot   (vrd_slot),
        .vrd_alert  (vrd_alert),
        .vset_valid (vset_valid),
        .vset_ready (vset_ready),
        .vset_slot  (vset_slot),
        .vset_desc  (vset_desc),
        .ev_verdict (ev_verdict)
    );

    logic            div_free;
    logic            div_valid = 1'b0;
    logic            div_first = 1'b0;
    logic            div_last = 1'b0;
    logic [255:0]    div_data = '0;
    logic [31:0]     div_keep = '0;
    logic [8:0]      div_slot = '0;
    logic [63:0]     div_seq = '0;
    logic [7:0]      div_desc = '0;
    logic            div_alert = 1'b0;
    logic [31:0]     div_tcp_seq = '0;
    logic [6:0]      div_hdr_len = '0;
    logic            div_cut = 1'b0;
    logic [10:0]     div_kept = '0;
    logic [15:0]     div_kept_sum = '0;
    logic [1:0]      hold_valid;
    logic [1:0][8:0] hold_slot;
    logic            start_valid;
    logic            start_ready;
    logic [8:0]      start_slot;
    logic [63:0]     start_seq;
    logic [7:0]      start_desc;
    logic            done_valid;
    logic            done_ready;
    logic [191:0]    done_record;
    int              alert_latency = 0;
    logic            alert_busy;
    logic [8:0]      alert_busy_slot;
    logic [1:0]      buf_ce;
    logic [1:0]      buf_we;
    logic [5:0]      buf_addr [2];
    logic [255:0]    buf_wdata [2];
    logic [255:0]    buf_rdata [2];
    logic            rep_valid;
    logic            rep_ready;
    logic [255:0]    rep_data;
    logic [31:0]     rep_keep;
    logic            rep_last;
    logic [8:0]      rep_slot;
    logic            rep_injected;
    logic            rep_alert;

    tai_inject u_inject (
        .clk          (clk),
        .rst          (rst),
        .test_en      (test_en),
        .div_free     (div_free),
        .div_valid    (div_valid),
        .div_first    (div_first),
        .div_last     (div_last),
        .div_data     (div_data),
        .div_keep     (div_keep),
        .div_slot     (div_slot),
        .div_seq      (div_seq),
        .div_desc     (div_desc),
        .div_alert    (div_alert),
        .div_tcp_seq  (div_tcp_seq),
        .div_hdr_len  (div_hdr_len),
        .div_cut      (div_cut),
        .div_kept     (div_kept),
        .div_kept_sum (div_kept_sum),
        .hold_valid   (hold_valid),
        .hold_slot    (hold_slot),
        .start_valid  (start_valid),
        .start_ready  (start_ready),
        .start_slot   (start_slot),
        .start_seq    (start_seq),
        .start_desc   (start_desc),
        .done_valid   (done_valid),
        .done_ready   (done_ready),
        .done_record  (done_record),
        .buf0_ce      (buf_ce[0]),
        .buf0_we      (buf_we[0]),
        .buf0_addr    (buf_addr[0]),
        .buf0_wdata   (buf_wdata[0]),
        .buf0_rdata   (buf_rdata[0]),
        .buf1_ce      (buf_ce[1]),
        .buf1_we      (buf_we[1]),
        .buf1_addr    (buf_addr[1]),
        .buf1_wdata   (buf_wdata[1]),
        .buf1_rdata   (buf_rdata[1]),
        .rep_valid    (rep_valid),
        .rep_ready    (rep_ready),
        .rep_data     (rep_data),
        .rep_keep     (rep_keep),
        .rep_last     (rep_last),
        .rep_slot     (rep_slot),
        .rep_injected (rep_injected),
        .rep_alert    (rep_alert)
    );

    for (genvar m = 0; m < 2; m++) begin : g_buffer_macro
        backend_sram #(.Words(64), .Bits(256)) u_macro (
            .clk   (clk),
            .ce    (buf_ce[m]),
            .we    (buf_we[m]),
            .addr  (buf_addr[m]),
            .wdata (buf_wdata[m]),
            .rdata (buf_rdata[m])
        );
    end

    backend_alert_stub u_alert (
        .clk         (clk),
        .rst         (rst),
        .latency     (alert_latency),
        .start_valid (start_valid),
        .start_ready (start_ready),
        .start_slot  (start_slot),
        .start_seq   (start_seq),
        .start_desc  (start_desc),
        .done_valid  (done_valid),
        .done_ready  (done_ready),
        .done_record (done_record),
        .busy        (alert_busy),
        .busy_slot   (alert_busy_slot)
    );

    logic         thr_valid = 1'b0;
    logic         thr_ready;
    logic [255:0] thr_data = '0;
    logic [31:0]  thr_keep = '0;
    logic         thr_last = 1'b0;
    logic [8:0]   thr_slot = '0;
    logic         out_tvalid;
    logic         out_tready = 1'b0;
    logic [255:0] out_tdata;
    logic [31:0]  out_tkeep;
    logic         out_tlast;
    logic [9:0]   out_tuser;
    logic         ev_seg_out;
    logic         ev_alert;
    logic         ev_reset;

    tai_egress u_egress (
        .clk          (clk),
        .rst          (rst),
        .test_en      (test_en),
        .thr_valid    (thr_valid),
        .thr_ready    (thr_ready),
        .thr_data     (thr_data),
        .thr_keep     (thr_keep),
        .thr_last     (thr_last),
        .thr_slot     (thr_slot),
        .rep_valid    (rep_valid),
        .rep_ready    (rep_ready),
        .rep_data     (rep_data),
        .rep_keep     (rep_keep),
        .rep_last     (rep_last),
        .rep_slot     (rep_slot),
        .rep_injected (rep_injected),
        .rep_alert    (rep_alert),
        .out_tvalid   (out_tvalid),
        .out_tready   (out_tready),
        .out_tdata    (out_tdata),
        .out_tkeep    (out_tkeep),
        .out_tlast    (out_tlast),
        .out_tuser    (out_tuser),
        .ev_seg_out   (ev_seg_out),
        .ev_alert     (ev_alert),
        .ev_reset     (ev_reset)
    );

    // ------------------------------------------------------------------
    // Port rules that hold in every cycle
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst & (ctx_ready | vrd_ready | out_tvalid)) begin
            fail("a port is open during reset");
        end
        if (key_rd_req & (|key_we)) begin
            fail("key store written in a key read cycle");
        end
        if (test_mode & ctx_ready & ~forcing) begin
            fail("ctx_ready high in test mode");
        end
        if (div_valid & div_first & ~div_free) begin
            fail("bench sent a diverted segment without a free buffer");
        end
    end

    // ------------------------------------------------------------------
    // Context port
    // ------------------------------------------------------------------

    typedef struct packed {
        logic [8:0]   slot;
        logic [255:0] key;
        logic         key256;
        logic [95:0]  iv;
        logic [127:0] hkey;
        logic [31:0]  tcp_seq;
        logic [63:0]  rec_seq;
    } install_t;

    install_t     install_queue [$];
    logic [255:0] stored_key [512];
    logic [224:0] stored_ivh [512];
    bit           stored [512];
    int           installs_entered = 0;
    int           installs_accepted = 0;
    bit           install_taken = 0;
    int           install_events = 0;
    int           read_checks = 0;
    int           blocked_by_read = 0;
    logic         read_pending = 1'b0;
    logic [8:0]   read_slot;
    bit           context_phase = 0;
    bit           verdict_phase = 0;

    always @(posedge clk) begin
        if (ev_install) begin
            install_events++;
        end
        // Check the read before this edge's install updates the reference
        if (read_pending) begin
            if ((key_rd_key != stored_key[read_slot])
                | ({key_rd_key256, key_rd_iv, key_rd_h} != stored_ivh[read_slot])) begin
                fail($sformatf("key read of slot %0d differs", read_slot));
            end
            read_checks++;
        end
        if (context_phase & inst_valid & inst_ready) begin
            install_t expected;
            if (install_queue.size() == 0) begin
                fail("install entered without one accepted");
            end else begin
                expected = install_queue.pop_front();
                if ((inst_slot != expected.slot) | (inst_tcp_seq != expected.tcp_seq)
                    | (inst_rec_seq != expected.rec_seq)) begin
                    fail("install fields differ");
                end
                installs_entered++;
            end
        end
        // Update the reference when the key store is written, which may be
        // cycles after the install entered
        if (key_we[0] | key_we[1]) begin
            stored_key[{key_we[1], key_addr[key_we[1]]}] = key_wdata[key_we[1]];
            stored_ivh[{key_we[1], key_addr[key_we[1]]}] = key_wdata[2 + key_we[1]][224:0];
            stored[{key_we[1], key_addr[key_we[1]]}] = 1;
        end
        if (u_context.write_q & key_rd_req) begin
            blocked_by_read++;
        end
        read_pending <= key_rd_req & stored[key_rd_slot];
        read_slot <= key_rd_slot;
    end

    task automatic context_test();
        install_t item;
        $display("context: installs with key reads in between");
        context_phase = 1;
        fork
            begin
                while (installs_accepted < 300) begin
                    @(negedge clk);
                    if (!ctx_valid || install_taken) begin
                        install_taken = 0;
                        item.slot = 9'($urandom_range(511));
                        item.key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
                        item.key256 = 1'($urandom);
                        item.iv = {$urandom, $urandom, $urandom};
                        item.hkey = {$urandom, $urandom, $urandom, $urandom};
                        item.tcp_seq = $urandom;
                        item.rec_seq = {$urandom, $urandom};
                        ctx_valid = (installs_accepted < 300) && ($urandom_range(3) != 0);
                        {ctx_slot, ctx_key, ctx_key256, ctx_iv, ctx_hkey, ctx_tcp_seq, ctx_rec_seq} = item;
                    end
                end
                ctx_valid = 1'b0;
            end
            begin
                while (installs_accepted < 300) begin
                    @(negedge clk);
                    inst_ready = 1'($urandom_range(3) != 0);
                    key_rd_req = $urandom_range(2) == 0;
                    key_rd_slot = 9'($urandom_range(511));
                end
                key_rd_req = 1'b0;
            end
        join
        inst_ready = 1'b1;
        repeat (4) @(negedge clk);
        inst_ready = 1'b0;
        context_phase = 0;
        if (install_queue.size() != 0) begin
            fail("installs left in the context register");
        end
        if (installs_entered != 300) begin
            fail($sformatf("%0d installs entered, 300 sent", installs_entered));
        end
        if (install_events != 300) begin
            fail($sformatf("%0d install events, 300 sent", install_events));
        end
        if (blocked_by_read == 0) begin
            fail("no install met a key read");
        end
        $display("context: %0d installs, %0d key reads checked, %0d install cycles yielded to a read",
                 installs_entered, read_checks, blocked_by_read);
    endtask

    // Record every accepted install for the entry check
    always @(posedge clk) begin
        if (context_phase & ctx_valid & ctx_ready) begin
            install_queue.push_back({ctx_slot, ctx_key, ctx_key256, ctx_iv, ctx_hkey, ctx_tcp_seq, ctx_rec_seq});
            installs_accepted++;
            install_taken = 1;
        end
    end

    task automatic test_mode_test();
        $display("context: test mode and key clear");
        // Park one install in the register
        @(negedge clk);
        inst_ready = 1'b0;
        ctx_valid = 1'b1;
        ctx_slot = 9'd77;
        ctx_key = {8{32'hA5A5_5A5A}};
        ctx_iv = '1;
        ctx_hkey = '1;
        ctx_tcp_seq = 32'h1234_5678;
        ctx_rec_seq = 64'h55;
        do @(negedge clk); while (!u_context.full_q);
        ctx_valid = 1'b0;
        if (!inst_valid | (u_context.key_q == '0)) begin
            fail("install not parked in the context register");
        end

        // Enter test mode with the context port still driven
        test_mode = 1'b1;
        ctx_valid = 1'b1;
        repeat (2) @(negedge clk);
        key_clear = 1'b1;
        repeat (3) @(negedge clk);
        key_clear = 1'b0;
        if (inst_valid | (u_context.key_q != '0) | (u_context.iv_q != '0) | (u_context.hkey_q != '0)
            | (inst_slot != '0) | (inst_tcp_seq != '0) | (inst_rec_seq != '0)) begin
            fail("key clear left context data");
        end

        // A scanned-in ready must still load only zeros
        forcing = 1;
        force u_context.ready_q = 1'b1;
        @(negedge clk);
        release u_context.ready_q;
        forcing = 0;
        @(negedge clk);
        if ((u_context.key_q != '0) | (u_context.iv_q != '0) | (u_context.hkey_q != '0)) begin
            fail("capture in test mode loaded context data");
        end
        ctx_valid = 1'b0;

        // Leave test mode through a core reset
        test_mode = 1'b0;
        rst = 1'b1;
        repeat (32) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        if (!ctx_ready) begin
            fail("ctx_ready low after reset");
        end
    endtask

    // ------------------------------------------------------------------
    // Verdict port
    // ------------------------------------------------------------------

    logic [16:0] verdict_queue [$];
    int          verdicts_sent = 0;
    int          verdicts_taken = 0;
    int          verdict_events = 0;
    bit          verdict_taken = 0;

    always @(posedge clk) begin
        if (ev_verdict) begin
            verdict_events++;
        end
        if (vrd_valid & vrd_ready) begin
            verdict_queue.push_back({vrd_slot, vrd_alert});
            verdicts_sent++;
            verdict_taken = 1;
        end
        if (vset_valid & vset_ready) begin
            if (verdict_queue.size() == 0) begin
                fail("verdict out of nothing");
            end else if (verdict_queue.pop_front() != {vset_slot, vset_desc}) begin
                fail("verdict fields or order differ");
            end
            verdicts_taken++;
        end
    end

    task automatic verdict_test();
        $display("verdict: random traffic with back-pressure");
        verdict_phase = 1;
        repeat (2000) begin
            @(negedge clk);
            if (!vrd_valid || verdict_taken) begin
                verdict_taken = 0;
                vrd_valid = 1'($urandom_range(3) != 0);
                vrd_slot = 9'($urandom);
                vrd_alert = 8'($urandom);
            end
            vset_ready = (cycle % 600 < 300) ? 1'b1 : 1'($urandom_range(2) == 0);
        end
        vset_ready = 1'b1;
        while (vrd_valid & ~verdict_taken) @(negedge clk);
        vrd_valid = 1'b0;
        repeat (4) @(negedge clk);
        verdict_phase = 0;
        if ((verdicts_sent != verdicts_taken) | (verdict_queue.size() != 0)
            | (verdict_events != verdicts_sent)) begin
            fail($sformatf("verdicts sent %0d taken %0d events %0d", verdicts_sent, verdicts_taken, verdict_events));
        end
        $display("verdict: %0d verdicts in order", verdicts_taken);
    endtask

    // ------------------------------------------------------------------
    // Inject and egress
    // ------------------------------------------------------------------

    typedef struct packed {
        logic       injected;
        logic [8:0] slot;
        logic [7:0] beats;
    } packet_t;

    packet_t      replay_packets [$];
    logic [287:0] replay_beats [$];
    packet_t      through_packets [$];
    logic [287:0] through_beats [$];
    string        case_dir;
    bit           random_ready = 0;
    bit           through_on = 0;
    bit           divert_done = 0;
    bit           through_done = 0;
    int           alerts_expected;
    int           resets_expected;
    int           packets_expected;
    int           alert_events = 0;
    int           reset_events = 0;
    int           segment_events = 0;
    int           packets_seen = 0;
    int           replay_seen = 0;
    int           replay_due = 0;
    int           back_to_back = 0;
    int           free_waits = 0;

    task automatic load_packets(input string name, input bit replay);
        int    fd;
        string tag;
        packet_t header;
        logic         injected;
        logic [8:0]   slot;
        logic [7:0]   count;
        logic [31:0]  keep;
        logic [255:0] data;
        fd = $fopen({case_dir, "/", name}, "r");
        if (fd == 0) begin
            $fatal(1, "cannot open %s/%s", case_dir, name);
        end
        while ($fscanf(fd, "%s", tag) == 1 && tag != "E") begin
            if (tag == "P") begin
                void'($fscanf(fd, " %h %h %h", injected, slot, count));
                header.injected = injected;
                header.slot = slot;
                header.beats = count;
                if (replay) begin
                    replay_packets.push_back(header);
                end else begin
                    through_packets.push_back(header);
                end
            end else begin
                void'($fscanf(fd, " %h %h", keep, data));
                if (replay) begin
                    replay_beats.push_back({keep, data});
                end else begin
                    through_beats.push_back({keep, data});
                end
            end
        end
        $fclose(fd);
    endtask

    // Output checker
    bit         in_packet = 0;
    bit         from_replay;
    int         beats_left;
    logic [9:0] packet_user;

    always @(posedge clk) begin
        if (ev_alert) begin
            alert_events++;
        end
        if (ev_reset) begin
            reset_events++;
        end
        if (ev_seg_out) begin
            segment_events++;
        end
        if (out_tvalid & out_tready) begin
            logic [287:0] expected;
            packet_t header;
            if (!in_packet) begin
                from_replay = out_tuser[8:0] < 9'd400;
                if (from_replay ? (replay_packets.size() == 0) : (through_packets.size() == 0)) begin
                    fail($sformatf("unexpected packet slot %0d", out_tuser[8:0]));
                    header = '0;
                end else begin
                    header = from_replay ? replay_packets[0] : through_packets[0];
                    if (from_replay) begin
                        replay_packets.delete(0);
                    end else begin
                        through_packets.delete(0);
                    end
                end
                if ({header.injected, header.slot} != out_tuser) begin
                    fail($sformatf("packet tuser %h, expected %h", out_tuser, {header.injected, header.slot}));
                end
                beats_left = int'(header.beats);
                packet_user = out_tuser;
                in_packet = 1;
            end
            if (out_tuser != packet_user) begin
                fail("tuser changed inside a packet");
            end
            if (from_replay ? (replay_beats.size() == 0) : (through_beats.size() == 0)) begin
                fail("beat beyond the expected stream");
                expected = '0;
            end else begin
                expected = from_replay ? replay_beats[0] : through_beats[0];
                if (from_replay) begin
                    replay_beats.delete(0);
                end else begin
                    through_beats.delete(0);
                end
            end
            if ({out_tkeep, out_tdata} != expected) begin
                fail($sformatf("slot %0d beat %0d differs\n  got  %h %h\n  want %h %h", out_tuser[8:0],
                               int'(header.beats) - beats_left, out_tkeep, out_tdata, expected[287:256],
                               expected[255:0]));
            end
            beats_left--;
            if (out_tlast != (beats_left == 0)) begin
                fail("tlast misplaced");
            end
            if (out_tlast) begin
                in_packet = 0;
                packets_seen++;
                if (from_replay) begin
                    replay_seen++;
                end
            end
        end
    end

    // Buffer occupancy
    int occupancy_start [2];

    always @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (hold_valid[b] & !u_inject.busy_q[b]) begin
                fail("hold differs from buffer state");
            end
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_occupancy
        logic previous = 1'b0;
        always @(posedge clk) begin
            previous <= hold_valid[b];
            if (hold_valid[b] & ~previous) begin
                occupancy_start[b] = cycle;
                if (hold_slot[b] != div_slot) begin
                    fail("hold slot differs from the diverted slot");
                end
            end
            if (~hold_valid[b] & previous & ~random_ready) begin
                $display("inject: slot %0d held buffer %0d for %0d cycles", hold_slot[b], b,
                         cycle - occupancy_start[b]);
            end
        end
    end

    // Diverted segment driver
    task automatic divert_driver();
        int fd;
        string tag;
        logic [8:0]  slot;
        logic [63:0] seq;
        logic [7:0]  desc;
        logic        alert;
        logic [31:0] tcp_seq;
        logic [6:0]  hdr_len;
        logic        cut;
        logic [10:0] kept;
        logic [15:0] kept_sum;
        logic [7:0]  beats;
        logic [7:0]  gap;
        logic [31:0] keep;
        logic [255:0] data;
        bit          mode;
        int          segments;
        int          last_end;
        fd = $fopen({case_dir, "/div.txt"}, "r");
        if (fd == 0) begin
            $fatal(1, "cannot open div.txt");
        end
        segments = 0;
        last_end = -10;
        while ($fscanf(fd, "%s", tag) == 1 && tag != "E") begin
            if (tag == "M") begin
                void'($fscanf(fd, " %h", mode));
                // Drain before the mode changes
                while (replay_seen != replay_due || in_packet) @(negedge clk);
                random_ready = mode;
                through_on = mode;
                alert_latency = mode ? 0 : 44;
                if (mode) begin
                    $display("inject: group with back-pressure and through traffic");
                end else begin
                    $display("inject: group at full rate, alert engine at 44 cycles");
                end
            end else begin
                void'($fscanf(fd, " %h %h %h %h %h %h %h %h %h %h %h", slot, seq, desc, alert, tcp_seq, hdr_len,
                              cut, kept, kept_sum, beats, gap));
                repeat (int'(gap)) @(negedge clk);
                while (!div_free) begin
                    free_waits++;
                    @(negedge clk);
                end
                if (cycle == last_end + 1) begin
                    back_to_back++;
                end
                for (int i = 0; i < int'(beats); i++) begin
                    void'($fscanf(fd, "%s %h %h", tag, keep, data));
                    div_valid = 1'b1;
                    div_first = i == 0;
                    div_last = i == int'(beats) - 1;
                    div_data = data;
                    div_keep = keep;
                    div_slot = slot;
                    div_seq = (i == 0) ? seq : 64'($urandom);
                    div_desc = (i == 0) ? desc : 8'($urandom);
                    div_alert = (i == 0) ? alert : 1'($urandom);
                    div_tcp_seq = (i == 0) ? tcp_seq : $urandom;
                    div_hdr_len = (i == 0) ? hdr_len : 7'($urandom);
                    div_cut = div_last ? cut : 1'($urandom);
                    div_kept = div_last ? kept : 11'($urandom);
                    div_kept_sum = div_last ? kept_sum : 16'($urandom);
                    @(negedge clk);
                end
                last_end = cycle - 1;
                replay_due += cut ? (alert ? 3 : 2) : 1;
                div_valid = 1'b0;
                div_first = 1'b0;
                div_last = 1'b0;
                segments++;
            end
        end
        $fclose(fd);
        divert_done = 1;
        $display("inject: %0d segments diverted, %0d back to back, %0d cycles waiting for a free buffer",
                 segments, back_to_back, free_waits);
    endtask

    // Through traffic driver
    task automatic through_driver();
        int fd;
        string tag;
        logic [8:0]  slot;
        logic [7:0]  beats;
        logic [7:0]  gap;
        logic [31:0] keep;
        logic [255:0] data;
        fd = $fopen({case_dir, "/thr.txt"}, "r");
        if (fd == 0) begin
            $fatal(1, "cannot open thr.txt");
        end
        while (!through_on) @(negedge clk);
        while ($fscanf(fd, "%s", tag) == 1 && tag != "E") begin
            void'($fscanf(fd, " %h %h %h", slot, beats, gap));
            repeat (int'(gap)) @(negedge clk);
            for (int i = 0; i < int'(beats); i++) begin
                void'($fscanf(fd, "%s %h %h", tag, keep, data));
                thr_valid = 1'b1;
                thr_data = data;
                thr_keep = keep;
                thr_slot = slot;
                thr_last = i == int'(beats) - 1;
                do @(posedge clk); while (!thr_ready);
                @(negedge clk);
                thr_valid = 1'b0;
            end
        end
        $fclose(fd);
        through_done = 1;
    endtask

    always @(negedge clk) begin
        out_tready = random_ready ? ($urandom_range(3) != 0) : 1'b1;
    end

    // Through latency with an idle port
    task automatic latency_test();
        int accepted [3];
        int worst;
        $display("egress: through latency");
        through_packets.push_back({1'b0, 9'd450, 8'd3});
        for (int i = 0; i < 3; i++) begin
            through_beats.push_back({32'hFFFF_FFFF, {8{32'(i + 32'hC0DE_0000)}}});
        end
        worst = 0;
        fork
            begin
                for (int i = 0; i < 3; i++) begin
                    @(negedge clk);
                    thr_valid = 1'b1;
                    thr_data = {8{32'(i + 32'hC0DE_0000)}};
                    thr_keep = '1;
                    thr_slot = 9'd450;
                    thr_last = i == 2;
                    do @(posedge clk); while (!thr_ready);
                    accepted[i] = cycle;
                end
                @(negedge clk);
                thr_valid = 1'b0;
            end
            begin
                for (int i = 0; i < 3; i++) begin
                    do @(posedge clk); while (!(out_tvalid & out_tready));
                    if (cycle - accepted[i] > worst) begin
                        worst = cycle - accepted[i];
                    end
                end
            end
        join
        if (worst != 2) begin
            fail($sformatf("through latency %0d cycles, 2 expected", worst));
        end
        $display("egress: thr_* to out_tvalid in %0d cycles", worst);
    endtask

    task automatic stream_test();
        int fd;
        int timeout;
        if (!$value$plusargs("cases=%s", case_dir)) begin
            $fatal(1, "+cases=<folder> missing");
        end
        load_packets("expect_replay.txt", 1);
        load_packets("expect_through.txt", 0);
        fd = $fopen({case_dir, "/counts.txt"}, "r");
        void'($fscanf(fd, "%h %h %h", alerts_expected, resets_expected, packets_expected));
        $fclose(fd);
        $display("inject: %0d replay and %0d through packets expected", replay_packets.size(),
                 through_packets.size());
        fork
            divert_driver();
            through_driver();
        join
        timeout = 0;
        while ((replay_packets.size() != 0 || through_packets.size() != 0 || in_packet) && timeout < 20000) begin
            @(negedge clk);
            timeout++;
        end
        random_ready = 0;
        repeat (8) @(negedge clk);
        if (replay_packets.size() != 0 || through_packets.size() != 0) begin
            fail($sformatf("%0d replay and %0d through packets never left", replay_packets.size(),
                           through_packets.size()));
        end
        if (hold_valid != 2'b00) begin
            fail("a buffer is still held");
        end
        if ((alert_events != alerts_expected) | (reset_events != resets_expected)
            | (segment_events != packets_expected)) begin
            fail($sformatf("events: alerts %0d/%0d resets %0d/%0d segments %0d/%0d", alert_events,
                           alerts_expected, reset_events, resets_expected, segment_events, packets_expected));
        end
        if (back_to_back == 0) begin
            fail("no two segments were diverted back to back");
        end
        if (free_waits == 0) begin
            fail("no segment waited for a free buffer");
        end
        $display("inject: %0d packets checked byte for byte, %0d alert and %0d reset events", packets_seen,
                 alert_events, reset_events);
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        repeat (10) @(negedge clk);
        rst = 1'b0;
        repeat (2) @(negedge clk);
        context_test();
        test_mode_test();
        verdict_test();
        stream_test();
        latency_test();
        if (errors != 0) begin
            $fatal(1, "backend: FAIL with %0d errors", errors);
        end
        $display("backend: PASS");
        $finish;
    end

    initial begin
        #2ms;
        $display("busy %b written %b rp_active %b setup %0d streaming %b avail %b replay_ok %b start_pending %b job %b record_ok %b",
                 u_inject.busy_q, u_inject.written_q, u_inject.rp_active_q, u_inject.setup_q, u_inject.streaming_q,
                 u_inject.avail_q, u_inject.replay_ok, u_inject.start_pending_q, u_inject.job_active_q, u_inject.record_ok);
        $display("replay left %0d through left %0d packets seen %0d", replay_packets.size(), through_packets.size(), packets_seen);
        $fatal(1, "backend: timeout");
    end

endmodule
