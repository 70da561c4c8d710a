package bch_pkg;

  // field GF(2^9), x^9 + x^4 + 1
  localparam int FIELD_BITS = 9;
  localparam int FIELD_ORDER = 511;
  localparam logic [FIELD_BITS:0] FIELD_POLY = 10'h211;

  // minimal polynomial of alpha^3
  localparam logic [FIELD_BITS:0] MINIMAL_POLY_3 = 10'h259;

  // Each unit takes only some of these, so unused ones are not reported.
  /* verilator lint_off UNUSEDPARAM */

  // code
  localparam int DATA_BITS = 256;
  localparam int BEAT_BITS = 64;
  localparam int CHECK_BITS = 18;
  localparam int SLOT_BITS = 19;
  localparam int CODE_BITS = 274;
  localparam int CORRECTABLE = 2;
  localparam int TAG_BITS = 8;

  // decode outcome
  localparam logic [1:0] STATUS_CLEAN = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;

  /* verilator lint_on UNUSEDPARAM */

  typedef logic [FIELD_BITS-1:0] element_t;

  localparam int PRODUCT_TERMS = FIELD_BITS * FIELD_BITS;

  function automatic element_t times_alpha(element_t value);
    element_t shifted;
    shifted = {value[FIELD_BITS-2:0], 1'b0};
    if (value[FIELD_BITS-1]) begin
      shifted = shifted ^ FIELD_POLY[FIELD_BITS-1:0];
    end
    return shifted;
  endfunction

  // partial products a[i] b[k] that feed each bit of a product
  function automatic logic [FIELD_BITS*PRODUCT_TERMS-1:0] product_rows();
    logic [FIELD_BITS*PRODUCT_TERMS-1:0] rows;
    element_t power;
    rows = '0;
    for (int i = 0; i < FIELD_BITS; i++) begin
      for (int k = 0; k < FIELD_BITS; k++) begin
        power = 1;
        for (int step = 0; step < i + k; step++) begin
          power = times_alpha(power);
        end
        for (int bit_index = 0; bit_index < FIELD_BITS; bit_index++) begin
          rows[bit_index*PRODUCT_TERMS + i*FIELD_BITS + k] = power[bit_index];
        end
      end
    end
    return rows;
  endfunction

  localparam logic [FIELD_BITS*PRODUCT_TERMS-1:0] PRODUCT_ROWS = product_rows();

  // general multiplier, one flat XOR per output bit
  function automatic element_t gf_multiply(element_t a, element_t b);
    logic [PRODUCT_TERMS-1:0] terms;
    element_t product;
    for (int i = 0; i < FIELD_BITS; i++) begin
      for (int k = 0; k < FIELD_BITS; k++) begin
        terms[i*FIELD_BITS + k] = a[i] & b[k];
      end
    end
    for (int bit_index = 0; bit_index < FIELD_BITS; bit_index++) begin
      product[bit_index] = ^(terms & PRODUCT_ROWS[bit_index*PRODUCT_TERMS +: PRODUCT_TERMS]);
    end
    return product;
  endfunction

  function automatic element_t alpha_power(int exponent);
    int reduced;
    element_t value;
    reduced = exponent % FIELD_ORDER;
    if (reduced < 0) begin
      reduced = reduced + FIELD_ORDER;
    end
    value = 1;
    for (int step = 0; step < reduced; step++) begin
      value = times_alpha(value);
    end
    return value;
  endfunction

  // Constant linear map in GF(2^9): input k has the weight alpha^(first + step*k).
  // Row b, at bits 64*b + 63 to 64*b, selects the inputs that reach output bit b.
  localparam int MAP_INPUTS = BEAT_BITS;

  function automatic logic [FIELD_BITS*MAP_INPUTS-1:0] power_map(int first, int step, int count);
    logic [FIELD_BITS*MAP_INPUTS-1:0] map;
    element_t weight;
    map = '0;
    weight = alpha_power(first);
    for (int k = 0; k < count; k++) begin
      for (int b = 0; b < FIELD_BITS; b++) begin
        map[b*MAP_INPUTS + k] = weight[b];
      end
      for (int power = 0; power < step; power++) begin
        weight = times_alpha(weight);
      end
    end
    return map;
  endfunction

  function automatic logic [CHECK_BITS:0] generator_poly();
    logic [CHECK_BITS:0] product;
    product = '0;
    for (int i = 0; i <= FIELD_BITS; i++) begin
      if (MINIMAL_POLY_3[i]) begin
        product = product ^ ({{(CHECK_BITS-FIELD_BITS){1'b0}}, FIELD_POLY} << i);
      end
    end
    return product;
  endfunction

  localparam logic [CHECK_BITS:0] GENERATOR = generator_poly();

  // Row of the encoder: the data bits that reach check bit bit_index. Data bit j
  // adds x^(18 + j) mod g, and check[18] is the parity of the data and check[17:0].
  function automatic logic [DATA_BITS-1:0] encoder_row(int bit_index);
    logic [DATA_BITS-1:0] row;
    logic [CHECK_BITS:0] remainder;
    remainder = {1'b0, GENERATOR[CHECK_BITS-1:0]};
    for (int j = 0; j < DATA_BITS; j++) begin
      if (bit_index < CHECK_BITS) begin
        row[j] = remainder[bit_index];
      end else begin
        row[j] = ~(^remainder[CHECK_BITS-1:0]);
      end
      remainder = remainder << 1;
      if (remainder[CHECK_BITS]) begin
        remainder = remainder ^ GENERATOR;
      end
    end
    return row;
  endfunction

endpackage
