#include <algorithm>
#include <cstdio>
#include <map>

#include "harness.hpp"
#include "moreen/predict.hpp"
#include "moreen/random.hpp"

using namespace moreen;

namespace {

MstSourceConfig busy_source(unsigned sr_interval) {
  MstSourceConfig config;
  config.sr_interval = sr_interval;
  config.table.assign(1, 1, 8);
  config.table.assign(2, 9, 12);
  config.table.assign(3, 21, 2);
  config.table.assign(4, 30, 16);
  return config;
}

void add_streams(MstSource& source) {
  StreamConfig one;
  source.set_stream(1, one);
  StreamConfig two;
  two.pixel_format = kYcbcr422;
  two.width = 12;
  two.height = 4;
  source.set_stream(2, two);
  StreamConfig three;
  three.width = 3;
  three.height = 1;
  three.rate_num = 13;
  three.rate_den = 3;
  source.set_stream(3, three);
  StreamConfig four;
  four.width = 13;
  four.height = 3;
  source.set_stream(4, four);
}

struct Rig {
  MstSource source;
  FrontEnd front_end;
  ReceiverModel receiver;

  Rig(const MstSourceConfig& source_config, const FrontEndConfig& front_config)
      : source(source_config), front_end(front_config, source), receiver(front_end) {
    add_streams(source);
  }

  void run_blocks(int blocks) {
    for (int w = 0; w < blocks * kWordsPerBlock; ++w) front_end.next_word();
    receiver.update();
  }

  void align_after(int training_blocks) {
    run_blocks(training_blocks);
    front_end.set_latched_aligned(true);
  }

  void retrain() {
    front_end.set_latched_aligned(false);
    run_blocks(3);
    front_end.set_latched_aligned(true);
  }

  uint64_t total(uint64_t StreamStats::*counter) const {
    uint64_t sum = 0;
    for (const auto& stream : receiver.stats().streams) sum += stream.*counter;
    return sum;
  }

  uint64_t errors() const {
    return total(&StreamStats::crc_errors) + total(&StreamStats::line_length_errors) +
           total(&StreamStats::line_count_errors) + total(&StreamStats::framing_errors);
  }
};

SlotTable busy_table_resized() {
  SlotTable table = busy_source(16).table;
  table.release(1);
  table.assign(1, 1, 4);
  table.release(2);
  table.assign(2, 5, 16);
  return table;
}

// one link-down period made by training blocks, with pending tables set to land in chosen blocks
struct WindowRun {
  uint64_t start_block = 0;
  uint64_t lock_block = 0;
  uint32_t held = 0;
  bool landed = true;
};

WindowRun window_run(const std::map<uint64_t, SlotTable>& landing) {
  Rig rig(busy_source(16), FrontEndConfig());
  WindowRun run;
  auto step = [&] {
    uint64_t next = rig.front_end.block_index();
    auto found = landing.find(next);
    if (found != landing.end()) rig.source.set_pending_table(found->second);
    rig.run_blocks(1);
    if (found != landing.end()) run.landed &= rig.source.pending_at(rig.front_end.blocks()[next].source_column) == found->second;
  };
  rig.align_after(2);
  for (int b = 0; b < 40; ++b) step();
  rig.front_end.set_latched_aligned(false);
  for (int b = 0; b < 10 && rig.receiver.locked(); ++b) step();
  run.start_block = rig.front_end.blocks().back().index;
  for (int b = 0; b < 3; ++b) step();
  rig.front_end.set_latched_aligned(true);
  for (int b = 0; b < 40 && !rig.receiver.locked(); ++b) step();
  run.lock_block = rig.front_end.blocks().back().index;
  for (int b = 0; b < 4; ++b) step();
  run.held = rig.receiver.stats().held_void;
  return run;
}

std::vector<uint16_t> unpack_records(const std::vector<uint32_t>& words, unsigned unit) {
  std::vector<uint16_t> symbols;
  for (size_t at = 0; at + kRecordWords <= words.size(); at += kRecordWords) {
    if (words[at] >> 28 != kRecordTag || ((words[at] >> 24) & 0xFu) != unit) break;
    unsigned count = ((words[at] >> 16) & 0xFFu) + 1;
    for (unsigned j = 0; j < count; ++j) {
      uint16_t symbol = 0;
      for (unsigned bit = 0; bit < 9; ++bit) {
        unsigned b = 9 * j + bit;
        symbol = static_cast<uint16_t>(symbol | ((words[at + 1 + b / 32] >> (b % 32)) & 1u) << bit);
      }
      symbols.push_back(symbol);
    }
  }
  return symbols;
}

// MTP of the first SR that every lane sends from the given block on
uint64_t first_sr_from(const FrontEnd& front_end, uint64_t block_index) {
  const BlockRecord& block = front_end.blocks().at(block_index);
  uint64_t column = 0;
  for (int lane = 0; lane < kLanes; ++lane)
    column = std::max(column, front_end.lane_column(lane, block.first_symbol[lane]));
  uint64_t mtp = front_end.source().mtp_of_column(column + kSlotsPerMtp - 1);
  unsigned interval = front_end.source().sr_interval();
  return (mtp + interval - 1) / interval * interval;
}

FrontEndConfig skewed_front_end() {
  FrontEndConfig config;
  config.lane_skew_symbols[1] = 17;
  config.lane_skew_symbols[3] = 40;
  config.lane_start_phase[0] = 1;
  config.lane_start_phase[1] = 3;
  config.lane_start_phase[3] = 2;
  return config;
}

}  // namespace

TEST_CASE(logger_line_packing) {
  std::vector<uint32_t> lane;
  for (uint32_t n = 1; n <= 8; ++n) lane.push_back(n);
  lane.push_back(0xFFFFF);
  auto sdram = pack_lane_lines(lane);
  CHECK_EQ(std::vector<uint64_t>(sdram.begin(), sdram.begin() + 5), test::vector_hex_all("lane_line_words_1_to_8"));
  CHECK_EQ(std::vector<uint64_t>(sdram.begin() + 5, sdram.end()), (std::vector<uint64_t>{0xFFFFF, 0, 0, 0, 0}));
  std::vector<LinkWord> burst = {{0x11111111, 0x22222222, 0x3333}, {0x44444444, 0x55555555, 0x6666}};
  auto lines = pack_burst_lines(burst);
  CHECK_EQ(std::vector<uint64_t>(lines.begin(), lines.end()), test::vector_hex_all("burst_line_words"));
  CHECK_EQ(sdram_words_for(1408, true), 3520u);
  CHECK_EQ(sdram_words_for(9, false), 10u);
}

