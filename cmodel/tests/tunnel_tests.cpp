#include <cstdio>
#include <cstring>
#include <functional>
#include <random>
#include <string>
#include <vector>

#include "vireo/scenarios.hpp"

using namespace vireo;

namespace {

struct Test {
    const char* name;
    std::function<bool(std::string&)> body;
};

std::vector<Test>& registry() {
    static std::vector<Test> tests;
    return tests;
}

struct Register {
    Register(const char* name, std::function<bool(std::string&)> body) {
        registry().push_back({name, std::move(body)});
    }
};

#define TEST(name)                                          \
    bool name(std::string& log);                            \
    const Register register_##name(#name, name);            \
    bool name(std::string& log)

#define EXPECT(condition)                                                        \
    do {                                                                         \
        if (!(condition)) {                                                      \
            log += std::string("  expected: ") + #condition + " at line " +     \
                   std::to_string(__LINE__) + "\n";                              \
            return false;                                                        \
        }                                                                        \
    } while (0)

uint8_t reference_crc8(const uint8_t* data, size_t length, uint8_t crc) {
    for (size_t i = 0; i < length; ++i) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc & 0x80) ? uint8_t((crc << 1) ^ 0x07) : uint8_t(crc << 1);
    }
    return crc;
}

// FORMAT
TEST(crc_check_values) {
    const uint8_t check[] = "123456789";
    EXPECT(crc8(check, 9, 0x00) == 0xF4);
    EXPECT(crc8(check, 9) == 0xFB);
    EXPECT(crc32(check, 9) == 0xCBF43926u);

    std::mt19937 rng(7);
    for (int trial = 0; trial < 1000; ++trial) {
        uint8_t data[16];
        for (uint8_t& byte : data) byte = uint8_t(rng());
        size_t length = rng() % 16;
        EXPECT(crc8(data, length) == reference_crc8(data, length, 0xFF));
    }

    uint64_t bits = 0x123456789Aull;
    uint8_t bytes[5] = {0x12, 0x34, 0x56, 0x78, 0x9A};
    EXPECT(crc8_bits(bits, 40) == crc8(bytes, 5));

    std::vector<uint8_t> frame = make_frame(0, 1, 5, 64);
    EXPECT(frame.size() == 64 && fcs_ok(frame));
    frame[30] ^= 4;
    EXPECT(!fcs_ok(frame));
    return true;
}

TEST(header_round_trip) {
    std::mt19937_64 rng(11);
    for (int trial = 0; trial < 20000; ++trial) {
        Dir dir = trial & 1 ? Dir::up : Dir::down;
        Header header;
        header.type = MsgType(rng() & 3);
        header.epoch = uint8_t(rng() & 3);
        if (header.type == MsgType::data) {
            header.cls = uint8_t(rng() % 3);
            header.sof = rng() & 1;
            header.eof = rng() & 1;
            header.seq = uint8_t(rng());
            header.frame = uint8_t(rng());
            header.length = uint8_t(1 + rng() % dir_params(dir).max_payload);
        } else {
            header.length = kControlBytes;
        }
        uint64_t bits = pack_header(header);
        EXPECT((bits >> 44) == kMarker);
        EXPECT(((bits >> 8) & 0x1F) == 0);

        Header back;
        EXPECT(unpack_header(bits, dir, back) == HeaderFault::none);
        EXPECT(back.type == header.type && back.epoch == header.epoch && back.cls == header.cls);
        EXPECT(back.sof == header.sof && back.eof == header.eof && back.seq == header.seq);
        EXPECT(back.frame == header.frame && back.length == header.length);

        int bit = int(rng() % 48);
        EXPECT(unpack_header(bits ^ (uint64_t(1) << bit), dir, back) != HeaderFault::none);
    }

    // Faults that carry a correct CRC
    Header header;
    header.length = 20;
    uint64_t good = pack_header(header);
    uint64_t reserved = good | (uint64_t(1) << 9);
    reserved = (reserved & ~uint64_t(0xFF)) | crc8_bits(reserved >> 8, 40);
    EXPECT(unpack_header(reserved, Dir::down, header) == HeaderFault::reserved);
    uint64_t marker = good ^ (uint64_t(1) << 45);
    marker = (marker & ~uint64_t(0xFF)) | crc8_bits(marker >> 8, 40);
    EXPECT(unpack_header(marker, Dir::up, header) == HeaderFault::marker);

    header.length = 115;
    EXPECT(unpack_header(pack_header(header), Dir::down, header) == HeaderFault::length);
    header.length = 67;
    EXPECT(unpack_header(pack_header(header), Dir::up, header) == HeaderFault::length);
    header.length = 66;
    EXPECT(unpack_header(pack_header(header), Dir::up, header) == HeaderFault::none);
    header.length = 0;
    EXPECT(unpack_header(pack_header(header), Dir::down, header) == HeaderFault::length);
    header.type = MsgType::credit;
    header.length = 5;
    EXPECT(unpack_header(pack_header(header), Dir::down, header) == HeaderFault::length);
    return true;
}

