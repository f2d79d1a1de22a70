#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-build/cmodel/mutants}
cxx=${CXX:-g++}
flags="-O2 -std=c++17 -w"

# file | text | replacement | test filter
mutants=(
  "src/format.cpp|uint8_t crc8(const uint8_t* data, size_t length, uint8_t crc) {|uint8_t crc8(const uint8_t* data, size_t length, uint8_t crc) { crc ^= 0xFF;|crc_check"
  "src/format.cpp|if (((bits >> 8) \& 0x1F) != 0) return HeaderFault::reserved;||header_round"
  "src/format.cpp|const DirParams kDown{24, 2, 40, 114, 4, 5940, 0xFFFFFF};|const DirParams kDown{24, 2, 41, 114, 4, 5940, 0xFFFFFF};|fragment_sizes"
  "src/format.cpp|    if (held > 0) words\[count++\] = uint32_t(accumulator << (p.word_bits - held)) \& p.word_mask;|    if (held > 0) words[count++] = uint32_t(accumulator) \& p.word_mask;|fragment_word"
  "src/sender.cpp|    if (probe_enabled \&\& control_fits|    if (false \&\& control_fits|merger_order"
  "src/sender.cpp|    held_seen_ = count;||lost_credit"
  "src/ends.cpp|    sender_.probe_enabled = state == HubState::run;|    sender_.probe_enabled = false;|lost_eof"
  "src/ends.cpp|    receiver_.new_epoch(epoch_);\n    grant_ = config_.window - receiver_.held_credits();|    receiver_.new_epoch(epoch_);\n    grant_ = config_.window;|resync_grant"
  "src/ends.cpp|    if (!delayed.de) out.data = word;|    if (!delayed.de \&\& word) out.data = word;|blanking"
  "src/ends.cpp|    epoch_ = header.epoch;\n    sender_.new_epoch(epoch_);|    epoch_ = header.epoch;|module_restart"
  "src/receiver.cpp|    counters_.frames_dropped\[cls\]\[int(reason)\]++;\n    state.foreign_last = header_.frame;|    state.foreign_last = header_.frame;|lock_lost"
  "src/ends.cpp|    sender_.cut_fragment();\n    own_flush();|    own_flush();|camera_clock"
  "src/receiver.cpp|    state.next_seq = uint8_t(header.seq + 1);|    state.next_seq = uint8_t(header.seq + 2);|end_to_end"
  "src/receiver.cpp|    if (!fcs_ok(state.bytes)) {|    if (false) {|bit_errors"
  "src/sender.cpp|    if (!ended_ran_) return;|    return;|lost_before_flush"
  "src/receiver.cpp|        state.seen = state_lost_ ? state.foreign_last : uint8_t(state.next_frame - 1);|        state.seen = uint8_t(state.next_frame - 1);|module_restart"
  "src/receiver.cpp|    if (previous_epoch \&\& !state_lost_ \&\& at_or_after(header.frame, uint8_t(state.seen + 1))) return;||hub_restart"
  "src/ends.cpp|    if (!usable() \&\& state_ != HubState::down)\n        receiver_.cut(DropReason::flush, receiver_.fragment_epoch() == epoch_);\n    if (state_ == HubState::run) {\n        advance_epoch();|    if (state_ == HubState::run) {\n        advance_epoch();\n        if (!usable()) receiver_.cut(DropReason::flush, false);|lock_lost"
  "include/vireo/paths.hpp|        state_lost_ = false;\n        held_count_ = 0;|        state_lost_ = false;|hub_restart"
  "src/receiver.cpp|        state.seen = kNoFrame;\n        state.foreign_last = kNoFrame;|        state.seen = kNoFrame;|receiver_restart_alone"
  "src/receiver.cpp|            state.seen = ended == joined_epoch_ ? uint8_t(state.next_frame - 1) : kNoFrame;|            state.seen = uint8_t(state.next_frame - 1);|receiver_restart_alone"
  "src/receiver.cpp|    if (previous_epoch \&\& alone_lost_ \&\& at_or_after(header.frame, uint8_t(state.seen + 1))) return;||receiver_restart_alone"
  "src/sender.cpp|    // The request of a new epoch goes in the first free slot, not after the next line start\n    resync_sent_in_gap_ = false;\n||idle_display"
  "src/ends.cpp|        piece_words_ = 0;\n        boundary = true;|        piece_words_ = 0;|idle_display"
  "src/ends.cpp|quiet ? 0 : words_to_line_start|words_to_line_start|idle_display"
  "src/ends.cpp|    bool quiet = piece_words_ >= kPieceWords - kQuietWords;|    bool quiet = piece_words_ > kPieceWords - kQuietWords;|idle_display"
  "src/receiver.cpp|        if (idle_run_ >= kResumeIdleWords) state_ = Parse::idle;|        if (idle_run_ > kResumeIdleWords) state_ = Parse::idle;|downstream_discard"
  "src/receiver.cpp|        if (dir_ != Dir::down) return;\n        idle_run_|        idle_run_|downstream_discard"
  "src/receiver.cpp|        idle_run_ = data == 0 ? idle_run_ + 1 : 0;|        idle_run_ = idle_run_ + 1;|downstream_discard"
  "src/receiver.cpp|        if (idle_run_ >= kResumeIdleWords) state_ = Parse::idle;|        if (false) state_ = Parse::idle;|idle_display"
)

passed=0
failed=0
index=0
for row in "${mutants[@]}"; do
  IFS='|' read -r file text replacement filter <<<"$row"
  index=$((index + 1))
  copy="$work/$index"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/include" "$root/src" "$root/tests" "$copy/"

  if ! python3 - "$copy/$file" "$text" "$replacement" <<'EOF'
import re, sys
path, text, replacement = sys.argv[1:4]
text = text.replace("\\n", "\n").replace("\\&", "&").replace("\\[", "[").replace("\\]", "]")
replacement = replacement.replace("\\n", "\n").replace("\\&", "&")
source = open(path).read()
if source.count(text) != 1:
    sys.exit(1)
open(path, "w").write(source.replace(text, replacement))
EOF
  then
    echo "FAIL mutant $index ($file, $filter): planted text not found once"
    failed=$((failed + 1))
    continue
  fi

  if ! $cxx $flags -I"$copy/include" "$copy"/src/*.cpp "$copy"/tests/*.cpp -pthread -o "$copy/tests_bin" 2>"$copy/build.log"; then
    echo "FAIL mutant $index ($file, $filter): does not build"
    failed=$((failed + 1))
    continue
  fi

  if timeout 300 "$copy/tests_bin" "$filter" >"$copy/test.log" 2>&1; then
    echo "FAIL mutant $index ($file): tests matching $filter still pass"
    failed=$((failed + 1))
  else
    echo "PASS mutant $index ($file): caught by $(grep -m1 '^FAIL ' "$copy/test.log" | cut -d' ' -f2)"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
