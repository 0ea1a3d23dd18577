# Next states of one register group of the top, final netlist against the RTL
#
# Proves, with a SAT solver, that the next state of every bit of a register group in the
# final netlist equals the RTL's, for every value of the inputs and of every register: each
# register is cut into a free input (its present state) and an output (its next state), in
# the RTL as Yosys reads it and in the netlist, and the two sets of cut registers are matched
# by name. A bit that synthesis merged into another register, or tied off, is found through
# the output port that it drives and compared with that register or that constant. The
# partitions are cut out of both, so their outputs are free inputs; a netlist cone that reads
# a partition output, a register that has no match, an unparsed netlist line or a proof that
# does not finish fails the check. Scan is held off: the cones start at the flip-flops'
# functional D pins.
#
# Environment: NETLIST (the final netlist), DESIGN (the design description, for the RTL
# files), GROUP (the RTL register, as Yosys names it after flattening), OUT (work folder),
# SAT_SECONDS (time limit of the proof).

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


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    start = text.find("module cmc_top")
    if start < 0:
        raise Failed(f"{path} has no module cmc_top")
    body = text[start:text.index("endmodule", start)]
    instances = {}
    drivers = {}
    statements = 0
    for match in INSTANCE_RE.finditer(body):
        kind, name, pins = match.groups()
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        statements += 1
        connections = {}
        for pin, net in PIN_RE.findall(pins):
            if "{" in net or "," in net:
                connections[pin] = None
            else:
                connections[pin] = net.strip()
        instances[name] = (kind, connections)
        if kind.startswith(PARTITIONS):
            continue
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                if net is None:
                    raise Failed(f"output pin {pin} of {plain(name)} is a concatenation")
                drivers[net] = (name, pin)
    # Assignments (the scan outputs) are left out: a cone that reads one stops the check
    for target in re.findall(r"^\s*assign\s+(.*?)\s*=", body, re.M):
        drivers[target.strip()] = (None, "assign")
    if not statements:
        raise Failed(f"no cell instance read from {path}")
    return instances, drivers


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
        if net not in drivers:
            raise Failed(f"output {port_net} has no driver in the netlist")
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


def write_rtl(design, out):
    """The RTL, flattened, with every register bit cut into an input (its present state,
    port "q|NAME|BIT") and an output (its next state, "d|NAME|BIT"). Returns the ports of
    the cut module and the register bits whose next state is a constant."""
    files = " ".join(design["files"])
    includes = " ".join(f"-I{path}" for path in design.get("inc") or [])
    script = os.path.join(out, "rtl_read.ys")
    with open(script, "w") as stream:
        stream.write(f"read_verilog -sv {includes} {files}\n")
        stream.write(f"blackbox {' '.join(PARTITIONS)}\n")
        stream.write(f"hierarchy -top {design['top']}\n")
        stream.write("proc\nflatten\nopt_clean -purge\n")
        stream.write(f"delete {' '.join(f't:{p}' for p in PARTITIONS)}\n")
        stream.write(f"write_json {out}/rtl_read.json\n")
    run(["yosys", "-q", "-s", script], os.path.join(out, "rtl_read.log"))
    with open(os.path.join(out, "rtl_read.json")) as stream:
        data = json.load(stream)
    module = data["modules"][design["top"]]
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]), item[0])):
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = (name, index + net.get("offset", 0))
    constants = {}
    for cell_name, cell in list(module["cells"].items()):
        kind = cell["type"]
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
            register, index = names[q_bit]
            module["ports"][f"q|{register}|{index}"] = {"direction": "input", "bits": [q_bit]}
            if isinstance(d_bit, int):
                module["ports"][f"d|{register}|{index}"] = {"direction": "output", "bits": [d_bit]}
            else:
                constants[(register, index)] = d_bit
    with open(os.path.join(out, "rtl_cut.json"), "w") as stream:
        json.dump({"creator": NAME, "modules": {"rtl_cut": module}}, stream)
    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
    return ports, constants


