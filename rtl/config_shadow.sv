// Core copy of the ring configuration and the core side of the configuration and status transfers.
module config_shadow (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_req,
  input  logic [47:0]  cfg_data,
  output logic         cfg_ack,
  output logic         cfg_want,
  output logic         status_req,
  input  logic         status_ack,
  input  logic [127:0] status_counts,
  output logic [127:0] status_data,
  output logic [15:0]  cfg_median,
  output logic [15:0]  cfg_rms,
  output logic [15:0]  cfg_floor,
  output logic         config_valid
);

  localparam logic [15:0] MEDIAN_RESET = 16'h5000;
  localparam logic [15:0] RMS_RESET = 16'h0800;
  localparam logic [15:0] FLOOR_RESET = 16'h0100;

  // SYNCHRONIZERS
  logic cfg_req_sync;
  logic status_ack_sync;

  bit_sync u_cfg_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_req),
    .q(cfg_req_sync)
  );

  bit_sync u_status_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_ack),
    .q(status_ack_sync)
  );

  // CONFIGURATION CAPTURE
  // The ring loads its holding register two clk_ring cycles before it raises cfg_req, so a request that the core sees
  // soon after its reset may carry the registers from before a write that reached the node before the release. Such
  // a request is acknowledged but not taken: it neither loads the copy nor sets config_valid nor clears cfg_want, so
  // the ring sends its registers again in a new transfer. Requests count as stale until the core sees cfg_req low
  // once status_wait_q is full, 63 cycles after the release. Any later request therefore rose at the ring at least
  // 60 ns after the release, its holding register was loaded at least 40 ns after it, and a write whose byte 5 the
  // node took before the release had reached the ring registers by then.
  logic        cfg_ack_q;
  logic        cfg_want_q;
  logic        cfg_stale_q;
  logic        config_valid_q;
  logic [15:0] median_q;
  logic [15:0] rms_q;
  logic [15:0] floor_q;
  logic        cfg_capture;
  logic        cfg_take;
  logic [5:0]  status_wait_q;

  assign cfg_capture = cfg_req_sync && !cfg_ack_q;
  assign cfg_take = cfg_capture && !cfg_stale_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack_q <= 1'b0;
      cfg_want_q <= 1'b1;
      cfg_stale_q <= 1'b1;
      config_valid_q <= 1'b0;
    end else if (cfg_capture) begin
      cfg_ack_q <= 1'b1;
      if (!cfg_stale_q) begin
        cfg_want_q <= 1'b0;
        config_valid_q <= 1'b1;
      end
    end else if (!cfg_req_sync) begin
      cfg_ack_q <= 1'b0;
      if (&status_wait_q) begin
        cfg_stale_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      median_q <= MEDIAN_RESET;
      rms_q <= RMS_RESET;
      floor_q <= FLOOR_RESET;
    end else if (cfg_take) begin
      median_q <= cfg_data[15:0];
      rms_q <= cfg_data[31:16];
      floor_q <= cfg_data[47:32];
    end
  end

  assign cfg_ack = cfg_ack_q;
  assign cfg_want = cfg_want_q;
  assign config_valid = config_valid_q;
  assign cfg_median = median_q;
  assign cfg_rms = rms_q;
  assign cfg_floor = floor_q;

  // STATUS TRANSFER
  logic         status_req_q;
  logic [127:0] status_hold_q;
  logic         status_start;

  assign status_start = &status_wait_q && !status_req_q && !status_ack_sync;

  // After a reset the ring may still be about to capture the holding register for a request raised before it, so the
  // register is left alone for 64 cycles, well beyond the three ring cycles that such a capture can take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_wait_q <= '0;
    end else if (!(&status_wait_q)) begin
      status_wait_q <= status_wait_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req_q <= 1'b0;
    end else if (status_start) begin
      status_req_q <= 1'b1;
    end else if (status_ack_sync) begin
      status_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && status_start) begin
      status_hold_q <= status_counts;
    end
  end

  assign status_req = status_req_q;
  assign status_data = status_hold_q;

endmodule
