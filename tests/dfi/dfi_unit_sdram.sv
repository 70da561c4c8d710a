module dfi_unit_sdram
  import dfi_unit_pkg::*;
(
  input  logic        clk,
  input  logic        dfi_cke,
  input  logic        dfi_cs_n,
  input  logic        dfi_ras_n,
  input  logic        dfi_cas_n,
  input  logic        dfi_we_n,
  input  logic [1:0]  dfi_bank,
  input  logic [12:0] dfi_address,
  input  logic        dfi_wrdata_en,
  input  logic [63:0] dfi_wrdata,
  input  logic [7:0]  dfi_wrdata_mask,
  input  logic        dfi_rddata_en,
  output logic [63:0] dfi_rddata,
  output logic        dfi_rddata_valid
);

  localparam logic [3:0] NOP       = 4'b0111;
  localparam logic [3:0] ACTIVE    = 4'b0011;
  localparam logic [3:0] READ      = 4'b0101;
  localparam logic [3:0] WRITE     = 4'b0100;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH   = 4'b0001;
  localparam logic [3:0] LOAD_MODE = 4'b0000;

  // timing under test, set by the testbench
  int t_rcd = 2;
  int t_rp = 2;
  int t_ras = 4;
  int t_rc = 6;
  int t_wr = 2;
  int t_rfc = 6;
  int t_mrd = 2;
  int t_refi = 640;
  int expect_cas = 2;
  int phy_latency = 1;
  int refresh_slack = 40;
  bit refresh_hold = 0;
  bit reinit_expected = 0;
  bit quiet = 0;
  bit trace = 0;

  // results read by the testbench
  longint cycle = 0;
  int errors = 0;
  int commands = 0;
  int activates = 0;
  int precharges = 0;
  int reads = 0;
  int writes = 0;
  int zero_writes = 0;
  int refreshes = 0;
  int mode_loads = 0;
  int unused_closes = 0;
  bit ready = 0;
  logic [63:0] store [logic [23:0]];
  longint written_at [logic [23:0]];

  // bank and command history
  bit          open [4];
  logic [12:0] open_row [4];
  longint      act_time [4];
  longint      pre_time [4];
  longint      read_time [4];
  longint      write_time [4];
  bit          accessed [4];
  longint      last_read = -1000;
  longint      last_act = -1000;
  longint      refresh_time = -1000;
  longint      mode_time = -1000;
  longint      refresh_base = 0;
  int          refresh_index = 0;
  int          cas = 2;
  int          init_step = 0;
  bit          cke_before = 0;
  logic [3:0]  previous [3];
  bit          rden_expect [64];
  bit          return_valid [64];
  logic [63:0] return_data [64];

  initial begin
    for (int b = 0; b < 4; b++) begin
      open[b] = 0;
      accessed[b] = 0;
      open_row[b] = '0;
      act_time[b] = -1000;
      pre_time[b] = -1000;
      read_time[b] = -1000;
      write_time[b] = -1000;
    end
    for (int i = 0; i < 64; i++) begin
      rden_expect[i] = 0;
      return_valid[i] = 0;
      return_data[i] = '0;
    end
    for (int i = 0; i < 3; i++) begin
      previous[i] = NOP;
    end
    dfi_rddata = '0;
    dfi_rddata_valid = 0;
  end

  function automatic logic [63:0] peek(logic [23:0] key);
    if (store.exists(key)) begin
      return store[key];
    end
    return initial_column(key);
  endfunction

  function automatic string name_of(logic [3:0] code);
    case (code)
      NOP:       return "NOP";
      ACTIVE:    return "ACTIVE";
      READ:      return "READ";
      WRITE:     return "WRITE";
      PRECHARGE: return "PRECHARGE";
      REFRESH:   return "AUTO REFRESH";
      LOAD_MODE: return "LOAD MODE";
      default:   return $sformatf("code %b", code);
    endcase
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR sdram cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic need(bit condition, string text);
    if (!condition) begin
      fail(text);
    end
  endtask

  task automatic global_gaps(string name);
    need(cycle >= refresh_time + t_rfc,
         $sformatf("%s %0d cycles after AUTO REFRESH, tRFC %0d", name, cycle - refresh_time, t_rfc));
    need(cycle >= mode_time + t_mrd,
         $sformatf("%s %0d cycles after LOAD MODE, tMRD %0d", name, cycle - mode_time, t_mrd));
  endtask

  task automatic close(int b, string name);
    if (!open[b]) begin
      return;
    end
    need(cycle >= act_time[b] + t_ras,
         $sformatf("%s bank %0d %0d cycles after ACTIVE, tRAS %0d", name, b, cycle - act_time[b], t_ras));
    need(cycle >= write_time[b] + t_wr,
         $sformatf("%s bank %0d %0d cycles after WRITE, tWR %0d", name, b, cycle - write_time[b], t_wr));
    need(cycle >= read_time[b] + 4,
         $sformatf("%s bank %0d %0d cycles after READ cuts the burst", name, b, cycle - read_time[b]));
    open[b] = 0;
  endtask

  task automatic all_idle(string name);
    for (int b = 0; b < 4; b++) begin
      need(!open[b], $sformatf("%s with bank %0d open", name, b));
      need(cycle >= pre_time[b] + t_rp,
           $sformatf("%s %0d cycles after PRECHARGE of bank %0d, tRP %0d", name, cycle - pre_time[b], b, t_rp));
    end
  endtask

  task automatic column_address(string name);
    need(dfi_address[12:9] == 4'd0,
         $sformatf("%s address %h: auto precharge and bits 12:9 are never used", name, dfi_address));
  endtask

  task automatic execute(logic [3:0] code);
    int b;
    logic [23:0] key;
    logic [63:0] value;
    logic [8:0] col;
    string name;
    b = int'(dfi_bank);
    name = name_of(code);
    commands++;
    if (trace) begin
      $display("TRACE %0d %s bank %0d address %0d", cycle, name, b, dfi_address);
    end
    need(!quiet, $sformatf("%s after the sequencer reported idle", name));
    need(code == WRITE || !dfi_wrdata_en, $sformatf("dfi_wrdata_en with %s", name));

    // initialisation order: precharge all, two refreshes, mode
    if (!ready) begin
      case (init_step)
        0: need(code == PRECHARGE && dfi_address[10], $sformatf("%s before the first PRECHARGE all", name));
        1, 2: need(code == REFRESH, $sformatf("%s where initialisation needs AUTO REFRESH", name));
        default: need(code == LOAD_MODE, $sformatf("%s where initialisation needs LOAD MODE", name));
      endcase
      init_step++;
    end

    case (code)
      ACTIVE: begin
        activates++;
        global_gaps(name);
        need(ready, "ACTIVE before initialisation");
        need(!open[b], $sformatf("ACTIVE to open bank %0d", b));
        need(cycle >= pre_time[b] + t_rp,
             $sformatf("ACTIVE %0d cycles after PRECHARGE of bank %0d, tRP %0d", cycle - pre_time[b], b, t_rp));
        need(cycle >= act_time[b] + t_rc,
             $sformatf("ACTIVE %0d cycles after ACTIVE of bank %0d, tRC %0d", cycle - act_time[b], b, t_rc));
        need(cycle >= last_act + 2, $sformatf("ACTIVE %0d cycles after ACTIVE of another bank", cycle - last_act));
        open[b] = 1;
        accessed[b] = 0;
        open_row[b] = dfi_address;
        act_time[b] = cycle;
        last_act = cycle;
      end
      READ: begin
        reads++;
        global_gaps(name);
        column_address(name);
        need(open[b], $sformatf("READ to closed bank %0d", b));
        need(cycle >= act_time[b] + t_rcd,
             $sformatf("READ %0d cycles after ACTIVE of bank %0d, tRCD %0d", cycle - act_time[b], b, t_rcd));
        need(cycle >= last_read + 4, $sformatf("READ %0d cycles after READ cuts its burst", cycle - last_read));
        for (int k = 0; k < 4; k++) begin
          col = {dfi_address[8:2], 2'(dfi_address[1:0] + 2'(k))};
          key = {dfi_bank, open_row[b], col};
          rden_expect[(cycle + cas + k) % 64] = 1;
          return_valid[(cycle + cas + phy_latency + k) % 64] = 1;
          return_data[(cycle + cas + phy_latency + k) % 64] = peek(key);
        end
        last_read = cycle;
        read_time[b] = cycle;
        accessed[b] = 1;
      end
      WRITE: begin
        writes++;
        global_gaps(name);
        column_address(name);
        need(open[b], $sformatf("WRITE to closed bank %0d", b));
        need(cycle >= act_time[b] + t_rcd,
             $sformatf("WRITE %0d cycles after ACTIVE of bank %0d, tRCD %0d", cycle - act_time[b], b, t_rcd));
        need(cycle >= last_read + cas + 5,
             $sformatf("WRITE %0d cycles after READ leaves no idle bus cycle at CAS latency %0d", cycle - last_read, cas));
        need(dfi_wrdata_en, "WRITE without dfi_wrdata_en");
        key = {dfi_bank, open_row[b], dfi_address[8:0]};
        value = peek(key);
        for (int k = 0; k < 8; k++) begin
          if (!dfi_wrdata_mask[k]) begin
            value[8 * k +: 8] = dfi_wrdata[8 * k +: 8];
          end
        end
        store[key] = value;
        written_at[key] = cycle;
        if (dfi_wrdata == 64'd0 && dfi_wrdata_mask == 8'd0) begin
          zero_writes++;
        end
        write_time[b] = cycle;
        accessed[b] = 1;
      end
      PRECHARGE: begin
        precharges++;
        global_gaps(name);
        if (dfi_address[10]) begin
          for (int k = 0; k < 4; k++) begin
            close(k, "PRECHARGE all");
            pre_time[k] = cycle;
          end
        end else begin
          need(open[b], $sformatf("PRECHARGE of idle bank %0d", b));
          if (open[b] && !accessed[b]) begin
            unused_closes++;
          end
          close(b, "PRECHARGE");
          pre_time[b] = cycle;
        end
      end
      REFRESH: begin
        refreshes++;
        global_gaps(name);
        all_idle(name);
        need(previous[0] == REFRESH || (previous[0] == PRECHARGE),
             $sformatf("AUTO REFRESH after %s", name_of(previous[0])));
        if (ready && !reinit_expected && previous[0] != REFRESH) begin
          refresh_index++;
          need(cycle >= refresh_base + longint'(refresh_index) * t_refi,
               $sformatf("AUTO REFRESH %0d early", refresh_base + longint'(refresh_index) * t_refi - cycle));
          need(cycle <= refresh_base + longint'(refresh_index) * t_refi + refresh_slack,
               $sformatf("AUTO REFRESH %0d cycles late", cycle - refresh_base - longint'(refresh_index) * t_refi));
        end
        refresh_time = cycle;
      end
      LOAD_MODE: begin
        mode_loads++;
        global_gaps(name);
        all_idle(name);
        need(previous[0] == REFRESH && previous[1] == REFRESH && previous[2] == PRECHARGE,
             "LOAD MODE without PRECHARGE all and two AUTO REFRESH before it");
        need(dfi_bank == 2'd0 && dfi_address == 13'(13'h200 | (expect_cas << 4) | 13'b010),
             $sformatf("mode register %0d:%h, expected CAS latency %0d, burst 4, single writes",
                       dfi_bank, dfi_address, expect_cas));
        cas = int'(dfi_address[6:4]);
        mode_time = cycle;
        refresh_base = cycle;
        refresh_index = 0;
        ready = 1;
        reinit_expected = 0;
      end
      default: begin
        fail($sformatf("illegal command %s", name));
      end
    endcase
    previous[2] = previous[1];
    previous[1] = previous[0];
    previous[0] = code;
  endtask

  always @(posedge clk) begin
    logic [3:0] code;
    cycle++;
    code = {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n};

    need(dfi_rddata_en == rden_expect[cycle % 64],
         $sformatf("dfi_rddata_en %b, expected %b", dfi_rddata_en, rden_expect[cycle % 64]));
    rden_expect[cycle % 64] = 0;

    if (!dfi_cke) begin
      need(code == NOP, $sformatf("%s with dfi_cke low", name_of(code)));
      need(!dfi_wrdata_en, "dfi_wrdata_en with dfi_cke low");
      ready = 0;
      init_step = 0;
    end else begin
      if (!cke_before) begin
        ready = 0;
        init_step = 0;
      end
      if (code != NOP) begin
        execute(code);
      end else begin
        need(!dfi_wrdata_en, "dfi_wrdata_en without WRITE");
      end
    end
    cke_before = dfi_cke;

    // a refresh that is overdue
    if (ready && !reinit_expected && !refresh_hold
        && cycle > refresh_base + longint'(refresh_index + 1) * t_refi + refresh_slack) begin
      fail($sformatf("AUTO REFRESH %0d missing", refresh_index + 1));
      refresh_index++;
    end

    // phy return for the next cycle
    dfi_rddata_valid <= return_valid[(cycle + 1) % 64];
    dfi_rddata       <= return_valid[(cycle + 1) % 64] ? return_data[(cycle + 1) % 64] : 64'hdead_beef_0bad_f00d;
    return_valid[(cycle + 1) % 64] = 0;
  end

endmodule
