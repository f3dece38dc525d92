"""Reading of flat structural Verilog for the ECO scripts."""

import re


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def normal(name):
    """A net or instance name as written, without the space that ends an escaped name."""
    name = name.strip()
    if name.startswith("\\"):
        return name.split()[0]
    return re.sub(r"\s+", "", name)


def escape(name):
    """A name ready to write into Verilog."""
    if name.startswith("\\"):
        return name + " "
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def odb_name(name):
    """The name that the layout database gives a Verilog name."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ_]+$")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule", "supply0", "supply1")


def parse_module(text, module):
    """Ports, instances and assignments of one module."""
    text = strip_comments(text)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b",
                      text, re.S)
    if not match:
        raise NetlistError(f"module {module} not found")
    body = match.group(2)

    ports = {}
    for direction, vector, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                               body):
        width = 1
        low = 0
        if vector:
            high, low = (int(value) for value in re.findall(r"\d+", vector))
            if low != 0:
                raise NetlistError(f"port range {vector} of {module} does not end at 0")
            width = high + 1
        for name in names.split(","):
            ports[normal(name)] = {"direction": direction, "width": width, "vector": bool(vector)}

    port_bits = {}
    for name, port in ports.items():
        if port["vector"]:
            for bit in range(port["width"]):
                port_bits[f"{name}[{bit}]"] = (name, bit)
        else:
            port_bits[name] = (name, None)

    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for cell, name, connections in pattern.findall(body):
        if cell in KEYWORDS:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            net = net.strip()
            if net:
                pins[pin] = normal(net)
        instances[normal(name)] = (cell, pins)

    feedthrough = {}
    constants = set()
    for target, source in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", body):
        target = normal(target)
        source = normal(source)
        if CONSTANT.match(source):
            constants.add(source)
            if target in port_bits:
                raise NetlistError(f"{module}: port bit {target} is tied to {source}")
            continue
        if target in port_bits and source in port_bits:
            feedthrough[port_bits[target]] = port_bits[source]
        else:
            raise NetlistError(f"{module}: assignment {target} = {source} is not supported")
    # A buffer from an input port straight to an output port passes the bit through.
    for name, (cell, pins) in list(instances.items()):
        if cell.startswith("BUF") and set(pins) == {"A", "Y"} and pins["A"] in port_bits and pins["Y"] in port_bits:
            feedthrough[port_bits[pins["Y"]]] = port_bits[pins["A"]]
            del instances[name]
    for cell, pins in instances.values():
        for net in pins.values():
            if CONSTANT.match(net):
                constants.add(net)

    return {"ports": ports, "port_bits": port_bits, "instances": instances, "feedthrough": feedthrough,
            "constants": constants, "read": set()}
