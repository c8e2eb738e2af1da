// Marks the last segment beat of each frame from the frame lengths announced at frame begin.
module frame_end_mark (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  input  logic        begin_move,        // frame begin taken by the tracker
  input  logic [11:0] begin_bytes,
  input  logic        beat_move,         // segment beat taken by the tracker
  input  logic [1:0]  beat_words,        // 1 or 2
  output logic        frame_end,         // the current beat ends its frame
  output logic        room               // a further frame begin can be announced
);

  // LENGTHS OF ANNOUNCED FRAMES
  logic [9:0] lengths [4];
  logic [2:0] write_pointer, read_pointer;
  logic [9:0] words_done;
  logic [9:0] words_now;

  assign room      = (write_pointer - read_pointer) != 3'd4;
  assign words_now = words_done + 10'(beat_words);
  assign frame_end = words_now >= lengths[read_pointer[1:0]];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      words_done    <= '0;
    end else if (port_rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      words_done    <= '0;
    end else begin
      if (begin_move) begin
        lengths[write_pointer[1:0]] <= begin_bytes[11:2] == '0 ? 10'd512 : {1'b0, begin_bytes[11:2]};
        write_pointer <= write_pointer + 3'd1;
      end
      if (beat_move) begin
        if (frame_end) begin
          words_done   <= '0;
          read_pointer <= read_pointer + 3'd1;
        end else begin
          words_done <= words_now;
        end
      end
    end

endmodule
