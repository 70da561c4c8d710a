`timescale 1ns / 1ps

module ring_master (
  input  logic        rclk,
  input  logic        rrst_n,
  output logic        in_valid,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic [15:0] out_data
);

  localparam bit [5:0] NODE = 6'h05;

  bit enable = 1'b0;
  int errors = 0;
  longint edge_count = 0;
  int frames = 0;
  int lost_frames = 0;

  // words driven, by the edge that drove them
  typedef struct {
    bit valid;
    bit [15:0] data;
    bit header;
    bit [15:0] mate;
    int frame;
  } word_t;
  word_t sent[bit [31:0]];
  word_t drive[$];
  longint reset_edge = -100;

  // outcome of each frame
  bit [15:0] result_header[int];
  bit [15:0] result_data[int];
  bit result_seen[int];
  bit result_lost[int];
  bit header_lost = 1'b0;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t ring: %s", $time, text);
  endfunction

  function automatic bit for_node(bit [15:0] header);
    return header[13:8] == NODE;
  endfunction

  always @(posedge rclk) begin
    word_t word;
    bit [31:0] key;
    bit near_reset;
    edge_count++;
    if (!rrst_n)
      reset_edge = edge_count;
    key = 32'(edge_count - 3);
    word.valid = 1'b0;
    if (sent.exists(key)) begin
      word = sent[key];
      sent.delete(key);
    end
    near_reset = edge_count - reset_edge <= 8;
    if (enable && !rrst_n && out_valid)
      fail("ring_out_valid high in reset");
    if (word.valid) begin
      if (!(out_valid && rrst_n)) begin
        if (enable && !near_reset)
          fail($sformatf("ring word %04h not passed", word.data));
        if (word.header)
          header_lost = 1'b1;
        result_lost[word.frame] = 1'b1;
        if (!word.header)
          result_seen[word.frame] = 1'b1;
      end else begin
        if (word.header) begin
          header_lost = 1'b0;
          result_header[word.frame] = out_data;
          if (enable && !for_node(word.data) && out_data != word.data)
            fail($sformatf("frame for node %02h changed: header %04h passed as %04h",
                           word.data[13:8], word.data, out_data));
          if (enable && for_node(word.data) && (out_data & 16'hbfff) != (word.data & 16'hbfff))
            fail($sformatf("header %04h passed as %04h", word.data, out_data));
          if (enable && for_node(word.data) && !word.data[15] && !out_data[14])
            fail($sformatf("read %04h not acknowledged", word.data));
        end else begin
          if (enable && header_lost)
            fail($sformatf("ring data word %04h passed alone, its header was lost in reset", word.data));
          if (header_lost)
            result_lost[word.frame] = 1'b1;
          result_data[word.frame] = out_data;
          result_seen[word.frame] = 1'b1;
          if (enable && !for_node(word.mate) && out_data != word.data)
            fail($sformatf("frame for node %02h changed: data %04h passed as %04h",
                           word.mate[13:8], word.data, out_data));
          if (enable && for_node(word.mate) && word.mate[15] && out_data != word.data)
            fail($sformatf("write data %04h passed as %04h", word.data, out_data));
        end
      end
    end else if (enable && rrst_n && out_valid)
      fail($sformatf("ring_out word %04h with no word sent two cycles before", out_data));

    // drive the next word
    if (drive.size() != 0) begin
      word = drive.pop_front();
      in_valid <= word.valid;
      in_data <= word.valid ? word.data : 16'($urandom);
      if (word.valid)
        sent[32'(edge_count)] = word;
    end else begin
      in_valid <= 1'b0;
      in_data <= 16'($urandom);
    end
  end

  // one frame, header then data, then an idle cycle
  task automatic frame(input bit [15:0] header, input bit [15:0] data,
                       output bit [15:0] out_header, output bit [15:0] out_data_word, output bit lost);
    int id;
    word_t word;
    id = frames++;
    word.valid = 1'b1;
    word.data = header;
    word.header = 1'b1;
    word.mate = header;
    word.frame = id;
    drive.push_back(word);
    word.data = data;
    word.header = 1'b0;
    drive.push_back(word);
    word.valid = 1'b0;
    drive.push_back(word);
    while (!result_seen.exists(id))
      @(posedge rclk);
    lost = result_lost.exists(id);
    out_header = result_header.exists(id) ? result_header[id] : 16'h0;
    out_data_word = result_data.exists(id) ? result_data[id] : 16'h0;
    if (lost)
      lost_frames++;
    result_seen.delete(id);
    result_lost.delete(id);
    result_header.delete(id);
    result_data.delete(id);
  endtask

endmodule
