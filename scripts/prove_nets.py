# =============================================================================
# prove_nets.py : netlist nets proved against Verilog functions
# =============================================================================

# Run as: openroad -python -no_init -exit scripts/prove_nets.py MODE --db DB --work DIR ...
# Without -exit, openroad turns every sys.exit into status 1.
#
# A function is a Verilog module with one 1-bit output and 1-bit inputs named
# after the leaves of the netlist, as escaped identifiers:
#   register      instance name less its $_DFF.. suffix  \ingress.flit_group[18]
#   macro output  instance/pin                           \table_unit.tag_table.macro/rdata_out[3]
#   input port    port name                              \ing_data[7]
# A register input carries the register's value, so the tool inverts the QN
# net of a scan flip-flop. An input called own_state is the value of the
# register whose D pin the net under proof drives (next-state proofs).

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict, deque
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import odb

OWN_STATE = "own_state"
SUFFIX    = re.compile(r"\$_[A-Z0-9_]+$")
ESCAPE    = re.compile(r"\\(.)")
LEVELS    = 6
TIMEOUT   = 120
NEAREST   = 5
MARK      = "PROOF-MARK"

SUCCESS = "SAT proof finished - no model found: SUCCESS!"
FAILED  = "SAT proof finished - model found: FAIL!"
FOUND   = "SAT solving finished - model found:"
EMPTY   = "SAT solving finished - no model found."
EXPIRED = "Interrupted SAT solver: TIMEOUT!"
VALUE   = re.compile(r"^\s+\\(?:in_)?(x\d+)\s+(\d+)\s+\S+\s+([01])\s*$")


class Failure(Exception):
    pass


class Broken(Exception):
    pass


def plain(name):
    return ESCAPE.sub(r"\1", name)


def escaped(name):
    return "\\" + name + " "


def pattern_of(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in plain(text).split("*")) + "$")


# =============================================================================
# Names in short
# =============================================================================

def ranges(numbers):
    numbers = sorted(set(numbers), reverse=True)
    spans = []
    start = previous = numbers[0]
    for number in numbers[1:]:
        if number != previous - 1:
            spans.append((start, previous))
            start = number
        previous = number
    spans.append((start, previous))
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in spans)


def compress(names):
    """Leaf names folded into index ranges, e.g. ingress.flit_group[31:5]."""
    groups = defaultdict(list)
    for name in names:
        groups[re.sub(r"\[\d+\]", "[#]", name)].append(tuple(int(value) for value in re.findall(r"\[(\d+)\]", name)))
    parts = []
    for template, values in sorted(groups.items()):
        pieces = template.split("[#]")
        columns = [{value[position] for value in values} for position in range(len(pieces) - 1)]
        product = 1
        for column in columns:
            product *= len(column)
        # A full product of index sets folds into one name, anything else
        # folds on its last index alone.
        if product == len(values):
            rows = [columns]
        else:
            last = defaultdict(set)
            for value in values:
                last[value[:-1]].add(value[-1])
            rows = [[{number} for number in head] + [tails] for head, tails in sorted(last.items())]
        for row in rows:
            text = pieces[0]
            for column, piece in zip(row, pieces[1:]):
                text += "[" + ranges(column) + "]" + piece
            parts.append(text)
    return ", ".join(parts)


def assignment_text(assignment):
    ones  = [name for name, value in assignment.items() if value]
    zeros = [name for name, value in assignment.items() if not value]
    text = []
    if ones:
        text.append("1 at " + compress(ones))
    if zeros:
        text.append("0 at " + compress(zeros))
    return ", ".join(text) or "no input"


# =============================================================================
# Inputs
# =============================================================================

# read_db aborts the whole process on a damaged file, which would leave no
# verdict. The file is therefore read once in a child process first.
def read_database(path):
    if not path.is_file() or not os.access(path, os.R_OK):
        raise Failure(f"cannot read database {path}")
    sys.stdout.flush()
    sys.stderr.flush()
    child = os.fork()
    if child == 0:
        trial = odb.dbDatabase.create()
        odb.read_db(trial, str(path))
        os._exit(0 if trial.getChip() is not None and trial.getChip().getBlock() is not None else 1)
    _, status = os.waitpid(child, 0)
    if os.waitstatus_to_exitcode(status) != 0:
        raise Failure(f"database {path} could not be read")

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def read_models(path, work):
    if path is None:
        path = work / "cell_models.v"
        if not path.is_file():
            script = Path(__file__).resolve().parent / "cell_models.py"
            result = subprocess.run(["python3", str(script), str(path)], capture_output=True, text=True, timeout=600)
            if result.returncode != 0:
                raise Failure(f"cell_models.py failed: {result.stderr.strip() or result.stdout.strip()}")
    if not path.is_file():
        raise Failure(f"cannot read cell models {path}")
    models = {}
    for match in re.finditer(r"^module (\S+?)\s*\((.*?)^endmodule\s*$", path.read_text(), re.M | re.S):
        models[match.group(1)] = match.group(0)
    if len(models) < 100:
        raise Failure(f"cell models {path} hold only {len(models)} modules")
    return models


