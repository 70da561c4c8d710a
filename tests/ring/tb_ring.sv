`timescale 1ns/1ps

module tb_ring;

  localparam logic [31:0] EVENT_BASE = 32'h0100_0000;
  localparam int MAX_EVENTS = 1 << 17;

  // clocks and resets, mclk drifts against rclk
  logic rclk = 1'b0;
  logic mclk = 1'b0;
  logic r_rst_n = 1'b0;
  logic m_rst_n = 1'b0;

  initial begin
    forever #20.0 rclk = ~rclk;
  end

  initial begin
    #3.3;
    forever #5.985 mclk = ~mclk;
  end

  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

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
  logic        init_done = 1'b0;
  logic        clear_pending = 1'b0;

  logic        log_valid = 1'b0;
  logic [1:0]  log_status = 2'd0;
  logic [18:0] log_syndrome = 19'd0;
  logic [31:0] log_addr = 32'd0;
  logic [15:0] snap_corrected;
  logic [15:0] snap_uncorrectable;
  logic [31:0] snap_err_addr;
  logic [18:0] snap_err_syndrome;
  logic [1:0]  snap_err_status;

  ring_node u_node (
    .clk            (rclk),
    .rst_n          (r_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .xfer_req       (xfer_req),
    .xfer_config    (xfer_config),
    .xfer_command   (xfer_command),
    .xfer_ack       (xfer_ack),
    .xfer_snapshot  (xfer_snapshot)
  );

  register_bank u_bank (
    .clk                 (mclk),
    .rst_n               (m_rst_n),
    .xfer_req            (xfer_req),
    .xfer_config         (xfer_config),
    .xfer_command        (xfer_command),
    .xfer_ack            (xfer_ack),
    .xfer_snapshot       (xfer_snapshot),
    .cfg_t_rcd           (cfg_t_rcd),
    .cfg_t_rp            (cfg_t_rp),
    .cfg_t_ras           (cfg_t_ras),
    .cfg_t_rc            (cfg_t_rc),
    .cfg_t_wr            (cfg_t_wr),
    .cfg_t_rfc           (cfg_t_rfc),
    .cfg_t_mrd           (cfg_t_mrd),
    .cfg_cas_latency     (cfg_cas_latency),
    .cfg_t_refi          (cfg_t_refi),
    .cfg_clear_first_row (cfg_clear_first_row),
    .cfg_clear_last_row  (cfg_clear_last_row),
    .clear_start         (clear_start),
    .init_start          (init_start),
    .log_clear           (log_clear),
    .init_done           (init_done),
    .clear_pending       (clear_pending),
    .log_snapshot        (log_snapshot),
    .snap_corrected      (snap_corrected),
    .snap_uncorrectable  (snap_uncorrectable),
    .snap_err_addr       (snap_err_addr),
    .snap_err_syndrome   (snap_err_syndrome),
    .snap_err_status     (snap_err_status)
  );

  error_log u_log (
    .clk                (mclk),
    .rst_n              (m_rst_n),
    .log_valid          (log_valid),
    .log_status         (log_status),
    .log_syndrome       (log_syndrome),
    .log_addr           (log_addr),
    .log_clear          (log_clear),
    .log_snapshot       (log_snapshot),
    .snap_corrected     (snap_corrected),
    .snap_uncorrectable (snap_uncorrectable),
    .snap_err_addr      (snap_err_addr),
    .snap_err_syndrome  (snap_err_syndrome),
    .snap_err_status    (snap_err_status)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 40) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  // reference configuration, packed as in the transfer
  function automatic logic [74:0] reset_config();
    reset_config = {13'd8191, 13'd0, 16'd640, 2'd2, 4'd2, 5'd6, 4'd2, 5'd6, 5'd4, 4'd2, 4'd2};
  endfunction

  function automatic logic [74:0] apply_write(input logic [74:0] current, input logic [7:0] index, input logic [15:0] value);
    apply_write = current;
    case (index)
      8'h10: apply_write[3:0] = value[3:0];
      8'h11: apply_write[7:4] = value[3:0];
      8'h12: apply_write[12:8] = value[4:0];
      8'h13: apply_write[17:13] = value[4:0];
      8'h14: apply_write[21:18] = value[3:0];
      8'h15: apply_write[26:22] = value[4:0];
      8'h16: apply_write[30:27] = value[3:0];
      8'h17: apply_write[32:31] = value[1:0];
      8'h18: apply_write[48:33] = value;
      8'h19: apply_write[61:49] = value[12:0];
      8'h1a: apply_write[74:62] = value[12:0];
      default: apply_write = current;
    endcase
  endfunction

  function automatic logic [15:0] config_field(input logic [74:0] value, input logic [7:0] index);
    case (index)
      8'h10: config_field = {12'd0, value[3:0]};
      8'h11: config_field = {12'd0, value[7:4]};
      8'h12: config_field = {11'd0, value[12:8]};
      8'h13: config_field = {11'd0, value[17:13]};
      8'h14: config_field = {12'd0, value[21:18]};
      8'h15: config_field = {11'd0, value[26:22]};
      8'h16: config_field = {12'd0, value[30:27]};
      8'h17: config_field = {14'd0, value[32:31]};
      8'h18: config_field = value[48:33];
      8'h19: config_field = {3'd0, value[61:49]};
      8'h1a: config_field = {3'd0, value[74:62]};
      default: config_field = 16'd0;
    endcase
  endfunction

  function automatic logic [74:0] mclk_config();
    mclk_config = {cfg_clear_last_row, cfg_clear_first_row, cfg_t_refi, cfg_cas_latency, cfg_t_mrd,
                   cfg_t_rfc, cfg_t_wr, cfg_t_rc, cfg_t_ras, cfg_t_rp, cfg_t_rcd};
  endfunction

  logic [74:0] ring_config;
  logic [74:0] sent_config;
  logic [86:0] shadow;

  // error events on mclk
  // Event i has address EVENT_BASE + 32 i and a syndrome derived from i, so a
  // record names the event it holds. A corrected record is the last event in
  // its snapshot, and a held uncorrectable one leaves the counts to place it.
  logic [1:0] event_status [MAX_EVENTS];
  int corrected_total [MAX_EVENTS];
  int uncorrectable_total [MAX_EVENTS];
  int event_count = 0;
  int clear_base = -1;
  int event_mode = 0;
  int event_gap = 4;
  int pattern_left = 0;
  int pattern_phase = 0;
  int clear_cycle_hits = 0;

  function automatic logic [18:0] event_syndrome(input int number);
    event_syndrome = 19'((number * 32'h9e3779b1) >> 7);
  endfunction

  function automatic int corrected_upto(input int number);
    corrected_upto = number < 0 ? 0 : corrected_total[number];
  endfunction

  function automatic int uncorrectable_upto(input int number);
    uncorrectable_upto = number < 0 ? 0 : uncorrectable_total[number];
  endfunction

  task automatic add_event(input logic [1:0] status);
    event_status[event_count] = status;
    corrected_total[event_count] = corrected_upto(event_count - 1) + (status == 2'd1 ? 1 : 0);
    uncorrectable_total[event_count] = uncorrectable_upto(event_count - 1) + (status == 2'd2 ? 1 : 0);
    log_valid = 1'b1;
    log_status = status;
    log_syndrome = event_syndrome(event_count);
    log_addr = EVENT_BASE + 32'(event_count) * 32;
    event_count++;
  endtask

  always @(negedge mclk) begin
    if (log_clear && log_valid && log_status == 2'd2) clear_cycle_hits++;
    log_valid = 1'b0;
    if (m_rst_n && event_mode != 0 && event_count < MAX_EVENTS - 1) begin
      case (event_mode)
        1: if ($urandom_range(event_gap - 1) == 0) add_event(2'd1);
        2: if ($urandom_range(event_gap - 1) == 0) add_event($urandom_range(3) == 0 ? 2'd2 : 2'd1);
        3: if ($urandom_range(event_gap - 1) == 0) add_event(2'($urandom_range(2)));
        6: add_event(2'd2);
        5: begin
          if (pattern_phase == 0 && pattern_left > 0) begin
            add_event(2'd1);
            pattern_left--;
          end
          pattern_phase = (pattern_phase + 1) % event_gap;
        end
        default: add_event(2'd1);
      endcase
    end
  end

  // held data must not move while its request or acknowledge is high
  bit status_toggling = 1'b0;
  logic [86:0] held_snapshot;
  logic [77:0] held_request;
  logic ack_before = 1'b0;
  logic req_before = 1'b0;

  always @(posedge mclk) begin
    if (ack_before && xfer_ack) begin
      check(xfer_snapshot == held_snapshot, "snapshot held while the acknowledge is high");
    end
    ack_before = xfer_ack;
    held_snapshot = xfer_snapshot;
    if (req_before && xfer_req) begin
      check({xfer_command, xfer_config} == held_request, "request data held while the request is high");
    end
    req_before = xfer_req;
    held_request = {xfer_command, xfer_config};
  end

  always #37.0 begin
    if (status_toggling) begin
      init_done = 1'($urandom);
      clear_pending = 1'($urandom);
    end
  end

  // a snapshot must hold the counts up to the event that its last error names
  task automatic check_snapshot(input logic [86:0] value, input bit with_clear, input string where);
    logic [15:0] corrected;
    logic [15:0] uncorrectable;
    logic [31:0] address;
    logic [18:0] syndrome;
    logic [1:0]  status;
    int last;
    int recorded;
    int expected_corrected;
    int expected_uncorrectable;
    corrected = value[15:0];
    uncorrectable = value[31:16];
    address = value[63:32];
    syndrome = value[82:64];
    status = value[84:83];
    if (!status_toggling) begin
      check(value[85] == init_done && value[86] == clear_pending, {where, ": status bits in the snapshot"});
    end
    last = clear_base;
    if (address == 32'd0) begin
      check(syndrome == 19'd0 && status == 2'd0, {where, ": empty record"});
    end else begin
      recorded = int'((address - EVENT_BASE) >> 5);
      check(recorded > clear_base && recorded < event_count && address[4:0] == 5'd0,
            {where, ": record names an event since the last clear"});
      if (recorded > clear_base && recorded < event_count) begin
        last = recorded;
        check(syndrome == event_syndrome(recorded) && status == event_status[recorded] && status != 2'd0,
              $sformatf("%s: address, syndrome and outcome of event %0d belong together", where, recorded));
        check(uncorrectable_upto(status == 2'd2 ? recorded - 1 : recorded) == uncorrectable_upto(clear_base),
              $sformatf("%s: no uncorrectable event since the clear ahead of the record (event %0d)", where,
                        recorded));
        if (status == 2'd2) begin
          for (int i = recorded; i < event_count; i++) begin
            if (corrected_upto(i) - corrected_upto(clear_base) == int'(corrected)
                && uncorrectable_upto(i) - uncorrectable_upto(clear_base) == int'(uncorrectable)) begin
              last = i;
              break;
            end
          end
        end
      end
    end
    expected_corrected = corrected_upto(last) - corrected_upto(clear_base);
    expected_uncorrectable = uncorrectable_upto(last) - uncorrectable_upto(clear_base);
    if (expected_corrected > 65535) expected_corrected = 65535;
    if (expected_uncorrectable > 65535) expected_uncorrectable = 65535;
    check(int'(corrected) == expected_corrected && int'(uncorrectable) == expected_uncorrectable,
          $sformatf("%s: counts %0d %0d, expected %0d %0d up to event %0d", where, corrected, uncorrectable,
                    expected_corrected, expected_uncorrectable, last));
    if (with_clear) begin
      clear_base = last;
    end
  endtask

  // ring driver and checker, all on the falling edge of rclk
  typedef struct packed {
    logic        valid;
    logic [15:0] data;
    logic        header;
    logic        ours;
    logic        write;
    logic [7:0]  index;
    logic [31:0] id;
  } word_t;

  word_t send_queue [$];
  word_t stage_word;
  word_t out_word;
  logic [15:0] expected_data;
  logic [15:0] expected_mask;
  logic        expected_valid;
  bit          ack_free;
  bit          have_stage;
  bit          have_out;
  logic [15:0] observed [int];
  int next_id = 0;

  // transfer tracking: 0 idle, 1 write acknowledged, 2 request seen,
  // 3 request dropped and snapshot in, waiting for the acknowledge to drop
  int transfer = 0;
  int idle_cycles = 0;
  bit transfer_clear = 1'b0;
  logic [2:0] transfer_command;
  logic [74:0] transfer_config;
  int clear_pulses = 0;
  int init_pulses = 0;
  int log_clear_pulses = 0;
  int expected_clear = 0;
  int expected_init = 0;
  int expected_log_clear = 0;
  int transfers_done = 0;
  bit write_applied = 1'b0;
  bit check_commands = 1'b1;
  bit check_transfer = 1'b1;
  bit in_reset = 1'b0;

  always @(posedge mclk) begin
    if (clear_start) clear_pulses++;
    if (init_start) init_pulses++;
    if (log_clear) log_clear_pulses++;
  end

  function automatic logic [15:0] read_model(input logic [7:0] index, input bit busy);
    case (index)
      8'h00: read_model = 16'h1ecc;
      8'h02: read_model = {13'd0, shadow[86], shadow[85], busy};
      8'h03: read_model = shadow[15:0];
      8'h04: read_model = shadow[31:16];
      8'h05: read_model = shadow[47:32];
      8'h06: read_model = shadow[63:48];
      8'h07: read_model = shadow[79:64];
      8'h08: read_model = {6'd0, shadow[84:83], 5'd0, shadow[82:80]};
      default: read_model = config_field(ring_config, index);
    endcase
  endfunction

  always @(negedge rclk) begin
    // output of the word that was in the stage one cycle ago
    if (!r_rst_n) begin
      if (in_reset) begin
        check(ring_out_valid == 1'b0, "ring_out_valid low in reset");
      end
      in_reset = 1'b1;
      have_stage = 1'b0;
      have_out = 1'b0;
      transfer = 0;
      write_applied = 1'b0;
      idle_cycles = 0;
      shadow = '0;
      ring_config = reset_config();
    end else begin
      in_reset = 1'b0;
      if (have_out) begin
        check(ring_out_valid == expected_valid && (ring_out_data & expected_mask) == (expected_data & expected_mask),
              $sformatf("ring output %0d/%h, expected %0d/%h mask %h", ring_out_valid, ring_out_data,
                        expected_valid, expected_data, expected_mask));
        if (out_word.valid) begin
          observed[int'(out_word.id)] = ring_out_data;
        end
        if (out_word.header && out_word.ours && out_word.write) begin
          if (ring_out_data[14]) begin
            check(transfer == 0, "write acknowledged during a transfer");
            transfer = 1;
            transfer_clear = 1'b0;
            transfer_command = 3'd0;
            transfer_config = ring_config;
          end else begin
            check(!ack_free, "write refused with no transfer in progress");
          end
        end
        if (!out_word.header && out_word.ours && out_word.write && transfer == 1 && !write_applied) begin
          transfer_config = apply_write(ring_config, out_word.index, out_word.data);
          ring_config = transfer_config;
          sent_config = transfer_config;
          write_applied = 1'b1;
          if (out_word.index == 8'h01) begin
            transfer_command = out_word.data[2:0];
            transfer_clear = out_word.data[1];
            expected_clear += int'(out_word.data[0]);
            expected_log_clear += int'(out_word.data[1]);
            expected_init += int'(out_word.data[2]);
          end
        end
      end

      // handshake as seen from the ring side
      if (transfer == 1 && xfer_req) begin
        transfer = 2;
      end else if (transfer == 2 && !xfer_req) begin
        transfer = 3;
        shadow = xfer_snapshot;
        if (check_transfer) begin
          check_snapshot(xfer_snapshot, transfer_clear, "snapshot");
          check(mclk_config() == transfer_config, "mclk configuration equals the ring configuration");
        end
        if (check_commands) begin
          check(clear_pulses == expected_clear && init_pulses == expected_init && log_clear_pulses == expected_log_clear,
                $sformatf("command pulses %0d %0d %0d, expected %0d %0d %0d", clear_pulses, init_pulses,
                          log_clear_pulses, expected_clear, expected_init, expected_log_clear));
        end
      end else if (transfer == 3 && !xfer_ack) begin
        transfer = 0;
        idle_cycles = 0;
        write_applied = 1'b0;
        transfers_done++;
      end
      if (transfer == 0 && !xfer_req && !xfer_ack) begin
        idle_cycles++;
      end else begin
        idle_cycles = 0;
      end

      // expectation for the word in the stage
      // busy is certain during a transfer and certainly clear four cycles
      // after its acknowledge has dropped; in between either answer is right.
      ack_free = idle_cycles >= 4;
      if (have_stage) begin
        out_word = stage_word;
        have_out = 1'b1;
        expected_valid = stage_word.valid;
        expected_data = stage_word.data;
        expected_mask = 16'hffff;
        if (stage_word.valid && stage_word.header && stage_word.ours) begin
          if (!stage_word.write || ack_free) begin
            expected_data = stage_word.data | 16'h4000;
          end else if (transfer != 0) begin
            expected_data = stage_word.data;
          end else begin
            expected_mask = 16'hbfff;
          end
        end
        if (stage_word.valid && !stage_word.header && stage_word.ours && !stage_word.write) begin
          expected_data = read_model(stage_word.index, transfer != 0);
          if (transfer == 0 && !ack_free) begin
            expected_mask = stage_word.index == 8'h02 ? 16'hfffe : 16'hffff;
          end
        end
      end else begin
        have_out = 1'b0;
      end

      // next word
      if (send_queue.size() != 0) begin
        stage_word = send_queue.pop_front();
      end else begin
        stage_word = '0;
        stage_word.data = 16'($urandom);
        stage_word.id = 32'hffff_ffff;
      end
      ring_in_valid = stage_word.valid;
      ring_in_data = stage_word.data;
      have_stage = 1'b1;
    end
  end

  // frames
  task automatic push_frame(input logic write, input logic [5:0] node, input logic ack, input logic [7:0] index,
                            input logic [15:0] value, output int header_id);
    word_t word;
    bit ours;
    ours = node == 6'h05 && !ack;
    word = '0;
    word.valid = 1'b1;
    word.data = {write, ack, node, index};
    word.header = 1'b1;
    word.ours = ours;
    word.write = write;
    word.index = index;
    word.id = 32'(next_id);
    header_id = next_id;
    next_id++;
    send_queue.push_back(word);
    word.data = value;
    word.header = 1'b0;
    word.id = 32'(next_id);
    next_id++;
    send_queue.push_back(word);
    repeat ($urandom_range(3)) begin
      word = '0;
      word.data = 16'($urandom);
      word.id = 32'hffff_ffff;
      send_queue.push_back(word);
    end
    word = '0;
    word.id = 32'hffff_ffff;
    send_queue.push_back(word);
  endtask

  task automatic wait_frame(input int header_id, output logic [15:0] header, output logic [15:0] data);
    int guard;
    guard = 0;
    while (!(observed.exists(header_id) && observed.exists(header_id + 1)) && guard < 1000) begin
      @(negedge rclk);
      guard++;
    end
    check(guard < 1000, "frame came back");
    header = observed.exists(header_id) ? observed[header_id] : 16'hxxxx;
    data = observed.exists(header_id + 1) ? observed[header_id + 1] : 16'hxxxx;
  endtask

  task automatic read_register(input logic [7:0] index, output logic [15:0] value);
    int id;
    logic [15:0] header;
    push_frame(1'b0, 6'h05, 1'b0, index, 16'($urandom), id);
    wait_frame(id, header, value);
    check(header[14], "read acknowledged");
  endtask

  task automatic write_register(input logic [7:0] index, input logic [15:0] value, output bit acked);
    int id;
    logic [15:0] header;
    logic [15:0] data;
    push_frame(1'b1, 6'h05, 1'b0, index, value, id);
    wait_frame(id, header, data);
    acked = header[14];
  endtask

  task automatic wait_idle();
    logic [15:0] value;
    int guard;
    guard = 0;
    value = 16'h0001;
    while (value[0] && guard < 200) begin
      read_register(8'h02, value);
      guard++;
    end
    check(guard < 200, "busy clears");
  endtask

  task automatic write_until_taken(input logic [7:0] index, input logic [15:0] value);
    bit acked;
    int guard;
    guard = 0;
    acked = 1'b0;
    while (!acked && guard < 100) begin
      write_register(index, value, acked);
      guard++;
    end
    check(acked, "write taken after retries");
  endtask

  task automatic other_traffic(input int count);
    int id;
    repeat (count) begin
      if ($urandom_range(3) == 0) begin
        push_frame(1'($urandom), 6'h05, 1'b1, 8'($urandom_range(31)), 16'($urandom), id);
      end else begin
        push_frame(1'($urandom), 6'($urandom_range(63)), 1'($urandom), 8'($urandom), 16'($urandom), id);
      end
    end
  endtask

  task automatic reset_all();
    r_rst_n = 1'b0;
    m_rst_n = 1'b0;
    event_mode = 0;
    repeat (6) @(negedge rclk);
    @(negedge mclk);
    m_rst_n = 1'b1;
    event_count = 0;
    clear_base = -1;
    @(negedge rclk);
    r_rst_n = 1'b1;
    sent_config = reset_config();
    repeat (6) @(negedge rclk);
  endtask

  task automatic test_reset_values();
    logic [15:0] value;
    logic [7:0] indices [21];
    logic [15:0] values [21];
    indices = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h10, 8'h11,
                8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19, 8'h1a, 8'h09};
    values = '{16'h1ecc, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'd2, 16'd2,
               16'd4, 16'd6, 16'd2, 16'd6, 16'd2, 16'd2, 16'd640, 16'd0, 16'd8191, 16'h0};
    for (int i = 0; i < 21; i++) begin
      read_register(indices[i], value);
      check(value == values[i], $sformatf("reset value of %h: %h", indices[i], value));
    end
    for (int i = 0; i < 8; i++) begin
      logic [7:0] unused;
      unused = i < 4 ? 8'(8'h0b + i) : 8'(8'h1b + $urandom_range(228));
      read_register(unused, value);
      check(value == 16'h0, $sformatf("unused index %h reads %h", unused, value));
    end
    check(mclk_config() == reset_config(), "mclk configuration at reset values");
  endtask

  task automatic test_writes();
    logic [15:0] value;
    logic [15:0] written;
    logic [7:0] ignored [9];
    for (int round = 0; round < 4; round++) begin
      for (int index = 8'h10; index <= 8'h1a; index++) begin
        written = 16'($urandom);
        write_until_taken(8'(index), written);
        wait_idle();
        read_register(8'(index), value);
        check(value == config_field(apply_write(reset_config(), 8'(index), written), 8'(index)),
              $sformatf("write of %h reads back %h", index, value));
      end
    end
    // read-only and unused indices: taken, ignored, and they still transfer
    ignored = '{8'h00, 8'h02, 8'h03, 8'h05, 8'h08, 8'h0f, 8'h1b, 8'h40, 8'hff};
    for (int i = 0; i < 9; i++) begin
      logic [7:0] index;
      logic [74:0] old_config;
      int done;
      index = ignored[i];
      old_config = ring_config;
      done = transfers_done;
      write_until_taken(index, 16'hffff);
      wait_idle();
      check(ring_config == old_config && mclk_config() == old_config && transfers_done == done + 1,
            $sformatf("write to %h ignored and transferred", index));
      read_register(8'h00, value);
      check(value == 16'h1ecc, "ID unchanged");
    end
  endtask

  task automatic test_busy();
    bit acked;
    int refused;
    logic [15:0] value;
    refused = 0;
    for (int round = 0; round < 40; round++) begin
      write_until_taken(8'h18, 16'($urandom));
      // back to back: the second write meets the first one's transfer
      write_register(8'h18, 16'($urandom), acked);
      if (!acked) refused++;
      read_register(8'h18, value);
      check(value == ring_config[48:33], "a refused write changes nothing");
      wait_idle();
      write_register(8'h19, 16'($urandom), acked);
      check(acked, "write taken once busy is clear");
      wait_idle();
      repeat ($urandom_range(20)) @(negedge rclk);
    end
    check(refused > 30, $sformatf("writes refused while busy: %0d of 40", refused));
  endtask

  task automatic test_commands();
    int clear_before;
    int init_before;
    int log_clear_before;
    clear_before = clear_pulses;
    init_before = init_pulses;
    log_clear_before = log_clear_pulses;
    for (int round = 0; round < 24; round++) begin
      write_until_taken(8'h01, 16'(round % 8) | (16'($urandom) & 16'hfff8));
      wait_idle();
    end
    check(clear_pulses - clear_before == 12 && init_pulses - init_before == 12
          && log_clear_pulses - log_clear_before == 12, "one pulse for every command bit");
  endtask

  task automatic test_counter_r5();
    logic [15:0] value;
    logic [15:0] low;
    logic [15:0] high;
    int first;
    // every decoded word carries one corrected bit, one word every four cycles
    write_until_taken(8'h01, 16'h0002);
    wait_idle();
    first = event_count;
    pattern_left = 256;
    pattern_phase = 0;
    event_gap = 4;
    event_mode = 5;
    while (pattern_left > 0) begin
      @(negedge mclk);
    end
    event_mode = 0;
    repeat (4) @(negedge mclk);
    write_until_taken(8'h01, 16'h0000);
    wait_idle();
    read_register(8'h03, value);
    check(value == 16'd256, $sformatf("R5: CORRECTED reads %0d after 256 words", value));
    read_register(8'h04, value);
    check(value == 16'd0, "R5: UNCORRECTABLE stays zero");
    read_register(8'h05, low);
    read_register(8'h06, high);
    check({high, low} == EVENT_BASE + 32'(first + 255) * 32, "R5: ERR_ADDR names the last word");
    read_register(8'h07, low);
    read_register(8'h08, high);
    check({high[2:0], low} == event_syndrome(first + 255) && high[9:8] == 2'd1, "R5: syndrome and outcome of the last word");
  endtask

  task automatic test_concurrent(input int mode, input int gap, input int rounds);
    logic [15:0] value [9];
    event_mode = mode;
    event_gap = gap;
    for (int round = 0; round < rounds; round++) begin
      if ($urandom_range(3) == 0) begin
        init_done = 1'($urandom);
        clear_pending = 1'($urandom);
        repeat (2) @(negedge rclk);
      end
      write_until_taken(8'h01, 16'($urandom_range(1)) << 1);
      wait_idle();
      // all pieces of one snapshot, read one frame at a time
      for (int index = 2; index <= 8; index++) begin
        read_register(8'(index), value[index]);
      end
      check({value[6], value[5]} == shadow[63:32] && value[3] == shadow[15:0] && value[4] == shadow[31:16]
            && value[7] == shadow[79:64] && value[8] == {6'd0, shadow[84:83], 5'd0, shadow[82:80]},
            "registers read one snapshot");
      other_traffic($urandom_range(3));
    end
    event_mode = 0;
  endtask

  task automatic test_saturation();
    logic [15:0] value;
    write_until_taken(8'h01, 16'h0002);
    wait_idle();
    event_mode = 4;
    repeat (65540 + 40) @(negedge mclk);
    event_mode = 0;
    repeat (4) @(negedge mclk);
    write_until_taken(8'h01, 16'h0002);
    wait_idle();
    read_register(8'h03, value);
    check(value == 16'hffff, $sformatf("CORRECTED saturates: %h", value));
    write_until_taken(8'h01, 16'h0000);
    wait_idle();
    read_register(8'h03, value);
    check(value == 16'h0000, $sformatf("CORRECTED cleared: %h", value));
  endtask

  // every cycle uncorrectable, so each clear meets one in its own cycle
  task automatic test_clear_cycle();
    int hits;
    int clears;
    hits = clear_cycle_hits;
    clears = log_clear_pulses;
    test_concurrent(6, 1, 20);
    hits = clear_cycle_hits - hits;
    clears = log_clear_pulses - clears;
    $display("%0d clears, %0d of them with an uncorrectable word in their own cycle", clears, hits);
    check(clears > 0 && hits == clears,
          $sformatf("%0d of %0d clears met an uncorrectable word in their own cycle", hits, clears));
  endtask

  // rrst_n alone at every phase of a transfer
  task automatic test_ring_reset();
    logic [15:0] value;
    logic [74:0] old_config;
    logic [74:0] new_config;
    bit acked;
    int id;
    check_commands = 1'b0;
    for (int delay = 0; delay < 40; delay++) begin
      wait_idle();
      old_config = sent_config;
      new_config = apply_write(ring_config, 8'h18, 16'(delay * 977 + 1));
      push_frame(1'b1, 6'h05, 1'b0, 8'h18, 16'(delay * 977 + 1), id);
      repeat (delay / 2) @(negedge rclk);
      if (delay % 2 == 1) begin
        #(7.0);
      end
      r_rst_n = 1'b0;
      send_queue.delete();
      repeat (4) @(negedge rclk);
      r_rst_n = 1'b1;
      repeat (2) @(negedge rclk);
      check(mclk_config() == old_config || mclk_config() == new_config,
            $sformatf("rrst_n at %0d: mclk keeps a whole configuration", delay));
      read_register(8'h18, value);
      check(value == 16'd640, "rrst_n returns the ring registers to reset values");
      write_register(8'h19, 16'(delay), acked);
      check(acked, $sformatf("rrst_n at %0d: first write new_config reset taken", delay));
      wait_idle();
      check(mclk_config() == apply_write(reset_config(), 8'h19, 16'(delay)), "configuration new_config reset transferred");
      sent_config = mclk_config();
    end
    check_commands = 1'b1;
  endtask

  // a frame whose header arrives in the last cycle of rrst_n
  // The node must drop it whole: its data word, seen first after the reset,
  // may not come out as a word of its own.
  task automatic test_frame_across_reset();
    logic [15:0] value;
    int out_words;
    for (int round = 0; round < 3; round++) begin
      wait_idle();
      @(negedge rclk);
      #1.0;
      r_rst_n = 1'b0;
      send_queue.delete();
      repeat (2 + round) @(negedge rclk);
      #1.0;
      ring_in_valid = 1'b1;
      ring_in_data = {1'b0, 1'b0, 6'h05, 8'h00};
      @(negedge rclk);
      #1.0;
      r_rst_n = 1'b1;
      ring_in_data = 16'h0000;
      out_words = 0;
      repeat (4) begin
        @(posedge rclk);
        #1.0;
        if (ring_out_valid) begin
          out_words++;
        end
      end
      check(out_words == 0, $sformatf("frame cut by rrst_n: %0d of its words passed", out_words));
      read_register(8'h00, value);
      check(value == 16'h1ecc, $sformatf("ID reads %h after a frame cut by rrst_n", value));
    end
  endtask

  // mrst_n alone during an open transfer
  task automatic test_mclk_reset();
    logic [74:0] new_config;
    int id;
    check_commands = 1'b0;
    for (int delay = 0; delay < 30; delay++) begin
      wait_idle();
      check_transfer = 1'b0;
      new_config = apply_write(ring_config, 8'h12, 16'(delay));
      push_frame(1'b1, 6'h05, 1'b0, 8'h12, 16'(delay), id);
      repeat (3 + delay / 3) @(negedge rclk);
      #(4.0 * (delay % 3));
      @(negedge mclk);
      m_rst_n = 1'b0;
      repeat (10) @(negedge mclk);
      m_rst_n = 1'b1;
      event_count = 0;
      clear_base = -1;
      wait_idle();
      check(mclk_config() == new_config || mclk_config() == reset_config(),
            $sformatf("mrst_n at %0d: mclk holds the new or the reset configuration", delay));
      check_transfer = 1'b1;
      write_until_taken(8'h12, 16'(delay + 1));
      wait_idle();
      check(mclk_config() == ring_config, "next write brings both sides together");
    end
    check_commands = 1'b1;
  endtask

  // mrst_n between the acknowledge and the node's capture
  // The mclk side drives m_rst_n from a flop, so the edge is swept over the mclk
  // cycles after xfer_ack rises, just after a rising edge and at a falling edge.
  // The node must end with the snapshot of the last take, whether its
  // synchroniser saw the acknowledge before the reset or a second take follows.
  bit          snapshot_watch = 1'b0;
  logic [86:0] taken_snapshot;
  logic [86:0] captured_snapshot;
  int          takes = 0;
  int          captures = 0;
  int          captured_takes = 0;
  realtime     capture_time;

  always @(posedge xfer_ack) begin
    if (snapshot_watch) begin
      taken_snapshot = xfer_snapshot;
      takes++;
    end
  end

  always @(posedge rclk) begin
    if (snapshot_watch && r_rst_n && u_node.xfer_req && u_node.ack_sync) begin
      captured_snapshot = taken_snapshot;
      captured_takes = takes;
      capture_time = $realtime;
      captures++;
    end
  end

  task automatic error_burst();
    event_gap = 2;
    pattern_phase = 0;
    pattern_left = 3 + $urandom_range(4);
    event_mode = 5;
    while (pattern_left > 0) @(negedge mclk);
    event_mode = 6;
    @(negedge mclk);
    event_mode = 0;
    repeat (4) @(negedge mclk);
  endtask

  task automatic test_snapshot_reset();
    logic [15:0] value [9];
    logic [15:0] expected [9];
    realtime fall_time;
    bit released;
    int crossed;
    int trials;
    check_commands = 1'b0;
    init_done = 1'b1;
    clear_pending = 1'b1;
    write_until_taken(8'h01, 16'h0002);
    wait_idle();
    crossed = 0;
    trials = 0;
    for (int round = 0; round < 3; round++) begin
      for (int delay = 0; delay < 22; delay++) begin
        wait_idle();
        error_burst();
        check_transfer = 1'b0;
        takes = 0;
        captures = 0;
        snapshot_watch = 1'b1;
        released = 1'b0;
        fork
          begin
            @(posedge xfer_ack);
            check(xfer_snapshot[15:0] != 16'd0 && xfer_snapshot[31:16] != 16'd0
                  && xfer_snapshot[63:32] != 32'd0 && xfer_snapshot[86:85] == 2'b11,
                  "snapshot ahead of mrst_n holds counts, a record and both status bits");
            check_snapshot(xfer_snapshot, 1'b0, "snapshot ahead of mrst_n");
            repeat (delay / 2) @(posedge mclk);
            if (delay % 2 == 0) begin
              #0.5;
            end else begin
              @(negedge mclk);
            end
            m_rst_n = 1'b0;
            fall_time = $realtime;
            repeat (12) @(negedge mclk);
            m_rst_n = 1'b1;
            event_count = 0;
            clear_base = -1;
            released = 1'b1;
          end
        join_none
        write_until_taken(8'h01, 16'h0000);
        while (!released) @(negedge rclk);
        wait_idle();
        snapshot_watch = 1'b0;
        trials++;
        if (captures == 1 && captured_takes == 1 && fall_time < capture_time) begin
          crossed++;
        end
        check({u_node.clear_pending, u_node.init_done, u_node.err_status, u_node.err_syndrome, u_node.err_addr,
               u_node.uncorrectable, u_node.corrected} == captured_snapshot,
              $sformatf("mrst_n %0d half cycles after the acknowledge: node holds %h, the mclk side took %h", delay,
                        {u_node.clear_pending, u_node.init_done, u_node.err_status, u_node.err_syndrome,
                         u_node.err_addr, u_node.uncorrectable, u_node.corrected}, captured_snapshot));
        shadow = captured_snapshot;
        for (int index = 2; index <= 8; index++) begin
          read_register(8'(index), value[index]);
          expected[index] = read_model(8'(index), 1'b0);
        end
        check(captures == 1 && captured_snapshot == taken_snapshot,
              $sformatf("mrst_n %0d half cycles after the acknowledge: one capture of the last take", delay));
        check(value[2][2:1] == expected[2][2:1],
              $sformatf("mrst_n %0d half cycles after the acknowledge: STATUS bits %b, taken %b", delay,
                        value[2][2:1], expected[2][2:1]));
        check(value[3] == expected[3] && value[4] == expected[4],
              $sformatf("mrst_n %0d half cycles after the acknowledge: CORRECTED %0d UNCORRECTABLE %0d, taken %0d %0d",
                        delay, value[3], value[4], expected[3], expected[4]));
        check({value[6], value[5]} == {expected[6], expected[5]}
              && value[7] == expected[7] && value[8] == expected[8],
              $sformatf("mrst_n %0d half cycles after the acknowledge: ERR_ADDR %h, taken %h", delay,
                        {value[6], value[5]}, {expected[6], expected[5]}));
        check_transfer = 1'b1;
        write_until_taken(8'h01, 16'h0000);
        wait_idle();
      end
    end
    $display("mrst_n inside the snapshot crossing: %0d of %0d edges fell between the acknowledge and the node's capture",
             crossed, trials);
    check(crossed >= trials / 4, $sformatf("%0d of %0d mrst_n edges inside the crossing", crossed, trials));
    init_done = 1'b0;
    clear_pending = 1'b0;
    check_commands = 1'b1;
  endtask

  initial begin
    ring_config = reset_config();
    sent_config = reset_config();
    shadow = '0;
    reset_all();
    test_reset_values();
    other_traffic(20);
    test_writes();
    test_busy();
    test_commands();
    test_counter_r5();
    test_concurrent(2, 5, 60);
    test_concurrent(3, 2, 40);
    test_concurrent(4, 1, 20);
    test_saturation();
    test_ring_reset();
    test_frame_across_reset();
    test_mclk_reset();
    test_snapshot_reset();
    test_concurrent(2, 3, 20);
    test_clear_cycle();
    status_toggling = 1'b1;
    test_concurrent(2, 4, 20);
    status_toggling = 1'b0;
    wait_idle();
    check(transfers_done > 300, $sformatf("%0d transfers", transfers_done));
    $display("%0d transfers, %0d error events in the last run", transfers_done, event_count);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #30ms;
    $display("watchdog: simulation did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
