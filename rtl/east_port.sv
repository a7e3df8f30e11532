// East port register

module east_port
  import zrop_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     row_ready,
  input  logic [LANES-1:0]         row_valid,
  input  logic [LANES*SAMPLES-1:0] row_cover,
  input  logic                     co_stall,
  output logic [LANES-1:0]         co_valid,
  output logic [LANES*SAMPLES-1:0] co_cov,
  output logic                     co_stall_held,
  output logic                     idle
);

  logic [LANES-1:0] east_valid;

  // Copy the core reset next to the east edge
  logic east_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    east_rst_n <= rst_n;
  end

  // Hold the row while the colour ROP stalls
  always_ff @(posedge clk) begin
    if (!rst_n)
      east_valid <= '0;
    else if (!co_stall)
      east_valid <= row_valid;
  end

  // Load the coverage only for a new row
  // A clock gate here took co_stall against its early clock and missed setup by 130 ps (run r13),
  // so the register holds its value through its input mux instead. co_stall arrives late from the
  // pin, so it selects last, between the held value and the next one. A keep attribute on the next
  // value cut synthesis from eight gates after co_stall to four, but left an unused copy of the
  // cone, so it is not set.
  logic [LANES*SAMPLES-1:0] ready_cov;

  assign ready_cov = row_ready ? row_cover : co_cov;

  always_ff @(posedge clk) begin
    co_cov <= co_stall ? co_cov : ready_cov;
  end

  assign co_valid = east_rst_n ? east_valid : '0;

  // Empty once the colour ROP has taken the row held here
  assign idle = east_valid == '0;

  // Pass the stall to the west port one cycle later
  // This register is placed near the middle of the die, so both of its wires fit in a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      co_stall_held <= 1'b0;
    else
      co_stall_held <= co_stall;
  end

endmodule
