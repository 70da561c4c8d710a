module read_buffer #(
  parameter int ENTRIES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  input  logic         alloc_valid,
  input  logic [1:0]   alloc_first,
  input  logic [7:0]   alloc_count,
  input  logic         alloc_last,
  input  logic [3:0]   alloc_id,
  input  logic [1:0]   alloc_error,
  input  logic         alloc_split_first,
  input  logic         alloc_split_last,
  output logic         alloc_ready,
  output logic [6:0]   alloc_index,

  input  logic         word_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]   word_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] word_data,
  input  logic         word_uncorrectable,

  output logic         r_valid,
  output logic [70:0]  r_data,
  input  logic         r_ready,

  output logic         rrb_wr_en,
  output logic [8:0]   rrb_wr_addr,
  output logic [63:0]  rrb_wr_data,
  output logic         rrb_rd_en,
  output logic [8:0]   rrb_rd_addr,
  input  logic [63:0]  rrb_rd_data
);

  localparam int EW = $clog2(ENTRIES);

  // entries in request order
  logic [EW:0]   tail_count;
  logic [EW:0]   head_count;
  logic [EW-1:0] tail;
  logic [EW-1:0] head;
  logic [EW:0]   used;
  logic [ENTRIES-1:0] done;
  logic [ENTRIES-1:0] last;
  logic [ENTRIES-1:0] is_error;
  logic [ENTRIES-1:0] split_first;
  logic [ENTRIES-1:0] split_last;
  logic [1:0]    first [ENTRIES];
  logic [7:0]    count [ENTRIES];
  logic [1:0]    resp  [ENTRIES];
  logic [3:0]    id    [ENTRIES];

  assign tail        = tail_count[EW-1:0];
  assign head        = head_count[EW-1:0];
  assign used        = tail_count - head_count;
  assign alloc_index = 7'(tail);

  // the closing visit of a split wrap word drains from the entry of its first
  // visit, so that entry is not handed out again before the closing visit drains
  logic [EW-1:0] split_entry;
  logic [1:0]    split_resp;
  logic          split_hold;

  assign alloc_ready = used < (EW+1)'(ENTRIES) && !(split_hold && tail == split_entry);

  // corrected words into the buffer, one beat per cycle
  logic [255:0]  word_hold;
  logic [EW-1:0] word_entry;
  logic          word_bad;
  logic [1:0]    word_beat;
  logic          word_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_busy <= 1'b0;
      word_beat <= 2'd0;
    end else if (flush) begin
      word_busy <= 1'b0;
      word_beat <= 2'd0;
    end else if (word_valid) begin
      word_busy <= 1'b1;
      word_beat <= 2'd0;
    end else if (word_busy) begin
      word_beat <= word_beat + 2'd1;
      if (word_beat == 2'd3) begin
        word_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      word_hold  <= word_data;
      word_entry <= EW'(word_index);
      word_bad   <= word_uncorrectable;
    end
  end

  assign rrb_wr_en   = word_busy;
  assign rrb_wr_addr = {7'(word_entry), word_beat};
  assign rrb_wr_data = word_hold[64*word_beat +: 64];

  // drain to the r fifo
  logic [7:0]  drain_beat;
  logic        drain_go;
  logic        drain_end;
  logic [2:0]  credit;
  logic        pipe_valid [2];
  logic        pipe_error [2];
  logic [6:0]  pipe_tail  [2];
  logic        r_pop;
  logic        fifo_push;
  logic [70:0] fifo_word;
  logic [EW-1:0] drain_entry;
  logic [1:0]  drain_resp;

  assign drain_go  = done[head] && credit != 3'd0;
  assign drain_end = drain_beat == count[head];
  assign drain_entry = split_last[head] ? split_entry : head;
  assign drain_resp  = split_last[head] ? split_resp : resp[head];
  assign rrb_rd_en   = drain_go && !is_error[head];
  assign rrb_rd_addr = {7'(drain_entry), first[head] + drain_beat[1:0]};
  assign r_pop     = r_valid && r_ready;
  assign fifo_push = pipe_valid[1];
  assign fifo_word = {pipe_error[1] ? 64'd0 : rrb_rd_data, pipe_tail[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_count    <= '0;
      head_count    <= '0;
      done          <= '0;
      drain_beat    <= 8'd0;
      credit        <= 3'd4;
      pipe_valid[0] <= 1'b0;
      pipe_valid[1] <= 1'b0;
      split_hold    <= 1'b0;
    end else if (flush) begin
      tail_count    <= '0;
      head_count    <= '0;
      done          <= '0;
      drain_beat    <= 8'd0;
      credit        <= 3'd4;
      pipe_valid[0] <= 1'b0;
      pipe_valid[1] <= 1'b0;
      split_hold    <= 1'b0;
    end else begin
      // the closing visit needs no word of its own, its first visit drains before it
      if (alloc_valid) begin
        done[tail] <= alloc_error != 2'd0 || alloc_split_last;
        tail_count <= tail_count + 1'd1;
      end
      if (word_busy && word_beat == 2'd3) begin
        done[word_entry] <= 1'b1;
      end
      if (drain_go) begin
        if (drain_end) begin
          drain_beat <= 8'd0;
          done[head] <= 1'b0;
          head_count <= head_count + 1'd1;
        end else begin
          drain_beat <= drain_beat + 8'd1;
        end
      end
      if (drain_go && drain_end && split_first[head]) begin
        split_hold <= 1'b1;
      end
      if (drain_go && drain_end && split_last[head]) begin
        split_hold <= 1'b0;
      end
      credit        <= credit - 3'(drain_go) + 3'(r_pop);
      pipe_valid[0] <= drain_go;
      pipe_valid[1] <= pipe_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      first[tail]       <= alloc_first;
      count[tail]       <= alloc_count;
      last[tail]        <= alloc_last;
      id[tail]          <= alloc_id;
      is_error[tail]    <= alloc_error != 2'd0;
      resp[tail]        <= alloc_error;
      split_first[tail] <= alloc_split_first;
      split_last[tail]  <= alloc_split_last;
    end
    if (drain_go && split_first[head]) begin
      split_entry <= head;
      split_resp  <= resp[head];
    end
    if (word_busy && word_beat == 2'd3) begin
      resp[word_entry] <= word_bad ? 2'd2 : 2'd0;
    end
    pipe_error[0] <= is_error[head];
    pipe_tail[0]  <= {drain_resp, last[head] && drain_end, id[head]};
    pipe_error[1] <= pipe_error[0];
    pipe_tail[1]  <= pipe_tail[0];
  end

  // output queue, sized to the credits
  logic [70:0] fifo_data [4];
  logic [1:0]  fifo_rp;
  logic [1:0]  fifo_wp;
  logic [2:0]  fifo_count;

  assign r_valid = fifo_count != 3'd0;
  assign r_data  = fifo_data[fifo_rp];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_rp    <= 2'd0;
      fifo_wp    <= 2'd0;
      fifo_count <= 3'd0;
    end else if (flush) begin
      fifo_rp    <= 2'd0;
      fifo_wp    <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_wp <= fifo_wp + 2'd1;
      end
      if (r_pop) begin
        fifo_rp <= fifo_rp + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(r_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_wp] <= fifo_word;
    end
  end

endmodule
