"""Reader for flat gate-level netlists from OpenROAD's write_verilog, and ASAP7 simulation models."""

import os
import pathlib
import re
import subprocess
import sys
import time

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = REPOSITORY / "rtl/models"
CELL_NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>R|L|SL)$")

# Every edge-triggered model of the kit stores its state in one of these primitives.
REGISTER_PRIMITIVES = ("altos_dff", "altos_dff_r", "altos_dff_s", "altos_dff_sr_0", "altos_dff_sr_1")

# Delay from the clock to the output of every flop and latch in the run-time models. The kit's
# models have zero delay, and a clock that reaches a flop through more buffers or gates than its
# data would then see the new data at the same edge. 20 ps lets the whole clock tree settle first.
CLOCK_TO_OUTPUT_NS = 0.02


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.pins = {}


class Netlist:
    """One flat module: ports, cells and, for every net, its driver and its loads."""

    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.top = None
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.cells = {}
        self.aliases = []
        self.declared = set()
        self._parse(self.path.read_text())

    # tokens
    TOKEN = re.compile(r"""
        (?P<escaped>\\\S+)
      | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<punct>[()\[\]{},;.:=])
      | (?P<space>\s+)
      | (?P<other>.)
    """, re.VERBOSE)

    def _tokens(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for match in self.TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                raise NetlistError(f"{self.path}: unexpected character {match.group()!r}")
            tokens.append(match.group())
        return tokens

    def _parse(self, text):
        self.tokens = self._tokens(text)
        self.position = 0
        self._expect("module")
        self.top = self._next()
        self._expect("(")
        while self._peek() != ")":
            token = self._next()
            if token != ",":
                self.port_order.append(token)
        self._expect(")")
        self._expect(";")
        while True:
            token = self._next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self._declaration(token)
            elif token == "assign":
                self._assign()
            else:
                self._instance(token)
        if self.position != len(self.tokens):
            raise NetlistError(f"{self.path}: more than one module, or text after endmodule")
        missing = [port for port in self.port_order if port not in self.ports]
        if missing:
            raise NetlistError(f"{self.path}: ports without a direction: {missing[:5]}")
        # Verilog has one name space for nets and instances, and a simulator rejects the module.
        clashes = sorted(name for name in self.cells if name in self.declared)
        if clashes:
            raise NetlistError(f"{self.path}: {len(clashes)} instances share their name with a net, "
                               f"first {', '.join(clashes[:4])}")
        del self.tokens

    def _peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        return self.tokens[self.position]

    def _next(self):
        token = self._peek()
        self.position += 1
        return token

    def _expect(self, wanted):
        token = self._next()
        if token != wanted:
            raise NetlistError(f"{self.path}: expected {wanted!r}, found {token!r} at token {self.position}")

    def _range(self):
        self._expect("[")
        msb = int(self._next())
        self._expect(":")
        lsb = int(self._next())
        self._expect("]")
        return msb, lsb

    def _declaration(self, keyword):
        bits = self._range() if self._peek() == "[" else None
        while True:
            name = self._next()
            self.declared.add(name.lstrip("\\"))
            if bits:
                self.ranges[name] = bits
            if keyword != "wire":
                self.ports[name] = (keyword, bits)
            token = self._next()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"{self.path}: bad declaration of {name}")

    def _reference(self):
        """One net reference, expanded to a list of bit names, most significant first."""
        token = self._next()
        if token == "{":
            nets = []
            while True:
                nets += self._reference()
                token = self._next()
                if token == "}":
                    return nets
                if token != ",":
                    raise NetlistError(f"{self.path}: bad concatenation near {token!r}")
        if re.match(r"\d", token):
            match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", token)
            if not match:
                raise NetlistError(f"{self.path}: constant {token!r} is not binary")
            digits = match.group(2).replace("_", "").rjust(int(match.group(1)), "0")
            return [f"1'b{digit.lower()}" for digit in digits[-int(match.group(1)):]]
        name = token
        if self._peek() == "[":
            self._next()
            first = int(self._next())
            last = first
            if self._peek() == ":":
                self._next()
                last = int(self._next())
            self._expect("]")
            step = -1 if first >= last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def _assign(self):
        left = self._reference()
        self._expect("=")
        right = self._reference()
        self._expect(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        self.aliases += list(zip(left, right))

    def _instance(self, kind):
        name = self._next()
        if name.startswith("\\"):
            name = name[1:]
        if name in self.cells:
            raise NetlistError(f"{self.path}: two instances named {name}")
        cell = Cell(name, kind)
        self._expect("(")
        while self._peek() != ")":
            token = self._next()
            if token == ",":
                continue
            if token != ".":
                raise NetlistError(f"{self.path}: {name}: only named connections are read")
            pin = self._next()
            self._expect("(")
            cell.pins[pin] = [] if self._peek() == ")" else self._reference()
            self._expect(")")
        self._expect(")")
        self._expect(";")
        self.cells[name] = cell

    def port_bits(self, name):
        direction, bits = self.ports[name]
        if bits is None:
            return [name]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def connect(self, library):
        """Fill in the driver and loads of every net from the pin directions of the library."""
        self.driver = {}
        self.loads = {}
        for name, (direction, bits) in self.ports.items():
            for net in self.port_bits(name):
                if direction == "input":
                    self.driver[net] = ("port", name)
                else:
                    self.loads.setdefault(net, []).append(("port", name))
        if self.aliases:
            raise NetlistError(f"{self.path}: assign statements are not traced "
                               f"(first {self.aliases[0][0]} = {self.aliases[0][1]})")
        for cell in self.cells.values():
            model = library.model(cell.kind)
            for pin, nets in cell.pins.items():
                if pin not in model.directions:
                    raise NetlistError(f"{cell.name}: {cell.kind} has no pin {pin}")
                if len(nets) != model.widths[pin] and nets:
                    raise NetlistError(f"{cell.name}: pin {pin} has {len(nets)} bits, the model {model.widths[pin]}")
                for net in nets:
                    if model.directions[pin] == "output":
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers, {self.driver[net]} and {cell.name}/{pin}")
                        self.driver[net] = (cell.name, pin)
                    else:
                        self.loads.setdefault(net, []).append((cell.name, pin))


class Model:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.function = None
        self.register = False


class Library:
    """Pin directions and function class of the kit's cells, found by base name, and of the macros."""

    def __init__(self, kit_directory=KIT_MODELS, macro_directory=MACRO_MODELS):
        self.kit_directory = pathlib.Path(kit_directory)
        self.macro_directory = pathlib.Path(macro_directory)
        self.cells = {}
        self.macros = {}
        files = self.kit_files()
        if not files:
            raise NetlistError(f"no ASAP7 Verilog models in {self.kit_directory}")
        for path in files:
            self._read_kit(path.read_text())
        for path in sorted(self.macro_directory.glob("*.sv")):
            self._read_macro(path.read_text())

    def kit_files(self):
        return sorted(self.kit_directory.glob("asap7sc7p5t_*.v")) + \
            ([self.kit_directory / "empty.v"] if (self.kit_directory / "empty.v").exists() else [])

    def _read_kit(self, text):
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            cell = CELL_NAME.match(match.group(1))
            if not cell:
                continue
            model = Model(cell.group("base"))
            body = match.group(3)
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    model.directions[pin.strip()] = direction
                    model.widths[pin.strip()] = 1
            function = body.split("// Function")[-1].split("// Timing")[0]
            gates = re.findall(r"^\s*(\w+)\s*\(([^)]*)\);", function, re.M)
            inputs = [pin for pin, direction in model.directions.items() if direction == "input"]
            outputs = [pin for pin, direction in model.directions.items() if direction == "output"]
            if len(gates) == 1 and len(inputs) == 1 and len(outputs) == 1:
                gate, wires = gates[0]
                if [wire.strip() for wire in wires.split(",")] == [outputs[0], inputs[0]]:
                    model.function = {"buf": "buffer", "not": "inverter"}.get(gate)
            model.register = any(gate in REGISTER_PRIMITIVES for gate, wires in gates)
            self.cells.setdefault(model.name, model)

    def _read_macro(self, text):
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
            model = Model(match.group(1))
            for direction, msb, lsb, pin in re.findall(
                    r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", match.group(2)):
                model.directions[pin] = direction
                model.widths[pin] = abs(int(msb) - int(lsb)) + 1 if msb else 1
            self.macros[model.name] = model

    def model(self, kind):
        if kind in self.macros:
            return self.macros[kind]
        cell = CELL_NAME.match(kind)
        if not cell or cell.group("base") not in self.cells:
            raise NetlistError(f"no simulation model for cell {kind}")
        return self.cells[cell.group("base")]

    def write_models(self, netlist, directory):
        """Run-time copies of the kit's models under the names that the netlist uses.

        The kit ships its models under the RVT names (_R). Each flavour in the netlist gets a copy with
        the suffix changed, and the flop and latch outputs get the delay above.
        """
        directory = pathlib.Path(directory)
        directory.mkdir(parents=True, exist_ok=True)
        flavours = sorted({CELL_NAME.match(cell.kind).group("flavour")
                           for cell in netlist.cells.values() if CELL_NAME.match(cell.kind)})
        written = []
        for flavour in flavours:
            for path in self.kit_files():
                text = path.read_text()
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                                      rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2, \3);", text, flags=re.M)
                if path.name.startswith("asap7sc7p5t_SEQ") and count == 0:
                    raise NetlistError(f"{path}: no flop output found to delay")
                # The gates under this label only form the conditions of the timing checks, which
                # neither simulator evaluates here. They are three quarters of a scan flop's gates.
                text = re.sub(r"(// Additional timing gates\n)(.*?)(\n\s*specify)",
                              lambda match: match.group(1) + match.group(3), text, flags=re.S)
                threshold = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[flavour]
                target = directory / path.name.replace("RVT", threshold)
                if target.name == path.name and flavour != "R":
                    target = directory / f"{threshold}_{path.name}"
                target.write_text(text)
                written.append(target)
        return written


def is_synchronizer(name, reset_synchronizers):
    """A stage of a two-flop synchronizer or of a reset synchronizer, from its flat instance name.

    Synthesis names the stages meta_q and sync_q, or the last one after the wrapper's output q, as the
    scan replacement in the floorplan does. u_config_sync also ends in _sync but is no synchronizer.
    """
    scopes = name.split(".")
    if len(scopes) < 2 or scopes[-1].split("$")[0] not in ("meta_q", "sync_q", "q"):
        return False
    return scopes[-2].endswith("_sync") or scopes[-2] in reset_synchronizers


def reset_synchronizer_instances(rtl_directory=REPOSITORY / "rtl"):
    names = set()
    for path in pathlib.Path(rtl_directory).glob("*.sv"):
        names.update(re.findall(r"^\s*pcu_reset_sync\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(",
                                path.read_text(), re.M | re.S))
    return names


def trace_back(netlist, library, net):
    """Driver of a net behind buffers and inverters: (driver, pin, inversions)."""
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if net.startswith("1'b"):
            return ("constant", net, inversions)
        driver = netlist.driver.get(net)
        if driver is None:
            return (None, net, inversions)
        name, pin = driver
        if name == "port":
            return driver + (inversions,)
        cell = netlist.cells[name]
        model = library.model(cell.kind)
        if model.function in ("buffer", "inverter"):
            inputs = [p for p, direction in model.directions.items() if direction == "input"]
            net = cell.pins[inputs[0]][0] if cell.pins.get(inputs[0]) else None
            if net is None:
                return (None, name, inversions)
            inversions += model.function == "inverter"
            continue
        return (name, pin, inversions)
    return (None, net, inversions)


def run_logged(command, log, timeout=3 * 3600):
    """Run a tool with its output in a log: (exit code or None after a time-out, seconds)."""
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, time.monotonic() - started
    return result.returncode, time.monotonic() - started


def die(message):
    print(f"FAIL: {message}")
    sys.exit(1)
