// Bank read sequence for the probe preload and every pass of an event, with the window and probe multiplexers.
module neighbor_gather #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             preload_go,
  input  logic             event_go,
  input  logic [1:0]       go_slot,
  input  logic [7:0][63:0] bank_rdata,
  output logic [7:0]       bank_ren,
  output logic [7:0][5:0]  bank_raddr,
  output logic             gather_busy,
  output logic             gather_done,
  output logic             nb_valid,
  output logic             nb_contrib,
  output logic [14:0]      nb_logpt,
  output logic [10:0]      nb_eta,
  output logic [10:0]      nb_phi,
  output logic             nb_first,
  output logic             nb_last,
  output logic [2:0]       nb_region,
  output logic [1:0]       nb_half,
  output logic [1:0]       nb_slot,
  output logic             nb_event_last,
  output logic             pr_valid,
  output logic [3:0]       pr_lane,
  output logic [3:0]       pr_cand,
  output logic [55:0]      pr_word
);

  // Below 16 lanes every region has a charged and a neutral sub-pass of eight probes.
  localparam bit SPLIT = LANES < 16;
  localparam int PASSES = SPLIT ? 16 : 8;
  localparam int PROBES = SPLIT ? 8 : 16;
  localparam int WINDOW = 24;

  // PASS ORDER

  // Sub-passes run C0 C1 N0 C2 N1 ... C7 N6 N7, so that the charged alphas of a region are done before its neutrals.
  function automatic logic [2:0] pass_region(input logic [3:0] pass);
    if (!SPLIT) begin
      pass_region = pass[2:0];
    end else if (pass == 4'd0) begin
      pass_region = 3'd0;
    end else if (pass == 4'd15) begin
      pass_region = 3'd7;
    end else if (pass[0]) begin
      pass_region = 3'((pass + 4'd1) >> 1);
    end else begin
      pass_region = 3'((pass >> 1) - 4'd1);
    end
  endfunction

  function automatic logic [1:0] pass_half(input logic [3:0] pass);
    if (!SPLIT) begin
      pass_half = 2'd0;
    end else if (pass == 4'd15) begin
      pass_half = 2'd2;
    end else if (pass == 4'd0 || pass[0]) begin
      pass_half = 2'd1;
    end else begin
      pass_half = 2'd2;
    end
  endfunction

  // SEQUENCER

  // The sequencer registers describe the reads on the bank ports in this cycle.
  logic       run_q;
  logic       preload_q;
  logic [4:0] cycle_q;
  logic [3:0] pass_q;
  logic [1:0] slot_q;
  logic [4:0] probe_count_q;    // probe reads issued before this cycle
  logic       probe_issue_q;
  logic       preload_wait_q;
  logic       event_wait_q;
  logic [1:0] preload_slot_q;
  logic [1:0] event_slot_q;

  logic       sequence_end;
  logic       sequence_more;
  logic       pass_more;
  logic       preload_request;
  logic       event_request;
  logic       start_preload;
  logic       start_event;
  logic [1:0] preload_slot;
  logic [1:0] event_slot;

  // A go that arrives while a sequence runs waits for its end, and a waiting preload runs before a waiting event.
  assign sequence_end = preload_q ? (cycle_q == 5'(PROBES - 1)) : (cycle_q == 5'(WINDOW - 1));
  assign sequence_more = run_q & ~sequence_end;
  assign pass_more = run_q & ~preload_q & sequence_end & (pass_q != 4'(PASSES - 1));
  assign preload_request = preload_go | preload_wait_q;
  assign event_request = event_go | event_wait_q;
  assign start_preload = ~sequence_more & ~pass_more & preload_request;
  assign start_event = ~sequence_more & ~pass_more & ~preload_request & event_request;
  assign preload_slot = preload_wait_q ? preload_slot_q : go_slot;
  assign event_slot = event_wait_q ? event_slot_q : go_slot;

  logic       run_next;
  logic       preload_next;
  logic [4:0] cycle_next;
  logic [3:0] pass_next;
  logic [1:0] slot_next;
  logic [4:0] count_next;

  always_comb begin
    run_next = sequence_more | pass_more | start_preload | start_event;
    preload_next = sequence_more ? preload_q : start_preload;
    cycle_next = sequence_more ? cycle_q + 5'd1 : 5'd0;
    count_next = sequence_more ? probe_count_q + 5'(probe_issue_q) : 5'd0;
    if (sequence_more) begin
      pass_next = pass_q;
      slot_next = slot_q;
    end else if (pass_more) begin
      pass_next = pass_q + 4'd1;
      slot_next = slot_q;
    end else if (start_preload) begin
      pass_next = 4'd0;
      slot_next = preload_slot;
    end else begin
      pass_next = 4'd0;
      slot_next = event_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      preload_q <= 1'b0;
      cycle_q <= 5'd0;
      pass_q <= 4'd0;
      slot_q <= 2'd0;
      probe_count_q <= 5'd0;
      preload_wait_q <= 1'b0;
      event_wait_q <= 1'b0;
      preload_slot_q <= 2'd0;
      event_slot_q <= 2'd0;
    end else begin
      run_q <= run_next;
      preload_q <= preload_next;
      cycle_q <= cycle_next;
      pass_q <= pass_next;
      slot_q <= slot_next;
      probe_count_q <= count_next;
      preload_wait_q <= preload_request & ~start_preload;
      event_wait_q <= event_request & ~start_event;
      if (preload_go && !preload_wait_q) begin
        preload_slot_q <= go_slot;
      end
      if (event_go && !event_wait_q) begin
        event_slot_q <= go_slot;
      end
    end
  end

  assign gather_busy = run_q | preload_wait_q | event_wait_q;

  // READ SCHEDULE

  // Window cycle i reads bank r-1+i/8 at candidate i mod 8. The next pass's probes take the first cycles in which the
  // window does not read their bank, so no bank is read twice in a cycle.
  logic [2:0] region_next;
  logic [1:0] half_next;
  logic [2:0] probe_region;
  logic [1:0] probe_half;
  logic       has_next_pass;
  logic [2:0] window_bank;
  logic       window_issue;
  logic [2:0] probe_bank;
  logic [3:0] probe_cand;
  logic       probe_issue;

  assign region_next = pass_region(pass_next);
  assign half_next = pass_half(pass_next);
  assign probe_region = pass_region(pass_next + 4'd1);
  assign probe_half = pass_half(pass_next + 4'd1);
  assign has_next_pass = pass_next != 4'(PASSES - 1);
  assign window_bank = region_next - 3'd1 + 3'(cycle_next[4:3]);
  assign window_issue = run_next & ~preload_next;
  assign probe_bank = preload_next ? 3'd0 : probe_region;
  assign probe_cand = {count_next[3] | (~preload_next & (probe_half == 2'd2)), count_next[2:0]};
  assign probe_issue = run_next & (preload_next | (has_next_pass & (count_next < 5'(PROBES)) &
                                                   (window_bank != probe_region)));

  logic [7:0]      bank_ren_q;
  logic [7:0][5:0] bank_raddr_q;
  logic [7:0]      window_select_q;
  logic [7:0]      probe_select_q;
  logic            read_first_q;
  logic            read_last_q;
  logic            read_event_last_q;
  logic [2:0]      read_region_q;
  logic [1:0]      read_half_q;
  logic [1:0]      read_slot_q;
  logic [3:0]      read_lane_q;
  logic [3:0]      read_cand_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ren_q <= 8'd0;
      window_select_q <= 8'd0;
      probe_select_q <= 8'd0;
      probe_issue_q <= 1'b0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_ren_q[b] <= (window_issue & (window_bank == 3'(b))) | (probe_issue & (probe_bank == 3'(b)));
        window_select_q[b] <= window_issue & (window_bank == 3'(b));
        probe_select_q[b] <= probe_issue & (probe_bank == 3'(b));
      end
      probe_issue_q <= probe_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (probe_issue && probe_bank == 3'(b)) begin
        bank_raddr_q[b] <= {slot_next, probe_cand};
      end else begin
        bank_raddr_q[b] <= {slot_next, 1'b0, cycle_next[2:0]};
      end
    end
    read_first_q <= cycle_next == 5'd0;
    read_last_q <= cycle_next == 5'(WINDOW - 1);
    read_event_last_q <= (cycle_next == 5'(WINDOW - 1)) & ~has_next_pass;
    read_region_q <= region_next;
    read_half_q <= half_next;
    read_slot_q <= slot_next;
    read_lane_q <= count_next[3:0];
    read_cand_q <= probe_cand;
  end

  assign bank_ren = bank_ren_q;
  assign bank_raddr = bank_raddr_q;

  // DONE

  logic done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= (|window_select_q) & read_event_last_q;
    end
  end

  assign gather_done = done_q;

  // READ DATA

  // The bank data of a read arrive in the cycle after its enable, so the read's tags wait one cycle here.
  logic [7:0] data_window_select_q;
  logic [7:0] data_probe_select_q;
  logic       data_first_q;
  logic       data_last_q;
  logic       data_event_last_q;
  logic [2:0] data_region_q;
  logic [1:0] data_half_q;
  logic [1:0] data_slot_q;
  logic [3:0] data_lane_q;
  logic [3:0] data_cand_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_window_select_q <= 8'd0;
      data_probe_select_q <= 8'd0;
    end else begin
      data_window_select_q <= window_select_q;
      data_probe_select_q <= probe_select_q;
    end
  end

  always_ff @(posedge clk) begin
    data_first_q <= read_first_q;
    data_last_q <= read_last_q;
    data_event_last_q <= read_event_last_q;
    data_region_q <= read_region_q;
    data_half_q <= read_half_q;
    data_slot_q <= read_slot_q;
    data_lane_q <= read_lane_q;
    data_cand_q <= read_cand_q;
  end

  logic [63:0] window_word;
  logic [63:0] probe_word;
  logic        window_valid;
  logic        probe_valid;

  always_comb begin
    window_word = 64'd0;
    probe_word = 64'd0;
    for (int b = 0; b < 8; b++) begin
      window_word = window_word | (bank_rdata[b] & {64{data_window_select_q[b]}});
      probe_word = probe_word | (bank_rdata[b] & {64{data_probe_select_q[b]}});
    end
  end

  assign window_valid = |data_window_select_q;
  assign probe_valid = |data_probe_select_q;

  // BUSES

  logic        nb_valid_q;
  logic        nb_contrib_q;
  logic [14:0] nb_logpt_q;
  logic [10:0] nb_eta_q;
  logic [10:0] nb_phi_q;
  logic        nb_first_q;
  logic        nb_last_q;
  logic [2:0]  nb_region_q;
  logic [1:0]  nb_half_q;
  logic [1:0]  nb_slot_q;
  logic        nb_event_last_q;
  logic        pr_valid_q;
  logic [3:0]  pr_lane_q;
  logic [3:0]  pr_cand_q;
  logic [55:0] pr_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nb_valid_q <= 1'b0;
      pr_valid_q <= 1'b0;
    end else begin
      nb_valid_q <= window_valid;
      pr_valid_q <= probe_valid;
    end
  end

  // A neighbour is an occupied leading-vertex charged candidate with nonzero pT.
  always_ff @(posedge clk) begin
    nb_contrib_q <= window_word[40] & window_word[38] & ~window_word[39] & (|window_word[15:0]);
    nb_logpt_q <= window_word[55:41];
    nb_eta_q <= window_word[26:16];
    nb_phi_q <= window_word[37:27];
    nb_first_q <= data_first_q;
    nb_last_q <= data_last_q;
    nb_region_q <= data_region_q;
    nb_half_q <= data_half_q;
    nb_slot_q <= data_slot_q;
    nb_event_last_q <= data_event_last_q;
    pr_lane_q <= data_lane_q;
    pr_cand_q <= data_cand_q;
    pr_word_q <= probe_word[55:0];
  end

  assign nb_valid = nb_valid_q;
  assign nb_contrib = nb_contrib_q;
  assign nb_logpt = nb_logpt_q;
  assign nb_eta = nb_eta_q;
  assign nb_phi = nb_phi_q;
  assign nb_first = nb_first_q;
  assign nb_last = nb_last_q;
  assign nb_region = nb_region_q;
  assign nb_half = nb_half_q;
  assign nb_slot = nb_slot_q;
  assign nb_event_last = nb_event_last_q;
  assign pr_valid = pr_valid_q;
  assign pr_lane = pr_lane_q;
  assign pr_cand = pr_cand_q;
  assign pr_word = pr_word_q;

endmodule
