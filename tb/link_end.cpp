#include "link_end.h"

static int frame_cost(size_t payload_words) { return (int)((payload_words + 3 + 15) / 16); }

static const char* const STATE_NAMES[] = {"DOWN", "TRAIN", "ACTIVE"};

void LinkEnd::protocol_error(const std::string& message) { record_.error(name, message); }

void LinkEnd::reset() {
    bulk_queue.clear();
    priority_queue.clear();
    unit_.clear();
    unit_position_ = 0;
    training_position_ = 0;
    bulk_unacked_.clear();
    priority_unacked_.clear();
    bulk_resend_ = priority_resend_ = 0;
    bulk_next_seq_ = 0;
    bulk_acked_ = 0xFFF;
    priority_next_seq_ = 0;
    priority_acked_ = 0xFF;
    bulk_replay_ = priority_replay_ = false;
    units_acked_ = units_inflight_ = 0;
    credit_limit_ = 95;
    phase_ = FILL;
    invalid_run_ = 0;
    hunting_ = false;
    locked_seen_ = 0;
    after_mark_ = false;
    rx_bulk_last_ = 0xFFF;
    rx_priority_last_ = rx_priority_advertised_ = 0xFF;
    nak_outstanding_[0] = nak_outstanding_[1] = false;
    nak_send_[0] = nak_send_[1] = false;
    drained_ = withheld_ = 0;
    h1_dirty_ = true;
    retrain_pending_ = false;
    if (state != DOWN) {
        transmit_fault_at("link reset");
        record_.line("linkstate %s %lld DOWN", name.c_str(), (long long)scheduler_.now);
    }
    state = DOWN;
}

void LinkEnd::transmit_fault_at(const char* cause) {
    if (!transmit_fault)
        record_.line("note %s %lld first fault on the transmit path: %s", name.c_str(), (long long)scheduler_.now, cause);
    transmit_fault = true;
}

void LinkEnd::enter(State next) {
    if (next == TRAIN && state == ACTIVE) {
        retrains++;
        transmit_fault_at("retrain");
    }
    if (next != state)
        record_.line("linkstate %s %lld %s", name.c_str(), (long long)scheduler_.now, STATE_NAMES[next]);
    state = next;
    locked_seen_ = 0;
    locked_sent_ = 0;
    peer_active_ = false;
    hunting_ = false;
    training_position_ = 0;
    phase_ = FILL;
    invalid_run_ = 0;
    if (next == ACTIVE) {
        h1_dirty_ = true;
        bulk_progress_ = priority_progress_ = cycle_;
    }
}

void LinkEnd::release_credits() {
    withhold_credits = false;
    drained_ = (drained_ + withheld_) & 0xFF;
    withheld_ = 0;
    h1_dirty_ = true;
}

void LinkEnd::release_priority_ack() {
    withhold_priority_ack = false;
    h1_dirty_ = true;
}

// TRANSMIT

uint32_t LinkEnd::h1_word() {
    if (!withhold_priority_ack) rx_priority_advertised_ = rx_priority_last_;
    uint32_t credit = (drained_ + 95) & 0xFF;
    uint32_t word = ((uint32_t)rx_bulk_last_ << 20) | ((uint32_t)rx_priority_advertised_ << 12) |
                    (credit << 4) | (nak_send_[0] ? 8u : 0u) | (nak_send_[1] ? 4u : 0u);
    if (nak_send_[0]) naks_sent++;
    if (nak_send_[1]) naks_sent++;
    nak_send_[0] = nak_send_[1] = false;
    h1_dirty_ = false;
    last_h1_ = cycle_;
    return word;
}

bool LinkEnd::credit_allows(int cost) const {
    uint32_t count = (units_acked_ + units_inflight_ + (uint32_t)cost) & 0xFF;
    return (int8_t)(uint8_t)(credit_limit_ - count) >= 0;
}