TEST_CASE(logger_capture_start_and_words) {
  MstSource source;
  FrontEnd front_end(FrontEndConfig(), source);
  for (int w = 0; w < 200; ++w) front_end.next_word();
  front_end.set_latched_aligned(true);
  front_end.inject_header_error(1, 5, 0x4);
  for (int w = 0; w < 64 * 8; ++w) front_end.next_word();
  CHECK_EQ(first_capture_cycle(front_end, 10), 256);
  CHECK_EQ(first_capture_cycle(front_end, 257), 384);
  auto lane = logger_lane_words(front_end, 3, 256, 70);
  CHECK(check_header(lane[0]) == HeaderStatus::data);
  CHECK_EQ(lane[64], front_end.blocks()[5].header[3]);
  auto burst = logger_burst_words(front_end, 256, 130);
  CHECK_EQ(locate_capture(front_end, burst), 256);
  burst[3][1] ^= 1;
  CHECK_EQ(locate_capture(front_end, burst), -1);
}

TEST_CASE(logger_burst_limit) {
  MstSource source;
  FrontEnd front_end(FrontEndConfig(), source);
  front_end.set_latched_aligned(true);
  for (int w = 0; w < 64 * 80; ++w) front_end.next_word();
  CHECK_EQ(kBurstFitWords, test::vector_hex("burst_fit_overflow_words", 0));
  CHECK_EQ(kBurstOverflowWords, test::vector_hex("burst_fit_overflow_words", 1));
  auto fits = predict_burst(front_end, 100, kBurstFitWords);
  CHECK(fits.must_fit && !fits.must_overflow);
  CHECK_EQ(fits.start_cycle, 128);
  CHECK(check_burst(fits, fits.words, 0));
  auto over = predict_burst(front_end, 100, kBurstOverflowWords);
  CHECK(over.must_overflow);
  std::vector<LinkWord> stored(over.words.begin(), over.words.begin() + 1420);
  std::string why;
  CHECK(check_burst(over, stored, kBurstOverflowWords - 1420, &why));
  CHECK(!check_burst(over, over.words, 0, &why));
  CHECK(!check_burst(over, stored, 31, &why));
  stored[700][2] ^= 0x8000;
  CHECK(!check_burst(over, stored, kBurstOverflowWords - 1420, &why));
  auto full = predict_burst(front_end, 100, 9000);
  CHECK_EQ(full.requested, kBurstMaxRequest);
  std::vector<LinkWord> prefix(full.words.begin(), full.words.begin() + 1423);
  CHECK(check_burst(full, prefix, kBurstMaxRequest - 1423));
  prefix.push_back(full.words[1423]);
  CHECK(!check_burst(full, prefix, kBurstMaxRequest - 1424));
  auto between = predict_burst(front_end, 100, 1415);
  CHECK(!between.must_fit && !between.must_overflow);
  CHECK(check_burst(between, between.words, 0));
}

TEST_CASE(header_error_counts) {
  MstSource source;
  FrontEnd front_end(FrontEndConfig(), source);
  front_end.set_latched_aligned(true);
  front_end.inject_header_error(2, 10, 0x00100);
  front_end.inject_header_error(0, 11, 0x40000);
  front_end.force_header_count(2, 12, 141);
  front_end.force_header_count(1, 13, 0);
  for (int b = 20; b < 24; ++b) front_end.inject_header_error(3, static_cast<uint64_t>(b), 0x1);
  for (int w = 0; w < 64 * 30; ++w) front_end.next_word();
  auto quiet = predict_header_errors(front_end, 0, 20);
  CHECK_EQ(std::vector<uint64_t>(quiet.errors.begin(), quiet.errors.end()), (std::vector<uint64_t>{1, 0, 2, 0}));
  CHECK_EQ(quiet.loss_markers, 3u);
  CHECK_EQ(quiet.realign_block, -1);
  auto burst = predict_header_errors(front_end, 0, 30);
  CHECK_EQ(burst.realign_block, 23);
  CHECK_EQ(burst.errors[3], 4u);
}

TEST_CASE(receiver_clean_link_matches_source) {
  FrontEndConfig config;
  config.lane_skew_symbols[1] = 17;
  config.lane_skew_symbols[3] = 40;
  config.symbol_rate_ppm = 250;
  Rig rig(busy_source(16), config);
  rig.source.corrupt_frame(2, 9, 5, 0x10);
  rig.align_after(3);
  rig.run_blocks(300);
  const auto& received = rig.receiver.received();
  CHECK(received.size() > 500);
  CHECK_EQ(received.front().header, kSymSr);
  bool consecutive = true;
  for (size_t i = 1; i < received.size(); ++i) consecutive &= received[i].source_mtp == received[i - 1].source_mtp + 1;
  CHECK(consecutive);
  auto ideal = ideal_stream_stats(rig.source, received.front().source_mtp, received.back().source_mtp);
  const auto& seen = rig.receiver.stats_before_last_mtp();
  bool equal = true;
  for (unsigned owner = 0; owner <= kMaxStreams; ++owner) equal &= seen.streams[owner] == ideal[owner];
  CHECK(equal);
  CHECK_EQ(seen.streams[2].crc_errors, 1u);
  CHECK(seen.streams[3].fill > 0 && seen.streams[1].frames > 50);
  CHECK_EQ(seen.streams[4].slots, 16u * (received.size() - 1));
  CHECK_EQ(seen.mtps, received.size() - 1);
  CHECK_EQ(seen.sr_mtps, (received.size() - 2) / 16 + 1);
  CHECK_EQ(rig.errors(), 1u);
  CHECK_EQ(rig.receiver.stats().link_downs + rig.receiver.stats().link_losses, 0u);
}

