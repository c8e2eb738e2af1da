// Shared constants and types of the zHPF offload adapter.
package zhpf_pkg;

  // LINK FILL WORDS
  localparam logic [31:0] WORD_EYE    = 32'h00FF_00FF;
  localparam logic [31:0] WORD_MARK   = 32'h0000_00FF;
  localparam logic [31:0] WORD_NOLOCK = 32'h00FF_00FF;
  localparam logic [31:0] WORD_LOCKED = 32'h0F0F_0F0F;
  localparam logic [31:0] WORD_IDLE   = 32'h1C1C_1C1C;

  // UNIT TYPES
  localparam logic [1:0] UNIT_FILL     = 2'b00;
  localparam logic [1:0] UNIT_BULK     = 2'b01;
  localparam logic [1:0] UNIT_PRIORITY = 2'b10;
  localparam logic [1:0] UNIT_CONTROL  = 2'b11;

  // PAYLOAD KINDS
  localparam logic [3:0] KIND_COMMAND  = 4'd1;
  localparam logic [3:0] KIND_DATA     = 4'd2;
  localparam logic [3:0] KIND_RESPONSE = 4'd3;
  localparam logic [3:0] KIND_ABORT    = 4'd4;

  // STATUS CODES
  typedef enum logic [3:0] {
    ST_GOOD           = 4'd0,
    ST_BLOCK_CRC      = 4'd1,
    ST_GAP            = 4'd2,
    ST_OVERLAP        = 4'd3,
    ST_COUNT_MISMATCH = 4'd4,
    ST_DESCRIPTOR_ECC = 4'd5,
    ST_RESOURCE       = 4'd6,
    ST_FORMAT         = 4'd7,
    ST_ABORTED        = 4'd8,
    ST_LINK_LOST      = 4'd9
  } status_t;

  // BACK-END MESSAGE CLASSES
  localparam logic [2:0] MSG_WRITE          = 3'd1;
  localparam logic [2:0] MSG_READ_REQUEST   = 3'd2;
  localparam logic [2:0] MSG_READ_RESPONSE  = 3'd3;
  localparam logic [2:0] MSG_REGISTER_WRITE = 3'd4;
  localparam logic [2:0] MSG_REGISTER_READ  = 3'd5;
  localparam logic [2:0] MSG_REGISTER_REPLY = 3'd6;
  localparam logic [2:0] MSG_STATUS         = 3'd7;

  // SIZES
  localparam int TAGS_PER_PORT    = 2048;
  localparam int CONTEXTS         = 4096;
  localparam int CACHE_SLOTS      = 1024;
  localparam int LANES_PER_PORT   = 4;
  localparam int READ_SLOTS       = 4;      // 1,024-byte read staging slots per port
  localparam int READ_ENTRIES     = 32;     // read requests outstanding per port
  localparam int CHUNK_DESCRIPTORS = 16;
  localparam int LIST_CHUNKS      = 16;     // list limit 256 descriptors
  localparam int POOL_CHUNKS      = 27648;
  localparam int RX_CREDIT_UNITS  = 87;     // advertised of 128; 41 hold one bad frame
  localparam int PRIORITY_WINDOW  = 32;
  localparam int GAP_FRAMES       = 16;

  // SRAM REGIONS (word addresses)
  localparam logic [19:0] SRAM_CONTEXT_BASE = 20'h00000;
  localparam logic [19:0] SRAM_INDEX_BASE   = 20'h08000;
  localparam logic [19:0] SRAM_POOL_BASE    = 20'h28000;

  // READ TAG
  typedef struct packed {
    logic [11:0] ctx;
    logic [2:0]  generation;
    logic [4:0]  entry;
  } read_tag_t;

  // DESCRIPTOR (64 data bits of a 72-bit SRAM item)
  typedef struct packed {
    logic [11:0] reserved;
    logic        last;
    logic        first_of_command;
    logic [13:0] words_minus_1;
    logic [35:0] address;        // cache address bits [37:2]
  } descriptor_t;

  // CHUNK INDEX ENTRY
  typedef struct packed {
    logic [7:0]  reserved;
    logic [4:0]  count_minus_1;
    logic [29:0] offset_words;
    logic [5:0]  command;
    logic [14:0] chunk;
  } index_entry_t;

  // CRC-32C, reflected, one 32-bit word (byte 0 in [7:0] first)
  function automatic logic [31:0] crc32c_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] c;
    c = crc ^ data;
    for (int i = 0; i < 32; i++)
      c = c[0] ? (c >> 1) ^ 32'h82F6_3B78 : (c >> 1);
    return c;
  endfunction

  // CRC-8 header check, polynomial 0x07, MSB first
  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] c;
    c = crc ^ data;
    for (int i = 0; i < 8; i++)
      c = c[7] ? (c << 1) ^ 8'h07 : (c << 1);
    return c;
  endfunction

endpackage
