#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "Vtb_frag.h"
#include "verilated.h"
#include "vireo/link.hpp"
#include "vireo/raster.hpp"
#include "vireo/tunnel.hpp"

using namespace vireo;

namespace {

// PLUSARGS
std::string plusarg(const char* name, const char* fallback) {
    std::string key = std::string(name) + "=";
    const char* match = Verilated::commandArgsPlusMatch(key.c_str());
    std::string prefix = "+" + key;
    if (match && std::strncmp(match, prefix.c_str(), prefix.size()) == 0) return match + prefix.size();
    return fallback;
}

int64_t plusarg_int(const char* name, int64_t fallback) {
    std::string text = plusarg(name, "");
    return text.empty() ? fallback : std::strtoll(text.c_str(), nullptr, 0);
}

// CHECKS
struct Check {
    const char* name;
    uint64_t failures = 0;
    uint64_t runs = 0;
};

std::vector<Check*> checks;
int reported = 0;

Check* make_check(const char* name) {
    Check* check = new Check;
    check->name = name;
    checks.push_back(check);
    return check;
}

void expect(Check* check, bool ok, const char* format, ...) {
    check->runs++;
    if (ok) return;
    check->failures++;
    if (reported++ >= 20) return;
    std::printf("FAIL %s: ", check->name);
    va_list args;
    va_start(args, format);
    std::vprintf(format, args);
    va_end(args);
    std::printf("\n");
}

uint64_t rng_state = 1;
uint32_t rnd() {
    rng_state = rng_state * 6364136223846793005ull + 1442695040888963407ull;
    return uint32_t(rng_state >> 33);
}

// PREFETCH WRITER
// Stands in for the queue manager: each frame is written with its descriptor and committed on
// its last word.
struct Writer {
    std::deque<std::vector<uint8_t>> waiting;    // not yet written
    std::deque<std::vector<uint8_t>> in_fifo;    // written, descriptor not yet taken
    std::vector<uint32_t> words;                 // 36-bit words of the frame being written
    std::vector<uint8_t> current;
    size_t index = 0;
    bool busy = false;
    bool clear_on_close = false;

    void load(int cls) {
        current = waiting.front();
        waiting.pop_front();
        words.clear();
        int length = int(current.size());
        words.push_back(uint32_t(length) | uint32_t(cls) << 16);
        for (int i = 0; i < length; i += 4) {
            uint32_t word = 0;
            for (int b = 0; b < 4; ++b)
                word |= uint32_t(i + b < length ? current[i + b] : 0) << (24 - 8 * b);
            words.push_back(word);
        }
        index = 0;
        busy = true;
    }

    uint64_t word_at(int cls) const {
        uint64_t word = words[index];
        if (index + 1 == words.size() && index > 0) {
            int bytes = int(current.size()) - int(index - 1) * 4;
            word |= uint64_t(8 | (bytes - 1) << 1 | cls) << 32;
        }
        return word;
    }
};

// UPSTREAM SEPARATOR
// Parses the module's camera words the way the hub separator does and produces rx_msg words:
// one with the header flag for every valid header and one per control message with a good body.
struct Separator {
    enum { idle, header, body, skip } state = idle;
    uint64_t bits = 0;
    int collected = 0;
    Header head;
    int body_words = 0;
    uint64_t accumulator = 0;
    int held = 0;
    uint8_t bytes[128];
    int count = 0;

    static uint64_t pack(bool header_only, const Header& h, const uint8_t* b) {
        uint64_t msg = uint64_t(uint8_t(h.type) & 3) << 46 | uint64_t(h.epoch & 3) << 44;
        if (header_only) return msg | uint64_t(1) << 43;
        for (int i = 0; i < 5; ++i) msg |= uint64_t(b[i]) << (32 - 8 * i);
        return msg;
    }

