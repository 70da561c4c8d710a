`timescale 1ns / 1ps

module tb_latency;
  import iecc_bench_pkg::*;
  import iecc_scoreboard_pkg::*;

  localparam int LATENCY_BOUND = 11;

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

  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;

`ifdef CHIEN_WIDTH
  iecc #(.CHIEN_WIDTH(`CHIEN_WIDTH)) dut (.*);
`else
  iecc dut (.*);
`endif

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

  sdram_store store;
  scoreboard u_score;
  txn_maker maker;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  initial forever #6.0 mclk = ~mclk;
  initial begin
    #2.1;
    forever #6.6665 aclk = ~aclk;
  end
  initial begin
    #5.3;
    forever #20.0 rclk = ~rclk;
  end
  initial forever #20.0 sclk = ~sclk;

  // last data beat of each word at the pins
  // Commands and beats are taken at the rising edge on which the block samples
  // them. Bursts to the check rows are slot fills and carry no word.
  longint edge_count = 0;
  int open_row [4];
  bit burst_data [$];
  int burst_beats = 0;
  longint word_edge [$];
  bit measuring = 1'b0;
  logic [127:0] done_before = '0;
  int words = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int stray_flags = 0;
  int reads_before = 0;

  always @(posedge mclk) begin
    logic [127:0] done_now;
    logic [127:0] rising;
    int latency;
    edge_count++;
    if (dfi_cke && !dfi_cs_n && dfi_we_n) begin
      if (!dfi_ras_n && dfi_cas_n) begin
        open_row[dfi_bank] = int'(dfi_address);
      end
      if (dfi_ras_n && !dfi_cas_n) begin
        burst_data.push_back(open_row[dfi_bank] < DATA_ROWS);
      end
    end
    if (dfi_rddata_valid) begin
      burst_beats++;
      if (burst_beats == 4) begin
        burst_beats = 0;
        if (burst_data.size() != 0 && burst_data.pop_front() && measuring) begin
          word_edge.push_back(edge_count);
        end
      end
    end

    // a done flag seen now was loaded at the previous edge
    done_now = dut.u_request_queue.u_read_buffer.done;
    rising = done_now & ~done_before;
    done_before = done_now;
    if (measuring && rising != '0) begin
      if (word_edge.size() == 0 || $countones(rising) != 1) begin
        stray_flags++;
      end else begin
        latency = int'(edge_count - 1 - word_edge.pop_front());
        words++;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
    end
  end

  task automatic issue(axi_txn t);
    while (u_score.conflicts(t)) @(posedge aclk);
    u_score.submit(t);
    u_master.submit(t);
  endtask

  task automatic wait_idle(string where);
    realtime start;
    start = $realtime;
    while ((!u_master.idle() || u_score.busy()) && $realtime - start < 200000.0) @(posedge aclk);
    check(u_master.idle() && !u_score.busy(), $sformatf("traffic finished %s", where));
    repeat (40) @(posedge mclk);
  endtask

  task automatic words_in_bursts(bit write, bit [31:0] addr, int count, int burst_words);
    for (int w = 0; w < count; w += burst_words) begin
      issue(maker.make(write, addr + 32 * w, 4 * burst_words - 1, 3, 1));
    end
  endtask

  initial begin
    store = new();
    store.seed = 64'h2545_F491_4F6C_DD1D;
    u_score = new(store);
    maker = new();
    u_sdram.store = store;
    u_master.score = u_score;

    #(4.0 * 40.0 + 0.1) rrst_n = 1'b1;
    #(12.0 * 13.333) arst_n = 1'b1;
    #(290.0 * 12.0) mrst_n = 1'b1;
    while (u_sdram.init_count == 0 && edge_count < 5000) @(posedge mclk);
    check(u_sdram.init_count != 0, "SDRAM initialised after reset");

    // contents first, then reads alone
    u_master.gap_max = 0;
    u_master.wvalid_pct = 100;
    u_master.bready_pct = 100;
    u_master.rready_pct = 100;
    words_in_bursts(1'b1, 32'h10000, 128, 8);
    wait_idle("after the writes");

    reads_before = u_score.reads_checked;
    measuring = 1'b1;
    u_master.max_reads = 6;
    words_in_bursts(1'b0, 32'h10000, 128, 16);
    wait_idle("after the streaming reads");
    for (int w = 0; w < 16; w++) begin
      words_in_bursts(1'b0, 32'h10000 + 32 * 37 * w, 1, 1);
      wait_idle("after a single word read");
    end
    measuring = 1'b0;
    u_score.audit();

    $display("read latency at CHIEN_WIDTH %0d: %0d words, %0d to %0d mclk cycles from the last data beat at the DFI pins to the done flag in the read buffer",
             dut.CHIEN_WIDTH, words, latency_min, latency_max);
    check(words == 144 && word_edge.size() == 0 && stray_flags == 0,
          $sformatf("every word measured: %0d of 144, %0d beats without a flag, %0d flags without a beat", words,
                    word_edge.size(), stray_flags));
    check(u_sdram.errors == 0 && u_master.errors == 0 && u_score.errors == 0,
          $sformatf("models report no error: sdram %0d, master %0d, scoreboard %0d", u_sdram.errors, u_master.errors,
                    u_score.errors));
    check(u_score.reads_checked - reads_before == 24,
          $sformatf("%0d of 24 read bursts checked", u_score.reads_checked - reads_before));
    if (words != 0) begin
      check(latency_max <= LATENCY_BOUND,
            $sformatf("read latency within %0d mclk cycles (%0d to %0d at CHIEN_WIDTH %0d)", LATENCY_BOUND,
                      latency_min, latency_max, dut.CHIEN_WIDTH));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL watchdog: the workload did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
