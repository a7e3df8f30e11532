// Credit counter

module credit_counter #(
  parameter int CREDITS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic take,
  input  logic give,
  output logic available
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;

  // Count credits held
  always_comb begin
    count_next = count;
    if (take && !give)
      count_next = count - COUNT_W'(1);
    else if (give && !take)
      count_next = count + COUNT_W'(1);
  end

  // Register the nonzero flag with the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= COUNT_W'(CREDITS);
      available <= 1'b1;
    end else begin
      count <= count_next;
      available <= count_next != '0;
    end
  end

endmodule
