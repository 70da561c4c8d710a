`timescale 1ns/1ps

module tb_scan_shift;

  localparam real MCLK_PERIOD = 12.0;
  localparam real ACLK_PERIOD = 13.333;
  localparam real SCLK_PERIOD = 40.0;
  localparam real SCLK_SETUP = 40.0;
  localparam real SCLK_HOLD = 120.0;
  localparam real SETTLE = 400.0;
  localparam int FLOP_SAMPLES = 32;

  // chain lengths, and the output, chain, position and name of every flop, from the chain file
  `include "scan_probes.svh"

  localparam int SHIFTS = 2 * LONGEST + 64;

  logic mclk = 1'b0;
  logic aclk = 1'b0;
  logic sclk = 1'b0;
  logic test_mode = 1'b0;
  logic test_se = 1'b0;
  logic [15:0] test_si = '0;
  wire  [15:0] test_so;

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
    .test_trigger    (1'b0),
    .test_domain     (1'b0),
    .test_si         (test_si),
    .test_so         (test_so)
  );

  // functional clocks run throughout, as the clock controllers need them to switch
  initial begin
    #3.1;
    forever #(MCLK_PERIOD / 2.0) mclk = ~mclk;
  end

  initial begin
    #5.7;
    forever #(ACLK_PERIOD / 2.0) aclk = ~aclk;
  end

  bit pattern [CHAINS][SHIFTS];
  int output_errors [CHAINS];
  bit flop_failed [FLOPS];
  int reported = 0;

  task automatic report(input string message);
    if (reported < 20) begin
      $display("FAIL %s", message);
    end
    reported++;
  endtask

  // the bit that entered a chain the given number of edges before edge e
  function automatic logic expected(input int chain, input int edge_index, input int depth);
    expected = pattern[chain][edge_index - depth];
  endfunction

  task automatic check_outputs(input int edge_index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edge_index >= chain_length[chain] - 1 && test_so[chain] !== expected(chain, edge_index, chain_length[chain] - 1)) begin
        if (output_errors[chain] == 0) begin
          report($sformatf("test_so[%0d] is %b after edge %0d, expected %b", chain, test_so[chain],
                           edge_index, expected(chain, edge_index, chain_length[chain] - 1)));
        end
        output_errors[chain]++;
      end
    end
  endtask

  task automatic check_flops(input int edge_index);
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (flop_q[flop] !== expected(flop_chain[flop], edge_index, flop_position[flop])) begin
        if (!flop_failed[flop]) begin
          report($sformatf("%s (chain %0d, position %0d) is %b after edge %0d", flop_name[flop],
                           flop_chain[flop], flop_position[flop], flop_q[flop], edge_index));
        end
        flop_failed[flop] = 1'b1;
      end
    end
  endtask

  initial begin
    int passed;
    int failed;
    int seed;

    seed = 20_140_611;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < SHIFTS; index++) begin
        pattern[chain][index] = $random(seed);
      end
    end

    // functional mode first, so that the controllers leave their unknown state
    #(SETTLE);

    // shift mode, with sclk low across the pin edges
    #(SCLK_SETUP);
    test_mode = 1'b1;
    test_se = 1'b1;
    #(SCLK_HOLD);

    for (int edge_index = 0; edge_index < SHIFTS; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        test_si[chain] = pattern[chain][edge_index];
      end
      #(SCLK_PERIOD / 2.0) sclk = 1'b1;
      #(SCLK_PERIOD / 2.0) sclk = 1'b0;
      check_outputs(edge_index);
      if (edge_index >= SHIFTS - FLOP_SAMPLES) begin
        check_flops(edge_index);
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (output_errors[chain] == 0) begin
        passed++;
      end else begin
        $display("chain %0d: %0d of %0d output bits wrong", chain, output_errors[chain], SHIFTS - chain_length[chain] + 1);
        failed++;
      end
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (flop_failed[flop]) begin
        failed++;
      end else begin
        passed++;
      end
    end
    $display("%0d chains of %0d to %0d flops, %0d edges", CHAINS, SHORTEST, LONGEST, SHIFTS);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
