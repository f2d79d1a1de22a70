#pragma once

#include <bitset>
#include <cstdint>
#include <deque>
#include <functional>
#include <vector>

#include "vireo/format.hpp"

namespace vireo {

// TIME BASE
// One tick is 1/259.875 GHz, the least rate that holds clk_pix, the camera clock and the
// 8 ns Ethernet byte as whole periods. The display and camera periods keep their 14/25 ratio.
using Tick = int64_t;
constexpr Tick kTicksPerPix = 3500;
constexpr Tick kTicksPerCam = 6250;
constexpr Tick kTicksPerByte = 2079;
constexpr Tick kTicksPerUs = 259875;
constexpr Tick kTicksPerUnit = 250;   // one unit of the 14/25 base
constexpr Tick kNever = INT64_MAX / 4;

// DOWNSTREAM PIECES
// A display without line starts is cut into pieces of kPieceWords clk_pix. The last
// kQuietWords of a piece start no message, and a far end that dropped a bad header parses
// again after kResumeIdleWords idle words in a row.
constexpr int kPieceWords = 4096;
constexpr int kQuietWords = 80;
constexpr int kResumeIdleWords = 40;

struct EndConfig {
    int window = 72;                    // credits of 64 bytes
    int prefetch_bytes = 4096;          // per class
    int prefetch_rate_mbps = 570;       // queue to prefetch read share
    int queue_limit_cells = 2048;
    int queue_xoff_cells = 1920;
    int queue_xon_cells = 1536;
    int cell_bytes = 512;
    int credit_refresh_lines = 8;
    int up_state_clocks = 1;            // hub: clk_pix from a new epoch to the receiver's state of it
    int piece_start_words = 0;          // hub: display words counted in the first piece before its first word
};

enum class DropReason { fcs, sequence, missing, flush, stale, reset, overrun, count };

struct Counters {
    // sender
    uint64_t fragments_sent = 0;
    uint64_t frames_sent[kClasses] = {};
    uint64_t frames_abandoned[kClasses] = {};
    uint64_t frames_lost_at_flush[kClasses] = {};  // started, and never seen by the receiver
    uint64_t ingress_drops[kClasses] = {};
    uint64_t frames_withdrawn[kClasses] = {};   // taken back by the harness, never sent
    uint64_t probes_sent = 0;
    uint64_t credit_messages_sent = 0;
    uint64_t resync_messages_sent = 0;
    uint64_t blocked_on_credits = 0;
    // receiver
    uint64_t header_errors = 0;
    uint64_t body_crc_errors = 0;
    uint64_t stale_messages = 0;
    uint64_t sequence_breaks = 0;
    uint64_t truncated_fragments = 0;
    uint64_t probes_received = 0;
    uint64_t frames_delivered[kClasses] = {};
    uint64_t bytes_delivered[kClasses] = {};
    uint64_t frames_dropped[kClasses][int(DropReason::count)] = {};
    uint64_t buffer_overruns = 0;
    uint64_t held_frames_returned = 0;
    // link controller
    uint64_t flushes = 0;
    uint64_t resyncs = 0;

    uint64_t dropped(int cls) const;
};

const char* drop_reason_name(DropReason reason);

struct Frame {
    std::vector<uint8_t> bytes;
    int cls = 0;
    uint64_t tag = 0;
};

class Receiver;

// FRAGMENTER AND MERGER
class Sender {
public:
    enum class ResyncMode { off, every_gap, one_shot };
    struct LedgerEntry {
        int cls;
        uint8_t frame;
        int credits;
        int64_t clock;
    };

    Sender(Dir dir, const EndConfig& config, Counters& counters);

    bool send_frame(Frame frame);
    uint32_t clock(bool blank, bool line_start, int words_left);

    void new_epoch(uint8_t epoch, bool ended_ran = false);
    void count_lost_at_flush(const uint8_t* seen);
    void abandon_frame(bool cut);
    void cut_fragment() { emit_index_ = emit_count_; }
    void set_credits(int credits) { credits_ = credits; }
    int withdraw_queued();
    void apply_credit(const uint8_t* body);

    bool fragment_in_progress() const { return emit_index_ < emit_count_; }
    bool pause_requested() const { return xoff_; }
    int queued_cells() const { return cells_used_; }
    int credits() const { return credits_; }
    size_t ledger_size() const { return ledger_.size(); }
    const std::deque<LedgerEntry>& ledger() const { return ledger_; }
    bool idle() const;

    bool data_enabled = false;
    bool credit_enabled = false;
    bool probe_enabled = false;
    ResyncMode resync_mode = ResyncMode::off;
    ControlBody resync_body{};
    const Receiver* credit_source = nullptr;
    ControlBody fixed_credit_body{kNoFrame, kNoFrame, kNoFrame, 0, 0};

private:
    struct QueuedFrame {
        Frame frame;
        int cells = 0;
        int fetched = 0;
        bool cells_released = false;
    };
    struct ClassState {
        std::deque<QueuedFrame> queue;
        size_t fetch_index = 0;
        int prefetched = 0;
        bool admitted = false;
        uint8_t frame_number = 0;
        int sent = 0;
        int credits = 0;
        uint8_t next_frame = 0;
        uint8_t next_seq = 0;
        uint8_t last_eof = kNoFrame;
        uint8_t last_started = kNoFrame;
        uint8_t ended_started = kNoFrame;   // last_started of the epoch that the flush ended
    };

