// Single-port 256-word SRAM wrapper around the kit macro of the given width.
module mle_sram #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  if (WIDTH == 32) begin : macro
    fakeram7_256x32 u_macro (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (ce)
    );
  end else if (WIDTH == 64) begin : macro
    fakeram_256x64 u_macro (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (ce)
    );
  end else if (WIDTH == 128) begin : macro
    fakeram_256x128 u_macro (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (ce)
    );
  end else if (WIDTH == 256) begin : macro
    fakeram7_256x256 u_macro (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (ce)
    );
  end

endmodule
