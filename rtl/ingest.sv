// Start gate, event-number alignment and bank writes with log2 pT for the four links.
module ingest #(
  parameter bit LP_GATES = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       head_valid,
  input  logic [3:0][49:0] head_word,
  input  logic [3:0][4:0]  head_index,
  input  logic             slot_free,
  input  logic [1:0]       slot_next,
  output logic [3:0]       head_pop,
  output logic [3:0]       drop_event,
  output logic             event_start,
  output logic [1:0]       event_start_slot,
  output logic [7:0]       event_start_number,
  output logic             region0_written,
  output logic             event_done,
  output logic             event_cut,
  output logic [3:0]       cut_error,
  output logic [3:0]       gate_drop,
  output logic [7:0]       bank_wen,
  output logic [7:0][5:0]  bank_waddr,
  output logic [7:0][63:0] bank_wdata
);

  logic [3:0]      active_q;       // link is writing the current event
  logic [1:0]      slot_q;
  logic            cut_q;
  logic            gate_start_q;
  logic            gate_drop_pending_q;
  logic [3:0]      gate_drop_mask_q;
  logic [7:0]      gate_number_q;
  logic            event_start_q;
  logic [1:0]      event_start_slot_q;
  logic [7:0]      event_start_number_q;
  logic [3:0]      cut_error_q;
  logic [3:0]      gate_drop_q;

  // HEAD DECODE
  logic [3:0]      at_gate;
  logic [3:0]      write_pop;
  logic [3:0]      cut_now;
  logic [3:0]      last_word;
  logic [3:0][7:0] number;

  for (genvar k = 0; k < 4; k++) begin : g_head
    assign at_gate[k] = head_valid[k] & (head_index[k] == 5'd0) & ~active_q[k];
    assign write_pop[k] = head_valid[k] & (head_index[k] != 5'd0) & active_q[k];
    assign cut_now[k] = head_valid[k] & (head_index[k] == 5'd0) & active_q[k];
    assign last_word[k] = head_index[k] == 5'd31;
    assign number[k] = head_word[k][49:42];
  end

  // EVENT NUMBER COMPARE
  // A link is behind when another link's number is ahead of its own by 1 to 127. Two numbers exactly 128 apart
  // leave no newest event, so every link drops in that case to avoid waiting for ever.
  logic       numbers_equal;
  logic [3:0] behind;

  always_comb begin
    numbers_equal = 1'b1;
    behind = 4'b0000;
    for (int k = 0; k < 4; k++) begin
      if (number[k] != number[0]) begin
        numbers_equal = 1'b0;
      end
      for (int j = 0; j < 4; j++) begin
        logic [7:0] ahead;
        ahead = number[j] - number[k];
        if (ahead != 8'd0 && !ahead[7]) begin
          behind[k] = 1'b1;
        end
      end
    end
  end

  // START GATE
  // The gate decides from the heads and the free slot of the last cycle and acts in this one, so start and drop
  // leave flops. The heads cannot move meanwhile, because only the gate pops a first word, and a slot is taken only
  // by the gate. A decision made in a cycle in which the gate acts is discarded.
  logic start;
  logic drop;
  logic gate_ready;

  assign start = gate_start_q;
  assign drop = gate_drop_pending_q;
  assign drop_event = drop ? gate_drop_mask_q : 4'b0000;
  assign head_pop = write_pop | {4{start}};
  assign gate_ready = (&at_gate) & slot_free & ~start & ~drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_start_q <= 1'b0;
      gate_drop_pending_q <= 1'b0;
    end else begin
      gate_start_q <= gate_ready & numbers_equal;
      gate_drop_pending_q <= gate_ready & ~numbers_equal;
    end
  end

  always_ff @(posedge clk) begin
    gate_drop_mask_q <= (behind == 4'b0000) ? 4'b1111 : behind;
    gate_number_q <= number[0];
  end

  // LINK STATE
  logic [3:0] active_next;
  logic       cut_next;
  logic       done_now;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (start) begin
        active_next[k] = 1'b1;
      end else if (cut_now[k] || (write_pop[k] && last_word[k])) begin
        active_next[k] = 1'b0;
      end else begin
        active_next[k] = active_q[k];
      end
    end
  end

  assign cut_next = cut_q | (|cut_now);
  assign done_now = (active_q != 4'b0000) & (active_next == 4'b0000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 4'b0000;
      cut_q <= 1'b0;
      event_start_q <= 1'b0;
      cut_error_q <= 4'b0000;
      gate_drop_q <= 4'b0000;
    end else begin
      active_q <= active_next;
      cut_q <= cut_next & ~start & ~done_now;
      event_start_q <= start;
      cut_error_q <= cut_now;
      gate_drop_q <= drop_event;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_q <= slot_next;
      event_start_slot_q <= slot_next;
      event_start_number_q <= gate_number_q;
    end
  end

  assign event_start = event_start_q;
  assign event_start_slot = event_start_slot_q;
  assign event_start_number = event_start_number_q;
  assign cut_error = cut_error_q;
  assign gate_drop = gate_drop_q;

  // LOG2 PT, FIRST STAGE
  // Leading-one position and the ten bits below it, taken straight from the head word in the pop cycle.
  logic [1:0]       write_slot;
  logic [3:0][3:0]  exponent;
  logic [3:0][9:0]  mantissa;

  assign write_slot = start ? slot_next : slot_q;

  for (genvar k = 0; k < 4; k++) begin : g_leading_one
    logic [15:0] pt;

    assign pt = head_word[k][15:0];

    always_comb begin
      exponent[k] = 4'd0;
      for (int b = 1; b < 16; b++) begin
        if (pt[b]) begin
          exponent[k] = 4'(b);
        end
      end
    end

    assign mantissa[k] = 10'({pt, 10'd0} >> exponent[k]);
  end

  // A candidate whose charged flag (bit 38) disagrees with its slot (charged slots have index bit 3 clear) is written
  // with its occupied bit (bit 40) clear, so it is an empty slot for the neighbours and the sums.
  logic [3:0]       slot_agrees;

  for (genvar k = 0; k < 4; k++) begin : g_slot_kind
    assign slot_agrees[k] = head_word[k][38] == ~head_index[k][3];
  end

  logic [3:0]       stage1_valid_q;
  logic [3:0]       stage1_upper_q;   // word in the second region of the link
  logic             stage1_region0_q;
  logic [3:0][5:0]  stage1_address_q;
  logic [3:0][40:0] stage1_word_q;
  logic [3:0]       stage1_nonzero_q;
  logic [3:0][3:0]  stage1_exponent_q;
  logic [3:0][9:0]  stage1_mantissa_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 4'b0000;
      stage1_region0_q <= 1'b0;
    end else begin
      stage1_valid_q <= head_pop;
      stage1_region0_q <= head_pop[0] & (head_index[0] == 5'd15);
    end
  end

  // A word is popped only from a valid head, so each link's stage loads while its head is valid. The gates stay
  // closed in reset because these registers have no reset value.
  for (genvar k = 0; k < 4; k++) begin : g_stage1
    if (LP_GATES) begin : g_gated
      logic        stage1_clk;
      logic        upper_q;
      logic [5:0]  address_q;
      logic [40:0] word_q;
      logic        nonzero_q;
      logic [3:0]  exponent_q;
      logic [9:0]  mantissa_q;

      clock_gate u_stage1_gate (
        .clk     (clk),
        .enable  (head_valid[k]),
        .scan_en (scan_en),
        .gclk    (stage1_clk)
      );

      always_ff @(posedge stage1_clk) begin
        upper_q <= head_index[k][4];
        address_q <= {write_slot, head_index[k][3:0]};
        word_q <= {head_word[k][40] & slot_agrees[k], head_word[k][39:0]};
        nonzero_q <= head_word[k][15:0] != 16'd0;
        exponent_q <= exponent[k];
        mantissa_q <= mantissa[k];
      end

      assign stage1_upper_q[k] = upper_q;
      assign stage1_address_q[k] = address_q;
      assign stage1_word_q[k] = word_q;
      assign stage1_nonzero_q[k] = nonzero_q;
      assign stage1_exponent_q[k] = exponent_q;
      assign stage1_mantissa_q[k] = mantissa_q;
    end else begin : g_free
      always_ff @(posedge clk) begin
        stage1_upper_q[k] <= head_index[k][4];
        stage1_address_q[k] <= {write_slot, head_index[k][3:0]};
        stage1_word_q[k] <= {head_word[k][40] & slot_agrees[k], head_word[k][39:0]};
        stage1_nonzero_q[k] <= head_word[k][15:0] != 16'd0;
        stage1_exponent_q[k] <= exponent[k];
        stage1_mantissa_q[k] <= mantissa[k];
      end
    end
  end

  // LOG2 PT, CORRECTION AND BANK WRITE
  logic [3:0][6:0]  correction;
  logic [3:0][14:0] log_pt;

  for (genvar k = 0; k < 4; k++) begin : g_log
    logic [14:0] log_sum;

    assign correction[k] = log_correction(stage1_mantissa_q[k][9:4]);
    assign log_sum = {1'b0, stage1_exponent_q[k], stage1_mantissa_q[k]} + {8'd0, correction[k]};
    assign log_pt[k] = stage1_nonzero_q[k] ? log_sum : 15'd0;
  end

  logic [7:0]       bank_wen_q;
  logic [3:0][5:0]  write_address_q;
  logic [3:0][63:0] write_data_q;
  logic             region0_written_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wen_q <= 8'h00;
      region0_written_q <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        bank_wen_q[2 * k] <= stage1_valid_q[k] & ~stage1_upper_q[k];
        bank_wen_q[2 * k + 1] <= stage1_valid_q[k] & stage1_upper_q[k];
      end
      region0_written_q <= stage1_region0_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      write_address_q[k] <= stage1_address_q[k];
      write_data_q[k] <= {8'd0, log_pt[k], stage1_word_q[k]};
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      bank_waddr[r] = write_address_q[r / 2];
      bank_wdata[r] = write_data_q[r / 2];
    end
  end

  assign bank_wen = bank_wen_q;
  assign region0_written = region0_written_q;

  // EVENT DONE
  // The done pulse comes with the last bank write of the event. The gather reads no earlier than the next cycle.
  logic done_stage1_q;
  logic cut_stage1_q;
  logic event_done_q;
  logic event_cut_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_stage1_q <= 1'b0;
      event_done_q <= 1'b0;
    end else begin
      done_stage1_q <= done_now;
      event_done_q <= done_stage1_q;
    end
  end

  always_ff @(posedge clk) begin
    cut_stage1_q <= cut_next;
    event_cut_q <= cut_stage1_q;
  end

  assign event_done = event_done_q;
  assign event_cut = event_cut_q;

  // LOG2 CORRECTION TABLE
  function automatic logic [6:0] log_correction(input logic [5:0] index);
    case (index)
      6'd0: return 7'd3;
      6'd1: return 7'd10;
      6'd2: return 7'd17;
      6'd3: return 7'd23;
      6'd4: return 7'd28;
      6'd5: return 7'd34;
      6'd6: return 7'd39;
      6'd7: return 7'd44;
      6'd8: return 7'd48;
      6'd9: return 7'd52;
      6'd10: return 7'd56;
      6'd11: return 7'd60;
      6'd12: return 7'd64;
      6'd13: return 7'd67;
      6'd14: return 7'd70;
      6'd15: return 7'd72;
      6'd16: return 7'd75;
      6'd17: return 7'd77;
      6'd18: return 7'd79;
      6'd19: return 7'd81;
      6'd20: return 7'd83;
      6'd21: return 7'd84;
      6'd22: return 7'd85;
      6'd23: return 7'd86;
      6'd24: return 7'd87;
      6'd25: return 7'd87;
      6'd26: return 7'd88;
      6'd27: return 7'd88;
      6'd28: return 7'd88;
      6'd29: return 7'd88;
      6'd30: return 7'd88;
      6'd31: return 7'd87;
      6'd32: return 7'd87;
      6'd33: return 7'd86;
      6'd34: return 7'd85;
      6'd35: return 7'd84;
      6'd36: return 7'd83;
      6'd37: return 7'd81;
      6'd38: return 7'd80;
      6'd39: return 7'd78;
      6'd40: return 7'd76;
      6'd41: return 7'd74;
      6'd42: return 7'd72;
      6'd43: return 7'd70;
      6'd44: return 7'd68;
      6'd45: return 7'd65;
      6'd46: return 7'd63;
      6'd47: return 7'd60;
      6'd48: return 7'd57;
      6'd49: return 7'd54;
      6'd50: return 7'd51;
      6'd51: return 7'd48;
      6'd52: return 7'd45;
      6'd53: return 7'd42;
      6'd54: return 7'd38;
      6'd55: return 7'd34;
      6'd56: return 7'd31;
      6'd57: return 7'd27;
      6'd58: return 7'd23;
      6'd59: return 7'd19;
      6'd60: return 7'd15;
      6'd61: return 7'd11;
      6'd62: return 7'd7;
      default: return 7'd2;
    endcase
  endfunction

endmodule
