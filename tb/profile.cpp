#include "profile.h"

#include <sstream>

#include "verilated_sym_props.h"
#include "verilated_syms.h"

namespace {

// PORT A BOUNDARIES
// Scope under adapter_top, then valid and ready. A bit index in brackets picks one port or client.
struct HandshakeSpec {
    const char* label;
    const char* scope;
    const char* valid;
    const char* ready;
    bool push;
};

const HandshakeSpec HANDSHAKES[] = {
    // link
    {"link.rx_bulk", "ports[0]", "rx_bulk_valid", "rx_bulk_ready", false},
    {"link.rx_verdict", "ports[0]", "rx_verdict_valid", "rx_verdict_ready", false},
    {"link.rx_prio", "ports[0]", "rx_prio_valid", "rx_prio_ready", false},
    {"link.tx_bulk", "ports[0]", "tx_bulk_valid", "tx_bulk_ready", false},
    {"link.tx_prio", "ports[0]", "tx_prio_valid", "tx_prio_ready", false},
    // dispatch
    {"dispatch.cmd_rx", "ports[0]", "cmd_rx_valid", "cmd_rx_ready", false},
    {"dispatch.cmd_verdict", "ports[0]", "cmd_verdict_valid", "cmd_verdict_ready", false},
    {"dispatch.header", "ports[0].streams", "header_push", "header_room", true},
    {"dispatch.data", "ports[0].streams", "data_push", "data_room", true},
    {"dispatch.verdict", "ports[0].streams", "verdict_push", "verdict_room", true},
    // command unit
    {"command.ctx_open", "", "ctx_open_valid[0]", "ctx_open_ready[0]", false},
    {"command.chunk_alloc", "", "chunk_alloc_valid[0]", "chunk_alloc_ready[0]", false},
    {"command.list_write", "", "list_write_valid[0]", "list_write_ready[0]", false},
    {"command.lane_fill", "ports[0]", "lane_fill_valid", "lane_fill_ready", false},
    {"command.tracker_open", "ports[0]", "tracker_open_valid", "tracker_open_ready", false},
    {"command.read_start", "ports[0]", "read_start_valid", "read_start_ready", false},
    {"command.status", "", "status_valid[0]", "status_ready[0]", false},
    // context unit, per client
    {"context.req_command", "", "ctx_req_valid[0]", "ctx_req_ready[0]", false},
    {"context.req_write", "", "ctx_req_valid[1]", "ctx_req_ready[1]", false},
    {"context.req_read", "", "ctx_req_valid[2]", "ctx_req_ready[2]", false},
    {"context.req_command_b", "", "ctx_req_valid[3]", "ctx_req_ready[3]", false},
    {"context.req_write_b", "", "ctx_req_valid[4]", "ctx_req_ready[4]", false},
    {"context.req_read_b", "", "ctx_req_valid[5]", "ctx_req_ready[5]", false},
    {"context.rsp_write", "", "ctx_rsp_valid[1]", "ctx_rsp_ready[1]", false},
    {"context.rsp_read", "", "ctx_rsp_valid[2]", "ctx_rsp_ready[2]", false},
    {"context.chunk_read", "", "chunk_read_valid[0]", "chunk_read_ready[0]", false},
    {"context.chunk_data", "", "chunk_data_valid[0]", "chunk_data_ready[0]", false},
    {"context.index_read", "", "index_read_valid[0]", "index_read_ready[0]", false},
    {"sram.request", "contexts", "request_valid", "request_ready", false},
    // walker
    {"walker.map", "ports[0]", "map_valid", "map_ready", false},
    {"walker.seg", "ports[0]", "seg_valid", "seg_ready", false},
    {"walker.next", "ports[0]", "next_valid", "next_ready", false},
    {"walker.desc", "ports[0]", "desc_valid", "desc_ready", false},
    // write tracker
    {"tracker.begin", "ports[0]", "tk_begin_valid", "tk_begin_ready", false},
    {"tracker.seg", "ports[0]", "tk_seg_valid", "tk_seg_ready", false},
    {"tracker.verdict", "ports[0]", "tk_verdict_valid", "tk_verdict_ready", false},
    {"tracker.control", "ports[0]", "control_valid", "control_ready", false},
    {"tracker.event", "ports[0]", "event_valid", "event_ready", false},
    // back end
    {"backend.write", "", "bw_valid[0]", "bw_ready[0]", false},
    {"backend.write_verdict", "", "bw_verdict_valid[0]", "bw_verdict_ready[0]", false},
    {"backend.read_request", "", "rd_req_valid[0]", "rd_req_ready[0]", false},
    {"backend.slot_read", "", "slot_rd_valid[0]", "slot_rd_ready[0]", false},
    {"read.crc", "ports[0]", "rc_valid", "rc_ready", false},
};

// PORT A STATE MACHINES
struct StateSpec {
    const char* label;
    const char* scope;
    const char* name;
    const char* values;
};

const StateSpec STATES[] = {
    {"command.open", "ports[0].command", "open_state",
     "IDLE,LOOK,LOOK_WAIT,LOOK_CHECK,RUN,UNDO,DECIDE,FAIL_RECORD,FAIL_EVENT,COMMIT,SETTLE"},
    {"command.end", "ports[0].command", "end_state",
     "IDLE,READ,WAIT,CHECK,MARK,TRACKER,STOP,STOPPED,CONTEXT,CONTEXT_WAIT,SENT,SENT_WAIT,PUSH"},
    {"command.close", "ports[0].command", "close_state",
     "IDLE,ENTRY,POST,READ,WAIT,HOLD,CLEAR,RELEASE,OUTPUTS,INDEX,DONE"},
    {"command.send", "ports[0].command", "send_state", "IDLE,WAIT,WORD0,WORD1,WORD2"},
    {"write.front", "ports[0].streams.writer", "front_state", "IDLE,READ,DECIDE"},
    {"write.cut", "ports[0].streams.writer", "cut_state", "IDLE,BEGIN,SEGMENT,DRAIN,DONE"},
    {"read.sched", "ports[0].streams.reader", "sched_state",
     "IDLE,START_READ,START_WAIT,START_ALLOC,PICK,NEXT,DESC,DESC_USE,MERGE_DESC,MERGE_USE,ISSUE,REQUEST,ISSUE_DONE,FAIL"},
    {"read.send", "ports[0].streams.reader", "send_state", "IDLE,HEAD0,HEAD1,DATA,TRAILER,END,FAIL"},
    {"tracker.commit", "ports[0].tracker", "state",
     "INIT_TABLES,IDLE,EXCHANGE_READ,EXCHANGE_WAIT,CHECK,ENTRY,RECORD_READ,RECORD_PICK,RECORD_SEARCH,RECORD_DECIDE,"
     "RECORD_WRITE,COVER,MERGE_LOOK,MERGE,FINISH,EXPIRE_READ,EXPIRE_WAIT,EXPIRE_TAKE,EXPIRE,INSERT,"
     "CONTROL_WAIT,CONTROL_TAKE,SCAN,CONTROL_WRITE"},
    {"walker0.loop", "ports[0].walker.walker[0].u_lane", "state",
     "IDLE,LINE,ROUTE,HINT_LOOK,HINT_USE,DIR_START,CHUNK,CHUNK_LOOK,CHUNK_USE,PAIR_START,PAIR_END,PAIR_GO,WAIT,"
     "EVAL,CROSS,CROSS_LOOK,CROSS_USE,NEXT_WAIT,NEXT_USE,MISS,MISS_WAIT,SCRUB,SCRUB_SYNDROME,SCRUB_FIX,"
     "SCRUB_WRITE,RESTART,ERROR,PREFETCH"},
    {"walker1.loop", "ports[0].walker.walker[1].u_lane", "state",
     "IDLE,LINE,ROUTE,HINT_LOOK,HINT_USE,DIR_START,CHUNK,CHUNK_LOOK,CHUNK_USE,PAIR_START,PAIR_END,PAIR_GO,WAIT,"
     "EVAL,CROSS,CROSS_LOOK,CROSS_USE,NEXT_WAIT,NEXT_USE,MISS,MISS_WAIT,SCRUB,SCRUB_SYNDROME,SCRUB_FIX,"
     "SCRUB_WRITE,RESTART,ERROR,PREFETCH"},
    {"walker0.manager", "ports[0].walker.walker[0].u_lane", "m_state",
     "IDLE,LINE,LINE_USE,CLEAR,SET,VICTIM,EVICT,BEATS,DRAIN,DONE,DROP,DROP_USE,DROP_DONE,SWEEP,PIN,SETUP,PICK"},
    {"walker1.manager", "ports[0].walker.walker[1].u_lane", "m_state",
     "IDLE,LINE,LINE_USE,CLEAR,SET,VICTIM,EVICT,BEATS,DRAIN,DONE,DROP,DROP_USE,DROP_DONE,SWEEP,PIN,SETUP,PICK"},
    {"walker0.park", "ports[0].walker.walker[0].u_lane", "park", "NONE,MAP,NEXT"},
    {"walker1.park", "ports[0].walker.walker[1].u_lane", "park", "NONE,MAP,NEXT"},
    {"context.miss", "contexts.core.pipeline", "miss",
     "IDLE,VICTIM_READ,VICTIM_TAG,VICTIM_CLEAR,WRITE_BACK,FILL,PARK,INSTALL"},
    {"context.chunk_reader", "contexts.core.reader[0].chunk_read", "state",
     "IDLE,ENTRY,ENTRY_WAIT,DESCRIPTORS,BAD_CHUNK,DRAIN"},
};

std::vector<std::string> split(const std::string& text) {
    std::vector<std::string> parts;
    std::istringstream in(text);
    std::string part;
    while (std::getline(in, part, ',')) parts.push_back(part);
    return parts;
}

}  // namespace

