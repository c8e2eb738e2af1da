#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import textwrap

TRELLIS_TIMING = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
BEGIN = ".. BEGIN GENERATED BUDGETS"
END = ".. END GENERATED BUDGETS"

# ASSUMED FIGURES
# Board and peer figures that no document in hand gives. Each table marks them as assumed.
ASSUMED = {
    "tap": (0.025, "DELAYF and DELAYG tap"),
    "taps": (128, "DELAYF taps"),
    "tap_spread": (0.30, "DELAYG tap spread over process, voltage and temperature (fraction)"),
    "link_jitter": (0.150, "jitter, transmitter and forwarded clock"),
    "link_drift": (0.200, "drift after training"),
    "peer_window": (3.75, "cache chip data valid around its clock edge, each side"),
    "peer_skew": (0.70, "cache chip skew and board matching"),
    "cache_setup": (1.0, "cache chip setup"),
    "cache_hold": (0.5, "cache chip hold"),
    "board_match": (0.2, "board trace matching within a bus"),
    "sram_setup": (1.5, "SRAM setup"),
    "sram_hold": (0.5, "SRAM hold"),
    "sram_access": (3.5, "SRAM clock to output"),
    "sram_output_hold": (1.5, "SRAM output hold"),
    "sram_turn_on": (1.0, "SRAM clock to output on, least"),
    "sram_turn_off": (3.5, "SRAM clock to output off, most"),
    "sram_clock_trace": (0.5, "trace delay of sram_clk to the SRAM"),
    "sram_data_trace": (0.5, "trace delay of read data back to the FPGA"),
}

INTERFACES = [
    ("Port A receive", "receive", {"data": ["port_a_rx_data"], "clock": ["port_a_rx_clk"]}),
    ("Port B receive", "receive", {"data": ["port_b_rx_data"], "clock": ["port_b_rx_clk"]}),
    ("Port A transmit", "transmit", {"data": ["port_a_tx_data"], "clock": ["port_a_tx_clk"]}),
    ("Port B transmit", "transmit", {"data": ["port_b_tx_data"], "clock": ["port_b_tx_clk"]}),
    ("Back-end input bus", "input_bus", {"data": ["bei_data", "bei_parity", "bei_valid", "bei_header"],
                                        "clock": ["bei_clk"]}),
    ("Back-end output bus", "output_bus", {"data": ["beo_data", "beo_parity", "beo_valid", "beo_header"],
                                          "clock": ["beo_clk"]}),
    ("SRAM", "sram", {"address": ["sram_addr", "sram_bw_n", "sram_ce_n", "sram_we_n", "sram_adv_ld_n", "sram_oe_n",
                                  "sram_cke_n"], "data": ["sram_dq"], "clock": ["sram_clk"]}),
]


def fail(message):
    raise SystemExit(f"io_timing: FAIL: {message}")


class Figures:
    def __init__(self, folder, database):
        with open(os.path.join(folder, "design.json")) as handle:
            design = json.load(handle)
        self.pads = design["pads"]
        self.insertion = design["insertion"]
        self.nets = {load: (low, high) for _, load, low, high in design["pad_nets"]}
        self.clocks = {clock["name"]: clock for clock in design["clocks"].values()}
        if not os.path.exists(database):
            fail(f"the Trellis timing database is missing: {database}")
        with open(database) as handle:
            self.database = json.load(handle)

    def group(self, ports, budget=None):
        """The pins of some ports that have an I/O cell; the others are named in the budget's notes."""
        pads = [pad for pad in self.pads if pad["port"] in ports]
        bare = sorted(f"{pad['port']}[{pad['index']}]" for pad in pads if pad["iologic"] is None)
        if bare and budget is not None:
            budget.notes.append("Pins without an I/O cell register, not in the figures: " + ", ".join(bare) + ".")
        return [pad for pad in pads if pad["iologic"] is not None]

    def net(self, pin):
        if pin not in self.nets:
            fail(f"no routed delay into {pin}")
        return self.nets[pin]

    def clock_at(self, pad, pin="CLK"):
        key = f"{pad['iologic']}/{pin}"
        if key not in self.insertion:
            fail(f"no clock insertion at {key}")
        return tuple(self.insertion[key])

    def device(self, cell, kind, source=None, sink=None, pin=None):
        """Trellis database figure: (min, max) of an arc, or (setup, hold) of a check."""
        for entry in self.database.get(cell, []):
            if kind == "path" and entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                return min(entry["rising"][0], entry["falling"][0]) / 1000, max(entry["rising"][2], entry["falling"][2]) / 1000
            if kind == "check" and entry["type"] == "SetupHold" and entry["pin"] == pin and entry["clock"][1] == source:
                return entry["setup"][2] / 1000, entry["hold"][2] / 1000
        fail(f"the Trellis database has no {cell} {kind} {source} {sink or pin}")


