module sram_512x32 (
  input  logic        clk,

  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_mask,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        write_select_n;
  logic        read_select_n;
  logic        read_pending;
  logic [31:0] macro_data;

  // port 0 only writes, so its read data is left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] port0_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_select_n = ~wr_en;
  assign read_select_n = ~rd_en;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (wr_mask),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (port0_data),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (rd_addr),
    .dout1  (macro_data)
  );

  // read data leaves the macro after the falling edge and is held here
  always_ff @(posedge clk) begin
    read_pending <= rd_en;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= macro_data;
    end
  end

endmodule