class Spec:
    def __init__(self, path, module, inputs, output):
        self.path   = path
        self.module = module
        self.inputs = inputs
        self.output = output
        self.name   = Path(path).stem

    def support(self, own=None):
        if OWN_STATE in self.inputs and own is None:
            raise Failure(f"{self.name} uses {OWN_STATE}, which only a register's D net can bind")
        return frozenset(own if name == OWN_STATE else name for name in self.inputs)

    def binding(self, own=None):
        return {name: (own if name == OWN_STATE else name) for name in self.inputs}


# The spec goes through yosys itself, so that its ports and the inputs its
# logic uses are those the proof will see.
def read_spec(path, work):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"cannot read spec {path}")
    output = work / f"spec_{path.stem}.json"
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {path}; proc; opt_clean; write_json {output}"],
                            capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not output.is_file():
        raise Failure(f"yosys cannot read spec {path}: {(result.stderr or result.stdout).strip()}")
    design = json.loads(output.read_text())["modules"]
    if len(design) != 1:
        raise Failure(f"spec {path} holds {len(design)} modules, not one")
    module, body = next(iter(design.items()))

    inputs  = {}
    outputs = []
    for name, port in body["ports"].items():
        if len(port["bits"]) != 1:
            raise Failure(f"spec {path}: port {name} is {len(port['bits'])} bits wide, ports must be scalar")
        if port["direction"] == "input":
            inputs[name] = port["bits"][0]
        elif port["direction"] == "output":
            outputs.append(name)
        else:
            raise Failure(f"spec {path}: port {name} is {port['direction']}")
    if len(outputs) != 1:
        raise Failure(f"spec {path} has {len(outputs)} outputs, not one")

    used = set(body["ports"][outputs[0]]["bits"])
    for cell in body["cells"].values():
        for bits in cell["connections"].values():
            used.update(bits)
    unused = sorted(name for name, bit in inputs.items() if bit not in used)
    if unused:
        raise Failure(f"spec {path} declares inputs its function does not use: {', '.join(unused)}")
    return Spec(str(path), module, sorted(inputs), outputs[0])


# =============================================================================
# Netlist
# =============================================================================