def span(values):
    return min(value[0] for value in values), max(value[1] for value in values)


def assumed(key):
    return ASSUMED[key][0]


class Budget:
    def __init__(self, title):
        self.title, self.rows, self.notes = title, [], []

    def add(self, item, low, high=None, source="routed"):
        self.rows.append((item, low, low if high is None else high, source))

    def rst(self):
        body = [(item, f"{low:.3f}" if abs(high - low) < 0.0005 else f"{low:.3f} to {high:.3f}", source)
                for item, low, high, source in self.rows]
        widths = [max(len(row[column]) for row in body + [("Item", "ns", "Source")]) for column in range(3)]
        rule = " ".join("=" * width for width in widths)
        lines = [self.title, "~" * len(self.title), "", rule,
                 " ".join(text.ljust(width) for text, width in zip(("Item", "ns", "Source"), widths)).rstrip(), rule]
        lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
        lines += [rule, ""]
        return lines + [line for note in self.notes for line in (note, "")]


# RECEIVE LINKS
def receive(figures, title, ports):
    budget = Budget(title)
    data, clock = figures.group(ports["data"], budget), [pad for pad in figures.pads if pad["port"] in ports["clock"]]
    if not data or not clock:
        return None
    pad_in = figures.device("PIO:IOTYPE=LVDS", "path", "PAD", "PADDI")
    setup, hold = figures.device("IOLOGIC:MODE=IDDRX2F", "check", "ECLK", pin="DI")
    paddi = span([figures.net(f"{pad['iologic']}/PADDI") for pad in data])
    into_delay = span([figures.net(f"{pad['iologic']}/DI") for pad in data])
    edge = span([figures.clock_at(pad, "ECLK") for pad in data])
    budget.add("pad buffer, LVDS", *pad_in, "Trellis database")
    budget.add("data, buffer to I/O cell", *paddi)
    budget.add("data, delay line to gearbox, without taps", *into_delay, "routed (nextpnr's fixed figure)")
    budget.add("edge clock insertion, clock buffer to gearbox", *edge)
    skew = paddi[1] + into_delay[1] - paddi[0] - into_delay[0]
    budget.add("routed skew between pairs", skew, source="derived")
    budget.add("IDDRX2F setup and hold to ECLK", setup + hold, source="Trellis database")
    taps = assumed("tap") * assumed("taps")
    budget.add("delay line range", taps, source="assumed")
    margin = 2.0 - setup - hold - assumed("tap") / 2 - assumed("link_jitter") - assumed("link_drift")
    budget.add("eye left after setup and hold, half a tap, jitter and drift", margin, source="derived, assumed jitter and drift")
    return budget, {"margin": margin, "skew": skew, "range": taps}


