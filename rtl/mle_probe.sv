// Two-way bucket probe with one dependent overflow probe.
module mle_probe #(
  parameter int ENTRIES_PER_BUCKET = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              source_found,          // cycle 18
  input  logic [7:0]        source_label,
  input  logic              group_found,
  input  logic [7:0]        group_label,

  input  logic              bucket_token_valid,    // cycle 18
  input  logic              bucket_token_write,
  input  logic              overflow_token_valid,  // cycle 21
  input  logic              overflow_token_write,
  input  logic [3:0]        token_bank,            // W0, W1, O0, O1
  input  logic [7:0]        token_addr,

  output logic [1:0]        bucket_ce,
  output logic [1:0]        bucket_we,
  output logic [1:0][7:0]   bucket_addr,
  input  logic [1:0][255:0] bucket_rdata,
  output logic [1:0]        overflow_ce,
  output logic [1:0]        overflow_we,
  output logic [1:0][7:0]   overflow_addr,
  input  logic [1:0][127:0] overflow_rdata,

  output logic              bucket_hit,            // cycle 25
  output logic [26:0]       bucket_entry,          // rpf_punt, rlp, iif
  output logic              overflow_hit,
  output logic [26:0]       overflow_entry,
  output logic              probe_sec,
  output logic              probe_ded
);

  localparam int ENTRY_BITS = 44;
  localparam int BUCKET_BITS = ENTRY_BITS * ENTRIES_PER_BUCKET;
  localparam int OVERFLOW_BITS = 2 * ENTRY_BITS;

  // Entry valid with equal labels
  function automatic logic entry_match(input logic [16:0] key, input logic [15:0] labels);
    return key[0] & (key[16:1] == {labels[7:0], labels[15:8]});
  endfunction

  // LABELS
  logic [15:0] labels_18;
  logic [15:0] labels_21;
  logic [15:0] labels_24;

  assign labels_18 = {source_label, group_label};

  mle_delay #(.WIDTH(16), .DEPTH(3)) u_label_delay_21 (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (labels_18),
    .data_out (labels_21)
  );

  mle_delay #(.WIDTH(16), .DEPTH(3)) u_label_delay_24 (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (labels_21),
    .data_out (labels_24)
  );

  // READ FLAGS
  logic       bucket_read_18;
  logic       bucket_read_19;
  logic       bucket_read_20;
  logic       bucket_read_21;
  logic [1:0] bucket_single_20;
  logic [1:0] bucket_double_20;
  logic [1:0] bucket_sec_21;
  logic [1:0] bucket_ded_21;
  logic [1:0] overflow_read_21;
  logic [1:0] overflow_read_22;
  logic [1:0] overflow_read_23;
  logic [1:0] overflow_read_24;
  logic [1:0] overflow_single_23;
  logic [1:0] overflow_double_23;
  logic [1:0] overflow_sec_24;
  logic [1:0] overflow_ded_24;

  assign bucket_read_18 = source_found & group_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      bucket_read_19 <= 1'b0;
      bucket_read_20 <= 1'b0;
      bucket_read_21 <= 1'b0;
      bucket_sec_21 <= '0;
      bucket_ded_21 <= '0;
      overflow_read_22 <= '0;
      overflow_read_23 <= '0;
      overflow_read_24 <= '0;
      overflow_sec_24 <= '0;
      overflow_ded_24 <= '0;
    end else begin
      bucket_read_19 <= bucket_read_18;
      bucket_read_20 <= bucket_read_19;
      bucket_read_21 <= bucket_read_20;
      bucket_sec_21 <= {2{bucket_read_20}} & bucket_single_20;
      bucket_ded_21 <= {2{bucket_read_20}} & bucket_double_20;
      overflow_read_22 <= overflow_read_21;
      overflow_read_23 <= overflow_read_22;
      overflow_read_24 <= overflow_read_23;
      overflow_sec_24 <= overflow_read_23 & overflow_single_23;
      overflow_ded_24 <= overflow_read_23 & overflow_double_23;
    end
  end

  // BUCKET WAYS
  logic [1:0][BUCKET_BITS-1:0] bucket_word_21;
  logic [1:0]                  pointer_valid_21;
  logic [1:0][7:0]             pointer_21;

  for (genvar k = 0; k < 2; k++) begin : bucket_way
    logic                   token;
    logic [7:0]             index;
    logic                   raw_clk;
    logic [255:0]           raw_word_20;
    logic [246:0]           corrected;
    logic                   corrected_clk;
    logic [BUCKET_BITS-1:0] held_entries;
    logic                   held_pointer_valid;
    logic [7:0]             held_pointer;

    // cycle 18: hash and address
    mle_hash #(.WAY(k)) u_hash (
      .source_label (source_label),
      .group_label  (group_label),
      .bucket       (index)
    );

    assign token = bucket_token_valid & token_bank[k];
    assign bucket_ce[k] = bucket_read_18 | token;
    assign bucket_we[k] = token & bucket_token_write;
    assign bucket_addr[k] = token ? token_addr : index;

    // cycle 19: raw word
    mle_clock_gate u_raw_gate (
      .clk         (clk),
      .enable      (bucket_read_19),
      .test_enable (scan_en),
      .gated_clk   (raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      raw_word_20 <= bucket_rdata[k];
    end

    // cycle 20: correction
    mle_secded_dec #(.DATA_BITS(247), .CHECK_BITS(9)) u_decode (
      .code_in      (raw_word_20),
      .data_out     (corrected),
      .single_error (bucket_single_20[k]),
      .double_error (bucket_double_20[k])
    );

    mle_clock_gate u_corrected_gate (
      .clk         (clk),
      .enable      (bucket_read_20),
      .test_enable (scan_en),
      .gated_clk   (corrected_clk)
    );

    always_ff @(posedge corrected_clk) begin
      held_entries <= corrected[BUCKET_BITS-1:0];
      held_pointer_valid <= corrected[176];
      held_pointer <= corrected[184:177];
    end

    assign bucket_word_21[k] = held_entries;
    assign pointer_valid_21[k] = held_pointer_valid;
    assign pointer_21[k] = held_pointer;
  end

  // CYCLE 20: BUCKET COMPARE
  logic [2*ENTRIES_PER_BUCKET-1:0]       bucket_match;
  logic [2*ENTRIES_PER_BUCKET-1:0][26:0] bucket_field;
  logic                                  bucket_any;
  logic                                  bucket_error;
  logic [26:0]                           bucket_winner;

  for (genvar i = 0; i < 2 * ENTRIES_PER_BUCKET; i++) begin : bucket_compare
    localparam int WAY = i / ENTRIES_PER_BUCKET;
    localparam int SLOT = i % ENTRIES_PER_BUCKET;
    assign bucket_match[i] = entry_match(bucket_word_21[WAY][ENTRY_BITS*SLOT +: 17], labels_21);
    assign bucket_field[i] = bucket_word_21[WAY][ENTRY_BITS*SLOT + 17 +: 27];
  end

  assign bucket_any = |bucket_match;
  assign bucket_error = |bucket_ded_21;

  // Way 0 before way 1, lower entry first
  always_comb begin
    bucket_winner = '0;
    for (int i = 2 * ENTRIES_PER_BUCKET - 1; i >= 0; i--) begin
      if (bucket_match[i]) begin
        bucket_winner = bucket_field[i];
      end
    end
  end

  mle_delay #(.WIDTH(28), .DEPTH(4)) u_bucket_delay (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  ({bucket_read_21 & bucket_any, bucket_winner}),
    .data_out ({bucket_hit, bucket_entry})
  );

  logic [1:0] bucket_flags_24;

  mle_delay #(.WIDTH(2), .DEPTH(3)) u_bucket_flag_delay (
    .clk      (clk),
    .rst      (rst),
    .data_in  ({|bucket_sec_21, bucket_error}),
    .data_out (bucket_flags_24)
  );

  // OVERFLOW BANKS
  logic [1:0][OVERFLOW_BITS-1:0] overflow_word_24;

  for (genvar k = 0; k < 2; k++) begin : overflow_bank
    logic                     token;
    logic                     raw_clk;
    logic [127:0]             raw_word_23;
    logic [119:0]             corrected;
    logic                     corrected_clk;
    logic [OVERFLOW_BITS-1:0] held_entries;

    // cycle 21: address on a full bucket miss
    assign token = overflow_token_valid & token_bank[2+k];
    assign overflow_read_21[k] = bucket_read_21 & ~bucket_any & ~bucket_error & pointer_valid_21[k];
    assign overflow_ce[k] = overflow_read_21[k] | token;
    assign overflow_we[k] = token & overflow_token_write;
    assign overflow_addr[k] = token ? token_addr : pointer_21[k];

    // cycle 22: raw word
    mle_clock_gate u_raw_gate (
      .clk         (clk),
      .enable      (overflow_read_22[k]),
      .test_enable (scan_en),
      .gated_clk   (raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      raw_word_23 <= overflow_rdata[k];
    end

    // cycle 23: correction
    mle_secded_dec #(.DATA_BITS(120), .CHECK_BITS(8)) u_decode (
      .code_in      (raw_word_23),
      .data_out     (corrected),
      .single_error (overflow_single_23[k]),
      .double_error (overflow_double_23[k])
    );

    mle_clock_gate u_corrected_gate (
      .clk         (clk),
      .enable      (overflow_read_23[k]),
      .test_enable (scan_en),
      .gated_clk   (corrected_clk)
    );

    always_ff @(posedge corrected_clk) begin
      held_entries <= corrected[OVERFLOW_BITS-1:0];
    end

    assign overflow_word_24[k] = held_entries;
  end

  // CYCLE 23: OVERFLOW COMPARE
  logic [3:0]       overflow_match;
  logic [3:0][26:0] overflow_field;
  logic [26:0]      overflow_winner;

  for (genvar i = 0; i < 4; i++) begin : overflow_compare
    assign overflow_match[i] = overflow_read_24[i/2] & entry_match(overflow_word_24[i/2][ENTRY_BITS*(i%2) +: 17], labels_24);
    assign overflow_field[i] = overflow_word_24[i/2][ENTRY_BITS*(i%2) + 17 +: 27];
  end

  // O0 before O1, lower entry first
  always_comb begin
    overflow_winner = '0;
    for (int i = 3; i >= 0; i--) begin
      if (overflow_match[i]) begin
        overflow_winner = overflow_field[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    overflow_entry <= overflow_winner;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_hit <= 1'b0;
      probe_sec <= 1'b0;
      probe_ded <= 1'b0;
    end else begin
      overflow_hit <= |overflow_match;
      probe_sec <= bucket_flags_24[1] | (|overflow_sec_24);
      probe_ded <= bucket_flags_24[0] | (|overflow_ded_24);
    end
  end

endmodule
