#include "cache_model.h"

CacheModel::CacheModel(Scheduler& scheduler, Pins& pins, Record& record, uint32_t seed)
    : Actor("cache", scheduler, record), bei_clock(scheduler, 7500.0), pins_(pins), random_(seed) {
    bei_clock.on_edge = [this](bool rising) { bei_edge(rising); };
}

uint32_t CacheModel::memory_word(uint64_t word_address) const {
    auto found = memory_.find(word_address);
    return found == memory_.end() ? fill_word(word_address) : found->second;
}

// OUTPUT BUS

void CacheModel::beo_edge(const Pins& before) {
    // flow control toward the adapter, from this edge on
    bool stalled = stall_ || scheduler_.now < stall_until_;
    if (random_stall_left_ > 0) {
        random_stall_left_--;
        stalled = true;
    } else if (random_stall_percent_ && (int)(random_() % 100) < random_stall_percent_) {
        random_stall_left_ = 1 + (int)(random_() % random_stall_cycles_);
    }
    bool stop = stalled || !pins_.reset_n;
    if (stop && !stop_) beats_since_stop_ = 0;
    stop_ = stop;
    pins_.beo_stop = stop;

    if (!before.reset_n) {
        // a message cut by the reset pin is discarded (interface specification, Resets and clock loss)
        in_message_ = false;
        beats_.clear();
        return;
    }
    beo_cycles++;
    if (!before.beo_valid) return;
    beo_beats++;
    if (stop_ && ++beats_since_stop_ > 16)
        record_.error(name, "more than 16 beats received after beo_stop was asserted");
    if (odd_parity(before.beo_data) != before.beo_parity)
        record_.error(name, "parity error on the output bus");

    if (before.beo_header) {
        if (in_message_ && cut_allowed_) {
            // An adapter reset that did not come from the reset pin cut the message.
            record_.line("note message cut at %lld", (long long)scheduler_.now);
            cut_allowed_ = false;
        } else if (in_message_) {
            record_.error(name, "header beat inside a message");
        }
        header_ = before.beo_data;
        beats_.clear();
        int cls = (int)(header_ >> 61);
        size_t words = 0;
        switch (cls) {
        case 1:
            words = ((header_ >> 49) & 0xFFF) + 1;
            beats_needed_ = (words + 1) / 2;
            break;
        case 2:
        case 6:
        case 7:
            beats_needed_ = 0;
            break;
        default:
            record_.error(name, "message class " + std::to_string(cls) + " on the output bus");
            beats_needed_ = 0;
        }
        in_message_ = beats_needed_ > 0;
        if (!in_message_) message_done();
        return;
    }
    if (!in_message_) {
        record_.error(name, "data beat outside a message");
        return;
    }
    beats_.push_back(before.beo_data);
    if (beats_.size() == beats_needed_) {
        in_message_ = false;
        message_done();
    }
}

void CacheModel::message_done() {
    long long now = (long long)scheduler_.now;
    class_beats[header_ >> 61] += 1 + beats_.size();
    switch (header_ >> 61) {
    case 1: {
        uint32_t ctx = (header_ >> 37) & 0xFFF;
        uint64_t word_address = header_ & 0xFFFFFFFFFull;
        size_t words = ((header_ >> 49) & 0xFFF) + 1;
        port_write_beats[ctx >> 11] += 1 + beats_.size();
        std::vector<uint32_t> data;
        for (size_t i = 0; i < words; i++) {
            uint32_t word = (uint32_t)(beats_[i / 2] >> (32 * (i % 2)));
            data.push_back(word);
            memory_[word_address + i] = word;
        }
        record_.line("write %lld %u %llu %s", now, ctx, (unsigned long long)(word_address << 2),
                     hex_words(data).c_str());
        break;
    }
    case 2:
        read_request(header_);
        break;
    case 6: {
        uint32_t address = (header_ >> 32) & 0xFFFF;
        record_.line("reply %lld %u %u %u", now, address, (uint32_t)header_, (unsigned)((header_ >> 48) & 1));
        if (replies_due_.empty() || replies_due_.front() != address)
            record_.error(name, "register reply for address " + std::to_string(address) + " out of order");
        if (!replies_due_.empty()) replies_due_.pop_front();
        break;
    }
    case 7: {
        record_.line("status %lld %016llx", now, (unsigned long long)header_);
        status_records_++;
        uint32_t ctx = (header_ >> 45) & 0xFFF;
        if (held_contexts_.erase(ctx)) {
            for (Message& m : pending_)
                if (m.ctx == ctx && m.held) {
                    m.held = false;
                    m.due = scheduler_.now + read_delay_min_;
                }
        }
        break;
    }
    }
}

