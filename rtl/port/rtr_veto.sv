// Direction-class veto

module rtr_veto
  import rtr_pkg::*;
(
  input  logic [2:0] port_id,
  input  logic [7:0] dir,
  input  logic [3:0] pred_port,
  output logic       allowed
);

  logic to_nic;
  logic to_link;
  logic dimension_order;

  // Allow the NIC and forward links
  // Codes 9 to 15 name no port and are never allowed.
  assign to_nic          = (pred_port == 4'(NIC_PORT));
  assign to_link         = !pred_port[3] && dir[pred_port[2:0]];
  assign dimension_order = (port_dim(pred_port) >= port_dim({1'b0, port_id}));
  assign allowed         = to_nic || (to_link && dimension_order);

endmodule
