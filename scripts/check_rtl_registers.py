# Next states of the top's registers, final netlist against the RTL
#
# Proves, with a SAT solver, that the next state of every register bit of the top (or of the
# registers named in REGISTERS) in the final netlist equals the RTL's, for every value of the
# inputs, of the partitions' outputs and of every register. Each register is cut into a free
# input (its present state) and an output (its next state), in the RTL as Yosys reads it and
# in the netlist; the partitions are cut out of both, so that their output pins are free
# inputs too. Registers are matched by name, and partition pins by instance, pin and bit. A
# register bit that synthesis merged into another, or tied off, is found through the output
# port that it drives, and compared with that register or that constant. A netlist cone that
# reads anything else, a register with no match, an unparsed netlist construct or a proof
# that does not finish fails the check. Scan is held off: the cones start at the flip-flops'
# functional D pins.
#
# Environment: NETLIST (the final netlist), DESIGN (the design description, for the RTL
# files), REGISTERS ('*' for every register, or RTL register names as Yosys gives them after
# flattening, separated by spaces), OUT (work folder), SAT_SECONDS (time limit of the proof).

import json
import os
import re
import subprocess
import sys

NAME = "check_rtl_registers"
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}
FLOP_PREFIXES = ("SDF", "DFF")
PARTITIONS = ("cmc_bank", "cmc_writeback")
INSTANCE_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)
FLOP_NAME_RE = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
BIT_RE = re.compile(r"^(.*)\[(\d+)\]$")


class Failed(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def setting(key, default=None):
    value = os.environ.get(key) or default
    if value is None:
        raise Failed(f"{key} is not set")
    return value


def plain(name):
    """A netlist name without its escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def ident(text):
    return re.sub(r"\W", "_", text)


def run(command, log):
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as stream:
            tail = stream.read()[-2000:]
        raise Failed(f"{command[0]} stopped with status {status}; see {log}:\n{tail}")


def write_rtl(design, out):
    """The RTL, flattened and cut: each register bit becomes an input "q|NAME|BIT" (its
    present state) and an output "d|NAME|BIT" (its next state), and each output bit of a
    partition an input "p|INSTANCE|PIN|BIT". Returns the cut module's ports, the register
    bits whose next state is a constant, and the partitions' port widths."""
    files = " ".join(design["files"])
    includes = " ".join(f"-I{path}" for path in design.get("inc") or [])
    script = os.path.join(out, "rtl_read.ys")
    with open(script, "w") as stream:
        stream.write(f"read_verilog -sv {includes} {files}\n")
        stream.write(f"blackbox {' '.join(PARTITIONS)}\n")
        stream.write(f"hierarchy -top {design['top']}\n")
        stream.write("proc\nflatten\nopt_clean -purge\n")
        stream.write(f"write_json {out}/rtl_read.json\n")
    run(["yosys", "-q", "-s", script], os.path.join(out, "rtl_read.log"))
    with open(os.path.join(out, "rtl_read.json")) as stream:
        data = json.load(stream)
    module = data["modules"][design["top"]]
    widths = {}
    for partition in PARTITIONS:
        ports = data["modules"][partition]["ports"]
        widths[partition] = {name: (port["direction"], len(port["bits"])) for name, port in ports.items()}
    names = {}
    aliases = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (len(item[0]), item[0])):
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index + net.get("offset", 0)))
    constants = {}
    for cell_name, cell in list(module["cells"].items()):
        kind = cell["type"]
        if kind in PARTITIONS:
            # The partition's outputs become free inputs; its inputs are left unread
            del module["cells"][cell_name]
            for pin, bits in cell["connections"].items():
                direction = widths[kind].get(pin, ("",))[0]
                if direction == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            module["ports"][f"p|{cell_name}|{pin}|{index}"] = {"direction": "input", "bits": [bit]}
                elif direction != "input":
                    raise Failed(f"pin {pin} of {cell_name} is neither an input nor an output of {kind}")
            continue
        if kind.startswith("ICG"):
            # A clock gate drives only clocks, which the cut leaves out; a next-state cone that
            # reads one stops the check on the netlist's side
            del module["cells"][cell_name]
            continue
        if not kind.startswith("$"):
            raise Failed(f"the RTL keeps an instance of {kind} ({cell_name})")
        if kind in ("$mem", "$mem_v2") or "latch" in kind or ("dff" in kind and kind != "$dff"):
            raise Failed(f"the RTL has a {kind} ({cell_name}), which this check does not cut")
        if kind != "$dff":
            continue
        del module["cells"][cell_name]
        for d_bit, q_bit in zip(cell["connections"]["D"], cell["connections"]["Q"]):
            if not isinstance(q_bit, int) or q_bit not in names:
                raise Failed(f"a register bit of {cell_name} has no name")
            register, index = names[q_bit][0]
            for alias in names[q_bit]:
                aliases[alias] = (register, index)
            module["ports"][f"q|{register}|{index}"] = {"direction": "input", "bits": [q_bit]}
            if isinstance(d_bit, int):
                module["ports"][f"d|{register}|{index}"] = {"direction": "output", "bits": [d_bit]}
            else:
                constants[(register, index)] = d_bit
    with open(os.path.join(out, "rtl_cut.json"), "w") as stream:
        json.dump({"creator": NAME, "modules": {"rtl_cut": module}}, stream)
    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
    return ports, constants, widths, aliases