TEST_CASE(receiver_header_error_voids_without_crc_errors) {
  for (uint32_t mask : {0x01u, 0x02u, 0x04u, 0x08u, 0x10u, 0x20u, 0x40u, 0x80u}) {
    Rig rig(busy_source(16), FrontEndConfig());
    rig.align_after(2);
    rig.run_blocks(40);
    uint64_t frames = rig.total(&StreamStats::frames);
    rig.front_end.inject_header_error(2, rig.front_end.block_index() + 1, mask);
    rig.run_blocks(60);
    const auto& stats = rig.receiver.stats();
    CHECK_EQ(stats.header_errors[2], 1u);
    CHECK_EQ(stats.loss_markers, 1u);
    CHECK_EQ(stats.link_downs, 1u);
    CHECK_EQ(stats.link_losses, 1u);
    CHECK_EQ(stats.lane_mismatches, 0u);
    CHECK_EQ(rig.errors(), 0u);
    CHECK(rig.total(&StreamStats::voided) >= 1);
    CHECK(rig.total(&StreamStats::frames) > frames + 20);
    CHECK(rig.receiver.locked());
  }
}

TEST_CASE(receiver_forced_counts) {
  for (unsigned count : {0u, 140u, 141u, 255u}) {
    Rig rig(busy_source(16), FrontEndConfig());
    rig.align_after(2);
    rig.run_blocks(40);
    rig.front_end.force_header_count(1, rig.front_end.block_index() + 1, count);
    rig.run_blocks(10);
    const auto& stats = rig.receiver.stats();
    bool valid = count <= 140;
    CHECK_EQ(stats.header_errors[1], valid ? 0u : 1u);
    CHECK_EQ(stats.lane_mismatches, valid ? 1u : 0u);
    CHECK_EQ(stats.link_downs, 1u);
    CHECK_EQ(rig.receiver.aligned(), !valid);
    if (valid) rig.retrain();
    rig.run_blocks(60);
    CHECK_EQ(rig.errors(), 0u);
    CHECK(rig.receiver.locked());
  }
}

TEST_CASE(receiver_all_start_phases) {
  unsigned clean = 0;
  for (unsigned combination = 0; combination < 256; ++combination) {
    FrontEndConfig config;
    for (int lane = 0; lane < kLanes; ++lane) config.lane_start_phase[lane] = (combination >> (2 * lane)) & 3;
    Rig rig(busy_source(16), config);
    rig.align_after(1);
    rig.run_blocks(30);
    const auto& stats = rig.receiver.stats();
    clean += rig.errors() == 0 && rig.total(&StreamStats::frames) > 20 && stats.link_downs == 0 &&
             stats.lane_mismatches == 0;
  }
  CHECK_EQ(clean, 256u);
}

TEST_CASE(receiver_act_switch_with_replaced_stream) {
  Rig rig(busy_source(32), FrontEndConfig());
  rig.align_after(2);
  rig.run_blocks(30);
  SlotTable table = rig.source.active_table();
  table.release(2);
  table.assign(2, 9, 6);
  table.release(4);
  table.assign(4, 30, 20);
  table.release(3);
  rig.source.set_pending_table(table);
  StreamConfig fresh;
  fresh.width = 5;
  fresh.height = 5;
  fresh.seed = 77;
  rig.source.replace_stream(2, fresh);
  uint64_t first = rig.source.request_act();
  CHECK_EQ(rig.source.acts().back().restart_mask, 0x6u);
  rig.run_blocks(40);
  const auto& stats = rig.receiver.stats();
  CHECK_EQ(stats.act_switches, 1u);
  CHECK_EQ(stats.restart_last, 0x6u);
  CHECK_EQ(stats.epoch, 1u);
  bool seen = false;
  for (const auto& mtp : rig.receiver.received()) seen |= mtp.switched && mtp.source_mtp == first + 4;
  CHECK(seen);
  CHECK_EQ(rig.errors(), 0u);
  CHECK_EQ(stats.streams[2].voided + stats.streams[4].voided, 1u);
  CHECK(stats.streams[2].frames > 5 && stats.streams[4].frames > 5);
}

TEST_CASE(receiver_act_cut_by_link_down) {
  MstSourceConfig config = busy_source(64);
  Rig rig(config, FrontEndConfig());
  rig.align_after(2);
  rig.run_blocks(80);
  SlotTable table = rig.source.active_table();
  table.release(1);
  table.assign(1, 1, 4);
  table.release(2);
  table.assign(2, 5, 16);
  rig.source.set_pending_table(table);
  rig.source.request_act();
  rig.front_end.inject_header_error(0, rig.front_end.block_index() + 1, 0x1);
  rig.run_blocks(10);
  const auto& stats = rig.receiver.stats();
  CHECK_EQ(stats.link_downs, 1u);
  CHECK_EQ(stats.held_void, 0x3u);
  auto frames = [&](unsigned owner) { return rig.receiver.stats().streams[owner].frames; };
  uint64_t slots_one = stats.streams[1].slots;
  uint64_t frames_one = frames(1), frames_two = frames(2), frames_four = frames(4);
  rig.run_blocks(190);
  CHECK_EQ(stats.act_switches, 0u);
  CHECK_EQ(stats.act_errors, 0u);
  CHECK(rig.receiver.locked());
  CHECK_EQ(rig.errors(), 0u);
  CHECK_EQ(frames(1), frames_one);
  CHECK_EQ(frames(2), frames_two);
  CHECK(frames(4) > frames_four + 10);
  CHECK(stats.streams[1].slots > slots_one + 1000);
  rig.source.request_act();
  rig.run_blocks(100);
  CHECK_EQ(stats.act_switches, 1u);
  CHECK_EQ(stats.held_void, 0u);
  CHECK_EQ(rig.errors(), 0u);
  CHECK(frames(1) > frames_one + 10 && frames(2) > frames_two + 2);
}

