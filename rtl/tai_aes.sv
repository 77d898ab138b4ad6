// AES encryption core, two interleaved blocks

module tai_aes (
    input  logic         clk,
    input  logic         rst,
    input  logic         key_clear,
    input  logic         start,
    input  logic [255:0] key,
    input  logic         key256,
    input  logic [127:0] block0,
    input  logic [127:0] block1,
    output logic [1:0]   result_valid,
    output logic [127:0] result
);

    // Local copy of the core reset
    // Keep it, or synthesis merges the copies of every unit into one flop.
    logic rst_copy;

    (* keep *)
    always_ff @(posedge clk) begin
        rst_copy <= rst;
    end

    function automatic logic [7:0] xtime(input logic [7:0] a);
        return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    endfunction

    function automatic logic [31:0] mix_column(input logic [31:0] column);
        logic [7:0] a0;
        logic [7:0] a1;
        logic [7:0] a2;
        logic [7:0] a3;
        logic [7:0] total;
        a0 = column[31:24];
        a1 = column[23:16];
        a2 = column[15:8];
        a3 = column[7:0];
        total = a0 ^ a1 ^ a2 ^ a3;
        return {a0 ^ total ^ xtime(a0 ^ a1),
                a1 ^ total ^ xtime(a1 ^ a2),
                a2 ^ total ^ xtime(a2 ^ a3),
                a3 ^ total ^ xtime(a3 ^ a0)};
    endfunction

    logic         active_q;
    logic [4:0]   count_q;
    logic         wide_q;
    logic         load_first_q;
    logic         load_second_q;
    logic         final_q;
    logic [1:0]   result_valid_q;
    logic [4:0]   last_count;
    logic [127:0] state_q;
    logic [127:0] round_key;
    logic [127:0] substituted;
    logic [127:0] shifted;
    logic [127:0] mixed;
    logic [127:0] round_in;

    // Expand the key
    tai_aes_key key_schedule (
        .clk(clk),
        .rst(rst),
        .key_clear(key_clear),
        .load(start),
        .key(key),
        .key256(key256),
        .advance(active_q & count_q[0]),
        .round_key(round_key)
    );

    // Substitute bytes
    for (genvar k = 0; k < 16; k++) begin : g_sbox
        tai_aes_sbox sbox (
            .clk(clk),
            .key_clear(key_clear),
            .data_in(state_q[127-8*k -: 8]),
            .data_out(substituted[127-8*k -: 8])
        );
    end

    // Shift rows and mix columns
    for (genvar c = 0; c < 4; c++) begin : g_column
        for (genvar r = 0; r < 4; r++) begin : g_row
            assign shifted[127-8*(4*c+r) -: 8] = substituted[127-8*(4*((c+r)%4)+r) -: 8];
        end
        assign mixed[127-32*c -: 32] = mix_column(shifted[127-32*c -: 32]);
    end

    // Select the round input
    // Block 0 is read in the first cycle after start and block 1 in the
    // second, so both inputs must hold until then.
    always_comb begin
        if (load_first_q) begin
            round_in = block0;
        end else if (load_second_q) begin
            round_in = block1;
        end else if (final_q) begin
            round_in = shifted;
        end else begin
            round_in = mixed;
        end
    end

    // Add the round key
    always_ff @(posedge clk) begin
        if (rst_copy | key_clear) begin
            state_q <= '0;
        end else if (active_q) begin
            state_q <= round_in ^ round_key;
        end
    end

    // Count the round cycles
    // Block 0 takes its last round in cycle 2*Nr and block 1 in the cycle after.
    assign last_count = wide_q ? 5'd28 : 5'd20;

    always_ff @(posedge clk) begin
        if (rst_copy) begin
            active_q <= 1'b0;
            count_q <= '0;
            wide_q <= 1'b0;
            load_first_q <= 1'b0;
            load_second_q <= 1'b0;
            final_q <= 1'b0;
            result_valid_q <= '0;
        end else begin
            load_first_q <= start;
            load_second_q <= load_first_q;
            result_valid_q[0] <= active_q & (count_q == last_count);
            result_valid_q[1] <= result_valid_q[0];
            if (start) begin
                active_q <= 1'b1;
                count_q <= '0;
                wide_q <= key256;
                final_q <= 1'b0;
            end else if (active_q) begin
                active_q <= ~result_valid_q[0];
                count_q <= count_q + 5'd1;
                final_q <= (count_q == last_count - 5'd1) | (count_q == last_count);
            end
        end
    end

    assign result_valid = result_valid_q;
    assign result = state_q;

endmodule
