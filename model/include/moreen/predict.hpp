#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "moreen/link.hpp"
#include "moreen/mst.hpp"

namespace moreen {

// raw logger
constexpr uint32_t kBurstFitWords = 22 * kWordsPerBlock;
constexpr uint32_t kBurstOverflowWords = 23 * kWordsPerBlock;
constexpr uint32_t kBurstStoredMax = 1423;
constexpr uint32_t kBurstMaxRequest = 4096;
constexpr unsigned kLaneWordsPerLine = 8;
constexpr unsigned kBurstWordsPerLine = 2;
constexpr unsigned kSdramWordsPerLine = 5;

bool block_starts_capture(const BlockRecord& block);
// first block start at or after first_cycle whose four lane groups carry good data or idle headers
int64_t first_capture_cycle(const FrontEnd& front_end, uint64_t first_cycle);
std::vector<uint32_t> logger_lane_words(const FrontEnd& front_end, int group, uint64_t start_cycle, size_t count);
std::vector<LinkWord> logger_burst_words(const FrontEnd& front_end, uint64_t start_cycle, size_t count);
std::vector<uint32_t> pack_lane_lines(const std::vector<uint32_t>& words);
std::vector<uint32_t> pack_burst_lines(const std::vector<LinkWord>& words);
uint64_t sdram_words_for(uint64_t link_words, bool burst);
int64_t locate_capture(const FrontEnd& front_end, const std::vector<LinkWord>& captured);

struct BurstPrediction {
  int64_t start_cycle = -1;
  uint32_t requested = 0;
  bool must_fit = false;
  bool must_overflow = false;
  uint32_t min_stored = 0;
  uint32_t max_stored = 0;
  std::vector<LinkWord> words;
};

// LOG_BURST as written: 0 is taken as 1 and values above 4,096 as 4,096
BurstPrediction predict_burst(const FrontEnd& front_end, uint64_t first_cycle, uint32_t log_burst);
bool check_burst(const BurstPrediction& prediction, const std::vector<LinkWord>& stored, uint64_t dropped,
                 std::string* why = nullptr);

// header errors seen by an aligned receiver
constexpr unsigned kRealignHeaderErrors = 4;
constexpr size_t kLaneWaitLevel = 256;

struct HeaderErrorPrediction {
  std::array<uint64_t, kLaneGroups> errors{};
  uint64_t loss_markers = 0;
  int64_t realign_block = -1;
};

HeaderErrorPrediction predict_header_errors(const FrontEnd& front_end, uint64_t first_block, uint64_t end_block);

// stream unit counters, by owner (owner n + 1 is stream unit n, owner 0 counts unallocated slots)
struct StreamStats {
  uint64_t frames = 0;
  uint64_t crc_errors = 0;
  uint64_t voided = 0;
  uint64_t line_length_errors = 0;
  uint64_t line_count_errors = 0;
  uint64_t framing_errors = 0;
  uint64_t frame_time_errors = 0;
  uint64_t line_time_errors = 0;
  uint64_t slots = 0;
  uint64_t fill = 0;

  bool operator==(const StreamStats& other) const;
  bool operator!=(const StreamStats& other) const { return !(*this == other); }
};

struct UnitConfig {
  bool checks = true;
  unsigned pixel_format = kRgb8;
  unsigned width = 0;
  unsigned height = 0;
  uint32_t frame_time_min = 0;
  uint32_t frame_time_max = 0;
  uint32_t line_time_min = 0;
  uint32_t line_time_max = 0;
};

UnitConfig unit_config_for(const StreamConfig& stream);

struct ReceiverStats {
  std::array<uint64_t, kLaneGroups> header_errors{};
  uint64_t loss_markers = 0;
  uint64_t lane_mismatches = 0;
  uint64_t link_losses = 0;
  uint64_t realign_count = 0;
  uint64_t alignment_restarts = 0;
  uint64_t lane_give_ups = 0;
  uint64_t mtps = 0;
  uint64_t sr_mtps = 0;
  uint64_t act_switches = 0;
  uint64_t act_errors = 0;
  uint64_t link_downs = 0;
  uint32_t restart_last = 0;
  uint32_t held_void = 0;
  unsigned epoch = 0;
  std::array<StreamStats, kMaxStreams + 1> streams{};
};

// frames and slots of an error-free link over source MTPs [first_mtp, end_mtp)
std::array<StreamStats, kMaxStreams + 1> ideal_stream_stats(const MstSource& source, uint64_t first_mtp,
                                                             uint64_t end_mtp);

struct LaneWord {
  std::array<uint16_t, 4> symbols{};
  bool mtp_start = false;
  bool error = false;
  bool loss = false;
  uint64_t column = 0;
};

// lane alignment monitor on one core word; a loss marker is never checked
enum class LaneCheck { good, loss, mismatch };
LaneCheck check_lanes(const std::array<LaneWord, kLanes>& words);

// one lane's packing of symbols into lane words, with the MTP length check
class Deframer {
 public:
  void push(uint16_t symbol, uint64_t column, std::deque<LaneWord>& fifo);
  void restart();
  bool started() const { return started_; }