TEST_CASE(receiver_link_down_with_equal_tables_voids_nothing) {
  Rig rig(busy_source(64), FrontEndConfig());
  rig.align_after(2);
  rig.run_blocks(80);
  SlotTable table = rig.source.active_table();
  table.release(2);
  table.assign(2, 9, 10);
  rig.source.set_pending_table(table);
  rig.source.request_act();
  rig.run_blocks(20);
  CHECK_EQ(rig.receiver.stats().act_switches, 1u);
  rig.front_end.inject_header_error(3, rig.front_end.block_index() + 1, 0x1);
  rig.run_blocks(10);
  CHECK_EQ(rig.receiver.stats().link_downs, 1u);
  CHECK_EQ(rig.receiver.stats().held_void, 0u);
  uint64_t frames_two = rig.receiver.stats().streams[2].frames;
  rig.run_blocks(100);
  CHECK(rig.receiver.stats().streams[2].frames > frames_two + 5);
  CHECK_EQ(rig.errors(), 0u);
}

TEST_CASE(receiver_stream_checks) {
  Rig rig(busy_source(16), FrontEndConfig());
  UnitConfig wide = unit_config_for(rig.source.stream(1));
  wide.width += 1;
  rig.receiver.set_unit_config(1, wide);
  UnitConfig tall = unit_config_for(rig.source.stream(2));
  tall.height += 1;
  rig.receiver.set_unit_config(2, tall);
  UnitConfig quiet = unit_config_for(rig.source.stream(3));
  quiet.checks = false;
  rig.receiver.set_unit_config(3, quiet);
  UnitConfig timed = unit_config_for(rig.source.stream(4));
  timed.frame_time_min = 1;
  timed.frame_time_max = 10;
  timed.line_time_min = 1;
  timed.line_time_max = 1000000;
  rig.receiver.set_unit_config(4, timed);
  rig.align_after(2);
  rig.run_blocks(100);
  const auto& streams = rig.receiver.stats_before_last_mtp().streams;
  uint64_t frames = streams[1].frames;
  CHECK(frames > 20);
  CHECK(streams[1].line_length_errors >= 2 * frames && streams[1].line_length_errors <= 2 * frames + 2);
  CHECK(streams[2].line_count_errors >= streams[2].frames && streams[2].line_count_errors <= streams[2].frames + 1);
  CHECK_EQ(streams[2].line_length_errors, 0u);
  CHECK_EQ(streams[3].frames + streams[3].framing_errors + streams[3].crc_errors, 0u);
  CHECK(streams[3].slots > 0 && streams[3].fill > 0);
  CHECK(streams[4].frame_time_errors + 1 >= streams[4].frames && streams[4].frame_time_errors <= streams[4].frames + 1);
  CHECK_EQ(streams[4].line_time_errors, 0u);
  CHECK_EQ(rig.total(&StreamStats::crc_errors) + rig.total(&StreamStats::framing_errors), 0u);
}

TEST_CASE(receiver_clock_stop_and_realign) {
  Rig rig(busy_source(16), FrontEndConfig());
  rig.align_after(2);
  rig.run_blocks(30);
  CHECK_EQ(rig.receiver.stats().realign_count, 1u);
  rig.front_end.stop_clock(5000);
  rig.run_blocks(5);
  CHECK(!rig.receiver.locked());
  CHECK_EQ(rig.receiver.stats().link_losses, 1u);
  CHECK_EQ(rig.receiver.stats().link_downs, 1u);
  rig.front_end.set_latched_aligned(true);
  rig.run_blocks(30);
  CHECK(rig.receiver.locked());
  CHECK_EQ(rig.receiver.stats().realign_count, 2u);

  // the first marker takes 7 to 6 and the fourth error 6 to a restart, two losses
  for (int b = 0; b < 4; ++b) rig.front_end.inject_header_error(0, rig.front_end.block_index() + 1 + b, 0x800);
  rig.run_blocks(10);
  CHECK_EQ(rig.receiver.stats().alignment_restarts, 1u);
  CHECK_EQ(rig.receiver.stats().link_losses, 3u);
  CHECK_EQ(rig.receiver.stats().link_downs, 2u);
  CHECK(!rig.receiver.aligned());
  rig.retrain();
  rig.run_blocks(30);
  CHECK(rig.receiver.locked());
  CHECK_EQ(rig.receiver.stats().realign_count, 3u);
  CHECK_EQ(rig.errors(), 0u);
}

TEST_CASE(receiver_training_block_leaves_markers) {
  Rig rig(busy_source(64), FrontEndConfig());
  rig.align_after(2);
  rig.run_blocks(80);
  CHECK(rig.receiver.locked());
  uint64_t frames = rig.total(&StreamStats::frames);

  // locked: one marker per lane, 7 to 6
  rig.retrain();
  rig.run_blocks(1);
  const auto& stats = rig.receiver.stats();
  CHECK(rig.receiver.aligned());
  CHECK(!rig.receiver.locked());
  CHECK_EQ(stats.loss_markers, 4u);
  CHECK_EQ(stats.link_losses, 1u);
  CHECK_EQ(stats.link_downs, 1u);
  CHECK_EQ(stats.realign_count, 1u);
  CHECK_EQ(stats.alignment_restarts + stats.lane_mismatches, 0u);

  // aligned but not locked: markers again, and no further loss
  rig.retrain();
  rig.run_blocks(1);
  CHECK_EQ(stats.loss_markers, 8u);
  CHECK_EQ(stats.link_losses, 1u);
  CHECK_EQ(stats.realign_count, 1u);
  rig.run_blocks(80);
  CHECK(rig.receiver.locked());
  CHECK_EQ(rig.errors(), 0u);
  CHECK(rig.total(&StreamStats::frames) > frames + 20);
}

