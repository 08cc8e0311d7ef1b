// Configuration registers

module rtr_cfg
  import rtr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_wr_valid,
  input  logic [7:0]  cfg_wr_addr,
  input  logic [31:0] cfg_wr_data,
  output logic [15:0] cfg_coord,
  output logic [7:0]  cfg_predict_en,
  output logic [7:0]  cfg_dateline,
  output logic [1:0]  cfg_threshold
);

  // Decode write address
  logic write_coord;
  logic write_predict_en;
  logic write_dateline;
  logic write_threshold;

  assign write_coord = cfg_wr_valid && (cfg_wr_addr == CFG_COORD);
  assign write_predict_en = cfg_wr_valid && (cfg_wr_addr == CFG_PREDICT_EN);
  assign write_dateline = cfg_wr_valid && (cfg_wr_addr == CFG_DATELINE);
  assign write_threshold = cfg_wr_valid && (cfg_wr_addr == CFG_THRESHOLD);

  // Hold register values
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_coord <= '0;
      cfg_predict_en <= '0;
      cfg_dateline <= '0;
      cfg_threshold <= THRESHOLD_RESET;
    end else begin
      if (write_coord) begin
        cfg_coord <= cfg_wr_data[15:0];
      end
      if (write_predict_en) begin
        cfg_predict_en <= cfg_wr_data[7:0];
      end
      if (write_dateline) begin
        cfg_dateline <= cfg_wr_data[7:0];
      end
      if (write_threshold) begin
        cfg_threshold <= cfg_wr_data[1:0];
      end
    end
  end

  // Upper data bits are reserved and ignored on every register
  logic unused_data;
  assign unused_data = ^cfg_wr_data[31:16];

endmodule