    void word(uint16_t data, bool blank, bool line_start, std::deque<uint64_t>& out) {
        if (line_start) state = idle;
        if (!blank) return;
        switch (state) {
        case idle:
            if (data == 0) return;
            bits = data;
            collected = 1;
            state = header;
            return;
        case header:
            bits = bits << 12 | data;
            if (++collected < 4) return;
            if (unpack_header(bits, Dir::up, head) != HeaderFault::none) {
                state = skip;
                return;
            }
            out.push_back(pack(true, head, nullptr));
            body_words = payload_words(Dir::up, head.length);
            accumulator = 0;
            held = 0;
            count = 0;
            state = body;
            return;
        case body:
            accumulator = accumulator << 12 | data;
            held += 12;
            while (held >= 8 && count < head.length) {
                held -= 8;
                bytes[count++] = uint8_t(accumulator >> held);
            }
            if (--body_words > 0) return;
            state = idle;
            if (head.type == MsgType::data || head.type == MsgType::probe) return;
            if (crc8(bytes, 5) != bytes[5]) return;
            out.push_back(pack(false, head, bytes));
            return;
        case skip:
            return;
        }
    }
};

const char* state_name(int state) {
    static const char* names[] = {"DOWN", "LEARN", "RESYNC", "RUN"};
    return names[state & 3];
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    const std::string test = plusarg("case", "basic");
    const std::string raster_name = plusarg("raster", "small");
    const int64_t cycles = plusarg_int("cycles", 200000);
    rng_state = uint64_t(plusarg_int("seed", 1)) * 0x9E3779B97F4A7C15ull + 1;
    const int load = int(plusarg_int("load", 100));         // percent of the slots offered
    const int max_frame = int(plusarg_int("max_frame", 1522));
    const int up_load = int(plusarg_int("up_load", 0));     // percent chance per 1000 clocks
    const bool twice = plusarg_int("twice", 0) != 0;         // repeat credit messages on the next edge
    const int64_t event_at = plusarg_int("event_at", cycles / 3);
    // clk_pix from a new epoch until the reassembler's state of it arrives
    const int up_lag = std::max(1, int(plusarg_int("up_lag", 1)));
    // the display stops its video at this cycle and stays idle, the SoC clock running
    const int64_t display_stop = plusarg_int("display_stop", raster_name == "idle" ? 0 : -1);
    // From this cycle on, the display resumes at an HS leading edge inside a quiet run, runs
    // for 8,000 words and stops again, over and over.
    const int64_t display_resume = plusarg_int("display_resume", -1);

    std::printf("case %s, raster %s, %" PRId64 " cycles, seed %" PRId64 "\n", test.c_str(),
                raster_name.c_str(), cycles, plusarg_int("seed", 1));

    // RASTERS
    DisplayTiming timing = raster_name == "720p" ? timing_720p60()
                                                 : DisplayTiming{160, 14, 96, 10, 8, 16, 40, 1, 1, 2};
    DisplayRaster display(timing);
    if (test == "header_pattern") {
        // a blank value that parses as a valid credit header of epoch 1
        Header fake;
        fake.type = MsgType::credit;
        fake.epoch = 1;
        fake.length = 6;
        display.blank_data = uint32_t(pack_header(fake) >> 24);
    }
    CameraTiming camera_timing;
    camera_timing.h_total = 120;
    camera_timing.h_active = 80;
    camera_timing.v_total = 12;
    camera_timing.v_active = 10;
    CameraRaster camera(camera_timing);

    // ENDS
    EndConfig hub_config;
    hub_config.prefetch_rate_mbps = 4000000;   // the frame is whole once the RTL shows it
    hub_config.prefetch_bytes = 1 << 20;
    hub_config.up_state_clocks = up_lag;
    // The RTL counts the word in its input flops at the release of the reset and the word
    // before the model's first, so its first piece starts two words earlier.
    hub_config.piece_start_words = 2;
    HubEnd hub(hub_config);
    ModuleEnd module;

    std::deque<std::vector<uint8_t>> given[2];     // frames handed to the model and the RTL
    uint64_t delivered_frames[2] = {0, 0};
    Check* c_word = make_check("merged word equals the C++ HubEnd word");
    Check* c_video = make_check("active video and syncs pass with 2 clocks of delay");
    Check* c_state = make_check("link state and epoch equal the model");
    Check* c_window = make_check("credits plus reserved credits within the window");
    Check* c_deliver = make_check("far end delivers frames whole and in order");
    Check* c_format = make_check("far end sees no format error");
    Check* c_count = make_check("counters equal the model");
    Check* c_underrun = make_check("no payload underrun");
    Check* c_progress = make_check("frames delivered after the event");
    Check* c_directed = make_check("directed case outcome");
    Check* c_request = make_check("request of a new epoch in the first free slot after its grant");
    Check* c_repeat = make_check("request repeated within one piece in RESYNC");
    Check* c_quiet = make_check("at least 41 idle words before every piece boundary");
    Check* c_resume = make_check("far end parses again within one piece of a header error");

    module.set_delivery([&](const Frame& frame, Tick) {
        int cls = frame.cls;
        bool found = false;
        while (!given[cls].empty()) {
            std::vector<uint8_t> front = given[cls].front();
            given[cls].pop_front();
            if (front == frame.bytes) {
                found = true;
                break;
            }
        }
        expect(c_deliver, found, "class %d frame of %zu bytes not among the frames sent", cls,
               frame.bytes.size());
        delivered_frames[cls]++;
    });

    // DUT
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vtb_frag>(context.get());
    top->clk_pix = 0;
    top->clk_q = 0;
    top->rst_pix = 1;
    top->rst_q = 1;
    top->link_usable = 1;
    top->up_retired_0 = 255;
    top->up_retired_1 = 255;
    top->up_held_count = 0;
    top->up_grant = 72;
    top->up_valid = 1;
    top->up_epoch = 0;
    top->up_seen_0 = 255;
    top->up_seen_1 = 255;
    top->eval();

    const Tick pix_period = kTicksPerPix;
    const Tick q_period = 2341;          // 111 MHz
    const Tick cam_period = kTicksPerCam;
    Tick next_q = 700;
    Tick next_cam = 125;

    Writer writer[2];
    bool q_reset = true;
    int q_reset_left = 8;
    int pix_reset_left = 8;

    auto q_edge = [&]() {
        for (int cls = 0; cls < 2; ++cls) {
            Writer& w = writer[cls];
            uint8_t ready = cls ? top->pf_ready_1 : top->pf_ready_0;
            uint8_t in_reset = cls ? top->pf_in_reset_1 : top->pf_in_reset_0;
            // The partial frame is lost at once. Committed frames can still be shown until the
            // read side sees the restart, and are dropped then.
            if (in_reset) w.busy = false;
            if (in_reset && w.clear_on_close) {
                // a clk_pix reset gives no restart on the read side, so the frames go when the
                // write side closes, which is before any more can be committed
                w.in_fifo.clear();
                w.clear_on_close = false;
            }
            if (!w.busy && !w.waiting.empty() && !in_reset && !q_reset) w.load(cls);
            bool valid = w.busy && !q_reset;
            uint64_t data = valid ? w.word_at(cls) : 0;
            bool commit = valid && w.index + 1 == w.words.size();
            if (cls) {
                top->pf_valid_1 = valid;
                top->pf_data_1 = data;
                top->pf_commit_1 = commit;
            } else {
                top->pf_valid_0 = valid;
                top->pf_data_0 = data;
                top->pf_commit_0 = commit;
            }
            if (valid && ready) {
                if (commit) {
                    w.in_fifo.push_back(w.current);
                    w.busy = false;
                } else {
                    w.index++;
                }
            }
        }
        top->rst_q = q_reset;
        top->clk_q = 1;
        top->eval();
        top->clk_q = 0;
        top->eval();
        if (q_reset && --q_reset_left <= 0) q_reset = false;
    };

    // TRAFFIC
    auto offer = [&](int cls, int size) {
        std::vector<uint8_t> frame(size - 4);
        for (auto& byte : frame) byte = uint8_t(rnd());
        append_fcs(frame);
        writer[cls].waiting.push_back(frame);
    };
    auto random_size = [&]() {
        int pick = rnd() % 4;
        if (pick == 0) return 64;
        if (pick == 1) return std::min(max_frame, 1522);
        return 64 + int(rnd() % (std::max(max_frame, 65) - 63));
    };

    // RUN STATE
    std::deque<std::pair<uint64_t, int64_t>> rx_pending;
    std::deque<VideoWord> expected;
    std::deque<VideoWord> inputs;
    std::deque<std::pair<CameraWord, int64_t>> up_words;
    Separator separator;
    bool prev_up_lv = false;
    bool lockstep = true;
    bool event_done = false;
    int64_t event_cycle = -1;
    uint64_t delivered_at_event = 0;
    uint8_t prev_ready[2] = {0, 0};
    int model_flush_at = -1;
    int64_t mask_until = -1;
    int drop_credit = 0;
    bool lose_eofs = false;
    int stopped_class = -1;             // the class whose last EOF fragment is lost
    int64_t eof_lost_at = -1;
    int64_t probe_after_loss = -1;
    uint32_t probes_at_loss = 0;
    uint64_t other_at_loss = 0;         // frames of the other class delivered
    uint64_t other_before_probe = 0;
    bool corrupt_pending = false;
    FragmentTap up_tap(Dir::up);
    bool drop_acks = false;
    up_tap.match = [&](const Header& h) {
        // an acknowledge is lost by its body CRC, so the rest of its gap still arrives. A
        // synced module sends no other resync message.
        up_tap.target_word = drop_acks ? 7 : -1;
        if (drop_acks && h.type == MsgType::resync && module.state() == ModuleState::synced) return true;
        if (!corrupt_pending || h.type != MsgType::credit) return false;
        corrupt_pending = false;
        return true;
    };
    bool lose_first = false;            // the next first fragment's header is lost before a flush
    int64_t lost_flush_at = -1;
    bool corrupt_down = false;          // the next data header is lost at the far end
    int64_t header_error_at = -1;
    uint64_t delivered_at_error = 0;
    int64_t resumed_at = -1;
    FragmentTap down_tap(Dir::down);
    down_tap.match = [&](const Header& h) {
        if (corrupt_down && h.type == MsgType::data) {
            corrupt_down = false;
            return true;
        }
        if (lose_first && h.type == MsgType::data && h.sof) {
            lose_first = false;
            return true;
        }
        return lose_eofs && h.type == MsgType::data && h.cls == stopped_class && h.eof;
    };
    int resync_flush_stage = 0;
    uint64_t model_flushes_at_event = 0;
    uint64_t epochs_seen = 0;
    int64_t old_state_until = -1;
    uint64_t probes_at_event = 0;
    uint64_t last_probes = 0;
    uint32_t flushes_at_event = 0;
    int grant_seen = -1;
    int64_t flush_at = -1;
    int64_t ack_hold_until = -1;
    bool repeat_message = false;
    int64_t host_flush_at = -1;
    int64_t msg_reset_at = -1;
    int new_epoch_pulses = 0;
    int learn_exits = 0;
    int prev_state = -1;
    int64_t lock_lost_at = -1;
    int64_t lock_drop_at = -1;
    std::vector<std::pair<int64_t, int64_t>> down_windows;   // stamps at which the model hub is DOWN
    int events = 0;
    int masked_words = 0;
    int64_t stop_from = display_stop;
    int64_t resume_at = -1;
    int resumes = 0;
    int resume_starts = 0;              // resume words that carried a header

    // PIECE CHECKS
    // The model's piece count gives the boundaries. The RTL's requests are read off its
    // output by a tap that changes nothing.
    std::deque<int64_t> boundaries;
    int prev_piece_words = -1;
    int idle_run = 0;
    int want_epoch = -1;                // the epoch whose first request is awaited
    int64_t want_since = -1;
    bool want_done = true;
    int64_t resync_since = -1;
    int64_t last_request_at = -1;
    bool repeat_reported = false;
    bool was_resync = false;
    uint64_t requests_at_flush = 0;
    uint64_t requests_held = 0;         // requests seen while the acknowledges were lost
    int request_epoch = -1;
    uint64_t requests_seen = 0;
    FragmentTap watch(Dir::down);
    watch.match = [&](const Header& h) {
        if (h.type == MsgType::resync) request_epoch = h.epoch;
        return false;
    };
    const int request_bound = up_lag + 130;     // grant, a fragment on the wire and the quiet run

    Tick now = 0;
    for (int64_t n = 0; n < cycles; ++n) {
        Tick edge = now + pix_period;

        // CAMERA SIDE
        // A message reaches the RTL decisions two edges after rx_msg samples it, so the
        // camera side runs two clk_pix ahead, and a camera word between edges k and k+1 is
        // fed to the model hub after its word k.
        std::deque<uint64_t> messages;
        while (next_cam < edge + 2 * pix_period) {
            int64_t stamp = next_cam / pix_period - 1;
            CameraWord raster_word = camera.word();
            int to_line = camera.words_to_line_start();
            CameraWord out = module.camera_clock(raster_word, to_line);
            camera.step();
            bool line_start = out.lv && !prev_up_lv;
            prev_up_lv = out.lv;
            up_tap(out);
            // The model hub's receiver takes no words while it is DOWN and restarts its parser
            // there, and the stand-in separator does the same.
            bool down = false;
            for (const auto& window : down_windows)
                if (stamp >= window.first && stamp < window.second) down = true;
            size_t before = messages.size();
            if (down)
                separator.state = Separator::idle;
            else
                separator.word(out.data, !out.lv, line_start, messages);
            for (size_t i = before; i < messages.size(); ++i) {
                rx_pending.push_back({messages[i], stamp});
                if (std::getenv("FRAG_DEBUG"))
                    std::printf("msg %012" PRIx64 " stamp %" PRId64 " hub %s\n", messages[i], stamp, state_name(int(hub.state())));
            }
            up_words.push_back({out, stamp});
            next_cam += cam_period;
        }

        // QUEUE CLOCK
        while (next_q < edge) {
            q_edge();
            next_q += q_period;
        }

        // DIRECTED EVENTS ON THE INPUTS
        bool flush_pulse = false;
        // the resets wait for a data fragment on the wire of a frame already started
        bool event_ready = n >= event_at;
        if (test == "learn_reset" || test == "clkq_reset")
            event_ready = event_ready && top->probe_on_wire && top->probe_started;
        if (!event_done && event_ready) {
            event_done = true;
            event_cycle = n;
            delivered_at_event = delivered_frames[0] + delivered_frames[1];
            probes_at_event = hub.counters().probes_sent;
            flushes_at_event = top->count_flushes;
            model_flushes_at_event = hub.counters().flushes;
            if (test == "lost_credit" || test == "resync_grant" || test == "lost_ack") {
                // frames pile up at the paused far end, and the flush finds them held
                module.pause_port(kTicksPerUs * 700 + n * pix_period);
                flush_at = n + 20000;
                drop_credit = test == "lost_credit" ? 1 : 0;
            } else if (test == "msg_fifo_reset") {
                // the separator's message FIFO restarts, as after a pclk_cam reset
                msg_reset_at = n + 1;
            } else if (test == "module_flush") {
                // the module's own flush cause: it sends flush requests until a new request
                module.flush(FlushCause::camera_clock);
            } else if (test == "pause") {
                module.pause_port(kTicksPerUs * 1500 + n * pix_period);
            } else if (test == "lost_eof" || test == "lost_bulk_eof") {
                // one class stops, and the EOF fragment of its last frame is lost
                stopped_class = test == "lost_eof" ? 0 : 1;
            } else if (test == "clkq_reset") {
                q_reset = true;
                q_reset_left = 6;
            } else if (test == "lock_loss") {
                lock_drop_at = n + 4;
            } else if (test == "lost_at_flush") {
                lose_first = true;
            } else if (test == "resync_flush") {
                // the acknowledges are lost, and the module flushes on its own in RESYNC
                flush_at = n + 1;
                resync_flush_stage = 1;
            } else if (test == "display_stop") {
                // a flush on the stopped display, and the acknowledges lost for three pieces
                flush_at = n + 1;
                ack_hold_until = flush_at + 3 * kPieceWords;
            } else if (test == "idle_header_error") {
                corrupt_down = true;
            }
        }
        if (n == lost_flush_at) {
            flush_pulse = true;
            host_flush_at = n + 1;
        }
        if (resync_flush_stage == 1 && n > flush_at + 1 && module.state() == ModuleState::synced &&
            module.epoch() == hub.epoch()) {
            std::printf("module adopted epoch %d at cycle %" PRId64 ", its acknowledges lost, own flush\n",
                        module.epoch(), n);
            module.flush(FlushCause::camera_clock);
            resync_flush_stage = 2;
        }
        if (resync_flush_stage == 2 && hub.counters().flushes >= model_flushes_at_event + 2) {
            std::printf("epoch advanced in RESYNC at cycle %" PRId64 ", acknowledges pass again\n", n);
            drop_acks = false;
            resync_flush_stage = 3;
        }
        if (msg_reset_at >= 0) top->rx_in_reset = n >= msg_reset_at && n < msg_reset_at + 20;
        if (n == flush_at) {
            flush_pulse = true;
            drop_acks = test == "lost_ack" || test == "resync_flush" || test == "display_stop";
            requests_at_flush = requests_seen;
        }

        // a random event every 40000 clocks, with the model told on the next edge
        if (test == "mixed" && n % 40000 == 20000 && n < cycles - 80000) {
            int pick = int(rnd() % 5);
            static const char* names[] = {"flush", "module flush", "lock loss", "pause", "clk_q reset"};
            std::printf("cycle %" PRId64 ": %s\n", n, names[pick]);
            if (pick == 0) {
                flush_pulse = true;
                host_flush_at = n + 1;
            } else if (pick == 1) {
                module.flush(FlushCause::camera_clock);
            } else if (pick == 2) {
                lock_drop_at = n + 4;
            } else if (pick == 3) {
                module.pause_port(kTicksPerUs * 300 + n * pix_period);
            } else {
                q_reset = true;
                q_reset_left = 6;
            }
            events++;
        }

        // A lock loss is set up a few clocks ahead, because the camera side runs ahead and
        // must know when the model's receiver stops listening.
        if (n == lock_drop_at) {
            top->link_usable = 0;
            flush_pulse = true;
            lock_lost_at = n + 1;
            down_windows.push_back({lock_lost_at, lock_lost_at + 3000});
        }
        if (lock_lost_at >= 0 && n == lock_lost_at + 2999) top->link_usable = 1;
        if (test == "lost_ack" && drop_acks && module.counters().held_frames_returned > 0 && ack_hold_until < 0)
            ack_hold_until = n + 3000;
        if (drop_acks && n == ack_hold_until) {
            requests_held = requests_seen - requests_at_flush;
            // the acknowledges were lost while the held frames went out, so the hub saw their
            // credit messages in RESYNC
            drop_acks = false;
            std::printf("acknowledges lost from cycle %" PRId64 " to %" PRId64 ", module %s\n", flush_at, n,
                        module.state() == ModuleState::synced ? "synced" : "not synced");
        }

        // MODEL EVENTS FOR THIS WORD
        // They come before the edge, so that the grant and credit state driven below are the
        // model's values after the event.
        if (lockstep) {
            if (flush_at >= 0 && n == flush_at + 1) hub.flush(FlushCause::host);
            if (n == host_flush_at) hub.flush(FlushCause::host);
            if (msg_reset_at >= 0 && n == msg_reset_at + 2) hub.flush(FlushCause::reset);
            if (n == lock_lost_at) hub.lock_lost();
            if (lock_lost_at >= 0 && n == lock_lost_at + 3000) hub.lock_restored();
            if (model_flush_at == n) {
                hub.flush(FlushCause::reset);
                hub.withdraw_queued();
            }
        }

        // UPSTREAM CREDIT STATE, as the model hub's receiver holds it for word n. For up_lag
        // words after a new epoch the state is that of the epoch before, with values that
        // differ from the model's, and the RTL must not take it. Without lockstep the state
        // follows the RTL's own epoch, as in the top level.
        if (hub.epochs_started() != epochs_seen) {
            epochs_seen = hub.epochs_started();
            old_state_until = n + up_lag;
        }
        {
            ControlBody body = hub.receiver().credit_body();
            bool old = lockstep && n < old_state_until;
            top->up_epoch = !lockstep ? top->link_epoch : old ? (hub.epoch() + 3) & 3 : hub.epoch();
            top->up_retired_0 = old ? 0x3C : body[0];
            top->up_retired_1 = old ? 0xC3 : body[1];
            top->up_held_count = old ? 0x5A5A : uint16_t(body[3] << 8 | body[4]);
            top->up_grant = old ? (hub.grant() ^ 0x11) : hub.grant();
            top->up_seen_0 = old ? 0x66 : hub.receiver().seen(0);
            top->up_seen_1 = old ? 0x77 : hub.receiver().seen(1);
            top->up_valid = 1;
        }

        // VIDEO WORD n
        if (display_resume >= 0 && lockstep && resume_at < 0 && stop_from >= 0 &&
            n >= std::max(display_resume, stop_from + 6000)) {
            // The model has counted word n - 1. The resume word is picked 41 words ahead, so
            // that the lookahead before it sees its line start.
            int hs_start = timing.h_active + timing.h_front;
            for (int64_t k = n + 41; k < n + 41 + 4 * kPieceWords && resume_at < 0; ++k) {
                int count = int((hub.piece_words() + k - (n - 1)) % kPieceWords);
                int h = int((display.h() + k - n) % timing.h_total);
                if (count >= kPieceWords - 40 && count < kPieceWords - 1 && h == hs_start) resume_at = k;
            }
            resumes++;
        }
        if (resume_at >= 0 && n == resume_at + 8000) {
            stop_from = n + 100;
            resume_at = -1;
        }
        bool stopped = stop_from >= 0 && n >= stop_from && !(resume_at >= 0 && n >= resume_at);
        display.idle = stopped;
        VideoWord video = display.word();
        int ahead = display.words_to_line_start();
        if (stopped) ahead = resume_at >= 0 && resume_at - n <= 40 ? int(resume_at - n) : 40;
        else if (stop_from >= 0 && n < stop_from && n + ahead >= stop_from) ahead = 40;
        int gap = std::min(ahead, 40);
        bool long_stop = stopped && n >= stop_from + 64 && (resume_at < 0 || resume_at > n + 200);
        display.step();
        top->video_rgb = video.data;
        top->video_hs = video.hs;
        top->video_vs = video.vs;
        top->video_de = video.de;
        top->video_gap_left = gap;
        top->flush_cause = flush_pulse;
        top->rx_msg_valid = 0;
        if (repeat_message) {
            // a credit message is idempotent, so the copy must change nothing
            top->rx_msg_valid = 1;
            repeat_message = false;
        } else if (!rx_pending.empty() && !top->rst_pix && rx_pending.front().second - 1 <= n) {
            top->rx_msg_valid = 1;
            top->rx_msg = rx_pending.front().first;
            rx_pending.pop_front();
            repeat_message = twice && (top->rx_msg >> 46) == 1;
        }

        // clk_pix reset in mid-traffic, with a message offered in the first cycle after it
        bool pix_reset_now = test == "learn_reset" && event_done && n >= event_cycle &&
                             n < event_cycle + 6;
        if (test == "learn_reset" && n == event_cycle) {
            lockstep = false;
            // the FIFOs lose their frames; whatever was still queued is never delivered
            std::printf("clk_pix reset at cycle %" PRId64 ", state %s\n", n,
                        state_name(top->link_state));
        }
        if (pix_reset_now) {
            top->rst_pix = 1;
            for (int cls = 0; cls < 2; ++cls) writer[cls].clear_on_close = true;
        }
        if (test == "learn_reset" && event_done && n == event_cycle + 6) {
            top->rst_pix = 0;
            Header seen;
            seen.type = MsgType::credit;
            seen.epoch = module.epoch();
            top->rx_msg_valid = 1;
            top->rx_msg = Separator::pack(true, seen, nullptr);
        }
        if (test == "learn_reset" && event_done && n == event_cycle + 6 + 1) {
            expect(c_directed, top->link_state == 1, "not in LEARN after the clk_pix reset");
        }
        if (test == "learn_reset" && event_done && n == event_cycle + 6 + 3) {
            expect(c_directed, top->link_state == 2 && top->link_epoch == ((module.epoch() + 1) & 3),
                   "first header after the reset: state %s epoch %d, module epoch %d",
                   state_name(top->link_state), top->link_epoch, module.epoch());
        }

        if (pix_reset_left > 0 && n < 8) {
            top->rst_pix = 1;
            pix_reset_left--;
        } else if (n == 8) {
            top->rst_pix = 0;
        }

        // CLOCK EDGE
        top->clk_pix = 1;
        top->eval();
        top->clk_pix = 0;
        top->eval();
        now = edge;
        bool in_reset = top->rst_pix;

        // every new epoch gives one pulse to the separator, and so does the end of a reset
        if (top->link_new_epoch) new_epoch_pulses++;
        if (prev_state == 1 && top->link_state == 2) learn_exits++;
        prev_state = top->link_state;
        if (n < 9) {
            // both ends start from power-up together
            expected.clear();
            inputs.clear();
            continue;
        }

        // FRAMES THE RTL SHOWS
        for (int cls = 0; cls < 2; ++cls) {
            uint8_t ready = (top->probe_ready >> cls) & 1;
            if (ready && !prev_ready[cls]) {
                Writer& w = writer[cls];
                if (w.in_fifo.empty()) {
                    expect(c_directed, false, "cycle %" PRId64 ": class %d frame shown with none written", n, cls);
                } else {
                    given[cls].push_back(w.in_fifo.front());
                    if (lockstep) hub.send_frame(w.in_fifo.front(), cls);
                    w.in_fifo.pop_front();
                    if (cls == stopped_class && w.waiting.empty() && !w.busy && w.in_fifo.empty()) {
                        lose_eofs = true;
                        std::printf("last class %d frame shown at cycle %" PRId64 "\n", cls, n);
                    }
                }
            }
            prev_ready[cls] = ready;
        }
        if (top->probe_restart) {
            // the restart takes the frames in the FIFO and is a flush cause on the next edge
            for (int cls = 0; cls < 2; ++cls) writer[cls].in_fifo.clear();
            model_flush_at = int(n + 1);
        }

        // MODEL WORD n
        VideoWord model_out = hub.display_clock(video, gap);
        if (lockstep && model_flush_at == n)
            mask_until = hub.sender().fragment_in_progress() ? n + 41 : -1;
        expected.push_back(model_out);
        inputs.push_back(video);
        if (lockstep && prev_piece_words == kPieceWords - 1 && hub.piece_words() == 0) boundaries.push_back(n);
        prev_piece_words = hub.piece_words();

        if (lockstep && !in_reset) {
            expect(c_state, top->link_state == int(hub.state()) && top->link_epoch == hub.epoch(),
                   "cycle %" PRId64 ": RTL %s epoch %d, model %s epoch %d", n,
                   state_name(top->link_state), top->link_epoch, state_name(int(hub.state())),
                   hub.epoch());
        }

        // UPSTREAM INTO THE MODEL HUB
        while (!up_words.empty() && up_words.front().second <= n) {
            hub.camera_clock(up_words.front().first);
            up_words.pop_front();
        }
        hub.advance(now);

        // COMPARE WORD n-1
        if (expected.size() >= 2) {
            VideoWord want = expected.front();
            VideoWord in = inputs.front();
            expected.pop_front();
            inputs.pop_front();
            VideoWord got;
            got.data = top->ser_rgb;
            got.hs = top->ser_hs;
            got.vs = top->ser_vs;
            got.de = top->ser_de;
            bool settled = !(test == "learn_reset" && event_done && n < event_cycle + 9);
            if (!in_reset && settled) {
                expect(c_video, got.hs == in.hs && got.vs == in.vs && got.de == in.de &&
                                    (!in.de || got.data == in.data),
                       "cycle %" PRId64 ": video differs from the input 2 clocks earlier", n);
            }
            // a cut fragment is masked to its longest length after the prefetch restart
            bool masked = mask_until >= n;
            if (masked && !in.de && got.data != want.data) {
                // the cut fragment keeps its length, with zero bytes in place of the lost ones
                masked_words++;
                expect(c_word, got.data == 0, "cycle %" PRId64 ": cut fragment word %06x is not zero", n,
                       got.data);
            }
            if (lockstep && !masked) {
                expect(c_word, got.data == want.data,
                       "cycle %" PRId64 ": RTL %06x model %06x (de %d, state %s)", n, got.data,
                       want.data, int(in.de), state_name(top->link_state));
            }
            int64_t word_index = n - 1;
            while (!boundaries.empty() && boundaries.front() < word_index) boundaries.pop_front();
            if (!boundaries.empty() && boundaries.front() == word_index) {
                expect(c_quiet, idle_run >= 41, "word %" PRId64 ": %d idle words before the piece boundary",
                       word_index, idle_run);
                boundaries.pop_front();
            }
            idle_run = !got.de && got.data == 0 ? idle_run + 1 : 0;
            if (word_index == resume_at && !got.de && got.data != 0) resume_starts++;

            VideoWord watched = got;
            request_epoch = -1;
            if (!in_reset) watch(watched);
            if (request_epoch >= 0) {
                requests_seen++;
                last_request_at = word_index;
                if (!want_done && request_epoch == want_epoch) {
                    want_done = true;
                    expect(c_request, word_index - want_since <= request_bound,
                           "word %" PRId64 ": request of epoch %d %" PRId64 " words after the epoch started",
                           word_index, want_epoch, word_index - want_since);
                }
            }

            // the far end listens to the RTL
            VideoWord wire = got;
            uint64_t hits = down_tap.hits;
            down_tap(wire);
            if (down_tap.hits != hits && test == "lost_at_flush") {
                lost_flush_at = n + 1;
                std::printf("first fragment of class %d frame %d lost at cycle %" PRId64 ", flush follows\n",
                            down_tap.last_hit.cls, down_tap.last_hit.frame, n);
            } else if (down_tap.hits != hits && test == "idle_header_error") {
                header_error_at = word_index;
                delivered_at_error = delivered_frames[0] + delivered_frames[1];
                std::printf("header of class %d frame %d lost at the far end at cycle %" PRId64 "\n",
                            down_tap.last_hit.cls, down_tap.last_hit.frame, n);
            } else if (down_tap.hits != hits) {
                lose_eofs = false;
                eof_lost_at = n;
                probes_at_loss = top->count_probe;
                other_at_loss = delivered_frames[1 - stopped_class];
                std::printf("class %d EOF fragment of frame %d lost at cycle %" PRId64 "\n",
                            down_tap.last_hit.cls, down_tap.last_hit.frame, n);
            }
            module.display_clock(wire);
            if (header_error_at >= 0 && resumed_at < 0 && module.receiver().mid_fragment())
                resumed_at = word_index;
        }

        // The first request of an epoch is awaited from the first cycle in RESYNC with it. On a
        // stopped display it must come in the first free slot after the grant, and in RESYNC a
        // request must follow within one piece of the last one on any display.
        if (!in_reset && top->link_state == 2) {
            if (!was_resync || top->link_epoch != want_epoch) resync_since = n;
            if (top->link_epoch != want_epoch) {
                want_epoch = top->link_epoch;
                want_since = n;
                want_done = !long_stop;
            }
            if (!want_done && n - want_since > request_bound + 2) {
                want_done = true;
                expect(c_request, false, "cycle %" PRId64 ": no request of epoch %d %d words after it started", n,
                       want_epoch, request_bound);
            }
            int64_t since = std::max(last_request_at, resync_since);
            if (!repeat_reported && n - since > kPieceWords + request_bound + 2) {
                repeat_reported = true;
                expect(c_repeat, false, "cycle %" PRId64 ": no request for %" PRId64 " words in RESYNC, epoch %d", n,
                       n - since, top->link_epoch);
            }
        } else {
            repeat_reported = false;
        }
        was_resync = !in_reset && top->link_state == 2;

        if (eof_lost_at >= 0 && probe_after_loss < 0 && top->count_probe != probes_at_loss) {
            probe_after_loss = n;
            other_before_probe = delivered_frames[1 - stopped_class] - other_at_loss;
        }

        int outstanding = top->probe_outstanding_0 + top->probe_outstanding_1;
        expect(c_window, top->probe_credits + outstanding <= 72,
               "cycle %" PRId64 ": credits %d plus reserved %d", n, top->probe_credits, outstanding);
        if (top->link_state == 3 && grant_seen < 0 && flush_at >= 0 && n > flush_at + 2) {
            grant_seen = top->probe_credits;
        }

        module.advance(now);
        if (std::getenv("FRAG_DEBUG") && hub.counters().probes_sent != last_probes) {
            last_probes = hub.counters().probes_sent;
            std::printf("probe at cycle %" PRId64 "\n", n);
        }

        // credit message loss after the flush: the first one carrying a held return
        if (drop_credit == 1 && module.state() == ModuleState::synced && flush_at >= 0 &&
            n > flush_at + 1 && module.counters().held_frames_returned > 0) {
            corrupt_pending = true;
            drop_credit = 2;
            std::printf("upstream credit message with the first held return lost at cycle %" PRId64 "\n", n);
        }

        // TRAFFIC
        int stop_at = int(cycles - 60000);
        if (n < stop_at && up_load > 0 && n % 1000 == 0 && int(rnd() % 100) < up_load) {
            int size = 64 + int(rnd() % 1459);
            std::vector<uint8_t> frame(size - 4);
            for (auto& byte : frame) byte = uint8_t(rnd());
            append_fcs(frame);
            module.send_frame(frame, int(rnd() % 2));
        }
        if (n < stop_at) {
            for (int cls = 0; cls < 2; ++cls) {
                if (cls == stopped_class) continue;
                if (writer[cls].waiting.size() < 2 && int(rnd() % 100) < load) offer(cls, random_size());
            }
        }
    }

    // FINAL CHECKS
    const Counters& model = hub.counters();
    const Counters& far = module.counters();
    std::printf("RTL: state %s epoch %d, fragments %u, frames %u/%u, abandoned %u/%u, lost at a flush %u/%u, "
                "credit %u, probe %u, resync %u, flushes %u, resyncs %u, underrun %u\n",
                state_name(top->link_state), top->link_epoch, top->count_fragments, top->count_frames_0,
                top->count_frames_1, top->count_abandoned_0, top->count_abandoned_1, top->count_lost_0,
                top->count_lost_1, top->count_credit, top->count_probe, top->count_resync, top->count_flushes,
                top->count_resyncs, top->count_underrun);
    std::printf("model: state %s epoch %d, fragments %" PRIu64 ", frames %" PRIu64 "/%" PRIu64
                ", abandoned %" PRIu64 "/%" PRIu64 ", lost at a flush %" PRIu64 "/%" PRIu64 ", credit %" PRIu64
                ", probe %" PRIu64 ", resync %" PRIu64 ", flushes %" PRIu64 ", resyncs %" PRIu64 "\n",
                state_name(int(hub.state())), hub.epoch(), model.fragments_sent, model.frames_sent[0],
                model.frames_sent[1], model.frames_abandoned[0], model.frames_abandoned[1],
                model.frames_lost_at_flush[0], model.frames_lost_at_flush[1], model.credit_messages_sent,
                model.probes_sent, model.resync_messages_sent, model.flushes, model.resyncs);
    for (int cls = 0; cls < 2; ++cls) {
        std::printf("far end class %d drops:", cls);
        for (int reason = 0; reason < int(DropReason::count); ++reason)
            std::printf(" %s %" PRIu64, drop_reason_name(DropReason(reason)), far.frames_dropped[cls][reason]);
        std::printf("\n");
    }
    std::printf("upstream: delivered %" PRIu64 "/%" PRIu64 " at the hub\n", model.frames_delivered[0],
                model.frames_delivered[1]);
    std::printf("far end: delivered %" PRIu64 "/%" PRIu64 ", header errors %" PRIu64 ", body crc %" PRIu64
                ", sequence breaks %" PRIu64 ", overruns %" PRIu64 ", fcs drops %" PRIu64 "/%" PRIu64
                ", credits at hub %d, held returned %" PRIu64 "\n",
                far.frames_delivered[0], far.frames_delivered[1], far.header_errors, far.body_crc_errors,
                far.sequence_breaks, far.buffer_overruns,
                far.frames_dropped[0][int(DropReason::fcs)], far.frames_dropped[1][int(DropReason::fcs)],
                top->probe_credits, far.held_frames_returned);

    if (lockstep) {
        expect(c_count, top->count_fragments == model.fragments_sent, "fragments");
        expect(c_count, top->count_frames_0 == model.frames_sent[0] && top->count_frames_1 == model.frames_sent[1],
               "frames");
        expect(c_count, top->count_abandoned_0 == model.frames_abandoned[0] &&
                            top->count_abandoned_1 == model.frames_abandoned[1], "abandoned");
        expect(c_count, top->count_lost_0 == model.frames_lost_at_flush[0] &&
                            top->count_lost_1 == model.frames_lost_at_flush[1], "lost at a flush");
        expect(c_count, top->count_credit == model.credit_messages_sent, "credit messages");
        expect(c_count, top->count_probe == model.probes_sent, "probes");
        expect(c_count, top->count_resync == model.resync_messages_sent, "resync messages");
        expect(c_count, top->count_flushes == model.flushes, "flushes");
        expect(c_count, top->count_resyncs == model.resyncs, "resyncs");
    }
    expect(c_underrun, top->count_underrun == 0, "%u underruns", top->count_underrun);
    bool lost_eof = test == "lost_eof" || test == "lost_bulk_eof";
    bool errors_expected = lost_eof || test == "learn_reset" || test == "lost_credit" || test == "lost_at_flush" ||
                           test == "idle_header_error";
    expect(c_format, far.buffer_overruns == 0, "%" PRIu64 " overruns", far.buffer_overruns);
    if (!errors_expected)
        expect(c_format, far.header_errors == 0 && far.body_crc_errors == 0 && far.sequence_breaks == 0,
               "header %" PRIu64 ", body %" PRIu64 ", sequence %" PRIu64, far.header_errors,
               far.body_crc_errors, far.sequence_breaks);
    uint64_t total = delivered_frames[0] + delivered_frames[1];
    expect(c_progress, total > delivered_at_event + 10, "only %" PRIu64 " frames after the event",
           total - delivered_at_event);
    expect(c_directed, top->link_state == 3, "link not in RUN at the end");

    // the window is whole again once traffic has stopped
    int outstanding = top->probe_outstanding_0 + top->probe_outstanding_1;
    expect(c_directed, top->probe_credits == 72 && outstanding == 0,
           "credits %d and %d reserved at the end, window not restored", top->probe_credits, outstanding);
    if (lost_eof) {
        expect(c_directed, down_tap.hits == 1, "%" PRIu64 " EOF fragments lost", down_tap.hits);
        // 160 us is the probe time after the lost frame's admission and one probe interval
        std::printf("EOF lost at cycle %" PRId64 ", first probe at cycle %" PRId64 ", %" PRIu64
                    " frames of the other class delivered in between\n",
                    eof_lost_at, probe_after_loss, other_before_probe);
        expect(c_directed, probe_after_loss >= 0 && probe_after_loss - eof_lost_at <= 11880,
               "no probe within 11880 clocks (160 us) of the lost EOF");
        expect(c_directed, model.probes_sent > probes_at_event && top->count_probe > 0, "no probe sent after cycle %" PRId64
               " (%" PRIu64 " before)", event_cycle, probes_at_event);
    }
    if (test == "lost_ack")
        expect(c_directed, ack_hold_until > 0 && !drop_acks, "acknowledges never released");
    if (test == "lost_at_flush")
        expect(c_directed, down_tap.hits == 1 && top->count_lost_0 + top->count_lost_1 > 0,
               "%" PRIu64 " first fragments lost, %u + %u frames counted lost at the flush", down_tap.hits,
               top->count_lost_0, top->count_lost_1);
    if (test == "resync_flush")
        expect(c_directed, resync_flush_stage == 3 && top->count_flushes == flushes_at_event + 2,
               "stage %d, %u flushes after the event (2 expected)", resync_flush_stage,
               top->count_flushes - flushes_at_event);
    // a hub that lost its state in the reset has no started numbers, so it counts nothing
    if (test == "learn_reset")
        expect(c_directed, top->count_lost_0 == 0 && top->count_lost_1 == 0,
               "%u + %u frames counted lost at the flush after the reset", top->count_lost_0, top->count_lost_1);
    if (test == "resync_grant" || test == "lost_credit") {
        std::printf("flush at cycle %" PRId64 ", credits on entering RUN %d\n", flush_at, grant_seen);
        expect(c_directed, grant_seen >= 0 && grant_seen < 72, "grant after the flush was %d", grant_seen);
    }
    if (test == "lost_credit") expect(c_directed, drop_credit == 2, "no credit message was dropped");
    if (test == "clkq_reset") {
        expect(c_directed, model_flush_at > 0, "no prefetch restart seen");
        std::printf("prefetch restart at cycle %d, %d payload words of the cut fragment zero\n",
                    model_flush_at - 1, masked_words);
    }
    if (test != "learn_reset")
        expect(c_directed, new_epoch_pulses == 1 + int(top->count_flushes) + learn_exits,
               "%d new-epoch pulses for %u flushes and %d exits from LEARN", new_epoch_pulses,
               top->count_flushes, learn_exits);
    if (test == "msg_fifo_reset")
        expect(c_directed, top->count_flushes == flushes_at_event + 1, "message FIFO restart not a flush");
    if (test == "mixed") expect(c_directed, events >= 5, "only %d events", events);
    if (display_stop >= 0) {
        std::printf("display stopped at cycle %" PRId64 ": %" PRIu64 " piece boundaries checked, %" PRIu64
                    " first requests checked, %" PRIu64 " requests in all\n",
                    display_stop, c_quiet->runs, c_request->runs, requests_seen);
        if (display_resume < 0)
            expect(c_directed, c_quiet->runs >= uint64_t((cycles - display_stop) / kPieceWords) - 1,
               "%" PRIu64 " piece boundaries checked", c_quiet->runs);
    }
    if (test == "basic" && display_stop == 0)
        expect(c_directed, c_request->runs >= 2, "%" PRIu64 " first requests checked on the idle display",
               c_request->runs);
    if (test == "display_stop") {
        std::printf("%" PRIu64 " requests while the acknowledges were lost\n", requests_held);
        expect(c_directed, ack_hold_until > 0 && !drop_acks && requests_held >= 3,
               "%" PRIu64 " requests in three pieces of lost acknowledges", requests_held);
    }
    if (test == "idle_header_error") {
        std::printf("header error at word %" PRId64 ", far end parsing again at word %" PRId64 "\n",
                    header_error_at, resumed_at);
        expect(c_directed, header_error_at >= 0 && far.header_errors == 1, "%" PRIu64 " header errors at the far end",
               far.header_errors);
        expect(c_resume, header_error_at >= 0 && resumed_at >= 0 && resumed_at - header_error_at <= kPieceWords + 41,
               "header error at word %" PRId64 ", parsing again at word %" PRId64, header_error_at, resumed_at);
    }
    if (display_resume >= 0) {
        std::printf("display resumed %d times, %d times with a fragment on the resume word\n", resumes, resume_starts);
        expect(c_directed, resumes >= 5 && resume_starts >= 1, "%d resumes, %d with a fragment on the resume word",
               resumes, resume_starts);
    }
    if (test == "module_flush")
        expect(c_directed, top->count_flushes == flushes_at_event + 1, "flush request not taken: %u flushes before, %u after",
               flushes_at_event, top->count_flushes);
    if (test == "clkq_reset" || test == "learn_reset")
        expect(c_directed, event_done, "no data fragment on the wire for the reset");

    int passed = 0, failed = 0;
    for (Check* check : checks) {
        if (check->runs == 0) continue;
        if (check->failures) {
            failed++;
            std::printf("check \"%s\": %" PRIu64 " of %" PRIu64 " failed\n", check->name, check->failures,
                        check->runs);
        } else {
            passed++;
        }
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    std::printf("%s %s\n", failed ? "FAIL" : "PASS", test.c_str());
    top->final();
    return failed ? 1 : 0;
}
