#include "stand_in.h"

// BACK-END DRIVER

void BackendDriver::edge(bool rising) {
    pins_.beo_clk = rising;
    pins_.bei_stop = !pins_.reset_n;
    if (rising) return;
    if (queue_.empty() || pins_.beo_stop || !pins_.reset_n) {
        pins_.beo_valid = 0;
        return;
    }
    uint64_t beat = queue_.front()[beat_];
    pins_.beo_valid = 1;
    pins_.beo_header = beat_ == 0;
    pins_.beo_data = beat;
    pins_.beo_parity = odd_parity(beat);
    if (++beat_ == queue_.front().size()) {
        queue_.pop_front();
        beat_ = 0;
    }
}

void BackendDriver::bei_edge(const Pins& before) {
    if (!before.bei_valid) return;
    if (odd_parity(before.bei_data) != before.bei_parity) record_.error("backend", "parity error on the input bus");
    if (before.bei_header) {
        header_ = before.bei_data;
        beats_.clear();
        int cls = (int)(header_ >> 61);
        needed_ = cls == 3 ? (((header_ >> 53) & 0xFF) + 2) / 2 : 0;
        in_message_ = needed_ > 0;
        if (cls == 5) {
            uint64_t address = (header_ >> 32) & 0xFFFF;
            send({(6ull << 61) | (1ull << 48) | (address << 32)});
        }
        return;
    }
    beats_.push_back(before.bei_data);
    if (in_message_ && beats_.size() == needed_) {
        in_message_ = false;
        size_t words = ((header_ >> 53) & 0xFF) + 1;
        std::vector<uint32_t> data;
        for (size_t i = 0; i < words; i++) data.push_back((uint32_t)(beats_[i / 2] >> (32 * (i % 2))));
        uint32_t tag = (uint32_t)(((header_ >> 49) & 0xF) << 13 | ((header_ >> 36) & 0x1FFF));
        if (read_response) read_response(tag, (header_ & 0xFFFFFFFFFull) << 2, data);
    }
}

// STAND-IN

StandIn::StandIn(int port, Scheduler& scheduler, Pins& pins, Record& record, BackendDriver& backend)
    : link("stand_in", scheduler, record),
      phy(scheduler, pins, port, link),
      port_(1 - port),
      scheduler_(scheduler),
      record_(record),
      backend_(backend) {
    link.enabled = true;
    link.deliver_bulk = [this](const std::vector<uint32_t>& p, uint16_t) { on_bulk(p); };
    link.deliver_priority = [this](const std::vector<uint32_t>& p) { on_priority(p); };
    link.bulk_started = [this](uint64_t id, uint16_t seq) {
        auto found = response_of_frame_.find(id);
        if (found == response_of_frame_.end()) return;
        int tag = found->second;
        response_of_frame_.erase(found);
        respond(tag, 0, 0, seq, true);
    };
    link.priority_acked = [this](uint64_t id) {
        auto found = priority_tags_.find(id);
        if (found == priority_tags_.end()) return;
        exchanges_.erase(found->second);
        priority_tags_.erase(found);
    };
    backend_.read_response = [this](uint32_t tag, uint64_t address, const std::vector<uint32_t>& words) {
        int exchange_tag = (tag >> 5) & 0x7FF;
        auto found = exchanges_.find(exchange_tag);
        if (found == exchanges_.end() || found->second.responded) return;
        Exchange& ex = found->second;
        for (const Block& b : ex.blocks)
            if (address >= b.address && address < b.address + b.length)
                ex.read_data[b.start + address - b.address] = words;
        if (--ex.reads_outstanding == 0) send_read_data(exchange_tag);
    };
}

void StandIn::respond(int tag, int status, uint64_t residual, int seq, bool seq_valid) {
    Outgoing frame;
    frame.payload = {(3u << 28) | ((uint32_t)status << 24) | (uint32_t)tag, (uint32_t)residual,
                     (uint32_t)seq | (seq_valid ? 0x1000u : 0u)};
    frame.id = next_id_++;
    priority_tags_[frame.id] = tag;
    exchanges_[tag].responded = true;
    link.priority_queue.push_back(frame);
}