TEST(fragment_word_packing) {
    Header header;
    header.length = 4;
    const uint8_t body[4] = {0xA1, 0xB2, 0xC3, 0xD4};
    uint32_t words[64];

    int count = build_fragment(Dir::down, header, body, 4, words);
    uint64_t bits = pack_header(header);
    EXPECT(count == 2 + 2);
    EXPECT(words[0] == uint32_t(bits >> 24) && words[1] == uint32_t(bits & 0xFFFFFF));
    EXPECT(words[2] == 0xA1B2C3 && words[3] == 0xD40000);

    count = build_fragment(Dir::up, header, body, 4, words);
    EXPECT(count == 4 + 3);
    EXPECT(words[0] == uint32_t(bits >> 36) && words[3] == uint32_t(bits & 0xFFF));
    EXPECT(words[4] == 0xA1B && words[5] == 0x2C3 && words[6] == 0xD40);

    for (int bytes = 1; bytes <= 114; ++bytes) EXPECT(payload_words(Dir::down, bytes) == (bytes + 2) / 3);
    for (int bytes = 1; bytes <= 66; ++bytes) EXPECT(payload_words(Dir::up, bytes) == (2 * bytes + 2) / 3);
    return true;
}

// Payload bytes that one gap of the given length carries from a long frame
int expected_gap_bytes(Dir dir, int gap) {
    const DirParams& p = dir_params(dir);
    int full = gap / p.max_words;
    int rest = gap % p.max_words;
    int bytes = full * p.max_payload;
    if (rest > p.header_words) bytes += (rest - p.header_words) * p.word_bits / 8;
    return bytes;
}

TEST(fragment_sizes_per_gap) {
    for (Dir dir : {Dir::down, Dir::up}) {
        const DirParams& p = dir_params(dir);
        for (int gap = 1; gap <= 400; ++gap) {
            Counters counters;
            EndConfig config;
            config.prefetch_rate_mbps = 8000;
            Sender sender(dir, config, counters);
            sender.data_enabled = true;
            sender.new_epoch(0);
            sender.set_credits(72);
            Frame frame;
            frame.bytes = make_frame(0, 1, 0, 1522);
            frame.cls = 1;
            sender.send_frame(frame);
            for (int i = 0; i < 600; ++i) sender.clock(false, false, 0);

            std::vector<uint32_t> words;
            for (int i = 0; i < gap; ++i) words.push_back(sender.clock(true, i == 0, gap - i));
            EXPECT(sender.clock(false, true, 0) == 0);
            EXPECT(!sender.fragment_in_progress());

            int carried = 0;
            size_t index = 0;
            while (index < words.size()) {
                if (words[index] == 0) {
                    ++index;
                    continue;
                }
                uint64_t bits = 0;
                for (int k = 0; k < p.header_words; ++k) bits = (bits << p.word_bits) | words[index + k];
                Header header;
                EXPECT(unpack_header(bits, dir, header) == HeaderFault::none);
                int length = p.header_words + payload_words(dir, header.length);
                EXPECT(length <= p.max_words);
                EXPECT(index + length <= words.size());
                carried += header.length;
                index += length;
            }
            if (carried != expected_gap_bytes(dir, gap)) {
                log += "  gap " + std::to_string(gap) + " carried " + std::to_string(carried) + "\n";
                return false;
            }
        }
    }
    EXPECT(expected_gap_bytes(Dir::down, 110) + expected_gap_bytes(Dir::down, 260) == 350 * 3);
    EXPECT(expected_gap_bytes(Dir::up, 370) == 338 * 3 / 2);
    return true;
}

