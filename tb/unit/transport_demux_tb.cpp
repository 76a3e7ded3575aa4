#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "svdpi.h"

#include "moreen/mst.hpp"
#include "moreen/random.hpp"

using namespace moreen;

namespace {

constexpr unsigned kSrEvery = 32;

struct Snapshot {
  SlotTable table;
  std::array<unsigned, kMaxStreams + 1> ids{};
  uint32_t restart = 0;
};

struct Item {
  bool down = false;
  uint64_t mtp = 0;
  int word = 0;
  std::array<uint16_t, 16> plain{};
  bool first_after_lock = false;
  size_t mask_index = 0;
  bool clear_before = false;
};

struct Expected {
  int64_t due;
  uint32_t data;
};

enum class Phase { reset, unlocked, locked, down, relock };
enum class Source { idle, wait_done, wait_act, wait_switch };

struct Bench {
  uint64_t random = 1;
  int64_t cycle = 0;
  int64_t cycles = 0;
  int errors = 0;

  std::unique_ptr<MstSource> source;
  PayloadAllocator allocator;

  // words of the MTP being sent
  std::array<std::array<uint16_t, kLanes>, kSlotsPerMtp> sent{};
  std::array<std::array<uint16_t, kSlotsPerMtp>, kLanes> plain{};
  uint64_t mtp = 0;
  int next_word = 16;
  uint64_t fake_end = 0;
  uint64_t fake_from = 0;

  // driver
  Phase phase = Phase::reset;
  int64_t phase_until = 0;
  int driver_act_run = 0;
  bool first_pending = false;
  int64_t reset_until = -1;
  bool after_reset = false;
  int64_t next_quiesce = 4000;
  int64_t next_reset = 30000;
  bool quiescing = false;
  bool no_stall = false;
  int64_t no_stall_until = 0;
  bool down_on_act = false;

  // cycle-time view of the tables
  Snapshot active;
  unsigned ct_epoch = 0;
  std::deque<Snapshot> switches;
  std::vector<uint32_t> masks;
  bool window = false;
  int64_t window_open_at = -1;
  int64_t window_close_at = -1;
  size_t window_start_index = 0;
  size_t window_index = 0;

  // allocation stimulus
  Source source_state = Source::idle;
  int64_t source_wait = 0;
  bool alloc_busy = false;
  int64_t alloc_issued = 0;
  int alloc_delay = -1;
  unsigned req_id = 0, req_start = 0, req_count = 0;
  struct Request {
    unsigned id, start, count;
    int64_t issued;
    bool queued;
  };
  std::deque<Request> outstanding;
  int64_t second_at = -1;
  uint64_t second_requests = 0, clear_tests = 0;
  int64_t directed_at = -1;
  int directed_offset = 0;
  int64_t switch_observed = -1;
  int64_t landing_observed = -1;
  std::array<int, 7> directed_hits{};
  uint64_t writes = 0, rejects = 0;
  int64_t max_delay = 0;
  int64_t reject_delay = -1;

  // scripted allocations ahead of the random ones: a clear, a new payload
  // (unit expected) or the deletion of a unit's payload (unit deleted)
  enum class Action { clear, add, remove };
  struct Step {
    Action action;
    unsigned unit;
  };
  std::deque<Step> script;
  int scripted_unit = -1;
  unsigned scripted_id = 0;
  unsigned script_adds = 0;
  unsigned script_checked = 0;
  unsigned script_passes = 0;

  // stream-order reference
  std::deque<Item> items;
  int act_run = 0;
  bool switch_pending = false;
  unsigned epoch = 0;
  Snapshot ref_active;
  uint32_t hold = 0;
  uint32_t model_hold = 0;
  bool diverged = false;
  uint64_t mtps = 0, srs = 0, act_errors = 0, act_switches = 0, link_downs = 0;
  std::deque<uint32_t> observed_act_errors;

  // events, pending_id and registers
  std::array<std::deque<Expected>, 5> events;
  int expected_id = -1;
  int reg_state = 0;
  std::vector<std::pair<uint32_t, int64_t>> reg_plan;
  size_t reg_next = 0;
  int64_t reg_issued = 0;
  bool reg_write = false;
  uint32_t reg_address = 0;
  int64_t reg_expect = 0;
  bool reg_expect_err = false;
  bool reg_expect_ack = true;
  bool clear_test = false;
  int clear_stage = 0;
  bool snapshot_due = false;
  uint64_t first_cycle_reads = 0;

  // results
  uint64_t words_checked = 0;
  uint64_t unheld_wrong = 0;
  uint64_t total_switches = 0, total_act_errors = 0, wrong_words = 0, diverged_words = 0;
  int64_t directed_setup = -1;
  uint64_t unseen_switches = 0;
  uint64_t held_words = 0;
  uint64_t model_misses = 0;
  uint64_t relock_only = 0;
  uint64_t downs = 0;
  uint64_t resets = 0;
  uint64_t reg_reads = 0;

