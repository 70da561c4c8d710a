module check_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  lookup_set,
  input  logic [14:0] lookup_tag,
  input  logic [3:0]  lookup_lock,
  output logic        lookup_hit,
  output logic        lookup_filling,
  output logic [1:0]  lookup_way,
  output logic        victim_found,
  output logic [1:0]  victim_way,

  input  logic        alloc_valid,
  input  logic [3:0]  alloc_set,
  input  logic [1:0]  alloc_way,
  input  logic [14:0] alloc_tag,
  input  logic        touch_valid,
  input  logic [3:0]  touch_set,
  input  logic [1:0]  touch_way,

  input  logic        fill_valid,
  input  logic [3:0]  fill_set,
  input  logic [1:0]  fill_way,
  input  logic [1:0]  fill_beat,
  input  logic        fill_last,
  input  logic [63:0] fill_data,

  input  logic        slot_read,
  input  logic [3:0]  slot_set,
  input  logic [1:0]  slot_way,
  input  logic [2:0]  slot_word,
  output logic [18:0] slot_check,

  input  logic        update_valid,
  input  logic [3:0]  update_set,
  input  logic [1:0]  update_way,
  input  logic [2:0]  update_word,
  input  logic [18:0] update_check,

  input  logic        clear_done,

  output logic        clb0_wr_en,
  output logic        clb1_wr_en,
  output logic [7:0]  clb_wr_addr,
  output logic [63:0] clb_wr_data,
  output logic        clb_rd_en,
  output logic [7:0]  clb_rd_addr,
  // slot bits 31:19 are ignored on read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] clb_rd_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [1:0] INVALID = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] VALID   = 2'd2;

  logic [14:0] tags   [64];
  logic [1:0]  states [64];
  logic [1:0]  ages   [64];

  // true lru, age 0 is the most recent; a touch is applied a cycle after the
  // issue to keep it off the decision path, and the lookup sees it early
  logic       touch_pending;
  logic [3:0] touch_pending_set;
  logic [1:0] touch_pending_way;

  function automatic logic [7:0] aged(input logic [7:0] set_ages, input logic [1:0] way);
    logic [1:0] age;
    age = set_ages[2*way +: 2];
    aged = set_ages;
    for (int w = 0; w < 4; w++) begin
      if (2'(w) == way) begin
        aged[2*w +: 2] = 2'd0;
      end else if (set_ages[2*w +: 2] < age) begin
        aged[2*w +: 2] = set_ages[2*w +: 2] + 2'd1;
      end
    end
  endfunction

  logic [7:0] pending_ages;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      pending_ages[2*w +: 2] = ages[{touch_pending_set, 2'(w)}];
    end
  end

  // lookup, first stage: the set's ways
  logic [14:0] s1_tags   [4];
  logic [1:0]  s1_states [4];
  logic [7:0]  s1_raw_ages;
  logic        s1_touch;
  logic [1:0]  s1_touch_way;
  logic [14:0] s1_tag;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      s1_tags[w]             <= tags[{lookup_set, 2'(w)}];
      s1_states[w]           <= states[{lookup_set, 2'(w)}];
      s1_raw_ages[2*w +: 2]  <= ages[{lookup_set, 2'(w)}];
    end
    s1_touch     <= touch_pending && touch_pending_set == lookup_set;
    s1_touch_way <= touch_pending_way;
    s1_tag       <= lookup_tag;
  end

  logic [7:0] s1_aged;
  logic [1:0] s1_ages [4];

  always_comb begin
    s1_aged = s1_touch ? aged(s1_raw_ages, s1_touch_way) : s1_raw_ages;
    for (int w = 0; w < 4; w++) begin
      s1_ages[w] = s1_aged[2*w +: 2];
    end
  end

  // lookup, second stage: tag match and victim
  logic [3:0] match;
  logic [3:0] match_filling;
  logic [3:0] eligible;
  logic [3:0] oldest;

  function automatic logic [1:0] way_of(input logic [3:0] onehot);
    way_of = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
    if (onehot[0]) begin
      way_of = 2'd0;
    end
  endfunction

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      match[w] = (s1_states[w] != INVALID) && (s1_tags[w] == s1_tag);
      match_filling[w] = match[w] && (s1_states[w] == FILLING);
      eligible[w] = (s1_states[w] != FILLING) && !lookup_lock[w];
    end
    for (int w = 0; w < 4; w++) begin
      oldest[w] = eligible[w];
      for (int v = 0; v < 4; v++) begin
        if (v != w && eligible[v] && s1_ages[v] > s1_ages[w]) begin
          oldest[w] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_hit     <= |match;
    lookup_filling <= |match_filling;
    lookup_way     <= way_of(match);
    victim_found   <= |eligible;
    victim_way     <= way_of(oldest);
  end

  // line states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        states[i] <= INVALID;
      end
    end else if (clear_done) begin
      for (int i = 0; i < 64; i++) begin
        states[i] <= INVALID;
      end
    end else begin
      if (fill_valid && fill_last) begin
        states[{fill_set, fill_way}] <= VALID;
      end
      if (alloc_valid) begin
        states[{alloc_set, alloc_way}] <= FILLING;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      tags[{alloc_set, alloc_way}] <= alloc_tag;
    end
  end

  // lru update
  logic [7:0] touched_ages;

  assign touched_ages = aged(pending_ages, touch_pending_way);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      touch_pending <= 1'b0;
    end else begin
      touch_pending <= touch_valid;
    end
  end

  always_ff @(posedge clk) begin
    touch_pending_set <= touch_set;
    touch_pending_way <= touch_way;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        ages[i] <= 2'(i);
      end
    end else if (touch_pending) begin
      for (int w = 0; w < 4; w++) begin
        ages[{touch_pending_set, 2'(w)}] <= touched_ages[2*w +: 2];
      end
    end
  end

  // slot updates: a landing fill beat owns port 0, so the update is held
  logic        held_valid;
  logic [7:0]  held_addr;
  logic        held_high;
  logic [18:0] held_check;
  logic        update_now;
  logic        held_now;
  logic [7:0]  update_addr;

  assign update_addr = {update_set, update_way, update_word[2:1]};
  assign held_now    = held_valid && !fill_valid;
  assign update_now  = update_valid && !fill_valid && !held_valid;

  // a line that is reallocated will be overwritten by its fill
  logic update_dropped;

  assign update_dropped = alloc_valid && update_addr[7:2] == {alloc_set, alloc_way};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (clear_done) begin
      held_valid <= 1'b0;
    end else if (update_valid && !update_now && !update_dropped) begin
      held_valid <= 1'b1;
    end else if (held_now) begin
      held_valid <= 1'b0;
    end else if (alloc_valid && held_addr[7:2] == {alloc_set, alloc_way}) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid && !update_now) begin
      held_addr  <= update_addr;
      held_high  <= update_word[0];
      held_check <= update_check;
    end
  end

  // port 0
  always_comb begin
    clb0_wr_en  = 1'b0;
    clb1_wr_en  = 1'b0;
    clb_wr_addr = {fill_set, fill_way, fill_beat};
    clb_wr_data = fill_data;
    if (fill_valid) begin
      clb0_wr_en = 1'b1;
      clb1_wr_en = 1'b1;
    end else if (held_valid) begin
      clb0_wr_en  = !held_high;
      clb1_wr_en  = held_high;
      clb_wr_addr = held_addr;
      clb_wr_data = {13'd0, held_check, 13'd0, held_check};
    end else if (update_valid) begin
      clb0_wr_en  = !update_word[0];
      clb1_wr_en  = update_word[0];
      clb_wr_addr = update_addr;
      clb_wr_data = {13'd0, update_check, 13'd0, update_check};
    end
  end

  // slot read with bypass of updates not yet in the array
  logic [7:0]  slot_addr;
  logic        bypass_held;
  logic        bypass_update;
  logic [1:0]  sr_valid;
  logic        sr_high   [2];
  logic        sr_bypass [2];
  logic [18:0] sr_check  [2];

  assign slot_addr     = {slot_set, slot_way, slot_word[2:1]};
  assign bypass_held   = held_valid && held_addr == slot_addr && held_high == slot_word[0];
  assign bypass_update = update_valid && update_addr == slot_addr && update_word[0] == slot_word[0];
  assign clb_rd_en     = slot_read;
  assign clb_rd_addr   = slot_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sr_valid <= 2'b00;
    end else begin
      sr_valid <= {sr_valid[0], slot_read};
    end
  end

  always_ff @(posedge clk) begin
    sr_high[0]   <= slot_word[0];
    sr_bypass[0] <= bypass_held || bypass_update;
    sr_check[0]  <= bypass_update ? update_check : held_check;
    sr_high[1]   <= sr_high[0];
    sr_bypass[1] <= sr_bypass[0];
    sr_check[1]  <= sr_check[0];
    if (sr_valid[1]) begin
      if (sr_bypass[1]) begin
        slot_check <= sr_check[1];
      end else if (sr_high[1]) begin
        slot_check <= clb_rd_data[50:32];
      end else begin
        slot_check <= clb_rd_data[18:0];
      end
    end
  end

endmodule