void LinkEnd::start_unit(int type, Outgoing* frame, bool replay) {
    uint32_t length = frame ? (uint32_t)frame->payload.size() : 0;
    uint32_t seq = frame ? frame->seq : 0;
    uint32_t h0 = ((uint32_t)type << 30) | (length << 20) | seq;
    uint32_t h1 = h1_word();
    h0 |= (uint32_t)header_check(h0, h1) << 12;
    unit_.assign({h0, h1});
    if (frame) unit_.insert(unit_.end(), frame->payload.begin(), frame->payload.end());
    unit_.push_back(crc32c_words(unit_, unit_.size()));
    unit_position_ = 0;
    unit_is_bulk_ = type == UNIT_BULK;
    unit_first_ = unit_is_bulk_ && !replay;
    unit_id_ = frame ? frame->id : 0;

    if (unit_is_bulk_) {
        if (corrupt_crc_in == 0 || corrupt_header_in == 0 || (drop_word_in == 0 && unit_.size() > 4) ||
            (frame && !replay && frame->header_flip >= 0))
            transmit_fault_at("injected frame error");
        if (corrupt_crc_in == 0) unit_.back() ^= 0x00000100u;
        if (corrupt_header_in == 0) unit_[0] ^= 0x00001000u;
        if (drop_word_in == 0 && unit_.size() > 4) unit_.erase(unit_.begin() + 2 + (unit_.size() - 3) / 2);
        if (corrupt_crc_in >= 0) corrupt_crc_in--;
        if (corrupt_header_in >= 0) corrupt_header_in--;
        if (drop_word_in >= 0) drop_word_in--;
        if (frame && !replay && frame->header_flip >= 0) {
            unit_[frame->header_flip / 32] ^= 1u << (frame->header_flip % 32);
            frame->header_flip = -1;
        }
        if (unit_first_ && bulk_started) bulk_started(unit_id_, frame->seq);
    }
}