class Netlist:
    def __init__(self, block, units, models):
        self.block  = block
        self.units  = units
        self.models = models
        self.kinds  = {}
        self.leaves = {}
        self.memo   = {}
        self.nets   = {net.getId(): net for net in block.getNets()}

    def kind(self, inst):
        master = inst.getMaster()
        name = master.getName()
        if name not in self.kinds:
            if master.getType() == "BLOCK":
                self.kinds[name] = "macro"
            elif name not in self.models:
                raise Failure(f"no cell model of {name} ({inst.getName()})")
            elif re.search(r"\balways\b|\breg\b", self.models[name]):
                self.kinds[name] = "register"
            else:
                self.kinds[name] = "gate"
        return self.kinds[name]

    def leaf(self, name, key):
        if self.leaves.setdefault(name, key) != key:
            raise Failure(f"two netlist objects take the leaf name {name}")
        return name

    def source(self, net):
        """("gate", iterm), ("leaf", name, inverted) or ("constant", value)."""
        if net is None:
            raise Broken("an open input pin")
        if net.getSigType() == "POWER":
            return ("constant", 1)
        if net.getSigType() == "GROUND":
            return ("constant", 0)
        ports   = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(ports) + len(drivers) != 1:
            raise Broken(f"net {net.getName()} has {len(ports) + len(drivers)} drivers")
        if ports:
            name = plain(ports[0].getName())
            return ("leaf", self.leaf(name, ("port", name)), False)
        iterm = drivers[0]
        inst  = iterm.getInst()
        pin   = iterm.getMTerm().getName()
        kind  = self.kind(inst)
        if kind == "gate":
            return ("gate", iterm)
        outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
        if kind == "register" and len(outputs) == 1 and pin in ("Q", "QN"):
            name = SUFFIX.sub("", plain(inst.getName()))
            return ("leaf", self.leaf(name, ("inst", inst.getId())), pin == "QN")
        name = plain(inst.getName()) + "/" + pin
        return ("leaf", self.leaf(name, ("pin", inst.getId(), pin)), False)

    def inputs(self, inst):
        nets = []
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                if iterm.getNet() is None:
                    raise Broken(f"{inst.getName()}/{iterm.getMTerm().getName()} is open")
                nets.append(iterm.getNet())
        return nets

    def support(self, net):
        """Leaf names in the fan-in of net."""
        stack  = [(net, False)]
        opened = set()
        while stack:
            current, expanded = stack.pop()
            key = current.getId()
            if key in self.memo:
                continue
            source = self.source(current)
            if source[0] != "gate":
                self.memo[key] = frozenset([source[1]]) if source[0] == "leaf" else frozenset()
                continue
            inputs = self.inputs(source[1].getInst())
            if expanded:
                opened.discard(key)
                self.memo[key] = frozenset().union(*(self.memo[other.getId()] for other in inputs))
                continue
            opened.add(key)
            stack.append((current, True))
            for other in inputs:
                if other.getId() in opened:
                    raise Broken(f"combinational loop through {other.getName()}")
                if other.getId() not in self.memo:
                    stack.append((other, False))
        return self.memo[net.getId()]

    def cone(self, roots):
        """Nets of the fan-in of roots, each with its depth from the nearest root."""
        depth = {}
        queue = deque((net, 0) for net in roots)
        while queue:
            net, level = queue.popleft()
            if net.getId() in depth:
                continue
            depth[net.getId()] = level
            source = self.source(net)
            if source[0] == "gate":
                for other in self.inputs(source[1].getInst()):
                    if other.getId() not in depth:
                        queue.append((other, level + 1))
        return depth

    def fanout(self, roots, levels):
        depth = {}
        queue = deque((net, 0) for net in roots)
        while queue:
            net, level = queue.popleft()
            if net.getId() in depth:
                continue
            depth[net.getId()] = level
            if level == levels:
                continue
            for iterm in net.getITerms():
                if not iterm.isInputSignal() or self.kind(iterm.getInst()) != "gate":
                    continue
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        queue.append((output.getNet(), level + 1))
        return depth

    # =========================================================================
    # Facts of a net
    # =========================================================================

    def driver(self, net):
        source = self.source(net)
        if source[0] == "constant":
            return f"constant {source[1]}", None
        for bterm in net.getBTerms():
            if bterm.getIoType() in ("INPUT", "INOUT"):
                return f"port {bterm.getName()}", None
        iterm = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()][0]
        inst = iterm.getInst()
        return f"{inst.getName()}/{iterm.getMTerm().getName()} ({inst.getMaster().getName()})", inst

    def sinks(self, net):
        return sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) + \
               sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")

    def describe(self, net):
        text, inst = self.driver(net)
        where = ""
        if inst is not None:
            box = inst.getBBox()
            where = f"  at ({box.xMin() / self.units:.3f}, {box.yMin() / self.units:.3f})"
        return f"driver {text}  sinks {self.sinks(net)}{where}"

    # =========================================================================
    # Verilog of a cone
    # =========================================================================

    def module(self, name, net, ports):
        """Module of the fan-in of net with inputs x0.. in the order of ports."""
        index = {leaf: number for number, leaf in enumerate(ports)}
        lines = []
        wires = set()
        cells = {}
        seen  = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            wires.add(current.getId())
            source = self.source(current)
            if source[0] == "constant":
                lines.append(f"  assign n{current.getId()} = 1'b{source[1]};")
            elif source[0] == "leaf":
                if source[1] not in index:
                    raise Failure(f"leaf {source[1]} of {net.getName()} is not among the module's ports")
                lines.append(f"  assign n{current.getId()} = {'~' if source[2] else ''}x{index[source[1]]};")
            else:
                inst = source[1].getInst()
                if inst.getId() in cells:
                    continue
                pins = []
                for iterm in inst.getITerms():
                    if (iterm.isInputSignal() or iterm.isOutputSignal()) and iterm.getNet() is not None:
                        other = iterm.getNet()
                        wires.add(other.getId())
                        pins.append(f".{iterm.getMTerm().getName()}(n{other.getId()})")
                        if iterm.isInputSignal():
                            stack.append(other)
                cells[inst.getId()] = f"  {inst.getMaster().getName()} c{inst.getId()} ({', '.join(pins)});"
        ports_text = ", ".join([f"x{number}" for number in range(len(ports))] + ["value"])
        text = [f"module {name} ({ports_text});"]
        text += [f"  input x{number};" for number in range(len(ports))]
        text.append("  output value;")
        text += [f"  wire n{key};" for key in sorted(wires)]
        text += lines + [cells[key] for key in sorted(cells)]
        text.append(f"  assign value = n{net.getId()};")
        text.append("endmodule\n")
        return "\n".join(text), {cell.split()[0] for cell in cells.values()}


