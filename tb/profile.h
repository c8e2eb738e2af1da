#pragma once
#include <cstdint>
#include <cstdio>
#include <map>
#include <string>
#include <vector>

#include "verilated.h"

// HANDSHAKE AND STATE COUNTERS
// Sampled on the falling edge of the core clock, where every core-domain net holds the value
// the next rising edge will act on.
class Profile {
  public:
    bool attach(VerilatedContext* context, const std::string& top, std::string& missing);
    void sample();
    void snapshot(FILE* file, const std::string& label, long long now) const;
    const uint8_t* core_clock = nullptr;

    struct Net {
        const void* data = nullptr;
        int width = 0;
        int bit = 0;
        uint64_t read() const;
    };
    static bool find(VerilatedContext* context, const std::string& top, const std::string& scope,
                     const std::string& name, Net& net, std::string& missing);

  private:
    struct Handshake {
        std::string label;
        bool push = false;    // push strobe and room level instead of valid and ready
        Net valid, ready;
        uint64_t transfers = 0, stalled = 0, starved = 0, idle = 0;
    };
    struct State {
        std::string label;
        Net value;
        std::vector<std::string> names;
        std::vector<uint64_t> cycles;
    };
    std::vector<Handshake> handshakes_;
    std::vector<State> states_;
    uint64_t cycles_ = 0;
};

// PROBES
// Nets that some scenarios time directly, because the figure is defined at a point the pins
// don't show: a read request's placement in the output order and its timeout, the write streams'
// commit holds, and tracker events that follow an abort. Sampled on the falling core edge, as
// the profile is.
class Probes {
  public:
    bool enable(VerilatedContext* context, const std::string& top, const std::string& which, std::string& missing);
    void sample(long long now, long long unstopped, FILE* out);
    void finish(FILE* out) const;

  private:
    using Net = Profile::Net;
    bool read_timer_ = false, commit_hold_ = false, late_event_ = false;

    // read timer
    Net request_, take_, done_valid_, done_timeout_, header_[2], done_entry_[2];
    long long placed_[2][32] = {}, placed_unstopped_[2][32] = {};

    // commit hold
    Net held_[2];
    uint64_t hold_cycles_[2] = {0, 0}, hold_max_[2] = {0, 0};
    long long hold_start_[2] = {0, 0}, hold_max_start_[2] = {0, 0};

    // tracker events after an abort
    Net abort_valid_[2], abort_ready_[2], abort_ctx_[2], open_valid_[2], open_ready_[2], open_ctx_[2];
    Net event_valid_[2], event_ready_[2], event_ctx_[2], event_fail_[2];
    std::map<int, long long> aborted_[2], reopened_[2];     // context -> time its abort was taken
    uint64_t late_events_[2] = {0, 0};
};
