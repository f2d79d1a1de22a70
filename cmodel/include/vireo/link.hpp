#pragma once

#include <algorithm>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "vireo/raster.hpp"
#include "vireo/tunnel.hpp"

namespace vireo {

constexpr int kDown = 0;
constexpr int kUp = 1;

std::vector<uint8_t> make_frame(int dir, int cls, uint64_t tag, int size);

// SCOREBOARD
class Scoreboard {
public:
    void sent(int dir, int cls, uint64_t tag, int size);
    void delivered(int dir, const Frame& frame, Tick when);
    void set_window(Tick start, Tick end) {
        window_start_ = start;
        window_end_ = end;
        for (auto& bits : window_bits_) bits[0] = bits[1] = 0;
    }

    uint64_t sent_count(int dir, int cls) const { return sizes_[dir][cls].size(); }
    uint64_t delivered_count(int dir, int cls) const { return delivered_[dir][cls]; }
    uint64_t window_bits(int dir) const { return window_bits_[dir][0] + window_bits_[dir][1]; }
    uint64_t half_bits(int dir, int half) const { return window_bits_[dir][half]; }
    uint64_t corrupt = 0;
    uint64_t duplicated = 0;
    uint64_t reordered = 0;
    uint64_t misrouted = 0;

private:
    std::vector<int> sizes_[2][kUsedClasses];
    int64_t last_tag_[2][kUsedClasses] = {{-1, -1}, {-1, -1}};
    uint64_t delivered_[2][kUsedClasses] = {};
    uint64_t window_bits_[2][2] = {};
    Tick window_start_ = 0;
    Tick window_end_ = kNever;
};

// TRAFFIC SOURCE
struct TrafficSpec {
    std::vector<int> sizes{1522};
    std::vector<int> classes{1};
    double load = 1.0;        // of 1 Gb/s, averaged over a burst and its idle time
    int burst_frames = 1;
    Tick start = 0;
    Tick stop = kNever;
};

class Source {
public:
    Source(int dir, const TrafficSpec& spec) : dir_(dir), spec_(spec), next_start_(spec.start) {}

    template <typename End>
    void step(Tick now, End& end, Scoreboard& board);
    void note_pause(Tick now, bool pause) {
        if (pause == last_pause_) return;
        pause_history_.emplace_back(now, pause);
        last_pause_ = pause;
        wake_ = std::min(wake_, now + kPauseReactionTicks);
    }
    Tick wake() const { return wake_; }
    bool done(Tick now) const { return !sending_ && (next_start_ >= spec_.stop || now >= spec_.stop); }
    uint64_t frames() const { return count_; }
    void stop(Tick when) { spec_.stop = std::min(spec_.stop, when); }

    static constexpr Tick kPauseReactionTicks = 26 * kTicksPerUs;

private:
    bool paused_at(Tick when) const;

    int dir_;
    TrafficSpec spec_;
    Tick next_start_;
    Tick wake_ = 0;
    bool sending_ = false;
    Tick end_ = 0;
    int size_ = 0;
    int cls_ = 0;
    uint64_t count_ = 0;
    uint64_t tags_[kUsedClasses] = {};
    std::deque<std::pair<Tick, bool>> pause_history_;
    bool last_pause_ = false;
};

// FRAGMENT TAP
// Follows the fragments on one wire so that a test can flip a bit in a chosen word of a
// chosen message. The header is known only at its last word, so that is the earliest hit.
class FragmentTap {
public:
    explicit FragmentTap(Dir dir) : dir_(dir) {}

    void operator()(VideoWord& word);
    void operator()(CameraWord& word);

    std::function<bool(const Header&)> match;
    int target_word = -1;   // -1 for the last header word
    uint32_t flip_mask = 1;
    uint64_t hits = 0;
    Header last_hit;

private:
    uint32_t word(uint32_t data, bool blank, bool line_start);

    Dir dir_;
    bool prev_hs_ = false;
    bool prev_de_ = false;
    bool prev_lv_ = false;
    enum class Parse { idle, header, body, skip } state_ = Parse::idle;
    int index_ = 0;
    int length_ = 0;
    int idle_run_ = 0;
    uint64_t bits_ = 0;
    bool hit_ = false;
    Header header_;
};

// LINK HARNESS
struct LinkConfig {
    DisplayTiming display = timing_720p60();
    CameraTiming camera = timing_800p30();
    int64_t camera_offset_units = 0;
    EndConfig hub = EndConfig();
    EndConfig module = ModuleEnd::module_config();
    double ber_down = 0;
    double ber_up = 0;
    uint64_t seed = 1;
};

class Link {
public:
    explicit Link(const LinkConfig& config);

    void run_until(Tick end);
    bool drain(Tick limit);
    Tick now() const { return now_; }
    void at(Tick when, std::function<void()> action) { events_.emplace(when, std::move(action)); }

    void add_source(int dir, const TrafficSpec& spec) { sources_[dir].emplace_back(dir, spec); }
    void stop_sources(Tick when);
    void withdraw_queued();

    void break_link();
    void restore_link();
    void stop_camera();
    void start_camera();
    void switch_display(const DisplayTiming& timing) { display_.switch_timing(timing); }

    bool accounting_ok(int dir, std::string* report) const;
    uint64_t uncounted(int dir, int cls) const;

    HubEnd hub;
    ModuleEnd module;
    Scoreboard board;
    DisplayRaster display_;
    CameraRaster camera_;

    // Word taps for directed tests, called on the wire between the ends
    std::function<void(VideoWord&)> down_tap;
    std::function<void(CameraWord&)> up_tap;
    uint64_t bit_errors[2] = {};
    uint64_t display_clocks = 0;
    uint64_t camera_clocks = 0;

private:
    void display_step();
    void camera_step();
    uint32_t inject(int dir, uint32_t data, int bits);

    LinkConfig config_;
    Tick now_ = 0;
    int64_t display_index_ = 0;
    int64_t camera_index_ = 0;
    Tick camera_base_;
    bool camera_running_ = true;
    bool wire_ok_ = true;
    std::multimap<Tick, std::function<void()>> events_;
    std::vector<Source> sources_[2];
    std::mt19937_64 rng_;
    double next_error_[2] = {0, 0};
};

}  // namespace vireo
