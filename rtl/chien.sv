module chien
  import bch_pkg::*;
#(
  parameter int CHIEN_WIDTH = 72
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    locator_valid,
  input  logic [3*FIELD_BITS-1:0] locator,
  input  logic [1:0]              locator_degree,
  input  logic                    syndrome_zero,
  input  logic                    syndrome_parity,

  output logic                    word_load,
  input  logic [DATA_BITS-1:0]    word_in,

  output logic                    out_valid,
  output logic [DATA_BITS-1:0]    out_data,
  output logic [1:0]              out_status
);

  localparam int SEGMENTS = (CODE_BITS + CHIEN_WIDTH - 1) / CHIEN_WIDTH;
  localparam int SEGMENT_BITS = 2;
  localparam int COUNT_WIDTH = 256;

  if (CHIEN_WIDTH < 69 || CHIEN_WIDTH > 137) begin : illegal_width
    $error("CHIEN_WIDTH must be 69 to 137, so that a word takes at most 4 cycles");
  end

  // at least two flags set, as a balanced tree
  function automatic logic at_least_two(logic [COUNT_WIDTH-1:0] flags);
    logic [COUNT_WIDTH-1:0] any_set;
    logic [COUNT_WIDTH-1:0] two_set;
    any_set = flags;
    two_set = '0;
    for (int width = COUNT_WIDTH / 2; width >= 1; width = width / 2) begin
      for (int j = 0; j < width; j++) begin
        two_set[j] = two_set[2*j] | two_set[2*j+1] | (any_set[2*j] & any_set[2*j+1]);
        any_set[j] = any_set[2*j] | any_set[2*j+1];
      end
    end
    return two_set[0];
  endfunction

  // segment sequencing
  logic searching;
  logic [SEGMENT_BITS-1:0] segment;
  logic evaluate;
  logic last_segment;

  assign evaluate = locator_valid | searching;
  assign last_segment = searching && (segment == SEGMENT_BITS'(SEGMENTS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      segment <= '0;
    end else if (locator_valid) begin
      searching <= 1'b1;
      segment <= SEGMENT_BITS'(1);
    end else if (searching) begin
      searching <= !last_segment;
      segment <= segment + SEGMENT_BITS'(1);
    end
  end

  // Coefficients of the segment being searched. Segment 0 takes the locator
  // straight from the iteration registers, and the copy kept here is stepped
  // on by CHIEN_WIDTH positions for the next segment.
  logic [2:0][FIELD_BITS-1:0] coefficient;
  logic [2:0][FIELD_BITS-1:0] stepped;
  logic [2:0][FIELD_BITS-1:0] current;

  assign current = locator_valid ? locator : coefficient;

  for (genvar i = 0; i < 3; i++) begin : steps
    localparam logic [FIELD_BITS*MAP_INPUTS-1:0] STEP = power_map(-CHIEN_WIDTH * i, 1, FIELD_BITS);

    for (genvar b = 0; b < FIELD_BITS; b++) begin : bits
      assign stepped[i][b] = ^(current[i] & STEP[b*MAP_INPUTS +: FIELD_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (evaluate) begin
      coefficient <= stepped;
    end
  end

  // Position p is a root when lambda(alpha^-p) = 0. Positions past the code in
  // the last segment are masked.
  logic [CHIEN_WIDTH-1:0] root;

  for (genvar j = 0; j < CHIEN_WIDTH; j++) begin : positions
    localparam logic [FIELD_BITS*MAP_INPUTS-1:0] LINEAR = power_map(-j, 1, FIELD_BITS);
    localparam logic [FIELD_BITS*MAP_INPUTS-1:0] SQUARE = power_map(-2 * j, 1, FIELD_BITS);

    element_t value;

    for (genvar b = 0; b < FIELD_BITS; b++) begin : bits
      assign value[b] = current[0][b] ^ (^(current[1] & LINEAR[b*MAP_INPUTS +: FIELD_BITS])) ^ (^(current[2] & SQUARE[b*MAP_INPUTS +: FIELD_BITS]));
    end

    if (CHIEN_WIDTH * (SEGMENTS - 1) + j < CODE_BITS) begin : full
      assign root[j] = (value == '0);
    end else begin : short
      assign root[j] = (value == '0) & !last_segment;
    end
  end

  // roots of one segment
  logic [CHIEN_WIDTH-1:0] found;
  logic found_valid;
  logic [SEGMENT_BITS-1:0] found_segment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
      found_segment <= '0;
    end else begin
      found_valid <= evaluate;
      found_segment <= locator_valid ? '0 : segment;
    end
  end

  always_ff @(posedge clk) begin
    if (evaluate) begin
      found <= root;
    end
  end

  // Facts of the word are taken with its locator and move on with the count of
  // its first segment, because the next locator can arrive before this word is
  // corrected. A degree of 1 is corrected with either parity, since with q = 0
  // the parity bit is the second error.
  logic pending_zero;
  logic pending_parity;
  logic pending_one;
  logic pending_two;

  always_ff @(posedge clk) begin
    if (locator_valid) begin
      pending_zero <= syndrome_zero;
      pending_parity <= syndrome_parity;
      pending_one <= (locator_degree == 2'd1);
      pending_two <= (locator_degree == 2'd2) & !syndrome_parity;
    end
  end

  // root count, saturating at two
  logic first_segment;
  logic found_any;
  logic found_two;
  logic count_one;
  logic count_two;
  logic word_zero;
  logic word_parity;
  logic need_one;
  logic need_two;

  assign first_segment = (found_segment == '0);
  assign found_any = |found;
  assign found_two = at_least_two({{(COUNT_WIDTH-CHIEN_WIDTH){1'b0}}, found});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_one <= 1'b0;
      count_two <= 1'b0;
      word_zero <= 1'b0;
      word_parity <= 1'b0;
      need_one <= 1'b0;
      need_two <= 1'b0;
    end else if (found_valid) begin
      count_one <= (count_one & !first_segment) | found_any;
      count_two <= (count_two & !first_segment) | found_two | (count_one & !first_segment & found_any);
      if (first_segment) begin
        word_zero <= pending_zero;
        word_parity <= pending_parity;
        need_one <= pending_one;
        need_two <= pending_two;
      end
    end
  end

  // An uncorrectable word is passed on as received, so no bit is flipped until
  // the count of every segment is known.
  logic [DATA_BITS-1:0] flip;

  for (genvar d = 0; d < DATA_BITS; d++) begin : mask
    localparam int POSITION = CHECK_BITS + d;
    localparam int SEGMENT = POSITION / CHIEN_WIDTH;
    localparam int OFFSET = POSITION % CHIEN_WIDTH;

    always_ff @(posedge clk) begin
      if (found_valid && found_segment == SEGMENT_BITS'(SEGMENT)) begin
        flip[d] <= found[OFFSET];
      end
    end
  end

  // correction
  logic correct;
  logic [1:0] status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_load <= 1'b0;
    end else begin
      word_load <= found_valid && found_segment == SEGMENT_BITS'(SEGMENTS - 1);
    end
  end

  assign correct = (need_one & count_one) | (need_two & count_two);

  always_comb begin
    if (word_zero) begin
      status = word_parity ? STATUS_CORRECTED : STATUS_CLEAN;
    end else if (correct) begin
      status = STATUS_CORRECTED;
    end else begin
      status = STATUS_UNCORRECTABLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_status <= STATUS_CLEAN;
    end else begin
      out_valid <= word_load;
      if (word_load) begin
        out_status <= status;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      out_data <= word_in ^ (flip & {DATA_BITS{correct}});
    end
  end

endmodule
