import argparse
import os
import shlex
import sys

from . import capture, events, image, registers, topology
from .image import Image, ImageError
from .protocol import Bridge, ProtocolError, StatusError
from .transport import TransportError, open_device

DESCRIPTION = """\
Host program of the MST branch emulator. It talks to the image through the
USB FIFO bridge with the read, write and dump commands of the interface
manual, and builds every operation below from them.

The device is a character device or pipe that carries the bridge's bytes
(for example /dev/moreen0), an ftdi:// URL when pyftdi is installed, or
"fake", a simulated image for trying the commands without hardware. It is
taken from --device or from the MOREEN_DEVICE environment variable.
"""

EPILOG = """\
first steps:
  moreen.py --device fake info
  moreen.py --device fake read LINK_STATUS SDRAM_STATUS
  moreen.py --device fake shell        (several commands on one connection)

Run "moreen.py COMMAND --help" for the options of one command.
"""


def number(text):
    try:
        return int(text, 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text!r} is not a number (decimal or 0x hex)") from None


def unit_set(text):
    units = set()
    for part in text.split(","):
        if part == "all":
            units.update(range(registers.STREAM_UNITS))
            continue
        low, _, high = part.partition("-")
        try:
            first, last = int(low), int(high or low)
        except ValueError:
            raise argparse.ArgumentTypeError(f"{text!r} is not a list of units such as 0,3 or 0-7") from None
        if not 0 <= first <= last < registers.STREAM_UNITS:
            raise argparse.ArgumentTypeError(f"units are 0 to {registers.STREAM_UNITS - 1}")
        units.update(range(first, last + 1))
    return sorted(units)


class Session:
    def __init__(self, args, out):
        self.args = args
        self.out = out
        self.transport = None
        self.image = None

    def connect(self):
        if self.image is None:
            device = self.args.device or os.environ.get("MOREEN_DEVICE")
            if not device:
                raise ImageError("no device: give --device PATH (or fake), or set MOREEN_DEVICE")
            self.transport = open_device(device)
            self.image = Image(Bridge(self.transport, timeout=self.args.timeout))
        return self.image

    def print(self, text=""):
        print(text, file=self.out)

    def close(self):
        if self.transport is not None:
            self.transport.close()


# commands
def cmd_info(session, args):
    device = session.connect()
    identity = device.read("ID")
    session.print(f"ID             0x{identity:08X}" + ("" if identity == image.ID_VALUE else "  (not this image)"))
    release = device.read("VERSION")
    session.print(f"VERSION        0x{release:08X}  ({image.version(release)})")
    clocks = device.read("CLOCK_STATUS")
    session.print(f"CLOCK_STATUS   0x{clocks:X}  ({image.flags(clocks, ['PLL A', 'PLL B', 'PLL C', 'forwarded clock'])})")
    link = device.read("LINK_STATUS")
    session.print(f"LINK_STATUS    0x{link:02X}  (state {link >> 4 & 0xF}; "
                  f"{image.flags(link, ['pairs aligned', 'lanes locked', 'clock running'])})")
    sdram = device.read("SDRAM_STATUS")
    session.print(f"SDRAM_STATUS   0x{sdram:08X}  ({'initialized' if sdram & 1 else 'not initialized'}, "
                  f"{sdram >> 16} refreshes)")
    status, firmware = device.bridge.read_status(registers.address("CPU_FIRMWARE"))
    if status:
        session.print("CPU_FIRMWARE   no control core (status 1)")
    elif firmware >> 16 == 0xDEAD:
        session.print(f"CPU_FIRMWARE   0x{firmware:08X}  (firmware fault, mcause {firmware & 0xFFFF})")
    else:
        session.print(f"CPU_FIRMWARE   0x{firmware:08X}  (version {firmware & 0xFF}; "
                      f"{image.flags(firmware >> 8, ['ready', 'topology loaded', 'HPD set'])})")


def cmd_registers(session, args):
    for register in sorted(registers.REGISTERS.values(), key=lambda r: r.address):
        if args.page and args.page.lower() not in register.page:
            continue
        if register.page.startswith("stream unit") and not args.page:
            continue
        session.print(f"0x{register.address:04X}  {register.access:2}  {register.page:13}  {register.name}")
    if not args.page:
        session.print("stream unit n (0 to 15) registers are NAME.n, for example CRC_ERRORS.3; list them with --page stream")


