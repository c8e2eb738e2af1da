#include "front_end.h"

FrontEnd::FrontEnd(int port, Scheduler& scheduler, Pins& pins, Record& record)
    : Actor(std::string("front_end_") + "AB"[port], scheduler, record),
      port(port),
      link(name, scheduler, record),
      phy(scheduler, pins, port, link) {
    link.deliver_bulk = [this](const std::vector<uint32_t>& p, uint16_t seq) { on_bulk(p, seq); };
    link.deliver_priority = [this](const std::vector<uint32_t>& p) { on_priority(p); };
    link.bulk_finished = [this](uint64_t id) {
        auto size = sent_sizes_.find(id);
        size_t bytes = 0;
        if (size != sent_sizes_.end()) {
            bytes = size->second;
            payload_sent += bytes;
            sent_sizes_.erase(size);
        }
        auto found = sent_frames_.find(id);
        if (found == sent_frames_.end()) return;
        const std::vector<uint32_t>& w = found->second;
        if ((w[0] >> 28) == 2) {
            data_sent += bytes;
            record_.line("sent %d %lld %u %u %u %u", this->port, (long long)scheduler_.now, w[0] & 0x7FF,
                         w[1], w[2] & 0xFFF, (w[0] >> 27) & 1);
        } else
            record_.line("sentcmd %d %lld %u", this->port, (long long)scheduler_.now, w[0] & 0x7FF);
        sent_frames_.erase(found);
    };
    link.bulk_resent = [this](const std::vector<uint32_t>& unit) {
        if (unit.size() >= 6 && (unit[2] >> 28) == 2)
            record_.line("resent %d %lld %u %u %u %u", this->port, (long long)scheduler_.now, unit[2] & 0x7FF,
                         unit[3], unit[4] & 0xFFF, (unit[2] >> 27) & 1);
    };
}

bool FrontEnd::accepted(uint16_t seq) const {
    return any_accepted_ && ((last_accepted_ - seq) & 0xFFF) < 2048;
}

void FrontEnd::on_bulk(const std::vector<uint32_t>& payload, uint16_t seq) {
    payload_received += 4 * payload.size();
    any_accepted_ = true;
    last_accepted_ = seq;
    if (payload.size() < 3 || (payload[0] >> 28) != 2) {
        record_.error(name, "outbound bulk payload of kind " + std::to_string(payload.size() ? payload[0] >> 28 : 0));
    } else {
        uint32_t count = payload[2] & 0xFFF;
        if (count == 0 || count > 1024 || count % 4 || payload.size() != 3 + count / 4)
            record_.error(name, "outbound data frame with byte count " + std::to_string(count) +
                                    " and " + std::to_string(payload.size()) + " payload words");
        frame_tags_.insert((int)(payload[0] & 0x7FF));
        record_.line("rframe %d %lld %u %u %u %u %u %s", port, (long long)scheduler_.now, seq,
                     payload[0] & 0x7FF, payload[1], count, (payload[0] >> 27) & 1,
                     hex_words(payload, 3).c_str());
    }
    release_held();
}

void FrontEnd::on_priority(const std::vector<uint32_t>& payload) {
    if (payload.size() != 3 || (payload[0] >> 28) != 3) {
        record_.error(name, "priority payload that is not a 3-word transport response");
        return;
    }
    bool seq_valid = (payload[2] >> 12) & 1;
    // A read's response may overtake its last data frame during a bulk replay.
    if (seq_valid && !accepted(payload[2] & 0xFFF))
        held_.push_back(Held{payload, scheduler_.now});
    else
        complete(payload, scheduler_.now);
}

void FrontEnd::release_held() {
    for (size_t i = 0; i < held_.size();) {
        if (accepted(held_[i].words[2] & 0xFFF)) {
            complete(held_[i].words, held_[i].arrived);
            held_.erase(held_.begin() + i);
        } else {
            i++;
        }
    }
}

void FrontEnd::complete(const std::vector<uint32_t>& w, Time arrived) {
    int tag = w[0] & 0x7FF;
    if (!open_tags_.count(tag)) record_.error(name, "response for tag " + std::to_string(tag) + " that is not open");
    open_tags_.erase(tag);
    responses++;
    record_.line("resp %d %lld %lld %d %u %u %u %u %u", port, (long long)arrived, (long long)scheduler_.now, tag,
                 (w[0] >> 24) & 0xF, (w[0] >> 18) & 0x3F, w[1], w[2] & 0xFFF, (w[2] >> 12) & 1);
}

