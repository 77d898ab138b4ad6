// Pipeline unit testbench

module tb_pipeline;

  logic         clk;
  logic         rst;

  logic         in_tvalid;
  logic         in_tready;
  logic [255:0] in_tdata;
  logic [31:0]  in_tkeep;
  logic         in_tlast;
  logic [8:0]   in_tuser;
  logic         inst_valid;
  logic         inst_ready;
  logic         inst_full;
  logic [8:0]   inst_slot;
  logic [31:0]  inst_tcp_seq;
  logic [63:0]  inst_rec_seq;
  logic         vset_valid;
  logic         vset_ready;
  logic [8:0]   vset_slot;
  logic [7:0]   vset_desc;
  logic         thr_valid;
  logic         thr_ready;
  logic [255:0] thr_data;
  logic [31:0]  thr_keep;
  logic         thr_last;
  logic [8:0]   thr_slot;
  logic         div_free;
  logic         div_valid;
  logic         div_first;
  logic         div_last;
  logic [255:0] div_data;
  logic [31:0]  div_keep;
  logic [8:0]   div_slot;
  logic [63:0]  div_seq;
  logic [7:0]   div_desc;
  logic         div_alert;
  logic [31:0]  div_tcp_seq;
  logic [6:0]   div_hdr_len;
  logic         div_cut;
  logic [10:0]  div_kept;
  logic [15:0]  div_kept_sum;
  logic         ev_seg_in;
  logic         ev_dropped;
  logic         ev_cut;
  logic         ev_oos;
  logic [8:0]   stat_slot;
  logic [15:0]  stat_flags;

  logic         rec_ce [2];
  logic         rec_we [2];
  logic [7:0]   rec_addr [2];
  logic [127:0] rec_wdata [2];
  logic [127:0] rec_rdata [2];
  logic         tcp_ce [2];
  logic         tcp_we [2];
  logic [7:0]   tcp_addr [2];
  logic [63:0]  tcp_wdata [2];
  logic [63:0]  tcp_rdata [2];
  logic [3:0]   bist_fail;

  tai_pipeline dut (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .in_tvalid    (in_tvalid),
    .in_tready    (in_tready),
    .in_tdata     (in_tdata),
    .in_tkeep     (in_tkeep),
    .in_tlast     (in_tlast),
    .in_tuser     (in_tuser),
    .inst_valid   (inst_valid),
    .inst_ready   (inst_ready),
    .inst_full    (inst_full),
    .inst_slot    (inst_slot),
    .inst_tcp_seq (inst_tcp_seq),
    .inst_rec_seq (inst_rec_seq),
    .hold_valid   (3'd0),
    .hold_slot    ('0),
    .vset_valid   (vset_valid),
    .vset_ready   (vset_ready),
    .vset_slot    (vset_slot),
    .vset_desc    (vset_desc),
    .thr_valid    (thr_valid),
    .thr_ready    (thr_ready),
    .thr_data     (thr_data),
    .thr_keep     (thr_keep),
    .thr_last     (thr_last),
    .thr_slot     (thr_slot),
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
    .ev_seg_in    (ev_seg_in),
    .ev_dropped   (ev_dropped),
    .ev_cut       (ev_cut),
    .ev_oos       (ev_oos),
    .stat_slot    (stat_slot),
    .stat_flags   (stat_flags),
    .rec0_ce      (rec_ce[0]),
    .rec0_we      (rec_we[0]),
    .rec0_addr    (rec_addr[0]),
    .rec0_wdata   (rec_wdata[0]),
    .rec0_rdata   (rec_rdata[0]),
    .rec1_ce      (rec_ce[1]),
    .rec1_we      (rec_we[1]),
    .rec1_addr    (rec_addr[1]),
    .rec1_wdata   (rec_wdata[1]),
    .rec1_rdata   (rec_rdata[1]),
    .tcp0_ce      (tcp_ce[0]),
    .tcp0_we      (tcp_we[0]),
    .tcp0_addr    (tcp_addr[0]),
    .tcp0_wdata   (tcp_wdata[0]),
    .tcp0_rdata   (tcp_rdata[0]),
    .tcp1_ce      (tcp_ce[1]),
    .tcp1_we      (tcp_we[1]),
    .tcp1_addr    (tcp_addr[1]),
    .tcp1_wdata   (tcp_wdata[1]),
    .tcp1_rdata   (tcp_rdata[1])
  );

  // State macros behind their wrappers
  for (genvar h = 0; h < 2; h++) begin : g_half
    tai_sram_256x128 u_rec (
      .clk         (clk),
      .rst         (rst),
      .ce          (rec_ce[h]),
      .we          (rec_we[h]),
      .addr        (rec_addr[h]),
      .wdata       (rec_wdata[h]),
      .rdata       (rec_rdata[h]),
      .bist_en     (1'b0),
      .bist_we     (1'b0),
      .bist_cmp    (1'b0),
      .bist_addr   (8'd0),
      .bist_wdata  (1'b0),
      .bist_expect (1'b0),
      .bist_fail   (bist_fail[h])
    );

    tai_sram_256x64 u_tcp (
      .clk         (clk),
      .rst         (rst),
      .ce          (tcp_ce[h]),
      .we          (tcp_we[h]),
      .addr        (tcp_addr[h]),
      .wdata       (tcp_wdata[h]),
      .rdata       (tcp_rdata[h]),
      .bist_en     (1'b0),
      .bist_we     (1'b0),
      .bist_cmp    (1'b0),
      .bist_addr   (8'd0),
      .bist_wdata  (1'b0),
      .bist_expect (1'b0),
      .bist_fail   (bist_fail[2+h])
    );
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Expected outputs
  typedef struct {
    int           slot;
    int           beats;
    logic [63:0]  seq;
    logic [7:0]   desc;
    logic         alert;
    logic [31:0]  tcp_seq;
    int           hdr_len;
    logic         cut;
    int           kept;
    logic [15:0]  sum;
    logic         check;
  } packet_t;

  packet_t      thr_expect [$];
  packet_t      div_expect [$];
  logic [255:0] thr_beat_data [$];
  logic [31:0]  thr_beat_keep [$];
  logic         thr_beat_last [$];
  logic [255:0] div_beat_data [$];
  logic [31:0]  div_beat_keep [$];
  logic         div_beat_last [$];
  int           status_slot [$];
  logic [15:0]  status_value [$];
  int           expect_seg_in;
  int           expect_dropped;
  int           expect_cut;
  int           expect_oos;
  int           errors;
  int           cycle;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  string folder;

  initial begin
    int     handle;
    string  kind;
    int     count;
    packet_t entry;
    logic [255:0] data;
    logic [31:0]  keep;
    int     last;
    int     through;
    int     diverted;
    int     alert;
    int     cut;
    int     check;
    int     code;

    if (!$value$plusargs("cases=%s", folder)) begin
      folder = ".";
    end
    handle = $fopen({folder, "/expected.txt"}, "r");
    if (handle == 0) begin
      $display("FAIL: no expected.txt in %s", folder);
      $finish;
    end
    code = $fscanf(handle, "%s %d %d %d %d", kind, expect_seg_in, expect_dropped, expect_cut, expect_oos);
    code = $fscanf(handle, "%s %d %d", kind, through, diverted);
    while ($fscanf(handle, "%s", kind) == 1) begin
      if (kind == "T") begin
        code = $fscanf(handle, "%d %d", entry.slot, entry.beats);
        thr_expect.push_back(entry);
        for (int b = 0; b < entry.beats; b++) begin
          code = $fscanf(handle, "%h %h %d", data, keep, last);
          thr_beat_data.push_back(data);
          thr_beat_keep.push_back(keep);
          thr_beat_last.push_back(last != 0);
        end
      end else if (kind == "D") begin
        code = $fscanf(handle, "%d %d %h %h %d %h %d %d %d %h %d", entry.slot, entry.beats, entry.seq, entry.desc,
                       alert, entry.tcp_seq, entry.hdr_len, cut, entry.kept, entry.sum, check);
        entry.alert = alert != 0;
        entry.cut = cut != 0;
        entry.check = check != 0;
        div_expect.push_back(entry);
        for (int b = 0; b < entry.beats; b++) begin
          code = $fscanf(handle, "%h %h %d", data, keep, last);
          div_beat_data.push_back(data);
          div_beat_keep.push_back(keep);
          div_beat_last.push_back(last != 0);
        end
      end else if (kind == "Q") begin
        code = $fscanf(handle, "%d %h", count, data[15:0]);
        status_slot.push_back(count);
        status_value.push_back(data[15:0]);
      end
    end
    $fclose(handle);
    $display("expected: %0d through, %0d diverted, %0d status checks", thr_expect.size(), div_expect.size(),
             status_slot.size());
  end

  // Check the through stream
  packet_t thr_current;
  int      thr_beat_index;
  int      thr_seen;

  always @(negedge clk) begin
    if (!rst && thr_valid && thr_ready) begin
      if (thr_beat_data.size() == 0) begin
        fail($sformatf("unexpected through beat, slot %0d", thr_slot));
      end else begin
        if (thr_beat_index == 0) begin
          thr_current = thr_expect.pop_front();
          latency_check();
        end
        if (thr_slot != 9'(thr_current.slot)) begin
          fail($sformatf("through slot %0d, expected %0d", thr_slot, thr_current.slot));
        end
        if (thr_data != thr_beat_data[0] || thr_keep != thr_beat_keep[0] || thr_last != thr_beat_last[0]) begin
          fail($sformatf("through beat %0d of slot %0d differs", thr_beat_index, thr_current.slot));
        end
        void'(thr_beat_data.pop_front());
        void'(thr_beat_keep.pop_front());
        void'(thr_beat_last.pop_front());
        thr_beat_index = thr_last ? 0 : thr_beat_index + 1;
        if (thr_last) begin
          thr_seen++;
        end
      end
    end
  end

  // Check the diverted stream
  packet_t div_current;
  int      div_beat_index;
  int      div_seen;

  always @(negedge clk) begin
    if (!rst && div_valid) begin
      if (div_beat_data.size() == 0) begin
        fail($sformatf("unexpected diverted beat, slot %0d", div_slot));
      end else begin
        if (div_beat_index == 0) begin
          div_current = div_expect.pop_front();
          if (!div_first) begin
            fail("diverted segment without div_first");
          end
          if (div_current.cut && (div_desc != div_current.desc || div_alert != div_current.alert ||
                                  div_tcp_seq != div_current.tcp_seq || 32'(div_hdr_len) != div_current.hdr_len)) begin
            fail($sformatf("diverted slot %0d first-beat fields: desc %h alert %b seq %h hdr %0d", div_slot,
                           div_desc, div_alert, div_tcp_seq, div_hdr_len));
          end
          if (div_current.cut && div_current.alert && div_seq != div_current.seq) begin
            fail($sformatf("diverted slot %0d record sequence %h, expected %h", div_slot, div_seq,
                           div_current.seq));
          end
        end
        if (div_slot != 9'(div_current.slot)) begin
          fail($sformatf("diverted slot %0d, expected %0d", div_slot, div_current.slot));
        end
        if (div_data != div_beat_data[0] || div_keep != div_beat_keep[0] || div_last != div_beat_last[0]) begin
          fail($sformatf("diverted beat %0d of slot %0d differs", div_beat_index, div_current.slot));
        end
        if (div_last) begin
          if (div_cut != div_current.cut) begin
            fail($sformatf("diverted slot %0d cut %b, expected %b", div_slot, div_cut, div_current.cut));
          end else if (div_cut && (32'(div_kept) != div_current.kept || div_kept_sum != div_current.sum)) begin
            fail($sformatf("diverted slot %0d kept %0d sum %h, expected %0d %h", div_slot, div_kept,
                           div_kept_sum, div_current.kept, div_current.sum));
          end
          div_seen++;
        end
        void'(div_beat_data.pop_front());
        void'(div_beat_keep.pop_front());
        void'(div_beat_last.pop_front());
        div_beat_index = div_last ? 0 : div_beat_index + 1;
      end
    end
  end

  // Count events
  int seg_in_count;
  int dropped_count;
  int cut_count;
  int oos_count;
  int write_buffer_peak;

  always @(negedge clk) begin
    cycle++;
    if (!rst) begin
      seg_in_count += int'(ev_seg_in);
      dropped_count += int'(ev_dropped);
      cut_count += int'(ev_cut);
      oos_count += int'(ev_oos);
      if (ev_oos) begin
        $display("out of sync: slot %0d at cycle %0d", dut.u_cutter.s4_slot, cycle);
      end
      if ($countones(dut.u_session.wb_fill) > write_buffer_peak) begin
        write_buffer_peak = $countones(dut.u_session.wb_fill);
      end
      if (dut.u_session.push_valid && !dut.u_session.wb_write && dut.u_session.wb_fill[3]) begin
        fail("write-back buffer overflow");
      end
    end
  end

  // Latency of through segments in the full-rate phase
  int full_rate;
  int accept_cycle [$];
  int latency_peak;
  int latency_count;

  task automatic latency_check();
    int latency;
    if (thr_slot >= 9'd60 && thr_slot < 9'd66 && accept_cycle.size() != 0) begin
      latency = int'($time / 10) - accept_cycle.pop_front();
      latency_count++;
      if (latency > latency_peak) begin
        latency_peak = latency;
      end
    end
  endtask

  // Offer installs on their own, so the segment driver never waits on them
  // An install can first wait a few key-read cycles, full but not valid.
  int   install_requests;
  int   install_served;
  int   key_cycles;
  int   key_left;
  logic install_taken;

  always @(negedge clk) begin
    install_taken = inst_valid & inst_ready;
  end

  always @(posedge clk) begin
    if (rst) begin
      inst_full <= 1'b0;
      key_left <= 0;
    end else if (install_taken) begin
      inst_full <= 1'b0;
      install_served <= install_served + 1;
    end else if (!inst_full && install_served < install_requests) begin
      inst_full <= 1'b1;
      key_left <= key_cycles;
    end else if (key_left != 0) begin
      key_left <= key_left - 1;
    end
  end

  assign inst_valid = inst_full && key_left == 0;

  // Drive the inputs from the stimulus file
  int thr_stall_percent;
  int gap_percent;
  int pause_after_first;
  int thr_hold_until;

  always @(posedge clk) begin
    thr_ready <= cycle >= thr_hold_until && ($urandom % 100) >= 32'(thr_stall_percent);
    div_free <= ($urandom % 100) >= 32'(thr_stall_percent);
  end

  // Count the stall kinds, so a run shows which ones it reached
  int again_cycles;
  int compare_wait_cycles;
  int convert_cycles;
  int divert_wait_cycles;
  int key_hold_cycles;

  always @(negedge clk) begin
    if (!rst) begin
      again_cycles += int'(dut.again);
      compare_wait_cycles += int'(dut.compare_wait & dut.track_take);
      convert_cycles += int'(dut.u_record_tracker.convert_stall & ~dut.cut_full & ~dut.again);
      divert_wait_cycles += int'(dut.u_cutter.start_stall & ~dut.u_cutter.out_hold);
      key_hold_cycles += int'(inst_full & ~inst_valid & (dut.u_ingress.buffer_behind != '0));
    end
  end

  initial begin
    int           handle;
    string        kind;
    int           slot;
    int           beats;
    int           value;
    int           concurrent;
    logic [31:0]  tcp_seq;
    logic [63:0]  rec_seq;
    logic [255:0] data;
    logic [31:0]  keep;
    int           last;
    int           code;
    logic [255:0] beat_data [$];
    logic [31:0]  beat_keep [$];
    logic         beat_last [$];
    int           armed;
    int           full_first;
    int           full_last;
    int           full_beats;
    int           drain;
    int           keys;
    int           verdict_busy;

    rst = 1'b1;
    in_tvalid = 1'b0;
    in_tdata = '0;
    in_tkeep = '0;
    in_tlast = 1'b0;
    in_tuser = '0;
    inst_slot = '0;
    inst_tcp_seq = '0;
    inst_rec_seq = '0;
    vset_valid = 1'b0;
    vset_slot = '0;
    vset_desc = '0;
    stat_slot = '0;
    armed = 0;
    full_first = -1;
    full_beats = 0;
    repeat (8) @(posedge clk);
    #1;
    rst = 1'b0;

    handle = $fopen({folder, "/stimulus.txt"}, "r");
    if (handle == 0) begin
      $display("FAIL: no stimulus.txt");
      $finish;
    end

    while ($fscanf(handle, "%s", kind) == 1 && kind != "E") begin
      if (kind == "I") begin
        code = $fscanf(handle, "%d %h %h %d", slot, tcp_seq, rec_seq, concurrent);
        inst_slot = 9'(slot);
        inst_tcp_seq = tcp_seq;
        inst_rec_seq = rec_seq;
        if (concurrent != 0) begin
          armed = 1;
        end else begin
          install_requests++;
          while (install_served != install_requests) begin
            @(posedge clk);
            #1;
          end
        end
      end else if (kind == "O") begin
        // Install held by key reads, then a verdict and a segment of its slot behind it
        code = $fscanf(handle, "%d %h %h %h %d", slot, tcp_seq, rec_seq, value, keys);
        inst_slot = 9'(slot);
        inst_tcp_seq = tcp_seq;
        inst_rec_seq = rec_seq;
        key_cycles = keys;
        install_requests++;
        @(posedge clk);
        #1;
        verdict_busy = 1;
        vset_slot = 9'(slot);
        vset_desc = 8'(value);
        vset_valid = 1'b1;
        fork
          begin
            int ready;
            do begin
              @(negedge clk);
              ready = int'(vset_ready);
              if (ready != 0 && install_served != install_requests) begin
                fail($sformatf("verdict of slot %0d taken ahead of its install", vset_slot));
              end
              @(posedge clk);
              #1;
            end while (ready == 0);
            vset_valid = 1'b0;
            key_cycles = 0;
            verdict_busy = 0;
          end
        join_none
      end else if (kind == "V") begin
        while (verdict_busy != 0) begin
          @(posedge clk);
          #1;
        end
        code = $fscanf(handle, "%d %h", slot, value);
        vset_slot = 9'(slot);
        vset_desc = 8'(value);
        vset_valid = 1'b1;
        do begin
          @(negedge clk);
          code = int'(vset_ready);
          @(posedge clk);
          #1;
        end while (code == 0);
        vset_valid = 1'b0;
      end else if (kind == "W") begin
        code = $fscanf(handle, "%d", value);
        repeat (value) @(posedge clk);
        #1;
      end else if (kind == "R") begin
        code = $fscanf(handle, "%d", thr_stall_percent);
      end else if (kind == "H") begin
        code = $fscanf(handle, "%d", value);
        thr_hold_until = cycle + value;
      end else if (kind == "G") begin
        code = $fscanf(handle, "%d", gap_percent);
      end else if (kind == "P") begin
        code = $fscanf(handle, "%d", pause_after_first);
      end else if (kind == "F") begin
        code = $fscanf(handle, "%d", full_rate);
        if (full_rate == 0 && full_first >= 0) begin
          $display("full rate: %0d beats accepted in %0d cycles", full_beats, full_last - full_first + 1);
          if (full_last - full_first + 1 != full_beats) begin
            fail("full-rate segments were not accepted one beat per cycle");
          end
        end
      end else if (kind == "S") begin
        code = $fscanf(handle, "%d %d", slot, beats);
        for (int b = 0; b < beats; b++) begin
          code = $fscanf(handle, "%h %h %d", data, keep, last);
          beat_data.push_back(data);
          beat_keep.push_back(keep);
          beat_last.push_back(last != 0);
        end
        for (int b = 0; b < beats; b++) begin
          // Leave gaps between beats
          if (b == 1 && pause_after_first != 0) begin
            in_tvalid = 1'b0;
            repeat (pause_after_first) @(posedge clk);
            #1;
          end
          while (gap_percent != 0 && ($urandom % 100) < 32'(gap_percent)) begin
            in_tvalid = 1'b0;
            @(posedge clk);
            #1;
          end
          in_tvalid = 1'b1;
          in_tuser = 9'(slot);
          in_tdata = beat_data[b];
          in_tkeep = beat_keep[b];
          in_tlast = beat_last[b];
          do begin
            @(negedge clk);
            value = int'(in_tready);
            if (value != 0 && full_rate != 0) begin
              if (full_first < 0) begin
                full_first = cycle;
              end
              full_last = cycle;
              full_beats++;
              if (b == 0) begin
                accept_cycle.push_back(int'($time / 10));
              end
            end
            @(posedge clk);
            #1;
            if (armed == 1 && b == 0 && value != 0) begin
              install_requests++;
              armed = 2;
            end
          end while (value == 0);
        end
        in_tvalid = 1'b0;
        beat_data.delete();
        beat_keep.delete();
        beat_last.delete();
        if (armed == 2) begin
          while (install_served != install_requests) begin
            @(posedge clk);
            #1;
          end
          armed = 0;
        end
      end
    end
    $fclose(handle);
    thr_stall_percent = 0;

    // Drain and check the totals
    drain = 0;
    while ((thr_beat_data.size() != 0 || div_beat_data.size() != 0) && drain < 2000) begin
      @(posedge clk);
      drain++;
    end
    repeat (20) @(posedge clk);
    #1;

    if (thr_beat_data.size() != 0 || div_beat_data.size() != 0) begin
      fail($sformatf("%0d through and %0d diverted beats never came out", thr_beat_data.size(),
                     div_beat_data.size()));
    end
    if (seg_in_count != expect_seg_in || dropped_count != expect_dropped || cut_count != expect_cut ||
        oos_count != expect_oos) begin
      fail($sformatf("events in %0d dropped %0d cut %0d oos %0d, expected %0d %0d %0d %0d", seg_in_count,
                     dropped_count, cut_count, oos_count, expect_seg_in, expect_dropped, expect_cut, expect_oos));
    end

    // Read the slot status
    for (int i = 0; i < status_slot.size(); i++) begin
      stat_slot = 9'(status_slot[i]);
      repeat (2) @(posedge clk);
      #1;
      if (stat_flags != status_value[i]) begin
        fail($sformatf("status of slot %0d is %h, expected %h", status_slot[i], stat_flags, status_value[i]));
      end
    end

    $display("through segments %0d, diverted segments %0d, write-back peak %0d", thr_seen, div_seen,
             write_buffer_peak);
    $display("stall cycles: extra header %0d, compare wait %0d, conversion %0d, diversion wait %0d", again_cycles,
             compare_wait_cycles, convert_cycles, divert_wait_cycles);
    $display("key-read cycles with a segment held behind its install: %0d", key_hold_cycles);
    if (again_cycles == 0 || divert_wait_cycles == 0 || compare_wait_cycles == 0 || convert_cycles == 0 ||
        key_hold_cycles == 0) begin
      fail("a stall kind the cases aim at was never reached");
    end
    $display("FIGURE through_latency_cycles %0d (%0d segments at full rate)", latency_peak, latency_count);
    if (latency_peak != 7) begin
      fail($sformatf("through latency %0d, expected 7", latency_peak));
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
