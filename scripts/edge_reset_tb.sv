`timescale 1ps/1ps
// Two copies of sawfly_met, 1.0 reset gating and EDGE_RESETS, on the same stimulus.
module edge_reset_tb;

  localparam int CORE_PS = 1000;
  localparam int RING_PS = 10000;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] link_valid = 4'b0;
  logic [3:0][63:0] link_data = '0;

  always #(CORE_PS / 2) clk_core = ~clk_core;
  always #(RING_PS / 2) clk_ring = ~clk_ring;

  // DEVICES
  logic [3:0] ready_a;
  logic [3:0] ready_b;
  logic met_valid_a;
  logic met_valid_b;
  logic [31:0] met_data_a;
  logic [31:0] met_data_b;
  logic ring_valid_a;
  logic ring_valid_b;
  logic [7:0] ring_data_a;
  logic [7:0] ring_data_b;
  logic [8:0] scan_out_a;
  logic [8:0] scan_out_b;

  sawfly_met #(.EDGE_RESETS(1'b0)) dut_a (
    .clk_core(clk_core), .clk_ring(clk_ring), .rst_core_n(rst_core_n), .rst_ring_n(rst_ring_n),
    .link0_valid(link_valid[0]), .link0_data(link_data[0]), .link0_ready(ready_a[0]),
    .link1_valid(link_valid[1]), .link1_data(link_data[1]), .link1_ready(ready_a[1]),
    .link2_valid(link_valid[2]), .link2_data(link_data[2]), .link2_ready(ready_a[2]),
    .link3_valid(link_valid[3]), .link3_data(link_data[3]), .link3_ready(ready_a[3]),
    .met_valid(met_valid_a), .met_data(met_data_a),
    .ring_in_valid(1'b0), .ring_in_data(8'h00), .ring_out_valid(ring_valid_a), .ring_out_data(ring_data_a),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(9'h0), .scan_out(scan_out_a)
  );

  sawfly_met #(.EDGE_RESETS(1'b1)) dut_b (
    .clk_core(clk_core), .clk_ring(clk_ring), .rst_core_n(rst_core_n), .rst_ring_n(rst_ring_n),
    .link0_valid(link_valid[0]), .link0_data(link_data[0]), .link0_ready(ready_b[0]),
    .link1_valid(link_valid[1]), .link1_data(link_data[1]), .link1_ready(ready_b[1]),
    .link2_valid(link_valid[2]), .link2_data(link_data[2]), .link2_ready(ready_b[2]),
    .link3_valid(link_valid[3]), .link3_data(link_data[3]), .link3_ready(ready_b[3]),
    .met_valid(met_valid_b), .met_data(met_data_b),
    .ring_in_valid(1'b0), .ring_in_data(8'h00), .ring_out_valid(ring_valid_b), .ring_out_data(ring_data_b),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(9'h0), .scan_out(scan_out_b)
  );

  // LINK TRAFFIC
  int word[4] = '{0, 0, 0, 0};
  int event_number[4] = '{0, 0, 0, 0};
  int seed = 7;

  function automatic logic [63:0] make_word(input int w, input int number);
    logic [63:0] value;
    int slot;
    int phi;
    slot = w % 16;
    phi = $urandom_range(1439) - 720;
    value = '0;
    value[15:0] = 16'($urandom_range(4000));
    value[26:16] = 11'($urandom_range(1200) - 600);
    value[37:27] = 11'(phi);
    value[38] = slot < 8;
    value[39] = (slot < 8) && ($urandom_range(2) == 0);
    value[40] = $urandom_range(5) != 0;
    value[41] = w == 0;
    value[49:42] = 8'(number);
    return value;
  endfunction

  initial begin
    for (int k = 0; k < 4; k++) begin
      link_data[k] = make_word(0, 0);
      link_valid[k] = 1'b1;
    end
  end

  always @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (link_valid[k] && ready_a[k] === 1'b1) begin
        word[k] = word[k] + 1;
        if (word[k] == 32) begin
          word[k] = 0;
          event_number[k] = event_number[k] + 1;
        end
        link_data[k] <= #100 make_word(word[k], event_number[k]);
      end
    end
  end

  // COMPARISON
  int cycle = 0;
  int mismatches = 0;
  int met_words_a = 0;
  int met_words_b = 0;
  int accepted_a = 0;
  logic [3:0] push_a;
  logic [3:0] push_b;
  logic [3:0] first_a;
  logic [3:0] first_b;
  logic [3:0] head_a;
  logic [3:0] head_b;
  logic [3:0] framing_a;
  logic [3:0] framing_b;

  assign push_a = {dut_a.g_link[3].u_link_rx.push, dut_a.g_link[2].u_link_rx.push,
                   dut_a.g_link[1].u_link_rx.push, dut_a.g_link[0].u_link_rx.push};
  assign push_b = {dut_b.g_link[3].u_link_rx.push, dut_b.g_link[2].u_link_rx.push,
                   dut_b.g_link[1].u_link_rx.push, dut_b.g_link[0].u_link_rx.push};
  assign first_a = dut_a.first_accepted;
  assign first_b = dut_b.first_accepted;
  assign framing_a = dut_a.framing_error;
  assign framing_b = dut_b.framing_error;

  always @(negedge clk_core) begin
    cycle++;
    if (met_valid_a === 1'b1) met_words_a++;
    if (met_valid_b === 1'b1) met_words_b++;
    for (int k = 0; k < 4; k++) if (push_a[k] === 1'b1) accepted_a++;
    if (ready_a !== ready_b || met_valid_a !== met_valid_b || (met_valid_a === 1'b1 && met_data_a !== met_data_b)
        || ring_valid_a !== ring_valid_b || ring_data_a !== ring_data_b
        || push_a !== push_b || first_a !== first_b || framing_a !== framing_b
        || dut_a.met_sent !== dut_b.met_sent
        || dut_a.u_event_control.status_counts !== dut_b.u_event_control.status_counts) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH cycle %0d: ready %b/%b met_valid %b/%b push %b/%b first %b/%b met_sent %b/%b counts %h/%h",
                 cycle, ready_a, ready_b, met_valid_a, met_valid_b, push_a, push_b, first_a, first_b,
                 dut_a.met_sent, dut_b.met_sent, dut_a.u_event_control.status_counts,
                 dut_b.u_event_control.status_counts);
      end
    end
  end


  // RELEASE EDGES
  // Edges counted from the release of rst_core_n to the first edge after which each signal is high.
  int edges_since = -1;
  logic [6:0] seen;
  int at_core_a, at_core_b, at_ready_a;
  int at_port[5];
  int at_config;
  always @(posedge rst_core_n) begin
    edges_since = 0;
    seen = '0;
  end
  always @(negedge rst_core_n) edges_since = -1;
  always @(negedge clk_core) begin
    if (edges_since >= 0 && test_mode == 1'b0) begin
      if (!seen[0] && dut_a.core_rst_n === 1'b1) begin seen[0] = 1'b1; at_core_a = edges_since; end
      if (!seen[1] && dut_b.core_rst_n === 1'b1) begin seen[1] = 1'b1; at_core_b = edges_since; end
      if (!seen[2] && dut_b.g_link[0].u_link_rx.g_port_reset.port_rst_n === 1'b1) begin seen[2] = 1'b1; at_port[0] = edges_since; end
      if (!seen[3] && dut_b.g_link[1].u_link_rx.g_port_reset.port_rst_n === 1'b1) begin seen[3] = 1'b1; at_port[1] = edges_since; end
      if (!seen[4] && dut_b.u_met_sum.g_port_reset.port_rst_n === 1'b1) begin seen[4] = 1'b1; at_port[4] = edges_since; end
      if (!seen[5] && dut_a.config_valid === 1'b1) begin seen[5] = 1'b1; at_config = edges_since; end
      if (!seen[6] && ready_a !== 4'b0) begin
        seen[6] = 1'b1;
        at_ready_a = edges_since;
        $display("EDGES core %0d/%0d port link0 %0d link1 %0d met %0d config_valid %0d first ready %0d",
                 at_core_a, at_core_b, at_port[0], at_port[1], at_port[4], at_config, at_ready_a);
      end
    end
  end
  always @(posedge clk_core) if (edges_since >= 0) edges_since++;

  // RELEASE OF ONE SYNCHRONIZER ONE EDGE LATE
  // Stage 1 is held at its reset value over the second edge after the release, so stage 2 ends the reset on the third.
  task automatic hold_first_stage(input logic [6:0] late);
    if (late[0]) begin
      force dut_a.u_core_reset.u_stage1.QN = 1'b1;
      force dut_b.u_core_reset.u_stage1.QN = 1'b1;
    end
    if (late[1]) force dut_b.g_link[0].u_link_rx.g_port_reset.u_port_reset.u_stage1.QN = 1'b1;
    if (late[2]) force dut_b.g_link[1].u_link_rx.g_port_reset.u_port_reset.u_stage1.QN = 1'b1;
    if (late[3]) force dut_b.g_link[2].u_link_rx.g_port_reset.u_port_reset.u_stage1.QN = 1'b1;
    if (late[4]) force dut_b.g_link[3].u_link_rx.g_port_reset.u_port_reset.u_stage1.QN = 1'b1;
    if (late[5]) force dut_b.u_met_sum.g_port_reset.u_port_reset.u_stage1.QN = 1'b1;
    // copy two edges late, beyond what a synchronizer can do
    if (late[6]) force dut_b.g_link[0].u_link_rx.g_port_reset.u_port_reset.u_stage1.QN = 1'b1;
  endtask

  task automatic release_first_stage(input logic [6:0] late);
    release dut_a.u_core_reset.u_stage1.QN;
    release dut_b.u_core_reset.u_stage1.QN;
    release dut_b.g_link[1].u_link_rx.g_port_reset.u_port_reset.u_stage1.QN;
    release dut_b.g_link[2].u_link_rx.g_port_reset.u_port_reset.u_stage1.QN;
    release dut_b.g_link[3].u_link_rx.g_port_reset.u_port_reset.u_stage1.QN;
    release dut_b.u_met_sum.g_port_reset.u_port_reset.u_stage1.QN;
    if (!late[6]) release dut_b.g_link[0].u_link_rx.g_port_reset.u_port_reset.u_stage1.QN;
  endtask

  task automatic core_reset(input int hold, input int fall_ps, input int rise_ps, input logic [6:0] late);
    @(posedge clk_core);
    #(fall_ps);
    rst_core_n = 1'b0;
    repeat (hold) @(posedge clk_core);
    #(rise_ps);
    rst_core_n = 1'b1;
    hold_first_stage(late);
    // A forced cell output keeps its value after the release until the cell next loads, here the second edge.
    @(posedge clk_core);
    #50;
    release_first_stage(late);
    if (late[6]) begin
      @(posedge clk_core);
      #50;
      release dut_b.g_link[0].u_link_rx.g_port_reset.u_port_reset.u_stage1.QN;
    end
  endtask

  int resets;
  int gap;
  logic [6:0] late;
  int start_count;
  initial begin
    if (!$value$plusargs("resets=%d", resets)) resets = 64;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    #300;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #20000;
    @(posedge clk_ring);
    #2300;
    rst_ring_n = 1'b1;
    @(posedge clk_core);
    #300;
    rst_core_n = 1'b1;
    repeat (1500) @(posedge clk_core);

    // Core resets in traffic, every pattern of late synchronizers
    for (int n = 0; n < resets; n++) begin
      gap = 200 + $urandom_range(1300);
      repeat (gap) @(posedge clk_core);
      late = {1'b0, 6'(n)};
      start_count = mismatches;
      core_reset(1 + $urandom_range(20), 50 + $urandom_range(900), 50 + $urandom_range(900), late);
      $display("core reset %0d at cycle %0d, late pattern %b, mismatches so far %0d, MET words %0d/%0d",
               n, cycle, late, mismatches, met_words_a, met_words_b);
    end
    repeat (1500) @(posedge clk_core);
    $display("STATUS sat %0d dropped %0d errors %0d events %0d", dut_a.u_event_control.status_counts[127:96],
             dut_a.u_event_control.status_counts[95:64], dut_a.u_event_control.status_counts[63:32],
             dut_a.u_event_control.status_counts[31:0]);
    $display("SUMMARY functional: cycles %0d, words accepted %0d, MET words %0d/%0d, mismatches %0d",
             cycle, accepted_a, met_words_a, met_words_b, mismatches);

    // Ring reset alone
    start_count = mismatches;
    @(posedge clk_ring);
    #3000;
    rst_ring_n = 1'b0;
    repeat (5) @(posedge clk_ring);
    #2300;
    rst_ring_n = 1'b1;
    repeat (1500) @(posedge clk_core);
    $display("SUMMARY ring reset: mismatches %0d", mismatches - start_count);

    // Test mode, synchronizers bypassed, with the same late patterns applied
    start_count = mismatches;
    test_mode = 1'b1;
    for (int n = 0; n < 8; n++) begin
      repeat (300 + $urandom_range(600)) @(posedge clk_core);
      core_reset(1 + $urandom_range(5), 50 + $urandom_range(900), 50 + $urandom_range(900), 7'(6'h3f));
    end
    repeat (600) @(posedge clk_core);
    $display("SUMMARY test mode: mismatches %0d", mismatches - start_count);

    // Scan enable in functional traffic, then a shift burst under test mode
    start_count = mismatches;
    scan_en = 1'b1;
    repeat (200) @(posedge clk_core);
    scan_en = 1'b0;
    test_mode = 1'b0;
    core_reset(3, 400, 400, 7'b0);
    repeat (1500) @(posedge clk_core);
    $display("SUMMARY scan enable: mismatches %0d", mismatches - start_count);

    // A copy two edges late, outside what the synchronizer allows, to size the margin
    start_count = mismatches;
    core_reset(3, 400, 400, 7'b1000000);
    repeat (1500) @(posedge clk_core);
    $display("SUMMARY copy two edges late: mismatches %0d", mismatches - start_count);

    // Positive control: the copy of link 2 held in reset for 200 edges must show
    start_count = mismatches;
    @(posedge clk_core);
    #400;
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_core);
    #400;
    rst_core_n = 1'b1;
    force dut_b.g_link[2].u_link_rx.g_port_reset.u_port_reset.u_stage1.QN = 1'b1;
    repeat (200) @(posedge clk_core);
    #50;
    release dut_b.g_link[2].u_link_rx.g_port_reset.u_port_reset.u_stage1.QN;
    repeat (1500) @(posedge clk_core);
    $display("SUMMARY control, copy 200 edges late: mismatches %0d", mismatches - start_count);

    $display("TOTAL mismatches %0d, MET words %0d/%0d, cycles %0d", mismatches, met_words_a, met_words_b, cycle);

    // VERDICT
    if (start_count == 0 && mismatches > start_count && met_words_a > 0)
      $display("EDGE RESET PASS: outputs equal through %0d core resets with late copies, the held copy was seen", resets);
    else
      $display("EDGE RESET FAIL: %0d mismatches before the control, %0d in it", start_count, mismatches - start_count);
    $finish;
  end

endmodule