def cmd_read(session, args):
    device = session.connect()
    for text in args.names:
        register = registers.lookup(text)
        status, value = device.bridge.read_status(register.address)
        if status:
            session.print(f"{register.name:20} status {status}  (no register, or its domain is in reset)")
        else:
            session.print(f"{register.name:20} 0x{value:08X}  {value}")


def cmd_write(session, args):
    device = session.connect()
    register = registers.lookup(args.name)
    if register.access == "R" and not args.force:
        raise ImageError(f"{register.name} is read-only; the image would ignore the write (use --force to send it)")
    device.bridge.write(register.address, args.value)
    session.print(f"{register.name} <- 0x{args.value & 0xFFFFFFFF:08X}")


def cmd_dump(session, args):
    device = session.connect()
    dump = device.bridge.dump(args.address, args.count)
    write_words(session, args.output, dump.words, dump.address)
    if dump.padded:
        session.print(f"warning: only {dump.valid} of {args.count} words came from SDRAM (sdram reset or early end)")


def write_words(session, path, words, address):
    lines = [f"{(address + i) % (1 << 24):06X} {word:08X}" for i, word in enumerate(words)]
    if path:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + ("\n" if lines else ""))
        session.print(f"{len(words)} words written to {path}")
    else:
        for line in lines:
            session.print(line)


def cmd_topology(session, args):
    try:
        description = topology.read_file(args.file)
        data = topology.build(description, base=os.path.dirname(os.path.abspath(args.file)))
    except topology.TopologyError as error:
        raise ImageError(f"topology: {error}") from None
    nodes, edid_count = topology.parse(data)
    if args.action == "check":
        session.print(f"{len(nodes)} nodes, {edid_count} EDIDs, {len(data)} bytes")
        for number, node in enumerate(nodes):
            kind = "branch" if node["kind"] == 2 else "sink"
            link = "source" if node["parent"] == topology.NO_PARENT else f"node {node['parent']} port {node['port']}"
            extra = f", {node['ports']} ports" if kind == "branch" else (
                f", EDID {node['edid']}" if node["edid"] != topology.NO_EDID else ", no EDID")
            session.print(f"  node {number:2}  {kind:6}  on {link}{extra}, PBN {node['pbn']}"
                          f"{'' if node['plugged'] else ', unplugged'}")
        if args.output:
            with open(args.output, "wb") as handle:
                handle.write(data)
            session.print(f"description written to {args.output}")
        return
    device = session.connect()
    device.load_topology(data)
    session.print(f"topology loaded: {len(nodes)} nodes, {edid_count} EDIDs, {len(data)} bytes; HPD set")


def cmd_plug(session, args):
    device = session.connect()
    command = image.MAILBOX_COMMANDS[args.command]
    device.mailbox_checked(command, args.node)
    session.print(f"node {args.node} {args.command}ged, source notified")


def cmd_hpd(session, args):
    device = session.connect()
    if args.level == "irq":
        device.irq_hpd()
        session.print("IRQ_HPD pulse requested")
    else:
        device.set_hpd(args.level == "on", direct=args.direct)
        session.print(f"HPD {args.level}")


def cmd_mailbox(session, args):
    device = session.connect()
    command = image.MAILBOX_COMMANDS.get(args.command)
    if command is None:
        command = number(args.command)
    result = device.mailbox(command, args.argument)
    meaning = image.MAILBOX_RESULTS.get(result, "")
    session.print(f"result {result} (0x{result:08X}){'  ' + meaning if meaning and command not in (0, 4) else ''}")


def print_capture_state(session, state):
    session.print(f"CAP_STATUS 0x{state['CAP_STATUS']:02X} ({image.flags(state['CAP_STATUS'], capture.CAP_STATUS_BITS)}), "
                  f"records {state['CAP_RECORDS']}, dropped symbols {state['CAP_DROPPED']}")
    session.print(f"ring 0x{state['CAP_START']:06X} to 0x{state['CAP_END']:06X}, "
                  f"write pointer 0x{state['CAP_WRITE_POINTER']:06X}, trigger pointer 0x{state['CAP_TRIGGER_POINTER']:06X}")
    text = f"trigger: {capture.trigger_text(state['CAP_TRIGGER'], state.get('CAP_TRIGGER_SET', 0))}"
    if "CAP_TRIGGER_UNITS" in state:
        reported = state["CAP_TRIGGER_UNITS"] & 0xFFFF
        if not state["CAP_STATUS"] & 4:
            text += "; not triggered yet"
        elif reported:
            noun = "unit" if reported & (reported - 1) == 0 else "units"
            text += f"; CAP_TRIGGER_UNITS 0x{reported:04X}, {noun} {capture.unit_list(reported)} fired the trigger"
        else:
            text += "; CAP_TRIGGER_UNITS 0x0000, no unit of the set fired the trigger, so it was forced"
    session.print(text)


