// ------------------------------------------------------------
// fakeram_256x64.sv
// Simulation model of the 256x64 SRAM macro
// ------------------------------------------------------------

// ------------------------------------------------------------
// Macro clock monitor
// ------------------------------------------------------------

// The four macros of a bank share one gated clock, so an edge is judged
// over the bank: at least one of its macros must be enabled. A macro that
// is idle during another way's write-back is not a fault. Banks are told
// apart by the instance path above the way level. The testbench arms the
// check once its reset has reached the banks.
package fakeram_256x64_clocks;

  localparam int MAX_BANKS = 256;

  bit      armed      = 1'b0;
  int      faults     = 0;
  int      bank_count = 0;
  int      unplaced   = 0;
  string   bank_path  [MAX_BANKS];
  realtime edge_time  [MAX_BANKS];
  bit      enabled    [MAX_BANKS];
  realtime fault_time [MAX_BANKS];

  function automatic int bank_of(input string path);
    string bank;
    int    cut;
    cut = -1;
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "g_way[") begin
        cut = i;
        break;
      end
    end
    if (cut < 0) begin
      unplaced++;
      return -1;
    end
    bank = path.substr(0, cut - 1);
    for (int b = 0; b < bank_count; b++) begin
      if (bank_path[b] == bank) begin
        return b;
      end
    end
    if (bank_count == MAX_BANKS) begin
      unplaced++;
      return -1;
    end
    bank_path[bank_count] = bank;
    fault_time[bank_count] = -1.0;
    edge_time[bank_count] = -1.0;
    bank_count++;
    return bank_count - 1;
  endfunction

endpackage

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // An unknown enable or address loses the whole array, as the macro
  // gives no guarantee for it.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if ((^{ce_in, we_in, addr_in}) === 1'bx) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  // Clock edges against accesses
  int      bank = -1;
  realtime noted_edge = -1.0;

  initial begin
    bank = fakeram_256x64_clocks::bank_of($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (fakeram_256x64_clocks::armed && bank >= 0) begin
      if (fakeram_256x64_clocks::edge_time[bank] != $realtime) begin
        fakeram_256x64_clocks::edge_time[bank] = $realtime;
        fakeram_256x64_clocks::enabled[bank]   = 1'b0;
      end
      if (ce_in === 1'b1) begin
        fakeram_256x64_clocks::enabled[bank] = 1'b1;
      end
      noted_edge = $realtime;
    end
  end

  // Every macro of the bank has seen the rising edge by the falling one
  always @(negedge clk) begin
    if (noted_edge >= 0.0 && bank >= 0) begin
      if (!fakeram_256x64_clocks::enabled[bank]
          && fakeram_256x64_clocks::edge_time[bank] == noted_edge
          && fakeram_256x64_clocks::fault_time[bank] != noted_edge) begin
        fakeram_256x64_clocks::fault_time[bank] = noted_edge;
        fakeram_256x64_clocks::faults++;
        if (fakeram_256x64_clocks::faults <= 5) begin
          $display("ERROR %t: clock edge at the macros of %s with none enabled", noted_edge,
                   fakeram_256x64_clocks::bank_path[bank]);
        end
      end
      noted_edge = -1.0;
    end
  end

endmodule