void CacheModel::read_request(uint64_t header) {
    size_t words = ((header >> 56) & 0x1F) + 1;
    uint32_t tag = (uint32_t)((header >> 36) & 0xFFFFF);
    uint64_t word_address = header & 0xFFFFFFFFFull;
    record_.line("readreq %lld %u %llu %zu", (long long)scheduler_.now, tag,
                 (unsigned long long)(word_address << 2), words * 4);
    Message m;
    m.beats.push_back((3ull << 61) | (header & ((1ull << 61) - 1)));
    for (size_t i = 0; i < words; i += 2) {
        uint64_t low = memory_word(word_address + i);
        uint64_t high = i + 1 < words ? memory_word(word_address + i + 1) : 0;
        m.beats.push_back(low | (high << 32));
    }
    uint64_t byte_address = word_address << 2;
    for (size_t i = 0; i < parity_ranges_.size(); i++)
        if (byte_address >= parity_ranges_[i].first && byte_address < parity_ranges_[i].second) {
            m.bad_parity = true;
            parity_ranges_.erase(parity_ranges_.begin() + i);
            break;
        }
    m.ctx = tag >> 8;
    read_contexts_.insert(m.ctx);
    if (dropped_contexts_.count(m.ctx)) {
        record_.line("note read %u dropped at %lld", tag, (long long)scheduler_.now);
        return;
    }
    m.bad_tag_parity = tag_parity_contexts_.count(m.ctx) > 0;
    m.held = held_contexts_.count(m.ctx) > 0;
    std::uniform_int_distribution<Time> delay(read_delay_min_, read_delay_max_);
    m.due = scheduler_.now + delay(random_);
    if (reverse_batch_ > 0) {
        batch_.push_back(m);
        if ((int)batch_.size() == reverse_batch_) {
            for (auto it = batch_.rbegin(); it != batch_.rend(); ++it) {
                it->due = scheduler_.now + read_delay_min_;
                pending_.push_back(*it);
            }
            batch_.clear();
            reverse_batch_ = 0;
        }
        return;
    }
    pending_.push_back(m);
}

// INPUT BUS

void CacheModel::release_reads() {
    // earliest due first; ties keep arrival order
    size_t best = pending_.size();
    for (size_t i = 0; i < pending_.size(); i++)
        if (!pending_[i].held && pending_[i].due <= scheduler_.now &&
            (best == pending_.size() || pending_[i].due < pending_[best].due))
            best = i;
    if (best == pending_.size()) return;
    outgoing_.push_back(pending_[best]);
    pending_.erase(pending_.begin() + best);
}

void CacheModel::bei_edge(bool rising) {
    pins_.bei_clk = rising;
    if (rising) {
        bei_cycles++;
        stop_pipe_.push_back(pins_.bei_stop || !pins_.reset_n);
        while ((int)stop_pipe_.size() > stop_latency_) stop_pipe_.pop_front();
        return;
    }

    // launch on the falling edge so the rising edge is centred in the beat
    if (!pins_.reset_n) {
        reset_seen_ = true;
        sending_ = false;
        pins_.bei_valid = 0;
        return;
    }
    if (reset_seen_) {
        // A message cut by a reset is lost on the adapter's side, so it is not resumed.
        reset_seen_ = false;
        stop_pipe_.assign(stop_latency_, 1);
    }
    if (stop_countdown_ > 0 && --stop_countdown_ == 0) {
        stop_bei_clock();
        return;
    }
    bool stopped = stop_pipe_.empty() || stop_pipe_.front();
    if (!sending_) {
        if (outgoing_.empty()) release_reads();
        if (!outgoing_.empty() && !stopped) {
            current_ = outgoing_.front();
            outgoing_.pop_front();
            current_beat_ = 0;
            sending_ = true;
            if ((current_.beats[0] >> 61) == 3)
                record_.line("readresp %lld %u %u", (long long)scheduler_.now,
                             (uint32_t)(((current_.beats[0] >> 49) & 0xF) << 13 | ((current_.beats[0] >> 36) & 0x1FFF)),
                             (unsigned)current_.bad_parity);
        }
    }
    if (!sending_ || stopped) {
        pins_.bei_valid = 0;
        return;
    }
    uint64_t beat = current_.beats[current_beat_];
    bei_beats++;
    if (current_beat_ == 0 && (beat >> 61) == 3) reads_returned++;
    pins_.bei_valid = 1;
    pins_.bei_header = current_beat_ == 0;
    pins_.bei_data = beat;
    uint8_t flip = current_.bad_parity && current_beat_ == 1 ? 0x01 : 0;
    if (current_.bad_tag_parity && current_beat_ == 0) flip |= 0x20;     // byte 5 carries tag bits [11:4]
    pins_.bei_parity = odd_parity(beat) ^ flip;
    if (++current_beat_ == current_.beats.size()) sending_ = false;

    // The beat launched here is taken at the next rising edge, so the stop comes at the falling edge after.
    if (stop_ctx_ >= 0 && (current_.beats[0] >> 61) == 3 && current_.ctx == (uint32_t)stop_ctx_) {
        if (stop_beats_ > 0 && (int)current_beat_ == stop_beats_) {
            stop_countdown_ = 1;
            stop_ctx_ = -1;
        } else if (stop_beats_ == 0 && !sending_) {
            stop_countdown_ = 1 + stop_after_;
            stop_ctx_ = -1;
        }
    }
}

