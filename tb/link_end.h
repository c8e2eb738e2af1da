#pragma once
#include <deque>
#include <memory>

#include "sim.h"

static const uint32_t WORD_EYE = 0x00FF00FFu, WORD_MARK = 0x000000FFu, WORD_NOLOCK = 0x00FF00FFu,
                      WORD_LOCKED = 0x0F0F0F0Fu, WORD_IDLE = 0x1C1C1C1Cu;
enum UnitType { UNIT_BULK = 1, UNIT_PRIORITY = 2, UNIT_CONTROL = 3 };

struct Outgoing {
    std::vector<uint32_t> payload;
    uint64_t id = 0;
    uint16_t seq = 0;
    int cost = 0;
    bool sent_once = false;
    int header_flip = -1;    // H0 or H1 bit (0 to 63) flipped in its first transmission
    bool ahead = false;    // queued by the front end's second script, ahead of the first script's frames
    long long first_sent = -1;    // time of the first transmission
    size_t window = 0;            // unacknowledged frames of the channel with this one, when first sent
};

class LinkEnd {
  public:
    enum State { DOWN, TRAIN, ACTIVE };

    LinkEnd(const std::string& name, Scheduler& scheduler, Record& record)
        : name(name), scheduler_(scheduler), record_(record) {}

    std::string name;
    State state = DOWN;
    bool enabled = false;
    bool rx_aligned = false;

    // transport hooks
    std::function<void(const std::vector<uint32_t>&, uint16_t)> deliver_bulk;
    std::function<void(const std::vector<uint32_t>&)> deliver_priority;
    std::function<void(uint64_t id, uint16_t seq)> bulk_started;     // first transmission
    std::function<void(uint64_t id)> bulk_finished;                  // last word of first transmission
    std::function<void(const std::vector<uint32_t>& unit)> bulk_resent;   // last word of a replay
    std::function<void(uint64_t id)> priority_acked;

    // new frames
    std::deque<Outgoing> bulk_queue, priority_queue;

    // error injection, counted in bulk frames from now
    int corrupt_crc_in = -1, corrupt_header_in = -1, drop_word_in = -1, reject_rx_in = -1;
    int reject_copies = 0;             // further copies of the rejected frame to reject, by sequence number
    bool withhold_credits = false, withhold_priority_ack = false;

    // Set by every fault on the transmit path toward the adapter: an injected error, a slip, a skew,
    // a retrain, a reset or a stopped clock. Before it, the adapter must never NAK a priority frame.
    bool transmit_fault = false;
    void transmit_fault_at(const char* cause);

    // statistics
    int replays = 0, bad_frames_seen = 0, naks_sent = 0, retrains = 0;
    int naks_received[2] = {0, 0};     // bulk, priority
    uint64_t credit_wait_words = 0;    // words in which a bulk frame was ready but had no credit
    uint64_t idle_words = 0;           // IDLE words sent while active

    uint32_t next_word();
    void receive_word(uint32_t word);
    void reset();
    void release_credits();
    void release_priority_ack();
    bool cut_for_retrain(size_t after_words);
    Record& record() { return record_; }
    size_t bulk_unacked() const { return bulk_unacked_.size(); }
    size_t priority_unacked() const { return priority_unacked_.size(); }
    bool bulk_idle() const { return bulk_queue.empty() && bulk_unacked_.empty(); }
    bool bulk_busy() const { return !unit_.empty() && unit_is_bulk_; }
    void reset_violation(uint32_t word) {
        char text[96];
        snprintf(text, sizeof text, "word %08x from the adapter while its port is in reset", word);
        record_.error(name, text);
    }

  private:
    void start_unit(int type, Outgoing* frame, bool replay);
    bool credit_allows(int cost) const;
    void take_h1(uint32_t h1);
    void process_unit();
    void ack_bulk(uint16_t ack);
    void ack_priority(uint8_t ack);
    void request_nak(bool bulk);
    void enter(State next);
    void retrain();
    void protocol_error(const std::string& message);
    uint32_t h1_word();

    Scheduler& scheduler_;
    Record& record_;
    uint64_t cycle_ = 0;

    // transmit
    std::vector<uint32_t> unit_;
    size_t unit_position_ = 0;
    bool unit_is_bulk_ = false;
    uint64_t unit_id_ = 0;
    bool unit_first_ = false;
    int training_position_ = 0;
    std::deque<Outgoing> bulk_unacked_, priority_unacked_;
    size_t bulk_resend_ = 0, priority_resend_ = 0;
    uint16_t bulk_next_seq_ = 0, bulk_acked_ = 0xFFF;
    uint8_t priority_next_seq_ = 0, priority_acked_ = 0xFF;
    bool bulk_replay_ = false, priority_replay_ = false;
    uint32_t units_acked_ = 0, units_inflight_ = 0;
    uint8_t credit_limit_ = 95;
    uint64_t bulk_progress_ = 0, priority_progress_ = 0, last_h1_ = 0;
    bool retrain_pending_ = false;

    // receive
    enum Phase { FILL, HEADER, BODY };
    Phase phase_ = FILL;
    uint32_t h0_ = 0;
    std::vector<uint32_t> rx_unit_;
    size_t rx_needed_ = 0;
    int invalid_run_ = 0;
    int locked_seen_ = 0, locked_sent_ = 0;
    bool hunting_ = false;
    bool peer_active_ = false;
    bool after_mark_ = false;
    uint16_t rx_bulk_last_ = 0xFFF;
    uint8_t rx_priority_last_ = 0xFF, rx_priority_advertised_ = 0xFF;
    bool nak_outstanding_[2] = {false, false}, nak_send_[2] = {false, false};
    uint64_t nak_time_[2] = {0, 0};
    int reject_seq_ = -1;
    uint32_t drained_ = 0, withheld_ = 0;
    bool h1_dirty_ = true;
};

// Serializer and word aligner on the pins of one port.
class LinkPhy {
  public:
    LinkPhy(Scheduler& scheduler, Pins& pins, int port, LinkEnd& link)
        : clock(scheduler, 4000.0), scheduler_(scheduler), pins_(pins), port_(port), link_(link) {
        clock.on_edge = [this](bool rising) { edge(rising); };
    }
    Clock clock;                          // forwarded clock toward the adapter, 250 MHz
    uint8_t pair_skew_mask = 0;           // pairs sent one UI late
    int stray_bytes = 0;                  // bytes to insert into the stream, which rotates every later word
    const uint8_t* port_reset = nullptr;  // the adapter's port reset, where the testbench can see it
    bool aligned() const { return aligned_; }
    void sample(uint8_t byte);            // one UI from the adapter's transmitter
    void lose_alignment(Time down);       // 0: until MARK is found again

  private:
    void edge(bool rising);
    Scheduler& scheduler_;
    Pins& pins_;
    int port_;
    LinkEnd& link_;
    uint32_t tx_word_ = 0;
    int tx_byte_ = 4;
    uint8_t previous_byte_ = 0;
    uint64_t history_ = 0;
    uint64_t rx_count_ = 0;
    int phase_ = -1, confirmations_ = 0;
    bool aligned_ = false;
    int reset_words_ = 0;
    int held_phase_ = -1;

    // training sent by the adapter, as seen at the pins
    void watch(uint32_t word);
    int watch_phase_ = -1, eye_run_ = 0;
    Time eye_start_ = 0;
    bool status_next_ = false, peer_training_ = false, peer_nolock_ = false;
};
