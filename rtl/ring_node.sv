module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        xfer_req,
  output logic [74:0] xfer_config,
  output logic [2:0]  xfer_command,
  input  logic        xfer_ack,
  input  logic [86:0] xfer_snapshot
);

  localparam logic [5:0] NODE = 6'h05;

  logic        framed;
  logic        in_valid;
  logic        stage_valid;
  logic        stage_first;
  logic [15:0] stage_data;
  logic        in_first;

  logic        header;
  logic        addressed;
  logic        read_take;
  logic        write_take;
  logic        read_pending;
  logic        write_pending;
  logic [7:0]  index;
  logic        write_strobe;
  logic        launch;
  logic        ack_sync;
  logic        busy;
  logic [15:0] read_value;

  logic [3:0]  t_rcd;
  logic [3:0]  t_rp;
  logic [4:0]  t_ras;
  logic [4:0]  t_rc;
  logic [3:0]  t_wr;
  logic [4:0]  t_rfc;
  logic [3:0]  t_mrd;
  logic [1:0]  cas_latency;
  logic [15:0] t_refi;
  logic [12:0] clear_first_row;
  logic [12:0] clear_last_row;
  logic [74:0] config_now;
  logic [74:0] config_next;
  logic [2:0]  command_next;

  logic [15:0] corrected;
  logic [15:0] uncorrectable;
  logic [31:0] err_addr;
  logic [18:0] err_syndrome;
  logic [1:0]  err_status;
  logic        init_done;
  logic        clear_pending;

  // frame alignment
  // After a reset, words are taken only once an idle cycle has been seen, so
  // that a frame whose header arrived in reset is dropped whole and its data
  // word is not passed on as a header.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
    end else if (!ring_in_valid) begin
      framed <= 1'b1;
    end
  end

  assign in_valid = ring_in_valid & framed;

  // input stage, a valid word after a header is its data word
  assign in_first = in_valid & ~(stage_valid & stage_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_data <= 16'd0;
    end else begin
      stage_valid <= in_valid;
      stage_first <= in_first;
      stage_data <= ring_in_data;
    end
  end

  // header decode
  // A header that already carries an acknowledge was taken by another node
  // with this address and passes unchanged.
  assign header = stage_valid & stage_first;
  assign addressed = header & (stage_data[13:8] == NODE) & ~stage_data[14];
  assign read_take = addressed & ~stage_data[15];
  assign write_take = addressed & stage_data[15] & ~busy;
  assign write_strobe = write_pending & stage_valid & ~stage_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      write_pending <= 1'b0;
      index <= 8'd0;
    end else begin
      read_pending <= read_take;
      write_pending <= write_take;
      if (header) begin
        index <= stage_data[7:0];
      end
    end
  end

  // output stage, two cycles after the input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= stage_valid;
      if (read_take | write_take) begin
        ring_out_data <= stage_data | 16'h4000;
      end else if (read_pending & stage_valid & ~stage_first) begin
        ring_out_data <= read_value;
      end else begin
        ring_out_data <= stage_data;
      end
    end
  end

  // configuration registers
  assign config_now = {clear_last_row,
                       clear_first_row,
                       t_refi,
                       cas_latency,
                       t_mrd,
                       t_rfc,
                       t_wr,
                       t_rc,
                       t_ras,
                       t_rp,
                       t_rcd};

  always_comb begin
    config_next = config_now;
    command_next = 3'd0;
    case (index)
      8'h01: command_next = stage_data[2:0];
      8'h10: config_next[3:0] = stage_data[3:0];
      8'h11: config_next[7:4] = stage_data[3:0];
      8'h12: config_next[12:8] = stage_data[4:0];
      8'h13: config_next[17:13] = stage_data[4:0];
      8'h14: config_next[21:18] = stage_data[3:0];
      8'h15: config_next[26:22] = stage_data[4:0];
      8'h16: config_next[30:27] = stage_data[3:0];
      8'h17: config_next[32:31] = stage_data[1:0];
      8'h18: config_next[48:33] = stage_data;
      8'h19: config_next[61:49] = stage_data[12:0];
      8'h1a: config_next[74:62] = stage_data[12:0];
      default: config_next = config_now;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_rcd <= 4'd2;
      t_rp <= 4'd2;
      t_ras <= 5'd4;
      t_rc <= 5'd6;
      t_wr <= 4'd2;
      t_rfc <= 5'd6;
      t_mrd <= 4'd2;
      cas_latency <= 2'd2;
      t_refi <= 16'd640;
      clear_first_row <= 13'd0;
      clear_last_row <= 13'd8191;
    end else if (write_strobe) begin
      {clear_last_row,
       clear_first_row,
       t_refi,
       cas_latency,
       t_mrd,
       t_rfc,
       t_wr,
       t_rc,
       t_ras,
       t_rp,
       t_rcd} <= config_next;
    end
  end

  // transfer to mclk
  // The held request data has no reset, so that an rclk reset during an open
  // request cannot change what the mclk side may be sampling.
  always_ff @(posedge clk) begin
    if (write_strobe) begin
      xfer_config <= config_next;
      xfer_command <= command_next;
    end
  end

  sync_cell #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_ack),
    .q     (ack_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= 1'b0;
      xfer_req <= 1'b0;
    end else begin
      launch <= write_strobe;
      if (launch) begin
        xfer_req <= 1'b1;
      end else if (ack_sync) begin
        xfer_req <= 1'b0;
      end
    end
  end

  assign busy = write_pending | launch | xfer_req | ack_sync;

  // snapshot shadow registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected <= 16'd0;
      uncorrectable <= 16'd0;
      err_addr <= 32'd0;
      err_syndrome <= 19'd0;
      err_status <= 2'd0;
      init_done <= 1'b0;
      clear_pending <= 1'b0;
    end else if (xfer_req & ack_sync) begin
      {clear_pending,
       init_done,
       err_status,
       err_syndrome,
       err_addr,
       uncorrectable,
       corrected} <= xfer_snapshot;
    end
  end

  // register read
  always_comb begin
    case (index)
      8'h00: read_value = 16'h1ecc;
      8'h02: read_value = {13'd0, clear_pending, init_done, busy};
      8'h03: read_value = corrected;
      8'h04: read_value = uncorrectable;
      8'h05: read_value = err_addr[15:0];
      8'h06: read_value = err_addr[31:16];
      8'h07: read_value = err_syndrome[15:0];
      8'h08: read_value = {6'd0, err_status, 5'd0, err_syndrome[18:16]};
      8'h10: read_value = {12'd0, t_rcd};
      8'h11: read_value = {12'd0, t_rp};
      8'h12: read_value = {11'd0, t_ras};
      8'h13: read_value = {11'd0, t_rc};
      8'h14: read_value = {12'd0, t_wr};
      8'h15: read_value = {11'd0, t_rfc};
      8'h16: read_value = {12'd0, t_mrd};
      8'h17: read_value = {14'd0, cas_latency};
      8'h18: read_value = t_refi;
      8'h19: read_value = {3'd0, clear_first_row};
      8'h1a: read_value = {3'd0, clear_last_row};
      default: read_value = 16'd0;
    endcase
  end

endmodule
