// Saturating projection sums, vectoring request and MET word.
module met_sum #(
  parameter bit PORT_RESET = 1'b0,                // met_valid gated by a reset synchronizer of its own
  parameter bit LP_GATES = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  rst_async_n,    // reset port, for PORT_RESET
  input  logic                  test_mode,
  input  logic                  out_valid,
  input  logic                  out_mode,
  input  logic signed [17:0]    out_px,
  input  logic signed [17:0]    out_py,
  input  logic [15:0]           out_magnitude,
  input  logic                  out_magnitude_clipped,
  input  logic [10:0]           out_angle,
  input  logic [1:0]            out_slot,
  input  logic                  out_last,
  input  logic [3:0][7:0]       slot_number,
  output logic                  vec_valid,
  output logic signed [20:0]    vec_x,
  output logic signed [20:0]    vec_y,
  output logic [1:0]            vec_slot,
  output logic                  vector_issued,
  output logic                  met_valid,
  output logic [31:0]           met_data,
  output logic                  met_sent,
  output logic [1:0]            met_sent_slot,
  output logic                  met_sent_saturated
);

  // The sums are kept negated, -Sx and -Sy, so that the vectoring operands
  // leave straight from the registers. Saturating S to -524288..524287 is
  // saturating -S to -524287..524288, which needs 21 bits.
  localparam logic signed [21:0] NEGATED_MIN = -22'sd524287;
  localparam logic signed [21:0] NEGATED_MAX = 22'sd524288;

  // PROJECTION SUMS
  logic               projection;
  logic signed [21:0] next_x;
  logic signed [21:0] next_y;
  logic               clip_x;
  logic               clip_y;
  logic signed [20:0] negated_x_q;
  logic signed [20:0] negated_y_q;
  logic               saturated_q;  // sticky for the event being summed
  logic               issue_q;

  assign projection = out_valid & ~out_mode;
  assign next_x = 22'(negated_x_q) - 22'(out_px);
  assign next_y = 22'(negated_y_q) - 22'(out_py);
  assign clip_x = (next_x < NEGATED_MIN) | (next_x > NEGATED_MAX);
  assign clip_y = (next_y < NEGATED_MIN) | (next_y > NEGATED_MAX);

  function automatic logic signed [20:0] clamp(input logic signed [21:0] value);
    if (value < NEGATED_MIN) begin
      return 21'(NEGATED_MIN);
    end else if (value > NEGATED_MAX) begin
      return 21'(NEGATED_MAX);
    end else begin
      return 21'(value);
    end
  endfunction

  // The sums restart at zero when the event's vector is requested.
  if (LP_GATES) begin : g_sum_gate
    // The gate opens exactly when the sums load, and in reset, so the sums take every gated edge.
    logic sum_clk;

    clock_gate u_sum_gate (
      .clk     (clk),
      .enable  (~rst_n | issue_q | projection),
      .scan_en (scan_en),
      .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (!rst_n || issue_q) begin
        negated_x_q <= '0;
        negated_y_q <= '0;
        saturated_q <= 1'b0;
      end else begin
        negated_x_q <= clamp(next_x);
        negated_y_q <= clamp(next_y);
        saturated_q <= saturated_q | clip_x | clip_y;
      end
    end
  end else begin : g_sum
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        negated_x_q <= '0;
        negated_y_q <= '0;
        saturated_q <= 1'b0;
      end else if (issue_q) begin
        negated_x_q <= '0;
        negated_y_q <= '0;
        saturated_q <= 1'b0;
      end else if (projection) begin
        negated_x_q <= clamp(next_x);
        negated_y_q <= clamp(next_y);
        saturated_q <= saturated_q | clip_x | clip_y;
      end
    end
  end

  // VECTORING REQUEST
  // The request leaves the cycle after the event's last projection was added.
  logic [1:0] issue_slot_q;
  logic       pending_saturated_q;  // the event whose vector is in the CORDIC

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
    end else begin
      issue_q <= projection & out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (projection & out_last) begin
      issue_slot_q <= out_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_saturated_q <= 1'b0;
    end else if (issue_q) begin
      pending_saturated_q <= saturated_q;
    end
  end

  assign vec_valid = issue_q;
  assign vec_x = negated_x_q;
  assign vec_y = negated_y_q;
  assign vec_slot = issue_slot_q;
  assign vector_issued = issue_q;

  // MET WORD
  logic        met_valid_q;
  logic [31:0] met_data_q;
  logic [1:0]  met_slot_q;
  logic        met_saturated;
  logic [7:0]  event_number;

  assign met_saturated = pending_saturated_q | out_magnitude_clipped;
  assign event_number = slot_number[out_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      met_valid_q <= 1'b0;
    end else begin
      met_valid_q <= out_valid & out_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid & out_mode) begin
      met_data_q <= {event_number[3:0], met_saturated, out_angle, out_magnitude};
      met_slot_q <= out_slot;
    end
  end

  // The valid output falls with the reset itself, not a cycle after it.
  if (PORT_RESET) begin : g_port_reset
    logic port_rst_n;

    reset_sync u_port_reset (
      .clk(clk),
      .rst_in_n(rst_async_n),
      .test_mode(test_mode),
      .rst_out_n(port_rst_n)
    );

    assign met_valid = met_valid_q & port_rst_n;
  end else begin : g_core_reset
    assign met_valid = met_valid_q & rst_n;
  end
  assign met_data = met_data_q;
  assign met_sent = met_valid;
  assign met_sent_slot = met_slot_q;
  assign met_sent_saturated = met_data_q[27];

  // ASSERTIONS
  // A projection in the cycle that clears the sums would be lost, so the next event must not reach the
  // CORDIC before the previous event's vectoring request has left.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(projection && issue_q)) else $error("projection arrived as the sums were cleared");
    end
  end

endmodule
