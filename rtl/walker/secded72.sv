// Hsiao (72,64) SEC-DED encoder and decoder.
module secded72
  import secded72_pkg::*;
(
  input  logic [63:0] encode_data,
  output logic [7:0]  encode_check,

  input  logic [63:0] decode_data,
  input  logic [7:0]  decode_check,
  output logic [63:0] decode_corrected,
  output logic [7:0]  decode_syndrome,
  output logic        decode_single,   // one bit was wrong and is corrected
  output logic        decode_double    // uncorrectable
);

  assign encode_check     = check_of(encode_data);
  assign decode_syndrome  = syndrome_of({decode_check, decode_data});
  assign decode_corrected = decode_data ^ flip_of(decode_syndrome);
  assign decode_single    = single_of(decode_syndrome);
  assign decode_double    = double_of(decode_syndrome);

endmodule
