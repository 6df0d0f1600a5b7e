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
  localparam int PASS_HOLD_OFF_CYCLES = 411;   // from an event's first pass to the next event's first words
  localparam int LATENCY_LIMIT = 500;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real CONFIG_LAG_NS = 200.0;   // ring write to the last snapshot that may still miss it
  localparam real CONFIG_LEAD_NS = 60.0;   // last accepted word of an event to its snapshot
  localparam real STATUS_LAG_NS = 200.0;   // counter change to the ring's status copy
  localparam int MAX_INSTANCES = 64;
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
    if (errors >= 24) begin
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
  real ring_release_time = 0.0;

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
  int instance_words [MAX_INSTANCES];        // words offered on all links
  int instance_taken [MAX_INSTANCES];
  longint instance_last_cycle [MAX_INSTANCES];
  longint instance_link_first [MAX_INSTANCES][4];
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
  int link_position [4];       // words taken since the last first word, 0 at a first-word position
  int link_event [4];          // instance of the last first word taken, -1 for none
  longint period_start = -1;   // cycle of the first word that began the current hold-off period
  logic [3:0] period_links = 4'b0000;  // links that have a first word in the current period
  bit checking = 1'b0;
  int core_high_edges = 0;
  bit stream_check = 1'b0;     // every word is offered as soon as it may be taken
  longint stream_first = -1;
  bit stream_ready_seen = 1'b0;
  bit stream_word_seen = 1'b0;

  bit links_closed = 1'b0;     // no word may be taken, the core cannot have its configuration

  task automatic word_accepted(input int k, input offer_t offer);
    int i;
    if (links_closed) begin
      fail($sformatf("link %0d took a word before the core can have received a configuration", k));
    end

    // Port word count, restarted by every first word
    if (offer.data[41]) begin
      link_position[k] = 1;
      link_event[k] = offer.owner;
    end else if (link_position[k] != 0) begin
      link_position[k] = (link_position[k] + 1) % 32;
    end

    if (offer.owner < 0) begin
      return;
    end
    i = offer.owner;
    if (!instance_started[i]) begin
      instance_started[i] = 1'b1;
      instance_first_cycle[i] = cycle;
      instance_first_time[i] = $realtime;
      stream_first = cycle;
      stream_ready_seen = 1'b0;
      stream_word_seen = 1'b0;
    end
    instance_last_time[i] = $realtime;
    instance_last_cycle[i] = cycle;
    instance_taken[i]++;
    if (offer.index == 0) begin
      instance_link_first[i][k] = cycle;
    end

    // Words offered at once are taken in consecutive cycles on every link
    if (stream_check && !stream_word_seen && cycle != instance_first_cycle[i] + offer.index) begin
      fail($sformatf("link %0d took word %0d of event %02h at t + %0d, expected t + %0d", k, offer.index,
                     instance_number[i], cycle - instance_first_cycle[i], offer.index));
      stream_word_seen = 1'b1;
    end
  endtask

  // HOLD-OFF
  // Each link takes one first word at a first-word position in each hold-off period, and periods begin at least
  // 450 cycles apart. A link that takes a second first word in a period therefore begins the next period, and a
  // link with no first word in the period yet is lagging and joins it. A link that waited at the start gate with
  // the first word of the whole event that begins a period is held by that period too. Links waiting with an event
  // that is dropped or cut short are not counted, because the interface does not say which period holds them.
  task automatic holdoff_period(input logic [3:0] takes);
    int owner;
    if (period_start >= 0 && (takes & period_links) == 4'b0000) begin
      period_links = period_links | takes;
      return;
    end
    if (period_start >= 0 && cycle - period_start < HOLD_OFF_CYCLES) begin
      for (int k = 0; k < 4; k++) begin
        if (takes[k] && period_links[k]) begin
          fail($sformatf("link %0d took the first word of event %02h %0d cycles after the hold-off period began", k,
                         instance_number[link_offered[k].owner], cycle - period_start));
          break;
        end
      end
    end
    period_start = cycle;
    period_links = takes;
    for (int k = 0; k < 4; k++) begin
      owner = link_offered[k].owner;
      if (takes[k] && owner >= 0 && instance_fate[owner] == MUST) begin
        for (int j = 0; j < 4; j++) begin
          if (!takes[j] && link_event[j] == owner) begin
            period_links[j] = 1'b1;
          end
        end
      end
    end
  endtask

  // The first pass of a whole event p cannot start before p's last word is taken, which is as close as the ports
  // come to it, so a link's next first word must come more than 411 cycles after that word. An event that is
  // dropped or cut short has no pass, so only the 450 cycles of its period apply after it.
  task automatic holdoff_after_event(input int k);
    int i = link_offered[k].owner;
    int p = link_event[k];
    if (i < 0 || p < 0 || p == i || instance_fate[p] != MUST) begin
      return;
    end
    if (instance_taken[p] < instance_words[p]) begin
      fail($sformatf("link %0d took the first word of event %02h with %0d words of event %02h still to come", k,
                     instance_number[i], instance_words[p] - instance_taken[p], instance_number[p]));
    end else if (cycle - instance_last_cycle[p] <= PASS_HOLD_OFF_CYCLES) begin
      fail($sformatf("link %0d took the first word of event %02h %0d cycles after the last word of event %02h",
                     k, instance_number[i], cycle - instance_last_cycle[p], instance_number[p]));
    end
  endtask

  always @(posedge clk_core) begin
    bit busy;
    bit in_reset;
    logic [3:0] holdoff_takes;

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

    // First words at a first-word position. A first word that cuts an event short is taken without waiting for
    // the hold-off, so it takes no part in these checks.
    for (int k = 0; k < 4; k++) begin
      holdoff_takes[k] = link_valid[k] && link_ready[k] && link_offered[k].data[41] && link_position[k] == 0;
    end

    // Links held by the same period open together, so those that offer the first word of the same event take it
    // in the same cycle. A link with no first word in the period is not held and may take its own at once.
    if (checking && period_start >= 0) begin
      for (int k = 0; k < 4; k++) begin
        if (holdoff_takes[k] && period_links[k] && link_offered[k].owner >= 0) begin
          for (int j = 0; j < 4; j++) begin
            if (link_valid[j] && !link_ready[j] && period_links[j] && link_position[j] == 0
                && link_offered[j].owner == link_offered[k].owner && link_offered[j].index == 0) begin
              fail($sformatf("link %0d took the first word of event %02h while link %0d held it back", k,
                             instance_number[link_offered[k].owner], j));
            end
          end
        end
      end
    end

    if (checking && holdoff_takes != 4'b0000) begin
      for (int k = 0; k < 4; k++) begin
        if (holdoff_takes[k]) begin
          holdoff_after_event(k);
        end
      end
      holdoff_period(holdoff_takes);
    end

    // Every ready low from t + 32 to t + 449
    if (stream_check && stream_first >= 0 && !stream_ready_seen && cycle >= stream_first + 32
        && cycle < stream_first + HOLD_OFF_CYCLES && link_ready != 4'b0000) begin
      fail($sformatf("ready %b at t + %0d after a first word at t", link_ready, cycle - stream_first));
      stream_ready_seen = 1'b1;
    end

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
  logic [3:0] offer_stall_links;  // links with one long pause inside the event
  int offer_stall_word;
  int offer_stall_cycles;
  bit offer_disagree;          // every empty slot carries a candidate whose charged flag disagrees with the slot
  int offer_patch_link;        // one word replaced, -1 for none
  int offer_patch_word;
  logic [40:0] offer_patch_data;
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
    offer_stall_links = 4'b0000;
    offer_stall_word = 0;
    offer_stall_cycles = 0;
    offer_disagree = 1'b0;
    offer_patch_link = -1;
    offer_patch_word = 0;
    offer_patch_data = '0;
    offer_not_before = 0;
  endtask

  // An empty slot filled with a candidate whose charged flag disagrees with the slot, which the block must still
  // treat as empty. Slots with no fields of their own take those of the other kind's slot, 30 eta units away, so
  // that the candidate would be a neighbour or a probe inside the window if it counted.
  function automatic logic [63:0] disagreeing(input logic [63:0] word, input logic [63:0] partner, input int w);
    logic [63:0] result = word;
    if (result[37:0] == '0) begin
      result[37:0] = partner[37:0];
      result[26:16] = partner[26:16] + 11'd30;
    end
    result[38] = w[3];
    result[39] = w[0];
    result[40] = 1'b1;
    return result;
  endfunction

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
    instance_words[i] = 0;
    instance_taken[i] = 0;
    instance_count++;
    for (int k = 0; k < 4; k++) begin
      instance_link_first[i][k] = -1;
      if (offer_links[k]) begin
        instance_words[i] += offer_words[k];
        for (int w = 0; w < offer_words[k]; w++) begin
          offer.data = case_link_word(e, k, w);
          if (offer_disagree && !offer.data[40]) begin
            offer.data = disagreeing(offer.data, case_link_word(e, k, w ^ 8), w);
          end
          if (k == offer_patch_link && w == offer_patch_word) begin
            offer.data[40:0] = offer_patch_data;
          end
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
          if (offer_stall_links[k] && w == offer_stall_word) begin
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

  // After a reset a status register may show its value from before the reset until the first copy after it, and
  // never again once the new value has been read.
  task automatic expect_old_then_new(input logic [7:0] addr, input logic [31:0] old_value,
                                     input logic [31:0] new_value, inout bit new_seen, input string what);
    logic [31:0] value;
    real byte1_time;
    ring_read(addr, value, byte1_time);
    if (value === new_value) begin
      new_seen = 1'b1;
    end else if (new_seen) begin
      fail($sformatf("%s: ring address %02h read %08h after %08h", what, addr, value, new_value));
    end else if (value !== old_value) begin
      fail($sformatf("%s: ring address %02h read %08h, expected %08h or %08h", what, addr, value, old_value,
                     new_value));
    end
  endtask

  // One run of stray words on each link in the mask, which adds one to LINK_ERRORS for each link.
  task automatic stray_runs(input logic [3:0] mask);
    for (int k = 0; k < 4; k++) begin
      if (mask[k]) begin
        offer_stray(k, 1 + k);
        expected_link_errors += 1;
      end
    end
    while (!links_idle()) begin
      @(posedge clk_core);
    end
  endtask

  // CORE RESET TO READY
  // Time from the rise of rst_core_n to the first rise of any ready. Releases while rst_ring_n is low wait for the
  // ring, so they are kept apart.
  bit ready_pending = 1'b0;
  bit ready_ring_held = 1'b0;
  real ready_largest = 0.0;
  real ready_smallest = 1.0e30;
  int ready_count = 0;
  real ready_held_largest = 0.0;
  int ready_held_count = 0;
  int ready_missed = 0;

  always @(negedge rst_core_n) begin
    ready_missed += int'(ready_pending);
    ready_pending = 1'b0;
  end

  always @(link_ready) begin
    real delay;
    real phase;
    string ring_state;
    if (ready_pending && link_ready != 4'b0000) begin
      ready_pending = 1'b0;
      delay = $realtime - core_release_time;
      phase = core_release_time - ring_phase_ns;
      phase = phase - RING_PERIOD_NS * $floor(phase / RING_PERIOD_NS);
      ring_state = ready_ring_held ? ", rst_ring_n low at the release" : "";
      $display("core reset released at %0.2f ns (clk_ring phase %0.2f ns), first ready %0.2f ns later%s",
               core_release_time, phase, delay, ring_state);
      if (ready_ring_held) begin
        ready_held_count++;
        ready_held_largest = (delay > ready_held_largest) ? delay : ready_held_largest;
      end else begin
        ready_count++;
        ready_largest = (delay > ready_largest) ? delay : ready_largest;
        ready_smallest = (delay < ready_smallest) ? delay : ready_smallest;
      end
    end
  end

  // RESETS
  task automatic core_reset_fall();
    int tails = 0;
    for (int k = 0; k < 4; k++) begin
      tails += int'(link_next_is_tail(k));
    end
    @(posedge clk_core);
    #(0.37 * period_ns);
    core_reset_low(tails);
  endtask

  task automatic core_reset_low(input int tails);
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
    period_start = -1;
    period_links = 4'b0000;
    for (int k = 0; k < 4; k++) begin
      link_position[k] = 0;
      link_event[k] = -1;
    end
    stream_first = -1;
    $display("core reset falls, %0d links inside an event", tails);
  endtask

  task automatic core_reset_rise();
    @(posedge clk_core);
    #(0.3 * period_ns);
    core_reset_high();
  endtask

  task automatic core_reset_high();
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    ready_pending = 1'b1;
    ready_ring_held = !rst_ring_n;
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
    ring_release_time = $realtime;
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

  // Events that the links deliver in step and without gaps
  task automatic check_latency(input int first, input int last, input string what);
    int over = 0;
    int worst = first;
    for (int j = first; j <= last; j++) begin
      if (instance_fate[j] == MUST && instance_done[j] && instance_latency[j] > LATENCY_LIMIT) begin
        over++;
        worst = (instance_latency[j] > instance_latency[worst]) ? j : worst;
      end
    end
    if (over != 0) begin
      fail($sformatf("%s: %0d of %0d events over %0d cycles from first word to MET word, worst %0d (event %02h)",
                     what, over, last - first + 1, LATENCY_LIMIT, instance_latency[worst], instance_number[worst]));
    end
  endtask

  task automatic test_workload();
    int i;
    longint interval = 0;
    load_cases("tests/cases/traffic.hex");
    stream_check = 1'b1;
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
    stream_check = 1'b1;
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
    int next_event;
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

    // Each register written alone, with no other write after it, so that only this write can start the transfer
    // that brings its value to the core.
    next_event = 12;
    single_write(2, next_event);
    single_write(1, next_event);
    single_write(0, next_event);
    check_config_readback("configuration traffic");
    check_status_exact("configuration traffic");
  endtask

  // Write one register of the ring alone, moving the ring to the traffic configuration that differs in that register
  // only, then keep the ring quiet for longer than CONFIG_LAG_NS and offer the first case event from next_event on
  // whose MET word differs between the two configurations. The window rule then leaves the new configuration as the
  // only match for that event.
  task automatic single_write(input int bit_index, inout int next_event);
    int c_old;
    int c_new;
    int e = -1;
    int i;
    logic [7:0] address;
    logic [15:0] value;
    c_old = config_index(ring_median, ring_rms, ring_floor);
    if (c_old < 0) begin
      fail("ring configuration outside the traffic set before a single write");
      return;
    end
    c_new = c_old ^ (1 << bit_index);
    for (int k = next_event; k < case_events && e < 0; k++) begin
      if (case_met(k, c_old) != case_met(k, c_new)) begin
        e = k;
      end
    end
    if (e < 0) begin
      fail($sformatf("no case event from %0d on tells configuration %0d from %0d, so a single write cannot be seen",
                     next_event, c_old, c_new));
      return;
    end
    next_event = e + 1;
    case (bit_index)
      2: begin
        address = ADDR_MEDIAN;
        value = config_median[c_new];
      end
      1: begin
        address = ADDR_RMS;
        value = config_rms[c_new];
      end
      default: begin
        address = ADDR_FLOOR;
        value = config_floor[c_new];
      end
    endcase
    ring_write(address, {16'h0, value});
    #(CONFIG_LAG_NS + 100.0);
    offer_defaults();
    offer_event(e, MUST, i);
    wait_drain(1500, $sformatf("after a single write to ring address %02h", address));
    if (instance_position[i] >= 0 && timeline_config[instance_position[i]] != c_new) begin
      fail($sformatf("event %02h after a single write to ring address %02h used configuration %0d, expected %0d",
                     instance_number[i], address, timeline_config[instance_position[i]], c_new));
    end
    $display("single write to ring address %02h, configuration %0d to %0d, checked with case event %0d", address,
             c_old, c_new, e);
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

    // Quiet core resets stepped by 4.3 ns across the status handshake, so that some fall while a request is
    // pending. Most end before the ring has seen the request fall, and every fourth lasts through a status read.
    // Reads from the first ring cycle after the release may return the count from before the reset until the
    // first copy after it.
    for (int k = 0; k < 16; k++) begin
      int errors_before;
      bit new_seen = 1'b0;
      real anchor = core_release_time;
      stray_runs(4'(1 + (7 * k) % 15));
      #(STATUS_LAG_NS);
      errors_before = expected_link_errors;
      ring_expect(ADDR_LINK_ERRORS, errors_before, "before a core reset in the status handshake");
      if (anchor + 1200.0 + 4.3 * k > $realtime) begin
        #(anchor + 1200.0 + 4.3 * k - $realtime);
      end
      core_reset_fall();
      if (k % 4 == 3) begin
        ring_expect(ADDR_LINK_ERRORS, errors_before, "during a core reset in the status handshake");
      end else begin
        repeat (1 + k % 3) @(posedge clk_core);
      end
      core_reset_rise();
      repeat (3) begin
        expect_old_then_new(ADDR_LINK_ERRORS, errors_before, 32'h0, new_seen,
                            "after a core reset in the status handshake");
      end
      #(STATUS_LAG_NS);
      ring_expect(ADDR_LINK_ERRORS, 32'h0, "after a core reset in the status handshake");
    end
    check_status_exact("after core resets in the status handshake");

    // Writes shortly before or during a core reset, with the gap from the last write to the release swept from 0
    // to 460 ns and resets from two clock edges to 700 ns long. Each write sequence moves the ring to a
    // configuration with another median, and the event waiting at the release must use it.
    for (int k = 0; k < 13; k++) begin
      reset_around_writes(trial_target[k % 8], trial_length[k], trial_gap[k], k);
    end
    check_config_readback("after core resets around writes");

    // Pulses that span two or three rising edges of clk_core, released across the clk_ring period
    for (int k = 0; k < 12; k++) begin
      int waited = 0;
      @(posedge clk_ring);
      repeat (1 + (3 * k) % 10) @(posedge clk_core);
      #(period_ns - 0.2);
      core_reset_low(0);
      #(0.2 + (1 + k % 2) * period_ns + 0.05 + 0.075 * k);
      core_reset_high();
      while (ready_pending && waited < 1000) begin
        @(posedge clk_core);
        waited++;
      end
      repeat (30) @(posedge clk_core);
    end
    offer_defaults();
    offer_event(20, MUST, i);
    wait_drain(600, "after short core resets");
    check_status_exact("after core resets around writes and short pulses");

    if (ready_count == 0) begin
      fail("no ready rose after any core reset");
    end
    $display("NOTE core reset to first ready, largest %0.2f ns over %0d resets with the ring running", ready_largest,
             ready_count);
    $display("NOTE core reset to first ready, smallest %0.2f ns", ready_smallest);
    $display("NOTE core reset to first ready with rst_ring_n low at the release, largest %0.2f ns over %0d resets",
             ready_held_largest, ready_held_count);
    $display("NOTE core resets that fell again before any ready rose: %0d", ready_missed);
  endtask

  // CONFIGURATION AROUND A CORE RESET
  real trial_length [13] = '{600.33, 1.73, 450.33, 25.33, 2.63, 240.33, 40.33, 160.33, 12.33, 110.33, 1.73, 25.33,
                             697.33};
  real trial_gap [13] = '{0.41, 3.07, 9.63, 17.87, 41.12, 57.41, 76.63, 98.87, 123.94, 183.07, 258.63, 346.94, 460.12};
  int trial_target [8] = '{7, 2, 5, 0, 6, 3, 4, 1};

  // Three writes set the ring to configuration target. The node takes their byte 5 at 60, 130 and 200 ns after a
  // rising edge of clk_ring. rst_core_n is low for length ns and rises gap ns after the third byte 5, and case event
  // e is offered at the fall.
  task automatic reset_around_writes(input int target, input real length, input real gap, input int e);
    real writes_at;
    real release_at;
    real fall_at;
    int i = 0;
    int waited = 0;
    logic [7:0] address [3];
    logic [15:0] value [3];

    address = '{ADDR_MEDIAN, ADDR_RMS, ADDR_FLOOR};
    value = '{config_median[target], config_rms[target], config_floor[target]};
    ring_wait_sent();
    @(posedge clk_ring);
    writes_at = $realtime;
    if (length > gap + 199.0) begin
      writes_at += RING_PERIOD_NS * $ceil((length - gap - 199.0) / RING_PERIOD_NS);
    end
    release_at = writes_at + 200.0 + gap;
    fall_at = release_at - length;
    fork
      begin
        #(writes_at + 1.0 - $realtime);
        for (int w = 0; w < 3; w++) begin
          ring_push(1'b1, {1'b1, NODE}, 1'b0);
          ring_push(1'b1, address[w], 1'b0);
          ring_push(1'b1, 8'h00, 1'b0);
          ring_push(1'b1, 8'h00, 1'b0);
          ring_push(1'b1, value[w][15:8], 1'b0);
          ring_push(1'b1, value[w][7:0], 1'b0);
          ring_push(1'b0, 8'h00, 1'b0);
        end
        for (int w = 0; w < 3; w++) begin
          #(writes_at + 60.0 + 70.0 * w - $realtime);
          case (w)
            0: ring_median = value[w];
            1: ring_rms = value[w];
            default: ring_floor = value[w];
          endcase
          timeline_add();
        end
      end
      begin
        int tails = 0;
        #(fall_at - $realtime);
        for (int k = 0; k < 4; k++) begin
          tails += int'(link_next_is_tail(k));
        end
        core_reset_low(tails);
        offer_defaults();
        offer_event(e, MUST, i);
        #(release_at - $realtime);
        core_reset_high();
      end
    join
    $display("writes to configuration %0d, core reset %0.2f ns long released %0.2f ns after the last byte 5",
             target, length, gap);
    while (!instance_done[i] && waited < 1500) begin
      @(posedge clk_core);
      waited++;
    end
    if (!instance_done[i]) begin
      fail($sformatf("no MET word for event %02h after a core reset around writes", instance_number[i]));
    end
    repeat (20) @(posedge clk_core);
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

    // Ring resets stepped by 4.3 ns across the status handshake, one to three ring cycles long. The status copies
    // read zero from the reset until the first copy after it, and the core's count from then on.
    stray_runs(4'b1111);
    #(STATUS_LAG_NS);
    ring_expect(ADDR_LINK_ERRORS, expected_link_errors, "before ring resets in the status handshake");
    for (int k = 0; k < 16; k++) begin
      bit new_seen = 1'b0;
      real anchor = ring_release_time;
      if (anchor + 600.0 + 4.3 * k > $realtime) begin
        #(anchor + 600.0 + 4.3 * k - $realtime);
      end
      ring_reset_fall();
      repeat (1 + k % 3) @(posedge clk_ring);
      ring_reset_rise();
      repeat (3) begin
        expect_old_then_new(ADDR_LINK_ERRORS, 32'h0, expected_link_errors, new_seen,
                            "after a ring reset in the status handshake");
      end
      #(STATUS_LAG_NS);
      ring_expect(ADDR_LINK_ERRORS, expected_link_errors, "after a ring reset in the status handshake");
    end
    check_config_readback("after ring resets in the status handshake");
    check_status_exact("after ring resets in the status handshake");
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

    // Charged flag that disagrees with the slot: the candidate is an empty slot, so each event must give the
    // model's word for the event without it
    offer_patch_link = 1;
    offer_patch_word = 10;
    offer_patch_data = {1'b1, 1'b0, 1'b1, 11'd0, 11'd0, 16'd1000};
    offer_event(0, MUST, i);
    offer_defaults();
    offer_patch_link = 0;
    offer_patch_word = 5;
    offer_patch_data = {1'b1, 1'b0, 1'b0, 11'(-630), 11'd30, 16'd1000};
    offer_event(3, MUST, i);
    offer_defaults();
    offer_disagree = 1'b1;
    offer_event(3, MUST, i);
    offer_event(8, MUST, i);
    offer_defaults();
    wait_drain(5 * 600, "edges, charged flag against the slot");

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
    int first;
    load_cases("tests/cases/traffic.hex");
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
    offer_stall_links = 4'b0010;
    offer_stall_word = 1;
    offer_stall_cycles = 100;
    offer_rest_deadline[2] = 16;
    offer_rest_deadline[3] = 16;
    offer_event(17, MUST_NOT, i);
    expected_dropped += 3;
    offer_defaults();
    offer_event(18, MUST, i);
    wait_drain(2 * 1200, "framing, one decision for every link behind");

    // From an idle block, link 0 cuts an event short after six words. The next event's first word then waits at
    // the start gate until the other links take theirs after the hold-off, and eight events in step follow.
    offer_defaults();
    offer_words[0] = 6;
    offer_event(0, MUST_NOT, first);
    expected_link_errors += 1;
    expected_dropped += 1;
    offer_defaults();
    for (int e = 1; e < 10; e++) begin
      offer_event(e, MUST, i);
    end
    wait_drain(10 * 600, "framing, cut short after six words");
    check_in_step(first + 2, first + 9, "framing, cut short after six words");

    // From an idle block, link 3 offers the event before the others' and drops it at the start gate, while the
    // others wait there with theirs. Eight events in step follow.
    offer_defaults();
    offer_links = 4'b1000;
    offer_rest_deadline[3] = 16;
    offer_event(11, MUST_NOT, first);
    expected_dropped += 1;
    offer_defaults();
    for (int e = 12; e < 21; e++) begin
      offer_event(e, MUST, i);
    end
    wait_drain(10 * 600, "framing, link 3 behind at the start gate");
    check_in_step(first + 2, first + 9, "framing, link 3 behind at the start gate");

    // From an idle block, every link takes ten words of an event and pauses for 600 cycles. The next event's first
    // words then cut the event short on every link, and eight events in step follow that one.
    offer_defaults();
    for (int k = 0; k < 4; k++) begin
      offer_words[k] = 10;
    end
    offer_event(3, MUST_NOT, first);
    expected_link_errors += 4;
    expected_dropped += 1;
    offer_defaults();
    for (int k = 0; k < 4; k++) begin
      offer_skew[k] = 600;
    end
    offer_event(4, MUST, i);
    offer_defaults();
    for (int e = 5; e < 13; e++) begin
      offer_event(e, MUST, i);
    end
    wait_drain(10 * 600, "framing, cut short after a pause");
    check_in_step(first + 2, first + 9, "framing, cut short after a pause");

    // From an idle block, every link cuts an event short after six words, and link 1 pauses for 700 cycles before
    // the last word of the event that cut it. Eight events follow back to back. The first of them is skewed if the
    // links take it before that pause ends, so the check starts at the first one taken in step.
    offer_defaults();
    for (int k = 0; k < 4; k++) begin
      offer_words[k] = 6;
    end
    offer_event(13, MUST_NOT, first);
    expected_link_errors += 4;
    expected_dropped += 1;
    offer_defaults();
    offer_stall_links = 4'b0010;
    offer_stall_word = 31;
    offer_stall_cycles = 700;
    offer_event(14, MUST, i);
    offer_defaults();
    for (int e = 15; e < 23; e++) begin
      offer_event(e, MUST, i);
    end
    wait_drain(10 * 900, "framing, cut short and a pause on link 1");
    check_in_step(first_in_step(first + 2, first + 3), first + 9, "framing, cut short and a pause on link 1");
    check_status_exact("framing");
  endtask

  // Three events cut short at their first word each take and free the slot after an event that still holds its own,
  // and the event after them takes that slot again.
  task automatic test_slots();
    int i;
    int last;
    load_cases("tests/cases/traffic.hex");
    start_up();

    // Link 3 delays the end of the event in slot 0 by 150 cycles, so its MET word comes late
    offer_defaults();
    offer_stall_links = 4'b1000;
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

    // Link 1 cuts an event short at word 20, after region 0 is written, and three whole events follow. The first of
    // them takes the freed slot again and must preload its own probes. The third comes 600 cycles late, so the
    // lanes are idle in between. With three whole events in a group the cut event falls in slots 3, 2, 1 and 0 in
    // turn, and the pass pointer waits at each of them while the other links wait for their next period.
    for (int group = 0; group < 4; group++) begin
      offer_defaults();
      offer_words[1] = 20;
      offer_event(4 + 4 * group, MUST_NOT, i);
      expected_link_errors += 1;
      expected_dropped += 1;
      offer_defaults();
      for (int e = 5 + 4 * group; e < 8 + 4 * group; e++) begin
        for (int k = 0; k < 4; k++) begin
          offer_skew[k] = (e == 7 + 4 * group) ? 600 : 0;
        end
        offer_event(e, MUST, i);
      end
    end
    wait_drain(20 * 700, "slots, reuse of a slot dropped after region 0");

    // From an idle block, a whole event and then three events of one word, each cut short by the next, followed by
    // a whole event. The last event must take the slot that the cut events freed, not wait for the first event's.
    offer_defaults();
    offer_event(2, MUST, i);
    for (int k = 0; k < 4; k++) begin
      offer_words[k] = 1;
    end
    for (int e = 3; e < 6; e++) begin
      offer_event(e, MUST_NOT, i);
      expected_link_errors += 4;
      expected_dropped += 1;
    end
    offer_defaults();
    offer_event(6, MUST, last);
    wait_drain(2 * 1200, "slots, wait for the slot of an earlier event");
    check_latency(last, last, "slots, wait for the slot of an earlier event");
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
        offer_stall_links = 4'b0001;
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
      offer_stall_links = 4'b0001;
      offer_stall_word = 1;
      offer_stall_cycles = 150;
      offer_event(e, MUST, i);
    end
    wait_drain(4 * 900, "stalls, late link and pauses in region 0");

    // From an idle block, one event skewed or paused at the ports and eight in step behind it. A late link or a
    // pause must delay the next event's first words, never its pass.
    skewed_then_in_step(16, '{0, 100, 100, 100}, 4'b0000, 0, 0, "links 1 to 3 start 100 cycles late");
    skewed_then_in_step(1, '{0, 0, 0, 0}, 4'b1111, 10, 100, "every link pauses 100 cycles after word 9");
    skewed_then_in_step(10, '{0, 500, 0, 660}, 4'b0000, 0, 0, "links 1 and 3 start 500 and 660 cycles late");
    skewed_then_in_step(19, '{0, 0, 0, 0}, 4'b0001, 21, 500, "link 0 pauses 500 cycles after word 20");
    check_status_exact("stalls");
  endtask

  // Each link offers the next event as soon as it has delivered the one before, so the eight events after the first
  // are in step and without gaps, and each must give its MET word within the latency limit.
  task automatic skewed_then_in_step(input int e, input int skew [4], input logic [3:0] pause_links,
                                     input int pause_word, input int pause_cycles, input string what);
    int i;
    int first;
    offer_defaults();
    offer_not_before = cycle + 20;
    for (int k = 0; k < 4; k++) begin
      offer_skew[k] = skew[k];
    end
    offer_stall_links = pause_links;
    offer_stall_word = pause_word;
    offer_stall_cycles = pause_cycles;
    offer_event(e % 24, MUST, first);
    offer_defaults();
    for (int n = 1; n <= 8; n++) begin
      offer_event((e + n) % 24, MUST, i);
    end
    wait_drain(9 * 900, {"stalls, ", what});
    check_in_step(first + 1, first + 8, what);
  endtask

  // Events that the links deliver in step and without gaps: each must give its MET word within the latency limit,
  // and every link must take its first word in the same cycle.
  task automatic check_in_step(input int first, input int last, input string what);
    check_latency(first, last, what);
    for (int j = first; j <= last; j++) begin
      if (instance_link_first[j][0] != instance_first_cycle[j] || instance_link_first[j][1] != instance_first_cycle[j]
          || instance_link_first[j][2] != instance_first_cycle[j]
          || instance_link_first[j][3] != instance_first_cycle[j]) begin
        fail($sformatf("%s: links took the first word of event %02h at cycles %0d %0d %0d %0d", what,
                       instance_number[j], instance_link_first[j][0], instance_link_first[j][1],
                       instance_link_first[j][2], instance_link_first[j][3]));
        break;
      end
    end
  endtask

  // The first of the events from first to last whose links took the first word in one cycle, or last if none did
  function automatic int first_in_step(input int first, input int last);
    for (int j = first; j < last; j++) begin
      if (instance_link_first[j][0] == instance_first_cycle[j] && instance_link_first[j][1] == instance_first_cycle[j]
          && instance_link_first[j][2] == instance_first_cycle[j]
          && instance_link_first[j][3] == instance_first_cycle[j]) begin
        return j;
      end
    end
    return last;
  endfunction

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
      link_position[k] = 0;
      link_event[k] = -1;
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
