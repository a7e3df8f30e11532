// Reset synchronizer

module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              async_rst_n,
  output logic [COPIES-1:0] sync_rst_n
);

  logic first_qn;
  logic second_qn;
  logic aligned_rst_n;

  // Assert asynchronously, release after two edges
  // The first stage clears and the second presets, because the cell has only QN.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(async_rst_n),
    .SETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_qn),
    .RESETN(1'b1),
    .SETN(async_rst_n),
    .QN(second_qn)
  );

  // Align assertion to the clock as well
  // Two plain flops keep the asynchronous edge of the synchronizer away from every synchronous reset and held output.
  always_ff @(posedge clk) begin
    aligned_rst_n <= second_qn;
  end

  // Copy the last stage for each region
  // One register for the whole die reached the far corners only through 600 ps of buffer tree
  // (run r15 trial placement). Each copy is loaded in the same cycle, so every region leaves
  // reset on the same edge.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      sync_rst_n[c] <= aligned_rst_n;
    end
  end

endmodule
