// Registered read-back bus from the macro pairs to the east end.
module mle_readback (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [7:0]        source_read_step,     // read-back token in the read cycle of S0 to SR
  input  logic [6:0]        group_read_step,      // read-back token in the read cycle of G0 to GR
  input  logic              token_read_bucket,    // read-back token in cycle 19
  input  logic              token_read_overflow,  // read-back token in cycle 22
  input  logic [18:0]       token_bank,

  input  logic [31:0]       source_first_rdata,
  input  logic [447:0]      source_level_rdata,   // S1 to S6, SR
  input  logic [31:0]       group_first_rdata,
  input  logic [383:0]      group_level_rdata,    // G1 to G5, GR
  input  logic [1:0][255:0] bucket_rdata,
  input  logic [1:0][127:0] overflow_rdata,

  output logic              readback_valid,
  output logic [255:0]      readback_word
);

  // BANK WORDS
  logic [7:0][63:0] source_word;
  logic [6:0][63:0] group_word;
  logic [7:0]       source_capture;
  logic [6:0]       group_capture;

  assign source_word = {source_level_rdata, 32'b0, source_first_rdata};
  assign group_word = {group_level_rdata, 32'b0, group_first_rdata};

  // A macro output is taken only in the cycle after the token read it, because it is unknown otherwise.
  assign source_capture = source_read_step & token_bank[7:0];
  assign group_capture = group_read_step & token_bank[14:8];

  // NORTH CHAIN
  logic [3:0]       north_valid;
  logic [3:0][63:0] north_data;

  for (genvar j = 0; j < 4; j++) begin : north
    logic        load;
    logic [63:0] next_word;
    logic        gated_clk;
    logic        held_valid;
    logic [63:0] held_word;

    if (j == 0) begin : first
      assign load = source_capture[0] | source_capture[1];
      assign next_word = source_capture[0] ? source_word[0] : source_word[1];
    end else begin : chained
      assign load = source_capture[2*j] | source_capture[2*j+1] | north_valid[j-1];

      always_comb begin
        if (source_capture[2*j]) begin
          next_word = source_word[2*j];
        end else if (source_capture[2*j+1]) begin
          next_word = source_word[2*j+1];
        end else begin
          next_word = north_data[j-1];
        end
      end
    end

    mle_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held_word <= next_word;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= load;
      end
    end

    assign north_valid[j] = held_valid;
    assign north_data[j] = held_word;
  end

  // SOUTH CHAIN
  logic [3:0]       south_valid;
  logic [3:0][63:0] south_data;

  for (genvar j = 0; j < 4; j++) begin : south
    logic        load;
    logic [63:0] next_word;
    logic        gated_clk;
    logic        held_valid;
    logic [63:0] held_word;

    if (j == 0) begin : first
      assign load = group_capture[0] | group_capture[1];
      assign next_word = group_capture[0] ? group_word[0] : group_word[1];
    end else if (j == 3) begin : result
      assign load = group_capture[6] | south_valid[2];
      assign next_word = group_capture[6] ? group_word[6] : south_data[2];
    end else begin : chained
      assign load = group_capture[2*j] | group_capture[2*j+1] | south_valid[j-1];

      always_comb begin
        if (group_capture[2*j]) begin
          next_word = group_word[2*j];
        end else if (group_capture[2*j+1]) begin
          next_word = group_word[2*j+1];
        end else begin
          next_word = south_data[j-1];
        end
      end
    end

    mle_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held_word <= next_word;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= load;
      end
    end

    assign south_valid[j] = held_valid;
    assign south_data[j] = held_word;
  end

  // BUCKET PAIR
  logic [1:0]   bucket_capture;
  logic         bucket_load;
  logic [255:0] bucket_next;
  logic         bucket_clk;
  logic         bucket_valid;
  logic [255:0] bucket_data;

  assign bucket_capture = {2{token_read_bucket}} & token_bank[16:15];
  assign bucket_load = |bucket_capture | north_valid[3] | south_valid[3];

  always_comb begin
    if (bucket_capture[0]) begin
      bucket_next = bucket_rdata[0];
    end else if (bucket_capture[1]) begin
      bucket_next = bucket_rdata[1];
    end else if (north_valid[3]) begin
      bucket_next = {192'b0, north_data[3]};
    end else begin
      bucket_next = {192'b0, south_data[3]};
    end
  end

  mle_clock_gate u_bucket_gate (
    .clk         (clk),
    .enable      (bucket_load),
    .test_enable (scan_en),
    .gated_clk   (bucket_clk)
  );

  always_ff @(posedge bucket_clk) begin
    bucket_data <= bucket_next;
  end

  // OVERFLOW PAIR
  logic [1:0]   overflow_capture;
  logic         overflow_load;
  logic [255:0] overflow_next;
  logic         overflow_clk;

  assign overflow_capture = {2{token_read_overflow}} & token_bank[18:17];
  assign overflow_load = |overflow_capture | bucket_valid;

  always_comb begin
    if (overflow_capture[0]) begin
      overflow_next = {128'b0, overflow_rdata[0]};
    end else if (overflow_capture[1]) begin
      overflow_next = {128'b0, overflow_rdata[1]};
    end else begin
      overflow_next = bucket_data;
    end
  end

  mle_clock_gate u_overflow_gate (
    .clk         (clk),
    .enable      (overflow_load),
    .test_enable (scan_en),
    .gated_clk   (overflow_clk)
  );

  always_ff @(posedge overflow_clk) begin
    readback_word <= overflow_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bucket_valid <= 1'b0;
      readback_valid <= 1'b0;
    end else begin
      bucket_valid <= bucket_load;
      readback_valid <= overflow_load;
    end
  end

endmodule
