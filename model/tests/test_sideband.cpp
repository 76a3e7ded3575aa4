#include <algorithm>

#include "harness.hpp"
#include "moreen/sideband.hpp"

using namespace moreen;

namespace {

std::vector<DecodedFrame> decode(const std::vector<uint8_t>& half_cells, unsigned samples_per_half_cell) {
  SidebandDecoder decoder(samples_per_half_cell);
  std::vector<DecodedFrame> frames;
  for (int idle = 0; idle < 8; ++idle)
    for (unsigned s = 0; s < samples_per_half_cell; ++s) decoder.push(0);
  for (uint8_t level : half_cells)
    for (unsigned s = 0; s < samples_per_half_cell; ++s) decoder.push(level);
  for (int idle = 0; idle < 8; ++idle)
    for (unsigned s = 0; s < samples_per_half_cell; ++s) decoder.push(0);
  while (decoder.has_frame()) frames.push_back(decoder.pop());
  return frames;
}

std::vector<uint64_t> widen(const std::vector<uint8_t>& bytes) { return {bytes.begin(), bytes.end()}; }

}  // namespace

TEST_CASE(manchester_one_byte) {
  CHECK_EQ(widen(manchester_half_cells({0xA5})), test::vector_hex_all("manchester_A5"));
}

TEST_CASE(sideband_status_frame_bytes) {
  SidebandFrame frame = output_status_frame(true, true, 2);
  CHECK_EQ(widen(frame_bytes(frame)), test::vector_hex_all("sideband_status_a1_h1_irq2_bytes"));
}

TEST_CASE(sideband_round_trip) {
  SidebandFrame frame;
  frame.header = output_header(false, true, 3, kOutputAuxReply);
  for (int i = 0; i < 20; ++i) frame.payload.push_back(static_cast<uint8_t>(i * 37 + 1));
  auto levels = manchester_half_cells(frame_bytes(frame));
  for (unsigned rate : {1u, 4u, 7u}) {
    auto frames = decode(levels, rate);
    CHECK_EQ(frames.size(), 1u);
    CHECK(output_frame_good(frames[0]));
    CHECK_EQ(widen(frames[0].frame.payload), widen(frame.payload));
    CHECK_EQ(frames[0].frame.header, frame.header);
  }
  levels[40] ^= 1;
  levels[41] ^= 1;
  auto frames = decode(levels, 4);
  CHECK_EQ(frames.size(), 1u);
  CHECK(!frames[0].check_ok);
}

TEST_CASE(sideband_encoder_gap_and_drift) {
  SidebandEncoder encoder;
  encoder.queue(output_status_frame(true, false, 0));
  encoder.queue(input_status_frame(true, true, 0x0F));
  std::vector<uint8_t> levels;
  while (!encoder.idle() || levels.size() < 200) levels.push_back(encoder.next_half_cell());
  SidebandDecoder decoder(4);
  // a receiver clock 2 % slow against the line
  double position = 0;
  for (size_t sample = 0; position < levels.size(); ++sample) {
    decoder.push(levels[static_cast<size_t>(position)]);
    position += 1.02 / 4;
  }
  std::vector<DecodedFrame> frames;
  while (decoder.has_frame()) frames.push_back(decoder.pop());
  CHECK_EQ(frames.size(), 2u);
  CHECK(output_frame_good(frames[0]));
  CHECK(input_frame_good(frames[1]));
  CHECK_EQ(frames[1].frame.payload.size(), 1u);
}

TEST_CASE(front_end_latching_rule) {
  MstSource source;
  FrontEnd front_end(FrontEndConfig(), source);
  FrontEndSideband sideband(&front_end);
  auto deliver = [&](const SidebandFrame& frame, bool damage) {
    auto levels = manchester_half_cells(frame_bytes(frame));
    if (damage) {
      levels[50] ^= 1;
      levels[51] ^= 1;
    }
    auto frames = decode(levels, 4);
    return frames.size() == 1 && sideband.receive(frames[0]);
  };
  CHECK(deliver(output_status_frame(true, true, 0), false));
  CHECK(front_end.latched_aligned());
  CHECK(!deliver(output_status_frame(false, true, 1), true));
  CHECK(front_end.latched_aligned());
  CHECK_EQ(sideband.irq_pulses(), 0u);
  CHECK(deliver(output_status_frame(true, true, 1), false));
  CHECK(deliver(output_status_frame(true, true, 1), false));
  CHECK_EQ(sideband.irq_pulses(), 1u);

  // hpd must be 1 in both frames, so a core reset that drops hpd and the count starts no pulse
  CHECK(deliver(output_status_frame(true, false, 3), false));
  CHECK(deliver(output_status_frame(false, false, 0), false));
  CHECK(deliver(output_status_frame(false, true, 1), false));
  CHECK_EQ(sideband.irq_pulses(), 1u);
  CHECK(deliver(output_status_frame(true, true, 2), false));
  CHECK_EQ(sideband.irq_pulses(), 2u);
  CHECK(deliver(output_status_frame(true, false, 2), false));
  CHECK(!sideband.hpd());
  SidebandFrame reserved = output_status_frame(false, false, 3);
  reserved.header |= 0x20;
  CHECK(!deliver(reserved, false));
  CHECK(front_end.latched_aligned());
  CHECK_EQ(sideband.frames_discarded(), 2u);
}

