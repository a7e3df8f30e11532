// Registers next to one pipe

module pipe_link
  import zrop_pkg::*;
#(
  parameter int ENTRY_W = QUAD_W + 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  output logic                   pipe_rst_n,

  // Quads and tokens to the pipe
  input  logic                   send_valid,
  input  logic [ENTRY_W-1:0]     send_entry,
  output logic                   q_valid,
  output logic [1:0]             q_kind,
  output logic [QUAD_W-1:0]      q_data,
  input  logic                   q_credit,
  output logic                   q_credit_capture,

  // Coverage from the pipe
  input  logic                   c_valid,
  input  logic [SAMPLES-1:0]     c_cov,
  output logic                   coverage_valid,
  output logic [SAMPLES-1:0]     coverage,
  input  logic                   coverage_credit,
  output logic                   c_credit,

  // Tile requests from the pipe
  input  logic                   tr_valid,
  input  logic                   tr_evict,
  input  logic                   tr_fill,
  input  logic [PIPE_TILE_W-1:0] tr_fill_tile,
  input  logic [PIPE_TILE_W-1:0] tr_victim_tile,
  input  logic                   tr_flush_done,
  output logic                   request_valid,
  output logic                   request_evict,
  output logic                   request_fill,
  output logic [PIPE_TILE_W-1:0] request_fill_tile,
  output logic [PIPE_TILE_W-1:0] request_victim_tile,
  output logic                   flush_done
);

  logic request_clk;

  // Drive the pipe reset from a register of its own
  // Synthesis would otherwise merge the four pipe copies, and every other plain copy of the core
  // reset, into one flop.
  (* keep *)
  always_ff @(posedge clk) begin
    pipe_rst_n <= rst_n;
  end

  // Wire stage towards the pipe
  // The entry is taken every cycle and q_valid qualifies it. send_valid comes from the queue
  // count at the west edge, and as the enable of a clock gate here (run r13) or of the
  // register's input mux (trial r24b) it missed setup by 111 ps and 146 ps. The pipe captures the
  // entry only under q_valid.
  always_ff @(posedge clk) begin
    {q_kind, q_data} <= send_entry;
  end

  // Capture the pipe outputs
  clock_gate u_request_gate (
    .clk(clk),
    .enable(tr_valid),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_evict <= tr_evict;
    request_fill <= tr_fill;
    request_fill_tile <= tr_fill_tile;
    request_victim_tile <= tr_victim_tile;
  end

  always_ff @(posedge clk) begin
    coverage <= c_cov;
  end

  // Valid bits and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      q_credit_capture <= 1'b0;
      coverage_valid <= 1'b0;
      c_credit <= 1'b0;
      request_valid <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      q_valid <= send_valid;
      q_credit_capture <= q_credit;
      coverage_valid <= c_valid;
      c_credit <= coverage_credit;
      request_valid <= tr_valid;
      flush_done <= tr_flush_done;
    end
  end

endmodule
