// Types shared by the link layer's receiver and transmitter.
package link_pkg;

  // RECEIVER STATE SEEN BY THE TRANSMITTER
  typedef struct packed {
    logic [11:0] bulk_ack;           // own H1 fields
    logic [7:0]  prio_ack;
    logic [7:0]  credit_limit;
    logic        bulk_nak_request;   // events since the last snapshot
    logic        prio_nak_request;
    logic        peer_heard;         // peer's H1 fields from its last good unit
    logic [11:0] peer_bulk_ack;
    logic [7:0]  peer_prio_ack;
    logic [7:0]  peer_credit;
    logic        peer_bulk_nak;
    logic        peer_prio_nak;
    logic        aligned;            // training
    logic        peer_ready;
    logic        retrain;
  } link_status_t;

endpackage
