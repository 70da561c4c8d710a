module encoder
  import bch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 enc_in_valid,
  input  logic [DATA_BITS-1:0] enc_in_data,

  output logic                 enc_out_valid,
  output logic [SLOT_BITS-1:0] enc_out_check
);

  logic data_valid;
  logic [DATA_BITS-1:0] data;
  logic [SLOT_BITS-1:0] check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      enc_out_valid <= 1'b0;
    end else begin
      data_valid <= enc_in_valid;
      enc_out_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enc_in_valid) begin
      data <= enc_in_data;
    end
  end

  // check trees
  for (genvar b = 0; b < SLOT_BITS; b++) begin : trees
    localparam logic [DATA_BITS-1:0] ROW = encoder_row(b);
    assign check[b] = ^(data & ROW);
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      enc_out_check <= check;
    end
  end

endmodule
