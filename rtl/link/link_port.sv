// Link layer of one port: receiver, transmitter and their crossings to the core.
module link_port
  import link_pkg::*;
(
  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_core,

  output logic        rx_bulk_valid,
  input  logic        rx_bulk_ready,
  output logic [63:0] rx_bulk_data,
  output logic [1:0]  rx_bulk_words,
  output logic        rx_bulk_sof,
  output logic        rx_bulk_eof,

  output logic        rx_verdict_valid,
  input  logic        rx_verdict_ready,
  output logic        rx_verdict_good,

  output logic        rx_prio_valid,
  input  logic        rx_prio_ready,
  output logic [31:0] rx_prio_data,
  output logic        rx_prio_sof,
  output logic        rx_prio_eof,

  input  logic        tx_bulk_valid,
  output logic        tx_bulk_ready,
  input  logic [63:0] tx_bulk_data,
  input  logic        tx_bulk_sof,
  input  logic        tx_bulk_eof,
  input  logic [9:0]  tx_bulk_len,
  output logic        tx_bulk_seq_valid,
  output logic [11:0] tx_bulk_seq,

  input  logic        tx_prio_valid,
  output logic        tx_prio_ready,
  input  logic [31:0] tx_prio_data,
  input  logic        tx_prio_sof,
  input  logic        tx_prio_eof,
  input  logic [3:0]  tx_prio_len,
  output logic        tx_prio_acked,

  output logic        link_up,

  // RX DOMAIN
  input  logic        rx_clk,
  input  logic        rst_rx,
  input  logic [31:0] rx_word,
  input  logic        rx_locked,
  output logic        rx_frame_good,
  output logic        rx_frame_bad,
  output logic        rx_realign,

  // TX DOMAIN
  input  logic        tx_clk,
  input  logic        rst_tx,
  output logic [31:0] tx_word,
  output logic        tx_replay_started,
  output logic        tx_protocol_error
);

  // CORE RESET
  // The port reset arrives as logic from outside, so it is registered here and
  // only this flop drives the core side. It asserts at once and releases a cycle later.
  logic core_reset;

  always_ff @(posedge clk or posedge rst_core)
    if (rst_core) core_reset <= 1'b1;
    else          core_reset <= 1'b0;

  // RECEIVER
  logic         bulk_write_valid, prio_write_valid, prio_commit, prio_discard;
  logic [67:0]  bulk_write_data;
  logic [33:0]  prio_write_data;
  logic [10:0]  bulk_write_count;
  logic [9:0]   prio_write_count;
  logic         link_active, link_active_rx;
  logic         status_ready, status_valid;
  link_status_t status_rx, status_tx;
  logic         status_tx_valid;

  link_rx receiver (
    .clk(rx_clk), .rst(rst_rx),
    .rx_word, .rx_locked, .link_active(link_active_rx),
    .bulk_write_valid, .bulk_write_data, .bulk_write_count,
    .prio_write_valid, .prio_write_data, .prio_write_count, .prio_commit, .prio_discard,
    .status_ready, .status_valid, .status(status_rx),
    .frame_good(rx_frame_good), .frame_bad(rx_frame_bad), .realign(rx_realign));

  // TRANSMITTER TO RECEIVER
  link_sync link_active_crossing (.clk(rx_clk), .rst(rst_rx), .d(link_active), .q(link_active_rx));

  // RECEIVER TO TRANSMITTER
  link_handshake #(.WIDTH($bits(link_status_t))) status_crossing (
    .source_clk(rx_clk), .source_rst(rst_rx),
    .source_ready(status_ready), .source_valid(status_valid), .source_data(status_rx),
    .target_clk(tx_clk), .target_rst(rst_tx),
    .target_valid(status_tx_valid), .target_data(status_tx));

  // RECEIVE BUFFER
  // 8 KB of payload as 1,024 beats; the receiver checks room before it writes a frame.
  logic        buffer_valid, buffer_ready;
  logic [67:0] buffer_data;
  logic        bulk_write_ready;

  link_async_fifo #(.WIDTH(68), .DEPTH_LOG2(10)) receive_buffer (
    .write_clk(rx_clk), .write_rst(rst_rx),
    .write_valid(bulk_write_valid), .write_ready(bulk_write_ready),
    .write_data(bulk_write_data), .write_count(bulk_write_count),
    .write_commit(1'b1), .write_discard(1'b0),
    .read_clk(clk), .read_rst(core_reset),
    .read_valid(buffer_valid), .read_ready(buffer_ready), .read_data(buffer_data));

  // PRIORITY RECEIVE FIFO
  // Room for more than 32 frames of 8 words. The 512 entries still take one block RAM.
  logic        prio_write_ready;
  logic        prio_read_valid, prio_read_ready;
  logic [33:0] prio_read_data;

  link_async_fifo #(.WIDTH(34), .DEPTH_LOG2(9)) priority_receive (
    .write_clk(rx_clk), .write_rst(rst_rx),
    .write_valid(prio_write_valid), .write_ready(prio_write_ready),
    .write_data(prio_write_data), .write_count(prio_write_count),
    .write_commit(prio_commit), .write_discard(prio_discard),
    .read_clk(clk), .read_rst(core_reset),
    .read_valid(prio_read_valid), .read_ready(prio_read_ready), .read_data(prio_read_data));

  // The block RAM output goes into the delivery register before any logic.
  link_skid #(.WIDTH(34)) priority_delivery (
    .clk, .rst(core_reset),
    .in_valid(prio_read_valid), .in_ready(prio_read_ready), .in_data(prio_read_data),
    .out_valid(rx_prio_valid), .out_ready(rx_prio_ready), .out_data({rx_prio_eof, rx_prio_sof, rx_prio_data}));

  // BULK DELIVERY AND VERDICTS
  // Two registers between the receive buffer and the port streams, so that no
  // logic follows the block RAM output and rx_bulk_ready reaches only flops.
  // The verdict rides in the last beat and is presented after that beat has
  // moved. No beat is presented while a verdict waits.
  logic        delivery_valid, spare_valid;
  logic [67:0] delivery, spare;
  logic        take_in, take_out, last_out, load_out;

  assign take_in  = buffer_valid && buffer_ready;
  assign take_out = delivery_valid && rx_bulk_ready;
  assign last_out = take_out && delivery[65];
  assign load_out = (!delivery_valid || take_out) && !last_out && !(rx_verdict_valid && !rx_verdict_ready);

  always_ff @(posedge clk or posedge core_reset)
    if (core_reset) begin
      delivery_valid   <= 1'b0;
      spare_valid      <= 1'b0;
      buffer_ready     <= 1'b0;
      rx_verdict_valid <= 1'b0;
      rx_verdict_good  <= 1'b0;
    end else begin
      if (load_out)
        delivery_valid <= spare_valid || take_in;
      else if (take_out)
        delivery_valid <= 1'b0;
      if (load_out)
        spare_valid <= 1'b0;
      else if (take_in)
        spare_valid <= 1'b1;
      buffer_ready <= load_out || (!spare_valid && !take_in);
      if (last_out) begin
        rx_verdict_valid <= 1'b1;
        rx_verdict_good  <= delivery[67];
      end else if (rx_verdict_ready) begin
        rx_verdict_valid <= 1'b0;
      end
    end

  always_ff @(posedge clk) begin
    if (load_out)
      delivery <= spare_valid ? spare : buffer_data;
    if (take_in && !load_out)
      spare <= buffer_data;
  end

  assign rx_bulk_valid = delivery_valid;
  assign rx_bulk_data  = delivery[63:0];
  assign rx_bulk_sof   = delivery[64];
  assign rx_bulk_eof   = delivery[65];
  assign rx_bulk_words = {delivery[66], !delivery[66]};

  // TRANSMIT FIFOS
  // Outbound beats from the core enter a two-register buffer, so tx_bulk_ready
  // and tx_prio_ready come from flops and are low in reset and the cycle after.
  logic        bulk_fifo_ready, prio_fifo_ready;
  logic        bulk_staged_valid, prio_staged_valid;
  logic [75:0] bulk_staged;
  logic [37:0] prio_staged;
  logic        bulk_tx_valid, bulk_tx_ready, prio_tx_valid, prio_tx_ready;
  logic [75:0] bulk_tx_data;
  logic [37:0] prio_tx_data;
  logic [4:0]  bulk_fifo_count;
  logic [4:0]  prio_fifo_count;

  link_skid #(.WIDTH(76)) bulk_intake (
    .clk, .rst(core_reset),
    .in_valid(tx_bulk_valid), .in_ready(tx_bulk_ready),
    .in_data({tx_bulk_len, tx_bulk_eof, tx_bulk_sof, tx_bulk_data}),
    .out_valid(bulk_staged_valid), .out_ready(bulk_fifo_ready), .out_data(bulk_staged));

  link_skid #(.WIDTH(38)) priority_intake (
    .clk, .rst(core_reset),
    .in_valid(tx_prio_valid), .in_ready(tx_prio_ready),
    .in_data({tx_prio_len, tx_prio_eof, tx_prio_sof, tx_prio_data}),
    .out_valid(prio_staged_valid), .out_ready(prio_fifo_ready), .out_data(prio_staged));

  link_async_fifo #(.WIDTH(76), .DEPTH_LOG2(4)) bulk_transmit (
    .write_clk(clk), .write_rst(core_reset),
    .write_valid(bulk_staged_valid), .write_ready(bulk_fifo_ready),
    .write_data(bulk_staged),
    .write_count(bulk_fifo_count), .write_commit(1'b1), .write_discard(1'b0),
    .read_clk(tx_clk), .read_rst(rst_tx),
    .read_valid(bulk_tx_valid), .read_ready(bulk_tx_ready), .read_data(bulk_tx_data));

  link_async_fifo #(.WIDTH(38), .DEPTH_LOG2(4)) priority_transmit (
    .write_clk(clk), .write_rst(core_reset),
    .write_valid(prio_staged_valid), .write_ready(prio_fifo_ready),
    .write_data(prio_staged),
    .write_count(prio_fifo_count), .write_commit(1'b1), .write_discard(1'b0),
    .read_clk(tx_clk), .read_rst(rst_tx),
    .read_valid(prio_tx_valid), .read_ready(prio_tx_ready), .read_data(prio_tx_data));

  // Frames are numbered in the order they enter, which is the transmitter's order.
  always_ff @(posedge clk or posedge core_reset)
    if (core_reset) begin
      tx_bulk_seq_valid <= 1'b0;
      tx_bulk_seq       <= 12'hFFF;
    end else begin
      tx_bulk_seq_valid <= tx_bulk_valid && tx_bulk_ready && tx_bulk_sof;
      if (tx_bulk_valid && tx_bulk_ready && tx_bulk_sof) tx_bulk_seq <= tx_bulk_seq + 1'b1;
    end

  // TRANSMITTER
  logic [7:0] prio_acked_gray;

  link_tx transmitter (
    .clk(tx_clk), .rst(rst_tx),
    .tx_word,
    .bulk_valid(bulk_tx_valid), .bulk_ready(bulk_tx_ready), .bulk_data(bulk_tx_data),
    .prio_valid(prio_tx_valid), .prio_ready(prio_tx_ready), .prio_data(prio_tx_data),
    .status_valid(status_tx_valid), .status(status_tx),
    .prio_acked_gray, .link_active,
    .replay_started(tx_replay_started), .protocol_error(tx_protocol_error));

  // TRANSMITTER TO CORE
  logic [7:0] prio_acked_core, prio_acked_seen;

  link_gray_sync #(.WIDTH(8)) prio_acked_crossing (
    .clk, .rst(core_reset), .gray_in(prio_acked_gray), .binary_out(prio_acked_core));

  always_ff @(posedge clk or posedge core_reset)
    if (core_reset) begin
      prio_acked_seen <= '0;
      tx_prio_acked   <= 1'b0;
    end else begin
      tx_prio_acked <= prio_acked_seen != prio_acked_core;
      if (prio_acked_seen != prio_acked_core) prio_acked_seen <= prio_acked_seen + 1'b1;
    end

  link_sync link_up_crossing (.clk, .rst(core_reset), .d(link_active), .q(link_up));

endmodule
