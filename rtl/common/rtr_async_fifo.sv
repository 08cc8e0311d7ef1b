// Asynchronous FIFO with Gray pointers

module rtr_async_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 8,
    localparam int AW = $clog2(DEPTH)
) (
    input  logic             scan_en,

    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_full,
    output logic             wr_ready,
    output logic [AW:0]      wr_count,
    output logic [AW:0]      wr_drained,

    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_en,
    output logic [WIDTH-1:0] rd_data,
    output logic             rd_empty,
    output logic             rd_ready
);

  // Reset both sides as a unit
  // Either raw reset clears both sides at once. A side then clears its own
  // pointers on its own clock edges and stays idle until the far side reports
  // release through a synchronizer. If one clock is stopped during a reset
  // pulse, its side keeps stale pointers and never reports release, so the
  // other side stays idle until that clock runs and the pointers are cleared.
  logic both_rst_n;

  assign both_rst_n = wr_rst_n & rd_rst_n;

  logic wr_side_rst_n;
  logic rd_side_rst_n;
  logic wr_cleared;
  logic rd_cleared;
  logic rd_released;
  logic wr_released;

  rtr_rst_sync u_wr_rst_sync (
      .clk   (wr_clk),
      .arst_n(both_rst_n),
      .d     (1'b1),
      .rst_n (wr_side_rst_n)
  );

  rtr_rst_sync u_wr_clear_sync (
      .clk   (wr_clk),
      .arst_n(both_rst_n),
      .d     (wr_side_rst_n),
      .rst_n (wr_cleared)
  );

  rtr_rst_sync u_rd_status_sync (
      .clk   (wr_clk),
      .arst_n(both_rst_n),
      .d     (rd_cleared),
      .rst_n (rd_released)
  );

  rtr_rst_sync u_rd_rst_sync (
      .clk   (rd_clk),
      .arst_n(both_rst_n),
      .d     (1'b1),
      .rst_n (rd_side_rst_n)
  );

  rtr_rst_sync u_rd_clear_sync (
      .clk   (rd_clk),
      .arst_n(both_rst_n),
      .d     (rd_side_rst_n),
      .rst_n (rd_cleared)
  );

  rtr_rst_sync u_wr_status_sync (
      .clk   (rd_clk),
      .arst_n(both_rst_n),
      .d     (wr_cleared),
      .rst_n (wr_released)
  );

  // Register each side's reset and the far release on the side's own clock
  // The synchronizer outputs fall at any time within a cycle when the other
  // domain's reset asserts. Only these registers and the clear synchronizers
  // take them, so the pointers, the status and every register beyond change
  // at a clock edge. A side reports release to the far side only from its
  // clear synchronizer, which rises a cycle after its pointers were last
  // cleared and stays cleared while its clock is stopped.
  logic wr_run;
  logic rd_run;
  logic wr_settled;
  logic rd_settled;

  always_ff @(posedge wr_clk) begin
    wr_run <= wr_side_rst_n;
    wr_settled <= rd_released;
  end

  always_ff @(posedge rd_clk) begin
    rd_run <= rd_side_rst_n;
    rd_settled <= wr_released;
  end

  // A side is ready one cycle after the far release. The far pointer was
  // cleared before its release, but its synchronizer can resolve one cycle
  // later than the status one.
  assign wr_ready = wr_run & wr_settled;
  assign rd_ready = rd_run & rd_settled;

  // Synchronize the pointers
  logic [AW:0] wr_bin;
  logic [AW:0] wr_gray;
  logic [AW:0] rd_bin;
  logic [AW:0] rd_gray;
  logic [AW:0] wr_gray_seen;
  logic [AW:0] rd_gray_seen;

  rtr_sync #(
      .WIDTH(AW + 1)
  ) u_wr_gray_sync (
      .clk(rd_clk),
      .d  (wr_gray),
      .q  (wr_gray_seen)
  );

  rtr_sync #(
      .WIDTH(AW + 1)
  ) u_rd_gray_sync (
      .clk(wr_clk),
      .d  (rd_gray),
      .q  (rd_gray_seen)
  );

  // Convert the read pointer seen by the write side
  logic [AW:0] rd_bin_seen;
  logic [AW:0] rd_bin_counted;

  always_comb begin
    rd_bin_seen[AW] = rd_gray_seen[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      rd_bin_seen[i] = rd_bin_seen[i+1] ^ rd_gray_seen[i];
    end
  end

  // Count entries the read side has released
  // The count and the number drained are registered together, so wr_count
  // already includes the entries reported in the same cycle's wr_drained.
  logic [AW:0] drained;

  always_ff @(posedge wr_clk) begin
    if (!wr_ready) begin
      rd_bin_counted <= '0;
      drained <= '0;
    end else begin
      rd_bin_counted <= rd_bin_seen;
      drained <= rd_bin_seen - rd_bin_counted;
    end
  end

  logic [AW:0] occupancy;

  assign occupancy = wr_bin - rd_bin_counted;
  assign wr_count = occupancy;
  assign wr_full = !wr_ready || occupancy[AW];
  assign wr_drained = drained;

  // Advance the write pointer
  logic write_fire;
  logic [AW:0] wr_bin_next;

  assign write_fire = wr_en && !wr_full;
  assign wr_bin_next = wr_bin + (AW + 1)'(write_fire);

  always_ff @(posedge wr_clk) begin
    if (!wr_run) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Store each entry behind its own clock gate
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry;

    rtr_clk_gate u_gate (
        .clk        (wr_clk),
        .enable     (write_fire && (wr_bin[AW-1:0] == AW'(i))),
        .test_enable(scan_en),
        .clk_gated  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= wr_data;
    end

    assign storage[i] = entry;
  end

  // Advance the read pointer
  logic read_fire;
  logic [AW:0] rd_bin_next;

  assign rd_empty = !rd_ready || (rd_gray == wr_gray_seen);
  assign read_fire = rd_en && !rd_empty;
  assign rd_bin_next = rd_bin + (AW + 1)'(read_fire);

  always_ff @(posedge rd_clk) begin
    if (!rd_run) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  assign rd_data = storage[rd_bin[AW-1:0]];

endmodule