TEST(merger_order) {
    Counters counters;
    EndConfig config;
    config.prefetch_rate_mbps = 8000;
    Sender sender(Dir::down, config, counters);
    sender.new_epoch(1);
    sender.set_credits(72);
    sender.data_enabled = true;
    sender.credit_enabled = true;
    sender.probe_enabled = true;
    sender.fixed_credit_body = {1, 2, kNoFrame, 0, 0};
    sender.resync_mode = Sender::ResyncMode::one_shot;
    sender.resync_body = {uint8_t(ResyncOp::request), 40, 0, 0, 0};
    Frame frame;
    frame.bytes = make_frame(0, 1, 0, 300);
    frame.cls = 1;
    sender.send_frame(frame);
    for (int i = 0; i < 100; ++i) sender.clock(false, false, 0);

    // A one-word slot admits the frame and fits nothing, then the ledger entry ages past 80 us
    EXPECT(sender.clock(true, true, 1) == 0);
    EXPECT(sender.ledger_size() == 1);
    for (int i = 0; i < 6000; ++i) sender.clock(false, false, 0);

    std::vector<MsgType> order;
    std::vector<uint32_t> words;
    for (int i = 0; i < 60; ++i) words.push_back(sender.clock(true, i == 0, 60 - i));
    for (size_t index = 0; index < words.size();) {
        if (words[index] == 0) {
            ++index;
            continue;
        }
        Header header;
        EXPECT(unpack_header(uint64_t(words[index]) << 24 | words[index + 1], Dir::down, header) ==
               HeaderFault::none);
        order.push_back(header.type);
        index += 2 + payload_words(Dir::down, header.length);
    }
    EXPECT(order.size() >= 4);
    EXPECT(order[0] == MsgType::resync && order[1] == MsgType::credit);
    EXPECT(order[2] == MsgType::probe && order[3] == MsgType::data);
    return true;
}

// RECEIVER RESET NAMING
struct SilentListener : Receiver::Listener {
    void on_header(const Header&) override {}
    void on_message(const Header&, const uint8_t*) override {}
};

// A fragment that is not a first fragment is dropped and counted, which moves next_frame
void counted_fragment(Receiver& receiver, int cls, uint8_t frame, uint8_t epoch) {
    static const uint8_t body[128] = {};
    Header header;
    header.epoch = epoch;
    header.cls = uint8_t(cls);
    header.frame = frame;
    header.seq = frame;
    header.eof = true;
    header.length = 1;
    receiver.data_fragment(header, body);
}

