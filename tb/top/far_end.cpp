#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "svdpi.h"
#include "verilated.h"
#include "vireo/link.hpp"
#include "vireo/raster.hpp"
#include "vireo/tunnel.hpp"

using vireo::Tick;

namespace {

constexpr int kLinks = 3;
constexpr int kRing = 4096;
constexpr int kDown = 0;
constexpr int kUp = 1;

Tick ticks(int64_t ps) { return ps * 259875 / 1000000; }

uint64_t mix(uint64_t value) {
    value += 0x9e3779b97f4a7c15ull;
    value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ull;
    value = (value ^ (value >> 27)) * 0x94d049bb133111ebull;
    return value ^ (value >> 31);
}

// PLUSARGS
std::string plusarg(const char* name, const char* fallback) {
    std::string prefix = std::string("+") + name + "=";
    const char* match = Verilated::commandArgsPlusMatch((std::string(name) + "=").c_str());
    if (match && std::strncmp(match, prefix.c_str(), prefix.size()) == 0) return match + prefix.size();
    return fallback;
}

int64_t plusarg_int(const char* name, int64_t fallback) {
    std::string text = plusarg(name, "");
    return text.empty() ? fallback : std::strtoll(text.c_str(), nullptr, 0);
}

double plusarg_real(const char* name, double fallback) {
    std::string text = plusarg(name, "");
    return text.empty() ? fallback : std::strtod(text.c_str(), nullptr);
}

// CHECK REGISTRY
struct Check {
    std::string name;
    bool ok;
    std::string detail;
};

std::vector<Check> checks;

void check(const std::string& name, bool ok, const std::string& detail) {
    checks.push_back({name, ok, detail});
}

std::string format(const char* pattern, ...) {
    char text[512];
    va_list args;
    va_start(args, pattern);
    std::vsnprintf(text, sizeof text, pattern, args);
    va_end(args);
    return text;
}

// Error lines are capped so that a dead unit does not flood the log
struct ErrorLog {
    uint64_t count = 0;
    std::string first;
    std::string last;
    void add(const std::string& text) {
        if (count < 6) std::printf("  %s\n", text.c_str());
        if (count == 0) first = text;
        last = text;
        count++;
    }
};

// FRAMES
// Express frames carry a VLAN tag with PCP 5 to 7 so that the hub classes them at the
// default RX_CONFIG. Bulk frames are untagged. The tag, link, class and size sit right
// after the EtherType so that a delivered frame names its own source.
enum class Kind { good, bad_fcs, runt, oversize };

std::vector<uint8_t> make_frame(int dir, int link, int cls, uint64_t tag, int size, Kind kind) {
    std::vector<uint8_t> bytes;
    const uint8_t head[12] = {0x02, 0x00, 0x5E, 0x10, uint8_t(dir), uint8_t(link),
                              0x02, 0x00, 0x5E, 0x20, uint8_t(cls), uint8_t(link)};
    bytes.insert(bytes.end(), head, head + 12);
    if (cls == 0) {
        int pcp = 5 + int(tag % 3);
        bytes.insert(bytes.end(), {0x81, 0x00, uint8_t(pcp << 5), 0x64});
    }
    bytes.insert(bytes.end(), {0x88, 0xB5});
    for (int i = 0; i < 8; ++i) bytes.push_back(uint8_t(tag >> (56 - 8 * i)));
    bytes.insert(bytes.end(), {uint8_t(dir), uint8_t(link), uint8_t(cls), uint8_t(size >> 8), uint8_t(size)});
    uint64_t state = mix(tag * 16 + uint64_t(dir) * 8 + uint64_t(link) * 2 + uint64_t(cls));
    while (int(bytes.size()) < size - 4) {
        if ((bytes.size() & 7) == 0) state = mix(state + bytes.size());
        bytes.push_back(uint8_t(state >> (8 * (bytes.size() & 7))));
    }
    bytes.resize(size - 4);
    vireo::append_fcs(bytes);
    if (kind == Kind::bad_fcs) bytes.back() ^= 0x5A;
    return bytes;
}

bool parse_tag(const std::vector<uint8_t>& bytes, int& dir, int& link, int& cls, uint64_t& tag, int& size) {
    size_t at = 12;
    if (bytes.size() < 40) return false;
    if (bytes[12] == 0x81 && bytes[13] == 0x00) at = 16;
    if (bytes[at] != 0x88 || bytes[at + 1] != 0xB5) return false;
    at += 2;
    tag = 0;
    for (int i = 0; i < 8; ++i) tag = tag << 8 | bytes[at + i];
    dir = bytes[at + 8];
    link = bytes[at + 9];
    cls = bytes[at + 10];
    size = bytes[at + 11] << 8 | bytes[at + 12];
    return dir < 2 && link < kLinks && cls < 2;
}

// SCOREBOARD
// One stream per direction, link and class. A frame is expected once it has been handed
// to the sending side, and it is exposed when a reset of a domain that holds it came
// while it was outstanding, since the spec's reset table drops such frames uncounted.
struct Stream {
    std::map<uint64_t, int> sizes;          // tag to size, every frame handed over
    std::map<uint64_t, bool> exposed;
    int64_t last_tag = -1;
    uint64_t next_tag = 0;
    uint64_t delivered = 0;
    uint64_t delivered_bits_window = 0;
    std::vector<uint64_t> delivered_tags;
    std::vector<Tick> delivered_at;
};

struct Board {
    Stream streams[2][kLinks][2];
    ErrorLog errors[2][kLinks];
    uint64_t corrupt[2][kLinks] = {};
    uint64_t duplicated[2][kLinks] = {};
    uint64_t reordered[2][kLinks] = {};
    uint64_t misrouted[2][kLinks] = {};
    Tick window_start = 0;
    Tick window_end = vireo::kNever;

    void expose(int dir, int link) {
        for (int cls = 0; cls < 2; ++cls) {
            Stream& stream = streams[dir][link][cls];
            for (auto& entry : stream.sizes)
                if (int64_t(entry.first) > stream.last_tag &&
                    std::find(stream.delivered_tags.begin(), stream.delivered_tags.end(), entry.first) ==
                        stream.delivered_tags.end())
                    stream.exposed[entry.first] = true;
        }
    }

    void delivered(int dir, int link, int cls_seen, const std::vector<uint8_t>& bytes, Tick when) {
        int fdir, flink, fcls, fsize;
        uint64_t tag;
        const char* where = dir == kDown ? "down" : "up";
        bool parsed = parse_tag(bytes, fdir, flink, fcls, tag, fsize);
        if (!parsed || fdir != dir || flink != link || (cls_seen >= 0 && cls_seen != fcls)) {
            misrouted[dir][link]++;
            std::string names = parsed ? format(", sent as dir %d link %d class %d frame %" PRIu64 " of %d bytes",
                                                fdir, flink, fcls, tag, fsize)
                                       : std::string(", no tag");
            errors[dir][link].add(format("%.3f us %s link %d: frame of %zu bytes misrouted or misclassed (class seen %d%s)",
                                         double(when) / double(vireo::kTicksPerUs), where, link, bytes.size(),
                                         cls_seen, names.c_str()));
            return;
        }
        Stream& stream = streams[dir][link][fcls];
        auto sent = stream.sizes.find(tag);
        if (sent == stream.sizes.end() || make_frame(dir, link, fcls, tag, sent->second, Kind::good) != bytes) {
            corrupt[dir][link]++;
            errors[dir][link].add(format("%s link %d class %d: frame %" PRIu64 " corrupt (%zu bytes)", where, link,
                                         fcls, tag, bytes.size()));
            return;
        }
        if (int64_t(tag) == stream.last_tag ||
            std::find(stream.delivered_tags.begin(), stream.delivered_tags.end(), tag) != stream.delivered_tags.end()) {
            duplicated[dir][link]++;
            errors[dir][link].add(format("%s link %d class %d: frame %" PRIu64 " duplicated", where, link, fcls, tag));
            return;
        }
        if (int64_t(tag) < stream.last_tag) {
            reordered[dir][link]++;
            errors[dir][link].add(format("%s link %d class %d: frame %" PRIu64 " after %" PRId64, where, link, fcls,
                                         tag, stream.last_tag));
            return;
        }
        stream.last_tag = int64_t(tag);
        stream.delivered++;
        stream.delivered_tags.push_back(tag);
        stream.delivered_at.push_back(when);
        if (when >= window_start && when < window_end) stream.delivered_bits_window += bytes.size() * 8;
    }
};

Board board;

// TRAFFIC
// A source sends bursts of back-to-back frames and idles between them so that its
// average is the given share of 1 Gb/s. The pattern cycles through sizes, classes and
// kinds, so that a short run sees every kind.
struct Pattern {
    int size;
    int cls;
    Kind kind;
};

std::vector<Pattern> profile(const std::string& name, bool upstream) {
    if (name == "none") return {};
    if (name == "min65") return {{65, 0, Kind::good}, {65, 1, Kind::good}};
    if (name == "min64") return {{64, 0, Kind::good}, {64, 1, Kind::good}};
    if (name == "max") return {{1522, 1, Kind::good}, {1522, 0, Kind::good}};
    if (name == "worst") return {{1045, 1, Kind::good}};
    if (name.compare(0, 4, "size") == 0) {
        int size = std::atoi(name.c_str() + 4);
        return {{size, 0, Kind::good}, {size, 1, Kind::good}};
    }
    if (name == "good" || upstream)
        return {{64, 0, Kind::good},   {1522, 1, Kind::good}, {300, 1, Kind::good}, {1000, 0, Kind::good},
                {65, 1, Kind::good},   {1200, 1, Kind::good}, {64, 1, Kind::good},  {1522, 0, Kind::good},
                {500, 0, Kind::good},  {128, 1, Kind::good}};
    return {{64, 0, Kind::good},       {1522, 1, Kind::good}, {300, 1, Kind::bad_fcs}, {1000, 0, Kind::good},
            {65, 1, Kind::good},       {40, 1, Kind::runt},   {1200, 1, Kind::good},   {1530, 0, Kind::oversize},
            {64, 1, Kind::good},       {1522, 0, Kind::good}, {500, 0, Kind::good},    {128, 1, Kind::bad_fcs},
            {1600, 1, Kind::oversize}, {63, 0, Kind::runt},   {700, 1, Kind::good}};
}

struct Source {
    std::vector<Pattern> patterns;
    double load = 0.3;
    int burst = 4;
    uint64_t count = 0;
    Tick next_start = 0;
    Tick burst_until = 0;           // back-to-back frames until then
    Tick express_until = 0;         // bulk frames sent as express until then
    bool last_bulk = false;         // the next frame is a 1522-byte bulk frame
    bool await_loss = false;        // nothing more until that frame's EOF is lost
    bool on = false;
    uint64_t seed = 1;
    uint64_t sent_kind[4] = {};
    bool cleared = false;           // the receiver's counters were reset during the run
    uint64_t cleared_start[4] = {}; // sent_kind when that reset began and when it ended
    uint64_t cleared_end[4] = {};

    // the next frame to start now, or none
    bool take(Tick now, Pattern& pattern) {
        if (!on || patterns.empty() || now < next_start || await_loss) return false;
        pattern = patterns[count % patterns.size()];
        if (last_bulk) {
            pattern = {1522, 1, Kind::good};
            last_bulk = false;
            await_loss = true;
        } else if (now < express_until) {
            pattern.cls = 0;
        }
        count++;
        Tick length = Tick(pattern.size + 20) * vireo::kTicksPerByte;
        next_start = now + length;
        if (count % burst == 0 && now >= burst_until) {
            Tick burst_length = 0;
            for (int i = 0; i < burst; ++i)
                burst_length += Tick(patterns[(count - 1 - i) % patterns.size()].size + 20) * vireo::kTicksPerByte;
            double spread = 0.5 + double(mix(seed * 977 + count) % 1000) / 1000.0;
            next_start += Tick(double(burst_length) * (1.0 - load) / load * spread);
        }
        return true;
    }
};

// RGMII PARTNER
struct RgmiiPort {
    Source source;
    std::vector<uint8_t> wire;      // bytes of the burst being sent, preamble included
    size_t position = 0;
    int gap = 0;
    Tick paused_until = 0;
    std::vector<uint8_t> pending_pause;
    // transmit side of the hub
    std::vector<uint8_t> tx_bytes;
    bool tx_active = false;
    bool tx_error = false;
    uint64_t pause_frames_seen = 0;
    uint64_t tx_bad = 0;
    ErrorLog tx_errors;
    // partner's pause, from the hub's PAUSE frames
    Tick pause_from = 0;            // frames may still start until then
    bool pause_open = false;        // an XOFF not yet ended by XON
    uint64_t pause_expiries = 0;    // a pause ran out before a refresh or XON
    uint64_t xoff_seen = 0;
    uint64_t xon_seen = 0;
    uint64_t pause_bad = 0;
    ErrorLog pause_errors;
    uint64_t pauses_to_hub = 0;     // non-zero PAUSE frames the partner sent
    // hub's transmitter as decoded at the pins
    uint64_t tx_frames = 0;
    uint64_t tx_bytes_sent = 0;
    uint64_t tx_aborted = 0;
    bool in_reset = false;          // a reset that restarts the transmit side is under way
    uint64_t cut_by_reset = 0;
    bool counts_cleared = false;
    uint64_t cleared_start[5] = {}; // frames, bytes, pauses, honoured, aborted at the reset's start and end
    uint64_t cleared_end[5] = {};
    int64_t last_byte_ps = -1;      // last byte of the burst on the transmit pins
};

RgmiiPort ports[kLinks];

// The single upstream frame of a frame_eth_reset event, as the transmit pins showed it
struct WatchedFrame {
    bool armed = false;
    int cls = 0;
    uint64_t tag = 0;
    int size = 0;
    bool seen = false;
    bool intact = false;
    int64_t last_byte_ps = -1;
};
WatchedFrame watched_frames[kLinks];

std::vector<uint8_t> pause_frame(int quanta) {
    std::vector<uint8_t> bytes = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x01, 0x02, 0x00, 0x5E, 0x30, 0x00, 0x00,
                                  0x88, 0x08, 0x00, 0x01, uint8_t(quanta >> 8), uint8_t(quanta)};
    bytes.resize(60, 0);
    vireo::append_fcs(bytes);
    return bytes;
}

