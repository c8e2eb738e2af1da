// 1Mx36 pipelined no-turnaround SRAM with read latency 2 and a sparse array.
#pragma once
#include <unordered_map>

#include "sim.h"

class SramModel {
  public:
    SramModel(Scheduler& scheduler, Pins& pins, Record& record)
        : scheduler_(scheduler), pins_(pins), record_(record) {}
    // BOARD AND PAD DELAYS
    // The late figures of the SRAM timing budget. The pad figures are the Trellis speed-8
    // database's, the SRAM and trace figures are assumed.
    Time clock_output = 3036;          // sram_clk ODDRX1F, wire and LVCMOS33 output buffer
    Time clock_trace = 500;            // sram_clk to the SRAM, assumed
    Time clock_to_output = 3500;       // tCO, assumed
    Time output_hold = 1500;           // tDOH after the next edge, assumed
    Time data_trace = 500;             // read data back to the FPGA, assumed
    Time data_input = 1020;            // LVCMOS33 input buffer and wire to the I/O cell flop
    uint64_t reads = 0, writes = 0, cycles = 0;
    // single-bit errors: the next flip_count reads of even words in [flip_first, flip_last]
    // return bit 0 inverted, so that each 72-bit item has at most one bad bit
    uint32_t flip_first = 0, flip_last = 0, flip_count = 0;
    // reads of words never written since power-up, by region: contexts, list index, pool
    uint64_t unwritten_reads[3] = {0, 0, 0};
    bool log_unwritten = false;
    bool unwritten_error[3] = {false, false, false};   // such a read fails the run, by region

    uint64_t word(uint32_t address) const {
        auto found = array_.find(address);
        if (found != array_.end()) return found->second;
        uint64_t value = fill_word(address) ^ ((uint64_t)fill_word(address + 0x100000) << 4);
        return value & 0xFFFFFFFFFull;
    }

    // rising edge of sram_clk at the adapter's pin, seen by the SRAM after the clock's output path
    void clock_pin_rose() {
        scheduler_.after(clock_output + clock_trace, [this]() {
            Pins before = pins_;
            edge(before);
        });
    }

    // rising edge of sram_clk at the SRAM, with the pin values before it
    void edge(const Pins& before) {
        cycles++;
        if (driving_ && before.sram_dq_en)
            record_.error("sram", "adapter drives DQ while the SRAM drives read data");

        // The word read out before this edge is unknown from tDOH until the next word or the
        // end of the drive. The adapter sees it inverted, so a late capture takes a bad word.
        if (driving_until_edge_) {
            driving_until_edge_ = false;
            scheduler_.after(output_hold, [this, serial = drive_serial_]() {
                if (serial == drive_serial_) driving_ = false;
            });
            scheduler_.after(output_hold + data_trace + data_input, [this]() {
                if (!pins_.sram_oe_n) pins_.sram_dq_in = ~pins_.sram_dq_in & 0xFFFFFFFFFull;
            });
        }
        if (before.sram_cke_n) return;

        // A write registered two edges ago takes its data at this edge. A read registered at the
        // previous edge drives its data after tCO, to be sampled at the next edge.
        const Access& write = pipe_[1];
        if (write.active && write.write) {
            uint64_t value = word(write.address);
            uint64_t driven = before.sram_dq_en;
            for (int b = 0; b < 4; b++) {
                if ((write.byte_writes >> b) & 1) continue;
                uint64_t mask = 0x1FFull << (9 * b);
                if ((driven & mask) != mask)
                    record_.error("sram", "write data byte not driven at address " + std::to_string(write.address));
                value = (value & ~mask) | (before.sram_dq_out & mask);
            }
            array_[write.address] = value;
            writes++;
        }
        const Access& read = pipe_[0];
        if (read.active && !read.write) {
            uint64_t value = word(read.address);
            reads++;
            if (!array_.count(read.address)) unwritten(read.address);
            if (flip_count && !(read.address & 1) && read.address >= flip_first && read.address <= flip_last) {
                value ^= 1;
                flip_count--;
            }
            unsigned serial = ++drive_serial_;
            scheduler_.after(clock_to_output, [this, serial]() {
                if (serial != drive_serial_) return;
                driving_ = !pins_.sram_oe_n;
                driving_until_edge_ = true;
            });
            scheduler_.after(clock_to_output + data_trace + data_input, [this, value]() {
                if (!pins_.sram_oe_n) pins_.sram_dq_in = value;
            });
        }
        pipe_[1] = pipe_[0];

        // register this edge's command
        Access next;
        if (!before.sram_ce_n && !before.sram_adv_ld_n) {
            next.active = true;
            next.write = !before.sram_we_n;
            next.address = before.sram_addr & 0xFFFFF;
            next.byte_writes = before.sram_bw_n & 0xF;
            next.burst = 0;
            last_ = next;
        } else if (before.sram_adv_ld_n && last_.active) {
            // linear burst within four words
            last_.burst = (last_.burst + 1) & 3;
            next = last_;
            next.address = (last_.address & ~3u) | ((last_.address + last_.burst) & 3u);
            if (next.write) next.byte_writes = before.sram_bw_n & 0xF;
        } else {
            last_.active = false;
        }
        pipe_[0] = next;
    }

  private:
    void unwritten(uint32_t address) {
        static const char* const NAMES[3] = {"context", "index", "pool"};
        int region = address < 0x8000 ? 0 : address < 0x28000 ? 1 : 2;
        if (unwritten_error[region]) {
            char text[96];
            snprintf(text, sizeof text, "read of unwritten word %05x (%s)", address, NAMES[region]);
            record_.error("sram", text);
        }
        if (log_unwritten && unwritten_reads[0] + unwritten_reads[1] + unwritten_reads[2] < 20) {
            record_.line("note SRAM read of unwritten word %05x (%s) at %lld", address, NAMES[region],
                         (long long)scheduler_.now);
        }
        unwritten_reads[region]++;
    }

    struct Access {
        bool active = false, write = false;
        uint32_t address = 0;
        unsigned byte_writes = 0xF, burst = 0;
    };
    Scheduler& scheduler_;
    Pins& pins_;
    Record& record_;
    std::unordered_map<uint32_t, uint64_t> array_;
    Access pipe_[2], last_;
    bool driving_ = false, driving_until_edge_ = false;
    unsigned drive_serial_ = 0;
};
