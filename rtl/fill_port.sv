// Fill data port of one pipe

module fill_port
  import zrop_pkg::*;
#(
  parameter int CREDITS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              beat_load,
  input  logic [2:0]        beat_index,
  input  logic [BEAT_W-1:0] beat_data,
  output logic              ready_now,
  output logic              ready_unloaded,
  output logic              idle,
  output logic              fd_valid,
  output logic [3:0]        fd_index,
  output logic [WORD_W-1:0] fd_data,
  input  logic              fd_credit
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic                credit_return;
  logic [CREDIT_W-1:0] credit;
  logic [CREDIT_W-1:0] credit_next;
  logic                hold_valid;
  logic [2:0]          hold_beat;
  logic [WORD_W-1:0]   hold_data;
  logic                word_send;
  logic                word_clk;
  logic                hold_clk;

  // Take a beat only with credits for both of its words
  // The high word always follows in the next cycle, so the port takes a beat every second cycle at most.
  assign word_send = beat_load || hold_valid;
  assign credit_next = credit - CREDIT_W'(word_send) + CREDIT_W'(credit_return);
  assign ready_now = !hold_valid && credit >= CREDIT_W'(2);
  assign idle = !hold_valid && credit == CREDIT_W'(CREDITS);

  // Tell whether a beat could be taken next cycle if none is loaded now
  // The engine applies its own late beat_load to this. Without a load the port sends only a
  // held high word.
  logic [CREDIT_W-1:0] credit_unloaded;

  assign credit_unloaded = credit - CREDIT_W'(hold_valid) + CREDIT_W'(credit_return);
  assign ready_unloaded = credit_unloaded >= CREDIT_W'(2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credit <= CREDIT_W'(CREDITS);
      hold_valid <= 1'b0;
      fd_valid <= 1'b0;
    end else begin
      credit_return <= fd_credit;
      credit <= credit_next;
      hold_valid <= beat_load;
      fd_valid <= word_send;
    end
  end

  // Keep the high word for the next cycle
  clock_gate u_hold_gate (
    .clk(clk),
    .enable(beat_load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_beat <= beat_index;
    hold_data <= beat_data[BEAT_W-1:WORD_W];
  end

  // Drive the fill word register
  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_send),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (hold_valid) begin
      fd_index <= {hold_beat, 1'b1};
      fd_data <= hold_data;
    end else begin
      fd_index <= {beat_index, 1'b0};
      fd_data <= beat_data[WORD_W-1:0];
    end
  end

endmodule
