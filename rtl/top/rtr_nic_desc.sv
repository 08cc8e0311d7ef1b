// NIC injection descriptor queue

module rtr_nic_desc (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [3:0] push_length,
  input  logic [3:0] push_port,
  input  logic       pop,
  output logic       has_one,
  output logic       has_two,
  output logic [3:0] head_length,
  output logic [3:0] head_port,
  output logic [3:0] second_length,
  output logic [3:0] second_port
);

  logic [7:0] entries [64];
  logic [7:0] push_data;
  logic [6:0] wr_ptr;
  logic [6:0] rd_ptr;
  logic [6:0] rd_ptr_plus;
  logic [5:0] third_index;
  logic [6:0] count;

  assign push_data = {push_length, push_port};

  // Store descriptor
  always_ff @(posedge clk) begin
    if (push) begin
      entries[wr_ptr[5:0]] <= push_data;
    end
  end

  // Advance pointers
  assign rd_ptr_plus = rd_ptr + 7'd1;
  assign third_index = rd_ptr[5:0] + 6'd2;
  assign count = wr_ptr - rd_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 7'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr_plus;
      end
    end
  end

  // Keep copies of the two oldest entries. The grant that pops arrives late
  // from the allocator, so it only selects among registers and the entry
  // after them, which is read from the current pointer.
  logic [7:0] head;
  logic [7:0] second;
  logic [7:0] third;
  logic       has_three;

  assign third = entries[third_index];
  assign has_one = (count != 7'd0);
  assign has_two = (count > 7'd1);
  assign has_three = (count > 7'd2);

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= has_two ? second : push_data;
      second <= has_three ? third : push_data;
    end else begin
      head <= has_one ? head : push_data;
      second <= has_two ? second : push_data;
    end
  end

  // Show the two oldest entries
  assign {head_length, head_port} = head;
  assign {second_length, second_port} = second;

  // Check queue bounds
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> ((count != 7'd64) || pop));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> has_one);

endmodule
