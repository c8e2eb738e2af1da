import json
import os

# Any delay that the SDF leaves unannotated shows up as this value in a path.
SENTINEL_NS = 500.0

TRELLIS_TIMING = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

# SIGNAL GROUPS
LUT_INPUTS = ["A", "B", "C", "D"]


def ram_inputs(port):
    return [f"DI{port}{bit}" for bit in range(18)] + [f"AD{port}{bit}" for bit in range(14)] + \
           [f"CE{port}", f"OCE{port}", f"WE{port}", f"RST{port}"] + [f"CS{port}{bit}" for bit in range(3)]


IOL_OUTPUT_CHECKS = [f"TXDATA{bit}" for bit in range(7)] + ["TSDATA0", "TSDATA1", "LSR", "CE", "SLIP",
                                                             "DIRECTION", "MOVE", "LOADN"]
IOL_INPUT_CHECKS = ["DI"]
IOL_LAUNCH = ["INFF", "INDD"] + [f"RXDATA{bit}" for bit in range(7)]

# CELL TYPES
# A launch or check group names the parameter that sets its clock edge, because an I/O cell clocks its
# input and output sides apart.
CELLS = {
    "TRELLIS_COMB": {
        "arcs": [(pin, "F") for pin in LUT_INPUTS] + [("A", "FCO"), ("B", "FCO"), ("FCI", "F"), ("FCI", "FCO")] +
                [(pin, "OFX") for pin in LUT_INPUTS + ["M", "F1", "FXA", "FXB"]],
        "clocks": [],
    },
    "TRELLIS_COMB_DPRAM": {
        "arcs": [(pin, "F") for pin in LUT_INPUTS],
        "clocks": ["WCK"],
        "launch": [("WCK", "WCKMUX", ["F"])],
        "checks": [("WCK", "WCKMUX", ["WRE", "WAD0", "WAD1", "WAD2", "WAD3", "WD"])],
    },
    "TRELLIS_FF": {
        "arcs": [],
        "clocks": ["CLK"],
        "launch": [("CLK", "CLKMUX", ["Q"])],
        "checks": [("CLK", "CLKMUX", ["DI", "M", "CE", "LSR"])],
    },
    "TRELLIS_RAMW": {
        "arcs": [("A0", "WADO3"), ("B0", "WADO1"), ("C0", "WADO2"), ("D0", "WADO0"),
                 ("A1", "WDO1"), ("B1", "WDO3"), ("C1", "WDO0"), ("D1", "WDO2")],
        "clocks": [],
    },
    "DP16KD": {
        "arcs": [],
        "clocks": ["CLKA", "CLKB"],
        "launch": [("CLKA", "CLKAMUX", [f"DOA{bit}" for bit in range(18)]),
                   ("CLKB", "CLKBMUX", [f"DOB{bit}" for bit in range(18)])],
        "checks": [("CLKA", "CLKAMUX", ram_inputs("A")), ("CLKB", "CLKBMUX", ram_inputs("B"))],
    },
    "IOLOGIC": {
        "arcs": [],
        "clocks": ["CLK"],
        "launch": [("CLK", "CLKIMUX", IOL_LAUNCH)],
        "checks": [("CLK", "CLKOMUX", IOL_OUTPUT_CHECKS), ("CLK", "CLKIMUX", IOL_INPUT_CHECKS)],
    },
    "DCCA": {"arcs": [], "clocks": [], "clock_arcs": [("CLKI", "CLKO")]},
    "ECLKSYNCB": {"arcs": [], "clocks": ["ECLKI"], "clock_arcs": [("ECLKI", "ECLKO")],
                  "checks": [("ECLKI", None, ["STOP"])]},
    "TRELLIS_ECLKBUF": {"arcs": [], "clocks": [], "clock_arcs": [("ECLKI", "ECLKO")]},
    "CLKDIVF": {"arcs": [], "clocks": ["CLKI"], "clock_arcs": [("CLKI", "CDIVX")],
                "checks": [("CLKI", None, ["RST", "ALIGNWD"])]},
    "TRELLIS_IO": {"arcs": [], "clocks": [], "clock_arcs": [("B", "O")]},
    "EHXPLLL": {"arcs": [], "clocks": []},
}
CELLS["SIOLOGIC"] = CELLS["IOLOGIC"]

