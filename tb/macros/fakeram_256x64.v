// Behavioural model of the 256x64 SRAM macro

`ifndef FAKERAM_ACCESS
`define FAKERAM_ACCESS
// Access counts at the pins, read by the testbench in simulation of the RTL and of netlists
package fakeram_access;
  bit counting = 0;
  longint unsigned enabled[string];
  longint unsigned same_row[string];
endpackage
`endif

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] mem [0:255];

  // Read the old row and replace it on a write, all on one edge
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

  // Count enabled edges, and reads of the row read before
  string name;
  logic [7:0] last_read;
  bit read_before;

  initial begin
    name = {"state ", $sformatf("%m")};
    read_before = 0;
  end

  always @(posedge clk) begin
    if (fakeram_access::counting && ce_in === 1'b1) begin
      fakeram_access::enabled[name]++;
      if (we_in === 1'b0) begin
        if (read_before && addr_in === last_read)
          fakeram_access::same_row[name]++;
        last_read = addr_in;
        read_before = 1;
      end
    end
  end

endmodule
