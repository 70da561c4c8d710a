`timescale 1ps/1ps

module tb_axi;

  // OLD_RESET resets each FIFO half with its own domain and forwards the other
  // domain's reset through a synchroniser, which lets a cleared pointer meet a
  // live one when the forwarded reset resolves later than the pointer.
  parameter bit OLD_RESET = 1'b0;

  localparam int ACLK_HALF = 6667;
  localparam int MCLK_HALF = 6000;
  localparam int RCLK_HALF = 20000;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // clocks and pins
  logic mclk = 1'b0;
  logic aclk = 1'b0;
  logic rclk = 1'b0;
  logic mrst_n = 1'b1;
  logic arst_n = 1'b1;
  logic rrst_n = 1'b1;
  logic test_mode = 1'b0;
  int   aclk_phase;

  initial begin
    if (!$value$plusargs("aphase=%d", aclk_phase)) begin
      aclk_phase = 0;
    end
    #(aclk_phase);
    forever #(ACLK_HALF) aclk = ~aclk;
  end

  initial forever #(MCLK_HALF) mclk = ~mclk;
  initial forever #(RCLK_HALF) rclk = ~rclk;

  // AXI port
  logic [3:0]  axi_awid = '0;
  logic [31:0] axi_awaddr = '0;
  logic [7:0]  axi_awlen = '0;
  logic [2:0]  axi_awsize = '0;
  logic [1:0]  axi_awburst = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [63:0] axi_wdata = '0;
  logic [7:0]  axi_wstrb = '0;
  logic        axi_wlast = 1'b0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [3:0]  axi_bid;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [3:0]  axi_arid = '0;
  logic [31:0] axi_araddr = '0;
  logic [7:0]  axi_arlen = '0;
  logic [2:0]  axi_arsize = '0;
  logic [1:0]  axi_arburst = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;

  // resets and link
  logic a_rst_n;
  logic a_link_up;
  logic a_fifo_rst_n;
  logic m_rst_n;
  logic m_drain_req;
  logic m_drain_done;
  logic m_flush;
  logic m_link_up;
  logic m_fifo_rst_n;
  logic r_rst_n;

  reset_control u_reset_control (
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
    .m_flush     (m_flush),
    .m_link_up   (m_link_up),
    .m_fifo_rst_n(m_fifo_rst_n),
    .a_rst_n     (a_rst_n),
    .a_link_up   (a_link_up),
    .a_fifo_rst_n(a_fifo_rst_n),
    .r_rst_n     (r_rst_n)
  );

  // reset forwarding for OLD_RESET
  logic old_mclk_up_at_aclk;
  logic old_aclk_up_at_mclk;

  sync_cell #(.WIDTH(1)) u_old_forward_to_aclk (.clk(aclk), .rst_n(1'b1), .d(m_rst_n), .q(old_mclk_up_at_aclk));
  sync_cell #(.WIDTH(1)) u_old_forward_to_mclk (.clk(mclk), .rst_n(1'b1), .d(a_rst_n), .q(old_aclk_up_at_mclk));

  logic slave_link_up;
  logic a_half_rst_n;
  logic a_half_enable;
  logic m_half_rst_n;
  logic m_half_enable;
  logic model_flush;

  if (OLD_RESET) begin : g_old
    assign slave_link_up = old_mclk_up_at_aclk;
    assign a_half_rst_n = a_rst_n & old_mclk_up_at_aclk;
    assign a_half_enable = 1'b1;
    assign m_half_rst_n = m_rst_n & old_aclk_up_at_mclk;
    assign m_half_enable = 1'b1;
    assign model_flush = ~old_aclk_up_at_mclk;
  end else begin : g_new
    assign slave_link_up = a_link_up;
    assign a_half_rst_n = a_fifo_rst_n;
    assign a_half_enable = a_link_up;
    assign m_half_rst_n = m_fifo_rst_n;
    assign m_half_enable = m_link_up;
    assign model_flush = m_flush;
  end

  // slave and FIFOs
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

  logic        m_aw_valid;
  logic        m_aw_ready = 1'b0;
  logic [45:0] m_aw_data;
  logic        m_ar_valid;
  logic        m_ar_ready = 1'b0;
  logic [45:0] m_ar_data;
  logic        m_w_valid;
  logic        m_w_ready = 1'b0;
  logic [72:0] m_w_data;
  logic        m_b_valid = 1'b0;
  logic        m_b_ready;
  logic [5:0]  m_b_data = '0;
  logic        m_r_valid = 1'b0;
  logic        m_r_ready;
  logic [70:0] m_r_data = '0;

  axi_slave u_axi_slave (
    .clk          (aclk),
    .rst_n        (a_rst_n),
    .link_up      (slave_link_up),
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

  async_fifo #(.WIDTH(46), .DEPTH(8)) u_aw_fifo (
    .wr_clk(aclk), .wr_rst_n(a_half_rst_n), .wr_enable(a_half_enable),
    .wr_valid(aw_push_valid), .wr_ready(aw_push_ready), .wr_data(aw_push_data),
    .rd_clk(mclk), .rd_rst_n(m_half_rst_n), .rd_enable(m_half_enable),
    .rd_valid(m_aw_valid), .rd_ready(m_aw_ready), .rd_data(m_aw_data)
  );

  async_fifo #(.WIDTH(46), .DEPTH(8)) u_ar_fifo (
    .wr_clk(aclk), .wr_rst_n(a_half_rst_n), .wr_enable(a_half_enable),
    .wr_valid(ar_push_valid), .wr_ready(ar_push_ready), .wr_data(ar_push_data),
    .rd_clk(mclk), .rd_rst_n(m_half_rst_n), .rd_enable(m_half_enable),
    .rd_valid(m_ar_valid), .rd_ready(m_ar_ready), .rd_data(m_ar_data)
  );

  async_fifo #(.WIDTH(73), .DEPTH(16)) u_w_fifo (
    .wr_clk(aclk), .wr_rst_n(a_half_rst_n), .wr_enable(a_half_enable),
    .wr_valid(w_push_valid), .wr_ready(w_push_ready), .wr_data(w_push_data),
    .rd_clk(mclk), .rd_rst_n(m_half_rst_n), .rd_enable(m_half_enable),
    .rd_valid(m_w_valid), .rd_ready(m_w_ready), .rd_data(m_w_data)
  );

  async_fifo #(.WIDTH(6), .DEPTH(8)) u_b_fifo (
    .wr_clk(mclk), .wr_rst_n(m_half_rst_n), .wr_enable(m_half_enable),
    .wr_valid(m_b_valid), .wr_ready(m_b_ready), .wr_data(m_b_data),
    .rd_clk(aclk), .rd_rst_n(a_half_rst_n), .rd_enable(a_half_enable),
    .rd_valid(b_pop_valid), .rd_ready(b_pop_ready), .rd_data(b_pop_data)
  );

  async_fifo #(.WIDTH(71), .DEPTH(16)) u_r_fifo (
    .wr_clk(mclk), .wr_rst_n(m_half_rst_n), .wr_enable(m_half_enable),
    .wr_valid(m_r_valid), .wr_ready(m_r_ready), .wr_data(m_r_data),
    .rd_clk(aclk), .rd_rst_n(a_half_rst_n), .rd_enable(a_half_enable),
    .rd_valid(r_pop_valid), .rd_ready(r_pop_ready), .rd_data(r_pop_data)
  );

  // ------------------------------------------------------------------
  // bookkeeping

  int errors = 0;
  int passed = 0;
  int failed = 0;
  int slverr_seen = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endfunction

  // ------------------------------------------------------------------
  // jobs and the AXI reference rules

  class Job;
    int          serial;
    bit          write;
    int          id;
    int          addr;
    int          len;
    int          size;
    int          burst;
    logic [63:0] data[$];
    logic [7:0]  strb[$];
    int          wait_read;
    int          beats_seen;
    bit          lenient;
  endclass

  int serial_count = 0;
  logic [7:0] ref_memory [65536];
  logic [7:0] sdram [65536];
  bit read_done [int];

  function automatic bit job_legal(Job job);
    int bytes;
    if (job.size > 3) return 1'b0;
    bytes = 1 << job.size;
    if (job.burst == 1) begin
      return ((job.addr & 'hFFF) & ~(bytes - 1)) + job.len * bytes <= 'hFFF;
    end
    if (job.burst == 2) begin
      return (job.len == 1 || job.len == 3 || job.len == 7 || job.len == 15) && (job.addr % bytes == 0);
    end
    return 1'b0;
  endfunction

  function automatic int transfer_addr(Job job, int i);
    int bytes;
    int container;
    int base;
    bytes = 1 << job.size;
    if (job.burst == 2) begin
      container = (job.len + 1) * bytes;
      base = job.addr - job.addr % container;
      return base + (job.addr - base + i * bytes) % container;
    end
    if (i == 0) return job.addr;
    return job.addr - job.addr % bytes + i * bytes;
  endfunction

  function automatic logic [7:0] transfer_lanes(Job job, int i);
    int a;
    int bytes;
    int high;
    logic [7:0] lanes;
    a = transfer_addr(job, i);
    bytes = 1 << job.size;
    high = (a - a % bytes + bytes - 1) % 8;
    lanes = '0;
    for (int j = a % 8; j <= high; j++) lanes[j] = 1'b1;
    return lanes;
  endfunction

  function automatic bit job_decerr(Job job);
    return ((job.addr >> 12) & 15) == 15;
  endfunction

  function automatic logic [1:0] job_resp(Job job);
    if (!job_legal(job)) return SLVERR;
    if (job_decerr(job)) return DECERR;
    return OKAY;
  endfunction

  // packed descriptor as the unit contract describes it
  function automatic logic [45:0] expected_descriptor(Job job);
    int beats[$];
    int bytes;
    int container;
    int addr;
    int len;
    int burst;
    if (!job_legal(job)) begin
      return {4'(job.id), 32'(job.addr), 8'(job.len), 2'd0};
    end
    for (int i = 0; i <= job.len; i++) begin
      int beat;
      beat = transfer_addr(job, i) / 8;
      if (beats.size() == 0 || beats[beats.size() - 1] != beat) beats.push_back(beat);
    end
    bytes = 1 << job.size;
    if (job.burst == 1) begin
      addr = beats[0] * 8;
      len = beats.size() - 1;
      burst = 1;
    end else begin
      container = (job.len + 1) * bytes;
      if (container <= 8) begin
        addr = job.addr - job.addr % 8;
        len = 0;
        burst = 1;
      end else begin
        len = container / 8 - 1;
        burst = 2;
        if (job.addr % 8 != 0 && job.write) begin
          addr = beats[1] * 8;
        end else begin
          addr = job.addr - job.addr % 8;
        end
      end
    end
    return {4'(job.id), 32'(addr), 8'(len), 2'(burst)};
  endfunction

  // packed W entries {data, strb, last}
  function automatic void expected_w_entries(Job job, ref logic [72:0] entries[$]);
    int          beat_of[$];
    logic [63:0] data_of[$];
    logic [7:0]  strb_of[$];
    int          count;
    if (!job_legal(job) || job.burst == 0) begin
      for (int i = 0; i <= job.len; i++) begin
        entries.push_back({job.data[i], job.strb[i], i == job.len});
      end
      return;
    end
    for (int i = 0; i <= job.len; i++) begin
      int beat;
      logic [7:0] strobes;
      beat = transfer_addr(job, i) / 8;
      strobes = job.strb[i] & transfer_lanes(job, i);
      if (beat_of.size() == 0 || beat_of[beat_of.size() - 1] != beat) begin
        beat_of.push_back(beat);
        data_of.push_back('0);
        strb_of.push_back('0);
      end
      count = beat_of.size() - 1;
      for (int j = 0; j < 8; j++) begin
        if (strobes[j]) data_of[count][8*j +: 8] = job.data[i][8*j +: 8];
      end
      strb_of[count] = strb_of[count] | strobes;
    end
    if (beat_of.size() > 1 && beat_of[0] == beat_of[beat_of.size() - 1]) begin
      count = beat_of.size() - 1;
      for (int j = 0; j < 8; j++) begin
        if (strb_of[0][j]) data_of[count][8*j +: 8] = data_of[0][8*j +: 8];
      end
      strb_of[count] = strb_of[count] | strb_of[0];
      void'(beat_of.pop_front());
      void'(data_of.pop_front());
      void'(strb_of.pop_front());
    end
    for (int k = 0; k < beat_of.size(); k++) begin
      entries.push_back({data_of[k], strb_of[k], k == beat_of.size() - 1});
    end
  endfunction

  function automatic void apply_write(Job job);
    for (int i = 0; i <= job.len; i++) begin
      int a;
      logic [7:0] strobes;
      a = transfer_addr(job, i);
      strobes = job.strb[i] & transfer_lanes(job, i);
      for (int j = 0; j < 8; j++) begin
        if (strobes[j]) ref_memory[((a / 8) * 8 + j) & 'hFFFF] = job.data[i][8*j +: 8];
      end
    end
  endfunction

  function automatic Job new_job(bit write, int burst, int size, int len, int addr);
    Job job;
    job = new();
    job.serial = serial_count++;
    job.write = write;
    job.id = $urandom_range(15);
    job.addr = addr;
    job.len = len;
    job.size = size;
    job.burst = burst;
    job.wait_read = -1;
    job.beats_seen = 0;
    job.lenient = 1'b0;
    for (int i = 0; i <= len; i++) begin
      job.data.push_back({$urandom(), $urandom()});
      job.strb.push_back($urandom_range(1) == 1 ? 8'hFF : 8'($urandom()));
    end
    return job;
  endfunction

  // a legal request of random kind inside one 4 KB page
  function automatic Job random_job(bit write, int page);
    int choice;
    int size;
    int len;
    int bytes;
    int offset;
    choice = $urandom_range(99);
    size = $urandom_range(3);
    bytes = 1 << size;
    if (choice < 50) begin
      len = $urandom_range(9) == 0 ? $urandom_range(255) : $urandom_range(15);
      if ((len + 1) * bytes > 4096) len = 4096 / bytes - 1;
      offset = $urandom_range(4096 - (len + 1) * bytes) & ~(bytes - 1);
      if ($urandom_range(2) == 0) offset = offset + $urandom_range(bytes - 1);
      return new_job(write, 1, size, len, page * 4096 + offset);
    end
    if (choice < 88) begin
      len = (2 << $urandom_range(3)) - 1;
      offset = $urandom_range(4095) & ~(bytes - 1);
      return new_job(write, 2, size, len, page * 4096 + offset);
    end
    if (choice < 95) begin
      return new_job(write, 0, size, $urandom_range(7), page * 4096 + ($urandom_range(4095) & ~(bytes - 1)));
    end
    case ($urandom_range(3))
      0: return new_job(write, 3, 3, $urandom_range(7), page * 4096 + ($urandom_range(511) * 8));
      1: return new_job(write, 2, 2, 2, page * 4096 + ($urandom_range(1023) * 4));
      2: return new_job(write, 1, 4 + $urandom_range(3), $urandom_range(3), page * 4096);
      default: return new_job(write, 1, 3, 5, page * 4096 + 4096 - 16);
    endcase
  endfunction

  // ------------------------------------------------------------------
  // AXI master

  Job  aw_todo[$];
  Job  ar_todo[$];
  Job  w_todo[$];
  Job  write_outstanding[$];
  Job  read_outstanding[$];
  logic [45:0] expected_aw[$];
  logic [45:0] expected_ar[$];
  logic [72:0] expected_w[$];

  bit  master_reset = 1'b0;
  bit  lenient = 1'b0;
  bit  strict_slverr = 1'b0;
  int  valid_rate = 80;
  int  ready_rate = 70;
  Job  aw_current;
  Job  ar_current;
  Job  w_current;
  bit  aw_busy = 1'b0;
  bit  ar_busy = 1'b0;
  bit  w_have = 1'b0;
  int  w_index = 0;
  int  aw_accepted = 0;
  int  ar_accepted = 0;
  int  w_accepted = 0;
  int  w_owed = 0;

  function automatic void master_clear();
    aw_todo.delete();
    ar_todo.delete();
    w_todo.delete();
    write_outstanding.delete();
    read_outstanding.delete();
    aw_busy = 1'b0;
    ar_busy = 1'b0;
    w_have = 1'b0;
    w_owed = 0;
  endfunction

  always @(posedge aclk) begin
    bit handshake;
    handshake = axi_awvalid && axi_awready;
    if (master_reset) begin
      axi_awvalid <= 1'b0;
    end else begin
      if (handshake) begin
        aw_current.lenient = lenient;
        write_outstanding.push_back(aw_current);
        expected_aw.push_back(expected_descriptor(aw_current));
        expected_w_entries(aw_current, expected_w);
        aw_accepted++;
        w_owed = w_owed + aw_current.len + 1;
        aw_busy = 1'b0;
      end
      if (!aw_busy && aw_todo.size() > 0 && $urandom_range(99) < valid_rate) begin
        aw_current = aw_todo.pop_front();
        aw_busy = 1'b1;
        w_todo.push_back(aw_current);
        axi_awid <= 4'(aw_current.id);
        axi_awaddr <= 32'(aw_current.addr);
        axi_awlen <= 8'(aw_current.len);
        axi_awsize <= 3'(aw_current.size);
        axi_awburst <= 2'(aw_current.burst);
        axi_awvalid <= 1'b1;
      end else if (!aw_busy) begin
        axi_awvalid <= 1'b0;
      end
    end
  end

  always @(posedge aclk) begin
    bit handshake;
    handshake = axi_arvalid && axi_arready;
    if (master_reset) begin
      axi_arvalid <= 1'b0;
    end else begin
      if (handshake) begin
        ar_current.lenient = lenient;
        read_outstanding.push_back(ar_current);
        expected_ar.push_back(expected_descriptor(ar_current));
        ar_accepted++;
        ar_busy = 1'b0;
      end
      if (!ar_busy && ar_todo.size() > 0 && $urandom_range(99) < valid_rate) begin
        ar_current = ar_todo.pop_front();
        ar_busy = 1'b1;
        axi_arid <= 4'(ar_current.id);
        axi_araddr <= 32'(ar_current.addr);
        axi_arlen <= 8'(ar_current.len);
        axi_arsize <= 3'(ar_current.size);
        axi_arburst <= 2'(ar_current.burst);
        axi_arvalid <= 1'b1;
      end else if (!ar_busy) begin
        axi_arvalid <= 1'b0;
      end
    end
  end

  always @(posedge aclk) begin
    bit handshake;
    handshake = axi_wvalid && axi_wready;
    if (master_reset) begin
      axi_wvalid <= 1'b0;
    end else begin
      if (handshake) begin
        w_accepted++;
        w_owed--;
        if (w_owed < 0) error("W beat taken before its AW");
        w_index++;
        if (w_index > w_current.len) w_have = 1'b0;
      end
      if (!w_have && w_todo.size() > 0) begin
        if (w_todo[0].wait_read < 0 || read_done.exists(w_todo[0].wait_read)) begin
          w_current = w_todo.pop_front();
          w_index = 0;
          w_have = 1'b1;
        end
      end
      if (axi_wvalid && !handshake) begin
        // hold
      end else if (w_have && $urandom_range(99) < valid_rate) begin
        axi_wdata <= w_current.data[w_index];
        axi_wstrb <= w_current.strb[w_index];
        axi_wlast <= w_index == w_current.len;
        axi_wvalid <= 1'b1;
      end else begin
        axi_wvalid <= 1'b0;
      end
    end
  end

  // B and R receivers
  always @(posedge aclk) begin
    if (a_rst_n && axi_bvalid && axi_bready) begin
      Job job;
      if (write_outstanding.size() == 0) begin
        error($sformatf("B response id %0d with no write outstanding", axi_bid));
      end else begin
        job = write_outstanding.pop_front();
        if (axi_bid != 4'(job.id)) error($sformatf("B id %0d, expected %0d", axi_bid, job.id));
        if (axi_bresp == SLVERR && job_resp(job) != SLVERR) slverr_seen++;
        if (strict_slverr) begin
          if (axi_bresp != SLVERR) error($sformatf("B %0d for write %0d while the mclk side held it", axi_bresp, job.serial));
        end else if (axi_bresp != job_resp(job) && !(job.lenient && axi_bresp == SLVERR)) begin
          error($sformatf("B resp %0d for write %0d, expected %0d", axi_bresp, job.serial, job_resp(job)));
        end
        if (axi_bresp == OKAY) apply_write(job);
      end
    end
    axi_bready <= master_reset ? 1'b0 : $urandom_range(99) < ready_rate;
  end

  always @(posedge aclk) begin
    if (a_rst_n && axi_rvalid && axi_rready) begin
      Job job;
      if (read_outstanding.size() == 0) begin
        error($sformatf("R beat id %0d with no read outstanding", axi_rid));
      end else begin
        job = read_outstanding[0];
        if (axi_rid != 4'(job.id)) error($sformatf("R id %0d, expected %0d (read %0d)", axi_rid, job.id, job.serial));
        if (axi_rlast != (job.beats_seen == job.len)) begin
          error($sformatf("R last %0d on beat %0d of read %0d (len %0d)", axi_rlast, job.beats_seen, job.serial, job.len));
        end
        if (axi_rresp == SLVERR && job_resp(job) != SLVERR) slverr_seen++;
        if (strict_slverr) begin
          if (axi_rresp != SLVERR) error($sformatf("R %0d for read %0d while the mclk side held it", axi_rresp, job.serial));
        end else if (axi_rresp != job_resp(job) && !(job.lenient && axi_rresp == SLVERR)) begin
          error($sformatf("R resp %0d on beat %0d of read %0d, expected %0d", axi_rresp, job.beats_seen, job.serial, job_resp(job)));
        end else if (axi_rresp == OKAY) begin
          int a;
          logic [7:0] lanes;
          a = transfer_addr(job, job.beats_seen);
          lanes = transfer_lanes(job, job.beats_seen);
          for (int j = 0; j < 8; j++) begin
            if (lanes[j] && axi_rdata[8*j +: 8] !== ref_memory[((a / 8) * 8 + j) & 'hFFFF]) begin
              error($sformatf("R data lane %0d of beat %0d of read %0d (addr %h size %0d burst %0d len %0d): %h, expected %h",
                              j, job.beats_seen, job.serial, job.addr, job.size, job.burst, job.len,
                              axi_rdata[8*j +: 8], ref_memory[((a / 8) * 8 + j) & 'hFFFF]));
            end
          end
        end
        job.beats_seen++;
        if (job.beats_seen > job.len) begin
          read_done[job.serial] = 1'b1;
          void'(read_outstanding.pop_front());
        end
      end
    end
    axi_rready <= master_reset ? 1'b0 : $urandom_range(99) < ready_rate;
  end

  // protocol checks
  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic [5:0]  last_b = '0;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [70:0] last_r = '0;
  bit          aclk_reset_since_open = 1'b1;
  bit          aclk_reset_held = 1'b0;

  // a reset that is low from time zero shows in simulation only after one clock edge
  always @(posedge aclk) begin
    if (!a_rst_n) begin
      aclk_reset_since_open = 1'b1;
      if (aclk_reset_held && (axi_awready || axi_wready || axi_arready)) error("a ready is high in aclk reset");
      if (aclk_reset_held && (axi_bvalid || axi_rvalid)) error("a response is valid in aclk reset");
      aclk_reset_held = 1'b1;
    end else begin
      aclk_reset_held = 1'b0;
      if (last_bvalid && !last_bready && (!axi_bvalid || {axi_bid, axi_bresp} != last_b)) error("B changed before its handshake");
      if (last_rvalid && !last_rready && (!axi_rvalid || {axi_rid, axi_rdata, axi_rresp, axi_rlast} != last_r)) error("R changed before its handshake");
      if ((axi_awvalid && axi_awready) || (axi_arvalid && axi_arready)) begin
        if (!m_rst_n) error("request accepted while the mclk logic is in reset");
        if (aclk_reset_since_open && !OLD_RESET) error("request accepted before the mclk side released the ports");
      end
      if (a_link_up) aclk_reset_since_open = 1'b0;
    end
    last_bvalid <= axi_bvalid && a_rst_n;
    last_bready <= axi_bready;
    last_b <= {axi_bid, axi_bresp};
    last_rvalid <= axi_rvalid && a_rst_n;
    last_rready <= axi_rready;
    last_r <= {axi_rid, axi_rdata, axi_rresp, axi_rlast};
  end

  // ------------------------------------------------------------------
  // mclk side responder

  logic [45:0] model_aw[$];
  logic [45:0] model_ar[$];
  logic [72:0] model_w[$];
  logic [5:0]  model_b[$];
  logic [70:0] model_r[$];
  bit          write_busy = 1'b0;
  bit          read_busy = 1'b0;
  int          write_wait = 0;
  int          read_wait = 0;
  logic [45:0] write_op;
  logic [45:0] read_op;
  logic [72:0] write_beats[$];
  bit          hold_reads = 1'b0;
  bit          hold_writes = 1'b0;
  bit          drain_hang = 1'b0;
  int          model_rate = 80;
  int          phantom_count = 0;
  int          model_flushes = 0;
  int          model_resets = 0;
  bit          model_checking = 1'b0;

  assign m_drain_done = !(write_busy || read_busy) && !drain_hang;

  function automatic int packed_beat_addr(logic [45:0] op, int k);
    int addr;
    int len;
    int container;
    int base;
    addr = int'(op[41:10]);
    len = int'(op[9:2]);
    if (op[1:0] == 2'd2) begin
      container = (len + 1) * 8;
      base = addr - addr % container;
      return base + (addr - base + 8 * k) % container;
    end
    return addr + 8 * k;
  endfunction

  function automatic void model_clear();
    model_aw.delete();
    model_ar.delete();
    model_w.delete();
    model_b.delete();
    model_r.delete();
    write_beats.delete();
    expected_aw.delete();
    expected_ar.delete();
    expected_w.delete();
  endfunction

  always @(posedge mclk or negedge m_rst_n) begin
    if (!m_rst_n) begin
      model_clear();
      write_busy <= 1'b0;
      read_busy <= 1'b0;
      m_aw_ready <= 1'b0;
      m_ar_ready <= 1'b0;
      m_w_ready <= 1'b0;
      m_b_valid <= 1'b0;
      m_r_valid <= 1'b0;
      model_resets++;
      model_checking = 1'b1;
    end else begin
      bit accepting;

      // FIFO handshakes of the last cycle
      if (m_aw_valid && m_aw_ready) begin
        if (!model_checking) begin
          // random state before the first mclk reset
        end else if (expected_aw.size() == 0) begin
          phantom_count++;
          error($sformatf("mclk side got AW descriptor %h that no master sent", m_aw_data));
        end else begin
          logic [45:0] expected;
          expected = expected_aw.pop_front();
          if (m_aw_data != expected) error($sformatf("AW descriptor %h, expected %h", m_aw_data, expected));
        end
        model_aw.push_back(m_aw_data);
      end
      if (m_ar_valid && m_ar_ready) begin
        if (!model_checking) begin
          // random state before the first mclk reset
        end else if (expected_ar.size() == 0) begin
          phantom_count++;
          error($sformatf("mclk side got AR descriptor %h that no master sent", m_ar_data));
        end else begin
          logic [45:0] expected;
          expected = expected_ar.pop_front();
          if (m_ar_data != expected) error($sformatf("AR descriptor %h, expected %h", m_ar_data, expected));
        end
        model_ar.push_back(m_ar_data);
      end
      if (m_w_valid && m_w_ready) begin
        if (!model_checking) begin
          // random state before the first mclk reset
        end else if (expected_w.size() == 0) begin
          phantom_count++;
          error($sformatf("mclk side got W entry %h that no master sent", m_w_data));
        end else begin
          logic [72:0] expected;
          logic [7:0]  strobes;
          expected = expected_w.pop_front();
          strobes = expected[8:1];
          if (m_w_data[8:0] != expected[8:0]) begin
            error($sformatf("W entry strobes/last %h, expected %h", m_w_data[8:0], expected[8:0]));
          end
          for (int j = 0; j < 8; j++) begin
            if (strobes[j] && m_w_data[9 + 8*j +: 8] != expected[9 + 8*j +: 8]) begin
              error($sformatf("W entry lane %0d %h, expected %h", j, m_w_data[9 + 8*j +: 8], expected[9 + 8*j +: 8]));
            end
          end
        end
        model_w.push_back(m_w_data);
      end
      if (m_b_valid && m_b_ready) void'(model_b.pop_front());
      if (m_r_valid && m_r_ready) void'(model_r.pop_front());

      // a flush drops requests, data and responses that came from aclk
      if (model_flush) begin
        if (model_aw.size() + model_ar.size() + model_w.size() + model_b.size() + model_r.size() != 0) model_flushes++;
        model_aw.delete();
        model_ar.delete();
        model_w.delete();
        model_b.delete();
        model_r.delete();
        if (!write_busy) write_beats.delete();
        expected_aw.delete();
        expected_ar.delete();
        expected_w.delete();
      end

      // a write in progress always finishes, a new one starts only outside a drain
      if (write_busy) begin
        if (write_wait > 0) begin
          write_wait--;
        end else begin
          logic [1:0] resp;
          int len;
          len = int'(write_op[9:2]);
          resp = OKAY;
          if (write_op[1:0] == 2'd0) begin
            resp = SLVERR;
          end else begin
            for (int k = 0; k <= len; k++) begin
              int a;
              a = packed_beat_addr(write_op, k);
              if (((a >> 12) & 15) == 15) begin
                resp = DECERR;
              end else begin
                for (int j = 0; j < 8; j++) begin
                  if (write_beats[k][1 + j]) sdram[(a + j) & 'hFFFF] = write_beats[k][9 + 8*j +: 8];
                end
              end
            end
          end
          model_b.push_back({write_op[45:42], resp});
          write_busy <= 1'b0;
        end
      end else if (!m_drain_req && !model_flush && !hold_writes && model_aw.size() > 0 &&
                   model_w.size() > int'(model_aw[0][9:2])) begin
        write_op = model_aw.pop_front();
        write_beats.delete();
        for (int k = 0; k <= int'(write_op[9:2]); k++) begin
          write_beats.push_back(model_w.pop_front());
          if (model_checking && write_beats[k][0] != (k == int'(write_op[9:2]))) error("W entry last flag out of place");
        end
        write_wait = $urandom_range(6);
        write_busy <= 1'b1;
      end

      if (read_busy) begin
        if (read_wait > 0) begin
          read_wait--;
        end else begin
          int len;
          len = int'(read_op[9:2]);
          for (int k = 0; k <= len; k++) begin
            int a;
            logic [63:0] data;
            logic [1:0] resp;
            a = packed_beat_addr(read_op, k);
            data = '0;
            resp = OKAY;
            if (read_op[1:0] == 2'd0) begin
              resp = SLVERR;
            end else if (((a >> 12) & 15) == 15) begin
              resp = DECERR;
            end else begin
              for (int j = 0; j < 8; j++) data[8*j +: 8] = sdram[((a / 8) * 8 + j) & 'hFFFF];
            end
            model_r.push_back({data, resp, k == len, read_op[45:42]});
          end
          read_busy <= 1'b0;
        end
      end else if (!m_drain_req && !model_flush && !hold_reads && model_ar.size() > 0) begin
        read_op = model_ar.pop_front();
        read_wait = $urandom_range(8);
        read_busy <= 1'b1;
      end

      accepting = !m_drain_req && !model_flush;
      m_aw_ready <= accepting && model_aw.size() < 4 && $urandom_range(99) < model_rate;
      m_ar_ready <= accepting && model_ar.size() < 4 && $urandom_range(99) < model_rate;
      m_w_ready <= accepting && model_w.size() < 300 && $urandom_range(99) < model_rate;
      m_b_valid <= model_b.size() > 0;
      if (model_b.size() > 0) m_b_data <= model_b[0];
      m_r_valid <= model_r.size() > 0;
      if (model_r.size() > 0) m_r_data <= model_r[0];
    end
  end

  // event trace for debugging
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  always @(posedge aclk) begin
    if (trace) begin
      if (axi_awvalid && axi_awready) $display("%0t AW id %0d addr %h len %0d size %0d burst %0d", $time, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
      if (axi_wvalid && axi_wready) $display("%0t W %h strb %h last %0d", $time, axi_wdata, axi_wstrb, axi_wlast);
      if (axi_bvalid && axi_bready) $display("%0t B id %0d resp %0d", $time, axi_bid, axi_bresp);
      if (axi_arvalid && axi_arready) $display("%0t AR id %0d addr %h len %0d size %0d burst %0d", $time, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst);
      if (axi_rvalid && axi_rready) $display("%0t R id %0d data %h resp %0d last %0d", $time, axi_rid, axi_rdata, axi_rresp, axi_rlast);
    end
  end

  always @(posedge mclk) begin
    if (trace) begin
      if (m_aw_valid && m_aw_ready) $display("%0t   mclk AW %h", $time, m_aw_data);
      if (m_w_valid && m_w_ready) $display("%0t   mclk W %h", $time, m_w_data);
      if (m_ar_valid && m_ar_ready) $display("%0t   mclk AR %h", $time, m_ar_data);
      if (m_b_valid && m_b_ready) $display("%0t   mclk B %h", $time, m_b_data);
      if (m_r_valid && m_r_ready) $display("%0t   mclk R %h", $time, m_r_data);
    end
  end

  // ------------------------------------------------------------------
  // reset observation

  bit   m_reset_seen = 1'b0;
  bit   m_flush_seen = 1'b0;
  int   m_reset_cycles = 0;

  always @(posedge mclk) begin
    if (!m_rst_n) begin
      m_reset_seen = 1'b1;
      m_reset_cycles++;
    end
    if (m_flush) m_flush_seen = 1'b1;
  end

  // ------------------------------------------------------------------
  // test steps

  task automatic wait_mclk(int cycles);
    repeat (cycles) @(posedge mclk);
  endtask

  task automatic wait_aclk(int cycles);
    repeat (cycles) @(posedge aclk);
  endtask

  function automatic bit master_idle();
    return aw_todo.size() == 0 && ar_todo.size() == 0 && w_todo.size() == 0 && !aw_busy && !ar_busy &&
           !w_have && write_outstanding.size() == 0 && read_outstanding.size() == 0;
  endfunction

  task automatic wait_idle(string what, int limit = 200000);
    int cycles;
    cycles = 0;
    while (!master_idle()) begin
      @(posedge aclk);
      cycles++;
      if (cycles > limit) begin
        error($sformatf("%s: timed out with %0d writes and %0d reads outstanding", what,
                        write_outstanding.size() + aw_todo.size(), read_outstanding.size() + ar_todo.size()));
        master_reset = 1'b1;
        @(posedge aclk);
        master_clear();
        @(posedge aclk);
        master_reset = 1'b0;
        return;
      end
    end
  endtask

  task automatic wait_link(string what, int limit = 4000);
    int cycles;
    cycles = 0;
    while (!a_link_up || !m_link_up) begin
      @(posedge aclk);
      cycles++;
      if (cycles > limit) begin
        error($sformatf("%s: link did not come up", what));
        return;
      end
    end
  endtask

  function automatic void resync_memory();
    for (int i = 0; i < 65536; i++) ref_memory[i] = sdram[i];
  endfunction

  task automatic pulse_mrst(int cycles);
    @(negedge mclk);
    mrst_n = 1'b0;
    repeat (cycles) @(negedge mclk);
    mrst_n = 1'b1;
  endtask

  task automatic pulse_arst(int cycles);
    @(negedge aclk);
    arst_n = 1'b0;
    master_reset = 1'b1;
    master_clear();
    repeat (cycles) @(negedge aclk);
    arst_n = 1'b1;
    master_reset = 1'b0;
  endtask

  task automatic begin_test(output int errors_before);
    errors_before = errors;
  endtask

  task automatic end_test(string name, int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - errors_before);
    end
  endtask

  function automatic void write_pattern(int addr, int bytes, int seed);
    for (int i = 0; i < bytes; i++) begin
      sdram[(addr + i) & 'hFFFF] = 8'((i * 37 + seed * 11 + 5) & 255);
      ref_memory[(addr + i) & 'hFFFF] = sdram[(addr + i) & 'hFFFF];
    end
  endfunction

  // power-up from whatever state the flops hold
  task automatic power_up(int mclk_cycles);
    int start;
    mrst_n = 1'b0;
    arst_n = 1'b0;
    rrst_n = 1'b0;
    master_reset = 1'b1;
    wait_mclk(mclk_cycles);
    @(negedge aclk);
    arst_n = 1'b1;
    mrst_n = 1'b1;
    rrst_n = 1'b1;
    master_reset = 1'b0;
    start = $time;
    wait_link("power-up", 8000);
    $display("note: link up %0d ns after the resets were released", ($time - start) / 1000);
  endtask

  task automatic run_random(string name, int writes, int reads, int page_low, int page_high);
    int start_errors;
    begin_test(start_errors);
    for (int i = 0; i < writes; i++) aw_todo.push_back(random_job(1'b1, $urandom_range(page_high, page_low)));
    wait_idle(name);
    for (int i = 0; i < reads; i++) ar_todo.push_back(random_job(1'b0, $urandom_range(page_high, page_low)));
    wait_idle(name);
    end_test(name, start_errors);
  endtask

  task automatic test_directed();
    int start_errors;
    int cases[$];
    begin_test(start_errors);
    // INCR full width, narrow unaligned, WRAP of each kind, FIXED, DECERR and protocol errors
    cases = '{
      1, 3, 3, 'h0100,   1, 2, 5, 'h0203,   1, 0, 20, 'h0307,   1, 1, 12, 'h0401,
      2, 3, 3, 'h0510,   2, 3, 15, 'h0648,  2, 2, 3, 'h0714,    2, 1, 15, 'h0806,
      2, 0, 15, 'h0905,  2, 0, 7, 'h0A03,   2, 1, 3, 'h0B06,    2, 2, 1, 'h0C04,
      2, 0, 1, 'h0D01,   2, 1, 1, 'h0E02,   2, 2, 15, 'h0F2C,   1, 3, 255, 'h1000,
      1, 0, 255, 'h2E00, 0, 2, 3, 'h3104,   0, 3, 0, 'h3200,    3, 3, 1, 'h3300,
      2, 2, 2, 'h3404,   1, 4, 1, 'h3500,   1, 3, 5, 'h3FF0,    2, 3, 7, 'hF040,
      1, 1, 6, 'hF102
    };
    for (int k = 0; k < cases.size(); k += 4) begin
      Job job;
      job = new_job(1'b1, cases[k], cases[k + 1], cases[k + 2], cases[k + 3]);
      aw_todo.push_back(job);
      wait_idle("directed write");
      job = new_job(1'b0, cases[k], cases[k + 1], cases[k + 2], cases[k + 3]);
      ar_todo.push_back(job);
      wait_idle("directed read");
    end
    end_test("directed bursts", start_errors);
  endtask

  task automatic test_mixed();
    int start_errors;
    begin_test(start_errors);
    for (int i = 0; i < 60; i++) aw_todo.push_back(random_job(1'b1, $urandom_range(3, 0)));
    for (int i = 0; i < 60; i++) ar_todo.push_back(random_job(1'b0, $urandom_range(7, 4)));
    wait_idle("mixed");
    end_test("reads and writes together, responses in order", start_errors);
  endtask

  task automatic test_dma();
    int start_errors;
    Job write_job;
    Job read_job;
    begin_test(start_errors);
    write_pattern('h4000, 256, 3);
    read_job = new_job(1'b0, 1, 3, 7, 'h4000);
    write_job = new_job(1'b1, 1, 3, 7, 'h4800);
    write_job.wait_read = read_job.serial;
    aw_todo.push_back(write_job);
    while (aw_accepted == 0 || write_outstanding.size() == 0) @(posedge aclk);
    ar_todo.push_back(read_job);
    wait_idle("dma", 20000);
    end_test("AW first, W only after the R data (R3)", start_errors);
  endtask

  // fill the FIFO pointers to a given count with single-beat traffic
  task automatic prime_pointers(int writes, int reads);
    for (int i = 0; i < writes; i++) aw_todo.push_back(new_job(1'b1, 1, 3, 0, 'h5000 + 8 * i));
    for (int i = 0; i < reads; i++) ar_todo.push_back(new_job(1'b0, 1, 3, 0, 'h5400 + 8 * i));
    wait_idle("priming");
  endtask

  // an mclk reset while a read and a write wait at the mclk side, with the
  // R and B pointers at 5 so that a cleared write pointer would show old entries
  task automatic test_race_mclk();
    int start_errors;
    begin_test(start_errors);
    write_pattern('h5000, 512, 9);
    write_pattern('h6000, 64, 21);
    prime_pointers(13, 21);
    model_rate = 100;
    hold_reads = 1'b1;
    hold_writes = 1'b1;
    ar_todo.push_back(new_job(1'b0, 1, 3, 3, 'h6000));
    aw_todo.push_back(new_job(1'b1, 1, 3, 0, 'h6020));
    wait_mclk(60);
    strict_slverr = 1'b1;
    lenient = 1'b1;
    pulse_mrst(270);
    hold_reads = 1'b0;
    hold_writes = 1'b0;
    wait_idle("race mclk", 20000);
    strict_slverr = 1'b0;
    lenient = 1'b0;
    model_rate = 80;
    wait_link("race mclk");
    resync_memory();
    end_test("mclk reset with the R and B FIFOs at pointer 5", start_errors);
  endtask

  // the same race from the aclk side
  task automatic test_race_aclk();
    int start_errors;
    int phantoms;
    begin_test(start_errors);
    model_rate = 100;
    prime_pointers(13, 13);
    phantoms = phantom_count;
    pulse_arst(8);
    wait_mclk(40);
    wait_link("race aclk");
    if (phantom_count != phantoms) error("the mclk side took entries after the aclk reset");
    model_rate = 80;
    aw_todo.push_back(new_job(1'b1, 1, 3, 3, 'h6100));
    wait_idle("race aclk after");
    ar_todo.push_back(new_job(1'b0, 1, 3, 3, 'h6100));
    wait_idle("race aclk after");
    end_test("aclk reset with the AW, AR and W FIFOs at pointer 5", start_errors);
  endtask

  // mrst_n at many points of write and read bursts
  task automatic test_mrst_mid(bit reads);
    int start_errors;
    int slverr_before;
    begin_test(start_errors);
    slverr_before = slverr_seen;
    for (int trial = 0; trial < 16; trial++) begin
      int target;
      write_pattern('h8000, 4096, trial);
      lenient = 1'b1;
      for (int i = 0; i < 6; i++) begin
        if (reads) ar_todo.push_back(random_job(1'b0, 8));
        else aw_todo.push_back(random_job(1'b1, 9));
      end
      ar_todo.push_back(new_job(1'b0, 1, 3, 63, 'h8000));
      aw_todo.push_back(new_job(1'b1, 1, $urandom_range(3), 40, 'h9000 + $urandom_range(255) * 8));
      target = (reads ? ar_accepted : aw_accepted) + 1 + trial % 4;
      while ((reads ? ar_accepted : aw_accepted) < target && !master_idle()) @(posedge aclk);
      wait_aclk(trial * 3);
      #(trial * 811);
      pulse_mrst(270 + (trial % 3) * 17);
      wait_idle("reset mid-burst");
      lenient = 1'b0;
      wait_link("reset mid-burst");
      resync_memory();
      // an access as soon as the ports open
      aw_todo.push_back(new_job(1'b1, 1, 3, 3, 'hA000 + trial * 32));
      ar_todo.push_back(new_job(1'b0, 1, 3, 3, 'h8000 + trial * 32));
      wait_idle("after reset");
    end
    if (slverr_seen == slverr_before) error("no request was answered with SLVERR, the reset missed the traffic");
    end_test(reads ? "mrst_n alone in read bursts" : "mrst_n alone in write bursts", start_errors);
  endtask

  task automatic test_arst_mid();
    int start_errors;
    int flushes;
    begin_test(start_errors);
    flushes = model_flushes;
    for (int trial = 0; trial < 16; trial++) begin
      write_pattern('hB000, 4096, trial);
      for (int i = 0; i < 5; i++) begin
        aw_todo.push_back(random_job(1'b1, 12));
        ar_todo.push_back(random_job(1'b0, 11));
      end
      aw_todo.push_back(new_job(1'b1, 1, 3, 63, 'hC000));
      ar_todo.push_back(new_job(1'b0, 1, 3, 63, 'hB000));
      wait_aclk(10 + trial * 7);
      #(trial * 577);
      pulse_arst(8 + trial % 2);
      // first-cycle accesses: queued before the ports open
      aw_todo.push_back(new_job(1'b1, 1, 3, 3, 'hD000 + trial * 32));
      ar_todo.push_back(new_job(1'b0, 1, 3, 3, 'hB000 + trial * 32));
      wait_idle("aclk reset");
      resync_memory();
    end
    if (model_flushes == flushes) error("no flush dropped anything, the reset missed the traffic");
    end_test("arst_n alone in bursts", start_errors);
  endtask

  task automatic test_both();
    int start_errors;
    begin_test(start_errors);
    for (int trial = 0; trial < 12; trial++) begin
      int skew;
      write_pattern('hB000, 4096, trial);
      lenient = 1'b1;
      for (int i = 0; i < 5; i++) begin
        aw_todo.push_back(random_job(1'b1, 12));
        ar_todo.push_back(random_job(1'b0, 11));
      end
      wait_aclk(8 + trial * 5);
      skew = (trial % 4) * 30;
      fork
        pulse_mrst(270);
        begin
          #(skew * 1000);
          pulse_arst(8);
        end
      join
      aw_todo.push_back(new_job(1'b1, 1, 3, 3, 'hD000 + trial * 32));
      ar_todo.push_back(new_job(1'b0, 1, 3, 3, 'hB000 + trial * 32));
      wait_idle("both resets");
      lenient = 1'b0;
      resync_memory();
    end
    end_test("mrst_n and arst_n together", start_errors);
  endtask

  // resets of random kind and length at random times in traffic
  task automatic test_random_resets();
    int start_errors;
    begin_test(start_errors);
    for (int trial = 0; trial < 40; trial++) begin
      int kind;
      write_pattern('hB000, 4096, trial);
      lenient = 1'b1;
      for (int i = 0; i < 4; i++) begin
        aw_todo.push_back(random_job(1'b1, 12));
        ar_todo.push_back(random_job(1'b0, 11));
      end
      wait_aclk($urandom_range(60));
      #($urandom_range(13000));
      kind = $urandom_range(2);
      if (kind == 0) begin
        pulse_mrst(270 + $urandom_range(60));
      end else if (kind == 1) begin
        pulse_arst(8 + $urandom_range(20));
      end else begin
        fork
          pulse_mrst(270 + $urandom_range(60));
          begin
            #($urandom_range(3000) * 1000);
            pulse_arst(8 + $urandom_range(20));
          end
        join
      end
      wait_idle("random resets");
      lenient = 1'b0;
      resync_memory();
    end
    wait_link("random resets");
    aw_todo.push_back(new_job(1'b1, 2, 1, 15, 'hD106));
    wait_idle("after random resets");
    ar_todo.push_back(new_job(1'b0, 2, 1, 15, 'hD106));
    wait_idle("after random resets");
    end_test("resets of random kind, length and time", start_errors);
  endtask

  // a drain that never ends: the counter must still put the mclk logic into reset
  task automatic test_counter();
    int start_errors;
    int shortest;
    begin_test(start_errors);
    drain_hang = 1'b1;
    shortest = 0;
    for (int length = 250; length <= 270; length++) begin
      wait_link("counter");
      wait_mclk(20);
      m_reset_seen = 1'b0;
      m_reset_cycles = 0;
      pulse_mrst(length);
      wait_mclk(10);
      if (m_reset_seen && shortest == 0) shortest = length;
      if (length == 270 && !m_reset_seen) error("mrst_n of 270 cycles with a hung drain left the mclk logic running");
    end
    drain_hang = 1'b0;
    wait_link("counter");
    $display("note: with the drain hung, the shortest mrst_n that resets the mclk logic is %0d mclk cycles", shortest);
    aw_todo.push_back(new_job(1'b1, 1, 3, 3, 'hD200));
    wait_idle("after counter");
    ar_todo.push_back(new_job(1'b0, 1, 3, 3, 'hD200));
    wait_idle("after counter");
    end_test("forced mclk reset after 256 cycles of a hung drain", start_errors);
  endtask

  // reset lengths and the time the ports stay closed afterwards
  task automatic test_lengths();
    int start_errors;
    int start;
    begin_test(start_errors);
    wait_link("lengths");
    m_flush_seen = 1'b0;
    pulse_arst(1);
    start = $time;
    wait_mclk(5);
    wait_link("arst_n of one cycle");
    if (!m_flush_seen) error("an arst_n of one aclk cycle did not flush the mclk side");
    $display("note: ports open %0d ns after an idle arst_n ends", ($time - start) / 1000);
    m_reset_seen = 1'b0;
    pulse_mrst(270);
    start = $time;
    wait_mclk(5);
    wait_link("mrst_n of 270 cycles");
    if (!m_reset_seen) error("mrst_n of 270 cycles did not reset the mclk logic");
    $display("note: ports open %0d ns after an idle mrst_n of 270 cycles ends", ($time - start) / 1000);
    m_reset_seen = 1'b0;
    pulse_mrst(20);
    start = $time;
    wait_mclk(5);
    wait_link("mrst_n of 20 cycles");
    if (!m_reset_seen) error("mrst_n of 20 cycles with an idle drain did not reset the mclk logic");
    $display("note: ports open %0d ns after an idle mrst_n of 20 cycles ends", ($time - start) / 1000);
    m_reset_seen = 1'b0;
    pulse_mrst(2000);
    start = $time;
    wait_mclk(5);
    wait_link("mrst_n of 2000 cycles");
    if (!m_reset_seen) error("mrst_n of 2000 cycles did not reset the mclk logic");
    $display("note: ports open %0d ns after an idle mrst_n of 2000 cycles ends", ($time - start) / 1000);
    pulse_arst(500);
    start = $time;
    wait_link("arst_n of 500 cycles");
    $display("note: ports open %0d ns after an idle arst_n of 500 cycles ends", ($time - start) / 1000);
    aw_todo.push_back(new_job(1'b1, 1, 3, 3, 'hD400));
    wait_idle("after long resets");
    ar_todo.push_back(new_job(1'b0, 1, 3, 3, 'hD400));
    wait_idle("after long resets");
    @(negedge rclk);
    rrst_n = 1'b0;
    repeat (4) @(negedge rclk);
    if (r_rst_n) error("r_rst_n did not follow rrst_n");
    rrst_n = 1'b1;
    repeat (3) @(posedge rclk);
    #1;
    if (!r_rst_n) error("r_rst_n was not released two rclk edges after rrst_n");
    end_test("reset lengths", start_errors);
  endtask

  // arst_n falling between aclk edges while another process waits on the pin
  // The readies must be low from the fall on, as a master sees them at the
  // next aclk edge.
  task automatic test_arst_assert();
    int start_errors;
    begin_test(start_errors);
    for (int trial = 0; trial < 8; trial++) begin
      wait_link("arst_n assertion");
      @(posedge aclk);
      #(1000 + trial * 1400);
      if (!axi_awready || !axi_arready) error("AWREADY and ARREADY not high before arst_n fell");
      fork
        begin
          arst_n = 1'b0;
          master_reset = 1'b1;
          master_clear();
        end
        begin
          wait (!arst_n);
          wait (arst_n);
        end
        begin
          #100;
          if (a_rst_n !== 1'b0) error($sformatf("a_rst_n %b 100 ps after arst_n fell", a_rst_n));
          if (axi_awready || axi_wready || axi_arready) begin
            error($sformatf("ready high 100 ps after arst_n fell (aw %b w %b ar %b)", axi_awready, axi_wready, axi_arready));
          end
          repeat (8) @(negedge aclk);
          arst_n = 1'b1;
          master_reset = 1'b0;
        end
      join
      wait_link("after arst_n assertion");
    end
    end_test("readies low from the moment arst_n falls", start_errors);
  endtask

  task automatic test_scan_bypass();
    int start_errors;
    begin_test(start_errors);
    wait_link("scan");
    @(negedge mclk);
    test_mode = 1'b1;
    #1;
    mrst_n = 1'b0;
    arst_n = 1'b0;
    rrst_n = 1'b0;
    #1;
    if (m_rst_n || a_rst_n || r_rst_n || m_fifo_rst_n || a_fifo_rst_n) error("test mode does not take the resets from the pins");
    mrst_n = 1'b1;
    arst_n = 1'b1;
    rrst_n = 1'b1;
    #1;
    if (!m_rst_n || !a_rst_n || !r_rst_n || !m_fifo_rst_n || !a_fifo_rst_n) error("test mode does not release the resets from the pins");
    test_mode = 1'b0;
    master_reset = 1'b1;
    master_clear();
    power_up(270);
    resync_memory();
    aw_todo.push_back(new_job(1'b1, 1, 3, 3, 'hD300));
    wait_idle("after scan");
    ar_todo.push_back(new_job(1'b0, 1, 3, 3, 'hD300));
    wait_idle("after scan");
    end_test("test mode takes the resets from the pins", start_errors);
  endtask

  // ------------------------------------------------------------------

  string tests;
  int    seed;

  function automatic bit selected(string name);
    string item;
    int start;
    if (tests == "all") return 1'b1;
    start = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        item = tests.substr(start, i - 1);
        if (item == name) return 1'b1;
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    int start_errors;
    if (!$value$plusargs("tests=%s", tests)) tests = "all";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int i = 0; i < 65536; i++) begin
      sdram[i] = 8'($urandom());
      ref_memory[i] = sdram[i];
    end
    if (OLD_RESET) $display("note: FIFO halves reset by their own domain, resets forwarded");
    // the pins fall after time zero so that the asynchronous resets see an edge
    #1;

    begin_test(start_errors);
    drain_hang = $test$plusargs("hang_at_power_up");
    power_up(270);
    drain_hang = 1'b0;
    end_test("power-up with mrst_n 270 and arst_n at the same time", start_errors);

    if (selected("directed")) test_directed();
    if (selected("random")) run_random("random bursts", 300, 300, 0, 15);
    if (selected("mixed")) test_mixed();
    if (selected("dma")) test_dma();
    if (selected("race_mclk")) test_race_mclk();
    if (selected("race_aclk")) test_race_aclk();
    if (selected("mrst_write")) test_mrst_mid(1'b0);
    if (selected("mrst_read")) test_mrst_mid(1'b1);
    if (selected("arst")) test_arst_mid();
    if (selected("arst_assert")) test_arst_assert();
    if (selected("both")) test_both();
    if (selected("random_resets")) test_random_resets();
    if (selected("counter")) test_counter();
    if (selected("lengths")) test_lengths();
    if (selected("scan")) test_scan_bypass();
    if (selected("random")) run_random("random bursts after the resets", 100, 100, 0, 15);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "unit bench failed");
    $finish;
  end

  // watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 60000;
    #(64'(limit_us) * 1000000);
    $display("ERROR watchdog: simulation ran past %0d us", limit_us);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