void CacheModel::stop_bei_clock() {
    bei_clock.stop();
    pins_.bei_clk = 0;
    pins_.bei_valid = 0;
    sending_ = false;
    record_.line("note bei clock stopped at %lld", (long long)scheduler_.now);
    scheduler_.after(stop_length_, [this]() {
        // Until bei_stop has been seen again, the cache chip sends nothing.
        stop_pipe_.assign(stop_latency_, 1);
        bei_clock.restart(scheduler_.now + 1000);
        stops_done_++;
    });
}

// SCRIPT

bool CacheModel::run(const Step& step) {
    const std::string& c = step.command;
    if (c == "reg_write" || c == "reg_read") {
        uint64_t address = (uint64_t)step.number(0) & 0xFFFF;
        Message m;
        if (c == "reg_write") {
            m.beats.push_back((4ull << 61) | (address << 32) | ((uint64_t)step.number(1) & 0xFFFFFFFF));
        } else {
            m.beats.push_back((5ull << 61) | (address << 32));
            replies_due_.push_back((uint32_t)address);
        }
        outgoing_.push_back(m);
        return true;
    }
    if (c == "wait_replies") return replies_due_.empty();
    if (c == "wait_status") return status_records_ >= step.number(0);
    if (c == "wait_readreq") return read_contexts_.count((uint32_t)step.number(0)) > 0;
    if (c == "stall") {
        if (step.args.at(0) == "on") stall_ = true;
        else if (step.args.at(0) == "off") stall_ = false;
        else stall_until_ = scheduler_.now + (Time)(step.real(0) * US);
        return true;
    }
    if (c == "random_stall") {
        random_stall_percent_ = (int)step.number(0);
        random_stall_cycles_ = std::max(1, (int)step.number(1));
        return true;
    }
    if (c == "read_delay") {
        read_delay_min_ = (Time)(step.real(0) * NS);
        read_delay_max_ = (Time)(step.real(1) * NS);
        return true;
    }
    if (c == "reverse_reads") { reverse_batch_ = (int)step.number(0); return true; }
    if (c == "parity") {
        parity_ranges_.push_back({(uint64_t)step.number(0), (uint64_t)step.number(1)});
        return true;
    }
    if (c == "hold_reads") { held_contexts_.insert((uint32_t)step.number(0)); return true; }
    if (c == "release_reads") {
        uint32_t ctx = (uint32_t)step.number(0);
        held_contexts_.erase(ctx);
        for (Message& m : pending_)
            if (m.ctx == ctx && m.held) {
                m.held = false;
                m.due = scheduler_.now + read_delay_min_;
            }
        return true;
    }
    if (c == "stop_latency") { stop_latency_ = std::max(1, std::min(8, (int)step.number(0))); return true; }
    if (c == "ppm") { bei_clock.ppm = step.real(0); return true; }
    if (c == "drop_reads") { dropped_contexts_.insert((uint32_t)step.number(0)); return true; }
    if (c == "tag_parity") { tag_parity_contexts_.insert((uint32_t)step.number(0)); return true; }
    if (c == "cut_ok") { cut_allowed_ = true; return true; }
    if (c == "bei_clock") {
        // The forwarded clock stops low; a message being sent is cut, as a real clock loss would cut it.
        if (step.args.at(0) == "stop") {
            bei_clock.stop();
            pins_.bei_clk = 0;
            pins_.bei_valid = 0;
            sending_ = false;
            record_.line("note bei clock stopped at %lld", (long long)scheduler_.now);
        } else {
            bei_clock.restart(scheduler_.now + 1000);
        }
        return true;
    }
    if (c == "bei_stop_after" || c == "bei_cut") {
        // context, then cycles after the response or beats of it sent, then the stop's length in us
        stop_ctx_ = step.number(0);
        stop_beats_ = c == "bei_cut" ? std::max(1, (int)step.number(1)) : 0;
        stop_after_ = c == "bei_cut" ? 0 : (int)step.number(1);
        stop_length_ = (Time)(step.real(2) * US);
        return true;
    }
    if (c == "wait_bei_stops") return stops_done_ >= step.number(0);
    record_.error(name, "unknown step " + c);
    return true;
}
