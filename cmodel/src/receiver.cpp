#include <algorithm>

#include "vireo/paths.hpp"

namespace vireo {

Receiver::Receiver(Dir dir, const EndConfig& config, Counters& counters, Listener& listener)
    : dir_(dir), params_(dir_params(dir)), config_(config), counters_(counters),
      listener_(listener) {}

// SEPARATOR
void Receiver::reset_parser() {
    if (mid_fragment()) counters_.truncated_fragments++;
    state_ = Parse::idle;
}

// A first fragment cut by a flush or reset is the only trace of its frame here, because
// the rest of the frame is either abandoned or arrives without its start.
void Receiver::cut(DropReason reason, bool same_epoch) {
    bool lost_start = state_ == Parse::body && header_.type == MsgType::data && header_.sof &&
                      header_.cls < kUsedClasses;
    reset_parser();
    if (!lost_start) return;
    int cls = header_.cls;
    ClassState& state = classes_[cls];
    counters_.frames_dropped[cls][int(reason)]++;
    state.foreign_last = header_.frame;
    if (!same_epoch || !at_or_after(header_.frame, state.next_frame)) return;
    if (state.assembling) drop_partial(cls, DropReason::sequence);
    for (uint8_t missing = state.next_frame; missing != header_.frame; ++missing) {
        counters_.frames_dropped[cls][int(DropReason::missing)]++;
        mark_done(cls, missing);
    }
    state.next_frame = uint8_t(header_.frame + 1);
    mark_done(cls, header_.frame);
}

void Receiver::word(uint32_t data, bool blank, bool line_start) {
    if (line_start) reset_parser();
    if (!blank) return;

    switch (state_) {
    case Parse::idle:
        if (data == 0) return;
        header_bits_ = data;
        collected_ = 1;
        state_ = Parse::header;
        if (collected_ == params_.header_words) finish_header();
        return;
    case Parse::header:
        header_bits_ = (header_bits_ << params_.word_bits) | data;
        if (++collected_ == params_.header_words) finish_header();
        return;
    case Parse::body:
        accumulator_ = (accumulator_ << params_.word_bits) | data;
        held_bits_ += params_.word_bits;
        while (held_bits_ >= 8 && body_bytes_ < header_.length) {
            held_bits_ -= 8;
            body_[body_bytes_++] = uint8_t(accumulator_ >> held_bits_);
        }
        if (--body_words_ == 0) finish_body();
        return;
    case Parse::skip:
        // A downstream gap may never end, so a run of idle words longer than any run of zero
        // words in a fragment also ends the discard.
        if (dir_ != Dir::down) return;
        idle_run_ = data == 0 ? idle_run_ + 1 : 0;
        if (idle_run_ >= kResumeIdleWords) state_ = Parse::idle;
        return;
    }
}

void Receiver::finish_header() {
    HeaderFault fault = unpack_header(header_bits_, dir_, header_);
    if (fault != HeaderFault::none) {
        counters_.header_errors++;
        state_ = Parse::skip;
        idle_run_ = 0;
        return;
    }
    fixed_used_ = -1;
    listener_.on_header(header_);
    body_words_ = payload_words(dir_, header_.length);
    body_bytes_ = 0;
    held_bits_ = 0;
    accumulator_ = 0;
    state_ = Parse::body;
}

void Receiver::finish_body() {
    state_ = Parse::idle;
    if (header_.type != MsgType::data && crc8(body_, 5) != body_[5]) {
        counters_.body_crc_errors++;
        return;
    }
    listener_.on_message(header_, body_);
}

// REASSEMBLY
void Receiver::mark_done(int cls, uint8_t frame) {
    ClassState& state = classes_[cls];
    state.done.set(frame);
    while (true) {
        uint8_t next = uint8_t(state.last_retired + 1);
        if (!state.done.test(next)) break;
        state.done.reset(next);
        state.last_retired = next;
    }
}

void Receiver::drop_partial(int cls, DropReason reason) {
    ClassState& state = classes_[cls];
    if (!state.assembling) return;
    state.assembling = false;
    used_credits_ -= state.allocated;
    state.allocated = 0;
    state.bytes.clear();
    counters_.frames_dropped[cls][int(reason)]++;
    mark_done(cls, state.frame);
}

// Fragments of another epoch, or taken while this end has no epoch, are counted once per
// frame. The frame that was partial or cut at the flush is already counted. A frame of the
// epoch just before this one that comes after the number this end names in its resync
// message is left to the sender, which counts it as lost at the flush.
void Receiver::count_foreign(const Header& header, DropReason reason, bool previous_epoch) {
    if (header.type != MsgType::data || header.cls >= kUsedClasses) return;
    ClassState& state = classes_[header.cls];
    if (header.frame == state.foreign_last) return;
    if (previous_epoch && !state_lost_ && at_or_after(header.frame, uint8_t(state.seen + 1))) return;
    if (previous_epoch && alone_lost_ && at_or_after(header.frame, uint8_t(state.seen + 1))) return;
    state.foreign_last = header.frame;
    counters_.frames_dropped[header.cls][int(reason)]++;
}

void Receiver::data_fragment(const Header& header, const uint8_t* body) {
    if (header.cls >= kUsedClasses) return;
    int cls = header.cls;
    ClassState& state = classes_[cls];

    bool in_order = header.seq == state.next_seq;
    if (!in_order) counters_.sequence_breaks++;
    state.next_seq = uint8_t(header.seq + 1);

    if (state.assembling && header.frame == state.frame) {
        if (!in_order || header.sof) {
            drop_partial(cls, DropReason::sequence);
            return;
        }
    } else {
        if (state.assembling) drop_partial(cls, DropReason::sequence);
        // A number behind next_frame belongs to a frame already dropped and counted
        if (!at_or_after(header.frame, state.next_frame)) return;
        for (uint8_t missing = state.next_frame; missing != header.frame; ++missing) {
            counters_.frames_dropped[cls][int(DropReason::missing)]++;
            mark_done(cls, missing);
        }
        state.next_frame = uint8_t(header.frame + 1);
        if (!header.sof) {
            counters_.frames_dropped[cls][int(DropReason::sequence)]++;
            mark_done(cls, header.frame);
            return;
        }
        state.assembling = true;
        state.frame = header.frame;
        state.bytes.clear();
        state.allocated = 0;
    }

    state.bytes.insert(state.bytes.end(), body, body + header.length);
    if (int(state.bytes.size()) > kMaxFrameBytes + 14) {
        drop_partial(cls, DropReason::sequence);
        return;
    }
    int allocated = credits_for(int(state.bytes.size()));
    int judged = (fixed_used_ >= 0 ? fixed_used_ : used_credits_) + allocated - state.allocated;
    used_credits_ += allocated - state.allocated;
    state.allocated = allocated;
    if (judged > config_.window) {
        counters_.buffer_overruns++;
        drop_partial(cls, DropReason::overrun);
        return;
    }
    if (header.eof) complete(cls);
}

void Receiver::complete(int cls) {
    ClassState& state = classes_[cls];
    state.assembling = false;
    if (!fcs_ok(state.bytes)) {
        used_credits_ -= state.allocated;
        state.allocated = 0;
        counters_.frames_dropped[cls][int(DropReason::fcs)]++;
        mark_done(cls, state.frame);
        return;
    }
    Complete done;
    done.frame.bytes = std::move(state.bytes);
    done.frame.cls = cls;
    done.number = state.frame;
    done.credits = state.allocated;
    done.held = false;
    done.started = false;
    done.ready = now_;
    forward_.push_back(std::move(done));
    state.bytes.clear();
    state.allocated = 0;
}

void Receiver::probe(const uint8_t* body) {
    counters_.probes_received++;
    for (int cls = 0; cls < kUsedClasses; ++cls) {
        uint8_t named = body[cls];
        ClassState& state = classes_[cls];
        if (state.assembling && at_or_after(named, state.frame))
            drop_partial(cls, DropReason::sequence);
        if (!at_or_after(named, state.next_frame)) continue;
        for (uint8_t missing = state.next_frame;; ++missing) {
            counters_.frames_dropped[cls][int(DropReason::missing)]++;
            mark_done(cls, missing);
            if (missing == named) break;
        }
        state.next_frame = uint8_t(named + 1);
    }
}

ControlBody Receiver::credit_body() const {
    return {classes_[0].last_retired, classes_[1].last_retired, kNoFrame,
            uint8_t(held_count_ >> 8), uint8_t(held_count_)};
}

// FLUSH AND EPOCH
void Receiver::drop_partials(DropReason reason) {
    for (int cls = 0; cls < kUsedClasses; ++cls) drop_partial(cls, reason);
}

void Receiver::new_epoch(int epoch) {
    for (Complete& waiting : forward_) {
        if (waiting.held) continue;
        waiting.held = true;
        held_credits_ += waiting.credits;
    }
    // After a reset the numbers counted since then stand for the old epoch, because the
    // frames of the epoch this end learnt were counted as they came.
    for (ClassState& state : classes_) {
        state.seen = state_lost_ ? state.foreign_last : uint8_t(state.next_frame - 1);
        // After a reset of this receiver alone only the epoch it joined has a number.
        if (alone_lost_ && epoch >= 0) {
            uint8_t ended = uint8_t((epoch + 3) & 3);
            state.seen = ended == joined_epoch_ ? uint8_t(state.next_frame - 1) : kNoFrame;
        }
        state.foreign_last = state.seen;
        state.next_seq = 0;
        state.next_frame = 0;
        state.last_retired = kNoFrame;
        state.done.reset();
    }
    held_count_ = 0;
    state_lost_ = false;
    alone_lost_ = false;
}

void Receiver::lose_state() {
    cut(DropReason::reset, true);
    drop_partials(DropReason::reset);
    for (auto it = forward_.begin(); it != forward_.end();) {
        if (it->started) {
            ++it;
            continue;
        }
        counters_.frames_dropped[it->frame.cls][int(DropReason::reset)]++;
        used_credits_ -= it->credits;
        if (it->held) held_credits_ -= it->credits;
        it = forward_.erase(it);
    }
    new_epoch();
    state_lost_ = true;
}

// A reset of this receiver alone, as of the hub's pclk_cam_n, loses its last frames seen
// too, so it names 255 for the epoch before the one it joined and leaves every frame of that
// epoch to the sender. At its next epoch change it names for the epoch it joined the last
// number counted since (next_frame - 1), and 255 for any other. The ends' own resets keep
// the numbers, as a clk_pix reset keeps the reassembler's.
void Receiver::restart_alone(uint8_t epoch) {
    lose_state();
    for (ClassState& state : classes_) {
        state.seen = kNoFrame;
        state.foreign_last = kNoFrame;
    }
    alone_lost_ = true;
    joined_epoch_ = uint8_t(epoch & 3);
}

bool Receiver::idle() const {
    for (const ClassState& state : classes_)
        if (state.assembling) return false;
    return forward_.empty();
}

// FAR-END PORT
void Receiver::pause_port(Tick until) { paused_until_ = std::max(paused_until_, until); }

void Receiver::deliver(Complete& done) {
    used_credits_ -= done.credits;
    if (done.held) {
        held_credits_ -= done.credits;
        held_count_ = uint16_t(held_count_ + done.credits);
        counters_.held_frames_returned++;
    } else {
        mark_done(done.frame.cls, done.number);
    }
    int cls = done.frame.cls;
    counters_.frames_delivered[cls]++;
    counters_.bytes_delivered[cls] += done.frame.bytes.size();
    if (delivery_) delivery_(done.frame, port_free_);
}

void Receiver::forward(Tick now) {
    while (!forward_.empty()) {
        Complete& front = forward_.front();
        if (!front.started) {
            Tick start = std::max({port_free_, front.ready, paused_until_});
            if (start > now) return;
            front.started = true;
            port_free_ = start + Tick(front.frame.bytes.size() + 20) * kTicksPerByte;
        }
        if (port_free_ > now) return;
        deliver(front);
        forward_.pop_front();
    }
}

// TESTBENCH PORT
// The oldest waiting frame of the class leaves now, whatever the commit order across classes.
bool Receiver::deliver_class(int cls) {
    for (auto it = forward_.begin(); it != forward_.end(); ++it) {
        if (it->frame.cls != cls || it->started) continue;
        it->started = true;
        deliver(*it);
        forward_.erase(it);
        return true;
    }
    return false;
}

// The class buffer restarts and loses every frame in it. Waiting frames retire, or return
// their credits if held, and the partial frame is dropped. Returns the waiting frames lost.
int Receiver::restart_buffer(int cls) {
    int lost = 0;
    for (auto it = forward_.begin(); it != forward_.end();) {
        if (it->frame.cls != cls || it->started) {
            ++it;
            continue;
        }
        counters_.frames_dropped[cls][int(DropReason::reset)]++;
        used_credits_ -= it->credits;
        if (it->held) {
            held_credits_ -= it->credits;
            held_count_ = uint16_t(held_count_ + it->credits);
            counters_.held_frames_returned++;
        } else {
            mark_done(cls, it->number);
        }
        it = forward_.erase(it);
        lost++;
    }
    drop_partial(cls, DropReason::reset);
    return lost;
}

// A line start inside a data fragment of the given epoch. The reassembler judges the header
// and drops the frame at the cut, where the parser alone leaves it to the next fragment.
void Receiver::cut_at_line(uint8_t epoch) {
    if (state_ != Parse::body || header_.type != MsgType::data || header_.epoch != epoch) return;
    if (header_.cls >= kUsedClasses) return;
    Header header = header_;
    header.eof = false;
    data_fragment(header, body_);
    ClassState& state = classes_[header.cls];
    if (state.assembling && state.frame == header.frame) drop_partial(header.cls, DropReason::sequence);
}

int Receiver::waiting(int cls) const {
    int count = 0;
    for (const Complete& done : forward_) count += done.frame.cls == cls && !done.started;
    return count;
}

}  // namespace vireo