// FAR END
struct FarEnd {
    std::unique_ptr<vireo::ModuleEnd> module;
    std::unique_ptr<vireo::CameraRaster> camera;
    vireo::FragmentTap down_tap{vireo::Dir::down};
    vireo::FragmentTap up_tap{vireo::Dir::up};
    Source up_source;
    bool ser_locked = true;
    bool des_locked = true;

    // display check
    enum class Video { wait, run } video = Video::wait;
    int video_matches = 0;
    uint64_t pixels_checked = 0;
    uint64_t blank_checked = 0;
    bool realign_allowed = false;
    ErrorLog video_errors;
    uint64_t header_flips = 0;      // planted on the downstream wire
    bool plant_pixel = false;
    uint64_t lock_losses = 0;
    bool deaf_pending = false;      // the far end loses its downstream lock after this word
    int64_t deaf_until_ps = -1;
    vireo::FragmentTap probe_tap{vireo::Dir::down};

    // display without line starts
    bool display_idle = false;      // zero from power-up
    bool display_stopped = false;   // zero from a stop event on
    uint64_t words = 0;             // port samples given to the far end
    bool prev_de = false;
    bool prev_hs = false;
    bool quiet_watch = false;       // no line start since the display went quiet
    int idle_run = 0;
    int64_t since_quiet = 0;        // words since a run of 41 idle words
    int64_t longest_since_quiet = 0;
    int64_t watched_words = 0;
    uint64_t quiet_runs = 0;

    // a bad data header in an endless gap, and the far end parsing again
    uint64_t taps_seen = 0;
    int64_t bad_header_word = -1;
    int64_t quiet_after_word = -1;  // 40th idle word in a row after the bad header
    int64_t resumed_word = -1;      // next non-zero word after that run
    bool resumed = false;
    uint64_t sequence_breaks_before = 0;

    // a resync request with a bad body
    vireo::FragmentTap request_tap{vireo::Dir::down};
    bool request_armed = false;
    uint64_t body_flips = 0;
    int64_t bad_request_word = -1;
    int64_t bad_request_ps = -1;
    int64_t repeat_word = -1;
    int64_t repeat_ps = -1;

    // camera check
    struct Entry {
        int64_t edge;
        uint16_t data;
        bool lv, fv;
    };
    std::deque<Entry> entries;
    uint32_t driven = 0;            // word on the pins, waiting for its capture edge
    bool driven_valid = false;
    Video cam = Video::wait;
    bool cam_restart_allowed = false;
    int cam_matches = 0;
    uint64_t cam_checked = 0;
    int64_t cam_delay = -1;         // clk_cam, once learnt or named
    int64_t cam_delay_seen = -1;
    int cam_learning = 0;
    int cam_restarts = 0;
    bool cam_undefined = false;
    ErrorLog cam_errors;
};

FarEnd ends[kLinks];
int64_t current_ps = 0;

// REFERENCE HUB
// In the checker self-test the model's own hub end stands in for the tunnel of the hub, so
// that the far end, the scoreboard and the accounting run against a correct partner. It
// takes good frames straight from the traffic source, not from the RGMII pins. The planted
// faults damage what it delivers.
struct Reference {
    std::unique_ptr<vireo::HubEnd> hub;
    uint64_t upstream_frames = 0;
    uint64_t downstream_frames = 0;
    std::deque<int> transmit;       // bytes for the RGMII transmit pins, -1 for an idle cycle
};
Reference references[kLinks];
bool reference_mode = false;
std::string plant;

// a corrupted bulk EOF header and when it went by, per link
struct LostEof {
    bool armed = false;
    int64_t armed_ps = -1;
    int64_t hit_ps = -1;
    uint8_t frame = 0;              // tunnel frame number of the lost EOF
    uint64_t tag = 0;
    int64_t probe_ps = -1;          // first probe at the far end after the hit
    int64_t retired_ps = -1;        // the far end retired the frame
    int64_t returned_ps = -1;       // the far end's first credit message after the retire
    uint64_t probes_before = 0;
    uint64_t credits_at_retire = 0;
};
LostEof lost_eof[kLinks];
std::unique_ptr<vireo::DisplayRaster> displays[kLinks];
vireo::VideoWord display_ring[kLinks][kRing];
int64_t display_ring_tag[kLinks][kRing];
int64_t due_ring[kRing];
int64_t due_ring_edge[kRing];

// SETTINGS
struct Settings {
    std::string scenario;
    bool long_raster = false;
    int expect_delay = 48;
    int expect_cam_delay = 16;
    uint32_t blank_data = 0;
    uint64_t seed = 1;
    double check_down_mbps = 0;
    double check_up_mbps = 0;
} settings;

vireo::DisplayTiming short_timing() { return {160, 14, 96, 10, 8, 16, 40, 1, 2, 1}; }
vireo::DisplayTiming short_narrow_timing() { return {136, 14, 96, 10, 8, 8, 24, 1, 2, 1}; }
vireo::DisplayTiming long_narrow_timing() { return {1560, 750, 1280, 720, 88, 44, 148, 5, 5, 20}; }
vireo::CameraTiming short_camera() { return {160, 14, 96, 10}; }

// EVENTS
struct Event {
    std::string kind;
    int link = 0;
    int64_t start_ps = 0;
    int64_t length_ps = 0;
    int64_t arg = 0;
};

std::vector<Event> events;
const char* kEventKinds[] = {"stall",        "hub_pause",  "header_error", "payload_error",    "ser_lock",
                             "des_lock",     "cam_stop",   "mode",         "reset",            "bulk_eof_error",
                             "display_stop", "link_flush", "await_run",    "relock_eth_reset", "parity_reset",
                             "frame_eth_reset"};

int event_code(const std::string& kind) {
    for (int i = 0; i < int(sizeof kEventKinds / sizeof kEventKinds[0]); ++i)
        if (kind == kEventKinds[i]) return i;
    return -1;
}

// kind:link:start_us:length_us[:arg], comma separated
void parse_events(const std::string& text) {
    std::stringstream list(text);
    std::string item;
    while (std::getline(list, item, ',')) {
        if (item.empty()) continue;
        std::stringstream fields(item);
        std::string part;
        std::vector<std::string> parts;
        while (std::getline(fields, part, ':')) parts.push_back(part);
        Event event;
        event.kind = parts[0];
        if (event_code(event.kind) < 0 || parts.size() < 4) {
            check("events", false, "cannot parse event " + item);
            continue;
        }
        event.link = parts[1] == "all" ? -1 : std::atoi(parts[1].c_str());
        event.start_ps = int64_t(std::atof(parts[2].c_str()) * 1e6);
        event.length_ps = int64_t(std::atof(parts[3].c_str()) * 1e6);
        if (parts.size() > 4) event.arg = std::strtoll(parts[4].c_str(), nullptr, 0);
        events.push_back(event);
    }
}

// display word as handed to SV: {de, vs, hs, rgb}
int pack(const vireo::VideoWord& word) {
    return int(word.data & 0xFFFFFF) | int(word.hs) << 24 | int(word.vs) << 25 | int(word.de) << 26;
}


// UPSTREAM PATH: PARTNER PAUSE
// The partner finishes the frame it is sending and may start frames for up to 1024 bit
// times after the end of a PAUSE, the reaction that the pause headroom allows. The pause
// then runs for quanta x 512 bit times from the end of the PAUSE frame, so a pause that the
// hub does not refresh runs out. Quanta zero ends it at once.
constexpr Tick kPauseReaction = 128 * vireo::kTicksPerByte;

bool partner_may_start(const RgmiiPort& port, Tick now) {
    if (plant == "ignore_pause") return true;
    return now < port.pause_from || now >= port.paused_until;
}

uint16_t hub_pause_quanta() { return uint16_t(plusarg_int("ref_pause_quanta", 0xFFFF)); }

std::vector<uint8_t> hub_pause_frame(int link, int quanta) {
    std::vector<uint8_t> bytes = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x01, 0x02, 0x76, 0x54, 0x00, 0x00, uint8_t(link),
                                  0x88, 0x08, 0x00, 0x01, uint8_t(quanta >> 8), uint8_t(quanta)};
    bytes.resize(60, 0);
    vireo::append_fcs(bytes);
    return bytes;
}

// A MAC control frame from the hub must be a PAUSE with the configured quanta or zero,
// byte for byte. Returns false for a data frame.
bool hub_control_frame(int index, const std::vector<uint8_t>& bytes, int64_t now_ps) {
    RgmiiPort& port = ports[index];
    bool control = bytes.size() >= 14 && ((bytes[0] == 0x01 && bytes[1] == 0x80 && bytes[2] == 0xC2 &&
                                           bytes[3] == 0x00 && bytes[4] == 0x00 && bytes[5] == 0x01) ||
                                          (bytes[12] == 0x88 && bytes[13] == 0x08));
    if (!control) return false;
    port.pause_frames_seen++;
    int quanta = bytes.size() >= 18 ? bytes[16] << 8 | bytes[17] : -1;
    bool known = quanta == 0 || quanta == hub_pause_quanta();
    if (!known || bytes != hub_pause_frame(index, quanta)) {
        port.pause_bad++;
        size_t at = 0;
        std::vector<uint8_t> want = hub_pause_frame(index, known ? quanta : hub_pause_quanta());
        while (at < bytes.size() && at < want.size() && bytes[at] == want[at]) at++;
        port.pause_errors.add(format("%.3f us port %d: PAUSE of %zu bytes differs from the expected one at byte %zu "
                                     "(quanta %d)",
                                     now_ps * 1e-6, index, bytes.size(), at, quanta));
        return true;
    }

    Tick now = ticks(now_ps);
    bool paused = now < port.paused_until;
    if (port.pause_open && !paused) port.pause_expiries++;
    port.pause_open = quanta != 0;
    if (quanta == 0) {
        port.xon_seen++;
        port.paused_until = now;
        return true;
    }
    port.xoff_seen++;
    if (!paused) port.pause_from = now + kPauseReaction;
    port.paused_until = now + Tick(quanta) * 64 * vireo::kTicksPerByte;
    return true;
}

// UPSTREAM PATH: RESETS AND RECOVERY
// The testbench marks the start and end of each reset on the links it touches. A reset of
// clk_eth or pclk_cam_n restarts the class FIFOs and may cut the burst on the transmit pins,
// and a clk_eth reset clears the MAC transmit counters.
constexpr int kDomainEth = 9;
constexpr int kDomainPcam = 6;

struct InFlight {
    int domain;
    int link;
    int64_t at_ps;
    bool mid_frame;                 // a burst on the transmit pins
    int64_t waiting;                // sent whole by the module, neither delivered nor counted yet
};
std::vector<InFlight> in_flight;

uint64_t up_delivered(int link) {
    return board.streams[kUp][link][0].delivered + board.streams[kUp][link][1].delivered;
}

void tx_snapshot(const RgmiiPort& port, uint64_t* into) {
    into[0] = port.tx_frames;
    into[1] = port.tx_bytes_sent;
    into[2] = port.pause_frames_seen;
    into[3] = port.pauses_to_hub;
    into[4] = port.tx_aborted;
}

// After a pclk_cam_n reset (a SOFT_RESET or a stopped camera clock) the hub names, for the
// ending epoch, the last frame it counted since the reset, 255 when none. The far end then
// counts as lost at the flush the frames of that epoch that the hub had delivered before the
// reset, and only at its first resync after the reset. The allowance is the lesser of those
// frames (all frames delivered since the far end's resync before the reset) and the far end's
// lost count at that first resync.
uint64_t delivered_at_resync[kLinks] = {};
uint64_t resyncs_seen[kLinks] = {};
uint64_t named_lost_allowed[kLinks] = {};
bool named_lost_open[kLinks] = {};
uint64_t named_lost_delivered[kLinks] = {};
uint64_t named_lost_before[kLinks] = {};

uint64_t module_lost(int link) {
    const vireo::Counters& module = ends[link].module->counters();
    return module.frames_lost_at_flush[0] + module.frames_lost_at_flush[1];
}

void note_resync(int link) {
    uint64_t resyncs = ends[link].module->counters().resyncs;
    if (resyncs == resyncs_seen[link]) return;
    resyncs_seen[link] = resyncs;
    delivered_at_resync[link] = up_delivered(link);
    if (named_lost_open[link]) {
        named_lost_open[link] = false;
        named_lost_allowed[link] += std::min(named_lost_delivered[link], module_lost(link) - named_lost_before[link]);
    }
}

void allow_named_lost(int link) {
    note_resync(link);
    if (!named_lost_open[link]) named_lost_before[link] = module_lost(link);
    named_lost_open[link] = true;
    named_lost_delivered[link] = up_delivered(link) - delivered_at_resync[link];
}

