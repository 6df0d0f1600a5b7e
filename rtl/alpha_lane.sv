// One alpha lane, summing the log-domain term of every window neighbour for its probe.
module alpha_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        nb_valid,
  input  logic        nb_contrib,
  input  logic [14:0] nb_logpt,
  input  logic [10:0] nb_eta,
  input  logic [10:0] nb_phi,
  input  logic        nb_first,
  input  logic        nb_last,
  input  logic        pr_valid,
  input  logic [3:0]  pr_lane,
  input  logic [10:0] pr_eta,
  input  logic [10:0] pr_phi,
  output logic        sum_valid,
  output logic [43:0] sum
);

  // CORRECTION TABLES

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

  function automatic logic [6:0] exp_correction(input logic [5:0] index);
    case (index)
      6'd0: exp_correction = 7'd2;
      6'd1: exp_correction = 7'd7;
      6'd2: exp_correction = 7'd12;
      6'd3: exp_correction = 7'd16;
      6'd4: exp_correction = 7'd21;
      6'd5: exp_correction = 7'd25;
      6'd6: exp_correction = 7'd29;
      6'd7: exp_correction = 7'd33;
      6'd8: exp_correction = 7'd37;
      6'd9: exp_correction = 7'd41;
      6'd10: exp_correction = 7'd45;
      6'd11: exp_correction = 7'd48;
      6'd12: exp_correction = 7'd52;
      6'd13: exp_correction = 7'd55;
      6'd14: exp_correction = 7'd58;
      6'd15: exp_correction = 7'd61;
      6'd16: exp_correction = 7'd64;
      6'd17: exp_correction = 7'd66;
      6'd18: exp_correction = 7'd69;
      6'd19: exp_correction = 7'd71;
      6'd20: exp_correction = 7'd73;
      6'd21: exp_correction = 7'd76;
      6'd22: exp_correction = 7'd77;
      6'd23: exp_correction = 7'd79;
      6'd24: exp_correction = 7'd81;
      6'd25: exp_correction = 7'd82;
      6'd26: exp_correction = 7'd84;
      6'd27: exp_correction = 7'd85;
      6'd28: exp_correction = 7'd86;
      6'd29: exp_correction = 7'd87;
      6'd30: exp_correction = 7'd87;
      6'd31: exp_correction = 7'd88;
      6'd32: exp_correction = 7'd88;
      6'd33: exp_correction = 7'd88;
      6'd34: exp_correction = 7'd88;
      6'd35: exp_correction = 7'd88;
      6'd36: exp_correction = 7'd88;
      6'd37: exp_correction = 7'd87;
      6'd38: exp_correction = 7'd86;
      6'd39: exp_correction = 7'd85;
      6'd40: exp_correction = 7'd84;
      6'd41: exp_correction = 7'd83;
      6'd42: exp_correction = 7'd81;
      6'd43: exp_correction = 7'd80;
      6'd44: exp_correction = 7'd78;
      6'd45: exp_correction = 7'd76;
      6'd46: exp_correction = 7'd74;
      6'd47: exp_correction = 7'd71;
      6'd48: exp_correction = 7'd68;
      6'd49: exp_correction = 7'd66;
      6'd50: exp_correction = 7'd63;
      6'd51: exp_correction = 7'd59;
      6'd52: exp_correction = 7'd56;
      6'd53: exp_correction = 7'd52;
      6'd54: exp_correction = 7'd48;
      6'd55: exp_correction = 7'd44;
      6'd56: exp_correction = 7'd40;
      6'd57: exp_correction = 7'd35;
      6'd58: exp_correction = 7'd30;
      6'd59: exp_correction = 7'd25;
      6'd60: exp_correction = 7'd20;
      6'd61: exp_correction = 7'd15;
      6'd62: exp_correction = 7'd9;
      default: exp_correction = 7'd3;
    endcase
  endfunction

  // CLOCK GATES

  // The pipeline runs while a neighbour is in flight. The probe registers and the sum load once a pass and have
  // their own gates, so that they need no hold multiplexers.
  logic       shadow_load;
  logic       probe_load;
  logic       sum_load;
  logic       gclk;
  logic       shadow_clk;
  logic       probe_clk;
  logic       sum_clk;
  logic [4:0] stage_valid_q;      // differences, distance, log d, exponent, term
  logic [4:0] stage_first_q;
  logic [4:0] stage_last_q;

  assign shadow_load = pr_valid & (pr_lane == 4'(LANE));
  assign probe_load = nb_valid & nb_first;
  assign sum_load = stage_valid_q[4] & stage_last_q[4];

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (~rst_n | nb_valid | (|stage_valid_q)),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (~rst_n | shadow_load),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  clock_gate u_probe_gate (
    .clk     (clk),
    .enable  (~rst_n | probe_load),
    .scan_en (scan_en),
    .gclk    (probe_clk)
  );

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (~rst_n | sum_load),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  // STAGE CONTROL

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[3:0], nb_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first_q <= {stage_first_q[3:0], nb_first};
    stage_last_q <= {stage_last_q[3:0], nb_last};
  end

  // PROBES

  // The alternate phi lies one full turn away on the far side of zero. A neighbour across the phi seam is near to it
  // and not to the probe itself, which saves the wrap after the subtraction.
  logic signed [10:0] shadow_eta_q;
  logic signed [10:0] shadow_phi_q;
  logic signed [11:0] shadow_alt_q;
  logic signed [10:0] probe_eta_q;
  logic signed [10:0] probe_phi_q;
  logic signed [11:0] probe_alt_q;
  logic signed [11:0] pr_alt;

  assign pr_alt = pr_phi[10] ? 12'(signed'(pr_phi)) + 12'sd1440 : 12'(signed'(pr_phi)) - 12'sd1440;

  always_ff @(posedge shadow_clk) begin
    shadow_eta_q <= pr_eta;
    shadow_phi_q <= pr_phi;
    shadow_alt_q <= pr_alt;
  end

  always_ff @(posedge probe_clk) begin
    probe_eta_q <= shadow_eta_q;
    probe_phi_q <= shadow_phi_q;
    probe_alt_q <= shadow_alt_q;
  end

  // DIFFERENCES

  logic signed [10:0] eta_p;
  logic signed [10:0] phi_p;
  logic signed [11:0] alt_p;
  logic signed [11:0] delta_eta;
  logic signed [11:0] delta_phi;
  logic signed [12:0] delta_alt;
  logic               eta_near;
  logic               phi_near;
  logic               alt_near;

  // The first neighbour of a pass meets the new probe while it is still in the shadow registers.
  assign eta_p = nb_first ? shadow_eta_q : probe_eta_q;
  assign phi_p = nb_first ? shadow_phi_q : probe_phi_q;
  assign alt_p = nb_first ? shadow_alt_q : probe_alt_q;

  assign delta_eta = 12'(signed'(nb_eta)) - 12'(eta_p);
  assign delta_phi = 12'(signed'(nb_phi)) - 12'(phi_p);
  assign delta_alt = 13'(signed'(nb_phi)) - 13'(alt_p);

  // Only differences from -128 to 127 are kept. Beyond 91 the square alone leaves the window, so no clip is needed.
  assign eta_near = (delta_eta[11:7] == 5'b00000) | (delta_eta[11:7] == 5'b11111);
  assign phi_near = (delta_phi[11:7] == 5'b00000) | (delta_phi[11:7] == 5'b11111);
  assign alt_near = (delta_alt[12:7] == 6'b000000) | (delta_alt[12:7] == 6'b111111);

  logic signed [7:0] near_eta_q;
  logic signed [7:0] near_phi_q;
  logic              near_q;

  always_ff @(posedge gclk) begin
    near_eta_q <= delta_eta[7:0];
    near_phi_q <= phi_near ? delta_phi[7:0] : delta_alt[7:0];
    near_q <= nb_contrib & eta_near & (phi_near | alt_near);
  end

  // SQUARED DISTANCE

  logic [15:0] distance_q;
  logic        distance_near_q;

  always_ff @(posedge gclk) begin
    distance_q <= 16'(near_eta_q * near_eta_q) + 16'(near_phi_q * near_phi_q);
    distance_near_q <= near_q;
  end

  // LOG2 D

  // Inside the window d lies from 526 to 8403, so its leading one is bit 9 to 13.
  logic [3:0] d_lead_one;
  logic [9:0] d_fraction;
  logic       in_window;

  assign d_lead_one = distance_q[13] ? 4'd13 :
                      distance_q[12] ? 4'd12 :
                      distance_q[11] ? 4'd11 :
                      distance_q[10] ? 4'd10 :
                      4'd9;
  assign d_fraction = distance_q[13] ? distance_q[12:3] :
                      distance_q[12] ? distance_q[11:2] :
                      distance_q[11] ? distance_q[10:1] :
                      distance_q[10] ? distance_q[9:0] :
                      {distance_q[8:0], 1'b0};

  assign in_window = distance_near_q & (distance_q >= 16'd526) & (distance_q <= 16'd8403);

  logic [13:0] log_d_base_q;
  logic [6:0]  log_d_correction_q;
  logic        log_d_live_q;

  always_ff @(posedge gclk) begin
    log_d_base_q <= {d_lead_one, d_fraction};
    log_d_correction_q <= log_correction(d_fraction[9:4]);
    log_d_live_q <= in_window;
  end

  // EXPONENT

  // nb_logpt reaches the lane three cycles after the rest of its neighbour, just in time for this stage.
  logic [15:0] exponent;
  logic [15:0] exponent_q;
  logic        exponent_live_q;

  assign exponent = {nb_logpt, 1'b0} + 16'd16384 - 16'(log_d_base_q) - 16'(log_d_correction_q);

  always_ff @(posedge gclk) begin
    exponent_q <= exponent;
    exponent_live_q <= log_d_live_q;
  end

  // ANTILOG

  logic [10:0] mantissa;
  logic [39:0] term;
  logic [39:0] term_q;

  assign mantissa = 11'd1024 + 11'(exponent_q[9:0]) - 11'(exp_correction(exponent_q[9:4]));
  assign term = 40'((50'(mantissa) << exponent_q[15:10]) >> 10);

  always_ff @(posedge gclk) begin
    term_q <= exponent_live_q ? term : 40'd0;
  end

  // ACCUMULATE

  // acc_q is free between passes, since the first term of a pass restarts it, so it loads on every gated edge.
  logic [43:0] acc_next;
  logic [43:0] acc_q;
  logic [43:0] sum_q;
  logic        sum_valid_q;

  assign acc_next = (stage_first_q[4] ? 44'd0 : acc_q) + 44'(term_q);

  always_ff @(posedge gclk) begin
    acc_q <= acc_next;
  end

  always_ff @(posedge sum_clk) begin
    sum_q <= acc_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= sum_load;
    end
  end

  assign sum_valid = sum_valid_q;
  assign sum = sum_q;

endmodule
