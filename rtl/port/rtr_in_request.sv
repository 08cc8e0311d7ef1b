// Switch request register

module rtr_in_request
  import rtr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      sa_gnt,

  // Packets on offer, one per VC
  input  logic [NUM_VCS-1:0]        offer,
  input  logic [NUM_VCS-1:0][3:0]   offer_port,
  input  logic [NUM_VCS-1:0][3:0]   offer_len,
  input  logic [NUM_VCS-1:0]        offer_class,
  input  logic [NUM_VCS-1:0]        offer_spec,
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

  output logic                      taken,
  output logic                      released,
  output logic                      load_fast,
  output logic                      load_offer,
  output logic [VCW-1:0]            load_vc
);

  // Count 15 cycles of waiting before a request gives way
  localparam int WAIT_W = 4;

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

  logic                  req_dead;
  logic                  renewed;
  logic [WAIT_W-1:0]     age;
  logic [VCW-1:0]        turn;

  logic                  dead_now;
  logic                  expired;
  logic                  rotate;
  logic                  keep;
  logic [NUM_VCS-1:0]    req_onehot;
  logic [NUM_VCS-1:0]    candidates;
  logic [NUM_VCS-1:0]    upper;
  logic [VCW-1:0]        pick;

  // Decide whether the request stays
  // A grant always refers to the request of the previous cycle, which is the
  // current one only if the register was not reloaded at the last edge.
  assign taken = sa_gnt && seen_valid && !renewed;

  always_comb begin
    req_onehot = '0;
    req_onehot[sa_req_vc] = 1'b1;
  end

  // A request whose packet is dropped now is withdrawn in the next cycle, which
  // keeps the drop decision off the request register. A grant meanwhile is
  // answered by a kill.
  assign dead_now = sa_req_valid && (req_dead || (sa_req_spec && spec_refuted));
  assign expired  = (age == '1);

  // Give way to another VC after a long wait
  // A request held by a busy output must not block the other traffic class. A
  // speculative request whose route is still unknown stays, because nothing
  // could confirm a grant that arrives after it is gone.
  assign rotate = sa_req_valid && expired && !(sa_req_spec && spec_unresolved)
                  && |(offer & ~req_onehot);

  assign keep     = sa_req_valid && !taken && !dead_now && !rotate;
  assign released = sa_req_valid && !keep && !taken;

  // Pick the next VC in round robin
  assign candidates = offer & ~((sa_req_valid && !taken) ? req_onehot : '0);

  always_comb begin
    for (int k = 0; k < NUM_VCS; k++) begin
      upper[k] = candidates[k] && (VCW'(k) >= turn);
    end
  end

  assign pick       = (|upper) ? lowest_index(upper) : lowest_index(candidates);
  assign load_fast  = !keep && fast_valid;
  assign load_offer = !keep && !fast_valid && (|candidates);
  assign load_vc    = pick;

  // Register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_req_valid <= 1'b0;
      sa_req_vc <= '0;
      sa_req_port <= '0;
      sa_req_len <= '0;
      sa_req_class <= 1'b0;
      sa_req_spec <= 1'b0;
      req_dead <= 1'b0;
      renewed <= 1'b0;
      age <= '0;
      turn <= '0;
    end else begin
      renewed <= load_fast || load_offer;
      if (load_fast) begin
        sa_req_valid <= 1'b1;
        sa_req_vc <= fast_vc;
        sa_req_port <= fast_port;
        sa_req_len <= fast_len;
        sa_req_class <= fast_class;
        sa_req_spec <= 1'b1;
        req_dead <= 1'b0;
        age <= '0;
      end else if (load_offer) begin
        sa_req_valid <= 1'b1;
        sa_req_vc <= pick;
        sa_req_port <= offer_port[pick];
        sa_req_len <= offer_len[pick];
        sa_req_class <= offer_class[pick];
        sa_req_spec <= offer_spec[pick];
        req_dead <= dying[pick];
        age <= '0;
        turn <= (pick == VCW'(NUM_VCS - 1)) ? '0 : pick + 1'b1;
      end else if (!keep) begin
        sa_req_valid <= 1'b0;
        sa_req_spec <= 1'b0;
        req_dead <= 1'b0;
      end else begin
        req_dead <= dying[sa_req_vc];
        if (!expired) begin
          age <= age + 1'b1;
        end
      end
    end
  end

  // Remember what the allocator saw
  // The allocator ignores the request in the cycle after a grant, so that
  // request can never be granted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid <= 1'b0;
      seen_vc <= '0;
      seen_spec <= 1'b0;
      seen_dead <= 1'b0;
    end else begin
      seen_valid <= sa_req_valid && !sa_gnt;
      seen_vc <= sa_req_vc;
      seen_spec <= sa_req_spec;
      seen_dead <= sa_req_valid && (req_dead || dying[sa_req_vc]);
    end
  end

  // Check the grant handshake
  grant_needs_request: assert property (@(posedge clk) disable iff (!rst_n)
    sa_gnt |-> seen_valid);
  no_grant_twice: assert property (@(posedge clk) disable iff (!rst_n)
    sa_gnt |=> !sa_gnt);
  offer_is_fresh: assert property (@(posedge clk) disable iff (!rst_n)
    load_offer |-> offer[pick]);

endmodule
