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

  function automatic logic [2:0] count4(input logic [3:0] bits);
    return ({2'b0, bits[0]} + {2'b0, bits[1]}) + ({2'b0, bits[2]} + {2'b0, bits[3]});
  endfunction

  function automatic logic [4:0] popcount(input logic [15:0] bits);
    logic [3:0] low;
    logic [3:0] high;
    low = {1'b0, count4(bits[3:0])} + {1'b0, count4(bits[7:4])};
    high = {1'b0, count4(bits[11:8])} + {1'b0, count4(bits[15:12])};
    return {1'b0, low} + {1'b0, high};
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

  // RANKS FOR EVERY KEY VALUE
  // The ranks depend on the node word alone, so all sixteen are formed side
  // by side and the key, which is early, only drives the final selects.
  logic [4:0]  child_below [16];
  logic [4:0]  internal_below [15];
  logic [15:0] key_match;
  logic [4:0]  key_rank [16];

  for (genvar p = 0; p < 15; p++) begin : internal_prefix
    assign internal_below[p] = popcount({1'b0, internal & 15'((1 << p) - 1)});
  end

  for (genvar k = 0; k < 16; k++) begin : key_value
    localparam int P1 = 1 + (k >> 3);
    localparam int P2 = 3 + (k >> 2);
    localparam int P3 = 7 + (k >> 1);

    assign child_below[k] = popcount(child & 16'((1 << k) - 1));
    assign key_match[k] = internal[P3] | internal[P2] | internal[P1] | internal[0];

    // longest internal prefix
    always_comb begin
      if (internal[P3])
        key_rank[k] = internal_below[P3];
      else if (internal[P2])
        key_rank[k] = internal_below[P2];
      else if (internal[P1])
        key_rank[k] = internal_below[P1];
      else
        key_rank[k] = 5'd0;
    end
  end

  // KEY SELECT
  logic       full_hit;
  logic [7:0] internal_ptr;

  assign child_addr = child_base + {3'b0, child_below[key]};
  assign internal_ptr = result_base + {3'b0, key_rank[key]};

  // In the last level a set child bit is the length-4 prefix, which wins, and
  // the child base holds the address of the first length-4 result.
  assign full_hit = LAST & child[key];
  assign child_exists = LAST ? 1'b0 : child[key];
  assign match = full_hit | key_match[key];
  assign result_ptr = full_hit ? child_addr : internal_ptr;

endmodule
