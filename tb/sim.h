#pragma once
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <map>
#include <queue>
#include <string>
#include <vector>

typedef int64_t Time;                 // picoseconds
static const Time PS = 1, NS = 1000, US = 1000000;

// PIN IMAGE
struct Pins {
    // adapter inputs
    uint8_t ref_clk = 0, reset_n = 0;
    uint8_t rx_clk[2] = {0, 0}, rx_data[2] = {0, 0};
    uint8_t bei_clk = 0, bei_valid = 0, bei_header = 0, bei_parity = 0;
    uint64_t bei_data = 0;
    uint8_t beo_stop = 1;
    uint64_t sram_dq_in = 0;
    // adapter outputs
    uint8_t tx_clk[2] = {0, 0}, tx_data[2] = {0, 0};
    uint8_t bei_stop = 1, beo_clk = 0, beo_valid = 0, beo_header = 0, beo_parity = 0;
    uint64_t beo_data = 0;
    uint8_t sram_clk = 0, sram_bw_n = 0xF, sram_ce_n = 1, sram_we_n = 1, sram_adv_ld_n = 0,
            sram_oe_n = 1, sram_cke_n = 1;
    uint32_t sram_addr = 0;
    uint64_t sram_dq_out = 0, sram_dq_en = 0;
};

// SCHEDULER
class Scheduler {
  public:
    Time now = 0;
    void at(Time t, std::function<void()> action) {
        queue_.push(Event{t < now ? now : t, serial_++, std::move(action)});
    }
    void after(Time delay, std::function<void()> action) { at(now + delay, std::move(action)); }
    bool empty() const { return queue_.empty(); }
    Time next() const { return queue_.empty() ? INT64_MAX : queue_.top().time; }
    // run every event due at time t, including ones they add at t
    void run_due(Time t) {
        now = t;
        while (!queue_.empty() && queue_.top().time <= t) {
            auto action = queue_.top().action;
            queue_.pop();
            action();
        }
    }

  private:
    struct Event {
        Time time;
        uint64_t serial;
        std::function<void()> action;
        bool operator<(const Event& other) const {
            return time != other.time ? time > other.time : serial > other.serial;
        }
    };
    std::priority_queue<Event> queue_;
    uint64_t serial_ = 0;
};

// DRIFTING CLOCK
// Half periods are accumulated in femtoseconds so that a drift of a few ppm is not lost to
// rounding, then rounded to the scheduler's picoseconds.
class Clock {
  public:
    double period_ps;
    double ppm = 0, wander_ppm = 0, wander_period_us = 0;
    bool running = true;
    std::function<void(bool)> on_edge;       // rising is true

    Clock(Scheduler& scheduler, double period_ps) : scheduler_(scheduler), period_ps(period_ps) {}

    void start(Time first) {
        exact_fs_ = (double)first * 1000.0;
        schedule();
    }
    void stop() { running = false; }
    void restart(Time first) {
        if (running) return;
        running = true;
        generation_++;
        start(first);
    }
    double current_ppm(Time t) const {
        double p = ppm;
        if (wander_period_us > 0)
            p += wander_ppm * std::sin(2 * M_PI * (double)t / ((double)wander_period_us * US));
        return p;
    }
    bool level() const { return level_; }

  private:
    void schedule() {
        Time t = (Time)std::llround(exact_fs_ / 1000.0);
        unsigned generation = generation_;
        scheduler_.at(t, [this, generation]() {
            if (!running || generation != generation_) return;
            level_ = !level_;
            if (on_edge) on_edge(level_);
            exact_fs_ += period_ps * 500.0 * (1.0 + current_ppm(scheduler_.now) * 1e-6);
            schedule();
        });
    }
    Scheduler& scheduler_;
    double exact_fs_ = 0;
    bool level_ = false;
    unsigned generation_ = 0;
};

// CRC-32C AND HEADER CHECK
inline uint32_t crc32c_update(uint32_t crc, const uint8_t* data, size_t length) {
    static uint32_t table[256];
    static bool ready = false;
    if (!ready) {
        for (uint32_t i = 0; i < 256; i++) {
            uint32_t c = i;
            for (int k = 0; k < 8; k++) c = (c & 1) ? (c >> 1) ^ 0x82F63B78u : c >> 1;
            table[i] = c;
        }
        ready = true;
    }
    for (size_t i = 0; i < length; i++) crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
    return crc;
}

inline uint32_t crc32c_words(const std::vector<uint32_t>& words, size_t count) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < count; i++) {
        uint8_t bytes[4] = {(uint8_t)words[i], (uint8_t)(words[i] >> 8), (uint8_t)(words[i] >> 16),
                            (uint8_t)(words[i] >> 24)};
        crc = crc32c_update(crc, bytes, 4);
    }
    return crc ^ 0xFFFFFFFFu;
}

inline uint8_t header_check(uint32_t h0, uint32_t h1) {
    h0 &= ~0x000FF000u;
    uint8_t crc = 0;
    for (int i = 0; i < 8; i++) {
        uint8_t byte = i < 4 ? (uint8_t)(h0 >> (8 * i)) : (uint8_t)(h1 >> (8 * (i - 4)));
        crc ^= byte;
        for (int k = 0; k < 8; k++) crc = (crc & 0x80) ? (uint8_t)((crc << 1) ^ 0x07) : (uint8_t)(crc << 1);
    }
    return crc;
}

// cache contents before any write, as in the reference model
inline uint32_t fill_word(uint64_t word_address) {
    uint32_t value = (uint32_t)(word_address * 0x9E3779B1u + (word_address >> 32) * 0x85EBCA6Bu);
    return value ^ (value >> 15);
}

// RESULT LOG
class Record {
  public:
    FILE* file = nullptr;
    int errors = 0;
    Scheduler* scheduler = nullptr;
    std::map<std::string, Time> marks;
    std::function<std::string()> counters;   // traffic counts, logged with every mark
    std::function<void(const std::string&)> marked;

    void line(const char* format, ...) __attribute__((format(printf, 2, 3)));
    void error(const std::string& actor, const std::string& message);
    void mark(const std::string& name) {
        if (!marks.count(name)) marks[name] = scheduler->now;
        line("mark %s %lld", name.c_str(), (long long)scheduler->now);
        if (counters) line("count %s %lld %s", name.c_str(), (long long)scheduler->now, counters().c_str());
        if (marked) marked(name);
    }
};

std::string hex_words(const std::vector<uint32_t>& words, size_t first = 0);
std::vector<uint32_t> parse_hex_words(const std::string& text);
