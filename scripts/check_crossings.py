#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import time
from collections import defaultdict

# CELL MODELS
# Each model gives, per cell, the clock of every sequential input and output
# and the combinational arcs. The same names cover yosys's synthesized netlist
# and nextpnr's packed and routed one.
CLOCK_THROUGH = {"DCCA": ("CLKI", "CLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO"),
                 "CLKDIVF": ("CLKI", "CDIVX")}
PLL_CLOCKS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
IGNORED = {"$scopeinfo", "EHXPLLL", "DCCA", "TRELLIS_ECLKBUF"}
BUS_KINDS = {"gray_pointer", "fifo_data"}
SINGLE_SOURCE_KINDS = {"two_flop", "gray_pointer", "handshake_control", "handshake_data", "sequenced", "async_input"}
RESET_KINDS = {"reset_sync", "sequenced"}
BOUND_TEXT = {"gray_pointer": "skew <= T(to)", "fifo_data": "skew <= T(to)", "fifo_memory": "in the EBR",
              "two_flop": "max <= T(to)", "async_input": "I/O budget", "handshake_control": "max <= T(to)",
              "handshake_data": "max <= 2 T(to)", "reset_sync": "max <= T(to)", "sequenced": "max <= T(core)",
              "source_sync": "I/O budget"}
KINDS = BUS_KINDS | SINGLE_SOURCE_KINDS | {"handshake_data", "reset_sync", "fifo_memory", "source_sync"}


def parameter(params, name):
    value = params.get(name, "0")
    try:
        return int(value, 2) if set(value) <= {"0", "1"} and len(value) > 8 else int(value)
    except ValueError:
        return None


def port_bits(cell, prefix):
    return [name for name in cell["connections"] if name.startswith(prefix)]