def read_netlist(path, widths):
    """Cells, the driver of each net, and the partition output pin bit on each net."""
    with open(path) as stream:
        text = stream.read()
    start = text.find("module cmc_top")
    if start < 0:
        raise Failed(f"{path} has no module cmc_top")
    body = text[start:text.index("endmodule", start)]
    instances = {}
    drivers = {}
    partition_pins = {}
    for match in INSTANCE_RE.finditer(body):
        kind, name, pins = match.groups()
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in PIN_RE.findall(pins):
            connections[pin] = net.strip()
        instances[name] = (kind, connections)
        if kind in PARTITIONS:
            for pin, net in connections.items():
                direction, width = widths[kind].get(pin, ("", 0))
                if direction != "output" or not net:
                    continue
                if net.startswith("{"):
                    nets = [n.strip() for n in net.strip("{}").split(",")]
                else:
                    nets = [net]
                if len(nets) != width:
                    raise Failed(f"pin {pin} of {plain(name)} has {len(nets)} nets for {width} bits")
                for index, bit_net in enumerate(reversed(nets)):
                    if bit_net.startswith(("1'", "{")):
                        raise Failed(f"pin {pin} of {plain(name)} is tied to {bit_net}")
                    partition_pins[bit_net] = f"p|{plain(name)}|{pin}|{index}"
            continue
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                if "{" in net or "," in net:
                    raise Failed(f"output pin {pin} of {plain(name)} is a concatenation")
                drivers[net] = (name, pin)
    # Assignments (the scan outputs) are left out: a cone that reads one stops the check
    for target in re.findall(r"^\s*assign\s+(.*?)\s*=", body, re.M):
        drivers[target.strip()] = (None, "assign")
    if not instances:
        raise Failed(f"no cell instance read from {path}")
    return instances, drivers, partition_pins


def rtl_register(flop):
    """The RTL register bit of a netlist flip-flop: (register, bit)."""
    match = FLOP_NAME_RE.match(plain(flop))
    if not match:
        raise Failed(f"flip-flop {plain(flop)} has no register name")
    name = match.group(1)
    bit = BIT_RE.match(name)
    return (bit.group(1), int(bit.group(2))) if bit else (name, 0)


def trace_port(port_net, instances, drivers):
    """Follow an output port back through buffers and inverters to a flip-flop or a tie."""
    inverted = False
    net = port_net
    for _ in range(64):
        if net not in drivers or drivers[net][0] is None:
            raise Failed(f"output {port_net} has no cell driver in the netlist")
        name, pin = drivers[net]
        kind, connections = instances[name]
        if kind.startswith(("BUF", "HB")):
            net = connections["A"]
            continue
        if kind.startswith("INV"):
            inverted = not inverted
            net = connections["A"]
            continue
        if kind.startswith("TIELO"):
            return ("const", 1 if inverted else 0)
        if kind.startswith("TIEHI"):
            return ("const", 0 if inverted else 1)
        if kind.startswith(FLOP_PREFIXES):
            if pin == "QN":
                inverted = not inverted
            return ("flop", name, inverted)
        raise Failed(f"output {port_net} is driven through {kind} {plain(name)}, not a register or a tie")
    raise Failed(f"output {port_net}: more than 64 buffers")


