// Draw state slots

module draw_state
  import zrop_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic [DRAW_SLOT_W-1:0] load_slot,
  input  logic [FACE_W-1:0]      load_front,
  input  logic [FACE_W-1:0]      load_back,
  input  logic [DRAW_SLOT_W-1:0] read_slot,
  input  logic                   read_back,
  output logic [FACE_W-1:0]      read_face
);

  logic [FACE_W-1:0] front [DRAW_SLOTS];
  logic [FACE_W-1:0] back [DRAW_SLOTS];
  logic [DRAW_SLOTS-1:0] slot_write;

  // Load both faces of a slot
  // The gate stays open in reset so that every slot takes its reset value.
  for (genvar s = 0; s < DRAW_SLOTS; s++) begin : g_slot
    logic              gated_clk;
    logic [FACE_W-1:0] stored_front;
    logic [FACE_W-1:0] stored_back;

    clock_gate u_gate (
      .clk(clk),
      .enable(slot_write[s]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        stored_front <= FACE_RESET;
        stored_back <= FACE_RESET;
      end else begin
        stored_front <= load_front;
        stored_back <= load_back;
      end
    end

    assign front[s] = stored_front;
    assign back[s] = stored_back;
  end

  always_comb begin
    for (int s = 0; s < DRAW_SLOTS; s++)
      slot_write[s] = !rst_n || (load && load_slot == DRAW_SLOT_W'(s));
  end

  // Select slot and face
  assign read_face = read_back ? back[read_slot] : front[read_slot];

endmodule