def cmd_capture(session, args):
    device = session.connect()
    if args.action == "arm":
        mask = sum(1 << unit for unit in args.units)
        trigger_set = None if args.trigger_set is None else sum(1 << unit for unit in args.trigger_set)
        status = device.arm_capture(mask, args.trigger, args.trigger_unit, args.ring, args.post,
                                    args.start, args.end, args.force, trigger_set)
        session.print(f"capture armed on units {','.join(map(str, args.units))}, trigger {args.trigger}"
                      f"{' unit ' + str(args.trigger_unit) if args.trigger in ('fs', 'crc') else ''}"
                      f"{' on units ' + capture.unit_list(trigger_set) if args.trigger == 'crc-set' else ''}, "
                      f"{'ring with ' + str(args.post) + ' words after the trigger' if args.ring else 'one-shot'}; "
                      f"CAP_STATUS 0x{status:02X} ({image.flags(status, capture.CAP_STATUS_BITS)})")
    elif args.action == "trigger":
        device.write("CAP_CONTROL", (device.read("CAP_CONTROL") & capture.CAP_RING) | capture.CAP_FORCE)
        session.print("trigger forced")
    elif args.action == "stop":
        device.write("CAP_CONTROL", (device.read("CAP_CONTROL") & capture.CAP_RING) | capture.CAP_STOP)
        session.print("capture stopped")
    elif args.action == "status":
        print_capture_state(session, device.capture_state())
    elif args.action == "wait":
        device.wait_capture(args.wait_timeout)
        print_capture_state(session, device.capture_state())
    elif args.action == "dump":
        state, records, dump = device.dump_capture()
        print_capture_state(session, state)
        if dump.padded:
            session.print(f"warning: only {dump.valid} words came from SDRAM; the rest were padding and are ignored")
        report_records(session, state, records, args)


