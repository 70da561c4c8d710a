module write_buffer #(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  input  logic         aw_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0]  aw_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         aw_ready,
  input  logic         w_valid,
  // the last flag is not needed, the beat count ends the burst
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [72:0]  w_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         w_ready,

  output logic         head_known,
  output logic         head_valid,
  output logic [21:0]  head_addr,
  output logic         head_full,
  output logic         head_last,
  output logic [3:0]   head_id,
  output logic         error_valid,
  output logic [1:0]   error_resp,
  output logic [3:0]   error_id,
  input  logic         head_pop,

  output logic [255:0] stage_data,
  output logic [18:0]  stage_check,
  output logic         stage_ready,
  input  logic         merge_valid,
  input  logic [255:0] merge_data,
  input  logic         stage_release,
  output logic         stage_held,

  output logic         enc_in_valid,
  output logic [255:0] enc_in_data,
  input  logic         enc_out_valid,
  input  logic [18:0]  enc_out_check,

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
  input  logic [7:0]   mask_rd_data
);

  localparam int QW = $clog2(DEPTH);

  // burst being split
  logic        desc_valid;
  logic [3:0]  desc_id;
  logic [14:0] desc_high;
  logic [8:0]  desc_low;
  logic [8:0]  desc_wrap;
  logic [7:0]  desc_left;
  logic [1:0]  desc_error;
  logic [1:0]  desc_tail;
  logic        desc_first;
  logic        op_open;
  logic        op_split;
  logic [QW-1:0] op_slot;
  logic [6:0]  op_entry;

  // a wrap burst that starts inside a word comes back to it at the end, and both
  // visits fill one operation that completes with the last beat, so a reset
  // between them leaves the word as it was
  logic [QW-1:0] split_slot;
  logic [6:0]    split_entry;
  logic [QW-1:0] recent_slot;

  // descriptor decode
  logic [1:0]  aw_burst;
  logic [7:0]  aw_len;
  logic [31:3] aw_addr;
  logic [1:0]  aw_error;
  logic [1:0]  aw_tail;

  assign aw_burst = aw_data[1:0];
  assign aw_len   = aw_data[9:2];
  assign aw_addr  = aw_data[41:13];

  always_comb begin
    if (aw_burst == 2'd0 || aw_burst == 2'd3) begin
      aw_error = 2'd2;
    end else if (aw_addr[31:14] >= 18'd7281) begin
      aw_error = 2'd3;
    end else begin
      aw_error = 2'd0;
    end
  end

  assign aw_tail = (aw_burst == 2'd2 && aw_error == 2'd0) ? aw_addr[4:3] & aw_len[1:0] : 2'd0;

  // operation queue
  logic [QW:0]   q_head_count;
  logic [QW:0]   q_tail_count;
  logic [QW-1:0] q_head;
  logic [QW-1:0] q_tail;
  logic [QW:0]   q_count;

  assign q_head  = q_head_count[QW-1:0];
  assign q_tail  = q_tail_count[QW-1:0];
  assign q_count = q_tail_count - q_head_count;
  logic [DEPTH-1:0] q_complete;
  logic [DEPTH-1:0] q_full;
  logic [DEPTH-1:0] q_last;
  logic [21:0]   q_addr    [DEPTH];
  logic [3:0]    q_present [DEPTH];
  logic [1:0]    q_error   [DEPTH];
  logic [3:0]    q_id      [DEPTH];
  logic [6:0]    q_entry   [DEPTH];

  // buffer entries, allocated and freed in order
  logic [6:0] wdb_alloc;
  logic [6:0] wdb_free;
  logic [7:0] wdb_used;

  // beat intake
  logic       can_open;
  logic       take;
  logic [1:0] beat;
  logic       at_wrap;
  logic       close;
  logic [8:0] low_next;
  logic       in_tail;
  logic       open_new;
  logic       reopen;
  logic       beat_split;

  // registered room check, one opening ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      can_open <= 1'b0;
    end else begin
      can_open <= q_count < (QW+1)'(DEPTH - 1) && wdb_used < 8'd126;
    end
  end

  assign aw_ready = !desc_valid && !flush;
  assign w_ready  = desc_valid && !flush && (op_open || can_open);
  assign take     = w_valid && w_ready;
  assign beat     = desc_low[1:0];
  assign at_wrap  = (desc_low & desc_wrap) == desc_wrap;
  assign close    = desc_left == 8'd0 || (desc_error == 2'd0 && (beat == 2'd3 || at_wrap));
  assign low_next = (desc_low & ~desc_wrap) | ((desc_low + 9'd1) & desc_wrap);

  // beats of the closing visit go back to the first visit's operation
  assign in_tail    = desc_left < {6'd0, desc_tail};
  assign open_new   = take && !op_open && !in_tail;
  assign reopen     = take && !op_open && in_tail;
  assign beat_split = op_open ? op_split : desc_first && desc_tail != 2'd0 && !in_tail;

  logic          w1_valid;
  logic          w1_open;
  logic          w1_close;
  logic          w1_last;
  logic [QW-1:0] w1_slot;
  logic [QW-1:0] w1_recent;
  logic [6:0]    w1_entry;
  logic [1:0]    w1_beat;
  logic [1:0]    w1_error;
  logic [21:0]   w1_addr;
  logic [3:0]    w1_id;
  logic [63:0]   w1_data;
  logic [7:0]    w1_strb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      op_open    <= 1'b0;
      w1_valid   <= 1'b0;
      wdb_alloc  <= 7'd0;
    end else if (flush) begin
      desc_valid <= 1'b0;
      op_open    <= 1'b0;
      w1_valid   <= 1'b0;
      wdb_alloc  <= 7'd0;
    end else begin
      if (aw_valid && aw_ready) begin
        desc_valid <= 1'b1;
      end else if (take && desc_left == 8'd0) begin
        desc_valid <= 1'b0;
      end
      if (take) begin
        op_open <= !close;
        if (open_new && desc_error == 2'd0) begin
          wdb_alloc <= wdb_alloc + 7'd1;
        end
      end
      w1_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_valid && aw_ready) begin
      desc_id    <= aw_data[45:42];
      desc_high  <= aw_addr[26:12];
      desc_low   <= aw_addr[11:3];
      desc_wrap  <= (aw_burst == 2'd2) ? {1'b0, aw_len} : 9'h1ff;
      desc_left  <= aw_len;
      desc_error <= aw_error;
      desc_tail  <= aw_tail;
      desc_first <= 1'b1;
    end else if (take) begin
      desc_low   <= low_next;
      desc_left  <= desc_left - 8'd1;
      desc_first <= 1'b0;
    end
    if (open_new) begin
      op_slot     <= q_tail;
      op_entry    <= wdb_alloc;
      recent_slot <= q_tail;
    end
    if (reopen) begin
      op_slot  <= split_slot;
      op_entry <= split_entry;
    end
    if (take) begin
      op_split <= beat_split;
    end
    if (open_new && desc_first) begin
      split_slot  <= q_tail;
      split_entry <= wdb_alloc;
    end

    // the split word completes only with the burst's last beat
    w1_open   <= open_new;
    w1_close  <= close && !beat_split;
    w1_last   <= desc_left == 8'd0;
    w1_slot   <= op_open ? op_slot : (in_tail ? split_slot : q_tail);
    w1_recent <= open_new ? q_tail : recent_slot;
    w1_entry  <= op_open ? op_entry : (in_tail ? split_entry : wdb_alloc);
    w1_beat   <= beat;
    w1_error  <= desc_error;
    w1_addr   <= {desc_high, desc_low[8:2]};
    w1_id     <= desc_id;
    w1_data   <= w_data[72:9];
    w1_strb   <= w_data[8:1];
  end

  // buffer writes
  assign wdb_wr_en    = w1_valid && w1_error == 2'd0;
  assign wdb_wr_addr  = {w1_entry, w1_beat};
  assign wdb_wr_data  = w1_data;
  assign wdb_wr_mask  = w1_strb;
  assign mask_wr_en   = wdb_wr_en;
  assign mask_wr_addr = {1'b0, w1_entry, w1_beat};
  assign mask_wr_data = w1_strb;

  // staging of the head operation
  typedef enum logic [2:0] {
    STAGE_IDLE,
    STAGE_LOAD,
    STAGE_ENCODE,
    STAGE_READY,
    STAGE_HELD,
    STAGE_MERGE_ENCODE,
    STAGE_MERGED
  } stage_state_t;

  stage_state_t stage_state;
  logic [2:0]   load_count;
  logic [1:0]   capture_valid;
  logic [1:0]   capture_beat [2];
  logic [31:0]  stage_mask;
  logic         stage_full;
  logic         enc_sent;
  logic         head_ready;

  assign head_ready = q_count != 0 && q_complete[q_head];
  assign error_valid = head_ready && q_error[q_head] != 2'd0;
  assign error_resp  = q_error[q_head];
  assign error_id    = q_id[q_head];

  assign head_known  = stage_state == STAGE_LOAD || stage_state == STAGE_ENCODE || stage_state == STAGE_READY;
  assign head_valid  = stage_state == STAGE_READY;
  assign stage_ready = stage_state == STAGE_MERGED;
  assign stage_held  = stage_state == STAGE_HELD || stage_state == STAGE_MERGE_ENCODE || stage_state == STAGE_MERGED;
  assign enc_in_data = stage_data;

  assign wdb_rd_en    = stage_state == STAGE_LOAD && !load_count[2];
  assign wdb_rd_addr  = {q_entry[q_head], load_count[1:0]};
  assign mask_rd_en   = wdb_rd_en;
  assign mask_rd_addr = {1'b0, wdb_rd_addr};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_state   <= STAGE_IDLE;
      load_count    <= 3'd0;
      capture_valid <= 2'd0;
      enc_in_valid  <= 1'b0;
      enc_sent      <= 1'b0;
      wdb_free      <= 7'd0;
    end else begin
      capture_valid <= {capture_valid[0], wdb_rd_en};
      enc_in_valid  <= 1'b0;
      case (stage_state)
        STAGE_IDLE: begin
          if (head_ready && q_error[q_head] == 2'd0 && !flush) begin
            stage_state <= STAGE_LOAD;
            load_count  <= 3'd0;
          end
        end
        STAGE_LOAD: begin
          if (!load_count[2]) begin
            load_count <= load_count + 3'd1;
          end
          if (capture_valid[1] && capture_beat[1] == 2'd3) begin
            wdb_free <= wdb_free + 7'd1;
            if (stage_full) begin
              stage_state  <= STAGE_ENCODE;
              enc_in_valid <= 1'b1;
            end else begin
              stage_state <= STAGE_READY;
            end
          end
        end
        STAGE_ENCODE: begin
          if (enc_out_valid) begin
            stage_state <= STAGE_READY;
          end
        end
        STAGE_READY: begin
          if (head_pop) begin
            stage_state <= stage_full ? STAGE_IDLE : STAGE_HELD;
          end
        end
        STAGE_HELD: begin
          if (stage_release) begin
            stage_state <= STAGE_IDLE;
          end else if (merge_valid) begin
            stage_state  <= STAGE_MERGE_ENCODE;
            enc_sent     <= 1'b0;
          end
        end
        STAGE_MERGE_ENCODE: begin
          enc_sent <= 1'b1;
          if (!enc_sent) begin
            enc_in_valid <= 1'b1;
          end
          if (enc_out_valid) begin
            stage_state <= STAGE_MERGED;
          end
        end
        default: begin
          if (stage_release) begin
            stage_state <= STAGE_IDLE;
          end
        end
      endcase
      if (flush) begin
        wdb_free <= 7'd0;
        if (!stage_held) begin
          stage_state <= STAGE_IDLE;
        end
      end
    end
  end

  // staged word, mask and check bits
  always_ff @(posedge clk) begin
    capture_beat[0] <= load_count[1:0];
    capture_beat[1] <= capture_beat[0];
    if (stage_state == STAGE_IDLE) begin
      stage_full <= q_full[q_head] && q_present[q_head] == 4'hf;
      head_addr  <= q_addr[q_head];
      head_last  <= q_last[q_head];
      head_id    <= q_id[q_head];
    end
    if (capture_valid[1]) begin
      for (int b = 0; b < 4; b++) begin
        if (capture_beat[1] == 2'(b)) begin
          stage_data[64*b +: 64] <= wdb_rd_data;
          stage_mask[8*b +: 8]   <= q_present[q_head][b] ? mask_rd_data : 8'd0;
        end
      end
    end
    if (stage_state == STAGE_HELD && merge_valid) begin
      for (int i = 0; i < 32; i++) begin
        if (!stage_mask[i]) begin
          stage_data[8*i +: 8] <= merge_data[8*i +: 8];
        end
      end
    end
    if (enc_out_valid) begin
      stage_check <= enc_out_check;
    end
  end

  assign head_full = stage_full;

  // operation queue updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_head_count <= '0;
      q_tail_count <= '0;
      q_complete   <= '0;
    end else if (flush) begin
      q_head_count <= '0;
      q_tail_count <= '0;
      q_complete   <= '0;
    end else begin
      if (open_new) begin
        q_complete[q_tail] <= 1'b0;
        q_tail_count       <= q_tail_count + 1'd1;
      end
      if (w1_valid && w1_close) begin
        q_complete[w1_slot] <= 1'b1;
      end
      if (head_pop) begin
        q_head_count <= q_head_count + 1'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w1_valid) begin
      if (w1_open) begin
        q_addr[w1_slot]    <= w1_addr;
        q_present[w1_slot] <= 4'(1) << w1_beat;
        q_full[w1_slot]    <= w1_strb == 8'hff;
        q_error[w1_slot]   <= w1_error;
        q_id[w1_slot]      <= w1_id;
        q_entry[w1_slot]   <= w1_entry;
      end else begin
        q_present[w1_slot][w1_beat] <= 1'b1;
        q_full[w1_slot]             <= q_full[w1_slot] && w1_strb == 8'hff;
      end
    end

    // the burst's response goes with its last operation in queue order, which
    // is not the split word when words lie between its two visits
    if (w1_valid && w1_open) begin
      q_last[w1_slot] <= w1_last;
    end
    if (w1_valid && w1_last) begin
      q_last[w1_recent] <= 1'b1;
    end
  end

  assign wdb_used = {1'b0, wdb_alloc - wdb_free};

endmodule
