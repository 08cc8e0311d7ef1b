// Switch request register

module rtr_in_request
  import rtr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      sa_gnt,

  // Packets on offer, one per VC, as they stand once a grant of the seen
  // request has taken its packet
  input  logic [NUM_VCS-1:0]        offer,
  input  logic [NUM_VCS-1:0][3:0]   offer_port,
  input  logic [NUM_VCS-1:0][3:0]   offer_len,
  input  logic [NUM_VCS-1:0]        offer_class,
  input  logic [NUM_VCS-1:0]        offer_spec,
  input  logic [NUM_VCS-1:0]        offer_dying,
  input  logic [NUM_VCS-1:0]        dying,

  // Speculative header arriving now
  input  logic                      fast_valid,
  input  logic [VCW-1:0]            fast_vc,
  input  logic [3:0]                fast_port,
  input  logic [3:0]                fast_len,
  input  logic                      fast_class,

  input  logic                      spec_refuted,
  input  logic                      spec_unresolved,

  output logic                      sa_req_valid,
  output logic [VCW-1:0]            sa_req_vc,
  output logic [3:0]                sa_req_port,
  output logic [3:0]                sa_req_len,
  output logic                      sa_req_class,
  output logic                      sa_req_spec,

  // Request seen by the allocator in the previous cycle
  output logic                      seen_valid,
  output logic [VCW-1:0]            seen_vc,
  output logic                      seen_spec,
  output logic                      seen_dead,
  output logic                      seen_held,

  output logic                      taken,
  output logic                      released,
  output logic                      load_fast,
  output logic                      load_offer,
  output logic [VCW-1:0]            load_vc
);

  // Count 15 cycles of waiting before a request gives way
  localparam int WAIT_W = 4;

  typedef struct packed {
    logic              valid;
    logic [VCW-1:0]    vc;
    logic [3:0]        port;
    logic [3:0]        len;
    logic              packet_class;
    logic              spec;
    logic              dead;
    logic              renewed;
    logic [WAIT_W-1:0] age;
    logic [VCW-1:0]    turn;
  } request_t;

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

  request_t              request;
  request_t              plan [2];
  logic [1:0]            plan_keep;
  logic [1:0]            plan_fast;
  logic [1:0]            plan_offer;
  logic [1:0][VCW-1:0]   plan_pick;

  logic                  dead_now;
  logic                  expired;
  logic                  rotate;
  logic [NUM_VCS-1:0]    req_onehot;
  logic [NUM_VCS-1:0]    seen_onehot;
  logic [NUM_VCS-1:0]    blocked;
  logic [NUM_VCS-1:0]    candidates [2];
  logic [NUM_VCS-1:0]    upper [2];

  assign sa_req_valid = request.valid;
  assign sa_req_vc    = request.vc;
  assign sa_req_port  = request.port;
  assign sa_req_len   = request.len;
  assign sa_req_class = request.packet_class;
  assign sa_req_spec  = request.spec;

  always_comb begin
    req_onehot = '0;
    req_onehot[request.vc] = 1'b1;
    seen_onehot = '0;
    seen_onehot[seen_vc] = 1'b1;
  end

  // Decide whether the request could stay
  // A request whose packet is dropped now is withdrawn in the next cycle, which
  // keeps the drop decision off the request register. A grant meanwhile is
  // answered by a kill.
  assign dead_now = request.valid && (request.dead || (request.spec && spec_refuted));
  assign expired  = (request.age == '1);

  // Give way to another VC after a long wait
  // A request held by a busy output must not block the other traffic class. A
  // speculative request whose route is still unknown stays, because nothing
  // could confirm a grant that arrives after it is gone.
  assign rotate = request.valid && expired && !(request.spec && spec_unresolved)
                  && |(offer & ~req_onehot);

  // Mask the VCs that must not load
  // The request's own VC is masked while it stays. A request released at the
  // last edge may still be granted now while its packet heads its VC, so that
  // VC is masked for a cycle too.
  assign blocked = (request.valid ? req_onehot : '0) | ((seen_valid && request.renewed) ? seen_onehot : '0);

  // Plan the next request without a grant (0) and with one (1)
  // Both plans come from registers, so sa_gnt only selects between them.
  assign plan_keep[0]  = request.valid && !dead_now && !rotate;
  assign plan_keep[1]  = 1'b0;
  assign candidates[0] = offer & ~blocked;
  assign candidates[1] = offer;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < NUM_VCS; k++) begin
        upper[g][k] = candidates[g][k] && (VCW'(k) >= request.turn);
      end
      plan_pick[g]  = (|upper[g]) ? lowest_index(upper[g]) : lowest_index(candidates[g]);
      plan_fast[g]  = !plan_keep[g] && fast_valid;
      plan_offer[g] = !plan_keep[g] && !fast_valid && (|candidates[g]);

      plan[g] = request;
      plan[g].renewed = plan_fast[g] || plan_offer[g];
      if (plan_fast[g]) begin
        plan[g].valid = 1'b1;
        plan[g].vc = fast_vc;
        plan[g].port = fast_port;
        plan[g].len = fast_len;
        plan[g].packet_class = fast_class;
        plan[g].spec = 1'b1;
        plan[g].dead = 1'b0;
        plan[g].age = '0;
      end else if (plan_offer[g]) begin
        plan[g].valid = 1'b1;
        plan[g].vc = plan_pick[g];
        plan[g].port = offer_port[plan_pick[g]];
        plan[g].len = offer_len[plan_pick[g]];
        plan[g].packet_class = offer_class[plan_pick[g]];
        plan[g].spec = offer_spec[plan_pick[g]];
        plan[g].dead = offer_dying[plan_pick[g]];
        plan[g].age = '0;
        plan[g].turn = (plan_pick[g] == VCW'(NUM_VCS - 1)) ? '0 : plan_pick[g] + 1'b1;
      end else if (!plan_keep[g]) begin
        plan[g].valid = 1'b0;
        plan[g].spec = 1'b0;
        plan[g].dead = 1'b0;
      end else begin
        plan[g].dead = dying[request.vc];
        if (!expired) begin
          plan[g].age = request.age + 1'b1;
        end
      end
    end
  end

  // Select the plan by the grant
  assign taken      = sa_gnt && seen_held;
  assign released   = request.valid && !plan_keep[0] && !taken;
  assign load_fast  = taken ? plan_fast[1] : plan_fast[0];
  assign load_offer = taken ? plan_offer[1] : plan_offer[0];
  assign load_vc    = taken ? plan_pick[1] : plan_pick[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request <= taken ? plan[1] : plan[0];
    end
  end

  // Remember what the allocator saw
  // The allocator ignores the request in the cycle after a grant, so that
  // request can never be granted. A grant refers to the request of the
  // previous cycle, which is still held only if it was kept at the last edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid <= 1'b0;
      seen_vc <= '0;
      seen_spec <= 1'b0;
      seen_dead <= 1'b0;
      seen_held <= 1'b0;
    end else begin
      seen_valid <= request.valid && !sa_gnt;
      seen_vc <= request.vc;
      seen_spec <= request.spec;
      seen_dead <= request.valid && (request.dead || dying[request.vc]);
      seen_held <= !sa_gnt && plan_keep[0];
    end
  end

  // Check the grant handshake
  grant_needs_request: assert property (@(posedge clk) disable iff (!rst_n)
    sa_gnt |-> seen_valid);
  no_grant_twice: assert property (@(posedge clk) disable iff (!rst_n)
    sa_gnt |=> !sa_gnt);
  offer_is_fresh: assert property (@(posedge clk) disable iff (!rst_n)
    load_offer |-> offer[load_vc]);
  held_is_seen: assert property (@(posedge clk) disable iff (!rst_n)
    seen_held == (seen_valid && request.valid && !request.renewed));

endmodule
