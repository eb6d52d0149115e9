#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT_LIBS = "platforms/asap7/lib/NLDM"
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
TIMEOUT = 900

# Yosys reads the RTL flat and down to single-bit gates, so that the walk below sees every
# net bit. dffunmap turns enables and synchronous resets back into plain logic in front of D.
YOSYS_SCRIPT = """read_liberty -lib {libs}
read_slang --top {top} {defines} {files}
hierarchy -top {top}
proc
flatten
memory
opt_clean
dffunmap
techmap
opt_clean
write_json {netlist}
"""

GATES = {
    "$_BUF_": lambda p: p["A"],
    "$_NOT_": lambda p: inv(p["A"]),
    "$_AND_": lambda p: conj(p["A"], p["B"]),
    "$_NAND_": lambda p: inv(conj(p["A"], p["B"])),
    "$_OR_": lambda p: disj(p["A"], p["B"]),
    "$_NOR_": lambda p: inv(disj(p["A"], p["B"])),
    "$_XOR_": lambda p: xor(p["A"], p["B"]),
    "$_XNOR_": lambda p: inv(xor(p["A"], p["B"])),
    "$_ANDNOT_": lambda p: conj(p["A"], inv(p["B"])),
    "$_ORNOT_": lambda p: disj(p["A"], inv(p["B"])),
    "$_MUX_": lambda p: mux(p["S"], p["A"], p["B"]),
    "$_NMUX_": lambda p: inv(mux(p["S"], p["A"], p["B"])),
    "$_AOI3_": lambda p: inv(disj(conj(p["A"], p["B"]), p["C"])),
    "$_OAI3_": lambda p: inv(conj(disj(p["A"], p["B"]), p["C"])),
    "$_AOI4_": lambda p: inv(disj(conj(p["A"], p["B"]), conj(p["C"], p["D"]))),
    "$_OAI4_": lambda p: inv(conj(disj(p["A"], p["B"]), disj(p["C"], p["D"]))),
}
IGNORED = {"$check", "$print", "$scopeinfo", "$assert", "$assume", "$cover"}
PLAIN_FLOP = re.compile(r"\$_DFF_[NP]_$")
RESET_FLOP = re.compile(r"\$_DFF_([NP])([NP])([01])_$")


class CheckError(Exception):
    pass


# THREE-VALUED LOGIC
# Values are 0, 1 or None for unknown.
def inv(a):
    return None if a is None else 1 - a


