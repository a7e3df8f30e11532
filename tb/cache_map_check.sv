// Cache map check

module cache_map_check (
  input logic         clk,
  input logic         reg_clk,
  input logic         rst_n,
  input logic [3:0]   qi_valid,
  input logic [47:0]  qi_tile_x,
  input logic [47:0]  qi_tile_y,
  input logic         l2_req_valid,
  input logic         l2_req_write,
  input logic [26:0]  l2_req_addr,
  input logic         l2_link_up,
  input logic         reg_req,
  input logic         reg_write,
  input logic [11:0]  reg_addr,
  input logic [31:0]  reg_rdata,
  input logic         reg_ack
);

  localparam logic [11:0] FLUSH_ADDRESS = 12'h084;
  localparam logic [11:0] STATUS_ADDRESS = 12'h088;

  // Fault put in the expected map (banks, halves or words)
  string fault = "none";

  // Resident tile of every pipe and slot, from the L2 reads since the last core reset
  bit          resident [4][64];
  logic [23:0] resident_tile [4][64];

  // Last core cycle in which a lane presented each tile
  longint last_touch [logic [23:0]];

  longint cycle = 0;
  longint request_rise = -1;
  longint flush_request = -1;
  longint flush_ack = -1;
  bit     req_before = 0;
  bit     ack_before = 0;

  // Results
  int points = 0;
  int tiles_compared = 0;
  int words_compared = 0;
  int tiles_wrong = 0;

  initial
    void'($value$plusargs("map_fault=%s", fault));

  // Read one word of one macro
  function automatic logic [63:0] macro_word(int pipe, int bank, int half, logic [7:0] address);
    case (8 * pipe + 2 * bank + half)
      0: return zrop_tb.dut.u_pipe0.u_bank0.u_half0.mem[address];
      1: return zrop_tb.dut.u_pipe0.u_bank0.u_half1.mem[address];
      2: return zrop_tb.dut.u_pipe0.u_bank1.u_half0.mem[address];
      3: return zrop_tb.dut.u_pipe0.u_bank1.u_half1.mem[address];
      4: return zrop_tb.dut.u_pipe0.u_bank2.u_half0.mem[address];
      5: return zrop_tb.dut.u_pipe0.u_bank2.u_half1.mem[address];
      6: return zrop_tb.dut.u_pipe0.u_bank3.u_half0.mem[address];
      7: return zrop_tb.dut.u_pipe0.u_bank3.u_half1.mem[address];
      8: return zrop_tb.dut.u_pipe1.u_bank0.u_half0.mem[address];
      9: return zrop_tb.dut.u_pipe1.u_bank0.u_half1.mem[address];
      10: return zrop_tb.dut.u_pipe1.u_bank1.u_half0.mem[address];
      11: return zrop_tb.dut.u_pipe1.u_bank1.u_half1.mem[address];
      12: return zrop_tb.dut.u_pipe1.u_bank2.u_half0.mem[address];
      13: return zrop_tb.dut.u_pipe1.u_bank2.u_half1.mem[address];
      14: return zrop_tb.dut.u_pipe1.u_bank3.u_half0.mem[address];
      15: return zrop_tb.dut.u_pipe1.u_bank3.u_half1.mem[address];
      16: return zrop_tb.dut.u_pipe2.u_bank0.u_half0.mem[address];
      17: return zrop_tb.dut.u_pipe2.u_bank0.u_half1.mem[address];
      18: return zrop_tb.dut.u_pipe2.u_bank1.u_half0.mem[address];
      19: return zrop_tb.dut.u_pipe2.u_bank1.u_half1.mem[address];
      20: return zrop_tb.dut.u_pipe2.u_bank2.u_half0.mem[address];
      21: return zrop_tb.dut.u_pipe2.u_bank2.u_half1.mem[address];
      22: return zrop_tb.dut.u_pipe2.u_bank3.u_half0.mem[address];
      23: return zrop_tb.dut.u_pipe2.u_bank3.u_half1.mem[address];
      24: return zrop_tb.dut.u_pipe3.u_bank0.u_half0.mem[address];
      25: return zrop_tb.dut.u_pipe3.u_bank0.u_half1.mem[address];
      26: return zrop_tb.dut.u_pipe3.u_bank1.u_half0.mem[address];
      27: return zrop_tb.dut.u_pipe3.u_bank1.u_half1.mem[address];
      28: return zrop_tb.dut.u_pipe3.u_bank2.u_half0.mem[address];
      29: return zrop_tb.dut.u_pipe3.u_bank2.u_half1.mem[address];
      30: return zrop_tb.dut.u_pipe3.u_bank3.u_half0.mem[address];
      default: return zrop_tb.dut.u_pipe3.u_bank3.u_half1.mem[address];
    endcase
  endfunction

  // Compare every clean resident tile with the L2 through the map
  // A tile is clean when no lane presented it after the FLUSH request was raised, because every
  // update accepted before the FLUSH is written back before STATUS shows idle.
  function automatic void compare(longint now);
    logic [23:0]  tile;
    logic [255:0] beat;
    logic [127:0] word;
    logic [63:0]  seen;
    int           bank;
    int           half;
    logic [7:0]   address;
    int           tiles;
    int           words;
    int           wrong;
    bit           tile_wrong;
    tiles = 0;
    words = 0;
    wrong = 0;
    for (int pipe = 0; pipe < 4; pipe++)
      for (int slot = 0; slot < 64; slot++) begin
        if (!resident[pipe][slot])
          continue;
        tile = resident_tile[pipe][slot];
        if (!last_touch.exists(tile) || last_touch[tile] >= flush_request)
          continue;
        tiles++;
        tile_wrong = 0;
        for (int w = 0; w < 16; w++) begin
          logic [3:0] index;
          index = 4'(w);

          // Take the word from the L2's copy
          beat = zrop_tb.u_l2.beat({tile, index[3:1]});
          word = beat[128 * index[0] +: 128];

          // Place the word as the cache map gives it
          bank = 2 * index[2] + index[0];
          address = {6'(slot), index[3], index[1]};
          if (fault == "banks" && (bank == 1 || bank == 2))
            bank = 3 - bank;
          if (fault == "words")
            address = {6'(slot), index[1], index[3]};
          for (int h = 0; h < 2; h++) begin
            half = fault == "halves" ? 1 - h : h;
            seen = macro_word(pipe, bank, half, address);
            words++;
            if (seen !== word[64 * h +: 64]) begin
              if (wrong < 4 && !tile_wrong)
                $display("ERROR cache map: tile (%0d, %0d) word %0d samples %0d to %0d: u_pipe%0d.u_bank%0d.u_half%0d word %0d holds %h, the L2 holds %h",
                         tile[11:0], tile[23:12], w, 8 * h, 8 * h + 7, pipe, bank, half, address,
                         seen, word[64 * h +: 64]);
              tile_wrong = 1;
            end
          end
        end
        wrong += tile_wrong;
      end
    points++;
    tiles_compared += tiles;
    words_compared += words;
    tiles_wrong += wrong;
    if (wrong > 0)
      zrop_tb.fail($sformatf("cache map: %0d of %0d clean tiles differ from the macros", wrong, tiles));
    else
      $display("cache_map_check: cycle %0d, %0d clean tiles (%0d macro words) found where the map places them",
               now, tiles, words);
  endfunction

  // Follow rows, requests, fills and resets on the core clock
  // The request's rise is taken on this clock too, so a row taken in the same cycle counts as later.
  always @(posedge clk) begin
    logic [23:0] tile;
    cycle++;
    for (int l = 0; l < 4; l++)
      if (qi_valid[l])
        last_touch[{qi_tile_y[12*l +: 12], qi_tile_x[12*l +: 12]}] = cycle;
    if (reg_req && !req_before)
      request_rise = cycle;
    req_before = reg_req;
    if (!rst_n) begin
      foreach (resident[p, s])
        resident[p][s] = 0;
      flush_request = -1;
      flush_ack = -1;
    end else if (l2_link_up && l2_req_valid && !l2_req_write) begin
      tile = l2_req_addr[26:3];
      resident[{tile[12], tile[0]}][{tile[15:13], tile[3:1]}] = 1;
      resident_tile[{tile[12], tile[0]}][{tile[15:13], tile[3:1]}] = tile;
    end
  end

  // Watch FLUSH writes and STATUS reads on the register clock
  always @(posedge reg_clk) begin
    if (reg_ack && !ack_before && reg_req) begin
      if (reg_write && reg_addr == FLUSH_ADDRESS && rst_n) begin
        flush_request = request_rise;
        flush_ack = cycle;
      end
      if (!reg_write && reg_addr == STATUS_ADDRESS && reg_rdata[1:0] == 2'b01 && rst_n
          && flush_ack >= 0 && request_rise > flush_ack)
        compare(cycle);
    end
    ack_before = reg_ack;
  end

  // Give the verdict
  final begin
    if (fault != "none")
      $display("cache_map_check: expected map deliberately wrong (%s)", fault);
    if (tiles_wrong > 0)
      $display("CACHE MAP FAIL: %0d tile comparisons differ, %0d tiles compared at %0d idle points",
               tiles_wrong, tiles_compared, points);
    else if (tiles_compared == 0)
      $display("CACHE MAP NONE: no clean resident tile at an idle point after a FLUSH");
    else
      $display("CACHE MAP PASS: %0d tiles (%0d macro words) compared at %0d idle points",
               tiles_compared, words_compared, points);
  end

endmodule

bind zrop_tb cache_map_check u_cache_map_check (
  .clk(clk),
  .reg_clk(reg_clk),
  .rst_n(rst_n),
  .qi_valid(qi_valid),
  .qi_tile_x(qi_tile_x),
  .qi_tile_y(qi_tile_y),
  .l2_req_valid(l2_req_valid),
  .l2_req_write(l2_req_write),
  .l2_req_addr(l2_req_addr),
  .l2_link_up(l2_link_up),
  .reg_req(reg_req),
  .reg_write(reg_write),
  .reg_addr(reg_addr),
  .reg_rdata(reg_rdata),
  .reg_ack(reg_ack)
);
