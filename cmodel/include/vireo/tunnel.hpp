#pragma once

#include <cstdint>
#include <functional>
#include <vector>

#include "vireo/format.hpp"
#include "vireo/paths.hpp"

namespace vireo {

struct VideoWord {
    uint32_t data = 0;   // 24 bits
    bool hs = false;
    bool vs = false;
    bool de = false;
};

struct CameraWord {
    uint16_t data = 0;   // 12 bits
    bool lv = false;
    bool fv = false;
};

enum class HubState { down = 0, learn = 1, resync = 2, run = 3 };
enum class ModuleState { synced, flushing, unsynced };
enum class FlushCause { lock, camera_clock, soc_clock, module_request, reset, host };

using DeliveryCallback = std::function<void(const Frame&, Tick)>;

// HUB END
class HubEnd : private Receiver::Listener {
public:
    explicit HubEnd(const EndConfig& config = EndConfig());
    HubEnd(const HubEnd&) = delete;
    HubEnd& operator=(const HubEnd&) = delete;

    VideoWord display_clock(const VideoWord& delayed, int words_to_line_start);
    CameraWord camera_clock(const CameraWord& word);

    bool send_frame(std::vector<uint8_t> bytes, int cls, uint64_t tag = 0);
    void set_delivery(DeliveryCallback callback) { receiver_.set_delivery(std::move(callback)); }
    void advance(Tick now) { receiver_.advance(now); }
    void pause_port(Tick until) { receiver_.pause_port(until); }
    bool pause_requested() const { return sender_.pause_requested(); }
    int withdraw_queued() { return sender_.withdraw_queued(); }

    void flush(FlushCause cause);
    void lock_lost();
    void lock_restored();
    void camera_clock_stop();
    void camera_clock_start();
    void reset_tunnel_state();

    HubState state() const { return state_; }
    uint8_t epoch() const { return epoch_; }
    int credits() const { return sender_.credits(); }
    int grant() const { return grant_; }
    uint64_t epochs_started() const { return epochs_started_; }
    int piece_words() const { return piece_words_; }   // of the last display word, 0 at a line start or boundary
    bool idle() const { return sender_.idle() && receiver_.idle(); }
    const Counters& counters() const { return counters_; }
    const Sender& sender() const { return sender_; }
    const Receiver& receiver() const { return receiver_; }

private:
    void on_header(const Header& header) override;
    void on_message(const Header& header, const uint8_t* body) override;
    bool usable() const { return lock_ok_ && camera_running_; }
    void enter(HubState state);
    void advance_epoch();
    void epoch_started();

    EndConfig config_;
    Counters counters_;
    Sender sender_;
    Receiver receiver_;

    HubState state_ = HubState::resync;
    uint8_t epoch_ = 0;
    int grant_ = 0;
    int up_wait_ = 0;                   // clk_pix until the receiver's state of the epoch is seen
    uint64_t epochs_started_ = 0;
    bool lock_ok_ = true;
    bool camera_running_ = true;
    bool state_lost_ = false;
    bool prev_hs_ = false;
    bool prev_de_ = false;
    bool prev_lv_ = false;
    int piece_words_ = 0;
};

// MODULE END
class ModuleEnd : private Receiver::Listener {
public:
    explicit ModuleEnd(const EndConfig& config = module_config());
    ModuleEnd(const ModuleEnd&) = delete;
    ModuleEnd& operator=(const ModuleEnd&) = delete;

    static EndConfig module_config();

    void display_clock(const VideoWord& word);
    CameraWord camera_clock(const CameraWord& word, int words_to_line_start);

    bool send_frame(std::vector<uint8_t> bytes, int cls, uint64_t tag = 0);
    void set_delivery(DeliveryCallback callback) { receiver_.set_delivery(std::move(callback)); }
    void advance(Tick now) { receiver_.advance(now); }
    void pause_port(Tick until) { receiver_.pause_port(until); }
    bool pause_requested() const { return sender_.pause_requested(); }
    int withdraw_queued() { return sender_.withdraw_queued(); }

    void flush(FlushCause cause);
    void lock_lost();
    void lock_restored();
    void camera_clock_stop();
    void camera_clock_start();
    void reset_tunnel_state();

    ModuleState state() const { return state_; }
    uint8_t epoch() const { return epoch_; }
    int credits() const { return sender_.credits(); }
    bool idle() const { return sender_.idle() && receiver_.idle(); }
    const Counters& counters() const { return counters_; }
    const Sender& sender() const { return sender_; }
    const Receiver& receiver() const { return receiver_; }

private:
    void on_header(const Header& header) override;
    void on_message(const Header& header, const uint8_t* body) override;
    void adopt(const Header& header, const uint8_t* body);
    void own_flush();
    void configure_sender();

    EndConfig config_;
    Counters counters_;
    Sender sender_;
    Receiver receiver_;

    ModuleState state_ = ModuleState::flushing;
    uint8_t epoch_ = 0;
    int grant_ = 0;
    ControlBody acknowledge_{};
    bool adopted_ = false;              // the sender ran the current epoch since its start
    bool receiver_valid_ = true;
    bool lock_ok_ = true;
    bool camera_running_ = true;
    bool prev_hs_ = false;
    bool prev_de_ = false;
    bool prev_lv_ = false;
};

}  // namespace vireo