TEST(receiver_restart_alone_names) {
    EndConfig config;
    Counters counters;
    SilentListener listener;

    // joined epoch: 255 for a class with nothing counted since, the last number for the other
    Receiver joined(Dir::up, config, counters, listener);
    for (int frame = 0; frame < 10; ++frame) counted_fragment(joined, 0, uint8_t(frame), 1);
    for (int frame = 0; frame < 5; ++frame) counted_fragment(joined, 1, uint8_t(frame), 1);
    joined.restart_alone(1);
    counted_fragment(joined, 1, 6, 1);
    joined.new_epoch(2);
    EXPECT(joined.seen(0) == kNoFrame);
    EXPECT(joined.seen(1) == 6);

    // A frame of the epoch before the joined one is left to the sender, which is named 255.
    Receiver alone(Dir::up, config, counters, listener);
    for (int frame = 0; frame < 10; ++frame) counted_fragment(alone, 0, uint8_t(frame), 1);
    alone.restart_alone(2);
    uint64_t stale_before = counters.frames_dropped[0][int(DropReason::stale)];
    Header previous;
    previous.epoch = 1;
    previous.frame = 4;
    alone.count_foreign(previous, DropReason::stale, true);
    EXPECT(counters.frames_dropped[0][int(DropReason::stale)] == stale_before);

    // Any other epoch is named 255. Frame 9 of an older epoch is counted as stale, although
    // it was the number seen before the reset, because the reset lost that number.
    Receiver learnt(Dir::up, config, counters, listener);
    for (int frame = 0; frame < 10; ++frame) counted_fragment(learnt, 0, uint8_t(frame), 1);
    learnt.restart_alone(3);
    stale_before = counters.frames_dropped[0][int(DropReason::stale)];
    Header older;
    older.epoch = 1;
    older.frame = 9;
    learnt.count_foreign(older, DropReason::stale, false);
    EXPECT(counters.frames_dropped[0][int(DropReason::stale)] == stale_before + 1);
    counted_fragment(learnt, 1, 5, 3);
    learnt.new_epoch(2);
    EXPECT(learnt.seen(0) == kNoFrame);
    EXPECT(learnt.seen(1) == kNoFrame);

    // a reset of a whole end keeps the numbers
    Receiver kept(Dir::up, config, counters, listener);
    for (int frame = 0; frame < 10; ++frame) counted_fragment(kept, 0, uint8_t(frame), 1);
    kept.lose_state();
    kept.new_epoch(2);
    EXPECT(kept.seen(0) == 9);
    return true;
}

// DOWNSTREAM DISCARD
struct CountingListener : Receiver::Listener {
    int messages = 0;
    void on_header(const Header&) override {}
    void on_message(const Header&, const uint8_t*) override { messages++; }
};

// A credit message, then the words given, then the message again
std::vector<uint32_t> credit_words(Dir dir) {
    Header header;
    header.type = MsgType::credit;
    header.length = kControlBytes;
    uint8_t body[kControlBytes] = {1, 2, 3, 0, 0, 0};
    body[5] = crc8(body, 5);
    uint32_t words[64];
    int count = build_fragment(dir, header, body, kControlBytes, words);
    return std::vector<uint32_t>(words, words + count);
}

// Messages taken after a bad header, a run of idle words and a good message, in one gap
int taken_after_idle_run(Dir dir, int idle_words, uint32_t breaker = 0) {
    EndConfig config;
    Counters counters;
    CountingListener listener;
    Receiver receiver(dir, config, counters, listener);
    std::vector<uint32_t> words = credit_words(dir);
    std::vector<uint32_t> gap{words[0], words[1] ^ 1};
    for (size_t i = 2; i < words.size(); ++i) gap.push_back(words[i]);
    if (breaker) {
        gap.push_back(breaker);
        gap.insert(gap.end(), 39, 0);
        gap.push_back(breaker);
    }
    gap.insert(gap.end(), idle_words, 0);
    gap.insert(gap.end(), words.begin(), words.end());
    for (size_t i = 0; i < gap.size(); ++i) receiver.word(gap[i], true, i == 0);
    return counters.header_errors == 1 ? listener.messages : -1;
}

TEST(downstream_discard_ends_after_40_idle_words) {
    EXPECT(taken_after_idle_run(Dir::down, 40) == 1);
    EXPECT(taken_after_idle_run(Dir::down, 39) == 0);
    // a non-zero word restarts the run
    EXPECT(taken_after_idle_run(Dir::down, 0, 0x000100) == 0);
    EXPECT(taken_after_idle_run(Dir::down, 40, 0x000100) == 1);
    // upstream the discard lasts to the next line start
    EXPECT(taken_after_idle_run(Dir::up, 400) == 0);
    return true;
}

