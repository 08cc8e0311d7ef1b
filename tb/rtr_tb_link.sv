// Link neighbour

module rtr_tb_link
  import rtr_pkg::VCW;
  import rtr_ref_pkg::link_cycle_t;
(
  input  logic [2:0] port_index,
  input  logic rx_clk,
  input  logic tx_clk,
  input  logic tx_rst_n,
  output logic rx_valid,
  output logic [VCW-1:0] rx_vc,
  output logic rx_tail,
  output logic rx_ctrl,
  output logic [63:0] rx_phit,
  output logic [7:0] rx_crc,
  output logic rx_credit_valid,
  output logic [VCW-1:0] rx_credit_vc,
  output logic rx_credit_init,
  output logic [6:0] rx_credit_count,
  input  logic tx_valid,
  input  logic [VCW-1:0] tx_vc,
  input  logic tx_tail,
  input  logic tx_ctrl,
  input  logic [63:0] tx_phit,
  input  logic [7:0] tx_crc,
  input  logic tx_credit_valid,
  input  logic [VCW-1:0] tx_credit_vc,
  input  logic tx_credit_init,
  input  logic [6:0] tx_credit_count
);

  timeunit 1ns;
  timeprecision 1ps;

  rtr_tb_pkg::rtr_tb_env env;
  rtr_tb_pkg::rtr_tb_neighbour neighbour;
  link_cycle_t sent;
  link_cycle_t seen;

  // Start with an idle link
  initial begin
    env = rtr_tb_pkg::get_env();
    neighbour = null;
    rx_valid = 1'b0;
    rx_vc = '0;
    rx_tail = 1'b0;
    rx_ctrl = 1'b0;
    rx_phit = '0;
    rx_crc = '0;
    rx_credit_valid = 1'b0;
    rx_credit_vc = '0;
    rx_credit_init = 1'b0;
    rx_credit_count = '0;
  end

  // Transmit toward the router
  always @(posedge rx_clk) begin
    if (neighbour == null) neighbour = env.link[port_index];
    sent = neighbour.transmit_cycle();
    rx_valid <= sent.valid;
    rx_vc <= sent.vc[VCW-1:0];
    rx_tail <= sent.tail;
    rx_ctrl <= sent.ctrl;
    rx_phit <= sent.phit;
    rx_crc <= sent.crc;
    rx_credit_valid <= sent.credit_valid;
    rx_credit_vc <= sent.credit_vc[VCW-1:0];
    rx_credit_init <= sent.credit_init;
    rx_credit_count <= sent.credit_count;
  end

  // Receive from the router
  always @(posedge tx_clk) begin
    if (neighbour == null) neighbour = env.link[port_index];
    seen = '0;
    seen.valid = tx_valid;
    seen.vc = 3'(tx_vc);
    seen.tail = tx_tail;
    seen.ctrl = tx_ctrl;
    seen.phit = tx_phit;
    seen.crc = tx_crc;
    seen.credit_valid = tx_credit_valid;
    seen.credit_vc = 3'(tx_credit_vc);
    seen.credit_init = tx_credit_init;
    seen.credit_count = tx_credit_count;
    neighbour.receive_cycle(seen, !tx_rst_n, $isunknown({tx_valid, tx_credit_valid, tx_credit_init}));
  end

endmodule
