`timescale 1ns/1ps

module tb_occ;

  localparam real MCLK_PERIOD = 12.0;
  localparam real ACLK_PERIOD = 13.333;
  localparam real SCLK_PERIOD = 40.0;
  localparam real SCLK_SETUP = 40.0;
  localparam real SCLK_HOLD = 120.0;
  localparam int SHIFT_PULSES = 12;
  localparam int RCLK_PULSES = 3;

  logic mclk = 1'b0;
  logic aclk = 1'b0;
  logic sclk = 1'b0;
  logic test_mode = 1'b0;
  logic test_se = 1'b0;
  logic test_trigger = 1'b0;
  logic test_domain = 1'b0;
  logic mclk_core;
  logic aclk_core;

  int passed = 0;
  int failed = 0;
  int pattern = 0;
  bit scramble = 1'b0;

  clock_controller u_mclk (
    .func_clk          (mclk),
    .scan_clk          (sclk),
    .test_mode         (test_mode),
    .test_se           (test_se),
    .test_trigger      (test_trigger),
    .test_domain_match (~test_domain),
    .clk_out           (mclk_core)
  );

  clock_controller u_aclk (
    .func_clk          (aclk),
    .scan_clk          (sclk),
    .test_mode         (test_mode),
    .test_se           (test_se),
    .test_trigger      (test_trigger),
    .test_domain_match (test_domain),
    .clk_out           (aclk_core)
  );

  // free-running functional clocks with unrelated phases
  initial begin
    #3.1;
    forever #(MCLK_PERIOD / 2.0) mclk = ~mclk;
  end

  initial begin
    #5.7;
    forever #(ACLK_PERIOD / 2.0) aclk = ~aclk;
  end

  // pulse counters and widths at clk_out, index 0 mclk and 1 aclk
  int core_count [2];
  int func_count [2];
  realtime last_rise [2];
  realtime last_fall [2];
  realtime first_rise [2];
  realtime second_rise [2];
  realtime min_high [2];
  realtime min_low [2];
  realtime max_switch [2];
  realtime last_pin_edge = 0.0;
  bit measuring = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  task automatic on_rise(input int d);
    if (measuring && last_fall[d] > 0.0 && $realtime - last_fall[d] < min_low[d]) begin
      min_low[d] = $realtime - last_fall[d];
    end
    if (core_count[d] == 0) begin
      first_rise[d] = $realtime;
    end
    if (core_count[d] == 1) begin
      second_rise[d] = $realtime;
    end
    core_count[d]++;
    last_rise[d] = $realtime;
  endtask

  task automatic on_fall(input int d);
    if (measuring && last_rise[d] > 0.0 && $realtime - last_rise[d] < min_high[d]) begin
      min_high[d] = $realtime - last_rise[d];
    end
    last_fall[d] = $realtime;
  endtask

  always @(posedge mclk_core) on_rise(0);
  always @(negedge mclk_core) on_fall(0);
  always @(posedge aclk_core) on_rise(1);
  always @(negedge aclk_core) on_fall(1);
  always @(posedge mclk) func_count[0]++;
  always @(posedge aclk) func_count[1]++;

  // a clock output must never be unknown once the controllers have settled
  always @(mclk_core) begin
    if (measuring && mclk_core !== 1'b0 && mclk_core !== 1'b1) begin
      check(1'b0, "mclk_core unknown");
    end
  end

  always @(aclk_core) begin
    if (measuring && aclk_core !== 1'b0 && aclk_core !== 1'b1) begin
      check(1'b0, "aclk_core unknown");
    end
  end

  // every select change must find both mux inputs low
  realtime gated_rise [2];

  always @(posedge u_mclk.gated_clk) gated_rise[0] = $realtime;
  always @(posedge u_aclk.gated_clk) gated_rise[1] = $realtime;

  `define SELECT_WATCH(inst, d, fclk, name, period) \
    always @(inst.select_q) begin \
      if (measuring) begin \
        check(inst.gated_clk === 1'b0 && sclk === 1'b0, {name, " select changed with a clock input high"}); \
        check($realtime - gated_rise[d] > 2.5 * period - 0.01, {name, " select changed less than two cycles after the last gated pulse"}); \
        if ($realtime - last_pin_edge > max_switch[d]) max_switch[d] = $realtime - last_pin_edge; \
      end \
    end \
    always @(inst.scan_hold) begin \
      if (measuring) begin \
        check(fclk === 1'b0 && sclk === 1'b0, {name, " controller clock select changed with a clock input high"}); \
      end \
    end

  `SELECT_WATCH(u_mclk, 0, mclk, "u_mclk", MCLK_PERIOD)
  `SELECT_WATCH(u_aclk, 1, aclk, "u_aclk", ACLK_PERIOD)

  // the hold gate is an OR with func_clk, so its other inputs may change only
  // while func_clk is high, and never with sclk
  `define HOLD_WATCH(inst, fclk, name) \
    always @(inst.u_hold_or.B or inst.u_hold_or.C) begin \
      if (measuring) begin \
        check(fclk === 1'b1, {name, " hold gate input changed with func_clk low"}); \
      end \
    end

  `HOLD_WATCH(u_mclk, mclk, "u_mclk")
  `HOLD_WATCH(u_aclk, aclk, "u_aclk")

  // scan data in the controller flops
  // The flops have no scan multiplexer before synthesis, so the bench writes
  // the bits that a load would leave in them after each shift edge.
  `define SCAN_LOAD(inst, value) \
    begin \
      inst.select_ff = value[0]; \
      inst.gate_ff = value[1]; \
      inst.pulse_ff = value[2]; \
      inst.trigger_seen_ff = value[3]; \
      inst.shift_history = value[5:4]; \
      inst.u_sync.first = value[9:6]; \
      inst.u_sync.second = value[13:10]; \
    end

  // controller clock pulses, which must be sclk's alone during a shift
  int occ_count[2];

  always @(posedge u_mclk.occ_clk) begin
    occ_count[0]++;
  end

  always @(posedge u_aclk.occ_clk) begin
    occ_count[1]++;
  end

  always @(posedge u_mclk.occ_clk) begin
    if (scramble && u_mclk.scan_hold === 1'b1) begin
      logic [13:0] value;
      #0.5;
      value = $urandom;
      `SCAN_LOAD(u_mclk, value)
    end
  end

  always @(posedge u_aclk.occ_clk) begin
    if (scramble && u_aclk.scan_hold === 1'b1) begin
      logic [13:0] value;
      #0.5;
      value = $urandom;
      `SCAN_LOAD(u_aclk, value)
    end
  end

  // states left by the last shift edge, chosen to look like a trigger edge,
  // an open capture window or a pending switch
  function automatic logic [13:0] end_of_load(input int number);
    // fields: synchroniser outputs and first stages (trigger, match, capture,
    // shift), shift history, trigger seen, pulse, gate, select
    case (number % 6)
      0: end_of_load = 14'h3fff;
      1: end_of_load = {4'b1110, 4'b1110, 2'b00, 1'b0, 1'b1, 1'b1, 1'b0};
      2: end_of_load = {4'b0110, 4'b1110, 2'b00, 1'b0, 1'b0, 1'b0, 1'b0};
      3: end_of_load = {4'b1110, 4'b1110, 2'b00, 1'b0, 1'b0, 1'b0, 1'b1};
      default: end_of_load = 14'($urandom);
    endcase
  endfunction

  task automatic reset_counts();
    for (int d = 0; d < 2; d++) begin
      core_count[d] = 0;
      func_count[d] = 0;
      first_rise[d] = 0.0;
      second_rise[d] = 0.0;
    end
  endtask

  task automatic align(input int reference, input int offset);
    if (reference == 0) begin
      @(posedge mclk);
    end else begin
      @(posedge aclk);
    end
    #(offset * 1.0);
  endtask

  task automatic sclk_pulses(input int count);
    repeat (count) begin
      #(SCLK_PERIOD / 2.0) sclk = 1'b1;
      #(SCLK_PERIOD / 2.0) sclk = 1'b0;
    end
  endtask

  task automatic pins(input logic mode, input logic enable, input int reference, input int offset);
    #(SCLK_SETUP);
    align(reference, offset);
    test_mode = mode;
    test_se = enable;
    last_pin_edge = $realtime;
    #(SCLK_HOLD);
  endtask

  task automatic check_selects(input logic expected, input string where);
    check(u_mclk.select_q === expected && u_aclk.select_q === expected,
          $sformatf("%s: select not settled within the sclk hold time", where));
  endtask

  task automatic shift(input string where);
    logic [13:0] value;
    reset_counts();
    occ_count[0] = 0;
    occ_count[1] = 0;
    scramble = 1'b1;
    sclk_pulses(SHIFT_PULSES);
    scramble = 1'b0;
    check(occ_count[0] == SHIFT_PULSES && occ_count[1] == SHIFT_PULSES,
          $sformatf("%s: controller clock pulses %0d %0d, expected %0d", where, occ_count[0], occ_count[1], SHIFT_PULSES));
    value = end_of_load(pattern);
    pattern++;
    `SCAN_LOAD(u_mclk, value)
    value = end_of_load(pattern);
    pattern++;
    `SCAN_LOAD(u_aclk, value)
    check(core_count[0] == SHIFT_PULSES && core_count[1] == SHIFT_PULSES,
          $sformatf("%s: shift pulses %0d %0d, expected %0d", where, core_count[0], core_count[1], SHIFT_PULSES));
  endtask

  task automatic capture(input logic domain, input int reference, input int offset, input string where);
    int other;
    int target;
    target = domain ? 1 : 0;
    other = domain ? 0 : 1;
    reset_counts();
    #(SCLK_SETUP);
    align(reference, offset);
    test_se = 1'b0;
    last_pin_edge = $realtime;
    // on odd phases the trigger rises before the controllers have switched
    if (offset % 2 == 1) begin
      #(offset * 3.0);
      test_trigger = 1'b1;
      #(SCLK_HOLD - offset * 3.0);
    end else begin
      #(SCLK_HOLD);
    end
    check_selects(1'b0, where);
    sclk_pulses(RCLK_PULSES);
    if (offset % 2 == 0) begin
      align(reference, offset);
      test_trigger = 1'b1;
    end
    #100.0;
    test_trigger = 1'b0;
    sclk_pulses(RCLK_PULSES);
    #200.0;
    check(core_count[target] == 2,
          $sformatf("%s: %0d capture pulses in the named domain", where, core_count[target]));
    check(core_count[other] == 0,
          $sformatf("%s: %0d capture pulses in the other domain", where, core_count[other]));
    if (core_count[target] == 2) begin
      check(second_rise[target] - first_rise[target] < (domain ? ACLK_PERIOD : MCLK_PERIOD) + 0.01,
            $sformatf("%s: capture pulses %0.3f ns apart", where, second_rise[target] - first_rise[target]));
    end
    #(SCLK_SETUP);
  endtask

  task automatic functional(input string where);
    int start_core [2];
    int start_func [2];
    repeat (6) @(posedge aclk);
    #1.0;
    for (int d = 0; d < 2; d++) begin
      start_core[d] = core_count[d];
      start_func[d] = func_count[d];
    end
    repeat (40) @(posedge aclk);
    #1.0;
    for (int d = 0; d < 2; d++) begin
      check(core_count[d] - start_core[d] == func_count[d] - start_func[d],
            $sformatf("%s: domain %0d gave %0d pulses for %0d functional", where, d,
                      core_count[d] - start_core[d], func_count[d] - start_func[d]));
    end
  endtask

  task automatic sweep_step(input int reference, input int offset);
    string tag;
    tag = $sformatf("%s phase %0d ns", reference == 0 ? "mclk" : "aclk", offset);
    test_domain = offset[0];
    pins(1'b1, 1'b1, reference, offset);
    check_selects(1'b1, {tag, " func to shift"});
    shift({tag, " first load"});
    capture(test_domain, reference, offset, {tag, " shift to capture"});
    pins(1'b1, 1'b1, reference, offset);
    check_selects(1'b1, {tag, " capture to shift"});
    test_domain = ~test_domain;
    shift({tag, " second load"});
    capture(test_domain, reference, offset, {tag, " shift to capture, other domain"});
    pins(1'b1, 1'b1, reference, offset);
    check_selects(1'b1, {tag, " capture to shift, other domain"});
    shift({tag, " unload"});
    pins(1'b0, 1'b0, reference, offset);
    check_selects(1'b0, {tag, " shift to func"});
    functional({tag, " after shift to func"});
  endtask

  initial begin
    for (int d = 0; d < 2; d++) begin
      min_high[d] = 1.0e9;
      min_low[d] = 1.0e9;
      max_switch[d] = 0.0;
    end
    // every flop and latch starts unknown, as after power-up
    #300.0;
    measuring = 1'b1;
    functional("power-up");
    for (int offset = 0; offset < 12; offset++) begin
      sweep_step(0, offset);
    end
    for (int offset = 0; offset < 14; offset++) begin
      sweep_step(1, offset);
    end
    measuring = 1'b0;
    check(min_high[0] > MCLK_PERIOD / 2.0 - 0.01 && min_low[0] > MCLK_PERIOD / 2.0 - 0.01,
          $sformatf("mclk_core narrowest high %0.3f ns, low %0.3f ns", min_high[0], min_low[0]));
    check(min_high[1] > ACLK_PERIOD / 2.0 - 0.01 && min_low[1] > ACLK_PERIOD / 2.0 - 0.01,
          $sformatf("aclk_core narrowest high %0.3f ns, low %0.3f ns", min_high[1], min_low[1]));
    $display("narrowest high and low: mclk_core %0.3f %0.3f ns, aclk_core %0.3f %0.3f ns",
             min_high[0], min_low[0], min_high[1], min_low[1]);
    $display("latest select change after a pin edge: mclk %0.3f ns, aclk %0.3f ns",
             max_switch[0], max_switch[1]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("watchdog: simulation did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
