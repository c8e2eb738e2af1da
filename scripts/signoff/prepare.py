#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

import fabric


def fail(message):
    raise SystemExit(f"signoff: FAIL: {message}")


def number(value):
    text = str(value).strip()
    if re.fullmatch(r"[01]{32}", text):
        return int(text, 2)
    try:
        return float(text) if "." in text else int(text)
    except ValueError:
        fail(f"cannot read the parameter value '{value}'")


def escaped(name):
    if any(character.isspace() for character in name):
        fail(f"name with white space: '{name}'")
    return "\\" + name + " "


def sta_name(name):
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def read_frequencies(path):
    frequencies = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s*MHz', line)
            if match:
                frequencies[match.group(1)] = float(match.group(2))
    return frequencies


def read_domains(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != {"domain", "target_mhz", "net"}:
        fail(f"{path}: expected columns domain, target_mhz, net")
    return [(row["domain"], float(row["target_mhz"]), row["net"].split("|")) for row in rows]


def bare(name):
    name = re.sub(r"^\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


class Design:
    def __init__(self, routed):
        with open(routed) as handle:
            modules = json.load(handle)["modules"]
        if len(modules) != 1:
            fail(f"{routed} holds {len(modules)} modules, expected the flat top alone")
        (self.top, module), = modules.items()
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.driver, self.loads = {}, {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if len(bits) > 1:
                    fail(f"{name}.{pin} has {len(bits)} bits")
                for bit in bits:
                    if cell["port_directions"].get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.port_of_bit = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                self.port_of_bit[bit] = (port, index, len(info["bits"]))

    def bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if bits else None


# CELL TYPES
def library_cells(design):
    signatures, unknown, pins = {}, {}, {}
    for name, cell in design.cells.items():
        signature = fabric.variant(cell)
        if signature is None:
            unknown.setdefault(cell["type"], name)
            continue
        signatures[name] = signature
        for pin, direction in cell["port_directions"].items():
            pins.setdefault(signature[0], {})[pin] = direction
    if unknown:
        fail("unknown cell types: " + ", ".join(f"{kind} (e.g. {name})" for kind, name in sorted(unknown.items())))
    names = fabric.variant_names(set(signatures.values()))
    variants = {name: names[signature] for name, signature in signatures.items()}
    cells = {names[signature]: (signature[0], pins[signature[0]], *signature[1:]) for signature in names}
    kinds = {name: signature[0] for name, signature in signatures.items()}
    return variants, cells, kinds


# NETLIST
def write_netlist(design, variants, path):
    def net(bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if bit in design.port_of_bit:
            port, index, width = design.port_of_bit[bit]
            return escaped(port) + (f"[{index}]" if width > 1 else "")
        return f"n{bit}"

    lines = [f"module {escaped(design.top)}(" + ", ".join(escaped(port) for port in design.ports) + ");"]
    for port, info in design.ports.items():
        width = len(info["bits"])
        lines.append(f"  {info['direction']} " + (f"[{width - 1}:0] " if width > 1 else "") + escaped(port) + ";")
    wires = sorted({bit for cell in design.cells.values() for bits in cell["connections"].values() for bit in bits
                    if bit not in ("0", "1") and bit not in design.port_of_bit}, key=int)
    lines += [f"  wire n{bit};" for bit in wires]
    for name, cell in design.cells.items():
        pins = [f".{pin}({net(bits[0])})" for pin, bits in sorted(cell["connections"].items()) if bits]
        lines.append(f"  {variants[name]} {escaped(name)}(" + ", ".join(pins) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CLOCK SOURCES
def pll_outputs(design, name, frequencies):
    """Frequency in MHz and phase in ns of every enabled output of one EHXPLLL."""
    cell = design.cells[name]
    parameters = {key: number(value) for key, value in cell["parameters"].items()
                  if key.endswith(("_DIV", "_CPHASE", "_FPHASE"))}
    reference = design.bit(name, "CLKI")
    source = design.driver.get(reference)
    if source is None or design.cells[source[0]]["type"] != "TRELLIS_IO":
        fail(f"PLL {name}: its reference does not come from a pin")
    port = design.port_of_bit.get(design.bit(source[0], "B"), (None,))[0]
    if port not in frequencies:
        fail(f"PLL {name}: the LPF gives no FREQUENCY for its reference pin {port}")
    feedback = cell["parameters"].get("FEEDBK_PATH", "CLKOP").strip()
    if feedback not in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
        fail(f"PLL {name}: feedback path {feedback} is not handled")
    feedback_mhz = frequencies[port] * parameters["CLKFB_DIV"] / parameters["CLKI_DIV"]
    vco_mhz = feedback_mhz * parameters[f"{feedback}_DIV"]
    vco_ns = 1000.0 / vco_mhz

    def phase(output):
        steps = parameters[f"{output}_CPHASE"] - (parameters[f"{output}_DIV"] - 1) + parameters[f"{output}_FPHASE"] / 8.0
        return steps * vco_ns

    return {output: (vco_mhz / parameters[f"{output}_DIV"], phase(output) - phase(feedback))
            for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3") if f"{output}_DIV" in parameters}


THROUGH = {("DCCA", "CLKO"): "CLKI", ("TRELLIS_ECLKBUF", "ECLKO"): "ECLKI", ("ECLKSYNCB", "ECLKO"): "ECLKI"}


def trace_source(design, bit, frequencies, clocks):
    """Follows a clock net back to a PLL output, a pin or a divider, and returns the clock's key."""
    while True:
        if bit not in design.driver:
            fail(f"clock net bit {bit} has no driver")
        cell_name, pin = design.driver[bit]
        kind = design.cells[cell_name]["type"]
        if (kind, pin) in THROUGH:
            bit = design.bit(cell_name, THROUGH[(kind, pin)])
            continue
        break
    key = f"{cell_name}/{pin}"
    if key in clocks:
        return key
    if kind == "EHXPLLL":
        outputs = pll_outputs(design, cell_name, frequencies)
        if pin not in outputs:
            fail(f"PLL {cell_name}: output {pin} is used but not enabled")
        mhz, phase = outputs[pin]
        clocks[key] = {"kind": "pll", "cell": cell_name, "pin": pin, "mhz": mhz, "phase": phase, "group": cell_name}
    elif kind == "TRELLIS_IO" and pin == "O":
        port = design.port_of_bit.get(design.bit(cell_name, "B"), (None,))[0]
        if port not in frequencies:
            fail(f"clock pin {port}: the LPF gives no FREQUENCY")
        clocks[key] = {"kind": "port", "port": port, "mhz": frequencies[port], "phase": 0.0, "group": port}
    elif kind == "CLKDIVF" and pin == "CDIVX":
        master = trace_source(design, design.bit(cell_name, "CLKI"), frequencies, clocks)
        divide = number(design.cells[cell_name]["parameters"].get("DIV", "2.0"))
        clocks[key] = {"kind": "divider", "cell": cell_name, "master": master, "divide": divide,
                       "mhz": clocks[master]["mhz"] / divide, "phase": 0.0, "group": cell_name}
    else:
        fail(f"clock net driven by {kind} {cell_name}.{pin}, which is not a clock source")
    return key


def clock_pins(design):
    pins = []
    for name, cell in design.cells.items():
        spec = fabric.cell_spec(cell) or {}
        for pin in spec.get("clocks", []):
            bit = design.bit(name, pin)
            if bit is not None and bit not in ("0", "1"):
                pins.append((name, pin, bit))
    return pins


def assign_clocks(design, domains, frequencies):
    clocks, named = {}, {}
    for domain, target, nets in domains:
        hits = sorted({bits["bits"][0] for name, bits in design.netnames.items()
                       if len(bits["bits"]) == 1 and any(bare(name) == net or bare(name).endswith("." + net)
                                                         for net in nets)}, key=str)
        sources = {trace_source(design, bit, frequencies, clocks) for bit in hits if bit in design.driver}
        if len(sources) != 1:
            fail(f"clock domain {domain} ({'|'.join(nets)}) resolves to {len(sources)} sources: {sorted(sources)}")
        source = sources.pop()
        if source in named:
            fail(f"clock domains {named[source]} and {domain} share the source {source}")
        named[source] = domain
        clocks[source]["target"] = target

    registers = {}
    for cell_name, pin, bit in clock_pins(design):
        registers[f"{cell_name}/{pin}"] = trace_source(design, bit, frequencies, clocks)
    for key, clock in clocks.items():
        clock["name"] = named.get(key, clock["port"] if clock["kind"] == "port" else key.replace("/", "."))
    return clocks, registers


def clock_target(design, clock):
    if clock["kind"] == "port":
        return f"[get_ports {{{sta_name(clock['port'])}}}]"
    return f"[get_pins {{{sta_name(clock['cell'])}/{clock['pin']}}}]"


def write_clocks(design, clocks, path, groups_path):
    lines = []
    ordered = sorted(clocks, key=lambda key: clocks[key]["kind"] == "divider")
    for key in ordered:
        clock = clocks[key]
        period = 1000.0 / clock["mhz"]
        if clock["kind"] == "divider":
            master = clocks[clock["master"]]
            lines.append(f"create_generated_clock -name {clock['name']} -source {clock_target(design, master)} "
                         f"-master_clock {master['name']} -divide_by {clock['divide']:g} "
                         f"[get_pins {{{sta_name(clock['cell'])}/CDIVX}}]")
        else:
            rise = clock["phase"] % period
            lines.append(f"create_clock -name {clock['name']} -period {period:.4f} "
                         f"-waveform {{{rise:.4f} {rise + period / 2:.4f}}} {clock_target(design, clock)}")
    lines.append("set_propagated_clock [all_clocks]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Outputs of one PLL keep their phase. A divider starts in any phase of its edge clock, so it is
    # its own group, and so is every pin clock.
    groups = {}
    for clock in clocks.values():
        groups.setdefault(clock["group"], []).append(clock["name"])
    with open(groups_path, "w") as handle:
        handle.write("set_clock_groups -name domains -asynchronous " +
                     " ".join(f"-group {{{' '.join(sorted(names))}}}" for _, names in sorted(groups.items())) + "\n")


# EXTRA DELAYS
def triple(low, high):
    return f"({low * 1000:.0f}:{(low + high) * 500:.0f}:{high * 1000:.0f})"


def write_supplement(design, variants, figures, path):
    """SDF for the arcs that nextpnr leaves out: database figures, zero-delay clock buffers and the zero
    checks of the clock-control pins."""
    entries = []
    for name, cell in design.cells.items():
        kind = fabric.base_type(cell)
        arcs = [(source, sink, figures[(kind, source, sink)]) for (owner, source, sink) in fabric.DATABASE_ARCS
                if owner == kind]
        arcs += [(source, sink, (0.0, 0.0)) for (owner, source, sink) in fabric.ZERO_ARCS if owner == kind]
        arcs = [arc for arc in arcs if design.bit(name, arc[0]) is not None and design.bit(name, arc[1]) is not None]
        checks = [(clock, data) for (owner, clock, data) in sorted(fabric.ZERO_CHECKS)
                  if owner == kind and design.bit(name, clock) is not None and design.bit(name, data) is not None]
        if not arcs and not checks:
            continue
        body = ""
        if arcs:
            body += " (DELAY (ABSOLUTE " + " ".join(f"(IOPATH {source} {sink} {triple(low, high)} {triple(low, high)})"
                                                   for source, sink, (low, high) in arcs) + "))"
        if checks:
            body += " (TIMINGCHECK " + " ".join(f"(SETUPHOLD ({edge} {data}) (posedge {clock}) (0:0:0) (0:0:0))"
                                                for clock, data in checks for edge in ("posedge", "negedge")) + ")"
        sdf_name = re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)
        entries.append(f'(CELL (CELLTYPE "{variants[name]}") (INSTANCE {sdf_name}){body})')
    with open(path, "w") as handle:
        handle.write('(DELAYFILE (SDFVERSION "3.0") (DESIGN "' + design.top + '") (DIVIDER /) (TIMESCALE 1ps)\n')
        handle.write("\n".join(entries) + "\n)\n")
    return len(entries)


# SDF COPY
# OpenSTA's SDF reader takes ".0" inside a name for a number (nextpnr names RAM cells "block.0.0"), so the
# copy escapes every dot of a name. It also names each cell by its library variant, which carries the
# clock edge. Delays are copied as they are. The delays of the clock nets are kept for the insertion.
# nextpnr also writes arcs from the open clock pin of an unused RAM port. These carry no signal and
# match no arc of the library, so the copy drops every arc and check that names an open pin, and
# counts them.
INTERCONNECT = re.compile(r"\s*\(INTERCONNECT (\S+) (\S+) \((\d+):\d+:(\d+)\)")
IOPATH = re.compile(r"\s*\(IOPATH (\S+) (\S+) \((\d+):\d+:(\d+)\)")
CHECK = re.compile(r"\s*\((?:SETUPHOLD|SETUP|HOLD|RECREM|RECOVERY|REMOVAL|WIDTH) \((?:posedge|negedge) (\S+?)\)"
                   r"(?: \((?:posedge|negedge) (\S+?)\))?")


def write_sdf_copy(source, design, variants, kinds, clock_loads, path):
    dot = re.compile(r"(?<!\\)\.")
    celltype, instance, connected = None, None, set()
    net_delays, cell_delays, dropped = {}, {}, 0
    with open(source) as reader, open(path, "w") as writer:
        for line in reader:
            if "(CELLTYPE " in line:
                celltype = line
                continue
            if "(INSTANCE" in line:
                match = re.match(r"\s*\(INSTANCE\s*(.*?)\)\s*$", line)
                if match is None or celltype is None:
                    fail(f"{source}: unparsed instance line: {line.strip()}")
                instance = match.group(1).replace("\\", "")
                if instance:
                    if instance not in variants:
                        fail(f"{source}: instance {instance} is not in the routed netlist")
                    expected = kinds[instance].replace("_DPRAM", "")
                    written = re.search(r'"([^"]*)"', celltype).group(1)
                    if written != expected:
                        fail(f"{source}: instance {instance} is a {written} in the SDF and a {expected} in the netlist")
                    celltype = re.sub(r'"[^"]*"', f'"{variants[instance]}"', celltype)
                    connected = {pin for pin, bits in design.cells[instance]["connections"].items() if bits}
                writer.write(celltype)
                celltype = None
                line = dot.sub(r"\\.", line)
            elif "INTERCONNECT" in line:
                match = INTERCONNECT.match(line)
                if match is None:
                    fail(f"{source}: unparsed line: {line.strip()}")
                load = match.group(2).replace("\\", "")
                if load in clock_loads:
                    net_delays[(match.group(1).replace("\\", ""), load)] = (int(match.group(3)) / 1000.0,
                                                                             int(match.group(4)) / 1000.0)
                line = dot.sub(r"\\.", line)
            elif "(IOPATH" in line and instance:
                match = IOPATH.match(line)
                if match is None:
                    fail(f"{source}: unparsed line: {line.strip()}")
                if not {match.group(1), match.group(2)} <= connected:
                    dropped += 1
                    continue
                if kinds[instance] == "DCCA":
                    cell_delays[instance] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
            elif "edge " in line and instance:
                match = CHECK.match(line)
                if match is None:
                    fail(f"{source}: unparsed line: {line.strip()}")
                if not {pin for pin in match.groups() if pin} <= connected:
                    dropped += 1
                    continue
            writer.write(line)
    return net_delays, cell_delays, dropped


# CLOCK INSERTION
def kept_loads(design, registers):
    """Clock-tree pins, for the insertion, and the pins next to each pad, for the I/O figures."""
    loads = set(registers)
    for name, cell in design.cells.items():
        for (kind, output), pin in THROUGH.items():
            if cell["type"] == kind:
                loads.add(f"{name}/{pin}")
        if cell["type"] == "CLKDIVF":
            loads.add(f"{name}/CLKI")
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            loads |= {f"{name}/{pin}" for pin in ("ECLK", "PADDI", "DI") if cell["connections"].get(pin)}
        if cell["type"] == "TRELLIS_IO":
            loads |= {f"{name}/{pin}" for pin in ("IOLDO", "IOLTO", "I", "T") if cell["connections"].get(pin)}
    return loads


def insertion(design, pin, net_delays, cell_delays):
    """Routed delay from the clock's source (PLL output or clock pin's buffer) to one clock pin."""
    low = high = 0.0
    cell, port = pin.rsplit("/", 1)
    while True:
        driver = design.driver.get(design.bit(cell, port))
        if driver is None:
            fail(f"clock pin {cell}/{port} has no driver")
        key = (f"{driver[0]}/{driver[1]}", f"{cell}/{port}")
        if key not in net_delays:
            fail(f"the SDF has no delay for the clock net {key[0]} -> {key[1]}")
        low, high = low + net_delays[key][0], high + net_delays[key][1]
        kind = design.cells[driver[0]]["type"]
        if kind == "DCCA":
            if driver[0] not in cell_delays:
                fail(f"the SDF has no delay for the global buffer {driver[0]}")
            low, high = low + cell_delays[driver[0]][0], high + cell_delays[driver[0]][1]
        if (kind, driver[1]) in THROUGH:
            cell, port = driver[0], THROUGH[(kind, driver[1])]
        elif (kind, driver[1]) == ("CLKDIVF", "CDIVX"):
            cell, port = driver[0], "CLKI"
        else:
            return low, high


# PADS
def pad_table(design):
    """Every pin's buffer and I/O cell, for the I/O figures."""
    pads = []
    for name, cell in design.cells.items():
        if cell["type"] != "TRELLIS_IO" or design.bit(name, "B") not in design.port_of_bit:
            continue
        port, index, _ = design.port_of_bit[design.bit(name, "B")]
        iologic = {load[0] for load in design.loads.get(design.bit(name, "O"), []) if load[1] == "PADDI"}
        iologic |= {design.driver[bit][0] for bit in (design.bit(name, "IOLDO"), design.bit(name, "IOLTO"))
                    if bit in design.driver}
        if len(iologic) > 1:
            fail(f"pin {port}[{index}] has several I/O cells: {sorted(iologic)}")
        entry = {"port": port, "index": index, "cell": name, "io_type": cell["attributes"].get("IO_TYPE", ""),
                 "direction": cell["parameters"].get("DIR", "").strip(), "iologic": None}
        if iologic:
            logic = iologic.pop()
            parameters = design.cells[logic]["parameters"]
            entry["iologic"] = logic
            entry["mode"] = {key: parameters.get(key, "").strip() for key in
                             ("MODE", "IDDRXN.MODE", "ODDRXN.MODE", "CLKIMUX", "CLKOMUX", "DELAY.DEL_VALUE",
                              "FF.INREGMODE", "OUTREG.OUTREGMODE", "TSREG.OUTREGMODE")}
        pads.append(entry)
    return pads


# CROSSINGS
def crossing_pairs(design, registers, clocks):
    """Startpoint and endpoint cells of every path whose launch and capture clocks differ."""
    names = {key: clock["name"] for key, clock in clocks.items()}
    index = {name: bit for bit, name in enumerate(sorted(set(names.values())))}
    through, launches, checks = {}, [], []
    for name, cell in design.cells.items():
        spec = fabric.cell_spec(cell)
        connected = {pin for pin, bits in cell["connections"].items() if bits}
        for source, sink in spec["arcs"] + spec.get("clock_arcs", []):
            if source in connected and sink in connected:
                through.setdefault((name, source), []).append((name, sink))
        for clock, _, outputs in spec.get("launch", []):
            key = f"{name}/{clock}"
            if key in registers:
                launches += [((name, output), names[registers[key]]) for output in outputs if output in connected]
        for clock, _, inputs in spec.get("checks", []):
            key = f"{name}/{clock}"
            if key in registers:
                checks += [((name, data), names[registers[key]]) for data in inputs if data in connected]

    def fanout(pin):
        if design.cells[pin[0]]["port_directions"].get(pin[1]) == "output":
            return design.loads.get(design.bit(*pin), [])
        return through.get(pin, [])

    # Launch clocks reaching each pin, as bit masks, then the cells behind each foreign arrival.
    masks, work = {}, []
    for pin, clock in launches:
        masks[pin] = masks.get(pin, 0) | 1 << index[clock]
        work.append(pin)
    while work:
        pin = work.pop()
        for successor in fanout(pin):
            grown = masks.get(successor, 0) | masks[pin]
            if grown != masks.get(successor, 0):
                masks[successor] = grown
                work.append(successor)

    fanin = {}
    for pin in masks:
        for successor in fanout(pin):
            fanin.setdefault(successor, []).append(pin)
    launch_clock = {pin: clock for pin, clock in launches}
    pairs = set()
    for pin, capture in checks:
        foreign = masks.get(pin, 0) & ~(1 << index[capture])
        if not foreign:
            continue
        seen, stack = {pin}, [pin]
        while stack:
            current = stack.pop()
            if current in launch_clock and foreign >> index[launch_clock[current]] & 1:
                pairs.add((launch_clock[current], capture, current[0], pin[0]))
            for previous in fanin.get(current, []):
                if previous not in seen and masks.get(previous, 0) & foreign:
                    seen.add(previous)
                    stack.append(previous)
    return sorted(pairs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    design = Design(args.routed)
    variants, cells, kinds = library_cells(design)
    with open(os.path.join(args.out, "fabric.lib"), "w") as handle:
        handle.write(fabric.liberty(cells))
    write_netlist(design, variants, os.path.join(args.out, "netlist.v"))

    clocks, registers = assign_clocks(design, read_domains(args.clocks), read_frequencies(args.lpf))
    write_clocks(design, clocks, os.path.join(args.out, "clocks.sdc"), os.path.join(args.out, "groups.sdc"))
    loads = kept_loads(design, registers)
    net_delays, cell_delays, dropped = write_sdf_copy(args.sdf, design, variants, kinds, loads,
                                                      os.path.join(args.out, "routed.sdf"))
    insertions = {pin: insertion(design, pin, net_delays, cell_delays) for pin in loads
                  if pin in registers or pin.endswith("/ECLK")}
    pad_nets = [[driver, load, *delay] for (driver, load), delay in net_delays.items()
                if design.cells[load.rsplit("/", 1)[0]]["type"] in ("IOLOGIC", "SIOLOGIC", "TRELLIS_IO")]
    supplemented = write_supplement(design, variants, fabric.database_figures(),
                                    os.path.join(args.out, "supplement.sdf"))

    pairs = crossing_pairs(design, registers, clocks)
    with open(os.path.join(args.out, "pairs.tsv"), "w") as handle:
        handle.write("".join("\t".join(pair) + "\n" for pair in pairs))
    with open(os.path.join(args.out, "pairs.tcl"), "w") as handle:
        handle.write("".join(f"report_checks -from [get_cells {{{sta_name(start)}}}] -to [get_cells {{{sta_name(end)}}}] "
                             "-path_delay min_max -format json >> $crossings\n" for _, _, start, end in pairs))

    with open(os.path.join(args.out, "design.tcl"), "w") as handle:
        handle.write(f"set top {{{design.top}}}\n")
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump({"top": design.top, "kinds": kinds, "clocks": clocks, "registers": registers,
                   "insertion": insertions, "pad_nets": pad_nets, "pads": pad_table(design)}, handle)
    print(f"prepare: {len(design.cells)} cells in {len(cells)} library cells, {len(clocks)} clocks, "
          f"{len(registers)} clocked pins, {supplemented} cells with delays from outside the SDF, "
          f"{len(pairs)} crossing pairs, {dropped} SDF arcs of open pins dropped")
    for key, clock in sorted(clocks.items(), key=lambda item: item[1]["name"]):
        target = f", target {clock['target']:g} MHz" if "target" in clock else ""
        print(f"prepare: clock {clock['name']:28} {clock['mhz']:8.3f} MHz at {key}{target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
