module iecc #(
  // chien positions searched per cycle, 69 to 137
  parameter int CHIEN_WIDTH = 69
) (
  input  logic        mclk,
  input  logic        aclk,
  input  logic        rclk,
  input  logic        sclk,
  input  logic        mrst_n,
  input  logic        arst_n,
  input  logic        rrst_n,

  input  logic [3:0]  axi_awid,
  input  logic [31:0] axi_awaddr,
  input  logic [7:0]  axi_awlen,
  input  logic [2:0]  axi_awsize,
  input  logic [1:0]  axi_awburst,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [63:0] axi_wdata,
  input  logic [7:0]  axi_wstrb,
  input  logic        axi_wlast,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [3:0]  axi_bid,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [3:0]  axi_arid,
  input  logic [31:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        dfi_cs_n,
  output logic        dfi_ras_n,
  output logic        dfi_cas_n,
  output logic        dfi_we_n,
  output logic        dfi_cke,
  output logic [1:0]  dfi_bank,
  output logic [12:0] dfi_address,
  output logic        dfi_wrdata_en,
  output logic [63:0] dfi_wrdata,
  output logic [7:0]  dfi_wrdata_mask,
  output logic        dfi_rddata_en,
  input  logic [63:0] dfi_rddata,
  input  logic        dfi_rddata_valid,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        test_mode,
  input  logic        test_se,
  input  logic        test_trigger,
  input  logic        test_domain,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan inputs are joined to their chains at layout
  input  logic [15:0] test_si,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] test_so
);

  // clocks
  logic mclk_core;
  logic aclk_core;
  logic rclk_core;

  clock_controller u_mclk_occ (
    .func_clk         (mclk),
    .scan_clk         (sclk),
    .test_mode        (test_mode),
    .test_se          (test_se),
    .test_trigger     (test_trigger),
    .test_domain_match(~test_domain),
    .clk_out          (mclk_core)
  );

  clock_controller u_aclk_occ (
    .func_clk         (aclk),
    .scan_clk         (sclk),
    .test_mode        (test_mode),
    .test_se          (test_se),
    .test_trigger     (test_trigger),
    .test_domain_match(test_domain),
    .clk_out          (aclk_core)
  );

  clock_mux u_rclk_mux (
    .clk0   (rclk),
    .clk1   (sclk),
    .select (test_mode),
    .clk_out(rclk_core)
  );

  // resets
  logic m_rst_n;
  logic m_drain_req;
  logic m_drain_hold;
  logic m_drain_done;
  logic m_flush;
  logic m_link_up;
  logic m_fifo_rst_n;
  logic a_rst_n;
  logic a_link_up;
  logic a_fifo_rst_n;
  logic r_rst_n;
  logic frontend_drain_done;
  logic seq_idle;

  assign m_drain_done = frontend_drain_done & seq_idle;

  reset_control u_reset_control (
    .mclk        (mclk_core),
    .aclk        (aclk_core),
    .rclk        (rclk_core),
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

  // axi side
  logic        aw_push_valid;
  logic        aw_push_ready;
  logic [45:0] aw_push_data;
  logic        ar_push_valid;
  logic        ar_push_ready;
  logic [45:0] ar_push_data;
  logic        w_push_valid;
  logic        w_push_ready;
  logic [72:0] w_push_data;
  logic        b_pop_valid;
  logic        b_pop_ready;
  logic [5:0]  b_pop_data;
  logic        r_pop_valid;
  logic        r_pop_ready;
  logic [70:0] r_pop_data;

  axi_slave u_axi_slave (
    .clk          (aclk_core),
    .rst_n        (a_rst_n),
    .link_up      (a_link_up),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .aw_fifo_valid(aw_push_valid),
    .aw_fifo_ready(aw_push_ready),
    .aw_fifo_data (aw_push_data),
    .ar_fifo_valid(ar_push_valid),
    .ar_fifo_ready(ar_push_ready),
    .ar_fifo_data (ar_push_data),
    .w_fifo_valid (w_push_valid),
    .w_fifo_ready (w_push_ready),
    .w_fifo_data  (w_push_data),
    .b_fifo_valid (b_pop_valid),
    .b_fifo_ready (b_pop_ready),
    .b_fifo_data  (b_pop_data),
    .r_fifo_valid (r_pop_valid),
    .r_fifo_ready (r_pop_ready),
    .r_fifo_data  (r_pop_data)
  );

  // crossings
  logic        aw_pop_valid;
  logic        aw_pop_ready;
  logic [45:0] aw_pop_data;
  logic        ar_pop_valid;
  logic        ar_pop_ready;
  logic [45:0] ar_pop_data;
  logic        w_pop_valid;
  logic        w_pop_ready;
  logic [72:0] w_pop_data;
  logic        b_push_valid;
  logic        b_push_ready;
  logic [5:0]  b_push_data;
  logic        r_push_valid;
  logic        r_push_ready;
  logic [70:0] r_push_data;

  async_fifo #(
    .WIDTH(46),
    .DEPTH(8)
  ) u_aw_fifo (
    .wr_clk   (aclk_core),
    .wr_rst_n (a_fifo_rst_n),
    .wr_enable(a_link_up),
    .wr_valid (aw_push_valid),
    .wr_ready (aw_push_ready),
    .wr_data  (aw_push_data),
    .rd_clk   (mclk_core),
    .rd_rst_n (m_fifo_rst_n),
    .rd_enable(m_link_up),
    .rd_valid (aw_pop_valid),
    .rd_ready (aw_pop_ready),
    .rd_data  (aw_pop_data)
  );

  async_fifo #(
    .WIDTH(46),
    .DEPTH(8)
  ) u_ar_fifo (
    .wr_clk   (aclk_core),
    .wr_rst_n (a_fifo_rst_n),
    .wr_enable(a_link_up),
    .wr_valid (ar_push_valid),
    .wr_ready (ar_push_ready),
    .wr_data  (ar_push_data),
    .rd_clk   (mclk_core),
    .rd_rst_n (m_fifo_rst_n),
    .rd_enable(m_link_up),
    .rd_valid (ar_pop_valid),
    .rd_ready (ar_pop_ready),
    .rd_data  (ar_pop_data)
  );

  async_fifo #(
    .WIDTH(73),
    .DEPTH(16)
  ) u_w_fifo (
    .wr_clk   (aclk_core),
    .wr_rst_n (a_fifo_rst_n),
    .wr_enable(a_link_up),
    .wr_valid (w_push_valid),
    .wr_ready (w_push_ready),
    .wr_data  (w_push_data),
    .rd_clk   (mclk_core),
    .rd_rst_n (m_fifo_rst_n),
    .rd_enable(m_link_up),
    .rd_valid (w_pop_valid),
    .rd_ready (w_pop_ready),
    .rd_data  (w_pop_data)
  );

  async_fifo #(
    .WIDTH(6),
    .DEPTH(8)
  ) u_b_fifo (
    .wr_clk   (mclk_core),
    .wr_rst_n (m_fifo_rst_n),
    .wr_enable(m_link_up),
    .wr_valid (b_push_valid),
    .wr_ready (b_push_ready),
    .wr_data  (b_push_data),
    .rd_clk   (aclk_core),
    .rd_rst_n (a_fifo_rst_n),
    .rd_enable(a_link_up),
    .rd_valid (b_pop_valid),
    .rd_ready (b_pop_ready),
    .rd_data  (b_pop_data)
  );

  async_fifo #(
    .WIDTH(71),
    .DEPTH(16)
  ) u_r_fifo (
    .wr_clk   (mclk_core),
    .wr_rst_n (m_fifo_rst_n),
    .wr_enable(m_link_up),
    .wr_valid (r_push_valid),
    .wr_ready (r_push_ready),
    .wr_data  (r_push_data),
    .rd_clk   (aclk_core),
    .rd_rst_n (a_fifo_rst_n),
    .rd_enable(a_link_up),
    .rd_valid (r_pop_valid),
    .rd_ready (r_pop_ready),
    .rd_data  (r_pop_data)
  );

  // configuration
  logic        xfer_req;
  logic [74:0] xfer_config;
  logic [2:0]  xfer_command;
  logic        xfer_ack;
  logic [86:0] xfer_snapshot;
  logic [3:0]  cfg_t_rcd;
  logic [3:0]  cfg_t_rp;
  logic [4:0]  cfg_t_ras;
  logic [4:0]  cfg_t_rc;
  logic [3:0]  cfg_t_wr;
  logic [4:0]  cfg_t_rfc;
  logic [3:0]  cfg_t_mrd;
  logic [1:0]  cfg_cas_latency;
  logic [15:0] cfg_t_refi;
  logic [12:0] cfg_clear_first_row;
  logic [12:0] cfg_clear_last_row;
  logic        clear_start;
  logic        init_start;
  logic        log_clear;
  logic        log_snapshot;
  logic        init_done;
  logic        clear_pending;
  logic        clear_done;
  logic [15:0] snap_corrected;
  logic [15:0] snap_uncorrectable;
  logic [31:0] snap_err_addr;
  logic [18:0] snap_err_syndrome;
  logic [1:0]  snap_err_status;

  ring_node u_ring_node (
    .clk           (rclk_core),
    .rst_n         (r_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .xfer_req      (xfer_req),
    .xfer_config   (xfer_config),
    .xfer_command  (xfer_command),
    .xfer_ack      (xfer_ack),
    .xfer_snapshot (xfer_snapshot)
  );

  register_bank u_register_bank (
    .clk                (mclk_core),
    .rst_n              (m_rst_n),
    .xfer_req           (xfer_req),
    .xfer_config        (xfer_config),
    .xfer_command       (xfer_command),
    .xfer_ack           (xfer_ack),
    .xfer_snapshot      (xfer_snapshot),
    .cfg_t_rcd          (cfg_t_rcd),
    .cfg_t_rp           (cfg_t_rp),
    .cfg_t_ras          (cfg_t_ras),
    .cfg_t_rc           (cfg_t_rc),
    .cfg_t_wr           (cfg_t_wr),
    .cfg_t_rfc          (cfg_t_rfc),
    .cfg_t_mrd          (cfg_t_mrd),
    .cfg_cas_latency    (cfg_cas_latency),
    .cfg_t_refi         (cfg_t_refi),
    .cfg_clear_first_row(cfg_clear_first_row),
    .cfg_clear_last_row (cfg_clear_last_row),
    .clear_start        (clear_start),
    .init_start         (init_start),
    .log_clear          (log_clear),
    .init_done          (init_done),
    .clear_pending      (clear_pending),
    .log_snapshot       (log_snapshot),
    .snap_corrected     (snap_corrected),
    .snap_uncorrectable (snap_uncorrectable),
    .snap_err_addr      (snap_err_addr),
    .snap_err_syndrome  (snap_err_syndrome),
    .snap_err_status    (snap_err_status)
  );

  // error log
  logic        log_valid;
  logic [1:0]  log_status;
  logic [18:0] log_syndrome;
  logic [31:0] log_addr;

  error_log u_error_log (
    .clk               (mclk_core),
    .rst_n             (m_rst_n),
    .log_valid         (log_valid),
    .log_status        (log_status),
    .log_syndrome      (log_syndrome),
    .log_addr          (log_addr),
    .log_clear         (log_clear),
    .log_snapshot      (log_snapshot),
    .snap_corrected    (snap_corrected),
    .snap_uncorrectable(snap_uncorrectable),
    .snap_err_addr     (snap_err_addr),
    .snap_err_syndrome (snap_err_syndrome),
    .snap_err_status   (snap_err_status)
  );

  // request path
  logic         op_valid;
  logic         op_ready;
  logic [1:0]   op_kind;
  logic [1:0]   op_bank;
  logic [12:0]  op_row;
  logic [8:0]   op_col;
  logic [1:0]   op_slot_bank;
  logic [12:0]  op_slot_row;
  logic [8:0]   op_slot_col;
  logic         op_slot_high;
  logic [255:0] op_wdata;
  logic [18:0]  op_check;
  logic [7:0]   op_tag;
  logic         op_merge;
  logic         rd_valid;
  logic [63:0]  rd_data;
  logic         rd_last;
  /* verilator lint_off UNUSEDSIGNAL */
  // the request queue tracks its bursts in order and needs no tags back
  logic [7:0]   rd_tag;
  logic         wr_done;
  logic [7:0]   wr_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         frontend_idle;
  logic         enc_in_valid;
  logic [255:0] enc_in_data;
  logic         enc_out_valid;
  logic [18:0]  enc_out_check;
  logic         dec_in_valid;
  logic [63:0]  dec_in_data;
  logic         dec_in_last;
  logic [18:0]  dec_in_check;
  logic [7:0]   dec_in_tag;
  logic         dec_out_valid;
  logic [255:0] dec_out_data;
  logic [1:0]   dec_out_status;
  logic [18:0]  dec_out_syndrome;
  logic [7:0]   dec_out_tag;
  logic         wdb_wr_en;
  logic [8:0]   wdb_wr_addr;
  logic [63:0]  wdb_wr_data;
  logic [7:0]   wdb_wr_mask;
  logic         wdb_rd_en;
  logic [8:0]   wdb_rd_addr;
  logic [63:0]  wdb_rd_data;
  logic         mask_wr_en;
  logic [9:0]   mask_wr_addr;
  logic [7:0]   mask_wr_data;
  logic         mask_rd_en;
  logic [9:0]   mask_rd_addr;
  logic [7:0]   mask_rd_data;
  logic         rrb_wr_en;
  logic [8:0]   rrb_wr_addr;
  logic [63:0]  rrb_wr_data;
  logic         rrb_rd_en;
  logic [8:0]   rrb_rd_addr;
  logic [63:0]  rrb_rd_data;
  logic         clb0_wr_en;
  logic         clb1_wr_en;
  logic [7:0]   clb_wr_addr;
  logic [63:0]  clb_wr_data;
  logic         clb_rd_en;
  logic [7:0]   clb_rd_addr;
  logic [63:0]  clb_rd_data;

  request_queue u_request_queue (
    .clk             (mclk_core),
    .rst_n           (m_rst_n),
    .flush           (m_flush),
    .drain_req       (m_drain_req),
    .drain_done      (frontend_drain_done),
    .aw_valid        (aw_pop_valid),
    .aw_data         (aw_pop_data),
    .aw_ready        (aw_pop_ready),
    .ar_valid        (ar_pop_valid),
    .ar_data         (ar_pop_data),
    .ar_ready        (ar_pop_ready),
    .w_valid         (w_pop_valid),
    .w_data          (w_pop_data),
    .w_ready         (w_pop_ready),
    .b_valid         (b_push_valid),
    .b_data          (b_push_data),
    .b_ready         (b_push_ready),
    .r_valid         (r_push_valid),
    .r_data          (r_push_data),
    .r_ready         (r_push_ready),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_kind         (op_kind),
    .op_bank         (op_bank),
    .op_row          (op_row),
    .op_col          (op_col),
    .op_slot_bank    (op_slot_bank),
    .op_slot_row     (op_slot_row),
    .op_slot_col     (op_slot_col),
    .op_slot_high    (op_slot_high),
    .op_wdata        (op_wdata),
    .op_check        (op_check),
    .op_tag          (op_tag),
    .op_merge        (op_merge),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_last         (rd_last),
    .wr_done         (wr_done),
    .clear_pending   (clear_pending),
    .clear_done      (clear_done),
    .frontend_idle   (frontend_idle),
    .enc_in_valid    (enc_in_valid),
    .enc_in_data     (enc_in_data),
    .enc_out_valid   (enc_out_valid),
    .enc_out_check   (enc_out_check),
    .dec_in_valid    (dec_in_valid),
    .dec_in_data     (dec_in_data),
    .dec_in_last     (dec_in_last),
    .dec_in_check    (dec_in_check),
    .dec_in_tag      (dec_in_tag),
    .dec_out_valid   (dec_out_valid),
    .dec_out_data    (dec_out_data),
    .dec_out_status  (dec_out_status),
    .dec_out_syndrome(dec_out_syndrome),
    .dec_out_tag     (dec_out_tag),
    .log_valid       (log_valid),
    .log_status      (log_status),
    .log_syndrome    (log_syndrome),
    .log_addr        (log_addr),
    .wdb_wr_en       (wdb_wr_en),
    .wdb_wr_addr     (wdb_wr_addr),
    .wdb_wr_data     (wdb_wr_data),
    .wdb_wr_mask     (wdb_wr_mask),
    .wdb_rd_en       (wdb_rd_en),
    .wdb_rd_addr     (wdb_rd_addr),
    .wdb_rd_data     (wdb_rd_data),
    .mask_wr_en      (mask_wr_en),
    .mask_wr_addr    (mask_wr_addr),
    .mask_wr_data    (mask_wr_data),
    .mask_rd_en      (mask_rd_en),
    .mask_rd_addr    (mask_rd_addr),
    .mask_rd_data    (mask_rd_data),
    .rrb_wr_en       (rrb_wr_en),
    .rrb_wr_addr     (rrb_wr_addr),
    .rrb_wr_data     (rrb_wr_data),
    .rrb_rd_en       (rrb_rd_en),
    .rrb_rd_addr     (rrb_rd_addr),
    .rrb_rd_data     (rrb_rd_data),
    .clb0_wr_en      (clb0_wr_en),
    .clb1_wr_en      (clb1_wr_en),
    .clb_wr_addr     (clb_wr_addr),
    .clb_wr_data     (clb_wr_data),
    .clb_rd_en       (clb_rd_en),
    .clb_rd_addr     (clb_rd_addr),
    .clb_rd_data     (clb_rd_data)
  );

  // codec
  encoder u_encoder (
    .clk          (mclk_core),
    .rst_n        (m_rst_n),
    .enc_in_valid (enc_in_valid),
    .enc_in_data  (enc_in_data),
    .enc_out_valid(enc_out_valid),
    .enc_out_check(enc_out_check)
  );

  decoder #(
    .CHIEN_WIDTH(CHIEN_WIDTH)
  ) u_decoder (
    .clk             (mclk_core),
    .rst_n           (m_rst_n),
    .dec_in_valid    (dec_in_valid),
    .dec_in_data     (dec_in_data),
    .dec_in_last     (dec_in_last),
    .dec_in_check    (dec_in_check),
    .dec_in_tag      (dec_in_tag),
    .dec_out_valid   (dec_out_valid),
    .dec_out_data    (dec_out_data),
    .dec_out_status  (dec_out_status),
    .dec_out_syndrome(dec_out_syndrome),
    .dec_out_tag     (dec_out_tag)
  );

  // sdram side
  logic        cmd_cke;
  logic        cmd_cs_n;
  logic        cmd_ras_n;
  logic        cmd_cas_n;
  logic        cmd_we_n;
  logic [1:0]  cmd_bank;
  logic [12:0] cmd_address;
  logic        cmd_wrdata_en;
  logic [63:0] cmd_wrdata;
  logic [7:0]  cmd_wrdata_mask;
  logic        cmd_rddata_en;
  logic [63:0] captured_rddata;
  logic        captured_rddata_valid;

  dfi_sequencer u_dfi_sequencer (
    .clk                  (mclk_core),
    .rst_n                (m_rst_n),
    .cfg_t_rcd            (cfg_t_rcd),
    .cfg_t_rp             (cfg_t_rp),
    .cfg_t_wr             (cfg_t_wr),
    .cfg_t_mrd            (cfg_t_mrd),
    .cfg_t_ras            (cfg_t_ras),
    .cfg_t_rc             (cfg_t_rc),
    .cfg_t_rfc            (cfg_t_rfc),
    .cfg_cas_latency      (cfg_cas_latency),
    .cfg_t_refi           (cfg_t_refi),
    .cfg_clear_first_row  (cfg_clear_first_row),
    .cfg_clear_last_row   (cfg_clear_last_row),
    .init_start           (init_start),
    .clear_start          (clear_start),
    .m_drain_req          (m_drain_req),
    .m_drain_hold         (m_drain_hold),
    .op_valid             (op_valid),
    .op_ready             (op_ready),
    .op_kind              (op_kind),
    .op_bank              (op_bank),
    .op_row               (op_row),
    .op_col               (op_col),
    .op_slot_bank         (op_slot_bank),
    .op_slot_row          (op_slot_row),
    .op_slot_col          (op_slot_col),
    .op_slot_high         (op_slot_high),
    .op_wdata             (op_wdata),
    .op_check             (op_check),
    .op_tag               (op_tag),
    .op_merge             (op_merge),
    .rd_valid             (rd_valid),
    .rd_data              (rd_data),
    .rd_last              (rd_last),
    .rd_tag               (rd_tag),
    .wr_done              (wr_done),
    .wr_tag               (wr_tag),
    .seq_idle             (seq_idle),
    .init_done            (init_done),
    .clear_pending        (clear_pending),
    .clear_done           (clear_done),
    .frontend_idle        (frontend_idle),
    .cmd_cke              (cmd_cke),
    .cmd_cs_n             (cmd_cs_n),
    .cmd_ras_n            (cmd_ras_n),
    .cmd_cas_n            (cmd_cas_n),
    .cmd_we_n             (cmd_we_n),
    .cmd_bank             (cmd_bank),
    .cmd_address          (cmd_address),
    .cmd_wrdata_en        (cmd_wrdata_en),
    .cmd_wrdata           (cmd_wrdata),
    .cmd_wrdata_mask      (cmd_wrdata_mask),
    .cmd_rddata_en        (cmd_rddata_en),
    .captured_rddata      (captured_rddata),
    .captured_rddata_valid(captured_rddata_valid)
  );

  dfi_port u_dfi_port (
    .clk                  (mclk_core),
    .rst_n                (m_rst_n),
    .cmd_cke              (cmd_cke),
    .cmd_cs_n             (cmd_cs_n),
    .cmd_ras_n            (cmd_ras_n),
    .cmd_cas_n            (cmd_cas_n),
    .cmd_we_n             (cmd_we_n),
    .cmd_bank             (cmd_bank),
    .cmd_address          (cmd_address),
    .cmd_wrdata_en        (cmd_wrdata_en),
    .cmd_wrdata           (cmd_wrdata),
    .cmd_wrdata_mask      (cmd_wrdata_mask),
    .cmd_rddata_en        (cmd_rddata_en),
    .captured_rddata      (captured_rddata),
    .captured_rddata_valid(captured_rddata_valid),
    .dfi_cs_n             (dfi_cs_n),
    .dfi_ras_n            (dfi_ras_n),
    .dfi_cas_n            (dfi_cas_n),
    .dfi_we_n             (dfi_we_n),
    .dfi_cke              (dfi_cke),
    .dfi_bank             (dfi_bank),
    .dfi_address          (dfi_address),
    .dfi_wrdata_en        (dfi_wrdata_en),
    .dfi_wrdata           (dfi_wrdata),
    .dfi_wrdata_mask      (dfi_wrdata_mask),
    .dfi_rddata_en        (dfi_rddata_en),
    .dfi_rddata           (dfi_rddata),
    .dfi_rddata_valid     (dfi_rddata_valid)
  );

  // memories
  sram_512x32 u_wdb0 (
    .clk    (mclk_core),
    .wr_en  (wdb_wr_en),
    .wr_addr(wdb_wr_addr),
    .wr_data(wdb_wr_data[31:0]),
    .wr_mask(wdb_wr_mask[3:0]),
    .rd_en  (wdb_rd_en),
    .rd_addr(wdb_rd_addr),
    .rd_data(wdb_rd_data[31:0])
  );

  sram_512x32 u_wdb1 (
    .clk    (mclk_core),
    .wr_en  (wdb_wr_en),
    .wr_addr(wdb_wr_addr),
    .wr_data(wdb_wr_data[63:32]),
    .wr_mask(wdb_wr_mask[7:4]),
    .rd_en  (wdb_rd_en),
    .rd_addr(wdb_rd_addr),
    .rd_data(wdb_rd_data[63:32])
  );

  sram_1024x8 u_mask (
    .clk    (mclk_core),
    .wr_en  (mask_wr_en),
    .wr_addr(mask_wr_addr),
    .wr_data(mask_wr_data),
    .rd_en  (mask_rd_en),
    .rd_addr(mask_rd_addr),
    .rd_data(mask_rd_data)
  );

  sram_512x32 u_rrb0 (
    .clk    (mclk_core),
    .wr_en  (rrb_wr_en),
    .wr_addr(rrb_wr_addr),
    .wr_data(rrb_wr_data[31:0]),
    .wr_mask(4'hf),
    .rd_en  (rrb_rd_en),
    .rd_addr(rrb_rd_addr),
    .rd_data(rrb_rd_data[31:0])
  );

  sram_512x32 u_rrb1 (
    .clk    (mclk_core),
    .wr_en  (rrb_wr_en),
    .wr_addr(rrb_wr_addr),
    .wr_data(rrb_wr_data[63:32]),
    .wr_mask(4'hf),
    .rd_en  (rrb_rd_en),
    .rd_addr(rrb_rd_addr),
    .rd_data(rrb_rd_data[63:32])
  );

  sram_256x32 u_clb0 (
    .clk    (mclk_core),
    .wr_en  (clb0_wr_en),
    .wr_addr(clb_wr_addr),
    .wr_data(clb_wr_data[31:0]),
    .wr_mask(4'hf),
    .rd_en  (clb_rd_en),
    .rd_addr(clb_rd_addr),
    .rd_data(clb_rd_data[31:0])
  );

  sram_256x32 u_clb1 (
    .clk    (mclk_core),
    .wr_en  (clb1_wr_en),
    .wr_addr(clb_wr_addr),
    .wr_data(clb_wr_data[63:32]),
    .wr_mask(4'hf),
    .rd_en  (clb_rd_en),
    .rd_addr(clb_rd_addr),
    .rd_data(clb_rd_data[63:32])
  );

  // scan chains are stitched at layout
  assign test_so = '0;

endmodule
