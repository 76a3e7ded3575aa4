from dataclasses import dataclass

VERDICTS = ["none", "held", "match", "under-allocated", "over-allocated", "no PBN"]
ERRORS = {3, 5}

SETTLE_MAX = 4095
SETTLE_DEFAULT = 100
REQUIRED_SATURATED = 64


@dataclass
class Entry:
    verdict: int
    allocated: int
    required: int

    @property
    def text(self):
        return verdict_text(self.verdict)

    @property
    def error(self):
        return self.verdict in ERRORS

    def note(self):
        """What an audit error or a code out of the table means, empty for any other verdict."""
        if self.verdict == 3:
            need = ("more than the 63 slots of a table" if self.required >= REQUIRED_SATURATED
                    else f"{self.required}")
            return f"{self.allocated} slots allocated for a PBN that needs {need}"
        if self.verdict == 5:
            return f"{self.allocated} slots carry a payload with no accepted ALLOCATE_PAYLOAD"
        if self.verdict >= len(VERDICTS):
            return "a code that the image never gives, so the register read is suspect"
        return ""


def verdict_text(code):
    return VERDICTS[code] if code < len(VERDICTS) else f"unknown code {code}"


def from_state(value):
    """Entry of an AUDIT_STATEn word."""
    return Entry(verdict=value & 0x7, allocated=value >> 8 & 0x3F, required=value >> 16 & 0x7F)


def from_event(data):
    """Unit and entry of the data of event 0x15."""
    return data & 0xF, Entry(verdict=data >> 4 & 0x7, allocated=data >> 8 & 0x3F, required=data >> 16 & 0x7F)
