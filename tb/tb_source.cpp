#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <exception>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

#include "svdpi.h"

#include "moreen/model.hpp"

using namespace moreen;

FrontEnd* tb_bench_front_end();
void tb_bench_report(const std::exception& error, const char* where);

namespace {

// sideband message checks
uint8_t message_crc4(const std::vector<uint8_t>& nibbles) {
  uint8_t state = 0;
  for (uint8_t nibble : nibbles)
    for (int bit = 3; bit >= 0; --bit) {
      unsigned feedback = ((state >> 3) ^ (nibble >> bit)) & 1u;
      state = static_cast<uint8_t>((state << 1) & 0xFu);
      if (feedback) state ^= 0x3u;
    }
  return state;
}

uint8_t message_crc8(const uint8_t* data, size_t n) {
  uint8_t state = 0;
  for (size_t i = 0; i < n; ++i)
    for (int bit = 7; bit >= 0; --bit) {
      unsigned feedback = ((state >> 7) ^ (data[i] >> bit)) & 1u;
      state = static_cast<uint8_t>(state << 1);
      if (feedback) state ^= 0xD5u;
    }
  return state;
}

struct MessageHeader {
  unsigned lct = 1;
  unsigned lcr = 0;
  uint32_t rad = 0;  // hop h in bits 4h+3:4h
  bool broadcast = false;
  bool path = false;
  unsigned body_length = 0;
  bool somt = true;
  bool eomt = true;
  unsigned seqno = 0;
};

unsigned header_length(unsigned lct) { return 3 + lct / 2; }

std::vector<uint8_t> encode_header(const MessageHeader& h, bool spoil_crc) {
  std::vector<uint8_t> bytes(header_length(h.lct), 0);
  bytes[0] = static_cast<uint8_t>((h.lct << 4) | (h.lcr & 0xFu));
  for (unsigned hop = 0; hop + 1 < h.lct; ++hop) {
    uint8_t port = static_cast<uint8_t>((h.rad >> (4 * hop)) & 0xFu);
    bytes[1 + hop / 2] |= (hop % 2 == 0) ? static_cast<uint8_t>(port << 4) : port;
  }
  size_t n = bytes.size();
  bytes[n - 2] = static_cast<uint8_t>((h.broadcast ? 0x80u : 0u) | (h.path ? 0x40u : 0u) | (h.body_length & 0x3Fu));
  bytes[n - 1] = static_cast<uint8_t>((h.somt ? 0x80u : 0u) | (h.eomt ? 0x40u : 0u) | ((h.seqno & 1u) << 4));
  std::vector<uint8_t> nibbles;
  for (size_t i = 0; i + 1 < n; ++i) {
    nibbles.push_back(bytes[i] >> 4);
    nibbles.push_back(bytes[i] & 0xFu);
  }
  nibbles.push_back(bytes[n - 1] >> 4);
  uint8_t crc = message_crc4(nibbles);
  if (spoil_crc) crc ^= 0x5u;
  bytes[n - 1] |= crc;
  return bytes;
}

// chunks of at most 48 bytes, each with its own body CRC-8
std::vector<std::vector<uint8_t>> encode_message(MessageHeader h, const std::vector<uint8_t>& body, int spoil) {
  std::vector<std::vector<uint8_t>> chunks;
  size_t room = 48 - header_length(h.lct) - 1;
  size_t offset = 0;
  do {
    size_t part = std::min(room, body.size() - offset);
    h.somt = offset == 0;
    h.eomt = offset + part == body.size();
    h.body_length = static_cast<unsigned>(part + 1);
    std::vector<uint8_t> chunk = encode_header(h, spoil == 1);
    chunk.insert(chunk.end(), body.begin() + offset, body.begin() + offset + part);
    uint8_t crc = message_crc8(body.data() + offset, part);
    chunk.push_back(spoil == 2 ? static_cast<uint8_t>(crc ^ 0x21u) : crc);
    chunks.push_back(chunk);
    offset += part;
  } while (offset < body.size());
  return chunks;
}

// one AUX transaction as the source issues it and the front end forwards it
struct Transaction {
  AuxRequest request;
  bool decode = true;
  int64_t queued_ps = 0;
  int64_t issue_ps = -1;
  int64_t release_ps = -1;
  int64_t first_start_ps = -1;
  int64_t first_end_ps = -1;
  int64_t last_end_ps = -1;
  int64_t reply_start_ps = -1;
  int64_t reply_end_ps = -1;
  int64_t done_ps = -1;
  int sends = 0;
  int drop_replies = 0;
  AuxReply reply;
};

struct OutputRecord {
  int64_t start_ps;
  int64_t end_ps;
  int header;
  bool good;
  bool dropped;
  int payload;
  int check;
};

struct TopologyNode {
  int kind = 0;
  int ports = 0;
  int dpcd_revision = 0x12;
  int edid = 0xFF;
  std::array<uint8_t, 16> guid{};
  int pbn = 0;
  int sdp = 0;
  int parent = 0xFF;
  int parent_port = 0;
  bool plugged = true;
  std::array<uint8_t, 64> dpcd{};
};

struct Source {
  bool created = false;
  std::unique_ptr<FrontEndSideband> sideband;
  std::unique_ptr<SidebandDecoder> decoder;
  std::array<int64_t, 65536> sample_time{};
  int64_t half_ps = 44444;
  int64_t decode_ps = 20000000;
  int64_t forward_ps = 0;

