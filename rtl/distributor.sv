// Quad distributor

module distributor
  import zrop_pkg::*;
#(
  parameter int DIST_DEPTH = 8,
  parameter int PIPE_CREDITS = 8,
  parameter int ORDER_DEPTH = 32,
  parameter int TOKEN_W = T_BACK_LSB + FACE_W,
  parameter int ENTRY_W = QUAD_W + 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [LANES-1:0]         qi_valid,
  input  logic [LANES-1:0][1:0]    qi_pipe,
  input  logic [LANES-1:0]         lane_valid,
  input  logic [LANES*QUAD_W-1:0]  lane_quad,
  input  logic                     co_stall_held,
  output logic                     qi_stall,
  output logic                     accept,
  input  logic                     token_request,
  input  logic [1:0]               token_kind,
  input  logic [TOKEN_W-1:0]       token_payload,
  output logic                     token_done,
  input  logic [PIPES-1:0]         q_credit_capture,
  output logic [PIPES-1:0]         send_valid,
  output logic [PIPES*ENTRY_W-1:0] send_entry,
  output logic                     order_valid,
  output logic [LANES*3-1:0]       order_entry,
  input  logic                     order_return,
  output logic                     idle
);

  localparam int ORDER_W = $clog2(ORDER_DEPTH + 1);
  localparam int STARTUP = 4;

  logic stall;
  logic token_stall;
  logic token_slot;

  // Copy the core reset next to the west edge
  // Synthesis keeps the copy apart from the other edges' copies.
  logic west_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    west_rst_n <= rst_n;
  end

  // Stall output
  assign qi_stall = !west_rst_n || stall || co_stall_held;
  assign accept = !qi_stall;

  // Pick the pipe of every lane
  logic [LANES-1:0][1:0] lane_pipe;

  for (genvar l = 0; l < LANES; l++) begin : g_hash
    assign lane_pipe[l] = {lane_quad[QUAD_W*l + Q_TILE_Y_LSB], lane_quad[QUAD_W*l + Q_TILE_X_LSB]};
  end

  // Put a token on lane 0 of the empty row slot
  logic [LANES*ENTRY_W-1:0] lane_entry;

  assign lane_entry[0 +: ENTRY_W] = token_slot ?
    {token_kind, (QUAD_W - TOKEN_W)'(0), token_payload} :
    {KIND_QUAD, lane_quad[0 +: QUAD_W]};

  for (genvar l = 1; l < LANES; l++) begin : g_lane_entry
    assign lane_entry[ENTRY_W*l +: ENTRY_W] = {KIND_QUAD, lane_quad[QUAD_W*l +: QUAD_W]};
  end

  // One queue per pipe
  logic [PIPES-1:0] queue_room;
  logic [PIPES-1:0] queue_idle;

  for (genvar p = 0; p < PIPES; p++) begin : g_queue

    // Find the lanes on the pins that belong to this pipe
    // This is the one path from the quad inputs to logic other than the west port register.
    logic [LANES-1:0] lane_hit;

    for (genvar l = 0; l < LANES; l++) begin : g_hit
      assign lane_hit[l] = qi_valid[l] && qi_pipe[l] == 2'(p);
    end

    dist_queue #(
      .DEPTH(DIST_DEPTH),
      .CREDITS(PIPE_CREDITS),
      .ENTRY_W(ENTRY_W)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .lane_hit(lane_hit),
      .accept(accept),
      .token_stall(token_stall),
      .lane_entry(lane_entry),
      .credit_return(q_credit_capture[p]),
      .send_valid(send_valid[p]),
      .send_entry(send_entry[ENTRY_W*p +: ENTRY_W]),
      .room(queue_room[p]),
      .idle(queue_idle[p])
    );

  end

  // Order queue credits, one per row
  logic               row_valid;
  logic [ORDER_W-1:0] order_credit;
  logic [ORDER_W-1:0] order_credit_next;
  logic               order_room;

  assign row_valid = lane_valid != '0;
  assign order_credit_next = order_credit - ORDER_W'(row_valid) + ORDER_W'(order_return);
  assign order_room = order_credit_next >= ORDER_W'(2);

  // Record the row for the collector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
      order_credit <= ORDER_W'(ORDER_DEPTH);
    end else begin
      order_valid <= row_valid;
      order_credit <= order_credit_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      order_entry[3*l +: 3] <= {lane_valid[l], lane_pipe[l]};
  end

  // Hold the west port for a few cycles after reset
  logic [2:0] startup;

  always_ff @(posedge clk) begin
    if (!rst_n)
      startup <= 3'(STARTUP);
    else if (startup != '0)
      startup <= startup - 3'd1;
  end

  // Stall for one cycle to make a slot for a token
  logic token_issue;

  assign token_issue = token_request && !token_stall && !token_slot && startup == '0 && &queue_room;
  assign token_done = token_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b1;
      token_stall <= 1'b0;
      token_slot <= 1'b0;
    end else begin
      stall <= startup != '0 || !(&queue_room) || !order_room || token_issue;
      token_stall <= token_issue;
      token_slot <= token_stall;
    end
  end

  assign idle = &queue_idle && !row_valid && !order_valid && !token_request && !token_stall && !token_slot
    && order_credit == ORDER_W'(ORDER_DEPTH);

endmodule
