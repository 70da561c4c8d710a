module dfi_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   cfg_t_rcd,
  input  logic [3:0]   cfg_t_rp,
  input  logic [3:0]   cfg_t_wr,
  input  logic [3:0]   cfg_t_mrd,
  input  logic [4:0]   cfg_t_ras,
  input  logic [4:0]   cfg_t_rc,
  input  logic [4:0]   cfg_t_rfc,
  input  logic [1:0]   cfg_cas_latency,
  input  logic [15:0]  cfg_t_refi,
  input  logic [12:0]  cfg_clear_first_row,
  input  logic [12:0]  cfg_clear_last_row,
  input  logic         init_start,
  input  logic         clear_start,
  input  logic         m_drain_req,
  input  logic         m_drain_hold,

  input  logic         op_valid,
  output logic         op_ready,
  input  logic [1:0]   op_kind,
  input  logic [1:0]   op_bank,
  input  logic [12:0]  op_row,
  input  logic [8:0]   op_col,
  input  logic [1:0]   op_slot_bank,
  input  logic [12:0]  op_slot_row,
  input  logic [8:0]   op_slot_col,
  input  logic         op_slot_high,
  input  logic [255:0] op_wdata,
  input  logic [18:0]  op_check,
  input  logic [7:0]   op_tag,
  input  logic         op_merge,

  output logic         rd_valid,
  output logic [63:0]  rd_data,
  output logic         rd_last,
  output logic [7:0]   rd_tag,
  output logic         wr_done,
  output logic [7:0]   wr_tag,
  output logic         seq_idle,
  output logic         init_done,

  output logic         clear_pending,
  input  logic         frontend_idle,
  output logic         clear_done,

  output logic         cmd_cke,
  output logic         cmd_cs_n,
  output logic         cmd_ras_n,
  output logic         cmd_cas_n,
  output logic         cmd_we_n,
  output logic [1:0]   cmd_bank,
  output logic [12:0]  cmd_address,
  output logic         cmd_wrdata_en,
  output logic [63:0]  cmd_wrdata,
  output logic [7:0]   cmd_wrdata_mask,
  output logic         cmd_rddata_en,
  input  logic [63:0]  captured_rddata,
  input  logic         captured_rddata_valid
);

  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_CLEAR = 2'd3;

  typedef enum logic [2:0] {
    MAINT_RUN,
    MAINT_PRECHARGE,
    MAINT_REFRESH_FIRST,
    MAINT_REFRESH_SECOND,
    MAINT_LOAD_MODE
  } maint_state_t;

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_WAIT,
    CLEAR_RUN,
    CLEAR_FINISH
  } clear_state_t;

  // timing registers less one, the value a counter is loaded with
  logic [3:0]  rcd_load;
  logic [3:0]  rp_load;
  logic [3:0]  wr_load;
  logic [3:0]  mrd_load;
  logic [4:0]  ras_load;
  logic [4:0]  rc_load;
  logic [4:0]  rfc_load;
  logic [15:0] refi_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rcd_load  <= 4'd1;
      rp_load   <= 4'd1;
      wr_load   <= 4'd1;
      mrd_load  <= 4'd1;
      ras_load  <= 5'd3;
      rc_load   <= 5'd5;
      rfc_load  <= 5'd5;
      refi_load <= 16'd639;
    end else begin
      rcd_load  <= (cfg_t_rcd == 4'd0) ? 4'd0 : cfg_t_rcd - 4'd1;
      rp_load   <= (cfg_t_rp == 4'd0) ? 4'd0 : cfg_t_rp - 4'd1;
      wr_load   <= (cfg_t_wr == 4'd0) ? 4'd0 : cfg_t_wr - 4'd1;
      mrd_load  <= (cfg_t_mrd == 4'd0) ? 4'd0 : cfg_t_mrd - 4'd1;
      ras_load  <= (cfg_t_ras == 5'd0) ? 5'd0 : cfg_t_ras - 5'd1;
      rc_load   <= (cfg_t_rc == 5'd0) ? 5'd0 : cfg_t_rc - 5'd1;
      rfc_load  <= (cfg_t_rfc == 5'd0) ? 5'd0 : cfg_t_rfc - 5'd1;
      refi_load <= cfg_t_refi - 16'd1;
    end
  end

  // operation entries, head is the one that issues column commands
  logic         entry_valid      [2];
  logic [1:0]   entry_kind       [2];
  logic [1:0]   entry_bank       [2];
  logic [12:0]  entry_row        [2];
  logic [8:0]   entry_col        [2];
  logic [1:0]   entry_slot_bank  [2];
  logic [12:0]  entry_slot_row   [2];
  logic [8:0]   entry_slot_col   [2];
  logic         entry_slot_high  [2];
  logic [7:0]   entry_tag        [2];
  logic [255:0] entry_wdata      [2];
  logic [18:0]  entry_check      [2];
  logic [1:0]   entry_beat       [2];
  logic         entry_slot_phase [2];
  logic         entry_opened     [2];
  logic         entry_merge      [2];
  logic         entry_match      [2];
  logic         entry_slot_match [2];
  logic         head;
  logic         other;

  // bank state
  logic [3:0]   bank_open;
  logic [12:0]  bank_row     [4];
  logic [3:0]   act_last;
  logic [3:0]   rcd_count    [4];
  logic [3:0]   rp_count     [4];
  logic [3:0]   wr_count     [4];
  logic [4:0]   ras_count    [4];
  logic [4:0]   rc_count     [4];
  logic [1:0]   rtp_count    [4];
  logic [1:0]   read_read_count;
  logic [3:0]   read_write_count;

  // maintenance
  maint_state_t maint_state;
  logic         init_flag;
  logic         init_request;
  logic         refresh_due;
  logic         refresh_grant;
  logic [15:0]  refi_count;
  logic [4:0]   maint_count;
  logic [1:0]   mode_cas_latency;
  logic         cke;

  // clear
  clear_state_t clear_state;
  logic [12:0]  clear_row;
  logic [1:0]   clear_bank;
  logic [6:0]   clear_word;
  logic [12:0]  clear_last_row;
  logic         clear_row_last;
  logic         clear_range_empty;

  // row request, worked out one cycle ahead
  logic         request_valid;
  logic         request_act;
  logic         request_entry;
  logic [1:0]   request_bank;
  logic [12:0]  request_row;

  // read tags
  logic [7:0]   tag_queue [8];
  logic [2:0]   tag_write;
  logic [2:0]   tag_read;
  logic [3:0]   tag_count;
  logic [1:0]   return_beat;
  logic [5:0]   read_history;

  assign other = ~head;

  // status
  logic run_state;
  logic maint_zero;
  logic maint_soon;
  logic freeze;
  logic entry_started [2];
  logic entry_held    [2];
  logic head_started;
  logic slot_free;
  logic clear_owns;

  always_comb begin
    run_state     = (maint_state == MAINT_RUN);
    maint_zero    = (maint_count == 5'd0);
    maint_soon    = (maint_count[4:1] == 4'd0);
    // an initialisation is not held off by a drain, which may wait for a write that
    // needs it
    freeze        = (refresh_due & ~m_drain_req) | init_request;
    // an entry is in progress from its first ACTIVE or column command, and the head
    // entry may start once after each refresh even though the next one is already due
    for (int e = 0; e < 2; e++) begin
      entry_started[e] = entry_opened[e] | entry_slot_phase[e] | (entry_beat[e] != 2'd0);
      entry_held[e]    = (freeze & ~entry_started[e] & ~(refresh_grant & (head == 1'(e))))
                       | (m_drain_hold & ~entry_started[e] & ~entry_merge[e]);
    end
    head_started = entry_valid[head] & entry_started[head];
    slot_free    = ~entry_valid[0] | ~entry_valid[1];
    clear_owns   = (clear_state == CLEAR_RUN) | (clear_state == CLEAR_FINISH);
  end

  // counter readiness, now and in the next cycle
  logic [3:0] rcd_ready;
  logic [3:0] act_soon;
  logic [3:0] pre_soon;
  logic [3:0] pre_ready;
  logic       all_pre_ready;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rcd_ready[k] = (rcd_count[k] == 4'd0);
      act_soon[k]  = (rp_count[k][3:1] == 3'd0) & (rc_count[k][4:1] == 4'd0);
      pre_soon[k]  = (ras_count[k][4:1] == 4'd0) & (wr_count[k][3:1] == 3'd0) & ~rtp_count[k][1];
      pre_ready[k] = (ras_count[k] == 5'd0) & (wr_count[k] == 4'd0) & (rtp_count[k] == 2'd0);
    end
    all_pre_ready = &pre_ready;
  end

  // column command of the head entry, readiness worked out for both entries
  logic        entry_is_read      [2];
  logic [1:0]  entry_column_bank  [2];
  logic        entry_column_ready [2];
  logic        column_is_read;
  logic        column_last;
  logic [1:0]  column_bank;
  logic [8:0]  column_col;
  logic        column_issue;
  logic        read_issue;
  logic        write_issue;
  logic        slot_issue;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_is_read[e]     = ~entry_kind[e][1];
      entry_column_bank[e] = entry_slot_phase[e] ? entry_slot_bank[e] : entry_bank[e];
      // only this target can activate its bank while it waits, so a stale match is never a false hit
      entry_column_ready[e] = entry_valid[e]
                            & bank_open[entry_column_bank[e]] & rcd_ready[entry_column_bank[e]]
                            & (entry_slot_phase[e] ? entry_slot_match[e] : entry_match[e])
                            & ~entry_held[e];
      // a row command goes ahead of a write, so that back-to-back writes still open rows
      if (entry_is_read[e]) begin
        entry_column_ready[e] = entry_column_ready[e] & (read_read_count == 2'd0) & ~tag_count[3];
      end else begin
        entry_column_ready[e] = entry_column_ready[e] & (read_write_count == 4'd0) & ~request_valid;
      end
    end

    column_is_read = entry_is_read[head];
    column_bank    = entry_column_bank[head];
    column_last    = column_is_read | entry_slot_phase[head]
                   | ((entry_kind[head] == KIND_CLEAR) & (entry_beat[head] == 2'd3));
    if (entry_slot_phase[head]) begin
      column_col = entry_slot_col[head];
    end else if (column_is_read) begin
      column_col = entry_col[head];
    end else begin
      column_col = {entry_col[head][8:2], entry_beat[head]};
    end

    column_issue = run_state & maint_zero & entry_column_ready[head];
    read_issue   = column_issue & column_is_read;
    write_issue  = column_issue & ~column_is_read;
    slot_issue   = write_issue & entry_slot_phase[head];
  end

  // row command from the registered request
  logic row_issue;
  logic act_issue;
  logic pre_issue;

  // an ACTIVE requested just before its entry was held is dropped, so that the entry
  // does not count as in progress and hold back the refresh
  always_comb begin
    row_issue = request_valid & run_state & ~column_issue
              & ~(request_act & entry_held[request_entry]);
    act_issue = row_issue & request_act;
    pre_issue = row_issue & ~request_act;
  end

  // maintenance commands
  logic pre_all_issue;
  logic refresh_issue;
  logic load_mode_issue;
  logic maint_enter;

  always_comb begin
    pre_all_issue   = (maint_state == MAINT_PRECHARGE) & maint_zero & all_pre_ready;
    refresh_issue   = ((maint_state == MAINT_REFRESH_FIRST) | (maint_state == MAINT_REFRESH_SECOND))
                    & maint_zero;
    load_mode_issue = (maint_state == MAINT_LOAD_MODE) & maint_zero;
    maint_enter     = run_state & freeze
                    & ~(entry_valid[0] & ~entry_held[0]) & ~(entry_valid[1] & ~entry_held[1]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maint_state      <= MAINT_PRECHARGE;
      init_flag        <= 1'b1;
      init_request     <= 1'b0;
      init_done        <= 1'b0;
      maint_count      <= 5'd3;
      mode_cas_latency <= 2'd2;
      cke              <= 1'b0;
    end else begin
      cke <= 1'b1;

      if (init_start) begin
        init_request <= 1'b1;
      end else if (maint_enter) begin
        init_request <= 1'b0;
      end

      if (init_start) begin
        init_done <= 1'b0;
      end else if (load_mode_issue & ~init_request) begin
        init_done <= 1'b1;
      end

      if (pre_all_issue) begin
        maint_count <= {1'b0, rp_load};
      end else if (refresh_issue) begin
        maint_count <= rfc_load;
      end else if (load_mode_issue) begin
        maint_count <= {1'b0, mrd_load};
      end else if (!maint_zero) begin
        maint_count <= maint_count - 5'd1;
      end

      if (load_mode_issue) begin
        mode_cas_latency <= cfg_cas_latency;
      end

      case (maint_state)
        MAINT_RUN: begin
          if (maint_enter) begin
            maint_state <= MAINT_PRECHARGE;
            init_flag   <= init_request;
          end
        end
        MAINT_PRECHARGE: begin
          if (pre_all_issue) begin
            maint_state <= MAINT_REFRESH_FIRST;
          end
        end
        MAINT_REFRESH_FIRST: begin
          if (refresh_issue) begin
            maint_state <= init_flag ? MAINT_REFRESH_SECOND : MAINT_RUN;
          end
        end
        MAINT_REFRESH_SECOND: begin
          if (refresh_issue) begin
            maint_state <= MAINT_LOAD_MODE;
          end
        end
        MAINT_LOAD_MODE: begin
          if (load_mode_issue) begin
            maint_state <= MAINT_RUN;
          end
        end
        default: begin
          maint_state <= MAINT_PRECHARGE;
        end
      endcase
    end
  end

  // refresh interval, counted from the end of initialisation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refi_count    <= 16'd0;
      refresh_due   <= 1'b0;
      refresh_grant <= 1'b0;
    end else begin
      if (load_mode_issue || refi_count == 16'd0) begin
        refi_count <= refi_load;
      end else begin
        refi_count <= refi_count - 16'd1;
      end

      if (init_done && refi_count == 16'd0) begin
        refresh_due <= 1'b1;
      end else if (refresh_issue && maint_state == MAINT_REFRESH_FIRST) begin
        refresh_due <= 1'b0;
      end

      if (refresh_issue && maint_state == MAINT_REFRESH_FIRST && !init_flag) begin
        refresh_grant <= 1'b1;
      end else if (run_state && (!entry_valid[head] || head_started)) begin
        refresh_grant <= 1'b0;
      end
    end
  end

  // bank state and timing counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open        <= 4'd0;
      act_last         <= 4'd0;
      read_read_count  <= 2'd0;
      read_write_count <= 4'd0;
      for (int k = 0; k < 4; k++) begin
        bank_row[k]  <= 13'd0;
        rcd_count[k] <= 4'd0;
        rp_count[k]  <= 4'd0;
        wr_count[k]  <= 4'd0;
        ras_count[k] <= 5'd0;
        rc_count[k]  <= 5'd0;
        rtp_count[k] <= 2'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        act_last[k] <= act_issue & (request_bank == 2'(k));

        if (act_issue && request_bank == 2'(k)) begin
          bank_open[k] <= 1'b1;
          bank_row[k]  <= request_row;
        end else if (pre_all_issue || (pre_issue && request_bank == 2'(k))) begin
          bank_open[k] <= 1'b0;
        end

        if (act_issue && request_bank == 2'(k)) begin
          rcd_count[k] <= rcd_load;
          ras_count[k] <= ras_load;
          rc_count[k]  <= rc_load;
        end else begin
          if (rcd_count[k] != 4'd0) begin
            rcd_count[k] <= rcd_count[k] - 4'd1;
          end
          if (ras_count[k] != 5'd0) begin
            ras_count[k] <= ras_count[k] - 5'd1;
          end
          if (rc_count[k] != 5'd0) begin
            rc_count[k] <= rc_count[k] - 5'd1;
          end
        end

        if (pre_all_issue || (pre_issue && request_bank == 2'(k))) begin
          rp_count[k] <= rp_load;
        end else if (rp_count[k] != 4'd0) begin
          rp_count[k] <= rp_count[k] - 4'd1;
        end

        if (write_issue && column_bank == 2'(k)) begin
          wr_count[k] <= wr_load;
        end else if (wr_count[k] != 4'd0) begin
          wr_count[k] <= wr_count[k] - 4'd1;
        end

        // a read burst of four must end before its bank precharges
        if (read_issue && column_bank == 2'(k)) begin
          rtp_count[k] <= 2'd3;
        end else if (rtp_count[k] != 2'd0) begin
          rtp_count[k] <= rtp_count[k] - 2'd1;
        end
      end

      if (read_issue) begin
        read_read_count <= 2'd3;
      end else if (read_read_count != 2'd0) begin
        read_read_count <= read_read_count - 2'd1;
      end

      // keeps one idle cycle on the data bus between read data and write data
      if (read_issue) begin
        read_write_count <= {2'b00, mode_cas_latency} + 4'd4;
      end else if (read_write_count != 4'd0) begin
        read_write_count <= read_write_count - 4'd1;
      end
    end
  end

  // operation source, request_queue or the clear
  logic        load;
  logic        load_entry;
  logic        clear_load;
  logic [1:0]  in_kind;
  logic [1:0]  in_bank;
  logic [12:0] in_row;
  logic [8:0]  in_col;
  logic        in_match;
  logic        in_slot_match;

  always_comb begin
    // The drain of an aclk reset still takes a write that is offered, and that of an
    // mrst_n reset only a partial write's write, whose read has been issued.
    op_ready   = init_done & slot_free & ~clear_owns
               & (~m_drain_req | (op_valid & (op_kind == KIND_WRITE) & (op_merge | ~m_drain_hold)));
    clear_load = (clear_state == CLEAR_RUN) & init_done & ~m_drain_req & slot_free;
    load       = clear_load | (op_valid & op_ready);
    load_entry = entry_valid[head] ? other : head;
    if (clear_owns) begin
      in_kind = KIND_CLEAR;
      in_bank = clear_bank;
      in_row  = clear_row;
      in_col  = {clear_word, 2'b00};
    end else begin
      in_kind = op_kind;
      in_bank = op_bank;
      in_row  = op_row;
      in_col  = op_col;
    end
    in_match      = (bank_row[in_bank] == in_row);
    in_slot_match = (bank_row[op_slot_bank] == op_slot_row);
  end

  // entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
      for (int e = 0; e < 2; e++) begin
        entry_valid[e]      <= 1'b0;
        entry_kind[e]       <= 2'd0;
        entry_bank[e]       <= 2'd0;
        entry_row[e]        <= 13'd0;
        entry_col[e]        <= 9'd0;
        entry_slot_bank[e]  <= 2'd0;
        entry_slot_row[e]   <= 13'd0;
        entry_slot_col[e]   <= 9'd0;
        entry_slot_high[e]  <= 1'b0;
        entry_tag[e]        <= 8'd0;
        entry_beat[e]       <= 2'd0;
        entry_slot_phase[e] <= 1'b0;
        entry_opened[e]     <= 1'b0;
        entry_merge[e]      <= 1'b0;
        entry_match[e]      <= 1'b0;
        entry_slot_match[e] <= 1'b0;
      end
    end else begin
      if (column_issue && column_last) begin
        head <= other;
      end
      for (int e = 0; e < 2; e++) begin
        if (load && load_entry == 1'(e)) begin
          entry_valid[e]      <= 1'b1;
          entry_kind[e]       <= in_kind;
          entry_bank[e]       <= in_bank;
          entry_row[e]        <= in_row;
          entry_col[e]        <= in_col;
          entry_slot_bank[e]  <= op_slot_bank;
          entry_slot_row[e]   <= op_slot_row;
          entry_slot_col[e]   <= op_slot_col;
          entry_slot_high[e]  <= op_slot_high;
          entry_tag[e]        <= op_tag;
          entry_beat[e]       <= 2'd0;
          entry_slot_phase[e] <= 1'b0;
          entry_opened[e]     <= 1'b0;
          entry_merge[e]      <= op_merge & ~clear_owns;
          entry_match[e]      <= in_match;
          entry_slot_match[e] <= in_slot_match;
        end else begin
          // row matches lag the bank table by a cycle, act_last covers the gap
          entry_match[e]      <= (bank_row[entry_bank[e]] == entry_row[e]);
          entry_slot_match[e] <= (bank_row[entry_slot_bank[e]] == entry_slot_row[e]);
          // a row opened ahead for the other entry also puts the head in progress,
          // because the head issues its column commands first
          if (act_issue && (request_entry == 1'(e) || head == 1'(e))) begin
            entry_opened[e] <= 1'b1;
          end
          if (column_issue && head == 1'(e)) begin
            if (column_last) begin
              entry_valid[e] <= 1'b0;
            end
            if (entry_kind[e] == KIND_WRITE && entry_beat[e] == 2'd3) begin
              entry_slot_phase[e] <= 1'b1;
            end
            entry_beat[e] <= entry_beat[e] + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (load && load_entry == 1'(e) && !clear_owns) begin
        entry_wdata[e] <= op_wdata;
        entry_check[e] <= op_check;
      end
    end
  end

  // row request for the next cycle
  logic [1:0]  target_bank  [4];
  logic [12:0] target_row   [4];
  logic        target_match [4];
  logic        target_pend  [4];
  logic        entry_active [2];
  logic [3:0]  target_conflict;
  logic [3:0]  target_act;
  logic [3:0]  target_pre;
  logic [3:0]  bank_busy;
  logic [3:0]  bank_idle;
  logic        next_valid;
  logic        next_act;
  logic        next_entry;
  logic [1:0]  next_bank;
  logic [12:0] next_row;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_active[e] = entry_valid[e] & ~entry_held[e];
    end

    // targets in issue order: head data, head slot, other data, other slot
    target_bank[0]  = entry_bank[head];
    target_row[0]   = entry_row[head];
    target_match[0] = entry_match[head];
    target_pend[0]  = entry_active[head] & ~entry_slot_phase[head];
    target_bank[1]  = entry_slot_bank[head];
    target_row[1]   = entry_slot_row[head];
    target_match[1] = entry_slot_match[head];
    target_pend[1]  = entry_active[head] & (entry_kind[head] == KIND_WRITE);
    target_bank[2]  = entry_bank[other];
    target_row[2]   = entry_row[other];
    target_match[2] = entry_match[other];
    target_pend[2]  = entry_active[other] & ~entry_slot_phase[other];
    target_bank[3]  = entry_slot_bank[other];
    target_row[3]   = entry_slot_row[other];
    target_match[3] = entry_slot_match[other];
    target_pend[3]  = entry_active[other] & (entry_kind[other] == KIND_WRITE);

    // a bank wanted by an earlier target is left to that target
    for (int j = 0; j < 4; j++) begin
      target_conflict[j] = 1'b0;
      for (int i = 0; i < j; i++) begin
        if (target_pend[i] && target_bank[i] == target_bank[j]) begin
          target_conflict[j] = 1'b1;
        end
      end
    end

    for (int j = 0; j < 4; j++) begin
      target_act[j] = target_pend[j] & ~target_conflict[j]
                    & ~bank_open[target_bank[j]] & act_soon[target_bank[j]];
      target_pre[j] = target_pend[j] & ~target_conflict[j]
                    & bank_open[target_bank[j]] & ~target_match[j]
                    & ~act_last[target_bank[j]] & pre_soon[target_bank[j]];
    end

    // close a row that no known operation wants
    for (int k = 0; k < 4; k++) begin
      bank_busy[k] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (target_pend[j] && target_bank[j] == 2'(k)) begin
          bank_busy[k] = 1'b1;
        end
      end
      bank_idle[k] = bank_open[k] & ~bank_busy[k] & pre_soon[k];
    end

    next_valid = 1'b0;
    next_act   = 1'b0;
    next_entry = 1'b0;
    next_bank  = 2'd0;
    next_row   = 13'd0;
    for (int k = 3; k >= 0; k--) begin
      if (bank_idle[k]) begin
        next_valid = 1'b1;
        next_act   = 1'b0;
        next_bank  = 2'(k);
      end
    end
    for (int j = 3; j >= 0; j--) begin
      if (target_act[j] || target_pre[j]) begin
        next_valid = 1'b1;
        next_act   = target_act[j];
        next_entry = (j < 2) ? head : other;
        next_bank  = target_bank[j];
        next_row   = target_row[j];
      end
    end
  end

  // one row command every other cycle, so the request never sees its own effect late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_act   <= 1'b0;
      request_entry <= 1'b0;
      request_bank  <= 2'd0;
      request_row   <= 13'd0;
    end else begin
      request_valid <= next_valid & run_state & maint_soon & ~row_issue;
      request_act   <= next_act;
      request_entry <= next_entry;
      request_bank  <= next_bank;
      request_row   <= next_row;
    end
  end

  // memory clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_state       <= CLEAR_IDLE;
      clear_pending     <= 1'b0;
      clear_done        <= 1'b0;
      clear_row         <= 13'd0;
      clear_bank        <= 2'd0;
      clear_word        <= 7'd0;
      clear_last_row    <= 13'd0;
      clear_row_last    <= 1'b0;
      clear_range_empty <= 1'b0;
    end else begin
      clear_done        <= 1'b0;
      clear_row_last    <= (clear_row == clear_last_row);
      case (clear_state)
        CLEAR_IDLE: begin
          // register_bank reloads the range at every taken write, so the clear
          // keeps the range of its own command until it ends.
          if (clear_start) begin
            clear_state       <= CLEAR_WAIT;
            clear_pending     <= 1'b1;
            clear_row         <= cfg_clear_first_row;
            clear_last_row    <= cfg_clear_last_row;
            clear_range_empty <= (cfg_clear_first_row > cfg_clear_last_row);
            clear_bank        <= 2'd0;
            clear_word        <= 7'd0;
          end
        end
        CLEAR_WAIT: begin
          if (frontend_idle && !entry_valid[0] && !entry_valid[1] && init_done && !m_drain_req) begin
            clear_state <= clear_range_empty ? CLEAR_FINISH : CLEAR_RUN;
          end
        end
        CLEAR_RUN: begin
          if (clear_load) begin
            clear_word <= clear_word + 7'd1;
            if (clear_word == 7'd127) begin
              clear_bank <= clear_bank + 2'd1;
              if (clear_bank == 2'd3) begin
                clear_row <= clear_row + 13'd1;
                if (clear_row_last) begin
                  clear_state <= CLEAR_FINISH;
                end
              end
            end
          end
        end
        CLEAR_FINISH: begin
          if (!entry_valid[0] && !entry_valid[1]) begin
            clear_state   <= CLEAR_IDLE;
            clear_pending <= 1'b0;
            clear_done    <= 1'b1;
          end
        end
        default: begin
          clear_state <= CLEAR_IDLE;
        end
      endcase
    end
  end

  // read tags in command order
  logic tag_pop;

  always_comb begin
    tag_pop  = captured_rddata_valid & (return_beat == 2'd3);
    rd_valid = captured_rddata_valid;
    rd_data  = captured_rddata;
    rd_last  = tag_pop;
    rd_tag   = tag_queue[tag_read];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write   <= 3'd0;
      tag_read    <= 3'd0;
      tag_count   <= 4'd0;
      return_beat <= 2'd0;
      for (int i = 0; i < 8; i++) begin
        tag_queue[i] <= 8'd0;
      end
    end else begin
      if (read_issue) begin
        tag_queue[tag_write] <= entry_tag[head];
        tag_write            <= tag_write + 3'd1;
      end
      if (captured_rddata_valid) begin
        return_beat <= return_beat + 2'd1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 3'd1;
      end
      if (read_issue && !tag_pop) begin
        tag_count <= tag_count + 4'd1;
      end else if (!read_issue && tag_pop && tag_count != 4'd0) begin
        tag_count <= tag_count - 4'd1;
      end
    end
  end

  // results and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_done      <= 1'b0;
      wr_tag       <= 8'd0;
      seq_idle     <= 1'b0;
      read_history <= 6'd0;
    end else begin
      wr_done      <= slot_issue;
      if (slot_issue) begin
        wr_tag <= entry_tag[head];
      end
      seq_idle     <= ~entry_valid[0] & ~entry_valid[1] & (tag_count == 4'd0)
                    & (bank_open == 4'd0) & ~request_valid & run_state & maint_zero
                    & ~((clear_state == CLEAR_RUN) & ~m_drain_req);
      read_history <= {read_history[4:0], read_issue};
    end
  end

  // command to the port registers
  logic [63:0] beat_data;
  logic [63:0] slot_data;

  always_comb begin
    cmd_cke   = cke;
    cmd_cs_n  = 1'b0;
    cmd_ras_n = ~(act_issue | pre_issue | pre_all_issue | refresh_issue | load_mode_issue);
    cmd_cas_n = ~(column_issue | refresh_issue | load_mode_issue);
    cmd_we_n  = ~(write_issue | pre_issue | pre_all_issue | load_mode_issue);

    if (column_issue) begin
      cmd_bank    = column_bank;
      cmd_address = {4'b0000, column_col};
    end else if (row_issue) begin
      cmd_bank    = request_bank;
      cmd_address = request_act ? request_row : 13'd0;
    end else if (load_mode_issue) begin
      // burst of 4, sequential, single-location writes
      cmd_bank    = 2'd0;
      cmd_address = {3'b000, 1'b1, 2'b00, 1'b0, cfg_cas_latency, 1'b0, 3'b010};
    end else begin
      cmd_bank    = 2'd0;
      cmd_address = pre_all_issue ? 13'h0400 : 13'd0;
    end

    beat_data = entry_wdata[head][64 * entry_beat[head] +: 64];
    if (entry_slot_high[head]) begin
      slot_data = {13'd0, entry_check[head], 32'd0};
    end else begin
      slot_data = {32'd0, 13'd0, entry_check[head]};
    end
    cmd_wrdata_en = write_issue;
    if (entry_kind[head] == KIND_CLEAR) begin
      cmd_wrdata      = 64'd0;
      cmd_wrdata_mask = 8'h00;
    end else if (entry_slot_phase[head]) begin
      cmd_wrdata      = slot_data;
      cmd_wrdata_mask = entry_slot_high[head] ? 8'h0F : 8'hF0;
    end else begin
      cmd_wrdata      = beat_data;
      cmd_wrdata_mask = 8'h00;
    end

    case (mode_cas_latency)
      2'd1:    cmd_rddata_en = |read_history[3:0];
      2'd3:    cmd_rddata_en = |read_history[5:2];
      default: cmd_rddata_en = |read_history[4:1];
    endcase
  end

endmodule
