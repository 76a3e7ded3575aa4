#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <exception>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

#include "svdpi.h"

#include "moreen/model.hpp"

using namespace moreen;

MstSource* tb_bench_source();
FrontEnd* tb_bench_front_end();
const std::vector<uint32_t>& tb_bench_captured();
void tb_bench_report(const std::exception& error, const char* where);

namespace {

struct TpMtp {
  int header = 0;
  int epoch = 0;
  bool switched = false;
  uint32_t restart = 0;
  uint32_t hold = 0;
  int words = 0;
  std::array<uint8_t, kSlotsPerMtp> owners{};
};

struct Transport {
  std::unique_ptr<ReceiverModel> receiver;
  PayloadAllocator allocator;
  std::array<StreamConfig, kMaxStreams + 1> geometry{};
  std::array<uint64_t, kMaxStreams + 1> replacements{};
  uint64_t seed = 1;
  bool check_restart = true;
  bool start_at_once = false;

  // table and restart mask the image applies at its next switch
  SlotTable active;
  bool active_known = false;
  uint32_t expected_hold = 0;
  bool collecting_hold = false;

  // probe records against the model
  std::deque<TpMtp> waiting;
  size_t received_cursor = 0;
  int first_epoch = -1;
  uint64_t tp_mtps = 0;
  uint64_t tp_partial = 0;
  uint64_t tp_switches = 0;
  uint64_t tp_errors = 0;

};

Transport transport;

void tp_error(const std::string& text) {
  ++transport.tp_errors;
  if (transport.tp_errors <= 20) std::printf("TP ERROR %s\n", text.c_str());
  std::fflush(stdout);
}

MstSource& source() {
  MstSource* found = tb_bench_source();
  if (!found) throw std::logic_error("no source");
  return *found;
}

StreamConfig fresh_stream(unsigned owner) {
  StreamConfig config = transport.geometry[owner];
  config.seed = transport.seed * 1000003u + owner * 7919u + ++transport.replacements[owner] * 104729u;
  return config;
}

// the units whose slots differ between two tables
uint32_t changed_units(const SlotTable& one, const SlotTable& other) {
  uint32_t mask = 0;
  for (int slot = 1; slot < kSlotsPerMtp; ++slot) {
    if (one.slot_owner[slot] == other.slot_owner[slot]) continue;
    if (one.slot_owner[slot]) mask |= 1u << (one.slot_owner[slot] - 1);
    if (other.slot_owner[slot]) mask |= 1u << (other.slot_owner[slot] - 1);
  }
  return mask;
}

// one probe record against the model's list of received MTPs
bool check_tp(const TpMtp& seen) {
  const auto& received = transport.receiver->received();
  if (transport.received_cursor >= received.size()) return false;
  const ReceivedMtp& model = received[transport.received_cursor++];
  uint64_t index = transport.received_cursor - 1;
  std::string where = "MTP " + std::to_string(index) + " (source MTP " + std::to_string(model.source_mtp) + ")";

  if (seen.header != model.header)
    tp_error(where + ": header " + std::to_string(seen.header) + ", the model received " + std::to_string(model.header));
  if (seen.switched != model.switched)
    tp_error(where + (seen.switched ? ": switch marked on an MTP that the model does not switch on"
                                    : ": no switch on the MTP after the fourth ACT"));

  // the table in force for this MTP
  if (!transport.active_known) {
    const MtpRecord* record = source().find_mtp(model.source_mtp);
    if (!record) throw std::logic_error("probe: MTP unknown to the source");
    transport.active = source().table_of_epoch(record->epoch);
    transport.active_known = true;
  }
  if (seen.switched) {
    transport.active = transport.allocator.pending();
    uint32_t restart = transport.allocator.take_restart_mask();
    if (seen.restart != restart) {
      char text[160];
      std::snprintf(text, sizeof text, ": restart mask %04x at the switch, the allocations give %04x", seen.restart, restart);
      tp_error(where + text);
    }
    transport.expected_hold = 0;
    ++transport.tp_switches;
  } else if (transport.collecting_hold) {
    // the first word after the relock closes the collection
    transport.expected_hold |= changed_units(transport.allocator.pending(), transport.active);
    transport.collecting_hold = false;
  }
  if (!seen.switched && seen.hold != transport.expected_hold) {
    char text[160];
    std::snprintf(text, sizeof text, ": hold %04x, expected %04x", seen.hold, transport.expected_hold);
    tp_error(where + text);
  }

  // epoch advances by one at every switch and nowhere else
  if (transport.first_epoch < 0) transport.first_epoch = seen.epoch - static_cast<int>(transport.tp_switches);
  int epoch = (transport.first_epoch + static_cast<int>(transport.tp_switches)) & 15;
  if (seen.epoch != epoch)
    tp_error(where + ": epoch " + std::to_string(seen.epoch) + ", expected " + std::to_string(epoch));

  // every word of the MTP from this one table
  int wrong = 0;
  std::string first;
  for (int slot = 1; slot < 4 * seen.words; ++slot) {
    if (seen.owners[slot] == transport.active.slot_owner[slot]) continue;
    if (++wrong == 1)
      first = "slot " + std::to_string(slot) + " tagged " + std::to_string(seen.owners[slot]) + ", table owner " +
              std::to_string(transport.active.slot_owner[slot]);
  }
  if (seen.owners[0] != 0) tp_error(where + ": slot 0 tagged " + std::to_string(seen.owners[0]));
  if (wrong) tp_error(where + ": " + std::to_string(wrong) + " slots tagged from another table, " + first);
  ++transport.tp_mtps;
  if (seen.words < 16) ++transport.tp_partial;
  return true;
}

void drain_tp() {
  transport.receiver->update();
  while (!transport.waiting.empty() && check_tp(transport.waiting.front())) transport.waiting.pop_front();
}

}  // namespace

