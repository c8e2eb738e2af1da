#pragma once
#include <cstdint>
#include <cstdio>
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

  private:
    struct Net {
        const void* data = nullptr;
        int width = 0;
        int bit = 0;
        uint64_t read() const;
    };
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
    bool find(VerilatedContext* context, const std::string& top, const std::string& scope, const std::string& name, Net& net,
              std::string& missing);
    std::vector<Handshake> handshakes_;
    std::vector<State> states_;
    uint64_t cycles_ = 0;
};
