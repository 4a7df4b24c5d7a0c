import os
import re
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MASTERS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]
LEFS = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(KIT, "sg13g2_sram", "lef", f"{master}.lef") for master in SRAM_MASTERS
]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class NetlistError(Exception):
    pass


def read_pin_directions(lef_files=LEFS):
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def reference(net, vectors):
    """Net name as a hierarchical reference below the design instance"""
    match = BIT.match(net)
    if match and match.group(1) in vectors:
        return net
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return net
    return "\\" + net + " "


class Netlist:
    """Flat gate-level netlist: cells, their pin nets, ports and the drivers and loads of each net"""

    def __init__(self, path, directions=None):
        self.directions = directions or read_pin_directions()
        self.ports = {}                       # port bit to direction
        self.vectors = set()                  # names declared with a range
        self.cells = {}                       # instance to (master, {pin: net})
        self.alias = {}                       # net to the net it is assigned from
        self.top = None
        self._read(path)
        self._connect()

    # PARSE

    def _read(self, path):
        with open(path) as source:
            text = source.read()
        tokens = TOKEN.findall(re.sub(r"//[^\n]*", "", text))
        statement = []
        for token in tokens:
            if token == ";":
                self._statement(statement)
                statement = []
            else:
                statement.append(token)
        if self.top is None:
            raise NetlistError(f"{path} holds no module")

    def _statement(self, words):
        if not words:
            return
        head = words[0]
        if head == "module":
            self.top = words[1]
        elif head == "endmodule":
            if len(words) > 1:
                self._statement(words[1:])
        elif head in ("input", "output", "inout", "wire"):
            self._declaration(words)
        elif head == "assign":
            equals = words.index("=")
            target = self._name(words[1:equals])
            source = self._name(words[equals + 1:])
            self.alias[target] = source
        else:
            self._instance(words)

    @staticmethod
    def _name(words):
        if len(words) != 1:
            raise NetlistError(f"cannot read the net {' '.join(words)}")
        word = words[0]
        return word[1:] if word.startswith("\\") else word

    def _declaration(self, words):
        kind = words[0]
        index = 1
        bits = None
        if index < len(words) and words[index] == "[":
            high, low = int(words[index + 1]), int(words[index + 3])
            bits = range(min(high, low), max(high, low) + 1)
            index += 5
        for word in words[index:]:
            if word == ",":
                continue
            name = word[1:] if word.startswith("\\") else word
            if bits is not None:
                self.vectors.add(name)
            if kind != "wire":
                for bit in (bits if bits is not None else [None]):
                    self.ports[name if bit is None else f"{name}[{bit}]"] = kind

    def _instance(self, words):
        master = words[0]
        name = words[1][1:] if words[1].startswith("\\") else words[1]
        if master not in self.directions:
            raise NetlistError(f"{name} is of master {master}, which no LEF defines")
        if words[2] != "(" or words[-1] != ")":
            raise NetlistError(f"cannot read the connections of {name}")
        pins = {}
        index = 3
        end = len(words) - 1
        while index < end:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise NetlistError(f"{name} has connections by position")
            pin = words[index + 1]
            index += 3
            nets = []
            while words[index] != ")":
                word = words[index]
                if word not in ("{", "}", ","):
                    nets.append(word[1:] if word.startswith("\\") else word)
                index += 1
            index += 1
            if len(nets) == 1 and f"{pin}[0]" not in self.directions[master]:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        self.cells[name] = (master, pins)

    # CONNECTIVITY

    def net(self, name):
        seen = 0
        while name in self.alias:
            name = self.alias[name]
            seen += 1
            if seen > 100:
                raise NetlistError(f"assignments loop at {name}")
        return name

    def _connect(self):
        self.drivers = defaultdict(list)      # net to [(instance, pin)]
        self.loads = defaultdict(list)
        self.net_ports = defaultdict(list)    # net to the ports on it
        for name, (master, pins) in self.cells.items():
            directions = self.directions[master]
            for pin, net in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{name} ({master}) has no pin {pin}")
                net = self.net(net)
                if direction == "output":
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))
        for port in self.ports:
            self.net_ports[self.net(port)].append(port)

    def pin_net(self, instance, pin):
        net = self.cells[instance][1].get(pin)
        return None if net is None else self.net(net)

    def master(self, instance):
        return self.cells[instance][0]


def read_switched(path):
    """Instances of the switched domain from the list the layout writes, with their output pins"""
    switched = {}
    with open(path) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            switched[words[0]] = words[2:]
    return switched
