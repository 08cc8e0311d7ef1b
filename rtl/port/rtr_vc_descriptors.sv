// Packet descriptor queue of one VC

module rtr_vc_descriptors
  import rtr_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            push,
  input  logic [3:0]      push_len,
  input  logic            push_class,
  input  logic            route_write,
  input  logic [3:0]      route,
  input  logic            pop,
  input  logic            drop_young,

  output logic [5:0]      count,
  output logic            young_known,
  output logic [1:0][3:0] front_len,
  output logic [1:0]      front_class,
  output logic [1:0][3:0] front_route
);

  // Every packet has at least two phits, so half the buffer depth bounds the
  // packets that are still waiting for a grant.
  localparam int DEPTH = VC_DEPTH / 2;
  localparam int CNT_W = $clog2(DEPTH) + 1;

  typedef struct packed {
    logic [3:0] len;
    logic       packet_class;
    logic [3:0] route;
  } descriptor_t;

  descriptor_t            entries [DEPTH];
  descriptor_t            entries_next [DEPTH];
  logic [CNT_W-1:0]       remaining;
  logic [DEPTH:0]         count_at;
  logic [DEPTH:0]         remaining_at;

  // Locate the new tail
  // The count is decoded from the register and shifted by the pop, so the pop
  // reaches the write enables through one multiplexer.
  assign remaining = count - CNT_W'(pop);

  always_comb begin
    for (int i = 0; i <= DEPTH; i++) begin
      count_at[i] = (count == CNT_W'(i));
    end
    for (int i = 0; i < DEPTH; i++) begin
      remaining_at[i] = pop ? count_at[i + 1] : count_at[i];
    end
    remaining_at[DEPTH] = !pop && count_at[DEPTH];
  end

  // Shift out the head, then write at the new tail
  // Entry 0 is always the oldest, so the request logic reads fixed entries.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && (i < DEPTH - 1)) begin
        entries_next[i] = entries[(i + 1) % DEPTH];
      end else begin
        entries_next[i] = entries[i];
      end

      if (push && remaining_at[i]) begin
        entries_next[i].len = push_len;
        entries_next[i].packet_class = push_class;
        entries_next[i].route = '0;
      end

      if (route_write && remaining_at[i + 1]) begin
        entries_next[i].route = route;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entries[i] <= entries_next[i];
    end
  end

  // Count packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= drop_young ? remaining - 1'b1 : remaining + CNT_W'(push);
    end
  end

  // Track the route of the youngest packet
  // Every older packet is complete, so only the youngest can still lack its route.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      young_known <= 1'b0;
    end else if (push) begin
      young_known <= 1'b0;
    end else if (route_write || drop_young) begin
      young_known <= 1'b1;
    end
  end

  // Present the two oldest packets
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      front_len[i] = entries[i].len;
      front_class[i] = entries[i].packet_class;
      front_route[i] = entries[i].route;
    end
  end

  // Check the queue limits
  no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (remaining != CNT_W'(DEPTH)));
  no_pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n)
    (pop || drop_young) |-> (count >= (CNT_W'(pop) + CNT_W'(drop_young))));
  no_push_with_drop: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && drop_young));
  route_for_youngest: assert property (@(posedge clk) disable iff (!rst_n)
    route_write |-> ((remaining != '0) && !young_known && !push && !drop_young));

endmodule