def cell_model(cell):
    """Returns (sequential inputs {port: (clock port, role)}, sequential outputs {port: clock port},
    combinational arcs {output: [inputs]})."""
    kind = cell["type"]
    params = cell.get("parameters", {})
    conns = cell["connections"]
    if kind == "TRELLIS_FF":
        # A packed flip-flop takes its data on M when it bypasses the LUT.
        return {"DI": ("CLK", "data"), "M": ("CLK", "data"), "CE": ("CLK", "data"), "LSR": ("CLK", "reset")}, \
            {"Q": "CLK"}, {}
    if kind == "LUT4":
        return {}, {}, {"Z": ["A", "B", "C", "D"]}
    if kind == "CCU2C":
        ins = ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"]
        return {}, {}, {"S0": ins, "S1": ins, "COUT": ins}
    if kind == "TRELLIS_DPR16X4":
        seq = {port: ("WCK", "data") for port in conns if port.startswith(("DI", "WAD")) or port == "WRE"}
        return seq, {port: "WCK" for port in port_bits(cell, "DO")}, \
            {port: port_bits(cell, "RAD") for port in port_bits(cell, "DO")}
    if kind == "DP16KD":
        # In 36-bit mode port A writes through DIB as well, and port B reads through DOA.
        wide_write = parameter(params, "DATA_WIDTH_A") == 36
        wide_read = parameter(params, "DATA_WIDTH_B") == 36
        seq, outs = {}, {}
        for port in conns:
            side = "A" if re.match(r"(DIA|ADA|CEA|OCEA|WEA|CSA|RSTA)", port) else \
                   "B" if re.match(r"(DIB|ADB|CEB|OCEB|WEB|CSB|RSTB)", port) else None
            if side == "B" and port.startswith("DIB") and wide_write:
                side = "A"
            if side:
                seq[port] = ("CLK" + side, "data")
            elif port.startswith("DOA"):
                outs[port] = "CLKB" if wide_read else "CLKA"
            elif port.startswith("DOB"):
                outs[port] = "CLKB"
        return seq, outs, {}
    if kind in ("IDDRX2F", "IDDRX1F"):
        seq = {"D": ("ECLK" if kind == "IDDRX2F" else "SCLK", "pad"), "RST": ("SCLK", "reset"),
               "ALIGNWD": ("SCLK", "data")}
        return seq, {port: "SCLK" for port in port_bits(cell, "Q")}, {}
    if kind in ("ODDRX2F", "ODDRX1F"):
        seq = {port: ("SCLK", "data") for port in port_bits(cell, "D")}
        seq["RST"] = ("SCLK", "reset")
        return seq, {}, {}
    if kind in ("DELAYF", "DELAYG"):
        seq = {port: (None, "delay") for port in ("LOADN", "MOVE", "DIRECTION") if port in conns}
        return seq, {}, {"Z": ["A"]}
    if kind == "ECLKSYNCB":
        return {"STOP": ("ECLKI", "clock_control")}, {}, {}
    if kind == "CLKDIVF":
        return {"RST": ("CLKI", "clock_control"), "ALIGNWD": ("CLKI", "clock_control")}, {}, {}
    if kind == "TRELLIS_COMB":
        mode = params.get("MODE", "LOGIC")
        logic = ["A", "B", "C", "D"]
        if mode == "CCU2":
            return {}, {}, {"F": logic + ["FCI"], "FCO": logic + ["FCI"]}
        if mode == "DPRAM":
            seq = {port: ("WCK", "data") for port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")}
            return seq, {"F": "WCK"}, {"F": logic, "OFX": logic + ["FXA", "FXB", "M"]}
        return {}, {}, {"F": logic, "OFX": logic + ["FXA", "FXB", "M"]}
    if kind == "TRELLIS_RAMW":
        ins = [a + b for a in "ABCD" for b in "01"]
        return {}, {}, {port: ins for port in conns if port.startswith(("WADO", "WDO"))}
    if kind in ("IOLOGIC", "SIOLOGIC"):
        seq = {port: ("CLK", "data") for port in conns if port.startswith(("TXDATA", "TSDATA")) or port == "CE"}
        seq["LSR"] = ("CLK", "reset")
        seq["PADDI"] = ("ECLK" if "ECLK" in conns and conns["ECLK"] else "CLK", "pad")
        for port in ("LOADN", "MOVE", "DIRECTION"):
            seq[port] = ("CLK", "delay")
        outs = {port: "CLK" for port in conns if port.startswith("RXDATA") or port == "INFF"}
        return seq, outs, {"INDD": ["DI", "PADDI"]}
    if kind == "TRELLIS_IO":
        return {}, {}, {}
    if kind in IGNORED:
        return {}, {}, {}
    raise SystemExit(f"no cell model for {kind}")


# NETLIST
class Netlist:
    def __init__(self, path, top=None):
        with open(path) as handle:
            data = json.load(handle)
        modules = data["modules"]
        name = top or next(n for n, m in modules.items() if m.get("attributes", {}).get("top")
                           or n in ("top", "adapter_top"))
        module = modules[name]
        self.cells = module["cells"]
        self.ports = module.get("ports", {})
        self.driver = {}
        self.pin_of = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                label = port if len(info["bits"]) == 1 else f"{port}[{index}]"
                self.pin_of[bit] = label
                if info["direction"] in ("input", "inout"):
                    self.driver[bit] = ("pin", label)
        self.models = {}
        for cell_name, cell in self.cells.items():
            model = cell_model(cell)
            self.models[cell_name] = model
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output" or port in model[1] or port in model[2] \
                        or port in ("Z", "F", "OFX", "FCO", "S0", "S1", "COUT", "Q", "CDIVX", "ECLKO", "CLKO", "LOCK") \
                        or (cell["type"] == "TRELLIS_IO" and port == "O") \
                        or (cell["type"] == "EHXPLLL" and port in PLL_CLOCKS):
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port if len(bits) == 1 else f"{port}{index}")
        self.names = defaultdict(list)
        for net, info in module.get("netnames", {}).items():
            if info.get("hide_name"):
                continue
            offset = int(info.get("attributes", {}).get("offset", "0"), 2) if isinstance(
                info.get("attributes", {}).get("offset"), str) else 0
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append(net if len(info["bits"]) == 1 else f"{net}[{index + offset}]")

    def bit(self, cell_name, port):
        cell = self.cells[cell_name]
        bits = cell["connections"].get(port)
        if bits is None:
            match = re.match(r"(.*?)(\d+)$", port)
            bits = cell["connections"].get(match.group(1)) if match else None
            if bits is None:
                return None
            bits = [bits[int(match.group(2))]]
        return bits[0] if bits and isinstance(bits[0], int) else None

    def io_pin(self, cell_name):
        for port in ("B",):
            bits = self.cells[cell_name]["connections"].get(port, [])
            if bits and bits[0] in self.pin_of:
                return self.pin_of[bits[0]]
        return cell_name.split("$")[0]


# CLOCKS
def read_clock_sources(path):
    sources = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            sources[row["source"]] = row["domain"]
    return sources


