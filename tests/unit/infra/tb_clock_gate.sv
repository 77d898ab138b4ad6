// Clock gate testbench

module tb_clock_gate;

  logic clk;
  logic en;
  logic test_en;
  logic gclk;
  logic [7:0] gated_count;
  logic [7:0] free_count;
  logic [7:0] source_q;
  logic [7:0] gated_q;
  logic [7:0] sink_q;
  int errors;

  tai_clock_gate u_gate (
    .clk     (clk),
    .en      (en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Count edges of both clocks
  always_ff @(posedge gclk) begin
    gated_count <= gated_count + 8'd1;
  end

  always_ff @(posedge clk) begin
    free_count <= free_count + 8'd1;
  end

  // Pass data from clk to gclk and back, to catch a simulation race between the two
  always_ff @(posedge clk) begin
    source_q <= free_count;
    sink_q <= gated_q;
  end

  always_ff @(posedge gclk) begin
    gated_q <= source_q;
  end

  task automatic check_edges(input int cycles, input int expected, input string label);
    logic [7:0] start;
    start = gated_count;
    repeat (cycles) @(posedge clk);
    #1;
    if (8'(gated_count - start) != 8'(expected)) begin
      $display("FAIL %s: %0d gated edges, expected %0d", label, 8'(gated_count - start), expected);
      errors++;
    end else begin
      $display("ok   %s: %0d gated edges", label, expected);
    end
  endtask

  initial begin
    errors = 0;
    gated_count = '0;
    free_count = '0;
    en = 1'b0;
    test_en = 1'b0;
    repeat (3) @(posedge clk);

    // Change the enable just after the rising edge, as a flop would
    #1;
    check_edges(10, 0, "enable low");
    en = 1'b1;
    check_edges(10, 10, "enable high");
    en = 1'b0;
    test_en = 1'b1;
    check_edges(10, 10, "test enable high");
    test_en = 1'b0;
    check_edges(10, 0, "both low");

    // Check that each domain samples the value before the edge
    en = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    if (gated_q != 8'(source_q - 8'd1) || sink_q != 8'(gated_q - 8'd1)) begin
      $display("FAIL race between clk and gclk: source %0d gated %0d sink %0d", source_q, gated_q, sink_q);
      errors++;
    end else begin
      $display("ok   clk to gclk to clk transfers without a race");
    end
    en = 1'b0;
    check_edges(5, 0, "closed again");

    // Open the gate for exactly one cycle
    en = 1'b1;
    check_edges(1, 1, "single cycle open");
    en = 1'b0;
    check_edges(1, 0, "single cycle closed again");
    if (gclk !== 1'b0 || clk !== 1'b1) begin
      $display("FAIL gated clock high while the gate is closed");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_clock_gate");
    end else begin
      $display("FAIL tb_clock_gate: %0d errors", errors);
    end
    $finish;
  end

endmodule
