#!/usr/bin/env python3
# ============================================================================
# netlist.py                     Changed registers and their new cones
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?e?df|dl[hl]|s?lgcp)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
REGISTER = re.compile(r"^sg13g2_s?e?df")

# Pins of a new flop that the stage connects itself, from the database
LOCAL_PINS = {"CLK", "RESET_B", "SET_B"}


class EcoError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------

def pin_bit_name(pin, width, index):
    return pin if width == 1 else f"{pin}[{index}]"


class Netlist:
    def __init__(self, path, cells, work, label):
        json_path = os.path.join(work, f"{label}.json")
        script = os.path.join(work, f"{label}_json.ys")
        with open(script, "w") as out:
            out.write(f"read_rtlil {cells}\ndelete rbs_top\nread_verilog {path}\nwrite_json {json_path}\n")
        subprocess.run(["yosys", "-q", "-s", script], check=True)
        with open(path, "rb") as source:
            self.digest = hashlib.sha256(source.read()).digest()
        with open(json_path) as source:
            design = json.load(source)
        module = design["modules"]["rbs_top"]
        self.cells = module["cells"]
        self.ports = module["ports"]

        # Net bits: driver and loads
        self.driver = {}
        self.loads = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                pin = pin_bit_name(name, len(port["bits"]), index)
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, pin)
                else:
                    self.loads.setdefault(bit, []).append(("port", name, pin))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise EcoError(f"{name} ({cell['type']}) has pin {pin} of no known direction")
                for index, bit in enumerate(bits):
                    pin_bit = pin_bit_name(pin, len(bits), index)
                    if directions[pin] == "output":
                        self.driver[bit] = ("cell", name, pin_bit)
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin_bit))

        # Net names, public ones first
        self.bit_name = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.bit_name:
                    self.bit_name[bit] = pin_bit_name(name, len(net["bits"]), index)

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        if not cell_type.startswith("sg13g2_") or SEQUENTIAL.match(cell_type):
            return "cut"
        if cell_type in TIE:
            return "tie"
        if BUFFER.match(cell_type):
            return "buffer"
        return "logic"

    def registers(self):
        return {name for name, cell in self.cells.items() if REGISTER.match(cell["type"])}

    def driver_bit(self, name, pin_bit):
        return self.pin_bit(name, pin_bit)

    def pin_bit(self, name, pin_bit):
        pin, _, index = pin_bit.partition("[")
        bits = self.cells[name]["connections"][pin]
        return bits[int(index[:-1]) if index else 0]

    # Cut points: outputs of sequential cells, macros and ports drive the
    # combinational part; their inputs are its endpoints.
    def endpoints(self):
        found = {}
        for name, cell in self.cells.items():
            if self.kind(name) != "cut":
                continue
            directions = cell["port_directions"]
            for pin, bits in cell["connections"].items():
                if directions[pin] == "output":
                    continue
                for index, bit in enumerate(bits):
                    found[f"{name}/{pin_bit_name(pin, len(bits), index)}"] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    found[f"port/{pin_bit_name(name, len(port['bits']), index)}"] = bit
        return found

    def source_name(self, bit):
        if isinstance(bit, str):
            return None
        kind, name, pin = self.driver.get(bit, (None, None, None))
        if kind == "port":
            return f"port/{pin}"
        if kind == "cell" and self.kind(name) == "cut":
            return f"{name}/{pin}"
        return None


# ----------------------------------------------------------------------------
# Equivalence of every endpoint
# ----------------------------------------------------------------------------

def escaped(name):
    return "\\" + name + " "


def write_cut(netlist, module_name, inputs, outputs, path):
    wire = {}

    def net(bit):
        if isinstance(bit, str):
            return {"0": "1'b0", "1": "1'b1"}.get(bit, "1'b0")
        source = netlist.source_name(bit)
        if source is not None:
            return escaped(source)
        if bit not in wire:
            wire[bit] = f"n{bit}"
        return wire[bit]

    lines = []
    for name, cell in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == "cut":
            continue
        if kind == "tie":
            bit = cell["connections"][next(iter(cell["connections"]))][0]
            lines.append(f"  assign {net(bit)} = 1'b{TIE[cell['type']]};")
            continue
        pins = ", ".join(f".{pin}({net(bits[0])})" for pin, bits in cell["connections"].items())
        lines.append(f"  {cell['type']} {escaped('c_' + name)}({pins});")
    endpoints = netlist.endpoints()
    for name in outputs:
        lines.append(f"  assign {escaped(name)} = {net(endpoints[name])};")

    with open(path, "w") as out:
        ports = [escaped(name) for name in inputs + outputs]
        out.write(f"module {module_name}(\n  " + ",\n  ".join(ports) + "\n);\n")
        for name in inputs:
            out.write(f"  input {escaped(name)};\n")
        for name in outputs:
            out.write(f"  output {escaped(name)};\n")
        for bit in sorted(wire):
            out.write(f"  wire {wire[bit]};\n")
        out.write("\n".join(lines) + "\n endmodule\n")


