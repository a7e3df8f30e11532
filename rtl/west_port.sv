// West port register

module west_port
  import zrop_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        accept,
  input  logic [LANES-1:0]            qi_valid,
  input  logic [LANES*12-1:0]         qi_tile_x,
  input  logic [LANES*12-1:0]         qi_tile_y,
  input  logic [LANES*4-1:0]          qi_quad,
  input  logic [LANES*SAMPLES-1:0]    qi_cov,
  input  logic [LANES*SAMPLES-1:0]    qi_zpass,
  input  logic [LANES-1:0]            qi_back,
  input  logic [LANES*3-1:0]          qi_slot,
  input  logic [LANES-1:0]            qi_ref_sel,
  input  logic [LANES*SAMPLES*8-1:0]  qi_ref,
  output logic [LANES-1:0]            lane_valid,
  output logic [LANES*QUAD_W-1:0]     lane_quad
);

  logic [LANES-1:0] lane_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    logic [QUAD_W-1:0] quad;

    // Pack the lane in the pipe bus layout
    assign quad[Q_TILE_X_LSB +: 12] = qi_tile_x[12*l +: 12];
    assign quad[Q_TILE_Y_LSB +: 12] = qi_tile_y[12*l +: 12];
    assign quad[Q_QUAD_LSB +: 4] = qi_quad[4*l +: 4];
    assign quad[Q_COV_LSB +: SAMPLES] = qi_cov[SAMPLES*l +: SAMPLES];
    assign quad[Q_ZPASS_LSB +: SAMPLES] = qi_zpass[SAMPLES*l +: SAMPLES];
    assign quad[Q_BACK_BIT] = qi_back[l];
    assign quad[Q_SLOT_LSB +: 3] = qi_slot[3*l +: 3];
    assign quad[Q_REF_SEL_BIT] = qi_ref_sel[l];
    assign quad[Q_REF_LSB +: SAMPLES*8] = qi_ref[SAMPLES*8*l +: SAMPLES*8];

    // Capture a lane only when it is taken
    clock_gate u_gate (
      .clk(clk),
      .enable(qi_valid[l] && accept),
      .test_enable(scan_en),
      .gated_clk(lane_clk[l])
    );

    logic [QUAD_W-1:0] captured;

    always_ff @(posedge lane_clk[l]) begin
      captured <= quad;
    end

    assign lane_quad[QUAD_W*l +: QUAD_W] = captured;

  end

  // Lane valid bits
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_valid <= '0;
    else
      lane_valid <= qi_valid & {LANES{accept}};
  end

endmodule