def report_records(session, state, records, args):
    summary = capture.check_sequences(records)
    trigger = state["CAP_TRIGGER_POINTER"]
    session.print(f"{len(records)} records decoded")
    session.print("unit  records  symbols  sequences      missing")
    for unit in sorted(summary):
        row = summary[unit]
        session.print(f"{unit:4}  {row.records:7}  {row.symbols:7}  {row.first_sequence:5} to {row.last_sequence:5}  "
                      f"{row.missing:7}")
        for expected, found in row.gaps:
            session.print(f"      gap: sequence {expected} expected, {found} found")
    if state["CAP_DROPPED"] and not any(row.missing for row in summary.values()):
        session.print("note: CAP_DROPPED is not zero, but no gap falls between the records held in the ring")
    if args.symbols or args.output:
        lines = []
        for record in records:
            mark = "  (trigger)" if record.address == trigger and state["CAP_STATUS"] & 4 else ""
            lines.append(f"record 0x{record.address:06X} unit {record.unit} sequence {record.sequence} "
                         f"count {record.count}{mark}")
            for index in range(0, record.count, 16):
                lines.append("  " + " ".join(f"{capture.symbol_text(s):>4}" for s in record.symbols[index:index + 16]))
        if args.output:
            with open(args.output, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            session.print(f"symbols written to {args.output}")
        else:
            for line in lines:
                session.print(line)


def cmd_counters(session, args):
    device = session.connect()
    table = device.counters(args.units, clear=args.clear)
    session.print("snapshot taken" + (" and counters cleared" if args.clear else ""))
    session.print("  ".join(f"{name} {value}" for name, value in table["demux"].items()))
    short = ["FRAMES", "CRC", "VOIDED", "LINE_LEN", "LINE_CNT", "FRAMING", "FRAME_T", "LINE_T", "SLOTS"]
    session.print("unit  VCID  slots  " + "  ".join(f"{name:>9}" for name in short))
    for unit, row in table["units"].items():
        status = row["STREAM_STATUS"]
        values = [row[name] for name in registers.STREAM_COUNTERS]
        if args.nonzero and not any(values) and not status & image.STREAM_OVERFLOW:
            continue
        session.print(f"{unit:4}  {status >> 8 & 0x7F:4}  {status >> 16 & 0x3F:5}  "
                      + "  ".join(f"{value:9}" for value in values)
                      + ("  overflow" if status & image.STREAM_OVERFLOW else ""))
    session.print(image.link_health(table["link"]))
    for line in image.overflow_warnings(table["units"]):
        session.print(line)


def cmd_audit(session, args):
    device = session.connect()
    if args.settle is not None:
        device.set_audit_settle(args.settle)
        session.print(f"AUDIT_SETTLE <- {args.settle} ms, "
                      + ("which restarts the settle" if args.settle else "so no walk starts"))
    settle, errors, entries = device.audit(args.units)
    session.print(f"AUDIT_SETTLE {settle} ms" + ("  (stopped, every entry keeps its value)" if not settle else ""))
    session.print(f"snapshot taken, AUDIT_ERRORS {errors}")
    session.print("unit  verdict          allocated  required")
    notes = []
    for unit, entry in entries.items():
        if args.payloads and entry.verdict == 0:
            continue
        session.print(f"{unit:4}  {entry.text:15}  {entry.allocated:9}  {entry.required:8}"
                      + ("  audit error" if entry.error else ""))
        if entry.note():
            notes.append(f"unit {unit}: {entry.text}, {entry.note()}")
    for line in notes:
        session.print(line)


def cmd_events(session, args):
    device = session.connect()
    entries, lost = device.events(limit=args.max, pop=not args.keep)
    if entries:
        session.print(f"{'core cycles':>14}  {'time':>14}  code  {'event':24} data")
    for entry in entries:
        session.print(f"{entry.time:14}  {entry.seconds:12.6f} s  0x{entry.code:02X}  {entry.name:24} {entry.details()}")
    left = device.read("EVENT_COUNT")
    session.print(f"{len(entries)} events read, {left} left in the log, {lost} lost")


def cmd_logger(session, args):
    device = session.connect()
    if args.action in ("arm", "run"):
        status = device.arm_logger(args.mode, args.group, args.burst, args.start, args.ring)
        session.print(f"logger armed, {args.mode} mode"
                      f"{' lane group ' + str(args.group) if args.mode == 'lane' else ', ' + str(args.burst) + ' link words'}"
                      f", LOG_STATUS 0x{status:02X} ({image.flags(status, image.LOG_STATUS_BITS)})")
        if args.action == "arm":
            return
    if args.action == "stop":
        device.stop_logger()
        session.print("logger stopped")
        return
    if args.action in ("wait", "run"):
        status = device.wait_logger(args.wait_timeout)
        session.print(f"LOG_STATUS 0x{status:02X} ({image.flags(status, image.LOG_STATUS_BITS)}), "
                      f"LOG_WORDS {device.read('LOG_WORDS')}, LOG_DROPPED {device.read('LOG_DROPPED')}")
        if args.action == "wait":
            return
    status, control, dump = device.dump_logger()
    if status & 0b11:
        raise ImageError("the logger is still running; stop it or wait before the dump")
    mode = control >> 2 & 3
    values = image.log_lines(dump.words, mode)
    if mode == 1:
        values = values[:device.read("LOG_BURST") - device.read("LOG_DROPPED")]
    width = 20 if mode == 1 else 5
    lines = [f"{value:0{width}X}" for value in values]
    if dump.padded:
        session.print(f"warning: only {dump.valid} SDRAM words came back; later lines are missing")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + ("\n" if lines else ""))
        session.print(f"{len(lines)} {'link' if mode == 1 else 'lane'} words written to {args.output}")
    else:
        for line in lines[:args.show]:
            session.print(line)
        if len(lines) > args.show:
            session.print(f"... {len(lines) - args.show} more (give --output FILE to keep them all)")


def cmd_shell(session, args):
    parser = build_parser(for_shell=True)
    interactive = sys.stdin.isatty()
    while True:
        if interactive:
            print("moreen> ", end="", file=session.out, flush=True)
        line = sys.stdin.readline()
        if not line:
            break
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if not interactive:
            session.print(f"moreen> {line}")
        if line in ("quit", "exit"):
            break
        try:
            inner = parser.parse_args(shlex.split(line))
        except (SystemExit, argparse.ArgumentError) as error:
            if isinstance(error, argparse.ArgumentError):
                session.print(f"error: {error}")
            continue
        if inner.command in (None, "shell"):
            session.print("give a command, or quit")
            continue
        run_command(session, inner)


