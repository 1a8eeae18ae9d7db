// Extended Hamming SEC-DED decoder for the code of mle_secded_enc.
module mle_secded_dec #(
  parameter int DATA_BITS  = 57,
  parameter int CHECK_BITS = 7
) (
  input  logic [DATA_BITS+CHECK_BITS-1:0] code_in,
  output logic [DATA_BITS-1:0]            data_out,
  output logic                            single_error,
  output logic                            double_error
);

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

  // SYNDROME
  logic [DATA_BITS-1:0]  data;
  logic [CHECK_BITS-2:0] stored;
  logic [CHECK_BITS-2:0] syndrome;
  logic                  parity;

  assign data = code_in[DATA_BITS-1:0];
  assign stored = code_in[DATA_BITS+CHECK_BITS-2:DATA_BITS] ^ STORED_INVERTED;

  for (genvar j = 0; j < CHECK_BITS - 1; j++) begin : check_bit
    localparam logic [DATA_BITS-1:0] COVER = coverage(j);
    assign syndrome[j] = stored[j] ^ (^(data & COVER));
  end

  // The two stored inversions cancel, so the raw word gives the overall parity.
  assign parity = ^code_in;

  // CORRECTION
  logic [DATA_BITS-1:0] flip;

  for (genvar i = 0; i < DATA_BITS; i++) begin : data_bit
    localparam int POSITION = data_position(i);
    assign flip[i] = parity & (syndrome == POSITION[CHECK_BITS-2:0]);
  end

  assign data_out = data ^ flip;
  assign single_error = parity;
  assign double_error = ~parity & (|syndrome);

endmodule
