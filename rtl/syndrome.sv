module syndrome
  import bch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 beat_valid,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_last,
  input  logic [SLOT_BITS-1:0] beat_check,

  output logic                 syndrome_valid,
  output element_t             syndrome_s1,
  output element_t             syndrome_s3,
  output logic                 syndrome_parity
);

  // Beats are taken in Horner form, each new beat weighted as if it were beat 3
  // and the sum so far stepped down by 64 positions, so that every beat uses
  // the same trees.
  localparam int BEAT_FIRST = CODE_BITS - BEAT_BITS;

  logic word_open;
  logic [CHECK_BITS-1:0] check_bits;
  element_t s1_next;
  element_t s3_next;
  logic parity_next;

  assign check_bits = beat_check[CHECK_BITS-1:0] & {CHECK_BITS{beat_last}};

  // syndrome trees
  localparam logic [FIELD_BITS*MAP_INPUTS-1:0] S1_DATA = power_map(BEAT_FIRST, 1, BEAT_BITS);
  localparam logic [FIELD_BITS*MAP_INPUTS-1:0] S3_DATA = power_map(3 * BEAT_FIRST, 3, BEAT_BITS);
  localparam logic [FIELD_BITS*MAP_INPUTS-1:0] S1_CHECK = power_map(0, 1, CHECK_BITS);
  localparam logic [FIELD_BITS*MAP_INPUTS-1:0] S3_CHECK = power_map(0, 3, CHECK_BITS);
  localparam logic [FIELD_BITS*MAP_INPUTS-1:0] S1_STEP = power_map(-BEAT_BITS, 1, FIELD_BITS);
  localparam logic [FIELD_BITS*MAP_INPUTS-1:0] S3_STEP = power_map(-3 * BEAT_BITS, 1, FIELD_BITS);

  for (genvar b = 0; b < FIELD_BITS; b++) begin : trees
    logic s1_kept;
    logic s3_kept;

    assign s1_kept = word_open & (^(syndrome_s1 & S1_STEP[b*MAP_INPUTS +: FIELD_BITS]));
    assign s3_kept = word_open & (^(syndrome_s3 & S3_STEP[b*MAP_INPUTS +: FIELD_BITS]));
    assign s1_next[b] = s1_kept ^ (^(beat_data & S1_DATA[b*MAP_INPUTS +: BEAT_BITS])) ^ (^(check_bits & S1_CHECK[b*MAP_INPUTS +: CHECK_BITS]));
    assign s3_next[b] = s3_kept ^ (^(beat_data & S3_DATA[b*MAP_INPUTS +: BEAT_BITS])) ^ (^(check_bits & S3_CHECK[b*MAP_INPUTS +: CHECK_BITS]));
  end

  assign parity_next = (word_open & syndrome_parity) ^ (^beat_data) ^ (beat_last & (^beat_check));

  // word framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_open <= 1'b0;
      syndrome_valid <= 1'b0;
    end else begin
      if (beat_valid) begin
        word_open <= ~beat_last;
      end
      syndrome_valid <= beat_valid & beat_last;
    end
  end

  // accumulators
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      syndrome_s1 <= s1_next;
      syndrome_s3 <= s3_next;
      syndrome_parity <= parity_next;
    end
  end

endmodule
