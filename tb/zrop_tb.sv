// Stencil unit testbench

`timescale 1ns / 1ps

module zrop_tb;
  import zrop_tb_pkg::*;

  typedef struct {
    int     index;
    longint entered;
    bit     measure;
  } flight_t;

  typedef struct {
    int     first_row;
    int     last_row;
    longint first_cycle;
    longint quads;
    int     minimum;
    bit     closed;
    bit     done;
  } window_t;

  typedef struct {
    int          row;
    logic [23:0] tile;
    int          reads;
  } read_expect_t;

  typedef struct {
    bit          cut;
    logic [11:0] address;
    logic [31:0] data;
    int          flags;
    logic [31:0] mask;
    int          delay;
    int          length;
    bit          poll;
    longint      start;
  } host_op_t;

  // Clocks and resets
  real period_ns = 0.909;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;

  // Scan held off
  logic scan_en = 0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  // Quad input
  logic [3:0] qi_valid = '0;
  logic [47:0] qi_tile_x = '0;
  logic [47:0] qi_tile_y = '0;
  logic [15:0] qi_quad = '0;
  logic [63:0] qi_cov = '0;
  logic [63:0] qi_zpass = '0;
  logic [3:0] qi_back = '0;
  logic [11:0] qi_slot = '0;
  logic [3:0] qi_ref_sel = '0;
  logic [511:0] qi_ref = '0;
  logic qi_stall;

  // Coverage output
  logic [3:0] co_valid;
  logic [63:0] co_cov;
  logic co_stall = 0;

  // L2 link
  logic l2_req_valid;
  logic l2_req_write;
  logic [26:0] l2_req_addr;
  logic [4:0] l2_req_tag;
  logic [255:0] l2_req_data;
  logic l2_req_credit;
  logic l2_rsp_valid;
  logic [4:0] l2_rsp_tag;
  logic [255:0] l2_rsp_data;
  logic l2_rsp_credit;
  logic l2_link_up;

  // Register port
  logic reg_req = 0;
  logic reg_write = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;

  zrop dut (.*);

  logic [63:0] seed = 1;

  l2_link_model u_l2 (
    .clk,
    .seed,
    .l2_req_valid,
    .l2_req_write,
    .l2_req_addr,
    .l2_req_tag,
    .l2_req_data,
    .l2_req_credit,
    .l2_rsp_valid,
    .l2_rsp_tag,
    .l2_rsp_data,
    .l2_rsp_credit,
    .l2_link_up
  );

  // Case data
  string test = "";
  string folder = "tests/cases";
  logic [COMMAND_W-1:0] commands [MAX_COMMANDS];
  logic [127:0] refs [MAX_REFS];
  logic [EXPECT_W-1:0] expected [MAX_ROWS];
  logic [MEMORY_W-1:0] memory_image [MAX_MEMORY];

  // Run state
  longint cycle = 0;
  longint reg_cycle = 0;
  longint cycle_limit = 400000;
  int errors = 0;
  logic [63:0] random_state = 64'h0123456789abcdef;

  // Rows in flight and their results
  flight_t flight [$];
  int next_row = 0;
  longint rows_accepted = 0;
  longint quads_accepted = 0;
  longint rows_checked = 0;
  // Rate windows
  window_t windows [$];

  // Fill reads that must precede a row
  read_expect_t read_expects [$];

  // Write beats of a tile counted from a noted point
  int noted_writes [logic [23:0]];

  // Latency
  int measured = 0;
  int measured_after_stall = 0;
  int latency_figure = -1;
  bit report_latency = 0;

  // Stall control
  int stall_mode = STALL_OFF;
  int stall_chance = 0;
  int stall_longest = 1;
  int stall_left = 0;
  int armed_offset = -1;
  int armed_length = 0;
  longint stall_from = -1;
  longint stall_to = -2;

  // Reset times, in cycles of each clock
  longint core_fall = 0;
  longint core_rise = -1;
  longint rise_before_fall = -1;

  // Scheduled core resets by where they fall against link-up
  int scheduled_resets = 0;
  bit scheduled_fall = 0;
  int resets_before_link = 0;
  int resets_at_link = 0;
  int resets_after_link = 0;
  longint reg_fall = 0;
  longint reg_rise = -1;

  // Register host
  host_op_t host_queue [$];
  int host_issued = 0;
  int host_done = 0;
  logic [31:0] host_rdata = '0;

  function automatic logic [31:0] draw32();
    random_state = next_random(random_state);
    return random_state[47:16];
  endfunction

  function automatic int draw(int range);
    return int'(draw32() % 32'(range));
  endfunction

  function automatic void finish_run();
    int total;
    total = errors + u_l2.errors;
    $display("zrop_tb: %0d rows and %0d quads accepted, %0d rows checked", rows_accepted,
             quads_accepted, rows_checked);
    $display("zrop_tb: L2 took %0d reads and %0d writes, sent %0d responses", u_l2.reads,
             u_l2.writes, u_l2.responses);
    if (measured > 0)
      $display("zrop_tb: latency of %0d uncontended rows, largest %0d (%0d of them presented in a co_stall cycle)",
               measured, latency_figure, measured_after_stall);
    if (report_latency)
      $display("FIGURE latency_cycles %0d", latency_figure);
    foreach (windows[i])
      if (!windows[i].done) begin
        $display("ERROR: rate window %0d never closed or its last row never came out", i);
        total++;
      end
    if (scheduled_resets > 0)
      $display("zrop_tb: %0d scheduled core resets, %0d before l2_link_up rose, %0d as it rose, %0d after; the link fell %0d times with %0d L2 reads owed",
               scheduled_resets, resets_before_link, resets_at_link, resets_after_link, u_l2.link_falls,
               u_l2.dropped_reads);

    // Fail a reset sweep that missed link-up
    if (scheduled_resets > 0 && (resets_before_link == 0 || resets_at_link == 0
                                 || resets_after_link == 0 || u_l2.dropped_reads == 0)) begin
      $display("ERROR: the scheduled core resets need at least one before, as and after l2_link_up rose, and L2 reads owed at a fall");
      total++;
    end
    if (u_l2.early_asked && u_l2.early_exercised == 0) begin
      $display("ERROR: no early faulty response came in the cycle before the read of its tag (%0d sent)",
               u_l2.early_sent);
      total++;
    end
    foreach (read_expects[i]) begin
      $display("ERROR: row %0d never came out to be checked against its fill read",
               read_expects[i].row);
      total++;
    end
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors + u_l2.errors >= 20) begin
      $display("zrop_tb: stopping after %0d errors", errors + u_l2.errors);
      finish_run();
    end
  endfunction

  // Core clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Register clock, offset from the core clock
  initial begin
    #1.3;
    forever #2.0 reg_clk = ~reg_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  // Drive the quad lanes
  task automatic drive_row(logic [COMMAND_W-1:0] command, logic [3:0] valid);
    logic [LANE_BITS-1:0] lane;
    logic [47:0] tile_x;
    logic [47:0] tile_y;
    logic [15:0] quad;
    logic [63:0] cov;
    logic [63:0] zpass;
    logic [3:0] back;
    logic [11:0] slot;
    logic [3:0] ref_sel;
    logic [511:0] ref_bytes;
    for (int l = 0; l < 4; l++) begin
      lane = command[LANE_BITS*l +: LANE_BITS];
      tile_x[12*l +: 12] = lane[11:0];
      tile_y[12*l +: 12] = lane[23:12];
      quad[4*l +: 4] = lane[27:24];
      cov[16*l +: 16] = lane[43:28];
      zpass[16*l +: 16] = lane[59:44];
      back[l] = lane[60];
      slot[3*l +: 3] = lane[63:61];
      ref_sel[l] = lane[64];
      ref_bytes[128*l +: 128] = valid[l] ? refs[lane[72:65]] : {draw32(), draw32(), draw32(), draw32()};
    end
    qi_tile_x = tile_x;
    qi_tile_y = tile_y;
    qi_quad = quad;
    qi_cov = cov;
    qi_zpass = zpass;
    qi_back = back;
    qi_slot = slot;
    qi_ref_sel = ref_sel;
    qi_ref = ref_bytes;
    qi_valid = valid;
  endtask

  // Inputs change at the falling edge. Verilator can let a design process that wakes at a
  // rising edge see a bench assignment made at that same edge, so the bench never drives there.
  task automatic step();
    @(posedge clk);
    @(negedge clk);
  endtask

  // Present junk with no lane valid
  task automatic drive_idle();
    logic [COMMAND_W-1:0] junk;
    for (int i = 0; i < COMMAND_W / 32 + 1; i++)
      junk[32*i +: 32] = draw32();
    drive_row(junk, 4'b0000);
  endtask

  // Present one row until it is taken
  task automatic present_row(logic [COMMAND_W-1:0] command);
    logic [3:0] valid;
    longint waited;
    valid = command[295:292];
    drive_row(command, valid);
    if (valid == 0) begin
      step();
      drive_idle();
      return;
    end
    waited = 0;
    forever begin
      @(posedge clk);
      if (!qi_stall)
        break;
      @(negedge clk);
      waited++;
      if (waited > 50000) begin
        fail($sformatf("row %0d not accepted in 50000 cycles", next_row));
        finish_run();
      end
    end

    // Record the accepted row
    flight.push_back('{next_row, cycle + 1, command[296]});
    foreach (windows[i])
      if (windows[i].first_row == next_row)
        windows[i].first_cycle = cycle;
    if (armed_offset >= 0) begin
      stall_from = cycle + 1 + armed_offset;
      stall_to = stall_from + armed_length - 1;
      armed_offset = -1;
    end
    @(negedge clk);
    next_row++;
    rows_accepted++;
    quads_accepted += $countones(valid);
    if (rows_accepted % 1000 == 0)
      $display("zrop_tb: cycle %0d, %0d rows accepted, %0d checked", cycle, rows_accepted,
               rows_checked);
    drive_idle();
  endtask

  // Register host
  task automatic host_access(host_op_t op);
    int waited;
    bit acked;
    logic [31:0] data;
    longint requested;
    longint answered;
    requested = cycle;
    reg_req = 1;
    reg_write = (op.flags & REG_WRITE) != 0;
    reg_addr = op.address;
    reg_wdata = op.data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      acked = reg_ack;
      data = reg_rdata;
      @(negedge reg_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no reg_ack for the access to 0x%03h in 4000 reg_clk cycles", op.address));
        finish_run();
      end
    end while (!acked);
    answered = cycle;
    reg_req = 0;
    reg_write = draw32() % 2 == 1;
    reg_addr = 12'(draw32());
    reg_wdata = draw32();
    waited = 0;
    do begin
      @(posedge reg_clk);
      acked = reg_ack;
      @(negedge reg_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("reg_ack held for the access to 0x%03h", op.address));
        finish_run();
      end
    end while (acked);
    host_rdata = data;
    if ((op.flags & REG_WRITE) == 0 && !op.poll && (data & op.mask) != (op.data & op.mask))
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h (requested in cycle %0d, acknowledged in cycle %0d, last core reset from cycle %0d to %0d)",
                     op.address, data, op.data, op.mask, requested, answered, core_fall, core_rise));
  endtask

  // Cut a write with a register reset
  task automatic host_cut(host_op_t op);
    bit dropped;
    bit acked;
    reg_req = 1;
    reg_write = 1;
    reg_addr = op.address;
    reg_wdata = op.data;
    dropped = 0;
    repeat (op.delay) begin
      @(posedge reg_clk);
      acked = reg_ack;
      @(negedge reg_clk);
      if (!dropped && acked) begin
        reg_req = 0;
        dropped = 1;
      end
    end
    reg_rst_n = 0;
    reg_fall = reg_cycle;
    $display("zrop_tb: cycle %0d, register reset during the write of 0x%03h, %0d reg_clk cycles in",
             cycle, op.address, op.delay);
    @(negedge reg_clk);
    reg_req = 0;
    repeat (op.length - 1) @(negedge reg_clk);
    reg_rst_n = 1;
    reg_rise = reg_cycle;
  endtask

  initial begin : host
    host_op_t op;
    forever begin
      @(posedge reg_clk);
      if (host_queue.size() == 0)
        continue;
      op = host_queue[0];
      if ((op.flags & REG_AFTER_CORE_RESET) != 0)
        while (!rst_n)
          @(posedge reg_clk);
      while (cycle < op.start)
        @(posedge reg_clk);
      @(negedge reg_clk);
      if (op.cut)
        host_cut(op);
      else
        host_access(op);
      void'(host_queue.pop_front());
      host_done++;
    end
  end

  function automatic int host_push(host_op_t op);
    host_queue.push_back(op);
    host_issued++;
    return host_issued;
  endfunction

  task automatic host_wait(int serial);
    while (host_done < serial)
      step();
  endtask

  // Read STATUS until its bits under mask are as wanted
  task automatic wait_status(logic [31:0] mask, logic [31:0] want);
    int serial;
    for (int attempt = 0; attempt < 400; attempt++) begin
      serial = host_push('{0, 12'h088, 0, REG_WAIT, 0, 0, 0, 1, 0});
      host_wait(serial);
      if ((host_rdata & mask) == want)
        return;
      repeat (20) step();
    end
    fail($sformatf("STATUS still 0x%08h after 400 reads", host_rdata));
    finish_run();
  endtask

  // Wait for every row and, with status, for an idle unit
  task automatic drain(bit status);
    longint waited;
    drive_idle();
    while (host_queue.size() > 0)
      step();
    waited = 0;
    while (flight.size() > 0) begin
      step();
      waited++;
      if (waited > 100000) begin
        fail($sformatf("%0d rows still in flight after 100000 cycles", flight.size()));
        finish_run();
      end
    end
    if (!status)
      return;
    wait_status(3, 1);
    if (u_l2.outstanding() != 0)
      fail($sformatf("unit idle with %0d L2 responses still owed", u_l2.outstanding()));
    waited = 0;
    while (u_l2.response_credits != FILL_CREDITS && waited < 200) begin
      step();
      waited++;
    end
    if (u_l2.response_credits != FILL_CREDITS)
      fail($sformatf("unit idle with %0d response credits at the L2, expected %0d",
                     u_l2.response_credits, FILL_CREDITS));
    $display("zrop_tb: cycle %0d, idle after %0d rows", cycle, rows_checked);
  endtask

  // Compare the L2 with the expected memory
  task automatic memory_check(int first, int count);
    logic [MEMORY_W-1:0] entry;
    logic [26:0] address;
    logic [255:0] seen;
    int differ;
    differ = 0;
    for (int i = first; i < first + count; i++) begin
      entry = memory_image[i];
      address = entry[58:32];
      seen = u_l2.beat(address);
      if (beat_fingerprint(seen) !== entry[31:0]) begin
        differ++;
        if (differ <= 4)
          $display("ERROR memory: tile (%0d, %0d) beat %0d holds %h, fingerprint %h, expected %h",
                   address[14:3], address[26:15], address[2:0], seen, beat_fingerprint(seen),
                   entry[31:0]);
      end
    end
    if (differ > 0)
      fail($sformatf("memory check: %0d of %0d beats differ", differ, count));
    else
      $display("zrop_tb: cycle %0d, memory check of %0d tiles passed", cycle, count / 8);
  endtask

  // Hold the core in reset
  bit reset_scheduled = 0;

  function automatic void drop_core_reset(int length, int gap);
    rst_n = 0;
    rise_before_fall = core_rise;
    core_fall = cycle;
    scheduled_fall = gap > 0;
    if (gap > 0)
      $display("zrop_tb: cycle %0d, core reset for %0d cycles, %0d cycles after rst_n rose, with %0d rows in flight",
               cycle, length, gap, flight.size());
    else
      $display("zrop_tb: cycle %0d, core reset for %0d cycles with %0d rows in flight", cycle,
               length, flight.size());
  endfunction

  // A scheduled reset falls gap cycles after the reset that is on now, or the last one, ends. The
  // commands after it run meanwhile, so a row can wait on qi_ across both resets. It counts as
  // pending until the ports must show it, because a row presented before then can still be taken.
  task automatic core_reset(int length, int gap);
    while (reset_scheduled || !rst_n)
      step();
    if (gap > 0) begin
      reset_scheduled = 1;
      scheduled_resets++;
      fork
        begin
          while (core_rise < core_fall)
            @(negedge clk);
          while (cycle < core_rise + gap)
            @(negedge clk);
          if (cycle != core_rise + gap)
            fail($sformatf("core reset due %0d cycles after rst_n rose, reached %0d cycles after",
                           gap, cycle - core_rise));
          drop_core_reset(length, gap);
          repeat (RESET_SHOWN_CYCLES) @(negedge clk);
          reset_scheduled = 0;
          repeat (length - RESET_SHOWN_CYCLES) @(negedge clk);
          rst_n = 1;
          core_rise = cycle;
        end
      join_none
      return;
    end
    drive_idle();
    @(negedge clk);
    drop_core_reset(length, 0);
    repeat (10) step();
    fork
      begin
        repeat (length - 10) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
        core_rise = cycle;
      end
    join_none
  endtask

  // Run the command list
  task automatic run_commands();
    logic [COMMAND_W-1:0] command;
    logic [31:0] arg [4];
    logic [23:0] tile;
    host_op_t op;
    int serial;
    for (int pc = 0; pc < MAX_COMMANDS; pc++) begin
      command = commands[pc];
      for (int i = 0; i < 4; i++)
        arg[i] = command[32*i +: 32];
      case (int'(command[303:300]))
        OP_END: begin
          if (arg[0] != 32'(pc))
            fail($sformatf("stimulus ends at command %0d, its end mark says %0d", pc, arg[0]));
          return;
        end
        OP_ROW: present_row(command);
        OP_REG: begin
          op = '{0, arg[0][11:0], arg[1], int'(arg[2]), arg[3], 0, 0, 0, 0};
          serial = host_push(op);
          if ((arg[2] & REG_WAIT) != 0) begin
            drive_idle();
            host_wait(serial);
          end
        end
        OP_IDLE: begin
          drive_idle();
          repeat (arg[0]) step();
        end
        OP_SYNC: begin
          drive_idle();
          while (host_queue.size() > 0 || reset_scheduled)
            step();
        end
        OP_DRAIN: begin
          if (arg[0] == 2) begin
            wait_status(2, 0);
            $display("zrop_tb: cycle %0d, flush done with %0d rows in flight", cycle, flight.size());
          end else
            drain(arg[0][0]);
        end
        OP_CO_STALL: begin
          case (int'(arg[0]))
            STALL_OFF: stall_mode = STALL_OFF;
            STALL_RANDOM: begin
              stall_mode = STALL_RANDOM;
              stall_chance = int'(arg[1]);
              stall_longest = int'(arg[2]);
            end
            STALL_BURST: stall_left = int'(arg[1]);
            STALL_AFTER_ROW: begin
              armed_offset = int'(arg[1]);
              armed_length = int'(arg[2]);
            end
            STALL_SHOWN: stall_mode = STALL_SHOWN;
            default: fail($sformatf("unknown co_stall mode %0d", arg[0]));
          endcase
        end
        OP_L2: u_l2.set(int'(arg[0]), int'(arg[1]));
        OP_MARK: begin
          case (int'(arg[0]))
            0: begin
              windows.push_back('{next_row, -1, -1, quads_accepted, 0, 0, 0});
              $display("zrop_tb: cycle %0d, rate window opens at row %0d", cycle, next_row);
            end
            1, 3: begin
              if (windows.size() == 0 || windows[$].closed || next_row == windows[$].first_row) begin
                fail("rate window closed with no row in it");
                finish_run();
              end
              windows[$].closed = 1;
              windows[$].minimum = arg[0] == 3 ? int'(arg[1]) : 0;
              windows[$].last_row = next_row - 1;
              windows[$].quads = quads_accepted - windows[$].quads;
              $display("zrop_tb: cycle %0d, rate window closes at row %0d", cycle, next_row - 1);
            end
            default: report_latency = 1;
          endcase
        end
        OP_CORE_RESET: core_reset(int'(arg[0]), int'(arg[1]));
        OP_REG_RESET: void'(host_push('{1, arg[0][11:0], arg[1], REG_WRITE, 0, int'(arg[2][15:0]),
                                        int'(arg[3]), 0, cycle + longint'(arg[2][31:16])}));
        OP_MEMORY_CHECK: memory_check(int'(arg[0]), int'(arg[1]));
        OP_SPURIOUS: u_l2.inject(arg[0][4:0]);
        OP_EXPECT_READ:
          read_expects.push_back('{int'(arg[1]), arg[0][23:0], u_l2.reads_of(arg[0][23:0])});
        OP_WRITES: begin
          tile = arg[0][23:0];
          if (arg[1] == 0)
            noted_writes[tile] = u_l2.writes_of(tile);
          else if (!noted_writes.exists(tile))
            fail($sformatf("write beats of tile (%0d, %0d) checked but never noted", tile[11:0],
                           tile[23:12]));
          else if (u_l2.writes_of(tile) - noted_writes[tile] != int'(arg[2]))
            fail($sformatf("L2 took %0d write beats of tile (%0d, %0d), expected %0d",
                           u_l2.writes_of(tile) - noted_writes[tile], tile[11:0], tile[23:12], arg[2]));
        end
        default: begin
          fail($sformatf("unknown command %0d at %0d", command[303:300], pc));
          finish_run();
        end
      endcase
    end
  endtask

  // Sequence the run
  initial begin : sequencer
    string path;
    string case_files [4] = '{"stim.hex", "refs.hex", "expect.hex", "memory.hex"};
    int handle;
    longint given_seed;
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    void'($value$plusargs("cases=%s", folder));
    given_seed = 1;
    void'($value$plusargs("seed=%d", given_seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    seed = 64'(given_seed);
    random_state = random_state ^ (64'(given_seed) * 64'h9e3779b97f4a7c15);
    path = {folder, "/", test};
    $display("zrop_tb: test %s, seed %0d, clk period %.3f ns, cases from %s", test, given_seed,
             period_ns, path);
    foreach (case_files[i]) begin
      handle = $fopen({path, "/", case_files[i]}, "r");
      if (handle == 0) begin
        $display("BENCH FAIL: cannot read %s/%s", path, case_files[i]);
        $finish;
      end
      $fclose(handle);
    end
    $readmemh({path, "/stim.hex"}, commands);
    $readmemh({path, "/refs.hex"}, refs);
    $readmemh({path, "/expect.hex"}, expected);
    $readmemh({path, "/memory.hex"}, memory_image);

    // Reset both domains
    drive_idle();
    repeat (10) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1;
    reg_rise = reg_cycle;
    @(negedge clk);
    rst_n = 1;
    core_rise = cycle;
    $display("zrop_tb: cycle %0d, resets released", cycle);

    run_commands();
    drain(0);
    finish_run();
  end

  // Stall the east port
  // STALL_SHOWN holds co_stall high in every cycle in which co_valid shows a row, so that a row
  // stays in the east port register until the mode is turned off.
  always @(negedge clk) begin
    if (stall_mode == STALL_RANDOM && stall_left == 0 && draw(256) < stall_chance)
      stall_left = 1 + draw(stall_longest);
    co_stall = stall_left > 0 || (cycle >= stall_from && cycle <= stall_to)
               || (stall_mode == STALL_SHOWN && co_valid != '0);
    if (stall_left > 0)
      stall_left--;
  end

  // Report the rate of a window whose last row is out
  function automatic void close_window(int i, longint last_out);
    real rate;
    real minimum;
    rate = real'(windows[i].quads) / real'(last_out - windows[i].first_cycle + 1);
    minimum = real'(windows[i].minimum) / 1000.0;
    windows[i].done = 1;
    $display("zrop_tb: cycle %0d, rate window %0d holds %0d quads from cycle %0d to %0d, %.3f quads a cycle",
             last_out, i, windows[i].quads, windows[i].first_cycle, last_out, rate);
    if (windows[i].minimum == 0)
      $display("FIGURE quads_per_cycle %.3f", rate);
    else if (rate < minimum)
      fail($sformatf("rate window %0d gave %.3f quads a cycle, below the %.3f it requires", i,
                     rate, minimum));
  endfunction

  // Core side monitor
  longint last_co_stall = -100;
  bit co_stall_before = 0;
  bit link_up_before = 0;
  longint link_rise = -1;
  bit holding = 0;
  logic [3:0] held_valid = '0;
  logic [63:0] held_cov = '0;

  // Port levels of the last cycles
  logic [10:0] trace [TRACE_CYCLES];
  bit traced = 0;

  function automatic void check_row(longint now);
    flight_t entry;
    logic [EXPECT_W-1:0] want;
    int latency;
    if (flight.size() == 0) begin
      fail($sformatf("row out with lanes %b and no row in flight", co_valid));
      return;
    end
    entry = flight.pop_front();
    want = expected[entry.index];
    foreach (windows[i])
      if (windows[i].closed && entry.index == windows[i].last_row)
        close_window(i, now);
    rows_checked++;

    // Check that fills started before this row came out
    for (int i = read_expects.size() - 1; i >= 0; i--)
      if (read_expects[i].row == entry.index) begin
        if (u_l2.reads_of(read_expects[i].tile) == read_expects[i].reads)
          fail($sformatf("row %0d out before any read of tile (%0d, %0d)", entry.index,
                         read_expects[i].tile[11:0], read_expects[i].tile[23:12]));
        read_expects.delete(i);
      end
    if (co_valid != want[3:0])
      fail($sformatf("row %0d out with lanes %b, expected %b", entry.index, co_valid, want[3:0]));
    for (int l = 0; l < 4; l++)
      if (want[l] && co_cov[16*l +: 16] != want[4 + 16*l +: 16])
        fail($sformatf("row %0d lane %0d coverage 0x%04h, expected 0x%04h", entry.index, l,
                       co_cov[16*l +: 16], want[4 + 16*l +: 16]));

    // Measure rows with no co_stall while inside
    latency = int'(now - entry.entered);
    if (entry.measure && last_co_stall < entry.entered) begin
      measured++;
      if (latency > latency_figure)
        latency_figure = latency;
      if (last_co_stall == entry.entered - 1) begin
        measured_after_stall++;
        if (latency < 11 || latency > 12)
          fail($sformatf("row %0d presented in a co_stall cycle took %0d cycles, not 11 or 12",
                         entry.index, latency));
      end else if (latency != 11)
        fail($sformatf("uncontended row %0d took %0d cycles from west to east register, not 11",
                       entry.index, latency));
    end
  endfunction

  function automatic void reset_fail(longint now, string message);
    fail(message);
    if (traced)
      return;
    traced = 1;
    $display("zrop_tb: trace from cycle %0d, rst_n fell in cycle %0d and last rose in cycle %0d",
             now - TRACE_CYCLES + 1, core_fall, rise_before_fall);
    $display("zrop_tb:   cycle rst_n qi_stall co_valid req_valid req_credit rsp_valid rsp_credit link_up");
    for (longint c = now - TRACE_CYCLES + 1; c <= now; c++) begin
      logic [10:0] levels;
      if (c < 0)
        continue;
      levels = trace[c % TRACE_CYCLES];
      $display("zrop_tb: %7d %5d %8d     %4b %9d %10d %9d %10d %7d", c, levels[10], levels[9], levels[8:5],
               levels[4], levels[3], levels[2], levels[1], levels[0]);
    end
  endfunction

  function automatic void monitor_core(longint now);
    bit in_reset;
    bit shown;
    longint since;

    // Record the ports for a trace
    trace[now % TRACE_CYCLES] = {rst_n, qi_stall, co_valid, l2_req_valid, l2_req_credit, l2_rsp_valid,
                                 l2_rsp_credit, l2_link_up};

    // Hold outputs while the core is in reset
    // A reset that falls soon after another ends keeps the outputs held from that one as well.
    shown = now >= core_fall + RESET_SHOWN_CYCLES;
    in_reset = (shown && (core_rise < core_fall || now <= core_rise + RESET_HELD_CYCLES))
               || now <= rise_before_fall + RESET_HELD_CYCLES;
    if (now == core_fall + RESET_SHOWN_CYCLES) begin
      if (flight.size() > 0)
        $display("zrop_tb: cycle %0d, %0d rows lost in the core reset", now, flight.size());
      flight.delete();
      holding = 0;
      traced = 0;
    end
    if (in_reset) begin
      if (!qi_stall)
        reset_fail(now, "qi_stall low in core reset");
      if (co_valid != 0)
        reset_fail(now, "co_valid high in core reset");
      if (l2_req_valid)
        reset_fail(now, "l2_req_valid high in core reset");
      if (l2_rsp_credit)
        reset_fail(now, "l2_rsp_credit high in core reset");
      if (l2_link_up)
        reset_fail(now, "l2_link_up high in core reset");
    end

    // Refuse rows after co_stall
    if (co_stall_before && !qi_stall)
      fail("qi_stall low in the cycle after co_stall");

    // Keep the link down for its low time
    // Count from the rise of rst_n, a lower bound for any depth of the synchronizer.
    // In simulation the synchronizer cells release in fewer edges than the interface states.
    // A reset that falls just before link-up is due can let the link rise in the cycles before
    // the reset shows, which the interface allows, so the rise is judged by the release before it.
    if (l2_link_up && !link_up_before) begin
      link_rise = now;
      since = now - (core_rise < core_fall ? rise_before_fall : core_rise);
      if (since <= LINK_LOW_CYCLES)
        reset_fail(now, $sformatf("l2_link_up rose %0d cycles after rst_n, before its low time had passed",
                                  since));
      else if (core_rise < core_fall)
        $display("zrop_tb: cycle %0d, l2_link_up rose %0d cycles after rst_n and %0d after the next fall",
                 now, since, now - core_fall);
      else
        $display("zrop_tb: cycle %0d, l2_link_up rose %0d cycles after rst_n", now, since);
    end
    link_up_before = l2_link_up;

    // Sort each reset by link-up
    if (now == core_fall + RESET_SHOWN_CYCLES && rise_before_fall >= 0) begin
      if (link_rise > core_fall) begin
        resets_at_link += scheduled_fall;
        $display("zrop_tb: cycle %0d, the core reset cut l2_link_up %0d cycles after it rose", now,
                 now - link_rise);
      end else if (link_rise > rise_before_fall)
        resets_after_link += scheduled_fall;
      else
        resets_before_link += scheduled_fall;
    end

    // Check rows leaving the east port
    if (co_valid != 0 && !in_reset) begin
      if (holding) begin
        if (co_valid != held_valid || co_cov != held_cov)
          fail("row changed while co_stall held it");
      end else
        check_row(now);
      held_valid = co_valid;
      held_cov = co_cov;
      holding = co_stall;
    end else begin
      if (holding && rst_n && !in_reset)
        fail("row withdrawn while co_stall held it");
      holding = 0;
    end
    if (co_stall)
      last_co_stall = now;
    co_stall_before = co_stall;
  endfunction

  // Judge nothing before the first reset has acted
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_run();
    end
    if (cycle >= 8)
      monitor_core(cycle);
  end

  // Register side monitor
  bit ack_before = 0;
  bit req_before = 0;
  longint request_rise = 0;

  function automatic void monitor_register(longint now);
    bit in_reset;
    in_reset = now >= reg_fall + 6 && (reg_rise < reg_fall || now <= reg_rise + 2);
    if (in_reset && reg_ack)
      fail("reg_ack high in register reset");
    if (reg_req && !req_before)
      request_rise = now;
    if (reg_ack && !ack_before) begin
      if (!req_before)
        fail("reg_ack rose with no request");
      else if (now - request_rise < 2)
        fail($sformatf("reg_ack rose %0d reg_clk cycles after its request", now - request_rise));
      if (!rst_n && cycle - core_fall >= 24)
        fail("reg_ack rose while the core is in reset");
    end
    if (!reg_ack && ack_before && req_before && reg_rst_n && now > reg_rise + 2)
      fail("reg_ack fell while reg_req was high");
  endfunction

  always @(posedge reg_clk) begin
    if (reg_cycle >= 6)
      monitor_register(reg_cycle);
    ack_before = reg_ack;
    req_before = reg_req;
  end

endmodule