# =============================================================================
# Proofs
# =============================================================================

def gold_module(name, spec, binding, ports, invert):
    index = {leaf: number for number, leaf in enumerate(ports)}
    pins = [f".{escaped(port)}(x{index[binding[port]]})" for port in spec.inputs]
    pins.append(f".{escaped(spec.output)}(spec_value)")
    ports_text = ", ".join([f"x{number}" for number in range(len(ports))] + ["value"])
    text = [f"module {name} ({ports_text});"]
    text += [f"  input x{number};" for number in range(len(ports))]
    text += ["  output value;", "  wire spec_value;",
             f"  {escaped(spec.module)} spec ({', '.join(pins)});",
             f"  assign value = {'~' if invert else ''}spec_value;", "endmodule\n"]
    return "\n".join(text)


class Batch:
    """Proofs and model searches run in one yosys process."""

    def __init__(self, netlist, name, work, timeout):
        self.netlist = netlist
        self.name    = name
        self.work    = work
        self.timeout = timeout
        self.specs   = {}
        self.masters = set()
        self.text    = []
        self.script  = []
        self.ports   = {}
        self.keys    = []

    def prove(self, key, net, spec, binding):
        """Proves net against spec and against its complement."""
        ports = sorted(set(self.netlist.support(net)) | set(binding.values()))
        self.ports[key] = ports
        self.specs[spec.path] = True
        gate, masters = self.netlist.module(f"proof_gate_{len(self.keys)}", net, ports)
        self.masters |= masters
        self.text.append(gate)
        for polarity, invert in (("equal", False), ("inverted", True)):
            number = len(self.keys)
            self.text.append(gold_module(f"proof_gold_{number}_{polarity}", spec, binding, ports, invert))
            self.script.append(f"miter -equiv -flatten -make_outputs proof_gold_{number}_{polarity} "
                               f"proof_gate_{number} proof_miter_{number}_{polarity}")
            self.script.append(f"log {MARK} {key} {polarity}")
            self.script.append(f"sat -prove trigger 0 -show-inputs -timeout {self.timeout} "
                               f"proof_miter_{number}_{polarity}")
        self.keys.append(key)

    def search(self, key, net, value):
        """Looks for an input assignment that gives net the value."""
        ports = sorted(self.netlist.support(net))
        self.ports[key] = ports
        number = len(self.keys)
        gate, masters = self.netlist.module(f"proof_cone_{number}", net, ports)
        self.masters |= masters
        self.text.append(gate)
        self.script.append(f"log {MARK} {key} search")
        self.script.append(f"sat -set value {value} -show-inputs -timeout {self.timeout} proof_cone_{number}")
        self.keys.append(key)

    def run(self):
        """Verdicts by key: for proofs {"equal": (verdict, line, counterexample), "inverted": ...},
        for searches {"search": (verdict, line, assignment)}."""
        if not self.keys:
            return {}
        cells = self.work / (self.name + ".cells.v")
        cells.write_text("".join(self.netlist.models[master] + "\n" for master in sorted(self.masters)))
        proof = self.work / (self.name + ".proof.v")
        proof.write_text("\n".join(self.text))
        script = self.work / (self.name + ".ys")
        reads = [f"read_verilog -sv {path}" for path in self.specs]
        script.write_text("\n".join(reads + [f"read_verilog {cells}", f"read_verilog -sv {proof}",
                                             "hierarchy -check", "proc", "flatten"] + self.script) + "\n")
        log = self.work / (self.name + ".log")
        try:
            with open(log, "w") as stream:
                result = subprocess.run(["yosys", "-s", str(script)], stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=60 + 2 * self.timeout * len(self.script))
        except subprocess.TimeoutExpired:
            raise Failure(f"yosys timed out on {script}")
        if result.returncode != 0:
            tail = log.read_text().strip().splitlines()[-3:]
            raise Failure(f"yosys failed on {script}: {' '.join(tail)}")
        return self.parse(log)

    def parse(self, log):
        verdicts = defaultdict(dict)
        current  = None
        values   = {}
        line_of  = None
        for line in log.read_text().splitlines():
            if line.startswith(MARK + " "):
                if current is not None:
                    verdicts[current[0]][current[1]] = self.verdict(current, line_of, values)
                _, key, step = line.split()
                current, values, line_of = (key, step), {}, None
                continue
            if current is None:
                continue
            if line.strip() in (SUCCESS, FAILED, FOUND, EMPTY, EXPIRED):
                if line_of is None:
                    line_of = line.strip()
                continue
            match = VALUE.match(line)
            if match and line_of in (FAILED, FOUND):
                values[match.group(1)] = int(match.group(3))
        if current is not None:
            verdicts[current[0]][current[1]] = self.verdict(current, line_of, values)
        return verdicts

    def verdict(self, current, line, values):
        ports = self.ports[current[0]]
        assignment = {ports[int(name[1:])]: value for name, value in values.items() if int(name[1:]) < len(ports)}
        if line == SUCCESS:
            return ("proved", line, None)
        if line == FAILED:
            return ("differs", line, assignment)
        if line == FOUND:
            if len(assignment) != len(ports):
                return ("undecided", "model not read in full", None)
            return ("found", line, assignment)
        if line == EMPTY:
            return ("none", line, None)
        return ("undecided", line or "no verdict in the log", None)