void mark_reset(int link, int domain, bool start, int64_t now_ps) {
    RgmiiPort& port = ports[link];
    if (domain == kDomainEth || domain == kDomainPcam) port.in_reset = start;
    if (domain == kDomainEth) {
        port.counts_cleared = true;
        tx_snapshot(port, start ? port.cleared_start : port.cleared_end);
    }
    if (!start) return;
    if (domain == kDomainPcam) allow_named_lost(link);
    const vireo::Counters& module = ends[link].module->counters();
    int64_t sent = int64_t(module.frames_sent[0] + module.frames_sent[1]);
    in_flight.push_back({domain, link, now_ps, port.tx_active, sent - int64_t(up_delivered(link))});
}

// RECOVERY
// Each flush cause is marked when it starts and when it goes away, with the bound that the
// testbench gives it. The far end's resyncs are timed as its display words show them.
struct Recovery {
    const char* cause;
    int64_t start_ps;
    int64_t gone_ps;
    int64_t bound_ps;
};
std::vector<Recovery> recoveries[kLinks];
int64_t cause_start_ps[kLinks] = {-1, -1, -1};
std::vector<int64_t> resync_times[kLinks];
uint64_t resyncs_timed[kLinks] = {};

void cause_started(int link, int64_t now_ps) { cause_start_ps[link] = now_ps; }

void recovery_mark(int link, const char* cause, int64_t now_ps, int64_t bound_ps) {
    recoveries[link].push_back({cause, cause_start_ps[link], now_ps, bound_ps});
}

void time_resyncs(int link, int64_t now_ps) {
    uint64_t resyncs = ends[link].module->counters().resyncs;
    for (; resyncs_timed[link] < resyncs; resyncs_timed[link]++) resync_times[link].push_back(now_ps);
}

// flush counts at the baseline, for the flushes check
bool flush_baseline_taken = false;
int64_t flush_baseline_ps = -1;
uint64_t resyncs_at_baseline[kLinks] = {};

// UPSTREAM PATH: REFERENCE HUB'S MAC
// In the self-test the reference hub sends PAUSE frames as the MAC transmitter does: one
// when its queue asks for pause, again whenever half of the quanta has passed, and quanta
// zero when the request falls. A short queue (+ref_queue_limit) and prefetch buffer
// (+ref_prefetch_bytes) let a short run reach it.
struct ReferenceMac {
    bool requested = false;
    uint64_t cycle = 0;
    uint64_t last_pause = 0;
    std::deque<int> control;        // PAUSE bytes waiting for the end of the frame on the wire
    int idle_run = 12;
    bool in_frame = false;
    uint64_t frames = 0;
    uint64_t bytes = 0;
    uint64_t pauses = 0;
    uint64_t honoured = 0;
};
ReferenceMac reference_macs[kLinks];

vireo::EndConfig reference_config() {
    vireo::EndConfig config;
    int limit = int(plusarg_int("ref_queue_limit", 0));
    if (limit > 0) {
        config.queue_limit_cells = limit;
        config.queue_xoff_cells = limit / 2;
        config.queue_xon_cells = limit / 8;
    }
    int prefetch = int(plusarg_int("ref_prefetch_bytes", 0));
    if (prefetch > 0) config.prefetch_bytes = prefetch;
    return config;
}

void reference_sent(int link, const std::vector<uint8_t>& bytes) {
    reference_macs[link].frames++;
    reference_macs[link].bytes += bytes.size();
}

void queue_reference_pause(int link, int quanta) {
    ReferenceMac& mac = reference_macs[link];
    std::vector<uint8_t> frame = hub_pause_frame(link, quanta);
    if (plant == "bad_pause" && link == 0 && mac.pauses == 0) {
        frame[30] = 0x01;
        frame.resize(frame.size() - 4);
        vireo::append_fcs(frame);
    }
    mac.control.insert(mac.control.end(), 7, 0x55);
    mac.control.push_back(0xD5);
    mac.control.insert(mac.control.end(), frame.begin(), frame.end());
    mac.control.insert(mac.control.end(), 12, -1);
    mac.pauses++;
    mac.last_pause = mac.cycle;
}

// -1 when the data stream has the cycle, else {en, byte}. A PAUSE waits for 12 idle cycles,
// so it never cuts a data frame.
int reference_control(int link, const vireo::HubEnd& hub) {
    ReferenceMac& mac = reference_macs[link];
    mac.cycle++;
    int quanta = hub_pause_quanta();
    bool request = hub.pause_requested();
    if (request && !mac.requested) queue_reference_pause(link, quanta);
    else if (request && plant != "no_refresh" && mac.cycle - mac.last_pause >= uint64_t(quanta) * 32)
        queue_reference_pause(link, quanta);
    else if (!request && mac.requested) queue_reference_pause(link, 0);
    mac.requested = request;

    if (!mac.in_frame && (mac.control.empty() || mac.idle_run < 12)) return -1;
    mac.in_frame = true;
    int byte = mac.control.front();
    mac.control.pop_front();
    if (mac.control.empty()) mac.in_frame = false;
    return byte < 0 ? 0 : 0x100 | byte;
}

void reference_idle(int link, bool idle) {
    ReferenceMac& mac = reference_macs[link];
    mac.idle_run = idle ? mac.idle_run + 1 : 0;
}

// The next resync request after the arming gets one bit of its first body word flipped, so
// that its body CRC fails at the far end, and the request after it is timed. The tap follows
// the wire from the start, because one that began inside a fragment would skip the rest of an
// endless gap.
void arm_request_tap(FarEnd& end) {
    FarEnd* self = &end;
    end.request_tap.target_word = vireo::dir_params(vireo::Dir::down).header_words;
    end.request_tap.flip_mask = 1;
    end.request_tap.match = [self](const vireo::Header& seen) {
        if (!self->request_armed || seen.type != vireo::MsgType::resync) return false;
        if (self->bad_request_word < 0) {
            self->bad_request_word = int64_t(self->words);
            self->bad_request_ps = current_ps;
            self->body_flips++;
            std::printf("%.3f us: resync request with a bad body\n", current_ps * 1e-6);
            return true;
        }
        if (self->repeat_word < 0) {
            self->repeat_word = int64_t(self->words);
            self->repeat_ps = current_ps;
            std::printf("%.3f us: resync request repeated\n", current_ps * 1e-6);
        }
        return false;
    };
}

}  // namespace

// DPI: SETUP
extern "C" void tb_setup() {
    settings.scenario = plusarg("scenario", "unnamed");
    settings.long_raster = plusarg("raster", "short") == "long";
    settings.expect_delay = int(plusarg_int("expect_delay", 48));
    settings.expect_cam_delay = int(plusarg_int("expect_cam_delay", -1));
    settings.blank_data = uint32_t(plusarg_int("blank_data", 0)) & 0xFFFFFF;
    settings.seed = uint64_t(plusarg_int("seed", 1));
    settings.check_down_mbps = plusarg_real("check_down_mbps", 0);
    settings.check_up_mbps = plusarg_real("check_up_mbps", 0);

    std::string down = plusarg("down", "mixed");
    std::string up = plusarg("up", "good");
    double down_load = plusarg_real("down_load", 0.3);
    double up_load = plusarg_real("up_load", 0.06);

    for (int link = 0; link < kLinks; ++link) {
        displays[link] = std::make_unique<vireo::DisplayRaster>(settings.long_raster ? vireo::timing_720p60()
                                                                                      : short_timing());
        displays[link]->blank_data = settings.blank_data;
        // displays start at different raster positions
        for (int skip = 0; skip < link * 37; ++skip) displays[link]->step();
        for (int i = 0; i < kRing; ++i) display_ring_tag[link][i] = -1;

        FarEnd& end = ends[link];
        end.module = std::make_unique<vireo::ModuleEnd>();
        end.camera = std::make_unique<vireo::CameraRaster>(settings.long_raster ? vireo::timing_800p30()
                                                                                 : short_camera());
        end.module->set_delivery([link](const vireo::Frame& frame, Tick when) {
            board.delivered(kDown, link, frame.cls, frame.bytes, when);
        });
        end.cam_delay = settings.expect_cam_delay;
        // planted: every probe on the wire fails its body CRC at the far end
        end.probe_tap.match = [](const vireo::Header& seen) { return seen.type == vireo::MsgType::probe; };
        end.probe_tap.target_word = 3;
        arm_request_tap(end);
        end.up_source.patterns = profile(up, true);
        end.up_source.load = up_load;
        end.up_source.seed = settings.seed * 31 + uint64_t(link);

        RgmiiPort& port = ports[link];
        port.source.patterns = profile(down, false);
        port.source.load = down_load;
        port.source.seed = settings.seed * 17 + uint64_t(link);
        // ports start at different points of the pattern
        port.source.count = uint64_t(link) * 5;
    }
    for (int i = 0; i < kRing; ++i) due_ring_edge[i] = -1;
    parse_events(plusarg("events", ""));
    int64_t idle_displays = plusarg_int("idle_displays", 0);
    for (int link = 0; link < kLinks; ++link) {
        ends[link].display_idle = (idle_displays >> link & 1) != 0;
        ends[link].quiet_watch = ends[link].display_idle;
    }

    reference_mode = Verilated::commandArgsPlusMatch("loopback")[0] != '\0';
    plant = plusarg("plant", "");
    if (reference_mode) {
        for (int link = 0; link < kLinks; ++link) {
            Reference& reference = references[link];
            reference.hub = std::make_unique<vireo::HubEnd>(reference_config());
            // upstream frames leave on the RGMII transmit pins, so they reach the scoreboard
            // through the testbench's own transmit monitor
            reference.hub->set_delivery([link](const vireo::Frame& frame, Tick) {
                Reference& self = references[link];
                self.upstream_frames++;
                if (plant == "up_uncounted" && link == 2 && self.upstream_frames == 4) return;
                std::vector<uint8_t> bytes = frame.bytes;
                bool planted = link == 0 && self.upstream_frames == 3;
                if (planted && plant == "corrupt") {
                    // damaged after the FCS check, so the FCS is made good again
                    bytes[30] ^= 0x10;
                    bytes.resize(bytes.size() - 4);
                    vireo::append_fcs(bytes);
                }
                int copies = planted && plant == "duplicate" ? 2 : 1;
                for (int copy = 0; copy < copies; ++copy) {
                    self.transmit.insert(self.transmit.end(), 7, 0x55);
                    self.transmit.push_back(0xD5);
                    size_t start = self.transmit.size();
                    self.transmit.insert(self.transmit.end(), bytes.begin(), bytes.end());
                    if (planted && plant == "transmit_error") self.transmit[start + 20] ^= 0x01;
                    self.transmit.insert(self.transmit.end(), 12, -1);
                    reference_sent(link, bytes);
                }
            });
        }
    }

    std::printf("scenario %s, %s raster, delay %d clk_pix, camera delay %d clk_cam (-1 learnt), down %s %.2f, "
                "up %s %.2f\n",
                settings.scenario.c_str(), settings.long_raster ? "long" : "short", settings.expect_delay,
                settings.expect_cam_delay, down.c_str(), down_load, up.c_str(), up_load);
}

// DPI: EVENTS
extern "C" int tb_event_count() { return int(events.size()); }

extern "C" void tb_event(int index, int* kind, int* link, int64_t* start_ps, int64_t* length_ps, int64_t* arg) {
    const Event& event = events[index];
    *kind = event_code(event.kind);
    *link = event.link;
    *start_ps = event.start_ps;
    *length_ps = event.length_ps;
    *arg = event.arg;
}

// DPI: DISPLAY SOURCE
extern "C" int tb_display_word(int display, int64_t n) {
    vireo::DisplayRaster& raster = *displays[display];
    vireo::VideoWord word = raster.word();
    // an idle or stopped display sends zero words with the SoC clock running
    if (ends[display].display_idle || ends[display].display_stopped) word = vireo::VideoWord();
    if (word.de) {
        uint64_t bits = mix(settings.seed * 1000003 + uint64_t(display) * 0x10000000000ull + uint64_t(n));
        word.data = uint32_t(bits) & 0xFFFFFF;
    }
    raster.step();
    display_ring[display][n % kRing] = word;
    display_ring_tag[display][n % kRing] = n;
    return pack(word);
}

extern "C" void tb_word_due(int64_t n, int64_t edge) {
    int64_t due = edge + settings.expect_delay;
    due_ring[due % kRing] = n;
    due_ring_edge[due % kRing] = due;
}

extern "C" void tb_display_mode(int display) {
    displays[display]->switch_timing(settings.long_raster ? long_narrow_timing() : short_narrow_timing());
}

// mode event with an argument: 1080 switches a long raster to 1080p30 at the same pixel clock
extern "C" void tb_display_timing(int display, int64_t arg) {
    if (arg == 1080 && settings.long_raster) displays[display]->switch_timing(vireo::timing_1080p30());
    else if (arg == 1080) check("events", false, "a mode change to 1080p30 needs +raster=long");
    else tb_display_mode(display);
}

// QUIET RUNS
// A display without line starts gives one endless gap, which the hub cuts into pieces of
// 4,096 words with at least 41 idle words before each boundary. Counted from the last line
// start at the port, no more than 4,096 words may therefore pass between two such runs. The
// word from which the count starts is not fixed to the word, so one more is allowed. After a
// bad data header the far end must parse the first non-zero word that follows 40 idle words.
constexpr int64_t kPieceWords = 4096;
constexpr int kQuietWords = 41;
constexpr int kResumeWords = 40;

