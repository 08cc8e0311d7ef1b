// Router reference model

package rtr_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import rtr_pkg::NUM_VCS;
  import rtr_pkg::VCW;

  // Outcomes beside the nine output ports
  localparam int PORT_NIC = 8;
  localparam int OUT_DROP = 9;
  localparam int OUT_CONSUMED = 10;

  localparam logic [3:0] TYPE_DATA = 4'd0;
  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] CODE_KILL = 4'd1;
  localparam logic [3:0] CODE_RESYNC_REQ = 4'd2;

  // Credit exchange: the request's tag bit, and the count of an answer header (96 + tag)
  localparam int REQUEST_TAG_BIT = 59;
  localparam int HEADER_COUNT = 96;

  localparam int H0_DIRECTION_LSB = 47;

  // Request hold at an input
  // The request is replaced in the cycle after a grant and the grant is registered, so two
  // back-to-back packets that pass a waiting VC are granted two cycles more than the hold apart.
  localparam int REQUEST_HOLD_CYCLES = 16;
  localparam int PASSING_GAP_CYCLES = REQUEST_HOLD_CYCLES + 2;

  localparam logic [7:0] REG_COORD = 8'h01;
  localparam logic [7:0] REG_PREDICT_EN = 8'h02;
  localparam logic [7:0] REG_DATELINE = 8'h03;
  localparam logic [7:0] REG_THRESHOLD = 8'h04;

  typedef struct packed {
    logic [15:0] coord;
    logic [7:0] predict_en;
    logic [7:0] dateline;
    logic [1:0] threshold;
  } router_config_t;

  // One cycle of a link in either direction
  typedef struct packed {
    logic valid;
    logic [2:0] vc;
    logic tail;
    logic ctrl;
    logic [63:0] phit;
    logic [7:0] crc;
    logic credit_valid;
    logic [2:0] credit_vc;
    logic credit_init;
    logic [6:0] credit_count;
  } link_cycle_t;

  function automatic string port_name(int port);
    case (port)
      0: return "xp";
      1: return "xn";
      2: return "yp";
      3: return "yn";
      4: return "zp";
      5: return "zn";
      6: return "wp";
      7: return "wn";
      8: return "nic";
      default: return "none";
    endcase
  endfunction

  function automatic int port_dim(int port);
    return port / 2;
  endfunction

  function automatic logic [3:0] coord_of(logic [15:0] coord, int dimension);
    return coord[4*dimension +: 4];
  endfunction

  // Configuration registers
  function automatic router_config_t config_after_reset();
    router_config_t cfg;
    cfg.coord = 16'h0000;
    cfg.predict_en = 8'h00;
    cfg.dateline = 8'h00;
    cfg.threshold = 2'd2;
    return cfg;
  endfunction

  function automatic router_config_t config_write(router_config_t cfg, logic [7:0] address,
                                                  logic [31:0] data);
    router_config_t next = cfg;
    case (address)
      REG_COORD: next.coord = data[15:0];
      REG_PREDICT_EN: next.predict_en = data[7:0];
      REG_DATELINE: next.dateline = data[7:0];
      REG_THRESHOLD: next.threshold = data[1:0];
      default: ;
    endcase
    return next;
  endfunction

  // Header fields
  function automatic logic [63:0] make_h0(logic [3:0] kind, int length, bit traffic_class,
                                          logic [7:0] directions, logic [46:0] free_bits);
    logic [63:0] h0;
    h0 = '0;
    h0[63:60] = kind;
    h0[59:56] = 4'(length - 1);
    h0[55] = traffic_class;
    h0[54:47] = directions;
    h0[46:0] = free_bits;
    return h0;
  endfunction

  function automatic logic [63:0] make_h1(logic [15:0] destination, logic [15:0] source,
                                          logic [31:0] free_bits);
    return {free_bits, source, destination};
  endfunction

  function automatic logic [3:0] h0_type(logic [63:0] h0);
    return h0[63:60];
  endfunction

  function automatic int h0_length(logic [63:0] h0);
    return int'(h0[59:56]) + 1;
  endfunction

  function automatic bit h0_class(logic [63:0] h0);
    return h0[55];
  endfunction

  function automatic logic [7:0] h0_directions(logic [63:0] h0);
    return h0[54:47];
  endfunction

  function automatic logic [15:0] h1_destination(logic [63:0] h1);
    return h1[15:0];
  endfunction

  // VC classes and dateline sets
  function automatic bit vc_class(int vc);
    return vc[0];
  endfunction

  function automatic bit vc_set(int vc);
    return vc == 2 || vc == 3;
  endfunction

  // Strays: still travelling in the arrival dimension against its direction bits, a lower
  // dimension left to travel, or a U-turn
  function automatic bit is_stray(int in_port, logic [7:0] directions, logic [15:0] destination,
                                  logic [15:0] own, int out_port);
    int arrival_dim;
    arrival_dim = port_dim(in_port);
    if (coord_of(destination, arrival_dim) != coord_of(own, arrival_dim) &&
        !directions[in_port ^ 1]) begin
      return 1'b1;
    end
    for (int d = 0; d < arrival_dim; d++) begin
      if (coord_of(destination, d) != coord_of(own, d)) return 1'b1;
    end
    return out_port == in_port;
  endfunction

  // Dimension-order route of a packet entering at in_port
  function automatic int route(int in_port, logic [63:0] h0, logic [63:0] h1,
                               router_config_t cfg);
    logic [7:0] directions;
    logic [15:0] destination;
    int out_port;
    directions = h0_directions(h0);
    destination = h1_destination(h1);
    out_port = PORT_NIC;
    for (int d = 0; d < 4; d++) begin
      if (coord_of(destination, d) != coord_of(cfg.coord, d)) begin
        if (directions[2*d] && !directions[2*d+1]) begin
          out_port = 2 * d;
        end else if (directions[2*d+1] && !directions[2*d]) begin
          out_port = 2 * d + 1;
        end else begin
          return OUT_DROP;
        end
        break;
      end
    end
    if (in_port != PORT_NIC && is_stray(in_port, directions, destination, cfg.coord, out_port)) begin
      return OUT_DROP;
    end
    if (out_port == PORT_NIC && h0_type(h0) == TYPE_CONFIG) return OUT_CONSUMED;
    return out_port;
  endfunction

  // Dateline set of the output VC. The NIC output takes the class alone.
  function automatic bit out_set(int in_port, int in_vc, int out_port, router_config_t cfg);
    bit carried;
    if (out_port == PORT_NIC) return 1'b0;
    carried = in_port != PORT_NIC && port_dim(out_port) == port_dim(in_port) && vc_set(in_vc);
    return carried | cfg.dateline[out_port];
  endfunction

  // Direction-class veto of a predicted output
  function automatic bit veto_allows(int in_port, int predicted, logic [7:0] directions);
    if (predicted == PORT_NIC) return 1'b1;
    return directions[predicted] && port_dim(predicted) >= port_dim(in_port);
  endfunction

  // CRC-8, polynomial 0x07, MSB first, over the low `count` bits of `bits`
  function automatic logic [7:0] crc8(logic [127:0] bits, int count);
    logic [7:0] remainder;
    logic feedback;
    remainder = 8'h00;
    for (int i = count - 1; i >= 0; i--) begin
      feedback = remainder[7] ^ bits[i];
      remainder = {remainder[6:0], 1'b0};
      if (feedback) remainder = remainder ^ 8'h07;
    end
    return remainder;
  endfunction

  localparam int CRC_BITS = 1 + VCW + 1 + 1 + 64 + 1 + VCW + 1 + 7;

  function automatic logic [7:0] link_crc(link_cycle_t c);
    logic [127:0] bits;
    bits = '0;
    bits = {bits[126:0], c.valid};
    bits = {bits[127-VCW:0], c.vc[VCW-1:0]};
    bits = {bits[126:0], c.tail};
    bits = {bits[126:0], c.ctrl};
    bits = {bits[63:0], c.phit};
    bits = {bits[126:0], c.credit_valid};
    bits = {bits[127-VCW:0], c.credit_vc[VCW-1:0]};
    bits = {bits[126:0], c.credit_init};
    bits = {bits[120:0], c.credit_count};
    return crc8(bits, CRC_BITS);
  endfunction

endpackage