TEST_CASE(receiver_source_stop_while_locked) {
  Rig rig(busy_source(64), skewed_front_end());
  rig.align_after(2);
  rig.run_blocks(80);
  CHECK(rig.receiver.locked());
  const auto& stats = rig.receiver.stats();
  uint64_t frames = rig.total(&StreamStats::frames);

  // idle blocks with the clock running: one marker per lane, 7 to 6
  rig.front_end.set_source_active(false);
  rig.run_blocks(1);
  CHECK(!rig.receiver.locked());
  CHECK_EQ(stats.loss_markers, 4u);
  CHECK_EQ(stats.link_losses, 1u);
  CHECK_EQ(stats.link_downs, 1u);
  rig.run_blocks(20);
  CHECK_EQ(stats.loss_markers, 4u);
  CHECK_EQ(stats.link_losses, 1u);

  // the source returns and the lanes lock at the first SR sent on every lane
  uint64_t back = rig.front_end.block_index();
  size_t before = rig.receiver.received().size();
  rig.front_end.set_source_active(true);
  rig.run_blocks(80);
  CHECK(rig.receiver.aligned() && rig.receiver.locked());
  CHECK_EQ(stats.loss_markers, 4u);
  CHECK_EQ(stats.link_losses, 1u);
  CHECK_EQ(stats.link_downs, 1u);
  CHECK_EQ(stats.lane_mismatches, 0u);
  CHECK_EQ(stats.alignment_restarts, 0u);
  CHECK_EQ(stats.realign_count, 1u);
  const auto& received = rig.receiver.received();
  CHECK(received.size() > before);
  if (received.size() <= before) return;
  CHECK_EQ(received[before].header, kSymSr);
  CHECK_EQ(received[before].source_mtp, first_sr_from(rig.front_end, back));
  CHECK_EQ(rig.errors(), 0u);
  CHECK(rig.total(&StreamStats::frames) > frames + 20);
}

TEST_CASE(receiver_source_stop_while_unlocked) {
  Rig rig(busy_source(64), skewed_front_end());
  rig.align_after(2);
  rig.run_blocks(3);
  CHECK(rig.receiver.aligned() && !rig.receiver.locked());
  const auto& stats = rig.receiver.stats();

  // markers are counted and discarded, and no period starts
  rig.front_end.set_source_active(false);
  rig.run_blocks(1);
  CHECK_EQ(stats.loss_markers, 4u);
  CHECK_EQ(stats.link_losses, 0u);
  CHECK_EQ(stats.link_downs, 0u);
  rig.run_blocks(10);
  CHECK_EQ(stats.loss_markers, 4u);

  uint64_t back = rig.front_end.block_index();
  rig.front_end.set_source_active(true);
  rig.run_blocks(80);
  CHECK(rig.receiver.locked());
  CHECK_EQ(stats.loss_markers, 4u);
  CHECK_EQ(stats.link_losses + stats.link_downs, 0u);
  CHECK_EQ(stats.lane_mismatches + stats.alignment_restarts, 0u);
  CHECK_EQ(stats.realign_count, 1u);
  const auto& received = rig.receiver.received();
  CHECK(!received.empty());
  if (received.empty()) return;
  CHECK_EQ(received.front().header, kSymSr);
  CHECK_EQ(received.front().source_mtp, first_sr_from(rig.front_end, back));
  CHECK_EQ(rig.errors(), 0u);
}

TEST_CASE(header_prediction_counts_training_markers) {
  MstSource source;
  FrontEnd front_end(FrontEndConfig(), source);
  front_end.set_latched_aligned(true);
  for (int w = 0; w < 64 * 10; ++w) front_end.next_word();
  front_end.set_latched_aligned(false);
  for (int w = 0; w < 64 * 3; ++w) front_end.next_word();
  front_end.set_latched_aligned(true);
  front_end.inject_header_error(1, front_end.block_index() + 2, 0x2);
  for (int w = 0; w < 64 * 10; ++w) front_end.next_word();
  auto prediction = predict_header_errors(front_end, 5, 23);
  CHECK_EQ(prediction.loss_markers, 5u);
  CHECK_EQ(prediction.errors[1], 1u);
  CHECK_EQ(predict_header_errors(front_end, 11, 23).loss_markers, 1u);
}

TEST_CASE(idle_markers_predicted_and_received) {
  Rig rig(busy_source(16), FrontEndConfig());
  rig.front_end.set_latched_aligned(true);
  rig.run_blocks(30);
  CHECK(rig.receiver.locked());

  // stop, then training and idle blocks that follow no data block
  uint64_t first = rig.front_end.block_index();
  rig.front_end.set_source_active(false);
  rig.run_blocks(3);
  CHECK_EQ(predict_header_errors(rig.front_end, first, first + 1).loss_markers, 4u);
  CHECK_EQ(rig.receiver.stats().loss_markers, 4u);
  rig.front_end.set_latched_aligned(false);
  rig.run_blocks(2);
  rig.front_end.set_latched_aligned(true);
  rig.run_blocks(2);
  auto stopped = predict_header_errors(rig.front_end, first, rig.front_end.block_index());
  CHECK_EQ(stopped.loss_markers, 4u);
  CHECK_EQ(rig.receiver.stats().loss_markers, 4u);

  // a header error just before the next stop leaves two markers on its lane
  rig.front_end.set_source_active(true);
  rig.run_blocks(40);
  CHECK(rig.receiver.locked());
  uint64_t bad = rig.front_end.block_index();
  rig.front_end.inject_header_error(1, bad, 0x2);
  rig.run_blocks(1);
  rig.front_end.set_source_active(false);
  rig.run_blocks(4);
  auto prediction = predict_header_errors(rig.front_end, first, rig.front_end.block_index());
  CHECK_EQ(prediction.loss_markers, 9u);
  CHECK_EQ(std::vector<uint64_t>(prediction.errors.begin(), prediction.errors.end()),
           (std::vector<uint64_t>{0, 1, 0, 0}));
  CHECK_EQ(predict_header_errors(rig.front_end, bad + 1, rig.front_end.block_index()).loss_markers, 4u);
  const auto& stats = rig.receiver.stats();
  CHECK_EQ(stats.loss_markers, 9u);
  CHECK_EQ(stats.link_losses, 2u);
  CHECK_EQ(stats.link_downs, 2u);
  CHECK_EQ(stats.lane_mismatches + stats.alignment_restarts, 0u);
}

