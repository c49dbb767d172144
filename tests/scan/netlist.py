"""Structural netlists"""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "SN", "CON"}


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.loads = {}
        self.top = None
        self.ports = {}
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", self.text, flags=re.S))
        self.position = 0
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.next()
        if found != token:
            raise SyntaxError(f"expected {token!r}, found {found!r} at token {self.position}")

    def name(self):
        token = self.next()
        return token[1:] if token.startswith("\\") else token

    # Parse one expression into a list of bits, most significant first
    def expression(self):
        if self.peek() == "{":
            self.next()
            bits = []
            while True:
                bits += self.expression()
                if self.next() == "}":
                    return bits
        token = self.next()
        if token[0].isdigit():
            return [f"const:{token}"]
        name = token[1:] if token.startswith("\\") else token
        if self.peek() != "[":
            width = self.ports.get(name)
            if width:
                return [f"{name}[{bit}]" for bit in width]
            return [name]
        self.next()
        high = int(self.next())
        low = high
        if self.peek() == ":":
            self.next()
            low = int(self.next())
        self.expect("]")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def declaration(self):
        width = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            step = -1 if high >= low else 1
            width = list(range(high, low + step, step))
        while True:
            name = self.name()
            if width:
                self.ports[name] = width
            if self.next() == ";":
                return

    def parse(self):
        while self.peek() is not None:
            token = self.next()
            if token == "module":
                self.top = self.name()
                while self.next() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                self.declaration()
            elif token == "assign":
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                for left, right in zip(target, source):
                    self.add_instance(f"assign:{left}", "assign", {"A": right, "Y": left})
            elif token == "endmodule":
                continue
            else:
                master = token
                if self.peek() == "#":
                    raise SyntaxError("parameterized instances are not expected in a netlist")
                instance = self.name()
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.name()
                    self.expect("(")
                    bits = self.expression() if self.peek() != ")" else []
                    self.expect(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    if self.peek() == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                self.add_instance(instance, master, pins)

    def add_instance(self, name, master, pins):
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            self.loads.setdefault(net, []).append((name, pin))

    def drivers(self):
        """Map each net to the instance and pin that drive it."""
        driven = {}
        for name, (_, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    driven[net] = (name, pin)
        return driven


def net_text(net):
    """Spelling of a net in the netlist text, as a pattern."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if match and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", match.group(1)):
        return rf"{re.escape(match.group(1))}\s*\[\s*{match.group(2)}\s*\]"
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return rf"(?<![\w$\\]){re.escape(net)}(?![\w$])"
    return rf"\\{re.escape(net)}(?=\s)"


def statement(text, instance):
    """Start and end of an instance statement in the netlist text."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance):
        name = rf"(?<![\w$\\]){re.escape(instance)}\s*\("
    else:
        name = rf"\\{re.escape(instance)}\s+\("
    match = re.search(rf"\n\s*[A-Za-z_][A-Za-z0-9_$]*\s+{name}", text)
    if not match:
        raise LookupError(f"instance {instance} not found")
    end = text.index(");", match.end())
    return match.start(), end + 2


def replace_net(text, instance, old, new):
    """Put net new in place of net old on the pins of one instance."""
    start, end = statement(text, instance)
    body, count = re.subn(net_text(old), new, text[start:end])
    if count == 0:
        raise LookupError(f"{instance} has no pin on {old}")
    return text[:start] + body + text[end:]


def spell(net):
    """Text of a net name for the netlist."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net) or net.startswith("const:"):
        return net.replace("const:", "")
    return f"\\{net} "