  std::vector<Transaction> transactions;
  std::deque<int> waiting;
  int released = -1;
  int64_t last_done_ps = 0;

  // frames on the input pair
  size_t frames_sent = 0;
  uint64_t input_end_half_cell = 0;
  bool input_open = false;
  int input_owner = -1;

  // output pair
  std::vector<OutputRecord> outputs;
  int drop_next_change = 0;
  int drop_next_output = 0;
  std::vector<int64_t> pulse_ps;
  uint64_t stale_replies = 0;

  // messages
  std::vector<uint8_t> body;
  std::vector<uint8_t> chunk;
  std::vector<uint8_t> message;
  std::vector<uint8_t> stashed;
  std::vector<uint8_t> expected;
  std::vector<uint8_t> up_chunk;
  std::vector<uint8_t> up_body;
  std::vector<uint8_t> up_reply;
  MessageHeader last_header;

  // topology
  std::vector<TopologyNode> nodes;
  std::vector<std::array<uint8_t, 256>> edids;
  std::array<int, 64> allocated_pbn{};
  uint64_t seed = 1;
};

Source source;

void fail(const std::exception& error, const char* where) { tb_bench_report(error, where); }

uint64_t mix(uint64_t x) {
  x += 0x9E3779B97F4A7C15ull;
  x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
  x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
  return x ^ (x >> 31);
}

Transaction& transaction(int id) {
  if (id < 0 || id >= static_cast<int>(source.transactions.size())) throw std::out_of_range("no such AUX transaction");
  return source.transactions[static_cast<size_t>(id)];
}

// the next transaction leaves the source once the previous one has its reply
void schedule_next() {
  if (source.released >= 0 || source.waiting.empty()) return;
  Transaction& next = transaction(source.waiting.front());
  if (next.issue_ps < 0) {
    next.issue_ps = std::max(next.queued_ps, source.last_done_ps);
    next.release_ps = next.issue_ps + (next.decode ? source.decode_ps : 0);
  }
}

// topology
TopologyNode& node(int n) {
  if (n < 0 || n >= static_cast<int>(source.nodes.size()) || source.nodes[static_cast<size_t>(n)].kind == 0)
    throw std::out_of_range("topology: node " + std::to_string(n) + " is not described");
  return source.nodes[static_cast<size_t>(n)];
}

int child_at(int branch, int port) {
  for (size_t n = 0; n < source.nodes.size(); ++n) {
    const TopologyNode& candidate = source.nodes[n];
    if (candidate.kind != 0 && n != 0 && candidate.parent == branch && candidate.parent_port == port && candidate.plugged)
      return static_cast<int>(n);
  }
  return -1;
}

// node record port byte, as the firmware fills it
uint8_t port_byte(int branch, int port) {
  const TopologyNode& b = node(branch);
  if (port >= b.ports) return 0;
  if (port == 0) return static_cast<uint8_t>(0x80 | 0x40 | ((branch == 0 ? 1 : 2) << 3) | 0x04 | 0x02);
  int child = child_at(branch, port);
  if (child < 0) return 0x80;
  if (node(child).kind == 2) return static_cast<uint8_t>(0x80 | (2 << 3) | 0x04 | 0x02);
  return static_cast<uint8_t>(0x80 | (3 << 3) | 0x02);
}

std::vector<uint8_t> topology_memory() {
  std::vector<uint8_t> memory(8192, 0);
  for (size_t n = 0; n < source.nodes.size() && n < 32; ++n) {
    const TopologyNode& t = source.nodes[n];
    if (t.kind == 0) continue;
    uint8_t* record = &memory[64 * n];
    record[0] = static_cast<uint8_t>(t.kind);
    record[1] = static_cast<uint8_t>(t.kind == 2 ? t.ports : 0);
    record[2] = static_cast<uint8_t>(t.dpcd_revision);
    record[3] = static_cast<uint8_t>(t.edid);
    std::memcpy(record + 4, t.guid.data(), 16);
    record[20] = static_cast<uint8_t>(t.pbn >> 8);
    record[21] = static_cast<uint8_t>(t.pbn);
    record[22] = static_cast<uint8_t>(t.sdp);
    for (int p = 0; p < 15; ++p) {
      record[32 + 2 * p] = t.kind == 2 ? port_byte(static_cast<int>(n), p) : 0;
      int child = (t.kind == 2 && p > 0 && p < t.ports) ? child_at(static_cast<int>(n), p) : -1;
      record[33 + 2 * p] = static_cast<uint8_t>(child < 0 ? 0xFF : child);
    }
    std::memcpy(&memory[0x0800 + 64 * n], t.dpcd.data(), 64);
  }
  for (size_t e = 0; e < source.edids.size() && e < 16; ++e) std::memcpy(&memory[0x1000 + 256 * e], source.edids[e].data(), 256);
  return memory;
}

std::vector<uint8_t> topology_description() {
  size_t count = source.nodes.size();
  size_t edids = source.edids.size();
  size_t length = 16 + 96 * count + 256 * edids;
  std::vector<uint8_t> text(length, 0);
  text[0] = 'T';
  text[1] = 'O';
  text[2] = 'P';
  text[3] = 'O';
  text[4] = 1;
  text[5] = static_cast<uint8_t>(count);
  text[6] = static_cast<uint8_t>(edids);
  for (int i = 0; i < 4; ++i) text[8 + i] = static_cast<uint8_t>(length >> (8 * i));
  for (size_t n = 0; n < count; ++n) {
    const TopologyNode& t = source.nodes[n];
    uint8_t* entry = &text[16 + 32 * n];
    entry[0] = static_cast<uint8_t>(t.kind);
    entry[1] = static_cast<uint8_t>(t.kind == 2 ? t.ports : 0);
    entry[2] = static_cast<uint8_t>(t.dpcd_revision);
    entry[3] = static_cast<uint8_t>(t.edid);
    std::memcpy(entry + 4, t.guid.data(), 16);
    entry[20] = static_cast<uint8_t>(t.pbn);
    entry[21] = static_cast<uint8_t>(t.pbn >> 8);
    entry[22] = static_cast<uint8_t>(t.sdp);
    entry[23] = static_cast<uint8_t>(n == 0 ? 0xFF : t.parent);
    entry[24] = static_cast<uint8_t>(n == 0 ? 0 : t.parent_port);
    entry[25] = (n == 0 || t.plugged) ? 1 : 0;
    std::memcpy(&text[16 + 32 * count + 64 * n], t.dpcd.data(), 64);
  }
  for (size_t e = 0; e < edids; ++e) std::memcpy(&text[16 + 96 * count + 256 * e], source.edids[e].data(), 256);
  return text;
}

void push_guid(std::vector<uint8_t>& out, int n) {
  if (n < 0) {
    out.insert(out.end(), 16, 0);
    return;
  }
  out.insert(out.end(), node(n).guid.begin(), node(n).guid.end());
}

void push16(std::vector<uint8_t>& out, int value) {
  out.push_back(static_cast<uint8_t>(value >> 8));
  out.push_back(static_cast<uint8_t>(value));
}

int port_full_pbn(int branch, int port) {
  int child = child_at(branch, port);
  return child < 0 ? 0 : node(child).pbn;
}

int available_pbn() {
  int used = 0;
  for (int pbn : source.allocated_pbn) used += pbn;
  return node(0).pbn - used;
}

}  // namespace