// IDLE DISPLAY
// A display whose DE, HS and VS never change. The hub's first request of every epoch must go
// in the first free slot after its grant, the last 80 words of each piece start nothing, a
// request is repeated within one piece while it is not answered, and the far end parses again
// after a lost header.
struct PieceWatch {
    FragmentTap tap{Dir::down};
    int prev_words = 0;
    int idle_run = 0;
    uint64_t boundaries = 0;
    uint64_t late_starts = 0;           // headers begun in the quiet run
    uint64_t short_runs = 0;            // boundaries after fewer than 41 idle words
    int request_epoch = -1;
    int64_t word = 0;
    int64_t last_request = -1;
    std::vector<int64_t> request_words;

    PieceWatch() {
        tap.match = [this](const Header& header) {
            // the header began on the word before, counted as prev_words
            if (prev_words >= kPieceWords - kQuietWords) late_starts++;
            if (header.type == MsgType::resync) request_epoch = header.epoch;
            return false;
        };
    }

    void operator()(VideoWord& out, int piece_words) {
        request_epoch = -1;
        VideoWord copy = out;
        tap(copy);
        if (piece_words == 0 && prev_words == kPieceWords - 1) {
            boundaries++;
            if (idle_run < 41) short_runs++;
        }
        idle_run = !out.de && out.data == 0 ? idle_run + 1 : 0;
        if (request_epoch >= 0) request_words.push_back(word);
        prev_words = piece_words;
        word++;
    }
};

TEST(idle_display_requests_pieces_and_resume) {
    LinkConfig config;
    config.seed = 5;
    Link link(config);
    link.display_.idle = true;
    Tick stop = Tick(4) * 1000 * kTicksPerUs;
    link.add_source(kDown, TrafficSpec{{1522, 64, 700}, {1, 0}, 1.0, 1, 0, stop});
    link.add_source(kUp, TrafficSpec{{1522, 64, 700}, {0, 1}, 0.1, 1, 0, stop});

    // first requests: the epoch of every display word, and the word its request came
    PieceWatch watch;
    int epoch_seen = -1;
    int64_t epoch_word = 0;
    int64_t worst_wait = -1;
    int first_requests = 0;
    bool waiting = false;
    uint64_t header_errors = 0;
    bool corrupt = false;
    int64_t corrupt_word = -1;
    int64_t resume_word = -1;
    FragmentTap lose(Dir::down);
    lose.match = [&](const Header& header) {
        if (!corrupt || header.type != MsgType::data) return false;
        corrupt = false;
        return true;
    };
    link.down_tap = [&](VideoWord& out) {
        HubEnd& hub = link.hub;
        if (hub.state() == HubState::resync && hub.epoch() != epoch_seen) {
            epoch_seen = hub.epoch();
            epoch_word = watch.word;
            waiting = true;
        }
        watch(out, hub.piece_words());
        if (waiting && watch.request_epoch == epoch_seen) {
            waiting = false;
            first_requests++;
            worst_wait = std::max(worst_wait, watch.word - 1 - epoch_word);
        }
        uint64_t hits = lose.hits;
        lose(out);
        if (lose.hits != hits) corrupt_word = watch.word - 1;
    };

    // the acknowledges of a flush at 1 ms are lost for three pieces
    FragmentTap drop(Dir::up);
    bool drop_acks = false;
    drop.target_word = 7;
    drop.match = [&](const Header& header) { return drop_acks && header.type == MsgType::resync; };
    link.up_tap = [&](CameraWord& out) { drop(out); };
    Tick flush_at = Tick(1000) * kTicksPerUs;
    Tick hold = Tick(3) * kPieceWords * kTicksPerPix;
    size_t requests_before = 0;
    link.at(flush_at, [&] {
        link.hub.flush(FlushCause::host);
        drop_acks = true;
        requests_before = watch.request_words.size();
    });
    size_t requests_held = 0;
    link.at(flush_at + hold, [&] {
        drop_acks = false;
        requests_held = watch.request_words.size() - requests_before;
    });
    // a data header lost at the far end at 2 ms
    link.at(Tick(2000) * kTicksPerUs, [&] {
        corrupt = true;
        header_errors = link.module.counters().header_errors;
    });

    Tick step = 10 * kTicksPerUs;
    while (link.now() < stop) {
        link.run_until(link.now() + step);
        if (corrupt_word >= 0 && resume_word < 0 && link.module.receiver().mid_fragment()) resume_word = watch.word;
    }

    log += "  " + std::to_string(first_requests) + " first requests, longest wait " + std::to_string(worst_wait) +
           " words, " + std::to_string(requests_held) + " requests while acknowledges were lost, " +
           std::to_string(watch.boundaries) + " boundaries, header lost at word " + std::to_string(corrupt_word) +
           ", parsing again by word " + std::to_string(resume_word) + "\n";
    EXPECT(first_requests >= 3 && !waiting);
    EXPECT(worst_wait <= config.hub.up_state_clocks + 130);
    EXPECT(requests_held >= 3);
    for (size_t i = requests_before + 1; i < requests_before + requests_held; ++i)
        EXPECT(watch.request_words[i] - watch.request_words[i - 1] <= kPieceWords + 130);
    EXPECT(watch.boundaries >= 60 && watch.short_runs == 0 && watch.late_starts == 0);
    EXPECT(corrupt_word >= 0 && link.module.counters().header_errors == header_errors + 1);
    EXPECT(resume_word >= 0 && resume_word - corrupt_word <= kPieceWords + 100);
    EXPECT(link.hub.state() == HubState::run && link.module.state() == ModuleState::synced);

    link.stop_sources(link.now());
    EXPECT(link.drain(link.now() + Tick(200) * 1000 * kTicksPerUs));
    std::string report;
    bool down = link.accounting_ok(kDown, &report);
    bool up = link.accounting_ok(kUp, &report);
    if (!down || !up) log += report;
    EXPECT(down && up);
    EXPECT(link.board.delivered_count(kDown, 0) > 100 && link.board.delivered_count(kDown, 1) > 100);
    return true;
}

