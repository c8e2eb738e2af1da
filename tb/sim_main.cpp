#include <cstdarg>
#include <fstream>
#include <memory>
#include <random>

#include "Vdut.h"
#include "cache_model.h"
#include "front_end.h"
#include "profile.h"
#include "sram_model.h"
#include "stand_in.h"
#include "verilated.h"
#if defined(TB_DUT) || defined(TB_NETLIST)
#include "Vdut___024root.h"
#endif

// PLL taken out of lock by the supervisor
struct PllLoss {
    int index = -1;
    Time until = 0;
};
static PllLoss pll_loss;
static const char* const PLL_NAMES[4] = {"core", "left", "right", "bottom"};

// RESULT LOG
void Record::line(const char* format, ...) {
    va_list args;
    va_start(args, format);
    vfprintf(file, format, args);
    va_end(args);
    fputc('\n', file);
}

void Record::error(const std::string& actor, const std::string& message) {
    errors++;
    line("error %s %lld %s", actor.c_str(), (long long)scheduler->now, message.c_str());
    if (errors <= 20) fprintf(stderr, "error %s at %.3f us: %s\n", actor.c_str(), scheduler->now / 1e6, message.c_str());
}

std::string hex_words(const std::vector<uint32_t>& words, size_t first) {
    std::string out;
    char buffer[9];
    for (size_t i = first; i < words.size(); i++) {
        snprintf(buffer, sizeof buffer, "%08x", words[i]);
        out += buffer;
    }
    return out.empty() ? "-" : out;
}

std::vector<uint32_t> parse_hex_words(const std::string& text) {
    std::vector<uint32_t> words;
    for (size_t i = 0; i + 8 <= text.size(); i += 8) words.push_back((uint32_t)std::stoul(text.substr(i, 8), nullptr, 16));
    return words;
}

// SUPERVISOR: reset pin, reference clock and the end of the run
class Supervisor : public Actor {
  public:
    Supervisor(Scheduler& scheduler, Pins& pins, Record& record)
        : Actor("supervisor", scheduler, record), ref_clock(scheduler, 10000.0), pins_(pins) {
        ref_clock.on_edge = [this](bool rising) { pins_.ref_clk = rising; };
    }
    Clock ref_clock;
    double limit_us = 1000;
    SramModel* sram = nullptr;
    Probes* probes = nullptr;
    VerilatedContext* context = nullptr;
    std::string top;
    bool probing = false;

  protected:
    bool run(const Step& step) override {
        if (step.command == "reset") {
            if (wait_until_ < 0) {
                wait_until_ = scheduler_.now + (Time)(step.real(0) * US);
                pins_.reset_n = 0;
                record_.line("reset %lld", (long long)scheduler_.now);
            }
            if (scheduler_.now < wait_until_) return false;
            pins_.reset_n = 1;
            record_.line("release %lld", (long long)scheduler_.now);
            return true;
        }
        if (step.command == "limit_us") {
            limit_us = step.real(0);
            return true;
        }
        if (step.command == "pll") {
            int index = -1;
            for (int i = 0; i < 4; i++)
                if (step.args.at(0) == PLL_NAMES[i]) index = i;
            if (index < 0) {
                record_.error(name, "no PLL named " + step.args.at(0));
                return true;
            }
#ifdef TB_NETLIST
            record_.error(name, "the netlist build can't force a PLL out of lock");
            return true;
#endif
            pll_loss.index = index;
            pll_loss.until = scheduler_.now + (Time)(step.real(1) * US);
            record_.line("note PLL %s out of lock at %lld", PLL_NAMES[index], (long long)scheduler_.now);
            return true;
        }
        if (step.command == "sram_item") {
            // data bits [31:0] of item ITEM of context CTX, as the SRAM holds it
            uint32_t ctx = (uint32_t)step.number(0), item = (uint32_t)step.number(1);
            uint32_t mask = (uint32_t)step.number(2), expected = (uint32_t)step.number(3);
            uint32_t value = sram ? (uint32_t)sram->word(8 * ctx + 2 * item) : 0;
            record_.line("note SRAM context %u item %u word 0 is %08x", ctx, item, value);
            if ((value & mask) != (expected & mask)) {
                char text[128];
                snprintf(text, sizeof text, "SRAM context %u item %u: %08x, expected %08x under mask %08x", ctx, item,
                         value, expected, mask);
                record_.error(name, text);
            }
            return true;
        }
        if (step.command == "sram_flip") {
            if (sram) {
                sram->flip_first = (uint32_t)step.number(0);
                sram->flip_last = (uint32_t)step.number(1);
                sram->flip_count = (uint32_t)step.number(2);
            }
            return true;
        }
        if (step.command == "sram_watch") {
            // a read of a word never written since power-up fails the run, in the regions named
            static const char* const REGIONS[3] = {"context", "index", "pool"};
            for (const std::string& region : step.args) {
                int index = -1;
                for (int i = 0; i < 3; i++)
                    if (region == REGIONS[i]) index = i;
                if (index < 0 || !sram)
                    record_.error(name, "no SRAM region " + region);
                else
                    sram->unwritten_error[index] = true;
            }
            return true;
        }
        if (step.command == "probe") {
            std::string missing;
            if (!probes || !probes->enable(context, top, step.args.at(0), missing))
                record_.error(name, "probe " + step.args.at(0) + " can't find" + missing);
            else
                probing = true;
            return true;
        }
        if (step.command == "ref_ppm") {
            ref_clock.ppm = step.real(0);
            return true;
        }
        record_.error(name, "unknown step " + step.command);
        return true;
    }