def main():
    netlist = setting("NETLIST")
    design_path = setting("DESIGN", "designs/cmc_top.json")
    group = setting("GROUP", "apb_rdata")
    out = setting("OUT")
    seconds = int(setting("SAT_SECONDS", "1800"))
    lib_dir = os.path.join(setting("FLOW_HOME"), "platforms", "asap7", "lib", "NLDM")
    os.makedirs(out, exist_ok=True)
    with open(design_path) as stream:
        design = json.load(stream)

    rtl_ports, rtl_constants = write_rtl(design, out)
    registers = {tuple(name.split("|")[1:]) for name in rtl_ports if name.startswith("q|")}
    bits = sorted(int(index) for register, index in registers if register == group)
    if not bits:
        raise Failed(f"the RTL has no register {group}")
    say(f"RTL: {len(registers)} register bits cut; {group} has {len(bits)}, "
        f"{sum(1 for r, _ in rtl_constants if r == group)} of them with a constant next state")

    instances, drivers = read_netlist(netlist)
    flops = {}
    for name, (kind, connections) in instances.items():
        if kind.startswith(FLOP_PREFIXES):
            flops[name] = rtl_register(name)

    # Each bit of the group: a flip-flop of its own, one it was merged into, or a constant
    targets = {}
    for name, (register, bit) in flops.items():
        if register == group:
            targets[bit] = ("flop", name, False)
    for bit in bits:
        if bit in targets:
            continue
        if rtl_ports.get(group, ("",))[0] != "output":
            raise Failed(f"bit {bit} of {group} has no flip-flop and drives no output of its name")
        net = f"{group}[{bit}]" if rtl_ports[group][1] > 1 else group
        targets[bit] = trace_port(net, instances, drivers)
    extra = sorted(set(targets) - set(bits))
    if extra:
        raise Failed(f"the netlist has bits {extra} of {group}, which the RTL lacks")
    merged = sum(1 for bit, target in targets.items() if target[0] == "flop" and flops[target[1]] != (group, bit))
    constant = sum(1 for target in targets.values() if target[0] == "const")
    say(f"netlist: {len(bits) - merged - constant} bits in flip-flops of their own, {merged} merged into "
        f"another, {constant} tied off")

    # The netlist's cones from the D pins of those flip-flops back to registers and ports
    leaves = {}
    cells = set()
    seen = set()
    stack = [instances[t[1]][1]["D"] for t in targets.values() if t[0] == "flop"]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net is None:
            raise Failed("a cone reads a concatenated pin")
        if net in drivers:
            name, pin = drivers[net]
            if name is None:
                raise Failed(f"the cone reads {plain(net)}, which an assign statement drives")
            kind, connections = instances[name]
            if kind.startswith(FLOP_PREFIXES):
                register, bit = flops[name]
                if (register, str(bit)) not in registers:
                    raise Failed(f"flip-flop {plain(name)} matches no RTL register bit ({register} bit {bit})")
                leaves[net] = (f"q|{register}|{bit}", None, pin == "QN")
                continue
            if kind.startswith("ICG"):
                raise Failed(f"the cone reads {kind} {plain(name)}")
            cells.add(name)
            for pin_name, pin_net in connections.items():
                if pin_name not in OUTPUT_PINS:
                    stack.append(pin_net)
            continue
        # No driver: an input port of the top, or a partition output
        match = BIT_RE.match(plain(net))
        port_name, bit = (match.group(1), int(match.group(2))) if match else (plain(net), None)
        if rtl_ports.get(port_name, ("", 0))[0] != "input" or port_name.startswith("q|"):
            raise Failed(f"the cone reads {plain(net)}, which is neither a register nor an input of the top")
        leaves[net] = (port_name, bit, False)
    say(f"netlist cones: {len(cells)} cells, {len(leaves)} registers and inputs read")

    # The netlist cones as a module of their own, the leaves as its inputs
    def local(net):
        return f"l_{ident(plain(net))}" if net in leaves else f"w_{ident(plain(net))}"

    flop_bits = [b for b in sorted(targets) if targets[b][0] == "flop"]
    lines = [f"module net_cone({', '.join([local(n) for n in sorted(leaves)] + [f'd_{b}' for b in flop_bits])});"]
    lines += [f"  input {local(n)};" for n in sorted(leaves)]
    lines += [f"  output d_{b};" for b in flop_bits]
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
    for bit in flop_bits:
        lines.append(f"  assign d_{bit} = {local(instances[targets[bit][1]][1]['D'])};")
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
    for bit in flop_bits:
        lines.append(f"  wire n_{bit};")
        connections.append(f".d_{bit}(n_{bit})")
    lines.append("  net_cone gate (" + ", ".join(connections) + ");")
    terms = []
    for bit in bits:
        target = targets[bit]
        if (group, str(bit)) in rtl_constants:
            gold = f"1'b{rtl_constants[(group, str(bit))]}"
        else:
            gold = rtl_ref(f"d|{group}|{bit}", None)
        if target[0] == "const":
            terms.append(f"({gold} == 1'b{target[1]})")
        else:
            terms.append(f"({gold} == {'~' if target[2] else ''}n_{bit})")
    lines.append("  assign ok = " + " & ".join(terms) + ";")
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
        raise Failed(f"the next state of {group} differs from the RTL's; the counterexample is in {log}")
    if status != 0 or "SAT proof finished - no model found: SUCCESS!" not in text:
        raise Failed(f"the proof did not finish (yosys status {status}); see {log}")
    say(f"PASS: {len(bits)} of {len(bits)} bits of {group} have the RTL's next state, for any inputs and register values")


if __name__ == "__main__":
    try:
        main()
    except Failed as error:
        say(f"FAIL: {error}")
        sys.exit(1)