namespace {

void quiet_gap(FarEnd& end, const vireo::VideoWord& seen) {
    end.words++;
    bool line_start = (seen.de && !end.prev_de) || (seen.hs && !end.prev_hs);
    end.prev_de = seen.de;
    end.prev_hs = seen.hs;
    bool idle_word = !seen.de && seen.data == 0;
    end.idle_run = idle_word ? end.idle_run + 1 : 0;

    if (line_start) {
        end.since_quiet = 0;
        end.quiet_watch = end.display_idle || end.display_stopped;
    } else if (end.quiet_watch) {
        end.watched_words++;
        if (end.idle_run >= kQuietWords) {
            if (end.idle_run == kQuietWords) end.quiet_runs++;
            end.since_quiet = 0;
        } else {
            end.since_quiet++;
        }
        end.longest_since_quiet = std::max(end.longest_since_quiet, end.since_quiet);
    }

    // a header flip planted on a display without line starts
    const vireo::Counters& module = end.module->counters();
    if (end.down_tap.hits != end.taps_seen) {
        end.taps_seen = end.down_tap.hits;
        if (end.display_idle || end.display_stopped) {
            end.bad_header_word = int64_t(end.words);
            end.sequence_breaks_before = module.sequence_breaks;
        }
    }
    if (end.bad_header_word < 0 || end.resumed_word >= 0) return;
    if (end.quiet_after_word < 0) {
        if (end.idle_run >= kResumeWords) end.quiet_after_word = int64_t(end.words);
    } else if (!idle_word) {
        end.resumed_word = int64_t(end.words);
        end.resumed = end.module->receiver().mid_fragment();
    }
}

}  // namespace

// DPI: SERIALIZER PORT
// A port that has not shown video yet, or that was reset, may send zero data with its
// syncs low. Once it shows video, every sample is compared with the word due.
extern "C" void tb_ser_sample(int link, int64_t edge, int data, int hs, int vs, int de, int64_t now_ps) {
    FarEnd& end = ends[link];
    current_ps = now_ps;
    vireo::VideoWord seen;
    seen.data = uint32_t(data) & 0xFFFFFF;
    seen.hs = hs;
    seen.vs = vs;
    seen.de = de;
    bool idle = seen.data == 0 && !seen.hs && !seen.vs && !seen.de;

    const vireo::VideoWord* want = nullptr;
    int64_t n = -1;
    if (edge >= 0 && due_ring_edge[edge % kRing] == edge) {
        n = due_ring[edge % kRing];
        if (display_ring_tag[link][n % kRing] == n) want = &display_ring[link][n % kRing];
    }
    bool match = want && want->hs == seen.hs && want->vs == seen.vs && want->de == seen.de &&
                 (!want->de || want->data == seen.data);
    // planted: the reference of one active word right after the lock returns is wrong
    bool planted_pixel = end.plant_pixel && match && want->de && end.video == FarEnd::Video::run;
    if (planted_pixel) {
        match = false;
        end.plant_pixel = false;
        std::printf("%.3f us link %d: reference of word %" PRId64 " planted wrong\n", now_ps * 1e-6, link, n);
    }

    // for the report, the nearby word that the sample does equal
    auto offset = [&]() {
        if (n < 0 || !seen.de) return std::string();
        for (int64_t k = -64; k <= 64; ++k) {
            int64_t other = n + k;
            if (other < 0 || display_ring_tag[link][other % kRing] != other) continue;
            const vireo::VideoWord& word = display_ring[link][other % kRing];
            if (word.de && word.data == seen.data) return format(", equals word %+" PRId64, k);
        }
        return std::string(", equals no word near");
    };

    if (end.video == FarEnd::Video::wait) {
        if (match && (!idle || end.display_idle)) {
            if (++end.video_matches >= 200) end.video = FarEnd::Video::run;
        } else if (!idle) {
            end.video_matches = 0;
            end.video_errors.add(format("%.3f us link %d: video at the wrong time or wrong value (word %" PRId64
                                        ", seen %06x %d%d%d, due %06x %d%d%d%s)",
                                        now_ps * 1e-6, link, n, seen.data, seen.hs, seen.vs, seen.de,
                                        want ? want->data : 0, want ? want->hs : 0, want ? want->vs : 0,
                                        want ? want->de : 0, offset().c_str()));
        }
    } else if (idle && !match && end.realign_allowed) {
        end.video = FarEnd::Video::wait;
        end.video_matches = 0;
    } else if (!match) {
        end.video_errors.add(format("%.3f us link %d: word %" PRId64 " seen %06x %d%d%d, due %06x %d%d%d%s",
                                    now_ps * 1e-6, link, n, seen.data, seen.hs, seen.vs, seen.de,
                                    want ? want->data : 0, want ? want->hs : 0, want ? want->vs : 0,
                                    want ? want->de : 0, offset().c_str()));
    } else if (want->de) {
        end.pixels_checked++;
    } else {
        end.blank_checked++;
    }

    // the far end sees the port as it is, bit errors included, while the serializer is locked
    if (!end.ser_locked) return;
    end.module->advance(ticks(now_ps));
    if (end.deaf_until_ps >= 0) {
        if (now_ps < end.deaf_until_ps) return;
        end.deaf_until_ps = -1;
        end.module->lock_restored();
    }
    end.down_tap(seen);
    if (plant == "no_probe" && link == 0) end.probe_tap(seen);
    end.request_tap(seen);
    end.module->display_clock(seen);
    quiet_gap(end, seen);
    note_resync(link);
    time_resyncs(link, now_ps);
    static const bool debug_upacct = plusarg_int("debug_upacct", 0) != 0;
    if (debug_upacct) {
        static uint64_t lost_seen[kLinks] = {};
        static uint64_t resyncs_seen[kLinks] = {};
        const vireo::Counters& module = end.module->counters();
        uint64_t lost_now = module.frames_lost_at_flush[0] + module.frames_lost_at_flush[1];
        if (lost_now != lost_seen[link] || module.resyncs != resyncs_seen[link])
            std::printf("DEBUG %.3f us link %d module resyncs %" PRIu64 " lost at a flush %" PRIu64 " %" PRIu64
                        " sent %" PRIu64 " %" PRIu64 "\n",
                        now_ps * 1e-6, link, uint64_t(module.resyncs), uint64_t(module.frames_lost_at_flush[0]),
                        uint64_t(module.frames_lost_at_flush[1]), uint64_t(module.frames_sent[0]),
                        uint64_t(module.frames_sent[1]));
        lost_seen[link] = lost_now;
        resyncs_seen[link] = module.resyncs;
    }
    if (end.deaf_pending) {
        // the far end's own downstream lock loss, a flush cause of its own
        end.deaf_pending = false;
        end.deaf_until_ps = now_ps + int64_t(20e6);
        end.lock_losses++;
        end.module->lock_lost();
    }
    LostEof& lost = lost_eof[link];
    if (lost.hit_ps >= 0 && lost.probe_ps < 0 && end.module->counters().probes_received > lost.probes_before)
        lost.probe_ps = now_ps;
    if (lost.hit_ps >= 0 && lost.retired_ps < 0 &&
        vireo::at_or_after(end.module->receiver().credit_body()[1], lost.frame)) {
        lost.retired_ps = now_ps;
        lost.credits_at_retire = end.module->counters().credit_messages_sent;
    }
}

extern "C" int tb_ser_mid_fragment(int link) { return ends[link].module->receiver().mid_fragment(); }

// DPI: DESERIALIZER PORT
// Called at each rising PCLK edge: the word on the pins is captured at this edge, and the
// word returned is driven from the next falling edge.
namespace {

// The module sends one good upstream frame under the next tag of its class
uint64_t send_upstream(FarEnd& end, int link, int cls, int size) {
    Stream& stream = board.streams[kUp][link][cls];
    uint64_t tag = stream.next_tag++;
    stream.sizes[tag] = size;
    end.module->send_frame(make_frame(kUp, link, cls, tag, size, Kind::good), cls, tag);
    return tag;
}

}  // namespace

extern "C" int tb_camera_edge(int link, int64_t cam_edge, int64_t now_ps) {
    FarEnd& end = ends[link];
    if (end.driven_valid && end.des_locked) {
        FarEnd::Entry entry;
        entry.edge = cam_edge;
        entry.lv = end.driven >> 12 & 1;
        entry.fv = end.driven >> 13 & 1;
        entry.data = entry.lv ? uint16_t(end.driven & 0xFFF) : 0;
        end.entries.push_back(entry);
        if (end.entries.size() > 8192) end.entries.pop_front();
    }

    Tick now = ticks(now_ps);
    end.module->advance(now);

    // upstream traffic starts here, at the module's own port
    Pattern pattern;
    while (end.up_source.take(now, pattern)) send_upstream(end, link, pattern.cls, pattern.size);

    vireo::CameraWord raw = end.camera->word();
    if (raw.lv) {
        uint64_t bits = mix(settings.seed * 7919 + uint64_t(link) * 0x100000000ull +
                            uint64_t(end.camera->v()) * 4096 + uint64_t(end.camera->h()));
        raw.data = uint16_t(bits & 0xFFF);
    }
    vireo::CameraWord word = end.module->camera_clock(raw, end.camera->words_to_line_start());
    LostEof& lost = lost_eof[link];
    if (lost.retired_ps >= 0 && lost.returned_ps < 0 &&
        end.module->counters().credit_messages_sent > lost.credits_at_retire)
        lost.returned_ps = now_ps;
    end.up_tap(word);
    end.camera->step();

    uint32_t value = uint32_t(word.data & 0xFFF) | uint32_t(word.lv) << 12 | uint32_t(word.fv) << 13;
    if (!end.des_locked) value = uint32_t(mix(uint64_t(now_ps)) & 0x3FFF);
    end.driven = value;
    end.driven_valid = true;
    return int(value);
}

// DPI: CAMERA LVDS
// The delay is learnt from the first start unless the scenario names it, and it must then
// be the same after every restart.
extern "C" void tb_camera_out(int camera, int64_t cam_edge, int data, int hs, int vs, int64_t now_ps) {
    FarEnd& end = ends[camera];
    bool idle = data == 0 && !hs && !vs;

    // the delay of the first entry that carries this active word
    auto measure = [&]() {
        for (auto entry = end.entries.rbegin(); entry != end.entries.rend(); ++entry)
            if (entry->lv && hs && entry->data == uint16_t(data) && entry->fv == bool(vs))
                return cam_edge - entry->edge;
        return int64_t(-1);
    };

    // while the deserializer is unlocked its words are not video, and what the hub makes of
    // them is not specified until the restart that follows the relock
    if (end.cam_undefined) {
        end.cam = FarEnd::Video::wait;
        end.cam_matches = 0;
        return;
    }

    if (end.cam_delay < 0) {
        if (idle) return;
        int64_t delay = measure();
        if (!hs) return;
        if (delay >= 0 && delay == end.cam_delay_seen) {
            if (++end.cam_learning >= 50) {
                end.cam_delay = delay;
                std::printf("%.3f us camera %d: delay %" PRId64 " clk_cam\n", now_ps * 1e-6, camera, delay);
            }
        } else {
            end.cam_delay_seen = delay;
            end.cam_learning = 0;
        }
        return;
    }

    // measured before the older entries are dropped, for the report of a wrong delay
    int64_t seen_delay = -1;
    int64_t entry_edge = cam_edge - end.cam_delay;
    bool due_found = false;
    for (const auto& entry : end.entries)
        if (entry.edge == entry_edge) due_found = entry.lv == bool(hs) && entry.fv == bool(vs) && entry.data == data;
    if (!due_found && !idle) seen_delay = measure();
    while (!end.entries.empty() && end.entries.front().edge < entry_edge) end.entries.pop_front();
    const FarEnd::Entry* want = nullptr;
    if (!end.entries.empty() && end.entries.front().edge == entry_edge) want = &end.entries.front();
    bool match = want && want->lv == bool(hs) && want->fv == bool(vs) && want->data == uint16_t(data);

    if (end.cam == FarEnd::Video::wait) {
        if (match && !idle) {
            if (++end.cam_matches >= 100) end.cam = FarEnd::Video::run;
        } else if (!idle) {
            end.cam_matches = 0;
            end.cam_errors.add(format("%.3f us camera %d: word %03x %d%d at the wrong time (delay %s where %" PRId64
                                      " is due)",
                                      now_ps * 1e-6, camera, data, hs, vs,
                                      seen_delay < 0 ? "unknown" : std::to_string(seen_delay).c_str(),
                                      end.cam_delay));
        }
    } else if (idle && !match && end.cam_restart_allowed) {
        end.cam = FarEnd::Video::wait;
        end.cam_matches = 0;
        end.cam_restarts++;
    } else if (!match) {
        end.cam_errors.add(format("%.3f us camera %d: seen %03x %d%d, due %03x %d%d (delay of the word seen %s)",
                                  now_ps * 1e-6, camera, data, hs, vs, want ? want->data : 0, want ? want->lv : 0,
                                  want ? want->fv : 0,
                                  seen_delay < 0 ? "unknown" : std::to_string(seen_delay).c_str()));
    } else {
        end.cam_checked++;
    }
}

// DPI: REFERENCE HUB
extern "C" int tb_reference_word(int link, int word, int words_left, int64_t now_ps) {
    Reference& reference = references[link];
    vireo::VideoWord delayed;
    delayed.data = uint32_t(word) & 0xFFFFFF;
    delayed.hs = word >> 24 & 1;
    delayed.vs = word >> 25 & 1;
    delayed.de = word >> 26 & 1;
    if (!reference.hub) return int(delayed.data);
    reference.hub->advance(ticks(now_ps));
    vireo::VideoWord merged = reference.hub->display_clock(delayed, words_left);
    if (plant == "blank_leak" && !delayed.de && merged.data == 0) return int(delayed.data);
    // planted: the idle words of link 2 carry a value, so no quiet run is left
    if (plant == "busy_gap" && link == 2 && !delayed.de && merged.data == 0) return 1;
    return int(merged.data);
}

