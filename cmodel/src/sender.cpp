#include <algorithm>

#include "vireo/paths.hpp"

namespace vireo {

uint64_t Counters::dropped(int cls) const {
    uint64_t total = ingress_drops[cls];
    for (int reason = 0; reason < int(DropReason::count); ++reason)
        total += frames_dropped[cls][reason];
    return total;
}

const char* drop_reason_name(DropReason reason) {
    static const char* names[] = {"fcs", "sequence", "missing", "flush", "stale", "reset", "overrun"};
    return names[int(reason)];
}

Sender::Sender(Dir dir, const EndConfig& config, Counters& counters)
    : dir_(dir), params_(dir_params(dir)), config_(config), counters_(counters) {
    Tick period = dir == Dir::down ? kTicksPerPix : kTicksPerCam;
    fetch_per_clock_ = int64_t(config.prefetch_rate_mbps) * period;
}

// INGRESS QUEUE
bool Sender::send_frame(Frame frame) {
    int cls = frame.cls;
    int cells = (int(frame.bytes.size()) + 4 + config_.cell_bytes - 1) / config_.cell_bytes;
    if (cells_used_ + cells > config_.queue_limit_cells) {
        counters_.ingress_drops[cls]++;
        return false;
    }
    cells_used_ += cells;
    if (cells_used_ >= config_.queue_xoff_cells) xoff_ = true;
    QueuedFrame queued;
    queued.frame = std::move(frame);
    queued.cells = cells;
    classes_[cls].queue.push_back(std::move(queued));
    return true;
}

void Sender::release_cells(QueuedFrame& queued) {
    if (queued.cells_released) return;
    queued.cells_released = true;
    cells_used_ -= queued.cells;
    if (cells_used_ <= config_.queue_xon_cells) xoff_ = false;
}

// PREFETCH
void Sender::fetch() {
    const int64_t byte_cost = 8 * kTicksPerUs;
    fetch_budget_ += fetch_per_clock_;
    if (fetch_budget_ < byte_cost) return;
    int64_t bytes = fetch_budget_ / byte_cost;
    bool moved = false;

    for (int cls = 0; cls < kUsedClasses && bytes > 0; ++cls) {
        ClassState& state = classes_[cls];
        while (bytes > 0 && state.fetch_index < state.queue.size() &&
               state.prefetched < config_.prefetch_bytes) {
            QueuedFrame& queued = state.queue[state.fetch_index];
            int left = int(queued.frame.bytes.size()) - queued.fetched;
            int room = config_.prefetch_bytes - state.prefetched;
            int take = int(std::min<int64_t>({bytes, int64_t(left), int64_t(room)}));
            queued.fetched += take;
            state.prefetched += take;
            bytes -= take;
            fetch_budget_ -= take * byte_cost;
            moved = true;
            if (queued.fetched == int(queued.frame.bytes.size())) {
                release_cells(queued);
                state.fetch_index++;
            }
        }
    }

    // An idle read port banks no bandwidth
    if (!moved && fetch_budget_ > 4 * byte_cost) fetch_budget_ = 4 * byte_cost;
}

// EPOCH AND CREDITS
// The ending epoch's last started frames are kept for the resync message that names what the
// receiver saw of it. ended_ran is false for an epoch that sent no data or whose start was lost.
void Sender::new_epoch(uint8_t epoch, bool ended_ran) {
    epoch_ = epoch;
    credits_ = 0;
    ledger_.clear();
    held_seen_ = 0;
    ended_ran_ = ended_ran;
    // The request of a new epoch goes in the first free slot, not after the next line start
    resync_sent_in_gap_ = false;
    for (ClassState& state : classes_) {
        state.next_frame = 0;
        state.next_seq = 0;
        state.last_eof = kNoFrame;
        state.admitted = false;
        state.credits = 0;
        state.ended_started = state.last_started;
        state.last_started = kNoFrame;
    }
    last_probe_ = clock_count_ - (int64_t(1) << 40);
}

// Frames started after the last one the receiver saw never reached it, so this end counts
// them. It counts once per epoch change.
void Sender::count_lost_at_flush(const uint8_t* seen) {
    if (!ended_ran_) return;
    ended_ran_ = false;
    for (int cls = 0; cls < kUsedClasses; ++cls) {
        uint8_t span = uint8_t(classes_[cls].ended_started - seen[cls]);
        if (span != 0 && span < 128) counters_.frames_lost_at_flush[cls] += span;
    }
}

void Sender::abandon_frame(bool cut) {
    if (cut) cut_fragment();
    for (int cls = 0; cls < kUsedClasses; ++cls) {
        ClassState& state = classes_[cls];
        if (!state.admitted) continue;
        state.admitted = false;
        if (state.sent == 0) continue;

        QueuedFrame& head = state.queue.front();
        state.prefetched -= head.fetched - state.sent;
        release_cells(head);
        state.queue.pop_front();
        if (state.fetch_index > 0) state.fetch_index--;
        state.sent = 0;
        counters_.frames_abandoned[cls]++;
    }
}

void Sender::apply_credit(const uint8_t* body) {
    // No special case for 255: it is the frame before 0, and a legal frame number once the
    // count wraps. Skipping it leaves a full window waiting for a retire that never comes.
    for (int cls = 0; cls < kUsedClasses; ++cls) {
        uint8_t retired = body[cls];
        for (auto it = ledger_.begin(); it != ledger_.end();) {
            if (it->cls == cls && at_or_after(retired, it->frame)) {
                credits_ += it->credits;
                it = ledger_.erase(it);
            } else {
                ++it;
            }
        }
    }
    uint16_t count = uint16_t(body[3] << 8 | body[4]);
    credits_ += uint16_t(count - held_seen_);
    held_seen_ = count;
}

int Sender::withdraw_queued() {
    int withdrawn = 0;
    for (int cls = 0; cls < kUsedClasses; ++cls) {
        ClassState& state = classes_[cls];
        size_t keep = state.admitted ? 1 : 0;
        while (state.queue.size() > keep) {
            QueuedFrame& last = state.queue.back();
            if (last.fetched > 0) {
                if (state.queue.size() - 1 < state.fetch_index) state.fetch_index = state.queue.size() - 1;
                state.prefetched -= last.fetched;
            }
            release_cells(last);
            state.queue.pop_back();
            counters_.frames_withdrawn[cls]++;
            withdrawn++;
        }
    }
    return withdrawn;
}

ControlBody Sender::credit_body() const { return credit_source->credit_body(); }

bool Sender::idle() const {
    for (const ClassState& state : classes_)
        if (!state.queue.empty()) return false;
    return ledger_.empty() && !fragment_in_progress();
}

// MERGER
bool Sender::try_admit(int cls) {
    ClassState& state = classes_[cls];
    if (state.admitted) return true;
    if (state.queue.empty() || state.queue.front().fetched == 0) return false;
    int need = credits_for(int(state.queue.front().frame.bytes.size()));
    if (credits_ < need) {
        counters_.blocked_on_credits++;
        return false;
    }
    credits_ -= need;
    state.admitted = true;
    state.frame_number = state.next_frame++;
    state.sent = 0;
    state.credits = need;
    ledger_.push_back({cls, state.frame_number, need, clock_count_});
    return true;
}

bool Sender::start_data(int cls, int words_left) {
    ClassState& state = classes_[cls];
    if (!try_admit(cls)) return false;
    if (words_left <= params_.header_words) return false;

    const Frame& frame = state.queue.front().frame;
    int remaining = int(frame.bytes.size()) - state.sent;
    int bytes = std::min(remaining, bytes_in_words(dir_, words_left - params_.header_words));
    if (bytes <= 0 || std::min(state.prefetched, remaining) < bytes) return false;

    Header header;
    header.type = MsgType::data;
    header.epoch = epoch_;
    header.cls = uint8_t(cls);
    header.sof = state.sent == 0;
    header.eof = bytes == remaining;
    if (header.sof) state.last_started = state.frame_number;
    header.seq = state.next_seq++;
    header.frame = state.frame_number;
    header.length = uint8_t(bytes);
    emit_count_ = build_fragment(dir_, header, frame.bytes.data() + state.sent, bytes, words_);
    emit_index_ = 0;
    counters_.fragments_sent++;

    state.sent += bytes;
    state.prefetched -= bytes;
    if (header.eof) {
        state.last_eof = state.frame_number;
        state.admitted = false;
        state.sent = 0;
        counters_.frames_sent[cls]++;
        release_cells(state.queue.front());
        state.queue.pop_front();
        if (state.fetch_index > 0) state.fetch_index--;
    }
    return true;
}

void Sender::start_control(MsgType type, const ControlBody& body) {
    Header header;
    header.type = type;
    header.epoch = epoch_;
    header.length = kControlBytes;
    uint8_t bytes[kControlBytes];
    std::copy(body.begin(), body.end(), bytes);
    bytes[5] = crc8(bytes, 5);
    emit_count_ = build_fragment(dir_, header, bytes, kControlBytes, words_);
    emit_index_ = 0;
}

uint32_t Sender::clock(bool blank, bool line_start, int words_left) {
    clock_count_++;
    fetch();
    if (line_start) {
        lines_since_credit_++;
        resync_sent_in_gap_ = false;
    }
    if (!blank) return 0;
    if (emit_index_ < emit_count_) return words_[emit_index_++];

    words_left = std::min(words_left, params_.max_words);
    bool control_fits = words_left >= params_.control_words;

    // resync, credit, probe, express, bulk, idle
    bool resync_due = resync_mode == ResyncMode::one_shot ||
                      (resync_mode == ResyncMode::every_gap && !resync_sent_in_gap_);
    if (resync_due && control_fits) {
        start_control(MsgType::resync, resync_body);
        if (resync_mode == ResyncMode::one_shot) resync_mode = ResyncMode::off;
        resync_sent_in_gap_ = true;
        counters_.resync_messages_sent++;
        return words_[emit_index_++];
    }

    if (credit_enabled && control_fits) {
        ControlBody body = credit_source ? credit_body() : fixed_credit_body;
        if (body != last_credit_ || lines_since_credit_ >= config_.credit_refresh_lines) {
            start_control(MsgType::credit, body);
            last_credit_ = body;
            lines_since_credit_ = 0;
            counters_.credit_messages_sent++;
            return words_[emit_index_++];
        }
    }

    if (probe_enabled && control_fits && !ledger_.empty() &&
        clock_count_ - ledger_.front().clock >= params_.probe_clocks &&
        clock_count_ - last_probe_ >= params_.probe_clocks) {
        ControlBody body{classes_[0].last_eof, classes_[1].last_eof, kNoFrame, 0, 0};
        start_control(MsgType::probe, body);
        last_probe_ = clock_count_;
        counters_.probes_sent++;
        return words_[emit_index_++];
    }

    if (data_enabled) {
        for (int cls = 0; cls < kUsedClasses; ++cls)
            if (start_data(cls, words_left)) return words_[emit_index_++];
    }
    return 0;
}

}  // namespace vireo