namespace {

struct InputLink {
  SidebandDecoder decoder{1};
  std::vector<DecodedFrame> frames;

  void run(FrontEndSideband& sideband, int half_cells) {
    for (int half = 0; half < half_cells; ++half) {
      decoder.push(sideband.next_half_cell());
      while (decoder.has_frame()) frames.push_back(decoder.pop());
    }
  }
};

DecodedFrame reply_frame(unsigned irq_count) {
  DecodedFrame decoded;
  decoded.frame.header = output_header(true, true, irq_count, kOutputAuxReply);
  decoded.frame.payload = aux_reply_payload(AuxReply());
  decoded.length = static_cast<unsigned>(decoded.frame.payload.size());
  decoded.complete = decoded.check_ok = true;
  return decoded;
}

}  // namespace

TEST_CASE(front_end_status_cadence) {
  MstSource source;
  FrontEnd front_end(FrontEndConfig(), source);
  FrontEndSideband sideband(&front_end);
  InputLink link;
  link.run(sideband, 3000);
  sideband.queue_aux_request(std::vector<uint8_t>(20, 0xA5));
  link.run(sideband, 5000);

  // a frame starts no later than 20 us (450 half cells) after the end of the one before, a status frame at that limit
  bool good = true;
  uint64_t status_frames = 0;
  uint64_t status_at_limit = 0;
  uint64_t longest = 0;
  for (size_t i = 1; i < link.frames.size(); ++i) {
    const DecodedFrame& frame = link.frames[i];
    good &= input_frame_good(frame);
    uint64_t gap = frame.first_sample - link.frames[i - 1].last_sample - 2;
    longest = std::max(longest, gap);
    if ((frame.frame.header & 7u) != kInputStatus) continue;
    ++status_frames;
    status_at_limit += gap == kStatusIdleHalfCells;
  }
  CHECK(good);
  CHECK(status_frames >= 8);
  CHECK_EQ(status_at_limit, status_frames);
  CHECK_EQ(longest, kStatusIdleHalfCells);
  CHECK(sideband.sent().front().header & 0x08u);
}

TEST_CASE(front_end_aux_toggle_and_repeat) {
  CHECK_EQ(input_header(kInputAuxRequest, true, false, true), test::vector_hex("input_header_aux_training_toggle"));
  MstSource source;
  FrontEnd front_end(FrontEndConfig(), source);
  FrontEndSideband sideband(&front_end);
  InputLink link;
  link.run(sideband, 200);
  std::vector<uint8_t> first = {0x90, 0x00, 0x00, 0x00};
  std::vector<uint8_t> second = {0x80, 0x01, 0xC2, 0x00, 0x05};
  sideband.queue_aux_request(first);
  sideband.queue_aux_request(second);

  // no reply: the first request alone is repeated, same toggle, after the time-out
  link.run(sideband, 2400);
  std::vector<const DecodedFrame*> requests;
  for (const auto& frame : link.frames)
    if ((frame.frame.header & 7u) == kInputAuxRequest) requests.push_back(&frame);
  CHECK_EQ(requests.size(), 3u);
  CHECK_EQ(sideband.aux_repeats(), 2u);
  bool same = true;
  for (const auto* request : requests)
    same &= request->frame.payload == first && (request->frame.header & 0x20u) == 0 && input_frame_good(*request);
  CHECK(same);
  if (requests.size() >= 2) {
    uint64_t wait = requests[1]->first_sample - requests[0]->last_sample - 2;
    CHECK(wait >= kAuxReplyTimeoutHalfCells && wait < kAuxReplyTimeoutHalfCells + 4);
    CHECK(wait * 1e6 / 22.5e6 > 31.47);
  }

  // a good reply inverts the toggle and lets the next request go
  CHECK(sideband.receive(reply_frame(0)));
  CHECK(sideband.aux_toggle());
  CHECK_EQ(sideband.aux_queued(), 1u);
  size_t before = link.frames.size();
  link.run(sideband, 600);
  bool next = false;
  for (size_t i = before; i < link.frames.size(); ++i)
    next |= link.frames[i].frame.payload == second && (link.frames[i].frame.header & 0x20u) != 0;
  CHECK(next);
  CHECK(sideband.receive(reply_frame(0)));
  CHECK(!sideband.aux_toggle());
  CHECK_EQ(sideband.aux_queued(), 0u);
  CHECK(!sideband.aux_outstanding());
  CHECK_EQ(sideband.aux_replies(), 2u);
}

