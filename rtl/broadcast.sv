// Head register and distribution stage that carry the neighbour and probe buses to every lane.
module broadcast #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   nb_valid,
  input  logic                   nb_contrib,
  input  logic [14:0]            nb_logpt,
  input  logic [10:0]            nb_eta,
  input  logic [10:0]            nb_phi,
  input  logic                   nb_first,
  input  logic                   nb_last,
  input  logic [2:0]             nb_region,
  input  logic [1:0]             nb_half,
  input  logic [1:0]             nb_slot,
  input  logic                   nb_event_last,
  input  logic                   pr_valid,
  input  logic [3:0]             pr_lane,
  input  logic [3:0]             pr_cand,
  input  logic [55:0]            pr_word,
  output logic [LANES-1:0]       lane_nb_valid,
  output logic [LANES-1:0]       lane_nb_contrib,
  output logic [LANES-1:0][14:0] lane_nb_logpt,
  output logic [LANES-1:0][10:0] lane_nb_eta,
  output logic [LANES-1:0][10:0] lane_nb_phi,
  output logic [LANES-1:0]       lane_nb_first,
  output logic [LANES-1:0]       lane_nb_last,
  output logic [LANES-1:0]       lane_pr_valid,
  output logic [LANES-1:0][3:0]  lane_pr_lane,
  output logic [LANES-1:0][10:0] lane_pr_eta,
  output logic [LANES-1:0][10:0] lane_pr_phi,
  output logic                   coll_nb_valid,
  output logic                   coll_nb_contrib,
  output logic [14:0]            coll_nb_logpt,
  output logic [10:0]            coll_nb_eta,
  output logic [10:0]            coll_nb_phi,
  output logic                   coll_nb_first,
  output logic                   coll_nb_last,
  output logic [2:0]             coll_nb_region,
  output logic [1:0]             coll_nb_half,
  output logic [1:0]             coll_nb_slot,
  output logic                   coll_nb_event_last,
  output logic                   coll_pr_valid,
  output logic [3:0]             coll_pr_lane,
  output logic [3:0]             coll_pr_cand,
  output logic [55:0]            coll_pr_word
);

  // Below 16 lanes only lanes 0 to 7 ever hold a probe. The others are tied off here, so synthesis removes them.
  localparam int ACTIVE = (LANES < 16) ? 8 : 16;
  localparam int GROUPS = ACTIVE / 4;

  // BUS LAYOUT

  // The head, low bit first: nb_valid, nb_contrib, nb_logpt, nb_eta, nb_phi, nb_first, nb_last, pr_valid, pr_lane,
  // pr_word[37:16] (probe eta and phi), nb_region, nb_half, nb_slot, nb_event_last, pr_cand, pr_word[15:0] and
  // pr_word[55:38]. Its lowest 68 bits form the lane bus.
  localparam int HEAD_WIDTH = 114;
  localparam int LANE_WIDTH = 68;

  // The collector copy, low bit first: nb_valid, nb_first, nb_last, pr_valid, pr_lane, nb_region, nb_half, nb_slot,
  // pr_word[15:0] and pr_word[40:27]. The rest of the head goes to coll_rest_q.
  localparam int COLL_WIDTH = 45;
  localparam int REST_WIDTH = 69;

  // Only the valid bits are reset, so that no stale transfer leaves a stage after reset.
  localparam logic [HEAD_WIDTH-1:0] HEAD_CONTROL = HEAD_WIDTH'(1) | (HEAD_WIDTH'(1) << 41);
  localparam logic [LANE_WIDTH-1:0] LANE_CONTROL = LANE_WIDTH'(1) | (LANE_WIDTH'(1) << 41);
  localparam logic [COLL_WIDTH-1:0] COLL_CONTROL = COLL_WIDTH'(1) | (COLL_WIDTH'(1) << 3);

  logic [HEAD_WIDTH-1:0] head_d;
  logic [HEAD_WIDTH-1:0] head_keep;
  logic [LANE_WIDTH-1:0] lane_keep;
  logic [COLL_WIDTH-1:0] coll_keep;

  assign head_d = {pr_word[55:38], pr_word[15:0], pr_cand, nb_event_last, nb_slot, nb_half, nb_region,
                   pr_word[37:27], pr_word[26:16], pr_lane, pr_valid, nb_last, nb_first, nb_phi, nb_eta, nb_logpt,
                   nb_contrib, nb_valid};
  assign head_keep = rst_n ? {HEAD_WIDTH{1'b1}} : ~HEAD_CONTROL;
  assign lane_keep = rst_n ? {LANE_WIDTH{1'b1}} : ~LANE_CONTROL;
  assign coll_keep = rst_n ? {COLL_WIDTH{1'b1}} : ~COLL_CONTROL;

  // HEAD

  logic [HEAD_WIDTH-1:0] head_q;

  always_ff @(posedge clk) begin
    head_q <= head_d & head_keep;
  end

  // LOG2 PT DELAY

  // The lanes use log2 pT three stages after the differences, so it is sent to them three cycles late. One delay line
  // here replaces a copy in every lane.
  logic [2:0][14:0] logpt_delay_q;

  always_ff @(posedge clk) begin
    logpt_delay_q <= {logpt_delay_q[1:0], head_q[16:2]};
  end

  // DISTRIBUTION

  logic [LANE_WIDTH-1:0]             lane_d;
  logic [COLL_WIDTH-1:0]             coll_d;
  logic [REST_WIDTH-1:0]             rest_d;
  logic [GROUPS-1:0][LANE_WIDTH-1:0] dist_q;    // one copy for every four lanes
  logic [COLL_WIDTH-1:0]             coll_q;
  logic [REST_WIDTH-1:0]             coll_rest_q;

  assign lane_d = {head_q[LANE_WIDTH-1:17], logpt_delay_q[2], head_q[1:0]};
  assign coll_d = {head_q[98:96], head_q[67:57], head_q[95:80], head_q[74:68], head_q[45:39], head_q[0]};
  assign rest_d = {head_q[113:99], head_q[79:75], head_q[56:46], head_q[38:1]};

  // The copies are kept on purpose. Synthesis would otherwise merge registers with equal inputs, and one register
  // would drive every lane and the collector again.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      dist_q[g] <= lane_d & lane_keep;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    coll_q <= coll_d & coll_keep;
  end

  always_ff @(posedge clk) begin
    coll_rest_q <= rest_d;
  end

  // LANE OUTPUTS

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    if (lane < ACTIVE) begin : g_active
      assign lane_nb_valid[lane] = dist_q[lane / 4][0];
      assign lane_nb_contrib[lane] = dist_q[lane / 4][1];
      assign lane_nb_logpt[lane] = dist_q[lane / 4][16:2];
      assign lane_nb_eta[lane] = dist_q[lane / 4][27:17];
      assign lane_nb_phi[lane] = dist_q[lane / 4][38:28];
      assign lane_nb_first[lane] = dist_q[lane / 4][39];
      assign lane_nb_last[lane] = dist_q[lane / 4][40];
      assign lane_pr_valid[lane] = dist_q[lane / 4][41];
      assign lane_pr_lane[lane] = dist_q[lane / 4][45:42];
      assign lane_pr_eta[lane] = dist_q[lane / 4][56:46];
      assign lane_pr_phi[lane] = dist_q[lane / 4][67:57];
    end else begin : g_idle
      assign lane_nb_valid[lane] = 1'b0;
      assign lane_nb_contrib[lane] = 1'b0;
      assign lane_nb_logpt[lane] = 15'd0;
      assign lane_nb_eta[lane] = 11'd0;
      assign lane_nb_phi[lane] = 11'd0;
      assign lane_nb_first[lane] = 1'b0;
      assign lane_nb_last[lane] = 1'b0;
      assign lane_pr_valid[lane] = 1'b0;
      assign lane_pr_lane[lane] = 4'd0;
      assign lane_pr_eta[lane] = 11'd0;
      assign lane_pr_phi[lane] = 11'd0;
    end
  end

  // COLLECTOR OUTPUTS

  assign coll_nb_valid = coll_q[0];
  assign coll_nb_first = coll_q[1];
  assign coll_nb_last = coll_q[2];
  assign coll_pr_valid = coll_q[3];
  assign coll_pr_lane = coll_q[7:4];
  assign coll_nb_region = coll_q[10:8];
  assign coll_nb_half = coll_q[12:11];
  assign coll_nb_slot = coll_q[14:13];
  assign coll_nb_contrib = coll_rest_q[0];
  assign coll_nb_logpt = coll_rest_q[15:1];
  assign coll_nb_eta = coll_rest_q[26:16];
  assign coll_nb_phi = coll_rest_q[37:27];
  assign coll_nb_event_last = coll_rest_q[49];
  assign coll_pr_cand = coll_rest_q[53:50];
  assign coll_pr_word = {coll_rest_q[68:54], coll_q[44:31], coll_rest_q[48:38], coll_q[30:15]};

endmodule