def conj(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else None


def disj(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else None


def xor(a, b):
    return None if a is None or b is None else a ^ b


def mux(select, low, high):
    if select == 0:
        return low
    if select == 1:
        return high
    return low if low == high else None


def merge(a, b):
    return a if a == b else None


# LIBERTY
def liberty_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:index]
    raise CheckError("unbalanced braces in a Liberty group")


def expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = parse_or()
            take()
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_and():
        node = primary()
        while peek() is not None and peek() not in "|+^)":
            if peek() in "&*":
                take()
            node = ("and", node, primary())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_or():
        node = parse_xor()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_xor())
        return node

    return parse_or()


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values.get(node[1])
    if kind == "not":
        return inv(evaluate(node[1], values))
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": conj, "or": disj, "xor": xor}[kind](left, right)


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def cell_models(paths, wanted):
    models = {}
    for path in paths:
        text = liberty_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            if name not in wanted or name in models:
                continue
            body = group_body(text, match.end())
            model = {"kind": "logic", "functions": {}}
            state = re.search(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
            if re.search(r"\bmemory\s*\(", body):
                model["kind"] = "macro"
            elif "clock_gating_integrated_cell" in body:
                model["kind"] = "gate"
                model["enables"] = [pin.group(1) for pin in re.finditer(
                    r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gate_(?:enable|test)_pin\s*:\s*true", body)]
            elif state:
                inner = group_body(body, state.end())
                model["kind"] = state.group(1)
                model["state"] = (state.group(2), state.group(3))
                for key in ("clear", "preset", "next_state", "data_in", "enable", "clocked_on"):
                    value = attribute(inner, key)
                    model[key] = expression(value) if value else None
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                function = attribute(group_body(body, pin.end() - 1), "function")
                if function:
                    model["functions"][pin.group(1)] = expression(function)
            models[name] = model
    return models


def stored_value(model, pins):
    """Next value of a kit flop's or latch's state variable, given its pin values."""
    clear = evaluate(model["clear"], pins) if model.get("clear") else 0
    preset = evaluate(model["preset"], pins) if model.get("preset") else 0
    if model["kind"] == "ff":
        value = evaluate(model["next_state"], pins)
    else:
        value = mux(evaluate(model["enable"], pins), None, evaluate(model["data_in"], pins))
    if preset == 1:
        value = 1
    elif preset is None:
        value = merge(value, 1)
    if clear == 1:
        value = 0
    elif clear is None:
        value = merge(value, 0)
    return value


# NETLIST
class Netlist:
    def __init__(self, module, models):
        self.cells = module["cells"]
        self.models = models
        self.driver = {}
        self.readers = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                output = directions.get(port) == "output" or (cell["type"] in GATES and port == "Y") \
                    or (cell["type"].startswith("$_DFF") and port == "Q")
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if output:
                        self.driver[bit] = (name, port)
                    else:
                        self.readers[bit].append((name, port))
        self.ports = module["ports"]
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    offset = net.get("offset", 0)
                    self.names[bit] = (name, index + offset if len(net["bits"]) > 1 else None, net["hide_name"])

    def name(self, bit):
        name, index, _ = self.names.get(bit, (f"net {bit}", None, 1))
        return name if index is None else f"{name}[{index}]"

    def model(self, cell):
        return self.models.get(self.cells[cell]["type"])

    def pin_bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if len(bits) == 1 else None


def resolve(netlist, bit):
    """Follows buffers and inverters back from a bit to a top port; returns (port, inverted)."""
    inverted = False
    for _ in range(64):
        for port, info in netlist.ports.items():
            if info["direction"] == "input" and info["bits"] == [bit]:
                return port, inverted
        if bit not in netlist.driver:
            return None, inverted
        cell, _ = netlist.driver[bit]
        kind = netlist.cells[cell]["type"]
        if kind not in ("$_BUF_", "$_NOT_"):
            return None, inverted
        inverted ^= kind == "$_NOT_"
        bit = netlist.cells[cell]["connections"]["A"][0]
    return None, inverted


def reset_flops(netlist, resets):
    """Flops whose asynchronous set or clear comes from a reset pin, with the value each
    output takes while that reset is asserted."""
    found = []
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        model = netlist.model(name)
        if RESET_FLOP.match(kind):
            polarity, reset_polarity, value = RESET_FLOP.match(kind).groups()
            port, inverted = resolve(netlist, cell["connections"]["R"][0])
            if port in resets and (resets[port] ^ inverted) == (reset_polarity == "P"):
                found.append((name, port, {cell["connections"]["Q"][0]: int(value)}))
        elif model and model["kind"] in ("ff", "latch"):
            asynchronous = set()
            for key in ("clear", "preset"):
                if model.get(key):
                    asynchronous |= pins_of(model[key])
            for pin in sorted(asynchronous):
                bit = netlist.pin_bit(name, pin)
                if bit is None or isinstance(bit, str):
                    continue
                port, inverted = resolve(netlist, bit)
                if port not in resets:
                    continue
                pins = {other: None for other in cell["connections"]}
                for other in asynchronous:
                    other_bit = netlist.pin_bit(name, other)
                    pins[other] = int(other_bit) if isinstance(other_bit, str) and other_bit in "01" else None
                pins[pin] = int(resets[port] ^ inverted)
                state = {model["state"][0]: None, model["state"][1]: None}
                clear = evaluate(model["clear"], pins) if model.get("clear") else 0
                preset = evaluate(model["preset"], pins) if model.get("preset") else 0
                if clear != 1 and preset != 1:
                    continue
                state[model["state"][0]] = 1 if preset == 1 else 0
                state[model["state"][1]] = inv(state[model["state"][0]])
                outputs = {}
                for output, function in model["functions"].items():
                    bit_out = netlist.pin_bit(name, output)
                    if isinstance(bit_out, int):
                        outputs[bit_out] = evaluate(function, state)
                found.append((name, port, outputs))
                break
    return found


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    return set().union(*(pins_of(child) for child in node[1:]))


def fanout(netlist, start):
    """Register and macro pins reached from the start bits through combinational cells."""
    seen = set(start)
    queue = list(start)
    reached = []
    while queue:
        bit = queue.pop()
        for cell, port in netlist.readers.get(bit, []):
            kind = netlist.cells[cell]["type"]
            model = netlist.model(cell)
            if kind in GATES or (model and model["kind"] == "logic"):
                outputs = ["Y"] if kind in GATES else list(model["functions"])
                for output in outputs:
                    for out_bit in netlist.cells[cell]["connections"].get(output, []):
                        if isinstance(out_bit, int) and out_bit not in seen:
                            seen.add(out_bit)
                            queue.append(out_bit)
            elif kind in IGNORED:
                continue
            else:
                reached.append((cell, port))
    return reached


def constant(netlist, bit, forced, memo):
    """Three-valued value of a bit with the forced bits set and every other source unknown."""
    if isinstance(bit, str):
        return int(bit) if bit in "01" else None
    stack = [bit]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current in forced:
            memo[current] = forced[current]
            stack.pop()
            continue
        cell, _ = netlist.driver.get(current, (None, None))
        kind = netlist.cells[cell]["type"] if cell else None
        if kind not in GATES:
            memo[current] = None
            stack.pop()
            continue
        inputs = {port: bits[0] for port, bits in netlist.cells[cell]["connections"].items() if port != "Y"}
        pending = [value for value in inputs.values() if isinstance(value, int) and value not in memo]
        if pending:
            stack.extend(pending)
            continue
        values = {port: (memo[value] if isinstance(value, int) else (int(value) if value in "01" else None))
                  for port, value in inputs.items()}
        memo[current] = GATES[kind](values)
        stack.pop()
    return memo[bit]


def next_state(netlist, cell, forced, memo):
    """Next state of a register with the forced bits set; None where it is not a constant."""
    info = netlist.cells[cell]
    kind = info["type"]

    def value(port):
        bits = info["connections"].get(port, ["x"])
        return constant(netlist, bits[0], forced, memo)

    if PLAIN_FLOP.match(kind):
        return value("D")
    match = RESET_FLOP.match(kind)
    if match:
        active = 1 if match.group(2) == "P" else 0
        return mux(xor(value("R"), 1 - active), value("D"), int(match.group(3)))
    model = netlist.model(cell)
    if model and model["kind"] in ("ff", "latch"):
        pins = {port: value(port) for port in info["connections"]
                if info.get("port_directions", {}).get(port) == "input"}
        return stored_value(model, pins)
    if model and model["kind"] == "gate":
        enable = 0
        for pin in model["enables"]:
            enable = disj(enable, value(pin))
        return enable
    return None


def register_name(netlist, cell):
    info = netlist.cells[cell]
    if info["type"].startswith("$_DFF"):
        return netlist.name(info["connections"]["Q"][0])
    return cell


def group(names):
    """Folds single bits of one bus into a range, as in u_regs.cfg_hash_seed[31:0]."""
    buses = collections.defaultdict(list)
    whole = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            whole.append(name)
    folded = list(whole)
    for bus, indices in buses.items():
        indices.sort()
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        for low, high in runs:
            folded.append(f"{bus}[{high}:{low}]" if high != low else f"{bus}[{low}]")
    return sorted(folded)


def synthesize(design, out, flow_home):
    yosys = shutil.which("yosys")
    if not yosys:
        raise CheckError("yosys is not on the path")
    files = [ROOT / name for name in design["files"]]
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        raise CheckError(f"missing source {missing[0]}")
    libs = [flow_home / KIT_LIBS / KIT_SEQUENTIAL]
    for macro in design.get("macros") or []:
        path = flow_home / KIT_LIBS / f"{macro}.lib"
        if path.is_file():
            libs.append(path)
    if not libs[0].is_file():
        raise CheckError(f"missing kit library {libs[0]}")
    defines = " ".join(f"-D {name}" for name in design.get("defines") or [])
    netlist = out / "flat.json"
    script = out / "flat.ys"
    script.write_text(YOSYS_SCRIPT.format(libs=" ".join(map(str, libs)), top=design["top"], defines=defines,
                                          files=" ".join(map(str, files)), netlist=netlist))
    log = out / "yosys.log"
    try:
        result = subprocess.run([yosys, "-q", "-l", str(log), str(script)], cwd=ROOT, stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=TIMEOUT, check=False)
    except subprocess.TimeoutExpired as error:
        raise CheckError(f"yosys timed out after {TIMEOUT} s, see {log}") from error
    if result.returncode != 0 or not netlist.is_file():
        errors = [line for line in log.read_text(errors="replace").splitlines() if "ERROR" in line or "error:" in line]
        raise CheckError(f"yosys failed on {design['top']}: {errors[0] if errors else 'see ' + str(log)}")
    return json.loads(netlist.read_text()), libs


def main():
    parser = argparse.ArgumentParser(description="Reset-domain crossings of asynchronously asserted resets")
    parser.add_argument("--design", default="designs/quad.json", help="design description with top, files and resets")
    parser.add_argument("--out", default="build/checks/reset_domains", help="folder for the netlist and report")
    args = parser.parse_args()

    out = ROOT / args.out
    report = out / "report.txt"
    try:
        out.mkdir(parents=True, exist_ok=True)
        if report.exists():
            report.unlink()
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set")
        design_path = ROOT / args.design
        if not design_path.is_file():
            raise CheckError(f"no design description {args.design}")
        design = json.loads(design_path.read_text())
        resets = {}
        for reset in [design.get("reset")] + list(design.get("more_resets") or []):
            if reset:
                resets[reset["port"]] = 0 if reset["active"] == "low" else 1
        if not resets:
            raise CheckError(f"{args.design} names no reset")

        flat, libs = synthesize(design, out, pathlib.Path(flow_home))
        module = flat["modules"].get(design["top"])
        if not module or not module["cells"]:
            raise CheckError(f"the netlist of {design['top']} is empty")
        wanted = {cell["type"] for cell in module["cells"].values() if not cell["type"].startswith("$")}
        models = cell_models(libs, wanted)
        unknown = sorted(wanted - set(models))
        for name in unknown:
            models[name] = {"kind": "macro", "functions": {}}
        netlist = Netlist(module, models)
        registers = sum(1 for cell in module["cells"].values()
                        if cell["type"].startswith("$_DFF") or models.get(cell["type"], {}).get("kind") in ("ff", "latch"))
        if not registers:
            raise CheckError(f"{design['top']} holds no register")

        sources = reset_flops(netlist, resets)
        if not sources:
            raise CheckError(f"no flop of {design['top']} is set or cleared by {', '.join(resets)}")
    except (CheckError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"FAIL {error}")
        return 1

    # WALK
    findings = []
    print(f"{'reset net':40} {'pin':10} {'registers':>9} {'not reset':>9} {'macro pins':>10}")
    for cell, port, outputs in sources:
        for bit, asserted in outputs.items():
            net = netlist.name(bit)
            memo = {}
            forced = {bit: asserted}
            unreset = collections.defaultdict(list)
            macro_pins = []
            count = 0
            for target, pin in fanout(netlist, [bit]):
                kind = netlist.model(target)["kind"] if netlist.model(target) else "register"
                if kind == "macro":
                    bits = netlist.cells[target]["connections"][pin]
                    macro_pins.append(f"{target}.{pin}" + (f"[{bits.index(bit)}]" if len(bits) > 1 and bit in bits else ""))
                    continue
                count += 1
                if next_state(netlist, target, forced, memo) is None:
                    unreset[register_name(netlist, target)].append(pin)
            for name in group(unreset):
                findings.append(f"{net}\tregister\t{name}\tnot reset by {net}")
            for name in group(macro_pins):
                findings.append(f"{net}\tmacro input\t{name}\treached by {net}")
            print(f"{net:40} {port:10} {count:9d} {len(unreset):9d} {len(set(macro_pins)):10d}")

    report.write_text("".join(line + "\n" for line in findings))
    if findings:
        for line in findings[:40]:
            print("  " + line.replace("\t", "  "))
        if len(findings) > 40:
            print(f"  ... {len(findings) - 40} more")
        print(f"FAIL {len(findings)} reset-domain paths, listed in {report.relative_to(ROOT)}")
        return 1
    print(f"PASS {len(sources)} asynchronously set or cleared flops; their fanout reaches only state that "
          f"the same reset clears")
    return 0


if __name__ == "__main__":
    sys.exit(main())
