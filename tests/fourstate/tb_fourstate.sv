`timescale 1ns/1ps

module tb_fourstate;

  localparam real MCLK_PERIOD = 12.0;
  localparam real ACLK_PERIOD = 13.333;
  localparam real RCLK_PERIOD = 40.0;
  localparam int MIN_MRST = 290;
  localparam int MIN_ARST = 12;
  localparam int MIN_RRST = 4;
  localparam int WATCH_CYCLES = 400;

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

  logic mrst_n;
  logic arst_n;
  logic rrst_n;

  wire        axi_awready;
  wire        axi_wready;
  wire [3:0]  axi_bid;
  wire [1:0]  axi_bresp;
  wire        axi_bvalid;
  wire        axi_arready;
  wire [3:0]  axi_rid;
  wire [63:0] axi_rdata;
  wire [1:0]  axi_rresp;
  wire        axi_rlast;
  wire        axi_rvalid;
  wire        dfi_cs_n;
  wire        dfi_ras_n;
  wire        dfi_cas_n;
  wire        dfi_we_n;
  wire        dfi_cke;
  wire [1:0]  dfi_bank;
  wire [12:0] dfi_address;
  wire        dfi_wrdata_en;
  wire [63:0] dfi_wrdata;
  wire [7:0]  dfi_wrdata_mask;
  wire        dfi_rddata_en;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;
  wire [15:0] test_so;

  // every other input idle, functional mode, sclk stopped
  iecc dut (
    .mclk            (mclk),
    .aclk            (aclk),
    .rclk            (rclk),
    .sclk            (1'b0),
    .mrst_n          (mrst_n),
    .arst_n          (arst_n),
    .rrst_n          (rrst_n),
    .axi_awid        (4'd0),
    .axi_awaddr      (32'd0),
    .axi_awlen       (8'd0),
    .axi_awsize      (3'd0),
    .axi_awburst     (2'd0),
    .axi_awvalid     (1'b0),
    .axi_awready     (axi_awready),
    .axi_wdata       (64'd0),
    .axi_wstrb       (8'd0),
    .axi_wlast       (1'b0),
    .axi_wvalid      (1'b0),
    .axi_wready      (axi_wready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (1'b1),
    .axi_arid        (4'd0),
    .axi_araddr      (32'd0),
    .axi_arlen       (8'd0),
    .axi_arsize      (3'd0),
    .axi_arburst     (2'd0),
    .axi_arvalid     (1'b0),
    .axi_arready     (axi_arready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (1'b1),
    .dfi_cs_n        (dfi_cs_n),
    .dfi_ras_n       (dfi_ras_n),
    .dfi_cas_n       (dfi_cas_n),
    .dfi_we_n        (dfi_we_n),
    .dfi_cke         (dfi_cke),
    .dfi_bank        (dfi_bank),
    .dfi_address     (dfi_address),
    .dfi_wrdata_en   (dfi_wrdata_en),
    .dfi_wrdata      (dfi_wrdata),
    .dfi_wrdata_mask (dfi_wrdata_mask),
    .dfi_rddata_en   (dfi_rddata_en),
    .dfi_rddata      (64'd0),
    .dfi_rddata_valid(1'b0),
    .ring_in_valid   (1'b0),
    .ring_in_data    (16'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .test_mode       (1'b0),
    .test_se         (1'b0),
    .test_trigger    (1'b0),
    .test_domain     (1'b0),
    .test_si         (16'd0),
    .test_so         (test_so)
  );

  // control outputs by clock
  wire [6:0] dfi_control = {dfi_cke, dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n, dfi_wrdata_en, dfi_rddata_en};
  wire [4:0] axi_control = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
  wire [112:0] data_outputs = {dfi_bank, dfi_address, dfi_wrdata, dfi_wrdata_mask, axi_bid, axi_bresp,
                               axi_rid, axi_rresp, axi_rlast, ring_out_data};

  int passed = 0;
  int failed = 0;

  task automatic result(input string name, input int errors);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
  endtask

  function automatic int unknown_bits(input logic [127:0] value, input int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // unknown control outputs at every edge of their clock while watching is on
  bit watch = 1'b0;
  int dfi_errors = 0;
  int axi_errors = 0;
  int ring_errors = 0;
  int scan_errors = 0;

  always @(posedge mclk) begin
    if (watch && unknown_bits(128'(dfi_control), 7) != 0) begin
      dfi_errors++;
      if (dfi_errors <= 5) begin
        $display("ERROR at %0t: DFI cke %b cs_n %b ras_n %b cas_n %b we_n %b wrdata_en %b rddata_en %b", $realtime,
                 dfi_cke, dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n, dfi_wrdata_en, dfi_rddata_en);
      end
    end
    if (watch && unknown_bits(128'(test_so), 16) != 0) begin
      scan_errors++;
      if (scan_errors <= 5) begin
        $display("ERROR at %0t: test_so %b", $realtime, test_so);
      end
    end
  end

  always @(posedge aclk) begin
    if (watch && unknown_bits(128'(axi_control), 5) != 0) begin
      axi_errors++;
      if (axi_errors <= 5) begin
        $display("ERROR at %0t: AXI awready %b wready %b bvalid %b arready %b rvalid %b", $realtime,
                 axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid);
      end
    end
  end

  always @(posedge rclk) begin
    if (watch && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      ring_errors++;
      if (ring_errors <= 5) begin
        $display("ERROR at %0t: ring_out_valid %b", $realtime, ring_out_valid);
      end
    end
  end

  // first time each group is seen known, for the log
  realtime dfi_known_at = -1.0;
  realtime axi_known_at = -1.0;

  always @(posedge mclk) begin
    if (dfi_known_at < 0.0 && unknown_bits(128'(dfi_control), 7) == 0) begin
      dfi_known_at = $realtime;
    end
  end

  always @(posedge aclk) begin
    if (axi_known_at < 0.0 && unknown_bits(128'(axi_control), 5) == 0) begin
      axi_known_at = $realtime;
    end
  end

  function automatic string known_time(input realtime at);
    if (at < 0.0) begin
      return "never";
    end
    return $sformatf("%0.1f ns", at);
  endfunction

  // the AXI ports accept once both sides are out of reset
  int ready_edges = 0;

  always @(posedge aclk) begin
    if (watch && axi_awready === 1'b1 && axi_arready === 1'b1) begin
      ready_edges++;
    end
  end

  // pins low from time zero, by default released at their minimum lengths, arst_n and rrst_n first
  int mrst_cycles = MIN_MRST;
  int arst_cycles = MIN_ARST;
  int rrst_cycles = MIN_RRST;

  task automatic release_resets();
    void'($value$plusargs("mrst_cycles=%d", mrst_cycles));
    void'($value$plusargs("arst_cycles=%d", arst_cycles));
    void'($value$plusargs("rrst_cycles=%d", rrst_cycles));
    $display("reset lengths: mrst_n %0d mclk, arst_n %0d aclk, rrst_n %0d rclk cycles", mrst_cycles, arst_cycles,
             rrst_cycles);
    fork
      begin
        #(arst_cycles * ACLK_PERIOD + 0.1);
        arst_n = 1'b1;
      end
      begin
        #(rrst_cycles * RCLK_PERIOD + 0.1);
        rrst_n = 1'b1;
      end
      begin
        #(mrst_cycles * MCLK_PERIOD + 0.1);
        mrst_n = 1'b1;
      end
    join
  endtask

  initial begin
    int end_errors;
    int idle_errors;
    mrst_n = 1'b0;
    arst_n = 1'b0;
    rrst_n = 1'b0;
    release_resets();
    $display("resets released at %0t", $realtime);
    watch = 1'b1;
    repeat (WATCH_CYCLES) @(posedge mclk);
    watch = 1'b0;

    $display("note: first known: DFI controls %s, AXI controls %s", known_time(dfi_known_at),
             known_time(axi_known_at));
    $display("note: unknown data output bits at the end: dfi_bank %0d dfi_address %0d dfi_wrdata %0d",
             unknown_bits(128'(dfi_bank), 2), unknown_bits(128'(dfi_address), 13), unknown_bits(128'(dfi_wrdata), 64));
    $display("note: dfi_wrdata_mask %0d axi_bid %0d axi_bresp %0d axi_rid %0d axi_rdata %0d axi_rresp %0d",
             unknown_bits(128'(dfi_wrdata_mask), 8), unknown_bits(128'(axi_bid), 4), unknown_bits(128'(axi_bresp), 2),
             unknown_bits(128'(axi_rid), 4), unknown_bits(128'(axi_rdata), 64), unknown_bits(128'(axi_rresp), 2));
    $display("note: axi_rlast %0d ring_out_data %0d, %0d of %0d data bits in all",
             unknown_bits(128'(axi_rlast), 1), unknown_bits(128'(ring_out_data), 16),
             unknown_bits(128'(data_outputs), 113), 113);

    result("DFI controls known on every mclk edge after the resets", dfi_errors);
    result("AXI valid and ready known on every aclk edge after the resets", axi_errors);
    result("ring_out_valid known on every rclk edge after the resets", ring_errors);
    result("test_so known on every mclk edge after the resets", scan_errors);

    // final state
    end_errors = 0;
    if (unknown_bits(128'(dfi_control), 7) != 0 || unknown_bits(128'(axi_control), 5) != 0
        || unknown_bits(128'(ring_out_valid), 1) != 0 || unknown_bits(128'(test_so), 16) != 0) begin
      $display("ERROR at the end: DFI %b AXI %b ring_out_valid %b test_so %b", dfi_control, axi_control,
               ring_out_valid, test_so);
      end_errors++;
    end
    result("every control output known at the end", end_errors);

    // idle after reset: no data phase, nothing valid, AXI accepting
    idle_errors = 0;
    if ({dfi_wrdata_en, dfi_rddata_en, axi_bvalid, axi_rvalid, ring_out_valid} !== 5'b00000) begin
      $display("ERROR at the end: wrdata_en %b rddata_en %b bvalid %b rvalid %b ring_out_valid %b", dfi_wrdata_en,
               dfi_rddata_en, axi_bvalid, axi_rvalid, ring_out_valid);
      idle_errors++;
    end
    if (ready_edges == 0) begin
      $display("ERROR: axi_awready and axi_arready never high together after the resets");
      idle_errors++;
    end
    result("the block is idle and accepts AXI requests after the resets", idle_errors);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100us;
    $display("watchdog: simulation did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