  // DEMUX_STATUS of every cycle, from the inputs driven and the switch and
  // landing strobes seen, against reads issued between the planned accesses
  uint64_t status_random = 1;
  unsigned status_run = 0;
  bool status_armed = false;
  bool status_committed = false;
  bool status_locked = false;
  std::array<std::pair<int64_t, uint32_t>, 16> status_words{};
  bool status_read = false;
  uint64_t status_reads = 0;
  std::array<uint64_t, 4> status_faults{};
  std::vector<uint8_t> status_read_at;
  std::vector<int64_t> switch_headers, landings, locks, unlocks;
};

Bench bench;

unsigned pick(unsigned n) { return static_cast<unsigned>(next_random(bench.random) % n); }
bool chance(unsigned percent) { return pick(1000) < percent * 10; }

void fail(const std::string& what) {
  if (bench.errors < 30) std::printf("ERROR cycle %lld: %s\n", static_cast<long long>(bench.cycle), what.c_str());
  ++bench.errors;
}

uint32_t changed(const SlotTable& pending, const SlotTable& active) {
  uint32_t mask = 0;
  for (int slot = 1; slot < kSlotsPerMtp; ++slot) {
    if (pending.slot_owner[slot] == active.slot_owner[slot]) continue;
    if (pending.slot_owner[slot]) mask |= 1u << (pending.slot_owner[slot] - 1);
    if (active.slot_owner[slot]) mask |= 1u << (active.slot_owner[slot] - 1);
  }
  return mask;
}

Snapshot pending_snapshot() {
  Snapshot snapshot;
  snapshot.table = bench.allocator.pending();
  for (unsigned owner = 1; owner <= kMaxStreams; ++owner) snapshot.ids[owner] = bench.allocator.id_of_owner(owner);
  snapshot.restart = bench.allocator.restart_mask();
  return snapshot;
}

// sixteen payloads of one slot, then deletions that leave two free units
// before each new payload, so that the unit taken shows which engines the
// choice kept apart from: the nearest two, the nearest, none, then all three
void load_script() {
  using Action = Bench::Action;
  bench.script.clear();
  bench.script.push_back({Action::clear, 0});
  for (unsigned unit = 0; unit < kMaxStreams; ++unit) bench.script.push_back({Action::add, unit});
  const unsigned steps[][3] = {{5, 2, 5}, {9, 6, 9}, {10, 14, 10}, {1, 3, 3}};
  for (const auto& step : steps) {
    bench.script.push_back({Action::remove, step[0]});
    bench.script.push_back({Action::remove, step[1]});
    bench.script.push_back({Action::add, step[2]});
    if (step[2] != 10) bench.script.push_back({Action::add, step[0] + step[1] - step[2]});
  }
  bench.script_adds = 0;
  for (const auto& step : bench.script) bench.script_adds += step.action == Action::add;
  bench.scripted_unit = -1;
  bench.script_checked = 0;
}

void new_source(uint64_t seed) {
  MstSourceConfig config;
  config.seed = seed;
  config.sr_interval = kSrEvery;
  bench.source = std::make_unique<MstSource>(config);
  for (unsigned owner = 1; owner <= kMaxStreams; ++owner) {
    StreamConfig stream;
    stream.width = 4 + pick(12);
    stream.height = 1 + pick(3);
    stream.seed = seed * 31 + owner;
    bench.source->set_stream(owner, stream);
  }
  bench.allocator = PayloadAllocator();
  if (bench.script_passes == 0) load_script();
  bench.next_word = 16;
  bench.fake_end = 0;
  bench.fake_from = 0;
}

bool in_act(uint64_t index, uint64_t margin) {
  for (const auto& act : bench.source->acts())
    if (index + margin >= act.first_mtp && index <= act.switch_mtp + margin) return true;
  return false;
}

void build_mtp() {
  MstSource& source = *bench.source;
  for (int slot = 0; slot < kSlotsPerMtp; ++slot) {
    Column column = source.next_column();
    if (slot == 0) bench.plain = source.last_mtp_plain();
    for (int lane = 0; lane < kLanes; ++lane) bench.sent[slot][lane] = column[lane];
  }
  bench.mtp = source.mtp_of_column(source.column() - 1);
  bench.next_word = 0;

  // ACT runs of one to three MTPs in plain MTPH MTPs, which the demux counts as
  // errors; the scrambler advances over any control symbol, so only the
  // header changes
  if (bench.mtp >= bench.fake_from && bench.mtp < bench.fake_end) {
    for (int lane = 0; lane < kLanes; ++lane) {
      bench.sent[0][lane] = kSymAct;
      bench.plain[lane][0] = kSymAct;
    }
  } else if (bench.mtp >= bench.fake_end && chance(3)) {
    unsigned length = 1 + pick(3);
    uint64_t first = bench.mtp + 1;
    bool clear = true;
    for (uint64_t m = first; m < first + length + 1; ++m)
      if (source.is_sr_mtp(m) || in_act(m, 2)) clear = false;
    if (clear && source.next_mtp() == first) {
      bench.fake_from = first;
      bench.fake_end = first + length;
    }
  }
}

uint64_t request_act(uint64_t later = 0) {
  MstSource& source = *bench.source;
  source.set_pending_table(bench.allocator.pending());
  uint64_t first = source.next_mtp() + later;
  if (!source.acts().empty() && source.acts().back().switch_mtp > first) first = source.acts().back().switch_mtp;
  if (bench.fake_end + 1 > first) first = bench.fake_end + 1;
  for (;;) {
    bool overlap = false;
    for (int k = 0; k < kActMtps; ++k) overlap |= source.is_sr_mtp(first + k);
    if (!overlap) break;
    ++first;
  }
  source.request_act_at(first);
  return first + kActMtps;
}

void skip_to_sr() {
  do {
    build_mtp();
  } while (bench.plain[0][0] != kSymSr);
}

uint32_t bits(const svBitVecVal* vector, int first, int width) {
  uint32_t value = 0;
  for (int i = 0; i < width; ++i) {
    int bit = first + i;
    if ((vector[bit / 32] >> (bit % 32)) & 1u) value |= 1u << i;
  }
  return value;
}

// register expectations at a quiet point
void plan_registers() {
  auto& plan = bench.reg_plan;
  plan.clear();
  Snapshot pending = pending_snapshot();
  uint32_t status = (bench.phase == Phase::locked ? 1u : 0u) | ((bench.act_run != 0 || bench.switch_pending) ? 2u : 0u) |
                    (bench.epoch << 4) | (changed(pending.table, bench.active.table) ? 0x100u : 0u);
  plan.push_back({0x0500, status});
  plan.push_back({0x0504, static_cast<uint32_t>(bench.mtps)});
  plan.push_back({0x0508, static_cast<uint32_t>(bench.srs)});
  plan.push_back({0x050C, static_cast<uint32_t>(bench.act_switches)});
  plan.push_back({0x0510, static_cast<uint32_t>(bench.act_errors)});
  plan.push_back({0x0514, static_cast<uint32_t>(bench.writes)});
  plan.push_back({0x0518, static_cast<uint32_t>(bench.rejects)});
  plan.push_back({0x051C, pending.restart});
  plan.push_back({0x0520, bench.active.restart});
  plan.push_back({0x0524, static_cast<uint32_t>(bench.link_downs)});
  for (unsigned m = 0; m < 4; ++m) {
    uint32_t ids = 0, active_ids = 0;
    for (unsigned j = 0; j < 4; ++j) {
      ids |= pending.ids[4 * m + j + 1] << (8 * j);
      active_ids |= bench.active.ids[4 * m + j + 1] << (8 * j);
    }
    plan.push_back({0x0540 + 4 * m, ids});
    plan.push_back({0x0550 + 4 * m, active_ids});
  }
  for (unsigned k = 0; k < 16; ++k) {
    uint32_t active = 0, pending_slots = 0;
    for (unsigned j = 0; j < 4; ++j) {
      active |= static_cast<uint32_t>(bench.active.table.slot_owner[4 * k + j]) << (8 * j);
      pending_slots |= static_cast<uint32_t>(pending.table.slot_owner[4 * k + j]) << (8 * j);
    }
    plan.push_back({0x0580 + 4 * k, active});
    plan.push_back({0x05C0 + 4 * k, pending_slots});
  }
  // no register, unaligned, a write to a read-only register, another page
  plan.push_back({0x0528, -1});
  plan.push_back({0x0502, -1});
  plan.push_back({0x10504, static_cast<uint32_t>(bench.mtps)});
  plan.push_back({0x0504, static_cast<uint32_t>(bench.mtps)});
  plan.push_back({0x0600, -2});
  bench.reg_next = 0;
}

// status word of the current cycle: the run stays set from the switch MTP's
// header until act_switch, so that it clears together with the epoch step
uint32_t status_word() {
  Bench& b = bench;
  bool run = b.status_run != 0 || b.status_armed || b.status_committed;
  return (b.status_locked ? 1u : 0u) | (run ? 2u : 0u) | (b.ct_epoch << 4) |
         (changed(b.allocator.pending(), b.active.table) ? 0x100u : 0u);
}

// inputs of this cycle, seen by the status from the next
void note_drive(uint32_t control, const svBitVecVal* symbols) {
  Bench& b = bench;
  if (control & (1u << 22)) {
    b.status_run = 0;
    b.status_armed = b.status_committed = b.status_locked = false;
    return;
  }

  bool header = (control & 3u) == 3u;
  bool locked = (control & 8u) != 0;
  if (locked && !b.status_locked) b.locks.push_back(b.cycle);
  if (!locked && b.status_locked) b.unlocks.push_back(b.cycle);
  b.status_locked = locked;

  if (header && b.status_armed) {
    b.status_committed = true;
    b.switch_headers.push_back(b.cycle);
  }
  if ((control & 4u) || !locked) {
    b.status_run = 0;
    b.status_armed = false;
  } else if (header) {
    bool act = bits(symbols, 0, 9) == kSymAct;
    b.status_armed = act && b.status_run == kActMtps - 1;
    b.status_run = act ? (b.status_run + 1) % kActMtps : 0;
  }
}

// a read must show the word of one cycle from the one before its request to
// its answer, whichever cycle the register takes
void check_status(uint32_t value) {
  Bench& b = bench;
  ++b.status_reads;
  if (static_cast<size_t>(b.reg_issued) < b.status_read_at.size()) b.status_read_at[b.reg_issued] = 1;
  std::string window;
  for (int64_t c = b.reg_issued - 1; c <= b.cycle; ++c) {
    const auto& entry = b.status_words[c % 16];
    if (entry.first != c) continue;
    if (entry.second == value) return;
    char text[16];
    std::snprintf(text, sizeof text, " %03X", entry.second);
    window += text;
  }

  uint32_t first = b.status_words[(b.reg_issued - 1) % 16].second;
  uint32_t last = b.status_words[b.cycle % 16].second;
  uint32_t epoch = (value >> 4) & 15u;
  size_t kind = 3;
  const char* names[] = {"epoch advanced with bit 8 of the old tables", "switch neither armed nor made",
                         "lock and ACT run of different cycles", "fields of different cycles"};
  if (epoch == ((last >> 4) & 15u) && epoch != ((first >> 4) & 15u) && (value & 0x100u) && !(last & 0x100u))
    kind = 0;
  else if (!(value & 2u) && (first & 2u) && epoch == ((first >> 4) & 15u) && epoch != ((last >> 4) & 15u))
    kind = 1;
  else if ((value & 1u) != (first & 1u) || (value & 1u) != (last & 1u))
    kind = 2;
  ++b.status_faults[kind];
  char text[160];
  std::snprintf(text, sizeof text, "DEMUX_STATUS read %03X requested in cycle %lld, %s; the cycles give", value,
                static_cast<long long>(b.reg_issued), names[kind]);
  fail(text + window);
}

// every offset of the window around each event must have been read
int status_coverage(const std::vector<int64_t>& events, const char* name, int from, int to) {
  Bench& b = bench;
  int missing = 0;
  std::printf("DEMUX_STATUS reads at offsets %d..%d of %zu %s:", from, to, events.size(), name);
  for (int offset = from; offset <= to; ++offset) {
    unsigned hits = 0;
    for (int64_t at : events) {
      int64_t c = at + offset;
      if (c >= 0 && static_cast<size_t>(c) < b.status_read_at.size() && b.status_read_at[c]) ++hits;
    }
    std::printf(" %u", hits);
    missing += hits == 0;
  }
  std::printf("\n");
  if (missing) std::printf("ERROR DEMUX_STATUS not read at %d offsets of the %s\n", missing, name);
  return missing;
}

// stream-order checks of one broadcast word
void check_word(const svBitVecVal* tp) {
  uint32_t valid = bits(tp, 0, 1);
  uint32_t word = bits(tp, 1, 4);
  uint32_t owners = bits(tp, 149, 20);
  uint32_t tp_epoch = bits(tp, 169, 4);
  uint32_t tp_switch = bits(tp, 173, 1);
  uint32_t restart = bits(tp, 174, 16);
  uint32_t locked = bits(tp, 190, 1);
  uint32_t down = bits(tp, 191, 1);
  uint32_t tp_hold = bits(tp, 192, 16);

  if (valid && !locked) fail("tp_valid while tp_locked is clear");
  if (down && valid) fail("tp_down together with a word");

  if (down) {
    if (bench.items.empty() || !bench.items.front().down) {
      fail("tp_down with no link-down driven");
      return;
    }
    Item item = bench.items.front();
    bench.items.pop_front();
    uint32_t start = bench.masks.at(item.mask_index);
    bench.act_run = 0;
    bench.switch_pending = false;
    ++bench.link_downs;
    bench.hold |= start;
    bench.model_hold |= start;
    if (tp_hold != bench.hold) fail("tp_hold at link-down " + std::to_string(tp_hold) + " expected " + std::to_string(bench.hold));
  }
  if (!valid) return;

  if (bench.items.empty() || bench.items.front().down) {
    fail("word with none driven");
    return;
  }
  Item item = bench.items.front();
  bench.items.pop_front();
  ++bench.words_checked;

  if (item.clear_before) {
    bench.mtps = bench.srs = bench.act_errors = bench.act_switches = bench.link_downs = 0;
  }
  if (item.first_after_lock) {
    uint32_t window = bench.masks.at(item.mask_index);
    if (window & ~bench.hold) ++bench.relock_only;
    bench.hold |= window;
  }

  bool switched = false;
  uint32_t expected_restart = 0;
  if (item.word == 0) {
    uint16_t header = item.plain[0];
    if (bench.switch_pending) {
      if (bench.switches.empty()) {
        fail("switch word without act_switch");
      } else {
        bench.ref_active = bench.switches.front();
        bench.switches.pop_front();
      }
      expected_restart = bench.ref_active.restart;
      bench.hold = 0;
      bench.model_hold = 0;
      bench.epoch = (bench.epoch + 1) % 16;
      ++bench.act_switches;
      ++bench.total_switches;
      bench.switch_pending = false;
      switched = true;
      const MtpRecord* record = bench.source->find_mtp(item.mtp);
      bench.diverged = !record || bench.source->table_of_epoch(record->epoch) != bench.ref_active.table;
    }
    if (header == kSymAct) {
      if (++bench.act_run == kActMtps) {
        bench.switch_pending = true;
        bench.act_run = 0;
      }
    } else {
      if (bench.act_run != 0) {
        ++bench.act_errors;
        ++bench.total_act_errors;
        if (bench.observed_act_errors.empty())
          fail("ACT error without its event");
        else if (bench.observed_act_errors.front() != static_cast<uint32_t>(bench.act_run))
          fail("ACT error event run length");
        if (!bench.observed_act_errors.empty()) bench.observed_act_errors.pop_front();
      }
      bench.act_run = 0;
    }
    ++bench.mtps;
    if (header == kSymSr) ++bench.srs;
    if (!switched && !bench.switches.empty()) {
      fail("act_switch without a switch word");
      bench.switches.clear();
    }
  }

  if (word != static_cast<uint32_t>(item.word)) fail("tp_word " + std::to_string(word) + " expected " + std::to_string(item.word));
  if (tp_switch != (switched ? 1u : 0u)) fail(std::string("tp_switch ") + (tp_switch ? "set" : "clear") + " at MTP " + std::to_string(item.mtp));
  if (restart != expected_restart) fail("tp_restart");
  if (tp_epoch != bench.epoch) fail("tp_epoch " + std::to_string(tp_epoch) + " expected " + std::to_string(bench.epoch));
  if (tp_hold != bench.hold) fail("tp_hold " + std::to_string(tp_hold) + " expected " + std::to_string(bench.hold));
  for (int j = 0; j < 4; ++j) {
    uint32_t owner = (owners >> (5 * j)) & 31u;
    uint32_t expected = bench.ref_active.table.slot_owner[4 * item.word + j];
    if (owner != expected)
      fail("owner of slot " + std::to_string(4 * item.word + j) + " is " + std::to_string(owner) + ", expected " +
           std::to_string(expected));
  }
  for (int s = 0; s < 16; ++s) {
    uint32_t symbol = bits(tp, 5 + 9 * s, 9);
    if (symbol != item.plain[s]) {
      fail("symbol " + std::to_string(s) + " of MTP " + std::to_string(item.mtp) + " word " + std::to_string(item.word));
      break;
    }
  }

  // every slot whose owner differs from the source's table must belong to
  // held units only
  if (tp_hold) ++bench.held_words;
  const MtpRecord* record = bench.source->find_mtp(item.mtp);
  if (record && !bench.diverged) {
    const SlotTable& truth = bench.source->table_of_epoch(record->epoch);
    bool model_missed = false;
    for (int j = 0; j < 4; ++j) {
      int slot = 4 * item.word + j;
      unsigned given = bench.ref_active.table.slot_owner[slot];
      unsigned sent = truth.slot_owner[slot];
      if (given == sent) continue;
      for (unsigned owner : {given, sent}) {
        if (owner == 0) continue;
        if (!((tp_hold >> (owner - 1)) & 1u)) {
          fail("unit " + std::to_string(owner - 1) + " not held but tagged with wrong slots");
          ++bench.unheld_wrong;
        }
        if (!((bench.model_hold >> (owner - 1)) & 1u)) model_missed = true;
      }
    }
    if (model_missed) ++bench.model_misses;
    for (int j = 0; j < 4; ++j)
      if (bench.ref_active.table.slot_owner[4 * item.word + j] != truth.slot_owner[4 * item.word + j]) {
        ++bench.wrong_words;
        break;
      }
  } else {
    ++bench.diverged_words;
  }
}

}  // namespace

