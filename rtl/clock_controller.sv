module clock_controller (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic test_se,
  input  logic test_trigger,
  input  logic test_domain_match,
  output logic clk_out
);

  logic shift_request;
  logic capture_request;
  logic shift_high;
  logic scan_hold_d;
  logic scan_hold;
  logic clear_high;
  logic clear_low;
  logic tail_high;
  logic tail_low;
  logic clear_all;
  logic hold_n;
  logic select_q;
  logic gate_q;
  logic occ_clk;
  logic gated_clk;

  logic [3:0] sync_d;
  logic [3:0] sync_q;
  logic shift_sync;
  logic capture_sync;
  logic match_sync;
  logic trigger_sync;

  logic select_ff;
  logic gate_ff;
  logic pulse_ff;
  logic trigger_seen_ff;
  logic [1:0] shift_history;

  logic [2:0] shift_window;
  logic armed;
  logic start;
  logic gate_next;

  assign shift_request = test_mode & test_se;
  assign capture_request = test_mode & ~test_se;

  // shift state in latches
  // The clock select of the controller's own flops and the clear that follows
  // a load are kept in latches on func_clk, because the flops hold scan data
  // and run on sclk during shift.
  sky130_fd_sc_hd__dlxtp_1 u_shift_high (
    .D    (shift_request),
    .GATE (func_clk),
    .Q    (shift_high)
  );

  assign scan_hold_d = shift_high & select_q;

  sky130_fd_sc_hd__dlxtn_1 u_scan_hold (
    .D      (scan_hold_d),
    .GATE_N (func_clk),
    .Q      (scan_hold)
  );

  sky130_fd_sc_hd__dlxtp_1 u_clear_high (
    .D    (scan_hold),
    .GATE (func_clk),
    .Q    (clear_high)
  );

  sky130_fd_sc_hd__dlxtn_1 u_clear_low (
    .D      (clear_high),
    .GATE_N (func_clk),
    .Q      (clear_low)
  );

  // The clear is stretched by one func_clk cycle in latches rather than in a
  // flop on the controller clock, so that nothing clocked by sclk reaches the
  // hold gate below.
  sky130_fd_sc_hd__dlxtp_1 u_tail_high (
    .D    (clear_low),
    .GATE (func_clk),
    .Q    (tail_high)
  );

  sky130_fd_sc_hd__dlxtn_1 u_tail_low (
    .D      (tail_high),
    .GATE_N (func_clk),
    .Q      (tail_low)
  );

  // select and gate enable latches
  // Both open only in the low phase of func_clk and stay closed from the end
  // of the switch to sclk until two edges after test_se falls, when every
  // flop below has been cleared. The hold inputs change only in the high
  // phase.
  sky130_fd_sc_hd__or3_1 u_hold_or (
    .A (func_clk),
    .B (clear_high),
    .C (tail_high),
    .X (hold_n)
  );

  sky130_fd_sc_hd__dlxtn_1 u_select_hold (
    .D      (select_ff),
    .GATE_N (hold_n),
    .Q      (select_q)
  );

  sky130_fd_sc_hd__dlxtn_1 u_gate_hold (
    .D      (gate_ff),
    .GATE_N (hold_n),
    .Q      (gate_q)
  );

  // clock path
  clock_gate u_gate (
    .clk         (func_clk),
    .enable      (gate_q),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  clock_mux u_select (
    .clk0    (gated_clk),
    .clk1    (scan_clk),
    .select  (select_q),
    .clk_out (clk_out)
  );

  // controller clock, sclk while the domain shifts
  clock_mux u_occ_select (
    .clk0    (func_clk),
    .clk1    (scan_clk),
    .select  (scan_hold),
    .clk_out (occ_clk)
  );

  // pin synchronisers
  // They have no reset, because a reset would stop the chain during shift.
  // The clear loads them with a shift request instead, so that the select
  // stays on sclk until the pins have been sampled twice.
  assign clear_all = clear_low | tail_low;
  assign sync_d[0] = shift_request | clear_all;
  assign sync_d[1] = capture_request & ~clear_all;
  assign sync_d[2] = test_domain_match & ~clear_all;
  assign sync_d[3] = test_trigger & ~clear_all;

  sync_cell #(
    .WIDTH (4)
  ) u_sync (
    .clk   (occ_clk),
    .rst_n (1'b1),
    .d     (sync_d),
    .q     (sync_q)
  );

  assign shift_sync = sync_q[0];
  assign capture_sync = sync_q[1];
  assign match_sync = sync_q[2];
  assign trigger_sync = sync_q[3];

  // mode switch and capture window
  // The select follows three cycles of shift requests and the gate opens only
  // after three cycles without one, so the gate is closed for two cycles on
  // each side of a select change. Both are functions of pin history alone,
  // which also brings the controller out of an unknown state in functional
  // mode.
  assign shift_window = {shift_history, shift_sync};
  assign armed = capture_sync & ~(|shift_window) & ~select_ff;
  assign start = armed & match_sync & trigger_sync & ~trigger_seen_ff;

  always_comb begin
    if ((|shift_window) | select_ff) begin
      gate_next = 1'b0;
    end else if (capture_sync) begin
      gate_next = start | pulse_ff;
    end else begin
      gate_next = 1'b1;
    end
  end

  always_ff @(posedge occ_clk) begin
    if (clear_all) begin
      shift_history <= 2'b11;
      select_ff <= 1'b1;
      gate_ff <= 1'b0;
      pulse_ff <= 1'b0;
      trigger_seen_ff <= 1'b0;
    end else begin
      shift_history <= shift_window[1:0];
      select_ff <= &shift_window;
      gate_ff <= gate_next;
      pulse_ff <= start;
      if (armed | ~capture_sync) begin
        trigger_seen_ff <= trigger_sync;
      end
    end
  end

endmodule
