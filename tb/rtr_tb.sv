// Router top-level testbench

module rtr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rtr_pkg::NUM_VCS;
  import rtr_pkg::VCW;
  import rtr_ref_pkg::*;
  import rtr_tb_pkg::*;

  localparam logic [15:0] HOME = 16'h5A3C;
  localparam logic [15:0] MOVED = 16'h2B71;
  localparam real WATCHDOG_NS = 40000.0;

  // Cycles that a marker may take behind its configuration write
  localparam int MARKER_LIMIT = 6000;

  // Cycles that an injection fill may take until its ready has stayed low
  localparam int FILL_CYCLES = 1000;

  // Two delays from a link input to the NIC differ by up to a core cycle at the receive FIFO
  localparam real CROSSING_SLACK_CYCLES = 1.5;

  logic core_clk;
  logic core_rst_n;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [33:0] scan_in;
  logic [33:0] scan_out;
  logic [7:0] rx_clk;
  logic [7:0] rx_rst_n;
  logic [7:0] tx_clk;
  logic [7:0] tx_rst_n;

  // Links, by port index
  logic [7:0] rx_valid;
  logic [VCW-1:0] rx_vc[8];
  logic [7:0] rx_tail;
  logic [7:0] rx_ctrl;
  logic [63:0] rx_phit[8];
  logic [7:0] rx_crc[8];
  logic [7:0] rx_credit_valid;
  logic [VCW-1:0] rx_credit_vc[8];
  logic [7:0] rx_credit_init;
  logic [6:0] rx_credit_count[8];
  logic [7:0] tx_valid;
  logic [VCW-1:0] tx_vc[8];
  logic [7:0] tx_tail;
  logic [7:0] tx_ctrl;
  logic [63:0] tx_phit[8];
  logic [7:0] tx_crc[8];
  logic [7:0] tx_credit_valid;
  logic [VCW-1:0] tx_credit_vc[8];
  logic [7:0] tx_credit_init;
  logic [6:0] tx_credit_count[8];

  // NIC port
  logic nic_inj_valid;
  logic nic_inj_class;
  logic [1:0] nic_inj_ready;
  logic [63:0] nic_inj_data;
  logic nic_inj_tail;
  logic nic_ej_valid;
  logic nic_ej_class;
  logic [1:0] nic_ej_ready;
  logic [63:0] nic_ej_data;
  logic nic_ej_tail;
  logic nic_ej_error;

  rtr_tb_env env;
  string test;
  int unsigned seed;
  real period_ns;
  int offer_lag;
  real rate_before[9];
  bit vc_check;

  // Scan clock runs in the functional mode, as on the chip, with scan held off
  assign scan_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

