#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

# BANK PLAN
BANK_VCCIO = {7: 2.5, 2: 2.5, 0: 3.3, 1: 3.3, 6: 3.3, 4: 3.3, 3: 3.3}
UNUSED_BANKS = {8}
GROUPS = [
    ("port A", r"^port_a_", {7: 36}),
    ("port B", r"^port_b_", {2: 36}),
    ("back-end input bus", r"^bei_", {0: 56, 1: 20}),
    ("back-end output bus", r"^beo_", {1: 28, 6: 48}),
    ("SRAM", r"^sram_", {4: 24, 3: 42}),
    ("reference clock and reset", r"^(ref_clk|reset_n)$", {6: 2}),
]
FIXED_FUNCTION = {
    "port_a_rx_clk": "PCLKT7_0",
    "port_b_rx_clk": "PCLKT2_0",
    "bei_clk": "PCLKT0_0",
    "ref_clk": "LLC_GPLL0T_IN",
}
CLOCK_INPUTS = ["ref_clk", "port_a_rx_clk", "port_b_rx_clk", "bei_clk"]
IO_TYPE_VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}
TRUE_LVDS_OUTPUT_BANKS = {2, 3, 6, 7}
COMPLEMENT = {"A": "B", "C": "D"}
TOTAL_PINS = 292


class Checker:
    def __init__(self):
        self.errors = []

    def error(self, message):
        self.errors.append(message)


def load_sites(iodb_path):
    with open(iodb_path) as handle:
        database = json.load(handle)
    if PACKAGE not in database.get("packages", {}):
        raise SystemExit(f"check_pins: package {PACKAGE} missing from {iodb_path}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    sites = {}
    for pin, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            raise SystemExit(f"check_pins: site {pin} has no PIO metadata in {iodb_path}")
        entry = metadata[key]
        sites[pin] = {
            "bank": entry["bank"],
            "row": key[0],
            "col": key[1],
            "pio": key[2],
            "function": entry.get("function", ""),
        }
    return sites


def parse_lpf(paths, checker):
    """Later files override earlier ones port by port, as overlays."""
    locate, iobuf, banks, frequency = {}, {}, {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"#[^\n]*", "", text)
        for raw in text.split(";"):
            statement = " ".join(raw.split())
            if not statement:
                continue
            match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement)
            if match:
                locate[match.group(1)] = match.group(2)
                continue
            match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: [A-Z_]+=[A-Z0-9_.]+)*)', statement)
            if match:
                attributes = dict(item.split("=") for item in match.group(2).split())
                iobuf[match.group(1)] = attributes
                continue
            match = re.fullmatch(r"BANK (\d+) VCCIO ([0-9.]+) V", statement)
            if match:
                bank = int(match.group(1))
                voltage = float(match.group(2))
                if bank in banks and banks[bank] != voltage:
                    checker.error(f"bank {bank} declared with VCCIO {banks[bank]} V and {voltage} V")
                banks[bank] = voltage
                continue
            match = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([0-9.]+) MHz', statement)
            if match:
                frequency[match.group(1)] = float(match.group(2))
                continue
            checker.error(f"{path}: statement not understood: {statement}")
    return locate, iobuf, banks, frequency