TEST_CASE(header_prediction_finishes_realign_block) {
  MstSource source;
  FrontEnd front_end(FrontEndConfig(), source);
  front_end.set_latched_aligned(true);
  for (int b = 3; b < 7; ++b) front_end.inject_header_error(0, static_cast<uint64_t>(b), 0x1);
  front_end.inject_header_error(2, 6, 0x1);
  for (int w = 0; w < 64 * 10; ++w) front_end.next_word();
  auto prediction = predict_header_errors(front_end, 0, 10);
  CHECK_EQ(prediction.realign_block, 6);
  CHECK_EQ(std::vector<uint64_t>(prediction.errors.begin(), prediction.errors.end()),
           (std::vector<uint64_t>{4, 0, 1, 0}));
  CHECK_EQ(prediction.loss_markers, 5u);
}

TEST_CASE(receiver_lane_gives_up_unpartnered_reset) {
  Rig rig(busy_source(32), FrontEndConfig());
  rig.align_after(2);
  rig.run_blocks(40);
  CHECK(rig.receiver.locked());

  // drop the lane 2 block that carries an SR header well inside it
  const uint64_t period = 32ull * kSlotsPerMtp;
  bool placed = false;
  for (int tries = 0; tries < 100 && !placed; ++tries) {
    const BlockRecord& last = rig.front_end.blocks().back();
    uint64_t next = last.first_symbol[2] + last.count[2];
    uint64_t reset = (next + 8 + period - 1) / period * period;
    if (reset < next + 120) {
      rig.front_end.inject_header_error(2, last.index + 1, 0x1);
      placed = true;
    } else {
      rig.run_blocks(1);
    }
  }
  CHECK(placed);
  uint64_t frames = rig.total(&StreamStats::frames);
  rig.run_blocks(40);
  const auto& stats = rig.receiver.stats();
  CHECK_EQ(stats.loss_markers, 1u);
  CHECK_EQ(stats.lane_give_ups, 3u);
  CHECK(rig.receiver.locked());
  CHECK_EQ(stats.lane_mismatches, 0u);
  CHECK_EQ(rig.errors(), 0u);
  CHECK(rig.total(&StreamStats::frames) > frames + 10);
  bool bounded = true;
  for (int lane = 0; lane < kLanes; ++lane) bounded &= rig.receiver.lane_level(lane) < 70;
  CHECK(bounded);
}

TEST_CASE(lane_monitor_rule) {
  auto word = [](uint16_t first, bool start) {
    LaneWord lane_word;
    lane_word.symbols[0] = first;
    lane_word.mtp_start = start;
    return lane_word;
  };
  std::array<LaneWord, kLanes> plain{word(0x12, false), word(0x34, false), word(0x56, false), word(0x78, false)};
  CHECK(check_lanes(plain) == LaneCheck::good);
  std::array<LaneWord, kLanes> acts{word(kSymAct, true), word(kSymAct, true), word(kSymAct, true), word(kSymAct, true)};
  CHECK(check_lanes(acts) == LaneCheck::good);

  auto flagged = plain;
  flagged[3].error = true;
  CHECK(check_lanes(flagged) == LaneCheck::mismatch);
  auto starts = acts;
  starts[1] = word(0x00, false);
  CHECK(check_lanes(starts) == LaneCheck::mismatch);
  auto resets = acts;
  resets[2] = word(kSymSr, true);
  CHECK(check_lanes(resets) == LaneCheck::mismatch);
  auto headers = resets;
  headers[2] = word(kSymMtph, true);
  CHECK(check_lanes(headers) == LaneCheck::mismatch);

  // a marker in the same word wins over every mismatch
  auto marked = starts;
  marked[0].error = true;
  marked[2] = LaneWord();
  marked[2].loss = true;
  CHECK(check_lanes(marked) == LaneCheck::loss);
}

TEST_CASE(deframer_length_errors_restart_at_symbol) {
  std::vector<uint16_t> symbols;
  for (unsigned i = 0; i <= 205; ++i) symbols.push_back(static_cast<uint16_t>(i & 0xFFu));
  symbols[0] = kSymMtph;
  symbols[64] = kSymMtph;
  symbols[74] = kSymSr;
  symbols[202] = kSymMtph;
  Deframer deframer;
  std::deque<LaneWord> fifo;
  deframer.push(0x42, 900, fifo);
  for (size_t i = 0; i < symbols.size(); ++i) deframer.push(symbols[i], 1000 + i, fifo);
  std::vector<uint64_t> flags;
  for (const auto& word : fifo) flags.push_back((word.mtp_start ? 1u : 0u) | (word.error ? 2u : 0u));
  CHECK_EQ(flags, test::vector_hex_all("deframer_word_flags"));
  CHECK_EQ(fifo.size(), 52u);
  if (fifo.size() != 52) return;
  CHECK_EQ(std::vector<uint64_t>(fifo[18].symbols.begin(), fifo[18].symbols.end()),
           (std::vector<uint64_t>{72, 73, 0, 0}));
  CHECK_EQ(fifo[19].symbols[0], kSymSr);
  CHECK_EQ(fifo[19].column, 1074u);
  CHECK_EQ(fifo[35].column, 1138u);
  CHECK_EQ(fifo[51].symbols[0], kSymMtph);

  // after a marker the deframer waits for a header
  deframer.restart();
  fifo.clear();
  for (uint16_t symbol : {0x01, 0x02, 0x03, 0x04, 0x05}) deframer.push(symbol, 0, fifo);
  CHECK(fifo.empty() && !deframer.started());
  for (uint16_t symbol : {kSymAct, uint16_t(0x02), uint16_t(0x03), uint16_t(0x04)}) deframer.push(symbol, 0, fifo);
  CHECK_EQ(fifo.size(), 1u);
  CHECK(fifo.size() == 1 && fifo[0].mtp_start && !fifo[0].error);
}