class Clocks:
    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.sources = sources
        self.cache = {}

    def trace(self, bit):
        """Follows a clock net back to its source. Returns (domain, description)."""
        if bit not in self.cache:
            self.cache[bit] = self.follow(bit)
        return self.cache[bit]

    def follow(self, bit):
        chain = []
        for _ in range(16):
            driver = self.netlist.driver.get(bit)
            if driver is None:
                return None, "undriven clock"
            cell_name, port = driver
            if cell_name == "pin":
                root = port
                break
            cell = self.netlist.cells[cell_name]
            kind = cell["type"]
            if kind == "TRELLIS_IO" and port == "O":
                root = self.netlist.io_pin(cell_name)
                break
            if kind == "EHXPLLL" and port in PLL_CLOCKS:
                root = f"{cell_name}.{port}"
                break
            if kind not in CLOCK_THROUGH or port != CLOCK_THROUGH[kind][1]:
                return None, f"clock through {kind} {cell_name}"
            if kind == "CLKDIVF":
                chain.append(f"{cell_name} /{cell.get('parameters', {}).get('DIV', '2.0')}")
            elif kind == "ECLKSYNCB":
                chain.append(cell_name)
            bit = self.netlist.bit(cell_name, CLOCK_THROUGH[kind][0])
        else:
            return None, "clock chain too long"
        text = " > ".join([root] + list(reversed(chain)))
        domain = self.sources.get(root)
        return (domain, text) if domain else (None, f"unknown clock source {text}")


# EXTRACTION
class Extraction:
    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.clocks = clocks
        self.problems = []
        self.launch_memo = {}
        self.start_memo = {}

    def clock_of(self, cell_name, clock_port):
        bit = self.netlist.bit(cell_name, clock_port)
        if bit is None:
            return None
        domain, text = self.clocks.trace(bit)
        if domain is None:
            self.problems.append(f"{cell_name}.{clock_port}: {text}")
        return domain

    def source_of(self, bit):
        """The startpoint driving a net: (name, domain) if sequential, or None if combinational."""
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return ("constant", None), []
        cell_name, port = driver
        if cell_name == "pin":
            return (f"pin:{port}", "pin"), []
        cell = self.netlist.cells[cell_name]
        seq_in, seq_out, comb = self.netlist.models[cell_name]
        base = re.sub(r"\d+$", "", port) if port not in seq_out and port not in comb else port
        if cell["type"] == "TRELLIS_IO":
            return (f"pin:{self.netlist.io_pin(cell_name)}", "pin"), []
        if cell["type"] == "EHXPLLL" and port == "LOCK":
            return (f"{cell_name}.LOCK", "pll_lock"), []
        start = None
        key = port if port in seq_out else base if base in seq_out else None
        if key:
            start = (cell_name, self.clock_of(cell_name, seq_out[key]))
        key = port if port in comb else base if base in comb else None
        inputs = []
        if key:
            for name in comb[key]:
                if name in cell["connections"]:
                    inputs += [b for b in cell["connections"][name] if isinstance(b, int)]
                else:
                    input_bit = self.netlist.bit(cell_name, name)
                    if input_bit is not None:
                        inputs.append(input_bit)
        if start is None and key is None:
            self.problems.append(f"net driven by {cell['type']} {cell_name}.{port} has no model")
        return start, inputs

    def starts(self, bit):
        """Every startpoint in the combinational fan-in of a net, as {(name, domain)}."""
        if bit in self.start_memo:
            return self.start_memo[bit]
        stack = [(bit, False)]
        on_stack = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.start_memo:
                continue
            start, inputs = self.source_of(current)
            if expanded:
                found = set()
                if start and start[0] != "constant":
                    found.add(start)
                for input_bit in inputs:
                    found |= self.start_memo.get(input_bit, set())
                self.start_memo[current] = frozenset(s for s in found if s[0] != "constant")
                on_stack.discard(current)
                continue
            if current in on_stack:
                self.problems.append(f"combinational loop through net {current}")
                self.start_memo[current] = frozenset()
                continue
            on_stack.add(current)
            stack.append((current, True))
            for input_bit in inputs:
                if input_bit not in self.start_memo and input_bit not in on_stack:
                    stack.append((input_bit, False))
        return self.start_memo[bit]

    def endpoint_clock(self, cell_name, clock_port, role):
        if clock_port is not None:
            return self.clock_of(cell_name, clock_port)
        # A delay line's controls belong to the clock of the register it feeds.
        z_bit = self.netlist.bit(cell_name, "Z")
        for other_name, other in self.netlist.cells.items():
            for port, bits in other["connections"].items():
                if z_bit in bits and port in ("D", "PADDI", "DI"):
                    if "SCLK" in other["connections"]:
                        return self.clock_of(other_name, "SCLK")
                    if "CLK" in other["connections"]:
                        return self.clock_of(other_name, "CLK")
        return None

    def run(self):
        paths = []
        memories = []
        for cell_name, cell in self.netlist.cells.items():
            seq_in, seq_out, comb = self.netlist.models[cell_name]
            if not seq_in:
                continue
            if cell["type"] == "DP16KD":
                # Port A writes and port B reads, and the reverse if port B's write enable is used.
                clock_a, clock_b = self.clock_of(cell_name, "CLKA"), self.clock_of(cell_name, "CLKB")
                directions = [(clock_a, clock_b)]
                web = [b for b in cell["connections"].get("WEB", []) if isinstance(b, int)]
                if web and self.starts(web[0]):
                    directions.append((clock_b, clock_a))
                for write, read in directions:
                    if write and read and write != read:
                        memories.append({"launch": write, "capture": read, "start": cell_name, "end": cell_name,
                                         "pin": "memory", "role": "memory", "single": True})
            delay_clock = None
            for port, bits in cell["connections"].items():
                base = port if port in seq_in else re.sub(r"\d+$", "", port)
                model = seq_in.get(port) or seq_in.get(base)
                if model is None:
                    continue
                clock_port, role = model
                if role == "delay":
                    if delay_clock is None:
                        delay_clock = self.endpoint_clock(cell_name, clock_port, role)
                    capture = delay_clock
                else:
                    capture = self.clock_of(cell_name, clock_port) if clock_port in cell["connections"] else None
                if capture is None:
                    continue
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    starts = self.starts(bit)
                    foreign = [s for s in starts if s[1] != capture]
                    previous = self.previous(cell_name) if foreign and role == "reset" else None
                    for start_name, launch in foreign:
                        paths.append({"launch": launch, "capture": capture, "start": start_name, "end": cell_name,
                                      "pin": port if len(bits) == 1 else f"{port}{index}", "role": role,
                                      "single": len(starts) == 1, "previous": previous})
        return paths + memories

    def previous(self, cell_name):
        """For a flop whose data input is a constant or one register: "constant" or that register."""
        cell = self.netlist.cells[cell_name]
        found = set()
        for port in ("DI", "M"):
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    found |= self.starts(bit)
        if not found:
            return "constant"
        return next(iter(found))[0] if len(found) == 1 else None

    def names(self, cell_name):
        """Every name a table row may use for a cell: its own and those of its output nets."""
        result = [cell_name]
        if cell_name.startswith(("pin:",)) or cell_name.endswith(".LOCK"):
            return result
        cell = self.netlist.cells.get(cell_name)
        if cell is None:
            return result
        seq_out = self.netlist.models[cell_name][1]
        for port in seq_out:
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    result += self.netlist.names.get(bit, [])
        return result


