// Command-block parser, response builder and exchange supervisor of one port.
module command_unit
  import zhpf_pkg::*;
#(
  parameter bit PORT      = 1'b0,
  parameter int CLOCK_MHZ = 90
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  output logic         scan_busy,

  // REGISTERS
  input  logic [19:0]  exch_timeout_us,
  input  logic         status_all,
  output logic         count_opened,
  output logic         count_failed,
  output logic         count_dropped,
  output logic         log_valid,
  output logic [3:0]   log_status,
  output logic [11:0]  log_ctx,
  output logic [5:0]   log_command,

  // COMMAND BLOCKS
  input  logic         cmd_rx_valid,
  output logic         cmd_rx_ready,
  input  logic [63:0]  cmd_rx_data,
  input  logic [1:0]   cmd_rx_words,
  input  logic         cmd_rx_sof,
  input  logic         cmd_rx_eof,
  input  logic         cmd_verdict_valid,
  output logic         cmd_verdict_ready,
  input  logic         cmd_verdict_good,

  // ABORT REQUESTS
  input  logic         rx_prio_valid,
  output logic         rx_prio_ready,
  input  logic [31:0]  rx_prio_data,
  input  logic         rx_prio_sof,
  input  logic         rx_prio_eof,

  // RESPONSES
  output logic         tx_prio_valid,
  input  logic         tx_prio_ready,
  output logic [31:0]  tx_prio_data,
  output logic         tx_prio_sof,
  output logic         tx_prio_eof,
  output logic [3:0]   tx_prio_len,
  input  logic         tx_prio_acked,

  // CONTEXT UNIT
  output logic         ctx_req_valid,
  input  logic         ctx_req_ready,
  output logic [11:0]  ctx_req_ctx,
  output logic         ctx_req_write,
  output logic [7:0]   ctx_req_item_mask,
  output logic [255:0] ctx_req_wdata,
  input  logic         ctx_resp_valid,
  input  logic [255:0] ctx_resp_rdata,
  input  logic         ctx_resp_error,
  output logic         ctx_open_valid,
  input  logic         ctx_open_ready,
  output logic [11:0]  ctx_open_ctx,
  output logic         ctx_close_valid,
  input  logic         ctx_close_ready,
  output logic [11:0]  ctx_close_ctx,
  output logic         chunk_alloc_valid,
  input  logic         chunk_alloc_ready,
  input  logic         chunk_grant_valid,
  input  logic [14:0]  chunk_grant_chunk,
  input  logic         chunk_grant_empty,
  output logic         chunk_free_valid,
  input  logic         chunk_free_ready,
  output logic [14:0]  chunk_free_chunk,
  output logic         list_write_valid,
  input  logic         list_write_ready,
  output logic [18:0]  list_write_address,
  output logic [63:0]  list_write_data,
  output logic         index_read_valid,
  input  logic         index_read_ready,
  output logic [11:0]  index_read_ctx,
  output logic [3:0]   index_read_entry,
  input  logic         index_data_valid,
  input  logic [63:0]  index_data,
  input  logic         index_data_error,

  // WALKER PORT
  input  logic [3:0]   lane_room,
  output logic         lane_fill_valid,
  input  logic         lane_fill_ready,
  output logic [1:0]   lane_fill_lane,
  output logic [11:0]  lane_fill_ctx,
  output logic [3:0]   lane_fill_entry,
  output logic         lane_fill_sof,
  output logic         lane_fill_eof,
  output logic [71:0]  lane_fill_data,
  output logic         lane_drop_valid,
  input  logic         lane_drop_ready,
  output logic [1:0]   lane_drop_lane,
  output logic [11:0]  lane_drop_ctx,

  // WRITE TRACKER
  output logic         tracker_open_valid,
  input  logic         tracker_open_ready,
  output logic [11:0]  tracker_open_ctx,
  output logic         tracker_abort_valid,
  input  logic         tracker_abort_ready,
  output logic [11:0]  tracker_abort_ctx,
  input  logic         event_valid,
  output logic         event_ready,
  input  logic [11:0]  event_ctx,
  input  logic         event_fail,
  input  logic [3:0]   event_status,
  input  logic [5:0]   event_command,

  // WRITE STREAM
  input  logic         activity_valid,
  input  logic [11:0]  activity_ctx,
  input  logic         stream_fail_valid,
  output logic         stream_fail_ready,
  input  logic [11:0]  stream_fail_ctx,
  input  logic [3:0]   stream_fail_status,
  input  logic [5:0]   stream_fail_command,
  output logic [10:0]  fence_tag,
  input  logic         fence_busy,

  // READ STREAM
  output logic         read_start_valid,
  input  logic         read_start_ready,
  output logic [11:0]  read_start_ctx,
  output logic [1:0]   read_start_lane,
  output logic [31:0]  read_start_bytes,
  output logic [7:0]   read_start_descriptors_m1,
  output logic [2:0]   read_start_generation,
  input  logic         read_done_valid,
  output logic         read_done_ready,
  input  logic [11:0]  read_done_ctx,
  input  logic [11:0]  read_done_seq,
  input  logic         read_fail_valid,
  output logic         read_fail_ready,
  input  logic [11:0]  read_fail_ctx,
  input  logic [3:0]   read_fail_status,
  input  logic [5:0]   read_fail_command,
  input  logic [11:0]  read_fail_seq,
  input  logic         read_fail_seq_valid,
  input  logic [22:0]  read_fail_sent,           // words sent in order from offset 0
  output logic         read_stop_valid,
  input  logic         read_stop_ready,
  output logic [11:0]  read_stop_ctx,
  input  logic         read_stopped_valid,
  input  logic [11:0]  read_stopped_seq,
  input  logic         read_stopped_seq_valid,
  input  logic [22:0]  read_stopped_sent,

  // STATUS RECORDS
  output logic         status_valid,
  input  logic         status_ready,
  output logic [63:0]  status_data
);

  // EXCHANGE RECORD
  typedef struct packed {
    logic       epoch;      // port reset period of the open
    logic [3:0] chunks_m1;
    logic [1:0] lane;
    logic [2:0] generation;
    logic       direction;
    logic       live;       // context opened, list and lane in use
    logic       queued;     // response in the response queue
    logic       ended;      // first end taken
    logic       open;
  } record_t;

  typedef struct packed {
    logic        direction;
    logic        seq_valid;
    logic [11:0] seq;
    logic [31:0] residual;
    logic [5:0]  command;
    logic [3:0]  status;
    logic [10:0] tag;
  } response_t;

  function automatic logic [11:0] context_of(input logic [10:0] tag);
    return {PORT, tag};
  endfunction

  function automatic logic [63:0] status_record(input response_t entry, input logic acknowledged);
    return {MSG_STATUS, entry.status, context_of(entry.tag), entry.command, acknowledged,
            entry.direction, 5'd0, entry.residual};
  endfunction

  // PORT RESET
  // The port reset is registered once here, and everything below uses this
  // copy, so it reaches no output through logic.
  logic port_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      port_reset <= 1'b0;
    else
      port_reset <= port_rst;

  logic init_busy;
  logic scan_active;       // port reset seen, records not all posted
  logic accepting;         // inputs of the port may be taken
  logic epoch;             // toggles when a port reset has posted its records

  assign accepting = !port_reset && !init_busy && !scan_active;

  // An open record from before the last port reset is reported but not yet
  // released. It is not open to the end and open engines.
  function automatic logic stale(input record_t entry);
    return entry.open && entry.epoch != epoch;
  endfunction

  // RECORD TABLE PORT
  // One access per cycle, granted init, scan, close, end, open in that order.
  // Read data is valid in the cycle after the grant.
  logic        init_table, scan_table, close_table, end_table, open_table;
  logic [10:0] init_address, scan_address, close_address, end_address, open_address;
  logic        scan_table_write, close_table_write, end_table_write, open_table_write;
  record_t     scan_record, close_record, end_record, open_record;
  logic        scan_granted, close_granted, end_granted, open_granted;
  logic        table_write, table_read;
  logic [10:0] table_address;
  record_t     table_data, table_q;

  always_comb begin
    scan_granted  = 1'b0;
    close_granted = 1'b0;
    end_granted   = 1'b0;
    open_granted  = 1'b0;
    table_address = open_address;
    table_write   = open_table && open_table_write;
    table_data    = open_record;
    if (init_table) begin
      table_address = init_address;
      table_write   = 1'b1;
      table_data    = '0;
    end else if (scan_table) begin
      scan_granted  = 1'b1;
      table_address = scan_address;
      table_write   = scan_table_write;
      table_data    = scan_record;
    end else if (close_table) begin
      close_granted = 1'b1;
      table_address = close_address;
      table_write   = close_table_write;
      table_data    = close_record;
    end else if (end_table) begin
      end_granted   = 1'b1;
      table_address = end_address;
      table_write   = end_table_write;
      table_data    = end_record;
    end else
      open_granted  = open_table;
    table_read = (init_table || scan_table || close_table || end_table || open_table) && !table_write;
  end

  // Engines use the table output one cycle late, registered, to keep the
  // block RAM's slow clock-to-output off the arbiter and the adders.
  record_t table_r;

  always_ff @(posedge clk)
    table_r <= table_q;

  command_ram #(.WIDTH($bits(record_t)), .DEPTH(2048)) record_table (
    .clk           (clk),
    .write         (table_write),
    .write_address (table_address),
    .write_data    (table_data),
    .read          (table_read),
    .read_address  (table_address),
    .read_data     (table_q)
  );

  // FIRST CHUNKS
  // The first chunk of each live exchange, beside its record and on the same
  // port, so that a one-chunk list is closed without reading its index. Only
  // the open writes it, so the other engines keep the narrow record.
  logic        first_write;
  logic [14:0] first_chunk, first_q, first_r;

  always_ff @(posedge clk)
    first_r <= first_q;

  command_ram #(.WIDTH(15), .DEPTH(2048)) first_chunks (
    .clk           (clk),
    .write         (first_write),
    .write_address (table_address),
    .write_data    (first_chunk),
    .read          (table_read),
    .read_address  (table_address),
    .read_data     (first_q)
  );

  // INITIALIZATION
  logic [11:0] init_count;
  logic        init_arm, init_arm_ready;

  assign init_address = init_count[10:0];
  assign init_table   = init_busy && !init_count[11];
  assign init_arm     = init_busy && !init_count[11];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      init_busy  <= 1'b1;
      init_count <= '0;
    end else if (init_busy) begin
      if (init_count[11])
        init_busy <= 1'b0;
      else if (init_arm_ready)
        init_count <= init_count + 12'd1;
    end

  // TIMEOUT SWEEP
  logic        arm_valid, arm_ready, arm_enable;
  logic [10:0] arm_tag;
  logic        open_arm;
  logic [10:0] open_arm_tag;
  logic        open_arm_enable;
  logic        expired_valid, expired_ready;
  logic [10:0] expired_tag;

  assign arm_valid      = init_arm || open_arm;
  assign arm_tag        = init_arm ? init_address : open_arm_tag;
  assign arm_enable     = !init_arm && open_arm_enable;
  assign init_arm_ready = arm_ready;

  exchange_timer #(.CLOCK_MHZ(CLOCK_MHZ)) timer (
    .clk            (clk),
    .rst            (rst),
    .timeout_us     (exch_timeout_us),
    .activity_valid (activity_valid && !port_reset),
    .activity_tag   (activity_ctx[10:0]),
    .arm_valid      (arm_valid),
    .arm_ready      (arm_ready),
    .arm_tag        (arm_tag),
    .arm_enable     (arm_enable),
    .expired_valid  (expired_valid),
    .expired_ready  (expired_ready),
    .expired_tag    (expired_tag)
  );

  // LANE LOAD
  function automatic int tie_rank(input int lane);
    return ((lane & 1) << 1) | (lane >> 1);
  endfunction

  logic [15:0] lane_load [4];
  logic [1:0]  best_lane;
  logic        load_add, load_subtract;
  logic [1:0]  load_add_lane, load_subtract_lane;
  logic [4:0]  load_add_chunks, load_subtract_chunks;
  logic        load_clear;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < 4; i++)
        lane_load[i] <= '0;
      best_lane <= '0;
    end else if (load_clear) begin
      for (int i = 0; i < 4; i++)
        lane_load[i] <= '0;
      best_lane <= '0;
    end else begin
      for (int i = 0; i < 4; i++)
        lane_load[i] <= lane_load[i]
                      + ((load_add && load_add_lane == 2'(i)) ? {11'd0, load_add_chunks} : 16'd0)
                      - ((load_subtract && load_subtract_lane == 2'(i)) ? {11'd0, load_subtract_chunks} : 16'd0);
      // Ties go to lanes 0, 2, 1, 3 in that order, so that two busy exchanges
      // land on different walkers (lanes 0 and 1 share one).
      best_lane <= 2'd0;
      for (int i = 1; i < 4; i++) begin
        logic smallest;
        smallest = 1'b1;
        for (int j = 0; j < 4; j++)
          if (tie_rank(j) < tie_rank(i) && lane_load[j] <= lane_load[i])
            smallest = 1'b0;
          else if (tie_rank(j) > tie_rank(i) && lane_load[j] < lane_load[i])
            smallest = 1'b0;
        if (smallest)
          best_lane <= 2'(i);
      end
    end

  // SHARED OUTPUTS
  // The open writes items 0 and 1 in one request. That is what ctx_open does
  // with zeros, so the context opens with it and saves a pipeline pass.
  // Item 1 is written only by that open, always with zeros.
  logic         open_ctx_request, end_ctx_request, open_ctx_taken, end_ctx_taken;
  logic         open_ctx_accepted;
  logic [7:0]   end_ctx_mask;
  logic         end_ctx_write;
  logic [63:0]  end_ctx_item0;
  logic [63:0]  end_item0;
  logic [11:0]  open_ctx_ctx, end_ctx_ctx;
  logic [63:0]  open_ctx_item0;
  logic [84:0]  ctx_payload;

  command_hold #(.WIDTH(85)) ctx_hold (
    .clk             (clk),
    .rst             (rst),
    .flush           (1'b0),
    .first_request   (end_ctx_request),
    .first_payload   ({end_ctx_ctx, end_ctx_write, end_ctx_mask, end_ctx_item0}),
    .first_taken     (end_ctx_taken),
    .first_accepted  (),
    .second_request  (open_ctx_request),
    .second_payload  ({open_ctx_ctx, 1'b1, 8'b0000_0011, open_ctx_item0}),
    .second_taken    (open_ctx_taken),
    .second_accepted (open_ctx_accepted),
    .out_valid       (ctx_req_valid),
    .out_ready       (ctx_req_ready),
    .out_payload     (ctx_payload)
  );

  assign {ctx_req_ctx, ctx_req_write, ctx_req_item_mask, ctx_req_wdata[63:0]} = ctx_payload;
  assign ctx_req_wdata[255:64] = '0;
  assign ctx_open_valid = 1'b0;
  assign ctx_open_ctx   = '0;

  logic        close_ctx_request, undo_ctx_request, close_ctx_taken, undo_ctx_taken;
  logic        close_ctx_accepted, undo_ctx_accepted;
  logic [11:0] close_ctx_ctx;

  command_hold #(.WIDTH(12)) close_hold (
    .clk             (clk),
    .rst             (rst),
    .flush           (1'b0),
    .first_request   (close_ctx_request),
    .first_payload   (close_ctx_ctx),
    .first_taken     (close_ctx_taken),
    .first_accepted  (close_ctx_accepted),
    .second_request  (undo_ctx_request),
    .second_payload  (open_ctx_ctx),
    .second_taken    (undo_ctx_taken),
    .second_accepted (undo_ctx_accepted),
    .out_valid       (ctx_close_valid),
    .out_ready       (ctx_close_ready),
    .out_payload     (ctx_close_ctx)
  );

  logic        close_drop_request, undo_drop_request, close_drop_taken, undo_drop_taken;
  logic        close_drop_accepted, undo_drop_accepted;
  logic [13:0] close_drop_payload, undo_drop_payload;

  command_hold #(.WIDTH(14)) drop_hold (
    .clk             (clk),
    .rst             (rst),
    .flush           (port_reset),
    .first_request   (close_drop_request),
    .first_payload   (close_drop_payload),
    .first_taken     (close_drop_taken),
    .first_accepted  (close_drop_accepted),
    .second_request  (undo_drop_request),
    .second_payload  (undo_drop_payload),
    .second_taken    (undo_drop_taken),
    .second_accepted (undo_drop_accepted),
    .out_valid       (lane_drop_valid),
    .out_ready       (lane_drop_ready),
    .out_payload     ({lane_drop_lane, lane_drop_ctx})
  );

  // The close engine and the open engine's undo share the second place of
  // the tracker abort register. Bit 12 of the payload names the undo.
  logic        end_abort_request, close_abort_request, undo_abort_request;
  logic        end_abort_taken, close_abort_taken, undo_abort_taken, later_abort_taken;
  logic        close_abort_accepted, undo_abort_accepted, later_abort_accepted;
  logic [11:0] end_abort_ctx, close_abort_ctx;
  logic [12:0] abort_payload;

  command_hold #(.WIDTH(13)) abort_hold (
    .clk             (clk),
    .rst             (rst),
    .flush           (port_reset),
    .first_request   (end_abort_request),
    .first_payload   ({1'b0, end_abort_ctx}),
    .first_taken     (end_abort_taken),
    .first_accepted  (),
    .second_request  (close_abort_request || undo_abort_request),
    .second_payload  (close_abort_request ? {1'b0, close_abort_ctx} : {1'b1, open_ctx_ctx}),
    .second_taken    (later_abort_taken),
    .second_accepted (later_abort_accepted),
    .out_valid       (tracker_abort_valid),
    .out_ready       (tracker_abort_ready),
    .out_payload     (abort_payload)
  );

  assign tracker_abort_ctx    = abort_payload[11:0];
  assign close_abort_taken    = later_abort_taken && close_abort_request;
  assign undo_abort_taken     = later_abort_taken && !close_abort_request;
  assign close_abort_accepted = later_abort_accepted && !abort_payload[12];
  assign undo_abort_accepted  = later_abort_accepted && abort_payload[12];

  logic        open_free_request, close_free_request, open_free_taken, close_free_taken;
  logic [14:0] open_free_chunk, close_free_chunk;

  command_hold #(.WIDTH(15)) free_hold (
    .clk             (clk),
    .rst             (rst),
    .flush           (1'b0),
    .first_request   (open_free_request),
    .first_payload   (open_free_chunk),
    .first_taken     (open_free_taken),
    .first_accepted  (),
    .second_request  (close_free_request),
    .second_payload  (close_free_chunk),
    .second_taken    (close_free_taken),
    .second_accepted (),
    .out_valid       (chunk_free_valid),
    .out_ready       (chunk_free_ready),
    .out_payload     (chunk_free_chunk)
  );

  // STATUS RECORD FIFO
  logic        record_push;
  logic [63:0] record_in;
  logic [63:0] record_fifo [4];
  logic [1:0]  record_head, record_tail;
  logic [2:0]  record_count;
  logic        record_pop;

  assign status_valid = record_count != 3'd0;
  assign status_data  = record_fifo[record_head];
  assign record_pop   = status_valid && status_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      record_head  <= '0;
      record_tail  <= '0;
      record_count <= '0;
    end else begin
      if (record_push)
        record_tail <= record_tail + 2'd1;
      if (record_pop)
        record_head <= record_head + 2'd1;
      record_count <= record_count + {2'd0, record_push} - {2'd0, record_pop};
    end

  always_ff @(posedge clk)
    if (record_push)
      record_fifo[record_tail] <= record_in;

  // RESPONSE QUEUE
  // Entries stay from the end of an exchange until the peer acknowledges
  // the response, so that a port reset can report them.
  localparam int QUEUE_BITS = 9;

  logic [QUEUE_BITS:0]   queue_write, queue_send, queue_ack;
  logic                  queue_full;
  logic                  queue_push;
  response_t             queue_in, queue_q;
  logic                  close_queue, scan_queue, send_queue;
  logic [QUEUE_BITS-1:0] queue_read_address;
  logic                  queue_read;
  logic [QUEUE_BITS-1:0] scan_queue_address;
  logic                  queue_clear;

  // Registered one entry early, because the pointer subtraction ahead of the
  // record table arbiter did not fit at 120 MHz. At most one push a cycle, so
  // all 512 entries are still used.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      queue_full <= 1'b0;
    else
      queue_full <= (queue_write - queue_ack) >= (QUEUE_BITS+1)'((1 << QUEUE_BITS) - 1);
  assign queue_read = close_queue || scan_queue || send_queue;

  always_comb
    if (close_queue)
      queue_read_address = queue_ack[QUEUE_BITS-1:0];
    else if (scan_queue)
      queue_read_address = scan_queue_address;
    else
      queue_read_address = queue_send[QUEUE_BITS-1:0];

  command_ram #(.WIDTH($bits(response_t)), .DEPTH(1 << QUEUE_BITS)) response_queue (
    .clk           (clk),
    .write         (queue_push),
    .write_address (queue_write[QUEUE_BITS-1:0]),
    .write_data    (queue_in),
    .read          (queue_read),
    .read_address  (queue_read_address),
    .read_data     (queue_q)
  );

  // RESPONSE SENDER
  typedef enum logic [2:0] {T_IDLE, T_WAIT, T_WORD0, T_WORD1, T_WORD2} send_state_t;
  send_state_t send_state;
  response_t   send_entry;

  assign send_queue    = send_state == T_IDLE && accepting && queue_send != queue_write && !close_queue && !scan_queue;
  assign tx_prio_valid = !port_reset && (send_state == T_WORD0 || send_state == T_WORD1 || send_state == T_WORD2);
  assign tx_prio_sof   = send_state == T_WORD0;
  assign tx_prio_eof   = send_state == T_WORD2;
  assign tx_prio_len   = 4'd3;

  always_comb
    case (send_state)
      T_WORD0: tx_prio_data = {KIND_RESPONSE, send_entry.status, send_entry.command, 7'd0, send_entry.tag};
      T_WORD1: tx_prio_data = send_entry.residual;
      default: tx_prio_data = {19'd0, send_entry.seq_valid, send_entry.seq};
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      send_state <= T_IDLE;
      queue_send <= '0;
    end else if (queue_clear) begin
      send_state <= T_IDLE;
      queue_send <= '0;
    end else if (port_reset)
      send_state <= T_IDLE;
    else
      case (send_state)
        T_IDLE:  if (send_queue) send_state <= T_WAIT;
        T_WAIT:  send_state <= T_WORD0;
        T_WORD0: if (tx_prio_ready) send_state <= T_WORD1;
        T_WORD1: if (tx_prio_ready) send_state <= T_WORD2;
        T_WORD2: if (tx_prio_ready) begin
          send_state <= T_IDLE;
          queue_send <= queue_send + 1'b1;
        end
        default: send_state <= T_IDLE;
      endcase

  always_ff @(posedge clk)
    if (send_state == T_WAIT)
      send_entry <= queue_q;

  // ACKNOWLEDGEMENTS
  logic [QUEUE_BITS:0] acks_pending;
  logic                ack_taken;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      acks_pending <= '0;
    else if (queue_clear)
      acks_pending <= '0;
    else
      acks_pending <= acks_pending + {{QUEUE_BITS{1'b0}}, tx_prio_acked} - {{QUEUE_BITS{1'b0}}, ack_taken};

  // PARSER
  logic        parser_clear;
  logic        parsed;
  logic        header_seen, count_seen;
  logic        descriptor_written;
  logic [10:0] block_tag;
  logic        block_direction;
  logic [5:0]  block_commands_m1;
  logic [7:0]  block_descriptors_m1;
  logic [31:0] block_bytes;
  status_t     block_status;
  logic [5:0]  block_fail_command;
  logic        item_read;
  logic [7:0]  item_index;
  logic [63:0] item_data;
  logic [3:0]  chunk_select;
  logic [5:0]  chunk_command;
  logic [29:0] chunk_offset;
  logic        parser_ready;

  assign cmd_rx_ready = parser_ready && accepting;

  command_parser parser (
    .clk                 (clk),
    .rst                 (rst),
    .clear               (parser_clear),
    .in_valid            (cmd_rx_valid && accepting),
    .in_ready            (parser_ready),
    .in_data             (cmd_rx_data),
    .in_words            (cmd_rx_words),
    .in_sof              (cmd_rx_sof),
    .in_eof              (cmd_rx_eof),
    .done                (parsed),
    .header_seen         (header_seen),
    .count_seen          (count_seen),
    .descriptor_written  (descriptor_written),
    .tag                 (block_tag),
    .direction           (block_direction),
    .commands_m1         (block_commands_m1),
    .descriptors_m1      (block_descriptors_m1),
    .byte_count          (block_bytes),
    .status              (block_status),
    .fail_command        (block_fail_command),
    .item_read           (item_read),
    .item_index          (item_index),
    .item_data           (item_data),
    .chunk_select        (chunk_select),
    .chunk_command       (chunk_command),
    .chunk_offset        (chunk_offset)
  );

  // OPEN ENGINE
  // The open runs beside the parse of its own block. The chunks, the list,
  // the lane fill, the context and the tracker entry are made ahead of the
  // verdict and undone if the verdict, the block's checks or the pool fail.
  // Only the record makes the exchange visible, so it is written last.
  typedef enum logic [3:0] {
    O_IDLE, O_LOOK, O_LOOK_WAIT, O_LOOK_CHECK, O_RUN, O_UNDO, O_DECIDE, O_FAIL_RECORD, O_FAIL_EVENT,
    O_COMMIT, O_SETTLE
  } open_state_t;
  open_state_t open_state;

  typedef enum logic [2:0] {U_WAIT, U_CONTEXT, U_DROP, U_ABORT, U_FREE, U_DONE} undo_step_t;
  undo_step_t undo_step;

  logic        close_busy;
  logic [10:0] close_tag;
  logic        close_release;      // the close is a port reset's release, not an acknowledgement
  logic        close_fence_pass;   // the write stream holds no frame of the closing tag
  logic        release_valid, release_taken;
  record_t     release_record;
  logic [14:0] release_first;
  logic [10:0] release_tag;
  logic        release_jump;       // the release takes the block's tag out of turn
  logic        open_fail_valid, open_fail_taken;
  status_t     open_fail_status;
  logic [5:0]  open_fail_command;
  logic [2:0]  open_generation;
  logic [1:0]  open_lane;
  logic [3:0]  open_chunks_m1;
  logic [4:0]  open_chunks;
  logic [14:0] chunk_numbers [16];
  logic [15:0] chunk_granted;
  logic [4:0]  alloc_requested, alloc_received;
  logic        alloc_empty;
  logic        alloc_fire;
  logic        alloc_done;           // every chunk granted, registered off the commit path
  logic [3:0]  rollback_index;
  logic        open_dropped;
  logic        open_count;
  logic [6:0]  hold_cycles;
  localparam logic [6:0] REUSE_HOLD = 7'd96;  // 1 us and the acknowledgement's lag behind the verdict
  logic        open_waits_release;  // asks the release to take the block's tag next
  logic        verdict_valid, verdict_good;
  logic        verdict_taken;
  logic        open_failing;
  logic        ctx_sent, ctx_written;
  logic        tracker_sent, tracker_opened;
  logic        lane_filled;
  logic        open_armed, open_recorded, read_started;
  logic        list_issue_done, list_drained;
  logic        lane_chunk_open;      // a chunk is part way through the lane
  logic        work_done, undo_quiet, undo_sent;
  logic        commit_now, commit_done;
  logic        list_finishing;
  logic        tag_in_close;
  logic        alloc_allowed;
  logic [4:0]  alloc_limit;
  logic        header_arriving;
  logic        end_waiting;          // an abort or expiry of the block's tag is not yet taken

  assign open_address   = block_tag;
  assign open_arm_tag   = block_tag;
  assign open_ctx_ctx   = context_of(block_tag);
  assign open_chunks_m1 = block_descriptors_m1[7:4];
  assign open_chunks    = {1'b0, open_chunks_m1} + 5'd1;

  // A tag whose old exchange is still being closed or handed to the close
  // engine is not looked up: its record is already clear, but its context,
  // lane entry, tracker entry and index are still in use.
  assign tag_in_close = (close_busy && close_tag == block_tag) || (release_valid && release_tag == block_tag);

  always_comb begin
    open_table       = 1'b0;
    open_table_write = 1'b0;
    open_record      = '0;
    case (open_state)
      O_IDLE: open_table = accepting && header_seen && !tag_in_close;
      O_LOOK: open_table = !tag_in_close;
      O_FAIL_RECORD: begin
        open_table             = !end_waiting;
        open_table_write       = 1'b1;
        open_record.open       = 1'b1;
        open_record.direction  = block_direction;
        open_record.generation = open_generation;
        open_record.epoch      = epoch;
      end
      O_COMMIT: begin
        open_table             = !open_recorded && open_armed && (!block_direction || read_started);
        open_table_write       = 1'b1;
        open_record.open       = 1'b1;
        open_record.live       = 1'b1;
        open_record.direction  = block_direction;
        open_record.generation = open_generation;
        open_record.lane       = open_lane;
        open_record.chunks_m1  = open_chunks_m1;
        open_record.epoch      = epoch;
      end
      default: ;
    endcase
  end

  assign tracker_open_ctx          = context_of(block_tag);
  assign read_start_ctx            = context_of(block_tag);
  assign read_start_lane           = open_lane;
  assign read_start_bytes          = block_bytes;
  assign read_start_descriptors_m1 = block_descriptors_m1;
  assign read_start_generation     = open_generation;

  // Every open writes its tag's timer entry, armed for a write and disarmed for
  // a read, before it starts a read or writes its record, because the tag's last
  // exchange may have left the entry armed. An abort or expiry of the tag still
  // held for the end engine came before the open, so the entry waits until the
  // end engine has taken it and found the tag closed.
  assign open_arm        = (open_state == O_COMMIT || (open_state == O_RUN && commit_now)) && !open_armed
                        && !end_waiting;
  assign open_arm_enable = !block_direction;

  // context item 0; item 1 belongs to the port's streams
  always_comb begin
    open_ctx_item0        = '0;
    open_ctx_item0[0]     = 1'b1;
    open_ctx_item0[1]     = block_direction;
    open_ctx_item0[4:2]   = open_generation;
    open_ctx_item0[10:5]  = block_commands_m1;
    open_ctx_item0[18:11] = block_descriptors_m1;
    open_ctx_item0[20:19] = open_lane;
    open_ctx_item0[24:21] = open_chunks_m1;
    open_ctx_item0[49:25] = block_bytes[24:0];
  end
  assign open_ctx_request = open_state == O_RUN && count_seen && !ctx_sent;

  // VERDICT
  // The verdict is registered on its way in. It is taken through a ready
  // flip-flop, set only once the block is open, failed or dropped.
  assign verdict_taken = cmd_verdict_valid && cmd_verdict_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      verdict_valid <= 1'b0;
      verdict_good  <= 1'b0;
    end else begin
      verdict_valid <= cmd_verdict_valid && !verdict_taken && !port_reset;
      verdict_good  <= cmd_verdict_good;
    end

  assign open_failing = port_reset || alloc_empty || (parsed && block_status != ST_GOOD)
                     || (verdict_valid && !verdict_good);
  assign work_done    = alloc_done && list_finishing && ctx_written && (block_direction || tracker_opened);
  // A write is recorded in the cycle its last list beat leaves. A read is
  // started first, so that a stop can never reach the read stream before it.
  assign commit_now   = !open_failing && parsed && verdict_valid && work_done;

  // everything started ahead of the verdict has left or been answered
  assign undo_quiet = alloc_received == alloc_requested && !chunk_alloc_valid && list_drained && !lane_chunk_open
                   && !(ctx_sent && !ctx_written) && !tracker_open_valid;

  assign alloc_fire        = chunk_alloc_valid && chunk_alloc_ready;
  // The first chunk is asked for as soon as the header is in, while the tag
  // is still being looked up, since every list has one. The others wait for
  // a good verdict and good checks, so that a block that will not open holds
  // at most one chunk of the pool that both ports share.
  assign alloc_limit = (count_seen && parsed && verdict_valid && verdict_good && block_status == ST_GOOD)
                     ? open_chunks : 5'd1;
  assign header_arriving   = cmd_rx_valid && cmd_rx_ready && cmd_rx_sof;
  assign alloc_allowed     = ((open_state == O_IDLE && accepting && (header_seen || header_arriving)) || open_state == O_LOOK
                              || open_state == O_LOOK_WAIT || open_state == O_LOOK_CHECK || open_state == O_RUN)
                          && !open_failing;
  assign commit_done       = open_recorded || (open_table && open_granted);
  assign undo_ctx_request  = open_state == O_UNDO && undo_step == U_CONTEXT && !undo_sent;
  // The drop and the abort go out only for what this block made, because a
  // duplicate shares its context with the open exchange it must leave alone.
  assign undo_drop_request = open_state == O_UNDO && undo_step == U_DROP && !undo_sent && !port_reset && lane_filled;
  assign undo_drop_payload = {open_lane, context_of(block_tag)};
  assign undo_abort_request = open_state == O_UNDO && undo_step == U_ABORT && !undo_sent && !port_reset
                           && tracker_opened && !close_abort_request;
  assign open_free_request = open_state == O_UNDO && undo_step == U_FREE && chunk_granted[rollback_index];
  assign open_free_chunk   = chunk_numbers[rollback_index];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      open_state         <= O_IDLE;
      undo_step          <= U_WAIT;
      undo_sent          <= 1'b0;
      open_fail_valid    <= 1'b0;
      open_fail_status   <= ST_GOOD;
      open_fail_command  <= '0;
      open_generation    <= '0;
      open_lane          <= '0;
      alloc_requested    <= '0;
      alloc_received     <= '0;
      alloc_empty        <= 1'b0;
      alloc_done         <= 1'b0;
      chunk_granted      <= '0;
      chunk_alloc_valid  <= 1'b0;
      rollback_index     <= '0;
      hold_cycles        <= '0;
      open_waits_release <= 1'b0;
      open_dropped       <= 1'b0;
      ctx_sent           <= 1'b0;
      ctx_written        <= 1'b0;
      tracker_sent       <= 1'b0;
      tracker_opened     <= 1'b0;
      tracker_open_valid <= 1'b0;
      read_start_valid   <= 1'b0;
      read_started       <= 1'b0;
      open_armed         <= 1'b0;
      open_recorded      <= 1'b0;
      cmd_verdict_ready  <= 1'b0;
    end else begin
      // CHUNK REQUESTS
      if (chunk_alloc_valid && !chunk_alloc_ready)
        chunk_alloc_valid <= 1'b1;
      else
        chunk_alloc_valid <= alloc_allowed && alloc_requested + 5'(alloc_fire) + 5'd1 <= alloc_limit;
      if (alloc_fire)
        alloc_requested <= alloc_requested + 5'd1;
      alloc_done <= open_state != O_IDLE && count_seen && alloc_received == open_chunks && !alloc_empty;
      if (chunk_grant_valid) begin
        alloc_received <= alloc_received + 5'd1;
        if (chunk_grant_empty)
          alloc_empty <= 1'b1;
        else begin
          chunk_granted[alloc_received[3:0]] <= 1'b1;
          chunk_numbers[alloc_received[3:0]] <= chunk_grant_chunk;
        end
      end

      // CONTEXT, TRACKER AND READ STREAM
      if (open_ctx_taken)
        ctx_sent <= 1'b1;
      if (open_ctx_accepted)
        ctx_written <= 1'b1;

      if (tracker_open_valid && (tracker_open_ready || port_reset)) begin
        tracker_open_valid <= 1'b0;
        tracker_opened     <= !port_reset;
      end else if (open_state == O_RUN && !open_failing && !block_direction && !tracker_sent) begin
        tracker_open_valid <= 1'b1;
        tracker_sent       <= 1'b1;
      end

      if (read_start_valid && (read_start_ready || port_reset)) begin
        read_start_valid <= 1'b0;
        read_started     <= !port_reset;
      end else if (open_state == O_COMMIT && open_armed && !port_reset && block_direction && !read_started)
        read_start_valid <= 1'b1;

      if (open_arm && arm_ready && !init_arm)
        open_armed <= 1'b1;
      if (open_state == O_COMMIT && open_table && open_granted)
        open_recorded <= 1'b1;

      if (verdict_taken || port_reset)
        cmd_verdict_ready <= 1'b0;
      else if ((open_state == O_SETTLE || (open_state == O_COMMIT && commit_done)) && parsed)
        cmd_verdict_ready <= 1'b1;

      case (open_state)
        // the first chunk request may already go out in the cycle the header is seen
        O_IDLE: begin
          if (!header_seen) begin
            alloc_requested <= '0;
            alloc_received  <= '0;
            alloc_empty     <= 1'b0;
            chunk_granted   <= '0;
          end
          ctx_sent        <= 1'b0;
          ctx_written     <= 1'b0;
          tracker_sent    <= 1'b0;
          tracker_opened  <= 1'b0;
          read_started    <= 1'b0;
          open_armed      <= 1'b0;
          open_recorded   <= 1'b0;
          open_dropped    <= 1'b0;
          if (open_granted)
            open_state <= O_LOOK_WAIT;
        end

        O_LOOK:
          if (port_reset) begin
            undo_step  <= U_WAIT;
            undo_sent  <= 1'b0;
            open_state <= O_UNDO;
          end else if (open_granted)
            open_state <= O_LOOK_WAIT;

        O_LOOK_WAIT:
          open_state <= O_LOOK_CHECK;

        O_LOOK_CHECK: begin
          open_generation <= table_r.generation + 3'd1;
          open_lane       <= best_lane;
          undo_step       <= U_WAIT;
          undo_sent       <= 1'b0;
          if (port_reset)
            open_state <= O_UNDO;
          // a tag still held by the release after a port reset waits for its close
          else if (stale(table_r)) begin
            open_waits_release <= 1'b1;
            open_state         <= O_LOOK;
          end
          // The acknowledgement that frees a reused tag can trail the block
          // by up to 1 us, and a batch of acknowledgements is closed one by
          // one. A block for a tag whose response is queued is looked up
          // again until its verdict and while any acknowledgement waits, and
          // for REUSE_HOLD cycles after.
          else if (table_r.open && table_r.queued && hold_cycles != REUSE_HOLD)
            open_state <= O_LOOK;
          // chunks asked for ahead of the lookup are returned
          else if (table_r.open) begin
            open_dropped <= 1'b1;
            open_state   <= O_UNDO;
          end else
            open_state <= O_RUN;
        end

        O_RUN:
          if (open_failing) begin
            undo_step  <= U_WAIT;
            undo_sent  <= 1'b0;
            open_state <= O_UNDO;
          end else if (commit_now)
            open_state <= O_COMMIT;

        O_UNDO:
          case (undo_step)
            U_WAIT:
              if (undo_quiet) begin
                rollback_index <= '0;
                undo_step <= undo_step_t'(undo_step_t'(ctx_written ? U_CONTEXT : U_DROP));
              end
            U_CONTEXT:
              if (undo_ctx_taken)
                undo_sent <= 1'b1;
              else if (undo_ctx_accepted) begin
                undo_sent <= 1'b0;
                undo_step <= U_DROP;
              end
            U_DROP:
              if (!lane_filled || port_reset || undo_drop_accepted) begin
                undo_sent <= 1'b0;
                undo_step <= U_ABORT;
              end else if (undo_drop_taken)
                undo_sent <= 1'b1;
            U_ABORT:
              if (!tracker_opened || port_reset || undo_abort_accepted) begin
                undo_sent <= 1'b0;
                undo_step <= U_FREE;
              end else if (undo_abort_taken)
                undo_sent <= 1'b1;
            U_FREE:
              if (!chunk_granted[rollback_index] || open_free_taken) begin
                rollback_index <= rollback_index + 4'd1;
                if (rollback_index == 4'd15)
                  undo_step <= U_DONE;
              end
            default: begin
              undo_step  <= U_WAIT;
              open_state <= open_state_t'(open_state_t'(port_reset ? O_IDLE : open_dropped ? O_SETTLE : O_DECIDE));
            end
          endcase

        // the block's verdict and checks decide what the undone open becomes
        O_DECIDE:
          if (port_reset)
            open_state <= O_IDLE;
          else if (parsed && verdict_valid) begin
            if (!verdict_good)
              open_state <= O_SETTLE;
            else begin
              open_fail_status <= status_t'(status_t'(block_status != ST_GOOD ? block_status : ST_RESOURCE));
              open_fail_command <= block_status != ST_GOOD ? block_fail_command : 6'd0;
              open_state        <= O_FAIL_RECORD;
            end
          end

        O_FAIL_RECORD:
          if (port_reset)
            open_state <= O_IDLE;
          else if (open_granted) begin
            open_fail_valid <= 1'b1;
            open_state      <= O_FAIL_EVENT;
          end

        O_FAIL_EVENT:
          if (port_reset) begin
            open_fail_valid <= 1'b0;
            open_state      <= O_IDLE;
          end else if (open_fail_taken) begin
            open_fail_valid <= 1'b0;
            open_state      <= O_SETTLE;
          end

        // a port reset after the record is written leaves the exchange to the scan
        O_COMMIT:
          if (port_reset) begin
            undo_step  <= U_WAIT;
            undo_sent  <= 1'b0;
            open_state <= open_state_t'(open_state_t'((open_recorded || (open_table && open_granted)) ? O_IDLE : O_UNDO));
          end else if (commit_done)
            open_state <= O_SETTLE;

        O_SETTLE:
          if (port_reset || verdict_taken)
            open_state <= O_IDLE;

        default: open_state <= O_IDLE;
      endcase

      // An acknowledgement in H1 of the block's own frame is trusted only at
      // the frame's end, so the hold starts with the verdict, not beat 0.
      if (open_state == O_IDLE || !verdict_valid || acks_pending != '0 || (close_busy && !close_release))
        hold_cycles <= '0;
      else if (hold_cycles != REUSE_HOLD)
        hold_cycles <= hold_cycles + 7'd1;
      if (open_state == O_IDLE || release_jump)
        open_waits_release <= 1'b0;
    end

  // the open and the drop of a duplicate are counted when the verdict is taken
  assign open_count   = verdict_taken && cmd_verdict_good && !open_dropped;
  assign parser_clear = port_reset || verdict_taken;

  // lane load follows the chunks of every opened exchange
  always_ff @(posedge clk or posedge rst)
    if (rst)
      load_add <= 1'b0;
    else
      load_add <= open_state == O_COMMIT && open_table && open_granted;

  assign first_chunk     = chunk_numbers[0];
  assign first_write     = open_state == O_COMMIT && open_table && open_granted;
  assign load_add_lane   = open_lane;
  assign load_add_chunks = open_chunks;

  // LIST WRITER
  // Each chunk goes out as its index entry and then its descriptors, on the
  // list port and, when the lane had room at the chunk's start, on the lane.
  // It follows the parser: a beat is issued once its chunk is granted and its
  // descriptor, or for the index entry the chunk's first one, is in the buffer.
  logic [3:0]  list_chunk;
  logic [4:0]  list_beat;
  logic        stage_valid;
  logic        stage_index, stage_last, coded_last;
  logic [3:0]  stage_chunk;
  logic [3:0]  stage_beat;
  logic        stage_through;
  logic        chunk_through;
  logic [4:0]  chunk_size;
  logic        outputs_free;
  logic        issue;
  logic        beat_present;
  logic [8:0]  descriptors_ahead;    // in the buffer and not yet issued
  logic [3:0]  room_seen;            // lane_room, registered
  logic [3:0]  room_wait;
  logic [7:0]  beat_descriptor;
  logic        list_out_valid, fill_out_valid;
  logic        fill_space, fill_empty;
  logic [63:0] stage_data;
  index_entry_t stage_entry;
  logic [4:0]  stage_size;
  logic [7:0]  fill_check;
  logic        stage_moves;
  logic        coded_valid;          // descriptor buffer output registered before the encoder
  logic        coded_index;
  logic [3:0]  coded_chunk;
  logic [3:0]  coded_beat;
  logic        coded_through;
  logic [63:0] coded_data;

  localparam logic [18:0] INDEX_ITEMS = SRAM_INDEX_BASE[19:1];
  localparam logic [18:0] POOL_ITEMS  = SRAM_POOL_BASE[19:1];

  assign chunk_size      = (list_chunk == open_chunks_m1) ? {1'b0, block_descriptors_m1[3:0]} + 5'd1 : 5'd16;
  assign beat_descriptor = {list_chunk, list_beat == 5'd0 ? 4'd0 : 4'(list_beat - 5'd1)};
  // The index entry of chunk 0 names command 0 at offset 0 whatever the
  // descriptors say, so it goes out before the first descriptor is parsed.
  // A chunk waits up to 15 cycles for room in its lane, which is busy while
  // it drops a list or loads a chunk. A chunk written past the lane costs the
  // walker a chunk read on its first miss.
  assign beat_present    = chunk_granted[list_chunk]
                        && (descriptors_ahead != 9'd0 || (list_chunk == 4'd0 && list_beat == 5'd0))
                        && (list_beat != 5'd0 || room_seen[open_lane] || room_wait == 4'd15);
  assign outputs_free    = (!list_out_valid || list_write_ready) && fill_space;
  assign stage_moves     = stage_valid && (!coded_valid || outputs_free);
  // A lane takes a chunk from its index entry to its last descriptor and
  // serves no drop in between, so an undo finishes the chunk it started on
  // the lane, with whatever the buffer holds, before it drops it.
  assign lane_chunk_open = list_beat != 5'd0 && chunk_through;
  assign issue           = ((open_state == O_RUN && count_seen && beat_present) || (open_state == O_UNDO && lane_chunk_open))
                        && !list_issue_done && (!stage_valid || stage_moves);
  // each chunk goes out as its index entry (beat 0) then its descriptors, the order the lanes load in
  assign item_read     = issue && list_beat != 5'd0;
  assign item_index    = beat_descriptor;
  assign chunk_select  = stage_chunk;
  assign list_drained  = !stage_valid && !coded_valid && !list_out_valid && fill_empty;
  // the last beat leaves in this cycle
  assign list_finishing = list_issue_done && !stage_valid && !coded_valid && (!list_out_valid || list_write_ready);

  assign stage_size          = (stage_chunk == open_chunks_m1) ? {1'b0, block_descriptors_m1[3:0]} + 5'd1 : 5'd16;
  assign stage_entry.reserved      = '0;
  assign stage_entry.count_minus_1 = stage_size - 5'd1;
  assign stage_entry.offset_words  = stage_chunk == 4'd0 ? 30'd0 : chunk_offset;
  assign stage_entry.command       = stage_chunk == 4'd0 ? 6'd0 : chunk_command;
  assign stage_entry.chunk         = chunk_numbers[stage_chunk];
  assign stage_data = stage_index ? stage_entry : item_data;

  secded72 fill_code (
    .encode_data      (coded_data),
    .encode_check     (fill_check),
    .decode_data      (64'd0),
    .decode_check     (8'd0),
    .decode_corrected (),
    .decode_syndrome  (),
    .decode_single    (),
    .decode_double    ()
  );

  assign list_write_valid = list_out_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      list_chunk      <= '0;
      list_beat       <= '0;
      list_issue_done <= 1'b0;
      room_seen       <= '0;
      room_wait       <= '0;
      descriptors_ahead <= '0;
      stage_valid     <= 1'b0;
      coded_valid     <= 1'b0;
      list_out_valid  <= 1'b0;
      chunk_through   <= 1'b0;
      lane_filled     <= 1'b0;
    end else begin
      room_seen <= lane_room;
      // Descriptors are issued in the order the parser writes them, so one
      // count replaces a compare of the two positions.
      if (parser_clear)
        descriptors_ahead <= '0;
      else
        descriptors_ahead <= descriptors_ahead + 9'(descriptor_written)
                           - 9'(issue && list_beat != 5'd0 && descriptors_ahead != 9'd0);
      if (open_state == O_IDLE || issue)
        room_wait <= '0;
      else if (open_state == O_RUN && list_beat == 5'd0 && !room_seen[open_lane] && room_wait != 4'd15)
        room_wait <= room_wait + 4'd1;

      if (open_state == O_IDLE) begin
        list_chunk      <= '0;
        list_beat       <= '0;
        list_issue_done <= 1'b0;
        lane_filled     <= 1'b0;
      end else if (issue) begin
        if (list_beat == chunk_size) begin
          list_beat <= '0;
          if (list_chunk == open_chunks_m1)
            list_issue_done <= 1'b1;
          else
            list_chunk <= list_chunk + 4'd1;
        end else
          list_beat <= list_beat + 5'd1;
        if (list_beat == 5'd0)
          chunk_through <= lane_room[open_lane];
      end
      if (lane_fill_valid && lane_fill_ready)
        lane_filled <= 1'b1;

      if (issue) begin
        stage_valid   <= 1'b1;
        stage_index   <= list_beat == 5'd0;
        stage_last    <= list_beat == chunk_size;
        stage_chunk   <= list_chunk;
        stage_beat    <= 4'(list_beat - 5'd1);
        stage_through <= list_beat == 5'd0 ? lane_room[open_lane] : chunk_through;
      end else if (stage_moves)
        stage_valid <= 1'b0;

      if (stage_moves)
        coded_valid <= 1'b1;
      else if (coded_valid && outputs_free)
        coded_valid <= 1'b0;

      if (coded_valid && outputs_free)
        list_out_valid <= 1'b1;
      else if (list_write_ready)
        list_out_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (stage_moves) begin
      coded_index   <= stage_index;
      coded_last    <= stage_last;
      coded_chunk   <= stage_chunk;
      coded_beat    <= stage_beat;
      coded_through <= stage_through;
      coded_data    <= stage_data;
    end

  always_ff @(posedge clk)
    if (coded_valid && outputs_free) begin
      list_write_address <= coded_index
                          ? INDEX_ITEMS + {3'd0, context_of(block_tag), coded_chunk}
                          : POOL_ITEMS + {chunk_numbers[coded_chunk], coded_beat};
      list_write_data    <= coded_data;
    end

  // LANE FILL QUEUE
  // Lane beats wait here while the lane sets up the chunk's line, about ten
  // cycles from its first beat, so that the list port and the commit do not
  // wait for the lane. The verdict can therefore be taken before the lane has
  // the whole chunk, and a request that misses meanwhile reads the chunk from
  // the SRAM, where the list write was already accepted.
  localparam int FILL_DEPTH = 4;
  (* ram_style = "distributed" *) logic [91:0] fill_queue [FILL_DEPTH];
  logic [1:0]  fill_write_pointer, fill_read_pointer;
  logic [2:0]  fill_count;               // entries in the queue, not counting the output register
  logic        fill_push, fill_pop;

  assign fill_space = fill_count != 3'(FILL_DEPTH);
  assign fill_empty = fill_count == 3'd0 && !fill_out_valid;
  assign fill_push  = coded_valid && outputs_free && coded_through && !port_reset;
  assign fill_pop   = fill_count != 3'd0 && (!fill_out_valid || lane_fill_ready);
  assign lane_fill_valid = fill_out_valid;

  always_ff @(posedge clk)
    if (fill_push)
      fill_queue[fill_write_pointer] <= {open_lane, context_of(block_tag), coded_chunk, coded_index, coded_last,
                                         fill_check, coded_data};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill_write_pointer <= '0;
      fill_read_pointer  <= '0;
      fill_count         <= '0;
      fill_out_valid     <= 1'b0;
    end else if (port_reset) begin
      fill_write_pointer <= '0;
      fill_read_pointer  <= '0;
      fill_count         <= '0;
      fill_out_valid     <= 1'b0;
    end else begin
      if (fill_push)
        fill_write_pointer <= fill_write_pointer + 2'd1;
      if (fill_pop)
        fill_read_pointer <= fill_read_pointer + 2'd1;
      fill_count <= fill_count + 3'(fill_push) - 3'(fill_pop);
      if (fill_pop)
        fill_out_valid <= 1'b1;
      else if (lane_fill_ready)
        fill_out_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (fill_pop)
      {lane_fill_lane, lane_fill_ctx, lane_fill_entry, lane_fill_sof, lane_fill_eof, lane_fill_data}
        <= fill_queue[fill_read_pointer];

  // ABORT RECEIVER
  logic        abort_valid, abort_taken;
  logic [10:0] abort_tag;

  assign rx_prio_ready = accepting && !abort_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      abort_valid <= 1'b0;
      abort_tag   <= '0;
    end else if (port_reset)
      abort_valid <= 1'b0;
    else if (abort_taken)
      abort_valid <= 1'b0;
    else if (rx_prio_valid && rx_prio_ready && rx_prio_sof && rx_prio_data[31:28] == KIND_ABORT) begin
      abort_valid <= 1'b1;
      abort_tag   <= rx_prio_data[10:0];
    end

  // held abort or expiry of the block's tag, which must find the tag closed
  assign end_waiting = (abort_valid && abort_tag == block_tag) || (expired_valid && expired_tag == block_tag);

  // END ENGINE
  typedef enum logic [2:0] {
    FROM_OPEN, FROM_TRACKER, FROM_READ_DONE, FROM_READ_FAIL, FROM_STREAM, FROM_ABORT, FROM_TIMEOUT
  } source_t;

  typedef enum logic [3:0] {
    E_IDLE, E_READ, E_WAIT, E_CHECK, E_MARK, E_TRACKER, E_STOP, E_STOPPED, E_CONTEXT, E_CONTEXT_WAIT,
    E_SENT, E_SENT_WAIT, E_PUSH
  } end_state_t;
  end_state_t end_state;

  source_t     end_source;
  logic [10:0] end_tag;
  status_t     end_status;
  logic [5:0]  end_command;
  logic [31:0] end_residual;
  logic [11:0] end_seq;
  logic        end_seq_valid;
  logic [22:0] end_sent;                        // words a read has sent in order
  record_t     end_current;
  logic        end_pick;
  logic        end_failing;
  logic        end_dropped;
  logic        end_count_failed;

  // END EVENT INPUTS
  // Each source lands in a register of its own, so that no ready of this
  // unit depends on another source's valid. Nothing more is taken while any
  // is held, so events of different cycles keep their order and the first
  // end still wins.
  logic        event_held, done_held, fail_held, stream_held, any_held;
  logic        event_taken, done_taken, fail_taken, stream_taken;
  logic [10:0] event_tag, done_tag, fail_tag, stream_tag;
  logic        event_failed;
  status_t     event_code, fail_code, stream_code;
  logic [5:0]  event_index, fail_index, stream_index;
  logic [11:0] done_seq, fail_seq;
  logic        fail_seq_valid;
  logic [22:0] fail_sent;

  // STALE TRACKER EVENTS
  // An event of a context whose tracker entry is aborted belongs to the life
  // that ended, and must never reach a reopened tag. The tracker makes none of
  // them valid after it accepts the abort, but one can sit in its output
  // register or in this unit's input register at the acceptance. Both are
  // dropped: the offered one when it is taken, the held one at once.
  logic        abort_accepted;
  logic        stale_valid;
  logic [10:0] stale_tag;
  logic        event_offered_stale, event_held_stale, event_stale;

  assign abort_accepted      = tracker_abort_valid && tracker_abort_ready;
  assign event_offered_stale = abort_accepted && event_ctx[10:0] == tracker_abort_ctx[10:0];
  assign event_held_stale    = abort_accepted && event_tag == tracker_abort_ctx[10:0];
  assign event_stale         = event_offered_stale || (stale_valid && event_ctx[10:0] == stale_tag);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      stale_valid <= 1'b0;
    else if (port_reset)
      stale_valid <= 1'b0;
    else if (event_valid && event_ready)
      stale_valid <= 1'b0;
    else if (event_valid && event_offered_stale)
      stale_valid <= 1'b1;

  always_ff @(posedge clk)
    if (!(event_valid && event_ready) && event_valid && event_offered_stale)
      stale_tag <= event_ctx[10:0];

  assign any_held          = event_held || done_held || fail_held || stream_held;
  assign event_ready       = accepting && !any_held;
  assign read_done_ready   = accepting && !any_held;
  assign read_fail_ready   = accepting && !any_held;
  assign stream_fail_ready = accepting && !any_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      event_held  <= 1'b0;
      done_held   <= 1'b0;
      fail_held   <= 1'b0;
      stream_held <= 1'b0;
    end else if (port_reset) begin
      event_held  <= 1'b0;
      done_held   <= 1'b0;
      fail_held   <= 1'b0;
      stream_held <= 1'b0;
    end else begin
      if (event_valid && event_ready)
        event_held <= !event_stale;
      else if (event_taken || event_held_stale)
        event_held <= 1'b0;
      if (read_done_valid && read_done_ready)
        done_held <= 1'b1;
      else if (done_taken)
        done_held <= 1'b0;
      if (read_fail_valid && read_fail_ready)
        fail_held <= 1'b1;
      else if (fail_taken)
        fail_held <= 1'b0;
      if (stream_fail_valid && stream_fail_ready)
        stream_held <= 1'b1;
      else if (stream_taken || (close_fence_pass && stream_tag == close_tag))
        stream_held <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (event_valid && event_ready) begin
      event_tag    <= event_ctx[10:0];
      event_failed <= event_fail;
      event_code   <= status_t'(event_status);
      event_index  <= event_command;
    end
    if (read_done_valid && read_done_ready) begin
      done_tag <= read_done_ctx[10:0];
      done_seq <= read_done_seq;
    end
    if (read_fail_valid && read_fail_ready) begin
      fail_tag       <= read_fail_ctx[10:0];
      fail_code      <= status_t'(read_fail_status);
      fail_index     <= read_fail_command;
      fail_seq       <= read_fail_seq;
      fail_seq_valid <= read_fail_seq_valid;
      fail_sent      <= read_fail_sent;
    end
    if (stream_fail_valid && stream_fail_ready) begin
      stream_tag   <= stream_fail_ctx[10:0];
      stream_code  <= status_t'(stream_fail_status);
      stream_index <= stream_fail_command;
    end
  end

  assign end_pick = end_state == E_IDLE && accepting;

  // An open failure moves only when the end engine picks it, so one that
  // comes while another exchange is ending waits instead of being lost.
  assign open_fail_taken = end_pick && open_fail_valid && open_state == O_FAIL_EVENT;
  assign event_taken     = end_pick && !open_fail_valid && event_held;
  assign done_taken      = end_pick && !open_fail_valid && !event_held && done_held;
  assign fail_taken      = end_pick && !open_fail_valid && !event_held && !done_held && fail_held;
  assign stream_taken    = end_pick && !open_fail_valid && !event_held && !done_held && !fail_held && stream_held;
  assign abort_taken     = end_pick && !open_fail_valid && !event_held && !done_held && !fail_held && !stream_held
                        && abort_valid;
  assign expired_ready   = end_pick && !open_fail_valid && !event_held && !done_held && !fail_held && !stream_held
                        && !abort_valid;

  assign end_failing = end_status != ST_GOOD;
  assign end_address = end_tag;

  always_comb begin
    end_table       = 1'b0;
    end_table_write = 1'b0;
    end_record      = end_current;
    case (end_state)
      E_READ: end_table = 1'b1;
      E_MARK: begin
        end_table        = 1'b1;
        end_table_write  = 1'b1;
        end_record.ended = 1'b1;
      end
      E_PUSH: begin
        end_table         = !port_reset && !queue_full;
        end_table_write   = 1'b1;
        end_record.ended  = 1'b1;
        end_record.queued = 1'b1;
      end
      default: ;
    endcase
  end

  assign end_abort_request = end_state == E_TRACKER && !port_reset;
  assign end_abort_ctx     = context_of(end_tag);
  assign read_stop_valid   = end_state == E_STOP && !port_reset;
  assign read_stop_ctx     = context_of(end_tag);

  assign end_ctx_request = end_state == E_CONTEXT || end_state == E_SENT;
  assign end_ctx_ctx     = context_of(end_tag);
  // E_SENT marks the exchange ended in item 0, so the write stream drops its later frames
  assign end_ctx_write   = end_state == E_SENT;
  assign end_ctx_mask    = end_state == E_SENT ? 8'b0000_0001 : 8'b0000_0011;
  always_comb begin
    end_ctx_item0        = end_item0;
    end_ctx_item0[53:50] = end_status;
    end_ctx_item0[59:54] = end_command;
    end_ctx_item0[60]    = 1'b1;
  end

  assign queue_push = end_state == E_PUSH && end_granted;
  always_comb begin
    queue_in           = '0;
    queue_in.direction = end_current.direction;
    queue_in.seq_valid = end_seq_valid;
    queue_in.seq       = end_seq;
    queue_in.residual  = end_residual;
    queue_in.command   = end_command;
    queue_in.status    = end_status;
    queue_in.tag       = end_tag;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      end_state        <= E_IDLE;
      end_source       <= FROM_OPEN;
      end_tag          <= '0;
      end_status       <= ST_GOOD;
      end_command      <= '0;
      end_residual     <= '0;
      end_seq          <= '0;
      end_seq_valid    <= 1'b0;
      end_sent         <= '0;
      end_current      <= '0;
      end_dropped      <= 1'b0;
      end_count_failed <= 1'b0;
    end else begin
      end_dropped      <= 1'b0;
      end_count_failed <= queue_push && end_failing;

      case (end_state)
        E_IDLE: begin
          end_seq       <= '0;
          end_seq_valid <= 1'b0;
          end_residual  <= '0;
          if (end_pick) begin
            if (open_fail_valid) begin
              end_source   <= FROM_OPEN;
              end_tag      <= block_tag;
              end_status   <= open_fail_status;
              end_command  <= open_fail_command;
              end_residual <= block_bytes;
              end_state    <= E_READ;
            end else if (event_held) begin
              end_source  <= FROM_TRACKER;
              end_tag     <= event_tag;
              end_status <= status_t'(status_t'(event_failed ? event_code : ST_GOOD));
              end_command <= event_failed ? event_index : 6'd0;
              end_state   <= E_READ;
            end else if (done_held) begin
              end_source    <= FROM_READ_DONE;
              end_tag       <= done_tag;
              end_status    <= ST_GOOD;
              end_command   <= '0;
              end_seq       <= done_seq;
              end_seq_valid <= 1'b1;
              end_state     <= E_READ;
            end else if (fail_held) begin
              end_source    <= FROM_READ_FAIL;
              end_tag       <= fail_tag;
              end_status    <= fail_code;
              end_command   <= fail_index;
              end_seq       <= fail_seq;
              end_seq_valid <= fail_seq_valid;
              end_sent      <= fail_sent;
              end_state     <= E_READ;
            end else if (stream_held) begin
              end_source  <= FROM_STREAM;
              end_tag     <= stream_tag;
              end_status  <= stream_code;
              end_command <= stream_index;
              end_state   <= E_READ;
            end else if (abort_valid) begin
              end_source  <= FROM_ABORT;
              end_tag     <= abort_tag;
              end_status  <= ST_ABORTED;
              end_command <= '0;
              end_state   <= E_READ;
            end else if (expired_valid) begin
              end_source  <= FROM_TIMEOUT;
              end_tag     <= expired_tag;
              end_status  <= ST_GAP;
              end_command <= '0;
              end_state   <= E_READ;
            end
          end
        end

        E_READ:
          if (end_granted)
            end_state <= E_WAIT;

        E_WAIT:
          end_state <= E_CHECK;

        E_CHECK: begin
          end_current <= table_r;
          // first end wins; an abort that ends nothing is counted
          if (!table_r.open || table_r.ended || stale(table_r) || port_reset) begin
            end_dropped <= end_source == FROM_ABORT && !port_reset;
            end_state   <= E_IDLE;
          end else
            end_state <= E_MARK;
        end

        E_MARK:
          if (end_granted) begin
            if (port_reset)
              end_state <= E_IDLE;
            else if (end_failing && end_current.live && !end_current.direction)
              end_state <= E_TRACKER;
            else if (end_failing && end_current.live && end_source != FROM_READ_FAIL)
              end_state <= E_STOP;
            else if (end_failing && end_source != FROM_OPEN)
              end_state <= end_state_t'(end_state_t'(end_current.live ? E_CONTEXT : E_PUSH));
            else
              end_state <= E_PUSH;
            if (end_failing && !end_current.live && end_source != FROM_OPEN)
              end_residual <= '1;
          end

        E_TRACKER:
          if (port_reset)
            end_state <= E_IDLE;
          else if (end_abort_taken)
            end_state <= E_CONTEXT;

        E_STOP:
          if (port_reset)
            end_state <= E_IDLE;
          else if (read_stop_ready)
            end_state <= E_STOPPED;

        E_STOPPED:
          if (port_reset)
            end_state <= E_IDLE;
          else if (read_stopped_valid) begin
            end_seq       <= read_stopped_seq;
            end_seq_valid <= read_stopped_seq_valid;
            end_sent      <= read_stopped_sent;
            end_state     <= E_CONTEXT;
          end

        // the context unit keeps serving during a port reset, so a read
        // once issued is always waited for
        E_CONTEXT:
          if (end_ctx_taken)
            end_state <= E_CONTEXT_WAIT;

        E_CONTEXT_WAIT:
          if (ctx_resp_valid) begin
            // A write's bytes covered in order are in item 1. A read's bytes sent
            // in order came with its stop answer or its failure.
            end_residual <= ctx_resp_error ? '1 : {7'd0, ctx_resp_rdata[49:25]} -
                            {7'd0, end_current.direction ? {end_sent, 2'b00} : ctx_resp_rdata[88:64]};
            end_item0    <= ctx_resp_rdata[63:0];
            end_state <= end_state_t'(end_state_t'(port_reset ? E_IDLE : (ctx_resp_error ? E_PUSH : E_SENT)));
          end

        E_SENT:
          if (port_reset)
            end_state <= E_IDLE;
          else if (end_ctx_taken)
            end_state <= E_PUSH;

        E_PUSH:
          if (port_reset)
            end_state <= E_IDLE;
          else if (end_granted)
            end_state <= E_IDLE;

        default: end_state <= E_IDLE;
      endcase
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      queue_write <= '0;
    else if (queue_clear)
      queue_write <= '0;
    else if (queue_push)
      queue_write <= queue_write + 1'b1;

  // CLOSE ENGINE
  typedef enum logic [3:0] {
    C_IDLE, C_ENTRY, C_POST, C_READ, C_WAIT, C_HOLD, C_CLEAR, C_RELEASE, C_OUTPUTS, C_INDEX, C_DONE
  } close_state_t;
  close_state_t close_state;

  response_t   close_entry;
  record_t     close_current;
  logic [14:0] close_first;
  logic        close_post;
  logic        close_ctx_sent, close_ctx_done;
  logic        close_drop_sent, close_drop_done;
  logic        close_abort_sent, close_abort_done;
  logic        close_fenced;

  // Chunk 0 is named by the record. The index entries of the others are read
  // back to back and their returns queued in order.
  logic [4:0]  close_issued, close_returned, close_freed, close_chunks;
  logic [14:0] close_chunk [16];
  logic [15:0] close_chunk_good;

  assign close_busy    = close_state != C_IDLE;
  // acknowledgements go ahead of the background release, which would otherwise hold off every open
  assign close_queue   = close_state == C_IDLE && acks_pending != '0 && queue_ack != queue_write;
  assign release_taken = close_state == C_IDLE && release_valid && acks_pending == '0;
  assign ack_taken     = close_state == C_IDLE && acks_pending != '0;
  assign close_post    = close_state == C_POST && record_count < 3'd4;
  assign close_address = close_tag;

  always_comb begin
    close_table       = close_state == C_READ || close_state == C_CLEAR;
    close_table_write = close_state == C_CLEAR;
    close_record            = '0;
    close_record.generation = close_current.generation;
  end

  // context close, lane drop and tracker abort go out together
  assign close_ctx_request   = close_state == C_OUTPUTS && !close_ctx_sent;
  assign close_ctx_ctx       = context_of(close_tag);
  // The drop waits for the lane fill queue to empty, so that it never passes
  // a queued beat of its own context.
  assign close_drop_request  = close_state == C_OUTPUTS && close_fenced && !close_drop_sent && !port_reset
                            && fill_empty;
  assign close_drop_payload  = {close_current.lane, context_of(close_tag)};
  assign close_abort_request = close_state == C_OUTPUTS && close_fenced && !close_abort_sent && !port_reset
                            && !close_current.direction;

  // The lane drop, the tracker abort and the frees wait until the write stream
  // holds no frame of the tag that read the context before its close, because
  // such a frame is still mapped, judged and counted. fence_busy already
  // counts a context read that is issued in the cycle it is seen, so it can
  // be looked at from the cycle the close is accepted.
  assign close_fence_pass = close_state == C_OUTPUTS && (close_ctx_done || close_ctx_accepted) && !close_fenced
                         && (!fence_busy || port_reset);
  assign close_abort_ctx     = context_of(close_tag);
  assign close_chunks        = {1'b0, close_current.chunks_m1} + 5'd1;
  assign index_read_valid    = close_state == C_INDEX && close_issued != close_chunks;
  assign index_read_ctx      = context_of(close_tag);
  assign index_read_entry    = close_issued[3:0];
  assign close_free_request  = close_state == C_INDEX && close_freed != close_returned
                            && (close_freed == 5'd0 || close_chunk_good[close_freed[3:0]]);
  assign close_free_chunk    = close_freed == 5'd0 ? close_first : close_chunk[close_freed[3:0]];

  // an entry that can't be read leaves its chunk out of the pool
  always_ff @(posedge clk)
    if (close_state == C_INDEX && index_data_valid) begin
      close_chunk[close_returned[3:0]]      <= index_data[14:0];
      close_chunk_good[close_returned[3:0]] <= !index_data_error;
    end

  assign load_subtract        = close_state == C_DONE && !port_reset && !close_release;
  assign load_subtract_lane   = close_current.lane;
  assign load_subtract_chunks = {1'b0, close_current.chunks_m1} + 5'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      close_state      <= C_IDLE;
      close_tag        <= '0;
      fence_tag        <= '0;
      close_current    <= '0;
      close_first      <= '0;
      close_issued     <= '0;
      close_returned   <= '0;
      close_freed      <= '0;
      close_release    <= 1'b0;
      close_ctx_sent   <= 1'b0;
      close_ctx_done   <= 1'b0;
      close_drop_sent  <= 1'b0;
      close_drop_done  <= 1'b0;
      close_abort_sent <= 1'b0;
      close_abort_done <= 1'b0;
      close_fenced     <= 1'b0;
      queue_ack        <= '0;
    end else begin
      case (close_state)
        C_IDLE:
          if (close_queue) begin
            close_release <= 1'b0;
            close_state   <= C_ENTRY;
          end else if (release_taken) begin
            close_release <= 1'b1;
            close_tag     <= release_tag;
            fence_tag     <= release_tag;
            close_current <= release_record;
            close_first   <= release_first;
            close_state   <= C_RELEASE;
          end

        C_ENTRY: begin
          close_entry <= queue_q;
          close_tag   <= queue_q.tag;
          fence_tag   <= queue_q.tag;
          queue_ack   <= queue_ack + 1'b1;
          if (queue_q.status != ST_GOOD || status_all)
            close_state <= C_POST;
          else
            close_state <= close_state_t'(close_state_t'(port_reset ? C_IDLE : C_READ));
        end

        // the exchange is released by the scan when its port is in reset
        C_POST:
          if (close_post)
            close_state <= close_state_t'(close_state_t'(port_reset ? C_IDLE : C_READ));

        C_READ:
          if (close_granted)
            close_state <= C_WAIT;

        C_WAIT:
          close_state <= C_HOLD;

        C_HOLD: begin
          close_current <= table_r;
          close_first   <= first_r;
          close_state   <= C_CLEAR;
        end

        C_CLEAR:
          if (close_granted)
            close_state <= C_RELEASE;

        C_RELEASE: begin
          close_issued     <= 5'd1;
          close_returned   <= 5'd1;
          close_freed      <= '0;
          close_ctx_sent   <= 1'b0;
          close_ctx_done   <= 1'b0;
          close_drop_sent  <= 1'b0;
          close_drop_done  <= 1'b0;
          close_abort_sent <= 1'b0;
          close_abort_done <= 1'b0;
          close_fenced     <= 1'b0;
          close_state <= close_state_t'(close_state_t'(close_current.live ? C_OUTPUTS : C_IDLE));
        end

        // Each request must have left the unit before the tag can be opened
        // again, so that its neighbour never sees the new open first.
        C_OUTPUTS: begin
          if (close_ctx_taken)
            close_ctx_sent <= 1'b1;
          if (close_ctx_accepted)
            close_ctx_done <= 1'b1;
          if (close_drop_taken)
            close_drop_sent <= 1'b1;
          if (close_drop_accepted)
            close_drop_done <= 1'b1;
          if (close_abort_taken)
            close_abort_sent <= 1'b1;
          if (close_abort_accepted)
            close_abort_done <= 1'b1;
          if (close_fence_pass)
            close_fenced <= 1'b1;
          if (close_ctx_done && (close_drop_done || port_reset)
              && (close_abort_done || close_current.direction || port_reset))
            close_state <= C_INDEX;
        end

        C_INDEX: begin
          if (index_read_valid && index_read_ready)
            close_issued <= close_issued + 5'd1;
          if (index_data_valid)
            close_returned <= close_returned + 5'd1;
          if (close_freed != close_returned
              && (close_free_taken || (close_freed != 5'd0 && !close_chunk_good[close_freed[3:0]])))
            close_freed <= close_freed + 5'd1;
          if (close_freed == close_chunks)
            close_state <= C_DONE;
        end

        C_DONE: close_state <= C_IDLE;

        default: close_state <= C_IDLE;
      endcase

      if (queue_clear)
        queue_ack <= '0;
    end

  // PORT RESET SCAN
  // Records come from the response queue (responses not yet acknowledged)
  // and from the record table (open exchanges without a response). Neither
  // needs an SRAM read. The port may be released once the last record is
  // out, and the release below closes the exchanges behind it.
  typedef enum logic [2:0] {S_IDLE, S_DRAIN, S_QUEUE, S_TABLE, S_FLUSH, S_CLEAR, S_DONE} scan_state_t;
  scan_state_t scan_state;

  logic [QUEUE_BITS:0] scan_position;
  logic [11:0]         scan_index;
  logic                scan_room;
  logic                scan_read;
  logic                restamp_pending;
  logic [10:0]         restamp_tag;
  record_t             restamp_record;
  logic                scan_queue_result, scan_table_read, scan_table_result;
  logic [10:0]         scan_read_tag, scan_result_tag;
  response_t           scan_entry;
  logic                scan_log;

  typedef enum logic [1:0] {R_IDLE, R_WAIT, R_CHECK} release_state_t;
  release_state_t release_state;
  logic        releasing;          // stale records may remain
  logic        release_go;
  logic [11:0] release_index;
  logic        release_read, release_clear;
  logic [10:0] release_address, release_read_tag;
  logic [10:0] release_tag_held;
  record_t     release_record_held;
  logic [14:0] release_first_held;

  assign scan_active = scan_state != S_IDLE;
  // scan_busy rises two cycles after port_rst, well inside the reset
  // sequencer's own states, and falls a cycle after the last record.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      scan_busy <= 1'b1;
    else
      scan_busy <= init_busy || (port_reset && scan_state != S_DONE) || (scan_state != S_IDLE && scan_state != S_DONE);

  // a read is started only when its record is sure to find room
  assign scan_room = record_count + {2'd0, scan_queue_result} + {2'd0, scan_table_read}
                   + {2'd0, scan_table_result} < 3'd4;

  assign scan_queue         = scan_state == S_QUEUE && scan_position != queue_write && scan_room;
  assign scan_queue_address = scan_position[QUEUE_BITS-1:0];

  // A record left open by an earlier reset whose release had not reached it
  // is already reported. It is stamped with the current period instead, so
  // that the release after this reset takes it. The stamp is written a cycle
  // after the read result, to keep the table output off the port arbiter.
  assign scan_read = scan_state == S_TABLE && !scan_index[11] && scan_room && !restamp_pending;

  // table port, shared by the scan and the release, which never run together
  assign scan_table       = scan_read || restamp_pending || release_read || release_state == R_CHECK;
  assign scan_table_write = restamp_pending || release_clear;
  // address selected by registers only, for timing
  always_comb begin
    if (restamp_pending)
      scan_address = restamp_tag;
    else if (scan_state == S_TABLE)
      scan_address = scan_index[10:0];
    else if (release_state == R_CHECK)
      scan_address = release_read_tag;
    else
      scan_address = release_address;
    scan_record            = '0;
    scan_record.generation = table_r.generation;
    if (restamp_pending)
      scan_record = restamp_record;
  end

  always_comb begin
    scan_entry           = '0;
    scan_entry.tag       = scan_result_tag;
    scan_entry.status    = ST_LINK_LOST;
    scan_entry.residual  = '1;
    scan_entry.direction = table_r.direction;
  end

  // An exchange that the end engine had marked ended but not queued is reported
  // LINK_LOST here as well, so it is counted and logged with its record. The end
  // engine counts a failure only when it queues the response.
  assign scan_log = scan_table_result && table_r.open && !table_r.queued && !stale(table_r);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scan_state        <= S_IDLE;
      scan_position     <= '0;
      scan_index        <= '0;
      scan_queue_result <= 1'b0;
      scan_table_read   <= 1'b0;
      scan_table_result <= 1'b0;
      scan_result_tag   <= '0;
      scan_read_tag     <= '0;
      restamp_pending   <= 1'b0;
      restamp_tag       <= '0;
      restamp_record    <= '0;
    end else begin
      restamp_pending      <= scan_state == S_TABLE && scan_table_result && stale(table_r);
      restamp_tag          <= scan_result_tag;
      restamp_record       <= table_r;
      restamp_record.epoch <= epoch;
      scan_queue_result <= scan_queue;
      scan_table_read   <= scan_read;
      scan_table_result <= scan_table_read;
      scan_result_tag   <= scan_read_tag;
      if (scan_read)
        scan_read_tag <= scan_index[10:0];

      case (scan_state)
        S_IDLE:
          if (port_reset && !init_busy)
            scan_state <= S_DRAIN;

        S_DRAIN:
          if (open_state == O_IDLE && end_state == E_IDLE && close_state == C_IDLE && acks_pending == '0
              && !release_valid && release_state == R_IDLE) begin
            scan_position <= queue_ack;
            scan_state    <= S_QUEUE;
          end

        S_QUEUE:
          if (scan_queue)
            scan_position <= scan_position + 1'b1;
          else if (scan_position == queue_write && !scan_queue_result) begin
            scan_index <= '0;
            scan_state <= S_TABLE;
          end

        S_TABLE:
          if (scan_read)
            scan_index <= scan_index + 12'd1;
          else if (scan_index[11] && !scan_table_read && !scan_table_result && !restamp_pending)
            scan_state <= S_FLUSH;

        S_FLUSH:
          if (record_count == 3'd0)
            scan_state <= S_CLEAR;

        S_CLEAR: scan_state <= S_DONE;

        S_DONE:
          if (!port_reset)
            scan_state <= S_IDLE;

        default: scan_state <= S_IDLE;
      endcase
    end

  assign queue_clear = scan_state == S_CLEAR;
  assign load_clear  = scan_state == S_CLEAR;

  // BACKGROUND RELEASE
  // Every stale record is cleared, and its context, lane entry, tracker entry
  // and chunks are released by the close engine, one tag a time while the
  // port runs. A block waiting for a stale tag has that tag taken out of turn.
  assign release_go      = releasing && (scan_state == S_IDLE || scan_state == S_DONE);
  assign release_jump    = release_state == R_IDLE && release_go && !release_valid && open_waits_release;
  assign release_read    = release_state == R_IDLE && release_go && !release_valid
                        && (release_jump || !release_index[11]);
  assign release_address = open_waits_release ? block_tag : release_index[10:0];
  assign release_clear   = release_state == R_CHECK && stale(table_r);
  assign release_tag     = release_tag_held;
  assign release_record  = release_record_held;
  assign release_first   = release_first_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      epoch               <= 1'b0;
      release_state       <= R_IDLE;
      releasing           <= 1'b0;
      release_index       <= '0;
      release_read_tag    <= '0;
      release_valid       <= 1'b0;
      release_tag_held    <= '0;
      release_record_held <= '0;
      release_first_held  <= '0;
    end else begin
      case (release_state)
        R_IDLE:
          if (release_read) begin
            release_read_tag <= release_address;
            if (!release_jump)
              release_index <= release_index + 12'd1;
            release_state <= R_WAIT;
          end else if (release_go && !release_valid && release_index[11])
            releasing <= 1'b0;

        R_WAIT:
          release_state <= R_CHECK;

        R_CHECK:
          if (scan_granted) begin
            release_valid       <= release_clear && table_r.live;
            release_tag_held    <= release_read_tag;
            release_record_held <= table_r;
            release_first_held  <= first_r;
            release_state       <= R_IDLE;
          end

        default: release_state <= R_IDLE;
      endcase

      if (release_taken)
        release_valid <= 1'b0;

      // records from before this reset become stale
      if (scan_state == S_CLEAR) begin
        epoch         <= !epoch;
        releasing     <= 1'b1;
        release_index <= '0;
      end
    end

  // RECORD SOURCES
  always_comb begin
    record_push = 1'b0;
    record_in   = status_record(close_entry, 1'b1);
    if (close_post)
      record_push = 1'b1;
    else if (scan_queue_result) begin
      record_push = 1'b1;
      record_in   = status_record(queue_q, 1'b0);
    end else if (scan_log) begin
      record_push = 1'b1;
      record_in   = status_record(scan_entry, 1'b0);
    end
  end

  // COUNTERS AND ERROR LOG
  logic dropped_waiting;
  logic duplicate_taken;

  assign duplicate_taken = verdict_taken && cmd_verdict_good && open_dropped;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count_opened    <= 1'b0;
      count_failed    <= 1'b0;
      count_dropped   <= 1'b0;
      dropped_waiting <= 1'b0;
      log_valid       <= 1'b0;
      log_status      <= '0;
      log_ctx         <= '0;
      log_command     <= '0;
    end else begin
      count_opened <= open_count;
      count_failed <= end_count_failed || scan_log;

      // a duplicate block and an abort for a closed tag can meet in one cycle
      count_dropped   <= end_dropped || dropped_waiting || duplicate_taken;
      dropped_waiting <= end_dropped && (dropped_waiting || duplicate_taken)
                      || (dropped_waiting && duplicate_taken);

      log_valid <= end_count_failed || scan_log;
      if (end_count_failed) begin
        log_status  <= end_status;
        log_ctx     <= context_of(end_tag);
        log_command <= end_command;
      end else begin
        log_status  <= ST_LINK_LOST;
        log_ctx     <= context_of(scan_result_tag);
        log_command <= '0;
      end
    end

  // UNUSED INPUT FIELDS
  // The port bit of a context index is this unit's own and is not checked.
  logic unused_fields;
  assign unused_fields = ^{ctx_open_ready, rx_prio_data[27:11], rx_prio_eof, ctx_resp_rdata[255:89], ctx_resp_rdata[63:50], ctx_resp_rdata[24:0],
                           index_data[63:15], event_ctx[11], activity_ctx[11], stream_fail_ctx[11],
                           read_done_ctx[11], read_fail_ctx[11], send_entry.direction,
                           close_current.queued, close_current.ended, close_current.open,
                           close_current.epoch};

endmodule
