// Dimension-order route

module rtr_route
  import rtr_pkg::*;
(
  input  logic [2:0]  port_id,
  input  logic        from_nic,
  input  logic [15:0] coord,
  input  logic [15:0] dest,
  input  logic [7:0]  dir,

  output logic [3:0]  route_port,
  output logic        malformed,
  output logic        stray
);

  logic [3:0] differs;
  logic [3:0] below_mask;
  logic [1:0] route_dim;
  logic       arrived;
  logic       plus;
  logic       minus;
  logic [1:0] input_dim;
  logic       wrong_direction;
  logic       lower_pending;
  logic       u_turn;

  // Compare coordinates per dimension
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      differs[d] = (dest[4*d +: 4] != coord[4*d +: 4]);
    end
  end

  // Pick the lowest open dimension
  always_comb begin
    casez (differs)
      4'b???1: route_dim = 2'd0;
      4'b??10: route_dim = 2'd1;
      4'b?100: route_dim = 2'd2;
      default: route_dim = 2'd3;
    endcase
  end

  assign arrived = (differs == 4'b0000);

  // Take the direction from the class bits
  assign plus  = dir[{route_dim, 1'b0}];
  assign minus = dir[{route_dim, 1'b1}];

  assign route_port = arrived ? 4'(NIC_PORT) : {1'b0, route_dim, minus};
  assign malformed  = !arrived && (plus == minus);

  // Mask the dimensions below the input
  assign input_dim = port_id[2:1];

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      below_mask[d] = (2'(d) < input_dim);
    end
  end

  // Check the packet against its input port
  // An input receives packets travelling in the direction port_id ^ 1.
  assign wrong_direction = differs[input_dim] && !dir[port_id ^ 3'd1];
  assign lower_pending   = |(differs & below_mask);
  assign u_turn          = (route_port == {1'b0, port_id});
  assign stray           = !from_nic && (wrong_direction || lower_pending || u_turn);

endmodule
