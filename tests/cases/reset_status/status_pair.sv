// Reset status sampled twice

module status_pair (
    input  logic       a_clk,
    input  logic       b_clk,
    input  logic       a_rst_n,
    input  logic       b_rst_n,
    input  logic       data,
    output logic [3:0] sampled
);

  logic both_rst_n;
  logic status_raw;
  logic status_kept;
  logic status_held;

  assign both_rst_n = a_rst_n & b_rst_n;

  // Clear both statuses with either reset
  always_ff @(posedge b_clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      status_raw <= 1'b0;
      status_kept <= 1'b0;
    end else begin
      status_raw <= 1'b1;
      status_kept <= 1'b1;
    end
  end

  // Sample the raw status in two registers
  always_ff @(posedge b_clk) begin
    sampled[0] <= status_raw && data;
    sampled[1] <= status_raw;
  end

  // Register the other status once before its use
  always_ff @(posedge b_clk) begin
    status_held <= status_kept;
    sampled[2] <= status_held && data;
    sampled[3] <= status_held;
  end

endmodule