uint64_t Profile::Net::read() const {
    uint64_t value;
    switch (width) {
    case 1: value = *(const uint8_t*)data; break;
    case 2: value = *(const uint16_t*)data; break;
    case 4: value = *(const uint32_t*)data; break;
    default: value = *(const uint64_t*)data;
    }
    return bit < 0 ? value : (value >> bit) & 1;
}

bool Profile::find(VerilatedContext* context, const std::string& top, const std::string& scope, const std::string& spec,
                   Net& net, std::string& missing) {
    std::string name = spec;
    net.bit = -1;
    size_t bracket = spec.find('[');
    if (bracket != std::string::npos) {
        name = spec.substr(0, bracket);
        net.bit = std::stoi(spec.substr(bracket + 1));
    }
    std::string path = top + (scope.empty() ? ".adapter_top" : ".adapter_top." + scope);
    const VerilatedScope* found = context->scopeFind(path.c_str());
    VerilatedVar* var = found ? found->varFind(name.c_str()) : nullptr;
    if (!var) {
        missing += " " + path + "." + name;
        return false;
    }
    net.data = var->datap();
    switch (var->vltype()) {
    case VLVT_UINT8: net.width = 1; break;
    case VLVT_UINT16: net.width = 2; break;
    case VLVT_UINT32: net.width = 4; break;
    case VLVT_UINT64: net.width = 8; break;
    default:
        missing += " " + path + "." + name + "(too wide)";
        return false;
    }
    return true;
}