# Structural number of a net: the cell types and pins before it, with the
# inputs of symmetric pins sorted, down to the cut points. Equal numbers
# need no proof.
SYMMETRIC = {"A", "B", "C", "D"}


def structure(netlist):
    memo = {}

    def number(bit):
        if isinstance(bit, str):
            return "const " + bit
        if bit in memo:
            return memo[bit]
        pending = [bit]
        while pending:
            top = pending[-1]
            if top in memo:
                pending.pop()
                continue
            source = netlist.source_name(top)
            kind, name, pin = netlist.driver.get(top, (None, None, None))
            if source is not None or kind is None:
                memo[top] = source or "undriven"
                pending.pop()
                continue
            cell = netlist.cells[name]
            if cell["type"] in TIE:
                memo[top] = "const " + TIE[cell["type"]]
                pending.pop()
                continue
            inputs = [(p, bits[0]) for p, bits in cell["connections"].items() if cell["port_directions"][p] == "input"]
            waiting = [b for _, b in inputs if not isinstance(b, str) and b not in memo]
            if waiting:
                pending += waiting
                continue
            values = [(p, b if isinstance(b, str) else memo[b]) for p, b in inputs]
            if BUFFER.match(cell["type"]):
                memo[top] = values[0][1]
            else:
                symmetric = sorted(v for p, v in values if p in SYMMETRIC)
                others = sorted((p, v) for p, v in values if p not in SYMMETRIC)
                key = repr((re.sub(r"_\d+$", "", cell["type"]), pin, symmetric, others))
                memo[top] = hashlib.sha1(key.encode()).hexdigest()
            pending.pop()
        return memo[bit]

    return number


def unproven(release, patched, liberty, work, jobs):
    def sources(netlist):
        names = set()
        for bit in netlist.driver:
            name = netlist.source_name(bit)
            if name is not None:
                names.add(name)
        return names

    inputs = sorted(sources(release) | sources(patched))
    release_ends, patched_ends = release.endpoints(), patched.endpoints()
    compared = sorted(set(release_ends) & set(patched_ends))
    release_number, patched_number = structure(release), structure(patched)
    outputs = [name for name in compared if release_number(release_ends[name]) != patched_number(patched_ends[name])]

    # The rest is proved by SAT, in parallel groups. The verdicts are kept
    # for the same pair of netlists.
    key = hashlib.sha256("\n".join(outputs).encode() + release.digest + patched.digest).hexdigest()
    kept = os.path.join(work, "proved.json")
    if os.path.exists(kept):
        with open(kept) as source:
            verdict = json.load(source)
        if verdict.get("key") == key:
            return set(verdict["failed"]), compared, verdict["summary"]

    groups = [outputs[index::jobs] for index in range(jobs)]
    runs = []
    for index, group in enumerate(groups):
        if not group:
            continue
        gold, gate = os.path.join(work, f"gold_{index}.v"), os.path.join(work, f"gate_{index}.v")
        write_cut(release, "gold", inputs, group, gold)
        write_cut(patched, "gate", inputs, group, gate)
        script = os.path.join(work, f"equiv_{index}.ys")
        with open(script, "w") as out:
            out.write(f"read_liberty -ignore_miss_func {liberty}\n")
            out.write(f"read_verilog {gold} {gate}\n")
            out.write("hierarchy -check\nflatten\nopt_clean\n")
            out.write("rename -hide w:* i:* o:* %u %d\n")
            out.write("equiv_make gold gate equiv\nhierarchy -top equiv\n")
            out.write("equiv_simple\nequiv_status\n")
        log = os.path.join(work, f"equiv_{index}.log")
        runs.append((subprocess.Popen(["yosys", "-q", "-l", log, "-s", script]), log, len(group)))

    failed = set()
    for process, log, count in runs:
        if process.wait():
            raise EcoError(f"the equivalence run of {log} failed")
        with open(log) as text:
            lines = text.readlines()
        if not any("are proven and" in line or "all of them are proven" in line or "Found 0 $equiv" in line
                   for line in lines):
            raise EcoError(f"no equivalence summary in {log}")
        for line in lines:
            match = re.match(r"\s*Unproven \$equiv \S+: \\(\S+)_gold \\\S+_gate", line)
            if match:
                failed.add(match.group(1))
    summary = (f"{len(compared) - len(outputs)} equal by structure, {len(outputs) - len(failed)} proved equal, "
               f"{len(failed)} differ")
    with open(kept, "w") as out:
        json.dump({"key": key, "failed": sorted(failed), "summary": summary}, out)
    return failed, compared, summary


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def eco_name(name):
    return "eco1_" + name.strip("_").replace("\\", "")


