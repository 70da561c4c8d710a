module dfi_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_cke,
  input  logic        cmd_cs_n,
  input  logic        cmd_ras_n,
  input  logic        cmd_cas_n,
  input  logic        cmd_we_n,
  input  logic [1:0]  cmd_bank,
  input  logic [12:0] cmd_address,
  input  logic        cmd_wrdata_en,
  input  logic [63:0] cmd_wrdata,
  input  logic [7:0]  cmd_wrdata_mask,
  input  logic        cmd_rddata_en,
  output logic [63:0] captured_rddata,
  output logic        captured_rddata_valid,

  output logic        dfi_cke,
  output logic        dfi_cs_n,
  output logic        dfi_ras_n,
  output logic        dfi_cas_n,
  output logic        dfi_we_n,
  output logic [1:0]  dfi_bank,
  output logic [12:0] dfi_address,
  output logic        dfi_wrdata_en,
  output logic [63:0] dfi_wrdata,
  output logic [7:0]  dfi_wrdata_mask,
  output logic        dfi_rddata_en,
  input  logic [63:0] dfi_rddata,
  input  logic        dfi_rddata_valid
);

  // command and control, nop with cke low in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfi_cke       <= 1'b0;
      dfi_cs_n      <= 1'b0;
      dfi_ras_n     <= 1'b1;
      dfi_cas_n     <= 1'b1;
      dfi_we_n      <= 1'b1;
      dfi_bank      <= 2'd0;
      dfi_address   <= 13'd0;
      dfi_wrdata_en <= 1'b0;
      dfi_rddata_en <= 1'b0;
    end else begin
      dfi_cke       <= cmd_cke;
      dfi_cs_n      <= cmd_cs_n;
      dfi_ras_n     <= cmd_ras_n;
      dfi_cas_n     <= cmd_cas_n;
      dfi_we_n      <= cmd_we_n;
      dfi_bank      <= cmd_bank;
      dfi_address   <= cmd_address;
      dfi_wrdata_en <= cmd_wrdata_en;
      dfi_rddata_en <= cmd_rddata_en;
    end
  end

  // write data, loaded only with a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfi_wrdata      <= 64'd0;
      dfi_wrdata_mask <= 8'd0;
    end else if (cmd_wrdata_en) begin
      dfi_wrdata      <= cmd_wrdata;
      dfi_wrdata_mask <= cmd_wrdata_mask;
    end
  end

  // read return, straight from the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_rddata_valid <= 1'b0;
    end else begin
      captured_rddata_valid <= dfi_rddata_valid;
    end
  end

  always_ff @(posedge clk) begin
    captured_rddata <= dfi_rddata;
  end

endmodule
