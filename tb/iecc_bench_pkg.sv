`timescale 1ns / 1ps

package iecc_bench_pkg;

  localparam int DATA_ROWS = 7281;
  localparam bit [31:0] DATA_LIMIT = 32'h071C_4000;

  // galois field of the code
  int gf_exp[0:1021];
  int gf_log[0:511];
  bit [18:0] generator;
  bit tables_ready = 1'b0;

  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic int gf_div(int a, int b);
    if (a == 0)
      return 0;
    return gf_exp[(gf_log[a] - gf_log[b] + 511) % 511];
  endfunction

  function automatic int gf_pow(int p);
    return gf_exp[((p % 511) + 511) % 511];
  endfunction

  function automatic void build_tables();
    int value;
    int m3[0:9];
    bit [9:0] m1;
    bit [9:0] m3_bits;
    int root;
    if (tables_ready)
      return;
    value = 1;
    for (int i = 0; i < 511; i++) begin
      gf_exp[i] = value;
      gf_exp[i + 511] = value;
      gf_log[value] = i;
      value = value << 1;
      if (value & 512)
        value = value ^ 'h211;
    end
    gf_log[0] = 0;

    // minimal polynomial of alpha^3 from its conjugates
    for (int i = 0; i < 10; i++)
      m3[i] = 0;
    m3[0] = 1;
    root = 3;
    for (int k = 0; k < 9; k++) begin
      for (int i = 9; i > 0; i--)
        m3[i] = m3[i - 1] ^ gf_mul(m3[i], gf_exp[root]);
      m3[0] = gf_mul(m3[0], gf_exp[root]);
      root = (root * 2) % 511;
    end
    for (int i = 0; i < 10; i++)
      m3_bits[i] = m3[i][0];
    m1 = 10'h211;
    generator = '0;
    for (int i = 0; i < 10; i++)
      if (m1[i])
        generator = generator ^ (19'(m3_bits) << i);
    tables_ready = 1'b1;
  endfunction

  function automatic bit [18:0] encode(bit [255:0] data);
    bit [17:0] remainder;
    bit feedback;
    build_tables();
    remainder = '0;
    for (int j = 255; j >= 0; j--) begin
      feedback = data[j] ^ remainder[17];
      remainder = remainder << 1;
      if (feedback)
        remainder = remainder ^ generator[17:0];
    end
    return {^data ^ ^remainder, remainder};
  endfunction

  // decode outcome per the outcome table of the code
  typedef struct {
    bit [1:0] status;
    bit [255:0] data;
    bit [18:0] syndrome;
  } decode_t;

  function automatic decode_t decode(bit [255:0] data, bit [18:0] check);
    decode_t result;
    int s1;
    int s3;
    bit q;
    int sigma2;
    int roots;
    int root_pos[2];
    int x;
    int value;
    build_tables();
    s1 = 0;
    s3 = 0;
    for (int p = 0; p < 18; p++)
      if (check[p]) begin
        s1 ^= gf_pow(p);
        s3 ^= gf_pow(3 * p);
      end
    for (int j = 0; j < 256; j++)
      if (data[j]) begin
        s1 ^= gf_pow(18 + j);
        s3 ^= gf_pow(3 * (18 + j));
      end
    q = ^data ^ ^check;
    result.data = data;
    result.syndrome = {q, 9'(s3), 9'(s1)};
    result.status = 2;
    if (s1 == 0 && s3 == 0) begin
      result.status = q ? 2'd1 : 2'd0;
      return result;
    end
    if (s1 == 0)
      return result;
    // one error, with q low also the parity bit: two errors in all
    if (s3 == gf_mul(s1, gf_mul(s1, s1))) begin
      if (gf_log[s1] < 274) begin
        if (gf_log[s1] >= 18)
          result.data[gf_log[s1] - 18] = ~result.data[gf_log[s1] - 18];
        result.status = 1;
      end
      return result;
    end
    if (q)
      return result;
    sigma2 = gf_div(s3 ^ gf_mul(s1, gf_mul(s1, s1)), s1);
    roots = 0;
    for (int p = 0; p < 511; p++) begin
      x = gf_pow(511 - p);
      value = 1 ^ gf_mul(s1, x) ^ gf_mul(sigma2, gf_mul(x, x));
      if (value == 0) begin
        if (roots < 2)
          root_pos[roots] = p;
        roots++;
      end
    end
    if (roots != 2 || root_pos[0] >= 274 || root_pos[1] >= 274)
      return result;
    for (int k = 0; k < 2; k++)
      if (root_pos[k] >= 18)
        result.data[root_pos[k] - 18] = ~result.data[root_pos[k] - 18];
    result.status = 1;
    return result;
  endfunction

  // a word as the scoreboard expects it
  typedef struct {
    bit [255:0] data;
    bit [1:0] status;
    bit [18:0] syndrome;
    bit has_alt;
    bit [255:0] alt_data;
    bit [1:0] alt_status;
  } entry_t;

  // syndrome that an error at one codeword position gives
  function automatic bit [18:0] position_syndrome(int p);
    build_tables();
    if (p == 274)
      return 19'h40000;
    return {1'b1, 9'(gf_pow(3 * p)), 9'(gf_pow(p))};
  endfunction

  // sdram location of a data beat and of a slot
  function automatic bit [23:0] data_key(bit [31:0] addr, int beat);
    bit [1:0] bank;
    bit [12:0] row;
    bit [8:0] col;
    bank = addr[9:8];
    row = 13'(addr[31:14]);
    col = {addr[13:10], addr[7:5], 2'(beat)};
    return {bank, row, col};
  endfunction

  function automatic bit [23:0] slot_key(bit [31:0] addr);
    int index;
    bit [1:0] bank;
    bit [12:0] row;
    bit [8:0] col;
    bit [2:0] word;
    index = int'(addr[31:14]) * 16 + int'(addr[13:10]);
    word = addr[7:5];
    bank = 2'(addr[9:8] + 2);
    row = 13'(DATA_ROWS + (index >> 7));
    col = {7'(index), word[2:1]};
    return {bank, row, col};
  endfunction

  function automatic bit slot_high(bit [31:0] addr);
    return addr[5];
  endfunction

  function automatic bit in_region(bit [31:0] addr);
    return addr < DATA_LIMIT;
  endfunction

  // sparse sdram contents, unwritten locations read as noise
  class sdram_store;
    bit [63:0] store[bit [23:0]];
    bit [63:0] seed;

    // check lines read since the last clear, which the block may hold
    bit fetched[bit [23:0]];

    function new();
      seed = 64'h1ecc;
    endfunction

    function bit [63:0] noise(bit [23:0] key);
      bit [63:0] z;
      z = seed ^ (64'(key) * 64'h9E37_79B9_7F4A_7C15);
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function bit [63:0] peek(bit [23:0] key);
      if (store.exists(key))
        return store[key];
      return noise(key);
    endfunction

    function void poke(bit [23:0] key, bit [63:0] value);
      store[key] = value;
    endfunction

    function void flip(bit [23:0] key, int bit_index);
      bit [63:0] value;
      value = peek(key);
      value[bit_index] = ~value[bit_index];
      store[key] = value;
    endfunction

    function bit [255:0] peek_word(bit [31:0] addr);
      bit [255:0] word;
      for (int k = 0; k < 4; k++)
        word[64 * k +: 64] = peek(data_key(addr, k));
      return word;
    endfunction

    function bit [18:0] peek_check(bit [31:0] addr);
      bit [63:0] column;
      column = peek(slot_key(addr));
      return slot_high(addr) ? column[50:32] : column[18:0];
    endfunction

    function decode_t peek_decode(bit [31:0] addr);
      return decode(peek_word(addr), peek_check(addr));
    endfunction
  endclass

  // axi transfer arithmetic
  class axi_txn;
    bit write;
    bit [3:0] id;
    bit [31:0] addr;
    bit [7:0] len;
    bit [2:0] size;
    bit [1:0] burst;
    bit [63:0] wdata[$];
    bit [7:0] wstrb[$];
    bit [63:0] rdata[$];
    bit [1:0] rresp[$];
    bit [1:0] bresp;
    bit [1:0] expect_bresp;
    bit accepted;
    bit done;
    bit dropped;
    bit w_hold;
    axi_txn release_after;
    bit nocheck;
    bit tolerant;
    int serial;
    int beats_sent;
    longint accept_time;
    longint done_time;
    bit [26:0] words[$];
    bit [255:0] pre_data[$];
    bit [1:0] pre_status[$];
    bit [18:0] pre_syndrome[$];
    bit [255:0] post_data[$];
    bit [1:0] post_status[$];

    function new();
      write = 0;
      id = 0;
      addr = 0;
      len = 0;
      size = 3;
      burst = 1;
      bresp = 0;
      expect_bresp = 0;
      accepted = 0;
      done = 0;
      dropped = 0;
      w_hold = 0;
      release_after = null;
      nocheck = 0;
      tolerant = 0;
      serial = 0;
      beats_sent = 0;
      accept_time = 0;
      done_time = 0;
    endfunction

    function bit [31:0] beat_addr(int n);
      int bytes;
      bit [31:0] aligned;
      bit [31:0] boundary;
      bit [31:0] address;
      bytes = 1 << size;
      aligned = (addr / bytes) * bytes;
      if (burst == 0)
        return addr;
      if (n == 0)
        return addr;
      address = aligned + n * bytes;
      if (burst == 2) begin
        boundary = (addr / (bytes * (len + 1))) * (bytes * (len + 1));
        if (address >= boundary + bytes * (len + 1))
          address = address - bytes * (len + 1);
      end
      return address;
    endfunction

    function void beat_lanes(int n, output int low, output int high);
      int bytes;
      bit [31:0] address;
      bytes = 1 << size;
      address = beat_addr(n);
      low = address % 8;
      high = ((address / bytes) * bytes) % 8 + bytes - 1;
    endfunction

    function bit [7:0] lane_mask(int n);
      int low;
      int high;
      bit [7:0] mask;
      beat_lanes(n, low, high);
      mask = '0;
      for (int k = low; k <= high; k++)
        mask[k] = 1'b1;
      return mask;
    endfunction

    function bit outside();
      return !in_region(addr) || !in_region(beat_addr(len));
    endfunction

    // strobes on the active lanes, some of them dropped
    function void fill(int strobe_chance);
      bit [7:0] lanes;
      bit [7:0] strobes;
      wdata.delete();
      wstrb.delete();
      for (int n = 0; n <= int'(len); n++) begin
        lanes = lane_mask(n);
        strobes = lanes;
        if (int'($urandom_range(0, 99)) < strobe_chance) begin
          strobes = lanes & 8'($urandom);
          if (strobes == 0)
            strobes = lanes;
        end
        wdata.push_back({$urandom, $urandom});
        wstrb.push_back(strobes);
      end
    endfunction

    function string describe();
      return $sformatf("%s id=%0h addr=%08h len=%0d size=%0d burst=%0d #%0d",
                       write ? "write" : "read", id, addr, len, size, burst, serial);
    endfunction
  endclass

  // requests for the tests
  class txn_maker;
    int read_pct = 45;
    int wrap_pct = 15;
    int fixed_pct = 2;
    int outside_pct = 2;
    int narrow_pct = 30;
    int strobe_pct = 25;
    int long_pct = 10;

    function axi_txn make(bit write, bit [31:0] addr, int len, int size, int burst);
      axi_txn t;
      t = new();
      t.write = write;
      t.id = 4'($urandom);
      t.addr = addr;
      t.len = 8'(len);
      t.size = 3'(size);
      t.burst = 2'(burst);
      if (write)
        t.fill(0);
      return t;
    endfunction

    function axi_txn word_write(bit [31:0] addr, bit [255:0] data);
      axi_txn t;
      t = make(1'b1, addr & ~32'h1f, 3, 3, 1);
      for (int k = 0; k < 4; k++) begin
        t.wdata[k] = data[64 * k +: 64];
        t.wstrb[k] = 8'hff;
      end
      return t;
    endfunction

    function axi_txn byte_write(bit [31:0] addr, bit [7:0] value);
      axi_txn t;
      t = make(1'b1, addr, 0, 0, 1);
      t.wdata[0] = {8{value}};
      t.wstrb[0] = 8'h1 << addr[2:0];
      return t;
    endfunction

    function axi_txn random(bit [31:0] base, int span);
      axi_txn t;
      int pick;
      int bytes;
      bit [31:0] page_end;
      t = new();
      t.write = int'($urandom_range(0, 99)) >= read_pct;
      t.id = 4'($urandom);
      pick = $urandom_range(0, 99);
      t.burst = pick < fixed_pct ? 2'd0 : pick < fixed_pct + wrap_pct ? 2'd2 : 2'd1;
      t.size = int'($urandom_range(0, 99)) < narrow_pct ? 3'($urandom_range(0, 2)) : 3'd3;
      bytes = 1 << t.size;
      case (t.burst)
        2'd2: t.len = 8'((2 << $urandom_range(0, 3)) - 1);
        2'd0: t.len = 8'($urandom_range(0, 3));
        default: t.len = int'($urandom_range(0, 99)) < long_pct ? 8'($urandom_range(16, 63)) : 8'($urandom_range(0, 15));
      endcase
      t.addr = base + $urandom_range(0, span - 1);
      if (t.burst != 1 || int'($urandom_range(0, 99)) < 70)
        t.addr = t.addr & ~32'(bytes - 1);
      if (t.burst != 0 && int'($urandom_range(0, 99)) < outside_pct)
        t.addr = DATA_LIMIT + ($urandom_range(0, 255) << 12) + (t.addr & 32'hfff);
      if (t.burst == 1) begin
        page_end = (t.addr | 32'hfff) + 1;
        while ((t.addr & ~32'(bytes - 1)) + (int'(t.len) + 1) * bytes > page_end)
          t.len--;
        if (t.addr < DATA_LIMIT)
          while ((t.addr & ~32'(bytes - 1)) + (int'(t.len) + 1) * bytes > base + span && t.len > 0)
            t.len--;
      end
      if (t.burst == 2 && t.addr < DATA_LIMIT && (t.addr & ~32'((int'(t.len) + 1) * bytes - 1)) < base)
        t.addr = t.addr + (int'(t.len) + 1) * bytes;
      if (t.write)
        t.fill(strobe_pct);
      return t;
    endfunction
  endclass

endpackage
