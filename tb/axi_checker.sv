`timescale 1ns / 1ps

module axi_checker (
  input logic        aclk,
  input logic        arst_n,
  input logic        no_accept,
  input logic [3:0]  awid,
  input logic [31:0] awaddr,
  input logic [7:0]  awlen,
  input logic [2:0]  awsize,
  input logic [1:0]  awburst,
  input logic        awvalid,
  input logic        awready,
  input logic [63:0] wdata,
  input logic [7:0]  wstrb,
  input logic        wlast,
  input logic        wvalid,
  input logic        wready,
  input logic [3:0]  bid,
  input logic [1:0]  bresp,
  input logic        bvalid,
  input logic        bready,
  input logic [3:0]  arid,
  input logic [31:0] araddr,
  input logic [7:0]  arlen,
  input logic [2:0]  arsize,
  input logic [1:0]  arburst,
  input logic        arvalid,
  input logic        arready,
  input logic [3:0]  rid,
  input logic [63:0] rdata,
  input logic [1:0]  rresp,
  input logic        rlast,
  input logic        rvalid,
  input logic        rready
);

  bit enable = 1'b0;
  int errors = 0;
  int aw_count = 0;
  int ar_count = 0;
  int b_count = 0;
  int r_bursts = 0;

  // previous cycle of every channel
  bit aw_stall = 1'b0;
  bit w_stall = 1'b0;
  bit b_stall = 1'b0;
  bit ar_stall = 1'b0;
  bit r_stall = 1'b0;
  bit [48:0] aw_held = '0;
  bit [72:0] w_held = '0;
  bit [5:0] b_held = '0;
  bit [48:0] ar_held = '0;
  bit [70:0] r_held = '0;

  // bursts in flight
  int aw_len[$];
  bit [3:0] aw_ids[$];
  int w_bursts[$];
  int w_beats = 0;
  int b_ready_count = 0;
  int ar_len[$];
  bit [3:0] ar_ids[$];
  int r_beats = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t axi checker: %s", $time, text);
  endfunction

  function automatic int outstanding_writes();
    return aw_ids.size();
  endfunction

  function automatic int outstanding_reads();
    return ar_ids.size();
  endfunction

  task automatic forget();
    aw_len.delete();
    aw_ids.delete();
    w_bursts.delete();
    ar_len.delete();
    ar_ids.delete();
    w_beats = 0;
    r_beats = 0;
    b_ready_count = 0;
    aw_stall = 1'b0;
    w_stall = 1'b0;
    b_stall = 1'b0;
    ar_stall = 1'b0;
    r_stall = 1'b0;
  endtask

  task automatic request_rules(string name, bit [31:0] addr, bit [7:0] len, bit [2:0] size, bit [1:0] burst);
    int bytes;
    bytes = (int'(len) + 1) << size;
    if (size > 3)
      fail($sformatf("%s size %0d wider than the bus", name, size));
    if (burst == 3)
      fail($sformatf("%s reserved burst type", name));
    if (burst == 1 && (addr & 32'hfff) + bytes - (addr & ((1 << size) - 1)) > 4096)
      fail($sformatf("%s INCR at %08h crosses 4 KB", name, addr));
    if (burst == 2 && (!(len inside {1, 3, 7, 15}) || (addr & ((1 << size) - 1)) != 0))
      fail($sformatf("%s illegal WRAP at %08h len %0d", name, addr, len));
    if (burst == 0 && len > 15)
      fail($sformatf("%s FIXED longer than 16", name));
  endtask

  // pair write data bursts with their addresses
  task automatic pair_writes();
    while (w_bursts.size() != 0 && aw_len.size() != 0) begin
      if (w_bursts[0] != aw_len[0] + 1)
        fail($sformatf("W burst of %0d beats for AW len %0d", w_bursts[0], aw_len[0]));
      void'(w_bursts.pop_front());
      void'(aw_len.pop_front());
      b_ready_count++;
    end
  endtask

  always @(posedge aclk) begin
    if (!enable) begin
      forget();
    end else if (!arst_n) begin
      if (awready || wready || arready)
        fail($sformatf("ready high in reset (aw %b w %b ar %b)", awready, wready, arready));
      if (bvalid || rvalid)
        fail($sformatf("response valid in reset (b %b r %b)", bvalid, rvalid));
      forget();
    end else begin
      // valid held with a stable payload
      if (aw_stall && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != aw_held))
        fail("AWVALID dropped or AW changed before AWREADY");
      if (w_stall && (!wvalid || {wdata, wstrb, wlast} != w_held))
        fail("WVALID dropped or W changed before WREADY");
      if (ar_stall && (!arvalid || {arid, araddr, arlen, arsize, arburst} != ar_held))
        fail("ARVALID dropped or AR changed before ARREADY");
      if (b_stall && (!bvalid || {bid, bresp} != b_held))
        fail($sformatf("BVALID dropped or B changed before BREADY (held %h)", b_held));
      if (r_stall && (!rvalid || {rdata, rresp, rlast, rid} != r_held))
        fail("RVALID dropped or R changed before RREADY");
      aw_stall = awvalid && !awready;
      w_stall = wvalid && !wready;
      ar_stall = arvalid && !arready;
      b_stall = bvalid && !bready;
      r_stall = rvalid && !rready;
      aw_held = {awid, awaddr, awlen, awsize, awburst};
      w_held = {wdata, wstrb, wlast};
      ar_held = {arid, araddr, arlen, arsize, arburst};
      b_held = {bid, bresp};
      r_held = {rdata, rresp, rlast, rid};

      // requests
      if (awvalid && awready) begin
        if (no_accept)
          fail("AW accepted while the mclk logic is in reset");
        request_rules("AW", awaddr, awlen, awsize, awburst);
        aw_len.push_back(int'(awlen));
        aw_ids.push_back(awid);
        aw_count++;
      end
      if (arvalid && arready) begin
        if (no_accept)
          fail("AR accepted while the mclk logic is in reset");
        request_rules("AR", araddr, arlen, arsize, arburst);
        ar_len.push_back(int'(arlen));
        ar_ids.push_back(arid);
        ar_count++;
      end

      // write data beats
      if (wvalid && wready) begin
        w_beats++;
        if (w_bursts.size() == 0 && aw_len.size() != 0 && wlast != (w_beats == aw_len[0] + 1))
          fail($sformatf("WLAST %b on beat %0d of AW len %0d", wlast, w_beats, aw_len[0]));
        if (wlast) begin
          w_bursts.push_back(w_beats);
          w_beats = 0;
        end
      end
      pair_writes();

      // write responses in order, after the last beat
      if (bvalid && bready) begin
        if (aw_ids.size() == 0)
          fail($sformatf("B id %0h with no write outstanding", bid));
        else begin
          if (bid != aw_ids[0])
            fail($sformatf("B id %0h out of order, oldest write has id %0h", bid, aw_ids[0]));
          if (b_ready_count == 0)
            fail("B before the write's last data beat");
          else
            b_ready_count--;
          void'(aw_ids.pop_front());
          b_count++;
        end
      end

      // read data in order with the burst's beat count
      if (rvalid && rready) begin
        if (ar_ids.size() == 0)
          fail($sformatf("R id %0h with no read outstanding", rid));
        else begin
          r_beats++;
          if (rid != ar_ids[0])
            fail($sformatf("R id %0h out of order, oldest read has id %0h", rid, ar_ids[0]));
          if (rlast != (r_beats == ar_len[0] + 1))
            fail($sformatf("RLAST %b on beat %0d of a read of len %0d", rlast, r_beats, ar_len[0]));
          if (rlast || r_beats == ar_len[0] + 1) begin
            void'(ar_ids.pop_front());
            void'(ar_len.pop_front());
            r_beats = 0;
            r_bursts++;
          end
        end
      end
    end
  end

endmodule
