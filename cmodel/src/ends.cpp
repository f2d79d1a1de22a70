#include "vireo/tunnel.hpp"

#include <algorithm>

namespace vireo {

// HUB LINK CONTROLLER
HubEnd::HubEnd(const EndConfig& config)
    : config_(config), sender_(Dir::down, config, counters_),
      receiver_(Dir::up, config, counters_, *this) {
    sender_.credit_source = &receiver_;
    piece_words_ = config_.piece_start_words;
    state_lost_ = true;
    grant_ = config_.window;
    enter(HubState::learn);
}

void HubEnd::enter(HubState state) {
    state_ = state;
    sender_.data_enabled = state == HubState::run;
    sender_.probe_enabled = state == HubState::run;
    // A restarted hub stays silent in LEARN: a credit message of no frame could carry the
    // epoch of a live module and release its reservations.
    sender_.credit_enabled = state == HubState::resync || state == HubState::run;
    // the request goes out once the receiver's state of the epoch is seen (display_clock)
    if (state == HubState::resync)
        sender_.resync_body = {uint8_t(ResyncOp::request), uint8_t(grant_), receiver_.seen(0), receiver_.seen(1),
                               kNoFrame};
}

// The receiver's state of a new epoch reaches the controller up_state_clocks later, through
// the crossing. Until then the hub sends no request and its credit messages carry the
// epoch's start values.
void HubEnd::epoch_started() {
    up_wait_ = std::max(1, config_.up_state_clocks);
    epochs_started_++;
}

void HubEnd::advance_epoch() {
    bool ran = state_ == HubState::run;
    epoch_ = uint8_t((epoch_ + 1) & 3);
    sender_.abandon_frame(false);
    sender_.new_epoch(epoch_, ran);
    receiver_.drop_partials(DropReason::flush);
    receiver_.new_epoch(epoch_);
    grant_ = config_.window - receiver_.held_credits();
    counters_.flushes++;
    epoch_started();
}

void HubEnd::flush(FlushCause) {
    // A fragment cut by the link going down belongs to the epoch that is ending, so it is
    // counted before the epoch advances and its number is among those the hub names.
    if (!usable() && state_ != HubState::down)
        receiver_.cut(DropReason::flush, receiver_.fragment_epoch() == epoch_);
    if (state_ == HubState::run) {
        advance_epoch();
        enter(usable() ? HubState::resync : HubState::down);
        return;
    }
    receiver_.drop_partials(DropReason::flush);
    if (!usable()) enter(HubState::down);
}

void HubEnd::lock_lost() {
    lock_ok_ = false;
    flush(FlushCause::lock);
}

void HubEnd::lock_restored() {
    lock_ok_ = true;
    if (state_ == HubState::down && usable())
        enter(state_lost_ ? HubState::learn : HubState::resync);
}

void HubEnd::camera_clock_stop() {
    camera_running_ = false;
    flush(FlushCause::camera_clock);
}

void HubEnd::camera_clock_start() {
    camera_running_ = true;
    prev_lv_ = false;
    if (state_ == HubState::down && usable())
        enter(state_lost_ ? HubState::learn : HubState::resync);
}

void HubEnd::reset_tunnel_state() {
    // The fragment on the wire is cut, so the module fills its tail with whatever follows
    sender_.abandon_frame(true);
    sender_.new_epoch(0);
    receiver_.lose_state();
    state_lost_ = true;
    epoch_ = 0;
    grant_ = config_.window - receiver_.held_credits();
    counters_.flushes++;
    epoch_started();
    enter(usable() ? HubState::learn : HubState::down);
}

bool HubEnd::send_frame(std::vector<uint8_t> bytes, int cls, uint64_t tag) {
    Frame frame;
    frame.bytes = std::move(bytes);
    frame.cls = cls;
    frame.tag = tag;
    return sender_.send_frame(std::move(frame));
}

// HUB CLOCKS
VideoWord HubEnd::display_clock(const VideoWord& delayed, int words_to_line_start) {
    bool line_start = (delayed.de && !prev_de_) || (delayed.hs && !prev_hs_);
    prev_de_ = delayed.de;
    prev_hs_ = delayed.hs;

    // A piece boundary counts as a line start for the sender's repetition rules
    bool boundary = false;
    if (line_start) {
        piece_words_ = 0;
    } else if (++piece_words_ == kPieceWords) {
        piece_words_ = 0;
        boundary = true;
    }
    bool quiet = piece_words_ >= kPieceWords - kQuietWords;

    bool up_ready = up_wait_ == 0;
    if (up_wait_ > 0) up_wait_--;
    sender_.resync_mode = state_ == HubState::resync && up_ready ? Sender::ResyncMode::every_gap
                                                                 : Sender::ResyncMode::off;
    sender_.credit_source = up_ready ? &receiver_ : nullptr;

    VideoWord out = delayed;
    uint32_t word = sender_.clock(!delayed.de, line_start || boundary, quiet ? 0 : words_to_line_start);
    if (!delayed.de) out.data = word;
    return out;
}

CameraWord HubEnd::camera_clock(const CameraWord& word) {
    bool line_start = word.lv && !prev_lv_;
    prev_lv_ = word.lv;
    if (state_ != HubState::down) receiver_.word(word.data, !word.lv, line_start);

    CameraWord clean = word;
    if (!word.lv) clean.data = 0;
    return clean;
}

// HUB RECEIVED MESSAGES
void HubEnd::on_header(const Header& header) {
    if (state_ != HubState::learn) return;
    epoch_ = uint8_t((header.epoch + 1) & 3);
    state_lost_ = false;
    sender_.new_epoch(epoch_);
    // Held frames that left since the reset are inside the grant, so the count restarts here.
    receiver_.join_epoch();
    grant_ = config_.window - receiver_.held_credits();
    epoch_started();
    enter(HubState::resync);
}

void HubEnd::on_message(const Header& header, const uint8_t* body) {
    if (header.type == MsgType::resync) {
        if (header.epoch != epoch_) return;
        if (body[0] == uint8_t(ResyncOp::acknowledge) && state_ == HubState::resync) {
            sender_.count_lost_at_flush(body + 2);
            sender_.set_credits(body[1]);
            counters_.resyncs++;
            enter(HubState::run);
        } else if (body[0] == uint8_t(ResyncOp::flush_request) &&
                   (state_ == HubState::run || state_ == HubState::resync)) {
            advance_epoch();
            enter(HubState::resync);
        }
        return;
    }

    if (header.epoch != epoch_) {
        counters_.stale_messages++;
        receiver_.count_foreign(header, DropReason::stale, header.epoch == ((epoch_ + 3) & 3));
        return;
    }

    switch (header.type) {
    case MsgType::credit:
        // Before the acknowledge the module's held count may already have moved, and
        // the acknowledge would overwrite it, so credits wait for RUN
        if (state_ == HubState::run) sender_.apply_credit(body);
        break;
    case MsgType::probe:
        receiver_.probe(body);
        break;
    case MsgType::data:
        receiver_.data_fragment(header, body);
        break;
    default:
        break;
    }
}

// MODULE
EndConfig ModuleEnd::module_config() {
    EndConfig config;
    config.prefetch_rate_mbps = 1000;
    return config;
}

ModuleEnd::ModuleEnd(const EndConfig& config)
    : config_(config), sender_(Dir::up, config, counters_),
      receiver_(Dir::down, config, counters_, *this) {
    sender_.credit_source = &receiver_;
    receiver_valid_ = false;
    state_ = ModuleState::unsynced;
    configure_sender();
}

void ModuleEnd::configure_sender() {
    bool synced = state_ == ModuleState::synced;
    sender_.data_enabled = synced;
    sender_.probe_enabled = synced;
    sender_.credit_enabled = state_ != ModuleState::unsynced && receiver_valid_;
    // A module without state asks for a flush with its reset epoch, so a silent hub in
    // LEARN can learn it.
    if (state_ == ModuleState::flushing || state_ == ModuleState::unsynced) {
        sender_.resync_body = {uint8_t(ResyncOp::flush_request), 0, 0, 0, 0};
        sender_.resync_mode = Sender::ResyncMode::every_gap;
    } else if (sender_.resync_mode == Sender::ResyncMode::every_gap) {
        sender_.resync_mode = Sender::ResyncMode::off;
    }
}

void ModuleEnd::own_flush() {
    receiver_.drop_partials(DropReason::flush);
    if (state_ == ModuleState::unsynced) return;
    if (state_ == ModuleState::synced) counters_.flushes++;
    state_ = ModuleState::flushing;
    configure_sender();
}

void ModuleEnd::adopt(const Header& header, const uint8_t* body) {
    sender_.abandon_frame(false);
    sender_.new_epoch(header.epoch, adopted_);
    sender_.count_lost_at_flush(body + 2);
    sender_.set_credits(body[1]);
    receiver_.drop_partials(DropReason::flush);
    receiver_.new_epoch();
    epoch_ = header.epoch;
    grant_ = config_.window - receiver_.held_credits();
    adopted_ = true;
    receiver_valid_ = true;
    state_ = ModuleState::synced;
    counters_.resyncs++;
    configure_sender();
    acknowledge_ = {uint8_t(ResyncOp::acknowledge), uint8_t(grant_), receiver_.seen(0), receiver_.seen(1), kNoFrame};
    sender_.resync_body = acknowledge_;
    sender_.resync_mode = Sender::ResyncMode::one_shot;
}

void ModuleEnd::flush(FlushCause) { own_flush(); }

void ModuleEnd::lock_lost() {
    lock_ok_ = false;
    receiver_.cut(DropReason::flush, receiver_valid_ && state_ != ModuleState::unsynced &&
                                         receiver_.fragment_epoch() == epoch_);
    own_flush();
}

void ModuleEnd::lock_restored() { lock_ok_ = true; }

void ModuleEnd::camera_clock_stop() { camera_running_ = false; }

void ModuleEnd::camera_clock_start() {
    camera_running_ = true;
    prev_lv_ = false;
    sender_.cut_fragment();
    own_flush();
}

void ModuleEnd::reset_tunnel_state() {
    sender_.abandon_frame(true);
    sender_.new_epoch(0);
    receiver_.lose_state();
    receiver_valid_ = false;
    adopted_ = false;
    state_ = ModuleState::unsynced;
    epoch_ = 0;
    configure_sender();
}

bool ModuleEnd::send_frame(std::vector<uint8_t> bytes, int cls, uint64_t tag) {
    Frame frame;
    frame.bytes = std::move(bytes);
    frame.cls = cls;
    frame.tag = tag;
    return sender_.send_frame(std::move(frame));
}

// MODULE CLOCKS
void ModuleEnd::display_clock(const VideoWord& word) {
    bool line_start = (word.de && !prev_de_) || (word.hs && !prev_hs_);
    prev_de_ = word.de;
    prev_hs_ = word.hs;
    if (lock_ok_) receiver_.word(word.data, !word.de, line_start);
}

CameraWord ModuleEnd::camera_clock(const CameraWord& word, int words_to_line_start) {
    bool line_start = word.lv && !prev_lv_;
    prev_lv_ = word.lv;
    CameraWord out = word;
    uint32_t data = sender_.clock(!word.lv, line_start, words_to_line_start);
    if (!word.lv) out.data = uint16_t(data);
    return out;
}

// MODULE RECEIVED MESSAGES
void ModuleEnd::on_header(const Header& header) {
    // A request's epoch is learnt too, but the request itself is not adopted.
    if (state_ != ModuleState::unsynced) return;
    epoch_ = header.epoch;
    sender_.new_epoch(epoch_);
    state_ = ModuleState::flushing;
    configure_sender();
}

void ModuleEnd::on_message(const Header& header, const uint8_t* body) {
    if (header.type == MsgType::resync) {
        if (body[0] != uint8_t(ResyncOp::request)) return;
        if (state_ == ModuleState::unsynced || header.epoch != epoch_) {
            adopt(header, body);
        } else if (state_ == ModuleState::synced) {
            sender_.resync_body = acknowledge_;
            sender_.resync_mode = Sender::ResyncMode::one_shot;
        }
        return;
    }

    bool stale = state_ == ModuleState::unsynced || header.epoch != epoch_;
    if (stale) counters_.stale_messages++;
    if (stale || !receiver_valid_) {
        bool previous = state_ != ModuleState::unsynced && header.epoch == ((epoch_ + 3) & 3);
        receiver_.count_foreign(header, DropReason::stale, previous);
        return;
    }

    switch (header.type) {
    case MsgType::credit:
        sender_.apply_credit(body);
        break;
    case MsgType::probe:
        receiver_.probe(body);
        break;
    case MsgType::data:
        receiver_.data_fragment(header, body);
        break;
    default:
        break;
    }
}

}  // namespace vireo
