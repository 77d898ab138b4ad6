// Egress arbiter and output port

module tai_egress (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_en,

    input  logic         thr_valid,
    output logic         thr_ready,
    input  logic [255:0] thr_data,
    input  logic [31:0]  thr_keep,
    input  logic         thr_last,
    input  logic [8:0]   thr_slot,

    input  logic         rep_valid,
    output logic         rep_ready,
    input  logic [255:0] rep_data,
    input  logic [31:0]  rep_keep,
    input  logic         rep_last,
    input  logic [8:0]   rep_slot,
    input  logic         rep_injected,
    input  logic         rep_alert,

    output logic         out_tvalid,
    input  logic         out_tready,
    output logic [255:0] out_tdata,
    output logic [31:0]  out_tkeep,
    output logic         out_tlast,
    output logic [9:0]   out_tuser,

    output logic         ev_seg_out,
    output logic         ev_alert,
    output logic         ev_reset
);

    localparam int BeatBits = 256 + 32 + 1 + 1 + 10;

    logic                busy_q;
    logic                owner_q;
    logic                pick_replay;
    logic                source_valid;
    logic                source_last;
    logic [BeatBits-1:0] source_beat;
    logic                stage_ready;
    logic                stage_load;
    logic                stage_valid_q;
    logic [BeatBits-1:0] stage_q;
    logic                stage_clk;
    logic                move;
    logic                out_free;
    logic                out_load;
    logic                out_valid_q;
    logic [BeatBits-1:0] out_q;
    logic                out_clk;
    logic                skid_load;
    logic                skid_valid_q;
    logic [BeatBits-1:0] skid_q;
    logic                skid_clk;

    // Pick the source at a packet boundary
    // Replay wins every boundary at which it is waiting, which keeps the cut,
    // alert and reset segments of one buffer back to back.
    assign pick_replay = busy_q ? owner_q : rep_valid;
    assign source_valid = pick_replay ? rep_valid : thr_valid;
    assign source_last = pick_replay ? rep_last : thr_last;
    assign source_beat = pick_replay ? {rep_data, rep_keep, rep_last, rep_alert, rep_injected, rep_slot}
                                     : {thr_data, thr_keep, thr_last, 2'b00, thr_slot};

    assign stage_ready = ~stage_valid_q | ~skid_valid_q;
    assign thr_ready = stage_ready & ~pick_replay;
    assign rep_ready = stage_ready & pick_replay;
    assign stage_load = stage_ready & source_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy_q <= 1'b0;
            owner_q <= 1'b0;
        end else if (stage_load) begin
            busy_q <= ~source_last;
            owner_q <= pick_replay;
        end
    end

    // Load the arbitration register
    assign move = stage_valid_q & ~skid_valid_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid_q <= 1'b0;
        end else begin
            stage_valid_q <= stage_load | (stage_valid_q & ~move);
        end
    end

    tai_clock_gate u_cg_stage (
        .clk     (clk),
        .en      (stage_load),
        .test_en (test_en),
        .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_q <= source_beat;
    end

    // Drive the output register and its skid entry
    // The skid entry's state is the ready of the arbitration register, so
    // out_tready only reaches the local enables.
    assign out_free = ~out_valid_q | out_tready;
    assign out_load = out_free & (skid_valid_q | move);
    assign skid_load = move & ~out_free;

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
        end else begin
            if (out_free) begin
                out_valid_q <= skid_valid_q | move;
            end
            skid_valid_q <= skid_valid_q ? ~out_free : skid_load;
        end
    end

    // Clear the side-band bits in reset, so out_tkeep, out_tlast and
    // out_tuser are known before the first packet.
    tai_clock_gate u_cg_out (
        .clk     (clk),
        .en      (out_load | rst),
        .test_en (test_en),
        .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_q[BeatBits-1 -: 256] <= skid_valid_q ? skid_q[BeatBits-1 -: 256] : stage_q[BeatBits-1 -: 256];
        if (rst) begin
            out_q[43:0] <= '0;
        end else begin
            out_q[43:0] <= skid_valid_q ? skid_q[43:0] : stage_q[43:0];
        end
    end

    tai_clock_gate u_cg_skid (
        .clk     (clk),
        .en      (skid_load),
        .test_en (test_en),
        .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_q <= stage_q;
    end

    assign out_tvalid = out_valid_q & ~rst;
    assign out_tdata = out_q[BeatBits-1 -: 256];
    assign out_tkeep = out_q[12 +: 32];
    assign out_tlast = out_q[11];
    assign out_tuser = out_q[9:0];

    // Count segments, alerts and resets as their last beat leaves
    logic segment_end;

    assign segment_end = out_valid_q & out_tready & out_q[11];

    always_ff @(posedge clk) begin
        if (rst) begin
            ev_seg_out <= 1'b0;
            ev_alert <= 1'b0;
            ev_reset <= 1'b0;
        end else begin
            ev_seg_out <= segment_end;
            ev_alert <= segment_end & out_q[9] & out_q[10];
            ev_reset <= segment_end & out_q[9] & ~out_q[10];
        end
    end

endmodule
