package dfi_unit_pkg;

  // contents of a column that was never written
  function automatic logic [63:0] initial_column(logic [23:0] key);
    logic [63:0] value;
    value = {40'h5d_c3a7_19, key} * 64'h9e37_79b9_7f4a_7c15;
    return value ^ (value >> 29);
  endfunction

  typedef struct {
    logic [1:0]   kind;
    logic [1:0]   bank;
    logic [12:0]  row;
    logic [8:0]   col;
    logic [1:0]   slot_bank;
    logic [12:0]  slot_row;
    logic [8:0]   slot_col;
    logic         slot_high;
    logic [255:0] wdata;
    logic [18:0]  check;
    logic [7:0]   tag;
  } operation_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0]  tag;
    logic        last;
  } beat_t;

endpackage
