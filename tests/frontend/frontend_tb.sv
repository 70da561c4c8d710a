`timescale 1ns/1ps

module frontend_tb;

  localparam int CHECK_ROW = 7281;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0d: %s", cycle, text);
    end
  endtask

  // design under test
  logic         flush = 1'b0;
  logic         drain_req = 1'b0;
  logic         drain_done;
  logic         aw_valid = 1'b0;
  logic [45:0]  aw_data = '0;
  logic         aw_ready;
  logic         ar_valid = 1'b0;
  logic [45:0]  ar_data = '0;
  logic         ar_ready;
  logic         w_valid = 1'b0;
  logic [72:0]  w_data = '0;
  logic         w_ready;
  logic         b_valid;
  logic [5:0]   b_data;
  logic         b_ready = 1'b0;
  logic         r_valid;
  logic [70:0]  r_data;
  logic         r_ready = 1'b0;
  logic         op_valid;
  logic         op_ready = 1'b0;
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
  logic         rd_valid = 1'b0;
  logic [63:0]  rd_data = '0;
  logic         rd_last = 1'b0;
  logic         wr_done = 1'b0;
  logic         clear_pending = 1'b0;
  logic         clear_done = 1'b0;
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
  logic         log_valid;
  logic [1:0]   log_status;
  logic [18:0]  log_syndrome;
  logic [31:0]  log_addr;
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

  request_queue dut (.*);

  // buffers, the real wrappers around the macro models
  sram_512x32 u_wdb0 (.clk(clk), .wr_en(wdb_wr_en), .wr_addr(wdb_wr_addr), .wr_data(wdb_wr_data[31:0]),
                      .wr_mask(wdb_wr_mask[3:0]), .rd_en(wdb_rd_en), .rd_addr(wdb_rd_addr), .rd_data(wdb_rd_data[31:0]));
  sram_512x32 u_wdb1 (.clk(clk), .wr_en(wdb_wr_en), .wr_addr(wdb_wr_addr), .wr_data(wdb_wr_data[63:32]),
                      .wr_mask(wdb_wr_mask[7:4]), .rd_en(wdb_rd_en), .rd_addr(wdb_rd_addr), .rd_data(wdb_rd_data[63:32]));
  sram_1024x8 u_mask (.clk(clk), .wr_en(mask_wr_en), .wr_addr(mask_wr_addr), .wr_data(mask_wr_data),
                      .rd_en(mask_rd_en), .rd_addr(mask_rd_addr), .rd_data(mask_rd_data));
  sram_512x32 u_rrb0 (.clk(clk), .wr_en(rrb_wr_en), .wr_addr(rrb_wr_addr), .wr_data(rrb_wr_data[31:0]),
                      .wr_mask(4'hf), .rd_en(rrb_rd_en), .rd_addr(rrb_rd_addr), .rd_data(rrb_rd_data[31:0]));
  sram_512x32 u_rrb1 (.clk(clk), .wr_en(rrb_wr_en), .wr_addr(rrb_wr_addr), .wr_data(rrb_wr_data[63:32]),
                      .wr_mask(4'hf), .rd_en(rrb_rd_en), .rd_addr(rrb_rd_addr), .rd_data(rrb_rd_data[63:32]));
  sram_256x32 u_clb0 (.clk(clk), .wr_en(clb0_wr_en), .wr_addr(clb_wr_addr), .wr_data(clb_wr_data[31:0]),
                      .wr_mask(4'hf), .rd_en(clb_rd_en), .rd_addr(clb_rd_addr), .rd_data(clb_rd_data[31:0]));
  sram_256x32 u_clb1 (.clk(clk), .wr_en(clb1_wr_en), .wr_addr(clb_wr_addr), .wr_data(clb_wr_data[63:32]),
                      .wr_mask(4'hf), .rd_en(clb_rd_en), .rd_addr(clb_rd_addr), .rd_data(clb_rd_data[63:32]));

  // codec
  encoder u_encoder (.clk(clk), .rst_n(rst_n), .enc_in_valid(enc_in_valid), .enc_in_data(enc_in_data),
                     .enc_out_valid(enc_out_valid), .enc_out_check(enc_out_check));
  decoder u_decoder (.clk(clk), .rst_n(rst_n), .dec_in_valid(dec_in_valid), .dec_in_data(dec_in_data),
                     .dec_in_last(dec_in_last), .dec_in_check(dec_in_check), .dec_in_tag(dec_in_tag),
                     .dec_out_valid(dec_out_valid), .dec_out_data(dec_out_data), .dec_out_status(dec_out_status),
                     .dec_out_syndrome(dec_out_syndrome), .dec_out_tag(dec_out_tag));

  // the code's check bits, computed the long way: remainder of d(x) x^18 by g(x) = m1(x) m3(x)
  function automatic logic [18:0] code_check(input logic [255:0] data);
    logic [18:0] g = '0;
    logic [17:0] r = '0;
    logic [9:0] m1 = 10'h211;
    logic [9:0] m3 = 10'h259;
    for (int i = 0; i < 10; i++) begin
      if (m1[i]) g = g ^ (19'(m3) << i);
    end
    for (int j = 255; j >= 0; j--) begin
      logic feedback = data[j] ^ r[17];
      r = {r[16:0], 1'b0};
      if (feedback) r = r ^ g[17:0];
    end
    return {^data ^ ^r, r};
  endfunction

  // ---------------------------------------------------------------
  // address map, written independently of the design
  function automatic logic [23:0] data_loc(input logic [31:0] addr, input int beat);
    logic [2:0] w = addr[7:5];
    logic [1:0] b = addr[9:8];
    logic [3:0] c = addr[13:10];
    logic [12:0] r = addr[26:14];
    return {b, r, c, w, 2'(beat)};
  endfunction

  function automatic logic [24:0] slot_loc(input logic [31:0] addr);
    logic [2:0] w = addr[7:5];
    logic [1:0] b = addr[9:8];
    logic [3:0] c = addr[13:10];
    int r = int'(addr[31:14]);
    int i = r * 16 + int'(c);
    logic [1:0] bank = b + 2'd2;
    logic [12:0] row = 13'(CHECK_ROW + i / 128);
    logic [8:0] col = {7'(i % 128), w[2:1]};
    return {bank, row, col, w[0]};
  endfunction

  // ---------------------------------------------------------------
  // sdram and sequencer model
  logic [63:0] sdram [logic [23:0]];
  int fills = 0;
  int reads = 0;
  int writes = 0;
  int accepted = 0;
  int latency = 4;
  int stall_percent = 0;
  bit fast = 0;
  int last_accept = 0;
  int accept_gaps [$];
  bit record_gaps = 0;

  typedef struct {
    logic [1:0]   kind;
    logic [1:0]   bank;
    logic [12:0]  row;
    logic [8:0]   col;
    logic [1:0]   slot_bank;
    logic [12:0]  slot_row;
    logic [8:0]   slot_col;
    logic         slot_high;
    logic [255:0] wdata;
    logic [18:0]  check;
  } op_t;

  op_t pending [$];
  typedef struct {
    int          at;
    logic [63:0] data;
    logic        last;
  } beat_t;
  beat_t returning [$];
  int busy_until = 0;
  int write_step = -1;
  op_t current;
  bit drain_seen = 0;
  int wr_done_count = 0;
  logic [23:0] watch_loc = '1;
  int watch_reads = 0;

  function automatic logic [63:0] sdram_get(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] col);
    logic [23:0] key = {bank, row, col};
    return sdram.exists(key) ? sdram[key] : 64'd0;
  endfunction

  always @(negedge clk) begin
    op_t op;
    // command side, one operation at a time in order
    wr_done = 1'b0;
    if (write_step >= 0) begin
      if (write_step < 4) begin
        sdram[{current.bank, current.row, current.col + 9'(write_step)}] = current.wdata[64*write_step +: 64];
        write_step++;
      end else begin
        logic [63:0] word;
        word = sdram_get(current.slot_bank, current.slot_row, current.slot_col);
        if (current.slot_high) word[63:32] = {13'd0, current.check};
        else word[31:0] = {13'd0, current.check};
        sdram[{current.slot_bank, current.slot_row, current.slot_col}] = word;
        wr_done = 1'b1;
        wr_done_count++;
        write_step = -1;
        busy_until = cycle + 1 + (fast ? 0 : $urandom_range(0, 2));
      end
    end else if (pending.size() != 0 && cycle >= busy_until) begin
      current = pending.pop_front();
      if (current.kind == 2'd2) begin
        sdram[{current.bank, current.row, current.col}] = current.wdata[63:0];
        write_step = 1;
      end else begin
        int start;
        start = cycle + latency;
        if (returning.size() != 0 && returning[$].at >= start) start = returning[$].at + 1;
        for (int k = 0; k < 4; k++) begin
          beat_t beat;
          beat.at = start + k;
          beat.data = sdram_get(current.bank, current.row, current.col + 9'(k));
          beat.last = k == 3;
          returning.push_back(beat);
        end
        busy_until = cycle + 4 + (fast ? 0 : $urandom_range(0, 3));
      end
    end
    // read data
    rd_valid = 1'b0;
    rd_last = 1'b0;
    if (returning.size() != 0 && returning[0].at <= cycle) begin
      rd_valid = 1'b1;
      rd_data = returning[0].data;
      rd_last = returning[0].last;
      void'(returning.pop_front());
    end
    op_ready = init_ready && (sink || pending.size() == 0) && ($urandom_range(0, 99) >= stall_percent);
    // accept, the handshake completes at the next rising edge
    if (op_valid && op_ready) begin
      op.kind = op_kind;
      op.bank = op_bank;
      op.row = op_row;
      op.col = op_col;
      op.slot_bank = op_slot_bank;
      op.slot_row = op_slot_row;
      op.slot_col = op_slot_col;
      op.slot_high = op_slot_high;
      op.wdata = op_wdata;
      op.check = op_check;
      pending.push_back(op);
      accepted++;
      if (record_gaps) begin
        accept_gaps.push_back(cycle - last_accept);
      end
      last_accept = cycle;
      if (trace) $display("%0d op kind %0d bank %0d row %0d col %h", cycle, op_kind, op_bank, op_row, op_col);
      if (op_kind == 2'd1) fills++;
      if (op_kind == 2'd0) reads++;
      if (op_kind == 2'd0 && {op_bank, op_row, op_col} == watch_loc) watch_reads++;
      if (op_kind == 2'd2) begin
        logic [24:0] expect_slot;
        writes++;
        if (drain_done && drain_req) fail("write accepted after drain done");
        if (op_check != code_check(op_wdata)) fail("write check bits do not match data");
        // slot location must follow the data location
        expect_slot = slot_loc({5'd0, op_row, op_col[8:5], op_bank, op_col[4:2], 5'd0});
        if (expect_slot != {op_slot_bank, op_slot_row, op_slot_col, op_slot_high}) fail("slot location");
      end
      if (op_kind == 2'd1 && op_row < 13'(CHECK_ROW)) fail("fill outside check rows");
    end
  end

  bit init_ready = 0;
  bit sink = 0;
  bit trace = 0;

  // memory clear
  task automatic memory_clear();
    @(negedge clk);
    clear_pending = 1'b1;
    while (!(frontend_idle && pending.size() == 0 && write_step < 0 && returning.size() == 0)) @(negedge clk);
    repeat (3) @(negedge clk);
    sdram.delete();
    ref_mem.delete();
    ref_bad.delete();
    touched.delete();
    clear_done = 1'b1;
    @(negedge clk);
    clear_done = 1'b0;
    clear_pending = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // fifo stand-ins
  logic [45:0] aw_queue [$];
  logic [45:0] ar_queue [$];
  logic [72:0] w_queue [$];
  bit aw_take = 0;
  bit ar_take = 0;
  bit w_take = 0;
  int b_ready_percent = 100;
  int r_ready_percent = 100;

  logic [5:0]  b_expect [$];
  int          b_words [$];
  logic [70:0] r_expect [$];
  bit          r_skip [$];
  logic [63:0] r_log [$];
  int words_queued = 0;
  int words_base = 0;
  int r_seen = 0;

  always @(negedge clk) begin
    if (aw_take) void'(aw_queue.pop_front());
    if (ar_take) void'(ar_queue.pop_front());
    if (w_take) void'(w_queue.pop_front());
    aw_valid = aw_queue.size() != 0 && !flush;
    ar_valid = ar_queue.size() != 0 && !flush;
    w_valid = w_queue.size() != 0 && !flush;
    if (aw_valid) aw_data = aw_queue[0];
    if (ar_valid) ar_data = ar_queue[0];
    if (w_valid) w_data = w_queue[0];
    aw_take = aw_valid && aw_ready;
    ar_take = ar_valid && ar_ready;
    w_take = w_valid && w_ready;
    b_ready = $urandom_range(0, 99) < b_ready_percent && !flush;
    r_ready = $urandom_range(0, 99) < r_ready_percent && !flush;
    if (b_valid && b_ready) begin
      if (b_expect.size() == 0) fail($sformatf("unexpected b %h", b_data));
      else begin
        logic [5:0] e;
        e = b_expect.pop_front();
        if (e != b_data) fail($sformatf("b id/resp %h, expected %h", b_data, e));
        if (b_words.size() != 0 && wr_done_count - words_base < b_words.pop_front())
          fail($sformatf("b %h before the last word of its burst was written", b_data));
      end
    end
    if (r_valid && r_ready) begin
      r_seen++;
      r_log.push_back(r_data[70:7]);
      if (r_expect.size() == 0) fail($sformatf("unexpected r %h", r_data));
      else begin
        logic [70:0] e;
        bit skip;
        e = r_expect.pop_front();
        skip = r_skip.pop_front();
        if (e[6:0] != r_data[6:0]) fail($sformatf("r resp/last/id %h, expected %h", r_data[6:0], e[6:0]));
        else if (e[70:7] != r_data[70:7] && !skip)
          fail($sformatf("r data %h, expected %h", r_data[70:7], e[70:7]));
      end
    end
  end

  // ---------------------------------------------------------------
  // reference memory
  logic [7:0] ref_mem [logic [31:0]];
  bit         ref_bad [logic [31:0]];
  logic [31:0] touched [$];

  function automatic logic [7:0] ref_get(input logic [31:0] addr);
    return ref_mem.exists(addr) ? ref_mem[addr] : 8'd0;
  endfunction

  function automatic logic [31:0] beat_addr(input logic [31:0] addr, input int beats, input int burst, input int k);
    logic [31:0] base;
    int container;
    if (burst == 0) return addr;
    if (burst == 1) return addr + 32'(8 * k);
    container = beats * 8;
    base = addr & ~32'(container - 1);
    return base + 32'((int'(addr - base) + 8 * k) % container);
  endfunction

  function automatic bit out_of_range(input logic [31:0] addr);
    return addr[31:14] >= 18'(CHECK_ROW);
  endfunction

  // write burst: data and strobes per packed beat
  task automatic axi_write(input logic [3:0] id, input logic [31:0] addr, input int beats, input int burst,
                           input logic [63:0] data [$], input logic [7:0] strb [$], input logic [1:0] resp = 2'd0);
    logic [1:0] expect_resp = resp;
    bit words [logic [26:0]];
    aw_queue.push_back({id, (burst == 0) ? addr : {addr[31:3], 3'd0}, 8'(beats - 1), 2'(burst)});
    if (burst == 0) expect_resp = 2'd2;
    else if (out_of_range(addr)) expect_resp = 2'd3;
    for (int k = 0; k < beats; k++) begin
      w_queue.push_back({data[k], strb[k], k == beats - 1});
      if (burst != 0 && !out_of_range(addr) && resp == 2'd0) begin
        logic [31:0] a = beat_addr({addr[31:3], 3'd0}, beats, burst, k);
        for (int i = 0; i < 8; i++) begin
          if (strb[k][i]) ref_mem[a + 32'(i)] = data[k][8*i +: 8];
        end
        touched.push_back({a[31:5], 5'd0});
        words[a[31:5]] = 1;
      end
    end
    words_queued += words.num();
    b_expect.push_back({id, expect_resp});
    b_words.push_back(words_queued);
  endtask

  task automatic axi_read(input logic [3:0] id, input logic [31:0] addr, input int beats, input int burst,
                          input logic [1:0] resp = 2'd0, input bit loose = 0);
    ar_queue.push_back({id, (burst == 0) ? addr : {addr[31:3], 3'd0}, 8'(beats - 1), 2'(burst)});
    for (int k = 0; k < beats; k++) begin
      logic [63:0] d = '0;
      logic [1:0] rr = resp;
      if (burst == 0) begin
        rr = 2'd2;
      end else if (out_of_range(addr)) begin
        rr = 2'd3;
      end else begin
        logic [31:0] a = beat_addr({addr[31:3], 3'd0}, beats, burst, k);
        for (int i = 0; i < 8; i++) d[8*i +: 8] = ref_get(a + 32'(i));
        if (ref_bad.exists({a[31:5], 5'd0})) rr = 2'd2;
      end
      r_expect.push_back({d, rr, k == beats - 1, id});
      r_skip.push_back(loose || (rr == 2'd2 && burst != 0));
    end
  endtask

  task automatic wait_idle(input int limit = 20000);
    int t = 0;
    while ((b_expect.size() != 0 || r_expect.size() != 0 || aw_queue.size() != 0 || ar_queue.size() != 0
            || w_queue.size() != 0) && t < limit) begin
      @(negedge clk);
      t++;
    end
    if (t >= limit) fail($sformatf("time-out, %0d b and %0d r outstanding", b_expect.size(), r_expect.size()));
    repeat (4) @(negedge clk);
  endtask

  function automatic void random_data(output logic [63:0] data [$], output logic [7:0] strb [$], input int beats,
                                      input int strb_mode);
    data = {};
    strb = {};
    for (int k = 0; k < beats; k++) begin
      data.push_back({$urandom, $urandom});
      case (strb_mode)
        0: strb.push_back(8'hff);
        1: strb.push_back(8'($urandom));
        default: strb.push_back(($urandom_range(0, 3) == 0) ? 8'($urandom) : 8'hff);
      endcase
    end
  endfunction

  task automatic write_random(input logic [3:0] id, input logic [31:0] addr, input int beats, input int burst,
                              input int strb_mode);
    logic [63:0] data [$];
    logic [7:0] strb [$];
    random_data(data, strb, beats, strb_mode);
    axi_write(id, addr, beats, burst, data, strb);
  endtask

  // every word that was written holds a codeword at its mapped location
  task automatic check_sdram();
    int bad = 0;
    foreach (touched[n]) begin
      logic [31:0] a = touched[n];
      logic [255:0] word;
      logic [24:0] s;
      logic [63:0] slot_word;
      logic [18:0] slot;
      if (ref_bad.exists(a)) continue;
      for (int k = 0; k < 4; k++) begin
        logic [23:0] loc = data_loc(a, k);
        word[64*k +: 64] = sdram_get(loc[23:22], loc[21:9], loc[8:0]);
        for (int i = 0; i < 8; i++) begin
          if (word[64*k + 8*i +: 8] != ref_get(a + 32'(8 * k + i))) bad++;
        end
      end
      s = slot_loc(a);
      slot_word = sdram_get(s[24:23], s[22:10], s[9:1]);
      slot = s[0] ? slot_word[50:32] : slot_word[18:0];
      if (slot != code_check(word)) bad++;
    end
    if (bad != 0) fail($sformatf("sdram differs from the reference in %0d places", bad));
  endtask

  task automatic finish_test(input string name);
    wait_idle();
    check_sdram();
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // requests still queued on the aclk side are lost
  task automatic forget_requests();
    aw_queue.delete();
    ar_queue.delete();
    w_queue.delete();
    b_expect.delete();
    b_words.delete();
    r_expect.delete();
    r_skip.delete();
    words_queued = 0;
  endtask

  // the mclk reset after its drain, the sequencer finishing its operation
  task automatic mclk_reset();
    while (write_step >= 0) @(negedge clk);
    rst_n = 1'b0;
    drain_req = 1'b0;
    forget_requests();
    pending.delete();
    returning.delete();
    write_step = -1;
    words_base = wr_done_count;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // an aclk reset: the mclk side drops what came from aclk
  task automatic aclk_flush();
    flush = 1'b1;
    forget_requests();
    repeat (20) @(negedge clk);
    flush = 1'b0;
    repeat (40) @(negedge clk);
    words_base = wr_done_count;
  endtask

  // flip bits of a stored word behind the design's back
  task automatic corrupt(input logic [31:0] addr, input int bits);
    for (int n = 0; n < bits; n++) begin
      logic [23:0] loc = data_loc(addr, n % 4);
      logic [63:0] v = sdram_get(loc[23:22], loc[21:9], loc[8:0]);
      v[7 + 13 * n] = !v[7 + 13 * n];
      sdram[loc] = v;
    end
  endtask

  // ---------------------------------------------------------------
  // wrap bursts that start inside a word visit that word twice

  function automatic int tail_beats(input logic [31:0] addr, input int beats);
    return int'(addr[4:3] & 2'(beats - 1));
  endfunction

  function automatic logic [255:0] ref_word(input logic [31:0] word);
    logic [255:0] data;
    for (int i = 0; i < 32; i++) data[8*i +: 8] = ref_get(word + 32'(i));
    return data;
  endfunction

  function automatic logic [255:0] sdram_word(input logic [31:0] word);
    logic [255:0] data;
    for (int k = 0; k < 4; k++) begin
      logic [23:0] loc = data_loc(word, k);
      data[64*k +: 64] = sdram_get(loc[23:22], loc[21:9], loc[8:0]);
    end
    return data;
  endfunction

  task automatic fill_words(input logic [31:0] addr, input int beats);
    logic [31:0] base = addr & ~32'(beats * 8 - 1);
    for (logic [31:0] a = {base[31:5], 5'd0}; a < base + 32'(beats * 8); a += 32) write_random(4'd1, a, 4, 1, 0);
    wait_idle();
  endtask

  // the burst stops before it comes back to its first word, then a reset or flush
  task automatic split_write_cut(input logic [31:0] addr, input int beats, input bit by_reset);
    logic [31:0] word = {addr[31:5], 5'd0};
    int tail = tail_beats(addr, beats);
    logic [255:0] old_word;
    logic [255:0] new_words [logic [26:0]];
    logic [63:0] data [$];
    logic [7:0] strb [$];
    fill_words(addr, beats);
    old_word = ref_word(word);
    random_data(data, strb, beats, 0);
    aw_queue.push_back({4'd2, addr, 8'(beats - 1), 2'd2});
    for (int k = 0; k < beats - tail; k++) begin
      logic [31:0] a = beat_addr(addr, beats, 2, k);
      w_queue.push_back({data[k], strb[k], 1'b0});
      if (!new_words.exists(a[31:5])) new_words[a[31:5]] = ref_word({a[31:5], 5'd0});
      new_words[a[31:5]][64 * a[4:3] +: 64] = data[k];
    end
    repeat (80) @(negedge clk);
    if (by_reset) begin
      int start = cycle;
      drain_req = 1'b1;
      while (!drain_done && cycle - start < 500) @(negedge clk);
      if (!drain_done) fail("no drain done with a wrap burst waiting for its last beats");
      repeat (20) @(negedge clk);
      mclk_reset();
    end else begin
      aclk_flush();
    end
    if (sdram_word(word) != old_word)
      fail($sformatf("word %h holds %h after the %s, old %h", word, sdram_word(word), by_reset ? "reset" : "flush",
                     old_word));
    // the burst's other words are whole, old or new
    foreach (new_words[w]) begin
      logic [31:0] other = {w, 5'd0};
      if (w == word[31:5]) continue;
      if (sdram_word(other) == new_words[w]) begin
        for (int i = 0; i < 32; i++) ref_mem[other + 32'(i)] = new_words[w][8*i +: 8];
      end else if (sdram_word(other) != ref_word(other)) begin
        fail($sformatf("word %h neither old nor new after the %s", other, by_reset ? "reset" : "flush"));
      end
    end
    axi_read(4'd3, addr & ~32'(beats * 8 - 1), beats, 1);
    wait_idle();
  endtask

  // a wrap read of a split word, optionally raced by a full write of that word
  task automatic split_read(input logic [31:0] addr, input int beats, input int delay);
    logic [31:0] word = {addr[31:5], 5'd0};
    logic [255:0] old_word;
    logic [255:0] new_word;
    logic [255:0] got = '0;
    logic [255:0] mask = '0;
    fill_words(addr, beats);
    old_word = ref_word(word);
    r_log.delete();
    watch_loc = data_loc(word, 0);
    watch_reads = 0;
    axi_read(4'd3, addr, beats, 2, 2'd0, delay >= 0);
    if (delay >= 0) begin
      repeat (delay) @(negedge clk);
      write_random(4'd4, word, 4, 1, 0);
    end
    new_word = ref_word(word);
    wait_idle();
    watch_loc = '1;
    if (watch_reads != 1) fail($sformatf("word %h read %0d times by one wrap burst", word, watch_reads));
    if (r_log.size() != beats) begin
      fail($sformatf("%0d beats returned for a wrap read of %0d", r_log.size(), beats));
    end else begin
      for (int k = 0; k < beats; k++) begin
        logic [31:0] a = beat_addr(addr, beats, 2, k);
        if (a[31:5] == word[31:5]) begin
          got[64 * a[4:3] +: 64] = r_log[k];
          mask[64 * a[4:3] +: 64] = '1;
        end
      end
      if ((got & mask) != (old_word & mask) && (got & mask) != (new_word & mask))
        fail($sformatf("wrap read of %h returned %h, old %h, new %h", word, got & mask, old_word & mask,
                       new_word & mask));
    end
  endtask

  // ---------------------------------------------------------------
  // monitors
  int log_count = 0;
  int log_corrected = 0;
  int log_uncorrectable = 0;
  logic [31:0] log_last_addr;
  int last_dec_in = -100;
  int beat_times [$];

  always @(negedge clk) begin
    if (log_valid && trace) $display("%0d decoded %h status %0d", cycle, log_addr, log_status);
    if (wr_done && trace) $display("%0d wr_done", cycle);
    if (trace && dut.u_check_buffer.alloc_valid) $display("%0d alloc set %0d way %0d tag %h", cycle, dut.u_check_buffer.alloc_set, dut.u_check_buffer.alloc_way, dut.u_check_buffer.alloc_tag);
    if (trace && dut.u_check_buffer.touch_valid) $display("%0d touch set %0d way %0d", cycle, dut.u_check_buffer.touch_set, dut.u_check_buffer.touch_way);
    if (trace && (clb0_wr_en || clb1_wr_en)) $display("%0d clb write %b%b addr %h data %h", cycle, clb1_wr_en, clb0_wr_en, clb_wr_addr, clb_wr_data);
    if (trace && clb_rd_en) $display("%0d slot read addr %h word %0d", cycle, clb_rd_addr, dut.u_check_buffer.slot_word);
    if (log_valid) begin
      log_count++;
      if (log_status == 2'd1) log_corrected++;
      if (log_status == 2'd2) log_uncorrectable++;
      log_last_addr = log_addr;
    end
    if (rd_valid && record_gaps) beat_times.push_back(cycle);
    if (clear_pending && frontend_idle && op_valid) fail("operation offered during a memory clear");
    if (drain_req && drain_done && dut.rmw_active) fail("drain done with a partial write in progress");
    if (dec_in_valid && dec_in_last) begin
      if (cycle - last_dec_in < 4) fail("decoder words closer than 4 cycles");
      last_dec_in = cycle;
    end
  end

  // ---------------------------------------------------------------
  task automatic run_tests();
    int start;
    int latency_max = 12;
    int stall_max = 40;
    int ready_min = 30;
    void'($value$plusargs("latency_max=%d", latency_max));
    void'($value$plusargs("stall_max=%d", stall_max));
    void'($value$plusargs("ready_min=%d", ready_min));
    if ($test$plusargs("trace")) trace = 1;
    $display("frontend bench");
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    init_ready = 1;

    // full words, then read back
    for (int n = 0; n < 8; n++) write_random(4'(n), 32'h0000_1000 + 32'(32 * n), 4, 1, 0);
    wait_idle();
    for (int n = 0; n < 8; n++) axi_read(4'(n), 32'h0000_1000 + 32'(32 * n), 4, 1);
    axi_read(4'd9, 32'h0000_1000, 32, 1);
    finish_test("full writes and reads");

    // partial writes: narrow strobes, unaligned starts, word crossings
    write_random(4'd1, 32'h0000_2008, 1, 1, 1);
    write_random(4'd2, 32'h0000_2010, 3, 1, 1);
    write_random(4'd3, 32'h0000_2038, 6, 1, 2);
    write_random(4'd4, 32'h0000_2100, 4, 1, 1);
    wait_idle();
    axi_read(4'd5, 32'h0000_2000, 32, 1);
    axi_read(4'd6, 32'h0000_2008, 3, 1);
    finish_test("partial writes");

    // wrap bursts of 2, 4, 8 and 16 beats starting inside a word
    write_random(4'd1, 32'h0000_3018, 4, 2, 0);
    write_random(4'd2, 32'h0000_3128, 8, 2, 2);
    write_random(4'd3, 32'h0000_3278, 16, 2, 0);
    write_random(4'd4, 32'h0000_3308, 2, 2, 0);
    write_random(4'd5, 32'h0000_3400, 1, 2, 0);
    wait_idle();
    axi_read(4'd6, 32'h0000_3010, 4, 2);
    axi_read(4'd7, 32'h0000_3138, 8, 2);
    axi_read(4'd8, 32'h0000_3248, 16, 2);
    axi_read(4'd9, 32'h0000_3308, 2, 2);
    axi_read(4'd10, 32'h0000_3000, 128, 1);
    finish_test("wrap bursts");

    // a split word is read once, and its beats come from that one read
    begin
      logic [31:0] starts [7] = '{32'h0000_9008, 32'h0000_9118, 32'h0000_9210, 32'h0000_9308, 32'h0000_9458,
                                  32'h0000_9568, 32'h0000_96b0};
      int lengths [7] = '{2, 2, 4, 4, 8, 8, 16};
      for (int n = 0; n < 7; n++) split_read(starts[n], lengths[n], -1);
      for (int n = 0; n < 48; n++) begin
        int pick = ($urandom_range(0, 1) == 0) ? 6 : $urandom_range(0, 6);
        latency = $urandom_range(4, 16);
        split_read(starts[pick] + 32'h800, lengths[pick], $urandom_range(0, 24));
      end
      latency = 4;
    end
    finish_test("wrap read of a split word");

    // many split reads queued against a slow r channel
    begin
      r_ready_percent = 10;
      fill_words(32'h0000_a000, 16);
      fill_words(32'h0000_a080, 16);
      for (int n = 0; n < 48; n++) begin
        logic [31:0] a = 32'h0000_a000 + 32'($urandom_range(0, 31) * 8);
        axi_read(4'($urandom), a, 1 << $urandom_range(1, 4), 2);
      end
      wait_idle(40000);
      r_ready_percent = 100;
    end
    finish_test("split reads against a slow r channel");

    // out of range and fixed bursts
    write_random(4'd1, 32'h071c_4000, 4, 1, 0);
    write_random(4'd2, 32'h0000_4004, 3, 0, 1);
    write_random(4'd3, 32'h0000_4000, 4, 1, 0);
    axi_read(4'd4, 32'hf000_0100, 16, 1);
    axi_read(4'd5, 32'h0000_4002, 5, 0);
    wait_idle();
    axi_read(4'd6, 32'h0000_4000, 4, 1);
    finish_test("decerr and fixed");

    // random traffic, writes and reads of disjoint regions in flight together
    for (int round = 0; round < 6; round++) begin
      latency = $urandom_range(4, latency_max);
      stall_percent = $urandom_range(0, stall_max);
      b_ready_percent = $urandom_range(ready_min, 100);
      r_ready_percent = $urandom_range(ready_min, 100);
      for (int n = 0; n < 24; n++) begin
        int burst = $urandom_range(1, 2);
        int beats = (burst == 2) ? (1 << $urandom_range(0, 4)) : $urandom_range(1, 20);
        logic [31:0] a = 32'h0001_0000 + 32'($urandom_range(0, 255) * 8);
        if (burst == 1 && (a[11:3] + 9'(beats)) > 9'd255) a = 32'h0001_0000;
        write_random(4'($urandom), a, beats, burst, $urandom_range(0, 2));
        if ($urandom_range(0, 1) == 0) axi_read(4'($urandom), 32'h0000_1000 + 32'($urandom_range(0, 30) * 8), 4, 1);
      end
      wait_idle();
      for (int n = 0; n < 16; n++) begin
        if ($urandom_range(0, 2) == 0)
          axi_read(4'($urandom), 32'h0001_0000 + 32'($urandom_range(0, 255) * 8), 1 << $urandom_range(0, 4), 2);
        else
          axi_read(4'($urandom), 32'h0001_0000 + 32'($urandom_range(0, 240) * 8), $urandom_range(1, 16), 1);
      end
      wait_idle();
    end
    latency = 4;
    stall_percent = 0;
    b_ready_percent = 100;
    r_ready_percent = 100;
    finish_test("random traffic");

    // case 1: partial then full write of a word whose line is absent
    memory_clear();
    write_random(4'd1, 32'h0002_0040, 1, 1, 1);
    write_random(4'd1, 32'h0002_0040, 4, 1, 0);
    wait_idle();
    axi_read(4'd2, 32'h0002_0040, 4, 1);
    finish_test("partial then full write");

    // case 2: full writes against reads and fills of one line
    for (int n = 0; n < 20; n++) begin
      logic [31:0] line = 32'h0003_0000 + 32'(n * 32'h4000);
      axi_read(4'd1, line, 4, 1, 2'd0, 1'b1);
      write_random(4'd2, line, 4, 1, 0);
      axi_read(4'd3, line + 32'h20, 4, 1);
      write_random(4'd2, line + 32'h40, 4, 1, 0);
      axi_read(4'd3, line + 32'h60, 4, 1);
      wait_idle();
      axi_read(4'd4, line, 32, 1);
    end
    finish_test("slot updates against fills");

    // case 2 again with reads and writes of the same word in flight, with a long read latency
    start = log_corrected + log_uncorrectable;
    for (int n = 0; n < 60; n++) begin
      logic [31:0] a = 32'h0004_0000 + 32'($urandom_range(0, 15) * 32);
      latency = $urandom_range(8, 24);
      axi_read(4'd1, a, 4, 1, 2'd0, 1'b1);
      write_random(4'd2, a, 4, 1, $urandom_range(0, 2));
      if ($urandom_range(0, 1) == 0) wait_idle();
    end
    wait_idle();
    axi_read(4'd4, 32'h0004_0000, 64, 1);
    wait_idle();
    latency = 4;
    if (log_corrected + log_uncorrectable != start) fail("a word decoded with errors");
    finish_test("reads and writes of one word in flight");

    // case 6: lines present before a clear
    for (int n = 0; n < 16; n++) write_random(4'd1, 32'h0005_0000 + 32'(n * 256), 4, 1, 0);
    wait_idle();
    for (int n = 0; n < 16; n++) axi_read(4'd2, 32'h0005_0000 + 32'(n * 256), 4, 1);
    wait_idle();
    memory_clear();
    for (int n = 0; n < 16; n++) axi_read(4'd3, 32'h0005_0000 + 32'(n * 256), 4, 1);
    for (int n = 0; n < 4; n++) write_random(4'd1, 32'h0005_0000 + 32'(n * 256) + 32'h20, 1, 1, 1);
    wait_idle();
    for (int n = 0; n < 16; n++) axi_read(4'd3, 32'h0005_0000 + 32'(n * 256), 8, 1);
    finish_test("memory clear");

    // a clear with traffic in flight: in-flight operations finish, later ones see zeros
    start = log_corrected + log_uncorrectable;
    for (int n = 0; n < 16; n++) write_random(4'd1, 32'h0005_8000 + 32'(n * 96), 3, 1, 2);
    wait_idle();
    for (int n = 0; n < 24; n++) begin
      axi_read(4'd2, 32'h0005_8000 + 32'(n * 64), 8, 1, 2'd0, 1'b1);
    end
    repeat (30) @(negedge clk);
    memory_clear();
    wait_idle();
    if (log_corrected + log_uncorrectable != start) fail("a word decoded with errors across the clear");
    for (int n = 0; n < 24; n++) axi_read(4'd3, 32'h0005_8000 + 32'(n * 64), 8, 1);
    finish_test("memory clear with reads in flight");

    // r1: uncorrectable word, then partial write, read and full write
    begin
      logic [31:0] a = 32'h0006_0020;
      int unc_before;
      write_random(4'd1, a, 4, 1, 0);
      wait_idle();
      corrupt(a, 3);
      ref_bad[a] = 1;
      unc_before = log_uncorrectable;
      begin
        logic [63:0] data [$];
        logic [7:0] strb [$];
        random_data(data, strb, 1, 1);
        strb[0] = 8'h0f;
        axi_write(4'd2, a + 32'h8, 1, 1, data, strb, 2'd2);
      end
      axi_read(4'd3, a, 4, 1, 2'd2);
      wait_idle();
      ref_bad.delete(a);
      write_random(4'd4, a, 4, 1, 0);
      wait_idle();
      axi_read(4'd5, a, 4, 1);
      wait_idle();
      if (log_uncorrectable - unc_before != 2) fail($sformatf("%0d uncorrectable words logged", log_uncorrectable - unc_before));
      if (log_last_addr != a) fail($sformatf("log address %h", log_last_addr));
    end
    finish_test("uncorrectable word, partial write, read, full write");

    // corrected words are logged with their address
    begin
      logic [31:0] a = 32'h0006_0100;
      int corrected_before = log_corrected;
      write_random(4'd1, a, 4, 1, 0);
      wait_idle();
      corrupt(a, 1);
      axi_read(4'd2, a, 4, 1);
      wait_idle();
      write_random(4'd3, a + 32'h10, 1, 1, 1);
      wait_idle();
      axi_read(4'd4, a, 4, 1);
      wait_idle();
      if (log_corrected - corrected_before != 2) fail($sformatf("%0d corrected words logged", log_corrected - corrected_before));
      if (log_last_addr != a) fail($sformatf("log address %h", log_last_addr));
    end
    finish_test("corrected words");

    // r4: two sequential streams 1 MB apart share a set
    begin
      int fills_before;
      int groups = 16;
      memory_clear();
      fills_before = fills;
      for (int g = 0; g < groups * 8; g++) begin
        axi_read(4'd1, 32'h0010_0000 + 32'(g * 32), 4, 1);
        axi_read(4'd2, 32'h0020_0000 + 32'(g * 32), 4, 1);
      end
      wait_idle();
      if (fills - fills_before != 2 * groups) fail($sformatf("%0d fills for %0d groups", fills - fills_before, 2 * groups));
      else $display("two streams: %0d fills for %0d groups", fills - fills_before, 2 * groups);
    end
    finish_test("two interleaved streams");

    // drain: nothing that changes the sdram after drain done
    begin
      for (int n = 0; n < 12; n++) begin
        write_random(4'd1, 32'h0007_0000 + 32'(n * 40), 3, 1, 2);
        axi_read(4'd2, 32'h0007_0000 + 32'(n * 64), 8, 1, 2'd0, 1'b1);
      end
      repeat ($urandom_range(20, 60)) @(negedge clk);
      drain_req = 1'b1;
      start = cycle;
      while (!drain_done && cycle - start < 500) @(negedge clk);
      if (!drain_done) fail("no drain done");
      repeat (100) @(negedge clk);
      // the mclk reset follows the drain here
      mclk_reset();
      // words of the region are rewritten, the rest must still be intact
      for (int n = 0; n < 16; n++) write_random(4'd3, 32'h0007_0000 + 32'(n * 32), 4, 1, 0);
      wait_idle();
      axi_read(4'd4, 32'h0007_0000, 64, 1);
      axi_read(4'd4, 32'h0005_0000, 8, 1);
    end
    finish_test("drain");

    // flush: everything from the aclk side is dropped
    begin
      for (int n = 0; n < 12; n++) begin
        write_random(4'd1, 32'h0008_0000 + 32'(n * 40), 3, 1, 2);
        axi_read(4'd2, 32'h0008_0000 + 32'(n * 64), 8, 1, 2'd0, 1'b1);
      end
      // a write whose beats never all arrive
      aw_queue.push_back({4'd7, 32'h0008_1000, 8'd7, 2'd1});
      w_queue.push_back({64'h1, 8'hff, 1'b0});
      repeat ($urandom_range(30, 80)) @(negedge clk);
      aclk_flush();
      for (int n = 0; n < 16; n++) write_random(4'd3, 32'h0008_0000 + 32'(n * 32), 4, 1, 0);
      write_random(4'd3, 32'h0008_1000, 8, 1, 0);
      wait_idle();
      axi_read(4'd4, 32'h0008_0000, 64, 1);
      axi_read(4'd4, 32'h0008_1000, 8, 1);
      axi_read(4'd4, 32'h0005_0000, 8, 1);
    end
    finish_test("flush");

    // a split word is written whole or not at all
    begin
      logic [31:0] starts [7] = '{32'h0009_0008, 32'h0009_0118, 32'h0009_0210, 32'h0009_0308, 32'h0009_0458,
                                  32'h0009_0568, 32'h0009_06b0};
      int lengths [7] = '{2, 2, 4, 4, 8, 8, 16};
      for (int n = 0; n < 7; n++) begin
        split_write_cut(starts[n], lengths[n], 1'b0);
        split_write_cut(starts[n] + 32'h1000, lengths[n], 1'b1);
      end
    end
    finish_test("reset or flush inside a split wrap write");

    // offered rate for a sequential stream
    begin
      int total;
      real per_op;
      real per_group;
      fast = 1;
      latency = 6;
      memory_clear();
      beat_times.delete();
      for (int n = 0; n < 64; n++) axi_read(4'd1, 32'h0030_0000 + 32'(n * 128), 16, 1);
      record_gaps = 1;
      accept_gaps.delete();
      wait_idle();
      record_gaps = 0;
      total = 0;
      for (int n = 8; n < accept_gaps.size(); n++) total += accept_gaps[n];
      per_op = real'(total) / real'(accept_gaps.size() - 8);
      per_group = real'(beat_times[beat_times.size() - 1] - beat_times[0] + 1) / 32.0;
      $display("sequential stream: %0d operations accepted, %0.2f cycles apart; %0.2f cycles per 8 words at the read data",
               accept_gaps.size(), per_op, per_group);
      if (per_group > 36.5) fail("stream slower than 36 cycles per 8 words");
      // the same stream against a sequencer that takes every offer
      sink = 1;
      memory_clear();
      for (int n = 0; n < 16; n++) axi_read(4'd1, 32'h0040_0000 + 32'(n * 128), 16, 1);
      accept_gaps.delete();
      record_gaps = 1;
      wait_idle();
      record_gaps = 0;
      total = 0;
      for (int n = 1; n < 17; n++) total += accept_gaps[n];
      $display("offered without back-pressure: %0.2f cycles per operation over 16 operations", real'(total) / 16.0);
      if (real'(total) / 16.0 > 4.0) fail("operations offered slower than one every 4 cycles");
      // full-word write stream, for the record
      start = writes;
      begin
        int begin_cycle = cycle;
        for (int n = 0; n < 16; n++) write_random(4'd1, 32'h0041_0000 + 32'(n * 128), 16, 1, 0);
        wait_idle();
        $display("full-word write stream: %0d words in %0d cycles", writes - start, cycle - begin_cycle - 4);
      end
      sink = 0;
      fast = 0;
      latency = 4;
    end
    finish_test("sequential stream rate");

  endtask

  initial begin
    run_tests();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
