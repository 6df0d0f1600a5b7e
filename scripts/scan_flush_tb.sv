`timescale 1ns/1ps

module scan_flush_tb;

  // SHIFT MODE
  // Both clocks run at 100 MHz with their rising edges at 5 ns, 15 ns and so on. scan_in changes on the falling
  // edge, and scan_out is printed 1 ns before each rising edge.
  reg        clk_core;
  reg        clk_ring;
  reg  [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  // The clocks start at 0 in a process, so that every cell sees them fall from unknown at time 0.
  initial begin
    clk_core = 1'b0;
    clk_ring = 1'b0;
  end

  always #5 clk_core = ~clk_core;
  always #5 clk_ring = ~clk_ring;

  sawfly_met dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(1'b1),
    .rst_ring_n(1'b1),
    .link0_valid(1'b0),
    .link0_data(64'd0),
    .link0_ready(),
    .link1_valid(1'b0),
    .link1_data(64'd0),
    .link1_ready(),
    .link2_valid(1'b0),
    .link2_data(64'd0),
    .link2_ready(),
    .link3_valid(1'b0),
    .link3_data(64'd0),
    .link3_ready(),
    .met_valid(),
    .met_data(),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN
  reg [8:0] pattern [0:65535];
  integer   cycles;
  integer   cycle;
  reg [1023:0] path;

  initial begin
    if (!$value$plusargs("stimulus=%s", path) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR missing +stimulus or +cycles");
      $finish;
    end
    $readmemh(path, pattern, 0, cycles - 1);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4;
      $display("SCAN %0d %b", cycle, scan_out);
      #6;
    end
    $display("SCAN END");
    $finish;
  end

endmodule
