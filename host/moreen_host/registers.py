from dataclasses import dataclass


@dataclass(frozen=True)
class Register:
    name: str
    address: int
    access: str
    page: str


STREAM_PAGE = 0x1000
STREAM_STRIDE = 0x40
STREAM_UNITS = 16

STREAM_REGISTERS = [
    (0x00, "STREAM_CONFIG", "RW"),
    (0x04, "STREAM_SIZE", "RW"),
    (0x08, "FRAME_TIME_MIN", "RW"),
    (0x0C, "FRAME_TIME_MAX", "RW"),
    (0x10, "LINE_TIME_MIN", "RW"),
    (0x14, "LINE_TIME_MAX", "RW"),
    (0x18, "STREAM_STATUS", "R"),
    (0x1C, "FRAMES", "R"),
    (0x20, "CRC_ERRORS", "R"),
    (0x24, "VOIDED", "R"),
    (0x28, "LINE_LENGTH_ERRORS", "R"),
    (0x2C, "LINE_COUNT_ERRORS", "R"),
    (0x30, "FRAMING_ERRORS", "R"),
    (0x34, "FRAME_TIME_ERRORS", "R"),
    (0x38, "LINE_TIME_ERRORS", "R"),
    (0x3C, "SLOTS", "R"),
]

STREAM_COUNTERS = [name for offset, name, access in STREAM_REGISTERS if offset >= 0x1C]

DEMUX_COUNTERS = ["MTP_COUNT", "SR_COUNT", "ACT_SWITCHES", "ACT_ERRORS",
                  "ALLOC_WRITES", "ALLOC_ERRORS", "LINK_DOWNS"]

