// Through pipeline

module tai_pipeline (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // Ingress stream
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [8:0]   in_tuser,

  // Installs
  input  logic         inst_valid,
  output logic         inst_ready,
  input  logic         inst_full,
  input  logic [8:0]   inst_slot,
  input  logic [31:0]  inst_tcp_seq,
  input  logic [63:0]  inst_rec_seq,

  // Slots held by the inject buffers and the alert engine
  input  logic [2:0]       hold_valid,
  input  logic [2:0][8:0]  hold_slot,

  // Verdicts
  input  logic         vset_valid,
  output logic         vset_ready,
  input  logic [8:0]   vset_slot,
  input  logic [7:0]   vset_desc,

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

  // Events
  output logic         ev_seg_in,
  output logic         ev_dropped,
  output logic         ev_cut,
  output logic         ev_oos,

  // Slot status
  input  logic [8:0]   stat_slot,
  output logic [15:0]  stat_flags,

  // Record state macros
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
  input  logic [63:0]  tcp1_rdata
);

  // Control
  logic         front_run;
  logic         track_take;
  logic         compare_wait;
  logic         cut_full;
  logic         s4_load;
  logic         s4_taken;
  logic         again;
  logic         write_block;
  logic         inst_clear;
  logic         read_req;
  logic [8:0]   read_slot;

  assign front_run = track_take & ~compare_wait;

  // Stage 1
  logic         s1_valid;
  logic         s1_install;
  logic         s1_first;
  logic         s1_last;
  logic [2:0]   s1_tag;
  logic [8:0]   s1_slot;
  logic [5:0]   s1_beat;
  logic [5:0]   s1_bytes;
  logic [255:0] s1_data;
  logic [31:0]  s1_keep;
  logic [31:0]  s1_inst_tcp_seq;
  logic [63:0]  s1_inst_rec_seq;
  logic [2:0]   buffer_valid;
  logic [26:0]  buffer_slot;

  // Header table ports
  logic [7:0]   tcp_select_seq;
  logic [7:0]   tcp_select_misc;
  logic         tcp_seq_known;
  logic [31:0]  tcp_seq;
  logic         tcp_header_known;
  logic [6:0]   tcp_header_length;
  logic         tcp_end_known;
  logic [31:0]  tcp_seq_end;
  logic         tcp_payload;
  logic         tcp_malformed;
  logic [2:0]   cut_tag;
  logic         cut_complete;
  logic         cut_malformed;
  logic [31:0]  cut_seq;
  logic [6:0]   cut_header_length;

  tai_ingress u_ingress (
    .clk               (clk),
    .rst               (rst),
    .test_en           (test_en),
    .in_tvalid         (in_tvalid),
    .in_tready         (in_tready),
    .in_tdata          (in_tdata),
    .in_tkeep          (in_tkeep),
    .in_tlast          (in_tlast),
    .in_tuser          (in_tuser),
    .inst_valid        (inst_valid),
    .inst_ready        (inst_ready),
    .inst_full         (inst_full),
    .inst_slot         (inst_slot),
    .inst_tcp_seq      (inst_tcp_seq),
    .inst_rec_seq      (inst_rec_seq),
    .inst_clear        (inst_clear),
    .front_run         (front_run),
    .write_block       (write_block),
    .read_req          (read_req),
    .read_slot         (read_slot),
    .s1_valid          (s1_valid),
    .s1_install        (s1_install),
    .s1_first          (s1_first),
    .s1_last           (s1_last),
    .s1_tag            (s1_tag),
    .s1_slot           (s1_slot),
    .s1_beat           (s1_beat),
    .s1_bytes          (s1_bytes),
    .s1_data           (s1_data),
    .s1_keep           (s1_keep),
    .s1_inst_tcp_seq   (s1_inst_tcp_seq),
    .s1_inst_rec_seq   (s1_inst_rec_seq),
    .buffer_valid      (buffer_valid),
    .buffer_slot       (buffer_slot),
    .tcp_select_seq    (tcp_select_seq),
    .tcp_select_misc   (tcp_select_misc),
    .tcp_seq_known     (tcp_seq_known),
    .tcp_seq           (tcp_seq),
    .tcp_header_known  (tcp_header_known),
    .tcp_header_length (tcp_header_length),
    .tcp_end_known     (tcp_end_known),
    .tcp_seq_end       (tcp_seq_end),
    .tcp_payload       (tcp_payload),
    .tcp_malformed     (tcp_malformed),
    .cut_tag           (cut_tag),
    .cut_complete      (cut_complete),
    .cut_malformed     (cut_malformed),
    .cut_seq           (cut_seq),
    .cut_header_length (cut_header_length),
    .ev_seg_in         (ev_seg_in)
  );

  // Stage 2
  logic         s2_valid;
  logic         s2_install;
  logic         s2_first;
  logic         s2_last;
  logic [2:0]   s2_tag;
  logic [8:0]   s2_slot;
  logic [5:0]   s2_beat;
  logic [5:0]   s2_bytes;
  logic [255:0] s2_data;
  logic [31:0]  s2_keep;
  logic         s2_live;
  logic         s2_sync;
  logic [31:0]  s2_tcp_seq;
  logic [16:0]  s2_position;
  logic [7:0]   s2_held;
  logic [63:0]  s2_rec_seq;

  // Completed states ahead of the bypass points
  logic         ev3_valid;
  logic [8:0]   ev3_slot;
  logic [31:0]  ev3_tcp_seq;
  logic         ev4_valid;
  logic [8:0]   ev4_slot;
  logic         ev4_live;
  logic         ev4_sync;
  logic [31:0]  ev4_tcp_seq;
  logic [16:0]  ev4_position;
  logic [7:0]   ev4_held;
  logic [63:0]  ev4_rec_seq;

  // Write-back and flag updates from the cut stage
  logic         push_valid;
  logic [8:0]   push_slot;
  logic         push_sync;
  logic [31:0]  push_tcp_seq;
  logic [16:0]  push_position;
  logic [7:0]   push_held;
  logic [63:0]  push_rec_seq;
  logic         flag_install;
  logic         flag_cut;
  logic         flag_lost;
  logic [8:0]   flag_slot;
  logic         flag_verdict;
  logic [8:0]   flag_verdict_slot;
  logic [7:0]   flag_desc;
  logic         push_install;
  logic         read_flag_request;
  logic [7:0]   s3_slot_group;
  logic [63:0]  s3_slot_index;
  logic         read_flag_pending;
  logic         read_flag_closed;
  logic [7:0]   read_flag_desc;
  logic         verdict_take;

  // Slots in flight
  logic [4:0]   cut_busy_valid;
  logic [44:0]  cut_busy_slot;
  logic         skid_install;
  logic [14:0]  busy_valid;
  logic [134:0] busy_slot;
  logic [4:0]   install_valid;
  logic [44:0]  install_slot;

  // Stages 3 and 4
  logic         s3_valid;
  logic         s3_install;
  logic         s3_first;
  logic         s3_last;
  logic [2:0]   s3_tag;
  logic [8:0]   s3_slot;
  logic [5:0]   s3_beat;
  logic [5:0]   s3_bytes;
  logic [255:0] s3_data;
  logic [31:0]  s3_keep;
  logic         s3_track;
  logic [4:0]   s3_low;
  logic         s3_offset_known;
  logic         s3_gap;
  logic [17:0]  s3_offset;
  logic [4:0]   s3_header_low;
  logic [31:0]  s3_tcp_final;
  logic         s3_live;
  logic         s3_sync;
  logic [31:0]  s3_tcp_seq;
  logic [16:0]  s3_position;
  logic [7:0]   s3_held;
  logic [63:0]  s3_rec_seq;
  logic         s4_valid;
  logic         s4_install;
  logic         s4_first;
  logic         s4_last;
  logic [2:0]   s4_tag;
  logic [8:0]   s4_slot;
  logic [5:0]   s4_beat;
  logic [255:0] s4_data;
  logic [31:0]  s4_keep;
  logic         s4_cut;
  logic [4:0]   s4_cut_position;
  logic         segment_live;
  logic         segment_sync;
  logic         segment_lost;
  logic [31:0]  segment_tcp_start;
  logic [63:0]  segment_rec_start;
  logic         segment_held_start;

  assign busy_valid = {hold_valid, cut_busy_valid, s4_valid, s3_valid, s2_valid, s1_valid, buffer_valid};
  assign busy_slot = {hold_slot[2], hold_slot[1], hold_slot[0], cut_busy_slot, s4_slot, s3_slot, s2_slot, s1_slot,
                      buffer_slot};
  assign install_valid = {skid_install, s4_valid & s4_install, s3_valid & s3_install, s2_valid & s2_install,
                          s1_valid & s1_install};
  assign install_slot = {cut_busy_slot[8:0], s4_slot, s3_slot, s2_slot, s1_slot};

  // Completed states are written back as the tracker shows them
  assign push_valid = ev4_valid;
  assign push_install = s4_install;
  assign push_slot = ev4_slot;
  assign push_sync = ev4_sync;
  assign push_tcp_seq = ev4_tcp_seq;
  assign push_position = ev4_position;
  assign push_held = ev4_held;
  assign push_rec_seq = ev4_rec_seq;

  tai_session u_session (
    .clk               (clk),
    .rst               (rst),
    .test_en           (test_en),
    .rec0_ce           (rec0_ce),
    .rec0_we           (rec0_we),
    .rec0_addr         (rec0_addr),
    .rec0_wdata        (rec0_wdata),
    .rec0_rdata        (rec0_rdata),
    .rec1_ce           (rec1_ce),
    .rec1_we           (rec1_we),
    .rec1_addr         (rec1_addr),
    .rec1_wdata        (rec1_wdata),
    .rec1_rdata        (rec1_rdata),
    .tcp0_ce           (tcp0_ce),
    .tcp0_we           (tcp0_we),
    .tcp0_addr         (tcp0_addr),
    .tcp0_wdata        (tcp0_wdata),
    .tcp0_rdata        (tcp0_rdata),
    .tcp1_ce           (tcp1_ce),
    .tcp1_we           (tcp1_we),
    .tcp1_addr         (tcp1_addr),
    .tcp1_wdata        (tcp1_wdata),
    .tcp1_rdata        (tcp1_rdata),
    .read_req          (read_req),
    .read_slot         (read_slot),
    .s1_valid          (s1_valid),
    .s1_install        (s1_install),
    .s1_first          (s1_first),
    .s1_last           (s1_last),
    .s1_tag            (s1_tag),
    .s1_slot           (s1_slot),
    .s1_beat           (s1_beat),
    .s1_bytes          (s1_bytes),
    .s1_data           (s1_data),
    .s1_keep           (s1_keep),
    .s1_inst_tcp_seq   (s1_inst_tcp_seq),
    .s1_inst_rec_seq   (s1_inst_rec_seq),
    .front_run         (front_run),
    .ev3_valid         (ev3_valid),
    .ev3_slot          (ev3_slot),
    .ev3_tcp_seq       (ev3_tcp_seq),
    .ev4_valid         (ev4_valid),
    .ev4_slot          (ev4_slot),
    .ev4_live          (ev4_live),
    .ev4_sync          (ev4_sync),
    .ev4_tcp_seq       (ev4_tcp_seq),
    .ev4_position      (ev4_position),
    .ev4_held          (ev4_held),
    .ev4_rec_seq       (ev4_rec_seq),
    .s2_valid          (s2_valid),
    .s2_install        (s2_install),
    .s2_first          (s2_first),
    .s2_last           (s2_last),
    .s2_tag            (s2_tag),
    .s2_select_seq     (tcp_select_seq),
    .s2_select_misc    (tcp_select_misc),
    .s2_slot           (s2_slot),
    .s2_beat           (s2_beat),
    .s2_bytes          (s2_bytes),
    .s2_data           (s2_data),
    .s2_keep           (s2_keep),
    .s2_live           (s2_live),
    .s2_sync           (s2_sync),
    .s2_tcp_seq        (s2_tcp_seq),
    .s2_position       (s2_position),
    .s2_held           (s2_held),
    .s2_rec_seq        (s2_rec_seq),
    .push_valid        (push_valid),
    .push_install      (push_install),
    .push_slot         (push_slot),
    .push_sync         (push_sync),
    .push_tcp_seq      (push_tcp_seq),
    .push_position     (push_position),
    .push_held         (push_held),
    .push_rec_seq      (push_rec_seq),
    .write_block       (write_block),
    .flag_install      (flag_install),
    .flag_cut          (flag_cut),
    .flag_lost         (flag_lost),
    .flag_slot         (flag_slot),
    .flag_verdict      (flag_verdict),
    .flag_verdict_slot (flag_verdict_slot),
    .flag_desc_in      (flag_desc),
    .read_flag_request (read_flag_request),
    .read_flag_group   (s3_slot_group),
    .read_flag_index   (s3_slot_index),
    .read_flag_pending (read_flag_pending),
    .read_flag_closed  (read_flag_closed),
    .read_flag_desc    (read_flag_desc),
    .vset_valid        (vset_valid),
    .vset_ready        (vset_ready),
    .vset_slot         (vset_slot),
    .verdict_take      (verdict_take),
    .inst_full         (inst_full),
    .inst_slot         (inst_slot),
    .inst_clear        (inst_clear),
    .busy_valid        (busy_valid),
    .busy_slot         (busy_slot),
    .install_valid     (install_valid),
    .install_slot      (install_slot),
    .stat_slot         (stat_slot),
    .stat_flags        (stat_flags)
  );

  tai_tcp_tracker u_tcp_tracker (
    .clk                 (clk),
    .rst                 (rst),
    .test_en             (test_en),
    .s2_valid            (s2_valid),
    .s2_install          (s2_install),
    .s2_first            (s2_first),
    .s2_last             (s2_last),
    .s2_tag              (s2_tag),
    .s2_slot             (s2_slot),
    .s2_beat             (s2_beat),
    .s2_bytes            (s2_bytes),
    .s2_data             (s2_data),
    .s2_keep             (s2_keep),
    .s2_live             (s2_live),
    .s2_sync             (s2_sync),
    .s2_tcp_seq          (s2_tcp_seq),
    .s2_position         (s2_position),
    .s2_held             (s2_held),
    .s2_rec_seq          (s2_rec_seq),
    .table_seq_known     (tcp_seq_known),
    .table_seq           (tcp_seq),
    .table_header_known  (tcp_header_known),
    .table_header_length (tcp_header_length),
    .table_end_known     (tcp_end_known),
    .table_seq_end       (tcp_seq_end),
    .table_payload       (tcp_payload),
    .table_malformed     (tcp_malformed),
    .track_take          (track_take),
    .compare_wait        (compare_wait),
    .ev4_valid           (ev4_valid),
    .ev4_slot            (ev4_slot),
    .ev4_live            (ev4_live),
    .ev4_sync            (ev4_sync),
    .ev4_tcp_seq         (ev4_tcp_seq),
    .ev4_position        (ev4_position),
    .ev4_held            (ev4_held),
    .ev4_rec_seq         (ev4_rec_seq),
    .ev3_valid           (ev3_valid),
    .ev3_slot            (ev3_slot),
    .ev3_tcp_seq         (ev3_tcp_seq),
    .s3_valid            (s3_valid),
    .s3_install          (s3_install),
    .s3_first            (s3_first),
    .s3_last             (s3_last),
    .s3_tag              (s3_tag),
    .s3_slot             (s3_slot),
    .s3_slot_group       (s3_slot_group),
    .s3_slot_index       (s3_slot_index),
    .s3_beat             (s3_beat),
    .s3_bytes            (s3_bytes),
    .s3_data             (s3_data),
    .s3_keep             (s3_keep),
    .s3_track            (s3_track),
    .s3_low              (s3_low),
    .s3_offset_known     (s3_offset_known),
    .s3_gap              (s3_gap),
    .s3_offset           (s3_offset),
    .s3_header_low       (s3_header_low),
    .s3_tcp_final        (s3_tcp_final),
    .s3_live             (s3_live),
    .s3_sync             (s3_sync),
    .s3_tcp_seq          (s3_tcp_seq),
    .s3_position         (s3_position),
    .s3_held             (s3_held),
    .s3_rec_seq          (s3_rec_seq)
  );

  tai_record_tracker u_record_tracker (
    .clk                (clk),
    .rst                (rst),
    .test_en            (test_en),
    .s3_valid           (s3_valid),
    .s3_install         (s3_install),
    .s3_first           (s3_first),
    .s3_last            (s3_last),
    .s3_tag             (s3_tag),
    .s3_slot            (s3_slot),
    .s3_beat            (s3_beat),
    .s3_bytes           (s3_bytes),
    .s3_data            (s3_data),
    .s3_keep            (s3_keep),
    .s3_track           (s3_track),
    .s3_low             (s3_low),
    .s3_offset_known    (s3_offset_known),
    .s3_gap             (s3_gap),
    .s3_offset          (s3_offset),
    .s3_header_low      (s3_header_low),
    .s3_tcp_final       (s3_tcp_final),
    .s3_live            (s3_live),
    .s3_sync            (s3_sync),
    .s3_tcp_seq         (s3_tcp_seq),
    .s3_position        (s3_position),
    .s3_held            (s3_held),
    .s3_rec_seq         (s3_rec_seq),
    .cut_full           (cut_full),
    .s4_taken           (s4_taken),
    .track_take         (track_take),
    .s4_load            (s4_load),
    .again              (again),
    .ev4_valid          (ev4_valid),
    .ev4_slot           (ev4_slot),
    .ev4_live           (ev4_live),
    .ev4_sync           (ev4_sync),
    .ev4_tcp_seq        (ev4_tcp_seq),
    .ev4_position       (ev4_position),
    .ev4_held           (ev4_held),
    .ev4_rec_seq        (ev4_rec_seq),
    .s4_valid           (s4_valid),
    .s4_install         (s4_install),
    .s4_first           (s4_first),
    .s4_last            (s4_last),
    .s4_tag             (s4_tag),
    .s4_slot            (s4_slot),
    .s4_beat            (s4_beat),
    .s4_data            (s4_data),
    .s4_keep            (s4_keep),
    .s4_cut             (s4_cut),
    .s4_cut_position    (s4_cut_position),
    .segment_live       (segment_live),
    .segment_sync       (segment_sync),
    .segment_lost       (segment_lost),
    .segment_tcp_start  (segment_tcp_start),
    .segment_rec_start  (segment_rec_start),
    .segment_held_start (segment_held_start)
  );

  tai_cutter u_cutter (
    .clk                 (clk),
    .rst                 (rst),
    .test_en             (test_en),
    .s4_valid            (s4_valid),
    .s4_install          (s4_install),
    .s4_first            (s4_first),
    .s4_last             (s4_last),
    .s4_tag              (s4_tag),
    .s4_slot             (s4_slot),
    .s4_beat             (s4_beat),
    .s4_data             (s4_data),
    .s4_keep             (s4_keep),
    .s4_cut              (s4_cut),
    .s4_cut_position     (s4_cut_position),
    .s4_load             (s4_load),
    .again               (again),
    .s4_taken            (s4_taken),
    .cut_full            (cut_full),
    .segment_live        (segment_live),
    .segment_sync        (segment_sync),
    .segment_lost        (segment_lost),
    .segment_tcp_start   (segment_tcp_start),
    .segment_rec_start   (segment_rec_start),
    .segment_held_start  (segment_held_start),
    .table_tag           (cut_tag),
    .table_complete      (cut_complete),
    .table_malformed     (cut_malformed),
    .table_seq           (cut_seq),
    .table_header_length (cut_header_length),
    .s3_valid            (s3_valid),
    .s3_first            (s3_first),
    .s3_slot             (s3_slot),
    .read_flag_request   (read_flag_request),
    .read_flag_pending   (read_flag_pending),
    .read_flag_closed    (read_flag_closed),
    .read_flag_desc      (read_flag_desc),
    .verdict_take        (verdict_take),
    .verdict_slot        (vset_slot),
    .verdict_desc        (vset_desc),
    .flag_install        (flag_install),
    .flag_cut            (flag_cut),
    .flag_lost           (flag_lost),
    .flag_slot           (flag_slot),
    .flag_verdict        (flag_verdict),
    .flag_verdict_slot   (flag_verdict_slot),
    .flag_desc           (flag_desc),
    .thr_valid           (thr_valid),
    .thr_ready           (thr_ready),
    .thr_data            (thr_data),
    .thr_keep            (thr_keep),
    .thr_last            (thr_last),
    .thr_slot            (thr_slot),
    .div_free            (div_free),
    .div_valid           (div_valid),
    .div_first           (div_first),
    .div_last            (div_last),
    .div_data            (div_data),
    .div_keep            (div_keep),
    .div_slot            (div_slot),
    .div_seq             (div_seq),
    .div_desc            (div_desc),
    .div_alert           (div_alert),
    .div_tcp_seq         (div_tcp_seq),
    .div_hdr_len         (div_hdr_len),
    .div_cut             (div_cut),
    .div_kept            (div_kept),
    .div_kept_sum        (div_kept_sum),
    .hold_valid          (hold_valid[1:0]),
    .hold_slot           (hold_slot[1:0]),
    .busy_valid          (cut_busy_valid),
    .busy_slot           (cut_busy_slot),
    .skid_install        (skid_install),
    .ev_dropped          (ev_dropped),
    .ev_cut              (ev_cut),
    .ev_oos              (ev_oos)
  );

endmodule
