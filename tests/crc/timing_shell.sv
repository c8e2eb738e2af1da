// Registers every port of a CRC unit so that out-of-context timing covers its input and output paths.
module write_tracker_shell (
  input  logic         clk,
  input  logic         rst,
  input  logic [314:0] in_bits,
  output logic [94:0]  out_bits
);

  logic [314:0] in_q;
  logic [94:0]  out_d;

  always_ff @(posedge clk) begin
    in_q     <= in_bits;
    out_bits <= out_d;
  end

  write_tracker unit (
    .clk             (clk),
    .rst             (rst),
    .port_rst        (in_q[0]),
    .frame_valid     (in_q[1]),
    .frame_ready     (out_d[0]),
    .frame_ctx       (in_q[13:2]),
    .frame_offset    (in_q[45:14]),
    .frame_bytes     (in_q[57:46]),
    .frame_last      (in_q[58]),
    .frame_total     (in_q[90:59]),
    .seg_valid       (in_q[91]),
    .seg_ready       (out_d[1]),
    .seg_block       (in_q[99:92]),
    .seg_command     (in_q[105:100]),
    .seg_command_end (in_q[233]),
    .seg_block_words (in_q[120:106]),
    .seg_start       (in_q[135:121]),
    .seg_words       (in_q[145:136]),
    .seg_trailer     (in_q[146]),
    .seg_data        (in_q[210:147]),
    .seg_mask        (in_q[212:211]),
    .seg_end         (in_q[213]),
    .seg_frame_end   (in_q[214]),
    .verdict_valid   (in_q[215]),
    .verdict_ready   (out_d[2]),
    .verdict_good    (in_q[216]),
    .verdict_fail    (in_q[304]),
    .verdict_status  (in_q[308:305]),
    .verdict_command (in_q[314:309]),
    .control_valid   (in_q[217]),
    .control_ready   (out_d[3]),
    .control_open    (in_q[218]),
    .control_ctx     (in_q[230:219]),
    .commit_valid    (out_d[4]),
    .commit_ready    (in_q[231]),
    .commit_accepted (out_d[5]),
    .commit_dropped  (out_d[6]),
    .commit_covered  (out_d[38:7]),
    .event_valid     (out_d[39]),
    .event_ready     (in_q[232]),
    .event_ctx       (out_d[51:40]),
    .event_fail      (out_d[52]),
    .event_status    (out_d[56:53]),
    .event_command   (out_d[62:57]),
    .event_covered   (out_d[94:63]),
    .block_good      (),
    .block_bad       ()
  );

endmodule

module read_crc_shell (
  input  logic         clk,
  input  logic         rst,
  input  logic [103:0] in_bits,
  output logic [39:0]  out_bits
);

  logic [103:0] in_q;
  logic [39:0]  out_d;

  always_ff @(posedge clk) begin
    in_q     <= in_bits;
    out_bits <= out_d;
  end

  read_crc unit (
    .clk              (clk),
    .rst              (rst),
    .port_rst         (in_q[0]),
    .beat_valid       (in_q[1]),
    .beat_ready       (out_d[0]),
    .beat_slot        (in_q[7:2]),
    .beat_block_words (in_q[22:8]),
    .beat_position    (in_q[37:23]),
    .beat_data        (in_q[101:38]),
    .beat_mask        (in_q[103:102]),
    .trailer_valid    (out_d[1]),
    .trailer_slot     (out_d[7:2]),
    .trailer          (out_d[39:8])
  );

endmodule
