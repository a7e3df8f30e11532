// Register block, core side

module reg_block
  import zrop_pkg::*;
#(
  parameter int TOKEN_W = T_BACK_LSB + FACE_W
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Crossing from the register clock side
  input  logic               request,
  input  logic               request_phase,
  input  logic               held_write,
  input  logic [11:0]        held_addr,
  input  logic [23:0]        held_wdata,
  output logic               core_done,
  output logic               core_done_phase,
  output logic               core_busy,
  output logic               core_ready,
  output logic [31:0]        core_rdata,

  // Tokens
  output logic               token_request,
  output logic [1:0]         token_kind,
  output logic [TOKEN_W-1:0] token_payload,
  input  logic               token_done,
  output logic               flush_start,

  // Status
  input  logic               unit_idle,
  input  logic               flush_busy,
  input  logic               link_up
);

  localparam int SETTLE = 8;
  localparam logic [11:0] REG_STATE_LAST = 12'h07c;

  typedef enum logic [1:0] {
    IDLE,
    PERFORM,
    WAIT_TOKEN,
    DONE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        write;
  logic [11:0] addr;
  logic [23:0] wdata;

  // Synchronize the request level
  bit_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  // Copy the held request once it is stable
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      write <= held_write;
      addr <= held_addr;
      wdata <= held_wdata;
    end
  end

  // Decode the address
  logic       state_hit;
  logic [2:0] slot;
  logic       face;
  logic       ref_word;
  logic       commit_hit;
  logic       flush_hit;
  logic       status_hit;

  assign state_hit = addr <= REG_STATE_LAST && addr[1:0] == 2'd0;
  assign slot = addr[6:4];
  assign face = addr[3];
  assign ref_word = addr[2];
  assign commit_hit = addr == REG_COMMIT;
  assign flush_hit = addr == REG_FLUSH;
  assign status_hit = addr == REG_STATUS;

  // Staging copy of the draw state, one gate per slot, face and word
  // A reset clears only the written flags, and a word never written reads as its reset value.
  logic [FACE_W-1:0] staging [DRAW_SLOTS][2];
  logic              ops_written [DRAW_SLOTS][2];
  logic              ref_written [DRAW_SLOTS][2];

  for (genvar s = 0; s < DRAW_SLOTS; s++) begin : g_slot
    for (genvar f = 0; f < 2; f++) begin : g_face

      logic                      ops_clk;
      logic                      ref_clk;
      logic                      ops_write;
      logic                      ref_write;
      logic [F_REF_LSB-1:0]      ops;
      logic [FACE_W-1:F_REF_LSB] reference;

      assign ops_write = state == PERFORM && write && state_hit && slot == 3'(s) && face == 1'(f) && !ref_word;
      assign ref_write = state == PERFORM && write && state_hit && slot == 3'(s) && face == 1'(f) && ref_word;

      clock_gate u_ops_gate (
        .clk(clk),
        .enable(ops_write),
        .test_enable(scan_en),
        .gated_clk(ops_clk)
      );

      clock_gate u_ref_gate (
        .clk(clk),
        .enable(ref_write),
        .test_enable(scan_en),
        .gated_clk(ref_clk)
      );

      always_ff @(posedge ops_clk) begin
        ops[F_FUNC_LSB +: 3] <= wdata[2:0];
        ops[F_SFAIL_LSB +: 3] <= wdata[6:4];
        ops[F_ZFAIL_LSB +: 3] <= wdata[10:8];
        ops[F_ZPASS_LSB +: 3] <= wdata[14:12];
      end

      always_ff @(posedge ref_clk) begin
        reference <= wdata[23:0];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ops_written[s][f] <= 1'b0;
          ref_written[s][f] <= 1'b0;
        end else begin
          if (ops_write)
            ops_written[s][f] <= 1'b1;
          if (ref_write)
            ref_written[s][f] <= 1'b1;
        end
      end

      assign staging[s][f] = {reference, ops};

    end
  end

  // Read data
  logic [FACE_W-1:0] read_face;
  logic [31:0]       read_data;
  logic              status_idle;

  // Pick the addressed face and both faces of the committed slot
  // A word not yet written since reset reads as its reset value.
  logic [FACE_W-1:0] commit_face [2];

  always_comb begin
    logic [FACE_W-1:0] read_value;
    logic [FACE_W-1:0] commit_value [2];
    logic              read_ops_set;
    logic              read_ref_set;
    logic              commit_ops_set [2];
    logic              commit_ref_set [2];
    read_value = '0;
    read_ops_set = 1'b0;
    read_ref_set = 1'b0;
    for (int f = 0; f < 2; f++) begin
      commit_value[f] = '0;
      commit_ops_set[f] = 1'b0;
      commit_ref_set[f] = 1'b0;
    end
    for (int s = 0; s < DRAW_SLOTS; s++)
      for (int f = 0; f < 2; f++) begin
        logic read_hit;
        logic commit_slot_hit;
        read_hit = slot == 3'(s) && face == 1'(f);
        commit_slot_hit = wdata[2:0] == 3'(s);
        read_value = read_value | (staging[s][f] & {FACE_W{read_hit}});
        read_ops_set = read_ops_set | (ops_written[s][f] && read_hit);
        read_ref_set = read_ref_set | (ref_written[s][f] && read_hit);
        commit_value[f] = commit_value[f] | (staging[s][f] & {FACE_W{commit_slot_hit}});
        commit_ops_set[f] = commit_ops_set[f] | (ops_written[s][f] && commit_slot_hit);
        commit_ref_set[f] = commit_ref_set[f] | (ref_written[s][f] && commit_slot_hit);
      end
    read_face = {
      read_ref_set ? read_value[FACE_W-1:F_REF_LSB] : FACE_RESET[FACE_W-1:F_REF_LSB],
      read_ops_set ? read_value[F_REF_LSB-1:0] : FACE_RESET[F_REF_LSB-1:0]
    };
    for (int f = 0; f < 2; f++)
      commit_face[f] = {
        commit_ref_set[f] ? commit_value[f][FACE_W-1:F_REF_LSB] : FACE_RESET[FACE_W-1:F_REF_LSB],
        commit_ops_set[f] ? commit_value[f][F_REF_LSB-1:0] : FACE_RESET[F_REF_LSB-1:0]
      };
  end

  always_comb begin
    read_data = '0;
    if (!write && state_hit && !ref_word) begin
      read_data[2:0] = read_face[F_FUNC_LSB +: 3];
      read_data[6:4] = read_face[F_SFAIL_LSB +: 3];
      read_data[10:8] = read_face[F_ZFAIL_LSB +: 3];
      read_data[14:12] = read_face[F_ZPASS_LSB +: 3];
    end
    if (!write && state_hit && ref_word)
      read_data[23:0] = read_face[FACE_W-1:F_REF_LSB];
    if (!write && status_hit)
      read_data[2:0] = {link_up, flush_busy, status_idle};
  end

  // Register the idle terms of the whole unit
  // They come from both ends of the die, so they get a cycle of their own. Every term is late by
  // the same cycle, so STATUS idle only rises a cycle later.
  logic unit_idle_held;

  always_ff @(posedge clk) begin
    unit_idle_held <= unit_idle;
  end

  // Report idle once the unit has been empty long enough for a token to leave a pipe
  logic [3:0] idle_count;

  assign status_idle = idle_count == 4'(SETTLE);

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle_count <= '0;
    else if (!unit_idle_held)
      idle_count <= '0;
    else if (!status_idle)
      idle_count <= idle_count + 4'd1;
  end

  // Report the core out of reset to the register clock side
  // This flop is kept apart in synthesis, which would otherwise merge it with the reset copies
  // placed at the edges of the die.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      core_ready <= 1'b0;
    else
      core_ready <= 1'b1;
  end

  // Perform the access and hand back done with its phase
  // Done and busy are plain flops, because they cross into the register clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_done <= 1'b0;
      core_busy <= 1'b0;
      token_request <= 1'b0;
      token_kind <= KIND_STATE;
      flush_start <= 1'b0;
    end else begin
      flush_start <= 1'b0;
      case (state)
        IDLE: begin
          if (request_sync) begin
            core_busy <= 1'b1;
            state <= PERFORM;
          end
        end
        PERFORM: begin
          if (write && (commit_hit || flush_hit)) begin
            token_request <= 1'b1;
            token_kind <= commit_hit ? KIND_STATE : KIND_FLUSH;
            state <= WAIT_TOKEN;
          end else begin
            core_done <= 1'b1;
            state <= DONE;
          end
        end
        WAIT_TOKEN: begin
          if (token_done) begin
            token_request <= 1'b0;
            flush_start <= token_kind == KIND_FLUSH;
            core_done <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          if (!request_sync) begin
            core_done <= 1'b0;
            core_busy <= 1'b0;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Hold the phase and read data of the last access
  // These registers have no reset. The register side reads them while its synchronized done level is
  // high, and after a core reset that level can still be the one from before it, so reset values
  // here would answer a read that was already performed with 0.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync)
      core_done_phase <= request_phase;
    if (state == PERFORM)
      core_rdata <= read_data;
  end

  // Snapshot the slot for a state token
  logic token_clk;

  clock_gate u_token_gate (
    .clk(clk),
    .enable(state == PERFORM && write && (commit_hit || flush_hit)),
    .test_enable(scan_en),
    .gated_clk(token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (flush_hit)
      token_payload <= '0;
    else
      token_payload <= {commit_face[1], commit_face[0], wdata[2:0]};
  end

endmodule
