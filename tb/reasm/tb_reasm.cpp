#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtb_reasm.h"
#include "verilated.h"
#include "vireo/link.hpp"
#include "vireo/tunnel.hpp"

using namespace vireo;

namespace {

Tick us(double value) { return Tick(value * double(kTicksPerUs)); }
Tick ms(double value) { return us(value * 1000.0); }

constexpr int kMaxClasses = 3;
constexpr int kDelay = 6;          // camera words between the wire taps and both receivers
constexpr int kSettle = 64;        // camera clocks of unchanged model state before a comparison
constexpr int kLongestFrame = 1536;
constexpr int kWindowBytes = 1000;    // a long frame, whose space the FIFO returns over 250 clk_eth or more
constexpr int kWindowCycles = 400;    // clk_eth after its release in which a window reset lands

// OPTIONS
struct Options {
    uint64_t seed = 1;
    double run_ms = 20;
    double ber = 0;
    double up_load = 1.0;
    std::vector<int> sizes{1522, 64};
    std::vector<int> classes{0, 1};
    double lone_load = 0;              // a second source of class 0 only, for lost EOFs
    int header_flips = 0;
    int payload_flips = 0;
    int body_flips = 0;
    int line_cuts = 0;
    int lost_eofs = 0;
    int events = 0;
    int pauses = 0;
    double pause_us = 400;
    int held_flushes = 0;
    int held_locks = 0;
    int double_flushes = 0;
    int overruns = 0;
    int pcam_resets = 0;
    int eth_resets = 0;
    int eth_window_resets = 0;
    bool long_exact = false;
    int trace = -1;                    // class whose fragments and retire state are printed
    std::vector<std::string> expect;
};

std::vector<int> int_list(const std::string& text) {
    std::vector<int> values;
    size_t start = 0;
    while (start < text.size()) {
        size_t end = text.find(',', start);
        if (end == std::string::npos) end = text.size();
        values.push_back(std::atoi(text.substr(start, end - start).c_str()));
        start = end + 1;
    }
    return values;
}

Options parse(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                std::printf("ERROR option %s needs a value\n", arg.c_str());
                std::exit(2);
            }
            return argv[++i];
        };
        if (arg == "--seed") options.seed = std::strtoull(value().c_str(), nullptr, 0);
        else if (arg == "--ms") options.run_ms = std::atof(value().c_str());
        else if (arg == "--ber") options.ber = std::atof(value().c_str());
        else if (arg == "--up-load") options.up_load = std::atof(value().c_str());
        else if (arg == "--sizes") options.sizes = int_list(value());
        else if (arg == "--classes") options.classes = int_list(value());
        else if (arg == "--lone-load") options.lone_load = std::atof(value().c_str());
        else if (arg == "--header-flips") options.header_flips = std::atoi(value().c_str());
        else if (arg == "--payload-flips") options.payload_flips = std::atoi(value().c_str());
        else if (arg == "--body-flips") options.body_flips = std::atoi(value().c_str());
        else if (arg == "--line-cuts") options.line_cuts = std::atoi(value().c_str());
        else if (arg == "--lost-eofs") options.lost_eofs = std::atoi(value().c_str());
        else if (arg == "--events") options.events = std::atoi(value().c_str());
        else if (arg == "--pauses") options.pauses = std::atoi(value().c_str());
        else if (arg == "--pause-us") options.pause_us = std::atof(value().c_str());
        else if (arg == "--held-flushes") options.held_flushes = std::atoi(value().c_str());
        else if (arg == "--held-locks") options.held_locks = std::atoi(value().c_str());
        else if (arg == "--double-flushes") options.double_flushes = std::atoi(value().c_str());
        else if (arg == "--overruns") options.overruns = std::atoi(value().c_str());
        else if (arg == "--pcam-resets") options.pcam_resets = std::atoi(value().c_str());
        else if (arg == "--eth-resets") options.eth_resets = std::atoi(value().c_str());
        else if (arg == "--eth-window-resets") options.eth_window_resets = std::atoi(value().c_str());
        else if (arg == "--long-exact") options.long_exact = true;
        else if (arg == "--trace") options.trace = std::atoi(value().c_str());
        else if (arg == "--expect") options.expect.push_back(value());
        else if (arg.rfind("+verilator", 0) == 0) continue;
        else {
            std::printf("ERROR unknown option %s\n", arg.c_str());
            std::exit(2);
        }
    }
    return options;
}

// CHECKS
int passed = 0;
int failed = 0;
int error_lines = 0;

void check(bool ok, const char* pattern, ...) __attribute__((format(printf, 2, 3)));
void check(bool ok, const char* pattern, ...) {
    char text[512];
    va_list args;
    va_start(args, pattern);
    std::vsnprintf(text, sizeof text, pattern, args);
    va_end(args);
    if (ok) {
        passed++;
        std::printf("ok    %s\n", text);
    } else {
        failed++;
        std::printf("FAIL  %s\n", text);
    }
}

