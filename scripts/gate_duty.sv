// Enable duty of the power revision's clock gates over one bench run.
module gate_duty_counter #(
  parameter string NAME = "",
  parameter int    FLOPS = 0
) (
  input logic clk,
  input logic rst_n,
  input logic enable
);

  longint cycles = 0;
  longint enabled = 0;
  real    duty;

  // Cycles in reset are not counted
  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      if (enable) begin
        enabled <= enabled + 1;
      end
    end
  end

  final begin
    duty = (cycles == 0) ? 1.0 : real'(enabled) / real'(cycles);
    $display("GATE %-56s flops %4d cycles %8d duty %.4f saved %7.1f", NAME, FLOPS, cycles, duty,
             real'(FLOPS) * (1.0 - duty));
  end

endmodule

// The lanes' main gate, with the cycles in which its neighbour contributes nothing
module lane_duty_counter #(
  parameter int FLOPS = 0
) (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic nb_valid,
  input logic nb_contrib
);

  longint cycles = 0;
  longint enabled = 0;
  longint idle_valid = 0;
  real    duty;
  real    idle;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      if (enable) begin
        enabled <= enabled + 1;
      end
      if (nb_valid && !nb_contrib) begin
        idle_valid <= idle_valid + 1;
      end
    end
  end

  final begin
    duty = (cycles == 0) ? 1.0 : real'(enabled) / real'(cycles);
    idle = (cycles == 0) ? 0.0 : real'(idle_valid) / real'(cycles);
    $display("LANE %m flops %4d cycles %8d duty %.4f noncontributing %.4f", FLOPS, cycles, duty, idle);
  end

endmodule

// WEIGHT
bind weight gate_duty_counter #(.NAME("u_weight.g_gates.u_pipe_gate"), .FLOPS(801))
  u_pipe_duty (.clk(clk), .rst_n(rst_n), .enable(g_gates.u_pipe_gate.enable));
bind weight gate_duty_counter #(.NAME("u_weight.g_gates.u_stats_gate"), .FLOPS(214))
  u_stats_duty (.clk(clk), .rst_n(rst_n), .enable(g_gates.u_stats_gate.enable));

// ALPHA COLLECT
bind alpha_collect gate_duty_counter #(.NAME("u_collect.g_gates.u_delay_gate"), .FLOPS(150))
  u_delay_duty (.clk(clk), .rst_n(rst_n), .enable(g_gates.u_delay_gate.enable));
bind alpha_collect gate_duty_counter #(.NAME("u_collect.g_gates.u_serial_gate"), .FLOPS(157))
  u_serial_duty (.clk(clk), .rst_n(rst_n), .enable(g_gates.u_serial_gate.enable));
bind alpha_collect gate_duty_counter #(.NAME("u_collect.g_entry[0].g_gated.u_entry_gate"), .FLOPS(30))
  u_entry0_duty (.clk(clk), .rst_n(rst_n), .enable(g_entry[0].g_gated.u_entry_gate.enable));
bind alpha_collect gate_duty_counter #(.NAME("u_collect.g_entry[1].g_gated.u_entry_gate"), .FLOPS(30))
  u_entry1_duty (.clk(clk), .rst_n(rst_n), .enable(g_entry[1].g_gated.u_entry_gate.enable));
bind alpha_collect gate_duty_counter #(.NAME("u_collect.g_entry[2].g_gated.u_entry_gate"), .FLOPS(30))
  u_entry2_duty (.clk(clk), .rst_n(rst_n), .enable(g_entry[2].g_gated.u_entry_gate.enable));
bind alpha_collect gate_duty_counter #(.NAME("u_collect.g_entry[3].g_gated.u_entry_gate"), .FLOPS(30))
  u_entry3_duty (.clk(clk), .rst_n(rst_n), .enable(g_entry[3].g_gated.u_entry_gate.enable));
