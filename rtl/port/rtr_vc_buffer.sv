// VC buffer and pointers

module rtr_vc_buffer
  import rtr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Write side
  input  logic                store,
  input  logic [PHIT_W-1:0]   store_phit,
  input  logic                store_err,
  input  logic                store_tail,
  input  logic                retract,
  input  logic [6:0]          retract_to,
  input  logic                discard,
  input  logic                dead_set,
  input  logic [6:0]          dead_from,

  // Read side
  input  logic                read,
  input  logic                hold,
  input  logic                confirm,
  input  logic                rewind,
  input  logic [6:0]          rewind_to,
  input  logic                skip,

  output logic [6:0]          wr_ptr,
  output logic [6:0]          rd_ptr,
  output logic [6:0]          free_ptr,
  output logic                empty,
  output logic                dead_valid,
  output logic                dead_reached,
  output logic [1:0]          avail,
  output logic [COUNT_W-1:0]  used,
  output logic [COUNT_W-1:0]  credit_inc,
  output logic [PHIT_W-1:0]   read_phit,
  output logic                read_err,
  output logic                read_tail
);

  localparam int ADDR_W = $clog2(VC_DEPTH);
  localparam int PTR_W  = ADDR_W + 1;
  localparam int STEP_W = $clog2(MAX_PACKET) + 1;

  logic [PTR_W-1:0]    wr;
  logic [PTR_W-1:0]    rd;
  logic [PTR_W-1:0]    free;
  logic [PTR_W-1:0]    dead_start;
  logic [PTR_W-1:0]    dead_end;
  logic [VC_DEPTH-1:0] err_flags;
  logic [VC_DEPTH-1:0] tail_flags;

  logic [PTR_W-1:0]    wr_stored;
  logic [PTR_W-1:0]    wr_next;
  logic [PTR_W-1:0]    rd_next;
  logic [PTR_W-1:0]    free_next;
  logic [PTR_W-1:0]    free_step;
  logic [STEP_W-1:0]   retract_span;
  logic [PTR_W-1:0]    dead_offset;
  logic                dead_valid_next;
  logic [PTR_W-1:0]    limit;

  logic [PTR_W-1:0]    free_step_q;
  logic [STEP_W-1:0]   retract_step_q;
  logic                discard_q;

  // Move the write pointer
  // A retract takes back the phits of a dropped packet that was never
  // connected, including a phit stored in the same cycle.
  assign wr_stored = wr + PTR_W'(store);
  assign wr_next   = retract ? retract_to : wr_stored;

  // Move the read pointer
  always_comb begin
    if (skip) begin
      rd_next = dead_end;
    end else if (rewind) begin
      rd_next = rewind_to;
    end else if (read) begin
      rd_next = rd + 1'b1;
    end else begin
      rd_next = rd;
    end
  end

  // Free slots read on a confirmed route
  always_comb begin
    if (skip) begin
      free_next = dead_end;
    end else if (confirm || (read && !hold)) begin
      free_next = rd_next;
    end else begin
      free_next = free;
    end
  end

  // Form the freed count from register differences, chosen by the late controls
  logic [PTR_W-1:0] read_ahead;
  logic [PTR_W-1:0] dead_ahead;

  assign read_ahead = rd - free;
  assign dead_ahead = dead_end - free;

  always_comb begin
    if (skip) begin
      free_step = dead_ahead;
    end else if (confirm) begin
      free_step = read ? read_ahead + 1'b1 : read_ahead;
    end else begin
      free_step = PTR_W'(read && !hold);
    end
  end

  assign retract_span = retract ? STEP_W'(wr_stored - retract_to) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr <= '0;
      rd <= '0;
      free <= '0;
    end else begin
      wr <= wr_next;
      rd <= rd_next;
      free <= free_next;
    end
  end

  // Track the region of a killed packet
  // Its slots stay readable until the kill reaches the allocator, and the read
  // pointer jumps over them once everything older has been read.
  assign dead_valid_next = dead_set || (dead_valid && !skip);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dead_valid <= 1'b0;
      dead_start <= '0;
      dead_end <= '0;
    end else begin
      dead_valid <= dead_valid_next;
      if (dead_set) begin
        dead_start <= dead_from;
        dead_end <= wr_stored;
      end
    end
  end

  // Check whether reads have reached the region
  // Occupancy never passes 64, so the sign of the distance tells the side.
  assign dead_offset  = rd - dead_start;
  assign dead_reached = dead_valid && !dead_offset[PTR_W-1];

  // Report readable phits
  // The differences come from registers and the early store, and the read
  // controls only choose among them. A retract is left out for one cycle, which
  // is safe because it removes only phits of a packet that no connection can
  // ask for.
  function automatic logic [1:0] at_most_three(input logic [PTR_W-1:0] count);
    return (count > PTR_W'(3)) ? 2'd3 : count[1:0];
  endfunction

  logic [PTR_W-1:0] limit_stored;
  logic [PTR_W-1:0] unread;
  logic [1:0]       avail_stay;
  logic [1:0]       avail_step;
  logic [1:0]       avail_rewind;
  logic [1:0]       avail_skip;

  assign limit        = dead_valid ? dead_end : wr;
  assign limit_stored = dead_valid ? dead_end : wr_stored;
  assign unread       = limit_stored - rd;
  assign avail_stay   = at_most_three(unread);
  assign avail_step   = at_most_three(unread - 1'b1);
  assign avail_rewind = at_most_three(limit_stored - rewind_to);
  assign avail_skip   = at_most_three(wr_stored - dead_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail <= '0;
    end else if (skip) begin
      avail <= avail_skip;
    end else if (rewind) begin
      avail <= avail_rewind;
    end else if (read) begin
      avail <= avail_step;
    end else begin
      avail <= avail_stay;
    end
  end

  // Collect credits for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_step_q <= '0;
      retract_step_q <= '0;
      discard_q <= 1'b0;
    end else begin
      free_step_q <= free_step;
      retract_step_q <= retract_span;
      discard_q <= discard;
    end
  end

  assign credit_inc = COUNT_W'(free_step_q) + COUNT_W'(retract_step_q) + COUNT_W'(discard_q);

  // Keep the side flags of each slot
  always_ff @(posedge clk) begin
    if (store) begin
      err_flags[wr[ADDR_W-1:0]] <= store_err;
      tail_flags[wr[ADDR_W-1:0]] <= store_tail;
    end
  end

  assign read_err  = err_flags[rd[ADDR_W-1:0]];
  assign read_tail = tail_flags[rd[ADDR_W-1:0]];

  // Store phits in the macro
  rtr_sram_64x64 u_sram (
    .clk     (clk),
    .wr_en   (store),
    .wr_addr (wr[ADDR_W-1:0]),
    .wr_data (store_phit),
    .rd_en   (read),
    .rd_addr (rd[ADDR_W-1:0]),
    .rd_data (read_phit)
  );

  // Report pointers and occupancy
  assign wr_ptr   = wr;
  assign rd_ptr   = rd;
  assign free_ptr = free;
  assign empty    = (rd == wr);
  assign used     = COUNT_W'(wr - free);

  // Check pointer order and buffer limits
  logic [PTR_W-1:0] read_span;
  logic [PTR_W-1:0] write_span;

  assign read_span  = rd - free;
  assign write_span = wr - free;

  pointer_order: assert property (@(posedge clk) disable iff (!rst_n)
    (read_span <= write_span) && (write_span <= PTR_W'(VC_DEPTH)));
  no_write_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    store |-> (write_span != PTR_W'(VC_DEPTH)));
  no_read_when_empty: assert property (@(posedge clk) disable iff (!rst_n)
    read |-> (rd != limit));
  dead_inside_buffer: assert property (@(posedge clk) disable iff (!rst_n)
    dead_valid |-> (((dead_end - free) <= write_span) && ((dead_end - dead_start) <= PTR_W'(MAX_PACKET))));
  plain_read_frees_in_step: assert property (@(posedge clk) disable iff (!rst_n)
    (read && !hold && !confirm) |-> (free == rd));
  one_pointer_move: assert property (@(posedge clk) disable iff (!rst_n)
    !(skip && (rewind || confirm || read)) && !(rewind && (confirm || read))
    && !(dead_set && (dead_valid || retract)));

endmodule
