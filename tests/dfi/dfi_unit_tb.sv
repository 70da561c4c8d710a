module dfi_unit_tb;
  import dfi_unit_pkg::*;

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_FILL  = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam int CHECK_ROW = 7281;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  always #5 clk = ~clk;
  initial #1 rst_n = 1'b0;

  // configuration from the register bank
  logic [3:0]  cfg_t_rcd = 4'd2;
  logic [3:0]  cfg_t_rp = 4'd2;
  logic [3:0]  cfg_t_wr = 4'd2;
  logic [3:0]  cfg_t_mrd = 4'd2;
  logic [4:0]  cfg_t_ras = 5'd4;
  logic [4:0]  cfg_t_rc = 5'd6;
  logic [4:0]  cfg_t_rfc = 5'd6;
  logic [1:0]  cfg_cas_latency = 2'd2;
  logic [15:0] cfg_t_refi = 16'd640;
  logic [12:0] cfg_clear_first_row = 13'd0;
  logic [12:0] cfg_clear_last_row = 13'd8191;
  logic        init_start = 1'b0;
  logic        clear_start = 1'b0;
  logic        m_drain_req = 1'b0;
  logic        frontend_idle = 1'b1;

  // operation interface
  logic         op_valid = 1'b0;
  logic         op_ready;
  logic [1:0]   op_kind = '0;
  logic [1:0]   op_bank = '0;
  logic [12:0]  op_row = '0;
  logic [8:0]   op_col = '0;
  logic [1:0]   op_slot_bank = '0;
  logic [12:0]  op_slot_row = '0;
  logic [8:0]   op_slot_col = '0;
  logic         op_slot_high = '0;
  logic [255:0] op_wdata = '0;
  logic [18:0]  op_check = '0;
  logic [7:0]   op_tag = '0;
  logic         rd_valid;
  logic [63:0]  rd_data;
  logic         rd_last;
  logic [7:0]   rd_tag;
  logic         wr_done;
  logic [7:0]   wr_tag;
  logic         seq_idle;
  logic         init_done;
  logic         clear_pending;
  logic         clear_done;

  // sequencer to port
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

  // pins
  logic        dfi_cke;
  logic        dfi_cs_n;
  logic        dfi_ras_n;
  logic        dfi_cas_n;
  logic        dfi_we_n;
  logic [1:0]  dfi_bank;
  logic [12:0] dfi_address;
  logic        dfi_wrdata_en;
  logic [63:0] dfi_wrdata;
  logic [7:0]  dfi_wrdata_mask;
  logic        dfi_rddata_en;
  logic [63:0] dfi_rddata;
  logic        dfi_rddata_valid;

  dfi_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_t_rcd             (cfg_t_rcd),
    .cfg_t_rp              (cfg_t_rp),
    .cfg_t_wr              (cfg_t_wr),
    .cfg_t_mrd             (cfg_t_mrd),
    .cfg_t_ras             (cfg_t_ras),
    .cfg_t_rc              (cfg_t_rc),
    .cfg_t_rfc             (cfg_t_rfc),
    .cfg_cas_latency       (cfg_cas_latency),
    .cfg_t_refi            (cfg_t_refi),
    .cfg_clear_first_row   (cfg_clear_first_row),
    .cfg_clear_last_row    (cfg_clear_last_row),
    .init_start            (init_start),
    .clear_start           (clear_start),
    .m_drain_req           (m_drain_req),
    .m_drain_hold          (1'b0),
    .op_valid              (op_valid),
    .op_ready              (op_ready),
    .op_kind               (op_kind),
    .op_bank               (op_bank),
    .op_row                (op_row),
    .op_col                (op_col),
    .op_slot_bank          (op_slot_bank),
    .op_slot_row           (op_slot_row),
    .op_slot_col           (op_slot_col),
    .op_slot_high          (op_slot_high),
    .op_wdata              (op_wdata),
    .op_check              (op_check),
    .op_tag                (op_tag),
    .op_merge              (1'b0),
    .rd_valid              (rd_valid),
    .rd_data               (rd_data),
    .rd_last               (rd_last),
    .rd_tag                (rd_tag),
    .wr_done               (wr_done),
    .wr_tag                (wr_tag),
    .seq_idle              (seq_idle),
    .init_done             (init_done),
    .clear_pending         (clear_pending),
    .frontend_idle         (frontend_idle),
    .clear_done            (clear_done),
    .cmd_cke               (cmd_cke),
    .cmd_cs_n              (cmd_cs_n),
    .cmd_ras_n             (cmd_ras_n),
    .cmd_cas_n             (cmd_cas_n),
    .cmd_we_n              (cmd_we_n),
    .cmd_bank              (cmd_bank),
    .cmd_address           (cmd_address),
    .cmd_wrdata_en         (cmd_wrdata_en),
    .cmd_wrdata            (cmd_wrdata),
    .cmd_wrdata_mask       (cmd_wrdata_mask),
    .cmd_rddata_en         (cmd_rddata_en),
    .captured_rddata       (captured_rddata),
    .captured_rddata_valid (captured_rddata_valid)
  );

  dfi_port u_port (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cmd_cke               (cmd_cke),
    .cmd_cs_n              (cmd_cs_n),
    .cmd_ras_n             (cmd_ras_n),
    .cmd_cas_n             (cmd_cas_n),
    .cmd_we_n              (cmd_we_n),
    .cmd_bank              (cmd_bank),
    .cmd_address           (cmd_address),
    .cmd_wrdata_en         (cmd_wrdata_en),
    .cmd_wrdata            (cmd_wrdata),
    .cmd_wrdata_mask       (cmd_wrdata_mask),
    .cmd_rddata_en         (cmd_rddata_en),
    .captured_rddata       (captured_rddata),
    .captured_rddata_valid (captured_rddata_valid),
    .dfi_cke               (dfi_cke),
    .dfi_cs_n              (dfi_cs_n),
    .dfi_ras_n             (dfi_ras_n),
    .dfi_cas_n             (dfi_cas_n),
    .dfi_we_n              (dfi_we_n),
    .dfi_bank              (dfi_bank),
    .dfi_address           (dfi_address),
    .dfi_wrdata_en         (dfi_wrdata_en),
    .dfi_wrdata            (dfi_wrdata),
    .dfi_wrdata_mask       (dfi_wrdata_mask),
    .dfi_rddata_en         (dfi_rddata_en),
    .dfi_rddata            (dfi_rddata),
    .dfi_rddata_valid      (dfi_rddata_valid)
  );

  dfi_unit_sdram u_sdram (
    .clk              (clk),
    .dfi_cke          (dfi_cke),
    .dfi_cs_n         (dfi_cs_n),
    .dfi_ras_n        (dfi_ras_n),
    .dfi_cas_n        (dfi_cas_n),
    .dfi_we_n         (dfi_we_n),
    .dfi_bank         (dfi_bank),
    .dfi_address      (dfi_address),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_mask  (dfi_wrdata_mask),
    .dfi_rddata_en    (dfi_rddata_en),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid)
  );

  // bench state
  int          errors = 0;
  longint      cycle = 0;
  longint      cycle_limit = 400000;
  int unsigned random_state = 1;
  logic [63:0] reference [logic [23:0]];
  operation_t  pending [$];
  operation_t  current;
  bit          presented = 0;
  bit          feeding = 1;
  int          feed_percent = 100;
  beat_t       expected_beats [$];
  logic [7:0]  expected_writes [$];
  logic [7:0]  next_tag = 8'd0;
  longint      beat_cycles [$];
  int          accepted = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR bench cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic logic [23:0] key_of(logic [1:0] bank, logic [12:0] row, logic [8:0] col);
    return {bank, row, col};
  endfunction

  function automatic logic [63:0] reference_peek(logic [23:0] key);
    if (reference.exists(key)) begin
      return reference[key];
    end
    return initial_column(key);
  endfunction

  // reference memory, updated in acceptance order
  task automatic accept(operation_t op);
    logic [23:0] key;
    logic [63:0] value;
    beat_t       beat;
    accepted++;
    if (op.kind == KIND_WRITE) begin
      for (int k = 0; k < 4; k++) begin
        key = key_of(op.bank, op.row, {op.col[8:2], 2'(k)});
        reference[key] = op.wdata[64 * k +: 64];
      end
      key = key_of(op.slot_bank, op.slot_row, op.slot_col);
      value = reference_peek(key);
      if (op.slot_high) begin
        value[63:32] = {13'd0, op.check};
      end else begin
        value[31:0] = {13'd0, op.check};
      end
      reference[key] = value;
      expected_writes.push_back(op.tag);
    end else begin
      for (int k = 0; k < 4; k++) begin
        key = key_of(op.bank, op.row, {op.col[8:2], 2'(op.col[1:0] + 2'(k))});
        beat.data = reference_peek(key);
        beat.tag = op.tag;
        beat.last = (k == 3);
        expected_beats.push_back(beat);
      end
    end
  endtask

  // request_queue stand-in
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      presented = 0;
      op_valid <= 1'b0;
    end else begin
      if (op_valid && op_ready) begin
        if (m_drain_req && current.kind != 2'd2) begin
          fail("read or fill accepted during the drain");
        end
        accept(current);
        presented = 0;
        op_valid <= 1'b0;
      end
      if (!presented && feeding && !clear_pending && !m_drain_req && pending.size() != 0
          && random_below(100) < feed_percent) begin
        current = pending.pop_front();
        presented = 1;
        op_valid     <= 1'b1;
        op_kind      <= current.kind;
        op_bank      <= current.bank;
        op_row       <= current.row;
        op_col       <= current.col;
        op_slot_bank <= current.slot_bank;
        op_slot_row  <= current.slot_row;
        op_slot_col  <= current.slot_col;
        op_slot_high <= current.slot_high;
        op_wdata     <= current.wdata;
        op_check     <= current.check;
        op_tag       <= current.tag;
      end
    end
    frontend_idle <= !presented && expected_beats.size() == 0 && expected_writes.size() == 0;
    if (cycle > cycle_limit) begin
      fail("watchdog: cycle limit reached");
      finish_test();
    end
  end

  // results
  always @(posedge clk) begin
    beat_t beat;
    logic [7:0] tag;
    if (!rst_n) begin
      if (dfi_cke || !(!dfi_cs_n && dfi_ras_n && dfi_cas_n && dfi_we_n) || dfi_wrdata_en || dfi_rddata_en) begin
        fail("DFI not at NOP with dfi_cke low during reset");
      end
    end else begin
      if (op_ready && !init_done) begin
        fail("op_ready before init_done");
      end
      if (rd_valid) begin
        beat_cycles.push_back(cycle);
        if (expected_beats.size() == 0) begin
          fail("read beat that no operation asked for");
        end else begin
          beat = expected_beats.pop_front();
          if (rd_data !== beat.data || rd_tag !== beat.tag || rd_last !== beat.last) begin
            fail($sformatf("read beat %h tag %0d last %0d, expected %h tag %0d last %0d",
                           rd_data, rd_tag, rd_last, beat.data, beat.tag, beat.last));
          end
        end
      end else if (rd_last) begin
        fail("rd_last without rd_valid");
      end
      if (wr_done) begin
        if (expected_writes.size() == 0) begin
          fail("wr_done that no write asked for");
        end else begin
          tag = expected_writes.pop_front();
          if (wr_tag !== tag) begin
            fail($sformatf("wr_done tag %0d, expected %0d", wr_tag, tag));
          end
        end
        if (!(dfi_ras_n && !dfi_cas_n && !dfi_we_n && (dfi_wrdata_mask == 8'h0f || dfi_wrdata_mask == 8'hf0))) begin
          fail("wr_done away from the slot WRITE at the pins");
        end
      end
    end
  end

  // coverage of the sequencer's own cases
  int cover_tag_full = 0;
  int cover_refresh_waits = 0;
  int cover_target_precharge = 0;
  int cover_lookahead_activate = 0;
  int cover_same_bank_slot = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_sequencer.tag_count[3]) begin
        cover_tag_full++;
      end
      if (u_sequencer.freeze && u_sequencer.head_started) begin
        cover_refresh_waits++;
      end
      if (u_sequencer.pre_issue && u_sequencer.bank_busy[u_sequencer.request_bank]) begin
        cover_target_precharge++;
      end
      if (u_sequencer.act_issue && u_sequencer.entry_valid[u_sequencer.head]
          && u_sequencer.request_bank != u_sequencer.column_bank) begin
        cover_lookahead_activate++;
      end
      if (u_sequencer.slot_issue
          && u_sequencer.entry_slot_bank[u_sequencer.head] == u_sequencer.entry_bank[u_sequencer.head]
          && u_sequencer.entry_slot_row[u_sequencer.head] != u_sequencer.entry_row[u_sequencer.head]) begin
        cover_same_bank_slot++;
      end
    end
  end

  // operations
  function automatic operation_t make_op(logic [1:0] kind, logic [1:0] bank, logic [12:0] row, logic [8:0] col);
    operation_t op;
    op.kind = kind;
    op.bank = bank;
    op.row = row;
    op.col = col;
    op.slot_bank = bank + 2'd2;
    op.slot_row = 13'(CHECK_ROW);
    op.slot_col = '0;
    op.slot_high = 1'b0;
    op.wdata = {random_next(), random_next(), random_next(), random_next(),
                random_next(), random_next(), random_next(), random_next()};
    op.check = 19'(random_next());
    op.tag = next_tag;
    next_tag = next_tag + 8'd1;
    return op;
  endfunction

  function automatic operation_t random_op();
    operation_t op;
    int choice;
    choice = random_below(100);
    op = make_op(choice < 40 ? KIND_READ : (choice < 55 ? KIND_FILL : KIND_WRITE),
                 2'(random_below(4)), 13'(random_below(4)), 9'(random_below(16) * 4));
    if (op.kind == KIND_FILL) begin
      op.row = 13'(CHECK_ROW + random_below(2));
    end
    if (random_below(8) == 0) begin
      op.slot_bank = 2'(random_below(4));
    end
    op.slot_row = random_below(4) == 0 ? 13'(random_below(4)) : 13'(CHECK_ROW + random_below(2));
    op.slot_col = 9'(random_below(64));
    op.slot_high = random_next() % 2 == 1;
    return op;
  endfunction

  task automatic queue_random(int count);
    for (int i = 0; i < count; i++) begin
      pending.push_back(random_op());
    end
  endtask

  // a read of every column that the reference holds
  task automatic queue_readback();
    bit seen [logic [21:0]];
    foreach (reference[key]) begin
      if (!seen.exists(key[23:2])) begin
        seen[key[23:2]] = 1;
        pending.push_back(make_op(KIND_READ, key[23:22], key[21:9], {key[8:2], 2'b00}));
      end
    end
  endtask

  task automatic step(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_init(int limit);
    int waited = 0;
    while (!init_done) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("initialisation did not finish");
        return;
      end
    end
  endtask

  task automatic wait_quiet(int limit);
    int waited = 0;
    while (pending.size() != 0 || presented || expected_beats.size() != 0
           || expected_writes.size() != 0 || !seq_idle) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d queued, %0d beats and %0d writes owed",
                       limit, pending.size(), expected_beats.size(), expected_writes.size()));
        return;
      end
    end
  endtask

  task automatic set_timing(int rcd, int rp, int ras, int rc, int wr, int rfc, int mrd, int cas, int refi);
    cfg_t_rcd = 4'(rcd);
    cfg_t_rp = 4'(rp);
    cfg_t_ras = 5'(ras);
    cfg_t_rc = 5'(rc);
    cfg_t_wr = 4'(wr);
    cfg_t_rfc = 5'(rfc);
    cfg_t_mrd = 4'(mrd);
    cfg_cas_latency = 2'(cas);
    cfg_t_refi = 16'(refi);
    u_sdram.t_rcd = rcd;
    u_sdram.t_rp = rp;
    u_sdram.t_ras = ras;
    u_sdram.t_rc = rc;
    u_sdram.t_wr = wr;
    u_sdram.t_rfc = rfc;
    u_sdram.t_mrd = mrd;
    u_sdram.expect_cas = cas;
    u_sdram.t_refi = refi;
    // two operations in progress, each with two rows, then the precharge
    u_sdram.refresh_slack = 2 * (2 * (ras + rp) + rcd + wr) + 16;
  endtask

  task automatic start();
    rst_n = 1'b0;
    step(8);
    @(negedge clk);
    rst_n = 1'b1;
    wait_init(200);
  endtask

  // sequential stream: per group a check line fill, then eight words
  task automatic queue_stream(int groups, int row);
    int bank;
    int group_in_row;
    int index;
    for (int g = 0; g < groups; g++) begin
      bank = g % 4;
      group_in_row = g / 4;
      index = row * 16 + group_in_row;
      pending.push_back(make_op(KIND_FILL, 2'(bank + 2), 13'(CHECK_ROW + index / 128), 9'((index % 128) * 4)));
      for (int w = 0; w < 8; w++) begin
        pending.push_back(make_op(KIND_READ, 2'(bank), 13'(row), 9'(group_in_row * 32 + w * 4)));
      end
    end
  endtask

  task automatic measure_stream(int groups, string label, int goal);
    int first;
    int refreshes;
    real figure;
    beat_cycles.delete();
    refreshes = u_sdram.refreshes;
    queue_stream(groups + 1, 9);
    wait_quiet(groups * 60 + 400);
    if (beat_cycles.size() != (groups + 1) * 36) begin
      fail($sformatf("stream returned %0d beats", beat_cycles.size()));
      return;
    end
    first = 0;
    figure = real'(beat_cycles[groups * 36] - beat_cycles[first]) / real'(groups);
    $display("FIGURE %s: %0d words, %0.2f cycles per 8 words, %0d refreshes in the window",
             label, groups * 8, figure, u_sdram.refreshes - refreshes);
    if (goal > 0 && figure > real'(goal)) begin
      fail($sformatf("%s takes %0.2f cycles per 8 words, goal %0d", label, figure, goal));
    end
    if (goal > 0 && u_sdram.refreshes != refreshes) begin
      fail("refresh inside the measured window");
    end
  endtask

  task automatic run_random(int count, int percent);
    feed_percent = percent;
    queue_random(count);
    wait_quiet(count * 80 + 2000);
    feed_percent = 100;
    queue_readback();
    wait_quiet(reference.size() * 20 + 2000);
  endtask

  // bursts that rotate through the banks and change row at every visit
  task automatic measure_rotation(int bursts);
    real figure;
    int refreshes;
    beat_cycles.delete();
    refreshes = u_sdram.refreshes;
    for (int i = 0; i < bursts; i++) begin
      pending.push_back(make_op(KIND_READ, 2'(i % 4), 13'(100 + i / 4), 9'(4 * (i % 16))));
    end
    wait_quiet(bursts * 12 + 400);
    if (beat_cycles.size() != bursts * 4) begin
      fail($sformatf("rotation returned %0d beats", beat_cycles.size()));
      return;
    end
    figure = real'(beat_cycles[(bursts - 1) * 4] - beat_cycles[0]) / real'(bursts - 1);
    $display("FIGURE bank rotation with a new row at every burst: %0d bursts, %0.2f cycles per burst", bursts, figure);
    if (u_sdram.refreshes == refreshes && figure > 4.0) begin
      fail("bank rotation slower than one burst every 4 cycles");
    end
  endtask

  task automatic test_stream();
    start();
    measure_stream(8, "sequential read", 36);
    measure_rotation(64);
    measure_stream(32, "sequential read with refresh", 0);
  endtask

  task automatic test_writes();
    longint begin_cycle;
    int begin_writes;
    real per_word;
    start();
    for (int g = 0; g < 8; g++) begin
      for (int w = 0; w < 8; w++) begin
        operation_t op;
        op = make_op(KIND_WRITE, 2'(g % 4), 13'd3, 9'((g / 4) * 32 + w * 4));
        op.slot_row = 13'(CHECK_ROW + 1);
        op.slot_col = 9'((g / 4) * 4 + w / 2);
        op.slot_high = w[0];
        pending.push_back(op);
      end
    end
    begin_cycle = cycle;
    begin_writes = u_sdram.writes;
    wait_quiet(2000);
    per_word = real'(cycle - begin_cycle) / 64.0;
    $display("FIGURE sequential write: 64 words, %0d WRITE commands, %0.2f cycles per word",
             u_sdram.writes - begin_writes, per_word);
    if (u_sdram.writes - begin_writes != 320) begin
      fail("sequential write did not take five WRITE commands per word");
    end
    queue_readback();
    wait_quiet(4000);
  endtask

  task automatic test_clear();
    longint begin_cycle;
    int begin_writes;
    int begin_zero;
    int rows;
    int missing;
    logic [23:0] key;
    start();
    run_random(300, 70);

    for (int pass = 0; pass < 3; pass++) begin
      int first_row;
      int last_row;
      first_row = pass == 0 ? 1 : (pass == 1 ? CHECK_ROW : 10);
      last_row = pass == 0 ? 2 : (pass == 1 ? CHECK_ROW : 9);
      rows = last_row >= first_row ? last_row - first_row + 1 : 0;
      cfg_clear_first_row = 13'(first_row);
      cfg_clear_last_row = 13'(last_row);
      queue_random(40);
      step(30);
      begin_cycle = u_sdram.cycle;
      begin_writes = u_sdram.writes;
      begin_zero = u_sdram.zero_writes;
      @(negedge clk);
      clear_start = 1'b1;
      @(negedge clk);
      clear_start = 1'b0;
      if (!clear_pending) begin
        fail("clear_pending not raised after clear_start");
      end
      if (pass == 0) begin
        step(1500);
        @(negedge clk);
        u_sdram.reinit_expected = 1;
        init_start = 1'b1;
        @(negedge clk);
        init_start = 1'b0;
      end
      while (!clear_done) begin
        @(posedge clk);
        if (u_sdram.cycle - begin_cycle > 20000) begin
          fail("clear did not finish");
          break;
        end
      end
      @(negedge clk);
      if (clear_pending) begin
        fail("clear_pending still high after clear_done");
      end
      if (u_sdram.writes - begin_writes < rows * 2048) begin
        fail($sformatf("clear wrote %0d columns, expected %0d", u_sdram.writes - begin_writes, rows * 2048));
      end
      if (u_sdram.zero_writes - begin_zero != rows * 2048) begin
        fail($sformatf("clear wrote %0d zero columns, expected %0d", u_sdram.zero_writes - begin_zero, rows * 2048));
      end
      missing = 0;
      for (int row = first_row; row <= last_row; row++) begin
        for (int bank = 0; bank < 4; bank++) begin
          for (int col = 0; col < 512; col++) begin
            key = key_of(2'(bank), 13'(row), 9'(col));
            if (!u_sdram.written_at.exists(key) || u_sdram.written_at[key] < begin_cycle
                || u_sdram.store[key] != 64'd0) begin
              missing++;
            end
            reference[key] = 64'd0;
          end
        end
      end
      if (missing != 0) begin
        fail($sformatf("%0d columns of the range not cleared", missing));
      end
      if (rows != 0) begin
        $display("FIGURE memory clear: %0d rows, %0d WRITE in %0d cycles, %0.3f per cycle",
                 rows, rows * 2048, u_sdram.cycle - begin_cycle,
                 real'(rows * 2048) / real'(u_sdram.cycle - begin_cycle));
        if (real'(rows * 2048) / real'(u_sdram.cycle - begin_cycle) < 0.9) begin
          fail("memory clear below 0.9 WRITE per cycle");
        end
      end
      wait_quiet(4000);
    end
    run_random(300, 70);
  endtask

  task automatic test_reinit();
    start();
    for (int i = 0; i < 6; i++) begin
      int gap;
      feed_percent = 90;
      queue_random(200);
      gap = 20 + random_below(300);
      step(gap);
      if (i == 3) begin
        cfg_cas_latency = 2'd3;
      end
      @(negedge clk);
      u_sdram.expect_cas = int'(cfg_cas_latency);
      u_sdram.reinit_expected = 1;
      init_start = 1'b1;
      @(negedge clk);
      init_start = 1'b0;
      if (init_done) begin
        fail("init_done still high after init_start");
      end
      wait_init(400);
      wait_quiet(20000);
    end
    if (u_sdram.mode_loads != 7) begin
      fail($sformatf("%0d LOAD MODE commands, expected 7", u_sdram.mode_loads));
    end
    queue_readback();
    wait_quiet(20000);
  endtask

  task automatic test_drain();
    longint clear_begin;
    int cleared;
    int partial;
    int longest;
    logic [23:0] key;
    longest = 0;
    start();
    for (int i = 0; i < 16; i++) begin
      int waited;
      feed_percent = 80;
      queue_random(60);
      if (i == 0) begin
        step(3);
      end else if (i % 4 == 3) begin
        // drain in the middle of a memory clear
        wait_quiet(4000);
        cfg_clear_first_row = 13'd20;
        cfg_clear_last_row = 13'd20;
        clear_begin = u_sdram.cycle;
        @(negedge clk);
        clear_start = 1'b1;
        @(negedge clk);
        clear_start = 1'b0;
        step(random_below(2000));
      end else begin
        step(random_below(400));
      end
      @(negedge clk);
      m_drain_req = 1'b1;
      u_sdram.refresh_hold = 1;
      waited = 0;
      while (!(seq_idle && !op_ready)) begin
        @(posedge clk);
        waited++;
        if (waited > 128) begin
          fail("drain took more than 128 cycles");
          break;
        end
      end
      if (waited > longest) begin
        longest = waited;
      end
      if (expected_beats.size() != 0 || expected_writes.size() != 0) begin
        fail($sformatf("idle with %0d beats and %0d writes owed", expected_beats.size(), expected_writes.size()));
      end
      if (i % 4 == 3) begin
        // a clear stops between words, never inside one
        cleared = 0;
        partial = 0;
        for (int bank = 0; bank < 4; bank++) begin
          for (int word = 0; word < 128; word++) begin
            int count;
            count = 0;
            for (int k = 0; k < 4; k++) begin
              key = key_of(2'(bank), 13'd20, 9'(word * 4 + k));
              if (u_sdram.written_at.exists(key) && u_sdram.written_at[key] > clear_begin) begin
                count++;
              end
            end
            cleared += count;
            if (count != 0 && count != 4) begin
              partial++;
            end
          end
        end
        $display("drain %0d stopped the clear after %0d columns", i, cleared);
        if (partial != 0) begin
          fail($sformatf("drain left %0d words partly cleared", partial));
        end
      end
      u_sdram.quiet = 1;
      step(20);
      @(negedge clk);
      rst_n = 1'b0;
      m_drain_req = 1'b0;
      pending.delete();
      step(20);
      @(negedge clk);
      u_sdram.quiet = 0;
      u_sdram.refresh_hold = 0;
      rst_n = 1'b1;
      wait_init(200);
    end
    $display("FIGURE drain: longest %0d cycles from m_drain_req to seq_idle", longest);
    queue_readback();
    wait_quiet(20000);
  endtask

  task automatic test_random(int count, int percent);
    start();
    run_random(count, percent);
  endtask

  task automatic finish_test();
    string name;
    void'($value$plusargs("test=%s", name));
    errors += u_sdram.errors;
    if (u_sdram.errors > 0) begin
      $display("sdram model reported %0d errors", u_sdram.errors);
    end
    $display("SUMMARY %s: %0d operations, %0d commands (%0d ACTIVE, %0d PRECHARGE, %0d READ, %0d WRITE, %0d AUTO REFRESH)",
             name, accepted, u_sdram.commands, u_sdram.activates, u_sdram.precharges,
             u_sdram.reads, u_sdram.writes, u_sdram.refreshes);
    $display("COVER %s: tag queue full %0d, refresh waiting for a write %0d, conflict precharges %0d, activates under a busy head %0d, slot rows sharing the data bank %0d",
             name, cover_tag_full, cover_refresh_waits, cover_target_precharge, cover_lookahead_activate,
             cover_same_bank_slot);
    if (errors == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s: %0d errors", name, errors);
    end
    $finish;
  endtask

  initial begin
    string name;
    int seed;
    if (!$value$plusargs("test=%s", name)) begin
      name = "stream";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) begin
      random_state = 1;
    end
    if ($test$plusargs("trace")) begin
      u_sdram.trace = 1;
    end
    if ($value$plusargs("phy=%d", seed)) begin
      u_sdram.phy_latency = seed;
    end

    case (name)
      "stream": begin
        test_stream();
      end
      "stream_cl3": begin
        set_timing(2, 2, 4, 6, 2, 6, 2, 3, 640);
        test_stream();
      end
      "writes": begin
        test_writes();
      end
      "random": begin
        test_random(3000, 100);
      end
      "random_gaps": begin
        test_random(2000, 40);
      end
      "random_slow": begin
        set_timing(3, 3, 7, 10, 3, 9, 3, 3, 300);
        test_random(2000, 100);
      end
      "random_fast": begin
        set_timing(1, 1, 1, 1, 1, 1, 1, 2, 100);
        test_random(2000, 100);
      end
      "random_open": begin
        // no refresh in the run, so no row may be opened and closed unused
        set_timing(1, 1, 1, 1, 1, 1, 1, 2, 65535);
        test_random(2000, 100);
        if (u_sdram.unused_closes != 0) begin
          fail($sformatf("%0d rows closed without an access", u_sdram.unused_closes));
        end
      end
      "random_max": begin
        set_timing(15, 15, 31, 31, 15, 31, 15, 3, 900);
        cycle_limit = 1500000;
        test_random(1500, 100);
      end
      "random_timing": begin
        int rcd;
        int rp;
        int ras;
        int rc;
        rcd = 1 + random_below(6);
        rp = 1 + random_below(6);
        ras = rcd + random_below(8);
        rc = ras + rp + random_below(4);
        set_timing(rcd, rp, ras, rc, 1 + random_below(5), 4 + random_below(20), 1 + random_below(6),
                   2 + random_below(2), 150 + random_below(600));
        $display("timing tRCD %0d tRP %0d tRAS %0d tRC %0d tWR %0d tRFC %0d tMRD %0d CL %0d T_REFI %0d",
                 cfg_t_rcd, cfg_t_rp, cfg_t_ras, cfg_t_rc, cfg_t_wr, cfg_t_rfc, cfg_t_mrd,
                 cfg_cas_latency, cfg_t_refi);
        test_random(2000, 70);
      end
      "refresh": begin
        set_timing(2, 2, 4, 6, 2, 6, 2, 2, 60);
        test_random(1500, 100);
      end
      "clear": begin
        cycle_limit = 1000000;
        test_clear();
      end
      "reinit": begin
        test_reinit();
      end
      "drain": begin
        test_drain();
      end
      default: begin
        fail($sformatf("no test named %s", name));
      end
    endcase
    step(20);
    if (expected_beats.size() != 0 || expected_writes.size() != 0) begin
      fail("results still owed at the end");
    end
    finish_test();
  end

endmodule
