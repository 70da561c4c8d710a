module axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,

  input  logic [3:0]  axi_awid,
  input  logic [31:0] axi_awaddr,
  input  logic [7:0]  axi_awlen,
  input  logic [2:0]  axi_awsize,
  input  logic [1:0]  axi_awburst,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [63:0] axi_wdata,
  input  logic [7:0]  axi_wstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  // the burst length from AW decides the last beat
  input  logic        axi_wlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [3:0]  axi_bid,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [3:0]  axi_arid,
  input  logic [31:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        aw_fifo_valid,
  input  logic        aw_fifo_ready,
  output logic [45:0] aw_fifo_data,
  output logic        ar_fifo_valid,
  input  logic        ar_fifo_ready,
  output logic [45:0] ar_fifo_data,
  output logic        w_fifo_valid,
  input  logic        w_fifo_ready,
  output logic [72:0] w_fifo_data,
  input  logic        b_fifo_valid,
  output logic        b_fifo_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // ids, and the last flag of R entries, come from the local queues
  input  logic [5:0]  b_fifo_data,
  input  logic        r_fifo_valid,
  output logic        r_fifo_ready,
  input  logic [70:0] r_fifo_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [1:0] KIND_FIXED = 2'd0;
  localparam logic [1:0] KIND_RUN = 2'd1;
  localparam logic [1:0] KIND_SINGLE = 2'd2;
  localparam logic [1:0] KIND_SPLIT = 2'd3;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // packed descriptor and beat plan of one request
  typedef struct packed {
    logic [31:0] addr;
    logic [7:0]  len;
    logic [1:0]  burst;
    logic [1:0]  kind;
    logic [2:0]  wrap_mask;
    logic [4:0]  beats;
  } plan_t;

  // what the beat logic keeps of a request
  typedef struct packed {
    logic [3:0] id;
    logic [1:0] kind;
    logic [2:0] lane;
    logic [1:0] size;
    logic [7:0] len;
    logic [2:0] wrap_mask;
  } burst_t;

  function automatic logic [2:0] size_mask(input logic [1:0] size);
    case (size)
      2'd0: size_mask = 3'b000;
      2'd1: size_mask = 3'b001;
      2'd2: size_mask = 3'b011;
      default: size_mask = 3'b111;
    endcase
  endfunction

  // kinds: FIXED one entry per transfer, RUN a beat ends at lane 7,
  // SINGLE one beat for the whole burst, SPLIT a narrow wrap that
  // starts inside a beat and comes back to it at the end
  function automatic plan_t plan_burst(
    input logic [31:0] addr,
    input logic [7:0]  len,
    input logic [2:0]  size,
    input logic [1:0]  burst,
    input logic        write
  );
    plan_t       plan;
    logic [2:0]  mask;
    logic [10:0] bytes;
    logic [7:0]  span_beats;
    logic        crosses_page;
    logic [7:0]  container;
    logic [3:0]  beat_mask;
    logic [3:0]  next_index;
    logic        wrap_length_ok;
    logic        aligned;

    mask = size_mask(size[1:0]);
    bytes = {3'b000, len} << size[1:0];
    span_beats = 8'((bytes + {8'd0, addr[2:0] & ~mask}) >> 3);
    crosses_page = ({1'b0, addr[11:3], addr[2:0] & ~mask} + {2'b00, bytes}) > 13'hFFF;
    container = {3'b000, len[4:0] + 5'd1} << size[1:0];
    beat_mask = container[6:3] - 4'd1;
    next_index = (addr[6:3] & ~beat_mask) | ((addr[6:3] + 4'd1) & beat_mask);
    wrap_length_ok = (len == 8'd1) | (len == 8'd3) | (len == 8'd7) | (len == 8'd15);
    aligned = (addr[2:0] & mask) == 3'b000;

    plan.addr = addr;
    plan.len = len;
    plan.burst = 2'd0;
    plan.kind = KIND_FIXED;
    plan.wrap_mask = 3'b111;
    plan.beats = container[7:3];

    // reserved bursts, sizes above 64 bits, page crossings and bad wraps go as FIXED
    if ((burst == 2'd1) && !size[2] && !crosses_page) begin
      plan.addr = {addr[31:3], 3'b000};
      plan.len = span_beats;
      plan.burst = 2'd1;
      plan.kind = KIND_RUN;
    end else if ((burst == 2'd2) && !size[2] && wrap_length_ok && aligned) begin
      if (container[7:4] == 4'd0) begin
        plan.addr = {addr[31:3], 3'b000};
        plan.len = 8'd0;
        plan.burst = 2'd1;
        plan.kind = KIND_SINGLE;
        plan.wrap_mask = container[2:0] - 3'd1;
      end else begin
        plan.addr = {addr[31:3], 3'b000};
        plan.len = {4'd0, beat_mask};
        plan.burst = 2'd2;
        plan.kind = KIND_RUN;
        if (addr[2:0] != 3'b000) begin
          plan.kind = KIND_SPLIT;
          if (write) begin
            plan.addr = {addr[31:7], next_index, 3'b000};
          end
        end
      end
    end

    return plan;
  endfunction

  function automatic logic [7:0] lane_mask(input logic [2:0] lane, input logic [1:0] size);
    logic [2:0] last;
    last = lane | size_mask(size);
    for (int j = 0; j < 8; j++) begin
      lane_mask[j] = (3'(j) >= lane) && (3'(j) <= last);
    end
  endfunction

  function automatic logic [2:0] next_lane(
    input logic [2:0] lane,
    input logic [1:0] size,
    input logic [2:0] wrap_mask
  );
    logic [2:0] step;
    step = (lane & ~size_mask(size)) + (3'd1 << size);
    next_lane = (lane & ~wrap_mask) | (step & wrap_mask);
  endfunction

  logic        online;
  logic        online_next;
  logic        idle;

  logic        aw_ready;
  logic        aw_push;
  logic        aw_pop;
  logic        aw_valid0;
  logic        aw_valid1;
  logic        aw_valid0_next;
  logic        aw_valid1_next;
  logic [48:0] aw_in;
  logic [48:0] aw_slot0;
  logic [48:0] aw_slot1;
  /* verilator lint_off UNUSEDSIGNAL */
  // the beat count of a plan only serves reads
  plan_t       aw_plan;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        ar_ready;
  logic        ar_push;
  logic        ar_pop;
  logic        ar_valid0;
  logic        ar_valid1;
  logic        ar_valid0_next;
  logic        ar_valid1_next;
  logic [48:0] ar_in;
  logic [48:0] ar_slot0;
  logic [48:0] ar_slot1;
  plan_t       ar_plan;

  logic        w_ready;
  logic        w_push;
  logic        w_pop;
  logic        w_valid0;
  logic        w_valid1;
  logic        w_valid0_next;
  logic        w_valid1_next;
  logic [71:0] w_in;
  logic [71:0] w_slot0;
  logic [71:0] w_slot1;
  logic [12:0] w_credit;
  logic [12:0] w_credit_added;
  logic [12:0] w_credit_next;
  logic        w_credit_left;
  logic        w_credit_add;
  logic [7:0]  w_credit_len;

  burst_t      write_queue [16];
  logic [4:0]  wq_tail;
  logic [4:0]  wq_load;
  logic [4:0]  wq_done;
  logic [4:0]  wq_head;
  logic        wq_full;

  burst_t      read_queue [16];
  logic [4:0]  read_beats [16];
  logic [4:0]  rq_tail;
  logic [4:0]  rq_load;
  logic        rq_full;

  logic        w_active;
  logic [1:0]  w_kind;
  logic [2:0]  w_lane;
  logic [1:0]  w_size;
  logic [7:0]  w_left;
  logic [2:0]  w_wrap_mask;
  logic        w_first;
  logic [63:0] w_acc_data;
  logic [7:0]  w_acc_strb;
  logic [63:0] w_hold_data;
  logic [7:0]  w_hold_strb;
  logic        w_final;
  logic [7:0]  w_lanes;
  logic [7:0]  w_strb;
  logic        w_lane_end;
  logic        w_beat_end;
  logic        w_park;
  logic        w_emit;
  logic        w_use_hold;
  logic [63:0] w_out_data;
  logic [7:0]  w_out_strb;
  logic        w_finish;
  logic        w_load;

  logic        b_written;
  logic        b_push;
  logic        b_pop;
  logic        b_valid0;
  logic        b_valid1;
  logic [5:0]  b_in;
  logic [5:0]  b_slot0;
  logic [5:0]  b_slot1;

  logic        r_active;
  logic [3:0]  r_id;
  logic [1:0]  r_kind;
  logic [2:0]  r_lane;
  logic [1:0]  r_size;
  logic [7:0]  r_left;
  logic [2:0]  r_wrap_mask;
  logic [4:0]  r_beats_left;
  logic        r_first;
  logic [63:0] r_first_data;
  logic [1:0]  r_first_resp;
  logic        r_final;
  logic        r_lane_end;
  logic        r_beat_end;
  logic        r_replay;
  logic        r_from_fifo;
  logic        r_step;
  logic        r_fifo_pop;
  logic        r_finish;
  logic        r_load;
  logic [63:0] r_data;
  logic [1:0]  r_resp;

  logic        rout_push;
  logic        rout_pop;
  logic        rout_valid0;
  logic        rout_valid1;
  logic [70:0] rout_in;
  logic [70:0] rout_slot0;
  logic [70:0] rout_slot1;

  // link state: offline answers every accepted request locally, and the
  // slave comes back online only when nothing accepted is left
  assign idle = ~aw_valid0 & ~ar_valid0 & (wq_tail == wq_head) & ~w_active & (rq_tail == rq_load) & ~r_active;
  assign online_next = link_up & (online | idle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      online <= 1'b0;
    end else begin
      online <= online_next;
    end
  end

  // AW input buffer
  assign axi_awready = aw_ready;
  assign aw_push = axi_awvalid & aw_ready;
  assign aw_in = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
  assign aw_valid0_next = aw_pop ? (aw_valid1 | aw_push) : (aw_valid0 | aw_push);
  assign aw_valid1_next = aw_pop ? (aw_valid1 & aw_push) : (aw_valid1 | (aw_valid0 & aw_push));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_valid0 <= 1'b0;
      aw_valid1 <= 1'b0;
      aw_ready <= 1'b0;
    end else begin
      aw_valid0 <= aw_valid0_next;
      aw_valid1 <= aw_valid1_next;
      aw_ready <= online_next & ~aw_valid1_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_pop ? (aw_valid1 | aw_push) : (~aw_valid0 & aw_push)) begin
      aw_slot0 <= (aw_pop & aw_valid1) ? aw_slot1 : aw_in;
    end
    if (aw_push & (aw_pop ? aw_valid1 : aw_valid0)) begin
      aw_slot1 <= aw_in;
    end
  end

  // AW descriptor
  assign aw_plan = plan_burst(aw_slot0[44:13], aw_slot0[12:5], aw_slot0[4:2], aw_slot0[1:0], 1'b1);
  assign wq_full = (wq_tail[3:0] == wq_head[3:0]) & (wq_tail[4] != wq_head[4]);
  assign aw_fifo_valid = aw_valid0 & ~wq_full & online;
  assign aw_fifo_data = {aw_slot0[48:45], aw_plan.addr, aw_plan.len, aw_plan.burst};
  assign aw_pop = aw_valid0 & ~wq_full & (~online | aw_fifo_ready);

  always_ff @(posedge clk) begin
    if (aw_pop) begin
      write_queue[wq_tail[3:0]] <= '{
        id: aw_slot0[48:45],
        kind: aw_plan.kind,
        lane: aw_slot0[15:13],
        size: aw_slot0[3:2],
        len: aw_slot0[12:5],
        wrap_mask: aw_plan.wrap_mask
      };
    end
  end

  // W credit: a beat is taken only for an accepted AW, and the port's
  // wvalid only selects between sums formed from registers
  assign w_credit_added = w_credit + (w_credit_add ? {5'd0, w_credit_len} + 13'd1 : 13'd0);
  assign w_credit_next = w_push ? w_credit_added - 13'd1 : w_credit_added;
  assign w_credit_left = w_push ? (w_credit_added > 13'd1) : (w_credit_added != 13'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_credit <= '0;
      w_credit_add <= 1'b0;
      w_credit_len <= '0;
    end else begin
      w_credit <= w_credit_next;
      w_credit_add <= aw_push;
      w_credit_len <= axi_awlen;
    end
  end

  // W input buffer
  assign axi_wready = w_ready;
  assign w_push = axi_wvalid & w_ready;
  assign w_in = {axi_wdata, axi_wstrb};
  assign w_valid0_next = w_pop ? (w_valid1 | w_push) : (w_valid0 | w_push);
  assign w_valid1_next = w_pop ? (w_valid1 & w_push) : (w_valid1 | (w_valid0 & w_push));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid0 <= 1'b0;
      w_valid1 <= 1'b0;
      w_ready <= 1'b0;
    end else begin
      w_valid0 <= w_valid0_next;
      w_valid1 <= w_valid1_next;
      w_ready <= ~w_valid1_next & w_credit_left;
    end
  end

  always_ff @(posedge clk) begin
    if (w_pop ? (w_valid1 | w_push) : (~w_valid0 & w_push)) begin
      w_slot0 <= (w_pop & w_valid1) ? w_slot1 : w_in;
    end
    if (w_push & (w_pop ? w_valid1 : w_valid0)) begin
      w_slot1 <= w_in;
    end
  end

  // W packing
  assign w_final = w_left == 8'd0;
  assign w_lanes = (w_kind == KIND_FIXED) ? 8'hFF : lane_mask(w_lane, w_size);
  assign w_strb = w_slot0[7:0] & w_lanes;
  assign w_lane_end = (w_lane | size_mask(w_size)) == 3'b111;
  assign w_beat_end = (w_kind == KIND_FIXED) | w_final | (w_kind[0] & w_lane_end);
  assign w_park = (w_kind == KIND_SPLIT) & w_first & w_lane_end;
  assign w_emit = w_beat_end & ~w_park;
  assign w_use_hold = (w_kind == KIND_SPLIT) & w_final;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      w_out_strb[j] = w_strb[j] | w_acc_strb[j] | (w_use_hold & w_hold_strb[j]);
      if (w_strb[j]) begin
        w_out_data[8*j +: 8] = w_slot0[8 + 8*j +: 8];
      end else if (w_acc_strb[j]) begin
        w_out_data[8*j +: 8] = w_acc_data[8*j +: 8];
      end else if (w_use_hold & w_hold_strb[j]) begin
        w_out_data[8*j +: 8] = w_hold_data[8*j +: 8];
      end else begin
        w_out_data[8*j +: 8] = 8'h00;
      end
    end
  end

  assign w_fifo_valid = w_active & w_valid0 & w_emit & online;
  assign w_fifo_data = {w_out_data, w_out_strb, w_final};
  assign w_pop = w_active & w_valid0 & (~w_emit | ~online | w_fifo_ready);
  assign w_finish = w_pop & w_final;
  assign w_load = (~w_active | w_finish) & (wq_load != wq_tail);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_active <= 1'b0;
      wq_load <= '0;
      wq_done <= '0;
    end else begin
      if (w_load) begin
        w_active <= 1'b1;
        wq_load <= wq_load + 5'd1;
      end else if (w_finish) begin
        w_active <= 1'b0;
      end
      if (w_finish) begin
        wq_done <= wq_done + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      w_kind <= write_queue[wq_load[3:0]].kind;
      w_lane <= write_queue[wq_load[3:0]].lane;
      w_size <= write_queue[wq_load[3:0]].size;
      w_left <= write_queue[wq_load[3:0]].len;
      w_wrap_mask <= write_queue[wq_load[3:0]].wrap_mask;
      w_first <= 1'b1;
      w_acc_strb <= '0;
    end else if (w_pop) begin
      if (w_kind != KIND_FIXED) begin
        w_lane <= next_lane(w_lane, w_size, w_wrap_mask);
      end
      w_left <= w_left - 8'd1;
      if (w_beat_end) begin
        w_acc_strb <= '0;
      end else begin
        w_acc_strb <= w_out_strb;
        w_acc_data <= w_out_data;
      end
      if (w_park) begin
        w_hold_strb <= w_out_strb;
        w_hold_data <= w_out_data;
        w_first <= 1'b0;
      end
    end
  end

  // B responses, in AW order and only after the write's last W beat
  assign b_written = wq_head != wq_done;
  assign b_fifo_ready = online & b_written & ~b_valid1;
  assign b_push = ~b_valid1 & b_written & (~online | b_fifo_valid);
  assign b_in = {write_queue[wq_head[3:0]].id, online ? b_fifo_data[1:0] : RESP_SLVERR};
  assign b_pop = b_valid0 & axi_bready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid0 <= 1'b0;
      b_valid1 <= 1'b0;
      wq_tail <= '0;
      wq_head <= '0;
    end else begin
      b_valid0 <= b_pop ? (b_valid1 | b_push) : (b_valid0 | b_push);
      b_valid1 <= b_pop ? (b_valid1 & b_push) : (b_valid1 | (b_valid0 & b_push));
      if (aw_pop) begin
        wq_tail <= wq_tail + 5'd1;
      end
      if (b_push) begin
        wq_head <= wq_head + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_pop ? (b_valid1 | b_push) : (~b_valid0 & b_push)) begin
      b_slot0 <= (b_pop & b_valid1) ? b_slot1 : b_in;
    end
    if (b_push & (b_pop ? b_valid1 : b_valid0)) begin
      b_slot1 <= b_in;
    end
  end

  assign axi_bvalid = b_valid0;
  assign axi_bid = b_slot0[5:2];
  assign axi_bresp = b_slot0[1:0];

  // AR input buffer
  assign axi_arready = ar_ready;
  assign ar_push = axi_arvalid & ar_ready;
  assign ar_in = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};
  assign ar_valid0_next = ar_pop ? (ar_valid1 | ar_push) : (ar_valid0 | ar_push);
  assign ar_valid1_next = ar_pop ? (ar_valid1 & ar_push) : (ar_valid1 | (ar_valid0 & ar_push));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid0 <= 1'b0;
      ar_valid1 <= 1'b0;
      ar_ready <= 1'b0;
    end else begin
      ar_valid0 <= ar_valid0_next;
      ar_valid1 <= ar_valid1_next;
      ar_ready <= online_next & ~ar_valid1_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_pop ? (ar_valid1 | ar_push) : (~ar_valid0 & ar_push)) begin
      ar_slot0 <= (ar_pop & ar_valid1) ? ar_slot1 : ar_in;
    end
    if (ar_push & (ar_pop ? ar_valid1 : ar_valid0)) begin
      ar_slot1 <= ar_in;
    end
  end

  // AR descriptor
  assign ar_plan = plan_burst(ar_slot0[44:13], ar_slot0[12:5], ar_slot0[4:2], ar_slot0[1:0], 1'b0);
  assign rq_full = (rq_tail[3:0] == rq_load[3:0]) & (rq_tail[4] != rq_load[4]);
  assign ar_fifo_valid = ar_valid0 & ~rq_full & online;
  assign ar_fifo_data = {ar_slot0[48:45], ar_plan.addr, ar_plan.len, ar_plan.burst};
  assign ar_pop = ar_valid0 & ~rq_full & (~online | ar_fifo_ready);

  always_ff @(posedge clk) begin
    if (ar_pop) begin
      read_queue[rq_tail[3:0]] <= '{
        id: ar_slot0[48:45],
        kind: ar_plan.kind,
        lane: ar_slot0[15:13],
        size: ar_slot0[3:2],
        len: ar_slot0[12:5],
        wrap_mask: ar_plan.wrap_mask
      };
      read_beats[rq_tail[3:0]] <= ar_plan.beats;
    end
  end

  // R unpacking: one R entry per packed beat, len + 1 transfers out
  assign r_final = r_left == 8'd0;
  assign r_lane_end = (r_lane | size_mask(r_size)) == 3'b111;
  assign r_beat_end = (r_kind == KIND_FIXED) | r_final | (r_kind[0] & r_lane_end);
  assign r_replay = (r_kind == KIND_SPLIT) & (r_beats_left == 5'd0);
  assign r_from_fifo = online & ~r_replay;
  assign r_fifo_ready = r_active & ~rout_valid1 & r_from_fifo & r_beat_end;
  assign r_step = r_active & ~rout_valid1 & (~r_from_fifo | r_fifo_valid);
  assign r_fifo_pop = r_step & r_from_fifo & r_beat_end;
  assign r_finish = r_step & r_final;
  assign r_load = (~r_active | r_finish) & (rq_load != rq_tail);

  always_comb begin
    if (r_replay) begin
      r_data = r_first_data;
      r_resp = r_first_resp;
    end else if (r_from_fifo) begin
      r_data = r_fifo_data[70:7];
      r_resp = r_fifo_data[6:5];
    end else begin
      r_data = 64'd0;
      r_resp = RESP_SLVERR;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_active <= 1'b0;
      rq_tail <= '0;
      rq_load <= '0;
    end else begin
      if (r_load) begin
        r_active <= 1'b1;
        rq_load <= rq_load + 5'd1;
      end else if (r_finish) begin
        r_active <= 1'b0;
      end
      if (ar_pop) begin
        rq_tail <= rq_tail + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_load) begin
      r_id <= read_queue[rq_load[3:0]].id;
      r_kind <= read_queue[rq_load[3:0]].kind;
      r_lane <= read_queue[rq_load[3:0]].lane;
      r_size <= read_queue[rq_load[3:0]].size;
      r_left <= read_queue[rq_load[3:0]].len;
      r_wrap_mask <= read_queue[rq_load[3:0]].wrap_mask;
      r_beats_left <= read_beats[rq_load[3:0]];
      r_first <= 1'b1;
    end else if (r_step) begin
      if (r_kind != KIND_FIXED) begin
        r_lane <= next_lane(r_lane, r_size, r_wrap_mask);
      end
      r_left <= r_left - 8'd1;
      if (r_fifo_pop) begin
        r_beats_left <= r_beats_left - 5'd1;
        r_first <= 1'b0;
      end
      if (r_fifo_pop & r_first) begin
        r_first_data <= r_fifo_data[70:7];
        r_first_resp <= r_fifo_data[6:5];
      end
    end
  end

  // R output buffer
  assign rout_push = r_step;
  assign rout_in = {r_id, r_data, r_resp, r_final};
  assign rout_pop = rout_valid0 & axi_rready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rout_valid0 <= 1'b0;
      rout_valid1 <= 1'b0;
    end else begin
      rout_valid0 <= rout_pop ? (rout_valid1 | rout_push) : (rout_valid0 | rout_push);
      rout_valid1 <= rout_pop ? (rout_valid1 & rout_push) : (rout_valid1 | (rout_valid0 & rout_push));
    end
  end

  always_ff @(posedge clk) begin
    if (rout_pop ? (rout_valid1 | rout_push) : (~rout_valid0 & rout_push)) begin
      rout_slot0 <= (rout_pop & rout_valid1) ? rout_slot1 : rout_in;
    end
    if (rout_push & (rout_pop ? rout_valid1 : rout_valid0)) begin
      rout_slot1 <= rout_in;
    end
  end

  assign axi_rvalid = rout_valid0;
  assign axi_rid = rout_slot0[70:67];
  assign axi_rdata = rout_slot0[66:3];
  assign axi_rresp = rout_slot0[2:1];
  assign axi_rlast = rout_slot0[0];

endmodule
