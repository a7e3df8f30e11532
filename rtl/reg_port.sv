// Register port, register clock side

module reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // Crossing to the core side
  output logic        request,
  output logic        request_phase,
  output logic        held_write,
  output logic [11:0] held_addr,
  output logic [23:0] held_wdata,
  input  logic        core_done,
  input  logic        core_done_phase,
  input  logic        core_busy,
  input  logic        core_ready,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    SETTLE,
    READY,
    WAIT_DONE,
    ACKED
  } state_t;

  state_t     state;
  logic [1:0] settle;
  logic       done_sync;
  logic       busy_sync;
  logic       ready_sync;
  logic       ack;

  // Synchronize the core levels
  bit_sync u_done_sync (
    .clk(reg_clk),
    .rst_n(rst_n),
    .async_in(core_done),
    .sync_out(done_sync)
  );

  bit_sync u_busy_sync (
    .clk(reg_clk),
    .rst_n(rst_n),
    .async_in(core_busy),
    .sync_out(busy_sync)
  );

  bit_sync u_ready_sync (
    .clk(reg_clk),
    .rst_n(rst_n),
    .async_in(core_ready),
    .sync_out(ready_sync)
  );

  // Register fields use the low 24 data bits
  logic [7:0] upper_wdata_unused;

  assign upper_wdata_unused = reg_wdata[31:24];

  // Hold the request for the core
  // These registers have no reset, so that a register reset cannot turn them into a write of address 0.
  always_ff @(posedge reg_clk) begin
    if (state == READY && reg_req && !busy_sync) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata[23:0];
    end
  end

  // Handshake
  // After a reset the port waits until the core side is idle, because an access
  // taken before the reset may still complete there.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      settle <= '1;
      request <= 1'b0;
      request_phase <= 1'b0;
      ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        SETTLE: begin
          if (settle != '0)
            settle <= settle - 2'd1;
          else if (!busy_sync)
            state <= READY;
        end
        READY: begin
          if (reg_req && !busy_sync) begin
            request <= 1'b1;
            request_phase <= !request_phase;
            state <= WAIT_DONE;
          end
        end
        WAIT_DONE: begin
          if (done_sync && core_done_phase == request_phase && ready_sync) begin
            request <= 1'b0;
            ack <= 1'b1;
            reg_rdata <= core_rdata;
            state <= ACKED;
          end
        end
        ACKED: begin
          if (!reg_req) begin
            ack <= 1'b0;
            state <= READY;
          end
        end
        default: state <= SETTLE;
      endcase
    end
  end

  assign reg_ack = rst_n && ack;

endmodule
