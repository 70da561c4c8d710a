module error_log (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        log_valid,
  input  logic [1:0]  log_status,
  input  logic [18:0] log_syndrome,
  input  logic [31:0] log_addr,

  input  logic        log_clear,
  input  logic        log_snapshot,

  output logic [15:0] snap_corrected,
  output logic [15:0] snap_uncorrectable,
  output logic [31:0] snap_err_addr,
  output logic [18:0] snap_err_syndrome,
  output logic [1:0]  snap_err_status
);

  logic        event_corrected;
  logic        event_uncorrectable;
  logic [1:0]  event_status;
  logic [18:0] event_syndrome;
  logic [31:0] event_addr;

  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [31:0] last_addr;
  logic [18:0] last_syndrome;
  logic [1:0]  last_status;

  logic        event_error;
  logic        record_held;
  logic        corrected_full;
  logic        uncorrectable_full;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_corrected <= 1'b0;
      event_uncorrectable <= 1'b0;
    end else begin
      event_corrected <= log_valid & (log_status == 2'd1);
      event_uncorrectable <= log_valid & (log_status == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    event_status <= log_status;
    event_syndrome <= log_syndrome;
    event_addr <= log_addr;
  end

  assign event_error = event_corrected | event_uncorrectable;
  assign corrected_full = &corrected_count;
  assign uncorrectable_full = &uncorrectable_count;

  // saturating counters
  // A clear restarts a counter at this cycle's event, so that no word is lost
  // between the snapshot taken with the clear and the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_count <= 16'd0;
      uncorrectable_count <= 16'd0;
    end else if (log_clear) begin
      corrected_count <= {15'd0, event_corrected};
      uncorrectable_count <= {15'd0, event_uncorrectable};
    end else begin
      if (event_corrected & ~corrected_full) begin
        corrected_count <= corrected_count + 16'd1;
      end
      if (event_uncorrectable & ~uncorrectable_full) begin
        uncorrectable_count <= uncorrectable_count + 16'd1;
      end
    end
  end

  // error record
  // An uncorrectable word is held until a clear, so that a corrected word behind
  // it cannot hide the address of the lost data. A clear restarts the record at
  // this cycle's event, as it does the counters.
  assign record_held = (last_status == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_addr <= 32'd0;
      last_syndrome <= 19'd0;
      last_status <= 2'd0;
    end else if (log_clear & ~event_error) begin
      last_addr <= 32'd0;
      last_syndrome <= 19'd0;
      last_status <= 2'd0;
    end else if (event_error & (log_clear | ~record_held)) begin
      last_addr <= event_addr;
      last_syndrome <= event_syndrome;
      last_status <= event_status;
    end
  end

  // held snapshot
  // The snapshot has no reset, so that an mclk reset while the ring node may be
  // sampling it cannot change it. It is loaded at every taken write before the
  // acknowledge rises.
  always_ff @(posedge clk) begin
    if (log_snapshot) begin
      snap_corrected <= corrected_count;
      snap_uncorrectable <= uncorrectable_count;
      snap_err_addr <= last_addr;
      snap_err_syndrome <= last_syndrome;
      snap_err_status <= last_status;
    end
  end

endmodule
