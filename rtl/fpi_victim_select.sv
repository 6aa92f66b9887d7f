// ------------------------------------------------------------
// fpi_victim_select.sv
// Way to evict from a full bucket
// ------------------------------------------------------------

module fpi_victim_select (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       evict,
  // The A stepping rotates without regard to the chain. The chain of the
  // next cycle's message is there for the B stepping, which chooses its way
  // a cycle early.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] chain,
  input  logic [2:0] next_chain,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] way
);

  logic [1:0] pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (evict) begin
      pointer <= pointer + 1'b1;
    end
  end

  assign way = pointer;

endmodule
