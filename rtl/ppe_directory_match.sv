// Valid state and tag match of one directory way as they stand after single-error correction.
module ppe_directory_match (
  input  logic [31:0] stored,                    // state and tag as read
  input  logic [27:0] tag,
  input  logic [5:0]  syndrome,
  input  logic        parity,
  output logic        valid,
  output logic        hit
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

  // syndromes that point into the tag field
  function automatic logic [63:0] tag_positions();
    logic [5:0] position;
    tag_positions = '0;
    for (int k = 0; k < 28; k++) begin
      position = data_position(k);
      tag_positions[position] = 1'b1;
    end
  endfunction

  localparam logic [63:0] TAG_POSITIONS = tag_positions();

  // STATE AFTER CORRECTION
  // The validity of the state with each of its bits corrected is formed beside the syndrome tree,
  // so the syndrome only selects one of them.
  logic [3:0] state_flip;
  logic [3:0] valid_flipped;

  for (genvar k = 0; k < 4; k++) begin : g_state
    localparam logic [5:0] POSITION = data_position(28 + k);
    assign state_flip[k] = parity & (syndrome == POSITION);
    assign valid_flipped[k] = |(stored[31:28] ^ (4'd1 << k));
  end

  assign valid = (|stored[31:28] & ~|state_flip) | |(state_flip & valid_flipped);

  // TAG MISMATCH
  // The comparison runs on the tag as read, beside the syndrome tree. A corrected bit in the
  // tag then matches only if the read tag differs from the wanted one in exactly that bit, so
  // the syndrome is compared with the position of the single mismatching bit instead of waiting
  // for the corrected tag.
  logic [27:0] mismatch;
  logic [6:0]  group_any;
  logic [6:0]  group_several;
  logic        mismatch_none;
  logic        mismatch_single;
  logic [5:0]  mismatch_position;

  assign mismatch = stored[27:0] ^ tag;

  always_comb begin
    for (int g = 0; g < 7; g++) begin
      group_any[g] = |mismatch[4 * g +: 4];
      group_several[g] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          group_several[g] = group_several[g] | (mismatch[4 * g + i] & mismatch[4 * g + j]);
        end
      end
    end
  end

  always_comb begin
    mismatch_single = |group_any & ~|group_several;
    for (int g = 0; g < 7; g++) begin
      for (int h = g + 1; h < 7; h++) begin
        mismatch_single = mismatch_single & ~(group_any[g] & group_any[h]);
      end
    end
  end

  assign mismatch_none = ~|group_any;

  always_comb begin
    mismatch_position = '0;
    for (int k = 0; k < 28; k++) begin
      mismatch_position = mismatch_position | ({6{mismatch[k]}} & data_position(k));
    end
  end

  // TAG AFTER CORRECTION
  logic tag_corrected;
  logic tag_equal;

  assign tag_corrected = parity & TAG_POSITIONS[syndrome];
  assign tag_equal = tag_corrected ? (mismatch_single & (syndrome == mismatch_position)) : mismatch_none;

  assign hit = valid & tag_equal;

endmodule
