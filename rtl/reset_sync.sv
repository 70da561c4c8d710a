module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // The pin's level gates the output as well as clearing the flops, so the
  // domain enters reset with the pin even when a simulator drops the clear
  // edge. Verilator does so when a testbench waits on the same pin in the time
  // step of its fall. In scan test the pin acts alone.
  assign rst_out_n = rst_in_n & (test_mode | second);

endmodule
