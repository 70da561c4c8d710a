module register_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        xfer_req,
  input  logic [74:0] xfer_config,
  input  logic [2:0]  xfer_command,
  output logic        xfer_ack,
  output logic [86:0] xfer_snapshot,

  output logic [3:0]  cfg_t_rcd,
  output logic [3:0]  cfg_t_rp,
  output logic [4:0]  cfg_t_ras,
  output logic [4:0]  cfg_t_rc,
  output logic [3:0]  cfg_t_wr,
  output logic [4:0]  cfg_t_rfc,
  output logic [3:0]  cfg_t_mrd,
  output logic [1:0]  cfg_cas_latency,
  output logic [15:0] cfg_t_refi,
  output logic [12:0] cfg_clear_first_row,
  output logic [12:0] cfg_clear_last_row,
  output logic        clear_start,
  output logic        init_start,
  output logic        log_clear,

  input  logic        init_done,
  input  logic        clear_pending,

  output logic        log_snapshot,
  input  logic [15:0] snap_corrected,
  input  logic [15:0] snap_uncorrectable,
  input  logic [31:0] snap_err_addr,
  input  logic [18:0] snap_err_syndrome,
  input  logic [1:0]  snap_err_status
);

  logic       req_sync;
  logic       take;
  logic       snapshot_wait;
  logic       status_init_done;
  logic       status_clear_pending;

  sync_cell #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (req_sync)
  );

  // a request is served once, on its rising edge
  assign take = req_sync & ~xfer_ack & ~log_snapshot & ~snapshot_wait;

  // configuration from the ring, held stable while the request is open
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_t_rcd <= 4'd2;
      cfg_t_rp <= 4'd2;
      cfg_t_ras <= 5'd4;
      cfg_t_rc <= 5'd6;
      cfg_t_wr <= 4'd2;
      cfg_t_rfc <= 5'd6;
      cfg_t_mrd <= 4'd2;
      cfg_cas_latency <= 2'd2;
      cfg_t_refi <= 16'd640;
      cfg_clear_first_row <= 13'd0;
      cfg_clear_last_row <= 13'd8191;
    end else if (take) begin
      cfg_t_rcd <= xfer_config[3:0];
      cfg_t_rp <= xfer_config[7:4];
      cfg_t_ras <= xfer_config[12:8];
      cfg_t_rc <= xfer_config[17:13];
      cfg_t_wr <= xfer_config[21:18];
      cfg_t_rfc <= xfer_config[26:22];
      cfg_t_mrd <= xfer_config[30:27];
      cfg_cas_latency <= xfer_config[32:31];
      cfg_t_refi <= xfer_config[48:33];
      cfg_clear_first_row <= xfer_config[61:49];
      cfg_clear_last_row <= xfer_config[74:62];
    end
  end

  // commands and snapshot in the cycle after the take
  // log_clear and log_snapshot coincide, and error_log counts from zero
  // after the values it copies into the snapshot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_start <= 1'b0;
      log_clear <= 1'b0;
      init_start <= 1'b0;
      log_snapshot <= 1'b0;
      snapshot_wait <= 1'b0;
    end else begin
      clear_start <= take & xfer_command[0];
      log_clear <= take & xfer_command[1];
      init_start <= take & xfer_command[2];
      log_snapshot <= take;
      snapshot_wait <= log_snapshot;
    end
  end

  // status in the snapshot, without reset as in error_log
  always_ff @(posedge clk) begin
    if (log_snapshot) begin
      status_init_done <= init_done;
      status_clear_pending <= clear_pending;
    end
  end

  // acknowledge one cycle after the snapshot is held, drop it with the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_ack <= 1'b0;
    end else if (snapshot_wait) begin
      xfer_ack <= 1'b1;
    end else if (!req_sync) begin
      xfer_ack <= 1'b0;
    end
  end

  assign xfer_snapshot = {status_clear_pending,
                          status_init_done,
                          snap_err_status,
                          snap_err_syndrome,
                          snap_err_addr,
                          snap_uncorrectable,
                          snap_corrected};

endmodule
