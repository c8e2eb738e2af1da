// Reference Hsiao (72,64) code for the testbenches, written from the column rule in the walker note.
function automatic bit [7:0] model_column(input int bit_index);
  int found;
  found = 0;
  if (bit_index >= 56) begin
    int k;
    k = bit_index - 56;
    return 8'((8'h1F << k) | (8'h1F >> (8 - k)));
  end
  for (int value = 0; value < 256; value++)
    if ($countones(value) == 3) begin
      if (found == bit_index)
        return 8'(value);
      found++;
    end
  return 8'h00;
endfunction

function automatic bit [71:0] model_encode(input bit [63:0] data);
  bit [7:0] check;
  check = '0;
  for (int b = 0; b < 64; b++)
    if (data[b])
      check ^= model_column(b);
  return {check, data};
endfunction