# ARCS WITHOUT AN SDF FIGURE
# nextpnr writes no delay for these. The write-clock read path of a LUT RAM takes the Trellis
# database figure, because it is a real path into the read side; the clock buffers and the pad
# input buffer are on clock paths only and are taken as zero, which every register of the clock shares.
DATABASE_ARCS = {("TRELLIS_COMB_DPRAM", "WCK", "F"): ("SDPRAME", "WCK", "F0")}
ZERO_ARCS = {(kind, *arc) for kind, spec in CELLS.items() for arc in spec.get("clock_arcs", []) if kind != "DCCA"}

# CHECKS WITHOUT AN SDF FIGURE
# The edge-clock stop and the divider reset get zero setup and hold against their own clock input, because
# neither nextpnr nor the Trellis database has a figure. The check is there so that OpenSTA times the
# path from the port reset sequencer, and the crossing check bounds it.
ZERO_CHECKS = {(kind, clock, data) for kind in ("ECLKSYNCB", "CLKDIVF")
               for clock, _, inputs in CELLS[kind]["checks"] for data in inputs}


def base_type(cell):
    kind = cell["type"]
    if kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
        return "TRELLIS_COMB_DPRAM"
    return kind


def inverted(cell, parameter):
    return parameter is not None and cell["parameters"].get(parameter, "").strip() == "INV"


def wide_ports(cell):
    """DP16KD ports at 36 bits: the write port then also takes DIB, and the read port drives DOA."""
    if cell["type"] != "DP16KD":
        return frozenset()
    widths = {port: str(cell["parameters"].get(f"DATA_WIDTH_{port}", "")).strip() for port in "AB"}
    return frozenset(port for port, width in widths.items() if width and int(width, 2 if len(width) == 32 else 10) == 36)


def spec_of(kind, wide=frozenset()):
    spec = CELLS[kind]
    if kind != "DP16KD" or not wide:
        return spec
    launch = {clock: (parameter, list(outputs)) for clock, parameter, outputs in spec["launch"]}
    checks = {clock: (parameter, list(inputs)) for clock, parameter, inputs in spec["checks"]}
    if "B" in wide:
        moved = [f"DOA{bit}" for bit in range(18)]
        launch["CLKA"] = (launch["CLKA"][0], [])
        launch["CLKB"] = (launch["CLKB"][0], launch["CLKB"][1] + moved)
    if "A" in wide:
        moved = [f"DIB{bit}" for bit in range(18)]
        checks["CLKB"] = (checks["CLKB"][0], [pin for pin in checks["CLKB"][1] if pin not in moved])
        checks["CLKA"] = (checks["CLKA"][0], checks["CLKA"][1] + moved)
    return dict(spec, launch=[(clock, *entry) for clock, entry in launch.items()],
                checks=[(clock, *entry) for clock, entry in checks.items()])


def cell_spec(cell):
    kind = base_type(cell)
    return spec_of(kind, wide_ports(cell)) if kind in CELLS else None


def variant(cell):
    """Library variant of one instance: its type, the clock parameters it inverts, its wide RAM ports and
    its connected pins.

    Arcs to a pin that is not connected would count as unannotated, so each variant keeps the arcs of
    its connected pins alone."""
    kind = base_type(cell)
    if kind not in CELLS:
        return None
    spec = CELLS[kind]
    parameters = {parameter for _, parameter, _ in spec.get("launch", []) + spec.get("checks", [])}
    flipped = frozenset(parameter for parameter in parameters if inverted(cell, parameter))
    connected = frozenset(pin for pin, bits in cell["connections"].items() if bits)
    return kind, flipped, wide_ports(cell), connected


def variant_names(signatures):
    """Readable names for the variants, numbered within each type and clock inversion."""
    names, counts = {}, {}
    for signature in sorted(signatures, key=lambda item: (item[0], sorted(item[1]), sorted(item[2]), sorted(item[3]))):
        kind, flipped, wide, _ = signature
        stem = kind + "".join(f"__{parameter}_INV" for parameter in sorted(flipped)) + \
            "".join(f"__X36{port}" for port in sorted(wide))
        counts[stem] = counts.get(stem, 0) + 1
        names[signature] = f"{stem}__{counts[stem]}"
    return names


