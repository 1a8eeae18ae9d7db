// SEC-DED code word of the staged table word, with its injected errors.
module mle_stage_encode (
  input  logic [246:0] stage_data,
  input  logic [4:0]   stage_table,
  input  logic [7:0]   inject_bit_a,
  input  logic         inject_flip_a,
  input  logic [7:0]   inject_bit_b,
  input  logic         inject_flip_b,
  output logic [255:0] code_word
);

  logic [31:0]  first_level_code;
  logic [63:0]  node_code;
  logic [127:0] overflow_code;
  logic [255:0] bucket_code;
  logic         first_level_table;
  logic         node_table;
  logic         overflow_table;
  logic         bucket_table;
  logic [255:0] width_code;
  logic [255:0] inject_mask;

  // ENCODERS
  mle_secded_enc #(
    .DATA_BITS (26),
    .CHECK_BITS(6)
  ) u_encode_first_level (
    .data_in (stage_data[25:0]),
    .code_out(first_level_code)
  );

  mle_secded_enc #(
    .DATA_BITS (57),
    .CHECK_BITS(7)
  ) u_encode_node (
    .data_in (stage_data[56:0]),
    .code_out(node_code)
  );

  mle_secded_enc #(
    .DATA_BITS (120),
    .CHECK_BITS(8)
  ) u_encode_overflow (
    .data_in (stage_data[119:0]),
    .code_out(overflow_code)
  );

  mle_secded_enc #(
    .DATA_BITS (247),
    .CHECK_BITS(9)
  ) u_encode_bucket (
    .data_in (stage_data[246:0]),
    .code_out(bucket_code)
  );

  // WORD WIDTH BY TABLE
  always_comb begin
    first_level_table = 1'b0;
    node_table = 1'b0;
    overflow_table = 1'b0;
    bucket_table = 1'b0;
    case (stage_table)
      5'd0, 5'd8: first_level_table = 1'b1;
      5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6, 5'd7: node_table = 1'b1;
      5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14: node_table = 1'b1;
      5'd15, 5'd16: bucket_table = 1'b1;
      5'd17, 5'd18: overflow_table = 1'b1;
      default: ;
    endcase
  end

  assign width_code = ({256{first_level_table}} & {224'd0, first_level_code})
                    | ({256{node_table}} & {192'd0, node_code})
                    | ({256{overflow_table}} & {128'd0, overflow_code})
                    | ({256{bucket_table}} & bucket_code);

  // ERROR INJECTION
  assign inject_mask = ({255'd0, inject_flip_a} << inject_bit_a) ^ ({255'd0, inject_flip_b} << inject_bit_b);

  assign code_word = width_code ^ inject_mask;

endmodule
