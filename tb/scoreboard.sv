`timescale 1ns / 1ps

package iecc_scoreboard_pkg;
  import iecc_bench_pkg::*;

  class scoreboard;

    sdram_store store;

    // each word as the memory must hold it, corrected
    entry_t memory[bit [26:0]];
    int read_flight[bit [26:0]];
    int write_flight[bit [26:0]];
    bit allow_overlap = 1'b1;

    // a memory clear whose effect reads must already see
    bit clearing = 1'b0;
    int clear_first = 0;
    int clear_last = 0;

    int errors = 0;
    int reads_checked = 0;
    int writes_checked = 0;

    // error log as the block must count it
    int corrected = 0;
    int uncorrectable = 0;
    bit [31:0] last_addr = '0;
    bit [18:0] last_syndrome = '0;
    bit [1:0] last_status = '0;
    bit counts_exact = 1'b1;

    function new(sdram_store memory_store);
      store = memory_store;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 20)
        $display("ERROR %0t scoreboard: %s", $time, text);
    endfunction

    function bit [31:0] word_addr(bit [26:0] word);
      return {word, 5'b0};
    endfunction

    function bit row_cleared(bit [31:0] addr);
      return clearing && int'(addr[31:14]) >= clear_first && int'(addr[31:14]) <= clear_last;
    endfunction

    function bit slot_cleared(bit [31:0] addr);
      bit [23:0] key;
      key = slot_key(addr);
      return clearing && int'(key[21:9]) >= clear_first && int'(key[21:9]) <= clear_last;
    endfunction

    // the word as the sdram holds it now, or will after the clear
    function entry_t raw_entry(bit [26:0] word);
      entry_t entry;
      decode_t result;
      bit [255:0] data;
      bit [18:0] check;
      data = row_cleared(word_addr(word)) ? 256'b0 : store.peek_word(word_addr(word));
      check = slot_cleared(word_addr(word)) ? 19'b0 : store.peek_check(word_addr(word));
      result = decode(data, check);
      entry.data = result.data;
      entry.status = result.status;
      entry.syndrome = result.syndrome;
      entry.has_alt = 1'b0;
      entry.alt_data = '0;
      entry.alt_status = '0;
      return entry;
    endfunction

    function entry_t lookup(bit [26:0] word);
      if (!memory.exists(word))
        memory[word] = raw_entry(word);
      return memory[word];
    endfunction

    function void note_event(bit [26:0] word, entry_t entry);
      if (entry.has_alt)
        counts_exact = 1'b0;
      if (entry.status == 1)
        corrected++;
      if (entry.status == 2)
        uncorrectable++;
      // an uncorrectable word stays until the counters are cleared
      if (entry.status != 0 && last_status != 2) begin
        last_addr = word_addr(word);
        last_syndrome = entry.syndrome;
        last_status = entry.status;
      end
    endfunction

    // words that a burst reaches in the sdram, in burst order
    function void touched(axi_txn t, ref bit [26:0] words[$]);
      bit [26:0] word;
      bit seen[bit [26:0]];
      words.delete();
      if (t.burst == 0 || t.outside())
        return;
      for (int n = 0; n <= int'(t.len); n++) begin
        word = t.beat_addr(n) >> 5;
        if (!seen.exists(word)) begin
          seen[word] = 1'b1;
          words.push_back(word);
        end
      end
    endfunction

    function bit conflicts(axi_txn t);
      bit [26:0] words[$];
      touched(t, words);
      foreach (words[i]) begin
        if (write_flight.exists(words[i]) && write_flight[words[i]] > 0 && (!t.write || !allow_overlap))
          return 1'b1;
        if (t.write && read_flight.exists(words[i]) && read_flight[words[i]] > 0)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function void flight(axi_txn t, int step);
      bit [26:0] words[$];
      touched(t, words);
      foreach (words[i]) begin
        if (t.write) begin
          if (!write_flight.exists(words[i]))
            write_flight[words[i]] = 0;
          write_flight[words[i]] += step;
        end else begin
          if (!read_flight.exists(words[i]))
            read_flight[words[i]] = 0;
          read_flight[words[i]] += step;
        end
      end
    endfunction

    function bit busy();
      foreach (read_flight[w])
        if (read_flight[w] != 0)
          return 1'b1;
      foreach (write_flight[w])
        if (write_flight[w] != 0)
          return 1'b1;
      return 1'b0;
    endfunction

    // a write takes effect in request order
    function void submit(axi_txn t);
      bit [26:0] order[$];
      bit [31:0] mask[bit [26:0]];
      bit [255:0] bytes[bit [26:0]];
      bit [31:0] byte_addr;
      bit [26:0] word;
      entry_t entry;
      flight(t, 1);
      if (t.burst == 2)
        counts_exact = 1'b0;
      if (t.write) begin
        history.push_back(t);
        if (history.size() > 2000)
          void'(history.pop_front());
      end
      if (!t.write || t.nocheck)
        return;
      t.expect_bresp = 2'd0;
      if (t.outside()) begin
        t.expect_bresp = 2'd3;
        return;
      end
      if (t.burst == 0) begin
        t.expect_bresp = 2'd2;
        return;
      end
      for (int n = 0; n <= int'(t.len); n++)
        for (int k = 0; k < 8; k++)
          if (t.wstrb[n][k]) begin
            byte_addr = (t.beat_addr(n) & ~32'h7) + k;
            word = byte_addr >> 5;
            if (!mask.exists(word)) begin
              mask[word] = '0;
              bytes[word] = '0;
              order.push_back(word);
            end
            mask[word][byte_addr[4:0]] = 1'b1;
            bytes[word][8 * byte_addr[4:0] +: 8] = t.wdata[n][8 * k +: 8];
          end
      foreach (order[i]) begin
        word = order[i];
        entry = lookup(word);
        t.words.push_back(word);
        t.pre_data.push_back(entry.data);
        t.pre_status.push_back(entry.status);
        t.pre_syndrome.push_back(entry.syndrome);
        if (mask[word] != 32'hffff_ffff) begin
          note_event(word, entry);
          if (entry.status == 2 && !entry.has_alt) begin
            t.expect_bresp = 2'd2;
          end else begin
            for (int b = 0; b < 32; b++)
              if (mask[word][b]) begin
                entry.data[8 * b +: 8] = bytes[word][8 * b +: 8];
                entry.alt_data[8 * b +: 8] = bytes[word][8 * b +: 8];
              end
            entry.status = 0;
            entry.syndrome = 0;
          end
        end else begin
          entry.data = bytes[word];
          entry.status = 0;
          entry.syndrome = 0;
          entry.has_alt = 1'b0;
        end
        memory[word] = entry;
        t.post_data.push_back(entry.data);
        t.post_status.push_back(entry.status);
      end
    endfunction

    // an interrupted write leaves every word old or new
    function void make_alternatives(axi_txn t);
      entry_t entry;
      foreach (t.words[i]) begin
        entry = memory[t.words[i]];
        entry.has_alt = 1'b1;
        entry.data = t.post_data[i];
        entry.status = t.post_status[i];
        entry.alt_data = t.pre_data[i];
        entry.alt_status = t.pre_status[i];
        if (entry.status == entry.alt_status && entry.data == entry.alt_data)
          entry.has_alt = 1'b0;
        memory[t.words[i]] = entry;
      end
    endfunction

    // writes whose data holds a value, to name the source of wrong data
    axi_txn history[$];

    function void name_source(bit [63:0] value);
      int shown;
      shown = 0;
      foreach (history[i])
        for (int n = 0; n <= int'(history[i].len); n++)
          if (history[i].wstrb[n] != 0 && shown < 3 &&
              ((history[i].wdata[n] ^ value) & mask_bytes(history[i].wstrb[n])) == 0 &&
              (value & mask_bytes(history[i].wstrb[n])) != 0) begin
            $display("  %016h is beat %0d of %s: accepted %0d at %0d, done %0d at %0d, dropped %0d, B %0d, tolerant %0d",
                     value, n, history[i].describe(), history[i].accepted, history[i].accept_time, history[i].done,
                     history[i].done_time, history[i].dropped, history[i].bresp, history[i].tolerant);
            shown++;
          end
    endfunction

    function void name_writes(bit [26:0] word);
      int shown;
      shown = 0;
      for (int i = history.size() - 1; i >= 0 && shown < 3; i--)
        foreach (history[i].words[k])
          if (history[i].words[k] == word) begin
            $display("  written by %s: accepted %0d at %0d, done %0d at %0d, dropped %0d, B %0d, tolerant %0d",
                     history[i].describe(), history[i].accepted, history[i].accept_time, history[i].done,
                     history[i].done_time, history[i].dropped, history[i].bresp, history[i].tolerant);
            shown++;
          end
    endfunction

    function bit [63:0] mask_bytes(bit [7:0] strobes);
      bit [63:0] mask;
      for (int k = 0; k < 8; k++)
        mask[8 * k +: 8] = {8{strobes[k]}};
      return mask;
    endfunction

    function void write_done(axi_txn t);
      flight(t, -1);
      if (t.nocheck)
        return;
      writes_checked++;
      if (t.bresp == t.expect_bresp)
        return;
      if (t.tolerant && t.bresp == 2'd2) begin
        make_alternatives(t);
        return;
      end
      fail($sformatf("B %0d, expected %0d for %s", t.bresp, t.expect_bresp, t.describe()));
    endfunction

    function void write_dropped(axi_txn t);
      flight(t, -1);
      if (!t.nocheck)
        make_alternatives(t);
    endfunction

    function void read_dropped(axi_txn t);
      flight(t, -1);
    endfunction

    function bit bytes_match(bit [255:0] word, axi_txn t, int n);
      bit [7:0] lanes;
      bit [31:0] base;
      lanes = t.lane_mask(n);
      base = t.beat_addr(n) & ~32'h7;
      for (int k = 0; k < 8; k++)
        if (lanes[k] && word[8 * ((base[4:0]) + k) +: 8] != t.rdata[n][8 * k +: 8])
          return 1'b0;
      return 1'b1;
    endfunction

    // every word of a read is the old or the new one as a whole, never a mix
    function void read_done(axi_txn t);
      bit [26:0] words[$];
      bit [26:0] word;
      entry_t entry;
      bit [1:0] expect_resp;
      bit main_ok[bit [26:0]];
      bit alt_ok[bit [26:0]];
      int first_bad[bit [26:0]];
      flight(t, -1);
      if (t.nocheck)
        return;
      reads_checked++;
      touched(t, words);
      foreach (words[i]) begin
        note_event(words[i], lookup(words[i]));
        main_ok[words[i]] = 1'b1;
        alt_ok[words[i]] = 1'b1;
      end
      for (int n = 0; n <= int'(t.len); n++) begin
        if (t.burst == 0)
          expect_resp = 2'd2;
        else if (t.outside())
          expect_resp = 2'd3;
        else
          expect_resp = 2'd0;
        if (expect_resp != 0) begin
          if (t.rresp[n] != expect_resp && !(t.tolerant && t.rresp[n] == 2))
            fail($sformatf("R beat %0d resp %0d, expected %0d for %s", n, t.rresp[n], expect_resp, t.describe()));
          continue;
        end
        if (t.tolerant && t.rresp[n] == 2)
          continue;
        word = t.beat_addr(n) >> 5;
        entry = lookup(word);
        if (!(entry.status == 2 ? t.rresp[n] == 2 : t.rresp[n] == 0 && bytes_match(entry.data, t, n))) begin
          main_ok[word] = 1'b0;
          if (!first_bad.exists(word))
            first_bad[word] = n;
        end
        if (!entry.has_alt ||
            !(entry.alt_status == 2 ? t.rresp[n] == 2 : t.rresp[n] == 0 && bytes_match(entry.alt_data, t, n)))
          alt_ok[word] = 1'b0;
      end
      foreach (words[i]) begin
        word = words[i];
        entry = lookup(word);
        if (!main_ok[word] && !alt_ok[word]) begin
          report_beat(t, first_bad[word], entry);
          if (entry.has_alt) begin
            fail($sformatf("word %08h read as a mix of the old and the new word by %s", word_addr(word),
                           t.describe()));
            if (errors <= 20)
              name_writes(word);
          end
        end else if (entry.has_alt && main_ok[word] != alt_ok[word]) begin
          if (alt_ok[word]) begin
            entry.data = entry.alt_data;
            entry.status = entry.alt_status;
          end
          entry.has_alt = 1'b0;
          memory[word] = entry;
        end
      end
    endfunction

    function void report_beat(axi_txn t, int n, entry_t entry);
      if (t.rresp[n] != (entry.status == 2 ? 2'd2 : 2'd0))
        fail($sformatf("R beat %0d at %08h resp %0d, expected %0d for %s", n, t.beat_addr(n), t.rresp[n],
                       entry.status == 2 ? 2 : 0, t.describe()));
      else begin
        fail($sformatf("R beat %0d at %08h data %016h, expected %016h (lanes %08b) for %s", n,
                       t.beat_addr(n), t.rdata[n], entry.data[64 * t.beat_addr(n)[4:3] +: 64],
                       t.lane_mask(n), t.describe()));
        if (errors <= 20)
          name_source(t.rdata[n]);
      end
    endfunction

    // the block's writes against the sdram
    function void audit();
      entry_t raw;
      entry_t entry;
      foreach (memory[w]) begin
        if ((read_flight.exists(w) && read_flight[w] != 0) || (write_flight.exists(w) && write_flight[w] != 0))
          continue;
        entry = memory[w];
        raw = raw_entry(w);
        if (entry.has_alt) begin
          if (raw.status != 2 && raw.data == entry.data && entry.status != 2)
            entry.has_alt = 1'b0;
          else if (raw.status != 2 && raw.data == entry.alt_data && entry.alt_status != 2) begin
            entry.data = entry.alt_data;
            entry.status = entry.alt_status;
            entry.has_alt = 1'b0;
          end else if (raw.status == 2 && (entry.status == 2 || entry.alt_status == 2)) begin
            entry = raw;
          end else begin
            fail($sformatf("word %08h holds %064h (status %0d), neither the old nor the new word",
                           word_addr(w), raw.data, raw.status));
            entry = raw;
          end
          memory[w] = entry;
        end else if (entry.status == 2) begin
          if (raw.status != 2)
            fail($sformatf("word %08h should be uncorrectable, decodes with status %0d", word_addr(w), raw.status));
        end else if (raw.status != entry.status || raw.data != entry.data)
          fail($sformatf("word %08h holds %064h status %0d, expected %064h status %0d", word_addr(w),
                         raw.data, raw.status, entry.data, entry.status));
      end
    endfunction

    function void forget(bit [31:0] addr);
      memory.delete(addr[31:5]);
    endfunction

    function void expect_word(bit [31:0] addr, bit [255:0] data);
      entry_t entry;
      entry.data = data;
      entry.status = 0;
      entry.syndrome = 0;
      entry.has_alt = 1'b0;
      entry.alt_data = '0;
      entry.alt_status = 0;
      memory[addr[31:5]] = entry;
    endfunction

    function void clear_begin(int first, int last);
      audit();
      memory.delete();
      clearing = 1'b1;
      clear_first = first;
      clear_last = last;
    endfunction

    function void clear_end();
      clearing = 1'b0;
      audit();
      memory.delete();
    endfunction

    function void inject_data(bit [31:0] addr, int bit_index);
      audit();
      store.flip(data_key(addr, bit_index / 64), bit_index % 64);
      forget(addr);
    endfunction

    function void inject_slot(bit [31:0] addr, int bit_index);
      bit [23:0] line;
      line = slot_key(addr);
      line[1:0] = 2'b00;
      if (store.fetched.exists(line))
        fail($sformatf("bench: slot error at %08h injected into a check line the block may hold", addr));
      audit();
      store.flip(slot_key(addr), slot_high(addr) ? 32 + bit_index : bit_index);
      forget(addr);
    endfunction

    function int ambiguous();
      int count;
      count = 0;
      foreach (memory[w])
        if (memory[w].has_alt)
          count++;
      return count;
    endfunction

    function void reset_counts();
      corrected = 0;
      uncorrectable = 0;
      last_addr = '0;
      last_syndrome = '0;
      last_status = '0;
      counts_exact = 1'b1;
    endfunction

  endclass

endpackage
