// Shared widths, formats and the (64,57) SEC-DED code
package l2p_pkg;

  localparam int LBA_W = 40;
  localparam int LINE_W = 38;
  localparam int CHUNK_W = 36;
  localparam int DELTA_W = 48;
  localparam int UPD_W = 80;
  localparam int SET_W = 8;
  localparam int TAG_W = 28;
  localparam int WORD_W = 64;
  localparam int DATA_W = 57;
  localparam int LINE_BITS = 256;
  localparam int SLICES = 4;

  // The sender may push up to this many updates after seeing upd_ready high
  localparam int UPD_LAG = 4;

  // Coalescer entries per slice. The top's register file clamps HIGH_WATER with the same value,
  // because the hardened slice is a black box there and takes no parameter.
  localparam int COALESCE_DEPTH = 16;

  // Delta pairs that wait for the coalescer
  localparam int QUEUE_DEPTH = 14;

  localparam logic [3:0] OPC_MAP = 4'h1;
  localparam logic [3:0] OPC_UNMAP = 4'h2;

  // Update fields
  function automatic logic [LBA_W-1:0] upd_lba(input logic [UPD_W-1:0] update);
    return update[39:0];
  endfunction

  function automatic logic [CHUNK_W-1:0] upd_chunk(input logic [UPD_W-1:0] update);
    return update[75:40];
  endfunction

  function automatic logic [3:0] upd_opcode(input logic [UPD_W-1:0] update);
    return update[79:76];
  endfunction

  // Slice select: LBA[3:2] XOR the two-bit fold of LBA[39:4]
  function automatic logic [1:0] lba_fold(input logic [LBA_W-1:0] lba);
    logic [1:0] fold;
    fold = 2'b00;
    for (int field = 0; field < 18; field++) begin
      fold = fold ^ lba[4 + 2*field +: 2];
    end
    return fold;
  endfunction

  function automatic logic [1:0] slice_of(input logic [LBA_W-1:0] lba);
    return lba[3:2] ^ lba_fold(lba);
  endfunction

  // Entry word: [35:0] chunk, [36] mapped, [56:37] zero, [63:57] check bits
  function automatic logic [DATA_W-1:0] entry_data(input logic [CHUNK_W-1:0] chunk, input logic mapped);
    return {20'b0, mapped, chunk};
  endfunction

  // Codeword position (1..63) of each data bit: the positions that are not powers of two
  function automatic logic [6*DATA_W-1:0] position_table();
    logic [6*DATA_W-1:0] table_bits;
    int position;
    position = 1;
    for (int index = 0; index < DATA_W; index++) begin
      while ((position & (position - 1)) == 0) begin
        position++;
      end
      table_bits[6*index +: 6] = 6'(position);
      position++;
    end
    return table_bits;
  endfunction

  localparam logic [6*DATA_W-1:0] POSITIONS = position_table();

  function automatic logic [6*DATA_W-1:0] mask_table();
    logic [6*DATA_W-1:0] masks;
    masks = '0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int index = 0; index < DATA_W; index++) begin
        masks[DATA_W*bit_index + index] = POSITIONS[6*index + bit_index];
      end
    end
    return masks;
  endfunction

  // Data bits covered by each Hamming check bit
  localparam logic [6*DATA_W-1:0] CHECK_MASKS = mask_table();

  // Word layout: [56:0] data, [62:57] Hamming check bits, [63] overall parity
  function automatic logic [WORD_W-1:0] secded_encode(input logic [DATA_W-1:0] data);
    logic [5:0] check;
    logic parity;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      check[bit_index] = ^(data & CHECK_MASKS[DATA_W*bit_index +: DATA_W]);
    end
    parity = ^{check, data};
    return {parity, check, data};
  endfunction

  typedef struct packed {
    logic [DATA_W-1:0] data;
    logic corrected;
    logic uncorrectable;
  } decoded_t;

  function automatic decoded_t secded_decode(input logic [WORD_W-1:0] word);
    decoded_t result;
    logic [DATA_W-1:0] data;
    logic [5:0] syndrome;
    logic parity;
    data = word[DATA_W-1:0];
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      syndrome[bit_index] = word[DATA_W + bit_index] ^ (^(data & CHECK_MASKS[DATA_W*bit_index +: DATA_W]));
    end
    parity = ^word;
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    if (parity) begin
      result.corrected = 1'b1;
      for (int index = 0; index < DATA_W; index++) begin
        if (syndrome == POSITIONS[6*index +: 6]) begin
          data[index] = ~data[index];
        end
      end
    end else if (syndrome != 6'b0) begin
      result.uncorrectable = 1'b1;
    end
    result.data = data;
    return result;
  endfunction

endpackage