TEST_CASE(receiver_random_configurations) {
  unsigned matching = 0;
  const unsigned runs = 12;
  for (uint64_t seed = 1; seed <= runs; ++seed) {
    uint64_t state = seed * 977;
    auto pick = [&](uint64_t range) { return next_random(state) % range; };

    MstSourceConfig source_config;
    source_config.seed = seed;
    source_config.sr_interval = 16 + 8 * static_cast<unsigned>(pick(3));
    unsigned slot = 1;
    unsigned owners = 1 + static_cast<unsigned>(pick(16));
    for (unsigned owner = 1; owner <= owners && slot < 63; ++owner) {
      unsigned slots = 1 + static_cast<unsigned>(pick(std::min<unsigned>(8, 63 - slot)));
      source_config.table.assign(owner, slot, slots);
      slot += slots;
    }
    MstSource source(source_config);
    for (unsigned owner = 1; owner <= kMaxStreams; ++owner) {
      StreamConfig stream;
      stream.pixel_format = static_cast<unsigned>(pick(5));
      stream.width = 4 * (1 + static_cast<unsigned>(pick(6)));
      stream.height = 1 + static_cast<unsigned>(pick(4));
      stream.seed = pick(1000);
      if (pick(3) == 0) {
        stream.rate_num = 1 + static_cast<uint32_t>(pick(40));
        stream.rate_den = 1 + static_cast<uint32_t>(pick(7));
      }
      source.set_stream(owner, stream);
    }

    FrontEndConfig front_config;
    for (int lane = 0; lane < kLanes; ++lane) {
      front_config.lane_start_phase[lane] = static_cast<int>(pick(4));
      front_config.lane_skew_symbols[lane] = static_cast<int>(pick(257));
    }
    front_config.symbol_rate_ppm = 400.0 - static_cast<double>(pick(5800));
    if (front_config.symbol_rate_ppm > -400.0 && pick(2)) front_config.downspread = 0.005 * static_cast<double>(pick(101)) / 100;
    FrontEnd front_end(front_config, source);
    ReceiverModel receiver(front_end);

    for (uint64_t w = 0; w < 64 * (1 + pick(4)); ++w) front_end.next_word();
    front_end.set_latched_aligned(true);
    for (int change = 0; change < 6; ++change) {
      for (int w = 0; w < 64 * 60; ++w) front_end.next_word();
      SlotTable table;
      unsigned next = 1;
      for (unsigned owner = 1; owner <= kMaxStreams && next < 63; ++owner) {
        if (pick(4) == 0) continue;
        unsigned slots = 1 + static_cast<unsigned>(pick(std::min<unsigned>(6, 63 - next)));
        table.assign(owner, next, slots);
        next += slots;
      }
      source.set_pending_table(table);
      if (pick(2)) {
        StreamConfig fresh;
        fresh.height = 1 + static_cast<unsigned>(pick(3));
        fresh.seed = pick(99);
        source.replace_stream(1 + static_cast<unsigned>(pick(16)), fresh);
      }
      source.request_act();
    }
    for (int w = 0; w < 64 * 60; ++w) front_end.next_word();
    receiver.update();

    const auto& received = receiver.received();
    auto ideal = ideal_stream_stats(source, received.front().source_mtp, received.back().source_mtp);
    const auto& seen = receiver.stats_before_last_mtp();
    bool equal = seen.act_switches == 6 && seen.link_downs == 0;
    for (unsigned owner = 0; owner <= kMaxStreams; ++owner) equal &= seen.streams[owner] == ideal[owner];
    if (!equal) std::printf("  seed %llu: switches %llu, link-downs %llu, mismatches %llu\n", static_cast<unsigned long long>(seed),
                            static_cast<unsigned long long>(seen.act_switches), static_cast<unsigned long long>(seen.link_downs),
                            static_cast<unsigned long long>(seen.lane_mismatches));
    matching += equal;
  }
  CHECK_EQ(matching, runs);
}

TEST_CASE(receiver_allocation_inside_link_down_holds_changed_units) {
  Rig rig(busy_source(32), FrontEndConfig());
  rig.align_after(2);
  rig.run_blocks(60);
  const auto& stats = rig.receiver.stats();
  CHECK(rig.receiver.locked());

  // training blocks make a period as long as the test needs
  rig.front_end.set_latched_aligned(false);
  rig.run_blocks(1);
  CHECK(!rig.receiver.locked());
  CHECK_EQ(stats.link_downs, 1u);
  CHECK_EQ(stats.held_void, 0u);
  auto at_start = stats.streams;

  // allocation written and switched by the source inside the period
  rig.source.set_pending_table(busy_table_resized());
  uint64_t first = rig.source.request_act();
  rig.run_blocks(6);
  const MtpRecord* switch_mtp = rig.source.find_mtp(first + kActMtps);
  CHECK(switch_mtp && switch_mtp->switched);
  CHECK(!rig.receiver.locked());
  rig.front_end.set_latched_aligned(true);
  rig.run_blocks(40);
  CHECK(rig.receiver.locked());
  CHECK_EQ(stats.link_downs, 1u);
  CHECK_EQ(stats.act_switches + stats.act_errors, 0u);
  bool saw_act = false;
  for (const auto& mtp : rig.receiver.received()) saw_act |= mtp.header == kSymAct;
  CHECK(!saw_act);

  // held units count SLOTS only
  CHECK_EQ(stats.held_void, 0x3u);
  for (unsigned owner : {1u, 2u}) {
    StreamStats held = stats.streams[owner];
    CHECK(held.slots > at_start[owner].slots + 400);
    held.slots = at_start[owner].slots;
    CHECK(held == at_start[owner]);
  }
  CHECK(stats.streams[4].frames > at_start[4].frames + 10);
  CHECK_EQ(rig.errors(), 0u);

  // the source repeats the sequence, and the units resume at FS
  rig.receiver.record_streams(0x3);
  rig.run_blocks(2);
  bool silent = rig.receiver.stream_symbols(1).empty() && rig.receiver.stream_symbols(2).empty();
  CHECK(silent);
  rig.source.request_act();
  rig.run_blocks(60);
  CHECK_EQ(stats.act_switches, 1u);
  CHECK_EQ(stats.held_void, 0u);
  CHECK_EQ(rig.errors(), 0u);
  for (unsigned owner : {1u, 2u}) {
    uint64_t gained = stats.streams[owner].frames - at_start[owner].frames;
    const auto& symbols = rig.receiver.stream_symbols(owner);
    uint64_t starts = static_cast<uint64_t>(std::count(symbols.begin(), symbols.end(), kSymFs));
    CHECK(gained > 5 && gained <= starts && starts <= gained + 1);
    CHECK_EQ(stats.streams[owner].voided, at_start[owner].voided);
  }
}

