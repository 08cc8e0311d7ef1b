// Router port partition

module rtr_port
  import rtr_pkg::*;
(
    input  logic                          core_clk,
    input  logic                          rx_clk,
    input  logic                          tx_clk,
    input  logic                          scan_clk,
    input  logic                          core_rst_n,
    input  logic                          rx_rst_n,
    input  logic                          tx_rst_n,

    input  logic                          scan_mode,
    input  logic                          scan_en,
    // Scan inputs stay open until the chains are stitched
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [PORT_SCAN_CHAINS-1:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [PORT_SCAN_CHAINS-1:0]   scan_out,

    input  logic                          rx_valid,
    input  logic [VCW-1:0]                rx_vc,
    input  logic                          rx_tail,
    input  logic                          rx_ctrl,
    input  logic [PHIT_W-1:0]             rx_phit,
    input  logic [CRC_W-1:0]              rx_crc,
    input  logic                          rx_credit_valid,
    input  logic [VCW-1:0]                rx_credit_vc,
    input  logic                          rx_credit_init,
    input  logic [COUNT_W-1:0]            rx_credit_count,

    output logic                          tx_valid,
    output logic [VCW-1:0]                tx_vc,
    output logic                          tx_tail,
    output logic                          tx_ctrl,
    output logic [PHIT_W-1:0]             tx_phit,
    output logic [CRC_W-1:0]              tx_crc,
    output logic                          tx_credit_valid,
    output logic [VCW-1:0]                tx_credit_vc,
    output logic                          tx_credit_init,
    output logic [COUNT_W-1:0]            tx_credit_count,

    input  logic [2:0]                    cfg_port,
    input  logic [15:0]                   cfg_coord,
    input  logic                          cfg_predict_en,
    input  logic [1:0]                    cfg_threshold,

    output logic                          sa_req_valid,
    output logic [VCW-1:0]                sa_req_vc,
    output logic [3:0]                    sa_req_port,
    output logic [3:0]                    sa_req_len,
    output logic                          sa_req_class,
    output logic                          sa_req_spec,
    input  logic                          sa_gnt,
    output logic [2*NUM_VCS-1:0]          sa_avail,
    input  logic                          sa_rd,
    input  logic [VCW-1:0]                sa_rd_vc,
    output logic                          sa_kill,
    output logic [VCW-1:0]                sa_kill_vc,
    output logic                          sa_confirm,
    output logic                          xb_out_valid,
    output logic                          xb_out_tail,
    output logic                          xb_out_err,
    output logic [PHIT_W-1:0]             xb_out_phit,

    input  logic                          xb_in_valid,
    input  logic [VCW-1:0]                xb_in_vc,
    input  logic                          xb_in_tail,
    input  logic                          xb_in_err,
    input  logic                          xb_in_kill,
    input  logic [PHIT_W-1:0]             xb_in_phit,
    output logic [1:0]                    sa_tx_free,
    output logic [4:0]                    sa_tx_space,
    output logic                          sa_credit_valid,
    output logic                          sa_credit_init,
    output logic [VCW-1:0]                sa_credit_vc,
    output logic [COUNT_W-1:0]            sa_credit_count,
    output logic                          sa_hold,
    input  logic                          sa_drained
);

  localparam int RX_DEPTH = 8;
  localparam int RX_WIDTH = 1 + VCW + 1 + 1 + PHIT_W + 1 + 1 + 1 + 1 + 1 + VCW + COUNT_W + 1 + 1;

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = '0;

  // Select the scan clock in every domain
  logic core_clock;
  logic rx_clock;
  logic tx_clock;

  rtr_clk_mux u_core_clk_mux (
      .clk_func (core_clk),
      .clk_scan (scan_clk),
      .scan_mode(scan_mode),
      .clk_out  (core_clock)
  );

  rtr_clk_mux u_rx_clk_mux (
      .clk_func (rx_clk),
      .clk_scan (scan_clk),
      .scan_mode(scan_mode),
      .clk_out  (rx_clock)
  );

  rtr_clk_mux u_tx_clk_mux (
      .clk_func (tx_clk),
      .clk_scan (scan_clk),
      .scan_mode(scan_mode),
      .clk_out  (tx_clock)
  );

  // Synchronize the link resets
  logic rx_sync_rst_n;
  logic tx_sync_rst_n;

  rtr_rst_sync u_rx_rst_sync (
      .clk   (rx_clock),
      .arst_n(rx_rst_n),
      .d     (1'b1),
      .rst_n (rx_sync_rst_n)
  );

  rtr_rst_sync u_tx_rst_sync (
      .clk   (tx_clock),
      .arst_n(tx_rst_n),
      .d     (1'b1),
      .rst_n (tx_sync_rst_n)
  );

  // Register the link inputs
  logic                 rx_in_any;
  logic                 rx_in_valid;
  logic [VCW-1:0]       rx_in_vc;
  logic                 rx_in_tail;
  logic                 rx_in_ctrl;
  logic [PHIT_W-1:0]    rx_in_phit;
  logic [CRC_W-1:0]     rx_in_crc;
  logic                 rx_in_credit_valid;
  logic [VCW-1:0]       rx_in_credit_vc;
  logic                 rx_in_credit_init;
  logic [COUNT_W-1:0]   rx_in_credit_count;

  always_ff @(posedge rx_clock) begin
    if (!rx_sync_rst_n) begin
      rx_in_any <= 1'b0;
    end else begin
      rx_in_any <= rx_valid || rx_credit_valid || rx_credit_init;
    end
  end

  always_ff @(posedge rx_clock) begin
    rx_in_valid <= rx_valid;
    rx_in_vc <= rx_vc;
    rx_in_tail <= rx_tail;
    rx_in_ctrl <= rx_ctrl;
    rx_in_phit <= rx_phit;
    rx_in_crc <= rx_crc;
    rx_in_credit_valid <= rx_credit_valid;
    rx_in_credit_vc <= rx_credit_vc;
    rx_in_credit_init <= rx_credit_init;
    rx_in_credit_count <= rx_credit_count;
  end

  // Check the CRC and classify the cycle in the receive clock
  // The check has a link cycle of its own here, so the core cycle after the
  // FIFO read starts from registers.
  logic                ck_ph_valid;
  logic [VCW-1:0]      ck_ph_vc;
  logic                ck_ph_tail;
  logic                ck_ph_ctrl;
  logic [PHIT_W-1:0]   ck_ph_data;
  logic                ck_ph_err;
  logic                ck_ph_kill;
  logic                ck_ph_resync_req;
  logic                ck_cr_valid;
  logic                ck_cr_init;
  logic [VCW-1:0]      ck_cr_vc;
  logic [COUNT_W-1:0]  ck_cr_count;
  logic                ck_cr_want;
  logic                ck_link_bit_error;

  rtr_rx_check u_rx_check (
      .entry_valid   (rx_in_any),
      .valid         (rx_in_valid),
      .vc            (rx_in_vc),
      .tail          (rx_in_tail),
      .ctrl          (rx_in_ctrl),
      .phit          (rx_in_phit),
      .crc           (rx_in_crc),
      .credit_valid  (rx_in_credit_valid),
      .credit_vc     (rx_in_credit_vc),
      .credit_init   (rx_in_credit_init),
      .credit_count  (rx_in_credit_count),
      .ph_valid      (ck_ph_valid),
      .ph_vc         (ck_ph_vc),
      .ph_tail       (ck_ph_tail),
      .ph_ctrl       (ck_ph_ctrl),
      .ph_data       (ck_ph_data),
      .ph_err        (ck_ph_err),
      .ph_kill       (ck_ph_kill),
      .ph_resync_req (ck_ph_resync_req),
      .cr_valid      (ck_cr_valid),
      .cr_init       (ck_cr_init),
      .cr_vc         (ck_cr_vc),
      .cr_count      (ck_cr_count),
      .cr_want       (ck_cr_want),
      .link_bit_error(ck_link_bit_error)
  );

  // Register the checked cycle
  logic                 rx_checked;
  logic [RX_WIDTH-1:0]  rx_checked_entry;

  always_ff @(posedge rx_clock) begin
    if (!rx_sync_rst_n) begin
      rx_checked <= 1'b0;
    end else begin
      rx_checked <= rx_in_any;
    end
  end

  always_ff @(posedge rx_clock) begin
    rx_checked_entry <= {ck_ph_valid, ck_ph_vc, ck_ph_tail, ck_ph_ctrl, ck_ph_data, ck_ph_err, ck_ph_kill,
                         ck_ph_resync_req, ck_cr_valid, ck_cr_init, ck_cr_vc, ck_cr_count, ck_cr_want,
                         ck_link_bit_error};
  end

  // Queue every cycle that carried a phit or a credit message
  logic [RX_WIDTH-1:0] rx_rd_data;
  logic                rx_rd_empty;
  logic                rx_rd_ready;
  logic                rx_pop;
  logic                output_ready;
  logic                link_reset;

  // Leave open the status outputs that are not needed
  /* verilator lint_off PINCONNECTEMPTY */
  rtr_async_fifo #(
      .WIDTH(RX_WIDTH),
      .DEPTH(RX_DEPTH)
  ) u_rx_fifo (
      .scan_en   (scan_en),
      .wr_clk    (rx_clock),
      .wr_rst_n  (rx_rst_n),
      .wr_en     (rx_checked),
      .wr_data   (rx_checked_entry),
      .wr_full   (),
      .wr_ready  (),
      .wr_count  (),
      .wr_drained(),
      .rd_clk    (core_clock),
      .rd_rst_n  (core_rst_n),
      .rd_en     (rx_pop),
      .rd_data   (rx_rd_data),
      .rd_empty  (rx_rd_empty),
      .rd_ready  (rx_rd_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Pop every available entry into the first core register
  // Entries wait while the link reset is still seen, which trails the FIFO
  // status by the synchronizer, so a request arriving just after a reset is
  // not lost.
  logic                rd_ph_valid;
  logic [VCW-1:0]      rd_ph_vc;
  logic                rd_ph_tail;
  logic                rd_ph_ctrl;
  logic [PHIT_W-1:0]   rd_ph_data;
  logic                rd_ph_err;
  logic                rd_ph_kill;
  logic                rd_ph_resync_req;
  logic                rd_cr_valid;
  logic                rd_cr_init;
  logic [VCW-1:0]      rd_cr_vc;
  logic [COUNT_W-1:0]  rd_cr_count;
  logic                rd_cr_want;
  logic                rd_link_bit_error;

  assign rx_pop = !rx_rd_empty && !link_reset;
  assign {rd_ph_valid, rd_ph_vc, rd_ph_tail, rd_ph_ctrl, rd_ph_data, rd_ph_err, rd_ph_kill,
          rd_ph_resync_req, rd_cr_valid, rd_cr_init, rd_cr_vc, rd_cr_count, rd_cr_want,
          rd_link_bit_error} = rx_rd_data;

  logic                ph_valid;
  logic [VCW-1:0]      ph_vc;
  logic                ph_tail;
  logic                ph_ctrl;
  logic [PHIT_W-1:0]   ph_data;
  logic                ph_err;
  logic                ph_kill;
  logic                ph_resync_req;
  logic                cr_valid;
  logic                cr_init;
  logic [VCW-1:0]      cr_vc;
  logic [COUNT_W-1:0]  cr_count;
  logic                cr_want;
  logic                link_bit_error;

  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      ph_valid <= 1'b0;
      ph_ctrl <= 1'b0;
      ph_err <= 1'b0;
      ph_kill <= 1'b0;
      ph_resync_req <= 1'b0;
      cr_valid <= 1'b0;
      cr_want <= 1'b0;
      link_bit_error <= 1'b0;
    end else begin
      ph_valid <= rx_pop && rd_ph_valid;
      ph_ctrl <= rx_pop && rd_ph_ctrl;
      ph_err <= rx_pop && rd_ph_err;
      ph_kill <= rx_pop && rd_ph_kill;
      ph_resync_req <= rx_pop && rd_ph_resync_req;
      cr_valid <= rx_pop && rd_cr_valid;
      cr_want <= rx_pop && rd_cr_want;
      link_bit_error <= rx_pop && rd_link_bit_error;
    end
  end

  always_ff @(posedge core_clock) begin
    if (rx_pop) begin
      ph_vc <= rd_ph_vc;
      ph_tail <= rd_ph_tail;
      ph_data <= rd_ph_data;
      cr_init <= rd_cr_init;
      cr_vc <= rd_cr_vc;
      cr_count <= rd_cr_count;
    end
  end

  // Raise the link reset while any FIFO of the partition is down on the core side
  // The FIFO status falls asynchronously with a link reset, so it passes a
  // synchronizer before it reaches the core state machines.
  logic link_up;
  logic link_up_synced;

  assign link_up = rx_rd_ready && output_ready;

  rtr_sync #(
      .WIDTH(1)
  ) u_link_up_sync (
      .clk(core_clock),
      .d  (link_up),
      .q  (link_up_synced)
  );

  assign link_reset = !link_up_synced;

  // Connect the input side
  logic                cq_valid;
  logic [1:0]          cq_kind;
  logic [VCW-1:0]      cq_vc;
  logic [COUNT_W-1:0]  cq_count;
  logic                cq_ready;

  rtr_input u_input (
      .clk           (core_clock),
      .rst_n         (core_rst_n),
      .cfg_port      (cfg_port),
      .cfg_coord     (cfg_coord),
      .cfg_predict_en(cfg_predict_en),
      .cfg_threshold (cfg_threshold),
      .link_reset    (link_reset),
      .ph_valid      (ph_valid),
      .ph_vc         (ph_vc),
      .ph_tail       (ph_tail),
      .ph_ctrl       (ph_ctrl),
      .ph_data       (ph_data),
      .ph_err        (ph_err),
      .ph_kill       (ph_kill),
      .ph_resync_req (ph_resync_req),
      .sa_gnt        (sa_gnt),
      .sa_rd         (sa_rd),
      .sa_rd_vc      (sa_rd_vc),
      .cq_ready      (cq_ready),
      .sa_req_valid  (sa_req_valid),
      .sa_req_vc     (sa_req_vc),
      .sa_req_port   (sa_req_port),
      .sa_req_len    (sa_req_len),
      .sa_req_class  (sa_req_class),
      .sa_req_spec   (sa_req_spec),
      .sa_avail      (sa_avail),
      .sa_kill       (sa_kill),
      .sa_kill_vc    (sa_kill_vc),
      .sa_confirm    (sa_confirm),
      .xb_out_valid  (xb_out_valid),
      .xb_out_tail   (xb_out_tail),
      .xb_out_err    (xb_out_err),
      .xb_out_phit   (xb_out_phit),
      .cq_valid      (cq_valid),
      .cq_kind       (cq_kind),
      .cq_vc         (cq_vc),
      .cq_count      (cq_count)
  );

  // Connect the output side
  rtr_output u_output (
      .clk            (core_clock),
      .rst_n          (core_rst_n),
      .tx_clk         (tx_clock),
      .tx_rst_n       (tx_rst_n),
      .tx_sync_rst_n  (tx_sync_rst_n),
      .scan_en        (scan_en),
      .link_reset     (link_reset),
      .core_ready     (output_ready),
      .xb_in_valid    (xb_in_valid),
      .xb_in_vc       (xb_in_vc),
      .xb_in_tail     (xb_in_tail),
      .xb_in_err      (xb_in_err),
      .xb_in_kill     (xb_in_kill),
      .xb_in_phit     (xb_in_phit),
      .sa_tx_free     (sa_tx_free),
      .sa_tx_space    (sa_tx_space),
      .sa_credit_valid(sa_credit_valid),
      .sa_credit_init (sa_credit_init),
      .sa_credit_vc   (sa_credit_vc),
      .sa_credit_count(sa_credit_count),
      .sa_hold        (sa_hold),
      .sa_drained     (sa_drained),
      .cq_valid       (cq_valid),
      .cq_kind        (cq_kind),
      .cq_vc          (cq_vc),
      .cq_count       (cq_count),
      .cq_ready       (cq_ready),
      .cr_valid       (cr_valid),
      .cr_init        (cr_init),
      .cr_vc          (cr_vc),
      .cr_count       (cr_count),
      .cr_want        (cr_want),
      .link_bit_error (link_bit_error),
      .tx_valid       (tx_valid),
      .tx_vc          (tx_vc),
      .tx_tail        (tx_tail),
      .tx_ctrl        (tx_ctrl),
      .tx_phit        (tx_phit),
      .tx_crc         (tx_crc),
      .tx_credit_valid(tx_credit_valid),
      .tx_credit_vc   (tx_credit_vc),
      .tx_credit_init (tx_credit_init),
      .tx_credit_count(tx_credit_count)
  );

endmodule
