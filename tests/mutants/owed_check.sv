// The correlator's bytes_owed beside a copy that has no reset, as mutant 105 has it.
module owed_check (
  input logic        clk,
  input logic        rst_n,
  input logic        buffer_flush,
  input logic        byte_missing,
  input logic        byte_drop,
  input logic        sts_active,
  input logic [12:0] bytes_owed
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
  // NOT_CLEARED also drops the clear at sts_start, which is not equivalent.
  logic [12:0] owed_unreset;
  logic        flush;

`ifdef NOT_CLEARED
  assign flush = 1'b0;
`else
  assign flush = buffer_flush;
`endif

  always_ff @(posedge clk) begin
    if (flush)
      owed_unreset <= '0;
    else if (byte_missing & ~byte_drop)
      owed_unreset <= owed_unreset + 13'd1;
    else if (byte_drop & ~byte_missing)
      owed_unreset <= owed_unreset - 13'd1;
  end

  // The count is read only through byte_drop, which needs sts_active, so the
  // copies must agree whenever sts_active is high.
  always_comb
    if (sts_active)
      owed_equal : assert (owed_unreset == bytes_owed);

endmodule

bind trk_correlator owed_check check (.*);