# TABLE
def read_table(path):
    rows = []
    with open(path, newline="") as handle:
        for number, line in enumerate(handle, 1):
            if number == 1 or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise SystemExit(f"{path}:{number}: expected 7 tab-separated fields, got {len(fields)}")
            row = dict(zip(["id", "launch", "capture", "kind", "start", "end", "crossing"], fields))
            if row["kind"] not in KINDS:
                raise SystemExit(f"{path}:{number}: unknown kind {row['kind']}")
            row["line"] = number
            rows.append(row)
    if not rows:
        raise SystemExit(f"{path}: no rows")
    return rows


def glob_match(pattern, names):
    for alternative in pattern.split("|"):
        expression = re.compile("^" + ".*".join(re.escape(part) for part in alternative.split("*")) + "$")
        if any(expression.match(name) for name in names):
            return True
    return False


def match(paths, rows, extraction):
    failures = []
    hits = defaultdict(list)
    for path in paths:
        start_names = extraction.names(path["start"]) if extraction else [path["start"]]
        end_names = [path["end"]] + (extraction.names(path["end"]) if extraction else [])
        # The later stages of a reset synchronizer also answer to the name of the stage before them,
        # because the routed netlist keeps only one name for their nets.
        if extraction and path.get("previous") not in (None, "constant"):
            end_names += extraction.names(path["previous"])
        # A path into a reset pin matches only a reset or sequencing row, and any other path only the others.
        resets = path["role"] in ("reset", "clock_control")
        row = next((r for r in rows if r["launch"] == path["launch"] and r["capture"] == path["capture"]
                    and (r["kind"] in RESET_KINDS) == resets
                    and glob_match(r["start"], start_names) and glob_match(r["end"], end_names)), None)
        path["row"] = row["id"] if row else "-"
        if row is None:
            failures.append(f"no row for {path['launch']} -> {path['capture']}: {path['start']} -> "
                            f"{path['end']}.{path['pin']}")
            continue
        hits[row["id"]].append(path)
        kind = row["kind"]
        if kind in SINGLE_SOURCE_KINDS and not path["single"]:
            failures.append(f"row {row['id']} ({kind}): {path['end']}.{path['pin']} has logic from more than "
                            f"one register in front of it")
        if kind == "fifo_memory" and path["role"] != "memory":
            failures.append(f"row {row['id']} (fifo_memory): a fabric path {path['start']} -> {path['end']}")
        if kind == "sequenced" and path["role"] not in ("clock_control", "reset"):
            failures.append(f"row {row['id']} (sequenced): {path['end']}.{path['pin']} is not a clock-control "
                            f"or gearbox reset pin")
    for row in rows:
        if row["kind"] != "reset_sync":
            continue
        stages = {path["end"] for path in hits[row["id"]]}
        for path in hits[row["id"]]:
            if path.get("previous") != "constant" and path.get("previous") not in stages:
                failures.append(f"row {row['id']} (reset_sync): {path['end']} is not in a chain of flops "
                                f"that starts from a constant")
    for row in rows:
        if not hits[row["id"]]:
            failures.append(f"stale row {row['id']} (line {row['line']}): no path matches it")
    return hits, failures


