module request_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         drain_req,
  output logic         drain_done,

  input  logic         aw_valid,
  input  logic [45:0]  aw_data,
  output logic         aw_ready,
  input  logic         ar_valid,
  // address bits 2:0 only matter for fixed bursts, which never reach the sdram
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0]  ar_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         ar_ready,
  input  logic         w_valid,
  input  logic [72:0]  w_data,
  output logic         w_ready,
  output logic         b_valid,
  output logic [5:0]   b_data,
  input  logic         b_ready,
  output logic         r_valid,
  output logic [70:0]  r_data,
  input  logic         r_ready,

  output logic         op_valid,
  input  logic         op_ready,
  output logic [1:0]   op_kind,
  output logic [1:0]   op_bank,
  output logic [12:0]  op_row,
  output logic [8:0]   op_col,
  output logic [1:0]   op_slot_bank,
  output logic [12:0]  op_slot_row,
  output logic [8:0]   op_slot_col,
  output logic         op_slot_high,
  output logic [255:0] op_wdata,
  output logic [18:0]  op_check,
  output logic [7:0]   op_tag,
  output logic         op_merge,
  input  logic         rd_valid,
  input  logic [63:0]  rd_data,
  input  logic         rd_last,
  input  logic         wr_done,
  input  logic         clear_pending,
  input  logic         clear_done,
  output logic         frontend_idle,

  output logic         enc_in_valid,
  output logic [255:0] enc_in_data,
  input  logic         enc_out_valid,
  input  logic [18:0]  enc_out_check,

  output logic         dec_in_valid,
  output logic [63:0]  dec_in_data,
  output logic         dec_in_last,
  output logic [18:0]  dec_in_check,
  output logic [7:0]   dec_in_tag,
  input  logic         dec_out_valid,
  input  logic [255:0] dec_out_data,
  input  logic [1:0]   dec_out_status,
  input  logic [18:0]  dec_out_syndrome,
  input  logic [7:0]   dec_out_tag,

  output logic         log_valid,
  output logic [1:0]   log_status,
  output logic [18:0]  log_syndrome,
  output logic [31:0]  log_addr,

  output logic         wdb_wr_en,
  output logic [8:0]   wdb_wr_addr,
  output logic [63:0]  wdb_wr_data,
  output logic [7:0]   wdb_wr_mask,
  output logic         wdb_rd_en,
  output logic [8:0]   wdb_rd_addr,
  input  logic [63:0]  wdb_rd_data,
  output logic         mask_wr_en,
  output logic [9:0]   mask_wr_addr,
  output logic [7:0]   mask_wr_data,
  output logic         mask_rd_en,
  output logic [9:0]   mask_rd_addr,
  input  logic [7:0]   mask_rd_data,
  output logic         rrb_wr_en,
  output logic [8:0]   rrb_wr_addr,
  output logic [63:0]  rrb_wr_data,
  output logic         rrb_rd_en,
  output logic [8:0]   rrb_rd_addr,
  input  logic [63:0]  rrb_rd_data,
  output logic         clb0_wr_en,
  output logic         clb1_wr_en,
  output logic [7:0]   clb_wr_addr,
  output logic [63:0]  clb_wr_data,
  output logic         clb_rd_en,
  output logic [7:0]   clb_rd_addr,
  input  logic [63:0]  clb_rd_data
);

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_FILL  = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;

  localparam logic [1:0] RIF_READ = 2'd0;
  localparam logic [1:0] RIF_FILL = 2'd1;
  localparam logic [1:0] RIF_RMW  = 2'd2;

  // read burst splitting
  logic        ar_have;
  logic [3:0]  ar_id;
  logic [14:0] ar_high;
  logic [8:0]  ar_low;
  logic [8:0]  ar_wrap;
  logic [7:0]  ar_left;
  logic [1:0]  ar_error;
  logic [1:0]  ar_tail;
  logic        ar_first;
  logic [1:0]  ar_burst;
  logic [7:0]  ar_len;
  logic [31:3] ar_addr;
  logic [1:0]  ar_decode_error;

  assign ar_burst = ar_data[1:0];
  assign ar_len   = ar_data[9:2];
  assign ar_addr  = ar_data[41:13];
  assign ar_ready = !ar_have && !flush;

  always_comb begin
    if (ar_burst == 2'd0 || ar_burst == 2'd3) begin
      ar_decode_error = 2'd2;
    end else if (ar_addr[31:14] >= 18'd7281) begin
      ar_decode_error = 2'd3;
    end else begin
      ar_decode_error = 2'd0;
    end
  end

  // beats of the next word operation
  logic [8:0] room_wrap;
  logic [1:0] room_word;
  logic [1:0] span;
  logic [8:0] low_step;
  logic       split_last;

  assign room_word = 2'd3 - ar_low[1:0];
  assign room_wrap = ~ar_low & ar_wrap;

  logic [1:0] room_wrap_short;
  logic [1:0] room_left_short;

  assign room_wrap_short = (room_wrap[8:2] != 7'd0) ? 2'd3 : room_wrap[1:0];
  assign room_left_short = (ar_left[7:2] != 6'd0) ? 2'd3 : ar_left[1:0];

  always_comb begin
    span = room_word;
    if (room_wrap_short < span) begin
      span = room_wrap_short;
    end
    if (room_left_short < span) begin
      span = room_left_short;
    end
  end

  // steps of one to four beats are formed in parallel and then selected
  logic [8:0] low_plus  [4];
  logic [7:0] left_less [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      low_plus[n]  = ar_low + 9'(n + 1);
      left_less[n] = ar_left - 8'(n + 1);
    end
  end

  assign low_step   = (ar_low & ~ar_wrap) | (low_plus[span] & ar_wrap);
  assign split_last = ar_left == 8'(span);

  // read issue queue
  logic [21:0] riq_addr  [4];
  logic [6:0]  riq_index [4];
  logic [1:0]  riq_rp;
  logic [1:0]  riq_wp;
  logic [2:0]  riq_count;
  logic        riq_pop;
  logic        riq_push;
  logic        rb_alloc;
  logic        rb_ready;
  logic [6:0]  rb_index;
  logic        split_go;
  logic        split_first;
  logic        split_close;

  // a wrap burst that starts inside a word comes back to that word at its end,
  // so the word is read once and the closing visit is served from the same entry
  assign split_first = ar_first && ar_tail != 2'd0;
  assign split_close = ar_left < {6'd0, ar_tail};
  assign split_go    = ar_have && !flush && rb_ready && (ar_error != 2'd0 || riq_count < 3'd4);
  assign rb_alloc    = split_go;
  assign riq_push    = split_go && ar_error == 2'd0 && !split_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_have <= 1'b0;
    end else if (flush) begin
      ar_have <= 1'b0;
    end else if (ar_valid && ar_ready) begin
      ar_have <= 1'b1;
    end else if (split_go && (ar_error != 2'd0 || split_last)) begin
      ar_have <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_valid && ar_ready) begin
      ar_id    <= ar_data[45:42];
      ar_high  <= ar_addr[26:12];
      ar_low   <= ar_addr[11:3];
      ar_wrap  <= (ar_burst == 2'd2) ? {1'b0, ar_len} : 9'h1ff;
      ar_left  <= ar_len;
      ar_error <= ar_decode_error;
      ar_tail  <= (ar_burst == 2'd2 && ar_decode_error == 2'd0) ? ar_addr[4:3] & ar_len[1:0] : 2'd0;
      ar_first <= 1'b1;
    end else if (split_go) begin
      ar_low   <= low_step;
      ar_left  <= left_less[span];
      ar_first <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      riq_rp    <= 2'd0;
      riq_wp    <= 2'd0;
      riq_count <= 3'd0;
    end else if (flush) begin
      riq_rp    <= 2'd0;
      riq_wp    <= 2'd0;
      riq_count <= 3'd0;
    end else begin
      if (riq_push) begin
        riq_wp <= riq_wp + 2'd1;
      end
      if (riq_pop) begin
        riq_rp <= riq_rp + 2'd1;
      end
      riq_count <= riq_count + 3'(riq_push) - 3'(riq_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (riq_push) begin
      riq_addr[riq_wp]  <= {ar_high, ar_low[8:2]};
      riq_index[riq_wp] <= rb_index;
    end
  end

  // write side
  logic         wh_known;
  logic         wh_valid;
  logic [21:0]  wh_addr;
  logic         wh_full;
  logic         wh_last;
  logic [3:0]   wh_id;
  logic         we_valid;
  logic [1:0]   we_resp;
  logic [3:0]   we_id;
  logic         wh_pop;
  logic         error_pop;
  logic [255:0] stage_data;
  logic [18:0]  stage_check;
  logic         stage_ready;
  logic         stage_held;
  logic         merge_valid;
  logic         stage_release;

  write_buffer u_write_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .aw_valid      (aw_valid),
    .aw_data       (aw_data),
    .aw_ready      (aw_ready),
    .w_valid       (w_valid),
    .w_data        (w_data),
    .w_ready       (w_ready),
    .head_known    (wh_known),
    .head_valid    (wh_valid),
    .head_addr     (wh_addr),
    .head_full     (wh_full),
    .head_last     (wh_last),
    .head_id       (wh_id),
    .error_valid   (we_valid),
    .error_resp    (we_resp),
    .error_id      (we_id),
    .head_pop      (wh_pop),
    .stage_data    (stage_data),
    .stage_check   (stage_check),
    .stage_ready   (stage_ready),
    .merge_valid   (merge_valid),
    .merge_data    (dec_out_data),
    .stage_release (stage_release),
    .stage_held    (stage_held),
    .enc_in_valid  (enc_in_valid),
    .enc_in_data   (enc_in_data),
    .enc_out_valid (enc_out_valid),
    .enc_out_check (enc_out_check),
    .wdb_wr_en     (wdb_wr_en),
    .wdb_wr_addr   (wdb_wr_addr),
    .wdb_wr_data   (wdb_wr_data),
    .wdb_wr_mask   (wdb_wr_mask),
    .wdb_rd_en     (wdb_rd_en),
    .wdb_rd_addr   (wdb_rd_addr),
    .wdb_rd_data   (wdb_rd_data),
    .mask_wr_en    (mask_wr_en),
    .mask_wr_addr  (mask_wr_addr),
    .mask_wr_data  (mask_wr_data),
    .mask_rd_en    (mask_rd_en),
    .mask_rd_addr  (mask_rd_addr),
    .mask_rd_data  (mask_rd_data)
  );

  // candidate for issue, read queue head or write queue head; the lookups of a
  // write run while its data is still being staged
  logic        select_write;
  logic        cand_valid;
  logic        cand_ready;
  logic        other_valid;
  logic [21:0] cand_addr;
  logic [1:0]  settle;

  assign cand_valid  = select_write ? wh_known : riq_count != 3'd0;
  assign cand_ready  = select_write ? wh_valid : riq_count != 3'd0;
  assign other_valid = select_write ? riq_count != 3'd0 : wh_known;
  assign cand_addr   = select_write ? wh_addr : riq_addr[riq_rp];

  // check line row, first stage
  logic [12:0] s1_check_row;

  always_ff @(posedge clk) begin
    s1_check_row <= 13'd7281 + 13'(cand_addr[21:12]);
  end

  // lookups
  logic [3:0]  pw_lock;
  logic        pw_block;
  logic        pw_full;
  logic [2:0]  pw_index;
  logic        cb_hit;
  logic        cb_filling;
  logic [1:0]  cb_way;
  logic        cb_victim_found;
  logic [1:0]  cb_victim_way;

  // decision
  logic        gate;
  logic        decide;
  logic        read_ok;
  logic        write_ok;
  logic        issue_read;
  logic        issue_fill;
  logic        issue_write;
  logic        issue_rmw;
  logic        issue_any;
  logic        stall;
  logic        switch_select;
  logic        rif_space;
  logic        retire_space;
  logic        write_space;
  logic        rmw_active;
  logic        rmw_write_ready;
  logic        rmw_write_load;
  logic        writes_idle;
  logic        op_drop;

  assign gate = !op_valid && !rmw_active && !clear_pending && !clear_done && !drain_req && !flush
             && rif_space && retire_space && write_space;
  assign decide   = settle == 2'd2 && cand_ready && gate;
  assign read_ok  = !pw_block && !pw_full && (cb_hit || cb_victim_found);
  assign write_ok = !pw_block && !pw_full && !cb_filling && (wh_full || cb_hit || cb_victim_found);

  assign issue_read  = decide && !select_write && read_ok && cb_hit;
  assign issue_write = decide && select_write && write_ok && wh_full;
  assign issue_rmw   = decide && select_write && write_ok && !wh_full && cb_hit;
  assign issue_fill  = decide && !cb_hit && (select_write ? write_ok && !wh_full : read_ok);
  assign issue_any   = issue_read || issue_write || issue_rmw || issue_fill;
  assign stall       = decide && !issue_any;

  assign riq_pop        = issue_read;
  assign error_pop      = we_valid && retire_space && !flush;
  assign wh_pop         = issue_write || issue_rmw || error_pop;
  assign rmw_write_load = rmw_write_ready && !op_valid;

  // a read or fill still held when the flush starts was refused by the drain and is
  // the last one pushed to the reads in flight, so its entry is taken back.
  assign op_drop = flush && op_valid && op_kind != KIND_WRITE;

  assign switch_select = other_valid && (!cand_ready || stall || issue_read || issue_write || issue_rmw);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_write <= 1'b0;
      settle       <= 2'd0;
    end else begin
      if (switch_select) begin
        select_write <= !select_write;
      end
      if (switch_select || issue_any || !cand_valid || clear_pending || clear_done || flush) begin
        settle <= 2'd0;
      end else if (settle != 2'd2) begin
        settle <= settle + 2'd1;
      end
    end
  end

  // word fields of the candidate
  logic [2:0]  cand_word;
  logic [1:0]  cand_bank;
  logic [3:0]  cand_group;
  logic [12:0] cand_row;
  logic [3:0]  cand_set;

  assign cand_word  = cand_addr[2:0];
  assign cand_bank  = cand_addr[4:3];
  assign cand_group = cand_addr[8:5];
  assign cand_row   = cand_addr[21:9];
  assign cand_set   = cand_addr[6:3];

  // operation register
  logic [1:0]  rmw_bank;
  logic [12:0] rmw_row;
  logic [8:0]  rmw_col;
  logic [1:0]  rmw_slot_bank;
  logic [12:0] rmw_slot_row;
  logic [8:0]  rmw_slot_col;
  logic        rmw_slot_high;
  logic [7:0]  rmw_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (flush) begin
      op_valid <= 1'b0;
    end else if (issue_any || rmw_write_load) begin
      op_valid <= 1'b1;
    end else if (op_ready) begin
      op_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_any) begin
      op_merge <= 1'b0;
    end
    if (rmw_write_load) begin
      op_merge <= 1'b1;
    end
    if (issue_read || issue_rmw) begin
      op_kind <= KIND_READ;
      op_bank <= cand_bank;
      op_row  <= cand_row;
      op_col  <= {cand_group, cand_word, 2'b00};
      op_tag  <= issue_rmw ? {2'b10, 3'd0, pw_index} : {1'b0, riq_index[riq_rp]};
    end
    if (issue_fill) begin
      op_kind <= KIND_FILL;
      op_bank <= cand_bank + 2'd2;
      op_row  <= s1_check_row;
      op_col  <= {cand_row[2:0], cand_group, 2'b00};
      op_tag  <= {2'b01, cand_set, cb_victim_way};
    end
    if (issue_write) begin
      op_kind      <= KIND_WRITE;
      op_bank      <= cand_bank;
      op_row       <= cand_row;
      op_col       <= {cand_group, cand_word, 2'b00};
      op_slot_bank <= cand_bank + 2'd2;
      op_slot_row  <= s1_check_row;
      op_slot_col  <= {cand_row[2:0], cand_group, cand_word[2:1]};
      op_slot_high <= cand_word[0];
      op_wdata     <= stage_data;
      op_check     <= stage_check;
      op_tag       <= {2'b11, 3'd0, pw_index};
    end
    if (rmw_write_load) begin
      op_kind      <= KIND_WRITE;
      op_bank      <= rmw_bank;
      op_row       <= rmw_row;
      op_col       <= rmw_col;
      op_slot_bank <= rmw_slot_bank;
      op_slot_row  <= rmw_slot_row;
      op_slot_col  <= rmw_slot_col;
      op_slot_high <= rmw_slot_high;
      op_wdata     <= stage_data;
      op_check     <= stage_check;
      op_tag       <= rmw_tag;
    end
    if (issue_rmw) begin
      rmw_bank      <= cand_bank;
      rmw_row       <= cand_row;
      rmw_col       <= {cand_group, cand_word, 2'b00};
      rmw_slot_bank <= cand_bank + 2'd2;
      rmw_slot_row  <= s1_check_row;
      rmw_slot_col  <= {cand_row[2:0], cand_group, cand_word[2:1]};
      rmw_slot_high <= cand_word[0];
      rmw_tag       <= {2'b11, 3'd0, pw_index};
    end
  end

  // reads in flight, in command order
  localparam int RD = 16;

  logic [1:0]  rif_type    [RD];
  logic [1:0]  rif_way     [RD];
  logic [2:0]  rif_index   [RD];
  logic [6:0]  rif_buffer  [RD];
  logic [21:0] rif_addr    [RD];
  logic [RD-1:0] rif_discard;
  logic [3:0]  rif_rp;
  logic [3:0]  rif_wp;
  logic [4:0]  rif_count;
  logic        rif_push;
  logic        rif_pop;

  assign rif_push  = issue_read || issue_rmw || issue_fill;
  assign rif_space = rif_count < 5'(RD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rif_rp      <= '0;
      rif_wp      <= '0;
      rif_count   <= '0;
      rif_discard <= '0;
    end else begin
      if (flush) begin
        rif_discard <= '1;
      end
      if (rif_push) begin
        rif_wp              <= rif_wp + 4'd1;
        rif_discard[rif_wp] <= 1'b0;
      end else if (op_drop) begin
        rif_wp <= rif_wp - 4'd1;
      end
      if (rif_pop) begin
        rif_rp <= rif_rp + 4'd1;
      end
      rif_count <= rif_count + 5'(rif_push) - 5'(rif_pop) - 5'(op_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (rif_push) begin
      rif_type[rif_wp]   <= issue_fill ? RIF_FILL : (issue_rmw ? RIF_RMW : RIF_READ);
      rif_way[rif_wp]    <= issue_fill ? cb_victim_way : cb_way;
      rif_index[rif_wp]  <= pw_index;
      rif_buffer[rif_wp] <= riq_index[riq_rp];
      rif_addr[rif_wp]   <= cand_addr;
    end
  end

  // returning beats
  logic        rd1_valid;
  logic [63:0] rd1_data;
  logic        rd1_last;
  logic [1:0]  rd1_beat;
  logic [1:0]  head_type;
  logic [21:0] head_addr;
  logic        beat_fill;
  logic        beat_data;
  logic        slot_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd1_valid <= 1'b0;
      rd1_beat  <= 2'd0;
    end else begin
      rd1_valid <= rd_valid;
      if (rd1_valid) begin
        rd1_beat <= rd1_last ? 2'd0 : rd1_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    rd1_data <= rd_data;
    rd1_last <= rd_last;
  end

  assign head_type = rif_type[rif_rp];
  assign head_addr = rif_addr[rif_rp];
  assign beat_fill = rd1_valid && head_type == RIF_FILL;
  assign beat_data = rd1_valid && head_type != RIF_FILL;
  assign slot_read = beat_data && rd1_beat == 2'd0;
  assign rif_pop   = rd1_valid && rd1_last;

  assign dec_in_valid = beat_data;
  assign dec_in_data  = rd1_data;
  assign dec_in_last  = rd1_last;
  assign dec_in_tag   = {head_type == RIF_RMW, rif_buffer[rif_rp]};

  // words in the decoder
  logic [21:0] dq_addr [4];
  logic [3:0]  dq_discard;
  logic [1:0]  dq_rp;
  logic [1:0]  dq_wp;
  logic        dq_push;

  assign dq_push = beat_data && rd1_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dq_rp      <= 2'd0;
      dq_wp      <= 2'd0;
      dq_discard <= 4'd0;
    end else begin
      if (flush) begin
        dq_discard <= 4'hf;
      end
      if (dq_push) begin
        dq_wp             <= dq_wp + 2'd1;
        dq_discard[dq_wp] <= rif_discard[rif_rp] || flush;
      end
      if (dec_out_valid) begin
        dq_rp <= dq_rp + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dq_push) begin
      dq_addr[dq_wp] <= head_addr;
    end
  end

  // decoded words
  logic       result_rmw;
  logic       result_bad;
  logic       word_valid;

  assign result_rmw = dec_out_tag[7];
  assign result_bad = dec_out_status == 2'd2;
  assign word_valid = dec_out_valid && !result_rmw && !dq_discard[dq_rp] && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= dec_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    log_status   <= dec_out_status;
    log_syndrome <= dec_out_syndrome;
    log_addr     <= {5'd0, dq_addr[dq_rp], 5'd0};
  end

  read_buffer u_read_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .flush              (flush),
    .alloc_valid        (rb_alloc),
    .alloc_first        (ar_low[1:0]),
    .alloc_count        (ar_error != 2'd0 ? ar_left : 8'(span)),
    .alloc_last         (ar_error != 2'd0 || split_last),
    .alloc_id           (ar_id),
    .alloc_error        (ar_error),
    .alloc_split_first  (split_first),
    .alloc_split_last   (split_close),
    .alloc_ready        (rb_ready),
    .alloc_index        (rb_index),
    .word_valid         (word_valid),
    .word_index         (dec_out_tag[6:0]),
    .word_data          (dec_out_data),
    .word_uncorrectable (result_bad),
    .r_valid            (r_valid),
    .r_data             (r_data),
    .r_ready            (r_ready),
    .rrb_wr_en          (rrb_wr_en),
    .rrb_wr_addr        (rrb_wr_addr),
    .rrb_wr_data        (rrb_wr_data),
    .rrb_rd_en          (rrb_rd_en),
    .rrb_rd_addr        (rrb_rd_addr),
    .rrb_rd_data        (rrb_rd_data)
  );

  // hazard table, partial writes and write responses
  logic        update_valid;
  logic [3:0]  update_set;
  logic [1:0]  update_way;
  logic [2:0]  update_word;
  logic [18:0] update_check;

  partial_write u_partial_write (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .flush                    (flush),
    .lookup_addr              (cand_addr),
    .lookup_write             (select_write),
    .lookup_lock              (pw_lock),
    .lookup_block             (pw_block),
    .lookup_full              (pw_full),
    .lookup_index             (pw_index),
    .issue_read               (issue_read),
    .issue_write              (issue_write),
    .issue_rmw                (issue_rmw),
    .issue_index              (pw_index),
    .issue_addr               (cand_addr),
    .issue_way                (cb_way),
    .issue_hit                (cb_hit),
    .issue_check              (stage_check),
    .issue_last               (wh_last),
    .issue_id                 (wh_id),
    .error_pop                (error_pop),
    .error_resp               (we_resp),
    .error_id                 (we_id),
    .slot_done                (slot_read),
    .slot_done_index          (rif_index[rif_rp]),
    .slot_done_rmw            (head_type == RIF_RMW),
    .alloc_valid              (issue_fill),
    .alloc_set                (cand_set),
    .alloc_way                (cb_victim_way),
    .rmw_result_valid         (dec_out_valid && result_rmw),
    .rmw_result_uncorrectable (result_bad),
    .merge_valid              (merge_valid),
    .stage_ready              (stage_ready),
    .stage_check              (stage_check),
    .stage_release            (stage_release),
    .rmw_active               (rmw_active),
    .rmw_write_ready          (rmw_write_ready),
    .rmw_write_issue          (rmw_write_load),
    .wr_done                  (wr_done),
    .update_valid             (update_valid),
    .update_set               (update_set),
    .update_way               (update_way),
    .update_word              (update_word),
    .update_check             (update_check),
    .retire_space             (retire_space),
    .write_space              (write_space),
    .writes_idle              (writes_idle),
    .b_valid                  (b_valid),
    .b_data                   (b_data),
    .b_ready                  (b_ready)
  );

  // check line buffer
  check_buffer u_check_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_set     (cand_set),
    .lookup_tag     (cand_addr[21:7]),
    .lookup_lock    (pw_lock),
    .lookup_hit     (cb_hit),
    .lookup_filling (cb_filling),
    .lookup_way     (cb_way),
    .victim_found   (cb_victim_found),
    .victim_way     (cb_victim_way),
    .alloc_valid    (issue_fill),
    .alloc_set      (cand_set),
    .alloc_way      (cb_victim_way),
    .alloc_tag      (cand_addr[21:7]),
    .touch_valid    (issue_fill || ((issue_read || issue_write || issue_rmw) && cb_hit)),
    .touch_set      (cand_set),
    .touch_way      (issue_fill ? cb_victim_way : cb_way),
    .fill_valid     (beat_fill),
    .fill_set       (head_addr[6:3]),
    .fill_way       (rif_way[rif_rp]),
    .fill_beat      (rd1_beat),
    .fill_last      (rd1_last),
    .fill_data      (rd1_data),
    .slot_read      (slot_read),
    .slot_set       (head_addr[6:3]),
    .slot_way       (rif_way[rif_rp]),
    .slot_word      (head_addr[2:0]),
    .slot_check     (dec_in_check),
    .update_valid   (update_valid),
    .update_set     (update_set),
    .update_way     (update_way),
    .update_word    (update_word),
    .update_check   (update_check),
    // a dropped fill leaves its line filling, so every line is invalidated
    .clear_done     (clear_done || (op_drop && op_kind == KIND_FILL)),
    .clb0_wr_en     (clb0_wr_en),
    .clb1_wr_en     (clb1_wr_en),
    .clb_wr_addr    (clb_wr_addr),
    .clb_wr_data    (clb_wr_data),
    .clb_rd_en      (clb_rd_en),
    .clb_rd_addr    (clb_rd_addr),
    .clb_rd_data    (clb_rd_data)
  );

  // clear and drain handshakes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frontend_idle <= 1'b0;
      drain_done    <= 1'b0;
    end else begin
      frontend_idle <= !op_valid && !rmw_active && rif_count == 5'd0 && writes_idle && !issue_any;
      // a partial write whose read is still held has not reached the DFI
      drain_done    <= drain_req && !(rmw_active && !op_valid) && !(op_valid && op_kind == KIND_WRITE) && !issue_any;
    end
  end

  wire unused = &{1'b0, stage_held};

endmodule
