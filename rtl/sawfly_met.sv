// Pileup-weighted missing transverse energy unit, top level.
module sawfly_met #(
  parameter int         LANES = 8,
  parameter logic [6:0] RING_NODE = 7'h01,
`ifdef SAWFLY_EDGE_RESETS
  parameter bit         EDGE_RESETS = 1'b1,
`else
  parameter bit         EDGE_RESETS = 1'b0,
`endif
`ifdef SAWFLY_LP_GATES
  parameter bit         LP_GATES = 1'b1
`else
  parameter bit         LP_GATES = 1'b0
`endif
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        link0_valid,
  input  logic [63:0] link0_data,
  output logic        link0_ready,
  input  logic        link1_valid,
  input  logic [63:0] link1_data,
  output logic        link1_ready,
  input  logic        link2_valid,
  input  logic [63:0] link2_data,
  output logic        link2_ready,
  input  logic        link3_valid,
  input  logic [63:0] link3_data,
  output logic        link3_ready,
  output logic        met_valid,
  output logic [31:0] met_data,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_rst_n;

  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk(clk_ring),
    .rst_in_n(rst_ring_n),
    .test_mode(test_mode),
    .rst_out_n(ring_rst_n)
  );

  // SCAN
  // The chains are stitched after placement, which also connects scan_in.
  assign scan_out = 9'd0;

  // LINKS
  logic [3:0]       link_valid;
  logic [3:0][63:0] link_data;
  logic [3:0]       link_ready;

  assign link_valid = {link3_valid, link2_valid, link1_valid, link0_valid};
  assign link_data = {link3_data, link2_data, link1_data, link0_data};
  assign link0_ready = link_ready[0];
  assign link1_ready = link_ready[1];
  assign link2_ready = link_ready[2];
  assign link3_ready = link_ready[3];

  logic             config_valid;
  logic             first_allowed;
  logic [3:0]       head_pop;
  logic [3:0]       drop_event;
  logic [3:0]       first_accepted;
  logic [3:0]       first_held;
  logic [3:0]       head_valid;
  logic [3:0][49:0] head_word;
  logic [3:0][4:0]  head_index;
  logic [3:0]       framing_error;

  for (genvar k = 0; k < 4; k++) begin : g_link
    link_rx #(
      .PORT_RESET(EDGE_RESETS)
    ) u_link_rx (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .rst_async_n(rst_core_n),
      .test_mode(test_mode),
      .link_valid(link_valid[k]),
      .link_data(link_data[k]),
      .accept_enable(config_valid),
      .first_allowed(first_allowed),
      .head_pop(head_pop[k]),
      .drop_event(drop_event[k]),
      .link_ready(link_ready[k]),
      .first_accepted(first_accepted[k]),
      .first_held(first_held[k]),
      .head_valid(head_valid[k]),
      .head_word(head_word[k]),
      .head_index(head_index[k]),
      .framing_error(framing_error[k])
    );
  end

  // INGEST
  logic             slot_free;
  logic [1:0]       slot_next;
  logic             event_start;
  logic [1:0]       event_start_slot;
  logic [7:0]       event_start_number;
  logic             region0_written;
  logic             event_done;
  logic             event_cut;
  logic [3:0]       cut_error;
  logic [3:0]       gate_drop;
  logic [7:0]       bank_wen;
  logic [7:0][5:0]  bank_waddr;
  logic [7:0][63:0] bank_wdata;

  ingest #(
    .LP_GATES(LP_GATES)
  ) u_ingest (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_index(head_index),
    .slot_free(slot_free),
    .slot_next(slot_next),
    .head_pop(head_pop),
    .drop_event(drop_event),
    .event_start(event_start),
    .event_start_slot(event_start_slot),
    .event_start_number(event_start_number),
    .region0_written(region0_written),
    .event_done(event_done),
    .event_cut(event_cut),
    .cut_error(cut_error),
    .gate_drop(gate_drop),
    .bank_wen(bank_wen),
    .bank_waddr(bank_waddr),
    .bank_wdata(bank_wdata)
  );

  // REGION BANKS
  logic [7:0]       bank_ren;
  logic [7:0][5:0]  bank_raddr;
  logic [7:0][63:0] bank_rdata;

  for (genvar r = 0; r < 8; r++) begin : g_bank
    sram_64x64_1r1w u_bank (
      .clk(clk_core),
      .scan_en(scan_en),
      .ren(bank_ren[r]),
      .raddr(bank_raddr[r]),
      .rdata(bank_rdata[r]),
      .wen(bank_wen[r]),
      .waddr(bank_waddr[r]),
      .wdata(bank_wdata[r]),
      .wmask({64{1'b1}})
    );
  end

  // EVENT CONTROL
  logic             gather_busy;
  logic             gather_done;
  logic             vector_issued;
  logic             met_sent;
  logic [1:0]       met_sent_slot;
  logic             met_sent_saturated;
  logic [15:0]      cfg_median;
  logic [15:0]      cfg_rms;
  logic [15:0]      cfg_floor;
  logic             preload_go;
  logic             event_go;
  logic [1:0]       go_slot;
  logic [3:0][15:0] snap_median;
  logic [3:0][15:0] snap_rms;
  logic [3:0][15:0] snap_floor;
  logic [3:0][7:0]  slot_number;
  logic [127:0]     status_counts;

  event_control #(
    .LANES(LANES),
    .LP_GATES(LP_GATES)
  ) u_event_control (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .first_accepted(first_accepted),
    .first_held(first_held),
    .event_start(event_start),
    .event_start_slot(event_start_slot),
    .event_start_number(event_start_number),
    .region0_written(region0_written),
    .event_done(event_done),
    .event_cut(event_cut),
    .framing_error(framing_error),
    .cut_error(cut_error),
    .gate_drop(gate_drop),
    .gather_busy(gather_busy),
    .gather_done(gather_done),
    .vector_issued(vector_issued),
    .met_sent(met_sent),
    .met_sent_slot(met_sent_slot),
    .met_sent_saturated(met_sent_saturated),
    .cfg_median(cfg_median),
    .cfg_rms(cfg_rms),
    .cfg_floor(cfg_floor),
    .first_allowed(first_allowed),
    .slot_free(slot_free),
    .slot_next(slot_next),
    .preload_go(preload_go),
    .event_go(event_go),
    .go_slot(go_slot),
    .snap_median(snap_median),
    .snap_rms(snap_rms),
    .snap_floor(snap_floor),
    .slot_number(slot_number),
    .status_counts(status_counts)
  );

  // CONFIGURATION AND STATUS CROSSING
  logic         cfg_req;
  logic [47:0]  cfg_data;
  logic         cfg_ack;
  logic         cfg_want;
  logic         status_req;
  logic         status_ack;
  logic [127:0] status_data;

  config_shadow u_config (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .cfg_req(cfg_req),
    .cfg_data(cfg_data),
    .cfg_ack(cfg_ack),
    .cfg_want(cfg_want),
    .status_req(status_req),
    .status_ack(status_ack),
    .status_counts(status_counts),
    .status_data(status_data),
    .cfg_median(cfg_median),
    .cfg_rms(cfg_rms),
    .cfg_floor(cfg_floor),
    .config_valid(config_valid)
  );

  ring_node #(
    .RING_NODE(RING_NODE)
  ) u_ring (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .cfg_ack(cfg_ack),
    .cfg_want(cfg_want),
    .cfg_req(cfg_req),
    .cfg_data(cfg_data),
    .status_req(status_req),
    .status_data(status_data),
    .status_ack(status_ack)
  );

  // NEIGHBOUR GATHER
  logic        nb_valid;
  logic        nb_contrib;
  logic [14:0] nb_logpt;
  logic [10:0] nb_eta;
  logic [10:0] nb_phi;
  logic        nb_first;
  logic        nb_last;
  logic [2:0]  nb_region;
  logic [1:0]  nb_half;
  logic [1:0]  nb_slot;
  logic        nb_event_last;
  logic        pr_valid;
  logic [3:0]  pr_lane;
  logic [3:0]  pr_cand;
  logic [55:0] pr_word;

  neighbor_gather #(
    .LANES(LANES)
  ) u_gather (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .preload_go(preload_go),
    .event_go(event_go),
    .go_slot(go_slot),
    .bank_rdata(bank_rdata),
    .bank_ren(bank_ren),
    .bank_raddr(bank_raddr),
    .gather_busy(gather_busy),
    .gather_done(gather_done),
    .nb_valid(nb_valid),
    .nb_contrib(nb_contrib),
    .nb_logpt(nb_logpt),
    .nb_eta(nb_eta),
    .nb_phi(nb_phi),
    .nb_first(nb_first),
    .nb_last(nb_last),
    .nb_region(nb_region),
    .nb_half(nb_half),
    .nb_slot(nb_slot),
    .nb_event_last(nb_event_last),
    .pr_valid(pr_valid),
    .pr_lane(pr_lane),
    .pr_cand(pr_cand),
    .pr_word(pr_word)
  );

  // BROADCAST
  logic [LANES-1:0]        lane_nb_valid;
  logic [LANES-1:0]        lane_nb_contrib;
  logic [LANES-1:0][14:0]  lane_nb_logpt;
  logic [LANES-1:0][10:0]  lane_nb_eta;
  logic [LANES-1:0][10:0]  lane_nb_phi;
  logic [LANES-1:0]        lane_nb_first;
  logic [LANES-1:0]        lane_nb_last;
  logic [LANES-1:0]        lane_pr_valid;
  logic [LANES-1:0][3:0]   lane_pr_lane;
  logic [LANES-1:0][10:0]  lane_pr_eta;
  logic [LANES-1:0][10:0]  lane_pr_phi;
  logic                    coll_nb_valid;
  logic                    coll_nb_contrib;
  logic [14:0]             coll_nb_logpt;
  logic [10:0]             coll_nb_eta;
  logic [10:0]             coll_nb_phi;
  logic                    coll_nb_first;
  logic                    coll_nb_last;
  logic [2:0]              coll_nb_region;
  logic [1:0]              coll_nb_half;
  logic [1:0]              coll_nb_slot;
  logic                    coll_nb_event_last;
  logic                    coll_pr_valid;
  logic [3:0]              coll_pr_lane;
  logic [3:0]              coll_pr_cand;
  logic [55:0]             coll_pr_word;

  broadcast #(
    .LANES(LANES)
  ) u_broadcast (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .nb_valid(nb_valid),
    .nb_contrib(nb_contrib),
    .nb_logpt(nb_logpt),
    .nb_eta(nb_eta),
    .nb_phi(nb_phi),
    .nb_first(nb_first),
    .nb_last(nb_last),
    .nb_region(nb_region),
    .nb_half(nb_half),
    .nb_slot(nb_slot),
    .nb_event_last(nb_event_last),
    .pr_valid(pr_valid),
    .pr_lane(pr_lane),
    .pr_cand(pr_cand),
    .pr_word(pr_word),
    .lane_nb_valid(lane_nb_valid),
    .lane_nb_contrib(lane_nb_contrib),
    .lane_nb_logpt(lane_nb_logpt),
    .lane_nb_eta(lane_nb_eta),
    .lane_nb_phi(lane_nb_phi),
    .lane_nb_first(lane_nb_first),
    .lane_nb_last(lane_nb_last),
    .lane_pr_valid(lane_pr_valid),
    .lane_pr_lane(lane_pr_lane),
    .lane_pr_eta(lane_pr_eta),
    .lane_pr_phi(lane_pr_phi),
    .coll_nb_valid(coll_nb_valid),
    .coll_nb_contrib(coll_nb_contrib),
    .coll_nb_logpt(coll_nb_logpt),
    .coll_nb_eta(coll_nb_eta),
    .coll_nb_phi(coll_nb_phi),
    .coll_nb_first(coll_nb_first),
    .coll_nb_last(coll_nb_last),
    .coll_nb_region(coll_nb_region),
    .coll_nb_half(coll_nb_half),
    .coll_nb_slot(coll_nb_slot),
    .coll_nb_event_last(coll_nb_event_last),
    .coll_pr_valid(coll_pr_valid),
    .coll_pr_lane(coll_pr_lane),
    .coll_pr_cand(coll_pr_cand),
    .coll_pr_word(coll_pr_word)
  );

  // ALPHA LANES
  logic [LANES-1:0]       lane_sum_valid;
  logic [LANES-1:0][43:0] lane_sum;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    alpha_lane #(
      .LANE(n)
    ) u_lane (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .nb_valid(lane_nb_valid[n]),
      .nb_contrib(lane_nb_contrib[n]),
      .nb_logpt(lane_nb_logpt[n]),
      .nb_eta(lane_nb_eta[n]),
      .nb_phi(lane_nb_phi[n]),
      .nb_first(lane_nb_first[n]),
      .nb_last(lane_nb_last[n]),
      .pr_valid(lane_pr_valid[n]),
      .pr_lane(lane_pr_lane[n]),
      .pr_eta(lane_pr_eta[n]),
      .pr_phi(lane_pr_phi[n]),
      .sum_valid(lane_sum_valid[n]),
      .sum(lane_sum[n])
    );
  end

  // ALPHA COLLECT AND QUEUE
  logic        q_wen;
  logic [5:0]  q_waddr;
  logic [63:0] q_wdata;
  logic [63:0] q_wmask;
  logic        q_ren;
  logic [5:0]  q_raddr;
  logic [63:0] q_rdata;
  logic        al_valid;
  logic [2:0]  al_region;
  logic [3:0]  al_cand;
  logic [15:0] al_alpha;
  logic        al_charged;
  logic        al_pileup;
  logic        al_occupied;
  logic [1:0]  al_slot;
  logic        al_set_done;
  logic [2:0]  al_set_region;
  logic [1:0]  al_set_half;
  logic [1:0]  al_set_slot;

  alpha_collect #(
    .LANES(LANES),
    .LP_GATES(LP_GATES)
  ) u_collect (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lane_sum_valid(lane_sum_valid[0]),
    .lane_sum(lane_sum),
    .coll_nb_valid(coll_nb_valid),
    .coll_nb_contrib(coll_nb_contrib),
    .coll_nb_logpt(coll_nb_logpt),
    .coll_nb_eta(coll_nb_eta),
    .coll_nb_phi(coll_nb_phi),
    .coll_nb_first(coll_nb_first),
    .coll_nb_last(coll_nb_last),
    .coll_nb_region(coll_nb_region),
    .coll_nb_half(coll_nb_half),
    .coll_nb_slot(coll_nb_slot),
    .coll_nb_event_last(coll_nb_event_last),
    .coll_pr_valid(coll_pr_valid),
    .coll_pr_lane(coll_pr_lane),
    .coll_pr_cand(coll_pr_cand),
    .coll_pr_word(coll_pr_word),
    .q_wen(q_wen),
    .q_waddr(q_waddr),
    .q_wdata(q_wdata),
    .q_wmask(q_wmask),
    .al_valid(al_valid),
    .al_region(al_region),
    .al_cand(al_cand),
    .al_alpha(al_alpha),
    .al_charged(al_charged),
    .al_pileup(al_pileup),
    .al_occupied(al_occupied),
    .al_slot(al_slot),
    .al_set_done(al_set_done),
    .al_set_region(al_set_region),
    .al_set_half(al_set_half),
    .al_set_slot(al_set_slot)
  );

  sram_64x64_1r1w u_queue (
    .clk(clk_core),
    .scan_en(scan_en),
    .ren(q_ren),
    .raddr(q_raddr),
    .rdata(q_rdata),
    .wen(q_wen),
    .waddr(q_waddr),
    .wdata(q_wdata),
    .wmask(q_wmask)
  );

  // REGION STATISTICS
  logic        st_valid;
  logic [2:0]  st_region;
  logic [15:0] st_median;
  logic [15:0] st_rms;

  region_stats u_stats (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .al_valid(al_valid),
    .al_region(al_region),
    .al_cand(al_cand),
    .al_alpha(al_alpha),
    .al_charged(al_charged),
    .al_pileup(al_pileup),
    .al_occupied(al_occupied),
    .al_slot(al_slot),
    .al_set_done(al_set_done),
    .al_set_region(al_set_region),
    .al_set_half(al_set_half),
    .al_set_slot(al_set_slot),
    .snap_median(snap_median),
    .snap_rms(snap_rms),
    .snap_floor(snap_floor),
    .st_valid(st_valid),
    .st_region(st_region),
    .st_median(st_median),
    .st_rms(st_rms)
  );

  // WEIGHT
  logic        rot_valid;
  logic [15:0] rot_wpt;
  logic [10:0] rot_phi;
  logic [1:0]  rot_slot;
  logic        rot_last;

  weight #(
    .LP_GATES(LP_GATES)
  ) u_weight (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .al_set_done(al_set_done),
    .al_set_region(al_set_region),
    .al_set_half(al_set_half),
    .al_set_slot(al_set_slot),
    .st_valid(st_valid),
    .st_region(st_region),
    .st_median(st_median),
    .st_rms(st_rms),
    .q_rdata(q_rdata),
    .q_ren(q_ren),
    .q_raddr(q_raddr),
    .rot_valid(rot_valid),
    .rot_wpt(rot_wpt),
    .rot_phi(rot_phi),
    .rot_slot(rot_slot),
    .rot_last(rot_last)
  );

  // CORDIC
  logic        vec_valid;
  logic [20:0] vec_x;
  logic [20:0] vec_y;
  logic [1:0]  vec_slot;
  logic        out_valid;
  logic        out_mode;
  logic [17:0] out_px;
  logic [17:0] out_py;
  logic [15:0] out_magnitude;
  logic        out_magnitude_clipped;
  logic [10:0] out_angle;
  logic [1:0]  out_slot;
  logic        out_last;

  cordic u_cordic (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rot_valid(rot_valid),
    .rot_wpt(rot_wpt),
    .rot_phi(rot_phi),
    .rot_slot(rot_slot),
    .rot_last(rot_last),
    .vec_valid(vec_valid),
    .vec_x(vec_x),
    .vec_y(vec_y),
    .vec_slot(vec_slot),
    .out_valid(out_valid),
    .out_mode(out_mode),
    .out_px(out_px),
    .out_py(out_py),
    .out_magnitude(out_magnitude),
    .out_magnitude_clipped(out_magnitude_clipped),
    .out_angle(out_angle),
    .out_slot(out_slot),
    .out_last(out_last)
  );

  // MET SUMS
  met_sum #(
    .PORT_RESET(EDGE_RESETS),
    .LP_GATES(LP_GATES)
  ) u_met_sum (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rst_async_n(rst_core_n),
    .test_mode(test_mode),
    .out_valid(out_valid),
    .out_mode(out_mode),
    .out_px(out_px),
    .out_py(out_py),
    .out_magnitude(out_magnitude),
    .out_magnitude_clipped(out_magnitude_clipped),
    .out_angle(out_angle),
    .out_slot(out_slot),
    .out_last(out_last),
    .slot_number(slot_number),
    .vec_valid(vec_valid),
    .vec_x(vec_x),
    .vec_y(vec_y),
    .vec_slot(vec_slot),
    .vector_issued(vector_issued),
    .met_valid(met_valid),
    .met_data(met_data),
    .met_sent(met_sent),
    .met_sent_slot(met_sent_slot),
    .met_sent_saturated(met_sent_saturated)
  );

endmodule