  private:
    Pins& pins_;
};

// PINS TO AND FROM THE VERILATED MODEL
static void to_dut(Vdut* dut, const Pins& p) {
    dut->ref_clk = p.ref_clk;
    dut->reset_n = p.reset_n;
    dut->port_a_rx_clk = p.rx_clk[0];
    dut->port_a_rx_data = p.rx_data[0];
    dut->port_b_rx_clk = p.rx_clk[1];
    dut->port_b_rx_data = p.rx_data[1];
    dut->bei_clk = p.bei_clk;
    dut->bei_data = p.bei_data;
    dut->bei_parity = p.bei_parity;
    dut->bei_valid = p.bei_valid;
    dut->bei_header = p.bei_header;
    dut->beo_stop = p.beo_stop;
    dut->sram_dq = p.sram_dq_in;
}

static void from_dut(Vdut* dut, Pins& p, bool loopback) {
    p.tx_clk[0] = dut->port_a_tx_clk;
    p.tx_data[0] = dut->port_a_tx_data;
    p.tx_clk[1] = dut->port_b_tx_clk;
    p.tx_data[1] = dut->port_b_tx_data;
    if (loopback) return;
    p.bei_stop = dut->bei_stop;
    p.beo_clk = dut->beo_clk;
    p.beo_data = dut->beo_data;
    p.beo_parity = dut->beo_parity;
    p.beo_valid = dut->beo_valid;
    p.beo_header = dut->beo_header;
    p.sram_clk = dut->sram_clk;
    p.sram_addr = dut->sram_addr;
    p.sram_dq_out = dut->sram_dq__out;
    p.sram_dq_en = dut->sram_dq__en;
    p.sram_bw_n = dut->sram_bw_n;
    p.sram_ce_n = dut->sram_ce_n;
    p.sram_we_n = dut->sram_we_n;
    p.sram_adv_ld_n = dut->sram_adv_ld_n;
    p.sram_oe_n = dut->sram_oe_n;
    p.sram_cke_n = dut->sram_cke_n;
}