# TRANSMIT LINKS
def transmit(figures, title, ports):
    budget = Budget(title)
    data, clock = figures.group(ports["data"], budget), figures.group(ports["clock"], budget)
    if not data:
        return None
    serial = figures.device("IOLOGIC:MODE=ODDRX2F", "path", "ECLK", "IOLDO")
    pad_out = figures.device("PIO:IOTYPE=LVDS", "path", "PADDO", "PAD")
    edge = span([figures.clock_at(pad, "ECLK") for pad in data + clock])
    out = span([figures.net(f"{pad['cell']}/IOLDO") for pad in data + clock])
    budget.add("edge clock insertion at every gearbox", *edge)
    budget.add("ODDRX2F ECLK to output", *serial, "Trellis database")
    budget.add("gearbox to pad buffer", *out)
    budget.add("pad buffer, LVDS", *pad_out, "Trellis database")
    skew = (edge[1] - edge[0]) + (out[1] - out[0]) + (serial[1] - serial[0]) + (pad_out[1] - pad_out[0])
    budget.add("spread between data and clock pins", skew, source="derived")
    result = {"skew": skew}
    if clock:
        taps = int(clock[0]["mode"]["DELAY.DEL_VALUE"] or "0", 2)
        delay = taps * assumed("tap")
        budget.add(f"forwarded clock delay, {taps} taps", delay, source="assumed tap")
        early = delay * (1 - assumed("tap_spread")) - skew - assumed("link_jitter")
        late = 2.0 - delay * (1 + assumed("tap_spread")) - skew - assumed("link_jitter")
        budget.add("data before the clock edge at the pins", early, source="derived, assumed tap and jitter")
        budget.add("clock edge before the next data at the pins", late, source="derived, assumed tap and jitter")
        result.update(early=early, late=late)
    return budget, result


# BACK-END INPUT BUS
def input_bus(figures, title, ports):
    budget = Budget(title)
    data, clock = figures.group(ports["data"], budget), [pad for pad in figures.pads if pad["port"] in ports["clock"]]
    if not data or not clock:
        return None
    pad_in = figures.device("PIO:IOTYPE=LVCMOS33", "path", "PAD", "PADDI")
    setup, hold = figures.device("IOLOGIC:MODE=IREG", "check", "CLK", pin="DI")
    paddi = span([figures.net(f"{pad['iologic']}/PADDI") for pad in data])
    insertion = span([figures.clock_at(pad) for pad in data])
    budget.add("pad buffer, LVCMOS33, data and clock", *pad_in, "Trellis database")
    budget.add("data, buffer to I/O cell flop", *paddi)
    budget.add("clock, buffer through the primary network to the I/O cell flops", *insertion)
    budget.add("I/O cell flop setup", setup, source="Trellis database")
    budget.add("I/O cell flop hold", hold, source="Trellis database")
    opens = pad_in[0] + insertion[0] - pad_in[1] - paddi[1] - setup
    closes = pad_in[1] + insertion[1] + hold - pad_in[0] - paddi[0]
    budget.add("required stable window at the pins, after the clock edge", opens, closes, "derived")
    window, skew = assumed("peer_window"), assumed("peer_skew")
    setup_margin = opens + window - skew
    hold_margin = window - skew - closes
    budget.add(f"sender valid window, +-{window:g} with {skew:g} skew and matching", -window + skew, window - skew, "assumed")
    budget.add("setup margin", setup_margin, source="derived")
    budget.add("hold margin", hold_margin, source="derived")
    return budget, {"setup": setup_margin, "hold": hold_margin}


# BACK-END OUTPUT BUS
def output_bus(figures, title, ports):
    budget = Budget(title)
    data, clock = figures.group(ports["data"], budget), figures.group(ports["clock"])
    if not data or not clock:
        return None
    register = figures.device("IOLOGIC:MODE=OREG", "path", "CLK", "IOLDO")
    forward = figures.device("IOLOGIC:MODE=ODDRX1F", "path", "CLK", "IOLDO")
    pad_out = figures.device("PIO:IOTYPE=LVCMOS33", "path", "PADDO", "PAD")
    insertion = span([figures.clock_at(pad) for pad in data])
    clock_insertion = figures.clock_at(clock[0])
    out = span([figures.net(f"{pad['cell']}/IOLDO") for pad in data])
    clock_out = figures.net(f"{clock[0]['cell']}/IOLDO")
    shift, period = offset(figures, data, clock[0])
    budget.add("clock insertion at the data I/O cells", *insertion)
    budget.add("clock insertion at the beo_clk I/O cell", *clock_insertion)
    budget.add("beo_clk phase after clk_beo", shift, source="PLL setting")
    budget.add("output register to pad buffer, data", *register, "Trellis database")
    budget.add("ODDRX1F to pad buffer, clock", *forward, "Trellis database")
    budget.add("I/O cell to pad buffer", *span([out, clock_out]))
    budget.add("pad buffer, LVCMOS33", *pad_out, "Trellis database")
    data_at_pin = (insertion[0] + register[0] + out[0] + pad_out[0], insertion[1] + register[1] + out[1] + pad_out[1])
    clock_at_pin = (shift + clock_insertion[0] + forward[0] + clock_out[0] + pad_out[0],
                    shift + clock_insertion[1] + forward[1] + clock_out[1] + pad_out[1])
    budget.add("data at the pins after clk_beo", *data_at_pin, "derived")
    budget.add("beo_clk at its pin after clk_beo", *clock_at_pin, "derived")
    budget.add("board matching", assumed("board_match"), source="assumed")
    budget.add("cache chip setup", assumed("cache_setup"), source="assumed")
    budget.add("cache chip hold", assumed("cache_hold"), source="assumed")
    setup_margin = clock_at_pin[0] - data_at_pin[1] - assumed("board_match") - assumed("cache_setup")
    hold_margin = data_at_pin[0] + period - clock_at_pin[1] - assumed("board_match") - assumed("cache_hold")
    budget.add("setup margin", setup_margin, source="derived")
    budget.add("hold margin", hold_margin, source="derived")
    return budget, {"setup": setup_margin, "hold": hold_margin}


