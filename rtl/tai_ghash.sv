// GHASH digit-serial multiplier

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

    // Local copy of the core reset
    // Keep it, or synthesis merges the copies of every unit into one flop.
    logic rst_copy;

    (* keep *)
    always_ff @(posedge clk) begin
        rst_copy <= rst;
    end

    localparam int STEPS = 128 / GHASH_DIGIT;
    localparam logic [2:0] LAST_STEP = 3'(STEPS - 1);

    function automatic logic [127:0] reflect(input logic [127:0] value);
        logic [127:0] mirrored;
        for (int i = 0; i < 128; i++) begin
            mirrored[i] = value[127-i];
        end
        return mirrored;
    endfunction

    logic [127:0]             key_poly;
    logic [127:0]             key_power [GHASH_DIGIT];
    logic [127:0]             operand_q;
    logic [127:0]             accumulator_q;
    logic [127:0]             accumulator_next;
    logic [GHASH_DIGIT-1:0]   digit;
    logic [127:0]             overflow;
    logic [127:0]             shifted;
    logic [127:0]             fold_one;
    logic [127:0]             fold_two;
    logic [127:0]             fold_seven;
    logic                     stepping_q;
    logic                     done_q;
    logic [2:0]               step_q;

    // Reflect the hash key
    // Ports keep the bit order of "The Galois/Counter Mode of Operation
    // (GCM)", where bit 127 is the coefficient of x^0. Inside, bit i is the
    // coefficient of x^i.
    assign key_poly = reflect(hash_key);

    // Form H * x^j mod P for every digit position
    // The fold of the top j bits by x^7 + x^2 + x + 1 stays below x^71, so
    // one fold is enough for a digit of up to 64 bits.
    assign key_power[0] = key_poly;

    for (genvar j = 1; j < GHASH_DIGIT; j++) begin : g_power
        logic [127:0] top;
        assign top = key_poly >> (128 - j);
        assign key_power[j] = (key_poly << j) ^ top ^ (top << 1) ^ (top << 2) ^ (top << 7);
    end

    // Shift the accumulator by one digit and fold the overflow
    assign overflow = 128'(accumulator_q[127 -: GHASH_DIGIT]);
    assign shifted = accumulator_q << GHASH_DIGIT;
    assign fold_one = overflow << 1;
    assign fold_two = overflow << 2;
    assign fold_seven = overflow << 7;

    // Add the digit's multiples of H
    // Each bit is reduced by its own balanced XOR tree to keep the step short.
    assign digit = operand_q[127 -: GHASH_DIGIT];

    for (genvar i = 0; i < 128; i++) begin : g_bit
        logic [GHASH_DIGIT-1:0] column;
        for (genvar j = 0; j < GHASH_DIGIT; j++) begin : g_digit
            assign column[j] = key_power[j][i];
        end
        assign accumulator_next[i] = ^{digit & column, shifted[i], overflow[i], fold_one[i], fold_two[i], fold_seven[i]};
    end

    // Load the operand, then step one digit a cycle
    always_ff @(posedge clk) begin
        if (rst_copy | key_clear) begin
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
        if (rst_copy) begin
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
