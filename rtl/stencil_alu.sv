// Stencil ALU for one quad

module stencil_alu
  import zrop_pkg::*;
(
  input  logic [WORD_W-1:0]  stored,
  input  logic [WORD_W-1:0]  references,
  input  logic [FACE_W-1:0]  face,
  input  logic [SAMPLES-1:0] coverage,
  input  logic [SAMPLES-1:0] depth_pass,
  output logic [WORD_W-1:0]  updated,
  output logic [SAMPLES-1:0] surviving
);

  // One unit per sample
  for (genvar i = 0; i < SAMPLES; i++) begin : g_sample
    stencil_sample u_sample (
      .stored(stored[8*i +: 8]),
      .reference(references[8*i +: 8]),
      .face(face),
      .covered(coverage[i]),
      .depth_pass(depth_pass[i]),
      .updated(updated[8*i +: 8]),
      .survives(surviving[i])
    );
  end

endmodule
