// =============================================================================
// pae_clock_divider.sv -- divider flops of clk_half and clk_quarter
// =============================================================================

module pae_clock_divider (
  input  logic clk_core,
  input  logic load,
  output logic clk_half_divided,
  output logic clk_quarter_divided
);

  logic       half_divider;
  logic [1:0] quarter_divider;

  // The dividers take no reset. Only a sync pulse inside the common reset sets
  // them, because moving a running divider would cut a divided cycle short.
  // Each divider register holds its clock inverted, so the clock comes
  // straight from the flip-flop's QN pin with no inverter on the clock path.
  // The quarter divider is a two-bit Johnson counter whose bit 1 is the
  // inverted clock. Loading 1 and 10 at edge 1 makes both clocks rise at
  // edge 2.
  //
  // Blocking assignments make the divided clocks rise in the same simulation
  // region as clk_core, so their flops sample clk_core registers before those
  // update, as the balanced trees do in silicon. Synthesis gives the same
  // flops. Nothing else reads the divider flops.
  /* verilator lint_off BLKSEQ */
  always_ff @(posedge clk_core) begin
    if (load) begin
      half_divider    = 1'b1;
      quarter_divider = 2'b10;
    end else begin
      half_divider    = ~half_divider;
      quarter_divider = {quarter_divider[0], ~quarter_divider[1]};
    end
  end
  /* verilator lint_on BLKSEQ */

  assign clk_half_divided    = ~half_divider;
  assign clk_quarter_divided = ~quarter_divider[1];

endmodule