uint32_t LinkEnd::next_word() {
    cycle_++;

    // timers
    for (int channel = 0; channel < 2; channel++)
        if (nak_outstanding_[channel] && cycle_ - nak_time_[channel] >= 4096) {
            nak_send_[channel] = true;
            nak_time_[channel] = cycle_;
            h1_dirty_ = true;
        }
    if (!bulk_unacked_.empty() && bulk_unacked_.front().sent_once && cycle_ - bulk_progress_ >= 8192) {
        bulk_replay_ = true;
        bulk_progress_ = cycle_;
    }
    if (!priority_unacked_.empty() && priority_unacked_.front().sent_once &&
        cycle_ - priority_progress_ >= 8192) {
        priority_replay_ = true;
        priority_progress_ = cycle_;
    }

    // unit in progress
    if (!unit_.empty()) {
        uint32_t word = unit_[unit_position_++];
        if (unit_position_ == unit_.size()) {
            if (unit_is_bulk_ && !unit_first_ && bulk_resent) bulk_resent(unit_);
            unit_.clear();
            if (unit_first_ && bulk_finished) bulk_finished(unit_id_);
        }
        return word;
    }
    if (retrain_pending_) {
        retrain_pending_ = false;
        enter(TRAIN);
    }

    // training sequence
    if (state == DOWN && enabled && training_position_ == 0) enter(TRAIN);
    if (state != ACTIVE) {
        int position = training_position_;
        training_position_ = (training_position_ + 1) % 16;
        if (position < 14) return WORD_EYE;
        if (position == 14) return WORD_MARK;
        bool locked = state == TRAIN && rx_aligned;
        if (locked) locked_sent_++;
        // Leave only after sending two LOCKED words as well, so that the peer's own exit
        // condition is met before this side stops training.
        if (locked && locked_sent_ >= 2 && (locked_seen_ >= 2 || peer_active_))
            enter(ACTIVE);
        return locked ? WORD_LOCKED : WORD_NOLOCK;
    }

    // priority channel at every bulk frame boundary
    if (priority_replay_) {
        priority_replay_ = false;
        priority_resend_ = 0;
    }
    if (priority_resend_ < priority_unacked_.size()) {
        Outgoing& frame = priority_unacked_[priority_resend_++];
        start_unit(UNIT_PRIORITY, &frame, frame.sent_once);
        frame.sent_once = true;
        return unit_[unit_position_++];
    }
    if (!priority_queue.empty() && priority_unacked_.size() < 8) {
        Outgoing frame = priority_queue.front();
        priority_queue.pop_front();
        frame.seq = priority_next_seq_++;
        frame.sent_once = true;
        frame.first_sent = (long long)scheduler_.now;
        frame.window = priority_unacked_.size() + 1;
        priority_unacked_.push_back(frame);
        priority_resend_ = priority_unacked_.size();
        start_unit(UNIT_PRIORITY, &priority_unacked_.back(), false);
        return unit_[unit_position_++];
    }

    // bulk channel
    if (bulk_replay_) {
        bulk_replay_ = false;
        if (!bulk_unacked_.empty()) {
            bulk_resend_ = 0;
            units_inflight_ = 0;
            replays++;
        }
    }
    Outgoing* frame = nullptr;
    bool replay = false;
    if (bulk_resend_ < bulk_unacked_.size()) {
        frame = &bulk_unacked_[bulk_resend_];
        replay = frame->sent_once;
    } else if (!bulk_queue.empty()) {
        frame = &bulk_queue.front();
        frame->cost = frame_cost(frame->payload.size());
    }
    if (frame && credit_allows(frame->cost)) {
        if (!replay && bulk_resend_ >= bulk_unacked_.size()) {
            Outgoing fresh = bulk_queue.front();
            bulk_queue.pop_front();
            fresh.seq = bulk_next_seq_;
            bulk_next_seq_ = (bulk_next_seq_ + 1) & 0xFFF;
            bulk_unacked_.push_back(fresh);
            frame = &bulk_unacked_.back();
        }
        if (bulk_unacked_.size() == 1 || !bulk_unacked_.front().sent_once) bulk_progress_ = cycle_;
        frame->sent_once = true;
        units_inflight_ += frame->cost;
        bulk_resend_++;
        start_unit(UNIT_BULK, frame, replay);
        return unit_[unit_position_++];
    }
    if (frame) credit_wait_words++;

    // link control or idle
    if (h1_dirty_ || nak_send_[0] || nak_send_[1] || cycle_ - last_h1_ >= 256) {
        start_unit(UNIT_CONTROL, nullptr, false);
        return unit_[unit_position_++];
    }
    idle_words++;
    return WORD_IDLE;
}

// RECEIVE

void LinkEnd::request_nak(bool bulk) {
    int channel = bulk ? 0 : 1;
    if (nak_outstanding_[channel]) return;
    nak_outstanding_[channel] = true;
    nak_send_[channel] = true;
    nak_time_[channel] = cycle_;
    h1_dirty_ = true;
}

void LinkEnd::ack_bulk(uint16_t ack) {
    uint16_t distance = (ack - bulk_acked_) & 0xFFF;
    if (distance == 0) return;
    size_t sent = 0;
    while (sent < bulk_unacked_.size() && bulk_unacked_[sent].sent_once) sent++;
    if (distance > sent) {
        protocol_error("bulk ACK " + std::to_string(ack) + " for a frame not yet sent");
        retrain_pending_ = true;
        return;
    }
    for (uint16_t i = 0; i < distance; i++) {
        Outgoing& frame = bulk_unacked_.front();
        units_acked_ = (units_acked_ + frame.cost) & 0xFF;
        if (bulk_resend_ > 0) {
            units_inflight_ -= frame.cost;
            bulk_resend_--;
        }
        bulk_unacked_.pop_front();
    }
    bulk_acked_ = ack;
    bulk_progress_ = cycle_;
}

