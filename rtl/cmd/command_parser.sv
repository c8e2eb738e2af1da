// Cut-through parser and checker of one command block at a time.
module command_parser
  import zhpf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [1:0]  in_words,
  input  logic        in_sof,
  input  logic        in_eof,

  output logic        done,
  output logic        header_seen,      // beat 0 taken: tag, direction, commands, byte count
  output logic        count_seen,       // beat 1 taken: descriptor count
  output logic        descriptor_written, // a descriptor goes into the buffer
  output logic [10:0] tag,
  output logic        direction,
  output logic [5:0]  commands_m1,
  output logic [7:0]  descriptors_m1,
  output logic [31:0] byte_count,
  output status_t     status,
  output logic [5:0]  fail_command,

  input  logic        item_read,
  input  logic [7:0]  item_index,
  output logic [63:0] item_data,
  input  logic [3:0]  chunk_select,
  output logic [5:0]  chunk_command,
  output logic [29:0] chunk_offset
);

  // BEAT STAGE
  logic        eof_seen;
  logic [8:0]  beat_index;
  logic [10:0] words_total;
  logic [31:0] pending_word;
  logic        entry_valid;
  logic [31:0] entry_word0, entry_word1;
  logic        take;
  logic [8:0]  index_now;

  assign in_ready  = !eof_seen && !done;
  assign take      = in_valid && in_ready;
  assign index_now = in_sof ? 9'd0 : beat_index;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      eof_seen    <= 1'b0;
      beat_index  <= '0;
      words_total <= '0;
      entry_valid <= 1'b0;
      header_seen <= 1'b0;
      count_seen  <= 1'b0;
    end else if (clear) begin
      eof_seen    <= 1'b0;
      beat_index  <= '0;
      words_total <= '0;
      entry_valid <= 1'b0;
      header_seen <= 1'b0;
      count_seen  <= 1'b0;
    end else begin
      entry_valid <= take && index_now >= 9'd2;
      if (take && index_now == 9'd0)
        header_seen <= 1'b1;
      if (take && index_now == 9'd1)
        count_seen <= 1'b1;
      if (take) begin
        beat_index  <= index_now + 9'd1;
        words_total <= {1'b0, index_now, 1'b0} + {9'd0, in_words};
        eof_seen    <= in_eof;
      end
    end

  always_ff @(posedge clk)
    if (take) begin
      case (index_now)
        9'd0: begin
          direction   <= in_data[27];
          commands_m1 <= in_data[16:11];
          tag         <= in_data[10:0];
          byte_count  <= in_data[63:32];
        end
        9'd1: descriptors_m1 <= in_data[7:0];
        default: ;
      endcase
      entry_word0  <= pending_word;
      entry_word1  <= in_data[31:0];
      pending_word <= in_data[63:32];
    end

  // ENTRY STAGE
  logic [6:0]  command_count;              // commands in the block, 1 to 64
  logic [8:0]  descriptor_count;           // descriptors in the block, 1 to 256
  logic [6:0]  commands_seen;
  logic [8:0]  descriptors_seen;
  logic [37:0] command_bytes_sum;
  logic [14:0] command_descriptor_sum;
  // The descriptor counts are read in the same cycle as their address
  // changes, so they stay in LUT RAM. The byte counts are compared only a
  // cycle after the last descriptor of their command, so they sit in a block
  // RAM read at the current command in every cycle. A read can meet a write
  // only while command entries arrive, and then its data is not used.
  // A byte count is stored as its word count, with one bit set when it is not
  // a word multiple below 2^25 bytes, to keep the compare behind the block
  // RAM short.
  (* ram_style = "distributed" *) logic [7:0]  command_table_descriptors [64];
  (* ram_style = "block", no_rw_check *) logic [23:0] command_table_words [64];
  logic [6:0]  current_command;
  logic [7:0]  position;                   // descriptor within its command
  logic [22:0] command_words;              // words of the current command so far
  logic [29:0] stream_words;
  logic        block_error;
  logic [5:0]  block_error_command;
  logic        sum_error;
  logic [5:0]  chunk_commands [16];
  logic [29:0] chunk_offsets [16];

  assign command_count    = {1'b0, commands_m1} + 7'd1;
  assign descriptor_count = {1'b0, descriptors_m1} + 9'd1;

  logic        is_command, is_descriptor;
  logic [7:0]  descriptor_index;
  logic [13:0] words_m1;
  logic [35:0] address;
  logic [7:0]  current_descriptors_m1;
  logic        commands_exhausted, first_of_command, last_of_command;
  logic [22:0] command_words_next;
  logic [29:0] block_span;

  assign is_command             = entry_valid && commands_seen != command_count;
  assign is_descriptor          = entry_valid && !is_command && descriptors_seen != descriptor_count;
  assign descriptor_written     = is_descriptor;
  assign descriptor_index       = descriptors_seen[7:0];
  assign words_m1               = entry_word1[17:4];
  assign address                = {entry_word1[3:0], entry_word0};
  assign current_descriptors_m1 = command_table_descriptors[current_command[5:0]];
  assign commands_exhausted     = current_command == command_count;
  assign first_of_command       = position == 8'd0;
  assign last_of_command        = position == current_descriptors_m1;
  assign block_span             = {16'd0, words_m1} + 30'd2;
  assign command_words_next     = (first_of_command ? 23'd0 : command_words) + block_span[22:0];

  always_ff @(posedge clk)
    if (is_command) begin
      command_table_descriptors[commands_seen[5:0]] <= entry_word0[15:8];
      command_table_words[commands_seen[5:0]]       <= {entry_word1[31:25] != '0 || entry_word1[1:0] != '0,
                                                          entry_word1[24:2]};
    end

  always_ff @(posedge clk)
    if (is_descriptor && descriptor_index[3:0] == 4'd0) begin
      chunk_commands[descriptor_index[7:4]] <= current_command[5:0];
      chunk_offsets[descriptor_index[7:4]]  <= stream_words;
    end

  assign chunk_command = chunk_commands[chunk_select];
  assign chunk_offset  = chunk_offsets[chunk_select];

  // CHECK STAGE
  logic        check_valid;
  logic [5:0]  check_command;
  logic [22:0] check_words;
  logic [23:0] check_expected;   // {misfit, words} of check_command when check_valid is set
  logic        count_error;
  logic [5:0]  count_error_command;

  always_ff @(posedge clk)
    check_expected <= command_table_words[current_command[5:0]];

  // The compare follows the block RAM's clock-to-output, so it is built as a
  // tree of kept pieces. Left alone, synthesis chains it into seven levels.
  (* keep *) logic [11:0] check_pair_equal;
  (* keep *) logic [2:0]  check_quad_equal;
  logic                   check_mismatch;
  logic [23:0]            check_words_wide;

  assign check_words_wide = {1'b0, check_words};

  always_comb begin
    for (int i = 0; i < 12; i++)
      check_pair_equal[i] = check_words_wide[2*i +: 2] == check_expected[2*i +: 2];
    for (int i = 0; i < 3; i++)
      check_quad_equal[i] = &check_pair_equal[4*i +: 4];
  end
  assign check_mismatch = check_quad_equal != '1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      commands_seen          <= '0;
      descriptors_seen       <= '0;
      command_bytes_sum      <= '0;
      command_descriptor_sum <= '0;
      current_command        <= '0;
      position               <= '0;
      command_words          <= '0;
      stream_words           <= '0;
      block_error            <= 1'b0;
      block_error_command    <= '0;
      sum_error              <= 1'b0;
      check_valid            <= 1'b0;
      check_command          <= '0;
      check_words            <= '0;
      count_error            <= 1'b0;
      count_error_command    <= '0;
    end else if (clear) begin
      commands_seen          <= '0;
      descriptors_seen       <= '0;
      command_bytes_sum      <= '0;
      command_descriptor_sum <= '0;
      current_command        <= '0;
      position               <= '0;
      command_words          <= '0;
      stream_words           <= '0;
      block_error            <= 1'b0;
      sum_error              <= 1'b0;
      check_valid            <= 1'b0;
      count_error            <= 1'b0;
    end else begin
      check_valid <= 1'b0;

      if (is_command) begin
        commands_seen          <= commands_seen + 7'd1;
        command_bytes_sum      <= command_bytes_sum + {6'd0, entry_word1};
        command_descriptor_sum <= command_descriptor_sum + {7'd0, entry_word0[15:8]} + 15'd1;
      end

      if (is_descriptor) begin
        descriptors_seen <= descriptors_seen + 9'd1;
        stream_words     <= stream_words + block_span;
        command_words    <= command_words_next;
        if (words_m1 < 14'd15 && !block_error) begin
          block_error         <= 1'b1;
          block_error_command <= current_command[5:0];
        end
        if (commands_exhausted)
          sum_error <= 1'b1;
        else if (last_of_command) begin
          check_valid     <= 1'b1;
          check_command   <= current_command[5:0];
          check_words     <= command_words_next;
          current_command <= current_command + 7'd1;
          position        <= 8'd0;
        end else
          position <= position + 8'd1;
      end

      // The command follows the checks until the first mismatch, so that the
      // compare drives only the flag.
      if (!count_error)
        count_error_command <= check_command;
      if (check_valid && check_mismatch)
        count_error <= 1'b1;
    end

  // DESCRIPTOR BUFFER
  descriptor_t item;

  always_comb begin
    item                  = '0;
    item.last             = descriptor_index == descriptors_m1;
    item.first_of_command = first_of_command;
    item.words_minus_1    = words_m1;
    item.address          = address;
  end

  command_ram #(.WIDTH(64), .DEPTH(256)) descriptor_buffer (
    .clk           (clk),
    .write         (is_descriptor),
    .write_address (descriptor_index),
    .write_data    (item),
    .read          (item_read),
    .read_address  (item_index),
    .read_data     (item_data)
  );

  // VERDICT OF THE CHECKS
  // The entry and check stages trail the last beat by two cycles, so the
  // result is taken three cycles after the end of the frame. The sums are
  // final one cycle before that and are compared in that cycle.
  logic [2:0] drain;
  logic       length_ok, descriptor_sum_ok, bytes_ok;

  always_ff @(posedge clk) begin
    length_ok         <= words_total == 11'd3 + {3'd0, command_count, 1'b0} + {1'b0, descriptor_count, 1'b0};
    descriptor_sum_ok <= !sum_error && command_descriptor_sum == {6'd0, descriptor_count};
    bytes_ok          <= command_bytes_sum == {6'd0, byte_count};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      drain        <= '0;
      done         <= 1'b0;
      status       <= ST_GOOD;
      fail_command <= '0;
    end else if (clear) begin
      drain <= '0;
      done  <= 1'b0;
    end else begin
      drain <= {drain[1:0], take && in_eof};
      if (drain[2]) begin
        done         <= 1'b1;
        status       <= ST_GOOD;
        fail_command <= '0;
        if (!length_ok || !descriptor_sum_ok)
          status <= ST_FORMAT;
        else if (block_error) begin
          status       <= ST_FORMAT;
          fail_command <= block_error_command;
        end else if (count_error) begin
          status       <= ST_COUNT_MISMATCH;
          fail_command <= count_error_command;
        end else if (!bytes_ok) begin
          status       <= ST_COUNT_MISMATCH;
          fail_command <= commands_m1;
        end
      end
    end

endmodule
