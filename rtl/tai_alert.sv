// Alert engine

module tai_alert #(
    parameter int GHASH_DIGIT = 32
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         key_clear,

    input  logic         start_valid,
    output logic         start_ready,
    input  logic [8:0]   start_slot,
    input  logic [63:0]  start_seq,
    input  logic [7:0]   start_desc,

    output logic         key_rd_req,
    output logic [8:0]   key_rd_slot,
    input  logic [255:0] key_rd_key,
    input  logic         key_rd_key256,
    input  logic [95:0]  key_rd_iv,
    input  logic [127:0] key_rd_h,

    output logic         done_valid,
    input  logic         done_ready,
    output logic [191:0] done_record,

    output logic         busy,
    output logic [8:0]   busy_slot
);

    // Local copy of the core reset
    // Keep it, or synthesis merges the copies of every unit into one flop.
    logic rst_copy;

    (* keep *)
    always_ff @(posedge clk) begin
        rst_copy <= rst;
    end

    localparam logic [39:0]  RECORD_HEADER = 40'h17_03_03_00_13;
    localparam logic [127:0] LENGTH_BLOCK = {64'd40, 64'd24};

    typedef enum logic [2:0] {
        IDLE,
        REQUEST,
        KEYS,
        CIPHER,
        HASH_CIPHERTEXT,
        HASH_LENGTHS,
        DONE
    } alert_state_t;

    alert_state_t state_q;
    logic [8:0]   slot_q;
    logic [63:0]  seq_q;
    logic [7:0]   desc_q;
    logic [95:0]  nonce_q;
    logic [127:0] hash_key_q;
    logic [127:0] mask_q;
    logic [23:0]  cipher_q;
    logic [127:0] tag_q;
    logic         header_start_q;
    logic         aes_start;
    logic [1:0]   aes_valid;
    logic [127:0] aes_result;
    logic [23:0]  cipher;
    logic         ghash_start;
    logic         ghash_first;
    logic [127:0] ghash_block;
    logic         ghash_done;
    logic [127:0] ghash_result;

    // Step through key read, AES and the last two products
    always_ff @(posedge clk) begin
        if (rst_copy) begin
            state_q <= IDLE;
            header_start_q <= 1'b0;
        end else begin
            header_start_q <= state_q == KEYS;
            case (state_q)
                IDLE: begin
                    if (start_valid) begin
                        state_q <= REQUEST;
                    end
                end
                REQUEST: begin
                    state_q <= KEYS;
                end
                KEYS: begin
                    state_q <= CIPHER;
                end
                CIPHER: begin
                    if (aes_valid[1]) begin
                        state_q <= HASH_CIPHERTEXT;
                    end
                end
                HASH_CIPHERTEXT: begin
                    if (ghash_done) begin
                        state_q <= HASH_LENGTHS;
                    end
                end
                HASH_LENGTHS: begin
                    if (ghash_done) begin
                        state_q <= DONE;
                    end
                end
                DONE: begin
                    if (done_ready) begin
                        state_q <= IDLE;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // Capture the request
    always_ff @(posedge clk) begin
        if (rst_copy) begin
            slot_q <= '0;
            seq_q <= '0;
            desc_q <= '0;
        end else if (start_valid & start_ready) begin
            slot_q <= start_slot;
            seq_q <= start_seq;
            desc_q <= start_desc;
        end
    end

    assign start_ready = (state_q == IDLE) & ~rst_copy;
    assign key_rd_req = state_q == REQUEST;
    assign key_rd_slot = slot_q;

    // Form the nonce and keep H
    always_ff @(posedge clk) begin
        if (rst_copy | key_clear) begin
            nonce_q <= '0;
            hash_key_q <= '0;
        end else if (state_q == KEYS) begin
            nonce_q <= key_rd_iv ^ {32'h0, seq_q};
            hash_key_q <= key_rd_h;
        end
    end

    // Encrypt J0 and J0 + 1
    // The key goes straight from the key read into the schedule, and the
    // counter blocks are read from the nonce register in the two cycles after.
    assign aes_start = state_q == KEYS;

    tai_aes aes (
        .clk(clk),
        .rst(rst),
        .key_clear(key_clear),
        .start(aes_start),
        .key(key_rd_key),
        .key256(key_rd_key256),
        .block0({nonce_q, 32'd1}),
        .block1({nonce_q, 32'd2}),
        .result_valid(aes_valid),
        .result(aes_result)
    );

    assign cipher = aes_result[127:104] ^ {8'h02, desc_q, 8'h15};

    // Keep the tag mask and the ciphertext
    always_ff @(posedge clk) begin
        if (rst_copy | key_clear) begin
            mask_q <= '0;
            cipher_q <= '0;
        end else begin
            if (state_q == CIPHER && aes_valid[0]) begin
                mask_q <= aes_result;
            end
            if (state_q == CIPHER && aes_valid[1]) begin
                cipher_q <= cipher;
            end
        end
    end

    // Hash the header, the ciphertext and the lengths
    // The header product runs during the AES and ends more than ten cycles
    // before E(J0 + 1) is out, so the ciphertext product never waits for it.
    always_comb begin
        ghash_start = 1'b0;
        ghash_first = 1'b0;
        ghash_block = '0;
        if (header_start_q) begin
            ghash_start = 1'b1;
            ghash_first = 1'b1;
            ghash_block = {RECORD_HEADER, 88'h0};
        end else if (state_q == CIPHER && aes_valid[1]) begin
            ghash_start = 1'b1;
            ghash_block = {cipher, 104'h0};
        end else if (state_q == HASH_CIPHERTEXT && ghash_done) begin
            ghash_start = 1'b1;
            ghash_block = LENGTH_BLOCK;
        end
    end

    tai_ghash #(
        .GHASH_DIGIT(GHASH_DIGIT)
    ) ghash (
        .clk(clk),
        .rst(rst),
        .key_clear(key_clear),
        .hash_key(hash_key_q),
        .start(ghash_start),
        .first(ghash_first),
        .block(ghash_block),
        .done(ghash_done),
        .result(ghash_result)
    );

    // Seal the tag
    always_ff @(posedge clk) begin
        if (rst_copy | key_clear) begin
            tag_q <= '0;
        end else if (state_q == HASH_LENGTHS && ghash_done) begin
            tag_q <= ghash_result ^ mask_q;
        end
    end

    assign done_valid = state_q == DONE;
    assign done_record = {RECORD_HEADER, cipher_q, tag_q};
    assign busy = state_q != IDLE;
    assign busy_slot = slot_q;

endmodule
