// AES-128 and AES-256 key expansion

module tai_aes_key (
    input  logic         clk,
    input  logic         rst,
    input  logic         key_clear,
    input  logic         load,
    input  logic [255:0] key,
    input  logic         key256,
    input  logic         advance,
    output logic [127:0] round_key
);

    // Local copy of the core reset
    // Keep it, or synthesis merges the copies of every unit into one flop.
    logic rst_copy;

    (* keep *)
    always_ff @(posedge clk) begin
        rst_copy <= rst;
    end

    logic [127:0] low_q;
    logic [127:0] high_q;
    logic         wide_q;
    logic         rotate_q;
    logic [7:0]   rcon_q;
    logic [31:0]  substituted;
    logic [31:0]  rotated;
    logic [31:0]  temp;
    logic [31:0]  prefix0;
    logic [31:0]  prefix1;
    logic [31:0]  prefix2;
    logic [31:0]  prefix3;
    logic [127:0] next_chunk;

    // Substitute the last word of the high half
    for (genvar i = 0; i < 4; i++) begin : g_sbox
        tai_aes_sbox sbox (
            .clk(clk),
            .key_clear(key_clear),
            .data_in(high_q[8*i +: 8]),
            .data_out(substituted[8*i +: 8])
        );
    end

    // Rotate and add the round constant
    assign rotated = {substituted[23:0], substituted[31:24]} ^ {rcon_q, 24'h000000};
    assign temp = rotate_q ? rotated : substituted;

    // Chain the words of the new round key
    assign prefix0 = low_q[127:96];
    assign prefix1 = prefix0 ^ low_q[95:64];
    assign prefix2 = prefix1 ^ low_q[63:32];
    assign prefix3 = prefix2 ^ low_q[31:0];
    assign next_chunk = {prefix0 ^ temp, prefix1 ^ temp, prefix2 ^ temp, prefix3 ^ temp};

    // Hold the key window
    // For AES-128 both halves hold the same round key, so the S-box input is
    // always the last word of the high half and needs no mux.
    always_ff @(posedge clk) begin
        if (rst_copy | key_clear) begin
            low_q <= '0;
            high_q <= '0;
        end else if (load) begin
            low_q <= key[255:128];
            high_q <= key256 ? key[127:0] : key[255:128];
        end else if (advance) begin
            low_q <= wide_q ? high_q : next_chunk;
            high_q <= next_chunk;
        end
    end

    // Step the round constant
    // AES-256 rotates and adds a constant on every other round key only.
    always_ff @(posedge clk) begin
        if (rst_copy) begin
            wide_q <= 1'b0;
            rotate_q <= 1'b1;
            rcon_q <= 8'h01;
        end else if (load) begin
            wide_q <= key256;
            rotate_q <= 1'b1;
            rcon_q <= 8'h01;
        end else if (advance) begin
            rotate_q <= ~wide_q | ~rotate_q;
            if (rotate_q) begin
                rcon_q <= {rcon_q[6:0], 1'b0} ^ (rcon_q[7] ? 8'h1b : 8'h00);
            end
        end
    end

    assign round_key = low_q;

endmodule
