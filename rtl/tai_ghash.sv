// GHASH digit-serial multiplier

// Blocks and the hash key use the byte order of "The Galois/Counter Mode of
// Operation (GCM)", so bit 127 of a port is the coefficient of x^0. Inside,
// vectors are reflected so that bit i is the coefficient of x^i.

module tai_ghash #(
    parameter int GHASH_DIGIT = 32
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         key_clear,
    input  logic [127:0] hash_key,
    input  logic         start,
    input  logic         first,
    input  logic [127:0] block,
    output logic         done,
    output logic [127:0] result
);

    localparam int STEPS = 128 / GHASH_DIGIT;
    localparam int TERMS = GHASH_DIGIT + 5;
    localparam logic [2:0] LAST_STEP = 3'(STEPS - 1);

    function automatic logic [127:0] reflect(input logic [127:0] value);
        logic [127:0] mirrored;
        for (int i = 0; i < 128; i++) begin
            mirrored[i] = value[127-i];
        end
        return mirrored;
    endfunction

    logic [127:0]             key_poly;
    logic [127:0]             key_top [GHASH_DIGIT];
    logic [127:0]             key_power [GHASH_DIGIT];
    logic [127:0]             operand_q;
    logic [127:0]             accumulator_q;
    logic [127:0]             accumulator_next;
    logic [GHASH_DIGIT-1:0]   digit;
    logic [GHASH_DIGIT-1:0]   overflow;
    logic [TERMS-1:0]         terms [128];
    logic                     stepping_q;
    logic                     done_q;
    logic [2:0]               step_q;

    assign key_poly = reflect(hash_key);

    // Form H * x^j mod P for every digit position
    // The fold of the top j bits by x^7 + x^2 + x + 1 stays below x^71, so
    // one fold is enough for a digit of up to 64 bits.
    always_comb begin
        key_top[0] = '0;
        key_power[0] = key_poly;
        for (int j = 1; j < GHASH_DIGIT; j++) begin
            key_top[j] = key_poly >> (128 - j);
            key_power[j] = (key_poly << j) ^ key_top[j] ^ (key_top[j] << 1) ^ (key_top[j] << 2) ^ (key_top[j] << 7);
        end
    end

    // Take the top digit of the operand
    assign digit = operand_q[127 -: GHASH_DIGIT];
    assign overflow = accumulator_q[127 -: GHASH_DIGIT];

    // Collect the terms of each product bit
    // Each bit is reduced by its own balanced XOR tree to keep the step short.
    always_comb begin
        for (int i = 0; i < 128; i++) begin
            terms[i] = '0;
            for (int j = 0; j < GHASH_DIGIT; j++) begin
                terms[i][j] = digit[j] & key_power[j][i];
            end
            if (i >= GHASH_DIGIT) begin
                terms[i][GHASH_DIGIT] = accumulator_q[i-GHASH_DIGIT];
            end
            if (i < GHASH_DIGIT) begin
                terms[i][GHASH_DIGIT+1] = overflow[i];
            end
            if (i >= 1 && i < GHASH_DIGIT + 1) begin
                terms[i][GHASH_DIGIT+2] = overflow[i-1];
            end
            if (i >= 2 && i < GHASH_DIGIT + 2) begin
                terms[i][GHASH_DIGIT+3] = overflow[i-2];
            end
            if (i >= 7 && i < GHASH_DIGIT + 7) begin
                terms[i][GHASH_DIGIT+4] = overflow[i-7];
            end
        end
    end

    for (genvar i = 0; i < 128; i++) begin : g_reduce
        assign accumulator_next[i] = ^terms[i];
    end

    // Load the operand, then step one digit a cycle
    always_ff @(posedge clk) begin
        if (key_clear) begin
            operand_q <= '0;
            accumulator_q <= '0;
        end else if (start) begin
            operand_q <= reflect(block) ^ (first ? 128'h0 : accumulator_q);
            accumulator_q <= '0;
        end else if (stepping_q) begin
            operand_q <= operand_q << GHASH_DIGIT;
            accumulator_q <= accumulator_next;
        end
    end

    // Count the digits
    always_ff @(posedge clk) begin
        if (rst) begin
            stepping_q <= 1'b0;
            done_q <= 1'b0;
            step_q <= '0;
        end else begin
            done_q <= stepping_q & (step_q == LAST_STEP);
            if (start) begin
                stepping_q <= 1'b1;
                step_q <= '0;
            end else if (stepping_q) begin
                stepping_q <= step_q != LAST_STEP;
                step_q <= step_q + 3'd1;
            end
        end
    end

    assign done = done_q;
    assign result = reflect(accumulator_q);

endmodule