    void fetch();
    void release_cells(QueuedFrame& queued);
    bool try_admit(int cls);
    bool start_data(int cls, int words_left);
    void start_control(MsgType type, const ControlBody& body);
    ControlBody credit_body() const;

    Dir dir_;
    const DirParams& params_;
    EndConfig config_;
    Counters& counters_;

    ClassState classes_[kUsedClasses];
    int cells_used_ = 0;
    bool xoff_ = false;
    int64_t fetch_budget_ = 0;
    int64_t fetch_per_clock_ = 0;

    uint8_t epoch_ = 0;
    bool ended_ran_ = false;            // ended_started is known
    int credits_ = 0;
    std::deque<LedgerEntry> ledger_;
    uint16_t held_seen_ = 0;

    int64_t clock_count_ = 0;
    int64_t last_probe_ = -(int64_t(1) << 40);
    int lines_since_credit_ = 0;
    ControlBody last_credit_{kNoFrame, kNoFrame, kNoFrame, 0, 0};
    bool resync_sent_in_gap_ = false;

    uint32_t words_[64];
    int emit_count_ = 0;
    int emit_index_ = 0;
};

// SEPARATOR AND REASSEMBLER
class Receiver {
public:
    using Delivery = std::function<void(const Frame&, Tick)>;
    struct Listener {
        virtual ~Listener() = default;
        virtual void on_header(const Header& header) = 0;
        virtual void on_message(const Header& header, const uint8_t* body) = 0;
    };

    Receiver(Dir dir, const EndConfig& config, Counters& counters, Listener& listener);

    void word(uint32_t data, bool blank, bool line_start);
    void reset_parser();
    void cut(DropReason reason, bool same_epoch);
    bool mid_fragment() const { return state_ == Parse::header || state_ == Parse::body; }
    bool receiving_start() const {
        return state_ == Parse::body && header_.type == MsgType::data && header_.sof;
    }

    void data_fragment(const Header& header, const uint8_t* body);
    void probe(const uint8_t* body);
    void count_foreign(const Header& header, DropReason reason, bool previous_epoch = false);
    uint8_t fragment_epoch() const { return header_.epoch; }

    void drop_partials(DropReason reason);
    void new_epoch(int epoch = -1);
    void lose_state();
    void restart_alone(uint8_t epoch);
    void join_epoch() {
        state_lost_ = false;
        held_count_ = 0;
    }
    uint8_t seen(int cls) const { return classes_[cls].seen; }

    ControlBody credit_body() const;
    int held_credits() const { return held_credits_; }
    int used_credits() const { return used_credits_; }
    bool idle() const;
    const std::vector<uint8_t>* partial(int cls) const {
        return classes_[cls].assembling ? &classes_[cls].bytes : nullptr;
    }

    void advance(Tick now) {
        now_ = now;
        if (!forward_.empty()) forward(now);
    }
    void pause_port(Tick until);
    void set_delivery(Delivery delivery) { delivery_ = std::move(delivery); }

    // For a testbench that plays the port itself, with the port paused for good
    bool deliver_class(int cls);
    int restart_buffer(int cls);
    int waiting(int cls) const;
    uint8_t next_frame(int cls) const { return classes_[cls].next_frame; }
    void cut_at_line(uint8_t epoch);
    void fix_window() { fixed_used_ = used_credits_; }

private:
    enum class Parse { idle, header, body, skip };
    struct ClassState {
        uint8_t next_seq = 0;
        uint8_t next_frame = 0;
        uint8_t last_retired = kNoFrame;
        bool assembling = false;
        uint8_t frame = 0;
        std::vector<uint8_t> bytes;
        int allocated = 0;
        std::bitset<256> done;
        uint8_t foreign_last = kNoFrame;   // last frame of another epoch already counted
        uint8_t seen = kNoFrame;           // last frame that reached this end in the epoch before
    };
    struct Complete {
        Frame frame;
        uint8_t number;
        int credits;
        bool held;
        bool started;
        Tick ready;
    };

    void finish_header();
    void finish_body();
    void drop_partial(int cls, DropReason reason);
    void mark_done(int cls, uint8_t frame);
    void complete(int cls);
    void deliver(Complete& complete);
    void forward(Tick now);

    Dir dir_;
    const DirParams& params_;
    EndConfig config_;
    Counters& counters_;
    Listener& listener_;

    Parse state_ = Parse::idle;
    int collected_ = 0;
    uint64_t header_bits_ = 0;
    Header header_;
    int body_words_ = 0;
    int idle_run_ = 0;                  // idle words in a row while discarding
    uint64_t accumulator_ = 0;
    int held_bits_ = 0;
    uint8_t body_[128];
    int body_bytes_ = 0;

    ClassState classes_[kUsedClasses];
    int used_credits_ = 0;
    int held_credits_ = 0;
    uint16_t held_count_ = 0;
    int fixed_used_ = -1;              // credits in use when a testbench fixed the window check
    bool state_lost_ = false;           // reset, and no epoch taken since
    bool alone_lost_ = false;           // restart_alone, and no epoch change since
    uint8_t joined_epoch_ = 0;          // the epoch running at restart_alone

    std::deque<Complete> forward_;
    Tick now_ = 0;
    Tick port_free_ = 0;
    Tick paused_until_ = 0;
    Delivery delivery_;
};

}  // namespace vireo
