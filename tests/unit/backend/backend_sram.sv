// Bench macro model

module backend_sram #(
    parameter int Words = 64,
    parameter int Bits = 256
) (
    input  logic                     clk,
    input  logic                     ce,
    input  logic                     we,
    input  logic [$clog2(Words)-1:0] addr,
    input  logic [Bits-1:0]          wdata,
    output logic [Bits-1:0]          rdata
);

    logic [Bits-1:0] mem [Words];

    // Scramble the read data in every cycle without a read, so a unit that
    // relies on the macro holding its last word fails here.
    always_ff @(posedge clk) begin
        if (ce & we) begin
            mem[addr] <= wdata;
        end
        if (ce & ~we) begin
            rdata <= mem[addr];
        end else begin
            rdata <= {(Bits / 32){$urandom}};
        end
    end

endmodule
