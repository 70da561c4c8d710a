module codec_tb;
  import bch_pkg::*;

  parameter int CHIEN_WIDTH = 72;

  localparam int MAX_VECTORS = 8192;
  localparam int LATENCY_LIMIT = 11;
  localparam int ENCODER_LATENCY = 2;

  typedef struct packed {
    logic [DATA_BITS-1:0] data;
    logic [SLOT_BITS-1:0] check;
    logic [DATA_BITS-1:0] expected_data;
    logic [1:0]           expected_status;
    logic [SLOT_BITS-1:0] expected_syndrome;
    logic [SLOT_BITS-1:0] encoded;
  } vector_t;

  vector_t vectors [MAX_VECTORS];
  int vector_count;
  longint watchdog_cycles;
  int passed;
  int failed;

  // clock, stopped at the end so that the run ends without $finish
  logic clk;
  logic rst_n;
  bit running;
  longint cycle;

  initial begin
    clk = 1'b0;
    running = 1'b1;
  end

  always begin
    #5ns clk = ~clk;
    if (!running) begin
      wait (running);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // units under test
  logic                 dec_in_valid;
  logic [BEAT_BITS-1:0] dec_in_data;
  logic                 dec_in_last;
  logic [SLOT_BITS-1:0] dec_in_check;
  logic [TAG_BITS-1:0]  dec_in_tag;
  logic                 dec_out_valid;
  logic [DATA_BITS-1:0] dec_out_data;
  logic [1:0]           dec_out_status;
  logic [SLOT_BITS-1:0] dec_out_syndrome;
  logic [TAG_BITS-1:0]  dec_out_tag;
  logic                 enc_in_valid;
  logic [DATA_BITS-1:0] enc_in_data;
  logic                 enc_out_valid;
  logic [SLOT_BITS-1:0] enc_out_check;

  decoder #(
    .CHIEN_WIDTH (CHIEN_WIDTH)
  ) u_decoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .dec_in_valid     (dec_in_valid),
    .dec_in_data      (dec_in_data),
    .dec_in_last      (dec_in_last),
    .dec_in_check     (dec_in_check),
    .dec_in_tag       (dec_in_tag),
    .dec_out_valid    (dec_out_valid),
    .dec_out_data     (dec_out_data),
    .dec_out_status   (dec_out_status),
    .dec_out_syndrome (dec_out_syndrome),
    .dec_out_tag      (dec_out_tag)
  );

  encoder u_encoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .enc_in_valid  (enc_in_valid),
    .enc_in_data   (enc_in_data),
    .enc_out_valid (enc_out_valid),
    .enc_out_check (enc_out_check)
  );

  // vector file
  task automatic read_vectors(input string path);
    int file;
    int line_number;
    int items;
    string line;
    logic [DATA_BITS-1:0] data;
    logic [SLOT_BITS-1:0] check;
    logic [DATA_BITS-1:0] expected_data;
    logic [1:0] expected_status;
    logic [SLOT_BITS-1:0] expected_syndrome;
    logic [SLOT_BITS-1:0] encoded;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      failed++;
      return;
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() == 0 || line.substr(0, 1) == "//" || line == "\n") begin
        continue;
      end
      items = $sscanf(line, "%h %h %h %h %h %h", data, check, expected_data, expected_status,
                      expected_syndrome, encoded);
      if (items != 6 || vector_count == MAX_VECTORS) begin
        $display("FAIL %s:%0d not read", path, line_number);
        failed++;
        continue;
      end
      vectors[vector_count] = '{data, check, expected_data, expected_status, expected_syndrome, encoded};
      vector_count++;
    end
    $fclose(file);
    if (vector_count == 0) begin
      $display("FAIL %s holds no vectors", path);
      failed++;
    end
  endtask

  // expected results in order
  int decoder_queue[$];
  longint decoder_sent[$];
  int encoder_queue[$];
  longint encoder_sent[$];
  int encoder_words;
  int latency_low;
  int latency_high;

  // Pass 0 runs both units at their full rate. Pass 1 puts random idle cycles
  // between the decoder's words and between the encoder's words.
  task automatic drive_decoder(input int pass);
    for (int index = 0; index < vector_count; index++) begin
      for (int beat = 0; beat < 4; beat++) begin
        dec_in_valid <= 1'b1;
        dec_in_data <= vectors[index].data[beat*BEAT_BITS +: BEAT_BITS];
        dec_in_last <= (beat == 3);
        dec_in_check <= (beat == 3) ? vectors[index].check : 'x;
        dec_in_tag <= (beat == 3) ? TAG_BITS'(index) : 'x;
        @(posedge clk);
      end
      dec_in_valid <= 1'b0;
      dec_in_data <= 'x;
      dec_in_last <= 1'b0;
      if (pass == 1) begin
        repeat ($urandom_range(0, 5)) @(posedge clk);
      end
    end
    dec_in_valid <= 1'b0;
  endtask

  task automatic drive_encoder(input int pass);
    for (int index = 0; index < vector_count; index++) begin
      enc_in_valid <= 1'b1;
      enc_in_data <= vectors[index].data;
      @(posedge clk);
      enc_in_valid <= 1'b0;
      enc_in_data <= 'x;
      if (pass == 1) begin
        repeat ($urandom_range(0, 2)) @(posedge clk);
      end
    end
  endtask

  // monitors
  always @(posedge clk) begin
    if (rst_n && dec_in_valid && dec_in_last) begin
      decoder_queue.push_back(int'(dec_in_tag));
      decoder_sent.push_back(cycle);
    end
    if (rst_n && enc_in_valid) begin
      encoder_queue.push_back(encoder_words);
      encoder_sent.push_back(cycle);
      encoder_words++;
    end
  end

  int decoder_index;

  always @(posedge clk) begin
    if (rst_n && dec_out_valid) begin
      check_decoder();
    end
    if (rst_n && enc_out_valid) begin
      check_encoder();
    end
  end

  task automatic check_decoder();
    int tag;
    int index;
    int latency;
    vector_t entry;
    if (decoder_queue.size() == 0) begin
      $display("FAIL decoder output without a word at cycle %0d", cycle);
      failed++;
      return;
    end
    tag = decoder_queue.pop_front();
    latency = int'(cycle - decoder_sent.pop_front());
    index = decoder_index % vector_count;
    decoder_index++;
    entry = vectors[index];
    latency_low = (latency < latency_low) ? latency : latency_low;
    latency_high = (latency > latency_high) ? latency : latency_high;
    if (dec_out_data !== entry.expected_data || dec_out_status !== entry.expected_status
        || dec_out_syndrome !== entry.expected_syndrome || int'(dec_out_tag) != tag
        || tag != (index % 256) || latency > LATENCY_LIMIT) begin
      $display("FAIL decoder vector %0d: status %0d expected %0d, syndrome %05h expected %05h, tag %0d expected %0d, decoder input to output latency %0d",
               index, dec_out_status, entry.expected_status, dec_out_syndrome, entry.expected_syndrome,
               dec_out_tag, tag, latency);
      if (dec_out_data !== entry.expected_data) begin
        $display("     data %064h", dec_out_data);
        $display(" expected %064h", entry.expected_data);
      end
      failed++;
    end else begin
      passed++;
    end
  endtask

  task automatic check_encoder();
    int index;
    int latency;
    if (encoder_queue.size() == 0) begin
      $display("FAIL encoder output without a word at cycle %0d", cycle);
      failed++;
      return;
    end
    index = encoder_queue.pop_front() % vector_count;
    latency = int'(cycle - encoder_sent.pop_front());
    if (enc_out_check !== vectors[index].encoded || latency != ENCODER_LATENCY) begin
      $display("FAIL encoder vector %0d: check %05h expected %05h, latency %0d",
               index, enc_out_check, vectors[index].encoded, latency);
      failed++;
    end else begin
      passed++;
    end
  endtask

  task automatic finish_run();
    $display("decoder latency, input to output (dec_in_valid with dec_in_last to dec_out_valid): %0d to %0d cycles, limit %0d, CHIEN_WIDTH %0d",
             latency_low, latency_high, LATENCY_LIMIT, CHIEN_WIDTH);
    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      $display("FAIL watchdog at cycle %0d, %0d decoder and %0d encoder results missing",
               cycle, decoder_queue.size(), encoder_queue.size());
      failed++;
      finish_run();
    end
  end

  initial begin
    string path;
    cycle = 0;
    passed = 0;
    failed = 0;
    vector_count = 0;
    encoder_words = 0;
    decoder_index = 0;
    latency_low = 1000;
    latency_high = 0;
    rst_n = 1'b0;
    dec_in_valid = 1'b0;
    dec_in_last = 1'b0;
    enc_in_valid = 1'b0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/bch_vectors.txt";
    end
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 200000;
    end
    read_vectors(path);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (vector_count > 0) begin
      for (int pass = 0; pass < 2; pass++) begin
        fork
          drive_decoder(pass);
          drive_encoder(pass);
        join
      end
      repeat (LATENCY_LIMIT + 4) @(posedge clk);
    end
    if (decoder_queue.size() != 0 || encoder_queue.size() != 0) begin
      $display("FAIL %0d decoder and %0d encoder results missing", decoder_queue.size(), encoder_queue.size());
      failed++;
    end
    if (decoder_index != 2 * vector_count) begin
      $display("FAIL %0d decoder results for %0d words", decoder_index, 2 * vector_count);
      failed++;
    end
    finish_run();
  end

endmodule
