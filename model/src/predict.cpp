#include "moreen/predict.hpp"

#include <algorithm>
#include <stdexcept>

namespace moreen {

namespace {

const LinkWord& history_word(const FrontEnd& front_end, uint64_t cycle) {
  uint64_t base = front_end.history_first_cycle();
  if (cycle < base || cycle - base >= front_end.history().size())
    throw std::out_of_range("history does not hold that cycle");
  return front_end.history()[cycle - base];
}

void put_bits(std::array<uint32_t, kSdramWordsPerLine>& line, unsigned first, unsigned width, uint64_t value) {
  for (unsigned bit = 0; bit < width; ++bit)
    if ((value >> bit) & 1u) line[(first + bit) / 32] |= 1u << ((first + bit) % 32);
}

}  // namespace

bool block_starts_capture(const BlockRecord& block) {
  if (block.training) return false;
  for (int g = 0; g < kLaneGroups; ++g) {
    HeaderStatus status = check_header(block.header[g]);
    if (status != HeaderStatus::data && status != HeaderStatus::idle) return false;
  }
  return true;
}

int64_t first_capture_cycle(const FrontEnd& front_end, uint64_t first_cycle) {
  for (const auto& block : front_end.blocks())
    if (block.first_cycle >= first_cycle && block_starts_capture(block)) return static_cast<int64_t>(block.first_cycle);
  return -1;
}

std::vector<uint32_t> logger_lane_words(const FrontEnd& front_end, int group, uint64_t start_cycle, size_t count) {
  std::vector<uint32_t> words;
  words.reserve(count);
  for (size_t i = 0; i < count; ++i) words.push_back(lane_word(history_word(front_end, start_cycle + i), group));
  return words;
}

std::vector<LinkWord> logger_burst_words(const FrontEnd& front_end, uint64_t start_cycle, size_t count) {
  std::vector<LinkWord> words;
  words.reserve(count);
  for (size_t i = 0; i < count; ++i) words.push_back(history_word(front_end, start_cycle + i));
  return words;
}

std::vector<uint32_t> pack_lane_lines(const std::vector<uint32_t>& words) {
  std::vector<uint32_t> sdram;
  for (size_t first = 0; first < words.size(); first += kLaneWordsPerLine) {
    std::array<uint32_t, kSdramWordsPerLine> line{};
    for (unsigned n = 0; n < kLaneWordsPerLine && first + n < words.size(); ++n)
      put_bits(line, 20 * n, 20, words[first + n] & 0xFFFFFu);
    sdram.insert(sdram.end(), line.begin(), line.end());
  }
  return sdram;
}

std::vector<uint32_t> pack_burst_lines(const std::vector<LinkWord>& words) {
  std::vector<uint32_t> sdram;
  for (size_t first = 0; first < words.size(); first += kBurstWordsPerLine) {
    std::array<uint32_t, kSdramWordsPerLine> line{};
    for (unsigned n = 0; n < kBurstWordsPerLine && first + n < words.size(); ++n) {
      const LinkWord& word = words[first + n];
      put_bits(line, 80 * n, 32, word[0]);
      put_bits(line, 80 * n + 32, 32, word[1]);
      put_bits(line, 80 * n + 64, 16, word[2] & 0xFFFFu);
    }
    sdram.insert(sdram.end(), line.begin(), line.end());
  }
  return sdram;
}

uint64_t sdram_words_for(uint64_t link_words, bool burst) {
  uint64_t per_line = burst ? kBurstWordsPerLine : kLaneWordsPerLine;
  return (link_words + per_line - 1) / per_line * kSdramWordsPerLine;
}

int64_t locate_capture(const FrontEnd& front_end, const std::vector<LinkWord>& captured) {
  if (captured.empty()) return -1;
  uint64_t base = front_end.history_first_cycle();
  const auto& history = front_end.history();
  for (const auto& block : front_end.blocks()) {
    if (block.first_cycle < base || !block_starts_capture(block)) continue;
    uint64_t offset = block.first_cycle - base;
    if (offset + captured.size() > history.size()) break;
    bool same = true;
    for (size_t i = 0; i < captured.size() && same; ++i) same = history[offset + i] == captured[i];
    if (same) return static_cast<int64_t>(block.first_cycle);
  }
  return -1;
}

BurstPrediction predict_burst(const FrontEnd& front_end, uint64_t first_cycle, uint32_t log_burst) {
  uint32_t requested = std::min(std::max(log_burst, 1u), kBurstMaxRequest);
  BurstPrediction prediction;
  prediction.requested = requested;
  prediction.start_cycle = first_capture_cycle(front_end, first_cycle);
  if (prediction.start_cycle < 0) throw std::out_of_range("no data block boundary after the armed cycle yet");
  prediction.must_fit = requested <= kBurstFitWords;
  prediction.must_overflow = requested > kBurstStoredMax;
  prediction.min_stored = prediction.must_fit ? requested : kBurstFitWords;
  prediction.max_stored = std::min(requested, kBurstStoredMax);
  prediction.words = logger_burst_words(front_end, static_cast<uint64_t>(prediction.start_cycle), requested);
  return prediction;
}

bool check_burst(const BurstPrediction& prediction, const std::vector<LinkWord>& stored, uint64_t dropped,
                 std::string* why) {
  auto refuse = [&](const std::string& reason) {
    if (why) *why = reason;
    return false;
  };
  if (stored.size() + dropped != prediction.requested) return refuse("stored plus dropped differs from the request");
  if (stored.size() < prediction.min_stored || stored.size() > prediction.max_stored)
    return refuse("stored count outside the burst limit");
  if (prediction.must_fit && dropped != 0) return refuse("a burst that must fit dropped words");
  if (prediction.must_overflow && dropped == 0) return refuse("a burst that must overflow dropped nothing");
  for (size_t i = 0; i < stored.size(); ++i)
    if (stored[i] != prediction.words[i]) return refuse("stored word " + std::to_string(i) + " differs");
  return true;
}

HeaderErrorPrediction predict_header_errors(const FrontEnd& front_end, uint64_t first_block, uint64_t end_block) {
  HeaderErrorPrediction prediction;
  std::array<unsigned, kLaneGroups> run{};
  std::array<bool, kLaneGroups> stopped;
  stopped.fill(true);
  for (const auto& block : front_end.blocks()) {
    if (block.index >= end_block) break;
    if (block.clock_start) {
      stopped.fill(true);
      run.fill(0);
    }
    bool counted = block.index >= first_block;
    for (int g = 0; g < kLaneGroups; ++g) {
      HeaderStatus status = check_header(block.header[g]);

      // first training or idle block after a data or bad block
      if (status == HeaderStatus::training || status == HeaderStatus::idle) {
        if (counted && !stopped[g]) ++prediction.loss_markers;
        stopped[g] = true;
        run[g] = 0;
        continue;
      }
      stopped[g] = false;
      if (!counted) continue;
      if (!header_error(status)) {
        run[g] = 0;
        continue;
      }
      ++prediction.errors[g];
      ++prediction.loss_markers;
      if (++run[g] >= kRealignHeaderErrors) prediction.realign_block = static_cast<int64_t>(block.index);
    }
    if (prediction.realign_block >= 0) return prediction;
  }
  return prediction;
}

std::vector<uint32_t> pack_capture_records(unsigned unit, const std::vector<uint16_t>& symbols,
                                           uint32_t first_sequence) {
  if (unit >= kMaxStreams) throw std::invalid_argument("capture records: unit outside 0..15");
  std::vector<uint32_t> words;
  uint32_t sequence = first_sequence;
  for (size_t first = 0; first < symbols.size(); first += kRecordSymbols) {
    size_t count = std::min<size_t>(kRecordSymbols, symbols.size() - first);
    words.push_back(kRecordTag << 28 | unit << 24 | static_cast<uint32_t>(count - 1) << 16 | (sequence & 0xFFFFu));
    ++sequence;

    // data words, zero after the last symbol
    size_t data = words.size();
    words.resize(data + kRecordDataWords, 0);
    for (size_t j = 0; j < count; ++j) {
      uint16_t symbol = symbols[first + j];
      if (symbol > 0x1FFu) throw std::invalid_argument("capture records: symbol wider than 9 bits");
      for (unsigned bit = 0; bit < 9; ++bit) {
        size_t payload_bit = 9 * j + bit;
        if ((symbol >> bit) & 1u) words[data + payload_bit / 32] |= 1u << (payload_bit % 32);
      }
    }
  }
  return words;
}

bool StreamStats::operator==(const StreamStats& other) const {
  return frames == other.frames && crc_errors == other.crc_errors && voided == other.voided &&
         line_length_errors == other.line_length_errors && line_count_errors == other.line_count_errors &&
         framing_errors == other.framing_errors && frame_time_errors == other.frame_time_errors &&
         line_time_errors == other.line_time_errors && slots == other.slots && fill == other.fill;
}

UnitConfig unit_config_for(const StreamConfig& stream) {
  UnitConfig config;
  config.pixel_format = stream.pixel_format;
  config.width = stream.width;
  config.height = stream.height;
  return config;
}

std::array<StreamStats, kMaxStreams + 1> ideal_stream_stats(const MstSource& source, uint64_t first_mtp,
                                                             uint64_t end_mtp) {
  std::array<StreamStats, kMaxStreams + 1> stats{};
  for (uint64_t index = first_mtp; index < end_mtp; ++index) {
    const MtpRecord* mtp = source.find_mtp(index);
    if (!mtp) throw std::out_of_range("source has not generated that MTP");
    for (unsigned owner = 0; owner <= kMaxStreams; ++owner) {
      stats[owner].slots += mtp->allocated[owner] / kLanes;
      if (owner != 0) stats[owner].fill += mtp->allocated[owner] - mtp->payload[owner];
    }
  }
  for (const auto& frame : source.frames()) {
    if (frame.first_mtp < first_mtp || frame.last_mtp >= end_mtp) continue;
    if (frame.abandoned)
      ++stats[frame.owner].voided;
    else if (frame.corrupted)
      ++stats[frame.owner].crc_errors;
    else
      ++stats[frame.owner].frames;
  }
  return stats;
}

ReceiverModel::ReceiverModel(const FrontEnd& front_end) : front_end_(front_end) {}

void ReceiverModel::set_unit_config(unsigned owner, const UnitConfig& config) {
  if (owner == 0 || owner > kMaxStreams) throw std::invalid_argument("receiver: owner outside 1..16");
  units_[owner].config = config;
  units_[owner].configured = true;
}

// each call starts the recorded streams afresh
void ReceiverModel::record_streams(uint32_t unit_mask) {
  recorded_units_ = unit_mask & 0xFFFFu;
  for (auto& symbols : recorded_) symbols.clear();
}

void ReceiverModel::update() {
  const auto& blocks = front_end_.blocks();
  while (next_block_ < blocks.size()) {
    const BlockRecord& block = blocks[next_block_];
    bool last = next_block_ + 1 == blocks.size();
    uint64_t end = last ? front_end_.cycle() : blocks[next_block_ + 1].first_cycle;
    bool partial = end - block.first_cycle < kWordsPerBlock;
    if (last && partial && front_end_.word_in_block() != 0) break;
    process_block(next_block_, partial);
    ++next_block_;
  }
  drain();
}

void ReceiverModel::clear_lanes() {
  for (auto& lane : lanes_) {
    lane.fifo.clear();
    lane.deframer.restart();
    lane.bad_headers = 0;
    lane.stopped = true;
  }
}

uint32_t ReceiverModel::changed_units() const {
  const BlockRecord& block = front_end_.blocks()[current_block_];
  const SlotTable& pending = front_end_.source().pending_at(block.source_column);
  uint32_t mask = 0;
  for (int slot = 1; slot < kSlotsPerMtp; ++slot) {
    if (pending.slot_owner[slot] == active_.slot_owner[slot]) continue;
    if (pending.slot_owner[slot]) mask |= 1u << (pending.slot_owner[slot] - 1);
    if (active_.slot_owner[slot]) mask |= 1u << (active_.slot_owner[slot] - 1);
  }
  return mask;
}

// units whose slots the pending table changes stay void until the next switch
void ReceiverModel::collect_hold() {
  uint32_t changed = changed_units();
  for (unsigned owner = 1; owner <= kMaxStreams; ++owner)
    if ((changed >> (owner - 1)) & 1u) units_[owner].held_void = true;
  stats_.held_void |= changed;
}

void ReceiverModel::leave_locked() {
  if (locked_) {
    ++stats_.link_downs;
    void_units(0xFFFFu);
    collecting_hold_ = true;
    collect_hold();
  }
  locked_ = false;
  word_in_mtp_ = 0;
  act_run_ = 0;
  switch_pending_ = false;
}

void ReceiverModel::restart_alignment() {
  if (aligned_) ++stats_.link_losses;
  leave_locked();
  clear_lanes();
  aligned_ = false;
}

void ReceiverModel::write_marker(int lane) {
  LaneWord marker;
  marker.loss = true;
  lanes_[lane].fifo.push_back(marker);
  lanes_[lane].deframer.restart();
}

void ReceiverModel::process_block(size_t index, bool partial) {
  const BlockRecord& block = front_end_.blocks()[index];
  current_block_ = index;

  // the source can switch unseen in any block of a link-down period
  if (collecting_hold_) collect_hold();
  if (block.clock_start) {
    restart_alignment();
    waiting_training_ = false;
  }
  if (partial) return;

  // alignment needs training blocks after a restart, then ends at the first other block
  if (!aligned_) {
    if (block.training) {
      waiting_training_ = false;
      return;
    }
    if (waiting_training_) return;
    aligned_ = true;
    ++stats_.realign_count;
    clear_lanes();
  }

  // word 0 of every lane group
  bool realign = false;
  std::array<bool, kLaneGroups> data{};
  for (int g = 0; g < kLaneGroups; ++g) {
    HeaderStatus status = check_header(block.header[g]);
    Lane& lane = lanes_[g];
    if (status == HeaderStatus::training || status == HeaderStatus::idle) {
      lane.bad_headers = 0;
      if (!lane.stopped) write_marker(g);
      lane.stopped = true;
      continue;
    }
    lane.stopped = false;
    if (header_error(status)) {
      ++stats_.header_errors[g];
      write_marker(g);
      realign |= ++lane.bad_headers >= kRealignHeaderErrors;
      continue;
    }
    lane.bad_headers = 0;
    data[g] = true;
  }
  drain();
  if (realign) {
    ++stats_.alignment_restarts;
    restart_alignment();
    waiting_training_ = true;
    return;
  }

  // symbols of all lane groups in arrival order
  std::array<std::array<uint32_t, kWordsPerBlock>, kLaneGroups> words{};
  std::array<unsigned, kLaneGroups> count{};
  for (int g = 0; g < kLaneGroups; ++g) {
    if (!data[g]) continue;
    for (int w = 0; w < kWordsPerBlock; ++w) words[g][w] = lane_word(history_word(front_end_, block.first_cycle + w), g);
    count[g] = header_count(block.header[g]);
  }
  for (unsigned slot = 0; slot < kSlotsPerBlock; ++slot) {
    bool written = false;
    for (int g = 0; g < kLaneGroups; ++g) {
      if (slot >= count[g]) continue;
      size_t before = lanes_[g].fifo.size();
      lanes_[g].deframer.push(block_slot(words[g], slot), front_end_.lane_column(g, block.first_symbol[g] + slot),
                              lanes_[g].fifo);
      written |= lanes_[g].fifo.size() != before;
    }
    if (written) drain();
    if (!aligned_) return;
  }
}

LaneCheck check_lanes(const std::array<LaneWord, kLanes>& words) {
  unsigned losses = 0;
  unsigned errors = 0;
  unsigned starts = 0;
  unsigned resets = 0;
  unsigned acts = 0;
  for (const auto& word : words) {
    losses += word.loss;
    errors += word.error;
    starts += word.mtp_start;
    resets += word.mtp_start && word.symbols[0] == kSymSr;
    acts += word.mtp_start && word.symbols[0] == kSymAct;
  }
  if (losses) return LaneCheck::loss;
  auto split = [](unsigned lanes) { return lanes != 0 && lanes != static_cast<unsigned>(kLanes); };
  if (errors || split(starts) || split(resets) || split(acts)) return LaneCheck::mismatch;
  return LaneCheck::good;
}

void Deframer::restart() {
  word_ = LaneWord();
  fill_ = 0;
  started_ = false;
  since_header_ = 0;
}

void Deframer::write(std::deque<LaneWord>& fifo) {
  fifo.push_back(word_);
  word_ = LaneWord();
  fill_ = 0;
}

void Deframer::push(uint16_t symbol, uint64_t column, std::deque<LaneWord>& fifo) {
  bool header = is_mtp_header(symbol);
  if (!started_) {
    if (!header) return;
    started_ = true;
  } else {
    // a misplaced header or a missing one restarts the count at this symbol
    bool due = since_header_ == static_cast<unsigned>(kSlotsPerMtp);
    if (header != due) {
      if (fill_ > 0) {
        word_.error = true;
        write(fifo);
      }
      word_.error = true;
      since_header_ = 0;
    }
  }
  if (header) {
    since_header_ = 0;
    word_.mtp_start = true;
  }
  if (fill_ == 0) word_.column = column;
  word_.symbols[fill_++] = symbol;
  ++since_header_;
  if (fill_ == 4) write(fifo);
}

void ReceiverModel::drain() {
  for (;;) {
    while (!locked_) {
      auto at_reset = [](const std::deque<LaneWord>& fifo) {
        return !fifo.empty() && fifo.front().mtp_start && !fifo.front().error && fifo.front().symbols[0] == kSymSr;
      };
      bool ready = true;
      for (auto& lane : lanes_) {
        while (!lane.fifo.empty() && !at_reset(lane.fifo)) {
          if (lane.fifo.front().loss) ++stats_.loss_markers;
          lane.fifo.pop_front();
        }
        ready &= !lane.fifo.empty();
      }
      if (ready) {
        collecting_hold_ = false;
        locked_ = true;
        word_in_mtp_ = 0;
        mtps_since_lock_ = 0;
        for (unsigned owner = 1; owner <= kMaxStreams; ++owner) {
          units_[owner].frame_reference = false;
          units_[owner].line_reference = false;
        }
        break;
      }

      // a reset word whose partners have not come within 256 words never will
      bool gave_up = false;
      for (auto& lane : lanes_) {
        if (lane.fifo.empty() || lane.fifo.size() - 1 < kLaneWaitLevel) continue;
        lane.fifo.pop_front();
        ++stats_.lane_give_ups;
        gave_up = true;
      }
      if (!gave_up) return;
    }
    for (auto& lane : lanes_)
      if (lane.fifo.empty()) return;
    std::array<LaneWord, kLanes> words;
    for (int lane = 0; lane < kLanes; ++lane) {
      words[lane] = lanes_[lane].fifo.front();
      lanes_[lane].fifo.pop_front();
    }
    core_word(words);
  }
}

void ReceiverModel::core_word(const std::array<LaneWord, kLanes>& words) {
  const MstSource& source = front_end_.source();

  // loss markers, then the lane alignment monitor
  LaneCheck check = check_lanes(words);
  if (check == LaneCheck::loss) {
    for (const auto& word : words) stats_.loss_markers += word.loss;
    ++stats_.link_losses;
    leave_locked();
    return;
  }
  if (check == LaneCheck::mismatch) {
    ++stats_.lane_mismatches;
    ++stats_.alignment_restarts;
    restart_alignment();
    waiting_training_ = true;
    return;
  }

  // MTP header, switch and ACT run
  if (words[0].mtp_start) {
    snapshot_ = stats_;
    word_in_mtp_ = 0;
    uint16_t header = words[0].symbols[0];
    uint64_t source_mtp = source.mtp_of_column(words[0].column);
    bool switched = false;
    if (!table_known_) {
      const MtpRecord* record = source.find_mtp(source_mtp);
      if (!record) throw std::logic_error("receiver: MTP unknown to the source");
      active_ = source.table_of_epoch(record->epoch);
      table_known_ = true;
      for (unsigned owner = 1; owner <= kMaxStreams; ++owner) {
        const StreamConfig* stream = source.stream_at(owner, source_mtp);
        if (!units_[owner].configured && stream) units_[owner].config = unit_config_for(*stream);
      }
    }
    if (switch_pending_) {
      for (const auto& act : source.acts()) {
        if (act.switch_mtp != act_source_mtp_ + 1) continue;
        active_ = act.table;
        for (const auto& entry : act.replacements) units_[entry.first].config = unit_config_for(entry.second);
        void_units(act.restart_mask);
        for (unsigned owner = 1; owner <= kMaxStreams; ++owner) {
          if (!((act.restart_mask >> (owner - 1)) & 1u)) continue;
          units_[owner].frame_reference = false;
          units_[owner].line_reference = false;
        }
        stats_.restart_last = act.restart_mask;
      }
      for (unsigned owner = 1; owner <= kMaxStreams; ++owner) {
        if (!units_[owner].held_void) continue;
        units_[owner].held_void = false;
        drop_frame(units_[owner]);
      }
      stats_.held_void = 0;
      ++stats_.act_switches;
      stats_.epoch = (stats_.epoch + 1) % 16;
      switch_pending_ = false;
      switched = true;
    }
    if (header == kSymAct) {
      if (++act_run_ == static_cast<unsigned>(kActMtps)) {
        switch_pending_ = true;
        act_source_mtp_ = source_mtp;
        act_run_ = 0;
      }
    } else {
      if (act_run_ != 0) ++stats_.act_errors;
      act_run_ = 0;
    }
    ++stats_.mtps;
    if (header == kSymSr) ++stats_.sr_mtps;
    ++mtps_since_lock_;
    received_.push_back({source_mtp, header, switched});
  }

  // payload in slot order, lanes 0 to 3 within a slot
  for (unsigned k = 0; k < 4; ++k) {
    unsigned slot = 4 * word_in_mtp_ + k;
    uint64_t time = kSlotsPerMtp * (mtps_since_lock_ - 1) + slot;
    unsigned owner = slot < static_cast<unsigned>(kSlotsPerMtp) ? active_.slot_owner[slot] : 0;
    if (slot != 0) ++stats_.streams[owner].slots;
    for (int lane = 0; lane < kLanes; ++lane) {
      uint16_t symbol = lanes_[lane].descrambler.apply(words[lane].symbols[k]);
      if (slot != 0 && owner != 0) unit_symbol(owner, symbol, time);
    }
  }
  ++word_in_mtp_;
}

void ReceiverModel::drop_frame(Unit& unit) {
  unit.framing = Framing::waiting;
  unit.line_open = false;
  unit.after_end = false;
}

void ReceiverModel::void_units(uint32_t mask) {
  for (unsigned owner = 1; owner <= kMaxStreams; ++owner) {
    if (!((mask >> (owner - 1)) & 1u)) continue;
    Unit& unit = units_[owner];
    if (unit.framing == Framing::in_frame && unit.config.checks) ++stats_.streams[owner].voided;
    drop_frame(unit);
  }
}

void ReceiverModel::close_line(Unit& unit, StreamStats& stats) {
  uint32_t expected = line_bytes_for(unit.config.pixel_format, unit.config.width);
  if (unit.line_open && expected != 0 && unit.line_bytes != expected) ++stats.line_length_errors;
  unit.line_open = false;
}

void ReceiverModel::unit_symbol(unsigned owner, uint16_t symbol, uint64_t time) {
  Unit& unit = units_[owner];
  StreamStats& stats = stats_.streams[owner];
  if (unit.held_void) return;
  if (symbol != kSymFill && ((recorded_units_ >> (owner - 1)) & 1u)) recorded_[owner].push_back(symbol);
  if (symbol == kSymFill) {
    ++stats.fill;
    return;
  }
  if (!unit.config.checks) return;
  const UnitConfig& config = unit.config;
  auto outside = [](uint64_t interval, uint32_t minimum, uint32_t maximum) {
    return (minimum != 0 || maximum != 0) && (interval < minimum || interval > maximum);
  };

  if (symbol == kSymFs) {
    if (unit.framing == Framing::in_frame) ++stats.framing_errors;
    if (unit.frame_reference && outside(time - unit.last_frame_start, config.frame_time_min, config.frame_time_max))
      ++stats.frame_time_errors;
    unit.frame_reference = true;
    unit.last_frame_start = time;
    unit.line_reference = false;
    unit.framing = Framing::in_frame;
    unit.line_open = false;
    unit.after_end = false;
    unit.lines = 0;
    unit.crc.reset();
    return;
  }
  if (unit.framing == Framing::waiting) return;
  if (unit.framing == Framing::between) {
    ++stats.framing_errors;
    drop_frame(unit);
    return;
  }

  if (unit.after_end) {
    if (is_control(symbol)) {
      ++stats.framing_errors;
      drop_frame(unit);
      return;
    }
    unit.crc_received |= static_cast<uint32_t>(symbol) << (8 * unit.crc_bytes);
    if (++unit.crc_bytes == 4) {
      if (unit.crc_received == unit.crc.value())
        ++stats.frames;
      else
        ++stats.crc_errors;
      unit.framing = Framing::between;
      unit.after_end = false;
    }
    return;
  }
  if (symbol == kSymLs) {
    close_line(unit, stats);
    if (unit.line_reference && outside(time - unit.last_line_start, config.line_time_min, config.line_time_max))
      ++stats.line_time_errors;
    unit.line_reference = true;
    unit.last_line_start = time;
    unit.line_open = true;
    unit.line_bytes = 0;
    ++unit.lines;
    return;
  }
  if (symbol == kSymFe) {
    close_line(unit, stats);
    if (line_bytes_for(config.pixel_format, config.width) != 0 && unit.lines != config.height)
      ++stats.line_count_errors;
    unit.after_end = true;
    unit.crc_bytes = 0;
    unit.crc_received = 0;
    return;
  }
  if (is_control(symbol) || !unit.line_open) {
    ++stats.framing_errors;
    drop_frame(unit);
    return;
  }
  unit.crc.add(static_cast<uint8_t>(symbol));
  ++unit.line_bytes;
}

}  // namespace moreen
