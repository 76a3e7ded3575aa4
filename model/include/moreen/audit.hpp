#pragma once

#include <array>
#include <cstdint>
#include <deque>

namespace moreen {

constexpr unsigned kAuditUnits = 16;
constexpr unsigned kAuditIds = 64;
constexpr uint64_t kAuditCyclesPerMs = 90000;
constexpr uint64_t kAuditUnitPace = 256;
constexpr uint64_t kAuditCommitDelay = 6;
constexpr uint64_t kAuditSweepCycles = 64;
constexpr unsigned kAuditSettleDefault = 100;
constexpr uint8_t kEventAudit = 0x15;

enum class AuditVerdict : uint8_t { none = 0, held = 1, match = 2, under = 3, over = 4, no_pbn = 5 };

struct AuditEntry {
  AuditVerdict verdict = AuditVerdict::none;
  unsigned allocated = 0;
  unsigned required = 0;

  bool operator==(const AuditEntry& other) const {
    return verdict == other.verdict && allocated == other.allocated && required == other.required;
  }
  bool operator!=(const AuditEntry& other) const { return !(*this == other); }
  bool error() const { return verdict == AuditVerdict::under || verdict == AuditVerdict::no_pbn; }

  // AUDIT_STATE: 2:0 verdict, 13:8 allocated, 22:16 required
  uint32_t state_word() const;
  static AuditEntry from_state_word(uint32_t word);
};

// slots that a payload of PBN p needs at four HBR lanes, 20 PBN a slot, saturated at 64
unsigned required_slots(uint32_t pbn);

AuditEntry audit_judge(unsigned id, unsigned count, bool held, unsigned required);

// data of event 0x15: 3:0 unit, 6:4 verdict, 13:8 allocated, 22:16 required
uint32_t audit_event_data(unsigned unit, const AuditEntry& entry);

// A walk reaches unit k in cycle w + 256k. The unit is judged on the state in
// its sample cycle (reach + sample_delay), and a change in the three cycles
// after the reach may or may not be seen, so such a commit carries both entries.
struct AuditCommit {
  uint64_t reach = 0;
  uint64_t time = 0;
  unsigned unit = 0;
  AuditEntry entry;
  bool ambiguous = false;
  AuditEntry alternative;
};

// Slot-count audit in event-time cycles. Inputs are given in cycle order, each
// with the cycle of the settle restart that it causes, and commits are taken
// one at a time, so that a testbench can resolve an ambiguous commit from
// what the image logged before the next one is predicted.
class SlotAudit {
 public:
  explicit SlotAudit(unsigned sample_delay = 1);

  // inputs; `restart` is the cycle in which the settle restarts
  void core_reset();                      // event time restarts at 0, sweep ends at cycle 64
  void sweep_end(uint64_t restart);       // after CLEAR_PAYLOAD_ID_TABLE (store already cleared by clear_store)
  void clear_store(uint64_t cycle);
  void store_write(uint64_t cycle, unsigned id, uint32_t pbn, uint64_t restart);
  void unit_state(uint64_t cycle, unsigned unit, unsigned id, unsigned count);
  void table_switch(uint64_t restart);
  void hold_mask(uint64_t cycle, uint16_t mask, uint64_t restart);
  void settle(uint64_t cycle, unsigned milliseconds, uint64_t restart);
  void snapshot(uint64_t cycle);
  void clear_counters(uint64_t cycle);

  // the same changes with their restarts given apart, as a testbench taps them
  void restart(uint64_t cycle);
  void store_value(uint64_t cycle, unsigned id, uint32_t pbn);
  void hold_value(uint64_t cycle, uint16_t mask);
  void settle_value(uint64_t cycle, unsigned milliseconds);

  // the next commit at or before `until`, evaluated but not yet applied
  bool next_commit(uint64_t until, AuditCommit& commit);
  // apply the commit with the entry that the image chose (entry or alternative)
  void apply_commit(const AuditCommit& commit, const AuditEntry& chosen);

  // next reach after the inputs so far, or UINT64_MAX when no walk is due
  uint64_t next_reach() const;
  // commit of unit 15 in the walk that is due, or UINT64_MAX
  uint64_t walk_end() const;

  const AuditEntry& entry(unsigned unit) const { return entries_.at(unit); }
  uint64_t errors() const { return errors_; }
  uint64_t errors_snapshot() const { return snapshot_; }
  unsigned settle_ms() const { return settle_ms_; }
  uint64_t walks_started() const { return walks_; }
  uint64_t commits() const { return commits_; }
  uint64_t ambiguous_commits() const { return ambiguous_; }
  unsigned required(unsigned id) const { return store_.at(id & 63); }

 private:
  enum class Kind { restart, clear_store, store, unit, hold, settle, snapshot, clear_counters };

  struct Input {
    uint64_t cycle = 0;
    Kind kind = Kind::restart;
    unsigned a = 0;
    uint32_t b = 0;
    unsigned c = 0;
  };

  struct State {
    std::array<uint8_t, kAuditIds> store{};
    std::array<uint8_t, kAuditUnits> id{};
    std::array<uint8_t, kAuditUnits> count{};
    uint16_t hold = 0;
  };

  void push(const Input& input);
  void apply(const Input& input);
  AuditEntry judge_unit(const State& state, unsigned unit) const;
  void advance_inputs(uint64_t through);
  void schedule(uint64_t restart);

  unsigned sample_delay_;
  std::deque<Input> inputs_;
  uint64_t last_input_ = 0;
  State state_;
  std::array<uint8_t, kAuditIds> store_{};
  std::array<AuditEntry, kAuditUnits> entries_{};
  unsigned settle_ms_ = kAuditSettleDefault;
  bool walk_due_ = false;
  uint64_t walk_start_ = 0;
  unsigned next_unit_ = 0;
  uint64_t errors_ = 0;
  uint64_t snapshot_ = 0;
  uint64_t walks_ = 0;
  uint64_t commits_ = 0;
  uint64_t ambiguous_ = 0;
};

// CAP_TRIGGER source 5: the first cycle, from the third after the arm's
// request, in which a unit of the set reports a CRC mismatch. Strobes are given
// by the cycle of their event 0x10, and the trigger fires one cycle later.
class CrcSetTrigger {
 public:
  void arm(uint64_t request_cycle, uint16_t set);
  void strobe(uint64_t cycle, uint16_t units);
  bool triggered() const { return triggered_; }
  uint64_t trigger_cycle() const { return trigger_cycle_; }
  uint16_t units() const { return units_; }
  uint16_t set() const { return set_; }

 private:
  bool armed_ = false;
  uint64_t first_counted_ = 0;
  uint16_t set_ = 0;
  bool triggered_ = false;
  uint64_t trigger_cycle_ = 0;
  uint16_t units_ = 0;
};

}  // namespace moreen