def clock_of(figures, pad):
    """The clock that drives one I/O cell, with its phase from the PLL settings."""
    key = f"{pad['iologic']}/CLK"
    if key not in figures.registers:
        fail(f"no clock reaches {key}")
    return figures.clock_table[figures.registers[key]]


def offset(figures, launch, forward):
    clocks = {clock_of(figures, pad)["name"]: clock_of(figures, pad) for pad in launch}
    if len(clocks) != 1:
        fail(f"the outputs of one bus run on several clocks: {sorted(clocks)}")
    (clock,) = clocks.values()
    return clock_of(figures, forward)["phase"] - clock["phase"], 1000.0 / clock["mhz"]


# SRAM
def sram(figures, title, ports):
    budget = Budget(title)
    address, data = figures.group(ports["address"], budget), figures.group(ports["data"], budget)
    clock = figures.group(ports["clock"])
    if not address or not data or not clock:
        return None
    register = figures.device("IOLOGIC:MODE=OREG", "path", "CLK", "IOLDO")
    forward = figures.device("IOLOGIC:MODE=ODDRX1F", "path", "CLK", "IOLDO")
    pad_out = figures.device("PIO:IOTYPE=LVCMOS33", "path", "PADDO", "PAD")
    pad_in = figures.device("PIO:IOTYPE=LVCMOS33", "path", "PAD", "PADDI")
    setup, hold = figures.device("IOLOGIC:MODE=IREG", "check", "CLK", pin="DI")
    outputs = address + data
    insertion = span([figures.clock_at(pad) for pad in outputs])
    clock_insertion = figures.clock_at(clock[0])
    out = span([figures.net(f"{pad['cell']}/IOLDO") for pad in outputs] + [figures.net(f"{clock[0]['cell']}/IOLDO")])
    paddi = span([figures.net(f"{pad['iologic']}/PADDI") for pad in data])
    shift, period = offset(figures, outputs, clock[0])
    budget.add("clock insertion at the address, control and data I/O cells", *insertion)
    budget.add("clock insertion at the sram_clk I/O cell", *clock_insertion)
    budget.add("sram_clk phase after clk_sram", shift, source="PLL setting")
    budget.add("output register to pad buffer", *register, "Trellis database")
    budget.add("ODDRX1F to pad buffer, clock", *forward, "Trellis database")
    budget.add("I/O cell to pad buffer", *out)
    budget.add("pad buffer out, LVCMOS33", *pad_out, "Trellis database")
    budget.add("pad buffer in, LVCMOS33", *pad_in, "Trellis database")
    budget.add("read data, buffer to I/O cell flop", *paddi)
    budget.add("I/O cell flop setup", setup, source="Trellis database")
    budget.add("I/O cell flop hold", hold, source="Trellis database")
    for key in ("sram_clock_trace", "board_match", "sram_setup", "sram_hold", "sram_access", "sram_output_hold",
                "sram_data_trace"):
        budget.add(ASSUMED[key][1], assumed(key), source="assumed")

    address_at = (insertion[0] + register[0] + out[0] + pad_out[0], insertion[1] + register[1] + out[1] + pad_out[1])
    clock_at = (shift + clock_insertion[0] + forward[0] + out[0] + pad_out[0] + assumed("sram_clock_trace"),
                shift + clock_insertion[1] + forward[1] + out[1] + pad_out[1] + assumed("sram_clock_trace"))
    address_setup = clock_at[0] - address_at[1] - assumed("sram_clock_trace") - assumed("board_match") - assumed("sram_setup")
    address_hold = address_at[0] + period + assumed("sram_clock_trace") - clock_at[1] - assumed("board_match") - assumed("sram_hold")
    budget.add("address and write data setup margin at the SRAM", address_setup, source="derived")
    budget.add("address and write data hold margin at the SRAM", address_hold, source="derived")

    # Read data for an address launched at 0 leaves the SRAM after its next clock edge. The controller
    # takes it at the rising edge three cycles after launch. A capture flop on the inverted clock would
    # take it half a cycle earlier.
    valid_from = clock_at[1] + period + assumed("sram_access") + assumed("sram_data_trace") + pad_in[1] + paddi[1]
    valid_to = clock_at[0] + 2 * period + assumed("sram_output_hold") + assumed("sram_data_trace") + pad_in[0] + paddi[0]
    bare = sorted(f"{pad['port']}[{pad['index']}]" for pad in data if pad["mode"]["FF.INREGMODE"] != "FF")
    if bare:
        fail(f"SRAM read data not captured in the I/O cell: {', '.join(bare)}")
    edges = {pad["mode"]["CLKIMUX"] for pad in data}
    if edges == {"CLK"}:
        edge, name = 3 * period, "rising edge"
    elif edges == {"INV"}:
        edge, name = 2.5 * period, "falling edge"
    else:
        fail(f"the SRAM read capture flops have clock selects {sorted(edges)}, expected all CLK or all INV")
    capture = span([figures.clock_at(pad) for pad in data])
    read_setup = edge + capture[0] - setup - valid_from
    read_hold = valid_to - edge - capture[1] - hold
    budget.add("read data valid at the I/O cell flops", valid_from, valid_to, "derived")
    budget.add(f"read capture, {name}", edge, source="I/O cell clock select")
    budget.add("read setup margin", read_setup, source="derived")
    budget.add("read hold margin", read_hold, source="derived")

    # BUS TURNAROUND
    # The data enable flop turns the drive on with the first write word's data and off a cycle after
    # the last. The SRAM takes that word at its clock edge S, and for a read taken right after the
    # write it turns on at S plus its turn-on time, so the controller leaves idle cycles between the
    # two. After a read the SRAM turns off a cycle before the edge that takes the next write's data.
    bare = sorted(f"{pad['port']}[{pad['index']}]" for pad in data
                  if pad["mode"]["TSREG.OUTREGMODE"] != "FF" or pad["mode"]["CLKOMUX"] != "CLK")
    if bare:
        fail(f"SRAM data enable not in a rising-edge I/O cell flop: {', '.join(bare)}")
    enable = figures.device("IOLOGIC:MODE=TSREG", "path", "CLK", "IOLTO")
    pad_enable = figures.device("PIO:IOTYPE=LVCMOS33", "path", "PADDT", "PAD")
    enable_net = span([figures.net(f"{pad['cell']}/IOLTO") for pad in data])
    idle = figures.controller_idle * period
    budget.add("enable register to pad buffer", *enable, "Trellis database")
    budget.add("enable, I/O cell to pad buffer", *enable_net)
    budget.add("pad buffer enable to output, LVCMOS33", *pad_enable, "Trellis database")
    cycles = f"{figures.controller_idle} cycle" + ("" if figures.controller_idle == 1 else "s")
    budget.add(f"controller idle time from a write to a read, {cycles}", idle,
               source="SRAM controller")
    for key in ("sram_turn_on", "sram_turn_off"):
        budget.add(ASSUMED[key][1], assumed(key), source="assumed")
    driven = (insertion[0] + enable[0] + enable_net[0] + pad_enable[0] + assumed("sram_clock_trace"),
              insertion[1] + enable[1] + enable_net[1] + pad_enable[1] + assumed("sram_clock_trace"))
    write_release = (period + driven[0] - clock_at[1], period + driven[1] - clock_at[0])
    write_to_read = idle + assumed("sram_turn_on") - write_release[1] - assumed("board_match")
    release_hold = write_release[0] - assumed("board_match") - assumed("sram_hold")
    read_to_write = period - clock_at[1] + driven[0] - assumed("sram_turn_off") - assumed("board_match")
    budget.add("write data released at the SRAM after its clock edge", *write_release, "derived")
    budget.add("write to read margin, release before the SRAM turns on", write_to_read, source="derived")
    budget.add("write data hold margin to the release", release_hold, source="derived")
    budget.add("read to write margin, SRAM off before the drive turns on", read_to_write, source="derived")
    result = {"address_setup": address_setup, "address_hold": address_hold, "read_setup": read_setup,
              "read_hold": read_hold, "write_to_read": write_to_read, "release_hold": release_hold,
              "read_to_write": read_to_write}
    return budget, result