def run_batches(batches, jobs):
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(lambda batch: batch.run(), batches))


def counterexample(assignment):
    ones = [name for name, value in assignment.items() if value]
    return "1 at " + (compress(ones) if ones else "no input") + ", 0 elsewhere"


def verdict_lines(indent, equal, inverted):
    for polarity, state in (("equal", equal), ("inverted", inverted)):
        print(f"{indent}{polarity + ':':<10}{state[1]}" +
              (f"  counterexample {counterexample(state[2])}" if state[2] else ""))


# =============================================================================
# Anchors and nets by name
# =============================================================================

def find_insts(block, text):
    pattern = pattern_of(text)
    found = [inst for inst in block.getInsts()
             if pattern.match(plain(inst.getName())) or pattern.match(SUFFIX.sub("", plain(inst.getName())))]
    if not found:
        raise Failure(f"no instance matches {text}")
    return found


def anchor_nets(netlist, texts):
    """Nets at the anchors, with the register each anchor's D pin belongs to."""
    nets  = {}
    owner = {}
    for text in texts:
        inst_text, pin = text.rsplit("/", 1) if re.search(r"/\w+$", text) else (text, "")
        for inst in find_insts(netlist.block, inst_text):
            kind = netlist.kind(inst)
            name = pin or ("D" if kind == "register" else "")
            iterm = inst.findITerm(name) if name else None
            if iterm is None or not iterm.isInputSignal():
                raise Failure(f"anchor {text}: {inst.getName()} has no input pin {name or '(none given)'}")
            if iterm.getNet() is None:
                raise Failure(f"anchor {text}: {inst.getName()}/{name} is open")
            net = iterm.getNet()
            nets[net.getId()] = net
            if kind == "register" and name == "D":
                leaf_name = SUFFIX.sub("", plain(inst.getName()))
                owner.setdefault(net.getId(), set()).add(netlist.leaf(leaf_name, ("inst", inst.getId())))
    return list(nets.values()), owner


def find_net(netlist, text):
    block = netlist.block
    if "/" in text:
        inst_text, _, pin = text.rpartition("/")
        insts = find_insts(block, inst_text)
        if len(insts) != 1:
            raise Failure(f"{inst_text} matches {len(insts)} instances")
        iterm = insts[0].findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            raise Failure(f"{text} has no net")
        return iterm.getNet()
    for name in (text, re.sub(r"(?<!\\)([\[\]])", r"\\\1", text)):
        net = block.findNet(name)
        if net is not None:
            return net
    raise Failure(f"no net {text}")


# =============================================================================
# Modes
# =============================================================================

