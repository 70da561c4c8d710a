`timescale 1ns / 1ps

module axi_master
  import iecc_bench_pkg::*;
  import iecc_scoreboard_pkg::*;
(
  input  logic        aclk,
  input  logic        arst_n,
  output logic [3:0]  awid,
  output logic [31:0] awaddr,
  output logic [7:0]  awlen,
  output logic [2:0]  awsize,
  output logic [1:0]  awburst,
  output logic        awvalid,
  input  logic        awready,
  output logic [63:0] wdata,
  output logic [7:0]  wstrb,
  output logic        wlast,
  output logic        wvalid,
  input  logic        wready,
  input  logic [3:0]  bid,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [3:0]  arid,
  output logic [31:0] araddr,
  output logic [7:0]  arlen,
  output logic [2:0]  arsize,
  output logic [1:0]  arburst,
  output logic        arvalid,
  input  logic        arready,
  input  logic [3:0]  rid,
  input  logic [63:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rlast,
  input  logic        rvalid,
  output logic        rready
);

  // traffic shape
  int max_writes = 4;
  int max_reads = 4;
  int gap_max = 0;
  int wvalid_pct = 100;
  int bready_pct = 100;
  int rready_pct = 100;
  bit freeze = 1'b0;
  bit tolerate = 1'b0;

  int errors = 0;
  longint cycle = 0;
  int serial = 0;
  int writes_out = 0;
  int reads_out = 0;
  int w_beat = 0;
  int aw_gap = 0;
  int ar_gap = 0;
  int read_beats = 0;

  scoreboard score = null;
  axi_txn aw_queue[$];
  axi_txn w_queue[$];
  axi_txn ar_queue[$];
  axi_txn b_wait[$];
  axi_txn r_wait[$];
  axi_txn aw_current;
  axi_txn ar_current;

  initial begin
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wlast = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arsize = '0;
    arburst = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    aw_current = null;
    ar_current = null;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t axi master: %s", $time, text);
  endfunction

  function automatic void submit(axi_txn t);
    t.serial = serial++;
    t.beats_sent = 0;
    if (t.write) begin
      aw_queue.push_back(t);
      w_queue.push_back(t);
    end else
      ar_queue.push_back(t);
  endfunction

  function automatic bit idle();
    return aw_queue.size() == 0 && w_queue.size() == 0 && ar_queue.size() == 0 &&
           b_wait.size() == 0 && r_wait.size() == 0 && !awvalid && !arvalid && !wvalid;
  endfunction

  function automatic bit next_dropped();
    if (w_queue.size() == 0)
      return 1'b0;
    return w_queue[0].dropped;
  endfunction

  // a held write goes once the read it copies has its data
  function automatic bit next_ready();
    axi_txn feed;
    if (w_queue.size() == 0)
      return 1'b0;
    if (!w_queue[0].w_hold)
      return 1'b1;
    feed = w_queue[0].release_after;
    if (feed == null)
      return 1'b0;
    return feed.done || feed.dropped;
  endfunction

  function automatic bit chance(int pct);
    return pct >= 100 || int'($urandom_range(0, 99)) < pct;
  endfunction

  // requests not yet accepted are sent again after reset, accepted ones are lost
  task automatic drop_all();
    axi_txn keep[$];
    if (aw_current != null)
      aw_queue.push_front(aw_current);
    if (ar_current != null)
      ar_queue.push_front(ar_current);
    aw_current = null;
    ar_current = null;
    foreach (b_wait[i]) begin
      b_wait[i].dropped = 1'b1;
      if (score != null)
        score.write_dropped(b_wait[i]);
    end
    foreach (r_wait[i]) begin
      r_wait[i].dropped = 1'b1;
      if (score != null)
        score.read_dropped(r_wait[i]);
    end
    b_wait.delete();
    r_wait.delete();
    w_queue.delete();
    foreach (aw_queue[i]) begin
      aw_queue[i].beats_sent = 0;
      w_queue.push_back(aw_queue[i]);
    end
    writes_out = 0;
    reads_out = 0;
    w_beat = 0;
  endtask

  // write address
  always @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      awvalid <= 1'b0;
      arvalid <= 1'b0;
      wvalid <= 1'b0;
      wlast <= 1'b0;
      bready <= 1'b0;
      rready <= 1'b0;
      drop_all();
    end else if (!freeze) begin
      cycle++;

      if (aw_current != null && tolerate)
        aw_current.tolerant = 1'b1;
      if (ar_current != null && tolerate)
        ar_current.tolerant = 1'b1;
      if (awvalid && awready) begin
        aw_current.accepted = 1'b1;
        aw_current.accept_time = cycle;
        b_wait.push_back(aw_current);
        aw_current = null;
        awvalid <= 1'b0;
        aw_gap = $urandom_range(0, gap_max);
      end
      if (aw_current == null) begin
        if (aw_gap > 0)
          aw_gap--;
        else if (aw_queue.size() != 0 && writes_out < max_writes) begin
          aw_current = aw_queue.pop_front();
          writes_out++;
          awid <= aw_current.id;
          awaddr <= aw_current.addr;
          awlen <= aw_current.len;
          awsize <= aw_current.size;
          awburst <= aw_current.burst;
          awvalid <= 1'b1;
        end
      end

      // write data
      if (wvalid && wready) begin
        w_queue[0].beats_sent++;
        if (w_queue[0].beats_sent == int'(w_queue[0].len) + 1)
          void'(w_queue.pop_front());
      end
      if (!wvalid || wready) begin
        while (next_dropped())
          void'(w_queue.pop_front());
        if (next_ready() && chance(wvalid_pct)) begin
          wdata <= w_queue[0].wdata[w_queue[0].beats_sent];
          wstrb <= w_queue[0].wstrb[w_queue[0].beats_sent];
          wlast <= w_queue[0].beats_sent == int'(w_queue[0].len);
          wvalid <= 1'b1;
        end else begin
          wvalid <= 1'b0;
          wdata <= {$urandom, $urandom};
        end
      end

      // write response
      if (bvalid && bready) begin
        if (b_wait.size() == 0)
          fail($sformatf("B id %0h with no write outstanding", bid));
        else begin
          axi_txn t;
          t = b_wait.pop_front();
          if (bid != t.id)
            fail($sformatf("B id %0h, expected %0h for %s", bid, t.id, t.describe()));
          if (t.beats_sent != int'(t.len) + 1)
            fail($sformatf("B before the last W beat of %s", t.describe()));
          t.bresp = bresp;
          t.done = 1'b1;
          t.done_time = cycle;
          writes_out--;
          score.write_done(t);
        end
      end
      bready <= chance(bready_pct);

      // read address
      if (arvalid && arready) begin
        ar_current.accepted = 1'b1;
        ar_current.accept_time = cycle;
        r_wait.push_back(ar_current);
        ar_current = null;
        arvalid <= 1'b0;
        ar_gap = $urandom_range(0, gap_max);
      end
      if (ar_current == null) begin
        if (ar_gap > 0)
          ar_gap--;
        else if (ar_queue.size() != 0 && reads_out < max_reads) begin
          ar_current = ar_queue.pop_front();
          reads_out++;
          arid <= ar_current.id;
          araddr <= ar_current.addr;
          arlen <= ar_current.len;
          arsize <= ar_current.size;
          arburst <= ar_current.burst;
          arvalid <= 1'b1;
        end
      end

      // read data
      if (rvalid && rready) begin
        read_beats++;
        if (r_wait.size() == 0)
          fail($sformatf("R id %0h with no read outstanding", rid));
        else begin
          axi_txn t;
          t = r_wait[0];
          if (rid != t.id)
            fail($sformatf("R id %0h, expected %0h for %s", rid, t.id, t.describe()));
          t.rdata.push_back(rdata);
          t.rresp.push_back(rresp);
          if (rlast != (t.rdata.size() == int'(t.len) + 1))
            fail($sformatf("RLAST %b on beat %0d of %s", rlast, t.rdata.size(), t.describe()));
          if (rlast || t.rdata.size() == int'(t.len) + 1) begin
            void'(r_wait.pop_front());
            t.done = 1'b1;
            t.done_time = cycle;
            reads_out--;
            score.read_done(t);
          end
        end
      end
      rready <= chance(rready_pct);
    end
  end

endmodule