COMMANDS = {
    "info": cmd_info, "registers": cmd_registers, "read": cmd_read, "write": cmd_write, "dump": cmd_dump,
    "topology": cmd_topology, "plug": cmd_plug, "unplug": cmd_plug, "hpd": cmd_hpd, "mailbox": cmd_mailbox,
    "capture": cmd_capture, "counters": cmd_counters, "audit": cmd_audit, "events": cmd_events,
    "logger": cmd_logger, "shell": cmd_shell,
}


def run_command(session, args):
    try:
        COMMANDS[args.command](session, args)
        return 0
    except (ImageError, StatusError, ProtocolError, TransportError, KeyError) as error:
        message = error.args[0] if isinstance(error, KeyError) else str(error)
        session.print(f"error: {message}")
        return 1


def build_parser(for_shell=False):
    parser = argparse.ArgumentParser(
        prog="moreen.py" if not for_shell else "", description=DESCRIPTION, epilog=EPILOG,
        formatter_class=argparse.RawDescriptionHelpFormatter, exit_on_error=not for_shell)
    if not for_shell:
        parser.add_argument("--device", help="bridge device, ftdi:// URL or fake (default $MOREEN_DEVICE)")
        parser.add_argument("--timeout", type=float, default=2.0, help="seconds to wait for each response (2)")
    commands = parser.add_subparsers(dest="command", metavar="COMMAND")

    commands.add_parser("info", help="identity, clocks, link, SDRAM and firmware state")

    sub = commands.add_parser("registers", help="list the register names (no device needed)")
    sub.add_argument("--page", help="only this page, for example capture or stream")

    sub = commands.add_parser("read", help="read registers by name or address")
    sub.add_argument("names", nargs="+", metavar="NAME", help="register name (LINK_STATUS, CRC_ERRORS.3) or address")

    sub = commands.add_parser("write", help="write a register by name or address")
    sub.add_argument("name", metavar="NAME")
    sub.add_argument("value", type=number, metavar="VALUE")
    sub.add_argument("--force", action="store_true", help="send a write to a read-only register anyway")

    sub = commands.add_parser("dump", help="read SDRAM words")
    sub.add_argument("address", type=number, help="first word address (words of 32 bits)")
    sub.add_argument("count", type=number, help="number of words")
    sub.add_argument("--output", help="write address and word lines to this file")

    sub = commands.add_parser(
        "topology", help="check or load a topology description (JSON or YAML)",
        description="Convert a topology file into the control core's description, check it as the firmware "
                    "does, and with load write it to the core's data memory and run LOAD_TOPOLOGY, which "
                    "also sets HPD. The file format is given in the user guide.")
    sub.add_argument("action", choices=["check", "load"], help="check converts only; load also sends it")
    sub.add_argument("file")
    sub.add_argument("--output", help="with check: write the binary description here")

    for name in ("plug", "unplug"):
        sub = commands.add_parser(name, help=f"{name} a described node and notify the source")
        sub.add_argument("node", type=number)

    sub = commands.add_parser("hpd", help="set or clear HPD, or send an IRQ_HPD pulse")
    sub.add_argument("level", choices=["on", "off", "irq"])
    sub.add_argument("--direct", action="store_true",
                     help="write SB_CONTROL instead of asking the control core (for the logger image)")

    sub = commands.add_parser("mailbox", help="send one control core mailbox command")
    sub.add_argument("command", help=", ".join(image.MAILBOX_COMMANDS) + " or a number")
    sub.add_argument("argument", type=number, nargs="?", default=0)

    sub = commands.add_parser(
        "capture", help="arm, trigger, stop, wait for and dump a stream capture",
        description="Record the selected stream units into an SDRAM ring and decode its records. "
                    "A typical run is: capture arm --units 0,3 --trigger crc --trigger-unit 3 --ring --post 7300 "
                    "--start 0 --end 0x100000, then capture wait, then capture dump --output symbols.txt.")
    sub.add_argument("action", choices=["arm", "trigger", "stop", "status", "wait", "dump"],
                     help="arm: write the settings and arm; trigger: force the trigger; stop: end now; "
                          "status: show CAP_STATUS and the pointers; wait: until the capture is done; "
                          "dump: read the ring, decode the records and check their sequence numbers")
    sub.add_argument("--units", type=unit_set, default=[0], help="stream units to capture: 0,3 or 0-7 or all (0)")
    sub.add_argument("--trigger", choices=list(capture.TRIGGER_SOURCES), default="none",
                     help="none (forced only), fs, crc, link-down, act or crc-set (none)")
    sub.add_argument("--trigger-unit", type=number, default=0, help="unit whose FS or CRC error triggers (0)")
    sub.add_argument("--trigger-set", type=unit_set,
                     help="with crc-set: units whose CRC errors trigger (CAP_TRIGGER_SET), such as 0,4,9")
    sub.add_argument("--ring", action="store_true", help="ring mode: record from the arm, stop CAP_POST words after the trigger")
    sub.add_argument("--post", type=number, default=0, help="ring mode: SDRAM words written after the trigger (0)")
    sub.add_argument("--start", type=number, default=0, help="first word of the ring (0)")
    sub.add_argument("--end", type=number, default=0, help="word after the ring, equal to --start for all 64 MB (0)")
    sub.add_argument("--force", action="store_true", help="with arm: trigger at once")
    sub.add_argument("--wait-timeout", type=float, default=10.0, help="with wait: seconds (10)")
    sub.add_argument("--symbols", action="store_true", help="with dump: print every record's symbols")
    sub.add_argument("--output", help="with dump: write the records' symbols to this file")

    sub = commands.add_parser("counters", help="snapshot and read the demux and stream unit counters")
    sub.add_argument("--units", type=unit_set, default=list(range(registers.STREAM_UNITS)), help="units (all)")
    sub.add_argument("--clear", action="store_true", help="clear the counters in the same cycle as the snapshot")
    sub.add_argument("--nonzero", action="store_true", help="leave out units whose counters are all 0")

    sub = commands.add_parser(
        "audit", help="snapshot and read the slot-count audit, or set its settle time",
        description="Read AUDIT_SETTLE, take a snapshot, and read AUDIT_ERRORS and each unit's AUDIT_STATE: "
                    "its verdict, the slots allocated in the active table and the slots that the PBN of "
                    "its payload needs.")
    sub.add_argument("--units", type=unit_set, default=list(range(registers.STREAM_UNITS)), help="units (all)")
    sub.add_argument("--payloads", action="store_true", help="leave out units whose verdict is none")
    sub.add_argument("--settle", type=number, metavar="MS",
                     help="first write AUDIT_SETTLE, 1 to 4095 ms, or 0 to stop the audit (100 after a reset)")

    sub = commands.add_parser("events", help="read, decode and remove event log entries")
    sub.add_argument("--max", type=number, help="at most this many entries")
    sub.add_argument("--keep", action="store_true", help="read the oldest entry without removing it")

    sub = commands.add_parser(
        "logger", help="raw link logger: arm, wait, stop, dump, or run (arm, wait and dump)",
        description="Record raw link words (burst mode) or the 20-bit words of one lane group (lane mode) "
                    "into SDRAM and read them back, one hex word a line.")
    sub.add_argument("action", choices=["run", "arm", "wait", "stop", "dump"],
                     help="run: arm, wait for the end and dump; arm, wait, stop and dump: one step each")
    sub.add_argument("--mode", choices=list(image.LOG_MODES), default="burst", help="lane or burst (burst)")
    sub.add_argument("--group", type=number, default=0, help="lane mode: lane group 0 to 3 (0)")
    sub.add_argument("--burst", type=number, default=1408, help="burst mode: link words, 1 to 4096 (1408)")
    sub.add_argument("--start", type=number, default=0, help="SDRAM word address of the first line (0)")
    sub.add_argument("--ring", action="store_true", help="lane mode: wrap until stopped")
    sub.add_argument("--wait-timeout", type=float, default=10.0, help="seconds to wait for the end (10)")
    sub.add_argument("--output", help="write the link or lane words, one hex value a line, to this file")
    sub.add_argument("--show", type=number, default=8, help="words to print without --output (8)")

    if not for_shell:
        commands.add_parser("shell", help="read commands from the terminal or standard input on one connection")
    return parser


def main(argv=None, out=None):
    parser = build_parser()
    args = parser.parse_args(argv)
    if args.command is None:
        parser.print_help()
        return 2
    session = Session(args, out or sys.stdout)
    try:
        return run_command(session, args)
    finally:
        session.close()