def database_figures(path=TRELLIS_TIMING):
    if not os.path.exists(path):
        raise SystemExit(f"the Trellis timing database is missing: {path}")
    with open(path) as handle:
        cells = json.load(handle)
    figures = {}
    for key, (cell, source, sink) in DATABASE_ARCS.items():
        found = [entry for entry in cells.get(cell, [])
                 if entry.get("type") == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink]
        if len(found) != 1:
            raise SystemExit(f"the Trellis database has no single {cell} {source} -> {sink} figure")
        rising, falling = found[0]["rising"], found[0]["falling"]
        figures[key] = (min(rising[0], falling[0]) / 1000.0, max(rising[2], falling[2]) / 1000.0)
    return figures


# LIBERTY
def _scalar(name, value):
    return f'{name} (scalar) {{ values ("{value:.4f}"); }}'


def _timing(related, timing_type, value, sense=None):
    lines = [f'      timing () {{', f'        related_pin : "{related}";', f'        timing_type : {timing_type};']
    if sense:
        lines.append(f"        timing_sense : {sense};")
    if timing_type.startswith(("setup", "hold")):
        lines += [f"        {_scalar('rise_constraint', value)}", f"        {_scalar('fall_constraint', value)}"]
    else:
        lines += [f"        {_scalar('cell_rise', value)}", f"        {_scalar('cell_fall', value)}",
                  f"        {_scalar('rise_transition', 0.0)}", f"        {_scalar('fall_transition', 0.0)}"]
    return lines + ["      }"]


def liberty_cell(name, kind, pins, flipped, wide, connected):
    """One Liberty cell; pins maps pin name to direction, flipped holds the inverted clock parameters."""
    spec = spec_of(kind, wide)
    into = {}

    def add(source, sink, group):
        if source in connected and sink in connected:
            into.setdefault(sink, []).append(group)

    for source, sink in spec["arcs"]:
        add(source, sink, _timing(source, "combinational", SENTINEL_NS, "non_unate"))
    for source, sink in spec.get("clock_arcs", []):
        add(source, sink, _timing(source, "combinational", SENTINEL_NS, "positive_unate"))
    for clock, parameter, outputs in spec.get("launch", []):
        edge = "falling_edge" if parameter in flipped else "rising_edge"
        for output in outputs:
            add(clock, output, _timing(clock, edge, SENTINEL_NS))
    for clock, parameter, inputs in spec.get("checks", []):
        edge = "falling" if parameter in flipped else "rising"
        for data in inputs:
            add(clock, data, _timing(clock, f"setup_{edge}", SENTINEL_NS))
            add(clock, data, _timing(clock, f"hold_{edge}", SENTINEL_NS))
    lines = [f"  cell ({name}) {{"]
    for pin in sorted(pins):
        direction = pins[pin]
        lines.append(f"    pin ({pin}) {{")
        lines.append(f"      direction : {direction};")
        if direction != "output":
            lines.append("      capacitance : 0;")
        if pin in spec["clocks"] and pin in connected:
            lines.append("      clock : true;")
        for group in into.get(pin, []):
            lines += group
        lines.append("    }")
    return lines + ["  }"]


def liberty(cells):
    """cells maps a Liberty cell name to (base type, pins, inverted parameters, wide ports, connected pins)."""
    lines = ["library (ecp5_fabric) {", "  delay_model : table_lookup;", '  time_unit : "1ns";',
             '  voltage_unit : "1V";', '  current_unit : "1mA";', '  pulling_resistance_unit : "1kohm";',
             "  capacitive_load_unit (1, pf);", "  nom_process : 1;", "  nom_voltage : 1.1;",
             "  nom_temperature : 85;", "  slew_lower_threshold_pct_rise : 20;",
             "  slew_upper_threshold_pct_rise : 80;", "  slew_lower_threshold_pct_fall : 20;",
             "  slew_upper_threshold_pct_fall : 80;", "  input_threshold_pct_rise : 50;",
             "  input_threshold_pct_fall : 50;", "  output_threshold_pct_rise : 50;",
             "  output_threshold_pct_fall : 50;"]
    for name in sorted(cells):
        kind, pins, flipped, wide, connected = cells[name]
        lines += liberty_cell(name, kind, pins, flipped, wide, connected)
    return "\n".join(lines + ["}"]) + "\n"
