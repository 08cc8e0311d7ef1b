// NIC injection side

module rtr_nic_inject
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [15:0]          cfg_coord,
  input  logic                 nic_inj_valid,
  input  logic                 nic_inj_class,
  input  logic [63:0]          nic_inj_data,
  input  logic                 nic_inj_tail,
  output logic [1:0]           nic_inj_ready,
  output logic                 sa_req_valid,
  output logic [VCW-1:0]       sa_req_vc,
  output logic [3:0]           sa_req_port,
  output logic [3:0]           sa_req_len,
  output logic                 sa_req_class,
  input  logic                 sa_gnt,
  output logic [2*NUM_VCS-1:0] sa_avail,
  input  logic                 sa_rd,
  input  logic [VCW-1:0]       sa_rd_vc,
  output logic                 xb_out_valid,
  output logic                 xb_out_tail,
  output logic [63:0]          xb_out_phit
);

  // Clip readable counts at three
  function automatic logic [1:0] saturate(input logic [7:0] count);
    return (count > 8'd3) ? 2'd3 : count[1:0];
  endfunction

  function automatic logic [1:0] saturate_less(input logic [7:0] count);
    return (count > 8'd3) ? 2'd3 : count[1:0] - 2'd1;
  endfunction

  // Register NIC inputs
  logic        in_valid;
  logic        in_class;
  logic        in_tail;
  logic [63:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_class <= 1'b0;
      in_tail <= 1'b0;
    end else begin
      in_valid <= nic_inj_valid;
      in_class <= nic_inj_class;
      in_tail <= nic_inj_tail;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= nic_inj_data;
  end

  // Per-class packet state
  logic [3:0] pkt_index [2];
  logic [3:0] pkt_length [2];
  logic [7:0] pkt_dir [2];
  logic [3:0] pkt_port [2];
  logic [1:0] pkt_malformed;
  logic [1:0] pkt_bad;
  logic [1:0] pkt_excess;

  // Per-class buffer pointers
  logic [7:0] wr_ptr [2];
  logic [7:0] start_ptr [2];
  logic [7:0] rd_ptr [2];
  logic [1:0] buffer_full;
  logic [1:0] read_hit;
  logic [63:0] read_data [2];

  // Copy the node coordinates beside the route logic
  logic [15:0] coord;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coord <= '0;
    end else begin
      coord <= cfg_coord;
    end
  end

  // Route the packet from H1
  logic [3:0] route_port;
  logic       route_malformed;
  /* verilator lint_off UNUSEDSIGNAL */
  // Stray detection applies to link inputs only, never to the NIC.
  logic       route_stray;
  /* verilator lint_on UNUSEDSIGNAL */

  rtr_route u_route (
    .port_id    (3'd0),
    .from_nic   (1'b1),
    .coord      (coord),
    .dest       (in_data[H1_DEST_LSB +: 16]),
    .dir        (pkt_dir[in_class]),
    .route_port (route_port),
    .malformed  (route_malformed),
    .stray      (route_stray)
  );

  // Check the arriving phit
  logic       in_accept;
  logic       in_bad;
  logic [3:0] in_index;
  logic       in_length_ok;

  assign in_index = pkt_index[in_class];
  assign in_accept = in_valid && !buffer_full[in_class] && !pkt_excess[in_class];
  assign in_bad = pkt_bad[in_class] || !in_accept;
  assign in_length_ok = (in_index != 4'd0) && (in_index == pkt_length[in_class]);

  // Track packet framing by class
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_index[0] <= '0;
      pkt_index[1] <= '0;
      pkt_bad <= '0;
      pkt_excess <= '0;
    end else if (in_valid) begin
      if (in_tail) begin
        pkt_index[in_class] <= '0;
        pkt_bad[in_class] <= 1'b0;
        pkt_excess[in_class] <= 1'b0;
      end else begin
        pkt_bad[in_class] <= in_bad;
        if (in_index == 4'd15) begin
          pkt_excess[in_class] <= 1'b1;
        end else begin
          pkt_index[in_class] <= in_index + 4'd1;
        end
      end
    end
  end

  // Capture header fields
  always_ff @(posedge clk) begin
    if (in_valid && (in_index == 4'd0)) begin
      pkt_length[in_class] <= in_data[H0_LEN_LSB +: 4];
      pkt_dir[in_class] <= in_data[H0_DIR_LSB +: 8];
    end
    if (in_valid && (in_index == 4'd1)) begin
      pkt_port[in_class] <= route_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_malformed <= '0;
    end else if (in_valid && (in_index == 4'd1)) begin
      pkt_malformed[in_class] <= route_malformed;
    end
  end

  // Register the end of each packet
  logic finish_valid;
  logic finish_class;
  logic finish_framed;
  logic finish_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
      finish_class <= 1'b0;
      finish_framed <= 1'b0;
    end else begin
      finish_valid <= in_valid && in_tail;
      finish_class <= in_class;
      finish_framed <= in_length_ok && !in_bad;
    end
  end

  assign finish_good = finish_framed && !pkt_malformed[finish_class];

  // Injection buffers and descriptor queues
  logic [1:0] desc_pop;
  logic [1:0] desc_one;
  logic [1:0] desc_two;
  logic [3:0] desc_length [2];
  logic [3:0] desc_port [2];
  logic [3:0] desc_length_second [2];
  logic [3:0] desc_port_second [2];
  logic [1:0] avail_next [2];

  // Mask the readies at once when the core enters reset
  logic [1:0] ready_held;

  assign nic_inj_ready = ready_held & {2{rst_n}};

  for (genvar c = 0; c < 2; c++) begin : g_class
    logic       phit_here;
    logic       finish_here;
    logic       rewind;
    logic       write_en;
    logic [7:0] write_ptr;
    logic [7:0] wr_ptr_next;
    logic [7:0] start_ptr_next;
    logic [7:0] rd_ptr_next;
    logic       commit;
    logic [7:0] used_count;
    logic [7:0] readable_old;
    logic [7:0] readable_new;
    logic [1:0] avail_keep;
    logic [1:0] avail_take;

    assign phit_here = in_valid && (in_class == 1'(c));
    assign finish_here = finish_valid && (finish_class == 1'(c));

    // Drop a bad packet by rewinding to its first entry
    assign rewind = finish_here && !finish_good;
    assign write_ptr = rewind ? start_ptr[c] : wr_ptr[c];
    assign write_en = phit_here && in_accept;
    assign wr_ptr_next = write_ptr + {7'd0, write_en};

    // Commit a good packet
    assign commit = finish_here && finish_good;
    assign start_ptr_next = commit ? wr_ptr[c] : start_ptr[c];

    // Read for a permit
    assign read_hit[c] = sa_rd && (sa_rd_vc == VCW'(c));
    assign rd_ptr_next = rd_ptr[c] + {7'd0, read_hit[c]};

    // Check space as if a phit were written in this cycle
    assign buffer_full[c] = (wr_ptr[c][6:0] == rd_ptr[c][6:0]) && (wr_ptr[c][7] != rd_ptr[c][7]);
    assign used_count = wr_ptr[c] - rd_ptr[c];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_ptr[c] <= '0;
        start_ptr[c] <= '0;
        rd_ptr[c] <= '0;
        ready_held[c] <= 1'b0;
      end else begin
        wr_ptr[c] <= wr_ptr_next;
        start_ptr[c] <= start_ptr_next;
        rd_ptr[c] <= rd_ptr_next;
        ready_held[c] <= (used_count <= 8'd123);
      end
    end

    // Count committed phits from next-state pointers, permit last
    assign readable_old = start_ptr[c] - rd_ptr[c];
    assign readable_new = wr_ptr[c] - rd_ptr[c];
    assign avail_keep = commit ? saturate(readable_new) : saturate(readable_old);
    assign avail_take = commit ? saturate_less(readable_new) : saturate_less(readable_old);
    assign avail_next[c] = read_hit[c] ? avail_take : avail_keep;

    rtr_sram_128x64 u_sram (
      .clk     (clk),
      .wr_en   (write_en),
      .wr_addr (write_ptr[6:0]),
      .wr_data (in_data),
      .rd_en   (read_hit[c]),
      .rd_addr (rd_ptr[c][6:0]),
      .rd_data (read_data[c])
    );

    rtr_nic_desc u_desc (
      .clk           (clk),
      .rst_n         (rst_n),
      .push          (commit),
      .push_length   (pkt_length[c]),
      .push_port     (pkt_port[c]),
      .pop           (desc_pop[c]),
      .has_one       (desc_one[c]),
      .has_two       (desc_two[c]),
      .head_length   (desc_length[c]),
      .head_port     (desc_port[c]),
      .second_length (desc_length_second[c]),
      .second_port   (desc_port_second[c])
    );

    // Check the NIC and allocator handshakes
    no_overrun: assert property (@(posedge clk) disable iff (!rst_n)
      phit_here |-> !buffer_full[c]);
    no_empty_read: assert property (@(posedge clk) disable iff (!rst_n)
      read_hit[c] |-> (start_ptr[c] != rd_ptr[c]));
  end

  // Report readable phits for VC 0 and 1 only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_avail <= '0;
    end else begin
      sa_avail <= {{(2 * NUM_VCS - 4){1'b0}}, avail_next[1], avail_next[0]};
    end
  end

  // Alternate requests between classes
  logic shown_valid;
  logic shown_class;

  assign desc_pop[0] = sa_gnt && !shown_class;
  assign desc_pop[1] = sa_gnt && shown_class;

  // A grant refers to the request shown in the previous cycle, and the
  // allocator ignores the request shown in the grant cycle. After a grant
  // the other class is offered first. Otherwise the classes alternate, so
  // that a class without credits downstream never blocks the other one.
  // Both outcomes are prepared from registers, because the grant is late.
  logic       granted_other;
  logic       granted_valid;
  logic       granted_class;
  logic [3:0] granted_port;
  logic [3:0] granted_length;
  logic       waiting_prefer;
  logic       waiting_valid;
  logic       waiting_class;
  logic [3:0] waiting_port;
  logic [3:0] waiting_length;

  assign granted_other = !shown_class;
  assign granted_valid = desc_one[granted_other] || desc_two[shown_class];
  assign granted_class = desc_one[granted_other] ? granted_other : shown_class;
  assign granted_port = desc_one[granted_other] ? desc_port[granted_other] : desc_port_second[shown_class];
  assign granted_length = desc_one[granted_other] ? desc_length[granted_other] : desc_length_second[shown_class];

  assign waiting_prefer = !sa_req_class;
  assign waiting_valid = |desc_one;
  assign waiting_class = desc_one[waiting_prefer] ? waiting_prefer : !waiting_prefer;
  assign waiting_port = desc_port[waiting_class];
  assign waiting_length = desc_length[waiting_class];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_req_valid <= 1'b0;
      sa_req_class <= 1'b0;
      sa_req_port <= '0;
      sa_req_len <= '0;
      shown_valid <= 1'b0;
      shown_class <= 1'b0;
    end else begin
      if (sa_gnt) begin
        sa_req_valid <= granted_valid;
        if (granted_valid) begin
          sa_req_class <= granted_class;
          sa_req_port <= granted_port;
          sa_req_len <= granted_length;
        end
      end else begin
        sa_req_valid <= waiting_valid;
        if (waiting_valid) begin
          sa_req_class <= waiting_class;
          sa_req_port <= waiting_port;
          sa_req_len <= waiting_length;
        end
      end
      shown_valid <= sa_req_valid;
      shown_class <= sa_req_class;
    end
  end

  assign sa_req_vc = VCW'(sa_req_class);

  no_stray_grant: assert property (@(posedge clk) disable iff (!rst_n)
    sa_gnt |-> shown_valid);

  // Register the read stage
  logic read_valid;
  logic read_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_class <= 1'b0;
    end else begin
      read_valid <= |read_hit;
      read_class <= read_hit[1];
    end
  end

  // Find the tail from the H0 length
  logic [63:0] out_data;
  logic [3:0]  out_index [2];
  logic [3:0]  out_length [2];
  logic        out_first;
  logic        out_last;

  assign out_data = read_data[read_class];
  assign out_first = (out_index[read_class] == 4'd0);
  assign out_last = !out_first && (out_index[read_class] == out_length[read_class]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_index[0] <= '0;
      out_index[1] <= '0;
    end else if (read_valid) begin
      out_index[read_class] <= out_last ? 4'd0 : out_index[read_class] + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && out_first) begin
      out_length[read_class] <= out_data[H0_LEN_LSB +: 4];
    end
  end

  // Drive the crossbar input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_out_valid <= 1'b0;
      xb_out_tail <= 1'b0;
    end else begin
      xb_out_valid <= read_valid;
      xb_out_tail <= read_valid && out_last;
    end
  end

  always_ff @(posedge clk) begin
    xb_out_phit <= out_data;
  end

endmodule
