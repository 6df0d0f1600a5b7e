// Receiver for one regional link with a three-entry skid buffer, framing check and first-word hold-off.
module link_rx #(
  parameter bit PORT_RESET = 1'b0       // link_ready gated by a reset synchronizer of its own
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,      // reset port, for PORT_RESET
  input  logic        test_mode,
  input  logic        link_valid,
  input  logic [63:0] link_data,
  input  logic        accept_enable,
  input  logic        first_allowed,
  input  logic        head_pop,
  input  logic        drop_event,
  output logic        link_ready,
  output logic        first_accepted,
  output logic        first_held,
  output logic        head_valid,
  output logic [49:0] head_word,
  output logic [4:0]  head_index,
  output logic        framing_error
);

  localparam int FIRST_BIT = 41;

  logic        ready_q;
  logic [1:0]  count_q;
  logic [49:0] entry0_q;
  logic [49:0] entry1_q;
  logic [49:0] entry2_q;
  logic [4:0]  port_position_q;      // 0 is the place of a first word
  logic        first_taken_q;        // the link has the first word of this hold-off period's event
  logic        allowed_seen_q;
  logic        first_accepted_q;
  logic        expect_first_q;
  logic [4:0]  index_q;
  logic        drop_run_q;           // dropping quietly, or inside a run already counted
  logic        framing_error_q;

  // PORT SIDE
  logic        push;
  logic        push_first;
  logic [4:0]  port_position_next;
  logic        first_taken_next;
  logic        period_start;
  logic        place_open;
  logic        gate_took_first;
  logic        head_first;

  // With PORT_RESET the ready output is gated by a reset synchronizer beside the link's pins, so that its path does
  // not start at the core's shared synchronizer across the die. Both release two clock edges after the port.
  if (PORT_RESET) begin : g_port_reset
    logic port_rst_n;

    reset_sync u_port_reset (
      .clk(clk),
      .rst_in_n(rst_async_n),
      .test_mode(test_mode),
      .rst_out_n(port_rst_n)
    );

    assign link_ready = ready_q & port_rst_n;
  end else begin : g_core_reset
    assign link_ready = ready_q & rst_n;
  end

  assign push = link_valid & link_ready;
  assign push_first = push & link_data[FIRST_BIT];

  // A word with the first bit restarts the count, so the port follows the sender after a cut-short event.
  always_comb begin
    if (push_first) begin
      port_position_next = 5'd1;
    end else if (push && port_position_q != 5'd0) begin
      port_position_next = port_position_q + 5'd1;
    end else begin
      port_position_next = port_position_q;
    end
  end

  // Each link takes one first word in every hold-off period, and a period starts for all links together when
  // first_allowed rises. A link whose first word of an event comes after another link's takes it in the same period,
  // since first_allowed stays low until every link has taken it and the event has passed or been dropped. A link
  // whose first word the start gate takes or drops while the hold-off runs counts as having taken it, even if it
  // took that word before the period began (it cut the event before, or it waited at the gate through a drop), so
  // it waits for the next period at its next first-word position like the others.
  assign period_start = first_allowed & ~allowed_seen_q;
  assign gate_took_first = (head_pop | drop_event) & head_first & ~first_allowed;

  always_comb begin
    if ((push_first && port_position_q == 5'd0) || gate_took_first) begin
      first_taken_next = 1'b1;
    end else if (period_start) begin
      first_taken_next = 1'b0;
    end else begin
      first_taken_next = first_taken_q;
    end
  end

  assign place_open = (port_position_next != 5'd0) | first_allowed | ~first_taken_next;

  // HEAD AND FRAMING
  logic head_present;
  logic head_discard;
  logic pop;

  assign head_first = entry0_q[FIRST_BIT];
  assign first_held = (head_present & head_first) | (count_q[1] & entry1_q[FIRST_BIT])
                      | ((count_q == 2'd3) & entry2_q[FIRST_BIT]);
  assign head_present = count_q != 2'd0;
  assign head_discard = head_present & expect_first_q & ~head_first;
  assign head_valid = head_present & ~head_discard;
  assign head_word = entry0_q;
  assign head_index = head_first ? 5'd0 : index_q;
  assign pop = head_pop | drop_event | head_discard;

  // SKID BUFFER
  logic [1:0] count_kept;
  logic [1:0] count_next;

  assign count_kept = count_q - {1'b0, pop};
  assign count_next = count_kept + {1'b0, push};

  // A free entry loads the port every cycle, and the count alone says which entries hold words. This keeps
  // link_valid, which arrives late, off the enables of the entry flops. The third entry holds the word that arrives
  // while the first word waits one cycle for the start gate's registered decision, so a link whose ready is
  // registered still takes an event's 32 words in 32 consecutive cycles.
  always_ff @(posedge clk) begin
    if (count_kept == 2'd0) begin
      entry0_q <= link_data[49:0];
    end else if (pop) begin
      entry0_q <= entry1_q;
    end
    if (count_kept == 2'd1) begin
      entry1_q <= link_data[49:0];
    end else if (pop) begin
      entry1_q <= entry2_q;
    end
    if (count_kept == 2'd2) begin
      entry2_q <= link_data[49:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      ready_q <= 1'b0;
      port_position_q <= 5'd0;
      first_taken_q <= 1'b0;
      allowed_seen_q <= 1'b0;
      first_accepted_q <= 1'b0;
    end else begin
      count_q <= count_next;
      ready_q <= accept_enable & (count_next != 2'd3) & place_open;
      port_position_q <= port_position_next;
      first_taken_q <= first_taken_next;
      allowed_seen_q <= first_allowed;
      first_accepted_q <= push_first & (port_position_q == 5'd0);
    end
  end

  assign first_accepted = first_accepted_q;

  // WORD INDEX
  // After drop_event the words up to the next first word are dropped quietly, so they are not framing errors.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first_q <= 1'b1;
      index_q <= 5'd0;
      drop_run_q <= 1'b0;
      framing_error_q <= 1'b0;
    end else begin
      framing_error_q <= head_discard & ~drop_run_q;
      if (drop_event) begin
        expect_first_q <= 1'b1;
        drop_run_q <= 1'b1;
      end else begin
        if (head_discard) begin
          drop_run_q <= 1'b1;
        end else if (head_valid) begin
          drop_run_q <= 1'b0;
        end
        if (head_pop) begin
          expect_first_q <= head_index == 5'd31;
          index_q <= head_index + 5'd1;
        end
      end
    end
  end

  assign framing_error = framing_error_q;

endmodule
