// Four-state reset testbench that flags any unknown output after reset.
`timescale 1ns/1ps
module reset_xstate_tb;

  localparam RESET_CYCLES = 16;    // control cycles with both resets asserted
  localparam SETTLE_EDGES = 4;     // each port serves from this edge after its reset rises
  localparam CHECK_CYCLES = 256;   // core cycles checked after the core settles
  localparam CONTROL_TIMEOUT = 32;
  localparam [31:0] ID_VALUE = 32'h464D4C45;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         ctl_clk = 1'b0;
  reg         ctl_rst_n = 1'b0;
  reg         req_valid = 1'b0;
  reg  [31:0] req_source = 32'd0;
  reg  [31:0] req_group = 32'd0;
  reg  [9:0]  req_iif = 10'd0;
  reg  [15:0] req_tag = 16'd0;
  wire        rsp_valid;
  wire [15:0] rsp_tag;
  wire [15:0] rsp_rlp;
  wire [1:0]  rsp_class;
  wire [1:0]  rsp_action;
  reg         ctl_req = 1'b0;
  reg         ctl_write = 1'b0;
  reg  [7:0]  ctl_addr = 8'd0;
  reg  [31:0] ctl_wdata = 32'd0;
  wire        ctl_ack;
  wire [31:0] ctl_rdata;
  wire        ctl_irq;
  reg         scan_en = 1'b0;
  reg         scan_mode = 1'b0;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  farad_mle dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (ctl_rst_n),
    .req_valid  (req_valid),
    .req_source (req_source),
    .req_group  (req_group),
    .req_iif    (req_iif),
    .req_tag    (req_tag),
    .rsp_valid  (rsp_valid),
    .rsp_tag    (rsp_tag),
    .rsp_rlp    (rsp_rlp),
    .rsp_class  (rsp_class),
    .rsp_action (rsp_action),
    .ctl_req    (ctl_req),
    .ctl_write  (ctl_write),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .ctl_ack    (ctl_ack),
    .ctl_rdata  (ctl_rdata),
    .ctl_irq    (ctl_irq),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #0.42 clk = ~clk;
  always #2.5 ctl_clk = ~ctl_clk;

  // RESETS
  initial begin
    repeat (RESET_CYCLES) @(posedge ctl_clk);
    @(negedge ctl_clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
  end

  // OUTPUT CHECKS
  integer core_edges = 0;
  integer control_edges = 0;
  integer unknown = 0;
  integer failed_reads = 0;
  reg [9:0] reported = 10'd0;

  always @(posedge clk)
    if (rst_n)
      core_edges = core_edges + 1;

  always @(posedge ctl_clk)
    if (ctl_rst_n)
      control_edges = control_edges + 1;

  // Narrower outputs are zero-extended, so only their own bits can be unknown.
  task expect_known(input integer index, input [8*12-1:0] name, input [31:0] value);
    begin
      if (^value === 1'bx) begin
        unknown = unknown + 1;
        if (!reported[index])
          $display("FAIL reset: %0s is first unknown at %0.2f ns (%b)", name, $realtime, value);
        reported[index] = 1'b1;
      end
    end
  endtask

  always @(negedge clk)
    if (core_edges >= SETTLE_EDGES) begin
      expect_known(0, "rsp_valid", rsp_valid);
      expect_known(1, "rsp_tag", rsp_tag);
      expect_known(2, "rsp_rlp", rsp_rlp);
      expect_known(3, "rsp_class", rsp_class);
      expect_known(4, "rsp_action", rsp_action);
      expect_known(5, "scan_out", scan_out[14:0]);
    end

  always @(negedge ctl_clk)
    if (control_edges >= SETTLE_EDGES) begin
      expect_known(6, "ctl_ack", ctl_ack);
      expect_known(7, "ctl_rdata", ctl_rdata);
      expect_known(8, "ctl_irq", ctl_irq);
      expect_known(9, "scan_out[15]", scan_out[15]);
    end

  // CONTROL READS
  integer waited;
  reg [31:0] read_data;

  task control_read(input [7:0] address);
    begin
      @(negedge ctl_clk);
      ctl_req = 1'b1;
      ctl_addr = address;
      waited = 0;
      @(negedge ctl_clk);
      while (ctl_ack !== 1'b1 && waited < CONTROL_TIMEOUT) begin
        @(negedge ctl_clk);
        waited = waited + 1;
      end
      read_data = ctl_rdata;
      ctl_req = 1'b0;
      ctl_addr = 8'd0;
      if (ctl_ack !== 1'b1) begin
        failed_reads = failed_reads + 1;
        $display("FAIL reset: no ctl_ack within %0d control cycles for a read of register %h", CONTROL_TIMEOUT, address);
      end
    end
  endtask

  // The ID read gives ctl_rdata a known nonzero value to carry, and STATUS reads core state.
  initial begin
    wait (control_edges == 2 * SETTLE_EDGES);
    control_read(8'h1F);
    if (read_data !== ID_VALUE) begin
      failed_reads = failed_reads + 1;
      $display("FAIL reset: ID reads %h, not %h", read_data, ID_VALUE);
    end
    control_read(8'h0B);
  end

  // VERDICT
  initial begin
    wait (core_edges == SETTLE_EDGES + CHECK_CYCLES);
    if (unknown == 0 && failed_reads == 0)
      $display("ok   reset: every output known from edge %0d after each reset rises, for %0d core and %0d control cycles",
               SETTLE_EDGES, CHECK_CYCLES, control_edges - SETTLE_EDGES);
    else
      $display("FAIL reset: %0d unknown output samples, %0d failed reads", unknown, failed_reads);
    $finish;
  end

endmodule