`define RTR_TB_LINK_PINS(name, index) \
    .name``_rx_clk(rx_clk[index]), \
    .name``_rx_rst_n(rx_rst_n[index]), \
    .name``_tx_clk(tx_clk[index]), \
    .name``_tx_rst_n(tx_rst_n[index]), \
    .name``_rx_valid(rx_valid[index]), \
    .name``_rx_vc(rx_vc[index]), \
    .name``_rx_tail(rx_tail[index]), \
    .name``_rx_ctrl(rx_ctrl[index]), \
    .name``_rx_phit(rx_phit[index]), \
    .name``_rx_crc(rx_crc[index]), \
    .name``_rx_credit_valid(rx_credit_valid[index]), \
    .name``_rx_credit_vc(rx_credit_vc[index]), \
    .name``_rx_credit_init(rx_credit_init[index]), \
    .name``_rx_credit_count(rx_credit_count[index]), \
    .name``_tx_valid(tx_valid[index]), \
    .name``_tx_vc(tx_vc[index]), \
    .name``_tx_tail(tx_tail[index]), \
    .name``_tx_ctrl(tx_ctrl[index]), \
    .name``_tx_phit(tx_phit[index]), \
    .name``_tx_crc(tx_crc[index]), \
    .name``_tx_credit_valid(tx_credit_valid[index]), \
    .name``_tx_credit_vc(tx_credit_vc[index]), \
    .name``_tx_credit_init(tx_credit_init[index]), \
    .name``_tx_credit_count(tx_credit_count[index])

  pornic_rtr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    `RTR_TB_LINK_PINS(xp, 0),
    `RTR_TB_LINK_PINS(xn, 1),
    `RTR_TB_LINK_PINS(yp, 2),
    `RTR_TB_LINK_PINS(yn, 3),
    `RTR_TB_LINK_PINS(zp, 4),
    `RTR_TB_LINK_PINS(zn, 5),
    `RTR_TB_LINK_PINS(wp, 6),
    `RTR_TB_LINK_PINS(wn, 7),
    .nic_inj_valid(nic_inj_valid),
    .nic_inj_class(nic_inj_class),
    .nic_inj_ready(nic_inj_ready),
    .nic_inj_data(nic_inj_data),
    .nic_inj_tail(nic_inj_tail),
    .nic_ej_valid(nic_ej_valid),
    .nic_ej_class(nic_ej_class),
    .nic_ej_ready(nic_ej_ready),
    .nic_ej_data(nic_ej_data),
    .nic_ej_tail(nic_ej_tail),
    .nic_ej_error(nic_ej_error)
  );

`undef RTR_TB_LINK_PINS

  rtr_tb_clock u_core_clock (
    .clock_id(5'(CORE_CLOCK)),
    .clk(core_clk)
  );

  rtr_tb_clock u_scan_clock (
    .clock_id(5'(SCAN_CLOCK)),
    .clk(scan_clk)
  );

  for (genvar i = 0; i < 8; i++) begin : g_port
    rtr_tb_clock u_rx_clock (
      .clock_id(5'(RX_CLOCK + i)),
      .clk(rx_clk[i])
    );

    rtr_tb_clock u_tx_clock (
      .clock_id(5'(TX_CLOCK + i)),
      .clk(tx_clk[i])
    );

    rtr_tb_link u_link (
      .port_index(3'(i)),
      .rx_clk(rx_clk[i]),
      .tx_clk(tx_clk[i]),
      .tx_rst_n(tx_rst_n[i]),
      .rx_valid(rx_valid[i]),
      .rx_vc(rx_vc[i]),
      .rx_tail(rx_tail[i]),
      .rx_ctrl(rx_ctrl[i]),
      .rx_phit(rx_phit[i]),
      .rx_crc(rx_crc[i]),
      .rx_credit_valid(rx_credit_valid[i]),
      .rx_credit_vc(rx_credit_vc[i]),
      .rx_credit_init(rx_credit_init[i]),
      .rx_credit_count(rx_credit_count[i]),
      .tx_valid(tx_valid[i]),
      .tx_vc(tx_vc[i]),
      .tx_tail(tx_tail[i]),
      .tx_ctrl(tx_ctrl[i]),
      .tx_phit(tx_phit[i]),
      .tx_crc(tx_crc[i]),
      .tx_credit_valid(tx_credit_valid[i]),
      .tx_credit_vc(tx_credit_vc[i]),
      .tx_credit_init(tx_credit_init[i]),
      .tx_credit_count(tx_credit_count[i])
    );
  end

  rtr_tb_nic u_nic (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .nic_inj_valid(nic_inj_valid),
    .nic_inj_class(nic_inj_class),
    .nic_inj_ready(nic_inj_ready),
    .nic_inj_data(nic_inj_data),
    .nic_inj_tail(nic_inj_tail),
    .nic_ej_valid(nic_ej_valid),
    .nic_ej_class(nic_ej_class),
    .nic_ej_ready(nic_ej_ready),
    .nic_ej_data(nic_ej_data),
    .nic_ej_tail(nic_ej_tail),
    .nic_ej_error(nic_ej_error)
  );

  // Keep the sources fed on the falling edge, so the generator never shares a time step with
  // the NIC model or a test step. The clock may fall from X at time 0, before env is set.
  always @(negedge core_clk) begin
    if (env != null) env.generate_traffic();
  end

  // Test steps resume after the NIC model's rising-edge cycle, in every simulator
  task automatic cycles(int count);
    repeat (count) @(env.nic.cycle_done);
  endtask

  // Links back in operation
  function automatic bit links_running();
    foreach (env.link[i]) begin
      if (env.link[i].tx_state != TX_RUN || env.link[i].router_reset_open || env.link[i].want_state) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_links(int limit, string what);
    int waited;
    waited = 0;
    while (!links_running()) begin
      cycles(16);
      waited += 16;
      if (waited >= limit) begin
        foreach (env.link[i]) begin
          if (env.link[i].tx_state != TX_RUN || env.link[i].router_reset_open || env.link[i].want_state) begin
            env.error($sformatf("%s: link not running %0d cycles after %s (state %0d, reset open %0d, WANT %0d)",
                                port_name(i), limit, what, env.link[i].tx_state,
                                env.link[i].router_reset_open, env.link[i].want_state));
          end
        end
        return;
      end
    end
    env.note($sformatf("all links run again %0d cycles after %s", waited, what));
  endtask

  task automatic wait_sent(rtr_tb_packet p, int limit);
    int waited;
    waited = 0;
    while (!p.finished) begin
      cycles(4);
      waited += 4;
      if (waited >= limit) begin
        env.error($sformatf("%s not sent after %0d cycles", p.describe(), limit));
        return;
      end
    end
  endtask

  task automatic wait_request(int port, int seen, int limit);
    int waited;
    waited = 0;
    while (env.link[port].requests_seen == seen && waited < limit) begin
      cycles(4);
      waited += 4;
    end
    if (env.link[port].requests_seen == seen) begin
      env.error($sformatf("%s: no RESYNC_REQ from the router within %0d cycles", port_name(port), limit));
    end
  endtask

  task automatic wait_sources(int limit);
    int waited;
    waited = 0;
    while (!env.sources_idle()) begin
      cycles(16);
      waited += 16;
      if (waited >= limit) begin
        env.error($sformatf("sources still hold packets after %0d cycles", limit));
        return;
      end
    end
  endtask

  // Wait until nothing moves on any output or credit sideband for `quiet` cycles
  function automatic longint activity();
    longint sum;
    sum = env.nic.eject_phits[0] + env.nic.eject_phits[1];
    foreach (env.link[i]) begin
      sum += env.link[i].data_phits;
      sum += longint'(env.link[i].kills_seen);
      sum += longint'(env.link[i].requests_seen);
      foreach (env.link[i].credits[v]) sum += longint'(env.link[i].credits[v]);
    end
    return sum;
  endfunction

  task automatic wait_quiet(int quiet, int limit);
    longint last;
    int still;
    int waited;
    last = activity();
    still = 0;
    waited = 0;
    while (still < quiet) begin
      cycles(16);
      waited += 16;
      if (activity() == last) begin
        still += 16;
      end else begin
        still = 0;
        last = activity();
      end
      if (waited >= limit) begin
        env.error($sformatf("router still busy after %0d cycles", limit));
        return;
      end
    end
  endtask

  // Start-up
  task automatic bring_up();
    env.note("reset: all domains");
    core_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    env.nic.in_reset = 1'b1;
    foreach (env.link[i]) begin
      env.link[i].open_router_reset();
      void'(env.scoreboard.open_window(WINDOW_OUTPUT, i, HOLD_LOSSES, "start-up"));
    end
    #10.3;
    foreach (env.link[i]) env.link[i].reset_receiver();
    #10.0;
    for (int i = 0; i < 8; i++) begin
      rx_rst_n[i] = 1'b1;
      #0.71;
      tx_rst_n[i] = 1'b1;
      #0.53;
    end
    #12.1;
    core_rst_n = 1'b1;
    foreach (env.link[i]) env.link[i].request_due = 1'b1;
    env.nic.release_reset();
    cycles(40);
    foreach (env.link[i]) env.link[i].release_transmitter();
    wait_links(3000, "start-up");
  endtask

  // A configuration write has landed once the marker behind it has arrived
  task automatic wait_landed(rtr_tb_packet p);
    int waited;
    waited = 0;
    while (p.marker.state != PKT_DELIVERED && waited < MARKER_LIMIT) begin
      cycles(8);
      waited += 8;
    end
    if (p.marker.state != PKT_DELIVERED) begin
      env.error($sformatf("%s, the marker behind %s, did not arrive within %0d cycles", p.marker.describe(),
                          p.describe(), MARKER_LIMIT));
    end
  endtask

  // Send a configuration packet with its marker and wait until the write has landed
  task automatic write_config(rtr_tb_packet p);
    env.send(p);
    wait_landed(p);
  endtask

  // Write the four registers from the NIC
  task automatic configure(logic [15:0] coord, logic [7:0] predict_en, logic [7:0] dateline,
                           logic [1:0] threshold);
    logic [7:0] address[$];
    logic [31:0] data[$];
    rtr_tb_packet p;
    address = '{REG_COORD, REG_PREDICT_EN, REG_DATELINE, REG_THRESHOLD};
    data = '{32'(coord), 32'(predict_en), 32'(dateline), 32'(threshold)};
    p = env.config_packet(PORT_NIC, 1, address, data, -1);
    env.note($sformatf("configure: coordinates %h, prediction %b, dateline %b, threshold %0d", coord,
                       predict_en, dateline, threshold));
    write_config(p);
  endtask

  task automatic traffic(int mode, bit interleave);
    env.mode = mode;
    foreach (env.source_on[s]) env.source_on[s] = 1'b1;
    foreach (env.link[i]) env.link[i].interleave = interleave;
  endtask

  task automatic report_rates(string label);
    string line;
    if (env.stopped) return;
    line = $sformatf("%s, delivered phits per output cycle:", label);
    for (int o = 0; o < 9; o++) line = {line, $sformatf(" %s %0.2f%%", port_name(o), env.rate[o])};
    env.note(line);
  endtask

  // Measure straight traffic from empty buffers
  task automatic measure(int warm, int window, string label, output real lowest);
    int saved_min;
    int saved_max;
    env.mode = MODE_IDLE;
    wait_sources(6000);
    wait_quiet(200, 6000);
    saved_min = env.length_min;
    saved_max = env.length_max;
    env.length_min = 8;
    env.length_max = 16;
    traffic(MODE_STRAIGHT, 1'b0);
    cycles(warm);
    env.mark_rates();
    cycles(window);
    lowest = env.measure_rates();
    report_rates(label);
    env.length_min = saved_min;
    env.length_max = saved_max;
  endtask

  // The NIC's rate varies by a few points over a short window, the links' by none
  task automatic compare_rates(string what);
    real margin;
    for (int o = 0; o < 9; o++) begin
      margin = o == PORT_NIC ? 5.0 : 2.0;
      if (env.rate[o] < rate_before[o] - margin) begin
        env.error($sformatf("%s delivers %0.2f%% after %s, %0.2f%% before", port_name(o), env.rate[o],
                            what, rate_before[o]));
      end
    end
  endtask

  // Stop every consumer and offer each output VC 128 phits, of which exactly 64 must arrive.
  // Two-phit packets at the end expose an excess credit that whole-packet allocation would hide,
  // and the 32 that wait in each input VC fill its packet queue.
  task automatic fill_check();
    rtr_tb_packet p;
    int supply[8][NUM_VCS];
    int group;
    router_config_t cfg;
    env.note("fill: stop the neighbours consuming and fill every output VC");
    env.mode = MODE_IDLE;
    wait_sources(4000);
    wait_quiet(300, 6000);
    cfg = env.target;
    foreach (env.link[i]) env.link[i].stall = 1'b1;
    foreach (supply[o, v]) supply[o][v] = 0;
    for (int s = 0; s < 8; s++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        for (int k = 0; k < 43; k++) begin
          p = env.route_packet(s, s ^ 1, k < 3 ? 16 : 2, v, TYPE_DATA);
          env.send(p);
        end
        group = vc_class(v) + 2 * int'(out_set(s, v, s ^ 1, cfg));
        supply[s ^ 1][group] += 128;
      end
    end
    wait_sources(6000);
    cycles(250);
    for (int o = 0; o < 8; o++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (NUM_VCS == 4 && supply[o][v] >= VC_SLOTS + 16 && env.link[o].occupancy[v] != VC_SLOTS) begin
          env.error($sformatf("fill: %s VC %0d holds %0d phits, credits disagree with its 64 entries",
                              port_name(o), v, env.link[o].occupancy[v]));
        end
      end
    end
    env.note($sformatf("fill: xp VC occupancy %0d %0d %0d %0d", env.link[0].occupancy[0],
                       env.link[0].occupancy[1], env.link[0].occupancy[2], env.link[0].occupancy[3]));
    foreach (env.link[i]) env.link[i].stall = 1'b0;
  endtask

  // Every VC of every link carried data both ways
  task automatic check_vc_use();
    string line;
    foreach (env.link[i]) begin
      line = $sformatf("%s phits by VC, in:", port_name(i));
      foreach (env.link[i].vc_phits_in[v]) line = {line, $sformatf(" %0d", env.link[i].vc_phits_in[v])};
      line = {line, ", out:"};
      foreach (env.link[i].vc_phits_out[v]) line = {line, $sformatf(" %0d", env.link[i].vc_phits_out[v])};
      env.note(line);
      foreach (env.link[i].vc_phits_in[v]) begin
        if (env.link[i].vc_phits_in[v] == 0 || env.link[i].vc_phits_out[v] == 0) begin
          env.error($sformatf("%s: VC %0d carried no traffic in one direction", port_name(i), v));
        end
      end
    end
  endtask

  // Let everything drain, then check what must hold at the end of every run
  task automatic finish_run();
    env.note("drain");
    env.mode = MODE_IDLE;
    foreach (env.link[i]) begin
      env.link[i].stall = 1'b0;
      env.link[i].consume_percent = 100;
    end
    env.nic.stall[0] = 1'b0;
    env.nic.stall[1] = 1'b0;
    env.nic.ready_percent[0] = 100;
    env.nic.ready_percent[1] = 100;
    wait_sources(8000);
    wait_quiet(500, 20000);
    env.scoreboard.finish();
    if (vc_check) check_vc_use();
    if (env.stopped) return;

    // Links resynchronized, buffers empty, every credit home
    foreach (env.link[i]) begin
      if (env.link[i].tx_state != TX_RUN) begin
        env.error($sformatf("%s: neighbour transmitter still resynchronizing at the end", port_name(i)));
      end
      foreach (env.link[i].credits[v]) begin
        if (env.link[i].credits[v] != VC_SLOTS) begin
          env.error($sformatf("%s: neighbour holds %0d credits for VC %0d at the end, expected %0d",
                              port_name(i), env.link[i].credits[v], v, VC_SLOTS));
        end
        if (env.link[i].occupancy[v] != 0 || env.link[i].open_phits[v].size() != 0) begin
          env.error($sformatf("%s: neighbour VC %0d still holds %0d phits at the end", port_name(i), v,
                              env.link[i].occupancy[v]));
        end
      end
    end
    foreach (env.scoreboard.windows[i]) begin
      if (env.scoreboard.windows[i].kind == WINDOW_OUTPUT && env.scoreboard.windows[i].t_close < 0) begin
        env.error($sformatf("%s: the router never resynchronized after a %s",
                            port_name(env.scoreboard.windows[i].port), env.scoreboard.windows[i].reason));
      end
    end
    if (env.nic.inj_ready_seen != 2'b11) begin
      env.error($sformatf("nic: injection ready is %b at the end", env.nic.inj_ready_seen));
    end

    env.note($sformatf("packets: %0d made, %0d delivered, %0d dropped as specified, %0d lost to resets, %0d never sent",
                       env.scoreboard.created, env.scoreboard.delivered, env.scoreboard.dropped,
                       env.scoreboard.excused, env.scoreboard.flushed));
    env.note($sformatf("fragments: %0d killed, %0d cut by resynchronization, %0d dropped by a neighbour reset",
                       env.scoreboard.kill_fragments, env.scoreboard.resync_fragments,
                       env.scoreboard.receiver_drops));
    env.note($sformatf("flagged phits delivered: %0d, at the NIC: %0d", env.scoreboard.flagged_delivered,
                       env.nic.error_phits));
    if (env.stopped) return;
    $display("FIGURE cycles %0d", env.nic.core_edges);
    if (env.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", env.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Resets of one domain in mid-traffic
  task automatic reset_core(real pulse_ns);
    rtr_tb_window core_window;
    rtr_tb_packet p;
    logic [7:0] address[$];
    logic [31:0] data[$];
    // Assert every reset between clock edges, never on the edge that a wait has just seen
    #0.31;
    env.note($sformatf("reset: core domain for %0.1f ns", pulse_ns));
    env.mode = MODE_IDLE;
    core_window = env.scoreboard.open_window(WINDOW_GLOBAL, PORT_NIC, 0, "core reset");
    foreach (env.link[i]) begin
      env.link[i].open_router_reset();
      env.link[i].flush_pending();
      void'(env.scoreboard.open_window(WINDOW_OUTPUT, i, RESET_LOSSES, "core reset"));
    end
    core_rst_n = 1'b0;
    env.nic.reset();
    env.core_reset_config();
    #(pulse_ns);

    // The first NIC transfer after the reset rewrites the configuration
    address = '{REG_COORD, REG_PREDICT_EN, REG_DATELINE, REG_THRESHOLD};
    data = '{32'(HOME), 32'hFF, 32'h00, 32'd2};
    p = env.config_packet(PORT_NIC, 1, address, data, -1);
    env.send(p);
    core_rst_n = 1'b1;
    foreach (env.link[i]) env.link[i].request_due = 1'b1;
    core_window.t_release = $realtime;
    env.nic.release_reset();
    wait_sent(p, 2000);
    wait_links(4000, "the core reset");
    wait_landed(p);
  endtask

  task automatic reset_rx(int port, real pulse_ns, bit stop_clock);
    string how;
    how = "";
    if (stop_clock) how = " with its clock stopped";

    // Hold the neighbour's returns from shortly before, so that the first cycle after the
    // reset carries at least a RETURN
    env.link[port].hold_returns = 1'b1;
    cycles(30);
    #0.31;
    env.note($sformatf("reset: %s receive domain for %0.1f ns%s", port_name(port), pulse_ns, how));
    env.link[port].open_router_reset();
    void'(env.scoreboard.open_window(WINDOW_INPUT, port, 0, "receive reset"));
    void'(env.scoreboard.open_window(WINDOW_OUTPUT, port, HOLD_LOSSES, "receive reset"));
    if (stop_clock) begin
      env.clock_running[RX_CLOCK + port] = 1'b0;
      #10.0;
    end
    rx_rst_n[port] = 1'b0;
    env.link[port].router_input_held = 1'b1;
    #(pulse_ns);
    rx_rst_n[port] = 1'b1;
    env.link[port].router_input_held = 1'b0;
    if (stop_clock) begin
      #20.0;
      env.clock_running[RX_CLOCK + port] = 1'b1;
    end
    env.link[port].watch_first_cycle = 1'b1;
    wait_links(4000, "the receive reset");
  endtask

  task automatic reset_tx(int port, real pulse_ns, bit with_neighbour);
    string how;
    how = "";
    if (with_neighbour) how = " with the neighbour's link reset";
    env.link[port].hold_returns = 1'b1;
    cycles(30);
    #0.31;
    env.note($sformatf("reset: %s transmit domain for %0.1f ns%s", port_name(port), pulse_ns, how));
    env.link[port].open_router_reset();
    void'(env.scoreboard.open_window(WINDOW_INPUT, port, 0, "transmit reset"));
    void'(env.scoreboard.open_window(WINDOW_OUTPUT, port, RESET_LOSSES, "transmit reset"));
    tx_rst_n[port] = 1'b0;
    if (with_neighbour) begin
      env.link[port].reset_receiver();
      env.link[port].reset_transmitter();
    end
    #(pulse_ns);
    tx_rst_n[port] = 1'b1;
    env.link[port].request_due = 1'b1;
    env.link[port].watch_first_cycle = 1'b1;

    // A neighbour's link needs longer than the router to come back
    if (with_neighbour) begin
      #150.0;
      env.link[port].release_transmitter();
    end
    wait_links(4000, "the transmit reset");
  endtask

  // The transmit clock of a port stops in traffic, so its transmit FIFO fills, and the neighbour
  // asks for a credit exchange meanwhile. The router writes its request behind the data in the
  // FIFO, so the request must follow soon after the clock runs again, long before the 512-cycle
  // time-out that would repeat a lost one.
  task automatic tx_clock_stop(int port);
    int seen;
    int waited;
    seen = env.link[port].requests_seen;
    env.note($sformatf("%s: transmit clock stops, and the neighbour sends WANT meanwhile", port_name(port)));
    env.clock_running[TX_CLOCK + port] = 1'b0;
    cycles(60);
    env.link[port].send_want();
    cycles(100);
    env.clock_running[TX_CLOCK + port] = 1'b1;
    waited = 0;
    while (env.link[port].requests_seen == seen && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (env.link[port].requests_seen == seen) begin
      env.error($sformatf("%s: no RESYNC_REQ within %0d cycles of the transmit clock's restart", port_name(port),
                          waited));
    end else begin
      env.note($sformatf("%s: RESYNC_REQ %0d cycles after the transmit clock's restart", port_name(port), waited));
    end
    wait_links(3000, "the stopped transmit clock");
  endtask

  // Tests
  task automatic test_workload();
    real lowest;
    real start_ns;
    configure(HOME, 8'hFF, 8'h00, 2'd2);
    env.note("workload: every input straight through, NIC to itself, 8 to 16 phits");
    env.length_min = 8;
    env.length_max = 16;
    traffic(MODE_STRAIGHT, 1'b0);
    cycles(400);
    env.mark_rates();
    start_ns = $realtime;
    cycles(2000);
    lowest = env.measure_rates();
    report_rates("workload");
    if (env.stopped) return;
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    $display("FIGURE port_throughput_pct %0.2f", lowest);
    if (lowest < 90.0) env.error($sformatf("throughput collapsed to %0.2f%%", lowest));
    vc_check = 1'b1;
    finish_run();
  endtask

  // The predictor learns which port follows a history of four routes. Six packets to the
  // trained port teach it that port after four such routes, and the next packet, predicted
  // there, leaves elsewhere. Its second phit comes 0 to 8 link cycles after its first.
  task automatic predict_program(int source);
    rtr_tb_packet p;
    int trained;
    int actual;
    int lengths[4];
    int gaps[3];
    int vc;
    int turn;
    lengths = '{2, 3, 6, 16};
    gaps = '{0, 3, 8};
    vc = source % 2 == 0 ? 0 : 1;
    turn = port_dim(source) < 3 ? 2 * (port_dim(source) + 1) + (source % 2) : PORT_NIC;
    for (int scenario = 0; scenario < 4; scenario++) begin
      trained = scenario == 1 ? source ^ 1 : scenario == 2 ? PORT_NIC : turn;
      actual = scenario == 1 ? turn : source ^ 1;
      foreach (lengths[l]) begin
        foreach (gaps[g]) begin
          repeat (5) env.send(env.route_packet(source, trained, 2, vc, TYPE_DATA));

          // The sixth, predicted and right, is cut upstream right behind its H1, so its KILL
          // meets the compare that confirms it
          p = env.route_packet(source, trained, 4, vc, TYPE_DATA);
          p.kill_after = 2;
          env.send(p);
          p = env.route_packet(source, actual, lengths[l], vc, TYPE_DATA);

          // Keep the trained port allowed, except in the last scenario, where the veto must stop it
          if (trained != PORT_NIC) begin
            p.clean[0][H0_DIRECTION_LSB + trained] = scenario != 3;
            p.received[0] = p.clean[0];
          end
          p.gap[0] = 6;
          p.gap[1] = gaps[g];
          env.send(p);

          // A connected packet on the post-dateline VC is cut upstream near the mispredict, so
          // both want the kill port
          p = env.route_packet(source, trained, 6, vc + 2, TYPE_DATA);
          p.kill_after = 3;
          p.gap[0] = 4;
          env.send(p);
        end
      end
    end
  endtask

  // Train two four-route histories toward their own ports, twice each, so each entry ends with
  // confidence 2. Each probe then repeats one history and goes to probe_route instead, with the
  // trained port's direction bit set and its H1 late, so a prediction leaves a KILL fragment on
  // the trained port. A probe that waits for another probe's output is refuted before its grant
  // and leaves none, so each source starts its probes at its own offset.
  task automatic predict_alias(int source, int history[2][4], int follower[2], int probe_route,
                               int offset, output rtr_tb_packet probes[2], output rtr_tb_packet hit);
    rtr_tb_packet p;
    for (int round = 0; round < 2; round++) begin
      for (int h = 0; h < 2; h++) begin
        foreach (history[h][k]) env.send(env.route_packet(source, history[h][k], 2, 0, TYPE_DATA));
        env.send(env.route_packet(source, follower[h], 2, 0, TYPE_DATA));
      end
    end

    // A probe that goes where the first history was trained is a hit, which raises its confidence to 3
    foreach (history[0][k]) env.send(env.route_packet(source, history[0][k], 2, 0, TYPE_DATA));
    hit = env.route_packet(source, follower[0], 6, 0, TYPE_DATA);
    hit.gap[0] = 6 + offset;
    hit.gap[1] = 8;
    env.send(hit);
    for (int h = 0; h < 2; h++) begin
      foreach (history[h][k]) env.send(env.route_packet(source, history[h][k], 2, 0, TYPE_DATA));
      p = env.route_packet(source, probe_route, 6, 0, TYPE_DATA);
      p.clean[0][H0_DIRECTION_LSB + follower[h]] = 1'b1;
      p.received[0] = p.clean[0];
      p.gap[0] = 6;
      p.gap[1] = 8;
      env.send(p);
      probes[h] = p;
    end
  endtask

  task automatic test_predict();
    configure(HOME, 8'hFC, 8'h03, 2'd2);
    env.note("predict: trained inputs meet packets bound elsewhere, and xp and xn do not predict");
    foreach (env.link[i]) env.link[i].interleave = 1'b1;
    for (int s = 0; s < 8; s++) predict_program(s);
    for (int k = 0; k < 24; k++) env.send(env.route_packet(PORT_NIC, k % 9, 2 + k % 5, k % 2, TYPE_DATA));
    wait_sources(20000);
    wait_quiet(400, 8000);
    env.note($sformatf("predict: speculative fragments killed after 1 phit: %0d, 2: %0d, 3: %0d, more: %0d",
                       env.scoreboard.fragment_length[1], env.scoreboard.fragment_length[2],
                       env.scoreboard.fragment_length[3], env.scoreboard.speculative_kills -
                       env.scoreboard.fragment_length[1] - env.scoreboard.fragment_length[2] -
                       env.scoreboard.fragment_length[3]));
    if (env.scoreboard.speculative_kills == 0) begin
      env.error("predict: no mispredicted packet was forwarded, so no kill was exercised");
    end

    predict_aliases();
    finish_run();
  endtask

  // The table index is h[7:0] ^ h[15:8], oldest route first below. On xp and xn, S S 4 S and
  // S S 6 S (S straight through) index (4 ^ S) << 4 and (6 ^ S) << 4, which differ only in bit 5.
  // On yn, 2 4 4 2 and 6 4 4 2 index 0x66 and 0x26, which differ only in bit 6. None of these
  // histories occurs in the first part of the run.
  task automatic predict_aliases();
    rtr_tb_packet probes[3][2];
    rtr_tb_packet hits[3];
    int sources[3];
    int history[3][2][4];
    int follower[3][2];
    sources = '{0, 1, 3};
    history[0] = '{'{1, 1, 4, 1}, '{1, 1, 6, 1}};
    history[1] = '{'{0, 0, 4, 0}, '{0, 0, 6, 0}};
    history[2] = '{'{2, 4, 4, 2}, '{6, 4, 4, 2}};
    follower[0] = '{5, 7};
    follower[1] = '{5, 7};
    follower[2] = '{7, 5};
    configure(HOME, 8'hFF, 8'h03, 2'd2);
    env.note("predict: xp, xn and yn learn histories whose table indices differ in one bit");
    foreach (sources[k]) predict_alias(sources[k], history[k], follower[k], sources[k] ^ 1, 48 * k, probes[k], hits[k]);
    wait_sources(20000);
    wait_quiet(400, 8000);
    foreach (sources[k]) begin
      if (hits[k].state != PKT_DELIVERED || hits[k].fragments != 0) begin
        env.error($sformatf("predict: %s, predicted right, was killed or lost", hits[k].describe()));
      end
      for (int h = 0; h < 2; h++) begin
        if (probes[k][h].fragments == 0 || probes[k][h].fragment_port != follower[k][h]) begin
          env.error($sformatf("predict: %s history %0d was not predicted toward %s (%s)", port_name(sources[k]),
                              h, port_name(follower[k][h]), probes[k][h].describe()));
        end
      end
    end
    env.note("predict: each aliased history was checked for a prediction toward its own port");
  endtask

  task automatic crc_program(int source);
    rtr_tb_packet p;
    int vc;
    int kinds[3];
    int length;
    kinds = '{FAULT_FLAG, FAULT_DATA, FAULT_CRC};
    vc = source % 2 == 0 ? 0 : 1;
    foreach (kinds[k]) begin
      for (int position = 0; position < 3; position++) begin
        repeat (3) env.send(env.route_packet(source, source ^ 1, env.rng.range(3, 6), vc, TYPE_DATA));

        // A bad H1 also on two- and three-phit packets, where it may carry the tail
        length = position == 1 && k < 2 ? 2 + k : env.rng.range(4, 12);
        p = env.route_packet(source, position == 2 && k < 2 ? PORT_NIC : source ^ 1, length, vc, TYPE_DATA);
        p.gap[0] = 4;
        env.add_fault(p, position < 2 ? position : env.rng.range(2, length - 1), kinds[k]);
        env.send(p);
        env.send(env.route_packet(source, source ^ 1, env.rng.range(3, 8), vc, TYPE_DATA));
      end
    end

    // An upstream KILL with a bit error must still end its packet, so the next head on the VC
    // starts a packet of its own
    p = env.route_packet(source, source ^ 1, 8, vc, TYPE_DATA);
    p.kill_after = 3;
    p.kill_error = 1'b1;
    env.send(p);
    repeat (2) env.send(env.route_packet(source, source ^ 1, env.rng.range(3, 8), vc, TYPE_DATA));

    // A bad H0 that carries the tail is framed by the tail, not by its length, so it ends
    // there and the next head on the VC starts a packet of its own
    foreach (kinds[k]) begin
      p = env.route_packet(source, source ^ 1, env.rng.range(3, 8), vc, TYPE_DATA);
      p.length = 1;
      env.add_fault(p, 0, kinds[k]);
      env.send(p);
      env.send(env.route_packet(source, source ^ 1, env.rng.range(3, 8), vc, TYPE_DATA));
    end
  endtask

  // Packets that must leave a KILL fragment on their output
  rtr_tb_packet cut_cases[$];

  // On every VC a packet starts to leave the router while its source pauses for 40 link cycles,
  // and then the source kills it. On the predicting inputs a trained packet with a flagged H1
  // that comes 8 link cycles late is forwarded on its prediction. Both must end their fragment
  // with a KILL, and the packet right behind each on its VC must arrive whole.
  task automatic cut_program(int source);
    rtr_tb_packet p;
    int vc;
    for (int v = 0; v < NUM_VCS; v++) begin
      p = env.route_packet(source, source ^ 1, 12, v, TYPE_DATA);
      p.kill_after = 4;
      p.gap[4] = 40;
      env.send(p);
      cut_cases.push_back(p);
      env.send(env.route_packet(source, source ^ 1, 6, v, TYPE_DATA));
    end
    if (source % 2 != 0) return;
    vc = 0;
    for (int length = 2; length <= 4; length += 2) begin
      repeat (5) env.send(env.route_packet(source, source ^ 1, 2, vc, TYPE_DATA));
      p = env.route_packet(source, source ^ 1, length, vc, TYPE_DATA);
      p.gap[0] = 8;
      p.gap[1] = 8;
      env.add_fault(p, 1, FAULT_FLAG);
      env.send(p);
      cut_cases.push_back(p);
      env.send(env.route_packet(source, source ^ 1, 3, vc, TYPE_DATA));
    end
  endtask

  task automatic test_crc();
    configure(HOME, 8'h55, 8'h00, 2'd2);
    env.note("crc: flagged and bit-flipped H0, H1 and payload phits, with the even ports predicting");
    for (int s = 0; s < 8; s++) crc_program(s);
    wait_sources(20000);
    wait_quiet(400, 8000);
    if (env.nic.error_phits == 0) env.error("crc: the NIC never saw nic_ej_error");
    if (env.scoreboard.flagged_delivered == 0) env.error("crc: no flagged payload phit was delivered");

    env.note("crc: upstream KILLs after the router has started to forward, and flagged H1s on predicted packets");
    cut_cases.delete();
    for (int s = 0; s < 8; s++) cut_program(s);
    wait_sources(6000);
    wait_quiet(400, 8000);
    foreach (cut_cases[k]) begin
      if (cut_cases[k].fragments == 0 || cut_cases[k].fragment_port != (cut_cases[k].source ^ 1)) begin
        env.error($sformatf("crc: %s left no KILL fragment on %s", cut_cases[k].describe(),
                            port_name(cut_cases[k].source ^ 1)));
      end
    end
    finish_run();
  endtask

  // Kill order. Every input is trained toward one port, and each step then sends two events of
  // the kill order of the specification a few cycles apart. The offsets sweep across the cycles in
  // which they meet, and the link and core clocks drift against each other as well.
  rtr_tb_packet order_packets[$];
  int order_kinds[$];

  function automatic rtr_tb_packet mispredicted(int source, int trained, int actual, int length, int vc);
    rtr_tb_packet p;
    p = env.route_packet(source, actual, length, vc, TYPE_DATA);
    p.gap[0] = 6;
    if (trained != PORT_NIC) begin
      p.clean[0][H0_DIRECTION_LSB + trained] = 1'b1;
      p.received[0] = p.clean[0];
    end
    return p;
  endfunction

  function automatic void order_send(rtr_tb_packet p, int kind);
    env.send(p);
    order_packets.push_back(p);
    order_kinds.push_back(kind);
  endfunction

  task automatic kill_order_step(int source, int step);
    rtr_tb_packet p;
    rtr_tb_packet q;
    int vc;
    int trained;
    int actual;
    int k;
    vc = source % 2;
    trained = port_dim(source) < 3 ? 2 * (port_dim(source) + 1) + (source % 2) : PORT_NIC;
    actual = source ^ 1;
    repeat (6) env.send(env.route_packet(source, trained, 2, vc, TYPE_DATA));

    if (step < 96) begin
      // Mispredict and a KILL on the other VC, of a granted packet or of one whose grant is on its way
      q = env.route_packet(source, (step / 48) % 2 == 0 ? trained : actual, 6, vc + 2, TYPE_DATA);
      q.kill_after = 2 + (step / 12) % 2;
      q.gap[0] = 8 + step % 12;
      order_send(q, 0);
      p = mispredicted(source, trained, actual, 4, vc);
      p.gap[1] = 2 * ((step / 24) % 2);
      order_send(p, 0);
    end else if (step < 104) begin
      // Confirm and a KILL of the same packet
      k = step - 96;
      p = env.route_packet(source, trained, 5, vc, TYPE_DATA);
      p.gap[0] = 6;
      p.kill_after = 2;
      p.gap[1] = 3 * (k / 4);
      p.gap[2] = k % 4;
      order_send(p, 1);
    end else if (step < 112) begin
      // Speculative packet with a bad H1, on the predicted port or not
      k = step - 104;
      p = k % 2 == 0 ? env.route_packet(source, trained, k < 4 ? 2 : 5, vc, TYPE_DATA)
                     : mispredicted(source, trained, actual, k < 4 ? 2 : 5, vc);
      p.gap[0] = 6;
      p.gap[1] = 3 * ((k / 2) % 2);
      env.add_fault(p, 1, FAULT_FLAG);
      order_send(p, 2);
    end else if (step < 118) begin
      // Mispredict and a KILL of the same packet
      k = step - 112;
      p = mispredicted(source, trained, actual, 6, vc);
      p.kill_after = 2 + k % 3;
      p.gap[1] = 2 * (k / 3);
      order_send(p, 3);
    end else if (step < 120) begin
      // Mispredict whose grant waits behind the other VC
      q = env.route_packet(source, trained, 14, vc + 2, TYPE_DATA);
      q.gap[0] = 8;
      order_send(q, 4);
      p = mispredicted(source, trained, actual, 3, vc);
      p.gap[1] = 3 * (step - 118);
      order_send(p, 4);
    end else if (step < 128) begin
      // KILL while the grant of a request is on its way
      k = step - 120;
      p = env.route_packet(source, actual, 6, vc + 2, TYPE_DATA);
      p.kill_after = 2 + k / 4;
      p.gap[2] = k % 4;
      order_send(p, 5);
    end else begin
      // Late H1 of a speculation, right behind a KILL on the other VC that meets its own grant. The
      // H1 confirms, refutes or fails the route check as the kill for that grant goes out.
      k = step - 128;
      if (k / 27 == 0) begin
        p = env.route_packet(source, trained, 4, vc, TYPE_DATA);
        p.gap[0] = 6;
      end else begin
        p = mispredicted(source, trained, actual, 4, vc);
      end
      if (k / 27 == 2) env.add_fault(p, 1, FAULT_FLAG);
      p.gap[1] = (k / 3) % 3 + 2 + (k / 9) % 3;
      order_send(p, 6);
      q = env.route_packet(source, actual, 5, vc + 2, TYPE_DATA);
      q.gap[0] = 18 + k % 3;
      q.kill_after = 2;
      q.gap[2] = (k / 3) % 3;
      order_send(q, 6);
    end
  endtask

  task automatic test_kill_order();
    kill_order_steps();
    finish_run();
  endtask

  task automatic kill_order_steps();
    int forwarded[7];
    string kinds[7];
    kinds = '{"mispredict with a KILL on the other VC", "confirm with a KILL of the packet",
              "speculative packet with a bad H1", "mispredict with a KILL of the packet",
              "mispredict behind the other VC", "KILL of a granted packet",
              "late H1 with a grant kill on the other VC"};
    configure(HOME, 8'hFC, 8'h03, 2'd2);
    env.note("kill_order: trained inputs meet pairs of kill events, xp and xn do not predict");
    foreach (env.link[i]) env.link[i].interleave = 1'b1;
    for (int step = 0; step < 209; step++) begin
      for (int s = 0; s < 8; s++) kill_order_step(s, step);
      wait_sources(4000);
      cycles(24);
    end
    wait_quiet(400, 8000);

    // Each kind of step but the waiting mispredict must have left a fragment with its KILL
    foreach (forwarded[k]) forwarded[k] = 0;
    foreach (order_packets[i]) begin
      if (order_packets[i].fragments > 0) forwarded[order_kinds[i]]++;
    end
    foreach (forwarded[k]) begin
      env.note($sformatf("kill_order: %s, %0d fragments", kinds[k], forwarded[k]));
      if (forwarded[k] == 0 && k != 4) env.error($sformatf("kill_order: no %s left a fragment", kinds[k]));
    end
    if (env.scoreboard.speculative_kills == 0) env.error("kill_order: no mispredicted packet was forwarded");
  endtask

  // Credit exchanges at the kill port. Each step of xp, xn and wp trains the input toward one
  // port and sends a packet p on VC a = source % 2 that speculates there with its H1 late, then
  // packets q, r and s on the VCs a + 2, a ^ 1 and (a ^ 1) + 2. An input forwards one packet at a
  // time with one more granted behind it, so q, r and s wait mid-packet in the buffer while p
  // speculates, and q is connected once p's route is known. The neighbour then starts a credit
  // exchange a set number of link cycles after one phit, so its RESYNC_REQ drops the open packet
  // of every VC as a mispredict, a queued kill, the kill of a grant or a confirm goes out. The
  // offsets sweep across the cycles where they meet. One packet for each VC used waits in the
  // neighbour for the answer and follows it at once.
  localparam int RESYNC_MISPREDICT = 0;
  localparam int RESYNC_QUEUED = 1;
  localparam int RESYNC_GRANT = 2;
  localparam int RESYNC_CONFIRM = 3;
  localparam int RESYNC_ALL_VCS = 4;
  localparam int RESYNC_CASES = 5;

  rtr_tb_packet resync_p[8];
  rtr_tb_packet resync_q[8];
  rtr_tb_packet resync_r[8];
  rtr_tb_packet resync_s[8];
  rtr_tb_packet resync_after[$];
  int resync_evidence[RESYNC_CASES][2];

  // p's predicted port, and the outputs of q, r and s. The straight port is also the route of a
  // mispredicted p, and no two sources of a step share an output.
  function automatic int resync_trained(int source);
    return source == 0 ? 2 : source == 1 ? 3 : PORT_NIC;
  endfunction

  function automatic int resync_output(int source, int index);
    if (index == 0) return source ^ 1;
    if (index == 1) return source == 0 ? 4 : 5;
    return source == 0 ? 6 : 7;
  endfunction

  function automatic int resync_vc(int source, int index);
    return index == 0 ? source % 2 + 2 : index == 1 ? (source % 2) ^ 1 : ((source % 2) ^ 1) + 2;
  endfunction

  function automatic void resync_at(rtr_tb_packet p, int phit, int delay);
    p.resync_trigger = 1'b1;
    p.resync_phit = phit;
    p.resync_delay = delay;
  endfunction

  function automatic void resync_hold(int source, int out_port, int length, int vc);
    rtr_tb_packet p;
    p = env.route_packet(source, out_port, length, vc, TYPE_DATA);
    env.send_after_answer(p);
    resync_after.push_back(p);
  endfunction

  // Packets of one step for one source. Six packets train the input toward p's predicted port,
  // and p's H0 leaves about 19 link cycles into the step. The others start right behind it, so
  // none of them can speculate while p is unconfirmed. wp has only the straight port besides the
  // NIC, so it sends q alone.
  task automatic resync_program(int source, int kind, int offset);
    rtr_tb_packet p;
    rtr_tb_packet others[3];
    int trained;
    int actual;
    int vc;
    int count;
    int k;
    trained = resync_trained(source);
    actual = source ^ 1;
    vc = source % 2;
    count = kind == RESYNC_MISPREDICT ? 1 : kind == RESYNC_ALL_VCS ? 3 : 2;
    if (source == 6) count = 1;
    repeat (6) env.send(env.route_packet(source, trained, 2, vc, TYPE_DATA));
    foreach (others[i]) others[i] = null;
    for (int i = 0; i < count; i++) begin
      others[i] = env.route_packet(source, resync_output(source, i), 12 + 2 * i, resync_vc(source, i), TYPE_DATA);
      others[i].gap[0] = 20 + i;
    end

    case (kind)
      RESYNC_MISPREDICT: begin
        p = mispredicted(source, trained, actual, 3, vc);
        p.gap[1] = 8;
        resync_at(p, 1, offset + 1);
      end
      RESYNC_QUEUED: begin
        if (offset < 4) begin
          // Upstream KILL of q just before, with p confirmed ahead of it
          p = env.route_packet(source, trained, 2, vc, TYPE_DATA);
          p.gap[1] = 3;
          others[0].kill_after = 6;
          resync_at(others[0], 6, offset + 1);
        end else begin
          // Flagged H1 of p just before
          p = env.route_packet(source, trained, 6, vc, TYPE_DATA);
          p.gap[1] = 10;
          env.add_fault(p, 1, FAULT_FLAG);
          resync_at(p, 1, offset - 3);
        end
      end
      RESYNC_GRANT: begin
        // The request meets q's grant, which follows p's route, or the grant of p's speculative
        // request that its compare refuted
        if (offset < 6) begin
          p = mispredicted(source, trained, actual, 3, vc);
          p.gap[1] = 8;
          resync_at(p, 1, offset + 1);
        end else begin
          p = mispredicted(source, trained, actual, 4, vc);
          p.gap[1] = 0;
          resync_at(p, 1, offset - 5);
        end
      end
      RESYNC_CONFIRM: begin
        p = env.route_packet(source, trained, 3, vc, TYPE_DATA);
        p.gap[1] = 8;
        resync_at(p, 1, offset + 1);
      end
      default: begin
        // A hit in the first three steps and a mispredict in the others. The request comes while
        // p waits for its H1, or as its H1 is checked.
        k = offset % 3;
        if (offset < 3) begin
          p = env.route_packet(source, trained, 4, vc, TYPE_DATA);
        end else begin
          p = mispredicted(source, trained, actual, 4, vc);
        end
        p.gap[1] = 16;
        if (k == 0) begin
          resync_at(p, 0, 10);
        end else begin
          resync_at(p, 1, k);
        end
      end
    endcase
    p.gap[0] = 6;

    // Send the step, and hold one packet for each VC used until the answer
    env.send(p);
    for (int i = 0; i < count; i++) env.send(others[i]);
    resync_hold(source, trained, 3, vc);
    for (int i = 0; i < count; i++) resync_hold(source, resync_output(source, i), 2, resync_vc(source, i));
    resync_p[source] = p;
    resync_q[source] = others[0];
    resync_r[source] = others[1];
    resync_s[source] = others[2];
  endtask

  function automatic string resync_label(int kind, int offset);
    case (kind)
      RESYNC_MISPREDICT: return $sformatf("mispredict, request %0d after p's H1", offset + 1);
      RESYNC_QUEUED: begin
        if (offset < 4) return $sformatf("queued kill, request %0d after q's KILL", offset + 1);
        return $sformatf("queued kill, request %0d after p's flagged H1", offset - 3);
      end
      RESYNC_GRANT: begin
        if (offset < 6) return $sformatf("grant kill, request %0d after p's H1", offset + 1);
        return $sformatf("grant kill, p refuted, request %0d after p's H1", offset - 5);
      end
      RESYNC_CONFIRM: return $sformatf("confirm, request %0d after p's H1", offset + 1);
      default: begin
        if (offset < 3) begin
          if (offset == 0) return "four VCs, p hits, request 10 after p's H0";
          return $sformatf("four VCs, p hits, request %0d after p's H1", offset);
        end
        if (offset == 3) return "four VCs, p mispredicts, request 10 after p's H0";
        return $sformatf("four VCs, p mispredicts, request %0d after p's H1", offset - 3);
      end
    endcase
  endfunction

  function automatic bit resync_killed(rtr_tb_packet p);
    return p != null && p.fragments > 0;
  endfunction

  // What the ports saw of one packet
  function automatic string resync_fate(string name, rtr_tb_packet p);
    string text;
    if (p == null) return "";
    text = p.cut ? " cut," : "";
    if (p.fragments > 0) text = {text, $sformatf(" killed on %s", port_name(p.fragment_port))};
    if (p.state == PKT_DELIVERED) begin
      text = {text, p.fragments > 0 ? " and delivered" : " delivered"};
    end else if (p.fragments == 0) begin
      text = {text, " not seen"};
    end
    return {" ", name, text, ";"};
  endfunction

  // Count what shows that the events met, and describe the step
  function automatic string resync_record(int kind, int offset, int source);
    rtr_tb_packet p;
    rtr_tb_packet q;
    rtr_tb_packet r;
    rtr_tb_packet s;
    int trained;
    bit others_killed;
    string text;
    p = resync_p[source];
    q = resync_q[source];
    r = resync_r[source];
    s = resync_s[source];
    trained = resync_trained(source);
    others_killed = resync_killed(q) || resync_killed(r) || resync_killed(s);
    case (kind)
      RESYNC_MISPREDICT: begin
        if (resync_killed(p) && p.fragment_port == trained && p.state == PKT_DELIVERED && resync_killed(q)) begin
          resync_evidence[kind][0]++;
        end
        if (resync_killed(p) && p.fragment_port == trained && p.cut) resync_evidence[kind][1]++;
      end
      RESYNC_QUEUED: begin
        if (offset < 4 && resync_killed(q) && (resync_killed(r) || resync_killed(p))) resync_evidence[kind][0]++;
        if (offset >= 4 && resync_killed(p) && others_killed) resync_evidence[kind][1]++;
      end
      RESYNC_GRANT: begin
        if (offset < 6 && resync_killed(p) && q.cut && !resync_killed(q)) resync_evidence[kind][0]++;
        if (offset < 6 && resync_killed(p) && resync_killed(q)) resync_evidence[kind][1]++;
      end
      RESYNC_CONFIRM: begin
        if (resync_killed(p) && p.fragment_port == trained && p.cut) resync_evidence[kind][0]++;
        if (p.fragments == 0 && p.state == PKT_DELIVERED) resync_evidence[kind][1]++;
      end
      default: begin
        if (resync_killed(p) && p.fragment_port == trained && q.cut && r.cut && s.cut) begin
          resync_evidence[kind][offset < 3 ? 0 : 1]++;
        end
      end
    endcase
    text = {" ", port_name(source), ":", resync_fate("p", p), resync_fate("q", q), resync_fate("r", r),
            resync_fate("s", s)};
    if (resync_killed(p) && resync_killed(q)) text = {text, $sformatf(" KILL of p %0.1f ns after q's;", p.t_kill - q.t_kill)};
    return text;
  endfunction

  task automatic resync_step(int kind, int offset);
    int sources[$];
    int done[8];
    int timeouts[8];
    int waited;
    bit settled;
    int tag;
    string line;
    rtr_tb_packet p;
    sources.push_back(0);
    sources.push_back(1);
    if (kind != RESYNC_ALL_VCS) sources.push_back(6);
    foreach (sources[i]) begin
      done[sources[i]] = env.link[sources[i]].resyncs_done;
      timeouts[sources[i]] = env.link[sources[i]].timeouts;
    end
    resync_after.delete();
    foreach (sources[i]) resync_program(sources[i], kind, offset);

    // Other inputs send across the allocator meanwhile, to an output that no step uses
    for (int b = 2; b < 6; b++) begin
      env.send(env.route_packet(b, kind == RESYNC_ALL_VCS ? PORT_NIC : 6, 3, (b + offset) % NUM_VCS, TYPE_DATA));
    end

    // Wait for each exchange to be answered once, before the neighbour's time-out
    waited = 0;
    settled = 1'b0;
    while (!settled && waited < 1000) begin
      cycles(4);
      waited += 4;
      settled = 1'b1;
      foreach (sources[i]) begin
        if (env.link[sources[i]].resyncs_done == done[sources[i]]) settled = 1'b0;
      end
    end
    foreach (sources[i]) begin
      if (env.link[sources[i]].resyncs_done != done[sources[i]] + 1) begin
        env.error($sformatf("resync_kill: %s made %0d exchanges in the step, not one", port_name(sources[i]),
                            env.link[sources[i]].resyncs_done - done[sources[i]]));
      end
      if (env.link[sources[i]].timeouts != timeouts[sources[i]]) begin
        env.error($sformatf("resync_kill: %s got no answer before the neighbour's time-out", port_name(sources[i])));
      end
    end
    wait_sources(2000);

    // The answer and the later RETURNs give back every credit once the input has drained
    waited = 0;
    settled = 1'b0;
    while (!settled && waited < 600) begin
      cycles(4);
      waited += 4;
      settled = 1'b1;
      foreach (sources[i]) begin
        foreach (env.link[sources[i]].credits[v]) begin
          if (env.link[sources[i]].credits[v] != VC_SLOTS) settled = 1'b0;
        end
      end
    end
    if (!settled) begin
      foreach (sources[i]) begin
        env.error($sformatf("resync_kill: %s neighbour holds %0d %0d %0d %0d credits after the answer and the returns, expected %0d each",
                            port_name(sources[i]), env.link[sources[i]].credits[0], env.link[sources[i]].credits[1],
                            env.link[sources[i]].credits[2], env.link[sources[i]].credits[3], VC_SLOTS));
      end
    end
    cycles(24);

    // No fragment of the step is left without its KILL, downstream or at the NIC
    foreach (env.link[o]) begin
      foreach (env.link[o].open_phits[v]) begin
        if (env.link[o].open_phits[v].size() > 0) begin
          tag = int'(env.link[o].open_phits[v][0][31:0]);
          p = env.scoreboard.packets.exists(tag) ? env.scoreboard.packets[tag] : null;
          if (p != null && (p.source == 0 || p.source == 1 || (p.source == 6 && kind != RESYNC_ALL_VCS))) begin
            env.error($sformatf("resync_kill: %s VC %0d holds %0d phits of %s with no KILL", port_name(o), v,
                                env.link[o].open_phits[v].size(), p.describe()));
          end
        end
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (env.nic.open_phits[c].size() > 0) begin
        env.error($sformatf("resync_kill: the NIC holds %0d phits of class %0d without their tail", env.nic.open_phits[c].size(), c));
      end
    end

    // Every packet sent after the answer arrives
    foreach (resync_after[i]) begin
      p = resync_after[i];
      if (p.state != PKT_DELIVERED) begin
        env.error($sformatf("resync_kill: %s, sent right after the answer, did not arrive", p.describe()));
      end
    end

    line = {"resync_kill: ", resync_label(kind, offset), ":"};
    foreach (sources[i]) line = {line, resync_record(kind, offset, sources[i])};
    env.note(line);
  endtask

  task automatic resync_kill_steps();
    string what[RESYNC_CASES][2];
    what[RESYNC_MISPREDICT] = '{"left a mispredicted p killed on its trained port and replayed, and q killed",
                                "cut a mispredicted p after it was forwarded on its trained port"};
    what[RESYNC_QUEUED] = '{"killed q upstream and a second packet at the request",
                            "killed p with a flagged H1 and a packet on another VC"};
    what[RESYNC_GRANT] = '{"killed p on its trained port and dropped q before q was forwarded",
                           "killed p on its trained port and q after q was forwarded"};
    what[RESYNC_CONFIRM] = '{"cut p after it was forwarded on its trained port, which killed it there",
                             "left p confirmed and whole"};
    what[RESYNC_ALL_VCS] = '{"cut the packets of all four VCs with p, a hit, forwarded and killed",
                             "cut the packets of all four VCs with p, a mispredict, forwarded and killed"};
    configure(HOME, 8'hFF, 8'h00, 2'd2);
    env.note("resync_kill: neighbours of xp, xn and wp start credit exchanges at set cycles of the kill order");
    foreach (env.link[i]) env.link[i].interleave = 1'b1;
    foreach (resync_evidence[k, e]) resync_evidence[k][e] = 0;
    for (int offset = 0; offset < 6; offset++) resync_step(RESYNC_MISPREDICT, offset);
    for (int offset = 0; offset < 8; offset++) resync_step(RESYNC_QUEUED, offset);
    for (int offset = 0; offset < 8; offset++) resync_step(RESYNC_GRANT, offset);
    for (int offset = 0; offset < 6; offset++) resync_step(RESYNC_CONFIRM, offset);
    for (int offset = 0; offset < 6; offset++) resync_step(RESYNC_ALL_VCS, offset);

    // Each case must show that its events met at the ports
    foreach (what[k, e]) begin
      env.note($sformatf("resync_kill: %0d steps %s", resync_evidence[k][e], what[k][e]));
      if (resync_evidence[k][e] == 0) env.error($sformatf("resync_kill: no step %s", what[k][e]));
    end
  endtask

  task automatic test_resync_kill();
    resync_kill_steps();
    finish_run();
  endtask

  // Credit exchanges on a busy output. xp, zp and the NIC each keep four two-phit packets
  // queued for wn, and wn's neighbour starts an exchange every few hundred core cycles,
  // alternately by WANT and by a RETURN with one bit of its count flipped. Such an exchange
  // resets nothing, so the only packet for wn that may fail to arrive whole is the one open
  // on the link at the RESYNC_REQ.
  localparam int KEEP_OUTPUT = 7;
  localparam int KEEP_SOURCES[3] = '{0, 4, PORT_NIC};
  localparam int KEEP_QUEUED = 4;
  localparam int KEEP_EXCHANGES = 12;
  localparam int KEEP_BUSY_CYCLES = 100;
  localparam real KEEP_BUSY_PCT = 90.0;

  rtr_tb_packet keep_open[$];
  int keep_sent[9];
  int keep_delivered;

  // Drop the packets that have arrived whole
  function automatic void keep_prune();
    rtr_tb_packet rest[$];
    foreach (keep_open[i]) begin
      if (keep_open[i].state == PKT_DELIVERED) begin
        keep_delivered++;
      end else begin
        rest.push_back(keep_open[i]);
      end
    end
    keep_open = rest;
  endfunction

  // Top up every source, with link inputs turning through their VCs and the NIC through its
  // classes, so both output VCs of wn carry packets
  function automatic void keep_feed();
    rtr_tb_packet p;
    int waiting[9];
    int source;
    int vc;
    keep_prune();
    foreach (waiting[s]) waiting[s] = 0;
    foreach (keep_open[i]) begin
      p = keep_open[i];
      if ((p.state == PKT_QUEUED || p.state == PKT_PENDING) && !p.resync_cut) waiting[p.source]++;
    end
    foreach (KEEP_SOURCES[i]) begin
      source = KEEP_SOURCES[i];
      while (waiting[source] < KEEP_QUEUED) begin
        vc = source == PORT_NIC ? keep_sent[source] % 2 : keep_sent[source] % NUM_VCS;
        p = env.route_packet(source, KEEP_OUTPUT, 2, vc, TYPE_DATA);
        env.send(p);
        keep_open.push_back(p);
        keep_sent[source]++;
        waiting[source]++;
      end
    end
  endfunction

  task automatic keep_cycles(int count);
    repeat (count) begin
      keep_feed();
      cycles(1);
    end
  endtask

  // Sort the packets that started before the request. Each must have arrived whole or be the
  // single packet cut there.
  function automatic int keep_settle(string label, real request_time);
    rtr_tb_packet rest[$];
    rtr_tb_packet p;
    int cut;
    int lost;
    string missing;
    keep_prune();
    cut = 0;
    lost = 0;
    missing = "";
    foreach (keep_open[i]) begin
      p = keep_open[i];
      if (p.resync_cut) begin
        cut++;
      end else if (p.started && p.t_first < request_time) begin
        lost++;
        missing = {missing, $sformatf(" %0d", p.id)};
      end else begin
        rest.push_back(p);
      end
    end
    keep_open = rest;
    if (lost > 0) begin
      env.error($sformatf("exchange_keep: %s: %0d packets for wn started before the RESYNC_REQ and neither arrived whole nor were cut by it (packets%s)",
                          label, lost, missing));
    end
    if (cut > 1) env.error($sformatf("exchange_keep: %s cut %0d packets on wn, and at most one may be cut", label, cut));
    return cut;
  endfunction

  // Share of wn's link cycles that carried data over the next few cycles
  task automatic keep_busy(string label, output real busy);
    longint phits;
    longint edges;
    phits = env.link[KEEP_OUTPUT].data_phits;
    edges = env.link[KEEP_OUTPUT].tx_edges;
    keep_cycles(KEEP_BUSY_CYCLES);
    busy = 100.0 * real'(env.link[KEEP_OUTPUT].data_phits - phits) / real'(env.link[KEEP_OUTPUT].tx_edges - edges);
    if (busy < KEEP_BUSY_PCT) begin
      env.error($sformatf("exchange_keep: wn carried data in %0.1f%% of its link cycles before %s", busy, label));
    end
  endtask

  task automatic exchange_keep_steps();
    string kind;
    string label;
    string previous;
    real request_time;
    real busy;
    real busy_before;
    real lowest_busy;
    int requests;
    int waited;
    int cut;
    int cuts[2];
    int delivered;
    configure(HOME, 8'h00, 8'h00, 2'd2);
    env.note("exchange_keep: xp, zp and the NIC keep wn busy while its neighbour starts credit exchanges");
    env.mode = MODE_IDLE;
    env.link[0].interleave = 1'b0;
    env.link[4].interleave = 1'b0;
    env.link[KEEP_OUTPUT].hold_budget = 0;
    keep_open.delete();
    foreach (keep_sent[s]) keep_sent[s] = 0;
    keep_delivered = 0;
    cuts = '{0, 0};
    lowest_busy = 100.0;

    // Outputs carry data only once the router's transmitters have their answers after a core reset
    keep_cycles(300);

    for (int k = 0; k <= KEEP_EXCHANGES; k++) begin
      if (k % 2 == 0) begin
        kind = "WANT";
      end else begin
        kind = "bit error";
      end
      label = k == KEEP_EXCHANGES ? "the drain" : $sformatf("%s %0d", kind, k / 2 + 1);
      keep_busy(label, busy);
      if (busy < lowest_busy) lowest_busy = busy;

      // The previous exchange made one request, and every packet that started before it has
      // arrived whole or was cut there
      if (k > 0) begin
        if (env.link[KEEP_OUTPUT].requests_seen != requests + 1) begin
          env.error($sformatf("exchange_keep: %s gave %0d RESYNC_REQs on wn, expected one", previous,
                              env.link[KEEP_OUTPUT].requests_seen - requests));
        end
        cut = keep_settle(previous, request_time);
        cuts[(k - 1) % 2] += cut;
        env.note($sformatf("exchange_keep: %s, wn busy %0.1f%% before it, RESYNC_REQ %0d cycles after it, %0d packets for wn delivered since, %0d cut",
                           previous, busy_before, waited, keep_delivered - delivered, cut));
      end
      if (k == KEEP_EXCHANGES) break;

      // Start the exchange and wait for the router's request
      busy_before = busy;
      requests = env.link[KEEP_OUTPUT].requests_seen;
      delivered = keep_delivered;
      if (k % 2 == 0) begin
        env.link[KEEP_OUTPUT].send_want();
      end else begin
        env.link[KEEP_OUTPUT].return_flip_bit = k % 7;
      end
      waited = 0;
      while (env.link[KEEP_OUTPUT].requests_seen == requests && waited < 300) begin
        keep_cycles(1);
        waited++;
      end
      request_time = $realtime;
      if (env.link[KEEP_OUTPUT].requests_seen == requests) begin
        env.error($sformatf("exchange_keep: no RESYNC_REQ on wn within %0d cycles of %s", waited, label));
      end

      // Keep the traffic up until the next exchange, a few hundred cycles later
      keep_cycles(300 + 23 * k - waited - KEEP_BUSY_CYCLES);
      previous = label;
    end

    // Drain, after which every packet must have arrived
    env.note("exchange_keep: sources stop");
    wait_sources(2000);
    wait_quiet(300, 4000);
    void'(keep_settle("the drain", $realtime));
    env.note($sformatf("exchange_keep: %0d packets for wn delivered, %0d cut by a WANT and %0d by a bit error, wn busy at least %0.1f%% ahead of each exchange",
                       keep_delivered, cuts[0], cuts[1], lowest_busy));
    if (cuts[0] + cuts[1] == 0) env.error("exchange_keep: no exchange cut a packet, so no hold met a packet in progress");
    env.link[KEEP_OUTPUT].hold_budget = HOLD_LOSSES;
  endtask

  task automatic test_exchange_keep();
    exchange_keep_steps();
    finish_run();
  endtask

  // Two routes of zp in consecutive core cycles. The histories wn wn wn wn (0x7777) and wn wn wn
  // zn (0x7775) index the pattern table entries 0x00 and 0x02 under the same tag, 0x77. A round
  // trains 0x00 toward wn, then sends a packet to zn on VC 0 and one to wp on VC 1 whose H0s and
  // H1s alternate in four consecutive link cycles, so their routes are computed in consecutive
  // core cycles. The route to wp updates 0x02 and must train from a read of 0x02, never from the
  // read of 0x00 that is still held. Four packets bring the history back to wn wn wn zn, and a
  // probe to zn with its H1 ten link cycles late then reads 0x02.
  localparam int PAIR_INPUT = 4;
  localparam int PAIR_ROUNDS = 4;

  // Time of the latest core clock edge
  real core_edge_ns;

  always @(posedge core_clk) core_edge_ns = $realtime;

  // Return on a receive edge of zp that falls 0.30 to 0.42 ns after a core edge. Each receive
  // edge falls 111 ps later in the core cycle than the one before, so one of nine does.
  task automatic align_pair_input();
    real offset;
    int edges;
    edges = 0;
    do begin
      @(posedge rx_clk[PAIR_INPUT]);
      offset = $realtime - core_edge_ns;
      edges++;
    end while ((offset < 0.30 || offset >= 0.42) && edges < 16);
  endtask

  // A packet from zp. A packet to zn needs no hop in w, and its direction bits allow only the
  // given w port, so the veto stops every other prediction of that port.
  function automatic rtr_tb_packet pair_packet(int out_port, int length, int vc, int w_port);
    rtr_tb_packet p;
    p = env.route_packet(PAIR_INPUT, out_port, length, vc, TYPE_DATA);
    if (out_port == 5) begin
      p.clean[1][15:12] = env.target.coord[15:12];
      p.clean[0][H0_DIRECTION_LSB + 6] = w_port == 6;
      p.clean[0][H0_DIRECTION_LSB + 7] = w_port == 7;
      p.received[0] = p.clean[0];
      p.received[1] = p.clean[1];
    end
    return p;
  endfunction

  function automatic void pair_routes(int routes[$]);
    foreach (routes[k]) env.send(pair_packet(routes[k], 2, 0, -1));
  endfunction

  task automatic pair_settle();
    wait_sources(2000);
    wait_quiet(64, 4000);
  endtask

  // One round. After zn zn zn wn (0x5557), the next route updates entry 0x02 under the tag 0x55,
  // so the route to wp that later comes from wn wn wn zn misses there. The mirror round sends a
  // lone packet to wp from wn wn wn zn first, which leaves {wp, 1} for the pair to raise, and its
  // probe allows wp instead of wn. The pair starts `offset` link cycles after an edge at a fixed
  // phase of the core clock.
  task automatic pair_round(int offset, bit mirror, output rtr_tb_packet probe);
    rtr_tb_packet first;
    rtr_tb_packet second;
    real period;

    // Move entry 0x02 to another tag
    pair_routes('{5, 5, 5, 7});

    // Seed entry 0x02 with {wp, 1}
    if (mirror) pair_routes('{7, 7, 7, 5, 6});

    // Train wn wn wn wn toward wn
    pair_routes('{7, 7, 7, 7, 7, 7, 7, 7});
    pair_settle();

    // Send the pair as H0 VC 0, H0 VC 1, H1 VC 0, H1 VC 1
    align_pair_input();
    first = pair_packet(5, 2, 0, -1);
    first.gap[0] = offset;
    second = pair_packet(6, 2, 1, -1);
    second.gap[0] = offset + 1;
    env.send(first);
    env.send(second);
    pair_settle();
    period = env.clock_period[RX_CLOCK + PAIR_INPUT];
    if ($rtoi((second.t_first - first.t_first) / period + 0.5) != 1 ||
        $rtoi((first.t_last - first.t_first) / period + 0.5) != 2 ||
        $rtoi((second.t_last - first.t_first) / period + 0.5) != 3) begin
      env.error($sformatf("predict_pair: %s and %s did not alternate in four consecutive link cycles",
                          first.describe(), second.describe()));
    end

    // Restore wn wn wn zn, then probe from an idle VC
    pair_routes('{7, 7, 7, 5});
    pair_settle();
    probe = pair_packet(5, 5, 0, mirror ? 6 : 7);
    probe.gap[1] = 10;
    env.send(probe);
    pair_settle();
  endtask

  task automatic predict_pair_steps();
    rtr_tb_packet probe;
    string fate;
    configure(HOME, 8'hFF, 8'h00, 2'd2);
    env.note("predict_pair: zp computes two routes in consecutive core cycles, then probes the entry that the second trained");
    env.link[PAIR_INPUT].interleave = 1'b1;

    // Wait out the 256 writes that clear the pattern table after a core reset
    cycles(256);

    // Entry 0x02 holds {wp, 1}, so the probe must wait for its route
    for (int round = 0; round < PAIR_ROUNDS; round++) begin
      pair_round(2 * round, 1'b0, probe);
      fate = probe.fragments > 0 ? $sformatf("killed on %s", port_name(probe.fragment_port)) : "no KILL";
      env.note($sformatf("predict_pair: round %0d, pair %0d link cycles after the aligned edge, probe %s", round,
                         2 * round, fate));
      if (probe.fragments > 0 || probe.state != PKT_DELIVERED) begin
        env.error($sformatf("predict_pair: %s was speculated or lost, although wn wn wn zn was trained only toward wp (%s)",
                            probe.describe(), fate));
      end
    end

    // Entry 0x02 holds {wp, 2}, so the probe must be predicted toward wp
    pair_round(0, 1'b1, probe);
    fate = probe.fragments > 0 ? $sformatf("killed on %s", port_name(probe.fragment_port)) : "no KILL";
    env.note($sformatf("predict_pair: mirror round, probe %s", fate));
    if (probe.fragments == 0 || probe.fragment_port != 6 || probe.state != PKT_DELIVERED) begin
      env.error($sformatf("predict_pair: %s was not predicted toward wp after the pair raised its entry (%s)",
                          probe.describe(), fate));
    end
  endtask

  task automatic test_predict_pair();
    predict_pair_steps();
    finish_run();
  endtask

  // A comma-separated list runs tests that end drained one after another in one simulation, and
  // the checks of the end of a run once after the last
  task automatic chain_tests(string list);
    string names[$];
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    if (names.size() < 2) begin
      env.error($sformatf("unknown test %s", list));
      finish_run();
      return;
    end
    foreach (names[i]) begin
      case (names[i])
        "kill_order": kill_order_steps();
        "resync_kill": resync_kill_steps();
        "exchange_keep": exchange_keep_steps();
        "predict_pair": predict_pair_steps();
        default: env.error($sformatf("test %s cannot run in a list", names[i]));
      endcase
    end
    finish_run();
  endtask

  task automatic test_reset_core();
    real lowest;
    int seen;
    configure(HOME, 8'hFF, 8'h00, 2'd2);
    measure(150, 400, "before", lowest);
    rate_before = env.rate;
    traffic(MODE_MIXED, 1'b1);
    env.nic_percent = 15;
    cycles(400);
    reset_core(30.0);
    traffic(MODE_MIXED, 1'b1);
    cycles(400);

    // The router's request on yn is answered only after the next core reset, and wp's repeated
    // request is in flight when it comes. Neither answer may complete an exchange after it.
    seen = env.link[3].requests_seen;
    env.link[3].send_want();
    wait_request(3, seen, 600);
    env.clock_running[RX_CLOCK + 3] = 1'b0;
    env.link[6].start_exchange("bench request");
    cycles(2);
    env.link[6].start_exchange("bench repeat");
    fork
      begin
        #80.0;
        env.clock_running[RX_CLOCK + 3] = 1'b1;
      end
    join_none
    reset_core(2.5);
    measure(150, 400, "after", lowest);
    compare_rates("the core resets");
    stale_check();
    fill_check();
    finish_run();
  endtask

  // Each input learns the history A A B A toward F. On the x, y and z inputs A is straight
  // through, B the turn into the next dimension and F the opposite direction there. On the w
  // inputs A is the NIC and B and F are straight through. The history indexes (A ^ B) << 4, which
  // no route after a core reset touches before the fourth, because the history restarts from zero.
  // A probe that repeats the history and goes to A, with its H1 late, must be predicted toward F
  // before a core reset and must not be after it. The probes go 64 link cycles apart, after every
  // input has finished its training, because a probe that waits for a busy output is refuted
  // before its grant.
  task automatic stale_program(int source, bit train, int offset, output rtr_tb_packet probe);
    int route_a;
    int route_b;
    int trained;
    rtr_tb_packet p;
    if (port_dim(source) < 3) begin
      route_a = source ^ 1;
      route_b = 2 * (port_dim(source) + 1);
      trained = route_b + 1;
    end else begin
      route_a = PORT_NIC;
      route_b = source ^ 1;
      trained = source ^ 1;
    end
    for (int round = 0; round < (train ? 5 : 1); round++) begin
      env.send(env.route_packet(source, route_a, 2, 0, TYPE_DATA));
      env.send(env.route_packet(source, route_a, 2, 0, TYPE_DATA));
      env.send(env.route_packet(source, route_b, 2, 0, TYPE_DATA));
      env.send(env.route_packet(source, route_a, 2, 0, TYPE_DATA));
      if (train && round < 4) env.send(env.route_packet(source, trained, 2, 0, TYPE_DATA));
    end
    p = env.route_packet(source, route_a, 6, 0, TYPE_DATA);
    p.clean[0][H0_DIRECTION_LSB + trained] = 1'b1;
    p.received[0] = p.clean[0];
    p.gap[0] = 6 + offset;
    p.gap[1] = 8;
    env.send(p);
    probe = p;
  endtask

  task automatic stale_check();
    rtr_tb_packet trained_probe[8];
    rtr_tb_packet cleared_probe[8];
    env.mode = MODE_IDLE;
    wait_sources(4000);
    wait_quiet(200, 6000);
    env.note("reset: every input learns a history, then a core reset must clear it");
    for (int s = 0; s < 8; s++) stale_program(s, 1'b1, 64 * s, trained_probe[s]);
    wait_sources(4000);
    wait_quiet(200, 6000);
    reset_core(2.5);
    for (int s = 0; s < 8; s++) stale_program(s, 1'b0, 64 * s, cleared_probe[s]);
    wait_sources(4000);
    wait_quiet(200, 6000);
    for (int s = 0; s < 8; s++) begin
      if (trained_probe[s].fragments == 0) begin
        env.error($sformatf("%s: %s was not predicted before the core reset", port_name(s), trained_probe[s].describe()));
      end
      if (cleared_probe[s].fragments > 0) begin
        env.error($sformatf("%s: %s was predicted from a table entry that the core reset cleared", port_name(s),
                            cleared_probe[s].describe()));
      end
    end
    env.note("reset: each history was predicted before the core reset and not after it");
  endtask

  // Resets land on a saturated link, so its first cycle after the reset carries a transfer
  task automatic saturate(int count);
    env.mode = MODE_IDLE;
    wait_sources(4000);
    traffic(MODE_STRAIGHT, 1'b0);
    cycles(count);
  endtask

  task automatic test_reset_rx();
    real lowest;
    configure(HOME, 8'hFF, 8'h00, 2'd2);
    measure(150, 400, "before", lowest);
    rate_before = env.rate;
    traffic(MODE_MIXED, 1'b0);
    env.nic_percent = 15;
    cycles(300);
    saturate(120);
    reset_rx(0, 25.0, 1'b0);
    traffic(MODE_MIXED, 1'b0);
    cycles(150);
    saturate(120);
    reset_rx(5, 15.0, 1'b1);
    traffic(MODE_MIXED, 1'b0);
    cycles(150);
    saturate(120);
    reset_rx(6, 1.0, 1'b0);
    traffic(MODE_MIXED, 1'b0);
    cycles(150);
    saturate(120);
    env.link[1].withhold_wants = 5;
    reset_rx(1, 10.0, 1'b0);
    measure(150, 400, "after", lowest);
    compare_rates("the receive resets");
    fill_check();
    finish_run();
  endtask

  task automatic test_reset_tx();
    real lowest;
    configure(HOME, 8'hFF, 8'h00, 2'd2);
    measure(150, 400, "before", lowest);
    rate_before = env.rate;
    traffic(MODE_MIXED, 1'b0);
    env.nic_percent = 15;
    cycles(300);
    saturate(120);
    reset_tx(2, 25.0, 1'b0);
    traffic(MODE_MIXED, 1'b0);
    cycles(150);
    saturate(120);
    reset_tx(7, 25.0, 1'b1);
    traffic(MODE_MIXED, 1'b0);
    cycles(150);
    saturate(120);
    reset_tx(4, 1.0, 1'b0);
    traffic(MODE_MIXED, 1'b0);
    cycles(150);
    saturate(120);
    reset_tx(3, 10.0, 1'b0);
    traffic(MODE_MIXED, 1'b0);
    cycles(150);
    saturate(120);
    tx_clock_stop(0);
    measure(150, 400, "after", lowest);
    compare_rates("the transmit resets");
    fill_check();
    finish_run();
  endtask

  task automatic test_credits();
    real lowest;
    int seen;
    configure(HOME, 8'hFF, 8'h00, 2'd2);
    measure(150, 400, "before", lowest);
    rate_before = env.rate;
    traffic(MODE_MIXED, 1'b0);
    env.nic_percent = 20;

    env.note("credits: every neighbour stops consuming, then half consume slowly");
    foreach (env.link[i]) env.link[i].stall = 1'b1;
    env.nic.stall[0] = 1'b1;
    env.nic.stall[1] = 1'b1;
    cycles(350);
    foreach (env.link[i]) env.link[i].stall = 1'b0;
    env.nic.stall[0] = 1'b0;
    env.nic.stall[1] = 1'b0;
    for (int i = 0; i < 8; i += 2) env.link[i].consume_percent = 30;
    cycles(350);
    foreach (env.link[i]) env.link[i].consume_percent = 100;

    env.note("credits: WANT from yn, RESYNC_REQ lost on zp and corrupted on wp");
    env.link[3].send_want();
    env.link[4].lose_next_request = 1'b1;
    env.link[4].send_want();
    env.link[6].corrupt_next_request = 1'b1;
    env.link[6].send_want();
    cycles(650);

    env.note("credits: ANSWER lost on xn and corrupted on xp, in both directions on yp and zn");
    env.link[1].drop_next_answer_out = 1'b1;
    env.link[1].send_want();
    env.link[0].corrupt_next_answer_out = 1'b1;
    env.link[0].send_want();
    env.link[2].drop_next_answer_in = 1'b1;
    env.link[2].start_exchange("bench request");
    env.link[5].corrupt_next_answer_in = 1'b1;
    env.link[5].start_exchange("bench request");
    cycles(650);
    wait_links(3000, "the credit faults");
    if (env.link[4].requests_seen < 2 || env.link[1].requests_seen < 2) begin
      env.error("credits: the router did not repeat a lost request");
    end

    env.note("credits: wn's answer held past the router's time-out, zp's request repeated at once");
    seen = env.link[7].requests_seen;
    env.link[7].send_want();
    wait_request(7, seen, 600);
    void'(env.scoreboard.open_window(WINDOW_OUTPUT, 7, HOLD_LOSSES, "answer held past the time-out"));
    env.link[7].delay_messages = 650;
    env.link[4].start_exchange("bench request");
    cycles(3);
    env.link[4].start_exchange("bench repeat");
    cycles(800);
    wait_links(3000, "the held answer");
    if (env.link[7].requests_seen < seen + 2) env.error("credits: wn's request was not repeated after the time-out");

    overtake();

    measure(150, 400, "after", lowest);
    compare_rates("the credit faults");
    fill_check();
    finish_run();
  endtask

  // Four 16-phit packets from xp take every credit of xn's VC 0, and the fifth waits at the head
  // of xp's VC 0 for far longer than the request hold. Two-phit packets on xp's VC 1 then go to
  // the NIC, which adds no crossing of its own. The first must leave as one timed beforehand from
  // the idle input, and the second, sent right behind it, waits for the hold of the request that
  // returns to VC 0. Prediction is off at xp, so every request waits for its route.
  task automatic overtake();
    rtr_tb_packet idle;
    rtr_tb_packet first;
    rtr_tb_packet second;
    int waited;
    real idle_cycles;
    real first_cycles;
    real gap;
    env.mode = MODE_IDLE;
    wait_sources(4000);
    wait_quiet(200, 6000);
    configure(HOME, 8'hFE, 8'h00, 2'd2);

    // Time a packet from the idle input
    idle = env.route_packet(0, PORT_NIC, 2, 1, TYPE_DATA);
    env.send(idle);
    wait_sent(idle, 2000);
    waited = 0;
    while (idle.state != PKT_DELIVERED && waited < 400) begin
      cycles(4);
      waited += 4;
    end
    idle_cycles = (idle.t_done - idle.t_last) / period_ns;

    // Leave xp's VC 0 waiting for xn
    env.note("credits: xn stops consuming, xp's VC 0 waits for it and VC 1 goes to the NIC");
    env.link[1].stall = 1'b1;
    for (int k = 0; k < 6; k++) env.send(env.route_packet(0, 1, 16, 0, TYPE_DATA));
    waited = 0;
    while (env.link[1].occupancy[0] < VC_SLOTS && waited < 2000) begin
      cycles(8);
      waited += 8;
    end
    if (env.link[1].occupancy[0] < VC_SLOTS) env.error("credits: xn's VC 0 did not fill");
    cycles(100);

    // Pass the waiting VC twice, back to back
    first = env.route_packet(0, PORT_NIC, 2, 1, TYPE_DATA);
    second = env.route_packet(0, PORT_NIC, 2, 1, TYPE_DATA);
    env.send(first);
    env.send(second);
    wait_sent(second, 2000);
    waited = 0;
    while (second.state != PKT_DELIVERED && waited < 400) begin
      cycles(4);
      waited += 4;
    end

    // Compare with the idle input and with the hold
    if (idle.state != PKT_DELIVERED || first.state != PKT_DELIVERED || second.state != PKT_DELIVERED) begin
      env.error($sformatf("credits: a two-phit packet from xp's VC 1 did not reach the NIC (states %0d %0d %0d)",
                          idle.state, first.state, second.state));
    end else begin
      first_cycles = (first.t_done - first.t_last) / period_ns;
      gap = (second.t_done - first.t_done) / period_ns;
      env.note($sformatf("credits: tail to NIC in %0.1f cycles from the idle input and %0.1f past the waiting VC, next packet %0.1f cycles later",
                         idle_cycles, first_cycles, gap));
      if (first_cycles > idle_cycles + CROSSING_SLACK_CYCLES) begin
        env.error($sformatf("credits: %s waited %0.1f cycles behind xp's VC 0, against %0.1f from the idle input",
                            first.describe(), first_cycles, idle_cycles));
      end
      if (gap < PASSING_GAP_CYCLES - 0.5 || gap > PASSING_GAP_CYCLES + 0.5) begin
        env.error($sformatf("credits: %s arrived %0.1f cycles after the packet ahead of it, expected %0d (a request hold of %0d cycles)",
                            second.describe(), gap, PASSING_GAP_CYCLES, REQUEST_HOLD_CYCLES));
      end
    end
    env.link[1].stall = 1'b0;
    configure(HOME, 8'hFF, 8'h00, 2'd2);
  endtask

  // With requests stalled at the ejection, xp sends 96 two-phit requests to the NIC. The
  // 128-entry ejection buffer takes 64 and xp's VC 0 the other 32, so every packet must leave the
  // neighbour and its last credit for that VC must be spent.
  task automatic nic_fill();
    env.mode = MODE_IDLE;
    wait_sources(6000);
    wait_quiet(200, 6000);
    env.note("nic_class: requests stall while xp fills the request ejection buffer and its own VC 0");
    env.nic.stall[0] = 1'b1;
    repeat (96) env.send(env.route_packet(0, PORT_NIC, 2, 0, TYPE_DATA));
    wait_sources(1500);
    cycles(100);
    if (env.link[0].credits[0] != 0) begin
      env.error($sformatf("nic_class: xp's neighbour still holds %0d credits of VC 0 with the buffers full",
                          env.link[0].credits[0]));
    end
    env.nic.stall[0] = 1'b0;
  endtask

  // The router holds 129 request phits for a stalled NIC. xp sends requests of 127 phits and,
  // once they have left its VC 0, one more of two phits, which must then leave as well. Between
  // the steps the NIC output moves nothing, so the last request is admitted by the free count alone.
  task automatic nic_exact_fill();
    env.mode = MODE_IDLE;
    wait_sources(6000);
    wait_quiet(200, 6000);
    env.note("nic_class: requests stall while xp sends 127 request phits and then 2 more");
    env.nic.stall[0] = 1'b1;
    env.send(env.route_packet(0, PORT_NIC, 3, 0, TYPE_DATA));
    repeat (62) env.send(env.route_packet(0, PORT_NIC, 2, 0, TYPE_DATA));
    wait_sources(1500);
    wait_quiet(200, 2000);
    if (env.link[0].credits[0] != VC_SLOTS) begin
      env.error($sformatf("nic_class: xp's VC 0 keeps %0d phits with 127 request phits at the stalled NIC",
                          VC_SLOTS - env.link[0].credits[0]));
    end
    env.send(env.route_packet(0, PORT_NIC, 2, 0, TYPE_DATA));
    wait_sources(1500);
    wait_quiet(200, 2000);
    if (env.link[0].credits[0] != VC_SLOTS) begin
      env.error($sformatf("nic_class: xp's VC 0 keeps %0d phits, so the stalled NIC output took fewer than 129",
                          VC_SLOTS - env.link[0].credits[0]));
    end
    env.nic.stall[0] = 1'b0;
  endtask

  // Phits that a class takes at full rate from empty while it is not read
  function automatic int unread_fill();
    return INJECT_SLOTS - 2 + env.nic.offer_lag;
  endfunction

  // Each class in turn fills its injection buffer with packets for xp, whose neighbour has stopped
  // consuming, so the class moves the 64 credits of xp's VC and then fills its own buffer unread.
  // Its ready must then stay low, and packets of the other class for yp must still go.
  task automatic inject_fill();
    longint start;
    longint taken;
    longint other_start;
    int low;
    int waited;
    rtr_tb_packet p;
    rtr_tb_packet other[$];
    env.mode = MODE_IDLE;
    for (int c = 0; c < 2; c++) begin
      wait_sources(6000);
      wait_quiet(200, 6000);
      env.note($sformatf("nic_class: class %0d fills its injection buffer toward the stalled xp", c));
      env.link[0].stall = 1'b1;
      start = env.nic.inject_phits[c];
      repeat (14) env.send(env.route_packet(PORT_NIC, 0, 16, c, TYPE_DATA));

      // Wait until the ready has stayed low for 64 cycles
      low = 0;
      waited = 0;
      while (low < 64 && waited < 1000) begin
        cycles(1);
        waited++;
        low = env.nic.inj_ready_seen[c] ? 0 : low + 1;
      end
      taken = env.nic.inject_phits[c] - start;
      env.note($sformatf("nic_class: class %0d took %0d phits before its ready stayed low", c, taken));
      if (low < 64) env.error($sformatf("nic: class %0d ready does not stay low with its buffer full", c));
      if (taken != VC_SLOTS + unread_fill()) begin
        env.error($sformatf("nic: class %0d took %0d phits, not the %0d credits ahead of it and the %0d of its unread buffer on the N-%0d rule",
                            c, taken, VC_SLOTS, unread_fill(), env.nic.offer_lag));
      end

      // Send the other class through while this one stays full
      other_start = env.nic.inject_phits[1 - c];
      other.delete();
      repeat (8) begin
        p = env.route_packet(PORT_NIC, 2, 8, 1 - c, TYPE_DATA);
        env.send(p);
        other.push_back(p);
      end
      waited = 0;
      while (waited < 400 && other[$].state != PKT_DELIVERED) begin
        cycles(1);
        waited++;
        if (env.nic.inj_ready_seen[c]) begin
          env.error($sformatf("nic: class %0d ready rose while its buffer was full", c));
          break;
        end
      end
      if (other[$].state != PKT_DELIVERED) begin
        env.error($sformatf("nic: class %0d waits behind the full class %0d (%0d of 64 phits taken)", 1 - c, c,
                            env.nic.inject_phits[1 - c] - other_start));
      end
      env.link[0].stall = 1'b0;
    end
  endtask

  // A NIC packet whose tail does not come on the phit that its H0 length gives is dropped, the
  // one that runs past 16 phits included, and the next packet of its class is delivered.
  task automatic nic_framing();
    rtr_tb_packet p;
    rtr_tb_packet next[2];
    int lengths[2];
    lengths = '{20, 5};
    env.mode = MODE_IDLE;
    wait_sources(6000);
    wait_quiet(200, 6000);
    env.note("nic_class: NIC packets of 20 and 5 phits whose H0 gives 16 and 8");
    foreach (lengths[k]) begin
      p = env.route_packet(PORT_NIC, PORT_NIC, lengths[k] > 16 ? 16 : 8, k, TYPE_DATA);
      while (p.clean.size() < lengths[k]) begin
        p.clean.push_back({32'(env.rng.next()), 8'(p.clean.size()), 24'(p.id)});
        p.received.push_back(p.clean[$]);
        p.fault.push_back(FAULT_NONE);
        p.fault_bit.push_back(0);
        p.gap.push_back(0);
      end
      p.length = lengths[k];
      p.misframed = 1'b1;
      env.send(p);
      next[k] = env.route_packet(PORT_NIC, PORT_NIC, 4, k, TYPE_DATA);
      env.send(next[k]);
    end
    wait_sources(2000);
    wait_quiet(200, 2000);
    foreach (next[k]) begin
      if (next[k].state != PKT_DELIVERED) begin
        env.error($sformatf("nic: %s behind a misframed packet was not delivered", next[k].describe()));
      end
    end
  endtask

  task automatic test_nic_class();
    longint start_phits;
    longint start_inject;
    real response_rate;
    configure(HOME, 8'hFF, 8'h00, 2'd2);
    env.note("nic_class: requests stall at the NIC ejection while responses flow");
    env.length_min = 2;
    env.length_max = 12;
    traffic(MODE_NIC, 1'b0);
    cycles(300);
    env.nic.stall[0] = 1'b1;
    cycles(500);
    start_phits = env.nic.eject_phits[1];
    start_inject = env.nic.inject_phits[1];
    cycles(900);
    response_rate = 100.0 * real'(env.nic.eject_phits[1] - start_phits) / 900.0;
    env.note($sformatf("nic_class: responses take %0.1f%% of the ejection cycles while requests stall",
                       response_rate));
    if (response_rate < 40.0) env.error("nic_class: responses are held up behind stalled requests");
    if (env.nic.inject_phits[1] == start_inject) env.error("nic_class: response injection stopped");
    env.nic.stall[0] = 1'b0;
    nic_fill();
    nic_exact_fill();
    inject_fill();
    nic_framing();

    // Sign-off takes twelve runs at most, so this run also makes the unread fills of inj_fill
    unread_fills();
    finish_run();
  endtask

  // Phits of class c that xp's neighbour holds
  function automatic int xp_held(int c);
    int held;
    held = 0;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (vc_class(v) == c) held += env.link[0].occupancy[v];
    end
    return held;
  endfunction

  // xp's neighbour stops consuming and takes 64 phits of each class in the fill first, so the
  // router reads nothing of that class while the NIC fills its injection buffer at full rate on
  // the given rule. The ready of each cycle must follow the count of the cycle before, where a
  // phit offered in cycle k is counted from cycle k + 2. Once the ready has stayed low, the stall
  // is released, and the scoreboard checks that every packet arrives whole, once and in order.
  task automatic inject_unread(int lag, int classes[$]);
    rtr_tb_packet_queue sent[2];
    rtr_tb_packet p;
    longint start[2];
    int offered[2][FILL_CYCLES];
    bit ready[2][FILL_CYCLES];
    bit ready_before[2];
    bit expected;
    bit mismatch[2];
    int held;
    int low[2];
    int taken;
    int delivered;
    int waited;
    int i;
    int c;
    bit settled;
    bit allowed;
    bit moved;
    string which;
    which = classes.size() == 1 ? $sformatf("class %0d", classes[0]) : "both classes";

    env.mode = MODE_IDLE;
    wait_sources(6000);
    wait_quiet(200, 6000);
    env.nic.offer_lag = lag;
    env.note($sformatf("inj_fill: %s on the N-%0d rule, xp's neighbour stops consuming and takes 64 phits of each",
                       which, lag));
    env.link[0].stall = 1'b1;

    // Send 64 phits of each class ahead, which use every credit of its VC at xp
    foreach (sent[k]) sent[k] = new();
    foreach (classes[k]) begin
      repeat (VC_SLOTS / 16) begin
        p = env.route_packet(PORT_NIC, 0, 16, classes[k], TYPE_DATA);
        env.send(p);
        sent[classes[k]].push_back(p);
      end
    end
    waited = 0;
    settled = 1'b0;
    while (!settled && waited < 1000) begin
      cycles(8);
      waited += 8;
      settled = 1'b1;
      foreach (classes[k]) if (xp_held(classes[k]) < VC_SLOTS) settled = 1'b0;
    end
    foreach (classes[k]) begin
      if (xp_held(classes[k]) != VC_SLOTS) begin
        env.error($sformatf("inj_fill: xp's neighbour holds %0d phits of class %0d, not %0d", xp_held(classes[k]),
                            classes[k], VC_SLOTS));
      end
    end
    cycles(16);

    // Fill at full rate and follow the count
    env.note($sformatf("inj_fill: %s fill at full rate while nothing is read", which));
    foreach (classes[k]) begin
      repeat (14) begin
        p = env.route_packet(PORT_NIC, 0, 12, classes[k], TYPE_DATA);
        env.send(p);
        sent[classes[k]].push_back(p);
      end
    end
    for (int k = 0; k < 2; k++) begin
      start[k] = env.nic.inject_phits[k];
      ready_before[k] = env.nic.inj_ready_seen[k];
      low[k] = 0;
      mismatch[k] = 1'b0;
    end
    i = 0;
    settled = 1'b0;
    while (!settled && i < FILL_CYCLES) begin
      cycles(1);
      moved = 1'b0;
      for (int k = 0; k < 2; k++) begin
        offered[k][i] = int'(env.nic.inject_phits[k] - start[k]);
        ready[k][i] = env.nic.inj_ready_seen[k];
        if (offered[k][i] != (i > 0 ? offered[k][i - 1] : 0)) moved = 1'b1;
      end
      settled = 1'b1;
      foreach (classes[k]) begin
        c = classes[k];
        held = i >= 4 ? offered[c][i - 4] : 0;
        expected = held <= INJECT_READY_LIMIT;
        if (ready[c][i] != expected && !mismatch[c]) begin
          mismatch[c] = 1'b1;
          env.error($sformatf("inj_fill: class %0d ready is %0d after a cycle in which its unread buffer held %0d phits",
                              c, ready[c][i], held));
        end
        if (lag == 2) begin
          allowed = i > 0 ? ready[c][i - 1] : ready_before[c];
        end else begin
          allowed = ready[c][i];
        end
        if (allowed && !moved && env.class_backlog(PORT_NIC, c[0]) > 0) begin
          env.error($sformatf("inj_fill: the NIC held back class %0d in a cycle that the N-%0d rule allows", c, lag));
        end
        low[c] = ready[c][i] ? 0 : low[c] + 1;
        if (low[c] < 64) settled = 1'b0;
      end
      i++;
    end

    // Check the fill
    foreach (classes[k]) begin
      c = classes[k];
      taken = int'(env.nic.inject_phits[c] - start[c]);
      env.note($sformatf("inj_fill: class %0d took %0d phits on the N-%0d rule before its ready stayed low",
                         c, taken, lag));
      if (low[c] < 64) env.error($sformatf("inj_fill: class %0d ready does not stay low while nothing is read", c));
      if (classes.size() == 1 && taken != unread_fill()) begin
        env.error($sformatf("inj_fill: class %0d took %0d phits from empty while nothing was read, expected %0d on the N-%0d rule",
                            c, taken, unread_fill(), lag));
      end
      if (taken > INJECT_SLOTS) begin
        env.error($sformatf("inj_fill: class %0d took %0d phits, more than its %0d-phit buffer holds",
                            c, taken, INJECT_SLOTS));
      end
    end

    // Release xp and drain
    env.note("inj_fill: xp's neighbour consumes again");
    env.link[0].stall = 1'b0;
    wait_sources(4000);
    wait_quiet(200, 6000);
    foreach (classes[k]) begin
      c = classes[k];
      delivered = 0;
      foreach (sent[c].items[n]) begin
        p = sent[c].items[n];
        if (p.state == PKT_DELIVERED) begin
          delivered++;
        end else begin
          env.error($sformatf("inj_fill: %s was not delivered", p.describe()));
        end
      end
      env.note($sformatf("inj_fill: class %0d delivered %0d of %0d packets at xp", c, delivered, sent[c].size()));
    end
  endtask

  // Unread fills of each class alone and of both, on the N-2 rule and then on the N-1 rule
  task automatic unread_fills();
    int classes[$];
    for (int lag = 2; lag >= 1; lag--) begin
      for (int c = 0; c < 2; c++) begin
        classes = '{c};
        inject_unread(lag, classes);
      end
      classes = '{0, 1};
      inject_unread(lag, classes);
    end
    env.nic.offer_lag = offer_lag;
  endtask

  task automatic test_inj_fill();
    configure(HOME, 8'hFF, 8'h00, 2'd2);
    unread_fills();
    finish_run();
  endtask

  // Each write waits for the marker behind it before the next, because a write from a link
  // input can wait behind other packets of its VC and one from the NIC behind the NIC's own
  task automatic test_config();
    rtr_tb_packet p;
    rtr_tb_packet q;
    router_config_t saved;
    logic [7:0] address[$];
    logic [31:0] data[$];
    configure(HOME, 8'h00, 8'h00, 2'd2);

    // Keep the ejection uncongested, so each write lands soon
    traffic(MODE_MIXED, 1'b0);
    env.nic_percent = 5;
    env.load_percent = 3;
    cycles(300);

    env.note("config: PREDICT_EN from the NIC during traffic");
    address = '{REG_PREDICT_EN};
    data = '{32'hFF};
    write_config(env.config_packet(PORT_NIC, 1, address, data, -1));
    cycles(500);

    env.note("config: PREDICT_THRESHOLD from input yp");
    address = '{REG_THRESHOLD};
    data = '{32'd1};
    write_config(env.config_packet(2, 1, address, data, -1));
    cycles(200);

    env.note("config: DATELINE from input zn");
    address = '{REG_DATELINE};
    data = '{32'h30};
    write_config(env.config_packet(5, 0, address, data, -1));
    cycles(300);

    // The marker behind the second packet also shows that the first has landed
    env.note("config: a flagged write and a bad H1 from input xn, a packet for another router");
    address = '{REG_PREDICT_EN, REG_THRESHOLD};
    data = '{32'h00, 32'd3};
    p = env.config_packet(1, 1, address, data, 0);
    saved = env.target;
    address = '{REG_DATELINE};
    data = '{32'hFF};
    q = env.config_packet(1, 1, address, data, -1);
    env.add_fault(q, 1, FAULT_FLAG);
    q.config_write = 1'b0;
    env.target = saved;
    p.marker = q.marker;
    env.send(p, 1'b0);
    write_config(q);
    env.send(env.route_packet(PORT_NIC, 3, 4, 1, TYPE_CONFIG));
    cycles(300);

    env.note("config: new coordinates and an unknown address from the NIC");
    address = '{8'h7F, REG_COORD, REG_DATELINE};
    data = '{32'hFFFF_FFFF, 32'(MOVED), 32'h00};
    write_config(env.config_packet(PORT_NIC, 1, address, data, -1));
    cycles(800);

    // Send a short response packet right behind a long request packet, so both wait at the
    // decoder together. They write different registers, because their order is free. The
    // traffic pauses first, because a packet of its own between the two can keep them apart.
    env.mode = MODE_IDLE;
    wait_sources(6000);
    wait_quiet(200, 6000);
    env.note("config: DATELINE in a 16-phit request packet and COORD in a response packet behind it");
    address.delete();
    data.delete();
    for (int k = 0; k < 13; k++) begin
      address.push_back(8'h80 + 8'(k));
      data.push_back(32'hFFFF_FFFF);
    end
    address.push_back(REG_DATELINE);
    data.push_back(32'h0C);
    p = env.config_packet(PORT_NIC, 0, address, data, -1);
    env.send(p);
    wait_sent(p, 2000);
    address = '{REG_COORD};
    data = '{32'(HOME)};
    q = env.config_packet(PORT_NIC, 1, address, data, -1);
    env.send(q);
    traffic(MODE_MIXED, 1'b0);
    wait_landed(p);
    wait_landed(q);
    cycles(800);
    finish_run();
  endtask

  task automatic test_ppm();
    real lowest;
    configure(HOME, 8'hFF, 8'h00, 2'd2);
    env.note("ppm: xp..yn receive at +200 ppm, zp..wn at -200 ppm");
    for (int i = 0; i < 8; i++) env.clock_period[RX_CLOCK + i] = i < 4 ? 1.0 / 1.0002 : 1.0 / 0.9998;
    measure(200, 600, "ppm", lowest);
    if (lowest < 95.0) env.error($sformatf("ppm: a port delivers only %0.2f%%", lowest));
    env.note("ppm: the offsets swap during mixed traffic");
    traffic(MODE_MIXED, 1'b1);
    env.nic_percent = 10;
    cycles(300);
    for (int i = 0; i < 8; i++) env.clock_period[RX_CLOCK + i] = i < 4 ? 1.0 / 0.9998 : 1.0 / 1.0002;
    cycles(300);
    measure(200, 600, "ppm swapped", lowest);
    if (lowest < 95.0) env.error($sformatf("ppm: a port delivers only %0.2f%%", lowest));
    finish_run();
  endtask

  task automatic test_random();
    logic [7:0] address[$];
    logic [31:0] data[$];
    logic [15:0] coord;
    logic [7:0] predict_en;
    logic [7:0] dateline;
    logic [1:0] threshold;
    coord = 16'(env.rng.next());
    predict_en = 8'(env.rng.next());
    dateline = 8'(env.rng.next());
    threshold = 2'(env.rng.range(1, 3));
    configure(coord, predict_en, dateline, threshold);
    env.note($sformatf("random: seed %0d", seed));
    env.nic_percent = 12;
    env.stray_percent = 3;
    env.malformed_percent = 2;
    env.kill_percent = 3;
    env.flag_percent = 3;
    env.bit_error_percent = 1;
    env.gap_percent = 10;
    traffic(MODE_MIXED, 1'b1);
    for (int step = 0; step < 14; step++) begin
      foreach (env.link[i]) begin
        env.link[i].stall = env.rng.chance(10);
        env.link[i].consume_percent = env.rng.chance(30) ? env.rng.range(20, 90) : 100;
      end
      env.nic.ready_percent[0] = env.rng.chance(30) ? env.rng.range(10, 90) : 100;
      env.nic.ready_percent[1] = env.rng.chance(30) ? env.rng.range(10, 90) : 100;

      // Invert DATELINE early, so every output uses both VC sets. The write waits behind the
      // NIC's own backlog and the stalled ejection, so it can take a microsecond to land, and
      // the run goes on meanwhile. Its marker tells the scoreboard when it has.
      if (step == 2) begin
        address = '{REG_DATELINE};
        data = '{32'(~env.target.dateline)};
        env.send(env.config_packet(PORT_NIC, 1, address, data, -1));
        env.note("random: DATELINE inverted during traffic");
      end
      cycles(200);
    end
    vc_check = 1'b1;
    finish_run();
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    env.stopped = 1'b1;
    $display("[%9.1f ns] ERROR watchdog: the run did not finish", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    env = get_env();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("nic_offer_lag=%d", offer_lag)) offer_lag = 2;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    env.verbose = $test$plusargs("verbose");
    env.test = test;
    env.seed = seed;
    env.seed_generators(seed);
    env.nic.offer_lag = offer_lag;

    // Clocks: core from the plusarg, receive at +200 ppm, transmit at 1 GHz, scan at 250 MHz
    env.clock_period[CORE_CLOCK] = period_ns;
    env.clock_period[SCAN_CLOCK] = 4.0;
    for (int i = 0; i < 8; i++) begin
      env.clock_period[RX_CLOCK + i] = 1.0 / 1.0002;
      env.clock_period[TX_CLOCK + i] = 1.0;
    end
    core_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    $display("rtr_tb: test %s, seed %0d, core period %0.4f ns, %0d VCs, NIC offers on the N-%0d rule", test, seed,
             period_ns, NUM_VCS, offer_lag);
    if (offer_lag < 1 || offer_lag > 2) env.error($sformatf("+nic_offer_lag=%0d, and only 1 and 2 are rules", offer_lag));

    // The bench's CRC against the catalogue check value of CRC-8 (0xF4 over "123456789")
    if (crc8(128'h31_32_33_34_35_36_37_38_39, 72) != 8'hF4) env.error("bench CRC-8 is wrong");

    bring_up();
    case (test)
      "workload": test_workload();
      "predict": test_predict();
      "crc": test_crc();
      "reset_core": test_reset_core();
      "reset_rx": test_reset_rx();
      "reset_tx": test_reset_tx();
      "credits": test_credits();
      "nic_class": test_nic_class();
      "inj_fill": test_inj_fill();
      "config": test_config();
      "ppm": test_ppm();
      "random": test_random();
      "kill_order": test_kill_order();
      "resync_kill": test_resync_kill();
      "exchange_keep": test_exchange_keep();
      "predict_pair": test_predict_pair();
      default: chain_tests(test);
    endcase
  end

endmodule
