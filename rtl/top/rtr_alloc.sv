// Switch and output-VC allocator

module rtr_alloc
  import rtr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_LINKS-1:0]                cfg_dateline,

  // Input side
  input  logic [NUM_PORTS-1:0]                sa_req_valid,
  input  logic [NUM_PORTS-1:0][VCW-1:0]       sa_req_vc,
  input  logic [NUM_PORTS-1:0][3:0]           sa_req_port,
  input  logic [NUM_PORTS-1:0][3:0]           sa_req_len,
  input  logic [NUM_PORTS-1:0]                sa_req_class,
  input  logic [NUM_PORTS-1:0]                sa_req_spec,
  output logic [NUM_PORTS-1:0]                sa_gnt,
  input  logic [NUM_PORTS-1:0][2*NUM_VCS-1:0] sa_avail,
  output logic [NUM_PORTS-1:0]                sa_rd,
  output logic [NUM_PORTS-1:0][VCW-1:0]       sa_rd_vc,
  input  logic [NUM_PORTS-1:0]                sa_kill,
  input  logic [NUM_PORTS-1:0][VCW-1:0]       sa_kill_vc,
  input  logic [NUM_PORTS-1:0]                sa_confirm,

  // Output side
  input  logic [NUM_PORTS-1:0][1:0]           sa_tx_free,
  input  logic [NUM_PORTS-1:0][4:0]           sa_tx_space,
  input  logic [NUM_PORTS-1:0]                sa_credit_valid,
  input  logic [NUM_PORTS-1:0]                sa_credit_init,
  input  logic [NUM_PORTS-1:0][VCW-1:0]       sa_credit_vc,
  input  logic [NUM_PORTS-1:0][COUNT_W-1:0]   sa_credit_count,
  input  logic [NUM_PORTS-1:0]                sa_hold,
  output logic [NUM_PORTS-1:0]                sa_drained,

  // Crossbar slice selects
  output logic [NUM_PORTS-1:0]                xb_sel_valid,
  output logic [NUM_PORTS-1:0][3:0]           xb_sel_port,
  output logic [NUM_PORTS-1:0][VCW-1:0]       xb_sel_vc,
  output logic [NUM_PORTS-1:0]                xb_sel_kill,
  output logic [NUM_PORTS-1:0]                xb_sel_discard,
  output logic [NUM_PORTS-1:0]                xb_sel_cancel
);

  localparam int LEN_W = 5;
  localparam int SLOT_W = 5;
  localparam int CREDIT_W = COUNT_W + 1;

  typedef struct packed {
    logic             valid;
    logic [VCW-1:0]   vc;
    logic [3:0]       port;
    logic [VCW-1:0]   out_vc;
    logic [LEN_W-1:0] remaining;
    logic             spec;
    logic             discard;
    logic             started;
    logic             sent;
  } connection_t;

  typedef struct packed {
    logic [VCW-1:0]   vc;
    logic [3:0]       port;
    logic [VCW-1:0]   out_vc;
    logic [LEN_W-1:0] remaining;
    logic             spec;
  } request_t;

  function automatic logic at_most_one(input logic [NUM_PORTS-1:0] bits);
    return (bits & (bits - 1'b1)) == '0;
  endfunction

  function automatic logic [3:0] encode_port(input logic [NUM_PORTS-1:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      index = index | ({4{onehot[k]}} & 4'(k));
    end
    return index;
  endfunction

  // Class and dateline set give the VC group. Extra VCs join the
  // pre-dateline groups, and a group VC that the owner holds is skipped when
  // the group has another.
  function automatic logic [VCW-1:0] group_vc(
      input logic           post,
      input logic           req_class,
      input logic           owner_on,
      input logic [VCW-1:0] owner_vc);
    logic [VCW-1:0] first;
    first = VCW'({post, req_class});
    if (!post && owner_on && (owner_vc == first)) begin
      if (!req_class && (NUM_VCS > 4)) begin
        return VCW'(4);
      end
      if (req_class && (NUM_VCS > 5)) begin
        return VCW'(5);
      end
    end
    return first;
  endfunction

  // Connection and owner state. A granted connection enters the stored state
  // one cycle late, from a copy of its request, and the views select that
  // copy meanwhile. This keeps the request fields out of the grant's cone,
  // which starts at the far partitions' pins.
  connection_t current [NUM_PORTS];
  connection_t queued [NUM_PORTS];
  connection_t current_stored [NUM_PORTS];
  connection_t queued_stored [NUM_PORTS];
  connection_t current_next [NUM_PORTS];
  connection_t queued_next [NUM_PORTS];
  connection_t copied [NUM_PORTS];
  request_t    request_copy [NUM_PORTS];
  request_t    request_now [NUM_PORTS];
  logic [NUM_PORTS-1:0] current_pending;
  logic [NUM_PORTS-1:0] queued_pending;

  logic [NUM_PORTS-1:0] owner_onehot [NUM_PORTS];
  logic [VCW-1:0]       owner_vc [NUM_PORTS];
  logic [LEN_W-1:0]     owner_remaining [NUM_PORTS];
  logic [NUM_PORTS-1:0] successor_onehot [NUM_PORTS];
  logic [VCW-1:0]       successor_vc [NUM_PORTS];
  logic [LEN_W-1:0]     successor_length [NUM_PORTS];
  logic [VCW-1:0]       owner_vc_stored [NUM_PORTS];
  logic [LEN_W-1:0]     owner_remaining_stored [NUM_PORTS];
  logic [VCW-1:0]       successor_vc_stored [NUM_PORTS];
  logic [LEN_W-1:0]     successor_length_stored [NUM_PORTS];
  logic [NUM_PORTS-1:0] owner_pending;
  logic [NUM_PORTS-1:0] successor_pending;

  // Output resources
  logic [SLOT_W-1:0]    slots [NUM_PORTS];
  logic [CREDIT_W-1:0]  credits [NUM_PORTS][NUM_VCS];
  logic [LEN_W-1:0]     room [NUM_PORTS][NUM_VCS];
  logic [NUM_PORTS-1:0] held;
  logic [NUM_PORTS-1:0] held_last;
  logic [NUM_PORTS-1:0] slot_two;
  logic [NUM_PORTS-1:0] slot_one;
  logic [NUM_VCS-1:0]   credit_two [NUM_PORTS];
  logic [NUM_VCS-1:0]   credit_one [NUM_PORTS];
  logic [NUM_PORTS-1:0] changed;
  logic [NUM_PORTS-1:0] kill_pending;
  logic [VCW-1:0]       kill_vc [NUM_PORTS];
  logic [NUM_PORTS-1:0] priority_mask [NUM_PORTS];

  // Permit and kill bookkeeping
  logic [NUM_PORTS-1:0] permit_valid;
  logic [NUM_PORTS-1:0] permit_last;
  logic [NUM_PORTS-1:0] kill_hit;
  logic [NUM_PORTS-1:0] kill_hit_queued;
  logic [NUM_PORTS-1:0] promoted;
  logic [NUM_PORTS-1:0] confirmed;
  // A permit was at the partition last cycle, and its connection is still current
  logic [NUM_PORTS-1:0] was_in_flight;

  // Select pipeline
  logic [NUM_PORTS-1:0] stage1_valid;
  logic [3:0]           stage1_port [NUM_PORTS];
  logic [VCW-1:0]       stage1_vc [NUM_PORTS];
  logic [NUM_PORTS-1:0] stage1_kill;
  logic [NUM_PORTS-1:0] stage1_discard;
  logic [NUM_PORTS-1:0] stage2_valid;
  logic [3:0]           stage2_port [NUM_PORTS];
  logic [VCW-1:0]       stage2_vc [NUM_PORTS];
  logic [NUM_PORTS-1:0] stage2_kill;
  logic [NUM_PORTS-1:0] stage2_discard;
  logic [NUM_PORTS-1:0] stage3_valid;
  logic [NUM_PORTS-1:0] stage3_cancel;
  logic [VCW-1:0]       stage3_vc [NUM_PORTS];
  logic [NUM_PORTS-1:0] stage3_kill;
  logic [NUM_PORTS-1:0] stage3_discard;

  // Select the stored state or last cycle's grant
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      copied[i] = '0;
      copied[i].valid = 1'b1;
      copied[i].vc = request_copy[i].vc;
      copied[i].port = request_copy[i].port;
      copied[i].out_vc = request_copy[i].out_vc;
      copied[i].remaining = request_copy[i].remaining;
      copied[i].spec = request_copy[i].spec;
      current[i] = current_pending[i] ? copied[i] : current_stored[i];
      queued[i] = queued_pending[i] ? copied[i] : queued_stored[i];
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      owner_vc[o] = owner_vc_stored[o];
      owner_remaining[o] = owner_remaining_stored[o];
      if (owner_pending[o]) begin
        owner_vc[o] = '0;
        owner_remaining[o] = '0;
        for (int i = 0; i < NUM_PORTS; i++) begin
          owner_vc[o] = owner_vc[o] | ({VCW{owner_onehot[o][i]}} & request_copy[i].out_vc);
          owner_remaining[o] = owner_remaining[o]
                               | ({LEN_W{owner_onehot[o][i]}} & request_copy[i].remaining);
        end
      end
      successor_vc[o] = successor_vc_stored[o];
      successor_length[o] = successor_length_stored[o];
      if (successor_pending[o]) begin
        successor_vc[o] = '0;
        successor_length[o] = '0;
        for (int i = 0; i < NUM_PORTS; i++) begin
          successor_vc[o] = successor_vc[o]
                            | ({VCW{successor_onehot[o][i]}} & request_copy[i].out_vc);
          successor_length[o] = successor_length[o]
                                | ({LEN_W{successor_onehot[o][i]}} & request_copy[i].remaining);
        end
      end
    end
  end

  // Detect hold edges
  logic [NUM_PORTS-1:0] hold_rise;
  logic [NUM_PORTS-1:0] hold_fall;
  logic [NUM_PORTS-1:0] released;

  assign hold_rise = sa_hold & ~held;
  assign hold_fall = ~sa_hold & held;

  // Keep permits off for one cycle after a hold, while the slot count
  // reloads and the free amounts catch up with the answers.
  assign released = ~held & ~held_last;

  // Apply last cycle's kills and confirms
  logic [NUM_PORTS-1:0] current_dead;
  logic [NUM_PORTS-1:0] queued_dead;
  logic [NUM_PORTS-1:0] current_spec;
  logic [NUM_PORTS-1:0] queued_spec;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      current_dead[i] = kill_hit[i] || (kill_hit_queued[i] && promoted[i]);
      queued_dead[i] = kill_hit_queued[i] && !promoted[i];
      current_spec[i] = current[i].spec && !confirmed[i];
      queued_spec[i] = queued[i].spec && !confirmed[i];
    end
  end

  // Decode the output and VCs of every connection. Reads of per-output and
  // per-VC state go through these decodes, because a 4-bit port or a 3-bit VC
  // can name entries that do not exist.
  logic [NUM_PORTS-1:0] current_port_is [NUM_PORTS];
  logic [NUM_VCS-1:0]   current_vc_is [NUM_PORTS];
  logic [NUM_VCS-1:0]   current_out_vc_is [NUM_PORTS];
  logic [NUM_PORTS-1:0] current_at [NUM_PORTS];
  logic [NUM_PORTS-1:0] queued_at [NUM_PORTS];
  logic [NUM_PORTS-1:0] owner_valid;
  logic [NUM_PORTS-1:0] successor_valid;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        current_port_is[i][o] = (current[i].port == 4'(o));
      end
      for (int v = 0; v < NUM_VCS; v++) begin
        current_vc_is[i][v] = (current[i].vc == VCW'(v));
        current_out_vc_is[i][v] = (current[i].out_vc == VCW'(v));
      end
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        current_at[o][i] = current[i].valid && current_port_is[i][o];
        queued_at[o][i] = queued[i].valid && (queued[i].port == 4'(o));
      end
      owner_valid[o] = |owner_onehot[o];
      successor_valid[o] = |successor_onehot[o];
    end
  end

  // Check permit conditions from registered state
  logic [NUM_PORTS-1:0] slot_ready;
  logic [NUM_VCS-1:0]   credit_ready [NUM_PORTS];
  logic [NUM_VCS-1:0]   output_ready [NUM_PORTS];
  logic [NUM_PORTS-1:0] owner_match;
  logic [NUM_PORTS-1:0] output_match;
  logic [NUM_PORTS-1:0] hold_rise_at;
  logic [1:0]           avail_count [NUM_PORTS];
  logic [NUM_PORTS-1:0] read_same_vc;
  logic [NUM_PORTS-1:0] readable;
  logic [NUM_PORTS-1:0] resources;
  logic [NUM_PORTS-1:0] last_permit;
  logic [NUM_PORTS-1:0] permit_allowed;
  logic [NUM_PORTS-1:0] candidate;
  logic [NUM_PORTS-1:0] candidate_kept;
  logic [NUM_PORTS-1:0] retire;

  // Slots and credits are taken when a permit reaches the slice, past the
  // kill window, so a killed permit never needs a refund. Permits on the way
  // count against them. The free amount is measured a cycle ahead, which is
  // safe because it drops by at most the permit issued in between.
  logic [1:0]           slot_flight [NUM_PORTS];
  logic [1:0]           credit_flight [NUM_PORTS][NUM_VCS];
  logic [NUM_PORTS-1:0] slot_taken;
  logic [NUM_PORTS-1:0] credit_taken;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      slot_taken[o] = stage1_valid[o] && !stage1_discard[o];
      credit_taken[o] = slot_taken[o] && !stage1_kill[o];
      slot_ready[o] = slot_two[o] || (slot_one[o] && !slot_taken[o]);
      slot_flight[o] = 2'(slot_taken[o]) + 2'(stage2_valid[o] && !stage2_discard[o])
                       + 2'(stage3_valid[o] && !stage3_discard[o]);
      for (int v = 0; v < NUM_VCS; v++) begin
        credit_ready[o][v] = credit_two[o][v]
                             || (credit_one[o][v] && !(credit_taken[o] && (stage1_vc[o] == VCW'(v))));
        credit_flight[o][v] = 2'(credit_taken[o] && (stage1_vc[o] == VCW'(v)))
                              + 2'(stage2_valid[o] && !stage2_discard[o] && !stage2_kill[o]
                                   && (stage2_vc[o] == VCW'(v)))
                              + 2'(stage3_valid[o] && !stage3_discard[o] && !stage3_kill[o]
                                   && (stage3_vc[o] == VCW'(v)));
        output_ready[o][v] = released[o] && !kill_pending[o] && slot_ready[o] && credit_ready[o][v];
      end
    end

    for (int i = 0; i < NUM_PORTS; i++) begin
      owner_match[i] = 1'b0;
      output_match[i] = 1'b0;
      hold_rise_at[i] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        owner_match[i] = owner_match[i] || (current_port_is[i][o] && owner_onehot[o][i]);
        output_match[i] = output_match[i]
                          || (current_port_is[i][o] && |(current_out_vc_is[i] & output_ready[o]));
        hold_rise_at[i] = hold_rise_at[i] || (current_port_is[i][o] && hold_rise[o]);
      end

      // The partition's count lags one permit, so take off last cycle's
      avail_count[i] = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        avail_count[i] = avail_count[i] | ({2{current_vc_is[i][v]}} & sa_avail[i][2*v +: 2]);
      end
      read_same_vc[i] = sa_rd[i] && (sa_rd_vc[i] == current[i].vc);
      readable[i] = avail_count[i][1] || (avail_count[i][0] && !read_same_vc[i]);

      resources[i] = current[i].discard || output_match[i];
      last_permit[i] = (current[i].remaining == LEN_W'(1));

      // Keep the partition's count last, because it arrives late
      permit_allowed[i] = current[i].valid && !current_dead[i] && owner_match[i] && resources[i]
                          && !(current_spec[i] && last_permit[i]);
      candidate[i] = permit_allowed[i] && readable[i];
      candidate_kept[i] = candidate[i] && !current[i].discard;
      retire[i] = candidate[i] && last_permit[i];
    end
  end

  // Match kills to the youngest live connection on the VC. The hit for every
  // VC is prepared from registers, and only the match is registered, so the
  // mispredict loop ends at the VC select. The connection dies in the next
  // cycle, and the permit issued in the kill cycle is blocked at the output.
  logic [NUM_VCS-1:0]   kill_on [NUM_PORTS];
  logic [NUM_VCS-1:0]   hit_queued_on [NUM_PORTS];
  logic [NUM_VCS-1:0]   hit_current_on [NUM_PORTS];
  logic [NUM_PORTS-1:0] kill_queued;
  logic [NUM_PORTS-1:0] kill_current;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        kill_on[i][v] = sa_kill[i] && (sa_kill_vc[i] == VCW'(v));
        hit_queued_on[i][v] = queued[i].valid && !queued_dead[i] && (queued[i].vc == VCW'(v));
        hit_current_on[i][v] = current[i].valid && !current_dead[i] && (current[i].vc == VCW'(v))
                               && !hit_queued_on[i][v];
      end
      kill_queued[i] = |(kill_on[i] & hit_queued_on[i]);
      kill_current[i] = |(kill_on[i] & hit_current_on[i]);
    end
  end

  // Offer each output's VC and room for both classes, and for a request
  // that stays in its dimension from a post-dateline VC. These come from
  // registers, so a request only selects among them.
  logic [NUM_PORTS-1:0] dateline;
  logic [VCW-1:0]       table_vc [NUM_PORTS][2][2];
  logic [LEN_W-1:0]     table_room [NUM_PORTS][2][2];

  assign dateline = {1'b0, cfg_dateline};

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int s = 0; s < 2; s++) begin
        for (int c = 0; c < 2; c++) begin
          if (o == NIC_PORT) begin
            table_vc[o][s][c] = VCW'(c);
          end else begin
            table_vc[o][s][c] = group_vc(dateline[o] || (s == 1), 1'(c), owner_valid[o], owner_vc[o]);
          end
          table_room[o][s][c] = '0;
          for (int v = 0; v < NUM_VCS; v++) begin
            if (table_vc[o][s][c] == VCW'(v)) begin
              table_room[o][s][c] = room[o][v];
            end
          end
        end
      end
    end
  end

  // Qualify the requests. Each output compares the length with the room of
  // every VC that the request could get, and the class and set pick one
  // result, so those two late fields meet a single multiplexer.
  logic [NUM_PORTS-1:0] input_open;
  logic [NUM_PORTS-1:0] output_open;
  logic [NUM_PORTS-1:0] request_ok;
  logic [NUM_PORTS-1:0] request_post;
  logic [LEN_W-1:0]     request_length [NUM_PORTS];
  logic [NUM_PORTS-1:0] port_match [NUM_PORTS];
  logic                 room_fits [NUM_PORTS][NUM_PORTS][2][2];
  logic [NUM_PORTS-1:0] offer_post [NUM_PORTS];
  logic [VCW-1:0]       offer_vc [NUM_PORTS][NUM_PORTS];
  logic [NUM_PORTS-1:0] offer_fits [NUM_PORTS];
  logic [NUM_PORTS-1:0] request_at [NUM_PORTS];

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      input_open[i] = !sa_gnt[i] && !queued[i].valid;
      request_ok[i] = sa_req_valid[i] && input_open[i];
      request_post[i] = (i != NIC_PORT) && vc_set(sa_req_vc[i]);
      request_length[i] = {1'b0, sa_req_len[i]} + 1'b1;
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      output_open[o] = !successor_valid[o] && !changed[o] && !held[o] && !sa_hold[o];
      for (int i = 0; i < NUM_PORTS; i++) begin
        port_match[o][i] = (sa_req_port[i] == 4'(o));
        offer_post[o][i] = (o != NIC_PORT) && ((o >> 1) == (i >> 1)) && request_post[i];
        for (int s = 0; s < 2; s++) begin
          for (int c = 0; c < 2; c++) begin
            room_fits[o][i][s][c] = (table_room[o][s][c] > {1'b0, sa_req_len[i]});
          end
        end
        offer_vc[o][i] = table_vc[o][offer_post[o][i]][sa_req_class[i]];
        offer_fits[o][i] = room_fits[o][i][offer_post[o][i]][sa_req_class[i]];
        request_at[o][i] = request_ok[i] && port_match[o][i] && output_open[o] && offer_fits[o][i];
      end
    end
  end

  // Grant one request per output in round robin. The inputs above the last
  // winner come first, then the rest, each group from the lowest index. Each
  // pair's order comes from the registered mask, so a request is granted
  // when no request ahead of it is present.
  logic [NUM_PORTS-1:0] ahead [NUM_PORTS][NUM_PORTS];
  logic [NUM_PORTS-1:0] grant_at [NUM_PORTS];
  logic [NUM_PORTS-1:0] grant_any;
  logic [NUM_PORTS-1:0] granted_input;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        for (int j = 0; j < NUM_PORTS; j++) begin
          if (j < i) begin
            ahead[o][i][j] = priority_mask[o][j] || !priority_mask[o][i];
          end else if (j > i) begin
            ahead[o][i][j] = priority_mask[o][j] && !priority_mask[o][i];
          end else begin
            ahead[o][i][j] = 1'b0;
          end
        end
        grant_at[o][i] = request_at[o][i] && !(|(request_at[o] & ahead[o][i]));
      end
      grant_any[o] = |request_at[o];
    end
    for (int i = 0; i < NUM_PORTS; i++) begin
      granted_input[i] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        granted_input[i] = granted_input[i] | grant_at[o][i];
      end
    end
  end

  // Copy every request for the cycle after its grant. The output VC follows
  // the requested port.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      request_now[i].vc = sa_req_vc[i];
      request_now[i].port = sa_req_port[i];
      request_now[i].out_vc = '0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        request_now[i].out_vc = request_now[i].out_vc | ({VCW{port_match[o][i]}} & offer_vc[o][i]);
      end
      request_now[i].remaining = request_length[i];
      request_now[i].spec = sa_req_spec[i];
    end
  end

  // Rebuild last cycle's grants for the round-robin mask. The mask moves a
  // cycle after the grant, which is safe because an output allocates nothing
  // in the cycle after a grant.
  logic [NUM_PORTS-1:0] granted_last [NUM_PORTS];
  logic [NUM_PORTS-1:0] granted_above [NUM_PORTS];

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        granted_last[o][i] = sa_gnt[i] && (request_copy[i].port == 4'(o));
      end
      for (int i = 0; i < NUM_PORTS; i++) begin
        granted_above[o][i] = |(granted_last[o] & NUM_PORTS'((1 << i) - 1));
      end
    end
  end

  // Update input connections. A grant only marks its place, and the
  // connection enters from the copy in the next cycle.
  logic [NUM_PORTS-1:0] cleanup_current;
  logic [NUM_PORTS-1:0] cleanup_queued;
  connection_t          current_kept [NUM_PORTS];
  connection_t          queued_kept [NUM_PORTS];
  logic [NUM_PORTS-1:0] queued_stays;
  logic [NUM_PORTS-1:0] promote;
  logic [NUM_PORTS-1:0] current_leaves;
  logic [NUM_PORTS-1:0] fresh_to_current;
  logic [NUM_PORTS-1:0] fresh_to_queued;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      cleanup_current[i] = current[i].valid && current_dead[i];
      cleanup_queued[i] = queued[i].valid && queued_dead[i];

      // Advance the current connection
      current_kept[i] = current[i];
      current_kept[i].remaining = current[i].remaining - LEN_W'(candidate[i]);
      current_kept[i].started = current[i].started || candidate[i];
      current_kept[i].sent = current[i].sent || was_in_flight[i];
      current_kept[i].spec = current_spec[i];
      current_kept[i].discard = current[i].discard
                                || (hold_rise_at[i] && (current[i].started || candidate[i]));

      queued_kept[i] = queued[i];
      queued_kept[i].spec = queued_spec[i];

      // Promote the queued connection, or leave its place to the grant
      current_leaves[i] = !current[i].valid || retire[i] || cleanup_current[i];
      queued_stays[i] = queued[i].valid && !cleanup_queued[i];
      promote[i] = current_leaves[i] && queued_stays[i];
      fresh_to_current[i] = current_leaves[i] && !queued_stays[i];
      fresh_to_queued[i] = !current_leaves[i] && !queued_stays[i];

      if (!current_leaves[i]) begin
        current_next[i] = current_kept[i];
      end else if (queued_stays[i]) begin
        current_next[i] = queued_kept[i];
      end else begin
        current_next[i] = '0;
      end
      if (!current_leaves[i] && queued_stays[i]) begin
        queued_next[i] = queued_kept[i];
      end else begin
        queued_next[i] = '0;
      end
    end
  end

  // Gather input events at each output
  logic [NUM_PORTS-1:0] current_discard;
  logic [NUM_PORTS-1:0] current_sent;
  logic [NUM_PORTS-1:0] fire_out;
  logic [NUM_PORTS-1:0] fire_kept;
  logic [NUM_PORTS-1:0] retire_out;
  logic [NUM_PORTS-1:0] kill_set;
  logic [NUM_PORTS-1:0] cancel_stage1;
  logic [NUM_PORTS-1:0] cancel_stage2;
  logic [NUM_PORTS-1:0] dead_first [NUM_PORTS];
  logic [NUM_PORTS-1:0] dead_second [NUM_PORTS];
  logic [NUM_PORTS-1:0] owner_cleanup;
  logic [NUM_PORTS-1:0] successor_cleanup;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      current_discard[i] = current[i].discard;
      current_sent[i] = current[i].sent;
    end

    for (int o = 0; o < NUM_PORTS; o++) begin
      fire_out[o] = |(candidate & current_at[o]);
      fire_kept[o] = |(candidate_kept & current_at[o]);
      retire_out[o] = |(retire & current_at[o]);
      kill_set[o] = |(cleanup_current & current_sent & ~current_discard & current_at[o])
                    && !held[o] && !sa_hold[o];
      cancel_stage1[o] = |(kill_hit & permit_valid & current_at[o]);
      cancel_stage2[o] = |(kill_hit & was_in_flight & current_at[o]);

      // An input's first connection on an output is older than its second
      dead_first[o] = (cleanup_current & current_at[o])
                      | (cleanup_queued & queued_at[o] & ~current_at[o]);
      dead_second[o] = cleanup_queued & queued_at[o] & current_at[o];
      owner_cleanup[o] = |(owner_onehot[o] & dead_first[o]);
      successor_cleanup[o] = |(successor_onehot[o]
                               & ((owner_onehot[o] & dead_second[o])
                                  | (~owner_onehot[o] & dead_first[o])));
    end
  end

  // Update output owners. The successor moves up when the owner ends, and
  // the grant fills whichever place is open.
  logic [NUM_PORTS-1:0] owner_ends;
  logic [NUM_PORTS-1:0] successor_moves;
  logic [NUM_PORTS-1:0] owner_takes_grant;
  logic [NUM_PORTS-1:0] successor_takes_grant;
  logic [NUM_PORTS-1:0] owner_onehot_next [NUM_PORTS];
  logic [VCW-1:0]       owner_vc_next [NUM_PORTS];
  logic [LEN_W-1:0]     owner_remaining_next [NUM_PORTS];
  logic [NUM_PORTS-1:0] successor_onehot_next [NUM_PORTS];

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      owner_ends[o] = !owner_valid[o] || retire_out[o] || owner_cleanup[o];
      successor_moves[o] = owner_ends[o] && successor_valid[o] && !successor_cleanup[o];
      owner_takes_grant[o] = owner_ends[o] && !(successor_valid[o] && !successor_cleanup[o]);
      successor_takes_grant[o] = !owner_ends[o] && !successor_valid[o];

      if (owner_takes_grant[o]) begin
        owner_onehot_next[o] = grant_at[o];
      end else if (successor_moves[o]) begin
        owner_onehot_next[o] = successor_onehot[o];
      end else begin
        owner_onehot_next[o] = owner_onehot[o];
      end
      if (successor_moves[o]) begin
        owner_vc_next[o] = successor_vc[o];
        owner_remaining_next[o] = successor_length[o];
      end else begin
        owner_vc_next[o] = owner_vc[o];
        owner_remaining_next[o] = owner_remaining[o] - LEN_W'(fire_out[o]);
      end

      if (successor_takes_grant[o]) begin
        successor_onehot_next[o] = grant_at[o];
      end else begin
        successor_onehot_next[o] = (owner_ends[o] || successor_cleanup[o]) ? '0 : successor_onehot[o];
      end
    end
  end

  // Account slots and credits
  logic [NUM_PORTS-1:0] kill_go;
  logic [NUM_PORTS-1:0] answer_any;
  logic [SLOT_W:0]      slot_sum [NUM_PORTS];
  logic [NUM_PORTS-1:0] spend_slot;
  logic [CREDIT_W:0]    credit_kept [NUM_PORTS][NUM_VCS];
  logic [CREDIT_W:0]    credit_sum [NUM_PORTS][NUM_VCS];
  logic [LEN_W:0]       debt [NUM_PORTS][NUM_VCS];
  logic [CREDIT_W:0]    owed [NUM_PORTS][NUM_VCS];
  logic [LEN_W-1:0]     room_next [NUM_PORTS][NUM_VCS];

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      kill_go[o] = kill_pending[o] && released[o] && slot_ready[o];
      spend_slot[o] = stage3_valid[o] && !stage3_discard[o];
      slot_sum[o] = {1'b0, slots[o]} + (SLOT_W + 1)'(sa_tx_free[o]) - (SLOT_W + 1)'(spend_slot[o]);

      answer_any[o] = sa_credit_valid[o] && sa_credit_init[o];

      // Take the spent credit first, so the returned count only meets an adder
      for (int v = 0; v < NUM_VCS; v++) begin
        credit_kept[o][v] = {1'b0, credits[o][v]};
        if (spend_slot[o] && !stage3_kill[o] && (stage3_vc[o] == VCW'(v))) begin
          credit_kept[o][v] = credit_kept[o][v] - 1'b1;
        end
        if (sa_credit_valid[o] && (sa_credit_vc[o] == VCW'(v))) begin
          if (sa_credit_init[o]) begin
            credit_sum[o][v] = (CREDIT_W + 1)'(sa_credit_count[o]);
          end else begin
            credit_sum[o][v] = credit_kept[o][v] + (CREDIT_W + 1)'(sa_credit_count[o]);
          end
        end else begin
          credit_sum[o][v] = credit_kept[o][v];
        end
      end

      // Measure room for a packet on each VC. The owner and the permits in
      // the kill window still owe phits. The room lags a cycle, which is safe
      // because a permit takes from credits and debt alike, returns only add,
      // and the cycle after a change of owner or an answer allocates nothing.
      // A discarding owner owes nothing, but counting it only delays the
      // next packet on its VC until it ends.
      for (int v = 0; v < NUM_VCS; v++) begin
        debt[o][v] = (LEN_W + 1)'(credit_flight[o][v]);
        if (owner_valid[o] && (owner_vc[o] == VCW'(v))) begin
          debt[o][v] = debt[o][v] + (LEN_W + 1)'(owner_remaining[o]);
        end
        owed[o][v] = {1'b0, credits[o][v]} - (CREDIT_W + 1)'(debt[o][v]);
        if (owed[o][v][CREDIT_W]) begin
          room_next[o][v] = '0;
        end else if (|owed[o][v][CREDIT_W-1:4]) begin
          room_next[o][v] = LEN_W'(MAX_PACKET);
        end else begin
          room_next[o][v] = {1'b0, owed[o][v][3:0]};
        end
      end
    end
  end

  // Drive the slice selects
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      xb_sel_port[o] = stage2_port[o];
      xb_sel_vc[o] = stage2_vc[o];
    end
  end

  // Block the permit of a connection that was killed as it was issued
  assign sa_rd = permit_valid & ~kill_hit;

  // A select whose permit met a kill at the partition is cancelled at the
  // slice in the next cycle, so that every select leaves a register.
  assign xb_sel_valid = stage2_valid;
  assign xb_sel_kill = stage2_kill;
  assign xb_sel_discard = stage2_discard;
  assign xb_sel_cancel = stage3_cancel;

  // Register connections and owners
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_pending <= '0;
      queued_pending <= '0;
      owner_pending <= '0;
      successor_pending <= '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        current_stored[i] <= '0;
        queued_stored[i] <= '0;
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        owner_onehot[o] <= '0;
        owner_vc_stored[o] <= '0;
        owner_remaining_stored[o] <= '0;
        successor_onehot[o] <= '0;
        successor_vc_stored[o] <= '0;
        successor_length_stored[o] <= '0;
      end
    end else begin
      current_pending <= fresh_to_current & granted_input;
      queued_pending <= fresh_to_queued & granted_input;
      owner_pending <= owner_takes_grant;
      successor_pending <= successor_takes_grant;
      for (int i = 0; i < NUM_PORTS; i++) begin
        current_stored[i] <= current_next[i];
        queued_stored[i] <= queued_next[i];
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        owner_onehot[o] <= owner_onehot_next[o];
        owner_vc_stored[o] <= owner_vc_next[o];
        owner_remaining_stored[o] <= owner_remaining_next[o];
        successor_onehot[o] <= successor_onehot_next[o];
        successor_vc_stored[o] <= successor_vc[o];
        successor_length_stored[o] <= successor_length[o];
      end
    end
  end

  // Copy the requests, which need no reset because only a grant selects them
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      request_copy[i] <= request_now[i];
    end
  end

  // Register grants, permits and kill events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_gnt <= '0;
      permit_valid <= '0;
      permit_last <= '0;
      kill_hit <= '0;
      kill_hit_queued <= '0;
      promoted <= '0;
      confirmed <= '0;
      was_in_flight <= '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        sa_rd_vc[i] <= '0;
      end
    end else begin
      sa_gnt <= granted_input;
      permit_valid <= candidate;
      permit_last <= last_permit;
      kill_hit <= kill_current;
      kill_hit_queued <= kill_queued;
      promoted <= promote;
      confirmed <= sa_confirm;
      was_in_flight <= sa_rd & ~permit_last & ~current_leaves;
      for (int i = 0; i < NUM_PORTS; i++) begin
        sa_rd_vc[i] <= current[i].vc;
      end
    end
  end

  // Register output resources
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '1;
      held_last <= '1;
      slot_two <= '0;
      slot_one <= '0;
      changed <= '0;
      kill_pending <= '0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        slots[o] <= '0;
        kill_vc[o] <= '0;
        priority_mask[o] <= '1;
        credit_two[o] <= '0;
        credit_one[o] <= '0;
        for (int v = 0; v < NUM_VCS; v++) begin
          credits[o][v] <= '0;
          room[o][v] <= '0;
        end
      end
    end else begin
      held <= sa_hold;
      held_last <= held;
      changed <= grant_any | retire_out | owner_cleanup | successor_cleanup | answer_any;
      kill_pending <= ~sa_hold & (kill_set | (kill_pending & ~kill_go));
      for (int o = 0; o < NUM_PORTS; o++) begin
        slots[o] <= hold_fall[o] ? sa_tx_space[o] : slot_sum[o][SLOT_W-1:0];
        slot_two[o] <= (slots[o] > SLOT_W'(slot_flight[o]) + 1'b1);
        slot_one[o] <= (slots[o] > SLOT_W'(slot_flight[o]));
        if (kill_set[o]) begin
          kill_vc[o] <= owner_vc[o];
        end
        if (|granted_last[o]) begin
          priority_mask[o] <= granted_above[o];
        end
        for (int v = 0; v < NUM_VCS; v++) begin
          credits[o][v] <= credit_sum[o][v][CREDIT_W-1:0];
          credit_two[o][v] <= (credits[o][v] > CREDIT_W'(credit_flight[o][v]) + 1'b1);
          credit_one[o][v] <= (credits[o][v] > CREDIT_W'(credit_flight[o][v]));
          room[o][v] <= room_next[o][v];
        end
      end
    end
  end

  // Register the select pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= '0;
      stage1_kill <= '0;
      stage1_discard <= '0;
      stage2_valid <= '0;
      stage2_kill <= '0;
      stage2_discard <= '0;
      stage3_valid <= '0;
      stage3_cancel <= '0;
      stage3_kill <= '0;
      stage3_discard <= '0;
      sa_drained <= '0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        stage1_port[o] <= '0;
        stage1_vc[o] <= '0;
        stage2_port[o] <= '0;
        stage2_vc[o] <= '0;
        stage3_vc[o] <= '0;
      end
    end else begin
      stage1_valid <= fire_out | kill_go;
      stage1_kill <= kill_go;
      stage1_discard <= fire_out & ~fire_kept;
      stage2_valid <= stage1_valid & ~cancel_stage1;
      stage2_kill <= stage1_kill;
      stage2_discard <= stage1_discard;
      stage3_valid <= stage2_valid & ~cancel_stage2;
      stage3_cancel <= cancel_stage2;
      stage3_kill <= stage2_kill;
      stage3_discard <= stage2_discard;
      sa_drained <= sa_hold & held & ~slot_taken & ~(stage2_valid & ~stage2_discard)
                    & ~(stage3_valid & ~stage3_discard) & ~kill_pending;
      for (int o = 0; o < NUM_PORTS; o++) begin
        stage1_port[o] <= encode_port(owner_onehot[o]);
        stage1_vc[o] <= kill_go[o] ? kill_vc[o] : owner_vc[o];
        stage2_port[o] <= stage1_port[o];
        stage2_vc[o] <= stage1_vc[o];
        stage3_vc[o] <= stage2_vc[o];
      end
    end
  end

  // Check the invariants
  logic [NUM_PORTS-1:0] started_at [NUM_PORTS];

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        started_at[o][i] = current_at[o][i] && current[i].started;
      end
    end
  end

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_check_output
    one_phit_per_output: assert property (@(posedge clk) disable iff (!rst_n)
      at_most_one(candidate & current_at[o]) && !(fire_out[o] && kill_go[o]));
    one_owner_per_output: assert property (@(posedge clk) disable iff (!rst_n)
      at_most_one(owner_onehot[o]) && at_most_one(successor_onehot[o]) && at_most_one(started_at[o])
      && (!successor_valid[o] || owner_valid[o]));
    slots_in_range: assert property (@(posedge clk) disable iff (!rst_n)
      !slot_sum[o][SLOT_W] && (slot_sum[o] <= (SLOT_W + 1)'(16)));
    one_kill_phit: assert property (@(posedge clk) disable iff (!rst_n)
      !(kill_set[o] && kill_pending[o]));
    for (genvar v = 0; v < NUM_VCS; v++) begin : g_check_vc
      credits_in_range: assert property (@(posedge clk) disable iff (!rst_n)
        !credit_sum[o][v][CREDIT_W]);
    end
  end

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_check_input
    owner_started: assert property (@(posedge clk) disable iff (!rst_n)
      (current[i].valid && current[i].started) |-> owner_match[i]);
    queued_behind_current: assert property (@(posedge clk) disable iff (!rst_n)
      queued[i].valid |-> (current[i].valid && !queued[i].started));
    kill_hits_connection: assert property (@(posedge clk) disable iff (!rst_n)
      sa_kill[i] |-> (kill_current[i] || kill_queued[i]));
    kill_before_last_permit: assert property (@(posedge clk) disable iff (!rst_n)
      !(kill_current[i] && retire[i]));
    confirm_hits_spec: assert property (@(posedge clk) disable iff (!rst_n)
      sa_confirm[i] |-> ((current[i].valid && current_spec[i] && !current_dead[i])
                         || (queued[i].valid && queued_spec[i] && !queued_dead[i])
                         || (granted_input[i] && sa_req_spec[i])));
    one_dead_connection: assert property (@(posedge clk) disable iff (!rst_n)
      !(cleanup_current[i] && cleanup_queued[i]));
  end

endmodule
