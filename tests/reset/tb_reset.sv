`timescale 1ns/1ps

module tb_reset;

  localparam real MCLK_PERIOD = 12.0;
  localparam real ACLK_PERIOD = 13.333;
  localparam real RCLK_PERIOD = 40.0;
  localparam int MIN_MRST = 270;
  localparam int MIN_ARST = 8;
  localparam int MIN_RRST = 4;
  localparam int FORCE_CYCLES = 256;

  // clocks with unrelated phases
  logic mclk = 1'b0;
  logic aclk = 1'b0;
  logic rclk = 1'b0;

  initial begin
    #2.3;
    forever #(MCLK_PERIOD / 2.0) mclk = ~mclk;
  end

  initial begin
    #5.1;
    forever #(ACLK_PERIOD / 2.0) aclk = ~aclk;
  end

  initial begin
    #7.9;
    forever #(RCLK_PERIOD / 2.0) rclk = ~rclk;
  end

  // pins start unknown and are driven low at time zero
  logic mrst_n;
  logic arst_n;
  logic rrst_n;
  logic test_mode;

  logic m_drain_done;
  logic m_rst_n;
  logic m_drain_req;
  logic m_drain_hold;
  logic m_flush;
  logic m_link_up;
  logic m_fifo_rst_n;
  logic a_rst_n;
  logic a_link_up;
  logic a_fifo_rst_n;
  logic r_rst_n;

  reset_control u_dut (
    .mclk        (mclk),
    .aclk        (aclk),
    .rclk        (rclk),
    .mrst_n      (mrst_n),
    .arst_n      (arst_n),
    .rrst_n      (rrst_n),
    .test_mode   (test_mode),
    .m_drain_done(m_drain_done),
    .m_rst_n     (m_rst_n),
    .m_drain_req (m_drain_req),
    .m_drain_hold(m_drain_hold),
    .m_flush     (m_flush),
    .m_link_up   (m_link_up),
    .m_fifo_rst_n(m_fifo_rst_n),
    .a_rst_n     (a_rst_n),
    .a_link_up   (a_link_up),
    .a_fifo_rst_n(a_fifo_rst_n),
    .r_rst_n     (r_rst_n)
  );

  // mclk logic model
  // A word in progress takes work_length cycles, and no new word starts once the
  // drain is requested. The counter has only the domain reset, so it is unknown
  // until m_rst_n has been low, and so is m_drain_done.
  logic [7:0] work_left;
  logic [7:0] work_length = 8'd0;
  logic       work_start = 1'b0;
  logic       hang = 1'b0;

  always_ff @(posedge mclk or negedge m_rst_n) begin
    if (!m_rst_n) begin
      work_left <= 8'd0;
    end else if (work_left != 8'd0) begin
      work_left <= work_left - 8'd1;
    end else if (work_start && !m_drain_req) begin
      work_left <= work_length;
    end
  end

  assign m_drain_done = (work_left == 8'd0) & ~hang;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at %0t: %s", $realtime, what);
      end
    end
  endtask

  task automatic end_test(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - errors_before);
    end
  endtask

  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // every control output known at every edge while watching is on
  bit watch_m = 1'b0;
  bit watch_a = 1'b0;
  bit watch_r = 1'b0;

  always @(posedge mclk) begin
    if (watch_m) begin
      check(known(m_rst_n) && known(m_drain_req) && known(m_flush) && known(m_link_up) && known(m_fifo_rst_n),
            $sformatf("mclk outputs unknown: rst_n %b drain_req %b flush %b link_up %b fifo_rst_n %b",
                      m_rst_n, m_drain_req, m_flush, m_link_up, m_fifo_rst_n));
    end
  end

  always @(posedge aclk) begin
    if (watch_a) begin
      check(known(a_rst_n) && known(a_link_up) && known(a_fifo_rst_n),
            $sformatf("aclk outputs unknown: rst_n %b link_up %b fifo_rst_n %b", a_rst_n, a_link_up, a_fifo_rst_n));
    end
  end

  always @(posedge rclk) begin
    if (watch_r) begin
      check(known(r_rst_n), $sformatf("r_rst_n unknown: %b", r_rst_n));
    end
  end

  // each mclk edge with the mclk logic in reset
  int m_reset_edges = 0;

  always @(posedge mclk) begin
    if (m_rst_n === 1'b0) begin
      m_reset_edges++;
    end
  end

  task automatic wait_mclk(input int cycles);
    repeat (cycles) @(posedge mclk);
  endtask

  task automatic wait_link(input string where);
    int cycles;
    cycles = 0;
    while (!(m_link_up === 1'b1 && a_link_up === 1'b1 && m_rst_n === 1'b1) && cycles < 400) begin
      @(posedge mclk);
      cycles++;
    end
    check(cycles < 400, $sformatf("%s: link not up 400 mclk cycles after the resets", where));
  endtask

  // pins released at their minimum lengths, arst_n and rrst_n first
  task automatic release_at_minimum(input realtime start);
    fork
      begin
        #(start + MIN_ARST * ACLK_PERIOD + 0.1 - $realtime);
        arst_n = 1'b1;
      end
      begin
        #(start + MIN_RRST * RCLK_PERIOD + 0.1 - $realtime);
        rrst_n = 1'b1;
      end
      begin
        #(start + MIN_MRST * MCLK_PERIOD + 0.1 - $realtime);
        mrst_n = 1'b1;
      end
    join
  endtask

  // power-up: every flop unknown, the pins low from time zero
  task automatic test_power_up();
    int start_errors;
    start_errors = errors;
    release_at_minimum(0.0);
    check(m_reset_edges > 0, "the mclk logic was never in reset before mrst_n was released");
    $display("note: the mclk logic saw %0d edges in reset before mrst_n was released", m_reset_edges);
    watch_m = 1'b1;
    watch_a = 1'b1;
    watch_r = 1'b1;
    wait_link("power-up");
    wait_mclk(200);
    end_test("four-state power-up with the resets at their minimum lengths", start_errors);
  endtask

  // mrst_n while a word is in progress: the word finishes, then the reset
  task automatic test_drain();
    int start_errors;
    int cycles;
    bit finished;
    start_errors = errors;
    for (int length = 4; length < 100; length += 19) begin
      @(negedge mclk);
      work_length = 8'(length);
      work_start = 1'b1;
      @(negedge mclk);
      work_start = 1'b0;
      mrst_n = 1'b0;
      cycles = 0;
      finished = 1'b0;
      while (m_rst_n === 1'b1 && cycles < 400) begin
        finished = work_left == 8'd0;
        @(posedge mclk);
        #0.1;
        cycles++;
      end
      check(m_rst_n === 1'b0, $sformatf("word of %0d cycles: the mclk logic never entered reset", length));
      check(finished, $sformatf("word of %0d cycles: reset after %0d cycles cut it", length, cycles));
      check(cycles < length + 16, $sformatf("word of %0d cycles: reset only %0d cycles after mrst_n", length, cycles));
      wait_mclk(MIN_MRST - cycles);
      mrst_n = 1'b1;
      wait_link("drain");
    end
    end_test("the word in progress finishes before the mclk logic enters reset", start_errors);
  endtask

  // a drain that never finishes: the reset is forced after 256 cycles
  task automatic test_forced();
    int start_errors;
    int cycles;
    start_errors = errors;
    hang = 1'b1;
    @(negedge mclk);
    mrst_n = 1'b0;
    cycles = 0;
    while (m_rst_n === 1'b1 && cycles < 400) begin
      @(posedge mclk);
      #0.1;
      cycles++;
    end
    check(cycles >= FORCE_CYCLES, $sformatf("reset forced after only %0d cycles", cycles));
    check(cycles <= FORCE_CYCLES + 4, $sformatf("reset forced after %0d cycles", cycles));
    wait_mclk(MIN_MRST - cycles);
    mrst_n = 1'b1;
    hang = 1'b0;
    wait_link("forced reset");

    // a short low period with a hung drain, then one that must count from zero again
    wait_mclk(20);
    hang = 1'b1;
    @(negedge mclk);
    mrst_n = 1'b0;
    wait_mclk(60);
    mrst_n = 1'b1;
    hang = 1'b0;
    wait_mclk(10);
    check(m_rst_n === 1'b1, "a short mrst_n pulse with a hung drain reset the mclk logic");
    wait_link("short pulse");
    hang = 1'b1;
    @(negedge mclk);
    mrst_n = 1'b0;
    cycles = 0;
    while (m_rst_n === 1'b1 && cycles < 400) begin
      @(posedge mclk);
      #0.1;
      cycles++;
    end
    check(cycles >= FORCE_CYCLES, $sformatf("second low period: reset forced after only %0d cycles", cycles));
    check(cycles <= FORCE_CYCLES + 4, $sformatf("second low period: reset forced after %0d cycles", cycles));
    wait_mclk(MIN_MRST - cycles);
    mrst_n = 1'b1;
    hang = 1'b0;
    wait_link("second forced reset");
    end_test("the reset is forced after 256 cycles of mrst_n low", start_errors);
  endtask

  initial begin
    test_mode = 1'b0;
    mrst_n = 1'b0;
    arst_n = 1'b0;
    rrst_n = 1'b0;
    test_power_up();
    test_drain();
    test_forced();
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
