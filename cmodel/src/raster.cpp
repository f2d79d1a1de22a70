#include "vireo/raster.hpp"

namespace vireo {

DisplayTiming timing_720p60() { return {1650, 750, 1280, 720, 110, 40, 220, 5, 5, 20}; }
DisplayTiming timing_1080p30() { return {2200, 1125, 1920, 1080, 88, 44, 148, 4, 5, 36}; }
CameraTiming timing_800p30() { return CameraTiming(); }

// DISPLAY
VideoWord DisplayRaster::word() const {
    const DisplayTiming& t = timing_;
    VideoWord word;
    if (idle) {
        word.data = blank_data;
        return word;
    }
    int hs_start = t.h_active + t.h_front;
    int vs_start = t.v_active + t.v_front;
    word.de = h_ < t.h_active && v_ < t.v_active;
    word.hs = h_ >= hs_start && h_ < hs_start + t.h_sync;
    word.vs = v_ >= vs_start && v_ < vs_start + t.v_sync;
    word.data = word.de ? uint32_t(h_ * 0x010203 + v_ * 0x0A0B0C) & 0xFFFFFF : blank_data;
    return word;
}

int DisplayRaster::words_to_line_start() const {
    if (idle) return kLookaheadCap;
    const DisplayTiming& t = timing_;
    int hs_start = t.h_active + t.h_front;
    int words;
    if (h_ < hs_start) {
        words = hs_start - h_;
    } else {
        bool next_active = v_ + 1 == t.v_total || v_ + 1 < t.v_active;
        words = t.h_total - h_ + (next_active ? 0 : hs_start);
    }
    return words < kLookaheadCap ? words : kLookaheadCap;
}

void DisplayRaster::step() {
    if (++h_ < timing_.h_total) return;
    h_ = 0;
    if (++v_ < timing_.v_total) return;
    v_ = 0;
    timing_ = next_;
}

// CAMERA
CameraWord CameraRaster::word() const {
    CameraWord word;
    word.fv = v_ < timing_.v_active;
    word.lv = word.fv && h_ < timing_.h_active;
    word.data = word.lv ? uint16_t((h_ * 5 + v_ * 3) & 0xFFF) : 0;
    return word;
}

int CameraRaster::words_to_line_start() const {
    int words = timing_.h_total - h_;
    if (v_ + 1 >= timing_.v_active && v_ + 1 < timing_.v_total) words += timing_.h_total;
    return words < kLookaheadCap ? words : kLookaheadCap;
}

void CameraRaster::seek(int64_t position) {
    int64_t frame = int64_t(timing_.h_total) * timing_.v_total;
    position %= frame;
    if (position < 0) position += frame;
    v_ = int(position / timing_.h_total);
    h_ = int(position % timing_.h_total);
}

void CameraRaster::step() {
    if (++h_ < timing_.h_total) return;
    h_ = 0;
    if (++v_ < timing_.v_total) return;
    v_ = 0;
}

}  // namespace vireo
