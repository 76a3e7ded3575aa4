#include "moreen/audit.hpp"

#include <limits>
#include <stdexcept>

namespace moreen {

uint32_t AuditEntry::state_word() const {
  return static_cast<uint32_t>(verdict) | (allocated & 63u) << 8 | (required & 127u) << 16;
}

AuditEntry AuditEntry::from_state_word(uint32_t word) {
  AuditEntry entry;
  entry.verdict = static_cast<AuditVerdict>(word & 7u);
  entry.allocated = (word >> 8) & 63u;
  entry.required = (word >> 16) & 127u;
  return entry;
}

unsigned required_slots(uint32_t pbn) {
  if (pbn == 0) return 0;
  if (pbn > 1260) return 64;
  return (pbn + 19) / 20;
}

AuditEntry audit_judge(unsigned id, unsigned count, bool held, unsigned required) {
  AuditEntry entry;
  if (id == 0) return entry;
  entry.allocated = count;
  entry.required = required;
  if (held)
    entry.verdict = AuditVerdict::held;
  else if (required == 0)
    entry.verdict = AuditVerdict::no_pbn;
  else if (count < required)
    entry.verdict = AuditVerdict::under;
  else if (count > required)
    entry.verdict = AuditVerdict::over;
  else
    entry.verdict = AuditVerdict::match;
  return entry;
}

uint32_t audit_event_data(unsigned unit, const AuditEntry& entry) {
  return (unit & 15u) | static_cast<uint32_t>(entry.verdict) << 4 | (entry.allocated & 63u) << 8 |
         (entry.required & 127u) << 16;
}

SlotAudit::SlotAudit(unsigned sample_delay) : sample_delay_(sample_delay) {
  if (sample_delay > 3) throw std::invalid_argument("audit sample delay beyond the three cycles allowed");
}

void SlotAudit::push(const Input& input) {
  // inputs arrive nearly in order; a restart may lie a few cycles after a later input
  auto at = inputs_.end();
  while (at != inputs_.begin() && (at - 1)->cycle > input.cycle) --at;
  inputs_.insert(at, input);
  if (input.cycle > last_input_) last_input_ = input.cycle;
}

void SlotAudit::core_reset() {
  inputs_.clear();
  state_ = State{};
  entries_.fill(AuditEntry{});
  settle_ms_ = kAuditSettleDefault;
  walk_due_ = false;
  next_unit_ = 0;
  errors_ = 0;
  snapshot_ = 0;
  last_input_ = 0;
}

void SlotAudit::sweep_end(uint64_t restart) { push({restart, Kind::restart, 0, 0, 0}); }

void SlotAudit::clear_store(uint64_t cycle) { push({cycle, Kind::clear_store, 0, 0, 0}); }

void SlotAudit::restart(uint64_t cycle) { push({cycle, Kind::restart, 0, 0, 0}); }

void SlotAudit::store_value(uint64_t cycle, unsigned id, uint32_t pbn) {
  if (id == 0 || id >= kAuditIds) throw std::invalid_argument("store write of an ID outside 1 to 63");
  push({cycle, Kind::store, id, required_slots(pbn), 0});
}

void SlotAudit::hold_value(uint64_t cycle, uint16_t mask) { push({cycle, Kind::hold, 0, mask, 0}); }

void SlotAudit::settle_value(uint64_t cycle, unsigned milliseconds) {
  push({cycle, Kind::settle, milliseconds & 0xFFFu, 0, 0});
}

void SlotAudit::store_write(uint64_t cycle, unsigned id, uint32_t pbn, uint64_t restart) {
  store_value(cycle, id, pbn);
  push({restart, Kind::restart, 0, 0, 0});
}

void SlotAudit::unit_state(uint64_t cycle, unsigned unit, unsigned id, unsigned count) {
  if (unit >= kAuditUnits || id >= kAuditIds || count > 63) throw std::invalid_argument("unit state out of range");
  push({cycle, Kind::unit, unit, id, count});
}

void SlotAudit::table_switch(uint64_t restart) { push({restart, Kind::restart, 0, 0, 0}); }

void SlotAudit::hold_mask(uint64_t cycle, uint16_t mask, uint64_t restart) {
  hold_value(cycle, mask);
  push({restart, Kind::restart, 0, 0, 0});
}

void SlotAudit::settle(uint64_t cycle, unsigned milliseconds, uint64_t restart) {
  settle_value(cycle, milliseconds);
  push({restart, Kind::restart, 0, 0, 0});
}

void SlotAudit::snapshot(uint64_t cycle) { push({cycle, Kind::snapshot, 0, 0, 0}); }

void SlotAudit::clear_counters(uint64_t cycle) { push({cycle, Kind::clear_counters, 0, 0, 0}); }

void SlotAudit::schedule(uint64_t restart) {
  walk_due_ = settle_ms_ != 0;
  walk_start_ = restart + kAuditCyclesPerMs * settle_ms_;
  next_unit_ = 0;
}

void SlotAudit::apply(const Input& input) {
  switch (input.kind) {
    case Kind::restart:
      schedule(input.cycle);
      break;
    case Kind::clear_store:
      state_.store.fill(0);
      break;
    case Kind::store:
      state_.store[input.a] = static_cast<uint8_t>(input.b);
      break;
    case Kind::unit:
      state_.id[input.a] = static_cast<uint8_t>(input.b);
      state_.count[input.a] = static_cast<uint8_t>(input.c);
      break;
    case Kind::hold:
      state_.hold = static_cast<uint16_t>(input.b);
      break;
    case Kind::settle:
      settle_ms_ = input.a;
      break;
    case Kind::snapshot:
      snapshot_ = errors_;
      break;
    case Kind::clear_counters:
      errors_ = 0;
      break;
  }
  store_ = state_.store;
}

AuditEntry SlotAudit::judge_unit(const State& state, unsigned unit) const {
  unsigned id = state.id[unit];
  return audit_judge(id, state.count[unit], (state.hold >> unit) & 1u, id ? state.store[id] : 0);
}

uint64_t SlotAudit::next_reach() const {
  return walk_due_ ? walk_start_ + kAuditUnitPace * next_unit_ : std::numeric_limits<uint64_t>::max();
}

uint64_t SlotAudit::walk_end() const {
  return walk_due_ ? walk_start_ + kAuditUnitPace * (kAuditUnits - 1) + kAuditCommitDelay
                   : std::numeric_limits<uint64_t>::max();
}

bool SlotAudit::next_commit(uint64_t until, AuditCommit& commit) {
  while (true) {
    uint64_t reach = next_reach();

    // every input up to the reach, restarts included, so a restart in the
    // reach cycle abandons the unit
    if (!inputs_.empty() && inputs_.front().cycle <= reach && inputs_.front().cycle <= until) {
      apply(inputs_.front());
      inputs_.pop_front();
      continue;
    }
    if (reach == std::numeric_limits<uint64_t>::max() || reach + kAuditCommitDelay > until) return false;

    // the state in the sample cycle, and at the two ends of the window
    unsigned unit = next_unit_;
    State late = state_, sampled = state_;
    for (const Input& input : inputs_) {
      if (input.cycle > reach + 3) break;
      switch (input.kind) {
        case Kind::clear_store: late.store.fill(0); break;
        case Kind::store: late.store[input.a] = static_cast<uint8_t>(input.b); break;
        case Kind::unit:
          late.id[input.a] = static_cast<uint8_t>(input.b);
          late.count[input.a] = static_cast<uint8_t>(input.c);
          break;
        case Kind::hold: late.hold = static_cast<uint16_t>(input.b); break;
        default: break;
      }
      if (input.cycle <= reach + sample_delay_) sampled = late;
    }
    AuditEntry early_entry = judge_unit(state_, unit);
    AuditEntry late_entry = judge_unit(late, unit);
    commit.reach = reach;
    commit.time = reach + kAuditCommitDelay;
    commit.unit = unit;
    commit.entry = judge_unit(sampled, unit);
    commit.ambiguous = early_entry != late_entry;
    commit.alternative = commit.entry == early_entry ? late_entry : early_entry;
    ambiguous_ += commit.ambiguous;
    ++commits_;
    if (unit == 0) ++walks_;

    // the settle restarts in the cycle after unit 15 is reached
    if (++next_unit_ == kAuditUnits) schedule(reach + 1);
    return true;
  }
}

void SlotAudit::apply_commit(const AuditCommit& commit, const AuditEntry& chosen) {
  if (chosen != commit.entry && !(commit.ambiguous && chosen == commit.alternative))
    throw std::invalid_argument("audit commit applied with an entry that the walk cannot give");
  AuditEntry& last = entries_.at(commit.unit);
  if (chosen == last) return;
  last = chosen;
  if (chosen.error()) ++errors_;
}

void CrcSetTrigger::arm(uint64_t request_cycle, uint16_t set) {
  armed_ = true;
  first_counted_ = request_cycle + 3;
  set_ = set;
  triggered_ = false;
  trigger_cycle_ = 0;
  units_ = 0;
}

void CrcSetTrigger::strobe(uint64_t cycle, uint16_t units) {
  if (!armed_ || triggered_ || cycle < first_counted_ || (units & set_) == 0) return;
  triggered_ = true;
  trigger_cycle_ = cycle + 1;
  units_ = units & set_;
}

}  // namespace moreen