void LinkEnd::ack_priority(uint8_t ack) {
    uint8_t distance = (uint8_t)(ack - priority_acked_);
    if (distance == 0) return;
    size_t sent = 0;
    while (sent < priority_unacked_.size() && priority_unacked_[sent].sent_once) sent++;
    if (distance > sent) {
        protocol_error("priority ACK " + std::to_string(ack) + " for a frame not yet sent");
        retrain_pending_ = true;
        return;
    }
    for (uint8_t i = 0; i < distance; i++) {
        uint64_t id = priority_unacked_.front().id;
        priority_unacked_.pop_front();
        if (priority_resend_ > 0) priority_resend_--;
        if (priority_acked) priority_acked(id);
    }
    priority_acked_ = ack;
    priority_progress_ = cycle_;
}

void LinkEnd::take_h1(uint32_t h1) {
    ack_bulk((h1 >> 20) & 0xFFF);
    ack_priority((h1 >> 12) & 0xFF);
    credit_limit_ = (h1 >> 4) & 0xFF;
    if (h1 & 8) bulk_replay_ = true;
    if (h1 & 4) priority_replay_ = true;

    // The interface's receiver always has room for a window of 32 priority frames, so with an
    // intact stream it never refuses one.
    if ((h1 & 4) && !transmit_fault) {
        char text[160];
        if (!priority_unacked_.empty() && priority_unacked_.front().sent_once) {
            const Outgoing& refused = priority_unacked_.front();
            snprintf(text, sizeof text, "priority NAK of frame %u, sent good and in order at %.3f us with %zu of 32 "
                     "unacknowledged, and no fault injected on the link", refused.seq, refused.first_sent / 1e6,
                     refused.window);
        } else {
            snprintf(text, sizeof text, "priority NAK with no priority frame outstanding, and no fault injected on the link");
        }
        protocol_error(text);
    }
    naks_received[0] += (h1 >> 3) & 1;
    naks_received[1] += (h1 >> 2) & 1;
}

void LinkEnd::process_unit() {
    uint32_t h0 = rx_unit_[0], h1 = rx_unit_[1];
    int type = h0 >> 30;
    size_t length = (h0 >> 20) & 0x3FF;
    bool bulk = type == UNIT_BULK;
    bool good = crc32c_words(rx_unit_, rx_unit_.size() - 1) == rx_unit_.back();
    if (good && bulk && reject_rx_in < 0 && reject_copies > 0 && (int)(h0 & 0xFFF) == reject_seq_) {
        good = false;
        reject_copies--;
    } else if (good && bulk && reject_rx_in >= 0) {
        if (reject_rx_in == 0) {
            good = false;
            reject_seq_ = h0 & 0xFFF;
        }
        reject_rx_in--;
    }
    if (!good) {
        bad_frames_seen++;
        if (type != UNIT_CONTROL) request_nak(bulk);
        return;
    }
    take_h1(h1);
    if (type == UNIT_CONTROL) return;

    std::vector<uint32_t> payload(rx_unit_.begin() + 2, rx_unit_.begin() + 2 + length);
    if (bulk) {
        uint16_t seq = h0 & 0xFFF;
        // A duplicate from a replay is dropped without a NAK, or both ends keep replaying.
        if (((rx_bulk_last_ - seq) & 0xFFF) < 2048) return;
        if (seq != ((rx_bulk_last_ + 1) & 0xFFF)) {
            request_nak(true);
            return;
        }
        rx_bulk_last_ = seq;
        nak_outstanding_[0] = false;
        int cost = frame_cost(length);
        if (withhold_credits)
            withheld_ += cost;
        else
            drained_ = (drained_ + cost) & 0xFF;
        h1_dirty_ = true;
        if (deliver_bulk) deliver_bulk(payload, seq);
    } else {
        uint8_t seq = h0 & 0xFF;
        if ((h0 & 0xF00) != 0) protocol_error("priority sequence bits [11:8] not zero");
        if (length > 8) protocol_error("priority payload longer than 8 words");
        if ((uint8_t)(rx_priority_last_ - seq) < 128) return;
        if (seq != (uint8_t)(rx_priority_last_ + 1)) {
            request_nak(false);
            return;
        }
        rx_priority_last_ = seq;
        nak_outstanding_[1] = false;
        h1_dirty_ = true;
        if (deliver_priority) deliver_priority(payload);
    }
}

