module reset_control (
  input  logic mclk,
  input  logic aclk,
  input  logic rclk,
  input  logic mrst_n,
  input  logic arst_n,
  input  logic rrst_n,
  input  logic test_mode,

  input  logic m_drain_done,
  output logic m_rst_n,
  output logic m_drain_req,
  output logic m_drain_hold,
  output logic m_flush,
  output logic m_link_up,
  output logic m_fifo_rst_n,

  output logic a_rst_n,
  output logic a_link_up,
  output logic a_fifo_rst_n,

  output logic r_rst_n
);

  typedef enum logic [1:0] {
    LINK_OPEN,
    LINK_CLOSING,
    LINK_GATED,
    LINK_CLEARING
  } link_state_t;

  logic        a_close_seen;
  logic        a_clear_seen;
  logic        a_open;
  logic        a_closed;
  logic        a_flush_pending;
  logic        a_clear;
  logic        a_cleared;

  logic        m_pin_high;
  logic        m_pin_low;
  logic        m_flush_seen;
  logic        m_closed_seen;
  logic        m_cleared_seen;
  logic [255:0] low_history;
  logic [8:0]  drain_count;
  logic        drain_pin;
  logic        drain_pin_next;
  logic        force_reset;
  logic        drain_ok;
  logic        run_falls;
  logic        m_run;
  logic        m_run_next;
  link_state_t state;
  link_state_t state_next;
  logic        m_close;
  logic        m_clear;
  logic        dirty;
  logic        dirty_next;
  logic        flush_next;
  logic        hold;
  logic        hold_next;
  logic        drain_req_next;

  // pin synchronisers
  reset_sync u_aclk_reset (
    .clk      (aclk),
    .rst_in_n (arst_n),
    .test_mode(test_mode),
    .rst_out_n(a_rst_n)
  );

  reset_sync u_rclk_reset (
    .clk      (rclk),
    .rst_in_n (rrst_n),
    .test_mode(test_mode),
    .rst_out_n(r_rst_n)
  );

  sync_cell #(
    .WIDTH(1)
  ) u_mrst_sync (
    .clk  (mclk),
    .rst_n(1'b1),
    .d    (mrst_n),
    .q    (m_pin_high)
  );

  assign m_pin_low = ~m_pin_high;

  // link handshake, aclk half
  // A FIFO half clears its pointers only while both halves are gated, so a
  // cleared pointer never meets a live one through a synchroniser.
  sync_cell #(
    .WIDTH(2)
  ) u_mclk_state_sync (
    .clk  (aclk),
    .rst_n(1'b1),
    .d    ({m_close, m_clear}),
    .q    ({a_close_seen, a_clear_seen})
  );

  always_ff @(posedge aclk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_open <= 1'b0;
      a_closed <= 1'b1;
      a_flush_pending <= 1'b1;
    end else begin
      a_open <= ~a_close_seen & ~a_flush_pending & ~a_clear;
      a_closed <= ~a_open;
      a_flush_pending <= a_flush_pending & ~a_clear;
    end
  end

  // the aclk halves keep their pointers through an aclk reset until the mclk halves are gated
  always_ff @(posedge aclk) begin
    a_clear <= a_clear_seen & a_closed & ~a_open;
    a_cleared <= a_clear;
  end

  assign a_link_up = a_open;
  assign a_fifo_rst_n = test_mode ? arst_n : ~a_clear;

  // link handshake, mclk half: OPEN, CLOSING (aclk told to go offline while
  // the drain runs), GATED (mclk halves closed), CLEARING (pointers held at zero)
  sync_cell #(
    .WIDTH(3)
  ) u_aclk_state_sync (
    .clk  (mclk),
    .rst_n(1'b1),
    .d    ({a_flush_pending, a_closed, a_cleared}),
    .q    ({m_flush_seen, m_closed_seen, m_cleared_seen})
  );

  // forced reset after 256 cycles of mrst_n low
  // A shift register of the low cycles stands in for a counter, because it fills
  // with known ones after 256 cycles from any state. A four-state simulation then
  // resolves the forced reset at power-up, and the drain state with it.
  always_ff @(posedge mclk) begin
    low_history <= {low_history[254:0], 1'b1} & {256{m_pin_low}};
  end

  assign force_reset = m_pin_low & low_history[255];

  // drain timer, and whether mrst_n was low during the drain
  // The timer starts again when mrst_n falls during the drain of an aclk reset, so that
  // the word in progress gets its 256 cycles from mrst_n.
  always_ff @(posedge mclk) begin
    if (!m_drain_req || (m_pin_low && !drain_pin)) begin
      drain_count <= '0;
    end else if (!drain_count[8]) begin
      drain_count <= drain_count + 9'd1;
    end
    drain_pin <= drain_pin_next;
  end

  // In a drain that mrst_n takes part in, the sequencer starts nothing new but a partial
  // write's write, because the mclk logic is reset once the drain ends.
  assign drain_pin_next = m_pin_low | (m_drain_req & drain_pin);

  // m_drain_done is trusted from the third cycle of the request, so it may lag by one cycle.
  // The timer ends only a drain that mrst_n took part in, so that the drain of an aclk
  // reset always waits for the mclk side to be idle.
  assign drain_ok = (drain_count[8] & drain_pin) | (m_drain_done & (drain_count[8:1] != 8'd0));
  assign run_falls = m_pin_low & m_run & m_close & m_closed_seen & drain_ok;

  always_comb begin
    state_next = state;
    m_run_next = m_run;
    dirty_next = dirty;
    flush_next = m_flush;
    hold_next = hold;

    if (m_pin_high) begin
      m_run_next = 1'b1;
    end

    if (force_reset) begin
      m_run_next = 1'b0;
      state_next = LINK_GATED;
      dirty_next = 1'b1;
      flush_next = 1'b0;
    end else begin
      if (run_falls) begin
        m_run_next = 1'b0;
        dirty_next = 1'b1;
        flush_next = 1'b0;
      end

      case (state)
        LINK_OPEN: begin
          if ((m_pin_low | m_flush_seen) & (~m_closed_seen | m_flush_seen)) begin
            state_next = LINK_CLOSING;
          end
        end

        LINK_CLOSING: begin
          if (run_falls) begin
            state_next = LINK_GATED;
          end else if (drain_ok & m_closed_seen) begin
            state_next = LINK_GATED;
            dirty_next = 1'b1;
            flush_next = m_run;
          end
        end

        LINK_GATED: begin
          if (m_flush_seen & ~m_cleared_seen) begin
            dirty_next = 1'b1;
          end
          if (dirty_next & m_closed_seen & ~m_cleared_seen) begin
            state_next = LINK_CLEARING;
            dirty_next = 1'b0;
            hold_next = 1'b0;
          end else if (~dirty_next & ~m_cleared_seen & m_run & m_pin_high) begin
            state_next = LINK_OPEN;
            flush_next = 1'b0;
          end
        end

        LINK_CLEARING: begin
          if (m_cleared_seen) begin
            hold_next = 1'b1;
            if (hold) begin
              state_next = LINK_GATED;
            end
          end
        end

        default: begin
          state_next = LINK_GATED;
        end
      endcase
    end

    // The request covers the first flush cycle, in which the operation register is still
    // valid, and then falls so that refresh and the memory clear run through the flush.
    drain_req_next = m_run_next & (m_pin_low | (state_next == LINK_CLOSING) | (flush_next & ~m_flush));
  end

  always_ff @(posedge mclk) begin
    state <= state_next;
    m_run <= m_run_next;
    dirty <= dirty_next;
    m_flush <= flush_next;
    hold <= hold_next;
    m_drain_req <= drain_req_next;
    m_drain_hold <= drain_req_next & drain_pin_next;
    m_close <= state_next != LINK_OPEN;
    m_clear <= state_next == LINK_CLEARING;
    m_link_up <= (state_next == LINK_OPEN) | (state_next == LINK_CLOSING);
  end

  // domain resets and fifo pointer resets
  assign m_rst_n = test_mode ? mrst_n : m_run;
  assign m_fifo_rst_n = test_mode ? mrst_n : ~m_clear;

endmodule
