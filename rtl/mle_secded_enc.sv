// Extended Hamming SEC-DED encoder with check bits 0 and 1 stored inverted.
module mle_secded_enc #(
  parameter int DATA_BITS  = 57,
  parameter int CHECK_BITS = 7
) (
  input  logic [DATA_BITS-1:0]            data_in,
  output logic [DATA_BITS+CHECK_BITS-1:0] code_out
);

  // Keeps an all-zeros or all-ones word from decoding as valid.
  localparam logic [CHECK_BITS-2:0] STORED_INVERTED = 3;

  // HAMMING POSITIONS
  function automatic int data_position(input int index);
    int position;
    position = 2;
    for (int i = 0; i <= index; i++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0)
        position = position + 1;
    end
    return position;
  endfunction

  function automatic logic [DATA_BITS-1:0] coverage(input int check_index);
    logic [DATA_BITS-1:0] mask;
    for (int i = 0; i < DATA_BITS; i++)
      mask[i] = ((data_position(i) >> check_index) & 1) == 1;
    return mask;
  endfunction

  // CHECK BITS
  logic [CHECK_BITS-2:0] hamming;
  logic                  parity;

  for (genvar j = 0; j < CHECK_BITS - 1; j++) begin : check_bit
    localparam logic [DATA_BITS-1:0] COVER = coverage(j);
    assign hamming[j] = ^(data_in & COVER);
  end

  assign parity = ^{hamming, data_in};

  assign code_out = {parity, hamming ^ STORED_INVERTED, data_in};

endmodule