void error(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
void error(const char* pattern, ...) {
    if (++error_lines > 30) return;
    char text[512];
    va_list args;
    va_start(args, pattern);
    std::vsnprintf(text, sizeof text, pattern, args);
    va_end(args);
    std::printf("ERROR %s\n", text);
}

// UPSTREAM STATE
struct UpState {
    uint8_t epoch = 0;
    uint8_t retired[kMaxClasses] = {kNoFrame, kNoFrame, kNoFrame};
    uint16_t held_count = 0;
    int grant = 0;
    uint8_t seen[kMaxClasses] = {kNoFrame, kNoFrame, kNoFrame};
    bool known = false;

    bool operator==(const UpState& other) const {
        return epoch == other.epoch && std::equal(retired, retired + kMaxClasses, other.retired) &&
               held_count == other.held_count && grant == other.grant &&
               std::equal(seen, seen + kMaxClasses, other.seen) && known == other.known;
    }
    bool operator!=(const UpState& other) const { return !(*this == other); }

    std::string text() const {
        char line[160];
        std::snprintf(line, sizeof line, "epoch %d retired %d/%d/%d held %d grant %d seen %d/%d/%d known %d",
                      epoch, retired[0], retired[1], retired[2], held_count, grant, seen[0], seen[1], seen[2],
                      known);
        return line;
    }
};

// MAC TRANSMITTER
// Reads the class FIFOs as the MAC does: a whole frame at a time, lowest class first, one
// word every four clk_eth, and 20 byte times between frames as the model's port spends.
struct Released {
    int cls;
    std::vector<uint8_t> bytes;
    int64_t cam_cycle;
    int64_t eth_edge;                  // clk_eth edge that took tx_release
    int64_t first_cam = -1;            // first pclk_cam edge after the count reached its Gray register
};

// A clk_eth reset that landed a set number of edges after the release of a long frame
struct WindowReset {
    int cls;                           // class of the long frame
    int delay;                         // clk_eth edges from its release
    bool second_read;                  // the reader was inside the next frame
    int recent;                        // releases in the last kWindowCycles edges, the long frame included
};

class Bench {
public:
    explicit Bench(VerilatedContext* context, uint64_t seed) : top(new Vtb_reasm(context)) {
        drift_sign_ = seed % 2 ? 1 : -1;
        top->pclk_cam = 0;
        top->clk_pix = 0;
        top->clk_eth = 0;
        top->eval();
        top->rst_pcam = 1;
        top->rst_pix = 1;
        top->rst_eth = 1;
        top->eval();
        for (int i = 0; i < 4; ++i) {
            cam_edge();
            eth_edge();
        }
        top->rst_pcam = 0;
        top->rst_pix = 0;
        top->rst_eth = 0;
        for (int i = 0; i < 60; ++i) {
            cam_edge();
            eth_edge();
            eth_edge();
            pix_edge();
        }
        classes = top->config_classes;
        window = top->config_window;
    }
    ~Bench() { top->final(); }

    void cam_edge() {
        top->pclk_cam = 1;
        top->eval();
        top->pclk_cam = 0;
        top->eval();
        cam_cycle++;
    }

    void pix_edge() {
        top->clk_pix = 1;
        top->eval();
        top->clk_pix = 0;
        top->eval();
    }

    static int bit(uint32_t value, int index) { return int(value >> index & 1); }

    uint64_t tx_data(int cls) const {
        return cls == 0 ? top->tx_data_0 : cls == 1 ? top->tx_data_1 : top->tx_data_2;
    }

    void eth_edge() {
        int64_t edge = edges_;
        uint32_t ready = 0;
        uint32_t release = 0;
        bool take = false;
        bool last = false;

        if (!top->rst_eth) {
            if (cls_ >= 0 && bit(top->tx_in_reset, cls_)) {
                // the FIFO restarted under the frame, which is lost
                restart_cuts++;
                cls_ = -1;
                bytes_.clear();
            }
            if (gap_ > 0) {
                gap_--;
            } else if (cls_ < 0 && hold == 0 && eth_time_ >= paused_until) {
                for (int c = 0; c < classes; ++c) {
                    if (bit(top->tx_valid, c) && !bit(top->tx_in_reset, c)) {
                        cls_ = c;
                        phase_ = 0;
                        bytes_.clear();
                        break;
                    }
                }
            }
            if (cls_ >= 0) {
                if (phase_ == 0 && bit(top->tx_valid, cls_)) {
                    take = true;
                    ready |= 1u << cls_;
                    last = decode(tx_data(cls_));
                    if (last) release |= 1u << cls_;
                    phase_ = 1;
                } else if (phase_ == 0) {
                    underruns++;
                    if (underruns <= 3) error("class %d FIFO empty inside a frame after %zu bytes", cls_, bytes_.size());
                } else {
                    phase_ = (phase_ + 1) % 4;
                }
            }
            if (first_after_reset_) {
                // a read attempted in the first clk_eth after the reset ends
                ready |= (1u << classes) - 1;
                first_after_reset_ = false;
                first_attempts++;
            }
        }

        top->tx_ready = ready;
        top->tx_release = release;
        top->clk_eth = 1;
        top->eval();
        edges_++;
        top->clk_eth = 0;
        top->tx_ready = 0;
        top->tx_release = 0;
        top->eval();

        if (take && last) {
            size_t size = bytes_.size();
            while (!recent_.empty() && recent_.front() < edge - kWindowCycles) recent_.pop_front();
            recent_.push_back(edge);
            if (window_delay >= 0 && countdown_ < 0 && window_open && size >= kWindowBytes) {
                countdown_ = window_delay;
                trigger_class_ = cls_;
            }
            released.push_back({cls_, std::move(bytes_), cam_cycle, edge});
            bytes_.clear();
            cls_ = -1;
            gap_ = 20;
        }
        if (reset_cycles_ > 0 && --reset_cycles_ == 0) {
            top->rst_eth = 0;
            top->eval();
            first_after_reset_ = true;
        }
        if (countdown_ >= 0 && countdown_-- == 0) fire_window_reset(edge);
    }

    // The reset is asserted after the edge, so a delay of 0 lands before the count steps
    void fire_window_reset(int64_t edge) {
        while (!recent_.empty() && recent_.front() < edge - kWindowCycles) recent_.pop_front();
        window_fired.push_back({trigger_class_, window_delay, cls_ >= 0, int(recent_.size())});
        window_delay = -1;
        countdown_ = -1;
        reset_eth(24);
    }

    // Frame word format: bit 35 marks the last word, 34:33 its byte count less one, 32 the class
    bool decode(uint64_t word) {
        int flags = int(word >> 32 & 0xF);
        uint32_t data = uint32_t(word);
        if (!(flags & 8)) {
            if (flags != 0) {
                word_errors++;
                error("class %d word %09" PRIx64 ": flags %x on a word that is not last", cls_, word, flags);
            }
            for (int i = 0; i < 4; ++i) bytes_.push_back(uint8_t(data >> (24 - 8 * i)));
            if (bytes_.size() > 2048) {
                word_errors++;
                error("class %d frame runs past 2048 bytes without a last word", cls_);
                bytes_.clear();
            }
            return false;
        }
        int count = (flags >> 1 & 3) + 1;
        if ((flags & 1) != (cls_ & 1)) {
            word_errors++;
            error("class %d last word %09" PRIx64 " carries class bit %d", cls_, word, flags & 1);
        }
        for (int i = 0; i < 4; ++i) {
            uint8_t byte = uint8_t(data >> (24 - 8 * i));
            if (i < count) bytes_.push_back(byte);
            else if (byte != 0) {
                word_errors++;
                error("class %d last word %09" PRIx64 ": unused byte %d not zero", cls_, word, i);
            }
        }
        return true;
    }

    // clk_eth at 125 MHz, with a period one tick off every 50 cycles so its phase drifts
    void eth_until(Tick now) {
        while (eth_time_ < now) {
            eth_edge();
            eth_time_ += kTicksPerByte + (++eth_count_ % 50 == 0 ? drift_sign_ : 0);
        }
    }

    void pix_until(Tick now) {
        while (pix_time_ < now) {
            pix_edge();
            pix_time_ += kTicksPerPix;
        }
    }

    void reset_eth(int cycles) {
        top->rst_eth = 1;
        top->eval();
        reset_fired = true;
        reset_cycles_ = cycles;
        cls_ = -1;
        bytes_.clear();
    }

    bool reader_idle() const { return cls_ < 0; }
    bool in_eth_reset() const { return reset_cycles_ > 0; }
    bool window_counting() const { return countdown_ >= 0; }
    int64_t edges() const { return edges_; }

    std::unique_ptr<Vtb_reasm> top;
    int classes = 2;
    int window = 72;
    int64_t cam_cycle = 0;
    int hold = 0;
    Tick paused_until = 0;
    std::deque<Released> released;
    uint64_t restart_cuts = 0;
    uint64_t underruns = 0;
    uint64_t word_errors = 0;
    uint64_t first_attempts = 0;
    bool reset_fired = false;
    int window_delay = -1;             // edges from a long frame's release to the reset, -1 unarmed
    bool window_open = false;          // set by the camera side while a restart would fit the line
    std::vector<WindowReset> window_fired;

private:
    int cls_ = -1;
    int phase_ = 0;
    int gap_ = 0;
    std::vector<uint8_t> bytes_;
    Tick eth_time_ = 777;
    int64_t eth_count_ = 0;
    int drift_sign_ = 1;
    Tick pix_time_ = 1234;
    int reset_cycles_ = 0;
    bool first_after_reset_ = false;
    int64_t edges_ = 0;
    int countdown_ = -1;
    int trigger_class_ = -1;
    std::deque<int64_t> recent_;
};

// Classes beyond the build read as 255, the value the model gives its unused third class
UpState rtl_state(const Vtb_reasm* top, int classes) {
    UpState state;
    const uint8_t retired[kMaxClasses] = {top->up_retired_0, top->up_retired_1, top->up_retired_2};
    const uint8_t seen[kMaxClasses] = {top->up_seen_0, top->up_seen_1, top->up_seen_2};
    state.epoch = top->up_epoch;
    for (int c = 0; c < classes; ++c) {
        state.retired[c] = retired[c];
        state.seen[c] = seen[c];
    }
    state.held_count = top->up_held_count;
    state.grant = top->up_grant;
    state.known = top->up_seen_known;
    return state;
}

uint64_t frame_tag(const std::vector<uint8_t>& bytes) {
    uint64_t tag = 0;
    for (int i = 0; i < 8; ++i) tag = tag << 8 | bytes[14 + i];
    return tag;
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    Options options = parse(argc, argv);
    std::mt19937_64 random(options.seed * 7919 + 29);

    Bench bench(context.get(), options.seed);
    auto* top = bench.top.get();
    const int classes = bench.classes;
    const int window = bench.window;

    LinkConfig config;
    config.seed = options.seed;
    config.ber_up = options.ber;
    config.camera_offset_units = int64_t(options.seed % 1650) * 13;
    config.hub.window = window;
    config.module.window = window;
    Link link(config);

    // The model's port never starts a frame by itself. Every frame leaves it when the RTL's
    // reader has released the same frame, so both retire in the same order and epoch.
    Receiver& model = const_cast<Receiver&>(link.hub.receiver());
    model.pause_port(kNever);

    Tick stop = ms(options.run_ms);
    TrafficSpec up;
    up.sizes = options.sizes;
    up.classes = options.classes;
    up.load = options.up_load;
    up.burst_frames = 3;
    up.stop = stop;
    link.add_source(kUp, up);
    TrafficSpec lone;
    lone.sizes = {1522};
    lone.classes = {0};
    lone.load = options.lone_load;
    lone.stop = stop;
    lone.start = ms(1);
    if (options.lone_load > 0) link.add_source(kUp, lone);

    std::printf("seed %" PRIu64 ", %.1f ms, ber %g, %d classes, window %d\n", options.seed, options.run_ms,
                options.ber, classes, window);

    // MODEL DELIVERIES
    bool have_delivery = false;
    Frame delivered;
    link.hub.set_delivery([&](const Frame& frame, Tick when) {
        delivered = frame;
        have_delivery = true;
        link.board.delivered(kUp, frame, when);
    });

    // EPOCH TRACKING
    // up_seen is the model's number named at the epoch change. Outside the first epoch change
    // after a pclk_cam reset that is next_frame - 1 just before the change, so next_frame is
    // sampled at every word and again before every flush that the bench makes, as a check of
    // the model.
    UpState expected;
    expected.grant = window;
    uint8_t sampled_next[kMaxClasses] = {0, 0, 0};
    uint64_t seen_none_after_reset = 0, seen_rule_errors = 0;
    bool saw_begin = false;
    uint8_t last_epoch = link.hub.epoch();
    uint64_t last_flushes = link.hub.counters().flushes;
    auto sample_next = [&] {
        for (int c = 0; c < kUsedClasses; ++c) sampled_next[c] = model.next_frame(c);
    };
    bool wire_ok = true;
    auto run_state = [&] { return link.hub.state() == HubState::run; };

    // counters of the model since the last pclk_cam reset
    Counters base;

    // EVENTS
    std::uniform_real_distribution<double> when(0.15, 0.85);
    uint64_t hub_flushes_made = 0, lock_losses_made = 0, double_flushes_made = 0, overruns_made = 0;
    uint64_t module_flushes_made = 0, module_resets_made = 0;
    std::function<void(Tick)> hub_flush = [&](Tick limit) {
        if (link.now() > limit) return;
        if (!run_state()) {
            link.at(link.now() + us(5), [&, limit] { hub_flush(limit); });
            return;
        }
        sample_next();
        link.hub.flush(FlushCause::soc_clock);
        hub_flushes_made++;
    };
    std::function<void(Tick, Tick)> lock_loss = [&](Tick limit, Tick length) {
        if (link.now() > limit) return;
        if (!run_state()) {
            link.at(link.now() + us(5), [&, limit, length] { lock_loss(limit, length); });
            return;
        }
        sample_next();
        wire_ok = false;
        link.break_link();
        lock_losses_made++;
        link.at(link.now() + length, [&] { wire_ok = true; link.restore_link(); });
    };
    // The second flush follows as soon as the first resync has brought the link back to RUN
    std::function<void(Tick, int)> double_flush = [&](Tick limit, int done) {
        if (link.now() > limit) return;
        if (!run_state()) {
            link.at(link.now() + us(1), [&, limit, done] { double_flush(limit, done); });
            return;
        }
        sample_next();
        link.hub.flush(FlushCause::soc_clock);
        hub_flushes_made++;
        if (done == 1) double_flushes_made++;
        else link.at(link.now() + us(1), [&, limit] { double_flush(limit, 1); });
    };
    // A sender that believes it has more credits than the window
    std::function<void(Tick)> overrun = [&](Tick limit) {
        if (link.now() > limit) return;
        if (!run_state()) {
            link.at(link.now() + us(5), [&, limit] { overrun(limit); });
            return;
        }
        Sender& sender = const_cast<Sender&>(link.module.sender());
        sender.set_credits(sender.credits() + window / 2);
        overruns_made++;
    };

    // Port pauses, each with one of the held-frame events in its middle
    std::vector<int> pause_kind;
    for (int i = 0; i < options.held_flushes; ++i) pause_kind.push_back(1);
    for (int i = 0; i < options.held_locks; ++i) pause_kind.push_back(2);
    for (int i = 0; i < options.double_flushes; ++i) pause_kind.push_back(3);
    for (int i = 0; i < options.overruns; ++i) pause_kind.push_back(4);
    int pauses = std::max<int>(options.pauses, int(pause_kind.size()));
    pause_kind.resize(pauses, 0);
    uint64_t pauses_made = 0;
    Tick pause_length = us(options.pause_us);
    for (int i = 0; i < pauses; ++i) {
        Tick start = stop * (i + 1) / (pauses + 1) - pause_length / 2;
        Tick middle = start + pause_length / 2;
        Tick end = start + pause_length;
        link.at(start, [&, end] { bench.paused_until = std::max(bench.paused_until, end); pauses_made++; });
        switch (pause_kind[i]) {
        case 1: link.at(middle, [&, end] { hub_flush(end); }); break;
        case 2: link.at(start + pause_length / 4, [&, end] { lock_loss(end, us(150)); }); break;
        case 3: link.at(middle, [&, end] { double_flush(end, 0); }); break;
        case 4: link.at(start + pause_length / 8, [&, end] { overrun(end); }); break;
        default: break;
        }
    }

    // Random events taking turns: lock loss, hub flush, module flush, module state reset
    for (int i = 0; i < options.events; ++i) {
        Tick at = Tick(when(random) * double(stop));
        switch (i % 4) {
        case 0: {
            Tick length = us(300 + random() % 700);
            link.at(at, [&, at, length] { lock_loss(at + ms(1), length); });
            break;
        }
        case 1: link.at(at, [&, at] { hub_flush(at + ms(1)); }); break;
        case 2: link.at(at, [&] { link.module.flush(FlushCause::lock); module_flushes_made++; }); break;
        default: link.at(at, [&] { link.module.reset_tunnel_state(); module_resets_made++; }); break;
        }
    }

    // Resets are requested at fixed times and wait for the conditions below. For a clk_eth
    // reset the reader finishes its frame and holds.
    int pcam_requests = 0, eth_requests = 0;
    for (int i = 0; i < options.pcam_resets; ++i)
        link.at(stop * (2 * i + 1) / (2 * options.pcam_resets + 1), [&] { pcam_requests++; });
    for (int i = 0; i < options.eth_resets; ++i)
        link.at(stop * (2 * i + 2) / (2 * options.eth_resets + 2), [&] { eth_requests++; bench.hold++; });
    // A window reset keeps the reader running and lands after the release of a long frame
    int window_requests = 0;
    for (int i = 0; i < options.eth_window_resets; ++i)
        link.at(stop * (i + 1) / (options.eth_window_resets + 1), [&] { window_requests++; });
    auto draw_delay = [&](size_t index) {
        static const int bands[4][2] = {{0, 8}, {9, 100}, {101, 250}, {251, kWindowCycles}};
        const int* band = bands[index % 4];
        return band[0] + int(random() % uint64_t(band[1] - band[0] + 1));
    };

    // WIRE TAPS
    auto now_ok = [&] { return link.now() > ms(2); };
    FragmentTap header_tap(Dir::up);
    int header_left = options.header_flips;
    header_tap.match = [&](const Header& header) {
        return header.type == MsgType::data && now_ok() && header_left > 0 && random() % 4 == 0 && header_left--;
    };
    header_tap.target_word = -1;
    header_tap.flip_mask = 0x001;

    FragmentTap payload_tap(Dir::up);
    int payload_left = options.payload_flips;
    payload_tap.match = [&](const Header& header) {
        return header.type == MsgType::data && header.length >= 12 && now_ok() && payload_left > 0 &&
               random() % 4 == 0 && payload_left--;
    };
    payload_tap.target_word = 6;
    payload_tap.flip_mask = 0x040;

    FragmentTap body_tap(Dir::up);
    int body_left = options.body_flips;
    body_tap.match = [&](const Header& header) {
        return header.type != MsgType::data && now_ok() && body_left > 0 && random() % 2 == 0 && body_left--;
    };
    body_tap.target_word = 5;
    body_tap.flip_mask = 0x100;

    // The EOF header of a class 0 frame that has a partial part, so only a probe retires it
    FragmentTap eof_tap(Dir::up);
    int eof_left = options.lost_eofs;
    eof_tap.match = [&](const Header& header) {
        return header.type == MsgType::data && header.cls == 0 && header.eof && !header.sof && now_ok() &&
               eof_left > 0 && eof_left--;
    };
    eof_tap.target_word = -1;
    eof_tap.flip_mask = 0x002;

    // Line cuts only in fragments without EOF. A cut single-fragment frame is counted as
    // sequence by the RTL and as missing by the model, which never parsed its header.
    FragmentTap cut_tap(Dir::up);
    int cut_left = options.line_cuts;
    cut_tap.match = [&](const Header& header) {
        return header.type == MsgType::data && !header.eof && header.length >= 24 && now_ok() && cut_left > 0 &&
               random() % 3 == 0 && cut_left--;
    };
    cut_tap.target_word = 1 << 20;
    cut_tap.flip_mask = 0;
    uint64_t cut_hits = 0;
    int cut_countdown = -1;
    uint64_t line_cuts_made = 0;

    // A data header with SOF whose first word follows two zero gap words marks the place of a
    // pclk_cam reset: those two words go in reset and the header's first word comes in the first
    // cycle after it.
    std::deque<CameraWord> history;
    bool pcam_armed = false;
    FragmentTap arm_tap(Dir::up);
    arm_tap.match = [&](const Header& header) {
        if (!pcam_armed || header.type != MsgType::data || !header.sof || header.length < 3) return false;
        if (header.epoch != link.hub.epoch() || history.size() < 5) return false;
        return !history[3].lv && history[3].data == 0 && !history[4].lv && history[4].data == 0;
    };
    arm_tap.target_word = 1 << 20;
    arm_tap.flip_mask = 0;
    uint64_t arm_hits = 0;

    // CAMERA CLOCK
    std::deque<CameraWord> delay(kDelay, CameraWord());
    int64_t step = 0;
    int64_t pcam_reset_step = -1;      // first step of the two in reset
    int64_t pcam_cut_step = -1;
    int64_t pcam_flush_step = -1;
    int pcam_body_words = 0;
    int model_zero_left = 0;
    uint64_t pcam_resets_made = 0;
    uint64_t first_cycle_headers = 0;
    int64_t eth_flush_step = -1;
    uint64_t eth_resets_made = 0;
    int64_t quiet_from = -1;           // step from which comparisons are allowed again
    bool last_lv = false;
    bool discard_releases = false;
    Tick hold_since = 0;
    int last_hold = 0;

    std::deque<Released> pending[kMaxClasses];

    // CLK_ETH RESTARTS
    // Frames released before a clk_eth reset and not yet counted are owed by the restart. One
    // restart is open at a time, because the next waits for the flush of the last.
    struct Restart {
        std::deque<Released> owed;
        int64_t rise = -1;             // pclk_cam edge at which wr_in_reset rose
        int64_t fall = -1;
        int after_fall = 0;            // owed frames counted since the fall
        bool late = false;
        uint64_t delivered_base = 0;
        uint64_t expected = 0;
    };
    Restart restart[kMaxClasses];
    uint64_t restart_reset_base = 0, restart_model_base = 0;
    uint64_t released_at_restart = 0, restart_early = 0, restart_late = 0;
    uint64_t delivered_at_fall = 0, several_at_restart = 0;
    uint64_t restart_checks = 0, restart_count_errors = 0;
    uint32_t restart_prev = 0;
    size_t window_handled = 0;
    bool window_filling = false;
    Tick window_fill_until = 0;
    auto model_resets = [&] {
        uint64_t total = 0;
        for (int c = 0; c < kUsedClasses; ++c) total += link.hub.counters().frames_dropped[c][int(DropReason::reset)];
        return total;
    };

    // DELIVERY TIME
    // A frame is counted by the 7th pclk_cam edge after its release count reached the Gray
    // register (four edges to cross, one to leave the queue, two in the counter).
    constexpr int kDeliveryEdges = 7;
    uint64_t frames_timed = 0, frames_late = 0;
    int64_t worst_edges = 0;
    auto time_delivery = [&](const Released& frame, int c) {
        frames_timed++;
        int64_t edges = frame.first_cam < 0 ? 0 : bench.cam_cycle - frame.first_cam + 1;
        worst_edges = std::max(worst_edges, edges);
        if (frame.first_cam < 0) {
            frames_late++;
            error("step %" PRId64 ": class %d frame of %zu bytes counted before its release crossed", step, c,
                  frame.bytes.size());
        } else if (edges > kDeliveryEdges) {
            frames_late++;
            error("step %" PRId64 ": class %d frame of %zu bytes counted at pclk_cam edge %" PRId64
                  " after its release crossed", step, c, frame.bytes.size(), edges);
        }
    };
    uint64_t frames_read[kMaxClasses] = {};
    uint64_t frame_errors = 0;
    int64_t last_tag[kMaxClasses] = {-1, -1, -1};
    std::map<int, uint64_t> sizes_read;

    UpState rtl_prev = rtl_state(top, classes);
    UpState model_prev;
    int stable = 0;
    uint64_t compares = 0;
    uint64_t compare_errors = 0;
    uint64_t grant_low = 0;
    uint64_t held_count_seen = 0;
    int trace_rtl = -1;
    bool trace_mid = false;
    uint32_t delivered_prev[kMaxClasses] = {};
    bool header_seen = false;

    auto model_state = [&] {
        UpState state = expected;
        state.epoch = link.hub.epoch();
        ControlBody body = model.credit_body();
        for (int c = 0; c < kUsedClasses; ++c) state.retired[c] = body[c];
        state.held_count = uint16_t(body[3] << 8 | body[4]);
        state.grant = link.hub.grant();
        return state;
    };

    auto release_to_model = [&](Released& frame) {
        have_delivery = false;
        if (frame.cls == options.trace) std::printf("trace %" PRId64 ": release of %zu bytes\n", step, frame.bytes.size());
        if (!model.deliver_class(frame.cls)) {
            frame_errors++;
            error("class %d frame of %zu bytes (tag %" PRIu64 ") released, and the model holds none", frame.cls,
                  frame.bytes.size(), frame.bytes.size() >= 22 ? frame_tag(frame.bytes) : 0);
            return;
        }
        if (!have_delivery || delivered.bytes != frame.bytes) {
            frame_errors++;
            error("class %d frame of %zu bytes differs from the model's next frame of %zu bytes", frame.cls,
                  frame.bytes.size(), delivered.bytes.size());
        }
    };

    link.up_tap = [&](CameraWord& out) {
        step++;

        // taps on the wire, ahead of both receivers
        header_tap(out);
        payload_tap(out);
        body_tap(out);
        eof_tap(out);
        cut_tap(out);
        if (cut_tap.hits != cut_hits) {
            cut_hits = cut_tap.hits;
            cut_countdown = 8;
        } else if (cut_countdown > 0 && !out.lv && --cut_countdown == 0) {
            out.lv = true;
            line_cuts_made++;
            cut_countdown = -1;
        }
        arm_tap(out);
        if (arm_tap.hits != arm_hits) {
            arm_hits = arm_tap.hits;
            pcam_armed = false;
            pcam_reset_step = step + 1;
            pcam_cut_step = step + 8;
            pcam_flush_step = step + 41;
            pcam_body_words = payload_words(Dir::up, arm_tap.last_hit.length);
        }
        history.push_front(out);
        if (history.size() > 8) history.pop_back();

        delay.push_back(out);
        out = delay.front();
        delay.pop_front();

        // MODEL ACTIONS
        if (step == pcam_reset_step) {
            // the RTL loses its whole upstream state, and the model's receiver does the same
            model.restart_alone(link.hub.epoch());
            base = link.hub.counters();
            std::fill(expected.seen, expected.seen + kMaxClasses, kNoFrame);
            expected.known = false;
            saw_begin = false;
            sample_next();
            pcam_resets_made++;
            discard_releases = true;
        }
        if (step == pcam_cut_step) {
            // The first fragment after the release finds the FIFO still restarting, so its frame
            // is dropped (reset). The model's parser is cut in the body and sees zeros after it.
            if (model.receiving_start()) {
                model.cut(DropReason::reset, true);
                model_zero_left = pcam_body_words - 1;
                first_cycle_headers++;
            } else {
                error("step %" PRId64 ": the model is not in the first fragment after the pclk_cam reset", step);
                frame_errors++;
            }
        }
        if (step == eth_flush_step) {
            // the restart's counts are final long before the flush
            bool match = top->dropped_reset - restart_reset_base == model_resets() - restart_model_base;
            uint32_t delivered_now[kMaxClasses] = {top->frames_delivered_0, top->frames_delivered_1,
                                                   top->frames_delivered_2};
            for (int c = 0; c < kUsedClasses; ++c)
                match = match && delivered_now[c] - restart[c].delivered_base == restart[c].expected;
            restart_checks++;
            if (!match) {
                restart_count_errors++;
                error("step %" PRId64 ": restart counted delivered +%u/+%u, dropped_reset +%" PRIu64
                      ", model delivered +%" PRIu64 "/+%" PRIu64 ", reset +%" PRIu64, step,
                      delivered_now[0] - uint32_t(restart[0].delivered_base),
                      delivered_now[1] - uint32_t(restart[1].delivered_base),
                      uint64_t(top->dropped_reset) - restart_reset_base, restart[0].expected, restart[1].expected,
                      model_resets() - restart_model_base);
            }
        }
        if (step == pcam_flush_step || step == eth_flush_step) {
            // the link controller has seen the reset, a flush cause in RUN
            if (run_state()) {
                sample_next();
                link.hub.flush(FlushCause::reset);
            }
            if (options.trace >= 0)
                std::printf("trace %" PRId64 ": flush after a reset, run %d, waiting %d/%d\n", step, int(run_state()),
                            model.waiting(0), model.waiting(1));
            if (step == eth_flush_step) bench.hold--;
        }

        // RTL INPUTS
        uint8_t epoch = link.hub.epoch();
        bool link_up = link.hub.state() != HubState::down;
        bool epoch_start = link.hub.counters().flushes != last_flushes;
        last_flushes = link.hub.counters().flushes;
        if (epoch != last_epoch || epoch_start) {
            // The number named is the model's own. At the first epoch change after a pclk_cam
            // reset a class of which nothing was counted since the reset is named 255.
            for (int c = 0; c < kUsedClasses; ++c) {
                expected.seen[c] = model.seen(c);
                if (!saw_begin && pcam_resets_made > 0 && model.seen(c) == kNoFrame) seen_none_after_reset++;
                if ((saw_begin || pcam_resets_made == 0) && model.seen(c) != uint8_t(sampled_next[c] - 1)) {
                    error("step %" PRId64 ": class %d named %d, next_frame - 1 was %d", step, c, model.seen(c),
                          uint8_t(sampled_next[c] - 1));
                    seen_rule_errors++;
                }
            }
            expected.known = saw_begin;
            saw_begin = true;
        }
        last_epoch = epoch;
        sample_next();

        CameraWord word = out;
        if (!wire_ok) word.data = 0;
        if (word.lv && !last_lv && link.hub.state() != HubState::down) model.cut_at_line(epoch);
        last_lv = word.lv;
        if (model_zero_left > 0) {
            model_zero_left--;
            out.data = 0;
        }

        // The pclk_cam reset waits for the next marked header. The clk_eth reset waits until the
        // reader is idle with nothing pending and for an active line.
        bool pending_empty = true;
        for (auto& list : pending) pending_empty = pending_empty && list.empty();
        if (bench.hold != last_hold) {
            if (bench.hold > last_hold) hold_since = link.now();
            last_hold = bench.hold;
        }
        bool calm = bench.hold > 0 && link.now() - hold_since > us(3) && bench.reader_idle() && pending_empty &&
                    bench.released.empty() && !bench.in_eth_reset() && pcam_reset_step < step && run_state();
        // The reader keeps reading for a pclk_cam reset, because a held reader stops the credits
        // that the sender needs for the marked header.
        if (pcam_requests > 0 && !pcam_armed && pcam_flush_step < step && pcam_reset_step < step && run_state() &&
            !bench.in_eth_reset() && bench.hold == 0 && !bench.window_counting()) {
            pcam_armed = true;
            pcam_requests--;
        }
        int h = link.camera_.h();
        // The clk_eth reset also waits for a committed frame, so that the restart finds one waiting
        bool frame_waiting = model.waiting(0) + model.waiting(1) > 0;
        if (eth_requests > 0 && calm && frame_waiting && !pcam_armed && link.camera_.v() < 790 && h > 60 &&
            h < 300 && eth_flush_step < step) {
            eth_requests--;
            bench.reset_eth(24);
        }

        // A window reset waits for the release of a long frame far enough from the blanking that
        // the restart ends before the next fragment. Every other one first holds the reader for
        // 300 us and lets it go at a line start, so that frames are queued behind the long one.
        bool window_ready = window_requests > 0 && eth_requests == 0 && bench.hold == int(window_filling) &&
                            run_state() && !bench.in_eth_reset() && eth_flush_step < step && !pcam_armed &&
                            pcam_requests == 0 && pcam_flush_step < step && pcam_reset_step < step;
        if (window_ready && bench.window_delay < 0 && !bench.window_counting()) {
            bool fill = bench.window_fired.size() % 2 == 1;
            if (fill && !window_filling) {
                bench.hold++;
                window_filling = true;
                window_fill_until = link.now() + us(300);
            } else if (!fill || (link.now() >= window_fill_until && h < 40 && link.camera_.v() < 780)) {
                if (window_filling) bench.hold--;
                window_filling = false;
                bench.window_delay = draw_delay(bench.window_fired.size());
            }
        }
        bench.window_open = window_ready && !window_filling && link.camera_.v() < 790 && h >= 40 && h <= 1050;

        bench.eth_until(link.now());
        bench.pix_until(link.now());
        top->cap_data = word.data;
        top->cap_hs = word.lv;
        top->cap_vs = word.fv;
        top->link_epoch = epoch;
        top->link_up = link_up;
        top->new_epoch = epoch_start;
        bool in_reset = pcam_reset_step >= 0 && step >= pcam_reset_step && step < pcam_reset_step + 2;
        top->rst_pcam = in_reset;
        top->eval();
        bench.cam_edge();
        if (in_reset) quiet_from = pcam_reset_step + 60;

        // RELEASES
        while (!bench.released.empty()) {
            Released frame = std::move(bench.released.front());
            bench.released.pop_front();
            frames_read[frame.cls]++;
            sizes_read[int(frame.bytes.size())]++;
            if (frame.bytes.size() < 28 || frame.bytes[22] != frame.cls ||
                make_frame(kUp, frame.cls, frame_tag(frame.bytes), int(frame.bytes.size())) != frame.bytes) {
                frame_errors++;
                error("class %d frame of %zu bytes is not a frame that was sent", frame.cls, frame.bytes.size());
            } else {
                int64_t tag = int64_t(frame_tag(frame.bytes));
                if (tag <= last_tag[frame.cls]) {
                    frame_errors++;
                    error("class %d frame tag %" PRId64 " after tag %" PRId64 " (%s)", frame.cls, tag,
                          last_tag[frame.cls], tag == last_tag[frame.cls] ? "twice" : "out of order");
                }
                last_tag[frame.cls] = tag;
            }
            pending[frame.cls].push_back(std::move(frame));
        }
        for (int c = 0; c < kMaxClasses; ++c) {
            for (auto* list : {&pending[c], &restart[c].owed})
                for (Released& frame : *list)
                    if (frame.first_cam < 0 && bench.edges() >= frame.eth_edge + 3) frame.first_cam = bench.cam_cycle;
        }
        uint32_t restarting = top->restart_seen;
        for (int c = 0; c < kUsedClasses; ++c) {
            bool now = restarting >> c & 1, before = restart_prev >> c & 1;
            if (now && !before && restart[c].rise < 0) restart[c].rise = bench.cam_cycle;
            if (!now && before && restart[c].rise >= 0 && restart[c].fall < 0) restart[c].fall = bench.cam_cycle;
        }
        restart_prev = restarting;
        // Frames released before the read side saw a pclk_cam reset left with the RTL's state,
        // and the model dropped them in lose_state.
        if (discard_releases) {
            for (auto& list : pending) list.clear();
            if (top->tx_in_reset) discard_releases = false;
        }
        // Each step of frames_delivered[c] is one frame that left the RTL's buffer, in the order its
        // class was read, and it reaches the model in the same step.
        UpState rtl = rtl_state(top, classes);
        uint32_t delivered_now[kMaxClasses] = {top->frames_delivered_0, top->frames_delivered_1,
                                               top->frames_delivered_2};
        for (int c = 0; c < kUsedClasses; ++c) {
            if (delivered_now[c] < delivered_prev[c]) delivered_prev[c] = 0;
            Restart& open = restart[c];
            int64_t now_cam = bench.cam_cycle;
            for (; delivered_prev[c] < delivered_now[c]; ++delivered_prev[c]) {
                if (!open.owed.empty()) {
                    // Counted before the restart began, by its entry leaving, or after wr_in_reset fell
                    Released frame = std::move(open.owed.front());
                    open.owed.pop_front();
                    if (open.fall < 0 && open.rise >= 0 && now_cam > open.rise + 2) {
                        restart_early++;
                        error("step %" PRId64 ": class %d frame released before the restart counted while wr_in_reset "
                              "was high", step, c);
                    } else if (open.fall < 0) {
                        time_delivery(frame, c);
                    } else {
                        open.after_fall++;
                        delivered_at_fall++;
                    }
                    continue;
                }
                if (pending[c].empty()) {
                    frame_errors++;
                    error("step %" PRId64 ": class %d frame left the RTL's buffer before it was released", step, c);
                    continue;
                }
                time_delivery(pending[c].front(), c);
                release_to_model(pending[c].front());
                pending[c].pop_front();
            }
            // The j-th frame counted at the fall shows by edge fall + 2 + j
            if (open.fall >= 0 && !open.owed.empty() && !open.late && now_cam > open.fall + 3 + open.after_fall) {
                open.late = true;
                restart_late += open.owed.size();
                error("step %" PRId64 ": class %d, %zu frames released before the restart not counted as delivered "
                      "by pclk_cam edge %d after wr_in_reset fell", step, c, open.owed.size(), 3 + open.after_fall);
                // Later steps of the counter are taken as frames released since
                open.owed.clear();
            }
        }

        // Frames released before the reset left the buffer and reach the model now. The RTL counts
        // them when wr_in_reset falls, and every other waiting frame is lost.
        if (bench.reset_fired) {
            bench.reset_fired = false;
            bool window = bench.window_fired.size() > window_handled;
            window_handled = bench.window_fired.size();
            restart_reset_base = top->dropped_reset;
            restart_model_base = model_resets();
            size_t found = 0;
            for (int c = 0; c < kUsedClasses; ++c) {
                Restart& open = restart[c];
                if (!open.owed.empty() && !open.late) {
                    restart_late += open.owed.size();
                    error("step %" PRId64 ": class %d, %zu frames of the last restart never counted", step, c,
                          open.owed.size());
                }
                open = Restart();
                open.delivered_base = delivered_prev[c];
                open.expected = pending[c].size();
                released_at_restart += pending[c].size();
                found += pending[c].size();
                for (Released& frame : pending[c]) {
                    release_to_model(frame);
                    open.owed.push_back(std::move(frame));
                }
                pending[c].clear();
                model.restart_buffer(c);
            }
            several_at_restart += found >= 2;
            // The reader stays held for five lines, so that frames wait at the flush and are held
            if (window) {
                bench.hold++;
                window_requests--;
            }
            eth_flush_step = step + 8000;
            eth_resets_made++;
            quiet_from = step + 8100;
        }

        // The RTL judges the window at a data header with the releases that have reached the
        // model by this step, and the model takes the same figure at the end of the body.
        if (header_seen) model.fix_window();
        uint32_t frag = top->frag_seen;
        header_seen = (frag >> 31 & 1) && (frag >> 30 & 1);
        rtl_prev = rtl;

        // SETTLED COMPARISON
        UpState now_model = model_state();
        if (options.trace >= 0) {
            int c = options.trace;
            uint32_t f = top->frag_seen;
            if ((f >> 31 & 1) && int(f >> 24 & 3) == c)
                std::printf("trace %" PRId64 ": header cur %d sof %d eof %d seq %d frame %d length %d\n", step,
                            int(f >> 30 & 1), int(f >> 29 & 1), int(f >> 28 & 1), int(f >> 16 & 255),
                            int(f >> 8 & 255), int(f & 127));
            if (model.mid_fragment() != trace_mid) std::printf("trace %" PRId64 ": model mid %d\n", step, !trace_mid);
            trace_mid = model.mid_fragment();
            if (f >> 27 & 1) std::printf("trace %" PRId64 ": end\n", step);
            if (f >> 26 & 1) std::printf("trace %" PRId64 ": cut\n", step);
            if (now_model.retired[c] != model_prev.retired[c] || now_model.epoch != model_prev.epoch)
                std::printf("trace %" PRId64 ": model retired %d epoch %d next %d\n", step, now_model.retired[c],
                            now_model.epoch, model.next_frame(c));
            if (rtl.retired[c] != trace_rtl) std::printf("trace %" PRId64 ": rtl retired %d\n", step, rtl.retired[c]);
            trace_rtl = rtl.retired[c];
        }
        pending_empty = true;
        for (auto& list : pending) pending_empty = pending_empty && list.empty();
        for (auto& open : restart) pending_empty = pending_empty && open.owed.empty();
        // The RTL judges a data header when it arrives and the model at the end of the body, so
        // the two are compared only between fragments.
        if (now_model == model_prev && pending_empty && step >= quiet_from && !model.mid_fragment()) stable++;
        else stable = 0;
        model_prev = now_model;
        if (stable >= kSettle) {
            compares++;
            if (rtl.grant < window) grant_low++;
            if (rtl != now_model) {
                compare_errors++;
                error("step %" PRId64 ": up state rtl   %s", step, rtl.text().c_str());
                error("step %" PRId64 ": up state model %s", step, now_model.text().c_str());
                stable = -4 * kSettle;
            }
        }
        held_count_seen = std::max<uint64_t>(held_count_seen, rtl.held_count);
    };

    link.run_until(stop + us(20));

    // DRAIN
    // The sources have stopped, and 20 us later every frame they began has reached the module.
    // The link runs until the model holds nothing, the sender has nothing left and the RTL's
    // FIFOs are empty.
    // Frames still queued in the module are withdrawn, because the sender's backlog under the
    // full load takes longer than the drain to send. The frames over 1,536 bytes are counted
    // below on the assumption that the withdrawn frames are the last ones made, which holds
    // only once no frame is still entering the module.
    bench.paused_until = 0;
    link.withdraw_queued();
    Tick limit = link.now() + ms(30);
    bool drained = false;
    while (link.now() < limit) {
        link.run_until(link.now() + us(50));
        bool empty = model.idle() && link.module.sender().idle() && bench.reader_idle() &&
                     bench.released.empty() && top->tx_valid == 0 && bench.hold == 0;
        for (auto& list : pending) empty = empty && list.empty();
        if (empty) {
            drained = true;
            break;
        }
    }
    link.run_until(link.now() + us(200));
    while (link.camera_.v() >= 790 || link.camera_.h() < 100 || link.camera_.h() > 900)
        link.run_until(link.now() + us(1));
    for (int i = 0; i < 300; ++i) bench.cam_edge();

    const Counters& hub = link.hub.counters();
    std::printf("%" PRId64 " camera clocks, %" PRIu64 " bit errors, hub state %d epoch %d, flushes %" PRIu64
                ", resyncs %" PRIu64 "\n",
                bench.cam_cycle, link.bit_errors[kUp], int(link.hub.state()), int(link.hub.epoch()), hub.flushes,
                hub.resyncs);
    std::printf("events: %" PRIu64 " hub flushes, %" PRIu64 " lock losses, %" PRIu64 " double flushes, %" PRIu64
                " overruns, %" PRIu64 " module flushes, %" PRIu64 " module resets, %" PRIu64 " pauses\n",
                hub_flushes_made, lock_losses_made, double_flushes_made, overruns_made, module_flushes_made,
                module_resets_made, pauses_made);
    std::printf("resets: %" PRIu64 " pclk_cam, %" PRIu64 " clk_eth, %" PRIu64 " frames cut by a restart\n",
                pcam_resets_made, eth_resets_made, bench.restart_cuts);
    std::printf("classes named 255 at the first epoch change after a pclk_cam reset: %" PRIu64 "\n",
                seen_none_after_reset);
    uint64_t window_class[kMaxClasses] = {}, window_second_reads = 0, window_several = 0;
    int window_shortest = kWindowCycles, window_longest = 0;
    for (const WindowReset& reset : bench.window_fired) {
        window_class[reset.cls]++;
        window_second_reads += reset.second_read;
        window_several += reset.recent >= 2;
        window_shortest = std::min(window_shortest, reset.delay);
        window_longest = std::max(window_longest, reset.delay);
    }
    if (!bench.window_fired.empty())
        std::printf("window resets: %zu, %d to %d clk_eth after a release, class 0/1 %" PRIu64 "/%" PRIu64
                    ", %" PRIu64 " inside a second frame, %" PRIu64 " with several releases\n",
                    bench.window_fired.size(), window_shortest, window_longest, window_class[0], window_class[1],
                    window_second_reads, window_several);
    if (options.eth_resets + options.eth_window_resets > 0)
        std::printf("restarts: %" PRIu64 " frames released and not yet counted at a reset (%" PRIu64
                    " resets with two or more), %" PRIu64 " of them counted after wr_in_reset fell\n",
                    released_at_restart, several_at_restart, delivered_at_fall);

    // FRAMES
    check(drained, "link drained, model holds %d/%d frames, RTL FIFOs %s", model.waiting(0), model.waiting(1),
          top->tx_valid ? "not empty" : "empty");
    check(frame_errors == 0 && bench.word_errors == 0 && bench.underruns == 0,
          "frames read: %" PRIu64 " class 0, %" PRIu64 " class 1, %" PRIu64 " frame errors, %" PRIu64
          " word errors, %" PRIu64 " underruns",
          frames_read[0], frames_read[1], frame_errors, bench.word_errors, bench.underruns);
    check(link.board.corrupt == 0 && link.board.duplicated == 0 && link.board.reordered == 0,
          "model deliveries: %" PRIu64 " corrupt, %" PRIu64 " duplicated, %" PRIu64 " reordered", link.board.corrupt,
          link.board.duplicated, link.board.reordered);

    check(seen_rule_errors == 0, "model names next_frame - 1 outside a pclk_cam reset: %" PRIu64 " wrong",
          seen_rule_errors);

    // UPSTREAM STATE
    UpState final_rtl = rtl_state(top, classes);
    UpState final_model = model_state();
    check(compares > 0 && compare_errors == 0, "up state in %" PRIu64 " settled comparisons, %" PRIu64 " wrong",
          compares, compare_errors);
    check(final_rtl == final_model, "final up state: rtl %s, model %s", final_rtl.text().c_str(),
          final_model.text().c_str());

    // COUNTERS
    auto since = [&](DropReason reason) {
        uint64_t total = 0;
        for (int c = 0; c < kUsedClasses; ++c)
            total += hub.frames_dropped[c][int(reason)] - base.frames_dropped[c][int(reason)];
        return total;
    };
    uint64_t model_sequence = since(DropReason::sequence);
    struct Count {
        const char* name;
        uint64_t rtl;
        uint64_t model;
    };
    std::vector<Count> counts;
    uint32_t rtl_delivered[kMaxClasses] = {top->frames_delivered_0, top->frames_delivered_1, top->frames_delivered_2};
    for (int c = 0; c < classes; ++c) {
        uint64_t model_count = 0;
        if (c < kUsedClasses)
            model_count = hub.frames_delivered[c] - base.frames_delivered[c] + model.waiting(c);
        static const char* names[] = {"frames_delivered[0]", "frames_delivered[1]", "frames_delivered[2]"};
        counts.push_back({names[c], rtl_delivered[c], model_count});
    }
    counts.push_back({"dropped_fcs", top->dropped_fcs, since(DropReason::fcs)});
    counts.push_back({"dropped_sequence + dropped_length", uint64_t(top->dropped_sequence) + top->dropped_length,
                      model_sequence});
    counts.push_back({"dropped_missing", top->dropped_missing, since(DropReason::missing)});
    counts.push_back({"dropped_flush", top->dropped_flush, since(DropReason::flush) + since(DropReason::stale)});
    counts.push_back({"dropped_overrun", top->dropped_overrun, since(DropReason::overrun)});
    counts.push_back({"dropped_reset", top->dropped_reset, since(DropReason::reset)});
    counts.push_back({"held_returned", top->held_returned, hub.held_frames_returned - base.held_frames_returned});
    for (const Count& count : counts)
        check(count.rtl == count.model, "%s: rtl %" PRIu64 ", model %" PRIu64, count.name, count.rtl, count.model);

    // DELIVERY TIME AND RESTARTS
    check(frames_timed > 0 && frames_late == 0,
          "delivery time: %" PRIu64 " frames counted by pclk_cam edge %d after their release crossed, %" PRIu64
          " later (latest at edge %" PRId64 ")",
          frames_timed, kDeliveryEdges, frames_late, worst_edges);
    if (options.eth_resets + options.eth_window_resets > 0) {
        uint64_t never = 0;
        for (const Restart& open : restart)
            if (!open.late) never += open.owed.size();
        check(restart_early == 0 && restart_late + never == 0,
              "clk_eth restarts: %" PRIu64 " frames released before a reset, %" PRIu64
              " counted while wr_in_reset was high, %" PRIu64 " not counted in time after it fell",
              released_at_restart, restart_early, restart_late + never);
        check(restart_checks == eth_resets_made && restart_count_errors == 0,
              "clk_eth restarts: delivered and dropped_reset as the model at %" PRIu64 " of %" PRIu64
              " restarts, %" PRIu64 " wrong",
              restart_checks - restart_count_errors, eth_resets_made, restart_count_errors);
    }
    if (options.eth_window_resets > 0)
        check(bench.window_fired.size() == size_t(options.eth_window_resets), "window resets: %zu of %d made",
              bench.window_fired.size(), options.eth_window_resets);

    // Frames over 1,536 bytes. The source takes the sizes of its list in turn.
    // The frames withdrawn at the drain are the last of their class that the source made.
    uint64_t long_sent = 0;
    uint64_t made[kUsedClasses] = {link.board.sent_count(kUp, 0), link.board.sent_count(kUp, 1)};
    uint64_t kept[kUsedClasses];
    for (int c = 0; c < kUsedClasses; ++c) kept[c] = made[c] - link.module.counters().frames_withdrawn[c];
    uint64_t index[kUsedClasses] = {};
    for (uint64_t k = 0; k < made[0] + made[1]; ++k) {
        int c = options.classes[k % options.classes.size()];
        if (c < kUsedClasses && index[c]++ < kept[c])
            long_sent += options.sizes[k % options.sizes.size()] > kLongestFrame;
    }
    if (options.long_exact)
        check(top->dropped_length == long_sent, "dropped_length %u, frames over %d bytes sent %" PRIu64,
              top->dropped_length, kLongestFrame, long_sent);
    else
        check(top->dropped_length <= long_sent, "dropped_length %u, at most the %" PRIu64 " frames over %d bytes sent",
              top->dropped_length, long_sent, kLongestFrame);

    // CASE COVERAGE
    std::map<std::string, uint64_t> reached = {
        {"frames_delivered", uint64_t(rtl_delivered[0]) + rtl_delivered[1] + rtl_delivered[2]},
        {"class0_frames", frames_read[0]},
        {"class1_frames", frames_read[1]},
        {"frames_64", sizes_read[64]},
        {"frames_1522", sizes_read[1522]},
        {"frames_1536", sizes_read[1536]},
        {"dropped_fcs", top->dropped_fcs},
        {"dropped_sequence", top->dropped_sequence},
        {"dropped_missing", top->dropped_missing},
        {"dropped_flush", top->dropped_flush},
        {"dropped_length", top->dropped_length},
        {"dropped_overrun", top->dropped_overrun},
        {"dropped_reset", top->dropped_reset},
        {"held_returned", top->held_returned},
        {"held_count", held_count_seen},
        {"grant_below_window", grant_low},
        {"header_errors", hub.header_errors - base.header_errors},
        {"body_crc_errors", hub.body_crc_errors - base.body_crc_errors},
        {"probes", hub.probes_received},
        {"line_cuts", line_cuts_made},
        {"lost_eofs", eof_tap.hits},
        {"payload_flips", payload_tap.hits},
        {"pauses", pauses_made},
        {"hub_flushes", hub_flushes_made},
        {"lock_losses", lock_losses_made},
        {"double_flushes", double_flushes_made},
        {"overruns", overruns_made},
        {"pcam_resets", pcam_resets_made},
        {"first_cycle_headers", first_cycle_headers},
        {"eth_resets", eth_resets_made},
        {"eth_first_reads", bench.first_attempts},
        {"restart_cuts", bench.restart_cuts},
        {"resyncs", hub.resyncs},
        {"up_seen_known", final_rtl.known},
        {"seen_none_after_reset", seen_none_after_reset},
        {"eth_window_resets", bench.window_fired.size()},
        {"eth_window_class0", window_class[0]},
        {"eth_window_class1", window_class[1]},
        {"eth_window_second_reads", window_second_reads},
        {"eth_window_several", window_several},
        {"eth_released_at_restart", released_at_restart},
        {"eth_delivered_at_fall", delivered_at_fall},
    };
    for (const std::string& name : options.expect) {
        auto found = reached.find(name);
        check(found != reached.end() && found->second > 0, "case reached %s (%" PRIu64 ")", name.c_str(),
              found == reached.end() ? 0 : found->second);
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    std::printf(failed == 0 ? "PASS\n" : "FAIL\n");
    return failed == 0 ? 0 : 1;
}