_PAGES = {
    "system": [
        (0x0000, "ID", "R"),
        (0x0004, "VERSION", "R"),
        (0x0008, "CLOCK_STATUS", "R"),
        (0x000C, "RESET_CONTROL", "W"),
        (0x0010, "RESET_STATUS", "R"),
        (0x0014, "SCRATCH", "RW"),
    ],
    "link": [
        (0x0100, "LINK_STATUS", "R"),
        (0x0104, "LINK_LOSS", "R"),
        (0x0108, "REALIGN_COUNT", "R"),
        (0x010C, "REALIGN_TIME", "R"),
        (0x0110, "LANE_MISMATCH", "R"),
        (0x0130, "LOSS_MARKERS", "R"),
    ]
    + [(0x0120 + 4 * g, f"HEADER_ERRORS{g}", "R") for g in range(4)]
    + [(0x0140 + 4 * i, f"PAIR_TAP{i}", "R") for i in range(20)],
    "sideband": [
        (0x0200, "SB_STATUS", "R"),
        (0x0204, "SB_TX_FRAMES", "R"),
        (0x0208, "SB_RX_FRAMES", "R"),
        (0x020C, "SB_RX_ERRORS", "R"),
        (0x0210, "SB_CONTROL", "RW"),
    ],
    "logger": [
        (0x0300, "LOG_CONTROL", "RW"),
        (0x0304, "LOG_BURST", "RW"),
        (0x0308, "LOG_STATUS", "R"),
        (0x030C, "LOG_WORDS", "R"),
        (0x0310, "LOG_DROPPED", "R"),
        (0x0314, "LOG_START", "RW"),
        (0x0400, "SDRAM_STATUS", "R"),
    ],
    "demux": [
        (0x0500, "DEMUX_STATUS", "R"),
        (0x0504, "MTP_COUNT", "R"),
        (0x0508, "SR_COUNT", "R"),
        (0x050C, "ACT_SWITCHES", "R"),
        (0x0510, "ACT_ERRORS", "R"),
        (0x0514, "ALLOC_WRITES", "R"),
        (0x0518, "ALLOC_ERRORS", "R"),
        (0x051C, "RESTART_PENDING", "R"),
        (0x0520, "RESTART_LAST", "R"),
        (0x0524, "LINK_DOWNS", "R"),
    ]
    + [(0x0540 + 4 * m, f"PENDING_UNITS{m}", "R") for m in range(4)]
    + [(0x0550 + 4 * m, f"ACTIVE_UNITS{m}", "R") for m in range(4)]
    + [(0x0580 + 4 * k, f"ACTIVE_SLOTS{k}", "R") for k in range(16)]
    + [(0x05C0 + 4 * k, f"PENDING_SLOTS{k}", "R") for k in range(16)],
    "messages": [
        (0x0600, "MSG_STATUS", "R"),
        (0x0604, "MSG_DOWN_REQUESTS", "R"),
        (0x0608, "MSG_DOWN_REPLIES", "R"),
        (0x060C, "MSG_NAKS", "R"),
        (0x0610, "MSG_HEADER_ERRORS", "R"),
        (0x0614, "MSG_BODY_ERRORS", "R"),
        (0x0618, "MSG_PROTOCOL_ERRORS", "R"),
        (0x061C, "REPLY_TIME", "R"),
        (0x0620, "REPLY_TIME_MAX", "RW"),
        (0x0624, "UP_CONTROL", "W"),
        (0x0628, "UP_STATUS", "R"),
        (0x062C, "UP_ADDRESS", "RW"),
        (0x0630, "UP_DATA", "RW"),
        (0x0634, "TOPOLOGY_ADDRESS", "RW"),
        (0x0638, "TOPOLOGY_DATA", "RW"),
        (0x063C, "DPCD_ADDRESS", "RW"),
        (0x0640, "DPCD_DATA", "RW"),
        (0x0644, "AUX_REQUESTS", "R"),
        (0x0648, "AUDIT_SETTLE", "RW"),
    ],
    "capture": [
        (0x0700, "CAP_CONTROL", "RW"),
        (0x0704, "CAP_SELECT", "RW"),
        (0x0708, "CAP_TRIGGER", "RW"),
        (0x070C, "CAP_POST", "RW"),
        (0x0710, "CAP_START", "RW"),
        (0x0714, "CAP_END", "RW"),
        (0x0718, "CAP_STATUS", "R"),
        (0x071C, "CAP_WRITE_POINTER", "R"),
        (0x0720, "CAP_TRIGGER_POINTER", "R"),
        (0x0724, "CAP_RECORDS", "R"),
        (0x0728, "CAP_DROPPED", "R"),
        (0x072C, "CAP_TRIGGER_SET", "RW"),
        (0x0730, "CAP_TRIGGER_UNITS", "R"),
    ],
    "statistics": [
        (0x0800, "STAT_CONTROL", "W"),
        (0x0804, "TIME_LOW", "R"),
        (0x0808, "TIME_HIGH", "R"),
        (0x080C, "EVENT_COUNT", "R"),
        (0x0810, "EVENT_LOST", "R"),
        (0x0814, "EVENT_HEAD0", "R"),
        (0x0818, "EVENT_HEAD1", "R"),
        (0x081C, "EVENT_HEAD2", "R"),
        (0x0820, "EVENT_POP", "W"),
        (0x0824, "AUDIT_ERRORS", "R"),
    ]
    + [(0x0840 + 4 * n, f"AUDIT_STATE{n}", "R") for n in range(16)],
    "control core": [
        (0x0900, "CPU_CONTROL", "RW"),
        (0x0904, "CPU_STATUS", "R"),
        (0x0908, "CPU_PC", "R"),
        (0x090C, "CPU_FIRMWARE", "R"),
        (0x0910, "MAILBOX_COMMAND", "RW"),
        (0x0914, "MAILBOX_ARGUMENT", "RW"),
        (0x0918, "MAILBOX_RESULT", "R"),
        (0x091C, "MAILBOX_STATUS", "RW"),
        (0x0920, "CPU_MEMORY_ADDRESS", "RW"),
        (0x0924, "CPU_MEMORY_DATA", "RW"),
        (0x0928, "CPU_BUS_ERRORS", "R"),
    ],
}


def _build():
    table = {}
    for page, rows in _PAGES.items():
        for address, name, access in rows:
            table[name] = Register(name, address, access, page)
    for unit in range(STREAM_UNITS):
        for offset, name, access in STREAM_REGISTERS:
            full = f"{name}.{unit}"
            table[full] = Register(full, STREAM_PAGE + STREAM_STRIDE * unit + offset, access, f"stream unit {unit}")
    return table


REGISTERS = _build()
BY_ADDRESS = {register.address: register for register in REGISTERS.values()}


def stream_address(unit, name):
    return REGISTERS[f"{name}.{unit}"].address


def lookup(text):
    """Register from a name (CRC_ERRORS.3) or a byte address (0x0100)."""
    key = text.strip()
    if key.upper() in REGISTERS:
        return REGISTERS[key.upper()]
    try:
        address = int(key, 0)
    except ValueError:
        raise KeyError(f"no register named {text}") from None
    if address < 0 or address > 0xFFFF or address % 4:
        raise KeyError(f"{text} is not a register address (a multiple of 4 below 0x10000)")
    return BY_ADDRESS.get(address, Register(f"0x{address:04X}", address, "RW", "unnamed"))


def address(name):
    return REGISTERS[name].address