bind alpha_collect gate_duty_counter #(.NAME("u_collect.g_entry[4].g_gated.u_entry_gate"), .FLOPS(30))
  u_entry4_duty (.clk(clk), .rst_n(rst_n), .enable(g_entry[4].g_gated.u_entry_gate.enable));
bind alpha_collect gate_duty_counter #(.NAME("u_collect.g_entry[5].g_gated.u_entry_gate"), .FLOPS(30))
  u_entry5_duty (.clk(clk), .rst_n(rst_n), .enable(g_entry[5].g_gated.u_entry_gate.enable));
bind alpha_collect gate_duty_counter #(.NAME("u_collect.g_entry[6].g_gated.u_entry_gate"), .FLOPS(30))
  u_entry6_duty (.clk(clk), .rst_n(rst_n), .enable(g_entry[6].g_gated.u_entry_gate.enable));
bind alpha_collect gate_duty_counter #(.NAME("u_collect.g_entry[7].g_gated.u_entry_gate"), .FLOPS(30))
  u_entry7_duty (.clk(clk), .rst_n(rst_n), .enable(g_entry[7].g_gated.u_entry_gate.enable));
bind alpha_collect gate_duty_counter #(.NAME("u_collect.g_entry[8].g_gated.u_entry_gate"), .FLOPS(30))
  u_entry8_duty (.clk(clk), .rst_n(rst_n), .enable(g_entry[8].g_gated.u_entry_gate.enable));
bind alpha_collect gate_duty_counter #(.NAME("u_collect.g_entry[9].g_gated.u_entry_gate"), .FLOPS(30))
  u_entry9_duty (.clk(clk), .rst_n(rst_n), .enable(g_entry[9].g_gated.u_entry_gate.enable));
bind alpha_collect gate_duty_counter #(.NAME("u_collect.g_entry[10].g_gated.u_entry_gate"), .FLOPS(30))
  u_entry10_duty (.clk(clk), .rst_n(rst_n), .enable(g_entry[10].g_gated.u_entry_gate.enable));
bind alpha_collect gate_duty_counter #(.NAME("u_collect.g_entry[11].g_gated.u_entry_gate"), .FLOPS(30))
  u_entry11_duty (.clk(clk), .rst_n(rst_n), .enable(g_entry[11].g_gated.u_entry_gate.enable));
bind alpha_collect gate_duty_counter #(.NAME("u_collect.g_entry[12].g_gated.u_entry_gate"), .FLOPS(30))
  u_entry12_duty (.clk(clk), .rst_n(rst_n), .enable(g_entry[12].g_gated.u_entry_gate.enable));
bind alpha_collect gate_duty_counter #(.NAME("u_collect.g_entry[13].g_gated.u_entry_gate"), .FLOPS(30))
  u_entry13_duty (.clk(clk), .rst_n(rst_n), .enable(g_entry[13].g_gated.u_entry_gate.enable));
bind alpha_collect gate_duty_counter #(.NAME("u_collect.g_entry[14].g_gated.u_entry_gate"), .FLOPS(30))
  u_entry14_duty (.clk(clk), .rst_n(rst_n), .enable(g_entry[14].g_gated.u_entry_gate.enable));
bind alpha_collect gate_duty_counter #(.NAME("u_collect.g_entry[15].g_gated.u_entry_gate"), .FLOPS(30))
  u_entry15_duty (.clk(clk), .rst_n(rst_n), .enable(g_entry[15].g_gated.u_entry_gate.enable));

// INGEST
bind ingest gate_duty_counter #(.NAME("u_ingest.g_stage1[0].g_gated.u_stage1_gate"), .FLOPS(63))
  u_stage1_0_duty (.clk(clk), .rst_n(rst_n), .enable(g_stage1[0].g_gated.u_stage1_gate.enable));
bind ingest gate_duty_counter #(.NAME("u_ingest.g_stage1[1].g_gated.u_stage1_gate"), .FLOPS(63))
  u_stage1_1_duty (.clk(clk), .rst_n(rst_n), .enable(g_stage1[1].g_gated.u_stage1_gate.enable));