def extract(args):
    began = time.time()
    netlist = Netlist(args.netlist)
    clocks = Clocks(netlist, read_clock_sources(args.clocks))
    extraction = Extraction(netlist, clocks)
    paths = extraction.run()
    rows = read_table(args.table)
    hits, failures = match(paths, rows, extraction)
    failures = sorted(set(extraction.problems)) + failures
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("row\tlaunch_clock\tcapture_clock\tstartpoint\tendpoint\tpin\n")
            for path in sorted(paths, key=lambda p: (p["row"], p["end"], p["pin"], p["start"])):
                handle.write(f"{path['row']}\t{path['launch']}\t{path['capture']}\t{path['start']}\t"
                             f"{path['end']}\t{path['pin']}\n")
    for domain, text in sorted({value for value in clocks.cache.values() if value[0]}):
        print(f"clock: {domain:14} {text}")
    for row in rows:
        if hits[row["id"]]:
            print(f"crossings: {row['id']:34} {row['launch']:>8} -> {row['capture']:8} {row['kind']:17} "
                  f"{len(hits[row['id']]):5} paths")
    print(f"crossings: {len(paths)} paths between clocks, {len(rows)} rows, {time.time() - began:.1f} s")
    return paths, hits, failures, extraction


# BOUNDS
def read_periods(path):
    periods = {}
    nets = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            periods[row["domain"]] = 1000.0 / float(row["target_mhz"])
            nets[row["net"]] = row["domain"]
    return periods, nets


