// Configuration ring node with its registers and the ring side of the configuration and status transfers.
module ring_node #(
  parameter logic [6:0] RING_NODE = 7'h01
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         cfg_ack,
  input  logic         cfg_want,
  output logic         cfg_req,
  output logic [47:0]  cfg_data,
  input  logic         status_req,
  input  logic [127:0] status_data,
  output logic         status_ack
);

  localparam logic [31:0] ID_VALUE = 32'h5346_4D31;
  localparam logic [15:0] MEDIAN_RESET = 16'h5000;
  localparam logic [15:0] RMS_RESET = 16'h0800;
  localparam logic [15:0] FLOOR_RESET = 16'h0100;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_MEDIAN = 8'h01;
  localparam logic [7:0] ADDRESS_RMS = 8'h02;
  localparam logic [7:0] ADDRESS_FLOOR = 8'h03;
  localparam logic [7:0] ADDRESS_EVENTS = 8'h08;
  localparam logic [7:0] ADDRESS_LINK_ERRORS = 8'h09;
  localparam logic [7:0] ADDRESS_DROPPED = 8'h0A;
  localparam logic [7:0] ADDRESS_SATURATED = 8'h0B;

  // Byte count 6 stands for the seventh and later bytes of a packet and for a packet entered in reset.
  localparam logic [2:0] BYTE_BEYOND = 3'd6;

  // SYNCHRONIZERS
  logic cfg_ack_sync;
  logic cfg_want_sync;
  logic status_req_sync;

  bit_sync u_cfg_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_ack),
    .q(cfg_ack_sync)
  );

  bit_sync u_cfg_want_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_want),
    .q(cfg_want_sync)
  );

  bit_sync u_status_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_req),
    .q(status_req_sync)
  );

  // PACKET DECODE
  logic [2:0]  byte_count_q;    // valid bytes seen in this packet
  logic        header_write_q;
  logic        header_match_q;
  logic [7:0]  address_q;
  logic [7:0]  write_data_q;    // previous data byte, bits 15:8 at byte 5
  logic [31:0] read_buffer_q;

  logic        byte_header;
  logic        byte_address;
  logic        byte_data;
  logic        byte_last;
  logic        read_here;
  logic        write_here;
  logic [15:0] write_value;

  assign byte_header = ring_in_valid && byte_count_q == 3'd0;
  assign byte_address = ring_in_valid && byte_count_q == 3'd1;
  assign byte_data = ring_in_valid && byte_count_q >= 3'd2 && byte_count_q <= 3'd5;
  assign byte_last = ring_in_valid && byte_count_q == 3'd5;
  assign read_here = header_match_q && !header_write_q;
  assign write_here = header_match_q && header_write_q;
  assign write_value = {write_data_q, ring_in_data};

  // A reset cycle with valid high counts as the middle of a packet, so the rest of a packet cut by the reset passes
  // through but is never taken for a header.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_count_q <= ring_in_valid ? BYTE_BEYOND : 3'd0;
    end else if (!ring_in_valid) begin
      byte_count_q <= 3'd0;
    end else if (byte_count_q != BYTE_BEYOND) begin
      byte_count_q <= byte_count_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write_q <= 1'b0;
      header_match_q <= 1'b0;
    end else if (byte_header) begin
      header_write_q <= ring_in_data[7];
      header_match_q <= ring_in_data[6:0] == RING_NODE;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_address) begin
      address_q <= ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_data) begin
      write_data_q <= ring_in_data;
    end
  end

  // CONFIGURATION AND STATUS REGISTERS
  logic [15:0]  median_q;
  logic [15:0]  rms_q;
  logic [15:0]  floor_q;
  logic [127:0] status_copy_q;  // {saturated, dropped, link errors, events}
  logic         status_ack_q;
  logic         config_written;

  assign config_written = byte_last && write_here && address_q >= ADDRESS_MEDIAN && address_q <= ADDRESS_FLOOR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      median_q <= MEDIAN_RESET;
      rms_q <= RMS_RESET;
      floor_q <= FLOOR_RESET;
    end else if (byte_last && write_here) begin
      case (address_q)
        ADDRESS_MEDIAN: median_q <= write_value;
        ADDRESS_RMS: rms_q <= write_value;
        ADDRESS_FLOOR: floor_q <= write_value;
        default: ;
      endcase
    end
  end

  // The core holds status_data still from before it raises status_req until status_ack has fallen again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_copy_q <= '0;
      status_ack_q <= 1'b0;
    end else if (status_req_sync && !status_ack_q) begin
      status_copy_q <= status_data;
      status_ack_q <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack_q <= 1'b0;
    end
  end

  assign status_ack = status_ack_q;

  // READ BUFFER
  logic [31:0] register_value;

  always_comb begin
    case (ring_in_data)
      ADDRESS_ID: register_value = ID_VALUE;
      ADDRESS_MEDIAN: register_value = {16'h0000, median_q};
      ADDRESS_RMS: register_value = {16'h0000, rms_q};
      ADDRESS_FLOOR: register_value = {16'h0000, floor_q};
      ADDRESS_EVENTS: register_value = status_copy_q[31:0];
      ADDRESS_LINK_ERRORS: register_value = status_copy_q[63:32];
      ADDRESS_DROPPED: register_value = status_copy_q[95:64];
      ADDRESS_SATURATED: register_value = status_copy_q[127:96];
      default: register_value = 32'h0000_0000;
    endcase
  end

  // The buffer shifts left by one byte as each data byte leaves, most significant byte first.
  always_ff @(posedge clk) begin
    if (byte_address && read_here) begin
      read_buffer_q <= register_value;
    end else if (byte_data && read_here) begin
      read_buffer_q <= {read_buffer_q[23:0], 8'h00};
    end
  end

  // RING PIPELINE
  logic       ring_valid_q;
  logic [7:0] ring_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_valid_q <= 1'b0;
    end else begin
      ring_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_data && read_here) begin
      ring_data_q <= read_buffer_q[31:24];
    end else begin
      ring_data_q <= ring_in_data;
    end
  end

  assign ring_out_valid = ring_valid_q && rst_n;
  assign ring_out_data = ring_data_q;

  // CONFIGURATION TRANSFER
  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_HOLD,
    CFG_SETTLE,
    CFG_REQUEST,
    CFG_RELEASE
  } cfg_state_t;

  cfg_state_t  cfg_state_q;
  logic        cfg_pending_q;   // a write or a reset since the last transfer began
  logic        cfg_req_q;
  logic [47:0] cfg_hold_q;
  logic        cfg_start;

  assign cfg_start = cfg_state_q == CFG_IDLE && (cfg_pending_q || cfg_want_sync) && !cfg_ack_sync;

  // The holding register is loaded two cycles before cfg_req rises, and those two cycles must see cfg_ack low, so an
  // acknowledge left over from a core reset can never be taken for the answer to a new request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_state_q <= CFG_IDLE;
      cfg_req_q <= 1'b0;
    end else begin
      case (cfg_state_q)
        CFG_IDLE: begin
          if (cfg_start) begin
            cfg_state_q <= CFG_HOLD;
          end
        end
        CFG_HOLD: begin
          if (!cfg_ack_sync) begin
            cfg_state_q <= CFG_SETTLE;
          end
        end
        CFG_SETTLE: begin
          if (!cfg_ack_sync) begin
            cfg_state_q <= CFG_REQUEST;
            cfg_req_q <= 1'b1;
          end
        end
        CFG_REQUEST: begin
          if (cfg_ack_sync) begin
            cfg_state_q <= CFG_RELEASE;
            cfg_req_q <= 1'b0;
          end
        end
        CFG_RELEASE: begin
          if (!cfg_ack_sync) begin
            cfg_state_q <= CFG_IDLE;
          end
        end
        default: begin
          cfg_state_q <= CFG_IDLE;
          cfg_req_q <= 1'b0;
        end
      endcase
    end
  end

  // Reset release counts as a write, so the core copy follows the ring after either reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending_q <= 1'b1;
    end else if (config_written) begin
      cfg_pending_q <= 1'b1;
    end else if (cfg_start) begin
      cfg_pending_q <= 1'b0;
    end
  end

  // The holding register keeps its value through a ring reset, because the core may still be capturing it.
  always_ff @(posedge clk) begin
    if (rst_n && cfg_start) begin
      cfg_hold_q <= {floor_q, rms_q, median_q};
    end
  end

  assign cfg_req = cfg_req_q;
  assign cfg_data = cfg_hold_q;

endmodule