extern "C" {

// source and front end on the sideband pairs
void tb_src_create(double half_cell_ps, double decode_us, double forward_us) {
  try {
    source.sideband = std::make_unique<FrontEndSideband>(tb_bench_front_end());
    source.decoder = std::make_unique<SidebandDecoder>(kCoreCyclesPerHalfCell);
    source.half_ps = static_cast<int64_t>(half_cell_ps);
    source.decode_ps = static_cast<int64_t>(decode_us * 1e6);
    source.forward_ps = static_cast<int64_t>(forward_us * 1e6);
    source.created = true;
  } catch (const std::exception& error) {
    fail(error, "tb_src_create");
  }
}

void tb_src_set_decode(double decode_us) { source.decode_ps = static_cast<int64_t>(decode_us * 1e6); }

// level of the input pair for the next half cell, which starts at time_ps
int tb_src_half_cell(long long time_ps) {
  try {
    if (!source.created) return 0;
    schedule_next();
    if (source.released < 0 && !source.waiting.empty()) {
      Transaction& next = transaction(source.waiting.front());
      if (time_ps >= next.release_ps) {
        source.released = source.waiting.front();
        source.waiting.pop_front();
        source.sideband->queue_aux_request(next.request);
      }
    }
    uint64_t now = source.sideband->half_cell();
    int level = source.sideband->next_half_cell();
    if (source.input_open && now >= source.input_end_half_cell) {
      if (source.input_owner >= 0) {
        Transaction& t = transaction(source.input_owner);
        if (t.first_end_ps < 0) t.first_end_ps = time_ps;
        t.last_end_ps = time_ps;
      }
      source.input_open = false;
    }
    const auto& sent = source.sideband->sent();
    if (sent.size() != source.frames_sent) {
      source.frames_sent = sent.size();
      const SidebandFrame& frame = sent.back();
      source.input_open = true;
      source.input_end_half_cell = now + 16 * frame_bytes(frame).size();
      source.input_owner = -1;
      if ((frame.header & 7u) == kInputAuxRequest) {
        if (source.released < 0) throw std::logic_error("input AUX request frame with no transaction released");
        Transaction& t = transaction(source.released);
        source.input_owner = source.released;
        if (t.first_start_ps < 0) t.first_start_ps = time_ps;
        ++t.sends;
      }
    }
    return level;
  } catch (const std::exception& error) {
    fail(error, "tb_src_half_cell");
    return 0;
  }
}

// output pair sample; returns the header of a completed frame, +256 when the
// front end took it, +512 when it was dropped on purpose, or -1
int tb_src_sample(int level, long long time_ps) {
  try {
    if (!source.created) return -1;
    uint64_t index = source.decoder->samples();
    source.sample_time[index % source.sample_time.size()] = time_ps;
    source.decoder->push(level);
    if (!source.decoder->has_frame()) return -1;
    DecodedFrame frame = source.decoder->pop();
    int64_t start = source.sample_time[frame.first_sample % source.sample_time.size()] - source.half_ps;
    int64_t end = source.sample_time[frame.last_sample % source.sample_time.size()] + source.half_ps;
    OutputHeader fields = parse_output_header(frame.frame.header);
    bool good = output_frame_good(frame);
    bool dropped = false;

    // frames that the front end is told to treat as failing their check
    if (good && source.drop_next_output > 0) {
      --source.drop_next_output;
      dropped = true;
    } else if (good && source.drop_next_change > 0 && fields.irq_count != source.sideband->irq_count()) {
      --source.drop_next_change;
      dropped = true;
    } else if (good && fields.type == kOutputAuxReply && source.released >= 0 && source.sideband->aux_outstanding() &&
               transaction(source.released).drop_replies > 0) {
      --transaction(source.released).drop_replies;
      dropped = true;
    }

    bool taken = false;
    if (!dropped) {
      bool outstanding = source.sideband->aux_outstanding();
      uint64_t pulses = source.sideband->irq_pulses();
      taken = source.sideband->receive(frame, end / 1e6);
      if (source.sideband->irq_pulses() != pulses) source.pulse_ps.push_back(end);
      if (taken && fields.type == kOutputAuxReply) {
        if (outstanding && !source.sideband->aux_outstanding() && source.released >= 0) {
          Transaction& t = transaction(source.released);
          t.reply = parse_aux_reply(frame.frame.payload);
          t.reply_start_ps = start;
          t.reply_end_ps = end;
          t.done_ps = end + source.forward_ps;
          source.last_done_ps = t.done_ps;
          source.released = -1;
        } else {
          ++source.stale_replies;
        }
      }
    }
    source.outputs.push_back({start, end, frame.frame.header, taken, dropped, static_cast<int>(frame.frame.payload.size()),
                              frame.check});
    return frame.frame.header | (taken ? 256 : 0) | (dropped ? 512 : 0);
  } catch (const std::exception& error) {
    fail(error, "tb_src_sample");
    return -1;
  }
}

void tb_src_drop_next_change(int count) { source.drop_next_change = count; }

void tb_src_drop_next_output(int count) { source.drop_next_output = count; }

long long tb_src_outputs() { return static_cast<long long>(source.outputs.size()); }

// one output frame: start, end (ps), header | good << 8 | dropped << 9 | payload length << 16 | check byte << 24
void tb_src_output(long long index, long long* start_ps, long long* end_ps, int* fields) {
  const OutputRecord& r = source.outputs.at(static_cast<size_t>(index));
  *start_ps = r.start_ps;
  *end_ps = r.end_ps;
  *fields = r.header | (r.good ? 256 : 0) | (r.dropped ? 512 : 0) | (r.payload << 16) | (r.check << 24);
}

long long tb_src_pulses() { return static_cast<long long>(source.pulse_ps.size()); }

long long tb_src_pulse_time(long long index) { return source.pulse_ps.at(static_cast<size_t>(index)); }

int tb_src_fe_irq_count() { return source.created ? static_cast<int>(source.sideband->irq_count()) : -1; }

long long tb_src_repeats() { return source.created ? static_cast<long long>(source.sideband->aux_repeats()) : 0; }

long long tb_src_stale_replies() { return static_cast<long long>(source.stale_replies); }

int tb_src_busy() { return (source.released >= 0 || !source.waiting.empty()) ? 1 : 0; }

// AUX transactions
void tb_src_data_clear() { source.body.clear(); }

void tb_src_data_push(int value) { source.body.push_back(static_cast<uint8_t>(value)); }

// a transaction with the bytes pushed before as its write data; decode 0 skips
// the front end's decoding time
int tb_src_aux(int command, int address, int length, int decode, int drop_replies, long long now_ps) {
  try {
    Transaction t;
    t.request.command = static_cast<unsigned>(command);
    t.request.address = static_cast<uint32_t>(address) & 0xFFFFFu;
    t.request.length = static_cast<unsigned>(length);
    bool write = command == static_cast<int>(kAuxNativeWrite) || (command & ~4) == static_cast<int>(kAuxI2cWrite);
    if (write) t.request.data = source.body;
    t.decode = decode != 0;
    t.drop_replies = drop_replies;
    t.queued_ps = now_ps;
    aux_request_payload(t.request);
    source.transactions.push_back(t);
    int id = static_cast<int>(source.transactions.size()) - 1;
    source.waiting.push_back(id);
    schedule_next();
    return id;
  } catch (const std::exception& error) {
    fail(error, "tb_src_aux");
    return -1;
  }
}

// the front end treats the next `count` replies to this transaction as failing their check
void tb_src_aux_drop(int id, int count) {
  try {
    transaction(id).drop_replies = count;
  } catch (const std::exception& error) {
    fail(error, "tb_src_aux_drop");
  }
}

int tb_src_aux_done(int id, long long now_ps) {
  try {
    const Transaction& t = transaction(id);
    return (t.done_ps >= 0 && now_ps >= t.done_ps) ? 1 : 0;
  } catch (const std::exception& error) {
    fail(error, "tb_src_aux_done");
    return 1;
  }
}

// native | i2c << 4 | data bytes << 8 | sends << 24
int tb_src_aux_reply(int id) {
  const Transaction& t = transaction(id);
  return static_cast<int>(t.reply.native | (t.reply.i2c << 4) | (t.reply.data.size() << 8)) | (t.sends << 24);
}

int tb_src_reply_byte(int id, int index) {
  const Transaction& t = transaction(id);
  return index < static_cast<int>(t.reply.data.size()) ? t.reply.data[static_cast<size_t>(index)] : -1;
}

// 0 issued at the front end, 1 released to the front end's framer, 2 and 3
// start and check byte of its first frame, 4 end of its last frame, 5 and 6
// start and end of its reply frame
long long tb_src_aux_time(int id, int which) {
  const Transaction& t = transaction(id);
  switch (which) {
    case 0: return t.issue_ps;
    case 1: return t.release_ps;
    case 2: return t.first_start_ps;
    case 3: return t.first_end_ps;
    case 4: return t.last_end_ps;
    case 5: return t.reply_start_ps;
    default: return t.reply_end_ps;
  }
}

// a down request: the body pushed before, as chunks written to DOWN_REQ in
// writes of 16 bytes; returns the first transaction, and the last in *last
int tb_src_request(int lct, int rad, int broadcast, int path, int seqno, int spoil, int write_size, long long now_ps,
                   int* last) {
  try {
    MessageHeader h;
    h.lct = static_cast<unsigned>(lct);
    h.lcr = static_cast<unsigned>(lct > 0 ? lct - 1 : 0);
    h.rad = static_cast<uint32_t>(rad);
    h.broadcast = broadcast != 0;
    h.path = path != 0;
    h.seqno = static_cast<unsigned>(seqno);
    std::vector<uint8_t> body = source.body;
    auto chunks = encode_message(h, body, spoil);
    int first = -1;
    int size = std::max(1, std::min(16, write_size));
    for (const auto& chunk : chunks)
      for (size_t offset = 0; offset < chunk.size(); offset += static_cast<size_t>(size)) {
        size_t n = std::min(static_cast<size_t>(size), chunk.size() - offset);
        source.body.assign(chunk.begin() + offset, chunk.begin() + offset + n);
        int id = tb_src_aux(kAuxNativeWrite, 0x01000 + static_cast<int>(offset), static_cast<int>(n), 1, 0, now_ps);
        if (first < 0) first = id;
        *last = id;
      }
    source.body = body;
    return first;
  } catch (const std::exception& error) {
    fail(error, "tb_src_request");
    return -1;
  }
}

// chunk assembly from the data of AUX reads
void tb_src_chunk_clear() { source.chunk.clear(); }

void tb_src_chunk_append(int id) {
  const Transaction& t = transaction(id);
  source.chunk.insert(source.chunk.end(), t.reply.data.begin(), t.reply.data.end());
}

// bytes of the chunk from its header, or -1 while the header is incomplete
int tb_src_chunk_length() {
  if (source.chunk.empty()) return -1;
  unsigned h = header_length(source.chunk[0] >> 4);
  if (source.chunk.size() < h) return -1;
  return static_cast<int>(h + (source.chunk[h - 2] & 0x3Fu));
}

// parse the chunk; bit 0 header CRC good, 1 body CRC good, 2 SOMT, 3 EOMT,
// 4 seqno, 5 broadcast, 6 path, 11:8 LCT, 15:12 LCR, and the RAD in *rad;
// a good chunk's body part is appended to the message
int tb_src_chunk_take(int* rad) {
  *rad = 0;
  int length = tb_src_chunk_length();
  if (length < 0 || static_cast<int>(source.chunk.size()) < length) return 0;
  const std::vector<uint8_t>& c = source.chunk;
  unsigned lct = c[0] >> 4;
  unsigned h = header_length(lct);
  MessageHeader fields;
  fields.lct = lct;
  fields.lcr = c[0] & 0xFu;
  for (unsigned hop = 0; hop + 1 < lct; ++hop) {
    uint8_t byte = c[1 + hop / 2];
    uint8_t port = (hop % 2 == 0) ? byte >> 4 : byte & 0xFu;
    fields.rad |= static_cast<uint32_t>(port) << (4 * hop);
  }
  fields.broadcast = c[h - 2] & 0x80u;
  fields.path = c[h - 2] & 0x40u;
  fields.body_length = c[h - 2] & 0x3Fu;
  fields.somt = c[h - 1] & 0x80u;
  fields.eomt = c[h - 1] & 0x40u;
  fields.seqno = (c[h - 1] >> 4) & 1u;
  std::vector<uint8_t> again = encode_header(fields, false);
  bool header_ok = std::equal(again.begin(), again.end(), c.begin());
  bool body_ok = fields.body_length >= 1 &&
                 message_crc8(c.data() + h, fields.body_length - 1) == c[h + fields.body_length - 1];
  if (header_ok && body_ok) source.message.insert(source.message.end(), c.begin() + h, c.begin() + h + fields.body_length - 1);
  source.last_header = fields;
  *rad = static_cast<int>(fields.rad);
  return (header_ok ? 1 : 0) | (body_ok ? 2 : 0) | (fields.somt ? 4 : 0) | (fields.eomt ? 8 : 0) |
         (fields.seqno ? 16 : 0) | (fields.broadcast ? 32 : 0) | (fields.path ? 64 : 0) |
         static_cast<int>(lct << 8) | static_cast<int>(fields.lcr << 12);
}

void tb_src_message_clear() { source.message.clear(); }

// an up request read between two chunks of a reply sets the reply's bytes aside
void tb_src_message_stash() {
  source.stashed.swap(source.message);
  source.message.clear();
}

void tb_src_message_unstash() {
  source.message.swap(source.stashed);
  source.stashed.clear();
}

int tb_src_message_size() { return static_cast<int>(source.message.size()); }

int tb_src_message_byte(int index) {
  return index >= 0 && index < static_cast<int>(source.message.size()) ? source.message[static_cast<size_t>(index)] : -1;
}

int tb_src_body_size() { return static_cast<int>(source.body.size()); }

// the message against the expected body; returns the bytes that differ
int tb_src_compare(const char* what, int flip) {
  std::vector<uint8_t> want = source.expected;
  if (flip && !want.empty()) want[want.size() / 2] ^= 0x04u;
  const std::vector<uint8_t>& got = source.message;
  int differ = 0;
  size_t n = std::max(want.size(), got.size());
  for (size_t i = 0; i < n; ++i) {
    int w = i < want.size() ? want[i] : -1;
    int g = i < got.size() ? got[i] : -1;
    if (w == g) continue;
    if (++differ <= 4) std::printf("  %s: reply byte %zu is %02x, expected %02x\n", what, i, g & 0xFF, w & 0xFF);
  }
  if (differ) std::printf("  %s: %d of %zu reply bytes differ (%zu received)\n", what, differ, want.size(), got.size());
  std::fflush(stdout);
  return differ;
}

int tb_src_expected_size() { return static_cast<int>(source.expected.size()); }

// topology and the replies it implies
void tb_topo_clear(int seed) {
  source.nodes.clear();
  source.edids.clear();
  source.allocated_pbn.fill(0);
  source.seed = static_cast<uint64_t>(seed);
}

void tb_topo_node(int n, int kind, int ports, int edid, int pbn, int sdp, int parent, int parent_port, int plugged) {
  try {
    if (n < 0 || n >= 32) throw std::out_of_range("topology: node number");
    if (static_cast<int>(source.nodes.size()) <= n) source.nodes.resize(static_cast<size_t>(n) + 1);
    TopologyNode& t = source.nodes[static_cast<size_t>(n)];
    t.kind = kind;
    t.ports = ports;
    t.dpcd_revision = kind == 2 ? 0x12 : 0x11 + n % 2;
    t.edid = edid;
    t.pbn = pbn;
    t.sdp = sdp;
    t.parent = parent;
    t.parent_port = parent_port;
    t.plugged = plugged != 0;
    for (int i = 0; i < 16; ++i) t.guid[i] = static_cast<uint8_t>(mix(source.seed * 131 + n * 17 + i));
    for (int i = 0; i < 64; ++i) t.dpcd[i] = static_cast<uint8_t>(mix(source.seed * 7 + n * 1013 + i + 500));
    t.dpcd[0] = static_cast<uint8_t>(t.dpcd_revision);
    while (edid != 0xFF && static_cast<int>(source.edids.size()) <= edid) {
      std::array<uint8_t, 256> e{};
      size_t index = source.edids.size();
      for (int i = 0; i < 256; ++i) e[i] = static_cast<uint8_t>(mix(source.seed * 3 + index * 4099 + i + 9000));
      const uint8_t magic[8] = {0x00, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0x00};
      std::memcpy(e.data(), magic, 8);
      uint8_t sum = 0;
      for (int i = 0; i < 127; ++i) sum = static_cast<uint8_t>(sum + e[i]);
      e[127] = static_cast<uint8_t>(-sum);
      source.edids.push_back(e);
    }
  } catch (const std::exception& error) {
    fail(error, "tb_topo_node");
  }
}

void tb_topo_plug(int n, int plugged) { node(n).plugged = plugged != 0; }

int tb_topo_description_size() { return static_cast<int>(topology_description().size()); }

int tb_topo_description_word(int index) {
  static std::vector<uint8_t> text;
  if (index == 0) text = topology_description();
  uint32_t word = 0;
  for (int i = 0; i < 4; ++i) {
    size_t at = 4 * static_cast<size_t>(index) + i;
    if (at < text.size()) word |= static_cast<uint32_t>(text[at]) << (8 * i);
  }
  return static_cast<int>(word);
}

int tb_topo_memory_word(int index) {
  static std::vector<uint8_t> memory;
  if (index == 0) memory = topology_memory();
  uint32_t word = 0;
  for (int i = 0; i < 4; ++i) word |= static_cast<uint32_t>(memory.at(4 * static_cast<size_t>(index) + i)) << (8 * i);
  return static_cast<int>(word);
}

// LCT and RAD of the path from node 0 to node n
int tb_topo_route(int n, int* rad) {
  try {
    std::vector<int> ports;
    int at = n;
    while (at != 0) {
      const TopologyNode& t = node(at);
      ports.push_back(t.parent_port);
      at = t.parent;
      if (ports.size() > 14) throw std::logic_error("topology: loop in the parents");
    }
    std::reverse(ports.begin(), ports.end());
    *rad = 0;
    for (size_t h = 0; h < ports.size(); ++h) *rad |= ports[h] << (4 * h);
    return static_cast<int>(ports.size()) + 1;
  } catch (const std::exception& error) {
    fail(error, "tb_topo_route");
    *rad = 0;
    return 1;
  }
}

int tb_topo_child(int branch, int port) { return child_at(branch, port); }

int tb_topo_kind(int n) { return n >= 0 && n < static_cast<int>(source.nodes.size()) ? source.nodes[n].kind : 0; }

int tb_topo_ports(int n) { return node(n).ports; }

int tb_topo_edid(int n) { return node(n).edid; }

int tb_topo_dpcd(int n, int address) { return address < 64 ? node(n).dpcd[static_cast<size_t>(address)] : 0; }

int tb_topo_pbn(int n) { return node(n).pbn; }

// expected reply bodies, without the CRC byte
void tb_expect_link_address(int branch) {
  try {
    std::vector<uint8_t>& e = source.expected;
    const TopologyNode& b = node(branch);
    e = {0x01};
    push_guid(e, branch);
    e.push_back(static_cast<uint8_t>(b.ports & 0xF));
    for (int p = 0; p < b.ports; ++p) {
      uint8_t entry = port_byte(branch, p);
      bool input = entry & 0x40u;
      e.push_back(static_cast<uint8_t>((input ? 0x80 : 0) | (((entry >> 3) & 7) << 4) | p));
      e.push_back(static_cast<uint8_t>(((entry >> 2) & 1) << 7 | ((entry >> 1) & 1) << 6 | (entry & 1) << 5));
      if (input) continue;
      int child = child_at(branch, p);
      e.push_back(static_cast<uint8_t>(child < 0 ? 0 : node(child).dpcd_revision));
      push_guid(e, child);
      e.push_back(static_cast<uint8_t>(child < 0 ? 0 : node(child).sdp));
    }
  } catch (const std::exception& error) {
    fail(error, "tb_expect_link_address");
  }
}

void tb_expect_dpcd_read(int branch, int port, int address, int count) {
  try {
    int child = child_at(branch, port);
    if (child < 0) throw std::logic_error("DPCD read of an empty port");
    source.expected = {0x20, static_cast<uint8_t>(port & 0xF), static_cast<uint8_t>(count)};
    for (int i = 0; i < count; ++i) {
      int a = address + i;
      source.expected.push_back(a < 64 ? node(child).dpcd[static_cast<size_t>(a)] : 0);
    }
  } catch (const std::exception& error) {
    fail(error, "tb_expect_dpcd_read");
  }
}

void tb_expect_i2c_read(int branch, int port, int offset, int count) {
  try {
    int child = child_at(branch, port);
    if (child < 0 || node(child).edid == 0xFF) throw std::logic_error("EDID read of a port without an EDID");
    const auto& edid = source.edids.at(static_cast<size_t>(node(child).edid));
    source.expected = {0x22, static_cast<uint8_t>(port & 0xF), static_cast<uint8_t>(count)};
    for (int i = 0; i < count; ++i) source.expected.push_back(edid[static_cast<size_t>((offset + i) & 255)]);
  } catch (const std::exception& error) {
    fail(error, "tb_expect_i2c_read");
  }
}

void tb_expect_enum_path(int branch, int port) {
  try {
    int full = port_full_pbn(branch, port);
    source.expected = {0x10, static_cast<uint8_t>(port << 4)};
    push16(source.expected, full);
    push16(source.expected, std::min(full, available_pbn()));
  } catch (const std::exception& error) {
    fail(error, "tb_expect_enum_path");
  }
}

// an allocation the engine must accept (returns 1) or refuse with reason 10
int tb_expect_allocate(int branch, int port, int id, int pbn) {
  try {
    int increase = pbn - source.allocated_pbn.at(static_cast<size_t>(id & 63));
    if (increase > available_pbn()) {
      source.expected = {0x91};
      push_guid(source.expected, branch);
      source.expected.push_back(10);
      source.expected.push_back(0);
      return 0;
    }
    source.allocated_pbn[static_cast<size_t>(id & 63)] = pbn;
    source.expected = {0x11, static_cast<uint8_t>(port << 4), static_cast<uint8_t>(id)};
    push16(source.expected, pbn);
    return 1;
  } catch (const std::exception& error) {
    fail(error, "tb_expect_allocate");
    return 0;
  }
}

void tb_expect_query_payload(int port, int id) {
  source.expected = {0x12, static_cast<uint8_t>(port << 4)};
  push16(source.expected, source.allocated_pbn.at(static_cast<size_t>(id & 63)));
}

void tb_expect_clear_payloads() {
  source.allocated_pbn.fill(0);
  source.expected = {0x14};
}

// replies of one port byte: {port 3:0} for the remote requests, {port 7:4} for the PHY ones
void tb_expect_port_reply(int id, int port, int high) {
  source.expected = {static_cast<uint8_t>(id), static_cast<uint8_t>(high ? port << 4 : port & 0xF)};
}

void tb_expect_nak(int id, int branch, int reason) {
  try {
    source.expected = {static_cast<uint8_t>(id | 0x80)};
    push_guid(source.expected, branch);
    source.expected.push_back(static_cast<uint8_t>(reason));
    source.expected.push_back(0);
  } catch (const std::exception& error) {
    fail(error, "tb_expect_nak");
  }
}

void tb_expect_bytes_clear() { source.expected.clear(); }

void tb_expect_byte(int value) { source.expected.push_back(static_cast<uint8_t>(value)); }

void tb_expect_guid(int n) {
  try {
    push_guid(source.expected, n);
  } catch (const std::exception& error) {
    fail(error, "tb_expect_guid");
  }
}

// an up reply chunk for UP_REP: LCT 1, the ID alone in the body
int tb_src_up_reply(int id, int seqno, long long now_ps) {
  try {
    MessageHeader h;
    h.seqno = static_cast<unsigned>(seqno);
    auto chunks = encode_message(h, {static_cast<uint8_t>(id)}, 0);
    source.body = chunks[0];
    source.up_reply = chunks[0];
    return tb_src_aux(kAuxNativeWrite, 0x01200, static_cast<int>(chunks[0].size()), 1, 0, now_ps);
  } catch (const std::exception& error) {
    fail(error, "tb_src_up_reply");
    return -1;
  }
}

int tb_src_up_reply_size() { return static_cast<int>(source.up_reply.size()); }

int tb_src_up_reply_byte(int index) {
  return index >= 0 && index < static_cast<int>(source.up_reply.size()) ? source.up_reply[static_cast<size_t>(index)] : -1;
}

// an up request chunk from node `from` with the body pushed before
int tb_src_up_chunk(int from, int seqno) {
  try {
    MessageHeader h;
    int rad = 0;
    h.lct = static_cast<unsigned>(tb_topo_route(from, &rad));
    h.lcr = h.lct - 1;
    h.rad = static_cast<uint32_t>(rad);
    h.seqno = static_cast<unsigned>(seqno);
    source.up_body = source.body;
    auto chunks = encode_message(h, source.body, 0);
    if (chunks.size() != 1) throw std::invalid_argument("up request longer than one chunk");
    source.up_chunk = chunks[0];
    return static_cast<int>(source.up_chunk.size());
  } catch (const std::exception& error) {
    fail(error, "tb_src_up_chunk");
    return 0;
  }
}

int tb_src_up_chunk_byte(int index) {
  return index >= 0 && index < static_cast<int>(source.up_chunk.size()) ? source.up_chunk[static_cast<size_t>(index)] : 0;
}

void tb_src_expect_up_chunk() { source.expected = source.up_body; }

// check values of the message CRCs and a round trip of a two-chunk message;
// returns the number of failures
int tb_src_self_check() {
  int failures = 0;
  const char* digits = "123456789";
  std::vector<uint8_t> nibbles;
  for (int i = 0; i < 9; ++i) {
    nibbles.push_back(static_cast<uint8_t>(digits[i]) >> 4);
    nibbles.push_back(static_cast<uint8_t>(digits[i]) & 0xFu);
  }
  if (message_crc4(nibbles) != 0xE) {
    std::printf("  SOURCE ERROR header CRC-4 of 123456789 is %x, not e\n", message_crc4(nibbles));
    ++failures;
  }
  uint8_t crc8 = message_crc8(reinterpret_cast<const uint8_t*>(digits), 9);
  if (crc8 != 0xBC) {
    std::printf("  SOURCE ERROR body CRC-8 of 123456789 is %02x, not bc\n", crc8);
    ++failures;
  }
  MessageHeader h;
  h.lct = 4;
  h.lcr = 3;
  h.rad = 0x213;
  h.seqno = 1;
  std::vector<uint8_t> body(70);
  for (size_t i = 0; i < body.size(); ++i) body[i] = static_cast<uint8_t>(mix(i));
  auto chunks = encode_message(h, body, 0);
  std::vector<uint8_t> saved = source.message;
  source.message.clear();
  int flags = 0;
  for (const auto& c : chunks) {
    if (c.size() > 48) ++failures;
    source.chunk = c;
    int rad = 0;
    flags |= tb_src_chunk_take(&rad);
    if (rad != 0x213 || ((flags >> 8) & 15) != 4) ++failures;
  }
  if (chunks.size() != 2 || source.message != body || (flags & 3) != 3) {
    std::printf("  SOURCE ERROR a 70-byte body does not survive two chunks\n");
    ++failures;
  }
  source.chunk = encode_message(h, body, 2)[0];
  int rad = 0;
  if (tb_src_chunk_take(&rad) & 2) {
    std::printf("  SOURCE ERROR a spoilt body CRC passes\n");
    ++failures;
  }
  source.message = saved;
  std::fflush(stdout);
  return failures;
}

}  // extern "C"