bool Profile::attach(VerilatedContext* context, const std::string& top, std::string& missing) {
    bool ok = true;
    for (const HandshakeSpec& spec : HANDSHAKES) {
        Handshake h;
        h.label = spec.label;
        h.push = spec.push;
        ok &= find(context, top, spec.scope, spec.valid, h.valid, missing);
        ok &= find(context, top, spec.scope, spec.ready, h.ready, missing);
        handshakes_.push_back(h);
    }
    for (const StateSpec& spec : STATES) {
        State s;
        s.label = spec.label;
        s.names = split(spec.values);
        s.cycles.assign(s.names.size() + 1, 0);
        ok &= find(context, top, spec.scope, spec.name, s.value, missing);
        states_.push_back(s);
    }
    return ok;
}

void Profile::sample() {
    cycles_++;
    for (Handshake& h : handshakes_) {
        bool valid = h.valid.read(), ready = h.ready.read();
        if (valid && (ready || h.push)) h.transfers++;
        else if (valid || (h.push && !ready)) h.stalled++;
        else if (ready) h.starved++;
        else h.idle++;
    }
    for (State& s : states_) {
        uint64_t value = s.value.read();
        s.cycles[value < s.names.size() ? value : s.names.size()]++;
    }
}

// one line per counter: handshakes as transfers, valid without ready, ready without valid, neither
void Profile::snapshot(FILE* file, const std::string& label, long long now) const {
    fprintf(file, "profile %s %lld cycles %llu\n", label.c_str(), now, (unsigned long long)cycles_);
    for (const Handshake& h : handshakes_)
        fprintf(file, "handshake %s %s %llu %llu %llu %llu\n", label.c_str(), h.label.c_str(),
                (unsigned long long)h.transfers, (unsigned long long)h.stalled, (unsigned long long)h.starved,
                (unsigned long long)h.idle);
    for (const State& s : states_) {
        fprintf(file, "state %s %s", label.c_str(), s.label.c_str());
        for (size_t i = 0; i < s.cycles.size(); i++)
            if (s.cycles[i])
                fprintf(file, " %s=%llu", i < s.names.size() ? s.names[i].c_str() : "other",
                        (unsigned long long)s.cycles[i]);
        fputc('\n', file);
    }
}

// PROBES

static Profile::Net element(Profile::Net net, int index) {
    net.data = (const uint8_t*)net.data + index * net.width;
    return net;
}

