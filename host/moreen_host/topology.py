import json
import os
import struct

MAGIC = 0x4F504F54
VERSION = 1
HEADER_BYTES = 16
ENTRY_BYTES = 32
DPCD_BYTES = 64
EDID_BYTES = 256
MAX_NODES = 32
MAX_EDIDS = 16
MAX_BRANCH_DEPTH = 14
MAX_LENGTH = HEADER_BYTES + MAX_NODES * (ENTRY_BYTES + DPCD_BYTES) + MAX_EDIDS * EDID_BYTES

KINDS = {"branch": 2, "sink": 3}
NO_PARENT = 0xFF
NO_EDID = 0xFF


class TopologyError(Exception):
    pass


def read_file(path):
    with open(path, "rb") as handle:
        text = handle.read().decode("utf-8")
    if path.endswith(".json"):
        try:
            return json.loads(text)
        except json.JSONDecodeError as error:
            raise TopologyError(f"{path}: {error}") from None
    try:
        import yaml
    except ImportError:
        raise TopologyError(f"{path}: YAML needs the PyYAML package; give the topology as .json instead") from None
    try:
        return yaml.safe_load(text)
    except yaml.YAMLError as error:
        raise TopologyError(f"{path}: {error}") from None


def _number(node, key, default, low, high, where):
    value = node.get(key, default)
    if isinstance(value, str):
        try:
            value = int(value, 0)
        except ValueError:
            raise TopologyError(f"{where}: {key} {value!r} is not a number") from None
    if not isinstance(value, int) or isinstance(value, bool) or not low <= value <= high:
        raise TopologyError(f"{where}: {key} must be {low} to {high}, not {value!r}")
    return value


def _hex_bytes(value, size, what, where):
    if isinstance(value, list):
        data = bytes(value)
    else:
        text = str(value).replace(" ", "").replace(":", "").replace("-", "")
        try:
            data = bytes.fromhex(text)
        except ValueError:
            raise TopologyError(f"{where}: {what} is not hex bytes") from None
    if len(data) > size:
        raise TopologyError(f"{where}: {what} has {len(data)} bytes, at most {size}")
    return data


def _edid(value, base, where):
    if isinstance(value, str) and not all(c in "0123456789abcdefABCDEF :" for c in value):
        path = value if os.path.isabs(value) else os.path.join(base, value)
        try:
            with open(path, "rb") as handle:
                data = handle.read()
        except OSError as error:
            raise TopologyError(f"{where}: EDID file {path}: {error.strerror}") from None
    else:
        data = _hex_bytes(value, EDID_BYTES, "edid", where)
    if len(data) > EDID_BYTES:
        raise TopologyError(f"{where}: EDID has {len(data)} bytes, at most {EDID_BYTES}")
    return data.ljust(EDID_BYTES, b"\0")


def _default_dpcd(kind, revision, guid):
    image = bytearray(DPCD_BYTES)
    image[0x00] = revision
    image[0x01] = 0x0A
    image[0x02] = 0x84
    image[0x03] = 0x01
    if kind == KINDS["branch"]:
        image[0x05] = 0x01
        image[0x21] = 0x01
    image[0x30:0x40] = guid
    return image


