// Flip-flop model with asynchronous set and reset

module DFFASRHQNx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic D,
    input  logic RESETN,
    input  logic SETN,
    output logic QN
);

  logic state;
  logic clear_n;

  // Merge both controls into one asynchronous load, which every front end
  // reads, and let set win when both are low, as the cell does
  assign clear_n = RESETN & SETN;

  always_ff @(posedge CLK or negedge clear_n) begin
    if (!clear_n) begin
      state <= !SETN;
    end else begin
      state <= D;
    end
  end

  // Force the output while a control is low, so that a control held low from
  // time zero acts without an edge, as in the cell
  assign QN = !SETN ? 1'b0 : (!RESETN ? 1'b1 : ~state);

endmodule