// SCENARIOS
bool scenario(const char* name, std::string& log, uint64_t seed = 1) {
    ScenarioResult result;
    if (!run_scenario(name, seed, result, false)) {
        log += std::string("  no scenario ") + name + "\n";
        return false;
    }
    if (!result.pass) log += result.report;
    return result.pass;
}

TEST(end_to_end_both_ways) { return scenario("end_to_end", log, 1) && scenario("end_to_end", log, 2); }
TEST(lost_credit_after_flush_with_held_frames) { return scenario("held_credit_lost", log); }
TEST(lost_eof_recovered_by_probe) { return scenario("lost_eof_probe", log); }
TEST(resync_grant_with_frames_held) { return scenario("resync_held", log); }
TEST(hub_restart_alone) {
    return scenario("restart_hub", log, 1) && scenario("restart_hub", log, 12) && scenario("restart_hub", log, 3) &&
           scenario("restart_hub", log, 9);
}
// held frames leave between the reset and LEARN
TEST(hub_restart_alone_held_frames) { return scenario("restart_hub", log, 26); }
TEST(frame_lost_before_flush) { return scenario("lost_before_flush", log, 1) && scenario("lost_before_flush", log, 2); }
TEST(module_restart_alone) { return scenario("restart_module", log, 1) && scenario("restart_module", log, 4); }
TEST(blanking_data_equal_to_header) { return scenario("blanking_header", log); }
TEST(lock_lost_mid_fragment) { return scenario("lock_mid_fragment", log); }
TEST(camera_clock_stopped) { return scenario("camera_stop", log); }
TEST(bit_errors_short) { return scenario("bit_errors_1e-5", log, 3); }

}  // namespace

int main(int argc, char** argv) {
    int passed = 0, failed = 0;
    for (const Test& test : registry()) {
        if (argc > 1 && std::strstr(test.name, argv[1]) == nullptr) continue;
        std::string log;
        bool ok = false;
        try {
            ok = test.body(log);
        } catch (const std::exception& error) {
            log += std::string("  exception: ") + error.what() + "\n";
        }
        std::printf("%s %s\n%s", ok ? "PASS" : "FAIL", test.name, log.c_str());
        std::fflush(stdout);
        (ok ? passed : failed)++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
