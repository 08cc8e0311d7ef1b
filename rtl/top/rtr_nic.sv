// NIC port

module rtr_nic
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [15:0]          cfg_coord,

  // NIC injection
  input  logic                 nic_inj_valid,
  input  logic                 nic_inj_class,
  input  logic [63:0]          nic_inj_data,
  input  logic                 nic_inj_tail,
  output logic [1:0]           nic_inj_ready,

  // NIC ejection
  input  logic [1:0]           nic_ej_ready,
  output logic                 nic_ej_valid,
  output logic                 nic_ej_class,
  output logic [63:0]          nic_ej_data,
  output logic                 nic_ej_tail,
  output logic                 nic_ej_error,

  // Allocator, input side
  output logic                 sa_req_valid,
  output logic [VCW-1:0]       sa_req_vc,
  output logic [3:0]           sa_req_port,
  output logic [3:0]           sa_req_len,
  output logic                 sa_req_class,
  output logic                 sa_req_spec,
  input  logic                 sa_gnt,
  output logic [2*NUM_VCS-1:0] sa_avail,
  input  logic                 sa_rd,
  input  logic [VCW-1:0]       sa_rd_vc,
  output logic                 sa_kill,
  output logic [VCW-1:0]       sa_kill_vc,
  output logic                 sa_confirm,
  output logic                 xb_out_valid,
  output logic                 xb_out_tail,
  output logic                 xb_out_err,
  output logic [63:0]          xb_out_phit,

  // Allocator, output side
  input  logic                 xb_in_valid,
  input  logic [VCW-1:0]       xb_in_vc,
  input  logic                 xb_in_tail,
  input  logic                 xb_in_err,
  input  logic                 xb_in_kill,
  input  logic [63:0]          xb_in_phit,
  output logic [1:0]           sa_tx_free,
  output logic [4:0]           sa_tx_space,
  output logic                 sa_credit_valid,
  output logic                 sa_credit_init,
  output logic [VCW-1:0]       sa_credit_vc,
  output logic [COUNT_W-1:0]   sa_credit_count,
  output logic                 sa_hold,
  input  logic                 sa_drained,

  // Configuration writes
  output logic                 cfg_wr_valid,
  output logic [7:0]           cfg_wr_addr,
  output logic [31:0]          cfg_wr_data
);

  // Tie off what the NIC never uses
  assign sa_req_spec = 1'b0;
  assign sa_kill = 1'b0;
  assign sa_kill_vc = '0;
  assign sa_confirm = 1'b0;
  assign xb_out_err = 1'b0;
  assign sa_tx_space = 5'd16;

  rtr_nic_inject u_inject (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_coord     (cfg_coord),
    .nic_inj_valid (nic_inj_valid),
    .nic_inj_class (nic_inj_class),
    .nic_inj_data  (nic_inj_data),
    .nic_inj_tail  (nic_inj_tail),
    .nic_inj_ready (nic_inj_ready),
    .sa_req_valid  (sa_req_valid),
    .sa_req_vc     (sa_req_vc),
    .sa_req_port   (sa_req_port),
    .sa_req_len    (sa_req_len),
    .sa_req_class  (sa_req_class),
    .sa_gnt        (sa_gnt),
    .sa_avail      (sa_avail),
    .sa_rd         (sa_rd),
    .sa_rd_vc      (sa_rd_vc),
    .xb_out_valid  (xb_out_valid),
    .xb_out_tail   (xb_out_tail),
    .xb_out_phit   (xb_out_phit)
  );

  logic [1:0][4:0] freed_count;

  rtr_nic_eject u_eject (
    .clk          (clk),
    .rst_n        (rst_n),
    .xb_in_valid  (xb_in_valid),
    .xb_in_vc     (xb_in_vc),
    .xb_in_tail   (xb_in_tail),
    .xb_in_err    (xb_in_err),
    .xb_in_kill   (xb_in_kill),
    .xb_in_phit   (xb_in_phit),
    .sa_tx_free   (sa_tx_free),
    .freed_count  (freed_count),
    .nic_ej_ready (nic_ej_ready),
    .nic_ej_valid (nic_ej_valid),
    .nic_ej_class (nic_ej_class),
    .nic_ej_data  (nic_ej_data),
    .nic_ej_tail  (nic_ej_tail),
    .nic_ej_error (nic_ej_error),
    .cfg_wr_valid (cfg_wr_valid),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data)
  );

  rtr_nic_credit u_credit (
    .clk             (clk),
    .rst_n           (rst_n),
    .freed_count     (freed_count),
    .sa_drained      (sa_drained),
    .sa_credit_valid (sa_credit_valid),
    .sa_credit_init  (sa_credit_init),
    .sa_credit_vc    (sa_credit_vc),
    .sa_credit_count (sa_credit_count),
    .sa_hold         (sa_hold)
  );

endmodule
