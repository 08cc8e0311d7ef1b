// Router testbench models and scoreboard

package rtr_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import rtr_pkg::NUM_VCS;
  import rtr_pkg::VCW;
  import rtr_ref_pkg::*;

  localparam int NUM_LINKS = 8;
  localparam int VC_SLOTS = 64;
  localparam int MAX_LENGTH = 16;

  // NIC injection buffer of each class, and the count up to which its ready is set
  localparam int INJECT_SLOTS = 128;
  localparam int INJECT_READY_LIMIT = 123;

  // Clock numbering
  localparam int CORE_CLOCK = 0;
  localparam int RX_CLOCK = 1;
  localparam int TX_CLOCK = 9;
  localparam int SCAN_CLOCK = 17;
  localparam int NUM_CLOCKS = 18;

  // Faults a sender puts on one phit
  localparam int FAULT_NONE = 0;
  localparam int FAULT_FLAG = 1;
  localparam int FAULT_DATA = 2;
  localparam int FAULT_CRC = 3;

  // Packet states
  localparam int PKT_QUEUED = 0;
  localparam int PKT_PENDING = 1;
  localparam int PKT_DELIVERED = 2;
  localparam int PKT_DROPPED = 3;
  localparam int PKT_EXCUSED = 4;
  localparam int PKT_LOST = 5;
  localparam int PKT_FLUSHED = 6;

  // Ways a packet can end at a neighbour without being delivered
  localparam int FRAG_KILL = 0;
  localparam int FRAG_RESYNC = 1;
  localparam int FRAG_RECEIVER = 2;

  // Windows in which a reset or a resynchronization may drop packets
  localparam int WINDOW_GLOBAL = 0;
  localparam int WINDOW_INPUT = 1;
  localparam int WINDOW_OUTPUT = 2;

  // Neighbour transmitter states
  localparam int TX_RESET = 0;
  localparam int TX_RUN = 1;
  localparam int TX_SEND = 2;
  localparam int TX_WAIT = 3;

  // Credit messages of the neighbour
  localparam int MSG_ANSWER = 0;
  localparam int MSG_WANT = 1;
  localparam int MSG_HEADER = 2;

  // Traffic patterns
  localparam int MODE_IDLE = 0;
  localparam int MODE_STRAIGHT = 1;
  localparam int MODE_MIXED = 2;
  localparam int MODE_NIC = 3;

  // Neighbour timing in link cycles
  localparam int NEIGHBOUR_TIMEOUT = 256;
  localparam int WANT_PERIOD = 64;

  // The router repeats WANT every 64 core cycles. Its messages cross the credit FIFO into the
  // transmit clock, which moves each one by a few link cycles.
  localparam int ROUTER_WANT_CYCLES = 64;
  localparam real WANT_TOLERANCE_NS = 4.0;

  // Receive FIFO and synchronizer depth ahead of a link reset
  localparam real INPUT_MARGIN_NS = 60.0;
  // A router may repeat its request this long after one was answered
  localparam real REPEAT_ALLOWANCE_NS = 1200.0;
  localparam real ANSWER_ALLOWANCE_NS = 3000.0;

  // Whole packets an output may lose when its transmitter holds without a reset of its transmit
  // FIFO, and when a reset also clears that 16-entry FIFO and the phits on their way to it
  localparam int HOLD_LOSSES = 0;
  localparam int RESET_LOSSES = 12;

  typedef class rtr_tb_env;
  typedef class rtr_tb_scoreboard;

  // Deterministic generator, the same in every simulator
  class rtr_tb_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      bit [63:0] x;
      x = state;
      x = x ^ (x >> 12);
      x = x ^ (x << 25);
      x = x ^ (x >> 27);
      state = x;
      x = x * 64'h2545_F491_4F6C_DD1D;
      return x[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % unsigned'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class rtr_tb_packet;
    int unsigned id;
    int source;
    int source_vc;
    int length;
    int intended;
    logic [63:0] clean[$];
    logic [63:0] received[$];
    int fault[$];
    int fault_bit[$];
    int gap[$];
    int kill_after;
    bit kill_error;
    bit config_write;
    router_config_t config_after;
    rtr_tb_packet marker;

    // Progress at the source and delivery
    real t_queued;
    int sent;
    real t_first;
    real t_last;
    real t_done;
    bit started;
    bit finished;
    bit cut;
    bit must_drop;
    bit misframed;

    // A credit exchange that the neighbour starts a set number of link cycles after one phit
    bit resync_trigger;
    int resync_phit;
    int resync_delay;
    bit after_answer;

    // Results
    int state;
    int fragments;
    int fragment_port;
    real t_kill;
    bit resync_cut;
    bit receiver_dropped;
    int out_ports[$];
    bit out_sets[$];
    bit drop_possible;

    function bit flagged(int index);
      return fault[index] != FAULT_NONE;
    endfunction

    function bit header_bad();
      return flagged(0) || flagged(1);
    endfunction

    function bit traffic_class();
      return h0_class(clean[0]);
    endfunction

    function string describe();
      string aim;
      aim = intended >= OUT_DROP ? string'("drop") : port_name(intended);
      return $sformatf("packet %0d (%s vc %0d, %0d phits, intended %s)", id, port_name(source),
                       source_vc, length, aim);
    endfunction
  endclass

  // Packets waiting in order. Arrays of queues of class handles are avoided because one
  // simulator loses entries when a method is called on an element chosen by a variable index.
  class rtr_tb_packet_queue;
    rtr_tb_packet items[$];

    function void push_back(rtr_tb_packet p);
      items.push_back(p);
    endfunction

    function void push_front(rtr_tb_packet p);
      items.push_front(p);
    endfunction

    function rtr_tb_packet pop_front();
      return items.pop_front();
    endfunction

    function rtr_tb_packet front();
      return items[0];
    endfunction

    function int size();
      return items.size();
    endfunction

    function int phits();
      int count;
      count = 0;
      foreach (items[i]) count += items[i].length;
      return count;
    endfunction

    function void flush(rtr_tb_scoreboard scoreboard);
      foreach (items[i]) scoreboard.flush(items[i]);
      items.delete();
    endfunction
  endclass

  class rtr_tb_window;
    int kind;
    int port;
    real t_open;
    real t_close;
    real t_release;
    int budget;
    string reason;
  endclass

  class rtr_tb_scoreboard;
    rtr_tb_env env;
    rtr_tb_packet packets[int unsigned];
    rtr_tb_packet_queue stream[9 * 8];
    rtr_tb_window windows[$];
    int created;
    int delivered;
    int dropped;
    int excused;
    int lost;
    int flushed;
    int kill_fragments;
    int speculative_kills;
    int resync_fragments;
    int receiver_drops;
    int fragment_length[MAX_LENGTH + 1];
    int flagged_delivered;
    int delivered_at[9];

    function new(rtr_tb_env owner);
      env = owner;
      foreach (stream[i]) stream[i] = new();
    endfunction

    function void add(rtr_tb_packet p);
      packets[p.id] = p;
      p.state = PKT_QUEUED;
      created++;
    endfunction

    function void started(rtr_tb_packet p);
      p.state = PKT_PENDING;
      stream[p.source * 8 + p.source_vc].push_back(p);
    endfunction

    function void flush(rtr_tb_packet p);
      p.state = PKT_FLUSHED;
      flushed++;
    endfunction

    function rtr_tb_window open_window(int kind, int port, int budget, string reason);
      rtr_tb_window w;
      w = new();
      w.kind = kind;
      w.port = port;
      w.t_open = $realtime;
      w.t_close = -1.0;
      w.t_release = -1.0;
      w.budget = budget;
      w.reason = reason;
      windows.push_back(w);
      return w;
    endfunction

    // Every output and set that the packet may take, and whether it may be dropped. Each
    // configuration in effect between the packet's first phit and now may decide its route,
    // and independently its output VC, which is chosen later.
    function void expect_outcome(rtr_tb_packet p);
      router_config_t candidates[$];
      p.out_ports.delete();
      p.out_sets.delete();
      p.drop_possible = 1'b0;
      if (p.cut || p.must_drop || p.misframed || p.header_bad()) begin
        p.drop_possible = 1'b1;
        return;
      end
      env.configs_since(p.t_first, candidates);
      foreach (candidates[a]) begin
        foreach (candidates[b]) add_outcome(p, candidates[a], candidates[b]);
      end
    endfunction

    function void add_outcome(rtr_tb_packet p, router_config_t route_config, router_config_t vc_config);
      int out_port;
      bit dateline_set;
      out_port = route(p.source, p.received[0], p.received[1], route_config);
      if (out_port == OUT_DROP || out_port == OUT_CONSUMED) begin
        p.drop_possible = 1'b1;
        return;
      end
      dateline_set = out_set(p.source, p.source_vc, out_port, vc_config);
      foreach (p.out_ports[i]) begin
        if (p.out_ports[i] == out_port && p.out_sets[i] == dateline_set) return;
      end
      p.out_ports.push_back(out_port);
      p.out_sets.push_back(dateline_set);
    endfunction

    function bit bound_only_for(rtr_tb_packet p, int port);
      expect_outcome(p);
      if (p.out_ports.size() == 0) return 1'b0;
      foreach (p.out_ports[i]) begin
        if (p.out_ports[i] != port) return 1'b0;
      end
      return 1'b1;
    endfunction

    function string outcome_text(rtr_tb_packet p);
      string text;
      text = "";
      foreach (p.out_ports[i]) begin
        text = {text, $sformatf("%s set %0d ", port_name(p.out_ports[i]), p.out_sets[i])};
      end
      if (p.drop_possible) text = {text, "drop"};
      return text;
    endfunction

    // Windows that explain a missing packet. Only a confirmed loss spends an output budget.
    function bit window_excuses(rtr_tb_packet p, bit spend);
      real now;
      now = $realtime;
      foreach (windows[i]) begin
        rtr_tb_window w;
        w = windows[i];
        if (w.kind == WINDOW_GLOBAL) begin
          if (p.t_first <= (w.t_release < 0 ? now : w.t_release)) return 1'b1;
        end else if (w.kind == WINDOW_INPUT) begin
          if (p.source == w.port && p.t_last >= w.t_open - INPUT_MARGIN_NS && p.t_first <= w.t_open) begin
            return 1'b1;
          end
        end else if (w.budget > 0 && p.t_first <= (w.t_close < 0 ? now : w.t_close)) begin
          foreach (p.out_ports[k]) begin
            if (p.out_ports[k] == w.port) begin
              if (spend) w.budget--;
              return 1'b1;
            end
          end
        end
      end
      return 1'b0;
    endfunction

    function void resolve_missing(rtr_tb_packet p, string reason);
      expect_outcome(p);
      if (p.drop_possible || p.out_ports.size() == 0) begin
        p.state = PKT_DROPPED;
        dropped++;
      end else if (p.resync_cut || p.receiver_dropped || window_excuses(p, 1'b1)) begin
        p.state = PKT_EXCUSED;
        excused++;
      end else begin
        p.state = PKT_LOST;
        lost++;
        env.error($sformatf("%s lost (%s); expected at %s", p.describe(), reason, outcome_text(p)));
      end
    endfunction

    function void deliver(int port, int vc, logic [63:0] phits[$], bit errs[$]);
      rtr_tb_packet p;
      rtr_tb_packet rest[$];
      rtr_tb_packet_queue waiting;
      int unsigned tag;
      bit port_ok;
      bit vc_ok;
      string where;
      where = $sformatf("%s vc %0d", port_name(port), vc);
      tag = phits[0][31:0];
      if (!packets.exists(tag)) begin
        env.error($sformatf("%s: packet with unknown tag %0d arrived (phantom)", where, tag));
        return;
      end
      p = packets[tag];
      if (p.state == PKT_DELIVERED) begin
        env.error($sformatf("%s: %s arrived twice", where, p.describe()));
        return;
      end
      if (p.state == PKT_LOST || p.state == PKT_EXCUSED || p.state == PKT_DROPPED) begin
        env.error($sformatf("%s: %s arrived after a later packet of its VC and output", where,
                            p.describe()));
        return;
      end
      if (!p.finished || p.cut) begin
        env.error($sformatf("%s: %s arrived whole although its source never sent its tail", where,
                            p.describe()));
      end
      expect_outcome(p);
      if (p.out_ports.size() == 0) begin
        string why;
        why = "no route";
        if (p.header_bad()) why = "header error";
        if (p.must_drop) why = "sent while the input awaited resynchronization";
        if (p.misframed) why = "its tail is not where its H0 length puts it";
        if (p.cut) why = "cut by its source";
        env.error($sformatf("%s: %s arrived but must be dropped (%s)", where, p.describe(), why));
      end else begin
        port_ok = 1'b0;
        vc_ok = 1'b0;
        foreach (p.out_ports[i]) begin
          if (p.out_ports[i] == port) begin
            port_ok = 1'b1;
            if (port == PORT_NIC) begin
              if (vc == int'(p.traffic_class())) vc_ok = 1'b1;
            end else if (vc_class(vc) == p.traffic_class() && vc_set(vc) == p.out_sets[i]) begin
              vc_ok = 1'b1;
            end
          end
        end
        if (!port_ok) begin
          env.error($sformatf("%s: %s arrived on the wrong port; expected %s", where, p.describe(),
                              outcome_text(p)));
        end else if (p.fragments > 0 && p.fragment_port == port) begin
          env.error($sformatf("%s: %s was killed here before, although a prediction of its own route is confirmed",
                              where, p.describe()));
        end else if (!vc_ok) begin
          env.error($sformatf("%s: %s arrived on a VC of the wrong class or set; expected %s class %0d (sent from %0.1f ns)",
                              where, p.describe(), outcome_text(p), p.traffic_class(), p.t_first));
        end
      end

      // Compare every phit and its error flag
      if (phits.size() != p.length) begin
        env.error($sformatf("%s: %s arrived with %0d phits", where, p.describe(), phits.size()));
      end
      for (int i = 0; i < phits.size() && i < p.length; i++) begin
        if (phits[i] !== p.received[i]) begin
          env.error($sformatf("%s: %s phit %0d is %h, expected %h", where, p.describe(), i, phits[i],
                              p.received[i]));
          break;
        end
        if (errs[i] != p.flagged(i)) begin
          env.error($sformatf("%s: %s phit %0d error flag is %0d, expected %0d", where, p.describe(),
                              i, errs[i], p.flagged(i)));
          break;
        end
        if (errs[i]) flagged_delivered++;
      end

      // Earlier packets of this VC that were bound only for this port are missing
      waiting = stream[p.source * 8 + p.source_vc];
      foreach (waiting.items[i]) begin
        rtr_tb_packet q;
        q = waiting.items[i];
        if (q == p) begin
          for (int k = i + 1; k < waiting.items.size(); k++) rest.push_back(waiting.items[k]);
          break;
        end
        if (bound_only_for(q, port)) begin
          resolve_missing(q, $sformatf("overtaken by packet %0d", p.id));
        end else begin
          rest.push_back(q);
        end
      end
      waiting.items = rest;
      p.state = PKT_DELIVERED;
      p.t_done = $realtime;
      env.trace($sformatf("%s: %s delivered", where, p.describe()));
      delivered++;
      delivered_at[port]++;
    endfunction

    function void fragment(int port, int vc, logic [63:0] phits[$], bit errs[$], int kind);
      rtr_tb_packet p;
      int unsigned tag;
      string where;
      where = $sformatf("%s vc %0d", port_name(port), vc);
      tag = phits[0][31:0];
      if (!packets.exists(tag)) begin
        env.error($sformatf("%s: fragment with unknown tag %0d", where, tag));
        return;
      end
      p = packets[tag];
      for (int i = 0; i < phits.size() && i < p.length; i++) begin
        if (phits[i] !== p.received[i] || errs[i] != p.flagged(i)) begin
          env.error($sformatf("%s: fragment of %s differs at phit %0d", where, p.describe(), i));
          break;
        end
      end
      if (kind == FRAG_KILL) begin
        kill_fragments++;
        p.fragments++;
        p.fragment_port = port;
        p.t_kill = $realtime;
        if (phits.size() >= p.length) begin
          env.error($sformatf("%s: KILL after the whole %s", where, p.describe()));
        end
        expect_outcome(p);
        if (!p.cut && !p.must_drop && !window_excuses(p, 1'b0)) begin
          speculative_kills++;
          if (phits.size() < p.length) fragment_length[phits.size()]++;
          if (!env.predictive(p)) begin
            env.error($sformatf("%s: %s was forwarded and killed although its input does not predict",
                                where, p.describe()));
          end else if (!veto_allows(p.source, port, h0_directions(p.received[0]))) begin
            env.error($sformatf("%s: %s was forwarded on a prediction that its direction bits veto",
                                where, p.describe()));
          end
        end
      end else if (kind == FRAG_RESYNC) begin
        resync_fragments++;
        p.resync_cut = 1'b1;
      end else begin
        receiver_drops++;
        p.receiver_dropped = 1'b1;
      end
    endfunction

    // A neighbour received RESYNC_REQ from the router
    function void resync_request(int port);
      bit allowed;
      real now;
      now = $realtime;
      allowed = 1'b0;
      foreach (windows[i]) begin
        if (windows[i].kind == WINDOW_OUTPUT && windows[i].port == port) begin
          if (windows[i].t_close < 0) begin
            windows[i].t_close = now;
            allowed = 1'b1;
          end else if (now - windows[i].t_close < REPEAT_ALLOWANCE_NS) begin
            allowed = 1'b1;
          end
        end
      end
      if (!allowed) begin
        env.error($sformatf("%s: RESYNC_REQ from the router without a reason", port_name(port)));
      end
    endfunction

    function int pending();
      int count;
      count = 0;
      foreach (packets[tag]) begin
        if (packets[tag].state == PKT_PENDING) count++;
      end
      return count;
    endfunction

    function void finish();
      foreach (packets[tag]) begin
        if (packets[tag].state == PKT_PENDING) resolve_missing(packets[tag], "never arrived");
      end
    endfunction
  endclass

  // Neighbour router on one link
  class rtr_tb_neighbour;
    rtr_tb_env env;
    int port;
    rtr_tb_random rng;

    // Transmitter toward the router, on the router's receive clock
    int tx_state;
    int credits[NUM_VCS];
    rtr_tb_packet_queue send_queue[NUM_VCS];
    rtr_tb_packet current[NUM_VCS];
    longint next_slot[NUM_VCS];
    longint tx_cycle;
    int last_vc;
    bit interleave;
    int wait_cycles;
    bit tag;
    int collected;
    int stale_headers;
    int outstanding;
    int answer_count[NUM_VCS];
    int message_kind[$];
    int message_vc[$];
    int message_count[$];
    int want_timer;
    int return_vc;
    real last_request_time;
    bit corrupt_next_answer_out;
    bit drop_next_answer_out;
    bit router_reset_open;
    bit want_after_reset;
    bit request_after_want;
    bit watch_first_cycle;
    bit hold_returns;
    int delay_messages;
    bit router_input_held;
    bit request_while_held;
    bit cycle_flagged;
    bit cycle_bit_error;
    logic [63:0] cycle_data_flip;
    logic [7:0] cycle_crc_flip;
    logic [6:0] cycle_count_flip;

    // Packets that the output may lose to an exchange that a WANT or a bit error of this
    // neighbour starts, and the bit of credit_count to flip on the next RETURN (-1 for none)
    int hold_budget;
    int return_flip_bit;

    // Receiver from the router, on the router's transmit clock
    bit receiver_held;
    bit want_state;
    int occupancy[NUM_VCS];
    int whole_phits[NUM_VCS];
    int pending_return[NUM_VCS];
    logic [63:0] open_phits[NUM_VCS][$];
    bit open_errs[NUM_VCS][$];
    int open_length[NUM_VCS];
    int open_counted[NUM_VCS];
    bit open_dropped[NUM_VCS];
    int consume_vc;
    bit stall;
    int consume_percent;
    bit lose_next_request;
    bit corrupt_next_request;
    bit corrupt_next_answer_in;
    bit drop_next_answer_in;
    bit request_due;
    int quiet_edges;
    int peak[NUM_VCS];

    // Backlog of each class ahead of the latest transmit edge
    real edge_time;
    int edge_backlog[2];

    // Counters
    longint data_phits;
    longint tx_edges;
    longint rx_edges;
    int requests_seen;
    int requests_sent;
    int resyncs_done;
    int wants_seen;
    int kills_seen;
    longint vc_phits_in[NUM_VCS];
    longint vc_phits_out[NUM_VCS];

    // WANTs left unanswered on purpose, and when each arrived
    int withhold_wants;
    real want_times[$];
    int timeouts;

    // Exchange timed by a test step, and the packets held back until its answer
    longint resync_cycle;
    bit timed_request;
    int request_credits[NUM_VCS];
    rtr_tb_packet_queue after_answer;
    bit watch_answer_start;
    bit cycle_started_after;
    real answer_time;

    function new(rtr_tb_env owner, int index);
      env = owner;
      port = index;
      rng = new(2 + index);
      edge_time = -1.0;
      tx_state = TX_RESET;
      receiver_held = 1'b1;
      consume_percent = 100;
      hold_budget = HOLD_LOSSES;
      return_flip_bit = -1;
      last_request_time = -1.0e9;
      foreach (current[v]) current[v] = null;
      foreach (send_queue[v]) send_queue[v] = new();
      after_answer = new();
    endfunction

    function string name();
      return port_name(port);
    endfunction

    function int backlog();
      int phits;
      phits = 0;
      foreach (send_queue[v]) begin
        phits += send_queue[v].phits();
        if (current[v] != null) phits += current[v].length - current[v].sent;
      end
      return phits;
    endfunction

    function bit idle();
      return backlog() == 0;
    endfunction

    function int class_phits(bit traffic_class);
      int phits;
      phits = 0;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (vc_class(v) == traffic_class) begin
          phits += send_queue[v].phits();
          if (current[v] != null) phits += current[v].length - current[v].sent;
        end
      end
      return phits;
    endfunction

    // A generator that runs in the time step of a transmit edge sees the backlog from before
    // that edge, whichever of the two ran first
    function int class_backlog(bit traffic_class);
      if (edge_time == $realtime) return edge_backlog[traffic_class];
      return class_phits(traffic_class);
    endfunction

    function void open_router_reset();
      router_reset_open = 1'b1;
      want_after_reset = 1'b0;
      request_after_want = 1'b0;
    endfunction

    // Abandon the packets in progress and requeue those not yet begun
    function void cut_current(string reason);
      foreach (current[v]) begin
        if (current[v] != null) begin
          if (current[v].sent > 0) begin
            current[v].cut = 1'b1;
            current[v].finished = 1'b1;
            env.trace($sformatf("%s: %s cut after %0d phits (%s)", name(), current[v].describe(),
                                current[v].sent, reason));
          end else begin
            send_queue[v].push_front(current[v]);
          end
          current[v] = null;
        end
      end
    endfunction

    function void flush_pending();
      foreach (send_queue[v]) send_queue[v].flush(env.scoreboard);
    endfunction

    // WANT without clearing the buffers: the router must resynchronize to the real free space
    function void send_want();
      message_kind.push_back(MSG_WANT);
      message_vc.push_back(0);
      message_count.push_back(0);
      void'(env.scoreboard.open_window(WINDOW_OUTPUT, port, hold_budget, "WANT from the neighbour"));
    endfunction

    // A trigger in RUN opens an exchange under the other tag. During an exchange it repeats the
    // request with the same tag.
    function void start_exchange(string reason);
      if (tx_state == TX_RESET) return;
      if (tx_state == TX_RUN) begin
        env.note($sformatf("%s: neighbour holds its link for a credit exchange (%s)", name(), reason));
        cut_current(reason);
        tag = ~tag;
      end
      tx_state = TX_SEND;
      collected = 0;
    endfunction

    // Headers may still come for requests sent before the reset, so that many are ignored
    function void reset_transmitter();
      cut_current("neighbour reset");
      foreach (credits[v]) credits[v] = 0;
      tx_state = TX_RESET;
      tag = 1'b0;
      collected = 0;
      stale_headers = outstanding;
    endfunction

    function void release_transmitter();
      if (tx_state == TX_RESET) tx_state = TX_SEND;
    endfunction

    function void reset_receiver();
      foreach (occupancy[v]) begin
        occupancy[v] = 0;
        whole_phits[v] = 0;
        pending_return[v] = 0;
        open_counted[v] = 0;
        if (open_phits[v].size() > 0) open_dropped[v] = 1'b1;
      end
      message_kind.delete();
      message_vc.delete();
      message_count.delete();
      want_state = 1'b1;
      want_timer = 0;
      receiver_held = 1'b0;
      void'(env.scoreboard.open_window(WINDOW_OUTPUT, port, HOLD_LOSSES, "neighbour receiver reset"));
    endfunction

    // One cycle toward the router
    function link_cycle_t transmit_cycle();
      link_cycle_t c;
      int v;
      c = '0;
      cycle_flagged = 1'b0;
      cycle_bit_error = 1'b0;
      cycle_data_flip = '0;
      cycle_crc_flip = '0;
      cycle_count_flip = '0;
      cycle_started_after = 1'b0;
      tx_cycle++;
      rx_edges++;
      edge_time = $realtime;
      edge_backlog[0] = class_phits(1'b0);
      edge_backlog[1] = class_phits(1'b1);
      if (tx_state == TX_RESET) begin
        c.crc = link_crc(c);
        return c;
      end

      // A request sent while the router's receive side was held in reset was lost, so repeat it
      // in the first cycle after the reset, which then carries a transfer
      if (watch_first_cycle && tx_state == TX_WAIT && request_while_held) tx_state = TX_SEND;

      // Start the exchange that a test step timed, with the request in this cycle
      if (resync_cycle > 0 && tx_cycle >= resync_cycle) begin
        resync_cycle = 0;
        if (tx_state == TX_RUN) begin
          foreach (credits[v]) request_credits[v] = credits[v];
          timed_request = 1'b1;
          start_exchange("timed by the test step");
        end else begin
          env.error($sformatf("%s: neighbour is not running when its timed request is due", name()));
        end
      end

      // Request, time-out or data
      if (tx_state == TX_SEND) begin
        c.valid = 1'b1;
        c.ctrl = 1'b1;
        c.phit = {CODE_RESYNC_REQ, 60'h0};
        c.phit[REQUEST_TAG_BIT] = tag;
        tx_state = TX_WAIT;
        wait_cycles = 0;
        collected = 0;
        outstanding++;
        requests_sent++;
        request_while_held = router_input_held;
        last_request_time = $realtime;
        if (want_after_reset) request_after_want = 1'b1;
      end else if (tx_state == TX_WAIT) begin
        wait_cycles++;
        if (wait_cycles >= NEIGHBOUR_TIMEOUT) begin
          env.note($sformatf("%s: no complete ANSWER, neighbour repeats its request", name()));
          timeouts++;
          tx_state = TX_SEND;
        end
      end else begin
        v = pick_vc();
        if (v >= 0) send_phit(v, c);
      end

      // A packet held for a timed answer must start in the first link cycle after the answer
      if (watch_answer_start && $realtime > answer_time) begin
        watch_answer_start = 1'b0;
        if (!cycle_started_after) begin
          env.error($sformatf("%s: no packet starts in the first link cycle after the answer (credits %0d %0d %0d %0d)",
                              name(), credits[0], credits[1], credits[2], credits[3]));
        end
      end

      // Credit message, never beside a flagged phit. Returns held back during a router reset
      // go out in its first cycle, so that cycle carries a transfer even while the link waits.
      if (watch_first_cycle) hold_returns = 1'b0;
      if (!cycle_flagged) add_credit_message(c);

      // Report the transfer that meets the router in the first cycle after its reset
      if (watch_first_cycle) begin
        string what;
        watch_first_cycle = 1'b0;
        what = "nothing";
        if (c.credit_valid || c.credit_init) what = "a credit message";
        if (c.valid) what = c.ctrl ? "a control phit" : "a data phit";
        env.note($sformatf("%s: first receive cycle after the reset carries %s", name(), what));
        if (!(c.valid || c.credit_valid || c.credit_init)) begin
          env.error($sformatf("%s: bench made no transfer attempt in the first cycle after the reset", name()));
        end
      end
      c.crc = link_crc(c);
      if (cycle_flagged) c.crc = ~c.crc;
      c.crc = c.crc ^ cycle_crc_flip;
      c.phit = c.phit ^ cycle_data_flip;
      c.credit_count = c.credit_count ^ cycle_count_flip;
      if (cycle_bit_error) begin
        void'(env.scoreboard.open_window(WINDOW_OUTPUT, port, hold_budget, "bit error toward the router"));
      end
      return c;
    endfunction

    function int pick_vc();
      bit busy;
      int v;
      rtr_tb_packet p;
      busy = 1'b0;
      foreach (current[k]) begin
        if (current[k] != null) busy = 1'b1;
      end
      for (int k = 1; k <= NUM_VCS; k++) begin
        v = (last_vc + k) % NUM_VCS;
        if (current[v] != null) begin
          p = current[v];
          if (next_slot[v] <= tx_cycle && (credits[v] > 0 || (p.kill_after > 0 && p.sent == p.kill_after))) begin
            return v;
          end
        end else if ((interleave || !busy) && send_queue[v].size() > 0) begin
          p = send_queue[v].front();
          if (credits[v] >= p.length && p.t_queued < $realtime) begin
            current[v] = send_queue[v].pop_front();
            next_slot[v] = tx_cycle + p.gap[0];
            busy = 1'b1;
            if (next_slot[v] <= tx_cycle) return v;
          end
        end
      end
      return -1;
    endfunction

    function void send_phit(int v, inout link_cycle_t c);
      rtr_tb_packet p;
      int i;
      p = current[v];
      i = p.sent;
      last_vc = v;

      // Arm a timed exchange on this phit or KILL
      if (p.resync_trigger && i == p.resync_phit) resync_cycle = tx_cycle + p.resync_delay;

      // Upstream KILL ends the packet here. With a bit error it must still count as a KILL.
      if (p.kill_after > 0 && i == p.kill_after) begin
        c.valid = 1'b1;
        c.ctrl = 1'b1;
        c.tail = 1'b1;
        c.vc = 3'(v);
        c.phit = {CODE_KILL, 60'h0};
        if (p.kill_error) begin
          cycle_crc_flip = 8'h04;
          cycle_bit_error = 1'b1;
        end
        p.cut = 1'b1;
        p.finished = 1'b1;
        current[v] = null;
        return;
      end

      c.valid = 1'b1;
      c.vc = 3'(v);
      c.tail = i == p.length - 1;
      c.phit = p.clean[i];
      if (p.fault[i] == FAULT_FLAG) begin
        cycle_flagged = 1'b1;
      end else if (p.fault[i] == FAULT_DATA) begin
        cycle_data_flip = 64'h1 << p.fault_bit[i];
        cycle_bit_error = 1'b1;
      end else if (p.fault[i] == FAULT_CRC) begin
        cycle_crc_flip = 8'h1 << p.fault_bit[i];
        cycle_bit_error = 1'b1;
      end
      credits[v]--;
      vc_phits_in[v]++;
      if (i == 0) begin
        p.t_first = $realtime;
        p.started = 1'b1;
        env.scoreboard.started(p);
        env.trace($sformatf("%s: neighbour starts %s on VC %0d", name(), p.describe(), v));
        if (p.after_answer) cycle_started_after = 1'b1;
      end
      p.t_last = $realtime;
      if (router_reset_open) p.must_drop = 1'b1;
      p.sent++;
      if (p.sent == p.length) begin
        p.finished = 1'b1;
        current[v] = null;
        env.packet_finished(p);
      end else begin
        next_slot[v] = tx_cycle + 1 + p.gap[p.sent];
      end
    endfunction

    function void add_credit_message(inout link_cycle_t c);
      int kind;
      int v;
      int count;
      if (want_state) begin
        if (want_timer > 0) want_timer--;
      end

      // A slow neighbour holds all of its credit messages, which keeps answers behind earlier
      // returns and ahead of later ones
      if (delay_messages > 0) begin
        delay_messages--;
        return;
      end

      // Answers first, then WANT, then returned credits
      if (message_kind.size() > 0) begin
        kind = message_kind.pop_front();
        v = message_vc.pop_front();
        count = message_count.pop_front();
        if (kind == MSG_ANSWER && drop_next_answer_out && v == NUM_VCS - 1) begin
          drop_next_answer_out = 1'b0;
          env.note($sformatf("%s: neighbour leaves out its ANSWER for VC %0d", name(), v));
          void'(env.scoreboard.open_window(WINDOW_OUTPUT, port, HOLD_LOSSES, "ANSWER left out"));
          return;
        end
        c.credit_valid = kind != MSG_WANT;
        c.credit_init = 1'b1;
        c.credit_vc = 3'(v);
        c.credit_count = 7'(count);
        if (kind == MSG_ANSWER && corrupt_next_answer_out && !c.valid) begin
          corrupt_next_answer_out = 1'b0;
          cycle_crc_flip = 8'h10;
          cycle_bit_error = 1'b1;
          env.note($sformatf("%s: neighbour sends its ANSWER for VC %0d with a bit error", name(), v));
        end
        return;
      end
      if (want_state && want_timer == 0) begin
        c.credit_init = 1'b1;
        want_timer = WANT_PERIOD;
        return;
      end
      if (hold_returns) return;
      for (int k = 1; k <= NUM_VCS; k++) begin
        v = (return_vc + k) % NUM_VCS;
        if (pending_return[v] > 0) begin
          count = pending_return[v] > VC_SLOTS ? VC_SLOTS : pending_return[v];
          pending_return[v] -= count;
          c.credit_valid = 1'b1;
          c.credit_vc = 3'(v);
          c.credit_count = 7'(count);
          return_vc = v;

          // Flip one bit of the count after the CRC, in a cycle without a phit
          if (return_flip_bit >= 0 && !c.valid) begin
            cycle_count_flip = 7'h1 << return_flip_bit;
            cycle_bit_error = 1'b1;
            env.note($sformatf("%s: neighbour sends a RETURN of %0d credits for VC %0d with bit %0d of its count flipped",
                               name(), count, v, return_flip_bit));
            return_flip_bit = -1;
          end
          return;
        end
      end
    endfunction

    // One cycle from the router
    function void receive_cycle(link_cycle_t c, bit router_in_reset, bit unknown);
      logic [7:0] expected;
      bit flagged;
      bit injected;
      tx_edges++;
      if (receiver_held) return;
      if (router_in_reset) begin
        quiet_edges++;
        if (quiet_edges >= 2 && (c.valid || c.credit_valid || c.credit_init)) begin
          env.error($sformatf("%s: router transmits while its transmit side is in reset", name()));
        end
      end else begin
        quiet_edges = 0;
        if (unknown) env.error($sformatf("%s: unknown value on tx_valid or the credit sideband", name()));
      end
      consume();
      if (!(c.valid || c.credit_valid || c.credit_init)) return;

      // Bit errors that the bench puts on the router's cycles
      injected = 1'b0;
      if (c.valid && c.ctrl && c.phit[63:60] == CODE_RESYNC_REQ && corrupt_next_request) begin
        corrupt_next_request = 1'b0;
        injected = 1'b1;
      end
      if (!c.valid && c.credit_valid && c.credit_init && corrupt_next_answer_in) begin
        corrupt_next_answer_in = 1'b0;
        injected = 1'b1;
      end
      if (injected) begin
        env.note($sformatf("%s: bit error on a router cycle, which the neighbour ignores", name()));
        start_exchange("bit error from the router");
        return;
      end

      expected = link_crc(c);
      if (c.crc == expected) begin
        flagged = 1'b0;
      end else if (c.crc == ~expected) begin
        flagged = 1'b1;
      end else begin
        env.error($sformatf("%s: CRC error on a router cycle (crc %h, expected %h)", name(), c.crc,
                            expected));
        return;
      end
      if (flagged && (c.credit_valid || c.credit_init)) begin
        env.error($sformatf("%s: credit message beside a flagged phit", name()));
      end
      if (c.credit_valid || c.credit_init) take_credit(c);
      if (c.valid) begin
        if (c.ctrl) begin
          take_control(c, flagged);
        end else begin
          take_data(c, flagged);
        end
      end
    endfunction

    function void take_credit(link_cycle_t c);
      int v;
      int count;
      bit header_tag;
      v = int'(c.credit_vc);
      count = int'(c.credit_count);
      if (v >= NUM_VCS) begin
        env.error($sformatf("%s: credit message for VC %0d", name(), v));
        return;
      end

      // RETURN: counted only while running, and it breaks an answer batch otherwise
      if (c.credit_valid && !c.credit_init) begin
        if (count < 1 || count > VC_SLOTS) begin
          env.error($sformatf("%s: RETURN of %0d credits", name(), count));
        end
        if (tx_state != TX_RUN) begin
          collected = 0;
          return;
        end
        credits[v] += count;
        if (credits[v] > VC_SLOTS) begin
          env.error($sformatf("%s: router returned more credits than were used on VC %0d (%0d)",
                              name(), v, credits[v]));
          credits[v] = VC_SLOTS;
        end
        return;
      end

      // WANT: a new exchange, or a repeat of the request during one
      if (!c.credit_valid) begin
        wants_seen++;
        if (!router_reset_open) begin
          env.error($sformatf("%s: WANT from a router whose receive side was not reset", name()));
        end
        want_after_reset = 1'b1;

        // Hold back the request for a few WANTs, then check how often they came
        if (withhold_wants > 0) begin
          want_times.push_back($realtime);
          withhold_wants--;
          if (withhold_wants > 0) return;
          check_want_interval();
        end
        start_exchange("WANT from the router");
        return;
      end

      // Answer header: 96 + tag
      if (count >= HEADER_COUNT) begin
        if (count > HEADER_COUNT + 1) env.error($sformatf("%s: credit count %0d", name(), count));
        header_tag = count[0];
        if (outstanding == 0) begin
          env.error($sformatf("%s: answer header without a request", name()));
        end else begin
          outstanding--;
        end
        if (stale_headers > 0) begin
          stale_headers--;
          collected = 0;
        end else if (tx_state == TX_RUN) begin
          start_exchange("answer header while running");
        end else if (tx_state == TX_WAIT && header_tag == tag) begin
          collected = 1;
        end else begin
          collected = 0;
        end
        return;
      end

      // ANSWER: used only in an unbroken batch behind a header with the current tag
      if (count > VC_SLOTS) begin
        env.error($sformatf("%s: ANSWER of %0d free entries", name(), count));
        collected = 0;
        return;
      end
      if (drop_next_answer_in) begin
        drop_next_answer_in = 1'b0;
        env.note($sformatf("%s: neighbour loses the router's ANSWER for VC %0d", name(), v));
        collected = 0;
        return;
      end
      if (tx_state == TX_WAIT && collected == v + 1) begin
        answer_count[v] = count;
        collected = v + 2;
        if (v == NUM_VCS - 1) finish_resync();
      end else begin
        collected = 0;
      end
    endfunction

    function void check_want_interval();
      real expected;
      real interval;
      string line;
      expected = real'(ROUTER_WANT_CYCLES) * env.clock_period[CORE_CLOCK];
      line = $sformatf("%s: WANT intervals (expected %0.1f ns):", name(), expected);
      for (int i = 1; i < want_times.size(); i++) begin
        interval = want_times[i] - want_times[i - 1];
        line = {line, $sformatf(" %0.1f", interval)};
        if (interval < expected - WANT_TOLERANCE_NS || interval > expected + WANT_TOLERANCE_NS) begin
          env.error($sformatf("%s: WANT repeated after %0.1f ns, expected every %0d core cycles (%0.1f ns)",
                              name(), interval, ROUTER_WANT_CYCLES, expected));
        end
      end
      env.note(line);
      want_times.delete();
    endfunction

    function void finish_resync();
      foreach (credits[v]) credits[v] = answer_count[v];
      tx_state = TX_RUN;
      collected = 0;
      resyncs_done++;

      // The router frees entries and never takes them back, and nothing was sent while the
      // exchange ran, so no ANSWER may report fewer entries than the credits held at the request
      if (timed_request) begin
        timed_request = 1'b0;
        foreach (credits[v]) begin
          if (answer_count[v] < request_credits[v]) begin
            env.error($sformatf("%s: ANSWER of %0d free entries for VC %0d, fewer than the %0d credits held at the request",
                                name(), answer_count[v], v, request_credits[v]));
          end
        end

        // Queue the held packets ahead of all others, to go from the next link cycle on
        for (int k = after_answer.items.size() - 1; k >= 0; k--) begin
          after_answer.items[k].t_queued = $realtime;
          send_queue[after_answer.items[k].source_vc].push_front(after_answer.items[k]);
        end
        watch_answer_start = after_answer.size() > 0;
        after_answer.items.delete();
        answer_time = $realtime;
      end
      if (router_reset_open && request_after_want) begin
        router_reset_open = 1'b0;
        want_after_reset = 1'b0;
        request_after_want = 1'b0;
        env.note($sformatf("%s: link resynchronized after the router's reset", name()));
      end
    endfunction

    function void end_open(int v, int kind, bit return_credits);
      env.scoreboard.fragment(port, v, open_phits[v], open_errs[v], kind);
      occupancy[v] -= open_counted[v];
      if (return_credits) pending_return[v] += open_counted[v];
      open_phits[v].delete();
      open_errs[v].delete();
      open_counted[v] = 0;
      open_dropped[v] = 1'b0;
    endfunction

    function void take_control(link_cycle_t c, bit flagged);
      logic [3:0] code;
      int v;
      code = c.phit[63:60];
      v = int'(c.vc);
      if (flagged) begin
        env.error($sformatf("%s: flagged control phit", name()));
        return;
      end
      if (code == CODE_KILL) begin
        kills_seen++;
        if (request_due) env.error($sformatf("%s: KILL before the RESYNC_REQ that must follow a reset", name()));
        if (!c.tail) env.error($sformatf("%s: KILL without the tail flag", name()));
        if (v >= NUM_VCS || open_phits[v].size() == 0) begin
          if (!want_state) env.error($sformatf("%s: KILL on VC %0d, which has no open packet", name(), v));
          return;
        end
        end_open(v, open_dropped[v] ? FRAG_RECEIVER : FRAG_KILL, 1'b1);
      end else if (code == CODE_RESYNC_REQ) begin
        if (c.tail || c.vc != 0) env.error($sformatf("%s: RESYNC_REQ with tail or VC set", name()));
        if (lose_next_request) begin
          lose_next_request = 1'b0;
          env.note($sformatf("%s: neighbour loses the router's RESYNC_REQ", name()));
          return;
        end
        requests_seen++;
        request_due = 1'b0;
        env.scoreboard.resync_request(port);
        foreach (open_phits[k]) begin
          if (open_phits[k].size() > 0) end_open(k, open_dropped[k] ? FRAG_RECEIVER : FRAG_RESYNC, 1'b0);
        end
        want_state = 1'b0;

        // Header with the request's tag, then each VC's free entries less the credits still owed,
        // which follow as RETURNs
        message_kind.push_back(MSG_HEADER);
        message_vc.push_back(0);
        message_count.push_back(HEADER_COUNT + int'(c.phit[REQUEST_TAG_BIT]));
        for (int k = 0; k < NUM_VCS; k++) begin
          message_kind.push_back(MSG_ANSWER);
          message_vc.push_back(k);
          message_count.push_back(VC_SLOTS - occupancy[k] - pending_return[k]);
        end
      end else begin
        env.error($sformatf("%s: control phit with code %0d", name(), code));
      end
    endfunction

    function void take_data(link_cycle_t c, bit flagged);
      int v;
      int count;
      v = int'(c.vc);
      if (v >= NUM_VCS) begin
        env.error($sformatf("%s: data phit on VC %0d", name(), v));
        return;
      end
      data_phits++;
      vc_phits_out[v]++;
      if (request_due) begin
        env.error($sformatf("%s: data phit before the RESYNC_REQ that must follow a reset", name()));
        request_due = 1'b0;
      end
      if (open_phits[v].size() == 0) begin
        open_length[v] = h0_length(c.phit);
        open_dropped[v] = want_state;
        if (flagged) env.error($sformatf("%s: H0 with an error flag was forwarded", name()));
      end
      if (!want_state) begin
        if (occupancy[v] >= VC_SLOTS) begin
          env.error($sformatf("%s: VC %0d overflows, the router sent more phits than credits", name(), v));
        end else begin
          occupancy[v]++;
          open_counted[v]++;
          if (occupancy[v] > peak[v]) peak[v] = occupancy[v];
        end
      end
      open_phits[v].push_back(c.phit);
      open_errs[v].push_back(flagged);
      count = open_phits[v].size();
      if (c.tail || count >= open_length[v]) begin
        if (!c.tail || count != open_length[v]) begin
          env.error($sformatf("%s: framing error on VC %0d, tail %0d after %0d phits of %0d", name(), v,
                              c.tail, count, open_length[v]));
        end
        if (open_dropped[v]) begin
          env.scoreboard.fragment(port, v, open_phits[v], open_errs[v], FRAG_RECEIVER);
        end else begin
          env.scoreboard.deliver(port, v, open_phits[v], open_errs[v]);
          whole_phits[v] += open_counted[v];
        end
        open_phits[v].delete();
        open_errs[v].delete();
        open_counted[v] = 0;
        open_dropped[v] = 1'b0;
      end
    endfunction

    // Draw on every edge, so that a change of pace never shifts the neighbour's stream
    function void consume();
      int v;
      int roll;
      roll = rng.range(0, 99);
      if (stall || roll >= consume_percent) return;
      for (int k = 0; k < NUM_VCS; k++) begin
        v = (consume_vc + k) % NUM_VCS;
        if (whole_phits[v] > 0) begin
          whole_phits[v]--;
          occupancy[v]--;
          pending_return[v]++;
          consume_vc = (v + 1) % NUM_VCS;
          return;
        end
      end
    endfunction
  endclass

  // Network interface on the NIC port
  class rtr_tb_nic_model;
    rtr_tb_env env;
    rtr_tb_random rng;
    event cycle_done;
    rtr_tb_packet_queue queue[2];
    rtr_tb_packet current[2];
    int last_class;
    bit in_reset;
    int reset_edges;
    int released_edges;
    bit stall[2];
    int ready_percent[2];
    bit ready_now[2];
    bit ready_before[2];
    logic [63:0] open_phits[2][$];
    bit open_errs[2][$];
    longint eject_phits[2];
    longint inject_phits[2];
    longint core_edges;
    logic [1:0] inj_ready_seen;
    logic [1:0] inj_ready_earlier;
    int offer_lag;
    int error_phits;
    bit watch_first_transfer;

    // Outputs for the coming cycle
    bit inj_valid;
    bit inj_class;
    logic [63:0] inj_data;
    bit inj_tail;

    function new(rtr_tb_env owner);
      env = owner;
      rng = new(10);
      ready_percent[0] = 100;
      ready_percent[1] = 100;
      offer_lag = 2;
      current[0] = null;
      current[1] = null;
      queue[0] = new();
      queue[1] = new();
    endfunction

    function int backlog(int traffic_class);
      return queue[traffic_class].size() + (current[traffic_class] != null ? 1 : 0);
    endfunction

    function bit idle();
      return backlog(0) == 0 && backlog(1) == 0;
    endfunction

    function void reset();
      in_reset = 1'b1;
      for (int c = 0; c < 2; c++) begin
        if (current[c] != null) begin
          if (current[c].sent > 0) begin
            current[c].cut = 1'b1;
            current[c].finished = 1'b1;
          end else begin
            queue[c].push_front(current[c]);
          end
          current[c] = null;
        end
        queue[c].flush(env.scoreboard);
        open_phits[c].delete();
        open_errs[c].delete();
      end
    endfunction

    function void release_reset();
      in_reset = 1'b0;
      watch_first_transfer = 1'b1;
    endfunction

    // Take the router's outputs of the cycle that just ended and drive the next one
    function void cycle(logic [1:0] inj_ready, bit ej_valid, bit ej_class, logic [63:0] ej_data,
                        bit ej_tail, bit ej_error, bit core_reset, bit unknown);
      rtr_tb_packet p;
      int c;
      int roll;
      logic [1:0] offer_ready;
      core_edges++;
      inj_ready_seen = inj_ready;

      // Offer on the ready of the last cycle (lag 1) or of the one before it (lag 2)
      offer_ready = offer_lag == 2 ? inj_ready_earlier : inj_ready;
      inj_ready_earlier = inj_ready;

      // Quiet from the cycle after the reset is asserted to the first cycle after it ends
      if (core_reset) begin
        reset_edges++;
        released_edges = 0;
        if (reset_edges >= 2 && (inj_ready != 2'b00 || ej_valid)) begin
          env.error($sformatf("nic: the router offers a transfer %0d cycles into its core reset (nic_inj_ready %b, nic_ej_valid %b)",
                              reset_edges - 1, inj_ready, ej_valid));
        end
      end else begin
        if (reset_edges > 0 && released_edges < 2) begin
          released_edges++;
          if (inj_ready != 2'b00 || ej_valid) begin
            env.error($sformatf("nic: the router offers a transfer in the first cycle after its core reset (nic_inj_ready %b, nic_ej_valid %b)",
                                inj_ready, ej_valid));
          end
        end
        if (released_edges >= 2) reset_edges = 0;
        if (unknown && !in_reset) env.error("nic: unknown value on nic_inj_ready or nic_ej_valid");
      end

      // Ejection: a class is offered only after its ready was high
      if (ej_valid && !core_reset) begin
        if (!ready_before[ej_class]) begin
          env.error($sformatf("nic: class %0d offered although its ready was low the cycle before",
                              ej_class));
        end
        open_phits[ej_class].push_back(ej_data);
        open_errs[ej_class].push_back(ej_error);
        eject_phits[ej_class]++;
        if (ej_error) error_phits++;
        if (ej_tail) begin
          env.scoreboard.deliver(PORT_NIC, int'(ej_class), open_phits[ej_class], open_errs[ej_class]);
          open_phits[ej_class].delete();
          open_errs[ej_class].delete();
        end else if (open_phits[ej_class].size() >= MAX_LENGTH) begin
          env.error($sformatf("nic: class %0d packet runs past %0d phits", ej_class, MAX_LENGTH));
          open_phits[ej_class].delete();
          open_errs[ej_class].delete();
        end
      end
      // Draw for both classes in every cycle, so the stream does not depend on the pattern
      ready_before = ready_now;
      for (int k = 0; k < 2; k++) begin
        roll = rng.range(0, 99);
        ready_now[k] = !stall[k] && roll < ready_percent[k];
      end

      // Injection: offer a class that the offer rule allows, alternating phit by phit
      inj_valid = 1'b0;
      inj_class = 1'b0;
      inj_data = '0;
      inj_tail = 1'b0;
      if (in_reset || core_reset) return;
      for (int k = 1; k <= 2; k++) begin
        c = (last_class + k) % 2;
        if (offer_ready[c]) begin
          if (current[c] == null && queue[c].size() > 0 && queue[c].front().t_queued < $realtime) begin
            current[c] = queue[c].pop_front();
          end
          if (current[c] != null) begin
            p = current[c];
            inj_valid = 1'b1;
            inj_class = c[0];
            inj_data = p.clean[p.sent];
            inj_tail = p.sent == p.length - 1;
            if (p.sent == 0) begin
              p.t_first = $realtime;
              p.started = 1'b1;
              env.scoreboard.started(p);
            end
            if (watch_first_transfer) begin
              watch_first_transfer = 1'b0;
              env.note($sformatf("nic: first injection after the reset, class %0d", c));
            end
            p.t_last = $realtime;
            p.sent++;
            if (p.sent == p.length) begin
              p.finished = 1'b1;
              current[c] = null;
              env.packet_finished(p);
            end
            last_class = c;
            inject_phits[c]++;
            return;
          end
        end
      end
    endfunction
  endclass

  class rtr_tb_env;
    string test;
    int unsigned seed;
    rtr_tb_random rng;
    rtr_tb_scoreboard scoreboard;
    rtr_tb_neighbour link[NUM_LINKS];
    rtr_tb_nic_model nic;
    real clock_period[NUM_CLOCKS];
    real clock_start[NUM_CLOCKS];
    bit clock_running[NUM_CLOCKS];
    router_config_t target;
    real config_time[$];
    router_config_t config_value[$];
    rtr_tb_packet config_marker[$];
    real config_overridden[$];
    int errors;
    int error_limit;
    bit stopped;
    bit verbose;
    longint core_cycles;
    int unsigned next_tag;

    // Traffic generation
    int mode;
    bit source_on[9];
    int length_min;
    int length_max;
    int nic_percent;
    int stray_percent;
    int malformed_percent;
    int kill_percent;
    int flag_percent;
    int bit_error_percent;
    int gap_percent;
    int backlog_phits;
    int load_percent;

    // Throughput snapshots
    longint mark_phits[9];
    longint mark_edges[9];
    real rate[9];

    function new();
      rng = new(1);
      scoreboard = new(this);
      nic = new(this);
      foreach (link[i]) link[i] = new(this, i);
      foreach (clock_period[i]) begin
        clock_period[i] = 1.0;
        clock_start[i] = 0.1 + 0.037 * i;
        clock_running[i] = 1'b1;
      end
      target = config_after_reset();
      log_config(0.0, target, null);
      error_limit = 20;
      next_tag = 1;
      length_min = 2;
      length_max = 16;
      backlog_phits = 24;
      load_percent = 100;
    endfunction

    // Seed the bench's generator, and from it one for the NIC and one for each neighbour
    function void seed_generators(int unsigned value);
      rng = new(value);
      nic.rng = new(rng.next());
      foreach (link[i]) link[i].rng = new(rng.next());
    endfunction

    function string stamp();
      return $sformatf("[%9.1f ns]", $realtime);
    endfunction

    // Stop at the error limit. $finish takes effect only at the end of the time step, so
    // everything printed after it is suppressed to keep BENCH FAIL the last line.
    function void error(string message);
      if (stopped) return;
      errors++;
      $display("%s ERROR %s", stamp(), message);
      if (errors >= error_limit) begin
        $display("%s stopping after %0d errors", stamp(), errors);
        $display("BENCH FAIL");
        stopped = 1'b1;
        $finish;
      end
    endfunction

    function void note(string message);
      if (!stopped) $display("%s %s", stamp(), message);
    endfunction

    function void trace(string message);
      if (verbose && !stopped) $display("%s %s", stamp(), message);
    endfunction

    // Configuration history. A write has landed once its marker has arrived, and a core reset
    // overrides every write before it. An entry without a marker (a reset) holds at once.
    function void log_config(real t, router_config_t value, rtr_tb_packet marker);
      config_time.push_back(t);
      config_value.push_back(value);
      config_marker.push_back(marker);
      config_overridden.push_back(1.0e12);
    endfunction

    function real config_settled(int index);
      rtr_tb_packet marker;
      marker = config_marker[index];
      if (marker == null) return config_time[index];
      if (marker.state == PKT_DELIVERED && marker.t_done < config_overridden[index]) return marker.t_done;
      return config_overridden[index];
    endfunction

    // The configuration certainly in effect at t, and every later one written by now
    function void configs_since(real t, output router_config_t candidates[$]);
      router_config_t settled;
      settled = config_value[0];
      foreach (config_time[i]) begin
        if (config_settled(i) <= t) settled = config_value[i];
      end
      candidates.delete();
      candidates.push_back(settled);
      foreach (config_time[i]) begin
        if (config_settled(i) > t && config_time[i] <= $realtime) begin
          candidates.push_back(config_value[i]);
        end
      end
    endfunction

    function bit predictive(rtr_tb_packet p);
      router_config_t candidates[$];
      if (p.source == PORT_NIC) return 1'b0;
      configs_since(p.t_first, candidates);
      foreach (candidates[i]) begin
        if (candidates[i].predict_en[p.source]) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void packet_finished(rtr_tb_packet p);
      if (p.config_write && !p.cut && !p.must_drop) begin
        if (p.marker == null) error($sformatf("bench sent %s, a configuration write, without a marker", p.describe()));
        log_config($realtime, p.config_after, p.marker);
        trace($sformatf("%s sent, configuration becomes %h", p.describe(), p.config_after));
      end
    endfunction

    function void core_reset_config();
      foreach (config_overridden[i]) begin
        if (config_overridden[i] > $realtime) config_overridden[i] = $realtime;
      end
      target = config_after_reset();
      log_config($realtime, target, null);
    endfunction

    // VC of a class and dateline set at a link input
    function int pick_vc(bit traffic_class, bit dateline_set);
      if (!dateline_set && NUM_VCS > 4 + int'(traffic_class) && rng.chance(50)) return 4 + int'(traffic_class);
      return int'(traffic_class) + (dateline_set ? 2 : 0);
    endfunction

    function rtr_tb_packet new_packet(int source, int source_vc, int length, bit traffic_class,
                                      logic [3:0] kind, logic [15:0] destination,
                                      logic [7:0] directions);
      rtr_tb_packet p;
      p = new();
      p.id = next_tag++;
      p.source = source;
      p.source_vc = source_vc;
      p.length = length;
      p.clean.push_back(make_h0(kind, length, traffic_class, directions, {15'(rng.next()), p.id}));
      p.clean.push_back(make_h1(destination, 16'(rng.next()), p.id));
      for (int i = 2; i < length; i++) p.clean.push_back({rng.next(), 8'(i), 24'(p.id)});
      for (int i = 0; i < length; i++) begin
        p.received.push_back(p.clean[i]);
        p.fault.push_back(FAULT_NONE);
        p.fault_bit.push_back(0);
        p.gap.push_back(0);
      end
      return p;
    endfunction

    // The NIC port has no CRC, so only link traffic carries faults
    function void add_fault(rtr_tb_packet p, int index, int kind);
      if (p.source == PORT_NIC) begin
        error($sformatf("bench puts a fault on %s from the NIC", p.describe()));
        return;
      end
      p.fault[index] = kind;
      if (kind == FAULT_DATA) begin
        p.fault_bit[index] = rng.range(0, 63);
        p.received[index] = p.clean[index] ^ (64'h1 << p.fault_bit[index]);
      end else if (kind == FAULT_CRC) begin
        p.fault_bit[index] = rng.range(0, 7);
      end
    endfunction

    // Packet from a source that the router sends to out_port under the bench's configuration
    function rtr_tb_packet route_packet(int source, int out_port, int length, int source_vc,
                                        logic [3:0] kind);
      logic [15:0] own;
      logic [15:0] destination;
      logic [7:0] directions;
      bit traffic_class;
      int d;
      int result;
      rtr_tb_packet p;
      own = target.coord;
      destination = own;
      directions = '0;
      if (source != PORT_NIC) directions[source ^ 1] = 1'b1;
      if (out_port != PORT_NIC) begin
        d = port_dim(out_port);
        destination[4*d +: 4] = own[4*d +: 4] + 4'(rng.range(1, 7));
        directions[out_port] = 1'b1;
        directions[out_port ^ 1] = 1'b0;
        for (int e = d + 1; e < 4; e++) begin
          if (rng.chance(50)) begin
            destination[4*e +: 4] = own[4*e +: 4] + 4'(rng.range(1, 15));
            directions[2*e + rng.range(0, 1)] = 1'b1;
          end
        end
      end
      traffic_class = source == PORT_NIC ? source_vc[0] : vc_class(source_vc);
      p = new_packet(source, source_vc, length, traffic_class, kind, destination, directions);
      result = route(source, p.clean[0], p.clean[1], target);
      p.intended = result;
      if (result != out_port && !(result == OUT_CONSUMED && out_port == PORT_NIC)) begin
        error($sformatf("bench built %s that routes to %0d", p.describe(), result));
      end
      return p;
    endfunction

    // Stray: a lower dimension still to travel, or a U-turn
    function rtr_tb_packet stray_packet(int source, int length, int source_vc);
      logic [15:0] own;
      logic [15:0] destination;
      logic [7:0] directions;
      int arrival_dim;
      int d;
      rtr_tb_packet p;
      own = target.coord;
      destination = own;
      directions = '0;
      arrival_dim = port_dim(source);
      if (arrival_dim > 0 && rng.chance(60)) begin
        d = rng.range(0, arrival_dim - 1);
        destination[4*d +: 4] = own[4*d +: 4] + 4'(rng.range(1, 15));
        directions[2*d + rng.range(0, 1)] = 1'b1;
        directions[source ^ 1] = 1'b1;
      end else begin
        destination[4*arrival_dim +: 4] = own[4*arrival_dim +: 4] + 4'(rng.range(1, 15));
        directions[source] = 1'b1;
      end
      p = new_packet(source, source_vc, length, vc_class(source_vc), TYPE_DATA, destination, directions);
      p.intended = OUT_DROP;
      if (route(source, p.clean[0], p.clean[1], target) != OUT_DROP) begin
        error($sformatf("bench built a stray %s that routes", p.describe()));
      end
      return p;
    endfunction

    // Malformed: both or neither direction bits in the first dimension left to travel
    function rtr_tb_packet malformed_packet(int source, int length, int source_vc);
      logic [15:0] own;
      logic [15:0] destination;
      logic [7:0] directions;
      int d;
      bit both;
      bit traffic_class;
      rtr_tb_packet p;
      own = target.coord;
      destination = own;
      directions = '0;
      d = source == PORT_NIC ? rng.range(0, 3) : rng.range(port_dim(source), 3);
      destination[4*d +: 4] = own[4*d +: 4] + 4'(rng.range(1, 15));
      both = rng.chance(50);
      directions[2*d] = both;
      directions[2*d + 1] = both;
      traffic_class = source == PORT_NIC ? source_vc[0] : vc_class(source_vc);
      p = new_packet(source, source_vc, length, traffic_class, TYPE_DATA, destination, directions);
      p.intended = OUT_DROP;
      if (route(source, p.clean[0], p.clean[1], target) != OUT_DROP) begin
        error($sformatf("bench built a malformed %s that routes", p.describe()));
      end
      return p;
    endfunction

    // Configuration writes for this router, where a flagged write phit is not applied. The
    // packet gets its marker, which send() puts right behind it.
    function rtr_tb_packet config_packet(int source, int source_vc, logic [7:0] address[$],
                                         logic [31:0] data[$], int flagged_write);
      rtr_tb_packet p;
      router_config_t after;
      logic [15:0] upper;
      logic [7:0] lower;
      p = route_packet(source, PORT_NIC, 2 + address.size(), source_vc, TYPE_CONFIG);
      after = target;
      foreach (address[i]) begin
        upper = 16'(rng.next());
        lower = 8'(rng.next());
        p.clean[2 + i] = {upper, address[i], lower, data[i]};
        p.received[2 + i] = p.clean[2 + i];
        if (i == flagged_write) begin
          add_fault(p, 2 + i, FAULT_FLAG);
        end else begin
          after = config_write(after, address[i], data[i]);
        end
      end
      p.config_write = 1'b1;
      p.config_after = after;
      p.marker = marker_packet(source, source_vc, after);
      target = after;
      return p;
    endfunction

    // Data packet to the NIC from the source and VC of a configuration packet, addressed as that
    // packet is. Routed before the write lands, it enters the ejection buffer behind the
    // configuration packet, which the decoder must take first. With new coordinates it can also
    // be routed after the write, and then it leaves on the port of the first changed dimension.
    // Either way it arrives after the write has landed.
    function rtr_tb_packet marker_packet(int source, int source_vc, router_config_t after);
      rtr_tb_packet p;
      p = route_packet(source, PORT_NIC, 2, source_vc, TYPE_DATA);
      for (int d = 0; d < 4; d++) begin
        if (coord_of(after.coord, d) != coord_of(target.coord, d)) begin
          p.clean[0][H0_DIRECTION_LSB + 2 * d] = 1'b1;
          p.received[0] = p.clean[0];
          break;
        end
      end
      return p;
    endfunction

    // A packet that carries a marker is followed by it, unless the caller sends the marker later.
    // A source starts a packet no earlier than its first edge after the time step that queued
    // it, whichever process ran first in that step.
    function void send(rtr_tb_packet p, bit with_marker = 1'b1);
      p.t_queued = $realtime;
      scoreboard.add(p);
      if (p.source == PORT_NIC) begin
        nic.queue[p.source_vc].push_back(p);
      end else begin
        link[p.source].send_queue[p.source_vc].push_back(p);
      end
      if (with_marker && p.marker != null) send(p.marker);
    endfunction

    // A packet that the source's neighbour holds until the answer of its next timed exchange
    function void send_after_answer(rtr_tb_packet p);
      p.t_queued = $realtime;
      p.after_answer = 1'b1;
      scoreboard.add(p);
      link[p.source].after_answer.push_back(p);
    endfunction

    function int random_length();
      return rng.range(length_min, length_max);
    endfunction

    // A legal output for traffic entering at source
    function int random_output(int source);
      int choices[$];
      if (rng.chance(nic_percent)) return PORT_NIC;
      if (source == PORT_NIC) return rng.range(0, 7);
      choices.push_back(source ^ 1);
      for (int o = 2 * (port_dim(source) + 1); o < 8; o++) choices.push_back(o);
      return choices[rng.range(0, choices.size() - 1)];
    endfunction

    // One packet of the current pattern from a source
    function void generate_one(int source, bit traffic_class);
      rtr_tb_packet p;
      int out_port;
      int vc;
      int length;
      int index;
      int kind;
      length = random_length();
      if (source == PORT_NIC) begin
        vc = int'(traffic_class);
      end else begin
        vc = pick_vc(traffic_class, rng.chance(50));
      end
      case (mode)
        MODE_STRAIGHT: out_port = source == PORT_NIC ? PORT_NIC : source ^ 1;
        MODE_NIC: out_port = source == PORT_NIC || rng.chance(60) ? PORT_NIC : source ^ 1;
        default: out_port = random_output(source);
      endcase
      if (mode == MODE_MIXED && source != PORT_NIC && rng.chance(stray_percent)) begin
        p = stray_packet(source, length, vc);
      end else if (mode == MODE_MIXED && rng.chance(malformed_percent)) begin
        p = malformed_packet(source, length, vc);
      end else begin
        p = route_packet(source, out_port, length, vc, TYPE_DATA);
      end

      // Faults, gaps and upstream kills on link traffic
      if (mode == MODE_MIXED && source != PORT_NIC) begin
        if (rng.chance(flag_percent)) add_fault(p, rng.range(0, length - 1), FAULT_FLAG);
        if (rng.chance(bit_error_percent)) begin
          index = rng.range(0, length - 1);
          kind = rng.chance(50) ? FAULT_DATA : FAULT_CRC;
          add_fault(p, index, kind);
        end
        if (rng.chance(kill_percent)) p.kill_after = rng.range(1, length - 1);
        if (rng.chance(gap_percent)) begin
          for (int i = 1; i < length; i++) p.gap[i] = rng.chance(30) ? rng.range(1, 6) : 0;
        end
      end
      send(p);
    endfunction

    // Phits of one class still to be sent by a source
    function int class_backlog(int source, bit traffic_class);
      int phits;
      rtr_tb_packet p;
      if (source < NUM_LINKS) return link[source].class_backlog(traffic_class);
      phits = nic.queue[traffic_class].phits();
      p = nic.current[traffic_class];
      if (p != null) phits += p.length - p.sent;
      return phits;
    endfunction

    // Keep every active source a little ahead of its link, in each class
    function void generate_traffic();
      if (mode == MODE_IDLE) return;
      for (int s = 0; s <= NUM_LINKS; s++) begin
        if (!source_on[s]) continue;
        if (s < NUM_LINKS && link[s].tx_state == TX_RESET) continue;
        if (s == PORT_NIC && nic.in_reset) continue;
        for (int c = 0; c < 2; c++) begin
          if (class_backlog(s, c[0]) < backlog_phits && (load_percent >= 100 || rng.chance(load_percent))) begin
            generate_one(s, c[0]);
          end
        end
      end
    endfunction

    function bit sources_idle();
      foreach (link[i]) begin
        if (!link[i].idle()) return 1'b0;
      end
      return nic.idle();
    endfunction

    // Delivered data phits per cycle of each output's clock
    function void mark_rates();
      foreach (link[o]) begin
        mark_phits[o] = link[o].data_phits;
        mark_edges[o] = link[o].tx_edges;
      end
      mark_phits[PORT_NIC] = nic.eject_phits[0] + nic.eject_phits[1];
      mark_edges[PORT_NIC] = nic.core_edges;
    endfunction

    function real measure_rates();
      longint phits;
      longint edges;
      real lowest;
      lowest = 1000.0;
      for (int o = 0; o < 9; o++) begin
        if (o < NUM_LINKS) begin
          phits = link[o].data_phits - mark_phits[o];
          edges = link[o].tx_edges - mark_edges[o];
        end else begin
          phits = nic.eject_phits[0] + nic.eject_phits[1] - mark_phits[o];
          edges = nic.core_edges - mark_edges[o];
        end
        rate[o] = edges > 0 ? 100.0 * real'(phits) / real'(edges) : 0.0;
        if (rate[o] < lowest) lowest = rate[o];
      end
      return lowest;
    endfunction
  endclass

  rtr_tb_env bench_env;

  function automatic rtr_tb_env get_env();
    if (bench_env == null) bench_env = new();
    return bench_env;
  endfunction

endpackage
