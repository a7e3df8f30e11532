// Two-flop synchronizer

module bit_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      first <= async_in;
      sync_out <= first;
    end
  end

endmodule