void StandIn::on_bulk(const std::vector<uint32_t>& w) {
    uint32_t kind = w[0] >> 28;
    int tag = w[0] & 0x7FF;
    if (kind == 1) {
        Exchange ex;
        ex.read = (w[0] >> 27) & 1;
        ex.byte_count = w[1];
        size_t commands = ((w[0] >> 11) & 0x3F) + 1;
        size_t descriptors = (w[2] & 0xFF) + 1;
        uint64_t offset = 0;
        for (size_t i = 0; i < descriptors; i++) {
            uint32_t low = w[3 + 2 * commands + 2 * i], high = w[4 + 2 * commands + 2 * i];
            uint64_t length = (((high >> 4) & 0x3FFF) + 1) * 4;
            ex.blocks.push_back(Block{offset, length, ((uint64_t)low | ((uint64_t)(high & 0xF) << 32)) << 2});
            offset += length + 4;
        }
        exchanges_[tag] = ex;
        if (!ex.read) return;

        // reads in 1,024-byte pieces, kept in stream order by their keys
        Exchange& live = exchanges_[tag];
        for (const Block& b : live.blocks)
            for (uint64_t done = 0; done < b.length; done += 1024) {
                uint64_t bytes = std::min<uint64_t>(1024, b.length - done);
                uint64_t address = b.address + done;
                live.read_data[b.start + done] = {};
                live.reads_outstanding++;
                uint64_t read_tag = ((uint64_t)((port_ << 11) | tag) << 5);
                backend_.send({(2ull << 61) | ((bytes / 4 - 1) << 53) | (((read_tag >> 13) & 0xF) << 49) |
                               ((read_tag & 0x1FFF) << 36) | (address >> 2)});
            }
        return;
    }
    auto found = exchanges_.find(tag);
    if (kind != 2 || found == exchanges_.end() || found->second.responded) return;
    Exchange& ex = found->second;
    uint64_t offset = w[1], count = w[2] & 0xFFF;
    for (const Block& b : ex.blocks) {
        uint64_t low = std::max(offset, b.start), high = std::min(offset + count, b.start + b.length);
        if (low >= high) continue;
        std::vector<uint64_t> beats;
        size_t words = (high - low) / 4;
        beats.push_back((1ull << 61) | ((uint64_t)(words - 1) << 49) | ((uint64_t)((port_ << 11) | tag) << 37) |
                        ((b.address + low - b.start) >> 2));
        for (size_t i = 0; i < words; i += 2) {
            uint64_t first = w[3 + (low - offset) / 4 + i];
            uint64_t second = i + 1 < words ? w[3 + (low - offset) / 4 + i + 1] : 0;
            beats.push_back(first | (second << 32));
        }
        backend_.send(beats);
    }
    ex.covered += count;
    if (ex.covered == ex.byte_count) respond(tag, 0, 0, 0, false);
}

void StandIn::on_priority(const std::vector<uint32_t>& w) {
    int tag = w[0] & 0x7FF;
    auto found = exchanges_.find(tag);
    if ((w[0] >> 28) != 4 || found == exchanges_.end() || found->second.responded) return;
    respond(tag, 8, found->second.byte_count - found->second.covered, 0, false);
}

void StandIn::send_read_data(int tag) {
    Exchange& ex = exchanges_[tag];
    std::vector<uint32_t> stream;
    for (const Block& b : ex.blocks) {
        std::vector<uint32_t> data;
        for (auto& chunk : ex.read_data)
            if (chunk.first >= b.start && chunk.first < b.start + b.length)
                data.insert(data.end(), chunk.second.begin(), chunk.second.end());
        uint32_t crc = crc32c_words(data, data.size());
        stream.insert(stream.end(), data.begin(), data.end());
        stream.push_back(crc);
    }
    for (size_t word = 0; word < stream.size(); word += 256) {
        size_t words = std::min<size_t>(256, stream.size() - word);
        bool last = word + words == stream.size();
        Outgoing frame;
        frame.payload = {(2u << 28) | (last ? 1u << 27 : 0u) | (uint32_t)tag, (uint32_t)(word * 4), (uint32_t)(words * 4)};
        frame.payload.insert(frame.payload.end(), stream.begin() + word, stream.begin() + word + words);
        frame.id = next_id_++;
        if (last) response_of_frame_[frame.id] = tag;
        link.bulk_queue.push_back(frame);
    }
}
