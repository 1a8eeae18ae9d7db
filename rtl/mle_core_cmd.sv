// Core half of the command handshake, with the staging registers and error counters.
module mle_core_cmd (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         request_sync,
  // control domain, held while the request is up
  input  logic [255:0] code_word,
  input  logic [7:0]   stage_address,
  input  logic [4:0]   stage_table,
  input  logic [1:0]   command_op,
  input  logic         command_clear,
  input  logic [1:0]   command_miss_action,
  output logic         core_acknowledge,
  output logic         core_abort,
  output logic         core_active,
  output logic         error_flag,
  output logic         error_notice,
  input  logic         notice_taken,
  input  logic         req_valid,
  output logic         token_valid,
  output logic         token_write,
  output logic [255:0] stage_word,
  output logic [7:0]   stage_addr,
  output logic [18:0]  stage_bank,
  input  logic         any_write,
  input  logic         token_done,
  input  logic         readback_valid,
  input  logic [255:0] readback_word,
  input  logic         lookup_done,
  input  logic         lookup_sec,
  input  logic         lookup_ded,
  output logic [1:0]   miss_action,
  output logic [255:0] readback_data,
  output logic [15:0]  sec_snapshot,
  output logic [15:0]  ded_snapshot,
  output logic [2:0]   error_snapshot
);

  // COMMAND OPS
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READBACK = 2'd1;
  localparam logic [1:0] OP_SNAPSHOT = 2'd2;
  localparam logic [1:0] OP_MISS_ACTION = 2'd3;

  logic [1:0]  operation;
  logic        clear;
  logic [1:0]  new_miss_action;
  logic        armed;             // request seen low since the core reset
  logic        staged;
  logic        ready;
  logic        action;
  logic        in_flight;
  logic        readback_pending;
  logic [15:0] sec_count;
  logic [15:0] ded_count;
  logic        idle;
  logic        take;
  logic        refuse;
  logic        slot;
  logic        finish;
  logic        release_request;
  logic        bank_none;
  logic        snapshot;
  logic        sec_event;
  logic        ded_event;
  logic        error_rise;
  logic        notice_pending;
  logic [15:0] sec_base;
  logic [15:0] ded_base;
  logic        readback_load;
  logic        stage_clk;
  logic        readback_clk;
  logic        snapshot_clk;

  // HANDSHAKE
  assign idle = !core_active && !core_abort;
  assign take = !rst && idle && request_sync && armed;
  assign refuse = idle && request_sync && !armed;
  assign release_request = !request_sync && (core_acknowledge || core_abort);
  assign slot = ready && !req_valid;
  assign bank_none = stage_bank == 19'd0;
  assign finish = (action || in_flight || readback_pending)
               && (!in_flight || token_done)
               && (!readback_pending || readback_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      staged <= 1'b0;
      ready <= 1'b0;
      action <= 1'b0;
      in_flight <= 1'b0;
      readback_pending <= 1'b0;
      core_acknowledge <= 1'b0;
      core_abort <= 1'b0;
      core_active <= 1'b0;
      token_valid <= 1'b0;
      token_write <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end

      // take or refuse
      if (take) begin
        core_active <= 1'b1;
        staged <= !command_op[1];
        action <= command_op[1];
      end
      if (refuse) begin
        core_abort <= 1'b1;
      end

      // slot and token
      if (staged) begin
        staged <= 1'b0;
        ready <= 1'b1;
      end
      token_valid <= slot;
      token_write <= slot && operation == OP_WRITE;
      if (slot) begin
        ready <= 1'b0;
        in_flight <= 1'b1;
        readback_pending <= operation == OP_READBACK && !bank_none;
      end
      if (in_flight && token_done) begin
        in_flight <= 1'b0;
      end
      if (readback_pending && readback_valid) begin
        readback_pending <= 1'b0;
      end

      // end of command
      if (finish) begin
        action <= 1'b0;
        core_acknowledge <= 1'b1;
      end
      if (release_request) begin
        core_acknowledge <= 1'b0;
        core_abort <= 1'b0;
        core_active <= 1'b0;
      end
    end
  end

  // CORE STAGING REGISTERS
  mle_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word <= code_word;
    stage_addr <= stage_address;
    stage_bank <= 19'd1 << stage_table;   // table numbers 19 to 31 shift out to no bank
    operation <= command_op;
    clear <= command_clear;
    new_miss_action <= command_miss_action;
  end

  // MISS ACTION
  always_ff @(posedge clk) begin
    if (rst) begin
      miss_action <= 2'd1;
    end else if (action && operation == OP_MISS_ACTION) begin
      miss_action <= new_miss_action == 2'd3 ? 2'd2 : new_miss_action;
    end
  end

  // ERROR COUNTERS
  // A snapshot copies the counters, then clears them, then counts the
  // lookup answered at the same edge.
  assign snapshot = !rst && action && operation == OP_SNAPSHOT;
  assign sec_event = lookup_done && lookup_sec && !lookup_ded;
  assign ded_event = lookup_done && lookup_ded;
  assign sec_base = snapshot && clear ? 16'd0 : sec_count;
  assign ded_base = snapshot && clear ? 16'd0 : ded_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      sec_count <= 16'd0;
      ded_count <= 16'd0;
      error_flag <= 1'b0;
    end else begin
      sec_count <= sec_event && sec_base != 16'hFFFF ? sec_base + 16'd1 : sec_base;
      ded_count <= ded_event && ded_base != 16'hFFFF ? ded_base + 16'd1 : ded_base;
      error_flag <= (error_flag && !(snapshot && clear)) || ded_event;
    end
  end

  // ERROR NOTICE
  // Each rise of the flag is handed to the control side as a four-phase
  // handshake: the notice stays up until the control side's synchronized
  // copy comes back. A rise while a notice is up or still being taken down
  // waits as pending and raises the next notice, so no rise is lost however
  // short the flag's low phase, and a notice that falls, as at a core reset,
  // sets nothing. An error in the cycle of a snapshot with clear is a rise,
  // since the clear comes before the count.
  assign error_rise = ded_event && (!error_flag || (snapshot && clear));

  always_ff @(posedge clk) begin
    if (rst) begin
      error_notice <= 1'b0;
      notice_pending <= 1'b0;
    end else if (error_notice) begin
      error_notice <= !notice_taken;
      notice_pending <= notice_pending || error_rise;
    end else if (!notice_taken && (notice_pending || error_rise)) begin
      error_notice <= 1'b1;
      notice_pending <= 1'b0;
    end else begin
      notice_pending <= notice_pending || error_rise;
    end
  end

  // SNAPSHOT REGISTERS
  mle_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (snapshot),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    sec_snapshot <= sec_count;
    ded_snapshot <= ded_count;
    error_snapshot <= {miss_action, error_flag};
  end

  // READ-BACK REGISTER
  // A read-back of a table number without a bank loads 0 when its token
  // leaves, since no bank returns a word for it.
  assign readback_load = !rst && ((readback_pending && readback_valid) || (in_flight && token_done && operation == OP_READBACK && bank_none));

  mle_clock_gate u_readback_gate (
    .clk        (clk),
    .enable     (readback_load),
    .test_enable(scan_en),
    .gated_clk  (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_data <= readback_pending ? readback_word : 256'd0;
  end

  // STAGING STABILITY
  // The core staging word feeds wd_in as a two-cycle path with no hold
  // check, so it must not load at the edge before, at or after a write edge.
`ifndef SYNTHESIS
  logic take_previous;
  logic write_previous;

  always_ff @(posedge clk) begin
    take_previous <= take;
    write_previous <= any_write;
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(take && (any_write || write_previous)) && !(any_write && take_previous))
        else $error("core staging register loaded within one edge of a macro write");
    end
  end
`endif

endmodule
