module partial_write #(
  parameter int RETIRE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic [21:0] lookup_addr,
  input  logic        lookup_write,
  output logic [3:0]  lookup_lock,
  output logic        lookup_block,
  output logic        lookup_full,
  output logic [2:0]  lookup_index,

  input  logic        issue_read,
  input  logic        issue_write,
  input  logic        issue_rmw,
  input  logic [2:0]  issue_index,
  input  logic [21:0] issue_addr,
  input  logic [1:0]  issue_way,
  input  logic        issue_hit,
  input  logic [18:0] issue_check,
  input  logic        issue_last,
  input  logic [3:0]  issue_id,

  input  logic        error_pop,
  input  logic [1:0]  error_resp,
  input  logic [3:0]  error_id,

  input  logic        slot_done,
  input  logic [2:0]  slot_done_index,
  input  logic        slot_done_rmw,

  input  logic        alloc_valid,
  input  logic [3:0]  alloc_set,
  input  logic [1:0]  alloc_way,

  input  logic        rmw_result_valid,
  input  logic        rmw_result_uncorrectable,
  output logic        merge_valid,
  input  logic        stage_ready,
  input  logic [18:0] stage_check,
  output logic        stage_release,
  output logic        rmw_active,
  output logic        rmw_write_ready,
  input  logic        rmw_write_issue,

  input  logic        wr_done,
  output logic        update_valid,
  output logic [3:0]  update_set,
  output logic [1:0]  update_way,
  output logic [2:0]  update_word,
  output logic [18:0] update_check,

  output logic        retire_space,
  output logic        write_space,
  output logic        writes_idle,

  output logic        b_valid,
  output logic [5:0]  b_data,
  input  logic        b_ready
);

  localparam int RW = $clog2(RETIRE_DEPTH);

  // hazard table
  logic [7:0]  table_valid;
  logic [7:0]  table_write;
  logic [7:0]  table_lock;
  logic [21:0] table_addr [8];
  logic [1:0]  table_way  [8];

  // lookup, first stage: compares
  logic [7:0] s1_match;
  logic [7:0] s1_match_write;
  logic       s1_write;
  logic       s1_full;
  logic [2:0] s1_index;
  logic [2:0] free_index;

  always_comb begin
    free_index = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (!table_valid[e]) begin
        free_index = 3'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      s1_match[e]       <= table_valid[e] && table_addr[e] == lookup_addr;
      s1_match_write[e] <= table_valid[e] && table_write[e] && table_addr[e] == lookup_addr;
    end
    for (int w = 0; w < 4; w++) begin
      lookup_lock[w] <= 1'b0;
      for (int e = 0; e < 8; e++) begin
        if (table_valid[e] && table_lock[e] && table_addr[e][6:3] == lookup_addr[6:3] && table_way[e] == 2'(w)) begin
          lookup_lock[w] <= 1'b1;
        end
      end
    end
    s1_write <= lookup_write;
    s1_full  <= &table_valid;
    s1_index <= free_index;
  end

  // lookup, second stage
  always_ff @(posedge clk) begin
    lookup_block <= s1_write ? |s1_match : |s1_match_write;
    lookup_full  <= s1_full;
    lookup_index <= s1_index;
  end

  // write in flight, in command order
  localparam int FD = 4;

  logic [1:0]  wif_rp;
  logic [1:0]  wif_wp;
  logic [2:0]  wif_count;
  logic [2:0]  wif_index   [FD];
  logic [RW-1:0] wif_retire [FD];
  logic [FD-1:0] wif_hit;
  logic [FD-1:0] wif_discard;
  logic [21:0] wif_addr    [FD];
  logic [1:0]  wif_way     [FD];
  logic [18:0] wif_check   [FD];

  // partial write sequence
  typedef enum logic [1:0] {
    RMW_IDLE,
    RMW_READ,
    RMW_MERGE,
    RMW_OFFER
  } rmw_state_t;

  rmw_state_t  rmw_state;
  logic [2:0]  rmw_index;
  logic [RW-1:0] rmw_retire;
  logic [21:0] rmw_addr;
  logic [1:0]  rmw_way;
  logic        rmw_flushed;
  logic        rmw_abandon;

  assign rmw_active      = rmw_state != RMW_IDLE;
  assign rmw_write_ready = rmw_state == RMW_OFFER;
  // the flush comes only after the drain, so a partial write still in RMW_READ has
  // not issued its read and is abandoned with it
  assign rmw_abandon     = rmw_state == RMW_READ && (flush || (rmw_result_valid && rmw_result_uncorrectable));
  assign merge_valid     = rmw_state == RMW_READ && rmw_result_valid && !rmw_result_uncorrectable;
  assign stage_release   = rmw_abandon || (rmw_state == RMW_OFFER && rmw_write_issue);

  // retire queue
  logic [RW-1:0] ret_rp;
  logic [RW-1:0] ret_wp;
  logic [RW:0]   ret_count;
  logic [RETIRE_DEPTH-1:0] ret_done;
  logic [1:0]    ret_resp [RETIRE_DEPTH];
  logic [RETIRE_DEPTH-1:0] ret_last;
  logic [3:0]    ret_id   [RETIRE_DEPTH];
  logic [1:0]    ret_acc;
  logic          ret_push;
  logic          ret_pop;
  logic [1:0]    ret_worst;

  assign ret_push  = issue_write || issue_rmw || error_pop;
  assign ret_worst = (ret_resp[ret_rp] > ret_acc) ? ret_resp[ret_rp] : ret_acc;
  assign ret_pop   = ret_count != 0 && ret_done[ret_rp] && !(ret_last[ret_rp] && b_valid && !b_ready);

  assign retire_space = ret_count < (RW+1)'(RETIRE_DEPTH - 1);
  assign write_space  = wif_count < 3'(FD - 1);
  assign writes_idle  = wif_count == 0;

  // completion of the oldest write
  logic wif_pop;

  assign wif_pop      = wr_done && wif_count != 0;
  assign update_valid = wif_pop && wif_hit[wif_rp];
  assign update_set   = wif_addr[wif_rp][6:3];
  assign update_way   = wif_way[wif_rp];
  assign update_word  = wif_addr[wif_rp][2:0];
  assign update_check = wif_check[wif_rp];

  // table updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 8'd0;
      table_lock  <= 8'd0;
      table_write <= 8'd0;
    end else if (flush) begin
      table_valid <= 8'd0;
      table_lock  <= 8'd0;
    end else begin
      if (issue_read || issue_write || issue_rmw) begin
        table_valid[issue_index] <= 1'b1;
        table_write[issue_index] <= issue_write || issue_rmw;
        table_lock[issue_index]  <= issue_read || issue_rmw;
      end
      if (slot_done) begin
        if (slot_done_rmw) begin
          table_lock[slot_done_index] <= 1'b0;
        end else begin
          table_valid[slot_done_index] <= 1'b0;
        end
      end
      if (wif_pop) begin
        table_valid[wif_index[wif_rp]] <= 1'b0;
      end
      if (rmw_abandon) begin
        table_valid[rmw_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read || issue_write || issue_rmw) begin
      table_addr[issue_index] <= issue_addr;
      table_way[issue_index]  <= issue_way;
    end
  end

  // partial write sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_state   <= RMW_IDLE;
      rmw_flushed <= 1'b0;
    end else begin
      case (rmw_state)
        RMW_IDLE: begin
          if (issue_rmw) begin
            rmw_state   <= RMW_READ;
            rmw_flushed <= flush;
          end
        end
        RMW_READ: begin
          if (rmw_abandon) begin
            rmw_state <= RMW_IDLE;
          end else if (merge_valid) begin
            rmw_state <= RMW_MERGE;
          end
        end
        RMW_MERGE: begin
          if (stage_ready) begin
            rmw_state <= RMW_OFFER;
          end
        end
        default: begin
          if (rmw_write_issue) begin
            rmw_state <= RMW_IDLE;
          end
        end
      endcase
      if (flush && rmw_state != RMW_IDLE) begin
        rmw_flushed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_rmw) begin
      rmw_index  <= issue_index;
      rmw_retire <= ret_wp;
      rmw_addr   <= issue_addr;
      rmw_way    <= issue_way;
    end
  end

  // write in flight
  logic          wif_push;
  logic [2:0]    push_index;
  logic [RW-1:0] push_retire;
  logic [21:0]   push_addr;
  logic [1:0]    push_way;
  logic          push_hit;
  logic          push_discard;
  logic [18:0]   push_check;

  assign wif_push = issue_write || (rmw_state == RMW_OFFER && rmw_write_issue);

  always_comb begin
    if (issue_write) begin
      push_index   = issue_index;
      push_retire  = ret_wp;
      push_addr    = issue_addr;
      push_way     = issue_way;
      push_hit     = issue_hit;
      push_discard = flush;
      push_check   = issue_check;
    end else begin
      push_index   = rmw_index;
      push_retire  = rmw_retire;
      push_addr    = rmw_addr;
      push_way     = rmw_way;
      push_hit     = 1'b1;
      push_discard = rmw_flushed || flush;
      push_check   = stage_check;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wif_rp      <= 2'd0;
      wif_wp      <= 2'd0;
      wif_count   <= 3'd0;
      wif_hit     <= '0;
      wif_discard <= '0;
    end else begin
      for (int e = 0; e < FD; e++) begin
        if (alloc_valid && wif_addr[e][6:3] == alloc_set && wif_way[e] == alloc_way) begin
          wif_hit[e] <= 1'b0;
        end
        if (flush) begin
          wif_discard[e] <= 1'b1;
        end
      end
      if (wif_push) begin
        wif_hit[wif_wp]     <= push_hit;
        wif_discard[wif_wp] <= push_discard;
        wif_wp              <= wif_wp + 2'd1;
      end
      if (wif_pop) begin
        wif_rp <= wif_rp + 2'd1;
      end
      wif_count <= wif_count + 3'(wif_push) - 3'(wif_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (wif_push) begin
      wif_index[wif_wp]  <= push_index;
      wif_retire[wif_wp] <= push_retire;
      wif_addr[wif_wp]   <= push_addr;
      wif_way[wif_wp]    <= push_way;
      wif_check[wif_wp]  <= push_check;
    end
  end

  // retire queue and write responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_rp    <= '0;
      ret_wp    <= '0;
      ret_count <= '0;
      ret_done  <= '0;
      ret_acc   <= 2'd0;
      b_valid   <= 1'b0;
    end else if (flush) begin
      ret_rp    <= '0;
      ret_wp    <= '0;
      ret_count <= '0;
      ret_done  <= '0;
      ret_acc   <= 2'd0;
      b_valid   <= 1'b0;
    end else begin
      if (ret_push) begin
        ret_done[ret_wp] <= error_pop;
        ret_wp           <= ret_wp + 1'd1;
      end
      if (wif_pop && !wif_discard[wif_rp]) begin
        ret_done[wif_retire[wif_rp]] <= 1'b1;
      end
      if (rmw_abandon && !rmw_flushed) begin
        ret_done[rmw_retire] <= 1'b1;
      end
      if (b_valid && b_ready) begin
        b_valid <= 1'b0;
      end
      if (ret_pop) begin
        ret_rp <= ret_rp + 1'd1;
        if (ret_last[ret_rp]) begin
          b_valid <= 1'b1;
          ret_acc <= 2'd0;
        end else begin
          ret_acc <= ret_worst;
        end
      end
      ret_count <= ret_count + (RW+1)'(ret_push) - (RW+1)'(ret_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (ret_push) begin
      ret_last[ret_wp] <= error_pop || issue_last;
      ret_id[ret_wp]   <= error_pop ? error_id : issue_id;
      ret_resp[ret_wp] <= error_pop ? error_resp : 2'd0;
    end
    if (rmw_abandon) begin
      ret_resp[rmw_retire] <= 2'd2;
    end
    if (ret_pop && ret_last[ret_rp]) begin
      b_data <= {ret_id[ret_rp], ret_worst};
    end
  end

endmodule
