// One word of a packed array by index, the part of a select that one band of the floorplan holds.
(* keep_hierarchy *)
module trk_word_select #(
  parameter int WORDS = 16,
  parameter int WIDTH = 32
) (
  input  logic [WORDS*WIDTH-1:0]     words,
  input  logic [$clog2(WORDS)-1:0]   index,
  output logic [WIDTH-1:0]           word
);

  assign word = words[WIDTH*index +: WIDTH];

endmodule
