#pragma once
#include <sstream>

#include "sim.h"

struct Step {
    std::string command;
    std::vector<std::string> args;
    long number(size_t index) const { return std::stol(args.at(index), nullptr, 0); }
    double real(size_t index) const { return std::stod(args.at(index)); }
};

class Actor {
  public:
    Actor(const std::string& name, Scheduler& scheduler, Record& record)
        : name(name), scheduler_(scheduler), record_(record) {}
    virtual ~Actor() {}
    std::string name;
    std::vector<Step> steps;
    size_t position = 0;
    bool done() const { return position >= steps.size(); }
    std::string waiting_on() const { return done() ? "" : steps[position].command; }

    // run steps until one blocks
    void poll() {
        while (!done()) {
            const Step& step = steps[position];
            int handled = common(step);
            if (handled == 0 || (handled < 0 && !run(step))) return;
            position++;
            wait_until_ = -1;
        }
    }

  protected:
    virtual bool run(const Step& step) = 0;
    // 1 done, 0 blocked, -1 not a common step
    int common(const Step& step) {
        if (step.command == "wait_us") {
            if (wait_until_ < 0) wait_until_ = scheduler_.now + (Time)(step.real(0) * US);
            return scheduler_.now >= wait_until_;
        }
        if (step.command == "mark") {
            record_.mark(step.args.at(0));
            return 1;
        }
        if (step.command == "wait_mark") return record_.marks.count(step.args.at(0)) > 0;
        return -1;
    }
    Scheduler& scheduler_;
    Record& record_;
    Time wait_until_ = -1;
};
