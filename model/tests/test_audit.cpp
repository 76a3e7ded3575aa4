#include <vector>

#include "harness.hpp"
#include "moreen/audit.hpp"

using namespace moreen;

namespace {

// every commit up to `until`, each taken with the entry the model gives
std::vector<AuditCommit> run_until(SlotAudit& audit, uint64_t until) {
  std::vector<AuditCommit> commits;
  AuditCommit commit;
  while (audit.next_commit(until, commit)) {
    audit.apply_commit(commit, commit.entry);
    commits.push_back(commit);
  }
  return commits;
}

std::vector<uint64_t> logged_units(SlotAudit& audit, uint64_t until) {
  std::vector<uint64_t> units;
  AuditCommit commit;
  while (audit.next_commit(until, commit)) {
    if (commit.entry != audit.entry(commit.unit)) units.push_back(commit.unit);
    audit.apply_commit(commit, commit.entry);
  }
  return units;
}

}  // namespace

TEST_CASE(audit_required_count) {
  std::vector<uint64_t> counts;
  for (uint32_t pbn : {0u, 1u, 20u, 21u, 400u, 1260u, 1261u, 65535u}) counts.push_back(required_slots(pbn));
  CHECK_EQ(counts, test::vector_hex_all("audit_required_0_1_20_21_400_1260_1261_65535"));
}

TEST_CASE(audit_verdict_order) {
  CHECK_EQ(audit_judge(0, 0, true, 5).state_word(), 0u);
  CHECK(audit_judge(7, 20, true, 0).verdict == AuditVerdict::held);
  CHECK_EQ(audit_judge(7, 20, true, 0).allocated, 20u);
  CHECK(audit_judge(7, 20, false, 0).verdict == AuditVerdict::no_pbn);
  CHECK(audit_judge(7, 12, false, 20).verdict == AuditVerdict::under);
  CHECK(audit_judge(7, 21, false, 20).verdict == AuditVerdict::over);
  CHECK(audit_judge(7, 20, false, 20).verdict == AuditVerdict::match);
  CHECK(audit_judge(7, 63, false, required_slots(1300)).verdict == AuditVerdict::under);
  CHECK_EQ(audit_event_data(3, audit_judge(9, 12, false, 20)), test::vector_hex("audit_event_unit3_under_12_of_20"));
  CHECK(AuditEntry::from_state_word(0x140C03) == audit_judge(9, 12, false, 20));
}

// the first walk after a core reset starts 90,000 x AUDIT_SETTLE cycles after the sweep
TEST_CASE(audit_walk_timing) {
  SlotAudit audit;
  audit.core_reset();
  audit.settle(10, 1, 64);
  audit.unit_state(20, 0, 5, 4);
  auto commits = run_until(audit, 200000);
  std::vector<uint64_t> times = {commits.at(0).reach, commits.at(1).reach, commits.at(15).time, commits.at(16).reach};
  CHECK_EQ(times, test::vector_hex_all("audit_walk_after_reset_settle1"));
  CHECK_EQ(commits.size(), 32u);
  CHECK(commits.at(0).entry.verdict == AuditVerdict::no_pbn);
  CHECK_EQ(audit.errors(), 1u);
}

TEST_CASE(audit_settle_zero_stops_walks) {
  SlotAudit audit;
  audit.core_reset();
  audit.unit_state(5, 0, 5, 4);
  audit.settle(10, 0, 12);
  CHECK_EQ(run_until(audit, 10000000).size(), 0u);
  CHECK_EQ(audit.entry(0).state_word(), 0u);
}

// a change in mid-walk: the reached units keep their commits and the next walk covers all
TEST_CASE(audit_change_in_mid_walk) {
  SlotAudit audit;
  audit.core_reset();
  audit.settle(0, 1, 64);
  audit.unit_state(1, 2, 8, 3);
  audit.unit_state(1, 12, 9, 3);
  audit.store_write(2, 8, 80, 2);
  audit.store_write(3, 9, 80, 3);
  uint64_t walk = 3 + 90000;
  auto first = logged_units(audit, walk + 256 * 8);
  audit.store_write(walk + 256 * 8 + 100, 8, 60, walk + 256 * 8 + 102);
  CHECK_EQ(first, std::vector<uint64_t>({2}));
  CHECK(audit.entry(2).verdict == AuditVerdict::under);
  CHECK(audit.entry(12).verdict == AuditVerdict::none);
  auto second = logged_units(audit, walk + 256 * 8 + 102 + 90000 + 4000);
  CHECK_EQ(second, std::vector<uint64_t>({2, 12}));
  CHECK(audit.entry(2).verdict == AuditVerdict::match);
  CHECK(audit.entry(12).verdict == AuditVerdict::under);
  CHECK_EQ(audit.errors(), 2u);
}

