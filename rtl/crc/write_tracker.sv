// Checks block CRCs and coverage of inbound write exchanges for one port.
module write_tracker
  import crc32c_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  // FRAME BEGIN
  input  logic        frame_valid,
  output logic        frame_ready,
  input  logic [11:0] frame_ctx,
  input  logic [31:0] frame_offset,
  input  logic [11:0] frame_bytes,
  input  logic        frame_last,
  input  logic [31:0] frame_total,

  // SEGMENT BEATS
  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [7:0]  seg_block,
  input  logic [5:0]  seg_command,
  input  logic        seg_command_end, // the segment ends the last block of its command
  input  logic [14:0] seg_block_words,
  input  logic [14:0] seg_start,
  input  logic [9:0]  seg_words,
  input  logic        seg_trailer,
  input  logic [63:0] seg_data,
  input  logic [1:0]  seg_mask,        // word 0 in [31:0]
  input  logic        seg_end,         // last beat of the segment
  input  logic        seg_frame_end,   // last beat of the frame

  // VERDICTS
  input  logic        verdict_valid,
  output logic        verdict_ready,
  input  logic        verdict_good,
  input  logic        verdict_fail,    // the stream found the frame bad; fail its exchange
  input  logic [3:0]  verdict_status,
  input  logic [5:0]  verdict_command,
  input  logic [7:0]  verdict_arrival, // link position among the port's good data frames

  // OPEN AND ABORT
  input  logic        control_valid,
  output logic        control_ready,
  input  logic        control_open,
  input  logic [11:0] control_ctx,

  // COMMITS
  output logic        commit_valid,
  input  logic        commit_ready,
  output logic        commit_accepted,
  output logic        commit_dropped,  // the frame's exchange was not open
  output logic [31:0] commit_covered,

  // EXCHANGE EVENTS
  output logic        event_valid,
  input  logic        event_ready,
  output logic [11:0] event_ctx,
  output logic        event_fail,
  output logic [3:0]  event_status,
  output logic [5:0]  event_command,
  output logic [31:0] event_covered,

  // COUNTER STROBES
  output logic        block_good,
  output logic        block_bad
);

  localparam logic [3:0] STATUS_GOOD      = 4'd0;
  localparam logic [3:0] STATUS_BLOCK_CRC = 4'd1;
  localparam logic [3:0] STATUS_GAP       = 4'd2;
  localparam logic [3:0] STATUS_OVERLAP   = 4'd3;
  localparam logic [3:0] STATUS_COUNT     = 4'd4;
  localparam logic [3:0] STATUS_RESOURCE  = 4'd6;

  localparam logic [1:0] CLOSED = 2'd0;
  localparam logic [1:0] OPEN   = 2'd1;
  localparam logic [1:0] FAILED = 2'd2;
  localparam logic [1:0] DONE   = 2'd3;

  localparam int FRAMES   = 4;    // staged frames awaiting a verdict
  localparam int EVENTS   = 4;
  localparam int COMMITS  = 2;

  typedef logic [22:0] offset_t;  // stream offset in words

  typedef struct packed {
    logic [11:0] ctx;
    offset_t     start;
    offset_t     stop;
    offset_t     total;
    logic        mismatch;
    logic [9:0]  entries;         // excluding the last entry when it took a new place
    logic        last_new;
    logic [5:0]  first_command;
    logic [5:0]  last_command;    // command holding the word after the frame
  } frame_t;

  typedef struct packed {
    logic        complete;        // holds all L + 1 words
    logic [7:0]  block;
    logic [5:0]  command;
    logic [14:0] block_words;
    logic [9:0]  words;
    logic [31:0] value;
  } entry_t;

  typedef logic [3:0] epoch_t;    // incarnation of a context, counted at each open

  typedef struct packed {
    logic        valid;
    epoch_t      epoch;
    logic [19:0] key;
  } record_tag_t;

  typedef struct packed {
    logic [31:0] syndrome;
    logic [14:0] words;
  } record_sum_t;

  localparam int WAYS     = 8;
  localparam int TAG_BITS = $bits(record_tag_t);
  localparam int WAY_BITS = 27;   // three 9-bit EBR bytes, so each way has its own write enables

  typedef logic [WAYS*WAY_BITS-1:0] tag_row_t;

  typedef struct packed {
    logic [1:0]  state;
    offset_t     mark;
    logic [5:0]  command;
    epoch_t      epoch;
    logic        dirty;           // an earlier incarnation may have left records
  } exchange_t;

  typedef struct packed {
    logic [11:0] ctx;
    logic        fail;
    logic [3:0]  status;
    logic [5:0]  command;
    offset_t     covered;
  } event_t;

  typedef struct packed {
    logic        accepted;
    logic        dropped;
    offset_t     covered;
  } commit_t;

  // The port reset is registered here and fans out from this flop. It takes
  // effect one cycle after port_rst and ends one cycle after it.
  logic reset;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) reset <= 1'b1;
    else     reset <= port_rst;
  end

  function automatic logic [5:0] record_set(logic [11:0] ctx, logic [7:0] block);
    return block[5:0] ^ ctx[5:0] ^ {1'b0, ctx[10:6]};
  endfunction

  // ==========================================================================
  // SEGMENT CRC ENGINE
  // ==========================================================================

  logic        init_busy;
  logic        frame_full;
  logic        staging_room;

  logic        current_valid;
  logic        current_beats_done;
  frame_t      current;
  logic        current_have_first;

  logic        in_segment;
  logic [31:0] crc_value;

  logic        done_valid;
  logic [7:0]  done_block;
  logic [5:0]  done_command;
  logic        done_command_end;
  logic [14:0] done_block_words;
  logic [9:0]  done_words;
  logic [14:0] done_distance;
  logic        done_long;
  logic        done_frame_end;

  logic        advance_start;
  logic        advance_busy;
  logic        advance_done;
  logic [31:0] advance_result;
  logic        advance_pending;

  // beat register between the input and the CRC step
  logic        beat_valid;
  logic        beat_take;
  logic        beat_continue;      // not a segment's first beat: the step uses crc_value
  logic [31:0] beat_term;          // the step's data and start-state part
  logic [7:0]  beat_block;
  logic [5:0]  beat_command;
  logic        beat_command_end;
  logic [14:0] beat_block_words;
  logic [9:0]  beat_words;
  logic [14:0] beat_distance;
  logic        beat_long;
  logic        beat_end;
  logic        beat_frame_end;

  // FRAME BEGIN INPUT
  // A frame begin waits here until the frame before it has all its beats
  // staged. Ready is registered and drops for a cycle after each transfer,
  // which one begin per frame easily allows, so no skid register is needed.
  logic        frame_in_valid;
  logic        frame_start;
  logic [11:0] frame_in_ctx;
  logic [31:0] frame_in_offset;
  logic [11:0] frame_in_bytes;
  logic        frame_in_last;
  logic [31:0] frame_in_total;
  logic [32:0] frame_stop;
  logic        frame_mismatch;

  assign frame_start = frame_in_valid && !current_valid && !frame_full;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      frame_ready    <= 1'b0;
      frame_in_valid <= 1'b0;
    end else begin
      if (frame_valid && frame_ready) frame_in_valid <= 1'b1;
      else if (frame_start) frame_in_valid <= 1'b0;
      frame_ready <= !init_busy && !frame_in_valid && !(frame_valid && frame_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_valid && frame_ready) begin
      frame_in_ctx    <= frame_ctx;
      frame_in_offset <= frame_offset;
      frame_in_bytes  <= frame_bytes;
      frame_in_last   <= frame_last;
      frame_in_total  <= frame_total;
    end
  end

  assign frame_stop     = {1'b0, frame_in_offset} + 33'(frame_in_bytes);
  assign frame_mismatch = frame_stop > {1'b0, frame_in_total}
                       || (frame_in_last != (frame_stop == {1'b0, frame_in_total}))
                       || frame_in_total[31:25] != '0;

  // SEGMENT BEAT INPUT, skid buffer
  typedef struct packed {
    logic [7:0]  block;
    logic [5:0]  command;
    logic        command_end;
    logic [14:0] block_words;
    logic [14:0] start;
    logic [9:0]  words;
    logic        trailer;
    logic [63:0] data;
    logic [1:0]  mask;
    logic        segment_end;
    logic        frame_end;
  } beat_in_t;

  beat_in_t    seg_in;
  beat_in_t    seg_main;
  beat_in_t    seg_skid;
  logic        seg_main_valid;
  logic        seg_skid_valid;
  logic        seg_fire;
  logic        seg_take;
  logic        seg_main_free;

  always_comb begin
    seg_in.block       = seg_block;
    seg_in.command     = seg_command;
    seg_in.command_end = seg_command_end;
    seg_in.block_words = seg_block_words;
    seg_in.start       = seg_start;
    seg_in.words       = seg_words;
    seg_in.trailer     = seg_trailer;
    seg_in.data        = seg_data;
    seg_in.mask        = seg_mask;
    seg_in.segment_end = seg_end;
    seg_in.frame_end   = seg_frame_end;
  end

  // While an advance runs, beats go on but no segment may end, so that no
  // other entry is written when the advance result is, and the frame that
  // waits for the result stays the newest one in the frame queue.
  assign beat_take     = beat_valid && current_valid && !current_beats_done && staging_room
                      && !(beat_end && (advance_start || advance_pending));
  assign seg_fire      = seg_valid && seg_ready;
  assign seg_take      = seg_main_valid && !init_busy && (!beat_valid || beat_take);
  assign seg_main_free = !seg_main_valid || seg_take;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      seg_ready      <= 1'b0;
      seg_main_valid <= 1'b0;
      seg_skid_valid <= 1'b0;
    end else begin
      if (seg_main_free) begin
        seg_main_valid <= seg_skid_valid || seg_fire;
        seg_skid_valid <= 1'b0;
      end else if (seg_fire) begin
        seg_skid_valid <= 1'b1;
      end
      seg_ready <= !init_busy && !(seg_skid_valid && !seg_main_free)
                && !(seg_fire && !seg_main_free);
    end
  end

  always_ff @(posedge clk) begin
    if (seg_main_free) seg_main <= seg_skid_valid ? seg_skid : seg_in;
    if (seg_fire && !seg_main_free) seg_skid <= seg_in;
  end

  // INPUT BEAT
  // The step is linear, so the part that depends only on the beat is computed
  // here, a cycle ahead of the part that depends on crc_value. That keeps the
  // start-state choice and the 64-bit data XOR out of the one-cycle CRC loop.

  localparam logic [31:0] TERM_INIT      = step64(INIT, 64'h0);
  localparam logic [31:0] TERM_PRE_IMAGE = step64(PRE_IMAGE, 64'h0);

  logic        input_first;
  logic        input_single;
  logic [31:0] input_word0;
  logic [31:0] input_word1;
  logic [31:0] input_term;
  logic        input_pad;
  logic [14:0] input_remaining;
  logic [14:0] input_consumed;

  always_comb begin
    input_first  = !in_segment;
    input_single = input_first && seg_main.mask != 2'b11;
    input_word0  = seg_main.mask[0] && !input_single ? seg_main.data[31:0] : 32'h0;
    if (input_single)
      input_word1 = seg_main.mask[0] ? seg_main.data[31:0] : seg_main.data[63:32];
    else
      input_word1 = seg_main.mask[1] ? seg_main.data[63:32] : 32'h0;

    // A block's first segment starts from INIT. When its first word is alone it
    // is preceded by a zero word, so it starts from the state one word earlier.
    input_term = step64(32'h0, {input_word1, input_word0});
    if (input_first && seg_main.start == '0 && !seg_main.trailer)
      input_term ^= input_single ? TERM_PRE_IMAGE : TERM_INIT;

    // A last beat holding only word 0 is padded with a zero word, which the
    // advance takes back by going one word less.
    input_pad       = !input_first && seg_main.mask == 2'b01;
    input_remaining = seg_main.block_words - seg_main.start;
    input_consumed  = 15'(seg_main.words) + 15'(input_pad);
  end

  always_ff @(posedge clk) begin
    if (seg_take) begin
      beat_continue    <= !input_first;
      beat_term        <= input_term;
      beat_block       <= seg_main.block;
      beat_command     <= seg_main.command;
      beat_command_end <= seg_main.command_end;
      beat_block_words <= seg_main.block_words;
      beat_words       <= seg_main.words;
      beat_distance    <= input_remaining + 15'd1 - input_consumed;
      beat_long        <= input_remaining > input_consumed;
      beat_end         <= seg_main.segment_end;
      beat_frame_end   <= seg_main.frame_end;
    end
  end

  // CRC STEP
  always_ff @(posedge clk) begin
    if (beat_take) begin
      crc_value <= (beat_continue ? step64(crc_value, 64'h0) : 32'h0) ^ beat_term;
      if (beat_end) begin
        done_block       <= beat_block;
        done_command     <= beat_command;
        done_command_end <= beat_command_end;
        done_block_words <= beat_block_words;
        done_words       <= beat_words;
        done_distance    <= beat_distance;
        done_long        <= beat_long;
        done_frame_end   <= beat_frame_end;
      end
    end
  end

  // A segment that ends exactly at its block's data end needs one zero word,
  // which is a fixed step. Longer distances only occur at a frame's end.
  assign advance_start = done_valid && done_long;

  crc_advance advance (
    .clk    (clk),
    .reset  (reset),
    .start  (advance_start),
    .value  (crc_value),
    .words  (done_distance),
    .busy   (advance_busy),
    .done   (advance_done),
    .result (advance_result)
  );

  // ENTRY MERGE
  // Consecutive results of one block within a frame (its data and its
  // trailer) are folded into one staging entry by rewriting the last one.
  // Each result is registered first, with the words it still lacks for a
  // complete block, so that the merge only adds, compares and selects.
  // A segment that needs the advance ends its frame in the middle of a block,
  // so it is alone in its entry and never merged. Its entry is written at
  // once with the value still unadvanced, which ends the frame and lets the
  // next one begin, and is written again with the advanced value.

  logic        result_valid;
  entry_t      result;
  logic        result_command_end;
  logic        result_frame_end;
  logic        entry_valid;
  entry_t      entry;
  logic [14:0] entry_needed;      // words missing from a complete block
  logic        entry_command_end;
  logic        entry_frame_end;
  logic        entry_advanced;    // written again when the advance ends
  entry_t      advance_entry;
  logic [8:0]  advance_address;
  logic        last_valid;
  entry_t      last_entry;
  logic [9:0]  last_address;
  logic        entry_merge;
  entry_t      entry_written;

  logic [9:0]  staging_write_pointer;
  logic [9:0]  staging_read_pointer;
  logic        staging_write;
  logic [8:0]  staging_write_address;
  entry_t      staging_write_data;

  always_comb begin
    result_valid       = 1'b0;
    result             = '0;
    result_command_end = 1'b0;
    result_frame_end   = 1'b0;
    if (done_valid) begin
      result_valid       = 1'b1;
      result_command_end = done_command_end;
      result             = '{1'b0, done_block, done_command, done_block_words, done_words,
                             done_distance[0] ? step32(crc_value, 32'h0) : crc_value};
      result_frame_end   = done_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    entry             <= result;
    entry_needed      <= result.block_words + 15'd1 - 15'(result.words);
    entry_command_end <= result_command_end;
    entry_frame_end   <= result_frame_end;
    entry_advanced    <= done_long;
    if (entry_valid && entry_advanced) begin
      advance_entry   <= entry_written;
      advance_address <= staging_write_pointer[8:0];
    end
  end

  always_comb begin
    entry_merge   = last_valid && last_entry.block == entry.block;
    entry_written = entry;
    if (entry_merge) begin
      entry_written.words    = last_entry.words + entry.words;
      entry_written.value    = last_entry.value ^ entry.value;
      entry_written.complete = 15'(last_entry.words) == entry_needed;
    end else begin
      entry_written.complete = entry_needed == '0;
    end

    staging_write         = entry_valid || advance_done;
    staging_write_address = entry_merge ? last_address[8:0] : staging_write_pointer[8:0];
    staging_write_data    = entry_written;
    if (advance_done) begin
      staging_write_address    = advance_address;
      staging_write_data       = advance_entry;
      staging_write_data.value = advance_result;
    end
  end

  // Registered, so it lags by a cycle; the margin covers entries still in flight.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) staging_room <= 1'b0;
    else       staging_room <= staging_write_pointer - staging_read_pointer < 10'd500;
  end

  // frame queue
  frame_t              frames [FRAMES];
  logic [1:0]          frame_head;
  logic [1:0]          frame_tail;
  logic [2:0]          frame_count;
  logic                frame_push;
  logic                frame_pop;
  frame_t              frame_pushed;

  frame_t              frame_head_item;

  logic                frame_ready_to_commit;

  // The newest frame may still wait for its advanced entry.
  assign frame_full            = frame_count == 3'(FRAMES);
  assign frame_ready_to_commit = frame_count > 3'(advance_pending);
  assign frame_head_item = frames[frame_head];

  always_comb begin
    frame_push   = entry_valid && entry_frame_end;
    frame_pushed = current;
    frame_pushed.last_new = !entry_merge;
    frame_pushed.last_command = entry.command + 6'(entry_command_end);
    if (!current_have_first) frame_pushed.first_command = entry.command;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      current_valid         <= 1'b0;
      current_beats_done    <= 1'b0;
      current_have_first    <= 1'b0;
      current               <= '0;
      in_segment            <= 1'b0;
      beat_valid            <= 1'b0;
      done_valid            <= 1'b0;
      entry_valid           <= 1'b0;
      advance_pending       <= 1'b0;
      last_valid            <= 1'b0;
      last_entry            <= '0;
      last_address          <= '0;
      staging_write_pointer <= '0;
      frame_tail            <= '0;
    end else begin
      if (frame_start) begin
        current_valid      <= 1'b1;
        current_beats_done <= 1'b0;
        current_have_first <= 1'b0;
        current.ctx        <= frame_in_ctx;
        current.start      <= frame_in_offset[24:2];
        current.stop       <= frame_stop[24:2];
        current.total      <= frame_in_total[24:2];
        current.mismatch   <= frame_mismatch;
        current.entries    <= '0;
      end

      if (seg_take) begin
        beat_valid <= 1'b1;
        in_segment <= !seg_main.segment_end;
      end else if (beat_take) begin
        beat_valid <= 1'b0;
      end

      done_valid  <= beat_take && beat_end;
      entry_valid <= result_valid;
      if (beat_take && beat_frame_end) current_beats_done <= 1'b1;

      if (advance_start) advance_pending <= 1'b1;
      if (advance_done) advance_pending <= 1'b0;

      if (entry_valid) begin
        if (!current_have_first) begin
          current.first_command <= entry.command;
          current_have_first    <= 1'b1;
        end
        if (!entry_merge) begin
          current.entries       <= current.entries + 10'd1;
          last_address          <= staging_write_pointer;
          staging_write_pointer <= staging_write_pointer + 10'd1;
        end
        last_valid <= !entry_frame_end;
        last_entry <= entry_written;
        if (entry_frame_end) begin
          current_valid <= 1'b0;
          frame_tail    <= frame_tail + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_push) frames[frame_tail] <= frame_pushed;
  end

  // STAGING BUFFER
  // No table here is read at an address in the cycle it is written where the
  // read data is then used. no_rw_check tells synthesis so, which saves the
  // read-first bypass logic behind the EBR outputs.
  (* no_rw_check *) entry_t staging [512];
  logic [8:0]  staging_read_address;
  entry_t      staging_read_data;

  always_ff @(posedge clk) begin
    if (staging_write) staging[staging_write_address] <= staging_write_data;
    staging_read_data <= staging[staging_read_address];
  end

  // ==========================================================================
  // COMMIT
  // ==========================================================================

  typedef enum logic [4:0] {
    INIT_TABLES,
    IDLE,
    EXCHANGE_READ,
    EXCHANGE_WAIT,
    CHECK,
    ENTRY,
    RECORD_READ,
    RECORD_PICK,
    RECORD_SEARCH,
    RECORD_DECIDE,
    RECORD_WRITE,
    COVER,
    MERGE_LOOK,
    MERGE,
    FINISH,
    EXPIRE_READ,
    EXPIRE_WAIT,
    EXPIRE_TAKE,
    EXPIRE,
    INSERT,
    CONTROL_WAIT,
    CONTROL_TAKE,
    SCAN,
    CONTROL_WRITE
  } commit_state_t;

  commit_state_t state;

  frame_t      work;               // frame being committed

  // exchange table
  (* no_rw_check *) exchange_t exchanges [2048];
  logic        exchange_write;
  logic [10:0] exchange_write_address;
  exchange_t   exchange_write_data;
  logic [10:0] exchange_read_address;
  exchange_t   exchange_read_data;
  exchange_t   exchange_taken;
  logic        exchange_open;
  logic        exchange_behind;   // the frame starts below the mark

  // The frame checks are taken straight from the RAM output into registers,
  // so that CHECK only combines flags.
  always_ff @(posedge clk) begin
    if (exchange_write) exchanges[exchange_write_address] <= exchange_write_data;
    exchange_read_data <= exchanges[exchange_read_address];
    exchange_taken     <= exchange_read_data;
    exchange_open      <= exchange_read_data.state == OPEN;
    exchange_behind    <= work.start < exchange_read_data.mark;
  end

  // record table, 64 sets of 8 ways
  // The tags of a set's eight ways share one row, so a lookup compares them
  // all at once. Each way is padded to three EBR bytes and written alone. The
  // syndromes and word counts are read by way once the way is known.
  // Records are not cleared when their exchange ends. A way whose context is
  // no longer open, or was opened again since, counts as free.
  (* no_rw_check *) tag_row_t    record_tags [64];
  (* no_rw_check *) record_sum_t record_sums [512];
  logic        record_write;
  logic [7:0]  record_write_ways;
  logic [5:0]  record_write_set;
  logic [5:0]  record_read_set;
  record_tag_t record_write_tag;
  tag_row_t    record_row;
  tag_row_t    record_row_taken;
  logic        record_sum_write;
  logic [8:0]  record_sum_write_address;
  logic [8:0]  record_sum_read_address;
  record_sum_t record_sum_write_data;
  record_sum_t record_sum;

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++)
      if (record_write && record_write_ways[way])
        record_tags[record_write_set][way*WAY_BITS +: WAY_BITS] <= WAY_BITS'(record_write_tag);
    record_row <= record_tags[record_read_set];
    if (record_sum_write) record_sums[record_sum_write_address] <= record_sum_write_data;
    record_sum <= record_sums[record_sum_read_address];
  end

  function automatic record_tag_t row_way(tag_row_t row, int way);
    return row[way*WAY_BITS +: TAG_BITS];
  endfunction

  // fragments, one slot per link position modulo 16
  logic [15:0] fragment_valid;
  logic [3:0]  fragment_round   [16];   // link position bits 7:4
  logic [11:0] fragment_ctx     [16];
  offset_t     fragment_start   [16];
  offset_t     fragment_stop    [16];
  logic [5:0]  fragment_command [16];

  // The indexed reads of a stop and a context come from copies in distributed
  // RAM, because a 16-way mux of the flops costs more cells than the RAM. The
  // flops stay for the compares over all slots.
  (* ram_style = "distributed" *) offset_t     merge_stop [16];
  (* ram_style = "distributed" *) logic [11:0] expire_ctx [16];

  // commit registers
  logic [9:0]  work_index;         // next staging entry to read
  logic [3:0]  work_slot;
  logic        work_failed;
  logic [3:0]  work_status;
  logic [5:0]  work_fail_command;
  logic        work_insert;
  exchange_t   work_exchange;
  entry_t      work_entry;
  logic [19:0] work_key;
  logic [5:0]  work_set;
  logic [7:0]  work_arrival;
  logic        late_found;         // the exchange holds a fragment 17 or more positions back
  logic [11:0] victim_ctx;
  logic [11:0] control_target;
  logic        control_is_open;
  logic        control_held;
  logic        control_take;
  logic        control_done;
  logic        verdict_held;
  logic        verdict_held_good;
  logic        verdict_held_fail;
  logic [3:0]  verdict_held_status;
  logic [5:0]  verdict_held_command;
  logic [7:0]  verdict_held_arrival;
  logic        work_forced;        // the stream's own failure, not a good frame
  logic        verdict_pop;
  epoch_t      control_epoch;
  logic        control_dirty;
  logic        control_scan;
  exchange_t   control_entry;
  logic [9:0]  scan_index;
  logic        merge_found;
  logic [3:0]  merge_index;
  logic        overlap_found;

  // record search
  logic [3:0]  search_step;
  logic [7:0]  way_valid;
  logic [7:0]  way_context;        // context matches, except its top bit
  logic [7:0]  way_block;          // block and the top context bit match
  logic [7:0]  way_epoch;
  logic [7:0]  way_hit;
  logic [7:0]  way_free;           // known free without a look at the exchange table
  logic [2:0]  hit_way;
  logic [2:0]  free_way;
  logic        search_hit;
  logic        search_free;
  logic [2:0]  update_way;
  logic [14:0] work_needed;        // words the entry lacks for a complete block
  logic [31:0] update_syndrome;
  logic [14:0] update_words;
  logic        update_complete;
  logic        update_good;
  logic        update_words_equal;
  logic        update_low_equal;   // halves of the syndrome check
  logic        update_high_equal;
  record_tag_t update_tag;

  // output queues
  event_t      events [EVENTS];
  logic [1:0]  event_head;
  logic [1:0]  event_tail;
  logic [2:0]  event_count;
  logic        event_push;
  event_t      event_pushed;
  commit_t     commits [COMMITS];
  logic        commit_head;
  logic        commit_tail;
  logic [1:0]  commit_count;
  logic        commit_push;
  commit_t     commit_pushed;

  logic        output_room;
  assign output_room = event_count <= 3'(EVENTS - 2) && commit_count < 2'(COMMITS);

  // An abort accepted while a commit of its context runs is served after that
  // commit. No event of the context may leave after the acceptance, because
  // the command unit can reopen the tag as soon as the abort is accepted, so
  // the commit's event is not pushed and queued ones are dropped.
  function automatic logic aborting(input logic [11:0] ctx);
    return control_held && !control_is_open && control_target == ctx;
  endfunction

  // fragment searches
  logic [15:0] fragment_overlap;
  logic [15:0] fragment_next;
  logic [3:0]  fragment_next_index;
  logic [11:0] fragment_key;
  logic [15:0] fragment_match;

  // One registered context match serves every search. Its key is the victim
  // in the cycle before EXPIRE, the control target in the cycles before
  // CONTROL_TAKE and CONTROL_WRITE, and the frame's context otherwise. work
  // changes only in IDLE and the fragment contexts only in INSERT, and
  // neither is followed at once by a state that reads the match.
  always_comb begin
    fragment_key = work.ctx;
    if (state == EXPIRE_TAKE)                        fragment_key = victim_ctx;
    else if (state == CONTROL_WAIT || state == SCAN) fragment_key = control_target;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) fragment_match[i] <= fragment_ctx[i] == fragment_key;
  end

  // A fragment is late for this frame when its position is at or before the
  // frame's position minus 17. Slot i holds position {round, i}, so only the
  // round bits are subtracted, with the borrow of the slot index.
  logic [15:0] fragment_late;
  logic [7:0]  late_bound;

  function automatic logic round_late(logic [7:0] bound, logic [3:0] round, logic [3:0] slot);
    return 4'(bound[7:4] - round - 4'(bound[3:0] < slot)) < 4'd8;
  endfunction

  assign late_bound = work_arrival - 8'd17;

  always_comb
    for (int i = 0; i < 16; i++)
      fragment_late[i] = round_late(late_bound, fragment_round[i], 4'(i));

  // At most one fragment of an exchange starts at its mark, because fragments
  // never overlap, so the index is an OR of the matches and needs no priority.
  always_comb begin
    fragment_next_index = '0;
    for (int i = 0; i < 16; i++) begin
      fragment_overlap[i]    = fragment_valid[i] && fragment_match[i]
                            && work.start < fragment_stop[i] && fragment_start[i] < work.stop;
      fragment_next[i]       = fragment_valid[i] && fragment_match[i]
                            && fragment_start[i] == work_exchange.mark;
      fragment_next_index   |= fragment_next[i] ? 4'(i) : 4'd0;
    end
  end

  // WAY FLAGS
  // The compares with the tag row are registered in RECORD_READ, because the
  // row comes straight from the EBR output. A record of the frame's own
  // exchange is live exactly when its epoch is the exchange's current one,
  // as the exchange is open. Whether a way of another context is free needs
  // that context's exchange entry, which the slow search below reads only
  // when no way is known to be free.
  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      record_tag_t tag;
      tag = row_way(record_row, way);
      way_valid[way]   <= tag.valid;
      way_context[way] <= tag.key[18:8] == work.ctx[10:0];
      way_block[way]   <= {tag.key[19], tag.key[7:0]} == {work.ctx[11], work_key[7:0]};
      way_epoch[way]   <= tag.epoch == work_exchange.epoch;
    end
  end

  assign way_hit  = way_valid & way_context & way_block & way_epoch;
  assign way_free = ~way_valid | (way_context & ~way_epoch);

  // A key is live in at most one way, so the hit index is an OR of the flags.
  always_comb begin
    hit_way  = '0;
    free_way = '0;
    for (int way = 0; way < WAYS; way++) hit_way |= way_hit[way] ? 3'(way) : 3'd0;
    for (int way = WAYS - 1; way >= 0; way--) if (way_free[way]) free_way = 3'(way);
  end

  // The sum comes straight from the EBR output in RECORD_DECIDE, so only the
  // compares are registered there, the syndrome in two halves, and they are
  // combined in RECORD_WRITE. That takes the AND of the halves and the hit off
  // the path behind the EBR. update_good is only read with update_complete.
  assign update_complete = search_hit && update_words_equal;
  assign update_good     = update_low_equal && update_high_equal;
  assign update_tag      = {!update_complete, work_exchange.epoch, work_key};

  // The row read stays on the set of the entry in hand, so this copy holds
  // its tags from RECORD_PICK to RECORD_WRITE. SCAN writes each row back two
  // cycles after reading it.
  always_ff @(posedge clk) record_row_taken <= record_row;

  // slow search step: the way whose exchange entry was read two cycles earlier
  logic [2:0]  slow_way;
  logic        slow_free;

  logic        taken_valid [WAYS];
  epoch_t      taken_epoch [WAYS];
  logic [11:0] taken_ctx   [WAYS];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      record_tag_t tag;
      tag              = row_way(record_row_taken, way);
      taken_valid[way] = tag.valid;
      taken_epoch[way] = tag.epoch;
      taken_ctx[way]   = tag.key[19:8];
    end
    slow_way  = 3'(search_step - 4'd2);
    slow_free = exchange_taken.state != OPEN || exchange_taken.epoch != taken_epoch[slow_way];
  end

  // judgments and failures
  logic        entry_good;        // syndrome equals the residue
  logic        entry_last;
  logic        entry_load;        // take the next staged entry into work_entry
  logic        judge_now;
  logic        judge_bad;
  logic        fail_now;
  logic [3:0]  fail_status;
  logic [5:0]  fail_command;
  commit_state_t entry_next;

  always_comb begin
    judge_now = (state == ENTRY && work_entry.complete) || (state == RECORD_WRITE && update_complete);
    judge_bad = state == ENTRY ? work_entry.complete && !entry_good
                               : state == RECORD_WRITE && update_complete && !update_good;

    fail_now     = judge_bad;
    fail_status  = STATUS_BLOCK_CRC;
    fail_command = work_entry.command;
    if (state == CHECK && exchange_open) begin
      fail_command = work.first_command;
      if (late_found) begin
        fail_now     = 1'b1;
        fail_status  = STATUS_GAP;
        fail_command = exchange_taken.command;
      end else if (work_forced) begin
        fail_now    = 1'b1;
        fail_status = work_status;
        if (work_status != STATUS_COUNT || work.start >= work.total)
          fail_command = work_fail_command;
      end else if (work.mismatch) begin
        fail_now    = 1'b1;
        fail_status = STATUS_COUNT;
      end else if (exchange_behind || overlap_found) begin
        fail_now    = 1'b1;
        fail_status = STATUS_OVERLAP;
      end
    end
    if (state == RECORD_WRITE && !search_hit && !search_free) begin
      fail_now    = 1'b1;
      fail_status = STATUS_RESOURCE;
    end

    // The rest of a frame is dropped once its exchange has failed.
    if (entry_last || fail_now) entry_next = COVER;
    else                        entry_next = ENTRY;

    entry_load = (state == CHECK && exchange_open && !fail_now)
              || (state == ENTRY && work_entry.complete && entry_next == ENTRY)
              || (state == RECORD_WRITE && entry_next == ENTRY);
  end

  // OPEN AND ABORT ENTRY
  // The entry is written in CONTROL_TAKE straight from the exchange read,
  // unless an open must first scan for records of an earlier life.
  always_comb begin
    control_dirty = exchange_taken.dirty || exchange_taken.state == OPEN
                 || exchange_taken.state == FAILED;
    control_scan  = control_is_open && exchange_taken.epoch == '1 && control_dirty;
    control_entry = '0;
    control_entry.state = control_is_open ? OPEN : CLOSED;
    control_entry.epoch = control_is_open ? exchange_taken.epoch + 4'd1 : exchange_taken.epoch;
    control_entry.dirty = control_dirty;
    if (state == CONTROL_WRITE) begin
      control_entry.epoch = control_epoch;
      control_entry.dirty = 1'b0;
    end
  end

  // memory ports by state
  always_comb begin
    exchange_read_address = work.ctx[10:0];
    if (state == RECORD_SEARCH)
      exchange_read_address = taken_ctx[search_step[2:0]][10:0];
    if (state == EXPIRE_WAIT) exchange_read_address = victim_ctx[10:0];
    if (state == IDLE && control_held) exchange_read_address = control_target[10:0];

    staging_read_address = 9'(staging_read_pointer + work_index);

    record_read_set          = work_set;
    record_write_set         = work_set;
    record_sum_read_address  = {work_set, hit_way};
    record_sum_write_address = {work_set, update_way};
    if (state == SCAN) begin
      record_read_set  = scan_index[5:0];
      record_write_set = 6'(scan_index - 10'd2);
    end
    if (state == INIT_TABLES) record_write_set = scan_index[5:0];
  end

  logic [10:0] init_index;

  always_comb begin
    exchange_write         = 1'b0;
    exchange_write_address = work.ctx[10:0];
    exchange_write_data    = work_exchange;
    record_write           = 1'b0;
    record_write_ways      = 8'(1) << update_way;
    record_write_tag       = update_tag;
    record_sum_write       = 1'b0;
    record_sum_write_data  = {update_syndrome, update_words};

    case (state)
      INIT_TABLES: begin
        exchange_write         = 1'b1;
        exchange_write_address = init_index;
        exchange_write_data    = '0;
        record_write           = 1'b1;
        record_write_ways      = '1;
        record_write_tag       = '0;
      end
      FINISH: begin
        exchange_write = work_exchange.state == OPEN;
        if (work_failed) exchange_write_data.state = FAILED;
        else if (work_exchange.mark == work.total) exchange_write_data.state = DONE;
      end
      EXPIRE: begin
        exchange_write              = exchange_taken.state == OPEN;
        exchange_write_address      = victim_ctx[10:0];
        exchange_write_data         = exchange_taken;
        exchange_write_data.state   = FAILED;
      end
      RECORD_WRITE: begin
        record_write     = search_hit || search_free;
        record_sum_write = search_hit || search_free;
      end
      SCAN: begin
        record_write_tag = '0;
        for (int way = 0; way < WAYS; way++)
          record_write_ways[way] = taken_valid[way] && taken_ctx[way] == control_target;
        record_write = scan_index >= 10'd2 && record_write_ways != '0;
      end
      CONTROL_TAKE: begin
        exchange_write         = !control_scan;
        exchange_write_address = control_target[10:0];
        exchange_write_data    = control_entry;
      end
      CONTROL_WRITE: begin
        exchange_write         = 1'b1;
        exchange_write_address = control_target[10:0];
        exchange_write_data    = control_entry;
      end
      default: ;
    endcase
  end

  assign init_busy = state == INIT_TABLES;

  // queue inputs
  always_comb begin
    event_push    = 1'b0;
    event_pushed  = '{work.ctx, 1'b1, work_status, work_fail_command, work_exchange.mark};
    commit_push   = 1'b0;
    commit_pushed = '{work_exchange.state == OPEN && !work_failed, work_exchange.state != OPEN,
                      work_exchange.mark};
    frame_pop     = 1'b0;
    verdict_pop   = 1'b0;
    control_done  = 1'b0;

    case (state)
      IDLE: begin
        if (!control_held && verdict_held && frame_ready_to_commit && output_room) begin
          frame_pop     = 1'b1;
          verdict_pop   = 1'b1;
          if (!verdict_held_good && !verdict_held_fail) begin
            commit_push   = 1'b1;
            commit_pushed = '{1'b0, 1'b0, '0};
          end
        end
      end
      FINISH: begin
        commit_push = 1'b1;
        if (work_exchange.state == OPEN && !aborting(work.ctx)) begin
          if (work_failed) begin
            event_push = 1'b1;
          end else if (work_exchange.mark == work.total) begin
            event_push   = 1'b1;
            event_pushed = '{work.ctx, 1'b0, STATUS_GOOD, '0, work_exchange.mark};
          end
        end
      end
      EXPIRE: begin
        event_push   = exchange_taken.state == OPEN && !aborting(victim_ctx);
        event_pushed = '{victim_ctx, 1'b1, STATUS_GAP, exchange_taken.command,
                         exchange_taken.mark};
      end
      CONTROL_TAKE:  control_done = !control_scan;
      CONTROL_WRITE: control_done = 1'b1;
      default: ;
    endcase
  end

  // VERDICT AND CONTROL INPUTS
  // Each is held in a register until served. Ready comes from a flop, so it
  // stays low for a cycle after each transfer. A control is accepted when the
  // register is free, ahead of its table work. IDLE serves it before any
  // frame, so every frame whose verdict comes after the acceptance sees it.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      verdict_ready     <= 1'b0;
      verdict_held      <= 1'b0;
      verdict_held_good <= 1'b0;
      verdict_held_fail <= 1'b0;
      control_ready     <= 1'b0;
      control_held      <= 1'b0;
    end else begin
      if (verdict_valid && verdict_ready) begin
        verdict_held      <= 1'b1;
        verdict_held_good <= verdict_good;
        verdict_held_fail <= verdict_fail;
      end else if (verdict_pop) begin
        verdict_held <= 1'b0;
      end
      verdict_ready <= !init_busy && !verdict_held && !(verdict_valid && verdict_ready);

      if (control_take) control_held <= 1'b1;
      else if (control_done) control_held <= 1'b0;
      control_ready <= !init_busy && !control_take && !(control_held && !control_done);
    end
  end

  assign control_take = control_valid && control_ready;

  always_ff @(posedge clk)
    if (verdict_valid && verdict_ready) begin
      verdict_held_status  <= verdict_status;
      verdict_held_command <= verdict_command;
      verdict_held_arrival <= verdict_arrival;
    end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state                <= INIT_TABLES;
      init_index           <= '0;
      scan_index           <= '0;
      merge_found          <= 1'b0;
      merge_index          <= '0;
      overlap_found        <= 1'b0;
      staging_read_pointer <= '0;
      frame_head           <= '0;
      work_arrival         <= '0;
      late_found           <= 1'b0;
      fragment_valid       <= '0;
      work                 <= '0;
      work_index           <= '0;
      work_slot            <= '0;
      work_failed          <= 1'b0;
      work_forced          <= 1'b0;
      work_status          <= '0;
      work_fail_command    <= '0;
      work_insert          <= 1'b0;
      work_exchange        <= '0;
      work_entry           <= '0;
      work_key             <= '0;
      work_set             <= '0;
      victim_ctx           <= '0;
      control_target       <= '0;
      control_is_open      <= 1'b0;
      control_epoch        <= '0;
      search_step          <= '0;
      search_hit           <= 1'b0;
      search_free          <= 1'b0;
      update_way           <= '0;
      work_needed          <= '0;
      update_syndrome      <= '0;
      update_words         <= '0;
      update_words_equal   <= 1'b0;
      update_low_equal     <= 1'b0;
      update_high_equal    <= 1'b0;
      entry_good           <= 1'b0;
      entry_last           <= 1'b0;
      block_good           <= 1'b0;
      block_bad            <= 1'b0;
    end else begin
      block_good <= judge_now && !judge_bad;
      block_bad  <= judge_bad;
      if (control_take) begin
        control_target  <= control_ctx;
        control_is_open <= control_open;
      end
      if (fail_now && !work_failed) begin
        work_failed       <= 1'b1;
        work_status       <= fail_status;
        work_fail_command <= fail_command;
      end
      if (entry_load) begin
        work_entry  <= staging_read_data;
        entry_good  <= staging_read_data.value == RESIDUE;
        entry_last  <= work_index == work.entries;
        work_key    <= {work.ctx, staging_read_data.block};
        work_set    <= record_set(work.ctx, staging_read_data.block);
        work_needed <= staging_read_data.block_words + 15'd1 - 15'(staging_read_data.words);
        work_index  <= work_index + 10'd1;
      end

      case (state)
        INIT_TABLES: begin
          init_index <= init_index + 11'd1;
          scan_index <= scan_index + 10'd1;
          if (init_index == 11'd2047) begin
            scan_index <= '0;
            state      <= IDLE;
          end
        end

        IDLE: begin
          work_index  <= '0;
          work_failed <= 1'b0;
          work_insert <= 1'b0;
          if (control_held) begin
            state <= CONTROL_WAIT;
          end else if (verdict_held && frame_ready_to_commit && output_room) begin
            work              <= frame_head_item;
            work.entries      <= frame_head_item.entries + 10'(frame_head_item.last_new);
            frame_head        <= frame_head + 2'd1;
            // The stream's status and command go with the frame, because the
            // verdict register takes the next verdict before CHECK uses them.
            work_forced       <= verdict_held_fail;
            work_status       <= verdict_held_status;
            work_fail_command <= verdict_held_command;
            work_arrival      <= verdict_held_arrival;
            work_slot         <= verdict_held_arrival[3:0];
            if (verdict_held_good || verdict_held_fail) begin
              state <= EXCHANGE_READ;
            end else begin
              staging_read_pointer <= staging_read_pointer + frame_head_item.entries
                                    + 10'(frame_head_item.last_new);
            end
          end
        end

        // EXCHANGE STATE AND FRAME CHECKS
        // The staging read of the first entry is issued from EXCHANGE_WAIT on,
        // so CHECK can take it.
        EXCHANGE_READ: state <= EXCHANGE_WAIT;
        EXCHANGE_WAIT: begin
          overlap_found <= |fragment_overlap;
          late_found    <= |(fragment_valid & fragment_match & fragment_late);
          work_index    <= 10'd1;
          state         <= CHECK;
        end
        CHECK: begin
          work_exchange <= exchange_taken;
          if (!exchange_open || fail_now) state <= FINISH;
          else                            state <= ENTRY;
        end

        // STAGED ENTRIES
        // The staging reads run two entries ahead of ENTRY, so a run of whole
        // blocks is judged at one entry per cycle. An entry that needs its
        // record holds the read of the entry after it until RECORD_WRITE.
        ENTRY: begin
          if (!work_entry.complete) begin
            work_index <= work_index - 10'd1;
            state      <= RECORD_READ;
          end else if (entry_next == COVER) begin
            state <= COVER;
          end
        end

        // RECORD LOOKUP
        // The set's row of tags arrives in RECORD_READ and all eight ways are
        // compared there. The hit way's syndrome is read in RECORD_PICK. Only
        // when no way is known to be free does RECORD_SEARCH look up the
        // exchange of each way in turn.
        RECORD_READ: begin
          state <= RECORD_PICK;
        end
        RECORD_PICK: begin
          search_hit  <= |way_hit;
          search_free <= |way_free;
          update_way  <= |way_hit ? hit_way : free_way;
          search_step <= '0;
          if (|way_hit || |way_free) state <= RECORD_DECIDE;
          else                       state <= RECORD_SEARCH;
        end
        RECORD_SEARCH: begin
          search_step <= search_step + 4'd1;
          if (search_step >= 4'd2 && slow_free) begin
            search_free <= 1'b1;
            update_way  <= slow_way;
            state       <= RECORD_DECIDE;
          end
          if (search_step == 4'd9) state <= RECORD_DECIDE;
        end
        RECORD_DECIDE: begin
          update_syndrome    <= (search_hit ? record_sum.syndrome : 32'h0) ^ work_entry.value;
          update_words       <= (search_hit ? record_sum.words : 15'h0) + 15'(work_entry.words);
          update_words_equal <= record_sum.words == work_needed;
          update_low_equal   <= record_sum.syndrome[15:0] == (work_entry.value[15:0] ^ RESIDUE[15:0]);
          update_high_equal  <= record_sum.syndrome[31:16] == (work_entry.value[31:16] ^ RESIDUE[31:16]);
          work_index         <= work_index + 10'd1;
          state              <= RECORD_WRITE;
        end
        RECORD_WRITE: state <= entry_next;

        // COVERAGE
        COVER: begin
          if (!work_failed) begin
            if (work.start == work_exchange.mark) begin
              work_exchange.mark    <= work.stop;
              work_exchange.command <= work.last_command;
              state                 <= MERGE_LOOK;
            end else begin
              work_insert <= 1'b1;
              state       <= FINISH;
            end
          end else begin
            state <= FINISH;
          end
        end
        // one fragment per two cycles: compare, then take it
        MERGE_LOOK: begin
          merge_found <= |fragment_next;
          merge_index <= fragment_next_index;
          state       <= MERGE;
        end
        MERGE: begin
          if (merge_found) begin
            work_exchange.mark          <= merge_stop[merge_index];
            work_exchange.command       <= fragment_command[merge_index];
            fragment_valid[merge_index] <= 1'b0;
            state                       <= MERGE_LOOK;
          end else begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (work_failed && work_exchange.state == OPEN)
            fragment_valid <= fragment_valid & ~fragment_match;
          staging_read_pointer <= staging_read_pointer + work.entries;
          state                <= EXPIRE_READ;
        end

        // GAP: a fragment still held 16 link positions after it arrived
        EXPIRE_READ: begin
          victim_ctx <= expire_ctx[work_slot];
          if (fragment_valid[work_slot]) state <= EXPIRE_WAIT;
          else                           state <= INSERT;
        end
        EXPIRE_WAIT: state <= EXPIRE_TAKE;
        EXPIRE_TAKE: state <= EXPIRE;
        EXPIRE: begin
          fragment_valid <= fragment_valid & ~fragment_match;
          if (victim_ctx == work.ctx) work_insert <= 1'b0;
          state <= INSERT;
        end
        INSERT: begin
          if (work_insert) begin
            fragment_valid[work_slot] <= 1'b1;
          end
          state <= IDLE;
        end

        // OPEN AND ABORT
        // IDLE reads the exchange entry. An abort only closes the entry, and
        // its records go stale. An open starts a new epoch. Only when that
        // epoch comes round again on a context that may hold old records is
        // the table scanned for them before the entry is written.
        CONTROL_WAIT: state <= CONTROL_TAKE;
        CONTROL_TAKE: begin
          scan_index    <= '0;
          control_epoch <= control_entry.epoch;
          if (control_scan) begin
            state <= SCAN;
          end else begin
            fragment_valid <= fragment_valid & ~fragment_match;
            state          <= IDLE;
          end
        end
        SCAN: begin
          scan_index <= scan_index + 10'd1;
          if (scan_index == 10'd513) state <= CONTROL_WRITE;
        end
        CONTROL_WRITE: begin
          fragment_valid <= fragment_valid & ~fragment_match;
          state          <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Fragment fields carry no reset: only the valid bits say what is held.
  always_ff @(posedge clk) begin
    if (state == INSERT && work_insert) begin
      fragment_round[work_slot]   <= work_arrival[7:4];
      fragment_ctx[work_slot]     <= work.ctx;
      fragment_start[work_slot]   <= work.start;
      fragment_stop[work_slot]    <= work.stop;
      fragment_command[work_slot] <= work.last_command;
      merge_stop[work_slot]       <= work.stop;
      expire_ctx[work_slot]       <= work.ctx;
    end
  end

  // ==========================================================================
  // OUTPUT QUEUES
  // ==========================================================================

  // Each queue's head moves into an output register, so the outputs come
  // from flops. The room check counts the queues alone, which leaves the
  // output registers as spare places.
  event_t      event_out;
  commit_t     commit_out;
  logic        event_load;
  logic        commit_load;

  // An event leaves only once the commits pushed with or before it have been
  // taken, because the stream releases a frame's writes as it takes its commit
  // and a GOOD response must never overtake them.
  logic [1:0] event_wait [EVENTS];          // commits still to be taken
  logic [1:0] commits_left;
  logic       commit_taken;
  logic       event_due;

  assign commit_taken = commit_valid && commit_ready;
  assign commits_left = 2'(commit_count) + 2'(commit_valid) + 2'(commit_push) - 2'(commit_taken);
  assign event_due    = event_wait[event_head] == 2'd0;
  assign event_load  = event_count != '0 && (!event_valid || event_ready) && event_due;
  assign commit_load = commit_count != '0 && (!commit_valid || commit_ready);

  // Queued events of an aborted context are marked and leave no valid. The
  // contexts are copied beside the queue, which stays in LUT RAM.
  logic [11:0]       event_target [EVENTS];
  logic [EVENTS-1:0] event_killed;
  logic              event_drop;

  // An abort accepted in this cycle also stops the head from becoming valid
  assign event_drop = event_killed[event_head] || aborting(event_target[event_head]) ||
                      (control_take && !control_open && control_ctx == event_target[event_head]);

  always_ff @(posedge clk) begin
    for (int i = 0; i < EVENTS; i++)
      if (aborting(event_target[i]))
        event_killed[i] <= 1'b1;
    if (event_push) begin
      event_target[event_tail] <= event_pushed.ctx;
      event_killed[event_tail] <= 1'b0;
    end
    for (int i = 0; i < EVENTS; i++)
      if (commit_taken && event_wait[i] != 2'd0)
        event_wait[i] <= event_wait[i] - 2'd1;
    if (event_push)
      event_wait[event_tail] <= commits_left;
  end

  // A commit that the port streams have not taken when its context is aborted
  // loses its acceptance and counts as dropped, because they release a frame's
  // writes and count its bytes only as they take it, and an ended exchange's
  // unreleased writes are dropped. Its context is copied beside the queue, as
  // for the events.
  logic [11:0]        commit_target [COMMITS];
  logic [COMMITS-1:0] commit_killed;
  logic [11:0]        commit_out_target;

  always_ff @(posedge clk) begin
    for (int i = 0; i < COMMITS; i++)
      if (aborting(commit_target[i]))
        commit_killed[i] <= 1'b1;
    if (commit_push) begin
      commit_target[commit_tail] <= work.ctx;
      commit_killed[commit_tail] <= aborting(work.ctx);
    end
  end

  commit_t commit_at_head;
  assign commit_at_head = commits[commit_head];

  always_ff @(posedge clk) begin
    if (event_push) events[event_tail] <= event_pushed;
    if (commit_push) commits[commit_tail] <= commit_pushed;
    if (event_load) event_out <= events[event_head];
    if (commit_load) begin
      commit_out        <= commit_at_head;
      commit_out_target <= commit_target[commit_head];
      if (commit_killed[commit_head] || aborting(commit_target[commit_head])) begin
        commit_out.accepted <= 1'b0;
        commit_out.dropped  <= commit_at_head.dropped || commit_at_head.accepted;
      end
    end else if (aborting(commit_out_target)) begin
      commit_out.accepted <= 1'b0;
      commit_out.dropped  <= commit_out.dropped || commit_out.accepted;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      event_head   <= '0;
      event_tail   <= '0;
      event_count  <= '0;
      event_valid  <= 1'b0;
      commit_head  <= '0;
      commit_tail  <= '0;
      commit_count <= '0;
      commit_valid <= 1'b0;
      frame_count  <= '0;
    end else begin
      if (event_push) event_tail <= event_tail + 2'd1;
      if (event_load) event_head <= event_head + 2'd1;
      event_count <= event_count + 3'(event_push) - 3'(event_load);
      if (event_load) event_valid <= !event_drop;
      else if (event_ready) event_valid <= 1'b0;

      if (commit_push) commit_tail <= !commit_tail;
      if (commit_load) commit_head <= !commit_head;
      commit_count <= commit_count + 2'(commit_push) - 2'(commit_load);
      if (commit_load) commit_valid <= 1'b1;
      else if (commit_ready) commit_valid <= 1'b0;

      frame_count <= frame_count + 3'(frame_push) - 3'(frame_pop);
    end
  end

  assign event_ctx       = event_out.ctx;
  assign event_fail      = event_out.fail;
  assign event_status    = event_out.status;
  assign event_command   = event_out.command;
  assign event_covered   = {7'h0, event_out.covered, 2'b00};

  assign commit_accepted = commit_out.accepted;
  assign commit_dropped  = commit_out.dropped;
  assign commit_covered  = {7'h0, commit_out.covered, 2'b00};

  // ==========================================================================
  // SIMULATION CHECKS
  // ==========================================================================

`ifndef SYNTHESIS
  // The checks start when the reset is first released. Before that the state
  // is whatever power-up left, which is never used because the reset is
  // asserted from the first clock edge.
  bit checks_armed;

  initial checks_armed = 1'b0;
  always @(negedge reset) checks_armed <= 1'b1;

  // The registered context match must equal the live one wherever it is used.
  always_ff @(posedge clk) if (checks_armed) begin
    if (state == EXCHANGE_WAIT || state == MERGE_LOOK || state == FINISH) begin
      for (int i = 0; i < 16; i++)
        assert (fragment_match[i] == (fragment_ctx[i] == work.ctx))
          else $error("stale fragment match in slot %0d", i);
      assert ($onehot0(fragment_next)) else $error("two fragments start at the mark");
    end
    if (state == EXPIRE)
      for (int i = 0; i < 16; i++)
        assert (fragment_match[i] == (fragment_ctx[i] == victim_ctx))
          else $error("stale victim match in slot %0d", i);
    if (state == CONTROL_TAKE || state == CONTROL_WRITE)
      for (int i = 0; i < 16; i++)
        assert (fragment_match[i] == (fragment_ctx[i] == control_target))
          else $error("stale control match in slot %0d", i);
    if (entry_valid && entry_advanced)
      assert (!entry_merge) else $error("advanced entry merged into the one before it");
    if (advance_done)
      assert (!entry_valid) else $error("advance result and entry written together");
    if (state == RECORD_PICK)
      assert ($onehot0(way_hit)) else $error("record key live in two ways of set %0d", work_set);
  end
`endif

endmodule