def read_routed_paths(path):
    paths = []
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise SystemExit(f"{path}: empty")
    header = lines[0].split("\t")
    expected = ["launch_clock", "capture_clock", "startpoint", "endpoint", "max_ns", "min_ns"]
    if header != expected:
        raise SystemExit(f"{path}: header {header}, expected {expected}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise SystemExit(f"{path}:{number}: expected 6 fields: {line!r}")
        try:
            paths.append({"launch": fields[0], "capture": fields[1], "start": fields[2], "end": fields[3],
                          "max": float(fields[4]), "min": float(fields[5]), "line": number})
        except ValueError:
            raise SystemExit(f"{path}:{number}: unparsed delay: {line!r}")
    return paths


def read_insertion(path):
    insertion = {}
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["cell", "clock", "insertion_ns"]:
        raise SystemExit(f"{path}: header must be cell, clock, insertion_ns")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise SystemExit(f"{path}:{number}: expected 3 fields: {line!r}")
        try:
            insertion[fields[0]] = float(fields[2])
        except ValueError:
            raise SystemExit(f"{path}:{number}: unparsed insertion: {line!r}")
    return insertion


def bounds(args):
    paths, hits, failures, extraction = extract(args)
    periods, nets = read_periods(args.periods)
    timed = read_routed_paths(args.paths)
    insertion = read_insertion(args.insertion) if args.insertion else {}
    rows = {row["id"]: row for row in read_table(args.table)}

    # The sign-off names an edge clock after its source, and it counts as the domain that its divider drives.
    sources = read_clock_sources(args.clocks)

    # Each timed path must be one that the extraction found, and the other way round.
    extracted = {(p["start"], p["end"]): p for p in paths if p["role"] != "memory"}
    seen = set()
    by_row = defaultdict(list)
    for path in timed:
        key = (path["start"], path["end"])
        found = extracted.get(key) or extracted.get(("pin:" + path["start"].split("$")[0], path["end"])) \
            or extracted.get((path["start"] + ".LOCK", path["end"]))
        if found is None:
            failures.append(f"timed path {path['start']} -> {path['end']} (line {path['line']}) is not a crossing "
                            f"of the netlist")
            continue
        capture = nets.get(path["capture"]) or sources.get(path["capture"], path["capture"])
        if capture != found["capture"]:
            failures.append(f"timed path {path['start']} -> {path['end']}: capture clock {path['capture']}, "
                            f"the netlist gives {found['capture']}")
        seen.add((found["start"], found["end"]))
        path["capture_domain"] = found["capture"]
        path["launch_domain"] = found["launch"]
        by_row[found["row"]].append(path)
    for key, path in sorted(extracted.items()):
        if key not in seen and path["launch"] not in ("pin", "pll_lock"):
            failures.append(f"crossing {key[0]} -> {key[1]} ({path['row']}) has no timed path")

    # Bounds by kind
    for row_id, timed_paths in sorted(by_row.items()):
        if row_id not in rows:
            print(f"bounds: {len(timed_paths)} timed paths of crossings without a row, not bounded")
            continue
        row = rows[row_id]
        kind = row["kind"]
        period = periods.get(timed_paths[0]["capture_domain"])
        launch_period = periods.get(timed_paths[0]["launch_domain"])
        if period is None:
            failures.append(f"row {row_id}: no period for clock {timed_paths[0]['capture_domain']}")
            continue

        def arrival(path, delay):
            return delay + insertion.get(path["start"], 0.0) - insertion.get(path["end"], 0.0)

        worst = max(arrival(p, p["max"]) for p in timed_paths)
        if kind in BUS_KINDS:
            skew = worst - min(arrival(p, p["min"]) for p in timed_paths)
            figure, limit, label = skew, period, "skew"
        elif kind == "handshake_data":
            figure, limit, label = worst, 2 * period, "max"
        elif kind == "sequenced":
            figure, limit, label = worst, launch_period, "max"
        elif kind == "source_sync":
            continue
        else:
            figure, limit, label = worst, period, "max"
        verdict = "ok" if figure <= limit else "BROKEN"
        print(f"bounds: {row_id:34} {kind:17} {len(timed_paths):4} paths  {label} {figure:6.2f} ns "
              f"against {limit:6.2f} ns  {verdict}")
        if figure > limit:
            failures.append(f"row {row_id} ({kind}): {label} {figure:.2f} ns exceeds {limit:.2f} ns")
    return failures


# DOCUMENT TABLE
def rst_table(args):
    rows = read_table(args.table)
    headers = ["Row", "From", "To", "Synchronizer", "Bound", "Crossing"]
    cells = [[r["id"], r["launch"], r["capture"], r["kind"], BOUND_TEXT[r["kind"]], r["crossing"]] for r in rows]
    widths = [max(len(h), *(len(c[i]) for c in cells)) for i, h in enumerate(headers)]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(cell, widths)).rstrip() for cell in cells]
    lines.append(rule)
    print("\n".join(lines))
    return []


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    for name in ("extract", "bounds"):
        command = sub.add_parser(name)
        command.add_argument("--netlist", required=True)
        command.add_argument("--clocks", required=True, help="clock sources, domain and source")
        command.add_argument("--table", required=True)
        command.add_argument("--report")
        if name == "bounds":
            command.add_argument("--periods", required=True, help="flow/clocks.tsv")
            command.add_argument("--paths", required=True)
            command.add_argument("--insertion")
    table = sub.add_parser("rst")
    table.add_argument("--table", required=True)
    args = parser.parse_args()
    if args.command == "extract":
        failures = extract(args)[2]
    elif args.command == "bounds":
        failures = bounds(args)
    else:
        failures = rst_table(args)
    for failure in failures:
        print(f"crossings: FAIL: {failure}")
    if failures:
        sys.exit(1)
    if args.command != "rst":
        print("crossings: pass")


if __name__ == "__main__":
    main()
