// Read staging of one port: four 1,024-byte slots, their reservations and the slot read port.
module backend_read_slots
  import zhpf_pkg::*;
(
  // CORE SIDE
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  // read stream
  input  logic        rd_req_valid,
  output logic        rd_req_ready,
  input  logic [16:0] rd_req_tag,
  input  logic [35:0] rd_req_address,
  input  logic [7:0]  rd_req_words_minus_1,
  output logic [3:0]  slot_full,
  output logic [3:0]  slot_error,
  input  logic [3:0]  slot_release,
  input  logic        slot_rd_valid,
  output logic        slot_rd_ready,
  input  logic [1:0]  slot_rd_slot,
  input  logic [6:0]  slot_rd_beat,
  output logic        slot_rd_data_valid,
  output logic [63:0] slot_rd_data,

  // reservation toward the receiver: {slot, ctx, generation, words_minus_1}
  output logic        reserve_valid,
  input  logic        reserve_ready,
  output logic [24:0] reserve_data,

  // receiver events
  input  logic        ack_valid,
  input  logic        full_valid,
  input  logic [1:0]  full_slot,
  input  logic        full_error,

  // read request toward the output order
  output logic        request_valid,
  output logic [63:0] request_header,
  input  logic        request_take,

  output logic        count_stale,

  // BEI SIDE
  input  logic        clk_bei,
  input  logic        slot_write,
  input  logic [8:0]  slot_write_address,
  input  logic [63:0] slot_write_data
);
  // RESERVATION SEQUENCE
  // One reservation per port is in flight. The request is sent only after the
  // receiver has acknowledged the reservation, so no response can arrive
  // before the receiver knows its tag.
  typedef enum logic [1:0] {R_IDLE, R_RESERVE, R_WAIT_ACK, R_ISSUE} reserve_state_t;
  typedef enum logic [1:0] {SLOT_FREE, SLOT_PENDING, SLOT_LIVE, SLOT_FULL} slot_state_t;

  reserve_state_t state;
  slot_state_t    slot_state [4];
  logic [3:0]     slot_bad;
  logic           ack_outstanding;                 // survives the port reset until the ack returns
  logic [1:0]     request_slot;

  assign request_slot   = rd_req_tag[1:0];
  assign reserve_valid  = state == R_RESERVE && !port_rst;
  assign reserve_data   = {request_slot, rd_req_tag[16:5], rd_req_tag[4:2], rd_req_words_minus_1};
  assign request_valid  = state == R_ISSUE && !port_rst;
  assign request_header = {MSG_READ_REQUEST, rd_req_words_minus_1, rd_req_tag[16:13], rd_req_tag[12:0], rd_req_address};
  assign rd_req_ready   = request_valid && request_take;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= R_IDLE;
      ack_outstanding <= 1'b0;
    end else begin
      if (reserve_valid && reserve_ready)
        ack_outstanding <= 1'b1;
      else if (ack_valid)
        ack_outstanding <= 1'b0;

      if (port_rst)
        state <= R_IDLE;
      else
        case (state)
          R_IDLE:
            if (rd_req_valid && !ack_outstanding)
              state <= R_RESERVE;
          R_RESERVE:
            if (reserve_ready)
              state <= R_WAIT_ACK;
          R_WAIT_ACK:
            if (ack_valid)
              state <= R_ISSUE;
          R_ISSUE:
            if (request_take)
              state <= R_IDLE;
          default: state <= R_IDLE;
        endcase
    end

  // SLOT STATES
  // Receiver events arrive in the order the receiver made them, so a full
  // event reaches a slot before the acknowledgement of its next reservation.
  // A full event that finds its slot anything but live is a stale response.
  logic full_live;

  assign full_live = full_valid && slot_state[full_slot] == SLOT_LIVE && !slot_release[full_slot];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int s = 0; s < 4; s++)
        slot_state[s] <= SLOT_FREE;
      slot_bad    <= '0;
      count_stale <= 1'b0;
    end else begin
      count_stale <= full_valid && !full_live;
      for (int s = 0; s < 4; s++) begin
        if (port_rst)
          slot_state[s] <= SLOT_FREE;
        else if (reserve_valid && reserve_ready && request_slot == 2'(s))
          slot_state[s] <= SLOT_PENDING;
        else if (ack_valid && state == R_WAIT_ACK && request_slot == 2'(s))
          slot_state[s] <= SLOT_LIVE;
        else if (slot_release[s])
          slot_state[s] <= SLOT_FREE;
        else if (full_live && full_slot == 2'(s)) begin
          slot_state[s] <= SLOT_FULL;
          slot_bad[s]   <= full_error;
        end
      end
    end

  always_comb
    for (int s = 0; s < 4; s++) begin
      slot_full[s]  = slot_state[s] == SLOT_FULL;
      slot_error[s] = slot_state[s] == SLOT_FULL && slot_bad[s];
    end

  // SLOT MEMORY
  // Written by the receiver in the bei domain. A slot is read only after its
  // full event has crossed, well after the last beat was written.
  logic [63:0] memory [512];
  logic [63:0] read_word;
  logic        read_pending;

  always_ff @(posedge clk_bei)
    if (slot_write)
      memory[slot_write_address] <= slot_write_data;

  assign slot_rd_ready = !port_rst;

  always_ff @(posedge clk)
    if (slot_rd_valid && slot_rd_ready)
      read_word <= memory[{slot_rd_slot, slot_rd_beat}];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_pending       <= 1'b0;
      slot_rd_data_valid <= 1'b0;
    end else begin
      read_pending       <= slot_rd_valid && slot_rd_ready;
      slot_rd_data_valid <= read_pending && !port_rst;
    end

  always_ff @(posedge clk)
    slot_rd_data <= read_word;
endmodule
