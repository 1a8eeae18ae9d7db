// Table-write port from the control clock domain into the core.
module mle_table_port (
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,
  input  logic         ctl_req,
  input  logic         ctl_write,
  input  logic [7:0]   ctl_addr,
  input  logic [31:0]  ctl_wdata,
  output logic         ctl_ack,
  output logic [31:0]  ctl_rdata,
  output logic         ctl_irq,
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         scan_mode,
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
  output logic [1:0]   miss_action
);

  logic         ctl_rst;

  // control domain
  logic         request;
  logic [246:0] stage_data;
  logic [7:0]   stage_address;
  logic [4:0]   stage_table;
  logic [7:0]   inject_bit_a;
  logic         inject_flip_a;
  logic [7:0]   inject_bit_b;
  logic         inject_flip_b;
  logic [1:0]   command_op;
  logic         command_clear;
  logic [1:0]   command_miss_action;
  logic [255:0] code_word;
  logic         acknowledge_sync;
  logic         abort_sync;
  logic         active_sync;
  logic         core_reset_sync;
  logic         error_flag_sync;
  logic         error_notice_sync;

  // core domain
  logic         request_sync;
  logic         core_acknowledge;
  logic         core_abort;
  logic         core_active;
  logic         error_flag;
  logic         error_notice;
  logic         notice_taken;
  logic [255:0] readback_data;
  logic [15:0]  sec_snapshot;
  logic [15:0]  ded_snapshot;
  logic [2:0]   error_snapshot;

  // CONTROL RESET
  mle_reset_sync u_ctl_reset_sync (
    .clk      (ctl_clk),
    .reset_n  (ctl_rst_n),
    .scan_mode(scan_mode),
    .rst      (ctl_rst)
  );

  // CONTROL PORT
  mle_ctl_port u_ctl_port (
    .ctl_clk            (ctl_clk),
    .ctl_rst            (ctl_rst),
    .ctl_req            (ctl_req),
    .ctl_write          (ctl_write),
    .ctl_addr           (ctl_addr),
    .ctl_wdata          (ctl_wdata),
    .ctl_ack            (ctl_ack),
    .ctl_rdata          (ctl_rdata),
    .ctl_irq            (ctl_irq),
    .request            (request),
    .acknowledge_sync   (acknowledge_sync),
    .abort_sync         (abort_sync),
    .active_sync        (active_sync),
    .core_reset_sync    (core_reset_sync),
    .error_flag_sync    (error_flag_sync),
    .error_notice_sync  (error_notice_sync),
    .stage_data         (stage_data),
    .stage_address      (stage_address),
    .stage_table        (stage_table),
    .inject_bit_a       (inject_bit_a),
    .inject_flip_a      (inject_flip_a),
    .inject_bit_b       (inject_bit_b),
    .inject_flip_b      (inject_flip_b),
    .command_op         (command_op),
    .command_clear      (command_clear),
    .command_miss_action(command_miss_action),
    .readback_data      (readback_data),
    .sec_snapshot       (sec_snapshot),
    .ded_snapshot       (ded_snapshot),
    .error_snapshot     (error_snapshot)
  );

  // CROSSING TO THE CORE
  mle_sync u_request_sync (
    .clk     (clk),
    .data_in (request),
    .data_out(request_sync)
  );

  // The control side's copy of the error notice goes back as its answer.
  mle_sync u_notice_taken_sync (
    .clk     (clk),
    .data_in (error_notice_sync),
    .data_out(notice_taken)
  );

  mle_stage_encode u_stage_encode (
    .stage_data   (stage_data),
    .stage_table  (stage_table),
    .inject_bit_a (inject_bit_a),
    .inject_flip_a(inject_flip_a),
    .inject_bit_b (inject_bit_b),
    .inject_flip_b(inject_flip_b),
    .code_word    (code_word)
  );

  // CORE SIDE
  mle_core_cmd u_core_cmd (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .request_sync       (request_sync),
    .code_word          (code_word),
    .stage_address      (stage_address),
    .stage_table        (stage_table),
    .command_op         (command_op),
    .command_clear      (command_clear),
    .command_miss_action(command_miss_action),
    .core_acknowledge   (core_acknowledge),
    .core_abort         (core_abort),
    .core_active        (core_active),
    .error_flag         (error_flag),
    .error_notice       (error_notice),
    .notice_taken       (notice_taken),
    .req_valid          (req_valid),
    .token_valid        (token_valid),
    .token_write        (token_write),
    .stage_word         (stage_word),
    .stage_addr         (stage_addr),
    .stage_bank         (stage_bank),
    .any_write          (any_write),
    .token_done         (token_done),
    .readback_valid     (readback_valid),
    .readback_word      (readback_word),
    .lookup_done        (lookup_done),
    .lookup_sec         (lookup_sec),
    .lookup_ded         (lookup_ded),
    .miss_action        (miss_action),
    .readback_data      (readback_data),
    .sec_snapshot       (sec_snapshot),
    .ded_snapshot       (ded_snapshot),
    .error_snapshot     (error_snapshot)
  );

  // CROSSING TO THE CONTROL SIDE
  mle_sync u_acknowledge_sync (
    .clk     (ctl_clk),
    .data_in (core_acknowledge),
    .data_out(acknowledge_sync)
  );

  mle_sync u_abort_sync (
    .clk     (ctl_clk),
    .data_in (core_abort),
    .data_out(abort_sync)
  );

  mle_sync u_active_sync (
    .clk     (ctl_clk),
    .data_in (core_active),
    .data_out(active_sync)
  );

  mle_sync u_core_reset_sync (
    .clk     (ctl_clk),
    .data_in (rst),
    .data_out(core_reset_sync)
  );

  mle_sync u_error_flag_sync (
    .clk     (ctl_clk),
    .data_in (error_flag),
    .data_out(error_flag_sync)
  );

  mle_sync u_error_notice_sync (
    .clk     (ctl_clk),
    .data_in (error_notice),
    .data_out(error_notice_sync)
  );

endmodule
