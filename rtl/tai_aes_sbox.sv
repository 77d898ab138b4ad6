// AES forward S-box, composite field

module tai_aes_sbox (
    input  logic       clk,
    input  logic       key_clear,
    input  logic [7:0] data_in,
    output logic [7:0] data_out
);

    // The field is GF(((2^2)^2)^2) with z^2 + z + lambda over GF((2^2)^2),
    // lambda = 1100. Equation numbers are those of "Fault Detection Structures
    // of the S-boxes and the Inverse S-boxes for the Advanced Encryption
    // Standard" (Sections 2.1 and 4, Appendix 1).

    // Multiply in GF((2^2)^2), Eq. 29
    function automatic logic [3:0] gf16_multiply(input logic [3:0] u, input logic [3:0] v);
        logic [3:0] z;
        z[3] = (u[3] & ((v[3] ^ v[1]) ^ (v[2] ^ v[0]))) ^ (u[2] & (v[3] ^ v[1])) ^ (u[1] & (v[3] ^ v[2])) ^ (u[0] & v[3]);
        z[2] = (u[3] & (v[3] ^ v[1])) ^ (u[0] & v[2]) ^ (u[2] & (v[2] ^ v[0])) ^ (u[1] & v[3]);
        z[1] = (u[3] & v[2]) ^ (u[0] & v[1]) ^ (u[2] & (v[3] ^ v[2])) ^ (u[1] & (v[1] ^ v[0]));
        z[0] = (u[3] & (v[3] ^ v[2])) ^ (u[2] & v[3]) ^ (u[1] & v[1]) ^ (u[0] & v[0]);
        return z;
    endfunction

    // Invert in GF((2^2)^2), Eq. 30
    function automatic logic [3:0] gf16_invert(input logic [3:0] g);
        logic [3:0] t;
        t[3] = (g[2] & ~(g[1] & g[3])) ^ (~g[0] & g[3]);
        t[2] = (~g[1] & g[2]) | (g[3] & (g[0] | g[2]));
        t[1] = ((~g[0] & g[2]) ^ g[1]) ^ (g[3] & (~g[1] | ~(g[0] ^ g[2])));
        t[0] = (((g[0] & g[3]) | g[2]) ^ ((g[1] & g[2]) | g[0])) ^ (g[1] ^ (~(g[0] ^ g[2]) & (g[1] & g[3])));
        return t;
    endfunction

    // Square and multiply by lambda, Eq. 25
    function automatic logic [3:0] square_lambda(input logic [3:0] e);
        logic [3:0] r;
        r[3] = e[2] ^ (e[1] ^ e[0]);
        r[2] = e[3] ^ e[0];
        r[1] = e[3];
        r[0] = e[3] ^ e[2];
        return r;
    endfunction

    // Map into the composite field, Eq. 24
    function automatic logic [7:0] to_composite(input logic [7:0] x);
        logic [7:0] e;
        e[7] = x[5] ^ x[7];
        e[6] = (x[1] ^ x[4]) ^ x[6] ^ (x[2] ^ x[7]) ^ x[3];
        e[5] = (x[2] ^ x[7]) ^ (x[5] ^ x[3]);
        e[4] = (x[2] ^ x[7]) ^ (x[5] ^ x[3]) ^ x[1];
        e[3] = (x[2] ^ x[7]) ^ (x[1] ^ x[6]);
        e[2] = (x[1] ^ x[4]) ^ (x[2] ^ x[7]) ^ x[3];
        e[1] = (x[1] ^ x[6]) ^ x[4];
        e[0] = (x[1] ^ x[6]) ^ x[0];
        return e;
    endfunction

    // Map back and apply the affine step, Eq. 26
    // The printed Eq. 26 drops the inversion on y6. Eq. 2 has it, and the
    // exhaustive check in the unit testbench needs it.
    function automatic logic [7:0] from_composite(input logic [7:0] s);
        logic [7:0] y;
        logic       s27;
        logic       s01;
        s27 = s[2] ^ s[7];
        s01 = s[0] ^ s[1];
        y[7] = s27 ^ s[3];
        y[6] = ~((s[4] ^ s[5]) ^ (s[6] ^ s[7]));
        y[5] = ~s27;
        y[4] = s01 ^ (s[4] ^ s[7]);
        y[3] = s01 ^ s[2];
        y[2] = ((s[3] ^ s[4]) ^ (s[5] ^ s[6])) ^ (s[0] ^ s[2]);
        y[1] = ~(s[0] ^ s[7]);
        y[0] = ~(s27 ^ s01 ^ s[6]);
        return y;
    endfunction

    logic [7:0] eta;
    logic [3:0] eta_sum;
    logic [3:0] gamma;
    logic [3:0] theta;
    logic [3:0] theta_q;
    logic [3:0] high_q;
    logic [3:0] sum_q;
    logic [7:0] sigma;

    // Compute the subfield inverse theta
    assign eta = to_composite(data_in);
    assign eta_sum = eta[7:4] ^ eta[3:0];
    assign gamma = square_lambda(eta[7:4]) ^ gf16_multiply(eta_sum, eta[3:0]);
    assign theta = gf16_invert(gamma);

    // Register the midpoint
    // The register after the subfield inversion splits the depth about in half.
    always_ff @(posedge clk) begin
        if (key_clear) begin
            theta_q <= '0;
            high_q <= '0;
            sum_q <= '0;
        end else begin
            theta_q <= theta;
            high_q <= eta[7:4];
            sum_q <= eta_sum;
        end
    end

    // Finish the inverse and leave the composite field
    assign sigma[7:4] = gf16_multiply(high_q, theta_q);
    assign sigma[3:0] = gf16_multiply(sum_q, theta_q);
    assign data_out = from_composite(sigma);

endmodule