extern "C" {

void tb_transport_start(int seed) {
  try {
    transport.seed = static_cast<uint64_t>(seed);
    transport.receiver = std::make_unique<ReceiverModel>(*tb_bench_front_end());
    for (unsigned owner = 1; owner <= kMaxStreams; ++owner) {
      transport.geometry[owner].width = 8;
      transport.geometry[owner].height = 2;
    }
  } catch (const std::exception& error) {
    tb_bench_report(error, "tb_transport_start");
  }
}

// geometry of every stream that a unit will carry; each new stream gets its own seed
void tb_stream_geometry(int owner, int format, int width, int height, int rate_num, int rate_den) {
  if (owner < 1 || owner > static_cast<int>(kMaxStreams)) return;
  StreamConfig& config = transport.geometry[owner];
  config.pixel_format = static_cast<unsigned>(format);
  config.width = static_cast<unsigned>(width);
  config.height = static_cast<unsigned>(height);
  config.rate_num = static_cast<uint32_t>(rate_num);
  config.rate_den = static_cast<uint32_t>(rate_den);
  if (config.line_bytes() == 0) tb_bench_report(std::invalid_argument("geometry not allowed by its format"), "tb_stream_geometry");
}

void tb_unit_model_config(int owner, int checks, int format, int width, int height, int frame_min, int frame_max,
                          int line_min, int line_max) {
  try {
    UnitConfig config;
    config.checks = checks != 0;
    config.pixel_format = static_cast<unsigned>(format);
    config.width = static_cast<unsigned>(width);
    config.height = static_cast<unsigned>(height);
    config.frame_time_min = static_cast<uint32_t>(frame_min);
    config.frame_time_max = static_cast<uint32_t>(frame_max);
    config.line_time_min = static_cast<uint32_t>(line_min);
    config.line_time_max = static_cast<uint32_t>(line_max);
    transport.receiver->set_unit_config(static_cast<unsigned>(owner), config);
  } catch (const std::exception& error) {
    tb_bench_report(error, "tb_unit_model_config");
  }
}

// an allocation as the image applies it; bit 0 accepted, bits 8 and up the owner
// of a new stream, which the source starts at the next switch
int tb_alloc_write(int id, int start, int count) {
  try {
    unsigned before = transport.allocator.owner_of_id(static_cast<unsigned>(id));
    bool accepted = transport.allocator.write(static_cast<unsigned>(id), static_cast<unsigned>(start),
                                              static_cast<unsigned>(count));
    unsigned owner = transport.allocator.owner_of_id(static_cast<unsigned>(id));
    source().set_pending_table(transport.allocator.pending());
    if (transport.collecting_hold)
      transport.expected_hold |= changed_units(transport.allocator.pending(), transport.active);
    if (!accepted || owner == 0 || before != 0) return accepted ? 1 : 0;

    // a stream started at once keeps the unit configuration given to the
    // model, where a replacement would take its geometry at the switch
    if (transport.start_at_once)
      source().set_stream(owner, fresh_stream(owner));
    else
      source().replace_stream(owner, fresh_stream(owner));
    return 1 | static_cast<int>(owner << 8);
  } catch (const std::exception& error) {
    tb_bench_report(error, "tb_alloc_write");
    return 0;
  }
}

// the mirror only; for a write whose landing the test decides afterwards
int tb_alloc_mirror(int id, int start, int count) {
  bool accepted = transport.allocator.write(static_cast<unsigned>(id), static_cast<unsigned>(start),
                                            static_cast<unsigned>(count));
  source().set_pending_table(transport.allocator.pending());
  if (transport.collecting_hold)
    transport.expected_hold |= changed_units(transport.allocator.pending(), transport.active);
  return accepted ? 1 : 0;
}

int tb_alloc_pending_owner(int slot) { return transport.allocator.pending().slot_owner.at(static_cast<size_t>(slot & 63)); }

int tb_alloc_pending_id(int slot) { return transport.allocator.id_table().at(static_cast<size_t>(slot & 63)); }

int tb_alloc_unit_id(int unit) { return static_cast<int>(transport.allocator.id_of_owner(static_cast<unsigned>(unit + 1))); }

int tb_alloc_used() {
  int used = 0;
  for (int slot = 1; slot < kSlotsPerMtp; ++slot) used += transport.allocator.pending().slot_owner[slot] != 0;
  return used;
}

void tb_alloc_counts(long long* writes, long long* errors) {
  *writes = static_cast<long long>(transport.allocator.writes());
  *errors = static_cast<long long>(transport.allocator.errors());
}

// the source takes the image's pending table and sends an ACT sequence
// `delay` MTPs after the next one it has not begun (0: the next)
long long tb_source_act(int delay) {
  try {
    MstSource& src = source();
    src.set_pending_table(transport.allocator.pending());
    uint64_t first = src.next_mtp() + static_cast<uint64_t>(std::max(delay, 0));
    if (!src.acts().empty() && src.acts().back().switch_mtp > first) first = src.acts().back().switch_mtp;
    while (true) {
      bool overlaps = false;
      for (int k = 0; k < kActMtps; ++k) overlaps |= src.is_sr_mtp(first + k);
      if (!overlaps) break;
      ++first;
    }
    src.request_act_at(first);
    uint32_t image = transport.allocator.restart_mask();
    if (transport.check_restart && src.acts().back().restart_mask != image) {
      char text[160];
      std::snprintf(text, sizeof text, "source restart mask %04x differs from the allocations' %04x",
                    src.acts().back().restart_mask, image);
      tb_bench_report(std::logic_error(text), "tb_source_act");
    }
    return static_cast<long long>(first);
  } catch (const std::exception& error) {
    tb_bench_report(error, "tb_source_act");
    return -1;
  }
}

// an ACT sequence that starts exactly at `first` (back to back with the last one)
long long tb_source_act_at(long long first) {
  try {
    source().set_pending_table(transport.allocator.pending());
    source().request_act_at(static_cast<uint64_t>(first));
    return first;
  } catch (const std::exception& error) {
    tb_bench_report(error, "tb_source_act_at");
    return -1;
  }
}

long long tb_source_next_mtp() { return static_cast<long long>(source().next_mtp()); }

// frames of the owner started so far, so the next is this index
long long tb_source_frame_index(int owner) {
  long long count = 0;
  for (const auto& frame : source().frames()) count += frame.owner == static_cast<unsigned>(owner);
  return count;
}

void tb_source_corrupt(int owner, long long frame, int byte_index, int mask) {
  try {
    source().corrupt_frame(static_cast<unsigned>(owner), static_cast<uint64_t>(frame), static_cast<uint32_t>(byte_index),
                           static_cast<uint8_t>(mask));
  } catch (const std::exception& error) {
    tb_bench_report(error, "tb_source_corrupt");
  }
}

// corrupted frames of the owner that the source has completed
long long tb_source_corrupted(int owner) {
  long long count = 0;
  for (const auto& frame : source().frames())
    count += frame.owner == static_cast<unsigned>(owner) && frame.corrupted && !frame.abandoned;
  return count;
}

// bring the model up to the front end and drop history it no longer needs
void tb_model_step() {
  try {
    drain_tp();
    FrontEnd& front_end = *tb_bench_front_end();
    if (front_end.cycle() > 4 * kWordsPerBlock) front_end.trim_history(front_end.cycle() - 4 * kWordsPerBlock);
  } catch (const std::exception& error) {
    tb_bench_report(error, "tb_model_step");
  }
}

// FRAMES, CRC_ERRORS, VOIDED, LINE_LENGTH, LINE_COUNT, FRAMING, FRAME_TIME, LINE_TIME, SLOTS of one unit
void tb_unit_stats(int unit, long long* frames, long long* crc, long long* voided, long long* line_length,
                   long long* line_count, long long* framing, long long* frame_time, long long* line_time,
                   long long* slots) {
  const StreamStats& stats = transport.receiver->stats().streams.at(static_cast<size_t>(unit + 1));
  *frames = static_cast<long long>(stats.frames);
  *crc = static_cast<long long>(stats.crc_errors);
  *voided = static_cast<long long>(stats.voided);
  *line_length = static_cast<long long>(stats.line_length_errors);
  *line_count = static_cast<long long>(stats.line_count_errors);
  *framing = static_cast<long long>(stats.framing_errors);
  *frame_time = static_cast<long long>(stats.frame_time_errors);
  *line_time = static_cast<long long>(stats.line_time_errors);
  *slots = static_cast<long long>(stats.slots);
}

void tb_receiver_stats(long long* loss_markers, long long* link_losses, long long* lane_mismatches,
                       long long* act_errors, long long* link_downs, long long* switches, int* restart_last,
                       int* epoch, long long* mtps) {
  const ReceiverStats& stats = transport.receiver->stats();
  *loss_markers = static_cast<long long>(stats.loss_markers);
  *link_losses = static_cast<long long>(stats.link_losses);
  *lane_mismatches = static_cast<long long>(stats.lane_mismatches);
  *act_errors = static_cast<long long>(stats.act_errors);
  *link_downs = static_cast<long long>(stats.link_downs);
  *switches = static_cast<long long>(stats.act_switches);
  *restart_last = static_cast<int>(stats.restart_last);
  *epoch = static_cast<int>(stats.epoch);
  *mtps = static_cast<long long>(stats.mtps);
}

// SR MTPs and switches among the first `count` MTPs the model received
void tb_received_prefix(long long count, long long* sr, long long* switches, long long* available) {
  const auto& received = transport.receiver->received();
  *available = static_cast<long long>(received.size());
  *sr = 0;
  *switches = 0;
  for (size_t i = 0; i < received.size() && static_cast<long long>(i) < count; ++i) {
    *sr += received[i].header == kSymSr;
    *switches += received[i].switched;
  }
}

// one MTP as the stream units saw it on tp_*, owners at bits 5s+4:5s
void tb_tp_mtp(int header, int epoch, int switched, int restart, int hold, int words, const svBitVecVal* owners) {
  try {
    TpMtp record;
    record.header = header;
    record.epoch = epoch;
    record.switched = switched != 0;
    record.restart = static_cast<uint32_t>(restart) & 0xFFFFu;
    record.hold = static_cast<uint32_t>(hold) & 0xFFFFu;
    record.words = words;
    for (int slot = 0; slot < kSlotsPerMtp; ++slot) {
      int bit = 5 * slot;
      uint32_t value = owners[bit / 32] >> (bit % 32);
      if (bit % 32 > 27) value |= owners[bit / 32 + 1] << (32 - bit % 32);
      record.owners[slot] = static_cast<uint8_t>(value & 31u);
    }
    transport.waiting.push_back(record);
    drain_tp();
  } catch (const std::exception& error) {
    tb_bench_report(error, "tb_tp_mtp");
  }
}

// a link-down pulse on tp_down: units whose slots the pending table changes are held
void tb_tp_down() {
  try {
    drain_tp();
    transport.expected_hold |= changed_units(transport.allocator.pending(), transport.active);
    transport.collecting_hold = true;
  } catch (const std::exception& error) {
    tb_bench_report(error, "tb_tp_down");
  }
}

void tb_tp_summary(long long* mtps, long long* partial, long long* switches, long long* errors, long long* waiting) {
  *mtps = static_cast<long long>(transport.tp_mtps);
  *partial = static_cast<long long>(transport.tp_partial);
  *switches = static_cast<long long>(transport.tp_switches);
  *errors = static_cast<long long>(transport.tp_errors);
  *waiting = static_cast<long long>(transport.waiting.size());
}

// capture: the model keeps the selected units' streams as the capture takes them
void tb_record_streams(int unit_mask) {
  try {
    transport.receiver->update();
    transport.receiver->record_streams(static_cast<uint32_t>(unit_mask) & 0xFFFFu);
  } catch (const std::exception& error) {
    tb_bench_report(error, "tb_record_streams");
  }
}

// records of the dumped ring, words [0, words) of the captured list, checked
// against the recorded streams: returns the records matched, or -1
long long tb_check_capture(long long ring_words, int unit_mask, int flip, long long* symbols_checked,
                           long long* records_total, long long* sequence_gaps) {
  try {
    transport.receiver->update();
    const std::vector<uint32_t>& words = tb_bench_captured();
    size_t limit = std::min<size_t>(words.size(), static_cast<size_t>(ring_words));
    std::array<int64_t, kMaxStreams> position;
    position.fill(-1);
    std::array<int, kMaxStreams> last_sequence;
    last_sequence.fill(-1);
    long long matched = 0, bad = 0;
    *symbols_checked = 0;
    *records_total = 0;
    *sequence_gaps = 0;
    size_t at = 0;
    while (at + 73 <= limit) {
      uint32_t header = words[at];
      if ((header >> 28) != 0xA) {
        std::printf("CAPTURE ERROR word %zu: %08x is not a record header\n", at, header);
        return -1;
      }
      unsigned unit = (header >> 24) & 15u;
      unsigned count = ((header >> 16) & 255u) + 1;
      int sequence = static_cast<int>(header & 0xFFFFu);
      ++*records_total;
      std::array<uint16_t, 256> record{};
      for (unsigned j = 0; j < 256; ++j) {
        unsigned bit = 9 * j;
        uint64_t pair = words[at + 1 + bit / 32];
        if (bit / 32 + 1 < 72) pair |= static_cast<uint64_t>(words[at + 2 + bit / 32]) << 32;
        record[j] = static_cast<uint16_t>((pair >> (bit % 32)) & 0x1FFu);
      }
      if (flip && *records_total == 4) record[count / 2] ^= 1;
      at += 73;
      if (!((unit_mask >> unit) & 1)) {
        std::printf("CAPTURE ERROR record of unit %u, which is not selected\n", unit);
        ++bad;
        continue;
      }
      const auto& stream = transport.receiver->stream_symbols(unit + 1);
      int64_t expected = -1;
      if (last_sequence[unit] >= 0) {
        int step = (sequence - last_sequence[unit]) & 0xFFFF;
        if (step != 1) ++*sequence_gaps;
        expected = position[unit] + 256 * static_cast<int64_t>(step);
      } else {
        // first record of the unit: find it in the recorded stream
        for (size_t p = 0; p + count <= stream.size() && expected < 0; ++p)
          if (std::equal(record.begin(), record.begin() + count, stream.begin() + static_cast<std::ptrdiff_t>(p)))
            expected = static_cast<int64_t>(p);
        if (expected < 0) {
          std::printf("CAPTURE ERROR first record of unit %u (sequence %d) is nowhere in its stream of %zu symbols\n",
                      unit, sequence, stream.size());
          ++bad;
          last_sequence[unit] = -1;
          continue;
        }
      }
      last_sequence[unit] = sequence;
      position[unit] = expected;
      bool same = static_cast<size_t>(expected) + count <= stream.size() &&
                  std::equal(record.begin(), record.begin() + count, stream.begin() + expected);
      for (unsigned j = count; j < 256 && same; ++j) same = record[j] == 0;
      if (!same) {
        if (++bad <= 5) {
          std::printf("CAPTURE ERROR unit %u record %d (%u symbols) differs from its stream at symbol %lld\n", unit,
                      sequence, count, static_cast<long long>(expected));
          for (unsigned j = 0; j < count; ++j)
            if (static_cast<size_t>(expected) + j >= stream.size() || record[j] != stream[expected + j]) {
              std::printf("  symbol %u: %03x, expected %03x\n", j, record[j],
                          static_cast<size_t>(expected) + j < stream.size() ? stream[expected + j] : 0xFFFF);
              break;
            }
        }
        continue;
      }
      *symbols_checked += count;
      ++matched;
    }
    return bad ? -1 : matched;
  } catch (const std::exception& error) {
    tb_bench_report(error, "tb_check_capture");
    return -1;
  }
}

// the link cycle whose word carries the last bit of source column `column` on
// every lane; exact while the symbol rate is nominal and the clock never
// stopped, because then the arrivals are the cycle count times the increment
long long tb_column_wire_cycle(long long column) {
  try {
    const FrontEnd& front_end = *tb_bench_front_end();
    const FrontEndConfig& config = front_end.config();
    if (config.symbol_rate_ppm != 0.0 || config.downspread != 0.0 || front_end.time_cycles() != front_end.cycle())
      return -1;
    const uint64_t increment = static_cast<uint64_t>(std::ceil(kSymbolRate / kLinkClock * 4294967296.0));
    auto last_word = [](uint64_t slot) { return 1 + (9 * slot + 8) / 20; };
    long long latest = -1;
    for (int lane = 0; lane < kLanes; ++lane) {
      uint64_t symbol = static_cast<uint64_t>(column) + static_cast<uint64_t>(config.lane_skew_symbols[lane]);
      bool found = false;
      for (auto block = front_end.blocks().rbegin(); block != front_end.blocks().rend() && !found; ++block) {
        if (block->training || block->idle) return -1;
        if (symbol >= block->first_symbol[lane] + block->count[lane]) break;
        if (symbol >= block->first_symbol[lane]) {
          latest = std::max<long long>(latest, static_cast<long long>(block->first_cycle + last_word(symbol - block->first_symbol[lane])));
          found = true;
        }
      }
      if (found) continue;

      // blocks not begun yet
      const BlockRecord& last = front_end.blocks().back();
      if (last.training || last.idle) return -1;
      uint64_t sent = last.first_symbol[lane] + last.count[lane];
      uint64_t start = last.first_cycle + kWordsPerBlock;
      if (symbol < sent) return -1;
      for (int guard = 0; guard < 100000 && !found; ++guard, start += kWordsPerBlock) {
        uint64_t arrived = static_cast<uint64_t>((static_cast<unsigned __int128>(start) * increment) >> 32);
        uint64_t count = std::min<uint64_t>(arrived > sent ? arrived - sent : 0, kSlotsPerBlock);
        if (symbol < sent + count) {
          latest = std::max<long long>(latest, static_cast<long long>(start + last_word(symbol - sent)));
          found = true;
        }
        sent += count;
      }
      if (!found) return -1;
    }
    return latest;
  } catch (const std::exception& error) {
    tb_bench_report(error, "tb_column_wire_cycle");
    return -1;
  }
}

void tb_source_check_restart(int check) { transport.check_restart = check != 0; }

// new streams start at once instead of at the next switch
void tb_source_start_at_once(int at_once) { transport.start_at_once = at_once != 0; }

}  // extern "C"