def main():
    netlist = setting("NETLIST")
    design_path = setting("DESIGN", "designs/cmc_top.json")
    wanted = setting("REGISTERS", "*").split()
    out = setting("OUT")
    seconds = int(setting("SAT_SECONDS", "3600"))
    lib_dir = os.path.join(setting("FLOW_HOME"), "platforms", "asap7", "lib", "NLDM")
    os.makedirs(out, exist_ok=True)
    with open(design_path) as stream:
        design = json.load(stream)
    if not os.path.isfile(netlist):
        raise Failed(f"cannot read the netlist {netlist}")

    rtl_ports, rtl_constants, widths, aliases = write_rtl(design, out)
    registers = {(name.split("|")[1], int(name.split("|")[2])) for name in rtl_ports if name.startswith("q|")}
    if wanted == ["*"]:
        chosen = sorted(registers)
    else:
        chosen = sorted(r for r in registers if r[0] in wanted)
        missing = sorted(set(wanted) - {r[0] for r in chosen})
        if missing:
            raise Failed(f"the RTL has no register {', '.join(missing)}")
    say(f"RTL: {len(registers)} register bits cut, {len(rtl_constants)} with a constant next state; "
        f"{len(chosen)} bits to compare")

    instances, drivers, partition_pins = read_netlist(netlist, widths)
    flops = {}
    unmatched = []
    for name, (kind, connections) in instances.items():
        if kind.startswith(FLOP_PREFIXES):
            register = rtl_register(name)
            if register not in aliases:
                unmatched.append(register)
            flops[name] = aliases.get(register, register)
    if unmatched:
        raise Failed(f"{len(unmatched)} flip-flops of the netlist match no RTL register, the first "
                     f"{unmatched[0][0]} bit {unmatched[0][1]}")
    by_register = {}
    for name, register in flops.items():
        if register in by_register:
            raise Failed(f"two flip-flops of the netlist are named for {register[0]} bit {register[1]}")
        by_register[register] = name

    # Each chosen bit: a flip-flop of its own, one it was merged into, or a constant
    targets = {}
    for register in chosen:
        if register in by_register:
            targets[register] = ("flop", by_register[register], False)
            continue
        name, bit = register
        if rtl_ports.get(name, ("",))[0] != "output":
            raise Failed(f"{name} bit {bit} has no flip-flop and drives no output of its name")
        net = f"{name}[{bit}]" if rtl_ports[name][1] > 1 else name
        targets[register] = trace_port(net, instances, drivers)
    merged = sum(1 for r, t in targets.items() if t[0] == "flop" and flops[t[1]] != r)
    constant = sum(1 for t in targets.values() if t[0] == "const")
    say(f"netlist: {len(flops)} flip-flops; of the {len(chosen)} bits {len(chosen) - merged - constant} "
        f"are in flip-flops of their own, {merged} merged into another, {constant} tied off")

    # The netlist's cones from the D pins of those flip-flops back to registers, inputs and
    # partition outputs
    leaves = {}
    cells = set()
    seen = set()
    flop_targets = sorted({t[1] for t in targets.values() if t[0] == "flop"})
    stack = [instances[name][1]["D"] for name in flop_targets]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if not net or "{" in net or "," in net or net.startswith(("1'", "'")):
            raise Failed(f"a cone reads '{net}', which this check does not read")
        if net in drivers:
            name, pin = drivers[net]
            if name is None:
                raise Failed(f"the cone reads {plain(net)}, which an assign statement drives")
            kind, connections = instances[name]
            if kind.startswith(FLOP_PREFIXES):
                register, bit = flops[name]
                leaves[net] = (f"q|{register}|{bit}", None, pin == "QN")
                continue
            if kind.startswith("ICG"):
                raise Failed(f"the cone reads {kind} {plain(name)}")
            cells.add(name)
            for pin_name, pin_net in connections.items():
                if pin_name not in OUTPUT_PINS:
                    stack.append(pin_net)
            continue
        if net in partition_pins:
            if partition_pins[net] not in rtl_ports:
                raise Failed(f"the RTL has no partition output {partition_pins[net]}")
            leaves[net] = (partition_pins[net], None, False)
            continue
        match = BIT_RE.match(plain(net))
        port_name, bit = (match.group(1), int(match.group(2))) if match else (plain(net), None)
        if rtl_ports.get(port_name, ("", 0))[0] != "input" or "|" in port_name:
            raise Failed(f"the cone reads {plain(net)}, which is neither a register, an input of the top "
                         f"nor a partition output")
        if bit is None and rtl_ports[port_name][1] > 1:
            raise Failed(f"the cone reads the whole bus {port_name}")
        leaves[net] = (port_name, bit, False)
    say(f"netlist cones: {len(cells)} cells, {len(leaves)} registers, inputs and partition outputs read")

    # The netlist cones as a module of their own, the leaves as its inputs
    def local(net):
        return f"l_{ident(plain(net))}" if net in leaves else f"w_{ident(plain(net))}"

    flop_index = {name: index for index, name in enumerate(flop_targets)}
    lines = [f"module net_cone({', '.join([local(n) for n in sorted(leaves)] + [f'd_{i}' for i in range(len(flop_targets))])});"]
    lines += [f"  input {local(n)};" for n in sorted(leaves)]
    lines += [f"  output d_{i};" for i in range(len(flop_targets))]
    wires = set()
    for name in cells:
        for net in instances[name][1].values():
            if net not in leaves:
                wires.add(local(net))
    lines += [f"  wire {w};" for w in sorted(wires)]
    for index, name in enumerate(sorted(cells)):
        kind, connections = instances[name]
        pins = ", ".join(f".{p}({local(n)})" for p, n in connections.items())
        lines.append(f"  {kind} c{index} ({pins});")
    for name, index in flop_index.items():
        lines.append(f"  assign d_{index} = {local(instances[name][1]['D'])};")
    lines.append("endmodule")

    # The miter: the RTL's inputs drive both, and each bit's next states must agree
    def rtl_ref(port, bit):
        if rtl_ports[port][1] > 1:
            return f"\\{port} [{bit}]"
        return f"\\{port} "

    inputs = [n for n, (d, _) in rtl_ports.items() if d == "input"]
    outputs = [n for n, (d, _) in rtl_ports.items() if d == "output"]
    lines.append("module miter(" + ", ".join(f"\\{n} " for n in inputs) + ", ok);")
    for name in inputs:
        lines.append(f"  input [{rtl_ports[name][1] - 1}:0] \\{name} ;")
    lines.append("  output ok;")
    for name in outputs:
        lines.append(f"  wire [{rtl_ports[name][1] - 1}:0] \\{name} ;")
    lines.append("  rtl_cut gold (" + ", ".join(f".\\{n} (\\{n} )" for n in rtl_ports) + ");")
    connections = []
    for net, (port, bit, inverted) in sorted(leaves.items()):
        connections.append(f".{local(net)}({'~' if inverted else ''}{rtl_ref(port, bit)})")
    lines.append(f"  wire [{len(flop_targets) - 1}:0] n;")
    for index in range(len(flop_targets)):
        connections.append(f".d_{index}(n[{index}])")
    lines.append("  net_cone gate (" + ", ".join(connections) + ");")
    terms = []
    for register in chosen:
        target = targets[register]
        if register in rtl_constants:
            gold = f"1'b{rtl_constants[register]}"
        else:
            gold = rtl_ref(f"d|{register[0]}|{register[1]}", None)
        if target[0] == "const":
            terms.append(f"({gold} == 1'b{target[1]})")
        else:
            terms.append(f"({gold} == {'~' if target[2] else ''}n[{flop_index[target[1]]}])")
    lines.append("  assign ok = " + " &\n    ".join(terms) + ";")
    lines.append("endmodule")
    miter = os.path.join(out, "miter.v")
    with open(miter, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    lib_files = []
    for entry in sorted(os.listdir(lib_dir)):
        if re.match(r"asap7sc7p5t_(AO|OA|INVBUF|SIMPLE)_(LVT|SLVT|RVT)_TT_nldm_\d+\.lib(\.gz)?$", entry):
            lib_files.append(os.path.join(lib_dir, entry))
    if not lib_files:
        raise Failed(f"no cell Liberty found in {lib_dir}")
    script = os.path.join(out, "prove.ys")
    with open(script, "w") as stream:
        for path in lib_files:
            if path.endswith(".gz"):
                plain_path = os.path.join(out, os.path.basename(path)[:-3])
                subprocess.run(f"gzip -dc {path} > {plain_path}", shell=True, check=True)
                path = plain_path
            stream.write(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}\n")
        stream.write(f"read_json {out}/rtl_cut.json\nread_verilog {miter}\n")
        stream.write("hierarchy -top miter\nflatten\nopt_clean\n")
        stream.write("select -assert-none t:* t:$* %d\n")
        stream.write(f"sat -timeout {seconds} -prove ok 1 -verify -show-inputs miter\n")
    log = os.path.join(out, "prove.log")
    with open(log, "w") as stream:
        status = subprocess.run(["yosys", "-s", script], stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        text = stream.read()
    if "SAT proof finished - model found: FAIL!" in text:
        raise Failed(f"a next state differs from the RTL's; the counterexample is in {log}")
    if status != 0 or "SAT proof finished - no model found: SUCCESS!" not in text:
        raise Failed(f"the proof did not finish (yosys status {status}); see {log}")
    say(f"PASS: {len(chosen)} of {len(chosen)} register bits have the RTL's next state, for any inputs, "
        f"partition outputs and register values")


if __name__ == "__main__":
    try:
        main()
    except Failed as error:
        say(f"FAIL: {error}")
        sys.exit(1)
