module berlekamp_massey
  import bch_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      syndrome_valid,
  input  element_t                  syndrome_s1,
  input  element_t                  syndrome_s3,

  output logic                      locator_valid,
  output logic [3*FIELD_BITS-1:0]   locator,
  output logic [1:0]                locator_degree
);

  // Reformulated inversionless form for a binary code: the discrepancies are
  // updated beside the locator, so that an iteration holds one multiplier
  // level and its discrepancy comes from a register. The even steps of the
  // binary code are folded into the odd ones, so two iterations serve t = 2.
  localparam int TERMS = 2 * CORRECTABLE;
  localparam int DISCREPANCIES = 2 * CORRECTABLE - 1;

  typedef struct packed {
    logic [DISCREPANCIES-1:0][FIELD_BITS-1:0] discrepancy;
    logic [DISCREPANCIES-1:0][FIELD_BITS-1:0] theta;
    logic [TERMS-1:0][FIELD_BITS-1:0]         lambda;
    logic [TERMS-1:0][FIELD_BITS-1:0]         previous;
    element_t                                 gamma;
    logic [1:0]                               length;
  } state_t;

  function automatic state_t iterate(state_t state, int step);
    state_t next;
    element_t delta;
    logic update;
    delta = state.discrepancy[0];
    update = (delta != '0) && (state.length <= 2'(step));

    // discrepancies two steps on, of which t = 2 needs the first
    next.discrepancy[0] = gf_multiply(state.gamma, state.discrepancy[2]) ^ gf_multiply(delta, state.theta[2]);
    next.discrepancy[1] = '0;
    next.discrepancy[2] = '0;

    // locator
    next.lambda[0] = gf_multiply(state.gamma, state.lambda[0]);
    next.lambda[1] = gf_multiply(state.gamma, state.lambda[1]) ^ gf_multiply(delta, state.previous[0]);
    next.lambda[2] = gf_multiply(state.gamma, state.lambda[2]) ^ gf_multiply(delta, state.previous[1]);
    next.lambda[3] = gf_multiply(state.gamma, state.lambda[3]) ^ gf_multiply(delta, state.previous[2]);

    // x lambda on an update, x^2 times the kept polynomial otherwise
    next.previous[0] = '0;
    next.previous[1] = update ? state.lambda[0] : '0;
    next.previous[2] = update ? state.lambda[1] : state.previous[0];
    next.previous[3] = update ? state.lambda[2] : state.previous[1];

    next.theta = update ? state.discrepancy : state.theta;
    next.gamma = update ? delta : state.gamma;
    next.length = update ? 2'(2 * step + 1) - state.length : state.length;
    return next;
  endfunction

  // start: S1, S2 = S1^2, S3, lambda = 1
  element_t syndrome_s2;
  state_t start;

  assign syndrome_s2 = gf_multiply(syndrome_s1, syndrome_s1);

  always_comb begin
    start.discrepancy = {syndrome_s3, syndrome_s2, syndrome_s1};
    start.theta = {syndrome_s2, syndrome_s1, element_t'(0)};
    start.lambda = {{(TERMS-1)*FIELD_BITS{1'b0}}, element_t'(1)};
    start.previous = {{(TERMS-1)*FIELD_BITS{1'b0}}, element_t'(1)};
    start.gamma = element_t'(1);
    start.length = 2'd0;
  end

  // one iteration in each cycle
  logic first_valid;
  state_t first;

  // Only the locator and its length are kept from the last iteration, and the
  // rest of its state is left for synthesis to remove. A degree of 3 leaves
  // lambda[3] nonzero and the word uncorrectable whatever the search finds, so
  // lambda[3] is dropped too.
  /* verilator lint_off UNUSEDSIGNAL */
  state_t second;
  /* verilator lint_on UNUSEDSIGNAL */

  assign second = iterate(first, 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      locator_valid <= 1'b0;
    end else begin
      first_valid <= syndrome_valid;
      locator_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (syndrome_valid) begin
      first <= iterate(start, 0);
    end
    if (first_valid) begin
      locator <= second.lambda[2:0];
      locator_degree <= second.length;
    end
  end

endmodule