extern "C" {

void h_init(int seed, int cycles) {
  bench.random = static_cast<uint64_t>(seed) * 7919u + 17u;
  bench.cycles = cycles;
  bench.status_random = static_cast<uint64_t>(seed) * 104729u + 3u;
  bench.status_read_at.assign(static_cast<size_t>(cycles) + 64, 0);
  new_source(static_cast<uint64_t>(seed));
}

void h_observe(int in_reset, const svBitVecVal* tp, int alloc_done, int alloc_rejected, int act_switch, int pending_id,
               int event_valid, const svBitVecVal* event_code, const svBitVecVal* event_data, int reg_ack, int reg_err,
               int reg_rdata) {
  ++bench.cycle;
  if (in_reset) return;

  // switch first: a landing in the same cycle belongs to the next switch
  if (act_switch) {
    Snapshot snapshot = pending_snapshot();
    bench.allocator.take_restart_mask();
    bench.switches.push_back(snapshot);
    bench.active = snapshot;
    bench.switch_observed = bench.cycle;
    bench.ct_epoch = (bench.ct_epoch + 1) % 16;
    bench.events[2].push_back({bench.cycle + 1, snapshot.restart | (bench.ct_epoch << 16)});
    if (bench.source_state == Source::wait_switch) {
      bench.source_state = Source::idle;
      bench.source_wait = bench.cycle + pick(300);
    }
  }
  if (alloc_done) {
    if (bench.outstanding.empty()) {
      fail("alloc_done with no allocation outstanding");
    } else {
      Bench::Request request = bench.outstanding.front();
      bench.outstanding.pop_front();
      bool accepted = bench.allocator.write(request.id, request.start, request.count);
      if (accepted == (alloc_rejected != 0)) fail("allocation rejection differs from the model");
      if (accepted) ++bench.writes; else ++bench.rejects;
      if (bench.scripted_unit >= 0 && request.id == bench.scripted_id) {
        unsigned owner = bench.allocator.owner_of_id(request.id);
        if (owner != static_cast<unsigned>(bench.scripted_unit) + 1)
          fail("scripted payload " + std::to_string(request.id) + " took unit " + std::to_string(owner - 1) +
               ", expected " + std::to_string(bench.scripted_unit));
        else if (++bench.script_checked == bench.script_adds)
          ++bench.script_passes;
        bench.scripted_unit = -1;
      }
      int64_t taken = bench.cycle - request.issued;
      if (accepted && !request.queued && bench.alloc_delay < 0) bench.alloc_delay = static_cast<int>(taken);
      else if (accepted && !request.queued && taken != bench.alloc_delay) fail("allocation took " + std::to_string(taken) + " cycles");
      if (taken > bench.max_delay) bench.max_delay = taken;
      if (!accepted && !request.queued) bench.reject_delay = taken;
      bench.events[4].push_back({bench.cycle + 1, (request.id & 0x7Fu) | ((request.start & 0x3Fu) << 8) |
                                                      ((request.count & 0x3Fu) << 14) | (alloc_rejected ? 1u << 23 : 0u)});
      bench.alloc_busy = !bench.outstanding.empty();
      bench.landing_observed = bench.cycle;
      bench.source->set_pending_table(bench.allocator.pending());
      if (accepted) {
        bench.source_state = Source::wait_act;
        bench.source_wait = bench.cycle + (chance(50) ? 0 : pick(400));
      } else {
        bench.source_state = Source::idle;
        bench.source_wait = bench.cycle + pick(200);
      }
    }
  }
  if (alloc_done) bench.landings.push_back(bench.cycle);
  if (act_switch) bench.status_committed = false;
  bench.status_words[bench.cycle % 16] = {bench.cycle, status_word()};

  if (bench.directed_at >= 0 && bench.switch_observed > bench.directed_setup && bench.landing_observed >= bench.directed_at) {
    int offset = static_cast<int>(bench.landing_observed - bench.switch_observed);
    if (offset >= -3 && offset <= 3) ++bench.directed_hits[offset + 3];
    bench.directed_at = -1;
  }

  // link-down window
  if (bench.window_open_at == bench.cycle) {
    bench.window = true;
    bench.masks[bench.window_start_index] = changed(bench.allocator.pending(), bench.active.table);
    bench.masks[bench.window_index] = bench.masks[bench.window_start_index];
  }
  if (bench.window) {
    bench.masks[bench.window_index] |= changed(bench.allocator.pending(), bench.active.table);
    if (bench.window_close_at == bench.cycle) bench.window = false;
  }

  // events
  for (int port = 0; port < 5; ++port) {
    bool valid = (event_valid >> port) & 1;
    auto& queue = bench.events[port];
    if (valid) {
      uint32_t code = bits(event_code, 8 * port, 8);
      uint32_t data = bits(event_data, 24 * port, 24);
      if (code != static_cast<uint32_t>(port < 5 ? (port + 1) : 0)) fail("event code on port " + std::to_string(port));
      if (port == 3) {
        bench.observed_act_errors.push_back(data);
        continue;
      }
      if (queue.empty() || queue.front().due != bench.cycle) {
        fail("unexpected event on port " + std::to_string(port));
        continue;
      }
      if (queue.front().data != data)
        fail("event data on port " + std::to_string(port) + ": " + std::to_string(data) + " expected " +
             std::to_string(queue.front().data));
      queue.pop_front();
    } else if (port != 3 && !queue.empty() && queue.front().due <= bench.cycle) {
      fail("missing event on port " + std::to_string(port));
      queue.pop_front();
    }
  }

  // VC payload ID lookup
  if (bench.expected_id >= 0 && pending_id != bench.expected_id)
    fail("pending_id " + std::to_string(pending_id) + " expected " + std::to_string(bench.expected_id));

  // register answers
  if (reg_ack) {
    if (!bench.reg_state) {
      fail("register answer with no request");
    } else if (!bench.reg_expect_ack) {
      fail("answer for another page");
    } else {
      if (reg_err != (bench.reg_expect_err ? 1 : 0)) fail("register status at " + std::to_string(bench.reg_address));
      else if (bench.status_read) check_status(static_cast<uint32_t>(reg_rdata));
      else if (!reg_err && !bench.reg_write && static_cast<uint32_t>(reg_rdata) != static_cast<uint32_t>(bench.reg_expect))
        fail("register " + std::to_string(bench.reg_address) + " reads " + std::to_string(static_cast<uint32_t>(reg_rdata)) +
             " expected " + std::to_string(static_cast<uint32_t>(bench.reg_expect)));
      ++bench.reg_reads;
      bench.reg_state = 0;
      bench.status_read = false;
    }
  } else if (bench.reg_state && bench.cycle - bench.reg_issued > 16) {
    if (bench.reg_expect_ack) fail("no register answer within 16 cycles at " + std::to_string(bench.reg_address));
    bench.reg_state = 0;
    bench.status_read = false;
  }

  check_word(tp);
}

// ctl: 0 core_valid, 1 mtp_start, 2 core_loss, 3 lanes_locked, 4 down_start, 11:8 cause, 15:12 group,
// 16 lock_event, 17 alloc_valid, 18 stat_snapshot, 19 stat_clear, 20 reg_req, 21 reg_write, 22 rst,
// 29:24 pending_id_slot
void drive_cycle(int* ctl, svBitVecVal* symbols, int* realign_time, int* alloc, int* reg_address, int* reg_wdata) {
  Bench& b = bench;
  uint32_t control = 0;
  for (int i = 0; i < 5; ++i) symbols[i] = 0;
  *realign_time = 0;
  *alloc = 0;
  *reg_address = 0;
  *reg_wdata = 0;

  // reset of the core domain in mid-traffic
  if (b.reset_until >= 0) {
    if (b.cycle < b.reset_until) {
      *ctl = 1 << 22;
      return;
    }
    b.reset_until = -1;
    b.after_reset = true;
  } else if (b.cycle >= b.next_reset && !b.quiescing && b.directed_at < 0) {
    b.next_reset = b.cycle + 20000 + pick(20000);
    b.reset_until = b.cycle + 5 + pick(60);
    ++b.resets;
    new_source(next_random(b.random));
    b.items.clear();
    b.switches.clear();
    b.masks.clear();
    for (auto& queue : b.events) queue.clear();
    b.observed_act_errors.clear();
    b.active = Snapshot();
    b.ct_epoch = 0;
    b.ref_active = Snapshot();
    b.window = false;
    b.window_open_at = b.window_close_at = -1;
    b.act_run = 0;
    b.switch_pending = false;
    b.epoch = 0;
    b.hold = b.model_hold = 0;
    b.diverged = false;
    b.mtps = b.srs = b.act_errors = b.act_switches = b.link_downs = 0;
    b.writes = b.rejects = 0;
    b.source_state = Source::idle;
    b.source_wait = b.reset_until + pick(100);
    b.alloc_busy = false;
    b.outstanding.clear();
    b.second_at = -1;
    b.directed_at = -1;
    b.no_stall = false;
    b.reg_state = 0;
    b.status_read = false;
    b.reg_plan.clear();
    b.quiescing = false;
    b.clear_stage = 0;
    b.expected_id = -1;
    b.phase = Phase::reset;
    b.driver_act_run = 0;
    *ctl = 1 << 22;
    return;
  }

  // first cycle after the reset: an allocation and a register read
  if (b.after_reset) {
    b.after_reset = false;
    b.phase = Phase::unlocked;
    b.phase_until = b.cycle + 20 + pick(40);
    b.req_id = 1 + pick(8);
    b.req_start = 1;
    b.req_count = 1 + pick(6);
    *alloc = static_cast<int>(b.req_id | (b.req_start << 8) | (b.req_count << 16));
    control |= 1u << 17;
    b.alloc_busy = true;
    b.alloc_issued = b.cycle;
    b.outstanding.push_back({b.req_id, b.req_start, b.req_count, b.cycle, false});
    b.source_state = Source::wait_done;
    b.reg_plan = {{0x0500, 0}};
    b.reg_next = 0;
    b.reg_state = 1;
    b.reg_address = 0x0500;
    b.reg_write = false;
    b.reg_expect = 0;
    b.reg_expect_err = false;
    b.reg_expect_ack = true;
    b.reg_issued = b.cycle;
    b.reg_plan.clear();
    ++b.first_cycle_reads;
    *reg_address = 0x0500;
    control |= 1u << 20;
  }

  // quiet points for snapshots and register reads
  if (!b.quiescing && b.cycle >= b.next_quiesce && b.phase == Phase::locked && !b.alloc_busy && b.directed_at < 0 && b.next_word == 16 &&
      !b.no_stall) {
    b.quiescing = true;
    b.clear_stage = 0;
    b.phase_until = b.cycle + 12;
  }

  // words
  bool drive_word = false;
  if (b.phase == Phase::locked) {
    if (b.quiescing) {
      if (b.cycle == b.phase_until) {
        control |= 1u << 18;
        b.snapshot_due = true;
      } else if (b.cycle == b.phase_until + 2) {
        plan_registers();
      } else if (b.cycle > b.phase_until + 2 && b.reg_next >= b.reg_plan.size() && !b.reg_state) {
        if (b.clear_stage == 0 && b.next_word == 16 && chance(50)) {
          b.clear_stage = 1;
          drive_word = true;
        } else if (b.clear_stage == 1) {
          control |= 1u << 19;
          b.writes = b.rejects = 0;
          ++b.clear_tests;
          b.clear_stage = 2;
        } else {
          b.quiescing = false;
          b.next_quiesce = b.cycle + 3000 + pick(3000);
        }
      }
    } else {
      drive_word = b.no_stall || !chance(25);
    }

    // link-down, sometimes inside an ACT sequence
    bool start_down = !b.quiescing && !b.no_stall && b.directed_at < 0 && (pick(1500) == 0 || b.down_on_act);
    if (start_down) {
      b.down_on_act = false;
      drive_word = false;
      control |= 1u << 2;
      control |= 1u << 4;
      uint32_t cause = pick(5), group = (cause == 2 || cause == 3) ? pick(4) : 0;
      control |= cause << 8 | group << 12;
      b.events[0].push_back({b.cycle + 1, cause | group << 4});
      b.phase = Phase::down;
      b.phase_until = b.cycle + 30 + pick(300);
      b.driver_act_run = 0;
      ++b.downs;
      Item item;
      item.down = true;
      b.masks.push_back(0);
      b.masks.push_back(0);
      item.mask_index = b.masks.size() - 2;
      b.window_start_index = item.mask_index;
      b.window_index = item.mask_index + 1;
      b.window_open_at = b.cycle + 1;
      b.window_close_at = -1;
      b.items.push_back(item);
      if (b.source_state == Source::idle && chance(60)) b.source_wait = b.cycle + pick(20);
    }
  }

  if (drive_word) {
    if (b.next_word == 16) build_mtp();
    Item item;
    item.mtp = b.mtp;
    item.word = b.next_word;
    for (int lane = 0; lane < kLanes; ++lane)
      for (int k = 0; k < 4; ++k) {
        uint16_t sent = b.sent[4 * b.next_word + k][lane];
        item.plain[4 * lane + k] = b.plain[lane][4 * b.next_word + k];
        int first = 9 * (4 * lane + k);
        for (int bit = 0; bit < 9; ++bit)
          if ((sent >> bit) & 1u) symbols[(first + bit) / 32] |= 1u << ((first + bit) % 32);
      }
    if (b.first_pending) {
      item.first_after_lock = true;
      item.mask_index = b.window_index;
      b.window_close_at = b.cycle + 1;
      b.first_pending = false;
    }
    if (b.clear_stage == 1) item.clear_before = true;
    control |= 1u;
    if (b.next_word == 0) {
      control |= 2u;

      // a link-down after the second ACT of a real sequence cuts it
      uint16_t header = b.plain[0][0];
      if (header == kSymAct && !in_act(b.mtp, 0)) header = 0;
      if (header == kSymAct) {
        ++b.driver_act_run;
        if (b.driver_act_run == 2 && chance(10)) b.down_on_act = true;
      } else {
        b.driver_act_run = 0;
      }
    }
    b.items.push_back(item);
    ++b.next_word;
  }
  if (b.no_stall && b.cycle >= b.no_stall_until) b.no_stall = false;

  // link-down and relock
  if (b.phase == Phase::down && b.cycle >= b.phase_until) {
    bool landing_near = b.alloc_busy && b.alloc_issued + b.alloc_delay + 8 > b.cycle;
    if (!landing_near) {
      b.phase = Phase::relock;
      b.phase_until = b.cycle + 1 + pick(3);
      skip_to_sr();
      control |= 1u << 16;
      uint32_t time = chance(20) ? 0x1000000u + pick(1000) : pick(100000);
      *realign_time = static_cast<int>(time);
      b.events[1].push_back({b.cycle + 1, time > 0xFFFFFFu ? 0xFFFFFFu : time});
      if (b.source_state == Source::wait_switch && changed(b.allocator.pending(), b.active.table)) {
        b.source_state = Source::wait_act;
        b.source_wait = b.cycle + 200 + pick(400);
      }
    } else if (chance(2)) {
      // a period that starts while the lanes are unlocked is only logged
      control |= 1u << 4;
      b.events[0].push_back({b.cycle + 1, 1});
      control |= 1u << 8;
    }
  }
  if (b.phase == Phase::unlocked && b.cycle >= b.phase_until && !b.alloc_busy) {
    b.phase = Phase::relock;
    b.phase_until = b.cycle + 1 + pick(3);
    skip_to_sr();
    b.masks.push_back(0);
    b.window_index = b.masks.size() - 1;
  }
  if (b.phase == Phase::relock) {
    control |= 1u << 3;
    if (b.cycle >= b.phase_until) {
      b.phase = Phase::locked;
      b.first_pending = true;
    }
  }
  if (b.phase == Phase::locked && !(control & (1u << 2))) control |= 1u << 3;

  // allocation source
  if (!b.alloc_busy && !b.quiescing && b.reset_until < 0 && !(control & (1u << 17))) {
    bool directed = b.directed_at >= 0 && b.cycle == b.directed_at;
    bool issue = directed || (b.source_state == Source::idle && b.cycle >= b.source_wait && b.directed_at < 0);
    bool near_relock = b.phase == Phase::relock || (b.phase == Phase::down && b.cycle + 40 > b.phase_until);
    if (issue && (directed || !near_relock)) {
      unsigned used = 0;
      for (int slot = 1; slot < kSlotsPerMtp; ++slot) used += b.allocator.pending().slot_owner[slot] != 0;
      unsigned kind = pick(100);
      if (!b.script.empty()) {
        Bench::Step step = b.script.front();
        b.script.pop_front();
        if (step.action == Bench::Action::clear) {
          b.req_id = 0;
          b.req_start = 0;
          b.req_count = 63;
        } else if (step.action == Bench::Action::add) {
          unsigned id = 1;
          while (b.allocator.owner_of_id(id)) ++id;
          b.req_id = id;
          b.req_start = used + 1;
          b.req_count = 1;
          b.scripted_unit = static_cast<int>(step.unit);
          b.scripted_id = id;
        } else {
          b.req_id = b.allocator.id_of_owner(step.unit + 1);
          b.req_start = 1;
          b.req_count = 0;
        }
      } else if (kind < 35) {
        b.req_id = 1 + pick(63);
        b.req_start = used + 1;
        b.req_count = 1 + pick(8);
      } else if (kind < 55) {
        unsigned owner = 1 + pick(16);
        b.req_id = b.allocator.id_of_owner(owner) ? b.allocator.id_of_owner(owner) : 1 + pick(63);
        b.req_start = 1 + pick(63);
        b.req_count = pick(12);
      } else if (kind < 70) {
        unsigned owner = 1 + pick(16);
        b.req_id = b.allocator.id_of_owner(owner) ? b.allocator.id_of_owner(owner) : 1 + pick(63);
        b.req_start = 1 + pick(3);
        b.req_count = 0;
      } else if (kind < 74) {
        b.req_id = 0;
        b.req_start = 0;
        b.req_count = 63;
      } else {
        b.req_id = pick(256);
        b.req_start = pick(4) ? used + 1 : pick(256);
        b.req_count = pick(4) ? pick(70) : pick(256);
      }
      *alloc = static_cast<int>(b.req_id | (b.req_start << 8) | (b.req_count << 16));
      control |= 1u << 17;
      b.alloc_busy = true;
      b.alloc_issued = b.cycle;
      b.outstanding.push_back({b.req_id, b.req_start, b.req_count, b.cycle, false});
      if (b.source_state == Source::idle) b.source_state = Source::wait_done;
      if (!directed && b.script.empty() && b.scripted_unit < 0 && chance(15)) b.second_at = b.cycle + 1 + pick(b.alloc_delay > 0 ? b.alloc_delay - 2 : 20);
    }
  } else if (b.second_at == b.cycle && b.outstanding.size() == 1 && !(control & (1u << 17))) {
    // a second request while the first is computed must wait, not be lost
    b.req_id = 1 + pick(63);
    b.req_start = 1 + pick(40);
    b.req_count = pick(6);
    *alloc = static_cast<int>(b.req_id | (b.req_start << 8) | (b.req_count << 16));
    control |= 1u << 17;
    b.outstanding.push_back({b.req_id, b.req_start, b.req_count, b.cycle, true});
    ++b.second_requests;
    b.second_at = -1;
  }
  if (b.source_state == Source::wait_act && b.cycle >= b.source_wait && !b.alloc_busy) {
    // directed: a second allocation lands within three cycles of the switch
    // edge, so the driver sends every word until the switch without a stall
    bool directed = b.phase == Phase::locked && b.alloc_delay > 0 && !b.quiescing && b.directed_at < 0 &&
                    !(control & (1u << 17)) && chance(40);
    uint64_t switch_mtp = request_act(directed ? 2 : 0);
    if (directed) {
      uint64_t built = b.next_word == 16 ? b.mtp + 1 : b.mtp;
      int64_t words = (b.next_word == 16 ? 0 : 16 - b.next_word) + 16 * static_cast<int64_t>(switch_mtp - built - (b.next_word == 16 ? 0 : 1));
      b.directed_offset = static_cast<int>(pick(7)) - 3;
      b.directed_setup = b.cycle;
      b.directed_at = b.cycle + 3 + words - b.alloc_delay + b.directed_offset;
      b.no_stall = true;
      b.no_stall_until = b.cycle + words + 4;
      if (b.directed_at <= b.cycle) {
        b.directed_at = -1;
        b.no_stall = false;
      }
    }
    b.source_state = Source::wait_switch;
    b.source_wait = b.cycle + 4000;
  }
  if (b.source_state == Source::wait_switch && b.cycle >= b.source_wait) {
    b.source_state = changed(b.allocator.pending(), b.active.table) ? Source::wait_act : Source::idle;
    b.source_wait = b.cycle;
  }

  // VC payload ID lookup
  unsigned slot = pick(64);
  b.expected_id = b.reset_until < 0 ? static_cast<int>(b.allocator.id_table()[slot]) : -1;
  control |= slot << 24;

  // register accesses
  if (!b.reg_state && b.reg_next < b.reg_plan.size() && !(control & (1u << 20))) {
    auto entry = b.reg_plan[b.reg_next++];
    b.reg_state = 1;
    b.reg_issued = b.cycle;
    b.reg_write = entry.first > 0xFFFF;
    b.reg_address = entry.first & 0xFFFF;
    b.reg_expect = entry.second;
    b.reg_expect_err = entry.second == -1;
    b.reg_expect_ack = entry.second != -2;
    *reg_address = static_cast<int>(b.reg_address);
    *reg_wdata = static_cast<int>(0xA5A5A5A5u);
    control |= 1u << 20;
    if (b.reg_write) control |= 1u << 21;
  }

  // DEMUX_STATUS between the planned accesses, back to back or a cycle or two apart
  if (!b.reg_state && !b.quiescing && b.reg_next >= b.reg_plan.size() && !(control & (1u << 20)) &&
      next_random(b.status_random) % 3 != 0) {
    b.reg_state = 1;
    b.status_read = true;
    b.reg_issued = b.cycle;
    b.reg_write = false;
    b.reg_address = 0x0500;
    b.reg_expect_err = false;
    b.reg_expect_ack = true;
    *reg_address = 0x0500;
    control |= 1u << 20;
  }

  *ctl = static_cast<int>(control);
}

void h_drive(int* ctl, svBitVecVal* symbols, int* realign_time, int* alloc, int* reg_address, int* reg_wdata) {
  drive_cycle(ctl, symbols, realign_time, alloc, reg_address, reg_wdata);
  note_drive(static_cast<uint32_t>(*ctl), symbols);
}

int h_finish() {
  Bench& b = bench;
  std::printf("words %llu, switches %llu, ACT errors %llu, link-downs %llu, resets %llu, register answers %llu\n",
              static_cast<unsigned long long>(b.words_checked), static_cast<unsigned long long>(b.total_switches),
              static_cast<unsigned long long>(b.total_act_errors),
              static_cast<unsigned long long>(b.downs), static_cast<unsigned long long>(b.resets),
              static_cast<unsigned long long>(b.reg_reads));
  std::printf("second requests while busy %llu, clear tests %llu, accesses in the first cycle after a reset %llu\n",
              static_cast<unsigned long long>(b.second_requests), static_cast<unsigned long long>(b.clear_tests),
              static_cast<unsigned long long>(b.first_cycle_reads));
  std::printf("allocation to alloc_done %d cycles, rejected %lld, longest %lld\n", b.alloc_delay,
              static_cast<long long>(b.reject_delay), static_cast<long long>(b.max_delay));
  std::printf("landings at switch offsets -3..3:");
  for (int hits : b.directed_hits) std::printf(" %d", hits);
  std::printf("\nwords with slots that differ from the source %llu, words not compared (source broke the rules) %llu\n",
              static_cast<unsigned long long>(b.wrong_words), static_cast<unsigned long long>(b.diverged_words));
  std::printf("held words %llu, relocks that added units %llu, words the start-only rule leaves wrong %llu\n",
              static_cast<unsigned long long>(b.held_words), static_cast<unsigned long long>(b.relock_only),
              static_cast<unsigned long long>(b.model_misses));
  std::printf("scripted allocation sequences completed %u\n", b.script_passes);
  std::printf("DEMUX_STATUS reads %llu, faults: %llu epoch with old bit 8, %llu neither armed nor switched, %llu lock "
              "and run apart, %llu other\n",
              static_cast<unsigned long long>(b.status_reads), static_cast<unsigned long long>(b.status_faults[0]),
              static_cast<unsigned long long>(b.status_faults[1]), static_cast<unsigned long long>(b.status_faults[2]),
              static_cast<unsigned long long>(b.status_faults[3]));
  b.errors += status_coverage(b.switch_headers, "switch MTP headers", -4, 6);
  b.errors += status_coverage(b.landings, "landings", -4, 4);
  b.errors += status_coverage(b.locks, "lane locks", -4, 4);
  b.errors += status_coverage(b.unlocks, "lock losses", -4, 4);
  if (b.script_passes == 0) ++b.errors;
  if (b.unheld_wrong) std::printf("ERROR %llu slot tags of units that were not held differ from the source\n",
                                  static_cast<unsigned long long>(b.unheld_wrong));
  return b.errors;
}

}  // extern "C"
