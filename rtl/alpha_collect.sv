// Alpha of every probe from its lane sum, written to the queue with the probe's pT, phi and flags.
module alpha_collect #(
  parameter int LANES = 16,
  parameter bit LP_GATES = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   lane_sum_valid,
  input  logic [LANES-1:0][43:0] lane_sum,
  input  logic                   coll_nb_valid,
  // The full buses arrive here, and the fields that the queue word does not need are left unconnected inside.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   coll_nb_contrib,
  input  logic [14:0]            coll_nb_logpt,
  input  logic [10:0]            coll_nb_eta,
  input  logic [10:0]            coll_nb_phi,
  input  logic                   coll_nb_event_last,
  input  logic [3:0]             coll_pr_cand,
  input  logic [55:0]            coll_pr_word,
  input  logic [3:0]             coll_pr_lane,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   coll_nb_first,
  input  logic                   coll_nb_last,
  input  logic [2:0]             coll_nb_region,
  input  logic [1:0]             coll_nb_half,
  input  logic [1:0]             coll_nb_slot,
  input  logic                   coll_pr_valid,
  output logic                   q_wen,
  output logic [5:0]             q_waddr,
  output logic [63:0]            q_wdata,
  output logic [63:0]            q_wmask,
  output logic                   al_valid,
  output logic [2:0]             al_region,
  output logic [3:0]             al_cand,
  output logic [15:0]            al_alpha,
  output logic                   al_charged,
  output logic                   al_pileup,
  output logic                   al_occupied,
  output logic [1:0]             al_slot,
  output logic                   al_set_done,
  output logic [2:0]             al_set_region,
  output logic [1:0]             al_set_half,
  output logic [1:0]             al_set_slot
);

  // Below 16 lanes a pass holds the eight charged or the eight neutral probes of its region.
  localparam int PROBES = (LANES < 16) ? 8 : 16;
  localparam int INDEX_BITS = (LANES < 16) ? 3 : 4;

  // CORRECTION TABLE

  function automatic logic [6:0] log_correction(input logic [5:0] index);
    case (index)
      6'd0: log_correction = 7'd3;
      6'd1: log_correction = 7'd10;
      6'd2: log_correction = 7'd17;
      6'd3: log_correction = 7'd23;
      6'd4: log_correction = 7'd28;
      6'd5: log_correction = 7'd34;
      6'd6: log_correction = 7'd39;
      6'd7: log_correction = 7'd44;
      6'd8: log_correction = 7'd48;
      6'd9: log_correction = 7'd52;
      6'd10: log_correction = 7'd56;
      6'd11: log_correction = 7'd60;
      6'd12: log_correction = 7'd64;
      6'd13: log_correction = 7'd67;
      6'd14: log_correction = 7'd70;
      6'd15: log_correction = 7'd72;
      6'd16: log_correction = 7'd75;
      6'd17: log_correction = 7'd77;
      6'd18: log_correction = 7'd79;
      6'd19: log_correction = 7'd81;
      6'd20: log_correction = 7'd83;
      6'd21: log_correction = 7'd84;
      6'd22: log_correction = 7'd85;
      6'd23: log_correction = 7'd86;
      6'd24: log_correction = 7'd87;
      6'd25: log_correction = 7'd87;
      6'd26: log_correction = 7'd88;
      6'd27: log_correction = 7'd88;
      6'd28: log_correction = 7'd88;
      6'd29: log_correction = 7'd88;
      6'd30: log_correction = 7'd88;
      6'd31: log_correction = 7'd87;
      6'd32: log_correction = 7'd87;
      6'd33: log_correction = 7'd86;
      6'd34: log_correction = 7'd85;
      6'd35: log_correction = 7'd84;
      6'd36: log_correction = 7'd83;
      6'd37: log_correction = 7'd81;
      6'd38: log_correction = 7'd80;
      6'd39: log_correction = 7'd78;
      6'd40: log_correction = 7'd76;
      6'd41: log_correction = 7'd74;
      6'd42: log_correction = 7'd72;
      6'd43: log_correction = 7'd70;
      6'd44: log_correction = 7'd68;
      6'd45: log_correction = 7'd65;
      6'd46: log_correction = 7'd63;
      6'd47: log_correction = 7'd60;
      6'd48: log_correction = 7'd57;
      6'd49: log_correction = 7'd54;
      6'd50: log_correction = 7'd51;
      6'd51: log_correction = 7'd48;
      6'd52: log_correction = 7'd45;
      6'd53: log_correction = 7'd42;
      6'd54: log_correction = 7'd38;
      6'd55: log_correction = 7'd34;
      6'd56: log_correction = 7'd31;
      6'd57: log_correction = 7'd27;
      6'd58: log_correction = 7'd23;
      6'd59: log_correction = 7'd19;
      6'd60: log_correction = 7'd15;
      6'd61: log_correction = 7'd11;
      6'd62: log_correction = 7'd7;
      default: log_correction = 7'd2;
    endcase
  endfunction

  // PROBE TABLE

  // Two buffers alternate from pass to pass. The probes of the pass after next start to arrive five cycles before the
  // sums that free their entries (the lanes return a sum six cycles after the last neighbour), so every probe word
  // waits PROBE_DELAY cycles before it is stored.
  localparam int PROBE_DELAY = 5;


  logic load_buffer_q;
  logic pass_buffer_q;
  logic write_buffer;
  logic pass_start;
  logic pass_end;

  assign pass_start = coll_nb_valid & coll_nb_first;
  assign pass_end = coll_nb_valid & coll_nb_last;
  assign write_buffer = pass_start ? ~load_buffer_q : load_buffer_q;

  logic [PROBE_DELAY-1:0]                 delay_valid_q;
  logic [PROBE_DELAY-1:0]                 delay_buffer_q;
  logic [PROBE_DELAY-1:0][INDEX_BITS-1:0] delay_index_q;
  logic [PROBE_DELAY-1:0][29:0]           delay_word_q;    // occupied, pileup, charged, phi, pT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid_q <= '0;
    end else begin
      delay_valid_q <= {delay_valid_q[PROBE_DELAY-2:0], coll_pr_valid};
    end
  end

  // The buffer and index stay on the free clock, since they select the probe-table entry gates.
  if (LP_GATES) begin : g_delay_gated
    always_ff @(posedge clk) begin
      delay_buffer_q <= {delay_buffer_q[PROBE_DELAY-2:0], write_buffer};
      delay_index_q <= {delay_index_q[PROBE_DELAY-2:0], coll_pr_lane[INDEX_BITS-1:0]};
    end

    always_ff @(posedge g_gates.delay_clk) begin
      delay_word_q <= {delay_word_q[PROBE_DELAY-2:0], coll_pr_word[40:27], coll_pr_word[15:0]};
    end
  end else begin : g_delay
    always_ff @(posedge clk) begin
      delay_buffer_q <= {delay_buffer_q[PROBE_DELAY-2:0], write_buffer};
      delay_index_q <= {delay_index_q[PROBE_DELAY-2:0], coll_pr_lane[INDEX_BITS-1:0]};
      delay_word_q <= {delay_word_q[PROBE_DELAY-2:0], coll_pr_word[40:27], coll_pr_word[15:0]};
    end
  end

  logic [2*PROBES-1:0][29:0] probe_table_q;    // buffer 0 below buffer 1

  if (!LP_GATES) begin : g_table
    always_ff @(posedge clk) begin
      if (delay_valid_q[PROBE_DELAY-1]) begin
        probe_table_q[{delay_buffer_q[PROBE_DELAY-1], delay_index_q[PROBE_DELAY-1]}] <= delay_word_q[PROBE_DELAY-1];
      end
    end
  end

  // Each entry has its own gate, opened only in the cycle that writes it, so the entries need no hold multiplexers.
  for (genvar e = 0; e < 2 * PROBES; e++) begin : g_entry
    if (LP_GATES) begin : g_gated
      logic        entry_write;
      logic        entry_clk;
      logic [29:0] entry_q;

      assign entry_write = delay_valid_q[PROBE_DELAY-1] &
                           ({delay_buffer_q[PROBE_DELAY-1], delay_index_q[PROBE_DELAY-1]} == e);

      clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (entry_write),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= delay_word_q[PROBE_DELAY-1];
      end

      assign probe_table_q[e] = entry_q;
    end
  end

  // PASS RECORD

  logic       set_buffer_q;
  logic [2:0] set_region_q;
  logic [1:0] set_half_q;
  logic [1:0] set_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_buffer_q <= 1'b0;
      pass_buffer_q <= 1'b0;
    end else if (pass_start) begin
      load_buffer_q <= ~load_buffer_q;
      pass_buffer_q <= load_buffer_q;
    end
  end

  // The record of a pass is read until its last sum is serialized, which is before the next pass ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_buffer_q <= 1'b0;
      set_region_q <= 3'd0;
      set_half_q <= 2'd0;
      set_slot_q <= 2'd0;
    end else if (pass_end) begin
      set_buffer_q <= pass_buffer_q;
      set_region_q <= coll_nb_region;
      set_half_q <= coll_nb_half;
      set_slot_q <= coll_nb_slot;
    end
  end

  // SERIALIZE

  logic                  serial_active_q;
  logic [INDEX_BITS-1:0] serial_index_q;
  logic                  step_valid;
  logic [INDEX_BITS-1:0] step_index;
  logic                  step_last;

  assign step_valid = lane_sum_valid | serial_active_q;
  assign step_index = serial_active_q ? serial_index_q : '0;
  assign step_last = step_index == INDEX_BITS'(PROBES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serial_active_q <= 1'b0;
      serial_index_q <= '0;
    end else if (step_valid) begin
      serial_active_q <= ~step_last;
      serial_index_q <= step_index + INDEX_BITS'(1);
    end
  end

  logic        pick_valid_q;
  logic        pick_last_q;
  logic [43:0] pick_sum_q;
  logic [29:0] pick_probe_q;
  logic [3:0]  pick_cand_q;
  logic [2:0]  pick_region_q;
  logic [1:0]  pick_half_q;
  logic [1:0]  pick_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_last_q <= 1'b0;
    end else begin
      pick_valid_q <= step_valid;
      pick_last_q <= step_valid & step_last;
    end
  end

  if (LP_GATES) begin : g_pick_gated
    always_ff @(posedge g_gates.serial_clk) begin
      pick_sum_q <= lane_sum[step_index];
      pick_probe_q <= probe_table_q[{set_buffer_q, step_index}];
      pick_cand_q <= (set_half_q == 2'd2) ? {1'b1, 3'(step_index)} : 4'(step_index);
      pick_region_q <= set_region_q;
      pick_half_q <= set_half_q;
      pick_slot_q <= set_slot_q;
    end
  end else begin : g_pick
    always_ff @(posedge clk) begin
      pick_sum_q <= lane_sum[step_index];
      pick_probe_q <= probe_table_q[{set_buffer_q, step_index}];
      pick_cand_q <= (set_half_q == 2'd2) ? {1'b1, 3'(step_index)} : 4'(step_index);
      pick_region_q <= set_region_q;
      pick_half_q <= set_half_q;
      pick_slot_q <= set_slot_q;
    end
  end

  // LEADING ONE

  logic [5:0]  sum_lead_one;
  logic [9:0]  sum_fraction;
  logic        sum_empty;

  always_comb begin
    sum_lead_one = 6'd0;
    for (int i = 1; i < 44; i++) begin
      if (pick_sum_q[i]) begin
        sum_lead_one = 6'(i);
      end
    end
  end

  assign sum_fraction = 10'((pick_sum_q << (6'd43 - sum_lead_one)) >> 33);
  assign sum_empty = (pick_sum_q == 44'd0) | ~pick_probe_q[29];

  logic        log_valid_q;
  logic        log_last_q;
  logic        log_empty_q;
  logic [5:0]  log_lead_one_q;
  logic [9:0]  log_fraction_q;
  logic [29:0] log_probe_q;
  logic [3:0]  log_cand_q;
  logic [2:0]  log_region_q;
  logic [1:0]  log_half_q;
  logic [1:0]  log_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid_q <= 1'b0;
      log_last_q <= 1'b0;
    end else begin
      log_valid_q <= pick_valid_q;
      log_last_q <= pick_last_q;
    end
  end

  if (LP_GATES) begin : g_log_gated
    always_ff @(posedge g_gates.serial_clk) begin
      log_empty_q <= sum_empty;
      log_lead_one_q <= sum_lead_one;
      log_fraction_q <= sum_fraction;
      log_probe_q <= pick_probe_q;
      log_cand_q <= pick_cand_q;
      log_region_q <= pick_region_q;
      log_half_q <= pick_half_q;
      log_slot_q <= pick_slot_q;
    end
  end else begin : g_log
    always_ff @(posedge clk) begin
      log_empty_q <= sum_empty;
      log_lead_one_q <= sum_lead_one;
      log_fraction_q <= sum_fraction;
      log_probe_q <= pick_probe_q;
      log_cand_q <= pick_cand_q;
      log_region_q <= pick_region_q;
      log_half_q <= pick_half_q;
      log_slot_q <= pick_slot_q;
    end
  end

  // SERIAL AND DELAY GATES
  // Neither gate is forced open in reset, because the registers behind them have no reset value. The register blocks
  // on these clocks are written twice, gated and as in release 1.0, with the gated clocks declared inside g_gates,
  // because a clock alias or an extra clock net in the default branch changed 1.0's synthesized netlist.
  if (LP_GATES) begin : g_gates
    logic delay_clk;
    logic serial_clk;

    clock_gate u_delay_gate (
      .clk     (clk),
      .enable  (coll_pr_valid | (|delay_valid_q[PROBE_DELAY-2:0])),
      .scan_en (scan_en),
      .gclk    (delay_clk)
    );

    clock_gate u_serial_gate (
      .clk     (clk),
      .enable  (step_valid | pick_valid_q | log_valid_q),
      .scan_en (scan_en),
      .gclk    (serial_clk)
    );
  end

  // QUEUE WRITE

  logic [15:0] alpha;

  // An unoccupied probe is given alpha 0 like an empty sum.
  assign alpha = log_empty_q ? 16'd0 : {log_lead_one_q, log_fraction_q} + 16'(log_correction(log_fraction_q[9:4]));

  logic        write_valid_q;
  logic        write_last_q;
  logic [5:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic [2:0]  write_region_q;
  logic [3:0]  write_cand_q;
  logic [15:0] write_alpha_q;
  logic [2:0]  write_flags_q;    // occupied, pileup, charged
  logic [1:0]  write_half_q;
  logic [1:0]  write_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_last_q <= 1'b0;
    end else begin
      write_valid_q <= log_valid_q;
      write_last_q <= log_last_q;
    end
  end

  // The queue's address and data registers drive only the queue pins and stay on the free clock, with write_alpha_q.
  if (LP_GATES) begin : g_write_gated
    always_ff @(posedge clk) begin
      write_addr_q <= {log_region_q[1:0], log_cand_q};
      write_data_q <= {18'd0, log_probe_q[29:27], alpha, log_probe_q[26:0]};
      write_alpha_q <= alpha;
    end

    always_ff @(posedge g_gates.serial_clk) begin
      write_region_q <= log_region_q;
      write_cand_q <= log_cand_q;
      write_flags_q <= log_probe_q[29:27];
      write_half_q <= log_half_q;
      write_slot_q <= log_slot_q;
    end
  end else begin : g_write
    always_ff @(posedge clk) begin
      write_addr_q <= {log_region_q[1:0], log_cand_q};
      write_data_q <= {18'd0, log_probe_q[29:27], alpha, log_probe_q[26:0]};
      write_region_q <= log_region_q;
      write_cand_q <= log_cand_q;
      write_alpha_q <= alpha;
      write_flags_q <= log_probe_q[29:27];
      write_half_q <= log_half_q;
      write_slot_q <= log_slot_q;
    end
  end

  assign q_wen = write_valid_q;
  assign q_waddr = write_addr_q;
  assign q_wdata = write_data_q;
  assign q_wmask = {64{1'b1}};

  assign al_valid = write_valid_q;
  assign al_region = write_region_q;
  assign al_cand = write_cand_q;
  assign al_alpha = write_alpha_q;
  assign al_occupied = write_flags_q[2];
  assign al_pileup = write_flags_q[1];
  assign al_charged = write_flags_q[0];
  assign al_slot = write_slot_q;

  // SET MARKER

  logic       set_done_q;
  logic [2:0] set_done_region_q;
  logic [1:0] set_done_half_q;
  logic [1:0] set_done_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_done_q <= 1'b0;
    end else begin
      set_done_q <= write_valid_q & write_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_done_region_q <= 3'd0;
      set_done_half_q <= 2'd0;
      set_done_slot_q <= 2'd0;
    end else if (write_valid_q && write_last_q) begin
      set_done_region_q <= write_region_q;
      set_done_half_q <= write_half_q;
      set_done_slot_q <= write_slot_q;
    end
  end

  assign al_set_done = set_done_q;
  assign al_set_region = set_done_region_q;
  assign al_set_half = set_done_half_q;
  assign al_set_slot = set_done_slot_q;

endmodule
