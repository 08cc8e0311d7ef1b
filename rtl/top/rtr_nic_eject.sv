// NIC ejection side

module rtr_nic_eject
  import rtr_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            xb_in_valid,
  input  logic [VCW-1:0]  xb_in_vc,
  input  logic            xb_in_tail,
  input  logic            xb_in_err,
  input  logic            xb_in_kill,
  input  logic [63:0]     xb_in_phit,
  output logic [1:0]      sa_tx_free,
  output logic [1:0][4:0] freed_count,
  input  logic [1:0]      nic_ej_ready,
  output logic            nic_ej_valid,
  output logic            nic_ej_class,
  output logic [63:0]     nic_ej_data,
  output logic            nic_ej_tail,
  output logic            nic_ej_error,
  output logic            cfg_wr_valid,
  output logic [7:0]      cfg_wr_addr,
  output logic [31:0]     cfg_wr_data
);

  // Classify the crossbar phit
  logic in_class;
  logic in_kill;
  logic data_phit;

  assign in_class = vc_class(xb_in_vc);
  assign in_kill = xb_in_valid && xb_in_kill;
  assign data_phit = xb_in_valid && !xb_in_kill;

  // Return a slot for every phit, because the NIC side never waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_tx_free <= '0;
    end else begin
      sa_tx_free <= {1'b0, xb_in_valid};
    end
  end

  // Sample NIC readies
  logic [1:0] ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= nic_ej_ready;
    end
  end

  // Staging heads seen by the output select
  logic [63:0] head_data [2];
  logic [1:0]  head_tail;
  logic [1:0]  head_err;
  logic [1:0]  head_nic;
  logic [1:0]  head_cfg;
  logic [1:0]  pop;

  // Ejection buffers by class
  for (genvar c = 0; c < 2; c++) begin : g_class
    logic [7:0]  wr_ptr;
    logic [7:0]  start_ptr;
    logic [7:0]  rd_ptr;
    logic        arrive;
    logic        kill_here;
    logic        buffer_full;
    logic [7:0]  fragment;
    logic        err_flags [128];
    logic        readable;
    logic        issue;
    logic [1:0]  occupancy;
    logic        inflight;
    logic        inflight_err;
    logic [63:0] read_data;

    assign arrive = data_phit && (in_class == 1'(c));
    assign kill_here = in_kill && (in_class == 1'(c));
    assign buffer_full = (wr_ptr[6:0] == rd_ptr[6:0]) && (wr_ptr[7] != rd_ptr[7]);
    assign fragment = wr_ptr - start_ptr;

    // Commit at the tail, rewind on a KILL
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_ptr <= '0;
        start_ptr <= '0;
      end else if (kill_here) begin
        wr_ptr <= start_ptr;
      end else if (arrive) begin
        wr_ptr <= wr_ptr + 8'd1;
        if (xb_in_tail) begin
          start_ptr <= wr_ptr + 8'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (arrive) begin
        err_flags[wr_ptr[6:0]] <= xb_in_err;
      end
    end

    // Read while two staging places are free or freeing
    assign readable = (start_ptr != rd_ptr);
    assign issue = readable && ((occupancy != 2'd2) || pop[c]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd_ptr <= '0;
        inflight <= 1'b0;
      end else begin
        rd_ptr <= rd_ptr + {7'd0, issue};
        inflight <= issue;
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        inflight_err <= err_flags[rd_ptr[6:0]];
      end
    end

    // Free one entry per read and the whole fragment on a KILL
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        freed_count[c] <= '0;
      end else begin
        freed_count[c] <= {4'd0, issue} + (kill_here ? fragment[4:0] : 5'd0);
      end
    end

    rtr_sram_128x64 u_sram (
      .clk     (clk),
      .wr_en   (arrive),
      .wr_addr (wr_ptr[6:0]),
      .wr_data (xb_in_phit),
      .rd_en   (issue),
      .rd_addr (rd_ptr[6:0]),
      .rd_data (read_data)
    );

    // Frame the read stream from the H0 length
    logic [3:0] index;
    logic [3:0] length;
    logic       config_pkt;
    logic       first;
    logic       last;
    logic       is_config;
    logic       push_nic;
    logic       push_cfg;

    assign first = (index == 4'd0);
    assign last = !first && (index == length);
    assign is_config = first ? (read_data[H0_TYPE_LSB +: 4] == TYPE_CONFIG) : config_pkt;
    assign push_nic = !is_config;
    assign push_cfg = is_config && (index[3:1] != 3'd0) && !inflight_err;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        index <= '0;
        config_pkt <= 1'b0;
      end else if (inflight) begin
        index <= last ? 4'd0 : index + 4'd1;
        config_pkt <= is_config;
      end
    end

    always_ff @(posedge clk) begin
      if (inflight && first) begin
        length <= read_data[H0_LEN_LSB +: 4];
      end
    end

    // Stage two phits per class, slot 0 first. A slot's flags say where its
    // phit goes and are all zero while the slot is empty. Phits that go
    // nowhere (the headers of a configuration packet, flagged writes) are
    // not staged.
    logic [63:0] stage_data [2];
    logic [1:0]  stage_tail;
    logic [1:0]  stage_err;
    logic [1:0]  stage_nic;
    logic [1:0]  stage_cfg;
    logic [1:0]  occupied;
    logic        keep;
    logic        shift;
    logic        load_first;
    logic        load_second;

    assign occupied = stage_nic | stage_cfg;
    assign occupancy = {1'b0, occupied[0]} + {1'b0, occupied[1]} + {1'b0, inflight};
    assign keep = inflight && (push_nic || push_cfg);
    assign shift = pop[c] && occupied[1];
    assign load_first = keep && (!occupied[0] || (pop[c] && !occupied[1]));
    assign load_second = keep && !load_first;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_tail <= '0;
        stage_err <= '0;
        stage_nic <= '0;
        stage_cfg <= '0;
      end else begin
        if (load_first) begin
          stage_tail[0] <= last;
          stage_err[0] <= inflight_err;
          stage_nic[0] <= push_nic;
          stage_cfg[0] <= push_cfg;
        end else if (shift) begin
          stage_tail[0] <= stage_tail[1];
          stage_err[0] <= stage_err[1];
          stage_nic[0] <= stage_nic[1];
          stage_cfg[0] <= stage_cfg[1];
        end else if (pop[c]) begin
          stage_nic[0] <= 1'b0;
          stage_cfg[0] <= 1'b0;
        end
        if (load_second) begin
          stage_tail[1] <= last;
          stage_err[1] <= inflight_err;
          stage_nic[1] <= push_nic;
          stage_cfg[1] <= push_cfg;
        end else if (shift) begin
          stage_nic[1] <= 1'b0;
          stage_cfg[1] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load_first) begin
        stage_data[0] <= read_data;
      end else if (shift) begin
        stage_data[0] <= stage_data[1];
      end
      if (load_second) begin
        stage_data[1] <= read_data;
      end
    end

    assign head_data[c] = stage_data[0];
    assign head_tail[c] = stage_tail[0];
    assign head_err[c] = stage_err[0];
    assign head_nic[c] = stage_nic[0];
    assign head_cfg[c] = stage_cfg[0];

    // Check buffer and staging bounds
    no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
      arrive |-> !buffer_full);
    no_tail_kill: assert property (@(posedge clk) disable iff (!rst_n)
      kill_here |-> (fragment < 8'd16));
    staging_bound: assert property (@(posedge clk) disable iff (!rst_n)
      occupancy != 2'd3);
  end

  // Pick a class for the NIC and for the decoder
  logic [1:0] nic_ok;
  logic [1:0] nic_select;
  logic [1:0] cfg_ok;
  logic       nic_pick;
  logic       cfg_pick;
  logic       nic_turn;
  logic       cfg_turn;

  assign nic_ok = head_nic & ready_q;
  assign nic_select[0] = nic_ok[0] && (!nic_ok[1] || !nic_turn);
  assign nic_select[1] = nic_ok[1] && (!nic_ok[0] || nic_turn);
  assign nic_pick = nic_select[1];
  assign cfg_ok = head_cfg;
  assign cfg_pick = (&cfg_ok) ? cfg_turn : cfg_ok[1];

  for (genvar c = 0; c < 2; c++) begin : g_pop
    assign pop[c] = nic_select[c] || (cfg_ok[c] && (cfg_pick == 1'(c)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nic_turn <= 1'b0;
      cfg_turn <= 1'b0;
    end else begin
      if (|nic_ok) begin
        nic_turn <= !nic_pick;
      end
      if (|cfg_ok) begin
        cfg_turn <= !cfg_pick;
      end
    end
  end

  // Offer a class only while its sampled ready is set
  // The synchronized reset asserts without a clock edge, so it also masks the
  // offer at once: the NIC sees no transfer while the core is in reset.
  assign nic_ej_valid = (|nic_ok) && rst_n;
  assign nic_ej_class = nic_pick;
  assign nic_ej_data = ({64{nic_select[0]}} & head_data[0]) | ({64{nic_select[1]}} & head_data[1]);
  assign nic_ej_tail = |(nic_select & head_tail);
  assign nic_ej_error = |(nic_select & head_err);

  // Feed configuration payload to the decoder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_wr_valid <= 1'b0;
    end else begin
      cfg_wr_valid <= |cfg_ok;
    end
  end

  always_ff @(posedge clk) begin
    cfg_wr_addr <= head_data[cfg_pick][CFG_ADDR_LSB +: 8];
    cfg_wr_data <= head_data[cfg_pick][31:0];
  end

endmodule