def build(description, base="."):
    """Description bytes for the control core's LOAD_TOPOLOGY."""
    if not isinstance(description, dict) or not isinstance(description.get("nodes"), list):
        raise TopologyError("the topology needs a list called nodes")
    nodes = description["nodes"]
    if not 1 <= len(nodes) <= MAX_NODES:
        raise TopologyError(f"{len(nodes)} nodes, the image takes 1 to {MAX_NODES}")

    names = {}
    for number, node in enumerate(nodes):
        if not isinstance(node, dict):
            raise TopologyError(f"node {number} is not a mapping")
        if "name" in node:
            if node["name"] in names:
                raise TopologyError(f"node {number}: name {node['name']!r} is used twice")
            names[node["name"]] = number

    entries, images, edids, edid_index = [], [], [], {}
    taken = {}
    depths = [0] * len(nodes)
    for number, node in enumerate(nodes):
        where = f"node {number}" + (f" ({node['name']})" if "name" in node else "")
        kind_text = node.get("kind")
        if kind_text not in KINDS:
            raise TopologyError(f"{where}: kind must be branch or sink, not {kind_text!r}")
        kind = KINDS[kind_text]

        # ports and parent link
        if kind == KINDS["branch"]:
            ports = _number(node, "ports", None, 2, 15, where)
        else:
            if node.get("ports", 0) not in (0, None):
                raise TopologyError(f"{where}: a sink has no ports")
            ports = 0
        if number == 0:
            if kind != KINDS["branch"]:
                raise TopologyError("node 0 must be a branch")
            if node.get("parent") is not None:
                raise TopologyError("node 0 has no parent")
            parent, port = NO_PARENT, 0
        else:
            parent = node.get("parent")
            if isinstance(parent, str) and parent in names:
                parent = names[parent]
            if not isinstance(parent, int) or isinstance(parent, bool) or not 0 <= parent < number:
                raise TopologyError(f"{where}: parent {node.get('parent')!r} must be a node described before it")
            if nodes[parent].get("kind") != "branch":
                raise TopologyError(f"{where}: parent {parent} is not a branch")
            parent_ports = _number(nodes[parent], "ports", None, 2, 15, f"node {parent}")
            port = _number(node, "port", None, 1, parent_ports - 1, where)
            if (parent, port) in taken:
                raise TopologyError(f"{where}: port {port} of node {parent} already holds node {taken[(parent, port)]}")
            taken[(parent, port)] = number

            # a branch is addressed with LCT = depth + 1 in a 4-bit field
            depths[number] = depths[parent] + 1
            if kind == KINDS["branch"] and depths[number] > MAX_BRANCH_DEPTH:
                raise TopologyError(f"{where}: a branch may be at most {MAX_BRANCH_DEPTH} links below node 0, "
                                    f"not {depths[number]}")

        revision = _number(node, "dpcd_revision", 0x12, 0, 255, where)
        guid = _hex_bytes(node.get("guid", f"4D4F5245454E{number:020X}"), 16, "guid", where)
        if len(guid) != 16:
            raise TopologyError(f"{where}: a GUID has 16 bytes, not {len(guid)}")
        pbn = _number(node, "pbn", 2560, 0, 0xFFFF, where)
        streams = _number(node, "sdp_streams", 0, 0, 15, where)
        sinks = _number(node, "sdp_sinks", 0, 0, 15, where)
        plugged = node.get("plugged", True)
        if not isinstance(plugged, bool):
            raise TopologyError(f"{where}: plugged must be true or false")
        if number == 0:
            plugged = True

        # EDIDs, shared between sinks that give the same bytes
        edid = NO_EDID
        if "edid" in node:
            if kind != KINDS["sink"]:
                raise TopologyError(f"{where}: only a sink has an EDID")
            data = _edid(node["edid"], base, where)
            if data not in edid_index:
                if len(edids) == MAX_EDIDS:
                    raise TopologyError(f"{where}: more than {MAX_EDIDS} different EDIDs")
                edid_index[data] = len(edids)
                edids.append(data)
            edid = edid_index[data]

        image = _default_dpcd(kind, revision, guid)
        for offset, value in dict(node.get("dpcd", {})).items():
            offset = int(offset, 0) if isinstance(offset, str) else offset
            if not 0 <= offset < DPCD_BYTES or not 0 <= int(value) <= 255:
                raise TopologyError(f"{where}: DPCD byte 0x{offset:X} = {value} is outside the 64-byte image")
            image[offset] = int(value)

        entry = struct.pack("<BBBB16sHBBBB", kind, ports, revision, edid, guid, pbn,
                            (streams << 4) | sinks, parent, port, int(plugged))
        entries.append(entry.ljust(ENTRY_BYTES, b"\0"))
        images.append(bytes(image))

    length = HEADER_BYTES + len(nodes) * (ENTRY_BYTES + DPCD_BYTES) + len(edids) * EDID_BYTES
    header = struct.pack("<IBBBBI4x", MAGIC, VERSION, len(nodes), len(edids), 0, length)
    return header + b"".join(entries) + b"".join(images) + b"".join(edids)


def parse(data):
    """Header counts and node entries of description bytes, for checks and listings."""
    if len(data) < HEADER_BYTES:
        raise TopologyError("description shorter than its header")
    magic, version, count, edid_count, _, length = struct.unpack_from("<IBBBBI", data)
    if magic != MAGIC or version != VERSION or not 1 <= count <= MAX_NODES or edid_count > MAX_EDIDS:
        raise TopologyError("description header wrong (magic, version or counts)")
    if length != HEADER_BYTES + count * (ENTRY_BYTES + DPCD_BYTES) + edid_count * EDID_BYTES or length > len(data):
        raise TopologyError("description length wrong")
    nodes = []
    for number in range(count):
        offset = HEADER_BYTES + ENTRY_BYTES * number
        kind, ports, revision, edid, guid, pbn, sdp, parent, port, plugged = \
            struct.unpack_from("<BBBB16sHBBBB", data, offset)
        nodes.append(dict(kind=kind, ports=ports, dpcd_revision=revision, edid=edid, guid=guid.hex(),
                          pbn=pbn, sdp=sdp, parent=parent, port=port, plugged=bool(plugged & 1)))
    return nodes, edid_count


def words(data):
    padded = data + b"\0" * (-len(data) % 4)
    return list(struct.unpack(f"<{len(padded) // 4}I", padded))
