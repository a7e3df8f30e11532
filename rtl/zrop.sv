// Stencil unit top level

module zrop
  import zrop_pkg::*;
#(
  parameter int DIST_DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       reg_clk,
  input  logic                       rst_n,
  input  logic                       reg_rst_n,
  input  logic                       scan_en,
  input  logic [TOP_CHAINS-1:0]      scan_in,
  output logic [TOP_CHAINS-1:0]      scan_out,

  // Quad input, west edge
  input  logic [LANES-1:0]           qi_valid,
  input  logic [LANES*12-1:0]        qi_tile_x,
  input  logic [LANES*12-1:0]        qi_tile_y,
  input  logic [LANES*4-1:0]         qi_quad,
  input  logic [LANES*SAMPLES-1:0]   qi_cov,
  input  logic [LANES*SAMPLES-1:0]   qi_zpass,
  input  logic [LANES-1:0]           qi_back,
  input  logic [LANES*3-1:0]         qi_slot,
  input  logic [LANES-1:0]           qi_ref_sel,
  input  logic [LANES*SAMPLES*8-1:0] qi_ref,
  output logic                       qi_stall,

  // Coverage output, east edge
  output logic [LANES-1:0]           co_valid,
  output logic [LANES*SAMPLES-1:0]   co_cov,
  input  logic                       co_stall,

  // L2 credit link, north edge
  output logic                       l2_req_valid,
  output logic                       l2_req_write,
  output logic [L2_ADDR_W-1:0]       l2_req_addr,
  output logic [L2_TAG_W-1:0]        l2_req_tag,
  output logic [BEAT_W-1:0]          l2_req_data,
  input  logic                       l2_req_credit,
  input  logic                       l2_rsp_valid,
  input  logic [L2_TAG_W-1:0]        l2_rsp_tag,
  input  logic [BEAT_W-1:0]          l2_rsp_data,
  output logic                       l2_rsp_credit,
  output logic                       l2_link_up,

  // Register port, south edge
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [11:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic [31:0]                reg_rdata,
  output logic                       reg_ack
);

  localparam int ENTRY_W = QUAD_W + 2;
  localparam int TOKEN_W = T_BACK_LSB + FACE_W;

  // Reset synchronizers
  // The core reset has a copy for each region of the die, the pipe links one each.
  localparam int RESET_WEST = 0;
  localparam int RESET_EAST = 1;
  localparam int RESET_ENGINE = 2;
  localparam int RESET_REG = 3;
  localparam int RESET_LINK = 4;

  logic [RESET_LINK+PIPES-1:0] core_rst_n;
  logic                        port_rst_n;

  reset_sync #(
    .COPIES(RESET_LINK + PIPES)
  ) u_core_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_rst_n)
  );

  reset_sync u_port_reset (
    .clk(reg_clk),
    .async_rst_n(reg_rst_n),
    .sync_rst_n(port_rst_n)
  );

  // West port
  logic                    accept;
  logic [LANES-1:0]        lane_valid;
  logic [LANES*QUAD_W-1:0] lane_quad;

  west_port u_west (
    .clk(clk),
    .rst_n(core_rst_n[RESET_WEST]),
    .scan_en(scan_en),
    .accept(accept),
    .qi_valid(qi_valid),
    .qi_tile_x(qi_tile_x),
    .qi_tile_y(qi_tile_y),
    .qi_quad(qi_quad),
    .qi_cov(qi_cov),
    .qi_zpass(qi_zpass),
    .qi_back(qi_back),
    .qi_slot(qi_slot),
    .qi_ref_sel(qi_ref_sel),
    .qi_ref(qi_ref),
    .lane_valid(lane_valid),
    .lane_quad(lane_quad)
  );

  // Distributor
  logic [LANES-1:0][1:0]    qi_pipe;
  logic                     co_stall_held;
  logic                     token_request;
  logic [1:0]               token_kind;
  logic [TOKEN_W-1:0]       token_payload;
  logic                     token_done;
  logic [PIPES-1:0]         q_credit_capture;
  logic [PIPES-1:0]         send_valid;
  logic [PIPES*ENTRY_W-1:0] send_entry;
  logic                     order_valid;
  logic [LANES*3-1:0]       order_entry;
  logic                     order_return;
  logic                     distributor_idle;

  for (genvar l = 0; l < LANES; l++) begin : g_pin_hash
    assign qi_pipe[l] = {qi_tile_y[12*l], qi_tile_x[12*l]};
  end

  distributor #(
    .DIST_DEPTH(DIST_DEPTH)
  ) u_distributor (
    .clk(clk),
    .rst_n(core_rst_n[RESET_WEST]),
    .scan_en(scan_en),
    .qi_valid(qi_valid),
    .qi_pipe(qi_pipe),
    .lane_valid(lane_valid),
    .lane_quad(lane_quad),
    .co_stall_held(co_stall_held),
    .qi_stall(qi_stall),
    .accept(accept),
    .token_request(token_request),
    .token_kind(token_kind),
    .token_payload(token_payload),
    .token_done(token_done),
    .q_credit_capture(q_credit_capture),
    .send_valid(send_valid),
    .send_entry(send_entry),
    .order_valid(order_valid),
    .order_entry(order_entry),
    .order_return(order_return),
    .idle(distributor_idle)
  );

  // Pipe links and pipes
  logic [PIPES-1:0]               pipe_rst_n;
  logic [PIPES-1:0]               q_valid;
  logic [PIPES*2-1:0]             q_kind;
  logic [PIPES*QUAD_W-1:0]        q_data;
  logic [PIPES-1:0]               q_credit;
  logic [PIPES-1:0]               c_valid;
  logic [PIPES*SAMPLES-1:0]       c_cov;
  logic [PIPES-1:0]               c_credit;
  logic [PIPES-1:0]               tr_valid;
  logic [PIPES-1:0]               tr_evict;
  logic [PIPES-1:0]               tr_fill;
  logic [PIPES*SLOT_W-1:0]        tr_slot_unused;
  logic [PIPES*PIPE_TILE_W-1:0]   tr_fill_tile;
  logic [PIPES*PIPE_TILE_W-1:0]   tr_victim_tile;
  logic [PIPES-1:0]               tr_flush_done;
  logic [PIPES-1:0]               fd_valid;
  logic [PIPES*4-1:0]             fd_index;
  logic [PIPES*WORD_W-1:0]        fd_data;
  logic [PIPES-1:0]               fd_credit;
  logic [PIPES-1:0]               ed_valid;
  logic [PIPES*4-1:0]             ed_index;
  logic [PIPES*WORD_W-1:0]        ed_data;
  logic [PIPES-1:0]               ed_credit;

  logic [PIPES-1:0]               coverage_valid;
  logic [PIPES*SAMPLES-1:0]       coverage;
  logic [PIPES-1:0]               coverage_credit;
  logic [PIPES-1:0]               request_valid;
  logic [PIPES-1:0]               request_evict;
  logic [PIPES-1:0]               request_fill;
  logic [PIPES*PIPE_TILE_W-1:0]   request_fill_tile;
  logic [PIPES*PIPE_TILE_W-1:0]   request_victim_tile;
  logic [PIPES-1:0]               flush_done;

  for (genvar p = 0; p < PIPES; p++) begin : g_link
    pipe_link #(
      .ENTRY_W(ENTRY_W)
    ) u_link (
      .clk(clk),
      .rst_n(core_rst_n[RESET_LINK + p]),
      .scan_en(scan_en),
      .pipe_rst_n(pipe_rst_n[p]),
      .send_valid(send_valid[p]),
      .send_entry(send_entry[ENTRY_W*p +: ENTRY_W]),
      .q_valid(q_valid[p]),
      .q_kind(q_kind[2*p +: 2]),
      .q_data(q_data[QUAD_W*p +: QUAD_W]),
      .q_credit(q_credit[p]),
      .q_credit_capture(q_credit_capture[p]),
      .c_valid(c_valid[p]),
      .c_cov(c_cov[SAMPLES*p +: SAMPLES]),
      .coverage_valid(coverage_valid[p]),
      .coverage(coverage[SAMPLES*p +: SAMPLES]),
      .coverage_credit(coverage_credit[p]),
      .c_credit(c_credit[p]),
      .tr_valid(tr_valid[p]),
      .tr_evict(tr_evict[p]),
      .tr_fill(tr_fill[p]),
      .tr_fill_tile(tr_fill_tile[PIPE_TILE_W*p +: PIPE_TILE_W]),
      .tr_victim_tile(tr_victim_tile[PIPE_TILE_W*p +: PIPE_TILE_W]),
      .tr_flush_done(tr_flush_done[p]),
      .request_valid(request_valid[p]),
      .request_evict(request_evict[p]),
      .request_fill(request_fill[p]),
      .request_fill_tile(request_fill_tile[PIPE_TILE_W*p +: PIPE_TILE_W]),
      .request_victim_tile(request_victim_tile[PIPE_TILE_W*p +: PIPE_TILE_W]),
      .flush_done(flush_done[p])
    );
  end

  stencil_pipe u_pipe0 (
    .clk(clk),
    .rst_n(pipe_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0 +: PIPE_CHAINS]),
    .scan_out(scan_out[0 +: PIPE_CHAINS]),
    .q_valid(q_valid[0]),
    .q_kind(q_kind[0 +: 2]),
    .q_data(q_data[0 +: QUAD_W]),
    .q_credit(q_credit[0]),
    .c_valid(c_valid[0]),
    .c_cov(c_cov[0 +: SAMPLES]),
    .c_credit(c_credit[0]),
    .tr_valid(tr_valid[0]),
    .tr_evict(tr_evict[0]),
    .tr_fill(tr_fill[0]),
    .tr_slot(tr_slot_unused[0 +: SLOT_W]),
    .tr_fill_tile(tr_fill_tile[0 +: PIPE_TILE_W]),
    .tr_victim_tile(tr_victim_tile[0 +: PIPE_TILE_W]),
    .tr_flush_done(tr_flush_done[0]),
    .fd_valid(fd_valid[0]),
    .fd_index(fd_index[0 +: 4]),
    .fd_data(fd_data[0 +: WORD_W]),
    .fd_credit(fd_credit[0]),
    .ed_valid(ed_valid[0]),
    .ed_index(ed_index[0 +: 4]),
    .ed_data(ed_data[0 +: WORD_W]),
    .ed_credit(ed_credit[0])
  );

  stencil_pipe u_pipe1 (
    .clk(clk),
    .rst_n(pipe_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out(scan_out[PIPE_CHAINS +: PIPE_CHAINS]),
    .q_valid(q_valid[1]),
    .q_kind(q_kind[2 +: 2]),
    .q_data(q_data[QUAD_W +: QUAD_W]),
    .q_credit(q_credit[1]),
    .c_valid(c_valid[1]),
    .c_cov(c_cov[SAMPLES +: SAMPLES]),
    .c_credit(c_credit[1]),
    .tr_valid(tr_valid[1]),
    .tr_evict(tr_evict[1]),
    .tr_fill(tr_fill[1]),
    .tr_slot(tr_slot_unused[SLOT_W +: SLOT_W]),
    .tr_fill_tile(tr_fill_tile[PIPE_TILE_W +: PIPE_TILE_W]),
    .tr_victim_tile(tr_victim_tile[PIPE_TILE_W +: PIPE_TILE_W]),
    .tr_flush_done(tr_flush_done[1]),
    .fd_valid(fd_valid[1]),
    .fd_index(fd_index[4 +: 4]),
    .fd_data(fd_data[WORD_W +: WORD_W]),
    .fd_credit(fd_credit[1]),
    .ed_valid(ed_valid[1]),
    .ed_index(ed_index[4 +: 4]),
    .ed_data(ed_data[WORD_W +: WORD_W]),
    .ed_credit(ed_credit[1])
  );

  stencil_pipe u_pipe2 (
    .clk(clk),
    .rst_n(pipe_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out(scan_out[2*PIPE_CHAINS +: PIPE_CHAINS]),
    .q_valid(q_valid[2]),
    .q_kind(q_kind[4 +: 2]),
    .q_data(q_data[2*QUAD_W +: QUAD_W]),
    .q_credit(q_credit[2]),
    .c_valid(c_valid[2]),
    .c_cov(c_cov[2*SAMPLES +: SAMPLES]),
    .c_credit(c_credit[2]),
    .tr_valid(tr_valid[2]),
    .tr_evict(tr_evict[2]),
    .tr_fill(tr_fill[2]),
    .tr_slot(tr_slot_unused[2*SLOT_W +: SLOT_W]),
    .tr_fill_tile(tr_fill_tile[2*PIPE_TILE_W +: PIPE_TILE_W]),
    .tr_victim_tile(tr_victim_tile[2*PIPE_TILE_W +: PIPE_TILE_W]),
    .tr_flush_done(tr_flush_done[2]),
    .fd_valid(fd_valid[2]),
    .fd_index(fd_index[8 +: 4]),
    .fd_data(fd_data[2*WORD_W +: WORD_W]),
    .fd_credit(fd_credit[2]),
    .ed_valid(ed_valid[2]),
    .ed_index(ed_index[8 +: 4]),
    .ed_data(ed_data[2*WORD_W +: WORD_W]),
    .ed_credit(ed_credit[2])
  );

  stencil_pipe u_pipe3 (
    .clk(clk),
    .rst_n(pipe_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out(scan_out[3*PIPE_CHAINS +: PIPE_CHAINS]),
    .q_valid(q_valid[3]),
    .q_kind(q_kind[6 +: 2]),
    .q_data(q_data[3*QUAD_W +: QUAD_W]),
    .q_credit(q_credit[3]),
    .c_valid(c_valid[3]),
    .c_cov(c_cov[3*SAMPLES +: SAMPLES]),
    .c_credit(c_credit[3]),
    .tr_valid(tr_valid[3]),
    .tr_evict(tr_evict[3]),
    .tr_fill(tr_fill[3]),
    .tr_slot(tr_slot_unused[3*SLOT_W +: SLOT_W]),
    .tr_fill_tile(tr_fill_tile[3*PIPE_TILE_W +: PIPE_TILE_W]),
    .tr_victim_tile(tr_victim_tile[3*PIPE_TILE_W +: PIPE_TILE_W]),
    .tr_flush_done(tr_flush_done[3]),
    .fd_valid(fd_valid[3]),
    .fd_index(fd_index[12 +: 4]),
    .fd_data(fd_data[3*WORD_W +: WORD_W]),
    .fd_credit(fd_credit[3]),
    .ed_valid(ed_valid[3]),
    .ed_index(ed_index[12 +: 4]),
    .ed_data(ed_data[3*WORD_W +: WORD_W]),
    .ed_credit(ed_credit[3])
  );

  // Top chains are stitched after synthesis
  logic [TOP_CHAINS-PIPES*PIPE_CHAINS-1:0] top_scan_in_unused;

  assign top_scan_in_unused = scan_in[TOP_CHAINS-1:PIPES*PIPE_CHAINS];
  assign scan_out[TOP_CHAINS-1:PIPES*PIPE_CHAINS] = '0;

  // Collector and east port
  logic                     row_ready;
  logic [LANES-1:0]         row_valid;
  logic [LANES*SAMPLES-1:0] row_cover;
  logic                     collector_idle;
  logic                     east_idle;

  collector u_collector (
    .clk(clk),
    .rst_n(core_rst_n[RESET_EAST]),
    .scan_en(scan_en),
    .coverage_valid(coverage_valid),
    .coverage(coverage),
    .order_valid(order_valid),
    .order_entry(order_entry),
    .co_stall(co_stall),
    .row_ready(row_ready),
    .row_valid(row_valid),
    .row_cover(row_cover),
    .credit_pulse(coverage_credit),
    .order_return(order_return),
    .idle(collector_idle)
  );

  east_port u_east (
    .clk(clk),
    .rst_n(core_rst_n[RESET_EAST]),
    .row_ready(row_ready),
    .row_valid(row_valid),
    .row_cover(row_cover),
    .co_stall(co_stall),
    .co_valid(co_valid),
    .co_cov(co_cov),
    .co_stall_held(co_stall_held),
    .idle(east_idle)
  );

  // Fill and evict engine
  logic flush_start;
  logic flush_busy;
  logic link_up;
  logic engine_idle;

  fill_evict_engine u_engine (
    .clk(clk),
    .rst_n(core_rst_n[RESET_ENGINE]),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_evict(request_evict),
    .request_fill(request_fill),
    .request_fill_tile(request_fill_tile),
    .request_victim_tile(request_victim_tile),
    .flush_done(flush_done),
    .fd_valid(fd_valid),
    .fd_index(fd_index),
    .fd_data(fd_data),
    .fd_credit(fd_credit),
    .ed_valid(ed_valid),
    .ed_index(ed_index),
    .ed_data(ed_data),
    .ed_credit(ed_credit),
    .l2_req_valid(l2_req_valid),
    .l2_req_write(l2_req_write),
    .l2_req_addr(l2_req_addr),
    .l2_req_tag(l2_req_tag),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_tag(l2_rsp_tag),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_credit(l2_rsp_credit),
    .l2_link_up(l2_link_up),
    .flush_start(flush_start),
    .flush_busy(flush_busy),
    .link_up(link_up),
    .idle(engine_idle)
  );

  // Register port
  logic        request;
  logic        request_phase;
  logic        held_write;
  logic [11:0] held_addr;
  logic [23:0] held_wdata;
  logic        core_done;
  logic        core_done_phase;
  logic        core_busy;
  logic        core_ready;
  logic [31:0] core_rdata;

  reg_port u_reg_port (
    .reg_clk(reg_clk),
    .rst_n(port_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .request(request),
    .request_phase(request_phase),
    .held_write(held_write),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .core_done(core_done),
    .core_done_phase(core_done_phase),
    .core_busy(core_busy),
    .core_ready(core_ready),
    .core_rdata(core_rdata)
  );

  reg_block u_reg_block (
    .clk(clk),
    .rst_n(core_rst_n[RESET_REG]),
    .scan_en(scan_en),
    .request(request),
    .request_phase(request_phase),
    .held_write(held_write),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .core_done(core_done),
    .core_done_phase(core_done_phase),
    .core_busy(core_busy),
    .core_ready(core_ready),
    .core_rdata(core_rdata),
    .token_request(token_request),
    .token_kind(token_kind),
    .token_payload(token_payload),
    .token_done(token_done),
    .flush_start(flush_start),
    .unit_idle(distributor_idle && collector_idle && east_idle && engine_idle),
    .flush_busy(flush_busy),
    .link_up(link_up)
  );

endmodule
