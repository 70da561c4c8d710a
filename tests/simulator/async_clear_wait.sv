// A simulator check, not a test of the design: a flop with an asynchronous clear must
// clear when its clear pin falls, also while another process waits on that pin in the
// same time step. Verilator 5.046 skips the clear in that case and clears the flop only
// at the next clock edge; Icarus clears it. The AXI unit bench's test "readies low from
// the moment arst_n falls" waits on arst_n in this way, so its result under Verilator
// depends on this check (tests/axi/run.sh).
module async_clear_flop (
  input  logic clk,
  input  logic rst_n,
  output logic q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 1'b0;
    end else begin
      q <= 1'b1;
    end
  end

endmodule

module async_clear_wait;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic q;
  int errors = 0;

  async_clear_flop u_flop (
    .clk  (clk),
    .rst_n(rst_n),
    .q    (q)
  );

  always #5000 clk = ~clk;

  initial begin
    #1000;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    for (int waiter = 0; waiter < 2; waiter++) begin
      #1300;
      if (q !== 1'b1) begin
        $display("ERROR q %b before the clear", q);
        errors++;
      end
      fork
        rst_n = 1'b0;
        if (waiter == 1) begin
          wait (!rst_n);
          wait (rst_n);
        end
        begin
          #100;
          if (q !== 1'b0) begin
            $display("ERROR q %b 100 ps after the clear fell, %0s", q,
                     waiter == 1 ? "with a process waiting on the pin" : "with no process waiting");
            errors++;
          end
          #20000;
          rst_n = 1'b1;
        end
      join
      repeat (3) @(posedge clk);
    end
    $display("%0s", errors == 0 ? "CLEAR KEPT" : "CLEAR SKIPPED");
    $finish;
  end

endmodule
