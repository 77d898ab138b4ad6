// Crypto group unit testbench

module tb_crypto #(
    parameter int GHASH_DIGIT = 32
);

    localparam int VECTORS = 64;
    localparam int PRODUCT_CYCLES = 128 / GHASH_DIGIT + 1;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic key_clear = 1'b0;
    int   cycle = 0;
    int   errors = 0;
    int   checks = 0;

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            errors++;
            $display("FAIL cycle %0d: %s", cycle, what);
        end
    endtask

    task automatic next_cycle();
        @(negedge clk);
    endtask

    // ---------------------------------------------------------------
    // S-box, every input

    logic [7:0] sbox_in = '0;
    logic [7:0] sbox_out;
    logic [7:0] sbox_table [256];

    tai_aes_sbox sbox_unit (
        .clk(clk),
        .key_clear(key_clear),
        .data_in(sbox_in),
        .data_out(sbox_out)
    );

    task automatic test_sbox();
        int wrong = 0;
        for (int x = 0; x < 257; x++) begin
            if (x > 0 && sbox_out !== sbox_table[x-1]) begin
                wrong++;
                $display("FAIL sbox(%02x) = %02x, expected %02x", x - 1, sbox_out, sbox_table[x-1]);
            end
            sbox_in = x[7:0];
            next_cycle();
        end
        check(wrong == 0, "S-box table");
        $display("sbox: 256 inputs checked, %0d wrong", wrong);
    endtask

    // ---------------------------------------------------------------
    // AES core

    logic         aes_start = 1'b0;
    logic [255:0] aes_key = '0;
    logic         aes_key256 = 1'b0;
    logic [127:0] aes_block0 = '0;
    logic [127:0] aes_block1 = '0;
    logic [1:0]   aes_valid;
    logic [127:0] aes_result;
    int           aes_cycles [2];

    tai_aes aes_unit (
        .clk(clk),
        .rst(rst),
        .key_clear(key_clear),
        .start(aes_start),
        .key(aes_key),
        .key256(aes_key256),
        .block0(aes_block0),
        .block1(aes_block1),
        .result_valid(aes_valid),
        .result(aes_result)
    );

    // Encrypt two blocks, and scramble the inputs once the core no longer
    // needs them
    task automatic aes_pair(input logic [255:0] key, input logic key256,
                            input logic [127:0] block0, input logic [127:0] block1,
                            output logic [127:0] result0, output logic [127:0] result1);
        int start_cycle;
        int got = 0;
        aes_key = key;
        aes_key256 = key256;
        aes_block0 = block0;
        aes_block1 = block1;
        aes_start = 1'b1;
        next_cycle();
        start_cycle = cycle;
        aes_start = 1'b0;
        aes_key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        for (int wait_cycles = 0; wait_cycles < 40 && got < 2; wait_cycles++) begin
            if (wait_cycles == 2) begin
                aes_block0 = {$urandom, $urandom, $urandom, $urandom};
                aes_block1 = {$urandom, $urandom, $urandom, $urandom};
            end
            if (aes_valid[0]) begin
                check(got == 0, "AES block 0 result out of order");
                result0 = aes_result;
                aes_cycles[0] = cycle - start_cycle + 1;
                got++;
            end else if (aes_valid[1]) begin
                check(got == 1, "AES block 1 result out of order");
                result1 = aes_result;
                aes_cycles[1] = cycle - start_cycle + 1;
                got++;
            end
            next_cycle();
        end
        check(got == 2, "AES results within 40 cycles");
    endtask

    // FIPS-197 Appendix C.1 and C.3
    task automatic test_aes_known();
        logic [127:0] result0;
        logic [127:0] result1;
        logic [127:0] plain;
        plain = 128'h00112233445566778899aabbccddeeff;

        aes_pair({128'h000102030405060708090a0b0c0d0e0f, 128'h0}, 1'b0, plain, ~plain, result0, result1);
        check(result0 == 128'h69c4e0d86a7b0430d8cdb78070b4c55a, "FIPS-197 C.1 AES-128");
        $display("aes: FIPS-197 C.1 AES-128 %032x, %0d and %0d cycles", result0, aes_cycles[0], aes_cycles[1]);
        check(aes_cycles[0] == 22 && aes_cycles[1] == 23, "AES-128 cycle count");
        $display("FIGURE aes128_cycles %0d", aes_cycles[1]);

        aes_pair(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f, 1'b1, ~plain, plain, result0, result1);
        check(result1 == 128'h8ea2b7ca516745bfeafc49904b496089, "FIPS-197 C.3 AES-256");
        $display("aes: FIPS-197 C.3 AES-256 %032x, %0d and %0d cycles", result1, aes_cycles[0], aes_cycles[1]);
        check(aes_cycles[0] == 30 && aes_cycles[1] == 31, "AES-256 cycle count");
        $display("FIGURE aes256_cycles %0d", aes_cycles[1]);
    endtask

    logic [775:0] aes_vectors [VECTORS];

    task automatic test_aes_random();
        logic [127:0] result0;
        logic [127:0] result1;
        int           wrong = 0;
        for (int i = 0; i < VECTORS; i++) begin
            aes_pair(aes_vectors[i][775:520], aes_vectors[i][512], aes_vectors[i][511:384], aes_vectors[i][383:256],
                     result0, result1);
            if (result0 != aes_vectors[i][255:128] || result1 != aes_vectors[i][127:0]) begin
                wrong++;
                $display("FAIL aes vector %0d: %032x %032x", i, result0, result1);
            end
        end
        check(wrong == 0, "random AES vectors");
        $display("aes: %0d random pairs checked, %0d wrong", VECTORS, wrong);
    endtask

    // ---------------------------------------------------------------
    // GHASH

    logic         ghash_start = 1'b0;
    logic         ghash_first = 1'b0;
    logic [127:0] ghash_key = '0;
    logic [127:0] ghash_block = '0;
    logic         ghash_done;
    logic [127:0] ghash_result;
    int           product_cycles;

    tai_ghash #(
        .GHASH_DIGIT(GHASH_DIGIT)
    ) ghash_unit (
        .clk(clk),
        .rst(rst),
        .key_clear(key_clear),
        .hash_key(ghash_key),
        .start(ghash_start),
        .first(ghash_first),
        .block(ghash_block),
        .done(ghash_done),
        .result(ghash_result)
    );

    task automatic ghash_product(input logic [127:0] block, input bit first);
        int start_cycle;
        ghash_block = block;
        ghash_first = first;
        ghash_start = 1'b1;
        next_cycle();
        start_cycle = cycle;
        ghash_start = 1'b0;
        ghash_block = {$urandom, $urandom, $urandom, $urandom};
        for (int wait_cycles = 0; wait_cycles < 20 && !ghash_done; wait_cycles++) begin
            next_cycle();
        end
        check(ghash_done, "GHASH product done");
        product_cycles = cycle - start_cycle + 1;
        check(product_cycles == PRODUCT_CYCLES, $sformatf("GHASH product in %0d cycles", PRODUCT_CYCLES));
    endtask

    logic [1287:0] ghash_vectors [VECTORS];

    task automatic test_ghash_random();
        int wrong = 0;
        for (int i = 0; i < VECTORS; i++) begin
            ghash_key = ghash_vectors[i][1287:1160];
            for (int b = 0; b < int'(ghash_vectors[i][1031:1024]); b++) begin
                ghash_product(ghash_vectors[i][1023-128*b -: 128], b == 0);
            end
            if (ghash_result != ghash_vectors[i][1159:1032]) begin
                wrong++;
                $display("FAIL ghash vector %0d: %032x", i, ghash_result);
            end
        end
        check(wrong == 0, "random GHASH vectors");
        $display("ghash: %0d random hashes checked, %0d wrong, %0d cycles a product",
                 VECTORS, wrong, product_cycles);
        $display("FIGURE ghash_product_cycles %0d", product_cycles);
    endtask

    // ---------------------------------------------------------------
    // AES-GCM test cases of "The Galois/Counter Mode of Operation (GCM)"

    task automatic gcm_case(input int number, input logic [255:0] key, input logic key256, input logic [95:0] iv,
                            input logic [511:0] plain, input int plain_bytes,
                            input logic [255:0] aad, input int aad_bytes,
                            input logic [511:0] expect_cipher, input logic [127:0] expect_hash_key,
                            input logic [127:0] expect_tag);
        logic [127:0] hash_key;
        logic [127:0] mask;
        logic [127:0] stream0;
        logic [127:0] stream1;
        logic [511:0] stream;
        logic [511:0] cipher;
        logic [511:0] keep;
        logic [255:0] aad_keep;
        logic [127:0] tag;
        bit           first;
        int           blocks;

        // Derive H and E(J0)
        aes_pair(key, key256, 128'h0, {iv, 32'd1}, hash_key, mask);
        check(hash_key == expect_hash_key, $sformatf("GCM test case %0d H", number));

        // Encrypt the counter blocks two at a time
        blocks = (plain_bytes + 15) / 16;
        stream = '0;
        for (int b = 0; b < blocks; b += 2) begin
            aes_pair(key, key256, {iv, 32'(b + 2)}, {iv, 32'(b + 3)}, stream0, stream1);
            stream[511-128*b -: 128] = stream0;
            if (b + 1 < 4) begin
                stream[511-128*(b+1) -: 128] = stream1;
            end
        end
        keep = plain_bytes == 0 ? '0 : ~(512'h0) << (8 * (64 - plain_bytes));
        aad_keep = aad_bytes == 0 ? '0 : ~(256'h0) << (8 * (32 - aad_bytes));
        cipher = (plain ^ stream) & keep;
        check(cipher == (expect_cipher & keep), $sformatf("GCM test case %0d ciphertext", number));

        // Hash the additional data, the ciphertext and the lengths
        ghash_key = hash_key;
        first = 1'b1;
        for (int b = 0; b < (aad_bytes + 15) / 16; b++) begin
            ghash_product(128'((aad & aad_keep) >> (256 - 128 * (b + 1))), first);
            first = 1'b0;
        end
        for (int b = 0; b < blocks; b++) begin
            ghash_product(cipher[511-128*b -: 128], first);
            first = 1'b0;
        end
        ghash_product({64'(8 * aad_bytes), 64'(8 * plain_bytes)}, first);
        tag = ghash_result ^ mask;
        check(tag == expect_tag, $sformatf("GCM test case %0d tag", number));
        $display("gcm: test case %0d tag %032x", number, tag);
    endtask

    task automatic test_gcm_cases();
        logic [511:0] plain;
        logic [255:0] aad;
        logic [255:0] key_128;
        logic [255:0] key_256;
        logic [95:0]  iv;
        plain = 512'hd9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a721c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255;
        aad = {160'hfeedfacedeadbeeffeedfacedeadbeefabaddad2, 96'h0};
        key_128 = {128'hfeffe9928665731c6d6a8f9467308308, 128'h0};
        key_256 = {2{128'hfeffe9928665731c6d6a8f9467308308}};
        iv = 96'hcafebabefacedbaddecaf888;

        gcm_case(1, '0, 1'b0, '0, '0, 0, '0, 0, '0,
                 128'h66e94bd4ef8a2c3b884cfa59ca342b2e, 128'h58e2fccefa7e3061367f1d57a4e7455a);
        gcm_case(2, '0, 1'b0, '0, '0, 16, '0, 0, {128'h0388dace60b6a392f328c2b971b2fe78, 384'h0},
                 128'h66e94bd4ef8a2c3b884cfa59ca342b2e, 128'hab6e47d42cec13bdf53a67b21257bddf);
        gcm_case(3, key_128, 1'b0, iv, plain, 64, '0, 0,
                 512'h42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985,
                 128'hb83b533708bf535d0aa6e52980d53b78, 128'h4d5c2af327cd64a62cf35abd2ba6fab4);
        gcm_case(4, key_128, 1'b0, iv, plain, 60, aad, 20,
                 512'h42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985,
                 128'hb83b533708bf535d0aa6e52980d53b78, 128'h5bc94fbc3221a5db94fae95ae7121a47);
        gcm_case(13, '0, 1'b1, '0, '0, 0, '0, 0, '0,
                 128'hdc95c078a2408989ad48a21492842087, 128'h530f8afbc74536b9a963b4f1c4cb738b);
        gcm_case(14, '0, 1'b1, '0, '0, 16, '0, 0, {128'hcea7403d4d606b6e074ec5d3baf39d18, 384'h0},
                 128'hdc95c078a2408989ad48a21492842087, 128'hd0d1c8a799996bf0265b98b5d48ab919);
        gcm_case(15, key_256, 1'b1, iv, plain, 64, '0, 0,
                 512'h522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad,
                 128'hacbef20579b4b8ebce889bac8732dad7, 128'hb094dac5d93471bdec1a502270e3cc6c);
        gcm_case(16, key_256, 1'b1, iv, plain, 60, aad, 20,
                 512'h522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad,
                 128'hacbef20579b4b8ebce889bac8732dad7, 128'h76fc6ece0f4e1768cddf8853bb2d551b);
    endtask

    // ---------------------------------------------------------------
    // Alert engine

    logic         start_valid = 1'b0;
    logic         start_ready;
    logic [8:0]   start_slot = '0;
    logic [63:0]  start_seq = '0;
    logic [7:0]   start_desc = '0;
    logic         key_rd_req;
    logic [8:0]   key_rd_slot;
    logic [255:0] key_rd_key = '0;
    logic         key_rd_key256 = 1'b0;
    logic [95:0]  key_rd_iv = '0;
    logic [127:0] key_rd_h = '0;
    logic         done_valid;
    logic         done_ready = 1'b0;
    logic [191:0] done_record;
    logic         busy;
    logic [8:0]   busy_slot;

    tai_alert #(
        .GHASH_DIGIT(GHASH_DIGIT)
    ) dut (
        .clk(clk),
        .rst(rst),
        .key_clear(key_clear),
        .start_valid(start_valid),
        .start_ready(start_ready),
        .start_slot(start_slot),
        .start_seq(start_seq),
        .start_desc(start_desc),
        .key_rd_req(key_rd_req),
        .key_rd_slot(key_rd_slot),
        .key_rd_key(key_rd_key),
        .key_rd_key256(key_rd_key256),
        .key_rd_iv(key_rd_iv),
        .key_rd_h(key_rd_h),
        .done_valid(done_valid),
        .done_ready(done_ready),
        .done_record(done_record),
        .busy(busy),
        .busy_slot(busy_slot)
    );

    logic [767:0] alert_vectors [VECTORS];
    int           alert_index = 0;
    int           offer_index = 0;
    bit           alert_open = 1'b0;
    bit           alert_compare = 1'b1;
    int           alert_start_cycle;
    int           alert_latency_max = 0;
    int           alert_interval_max = 0;
    int           alerts_checked = 0;
    int           last_start_cycle = -1;
    int           ready_percent = 100;
    bit           key_pending = 1'b0;
    bit           alert_started = 1'b0;

    function automatic logic [255:0] vector_key(input int index);
        return alert_vectors[index][767:512];
    endfunction

    // Serve the key read one cycle after the request, with noise on the
    // read data in every other cycle
    always @(negedge clk) begin
        if (key_pending) begin
            key_rd_key = vector_key(alert_index);
            key_rd_key256 = alert_vectors[alert_index][504];
            key_rd_iv = alert_vectors[alert_index][503:408];
            key_rd_h = alert_vectors[alert_index][407:280];
        end else begin
            key_rd_key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            key_rd_key256 = $urandom % 2 == 1;
            key_rd_iv = {$urandom, $urandom, $urandom};
            key_rd_h = {$urandom, $urandom, $urandom, $urandom};
        end
        done_ready = ($urandom % 100) < ready_percent;
    end

    // Watch the handshakes at the clock edge
    always @(posedge clk) begin
        if (rst) begin
            key_pending = 1'b0;
        end else begin
            if (alert_open) begin
                check(busy, "busy while an alert is open");
                check(busy_slot == alert_vectors[alert_index][200:192], "busy slot");
                check(!start_ready, "start not ready while busy");
            end
            if (key_rd_req) begin
                check(!key_pending, "key read request lasts one cycle");
                check(alert_open, "key read only for an open alert");
                check(key_rd_slot == alert_vectors[alert_index][200:192], "key read slot");
            end
            key_pending = key_rd_req;
            if (done_valid) begin
                check(alert_open, "done only for an open alert");
                if (alert_compare && alert_latency_max < cycle - alert_start_cycle) begin
                    alert_latency_max = cycle - alert_start_cycle;
                end
                if (done_ready) begin
                    if (alert_compare) begin
                        alerts_checked++;
                        check(done_record == alert_vectors[alert_index][191:0],
                              $sformatf("alert %0d record %048x", alert_index, done_record));
                    end
                    alert_open = 1'b0;
                end
            end
            if (start_valid && start_ready) begin
                check(!alert_open, "start accepted while busy");
                alert_open = 1'b1;
                alert_started = 1'b1;
                alert_index = offer_index;
                alert_start_cycle = cycle;
                if (alert_compare && last_start_cycle >= 0 && alert_interval_max < cycle - last_start_cycle) begin
                    alert_interval_max = cycle - last_start_cycle;
                end
                last_start_cycle = cycle;
            end
        end
    end

    // Offer one alert and wait for its start handshake
    task automatic alert_start(input int index);
        offer_index = index;
        alert_started = 1'b0;
        start_slot = alert_vectors[index][200:192];
        start_seq = alert_vectors[index][279:216];
        start_desc = alert_vectors[index][215:208];
        start_valid = 1'b1;
        do begin
            next_cycle();
        end while (!alert_started);
        start_valid = 1'b0;
        start_slot = 9'($urandom);
        start_seq = {$urandom, $urandom};
        start_desc = 8'($urandom);
    endtask

    task automatic alert_wait();
        for (int wait_cycles = 0; wait_cycles < 200 && alert_open; wait_cycles++) begin
            next_cycle();
        end
        check(!alert_open, "alert finishes within 200 cycles");
    endtask

    // Run the vectors back to back with full and with random back-pressure
    task automatic test_alert_stream();
        ready_percent = 100;
        last_start_cycle = -1;
        for (int i = 0; i < VECTORS / 2; i++) begin
            alert_start(i);
        end
        alert_wait();
        $display("FIGURE alert_latency_cycles %0d", alert_latency_max);
        $display("FIGURE alert_interval_cycles %0d", alert_interval_max);
        check(alert_latency_max <= 56, "alert latency at most 56 cycles");
        check(alert_interval_max <= 64, "back-to-back alerts at most 64 cycles apart");

        ready_percent = 40;
        for (int i = VECTORS / 2; i < VECTORS; i++) begin
            repeat ($urandom % 4) next_cycle();
            alert_start(i);
        end
        alert_wait();
        ready_percent = 100;
        $display("alert: %0d records checked", alerts_checked);
        check(alerts_checked == VECTORS, "every alert record checked");
    endtask

    // Clear the key material in mid alert and look at every key flop
    logic [11:0] sbox_middle [20];

    for (genvar k = 0; k < 16; k++) begin : g_round_sbox
        assign sbox_middle[k] = {dut.aes.g_sbox[k].sbox.theta_q, dut.aes.g_sbox[k].sbox.high_q,
                                 dut.aes.g_sbox[k].sbox.sum_q};
    end
    for (genvar k = 0; k < 4; k++) begin : g_key_sbox
        assign sbox_middle[16+k] = {dut.aes.key_schedule.g_sbox[k].sbox.theta_q,
                                    dut.aes.key_schedule.g_sbox[k].sbox.high_q,
                                    dut.aes.key_schedule.g_sbox[k].sbox.sum_q};
    end

    function automatic bit key_flops_clear();
        bit clear;
        clear = dut.nonce_q == '0 && dut.hash_key_q == '0 && dut.mask_q == '0 && dut.tag_q == '0
             && dut.cipher_q == '0 && dut.aes.state_q == '0 && dut.aes.key_schedule.low_q == '0
             && dut.aes.key_schedule.high_q == '0 && dut.ghash.operand_q == '0
             && dut.ghash.accumulator_q == '0;
        for (int k = 0; k < 20; k++) begin
            clear = clear && sbox_middle[k] == '0;
        end
        return clear;
    endfunction

    task automatic test_key_clear();
        int stops [4] = '{4, 12, 27, 40};
        int lengths [4] = '{1, 3, 1, 2};
        for (int s = 0; s < 4; s++) begin
            alert_compare = 1'b0;
            alert_start(s);
            repeat (stops[s]) next_cycle();
            check(!key_flops_clear(), "key flops hold data before the clear");
            key_clear = 1'b1;
            repeat (lengths[s]) next_cycle();
            key_clear = 1'b0;
            check(key_flops_clear(), $sformatf("key flops zero after a %0d-cycle clear %0d cycles into an alert",
                                               lengths[s], stops[s]));
            alert_wait();
            alert_compare = 1'b1;
            alert_start(s + 8);
            alert_wait();
        end
        check(alerts_checked == VECTORS + 4, "alerts after a key clear are correct");
        $display("alert: key clear at 4 points checked");
    endtask

    // Reset in mid alert
    task automatic test_reset();
        alert_compare = 1'b0;
        alert_start(20);
        repeat (17) next_cycle();
        rst = 1'b1;
        alert_open = 1'b0;
        repeat (3) next_cycle();
        check(!busy && !done_valid && !key_rd_req && !start_ready, "engine idle and not ready in reset");
        check(key_flops_clear(), "key flops zero after three cycles of reset");
        rst = 1'b0;
        next_cycle();
        check(start_ready, "start ready after reset");
        alert_compare = 1'b1;
        alert_start(21);
        alert_wait();
        check(alerts_checked == VECTORS + 5, "alert after a reset is correct");
        $display("alert: reset in mid alert checked");
    endtask

    // ---------------------------------------------------------------

    initial begin
        string directory;
        if (!$value$plusargs("vectors=%s", directory)) begin
            directory = "build/crypto";
        end
        $readmemh({directory, "/sbox.hex"}, sbox_table);
        $readmemh({directory, "/aes.hex"}, aes_vectors);
        $readmemh({directory, "/ghash.hex"}, ghash_vectors);
        $readmemh({directory, "/alert.hex"}, alert_vectors);
        check(^sbox_table[255] !== 1'bx && ^aes_vectors[VECTORS-1] !== 1'bx && ^ghash_vectors[VECTORS-1] !== 1'bx
              && ^alert_vectors[VECTORS-1] !== 1'bx, "vector files read");
        $display("tb_crypto: GHASH_DIGIT %0d, vectors from %s", GHASH_DIGIT, directory);

        repeat (4) next_cycle();
        rst = 1'b0;
        next_cycle();

        test_sbox();
        test_aes_known();
        test_aes_random();
        test_ghash_random();
        test_gcm_cases();
        test_alert_stream();
        test_key_clear();
        test_reset();

        if (errors == 0 && checks > 0) begin
            $display("PASS tb_crypto GHASH_DIGIT %0d: %0d checks", GHASH_DIGIT, checks);
        end else begin
            $display("FAIL tb_crypto GHASH_DIGIT %0d: %0d of %0d checks failed", GHASH_DIGIT, errors, checks);
        end
        $finish;
    end

    initial begin
        #100000;
        $display("FAIL tb_crypto: timeout");
        $finish;
    end

endmodule
