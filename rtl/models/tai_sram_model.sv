// SRAM simulation model core

module tai_sram_model #(
  parameter int WORDS = 256,
  parameter int BITS = 128,
  parameter int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                    clk,
  input  logic                    ce_in,
  input  logic                    we_in,
  input  logic [ADDRESS_BITS-1:0] addr_in,
  input  logic [BITS-1:0]         wd_in,
  output logic [BITS-1:0]         rd_out
);

  logic [BITS-1:0]         memory [WORDS];
  logic                    fault_enable;
  logic [ADDRESS_BITS-1:0] fault_address;
  logic [BITS-1:0]         stored_word;
  string        request;
  string        instance_path;
  string        instance_name;
  int           colon;
  string        address_text;
  int           address_value;

  // Arm a stuck-at-0 on bit 0 of one word from +sram_fault=<instance>:<address>
  initial begin
    fault_enable = 1'b0;
    fault_address = '0;
    instance_path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", request)) begin
      colon = -1;
      for (int i = 0; i < request.len(); i++) begin
        if (request[i] == ":") begin
          colon = i;
        end
      end
      if (colon > 0) begin
        instance_name = request.substr(0, colon - 1);
        for (int i = 0; i + instance_name.len() <= instance_path.len(); i++) begin
          if (instance_path.substr(i, i + instance_name.len() - 1) == instance_name) begin
            fault_enable = 1'b1;
          end
        end
        address_text = request.substr(colon + 1, request.len() - 1);
        address_value = address_text.atoi();
        fault_address = ADDRESS_BITS'(address_value);
        if (fault_enable && (address_value < 0 || address_value >= WORDS)) begin
          $error("%m: fault address %0d is outside the macro", address_value);
          fault_enable = 1'b0;
        end
      end
      if (fault_enable) begin
        $display("%m: bit 0 of word %0d stuck at 0", fault_address);
      end
    end
  end

  // Replace the word on a write
  always_comb begin
    stored_word = wd_in;
    if (fault_enable && addr_in == fault_address) begin
      stored_word[0] = 1'b0;
    end
  end

  // Read the old word, also during a write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= stored_word;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
