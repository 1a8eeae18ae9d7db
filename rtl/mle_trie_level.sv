// Node decode of one stride-4 trie level for its 4-bit key chunk.
module mle_trie_level #(
  parameter bit LAST = 1'b0
) (
  input  logic [56:0] node,
  input  logic [3:0]  key,
  output logic        child_exists,
  output logic [7:0]  child_addr,
  output logic        match,
  output logic [7:0]  result_ptr
);

  function automatic logic [4:0] popcount(input logic [15:0] bits);
    logic [4:0] count;
    count = '0;
    for (int i = 0; i < 16; i++)
      count = count + {4'b0, bits[i]};
    return count;
  endfunction

  // NODE FIELDS
  logic [14:0] internal;
  logic [15:0] child;
  logic [7:0]  child_base;
  logic [7:0]  result_base;

  assign internal = node[14:0];
  assign child = node[30:15];
  assign child_base = node[38:31];
  assign result_base = node[46:39];

  // CHILD
  logic [15:0] below_key;
  logic [4:0]  child_rank;

  assign below_key = ~(16'hffff << key);
  assign child_rank = popcount(child & below_key);
  assign child_exists = LAST ? 1'b0 : child[key];
  assign child_addr = child_base + {3'b0, child_rank};

  // INTERNAL PREFIXES
  logic [3:0] length_hit;
  logic [4:0] length_rank [4];

  for (genvar l = 0; l < 4; l++) begin : length
    localparam logic [3:0] FIRST = 4'((1 << l) - 1);
    logic [3:0] position;
    assign position = FIRST + 4'({4'b0, key} >> (4 - l));
    assign length_hit[l] = internal[position];
    assign length_rank[l] = popcount({1'b0, internal & ~(15'h7fff << position)});
  end

  // LONGEST MATCH
  logic [4:0] internal_rank;

  always_comb begin
    internal_rank = length_rank[0];
    for (int l = 1; l < 4; l++)
      if (length_hit[l])
        internal_rank = length_rank[l];
  end

  // In the last level a set child bit is the length-4 prefix and ranks after every internal one.
  logic       full_hit;
  logic [4:0] full_rank;

  assign full_hit = LAST & child[key];
  assign full_rank = popcount({1'b0, internal}) + child_rank;

  assign match = full_hit | (|length_hit);
  assign result_ptr = result_base + {3'b0, full_hit ? full_rank : internal_rank};

endmodule
