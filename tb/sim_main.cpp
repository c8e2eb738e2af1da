#include <cstdarg>
#include <fstream>
#include <memory>

#include "Vdut.h"
#include "cache_model.h"
#include "front_end.h"
#include "sram_model.h"
#include "stand_in.h"
#include "verilated.h"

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
    std::string scenario, output = "observed.txt";
    bool loopback = false;
    uint32_t seed = 1;
    for (int i = 1; i < argc; i++) {
        std::string a = argv[i];
        if (a == "--scenario" && i + 1 < argc) scenario = argv[++i];
        else if (a == "--out" && i + 1 < argc) output = argv[++i];
        else if (a == "--seed" && i + 1 < argc) seed = (uint32_t)std::stoul(argv[++i]);
        else if (a == "--loopback") loopback = true;
    }
    if (scenario.empty()) {
        fprintf(stderr, "usage: %s --scenario FILE [--out FILE] [--seed N] [--loopback]\n", argv[0]);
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
    std::unique_ptr<BackendDriver> backend;
    std::unique_ptr<StandIn> stand_in;
    std::map<char, Actor*> actors{{'S', &supervisor}, {'A', &front_a}, {'C', &cache}};
    if (loopback) {
        backend.reset(new BackendDriver(scheduler, pins, record));
        stand_in.reset(new StandIn(1, scheduler, pins, record, *backend));
    } else {
        front_b.reset(new FrontEnd(1, scheduler, pins, record));
        actors['B'] = front_b.get();
    }
    load(scenario, actors, record);

    supervisor.ref_clock.start(0);
    front_a.phy.clock.start(1234);
    if (front_b) front_b->phy.clock.start(2345);
    if (stand_in) stand_in->phy.clock.start(2345);
    cache.bei_clock.start(3456);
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
        scheduler.run_due(t);
        context->time((uint64_t)t);
        to_dut(dut.get(), pins);
        dut->eval();
        evaluations++;
        from_dut(dut.get(), pins, loopback);

        // edges seen at the pins, handled with the values before them
        for (int port = 0; port < 2; port++)
            if (pins.tx_clk[port] != before.tx_clk[port]) {
                if (port == 0) front_a.phy.sample(before.tx_data[0]);
                else if (front_b) front_b->phy.sample(before.tx_data[1]);
                else stand_in->phy.sample(before.tx_data[1]);
            }
        if (!pins.reset_n) cache.reset_pin();
        if (pins.beo_clk && !before.beo_clk) cache.beo_edge(before);
        if (pins.sram_clk && !before.sram_clk) sram.edge(before);
        if (backend && pins.bei_clk && !before.bei_clk) backend->bei_edge(before);
        before = pins;
    }

    std::vector<LinkEnd*> links{&front_a.link};
    if (front_b) links.push_back(&front_b->link);
    if (stand_in) links.push_back(&stand_in->link);
    for (LinkEnd* link : links)
        record.line("linkstats %s %d %d %d %d", link->name.c_str(), link->replays, link->bad_frames_seen,
                    link->naks_sent, link->retrains);
    record.line("end %lld %s %llu", (long long)scheduler.now, outcome.c_str(), (unsigned long long)evaluations);
    fclose(record.file);
    dut->final();
    fprintf(stderr, "%s: %s at %.3f us, %llu evaluations, %d model errors\n", scenario.c_str(), outcome.c_str(),
            scheduler.now / 1e6, (unsigned long long)evaluations, record.errors);
    return outcome == "ok" && record.errors == 0 ? 0 : 1;
}