def prove_functions(netlist, options, work):
    roots, owner = anchor_nets(netlist, options.anchor)
    depth = netlist.cone(roots)
    nets = {key: netlist.nets[key] for key in depth}
    for net in nets.values():
        netlist.support(net)
    leaves = frozenset().union(*(netlist.support(net) for net in roots))
    print(f"cone of {len(options.anchor)} anchor pattern(s): {len(roots)} nets at the anchors, "
          f"{len(nets)} nets, {len(leaves)} leaves")

    functions = [(path, True) for path in options.spec] + [(path, False) for path in options.attempt]
    if not functions:
        raise Failure("no function given (--spec or --try)")
    specs = [(read_spec(path, work), required) for path, required in functions]

    batches = []
    plans   = []
    for spec, required in specs:
        batch = Batch(netlist, f"function_{spec.name}", work, options.timeout)
        candidates = []
        for key, net in sorted(nets.items(), key=lambda item: (depth[item[0]], item[1].getName())):
            owners = sorted(owner.get(key, ())) if OWN_STATE in spec.inputs else [None]
            for own in owners:
                if not options.all and netlist.support(net) != spec.support(own):
                    continue
                label = f"{key}_{len(candidates)}"
                batch.prove(label, net, spec, spec.binding(own))
                candidates.append((label, net, own))
        batches.append(batch)
        plans.append((spec, required, candidates))

    results = run_batches(batches, options.jobs)
    missing = 0
    for (spec, required, candidates), verdicts in zip(plans, results):
        own_text = f" ({OWN_STATE} bound to each anchor register)" if OWN_STATE in spec.inputs else ""
        print()
        print(f"function {spec.name}  ({spec.path}){own_text}")
        print(f"  support {len(spec.inputs)}: {compress(spec.inputs)}")
        chosen = "every net of the cone" if options.all else "support equal to the spec"
        print(f"  candidates {len(candidates)} ({chosen})")
        proved = []
        for label, net, own in candidates:
            verdict = verdicts.get(label, {})
            equal    = verdict.get("equal", ("undecided", "no verdict in the log", None))
            inverted = verdict.get("inverted", ("undecided", "no verdict in the log", None))
            bound = f"  {OWN_STATE}={own}" if own else ""
            if equal[0] == "proved":
                state = "PROVED equal"
                proved.append((net, "equal", own))
            elif inverted[0] == "proved":
                state = "PROVED inverted"
                proved.append((net, "inverted", own))
            elif "undecided" in (equal[0], inverted[0]):
                state = f"UNDECIDED ({equal[1]}; {inverted[1]})"
            else:
                state = "differs"
            if options.all and state == "differs":
                continue
            print(f"    {net.getName()}  depth {depth[net.getId()]}{bound}  {netlist.describe(net)}")
            print(f"        {state}")
            verdict_lines("        ", equal, inverted)
        if not proved:
            nearest = []
            wanted = spec.support(None) if OWN_STATE not in spec.inputs else None
            if wanted is not None:
                for key, net in nets.items():
                    support = netlist.support(net)
                    if support >= wanted and support != wanted:
                        nearest.append((len(support - wanted), depth[key], net, support - wanted))
                nearest.sort(key=lambda item: (item[0], item[1], item[2].getName()))
            if nearest:
                print(f"  nets whose support holds the spec's, fewest extra leaves first:")
                for extra, level, net, leaves_over in nearest[:NEAREST]:
                    print(f"    {net.getName()}  depth {level}  {netlist.describe(net)}")
                    print(f"        {extra} extra: {compress(leaves_over)}")
            if required:
                missing += 1
            print(f"RESULT {spec.name} NONE{'' if required else ' (tried, not required)'}: no net proves")
        for net, polarity, own in proved:
            bound = f" {OWN_STATE}={own}" if own else ""
            print(f"RESULT {spec.name} PROVED {polarity} {net.getName()} {netlist.driver(net)[0]}{bound}")
    return missing


def prove_net(netlist, options, work):
    net  = find_net(netlist, options.net)
    spec = read_spec(options.spec[0], work)
    own  = plain(options.own) if options.own else None
    if OWN_STATE in spec.inputs and own is None:
        raise Failure(f"{spec.name} uses {OWN_STATE}: give the register with --own")
    support = netlist.support(net)
    print(f"net {net.getName()}  {netlist.describe(net)}")
    print(f"  net support  {len(support)}: {compress(support)}")
    print(f"  spec support {len(spec.inputs)}: {compress(spec.support(own))}")
    batch = Batch(netlist, f"net_{spec.name}", work, options.timeout)
    batch.prove("net", net, spec, spec.binding(own))
    verdict  = run_batches([batch], 1)[0].get("net", {})
    equal    = verdict.get("equal", ("undecided", "no verdict in the log", None))
    inverted = verdict.get("inverted", ("undecided", "no verdict in the log", None))
    verdict_lines("  ", equal, inverted)
    if equal[0] == "proved" or inverted[0] == "proved":
        polarity = "equal" if equal[0] == "proved" else "inverted"
        print(f"RESULT {spec.name} PROVED {polarity} {net.getName()} {netlist.driver(net)[0]}")
        return 0
    print(f"RESULT {spec.name} NONE: {net.getName()} does not prove")
    return 1