void LinkEnd::receive_word(uint32_t word) {
    if (state == DOWN) return;

    // training sequences
    if (phase_ != BODY && phase_ != HEADER && word == WORD_MARK) {
        after_mark_ = true;
        return;
    }
    if (after_mark_) {
        after_mark_ = false;
        if (state == TRAIN) {
            if (word == WORD_LOCKED)
                locked_seen_++;
            else
                locked_seen_ = 0;
            return;
        }
        // A peer that has lost alignment sends NOLOCK. One still finishing its training sends
        // LOCKED, which is ignored however many sequences it takes.
        if (word == WORD_NOLOCK) {
            retrain();
            return;
        }
        return;
    }
    if (state == TRAIN) {
        if (word == WORD_IDLE) peer_active_ = true;
        return;
    }

    // units
    switch (phase_) {
    case FILL:
        if ((word >> 30) == 0) {
            if (word == WORD_IDLE)
                invalid_run_ = 0;
            else if (word != WORD_EYE && !hunting_)
                invalid_run_++;
        } else {
            h0_ = word;
            phase_ = HEADER;
        }
        break;
    case HEADER:
        if (header_check(h0_, word) == ((h0_ >> 12) & 0xFF)) {
            rx_unit_.assign({h0_, word});
            rx_needed_ = ((h0_ >> 20) & 0x3FF) + 1;
            phase_ = BODY;
            invalid_run_ = 0;
            hunting_ = false;
        } else {
            // A failed header starts a hunt. Words discarded while hunting don't count towards a
            // retrain, because the hunt ends at the next good header.
            if (!hunting_) {
                bad_frames_seen++;
                request_nak(true);
                request_nak(false);
                hunting_ = true;
            }
            if ((word >> 30) != 0) {
                h0_ = word;
            } else {
                phase_ = FILL;
                if (word == WORD_IDLE) hunting_ = false;
            }
        }
        break;
    case BODY:
        rx_unit_.push_back(word);
        if (--rx_needed_ == 0) {
            phase_ = FILL;
            process_unit();
        }
        break;
    }
    if (invalid_run_ >= 32) {
        record_.line("note %s %lld retrain after 32 invalid words", name.c_str(), (long long)scheduler_.now);
        retrain();
    }
}

// A receiver that loses alignment cuts the bulk frame in progress and trains at once. The cut
// frame is the first to go out again, and counts as a first transmission if it was one.
bool LinkEnd::cut_for_retrain(size_t after_words) {
    if (unit_.empty() || !unit_is_bulk_ || unit_position_ < after_words || unit_.size() - unit_position_ < 4)
        return false;
    record_.line("note %s %lld bulk frame cut after %zu of %zu words", name.c_str(), (long long)scheduler_.now,
                 unit_position_, unit_.size());
    bulk_resend_--;
    Outgoing& frame = bulk_unacked_[bulk_resend_];
    units_inflight_ -= frame.cost;
    if (unit_first_) frame.sent_once = false;
    unit_.clear();
    retrain_pending_ = false;
    enter(TRAIN);
    return true;
}

void LinkEnd::retrain() {
    invalid_run_ = 0;
    if (unit_.empty())
        enter(TRAIN);
    else
        retrain_pending_ = true;
}

// PHYSICAL LAYER

