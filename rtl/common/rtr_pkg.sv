// Router constants and shared functions

package rtr_pkg;

  // Sizing
`ifdef RTR_NUM_VCS
  localparam int NUM_VCS = `RTR_NUM_VCS;
`else
  localparam int NUM_VCS = 4;
`endif
  localparam int VCW = $clog2(NUM_VCS);

  localparam int PHIT_W = 64;
  localparam int CRC_W = 8;
  localparam int COUNT_W = 7;
  localparam int VC_DEPTH = 64;
  localparam int MAX_PACKET = 16;
  localparam int NUM_LINKS = 8;
  localparam int NUM_PORTS = 9;
  localparam int NIC_PORT = 8;
  localparam int PORT_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = NUM_LINKS * PORT_SCAN_CHAINS + 2;

  // Header fields
  localparam int H0_TYPE_LSB = 60;
  localparam int H0_LEN_LSB = 56;
  localparam int H0_CLASS_BIT = 55;
  localparam int H0_DIR_LSB = 47;
  localparam int H1_DEST_LSB = 0;
  localparam int H1_SRC_LSB = 16;
  localparam logic [3:0] TYPE_DATA = 4'd0;
  localparam logic [3:0] TYPE_CONFIG = 4'd1;

  // Control phit codes
  localparam int CTRL_CODE_LSB = 60;
  localparam logic [3:0] CTRL_KILL = 4'd1;
  localparam logic [3:0] CTRL_RESYNC_REQ = 4'd2;

  // Configuration register addresses
  localparam int CFG_ADDR_LSB = 40;
  localparam logic [7:0] CFG_COORD = 8'h01;
  localparam logic [7:0] CFG_PREDICT_EN = 8'h02;
  localparam logic [7:0] CFG_DATELINE = 8'h03;
  localparam logic [7:0] CFG_THRESHOLD = 8'h04;
  localparam logic [1:0] THRESHOLD_RESET = 2'd2;

  // Resynchronization intervals in core cycles
  localparam int RESYNC_TIMEOUT = 512;
  localparam int WANT_INTERVAL = 64;

  // Credit exchange
  localparam int RESYNC_TAG_BIT = 59;
  localparam int ANSWER_HEADER_BASE = 96;
  localparam int STALE_HEADERS = 16;

  // Link cycle vector covered by the CRC
  localparam int CRC_MSG_W = 1 + VCW + 1 + 1 + PHIT_W + 1 + VCW + 1 + COUNT_W;

  function automatic logic [CRC_W-1:0] crc8(input logic [CRC_MSG_W-1:0] message);
    logic [CRC_W-1:0] crc;
    logic feedback;
    crc = '0;
    for (int i = CRC_MSG_W - 1; i >= 0; i--) begin
      feedback = crc[7] ^ message[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [CRC_MSG_W-1:0] crc_message(
      input logic valid,
      input logic [VCW-1:0] vc,
      input logic tail,
      input logic ctrl,
      input logic [PHIT_W-1:0] phit,
      input logic credit_valid,
      input logic [VCW-1:0] credit_vc,
      input logic credit_init,
      input logic [COUNT_W-1:0] credit_count);
    return {valid, vc, tail, ctrl, phit, credit_valid, credit_vc, credit_init, credit_count};
  endfunction

  // VC classes and dateline sets
  function automatic logic vc_class(input logic [VCW-1:0] vc);
    return vc[0];
  endfunction

  function automatic logic vc_set(input logic [VCW-1:0] vc);
    return (vc == VCW'(2)) || (vc == VCW'(3));
  endfunction

  // Ports
  function automatic logic [1:0] port_dim(input logic [3:0] port);
    return port[2:1];
  endfunction

endpackage
