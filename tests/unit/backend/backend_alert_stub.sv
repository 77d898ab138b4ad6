// Stub alert engine

module backend_alert_stub (
    input  logic         clk,
    input  logic         rst,
    input  int           latency,
    input  logic         start_valid,
    output logic         start_ready,
    input  logic [8:0]   start_slot,
    input  logic [63:0]  start_seq,
    input  logic [7:0]   start_desc,
    output logic         done_valid,
    input  logic         done_ready,
    output logic [191:0] done_record,
    output logic         busy,
    output logic [8:0]   busy_slot
);

    int          count;
    logic [63:0] seq;
    logic [7:0]  desc;

    assign start_ready = ~busy;

    // Return a record built from the start fields after the given latency,
    // or after 20 to 60 cycles when it is zero
    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            done_valid <= 1'b0;
            count <= 0;
        end else if (start_valid & start_ready) begin
            busy <= 1'b1;
            busy_slot <= start_slot;
            seq <= start_seq;
            desc <= start_desc;
            count <= (latency != 0) ? latency - 1 : 19 + int'($urandom_range(40));
        end else if (done_valid & done_ready) begin
            done_valid <= 1'b0;
            busy <= 1'b0;
        end else if (busy & ~done_valid) begin
            if (count == 0) begin
                done_valid <= 1'b1;
                done_record <= {40'h1703030013, desc, busy_slot[7:0], seq[7:0], seq, ~seq};
            end else begin
                count <= count - 1;
            end
        end
    end

endmodule
