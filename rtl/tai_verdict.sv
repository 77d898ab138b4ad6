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
    logic       skid_valid_q;
    logic [8:0] skid_slot_q;
    logic [7:0] skid_desc_q;
    logic       accept;
    logic       main_free;
    logic       skid_valid_d;

    assign vrd_ready = ready_q & ~rst;
    assign accept = vrd_valid & vrd_ready;
    assign main_free = ~main_valid_q | vset_ready;

    // A verdict that finds the output register occupied waits in the skid entry
    assign skid_valid_d = skid_valid_q ? ~main_free : (accept & ~main_free);

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
            main_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
            ev_verdict <= 1'b0;
        end else begin
            ready_q <= ~skid_valid_d;
            skid_valid_q <= skid_valid_d;
            ev_verdict <= accept;
            if (main_free) begin
                main_valid_q <= skid_valid_q | accept;
            end
        end
    end

    // Load the output register and skid entry
    always_ff @(posedge clk) begin
        if (main_free & skid_valid_q) begin
            main_slot_q <= skid_slot_q;
            main_desc_q <= skid_desc_q;
        end else if (main_free & accept) begin
            main_slot_q <= vrd_slot;
            main_desc_q <= vrd_alert;
        end
        if (accept & ~main_free) begin
            skid_slot_q <= vrd_slot;
            skid_desc_q <= vrd_alert;
        end
    end

    assign vset_valid = main_valid_q;
    assign vset_slot = main_slot_q;
    assign vset_desc = main_desc_q;

endmodule
