"""Flat netlist reader"""

import re

INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
CONNECTION_START = re.compile(r"(?:^|,)\s*\.\w+\s*\(")
ASSIGN = re.compile(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$")
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1")


class NetlistError(Exception):
    pass


def plain_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pending = []
    for line in text.splitlines():
        words = line.strip()
        if not words:
            continue
        if words == "endmodule" and not pending:
            yield "endmodule"
            continue
        pending.append(words)
        if words.endswith(";"):
            yield " ".join(pending)[:-1].strip()
            pending = []
    if pending:
        raise NetlistError(f"{path} ends inside a statement: {' '.join(pending)[:120]}")


def read_netlist(path):
    """Return the module name, its ports by direction, instances and assigns of a flat netlist."""
    design = {"name": None, "ports": {}, "instances": {}, "assigns": {}}
    modules = 0
    for statement in statements(path):
        words = statement.split()
        keyword = words[0]
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise NetlistError(f"{path} holds more than one module; a flat netlist is expected")
            design["name"] = words[1].split("(")[0]
        elif keyword == "endmodule":
            continue
        elif keyword in DECLARATIONS:
            read_declaration(design, words)
        elif keyword == "assign":
            match = ASSIGN.match(statement)
            if not match:
                raise NetlistError(f"unparsed assign: {statement[:120]}")
            design["assigns"][plain_name(match.group(1))] = plain_name(match.group(2))
        else:
            match = INSTANCE.match(statement)
            if not match:
                raise NetlistError(f"unparsed statement: {statement[:120]}")
            master, name, body = match.groups()
            connections = CONNECTION.findall(body)
            if len(CONNECTION_START.findall(body)) != len(connections):
                raise NetlistError(f"unparsed connections of {plain_name(name)}: {body[:120]}")
            design["instances"][plain_name(name)] = (master, read_connections(connections))
    if design["name"] is None:
        raise NetlistError(f"{path} holds no module")
    return design


def read_connections(connections):
    pins = {}
    for pin, net in connections:
        if not net.startswith("{"):
            pins[pin] = plain_name(net)
            continue

        # Split a bus into its bits, the first named being the highest
        if not net.endswith("}"):
            raise NetlistError(f"unparsed bus on pin {pin}: {net[:120]}")
        bits = [plain_name(bit) for bit in net[1:-1].split(",")]
        for position, bit in enumerate(bits):
            pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
    return pins


def read_declaration(design, words):
    if words[0] not in ("input", "output", "inout"):
        return
    text = " ".join(words[1:])
    width = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", text)
    names = width.group(3) if width else text
    for name in (plain_name(n) for n in names.split(",")):
        if width:
            high, low = int(width.group(1)), int(width.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                design["ports"][f"{name}[{bit}]"] = words[0]
        else:
            design["ports"][name] = words[0]
