from dataclasses import dataclass, field

RECORD_WORDS = 73
RECORD_SYMBOLS = 256
RECORD_TAG = 0xA
SEQUENCE_MODULO = 1 << 16

CONTROL_SYMBOLS = {
    0x1BC: "MTPH",
    0x11C: "SR",
    0x13C: "ACT",
    0x15C: "FS",
    0x1FB: "LS",
    0x1FD: "FE",
    0x1FE: "FILL",
}

TRIGGER_SOURCES = {"none": 0, "fs": 1, "crc": 2, "link-down": 3, "act": 4, "crc-set": 5}
SOURCE_CRC_SET = 5

CAP_ARM = 1 << 0
CAP_STOP = 1 << 1
CAP_FORCE = 1 << 2
CAP_RING = 1 << 3

CAP_STATUS_BITS = ["armed", "capturing", "triggered", "done", "wrapped", "records dropped"]


def unit_list(mask):
    return ",".join(str(unit) for unit in range(16) if mask >> unit & 1) or "none"


def trigger_text(value, trigger_set=0):
    """CAP_TRIGGER in words, with CAP_TRIGGER_SET for source 5."""
    source, unit = value & 0xF, value >> 8 & 0xF
    if source == 1:
        return f"FS on unit {unit}"
    if source == 2:
        return f"CRC error on unit {unit}"
    if source == 3:
        return "start of a link-down period"
    if source == 4:
        return "ACT switch"
    if source == SOURCE_CRC_SET:
        if not trigger_set & 0xFFFF:
            return "CRC error on any unit of an empty CAP_TRIGGER_SET, so forced only"
        return f"CRC error on any of units {unit_list(trigger_set)}"
    if source:
        return f"reserved source {source}, forced only"
    return "none, forced only"


class RecordError(Exception):
    pass


@dataclass
class Record:
    unit: int
    count: int
    sequence: int
    symbols: list
    address: int = 0


@dataclass
class UnitSummary:
    records: int = 0
    symbols: int = 0
    first_sequence: int = None
    last_sequence: int = None
    missing: int = 0
    gaps: list = field(default_factory=list)


def symbol_text(symbol):
    if symbol & 0x100:
        return CONTROL_SYMBOLS.get(symbol, f"K{symbol & 0xFF:02X}")
    return f"{symbol:02X}"


def pack_symbols(symbols):
    """72 data words holding up to 256 9-bit symbols, symbol j at payload bits 9j+8:9j."""
    payload = 0
    for j, symbol in enumerate(symbols):
        if not 0 <= symbol < 0x200:
            raise ValueError(f"symbol {symbol:#x} is wider than 9 bits")
        payload |= symbol << (9 * j)
    return [(payload >> (32 * i)) & 0xFFFFFFFF for i in range(RECORD_WORDS - 1)]


def unpack_symbols(words):
    payload = 0
    for i, word in enumerate(words):
        payload |= (word & 0xFFFFFFFF) << (32 * i)
    return [(payload >> (9 * j)) & 0x1FF for j in range(RECORD_SYMBOLS)]


def pack_record(unit, sequence, symbols):
    if not 1 <= len(symbols) <= RECORD_SYMBOLS:
        raise ValueError(f"a record holds 1 to 256 symbols, not {len(symbols)}")
    header = (RECORD_TAG << 28) | ((unit & 0xF) << 24) | ((len(symbols) - 1) << 16) | (sequence % SEQUENCE_MODULO)
    return [header] + pack_symbols(symbols)


def decode_record(words, address=0):
    if len(words) != RECORD_WORDS:
        raise RecordError(f"record at 0x{address:06X} has {len(words)} words, not {RECORD_WORDS}")
    header = words[0]
    if header >> 28 != RECORD_TAG:
        raise RecordError(f"word 0x{header:08X} at 0x{address:06X} is not a record header (tag {header >> 28:X})")
    count = ((header >> 16) & 0xFF) + 1
    symbols = unpack_symbols(words[1:])
    if any(symbols[count:]):
        raise RecordError(f"record at 0x{address:06X} holds symbols past its count of {count}")
    return Record(unit=(header >> 24) & 0xF, count=count, sequence=header & 0xFFFF,
                  symbols=symbols[:count], address=address)


def decode_records(words, first_address=0, ring_start=0, ring_end=0):
    """Records from consecutive ring words; addresses wrap at ring_end."""
    size = (ring_end - ring_start) % (1 << 24) or (1 << 24)
    if len(words) % RECORD_WORDS:
        raise RecordError(f"{len(words)} words are not whole records of {RECORD_WORDS}")
    records = []
    for index in range(0, len(words), RECORD_WORDS):
        address = ring_start + ((first_address - ring_start + index) % size)
        records.append(decode_record(words[index:index + RECORD_WORDS], address % (1 << 24)))
    return records


def check_sequences(records):
    """Per-unit summary; a gap is a run of sequence numbers that no record carries."""
    units = {}
    for record in records:
        summary = units.setdefault(record.unit, UnitSummary())
        if summary.last_sequence is None:
            summary.first_sequence = record.sequence
        else:
            expected = (summary.last_sequence + 1) % SEQUENCE_MODULO
            skipped = (record.sequence - expected) % SEQUENCE_MODULO
            if skipped:
                summary.gaps.append((expected, record.sequence))
                summary.missing += skipped
        summary.last_sequence = record.sequence
        summary.records += 1
        summary.symbols += record.count
    return units


def ring_layout(start, end, records):
    """First address and word count of the whole records held by a finished capture.

    Records follow each other every 73 words from CAP_START, so after a wrap the
    oldest whole record is found from the total written rather than from the
    write pointer alone.
    """
    size = (end - start) % (1 << 24) or (1 << 24)
    written = records * RECORD_WORDS
    if written <= size:
        return start, written
    held = size // RECORD_WORDS
    first_offset = written - held * RECORD_WORDS
    return start + first_offset % size, held * RECORD_WORDS