def cube_spec(name, cube, path):
    ports = sorted(cube)
    terms = " & ".join(("" if cube[leaf] else "~") + escaped(leaf) for leaf in ports)
    text = [f"module {name} ("] + [f"  input {escaped(leaf)}," for leaf in ports] + \
           ["  output value", ");", f"  assign value = {terms};", "endmodule\n"]
    path.write_text("\n".join(text))
    return Spec(str(path), name, ports, "value")


def prove_decodes(netlist, options, work):
    registers = []
    for text in options.registers:
        registers += [inst for inst in find_insts(netlist.block, text) if netlist.kind(inst) == "register"]
    if not registers:
        raise Failure("no register matches " + " ".join(options.registers))
    roots = []
    names = set()
    for inst in registers:
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                roots.append(iterm.getNet())
                names.add(netlist.source(iterm.getNet())[1])
    depth = netlist.fanout(roots, options.levels)
    inside = []
    for key, level in sorted(depth.items(), key=lambda item: (item[1], netlist.nets[item[0]].getName())):
        net = netlist.nets[key]
        support = netlist.support(net)
        if len(support) >= 2 and support <= names:
            inside.append(net)
    print(f"fan-out of {len(registers)} registers ({compress(names)}), {options.levels} levels: "
          f"{len(depth)} nets, {len(inside)} with support of two or more of these registers alone")

    # Search for an input assignment of each value, then prove the cube it
    # implies. An AND of literals has exactly one assignment that gives 1, and
    # a NAND exactly one that gives 0.
    search = Batch(netlist, "decode_search", work, options.timeout)
    for net in inside:
        search.search(f"{net.getId()}_1", net, 1)
        search.search(f"{net.getId()}_0", net, 0)
    found = run_batches([search], 1)[0]

    proofs = Batch(netlist, "decode_proof", work, options.timeout)
    trials = {}
    for net in inside:
        for value in (1, 0):
            verdict = found.get(f"{net.getId()}_{value}", {}).get("search", ("undecided", "no verdict", None))
            if verdict[0] == "found":
                key = f"{net.getId()}_{value}"
                spec = cube_spec(f"proof_cube_{key}", verdict[2], work / f"cube_{key}.v")
                proofs.prove(key, net, spec, spec.binding())
                trials[key] = (net, value, verdict[2])
            elif verdict[0] == "undecided":
                trials[f"{net.getId()}_{value}"] = (net, value, None)
    verdicts = run_batches([proofs], 1)[0]

    listed    = 0
    undecided = 0
    others    = []
    print()
    for net in inside:
        shapes = []
        for value, polarity, shape in ((1, "equal", "AND"), (0, "inverted", "NAND")):
            key = f"{net.getId()}_{value}"
            if key not in trials:
                continue
            cube = trials[key][2]
            state = verdicts.get(key, {}).get(polarity, ("undecided", "no verdict in the log", None)) \
                if cube is not None else ("undecided", "no model search verdict", None)
            if state[0] == "undecided":
                undecided += 1
                print(f"  {net.getName()}  UNDECIDED {shape}: {state[1]}")
            elif state[0] == "proved":
                shapes.append((shape, cube, state[1]))
        if not shapes:
            others.append(net)
            continue
        listed += 1
        print(f"  {net.getName()}  level {depth[net.getId()]}  {netlist.describe(net)}")
        for shape, cube, line in shapes:
            print(f"      {shape} of {len(cube)} literals, net is {1 if shape == 'AND' else 0} exactly when "
                  f"{assignment_text(cube)}")
            print(f"      {line}")
    if others:
        print(f"  other functions of these registers alone ({len(others)}):")
        for net in others:
            print(f"    {net.getName()}  level {depth[net.getId()]}  support {compress(netlist.support(net))}")
    print(f"RESULT decode {listed} nets proved as AND or NAND of register literals"
          f"{f', {undecided} undecided' if undecided else ''}")
    return 0 if listed and not undecided else 1


def repeater(model):
    """"buffer" or "inverter" from a cell's Liberty model, else None."""
    body = [line.strip() for line in model.splitlines()[1:-1]
            if line.strip() and not line.strip().startswith(("input", "output", "wire"))]
    ports = re.match(r"module \S+\((.*?)\);", model)
    if ports is None or ports.group(1).replace(" ", "") != "A,Y":
        return None
    if body == ["assign Y = A;"]:
        return "buffer"
    if body == ["assign _0_ = ~A;", "assign Y = _0_;"]:
        return "inverter"
    return None


