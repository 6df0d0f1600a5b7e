// Shared pipelined CORDIC for the candidate projections and the MET vector.
module cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               rot_valid,
  input  logic [15:0]        rot_wpt,
  input  logic signed [10:0] rot_phi,
  input  logic [1:0]         rot_slot,
  input  logic               rot_last,
  input  logic               vec_valid,
  input  logic signed [20:0] vec_x,
  input  logic signed [20:0] vec_y,
  input  logic [1:0]         vec_slot,
  output logic               out_valid,
  output logic               out_mode,
  output logic signed [17:0] out_px,
  output logic signed [17:0] out_py,
  output logic [15:0]        out_magnitude,
  output logic               out_magnitude_clipped,
  output logic signed [10:0] out_angle,
  output logic [1:0]         out_slot,
  output logic               out_last
);

  localparam int ROTATIONS = 12;
  localparam int DEPTH = ROTATIONS + 3;
  localparam int GAIN_WIDTH = 38;

  localparam logic signed [19:0] HALF_TURN = 20'sd184320;

  // Smallest vectoring x for which (x * 9949 + 8192) >> 14 exceeds 65535.
  localparam logic signed [22:0] CLIP_THRESHOLD = 23'sd107924;

  // ANGLE TABLE
  function automatic logic signed [19:0] arctangent(input int i);
    case (i)
      0:       return 20'sd46080;
      1:       return 20'sd27203;
      2:       return 20'sd14373;
      3:       return 20'sd7296;
      4:       return 20'sd3662;
      5:       return 20'sd1833;
      6:       return 20'sd917;
      7:       return 20'sd458;
      8:       return 20'sd229;
      9:       return 20'sd115;
      10:      return 20'sd57;
      default: return 20'sd29;
    endcase
  endfunction

  // Clock gate groups: stages 0 to 3, 4 to 7 and 8 to 12, then the gain
  // removal as group 3.
  function automatic int group_of(input int stage);
    if (stage < 4) begin
      return 0;
    end else if (stage < 8) begin
      return 1;
    end else begin
      return 2;
    end
  endfunction

  // VALID CHAIN
  // Entry 0 is g_stage[0], entries 1 to 12 the rotation stages, 13 the
  // carry-save gain stage and 14 the output registers.
  logic             in_valid;
  logic [DEPTH-1:0] stage_valid_q;

  assign in_valid = rot_valid | vec_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[DEPTH-2:0], in_valid};
    end
  end

  // CLOCK GATES
  // A group is clocked only on edges where one of its registers takes a valid
  // operation, that is while the valid bit ahead of any of its stages is set.
  logic [3:0] group_enable;
  logic [3:0] group_clk;

  assign group_enable[0] = in_valid | (|stage_valid_q[2:0]) | ~rst_n;
  assign group_enable[1] = (|stage_valid_q[6:3]) | ~rst_n;
  assign group_enable[2] = (|stage_valid_q[11:7]) | ~rst_n;
  assign group_enable[3] = (|stage_valid_q[13:12]) | ~rst_n;

  for (genvar g = 0; g < 4; g++) begin : g_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(group_enable[g]),
      .scan_en(scan_en),
      .gclk(group_clk[g])
    );
  end

  // QUADRANT PRE-ROTATION
  // A rotation beyond a quarter turn starts from -x and a phi folded by a
  // half turn. A vector with negative X is turned by a half turn first.
  logic               fold_down;
  logic               fold_up;
  logic signed [10:0] folded_phi;
  logic               vector_flip;
  logic               negate_x;
  logic signed [22:0] entry_value;
  logic signed [22:0] entry_x;
  logic signed [22:0] entry_y;
  logic signed [19:0] entry_z;

  assign fold_down = rot_phi > 11'sd360;
  assign fold_up = rot_phi < -11'sd360;
  assign vector_flip = vec_x[20];

  always_comb begin
    if (fold_down) begin
      folded_phi = rot_phi - 11'sd720;
    end else if (fold_up) begin
      folded_phi = rot_phi + 11'sd720;
    end else begin
      folded_phi = rot_phi;
    end
  end

  always_comb begin
    if (vec_valid) begin
      entry_value = 23'(vec_x);
      negate_x = vector_flip;
    end else begin
      entry_value = {5'd0, rot_wpt, 2'd0};
      negate_x = fold_down | fold_up;
    end
  end

  assign entry_x = negate_x ? -entry_value : entry_value;

  always_comb begin
    if (!vec_valid) begin
      entry_y = '0;
      entry_z = {folded_phi[10], folded_phi, 8'd0};
    end else if (vector_flip) begin
      entry_y = -23'(vec_y);
      entry_z = vec_y[20] ? -HALF_TURN : HALF_TURN;
    end else begin
      entry_y = 23'(vec_y);
      entry_z = '0;
    end
  end

  // MICRO-ROTATIONS
  for (genvar i = 0; i <= ROTATIONS; i++) begin : g_stage
    logic signed [22:0] x_q;
    logic signed [22:0] y_q;
    logic signed [19:0] z_q;
    logic               mode_q;  // 1 for vectoring
    logic [1:0]         slot_q;
    logic               last_q;

    if (i == 0) begin : g_entry
      always_ff @(posedge group_clk[0]) begin
        x_q <= entry_x;
        y_q <= entry_y;
        z_q <= entry_z;
        mode_q <= vec_valid;
        slot_q <= vec_valid ? vec_slot : rot_slot;
        last_q <= rot_last & ~vec_valid;
      end
    end else begin : g_rotate
      localparam int GROUP = group_of(i);

      logic               turn_positive;
      logic signed [22:0] x_shifted;
      logic signed [22:0] y_shifted;

      // Rotation follows the sign of z, vectoring the sign of y.
      assign turn_positive = g_stage[i-1].mode_q ? g_stage[i-1].y_q[22] : ~g_stage[i-1].z_q[19];
      assign x_shifted = g_stage[i-1].x_q >>> (i - 1);
      assign y_shifted = g_stage[i-1].y_q >>> (i - 1);

      always_ff @(posedge group_clk[GROUP]) begin
        if (turn_positive) begin
          x_q <= g_stage[i-1].x_q - y_shifted;
          y_q <= g_stage[i-1].y_q + x_shifted;
          z_q <= g_stage[i-1].z_q - arctangent(i - 1);
        end else begin
          x_q <= g_stage[i-1].x_q + y_shifted;
          y_q <= g_stage[i-1].y_q - x_shifted;
          z_q <= g_stage[i-1].z_q + arctangent(i - 1);
        end
        mode_q <= g_stage[i-1].mode_q;
        slot_q <= g_stage[i-1].slot_q;
        last_q <= g_stage[i-1].last_q;
      end
    end
  end

  // GAIN REMOVAL, CARRY-SAVE HALF
  // value * 9949 + round with 9949 = 2^13 + 2^11 - 2^8 - 2^5 - 2^2 + 1. The
  // three subtracted terms are inverted and their three +1 go into the constant.
  function automatic logic [2*GAIN_WIDTH-1:0] compress(
    input logic [GAIN_WIDTH-1:0] a,
    input logic [GAIN_WIDTH-1:0] b,
    input logic [GAIN_WIDTH-1:0] c
  );
    logic [GAIN_WIDTH-1:0] sum;
    logic [GAIN_WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [2*GAIN_WIDTH-1:0] scale_carry_save(
    input logic signed [22:0]    value,
    input logic [GAIN_WIDTH-1:0] round
  );
    logic [GAIN_WIDTH-1:0] wide;
    logic [GAIN_WIDTH-1:0] constant;
    logic [2*GAIN_WIDTH-1:0] level1a;
    logic [2*GAIN_WIDTH-1:0] level1b;
    logic [2*GAIN_WIDTH-1:0] level2;
    logic [2*GAIN_WIDTH-1:0] level3;
    wide = GAIN_WIDTH'(value);
    constant = round + GAIN_WIDTH'(3);
    level1a = compress(wide << 13, wide << 11, ~(wide << 8));
    level1b = compress(~(wide << 5), ~(wide << 2), wide);
    level2 = compress(level1a[GAIN_WIDTH-1:0], level1a[2*GAIN_WIDTH-1:GAIN_WIDTH], level1b[GAIN_WIDTH-1:0]);
    level3 = compress(level2[GAIN_WIDTH-1:0], level2[2*GAIN_WIDTH-1:GAIN_WIDTH], level1b[2*GAIN_WIDTH-1:GAIN_WIDTH]);
    return compress(level3[GAIN_WIDTH-1:0], level3[2*GAIN_WIDTH-1:GAIN_WIDTH], constant);
  endfunction

  logic [GAIN_WIDTH-1:0]   gain_round;
  logic [2*GAIN_WIDTH-1:0] gain_x_next;
  logic [2*GAIN_WIDTH-1:0] gain_y_next;

  // Rotation keeps two guard bits and rounds at bit 16, vectoring at bit 14.
  assign gain_round = g_stage[ROTATIONS].mode_q ? GAIN_WIDTH'(8192) : GAIN_WIDTH'(32768);
  assign gain_x_next = scale_carry_save(g_stage[ROTATIONS].x_q, gain_round);
  assign gain_y_next = scale_carry_save(g_stage[ROTATIONS].y_q, gain_round);

  logic [GAIN_WIDTH-1:0] gain_x_sum_q;
  logic [GAIN_WIDTH-1:0] gain_x_carry_q;
  logic [GAIN_WIDTH-1:0] gain_y_sum_q;
  logic [GAIN_WIDTH-1:0] gain_y_carry_q;
  logic signed [11:0]    angle_q;
  logic                  zero_vector_q;
  logic                  clip_q;
  logic                  gain_mode_q;
  logic [1:0]            gain_slot_q;
  logic                  gain_last_q;

  always_ff @(posedge group_clk[3]) begin
    gain_x_sum_q <= gain_x_next[GAIN_WIDTH-1:0];
    gain_x_carry_q <= gain_x_next[2*GAIN_WIDTH-1:GAIN_WIDTH];
    gain_y_sum_q <= gain_y_next[GAIN_WIDTH-1:0];
    gain_y_carry_q <= gain_y_next[2*GAIN_WIDTH-1:GAIN_WIDTH];
    angle_q <= 12'((g_stage[ROTATIONS].z_q + 20'sd128) >>> 8);
    zero_vector_q <= g_stage[ROTATIONS].x_q == '0;
    clip_q <= g_stage[ROTATIONS].x_q >= CLIP_THRESHOLD;
    gain_mode_q <= g_stage[ROTATIONS].mode_q;
    gain_slot_q <= g_stage[ROTATIONS].slot_q;
    gain_last_q <= g_stage[ROTATIONS].last_q;
  end

  // GAIN REMOVAL, FINAL ADD
  // The vectoring x never goes negative, and it is zero only for a zero
  // vector, whose angle is defined as 0. Small vectors can end a little past
  // a half turn, so the angle is wrapped by a full turn on both sides.
  logic [GAIN_WIDTH-1:0] scaled_x;
  logic [GAIN_WIDTH-1:0] scaled_y;
  logic signed [10:0]    angle_wrapped;

  assign scaled_x = gain_x_sum_q + gain_x_carry_q;
  assign scaled_y = gain_y_sum_q + gain_y_carry_q;

  always_comb begin
    if (zero_vector_q) begin
      angle_wrapped = '0;
    end else if (angle_q >= 12'sd720) begin
      angle_wrapped = 11'(angle_q - 12'sd1440);
    end else if (angle_q < -12'sd720) begin
      angle_wrapped = 11'(angle_q + 12'sd1440);
    end else begin
      angle_wrapped = angle_q[10:0];
    end
  end

  always_ff @(posedge group_clk[3]) begin
    out_px <= scaled_x[33:16];
    out_py <= scaled_y[33:16];
    out_magnitude <= clip_q ? 16'hFFFF : scaled_x[29:14];
    out_magnitude_clipped <= clip_q;
    out_angle <= angle_wrapped;
    out_mode <= gain_mode_q;
    out_slot <= gain_slot_q;
    out_last <= gain_last_q;
  end

  assign out_valid = stage_valid_q[DEPTH-1];

  // ASSERTIONS
  // The first pass of an event waits for the previous vectoring request, so the two inputs never meet.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rot_valid && vec_valid)) else $error("rotation and vectoring requests collide");
    end
  end

endmodule