def controller_idle(path):
    """Idle cycles that the SRAM controller leaves between a write word and a read word."""
    if not os.path.exists(path):
        fail(f"the SRAM controller source is missing: {path}")
    with open(path) as handle:
        found = re.findall(r"localparam\s+int\s+WRITE_READ_IDLE\s*=\s*(\d+)\s*;", handle.read())
    if len(found) != 1:
        fail(f"{path} has {len(found)} WRITE_READ_IDLE settings, expected one")
    return int(found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="a seed's sign-off folder")
    parser.add_argument("--label", required=True)
    parser.add_argument("--document", help="rewrite the generated part of this note")
    parser.add_argument("--database", default=TRELLIS_TIMING)
    parser.add_argument("--controller", required=True, help="the SRAM controller's source, for its turnaround")
    args = parser.parse_args()

    figures = Figures(args.folder, args.database)
    figures.controller_idle = controller_idle(args.controller)
    with open(os.path.join(args.folder, "design.json")) as handle:
        design = json.load(handle)
    figures.registers, figures.clock_table = design["registers"], design["clocks"]
    handlers = {"receive": receive, "transmit": transmit, "input_bus": input_bus, "output_bus": output_bus, "sram": sram}

    lines, results, missing, failures = [], {}, [], []
    for title, kind, ports in INTERFACES:
        outcome = handlers[kind](figures, title, ports)
        if outcome is None:
            missing.append(title)
            continue
        budget, result = outcome
        lines += budget.rst()
        results[title] = result
        failures += [f"{title}: {name} {value:.3f} ns" for name, value in result.items()
                     if name not in ("skew", "range") and value < 0]
    if args.document and missing:
        fail(f"interfaces without pins in this design: {', '.join(missing)}")

    with open(os.path.join(args.folder, "io.rst"), "w") as handle:
        handle.write("\n".join(lines))
    with open(os.path.join(args.folder, "io.json"), "w") as handle:
        json.dump(results, handle, indent=1)
    for title, result in results.items():
        print(f"io_timing: {title}: " + ", ".join(f"{name} {value:.3f}" for name, value in result.items()))
    for title in missing:
        print(f"io_timing: {title}: no pins in this design")

    if args.document:
        with open(args.document) as handle:
            text = handle.read()
        if text.count(BEGIN) != 1 or text.count(END) != 1:
            fail(f"{args.document} has no single generated section")
        head, rest = text.split(BEGIN, 1)
        _, tail = rest.split(END, 1)
        note = (f"The tables below were generated by ``scripts/signoff/io_timing.py`` from the routed delays of "
                f"{args.label}, with the Trellis speed-8 database and the assumed figures of that script.")
        body = "\n".join([BEGIN, ""] + textwrap.wrap(note, 79) + [""] + lines + [END])
        with open(args.document, "w") as handle:
            handle.write(head + body + tail)
        print(f"io_timing: rewrote the generated section of {args.document}")

    for line in failures:
        print(f"io_timing: FAIL: {line}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
