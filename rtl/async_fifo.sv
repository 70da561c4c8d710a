module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_enable,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_enable,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR = $clog2(DEPTH);
  localparam logic [ADDR:0] FULL_DIFFERENCE = {2'b11, {(ADDR - 1){1'b0}}};

  logic [WIDTH-1:0] entries [DEPTH];

  logic [ADDR:0] wr_binary;
  logic [ADDR:0] wr_gray;
  logic [ADDR:0] rd_gray_seen;
  logic          full;
  logic          push;
  logic [ADDR:0] wr_binary_step;
  logic [ADDR:0] wr_gray_step;
  logic          full_if_push;
  logic          full_if_hold;
  logic [ADDR:0] rd_binary;
  logic [ADDR:0] rd_gray;
  logic [ADDR:0] wr_gray_seen;
  logic          empty;
  logic          pop;
  logic [ADDR:0] rd_binary_step;
  logic [ADDR:0] rd_gray_step;
  logic          empty_if_pop;
  logic          empty_if_hold;

  // write side, flags formed before push arrives
  assign wr_ready = wr_enable & ~full;
  assign push = wr_valid & wr_ready;
  assign wr_binary_step = wr_binary + {{ADDR{1'b0}}, 1'b1};
  assign wr_gray_step = wr_binary_step ^ (wr_binary_step >> 1);
  assign full_if_push = (wr_gray_step ^ rd_gray_seen) == FULL_DIFFERENCE;
  assign full_if_hold = (wr_gray ^ rd_gray_seen) == FULL_DIFFERENCE;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
      full <= 1'b0;
    end else begin
      if (push) begin
        wr_binary <= wr_binary_step;
        wr_gray <= wr_gray_step;
      end
      full <= push ? full_if_push : full_if_hold;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      entries[wr_binary[ADDR-1:0]] <= wr_data;
    end
  end

  sync_cell #(
    .WIDTH(ADDR + 1)
  ) u_rd_pointer_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray),
    .q    (rd_gray_seen)
  );

  // read side, flags formed before pop arrives
  assign rd_valid = rd_enable & ~empty;
  assign pop = rd_valid & rd_ready;
  assign rd_binary_step = rd_binary + {{ADDR{1'b0}}, 1'b1};
  assign rd_gray_step = rd_binary_step ^ (rd_binary_step >> 1);
  assign empty_if_pop = rd_gray_step == wr_gray_seen;
  assign empty_if_hold = rd_gray == wr_gray_seen;
  assign rd_data = entries[rd_binary[ADDR-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
      empty <= 1'b1;
    end else begin
      if (pop) begin
        rd_binary <= rd_binary_step;
        rd_gray <= rd_gray_step;
      end
      empty <= pop ? empty_if_pop : empty_if_hold;
    end
  end

  sync_cell #(
    .WIDTH(ADDR + 1)
  ) u_wr_pointer_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_seen)
  );

endmodule
