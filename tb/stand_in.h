#pragma once
#include <deque>
#include <set>

#include "cache_model.h"
#include "link_end.h"

// Plays the adapter's side of the back-end buses in loopback runs.
class BackendDriver {
  public:
    BackendDriver(Scheduler& scheduler, Pins& pins, Record& record)
        : clock(scheduler, 7500.0), scheduler_(scheduler), pins_(pins), record_(record) {
        clock.on_edge = [this](bool rising) { edge(rising); };
    }
    Clock clock;
    std::function<void(uint32_t tag, uint64_t address, const std::vector<uint32_t>& words)> read_response;
    void send(const std::vector<uint64_t>& beats) { queue_.push_back(beats); }
    void bei_edge(const Pins& before);

  private:
    void edge(bool rising);
    Scheduler& scheduler_;
    Pins& pins_;
    Record& record_;
    std::deque<std::vector<uint64_t>> queue_;
    size_t beat_ = 0;
    bool in_message_ = false;
    uint64_t header_ = 0;
    size_t needed_ = 0;
    std::vector<uint64_t> beats_;
};

class StandIn {
  public:
    StandIn(int port, Scheduler& scheduler, Pins& pins, Record& record, BackendDriver& backend);
    LinkEnd link;
    LinkPhy phy;

  private:
    struct Block {
        uint64_t start, length, address;
    };
    struct Exchange {
        bool read = false;
        uint64_t byte_count = 0, covered = 0;
        std::vector<Block> blocks;
        std::map<uint64_t, std::vector<uint32_t>> read_data;    // stream offset of a chunk -> words
        int reads_outstanding = 0;
        uint64_t last_frame_id = 0;
        bool responded = false;
    };
    void on_bulk(const std::vector<uint32_t>& payload);
    void on_priority(const std::vector<uint32_t>& payload);
    void respond(int tag, int status, uint64_t residual, int seq, bool seq_valid);
    void send_read_data(int tag);

    int port_;                 // the port it serves, whose front end sits across the loop
    Scheduler& scheduler_;
    Record& record_;
    BackendDriver& backend_;
    std::map<int, Exchange> exchanges_;
    std::map<uint64_t, int> response_of_frame_;
    std::map<uint64_t, int> priority_tags_;
    uint64_t next_id_ = 1;
};
