// Verdict port

module tai_verdict (
    input  logic       clk,
    input  logic       rst,

    input  logic       vrd_valid,
    output logic       vrd_ready,
    input  logic [8:0] vrd_slot,
    input  logic [7:0] vrd_alert,

    output logic       vset_valid,
    input  logic       vset_ready,
    output logic [8:0] vset_slot,
    output logic [7:0] vset_desc,

    output logic       ev_verdict
);

    logic       ready_q;
    logic       main_valid_q;
    logic [8:0] main_slot_q;
    logic [7:0] main_desc_q;
    logic       accept;
    logic       main_valid_d;

    // Hold one verdict at a time
    // A single entry keeps the order of a verdict against the installs of
    // its slot decidable from one register, at one verdict every two cycles.
    assign vrd_ready = ready_q & ~rst;
    assign accept = vrd_valid & vrd_ready;
    assign main_valid_d = main_valid_q ? ~vset_ready : accept;

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
            main_valid_q <= 1'b0;
            ev_verdict <= 1'b0;
        end else begin
            ready_q <= ~main_valid_d;
            main_valid_q <= main_valid_d;
            ev_verdict <= accept;
        end
    end

    // Load the verdict register
    always_ff @(posedge clk) begin
        if (accept) begin
            main_slot_q <= vrd_slot;
            main_desc_q <= vrd_alert;
        end
    end

    assign vset_valid = main_valid_q;
    assign vset_slot = main_slot_q;
    assign vset_desc = main_desc_q;

endmodule
