// Final select, RPF check and response register.
module mle_response (
  input  logic        clk,
  input  logic        rst,

  input  logic        request_valid,    // cycle 25
  input  logic [9:0]  request_iif,
  input  logic [15:0] request_tag,
  input  logic        bucket_hit,
  input  logic [26:0] bucket_entry,     // rpf_punt, rlp, iif
  input  logic        overflow_hit,
  input  logic [26:0] overflow_entry,
  input  logic        star_found,
  input  logic [26:0] star_entry,
  input  logic        walk_sec,
  input  logic        walk_ded,
  input  logic        probe_sec,
  input  logic        probe_ded,
  input  logic [1:0]  miss_action,

  output logic        lookup_done,
  output logic        lookup_sec,
  output logic        lookup_ded,

  output logic        rsp_valid,
  output logic [15:0] rsp_tag,
  output logic [15:0] rsp_rlp,
  output logic [1:0]  rsp_class,
  output logic [1:0]  rsp_action
);

  localparam logic [1:0] CLASS_MISS = 2'd0;
  localparam logic [1:0] CLASS_SOURCE_GROUP = 2'd1;
  localparam logic [1:0] CLASS_STAR_GROUP = 2'd2;
  localparam logic [1:0] CLASS_ERROR = 2'd3;

  localparam logic [1:0] ACTION_PASS = 2'd0;
  localparam logic [1:0] ACTION_DROP = 2'd1;
  localparam logic [1:0] ACTION_PUNT = 2'd2;

  // WINNER
  logic        pair_hit;
  logic        lookup_error;
  logic [26:0] winner;
  logic        rpf_pass;

  assign pair_hit = bucket_hit | overflow_hit;
  assign lookup_error = walk_ded | probe_ded;

  always_comb begin
    if (bucket_hit) begin
      winner = bucket_entry;
    end else if (overflow_hit) begin
      winner = overflow_entry;
    end else begin
      winner = star_entry;
    end
  end

  assign rpf_pass = request_iif == winner[9:0];

  // CLASS AND ACTION
  logic [1:0]  class_next;
  logic [1:0]  action_next;
  logic [15:0] rlp_next;

  always_comb begin
    rlp_next = '0;
    if (lookup_error) begin
      class_next = CLASS_ERROR;
      action_next = ACTION_PUNT;
    end else if (pair_hit || star_found) begin
      class_next = pair_hit ? CLASS_SOURCE_GROUP : CLASS_STAR_GROUP;
      rlp_next = winner[25:10];
      if (rpf_pass) begin
        action_next = ACTION_PASS;
      end else if (winner[26]) begin
        action_next = ACTION_PUNT;
      end else begin
        action_next = ACTION_DROP;
      end
    end else begin
      class_next = CLASS_MISS;
      action_next = miss_action;
    end
  end

  // ERROR COUNTING
  assign lookup_done = request_valid;
  assign lookup_sec = request_valid & (walk_sec | probe_sec);
  assign lookup_ded = request_valid & lookup_error;

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (rst || !request_valid) begin
      rsp_valid <= 1'b0;
      rsp_tag <= '0;
      rsp_rlp <= '0;
      rsp_class <= '0;
      rsp_action <= '0;
    end else begin
      rsp_valid <= 1'b1;
      rsp_tag <= request_tag;
      rsp_rlp <= rlp_next;
      rsp_class <= class_next;
      rsp_action <= action_next;
    end
  end

endmodule
