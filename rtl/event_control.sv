// Event slots, port hold-off, pass start, per-event snapshots and status counters.
module event_control #(
  parameter int LANES = 16,
  parameter bit LP_GATES = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        first_accepted,
  input  logic [3:0]        first_held,
  input  logic              event_start,
  input  logic [1:0]        event_start_slot,
  input  logic [7:0]        event_start_number,
  input  logic              region0_written,
  input  logic              event_done,
  input  logic              event_cut,
  input  logic [3:0]        framing_error,
  input  logic [3:0]        cut_error,
  input  logic [3:0]        gate_drop,
  input  logic              gather_busy,
  input  logic              gather_done,
  input  logic              vector_issued,
  input  logic              met_sent,
  input  logic [1:0]        met_sent_slot,
  input  logic              met_sent_saturated,
  input  logic [15:0]       cfg_median,
  input  logic [15:0]       cfg_rms,
  input  logic [15:0]       cfg_floor,
  output logic              first_allowed,
  output logic              slot_free,
  output logic [1:0]        slot_next,
  output logic              preload_go,
  output logic              event_go,
  output logic [1:0]        go_slot,
  output logic [3:0][15:0]  snap_median,
  output logic [3:0][15:0]  snap_rms,
  output logic [3:0][15:0]  snap_floor,
  output logic [3:0][7:0]   slot_number,
  output logic [127:0]      status_counts
);

  logic release_drop;
  logic event_go_q;

  // HOLD-OFF
  // One hold-off serves all four links. The first word of an event taken on any link starts it, and first words that
  // lagging links take of the same event do not. The links may take the first words of the next event, all in the
  // same cycle, once HOLD_OFF cycles have passed since that first word, no event is waiting for its first pass, and
  // PASS_HOLD_OFF cycles have passed since the last pass started. An event waits for its pass from its first word
  // on the first link until every link holds it (pass_wait_q), then at the start gate, and then in its slot. This
  // holds as well for an event whose first words all cut the one before, which starts no hold-off of its own. An
  // event that was skewed or paused at the ports thus delays the next event's first words by as much, never the
  // next event's pass, so the lanes never carry a delay from one event into the next.
  // The timer is loaded two cycles after the port accepts a first word, and the link sees first_allowed one cycle
  // before its ready rises, so a load of HOLD_OFF - 3 gives exactly HOLD_OFF cycles between first words. An event in
  // step and without pauses raises event_go 36 cycles after its first word is taken at LANES = 8 and 12, and 39 at
  // 16. PASS_START is the largest of these, so for such events the pass timer never ends after the first one, and
  // first words stay exactly HOLD_OFF cycles apart.
  localparam int HOLD_OFF = 450;
  localparam int PASS_START = 39;
  localparam int PASS_HOLD_OFF = HOLD_OFF - PASS_START;
  localparam logic [8:0] HOLD_OFF_LOAD = 9'(HOLD_OFF - 3);
  localparam logic [8:0] PASS_HOLD_OFF_LOAD = 9'(PASS_HOLD_OFF - 2);

  logic [8:0] holdoff_q;
  logic [8:0] holdoff_next;
  logic [8:0] pass_holdoff_q;
  logic [8:0] pass_holdoff_next;
  logic       pass_wait_q;         // the event whose first word started the hold-off has not yet passed or dropped
  logic       pass_wait_next;
  logic       event_first;
  logic       event_left;
  logic       pass_pending;        // an event held by every link, at the start gate or in its slot, before its pass
  logic       first_allowed_q;
  logic [3:0] taken_q;
  logic [3:0] started_q;           // the slot's event has had its first pass

  assign event_first = (first_accepted != 4'b0000) & ~pass_wait_q & (holdoff_q == 9'd0) & (pass_holdoff_q == 9'd0);
  assign event_left = event_go_q | release_drop | (gate_drop != 4'b0000);

  always_comb begin
    if (event_first) begin
      holdoff_next = HOLD_OFF_LOAD;
    end else if (holdoff_q != 9'd0) begin
      holdoff_next = holdoff_q - 9'd1;
    end else begin
      holdoff_next = 9'd0;
    end
    if (event_go_q) begin
      pass_holdoff_next = PASS_HOLD_OFF_LOAD;
    end else if (pass_holdoff_q != 9'd0) begin
      pass_holdoff_next = pass_holdoff_q - 9'd1;
    end else begin
      pass_holdoff_next = 9'd0;
    end
    if (event_first) begin
      pass_wait_next = 1'b1;
    end else if (event_left) begin
      pass_wait_next = 1'b0;
    end else begin
      pass_wait_next = pass_wait_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_q <= 9'd0;
      pass_holdoff_q <= 9'd0;
      pass_wait_q <= 1'b0;
      first_allowed_q <= 1'b1;
    end else begin
      holdoff_q <= holdoff_next;
      pass_holdoff_q <= pass_holdoff_next;
      pass_wait_q <= pass_wait_next;
      first_allowed_q <= (holdoff_next == 9'd0) & (pass_holdoff_next == 9'd0) & ~pass_wait_next & ~pass_pending;
    end
  end

  // An event that every link holds cannot wait for a period start, so counting it here never holds the links that
  // still have to take its first word. The heads keep the first words until the cycle the gate acts, event_start
  // follows, and the slot is taken the cycle after.
  assign pass_pending = (&first_held) | event_start | (|(taken_q & ~started_q));

  assign first_allowed = first_allowed_q;

  // SLOTS
  // A slot is taken at the start gate and released when its MET word leaves or when ingest drops its event. The
  // dropped event is always the newest, so the next event takes its slot again and never waits for an older one.
  logic [3:0] complete_q;
  logic [3:0] region0_q;
  logic [1:0] next_slot_q;
  logic [1:0] ingest_slot_q;
  logic [1:0] go_pointer_q;

  assign release_drop = event_done & event_cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 4'b0000;
      complete_q <= 4'b0000;
      region0_q <= 4'b0000;
      next_slot_q <= 2'd0;
      ingest_slot_q <= 2'd0;
    end else begin
      if (event_start) begin
        next_slot_q <= event_start_slot + 2'd1;
        ingest_slot_q <= event_start_slot;
      end else if (release_drop) begin
        next_slot_q <= ingest_slot_q;
      end
      for (int s = 0; s < 4; s++) begin
        if (event_start && event_start_slot == 2'(s)) begin
          taken_q[s] <= 1'b1;
          complete_q[s] <= 1'b0;
          region0_q[s] <= 1'b0;
        end else if (release_drop && ingest_slot_q == 2'(s)) begin
          taken_q[s] <= 1'b0;
        end else if (met_sent && met_sent_slot == 2'(s)) begin
          taken_q[s] <= 1'b0;
        end else begin
          if (event_done && ingest_slot_q == 2'(s)) begin
            complete_q[s] <= 1'b1;
          end
          if (region0_written && ingest_slot_q == 2'(s)) begin
            region0_q[s] <= 1'b1;
          end
        end
      end
    end
  end

  // The gate may act in the cycle of the release, so the released slot is offered at once.
  assign slot_free = release_drop | ~taken_q[next_slot_q];
  assign slot_next = release_drop ? ingest_slot_q : next_slot_q;

  if (LP_GATES) begin : g_number_gate
    logic number_clk;

    clock_gate u_number_gate (
      .clk     (clk),
      .enable  (event_start),
      .scan_en (scan_en),
      .gclk    (number_clk)
    );

    always_ff @(posedge number_clk) begin
      for (int s = 0; s < 4; s++) begin
        if (event_start && event_start_slot == 2'(s)) begin
          slot_number[s] <= event_start_number;
        end
      end
    end
  end else begin : g_number
    always_ff @(posedge clk) begin
      for (int s = 0; s < 4; s++) begin
        if (event_start && event_start_slot == 2'(s)) begin
          slot_number[s] <= event_start_number;
        end
      end
    end
  end

  // PASS START
  // Events start their passes in slot order.
  logic       preload_issued_q;
  logic       preload_seen_busy_q;
  logic       cordic_owned_q;      // an event has passes or sums in flight up to its vectoring issue
  logic       preload_go_q;
  logic       head_taken;
  logic       head_complete;
  logic       head_release;
  logic       preload_done;
  logic       preload_start;
  logic       go_start;

  // The pointer can come round to a slot whose event started earlier and has not yet sent its MET word. That event
  // must wait for its release, not run again.
  assign head_taken = taken_q[go_pointer_q] & ~started_q[go_pointer_q];
  assign head_complete = complete_q[go_pointer_q] | (event_done & ~event_cut & (ingest_slot_q == go_pointer_q));
  assign head_release = release_drop & (ingest_slot_q == go_pointer_q);
  assign preload_done = preload_issued_q & preload_seen_busy_q & ~gather_busy;
  assign preload_start = head_taken & region0_q[go_pointer_q] & ~preload_issued_q & ~gather_busy & ~event_go_q;
  assign go_start = head_taken & head_complete & preload_done & ~cordic_owned_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_pointer_q <= 2'd0;
      preload_issued_q <= 1'b0;
      preload_seen_busy_q <= 1'b0;
      cordic_owned_q <= 1'b0;
      preload_go_q <= 1'b0;
      event_go_q <= 1'b0;
    end else begin
      preload_go_q <= preload_start;
      event_go_q <= go_start;
      if (go_start) begin
        go_pointer_q <= go_pointer_q + 2'd1;
        preload_issued_q <= 1'b0;
        preload_seen_busy_q <= 1'b0;
      end else if (head_release) begin
        // The pointer stays for the event that takes the slot again, which must preload its own probes.
        preload_issued_q <= 1'b0;
        preload_seen_busy_q <= 1'b0;
      end else if (preload_start) begin
        preload_issued_q <= 1'b1;
      end else if (preload_issued_q && gather_busy) begin
        preload_seen_busy_q <= 1'b1;
      end
      if (go_start) begin
        cordic_owned_q <= 1'b1;
      end else if (vector_issued) begin
        cordic_owned_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 4'b0000;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (event_start && event_start_slot == 2'(s)) begin
          started_q[s] <= 1'b0;
        end else if (go_start && go_pointer_q == 2'(s)) begin
          started_q[s] <= 1'b1;
        end
      end
    end
  end

  // go_slot names the event of both pulses
  always_ff @(posedge clk) begin
    if (preload_start || go_start) begin
      go_slot <= go_pointer_q;
    end
  end

  assign preload_go = preload_go_q;
  assign event_go = event_go_q;

  // SNAPSHOTS
  // Taken in the cycle in which the pass starts. A transfer captured on the same edge is seen by the next event.
  if (LP_GATES) begin : g_snap_gates
    // go_start needs a finished preload, so each slot's gate opens on the finished preload of that slot. The
    // snapshots keep their own enables, since go_start itself is too deep for the gate's enable.
    for (genvar s = 0; s < 4; s++) begin : g_slot
      logic        snap_clk;
      logic [15:0] median_q;
      logic [15:0] rms_q;
      logic [15:0] floor_q;

      clock_gate u_snap_gate (
        .clk     (clk),
        .enable  (preload_issued_q & preload_seen_busy_q & (go_pointer_q == 2'(s))),
        .scan_en (scan_en),
        .gclk    (snap_clk)
      );

      always_ff @(posedge snap_clk) begin
        if (go_start && go_pointer_q == 2'(s)) begin
          median_q <= cfg_median;
          rms_q <= cfg_rms;
          floor_q <= cfg_floor;
        end
      end

      assign snap_median[s] = median_q;
      assign snap_rms[s] = rms_q;
      assign snap_floor[s] = floor_q;
    end
  end else begin : g_snap
    always_ff @(posedge clk) begin
      for (int s = 0; s < 4; s++) begin
        if (go_start && go_pointer_q == 2'(s)) begin
          snap_median[s] <= cfg_median;
          snap_rms[s] <= cfg_rms;
          snap_floor[s] <= cfg_floor;
        end
      end
    end
  end

  // STATUS COUNTERS
  logic        sent_step_q;
  logic        saturated_step_q;
  logic [3:0]  error_step_q;
  logic [2:0]  dropped_step_q;
  logic [31:0] event_count_q;
  logic [31:0] link_errors_q;
  logic [31:0] dropped_q;
  logic [31:0] saturated_q;

  if (LP_GATES) begin : g_count_gates
    logic [3:0] count_step;    // events, saturated, link errors, dropped
    logic [3:0] count_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sent_step_q <= 1'b0;
        saturated_step_q <= 1'b0;
        error_step_q <= 4'd0;
        dropped_step_q <= 3'd0;
      end else begin
        sent_step_q <= met_sent;
        saturated_step_q <= met_sent & met_sent_saturated;
        error_step_q <= count_ones(framing_error) + count_ones(cut_error);
        dropped_step_q <= 3'(count_ones(gate_drop)) + {2'b00, release_drop};
      end
    end

    // Each counter's gate opens on its own step and is forced open in reset, which clears the counter.
    assign count_step = {|dropped_step_q, |error_step_q, saturated_step_q, sent_step_q};

    for (genvar c = 0; c < 4; c++) begin : g_counter
      clock_gate u_count_gate (
        .clk     (clk),
        .enable  (~rst_n | count_step[c]),
        .scan_en (scan_en),
        .gclk    (count_clk[c])
      );
    end

    always_ff @(posedge count_clk[0]) begin
      if (!rst_n) begin
        event_count_q <= 32'd0;
      end else begin
        event_count_q <= event_count_q + {31'd0, sent_step_q};
      end
    end

    always_ff @(posedge count_clk[1]) begin
      if (!rst_n) begin
        saturated_q <= 32'd0;
      end else begin
        saturated_q <= saturated_q + {31'd0, saturated_step_q};
      end
    end

    always_ff @(posedge count_clk[2]) begin
      if (!rst_n) begin
        link_errors_q <= 32'd0;
      end else begin
        link_errors_q <= link_errors_q + {28'd0, error_step_q};
      end
    end

    always_ff @(posedge count_clk[3]) begin
      if (!rst_n) begin
        dropped_q <= 32'd0;
      end else begin
        dropped_q <= dropped_q + {29'd0, dropped_step_q};
      end
    end
  end else begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sent_step_q <= 1'b0;
        saturated_step_q <= 1'b0;
        error_step_q <= 4'd0;
        dropped_step_q <= 3'd0;
        event_count_q <= 32'd0;
        link_errors_q <= 32'd0;
        dropped_q <= 32'd0;
        saturated_q <= 32'd0;
      end else begin
        sent_step_q <= met_sent;
        saturated_step_q <= met_sent & met_sent_saturated;
        error_step_q <= count_ones(framing_error) + count_ones(cut_error);
        dropped_step_q <= 3'(count_ones(gate_drop)) + {2'b00, release_drop};
        event_count_q <= event_count_q + {31'd0, sent_step_q};
        saturated_q <= saturated_q + {31'd0, saturated_step_q};
        link_errors_q <= link_errors_q + {28'd0, error_step_q};
        dropped_q <= dropped_q + {29'd0, dropped_step_q};
      end
    end
  end

  assign status_counts = {saturated_q, dropped_q, link_errors_q, event_count_q};

  function automatic logic [3:0] count_ones(input logic [3:0] bits);
    return {3'd0, bits[0]} + {3'd0, bits[1]} + {3'd0, bits[2]} + {3'd0, bits[3]};
  endfunction

endmodule
