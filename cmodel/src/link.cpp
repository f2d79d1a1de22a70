#include "vireo/link.hpp"

#include <algorithm>
#include <sstream>

namespace vireo {

namespace {

constexpr Tick kPauseReaction = 26 * kTicksPerUs;

uint64_t mix(uint64_t x) {
    x ^= x >> 33;
    x *= 0xFF51AFD7ED558CCDull;
    x ^= x >> 33;
    x *= 0xC4CEB9FE1A85EC53ull;
    x ^= x >> 33;
    return x;
}

}  // namespace

// TEST FRAMES
std::vector<uint8_t> make_frame(int dir, int cls, uint64_t tag, int size) {
    std::vector<uint8_t> bytes(size - 4);
    const uint8_t head[14] = {0x02, 0x00, 0x5E, 0x00, uint8_t(dir), uint8_t(cls),
                              0x02, 0x00, 0x5E, 0x01, uint8_t(dir), uint8_t(cls),
                              0x88, 0xB5};
    std::copy(head, head + 14, bytes.begin());
    for (int i = 0; i < 8; ++i) bytes[14 + i] = uint8_t(tag >> (56 - 8 * i));
    bytes[22] = uint8_t(cls);
    bytes[23] = uint8_t(dir);
    uint64_t state = mix(tag * 4 + uint64_t(dir) * 2 + uint64_t(cls) + 1);
    for (size_t i = 24; i < bytes.size(); ++i) {
        if ((i & 7) == 0) state = mix(state + i);
        bytes[i] = uint8_t(state >> (8 * (i & 7)));
    }
    append_fcs(bytes);
    return bytes;
}

// SCOREBOARD
void Scoreboard::sent(int dir, int cls, uint64_t tag, int size) {
    auto& sizes = sizes_[dir][cls];
    if (sizes.size() <= tag) sizes.resize(tag + 1, 0);
    sizes[tag] = size;
}

void Scoreboard::delivered(int dir, const Frame& frame, Tick when) {
    const auto& bytes = frame.bytes;
    if (bytes.size() < 28 || bytes[23] != dir || bytes[22] != frame.cls ||
        frame.cls >= kUsedClasses) {
        misrouted++;
        return;
    }
    int cls = frame.cls;
    uint64_t tag = 0;
    for (int i = 0; i < 8; ++i) tag = tag << 8 | bytes[14 + i];
    const auto& sizes = sizes_[dir][cls];
    if (tag >= sizes.size() || sizes[tag] == 0 || make_frame(dir, cls, tag, sizes[tag]) != bytes) {
        corrupt++;
        return;
    }
    if (int64_t(tag) == last_tag_[dir][cls]) {
        duplicated++;
        return;
    }
    if (int64_t(tag) < last_tag_[dir][cls]) {
        reordered++;
        return;
    }
    last_tag_[dir][cls] = int64_t(tag);
    delivered_[dir][cls]++;
    if (when >= window_start_ && when < window_end_) {
        int half = when - window_start_ < (window_end_ - window_start_) / 2 ? 0 : 1;
        window_bits_[dir][half] += bytes.size() * 8;
    }
}

// SOURCE
bool Source::paused_at(Tick when) const {
    Tick seen = when - kPauseReaction;
    bool state = pause_history_.empty() ? false : !pause_history_.front().second;
    for (const auto& change : pause_history_) {
        if (change.first > seen) break;
        state = change.second;
    }
    return state;
}

template <typename End>
void Source::step(Tick now, End& end, Scoreboard& board) {
    while (pause_history_.size() > 1 && pause_history_[1].first <= now - 2 * kPauseReaction)
        pause_history_.pop_front();

    if (sending_ && end_ <= now) {
        sending_ = false;
        uint64_t tag = tags_[cls_]++;
        board.sent(dir_, cls_, tag, size_);
        end.send_frame(make_frame(dir_, cls_, tag, size_), cls_, tag);
        count_++;
        next_start_ = end_;
        if (spec_.load < 1.0 && count_ % spec_.burst_frames == 0) {
            Tick burst = 0;
            for (int i = 0; i < spec_.burst_frames; ++i)
                burst += Tick(spec_.sizes[(count_ - 1 - i) % spec_.sizes.size()] + 20) * kTicksPerByte;
            next_start_ += Tick(double(burst) * (1.0 - spec_.load) / spec_.load);
        }
        // The enqueue may raise XOFF at once
        note_pause(now, end.pause_requested());
    }

    wake_ = kNever;
    if (sending_) {
        wake_ = end_;
        return;
    }
    if (next_start_ >= spec_.stop) return;
    if (now < next_start_) {
        wake_ = next_start_;
        return;
    }
    Tick start = next_start_;
    if (paused_at(start)) {
        if (paused_at(now)) {
            if (!last_pause_) wake_ = pause_history_.back().first + kPauseReaction;
            return;
        }
        start = now;
    }
    size_ = spec_.sizes[count_ % spec_.sizes.size()];
    cls_ = spec_.classes[count_ % spec_.classes.size()];
    end_ = start + Tick(size_ + 20) * kTicksPerByte;
    sending_ = true;
    wake_ = end_;
}

template void Source::step<HubEnd>(Tick, HubEnd&, Scoreboard&);
template void Source::step<ModuleEnd>(Tick, ModuleEnd&, Scoreboard&);

// FRAGMENT TAP
void FragmentTap::operator()(VideoWord& word) {
    bool line_start = (word.de && !prev_de_) || (word.hs && !prev_hs_);
    prev_de_ = word.de;
    prev_hs_ = word.hs;
    word.data = this->word(word.data, !word.de, line_start);
}

void FragmentTap::operator()(CameraWord& word) {
    bool line_start = word.lv && !prev_lv_;
    prev_lv_ = word.lv;
    word.data = uint16_t(this->word(word.data, !word.lv, line_start));
}

uint32_t FragmentTap::word(uint32_t data, bool blank, bool line_start) {
    const DirParams& params = dir_params(dir_);
    if (line_start) state_ = Parse::idle;
    if (!blank) return data;

    switch (state_) {
    case Parse::skip:
        // the far end's downstream discard also ends after a run of idle words
        if (dir_ == Dir::down) {
            idle_run_ = data == 0 ? idle_run_ + 1 : 0;
            if (idle_run_ >= kResumeIdleWords) state_ = Parse::idle;
        }
        return data;
    case Parse::idle:
        if (data == 0) return data;
        state_ = Parse::header;
        index_ = 0;
        bits_ = 0;
        hit_ = false;
        [[fallthrough]];
    case Parse::header:
        bits_ = (bits_ << params.word_bits) | data;
        if (++index_ < params.header_words) return data;
        if (unpack_header(bits_, dir_, header_) != HeaderFault::none) {
            state_ = Parse::skip;
            idle_run_ = 0;
            return data;
        }
        hit_ = match && match(header_);
        if (hit_) {
            hits++;
            last_hit = header_;
        }
        length_ = params.header_words + payload_words(dir_, header_.length);
        state_ = Parse::body;
        if (hit_ && target_word < params.header_words) {
            state_ = Parse::skip;
            idle_run_ = 0;
            return data ^ flip_mask;
        }
        return data;
    case Parse::body:
        if (hit_ && index_ == target_word) data ^= flip_mask;
        if (++index_ == length_) state_ = Parse::idle;
        return data;
    }
    return data;
}

// LINK
Link::Link(const LinkConfig& config)
    : hub(config.hub), module(config.module), display_(config.display), camera_(config.camera),
      config_(config), rng_(config.seed) {
    hub.set_delivery([this](const Frame& frame, Tick when) { board.delivered(kUp, frame, when); });
    module.set_delivery([this](const Frame& frame, Tick when) { board.delivered(kDown, frame, when); });

    // The camera frame starts at the offset, on a clock grid of its own phase
    Tick offset = config.camera_offset_units * kTicksPerUnit;
    camera_base_ = ((offset % kTicksPerCam) + kTicksPerCam) % kTicksPerCam;
    camera_.seek(-(offset - camera_base_) / kTicksPerCam);

    for (int dir = 0; dir < 2; ++dir) {
        double ber = dir == kDown ? config.ber_down : config.ber_up;
        if (ber > 0) next_error_[dir] = double(std::geometric_distribution<uint64_t>(ber)(rng_));
    }
}

uint32_t Link::inject(int dir, uint32_t data, int bits) {
    double ber = dir == kDown ? config_.ber_down : config_.ber_up;
    while (next_error_[dir] < bits) {
        data ^= 1u << int(next_error_[dir]);
        bit_errors[dir]++;
        next_error_[dir] += 1.0 + double(std::geometric_distribution<uint64_t>(ber)(rng_));
    }
    next_error_[dir] -= bits;
    return data;
}

void Link::display_step() {
    VideoWord word = display_.word();
    VideoWord out = hub.display_clock(word, display_.words_to_line_start());
    if (!out.de && config_.ber_down > 0) out.data = inject(kDown, out.data, 24);
    if (down_tap) down_tap(out);
    if (!wire_ok_) out.data = 0;
    module.display_clock(out);
    display_.step();
    display_clocks++;
}

void Link::camera_step() {
    CameraWord word = camera_.word();
    CameraWord out = module.camera_clock(word, camera_.words_to_line_start());
    if (!out.lv && config_.ber_up > 0) out.data = uint16_t(inject(kUp, out.data, 12));
    if (up_tap) up_tap(out);
    if (!wire_ok_) out.data = 0;
    hub.camera_clock(out);
    camera_.step();
    camera_clocks++;
}

void Link::run_until(Tick end) {
    while (true) {
        Tick display_time = display_index_ * kTicksPerPix;
        Tick camera_time = camera_running_ ? camera_base_ + camera_index_ * kTicksPerCam : kNever;
        Tick time = std::min(display_time, camera_time);

        if (!events_.empty() && events_.begin()->first <= time && events_.begin()->first < end) {
            auto event = events_.begin();
            now_ = std::max(now_, event->first);
            auto action = std::move(event->second);
            events_.erase(event);
            action();
            continue;
        }
        if (time >= end) {
            now_ = end;
            return;
        }

        now_ = time;
        hub.advance(time);
        module.advance(time);
        for (Source& source : sources_[kDown]) {
            source.note_pause(time, hub.pause_requested());
            if (time >= source.wake()) source.step(time, hub, board);
        }
        for (Source& source : sources_[kUp]) {
            source.note_pause(time, module.pause_requested());
            if (time >= source.wake()) source.step(time, module, board);
        }

        if (display_time == time) {
            display_step();
            display_index_++;
        }
        if (camera_time == time) {
            camera_step();
            camera_index_++;
        }
    }
}

void Link::stop_sources(Tick when) {
    for (auto& list : sources_)
        for (Source& source : list) source.stop(when);
}

void Link::withdraw_queued() {
    hub.withdraw_queued();
    module.withdraw_queued();
}

bool Link::drain(Tick limit) {
    const Tick step = 100 * kTicksPerUs;
    while (now_ < limit) {
        run_until(std::min(limit, now_ + step));
        bool busy = !hub.idle() || !module.idle();
        for (auto& list : sources_)
            for (const Source& source : list) busy = busy || !source.done(now_);
        if (!busy) return true;
    }
    return false;
}

// EVENTS
void Link::break_link() {
    wire_ok_ = false;
    hub.lock_lost();
    module.lock_lost();
}

void Link::restore_link() {
    wire_ok_ = true;
    hub.lock_restored();
    module.lock_restored();
}

void Link::stop_camera() {
    camera_running_ = false;
    hub.camera_clock_stop();
    module.camera_clock_stop();
}

void Link::start_camera() {
    camera_running_ = true;
    camera_index_ = (now_ - camera_base_ + kTicksPerCam - 1) / kTicksPerCam;
    camera_.restart();
    hub.camera_clock_start();
    module.camera_clock_start();
}

// ACCOUNTING
uint64_t Link::uncounted(int dir, int cls) const {
    const Counters& sender = dir == kDown ? hub.counters() : module.counters();
    const Counters& receiver = dir == kDown ? module.counters() : hub.counters();
    uint64_t drops = sender.ingress_drops[cls] + sender.frames_withdrawn[cls] + sender.frames_lost_at_flush[cls];
    for (int reason = 0; reason < int(DropReason::count); ++reason)
        drops += receiver.frames_dropped[cls][reason];
    return board.sent_count(dir, cls) - board.delivered_count(dir, cls) - drops;
}

bool Link::accounting_ok(int dir, std::string* report) const {
    const Counters& sender = dir == kDown ? hub.counters() : module.counters();
    const Counters& receiver = dir == kDown ? module.counters() : hub.counters();
    std::ostringstream text;
    bool ok = board.corrupt == 0 && board.duplicated == 0 && board.reordered == 0 &&
              board.misrouted == 0 && receiver.buffer_overruns == 0;
    for (int cls = 0; cls < kUsedClasses; ++cls) {
        uint64_t drops = sender.ingress_drops[cls] + sender.frames_withdrawn[cls] +
                         sender.frames_lost_at_flush[cls];
        text << (dir == kDown ? "down" : "up") << " class " << cls << ": sent "
             << board.sent_count(dir, cls) << " delivered " << board.delivered_count(dir, cls)
             << " ingress " << sender.ingress_drops[cls] << " withdrawn "
             << sender.frames_withdrawn[cls] << " lost at a flush " << sender.frames_lost_at_flush[cls];
        for (int reason = 0; reason < int(DropReason::count); ++reason) {
            uint64_t count = receiver.frames_dropped[cls][reason];
            drops += count;
            if (count) text << " " << drop_reason_name(DropReason(reason)) << " " << count;
        }
        if (board.sent_count(dir, cls) != board.delivered_count(dir, cls) + drops) {
            ok = false;
            text << " MISMATCH";
        }
        text << "\n";
    }
    text << "corrupt " << board.corrupt << " duplicated " << board.duplicated << " reordered "
         << board.reordered << " misrouted " << board.misrouted << " overruns "
         << receiver.buffer_overruns << "\n";
    if (report) *report += text.str();
    return ok;
}

}  // namespace vireo
