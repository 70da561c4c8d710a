`timescale 1ns / 1ps

module sdram_model
  import iecc_bench_pkg::*;
(
  input  logic        clk,
  input  logic        mrst_n,
  input  logic        test_mode,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  bank,
  input  logic [12:0] address,
  input  logic        wrdata_en,
  input  logic [63:0] wrdata,
  input  logic [7:0]  wrdata_mask,
  input  logic        rddata_en,
  output logic [63:0] rddata,
  output logic        rddata_valid
);

  // timing as programmed, set by the testbench
  int t_rcd = 2;
  int t_rp = 2;
  int t_ras = 4;
  int t_rc = 6;
  int t_wr = 2;
  int t_rfc = 6;
  int t_mrd = 2;
  int t_refi = 640;
  int refresh_late = 0;
  int expect_cas = 2;
  int phy_latency = 2;
  int reset_force = 264;
  // The first reset after power-up also waits for the clock controller to start, which
  // takes up to 16 mclk edges from an unknown state.
  int power_up_start = 16;
  bit powered_up = 1'b0;
  bit clear_window = 1'b0;
  bit watch_active = 1'b1;
  bit verbose = 1'b0;

  // results seen by the testbench
  int errors = 0;
  longint cycle = 0;
  bit armed = 1'b0;
  bit ready = 1'b0;
  int init_count = 0;
  int cas = 2;
  int reads = 0;
  int fills = 0;
  int writes = 0;
  int clear_writes = 0;
  int slot_writes = 0;
  int refreshes = 0;
  longint last_refresh = 0;
  longint last_command = 0;
  longint refresh_log[$];
  bit log_bursts = 1'b0;
  longint burst_time[$];
  bit [23:0] burst_key[$];
  longint write_beat_time[$];
  bit [23:0] write_beat_key[$];
  int fill_count[bit [23:0]];
  int clear_row_writes[int];
  longint clear_last_write = 0;

  localparam int IDLE_STATE = 0;

  sdram_store store;

  // per bank state
  bit open[4];
  int open_row[4];
  longint act_time[4];
  longint pre_time[4];
  longint write_time[4];
  longint read_time[4];
  bit unused_row[4];
  longint refresh_time = -1000;
  longint mode_time = -1000;
  longint last_read = -1000;
  longint refresh_base = 0;
  int refi_before = 640;
  bit refresh_overdue = 1'b0;
  int init_step = 0;
  int reset_count = 0;
  bit cke_before = 1'b0;
  bit [31:0] rden_expect = '0;

  typedef struct {
    longint due;
    bit [63:0] data;
  } beat_t;
  beat_t returns[$];
  bit [23:0] pending_beats[bit [23:0]];

  initial begin
    for (int b = 0; b < 4; b++) begin
      open[b] = 1'b0;
      open_row[b] = 0;
      act_time[b] = -1000;
      pre_time[b] = -1000;
      write_time[b] = -1000;
      read_time[b] = -1000;
      unused_row[b] = 1'b0;
    end
    rddata = '0;
    rddata_valid = 1'b0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t sdram: %s (cycle %0d)", $time, text, cycle);
  endfunction

  function automatic string command_name(bit [3:0] code);
    case (code)
      4'b0111: return "NOP";
      4'b0011: return "ACTIVE";
      4'b0101: return "READ";
      4'b0100: return "WRITE";
      4'b0010: return "PRECHARGE";
      4'b0001: return "AUTO REFRESH";
      4'b0000: return "LOAD MODE REGISTER";
      default: return $sformatf("code %b", code);
    endcase
  endfunction

  // A due refresh waits only for the operations in progress, at most two when a row was
  // opened ahead, each of which may open two rows, and for the precharge of every bank.
  // The margin covers the command pipeline.
  function automatic int refresh_wait();
    return 2 * (2 * (t_ras + t_rp) + t_rcd + t_wr) + 16;
  endfunction

  // a new T_REFI may apply from the next refresh on
  function automatic int refresh_limit();
    return (t_refi > refi_before ? t_refi : refi_before) + refresh_wait();
  endfunction

  function automatic void need(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  task automatic common_gaps(string name);
    need(cycle >= refresh_time + t_rfc,
         $sformatf("%s %0d cycles after AUTO REFRESH, tRFC is %0d", name, cycle - refresh_time, t_rfc));
    need(cycle >= mode_time + t_mrd,
         $sformatf("%s %0d cycles after LOAD MODE REGISTER, tMRD is %0d", name, cycle - mode_time, t_mrd));
  endtask

  task automatic close_bank(int b, longint start, string name);
    if (!open[b])
      return;
    // every ACTIVE belongs to an operation, which reads or writes the row before it is closed
    if (watch_active && unused_row[b])
      fail($sformatf("%s closes bank %0d row %0h, activated %0d cycles before, with no READ or WRITE to it", name, b,
                     open_row[b], start - act_time[b]));
    unused_row[b] = 1'b0;
    need(start >= act_time[b] + t_ras,
         $sformatf("%s of bank %0d %0d cycles after ACTIVE, tRAS is %0d", name, b, start - act_time[b], t_ras));
    need(start >= write_time[b] + t_wr,
         $sformatf("%s of bank %0d %0d cycles after write data, tWR is %0d", name, b, start - write_time[b], t_wr));
    need(start >= read_time[b] + 4,
         $sformatf("%s of bank %0d cuts a read burst", name, b));
    open[b] = 1'b0;
    pre_time[b] = start;
  endtask

  task automatic banks_idle(string name);
    for (int b = 0; b < 4; b++) begin
      need(!open[b], $sformatf("%s with bank %0d open", name, b));
      need(cycle >= pre_time[b] + t_rp,
           $sformatf("%s %0d cycles after precharge of bank %0d, tRP is %0d", name, cycle - pre_time[b], b, t_rp));
    end
  endtask

  // a slot write must follow all four data writes of its word
  task automatic check_slot(bit [1:0] slot_bank, bit [12:0] row, bit [8:0] col, bit high, bit [31:0] half);
    int index;
    bit [31:0] addr;
    bit [255:0] word;
    bit [18:0] check;
    bit [23:0] word_key;
    index = (int'(row) - DATA_ROWS) * 128 + int'(col[8:2]);
    if (index / 16 >= DATA_ROWS) begin
      fail($sformatf("slot write to bank %0d row %0d col %0d belongs to no data row", slot_bank, row, col));
      return;
    end
    addr = 32'(index / 16) << 14 | 32'(index % 16) << 10 | 32'(2'(slot_bank + 2)) << 8 | 32'({col[1:0], high}) << 5;
    word = store.peek_word(addr);
    check = encode(word);
    slot_writes++;
    if (half[18:0] != check || half[31:19] != 0)
      fail($sformatf("slot of word %08h written as %08h, its data encodes to %05h", addr, half, check));
    word_key = addr[31:5];
    if (!clear_window) begin
      if (!pending_beats.exists(word_key) || pending_beats[word_key] != 24'hf)
        fail($sformatf("slot of word %08h written before all four data beats", addr));
    end
    pending_beats.delete(word_key);
  endtask

  task automatic do_write(int b, bit [8:0] col);
    bit [23:0] key;
    bit [63:0] value;
    bit [31:0] addr;
    key = {2'(b), 13'(open_row[b]), col};
    value = store.peek(key);
    for (int k = 0; k < 8; k++)
      if (!wrdata_mask[k])
        value[8 * k +: 8] = wrdata[8 * k +: 8];
    store.poke(key, value);
    writes++;
    if (log_bursts) begin
      write_beat_time.push_back(cycle);
      write_beat_key.push_back(key);
    end
    if (wrdata_mask == 0 && wrdata == 0) begin
      clear_writes++;
      if (clear_window) begin
        if (!clear_row_writes.exists(open_row[b]))
          clear_row_writes[open_row[b]] = 0;
        clear_row_writes[open_row[b]]++;
        clear_last_write = cycle;
      end
    end
    if (open_row[b] >= DATA_ROWS) begin
      if (wrdata_mask == 8'hf0)
        check_slot(2'(b), 13'(open_row[b]), col, 1'b0, wrdata[31:0]);
      else if (wrdata_mask == 8'h0f)
        check_slot(2'(b), 13'(open_row[b]), col, 1'b1, wrdata[63:32]);
      else if (wrdata_mask != 0)
        fail($sformatf("write to check row %0d with mask %02h", open_row[b], wrdata_mask));
    end else if (!(clear_window && wrdata_mask == 0 && wrdata == 0)) begin
      addr = 32'(open_row[b]) << 14 | 32'(col[8:5]) << 10 | 32'(b) << 8 | 32'(col[4:2]) << 5;
      if (!pending_beats.exists(addr[31:5]))
        pending_beats[addr[31:5]] = '0;
      pending_beats[addr[31:5]][col[1:0]] = 1'b1;
    end
  endtask

  task automatic do_read(int b, bit [8:0] col, bit [12:0] row);
    bit [8:0] c;
    beat_t beat;
    for (int k = 0; k < 4; k++) begin
      c = {col[8:2], 2'(col[1:0] + k)};
      beat.due = cycle + cas + k + phy_latency;
      beat.data = store.peek({2'(b), row, c});
      returns.push_back(beat);
    end
    if (row >= DATA_ROWS) begin
      fills++;
      store.fetched[{2'(b), row, col[8:2], 2'b00}] = 1'b1;
      if (log_bursts) begin
        if (!fill_count.exists({2'(b), row, col}))
          fill_count[{2'(b), row, col}] = 0;
        fill_count[{2'(b), row, col}]++;
      end
    end else
      reads++;
    if (log_bursts) begin
      burst_time.push_back(cycle + cas + phy_latency);
      burst_key.push_back({2'(b), row, col});
    end
  endtask

  function automatic void end_clear();
    pending_beats.delete();
    store.fetched.delete();
  endfunction

  task automatic reset_state();
    for (int b = 0; b < 4; b++) begin
      open[b] = 1'b0;
      unused_row[b] = 1'b0;
    end
    ready = 1'b0;
    init_step = 0;
    if (!clear_window && pending_beats.size() != 0) begin
      foreach (pending_beats[word])
        fail($sformatf("reset left word %08h half written (beats %b, no slot)", {word, 5'b0}, pending_beats[word][3:0]));
    end
    pending_beats.delete();
  endtask

  task automatic command(bit [3:0] code);
    int b;
    string name;
    b = int'(bank);
    name = command_name(code);
    if (verbose)
      $display("%0t sdram %s bank %0d address %0h%s", $time, name, bank, address,
               code == 4'b0100 ? $sformatf(" data %016h mask %02h", wrdata, wrdata_mask) : "");
    if (code != 4'b0111)
      last_command = cycle;
    if (code != 4'b0100)
      need(!wrdata_en, $sformatf("dfi_wrdata_en high with %s", name));

    // initialisation sequence
    if (!ready) begin
      case (init_step)
        0: begin
          need(code == 4'b0010 && address[10], $sformatf("%s before PRECHARGE all of the initialisation", name));
          if (code == 4'b0010 && address[10]) begin
            init_step = 1;
            for (int k = 0; k < 4; k++)
              pre_time[k] = cycle;
            common_gaps(name);
          end
        end
        1, 2: begin
          need(code == 4'b0001, $sformatf("%s where initialisation needs AUTO REFRESH %0d", name, init_step));
          if (code == 4'b0001) begin
            banks_idle(name);
            common_gaps(name);
            refresh_time = cycle;
            init_step++;
          end
        end
        default: begin
          need(code == 4'b0000, $sformatf("%s where initialisation needs LOAD MODE REGISTER", name));
          if (code == 4'b0000) begin
            common_gaps(name);
            need(bank == 0 && address == 13'(12'h200 | expect_cas << 4 | 3'b010),
                 $sformatf("mode register written as bank %0d %04h, expected %04h with CAS latency %0d",
                           bank, address, 13'(12'h200 | expect_cas << 4 | 3'b010), expect_cas));
            cas = int'(address[6:4]);
            mode_time = cycle;
            refresh_base = cycle;
            refi_before = t_refi;
            refresh_overdue = 1'b0;
            ready = 1'b1;
            init_count++;
          end
        end
      endcase
      return;
    end

    case (code)
      4'b0011: begin
        common_gaps(name);
        need(!open[b], $sformatf("ACTIVE to open bank %0d", b));
        need(cycle >= pre_time[b] + t_rp,
             $sformatf("ACTIVE %0d cycles after precharge of bank %0d, tRP is %0d", cycle - pre_time[b], b, t_rp));
        need(cycle >= act_time[b] + t_rc,
             $sformatf("ACTIVE %0d cycles after ACTIVE in bank %0d, tRC is %0d", cycle - act_time[b], b, t_rc));
        open[b] = 1'b1;
        open_row[b] = int'(address);
        act_time[b] = cycle;
        unused_row[b] = 1'b1;
      end
      4'b0101, 4'b0100: begin
        common_gaps(name);
        need(open[b], $sformatf("%s to closed bank %0d", name, b));
        unused_row[b] = 1'b0;
        need(cycle >= act_time[b] + t_rcd,
             $sformatf("%s %0d cycles after ACTIVE in bank %0d, tRCD is %0d", name, cycle - act_time[b], b, t_rcd));
        if (code == 4'b0101) begin
          need(cycle >= last_read + 4, $sformatf("READ %0d cycles after READ cuts its burst", cycle - last_read));
          if (open[b])
            do_read(b, address[8:0], 13'(open_row[b]));
          last_read = cycle;
          read_time[b] = cycle;
          if (address[10])
            close_bank(b, cycle + 4, "auto precharge");
        end else begin
          need(cycle >= last_read + cas + 4,
               $sformatf("WRITE %0d cycles after READ meets its data", cycle - last_read));
          need(wrdata_en, "WRITE without dfi_wrdata_en");
          if (open[b])
            do_write(b, address[8:0]);
          write_time[b] = cycle;
          if (address[10])
            close_bank(b, cycle + t_wr, "auto precharge");
        end
      end
      4'b0010: begin
        common_gaps(name);
        if (address[10]) begin
          for (int k = 0; k < 4; k++)
            close_bank(k, cycle, "PRECHARGE all");
        end else
          close_bank(b, cycle, "PRECHARGE");
      end
      4'b0001: begin
        common_gaps(name);
        banks_idle(name);
        need(cycle - refresh_base <= refresh_limit(),
             $sformatf("AUTO REFRESH %0d cycles after the last, T_REFI is %0d and a refresh may wait %0d cycles",
                       cycle - refresh_base, t_refi, refresh_wait()));
        if (cycle - refresh_base - (refresh_limit() - refresh_wait()) > refresh_late)
          refresh_late = int'(cycle - refresh_base - (refresh_limit() - refresh_wait()));
        refi_before = t_refi;
        refresh_overdue = 1'b0;
        refresh_time = cycle;
        refresh_base = cycle;
        refreshes++;
        refresh_log.push_back(cycle);
      end
      4'b0000: begin
        common_gaps(name);
        banks_idle(name);
        need(bank == 0 && address == 13'(12'h200 | expect_cas << 4 | 3'b010),
             $sformatf("mode register written as bank %0d %04h, expected %04h", bank, address,
                       13'(12'h200 | expect_cas << 4 | 3'b010)));
        cas = int'(address[6:4]);
        mode_time = cycle;
        init_count++;
      end
      default:
        fail($sformatf("illegal command %s", name));
    endcase
  endtask

  always @(posedge clk) begin
    bit [3:0] code;
    beat_t beat;
    cycle++;
    code = {cs_n, ras_n, cas_n, we_n};

    // reset and test mode
    if (test_mode) begin
      armed = 1'b0;
      reset_count = 0;
    end else if (!mrst_n) begin
      if (reset_count < 1000000)
        reset_count++;
    end else begin
      reset_count = 0;
      powered_up = 1'b1;
    end
    if (reset_count >= reset_force + (powered_up ? 0 : power_up_start)) begin
      if (!armed || cke)
        reset_state();
      armed = 1'b1;
      if (cke)
        fail($sformatf("dfi_cke high %0d cycles into mrst_n", reset_count));
      if (code != 4'b0111)
        fail($sformatf("%s %0d cycles into mrst_n", cs_n ? "deselect" : command_name(code), reset_count));

      // every other output at its reset value
      if (wrdata_en || rddata_en)
        fail($sformatf("dfi_wrdata_en %b dfi_rddata_en %b %0d cycles into mrst_n", wrdata_en, rddata_en, reset_count));
      if (bank != 0 || address != 0 || wrdata != 0 || wrdata_mask != 0)
        fail($sformatf("bank %0d address %04h wrdata %016h mask %02h %0d cycles into mrst_n, expected zero", bank,
                       address, wrdata, wrdata_mask, reset_count));
    end

    if (armed && !test_mode) begin
      // read data enable follows each read by the CAS latency
      if (ready && rddata_en != rden_expect[0])
        fail($sformatf("dfi_rddata_en %b, expected %b", rddata_en, rden_expect[0]));
      if (!ready && rddata_en && rden_expect[0] == 0)
        fail("dfi_rddata_en with no read before it");
      rden_expect = rden_expect >> 1;

      if (!cke) begin
        if (cke_before)
          reset_state();
        if (!cs_n && code != 4'b0111)
          fail($sformatf("%s with dfi_cke low", command_name(code)));
        if (wrdata_en)
          fail("dfi_wrdata_en with dfi_cke low");
      end else begin
        if (!cke_before) begin
          ready = 1'b0;
          init_step = 0;
        end
        if (!cs_n && code != 4'b0111) begin
          command(code);
          if (code == 4'b0101)
            rden_expect = rden_expect | (32'hf << (cas - 1));
        end else if (wrdata_en)
          fail("dfi_wrdata_en without WRITE");

        // overdue refresh, in the cycle that it runs out
        if (ready && mrst_n && !refresh_overdue && cycle - refresh_base > refresh_limit()) begin
          fail($sformatf("no AUTO REFRESH for %0d cycles, T_REFI is %0d and a refresh may wait %0d cycles",
                         cycle - refresh_base, t_refi, refresh_wait()));
          refresh_overdue = 1'b1;
        end
      end
      cke_before = cke;
    end

    // phy returns beats after its latency
    rddata_valid <= 1'b0;
    rddata <= {store.noise(24'(cycle)) ^ 64'h5a5a};
    while (returns.size() != 0 && returns[0].due <= cycle)
      void'(returns.pop_front());
    if (returns.size() != 0 && returns[0].due == cycle + 1) begin
      beat = returns.pop_front();
      rddata_valid <= 1'b1;
      rddata <= beat.data;
    end
  end

endmodule