bool FrontEnd::step(const Step& step, bool ahead) {
    const std::string& c = step.command;
    if (c == "bulk" || c == "prio") {
        std::deque<Outgoing>& queue = c == "bulk" ? link.bulk_queue : link.priority_queue;
        size_t queued_ahead = 0;
        while (queued_ahead < queue.size() && queue[queued_ahead].ahead) queued_ahead++;
        if ((ahead ? queued_ahead : queue.size() - queued_ahead) >= 8) return false;
        Outgoing frame;
        frame.payload = parse_hex_words(step.args.at(0));
        uint32_t kind = frame.payload[0] >> 28;
        if (kind == 1 && pace_interval_ > 0) {
            if (scheduler_.now < pace_next_) return false;
            // slots missed while the queue was full are made up, at most eight of them
            pace_next_ = std::max(pace_next_, scheduler_.now - 8 * pace_interval_) + pace_interval_;
        }
        frame.id = next_id_++;
        if (c == "bulk") {
            frame.header_flip = header_flip_next_;
            header_flip_next_ = -1;
        }
        if (kind == 1) open_tags_.insert(frame.payload[0] & 0x7FF);
        if (c == "bulk") sent_sizes_[frame.id] = 4 * frame.payload.size();
        if (c == "bulk") sent_frames_[frame.id] = std::vector<uint32_t>(frame.payload.begin(), frame.payload.begin() + std::min<size_t>(3, frame.payload.size()));
        frame.ahead = ahead;
        queue.insert(queue.begin() + (ahead ? queued_ahead : queue.size()), frame);
        return true;
    }
    if (c == "wait_resp") return !open_tags_.count((int)step.number(0));
    if (c == "wait_rframe") return frame_tags_.erase((int)step.number(0)) > 0;
    if (c == "wait_all") return open_tags_.empty() && link.bulk_idle();
    if (c == "wait_sent") return link.bulk_idle();
    if (c == "wait_bulk_out") return link.bulk_queue.empty() && !link.bulk_busy();
    if (c == "forget") {       // an exchange that the adapter is expected to lose in a port reset
        open_tags_.erase((int)step.number(0));
        return true;
    }
    if (c == "forget_all") {
        open_tags_.clear();
        held_.clear();
        return true;
    }
    if (c == "wait_active") return link.state == LinkEnd::ACTIVE;
    if (c == "crc") { link.corrupt_crc_in = (int)step.number(0); return true; }
    if (c == "header") { link.corrupt_header_in = (int)step.number(0); return true; }
    if (c == "header_bit") { header_flip_next_ = (int)step.number(0); return true; }
    if (c == "lose_lock") {
        if (!link.cut_for_retrain((size_t)step.number(0))) return false;
        link.transmit_fault_at("cut for a retrain");
        phy.lose_alignment(step.args.size() > 1 ? (Time)(step.real(1) * NS) : 0);
        return true;
    }
    if (c == "drop") { link.drop_word_in = (int)step.number(0); return true; }
    if (c == "reject") {
        link.reject_rx_in = (int)step.number(0);
        link.reject_copies = step.args.size() > 1 ? (int)step.number(1) : 0;
        return true;
    }
    if (c == "credits") {
        if (step.args.at(0) == "hold") link.withhold_credits = true; else link.release_credits();
        return true;
    }
    if (c == "prio_ack") {
        if (step.args.at(0) == "hold") link.withhold_priority_ack = true; else link.release_priority_ack();
        return true;
    }
    if (c == "clock") {
        if (step.args.at(0) == "stop") {
            link.transmit_fault_at("clock stopped");
            phy.clock.stop();
            record_.line("clockstop %d %lld", port, (long long)scheduler_.now);
        } else {
            phy.clock.restart(scheduler_.now + 1000);
        }
        return true;
    }
    if (c == "stop_mid_frame") {
        if (!link.bulk_busy()) return false;
        link.transmit_fault_at("clock stopped");
        phy.clock.stop();
        record_.line("clockstop %d %lld", port, (long long)scheduler_.now);
        return true;
    }
    if (c == "link_reset") {
        link.reset();
        any_accepted_ = false;
        held_.clear();
        return true;
    }
    if (c == "enable") { link.enabled = true; return true; }
    if (c == "disable") { link.enabled = false; return true; }
    if (c == "ppm") {
        phy.clock.ppm = step.real(0);
        if (step.args.size() > 2) {
            phy.clock.wander_ppm = step.real(1);
            phy.clock.wander_period_us = step.real(2);
        }
        return true;
    }
    if (c == "pace") {
        pace_interval_ = (Time)(step.real(0) * NS);
        pace_next_ = scheduler_.now;
        return true;
    }
    if (c == "skew") {
        // A skew set before training is a property of the board, not a fault.
        if (link.state != LinkEnd::DOWN) link.transmit_fault_at("pair skew");
        phy.pair_skew_mask = (uint8_t)step.number(0);
        return true;
    }
    if (c == "stray_byte") {
        link.transmit_fault_at("slip");
        phy.stray_bytes = (int)step.number(0);
        return true;
    }
    record_.error(name, "unknown step " + c);
    return true;
}
