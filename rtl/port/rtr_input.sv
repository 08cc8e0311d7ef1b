// Partition input side

module rtr_input
  import rtr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [2:0]              cfg_port,
  input  logic [15:0]             cfg_coord,
  input  logic                    cfg_predict_en,
  input  logic [1:0]              cfg_threshold,
  input  logic                    link_reset,

  // Checked phits from the receive FIFO
  input  logic                    ph_valid,
  input  logic [VCW-1:0]          ph_vc,
  input  logic                    ph_tail,
  input  logic                    ph_ctrl,
  input  logic [PHIT_W-1:0]       ph_data,
  input  logic                    ph_err,
  input  logic                    ph_kill,
  input  logic                    ph_resync_req,

  // Allocator
  input  logic                    sa_gnt,
  input  logic                    sa_rd,
  input  logic [VCW-1:0]          sa_rd_vc,
  output logic                    sa_req_valid,
  output logic [VCW-1:0]          sa_req_vc,
  output logic [3:0]              sa_req_port,
  output logic [3:0]              sa_req_len,
  output logic                    sa_req_class,
  output logic                    sa_req_spec,
  output logic [2*NUM_VCS-1:0]    sa_avail,
  output logic                    sa_kill,
  output logic [VCW-1:0]          sa_kill_vc,
  output logic                    sa_confirm,

  // Crossbar
  output logic                    xb_out_valid,
  output logic                    xb_out_tail,
  output logic                    xb_out_err,
  output logic [PHIT_W-1:0]       xb_out_phit,

  // Credit messages to the output side
  input  logic                    cq_ready,
  output logic                    cq_valid,
  output logic [1:0]              cq_kind,
  output logic [VCW-1:0]          cq_vc,
  output logic [COUNT_W-1:0]      cq_count
);

  localparam int PTR_W = $clog2(VC_DEPTH) + 1;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_PACKET,
    FRAME_SKIP_LENGTH,
    FRAME_SKIP_TAIL
  } frame_state_t;

  typedef enum logic [1:0] {
    SPEC_IDLE,
    SPEC_CAND,
    SPEC_REQ,
    SPEC_CONN
  } spec_state_t;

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

  // Receiver state
  logic                             want;

  // Framing, one set per VC
  frame_state_t                     frame_state [NUM_VCS];
  logic [NUM_VCS-1:0][3:0]          frame_count;
  logic [NUM_VCS-1:0][3:0]          frame_len;
  logic [NUM_VCS-1:0][7:0]          frame_dir;
  logic [NUM_VCS-1:0][PTR_W-1:0]    frame_start;

  // Buffers
  logic [NUM_VCS-1:0][PTR_W-1:0]    wr_ptr;
  logic [NUM_VCS-1:0][PTR_W-1:0]    rd_ptr;
  logic [NUM_VCS-1:0][PTR_W-1:0]    free_ptr;
  logic [NUM_VCS-1:0]               empty;
  logic [NUM_VCS-1:0]               dead_valid;
  logic [NUM_VCS-1:0]               dead_reached;
  logic [NUM_VCS-1:0][1:0]          avail;
  logic [NUM_VCS-1:0][COUNT_W-1:0]  used;
  logic [NUM_VCS-1:0][COUNT_W-1:0]  credit_inc;
  logic [NUM_VCS-1:0][PHIT_W-1:0]   read_phit;
  logic [NUM_VCS-1:0]               read_err;
  logic [NUM_VCS-1:0]               read_tail;

  // Descriptors
  logic [NUM_VCS-1:0][5:0]          packet_count;
  logic [NUM_VCS-1:0]               young_known;
  logic [NUM_VCS-1:0][1:0][3:0]     front_len;
  logic [NUM_VCS-1:0][1:0]          front_class;
  logic [NUM_VCS-1:0][1:0][3:0]     front_route;

  // Speculation
  spec_state_t                      spec_state;
  logic [VCW-1:0]                   spec_vc;
  logic [NUM_VCS-1:0]               spec_onehot;
  logic [3:0]                       spec_port;
  logic [PTR_W-1:0]                 spec_start;
  logic                             spec_open;
  logic                             spec_resolved;
  logic                             spec_match;

  // Kills waiting for the kill output
  logic [NUM_VCS-1:0]               pending_kill;

  // Grant of the last cycle
  logic                             grant_kill;
  logic [NUM_VCS-1:0]               grant_pop;
  logic [VCW-1:0]                   grant_vc;
  logic                             grant_spec;

  // Drops
  logic [NUM_VCS-1:0]               retract;
  logic [NUM_VCS-1:0]               dying;

  // Request register
  logic                             seen_valid;
  logic [VCW-1:0]                   seen_vc;
  logic                             seen_spec;
  logic                             seen_dead;
  logic                             seen_held;
  logic                             req_taken;
  logic                             req_released;
  logic                             load_fast;
  logic                             load_offer;
  logic [VCW-1:0]                   load_vc;

  // Predictor and route
  logic                             pred_ready;
  logic                             pred_hit;
  logic [3:0]                       pred_port;
  logic                             veto_allowed;
  logic                             update_valid;
  logic [3:0]                       update_port;
  logic                             route_new;
  logic                             update_take;
  logic [3:0]                       update_next;
  localparam int UPDATE_DEPTH = NUM_VCS;
  localparam int UPDATE_CW = $clog2(UPDATE_DEPTH + 1);
  logic [3:0]                       waiting_port [UPDATE_DEPTH];
  logic [UPDATE_CW-1:0]             waiting_count;
  logic [3:0]                       route_port;
  logic                             malformed;
  logic                             stray;

  // Wait for the upstream after a reset
  // Data phits are dropped without credit here, because the answer to the
  // upstream's request sets its counters afresh.
  always_ff @(posedge clk) begin
    if (!rst_n || link_reset) begin
      want <= 1'b1;
    end else if (ph_resync_req) begin
      want <= 1'b0;
    end
  end

  // Decode the header fields
  logic       data_phit;
  logic [3:0] h0_len;
  logic       h0_class;
  logic [7:0] h0_dir;
  logic       route_bad;

  assign data_phit = ph_valid && !want;
  assign h0_len    = ph_data[H0_LEN_LSB +: 4];
  assign h0_class  = ph_data[H0_CLASS_BIT];
  assign h0_dir    = ph_data[H0_DIR_LSB +: 8];
  assign route_bad = ph_err || malformed || stray;

  // Compute the route from the second header phit
  rtr_route u_route (
    .port_id    (cfg_port),
    .from_nic   (1'b0),
    .coord      (cfg_coord),
    .dest       (ph_data[H1_DEST_LSB +: 16]),
    .dir        (frame_dir[ph_vc]),
    .route_port (route_port),
    .malformed  (malformed),
    .stray      (stray)
  );

  // Classify the phit for its VC
  logic [NUM_VCS-1:0] arrive;
  logic [NUM_VCS-1:0] head_phit;
  logic [NUM_VCS-1:0] head_good;
  logic [NUM_VCS-1:0] body_phit;
  logic [NUM_VCS-1:0] skip_phit;
  logic [NUM_VCS-1:0] second_phit;
  logic [NUM_VCS-1:0] second_good;
  logic [NUM_VCS-1:0] second_bad;
  logic [NUM_VCS-1:0] last_phit;
  logic [NUM_VCS-1:0] kill_phit;
  logic [NUM_VCS-1:0] drop;
  logic [NUM_VCS-1:0] store;
  logic [NUM_VCS-1:0] discard;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      arrive[v] = data_phit && (ph_vc == VCW'(v));
      head_phit[v] = arrive[v] && (frame_state[v] == FRAME_IDLE);
      body_phit[v] = arrive[v] && (frame_state[v] == FRAME_PACKET);
      skip_phit[v] = arrive[v] && ((frame_state[v] == FRAME_SKIP_LENGTH) || (frame_state[v] == FRAME_SKIP_TAIL));
      second_phit[v] = body_phit[v] && (frame_count[v] == 4'd1);
      last_phit[v] = body_phit[v] && (frame_count[v] == frame_len[v]);
      kill_phit[v] = ph_kill && (ph_vc == VCW'(v));

      // A header with a length field of zero is framed by its tail flag like a bad one.
      head_good[v] = head_phit[v] && !ph_err && (h0_len != 4'd0);
      second_good[v] = second_phit[v] && !route_bad;
      second_bad[v] = second_phit[v] && route_bad;

      drop[v] = (frame_state[v] == FRAME_PACKET) && (second_bad[v] || kill_phit[v] || ph_resync_req);

      // A bad second phit is stored and dropped with its packet, which keeps the
      // route check off the write pointer.
      store[v] = head_good[v] || body_phit[v];
      discard[v] = (head_phit[v] && !head_good[v]) || skip_phit[v];
    end
  end

  // Follow the packet framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        frame_state[v] <= FRAME_IDLE;
        frame_count[v] <= '0;
        frame_len[v] <= '0;
        frame_dir[v] <= '0;
        frame_start[v] <= '0;
      end
    end else begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (ph_resync_req || kill_phit[v]) begin
          frame_state[v] <= FRAME_IDLE;
        end else if (head_phit[v]) begin
          if (head_good[v]) begin
            frame_state[v] <= FRAME_PACKET;
            frame_count[v] <= 4'd1;
            frame_len[v] <= h0_len;
            frame_dir[v] <= h0_dir;
            frame_start[v] <= wr_ptr[v];
          end else if (!ph_tail) begin
            frame_state[v] <= FRAME_SKIP_TAIL;
          end
        end else if (body_phit[v]) begin
          frame_count[v] <= frame_count[v] + 4'd1;
          if (last_phit[v]) begin
            frame_state[v] <= FRAME_IDLE;
          end else if (second_bad[v]) begin
            frame_state[v] <= FRAME_SKIP_LENGTH;
          end
        end else if (skip_phit[v]) begin
          frame_count[v] <= frame_count[v] + 4'd1;
          if ((frame_state[v] == FRAME_SKIP_TAIL) ? ph_tail : (frame_count[v] == frame_len[v])) begin
            frame_state[v] <= FRAME_IDLE;
          end
        end
      end
    end
  end

  // Register the grant
  // A grant is settled in the next cycle, so that sa_kill and sa_confirm come
  // from flops. The grant of a dropped or refuted request is answered by a
  // kill then, and a speculation already confirmed is confirmed then.
  logic seen_unusable;
  logic spec_granted;

  assign seen_unusable = seen_valid && (seen_dead || dying[seen_vc] || (seen_spec && spec_resolved && !spec_match));
  assign spec_granted  = sa_gnt && seen_spec && !seen_unusable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_kill <= 1'b0;
      grant_pop <= '0;
      grant_vc <= '0;
      grant_spec <= 1'b0;
    end else begin
      grant_kill <= sa_gnt && seen_unusable;
      for (int v = 0; v < NUM_VCS; v++) begin
        grant_pop[v] <= sa_gnt && !seen_spec && !seen_unusable && (seen_vc == VCW'(v));
      end
      grant_vc <= seen_vc;
      grant_spec <= seen_spec;
    end
  end

  // Resolve the speculative connection
  logic confirm_conn;
  logic mispredict_wanted;

  assign confirm_conn      = (spec_state == SPEC_CONN) && spec_resolved && spec_match;
  assign mispredict_wanted = (spec_state == SPEC_CONN) && spec_resolved && !spec_match;
  assign sa_confirm        = confirm_conn;

  // Arbitrate the kill output
  // Kills of dropped packets wait in pending_kill and go out one per cycle. Their
  // phits stay readable meanwhile, so a late kill costs nothing but a cycle.
  logic               pending_any;
  logic [VCW-1:0]     pending_vc;
  logic [NUM_VCS-1:0] pending_issue;
  logic               mispredict_issue;

  assign pending_any  = |pending_kill;
  assign pending_vc   = lowest_index(pending_kill);
  assign mispredict_issue = !grant_kill && !pending_any && mispredict_wanted;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      pending_issue[v] = !grant_kill && pending_any && (pending_vc == VCW'(v));
    end
  end

  assign sa_kill = grant_kill || pending_any || mispredict_wanted;

  always_comb begin
    if (grant_kill) begin
      sa_kill_vc = grant_vc;
    end else if (pending_any) begin
      sa_kill_vc = pending_vc;
    end else begin
      sa_kill_vc = spec_vc;
    end
  end

  // Drop the youngest packet of a VC
  // A connected packet leaves a dead region that the read pointer skips later.
  // A packet that no grant reached is taken back from the buffer at once.
  logic [NUM_VCS-1:0]      pop;
  logic [NUM_VCS-1:0]      count_one;
  logic [NUM_VCS-1:0]      count_two;
  logic [NUM_VCS-1:0]      count_some;
  logic [NUM_VCS-1:0]      count_many;
  logic [NUM_VCS-1:0]      count_more;
  logic [NUM_VCS-1:0]      remaining_one;
  logic [NUM_VCS-1:0]      remaining_some;
  logic [NUM_VCS-1:0]      spec_here;
  logic [NUM_VCS-1:0]      connected;
  logic [NUM_VCS-1:0]      dead_set;
  logic [NUM_VCS-1:0]      drop_young;

  // Compare counts ahead of the pop
  // The front moves by one packet at most, so the counts are decoded from the
  // register and the pop only selects. This keeps a subtraction off the offer
  // and drop paths.
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      count_one[v] = (packet_count[v] == 6'd1);
      count_two[v] = (packet_count[v] == 6'd2);
      count_some[v] = (packet_count[v] != '0);
      count_many[v] = (packet_count[v] > 6'd1);
      count_more[v] = (packet_count[v] > 6'd2);

      pop[v] = grant_pop[v] || (sa_confirm && spec_onehot[v]);
      remaining_one[v] = pop[v] ? count_two[v] : count_one[v];
      remaining_some[v] = pop[v] ? count_many[v] : count_some[v];
      spec_here[v] = (spec_state != SPEC_IDLE) && spec_onehot[v];

      connected[v] = !count_some[v]
                     || ((spec_state == SPEC_CONN) && spec_open && spec_onehot[v] && !mispredict_issue)
                     || (grant_pop[v] && count_one[v]);
      dead_set[v] = drop[v] && connected[v];
      retract[v] = drop[v] && !connected[v];
      dying[v] = retract[v] && remaining_one[v];
      drop_young[v] = drop[v] && remaining_some[v];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_kill <= '0;
    end else begin
      pending_kill <= dead_set | (pending_kill & ~pending_issue);
    end
  end

  // Remember where each VC last took a packet back
  // A grant for that packet can still arrive after a new header has been
  // written there, so its permit is recognized by this position, not by an
  // empty buffer.
  logic [NUM_VCS-1:0][PTR_W-1:0] taken_back_at;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_back_at <= '0;
    end else begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (retract[v]) begin
          taken_back_at[v] <= frame_start[v];
        end
      end
    end
  end

  // Serve read permits
  // A permit that meets the kill of its own packet is dropped here and refunded
  // by the allocator.
  logic [NUM_VCS-1:0] permit;
  logic [NUM_VCS-1:0] ignore;
  logic [NUM_VCS-1:0] read;
  logic [NUM_VCS-1:0] hold;
  logic [NUM_VCS-1:0] confirm_here;
  logic [NUM_VCS-1:0] rewind;
  logic [NUM_VCS-1:0] skip;

  logic [NUM_VCS-1:0] ignore_at_grant;
  logic [NUM_VCS-1:0] ignore_otherwise;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      permit[v] = sa_rd && (sa_rd_vc == VCW'(v));
      ignore_at_grant[v] = (grant_vc == VCW'(v)) && (grant_spec || (rd_ptr[v] == taken_back_at[v]));
      ignore_otherwise[v] = (pending_any && (pending_vc == VCW'(v)) && dead_reached[v])
                            || (!pending_any && mispredict_wanted && spec_onehot[v]);
      ignore[v] = grant_kill ? ignore_at_grant[v] : ignore_otherwise[v];
      read[v] = permit[v] && !ignore[v];

      // Speculative reads keep their slots until the route is confirmed.
      hold[v] = ((spec_state == SPEC_CONN) && spec_onehot[v] && !confirm_conn) || dead_reached[v];
      confirm_here[v] = sa_confirm && spec_onehot[v];
      rewind[v] = mispredict_issue && spec_onehot[v];
      skip[v] = dead_reached[v] && (!pending_kill[v] || pending_issue[v]);
    end
  end

  // Start a speculation on a clean header
  logic spec_begin;
  logic vc_idle;

  rtr_veto u_veto (
    .port_id   (cfg_port),
    .dir       (h0_dir),
    .pred_port (pred_port),
    .allowed   (veto_allowed)
  );

  assign vc_idle = empty[ph_vc] && (packet_count[ph_vc] == '0) && !dead_valid[ph_vc] && !pending_kill[ph_vc];

  // A prediction is stale in the cycle its update is sent and while routes
  // wait for the predictor, so it is not used then. A speculation also waits while a failed one ends and while the
  // allocator may still grant the previous one, which it saw last cycle.
  assign spec_begin = data_phit && (frame_state[ph_vc] == FRAME_IDLE) && !ph_err && (h0_len != 4'd0)
                      && cfg_predict_en && pred_ready && pred_hit && !update_valid && (waiting_count == '0) && veto_allowed
                      && (spec_state == SPEC_IDLE) && !(seen_valid && seen_spec) && !spec_failed && vc_idle;

  // Track the speculative packet
  // A failed route check ends the speculation one cycle late, which keeps the
  // route logic off the state register. The packet itself is dropped at once,
  // and nothing can resolve, confirm or request it in that cycle.
  logic spec_dropped;
  logic spec_second;
  logic spec_failed;

  assign spec_dropped = (spec_state != SPEC_IDLE) && spec_open && (kill_phit[spec_vc] || ph_resync_req);
  assign spec_second  = (spec_state != SPEC_IDLE) && spec_open && second_phit[spec_vc];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_failed <= 1'b0;
    end else begin
      spec_failed <= spec_second && route_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_state <= SPEC_IDLE;
    end else if (spec_dropped || spec_failed) begin
      spec_state <= SPEC_IDLE;
    end else begin
      case (spec_state)
        SPEC_IDLE: begin
          if (spec_granted) begin
            spec_state <= SPEC_CONN;
          end else if (spec_begin) begin
            spec_state <= load_fast ? SPEC_REQ : SPEC_CAND;
          end
        end
        SPEC_CAND: begin
          if (spec_resolved) begin
            spec_state <= SPEC_IDLE;
          end else if (load_offer && (load_vc == spec_vc)) begin
            spec_state <= SPEC_REQ;
          end
        end
        SPEC_REQ: begin
          if (spec_granted) begin
            spec_state <= SPEC_CONN;
          end else if (req_taken || req_released) begin
            spec_state <= SPEC_IDLE;
          end
        end
        default: begin
          if (confirm_conn || mispredict_issue) begin
            spec_state <= SPEC_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_vc <= '0;
      spec_onehot <= '0;
      spec_port <= '0;
      spec_start <= '0;
      spec_open <= 1'b0;
      spec_resolved <= 1'b0;
      spec_match <= 1'b0;
    end else if (spec_begin) begin
      spec_vc <= ph_vc;
      spec_onehot <= arrive;
      spec_port <= pred_port;
      spec_start <= wr_ptr[ph_vc];
      spec_open <= 1'b1;
      spec_resolved <= 1'b0;
    end else begin
      if (spec_open && (last_phit[spec_vc] || drop[spec_vc])) begin
        spec_open <= 1'b0;
      end
      // Register the compare, so the kill and confirm outputs start from flops.
      if (spec_second && !route_bad) begin
        spec_resolved <= 1'b1;
        spec_match <= (route_port == spec_port);
      end
    end
  end

  // Offer the oldest unrequested packet of each VC
  // The packet that the allocator saw last cycle is skipped, so that the
  // register can take the next one if the grant comes now. Without a grant the
  // request keeps its own VC, and the skipped offer is never used.
  logic [NUM_VCS-1:0]      offer;
  logic [NUM_VCS-1:0][3:0] offer_port;
  logic [NUM_VCS-1:0][3:0] offer_len;
  logic [NUM_VCS-1:0]      offer_class;
  logic [NUM_VCS-1:0]      offer_spec;
  logic [NUM_VCS-1:0]      offer_dying;
  logic [NUM_VCS-1:0]      offer_plain;
  logic [NUM_VCS-1:0]      advance;
  logic [NUM_VCS-1:0]      front_pick;
  logic [NUM_VCS-1:0]      waiting_one;
  logic [NUM_VCS-1:0]      waiting_some;
  logic [NUM_VCS-1:0]      route_known;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      advance[v] = seen_held && (seen_vc == VCW'(v)) && !seen_dead
                   && (!seen_spec || (spec_resolved && spec_match));
      front_pick[v] = pop[v] || advance[v];
      waiting_one[v] = front_pick[v] ? count_two[v] : count_one[v];
      waiting_some[v] = front_pick[v] ? count_many[v] : count_some[v];
      route_known[v] = (front_pick[v] ? count_more[v] : count_many[v]) || young_known[v];
      offer_plain[v] = waiting_some[v] && route_known[v] && !dead_valid[v] && !pending_kill[v]
                       && !(spec_here[v] && !confirm_here[v] && !advance[v]);
      offer_spec[v] = (spec_state == SPEC_CAND) && spec_onehot[v] && !spec_resolved && !spec_failed;
      offer[v] = offer_plain[v] || offer_spec[v];
      offer_port[v] = offer_spec[v] ? spec_port : front_route[v][front_pick[v]];
      offer_len[v] = front_len[v][front_pick[v]];
      offer_class[v] = front_class[v][front_pick[v]];
      offer_dying[v] = retract[v] && waiting_one[v];
    end
  end

  rtr_in_request u_request (
    .clk             (clk),
    .rst_n           (rst_n),
    .sa_gnt          (sa_gnt),
    .offer           (offer),
    .offer_port      (offer_port),
    .offer_len       (offer_len),
    .offer_class     (offer_class),
    .offer_spec      (offer_spec),
    .offer_dying     (offer_dying),
    .dying           (dying),
    .fast_valid      (spec_begin),
    .fast_vc         (ph_vc),
    .fast_port       (pred_port),
    .fast_len        (h0_len),
    .fast_class      (h0_class),
    .spec_refuted    ((spec_state == SPEC_REQ) && spec_resolved && !spec_match),
    .spec_unresolved (!spec_resolved),
    .sa_req_valid    (sa_req_valid),
    .sa_req_vc       (sa_req_vc),
    .sa_req_port     (sa_req_port),
    .sa_req_len      (sa_req_len),
    .sa_req_class    (sa_req_class),
    .sa_req_spec     (sa_req_spec),
    .seen_valid      (seen_valid),
    .seen_vc         (seen_vc),
    .seen_spec       (seen_spec),
    .seen_dead       (seen_dead),
    .seen_held       (seen_held),
    .taken           (req_taken),
    .released        (req_released),
    .load_fast       (load_fast),
    .load_offer      (load_offer),
    .load_vc         (load_vc)
  );

  // Buffer and describe the packets of each VC
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    rtr_vc_buffer u_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .store        (store[v]),
      .store_phit   (ph_data),
      .store_err    (ph_err),
      .store_tail   (last_phit[v]),
      .retract      (retract[v]),
      .retract_to   (frame_start[v]),
      .discard      (discard[v]),
      .dead_set     (dead_set[v]),
      .dead_from    (frame_start[v]),
      .read         (read[v]),
      .hold         (hold[v]),
      .confirm      (confirm_here[v]),
      .rewind       (rewind[v]),
      .rewind_to    (spec_start),
      .skip         (skip[v]),
      .wr_ptr       (wr_ptr[v]),
      .rd_ptr       (rd_ptr[v]),
      .free_ptr     (free_ptr[v]),
      .empty        (empty[v]),
      .dead_valid   (dead_valid[v]),
      .dead_reached (dead_reached[v]),
      .avail        (avail[v]),
      .used         (used[v]),
      .credit_inc   (credit_inc[v]),
      .read_phit    (read_phit[v]),
      .read_err     (read_err[v]),
      .read_tail    (read_tail[v])
    );

    rtr_vc_descriptors u_descriptors (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (head_good[v]),
      .push_len    (h0_len),
      .push_class  (h0_class),
      .route_write (second_good[v]),
      .route       (route_port),
      .pop         (pop[v]),
      .drop_young  (drop_young[v]),
      .count       (packet_count[v]),
      .young_known (young_known[v]),
      .front_len   (front_len[v]),
      .front_class (front_class[v]),
      .front_route (front_route[v])
    );

    assign sa_avail[2*v +: 2] = avail[v];
  end

  // Train the predictor on every clean route
  // The predictor takes an update at most every second cycle, because each
  // one reads the entry of the new history in the next cycle. Routes computed
  // closer together wait here in order. A VC needs a head and a second phit
  // for each route, so at most (NUM_VCS + 1) / 2 routes can be waiting.
  assign route_new   = |second_good;
  assign update_take = !update_valid && ((waiting_count != '0) || route_new);
  assign update_next = (waiting_count != '0) ? waiting_port[0] : route_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_port <= '0;
    end else begin
      update_valid <= update_take;
      if (update_take) begin
        update_port <= update_next;
      end
    end
  end

  // Queue the routes that cannot go at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_count <= '0;
    end else if (update_take && (waiting_count != '0)) begin
      waiting_count <= waiting_count - UPDATE_CW'(!route_new);
    end else if (!update_take && route_new && (waiting_count != UPDATE_CW'(UPDATE_DEPTH))) begin
      waiting_count <= waiting_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < UPDATE_DEPTH; i++) begin
      if (update_take && (waiting_count != '0)) begin
        if (route_new && (UPDATE_CW'(i) == waiting_count - 1'b1)) begin
          waiting_port[i] <= route_port;
        end else if (i < UPDATE_DEPTH - 1) begin
          waiting_port[i] <= waiting_port[i+1];
        end
      end else if (!update_take && route_new && (UPDATE_CW'(i) == waiting_count)) begin
        waiting_port[i] <= route_port;
      end
    end
  end

  rtr_predictor u_predictor (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_threshold (cfg_threshold),
    .update_valid  (update_valid),
    .update_port   (update_port),
    .pred_ready    (pred_ready),
    .pred_hit      (pred_hit),
    .pred_port     (pred_port)
  );

  // Read the permitted phit
  // The macro registers the address at the end of the permit cycle, and its
  // data is registered at the crossbar edge one cycle later.
  logic           read_valid_q;
  logic [VCW-1:0] read_vc_q;
  logic           read_err_q;
  logic           read_tail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_vc_q <= '0;
      read_err_q <= 1'b0;
      read_tail_q <= 1'b0;
    end else begin
      read_valid_q <= |read;
      read_vc_q <= sa_rd_vc;
      read_err_q <= read_err[sa_rd_vc];
      read_tail_q <= read_tail[sa_rd_vc];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_out_valid <= 1'b0;
      xb_out_tail <= 1'b0;
      xb_out_err <= 1'b0;
    end else begin
      xb_out_valid <= read_valid_q;
      xb_out_tail <= read_valid_q && read_tail_q;
      xb_out_err <= read_valid_q && read_err_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      xb_out_phit <= read_phit[read_vc_q];
    end
  end

  // Return credits and answer resynchronization requests
  rtr_in_credit u_credit (
    .clk          (clk),
    .rst_n        (rst_n),
    .want         (want),
    .answer_start (ph_resync_req),
    .answer_tag   (ph_data[RESYNC_TAG_BIT]),
    .spent        (store | discard),
    .used         (used),
    .credit_inc   (credit_inc),
    .cq_ready     (cq_ready),
    .cq_valid     (cq_valid),
    .cq_kind      (cq_kind),
    .cq_vc        (cq_vc),
    .cq_count     (cq_count)
  );

  // Check the input side invariants
  logic [PTR_W-1:0] spec_free;
  logic [PTR_W-1:0] spec_rd;

  assign spec_free = free_ptr[spec_vc];
  assign spec_rd   = rd_ptr[spec_vc];

  control_phits_only: assert property (@(posedge clk) disable iff (!rst_n)
    (ph_kill || ph_resync_req) |-> (ph_ctrl && !ph_valid));
  spec_onehot_matches: assert property (@(posedge clk) disable iff (!rst_n)
    (spec_state != SPEC_IDLE) |-> (spec_onehot == (NUM_VCS'(1) << spec_vc)));
  one_speculation: assert property (@(posedge clk) disable iff (!rst_n)
    sa_req_spec |-> (spec_state != SPEC_CONN));
  spec_request_matches: assert property (@(posedge clk) disable iff (!rst_n)
    (sa_req_spec && (spec_state == SPEC_REQ)) |-> (sa_req_vc == spec_vc));
  spec_grant_state: assert property (@(posedge clk) disable iff (!rst_n)
    spec_granted |-> ((spec_state == SPEC_REQ) || ((spec_state == SPEC_IDLE) && spec_resolved && spec_match)));
  front_pick_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    (pop & advance) == '0);
  spec_start_order: assert property (@(posedge clk) disable iff (!rst_n)
    (spec_state != SPEC_IDLE) |-> (((spec_start - spec_free) <= (spec_rd - spec_free))
                                    && ((spec_state == SPEC_CONN) || (spec_rd == spec_start))));
  single_kill_per_vc: assert property (@(posedge clk) disable iff (!rst_n)
    (dead_set & (pending_kill | dead_valid)) == '0);
  permit_needs_kill: assert property (@(posedge clk) disable iff (!rst_n)
    (sa_rd && !(|read)) |-> (sa_kill && (sa_kill_vc == sa_rd_vc)));
  no_confirm_and_mispredict: assert property (@(posedge clk) disable iff (!rst_n)
    !(sa_confirm && mispredict_issue));

endmodule
