// SEC-DED check and single-error correction of the data bits of a stored directory entry.
module ppe_secded_decode (
  input  logic [63:0] stored,
  output logic [56:0] corrected,
  output logic [5:0]  syndrome,
  output logic        single_error,
  output logic        double_error
);

  // Hamming position of stored bit b: data bits skip the powers of two, check bit i sits at 2^i
  // and the overall parity bit at 0
  function automatic logic [5:0] stored_position(input int b);
    int count;
    stored_position = '0;
    if (b >= 57 && b < 63) begin
      stored_position = 6'(1 << (b - 57));
    end
    count = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == b) begin
          stored_position = 6'(position);
        end
        count++;
      end
    end
  endfunction

  // stored bits, check bit included, whose position has bit i set
  function automatic logic [63:0] syndrome_mask(input int i);
    logic [5:0] position;
    syndrome_mask = '0;
    for (int b = 0; b < 64; b++) begin
      position = stored_position(b);
      syndrome_mask[b] = |(position & (6'd1 << i));
    end
  endfunction

  logic parity;

  // SYNDROME
  for (genvar i = 0; i < 6; i++) begin : g_syndrome
    localparam logic [63:0] MASK = syndrome_mask(i);
    assign syndrome[i] = ^(stored & MASK);
  end

  assign parity = ^stored;

  // CORRECTION
  for (genvar b = 0; b < 57; b++) begin : g_correct
    localparam logic [5:0] POSITION = stored_position(b);
    assign corrected[b] = stored[b] ^ (parity & (syndrome == POSITION));
  end

  // ERROR CLASS
  assign single_error = parity;
  assign double_error = ~parity & (|syndrome);

endmodule