extern "C" int tb_reference_camera(int link, int word, int64_t now_ps) {
    Reference& reference = references[link];
    vireo::CameraWord raw;
    raw.data = uint16_t(word & 0xFFF);
    raw.lv = word >> 12 & 1;
    raw.fv = word >> 13 & 1;
    vireo::CameraWord clean = raw;
    if (reference.hub) {
        reference.hub->advance(ticks(now_ps));
        clean = reference.hub->camera_clock(raw);
    } else if (!raw.lv) {
        clean.data = 0;
    }
    return int(clean.data) | int(clean.lv) << 12 | int(clean.fv) << 13;
}

// One call a clk_eth cycle: {en, byte} for the transmit pins of the reference hub.
extern "C" int tb_reference_tx(int link) {
    Reference& reference = references[link];
    int control = reference.hub ? reference_control(link, *reference.hub) : -1;
    if (control >= 0) {
        reference_idle(link, control == 0);
        return control;
    }
    if (reference.transmit.empty()) {
        reference_idle(link, true);
        return 0;
    }
    int byte = reference.transmit.front();
    reference.transmit.pop_front();
    reference_idle(link, byte < 0);
    return byte < 0 ? 0 : 0x100 | byte;
}

// DPI: RGMII
// One call a receive clock cycle: returns {er, en, byte} for that cycle.
extern "C" int tb_rgmii_rx(int index, int64_t now_ps) {
    RgmiiPort& port = ports[index];
    Tick now = ticks(now_ps);
    if (port.position >= port.wire.size()) {
        if (port.gap > 0) {
            port.gap--;
            return 0;
        }
        port.wire.clear();
        port.position = 0;
        std::vector<uint8_t> frame;
        Pattern pattern;
        if (!port.pending_pause.empty()) {
            frame = port.pending_pause;
            port.pending_pause.clear();
        } else if (partner_may_start(port, now) && port.source.take(now, pattern)) {
            int cls = pattern.cls;
            if (pattern.kind == Kind::good) {
                Stream& stream = board.streams[kDown][index][cls];
                uint64_t tag = stream.next_tag++;
                stream.sizes[tag] = pattern.size;
                frame = make_frame(kDown, index, cls, tag, pattern.size, Kind::good);
                if (port.source.await_loss && cls == 1)
                    std::printf("%.3f us link %d: last bulk frame before the lost EOF, tag %" PRIu64 "\n",
                                now_ps * 1e-6, index, tag);
                Reference& reference = references[index];
                if (reference.hub && !(index == 1 && ++reference.downstream_frames == 4 && plant == "drop"))
                    reference.hub->send_frame(frame, cls, tag);
            } else {
                frame = make_frame(kDown, index, cls, 1u << 30, pattern.size, pattern.kind);
            }
            port.source.sent_kind[int(pattern.kind)]++;
        } else {
            return 0;
        }
        port.wire.assign(7, 0x55);
        port.wire.push_back(0xD5);
        port.wire.insert(port.wire.end(), frame.begin(), frame.end());
        port.gap = 12;
    }
    return 0x100 | port.wire[port.position++];
}

// One call a transmit clock cycle with the byte seen on the hub's RGMII transmit pins.
extern "C" void tb_rgmii_tx(int index, int64_t now_ps, int en, int er, int data) {
    RgmiiPort& port = ports[index];
    if (en) {
        port.tx_bytes.push_back(uint8_t(data));
        port.last_byte_ps = now_ps;
        port.tx_active = true;
        port.tx_error |= bool(er);
        return;
    }
    if (!port.tx_active) return;
    port.tx_active = false;
    std::vector<uint8_t> bytes;
    size_t at = 0;
    while (at < port.tx_bytes.size() && port.tx_bytes[at] == 0x55) at++;
    bool framed = at >= 1 && at < port.tx_bytes.size() && port.tx_bytes[at] == 0xD5;
    if (framed) bytes.assign(port.tx_bytes.begin() + long(at) + 1, port.tx_bytes.end());
    port.tx_bytes.clear();
    bool error = port.tx_error;
    port.tx_error = false;
    if (error && framed) port.tx_aborted++;
    if ((!framed || error || !vireo::fcs_ok(bytes)) && port.in_reset && port.cut_by_reset == 0) {
        port.cut_by_reset++;
        std::printf("%.3f us port %d: burst of %zu bytes cut by the reset\n", now_ps * 1e-6, index, bytes.size());
        return;
    }
    if (!framed || error || !vireo::fcs_ok(bytes)) {
        port.tx_bad++;
        port.tx_errors.add(format("%.3f us port %d: transmitted burst of %zu bytes with %s", now_ps * 1e-6, index,
                                  bytes.size(), !framed ? "no preamble or SFD" : error ? "TX_ER" : "a bad FCS"));
        return;
    }
    if (hub_control_frame(index, bytes, now_ps)) return;
    WatchedFrame& watched = watched_frames[index];
    int fdir, flink, fcls, fsize;
    uint64_t ftag;
    if (watched.armed && !watched.seen && parse_tag(bytes, fdir, flink, fcls, ftag, fsize) && fdir == kUp &&
        flink == index && fcls == watched.cls && ftag == watched.tag) {
        watched.seen = true;
        watched.intact = bytes == make_frame(kUp, index, watched.cls, watched.tag, watched.size, Kind::good);
        watched.last_byte_ps = port.last_byte_ps;
    }
    port.tx_frames++;
    port.tx_bytes_sent += bytes.size();
    if (plusarg_int("debug_upacct", 0))
        std::printf("DEBUG %.3f us port %d tx frame %" PRIu64 " of %zu bytes\n", now_ps * 1e-6, index, port.tx_frames,
                    bytes.size());
    board.delivered(kUp, index, -1, bytes, ticks(now_ps));
}

// DPI: TRAFFIC AND FAR-END ACTIONS
extern "C" void tb_traffic(int on, int64_t now_ps) {
    for (int link = 0; link < kLinks; ++link) {
        ports[link].source.on = on;
        ports[link].source.next_start = std::max(ports[link].source.next_start, ticks(now_ps));
        ends[link].up_source.on = on;
        ends[link].up_source.next_start = std::max(ends[link].up_source.next_start, ticks(now_ps));
    }
    if (on) board.window_start = ticks(now_ps + int64_t(plusarg_real("window_skip_us", 0) * 1e6));
    else board.window_end = ticks(now_ps);
}

enum Action {
    ser_lock_lost = 0,
    ser_lock_back,
    des_lock_lost,
    des_lock_back,
    camera_stop,
    camera_start,
    port_stall,
    hub_pause,
    flip_header,
    flip_payload,
    flip_bulk_eof,
    video_realign,
    camera_restart,
    expose_down,
    expose_up,
    burst,
    camera_undefined,
    rx_counters_cleared,
    reset_window,
    display_stop,
    flip_request,
    quiet
};

extern "C" void tb_far_end(int link, int action, int64_t now_ps, int64_t arg) {
    FarEnd& end = ends[link];
    vireo::HubEnd* hub = references[link].hub.get();
    Tick now = ticks(now_ps);
    switch (action) {
    case ser_lock_lost:
        cause_started(link, now_ps);
        end.ser_locked = false;
        end.lock_losses++;
        end.module->lock_lost();
        if (hub) hub->lock_lost();
        // planted: the far end of the next link loses its own lock for 20 us and flushes
        if (plant == "flush_other") ends[(link + 1) % kLinks].deaf_pending = true;
        break;
    case ser_lock_back:
        recovery_mark(link, "serializer lock", now_ps, arg);
        end.ser_locked = true;
        end.plant_pixel = plant == "wrong_pixel";
        if (plant == "late_relock") {
            // planted: the far end stays deaf for one and a half bounds after the lock returns
            end.deaf_until_ps = now_ps + arg * 3 / 2;
            break;
        }
        end.module->lock_restored();
        if (hub) hub->lock_restored();
        break;
    case des_lock_lost:
        // the module's own serializer lost lock, which is a flush cause of its own
        cause_started(link, now_ps);
        end.des_locked = false;
        end.module->flush(vireo::FlushCause::lock);
        if (hub) hub->lock_lost();
        break;
    case des_lock_back:
        recovery_mark(link, "deserializer lock", now_ps, arg);
        end.des_locked = true;
        if (hub) hub->lock_restored();
        break;
    case camera_stop:
        // the supervisor holds the link's pclk_cam_n domain in reset while the clock is stopped
        cause_started(link, now_ps);
        allow_named_lost(link);
        end.module->camera_clock_stop();
        if (hub) hub->camera_clock_stop();
        break;
    case camera_start:
        recovery_mark(link, "camera clock", now_ps, arg);
        end.camera->restart();
        end.module->camera_clock_start();
        if (hub) hub->camera_clock_start();
        break;
    case port_stall:
        end.module->pause_port(now + ticks(arg));
        break;
    case hub_pause:
        ports[link].pending_pause = pause_frame(int(arg));
        ports[link].pauses_to_hub += arg != 0;
        reference_macs[link].honoured += arg != 0;
        break;
    case flip_header:
    case flip_payload:
    case flip_bulk_eof: {
        vireo::FragmentTap& tap = arg == kUp ? end.up_tap : end.down_tap;
        const vireo::DirParams& params = vireo::dir_params(arg == kUp ? vireo::Dir::up : vireo::Dir::down);
        uint64_t target = tap.hits + 1;
        vireo::FragmentTap* tap_pointer = &tap;
        bool bulk_eof = action == flip_bulk_eof;
        bool header = action != flip_payload;
        bool down = arg != kUp;
        // arg 2: the header of a downstream first fragment, and the far end then loses its
        // downstream lock for 20 us, so that the frame never reaches it before the flush
        bool before_flush = action == flip_header && arg == 2;
        if (bulk_eof) {
            lost_eof[link].armed = true;
            lost_eof[link].armed_ps = now_ps;
            ports[link].source.last_bulk = true;
        }
        // The lost EOF must belong to the last bulk frame the source has sent, because a bulk
        // frame still queued in the hub would retire it by its start long before a probe is
        // due. The source sends one more bulk frame of 1522 bytes and waits for its loss,
        // because express offered at load can hold a bulk frame back in the hub's queue for as
        // long as it flows. After the loss it sends express only for 200 us, so that nothing
        // but a probe can retire the lost frame while express flows. The tag is read from the
        // bytes of the frame's earlier fragments at the far end.
        tap.match = [tap_pointer, target, bulk_eof, before_flush, header, down, link](const vireo::Header& seen) {
            if (seen.type != vireo::MsgType::data) return false;
            if (bulk_eof && !(seen.cls == 1 && seen.eof && !seen.sof)) return false;
            if (before_flush && !seen.sof) return false;
            if (tap_pointer->hits + 1 > target) return false;
            int fdir, flink, fcls, fsize;
            uint64_t tag = 0;
            if (bulk_eof) {
                const Stream& stream = board.streams[kDown][link][1];
                const std::vector<uint8_t>* partial = ends[link].module->receiver().partial(1);
                if (!ports[link].source.await_loss || stream.next_tag == 0 || !partial ||
                    !parse_tag(*partial, fdir, flink, fcls, tag, fsize) || tag != stream.next_tag - 1)
                    return false;
            }
            if (header && down) ends[link].header_flips++;
            if (before_flush) ends[link].deaf_pending = true;
            if (bulk_eof) {
                LostEof& lost = lost_eof[link];
                lost.hit_ps = current_ps;
                lost.frame = seen.frame;
                lost.tag = tag;
                lost.probes_before = ends[link].module->counters().probes_received;
                std::printf("%.3f us link %d: EOF header of bulk frame %d (tag %" PRIu64 ") corrupted\n",
                            current_ps * 1e-6, link, seen.frame, tag);
                Source& source = ports[link].source;
                source.await_loss = false;
                source.next_start = std::max(source.next_start, ticks(current_ps));
                source.express_until = ticks(current_ps) + 200 * vireo::kTicksPerUs;
            }
            return true;
        };
        tap.target_word = header ? -1 : params.header_words;
        tap.flip_mask = 1;
        break;
    }
    case video_realign:
        end.realign_allowed = arg != 0;
        break;
    case camera_restart:
        end.cam_restart_allowed = arg != 0;
        break;
    case expose_down:
        board.expose(kDown, link);
        break;
    case expose_up:
        board.expose(kUp, link);
        break;
    case burst:
        ports[link].source.burst_until = now + ticks(arg);
        end.up_source.burst_until = now + ticks(arg);
        break;
    case camera_undefined:
        if (arg && !end.cam_undefined && end.cam == FarEnd::Video::run) end.cam_restarts++;
        end.cam_undefined = arg != 0;
        break;
    case rx_counters_cleared: {
        // A frame started before the reset ended may or may not be counted after it.
        Source& source = ports[link].source;
        source.cleared = true;
        for (int kind = 0; kind < 4; ++kind) (arg ? source.cleared_end : source.cleared_start)[kind] = source.sent_kind[kind];
        break;
    }
    case reset_window:
        mark_reset(link, int(arg >> 1), arg & 1, now_ps);
        break;
    case display_stop:
        end.display_stopped = true;
        end.quiet_watch = true;
        end.since_quiet = 0;
        break;
    case flip_request:
        end.request_armed = true;
        break;
    case quiet: {
        // arg 1 silences both sources of the link, arg 0 lets them go on
        Source& down = ports[link].source;
        down.on = arg == 0;
        down.next_start = std::max(down.next_start, now);
        end.up_source.on = arg == 0;
        end.up_source.next_start = std::max(end.up_source.next_start, now);
        break;
    }
    default:
        break;
    }
}

