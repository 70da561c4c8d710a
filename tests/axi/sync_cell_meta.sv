module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;
  int               late [WIDTH];
  int               slow_edges;
  bit               random_late;
  bit               always_late;

  // a change is caught late: by one edge on a coin toss with +meta=1, or by
  // +slow_edges edges in every instance whose path contains +slow=TEXT
  initial begin
    string pattern;
    string path;
    int    meta;
    path = $sformatf("%m");
    random_late = $value$plusargs("meta=%d", meta) && meta != 0;
    always_late = 1'b0;
    if (!$value$plusargs("slow_edges=%d", slow_edges)) slow_edges = 1;
    if ($value$plusargs("slow=%s", pattern)) begin
      for (int i = 0; i + pattern.len() <= path.len(); i++) begin
        if (path.substr(i, i + pattern.len() - 1) == pattern) begin
          always_late = 1'b1;
        end
      end
    end
    if (always_late) begin
      $display("note: %s resolves %0d edges late", path, slow_edges);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
      second <= '0;
      for (int i = 0; i < WIDTH; i++) late[i] = -1;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] == first[i]) begin
          late[i] = -1;
        end else begin
          if (late[i] < 0) late[i] = always_late ? slow_edges : (random_late ? int'($urandom_range(1)) : 0);
          if (late[i] == 0) begin
            first[i] <= d[i];
            late[i] = -1;
          end else begin
            late[i] = late[i] - 1;
          end
        end
      end
      second <= first;
    end
  end

  assign q = second;

endmodule