TEST_CASE(sideband_status_length_rule) {
  auto decoded = [](const SidebandFrame& frame) {
    DecodedFrame result;
    result.frame = frame;
    result.length = static_cast<unsigned>(frame.payload.size());
    result.complete = result.check_ok = true;
    return result;
  };
  SidebandFrame output = output_status_frame(true, true, 1);
  CHECK(output_frame_good(decoded(output)));
  output.payload.push_back(0x00);
  CHECK(!output_frame_good(decoded(output)));
  output.header = output_header(true, true, 1, kOutputAuxReply);
  CHECK(output_frame_good(decoded(output)));

  SidebandFrame input = input_status_frame(false, true, 0x0F);
  CHECK(input_frame_good(decoded(input)));
  input.payload.push_back(0x00);
  CHECK(!input_frame_good(decoded(input)));
  input.payload.clear();
  CHECK(!input_frame_good(decoded(input)));
  input.header = input_header(kInputAuxRequest, false, true);
  input.payload = {0x90, 0x00, 0x00};
  CHECK(input_frame_good(decoded(input)));

  FrontEndSideband sideband;
  output = output_status_frame(true, true, 0);
  output.payload.push_back(0x00);
  CHECK(!sideband.receive(decoded(output)));
  CHECK(!sideband.aligned());
}

TEST_CASE(output_idle_gap_monitor) {
  SidebandEncoder encoder;
  SidebandDecoder decoder(4);
  OutputLinkMonitor monitor(4);
  std::vector<bool> on_time;
  auto run = [&](unsigned half_cells) {
    for (unsigned half = 0; half < half_cells; ++half) {
      uint8_t level = encoder.next_half_cell();
      for (int s = 0; s < 4; ++s) decoder.push(level);
      while (decoder.has_frame()) on_time.push_back(monitor.add(decoder.pop()));
    }
  };
  encoder.queue(output_status_frame(true, false, 0));
  run(80 + kStatusIdleHalfCells);
  encoder.queue(output_status_frame(true, false, 0));
  run(80 + kStatusIdleHalfCells + 12);
  encoder.queue(output_status_frame(true, false, 0));
  run(200);
  CHECK_EQ(on_time.size(), 3u);
  CHECK(on_time[1]);
  CHECK(!on_time[2]);
  CHECK_EQ(monitor.late_frames(), 1u);
}

TEST_CASE(aux_payloads_and_irq_riding) {
  AuxRequest write;
  write.command = kAuxNativeWrite;
  write.address = 0x001C2;
  write.length = 1;
  write.data = {0x05};
  CHECK_EQ(widen(aux_request_payload(write)), test::vector_hex_all("aux_write_1c2_05"));
  AuxRequest read = parse_aux_request({0x90, 0x02, 0x00, 0x0F});
  CHECK_EQ(read.command, kAuxNativeRead);
  CHECK_EQ(read.address, 0x00200u);
  CHECK_EQ(read.length, 16u);
  AuxReply reply = parse_aux_reply({0x40, 0x12});
  CHECK_EQ(reply.i2c, kAuxNack);
  CHECK_EQ(reply.native, kAuxAck);
  CHECK_EQ(reply.data.size(), 1u);

  FrontEndSideband sideband;
  auto frame_with = [](unsigned irq_count) {
    DecodedFrame decoded;
    decoded.frame = output_status_frame(true, true, irq_count);
    decoded.complete = decoded.check_ok = true;
    return decoded;
  };
  CHECK(sideband.receive(frame_with(0), 0.0));
  CHECK(sideband.receive(frame_with(1), 10.0));
  CHECK(sideband.receive(frame_with(2), 400.0));
  CHECK(sideband.receive(frame_with(3), 770.0));
  CHECK_EQ(sideband.irq_changes(), 3u);
  CHECK_EQ(sideband.irq_pulses(), 2u);
}
