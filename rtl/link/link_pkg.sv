// Types and CRC functions shared by the link layer's receiver and transmitter.
package link_pkg;

  // RECEIVER STATE SEEN BY THE TRANSMITTER
  typedef struct packed {
    logic [11:0] bulk_ack;           // own H1 fields
    logic [7:0]  prio_ack;
    logic [7:0]  credit_limit;
    logic        bulk_nak_request;   // events since the last snapshot
    logic        prio_nak_request;
    logic        peer_heard;         // peer's H1 fields from its last good unit
    logic [11:0] peer_bulk_ack;
    logic [7:0]  peer_prio_ack;
    logic [7:0]  peer_credit;
    logic        peer_bulk_nak;
    logic        peer_prio_nak;
    logic        aligned;            // training
    logic        peer_ready;
    logic        peer_active;        // IDLE or a good unit since the transmitter's ACTIVE began
    logic        retrain;
  } link_status_t;

  // CRC MATRICES
  // Both CRCs are linear, so every output bit is the parity of its inputs under a
  // constant mask. The masks are taken from the bit-serial package functions at
  // elaboration, and the parity form maps to flat XOR trees where the serial form
  // leaves long mux chains. The masks are flat vectors, one mask per output bit,
  // because Icarus does not take packed array parameters.
  function automatic logic [1023:0] crc32c_masks();
    logic [1023:0] masks;
    logic [31:0]   response;
    masks = '0;
    for (int i = 0; i < 32; i++) begin
      response = zhpf_pkg::crc32c_word(32'h1 << i, 32'h0);
      for (int j = 0; j < 32; j++) masks[32*j + i] = response[j];
    end
    return masks;
  endfunction

  function automatic logic [511:0] header_masks();
    logic [511:0] masks;
    logic [63:0]  bytes;
    logic [7:0]   crc;
    masks = '0;
    for (int i = 0; i < 64; i++) begin
      bytes = 64'h1 << i;
      crc = 8'h00;
      for (int k = 0; k < 8; k++) crc = zhpf_pkg::crc8_byte(crc, bytes[8*k +: 8]);
      for (int j = 0; j < 8; j++) masks[64*j + i] = crc[j];
    end
    return masks;
  endfunction

  localparam logic [1023:0] CRC32C_MASKS = crc32c_masks();
  localparam logic [511:0]  HEADER_MASKS = header_masks();

  // CRC-32C register after 32 more zero bits, so crc32c_word(c, d) equals crc32c_shift(c ^ d)
  function automatic logic [31:0] crc32c_shift(input logic [31:0] value);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) result[j] = ^(value & CRC32C_MASKS[32*j +: 32]);
    return result;
  endfunction

  // CRC-8 header check over {H1, H0}, H0's check field already zero
  function automatic logic [7:0] header_check(input logic [31:0] h0, input logic [31:0] h1);
    logic [7:0] result;
    for (int j = 0; j < 8; j++) result[j] = ^({h1, h0} & HEADER_MASKS[64*j +: 64]);
    return result;
  endfunction

  // frame CRC register after the first word of a unit
  localparam logic [31:0] CRC32C_START = crc32c_shift(32'hFFFF_FFFF);

endpackage
