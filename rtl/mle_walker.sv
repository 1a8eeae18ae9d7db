// Trie walker from the first level through the stride-4 levels to the result bank.
module mle_walker #(
  parameter int LEVELS      = 6,
  parameter int HOLD_CYCLES = 0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     lookup_valid,
  input  logic [7:0]               key_first,
  input  logic [4*LEVELS-1:0]      key_rest,
  input  logic                     token_valid,
  input  logic                     token_write,
  input  logic [LEVELS+1:0]        token_bank,
  input  logic [7:0]               token_addr,
  output logic [LEVELS+1:0]        ram_ce,
  output logic [LEVELS+1:0]        ram_we,
  output logic [8*(LEVELS+2)-1:0]  ram_addr,
  input  logic [31:0]              first_rdata,
  input  logic [64*(LEVELS+1)-1:0] level_rdata,
  output logic                     result_valid,
  output logic [56:0]              result_data,
  output logic                     walk_sec,
  output logic                     walk_ded
);

  localparam int RESULT_BANK = LEVELS + 1;

  // COMMAND TOKEN
  logic [2*LEVELS+2:0] token_slot;          // bit i is the slot of cycle i+2
  logic [2*LEVELS+2:0] token_slot_write;

  always_ff @(posedge clk) begin
    if (rst)
      token_slot <= '0;
    else
      token_slot <= {token_slot[2*LEVELS+1:0], token_valid};
  end

  always_ff @(posedge clk) begin
    token_slot_write <= {token_slot_write[2*LEVELS+1:0], token_write};
  end

  // BANK PORTS
  wire  [LEVELS+1:0] lookup_read;           // bank read for a lookup
  wire  [7:0]        lookup_address [LEVELS+2];
  logic [LEVELS+1:0] token_here;
  logic [LEVELS+1:0] token_here_write;
  logic [LEVELS+1:0] token_select;

  always_comb begin
    token_here[0] = token_valid;
    token_here_write[0] = token_write;
    for (int b = 1; b <= LEVELS; b++) begin
      token_here[b] = token_slot[2*b-1];
      token_here_write[b] = token_slot_write[2*b-1];
    end
    token_here[RESULT_BANK] = token_slot[2*RESULT_BANK];
    token_here_write[RESULT_BANK] = token_slot_write[2*RESULT_BANK];
  end

  // Token bank and address are static two-cycle paths, so they join at the last mux before the pins.
  always_comb begin
    for (int b = 0; b <= RESULT_BANK; b++) begin
      token_select[b] = token_here[b] & token_bank[b];
      ram_ce[b] = lookup_read[b] | token_select[b];
      ram_we[b] = token_select[b] & token_here_write[b];
      ram_addr[8*b+:8] = token_select[b] ? token_addr : lookup_address[b];
    end
  end

  // READ CYCLE FLAGS
  logic [LEVELS+1:0] read_lookup;

  always_ff @(posedge clk) begin
    if (rst)
      read_lookup <= '0;
    else
      read_lookup <= lookup_read;
  end

  // NODE STAGE BY BANK
  wire [LEVELS:0] node_loaded;
  wire [LEVELS:0] node_sec;
  wire [LEVELS:0] node_ded;
  wire [LEVELS:0] node_best_valid;
  wire [7:0]      node_best [LEVELS+1];
  wire [LEVELS:0] decoded_child;
  wire [7:0]      decoded_child_address [LEVELS+1];
  wire [LEVELS:0] decoded_match;
  wire [7:0]      decoded_result [LEVELS+1];

  // FIRST LEVEL
  logic [25:0] first_corrected;
  logic        first_single;
  logic        first_double;
  logic        first_clock;
  logic [17:0] first_word;
  logic        first_loaded;
  logic        first_sec;
  logic        first_ded;

  assign lookup_read[0] = lookup_valid;
  assign lookup_address[0] = key_first;

  mle_secded_dec #(
    .DATA_BITS  (26),
    .CHECK_BITS (6)
  ) u_first_decoder (
    .code_in      (first_rdata),
    .data_out     (first_corrected),
    .single_error (first_single),
    .double_error (first_double)
  );

  mle_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (read_lookup[0]),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_word <= first_corrected[17:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_loaded <= 1'b0;
      first_sec <= 1'b0;
      first_ded <= 1'b0;
    end else begin
      first_loaded <= read_lookup[0];
      first_sec <= read_lookup[0] & first_single;
      first_ded <= read_lookup[0] & first_double;
    end
  end

  assign node_loaded[0] = first_loaded;
  assign node_sec[0] = first_sec;
  assign node_ded[0] = first_ded;
  assign node_best_valid[0] = 1'b0;
  assign node_best[0] = 8'd0;
  assign decoded_child[0] = first_word[0];
  assign decoded_child_address[0] = first_word[8:1];
  assign decoded_match[0] = first_word[9];
  assign decoded_result[0] = first_word[17:10];

  // TRIE LEVELS
  for (genvar j = 1; j <= LEVELS; j++) begin : level
    logic        best_update;
    logic        best_valid_next;
    logic [7:0]  best_next;
    logic        read_sec;
    logic        read_ded;
    logic        read_best_valid;
    logic [7:0]  read_best;
    logic [56:0] corrected;
    logic        single;
    logic        double;
    logic        node_clock;
    logic [56:0] word;
    logic        loaded;
    logic        sec;
    logic        ded;
    logic        best_valid;
    logic [7:0]  best;
    logic [3:0]  key_delay [2*j+2];   // chunk of this level until its decode

    // next address and best match
    assign lookup_read[j] = node_loaded[j-1] & ~node_ded[j-1] & decoded_child[j-1];
    assign lookup_address[j] = decoded_child_address[j-1];
    assign best_update = node_loaded[j-1] & decoded_match[j-1];
    assign best_valid_next = node_best_valid[j-1] | best_update;
    assign best_next = best_update ? decoded_result[j-1] : node_best[j-1];

    always_ff @(posedge clk) begin
      if (rst) begin
        read_sec <= 1'b0;
        read_ded <= 1'b0;
        read_best_valid <= 1'b0;
      end else begin
        read_sec <= node_sec[j-1];
        read_ded <= node_ded[j-1];
        read_best_valid <= best_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      read_best <= best_next;
    end

    // read and correct
    mle_secded_dec #(
      .DATA_BITS  (57),
      .CHECK_BITS (7)
    ) u_decoder (
      .code_in      (level_rdata[64*(j-1)+:64]),
      .data_out     (corrected),
      .single_error (single),
      .double_error (double)
    );

    mle_clock_gate u_node_gate (
      .clk         (clk),
      .enable      (read_lookup[j]),
      .test_enable (scan_en),
      .gated_clk   (node_clock)
    );

    always_ff @(posedge node_clock) begin
      word <= corrected;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        loaded <= 1'b0;
        sec <= 1'b0;
        ded <= 1'b0;
        best_valid <= 1'b0;
      end else begin
        loaded <= read_lookup[j];
        sec <= read_sec | (read_lookup[j] & single);
        ded <= read_ded | (read_lookup[j] & double);
        best_valid <= read_best_valid;
      end
    end

    always_ff @(posedge clk) begin
      best <= read_best;
    end

    // key chunk delay
    always_ff @(posedge clk) begin
      key_delay[0] <= key_rest[4*(LEVELS-j)+:4];
      for (int i = 1; i < 2*j+2; i++)
        key_delay[i] <= key_delay[i-1];
    end

    mle_trie_level #(
      .LAST (j == LEVELS)
    ) u_decode (
      .node         (word),
      .key          (key_delay[2*j+1]),
      .child_exists (decoded_child[j]),
      .child_addr   (decoded_child_address[j]),
      .match        (decoded_match[j]),
      .result_ptr   (decoded_result[j])
    );

    assign node_loaded[j] = loaded;
    assign node_sec[j] = sec;
    assign node_ded[j] = ded;
    assign node_best_valid[j] = best_valid;
    assign node_best[j] = best;
  end

  // RESULT BANK
  logic        last_update;
  logic        result_pending;
  logic [7:0]  result_address;
  logic        result_pending_sec;
  logic        result_pending_ded;
  logic        result_read_sec;
  logic        result_read_ded;
  logic [56:0] result_corrected;
  logic        result_single;
  logic        result_double;
  logic        result_clock;

  // The last level's decode is registered before the result bank address.
  // It ranks two popcounts and then picks the deepest match, which does not
  // fit the cycle, so this spends one cycle of the latency reserve.
  assign last_update = node_loaded[LEVELS] & decoded_match[LEVELS];

  always_ff @(posedge clk) begin
    if (rst) begin
      result_pending <= 1'b0;
      result_pending_sec <= 1'b0;
      result_pending_ded <= 1'b0;
    end else begin
      result_pending <= ~node_ded[LEVELS] & (node_best_valid[LEVELS] | last_update);
      result_pending_sec <= node_sec[LEVELS];
      result_pending_ded <= node_ded[LEVELS];
    end
  end

  always_ff @(posedge clk) begin
    result_address <= last_update ? decoded_result[LEVELS] : node_best[LEVELS];
  end

  assign lookup_read[RESULT_BANK] = result_pending;
  assign lookup_address[RESULT_BANK] = result_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_read_sec <= 1'b0;
      result_read_ded <= 1'b0;
    end else begin
      result_read_sec <= result_pending_sec;
      result_read_ded <= result_pending_ded;
    end
  end

  mle_secded_dec #(
    .DATA_BITS  (57),
    .CHECK_BITS (7)
  ) u_result_decoder (
    .code_in      (level_rdata[64*LEVELS+:64]),
    .data_out     (result_corrected),
    .single_error (result_single),
    .double_error (result_double)
  );

  mle_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (read_lookup[RESULT_BANK]),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  // OUTPUT STAGES
  wire [HOLD_CYCLES:0] stage_valid;
  wire [HOLD_CYCLES:0] stage_sec;
  wire [HOLD_CYCLES:0] stage_ded;
  wire [56:0]          stage_data [HOLD_CYCLES+1];
  logic                result_stage_valid;
  logic                result_stage_sec;
  logic                result_stage_ded;
  logic [56:0]         result_stage_data;

  always_ff @(posedge result_clock) begin
    result_stage_data <= result_corrected;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_stage_valid <= 1'b0;
      result_stage_sec <= 1'b0;
      result_stage_ded <= 1'b0;
    end else begin
      result_stage_valid <= read_lookup[RESULT_BANK] & ~result_double;
      result_stage_sec <= result_read_sec | (read_lookup[RESULT_BANK] & result_single);
      result_stage_ded <= result_read_ded | (read_lookup[RESULT_BANK] & result_double);
    end
  end

  assign stage_valid[0] = result_stage_valid;
  assign stage_sec[0] = result_stage_sec;
  assign stage_ded[0] = result_stage_ded;
  assign stage_data[0] = result_stage_data;

  // The group walker holds its result so that both walkers answer in cycle 18.
  for (genvar h = 1; h <= HOLD_CYCLES; h++) begin : hold
    logic        hold_clock;
    logic        valid;
    logic        sec;
    logic        ded;
    logic [56:0] data;

    mle_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (stage_valid[h-1]),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      data <= stage_data[h-1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
        sec <= 1'b0;
        ded <= 1'b0;
      end else begin
        valid <= stage_valid[h-1];
        sec <= stage_sec[h-1];
        ded <= stage_ded[h-1];
      end
    end

    assign stage_valid[h] = valid;
    assign stage_sec[h] = sec;
    assign stage_ded[h] = ded;
    assign stage_data[h] = data;
  end

  assign result_valid = stage_valid[HOLD_CYCLES];
  assign result_data = stage_data[HOLD_CYCLES];
  assign walk_sec = stage_sec[HOLD_CYCLES];
  assign walk_ded = stage_ded[HOLD_CYCLES];

endmodule
