`timescale 1ns/1ps

// events of the unit bench's first capture in each domain, from the fall of test_se
module rtl_trace;

  int captures = 0;
  bit tracing = 1'b0;
  realtime trace_start = 0.0;

  task automatic trace(input string event_name);
    if (tracing) begin
      $display("trace %s %0.3f ns", event_name, $realtime - trace_start);
    end
  endtask

  always @(negedge tb_occ.test_se) begin
    tracing = captures < 2 && tb_occ.test_mode === 1'b1;
    trace_start = $realtime;
    if (tb_occ.test_mode === 1'b1) captures++;
    trace("test_se fall");
  end

  always @(posedge tb_occ.test_trigger) trace("test_trigger rise");
  always @(tb_occ.u_mclk.select_q) trace($sformatf("mclk select %b", tb_occ.u_mclk.select_q));
  always @(tb_occ.u_aclk.select_q) trace($sformatf("aclk select %b", tb_occ.u_aclk.select_q));
  always @(tb_occ.mclk_core) trace($sformatf("mclk_core %b", tb_occ.mclk_core));
  always @(tb_occ.aclk_core) trace($sformatf("aclk_core %b", tb_occ.aclk_core));

  // a capture ends before the next shift
  always @(posedge tb_occ.test_se) tracing = 1'b0;

endmodule
