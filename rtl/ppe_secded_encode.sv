// SEC-DED check bits for the 57 data bits of a directory entry.
module ppe_secded_encode (
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  // Hamming position of data bit k, skipping the powers of two
  function automatic logic [5:0] data_position(input int k);
    int count;
    data_position = '0;
    count = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == k) begin
          data_position = 6'(position);
        end
        count++;
      end
    end
  endfunction

  // data bits covered by check bit i
  function automatic logic [56:0] check_mask(input int i);
    logic [5:0] position;
    check_mask = '0;
    for (int k = 0; k < 57; k++) begin
      position = data_position(k);
      check_mask[k] = |(position & (6'd1 << i));
    end
  endfunction

  logic [5:0] check;
  logic       parity;

  // CHECK BITS
  for (genvar i = 0; i < 6; i++) begin : g_check
    localparam logic [56:0] MASK = check_mask(i);
    assign check[i] = ^(data & MASK);
  end

  // OVERALL PARITY
  assign parity = ^{check, data};

  assign codeword = {parity, check, data};

endmodule
