// Bucket index of one hash way from the label pair.
module mle_hash #(
  parameter int WAY = 0
) (
  input  logic [7:0] source_label,
  input  logic [7:0] group_label,
  output logic [7:0] bucket
);

  if (WAY == 0) begin : way0
    assign bucket = source_label ^ {group_label[6:0], group_label[7]};
  end else begin : way1
    logic [7:0] source_turned;
    logic [7:0] group_turned;
    logic [7:0] mixed;

    assign source_turned = {source_label[4:0], source_label[7:5]};
    assign group_turned = {group_label[1:0], group_label[7:2]};
    assign mixed = {source_label[3:0], group_label[7:4]};
    assign bucket = source_turned ^ group_turned ^ mixed;
  end

endmodule
