#include <cstdio>
#include <map>
#include <sstream>

#include "vireo/scenarios.hpp"

namespace vireo {

namespace {

Tick ms(double value) { return Tick(value * 1000.0 * double(kTicksPerUs)); }
Tick us(double value) { return Tick(value * double(kTicksPerUs)); }
double to_ms(Tick ticks) { return double(ticks) / (1000.0 * double(kTicksPerUs)); }
double to_us(Tick ticks) { return double(ticks) / double(kTicksPerUs); }

// 802.3x pause_time 0xFFFF is 65535 quanta of 512 bit times at 1 Gb/s
const Tick kLongPause = Tick(65535) * 512 * kTicksPerByte / 8;

struct Checker {
    bool ok = true;
    std::ostringstream text;

    void check(bool condition, const std::string& what) {
        text << (condition ? "  ok    " : "  FAIL  ") << what << "\n";
        ok = ok && condition;
    }
    void note(const std::string& what) { text << "  " << what << "\n"; }
};

std::string format(const char* pattern, double a, double b = 0, double c = 0) {
    char buffer[256];
    std::snprintf(buffer, sizeof buffer, pattern, a, b, c);
    return buffer;
}

TrafficSpec traffic(std::vector<int> sizes, std::vector<int> classes, double load = 1.0,
                    int burst = 1, Tick start = 0, Tick stop = kNever) {
    TrafficSpec spec;
    spec.sizes = std::move(sizes);
    spec.classes = std::move(classes);
    spec.load = load;
    spec.burst_frames = burst;
    spec.start = start;
    spec.stop = stop;
    return spec;
}

const std::vector<int> kMixedSizes{1522, 64, 700, 1045, 200, 1153, 90, 1500, 577, 64, 1300, 333};

// Run until the condition holds, checked every step, and return the time or kNever
Tick wait_for(Link& link, const std::function<bool()>& condition, Tick limit, Tick step = us(5)) {
    while (link.now() < limit) {
        if (condition()) return link.now();
        link.run_until(std::min(limit, link.now() + step));
    }
    return condition() ? link.now() : kNever;
}

bool running(const Link& link) {
    return link.hub.state() == HubState::run && link.module.state() == ModuleState::synced;
}

void finish(Link& link, Checker& checker, Tick drain_time = ms(200)) {
    link.stop_sources(link.now());
    bool drained = link.drain(link.now() + drain_time);
    checker.check(drained, "every queue and buffer drained");
    std::string report;
    bool down = link.accounting_ok(kDown, &report);
    bool up = link.accounting_ok(kUp, &report);
    checker.text << report;
    checker.check(down, "downstream: sent = delivered + counted drops, nothing corrupt, repeated or reordered");
    checker.check(up, "upstream: sent = delivered + counted drops, nothing corrupt, repeated or reordered");
}

void check_credits_home(Link& link, Checker& checker) {
    checker.check(link.hub.sender().ledger_size() == 0 && link.hub.credits() == 72,
                  format("hub credits back to the full window (%.0f)", link.hub.credits()));
    checker.check(link.module.sender().ledger_size() == 0 && link.module.credits() == 72,
                  format("module credits back to the full window (%.0f)", link.module.credits()));
}

// SCENARIOS
void end_to_end(Checker& checker, uint64_t seed, bool full) {
    LinkConfig config;
    config.seed = seed;
    config.camera_offset_units = int64_t(seed % 1650) * 7;
    Link link(config);
    Tick stop = full ? ms(60) : ms(6);
    link.add_source(kDown, traffic(kMixedSizes, {1, 0, 1}, 0.5, 4, 0, stop));
    link.add_source(kUp, traffic(kMixedSizes, {0, 1, 1}, 0.1, 2, 0, stop));
    link.run_until(stop);
    checker.check(running(link), "link in RUN at both ends");
    finish(link, checker);
    checker.check(link.board.delivered_count(kDown, 0) > 0 && link.board.delivered_count(kDown, 1) > 0 &&
                      link.board.delivered_count(kUp, 0) > 0 && link.board.delivered_count(kUp, 1) > 0,
                  "frames of both classes delivered both ways");
    uint64_t dropped = 0;
    for (int cls = 0; cls < kUsedClasses; ++cls)
        dropped += link.hub.counters().dropped(cls) + link.module.counters().dropped(cls);
    checker.check(dropped == 0, "no frame dropped on a clean link");
    check_credits_home(link, checker);
}

// A flush while the module's port is paused leaves 72 credits of frames held. The
// resync grants 0, and the first credit messages that return them are lost.
void held_credit_lost(Checker& checker, uint64_t seed, bool) {
    LinkConfig config;
    config.seed = seed;
    Link link(config);
    link.add_source(kDown, traffic({1522}, {1}, 1.0, 1, 0, ms(30)));

    Tick pause_end = ms(3) + ms(6);
    link.at(ms(3), [&] { link.module.pause_port(pause_end); });
    link.at(ms(5), [&] { link.break_link(); });
    link.at(ms(6), [&] { link.restore_link(); });

    FragmentTap tap(Dir::up);
    int lost = 0;
    tap.match = [&](const Header& header) {
        return header.type == MsgType::credit && link.now() > pause_end && lost++ < 3;
    };
    tap.target_word = 4;
    link.up_tap = [&](CameraWord& word) { tap(word); };

    link.run_until(ms(6) + ms(1));
    checker.check(running(link), "link back in RUN after the flush");
    checker.check(link.module.receiver().held_credits() == 72,
                  format("module holds 72 credits of frames (%.0f)", link.module.receiver().held_credits()));
    checker.check(link.hub.credits() == 0, format("resync granted 0 credits (%.0f)", link.hub.credits()));

    link.run_until(ms(30));
    checker.check(tap.hits == 3, format("three credit messages lost after the pause (%.0f)", double(tap.hits)));
    checker.check(link.module.counters().held_frames_returned == 3, "three held frames returned as a count");
    checker.check(link.hub.counters().body_crc_errors == 3, "hub counted three body CRC errors");
    uint64_t before = link.board.delivered_count(kDown, 1);
    link.run_until(ms(32));
    checker.check(link.board.delivered_count(kDown, 1) > before || link.hub.idle(),
                  "downstream traffic flows after the lost messages");
    finish(link, checker);
    check_credits_home(link, checker);
}

// The EOF fragment of the last bulk frame is lost while express keeps flowing. Only
// the probe can then return the bulk frame's credits.
void lost_eof_probe(Checker& checker, uint64_t seed, bool) {
    LinkConfig config;
    config.seed = seed;
    Link link(config);
    link.add_source(kDown, traffic({1522}, {1}, 1.0, 1, 0, us(100)));
    link.add_source(kDown, traffic({64}, {0}, 0.2, 8, 0, ms(12)));

    FragmentTap tap(Dir::down);
    Tick hit_time = kNever;
    tap.match = [&](const Header& header) {
        bool last_bulk = header.type == MsgType::data && header.cls == 1 && header.eof && header.frame == 8;
        if (last_bulk) hit_time = link.now();
        return last_bulk;
    };
    link.down_tap = [&](VideoWord& word) { tap(word); };

    Tick found = wait_for(link, [&] { return tap.hits > 0; }, ms(5));
    checker.check(found != kNever && link.board.sent_count(kDown, 1) == 9,
                  "EOF header of the last of nine bulk frames corrupted");
    uint64_t probes = link.hub.counters().probes_sent;
    auto bulk_held = [&] {
        for (const auto& entry : link.hub.sender().ledger())
            if (entry.cls == 1) return true;
        return false;
    };
    Tick recovered = wait_for(link, [&] { return !bulk_held(); }, found + ms(2), us(1));
    checker.check(recovered != kNever, "bulk frame's credits returned to the hub");
    if (recovered != kNever)
        checker.check(recovered - hit_time < us(200),
                      format("returned %.1f us after the loss, within the 80 us probe time and one credit loop",
                             to_us(recovered - hit_time)));
    checker.check(link.hub.counters().probes_sent > probes, "a probe was sent");
    checker.check(link.module.counters().frames_dropped[1][int(DropReason::sequence)] == 1,
                  "module dropped and counted the broken bulk frame");
    link.run_until(ms(12));
    finish(link, checker);
    check_credits_home(link, checker);
}

// The header of a first fragment is lost, and the link breaks before the frame's next
// fragment, once downstream and once upstream. Nothing of the frame reached the receiver,
// so only its sender can count it, when the resync message names the last frame seen.
void lost_before_flush(Checker& checker, uint64_t seed, bool) {
    LinkConfig config;
    config.seed = seed;
    Link link(config);
    Tick stop = ms(16);
    link.add_source(kDown, traffic(kMixedSizes, {1, 0, 1}, 0.6, 4, 0, stop));
    link.add_source(kUp, traffic(kMixedSizes, {0, 1}, 0.15, 2, 0, stop));

    FragmentTap down(Dir::down);
    FragmentTap up(Dir::up);
    bool armed[2] = {false, false};
    int lost_class[2] = {-1, -1};
    auto arm = [&](FragmentTap& tap, int dir) {
        tap.match = [&, dir](const Header& header) {
            if (!armed[dir] || header.type != MsgType::data || !header.sof) return false;
            armed[dir] = false;
            lost_class[dir] = header.cls;
            link.at(link.now(), [&] { link.break_link(); });
            link.at(link.now() + ms(1), [&] { link.restore_link(); });
            return true;
        };
    };
    arm(down, kDown);
    arm(up, kUp);
    link.down_tap = [&](VideoWord& word) { down(word); };
    link.up_tap = [&](CameraWord& word) { up(word); };

    link.run_until(ms(4) + us(double(seed * 37 % 1000)));
    armed[kDown] = true;
    Tick back = wait_for(link, [&] { return down.hits > 0 && running(link); }, link.now() + ms(8));
    checker.check(down.hits == 1 && back != kNever, "downstream first header lost, link broken and back in RUN");
    armed[kUp] = true;
    back = wait_for(link, [&] { return up.hits > 0 && running(link); }, link.now() + ms(8));
    checker.check(up.hits == 1 && back != kNever, "upstream first header lost, link broken and back in RUN");
    link.run_until(stop);

    for (int dir = 0; dir < 2; ++dir) {
        const Counters& sender = dir == kDown ? link.hub.counters() : link.module.counters();
        int cls = lost_class[dir];
        bool ok = cls >= 0 && sender.frames_lost_at_flush[cls] == 1 && sender.frames_lost_at_flush[1 - cls] == 0;
        checker.check(ok, format(dir == kDown ? "hub counted the class %.0f frame lost at the flush (%.0f, %.0f)"
                                              : "module counted the class %.0f frame lost at the flush (%.0f, %.0f)",
                                 cls, double(sender.frames_lost_at_flush[0]), double(sender.frames_lost_at_flush[1])));
    }
    finish(link, checker);
    check_credits_home(link, checker);
}

// Frames held at the hub behind a paused port when the link flushes
void resync_held(Checker& checker, uint64_t seed, bool) {
    LinkConfig config;
    config.seed = seed;
    Link link(config);
    link.add_source(kUp, traffic({1522, 1200, 700}, {1}, 1.0, 1, 0, ms(40)));
    link.add_source(kDown, traffic({800}, {1}, 0.2, 4, 0, ms(40)));

    link.at(ms(3), [&] { link.hub.pause_port(ms(3) + ms(10)); });
    int grant = -1, free_space = -1, held = -1;
    link.at(ms(8), [&] {
        link.break_link();
        grant = link.hub.grant();
        free_space = 72 - link.hub.receiver().used_credits();
        held = link.hub.receiver().held_credits();
    });
    link.at(ms(9), [&] { link.restore_link(); });

    link.run_until(ms(9));
    checker.check(held > 0, format("hub held %.0f credits of frames at the flush", held));
    checker.check(grant == free_space, format("grant %.0f equals the free space %.0f", grant, free_space));
    Tick synced = wait_for(link, [&] { return running(link); }, ms(12));
    checker.check(synced != kNever, "link back in RUN");
    checker.check(link.module.credits() <= grant, "module took the grant as its credit count");
    link.run_until(ms(40));
    checker.check(link.hub.counters().buffer_overruns == 0, "hub reassembly buffer never overrun");
    checker.check(link.hub.counters().held_frames_returned > 0, "held frames returned as a count");
    finish(link, checker);
    check_credits_home(link, checker);
}

void restart(Checker& checker, uint64_t seed, bool full, bool hub_side) {
    LinkConfig config;
    config.seed = seed;
    Link link(config);
    Tick stop = full ? ms(60) : ms(14);
    link.add_source(kDown, traffic(kMixedSizes, {1, 0}, 1.0, 1, 0, stop));
    link.add_source(kUp, traffic(kMixedSizes, {1, 1, 0}, 1.0, 1, 0, stop));
    Tick reset = ms(4) + us(double(seed * 37 % 1000));
    bool lost = false;
    link.at(reset, [&] {
        if (hub_side) link.hub.reset_tunnel_state();
        else link.module.reset_tunnel_state();
        lost = hub_side ? link.hub.state() == HubState::learn : link.module.state() == ModuleState::unsynced;
    });
    link.run_until(reset + us(1));
    checker.check(lost, hub_side ? "hub in LEARN after its reset" : "module unsynced after its reset");
    Tick back = wait_for(link, [&] { return running(link); }, reset + ms(17));
    checker.check(back != kNever, "link back in RUN");
    if (back != kNever) checker.note(format("resynchronized %.1f us after the reset", to_us(back - reset)));
    checker.check(link.hub.counters().buffer_overruns == 0 && link.module.counters().buffer_overruns == 0,
                  "no reassembly buffer overrun");
    link.run_until(stop);
    finish(link, checker);
    check_credits_home(link, checker);
}

void restart_hub(Checker& checker, uint64_t seed, bool full) { restart(checker, seed, full, true); }
void restart_module(Checker& checker, uint64_t seed, bool full) { restart(checker, seed, full, false); }

// The SoC drives a held colour equal to a header's first word in every blank pixel
void blanking_header(Checker& checker, uint64_t seed, bool) {
    LinkConfig config;
    config.seed = seed;
    Link link(config);
    Header header;
    header.type = MsgType::data;
    header.cls = 1;
    header.sof = true;
    header.length = 100;
    link.display_.blank_data = uint32_t(pack_header(header) >> 24);
    link.add_source(kDown, traffic({300, 1522}, {1}, 0.1, 2, 0, ms(10)));

    link.run_until(ms(10));
    checker.check(link.module.counters().header_errors == 0,
                  format("module saw no false header (%.0f header errors)", link.module.counters().header_errors));
    checker.check(link.module.counters().sequence_breaks == 0, "no sequence break downstream");
    finish(link, checker);
    uint64_t dropped = link.module.counters().dropped(0) + link.module.counters().dropped(1);
    checker.check(dropped == 0, "no downstream frame dropped");
}

void lock_mid_fragment(Checker& checker, uint64_t seed, bool full) {
    LinkConfig config;
    config.seed = seed;
    Link link(config);
    Tick stop = full ? ms(80) : ms(30);
    link.add_source(kDown, traffic(kMixedSizes, {1, 0}, 1.0, 1, 0, stop));
    link.add_source(kUp, traffic(kMixedSizes, {1, 0}, 1.0, 1, 0, stop));

    link.run_until(ms(4) + us(double(seed * 37 % 1000)));
    // Break in the body of a first fragment both ways, the case where only the receiver
    // can count the frame
    Tick cut = wait_for(link, [&] { return link.module.receiver().receiving_start() &&
                                           link.hub.receiver().receiving_start(); },
                        ms(30), kTicksPerPix);
    checker.check(cut != kNever, "link broken inside a first fragment in both directions");
    link.break_link();
    link.run_until(cut + ms(2));
    Tick restored = link.now();
    link.restore_link();
    Tick back = wait_for(link, [&] { return running(link); }, restored + ms(20));
    checker.check(back != kNever && back - restored < ms(16.67),
                  format("recovered %.3f ms after the lock returned, within one video frame",
                         back == kNever ? -1.0 : to_ms(back - restored)));
    link.run_until(stop);
    finish(link, checker);
    check_credits_home(link, checker);
}

void camera_stop(Checker& checker, uint64_t seed, bool full) {
    LinkConfig config;
    config.seed = seed;
    Link link(config);
    Tick stop = full ? ms(80) : ms(30);
    link.add_source(kDown, traffic(kMixedSizes, {1, 0}, 1.0, 1, 0, stop));
    link.add_source(kUp, traffic(kMixedSizes, {1, 0}, 1.0, 1, 0, stop));
    link.run_until(ms(5) + us(double(seed * 37 % 1000)));
    link.stop_camera();
    checker.check(link.hub.state() == HubState::down, "hub DOWN while the camera clock is stopped");
    link.run_until(link.now() + ms(3));
    Tick started = link.now();
    link.start_camera();
    Tick back = wait_for(link, [&] { return running(link); }, started + ms(40));
    checker.check(back != kNever && back - started < ms(33.4),
                  format("recovered %.3f ms after the camera clock returned, within one camera frame",
                         back == kNever ? -1.0 : to_ms(back - started)));
    link.run_until(stop);
    checker.check(link.hub.counters().header_errors == 0,
                  "no header error at the hub, so the fragment cut by the stop was not resumed");
    finish(link, checker);
    check_credits_home(link, checker);
}

void mode_change(Checker& checker, uint64_t seed, bool full) {
    LinkConfig config;
    config.seed = seed;
    Link link(config);
    Tick to_1080 = full ? ms(60) : ms(20);
    Tick back_720 = full ? ms(260) : ms(90);
    Tick stop = full ? ms(400) : ms(140);
    link.add_source(kDown, traffic({1522, 200, 1045, 64}, {1, 1, 0, 1}, 0.31, 32, 0, stop));
    link.add_source(kUp, traffic({1522, 64}, {1}, 0.08, 4, 0, stop));
    link.at(to_1080, [&] { link.switch_display(timing_1080p30()); });
    link.at(back_720, [&] { link.switch_display(timing_720p60()); });

    link.run_until(to_1080);
    Tick window_start = to_1080 + ms(40);
    Tick window_end = back_720 - ms(5);
    link.board.set_window(window_start, window_end);
    int max_cells = 0;
    bool pause_seen = false;
    for (Tick t = to_1080; t < back_720; t += us(50)) {
        link.run_until(t);
        max_cells = std::max(max_cells, link.hub.sender().queued_cells());
        pause_seen = pause_seen || link.hub.pause_requested();
    }
    double mbps = double(link.board.window_bits(kDown)) / to_us(window_end - window_start);
    checker.note(format("1080p30 delivered %.1f Mb/s with 310 Mb/s offered, peak queue %.0f cells", mbps, max_cells));
    checker.check(pause_seen, "pause engaged at 1080p30");
    checker.check(max_cells <= 2048, "queue stayed within the link limit");
    link.run_until(stop);
    finish(link, checker, ms(400));
    for (int cls = 0; cls < kUsedClasses; ++cls)
        checker.check(link.module.counters().dropped(cls) == 0 && link.hub.counters().ingress_drops[cls] == 0,
                      format("class %.0f: no frame lost", cls));
}

void bursts(Checker& checker, uint64_t seed, bool full) {
    LinkConfig config;
    config.seed = seed;
    Link link(config);
    Tick stop = full ? ms(300) : ms(40);
    // 100 maximum frames back to back at 1 Gb/s, then idle to a 300 Mb/s average
    link.add_source(kDown, traffic({1522, 64, 1522, 594}, {1, 0, 1, 1}, 0.30, 100, 0, stop));
    link.add_source(kUp, traffic({1522, 64, 594}, {1, 0, 1}, 0.08, 40, 0, stop));
    link.board.set_window(ms(20), stop);
    int max_cells[2] = {0, 0};
    for (Tick t = 0; t < stop; t += us(20)) {
        link.run_until(t);
        max_cells[0] = std::max(max_cells[0], link.hub.sender().queued_cells());
        max_cells[1] = std::max(max_cells[1], link.module.sender().queued_cells());
    }
    link.run_until(stop);
    double seconds = to_us(stop - ms(20));
    checker.note(format("delivered %.1f Mb/s down, %.1f Mb/s up", double(link.board.window_bits(kDown)) / seconds,
                        double(link.board.window_bits(kUp)) / seconds));
    checker.note(format("peak queue %.0f cells at the hub, %.0f at the module", max_cells[0], max_cells[1]));
    finish(link, checker);
    for (int dir = 0; dir < 2; ++dir) {
        const Counters& receiver = dir == kDown ? link.module.counters() : link.hub.counters();
        const Counters& sender = dir == kDown ? link.hub.counters() : link.module.counters();
        checker.check(receiver.dropped(0) + receiver.dropped(1) + sender.ingress_drops[0] + sender.ingress_drops[1] == 0,
                      dir == kDown ? "no downstream frame lost" : "no upstream frame lost");
    }
}

void bit_errors(Checker& checker, uint64_t seed, bool full, double ber) {
    LinkConfig config;
    config.seed = seed;
    config.ber_down = ber;
    config.ber_up = ber;
    Link link(config);
    Tick stop = full ? ms(500) : ms(30);
    link.add_source(kDown, traffic(kMixedSizes, {1, 0, 1}, 1.0, 1, 0, stop));
    link.add_source(kUp, traffic(kMixedSizes, {1, 0}, 1.0, 1, 0, stop));
    link.board.set_window(ms(5), stop);
    link.run_until(stop);
    double span = to_us(stop - ms(5));
    const Counters& hub = link.hub.counters();
    const Counters& module = link.module.counters();
    checker.note(format("bit errors injected: %.0f down, %.0f up", double(link.bit_errors[kDown]),
                        double(link.bit_errors[kUp])));
    checker.note(format("delivered %.1f Mb/s down, %.1f Mb/s up", double(link.board.window_bits(kDown)) / span,
                        double(link.board.window_bits(kUp)) / span));
    std::ostringstream text;
    text << "module: header errors " << module.header_errors << ", body CRC " << module.body_crc_errors
         << ", sequence breaks " << module.sequence_breaks << ", probes received " << module.probes_received
         << "; hub: header errors " << hub.header_errors << ", body CRC " << hub.body_crc_errors
         << ", sequence breaks " << hub.sequence_breaks << ", probes received " << hub.probes_received;
    checker.note(text.str());
    checker.check(link.bit_errors[kDown] > 0 && link.bit_errors[kUp] > 0, "errors were injected both ways");
    finish(link, checker);
    check_credits_home(link, checker);
}

void bit_errors_low(Checker& checker, uint64_t seed, bool full) { bit_errors(checker, seed, full, 1e-7); }
void bit_errors_high(Checker& checker, uint64_t seed, bool full) { bit_errors(checker, seed, full, 1e-5); }

// The far end's port is paused for 33.6 ms, and the link loses lock inside the pause
void long_pause(Checker& checker, uint64_t seed, bool full, bool hub_port) {
    LinkConfig config;
    config.seed = seed;
    Link link(config);
    Tick stop = full ? ms(90) : ms(60);
    link.add_source(kDown, traffic({1522, 1045, 200}, {1, 1, 0}, 1.0, 1, 0, stop));
    link.add_source(kUp, traffic({1522, 1045, 200}, {1, 1, 0}, 1.0, 1, 0, stop));
    Tick pause = ms(5);
    link.at(pause, [&] {
        if (hub_port) link.hub.pause_port(pause + kLongPause);
        else link.module.pause_port(pause + kLongPause);
    });
    link.at(pause + ms(12), [&] { link.break_link(); });
    link.at(pause + ms(14), [&] { link.restore_link(); });
    link.run_until(pause + ms(16));
    checker.check(running(link), "link resynchronized inside the pause");
    const Receiver& receiver = hub_port ? link.hub.receiver() : link.module.receiver();
    checker.note(format("%.0f credits of frames held behind the pause", receiver.held_credits()));
    link.run_until(stop);
    checker.check(link.hub.counters().buffer_overruns == 0 && link.module.counters().buffer_overruns == 0,
                  "no reassembly buffer overrun");
    finish(link, checker);
    check_credits_home(link, checker);
}

void long_pause_hub(Checker& checker, uint64_t seed, bool full) { long_pause(checker, seed, full, true); }
void long_pause_module(Checker& checker, uint64_t seed, bool full) { long_pause(checker, seed, full, false); }

using ScenarioFunction = void (*)(Checker&, uint64_t, bool);

const std::map<std::string, ScenarioFunction>& table() {
    static const std::map<std::string, ScenarioFunction> entries{
        {"end_to_end", end_to_end},
        {"held_credit_lost", held_credit_lost},
        {"lost_eof_probe", lost_eof_probe},
        {"resync_held", resync_held},
        {"lost_before_flush", lost_before_flush},
        {"restart_hub", restart_hub},
        {"restart_module", restart_module},
        {"blanking_header", blanking_header},
        {"lock_mid_fragment", lock_mid_fragment},
        {"camera_stop", camera_stop},
        {"mode_change", mode_change},
        {"bursts", bursts},
        {"bit_errors_1e-7", bit_errors_low},
        {"bit_errors_1e-5", bit_errors_high},
        {"long_pause_hub_port", long_pause_hub},
        {"long_pause_module_port", long_pause_module},
    };
    return entries;
}

}  // namespace

std::vector<std::string> scenario_names() {
    std::vector<std::string> names;
    for (const auto& entry : table()) names.push_back(entry.first);
    return names;
}

bool run_scenario(const std::string& name, uint64_t seed, ScenarioResult& result, bool full) {
    auto found = table().find(name);
    if (found == table().end()) return false;
    Checker checker;
    found->second(checker, seed, full);
    result.pass = checker.ok;
    result.report = checker.text.str();
    return true;
}

}  // namespace vireo
