#pragma once
#include <deque>
#include <random>
#include <set>
#include <unordered_map>

#include "script.h"

inline uint8_t odd_parity(uint64_t data) {
    uint8_t parity = 0;
    for (int i = 0; i < 8; i++)
        if (!(__builtin_popcount((unsigned)((data >> (8 * i)) & 0xFF)) & 1)) parity |= (uint8_t)(1u << i);
    return parity;
}

class CacheModel : public Actor {
  public:
    CacheModel(Scheduler& scheduler, Pins& pins, Record& record, uint32_t seed);
    Clock bei_clock;                             // 133.33 MHz toward the adapter
    void beo_edge(const Pins& before);           // rising edge of beo_clk, with the values before it
    // The reset pin drops a message cut on the output bus, whether or not beo_clk still runs.
    void reset_pin() { in_message_ = false; beats_.clear(); }
    uint32_t memory_word(uint64_t word_address) const;
    bool quiet() const { return outgoing_.empty() && pending_.empty() && replies_due_.empty(); }

    // traffic counts for the rate runs
    uint64_t beo_cycles = 0, beo_beats = 0, bei_cycles = 0, bei_beats = 0;
    uint64_t class_beats[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    uint64_t reads_returned = 0;
    uint64_t port_write_beats[2] = {0, 0};

  protected:
    bool run(const Step& step) override;

  private:
    struct Message {
        std::vector<uint64_t> beats;             // header first
        bool bad_parity = false;
        bool bad_tag_parity = false;
        Time due = 0;
        uint32_t ctx = 0;
        bool held = false;
    };
    void bei_edge(bool rising);
    void message_done();
    void read_request(uint64_t header);
    void release_reads();
    void stop_bei_clock();

    Pins& pins_;
    std::mt19937 random_;

    // output bus receiver
    bool in_message_ = false;
    bool cut_allowed_ = false;
    uint64_t header_ = 0;
    size_t beats_needed_ = 0;
    std::vector<uint64_t> beats_;
    bool stop_ = true;
    int beats_since_stop_ = 0;
    bool stall_ = false;
    Time stall_until_ = 0;
    int random_stall_percent_ = 0, random_stall_cycles_ = 0, random_stall_left_ = 0;

    // memory and reads
    std::unordered_map<uint64_t, uint32_t> memory_;
    Time read_delay_min_ = 200 * NS, read_delay_max_ = 600 * NS;
    std::deque<Message> pending_;
    std::vector<std::pair<uint64_t, uint64_t>> parity_ranges_;
    std::set<uint32_t> held_contexts_, dropped_contexts_, tag_parity_contexts_;
    int reverse_batch_ = 0;
    std::vector<Message> batch_;

    // input bus transmitter
    std::deque<Message> outgoing_;
    Message current_;
    size_t current_beat_ = 0;
    bool sending_ = false;
    std::deque<uint8_t> stop_pipe_;
    int stop_latency_ = 4;
    std::deque<uint32_t> replies_due_;
    bool reset_seen_ = false;
    int status_records_ = 0;
    std::set<uint32_t> read_contexts_;

    // bei_clk stopped at a chosen beat of the next read response of one context
    int64_t stop_ctx_ = -1;
    int stop_beats_ = 0;                         // beats sent before the stop, 0 for the whole response
    int stop_after_ = 0;                         // cycles after the last beat of a whole response
    int stop_countdown_ = 0;
    Time stop_length_ = 0;
    int stops_done_ = 0;
};
