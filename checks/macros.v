// Fakeram models whose contents and output start unknown.
`timescale 1ns/1ps

// The kit's own fakeram models do not parse in Icarus, so these follow them. The output is unknown
// whenever the macro is not enabled, and a write with an unknown enable or address spoils every word.
module unknown_ram #(
  parameter BITS = 64
) (
  output reg [BITS-1:0] rd_out,
  input      [7:0]      addr_in,
  input                 we_in,
  input      [BITS-1:0] wd_in,
  input                 clk,
  input                 ce_in
);

  reg [BITS-1:0] memory [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      rd_out <= #0.01 memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= #0.01 {BITS{1'bx}};
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= {BITS{1'bx}};
      end
    end
  end

endmodule

// KIT MACROS
module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in);
  unknown_ram #(.BITS(32)) ram (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
endmodule

module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
  unknown_ram #(.BITS(64)) ram (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
endmodule

module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
  unknown_ram #(.BITS(128)) ram (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
endmodule

module fakeram7_256x256 (output [255:0] rd_out, input [7:0] addr_in, input we_in, input [255:0] wd_in, input clk, input ce_in);
  unknown_ram #(.BITS(256)) ram (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
endmodule