def collect_cones(patched, endpoints, new_registers, reuse):
    cells = set()
    inputs = {}
    constants = {}

    def resolve(bit):
        # Buffers of synthesis are passed through; repair buffers the copy.
        while not isinstance(bit, str):
            kind, name, pin = patched.driver.get(bit, (None, None, None))
            if kind == "cell" and patched.kind(name) == "buffer":
                bit = patched.cells[name]["connections"]["A"][0]
                continue
            break
        return bit

    def net_name(bit):
        bit = resolve(bit)
        if isinstance(bit, str):
            constants[bit] = f"eco1_const_{bit}"
            return constants[bit]
        kind, name, pin = patched.driver.get(bit, (None, None, None))
        if kind == "cell" and patched.kind(name) == "tie":
            value = TIE[patched.cells[name]["type"]]
            constants[value] = f"eco1_const_{value}"
            return constants[value]
        label = eco_name(patched.bit_name.get(bit, f"n{bit}"))
        if kind == "cell" and patched.kind(name) == "logic" and reuse(bit):
            inputs[label] = ("gate",) + reuse(bit)
        elif kind == "port":
            inputs[label] = ("port", name, pin)
        elif kind == "cell" and patched.kind(name) == "cut" and name not in new_registers:
            inputs[label] = ("register" if REGISTER.match(patched.cells[name]["type"]) else "macro", name, pin)
        return label

    pending = [bit for bit in endpoints.values()]
    seen = set()
    while pending:
        bit = resolve(pending.pop())
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        kind, name, _ = patched.driver.get(bit, (None, None, None))
        if kind != "cell" or patched.kind(name) != "logic" or reuse(bit):
            continue
        cells.add(name)
        cell = patched.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                pending.append(bits[0])

    described = []
    for name in sorted(cells):
        cell = patched.cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            pins += [pin, net_name(bits[0])]
        described.append((eco_name(name), cell["type"], pins))
    targets = {endpoint: net_name(bit) for endpoint, bit in endpoints.items()}
    return described, inputs, constants, targets


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if text and re.match(r"^[A-Za-z0-9_./:\[\]$-]+$", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


# Trace a flop's clock or reset back through buffers and inverters to a
# register, clock gate or port, counting inversions
def trace_source(patched, bit):
    inverted = 0
    while True:
        if isinstance(bit, str):
            return ("constant", bit, "", inverted)
        kind, name, pin = patched.driver.get(bit, (None, None, None))
        if kind == "port":
            return ("port", name, pin, inverted)
        if kind != "cell":
            raise EcoError(f"net bit {bit} has no driver")
        cell_type = patched.cells[name]["type"]
        if BUFFER.match(cell_type):
            bit = patched.cells[name]["connections"]["A"][0]
        elif re.match(r"^sg13g2_inv_\d+$", cell_type):
            bit = patched.cells[name]["connections"]["A"][0]
            inverted ^= 1
        else:
            return ("cell", name, pin, inverted)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cells", required=True, help="RTLIL with every cell and block as a module")
    parser.add_argument("--work", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--cones", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        release = Netlist(arguments.release, arguments.cells, arguments.work, "release")
        patched = Netlist(arguments.patched, arguments.cells, arguments.work, "patched")

        release_registers = release.registers()
        patched_registers = patched.registers()
        new_registers = sorted(patched_registers - release_registers)
        removed = sorted(release_registers - patched_registers)
        if removed:
            raise EcoError(f"{len(removed)} registers of the release are not in the patched netlist: {removed[:5]}")

        failed, compared, summary = unproven(release, patched, arguments.liberty, arguments.work, arguments.jobs)

        # Endpoints that take a new cone: changed data inputs, and the data
        # inputs of new flops
        changed = {}
        for endpoint in sorted(failed):
            name, _, pin = endpoint.rpartition("/")
            if name != "port" and name in patched.cells and pin in LOCAL_PINS | {"GATE", "CLK"}:
                raise EcoError(f"the {pin} pin of {name} changed; the stage rewires data pins only")
            changed[endpoint] = patched.endpoints()[endpoint]
        flops = []
        for name in new_registers:
            cell = patched.cells[name]
            pins = {}
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input" and pin not in LOCAL_PINS:
                    changed[f"{name}/{pin}"] = bits[0]
            reset_pin = "RESET_B" if "RESET_B" in cell["connections"] else "SET_B"
            flops.append((name, cell["type"], cell["connections"]["CLK"][0], reset_pin,
                          cell["connections"][reset_pin][0], cell["connections"]["Q"][0]))

        if not changed:
            raise EcoError("no register is new or changed")

        # A net of the patched cones that the release's logic already has,
        # by structure, is taken from the gate that drives it there.
        release_number, patched_number = structure(release), structure(patched)
        release_gates = {}
        for bit, (kind, name, pin) in release.driver.items():
            if kind == "cell" and release.kind(name) == "logic":
                release_gates.setdefault(release_number(bit), (name, pin))

        def reuse(bit):
            return release_gates.get(patched_number(bit))

        cells, inputs, constants, targets = collect_cones(patched, changed, set(new_registers), reuse)

        # Clock and reset sources of new flops, by their release names
        def release_source(bit):
            kind, name, pin, inverted = trace_source(patched, bit)
            if kind == "cell" and patched.kind(name) == "logic":
                found = reuse(patched.driver_bit(name, pin))
                if found is None:
                    raise EcoError(f"the source {name}/{pin} of a new flop's clock or reset is not in the release")
                name, pin = found
            return (kind, name, pin, inverted)

        flops = [(name, master, release_source(clock), reset_pin, release_source(reset), q_bit)
                 for name, master, clock, reset_pin, reset, q_bit in flops]
        register_rows = sorted({endpoint.rpartition("/")[0] for endpoint in changed
                                if not endpoint.startswith("port/")
                                and REGISTER.match(patched.cells[endpoint.rpartition("/")[0]]["type"])})
    except (EcoError, subprocess.CalledProcessError) as error:
        print(f"netlist.py: {error}")
        return 1

    with open(arguments.registers, "w") as out:
        out.write(f"# Endpoints compared: {len(compared)}: {summary}\n")
        out.write(f"# Registers new: {len(new_registers)}, changed: {len(register_rows) - len(new_registers)}\n")
        out.write(f"# Cone cells: {len(cells)}, cone inputs: {len(inputs)}\n")
        out.write(f"# {'register':<60} status\n")
        for name in register_rows:
            out.write(f"{name:<62} {'new' if name in new_registers else 'changed'}\n")
        others = [endpoint for endpoint in changed if endpoint.rpartition("/")[0] not in register_rows]
        for endpoint in others:
            out.write(f"{endpoint:<62} changed\n")

    with open(arguments.cones, "w") as out:
        out.write("# Generated by netlist.py\n")
        out.write("set eco1_cells {\n")
        for name, master, pins in cells:
            out.write(f"  {tcl_list([name, master, pins])}\n")
        out.write("}\nset eco1_inputs {\n")
        for label, (kind, name, pin) in sorted(inputs.items()):
            out.write(f"  {tcl_list([label, kind, name, pin])}\n")
        out.write("}\nset eco1_constants {\n")
        for value, label in sorted(constants.items()):
            out.write(f"  {tcl_list([label, value])}\n")
        out.write("}\nset eco1_endpoints {\n")
        for endpoint, label in sorted(targets.items()):
            name, _, pin = endpoint.rpartition("/")
            status = "new" if name in new_registers else "changed"
            out.write(f"  {tcl_list([status, name, pin, label])}\n")
        out.write("}\nset eco1_patched_registers {\n")
        for name in sorted(patched_registers):
            out.write(f"  {tcl_word(name)}\n")
        out.write("}\nset eco1_flops {\n")
        for name, master, clock, reset_pin, reset, q_bit in flops:
            q_net = eco_name(patched.bit_name.get(q_bit, f"n{q_bit}"))
            out.write(f"  {tcl_list([name, master, list(clock), reset_pin, list(reset), q_net])}\n")
        out.write("}\n")

    print(f"netlist.py: {len(register_rows)} registers listed ({len(new_registers)} new), "
          f"{len(cells)} cone cells, {len(inputs)} cone inputs; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
