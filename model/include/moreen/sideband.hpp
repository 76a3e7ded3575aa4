#pragma once

#include <cstdint>
#include <deque>
#include <vector>

#include "moreen/link.hpp"

namespace moreen {

constexpr double kSidebandBitRate = 11.25e6;
constexpr unsigned kCoreCyclesPerHalfCell = 4;
constexpr unsigned kMaxSidebandPayload = 20;
constexpr uint8_t kSidebandPreamble = 0x55;
constexpr uint8_t kSidebandStart = 0xD5;
constexpr unsigned kSidebandGapHalfCells = 4;
constexpr unsigned kStatusIdleHalfCells = 450;
// 40 us, longer than the 31.47 us in which the image's reply has ended
constexpr unsigned kAuxReplyTimeoutHalfCells = 900;

constexpr double kIrqHpdPulseUs = 750.0;

enum : unsigned { kOutputStatus = 0, kOutputAuxReply = 1 };
enum : unsigned { kAuxNativeWrite = 8, kAuxNativeRead = 9, kAuxI2cWrite = 0, kAuxI2cRead = 1, kAuxI2cWriteStatus = 2 };
enum : unsigned { kAuxAck = 0, kAuxNack = 1, kAuxDefer = 2 };
enum : unsigned { kInputStatus = 0, kInputAuxRequest = 1 };

struct SidebandFrame {
  uint8_t header = 0;
  std::vector<uint8_t> payload;
};

struct OutputHeader {
  bool aligned = false;
  bool hpd = false;
  unsigned irq_count = 0;
  unsigned type = 0;
};

uint8_t output_header(bool aligned, bool hpd, unsigned irq_count, unsigned type);
OutputHeader parse_output_header(uint8_t header);
uint8_t input_header(unsigned type, bool training, bool source, bool toggle = false);
SidebandFrame output_status_frame(bool aligned, bool hpd, unsigned irq_count);
SidebandFrame input_status_frame(bool training, bool source, uint8_t lane_lock);

// length 0 is an address-only transaction
struct AuxRequest {
  unsigned command = kAuxNativeRead;
  uint32_t address = 0;
  unsigned length = 1;
  std::vector<uint8_t> data;
};

struct AuxReply {
  unsigned native = kAuxAck;
  unsigned i2c = kAuxAck;
  std::vector<uint8_t> data;
};

std::vector<uint8_t> aux_request_payload(const AuxRequest& request);
AuxRequest parse_aux_request(const std::vector<uint8_t>& payload);
std::vector<uint8_t> aux_reply_payload(const AuxReply& reply);
AuxReply parse_aux_reply(const std::vector<uint8_t>& payload);

std::vector<uint8_t> frame_bytes(const SidebandFrame& frame);
std::vector<uint8_t> manchester_half_cells(const std::vector<uint8_t>& bytes);

struct DecodedFrame {
  SidebandFrame frame;
  unsigned length = 0;
  uint8_t check = 0;
  bool complete = false;
  bool check_ok = false;
  uint64_t first_sample = 0;
  uint64_t last_sample = 0;
};

bool output_frame_good(const DecodedFrame& frame);
bool input_frame_good(const DecodedFrame& frame);

class SidebandEncoder {
 public:
  void queue(const SidebandFrame& frame);
  uint8_t next_half_cell();
  bool idle() const { return queue_.empty() && position_ >= current_.size(); }
  uint64_t half_cell() const { return half_cell_; }
  uint64_t frames_started() const { return frames_started_; }
  // idle half cells since the end of the last frame
  unsigned idle_half_cells() const { return idle_run_; }

 private:
  std::deque<std::vector<uint8_t>> queue_;
  std::vector<uint8_t> current_;
  size_t position_ = 0;
  unsigned idle_run_ = kSidebandGapHalfCells;
  uint64_t half_cell_ = 0;
  uint64_t frames_started_ = 0;
};

// edge-timed Manchester receiver, resynchronized on every mid-cell transition
class SidebandDecoder {
 public:
  explicit SidebandDecoder(unsigned samples_per_half_cell = kCoreCyclesPerHalfCell);
  void push(int level);
  bool has_frame() const { return !frames_.empty(); }
  DecodedFrame pop();
  uint64_t samples() const { return sample_; }
  uint64_t violations() const { return violations_; }

 private:
  void finish();

  unsigned half_;
  uint64_t sample_ = 0;
  int level_ = 0;
  bool active_ = false;
  uint64_t first_ = 0;
  uint64_t last_mid_ = 0;
  uint64_t violations_ = 0;
  std::vector<uint8_t> bits_;
  std::deque<DecodedFrame> frames_;
};

// idle gaps on the output pair, from the end of one frame to the start of the next
class OutputLinkMonitor {
 public:
  explicit OutputLinkMonitor(unsigned samples_per_half_cell = kCoreCyclesPerHalfCell, unsigned slack_half_cells = 2);
  bool add(const DecodedFrame& frame);
  uint64_t frames() const { return frames_; }
  uint64_t late_frames() const { return late_; }
  uint64_t longest_gap_half_cells() const { return longest_ / half_; }

 private:
  unsigned half_;
  unsigned slack_;
  uint64_t frames_ = 0;
  uint64_t late_ = 0;
  uint64_t longest_ = 0;
  uint64_t last_end_ = 0;
};

class FrontEndSideband {
 public:
  explicit FrontEndSideband(FrontEnd* front_end = nullptr) : front_end_(front_end) {}

  // output pair, image to front end; with a time, a change inside a running IRQ_HPD pulse rides it
  bool receive(const DecodedFrame& frame, double time_us = -1.0);
  bool aligned() const { return aligned_; }
  bool hpd() const { return hpd_; }
  unsigned irq_count() const { return irq_count_; }
  uint64_t irq_pulses() const { return irq_pulses_; }
  uint64_t irq_changes() const { return irq_changes_; }
  uint64_t frames_accepted() const { return accepted_; }
  uint64_t frames_discarded() const { return discarded_; }

  // input pair, front end to image; one AUX request is outstanding until a good reply or its time-out
  void set_lane_lock(uint8_t lanes) { lane_lock_ = lanes; }
  void queue_aux_request(const std::vector<uint8_t>& payload);
  void queue_aux_request(const AuxRequest& request) { queue_aux_request(aux_request_payload(request)); }
  uint8_t next_half_cell();
  uint64_t half_cell() const { return encoder_.half_cell(); }
  const std::vector<SidebandFrame>& sent() const { return sent_; }
  bool aux_toggle() const { return toggle_; }
  bool aux_outstanding() const { return outstanding_; }
  size_t aux_queued() const { return aux_.size(); }
  uint64_t aux_replies() const { return aux_replies_; }
  uint64_t aux_repeats() const { return aux_repeats_; }

 private:
  FrontEnd* front_end_;
  bool aligned_ = false;
  bool hpd_ = false;
  unsigned irq_count_ = 0;
  uint64_t irq_pulses_ = 0;
  uint64_t irq_changes_ = 0;
  double pulse_end_us_ = -1.0;
  uint64_t accepted_ = 0;
  uint64_t discarded_ = 0;
  uint8_t lane_lock_ = 0x0F;
  std::deque<std::vector<uint8_t>> aux_;
  bool toggle_ = false;
  bool outstanding_ = false;
  uint64_t request_end_ = 0;
  uint64_t aux_replies_ = 0;
  uint64_t aux_repeats_ = 0;
  SidebandEncoder encoder_;
  bool frame_sent_ = false;
  std::vector<SidebandFrame> sent_;
};

}  // namespace moreen
