import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def stop(message):
    print(f"netlist: {message}", file=sys.stderr)
    sys.exit(1)


def net_name(tokens):
    """One connection, such as a bit select of a bus, joined back into a name."""
    if not tokens:
        return None
    if tokens[0] == "{":
        if tokens[-1] != "}":
            stop(f"connection not understood: {' '.join(tokens)}")
        parts = []
        current = []
        for token in tokens[1:-1] + [","]:
            if token == ",":
                parts.append(net_name(current))
                current = []
            else:
                current.append(token)
        return parts
    name = tokens[0].strip()
    if name.startswith("\\"):
        name = name[1:]
    return name + "".join(tokens[1:])


def read_netlist(path):
    text = COMMENT.sub(" ", open(path).read())
    tokens = TOKEN.findall(text)
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule":
            statements.append(current + ["endmodule"])
            current = []
        else:
            current.append(token)

    modules = []
    module = None
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = {"name": statement[1], "ports": {}, "assigns": {}, "instances": []}
            modules.append(module)
            continue
        if module is None:
            continue
        if head == "endmodule":
            module = None
            continue
        if head in ("input", "output", "inout"):
            width = 1
            rest = statement[1:]
            if rest and rest[0] == "wire":
                rest = rest[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                msb, lsb = int(rest[1]), int(rest[3])
                width = abs(msb - lsb) + 1
                rest = rest[close + 1:]
            else:
                msb = lsb = None
            for name in rest:
                if name != ",":
                    module["ports"][name.lstrip("\\").strip()] = (head, width, msb, lsb)
            continue
        if head in ("wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            equal = statement.index("=")
            module["assigns"][net_name(statement[1:equal])] = net_name(statement[equal + 1:])
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            stop(f"{path}: statement not understood: {' '.join(statement[:8])}")
        master = head
        name = statement[1].lstrip("\\").strip()
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                start = position + 3
                end = start
                while end < len(statement):
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = net_name(statement[start:end])
                position = end + 1
            elif statement[position] == ",":
                position += 1
            else:
                stop(f"{path}: connection of {name} not understood: {statement[position]}")
        module["instances"].append({"master": master, "name": name, "pins": pins})
    return modules


def read_directions(lef_paths, classes=None):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pin = None
                directions.setdefault(macro, {})
            elif words[0] == "CLASS" and macro and pin is None and classes is not None:
                classes[macro] = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def pin_net(inst, pin):
    """The net on one bit of an instance pin; a bus pin is connected as {msb, .., lsb}."""
    if pin in inst["pins"]:
        return inst["pins"][pin]
    base, bit = split_bit(pin)
    nets = inst["pins"].get(base)
    if isinstance(nets, list) and bit is not None and bit < len(nets):
        return nets[len(nets) - 1 - bit]
    return None


def driver_map(module, directions):
    drivers = {}
    for inst in module["instances"]:
        cell = directions.get(inst["master"])
        if cell is None:
            if inst["pins"]:
                stop(f"no LEF view of {inst['master']} ({inst['name']})")
            continue
        for pin, net in inst["pins"].items():
            if isinstance(net, list):
                for index, bit in enumerate(net):
                    name = f"{pin}[{len(net) - 1 - index}]"
                    if bit is not None and cell.get(name, cell.get(pin)) == "OUTPUT":
                        drivers[bit] = (inst, name)
            elif net is not None and cell.get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
    for target, source in module["assigns"].items():
        drivers.setdefault(target, ("assign", source))
    return drivers
