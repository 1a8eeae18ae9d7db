module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  initial begin
    rd_out = '1;
    for (int i = 0; i < 256; i++)
      memory[i] = '0;
  end

  // Read before write, and all ones when not enabled so that a stray use decodes as a double-bit error.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= '1;
    end
  end

endmodule
