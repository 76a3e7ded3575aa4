#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <exception>
#include <string>

#include "moreen/audit.hpp"

using namespace moreen;

void tb_bench_report(const std::exception& error, const char* where);

namespace {

struct Tapped {
  uint64_t time = 0;
  unsigned value = 0;
};

struct Checker {
  SlotAudit model{1};
  std::array<uint32_t, kAuditIds> pbn{};
  std::deque<Tapped> events;
  std::deque<Tapped> reaches;
  std::deque<uint64_t> causes;
  std::deque<uint64_t> history;
  std::deque<uint64_t> restarts;
  uint64_t failures = 0;
  uint64_t logged = 0;
  uint64_t counted = 0;
  uint64_t reaches_checked = 0;
  uint64_t restarts_checked = 0;
  uint64_t ambiguous_taken = 0;
  bool flip = false;
};

Checker checker;

void fail(const std::string& text) {
  ++checker.failures;
  if (checker.failures <= 30) std::printf("AUDIT ERROR %s\n", text.c_str());
  std::fflush(stdout);
}

std::string show(const AuditEntry& entry) {
  char text[64];
  std::snprintf(text, sizeof text, "verdict %u, %u of %u slots", static_cast<unsigned>(entry.verdict), entry.allocated,
                entry.required);
  return text;
}

// a restart needs a cause in the 3 cycles before it, and a cause a restart in the 3 cycles after it
void check_restarts(uint64_t until) {
  std::sort(checker.causes.begin(), checker.causes.end());
  while (!checker.causes.empty() && checker.causes.front() + 3 < until) {
    uint64_t cause = checker.causes.front();
    checker.causes.pop_front();
    checker.history.push_back(cause);
    bool found = false;
    for (uint64_t restart : checker.restarts) found |= restart >= cause && restart <= cause + 3;
    if (!found) fail("a change in cycle " + std::to_string(cause) + " restarted no settle within 3 cycles");
  }
  while (!checker.restarts.empty() && checker.restarts.front() + 8 < until) {
    uint64_t restart = checker.restarts.front();
    checker.restarts.pop_front();
    bool found = false;
    for (uint64_t cause : checker.history) found |= cause <= restart && cause + 3 >= restart;
    if (!found) fail("the settle restarted in cycle " + std::to_string(restart) + " with no change in the 3 cycles before");
    ++checker.restarts_checked;
  }
  while (checker.history.size() > 4096) checker.history.pop_front();
}

}  // namespace

