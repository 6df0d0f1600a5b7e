`timescale 1ns/1ps

module sawfly_met_tb;

  // CASE FILES
  localparam int HEADER_WORDS = 16;
  localparam int EVENT_WORDS = 136;
  localparam int MAX_EVENTS = 32;
  localparam int CASE_WORDS = HEADER_WORDS + MAX_EVENTS * EVENT_WORDS;

  // RING REGISTERS
  localparam logic [6:0] NODE = 7'h01;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_MEDIAN = 8'h01;
  localparam logic [7:0] ADDR_RMS = 8'h02;
  localparam logic [7:0] ADDR_FLOOR = 8'h03;
  localparam logic [7:0] ADDR_EVENT_COUNT = 8'h08;
  localparam logic [7:0] ADDR_LINK_ERRORS = 8'h09;
  localparam logic [7:0] ADDR_DROPPED = 8'h0A;
  localparam logic [7:0] ADDR_SATURATED = 8'h0B;
  localparam logic [31:0] ID_VALUE = 32'h53464D31;
  localparam logic [15:0] DEFAULT_MEDIAN = 16'h5000;
  localparam logic [15:0] DEFAULT_RMS = 16'h0800;
  localparam logic [15:0] DEFAULT_FLOOR = 16'h0100;

  // TIMING
  localparam int HOLD_OFF_CYCLES = 450;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real CONFIG_LAG_NS = 200.0;   // ring write to the last snapshot that may still miss it
  localparam real CONFIG_LEAD_NS = 60.0;   // last accepted word of an event to its snapshot
  localparam real STATUS_LAG_NS = 200.0;   // counter change to the ring's status copy
  localparam int MAX_INSTANCES = 48;
  localparam int MAX_POSITIONS = 128;

  typedef enum int {
    MUST,
    MUST_NOT
  } fate_t;

  typedef struct {
    logic [63:0] data;
    int owner;        // instance index, -1 for a stray word
    int index;
    int gap;          // idle cycles before the word is offered
    longint not_before;
    int deadline;     // cycles the word may stay offered before it is taken, 0 for no limit
  } offer_t;

  typedef struct packed {
    logic valid;
    logic [7:0] data;
    logic replace;
  } ring_byte_t;

  // CLOCKS
  real period_ns = 1.0;
  real ring_phase_ns = 3.3;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  longint cycle = 0;
  string test_name = "workload";
  int seed = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // Each seed moves the ring clock against the core clock.
    ring_phase_ns = (seed == 2) ? 6.15 : 3.3;
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic [3:0] link_valid = '0;
  logic [3:0][63:0] link_data = '0;
  wire [3:0] link_ready;
  wire met_valid;
  wire [31:0] met_data;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [8:0] scan_out;

  sawfly_met dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .link0_valid(link_valid[0]),
    .link0_data(link_data[0]),
    .link0_ready(link_ready[0]),
    .link1_valid(link_valid[1]),
    .link1_data(link_data[1]),
    .link1_ready(link_ready[1]),
    .link2_valid(link_valid[2]),
    .link2_data(link_data[2]),
    .link2_ready(link_ready[2]),
    .link3_valid(link_valid[3]),
    .link3_data(link_data[3]),
    .link3_ready(link_ready[3]),
    .met_valid(met_valid),
    .met_data(met_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'h000),
    .scan_out(scan_out)
  );

  // RESULT
  int errors = 0;

  task automatic finish_bench();
    if (errors != 0) begin
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
      $error("test %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors >= 12) begin
      finish_bench();
    end
  endtask

  // Deterministic stream for gaps and stray words, independent of $urandom.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state;
  endfunction

  // CASE DATA
  logic [63:0] case_mem [CASE_WORDS];
  int case_events = 0;
  int case_configs = 0;
  logic [15:0] config_median [8];
  logic [15:0] config_rms [8];
  logic [15:0] config_floor [8];

  task automatic load_cases(input string path);
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_mem[i] = '0;
    end
    $readmemh(path, case_mem);
    case_events = int'(case_mem[0]);
    case_configs = int'(case_mem[1]);
    if (case_events < 1 || case_events > MAX_EVENTS || case_configs < 1 || case_configs > 8) begin
      fail($sformatf("case file %s unreadable (%0d events, %0d configurations)", path, case_events, case_configs));
      finish_bench();
    end
    for (int c = 0; c < 8; c++) begin
      config_median[c] = case_mem[8 + c][15:0];
      config_rms[c] = case_mem[8 + c][31:16];
      config_floor[c] = case_mem[8 + c][47:32];
    end
    $display("loaded %s: %0d events, %0d configurations", path, case_events, case_configs);
  endtask

  function automatic logic [63:0] case_link_word(input int e, input int k, input int w);
    return case_mem[HEADER_WORDS + e * EVENT_WORDS + 32 * k + w];
  endfunction

  function automatic logic [31:0] case_met(input int e, input int c);
    return case_mem[HEADER_WORDS + e * EVENT_WORDS + 128 + c][31:0];
  endfunction

  function automatic int config_index(input logic [15:0] median, input logic [15:0] rms, input logic [15:0] floor);
    for (int c = 0; c < case_configs; c++) begin
      if (config_median[c] == median && config_rms[c] == rms && config_floor[c] == floor) begin
        return c;
      end
    end
    return -1;
  endfunction

  // CONFIGURATION TIMELINE
  // Every value the ring's three registers took, with the time it took it. An event may use any position
  // near its start, and events never go back to an earlier position.
  logic [15:0] ring_median = DEFAULT_MEDIAN;
  logic [15:0] ring_rms = DEFAULT_RMS;
  logic [15:0] ring_floor = DEFAULT_FLOOR;
  real timeline_time [MAX_POSITIONS];
  int timeline_config [MAX_POSITIONS];
  int timeline_count = 0;

  real core_release_time = 0.0;

  task automatic timeline_push(input int config_number);
    if (timeline_count == MAX_POSITIONS) begin
      fail("configuration timeline full");
      return;
    end
    timeline_time[timeline_count] = $realtime;
    timeline_config[timeline_count] = config_number;
    timeline_count++;
  endtask

  task automatic timeline_add();
    timeline_push(config_index(ring_median, ring_rms, ring_floor));
  endtask

  // After a core reset the core holds the ring's registers before it takes a word, so an event's window
  // starts no earlier than the release.
  function automatic real window_low(input int i);
    real low = instance_first_time[i] - CONFIG_LAG_NS;
    return (core_release_time > low && core_release_time <= instance_first_time[i]) ? core_release_time : low;
  endfunction

  // EVENT INSTANCES
  int instance_count = 0;
  int instance_event [MAX_INSTANCES];
  logic [7:0] instance_number [MAX_INSTANCES];
  fate_t instance_fate [MAX_INSTANCES];
  bit instance_started [MAX_INSTANCES];
  bit instance_done [MAX_INSTANCES];
  longint instance_first_cycle [MAX_INSTANCES];
  real instance_first_time [MAX_INSTANCES];
  real instance_last_time [MAX_INSTANCES];
  int instance_position [MAX_INSTANCES];
  longint instance_latency [MAX_INSTANCES];
  int match_next = 0;
  int match_position = 0;

  // STATUS EXPECTATIONS
  int met_count = 0;           // since the last core reset
  int saturated_count = 0;
  int expected_link_errors = 0;
  int expected_dropped = 0;
  real count_time [$];
  int count_value [$];
  real saturated_time [$];
  int saturated_value [$];
  longint met_cycles [$];
  longint worst_latency = 0;

  // LINK DRIVERS
  offer_t link_queue [4][$];
  offer_t link_offered [4];
  longint link_offered_cycle [4];
  offer_t link_next [4];
  bit link_loaded [4];
  int link_wait [4];
  bit holdoff_check = 1'b1;
  int holdoff_instance = -1;
  longint holdoff_cycle = 0;
  bit checking = 1'b0;
  int core_high_edges = 0;

  bit links_closed = 1'b0;     // no word may be taken, the core cannot have its configuration

  task automatic word_accepted(input int k, input offer_t offer);
    int i;
    if (links_closed) begin
      fail($sformatf("link %0d took a word before the core can have received a configuration", k));
    end
    if (offer.owner < 0) begin
      return;
    end
    i = offer.owner;
    if (!instance_started[i]) begin
      instance_started[i] = 1'b1;
      instance_first_cycle[i] = cycle;
      instance_first_time[i] = $realtime;
    end
    instance_last_time[i] = $realtime;
    if (offer.index == 0 && holdoff_check) begin
      if (holdoff_instance >= 0 && holdoff_instance != i && cycle - holdoff_cycle < HOLD_OFF_CYCLES) begin
        fail($sformatf("link %0d accepted the first word of event %02h %0d cycles after the previous event's",
                       k, instance_number[i], cycle - holdoff_cycle));
      end
      if (holdoff_instance != i) begin
        holdoff_instance = i;
        holdoff_cycle = cycle;
      end
    end
  endtask

  always @(posedge clk_core) begin
    bit busy;
    bit in_reset;

    // No link word and no MET word may pass from the edge on which rst_core_n falls until its synchronizer
    // releases two edges after it rises.
    in_reset = !rst_core_n || core_high_edges < 2;
    if (checking && in_reset) begin
      if ((link_valid & link_ready) != 4'b0000) begin
        fail($sformatf("link handshake during core reset (valid %b ready %b)", link_valid, link_ready));
      end
      if (met_valid) begin
        fail("met_valid during core reset");
      end
    end
    core_high_edges = rst_core_n ? ((core_high_edges < 8) ? core_high_edges + 1 : 8) : 0;

    for (int k = 0; k < 4; k++) begin
      busy = link_valid[k];
      if (link_valid[k] && link_ready[k]) begin
        word_accepted(k, link_offered[k]);
        if (link_offered[k].deadline != 0 && cycle - link_offered_cycle[k] > link_offered[k].deadline) begin
          fail($sformatf("link %0d took word %0d of event %02h %0d cycles after it was offered, allowed %0d", k,
                         link_offered[k].index, (link_offered[k].owner < 0) ? 8'h00 :
                         instance_number[link_offered[k].owner], cycle - link_offered_cycle[k],
                         link_offered[k].deadline));
        end
        busy = 1'b0;
      end
      if (!busy && !link_loaded[k] && link_queue[k].size() != 0) begin
        link_next[k] = link_queue[k].pop_front();
        link_wait[k] = link_next[k].gap;
        link_loaded[k] = 1'b1;
      end
      if (!busy && link_loaded[k]) begin
        if (link_wait[k] > 0) begin
          link_wait[k]--;
        end else if (cycle >= link_next[k].not_before) begin
          link_offered[k] = link_next[k];
          link_offered_cycle[k] = cycle;
          link_loaded[k] = 1'b0;
          busy = 1'b1;
        end
      end
      link_valid[k] <= busy;
      // Idle data carries a first bit and an event number so that a port which ignores valid shows it.
      link_data[k] <= busy ? link_offered[k].data : {14'h0, 8'hA5, 1'b1, 41'h1_FFFF_FFFF_FF};
    end
  end

  function automatic bit links_idle();
    for (int k = 0; k < 4; k++) begin
      if (link_queue[k].size() != 0 || link_loaded[k] || link_valid[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The word a link will present next, or 0 when it has none.
  function automatic bit link_next_is_tail(input int k);
    if (link_valid[k]) begin
      return !link_offered[k].data[41];
    end
    if (link_loaded[k]) begin
      return !link_next[k].data[41];
    end
    if (link_queue[k].size() != 0) begin
      return !link_queue[k][0].data[41];
    end
    return 1'b0;
  endfunction

  // OFFERING EVENTS
  int offer_links;             // mask of links that carry the event
  int offer_words [4];         // words sent on each link, fewer than 32 for an event cut short
  int offer_skew [4];          // idle cycles before the first word, or after offer_not_before
  int offer_first_deadline [4];  // limits on the wait of the first word and of later words
  int offer_rest_deadline [4];
  int offer_gap_percent;       // chance of idle cycles before each later word
  int offer_gap_max;
  int offer_stall_link;        // one long pause inside the event, -1 for none
  int offer_stall_word;
  int offer_stall_cycles;
  longint offer_not_before;    // earliest cycle for the first words

  task automatic offer_defaults();
    offer_links = 4'b1111;
    for (int k = 0; k < 4; k++) begin
      offer_words[k] = 32;
      offer_skew[k] = 0;
      offer_first_deadline[k] = 0;
      offer_rest_deadline[k] = 0;
    end
    offer_gap_percent = 0;
    offer_gap_max = 0;
    offer_stall_link = -1;
    offer_stall_word = 0;
    offer_stall_cycles = 0;
    offer_not_before = 0;
  endtask

  task automatic offer_event(input int e, input fate_t fate, output int i);
    offer_t offer;
    if (instance_count == MAX_INSTANCES) begin
      fail("too many event instances");
      finish_bench();
    end
    i = instance_count;
    instance_event[i] = e;
    instance_number[i] = case_link_word(e, 0, 0)[49:42];
    instance_fate[i] = fate;
    instance_started[i] = 1'b0;
    instance_done[i] = 1'b0;
    instance_position[i] = -1;
    instance_latency[i] = 0;
    instance_count++;
    for (int k = 0; k < 4; k++) begin
      if (offer_links[k]) begin
        for (int w = 0; w < offer_words[k]; w++) begin
          offer.data = case_link_word(e, k, w);
          offer.owner = i;
          offer.index = w;
          offer.not_before = (w == 0 && offer_not_before != 0) ? offer_not_before + offer_skew[k] : 0;
          offer.deadline = (w == 0) ? offer_first_deadline[k] : offer_rest_deadline[k];
          if (w == 0) begin
            offer.gap = offer_skew[k];
          end else if (offer_gap_percent != 0 && next_random() % 100 < offer_gap_percent) begin
            offer.gap = 1 + int'(next_random() % offer_gap_max);
          end else begin
            offer.gap = 0;
          end
          if (k == offer_stall_link && w == offer_stall_word) begin
            offer.gap = offer_stall_cycles;
          end
          link_queue[k].push_back(offer);
        end
      end
    end
  endtask

  task automatic offer_stray(input int k, input int count);
    offer_t offer;
    for (int n = 0; n < count; n++) begin
      offer.data = {14'h0, 8'(next_random()), 1'b0, 41'(next_random() ^ (longint'(next_random()) << 20))};
      offer.owner = -1;
      offer.index = n;
      offer.gap = 0;
      offer.not_before = 0;
      offer.deadline = 0;
      link_queue[k].push_back(offer);
    end
  endtask

  // MET CHECKER
  function automatic string expected_text(input int i);
    string text = "";
    real low = window_low(i);
    real high = instance_last_time[i] + CONFIG_LEAD_NS;
    string age;
    for (int q = 0; q < timeline_count; q++) begin
      real stop = (q + 1 < timeline_count) ? timeline_time[q + 1] : 1.0e30;
      if (stop > low && timeline_time[q] <= high && timeline_config[q] >= 0) begin
        age = (q < match_position) ? ", older than the last one used" : "";
        text = {text, $sformatf(" %08h (configuration %0d at position %0d%s)", case_met(instance_event[i],
                timeline_config[q]), timeline_config[q], q, age)};
      end
    end
    return text;
  endfunction

  function automatic int matching_position(input int i, input logic [31:0] word);
    real low = window_low(i);
    real high = instance_last_time[i] + CONFIG_LEAD_NS;
    for (int q = match_position; q < timeline_count; q++) begin
      real stop = (q + 1 < timeline_count) ? timeline_time[q + 1] : 1.0e30;
      if (stop <= low || timeline_config[q] < 0) begin
        continue;
      end
      if (timeline_time[q] > high) begin
        break;
      end
      if (case_met(instance_event[i], timeline_config[q]) == word) begin
        return q;
      end
    end
    return -1;
  endfunction

  // A later event that this word matches exactly, so that one missing MET word is reported once.
  function automatic int later_match(input int i, input logic [31:0] word);
    for (int j = i + 1; j < instance_count && j <= i + 8; j++) begin
      if (instance_fate[j] == MUST && instance_started[j] && word[31:28] == instance_number[j][3:0]
          && matching_position(j, word) >= 0) begin
        return j;
      end
    end
    return -1;
  endfunction

  task automatic met_seen(input logic [31:0] word);
    int i = match_next;
    int q;
    int j;
    bit matched = 1'b0;
    met_count++;
    count_time.push_back($realtime);
    count_value.push_back(met_count);
    if (word[27]) begin
      saturated_count++;
      saturated_time.push_back($realtime);
      saturated_value.push_back(saturated_count);
    end
    met_cycles.push_back(cycle);

    while (i < instance_count && !matched) begin
      if (instance_fate[i] == MUST_NOT) begin
        i++;
        continue;
      end
      q = -1;
      if (instance_started[i] && word[31:28] == instance_number[i][3:0]) begin
        q = matching_position(i, word);
      end
      j = (q < 0) ? later_match(i, word) : -1;
      if (j >= 0) begin
        for (int skipped = i; skipped < j; skipped++) begin
          if (instance_fate[skipped] == MUST) begin
            fail($sformatf("no MET word for event %02h (case event %0d) before event %02h's", instance_number[skipped],
                           instance_event[skipped], instance_number[j]));
            instance_done[skipped] = 1'b1;
          end
        end
        i = j;
        q = matching_position(i, word);
      end
      // An unexplained word leaves the due event waiting for its own.
      if (q >= 0) begin
        instance_done[i] = 1'b1;
        instance_position[i] = q;
        instance_latency[i] = cycle - instance_first_cycle[i];
        match_position = q;
        $display("MET %08h event %02h (case event %0d) latency %0d configuration %0d", word, instance_number[i],
                 instance_event[i], instance_latency[i], timeline_config[q]);
        i++;
      end else if (!instance_started[i]) begin
        fail($sformatf("MET word %08h before any word of the next expected event %02h was accepted", word,
                       instance_number[i]));
      end else if (word[31:28] != instance_number[i][3:0]) begin
        fail($sformatf("MET word %08h carries event %0h but event %02h (case event %0d) is due, expected one of%s",
                       word, word[31:28], instance_number[i], instance_event[i], expected_text(i)));
      end else begin
        fail($sformatf("MET word %08h for event %02h (case event %0d), expected one of%s", word,
                       instance_number[i], instance_event[i], expected_text(i)));
        instance_done[i] = 1'b1;
        i++;
      end
      matched = 1'b1;
    end
    if (!matched) begin
      fail($sformatf("MET word %08h with no event left to match", word));
    end
    match_next = i;
  endtask

  always @(posedge clk_core) begin
    if (checking && met_valid) begin
      met_seen(met_data);
    end
  end

  // RING DRIVER AND MONITOR
  // Bytes are driven on the falling edge of clk_ring so that tasks woken by the rising edge never race the driver.
  ring_byte_t ring_queue [$];
  int ring_popped = 0;
  int ring_pushed = 0;
  logic ring_in_replace = 1'b0;
  ring_byte_t ring_previous = '0;
  bit ring_previous_active = 1'b0;
  int ring_high_edges = 0;
  logic [7:0] ring_captured [$];
  real ring_capture_time [$];
  bit ring_checking = 1'b0;

  always @(negedge clk_ring) begin
    ring_byte_t next;
    if (ring_queue.size() != 0) begin
      next = ring_queue.pop_front();
      ring_popped++;
    end else begin
      // An idle cycle still carries a write header for this node, which must be ignored.
      next = '{valid: 1'b0, data: {1'b1, NODE}, replace: 1'b0};
    end
    ring_in_valid <= next.valid;
    ring_in_data <= next.data;
    ring_in_replace <= next.replace;
  end

  always @(posedge clk_ring) begin
    bit expected_valid;
    bit active;

    // The node registers its input on edges after its synchronizer releases, two edges after rst_ring_n
    // rises, and its output falls with the port.
    expected_valid = ring_previous.valid && ring_previous_active && rst_ring_n;
    if (ring_checking) begin
      if (ring_out_valid !== expected_valid) begin
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expected_valid));
      end else if (expected_valid) begin
        if (ring_previous.replace) begin
          ring_captured.push_back(ring_out_data);
          ring_capture_time.push_back($realtime);
        end else if (ring_out_data !== ring_previous.data) begin
          fail($sformatf("ring byte %02h forwarded as %02h", ring_previous.data, ring_out_data));
        end
      end
    end

    active = rst_ring_n && ring_high_edges >= 2;
    ring_previous = '{valid: ring_in_valid, data: ring_in_data, replace: ring_in_replace};
    ring_previous_active = active;
    ring_high_edges = rst_ring_n ? ((ring_high_edges < 8) ? ring_high_edges + 1 : 8) : 0;
  end

  task automatic ring_push(input bit valid, input logic [7:0] data, input bit replace);
    ring_queue.push_back('{valid: valid, data: data, replace: replace});
    ring_pushed++;
  endtask

  // Wait until every pushed byte has left the driver; the last byte has then been sampled by the node.
  task automatic ring_wait_sent();
    int target = ring_pushed;
    wait (ring_popped >= target);
  endtask

  task automatic ring_send(input logic [7:0] header, input logic [7:0] addr, input logic [31:0] data,
                           input int length, input bit read);
    logic [7:0] bytes [6];
    bytes[0] = header;
    bytes[1] = addr;
    bytes[2] = data[31:24];
    bytes[3] = data[23:16];
    bytes[4] = data[15:8];
    bytes[5] = data[7:0];
    for (int b = 0; b < length; b++) begin
      ring_push(1'b1, (b < 6) ? bytes[b] : 8'(next_random()), read && b >= 2 && b < 6);
    end
    ring_push(1'b0, 8'h00, 1'b0);
    ring_wait_sent();
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [31:0] value);
    ring_send({1'b1, NODE}, addr, value, 6, 1'b0);
    case (addr)
      ADDR_MEDIAN: ring_median = value[15:0];
      ADDR_RMS: ring_rms = value[15:0];
      ADDR_FLOOR: ring_floor = value[15:0];
      default: ;
    endcase
    if (addr == ADDR_MEDIAN || addr == ADDR_RMS || addr == ADDR_FLOOR) begin
      timeline_add();
    end
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [31:0] value, output real byte1_time);
    int timeout = 0;
    ring_captured.delete();
    ring_capture_time.delete();
    ring_send({1'b0, NODE}, addr, 32'h5AC3_3CA5, 6, 1'b1);
    while (ring_captured.size() < 4 && timeout < 8) begin
      @(posedge clk_ring);
      timeout++;
    end
    if (ring_captured.size() < 4) begin
      fail($sformatf("read of ring address %02h returned %0d bytes", addr, ring_captured.size()));
      value = 'x;
      byte1_time = $realtime;
      return;
    end
    value = {ring_captured[0], ring_captured[1], ring_captured[2], ring_captured[3]};
    byte1_time = ring_capture_time[0] - 2.0 * RING_PERIOD_NS;
  endtask

  task automatic ring_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    real byte1_time;
    ring_read(addr, value, byte1_time);
    if (value !== expected) begin
      fail($sformatf("%s: ring address %02h read %08h, expected %08h", what, addr, value, expected));
    end
  endtask

  // STATUS CHECKS
  function automatic bit held_between(ref real times [$], ref int values [$], input real low, input real high,
                                      input int value);
    if (value == 0 && (times.size() == 0 || times[0] > low)) begin
      return 1'b1;
    end
    for (int j = 0; j < times.size(); j++) begin
      real stop = (j + 1 < times.size()) ? times[j + 1] : 1.0e30;
      if (times[j] <= high && stop > low && values[j] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  int last_event_count_read = 0;

  // A status read during traffic must return a value its counter held shortly before the read.
  task automatic check_status_in_traffic();
    logic [31:0] value;
    real byte1_time;
    ring_read(ADDR_EVENT_COUNT, value, byte1_time);
    if (!held_between(count_time, count_value, byte1_time - STATUS_LAG_NS, byte1_time, int'(value))) begin
      fail($sformatf("EVENT_COUNT read %0d at %0.1f ns, a value the counter did not hold (now %0d)", value,
                     byte1_time, met_count));
    end else if (int'(value) < last_event_count_read) begin
      fail($sformatf("EVENT_COUNT read %0d after %0d", value, last_event_count_read));
    end
    last_event_count_read = int'(value);
    ring_read(ADDR_SATURATED, value, byte1_time);
    if (!held_between(saturated_time, saturated_value, byte1_time - STATUS_LAG_NS, byte1_time, int'(value))) begin
      fail($sformatf("SATURATED_EVENTS read %0d, a value the counter did not hold (now %0d)", value,
                     saturated_count));
    end
  endtask

  task automatic check_status_exact(input string what);
    #(STATUS_LAG_NS);
    ring_expect(ADDR_EVENT_COUNT, met_count, {what, ", EVENT_COUNT"});
    ring_expect(ADDR_LINK_ERRORS, expected_link_errors, {what, ", LINK_ERRORS"});
    ring_expect(ADDR_DROPPED, expected_dropped, {what, ", DROPPED_EVENTS"});
    ring_expect(ADDR_SATURATED, saturated_count, {what, ", SATURATED_EVENTS"});
  endtask

  task automatic check_config_readback(input string what);
    ring_expect(ADDR_MEDIAN, {16'h0, ring_median}, {what, ", FALLBACK_MEDIAN"});
    ring_expect(ADDR_RMS, {16'h0, ring_rms}, {what, ", FALLBACK_RMS"});
    ring_expect(ADDR_FLOOR, {16'h0, ring_floor}, {what, ", RMS_FLOOR"});
  endtask

  // RESETS
  task automatic core_reset_fall();
    int tails = 0;
    for (int k = 0; k < 4; k++) begin
      tails += int'(link_next_is_tail(k));
    end
    @(posedge clk_core);
    #(0.37 * period_ns);
    rst_core_n = 1'b0;

    // Every event with an accepted word is lost, and each link that is inside an event drops the rest of it.
    for (int i = 0; i < instance_count; i++) begin
      if (instance_started[i] && !instance_done[i]) begin
        instance_fate[i] = MUST_NOT;
      end
    end
    met_count = 0;
    saturated_count = 0;
    count_time.push_back($realtime);
    count_value.push_back(0);
    saturated_time.push_back($realtime);
    saturated_value.push_back(0);
    last_event_count_read = 0;
    expected_link_errors = tails;
    expected_dropped = 0;
    holdoff_instance = -1;
    $display("core reset falls, %0d links inside an event", tails);
  endtask

  task automatic core_reset_rise();
    @(posedge clk_core);
    #(0.3 * period_ns);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    $display("core reset rises");
  endtask

  task automatic ring_reset_fall();
    rst_ring_n = 1'b0;
    ring_median = DEFAULT_MEDIAN;
    ring_rms = DEFAULT_RMS;
    ring_floor = DEFAULT_FLOOR;
    // No transfer can run while the ring is in reset, so this position matches no configuration.
    timeline_push(-1);
    $display("ring reset falls");
  endtask

  // Release the ring reset between edges and return on the edge after which the first packet byte may be driven.
  task automatic ring_reset_rise();
    @(posedge clk_ring);
    #(0.23 * RING_PERIOD_NS);
    rst_ring_n = 1'b1;
    // The core can learn the defaults only from the transfer that follows the release.
    timeline_add();
    $display("ring reset rises");
    repeat (3) @(posedge clk_ring);
  endtask

  task automatic start_up();
    #0.3;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    checking = 1'b1;
    ring_checking = 1'b1;
    timeline_add();
    count_time.push_back(0.0);
    count_value.push_back(0);
    saturated_time.push_back(0.0);
    saturated_value.push_back(0);
    #50.0;
    core_reset_rise();
    ring_reset_rise();
  endtask

  // DRAIN
  task automatic wait_drain(input int limit_cycles, input string what);
    int waited = 0;
    bit pending = 1'b1;
    string progress;
    while (pending && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
      pending = !links_idle();
      for (int i = 0; i < instance_count; i++) begin
        if (instance_fate[i] == MUST && !instance_done[i]) begin
          pending = 1'b1;
        end
      end
    end
    if (pending) begin
      for (int i = 0; i < instance_count; i++) begin
        if (instance_fate[i] == MUST && !instance_done[i]) begin
          progress = instance_started[i] ? "words accepted" : "no word accepted";
          fail($sformatf("%s: no MET word for event %02h (case event %0d, %s)", what, instance_number[i],
                         instance_event[i], progress));
        end
      end
      if (!links_idle()) begin
        fail($sformatf("%s: links still hold words after %0d cycles", what, limit_cycles));
      end
    end
    // Give a MET word that should not exist time to show.
    repeat (600) @(posedge clk_core);
  endtask

  task automatic wait_started(input int i);
    int waited = 0;
    while (!instance_started[i] && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!instance_started[i]) begin
      fail($sformatf("event %02h never started", instance_number[i]));
      finish_bench();
    end
  endtask

  // TESTS
  // With every word offered at once, each event's first words are taken exactly when the hold-off ends.
  task automatic check_back_to_back();
    for (int j = 1; j < instance_count; j++) begin
      if (instance_first_cycle[j] - instance_first_cycle[j - 1] != HOLD_OFF_CYCLES) begin
        fail($sformatf("first word of event %02h taken %0d cycles after the previous event's, expected %0d",
                       instance_number[j], instance_first_cycle[j] - instance_first_cycle[j - 1], HOLD_OFF_CYCLES));
      end
    end
  endtask

  task automatic test_workload();
    int i;
    longint interval = 0;
    load_cases("tests/cases/traffic.hex");
    start_up();
    offer_defaults();
    for (int e = 0; e < 12; e++) begin
      offer_event(e, MUST, i);
    end
    wait_started(6);
    check_status_in_traffic();
    wait_started(9);
    check_status_in_traffic();
    wait_drain(12 * 600, "workload");
    check_back_to_back();
    for (int m = 2; m < met_cycles.size(); m++) begin
      if (met_cycles[m] - met_cycles[m - 1] > interval) begin
        interval = met_cycles[m] - met_cycles[m - 1];
      end
    end
    if (met_cycles.size() < 4) begin
      fail("too few MET words for an interval");
    end
    $display("FIGURE event_interval_cycles %0d", interval);
    check_status_exact("workload");
  endtask

  task automatic test_system_rate();
    int i;
    int first = (seed == 2) ? 18 : 12;
    longint start;
    load_cases("tests/cases/traffic.hex");
    start_up();
    offer_defaults();
    start = cycle + 200;
    for (int e = 0; e < 6; e++) begin
      offer_not_before = start + HOLD_OFF_CYCLES * e;
      offer_event(first + e, MUST, i);
    end
    wait_drain(6 * 600, "system rate");
    if (instance_first_cycle[0] != start + 1) begin
      fail($sformatf("first word of the first event taken %0d cycles after it was offered",
                     instance_first_cycle[0] - start));
    end
    check_back_to_back();
    for (int j = 0; j < instance_count; j++) begin
      if (instance_latency[j] > worst_latency) begin
        worst_latency = instance_latency[j];
      end
    end
    $display("FIGURE latency_cycles %0d", worst_latency);
    check_status_exact("system rate");
  endtask

  // One step of a Gray sequence over the eight traffic configurations: each write changes one register
  // between its two values, so every configuration the ring holds is in the case file.
  int gray_step = 0;

  task automatic write_gray_step();
    int bit_index;
    int c;
    gray_step++;
    bit_index = 0;
    while (((gray_step >> bit_index) & 1) == 0) begin
      bit_index++;
    end
    bit_index = bit_index % 3;
    c = config_index(ring_median, ring_rms, ring_floor);
    if (c < 0) begin
      fail("ring configuration outside the traffic set");
      return;
    end
    c = c ^ (1 << bit_index);
    case (bit_index)
      2: ring_write(ADDR_MEDIAN, {16'h0, config_median[c]});
      1: ring_write(ADDR_RMS, {16'h0, config_rms[c]});
      default: ring_write(ADDR_FLOOR, {16'h0, config_floor[c]});
    endcase
  endtask

  task automatic test_config_traffic();
    int i;
    int used [8];
    int moved = 0;
    load_cases("tests/cases/traffic.hex");
    start_up();
    offer_defaults();
    for (int e = 0; e < 12; e++) begin
      offer_event(e, MUST, i);
    end
    // Two writes 70 ns apart, then two status reads, until the last event has been offered.
    while (!instance_started[instance_count - 1]) begin
      write_gray_step();
      write_gray_step();
      check_status_in_traffic();
    end
    wait_drain(12 * 600, "configuration traffic");
    for (int c = 0; c < 8; c++) begin
      used[c] = 0;
    end
    for (int j = 0; j < instance_count; j++) begin
      if (instance_position[j] >= 0) begin
        used[timeline_config[instance_position[j]]]++;
        moved += int'(instance_position[j] != 0);
      end
    end
    $display("%0d writes; events per configuration %0d %0d %0d %0d %0d %0d %0d %0d", timeline_count - 1, used[0],
             used[1], used[2], used[3], used[4], used[5], used[6], used[7]);
    if (moved < 8) begin
      fail($sformatf("only %0d events ran with a written configuration", moved));
    end
    check_config_readback("configuration traffic");
    check_status_exact("configuration traffic");
  endtask

  task automatic test_core_reset();
    int i;
    int first;
    logic [31:0] value;
    real byte1_time;
    load_cases("tests/cases/traffic.hex");
    start_up();
    offer_defaults();

    // Even number of writes, reset inside an event
    ring_write(ADDR_MEDIAN, {16'h0, config_median[4]});
    ring_write(ADDR_RMS, {16'h0, config_rms[2]});
    for (int e = 0; e < 6; e++) begin
      offer_event(e, MUST, i);
    end
    wait_started(2);
    repeat (15) @(posedge clk_core);
    core_reset_fall();
    ring_expect(ADDR_MEDIAN, {16'h0, ring_median}, "ring read during core reset");
    repeat (20) @(posedge clk_core);
    core_reset_rise();
    check_config_readback("after the first core reset");
    wait_drain(6 * 600, "after the first core reset");
    check_status_exact("after the first core reset");

    // Odd number of writes, reset just before a MET word
    ring_write(ADDR_FLOOR, {16'h0, config_floor[1]});
    #(CONFIG_LAG_NS);
    first = instance_count;
    for (int e = 6; e < 12; e++) begin
      offer_event(e, MUST, i);
    end
    wait_started(first + 1);
    while (cycle < instance_first_cycle[first + 1] + instance_latency[first - 1] - 3) begin
      @(posedge clk_core);
    end
    core_reset_fall();
    repeat (7) @(posedge clk_core);
    core_reset_rise();
    ring_read(ADDR_EVENT_COUNT, value, byte1_time);
    check_config_readback("after the second core reset");
    wait_drain(6 * 600, "after the second core reset");
    check_status_exact("after the second core reset");

    // Both resets, the core released first: no word may be taken until the ring is out of reset and has sent
    // the reset values, which later events must use
    @(posedge clk_ring);
    #(0.4 * RING_PERIOD_NS);
    ring_reset_fall();
    core_reset_fall();
    first = instance_count;
    for (int e = 12; e < 16; e++) begin
      offer_event(e, MUST, i);
    end
    repeat (20) @(posedge clk_core);
    core_reset_rise();
    links_closed = 1'b1;
    repeat (1500) @(posedge clk_core);
    links_closed = 1'b0;
    ring_reset_rise();
    check_config_readback("after both resets");
    wait_drain(4 * 600, "after both resets");
    check_status_exact("after both resets");
  endtask

  task automatic test_ring_reset();
    int i;
    int first;
    load_cases("tests/cases/traffic.hex");
    start_up();
    offer_defaults();

    // Even number of writes, a write cut by the reset and a whole write inside it
    ring_write(ADDR_MEDIAN, {16'h0, config_median[4]});
    ring_write(ADDR_RMS, {16'h0, config_rms[2]});
    for (int e = 0; e < 6; e++) begin
      offer_event(e, MUST, i);
    end
    wait_started(2);
    repeat (100) @(posedge clk_core);
    first = ring_pushed;
    for (int b = 0; b < 6; b++) begin
      ring_push(1'b1, (b == 0) ? {1'b1, NODE} : (b == 1) ? ADDR_MEDIAN : 8'h11, 1'b0);
    end
    ring_push(1'b0, 8'h00, 1'b0);
    for (int b = 0; b < 6; b++) begin
      ring_push(1'b1, (b == 0) ? {1'b1, NODE} : (b == 1) ? ADDR_RMS : 8'h22, 1'b0);
    end
    ring_push(1'b0, 8'h00, 1'b0);
    wait (ring_popped >= first + 4);
    @(posedge clk_ring);
    #(0.2 * RING_PERIOD_NS);
    ring_reset_fall();
    ring_wait_sent();
    repeat (3) @(posedge clk_ring);
    ring_reset_rise();
    ring_expect(ADDR_MEDIAN, {16'h0, DEFAULT_MEDIAN}, "first packet after the first ring reset");
    check_config_readback("after the first ring reset");
    wait_drain(6 * 600, "after the first ring reset");
    check_status_exact("after the first ring reset");

    // Odd number of writes, reset between events
    ring_write(ADDR_MEDIAN, {16'h0, config_median[4]});
    ring_write(ADDR_RMS, {16'h0, config_rms[2]});
    ring_write(ADDR_FLOOR, {16'h0, config_floor[1]});
    #(CONFIG_LAG_NS);
    first = instance_count;
    for (int e = 6; e < 12; e++) begin
      offer_event(e, MUST, i);
    end
    wait_started(first + 2);
    repeat (300) @(posedge clk_core);
    @(posedge clk_ring);
    #(0.6 * RING_PERIOD_NS);
    ring_reset_fall();
    repeat (4) @(posedge clk_ring);
    ring_reset_rise();
    ring_expect(ADDR_RMS, {16'h0, DEFAULT_RMS}, "first packet after the second ring reset");
    check_config_readback("after the second ring reset");
    wait_drain(6 * 600, "after the second ring reset");
    check_status_exact("after the second ring reset");
  endtask

  task automatic test_edges();
    int i;
    load_cases("tests/cases/edges.hex");
    start_up();
    offer_defaults();
    for (int e = 0; e < case_events; e++) begin
      offer_event(e, MUST, i);
    end
    wait_drain(case_events * 600, "edges, default configuration");

    // RMS and floor of zero give rms_eff = 1
    ring_write(ADDR_RMS, 32'h0);
    ring_write(ADDR_FLOOR, 32'h0);
    #(CONFIG_LAG_NS);
    for (int e = 3; e < case_events; e++) begin
      offer_event(e, MUST, i);
    end
    wait_drain(case_events * 600, "edges, rms and floor 0");

    // Fallback median of zero
    ring_write(ADDR_MEDIAN, 32'h0);
    ring_write(ADDR_RMS, 32'h0000_0100);
    #(CONFIG_LAG_NS);
    for (int e = 2; e < 5; e++) begin
      offer_event(e, MUST, i);
    end
    wait_drain(4 * 600, "edges, median 0");
    check_status_exact("edges");
  endtask

  task automatic test_saturation();
    int i;
    load_cases("tests/cases/saturation.hex");
    start_up();
    offer_defaults();
    for (int e = 0; e < case_events; e++) begin
      offer_event(e, MUST, i);
    end
    wait_drain(case_events * 600, "saturation");
    if (saturated_count < 3) begin
      fail($sformatf("only %0d saturated MET words", saturated_count));
    end
    check_status_exact("saturation");
  endtask

  // Stray words count in LINK_ERRORS only where the link ended its last event normally, because words dropped
  // after a drop at the start gate are not counted.
  task automatic test_framing();
    int i;
    load_cases("tests/cases/traffic.hex");
    holdoff_check = 1'b0;
    start_up();

    // Stray words after reset and after a whole event
    offer_defaults();
    offer_stray(0, 2);
    offer_event(0, MUST, i);
    offer_stray(3, 3);
    offer_event(1, MUST, i);
    expected_link_errors += 2;

    // Cut short on link 1 at word 20, so the next event's first word follows at once
    offer_words[1] = 20;
    offer_event(2, MUST_NOT, i);
    expected_link_errors += 1;
    expected_dropped += 1;
    offer_defaults();
    offer_event(3, MUST, i);
    offer_event(4, MUST, i);

    // Link 2 repeats an event and drops it at the start gate, while the others drop stray words
    offer_links = 4'b0100;
    offer_event(4, MUST_NOT, i);
    expected_dropped += 1;
    offer_defaults();
    offer_stray(0, 1);
    offer_stray(1, 2);
    offer_stray(3, 1);
    expected_link_errors += 3;
    offer_event(5, MUST, i);

    // Link 0 misses an event, so the other three drop it
    offer_links = 4'b1110;
    offer_event(6, MUST_NOT, i);
    expected_dropped += 3;
    offer_defaults();
    offer_event(7, MUST, i);

    // Cut short on link 2 in the place of word 31
    offer_words[2] = 31;
    offer_event(8, MUST_NOT, i);
    expected_link_errors += 1;
    expected_dropped += 1;

    // Link 3 misses event 0xFF and offers 0x00 first, across the wrap of the event number
    offer_defaults();
    offer_links = 4'b0111;
    offer_event(9, MUST_NOT, i);
    expected_dropped += 3;
    offer_defaults();
    offer_stray(3, 2);
    expected_link_errors += 1;
    offer_event(10, MUST, i);

    // Link 1 misses two events and is two numbers ahead
    offer_links = 4'b1101;
    offer_event(11, MUST_NOT, i);
    offer_event(12, MUST_NOT, i);
    expected_dropped += 6;
    offer_defaults();
    offer_stray(1, 1);
    expected_link_errors += 1;
    offer_event(13, MUST, i);

    // Links 0 and 1 repeat an event
    offer_links = 4'b0011;
    offer_event(13, MUST_NOT, i);
    expected_dropped += 2;
    offer_defaults();
    offer_stray(2, 3);
    offer_stray(3, 1);
    expected_link_errors += 2;
    offer_event(14, MUST, i);

    // Link 2 misses an event
    offer_links = 4'b1011;
    offer_event(15, MUST_NOT, i);
    expected_dropped += 3;
    offer_defaults();
    offer_event(16, MUST, i);

    wait_drain(18 * 1200, "framing");

    // From a quiet start, link 0 misses an event and the other three must drop it at the same decision of the
    // start gate. Link 1 pauses inside the event it drops, and links 2 and 3 must not wait for its next first word.
    offer_links = 4'b1110;
    offer_stall_link = 1;
    offer_stall_word = 1;
    offer_stall_cycles = 100;
    offer_rest_deadline[2] = 16;
    offer_rest_deadline[3] = 16;
    offer_event(17, MUST_NOT, i);
    expected_dropped += 3;
    offer_defaults();
    offer_event(18, MUST, i);
    wait_drain(2 * 1200, "framing, one decision for every link behind");
    check_status_exact("framing");
  endtask

  // Three events cut short at their first word take and free the three slots after an event that still holds its
  // own, so the event after them finds every slot taken and must wait at the start gate until that slot is released.
  // First words that cut an event short skip the hold-off, so its check is off.
  task automatic test_slots();
    int i;
    load_cases("tests/cases/traffic.hex");
    holdoff_check = 1'b0;
    start_up();

    // Link 3 delays the end of the event in slot 0 by 150 cycles, so its MET word comes late
    offer_defaults();
    offer_stall_link = 3;
    offer_stall_word = 31;
    offer_stall_cycles = 150;
    offer_event(0, MUST, i);

    offer_defaults();
    for (int k = 0; k < 4; k++) begin
      offer_words[k] = 1;
    end
    for (int e = 1; e < 4; e++) begin
      offer_event(e, MUST_NOT, i);
      expected_link_errors += 4;
      expected_dropped += 1;
    end
    offer_defaults();
    offer_event(4, MUST, i);
    offer_event(5, MUST, i);
    wait_drain(4 * 1200, "slots");
    check_status_exact("slots");
  endtask

  task automatic test_stalls();
    int i;
    longint start;
    load_cases("tests/cases/traffic.hex");
    random_state = 32'hC0FF_EE00 + seed;
    start_up();

    // Four events waiting at the ports from the start, each link starting several cycles apart
    for (int e = 4; e < 12; e++) begin
      offer_defaults();
      for (int k = 0; k < 4; k++) begin
        offer_skew[k] = int'(next_random() % 12);
      end
      if (e >= 6) begin
        offer_gap_percent = 10;
        offer_gap_max = (e == 9) ? 40 : 4;
      end
      // Link 0 pauses inside region 0 of an event that reuses a slot, while the other links finish it.
      if (e == 10) begin
        offer_stall_link = 0;
        offer_stall_word = 5;
        offer_stall_cycles = 150;
      end
      offer_event(e, MUST, i);
    end
    wait_drain(8 * 900, "stalls");

    // After a quiet time link 0 offers its first word 24 cycles after the others have been taken. The hold-off
    // counts from the previous event's first word, so every first word must be taken at once.
    start = cycle + 20;
    offer_defaults();
    offer_not_before = start;
    offer_skew[0] = 24;
    for (int k = 0; k < 4; k++) begin
      offer_first_deadline[k] = 4;
    end
    offer_event(12, MUST, i);

    // In slots 1 to 3, link 0 pauses for 150 cycles after its first word while the lanes are idle, so the probe
    // preload must wait for region 0. Each of these slots last held a different event.
    for (int e = 13; e < 16; e++) begin
      offer_defaults();
      offer_not_before = start + 800 * (e - 12);
      offer_stall_link = 0;
      offer_stall_word = 1;
      offer_stall_cycles = 150;
      offer_event(e, MUST, i);
    end
    wait_drain(4 * 900, "stalls, late link and pauses in region 0");
    check_status_exact("stalls");
  endtask

  task automatic test_ring_protocol();
    int i;
    logic [7:0] headers [6] = '{8'h82, 8'h02, 8'h00, 8'h80, 8'h41, 8'hC1};
    load_cases("tests/cases/traffic.hex");
    start_up();

    // Every register after reset
    ring_expect(ADDR_ID, ID_VALUE, "ID");
    check_config_readback("defaults");
    ring_expect(ADDR_EVENT_COUNT, 32'h0, "EVENT_COUNT after reset");
    ring_expect(ADDR_LINK_ERRORS, 32'h0, "LINK_ERRORS after reset");
    ring_expect(ADDR_DROPPED, 32'h0, "DROPPED_EVENTS after reset");
    ring_expect(ADDR_SATURATED, 32'h0, "SATURATED_EVENTS after reset");
    for (int a = 4; a < 256; a += (a < 16) ? 1 : 37) begin
      if (a != 8 && a != 9 && a != 10 && a != 11) begin
        ring_expect(8'(a), 32'h0, "unused address");
      end
    end

    // Packets for other nodes pass unchanged and touch nothing here
    foreach (headers[h]) begin
      ring_send(headers[h], ADDR_MEDIAN, 32'hDEAD_0001 + h, 6, 1'b0);
    end
    check_config_readback("after packets for other nodes");

    // Writes, then reads; upper bits read as zero, read-only and unused addresses ignore writes
    for (int a = 0; a < 16; a++) begin
      ring_send({1'b1, NODE}, 8'(a), 32'hFFFF_FFFF, 6, 1'b0);
    end
    ring_median = 16'hFFFF;
    ring_rms = 16'hFFFF;
    ring_floor = 16'hFFFF;
    timeline_add();
    ring_expect(ADDR_ID, ID_VALUE, "ID after a write");
    check_config_readback("after writes of all ones");
    ring_expect(ADDR_EVENT_COUNT, 32'h0, "EVENT_COUNT after a write");
    ring_expect(ADDR_SATURATED, 32'h0, "SATURATED_EVENTS after a write");
    ring_expect(8'h05, 32'h0, "unused address after a write");
    ring_write(ADDR_MEDIAN, 32'h1234_3C00);
    ring_expect(ADDR_MEDIAN, 32'h0000_3C00, "read one idle cycle after a write");
    ring_write(ADDR_RMS, 32'h0000_0800);
    ring_write(ADDR_FLOOR, 32'h0000_0100);
    check_config_readback("after writes");

    // A packet cut short writes nothing, and the byte count restarts after the idle cycle
    for (int length = 1; length < 6; length++) begin
      ring_send({1'b1, NODE}, ADDR_MEDIAN, 32'h0000_7777, length, 1'b0);
    end
    check_config_readback("after packets cut short");

    // Bytes beyond the sixth are forwarded and ignored
    ring_push(1'b1, {1'b1, NODE}, 1'b0);
    ring_push(1'b1, ADDR_FLOOR, 1'b0);
    ring_push(1'b1, 8'h00, 1'b0);
    ring_push(1'b1, 8'h00, 1'b0);
    ring_push(1'b1, 8'h0C, 1'b0);
    ring_push(1'b1, 8'h00, 1'b0);
    ring_push(1'b1, {1'b1, NODE}, 1'b0);
    ring_push(1'b1, ADDR_RMS, 1'b0);
    ring_push(1'b1, 8'h00, 1'b0);
    ring_push(1'b1, 8'h00, 1'b0);
    ring_push(1'b1, 8'h14, 1'b0);
    ring_push(1'b1, 8'h00, 1'b0);
    ring_push(1'b0, 8'h00, 1'b0);
    ring_wait_sent();
    ring_floor = 16'h0C00;
    timeline_add();
    check_config_readback("after a twelve-byte write");
    ring_captured.delete();
    ring_send({1'b0, NODE}, ADDR_ID, 32'h0, 9, 1'b1);
    if (ring_captured.size() != 4 || {ring_captured[0], ring_captured[1], ring_captured[2], ring_captured[3]}
        != ID_VALUE) begin
      fail("nine-byte read of ID");
    end

    // Events under the written configuration, with reads of every status register
    #(CONFIG_LAG_NS);
    offer_defaults();
    offer_event(0, MUST, i);
    offer_event(1, MUST, i);
    wait_started(1);
    check_status_in_traffic();
    wait_drain(2 * 600, "ring protocol");
    check_status_exact("ring protocol");
  endtask

  // MAIN
  initial begin
    real watchdog_ns = 60000.0;
    for (int k = 0; k < 4; k++) begin
      link_loaded[k] = 1'b0;
      link_wait[k] = 0;
    end
    for (int i = 0; i < MAX_INSTANCES; i++) begin
      instance_started[i] = 1'b0;
      instance_done[i] = 1'b0;
      instance_fate[i] = MUST;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = random_state ^ seed;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        finish_bench();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "system_rate": test_system_rate();
      "config_traffic": test_config_traffic();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "edges": test_edges();
      "saturation": test_saturation();
      "framing": test_framing();
      "stalls": test_stalls();
      "slots": test_slots();
      "ring_protocol": test_ring_protocol();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
