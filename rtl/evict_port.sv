// Evict data port of one pipe

module evict_port
  import zrop_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         ed_valid,
  input  logic [3:0]                   ed_index,
  input  logic [WORD_W-1:0]            ed_data,
  output logic                         ed_credit,
  input  logic [2:0]                   next_beat,
  output logic                         beat_ready,
  output logic                         beat_in_turn,
  output logic [2:0]                   beat_index,
  output logic [1:0][BEAT_W-1:0]       beat_pair,
  output logic                         beat_oldest,
  input  logic                         beat_take,
  input  logic                         evict_sent,
  output logic                         idle
);

  // Two beat registers capture the words straight from the pipe
  logic [1:0][BEAT_W-1:0] beat;
  logic [1:0][2:0]        beat_number;
  logic [1:0]             low_valid;
  logic [1:0]             high_valid;
  logic                   oldest;

  for (genvar r = 0; r < 2; r++) begin : g_beat

    logic              low_write;
    logic              high_write;
    logic              low_clk;
    logic              high_clk;
    logic [WORD_W-1:0] low_word;
    logic [WORD_W-1:0] high_word;
    logic [2:0]        number;

    assign low_write = ed_valid && ed_index[1] == 1'(r) && !ed_index[0];
    assign high_write = ed_valid && ed_index[1] == 1'(r) && ed_index[0];

    clock_gate u_low_gate (
      .clk(clk),
      .enable(low_write),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    clock_gate u_high_gate (
      .clk(clk),
      .enable(high_write),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_word <= ed_data;
      number <= ed_index[3:1];
    end

    always_ff @(posedge high_clk) begin
      high_word <= ed_data;
    end

    assign beat[r] = {high_word, low_word};
    assign beat_number[r] = number;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_valid[r] <= 1'b0;
        high_valid[r] <= 1'b0;
      end else begin
        if (low_write)
          low_valid[r] <= 1'b1;
        else if (beat_take && oldest == 1'(r))
          low_valid[r] <= 1'b0;
        if (high_write)
          high_valid[r] <= 1'b1;
        else if (beat_take && oldest == 1'(r))
          high_valid[r] <= 1'b0;
      end
    end

  end

  // Keep two more copies of oldest
  // One steers the wide data and one the offer to the engine, so that neither carries the
  // other's load. Synthesis keeps the copies apart.
  logic offer_oldest;
  logic data_oldest;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      offer_oldest <= 1'b0;
    else if (beat_take)
      offer_oldest <= !offer_oldest;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      data_oldest <= 1'b0;
    else if (beat_take)
      data_oldest <= !data_oldest;
  end

  // Offer the oldest complete beat
  // Both beat registers go out, and the engine picks the oldest in its own multiplexer. Each
  // register is compared with the next beat of the tile before the oldest is chosen.
  logic [1:0] complete;
  logic [1:0] in_turn;

  for (genvar r = 0; r < 2; r++) begin : g_offer
    assign complete[r] = low_valid[r] && high_valid[r];
    assign in_turn[r] = complete[r] && beat_number[r] == next_beat;
  end

  assign beat_ready = complete[offer_oldest];
  assign beat_in_turn = in_turn[offer_oldest];
  assign beat_index = beat_number[offer_oldest];
  assign beat_pair = beat;
  assign beat_oldest = data_oldest;

  // Return two credits per beat taken
  // The credits of the last beat come back only once the whole tile is on the link,
  // so the pipe holds every credit again only when its evict has finished.
  logic [2:0] pending;
  logic [2:0] pending_kept;
  logic [2:0] pending_next;
  logic       beat_returned;

  assign pending_kept = pending - 3'(pending != '0);
  assign beat_returned = beat_take && beat_index != 3'd7;

  always_comb begin
    case ({beat_returned, evict_sent})
      2'b00: pending_next = pending_kept;
      2'b11: pending_next = pending_kept + 3'd4;
      default: pending_next = pending_kept + 3'd2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= 1'b0;
      pending <= '0;
      ed_credit <= 1'b0;
    end else begin
      if (beat_take)
        oldest <= !oldest;
      pending <= pending_next;
      ed_credit <= pending != '0;
    end
  end

  assign idle = low_valid == '0 && high_valid == '0 && pending == '0;

endmodule
