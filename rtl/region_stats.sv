// Median and RMS of the charged pileup alphas of each region.
module region_stats (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             al_valid,
  input  logic [2:0]       al_region,
  input  logic [3:0]       al_cand,
  input  logic [15:0]      al_alpha,
  input  logic             al_charged,
  input  logic             al_pileup,
  input  logic             al_occupied,
  input  logic [1:0]       al_slot,
  input  logic             al_set_done,
  input  logic [2:0]       al_set_region,
  input  logic [1:0]       al_set_half,
  input  logic [1:0]       al_set_slot,
  input  logic [3:0][15:0] snap_median,
  input  logic [3:0][15:0] snap_rms,
  input  logic [3:0][15:0] snap_floor,
  output logic             st_valid,
  output logic [2:0]       st_region,
  output logic [15:0]      st_median,
  output logic [15:0]      st_rms
);

  localparam int SUM_WIDTH = 36;
  localparam int ROOT_BITS = 36;
  localparam int ROOT_STEPS = ROOT_BITS / 2;

  // Only the charged slots count, so a region has at most eight values and is
  // complete when its charged probes are (a set of half 0 or 1).
  logic insert;
  logic close;

  assign insert = al_valid & ~al_cand[3] & al_occupied & al_charged & al_pileup & (al_alpha != '0);
  assign close = al_set_done & (al_set_half != 2'd2);

  // CONTROL
  // work_step_q[k] marks step k after a close: 0 median, 1 to 4 deviations,
  // 2 to 5 products, 3 to 6 accumulation, 7 final add and root load.
  logic [7:0] work_step_q;
  logic [4:0] root_step_q;  // remaining root iterations
  logic       finish_q;
  logic       st_valid_q;
  logic       root_load;
  logic       root_active;
  logic       root_done;

  assign root_load = work_step_q[7];
  assign root_active = root_step_q != '0;
  assign root_done = root_step_q == 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_step_q <= '0;
      root_step_q <= '0;
      finish_q <= 1'b0;
      st_valid_q <= 1'b0;
    end else begin
      work_step_q <= {work_step_q[6:0], close};
      if (root_load) begin
        root_step_q <= 5'(ROOT_STEPS);
      end else if (root_active) begin
        root_step_q <= root_step_q - 5'd1;
      end
      finish_q <= root_done;
      st_valid_q <= finish_q;
    end
  end

  assign st_valid = st_valid_q;

  // CLOCK GATE
  logic stats_enable;
  logic gclk;

  assign stats_enable = insert | close | (|work_step_q) | root_active | finish_q | ~rst_n;

  clock_gate u_gate (
    .clk(clk),
    .enable(stats_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // SORTED COLLECTION
  // Each value is inserted in order as it arrives. An alpha seen in the cycle
  // of the close belongs to the set being closed.
  logic [7:0][15:0] sorted_q;
  logic [3:0]       count_q;
  logic [7:0]       below;
  logic [7:0][15:0] sorted_next;
  logic [3:0]       count_next;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      below[i] = (4'(i) < count_q) && (sorted_q[i] <= al_alpha);
    end
  end

  always_comb begin
    sorted_next = sorted_q;
    count_next = count_q;
    if (insert) begin
      count_next = count_q + 4'd1;
      if (!below[0]) begin
        sorted_next[0] = al_alpha;
      end
      for (int i = 1; i < 8; i++) begin
        if (!below[i]) begin
          sorted_next[i] = below[i-1] ? al_alpha : sorted_q[i-1];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (close) begin
      count_q <= '0;
    end else begin
      count_q <= count_next;
    end
    sorted_q <= sorted_next;
  end

  // WORK COPY
  // The deviation steps shift the values down by two, so they always read
  // entries 0 and 1. present_q marks the entries that hold a value.
  logic [7:0][15:0] work_value_q;
  logic [7:0]       present_q;
  logic [3:0]       work_count_q;
  logic [1:0]       work_slot_q;
  logic [2:0]       work_region_q;
  logic [7:0]       present_next;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      present_next[i] = 4'(i) < count_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (close) begin
      work_value_q <= sorted_next;
      present_q <= present_next;
      work_count_q <= count_next;
      work_slot_q <= al_set_slot;
      work_region_q <= al_set_region;
    end else if (|work_step_q[4:1]) begin
      work_value_q <= {32'd0, work_value_q[7:2]};
      present_q <= {2'b00, present_q[7:2]};
    end
  end

  // MEDIAN
  // With L = (n-1)/2 the median is (s[L] + s[L+1] + 1) / 2 for even n and
  // (s[L] + s[L] + 1) / 2 for odd n.
  logic [1:0]  middle;
  logic [15:0] lower_value;
  logic [15:0] upper_value;
  logic [16:0] middle_sum;
  logic [15:0] median_q;

  assign middle = 2'((work_count_q - 4'd1) >> 1);
  assign lower_value = work_value_q[middle];
  assign upper_value = work_count_q[0] ? lower_value : work_value_q[3'(middle) + 3'd1];
  assign middle_sum = 17'(lower_value) + 17'(upper_value) + 17'd1;

  always_ff @(posedge gclk) begin
    if (work_step_q[0]) begin
      median_q <= middle_sum[16:1];
    end
  end

  // DEVIATIONS
  function automatic logic [15:0] distance(input logic [15:0] value, input logic [15:0] centre);
    return (value >= centre) ? value - centre : centre - value;
  endfunction

  logic [1:0][15:0] deviation_q;

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 2; k++) begin
      deviation_q[k] <= present_q[k] ? distance(work_value_q[k], median_q) : '0;
    end
  end

  // SQUARES
  // A deviation d = 256h + l is squared as three 8-bit products,
  // d^2 = (h*h << 16) + (h*l << 9) + l*l, added in the accumulator.
  logic [1:0][15:0] high_square_q;
  logic [1:0][15:0] cross_q;
  logic [1:0][15:0] low_square_q;

  for (genvar k = 0; k < 2; k++) begin : g_square
    logic [7:0] high;
    logic [7:0] low;

    assign high = deviation_q[k][15:8];
    assign low = deviation_q[k][7:0];

    always_ff @(posedge gclk) begin
      high_square_q[k] <= high * high;
      cross_q[k] <= high * low;
      low_square_q[k] <= low * low;
    end
  end

  // ACCUMULATION
  // The sum stays in carry-save form until the final add. It starts at n/2,
  // the rounding term of the division by n.
  function automatic logic [2*SUM_WIDTH-1:0] compress(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b,
    input logic [SUM_WIDTH-1:0] c
  );
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [SUM_WIDTH-1:0]   acc_sum_q;
  logic [SUM_WIDTH-1:0]   acc_carry_q;
  logic [2*SUM_WIDTH-1:0] level1a;
  logic [2*SUM_WIDTH-1:0] level1b;
  logic [2*SUM_WIDTH-1:0] level2a;
  logic [2*SUM_WIDTH-1:0] level2b;
  logic [2*SUM_WIDTH-1:0] level3;
  logic [2*SUM_WIDTH-1:0] level4;

  assign level1a = compress(acc_sum_q, acc_carry_q, SUM_WIDTH'(high_square_q[0]) << 16);
  assign level1b = compress(SUM_WIDTH'(cross_q[0]) << 9, SUM_WIDTH'(low_square_q[0]),
                            SUM_WIDTH'(high_square_q[1]) << 16);
  assign level2a = compress(level1a[SUM_WIDTH-1:0], level1a[2*SUM_WIDTH-1:SUM_WIDTH], level1b[SUM_WIDTH-1:0]);
  assign level2b = compress(level1b[2*SUM_WIDTH-1:SUM_WIDTH], SUM_WIDTH'(cross_q[1]) << 9,
                            SUM_WIDTH'(low_square_q[1]));
  assign level3 = compress(level2a[SUM_WIDTH-1:0], level2a[2*SUM_WIDTH-1:SUM_WIDTH], level2b[SUM_WIDTH-1:0]);
  assign level4 = compress(level3[SUM_WIDTH-1:0], level3[2*SUM_WIDTH-1:SUM_WIDTH],
                           level2b[2*SUM_WIDTH-1:SUM_WIDTH]);

  always_ff @(posedge gclk) begin
    if (work_step_q[0]) begin
      acc_sum_q <= SUM_WIDTH'(work_count_q >> 1);
      acc_carry_q <= '0;
    end else if (|work_step_q[6:3]) begin
      acc_sum_q <= level4[SUM_WIDTH-1:0];
      acc_carry_q <= level4[2*SUM_WIDTH-1:SUM_WIDTH];
    end
  end

  // ROOT
  // rms = isqrt((S + n/2) / n) is the largest r with n*r*r <= S + n/2. The
  // digit recurrence takes two bits of S + n/2 a cycle and keeps
  // e = X - n*r*r (below 2^20) and b = n*r, so the division by n needs no
  // divider.
  logic [ROOT_BITS-1:0] root_x_q;
  logic [21:0]          root_e_q;
  logic [21:0]          root_b_q;
  logic [15:0]          root_r_q;
  logic [3:0]           root_n_q;
  logic [15:0]          root_median_q;
  logic [1:0]           root_slot_q;
  logic [2:0]           root_region_q;
  logic [ROOT_BITS-1:0] spread;
  logic [23:0]          shifted_e;
  logic [23:0]          trial_e;

  assign spread = acc_sum_q + acc_carry_q;
  assign shifted_e = {root_e_q, root_x_q[ROOT_BITS-1:ROOT_BITS-2]};
  assign trial_e = shifted_e - 24'({root_b_q, 2'b00}) - 24'(root_n_q);

  always_ff @(posedge gclk) begin
    if (root_load) begin
      root_x_q <= spread;
      root_e_q <= '0;
      root_b_q <= '0;
      root_r_q <= '0;
      root_n_q <= work_count_q;
      root_median_q <= median_q;
      root_slot_q <= work_slot_q;
      root_region_q <= work_region_q;
    end else if (root_active) begin
      root_x_q <= root_x_q << 2;
      if (!trial_e[23]) begin
        root_e_q <= trial_e[21:0];
        root_b_q <= (root_b_q << 1) + 22'(root_n_q);
        root_r_q <= {root_r_q[14:0], 1'b1};
      end else begin
        root_e_q <= shifted_e[21:0];
        root_b_q <= root_b_q << 1;
        root_r_q <= {root_r_q[14:0], 1'b0};
      end
    end
  end

  // RESULT
  // Fewer than two values fall back to the slot's configured median and RMS.
  // The RMS floor and a minimum of 1 keep the weight's divisor nonzero.
  logic        fallback;
  logic [15:0] rms_chosen;
  logic [15:0] rms_floor;
  logic [15:0] median_out_q;
  logic [15:0] rms_out_q;
  logic [2:0]  region_out_q;

  assign fallback = root_n_q < 4'd2;
  assign rms_chosen = fallback ? snap_rms[root_slot_q] : root_r_q;
  assign rms_floor = (snap_floor[root_slot_q] == '0) ? 16'd1 : snap_floor[root_slot_q];

  always_ff @(posedge gclk) begin
    if (finish_q) begin
      median_out_q <= fallback ? snap_median[root_slot_q] : root_median_q;
      rms_out_q <= (rms_chosen > rms_floor) ? rms_chosen : rms_floor;
      region_out_q <= root_region_q;
    end
  end

  assign st_region = region_out_q;
  assign st_median = median_out_q;
  assign st_rms = rms_out_q;

endmodule
