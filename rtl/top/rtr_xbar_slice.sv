// Crossbar output slice

module rtr_xbar_slice
  import rtr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Select from the allocator
  input  logic                             sel_valid,
  input  logic [3:0]                       sel_port,
  input  logic [VCW-1:0]                   sel_vc,
  input  logic                             sel_kill,
  input  logic                             sel_discard,
  input  logic                             sel_cancel,

  // Phits read by the nine inputs
  input  logic [NUM_PORTS-1:0]             xb_out_valid,
  input  logic [NUM_PORTS-1:0]             xb_out_tail,
  input  logic [NUM_PORTS-1:0]             xb_out_err,
  input  logic [NUM_PORTS-1:0][PHIT_W-1:0] xb_out_phit,

  // Toward the output partition
  output logic                             xb_in_valid,
  output logic [VCW-1:0]                   xb_in_vc,
  output logic                             xb_in_tail,
  output logic                             xb_in_err,
  output logic                             xb_in_kill,
  output logic [PHIT_W-1:0]                xb_in_phit
);

  localparam logic [PHIT_W-1:0] KILL_PHIT = {CTRL_KILL, (PHIT_W - 4)'(0)};

  // Register the select beside the multiplexer
  logic                 select_valid;
  logic [NUM_PORTS-1:0] select_onehot;
  logic [VCW-1:0]       select_vc;
  logic                 select_kill;
  logic                 select_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_onehot <= '0;
      select_vc <= '0;
      select_kill <= 1'b0;
      select_discard <= 1'b0;
    end else begin
      select_valid <= sel_valid;
      for (int i = 0; i < NUM_PORTS; i++) begin
        select_onehot[i] <= sel_valid && !sel_kill && (sel_port == 4'(i));
      end
      select_vc <= sel_vc;
      select_kill <= sel_kill;
      select_discard <= sel_discard;
    end
  end

  // Multiplex the nine inputs
  logic              picked_valid;
  logic              picked_tail;
  logic              picked_err;
  logic [PHIT_W-1:0] picked_phit;

  always_comb begin
    picked_valid = 1'b0;
    picked_tail = 1'b0;
    picked_err = 1'b0;
    picked_phit = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      picked_valid = picked_valid | (select_onehot[i] & xb_out_valid[i]);
      picked_tail = picked_tail | (select_onehot[i] & xb_out_tail[i]);
      picked_err = picked_err | (select_onehot[i] & xb_out_err[i]);
      picked_phit = picked_phit | ({PHIT_W{select_onehot[i]}} & xb_out_phit[i]);
    end
  end

  // Drop discarded and cancelled phits. A cancel comes a cycle after its
  // select, for a permit that the partition ignored.
  logic load;

  assign load = select_valid && !sel_cancel && (select_kill || (picked_valid && !select_discard));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_in_valid <= 1'b0;
    end else begin
      xb_in_valid <= load;
    end
  end

  // Gate the phit register
  logic phit_clk;

  rtr_clk_gate u_phit_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .clk_gated  (phit_clk)
  );

  always_ff @(posedge phit_clk) begin
    xb_in_vc <= select_vc;
    xb_in_kill <= select_kill;
    xb_in_tail <= select_kill || picked_tail;
    xb_in_err <= !select_kill && picked_err;
    xb_in_phit <= select_kill ? KILL_PHIT : picked_phit;
  end

  // Every permit that reaches this slice was served
  permit_served: assert property (@(posedge clk) disable iff (!rst_n)
    (select_valid && !sel_cancel && !select_kill) |-> picked_valid);

endmodule