def parse_top(path, checker):
    """Port bits of the first module in a SystemVerilog file, with directions."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+\w+\s*(?:import\s+[\w:*,\s]+;\s*)?(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;",
                       text, flags=re.S)
    if not header:
        checker.error(f"{path}: no module header found")
        return {}
    ports = {}
    declaration = re.compile(
        r"^\s*(input|output|inout)\s+(?:wire|logic|reg|var\s+logic)?\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*(\w+)\s*$"
    )
    for item in header.group(1).split(","):
        if not item.strip():
            continue
        match = declaration.match(item)
        if not match:
            checker.error(f"{path}: port declaration not understood: {item.strip()}")
            continue
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            high, low = int(high), int(low)
            for index in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{index}]"] = direction
    if not ports:
        checker.error(f"{path}: no ports found")
    return ports


def complement_site(site, sites):
    info = sites[site]
    partner = COMPLEMENT.get(info["pio"])
    if partner is None:
        return None
    for pin, other in sites.items():
        if (other["row"], other["col"], other["pio"]) == (info["row"], info["col"], partner):
            return pin
    return None


def check(args):
    checker = Checker()
    sites = load_sites(args.iodb)
    locate, iobuf, banks, frequency = parse_lpf(args.lpf, checker)

    tops = [(path, parse_top(path, checker)) for path in args.top]
    ports = tops[0][1] if tops else {}
    for path, other in tops[1:]:
        if other != ports:
            missing = sorted(set(ports) ^ set(other))[:5]
            checker.error(f"{path}: port list differs from {tops[0][0]} (for example {missing})")

    # PORT COVERAGE
    for port in sorted(ports):
        if port not in locate:
            checker.error(f"{port}: top-level port has no LOCATE")
        if port not in iobuf:
            checker.error(f"{port}: top-level port has no IOBUF")
    for port in sorted(set(locate) | set(iobuf)):
        if port not in ports:
            checker.error(f"{port}: constrained but not a top-level port")

    # SITES
    owner = {}
    for port, site in sorted(locate.items()):
        if site not in sites:
            checker.error(f"{port}: site {site} does not exist in {PACKAGE}")
            continue
        if site in owner:
            checker.error(f"{port}: site {site} used twice (also {owner[site]})")
        owner[site] = port

    differential_sites = {}
    pins_per_bank = defaultdict(int)
    voltage_per_bank = defaultdict(set)
    for port, site in sorted(locate.items()):
        if site not in sites:
            continue
        info = sites[site]
        bank = info["bank"]
        io_type = iobuf.get(port, {}).get("IO_TYPE")
        if io_type not in IO_TYPE_VCCIO:
            checker.error(f"{port}: IO_TYPE {io_type} is not one of {sorted(IO_TYPE_VCCIO)}")
            continue
        voltage_per_bank[bank].add((IO_TYPE_VCCIO[io_type], port))
        pins_per_bank[bank] += 1
        if bank in UNUSED_BANKS:
            checker.error(f"{port}: site {site} is in bank {bank}, which stays unused")

        # DIFFERENTIAL PAIRS
        if io_type == "LVDS":
            partner = complement_site(site, sites)
            if partner is None:
                checker.error(f"{port}: LVDS on {site}, PIO {info['pio']}, which is not the true side of a pair")
                continue
            differential_sites[partner] = port
            pins_per_bank[bank] += 1
            if ports.get(port) == "output":
                if info["pio"] != "A" or bank not in TRUE_LVDS_OUTPUT_BANKS:
                    checker.error(
                        f"{port}: LVDS output on {site} (bank {bank}, PIO {info['pio']}) is not a true LVDS "
                        f"A/B pair on a left or right bank")
            if port.startswith(("port_a_rx", "port_b_rx")) and info["pio"] != "C":
                checker.error(f"{port}: receive pair on {site} is not on a C/D pair as planned")
            if port.startswith(("port_a_tx", "port_b_tx")) and info["pio"] != "A":
                checker.error(f"{port}: transmit pair on {site} is not on an A/B pair as planned")

    for partner, port in sorted(differential_sites.items()):
        if partner in owner:
            checker.error(f"{owner[partner]}: site {partner} is the complement of {port}'s pair")

    # BANK VOLTAGES
    for bank, users in sorted(voltage_per_bank.items()):
        voltages = {voltage for voltage, _ in users}
        if len(voltages) > 1:
            example = {voltage: port for voltage, port in sorted(users)}
            checker.error(f"bank {bank} needs two VCCIOs: {example}")
        for voltage in voltages:
            if bank in BANK_VCCIO and BANK_VCCIO[bank] != voltage:
                checker.error(f"bank {bank} is planned at VCCIO {BANK_VCCIO[bank]} V but has {voltage} V pins")
            if bank not in banks:
                checker.error(f"bank {bank} is used but has no BANK VCCIO statement")
            elif banks[bank] != voltage:
                checker.error(f"bank {bank} declared VCCIO {banks[bank]} V but its pins need {voltage} V")

    # BANK PLAN
    for name, pattern, plan in GROUPS:
        found = defaultdict(int)
        for port, site in locate.items():
            if re.search(pattern, port) and site in sites:
                io_type = iobuf.get(port, {}).get("IO_TYPE")
                found[sites[site]["bank"]] += 2 if io_type == "LVDS" else 1
        if dict(found) != plan:
            checker.error(f"{name}: pins per bank {dict(sorted(found.items()))}, plan is {plan}")
    for port, function in FIXED_FUNCTION.items():
        site = locate.get(port)
        if site in sites and sites[site]["function"] != function:
            checker.error(f"{port}: on {site} ({sites[site]['function'] or 'no special function'}), must be on {function}")

    # CLOCKS
    for port in CLOCK_INPUTS:
        if port not in frequency:
            checker.error(f"{port}: clock input has no FREQUENCY constraint")

    # TOTALS
    total = sum(pins_per_bank.values())
    if total != TOTAL_PINS:
        checker.error(f"{total} package pins used, plan is {TOTAL_PINS}")
    expected = sum(2 if iobuf.get(port, {}).get("IO_TYPE") == "LVDS" else 1 for port in ports)
    if ports and total != expected:
        checker.error(f"{total} package pins used, the top-level port list needs {expected}")

    return checker, total, len(ports)


def main():
    parser = argparse.ArgumentParser(description="Check the adapter LPF against the ECP5 pin database and the bank plan.")
    parser.add_argument("--lpf", action="append", required=True,
                        help="LPF file; repeat to apply overlays in order")
    parser.add_argument("--top", action="append", required=True,
                        help="SystemVerilog file whose first module holds the top-level ports; repeatable")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    args = parser.parse_args()

    try:
        checker, total, port_bits = check(args)
    except (OSError, ValueError, KeyError) as problem:
        print(f"check_pins: FAIL: {problem}")
        return 1
    for message in checker.errors:
        print(f"check_pins: FAIL: {message}")
    if checker.errors:
        print(f"check_pins: {len(checker.errors)} errors")
        return 1
    print(f"check_pins: PASS: {port_bits} ports on {total} package pins, all rules hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
