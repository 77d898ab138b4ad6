// Context port and key store

module tai_context (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_en,
    input  logic         test_mode,
    input  logic         key_clear,

    input  logic         ctx_valid,
    output logic         ctx_ready,
    input  logic [8:0]   ctx_slot,
    input  logic [255:0] ctx_key,
    input  logic         ctx_key256,
    input  logic [95:0]  ctx_iv,
    input  logic [127:0] ctx_hkey,
    input  logic [31:0]  ctx_tcp_seq,
    input  logic [63:0]  ctx_rec_seq,

    output logic         inst_valid,
    input  logic         inst_ready,
    output logic         inst_full,
    output logic [8:0]   inst_slot,
    output logic [31:0]  inst_tcp_seq,
    output logic [63:0]  inst_rec_seq,

    output logic         key0_ce,
    output logic         key0_we,
    output logic [7:0]   key0_addr,
    output logic [255:0] key0_wdata,
    input  logic [255:0] key0_rdata,
    output logic         key1_ce,
    output logic         key1_we,
    output logic [7:0]   key1_addr,
    output logic [255:0] key1_wdata,
    input  logic [255:0] key1_rdata,
    output logic         ivh0_ce,
    output logic         ivh0_we,
    output logic [7:0]   ivh0_addr,
    output logic [255:0] ivh0_wdata,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [255:0] ivh0_rdata,
    output logic         ivh1_ce,
    output logic         ivh1_we,
    output logic [7:0]   ivh1_addr,
    output logic [255:0] ivh1_wdata,
    input  logic [255:0] ivh1_rdata,
    // verilator lint_on UNUSEDSIGNAL

    input  logic         key_rd_req,
    input  logic [8:0]   key_rd_slot,
    output logic [255:0] key_rd_key,
    output logic         key_rd_key256,
    output logic [95:0]  key_rd_iv,
    output logic [127:0] key_rd_h,

    output logic         ev_install
);

    logic         ready_q;
    logic         full_q;
    logic         full_d;
    logic         accept;
    logic         enter;
    logic         load;
    logic         zero;
    logic         reg_clk;
    logic [8:0]   slot_q;
    logic [255:0] key_q;
    logic         key256_q;
    logic [95:0]  iv_q;
    logic [127:0] hkey_q;
    logic [31:0]  tcp_seq_q;
    logic [63:0]  rec_seq_q;
    logic         read_half_q;
    logic         write_q;
    logic         write_d;
    logic         write_now;
    logic [255:0] ivh_word;
    logic [224:0] ivh_rdata;

    // Accept at the port
    assign ctx_ready = ready_q & ~rst & ~test_mode;
    assign accept = ctx_valid & ctx_ready;

    assign inst_valid = full_q;
    assign inst_full = full_q;
    assign enter = inst_valid & inst_ready;

    assign full_d = ~key_clear & (accept | (full_q & ~enter));

    // Write the key store from registers in a later cycle
    // The install's entry depends on the pipeline's slot checks, so the macro
    // pins are driven from write_q instead; a key read keeps its cycle and the
    // write waits, and the input register is not reloaded until it is done.
    assign write_now = write_q & ~key_rd_req;
    assign write_d = ~key_clear & (enter | (write_q & ~write_now));

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
            full_q <= 1'b0;
            write_q <= 1'b0;
            ev_install <= 1'b0;
        end else begin
            ready_q <= ~full_d & ~write_d & ~test_mode;
            full_q <= full_d;
            write_q <= write_d;
            ev_install <= accept;
        end
    end

    // Load the input register
    // Test mode zeroes the data ahead of the register, so a capture cycle
    // with a scanned-in ready cannot load a live key.
    assign load = accept | key_clear;
    assign zero = key_clear | test_mode;

    tai_clock_gate u_cg_context (
        .clk     (clk),
        .en      (load),
        .test_en (test_en),
        .gclk    (reg_clk)
    );

    always_ff @(posedge reg_clk) begin
        if (zero) begin
            slot_q <= '0;
            key_q <= '0;
            key256_q <= 1'b0;
            iv_q <= '0;
            hkey_q <= '0;
            tcp_seq_q <= '0;
            rec_seq_q <= '0;
        end else begin
            slot_q <= ctx_slot;
            key_q <= ctx_key;
            key256_q <= ctx_key256;
            iv_q <= ctx_iv;
            hkey_q <= ctx_hkey;
            tcp_seq_q <= ctx_tcp_seq;
            rec_seq_q <= ctx_rec_seq;
        end
    end

    assign inst_slot = slot_q;
    assign inst_tcp_seq = tcp_seq_q;
    assign inst_rec_seq = rec_seq_q;

    // Write and read the key store
    assign ivh_word = {31'd0, key256_q, iv_q, hkey_q};

    assign key0_ce = (write_now & ~slot_q[8]) | (key_rd_req & ~key_rd_slot[8]);
    assign key1_ce = (write_now & slot_q[8]) | (key_rd_req & key_rd_slot[8]);
    assign key0_we = write_now & ~slot_q[8];
    assign key1_we = write_now & slot_q[8];
    assign key0_addr = key_rd_req ? key_rd_slot[7:0] : slot_q[7:0];
    assign key1_addr = key_rd_req ? key_rd_slot[7:0] : slot_q[7:0];
    assign key0_wdata = key_q;
    assign key1_wdata = key_q;

    assign ivh0_ce = key0_ce;
    assign ivh1_ce = key1_ce;
    assign ivh0_we = key0_we;
    assign ivh1_we = key1_we;
    assign ivh0_addr = key0_addr;
    assign ivh1_addr = key1_addr;
    assign ivh0_wdata = ivh_word;
    assign ivh1_wdata = ivh_word;

    // Select the read half
    always_ff @(posedge clk) begin
        if (key_rd_req) begin
            read_half_q <= key_rd_slot[8];
        end
    end

    assign key_rd_key = read_half_q ? key1_rdata : key0_rdata;
    assign ivh_rdata = read_half_q ? ivh1_rdata[224:0] : ivh0_rdata[224:0];
    assign key_rd_key256 = ivh_rdata[224];
    assign key_rd_iv = ivh_rdata[223:128];
    assign key_rd_h = ivh_rdata[127:0];

endmodule