// RESET WATCH
// No port accepts a transfer while the logic behind it is in reset. The checks look at the
// pins and at the nets between the units, each on its own clock, and give the reset two edges
// to reach a registered output.
class ResetWatch {
  public:
    explicit ResetWatch(Record& record) : record_(record) {}
    uint8_t tx_reset[2] = {0, 0};
    std::string plant;     // a fault planted in what the checks see, to show that each one fails

#ifdef TB_DUT
    void force_pll(Vdut___024root* root, Time now) {
        if (pll_loss.index < 0) return;
        if (now >= pll_loss.until) {
            record_.line("note PLL %s released at %lld", PLL_NAMES[pll_loss.index], (long long)now);
            pll_loss.index = -1;
            return;
        }
        switch (pll_loss.index) {
        case 0:
            root->adapter_top__DOT__clocks__DOT__lock_core = 0;
            root->adapter_top__DOT__clocks__DOT__pll_core__DOT__stable_edges = 0;
            break;
        case 1:
            root->adapter_top__DOT__clocks__DOT__lock_left = 0;
            root->adapter_top__DOT__clocks__DOT__pll_left__DOT__stable_edges = 0;
            break;
        case 2:
            root->adapter_top__DOT__clocks__DOT__lock_right = 0;
            root->adapter_top__DOT__clocks__DOT__pll_right__DOT__stable_edges = 0;
            break;
        default:
            root->adapter_top__DOT__clocks__DOT__lock_bottom = 0;
            root->adapter_top__DOT__clocks__DOT__pll_bottom__DOT__stable_edges = 0;
        }
    }
#endif

#if defined(TB_DUT) || defined(TB_NETLIST)
    void check(Vdut___024root* root, const Pins& pins, const Pins& before) {
        tx_reset[0] = root->adapter_top__DOT__rst_tx_a;
        tx_reset[1] = root->adapter_top__DOT__rst_tx_b;

        // Synthesis merges away the valid nets between the units, so the netlist build
        // checks the port resets at the transmit pins only.
#ifndef TB_NETLIST
        // core side of each port
        bool core = root->adapter_top__DOT__clk_core;
        if (core && !core_level_) {
            uint8_t port_reset = root->adapter_top__DOT__port_core_reset;
            for (int p = 0; p < 2; p++) {
                bool held = (port_reset >> p) & 1 && (previous_port_reset_ >> p) & 1;
                if (!held) continue;
                uint8_t rx_bulk = p ? root->adapter_top__DOT__ports__BRA__1__KET____DOT__rx_bulk_valid
                                    : root->adapter_top__DOT__ports__BRA__0__KET____DOT__rx_bulk_valid;
                uint8_t rx_prio = p ? root->adapter_top__DOT__ports__BRA__1__KET____DOT__rx_prio_valid
                                    : root->adapter_top__DOT__ports__BRA__0__KET____DOT__rx_prio_valid;
                std::string port = std::string("port ") + "AB"[p] + " in reset: ";
                if (rx_bulk) fail(port + "link delivers a bulk word to the streams");
                if (rx_prio) fail(port + "link delivers a priority word");
                bool bw_valid = (root->adapter_top__DOT__bw_valid >> p) & 1 || plant == "port_valid";
                if (bw_valid) fail(port + "write stream offers a beat to the back end");
                if ((root->adapter_top__DOT__rd_req_valid >> p) & 1) fail(port + "read stream offers a read request");
            }
            previous_port_reset_ = port_reset;
        }
        core_level_ = core;
#endif

        // whole-adapter reset at the back-end and SRAM pins
        if (pins.beo_clk && !before.beo_clk) {
            beo_reset_ = root->adapter_top__DOT__rst_beo ? beo_reset_ + 1 : 0;
            if (beo_reset_ > 2 && (before.beo_valid || plant == "beo_valid")) fail("adapter in reset: beo_valid high");
        }
        if (pins.bei_clk && !before.bei_clk) {
            bei_reset_ = root->adapter_top__DOT__rst_bei ? bei_reset_ + 1 : 0;
            if (bei_reset_ > 2 && (!before.bei_stop || plant == "bei_stop")) fail("adapter in reset: bei_stop low");
        }
        if (pins.sram_clk && !before.sram_clk) {
            sram_reset_ = root->adapter_top__DOT__rst_sram ? sram_reset_ + 1 : 0;
            if (sram_reset_ > 2 && (!before.sram_ce_n || plant == "sram_select")) fail("adapter in reset: SRAM selected");
        }
    }
#endif