extern "C" {

void tb_audit_core_reset() {
  checker.model.core_reset();
  checker.pbn.fill(0);
  checker.events.clear();
  checker.reaches.clear();
  checker.causes.clear();
  checker.history.clear();
  checker.restarts.clear();
}

// the PBN that the next store write of the ID carries
void tb_audit_plant_error() { checker.flip = true; }

void tb_audit_expect_pbn(int id, int pbn) { checker.pbn.at(static_cast<size_t>(id & 63)) = static_cast<uint32_t>(pbn); }

void tb_audit_store(long long time, int id, int required) {
  try {
    uint32_t pbn = checker.pbn.at(static_cast<size_t>(id & 63));
    if (static_cast<unsigned>(required) != required_slots(pbn))
      fail("store write of ID " + std::to_string(id) + " with required count " + std::to_string(required) + ", PBN " +
           std::to_string(pbn) + " needs " + std::to_string(required_slots(pbn)));
    checker.model.store_value(static_cast<uint64_t>(time), static_cast<unsigned>(id), pbn);
    checker.causes.push_back(static_cast<uint64_t>(time));
  } catch (const std::exception& error) {
    tb_bench_report(error, "tb_audit_store");
  }
}

// the first write of a sweep after CLEAR_PAYLOAD_ID_TABLE, itself a store write
void tb_audit_clear_store(long long time) {
  checker.model.clear_store(static_cast<uint64_t>(time));
  checker.causes.push_back(static_cast<uint64_t>(time));
}

// the last write of a sweep
void tb_audit_sweep_end(long long time) { checker.causes.push_back(static_cast<uint64_t>(time)); }

void tb_audit_unit(long long time, int unit, int id, int count) {
  try {
    checker.model.unit_state(static_cast<uint64_t>(time), static_cast<unsigned>(unit), static_cast<unsigned>(id),
                             static_cast<unsigned>(count));
  } catch (const std::exception& error) {
    tb_bench_report(error, "tb_audit_unit");
  }
}

void tb_audit_switch(long long time) { checker.causes.push_back(static_cast<uint64_t>(time)); }

void tb_audit_hold(long long time, int mask) {
  checker.model.hold_value(static_cast<uint64_t>(time), static_cast<uint16_t>(mask));
  checker.causes.push_back(static_cast<uint64_t>(time));
}

void tb_audit_settle(long long time, int milliseconds) {
  checker.model.settle_value(static_cast<uint64_t>(time), static_cast<unsigned>(milliseconds));
  checker.causes.push_back(static_cast<uint64_t>(time));
}

void tb_audit_restart(long long time) {
  checker.model.restart(static_cast<uint64_t>(time));
  checker.restarts.push_back(static_cast<uint64_t>(time));
}

void tb_audit_snapshot(long long time) { checker.model.snapshot(static_cast<uint64_t>(time)); }

void tb_audit_clear_counters(long long time) { checker.model.clear_counters(static_cast<uint64_t>(time)); }

void tb_audit_reach(long long time, int unit) {
  checker.reaches.push_back({static_cast<uint64_t>(time), static_cast<unsigned>(unit)});
}

// an entry of code 0x15 as read from the log
void tb_audit_event(long long time, int data) {
  checker.events.push_back({static_cast<uint64_t>(time), static_cast<unsigned>(data) & 0xFFFFFFu});
}

// every commit up to `until` against the reaches and the events seen
int tb_audit_check(long long until_signed) {
  try {
    uint64_t until = static_cast<uint64_t>(until_signed);
    AuditCommit commit;
    while (checker.model.next_commit(until, commit)) {
      // the walk's own reach strobe
      while (!checker.reaches.empty() && checker.reaches.front().time < commit.reach) {
        fail("unit " + std::to_string(checker.reaches.front().value) + " reached in cycle " +
             std::to_string(checker.reaches.front().time) + ", which no walk predicts");
        checker.reaches.pop_front();
      }
      if (!checker.reaches.empty() && checker.reaches.front().time == commit.reach &&
          checker.reaches.front().value == commit.unit) {
        checker.reaches.pop_front();
        ++checker.reaches_checked;
      } else {
        fail("unit " + std::to_string(commit.unit) + " is due in cycle " + std::to_string(commit.reach) +
             " but was not reached then");
      }
      if (commit.unit == kAuditUnits - 1) checker.causes.push_back(commit.reach + 1);

      // the log entry of the commit, if the entry changed
      const AuditEntry last = checker.model.entry(commit.unit);
      if (checker.flip && commit.entry != last) {
        // planted error: the first change that the model predicts is altered
        commit.entry.allocated ^= 1;
        commit.ambiguous = false;
        checker.flip = false;
      }
      AuditEntry chosen = commit.entry;
      bool seen = !checker.events.empty() && checker.events.front().time == commit.time &&
                  (checker.events.front().value & 15u) == commit.unit;
      if (seen) {
        uint32_t data = checker.events.front().value;
        checker.events.pop_front();
        AuditEntry logged = AuditEntry::from_state_word(((data >> 4) & 7u) | (data & 0x7F3F00u));
        if (logged == commit.entry && logged != last) {
        } else if (commit.ambiguous && logged == commit.alternative && logged != last) {
          chosen = commit.alternative;
          ++checker.ambiguous_taken;
        } else {
          fail("unit " + std::to_string(commit.unit) + " logged " + show(logged) + " at " + std::to_string(commit.time) +
               ", the model gives " + show(commit.entry) + " after " + show(last));
        }
        ++checker.logged;
      } else if (commit.entry != last) {
        if (commit.ambiguous && commit.alternative == last) {
          chosen = commit.alternative;
          ++checker.ambiguous_taken;
        } else {
          fail("unit " + std::to_string(commit.unit) + " committed at " + std::to_string(commit.time) +
               " with no event, the model gives " + show(commit.entry) + " after " + show(last));
        }
      }
      if (chosen != last && chosen.error()) ++checker.counted;
      checker.model.apply_commit(commit, chosen);
    }
    while (!checker.events.empty() && checker.events.front().time <= until) {
      fail("event 0x15 with data " + std::to_string(checker.events.front().value) + " at " +
           std::to_string(checker.events.front().time) + ", which no commit predicts");
      checker.events.pop_front();
    }
    while (!checker.reaches.empty() && checker.reaches.front().time + 8 <= until) {
      fail("unit " + std::to_string(checker.reaches.front().value) + " reached in cycle " +
           std::to_string(checker.reaches.front().time) + ", which no walk predicts");
      checker.reaches.pop_front();
    }
    check_restarts(until);
  } catch (const std::exception& error) {
    tb_bench_report(error, "tb_audit_check");
  }
  return static_cast<int>(checker.failures);
}

int tb_audit_entry(int unit) { return static_cast<int>(checker.model.entry(static_cast<unsigned>(unit & 15)).state_word()); }

long long tb_audit_errors(int snapshot) {
  return static_cast<long long>(snapshot ? checker.model.errors_snapshot() : checker.model.errors());
}

long long tb_audit_next_reach() {
  uint64_t reach = checker.model.next_reach();
  return reach == UINT64_MAX ? -1 : static_cast<long long>(reach);
}

long long tb_audit_walk_end() {
  uint64_t end = checker.model.walk_end();
  return end == UINT64_MAX ? -1 : static_cast<long long>(end);
}

int tb_audit_settle_ms() { return static_cast<int>(checker.model.settle_ms()); }

int tb_audit_required(int pbn) { return static_cast<int>(required_slots(static_cast<uint32_t>(pbn))); }

void tb_audit_summary(long long* walks, long long* commits, long long* logged, long long* counted, long long* reaches,
                      long long* restarts, long long* ambiguous) {
  *walks = static_cast<long long>(checker.model.walks_started());
  *commits = static_cast<long long>(checker.model.commits());
  *logged = static_cast<long long>(checker.logged);
  *counted = static_cast<long long>(checker.counted);
  *reaches = static_cast<long long>(checker.reaches_checked);
  *restarts = static_cast<long long>(checker.restarts_checked);
  *ambiguous = static_cast<long long>(checker.model.ambiguous_commits());
}

}  // extern "C"
