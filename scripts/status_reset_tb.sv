`timescale 1ps/1ps
module status_reset_tb;

  localparam int CORE_PS = 1000;
  localparam int RING_PS = 10000;
  localparam int OFFSETS = 50;          // core edges swept from the request
  localparam int LENGTHS = 3;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic [3:0] link_valid = 4'b0;
  logic [3:0][63:0] link_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;

  always #(CORE_PS / 2) clk_core = ~clk_core;
  always #(RING_PS / 2) clk_ring = ~clk_ring;

  // DEVICE
  logic [3:0] link_ready;
  logic met_valid;
  logic [31:0] met_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [8:0] scan_out;

  sawfly_met dut (
    .clk_core(clk_core), .clk_ring(clk_ring), .rst_core_n(rst_core_n), .rst_ring_n(rst_ring_n),
    .link0_valid(link_valid[0]), .link0_data(link_data[0]), .link0_ready(link_ready[0]),
    .link1_valid(link_valid[1]), .link1_data(link_data[1]), .link1_ready(link_ready[1]),
    .link2_valid(link_valid[2]), .link2_data(link_data[2]), .link2_ready(link_ready[2]),
    .link3_valid(link_valid[3]), .link3_data(link_data[3]), .link3_ready(link_ready[3]),
    .met_valid(met_valid), .met_data(met_data),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(9'h0), .scan_out(scan_out)
  );

  // LINK TRAFFIC
  // Whole events, with stray words between events and now and then an event cut short, so that all of the event,
  // link error and dropped event counts move.
  int word[4] = '{0, 0, 0, 0};
  int event_number[4] = '{0, 0, 0, 0};
  logic [3:0] stray = 4'b0;
  int seed = 1;

  function automatic logic [63:0] make_word(input int w, input int number);
    logic [63:0] value;
    int slot;
    slot = w % 16;
    value = '0;
    value[15:0] = 16'($urandom_range(4000));
    value[26:16] = 11'($urandom_range(1200) - 600);
    value[37:27] = 11'($urandom_range(1439) - 720);
    value[38] = slot < 8;
    value[39] = (slot < 8) && ($urandom_range(2) == 0);
    value[40] = $urandom_range(5) != 0;
    value[41] = w == 0;
    value[49:42] = 8'(number);
    return value;
  endfunction

  function automatic logic [63:0] make_stray(input int number);
    return make_word(1 + $urandom_range(30), number);
  endfunction

  initial begin
    for (int k = 0; k < 4; k++) begin
      link_data[k] = make_word(0, 0);
      link_valid[k] = 1'b1;
    end
  end

  always @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (link_valid[k] && link_ready[k] === 1'b1) begin
        if (stray[k]) begin
          stray[k] = 1'b0;
          word[k] = 0;
        end else if (word[k] == 31) begin
          word[k] = 0;
          event_number[k]++;
          stray[k] = $urandom_range(1) == 0;
        end else if ($urandom_range(1999) == 0) begin
          word[k] = 0;
          event_number[k]++;
        end else begin
          word[k]++;
        end
        link_data[k] <= #100 stray[k] ? make_stray(event_number[k]) : make_word(word[k], event_number[k]);
      end
    end
  end

  // Each link offers a stray word after a core reset, so the link error count leaves zero soon after.
  always @(negedge rst_core_n) begin
    for (int k = 0; k < 4; k++) begin
      stray[k] = 1'b1;
      link_data[k] = make_stray(event_number[k]);
    end
  end

  // TRANSFER RECORD
  int core_cycle = 0;
  int transfers = 0;
  logic pending = 1'b0;                 // a request has been raised and not yet captured or abandoned
  logic [127:0] requested;              // counts loaded into status_hold_q at the request
  logic [127:0] hold_seen;
  string hold_history;
  int request_cycle;
  logic reset_seen;                     // rst_core_n fell after the request
  int reset_edges;                      // core edges with the core in reset since the request
  logic [127:0] model_copy = '0;
  logic since_reset = 1'b0;             // no request raised after the last core reset has been captured
  int reset_request_cycle = 0;
  event request_event;

  int captured_clean = 0;
  int captured_after_reset = 0;
  int captured_two_edges = 0;
  int aborted = 0;
  int reset_after_capture = 0;
  int capture_delay_max = 0;            // core cycles from request to capture
  int nonzero_requests = 0;
  int changed_requests = 0;             // counts differ from the previous request
  int event_requests = 0;               // event count not zero
  int wrong_captures = 0;
  int hold_changes = 0;
  int lost_requests = 0;
  int stray_captures = 0;
  int copy_changes = 0;
  logic capture_done;

  // The next request closes the previous transfer, which either was captured or met a reset first.
  task automatic close_transfer();
    if (pending && !capture_done) begin
      if (reset_seen) begin
        aborted++;
      end else begin
        lost_requests++;
        if (lost_requests <= 5) $display("ERROR transfer %0d: request at cycle %0d never captured", transfers,
                                         request_cycle);
      end
    end
  endtask

  always @(posedge clk_core) begin
    core_cycle++;
    if (pending && dut.core_rst_n === 1'b0) reset_edges++;
    if (dut.core_rst_n === 1'b1 && dut.u_config.status_start === 1'b1) begin
      close_transfer();
      transfers++;
      pending = 1'b1;
      capture_done = 1'b0;
      if (dut.status_counts != requested) changed_requests++;
      requested = dut.status_counts;
      if (requested[31:0] != '0) event_requests++;
      hold_seen = dut.status_counts;
      hold_history = $sformatf("%h", requested);
      request_cycle = core_cycle;
      reset_seen = 1'b0;
      reset_edges = 0;
      if (requested != '0) nonzero_requests++;
      -> request_event;
    end
  end

  always @(negedge rst_core_n) if (pending && !capture_done) reset_seen = 1'b1;
  always @(negedge rst_core_n) if (pending && capture_done) reset_after_capture++;

  // status_hold_q must keep the requested counts until the next request.
  always @(negedge clk_core) begin
    if (pending && dut.u_config.status_hold_q !== hold_seen) begin
      hold_seen = dut.u_config.status_hold_q;
      hold_history = {hold_history, $sformatf(" %h", hold_seen)};
      hold_changes++;
      if (hold_changes <= 5)
        $display("ERROR transfer %0d: status_hold_q changed to %h at cycle %0d, %0d core edges in reset", transfers,
                 hold_seen, core_cycle, reset_edges);
    end
  end

  // The ring captures on an edge with the synchronized request high and no acknowledge yet. Values are taken before
  // the edge, which falls between two core edges.
  logic [127:0] copy_before;
  logic capture_edge;

  always @(posedge clk_ring) begin
    capture_edge = dut.ring_rst_n === 1'b1 && dut.u_ring.status_req_sync === 1'b1 && dut.u_ring.status_ack_q === 1'b0;
    copy_before = dut.u_ring.status_copy_q;
    if (capture_edge) begin
      if (!pending || capture_done) begin
        stray_captures++;
        if (stray_captures <= 5) $display("ERROR capture at cycle %0d without an open request", core_cycle);
      end else begin
        capture_done = 1'b1;
        if (core_cycle - request_cycle > capture_delay_max) capture_delay_max = core_cycle - request_cycle;
        if (dut.status_data !== requested) begin
          wrong_captures++;
          if (wrong_captures <= 10)
            $display("ERROR transfer %0d: ring captured %h, core held %h at the request (cycle %0d), %0d core edges in reset, held since: %s",
                     transfers, dut.status_data, requested, request_cycle, reset_edges, hold_history);
        end
        if (!reset_seen) captured_clean++;
        else captured_after_reset++;
        if (reset_edges >= 2) captured_two_edges++;
      end
      model_copy = requested;
      if (request_cycle > reset_request_cycle) since_reset = 1'b0;
    end
  end

  always @(negedge clk_ring) begin
    if (dut.ring_rst_n === 1'b1 && !$isunknown(copy_before) && dut.u_ring.status_copy_q !== copy_before
        && !capture_edge) begin
      copy_changes++;
      if (copy_changes <= 5) $display("ERROR status_copy_q changed without a capture at cycle %0d", core_cycle);
    end
  end

  // STATUS READS
  // Reads of the four counters in turn run through the whole test. Each must return the field of the model copy,
  // which is the value held at the request of the last capture.
  int reads = 0;
  int wrong_reads = 0;
  int reads_after_reset = 0;

  always @(negedge rst_core_n) since_reset = 1'b1;
  always @(posedge rst_core_n) reset_request_cycle = core_cycle;

  task automatic read_status(input logic [7:0] address);
    logic [31:0] expected;
    logic [31:0] value;
    logic valid_ok;
    logic counted;
    value = '0;
    valid_ok = 1'b1;
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h01;
    @(negedge clk_ring);
    ring_in_data = address;
    expected = model_copy[(address - 8'h08) * 32 +: 32];
    counted = since_reset;
    @(negedge clk_ring);
    ring_in_data = 8'h00;

    // Each data byte leaves one cycle after it enters
    for (int i = 3; i <= 6; i++) begin
      @(negedge clk_ring);
      value = {value[23:0], ring_out_data};
      if (ring_out_valid !== 1'b1) valid_ok = 1'b0;
      if (i == 6) ring_in_valid = 1'b0;
    end

    reads++;
    if (counted) reads_after_reset++;
    if (value !== expected || !valid_ok) begin
      wrong_reads++;
      if (wrong_reads <= 10)
        $display("ERROR read of 0x%h at cycle %0d returned %h, expected %h from the last capture", address,
                 core_cycle, value, expected);
    end
  endtask

  logic reading = 1'b0;
  initial begin
    wait (reading);
    forever begin
      for (int a = 8; a <= 11; a++) read_status(8'(a));
    end
  end

  int met_words = 0;
  always @(negedge clk_core) if (met_valid === 1'b1) met_words++;

  // SWEEP
  int trials = 0;
  int reset_lengths[LENGTHS] = '{1, 4, 25};   // core edges with rst_core_n low
  int length;
  int offset;
  int fall_ps;

  initial begin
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
    repeat (60) @(posedge clk_ring);
    reading = 1'b1;
    repeat (3000) @(posedge clk_core);
    $display("traffic at cycle %0d: MET words %0d, counts %h", core_cycle, met_words, dut.status_counts);

    // A core reset at every edge from the request on, for each length
    for (int l = 0; l < LENGTHS; l++) begin
      length = reset_lengths[l];
      for (offset = 0; offset < OFFSETS; offset++) begin
        fall_ps = 50 + ((offset * 7 + l * 3) % 10) * 100;
        fork : wait_request
          begin
            do @(request_event); while (requested == '0);
          end
          begin
            repeat (5000) @(posedge clk_core);
            $display("STATUS RESET FAIL: no request with non-zero counts within 5000 cycles (length %0d, offset %0d)",
                     length, offset);
            $finish;
          end
        join_any
        disable wait_request;
        #(offset * CORE_PS + fall_ps);
        rst_core_n = 1'b0;
        repeat (length) @(posedge clk_core);
        #(100 + ((offset * 3) % 9) * 100);
        rst_core_n = 1'b1;
        trials++;
        repeat (600) @(posedge clk_core);
      end
      $display("length %0d done at cycle %0d: transfers %0d, captured after a reset %0d, aborted %0d, counts %h",
               length, core_cycle, transfers, captured_after_reset, aborted, dut.status_counts);
    end
    repeat (500) @(posedge clk_core);
    reading = 1'b0;

    // A request raised in the last few cycles is still in flight
    if (core_cycle - request_cycle > 100) close_transfer();

    // VERDICT
    $display("SUMMARY transfers %0d (non-zero %0d, changed %0d, with events %0d), resets %0d, captured without a reset %0d, captured after a reset %0d (after two reset edges %0d), aborted %0d, reset after capture %0d, capture at most %0d cycles after the request, reads %0d (%0d after a reset), wrong captures %0d, wrong reads %0d, hold changes %0d, lost requests %0d, stray captures %0d, copy changes %0d, MET words %0d",
             transfers, nonzero_requests, changed_requests, event_requests, trials, captured_clean, captured_after_reset, captured_two_edges, aborted,
             reset_after_capture, capture_delay_max, reads, reads_after_reset, wrong_captures, wrong_reads, hold_changes, lost_requests,
             stray_captures, copy_changes, met_words);
    if (wrong_captures > 0 || wrong_reads > 0 || hold_changes > 0 || lost_requests > 0 || stray_captures > 0
        || copy_changes > 0)
      $display("STATUS RESET FAIL: %0d wrong captured values, %0d wrong reads, %0d hold changes, %0d lost requests, %0d stray captures, %0d copy changes",
               wrong_captures, wrong_reads, hold_changes, lost_requests, stray_captures, copy_changes);
    else if (trials != LENGTHS * OFFSETS || captured_two_edges == 0 || aborted == 0 || reads_after_reset == 0
             || nonzero_requests == 0 || capture_delay_max + 4 > OFFSETS)
      $display("STATUS RESET FAIL: sweep not live, %0d resets, %0d captures after two reset edges, %0d aborted, %0d reads after a reset, capture %0d cycles after the request",
               trials, captured_two_edges, aborted, reads_after_reset, capture_delay_max);
    else
      $display("STATUS RESET PASS: %0d transfers, %0d core resets, %0d captured after the reset fell, %0d aborted, %0d reads",
               transfers, trials, captured_after_reset, aborted, reads);
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2_000_000_000);
    $display("STATUS RESET FAIL: time-out at cycle %0d", core_cycle);
    $finish;
  end

endmodule
