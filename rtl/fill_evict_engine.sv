// Fill and evict engine

module fill_evict_engine
  import zrop_pkg::*;
#(
  parameter int FILL_CREDITS = 4,
  parameter int RESPONSE_CREDITS = 64,
  parameter int LINK_DELAY = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Tile requests captured next to the pipes
  input  logic [PIPES-1:0]             request_valid,
  input  logic [PIPES-1:0]             request_evict,
  input  logic [PIPES-1:0]             request_fill,
  input  logic [PIPES*PIPE_TILE_W-1:0] request_fill_tile,
  input  logic [PIPES*PIPE_TILE_W-1:0] request_victim_tile,
  input  logic [PIPES-1:0]             flush_done,

  // Fill and evict words of every pipe
  output logic [PIPES-1:0]             fd_valid,
  output logic [PIPES*4-1:0]           fd_index,
  output logic [PIPES*WORD_W-1:0]      fd_data,
  input  logic [PIPES-1:0]             fd_credit,
  input  logic [PIPES-1:0]             ed_valid,
  input  logic [PIPES*4-1:0]           ed_index,
  input  logic [PIPES*WORD_W-1:0]      ed_data,
  output logic [PIPES-1:0]             ed_credit,

  // L2 link
  output logic                         l2_req_valid,
  output logic                         l2_req_write,
  output logic [L2_ADDR_W-1:0]         l2_req_addr,
  output logic [L2_TAG_W-1:0]          l2_req_tag,
  output logic [BEAT_W-1:0]            l2_req_data,
  input  logic                         l2_req_credit,
  input  logic                         l2_rsp_valid,
  input  logic [L2_TAG_W-1:0]          l2_rsp_tag,
  input  logic [BEAT_W-1:0]            l2_rsp_data,
  output logic                         l2_rsp_credit,
  output logic                         l2_link_up,

  // Flush and status
  input  logic                         flush_start,
  output logic                         flush_busy,
  output logic                         link_up,
  output logic                         idle
);

  localparam int GRANT_W = $clog2(RESPONSE_CREDITS + 1);
  localparam int DELAY_W = $clog2(LINK_DELAY + 1);

  // Bring the link up a few cycles after reset
  // Credits and responses still on the wires from before the reset arrive while the link is down
  // and are ignored, so both credit loops restart from zero.
  logic [DELAY_W-1:0] link_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_delay <= DELAY_W'(LINK_DELAY);
      link_up <= 1'b0;
    end else begin
      if (link_delay != '0)
        link_delay <= link_delay - DELAY_W'(1);
      link_up <= link_delay == '0;
    end
  end

  // Copy the core reset next to the north edge
  logic north_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    north_rst_n <= rst_n;
  end

  // Drive the pin from a register of its own
  // The copy carries keep, so that synthesis does not merge it with link_up and the placer can put
  // it beside the pin.
  logic link_up_out;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      link_up_out <= 1'b0;
    else
      link_up_out <= link_delay == '0;
  end

  assign l2_link_up = north_rst_n && link_up_out;

  // Register the link inputs first
  logic                rsp_valid_in;
  logic                req_credit_in;
  logic                rsp_valid;
  logic                req_credit;
  logic [L2_TAG_W-1:0] rsp_tag;
  logic [BEAT_W-1:0]   rsp_data;
  logic                rsp_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_in <= 1'b0;
      req_credit_in <= 1'b0;
    end else begin
      rsp_valid_in <= l2_rsp_valid;
      req_credit_in <= l2_req_credit;
    end
  end

  assign rsp_valid = rsp_valid_in && link_up;
  assign req_credit = req_credit_in && link_up;

  always_ff @(posedge clk) begin
    rsp_tag <= l2_rsp_tag;
  end

  clock_gate u_rsp_gate (
    .clk(clk),
    .enable(l2_rsp_valid),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= l2_rsp_data;
  end

  // Tile state of every pipe
  logic [PIPES-1:0]       fill_open;
  logic [PIPE_TILE_W-1:0] fill_tile [PIPES];
  logic [3:0]             fill_requested [PIPES];
  logic [3:0]             fill_delivered [PIPES];
  logic [TILE_BEATS-1:0]  fill_outstanding [PIPES];
  logic [TILE_BEATS-1:0]  fill_staged [PIPES];
  logic [PIPES-1:0]       evict_open;
  logic [PIPE_TILE_W-1:0] victim_tile [PIPES];
  logic [3:0]             evict_sent [PIPES];
  logic [TILE_BEATS-1:0]  evict_staged [PIPES];
  logic [TILE_BEATS-1:0]  sent_onehot [PIPES];
  logic [PIPES-1:0]       same_tile;

  // Fill and evict ports next to the pipes
  logic [PIPES-1:0]             beat_load;
  logic [2:0]                   load_beat;
  logic [BEAT_W-1:0]            fill_bus;
  logic [PIPES-1:0]             fill_ready_now;
  logic [PIPES-1:0]             fill_ready_unloaded;
  logic [PIPES-1:0]             fill_port_idle;
  logic [PIPES-1:0]             evict_ready;
  logic [PIPES-1:0]             evict_in_turn;
  logic [2:0]                   evict_beat [PIPES];
  logic [1:0][BEAT_W-1:0]       evict_pair [PIPES];
  logic [PIPES-1:0]             evict_oldest;
  logic [PIPES-1:0]             evict_take;
  logic [PIPES-1:0]             evict_finish;
  logic [PIPES-1:0]             evict_port_idle;

  for (genvar p = 0; p < PIPES; p++) begin : g_port

    fill_port #(
      .CREDITS(FILL_CREDITS)
    ) u_fill (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .beat_load(beat_load[p]),
      .beat_index(load_beat),
      .beat_data(fill_bus),
      .ready_now(fill_ready_now[p]),
      .ready_unloaded(fill_ready_unloaded[p]),
      .idle(fill_port_idle[p]),
      .fd_valid(fd_valid[p]),
      .fd_index(fd_index[4*p +: 4]),
      .fd_data(fd_data[WORD_W*p +: WORD_W]),
      .fd_credit(fd_credit[p])
    );

    evict_port u_evict (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .ed_valid(ed_valid[p]),
      .ed_index(ed_index[4*p +: 4]),
      .ed_data(ed_data[WORD_W*p +: WORD_W]),
      .ed_credit(ed_credit[p]),
      .next_beat(evict_sent[p][2:0]),
      .beat_ready(evict_ready[p]),
      .beat_in_turn(evict_in_turn[p]),
      .beat_index(evict_beat[p]),
      .beat_pair(evict_pair[p]),
      .beat_oldest(evict_oldest[p]),
      .beat_take(evict_take[p]),
      .evict_sent(evict_finish[p]),
      .idle(evict_port_idle[p])
    );

  end

  // Fill response from the link register
  logic [1:0] rsp_pipe;
  logic [2:0] rsp_beat;
  logic       rsp_match;
  logic       rsp_through;
  logic       rsp_stage;
  logic       fill_read_pending;
  logic [1:0] fill_read_pipe;
  logic [2:0] fill_read_beat;

  assign rsp_pipe = rsp_tag[4:3];
  assign rsp_beat = rsp_tag[2:0];

  // Look up the outstanding bit of a response as it is captured
  // The bit can still be cleared at the capture edge by the response matched in that cycle, so
  // that response is kept for one cycle and applied here. A read picked in the capture cycle sets
  // its bit at the same edge but reaches the L2 only in the next cycle, so a response presented
  // then names no outstanding read and is dropped.
  logic                rsp_listed;
  logic                matched;
  logic [L2_TAG_W-1:0] matched_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rsp_listed <= 1'b0;
    else
      rsp_listed <= fill_outstanding[l2_rsp_tag[4:3]][l2_rsp_tag[2:0]];
  end

  assign rsp_match = rsp_valid && rsp_listed && !(matched && matched_tag == rsp_tag);

  // Decide from registers whether a matching response could pass straight to its pipe
  logic rsp_ready;

  assign rsp_ready = fill_ready_now[rsp_pipe] && !fill_read_pending;
  assign rsp_through = rsp_match && rsp_ready;
  assign rsp_stage = rsp_match && !rsp_ready;

  // Read a staged fill beat for a pipe that can take it next cycle
  // The staging port is left to the response whenever the response has to be written. The lowest
  // pipe that wants a beat is picked. The wants are prepared with and without a response passing
  // to its pipe, and the match only chooses between them.
  logic             fill_read;
  logic [1:0]       fill_read_pick;
  logic [2:0]       fill_read_pick_beat;
  logic [PIPES-1:0] want_idle;
  logic [PIPES-1:0] want_passed;
  logic [PIPES-1:0] first_idle;
  logic [PIPES-1:0] first_passed;
  logic [PIPES-1:0] fill_read_onehot;
  logic [PIPES-1:0] rsp_onehot;
  logic [PIPES-1:0] pending_onehot;
  logic [2:0]       first_staged [PIPES];

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      rsp_onehot[p] = rsp_pipe == 2'(p);
      pending_onehot[p] = fill_read_pending && fill_read_pipe == 2'(p);
      first_staged[p] = '0;
      for (int b = TILE_BEATS - 1; b >= 0; b--)
        if (fill_staged[p][b])
          first_staged[p] = 3'(b);
      want_idle[p] = fill_staged[p] != '0 && fill_ready_unloaded[p] && !pending_onehot[p];
      want_passed[p] = want_idle[p] && !rsp_onehot[p];
    end
    first_idle = want_idle & ~(want_idle - PIPES'(1));
    first_passed = want_passed & ~(want_passed - PIPES'(1));
  end

  always_comb begin
    for (int p = 0; p < PIPES; p++)
      beat_load[p] = pending_onehot[p] || (rsp_through && rsp_onehot[p]);
    fill_read = rsp_match ? rsp_ready && want_passed != '0 : want_idle != '0;
    fill_read_onehot = rsp_through ? first_passed : first_idle;

    fill_read_pick = '0;
    fill_read_pick_beat = '0;
    for (int p = 0; p < PIPES; p++)
      if (fill_read_onehot[p]) begin
        fill_read_pick = 2'(p);
        fill_read_pick_beat = first_staged[p];
      end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_read_pending <= 1'b0;
    else
      fill_read_pending <= fill_read;
  end

  always_ff @(posedge clk) begin
    fill_read_pipe <= fill_read_pick;
    fill_read_beat <= fill_read_pick_beat;
  end

  // Fill staging buffer
  logic [BEAT_W-1:0] fill_stage_data;

  staging_buffer u_fill_stage (
    .clk(clk),
    .chip_enable(rsp_stage || fill_read),
    .write_enable(rsp_stage),
    .address(rsp_stage ? {1'b0, rsp_pipe, rsp_beat} : {1'b0, fill_read_pick, fill_read_pick_beat}),
    .write_data(rsp_data),
    .read_data(fill_stage_data)
  );

  // Load a fill beat into its pipe port
  // Each slice of the fill bus has its own copy of the staged-read flag, because one register
  // selecting all 256 bits missed setup by 122 ps (run r13). The copies are kept, or synthesis
  // merges them into one.
  localparam int SELECT_COPIES = 8;
  localparam int SLICE_W = BEAT_W / SELECT_COPIES;

  for (genvar s = 0; s < SELECT_COPIES; s++) begin : g_fill_select
    logic staged;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        staged <= 1'b0;
      else
        staged <= fill_read;
    end

    assign fill_bus[SLICE_W*s +: SLICE_W] = staged
      ? fill_stage_data[SLICE_W*s +: SLICE_W]
      : rsp_data[SLICE_W*s +: SLICE_W];
  end

  assign load_beat = fill_read_pending ? fill_read_beat : rsp_beat;

  // Pick one request for the link
  // Pipes take turns, and a ready evict beat goes before a fill read of its pipe. A fill read
  // waits only while its own tile is still being evicted, so it returns the written data. One
  // queue in issue order would let an evict whose words wait behind rows in the collector block
  // the fill that those rows need.
  logic [7:0]       request_credit;
  logic             credit_ready;
  logic [PIPES-1:0] turn;
  logic             evict_read_pending;
  logic [1:0]       evict_read_pipe;
  logic [2:0]       evict_read_beat;
  logic [PIPES-1:0] evict_direct;
  logic [PIPES-1:0] evict_staged_next;
  logic [PIPES-1:0] fill_next;
  logic [PIPES-1:0] candidate;
  logic [PIPES-1:0] picked_write;
  logic [PIPES-1:0] picked_fill;
  logic [PIPES-1:0] pick_onehot;
  logic             pick;
  logic [1:0]       pick_pipe;
  logic             pick_direct;
  logic             pick_staged;
  logic             pick_fill;
  logic             pick_evict;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      evict_direct[p] = evict_open[p] && evict_in_turn[p] && !evict_read_pending;
      evict_staged_next[p] = evict_open[p] && (evict_staged[p] & sent_onehot[p]) != '0;
      fill_next[p] = fill_open[p] && !fill_requested[p][3] && !evict_read_pending
        && !(evict_open[p] && same_tile[p]);
      candidate[p] = evict_direct[p] || evict_staged_next[p] || fill_next[p];
      picked_write[p] = evict_direct[p] && !evict_staged_next[p];
      picked_fill[p] = !evict_direct[p] && !evict_staged_next[p];
    end

    // Take the first candidate from the pipe whose turn it is
    pick_pipe = '0;
    for (int p = 0; p < PIPES; p++) begin
      pick_onehot[p] = 1'b0;
      for (int t = 0; t < PIPES; t++) begin
        logic ahead;
        ahead = 1'b0;
        for (int i = 0; i < (p - t + PIPES) % PIPES; i++)
          ahead = ahead | candidate[(t + i) % PIPES];
        pick_onehot[p] = pick_onehot[p] | (turn[t] && candidate[p] && !ahead);
      end
      if (pick_onehot[p])
        pick_pipe = 2'(p);
    end

    // Sort the pick by the class its pipe had prepared
    pick = credit_ready && candidate != '0;
    pick_staged = credit_ready && (pick_onehot & evict_staged_next) != '0;
    pick_direct = credit_ready && (pick_onehot & picked_write) != '0;
    pick_fill = credit_ready && (pick_onehot & picked_fill) != '0;
    pick_evict = credit_ready && (pick_onehot & (evict_staged_next | evict_direct)) != '0;
  end

  // Keep whether a request credit is held, for both outcomes of the pick
  logic [7:0] credit_kept;

  assign credit_kept = request_credit + 8'(req_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_credit <= '0;
      credit_ready <= 1'b0;
      turn <= PIPES'(1);
      evict_read_pending <= 1'b0;
    end else begin
      request_credit <= credit_kept - 8'(pick);
      credit_ready <= pick ? credit_kept > 8'd1 : credit_kept != '0;
      if (pick)
        turn <= {pick_onehot[PIPES-2:0], pick_onehot[PIPES-1]};
      evict_read_pending <= pick_staged;
    end
  end

  always_ff @(posedge clk) begin
    evict_read_pipe <= pick_pipe;
    evict_read_beat <= evict_sent[pick_pipe][2:0];
  end

  // Keep the last response matched
  always_ff @(posedge clk) begin
    if (!rst_n)
      matched <= 1'b0;
    else
      matched <= rsp_match;
  end

  always_ff @(posedge clk) begin
    matched_tag <= rsp_tag;
  end

  // Move one beat a cycle out of the evict ports
  // A beat goes straight to the link when it is picked, and into staging otherwise, unless
  // it is the next beat of its tile and the link still has credit for it.
  logic             evict_write;
  logic [1:0]       evict_write_pipe;
  logic [PIPES-1:0] evict_write_want;
  logic [PIPES-1:0] evict_write_onehot;
  logic             evict_write_lower;

  always_comb begin
    evict_write_pipe = '0;
    evict_write_lower = 1'b0;
    for (int p = 0; p < PIPES; p++)
      evict_write_want[p] = evict_ready[p] && (!evict_in_turn[p] || !credit_ready);
    for (int p = 0; p < PIPES; p++) begin
      evict_write_onehot[p] = evict_write_want[p] && !evict_write_lower;
      evict_write_lower = evict_write_lower | evict_write_want[p];
      if (evict_write_onehot[p])
        evict_write_pipe = 2'(p);
    end
    evict_write = !pick_evict && evict_write_want != '0;
    for (int p = 0; p < PIPES; p++)
      evict_take[p] = (credit_ready && pick_onehot[p] && picked_write[p]) || (!pick_evict && evict_write_onehot[p]);
  end

  // Select the oldest beat of a pipe for the link and for staging
  // The link takes the picked pipe and staging the pipe that writes, each through its own
  // multiplexer, so the staging data does not wait for the link pick.
  logic [BEAT_W-1:0] oldest_beat [PIPES];
  logic [BEAT_W-1:0] link_beat;
  logic [BEAT_W-1:0] stage_beat;

  always_comb begin
    link_beat = '0;
    stage_beat = '0;
    for (int p = 0; p < PIPES; p++) begin
      oldest_beat[p] = evict_pair[p][evict_oldest[p]];
      link_beat = link_beat | (oldest_beat[p] & {BEAT_W{pick_onehot[p]}});
      stage_beat = stage_beat | (oldest_beat[p] & {BEAT_W{evict_write_onehot[p]}});
    end
  end

  // Evict staging buffer
  logic [BEAT_W-1:0] evict_stage_data;

  // Address the buffer for a staged read whenever one is picked, since no write happens then
  // The read address is built from the pick of each pipe directly, and is zero without one.
  logic [5:0] evict_read_address;
  logic [5:0] evict_write_address;

  always_comb begin
    evict_read_address = '0;
    for (int p = 0; p < PIPES; p++)
      evict_read_address = evict_read_address
        | ({1'b0, 2'(p), evict_sent[p][2:0]} & {6{credit_ready && pick_onehot[p] && evict_staged_next[p]}});
    evict_write_address = {1'b0, evict_write_pipe, evict_beat[evict_write_pipe]};
  end

  staging_buffer u_evict_stage (
    .clk(clk),
    .chip_enable(evict_write || pick_staged),
    .write_enable(evict_write),
    .address(evict_read_address | (evict_write_address & {6{!pick_staged}})),
    .write_data(stage_beat),
    .read_data(evict_stage_data)
  );

  // Link request register
  logic             request_load;
  logic             request_write;
  logic [1:0]       request_pipe;
  logic [2:0]       request_beat;
  logic [PIPE_TILE_W-1:0] request_tile;
  logic             data_clk;

  // Prepare the address of every pipe as if it were picked
  // A picked pipe sends its evict beat when that beat waits in the port, and a fill read otherwise.
  logic [PIPE_TILE_W-1:0] picked_tile;
  logic [2:0]             picked_beat;

  always_comb begin
    picked_tile = '0;
    picked_beat = '0;
    for (int p = 0; p < PIPES; p++) begin
      picked_tile = picked_tile | ((picked_write[p] ? victim_tile[p] : fill_tile[p]) & {PIPE_TILE_W{pick_onehot[p]}});
      picked_beat = picked_beat | ((picked_write[p] ? evict_sent[p][2:0] : fill_requested[p][2:0]) & {3{pick_onehot[p]}});
    end
  end

  always_comb begin
    request_load = evict_read_pending || pick_direct || pick_fill;
    request_write = evict_read_pending || pick_direct;
    request_pipe = evict_read_pending ? evict_read_pipe : pick_pipe;
    request_beat = evict_read_pending ? evict_read_beat : picked_beat;
    request_tile = evict_read_pending ? victim_tile[evict_read_pipe] : picked_tile;
  end

  logic request_valid_held;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid_held <= 1'b0;
    else
      request_valid_held <= request_load;
  end

  assign l2_req_valid = north_rst_n && request_valid_held;

  // Gate the request clock with the late load decision, which then meets no data path
  logic request_clk;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(request_load),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    l2_req_write <= request_write;
    l2_req_addr <= {request_tile[PIPE_TILE_W-1:11], request_pipe[1], request_tile[10:0], request_pipe[0], request_beat};
    l2_req_tag <= request_write ? '0 : {request_pipe, request_beat};
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(request_load && request_write),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    l2_req_data <= evict_read_pending ? evict_stage_data : link_beat;
  end

  // Tile state updates
  always_comb begin
    for (int p = 0; p < PIPES; p++)
      evict_finish[p] = evict_open[p] && evict_sent[p] == 4'(TILE_BEATS - 1)
        && credit_ready && pick_onehot[p] && (evict_staged_next[p] || evict_direct[p]);
  end

  for (genvar p = 0; p < PIPES; p++) begin : g_tile

    // Fill of a new tile
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_open[p] <= 1'b0;
        fill_outstanding[p] <= '0;
        fill_staged[p] <= '0;
      end else begin
        if (request_valid[p] && request_fill[p])
          fill_open[p] <= 1'b1;
        else if (beat_load[p] && fill_delivered[p] == 4'(TILE_BEATS - 1))
          fill_open[p] <= 1'b0;
        for (int b = 0; b < TILE_BEATS; b++) begin
          if (credit_ready && pick_onehot[p] && picked_fill[p] && fill_requested[p][2:0] == 3'(b))
            fill_outstanding[p][b] <= 1'b1;
          else if (rsp_match && rsp_pipe == 2'(p) && rsp_beat == 3'(b))
            fill_outstanding[p][b] <= 1'b0;
          if (rsp_stage && rsp_pipe == 2'(p) && rsp_beat == 3'(b))
            fill_staged[p][b] <= 1'b1;
          else if (fill_read && fill_read_onehot[p] && first_staged[p] == 3'(b))
            fill_staged[p][b] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (request_valid[p] && request_fill[p]) begin
        fill_tile[p] <= request_fill_tile[PIPE_TILE_W*p +: PIPE_TILE_W];
        fill_requested[p] <= '0;
        fill_delivered[p] <= '0;
      end else begin
        if (credit_ready && pick_onehot[p] && picked_fill[p])
          fill_requested[p] <= fill_requested[p] + 4'd1;
        if (beat_load[p])
          fill_delivered[p] <= fill_delivered[p] + 4'd1;
      end
    end

    // Evict of a dirty victim
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        evict_open[p] <= 1'b0;
        evict_staged[p] <= '0;
      end else begin
        if (request_valid[p] && request_evict[p])
          evict_open[p] <= 1'b1;
        else if (evict_finish[p])
          evict_open[p] <= 1'b0;
        for (int b = 0; b < TILE_BEATS; b++) begin
          if (evict_write && evict_write_onehot[p] && evict_beat[p] == 3'(b))
            evict_staged[p][b] <= 1'b1;
          else if (credit_ready && pick_onehot[p] && evict_staged_next[p] && evict_sent[p][2:0] == 3'(b))
            evict_staged[p][b] <= 1'b0;
        end
      end
    end

    // Compare the fill and victim tiles as they are recorded
    logic [PIPE_TILE_W-1:0] next_fill_tile;
    logic [PIPE_TILE_W-1:0] next_victim_tile;

    assign next_fill_tile = request_fill[p] ? request_fill_tile[PIPE_TILE_W*p +: PIPE_TILE_W] : fill_tile[p];
    assign next_victim_tile = request_evict[p] ? request_victim_tile[PIPE_TILE_W*p +: PIPE_TILE_W] : victim_tile[p];

    always_ff @(posedge clk) begin
      if (request_valid[p])
        same_tile[p] <= next_fill_tile == next_victim_tile;
    end

    // Count the beats sent, with a one-hot copy of the beat number for the staged lookup
    always_ff @(posedge clk) begin
      if (request_valid[p] && request_evict[p]) begin
        victim_tile[p] <= request_victim_tile[PIPE_TILE_W*p +: PIPE_TILE_W];
        evict_sent[p] <= '0;
        sent_onehot[p] <= TILE_BEATS'(1);
      end else if (credit_ready && pick_onehot[p] && (evict_staged_next[p] || evict_direct[p])) begin
        evict_sent[p] <= evict_sent[p] + 4'd1;
        sent_onehot[p] <= {sent_onehot[p][TILE_BEATS-2:0], sent_onehot[p][TILE_BEATS-1]};
      end
    end

  end

  // Grant a response credit for every free fill staging entry
  logic [GRANT_W-1:0] grant;
  logic [GRANT_W-1:0] grant_less;
  logic [GRANT_W-1:0] grant_next;
  logic               credit_pulse;
  logic               rsp_freed;

  // Add the two late returns of a free entry to a prepared difference
  assign grant_less = grant - GRANT_W'(link_up && grant != '0);
  assign rsp_freed = rsp_match ? rsp_ready : rsp_valid;

  always_comb begin
    case ({rsp_freed, fill_read})
      2'b00: grant_next = grant_less;
      2'b11: grant_next = grant_less + GRANT_W'(2);
      default: grant_next = grant_less + GRANT_W'(1);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= GRANT_W'(RESPONSE_CREDITS);
      credit_pulse <= 1'b0;
    end else begin
      grant <= grant_next;
      credit_pulse <= link_up && grant != '0;
    end
  end

  assign l2_rsp_credit = north_rst_n && credit_pulse;

  // Track flushes until the last evict beat has left on the link
  logic [PIPES-1:0][4:0] flush_count;
  logic [PIPES-1:0]      flush_wait;
  logic                  link_busy;

  assign link_busy = evict_read_pending || request_valid_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= '0;
      flush_wait <= '0;
      flush_busy <= 1'b0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        flush_count[p] <= flush_count[p] + 5'(flush_start) - 5'(flush_done[p]);
        if (flush_done[p] && evict_open[p])
          flush_wait[p] <= 1'b1;
        else if (!evict_open[p] && !link_busy)
          flush_wait[p] <= 1'b0;
      end
      flush_busy <= flush_start || flush_count != '0 || flush_wait != '0;
    end
  end

  assign idle = fill_open == '0 && evict_open == '0 && &fill_port_idle && &evict_port_idle
    && !rsp_valid && !fill_read_pending && !evict_read_pending && !request_valid_held && !flush_busy;

endmodule
