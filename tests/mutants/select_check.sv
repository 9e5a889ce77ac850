// The snapshot memory's read select beside a copy that has no reset, as mutant 5 has it.
module select_check #(
  parameter int MACROS = 6
) (
  input logic        clk,
  input logic        rst_n,
  input logic [2:0]  rd_macro,
  input logic [2:0]  macro_sel_issue,
  input logic [63:0] macro_rdata [MACROS],
  input logic [63:0] rd_data
);

  // POWER-UP
  // Any start state, with the reset asserted until the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      in_reset : assume (!rst_n);

  // UNRESET COPY
  // EARLY_SELECT loads the copy a cycle early, which is not equivalent.
  logic [2:0] select_unreset;

  always_ff @(posedge clk) begin
`ifdef EARLY_SELECT
    select_unreset <= rd_macro;
`else
    select_unreset <= macro_sel_issue;
`endif
  end

  logic [63:0] data_unreset;

  always_comb begin
    data_unreset = macro_rdata[0];
    for (int m = 1; m < MACROS; m++) begin
      if (select_unreset == 3'(m)) begin
        data_unreset = macro_rdata[m];
      end
    end
  end

  // The read data leave the memory in every cycle, so the copies must agree in every cycle.
  always_comb
    if (started)
      data_equal : assert (data_unreset == rd_data);

endmodule

bind trk_snap_mem select_check #(.MACROS(TAPS / 4)) check (.*);
