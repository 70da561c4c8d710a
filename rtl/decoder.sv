module decoder
  import bch_pkg::*;
#(
  parameter int CHIEN_WIDTH = 72
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 dec_in_valid,
  input  logic [BEAT_BITS-1:0] dec_in_data,
  input  logic                 dec_in_last,
  input  logic [SLOT_BITS-1:0] dec_in_check,
  input  logic [TAG_BITS-1:0]  dec_in_tag,

  output logic                 dec_out_valid,
  output logic [DATA_BITS-1:0] dec_out_data,
  output logic [1:0]           dec_out_status,
  output logic [SLOT_BITS-1:0] dec_out_syndrome,
  output logic [TAG_BITS-1:0]  dec_out_tag
);

  localparam int HELD_BITS = DATA_BITS - BEAT_BITS;
  localparam int WORD_DELAY = 4;

  logic word_end;

  assign word_end = dec_in_valid & dec_in_last;

  // beats 0 to 2 wait for the last one
  logic [HELD_BITS-1:0] beats;

  always_ff @(posedge clk) begin
    if (dec_in_valid && !dec_in_last) begin
      beats <= {dec_in_data, beats[HELD_BITS-1:BEAT_BITS]};
    end
  end

  // raw word, first half of its wait
  logic [DATA_BITS-1:0] early_data;
  logic [TAG_BITS-1:0] early_tag;

  always_ff @(posedge clk) begin
    if (word_end) begin
      early_data <= {dec_in_data, beats};
      early_tag <= dec_in_tag;
    end
  end

  // The beats go straight into the syndrome trees, so the inputs must come from
  // registers with little logic in front.
  logic syndrome_valid;
  element_t syndrome_s1;
  element_t syndrome_s3;
  logic syndrome_parity;

  syndrome u_syndrome (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (dec_in_valid),
    .beat_data       (dec_in_data),
    .beat_last       (dec_in_last),
    .beat_check      (dec_in_check),
    .syndrome_valid  (syndrome_valid),
    .syndrome_s1     (syndrome_s1),
    .syndrome_s3     (syndrome_s3),
    .syndrome_parity (syndrome_parity)
  );

  logic [SLOT_BITS-1:0] syndrome_held;
  logic syndrome_zero;

  always_ff @(posedge clk) begin
    if (syndrome_valid) begin
      syndrome_held <= {syndrome_parity, syndrome_s3, syndrome_s1};
    end
  end

  assign syndrome_zero = (syndrome_held[2*FIELD_BITS-1:0] == '0);

  // locator
  logic locator_valid;
  logic [3*FIELD_BITS-1:0] locator;
  logic [1:0] locator_degree;

  berlekamp_massey u_berlekamp_massey (
    .clk            (clk),
    .rst_n          (rst_n),
    .syndrome_valid (syndrome_valid),
    .syndrome_s1    (syndrome_s1),
    .syndrome_s3    (syndrome_s3),
    .locator_valid  (locator_valid),
    .locator        (locator),
    .locator_degree (locator_degree)
  );

  // Words come at most every 4 cycles. The second register takes the word 4
  // cycles after its last beat, when the first must make room, and holds it
  // until the correction, at most 8 cycles after the last beat.
  logic [WORD_DELAY-1:0] word_delay;
  logic [DATA_BITS-1:0] late_data;
  logic [TAG_BITS-1:0] late_tag;
  logic [SLOT_BITS-1:0] late_syndrome;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_delay <= '0;
    end else begin
      word_delay <= {word_delay[WORD_DELAY-2:0], word_end};
    end
  end

  always_ff @(posedge clk) begin
    if (word_delay[WORD_DELAY-1]) begin
      late_data <= early_data;
      late_tag <= early_tag;
      late_syndrome <= syndrome_held;
    end
  end

  // search and correction
  logic word_load;

  chien #(
    .CHIEN_WIDTH (CHIEN_WIDTH)
  ) u_chien (
    .clk             (clk),
    .rst_n           (rst_n),
    .locator_valid   (locator_valid),
    .locator         (locator),
    .locator_degree  (locator_degree),
    .syndrome_zero   (syndrome_zero),
    .syndrome_parity (syndrome_held[SLOT_BITS-1]),
    .word_load       (word_load),
    .word_in         (late_data),
    .out_valid       (dec_out_valid),
    .out_data        (dec_out_data),
    .out_status      (dec_out_status)
  );

  always_ff @(posedge clk) begin
    if (word_load) begin
      dec_out_syndrome <= late_syndrome;
      dec_out_tag <= late_tag;
    end
  end

endmodule
