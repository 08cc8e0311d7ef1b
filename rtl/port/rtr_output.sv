// Partition output side

module rtr_output
  import rtr_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 tx_clk,
    input  logic                 tx_rst_n,
    input  logic                 tx_sync_rst_n,
    input  logic                 scan_en,
    input  logic                 link_reset,
    output logic                 core_ready,

    input  logic                 xb_in_valid,
    input  logic [VCW-1:0]       xb_in_vc,
    input  logic                 xb_in_tail,
    input  logic                 xb_in_err,
    input  logic                 xb_in_kill,
    input  logic [PHIT_W-1:0]    xb_in_phit,
    output logic [1:0]           sa_tx_free,
    output logic [4:0]           sa_tx_space,
    output logic                 sa_credit_valid,
    output logic                 sa_credit_init,
    output logic [VCW-1:0]       sa_credit_vc,
    output logic [COUNT_W-1:0]   sa_credit_count,
    output logic                 sa_hold,
    input  logic                 sa_drained,

    input  logic                 cq_valid,
    input  logic [1:0]           cq_kind,
    input  logic [VCW-1:0]       cq_vc,
    input  logic [COUNT_W-1:0]   cq_count,
    output logic                 cq_ready,

    input  logic                 cr_valid,
    input  logic                 cr_init,
    input  logic [VCW-1:0]       cr_vc,
    input  logic [COUNT_W-1:0]   cr_count,
    input  logic                 cr_want,
    input  logic                 link_bit_error,

    output logic                 tx_valid,
    output logic [VCW-1:0]       tx_vc,
    output logic                 tx_tail,
    output logic                 tx_ctrl,
    output logic [PHIT_W-1:0]    tx_phit,
    output logic [CRC_W-1:0]     tx_crc,
    output logic                 tx_credit_valid,
    output logic [VCW-1:0]       tx_credit_vc,
    output logic                 tx_credit_init,
    output logic [COUNT_W-1:0]   tx_credit_count
);

  localparam int TX_DEPTH = 16;
  localparam int TX_AW = $clog2(TX_DEPTH);
  localparam int TX_WIDTH = 1 + VCW + 1 + 1 + PHIT_W;
  localparam int CREDIT_DEPTH = 8;
  localparam int CREDIT_WIDTH = 2 + VCW + COUNT_W;
  localparam logic [1:0] KIND_RETURN = 2'd0;
  localparam logic [1:0] KIND_ANSWER = 2'd1;
  localparam logic [1:0] KIND_WANT = 2'd2;
  localparam int TIMER_W = $clog2(RESYNC_TIMEOUT);
  localparam int STALE_W = $clog2(STALE_HEADERS + 1);
  localparam int BATCH_W = $clog2(NUM_VCS + 2);

  typedef enum logic [1:0] {
    STATE_RUN,
    STATE_HOLD,
    STATE_SEND,
    STATE_WAIT
  } tx_state_t;

  // Register the crossbar input
  logic                xb_valid;
  logic [VCW-1:0]      xb_vc;
  logic                xb_tail;
  logic                xb_err;
  logic                xb_kill;
  logic [PHIT_W-1:0]   xb_phit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_valid <= 1'b0;
    end else begin
      xb_valid <= xb_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (xb_in_valid) begin
      xb_vc <= xb_in_vc;
      xb_tail <= xb_in_tail;
      xb_err <= xb_in_err;
      xb_kill <= xb_in_kill;
      xb_phit <= xb_in_phit;
    end
  end

  // Write the transmit FIFO
  tx_state_t state;
  tx_state_t state_next;
  logic tx_wr_en;
  logic [TX_WIDTH-1:0] tx_wr_data;
  logic tx_wr_full;
  logic tx_wr_ready;
  logic [TX_AW:0] tx_wr_count;
  logic [TX_AW:0] tx_wr_drained;
  logic [TX_WIDTH-1:0] tx_rd_data;
  logic tx_rd_empty;
  logic tx_rd_ready;
  logic tx_rd_en;
  logic send_request;
  logic exchange_tag;
  logic [PHIT_W-1:0] request_phit;

  // Drop crossbar phits after the transmit FIFO was cleared, until the
  // request is written
  // A clear can take the head of a packet whose other phits are still on
  // their way, and such a phit must not reach the receiver ahead of the
  // request. Any other hold writes them, so packets permitted before the hold
  // leave whole and only the cut one ends at the request. The top reloads its
  // slot count when the hold falls.
  logic flush;
  logic xb_write;

  always_ff @(posedge clk) begin
    if (!rst_n || !tx_wr_ready) begin
      flush <= 1'b1;
    end else if (send_request) begin
      flush <= 1'b0;
    end
  end

  assign xb_write = xb_valid && ((state == STATE_RUN) || (state == STATE_WAIT) || !flush);

  // Build the entry as {ctrl, vc, tail, err, phit}
  assign send_request = (state == STATE_SEND) && !xb_write && !tx_wr_full;
  assign tx_wr_en = xb_write || send_request;

  always_comb begin
    request_phit = '0;
    request_phit[CTRL_CODE_LSB +: 4] = CTRL_RESYNC_REQ;
    request_phit[RESYNC_TAG_BIT] = exchange_tag;
  end

  always_comb begin
    if (!xb_write) begin
      tx_wr_data = {1'b1, VCW'(0), 1'b0, 1'b0, request_phit};
    end else if (xb_kill) begin
      tx_wr_data = {1'b1, xb_vc, 1'b1, 1'b0, CTRL_KILL, (PHIT_W - 4)'(0)};
    end else begin
      tx_wr_data = {1'b0, xb_vc, xb_tail, xb_err, xb_phit};
    end
  end

  // Leave open the status outputs that are not needed
  /* verilator lint_off PINCONNECTEMPTY */
  rtr_async_fifo #(
      .WIDTH(TX_WIDTH),
      .DEPTH(TX_DEPTH)
  ) u_tx_fifo (
      .scan_en   (scan_en),
      .wr_clk    (clk),
      .wr_rst_n  (rst_n),
      .wr_en     (tx_wr_en),
      .wr_data   (tx_wr_data),
      .wr_full   (tx_wr_full),
      .wr_ready  (tx_wr_ready),
      .wr_count  (tx_wr_count),
      .wr_drained(tx_wr_drained),
      .rd_clk    (tx_clk),
      .rd_rst_n  (tx_rst_n),
      .rd_en     (tx_rd_en),
      .rd_data   (tx_rd_data),
      .rd_empty  (tx_rd_empty),
      .rd_ready  (tx_rd_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Mark entries that came from the crossbar
  logic [TX_DEPTH-1:0] from_crossbar;
  logic [TX_AW-1:0] write_index;
  logic [TX_AW-1:0] drain_index;
  logic tx_write_fire;

  assign tx_write_fire = tx_wr_en && !tx_wr_full;

  always_ff @(posedge clk) begin
    if (!tx_wr_ready) begin
      write_index <= '0;
    end else if (tx_write_fire) begin
      write_index <= write_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_write_fire) begin
      from_crossbar[write_index] <= xb_write;
    end
  end

  // Count drained crossbar entries
  // The slower link clock moves the read pointer by at most two per core
  // cycle. Up to three are counted anyway to keep the top's slot count exact.
  logic [1:0] drained_free;
  logic [1:0] drained_step;

  assign drained_step = (tx_wr_drained > (TX_AW + 1)'(3)) ? 2'd3 : tx_wr_drained[1:0];

  always_comb begin
    drained_free = 2'd0;
    for (int k = 0; k < 3; k++) begin
      if (2'(k) < drained_step && from_crossbar[drain_index + TX_AW'(k)]) begin
        drained_free = drained_free + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!tx_wr_ready) begin
      drain_index <= '0;
    end else begin
      drain_index <= drain_index + TX_AW'(drained_step);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_tx_free <= 2'd0;
      sa_tx_space <= 5'd0;
    end else begin
      sa_tx_free <= tx_wr_ready ? drained_free : 2'd0;
      sa_tx_space <= tx_wr_ready ? 5'(TX_DEPTH) - 5'(tx_wr_count) : 5'd0;
    end
  end

  // Decode credit messages from downstream
  // An answer header is an ANSWER whose count is 96 plus the exchange tag,
  // a value that no real answer reaches.
  logic credit_return;
  logic credit_header;
  logic credit_answer;
  logic header_tag;

  assign credit_header = cr_valid && cr_init && (cr_count[COUNT_W-1:1] == (COUNT_W - 1)'(ANSWER_HEADER_BASE / 2));
  assign credit_answer = cr_valid && cr_init && !credit_header;
  assign credit_return = cr_valid && !cr_init;
  assign header_tag = cr_count[0];

  // Ignore the headers that may predate a core reset
  // Up to 11 requests and three headers can still be on the link, and any
  // of them may carry the tag that the reset restores.
  logic [STALE_W-1:0] stale_headers;
  logic live_header;

  assign live_header = credit_header && (stale_headers == '0);

  // Ask again as soon as a stale header passes, rather than at the time-out,
  // so that a link comes up within a few round trips after a core reset. A
  // repeat at any time is one of the behaviours the link model checks.
  logic stale_header;

  assign stale_header = credit_header && (stale_headers != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_headers <= STALE_W'(STALE_HEADERS);
    end else if (credit_header && (stale_headers != '0)) begin
      stale_headers <= stale_headers - 1'b1;
    end
  end

  // Collect one unbroken batch under the current tag
  // batch_count is 0 without a batch, and k + 1 once the header and the
  // answers of VCs 0 to k - 1 are in. Any other message breaks the batch.
  logic [BATCH_W-1:0] batch_count;
  logic batch_done;
  logic header_taken;
  logic answer_taken;
  logic answer_last;
  logic synced;

  assign synced = (state == STATE_RUN) || batch_done;
  assign header_taken = live_header && (state == STATE_WAIT) && !batch_done && (header_tag == exchange_tag);
  assign answer_taken = credit_answer && (state == STATE_WAIT) && !batch_done
                        && (batch_count == BATCH_W'(cr_vc) + 1'b1);
  assign answer_last = answer_taken && (cr_vc == VCW'(NUM_VCS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || (state != STATE_WAIT) || batch_done) begin
      batch_count <= '0;
    end else if (header_taken) begin
      batch_count <= BATCH_W'(1);
    end else if (answer_taken) begin
      batch_count <= batch_count + 1'b1;
    end else if (cr_valid || cr_want || link_bit_error) begin
      batch_count <= '0;
    end
  end

  // Keep a complete batch until the request has drained
  // Returns that follow the batch already count, as they would in RUN.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_done <= 1'b0;
    end else begin
      batch_done <= (state_next == STATE_WAIT) && (batch_done || answer_last);
    end
  end

  // Time out an unanswered request
  logic [TIMER_W-1:0] wait_cycles;
  logic timed_out;

  assign timed_out = (wait_cycles == TIMER_W'(RESYNC_TIMEOUT - 1)) && !batch_done;

  always_ff @(posedge clk) begin
    if (!rst_n || (state != STATE_WAIT)) begin
      wait_cycles <= '0;
    end else begin
      wait_cycles <= wait_cycles + 1'b1;
    end
  end

  // Step the resynchronization state
  // A header arriving while synchronized answers a repeated request, which
  // may have taken the receiver out of WANT after its returns were lost, so
  // it starts a new exchange. The batch and the drained request must both be
  // seen before the hold falls, so the top loads a slot count that holds no
  // control entry.
  logic trigger;

  assign trigger = cr_want || link_bit_error || (live_header && synced);

  always_comb begin
    state_next = state;
    case (state)
      STATE_RUN: begin
        if (trigger) begin
          state_next = STATE_HOLD;
        end
      end
      STATE_HOLD: begin
        if (sa_drained && !xb_in_valid && !xb_valid) begin
          state_next = STATE_SEND;
        end
      end
      STATE_SEND: begin
        if (send_request) begin
          state_next = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        if (trigger) begin
          state_next = STATE_HOLD;
        end else if (batch_done && (tx_wr_count == '0)) begin
          state_next = STATE_RUN;
        end else if (timed_out || stale_header) begin
          state_next = STATE_SEND;
        end
      end
      default: begin
        state_next = STATE_HOLD;
      end
    endcase
    if (link_reset) begin
      state_next = STATE_HOLD;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_HOLD;
      sa_hold <= 1'b1;
    end else begin
      state <= state_next;
      sa_hold <= (state_next != STATE_RUN);
    end
  end

  // Flip the tag when an exchange starts from a synchronized link
  // A repeated request keeps the tag, so any answer to it still completes
  // the exchange.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exchange_tag <= 1'b0;
    end else if (synced && (state_next == STATE_HOLD)) begin
      exchange_tag <= !exchange_tag;
    end
  end

  // Relay credits from downstream
  logic relay;

  assign relay = answer_taken || (credit_return && synced);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_credit_valid <= 1'b0;
      sa_credit_init <= 1'b0;
      sa_credit_vc <= '0;
      sa_credit_count <= '0;
    end else begin
      sa_credit_valid <= relay && !link_reset;
      if (relay) begin
        sa_credit_init <= cr_init;
        sa_credit_vc <= cr_vc;
        sa_credit_count <= cr_count;
      end
    end
  end

  // Queue credit messages toward the link
  logic credit_wr_full;
  logic credit_wr_ready;
  logic [CREDIT_WIDTH-1:0] credit_rd_data;
  logic credit_rd_empty;
  logic credit_rd_ready;
  logic credit_rd_en;

  assign cq_ready = !credit_wr_full;
  assign core_ready = tx_wr_ready && credit_wr_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  rtr_async_fifo #(
      .WIDTH(CREDIT_WIDTH),
      .DEPTH(CREDIT_DEPTH)
  ) u_credit_fifo (
      .scan_en   (scan_en),
      .wr_clk    (clk),
      .wr_rst_n  (rst_n),
      .wr_en     (cq_valid),
      .wr_data   ({cq_kind, cq_vc, cq_count}),
      .wr_full   (credit_wr_full),
      .wr_ready  (credit_wr_ready),
      .wr_count  (),
      .wr_drained(),
      .rd_clk    (tx_clk),
      .rd_rst_n  (tx_rst_n),
      .rd_en     (credit_rd_en),
      .rd_data   (credit_rd_data),
      .rd_empty  (credit_rd_empty),
      .rd_ready  (credit_rd_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Join one phit and one credit message per link cycle
  // A flagged phit goes out alone, because its complemented CRC would also
  // mark the credit message as flagged.
  logic phit_out;
  logic phit_ctrl;
  logic [VCW-1:0] phit_vc;
  logic phit_tail;
  logic phit_err;
  logic [PHIT_W-1:0] phit_data;
  logic phit_flagged;
  logic credit_out;
  logic credit_counted;
  logic [1:0] credit_kind;
  logic [VCW-1:0] credit_vc;
  logic [COUNT_W-1:0] credit_count;

  assign tx_rd_en = 1'b1;
  assign phit_out = !tx_rd_empty;
  assign {phit_ctrl, phit_vc, phit_tail, phit_err, phit_data} = tx_rd_data;
  assign phit_flagged = phit_out && phit_err && !phit_ctrl;
  assign credit_rd_en = !phit_flagged;
  assign credit_out = !credit_rd_empty && !phit_flagged;
  assign credit_counted = credit_out && ((credit_kind == KIND_RETURN) || (credit_kind == KIND_ANSWER));
  assign {credit_kind, credit_vc, credit_count} = credit_rd_data;

  // Register the joined cycle
  // The CRC takes the next link cycle on its own, so the read multiplexers and
  // the wide XOR tree never share a stage.
  logic join_valid;
  logic [VCW-1:0] join_vc;
  logic join_tail;
  logic join_ctrl;
  logic [PHIT_W-1:0] join_phit;
  logic join_flagged;
  logic join_credit_valid;
  logic [VCW-1:0] join_credit_vc;
  logic join_credit_init;
  logic [COUNT_W-1:0] join_credit_count;

  always_ff @(posedge tx_clk) begin
    if (!tx_sync_rst_n) begin
      join_valid <= 1'b0;
      join_flagged <= 1'b0;
      join_credit_valid <= 1'b0;
      join_credit_init <= 1'b0;
    end else begin
      join_valid <= phit_out;
      join_flagged <= phit_flagged;
      join_credit_valid <= credit_counted;
      join_credit_init <= credit_out && ((credit_kind == KIND_ANSWER) || (credit_kind == KIND_WANT));
    end
  end

  always_ff @(posedge tx_clk) begin
    join_vc <= phit_out ? phit_vc : '0;
    join_tail <= phit_out && phit_tail;
    join_ctrl <= phit_out && phit_ctrl;
    join_phit <= phit_out ? phit_data : '0;
    join_credit_vc <= credit_counted ? credit_vc : '0;
    join_credit_count <= credit_counted ? credit_count : '0;
  end

  // Compute the link CRC, complemented for a flagged phit
  // Each CRC bit is written as the parity of the message bits that reach it.
  // Synthesis builds balanced trees from this form, where the shift form of
  // crc8 gave chains of about sixteen XOR gates.
  function automatic logic [CRC_MSG_W-1:0] crc_column(input logic [$clog2(CRC_W)-1:0] crc_bit);
    logic [CRC_MSG_W-1:0] column;
    logic [CRC_MSG_W-1:0] unit;
    logic [CRC_W-1:0] code;
    for (int i = 0; i < CRC_MSG_W; i++) begin
      unit = '0;
      unit[i] = 1'b1;
      code = crc8(unit);
      column[i] = code[crc_bit];
    end
    return column;
  endfunction

  logic [CRC_MSG_W-1:0] join_message;
  logic [CRC_W-1:0] link_crc;

  assign join_message = crc_message(join_valid, join_vc, join_tail, join_ctrl, join_phit,
                                    join_credit_valid, join_credit_vc, join_credit_init,
                                    join_credit_count);

  for (genvar j = 0; j < CRC_W; j++) begin : g_crc
    localparam logic [CRC_MSG_W-1:0] COLUMN = crc_column($clog2(CRC_W)'(j));

    assign link_crc[j] = ^(join_message & COLUMN) ^ join_flagged;
  end

  // Register the link outputs
  // A joined cycle goes out whole, and only while both FIFOs are still
  // operational at the next edge. After a reset during which tx_clk was
  // stopped, the first edge can read an entry with the registered status of
  // before, and this keeps it off the link.
  logic fifos_ready;

  assign fifos_ready = tx_rd_ready && credit_rd_ready;

  always_ff @(posedge tx_clk) begin
    if (!tx_sync_rst_n) begin
      tx_valid <= 1'b0;
      tx_credit_valid <= 1'b0;
      tx_credit_init <= 1'b0;
    end else begin
      tx_valid <= join_valid && fifos_ready;
      tx_credit_valid <= join_credit_valid && fifos_ready;
      tx_credit_init <= join_credit_init && fifos_ready;
    end
  end

  always_ff @(posedge tx_clk) begin
    tx_vc <= join_vc;
    tx_tail <= join_tail;
    tx_ctrl <= join_ctrl;
    tx_phit <= join_phit;
    tx_crc <= link_crc;
    tx_credit_vc <= join_credit_vc;
    tx_credit_count <= join_credit_count;
  end

endmodule