extern "C" int tb_module_resyncs(int link) { return int(ends[link].module->counters().resyncs); }
extern "C" int tb_request_flipped(int link) { return ends[link].bad_request_word >= 0; }

// frames delivered since a time, downstream (0) or upstream (1)
extern "C" int tb_frames_since(int link, int dir, int64_t from_ps) {
    int count = 0;
    for (int cls = 0; cls < 2; ++cls)
        for (Tick at : board.streams[dir][link][cls].delivered_at) count += at >= ticks(from_ps);
    return count;
}
extern "C" int tb_camera_restarts(int link) { return ends[link].cam_restarts; }
extern "C" int tb_camera_running(int link) { return ends[link].cam == FarEnd::Video::run; }
extern "C" int tb_module_synced(int link) { return ends[link].module->state() == vireo::ModuleState::synced; }

// 1 while no bulk EOF of the link has been corrupted yet, 2 until 200 us after it, else 0
extern "C" int tb_lost_eof_pending(int link, int64_t now_ps) {
    const LostEof& lost = lost_eof[link];
    if (!lost.armed) return 0;
    if (lost.hit_ps < 0) return 1;
    return now_ps < lost.hit_ps + int64_t(200e6) ? 2 : 0;
}

// DPI: ONE UPSTREAM FRAME
// The module sends one good frame of the class, and the transmit pins are watched for it.
extern "C" int tb_send_upstream(int link, int cls, int size, int64_t now_ps) {
    FarEnd& end = ends[link];
    end.module->advance(ticks(now_ps));
    uint64_t tag = send_upstream(end, link, cls, size);
    WatchedFrame& watched = watched_frames[link];
    watched = WatchedFrame();
    watched.armed = true;
    watched.cls = cls;
    watched.tag = tag;
    watched.size = size;
    return int(tag);
}

// bytes of the burst now on the transmit pins, preamble and SFD included, 0 between bursts
extern "C" int tb_tx_burst_bytes(int port) { return ports[port].tx_active ? int(ports[port].tx_bytes.size()) : 0; }

// 1 when the watched frame left the pins intact, 0 when it left damaged, -1 when it has not
// left whole. The time of its last byte is given in either of the first two cases.
extern "C" int tb_watched_frame(int link, int64_t* last_byte_ps) {
    const WatchedFrame& watched = watched_frames[link];
    *last_byte_ps = watched.last_byte_ps;
    return !watched.seen ? -1 : watched.intact ? 1 : 0;
}

// DPI: REGISTERS
// Register values read through the SPI master, kept for the accounting at the end.
struct RegisterRead {
    int status;
    uint32_t data;
    bool hierarchical;              // taken from the unit while the register bus does not answer
};
std::map<int, RegisterRead> registers;
std::map<int, RegisterRead> baseline_registers;

// The transmit pins at the start and end of each read of a MAC transmit counter. Upstream
// frames may still leave after the drain, so a counter is compared with the pins as they
// were while it was read and not at the end of the run.
struct ReadWindow {
    uint64_t start[5] = {};
    uint64_t end[5] = {};
    bool started = false;
    bool ended = false;
};
std::map<int, ReadWindow> tx_read_windows;

bool tx_counter_address(int address, int& link) {
    link = (address >> 8) - 1;
    int offset = address & 0xFF;
    return link >= 0 && link < kLinks && offset >= 0x60 && offset <= 0x64;
}

extern "C" void tb_register_start(int address) {
    int link;
    if (!tx_counter_address(address, link)) return;
    ReadWindow& window = tx_read_windows[address];
    tx_snapshot(ports[link], window.start);
    window.started = true;
    window.ended = false;
}

extern "C" void tb_register(int address, int status, int data, int hierarchical) {
    registers[address] = {status, uint32_t(data), hierarchical != 0};
    int link;
    if (tx_counter_address(address, link) && tx_read_windows[address].started) {
        tx_snapshot(ports[link], tx_read_windows[address].end);
        tx_read_windows[address].ended = true;
    }
}

extern "C" void tb_check(const char* name, int ok, const char* detail) { check(name, ok != 0, detail); }

extern "C" void tb_flush_baseline(int64_t now_ps) {
    flush_baseline_taken = true;
    flush_baseline_ps = now_ps;
    for (int link = 0; link < kLinks; ++link) resyncs_at_baseline[link] = ends[link].module->counters().resyncs;
    baseline_registers = registers;
}

// DPI: DRAIN
// A link has drained when the far end holds no partial frame and none to forward, and the
// queue in front of it is empty. For the loopback that queue is the reference hub's sender.
struct Drain {
    bool recorded = false;
    bool drained = false;
    int64_t waited_ps = 0;
    int cells = -1;                 // 0x25 at the last poll, -1 when not read
    bool far_end_busy = false;
};
Drain drains[kLinks];

extern "C" int tb_upstream_idle(int link) {
    const vireo::ModuleEnd& module = *ends[link].module;
    return module.sender().idle() && module.credits() == vireo::ModuleEnd::module_config().window;
}

extern "C" int tb_far_end_idle(int link) {
    const vireo::HubEnd* hub = references[link].hub.get();
    return ends[link].module->receiver().idle() && (!hub || hub->sender().idle());
}

// no frame on either RGMII side, and the far end idle with all its upstream credits
extern "C" int tb_link_quiet(int link) {
    const RgmiiPort& port = ports[link];
    bool partner_idle = port.position >= port.wire.size() && port.pending_pause.empty();
    return partner_idle && !port.tx_active && tb_far_end_idle(link) && tb_upstream_idle(link);
}

extern "C" void tb_drain(int link, int drained, int64_t waited_ps, int cells) {
    Drain& drain = drains[link];
    drain.recorded = true;
    drain.drained = drained != 0;
    drain.waited_ps = waited_ps;
    drain.cells = cells;
    drain.far_end_busy = !tb_far_end_idle(link);
}

