`timescale 1ns/1ps

module xcheck_tb;

  // CLOCKS
  // Functional rates, with the ring's edges 3.3 ns after the core's so that they never meet. Both start at 0 in a
  // process, so that every cell sees them fall from unknown at time 0.
  reg clk_core;
  reg clk_ring;

  initial begin
    clk_core = 1'b0;
    clk_ring = 1'b0;
    #3.3;
    forever #5 clk_ring = ~clk_ring;
  end

  always #0.5 clk_core = ~clk_core;

  // DESIGN
  reg        rst_core_n = 1'b1;
  reg        rst_ring_n = 1'b1;
  reg        ring_in_valid = 1'b0;
  reg  [7:0] ring_in_data = 8'd0;
  wire       link0_ready;
  wire       link1_ready;
  wire       link2_ready;
  wire       link3_ready;
  wire       met_valid;
  wire [31:0] met_data;
  wire       ring_out_valid;
  wire [7:0] ring_out_data;
  wire [8:0] scan_out;

  sawfly_met dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .link0_valid(1'b0),
    .link0_data(64'd0),
    .link0_ready(link0_ready),
    .link1_valid(1'b0),
    .link1_data(64'd0),
    .link1_ready(link1_ready),
    .link2_valid(1'b0),
    .link2_data(64'd0),
    .link2_ready(link2_ready),
    .link3_valid(1'b0),
    .link3_data(64'd0),
    .link3_ready(link3_ready),
    .met_valid(met_valid),
    .met_data(met_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // RESETS AND IDLE
  // Both resets fall together, the core is released after 20 of its cycles and the ring after 6 of its own. One
  // read of the ID register follows, so that ring_out_data is checked while ring_out_valid is high.
  reg [7:0] packet [0:5];
  integer   byte_index;
  integer   errors = 0;

  initial begin
    packet[0] = 8'h01;
    packet[1] = 8'h00;
    for (byte_index = 2; byte_index < 6; byte_index = byte_index + 1) begin
      packet[byte_index] = 8'h00;
    end
    #40.2;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #20;
    rst_core_n = 1'b1;
    #40;
    rst_ring_n = 1'b1;
    repeat (10) @(negedge clk_ring);
    for (byte_index = 0; byte_index < 6; byte_index = byte_index + 1) begin
      ring_in_valid = 1'b1;
      ring_in_data = packet[byte_index];
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    #2800;
    if (errors == 0) begin
      $display("XCHECK PASS at %0t ps", $time);
    end else begin
      $display("XCHECK FAIL %0d", errors);
    end
    $finish;
  end

  // ARMING
  // Each domain is judged from the second rising edge of its clock after its reset port falls.
  reg core_armed = 1'b0;
  reg ring_armed = 1'b0;

  initial begin
    @(negedge rst_core_n);
    repeat (2) @(posedge clk_core);
    core_armed = 1'b1;
  end

  initial begin
    @(negedge rst_ring_n);
    repeat (2) @(posedge clk_ring);
    ring_armed = 1'b1;
  end

  // CHECKS
  task report(input string text);
    begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("XCHECK ERROR %0s at %0t ps", text, $time);
      end
    end
  endtask

  always @(core_armed or link0_ready or link1_ready or link2_ready or link3_ready or met_valid or met_data) begin
    if (core_armed) begin
      if (^{link0_ready, link1_ready, link2_ready, link3_ready} === 1'bx) begin
        report($sformatf("link3_ready to link0_ready are %b", {link3_ready, link2_ready, link1_ready, link0_ready}));
      end
      if (^met_valid === 1'bx) begin
        report($sformatf("met_valid is %b", met_valid));
      end
      if (met_valid === 1'b1 && ^met_data === 1'bx) begin
        report($sformatf("met_data is %h with met_valid high", met_data));
      end
    end
  end

  always @(ring_armed or ring_out_valid or ring_out_data) begin
    if (ring_armed) begin
      if (^ring_out_valid === 1'bx) begin
        report($sformatf("ring_out_valid is %b", ring_out_valid));
      end
      if (ring_out_valid === 1'b1 && ^ring_out_data === 1'bx) begin
        report($sformatf("ring_out_data is %h with ring_out_valid high", ring_out_data));
      end
    end
  end

  // The ID read is printed for the log; its value is the bench's concern.
  always @(posedge clk_ring) begin
    if (ring_armed && ring_out_valid === 1'b1) begin
      $display("XCHECK ring byte %h at %0t ps", ring_out_data, $time);
    end
  end

endmodule