void LinkPhy::edge(bool rising) {
    pins_.rx_clk[port_] = rising;
    // Data changes a quarter period after each clock edge, so the clock sits in the eye centre.
    scheduler_.after(1000, [this]() {
        if (!clock.running) return;
        uint8_t byte;
        if (stray_bytes > 0) {
            stray_bytes--;
            byte = 0x5A;
        } else {
            if (tx_byte_ == 4) {
                tx_word_ = link_.next_word();
                tx_byte_ = 0;
            }
            byte = (uint8_t)(tx_word_ >> (8 * tx_byte_++));
        }
        pins_.rx_data[port_] = (uint8_t)((byte & ~pair_skew_mask) | (previous_byte_ & pair_skew_mask));
        previous_byte_ = byte;
    });
}

void LinkPhy::sample(uint8_t byte) {
    history_ = (history_ << 8) | byte;
    rx_count_++;
    // EYE then MARK ending at this byte: bytes FF 00 FF 00 FF 00 00 00 in time order
    if ((history_ & 0xFFFFFFFFFFFFFFFFull) == 0xFF00FF00FF000000ull) {
        int phase = (int)(rx_count_ % 4);
        watch_phase_ = phase;
        if (phase == phase_) {
            if (++confirmations_ >= 2) aligned_ = true;
        } else {
            phase_ = phase;
            confirmations_ = 0;
            aligned_ = false;
        }
    }
    link_.rx_aligned = aligned_;
    uint32_t word = (uint32_t)((history_ >> 24) & 0xFF) | (uint32_t)((history_ >> 8) & 0xFF00) |
                    (uint32_t)((history_ << 8) & 0xFF0000) | (uint32_t)((history_ << 24) & 0xFF000000);
    if (watch_phase_ >= 0 && (int)(rx_count_ % 4) == watch_phase_) watch(word);
    if (phase_ >= 0 && (int)(rx_count_ % 4) == phase_) {
        // A port in reset sends training with NOLOCK only. Eight words are allowed for the
        // serializer to drain after the reset is asserted.
        if (port_reset && *port_reset) {
            if (++reset_words_ > 8 && word != WORD_EYE && word != WORD_MARK)
                link_.reset_violation(word);
        } else {
            reset_words_ = 0;
        }
        link_.receive_word(word);
    }
}

// Given a time, the receiver takes its old word boundary back by itself once it has passed, as an
// aligner that keeps its place would, unless a MARK has set a boundary first.
void LinkPhy::lose_alignment(Time down) {
    held_phase_ = phase_;
    phase_ = -1;
    confirmations_ = 0;
    aligned_ = false;
    link_.rx_aligned = false;
    if (down > 0)
        scheduler_.after(down, [this]() {
            if (phase_ >= 0) return;
            phase_ = held_phase_;
            confirmations_ = 2;
            aligned_ = true;
        });
}

// The watch keeps the word boundary of the adapter's last MARK, so it reads every word that the
// adapter sends even while this receiver is out of alignment. It logs each training period of the
// adapter from its first EYE, each change of its status word, and its first word after training.
void LinkPhy::watch(uint32_t word) {
    Record& record = link_.record();
    if (status_next_) {
        status_next_ = false;
        bool nolock = word == WORD_NOLOCK;
        if (!nolock && word != WORD_LOCKED) return;
        if (!peer_training_) {
            peer_training_ = true;
            record.line("watch %d %lld train", port_, (long long)eye_start_);
            peer_nolock_ = !nolock;
        }
        if (nolock != peer_nolock_)
            record.line("watch %d %lld %s", port_, (long long)scheduler_.now, nolock ? "nolock" : "locked");
        peer_nolock_ = nolock;
        return;
    }
    if (word == WORD_EYE) {
        if (eye_run_++ == 0) eye_start_ = scheduler_.now;
        return;
    }
    if (word == WORD_MARK && eye_run_ >= 14) {
        status_next_ = true;
        eye_run_ = 0;
        return;
    }
    eye_run_ = 0;
    if (peer_training_) {
        peer_training_ = false;
        record.line("watch %d %lld active", port_, (long long)scheduler_.now);
    }
}
