// Grossular-TAI top level

module grossular_tai #(
    parameter int GHASH_DIGIT = 16
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         in_tvalid,
    output logic         in_tready,
    input  logic [255:0] in_tdata,
    input  logic [31:0]  in_tkeep,
    input  logic         in_tlast,
    input  logic [8:0]   in_tuser,

    output logic         out_tvalid,
    input  logic         out_tready,
    output logic [255:0] out_tdata,
    output logic [31:0]  out_tkeep,
    output logic         out_tlast,
    output logic [9:0]   out_tuser,

    input  logic         ctx_valid,
    output logic         ctx_ready,
    input  logic [8:0]   ctx_slot,
    input  logic [255:0] ctx_key,
    input  logic         ctx_key256,
    input  logic [95:0]  ctx_iv,
    input  logic [127:0] ctx_hkey,
    input  logic [31:0]  ctx_tcp_seq,
    input  logic [63:0]  ctx_rec_seq,

    input  logic         vrd_valid,
    output logic         vrd_ready,
    input  logic [8:0]   vrd_slot,
    input  logic [7:0]   vrd_alert,

    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [63:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [63:0]  ring_out_data,
    input  logic [5:0]   ring_node_id,

    input  logic         tap_tck,
    input  logic         tap_trst_n,
    input  logic         tap_tms,
    input  logic         tap_tdi,
    output logic         tap_tdo,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

  // Core reset, test mode and key clear
  logic        rst;
  logic        port_block;
  logic        test_mode;
  logic        key_clear;
  logic        test_en;
  logic        bist_select;
  logic        bist_go;
  logic        ring_clear;
  logic        bist_done;
  logic        bist_pass;
  logic [3:0]  bist_fail_macro;
  logic [7:0]  bist_fail_address;
  logic        tap_rst;
  logic        tap_test_mode;
  logic        tap_bist_select;
  logic        tap_bist_start;
  logic [14:0] bist_status;

  tai_test_ctrl u_test_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .rst               (rst),
    .port_block        (port_block),
    .test_mode         (test_mode),
    .key_clear         (key_clear),
    .kc_flag           (),
    .scan_qual         (),
    .test_en           (test_en),
    .bist_select       (bist_select),
    .bist_go           (bist_go),
    .ring_clear        (ring_clear),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail_macro   (bist_fail_macro),
    .bist_fail_address (bist_fail_address),
    .tck               (tap_tck),
    .tap_rst           (tap_rst),
    .tap_test_mode     (tap_test_mode),
    .tap_bist_select   (tap_bist_select),
    .tap_bist_start    (tap_bist_start),
    .bist_status       (bist_status)
  );

  tai_tap u_tap (
    .tck         (tap_tck),
    .trst_n      (tap_trst_n),
    .tms         (tap_tms),
    .tdi         (tap_tdi),
    .tdo         (tap_tdo),
    .tap_rst     (tap_rst),
    .test_mode   (tap_test_mode),
    .bist_select (tap_bist_select),
    .bist_start  (tap_bist_start),
    .bist_status (bist_status)
  );

  // Reset copies for the back-end units
  // The other units register their own copy. Keep each one, or synthesis
  // merges them with the other copies into one flop.
  logic rst_copy_context;
  logic rst_copy_verdict;
  logic rst_copy_inject;
  logic rst_copy_egress;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_copy_context <= rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_copy_verdict <= rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_copy_inject <= rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_copy_egress <= rst;
  end

  // Scan outputs
  // The chains are stitched between scan_in and this gate after placement.
  // The gate takes the qualified scan_en, so a chain tail reaches the pin
  // only in shift: never before the key clear, and never from a ring_clk
  // flop while clk runs at speed in capture or BIST.
  assign scan_out = scan_in & {16{test_en}};

  // Memory BIST
  logic       bist_en;
  logic [9:0] bist_we;
  logic [9:0] bist_cmp;
  logic [7:0] bist_addr;
  logic [9:0] bist_wdata;
  logic       bist_expect;
  logic [9:0] bist_fail;

  tai_mbist u_mbist (
    .clk          (clk),
    .rst          (rst),
    .bist_select  (bist_select),
    .bist_go      (bist_go),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_cmp     (bist_cmp),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail),
    .done         (bist_done),
    .pass         (bist_pass),
    .fail_macro   (bist_fail_macro),
    .fail_address (bist_fail_address)
  );

  // Record and TCP state memories
  logic         rec0_ce;
  logic         rec0_we;
  logic [7:0]   rec0_addr;
  logic [127:0] rec0_wdata;
  logic [127:0] rec0_rdata;
  logic         rec1_ce;
  logic         rec1_we;
  logic [7:0]   rec1_addr;
  logic [127:0] rec1_wdata;
  logic [127:0] rec1_rdata;
  logic         tcp0_ce;
  logic         tcp0_we;
  logic [7:0]   tcp0_addr;
  logic [63:0]  tcp0_wdata;
  logic [63:0]  tcp0_rdata;
  logic         tcp1_ce;
  logic         tcp1_we;
  logic [7:0]   tcp1_addr;
  logic [63:0]  tcp1_wdata;
  logic [63:0]  tcp1_rdata;

  tai_sram_256x128 u_sram_rec0 (
    .clk (clk), .rst (rst),
    .ce (rec0_ce), .we (rec0_we), .addr (rec0_addr), .wdata (rec0_wdata), .rdata (rec0_rdata),
    .bist_en (bist_en), .bist_we (bist_we[0]), .bist_cmp (bist_cmp[0]), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata[0]), .bist_expect (bist_expect), .bist_fail (bist_fail[0])
  );

  tai_sram_256x128 u_sram_rec1 (
    .clk (clk), .rst (rst),
    .ce (rec1_ce), .we (rec1_we), .addr (rec1_addr), .wdata (rec1_wdata), .rdata (rec1_rdata),
    .bist_en (bist_en), .bist_we (bist_we[1]), .bist_cmp (bist_cmp[1]), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata[1]), .bist_expect (bist_expect), .bist_fail (bist_fail[1])
  );

  tai_sram_256x64 u_sram_tcp0 (
    .clk (clk), .rst (rst),
    .ce (tcp0_ce), .we (tcp0_we), .addr (tcp0_addr), .wdata (tcp0_wdata), .rdata (tcp0_rdata),
    .bist_en (bist_en), .bist_we (bist_we[2]), .bist_cmp (bist_cmp[2]), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata[2]), .bist_expect (bist_expect), .bist_fail (bist_fail[2])
  );

  tai_sram_256x64 u_sram_tcp1 (
    .clk (clk), .rst (rst),
    .ce (tcp1_ce), .we (tcp1_we), .addr (tcp1_addr), .wdata (tcp1_wdata), .rdata (tcp1_rdata),
    .bist_en (bist_en), .bist_we (bist_we[3]), .bist_cmp (bist_cmp[3]), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata[3]), .bist_expect (bist_expect), .bist_fail (bist_fail[3])
  );

  // Key, IV and hash subkey memories
  logic         key0_ce;
  logic         key0_we;
  logic [7:0]   key0_addr;
  logic [255:0] key0_wdata;
  logic [255:0] key0_rdata;
  logic         key1_ce;
  logic         key1_we;
  logic [7:0]   key1_addr;
  logic [255:0] key1_wdata;
  logic [255:0] key1_rdata;
  logic         ivh0_ce;
  logic         ivh0_we;
  logic [7:0]   ivh0_addr;
  logic [255:0] ivh0_wdata;
  logic [255:0] ivh0_rdata;
  logic         ivh1_ce;
  logic         ivh1_we;
  logic [7:0]   ivh1_addr;
  logic [255:0] ivh1_wdata;
  logic [255:0] ivh1_rdata;

  tai_sram_256x256 u_sram_key0 (
    .clk (clk), .rst (rst),
    .ce (key0_ce), .we (key0_we), .addr (key0_addr), .wdata (key0_wdata), .rdata (key0_rdata),
    .rd_zero (test_mode),
    .bist_en (bist_en), .bist_we (bist_we[4]), .bist_cmp (bist_cmp[4]), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata[4]), .bist_expect (bist_expect), .bist_fail (bist_fail[4])
  );

  tai_sram_256x256 u_sram_key1 (
    .clk (clk), .rst (rst),
    .ce (key1_ce), .we (key1_we), .addr (key1_addr), .wdata (key1_wdata), .rdata (key1_rdata),
    .rd_zero (test_mode),
    .bist_en (bist_en), .bist_we (bist_we[5]), .bist_cmp (bist_cmp[5]), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata[5]), .bist_expect (bist_expect), .bist_fail (bist_fail[5])
  );

  tai_sram_256x256 u_sram_ivh0 (
    .clk (clk), .rst (rst),
    .ce (ivh0_ce), .we (ivh0_we), .addr (ivh0_addr), .wdata (ivh0_wdata), .rdata (ivh0_rdata),
    .rd_zero (test_mode),
    .bist_en (bist_en), .bist_we (bist_we[6]), .bist_cmp (bist_cmp[6]), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata[6]), .bist_expect (bist_expect), .bist_fail (bist_fail[6])
  );

  tai_sram_256x256 u_sram_ivh1 (
    .clk (clk), .rst (rst),
    .ce (ivh1_ce), .we (ivh1_we), .addr (ivh1_addr), .wdata (ivh1_wdata), .rdata (ivh1_rdata),
    .rd_zero (test_mode),
    .bist_en (bist_en), .bist_we (bist_we[7]), .bist_cmp (bist_cmp[7]), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata[7]), .bist_expect (bist_expect), .bist_fail (bist_fail[7])
  );

  // Inject buffers
  logic         buf0_ce;
  logic         buf0_we;
  logic [5:0]   buf0_addr;
  logic [255:0] buf0_wdata;
  logic [255:0] buf0_rdata;
  logic         buf1_ce;
  logic         buf1_we;
  logic [5:0]   buf1_addr;
  logic [255:0] buf1_wdata;
  logic [255:0] buf1_rdata;

  tai_sram_64x256 u_sram_buf0 (
    .clk (clk), .rst (rst),
    .ce (buf0_ce), .we (buf0_we), .addr (buf0_addr), .wdata (buf0_wdata), .rdata (buf0_rdata),
    .bist_en (bist_en), .bist_we (bist_we[8]), .bist_cmp (bist_cmp[8]), .bist_addr (bist_addr[5:0]),
    .bist_wdata (bist_wdata[8]), .bist_expect (bist_expect), .bist_fail (bist_fail[8])
  );

  tai_sram_64x256 u_sram_buf1 (
    .clk (clk), .rst (rst),
    .ce (buf1_ce), .we (buf1_we), .addr (buf1_addr), .wdata (buf1_wdata), .rdata (buf1_rdata),
    .bist_en (bist_en), .bist_we (bist_we[9]), .bist_cmp (bist_cmp[9]), .bist_addr (bist_addr[5:0]),
    .bist_wdata (bist_wdata[9]), .bist_expect (bist_expect), .bist_fail (bist_fail[9])
  );

  // Port handshakes in reset
  // The core reset is registered, so the handshakes are also masked by the
  // reset itself to keep every port shut from the first cycle of a reset.
  logic ctx_valid_open;
  logic ctx_ready_core;
  logic vrd_valid_open;
  logic vrd_ready_core;
  logic in_tvalid_open;
  logic in_tready_core;
  logic out_tvalid_core;
  logic out_tready_open;

  assign ctx_valid_open = ctx_valid & ~port_block;
  assign ctx_ready = ctx_ready_core & ~port_block;
  assign vrd_valid_open = vrd_valid & ~port_block;
  assign vrd_ready = vrd_ready_core & ~port_block;
  assign in_tvalid_open = in_tvalid & ~port_block;
  assign in_tready = in_tready_core & ~port_block;
  assign out_tvalid = out_tvalid_core & ~port_block;
  assign out_tready_open = out_tready & ~port_block;

  // Context and verdict ports
  logic         inst_valid;
  logic         inst_ready;
  logic         inst_full;
  logic [8:0]   inst_slot;
  logic [31:0]  inst_tcp_seq;
  logic [63:0]  inst_rec_seq;
  logic         key_rd_req;
  logic [8:0]   key_rd_slot;
  logic [255:0] key_rd_key;
  logic         key_rd_key256;
  logic [95:0]  key_rd_iv;
  logic [127:0] key_rd_h;
  logic         vset_valid;
  logic         vset_ready;
  logic [8:0]   vset_slot;
  logic [7:0]   vset_desc;
  logic         ev_install;
  logic         ev_verdict;

  tai_context u_context (
    .clk           (clk),
    .rst           (rst_copy_context),
    .test_en       (test_en),
    .test_mode     (test_mode),
    .key_clear     (key_clear),
    .ctx_valid     (ctx_valid_open),
    .ctx_ready     (ctx_ready_core),
    .ctx_slot      (ctx_slot),
    .ctx_key       (ctx_key),
    .ctx_key256    (ctx_key256),
    .ctx_iv        (ctx_iv),
    .ctx_hkey      (ctx_hkey),
    .ctx_tcp_seq   (ctx_tcp_seq),
    .ctx_rec_seq   (ctx_rec_seq),
    .inst_valid    (inst_valid),
    .inst_ready    (inst_ready),
    .inst_full     (inst_full),
    .inst_slot     (inst_slot),
    .inst_tcp_seq  (inst_tcp_seq),
    .inst_rec_seq  (inst_rec_seq),
    .key0_ce       (key0_ce),
    .key0_we       (key0_we),
    .key0_addr     (key0_addr),
    .key0_wdata    (key0_wdata),
    .key0_rdata    (key0_rdata),
    .key1_ce       (key1_ce),
    .key1_we       (key1_we),
    .key1_addr     (key1_addr),
    .key1_wdata    (key1_wdata),
    .key1_rdata    (key1_rdata),
    .ivh0_ce       (ivh0_ce),
    .ivh0_we       (ivh0_we),
    .ivh0_addr     (ivh0_addr),
    .ivh0_wdata    (ivh0_wdata),
    .ivh0_rdata    (ivh0_rdata),
    .ivh1_ce       (ivh1_ce),
    .ivh1_we       (ivh1_we),
    .ivh1_addr     (ivh1_addr),
    .ivh1_wdata    (ivh1_wdata),
    .ivh1_rdata    (ivh1_rdata),
    .key_rd_req    (key_rd_req),
    .key_rd_slot   (key_rd_slot),
    .key_rd_key    (key_rd_key),
    .key_rd_key256 (key_rd_key256),
    .key_rd_iv     (key_rd_iv),
    .key_rd_h      (key_rd_h),
    .ev_install    (ev_install)
  );

  tai_verdict u_verdict (
    .clk        (clk),
    .rst        (rst_copy_verdict),
    .vrd_valid  (vrd_valid_open),
    .vrd_ready  (vrd_ready_core),
    .vrd_slot   (vrd_slot),
    .vrd_alert  (vrd_alert),
    .vset_valid (vset_valid),
    .vset_ready (vset_ready),
    .vset_slot  (vset_slot),
    .vset_desc  (vset_desc),
    .ev_verdict (ev_verdict)
  );

  // Through pipeline
  logic            alert_busy;
  logic [8:0]      alert_busy_slot;
  logic [1:0]      buffer_hold_valid;
  logic [1:0][8:0] buffer_hold_slot;
  logic            thr_valid;
  logic            thr_ready;
  logic [255:0]    thr_data;
  logic [31:0]     thr_keep;
  logic            thr_last;
  logic [8:0]      thr_slot;
  logic            div_free;
  logic            div_valid;
  logic            div_first;
  logic            div_last;
  logic [255:0]    div_data;
  logic [31:0]     div_keep;
  logic [8:0]      div_slot;
  logic [63:0]     div_seq;
  logic [7:0]      div_desc;
  logic            div_alert;
  logic [31:0]     div_tcp_seq;
  logic [6:0]      div_hdr_len;
  logic            div_cut;
  logic [10:0]     div_kept;
  logic [15:0]     div_kept_sum;
  logic            ev_seg_in;
  logic            ev_dropped;
  logic            ev_cut;
  logic            ev_oos;
  logic [8:0]      stat_slot;
  logic [15:0]     stat_flags;

  tai_pipeline u_pipeline (
    .clk          (clk),
    .rst          (rst),
    .test_en      (test_en),
    .in_tvalid    (in_tvalid_open),
    .in_tready    (in_tready_core),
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
    .hold_valid   ({alert_busy, buffer_hold_valid}),
    .hold_slot    ({alert_busy_slot, buffer_hold_slot}),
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
    .rec0_ce      (rec0_ce),
    .rec0_we      (rec0_we),
    .rec0_addr    (rec0_addr),
    .rec0_wdata   (rec0_wdata),
    .rec0_rdata   (rec0_rdata),
    .rec1_ce      (rec1_ce),
    .rec1_we      (rec1_we),
    .rec1_addr    (rec1_addr),
    .rec1_wdata   (rec1_wdata),
    .rec1_rdata   (rec1_rdata),
    .tcp0_ce      (tcp0_ce),
    .tcp0_we      (tcp0_we),
    .tcp0_addr    (tcp0_addr),
    .tcp0_wdata   (tcp0_wdata),
    .tcp0_rdata   (tcp0_rdata),
    .tcp1_ce      (tcp1_ce),
    .tcp1_we      (tcp1_we),
    .tcp1_addr    (tcp1_addr),
    .tcp1_wdata   (tcp1_wdata),
    .tcp1_rdata   (tcp1_rdata)
  );

  // Alert engine
  logic         start_valid;
  logic         start_ready;
  logic [8:0]   start_slot;
  logic [63:0]  start_seq;
  logic [7:0]   start_desc;
  logic         done_valid;
  logic         done_ready;
  logic [191:0] done_record;

  tai_alert #(
    .GHASH_DIGIT (GHASH_DIGIT)
  ) u_alert (
    .clk           (clk),
    .rst           (rst),
    .key_clear     (key_clear),
    .start_valid   (start_valid),
    .start_ready   (start_ready),
    .start_slot    (start_slot),
    .start_seq     (start_seq),
    .start_desc    (start_desc),
    .key_rd_req    (key_rd_req),
    .key_rd_slot   (key_rd_slot),
    .key_rd_key    (key_rd_key),
    .key_rd_key256 (key_rd_key256),
    .key_rd_iv     (key_rd_iv),
    .key_rd_h      (key_rd_h),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .done_record   (done_record),
    .busy          (alert_busy),
    .busy_slot     (alert_busy_slot)
  );

  // Inject buffers and replay
  logic         rep_valid;
  logic         rep_ready;
  logic [255:0] rep_data;
  logic [31:0]  rep_keep;
  logic         rep_last;
  logic [8:0]   rep_slot;
  logic         rep_injected;
  logic         rep_alert;
  logic         ev_alert;
  logic         ev_reset;
  logic         ev_seg_out;

  tai_inject u_inject (
    .clk          (clk),
    .rst          (rst_copy_inject),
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
    .hold_valid   (buffer_hold_valid),
    .hold_slot    (buffer_hold_slot),
    .start_valid  (start_valid),
    .start_ready  (start_ready),
    .start_slot   (start_slot),
    .start_seq    (start_seq),
    .start_desc   (start_desc),
    .done_valid   (done_valid),
    .done_ready   (done_ready),
    .done_record  (done_record),
    .buf0_ce      (buf0_ce),
    .buf0_we      (buf0_we),
    .buf0_addr    (buf0_addr),
    .buf0_wdata   (buf0_wdata),
    .buf0_rdata   (buf0_rdata),
    .buf1_ce      (buf1_ce),
    .buf1_we      (buf1_we),
    .buf1_addr    (buf1_addr),
    .buf1_wdata   (buf1_wdata),
    .buf1_rdata   (buf1_rdata),
    .rep_valid    (rep_valid),
    .rep_ready    (rep_ready),
    .rep_data     (rep_data),
    .rep_keep     (rep_keep),
    .rep_last     (rep_last),
    .rep_slot     (rep_slot),
    .rep_injected (rep_injected),
    .rep_alert    (rep_alert)
  );

  // Egress
  tai_egress u_egress (
    .clk          (clk),
    .rst          (rst_copy_egress),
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
    .out_tvalid   (out_tvalid_core),
    .out_tready   (out_tready_open),
    .out_tdata    (out_tdata),
    .out_tkeep    (out_tkeep),
    .out_tlast    (out_tlast),
    .out_tuser    (out_tuser),
    .ev_seg_out   (ev_seg_out),
    .ev_alert     (ev_alert),
    .ev_reset     (ev_reset)
  );

  // Registers and the ring
  logic        acc_valid;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_error;
  logic        ring_rst;
  logic        req_valid;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_data;
  logic        rsp_error;

  tai_csr u_csr (
    .clk        (clk),
    .rst        (rst),
    .ev_seg_in  (ev_seg_in),
    .ev_seg_out (ev_seg_out),
    .ev_dropped (ev_dropped),
    .ev_cut     (ev_cut),
    .ev_alert   (ev_alert),
    .ev_reset   (ev_reset),
    .ev_verdict (ev_verdict),
    .ev_install (ev_install),
    .ev_oos     (ev_oos),
    .stat_slot  (stat_slot),
    .stat_flags (stat_flags),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata),
    .acc_error  (acc_error)
  );

  tai_csr_sync u_csr_sync (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_req_valid (req_valid),
    .ring_req_write (req_write),
    .ring_req_addr  (req_addr),
    .ring_req_wdata (req_wdata),
    .ring_rsp_valid (rsp_valid),
    .ring_rsp_data  (rsp_data),
    .ring_rsp_error (rsp_error),
    .clk            (clk),
    .rst            (rst),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .acc_error      (acc_error)
  );

  tai_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_clear     (ring_clear),
    .ring_rst       (ring_rst),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_error      (rsp_error)
  );

endmodule
