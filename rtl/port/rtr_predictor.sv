// Route predictor

module rtr_predictor
  import rtr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] cfg_threshold,
  input  logic       update_valid,
  input  logic [3:0] update_port,
  output logic       pred_ready,
  output logic       pred_hit,
  output logic [3:0] pred_port
);

  localparam int PORT_LSB       = 0;
  localparam int CONFIDENCE_LSB = 4;
  localparam int TAG_LSB        = 6;
  localparam int VALID_BIT      = 14;
  localparam int ENTRY_W        = 15;
  localparam int TABLE_W        = 32;

  logic               clearing;
  logic [7:0]         clear_index;
  logic [15:0]        history;
  logic [7:0]         history_index;
  logic [7:0]         history_tag;
  logic               start_update;
  logic               read_pending;
  logic               read_returned;

  logic               entry_match;
  logic [3:0]         entry_port;
  logic [1:0]         entry_confidence;
  logic               read_match;
  logic [3:0]         read_port;
  logic [1:0]         read_confidence;
  logic               stored_match;
  logic [3:0]         stored_port;
  logic [1:0]         stored_confidence;

  logic               same_port;
  logic               replace;
  logic [3:0]         new_port;
  logic [1:0]         new_confidence;
  logic [ENTRY_W-1:0] new_entry;

  logic               table_en;
  logic               table_wr_en;
  logic [7:0]         table_addr;
  logic [TABLE_W-1:0] table_wr_data;
  // Entry bits 31 to 15 are written as zero and never read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TABLE_W-1:0] table_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Hash the route history
  assign history_index = history[7:0] ^ history[15:8];
  assign history_tag   = history[15:8];

  // Sweep the table after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clearing    <= (clear_index != 8'hff);
      clear_index <= clear_index + 8'd1;
    end
  end

  // Shift in each new route
  // Routes that arrive during the sweep still enter the history, but train nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else if (update_valid) begin
      history <= {history[11:0], update_port};
    end
  end

  // Sequence write, read and capture
  // The write takes the cycle of update_valid and the lookup takes the next one.
  // update_valid must not be asserted in two consecutive cycles.
  assign start_update = update_valid && !clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_pending  <= start_update;
      read_returned <= read_pending;
    end
  end

  // Decode the returned entry
  assign read_port       = table_rd_data[PORT_LSB +: 4];
  assign read_confidence = table_rd_data[CONFIDENCE_LSB +: 2];
  assign read_match      = table_rd_data[VALID_BIT] && (table_rd_data[TAG_LSB +: 8] == history_tag);

  // Select the entry of the current history
  // An update in the cycle the lookup returns takes the entry straight from the read data.
  // Updates every second cycle therefore start at once, and none has to be queued.
  assign stored_match      = read_returned ? read_match      : entry_match;
  assign stored_port       = read_returned ? read_port       : entry_port;
  assign stored_confidence = read_returned ? read_confidence : entry_confidence;

  // Train the entry
  assign same_port = (stored_port == update_port);
  assign replace   = !stored_match || (!same_port && (stored_confidence == 2'd0));

  always_comb begin
    if (replace) begin
      new_confidence = 2'd1;
    end else if (same_port) begin
      new_confidence = (stored_confidence == 2'd3) ? 2'd3 : stored_confidence + 2'd1;
    end else begin
      new_confidence = stored_confidence - 2'd1;
    end
  end

  assign new_port  = replace ? update_port : stored_port;
  assign new_entry = {1'b1, history_tag, new_confidence, new_port};

  // Drive the table port
  assign table_en      = clearing || start_update || read_pending;
  assign table_wr_en   = clearing || start_update;
  assign table_addr    = clearing ? clear_index : history_index;
  assign table_wr_data = clearing ? '0 : TABLE_W'(new_entry);

  rtr_sram_256x32 u_pattern_table (
    .clk     (clk),
    .en      (table_en),
    .wr_en   (table_wr_en),
    .addr    (table_addr),
    .wr_data (table_wr_data),
    .rd_data (table_rd_data)
  );

  // Register the lookup result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_match      <= 1'b0;
      entry_port       <= '0;
      entry_confidence <= '0;
      pred_hit         <= 1'b0;
    end else if (read_returned) begin
      entry_match      <= read_match;
      entry_port       <= read_port;
      entry_confidence <= read_confidence;
      pred_hit         <= read_match && (read_confidence >= cfg_threshold);
    end
  end

  assign pred_port = entry_port;

  // Raise ready after the sweep or a lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_ready <= 1'b0;
    end else if (clearing) begin
      pred_ready <= (clear_index == 8'hff);
    end else if (update_valid) begin
      pred_ready <= 1'b0;
    end else if (read_returned) begin
      pred_ready <= 1'b1;
    end
  end

endmodule