bool Probes::enable(VerilatedContext* context, const std::string& top, const std::string& which, std::string& missing) {
    bool ok = true;
    if (which == "read_timer") {
        Net header, entry;
        ok &= Profile::find(context, top, "backend", "request_valid", request_, missing);
        ok &= Profile::find(context, top, "backend", "request_take", take_, missing);
        ok &= Profile::find(context, top, "backend", "request_header", header, missing);
        ok &= Profile::find(context, top, "", "rd_done_valid", done_valid_, missing);
        ok &= Profile::find(context, top, "", "rd_done_timeout", done_timeout_, missing);
        ok &= Profile::find(context, top, "", "rd_done_entry", entry, missing);
        for (int p = 0; p < 2; p++) {
            header_[p] = element(header, p);
            done_entry_[p] = element(entry, p);
        }
        read_timer_ = ok;
    } else if (which == "commit_hold") {
        for (int p = 0; p < 2; p++)
            ok &= Profile::find(context, top, p ? "ports[1].streams.writer" : "ports[0].streams.writer", "decision_valid",
                                held_[p], missing);
        commit_hold_ = ok;
    } else if (which == "late_event") {
        for (int p = 0; p < 2; p++) {
            std::string scope = p ? "ports[1]" : "ports[0]";
            ok &= Profile::find(context, top, scope, "tracker_abort_valid", abort_valid_[p], missing);
            ok &= Profile::find(context, top, scope, "tracker_abort_ready", abort_ready_[p], missing);
            ok &= Profile::find(context, top, scope, "tracker_abort_ctx", abort_ctx_[p], missing);
            ok &= Profile::find(context, top, scope, "tracker_open_valid", open_valid_[p], missing);
            ok &= Profile::find(context, top, scope, "tracker_open_ready", open_ready_[p], missing);
            ok &= Profile::find(context, top, scope, "tracker_open_ctx", open_ctx_[p], missing);
            ok &= Profile::find(context, top, scope, "event_valid", event_valid_[p], missing);
            ok &= Profile::find(context, top, scope, "event_ready", event_ready_[p], missing);
            ok &= Profile::find(context, top, scope, "event_ctx", event_ctx_[p], missing);
            ok &= Profile::find(context, top, scope, "event_fail", event_fail_[p], missing);
        }
        late_event_ = ok;
    } else {
        missing += " (no probe named " + which + ")";
        ok = false;
    }
    return ok;
}

void Probes::sample(long long now, long long unstopped, FILE* out) {
    if (read_timer_) {
        uint64_t take = take_.read() & request_.read(), valid = done_valid_.read(), timeout = done_timeout_.read();
        for (int p = 0; p < 2; p++) {
            if ((take >> p) & 1) {
                int entry = (int)((header_[p].read() >> 36) & 0x1F);
                placed_[p][entry] = now;
                placed_unstopped_[p][entry] = unstopped;
            }
            if (!((valid >> p) & 1)) continue;
            int entry = (int)(done_entry_[p].read() & 0x1F);
            if ((timeout >> p) & 1 && placed_[p][entry])
                fprintf(out, "rtimer %d %d %lld %lld %lld\n", p, entry, placed_[p][entry], now,
                        unstopped - placed_unstopped_[p][entry]);
            placed_[p][entry] = 0;
        }
    }
    // Tracker events for a context after its abort was taken: before the context opens again,
    // and failures after it opens again, which a new exchange with no frames yet can't have caused.
    if (late_event_) {
        for (int p = 0; p < 2; p++) {
            if (event_valid_[p].read() && event_ready_[p].read()) {
                int ctx = (int)event_ctx_[p].read();
                auto found = aborted_[p].find(ctx);
                auto again = reopened_[p].find(ctx);
                if (found != aborted_[p].end()) {
                    late_events_[p]++;
                    fprintf(out, "late %d %d %lld %lld 0\n", p, ctx, found->second, now);
                } else if (again != reopened_[p].end()) {
                    if (event_fail_[p].read()) {
                        late_events_[p]++;
                        fprintf(out, "late %d %d %lld %lld 1\n", p, ctx, again->second, now);
                    }
                    reopened_[p].erase(again);
                }
            }
            if (abort_valid_[p].read() && abort_ready_[p].read()) aborted_[p][(int)abort_ctx_[p].read()] = now;
            if (open_valid_[p].read() && open_ready_[p].read()) {
                int ctx = (int)open_ctx_[p].read();
                auto found = aborted_[p].find(ctx);
                if (found != aborted_[p].end()) {
                    reopened_[p][ctx] = found->second;
                    aborted_[p].erase(found);
                }
            }
        }
    }
    if (commit_hold_) {
        for (int p = 0; p < 2; p++) {
            if (held_[p].read()) {
                if (!hold_cycles_[p]) hold_start_[p] = now;
                hold_cycles_[p]++;
                if (hold_cycles_[p] > hold_max_[p]) {
                    hold_max_[p] = hold_cycles_[p];
                    hold_max_start_[p] = hold_start_[p];
                }
            } else {
                hold_cycles_[p] = 0;
            }
        }
    }
}

void Probes::finish(FILE* out) const {
    for (int p = 0; p < 2 && commit_hold_; p++)
        fprintf(out, "hold %d %lld %llu\n", p, hold_max_start_[p], (unsigned long long)hold_max_[p]);
    for (int p = 0; p < 2 && late_event_; p++)
        fprintf(out, "latetotal %d %llu\n", p, (unsigned long long)late_events_[p]);
}
