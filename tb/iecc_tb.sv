`timescale 1ns / 1ps

module iecc_tb;
  import iecc_bench_pkg::*;
  import iecc_scoreboard_pkg::*;

  // register indices
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CMD = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_CORRECTED = 8'h03;
  localparam bit [7:0] REG_UNCORRECTABLE = 8'h04;
  localparam bit [7:0] REG_ERR_ADDR_LO = 8'h05;
  localparam bit [7:0] REG_ERR_ADDR_HI = 8'h06;
  localparam bit [7:0] REG_ERR_SYN_LO = 8'h07;
  localparam bit [7:0] REG_ERR_SYN_HI = 8'h08;
  localparam bit [7:0] REG_T_RCD = 8'h10;
  localparam bit [7:0] REG_T_RP = 8'h11;
  localparam bit [7:0] REG_T_RAS = 8'h12;
  localparam bit [7:0] REG_T_RC = 8'h13;
  localparam bit [7:0] REG_T_WR = 8'h14;
  localparam bit [7:0] REG_T_RFC = 8'h15;
  localparam bit [7:0] REG_T_MRD = 8'h16;
  localparam bit [7:0] REG_CAS = 8'h17;
  localparam bit [7:0] REG_T_REFI = 8'h18;
  localparam bit [7:0] REG_CLEAR_FIRST = 8'h19;
  localparam bit [7:0] REG_CLEAR_LAST = 8'h1a;

  // clocks and pins
  real mclk_period = 12.0;
  real aclk_period = 13.333;
  real rclk_period = 40.0;
  real sclk_period = 40.0;
  bit clocks_go = 1'b0;
  logic mclk = 1'b0;
  logic aclk = 1'b0;
  logic rclk = 1'b0;
  logic sclk = 1'b0;
  logic mrst_n = 1'b0;
  logic arst_n = 1'b0;
  logic rrst_n = 1'b0;
  logic test_mode = 1'b0;
  logic test_se = 1'b0;
  logic test_trigger = 1'b0;
  logic test_domain = 1'b0;
  logic [15:0] test_si = '0;
  wire [15:0] test_so;

  wire [3:0] axi_awid;
  wire [31:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire axi_awvalid;
  wire axi_awready;
  wire [63:0] axi_wdata;
  wire [7:0] axi_wstrb;
  wire axi_wlast;
  wire axi_wvalid;
  wire axi_wready;
  wire [3:0] axi_bid;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  wire axi_bready;
  wire [3:0] axi_arid;
  wire [31:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire axi_arvalid;
  wire axi_arready;
  wire [3:0] axi_rid;
  wire [63:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rlast;
  wire axi_rvalid;
  wire axi_rready;

  wire dfi_cs_n;
  wire dfi_ras_n;
  wire dfi_cas_n;
  wire dfi_we_n;
  wire dfi_cke;
  wire [1:0] dfi_bank;
  wire [12:0] dfi_address;
  wire dfi_wrdata_en;
  wire [63:0] dfi_wrdata;
  wire [7:0] dfi_wrdata_mask;
  wire dfi_rddata_en;
  wire [63:0] dfi_rddata;
  wire dfi_rddata_valid;

  wire ring_in_valid;
  wire [15:0] ring_in_data;
  wire ring_out_valid;
  wire [15:0] ring_out_data;

  iecc dut (
    .mclk(mclk),
    .aclk(aclk),
    .rclk(rclk),
    .sclk(sclk),
    .mrst_n(mrst_n),
    .arst_n(arst_n),
    .rrst_n(rrst_n),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .dfi_cs_n(dfi_cs_n),
    .dfi_ras_n(dfi_ras_n),
    .dfi_cas_n(dfi_cas_n),
    .dfi_we_n(dfi_we_n),
    .dfi_cke(dfi_cke),
    .dfi_bank(dfi_bank),
    .dfi_address(dfi_address),
    .dfi_wrdata_en(dfi_wrdata_en),
    .dfi_wrdata(dfi_wrdata),
    .dfi_wrdata_mask(dfi_wrdata_mask),
    .dfi_rddata_en(dfi_rddata_en),
    .dfi_rddata(dfi_rddata),
    .dfi_rddata_valid(dfi_rddata_valid),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .test_se(test_se),
    .test_trigger(test_trigger),
    .test_domain(test_domain),
    .test_si(test_si),
    .test_so(test_so)
  );

  sdram_model u_sdram (
    .clk(mclk),
    .mrst_n(mrst_n),
    .test_mode(test_mode),
    .cke(dfi_cke),
    .cs_n(dfi_cs_n),
    .ras_n(dfi_ras_n),
    .cas_n(dfi_cas_n),
    .we_n(dfi_we_n),
    .bank(dfi_bank),
    .address(dfi_address),
    .wrdata_en(dfi_wrdata_en),
    .wrdata(dfi_wrdata),
    .wrdata_mask(dfi_wrdata_mask),
    .rddata_en(dfi_rddata_en),
    .rddata(dfi_rddata),
    .rddata_valid(dfi_rddata_valid)
  );

  axi_master u_master (
    .aclk(aclk),
    .arst_n(arst_n),
    .awid(axi_awid),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .awsize(axi_awsize),
    .awburst(axi_awburst),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wlast(axi_wlast),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .bid(axi_bid),
    .bresp(axi_bresp),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .arid(axi_arid),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .rid(axi_rid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast),
    .rvalid(axi_rvalid),
    .rready(axi_rready)
  );

  logic no_accept = 1'b0;

  axi_checker u_check (
    .aclk(aclk),
    .arst_n(arst_n),
    .no_accept(no_accept),
    .awid(axi_awid),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .awsize(axi_awsize),
    .awburst(axi_awburst),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wlast(axi_wlast),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .bid(axi_bid),
    .bresp(axi_bresp),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .arid(axi_arid),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .rid(axi_rid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast),
    .rvalid(axi_rvalid),
    .rready(axi_rready)
  );

  ring_master u_ring (
    .rclk(rclk),
    .rrst_n(rrst_n),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data)
  );

  sdram_store store;
  scoreboard u_score;
  txn_maker maker;

  // run state
  string test_name = "workload";
  int seed = 1;
  int bench_errors = 0;
  longint mclk_cycles = 0;
  longint aclk_cycles = 0;
  longint rclk_cycles = 0;
  int mrst_low = 0;
  int no_accept_count = 0;
  real watchdog_us = 2000.0;

  // clocks start with random phases
  initial begin
    wait (clocks_go);
    #(real'($urandom_range(0, 1000)) * mclk_period / 1000.0);
    forever begin
      #(mclk_period / 2.0) mclk = ~mclk;
    end
  end

  initial begin
    wait (clocks_go);
    #(real'($urandom_range(0, 1000)) * aclk_period / 1000.0);
    forever begin
      #(aclk_period / 2.0) aclk = ~aclk;
    end
  end

  initial begin
    wait (clocks_go);
    #(real'($urandom_range(0, 1000)) * rclk_period / 1000.0);
    forever begin
      #(rclk_period / 2.0) rclk = ~rclk;
    end
  end

  always @(posedge mclk) begin
    mclk_cycles++;
    if (!mrst_n)
      mrst_low++;
    else
      mrst_low = 0;
  end

  // no request may be taken once the mclk logic is in reset
  always @(posedge aclk) begin
    aclk_cycles++;
    if (mrst_low >= 131 && !test_mode)
      no_accept_count++;
    else
      no_accept_count = 0;
    no_accept <= no_accept_count >= 4;
  end

  always @(posedge rclk)
    rclk_cycles++;

  initial begin
    wait (clocks_go);
    #(watchdog_us * 1000.0);
    $display("ERROR %0t watchdog: run %s did not finish within %0.0f us", $time, test_name, watchdog_us);
    $display("  waiting: AW %0d, W %0d, AR %0d, B %0d, R %0d; last DFI command at mclk cycle %0d of %0d",
             u_master.aw_queue.size(), u_master.w_queue.size(), u_master.ar_queue.size(), u_master.b_wait.size(),
             u_master.r_wait.size(), u_sdram.last_command, u_sdram.cycle);
    $display("  AWVALID %b AWREADY %b, WVALID %b WREADY %b, ARVALID %b ARREADY %b, BVALID %b, RVALID %b",
             axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_arvalid, axi_arready, axi_bvalid, axi_rvalid);
    report_errors();
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 30)
      $display("ERROR %0t %s: %s", $time, test_name, text);
  endfunction

  function automatic int total_errors();
    return bench_errors + u_sdram.errors + u_master.errors + u_check.errors + u_ring.errors + u_score.errors;
  endfunction

  task automatic report_errors();
    $display("errors: bench %0d, sdram %0d, master %0d, checker %0d, ring %0d, scoreboard %0d",
             bench_errors, u_sdram.errors, u_master.errors, u_check.errors, u_ring.errors, u_score.errors);
  endtask

  task automatic finish_run();
    if (u_check.outstanding_writes() != 0 || u_check.outstanding_reads() != 0)
      fail($sformatf("%0d writes and %0d reads without a response at the end",
                     u_check.outstanding_writes(), u_check.outstanding_reads()));
    $display("run %s: %0d mclk cycles, %0d reads and %0d writes checked, %0d AW %0d AR, %0d refreshes (latest %0d late)",
             test_name, mclk_cycles, u_score.reads_checked, u_score.writes_checked, u_check.aw_count,
             u_check.ar_count, u_sdram.refreshes, u_sdram.refresh_late);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else begin
      report_errors();
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic wait_mclk(int count);
    repeat (count) @(posedge mclk);
  endtask

  task automatic wait_aclk(int count);
    repeat (count) @(posedge aclk);
  endtask

  task automatic wait_rclk(int count);
    repeat (count) @(posedge rclk);
  endtask

  // random point inside a clock cycle, clear of its edges
  task automatic off_edge(real period);
    #(0.3 + real'($urandom_range(0, 1000)) * (period / 2.0 - 0.6) / 1000.0);
  endtask

  // resets at their minimum lengths
  localparam int MRST_MIN = 270;
  localparam int MRST_POWER_UP = 290;

  task automatic mclk_reset_begin();
    u_master.tolerate = 1'b1;
    tolerate_flight();
    mrst_n = 1'b0;
  endtask

  task automatic mclk_reset_end();
    mrst_n = 1'b1;
    u_master.tolerate = 1'b0;
  endtask

  task automatic pulse_mrst(int cycles);
    mclk_reset_begin();
    #(real'(cycles) * mclk_period + 0.1);
    mclk_reset_end();
  endtask

  // Processes that follow the aclk reset count its releases. Under Verilator, a process
  // that waits on arst_n itself in the time step of its fall can cost the block's
  // reset synchroniser its asynchronous clear.
  int arst_releases = 0;

  task automatic pulse_arst(int cycles);
    arst_n = 1'b0;
    #(real'(cycles) * aclk_period + 0.1);
    arst_n = 1'b1;
    arst_releases++;
  endtask

  task automatic pulse_rrst(int cycles);
    rrst_n = 1'b0;
    #(real'(cycles) * rclk_period + 0.1);
    rrst_n = 1'b1;
    reset_config();
  endtask

  function automatic void tolerate_flight();
    foreach (u_master.b_wait[i])
      u_master.b_wait[i].tolerant = 1'b1;
    foreach (u_master.r_wait[i])
      u_master.r_wait[i].tolerant = 1'b1;
    foreach (u_master.w_queue[i])
      u_master.w_queue[i].tolerant = 1'b1;
  endfunction

  task automatic wait_init(int prior, string where);
    longint start;
    start = mclk_cycles;
    while (u_sdram.init_count <= prior && mclk_cycles - start < 3000)
      @(posedge mclk);
    if (u_sdram.init_count <= prior)
      fail($sformatf("no SDRAM initialisation within 3000 mclk cycles %s", where));
  endtask

  // all three resets from time zero
  task automatic start_run();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", mclk_period))
      mclk_period = 12.0;
    void'($urandom(seed));
    if ($test$plusargs("dfi_trace"))
      u_sdram.verbose = 1'b1;
    if ($value$plusargs("phy_latency=%d", u_sdram.phy_latency))
      $display("phy latency %0d", u_sdram.phy_latency);
    reset_config();
    store = new();
    store.seed = 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    u_score = new(store);
    maker = new();
    u_sdram.store = store;
    u_master.score = u_score;
    clocks_go = 1'b1;

    // outputs are judged once each reset has had clock edges to act
    fork
      begin
        wait_aclk(4);
        u_check.enable = 1'b1;
      end
      begin
        wait_rclk(3);
        u_ring.enable = 1'b1;
      end
    join_none
    fork
      begin
        #(real'(4 + $urandom_range(0, 3)) * rclk_period + 0.1);
        rrst_n = 1'b1;
      end
      begin
        #(real'(12 + $urandom_range(0, 30)) * aclk_period + 0.1);
        arst_n = 1'b1;
      end
      begin
        #(real'(MRST_POWER_UP + $urandom_range(0, 20)) * mclk_period + 0.1);
        mrst_n = 1'b1;
      end
    join
    wait_init(0, "after reset");
  endtask

  // ring access
  bit [15:0] cfg[bit [7:0]];
  bit [15:0] cfg_mask[bit [7:0]];

  function automatic void reset_config();
    cfg[REG_T_RCD] = 2;
    cfg[REG_T_RP] = 2;
    cfg[REG_T_RAS] = 4;
    cfg[REG_T_RC] = 6;
    cfg[REG_T_WR] = 2;
    cfg[REG_T_RFC] = 6;
    cfg[REG_T_MRD] = 2;
    cfg[REG_CAS] = 2;
    cfg[REG_T_REFI] = 640;
    cfg[REG_CLEAR_FIRST] = 0;
    cfg[REG_CLEAR_LAST] = 8191;
    cfg_mask[REG_T_RCD] = 16'hf;
    cfg_mask[REG_T_RP] = 16'hf;
    cfg_mask[REG_T_RAS] = 16'h1f;
    cfg_mask[REG_T_RC] = 16'h1f;
    cfg_mask[REG_T_WR] = 16'hf;
    cfg_mask[REG_T_RFC] = 16'h1f;
    cfg_mask[REG_T_MRD] = 16'hf;
    cfg_mask[REG_CAS] = 16'h3;
    cfg_mask[REG_T_REFI] = 16'hffff;
    cfg_mask[REG_CLEAR_FIRST] = 16'h1fff;
    cfg_mask[REG_CLEAR_LAST] = 16'h1fff;
  endfunction

  function automatic bit [15:0] header(bit write, bit [7:0] index);
    return {write, 1'b0, 6'h05, index};
  endfunction

  // ring requests run one at a time in one process
  localparam int RING_FRAME = 0;
  localparam int RING_READ = 1;
  localparam int RING_WRITE = 2;
  localparam int RING_WAIT_BUSY = 3;
  localparam int RING_WRITE_WAIT = 4;
  int ring_kind = 0;
  bit [15:0] ring_head = '0;
  bit [15:0] ring_value = '0;
  bit [15:0] ring_out_head = '0;
  bit [15:0] ring_out_value = '0;
  bit ring_lost = 1'b0;
  int ring_asked = 0;
  int ring_answered = 0;
  bit ring_lock = 1'b0;

  task automatic ring_call(input int kind, input bit [15:0] head, input bit [15:0] value,
                           output bit [15:0] out_head, output bit [15:0] out_value, output bit lost);
    wait (!ring_lock);
    ring_lock = 1'b1;
    ring_kind = kind;
    ring_head = head;
    ring_value = value;
    ring_asked++;
    wait (ring_answered == ring_asked);
    out_head = ring_out_head;
    out_value = ring_out_value;
    lost = ring_lost;
    ring_lock = 1'b0;
  endtask

  task automatic ring_frame(input bit [15:0] head, input bit [15:0] value,
                            output bit [15:0] out_head, output bit [15:0] out_value, output bit lost);
    ring_call(RING_FRAME, head, value, out_head, out_value, lost);
  endtask

  task automatic ring_read(input bit [7:0] index, output bit [15:0] value);
    bit [15:0] out_head;
    bit lost;
    ring_call(RING_READ, header(1'b0, index), 16'h0, out_head, value, lost);
  endtask

  task automatic ring_write(input bit [7:0] index, input bit [15:0] value, output bit ack);
    bit [15:0] out_head;
    bit [15:0] out_value;
    bit lost;
    ring_call(RING_WRITE, header(1'b1, index), value, out_head, out_value, lost);
    ack = out_head[14] && !lost;
  endtask

  task automatic ring_wait_busy();
    bit [15:0] out_head;
    bit [15:0] out_value;
    bit lost;
    ring_call(RING_WAIT_BUSY, 16'h0, 16'h0, out_head, out_value, lost);
  endtask

  task automatic ring_write_wait(input bit [7:0] index, input bit [15:0] value);
    bit [15:0] out_head;
    bit [15:0] out_value;
    bit lost;
    ring_call(RING_WRITE_WAIT, header(1'b1, index), value, out_head, out_value, lost);
  endtask

  task automatic serve_read(input bit [7:0] index, output bit [15:0] value);
    bit [15:0] out_head;
    bit lost;
    u_ring.frame(header(1'b0, index), 16'($urandom), out_head, value, lost);
    if (lost)
      fail($sformatf("ring read of %02h lost", index));
  endtask

  task automatic serve_write(input bit [7:0] index, input bit [15:0] value, output bit ack);
    bit [15:0] out_value;
    bit lost;
    u_ring.frame(header(1'b1, index), value, ring_out_head, out_value, lost);
    ack = !lost && ring_out_head[14];
    if (lost)
      fail($sformatf("ring write of %02h lost", index));
    if (ack && cfg.exists(index))
      cfg[index] = value & cfg_mask[index];
  endtask

  task automatic serve_wait_busy();
    bit [15:0] status;
    int polls;
    polls = 0;
    do begin
      serve_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0])
      fail("STATUS.busy stuck high");
  endtask

  initial begin
    bit ack;
    int tries;
    forever begin
      wait (ring_asked != ring_answered);
      ring_lost = 1'b0;
      case (ring_kind)
        RING_FRAME: u_ring.frame(ring_head, ring_value, ring_out_head, ring_out_value, ring_lost);
        RING_READ: serve_read(ring_head[7:0], ring_out_value);
        RING_WRITE: serve_write(ring_head[7:0], ring_value, ack);
        RING_WAIT_BUSY: serve_wait_busy();
        default: begin
          tries = 0;
          do begin
            serve_write(ring_head[7:0], ring_value, ack);
            tries++;
            if (!ack)
              serve_wait_busy();
          end while (!ack && tries < 20);
          if (!ack)
            fail($sformatf("ring write of %02h never acknowledged", ring_head[7:0]));
          serve_wait_busy();
        end
      endcase
      ring_answered++;
    end
  end

  task automatic ring_sync();
    ring_write_wait(REG_CMD, 16'h0);
  endtask

  function automatic void model_timing();
    u_sdram.t_rcd = int'(cfg[REG_T_RCD]);
    u_sdram.t_rp = int'(cfg[REG_T_RP]);
    u_sdram.t_ras = int'(cfg[REG_T_RAS]);
    u_sdram.t_rc = int'(cfg[REG_T_RC]);
    u_sdram.t_wr = int'(cfg[REG_T_WR]);
    u_sdram.t_rfc = int'(cfg[REG_T_RFC]);
    u_sdram.t_mrd = int'(cfg[REG_T_MRD]);
    u_sdram.t_refi = int'(cfg[REG_T_REFI]);
  endfunction

  // while a new timing is on its way the model holds the looser of both
  task automatic set_timing(bit [7:0] index, bit [15:0] value);
    int now;
    int next;
    now = int'(cfg[index]);
    next = int'(value & cfg_mask[index]);
    case (index)
      REG_T_RCD: u_sdram.t_rcd = now < next ? now : next;
      REG_T_RP: u_sdram.t_rp = now < next ? now : next;
      REG_T_RAS: u_sdram.t_ras = now < next ? now : next;
      REG_T_RC: u_sdram.t_rc = now < next ? now : next;
      REG_T_WR: u_sdram.t_wr = now < next ? now : next;
      REG_T_RFC: u_sdram.t_rfc = now < next ? now : next;
      REG_T_MRD: u_sdram.t_mrd = now < next ? now : next;
      REG_T_REFI: u_sdram.t_refi = now > next ? now : next;
      default: ;
    endcase
    ring_write_wait(index, value);
    model_timing();
  endtask

  task automatic read_snapshot(output bit [15:0] values[9]);
    ring_sync();
    for (int i = 2; i <= 8; i++)
      ring_read(8'(i), values[i]);
  endtask

  // a checked request waits for the requests it would race
  task automatic issue(axi_txn t);
    if (!t.nocheck)
      while (u_score.conflicts(t))
        @(posedge aclk);
    u_score.submit(t);
    u_master.submit(t);
  endtask

  task automatic wait_idle(real timeout_us, string where);
    realtime start;
    start = $realtime;
    while ((!u_master.idle() || u_score.busy()) && $realtime - start < timeout_us * 1000.0)
      @(posedge aclk);
    if (!u_master.idle() || u_score.busy())
      fail($sformatf("traffic did not finish within %0.0f us %s (%0d writes, %0d reads waiting)", timeout_us,
                     where, u_master.b_wait.size() + u_master.aw_queue.size(),
                     u_master.r_wait.size() + u_master.ar_queue.size()));
  endtask

  task automatic traffic(int count, bit [31:0] base, int span);
    axi_txn t;
    int tries;
    for (int i = 0; i < count; i++) begin
      tries = 0;
      t = maker.random(base, span);
      while (u_score.conflicts(t)) begin
        tries++;
        if (tries % 8 == 0)
          @(posedge aclk);
        t = maker.random(base, span);
      end
      issue(t);
      while (u_master.aw_queue.size() + u_master.ar_queue.size() > 6)
        @(posedge aclk);
    end
  endtask

  task automatic wait_txn(axi_txn t, real timeout_us, string what);
    realtime start;
    start = $realtime;
    while (!t.done && !t.dropped && $realtime - start < timeout_us * 1000.0)
      @(posedge aclk);
    if (!t.done && !t.dropped)
      fail($sformatf("%s: %s got no response within %0.0f us", what, t.describe(), timeout_us));
  endtask

  // whole words
  task automatic write_words(bit [31:0] addr, int words, int burst_words);
    axi_txn t;
    for (int w = 0; w < words; w += burst_words) begin
      t = maker.make(1'b1, addr + 32 * w, 4 * burst_words - 1, 3, 1);
      issue(t);
    end
  endtask

  task automatic read_words(bit [31:0] addr, int words, int burst_words);
    axi_txn t;
    for (int w = 0; w < words; w += burst_words) begin
      t = maker.make(1'b0, addr + 32 * w, 4 * burst_words - 1, 3, 1);
      issue(t);
    end
  endtask

  task automatic read_word_raw(input bit [31:0] addr, output bit [255:0] data, output bit [1:0] resp,
                               input string what);
    axi_txn t;
    t = maker.make(1'b0, addr & ~32'h1f, 3, 3, 1);
    t.nocheck = 1'b1;
    issue(t);
    wait_txn(t, 50.0, what);
    resp = 0;
    data = '0;
    if (t.done)
      for (int k = 0; k < 4; k++) begin
        data[64 * k +: 64] = t.rdata[k];
        if (t.rresp[k] > resp)
          resp = t.rresp[k];
      end
  endtask

  function automatic bit [255:0] random_word();
    bit [255:0] word;
    for (int k = 0; k < 8; k++)
      word[32 * k +: 32] = $urandom;
    return word;
  endfunction

  // memory clear of a row range
  task automatic mem_clear(int first, int last);
    bit [15:0] status;
    int prior;
    int polls;
    int bad;
    int after;
    wait_idle(200.0, "before a memory clear");
    ring_write_wait(REG_CLEAR_FIRST, 16'(first));
    ring_write_wait(REG_CLEAR_LAST, 16'(last));
    u_score.clear_begin(first, last);
    u_sdram.clear_window = 1'b1;
    prior = u_sdram.clear_writes;
    ring_write_wait(REG_CMD, 16'h1);
    ring_sync();
    polls = 0;
    forever begin
      ring_read(REG_STATUS, status);
      if (!status[2])
        break;
      polls++;
      if (polls > 400) begin
        fail("memory clear did not end");
        break;
      end
      #(1000.0);
      ring_sync();
    end
    after = u_sdram.clear_writes;
    wait_mclk(40);
    if (u_sdram.clear_writes != after)
      fail("STATUS bit 2 low while the memory clear was still writing");
    // each column once, a restarted clear shows as extra writes
    if (u_sdram.clear_writes - prior != (last - first + 1) * 2048)
      fail($sformatf("memory clear of rows %0d to %0d wrote %0d columns, expected %0d", first, last,
                     u_sdram.clear_writes - prior, (last - first + 1) * 2048));
    bad = 0;
    for (int b = 0; b < 4; b++)
      for (int r = first; r <= last; r++)
        for (int c = 0; c < 512; c++)
          if (store.peek({2'(b), 13'(r), 9'(c)}) != 0) begin
            bad++;
            if (bad <= 3)
              fail($sformatf("memory clear left bank %0d row %0d column %0d", b, r, c));
          end
    u_sdram.end_clear();
    u_sdram.clear_window = 1'b0;
    u_score.clear_end();
  endtask

  // throughput from the first data beat of each group at the dfi
  task automatic group_figure(input longint beat_time[$], input bit [23:0] beat_key[$], input bit skip_refresh,
                              input string what, output real figure);
    longint group_time[$];
    bit [23:0] group_key[$];
    bit [23:0] key;
    bit quiet;
    real cycles;
    figure = -1.0;
    foreach (beat_key[i]) begin
      if (int'(beat_key[i][21:9]) >= DATA_ROWS)
        continue;
      key = {beat_key[i][23:5], 5'b0};
      if (group_key.size() == 0 || group_key[group_key.size() - 1] != key) begin
        group_key.push_back(key);
        group_time.push_back(beat_time[i]);
      end
    end
    for (int g = 1; g + 8 < group_time.size(); g++) begin
      quiet = 1'b1;
      if (skip_refresh)
        foreach (u_sdram.refresh_log[i])
          if (u_sdram.refresh_log[i] >= group_time[g] - 40 && u_sdram.refresh_log[i] <= group_time[g + 8])
            quiet = 1'b0;
      if (!quiet)
        continue;
      cycles = real'(group_time[g + 8] - group_time[g]) / 8.0;
      if (cycles > figure)
        figure = cycles;
    end
    if (figure < 0.0)
      fail($sformatf("%s: no window of eight groups without refresh among %0d groups", what, group_time.size()));
  endtask

  task automatic read_figure(output real figure);
    group_figure(u_sdram.burst_time, u_sdram.burst_key, 1'b1, "reads", figure);
  endtask

  // Refresh stays in the write windows: eight groups of writes outlast T_REFI, so no
  // window is free of it, and the writes leave the sequencer room to hide it.
  task automatic write_figure(output real figure);
    group_figure(u_sdram.write_beat_time, u_sdram.write_beat_key, 1'b0, "writes", figure);
  endtask

  task automatic start_figure();
    u_sdram.burst_time.delete();
    u_sdram.burst_key.delete();
    u_sdram.write_beat_time.delete();
    u_sdram.write_beat_key.delete();
    u_sdram.refresh_log.delete();
    u_sdram.fill_count.delete();
    u_sdram.log_bursts = 1'b1;
  endtask

  // sustained workload and the throughput figure
  task automatic test_workload();
    real figure;
    real write_cycles;
    mem_clear(0, 1);
    mem_clear(7281, 7281);
    u_master.gap_max = 2;
    u_master.wvalid_pct = 80;
    u_master.bready_pct = 80;
    u_master.rready_pct = 80;
    traffic(400, 32'h0, 32'h8000);
    wait_idle(500.0, "after mixed traffic");
    u_score.audit();

    u_master.gap_max = 0;
    u_master.wvalid_pct = 100;
    u_master.bready_pct = 100;
    u_master.rready_pct = 100;
    start_figure();
    write_words(32'h10000, 256, 8);
    wait_idle(200.0, "after sequential writes");
    u_sdram.log_bursts = 1'b0;
    write_figure(write_cycles);
    u_master.max_reads = 6;
    start_figure();
    read_words(32'h10000, 256, 16);
    wait_idle(200.0, "after sequential reads");
    u_sdram.log_bursts = 1'b0;
    read_figure(figure);
    $display("FIGURE read_cycles_per_8_words %0.2f", figure);
    $display("FIGURE write_cycles_per_8_words %0.2f", write_cycles);
    u_score.audit();
  endtask

  // error log against the scoreboard
  task automatic check_log(string where, output bit [15:0] snap[9]);
    read_snapshot(snap);
    if (!u_score.counts_exact) begin
      fail($sformatf("bench: %s: the error counts cannot be predicted here", where));
      return;
    end
    if (int'(snap[3]) != u_score.corrected || int'(snap[4]) != u_score.uncorrectable)
      fail($sformatf("%s: CORRECTED %0d UNCORRECTABLE %0d, expected %0d and %0d", where, snap[3], snap[4],
                     u_score.corrected, u_score.uncorrectable));
    if ({snap[6], snap[5]} != u_score.last_addr || {snap[8][2:0], snap[7]} != u_score.last_syndrome ||
        snap[8][15:3] != 13'(u_score.last_status) << 5)
      fail($sformatf("%s: last error %04h%04h syndrome %04h%04h, expected %08h syndrome %05h outcome %0d", where,
                     snap[6], snap[5], snap[8], snap[7], u_score.last_addr, u_score.last_syndrome,
                     u_score.last_status));
  endtask

  // bits from 1000 up are slot bits
  task automatic inject(string name, bit [31:0] addr, int bits[$], int outcome);
    entry_t entry;
    foreach (bits[i])
      if (bits[i] >= 1000)
        u_score.inject_slot(addr, bits[i] - 1000);
      else
        u_score.inject_data(addr, bits[i]);
    entry = u_score.lookup(addr >> 5);
    if (entry.status != 2'(outcome))
      fail($sformatf("bench: case %s decodes to outcome %0d, the case expects %0d", name, entry.status, outcome));
  endtask

  // syndromes that the code table gives without the decoder model
  bit [18:0] known_syndrome[string];

  task automatic read_case(string name, bit [31:0] addr);
    bit [15:0] snap[9];
    read_words(addr, 1, 1);
    wait_idle(50.0, name);
    check_log(name, snap);
    if (known_syndrome.exists(name) && u_score.last_addr == (addr & ~32'h1f) &&
        ({snap[6], snap[5]} != (addr & ~32'h1f) || {snap[8][2:0], snap[7]} != known_syndrome[name]))
      fail($sformatf("%s: last error %04h%04h syndrome %05h, expected %08h syndrome %05h", name, snap[6], snap[5],
                     {snap[8][2:0], snap[7]}, addr & ~32'h1f, known_syndrome[name]));
  endtask

  // slot errors go in before any read, and a clear of an unused row empties the check-line buffer
  task automatic test_errors();
    bit [31:0] base;
    bit [18:0] syndrome_of[bit [31:0]];
    bit [15:0] snap[9];
    bit reading;
    int previous;
    axi_txn t;
    entry_t entry;
    string names[$];
    bit [31:0] words[$];
    mem_clear(0, 0);
    mem_clear(7281, 7281);
    write_words(32'h0, 64, 8);
    base = 32'h2000;
    write_words(base, 256, 8);
    wait_idle(100.0, "after writing");

    names = '{"1 data bit 0", "1 data bit 255", "1 check bit 0", "1 check bit 17", "parity bit", "2 data bits",
              "data and check bit", "2 check bits", "2 data bits across beats", "3 data bits",
              "2 data bits and a check bit", "3 check bits", "3 data bits over beats", "unused slot bit",
              "data bit and unused slot bit", "1 check bit in a high slot", "parity bit and a data bit",
              "parity bit in a high slot", "2 data bits and the parity bit", "2 data bits and the parity bit, low slot",
              "2 check bits and the parity bit, high slot"};
    words = '{32'h000, 32'h020, 32'h040, 32'h060, 32'h080, 32'h0a0, 32'h0c0, 32'h0e0, 32'h100, 32'h120, 32'h140,
              32'h160, 32'h180, 32'h1a0, 32'h1c0, 32'h1e0, 32'h300, 32'h320, 32'h340, 32'h360, 32'h3a0};
    inject(names[0], words[0], '{0}, 1);
    inject(names[1], words[1], '{255}, 1);
    inject(names[2], words[2], '{1000}, 1);
    inject(names[3], words[3], '{1017}, 1);
    inject(names[4], words[4], '{1018}, 1);
    inject(names[5], words[5], '{7, 200}, 1);
    inject(names[6], words[6], '{64, 1003}, 1);
    inject(names[7], words[7], '{1001, 1016}, 1);
    inject(names[8], words[8], '{127, 128}, 1);
    inject(names[9], words[9], '{1, 2, 3}, 2);
    inject(names[10], words[10], '{10, 100, 1005}, 2);
    inject(names[11], words[11], '{1000, 1009, 1018}, 2);
    inject(names[12], words[12], '{63, 64, 191}, 2);
    inject(names[13], words[13], '{1025}, 0);
    inject(names[14], words[14], '{77, 1031}, 1);
    inject(names[15], words[15], '{1004}, 1);
    inject(names[16], words[16], '{100, 1018}, 1);

    // the parity bit alone, and with a pattern that alone would decode as two errors
    inject(names[17], words[17], '{1018}, 1);
    inject(names[18], words[18], '{7, 200, 1018}, 2);
    inject(names[19], words[19], '{130, 131, 1018}, 2);
    inject(names[20], words[20], '{1002, 1011, 1018}, 2);
    known_syndrome[names[0]] = position_syndrome(18);
    known_syndrome[names[1]] = position_syndrome(18 + 255);
    known_syndrome[names[2]] = position_syndrome(0);
    known_syndrome[names[3]] = position_syndrome(17);
    known_syndrome[names[4]] = 19'h40000;
    known_syndrome[names[15]] = position_syndrome(4);
    known_syndrome[names[17]] = 19'h40000;
    inject("bad word in bursts", 32'h220, '{9, 99, 199}, 2);
    inject("partial write of a corrected word", 32'h2c0, '{50}, 1);
    inject("partial write of a bad word", 32'h2e0, '{11, 12, 1002}, 2);
    for (int k = 0; k < 256; k++) begin
      if (k % 4 == 3)
        u_score.inject_slot(base + 32 * k, k % 19);
      else
        u_score.inject_data(base + 32 * k, (k * 37) % 256);
      entry = u_score.lookup((base + 32 * k) >> 5);
      syndrome_of[base + 32 * k] = entry.syndrome;
    end
    mem_clear(7000, 7000);
    ring_write_wait(REG_CMD, 16'h2);
    ring_sync();
    u_score.reset_counts();
    check_log("after clearing the counters", snap);

    // one word each
    foreach (names[i])
      read_case(names[i], words[i]);

    // a bad word inside bursts
    read_words(32'h200, 4, 4);
    wait_idle(50.0, "read burst over a bad word");
    check_log("read burst over a bad word", snap);
    t = maker.make(1'b1, 32'h200, 7, 3, 1);
    t.wstrb[5] = 8'h0f;
    issue(t);
    wait_idle(50.0, "write burst over a bad word");
    check_log("write burst over a bad word", snap);

    // partial writes of corrected and uncorrectable words
    issue(maker.byte_write(32'h2c3, 8'h5a));
    wait_idle(50.0, "partial write of a corrected word");
    read_case("partial write of a corrected word", 32'h2c0);
    issue(maker.byte_write(32'h2e1, 8'h33));
    wait_idle(50.0, "partial write of an uncorrectable word");
    read_case("partial write of an uncorrectable word", 32'h2e0);
    issue(maker.word_write(32'h2e0, random_word()));
    wait_idle(50.0, "full write of an uncorrectable word");
    read_case("full write of an uncorrectable word", 32'h2e0);

    // a stuck bit in each of 256 words, counted exactly
    ring_write_wait(REG_CMD, 16'h2);
    ring_sync();
    u_score.reset_counts();
    u_master.max_reads = 4;
    read_words(base, 256, 16);
    reading = 1'b1;
    previous = 0;
    fork
      begin
        wait_idle(200.0, "256-word read");
        reading = 1'b0;
      end
      while (reading) begin
        read_snapshot(snap);
        if (int'(snap[3]) < previous)
          fail($sformatf("CORRECTED went down from %0d to %0d", previous, snap[3]));
        previous = int'(snap[3]);
        if (snap[4] != 0)
          fail($sformatf("UNCORRECTABLE %0d during single-bit errors", snap[4]));
        if (snap[3] != 0 && (!syndrome_of.exists({snap[6], snap[5]}) ||
                             syndrome_of[{snap[6], snap[5]}] != {snap[8][2:0], snap[7]} || snap[8][9:8] != 1))
          fail($sformatf("last error %04h%04h with syndrome %04h%04h is no single event", snap[6], snap[5],
                         snap[8], snap[7]));
      end
    join
    check_log("after 256 single-bit errors", snap);
    if (u_score.corrected != 256)
      fail($sformatf("bench: %0d corrected words expected, not 256", u_score.corrected));

    // counters clear after their snapshot
    ring_write_wait(REG_CMD, 16'h2);
    for (int i = 3; i <= 4; i++)
      ring_read(8'(i), snap[i]);
    if (snap[3] != 256)
      fail($sformatf("snapshot of the clearing write shows CORRECTED %0d, expected 256", snap[3]));
    ring_sync();
    ring_read(REG_CORRECTED, snap[3]);
    if (snap[3] != 0)
      fail($sformatf("CORRECTED %0d after clearing", snap[3]));

    // DECERR from every read buffer entry
    // The wrapping read is served in two visits and leaves its OKAY held for the closing
    // one. The 128 single-beat reads that follow take each of the 128 entries once.
    u_master.max_reads = 16;
    issue(maker.make(1'b0, 32'h408, 3, 3, 2));
    wait_idle(20.0, "wrapping read");
    for (int i = 0; i < 128; i++)
      issue(maker.make(1'b0, DATA_LIMIT + 32 * i, 0, 3, 1));
    wait_idle(100.0, "reads outside the data region");
  endtask

  // error record against one word
  task automatic expect_record(string where, bit [15:0] snap[9], bit [31:0] addr, bit [18:0] syndrome,
                               bit [1:0] outcome, int corrected, int uncorrectable);
    if ({snap[6], snap[5]} != addr || {snap[8][2:0], snap[7]} != syndrome || snap[8][15:3] != 13'(outcome) << 5)
      fail($sformatf("%s: record %04h%04h syndrome %04h%04h, expected %08h syndrome %05h outcome %0d", where,
                     snap[6], snap[5], snap[8], snap[7], addr, syndrome, outcome));
    if (int'(snap[3]) != corrected || int'(snap[4]) != uncorrectable)
      fail($sformatf("%s: CORRECTED %0d UNCORRECTABLE %0d, expected %0d and %0d", where, snap[3], snap[4],
                     corrected, uncorrectable));
  endtask

  // registers as the last snapshot left them
  task automatic read_registers(output bit [15:0] values[9]);
    for (int i = 2; i <= 8; i++)
      ring_read(8'(i), values[i]);
  endtask

  task automatic hold_word(bit [31:0] addr);
    ring_write_wait(REG_CMD, 16'h2);
    u_score.reset_counts();
    read_words(addr, 1, 1);
    wait_idle(50.0, "reading the word to hold");
  endtask

  // ring frame and dfi read of a clear race, in mclk cycles
  bit race_watch = 1'b0;
  longint frame_cycle = -1;
  longint race_read_cycle = -1;
  bit [1:0] race_bank = '0;
  bit [8:0] race_column = '0;
  realtime mclk_edge = 0;

  always @(posedge mclk) begin
    if (race_watch && frame_cycle < 0 && ring_in_valid && ring_in_data == header(1'b1, REG_CMD))
      frame_cycle = mclk_cycles;
    if (race_watch && race_read_cycle < 0 && dfi_cke && {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} == 4'b0101 &&
        dfi_bank == race_bank && dfi_address[8:0] == race_column)
      race_read_cycle = mclk_cycles;
    mclk_edge = $realtime;
  end

  function automatic int ps_since_mclk();
    return int'(($realtime - mclk_edge) * 1000.0);
  endfunction

  // A clearing write against the decode of an uncorrectable word. The read goes out offset ns
  // after an rclk edge of the given phase to mclk and the frame twelve rclk cycles after that
  // edge, so the cycles from the frame to the clear are the same in every race of one phase.
  task automatic clear_race(bit [31:0] held, bit [31:0] addr, real offset, int phase, output int distance,
                            output bit after);
    axi_txn t;
    entry_t entry;
    entry_t held_entry;
    bit ack;
    bit [15:0] cleared[9];
    bit [15:0] snap[9];
    string where;
    entry = u_score.lookup(addr >> 5);
    held_entry = u_score.lookup(held >> 5);
    wait_idle(50.0, "before a clear race");
    for (int k = 0; k < 12; k++) begin
      @(posedge rclk);
      if (ps_since_mclk() == phase)
        break;
    end
    if (ps_since_mclk() != phase)
      fail($sformatf("clear race: rclk does not come back to %0d ps after mclk", phase));
    race_bank = addr[9:8];
    race_column = {addr[13:10], addr[7:5], 2'b00};
    frame_cycle = -1;
    race_read_cycle = -1;
    race_watch = 1'b1;
    t = maker.make(1'b0, addr, 3, 3, 1);
    t.nocheck = 1'b1;
    fork
      begin
        #(offset);
        issue(t);
      end
      begin
        wait_rclk(11);
        #(1.0);
        ring_write(REG_CMD, 16'h2, ack);
      end
    join
    wait_txn(t, 50.0, "read of a clear race");
    race_watch = 1'b0;
    distance = int'(race_read_cycle - frame_cycle);
    where = $sformatf("clear race at %0.1f ns, read %0d cycles after the frame", offset, distance);
    if (!ack)
      fail($sformatf("%s: clearing write not acknowledged", where));
    if (frame_cycle < 0 || race_read_cycle < 0)
      fail($sformatf("%s: frame or read not seen", where));
    for (int n = 0; n < t.rresp.size(); n++)
      if (t.rresp[n] != 2)
        fail($sformatf("%s: R beat %0d resp %0d for an uncorrectable word", where, n, t.rresp[n]));
    ring_wait_busy();
    read_registers(cleared);
    read_snapshot(snap);
    after = cleared[4] == 1;
    if (after)
      $display("%s: counted after the clear", where);
    else
      $display("%s: counted in the clear's snapshot", where);
    if (cleared[4] == 2) begin
      expect_record({where, ", snapshot of the clear"}, cleared, held, held_entry.syndrome, 2, 0, 2);
      expect_record({where, ", after the clear"}, snap, 0, 0, 0, 0, 0);
    end else begin
      expect_record({where, ", snapshot of the clear"}, cleared, held, held_entry.syndrome, 2, 0, 1);
      expect_record({where, ", after the clear"}, snap, addr & ~32'h1f, entry.syndrome, 2, 0, 1);
    end
  endtask

  // Each race is counted either in the snapshot taken with the clear or after it. Where the read
  // one cycle earlier falls in that snapshot and this one does not, this word was decoded in the
  // clear's own cycle. The offset moves the read in aclk steps, which can skip a cycle, and a
  // refresh can delay it, so each rclk phase is tried until two races one cycle apart are found.
  task automatic clear_cycle_case(bit [31:0] held, bit [31:0] addr);
    int phases[$];
    int distance;
    int last_before;
    int first_after;
    bit after;
    bit found;
    real offset;
    real before_offset;
    real after_offset;
    for (int k = 0; k < 3; k++) begin
      @(posedge rclk);
      phases.push_back(ps_since_mclk());
    end
    found = 1'b0;
    foreach (phases[p]) begin
      if (found)
        break;
      last_before = -1000;
      first_after = 1000;
      offset = 240.0;
      before_offset = -1.0;
      after_offset = -1.0;
      for (int race = 0; race < 10 && !found; race++) begin
        hold_word(held);
        clear_race(held, addr, offset, phases[p], distance, after);
        if (after && distance <= first_after) begin
          first_after = distance;
          after_offset = offset;
        end
        if (!after && distance >= last_before) begin
          last_before = distance;
          before_offset = offset;
        end
        if (first_after <= last_before) begin
          fail($sformatf("clear race: a read %0d cycles after the frame is in the clear's snapshot, one at %0d is not",
                         last_before, first_after));
          break;
        end
        found = first_after == last_before + 1;

        // one cycle past the side found, then halfway between both sides
        if (before_offset >= 0.0 && after_offset > before_offset) begin
          if (after_offset - before_offset < 0.5)
            break;
          offset = (before_offset + after_offset) / 2.0;
        end else
          offset += after ? -12.0 : 12.0;
        if (offset < 0.0 || offset > 600.0)
          break;
      end
      $display("clear race, rclk %0d ps after mclk: reads to %0d cycles after the frame in its snapshot, from %0d after it",
               phases[p], last_before, first_after);
    end
    if (found)
      $display("clear race: the read %0d cycles after the frame was decoded in the clear's own cycle", first_after);
    else
      fail("clear race: no read was decoded in the clear's own cycle");
  endtask

  task automatic test_error_record();
    bit [15:0] snap[9];
    bit [31:0] high_check;
    bit [31:0] high_parity;
    bit [31:0] held;
    bit [31:0] data_bit;
    bit [31:0] partial;
    bit [31:0] second;
    bit [31:0] racing;
    bit [18:0] syndrome;
    entry_t entry;
    int prior;
    high_check = 32'h020;
    held = 32'h040;
    data_bit = 32'h060;
    second = 32'h080;
    high_parity = 32'h0a0;
    partial = 32'h0c0;
    racing = 32'h0e0;
    mem_clear(0, 0);
    mem_clear(7281, 7281);
    write_words(32'h0, 8, 8);
    wait_idle(50.0, "after writing");

    // slot errors before any read, then an unused row cleared to empty the check-line buffer
    inject("1 check bit in a high slot", high_check, '{1004}, 1);
    inject("3 data bits", held, '{1, 2, 3}, 2);
    inject("1 data bit", data_bit, '{200}, 1);
    inject("2 data bits and a check bit", second, '{10, 100, 1005}, 2);
    inject("parity bit in a high slot", high_parity, '{1018}, 1);
    inject("1 data bit under a partial write", partial, '{50}, 1);
    inject("3 data bits over beats", racing, '{63, 64, 191}, 2);
    mem_clear(7000, 7000);
    ring_write_wait(REG_CMD, 16'h2);
    u_score.reset_counts();
    check_log("after clearing the counters", snap);
    expect_record("after clearing the counters", snap, 0, 0, 0, 0, 0);

    // corrected words replace each other
    read_words(high_check, 1, 1);
    wait_idle(50.0, "corrected word");
    check_log("corrected word", snap);
    expect_record("corrected word", snap, high_check, position_syndrome(4), 1, 1, 0);
    read_words(high_parity, 1, 1);
    wait_idle(50.0, "second corrected word");
    check_log("second corrected word", snap);
    expect_record("second corrected word", snap, high_parity, 19'h40000, 1, 2, 0);

    // an uncorrectable word replaces a corrected one and is then held
    entry = u_score.lookup(held >> 5);
    syndrome = entry.syndrome;
    read_words(held, 1, 1);
    wait_idle(50.0, "uncorrectable word");
    check_log("uncorrectable word", snap);
    expect_record("uncorrectable word", snap, held, syndrome, 2, 2, 1);
    read_words(data_bit, 1, 1);
    wait_idle(50.0, "corrected word behind it");
    check_log("corrected word behind it", snap);
    expect_record("corrected word behind it", snap, held, syndrome, 2, 3, 1);
    issue(maker.byte_write(partial + 3, 8'h5a));
    wait_idle(50.0, "partial write of a corrected word");
    check_log("partial write of a corrected word", snap);
    expect_record("partial write of a corrected word", snap, held, syndrome, 2, 4, 1);
    issue(maker.byte_write(second + 1, 8'h33));
    wait_idle(50.0, "partial write of an uncorrectable word");
    check_log("partial write of an uncorrectable word", snap);
    expect_record("partial write of an uncorrectable word", snap, held, syndrome, 2, 4, 2);
    read_words(second, 1, 1);
    read_words(high_check, 1, 1);
    wait_idle(50.0, "second uncorrectable word");
    check_log("second uncorrectable word", snap);
    expect_record("second uncorrectable word", snap, held, syndrome, 2, 5, 3);

    // snapshots without a clear
    read_snapshot(snap);
    expect_record("second snapshot without a clear", snap, held, syndrome, 2, 5, 3);

    // the clear's own snapshot keeps the record, the next one reads zero
    ring_write_wait(REG_CMD, 16'h2);
    read_registers(snap);
    expect_record("snapshot taken with the clear", snap, held, syndrome, 2, 5, 3);
    u_score.reset_counts();
    check_log("after the clear", snap);
    expect_record("after the clear", snap, 0, 0, 0, 0, 0);

    // an uncorrectable word in the clear's own cycle
    clear_cycle_case(held, racing);

    // a memory clear leaves the record held
    hold_word(held);
    mem_clear(7000, 7000);
    check_log("after a memory clear", snap);
    expect_record("after a memory clear", snap, held, syndrome, 2, 0, 1);

    // rrst_n and arst_n leave it held
    pulse_rrst(4);
    wait_rclk(4);
    check_log("after rrst_n", snap);
    expect_record("after rrst_n", snap, held, syndrome, 2, 0, 1);
    pulse_arst(8);
    wait_aclk(20);
    check_log("after arst_n", snap);
    expect_record("after arst_n", snap, held, syndrome, 2, 0, 1);

    // mrst_n clears it
    prior = u_sdram.init_count;
    pulse_mrst(MRST_MIN);
    wait_init(prior, "after mrst_n");
    u_score.reset_counts();
    check_log("after mrst_n", snap);
    expect_record("after mrst_n", snap, 0, 0, 0, 0, 0);
    read_words(held, 1, 1);
    wait_idle(50.0, "uncorrectable word after mrst_n");
    check_log("uncorrectable word after mrst_n", snap);
    expect_record("uncorrectable word after mrst_n", snap, held, syndrome, 2, 0, 1);
  endtask

  // partial writes and requests that meet
  task automatic test_partial();
    axi_txn t;
    axi_txn t1;
    axi_txn t2;
    axi_txn t3;
    bit [255:0] old_word;
    bit [255:0] new_word;
    bit [255:0] data;
    bit [1:0] resp;
    bit [31:0] addr;
    bit [31:0] group;
    axi_txn writes[$];

    // narrow writes to memory never cleared follow the decode of what is there
    for (int i = 0; i < 6; i++) begin
      t = maker.byte_write(32'h0190_0000 + 32'h120 * i + i, 8'($urandom));
      issue(t);
    end
    wait_idle(50.0, "narrow writes to uncleared memory");
    for (int i = 0; i < 6; i++)
      read_words(32'h0190_0000 + 32'h120 * i, 1, 1);
    wait_idle(50.0, "reads of uncleared memory");

    // R2: after the clear every narrow write lands
    mem_clear(0, 1);
    mem_clear(7281, 7281);
    maker.read_pct = 0;
    maker.narrow_pct = 100;
    maker.wrap_pct = 30;
    maker.fixed_pct = 0;
    maker.outside_pct = 0;
    for (int i = 0; i < 40; i++) begin
      do
        t = maker.random(32'h0, 32'h8000);
      while (u_score.conflicts(t));
      issue(t);
      if (t.expect_bresp != 0)
        fail($sformatf("bench: narrow write to a cleared word predicted %0d", t.expect_bresp));
      writes.push_back(t);
    end
    wait_idle(100.0, "narrow writes after the clear");
    foreach (writes[i]) begin
      t = maker.make(1'b0, writes[i].addr, writes[i].len, writes[i].size, writes[i].burst);
      issue(t);
    end
    wait_idle(100.0, "reading back narrow writes");
    maker.read_pct = 45;
    maker.narrow_pct = 30;
    maker.wrap_pct = 15;

    // R1 in sequence: SLVERR, SLVERR, OKAY
    addr = 32'h6000;
    issue(maker.word_write(addr, random_word()));
    wait_idle(50.0, "R1 setup");
    for (int b = 0; b < 3; b++)
      u_score.inject_data(addr, 40 + 70 * b);
    t1 = maker.byte_write(addr + 3, 8'h5a);
    issue(t1);
    wait_txn(t1, 50.0, "R1 partial write");
    t2 = maker.make(1'b0, addr, 3, 3, 1);
    issue(t2);
    wait_txn(t2, 50.0, "R1 read");
    new_word = random_word();
    t3 = maker.word_write(addr, new_word);
    issue(t3);
    wait_txn(t3, 50.0, "R1 full write");
    if (t1.bresp != 2 || t2.rresp[0] != 2 || t3.bresp != 0)
      fail($sformatf("R1 responses %0d %0d %0d, expected SLVERR SLVERR OKAY", t1.bresp, t2.rresp[0], t3.bresp));
    read_words(addr, 1, 1);
    wait_idle(50.0, "R1 read back");

    // R1 all at once, with one id and with three
    for (int round = 0; round < 4; round++) begin
      addr = 32'h6020 + 32 * round;
      issue(maker.word_write(addr, random_word()));
      wait_idle(50.0, "R1 setup");
      for (int b = 0; b < 3; b++)
        u_score.inject_data(addr, 5 + 80 * b + round);
      new_word = random_word();
      t1 = maker.byte_write(addr + 8 * round, 8'ha5);
      t2 = maker.make(1'b0, addr, 3, 3, 1);
      t3 = maker.word_write(addr, new_word);
      t1.nocheck = 1'b1;
      t2.nocheck = 1'b1;
      t3.nocheck = 1'b1;
      if (round % 2 == 0) begin
        t2.id = t1.id;
        t3.id = t1.id;
      end
      issue(t1);
      if (round >= 2)
        issue(t3);
      issue(t2);
      if (round < 2)
        issue(t3);
      wait_txn(t1, 100.0, "R1 partial write");
      wait_txn(t2, 100.0, "R1 read");
      wait_txn(t3, 100.0, "R1 full write");
      if (t1.bresp != 2)
        fail($sformatf("R1 partial write of an uncorrectable word answered %0d", t1.bresp));
      if (t3.bresp != 0)
        fail($sformatf("R1 full write answered %0d", t3.bresp));
      if (t2.done) begin
        data = {t2.rdata[3], t2.rdata[2], t2.rdata[1], t2.rdata[0]};
        if (!((t2.rresp[0] == 2 && t2.rresp[3] == 2) || (t2.rresp[0] == 0 && t2.rresp[3] == 0 && data == new_word)))
          fail($sformatf("R1 read gave resp %0d and %064h, neither the old nor the new word", t2.rresp[0], data));
      end
      u_score.expect_word(addr, new_word);
      read_words(addr, 1, 1);
      wait_idle(50.0, "R1 read back");
    end

    // partial then full, and full then partial, one id
    for (int i = 0; i < 8; i++) begin
      addr = 32'h6200 + 32 * i;
      t1 = maker.byte_write(addr + i, 8'(i));
      t2 = maker.word_write(addr, random_word());
      t1.id = 4'h3;
      t2.id = 4'h3;
      if (i % 2 == 0) begin
        issue(t1);
        issue(t2);
      end else begin
        issue(t2);
        issue(t1);
      end
    end
    wait_idle(50.0, "partial and full writes of one word");
    read_words(32'h6200, 8, 8);
    wait_idle(50.0, "reading back");

    // full write after a read of the same word, its line cached
    write_words(32'h6400, 64, 8);
    wait_idle(50.0, "setup");
    for (int k = 0; k < 12; k++) begin
      group = 32'h6400 + 32'h100 * (k % 8);
      addr = group + 32 * (1 + k % 7);
      read_words(group, 1, 1);
      wait_idle(50.0, "caching a line");
      read_word_raw(addr, old_word, resp, "setup read");
      t1 = maker.make(1'b0, addr, 3, 3, 1);
      t1.nocheck = 1'b1;
      new_word = random_word();
      t2 = maker.word_write(addr, new_word);
      t2.nocheck = 1'b1;
      issue(t1);
      while (!t1.accepted)
        @(posedge aclk);
      wait_aclk(k);
      issue(t2);
      wait_txn(t1, 50.0, "read racing a full write");
      wait_txn(t2, 50.0, "full write racing a read");
      data = {t1.rdata[3], t1.rdata[2], t1.rdata[1], t1.rdata[0]};
      if (t1.rresp[0] != 0 || t1.rresp[1] != 0 || t1.rresp[2] != 0 || t1.rresp[3] != 0 ||
          (data != old_word && data != new_word))
        fail($sformatf("read racing a full write at %08h (gap %0d) gave %064h resp %0d", addr, k, data, t1.rresp[0]));
      if (t2.bresp != 0)
        fail($sformatf("full write racing a read answered %0d", t2.bresp));
      u_score.expect_word(addr, new_word);
      read_words(group, 8, 8);
      wait_idle(50.0, "reading back");
    end

    // a write while its check line is being filled
    for (int k = 0; k < 10; k++) begin
      group = 32'h20000 + 32'h100 * k;
      write_words(group, 8, 8);
      wait_idle(50.0, "setup");
      t1 = maker.make(1'b0, group, 3, 3, 1);
      issue(t1);
      while (!t1.accepted)
        @(posedge aclk);
      wait_aclk(k);
      if (k % 3 == 2)
        issue(maker.byte_write(group + 32 * 5 + k, 8'hc3));
      else
        issue(maker.word_write(group + 32 * 5, random_word()));
      wait_idle(50.0, "write during a fill");
      read_words(group, 8, 8);
      wait_idle(50.0, "reading back");
    end

    // fills into several ways of one set while slots of their lines are updated
    for (int k = 0; k < 6; k++) begin
      group = 32'h20800 + 32'h100 * k;
      for (int s = 0; s < 3; s++)
        write_words(group + 32'h100000 * s, 8, 8);
      wait_idle(50.0, "setup");
      for (int s = 0; s < 3; s++)
        read_words(group + 32'h100000 * s + 32 * s, 1, 1);
      for (int s = 0; s < 3; s++)
        if ((k + s) % 2 == 0)
          issue(maker.byte_write(group + 32'h100000 * s + 32 * (4 + s) + k, 8'($urandom)));
        else
          issue(maker.word_write(group + 32'h100000 * s + 32 * (4 + s), random_word()));
      wait_idle(50.0, "slot updates during fills");
      for (int s = 0; s < 3; s++)
        read_words(group + 32'h100000 * s, 8, 8);
      wait_idle(50.0, "reading back");
    end

    // memory clear with check lines cached
    write_words(32'h0, 8, 8);
    wait_idle(50.0, "setup");
    read_words(32'h0, 8, 8);
    wait_idle(50.0, "caching the line");
    mem_clear(0, 0);
    read_words(32'h0, 1, 1);
    wait_idle(50.0, "read of zero data with old slots");
    mem_clear(7281, 7281);
    for (int w = 0; w < 8; w++) begin
      read_word_raw(32 * w, data, resp, "read after the clear");
      if (resp != 0 || data != 0)
        fail($sformatf("word %08h after clearing its rows reads %064h with resp %0d, expected zero", 32 * w, data, resp));
    end

    // a clear of the check row under cached lines, with a fill in flight or just landed
    for (int k = 0; k < 3; k++) begin
      group = 32'h400 + 32'h100 * k;
      write_words(group, 8, 8);
      wait_idle(50.0, "setup");
      read_words(group, 8, 8);
      if (k != 1)
        wait_idle(50.0, "caching the line");
      mem_clear(7281, 7281);
      read_words(group, 8, 8);
      wait_idle(50.0, "reading words whose slots were cleared");
      write_words(group, 8, 8);
      wait_idle(50.0, "writing the group again");
    end

    // a read racing a wrapping write of its word is old or new, never a mix
    for (int k = 0; k < 12; k++) begin
      addr = 32'h7000 + 32'h40 * k;
      issue(maker.word_write(addr, random_word()));
      issue(maker.word_write(addr + 32, random_word()));
      wait_idle(50.0, "setup");
      read_word_raw(addr, old_word, resp, "setup read");
      t1 = maker.make(1'b1, addr + 8 * (1 + k % 3), k < 6 ? 3 : 7, 3, 2);
      t1.nocheck = 1'b1;
      t2 = maker.make(1'b0, addr, 3, 3, 1);
      t2.nocheck = 1'b1;
      issue(t1);
      while (!t1.accepted)
        @(posedge aclk);
      wait_aclk(k / 2);
      issue(t2);
      wait_txn(t1, 50.0, "wrapping write");
      wait_txn(t2, 50.0, "read racing a wrapping write");
      new_word = '0;
      for (int n = 0; n <= int'(t1.len); n++)
        if (t1.beat_addr(n) < addr + 32)
          new_word[64 * t1.beat_addr(n)[4:3] +: 64] = t1.wdata[n];
      data = {t2.rdata[3], t2.rdata[2], t2.rdata[1], t2.rdata[0]};
      if (t2.rresp[0] != 0 || (data != old_word && data != new_word))
        fail($sformatf("read racing a wrapping write at %08h gave %064h, old %064h, new %064h", addr, data,
                       old_word, new_word));
      if (t1.bresp != 0)
        fail($sformatf("wrapping write at %08h answered %0d", t1.addr, t1.bresp));
      u_score.forget(addr);
      u_score.forget(addr + 32);
      read_word_raw(addr, data, resp, "read back");
      if (resp != 0 || data != new_word)
        fail($sformatf("wrapping write at %08h left %064h, expected %064h", t1.addr, data, new_word));
    end

    // memory clear against traffic
    write_words(32'h1000, 8, 8);
    wait_idle(50.0, "setup");
    ring_write_wait(REG_CLEAR_FIRST, 16'h0);
    ring_write_wait(REG_CLEAR_LAST, 16'h0);
    u_score.clear_begin(0, 0);
    u_sdram.clear_window = 1'b1;
    ring_write_wait(REG_CMD, 16'h1);
    write_words(32'h2000, 8, 4);
    for (int i = 0; i < 4; i++)
      issue(maker.byte_write(32'h3000 + 32 * i + i, 8'(i + 1)));
    read_words(32'h1000, 8, 8);
    read_words(32'h3800, 8, 8);
    clear_wait(0, 0);
    wait_idle(200.0, "traffic during the clear");
    read_words(32'h2000, 8, 8);
    read_words(32'h3000, 4, 4);
    wait_idle(50.0, "reading back");
    u_score.audit();
  endtask

  task automatic clear_wait(int first, int last);
    bit [15:0] status;
    int polls;
    ring_sync();
    polls = 0;
    forever begin
      ring_read(REG_STATUS, status);
      if (!status[2])
        break;
      polls++;
      if (polls > 400) begin
        fail("memory clear did not end");
        break;
      end
      #(1000.0);
      ring_sync();
    end
    wait_idle(200.0, "after the clear");
    u_sdram.end_clear();
    u_sdram.clear_window = 1'b0;
    u_score.clear_end();
  endtask

  // R3 and R4
  task automatic test_order();
    axi_txn w;
    axi_txn r;
    bit [31:0] source;
    int len;
    int fills;
    real figure;
    real write_cycles;
    bit [255:0] word;
    entry_t entry;
    mem_clear(0, 0);
    mem_clear(7281, 7281);
    write_words(32'h0, 128, 8);
    wait_idle(100.0, "writing the source");

    // R3: the write's data follows the read's
    for (int i = 0; i < 24; i++) begin
      len = $urandom_range(0, 15);
      source = 32'h8 * $urandom_range(0, 511 - len);
      w = maker.make(1'b1, 32'h2000 + source, len, 3, 1);
      for (int n = 0; n <= len; n++) begin
        entry = u_score.lookup((source + 8 * n) >> 5);
        word = entry.data;
        w.wdata[n] = word[64 * ((source + 8 * n) % 32 / 8) +: 64];
      end
      w.w_hold = 1'b1;
      issue(w);
      while (!w.accepted && !w.done)
        @(posedge aclk);
      r = maker.make(1'b0, source, len, 3, 1);
      w.release_after = r;
      issue(r);
      while (u_master.r_wait.size() + u_master.ar_queue.size() >= 4)
        @(posedge aclk);
    end
    wait_idle(200.0, "R3 copies");
    read_words(32'h2000, 128, 8);
    wait_idle(100.0, "R3 read back");

    // R4: two streams 1 MB apart, one fill per group
    start_figure();
    write_words(32'h40000, 128, 8);
    write_words(32'h140000, 128, 8);
    wait_idle(200.0, "writing the streams");
    u_sdram.log_bursts = 1'b0;
    write_figure(write_cycles);
    u_master.max_reads = 6;
    start_figure();
    for (int g = 0; g < 16; g++) begin
      read_words(32'h40000 + 256 * g, 8, 8);
      read_words(32'h140000 + 256 * g, 8, 8);
    end
    wait_idle(200.0, "R4 streams");
    u_sdram.log_bursts = 1'b0;
    fills = 0;
    foreach (u_sdram.fill_count[key]) begin
      fills += u_sdram.fill_count[key];
      if (u_sdram.fill_count[key] > 1)
        fail($sformatf("R4: check line at bank %0d row %0d column %0d fetched %0d times", key[23:22], key[21:9],
                       key[8:0], u_sdram.fill_count[key]));
    end
    $display("R4: %0d check-line fills for 32 groups", fills);
    if (fills > 32)
      fail($sformatf("R4: %0d fills for 32 groups", fills));
    read_figure(figure);
    $display("FIGURE read_cycles_per_8_words %0.2f", figure);
    $display("FIGURE write_cycles_per_8_words %0.2f", write_cycles);
    u_score.audit();
    test_short_refresh();
  endtask

  // ambiguous words after a reset are read whole
  task automatic resolve();
    bit [26:0] words[$];
    foreach (u_score.memory[w])
      if (u_score.memory[w].has_alt)
        words.push_back(w);
    foreach (words[i])
      read_words({words[i], 5'b0}, 1, 1);
    wait_idle(100.0, "reading back after reset");
    u_score.audit();
    if (u_score.ambiguous() != 0)
      fail($sformatf("%0d words still old or new after reading them", u_score.ambiguous()));
  endtask

  function automatic axi_txn phase_txn(int kind, bit [31:0] addr);
    axi_txn t;
    case (kind)
      0: t = maker.make(1'b1, addr, 7, 3, 1);
      1: t = maker.make(1'b0, addr, 7, 3, 1);
      2: t = maker.byte_write(addr + 5, 8'($urandom));
      default: t = maker.make(1'b1, addr + 8 * (1 + $urandom_range(0, 2)), 7, 3, 2);
    endcase
    return t;
  endfunction

  // one request, the reset in each of its cycles
  task automatic phase_sweep(bit mclk_domain, int kind, int last, int step);
    axi_txn t;
    bit [31:0] addr;
    int prior;
    int count;
    count = 0;
    for (int offset = 0; offset <= last; offset += step) begin
      addr = 32'h4000 + 32'h40 * (count % 64);
      count++;
      t = phase_txn(kind, addr);
      issue(t);
      while (!t.accepted && !t.done)
        @(posedge aclk);
      prior = u_sdram.init_count;
      if (mclk_domain) begin
        wait_mclk(offset);
        off_edge(mclk_period);
        pulse_mrst(MRST_MIN);
        wait_init(prior, "after mrst_n");
        wait_txn(t, 50.0, $sformatf("mrst_n %0d cycles into a request", offset));
      end else begin
        wait_aclk(offset);
        off_edge(aclk_period);
        pulse_arst(8);
        if (!t.dropped && !t.done)
          fail($sformatf("%s neither answered nor dropped", t.describe()));
      end
      wait_idle(100.0, "after the reset");
      resolve();
    end
  endtask

  // R7: the reset in each command cycle of a word's write
  longint watch_cycle = -1;
  bit [1:0] watch_bank = 0;
  bit [8:0] watch_column = 0;
  bit watch_on = 1'b0;

  always @(posedge mclk)
    if (watch_on && dfi_cke && {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} == 4'b0100 &&
        dfi_bank == watch_bank && dfi_address[8:0] == watch_column && watch_cycle < 0)
      watch_cycle = mclk_cycles;

  task automatic r7_sweep(bit partial, int first, int last);
    axi_txn t;
    bit [31:0] addr;
    longint accepted;
    int latency;
    int prior;
    int hits;
    latency = -1;
    hits = 0;
    for (int offset = first - 1; offset <= last; offset++) begin
      addr = 32'h5000 + 32 * ((offset - first + 1) % 96);
      issue(maker.word_write(addr, random_word()));
      wait_idle(50.0, "R7 setup");
      t = partial ? maker.byte_write(addr + 9, 8'($urandom)) : maker.word_write(addr, random_word());
      watch_bank = addr[9:8];
      watch_column = {addr[13:10], addr[7:5], 2'b00};
      watch_cycle = -1;
      watch_on = 1'b1;
      issue(t);
      while (!t.accepted)
        @(posedge aclk);
      accepted = mclk_cycles;
      if (offset < first) begin
        wait_txn(t, 50.0, "R7 timing");
        latency = int'(watch_cycle - accepted);
        watch_on = 1'b0;
        continue;
      end
      while (mclk_cycles < accepted + latency + offset)
        @(posedge mclk);
      off_edge(mclk_period);
      prior = u_sdram.init_count;
      pulse_mrst(MRST_MIN);
      watch_on = 1'b0;
      if (watch_cycle >= 0)
        hits++;
      wait_init(prior, "after mrst_n");
      wait_idle(50.0, "after mrst_n in a write");
      resolve();
    end
    $display("R7 %s: first data write %0d cycles after AW, reset in %0d cycles around it, %0d after it started",
             partial ? "partial write" : "full write", latency, last - first + 1, hits);
  endtask

  task automatic first_access_after(int which);
    axi_txn r;
    axi_txn w;
    int prior;
    issue(maker.word_write(32'h7000, random_word()));
    wait_idle(50.0, "setup");
    prior = u_sdram.init_count;
    r = maker.make(1'b0, 32'h7000, 3, 3, 1);
    w = maker.word_write(32'h7020 + 32 * ($urandom_range(0, 7)), random_word());
    off_edge(aclk_period);
    fork
      case (which)
        0: pulse_mrst(MRST_MIN);
        1: pulse_arst(8);
        default: begin
          fork
            pulse_mrst(MRST_MIN);
            pulse_arst(8);
            pulse_rrst(4);
          join
        end
      endcase
      begin
        int released;
        released = arst_releases;
        if (which == 1)
          wait (arst_releases != released);
        else begin
          wait (!mrst_n);
          wait (mrst_n);
        end
        issue(r);
        issue(w);
      end
    join
    wait_txn(r, 100.0, "first access after reset");
    wait_txn(w, 100.0, "first access after reset");
    wait_idle(50.0, "first access after reset");
  endtask

  // mrst_n against operations held by a refresh, at the slowest timing and T_REFI 64
  bit [7:0] drain_regs[8] = '{REG_T_RCD, REG_T_RP, REG_T_RAS, REG_T_RC, REG_T_WR, REG_T_RFC, REG_T_MRD, REG_T_REFI};
  bit [15:0] drain_values[8] = '{16'd15, 16'd15, 16'd31, 16'd31, 16'd15, 16'd31, 16'd15, 16'd64};
  bit drain_stop = 1'b0;
  int drain_last = -1;

  always @(posedge mclk)
    if (!mrst_n && !test_mode && dfi_cke && !dfi_cs_n && {dfi_ras_n, dfi_cas_n, dfi_we_n} != 3'b111)
      drain_last = mrst_low;

  // eight words in each of four rows of bank 0, so that most operations open a new row
  function automatic bit [31:0] drain_word(int index);
    return 32'h20000 + 32'h4000 * (index / 8) + 32'h20 * (index % 8);
  endfunction

  function automatic axi_txn drain_txn(bit [31:0] word);
    axi_txn t;
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 20)
      t = maker.make(1'b0, word, 3, 3, 1);
    else if (pick < 50)
      t = maker.byte_write(word + $urandom_range(0, 31), 8'($urandom));
    else if (pick < 80) begin
      t = maker.make(1'b1, word, 3, 3, 1);
      t.fill(100);
    end else
      t = maker.word_write(word, random_word());
    return t;
  endfunction

  task automatic drain_traffic();
    axi_txn t;
    int tries;
    while (!drain_stop) begin
      tries = 0;
      t = drain_txn(drain_word($urandom_range(0, 31)));
      while (u_score.conflicts(t)) begin
        tries++;
        if (tries % 8 == 0)
          @(posedge aclk);
        t = drain_txn(drain_word($urandom_range(0, 31)));
      end
      if (drain_stop)
        break;
      issue(t);
      while (u_master.aw_queue.size() + u_master.ar_queue.size() > 2 && !drain_stop)
        @(posedge aclk);
    end
  endtask

  // every word read back, one burst per row
  task automatic drain_read_back(string where, output int damaged);
    axi_txn reads[4];
    entry_t expected[32];
    axi_txn t;
    bit [31:0] addr;
    bit [255:0] raw;
    bit [1:0] resp[4];
    bit [3:0] new_beats;
    bit [3:0] old_beats;
    string slot;
    damaged = 0;
    for (int i = 0; i < 32; i++)
      expected[i] = u_score.lookup(drain_word(i) >> 5);
    for (int row = 0; row < 4; row++) begin
      reads[row] = maker.make(1'b0, drain_word(8 * row), 31, 3, 1);
      issue(reads[row]);
    end
    wait_idle(100.0, {where, ": reading back"});

    for (int i = 0; i < 32; i++) begin
      t = reads[i / 8];
      if (!t.done || t.rresp.size() != 32)
        continue;
      addr = drain_word(i);
      for (int k = 0; k < 4; k++)
        resp[k] = t.rresp[4 * (i % 8) + k];
      if (resp[0] == 0 && resp[1] == 0 && resp[2] == 0 && resp[3] == 0 && store.peek_decode(addr).status == 0)
        continue;
      damaged++;
      raw = store.peek_word(addr);
      for (int k = 0; k < 4; k++) begin
        new_beats[k] = raw[64 * k +: 64] == expected[i].data[64 * k +: 64];
        old_beats[k] = expected[i].has_alt && raw[64 * k +: 64] == expected[i].alt_data[64 * k +: 64];
      end
      slot = store.peek_check(addr) == encode(raw) ? "of this data" : "of other data";
      if (resp[0] == 0 && resp[1] == 0 && resp[2] == 0 && resp[3] == 0)
        fail($sformatf("%s: word %08h reads back OKAY but holds a corrected error, SDRAM beats new %04b old %04b, slot %s",
                       where, addr, new_beats, old_beats, slot));
      else
        fail($sformatf("%s: word %08h reads back with RRESP %0d%0d%0d%0d, SDRAM beats new %04b old %04b, slot %s",
                       where, addr, resp[3], resp[2], resp[1], resp[0], new_beats, old_beats, slot));

      // a damaged word is written again, so that the next reset starts from a codeword
      issue(maker.word_write(addr, random_word()));
    end
    wait_idle(100.0, {where, ": writing damaged words again"});
  endtask

  task automatic drain_reset_cases(int count);
    string where;
    bit [15:0] kept[8];
    int prior;
    int refreshes;
    int since;
    int damaged;
    int long_drains;
    int longest;
    int damaging;
    long_drains = 0;
    longest = 0;
    damaging = 0;
    wait_idle(100.0, "before mrst_n against held operations");
    for (int i = 0; i < 32; i++)
      issue(maker.word_write(drain_word(i), random_word()));
    wait_idle(100.0, "writing the words for mrst_n against held operations");
    foreach (drain_regs[i]) begin
      kept[i] = cfg[drain_regs[i]];
      set_timing(drain_regs[i], drain_values[i]);
    end

    for (int index = 0; index < count; index++) begin
      drain_stop = 1'b0;
      fork
        drain_traffic();
        begin
          // Three falls in four come 8 to 14 cycles after an AUTO REFRESH, inside its tRFC, while the
          // operations that it holds have issued no command. At the slowest timing, a sequencer that
          // starts them anyway reaches the forced reset in the write of the third.
          if (index % 4 == 3)
            wait_mclk($urandom_range(60, 600));
          else begin
            wait_mclk($urandom_range(60, 250));
            refreshes = u_sdram.refreshes;
            while (u_sdram.refreshes == refreshes)
              @(posedge mclk);
            wait_mclk($urandom_range(8, 14));
          end
          off_edge(mclk_period);
          drain_stop = 1'b1;
          drain_last = -1;
          since = int'(u_sdram.cycle - u_sdram.refresh_log[$]);
          model_either_timing();
          prior = u_sdram.init_count;
          pulse_mrst(MRST_MIN);
        end
      join
      where = $sformatf("mrst_n %0d, %0d mclk cycles after AUTO REFRESH", index, since);
      if (drain_last >= 120)
        long_drains++;
      if (drain_last > longest)
        longest = drain_last;
      wait_init(prior, where);
      ring_sync();
      model_timing();
      wait_idle(100.0, where);
      drain_read_back(where, damaged);
      if (damaged != 0)
        damaging++;
      resolve();
    end

    foreach (drain_regs[i])
      set_timing(drain_regs[i], kept[i]);
    $display("mrst_n against held operations: %0d resets, %0d with DFI commands 120 or more cycles into it, the last at %0d cycles, %0d damaging a word",
             count, long_drains, longest, damaging);
  endtask

  task automatic test_reset_m();
    int prior;
    // writes in flight never share a word, so that each is old or new alone
    u_score.allow_overlap = 1'b0;
    mem_clear(0, 1);
    mem_clear(7281, 7281);
    u_master.bready_pct = 60;
    u_master.rready_pct = 60;
    u_master.wvalid_pct = 60;

    // mid-traffic
    for (int round = 0; round < 4; round++) begin
      prior = u_sdram.init_count;
      fork
        traffic(60, 32'h0, 32'h4000);
        begin
          wait_aclk($urandom_range(40, 400));
          off_edge(aclk_period);
          pulse_mrst(MRST_MIN);
        end
      join
      wait_init(prior, "after mrst_n in traffic");
      wait_idle(300.0, "after mrst_n in traffic");
      resolve();
    end

    // R6 and R7
    phase_sweep(1'b1, 0, 60, 2);
    phase_sweep(1'b1, 1, 60, 2);
    phase_sweep(1'b1, 2, 60, 3);
    phase_sweep(1'b1, 3, 60, 3);
    u_master.bready_pct = 100;
    u_master.rready_pct = 100;
    u_master.wvalid_pct = 100;
    r7_sweep(1'b0, -4, 16);
    r7_sweep(1'b1, -6, 12);
    for (int i = 0; i < 3; i++)
      first_access_after(0);
    drain_reset_cases(48);
    wait_idle(100.0, "end");
  endtask

  task automatic test_reset_a();
    // writes in flight never share a word, so that each is old or new alone
    u_score.allow_overlap = 1'b0;
    mem_clear(0, 1);
    mem_clear(7281, 7281);
    u_master.bready_pct = 60;
    u_master.rready_pct = 60;
    u_master.wvalid_pct = 60;
    for (int round = 0; round < 5; round++) begin
      fork
        traffic(60, 32'h0, 32'h4000);
        begin
          wait_aclk($urandom_range(40, 400));
          off_edge(aclk_period);
          pulse_arst(8);
        end
      join
      wait_idle(300.0, "after arst_n in traffic");
      resolve();
    end
    phase_sweep(1'b0, 0, 70, 1);
    phase_sweep(1'b0, 1, 70, 2);
    phase_sweep(1'b0, 2, 70, 2);
    phase_sweep(1'b0, 3, 70, 2);
    u_master.bready_pct = 100;
    u_master.rready_pct = 100;
    u_master.wvalid_pct = 100;
    for (int i = 0; i < 3; i++)
      first_access_after(1);

    // no buffer entry may be lost
    u_master.max_writes = 8;
    u_master.max_reads = 8;
    write_words(32'h4000, 256, 4);
    read_words(32'h4000, 256, 4);
    wait_idle(300.0, "traffic after the resets");
    arst_refresh_cases();
    dropped_request_cases();
  endtask

  // aclk reset against refresh, the memory clear and dropped requests

  // dfi commands other than refresh once the aclk ports have reopened
  bit reopen_watch = 1'b0;
  int reopen_commands = 0;
  string reopen_first = "";

  always @(posedge mclk)
    if (reopen_watch && dfi_cke && !dfi_cs_n && {dfi_ras_n, dfi_cas_n, dfi_we_n} != 3'b111 &&
        {dfi_ras_n, dfi_cas_n, dfi_we_n} != 3'b001 && !({dfi_ras_n, dfi_cas_n, dfi_we_n} == 3'b010 && dfi_address[10])) begin
      if (reopen_commands == 0)
        reopen_first = $sformatf("%s bank %0d address %04h at mclk %0d",
                                 u_sdram.command_name({dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n}), dfi_bank,
                                 dfi_address, mclk_cycles);
      reopen_commands++;
    end

  // 30 us of arst_n low, 2,500 mclk cycles
  localparam int LONG_ARST = 2250;

  task automatic long_arst(string where, output int refreshes, output int columns, output longint cycles);
    refreshes = u_sdram.refreshes;
    columns = u_sdram.clear_writes;
    cycles = mclk_cycles;
    pulse_arst(LONG_ARST);
    refreshes = u_sdram.refreshes - refreshes;
    columns = u_sdram.clear_writes - columns;
    cycles = mclk_cycles - cycles;
    $display("arst_n low for %0d mclk cycles %s: %0d AUTO REFRESH commands, %0d clear columns", cycles, where,
             refreshes, columns);
    if (refreshes < int'(cycles) / u_sdram.refresh_limit())
      fail($sformatf("%0d AUTO REFRESH commands while arst_n was low for %0d mclk cycles %s, T_REFI is %0d",
                     refreshes, cycles, where, u_sdram.t_refi));
  endtask

  task automatic arst_refresh_cases();
    int refreshes;
    int columns;
    int start;
    longint cycles;
    longint waited;

    // idle bus
    wait_idle(50.0, "before a long aclk reset");
    wait_mclk(20);
    off_edge(aclk_period);
    long_arst("on an idle bus", refreshes, columns, cycles);
    wait_idle(50.0, "after a long aclk reset");

    // a memory clear goes on through the reset
    start = u_sdram.clear_writes;
    fork
      mem_clear(100, 103);
      begin
        waited = 0;
        while (u_sdram.clear_writes == start && waited < 20000) begin
          @(posedge mclk);
          waited++;
        end
        if (u_sdram.clear_writes == start)
          fail("memory clear of rows 100 to 103 wrote nothing within 20000 mclk cycles");
        wait_mclk(300);
        off_edge(aclk_period);
        long_arst("during a memory clear", refreshes, columns, cycles);
        // one column per command, with row and refresh commands in between
        if (columns < int'(cycles) / 2)
          fail($sformatf("memory clear wrote %0d columns while arst_n was low for %0d mclk cycles", columns, cycles));
      end
    join
  endtask

  task automatic wait_reopen(string where, output longint reopened);
    realtime start;
    start = $realtime;
    while (!axi_awready && !axi_arready && $realtime - start < 20000.0)
      @(posedge aclk);
    reopened = mclk_cycles;
    if (!axi_awready && !axi_arready)
      fail($sformatf("aclk ports still closed 20 us after arst_n %s", where));
  endtask

  // nothing but refresh at the dfi once the ports have reopened
  task automatic quiet_after_reopen(string where);
    longint reopened;
    wait_reopen(where, reopened);
    reopen_commands = 0;
    reopen_watch = 1'b1;
    wait_mclk(100);
    reopen_watch = 1'b0;
    if (reopen_commands != 0)
      fail($sformatf("%0d DFI commands after the aclk ports reopened at mclk %0d, %s, first %s", reopen_commands,
                     reopened, where, reopen_first));
  endtask

  int dropped_words = 0;
  int dropped_misses = 0;

  // reads ahead of a partial write, arst_n after the write's last W beat
  task automatic dropped_write_case(int reads, int beats, int offset);
    axi_txn t;
    entry_t entry;
    bit [31:0] addr;
    bit [255:0] old_word;
    bit [255:0] new_word;
    bit [255:0] data;
    bit [1:0] resp;
    string where;
    int errors;
    errors = total_errors();
    addr = 32'h7000 + 32 * (dropped_words++ % 64);
    entry = u_score.lookup(addr >> 5);
    old_word = entry.data;
    for (int i = 0; i < reads; i++)
      issue(maker.make(1'b0, 32'h6000 + 32'h100 * i, beats - 1, 3, 1));
    t = maker.make(1'b1, addr, 3, 3, 1);
    t.wstrb = '{8'haa, 8'hff, 8'h51, 8'hba};
    t.nocheck = 1'b1;
    new_word = old_word;
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < 8; k++)
        if (t.wstrb[n][k])
          new_word[64 * n + 8 * k +: 8] = t.wdata[n][8 * k +: 8];
    issue(t);
    while (t.beats_sent < 4 && !t.dropped)
      @(posedge aclk);
    wait_mclk(offset);
    off_edge(mclk_period);
    where = $sformatf("partial write at %08h behind %0d reads of %0d beats, arst_n %0d mclk cycles after its last W beat",
                      addr, reads, beats, offset);
    pulse_arst(8);
    quiet_after_reopen(where);
    read_word_raw(addr, data, resp, "reading back a dropped partial write");
    if (resp != 0 || (data != old_word && data != new_word))
      fail($sformatf("%s: word reads %064h resp %0d, old %064h, written %064h", where, data, resp, old_word,
                     new_word));
    u_score.expect_word(addr, data);
    wait_idle(50.0, "after a dropped partial write");
    if (total_errors() != errors)
      dropped_misses++;
  endtask

  // eight reads of eight words, arst_n while they are served
  task automatic dropped_read_case(int offset);
    axi_txn first;
    axi_txn t;
    int errors;
    errors = total_errors();
    for (int i = 0; i < 8; i++) begin
      t = maker.make(1'b0, 32'h6000 + 32'h100 * i, 31, 3, 1);
      if (i == 0)
        first = t;
      issue(t);
    end
    while (!first.accepted && !first.dropped)
      @(posedge aclk);
    wait_mclk(offset);
    off_edge(mclk_period);
    pulse_arst(8);
    quiet_after_reopen($sformatf("eight reads of eight words, arst_n %0d mclk cycles after the first AR", offset));
    wait_idle(50.0, "after dropped reads");
    if (total_errors() != errors)
      dropped_misses++;
  endtask

  task automatic dropped_request_cases();
    int misses;
    u_master.max_reads = 8;
    dropped_misses = 0;

    // the whole window, then denser where the write is about to reach the dfi
    for (int offset = 0; offset <= 40; offset++)
      dropped_write_case(1 + offset % 6, 4 << (offset % 4), offset);
    for (int offset = 9; offset <= 14; offset++)
      for (int k = 0; k < 4; k++)
        dropped_write_case(1 + (offset + k) % 6, 4 << k, offset);
    $display("arst_n after a partial write: %0d of 65 resets failed", dropped_misses);
    misses = dropped_misses;

    for (int offset = 100; offset <= 233; offset += 7)
      dropped_read_case(offset);
    $display("arst_n during eight reads: %0d of 20 resets failed", dropped_misses - misses);
  endtask

  task automatic test_reset_all();
    int prior;
    bit [15:0] value;
    bit [15:0] out_header;
    bit [15:0] out_data;
    bit lost;
    bit ack;
    int tries;
    // writes in flight never share a word, so that each is old or new alone
    u_score.allow_overlap = 1'b0;
    mem_clear(0, 1);
    mem_clear(7281, 7281);

    // all three together
    for (int round = 0; round < 6; round++) begin
      prior = u_sdram.init_count;
      fork
        traffic(50, 32'h0, 32'h4000);
        begin
          wait_aclk($urandom_range(40, 300));
          off_edge(aclk_period);
          if (round % 2 == 0)
            fork
              pulse_mrst(MRST_MIN);
              pulse_arst(8);
              pulse_rrst(4);
            join
          else begin
            mclk_reset_begin();
            arst_n = 1'b0;
            rrst_n = 1'b0;
            #(real'(MRST_MIN) * mclk_period + 0.1);
            arst_n = 1'b1;
            rrst_n = 1'b1;
            mclk_reset_end();
            reset_config();
          end
        end
      join
      wait_init(prior, "after all resets");
      wait_idle(300.0, "after all resets");
      resolve();
      ring_read(REG_T_RCD, value);
      if (value != 2)
        fail($sformatf("T_RCD reads %0d after rrst_n", value));
      ring_read(REG_CLEAR_LAST, value);
      if (value != 8191)
        fail($sformatf("CLEAR_LAST_ROW reads %0d after rrst_n", value));
    end
    first_access_after(2);

    // rrst_n alone: the mclk side keeps its configuration
    set_timing(REG_T_RCD, 16'h4);
    set_timing(REG_T_WR, 16'h3);
    fork
      traffic(40, 32'h0, 32'h4000);
      begin
        wait_aclk($urandom_range(20, 200));
        pulse_rrst(4);
      end
    join
    wait_idle(200.0, "rrst_n in traffic");
    ring_read(REG_T_RCD, value);
    if (value != 2)
      fail($sformatf("T_RCD reads %0d after rrst_n", value));
    traffic(40, 32'h0, 32'h4000);
    wait_idle(200.0, "traffic with the kept configuration");
    ring_sync();
    model_timing();

    // rrst_n in each cycle of a ring write
    for (int offset = 0; offset < 12; offset++) begin
      fork
        ring_frame(header(1'b1, REG_CLEAR_FIRST), 16'(100 + offset), out_header, out_data, lost);
        begin
          wait_rclk(offset);
          off_edge(rclk_period);
          pulse_rrst(4);
        end
      join
      wait_rclk(4);
      ring_sync();
      ring_read(REG_CLEAR_FIRST, value);
      if (value != 0)
        fail($sformatf("CLEAR_FIRST_ROW reads %0d after rrst_n", value));
    end

    // a frame in the first cycle after rrst_n
    for (int round = 0; round < 3; round++) begin
      fork
        pulse_rrst(4 + round);
        begin
          wait (!rrst_n);
          wait (rrst_n);
          tries = 0;
          do begin
            ring_frame(header(1'b0, REG_ID), 16'h0, out_header, out_data, lost);
            tries++;
          end while (lost && tries < 4);
          if (lost || out_data != 16'h1ecc)
            fail($sformatf("ring read of ID after rrst_n gave %04h (%0d tries)", out_data, tries));
        end
      join
    end

    // mrst_n during a ring write
    for (int offset = 0; offset < 8; offset++) begin
      prior = u_sdram.init_count;
      fork
        ring_write(REG_CMD, 16'h0, ack);
        begin
          wait_rclk(offset);
          off_edge(rclk_period);
          pulse_mrst(MRST_MIN);
        end
      join
      wait_init(prior, "after mrst_n");
      ring_sync();
      ring_read(REG_STATUS, value);
      if (!value[1])
        fail($sformatf("STATUS %04h after mrst_n shows no initialisation", value));
    end

    // pairs of resets
    for (int round = 0; round < 3; round++) begin
      prior = u_sdram.init_count;
      fork
        traffic(40, 32'h0, 32'h4000);
        begin
          wait_aclk($urandom_range(40, 200));
          off_edge(aclk_period);
          case (round)
            0: fork
              pulse_mrst(MRST_MIN);
              pulse_arst(8);
            join
            1: fork
              pulse_arst(8);
              pulse_rrst(4);
            join
            default: fork
              pulse_mrst(MRST_MIN);
              pulse_rrst(4);
            join
          endcase
        end
      join
      wait_idle(300.0, "after two resets");
      resolve();
      if (round != 1)
        wait_init(prior, "after two resets");
    end
    traffic(60, 32'h0, 32'h4000);
    wait_idle(200.0, "end");
    slow_reset_cases();
  endtask

  // resets against CMD bit 2 and against a long aclk drain

  bit [7:0] slow_regs[5] = '{REG_T_RCD, REG_T_RP, REG_T_WR, REG_T_RAS, REG_T_RC};
  bit [15:0] slow_values[5] = '{16'd15, 16'd15, 16'd15, 16'd31, 16'd31};
  bit [15:0] kept_timing[5];

  task automatic slow_timing();
    foreach (slow_regs[i]) begin
      kept_timing[i] = cfg[slow_regs[i]];
      set_timing(slow_regs[i], slow_values[i]);
    end
  endtask

  task automatic restore_timing();
    foreach (slow_regs[i])
      set_timing(slow_regs[i], kept_timing[i]);
  endtask

  // The drain finishes the operations in progress, which a refresh also waits for, and
  // then the initialisation and a due refresh run. The margin covers the reset crossings.
  function automatic int reopen_bound();
    return u_sdram.refresh_wait() + 2 * (u_sdram.t_rp + 2 * u_sdram.t_rfc + u_sdram.t_mrd) + 100;
  endfunction

  // the mclk side leaves a hung drain through mrst_n and takes the ring configuration again
  task automatic recover_by_mrst(string where);
    int prior;
    model_either_timing();
    prior = u_sdram.init_count;
    pulse_mrst(MRST_MIN);
    wait_init(prior, where);
    ring_sync();
    model_timing();
  endtask

  function automatic bit [31:0] init_case_addr(bit rows, int word);
    return rows ? 32'h100000 + 32'h4000 * word : 32'h10000 + 32 * word;
  endfunction

  task automatic init_case_writes(bit rows);
    if (rows)
      for (int i = 0; i < 64; i++)
        issue(maker.word_write(init_case_addr(1'b1, i), random_word()));
    else
      write_words(init_case_addr(1'b0, 0), 64, 4);
  endtask

  int init_hangs = 0;

  // CMD written during writes, arst_n a set time after the CMD header enters the node
  task automatic init_reset_case(bit [15:0] command, bit rows, real delay);
    string where;
    bit ack;
    bit [15:0] status;
    int prior;
    int refreshes;
    int columns;
    int polls;
    longint start;
    longint released;
    longint reopened;
    longint initialised;
    if (rows)
      where = $sformatf("CMD %0d, arst_n %0.1f ns after its header during writes to new rows", command, delay);
    else
      where = $sformatf("CMD %0d, arst_n %0.1f ns after its header during write bursts", command, delay);
    wait_idle(100.0, {where, ": before"});
    ring_sync();
    prior = u_sdram.init_count;
    columns = u_sdram.clear_writes;
    fork
      init_case_writes(rows);
      begin
        wait_mclk(150);
        ring_write(REG_CMD, command, ack);
        if (!ack)
          fail($sformatf("%s: CMD not acknowledged", where));
      end
      begin
        wait_mclk(150);
        do
          @(posedge rclk);
        while (!ring_in_valid || ring_in_data != header(1'b1, REG_CMD));
        #(delay);
        refreshes = u_sdram.refreshes;
        start = mclk_cycles;
        pulse_arst(8);
      end
    join

    // ports, initialisation and refresh
    released = mclk_cycles;
    reopened = -1;
    initialised = -1;
    while ((reopened < 0 || initialised < 0) && mclk_cycles - released < reopen_bound()) begin
      @(posedge mclk);
      if (reopened < 0 && (axi_awready || axi_arready))
        reopened = mclk_cycles;
      if (initialised < 0 && u_sdram.init_count > prior)
        initialised = mclk_cycles;
    end
    if (reopened < 0 || initialised < 0) begin
      init_hangs++;
      fail($sformatf("%s: %s %0d mclk cycles after arst_n rose, %0d AUTO REFRESH commands since it fell", where,
                     reopened < 0 ? "aclk ports still closed" : "no initialisation", reopen_bound(),
                     u_sdram.refreshes - refreshes));
      recover_by_mrst({where, ": recovery"});
    end

    // the clear of CMD bit 0 follows the initialisation
    if (command[0]) begin
      polls = 0;
      do begin
        #(2000.0);
        ring_sync();
        ring_read(REG_STATUS, status);
        polls++;
      end while (status[2] && polls < 40);
      if (status[2])
        fail($sformatf("%s: memory clear still running after %0d polls", where, polls));
      if (u_sdram.clear_writes - columns != 2048)
        fail($sformatf("%s: memory clear wrote %0d columns, expected 2048", where, u_sdram.clear_writes - columns));
    end
    wait_idle(100.0, {where, ": after"});
    resolve();
    for (int i = 0; i < 16; i += rows ? 1 : 4)
      read_words(init_case_addr(rows, i), rows ? 1 : 4, rows ? 1 : 4);
    wait_idle(100.0, {where, ": reading back"});
    if (u_sdram.refreshes - refreshes < int'(mclk_cycles - start) / u_sdram.refresh_limit())
      fail($sformatf("%s: %0d AUTO REFRESH commands in %0d mclk cycles", where, u_sdram.refreshes - refreshes,
                     mclk_cycles - start));
    $display("%s: ports reopened %0d and initialisation done %0d mclk cycles after arst_n rose, bound %0d", where,
             reopened < 0 ? -1 : reopened - released, initialised < 0 ? -1 : initialised - released,
             reopen_bound());
  endtask

  // mrst_n while the drain of an aclk reset finishes a write to a new row
  task automatic drain_mrst_case(int lead, int delay);
    string where;
    int prior;
    where = $sformatf("mrst_n %0d mclk cycles after arst_n, %0d cycles into writes to new rows", delay, 300 + lead);
    wait_idle(100.0, {where, ": before"});
    for (int i = 0; i < 16; i++)
      issue(maker.word_write(init_case_addr(1'b1, i), random_word()));
    wait_mclk(300 + lead);
    off_edge(mclk_period);
    fork
      pulse_arst(8);
      begin
        wait_mclk(delay);
        model_either_timing();
        prior = u_sdram.init_count;
        pulse_mrst(MRST_MIN);
      end
    join
    wait_init(prior, where);
    ring_sync();
    model_timing();
    wait_idle(100.0, {where, ": after"});
    resolve();
  endtask

  task automatic slow_reset_cases();
    bit [15:0] clear_first;
    bit [15:0] clear_last;

    // old words are codewords, so that a cut word shows
    for (int i = 0; i < 64; i++)
      issue(maker.word_write(init_case_addr(1'b1, i), random_word()));
    write_words(init_case_addr(1'b0, 0), 64, 4);
    wait_idle(100.0, "before the slow reset cases");

    // CMD bit 2 against arst_n, swept across the transfer of the CMD write to mclk
    slow_timing();
    init_hangs = 0;
    for (real delay = 108.0; delay <= 156.0; delay += 4.0)
      init_reset_case(16'h4, 1'b0, delay);
    $display("CMD 4 against arst_n: %0d of 13 resets hung", init_hangs);

    // with a one-row memory clear after the initialisation
    clear_first = cfg[REG_CLEAR_FIRST];
    clear_last = cfg[REG_CLEAR_LAST];
    ring_write_wait(REG_CLEAR_FIRST, 16'd300);
    ring_write_wait(REG_CLEAR_LAST, 16'd300);
    init_hangs = 0;
    for (real delay = 118.0; delay <= 142.0; delay += 8.0) begin
      u_score.clear_begin(300, 300);
      u_sdram.clear_window = 1'b1;
      init_reset_case(16'h5, 1'b0, delay);
      u_sdram.end_clear();
      u_sdram.clear_window = 1'b0;
      u_score.clear_end();
    end
    $display("CMD 5 against arst_n: %0d of 4 resets hung", init_hangs);
    ring_write_wait(REG_CLEAR_FIRST, clear_first);
    ring_write_wait(REG_CLEAR_LAST, clear_last);

    // reset timing, each write opening a new row of bank 0
    restore_timing();
    init_hangs = 0;
    for (real delay = 116.0; delay <= 144.0; delay += 4.0)
      init_reset_case(16'h4, 1'b1, delay);
    $display("CMD 4 against arst_n, writes to new rows: %0d of 8 resets hung", init_hangs);

    // mrst_n during the drain, the drain swept across a word's write commands
    slow_timing();
    for (int k = 0; k < 16; k++)
      drain_mrst_case(3 * k, 60 + (23 * k) % 61);
    restore_timing();
  endtask

  // register ring
  task automatic test_ring();
    bit [15:0] value;
    bit [15:0] expect_value;
    bit [15:0] out_header;
    bit [15:0] out_data;
    bit [15:0] head;
    bit [15:0] data;
    bit lost;
    bit ack;
    bit [7:0] indices[$];
    bit [7:0] index;
    int acks;
    int prior;

    // reset values, before any snapshot
    indices = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0f, 8'h10, 8'h11, 8'h12,
                8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19, 8'h1a, 8'h1b, 8'h20, 8'h7f, 8'h80, 8'hff};
    foreach (indices[i]) begin
      ring_read(indices[i], value);
      expect_value = indices[i] == REG_ID ? 16'h1ecc : cfg.exists(indices[i]) ? cfg[indices[i]] : 16'h0;
      if (value != expect_value)
        fail($sformatf("register %02h reads %04h after reset, expected %04h", indices[i], value, expect_value));
    end
    ring_sync();
    ring_read(REG_STATUS, value);
    if (value != 16'h2)
      fail($sformatf("STATUS reads %04h after initialisation, expected 0002", value));

    // every configuration register, with its width
    foreach (cfg_mask[i]) begin
      index = i;
      if (index == REG_CAS)
        continue;
      for (int pattern = 0; pattern < 2; pattern++) begin
        value = pattern == 0 ? 16'hffff : 16'($urandom);
        if (index == REG_T_REFI && value < 100)
          value = 100;
        if (index <= REG_T_MRD && (value & cfg_mask[index]) == 0)
          value = 1;
        set_timing(index, value);
        ring_read(index, data);
        if (data != (value & cfg_mask[index]))
          fail($sformatf("register %02h reads %04h after writing %04h", index, data, value));
      end
    end
    ring_write_wait(REG_CAS, 16'h3);
    ring_read(REG_CAS, data);
    if (data != 3)
      fail($sformatf("CAS_LATENCY reads %0d after writing 3", data));
    ring_write_wait(REG_CAS, 16'h2);

    // read-only and unused registers ignore writes
    indices = '{8'h00, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h1b, 8'h80, 8'hff};
    foreach (indices[i]) begin
      ring_write(indices[i], 16'ha5a5, ack);
      if (!ack) begin
        ring_wait_busy();
        ring_write(indices[i], 16'ha5a5, ack);
      end
      if (!ack)
        fail($sformatf("write to register %02h not acknowledged", indices[i]));
      ring_wait_busy();
    end
    ring_read(REG_ID, value);
    if (value != 16'h1ecc)
      fail($sformatf("ID reads %04h after a write", value));
    ring_read(REG_CMD, value);
    if (value != 0)
      fail($sformatf("CMD reads %04h", value));
    for (int i = 3; i <= 8; i++) begin
      ring_read(8'(i), value);
      if (value != 0)
        fail($sformatf("register %02h reads %04h after writes to it", i, value));
    end
    ring_read(8'h1b, value);
    if (value != 0)
      fail($sformatf("unused register 1b reads %04h", value));

    // writes while busy are not taken
    acks = 0;
    for (int round = 0; round < 6; round++) begin
      ring_write(REG_CLEAR_FIRST, 16'(round + 1), ack);
      if (!ack)
        fail("first ring write of a pair not acknowledged");
      ring_write(REG_CLEAR_LAST, 16'(8000 + round), ack);
      acks += ack;
      ring_wait_busy();
      ring_read(REG_CLEAR_LAST, value);
      if (value != cfg[REG_CLEAR_LAST])
        fail($sformatf("CLEAR_LAST_ROW reads %0d, expected %0d (write %sacknowledged)", value,
                       cfg[REG_CLEAR_LAST], ack ? "" : "not "));
    end
    $display("ring: %0d of 6 writes right behind another were acknowledged", acks);

    // frames for other nodes
    for (int i = 0; i < 40; i++) begin
      head = 16'($urandom);
      if (head[13:8] == 6'h05)
        head[13:8] = 6'h06;
      data = 16'($urandom);
      ring_frame(head, data, out_header, out_data, lost);
      if (lost || out_header != head || out_data != data)
        fail($sformatf("frame %04h %04h for node %02h passed as %04h %04h", head, data, head[13:8], out_header, out_data));
    end

    // programmed timing under traffic
    set_timing(REG_T_RCD, 16'h3);
    set_timing(REG_T_RP, 16'h3);
    set_timing(REG_T_RAS, 16'h7);
    set_timing(REG_T_RC, 16'ha);
    set_timing(REG_T_WR, 16'h3);
    set_timing(REG_T_RFC, 16'h9);
    set_timing(REG_T_MRD, 16'h3);
    set_timing(REG_T_REFI, 16'd400);
    mem_clear(0, 0);
    mem_clear(7281, 7281);
    traffic(120, 32'h0, 32'h4000);
    wait_idle(300.0, "traffic with programmed timing");

    // CAS latency 3 from a new initialisation
    ring_write_wait(REG_CAS, 16'h3);
    u_sdram.expect_cas = 3;
    prior = u_sdram.init_count;
    ring_write_wait(REG_CMD, 16'h4);
    wait_init(prior, "after the INIT command");
    if (u_sdram.cas != 3)
      fail($sformatf("CAS latency %0d after INIT with CAS_LATENCY 3", u_sdram.cas));
    traffic(80, 32'h0, 32'h4000);
    wait_idle(300.0, "traffic at CAS latency 3");
    ring_write_wait(REG_CAS, 16'h2);
    u_sdram.expect_cas = 2;
    prior = u_sdram.init_count;
    ring_write_wait(REG_CMD, 16'h4);
    wait_init(prior, "after the INIT command");
    ring_read(REG_STATUS, value);
    if (value[1] != 1)
      fail($sformatf("STATUS %04h shows no initialisation", value));
    traffic(40, 32'h0, 32'h4000);
    wait_idle(300.0, "traffic at CAS latency 2");

    // STATUS during a long clear
    ring_write_wait(REG_CLEAR_FIRST, 16'd7290);
    ring_write_wait(REG_CLEAR_LAST, 16'd7291);
    u_sdram.clear_window = 1'b1;
    ring_write_wait(REG_CMD, 16'h1);
    ring_read(REG_STATUS, value);
    if (!value[2])
      $display("note: the snapshot of the write that starts a clear shows STATUS %04h", value);
    #(2000.0);
    ring_sync();
    ring_read(REG_STATUS, value);
    if (!value[2])
      fail($sformatf("STATUS %04h shows no clear 2 us into a clear of 2 rows", value));
    u_score.clear_begin(7290, 7291);
    clear_wait(7290, 7291);

    // one clear per CMD write, with the ring quiet after it
    // CMD's bits stay on the transfer to mclk until the next ring write. Reads issued behind
    // the clear must complete once it has written each column exactly once.
    ring_write_wait(REG_CLEAR_FIRST, 16'd7000);
    ring_write_wait(REG_CLEAR_LAST, 16'd7000);
    u_score.clear_begin(7000, 7000);
    u_sdram.clear_window = 1'b1;
    prior = u_sdram.clear_writes;
    ring_write_wait(REG_CMD, 16'h1);
    read_words(32'h0, 8, 8);
    wait_idle(100.0, "reads behind a clear with the ring quiet");
    wait_mclk(100);
    if (u_sdram.clear_writes - prior != 2048)
      fail($sformatf("memory clear of row 7000 with no later ring write wrote %0d columns, expected 2048",
                     u_sdram.clear_writes - prior));
    u_sdram.end_clear();
    u_sdram.clear_window = 1'b0;
    u_score.clear_end();
    test_clear_range();
  endtask

  // refresh at a short T_REFI
  bit [7:0] refresh_regs[8] = '{REG_T_REFI, REG_T_RCD, REG_T_RP, REG_T_RAS, REG_T_RC, REG_T_WR, REG_T_RFC, REG_T_MRD};

  // Each word costs at most two operations (a read's fill, a partial write's read), and each
  // operation at most one refresh on top of its own commands.
  function automatic int operation_cycles();
    return int'(cfg[REG_T_RAS] + cfg[REG_T_WR] + cfg[REG_T_RP] + cfg[REG_T_RFC] + 2 * cfg[REG_T_RC] +
                2 * cfg[REG_T_RCD]) + 16;
  endfunction

  task automatic short_refresh_case(bit [15:0] values[8], int count, string what);
    bit [15:0] previous[8];
    bit [26:0] words[$];
    axi_txn sent[$];
    axi_txn t;
    bit [31:0] base;
    int tries;
    int word_ops;
    int waiting;
    longint start;
    longint limit;
    longint slowest;
    wait_idle(100.0, {what, ": before"});
    foreach (refresh_regs[i]) begin
      previous[i] = cfg[refresh_regs[i]];
      if (values[i] != previous[i])
        set_timing(refresh_regs[i], values[i]);
    end
    u_master.max_reads = 4;
    u_master.max_writes = 4;

    // random traffic over two rows, against a limit that grows with each request
    word_ops = 0;
    start = mclk_cycles;
    limit = start + 200;
    for (int i = 0; i < count && mclk_cycles < limit; i++) begin
      base = $urandom_range(0, 1) ? 32'h40000 : 32'h0;
      tries = 0;
      t = maker.random(base, 32'h1000);
      while (u_score.conflicts(t) && mclk_cycles < limit) begin
        tries++;
        if (tries % 8 == 0)
          @(posedge aclk);
        t = maker.random(base, 32'h1000);
      end
      if (mclk_cycles >= limit)
        break;
      issue(t);
      sent.push_back(t);
      u_score.touched(t, words);
      word_ops += 2 * words.size();
      limit = start + 200 + longint'(word_ops) * operation_cycles();
      while (u_master.aw_queue.size() + u_master.ar_queue.size() > 6 && mclk_cycles < limit)
        @(posedge aclk);
    end
    while ((!u_master.idle() || u_score.busy()) && mclk_cycles < limit)
      @(posedge mclk);

    waiting = 0;
    slowest = 0;
    foreach (sent[i])
      if (!sent[i].done) begin
        waiting++;
        if (waiting <= 3)
          fail($sformatf("%s: %s not answered", what, sent[i].describe()));
      end else if (sent[i].done_time - sent[i].accept_time > slowest)
        slowest = sent[i].done_time - sent[i].accept_time;
    if (waiting != 0 || sent.size() != count)
      fail($sformatf("%s: %0d of %0d requests issued, %0d of them unanswered %0d mclk cycles after the first (%0d word operations of at most %0d cycles)",
                     what, sent.size(), count, waiting, mclk_cycles - start, word_ops, operation_cycles()));
    $display("%s: %0d requests in %0d mclk cycles, limit %0d, slowest %0d aclk cycles, %0d refreshes", what,
             sent.size(), mclk_cycles - start, limit - start, slowest, u_sdram.refreshes);

    // T_REFI goes back first, which lets a stuck operation finish
    foreach (refresh_regs[i])
      if (cfg[refresh_regs[i]] != previous[i])
        set_timing(refresh_regs[i], previous[i]);
    wait_idle(300.0, {what, ": with the timing restored"});
    u_score.audit();
  endtask

  task automatic test_short_refresh();
    short_refresh_case('{16'd10, 16'd2, 16'd2, 16'd4, 16'd6, 16'd2, 16'd6, 16'd2}, 40, "T_REFI 10");
    short_refresh_case('{16'd64, 16'd15, 16'd15, 16'd31, 16'd31, 16'd15, 16'd31, 16'd15}, 24,
                       "T_REFI 64 with slow timing");
  endtask

  // memory clear against later ring writes of its range
  // While the mclk side may still hold the programmed timing or already the reset values, the
  // model takes the looser of both.
  function automatic void model_either_timing();
    u_sdram.t_rcd = cfg[REG_T_RCD] < 2 ? int'(cfg[REG_T_RCD]) : 2;
    u_sdram.t_rp = cfg[REG_T_RP] < 2 ? int'(cfg[REG_T_RP]) : 2;
    u_sdram.t_ras = cfg[REG_T_RAS] < 4 ? int'(cfg[REG_T_RAS]) : 4;
    u_sdram.t_rc = cfg[REG_T_RC] < 6 ? int'(cfg[REG_T_RC]) : 6;
    u_sdram.t_wr = cfg[REG_T_WR] < 2 ? int'(cfg[REG_T_WR]) : 2;
    u_sdram.t_rfc = cfg[REG_T_RFC] < 6 ? int'(cfg[REG_T_RFC]) : 6;
    u_sdram.t_mrd = cfg[REG_T_MRD] < 2 ? int'(cfg[REG_T_MRD]) : 2;
    u_sdram.t_refi = cfg[REG_T_REFI] > 640 ? int'(cfg[REG_T_REFI]) : 640;
  endfunction

  task automatic clear_range_case(int first, int last, int moved_last, bit ring_reset, string what);
    bit [15:0] status;
    bit running;
    int outside_rows;
    int outside_columns;
    int low_row;
    int high_row;
    int prior;
    longint start;
    longint bound;
    longint last_write;
    wait_idle(100.0, {what, ": before"});
    ring_write_wait(REG_CLEAR_FIRST, 16'(first));
    ring_write_wait(REG_CLEAR_LAST, 16'(last));
    u_score.clear_begin(first, last);
    u_sdram.clear_row_writes.delete();
    u_sdram.clear_window = 1'b1;
    ring_write_wait(REG_CMD, 16'h1);
    start = mclk_cycles;

    // the later ring write
    wait_mclk(300);
    if (ring_reset) begin
      model_either_timing();
      pulse_rrst(4);
      wait_rclk(4);
      ring_sync();
      model_timing();
    end else
      ring_write_wait(REG_CLEAR_LAST, 16'(moved_last));

    // 2048 columns a row at one a cycle, and a quarter more for row changes and refresh
    bound = 1000 + longint'(last - first + 1) * 2048 * 5 / 4;
    running = 1'b1;
    while (running && mclk_cycles - start < bound) begin
      ring_sync();
      ring_read(REG_STATUS, status);
      running = status[2];
      if (running)
        #(1000.0);
    end
    last_write = u_sdram.clear_last_write;
    if (running) begin
      fail($sformatf("%s: clear of rows %0d to %0d still running %0d mclk cycles after its command, STATUS %04h",
                     what, first, last, mclk_cycles - start, status));

      // an mclk reset stops it, and the next ring write restores the configuration
      model_either_timing();
      prior = u_sdram.init_count;
      pulse_mrst(MRST_MIN);
      wait_init(prior, {what, ": after mrst_n"});
      ring_sync();
      model_timing();
    end else begin
      wait_mclk(40);
      if (u_sdram.clear_last_write != last_write)
        fail($sformatf("%s: STATUS bit 2 low while the clear was still writing", what));
    end
    $display("%s: clear of rows %0d to %0d wrote its last column %0d mclk cycles after its command, bound %0d", what,
             first, last, last_write - start, bound);

    // exactly the commanded rows, each column of each bank once
    outside_rows = 0;
    outside_columns = 0;
    low_row = 8192;
    high_row = -1;
    foreach (u_sdram.clear_row_writes[row])
      if (row < first || row > last) begin
        outside_rows++;
        outside_columns += u_sdram.clear_row_writes[row];
        low_row = row < low_row ? row : low_row;
        high_row = row > high_row ? row : high_row;
      end
    if (outside_rows != 0)
      fail($sformatf("%s: clear of rows %0d to %0d wrote %0d columns in %0d rows outside them, rows %0d to %0d",
                     what, first, last, outside_columns, outside_rows, low_row, high_row));
    for (int row = first; row <= last; row++)
      if (!u_sdram.clear_row_writes.exists(row) || u_sdram.clear_row_writes[row] != 2048)
        fail($sformatf("%s: clear wrote %0d columns of row %0d, expected 2048", what,
                       u_sdram.clear_row_writes.exists(row) ? u_sdram.clear_row_writes[row] : 0, row));
    u_sdram.end_clear();
    u_sdram.clear_window = 1'b0;
    u_score.clear_end();
  endtask

  task automatic test_clear_range();
    clear_range_case(2600, 2601, 2600, 1'b0, "clear with its last row lowered");
    clear_range_case(2610, 2611, 2612, 1'b0, "clear with its last row raised");
    clear_range_case(2592, 2593, 0, 1'b1, "clear across rrst_n");
  endtask

  // test modes
  bit watch_aclk_ports = 1'b0;
  bit watch_mclk_ports = 1'b0;
  bit [159:0] aclk_ports_held;
  bit [159:0] mclk_ports_held;
  bit [16:0] ring_ports_held;

  function automatic bit [159:0] aclk_ports();
    return {axi_awready, axi_wready, axi_bid, axi_bresp, axi_bvalid, axi_arready, axi_rid, axi_rdata, axi_rresp,
            axi_rlast, axi_rvalid};
  endfunction

  function automatic bit [159:0] mclk_ports();
    return {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n, dfi_cke, dfi_bank, dfi_address, dfi_wrdata_en, dfi_wrdata,
            dfi_wrdata_mask, dfi_rddata_en};
  endfunction

  always @(mclk or aclk) begin
    if (watch_aclk_ports && aclk_ports() != aclk_ports_held)
      fail("an mclk capture pulse changed the aclk domain's ports");
    if (watch_mclk_ports && mclk_ports() != mclk_ports_held)
      fail("an aclk capture pulse changed the mclk domain's ports");
    if ((watch_aclk_ports || watch_mclk_ports) && {ring_out_valid, ring_out_data} != ring_ports_held)
      fail("a capture pulse changed the ring's ports");
    if (watch_aclk_ports)
      aclk_ports_held = aclk_ports();
    if (watch_mclk_ports)
      mclk_ports_held = mclk_ports();
    if (watch_aclk_ports || watch_mclk_ports)
      ring_ports_held = {ring_out_valid, ring_out_data};
  end

  // sclk stays low for three periods on each side of the pulses, which covers the mode edges around a shift
  task automatic shift(int pulses);
    #(3.0 * sclk_period);
    for (int i = 0; i < pulses; i++) begin
      test_si = 16'($urandom);
      #(sclk_period / 2.0);
      sclk = 1'b1;
      #(sclk_period / 2.0);
      sclk = 1'b0;
    end
    #(3.0 * sclk_period);
  endtask

  task automatic trigger(bit domain);
    test_domain = domain;
    #(50.0);
    aclk_ports_held = aclk_ports();
    mclk_ports_held = mclk_ports();
    ring_ports_held = {ring_out_valid, ring_out_data};
    watch_aclk_ports = domain == 1'b0;
    watch_mclk_ports = domain == 1'b1;
    off_edge(mclk_period);
    test_trigger = 1'b1;
    #(30.0 * mclk_period);
    test_trigger = 1'b0;
    #(10.0 * mclk_period);
    watch_aclk_ports = 1'b0;
    watch_mclk_ports = 1'b0;
  endtask

  task automatic test_modes();
    int prior;
    mem_clear(0, 0);
    mem_clear(7281, 7281);
    write_words(32'h0, 64, 8);
    wait_idle(100.0, "setup");
    for (int round = 0; round < 3; round++) begin
      // modes entered with reads in flight
      read_words(32'h0, 64, 16);
      while (u_master.read_beats == 0 || u_master.r_wait.size() == 0)
        @(posedge aclk);
      wait_aclk($urandom_range(0, 10));
      u_master.freeze = 1'b1;
      u_check.enable = 1'b0;
      u_ring.enable = 1'b0;
      #(20.0);
      if (round == 1) begin
        test_se = 1'b1;
        #(20.0);
        test_mode = 1'b1;
      end else
        test_mode = 1'b1;
      #(100.0);
      if (round != 1) begin
        trigger(1'b0);
        trigger(1'b1);
        test_se = 1'b1;
        #(20.0);
      end
      shift(24);
      test_se = 1'b0;
      #(100.0);
      trigger(round == 2);
      trigger(round != 2);
      trigger(1'b0);
      test_se = 1'b1;
      #(20.0);
      shift(8);
      if (round == 0) begin
        test_se = 1'b0;
        #(100.0);
        test_mode = 1'b0;
      end else begin
        test_mode = 1'b0;
        #(20.0);
        test_se = 1'b0;
      end
      #(100.0);

      // reset and check that the block works
      prior = u_sdram.init_count;
      fork
        pulse_mrst(MRST_MIN);
        pulse_arst(8);
        pulse_rrst(4);
      join
      u_master.freeze = 1'b0;
      u_check.enable = 1'b1;
      u_ring.enable = 1'b1;
      wait_init(prior, "after test mode");
      wait_idle(100.0, "after test mode");
      read_words(32'h0, 64, 8);
      traffic(60, 32'h0, 32'h2000);
      wait_idle(200.0, "after test mode");
      u_score.audit();
    end
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    case (name)
      "workload": watchdog_us = 3000.0;
      "ring": watchdog_us = 4000.0;
      default: watchdog_us = 6000.0;
    endcase
    start_run();
    case (test_name)
      "workload": test_workload();
      // The bench holds the twelve runs that sign-off allows, so the errors run
      // also takes the error record's cases.
      "errors": begin
        test_errors();
        test_error_record();
      end
      "error_record": test_error_record();
      "partial": test_partial();
      "order": test_order();
      "reset_m": test_reset_m();
      "reset_a": test_reset_a();
      "reset_all": test_reset_all();
      "ring": test_ring();
      "modes": test_modes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(200.0, "at the end");
    u_score.audit();
    finish_run();
  end

endmodule