def prove_trees(netlist, options, work):
    failed = 0
    for text in options.registers:
        for inst in find_insts(netlist.block, text):
            if netlist.kind(inst) != "register":
                raise Failure(f"{inst.getName()} is not a register")
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
            if len(outputs) != 1:
                raise Failure(f"{inst.getName()} drives {len(outputs)} nets")
            start = outputs[0].getNet()
            name = netlist.source(start)[1]
            inverted = netlist.source(start)[2]

            # Walk through cells whose Liberty function is Y=A or Y=!A
            tree  = []
            seen  = set()
            queue = deque([(start, inverted, 0)])
            while queue:
                net, negated, level = queue.popleft()
                if net.getId() in seen:
                    continue
                seen.add(net.getId())
                tree.append((net, negated, level))
                for iterm in net.getITerms():
                    if not iterm.isInputSignal() or netlist.kind(iterm.getInst()) != "gate":
                        continue
                    shape = repeater(netlist.models[iterm.getInst().getMaster().getName()])
                    if shape is None:
                        continue
                    for output in iterm.getInst().getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            queue.append((output.getNet(), negated ^ (shape == "inverter"), level + 1))

            path = work / f"tree_{re.sub(r'[^A-Za-z0-9_]+', '_', name)}.v"
            path.write_text(f"module proof_value (input {escaped(name)}, output value);\n"
                            f"  assign value = {escaped(name)};\nendmodule\n")
            spec = Spec(str(path), "proof_value", [name], "value")
            batch = Batch(netlist, f"tree_{path.stem[5:]}", work, options.timeout)
            for net, _, _ in tree:
                batch.prove(str(net.getId()), net, spec, spec.binding())
            verdicts = run_batches([batch], 1)[0]

            print(f"register {inst.getName()} ({inst.getMaster().getName()}), value {name}: "
                  f"{len(tree)} nets through buffers and inverters")
            failures = 0
            for net, negated, level in tree:
                verdict = verdicts.get(str(net.getId()), {})
                polarity = "inverted" if negated else "equal"
                state = verdict.get(polarity, ("undecided", "no verdict in the log", None))
                mark = "proved" if state[0] == "proved" else "NOT PROVED"
                if state[0] != "proved":
                    failures += 1
                print(f"  {'~' if negated else ' '}{name:<24} {net.getName():<36} level {level:<3} "
                      f"{netlist.describe(net)}  {mark}")
            print(f"RESULT tree {name} {len(tree)} nets {'PASS' if not failures else 'FAIL'}")
            failed += failures
    return failed


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(prog="prove_nets.py")
    parser.add_argument("mode", choices=["cone", "net", "decode", "tree"])
    parser.add_argument("--db", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--models")
    parser.add_argument("--anchor", action="append", default=[])
    parser.add_argument("--spec", action="append", default=[])
    parser.add_argument("--try", dest="attempt", action="append", default=[])
    parser.add_argument("--all", action="store_true")
    parser.add_argument("--net")
    parser.add_argument("--own")
    parser.add_argument("--registers", action="append", default=[])
    parser.add_argument("--levels", type=int, default=LEVELS)
    parser.add_argument("--timeout", type=int, default=TIMEOUT)
    parser.add_argument("--jobs", type=int, default=1)
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    if options.mode == "cone" and not options.anchor:
        raise Failure("cone needs --anchor")
    if options.mode == "net" and (not options.net or len(options.spec) != 1):
        raise Failure("net needs --net and one --spec")
    if options.mode in ("decode", "tree") and not options.registers:
        raise Failure(f"{options.mode} needs --registers")

    db, block = read_database(Path(options.db))
    models = read_models(Path(options.models) if options.models else None, work)
    netlist = Netlist(block, db.getTech().getDbUnitsPerMicron(), models)
    print(f"prove_nets {options.mode}: {options.db}, {len(block.getInsts())} instances, {len(models)} cell models")

    modes = {"cone": prove_functions, "net": prove_net, "decode": prove_decodes, "tree": prove_trees}
    failed = modes[options.mode](netlist, options, work)
    print(f"RESULT prove_nets {options.mode} {'PASS' if failed == 0 else 'FAIL'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  {error}" if isinstance(error, (Failure, Broken)) else f"FAIL  {type(error).__name__}: {error}")
        print("RESULT prove_nets FAIL")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