bind ingest gate_duty_counter #(.NAME("u_ingest.g_stage1[2].g_gated.u_stage1_gate"), .FLOPS(63))
  u_stage1_2_duty (.clk(clk), .rst_n(rst_n), .enable(g_stage1[2].g_gated.u_stage1_gate.enable));
bind ingest gate_duty_counter #(.NAME("u_ingest.g_stage1[3].g_gated.u_stage1_gate"), .FLOPS(63))
  u_stage1_3_duty (.clk(clk), .rst_n(rst_n), .enable(g_stage1[3].g_gated.u_stage1_gate.enable));

// EVENT CONTROL
bind event_control gate_duty_counter #(.NAME("u_event_control.g_snap_gates.g_slot[0].u_snap_gate"), .FLOPS(48))
  u_snap0_duty (.clk(clk), .rst_n(rst_n), .enable(g_snap_gates.g_slot[0].u_snap_gate.enable));
bind event_control gate_duty_counter #(.NAME("u_event_control.g_snap_gates.g_slot[1].u_snap_gate"), .FLOPS(48))
  u_snap1_duty (.clk(clk), .rst_n(rst_n), .enable(g_snap_gates.g_slot[1].u_snap_gate.enable));
bind event_control gate_duty_counter #(.NAME("u_event_control.g_snap_gates.g_slot[2].u_snap_gate"), .FLOPS(48))
  u_snap2_duty (.clk(clk), .rst_n(rst_n), .enable(g_snap_gates.g_slot[2].u_snap_gate.enable));
bind event_control gate_duty_counter #(.NAME("u_event_control.g_snap_gates.g_slot[3].u_snap_gate"), .FLOPS(48))
  u_snap3_duty (.clk(clk), .rst_n(rst_n), .enable(g_snap_gates.g_slot[3].u_snap_gate.enable));
bind event_control gate_duty_counter #(.NAME("u_event_control.g_number_gate.u_number_gate"), .FLOPS(32))
  u_number_duty (.clk(clk), .rst_n(rst_n), .enable(g_number_gate.u_number_gate.enable));
bind event_control gate_duty_counter #(.NAME("u_event_control.g_count_gates.g_counter[0].u_count_gate"), .FLOPS(32))
  u_count0_duty (.clk(clk), .rst_n(rst_n), .enable(g_count_gates.g_counter[0].u_count_gate.enable));
bind event_control gate_duty_counter #(.NAME("u_event_control.g_count_gates.g_counter[1].u_count_gate"), .FLOPS(32))
  u_count1_duty (.clk(clk), .rst_n(rst_n), .enable(g_count_gates.g_counter[1].u_count_gate.enable));
bind event_control gate_duty_counter #(.NAME("u_event_control.g_count_gates.g_counter[2].u_count_gate"), .FLOPS(32))
  u_count2_duty (.clk(clk), .rst_n(rst_n), .enable(g_count_gates.g_counter[2].u_count_gate.enable));
bind event_control gate_duty_counter #(.NAME("u_event_control.g_count_gates.g_counter[3].u_count_gate"), .FLOPS(32))
  u_count3_duty (.clk(clk), .rst_n(rst_n), .enable(g_count_gates.g_counter[3].u_count_gate.enable));

// MET SUMS
bind met_sum gate_duty_counter #(.NAME("u_met_sum.g_sum_gate.u_sum_gate"), .FLOPS(43))
  u_sum_duty (.clk(clk), .rst_n(rst_n), .enable(g_sum_gate.u_sum_gate.enable));

// LANE MAIN GATE, FOR THE TIGHTER-ENABLE ESTIMATE
bind alpha_lane lane_duty_counter #(.FLOPS(157))
  u_lane_duty (.clk(clk), .rst_n(rst_n), .enable(u_clock_gate.enable), .nb_valid(nb_valid), .nb_contrib(nb_contrib));
