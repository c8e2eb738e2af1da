// Column rule and helper functions of the Hsiao (72,64) SEC-DED code.
package secded72_pkg;

  // Data bits 0 to 55 take the 56 weight-3 columns in increasing order and
  // bits 56 to 63 the eight rotations of 8'h1F, so every row holds 26 data bits.
  function automatic logic [7:0] column(input int bit_index);
    int found;
    found = 0;
    if (bit_index >= 56)
      return 8'(({8'h1F, 8'h1F} << (bit_index - 56)) >> 8);
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        if (found == bit_index)
          return 8'(value);
        found++;
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [511:0] row_masks();
    logic [511:0] masks;
    logic [7:0]   bit_column;
    masks = '0;
    for (int b = 0; b < 64; b++) begin
      bit_column = column(b);
      for (int r = 0; r < 8; r++)
        masks[r*64 + b] = bit_column[r];
    end
    return masks;
  endfunction

  function automatic logic [511:0] column_table();
    logic [511:0] table_bits;
    for (int b = 0; b < 64; b++)
      table_bits[b*8 +: 8] = column(b);
    return table_bits;
  endfunction

  localparam logic [511:0] ROWS    = row_masks();
  localparam logic [511:0] COLUMNS = column_table();

  function automatic logic [7:0] check_of(input logic [63:0] data);
    for (int r = 0; r < 8; r++)
      check_of[r] = ^(data & ROWS[r*64 +: 64]);
  endfunction

  function automatic logic [7:0] syndrome_of(input logic [71:0] item);
    return item[71:64] ^ check_of(item[63:0]);
  endfunction

  function automatic logic [63:0] flip_of(input logic [7:0] syndrome);
    for (int b = 0; b < 64; b++)
      flip_of[b] = syndrome == COLUMNS[b*8 +: 8];
  endfunction

  // A syndrome of odd weight that matches no column (weight 5 or 7) means
  // three or more flipped bits, so it is reported as uncorrectable.
  function automatic logic single_of(input logic [7:0] syndrome);
    return (^syndrome) && ((|flip_of(syndrome)) || $countones(syndrome) == 1);
  endfunction

  function automatic logic double_of(input logic [7:0] syndrome);
    return syndrome != 8'h00 && !single_of(syndrome);
  endfunction

  // the item with its single error corrected, in data or check bits
  function automatic logic [71:0] corrected_of(input logic [71:0] item, input logic [7:0] syndrome);
    return {item[71:64] ^ (($countones(syndrome) == 1) ? syndrome : 8'h00), item[63:0] ^ flip_of(syndrome)};
  endfunction

endpackage
