// NIC ejection credits

module rtr_nic_credit
  import rtr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0][4:0]    freed_count,
  input  logic               sa_drained,
  output logic               sa_credit_valid,
  output logic               sa_credit_init,
  output logic [VCW-1:0]     sa_credit_vc,
  output logic [COUNT_W-1:0] sa_credit_count,
  output logic               sa_hold
);

  // Advertise 127 of the 128 entries of each ejection buffer. The count then
  // fits the 7-bit credit field in one ANSWER, and the allocator's counter
  // for output 8 never needs more than 7 bits.
  localparam logic [COUNT_W-1:0] EJECT_CREDITS = 7'd127;
  localparam logic [COUNT_W-1:0] RETURN_LIMIT = 7'd64;

  typedef enum logic [1:0] {
    DRAIN,
    ANSWER,
    RUN
  } phase_t;

  phase_t         phase;
  logic [VCW-1:0] answer_vc;
  logic           answer_last;

  assign answer_last = (answer_vc == VCW'(NUM_VCS - 1));

  // Step through the answers after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= DRAIN;
      answer_vc <= '0;
    end else begin
      case (phase)
        DRAIN: begin
          if (sa_drained) begin
            phase <= ANSWER;
          end
        end
        ANSWER: begin
          answer_vc <= answer_vc + VCW'(1);
          if (answer_last) begin
            phase <= RUN;
          end
        end
        default: begin
          phase <= RUN;
        end
      endcase
    end
  end

  // Release the hold one cycle after the last answer is shown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_hold <= 1'b1;
    end else begin
      sa_hold <= (phase != RUN);
    end
  end

  // Collect freed entries by class
  logic [COUNT_W-1:0] pending [2];
  logic [1:0]         want;
  logic               pick;
  logic               turn;
  logic               send;
  logic [COUNT_W-1:0] send_count;

  assign want[0] = (pending[0] != '0);
  assign want[1] = (pending[1] != '0);
  assign pick = (&want) ? turn : want[1];
  assign send = (phase == RUN) && (|want);
  assign send_count = (pending[pick] > RETURN_LIMIT) ? RETURN_LIMIT : pending[pick];

  for (genvar c = 0; c < 2; c++) begin : g_class
    logic [COUNT_W-1:0] left;

    // Keep what a RETURN of at most 64 leaves behind
    always_comb begin
      if (!send || (pick != 1'(c))) begin
        left = pending[c];
      end else if (pending[c] > RETURN_LIMIT) begin
        left = pending[c] - RETURN_LIMIT;
      end else begin
        left = '0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[c] <= '0;
      end else begin
        pending[c] <= left + {2'd0, freed_count[c]};
      end
    end

    no_wrap: assert property (@(posedge clk) disable iff (!rst_n)
      ({1'b0, left} + {3'd0, freed_count[c]}) <= 8'(EJECT_CREDITS));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (send) begin
      turn <= !pick;
    end
  end

  // Send one ANSWER or RETURN per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_credit_valid <= 1'b0;
      sa_credit_init <= 1'b0;
      sa_credit_vc <= '0;
      sa_credit_count <= '0;
    end else if (phase == ANSWER) begin
      sa_credit_valid <= 1'b1;
      sa_credit_init <= 1'b1;
      sa_credit_vc <= answer_vc;
      sa_credit_count <= (answer_vc < VCW'(2)) ? EJECT_CREDITS : '0;
    end else begin
      sa_credit_valid <= send;
      sa_credit_init <= 1'b0;
      sa_credit_vc <= VCW'(pick);
      sa_credit_count <= send_count;
    end
  end

endmodule
