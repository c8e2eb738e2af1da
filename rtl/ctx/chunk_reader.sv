// Walker chunk read: the index entry, then the 16 descriptors of the chunk it names.
module chunk_reader #(
  parameter int POOL_CHUNKS = 27648
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        port_rst_next,     // port_rst a cycle ahead, for the ready and valid flops

  input  logic        read_valid,
  output logic        read_ready,
  input  logic [11:0] read_ctx,
  input  logic [3:0]  read_entry,

  output logic        data_valid,
  input  logic        data_ready,
  output logic [63:0] data,
  output logic        data_error,
  output logic        data_last,

  output logic        sram_valid,
  input  logic        sram_ready,
  output logic [18:0] sram_item,
  input  logic        return_valid,
  input  logic [63:0] return_data,
  input  logic        return_error
);

  localparam logic [18:0] INDEX_ITEM_BASE = 19'h04000;
  localparam logic [18:0] POOL_ITEM_BASE  = 19'h14000;

  typedef enum logic [2:0] { IDLE, ENTRY, ENTRY_WAIT, DESCRIPTORS, BAD_CHUNK, DRAIN } state_t;
  state_t      state;
  logic [11:0] ctx;
  logic [3:0]  entry;
  logic [14:0] chunk;
  logic [3:0]  issued;
  logic [3:0]  last_descriptor;       // count_minus_1 of the index entry
  logic [4:0]  outstanding;
  logic        discard;

  // BUFFER
  // Room for a whole chunk, and for every read still due, is held before the
  // entry read goes out, so returns from the SRAM are never refused. The buffer
  // is a block RAM, and its output is registered once more as the head, so that
  // the walker's logic does not start at the block RAM's clock-to-out. The buffer
  // never holds 32 items, so equal pointers mean empty, and an item is read at
  // the earliest a cycle after its write.
  (* ram_style = "block", no_rw_check *) logic [69:0] buffer [32];
  logic [4:0]  write_pointer, read_pointer;
  logic [4:0]  stored;                 // items in the block RAM
  logic        push, pop, fetch, advance, consume;
  logic [69:0] push_item;
  logic [69:0] fetched;
  logic [64:0] head;
  logic        fetched_valid, head_valid;
  logic [4:0]  beats_out;
  logic [4:0]  beats_in;               // beat of the chunk that the head takes next
  logic [4:0]  stored_left;            // descriptors of that chunk still in the buffer

  // Descriptors past the end of a shorter list were never written, so they are
  // not read. The index entry is stored with the number of descriptors that
  // follow it, and zero items stand in for the rest as the head is loaded.
  logic bad_entry;
  logic entry_return;
  logic [4:0] entry_items;
  assign bad_entry = return_error || return_data[14:0] >= 15'(POOL_CHUNKS);
  assign entry_return = state == ENTRY_WAIT && outstanding == 5'd1;
  assign entry_items = bad_entry ? 5'd16 : 5'(return_data[54:51]) + 5'd1;

  always_comb begin
    push = 1'b0;
    push_item = {entry_return ? entry_items : 5'd0, return_error, return_data};
    if (return_valid && !discard)
      push = 1'b1;
    else if (state == BAD_CHUNK) begin
      push = 1'b1;
      push_item = {5'd0, 1'b1, 64'd0};
    end
  end

  logic zero_beat;
  assign zero_beat = beats_in != 5'd0 && stored_left == 5'd0;
  assign pop = data_valid && data_ready;
  assign advance = (fetched_valid || zero_beat) && (!head_valid || pop);
  assign consume = advance && !zero_beat;
  assign fetch = write_pointer != read_pointer && (!fetched_valid || consume);
  assign {data_error, data} = head;
  assign data_last = beats_out == 5'd16;

  always_ff @(posedge clk)
    if (push)
      buffer[write_pointer] <= push_item;

  always_ff @(posedge clk)
    if (fetch)
      fetched <= buffer[read_pointer];

  always_ff @(posedge clk)
    if (advance)
      head <= zero_beat ? 65'd0 : fetched[64:0];

  // HANDSHAKE FLOPS
  // read_ready and data_valid are registered from the next values of what
  // they depend on, so that both leave the unit straight from flops.
  logic drain_done, discard_next, head_valid_next;
  logic [4:0] outstanding_next;
  logic       holding;

  // The next chunk's entry read may go out while descriptors of the last one are
  // still due. Returns come in issue order, so the entry is the return that
  // leaves nothing outstanding in ENTRY_WAIT.
  assign outstanding_next = outstanding + 5'(sram_valid && sram_ready) - 5'(return_valid);

  assign drain_done = (state == DRAIN || (discard && state == IDLE)) && outstanding == 0 && !return_valid;
  assign holding = stored != 0 || fetched_valid || head_valid || beats_in != 0;

  // Items stored or still due, kept as one count so that the ready flop
  // compares a register. No read is issued in IDLE, so the count can only fall
  // there, and the ready flop need not wait for the SRAM grant. 17 items of the
  // new chunk must fit beside the 31 the buffer holds at most.
  logic [5:0] held;

  always_comb begin
    discard_next = discard;
    if (port_rst && state != DRAIN && (state != IDLE || holding || outstanding != 0))
      discard_next = 1'b1;
    if (drain_done)
      discard_next = 1'b0;
    head_valid_next = head_valid;
    if (advance)
      head_valid_next = 1'b1;
    else if (pop)
      head_valid_next = 1'b0;
    if (drain_done)
      head_valid_next = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_ready <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_ready <= state == IDLE && !(read_valid && read_ready) && held <= 6'd14 && !port_rst_next;
      data_valid <= head_valid_next && !discard_next && !port_rst_next;
    end

  // SRAM REQUESTS
  assign sram_valid = state == ENTRY || state == DESCRIPTORS;
  assign sram_item = state == ENTRY ? INDEX_ITEM_BASE + {3'd0, ctx, entry}
                                    : POOL_ITEM_BASE + {chunk, issued};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      held <= '0;
      fetched_valid <= 1'b0;
      head_valid <= 1'b0;
      outstanding <= '0;
      discard <= 1'b0;
      issued <= '0;
      beats_out <= '0;
      beats_in <= '0;
      stored_left <= '0;
    end else begin
      write_pointer <= write_pointer + 5'(push);
      read_pointer <= read_pointer + 5'(fetch);
      stored <= stored + 5'(push) - 5'(fetch);
      if (fetch)
        fetched_valid <= 1'b1;
      else if (consume)
        fetched_valid <= 1'b0;
      if (advance) begin
        beats_in <= beats_in == 5'd16 ? 5'd0 : beats_in + 5'd1;
        if (beats_in == 5'd0)
          stored_left <= fetched[69:65];
        else if (!zero_beat)
          stored_left <= stored_left - 5'd1;
      end
      if (advance)
        head_valid <= 1'b1;
      else if (pop)
        head_valid <= 1'b0;
      outstanding <= outstanding_next;
      held <= held + 6'(sram_valid && sram_ready) + 6'(push && !return_valid) - 6'(fetch);
      if (pop)
        beats_out <= data_last ? 5'd0 : beats_out + 1'b1;

      case (state)
        IDLE:
          if (read_valid && read_ready)
            state <= ENTRY;

        ENTRY:
          if (port_rst)
            state <= DRAIN;
          else if (sram_ready)
            state <= ENTRY_WAIT;

        ENTRY_WAIT:
          if (entry_return && return_valid) begin
            issued <= '0;
            chunk <= return_data[14:0];
            last_descriptor <= return_data[54:51];
            if (port_rst)
              state <= DRAIN;
            else
              state <= state_t'(state_t'(bad_entry ? BAD_CHUNK : DESCRIPTORS));
          end else if (port_rst)
            state <= DRAIN;

        DESCRIPTORS:
          if (port_rst)
            state <= DRAIN;
          else if (sram_ready) begin
            issued <= issued + 1'b1;
            if (issued == last_descriptor)
              state <= IDLE;
          end

        // an entry that names no chunk gives 16 descriptors flagged in error
        BAD_CHUNK: begin
          issued <= issued + 1'b1;
          if (issued == 4'd15)
            state <= IDLE;
        end

        default: ;
      endcase

      // A port reset lets the reads already issued return, then empties the buffer.
      // The last descriptors of a chunk are still due in IDLE, after the walker
      // may have taken every item returned so far.
      if (port_rst && state != DRAIN && (state != IDLE || holding || outstanding != 0))
        discard <= 1'b1;
      if (state == DRAIN || (discard && state == IDLE)) begin
        if (outstanding == 0 && !(return_valid)) begin
          state <= IDLE;
          discard <= 1'b0;
          write_pointer <= '0;
          read_pointer <= '0;
          stored <= '0;
          held <= '0;
          fetched_valid <= 1'b0;
          head_valid <= 1'b0;
          beats_out <= '0;
          beats_in <= '0;
          stored_left <= '0;
        end
      end
    end

  always_ff @(posedge clk)
    if (read_valid && read_ready) begin
      ctx <= read_ctx;
      entry <= read_entry;
    end

endmodule
