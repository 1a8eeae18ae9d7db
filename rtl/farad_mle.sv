// Multicast (S,G) route lookup engine with RPF check.
module farad_mle #(
  parameter int ENTRIES_PER_BUCKET = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,

  input  logic        req_valid,
  input  logic [31:0] req_source,
  input  logic [31:0] req_group,
  input  logic [9:0]  req_iif,
  input  logic [15:0] req_tag,

  output logic        rsp_valid,
  output logic [15:0] rsp_tag,
  output logic [15:0] rsp_rlp,
  output logic [1:0]  rsp_class,
  output logic [1:0]  rsp_action,

  input  logic        ctl_req,
  input  logic        ctl_write,
  input  logic [7:0]  ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,
  output logic        ctl_irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CORE RESET
  logic rst;

  mle_reset_sync u_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  // INPUT REGISTER
  logic        request_valid_1;
  logic [31:0] source_1;
  logic [31:0] group_1;
  logic [9:0]  iif_1;
  logic [15:0] tag_1;
  logic        valid_1;
  logic        lookup_valid_1;

  always_ff @(posedge clk) begin
    request_valid_1 <= req_valid;
    source_1 <= req_source;
    group_1 <= req_group;
    iif_1 <= req_iif;
    tag_1 <= req_tag;
  end

  // The valid flop has no reset, to keep logic off the pin path. The reset masks it one cycle later.
  assign valid_1 = request_valid_1 & ~rst;
  assign lookup_valid_1 = valid_1 & (group_1[31:28] == 4'he);

  // TABLE PORT
  logic         token_valid_1;
  logic         token_write_1;
  logic [255:0] stage_word;
  logic [7:0]   stage_addr;
  logic [18:0]  stage_bank;
  logic         any_write;
  logic         token_done;
  logic         readback_valid;
  logic [255:0] readback_word;
  logic         lookup_done;
  logic         lookup_sec;
  logic         lookup_ded;
  logic [1:0]   miss_action;

  mle_table_port u_table_port (
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_req        (ctl_req),
    .ctl_write      (ctl_write),
    .ctl_addr       (ctl_addr),
    .ctl_wdata      (ctl_wdata),
    .ctl_ack        (ctl_ack),
    .ctl_rdata      (ctl_rdata),
    .ctl_irq        (ctl_irq),
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .req_valid      (req_valid),
    .token_valid    (token_valid_1),
    .token_write    (token_write_1),
    .stage_word     (stage_word),
    .stage_addr     (stage_addr),
    .stage_bank     (stage_bank),
    .any_write      (any_write),
    .token_done     (token_done),
    .readback_valid (readback_valid),
    .readback_word  (readback_word),
    .lookup_done    (lookup_done),
    .lookup_sec     (lookup_sec),
    .lookup_ded     (lookup_ded),
    .miss_action    (miss_action)
  );

  // SIDE-BAND DELAY LINE
  logic        valid_25;
  logic [9:0]  iif_25;
  logic [15:0] tag_25;

  mle_delay #(.WIDTH(1), .DEPTH(24)) u_valid_delay (
    .clk      (clk),
    .rst      (rst),
    .data_in  (valid_1),
    .data_out (valid_25)
  );

  mle_delay #(.WIDTH(26), .DEPTH(24)) u_request_delay (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  ({iif_1, tag_1}),
    .data_out ({iif_25, tag_25})
  );

  // Token flags by cycle
  logic [25:1][1:0] token_line;

  assign token_line[1] = {token_valid_1, token_write_1};

  for (genvar c = 2; c <= 25; c++) begin : token_stage
    mle_delay #(.WIDTH(2), .DEPTH(1)) u_token_delay (
      .clk      (clk),
      .rst      (rst),
      .data_in  (token_line[c-1]),
      .data_out (token_line[c])
    );
  end

  // Read-back reads by bank, in the cycle after each bank's address cycle
  logic [7:0] source_read_step;
  logic [6:0] group_read_step;

  for (genvar i = 0; i < 7; i++) begin : token_read
    assign source_read_step[i] = token_line[2*i+2][1] & ~token_line[2*i+2][0];
  end

  for (genvar i = 0; i < 6; i++) begin : group_token_read
    assign group_read_step[i] = token_line[2*i+2][1] & ~token_line[2*i+2][0];
  end

  assign source_read_step[7] = token_line[17][1] & ~token_line[17][0];
  assign group_read_step[6] = token_line[15][1] & ~token_line[15][0];

  assign token_done = token_line[25][1];

  // SOURCE WALKER
  logic [7:0]   source_ce;
  logic [7:0]   source_we;
  logic [63:0]  source_addr;
  logic [31:0]  source_first_rdata;
  logic [447:0] source_level_rdata;
  logic         source_found;
  logic [56:0]  source_result;
  logic         source_walk_sec;
  logic         source_walk_ded;

  mle_walker #(.LEVELS(6), .HOLD_CYCLES(0)) u_source_walker (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lookup_valid (lookup_valid_1),
    .key_first    (source_1[31:24]),
    .key_rest     (source_1[23:0]),
    .token_valid  (token_valid_1),
    .token_write  (token_write_1),
    .token_bank   (stage_bank[7:0]),
    .token_addr   (stage_addr),
    .ram_ce       (source_ce),
    .ram_we       (source_we),
    .ram_addr     (source_addr),
    .first_rdata  (source_first_rdata),
    .level_rdata  (source_level_rdata),
    .result_valid (source_found),
    .result_data  (source_result),
    .walk_sec     (source_walk_sec),
    .walk_ded     (source_walk_ded)
  );

  // GROUP WALKER
  logic [6:0]   group_ce;
  logic [6:0]   group_we;
  logic [55:0]  group_addr;
  logic [31:0]  group_first_rdata;
  logic [383:0] group_level_rdata;
  logic         group_found;
  logic [56:0]  group_result;
  logic         group_walk_sec;
  logic         group_walk_ded;

  mle_walker #(.LEVELS(5), .HOLD_CYCLES(2)) u_group_walker (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lookup_valid (lookup_valid_1),
    .key_first    (group_1[27:20]),
    .key_rest     (group_1[19:0]),
    .token_valid  (token_valid_1),
    .token_write  (token_write_1),
    .token_bank   (stage_bank[14:8]),
    .token_addr   (stage_addr),
    .ram_ce       (group_ce),
    .ram_we       (group_we),
    .ram_addr     (group_addr),
    .first_rdata  (group_first_rdata),
    .level_rdata  (group_level_rdata),
    .result_valid (group_found),
    .result_data  (group_result),
    .walk_sec     (group_walk_sec),
    .walk_ded     (group_walk_ded)
  );

  // SOURCE MACROS
  mle_sram #(.WIDTH(32)) u_ram_s0 (
    .clk   (clk),
    .ce    (source_ce[0]),
    .we    (source_we[0]),
    .addr  (source_addr[7:0]),
    .wdata (stage_word[31:0]),
    .rdata (source_first_rdata)
  );

  mle_sram #(.WIDTH(64)) u_ram_s1 (
    .clk   (clk),
    .ce    (source_ce[1]),
    .we    (source_we[1]),
    .addr  (source_addr[15:8]),
    .wdata (stage_word[63:0]),
    .rdata (source_level_rdata[63:0])
  );

  mle_sram #(.WIDTH(64)) u_ram_s2 (
    .clk   (clk),
    .ce    (source_ce[2]),
    .we    (source_we[2]),
    .addr  (source_addr[23:16]),
    .wdata (stage_word[63:0]),
    .rdata (source_level_rdata[127:64])
  );

  mle_sram #(.WIDTH(64)) u_ram_s3 (
    .clk   (clk),
    .ce    (source_ce[3]),
    .we    (source_we[3]),
    .addr  (source_addr[31:24]),
    .wdata (stage_word[63:0]),
    .rdata (source_level_rdata[191:128])
  );

  mle_sram #(.WIDTH(64)) u_ram_s4 (
    .clk   (clk),
    .ce    (source_ce[4]),
    .we    (source_we[4]),
    .addr  (source_addr[39:32]),
    .wdata (stage_word[63:0]),
    .rdata (source_level_rdata[255:192])
  );

  mle_sram #(.WIDTH(64)) u_ram_s5 (
    .clk   (clk),
    .ce    (source_ce[5]),
    .we    (source_we[5]),
    .addr  (source_addr[47:40]),
    .wdata (stage_word[63:0]),
    .rdata (source_level_rdata[319:256])
  );

  mle_sram #(.WIDTH(64)) u_ram_s6 (
    .clk   (clk),
    .ce    (source_ce[6]),
    .we    (source_we[6]),
    .addr  (source_addr[55:48]),
    .wdata (stage_word[63:0]),
    .rdata (source_level_rdata[383:320])
  );

  mle_sram #(.WIDTH(64)) u_ram_sr (
    .clk   (clk),
    .ce    (source_ce[7]),
    .we    (source_we[7]),
    .addr  (source_addr[63:56]),
    .wdata (stage_word[63:0]),
    .rdata (source_level_rdata[447:384])
  );

  // GROUP MACROS
  mle_sram #(.WIDTH(32)) u_ram_g0 (
    .clk   (clk),
    .ce    (group_ce[0]),
    .we    (group_we[0]),
    .addr  (group_addr[7:0]),
    .wdata (stage_word[31:0]),
    .rdata (group_first_rdata)
  );

  mle_sram #(.WIDTH(64)) u_ram_g1 (
    .clk   (clk),
    .ce    (group_ce[1]),
    .we    (group_we[1]),
    .addr  (group_addr[15:8]),
    .wdata (stage_word[63:0]),
    .rdata (group_level_rdata[63:0])
  );

  mle_sram #(.WIDTH(64)) u_ram_g2 (
    .clk   (clk),
    .ce    (group_ce[2]),
    .we    (group_we[2]),
    .addr  (group_addr[23:16]),
    .wdata (stage_word[63:0]),
    .rdata (group_level_rdata[127:64])
  );

  mle_sram #(.WIDTH(64)) u_ram_g3 (
    .clk   (clk),
    .ce    (group_ce[3]),
    .we    (group_we[3]),
    .addr  (group_addr[31:24]),
    .wdata (stage_word[63:0]),
    .rdata (group_level_rdata[191:128])
  );

  mle_sram #(.WIDTH(64)) u_ram_g4 (
    .clk   (clk),
    .ce    (group_ce[4]),
    .we    (group_we[4]),
    .addr  (group_addr[39:32]),
    .wdata (stage_word[63:0]),
    .rdata (group_level_rdata[255:192])
  );

  mle_sram #(.WIDTH(64)) u_ram_g5 (
    .clk   (clk),
    .ce    (group_ce[5]),
    .we    (group_we[5]),
    .addr  (group_addr[47:40]),
    .wdata (stage_word[63:0]),
    .rdata (group_level_rdata[319:256])
  );

  mle_sram #(.WIDTH(64)) u_ram_gr (
    .clk   (clk),
    .ce    (group_ce[6]),
    .we    (group_we[6]),
    .addr  (group_addr[55:48]),
    .wdata (stage_word[63:0]),
    .rdata (group_level_rdata[383:320])
  );

  // PROBE
  logic [1:0]        bucket_ce;
  logic [1:0]        bucket_we;
  logic [1:0][7:0]   bucket_addr;
  logic [1:0][255:0] bucket_rdata;
  logic [1:0]        overflow_ce;
  logic [1:0]        overflow_we;
  logic [1:0][7:0]   overflow_addr;
  logic [1:0][127:0] overflow_rdata;
  logic              bucket_hit;
  logic [26:0]       bucket_entry;
  logic              overflow_hit;
  logic [26:0]       overflow_entry;
  logic              probe_sec;
  logic              probe_ded;

  mle_probe #(.ENTRIES_PER_BUCKET(ENTRIES_PER_BUCKET)) u_probe (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .source_found         (source_found),
    .source_label         (source_result[7:0]),
    .group_found          (group_found),
    .group_label          (group_result[7:0]),
    .bucket_token_valid   (token_line[18][1]),
    .bucket_token_write   (token_line[18][0]),
    .overflow_token_valid (token_line[21][1]),
    .overflow_token_write (token_line[21][0]),
    .token_bank           (stage_bank[18:15]),
    .token_addr           (stage_addr),
    .bucket_ce            (bucket_ce),
    .bucket_we            (bucket_we),
    .bucket_addr          (bucket_addr),
    .bucket_rdata         (bucket_rdata),
    .overflow_ce          (overflow_ce),
    .overflow_we          (overflow_we),
    .overflow_addr        (overflow_addr),
    .overflow_rdata       (overflow_rdata),
    .bucket_hit           (bucket_hit),
    .bucket_entry         (bucket_entry),
    .overflow_hit         (overflow_hit),
    .overflow_entry       (overflow_entry),
    .probe_sec            (probe_sec),
    .probe_ded            (probe_ded)
  );

  // BUCKET AND OVERFLOW MACROS
  mle_sram #(.WIDTH(256)) u_ram_w0 (
    .clk   (clk),
    .ce    (bucket_ce[0]),
    .we    (bucket_we[0]),
    .addr  (bucket_addr[0]),
    .wdata (stage_word),
    .rdata (bucket_rdata[0])
  );

  mle_sram #(.WIDTH(256)) u_ram_w1 (
    .clk   (clk),
    .ce    (bucket_ce[1]),
    .we    (bucket_we[1]),
    .addr  (bucket_addr[1]),
    .wdata (stage_word),
    .rdata (bucket_rdata[1])
  );

  mle_sram #(.WIDTH(128)) u_ram_o0 (
    .clk   (clk),
    .ce    (overflow_ce[0]),
    .we    (overflow_we[0]),
    .addr  (overflow_addr[0]),
    .wdata (stage_word[127:0]),
    .rdata (overflow_rdata[0])
  );

  mle_sram #(.WIDTH(128)) u_ram_o1 (
    .clk   (clk),
    .ce    (overflow_ce[1]),
    .we    (overflow_we[1]),
    .addr  (overflow_addr[1]),
    .wdata (stage_word[127:0]),
    .rdata (overflow_rdata[1])
  );

  assign any_write = (|(source_ce & source_we)) | (|(group_ce & group_we)) | (|(bucket_ce & bucket_we)) | (|(overflow_ce & overflow_we));

  // GROUP RESULT TO CYCLE 25
  logic        star_found_25;
  logic [26:0] star_entry_25;
  logic        walk_sec_25;
  logic        walk_ded_25;

  mle_delay #(.WIDTH(30), .DEPTH(7)) u_result_delay (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  ({group_found & group_result[8], group_result[35:9], source_walk_sec | group_walk_sec, source_walk_ded | group_walk_ded}),
    .data_out ({star_found_25, star_entry_25, walk_sec_25, walk_ded_25})
  );

  // RESPONSE
  mle_response u_response (
    .clk            (clk),
    .rst            (rst),
    .request_valid  (valid_25),
    .request_iif    (iif_25),
    .request_tag    (tag_25),
    .bucket_hit     (bucket_hit),
    .bucket_entry   (bucket_entry),
    .overflow_hit   (overflow_hit),
    .overflow_entry (overflow_entry),
    .star_found     (star_found_25),
    .star_entry     (star_entry_25),
    .walk_sec       (walk_sec_25),
    .walk_ded       (walk_ded_25),
    .probe_sec      (probe_sec),
    .probe_ded      (probe_ded),
    .miss_action    (miss_action),
    .lookup_done    (lookup_done),
    .lookup_sec     (lookup_sec),
    .lookup_ded     (lookup_ded),
    .rsp_valid      (rsp_valid),
    .rsp_tag        (rsp_tag),
    .rsp_rlp        (rsp_rlp),
    .rsp_class      (rsp_class),
    .rsp_action     (rsp_action)
  );

  // READ-BACK BUS
  mle_readback u_readback (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .source_read_step    (source_read_step),
    .group_read_step     (group_read_step),
    .token_read_bucket   (token_line[19][1] & ~token_line[19][0]),
    .token_read_overflow (token_line[22][1] & ~token_line[22][0]),
    .token_bank          (stage_bank),
    .source_first_rdata  (source_first_rdata),
    .source_level_rdata  (source_level_rdata),
    .group_first_rdata   (group_first_rdata),
    .group_level_rdata   (group_level_rdata),
    .bucket_rdata        (bucket_rdata),
    .overflow_rdata      (overflow_rdata),
    .readback_valid      (readback_valid),
    .readback_word       (readback_word)
  );

  // SCAN
  // Chains are stitched after placement, so the scan outputs are tied low here.
  assign scan_out = '0;

endmodule
