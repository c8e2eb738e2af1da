#pragma once
#include <set>

#include "link_end.h"
#include "script.h"

class FrontEnd : public Actor {
  public:
    FrontEnd(int port, Scheduler& scheduler, Pins& pins, Record& record);
    int port;
    LinkEnd link;
    LinkPhy phy;
    int responses = 0;
    uint64_t payload_sent = 0, payload_received = 0;    // bulk payload bytes, first transmissions only
    uint64_t data_sent = 0;                             // the same for data frames alone
    bool step(const Step& step, bool ahead);

  protected:
    bool run(const Step& step) override { return this->step(step, false); }

  private:
    struct Held {
        std::vector<uint32_t> words;
        Time arrived;
    };
    void on_bulk(const std::vector<uint32_t>& payload, uint16_t seq);
    void on_priority(const std::vector<uint32_t>& payload);
    void complete(const std::vector<uint32_t>& words, Time arrived);
    bool accepted(uint16_t seq) const;
    void release_held();

    std::map<uint64_t, std::vector<uint32_t>> sent_frames_;   // id -> first words
    std::map<uint64_t, size_t> sent_sizes_;
    Time pace_interval_ = 0, pace_next_ = 0;                  // command blocks at a fixed rate
    uint64_t next_id_ = 1;
    std::set<int> open_tags_, frame_tags_;
    std::vector<Held> held_;
    bool any_accepted_ = false;
    uint16_t last_accepted_ = 0;
    int header_flip_next_ = -1;                               // header bit to flip in the next bulk frame
};

// A second script of the same front end, on the same link and tags. Its bulk frames are sent
// ahead of the frames that the first script has queued, eight of them at most.
class FrontEndLane : public Actor {
  public:
    FrontEndLane(FrontEnd& front_end, Scheduler& scheduler, Record& record)
        : Actor(front_end.name + "_lane", scheduler, record), front_end_(front_end) {}

  protected:
    bool run(const Step& step) override { return front_end_.step(step, true); }

  private:
    FrontEnd& front_end_;
};
