// Reset synchronizer

module rtr_rst_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic d,
    output logic rst_n
);

  logic first_n;

  // Clear the first stage through RESETN, which sets its QN
  DFFASRHQNx1_ASAP7_75t_R u_first (
      .CLK   (clk),
      .D     (d),
      .RESETN(arst_n),
      .SETN  (1'b1),
      .QN    (first_n)
  );

  // Clear the second stage through SETN, which drives its QN low. Its QN is
  // then the true output, and no inverter sits in the chain.
  DFFASRHQNx1_ASAP7_75t_R u_second (
      .CLK   (clk),
      .D     (first_n),
      .RESETN(1'b1),
      .SETN  (arst_n),
      .QN    (rst_n)
  );

endmodule
