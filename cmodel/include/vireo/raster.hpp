#pragma once

#include "vireo/tunnel.hpp"

namespace vireo {

constexpr int kLookaheadCap = 63;

struct DisplayTiming {
    int h_total, v_total;
    int h_active, v_active;
    int h_front, h_sync, h_back;
    int v_front, v_sync, v_back;
};

struct CameraTiming {
    int h_total = 1650;
    int v_total = 840;
    int h_active = 1280;
    int v_active = 800;
};

DisplayTiming timing_720p60();
DisplayTiming timing_1080p30();
CameraTiming timing_800p30();

class DisplayRaster {
public:
    explicit DisplayRaster(const DisplayTiming& timing) : timing_(timing), next_(timing) {}

    VideoWord word() const;
    int words_to_line_start() const;
    void step();
    void switch_timing(const DisplayTiming& timing) { next_ = timing; }   // at the next frame

    int h() const { return h_; }
    int v() const { return v_; }
    const DisplayTiming& timing() const { return timing_; }
    uint32_t blank_data = 0;   // what the SoC drives while DE is low
    bool idle = false;         // DE, HS and VS never change, as on a display without video

private:
    DisplayTiming timing_;
    DisplayTiming next_;
    int h_ = 0;
    int v_ = 0;
};

class CameraRaster {
public:
    explicit CameraRaster(const CameraTiming& timing = timing_800p30()) : timing_(timing) {}

    CameraWord word() const;
    int words_to_line_start() const;
    void step();
    void restart() { h_ = 0; v_ = 0; }
    void seek(int64_t position);

    int h() const { return h_; }
    int v() const { return v_; }

private:
    CameraTiming timing_;
    int h_ = 0;
    int v_ = 0;
};

}  // namespace vireo
