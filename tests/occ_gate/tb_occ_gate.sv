`timescale 1ns/1ps

module tb_occ_gate;

  localparam real MCLK_PERIOD = 12.0;
  localparam real ACLK_PERIOD = 13.333;
  localparam real SCLK_PERIOD = 40.0;
  localparam real SCLK_SETUP = 40.0;
  localparam real SCLK_HOLD = 120.0;
  localparam int SHIFT_PULSES = 16;
  localparam int RCLK_PULSES = 3;
  localparam int CAPTURE_PULSES = 2;

  // Rise and fall delays of the clock path differ, so even the free-running clock
  // leaves the controller with one phase a little short of half its period. Every pulse
  // is held against the narrowest one seen in functional mode at the same point.
  localparam real WIDTH_TOLERANCE = 0.01;

  // probe pins of both controllers, the chain and positions of their flops
  `include "occ_gate_probes.svh"

  logic mclk = 1'b0;
  logic aclk = 1'b0;
  logic sclk = 1'b0;
  logic test_mode = 1'b0;
  logic test_se = 1'b0;
  logic test_trigger = 1'b0;
  logic test_domain = 1'b0;
  logic [15:0] test_si = '0;
  wire  [15:0] test_so;

  int passed = 0;
  int failed = 0;
  int pattern = 0;
  string sdf_file;

  iecc dut (
    .mclk            (mclk),
    .aclk            (aclk),
    .rclk            (1'b0),
    .sclk            (sclk),
    .mrst_n          (1'b1),
    .arst_n          (1'b1),
    .rrst_n          (1'b1),
    .axi_awid        (4'd0),
    .axi_awaddr      (32'd0),
    .axi_awlen       (8'd0),
    .axi_awsize      (3'd0),
    .axi_awburst     (2'd0),
    .axi_awvalid     (1'b0),
    .axi_awready     (),
    .axi_wdata       (64'd0),
    .axi_wstrb       (8'd0),
    .axi_wlast       (1'b0),
    .axi_wvalid      (1'b0),
    .axi_wready      (),
    .axi_bid         (),
    .axi_bresp       (),
    .axi_bvalid      (),
    .axi_bready      (1'b0),
    .axi_arid        (4'd0),
    .axi_araddr      (32'd0),
    .axi_arlen       (8'd0),
    .axi_arsize      (3'd0),
    .axi_arburst     (2'd0),
    .axi_arvalid     (1'b0),
    .axi_arready     (),
    .axi_rid         (),
    .axi_rdata       (),
    .axi_rresp       (),
    .axi_rlast       (),
    .axi_rvalid      (),
    .axi_rready      (1'b0),
    .dfi_cs_n        (),
    .dfi_ras_n       (),
    .dfi_cas_n       (),
    .dfi_we_n        (),
    .dfi_cke         (),
    .dfi_bank        (),
    .dfi_address     (),
    .dfi_wrdata_en   (),
    .dfi_wrdata      (),
    .dfi_wrdata_mask (),
    .dfi_rddata_en   (),
    .dfi_rddata      (64'd0),
    .dfi_rddata_valid(1'b0),
    .ring_in_valid   (1'b0),
    .ring_in_data    (16'd0),
    .ring_out_valid  (),
    .ring_out_data   (),
    .test_mode       (test_mode),
    .test_se         (test_se),
    .test_trigger    (test_trigger),
    .test_domain     (test_domain),
    .test_si         (test_si),
    .test_so         (test_so)
  );

  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
      $display("sdf: %s", sdf_file);
    end else begin
      $display("FAIL no SDF file given (+sdf=)");
      $display("0 passed, 1 failed");
      $finish;
    end
  end

  // free-running functional clocks with unrelated phases
  initial begin
    #3.1;
    forever #(MCLK_PERIOD / 2.0) mclk = ~mclk;
  end

  initial begin
    #5.7;
    forever #(ACLK_PERIOD / 2.0) aclk = ~aclk;
  end

  // pulse counters and widths, index 0 and 1 at the controllers' outputs (mclk, aclk),
  // 2 and 3 at the first leaf clock gate of each tree
  localparam int POINTS = 4;
  int core_count [POINTS];
  int func_count [2];
  realtime last_rise [POINTS];
  realtime last_fall [POINTS];
  realtime first_rise [POINTS];
  realtime second_rise [POINTS];
  realtime min_high [POINTS];
  realtime min_low [POINTS];
  realtime functional_high [POINTS];
  realtime functional_low [POINTS];
  realtime max_switch [2];
  realtime last_func_rise [2];
  realtime latency [POINTS];
  realtime last_pin_edge = 0.0;
  bit measuring = 1'b0;
  bit functional_window = 1'b0;
  bit reference_window = 1'b0;
  string point_name [POINTS] = '{"mclk_core", "aclk_core", "mclk leaf", "aclk leaf"};

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  function automatic real half_period(input int point);
    half_period = (point % 2 ? ACLK_PERIOD : MCLK_PERIOD) / 2.0;
  endfunction

  task automatic on_rise(input int point);
    if (measuring && last_fall[point] > 0.0 && $realtime - last_fall[point] < min_low[point]) begin
      min_low[point] = $realtime - last_fall[point];
    end
    if (reference_window && last_fall[point] > 0.0 && $realtime - last_fall[point] < functional_low[point]) begin
      functional_low[point] = $realtime - last_fall[point];
    end
    if (core_count[point] == 0) begin
      first_rise[point] = $realtime;
    end
    if (core_count[point] == 1) begin
      second_rise[point] = $realtime;
    end
    if (functional_window) begin
      latency[point] = $realtime - last_func_rise[point % 2];
    end
    core_count[point]++;
    last_rise[point] = $realtime;
  endtask

  task automatic on_fall(input int point);
    if (measuring && last_rise[point] > 0.0 && $realtime - last_rise[point] < min_high[point]) begin
      min_high[point] = $realtime - last_rise[point];
    end
    if (reference_window && last_rise[point] > 0.0 && $realtime - last_rise[point] < functional_high[point]) begin
      functional_high[point] = $realtime - last_rise[point];
    end
    last_fall[point] = $realtime;
  endtask

  always @(posedge `MCLK_CORE) on_rise(0);
  always @(negedge `MCLK_CORE) on_fall(0);
  always @(posedge `ACLK_CORE) on_rise(1);
  always @(negedge `ACLK_CORE) on_fall(1);
  always @(posedge `MCLK_LEAF) on_rise(2);
  always @(negedge `MCLK_LEAF) on_fall(2);
  always @(posedge `ACLK_LEAF) on_rise(3);
  always @(negedge `ACLK_LEAF) on_fall(3);

  always @(posedge mclk) begin
    func_count[0]++;
    last_func_rise[0] = $realtime;
  end

  always @(posedge aclk) begin
    func_count[1]++;
    last_func_rise[1] = $realtime;
  end

  // a clock must never be unknown once the controllers have settled
  `define KNOWN_WATCH(signal, name) \
    always @(signal) begin \
      if (measuring && signal !== 1'b0 && signal !== 1'b1) begin \
        check(1'b0, {name, " unknown"}); \
      end \
    end

  `KNOWN_WATCH(`MCLK_CORE, "mclk_core")
  `KNOWN_WATCH(`ACLK_CORE, "aclk_core")
  `KNOWN_WATCH(`MCLK_LEAF, "mclk leaf")
  `KNOWN_WATCH(`ACLK_LEAF, "aclk leaf")

  // every select change must find both mux inputs low, at the mux pins
  realtime gated_rise [2];

  always @(posedge `MCLK_GATED) gated_rise[0] = $realtime;
  always @(posedge `ACLK_GATED) gated_rise[1] = $realtime;

  `define SELECT_WATCH(clock, d, name, period) \
    always @(`clock``_SELECT) begin \
      if (measuring) begin \
        check(`clock``_GATED === 1'b0 && `clock``_SCAN === 1'b0, {name, " select changed with a clock input high"}); \
        check($realtime - gated_rise[d] > 2.5 * period - 0.01, {name, " select changed less than two cycles after the last gated pulse"}); \
        if ($realtime - last_pin_edge > max_switch[d]) max_switch[d] = $realtime - last_pin_edge; \
      end \
    end \
    always @(`clock``_OCC_SELECT) begin \
      if (measuring) begin \
        check(`clock``_OCC_FUNC === 1'b0 && `clock``_OCC_SCAN === 1'b0, {name, " controller clock select changed with a clock input high"}); \
      end \
    end

  `SELECT_WATCH(MCLK, 0, "u_mclk_occ", MCLK_PERIOD)
  `SELECT_WATCH(ACLK, 1, "u_aclk_occ", ACLK_PERIOD)

  // the hold gate is an OR with func_clk, so its other inputs may change only
  // while func_clk is high at the gate
  `define HOLD_WATCH(clock, name) \
    always @(`clock``_HOLD_CLEAR or `clock``_HOLD_TAIL) begin \
      if (measuring) begin \
        check(`clock``_HOLD_FUNC === 1'b1, {name, " hold gate input changed with func_clk low"}); \
      end \
    end

  `HOLD_WATCH(MCLK, "u_mclk_occ")
  `HOLD_WATCH(ACLK, "u_aclk_occ")

  // controller clock pulses, which must be sclk's alone during a shift
  int occ_count [2];

  always @(posedge `MCLK_OCC) occ_count[0]++;
  always @(posedge `ACLK_OCC) occ_count[1]++;

  // events of the first capture in each domain, from the fall of test_se
  int captures = 0;
  bit tracing = 1'b0;
  realtime trace_start = 0.0;

  task automatic trace(input string event_name);
    if (tracing) begin
      $display("trace %s %0.3f ns", event_name, $realtime - trace_start);
    end
  endtask

  always @(negedge test_se) trace("test_se fall");
  always @(posedge test_trigger) trace("test_trigger rise");
  always @(`MCLK_SELECT) trace($sformatf("mclk select %b", `MCLK_SELECT));
  always @(`ACLK_SELECT) trace($sformatf("aclk select %b", `ACLK_SELECT));
  always @(`MCLK_CORE) trace($sformatf("mclk_core %b", `MCLK_CORE));
  always @(`ACLK_CORE) trace($sformatf("aclk_core %b", `ACLK_CORE));
  always @(`MCLK_LEAF) trace($sformatf("mclk leaf %b", `MCLK_LEAF));
  always @(`ACLK_LEAF) trace($sformatf("aclk leaf %b", `ACLK_LEAF));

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
    for (int point = 0; point < POINTS; point++) begin
      core_count[point] = 0;
      first_rise[point] = 0.0;
      second_rise[point] = 0.0;
    end
    func_count[0] = 0;
    func_count[1] = 0;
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
    check(`MCLK_SELECT === expected && `ACLK_SELECT === expected,
          $sformatf("%s: select not settled within the sclk hold time", where));
  endtask

  // Scan data reaches the controller flops through their chains. Each edge shifts
  // random bits in, and the last edges leave a chosen state in both controllers.
  task automatic shift(input string where);
    logic [13:0] mclk_value;
    logic [13:0] aclk_value;
    reset_counts();
    occ_count[0] = 0;
    occ_count[1] = 0;
    mclk_value = end_of_load(pattern);
    pattern++;
    aclk_value = end_of_load(pattern);
    pattern++;
    for (int edge_index = 0; edge_index < SHIFT_PULSES; edge_index++) begin
      test_si = 16'($urandom);
      for (int field = 0; field < 14; field++) begin
        if (MCLK_POSITIONS[8 * field +: 8] == SHIFT_PULSES - 1 - edge_index) test_si[MCLK_CHAIN] = mclk_value[field];
        if (ACLK_POSITIONS[8 * field +: 8] == SHIFT_PULSES - 1 - edge_index) test_si[ACLK_CHAIN] = aclk_value[field];
      end
      sclk_pulses(1);
    end
    check(occ_count[0] == SHIFT_PULSES && occ_count[1] == SHIFT_PULSES,
          $sformatf("%s: controller clock pulses %0d %0d, expected %0d", where, occ_count[0], occ_count[1], SHIFT_PULSES));
    for (int point = 0; point < POINTS; point++) begin
      check(core_count[point] == SHIFT_PULSES,
            $sformatf("%s: %0d shift pulses at %s, expected %0d", where, core_count[point], point_name[point], SHIFT_PULSES));
    end
  endtask

  task automatic capture(input logic domain, input int reference, input int offset, input string where);
    int other;
    int target;
    target = domain ? 1 : 0;
    other = domain ? 0 : 1;
    reset_counts();
    #(SCLK_SETUP);
    align(reference, offset);
    tracing = captures < 2;
    trace_start = $realtime;
    captures++;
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
    tracing = 1'b0;
    for (int point = target; point < POINTS; point += 2) begin
      check(core_count[point] == CAPTURE_PULSES,
            $sformatf("%s: %0d capture pulses at %s", where, core_count[point], point_name[point]));
      if (core_count[point] == 2) begin
        check(second_rise[point] - first_rise[point] < 2.0 * half_period(point) + 0.05,
              $sformatf("%s: capture pulses %0.3f ns apart at %s", where, second_rise[point] - first_rise[point],
                        point_name[point]));
      end
    end
    for (int point = other; point < POINTS; point += 2) begin
      check(core_count[point] == 0,
            $sformatf("%s: %0d capture pulses at %s, the other domain", where, core_count[point], point_name[point]));
    end
    #(SCLK_SETUP);
  endtask

  // Functional pulses are counted at the pins and, one insertion delay later, at
  // each observed point, so that an edge in flight is not counted on one side only.
  int sampled [POINTS];

  task automatic sample_points();
    realtime waited;
    bit done [POINTS];
    int next;
    waited = 0.0;
    for (int point = 0; point < POINTS; point++) done[point] = 1'b0;
    for (int step = 0; step < POINTS; step++) begin
      next = -1;
      for (int point = 0; point < POINTS; point++) begin
        if (!done[point] && (next < 0 || latency[point] < latency[next])) next = point;
      end
      #(latency[next] - waited);
      waited = latency[next];
      sampled[next] = core_count[next];
      done[next] = 1'b1;
    end
  endtask

  task automatic functional(input string where);
    int start_core [POINTS];
    int start_func [2];
    int end_func [2];
    functional_window = 1'b1;
    repeat (6) @(posedge aclk);
    #1.0;
    start_func[0] = func_count[0];
    start_func[1] = func_count[1];
    sample_points();
    for (int point = 0; point < POINTS; point++) start_core[point] = sampled[point];
    reference_window = 1'b1;
    repeat (40) @(posedge aclk);
    #1.0;
    end_func[0] = func_count[0];
    end_func[1] = func_count[1];
    reference_window = 1'b0;
    sample_points();
    functional_window = 1'b0;
    for (int point = 0; point < POINTS; point++) begin
      check(sampled[point] - start_core[point] == end_func[point % 2] - start_func[point % 2],
            $sformatf("%s: %0d pulses at %s for %0d functional", where, sampled[point] - start_core[point],
                      point_name[point], end_func[point % 2] - start_func[point % 2]));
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
    for (int point = 0; point < POINTS; point++) begin
      min_high[point] = 1.0e9;
      min_low[point] = 1.0e9;
      functional_high[point] = 1.0e9;
      functional_low[point] = 1.0e9;
      latency[point] = 0.0;
    end
    max_switch[0] = 0.0;
    max_switch[1] = 0.0;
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
    for (int point = 0; point < POINTS; point++) begin
      check(min_high[point] > functional_high[point] - WIDTH_TOLERANCE && min_low[point] > functional_low[point] - WIDTH_TOLERANCE,
            $sformatf("%s narrowest high %0.3f ns, low %0.3f ns, against %0.3f and %0.3f ns in functional mode",
                      point_name[point], min_high[point], min_low[point], functional_high[point], functional_low[point]));
      $display("%s: narrowest high %0.3f ns and low %0.3f ns, functional %0.3f and %0.3f ns, half period %0.3f ns",
               point_name[point], min_high[point], min_low[point], functional_high[point], functional_low[point],
               half_period(point));
    end
    $display("pin to output delay in functional mode: mclk_core %0.3f ns, aclk_core %0.3f ns, leaves %0.3f %0.3f ns",
             latency[0], latency[1], latency[2], latency[3]);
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