  private:
    void fail(const std::string& text) {
        if (++failures_ <= 20) record_.error("reset_watch", text);
    }
    Record& record_;
    bool core_level_ = false;
    uint8_t previous_port_reset_ = 0;
    int beo_reset_ = 0, bei_reset_ = 0, sram_reset_ = 0, failures_ = 0;
};

// SCENARIO FILE
static void load(const std::string& path, std::map<char, Actor*>& actors, Record& record) {
    std::ifstream in(path);
    if (!in) {
        fprintf(stderr, "cannot open scenario %s\n", path.c_str());
        exit(2);
    }
    std::string text;
    int number = 0;
    while (std::getline(in, text)) {
        number++;
        if (text.empty() || text[0] == '#') continue;
        std::istringstream fields(text);
        std::string who;
        Step step;
        fields >> who >> step.command;
        std::string arg;
        while (fields >> arg) step.args.push_back(arg);
        if (who.size() != 1 || !actors.count(who[0]) || step.command.empty()) {
            fprintf(stderr, "%s:%d: cannot parse '%s'\n", path.c_str(), number, text.c_str());
            exit(2);
        }
        actors[who[0]]->steps.push_back(step);
    }
}

int main(int argc, char** argv) {
    std::string scenario, output = "observed.txt", coverage, plant, profile_path;
    bool loopback = false, phases = false;
    uint32_t seed = 1;
    for (int i = 1; i < argc; i++) {
        std::string a = argv[i];
        if (a == "--scenario" && i + 1 < argc) scenario = argv[++i];
        else if (a == "--out" && i + 1 < argc) output = argv[++i];
        else if (a == "--seed" && i + 1 < argc) seed = (uint32_t)std::stoul(argv[++i]);
        else if (a == "--loopback") loopback = true;
        else if (a == "--phases") phases = true;
        else if (a == "--coverage" && i + 1 < argc) coverage = argv[++i];
        else if (a == "--plant" && i + 1 < argc) plant = argv[++i];
        else if (a == "--profile" && i + 1 < argc) profile_path = argv[++i];
    }
    if (scenario.empty()) {
        fprintf(stderr, "usage: %s --scenario FILE [--out FILE] [--seed N] [--phases] [--loopback] [--profile FILE]\n",
                argv[0]);
        return 2;
    }

    auto context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    context->randSeed((int)seed);
    auto dut = std::make_unique<Vdut>(context.get());

    Scheduler scheduler;
    Pins pins;
    Record record;
    record.scheduler = &scheduler;
    record.file = fopen(output.c_str(), "w");
    if (!record.file) {
        fprintf(stderr, "cannot write %s\n", output.c_str());
        return 2;
    }

    // MODELS
    Supervisor supervisor(scheduler, pins, record);
    FrontEnd front_a(0, scheduler, pins, record);
    std::unique_ptr<FrontEnd> front_b;
    CacheModel cache(scheduler, pins, record, seed);
    SramModel sram(scheduler, pins, record);
    supervisor.sram = &sram;
    std::unique_ptr<BackendDriver> backend;
    std::unique_ptr<StandIn> stand_in;
    FrontEndLane lane_a(front_a, scheduler, record);
    std::unique_ptr<FrontEndLane> lane_b;
    std::map<char, Actor*> actors{{'S', &supervisor}, {'A', &front_a}, {'a', &lane_a}, {'C', &cache}};
    if (loopback) {
        backend.reset(new BackendDriver(scheduler, pins, record));
        stand_in.reset(new StandIn(1, scheduler, pins, record, *backend));
    } else {
        front_b.reset(new FrontEnd(1, scheduler, pins, record));
        lane_b.reset(new FrontEndLane(*front_b, scheduler, record));
        actors['B'] = front_b.get();
        actors['b'] = lane_b.get();
    }
    load(scenario, actors, record);

    ResetWatch watch(record);
    watch.plant = plant;
    front_a.phy.port_reset = &watch.tx_reset[0];
    if (front_b) front_b->phy.port_reset = &watch.tx_reset[1];

    // traffic counts, logged with every mark
    record.counters = [&]() {
        char text[896];
        int used = snprintf(text, sizeof text,
                            "beo_cycles=%llu beo_beats=%llu write_beats=%llu readreq_beats=%llu reply_beats=%llu "
                            "status_beats=%llu bei_cycles=%llu bei_beats=%llu reads_returned=%llu sram_cycles=%llu "
                            "sram_accesses=%llu sent_A=%llu received_A=%llu responses_A=%d write_beats_A=%llu "
                            "write_beats_B=%llu credit_wait_A=%llu link_idle_A=%llu data_sent_A=%llu",
                            (unsigned long long)cache.beo_cycles, (unsigned long long)cache.beo_beats,
                            (unsigned long long)cache.class_beats[1], (unsigned long long)cache.class_beats[2],
                            (unsigned long long)cache.class_beats[6], (unsigned long long)cache.class_beats[7],
                            (unsigned long long)cache.bei_cycles, (unsigned long long)cache.bei_beats,
                            (unsigned long long)cache.reads_returned, (unsigned long long)sram.cycles,
                            (unsigned long long)(sram.reads + sram.writes), (unsigned long long)front_a.payload_sent,
                            (unsigned long long)front_a.payload_received, front_a.responses,
                            (unsigned long long)cache.port_write_beats[0], (unsigned long long)cache.port_write_beats[1],
                            (unsigned long long)front_a.link.credit_wait_words,
                            (unsigned long long)front_a.link.idle_words, (unsigned long long)front_a.data_sent);
        if (front_b)
            snprintf(text + used, sizeof text - used,
                     " sent_B=%llu received_B=%llu responses_B=%d credit_wait_B=%llu link_idle_B=%llu data_sent_B=%llu",
                     (unsigned long long)front_b->payload_sent, (unsigned long long)front_b->payload_received,
                     front_b->responses, (unsigned long long)front_b->link.credit_wait_words,
                     (unsigned long long)front_b->link.idle_words, (unsigned long long)front_b->data_sent);
        return std::string(text);
    };

    // HANDSHAKE PROFILE
    // A snapshot is taken at every mark and at the end. A net that can't be found stops the run.
    Profile profile;
    FILE* profile_file = nullptr;
#ifdef TB_DUT
    if (!profile_path.empty()) {
        std::string missing;
        profile_file = fopen(profile_path.c_str(), "w");
        if (!profile_file || !profile.attach(context.get(), dut->name(), missing)) {
            fprintf(stderr, "profile: cannot write %s or find%s\n", profile_path.c_str(), missing.c_str());
            return 2;
        }
        record.marked = [&](const std::string& name) { profile.snapshot(profile_file, name, scheduler.now); };
        sram.log_unwritten = true;
    }
#endif
#ifdef TB_NETLIST
    if (!profile_path.empty()) {
        fprintf(stderr, "profile: the netlist build has no unit boundaries to count\n");
        return 2;
    }
#endif
    bool core_clock = false;
    Probes probes;
    supervisor.probes = &probes;
    supervisor.context = context.get();
    supervisor.top = dut->name();
    long long unstopped = 0;

    // With --phases the seed also draws the first edge of each clock that runs free of the
    // reference clock. The figures of a run at a fixed cache latency otherwise do not move with the seed.
    Time phase[3] = {1234, 2345, 3456};
    if (phases) {
        std::mt19937 draw(seed);
        phase[0] += draw() % 4000;
        phase[1] += draw() % 4000;
        phase[2] += draw() % 7500;
        record.line("note clock phases %lld %lld %lld ps", (long long)phase[0], (long long)phase[1], (long long)phase[2]);
    }
    supervisor.ref_clock.start(0);
    front_a.phy.clock.start(phase[0]);
    if (front_b) front_b->phy.clock.start(phase[1]);
    if (stand_in) stand_in->phy.clock.start(phase[1]);
    cache.bei_clock.start(phase[2]);
    if (backend) backend->clock.start(1111);
    std::function<void()> poll = [&]() {
        for (auto& actor : actors) actor.second->poll();
        scheduler.after(100 * NS, poll);
    };
    scheduler.at(0, poll);

    // MAIN LOOP
    Pins before = pins;
    std::string outcome = "ok";
    uint64_t evaluations = 0;
    for (;;) {
        bool finished = true;
        for (auto& actor : actors) finished &= actor.second->done();
        if (finished) break;
        Time t = scheduler.next();
        if (dut->eventsPending()) t = std::min<Time>(t, (Time)dut->nextTimeSlot());
        if (t > (Time)(supervisor.limit_us * US)) {
            outcome = "timeout";
            for (auto& actor : actors)
                if (!actor.second->done())
                    record.error(actor.second->name, "still waiting in step " + std::to_string(actor.second->position) +
                                                         " (" + actor.second->waiting_on() + ")");
            break;
        }
        // time with the output bus not stopped, which the read timer counts
        if (!pins.beo_stop) unstopped += t - scheduler.now;
        scheduler.run_due(t);
        context->time((uint64_t)t);
        to_dut(dut.get(), pins);
#ifdef TB_DUT
        watch.force_pll(dut->rootp, t);
#endif
        dut->eval();
        evaluations++;
        from_dut(dut.get(), pins, loopback);
#if defined(TB_DUT) || defined(TB_NETLIST)
        watch.check(dut->rootp, pins, before);
#endif
#ifdef TB_DUT
        if (profile_file || supervisor.probing) {
            bool level = dut->rootp->adapter_top__DOT__clk_core;
            if (core_clock && !level) {
                if (profile_file) profile.sample();
                if (supervisor.probing) probes.sample((long long)t, unstopped, record.file);
            }
            core_clock = level;
        }
#endif

        // edges seen at the pins, handled with the values before them
        for (int port = 0; port < 2; port++)
            if (pins.tx_clk[port] != before.tx_clk[port]) {
                if (port == 0) front_a.phy.sample(before.tx_data[0]);
                else if (front_b) front_b->phy.sample(before.tx_data[1]);
                else stand_in->phy.sample(before.tx_data[1]);
            }
        if (!pins.reset_n) cache.reset_pin();
        if (pins.beo_clk && !before.beo_clk) cache.beo_edge(before);
        if (pins.sram_clk && !before.sram_clk) sram.clock_pin_rose();
        if ((pins.sram_dq_en != 0) != (before.sram_dq_en != 0)) sram.enable_changed(pins.sram_dq_en);
        if (backend && pins.bei_clk && !before.bei_clk) backend->bei_edge(before);
        before = pins;
    }

    std::vector<LinkEnd*> links{&front_a.link};
    if (front_b) links.push_back(&front_b->link);
    if (stand_in) links.push_back(&stand_in->link);
    for (LinkEnd* link : links)
        record.line("linkstats %s %d %d %d %d %d %d", link->name.c_str(), link->replays, link->bad_frames_seen,
                    link->naks_sent, link->retrains, link->naks_received[0], link->naks_received[1]);
    probes.finish(record.file);
    record.line("end %lld %s %llu", (long long)scheduler.now, outcome.c_str(), (unsigned long long)evaluations);
    if (profile_file) {
        profile.snapshot(profile_file, "finish", scheduler.now);
        fprintf(profile_file, "sram_unwritten_reads context %llu index %llu pool %llu\n",
                (unsigned long long)sram.unwritten_reads[0], (unsigned long long)sram.unwritten_reads[1],
                (unsigned long long)sram.unwritten_reads[2]);
        fclose(profile_file);
    }
    fclose(record.file);
    dut->final();
#if VM_COVERAGE
    if (!coverage.empty()) context->coveragep()->write(coverage.c_str());
#endif
    fprintf(stderr, "%s: %s at %.3f us, %llu evaluations, %d model errors\n", scenario.c_str(), outcome.c_str(),
            scheduler.now / 1e6, (unsigned long long)evaluations, record.errors);
    return outcome == "ok" && record.errors == 0 ? 0 : 1;
}