TEST_CASE(receiver_link_down_without_allocation_holds_nothing) {
  Rig rig(busy_source(32), FrontEndConfig());
  rig.align_after(2);
  rig.run_blocks(60);
  const auto& stats = rig.receiver.stats();
  rig.front_end.inject_header_error(1, rig.front_end.block_index() + 1, 0x1);
  rig.run_blocks(30);
  CHECK(rig.receiver.locked());
  CHECK_EQ(stats.link_downs, 1u);
  CHECK_EQ(stats.held_void, 0u);

  // an allocation after the relock is switched as usual and holds nothing
  uint64_t frames_one = stats.streams[1].frames, frames_two = stats.streams[2].frames;
  rig.source.set_pending_table(busy_table_resized());
  rig.run_blocks(5);
  CHECK_EQ(stats.held_void, 0u);
  rig.source.request_act();
  rig.run_blocks(40);
  CHECK_EQ(stats.act_switches, 1u);
  CHECK_EQ(stats.held_void, 0u);
  CHECK_EQ(rig.errors(), 0u);
  CHECK(stats.streams[1].frames > frames_one + 10 && stats.streams[2].frames > frames_two + 2);
}

TEST_CASE(receiver_hold_window_from_start_block_to_lock_block) {
  SlotTable changed = busy_table_resized();
  SlotTable same = busy_source(16).table;
  WindowRun probe = window_run({});
  CHECK_EQ(probe.held, 0u);
  CHECK(probe.lock_block > probe.start_block + 4);
  uint64_t start = probe.start_block, lock = probe.lock_block;

  // a pending table that differs in one block only
  std::vector<uint64_t> blocks = {start - 1, start, start + 2, lock, lock + 1};
  std::vector<uint64_t> held;
  bool same_period = true;
  for (uint64_t block : blocks) {
    WindowRun run = window_run({{block, changed}, {block + 1, same}});
    held.push_back(run.held);
    same_period &= run.landed && run.start_block == start && run.lock_block == lock;
  }
  CHECK(same_period);
  CHECK_EQ(held, (std::vector<uint64_t>{0, 0x3, 0x3, 0x3, 0}));
}

TEST_CASE(capture_record_packing) {
  std::vector<uint16_t> symbols(259, 0);
  symbols[3] = 0x1FF;
  symbols[7] = 0x101;
  symbols[128] = 0x0F0;
  symbols[255] = 0x155;
  symbols[256] = kSymFs;
  symbols[257] = kSymLs;
  symbols[258] = 0x0A5;
  auto words = pack_capture_records(6, symbols, 0xFFFF);

  // symbols 3 and 7 straddle data words, and the sequence wraps
  std::vector<uint64_t> expected(2 * kRecordWords, 0);
  expected[0] = 0xA6FFFFFF;
  expected[1] = 0xF8000000;
  expected[2] = 0x8000000F;
  expected[3] = 0x00000080;
  expected[1 + 36] = 0x000000F0;
  expected[1 + 71] = 0xAA800000;
  expected[73] = 0xA6020000;
  expected[74] = 0x0297F75C;
  CHECK_EQ(std::vector<uint64_t>(words.begin(), words.end()), expected);
  CHECK_EQ(pack_capture_records(0, {}).size(), 0u);
  CHECK_EQ(pack_capture_records(15, std::vector<uint16_t>(512, 0x1FF)).size(), 2u * kRecordWords);
}

TEST_CASE(receiver_stream_symbols_follow_the_source) {
  FrontEndConfig config;
  config.lane_skew_symbols[2] = 33;
  config.symbol_rate_ppm = -3000;
  Rig rig(busy_source(16), config);
  rig.receiver.record_streams(0x5);
  rig.align_after(3);
  rig.run_blocks(120);

  // a second source from the same settings gives the plain symbols of every MTP
  MstSource shadow(busy_source(16));
  add_streams(shadow);
  uint64_t first = rig.receiver.received().front().source_mtp;
  std::array<std::vector<uint16_t>, kMaxStreams + 1> expected;
  while (shadow.column() < rig.source.column()) {
    shadow.next_column();
    if (shadow.column() % kSlotsPerMtp != 1 || shadow.mtps().back().index < first) continue;
    const SlotTable& table = shadow.table_of_epoch(shadow.mtps().back().epoch);
    const auto& plain = shadow.last_mtp_plain();
    for (int slot = 1; slot < kSlotsPerMtp; ++slot)
      for (int lane = 0; lane < kLanes; ++lane)
        if (table.slot_owner[slot] && plain[lane][slot] != kSymFill) expected[table.slot_owner[slot]].push_back(plain[lane][slot]);
  }

  std::vector<uint64_t> matching;
  for (unsigned owner = 1; owner <= 4; ++owner) {
    const auto& symbols = rig.receiver.stream_symbols(owner);
    bool prefix = symbols.size() <= expected[owner].size() &&
                  std::equal(symbols.begin(), symbols.end(), expected[owner].begin());
    matching.push_back(prefix && symbols.size() > 1000);
  }
  CHECK_EQ(matching, (std::vector<uint64_t>{1, 0, 1, 0}));
  CHECK(rig.receiver.stream_symbols(2).empty());

  // the records give the stream back
  const auto& three = rig.receiver.stream_symbols(3);
  auto records = pack_capture_records(2, three, 40);
  CHECK_EQ(records.size(), (three.size() + kRecordSymbols - 1) / kRecordSymbols * kRecordWords);
  CHECK(unpack_records(records, 2) == three);
  CHECK_EQ(records[kRecordWords] & 0xFFFFu, 41u);
}