// a standing error is counted once, and a statistics clear leaves the entries
TEST_CASE(audit_counting_once) {
  SlotAudit audit;
  audit.core_reset();
  audit.settle(0, 1, 64);
  audit.unit_state(1, 0, 4, 30);
  run_until(audit, 1000000);
  CHECK_EQ(audit.errors(), 1u);
  audit.clear_counters(1000001);
  audit.snapshot(1000002);
  run_until(audit, 1100000);
  CHECK_EQ(audit.errors_snapshot(), 0u);
  CHECK(audit.entry(0).verdict == AuditVerdict::no_pbn);
  audit.store_write(1100000, 4, 620, 1100003);
  run_until(audit, 1200000);
  CHECK(audit.entry(0).verdict == AuditVerdict::under);
  CHECK_EQ(audit.errors(), 1u);
}

// a stale required count must not survive a core reset
TEST_CASE(audit_core_reset_sweeps_store) {
  SlotAudit audit;
  audit.core_reset();
  audit.store_write(100, 1, 400, 101);
  CHECK_EQ(audit.required(1), 0u);
  run_until(audit, 200);
  CHECK_EQ(audit.required(1), 20u);
  audit.core_reset();
  audit.settle(0, 1, 65);
  audit.unit_state(500, 0, 1, 30);
  run_until(audit, 200000);
  CHECK(audit.entry(0).verdict == AuditVerdict::no_pbn);
  CHECK_EQ(audit.entry(0).allocated, 30u);
  audit.store_write(200000, 1, 600, 200001);
  run_until(audit, 300000);
  CHECK(audit.entry(0).verdict == AuditVerdict::match);
  audit.clear_store(300000);
  audit.sweep_end(300064);
  run_until(audit, 400000);
  CHECK(audit.entry(0).verdict == AuditVerdict::no_pbn);
  CHECK_EQ(audit.errors(), 2u);
}

// sixteen units under-allocated at once give sixteen events 256 cycles apart
TEST_CASE(audit_sixteen_events_paced) {
  SlotAudit audit;
  audit.core_reset();
  audit.settle(0, 1, 64);
  for (unsigned unit = 0; unit < 16; ++unit) {
    audit.unit_state(1, unit, unit + 1, 2);
    audit.store_write(2, unit + 1, 60, 2);
  }
  auto commits = run_until(audit, 100000);
  CHECK_EQ(commits.size(), 16u);
  bool paced = true;
  for (size_t i = 1; i < commits.size(); ++i) paced &= commits[i].time == commits[i - 1].time + 256;
  CHECK(paced);
  CHECK_EQ(audit.errors(), 16u);
}

// a change within three cycles after a reach may or may not be seen
TEST_CASE(audit_change_at_reach_is_ambiguous) {
  SlotAudit audit(1);
  audit.core_reset();
  audit.settle(0, 1, 64);
  audit.unit_state(1, 0, 4, 3);
  uint64_t reach = 64 + 90000;
  audit.store_write(reach + 2, 4, 60, reach + 2);
  AuditCommit commit;
  CHECK(audit.next_commit(reach + 10, commit));
  CHECK(commit.ambiguous);
  CHECK(commit.entry.verdict == AuditVerdict::no_pbn);
  CHECK(commit.alternative.verdict == AuditVerdict::match);
  audit.apply_commit(commit, commit.alternative);
  CHECK_EQ(audit.errors(), 0u);
}

TEST_CASE(audit_held_unit) {
  SlotAudit audit;
  audit.core_reset();
  audit.settle(0, 1, 64);
  audit.unit_state(1, 0, 1, 20);
  audit.store_write(2, 1, 400, 2);
  audit.store_write(200000, 1, 0, 200000);
  audit.hold_mask(200100, 1, 200101);
  run_until(audit, 300000);
  CHECK(audit.entry(0).verdict == AuditVerdict::held);
  CHECK_EQ(audit.entry(0).required, 0u);
  CHECK_EQ(audit.errors(), 0u);
}

TEST_CASE(crc_set_trigger_first_cycle) {
  CrcSetTrigger trigger;
  trigger.arm(100, 0x0013);
  trigger.strobe(102, 0x0001);
  trigger.strobe(103, 0x0004);
  CHECK(!trigger.triggered());
  trigger.strobe(104, 0x0003 | 0x0100);
  trigger.strobe(105, 0x0010);
  CHECK(trigger.triggered());
  CHECK_EQ(trigger.trigger_cycle(), 105u);
  CHECK_EQ(trigger.units(), 0x0003u);
  CrcSetTrigger empty;
  empty.arm(0, 0);
  empty.strobe(10, 0xFFFF);
  CHECK(!empty.triggered());
}
