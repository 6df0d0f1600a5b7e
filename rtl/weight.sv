// Queue read sequence, chi-square weight and weighted pT for the CORDIC.
module weight #(
  parameter bit LP_GATES = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        al_set_done,
  input  logic [2:0]  al_set_region,
  input  logic [1:0]  al_set_half,
  input  logic [1:0]  al_set_slot,
  input  logic        st_valid,
  input  logic [2:0]  st_region,
  input  logic [15:0] st_median,
  input  logic [15:0] st_rms,
  input  logic [63:0] q_rdata,
  output logic        q_ren,
  output logic [5:0]  q_raddr,
  output logic        rot_valid,
  output logic [15:0] rot_wpt,
  output logic [10:0] rot_phi,
  output logic [1:0]  rot_slot,
  output logic        rot_last
);

  localparam int DEPTH = 9;
  localparam int REMAINDER_WIDTH = 36;
  localparam int TRIAL_WIDTH = 41;  // above 3 * rms^2 << 6 plus a sign

  localparam logic [1:0] KIND_ZERO = 2'd0;
  localparam logic [1:0] KIND_FULL = 2'd1;
  localparam logic [1:0] KIND_TABLE = 2'd2;


  // REGION FLAGS
  // One entry per queue region (region mod 4): charged half written, neutral
  // half written, statistics ready, and the event slot.
  logic [3:0]      charged_ready_q;
  logic [3:0]      neutral_ready_q;
  logic [3:0]      stats_ready_q;
  logic [3:0][1:0] entry_slot_q;

  logic [2:0] seq_region_q;
  logic [3:0] seq_cand_q;
  logic       issue;
  logic       region_end;

  assign region_end = issue & (seq_cand_q == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charged_ready_q <= '0;
      neutral_ready_q <= '0;
      stats_ready_q <= '0;
    end else begin
      if (region_end) begin
        charged_ready_q[seq_region_q[1:0]] <= 1'b0;
        neutral_ready_q[seq_region_q[1:0]] <= 1'b0;
        stats_ready_q[seq_region_q[1:0]] <= 1'b0;
      end
      if (al_set_done) begin
        if (al_set_half != 2'd2) begin
          charged_ready_q[al_set_region[1:0]] <= 1'b1;
        end
        if (al_set_half != 2'd1) begin
          neutral_ready_q[al_set_region[1:0]] <= 1'b1;
        end
      end
      if (st_valid) begin
        stats_ready_q[st_region[1:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (al_set_done) begin
      entry_slot_q[al_set_region[1:0]] <= al_set_slot;
    end
  end

  // REGION STATISTICS
  // Two entries, by region parity, are enough. The statistics of region r+2
  // come from a pass that starts only after the neutral probes of region r
  // are written, so they arrive some 40 cycles after its last queue read.
  // The divisor rms^2 and 3*rms^2 follow one and two cycles after the median,
  // still ahead of the dividend stage of the region's first entry.
  logic [1:0][15:0] median_q;
  logic [1:0][31:0] divisor_q;
  logic [1:0][33:0] divisor3_q;

  logic        load_square_q;
  logic        load_triple_q;
  logic        load_parity_q;
  logic        load_triple_parity_q;
  logic [15:0] rms_high_square_q;
  logic [15:0] rms_cross_q;
  logic [15:0] rms_low_square_q;
  logic [31:0] rms_square;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_square_q <= 1'b0;
      load_triple_q <= 1'b0;
    end else begin
      load_square_q <= st_valid;
      load_triple_q <= load_square_q;
    end
  end

  if (LP_GATES) begin : g_stats_gated
    always_ff @(posedge g_gates.stats_clk) begin
      if (st_valid) begin
        median_q[st_region[0]] <= st_median;
        rms_high_square_q <= st_rms[15:8] * st_rms[15:8];
        rms_cross_q <= st_rms[15:8] * st_rms[7:0];
        rms_low_square_q <= st_rms[7:0] * st_rms[7:0];
        load_parity_q <= st_region[0];
      end
      if (load_square_q) begin
        divisor_q[load_parity_q] <= rms_square;
        load_triple_parity_q <= load_parity_q;
      end
      if (load_triple_q) begin
        divisor3_q[load_triple_parity_q] <= 34'(divisor_q[load_triple_parity_q]) +
                                            {1'b0, divisor_q[load_triple_parity_q], 1'b0};
      end
    end
  end else begin : g_stats
    always_ff @(posedge clk) begin
      if (st_valid) begin
        median_q[st_region[0]] <= st_median;
        rms_high_square_q <= st_rms[15:8] * st_rms[15:8];
        rms_cross_q <= st_rms[15:8] * st_rms[7:0];
        rms_low_square_q <= st_rms[7:0] * st_rms[7:0];
        load_parity_q <= st_region[0];
      end
      if (load_square_q) begin
        divisor_q[load_parity_q] <= rms_square;
        load_triple_parity_q <= load_parity_q;
      end
      if (load_triple_q) begin
        divisor3_q[load_triple_parity_q] <= 34'(divisor_q[load_triple_parity_q]) +
                                            {1'b0, divisor_q[load_triple_parity_q], 1'b0};
      end
    end
  end

  assign rms_square = {rms_high_square_q, 16'd0} + {7'd0, rms_cross_q, 9'd0} + {16'd0, rms_low_square_q};

  // READ SEQUENCE
  // Region by region from 0 to 7: candidates 0 to 7 once written, then 8 to
  // 15 once written and the region's statistics are ready. The charged slots
  // need no statistics because ingest leaves no neutral candidate in them.
  logic       read_valid_q;
  logic [2:0] read_region_q;
  logic [3:0] read_cand_q;
  logic [1:0] entry;

  assign entry = seq_region_q[1:0];

  always_comb begin
    if (seq_cand_q[3]) begin
      issue = neutral_ready_q[entry] & stats_ready_q[entry];
    end else begin
      issue = charged_ready_q[entry];
    end
  end

  assign q_ren = issue;
  assign q_raddr = {entry, seq_cand_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_region_q <= '0;
      seq_cand_q <= '0;
    end else if (issue) begin
      seq_cand_q <= seq_cand_q + 4'd1;
      if (region_end) begin
        seq_region_q <= seq_region_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_region_q <= seq_region_q;
    read_cand_q <= seq_cand_q;
  end

  // VALID CHAIN
  // Entry k is set while stage k holds an entry. Stage 9 feeds the CORDIC.
  logic [DEPTH:1] stage_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[DEPTH-1:1], read_valid_q};
    end
  end

  // CLOCK GATES
  // Both gates stay closed in reset, since no register behind them has a reset value. Each register block below is
  // written twice, gated and as in release 1.0, with the gated clocks declared inside g_gates, because a clock alias
  // or an extra clock net in the default branch changed 1.0's synthesized netlist.
  if (LP_GATES) begin : g_gates
    logic stats_clk;
    logic pipe_clk;

    clock_gate u_stats_gate (
      .clk     (clk),
      .enable  (st_valid | load_square_q | load_triple_q),
      .scan_en (scan_en),
      .gclk    (stats_clk)
    );

    // Every data stage loads while an entry is anywhere from the read register to stage 8.
    clock_gate u_pipe_gate (
      .clk     (clk),
      .enable  (read_valid_q | (|stage_valid_q[DEPTH-1:1])),
      .scan_en (scan_en),
      .gclk    (pipe_clk)
    );
  end

  // Each field travels only as far as the last stage that reads it. parity
  // is region bit 0 and selects the statistics entry.
  logic [6:1][1:0]      kind_q;
  logic [7:1][15:0]     pt_q;
  logic [2:1]           parity_q;
  logic [DEPTH:1][10:0] phi_q;
  logic [DEPTH:1][1:0]  slot_q;
  logic [DEPTH:1]       last_q;

  // DECODE
  // The queue word arrives late in this cycle, so only the classification
  // and alpha - median are formed here.
  logic [15:0] entry_pt;
  logic [10:0] entry_phi;
  logic [15:0] entry_alpha;
  logic        entry_charged;
  logic        entry_pileup;
  logic        entry_occupied;
  logic [15:0] entry_median;
  logic        above_median;
  logic [1:0]  entry_kind;
  logic [15:0] deviation_q;

  assign entry_pt = q_rdata[15:0];
  assign entry_phi = q_rdata[26:16];
  assign entry_alpha = q_rdata[42:27];
  assign entry_charged = q_rdata[43];
  assign entry_pileup = q_rdata[44];
  assign entry_occupied = q_rdata[45];
  assign entry_median = median_q[read_region_q[0]];
  assign above_median = entry_alpha > entry_median;

  always_comb begin
    if (!entry_occupied) begin
      entry_kind = KIND_ZERO;
    end else if (entry_charged) begin
      entry_kind = entry_pileup ? KIND_ZERO : KIND_FULL;
    end else if (above_median) begin
      entry_kind = KIND_TABLE;
    end else begin
      entry_kind = KIND_ZERO;
    end
  end

  if (LP_GATES) begin : g_deviation_gated
    always_ff @(posedge g_gates.pipe_clk) begin
      deviation_q <= entry_alpha - entry_median;
      kind_q <= {kind_q[5:1], entry_kind};
      pt_q <= {pt_q[6:1], entry_pt};
      parity_q <= {parity_q[1], read_region_q[0]};
      phi_q <= {phi_q[DEPTH-1:1], entry_phi};
      slot_q <= {slot_q[DEPTH-1:1], entry_slot_q[read_region_q[1:0]]};
      last_q <= {last_q[DEPTH-1:1], (read_region_q == 3'd7) && (read_cand_q == 4'd15)};
    end
  end else begin : g_deviation
    always_ff @(posedge clk) begin
      deviation_q <= entry_alpha - entry_median;
      kind_q <= {kind_q[5:1], entry_kind};
      pt_q <= {pt_q[6:1], entry_pt};
      parity_q <= {parity_q[1], read_region_q[0]};
      phi_q <= {phi_q[DEPTH-1:1], entry_phi};
      slot_q <= {slot_q[DEPTH-1:1], entry_slot_q[read_region_q[1:0]]};
      last_q <= {last_q[DEPTH-1:1], (read_region_q == 3'd7) && (read_cand_q == 4'd15)};
    end
  end

  // SQUARE
  // dev^2 from three 8-bit products.
  logic [15:0] high_square_q;
  logic [15:0] cross_q;
  logic [15:0] low_square_q;

  if (LP_GATES) begin : g_high_square_gated
    always_ff @(posedge g_gates.pipe_clk) begin
      high_square_q <= deviation_q[15:8] * deviation_q[15:8];
      cross_q <= deviation_q[15:8] * deviation_q[7:0];
      low_square_q <= deviation_q[7:0] * deviation_q[7:0];
    end
  end else begin : g_high_square
    always_ff @(posedge clk) begin
      high_square_q <= deviation_q[15:8] * deviation_q[15:8];
      cross_q <= deviation_q[15:8] * deviation_q[7:0];
      low_square_q <= deviation_q[7:0] * deviation_q[7:0];
    end
  end

  // DIVIDEND
  // The divisor of the entry's region is picked here and travels with it
  // through the division, so the trial subtractions start from registers.
  logic [REMAINDER_WIDTH-1:0] dividend_q;
  logic [31:0]                divisor_stage_q [6:3];
  logic [33:0]                divisor3_stage_q [6:3];

  if (LP_GATES) begin : g_dividend_gated
    always_ff @(posedge g_gates.pipe_clk) begin
      dividend_q <= {high_square_q, 20'd0} + {7'd0, cross_q, 13'd0} + {16'd0, low_square_q, 4'd0};
      divisor_stage_q[3] <= divisor_q[parity_q[2]];
      divisor3_stage_q[3] <= divisor3_q[parity_q[2]];
      for (int k = 4; k <= 6; k++) begin
        divisor_stage_q[k] <= divisor_stage_q[k-1];
        divisor3_stage_q[k] <= divisor3_stage_q[k-1];
      end
    end
  end else begin : g_dividend
    always_ff @(posedge clk) begin
      dividend_q <= {high_square_q, 20'd0} + {7'd0, cross_q, 13'd0} + {16'd0, low_square_q, 4'd0};
      divisor_stage_q[3] <= divisor_q[parity_q[2]];
      divisor3_stage_q[3] <= divisor3_q[parity_q[2]];
      for (int k = 4; k <= 6; k++) begin
        divisor_stage_q[k] <= divisor_stage_q[k-1];
        divisor3_stage_q[k] <= divisor3_stage_q[k-1];
      end
    end
  end

  // DIVISION
  // Restoring division by rms^2, two quotient bits a stage from three
  // parallel trial subtractions of 1, 2 and 3 times the shifted divisor. A
  // quotient above 255 sets every digit to 3, so the index saturates at 255
  // without a separate test.
  logic [REMAINDER_WIDTH-1:0] remainder_q [6:4];
  logic [5:0]                 quotient_q [6:4];
  logic [1:0]                 digit [7:4];

  for (genvar k = 4; k <= 7; k++) begin : g_step
    localparam int SHIFT = 2 * (7 - k);

    logic [REMAINDER_WIDTH-1:0] remainder_in;
    logic [TRIAL_WIDTH-1:0]     trial_once;
    logic [TRIAL_WIDTH-1:0]     trial_twice;
    logic [TRIAL_WIDTH-1:0]     trial_thrice;
    logic [31:0]                divisor;
    logic [33:0]                divisor3;

    if (k == 4) begin : g_first
      assign remainder_in = dividend_q;
    end else begin : g_next
      assign remainder_in = remainder_q[k-1];
    end

    assign divisor = divisor_stage_q[k-1];
    assign divisor3 = divisor3_stage_q[k-1];
    assign trial_once = TRIAL_WIDTH'(remainder_in) - (TRIAL_WIDTH'(divisor) << SHIFT);
    assign trial_twice = TRIAL_WIDTH'(remainder_in) - (TRIAL_WIDTH'(divisor) << (SHIFT + 1));
    assign trial_thrice = TRIAL_WIDTH'(remainder_in) - (TRIAL_WIDTH'(divisor3) << SHIFT);

    always_comb begin
      if (!trial_thrice[TRIAL_WIDTH-1]) begin
        digit[k] = 2'd3;
      end else if (!trial_twice[TRIAL_WIDTH-1]) begin
        digit[k] = 2'd2;
      end else if (!trial_once[TRIAL_WIDTH-1]) begin
        digit[k] = 2'd1;
      end else begin
        digit[k] = 2'd0;
      end
    end

    if (k < 7) begin : g_register
      if (LP_GATES) begin : g_remainder_gated
        always_ff @(posedge g_gates.pipe_clk) begin
          case (digit[k])
            2'd3:    remainder_q[k] <= trial_thrice[REMAINDER_WIDTH-1:0];
            2'd2:    remainder_q[k] <= trial_twice[REMAINDER_WIDTH-1:0];
            2'd1:    remainder_q[k] <= trial_once[REMAINDER_WIDTH-1:0];
            default: remainder_q[k] <= remainder_in;
          endcase
        end
      end else begin : g_remainder
        always_ff @(posedge clk) begin
          case (digit[k])
            2'd3:    remainder_q[k] <= trial_thrice[REMAINDER_WIDTH-1:0];
            2'd2:    remainder_q[k] <= trial_twice[REMAINDER_WIDTH-1:0];
            2'd1:    remainder_q[k] <= trial_once[REMAINDER_WIDTH-1:0];
            default: remainder_q[k] <= remainder_in;
          endcase
        end
      end
    end
  end

  if (LP_GATES) begin : g_quotient_gated
    always_ff @(posedge g_gates.pipe_clk) begin
      quotient_q[4] <= {4'd0, digit[4]};
      quotient_q[5] <= {2'd0, quotient_q[4][1:0], digit[5]};
      quotient_q[6] <= {quotient_q[5][3:0], digit[6]};
    end
  end else begin : g_quotient
    always_ff @(posedge clk) begin
      quotient_q[4] <= {4'd0, digit[4]};
      quotient_q[5] <= {2'd0, quotient_q[4][1:0], digit[5]};
      quotient_q[6] <= {quotient_q[5][3:0], digit[6]};
    end
  end

  // WEIGHT TABLE
  // The four entries that the last quotient digit can pick are looked up in
  // parallel with the last trial subtraction.
  logic [3:0][8:0] table_weight;
  logic [8:0]      weight_next;
  logic [8:0]      weight_q;

  for (genvar k = 0; k < 4; k++) begin : g_table
    weight_table u_table (
      .index({quotient_q[6], 2'(k)}),
      .weight(table_weight[k])
    );
  end

  always_comb begin
    case (kind_q[6])
      KIND_FULL:  weight_next = 9'd256;
      KIND_TABLE: weight_next = table_weight[digit[7]];
      default:    weight_next = '0;
    endcase
  end

  if (LP_GATES) begin : g_weight_gated
    always_ff @(posedge g_gates.pipe_clk) begin
      weight_q <= weight_next;
    end
  end else begin : g_weight
    always_ff @(posedge clk) begin
      weight_q <= weight_next;
    end
  end

  // WEIGHTED PT
  // pt*w as two 8 x 9 products, then (pt*w + 128) >> 8.
  logic [16:0] high_product_q;
  logic [16:0] low_product_q;
  logic [24:0] weighted;
  logic [15:0] weighted_pt_q;

  if (LP_GATES) begin : g_high_product_gated
    always_ff @(posedge g_gates.pipe_clk) begin
      high_product_q <= pt_q[7][15:8] * weight_q;
      low_product_q <= pt_q[7][7:0] * weight_q;
    end
  end else begin : g_high_product
    always_ff @(posedge clk) begin
      high_product_q <= pt_q[7][15:8] * weight_q;
      low_product_q <= pt_q[7][7:0] * weight_q;
    end
  end

  assign weighted = {high_product_q, 8'd0} + 25'(low_product_q) + 25'd128;

  if (LP_GATES) begin : g_weighted_pt_gated
    always_ff @(posedge g_gates.pipe_clk) begin
      weighted_pt_q <= weighted[23:8];
    end
  end else begin : g_weighted_pt
    always_ff @(posedge clk) begin
      weighted_pt_q <= weighted[23:8];
    end
  end

  assign rot_valid = stage_valid_q[DEPTH];
  assign rot_wpt = weighted_pt_q;
  assign rot_phi = phi_q[DEPTH];
  assign rot_slot = slot_q[DEPTH];
  assign rot_last = last_q[DEPTH];

endmodule
