// Network interface model

module rtr_tb_nic (
  input  logic clk,
  input  logic core_rst_n,
  output logic nic_inj_valid,
  output logic nic_inj_class,
  input  logic [1:0] nic_inj_ready,
  output logic [63:0] nic_inj_data,
  output logic nic_inj_tail,
  input  logic nic_ej_valid,
  input  logic nic_ej_class,
  output logic [1:0] nic_ej_ready,
  input  logic [63:0] nic_ej_data,
  input  logic nic_ej_tail,
  input  logic nic_ej_error
);

  timeunit 1ns;
  timeprecision 1ps;

  rtr_tb_pkg::rtr_tb_env env;
  rtr_tb_pkg::rtr_tb_nic_model nic;

  // Readies of the last two cycles, for the offer rule at the pins
  logic [1:0] ready_last;
  logic [1:0] ready_before_last;
  logic offer_allowed;

  initial begin
    env = rtr_tb_pkg::get_env();
    nic = env.nic;
    nic_inj_valid = 1'b0;
    nic_inj_class = 1'b0;
    nic_inj_data = '0;
    nic_inj_tail = 1'b0;
    nic_ej_ready = 2'b00;
    ready_last = 2'b00;
    ready_before_last = 2'b00;
  end

  always @(posedge clk) begin
    // Check the offer of the cycle that ends against the NIC's offer rule
    if (nic_inj_valid === 1'b1) begin
      offer_allowed = nic.offer_lag == 2 ? ready_before_last[nic_inj_class] : ready_last[nic_inj_class];
      if (offer_allowed !== 1'b1) begin
        env.error($sformatf("nic: class %0d offered for injection although its ready was low %0d cycles before",
                            nic_inj_class, nic.offer_lag));
      end
    end
    ready_before_last = ready_last;
    ready_last = nic_inj_ready;

    nic.cycle(nic_inj_ready, nic_ej_valid, nic_ej_class, nic_ej_data, nic_ej_tail, nic_ej_error,
              !core_rst_n, $isunknown({nic_inj_ready, nic_ej_valid}));
    nic_inj_valid <= nic.inj_valid;
    nic_inj_class <= nic.inj_class;
    nic_inj_data <= nic.inj_data;
    nic_inj_tail <= nic.inj_tail;
    nic_ej_ready <= {nic.ready_now[1], nic.ready_now[0]};
    -> nic.cycle_done;
  end

endmodule