// DPI: FINISH
namespace {

bool read_ok(int address, uint32_t& value, std::string& why) {
    auto found = registers.find(address);
    if (found == registers.end()) {
        why = format("register 0x%04x not read", address);
        return false;
    }
    if (found->second.status != 0xA0) {
        why = format("register 0x%04x read with status 0x%02x", address, found->second.status);
        return false;
    }
    value = found->second.data;
    return true;
}

// UPSTREAM CHECKS
// The model's module end counts the frames it lost at a flush once the resync message names
// the last frame that reached the hub. Until the model has that counter it reads as zero.
uint64_t sum_counter(uint64_t value) { return value; }

template <size_t N>
uint64_t sum_counter(const uint64_t (&values)[N]) {
    uint64_t total = 0;
    for (uint64_t value : values) total += value;
    return total;
}

template <typename C>
auto lost_at_flush(const C& counters, int) -> decltype(sum_counter(counters.frames_lost_at_flush)) {
    return sum_counter(counters.frames_lost_at_flush);
}

template <typename C>
uint64_t lost_at_flush(const C&, long) {
    return UINT64_MAX;
}

// Every frame handed to the module is delivered on the transmit pins, dropped and counted
// by the hub's reassembler, refused, lost at a flush or still queued in the module.
void upstream_accounting(int link, uint64_t sent, uint64_t delivered, uint64_t exposed_missing) {
    std::string tag = format("frames_up link %d accounted", link);
    int base = 0x100 + 0x100 * link;
    const char* labels[] = {"fcs", "sequence", "missing", "flush", "length", "overrun", "reset"};
    uint64_t counted = 0;
    std::string parts;
    for (int offset = 0x46; offset <= 0x4C; ++offset) {
        uint32_t value = 0;
        std::string why;
        if (!read_ok(base + offset, value, why)) {
            check(tag, false, why + format(", %" PRIu64 " of %" PRIu64 " frames missing", sent - delivered, sent));
            return;
        }
        counted += value;
        parts += format(" %s %u", labels[offset - 0x46], value);
    }
    const vireo::Counters& module = ends[link].module->counters();
    uint64_t refused = module.ingress_drops[0] + module.ingress_drops[1];
    uint64_t queued = module.frames_withdrawn[0] + module.frames_withdrawn[1];
    uint64_t lost = lost_at_flush(module, 0);
    bool modelled = lost != UINT64_MAX;
    if (!modelled) lost = 0;
    counted += refused + queued + lost;
    uint64_t missing = sent - delivered;
    uint64_t allowed = named_lost_allowed[link];
    bool ok = counted <= missing + allowed && missing - exposed_missing <= counted;
    check(tag, ok,
          format("%" PRIu64 " offered, %" PRIu64 " delivered, %" PRIu64 " missing (%" PRIu64
                 " exposed to a reset), %" PRIu64 " counted: hub%s, module refused %" PRIu64 " lost at a flush %" PRIu64
                 "%s still queued %" PRIu64 "%s",
                 sent, delivered, missing, exposed_missing, counted, parts.c_str(), refused, lost,
                 modelled ? "" : " (the model has no frames_lost_at_flush, taken as 0)", queued,
                 named_lost_allowed[link]
                     ? format(", up to %" PRIu64 " delivered before a pclk_cam_n reset may count as lost at the next resync",
                              named_lost_allowed[link]).c_str()
                     : ""));
}

// credits of the module's sender, taken before the queued frames are withdrawn
int module_credits[kLinks] = {-1, -1, -1};

void pause_checks() {
    int64_t expect = plusarg_int("expect_pause", 0);
    for (int link = 0; link < kLinks; ++link) {
        const RgmiiPort& port = ports[link];
        bool wanted = (expect >> link & 1) != 0;
        check(format("pause_tx link %d", link), port.pause_bad == 0 && (!wanted || port.xoff_seen > 0),
              format("%" PRIu64 " XOFF and %" PRIu64 " XON frames%s, %" PRIu64 " bad, the partner's pause ran out %"
                     PRIu64 " times%s%s",
                     port.xoff_seen, port.xon_seen, wanted ? " (pause expected)" : "", port.pause_bad,
                     port.pause_expiries, port.pause_bad ? ", first: " : "", port.pause_errors.first.c_str()));
    }
}

// MAC transmit counters against the transmit pins. A clk_eth reset clears them, so after
// one they are compared with what went by since its start or its end.
void tx_counter_checks() {
    const char* labels[] = {"frames", "bytes", "pause", "honoured", "aborted"};
    for (int link = 0; link < kLinks; ++link) {
        const RgmiiPort& port = ports[link];
        uint64_t seen[5];
        tx_snapshot(port, seen);
        int base = 0x100 + 0x100 * link;
        bool ok = true;
        std::string text;
        for (int i = 0; i < 5; ++i) {
            uint32_t value = 0;
            std::string why;
            if (!read_ok(base + 0x60 + i, value, why)) {
                ok = false;
                text += why + "; ";
                continue;
            }
            uint64_t first = seen[i], last = seen[i];
            auto window = tx_read_windows.find(base + 0x60 + i);
            if (window != tx_read_windows.end() && window->second.ended) {
                first = window->second.start[i];
                last = window->second.end[i];
            }
            if (port.counts_cleared) {
                uint64_t least = first - port.cleared_end[i];
                uint64_t most = last - port.cleared_start[i];
                ok &= value >= least && value <= most;
                text += format("%s %u of %" PRIu64 " to %" PRIu64 "; ", labels[i], value, least, most);
            } else {
                ok &= value >= first && value <= last;
                text += first == last ? format("%s %u of %" PRIu64 "; ", labels[i], value, first)
                                      : format("%s %u of %" PRIu64 " to %" PRIu64 "; ", labels[i], value, first, last);
            }
        }
        if (port.cut_by_reset) text += format("%" PRIu64 " burst cut by a reset", port.cut_by_reset);
        check(format("tx_counters link %d", link), ok, text);
    }
}

// RECOVERY CHECKS
// A link has recovered when the far end has resynced after the cause started and a frame has
// then been delivered in each direction. The time is counted from the cause going away.
Tick first_delivery(int dir, int link, Tick from) {
    Tick first = vireo::kNever;
    for (int cls = 0; cls < 2; ++cls)
        for (Tick at : board.streams[dir][link][cls].delivered_at)
            if (at >= from && at < first) first = at;
    return first;
}

void recovery_checks() {
    for (int link = 0; link < kLinks; ++link) {
        if (recoveries[link].empty()) continue;
        bool ok = true;
        std::string text;
        for (const Recovery& mark : recoveries[link]) {
            int64_t resync_ps = -1;
            for (int64_t at : resync_times[link])
                if (at >= mark.start_ps) {
                    resync_ps = at;
                    break;
                }
            Tick from = ticks(std::max(mark.gone_ps, resync_ps));
            Tick down = resync_ps < 0 ? vireo::kNever : first_delivery(kDown, link, from);
            Tick up = resync_ps < 0 ? vireo::kNever : first_delivery(kUp, link, from);
            auto after = [&](Tick at) {
                return at == vireo::kNever ? std::string("never")
                                           : format("%.1f us", double(at - ticks(mark.gone_ps)) /
                                                                   double(vireo::kTicksPerUs));
            };
            bool found = resync_ps >= 0 && down != vireo::kNever && up != vireo::kNever;
            Tick done = std::max({ticks(std::max(resync_ps, mark.gone_ps)), down, up});
            double taken_us = found ? double(done - ticks(mark.gone_ps)) / double(vireo::kTicksPerUs) : -1;
            double bound_us = double(mark.bound_ps) * 1e-6;
            bool within = found && mark.bound_ps > 0 && taken_us <= bound_us;
            ok &= within;
            std::string line = format("%s lost at %.3f us for %.1f us; after its return, resync %s, first frame down %s, "
                                      "up %s; recovered %s, bound %.1f us",
                                      mark.cause, mark.start_ps * 1e-6, (mark.gone_ps - mark.start_ps) * 1e-6,
                                      resync_ps < 0 ? "never" : after(ticks(std::max(resync_ps, mark.gone_ps))).c_str(),
                                      after(down).c_str(), after(up).c_str(),
                                      found ? format("after %.1f us", taken_us).c_str() : "never", bound_us);
            std::printf("recovery link %d: %s\n", link, line.c_str());
            text += line + "; ";
        }
        check(format("recovery link %d", link), ok, text);
    }
}

// Only the links of the events flush: the far end's resyncs, the supervisor's counters and the
// flushed bits of IRQ_STATUS are compared with the events since the baseline.
void flush_checks() {
    int expected[kLinks] = {};
    int ser_lock[kLinks] = {}, des_lock[kLinks] = {}, cam_stop[kLinks] = {};
    std::string unsupported;
    for (const Event& event : events) {
        bool known = event.link >= 0 && event.link < kLinks;
        if (known && event.kind == "ser_lock") ser_lock[event.link]++;
        else if (known && event.kind == "des_lock") des_lock[event.link]++;
        else if (known && event.kind == "cam_stop") cam_stop[event.link]++;
        else if (event.kind == "reset" || (event.kind == "header_error" && event.arg == 2) || !known)
            unsupported += " " + event.kind;
    }
    for (int link = 0; link < kLinks; ++link) expected[link] = ser_lock[link] + des_lock[link] + cam_stop[link];

    uint32_t irq = 0;
    std::string irq_why;
    bool irq_read = read_ok(0x0003, irq, irq_why);
    for (int link = 0; link < kLinks; ++link) {
        std::string name = format("flushes link %d", link);
        if (!flush_baseline_taken || !unsupported.empty()) {
            check(name, false, !flush_baseline_taken ? std::string("no baseline was taken")
                                                     : "events that this check does not count:" + unsupported);
            continue;
        }
        uint64_t resyncs = ends[link].module->counters().resyncs - resyncs_at_baseline[link];
        bool ok = expected[link] ? resyncs >= 1 : resyncs == 0;
        std::string text = format("%d events since %.3f us; far end %" PRIu64 " resyncs", expected[link],
                                  flush_baseline_ps * 1e-6, resyncs);
        const char* labels[] = {"serializer lock losses", "deserializer lock losses", "camera clock stops", "flushes"};
        const int wanted[] = {ser_lock[link], des_lock[link], cam_stop[link], expected[link]};
        for (int index = 0; index < 4; ++index) {
            int address = 0x100 + 0x100 * link + 0x50 + index;
            uint32_t value = 0;
            std::string why;
            auto before = baseline_registers.find(address);
            if (!read_ok(address, value, why) || before == baseline_registers.end() || before->second.status != 0xA0) {
                ok = false;
                text += format("; 0x%04x %s", address, why.empty() ? "not read at the baseline" : why.c_str());
                continue;
            }
            uint32_t count = value - before->second.data;
            ok &= count == uint32_t(wanted[index]);
            text += format("; %s %u of %d", labels[index], count, wanted[index]);
        }
        bool flagged = irq_read && (irq >> link & 1);
        ok &= irq_read && flagged == (expected[link] > 0);
        text += irq_read ? format("; IRQ_STATUS flushed bit %d", int(flagged)) : "; " + irq_why;
        check(name, ok, text);
    }
}

void upstream_checks() {
    pause_checks();
    tx_counter_checks();

    // every upstream credit is back with the module once the traffic has drained
    int window = vireo::ModuleEnd::module_config().window;
    for (int link = 0; link < kLinks; ++link) {
        const vireo::Counters& module = ends[link].module->counters();
        check(format("credits_up link %d", link), drains[link].recorded && module_credits[link] == window,
              format("module holds %d of %d credits after the drain, %" PRIu64 " frames still queued", module_credits[link],
                     window, module.frames_withdrawn[0] + module.frames_withdrawn[1]));
    }

    // frames held in the reassembler across a flush return their credits as a count
    int64_t held_mask = plusarg_int("check_held", 0);
    for (int link = 0; link < kLinks; ++link) {
        if (!(held_mask >> link & 1)) continue;
        uint32_t value = 0;
        std::string why;
        bool read = read_ok(0x100 + 0x100 * link + 0x4D, value, why);
        check(format("held link %d", link), read && value > 0,
              read ? format("%u held frames returned (0x4D)", value) : why);
    }

    if (plusarg_int("no_limit_drops", 0)) {
        for (int link = 0; link < kLinks; ++link) {
            uint32_t value = 0;
            std::string why;
            bool read = read_ok(0x100 + 0x100 * link + 0x22, value, why);
            check(format("limit_drops link %d", link), read && value == 0,
                  read ? format("%u frames dropped at the queue limit", value) : why);
        }
    }

    // each reset found upstream frames in the hub, and a clk_eth reset found one on the pins
    int64_t in_flight_mode = plusarg_int("check_in_flight", 0);
    if (in_flight_mode) {
        bool burst_wanted = (in_flight_mode & 2) != 0;
        std::map<int64_t, std::vector<const InFlight*>> resets;
        for (const InFlight& entry : in_flight) resets[entry.at_ps].push_back(&entry);
        if (resets.empty()) check("in_flight", false, "no reset was marked");
        int number = 0;
        for (auto& reset : resets) {
            bool mid_frame = false;
            int64_t waiting = 0;
            std::string text;
            int domain = reset.second.front()->domain;
            for (const InFlight* entry : reset.second) {
                mid_frame |= entry->mid_frame;
                waiting += std::max<int64_t>(entry->waiting, 0);
                text += format("link %d %" PRId64 " waiting%s; ", entry->link, entry->waiting,
                               entry->mid_frame ? ", one on the pins" : "");
            }
            bool pins = domain == kDomainEth && burst_wanted;
            bool ok = waiting > 0 && (!pins || mid_frame);
            check(format("in_flight reset %d (domain %d)", number++, domain), ok,
                  format("at %.3f us: %s%s", reset.first * 1e-6, text.c_str(),
                         pins ? "a burst on the pins is required" : "no burst required"));
        }
    }

    if (plusarg_int("check_recovery", 0)) {
        recovery_checks();
        flush_checks();
    }
}

// the reference hub answers the reassembler and MAC transmit counters
void reference_upstream_registers(int link) {
    const vireo::Counters& counters = references[link].hub->counters();
    const ReferenceMac& mac = reference_macs[link];
    int base = 0x100 + 0x100 * link;
    using vireo::DropReason;
    uint64_t by_reason[int(DropReason::count)] = {};
    for (int cls = 0; cls < 2; ++cls)
        for (int reason = 0; reason < int(DropReason::count); ++reason)
            by_reason[reason] += counters.frames_dropped[cls][reason];
    registers[base + 0x49] = {0xA0, uint32_t(by_reason[int(DropReason::flush)] + by_reason[int(DropReason::stale)]),
                              false};
    registers[base + 0x4A] = {0xA0, 0, false};
    registers[base + 0x4B] = {0xA0, uint32_t(by_reason[int(DropReason::overrun)]), false};
    registers[base + 0x4C] = {0xA0, uint32_t(by_reason[int(DropReason::reset)]), false};
    registers[base + 0x4D] = {0xA0, uint32_t(counters.held_frames_returned), false};
    for (int offset = 0x60; offset <= 0x64; ++offset) tx_read_windows.erase(base + offset);
    registers[base + 0x60] = {0xA0, uint32_t(mac.frames + (plant == "tx_miscount" && link == 0)), false};
    registers[base + 0x61] = {0xA0, uint32_t(mac.bytes), false};
    registers[base + 0x62] = {0xA0, uint32_t(mac.pauses), false};
    registers[base + 0x63] = {0xA0, uint32_t(mac.honoured), false};
    registers[base + 0x64] = {0xA0, 0, false};
}

void frame_checks(int dir, int link) {
    const char* name = dir == kDown ? "frames_down" : "frames_up";
    std::string tag = format("%s link %d", name, link);
    uint64_t sent = 0, delivered = 0, exposed_missing = 0;
    for (int cls = 0; cls < 2; ++cls) {
        Stream& stream = board.streams[dir][link][cls];
        sent += stream.sizes.size();
        delivered += stream.delivered;
        for (auto& entry : stream.exposed)
            if (std::find(stream.delivered_tags.begin(), stream.delivered_tags.end(), entry.first) ==
                stream.delivered_tags.end())
                exposed_missing++;
    }
    uint64_t damage = board.corrupt[dir][link] + board.duplicated[dir][link] + board.reordered[dir][link] +
                      board.misrouted[dir][link];
    check(tag + " intact", damage == 0 && delivered > 0,
          format("%" PRIu64 " of %" PRIu64 " delivered, %" PRIu64 " corrupt, %" PRIu64 " duplicated, %" PRIu64
                 " reordered, %" PRIu64 " misrouted%s%s",
                 delivered, sent, board.corrupt[dir][link], board.duplicated[dir][link], board.reordered[dir][link],
                 board.misrouted[dir][link], board.errors[dir][link].count ? ", first: " : "",
                 board.errors[dir][link].first.c_str()));

    if (dir == kUp) {
        upstream_accounting(link, sent, delivered, exposed_missing);
        return;
    }

    // every frame not delivered is counted by its reason
    const vireo::Counters& module = ends[link].module->counters();
    uint64_t counted = 0;
    std::string why;
    bool readable = true;
    std::string parts;
    int base = 0x100 + 0x100 * link;
    auto add_register = [&](int offset, const char* label) {
        uint32_t value = 0;
        std::string reason;
        if (!read_ok(base + offset, value, reason)) {
            if (readable) why = reason;
            readable = false;
            return;
        }
        counted += value;
        parts += format(" %s %u%s", label, value, registers[base + offset].hierarchical ? " (hierarchical)" : "");
    };
    if (dir == kDown) {
        // A frame the hub took in is delivered, dropped and counted at the far end, or
        // counted by the hub as lost at a flush when none of it reached the far end.
        add_register(0x15, "fifo");
        add_register(0x22, "limit");
        if (plant != "ignore_lost_at_flush") {
            add_register(0x38, "lost at a flush class 0");
            add_register(0x39, "class 1");
        }
        add_register(0x27, "header");
        uint64_t far = 0;
        for (int cls = 0; cls < 2; ++cls)
            for (int reason = 0; reason < int(vireo::DropReason::count); ++reason)
                far += module.frames_dropped[cls][reason];
        counted += far;
        parts += format(" far-end %" PRIu64, far);
    } else {
        for (int offset = 0x46; offset <= 0x49; ++offset) add_register(offset, "hub");
        uint64_t far = 0;
        for (int cls = 0; cls < 2; ++cls) far += module.ingress_drops[cls] + module.frames_withdrawn[cls];
        counted += far;
        parts += format(" far-end %" PRIu64, far);
        // HOOK: the far end counts its own frames lost at a flush from the last frame the hub
        // names in its resync request. The hub names 255 until the reassembler drives up_seen,
        // so the count is shown and left out of the sum. Add it to counted then.
        uint64_t lost = module.frames_lost_at_flush[0] + module.frames_lost_at_flush[1];
        parts += format(" (far-end lost at a flush %" PRIu64 ", not summed)", lost);
    }
    uint64_t missing = sent - delivered;
    bool ok = readable && counted <= missing && missing - exposed_missing <= counted;
    check(tag + " accounted", ok,
          readable ? format("%" PRIu64 " missing, %" PRIu64 " of them exposed to a reset, counted:%s",
                            missing, exposed_missing, parts.c_str())
                   : why + format(", %" PRIu64 " missing", missing));
}


}  // namespace

