// Credit message queue

module rtr_in_credit
  import rtr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            want,
  input  logic                            answer_start,
  input  logic                            answer_tag,
  input  logic [NUM_VCS-1:0]              spent,
  input  logic [NUM_VCS-1:0][COUNT_W-1:0] used,
  input  logic [NUM_VCS-1:0][COUNT_W-1:0] credit_inc,

  input  logic                            cq_ready,
  output logic                            cq_valid,
  output logic [1:0]                      cq_kind,
  output logic [VCW-1:0]                  cq_vc,
  output logic [COUNT_W-1:0]              cq_count
);

  localparam logic [1:0] KIND_RETURN = 2'd0;
  localparam logic [1:0] KIND_ANSWER = 2'd1;
  localparam logic [1:0] KIND_WANT   = 2'd2;
  localparam int         TIMER_W     = $clog2(WANT_INTERVAL);

  function automatic logic [VCW-1:0] lowest_index(input logic [NUM_VCS-1:0] bits);
    logic [VCW-1:0] index;
    index = '0;
    for (int k = NUM_VCS - 1; k >= 0; k--) begin
      if (bits[k]) begin
        index = VCW'(k);
      end
    end
    return index;
  endfunction

  logic [NUM_VCS-1:0][COUNT_W-1:0] owed;
  logic [NUM_VCS-1:0][COUNT_W-1:0] upstream;
  logic                            header_pending;
  logic                            header_tag;
  logic [NUM_VCS-1:0]              answer_pending;
  logic                            want_pending;
  logic [TIMER_W-1:0]              want_timer;
  logic [VCW-1:0]                  turn;

  logic                            slot_open;
  logic                            header_go;
  logic                            answer_go;
  logic                            answering;
  logic                            want_go;
  logic                            return_go;
  logic [VCW-1:0]                  answer_vc;
  logic [VCW-1:0]                  return_vc;
  logic [NUM_VCS-1:0]              owing;
  logic [NUM_VCS-1:0]              upper;

  // Choose the next message
  // The header and the answers go first and back to back, because the upstream
  // transmitter takes only an unbroken batch and holds its link until then.
  assign slot_open = !cq_valid || cq_ready;
  assign answering = header_pending || (|answer_pending);
  assign answer_vc = lowest_index(answer_pending);
  assign header_go = slot_open && header_pending;
  assign answer_go = slot_open && !header_pending && (|answer_pending);
  assign want_go   = slot_open && !answering && want_pending;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      owing[v] = (owed[v] != '0);
      upper[v] = owing[v] && (VCW'(v) >= turn);
    end
  end

  assign return_vc = (|upper) ? lowest_index(upper) : lowest_index(owing);
  assign return_go = slot_open && !answering && !want_pending && (|owing);

  // Count credits not yet sent
  // An answer leaves them owed, and they follow as returns. The upstream may
  // ignore an answer when it has already taken an earlier one, so an answer that
  // carried them would lose them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (return_go && (return_vc == VCW'(v))) begin
          owed[v] <= credit_inc[v];
        end else begin
          owed[v] <= owed[v] + credit_inc[v];
        end
      end
    end
  end

  // Queue a header and one answer per VC after a resynchronization request
  // A repeated request restarts the batch from its header.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      answer_pending <= '0;
    end else if (answer_start) begin
      header_pending <= 1'b1;
      answer_pending <= '1;
    end else if (want) begin
      header_pending <= 1'b0;
      answer_pending <= '0;
    end else if (header_go) begin
      header_pending <= 1'b0;
    end else if (answer_go) begin
      answer_pending[answer_vc] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_tag <= 1'b0;
    end else if (answer_start) begin
      header_tag <= answer_tag;
    end
  end

  // Ask for a resynchronization every interval
  always_ff @(posedge clk) begin
    if (!rst_n || !want) begin
      want_timer <= '0;
    end else begin
      want_timer <= want_timer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want_pending <= 1'b0;
    end else if (!want) begin
      want_pending <= 1'b0;
    end else if (want_timer == '0) begin
      want_pending <= 1'b1;
    end else if (want_go) begin
      want_pending <= 1'b0;
    end
  end

  // Track the upstream's credits
  // This is the count that the upstream holds once it has taken every message
  // queued so far, and an answer reports it. The slots of a return queued before
  // the answer are free in it, because the upstream ignores that return while it
  // waits. Credits still owed are left out, because they follow as returns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upstream <= {NUM_VCS{COUNT_W'(VC_DEPTH)}};
    end else begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (return_go && (return_vc == VCW'(v))) begin
          upstream[v] <= upstream[v] - COUNT_W'(spent[v]) + owed[v];
        end else begin
          upstream[v] <= upstream[v] - COUNT_W'(spent[v]);
        end
      end
    end
  end

  // Register the message
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_valid <= 1'b0;
      cq_kind <= KIND_RETURN;
      cq_vc <= '0;
      cq_count <= '0;
      turn <= '0;
    end else if (slot_open) begin
      cq_valid <= header_go || answer_go || want_go || return_go;
      if (header_go) begin
        cq_kind <= KIND_ANSWER;
        cq_vc <= '0;
        cq_count <= COUNT_W'(ANSWER_HEADER_BASE) + COUNT_W'(header_tag);
      end else if (answer_go) begin
        cq_kind <= KIND_ANSWER;
        cq_vc <= answer_vc;
        cq_count <= upstream[answer_vc];
      end else if (want_go) begin
        cq_kind <= KIND_WANT;
        cq_vc <= '0;
        cq_count <= '0;
      end else if (return_go) begin
        cq_kind <= KIND_RETURN;
        cq_vc <= return_vc;
        cq_count <= owed[return_vc];
        turn <= (return_vc == VCW'(NUM_VCS - 1)) ? '0 : return_vc + 1'b1;
      end
    end
  end

  // Check the credit counts
  owed_within_buffer: assert property (@(posedge clk) disable iff (!rst_n)
    (cq_valid && (cq_count < COUNT_W'(ANSWER_HEADER_BASE))) |-> (cq_count <= COUNT_W'(VC_DEPTH)));
  return_not_empty: assert property (@(posedge clk) disable iff (!rst_n)
    (cq_valid && (cq_kind == KIND_RETURN)) |-> (cq_count != '0));
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_check_vc
    upstream_is_free_space: assert property (@(posedge clk) disable iff (!rst_n)
      ({1'b0, upstream[v]} == (COUNT_W + 1)'(VC_DEPTH) - (COUNT_W + 1)'(used[v]) - (COUNT_W + 1)'(owed[v])
                              - (COUNT_W + 1)'(credit_inc[v])));
  end

endmodule