 private:
  void write(std::deque<LaneWord>& fifo);

  LaneWord word_;
  unsigned fill_ = 0;
  bool started_ = false;
  unsigned since_header_ = 0;
};

// capture records of one stream unit from its symbols after FILL removal, a partial last record zero-filled
constexpr uint32_t kRecordTag = 0xA;
constexpr unsigned kRecordSymbols = 256;
constexpr unsigned kRecordDataWords = 72;
constexpr unsigned kRecordWords = 1 + kRecordDataWords;

std::vector<uint32_t> pack_capture_records(unsigned unit, const std::vector<uint16_t>& symbols,
                                           uint32_t first_sequence = 0);

struct ReceivedMtp {
  uint64_t source_mtp = 0;
  uint16_t header = 0;
  bool switched = false;
};

// receiver reference from aligned pairs on: deframer, lane FIFOs, lane lock and monitor, demux and stream units
class ReceiverModel {
 public:
  explicit ReceiverModel(const FrontEnd& front_end);

  // units that are not set take their stream's geometry at the first lane lock
  void set_unit_config(unsigned owner, const UnitConfig& config);
  const UnitConfig& unit_config(unsigned owner) const { return units_.at(owner).config; }
  void update();
  const ReceiverStats& stats() const { return stats_; }
  const ReceiverStats& stats_before_last_mtp() const { return snapshot_; }
  const std::vector<ReceivedMtp>& received() const { return received_; }
  bool aligned() const { return aligned_; }
  bool locked() const { return locked_; }
  size_t lane_level(int lane) const { return lanes_.at(lane).fifo.size(); }

  // streams as the capture takes them, for the units of the mask (bit n is unit n, owner n + 1)
  void record_streams(uint32_t unit_mask);
  const std::vector<uint16_t>& stream_symbols(unsigned owner) const { return recorded_.at(owner); }

 private:
  struct Lane {
    std::deque<LaneWord> fifo;
    Deframer deframer;
    unsigned bad_headers = 0;
    bool stopped = true;
    Scrambler descrambler;
  };

  enum class Framing { waiting, between, in_frame };

  struct Unit {
    UnitConfig config;
    bool configured = false;
    bool held_void = false;
    Framing framing = Framing::waiting;
    bool line_open = false;
    bool after_end = false;
    uint32_t line_bytes = 0;
    uint32_t lines = 0;
    unsigned crc_bytes = 0;
    uint32_t crc_received = 0;
    Crc32 crc;
    bool frame_reference = false;
    uint64_t last_frame_start = 0;
    bool line_reference = false;
    uint64_t last_line_start = 0;
  };

  void process_block(size_t index, bool partial);
  void write_marker(int lane);
  void drain();
  void leave_locked();
  uint32_t changed_units() const;
  void collect_hold();
  void restart_alignment();
  void clear_lanes();
  void core_word(const std::array<LaneWord, kLanes>& words);
  void unit_symbol(unsigned owner, uint16_t symbol, uint64_t time);
  void void_units(uint32_t mask);
  void close_line(Unit& unit, StreamStats& stats);
  void drop_frame(Unit& unit);

  const FrontEnd& front_end_;
  size_t next_block_ = 0;
  size_t current_block_ = 0;
  bool aligned_ = false;
  bool waiting_training_ = false;
  std::array<Lane, kLanes> lanes_;
  bool locked_ = false;
  bool collecting_hold_ = false;
  unsigned word_in_mtp_ = 0;
  uint64_t mtps_since_lock_ = 0;
  unsigned act_run_ = 0;
  bool switch_pending_ = false;
  uint64_t act_source_mtp_ = 0;
  bool table_known_ = false;
  SlotTable active_;
  std::array<Unit, kMaxStreams + 1> units_;
  ReceiverStats stats_;
  ReceiverStats snapshot_;
  std::vector<ReceivedMtp> received_;
  uint32_t recorded_units_ = 0;
  std::array<std::vector<uint16_t>, kMaxStreams + 1> recorded_;
};

}  // namespace moreen