extern "C" int tb_finish(int64_t now_ps) {
    // the reference hub answers the counter reads that the accounting needs
    for (int link = 0; link < kLinks; ++link) {
        if (!references[link].hub) continue;
        uint64_t withdrawn = uint64_t(references[link].hub->withdraw_queued());
        const vireo::Counters& counters = references[link].hub->counters();
        int base = 0x100 + 0x100 * link;
        uint64_t ingress = counters.ingress_drops[0] + counters.ingress_drops[1];
        uint64_t by_reason[int(vireo::DropReason::count)] = {};
        for (int cls = 0; cls < 2; ++cls)
            for (int reason = 0; reason < int(vireo::DropReason::count); ++reason)
                by_reason[reason] += counters.frames_dropped[cls][reason];
        using vireo::DropReason;
        uint64_t other = by_reason[int(DropReason::flush)] + by_reason[int(DropReason::stale)] +
                         by_reason[int(DropReason::reset)] + by_reason[int(DropReason::overrun)];
        registers[base + 0x15] = {0xA0, 0, false};
        registers[base + 0x22] = {0xA0, uint32_t(ingress + withdrawn), false};
        registers[base + 0x27] = {0xA0, 0, false};
        registers[base + 0x46] = {0xA0, uint32_t(by_reason[int(DropReason::fcs)]), false};
        registers[base + 0x47] = {0xA0, uint32_t(by_reason[int(DropReason::sequence)]), false};
        registers[base + 0x48] = {0xA0, uint32_t(by_reason[int(DropReason::missing)]), false};
        registers[base + 0x49] = {0xA0, uint32_t(other), false};
        reference_upstream_registers(link);
        registers[base + 0x38] = {0xA0, uint32_t(counters.frames_lost_at_flush[0]), false};
        registers[base + 0x39] = {0xA0, uint32_t(counters.frames_lost_at_flush[1]), false};
    }

    for (int link = 0; link < kLinks; ++link) module_credits[link] = ends[link].module->credits();

    // leave what the far-end senders never got to send, so that it is counted
    for (int link = 0; link < kLinks; ++link) ends[link].module->withdraw_queued();

    for (int link = 0; link < kLinks; ++link) {
        FarEnd& end = ends[link];
        // a display that is idle from power-up has no active word to check
        bool words_ok = end.display_idle ? end.blank_checked > 0 : end.pixels_checked > 0;
        bool video_ok = end.video_errors.count == 0 && words_ok && end.video == FarEnd::Video::run;
        check(format("video link %d", link), video_ok,
              format("%" PRIu64 " active and %" PRIu64 " blank words checked%s, %s at the end, %" PRIu64 " errors%s%s",
                     end.pixels_checked, end.blank_checked,
                     end.display_idle ? " (display idle)" : end.display_stopped ? " (display stopped)" : "",
                     end.video == FarEnd::Video::run ? "running" : "not running", end.video_errors.count,
                     end.video_errors.count ? ", first: " : "", end.video_errors.first.c_str()));

        // a lock lost inside a fragment cuts that fragment at the far end
        const vireo::Counters& module = end.module->counters();
        bool format_ok = module.header_errors == end.header_flips && module.body_crc_errors == end.body_flips &&
                         module.truncated_fragments <= end.lock_losses && module.buffer_overruns == 0;
        check(format("tunnel_format link %d", link), format_ok && module.resyncs > 0,
              format("far end: %" PRIu64 " header errors (%" PRIu64 " planted), %" PRIu64 " body CRC errors (%" PRIu64
                     " planted), %" PRIu64 " truncated (%" PRIu64 " lock losses), %" PRIu64 " overruns, %" PRIu64
                     " resyncs, %" PRIu64 " frames delivered",
                     module.header_errors, end.header_flips, module.body_crc_errors, end.body_flips,
                     module.truncated_fragments,
                     end.lock_losses, module.buffer_overruns, module.resyncs,
                     module.frames_delivered[0] + module.frames_delivered[1]));

        std::string delay = end.cam_delay >= 0 ? format("at %" PRId64 " clk_cam%s", end.cam_delay,
                                                        settings.expect_cam_delay >= 0 ? "" : " (learnt)")
                                               : "with no delay found";
        bool camera_ok = end.cam_errors.count == 0 && end.cam_checked > 0 && end.cam == FarEnd::Video::run;
        check(format("camera link %d", link), camera_ok,
              format("%" PRIu64 " words checked %s, %s at the end, %" PRIu64 " errors%s%s",
                     end.cam_checked, delay.c_str(),
                     end.cam == FarEnd::Video::run ? "running" : "not running", end.cam_errors.count,
                     end.cam_errors.count ? ", first: " : "", end.cam_errors.first.c_str())
                  + (end.cam_errors.count > 1 ? ", last: " + end.cam_errors.last : std::string()));

        if (end.display_idle || end.display_stopped) {
            bool long_enough = end.watched_words > kPieceWords;
            check(format("quiet_runs link %d", link), long_enough && end.longest_since_quiet <= kPieceWords + 1,
                  format("%" PRId64 " words without a line start, %" PRIu64 " runs of %d idle words, at most %" PRId64
                         " words from one to the next (bound %" PRId64 ")%s",
                         end.watched_words, end.quiet_runs, kQuietWords, end.longest_since_quiet, kPieceWords + 1,
                         long_enough ? "" : ", shorter than one piece"));
        }

        if (end.bad_header_word >= 0) {
            int64_t quiet = end.quiet_after_word < 0 ? -1 : end.quiet_after_word - end.bad_header_word;
            bool ok = quiet >= 0 && quiet <= kPieceWords && end.resumed &&
                      module.sequence_breaks > end.sequence_breaks_before;
            check(format("header_resume link %d", link), ok,
                  format("bad data header at word %" PRId64 " of an endless gap, 40 idle words in a row %s (bound %" PRId64
                         "), %s, %" PRIu64 " sequence breaks after it",
                         end.bad_header_word,
                         quiet < 0 ? std::string("never").c_str() : format("%" PRId64 " words later", quiet).c_str(),
                         kPieceWords,
                         end.resumed_word < 0 ? "no non-zero word after them"
                                              : end.resumed ? "the next non-zero word parsed as a header"
                                                            : "the next non-zero word not parsed (far end still discarding)",
                         module.sequence_breaks - end.sequence_breaks_before));
        }

        if (end.request_armed) {
            int64_t apart = end.bad_request_word < 0 || end.repeat_word < 0 ? -1 : end.repeat_word - end.bad_request_word;
            check(format("request_repeat link %d", link), apart >= 0 && apart <= kPieceWords,
                  end.bad_request_word < 0
                      ? std::string("no resync request went by after the flush")
                      : format("request with a bad body at %.3f us, repeated %s (bound %" PRId64 " clk_pix)",
                               end.bad_request_ps * 1e-6,
                               apart < 0 ? std::string("never").c_str()
                                         : format("%" PRId64 " clk_pix later, at %.3f us", apart, end.repeat_ps * 1e-6).c_str(),
                               kPieceWords));
        }

        RgmiiPort& port = ports[link];
        check(format("rgmii_tx link %d", link), port.tx_bad == 0,
              format("%" PRIu64 " bad bursts, %" PRIu64 " pause frames%s%s", port.tx_bad, port.pause_frames_seen,
                     port.tx_bad ? ", first: " : "", port.tx_errors.first.c_str()));
    }

    bool traffic_down = false, traffic_up = false;
    for (int link = 0; link < kLinks; ++link) {
        traffic_down |= !ports[link].source.patterns.empty();
        traffic_up |= !ends[link].up_source.patterns.empty();
    }
    for (int link = 0; link < kLinks; ++link) {
        if (traffic_down) frame_checks(kDown, link);
        if (traffic_up) frame_checks(kUp, link);
    }

    // ingress counters against what each port was sent
    if (traffic_down) {
        for (int link = 0; link < kLinks; ++link) {
            RgmiiPort& port = ports[link];
            int base = 0x100 + 0x100 * link;
            const int offsets[] = {0x12, 0x13, 0x14};
            const Kind kinds[] = {Kind::bad_fcs, Kind::runt, Kind::oversize};
            const char* labels[] = {"fcs", "runt", "oversize"};
            std::string text;
            bool ok = true;
            for (int i = 0; i < 3; ++i) {
                uint32_t value = 0;
                std::string why;
                uint64_t sent = port.source.sent_kind[int(kinds[i])] + (plant == "miscount" && i == 0);
                if (!read_ok(base + offsets[i], value, why)) {
                    ok = false;
                    text += why + "; ";
                    continue;
                }
                if (port.source.cleared) {
                    uint64_t least = sent - port.source.cleared_end[int(kinds[i])];
                    uint64_t most = sent - port.source.cleared_start[int(kinds[i])];
                    ok &= value >= least && value <= most;
                    text += format("%s %u of %" PRIu64 " to %" PRIu64 " since the reset; ", labels[i], value, least, most);
                    continue;
                }
                ok &= value == sent;
                text += format("%s %u of %" PRIu64 "; ", labels[i], value, sent);
            }
            if (registers.count(base + 0x12) && registers[base + 0x12].hierarchical) text += "(read hierarchically)";
            check(format("rx_counters link %d", link), ok, text);
        }
    }

    upstream_checks();

    // A lost bulk EOF is retired by a probe, and the far end's credit message returns it, within
    // 160 us: the 80 us probe time and one 80 us credit loop. Express flows meanwhile, and
    // bulk frames sent after the loss are delivered.
    for (int link = 0; link < kLinks; ++link) {
        LostEof& lost = lost_eof[link];
        if (!lost.armed) continue;
        std::string text;
        bool ok = lost.hit_ps >= 0;
        if (!ok) {
            const Stream& stream = board.streams[kDown][link][1];
            text = format("armed at %.3f us, but no bulk EOF of the last bulk frame sent went by to corrupt "
                          "(%" PRIu64 " bulk frames sent, %" PRIu64 " delivered)",
                          lost.armed_ps * 1e-6, stream.next_tag, ends[link].module->counters().frames_delivered[1]);
        } else {
            auto after = [&](int64_t at) {
                return at < 0 ? std::string("never") : format("%.1f us later", (at - lost.hit_ps) * 1e-6);
            };
            const int64_t bound = int64_t(160e6);
            bool early = lost.retired_ps >= 0 && (lost.probe_ps < 0 || lost.retired_ps < lost.probe_ps);
            const Stream& bulk = board.streams[kDown][link][1];
            const Stream& express = board.streams[kDown][link][0];
            uint64_t bulk_after = 0, express_during = 0;
            for (uint64_t tag : bulk.delivered_tags) bulk_after += tag > lost.tag;
            Tick hit = ticks(lost.hit_ps);
            for (Tick at : express.delivered_at) express_during += at > hit && at <= hit + 200 * vireo::kTicksPerUs;
            ok = lost.probe_ps >= 0 && lost.retired_ps >= 0 && !early && lost.returned_ps >= 0 &&
                 lost.returned_ps - lost.hit_ps <= bound && express_during > 0 && bulk_after > 0;
            text = format("EOF of bulk frame %d (tag %" PRIu64 ") corrupted at %.3f us, first probe %s, frame retired "
                          "%s%s, credit message returning it %s (bound 160 us), %" PRIu64
                          " express frames delivered in the 200 us after the loss, %" PRIu64
                          " later bulk frames delivered",
                          lost.frame, lost.tag, lost.hit_ps * 1e-6, after(lost.probe_ps).c_str(),
                          after(lost.retired_ps).c_str(), early ? ", before any probe" : "",
                          after(lost.returned_ps).c_str(), express_during, bulk_after);
        }
        check(format("lost_eof link %d", link), ok, text);
    }

    // every credit is back once the traffic has drained
    for (int link = 0; link < kLinks; ++link) {
        const Drain& drain = drains[link];
        if (!drain.recorded || !drain.drained) {
            std::string why = !drain.recorded
                ? std::string("no drain recorded")
                : format("not drained %.0f us after the traffic stopped: %s cells queued, far end %s",
                         drain.waited_ps * 1e-6, drain.cells < 0 ? "unknown" : std::to_string(drain.cells).c_str(),
                         drain.far_end_busy ? "busy" : "idle");
            check(format("credits link %d", link), false, why);
            continue;
        }
        int credits = -1;
        int state = -1;
        std::string source;
        if (references[link].hub) {
            credits = references[link].hub->credits();
            state = int(references[link].hub->state());
            source = "reference hub";
        } else {
            uint32_t value = 0;
            if (read_ok(0x100 + 0x100 * link, value, source)) {
                credits = int(value >> 8 & 0x7F);
                state = int(value & 3);
                source = "LINK_STATE";
            }
        }
        check(format("credits link %d", link), credits == 72 && state == 3,
              credits < 0 ? source
                          : format("%s: %d of 72 credits, state %d (3 is RUN), drained %.0f us after the traffic stopped",
                                   source.c_str(), credits, state, drain.waited_ps * 1e-6));
    }

    // no RX FIFO overrun under bursts
    if (plusarg_int("no_fifo_drops", 0)) {
        for (int link = 0; link < kLinks; ++link) {
            uint32_t value = 0;
            std::string why;
            bool read = read_ok(0x100 + 0x100 * link + 0x15, value, why);
            check(format("rx_fifo_drops link %d", link), read && value == 0,
                  read ? format("%u frames dropped at the RX FIFO", value) : why);
        }
    }

    // throughput, only in full-length runs
    double window_us = double(std::min(board.window_end, ticks(now_ps)) - board.window_start) /
                       double(vireo::kTicksPerUs);
    for (int link = 0; link < kLinks; ++link) {
        for (int dir = 0; dir < 2; ++dir) {
            double bar = dir == kDown ? settings.check_down_mbps : settings.check_up_mbps;
            if (bar <= 0) continue;
            uint64_t bits = board.streams[dir][link][0].delivered_bits_window +
                            board.streams[dir][link][1].delivered_bits_window;
            double mbps = window_us > 0 ? double(bits) / window_us : 0;
            check(format("throughput_%s link %d", dir == kDown ? "down" : "up", link), mbps >= bar,
                  format("%.1f Mb/s over %.1f us, bar %.0f Mb/s", mbps, window_us, bar));
        }
    }

    // a checker self-test names the checks that its stand-in exercises
    std::string only = plusarg("only", "");
    if (!only.empty()) {
        std::vector<Check> kept;
        for (const Check& entry : checks) {
            std::stringstream list(only);
            std::string prefix;
            bool keep = false;
            while (std::getline(list, prefix, ','))
                keep |= entry.name.compare(0, prefix.size(), prefix) == 0;
            if (keep) kept.push_back(entry);
            else std::printf("not run in this mode: %s\n", entry.name.c_str());
        }
        checks = kept;
    }

    int failed = 0;
    std::printf("\nCHECKS %s\n", settings.scenario.c_str());
    for (const Check& entry : checks) {
        std::printf("%s %s: %s\n", entry.ok ? "PASS" : "FAIL", entry.name.c_str(), entry.detail.c_str());
        failed += !entry.ok;
    }
    if (checks.empty()) {
        std::printf("FAIL no check was run\n");
        failed = 1;
    }
    std::printf("%s: %zu checks, %d failed\n", settings.scenario.c_str(), checks.size(), failed);
    std::fflush(stdout);
    return failed;
}
