#!/usr/bin/env python3
# ============================================================================
# phase_gates.py  Divided clock phase simulation of the gate netlists
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))
from scan_sim import model_directions, parse_verilog  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [os.path.join(KIT, "sg13g2_stdcell", "verilog", name)
               for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name + ".v")
               for name in ("RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
                            "RM_IHPSG13_1P_core_behavioral_bm_bist")]
LIBERTY_CORNER = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
INSTANCE_LINE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class PhaseError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise PhaseError("tool not found: %s" % command[0])
        except subprocess.TimeoutExpired:
            raise PhaseError("%s timed out after %d s, log %s" % (command[0], timeout, log))
    if result.returncode != 0:
        raise PhaseError("%s failed (exit %d), log %s" % (command[0], result.returncode, log))


# ----------------------------------------------------------------------------
# Netlist copies
# ----------------------------------------------------------------------------
# Fill and decap cells have no pins and are left out of the copies. The flow
# names some clock buffers after the net they drive, which Verilog does not
# allow in one scope, so those instances get a suffix.
def copy_text(text):
    declared = set(name.lstrip("\\") for name in
                   re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M))
    output = []
    skipping = False
    dropped = 0
    renamed = 0
    for line in text.split("\n"):
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        match = INSTANCE_LINE.match(line)
        if match and PHYSICAL.match(match.group(2)):
            dropped += 1
            skipping = not line.rstrip().endswith(";")
            continue
        if match and match.group(3).lstrip("\\") in declared:
            name = match.group(3)
            name = name + "_cell" if not name.startswith("\\") else name + "_cell "
            line = line[:match.start(3)] + name + line[match.end(3):]
            renamed += 1
        output.append(line)
    return "\n".join(output), dropped, renamed


def connect(text, module, instance, pin, connection):
    """The text with one instance pin connected elsewhere."""
    pins = module.instances[instance][1]
    if pin not in pins:
        raise PhaseError("case: %s has no pin %s" % (instance, pin))
    _, start, end = pins[pin]
    return text[:start] + connection + text[end:]


# ----------------------------------------------------------------------------
# Divided clock gates and forwarded clocks
# ----------------------------------------------------------------------------
def read_clocks(path):
    """Rows of clock, kind (gate or port) and pattern."""
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].split()
        if not line:
            continue
        if len(line) != 3 or line[0] not in ("clk_port", "clk_sym") or line[1] not in ("gate", "port"):
            raise PhaseError("%s:%d: expected 'clk_port|clk_sym gate|port PATTERN'" % (path, number))
        rows.append((line[0], line[1], re.compile(line[2]), line[2]))
    if not rows:
        raise PhaseError("%s lists no clock" % path)
    return rows


def find_probes(module, rows):
    """Every gate and output that the rows match, each under one clock."""
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        for pin in ("X", "Y", "Q", "GCLK"):
            if pin in pins:
                for net in pins[pin][0]:
                    drivers[net] = name

    def enable_root(net):
        while True:
            net = module.assigns.get(net, net)
            driver = drivers.get(net)
            if driver is None or not BUFFER.match(module.instances[driver][0]):
                return net
            net = module.instances[driver][1]["A"][0][0]

    gates = {name: pins for name, (cell, pins) in module.instances.items() if CLOCK_GATE.match(cell)}
    outputs = [bit for bit, direction in module.directions.items() if direction == "output"]
    probes = []
    clock_of = {}
    for clock, kind, pattern, text in rows:
        names = sorted(gates) if kind == "gate" else sorted(outputs)
        matched = [name for name in names if pattern.search(name)]
        if not matched:
            raise PhaseError("the %s pattern '%s' of %s matches no %s"
                             % (kind, text, clock, "clock gate" if kind == "gate" else "output"))
        for name in matched:
            if clock_of.get(name, clock) != clock:
                raise PhaseError("%s matches both clk_port and clk_sym" % name)
            if name not in clock_of:
                clock_of[name] = clock
                probes.append((clock, kind, name))

    # A gate that shares a matched gate's enable serves the same clock and
    # must be listed too.
    enables = {}
    for clock, kind, name in probes:
        if kind == "gate":
            enables[enable_root(gates[name]["GATE"][0][0])] = clock
    for name, pins in sorted(gates.items()):
        root = enable_root(pins["GATE"][0][0])
        if root in enables and name not in clock_of:
            raise PhaseError("clock gate %s shares the %s enable (%s) but matches no pattern"
                             % (name, enables[root], root))
    return probes


def write_probes(path, probes, module, text):
    """Each gate is probed on the net its output drives, behind the cell's
    delay."""
    lines = ["// written by tests/sim/phase_gates.py",
             "localparam int PROBES = %d;" % len(probes),
             "wire [PROBES-1:0] probe_clock;"]
    for index, (clock, kind, name) in enumerate(probes):
        if kind == "gate":
            _, start, end = module.instances[name][1]["GCLK"]
            net = text[start:end].strip()
            source = "dut.%s%s" % (net, " " if net.startswith("\\") else "")
        else:
            source = name
        lines.append("assign probe_clock[%d] = %s;" % (index, source))
    lines.append("function automatic string probe_name(input int index);")
    lines.append("  case (index)")
    for index, (clock, kind, name) in enumerate(probes):
        label = "gate %s" % name if kind == "gate" else "output %s" % name
        lines.append('    %d: return "%s";' % (index, label))
    lines.append('    default: return "?";')
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("function automatic bit probe_is_sym(input int index);")
    lines.append("  case (index)")
    for index, (clock, kind, name) in enumerate(probes):
        lines.append("    %d: return 1'b%d;" % (index, clock == "clk_sym"))
    lines.append("    default: return 1'b0;")
    lines.append("  endcase")
    lines.append("endfunction")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Routed delays as lumped output delays
# ----------------------------------------------------------------------------
# Icarus's $sdf_annotate finds each cell by scanning every instance of its
# scope, and on the top's 126,000 cells in one module it had not finished
# after ten minutes; it takes no escaped names either. The SDF that OpenSTA
# writes is read here instead. Each cell output drives its net through a
# continuous assignment delayed by the output's largest rise and fall arc
# plus the largest wire delay of the net. The four partitions share one
# module, so each of their cells gets the largest delay of its four copies.
# Nets driven by a block pin have no cell to carry their wire delay, and tie
# cells keep none, since a constant has no edge to delay.
SDF_IOPATH = re.compile(r"\(IOPATH\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)\s+\(([^()]*)\)(?:\s+\(([^()]*)\))?")
SDF_WIRE = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\(([^()]*)\)(?:\s+\(([^()]*)\))?")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")


def largest(text):
    values = [float(value) for value in text.split(":") if value]
    return max(values) if values else 0.0


def sdf_place(path):
    """(module, instance) of an SDF instance path."""
    parts = [part.replace("\\", "") for part in re.split(r"(?<!\\)/", path)]
    if len(parts) == 1:
        return "rtx_top", parts[0]
    if len(parts) == 2 and re.match(r"^u_partition\d$", parts[0]):
        return "rtx_partition", parts[1]
    raise PhaseError("SDF instance %s is neither in the top nor in a partition" % path)


def read_sdf_delays(path):
    """{(module, instance, pin): [rise, fall]} of cell arcs and net wires."""
    cells = {}
    wires = {}
    counts = {"arcs": 0, "wires": 0, "pin wires": 0, "srams": 0}
    instance = None
    sram = False
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("(CELLTYPE"):
            sram = '"RM_IHPSG13_' in stripped
            counts["srams"] += sram
        elif stripped.startswith("(INSTANCE"):
            instance = stripped[len("(INSTANCE"):].rstrip(")").strip()
        elif "(IOPATH" in stripped:
            if sram:
                continue
            match = SDF_IOPATH.search(stripped)
            if not match:
                raise PhaseError("SDF line not understood: %s" % stripped)
            key = sdf_place(instance) + (match.group(2),)
            rise = largest(match.group(3))
            fall = largest(match.group(4)) if match.group(4) is not None else rise
            old = cells.get(key, [0.0, 0.0])
            cells[key] = [max(old[0], rise), max(old[1], fall)]
            counts["arcs"] += 1
        elif stripped.startswith("(INTERCONNECT"):
            match = SDF_WIRE.search(stripped)
            if not match:
                raise PhaseError("SDF line not understood: %s" % stripped)
            source = match.group(1)
            if instance:
                source = instance + "/" + source
            head, _, pin = source.rpartition("/")
            rise = largest(match.group(3))
            fall = largest(match.group(4)) if match.group(4) is not None else rise
            if not head:
                counts["pin wires"] += 1
                continue
            key = sdf_place(head) + (pin.replace("\\", ""),)
            old = wires.get(key, [0.0, 0.0])
            wires[key] = [max(old[0], rise), max(old[1], fall)]
            counts["wires"] += 1
    delays = {}
    for key in set(cells) | set(wires):
        cell = cells.get(key, [0.0, 0.0])
        wire = wires.get(key, [0.0, 0.0])
        delays[key] = (cell[0] + wire[0], cell[1] + wire[1])
    return delays, counts


def delay_outputs(text, module_name, directions, delays):
    """The module's text with every cell output behind a delayed assignment."""
    module = parse_verilog(text)[module_name]
    edits = []
    wires = []
    lines = []
    missing = []
    slowest = (0.0, "")
    for name, (cell, pins) in module.instances.items():
        if cell == "rtx_partition" or cell.startswith("RM_IHPSG13_") or PHYSICAL.match(cell) or TIE.match(cell):
            continue
        cell_pins = directions.get(cell)
        if cell_pins is None:
            raise PhaseError("no model for cell %s (%s)" % (cell, name))
        for pin, (bits, start, end) in pins.items():
            if cell_pins.get(pin) != "output" or len(bits) != 1 or bits[0] == "'const":
                continue
            delay = delays.get((module_name, name, pin))
            if delay is None:
                missing.append("%s/%s" % (name, pin))
                continue
            wire = "phase_delay_%d" % len(edits)
            target = text[start:end].strip()
            if target.startswith("\\"):
                target += " "
            if max(delay) > slowest[0]:
                slowest = (max(delay), "%s/%s" % (name, pin))
            edits.append((start, end, wire))
            wires.append("  wire %s;" % wire)
            lines.append("  assign #(%.4f, %.4f) %s = %s;" % (delay[0], delay[1], target, wire))
    if missing:
        raise PhaseError("%d cell outputs of %s have no delay in the SDF, %s first"
                         % (len(missing), module_name, missing[0]))
    # one pass over the text: a copy of the whole text for each edit took
    # over 20 minutes on the top's final netlist
    pieces = []
    position = 0
    for start, end, wire in sorted(edits):
        pieces.append(text[position:start])
        pieces.append(wire)
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)
    # wires after the module header, assignments before its end
    header = text.index(";", text.index("module %s" % module_name)) + 1
    end = text.rindex("endmodule")
    text = text[:header] + "\n" + "\n".join(wires) + text[header:end] + "\n".join(lines) + "\n" + text[end:]
    return "`timescale 1ns/1ps\n" + text, len(edits), slowest


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clocks", default=os.path.join(HERE, "phase_clocks.txt"))
    parser.add_argument("--corner", help="slow, typ or fast: delays from an SDF of this corner")
    parser.add_argument("--top-spef", help="the top's SPEF, {corner} for the Liberty corner")
    parser.add_argument("--partition-spef", help="the partition's SPEF, {corner} for the Liberty corner")
    parser.add_argument("--case", help="a netlist edit that the run must fail on")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for path in [arguments.top_netlist, arguments.partition_netlist] + CELL_MODELS + SRAM_MODELS:
        if not os.path.exists(path):
            raise PhaseError("missing input %s" % path)
    started = time.time()
    texts = {"rtx_top": open(arguments.top_netlist).read(),
             "rtx_partition": open(arguments.partition_netlist).read()}

    # probes
    top = parse_verilog(texts["rtx_top"])["rtx_top"]
    probes = find_probes(top, read_clocks(arguments.clocks))
    for clock, kind, name in probes:
        print("probe %-8s %-4s %s" % (clock, kind, name))
    write_probes(os.path.join(arguments.out, "phase_probes.svh"), probes, top, texts["rtx_top"])

    # case
    expected = None
    victim = None
    if arguments.case:
        case = {}
        for line in open(arguments.case):
            line = line.split("#")[0].split(None, 1)
            if len(line) == 2:
                case[line[0]] = line[1].strip()
        for key in ("clock", "gate", "pin", "connect", "expect"):
            if key not in case:
                raise PhaseError("case %s has no '%s'" % (arguments.case, key))
        if case["gate"] not in ("first", "last"):
            raise PhaseError("case %s: gate must be first or last" % arguments.case)
        gates = [name for clock, kind, name in probes if clock == case["clock"] and kind == "gate"]
        victim = gates[0] if case["gate"] == "first" else gates[-1]
        texts["rtx_top"] = connect(texts["rtx_top"], top, victim, case["pin"], case["connect"])
        expected = case["expect"]
        print("case %s: %s pin %s connected to %s" % (arguments.case, victim, case["pin"], case["connect"]))

    # delays
    if arguments.corner:
        if not arguments.top_spef or not arguments.partition_spef:
            raise PhaseError("a run with delays needs both levels' SPEF")
        corner = LIBERTY_CORNER[arguments.corner]
        spefs = [path.replace("{corner}", corner) for path in (arguments.top_spef, arguments.partition_spef)]
        for path in spefs:
            if not os.path.exists(path):
                raise PhaseError("missing input %s" % path)
        sdf = os.path.join(arguments.out, "rtx_top.sdf")
        environment = dict(os.environ, CORNER=arguments.corner, TOP_NETLIST=arguments.top_netlist,
                           PARTITION_NETLIST=arguments.partition_netlist, TOP_SPEF=spefs[0],
                           PARTITION_SPEF=spefs[1], SDF=sdf)
        log = os.path.join(arguments.out, "sdf.log")
        with open(log, "w") as output:
            try:
                result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                                         os.path.join(HERE, "phase_sdf.tcl")],
                                        stdout=output, stderr=subprocess.STDOUT, env=environment,
                                        timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                raise PhaseError("sta timed out, log %s" % log)
        lines = open(log).read().split("\n")
        for line in lines:
            if line.startswith(("SDF ", "FAIL", "Error")):
                print(line)
        if result.returncode != 0 or not any(line.startswith("SDF written") for line in lines) or \
           any(line.startswith("Error") for line in lines):
            raise PhaseError("the SDF was not written (exit %d), log %s" % (result.returncode, log))
        delays, counts = read_sdf_delays(sdf)
        directions = model_directions(CELL_MODELS + SRAM_MODELS)
        assigned = 0
        for name in texts:
            texts[name], outputs, slowest = delay_outputs(texts[name], name, directions, delays)
            assigned += outputs
            print("delays: largest output delay of %s %.3f ns at %s" % (name, *slowest))
        print("delays: SDF of the %s corner from %s: %d cell arcs and %d wires on %d cell outputs; "
              "%d wires driven by a block pin and %d SRAMs keep no delay of their own"
              % (arguments.corner, ", ".join(spefs), counts["arcs"], counts["wires"], assigned,
                 counts["pin wires"], counts["srams"]))
    else:
        print("delays: none; every cell switches in zero time (a development run without SDF)")

    # netlists for Icarus
    copies = []
    dropped = 0
    renamed = 0
    for name in ("rtx_top", "rtx_partition"):
        text, count, clashes = copy_text(texts[name])
        dropped += count
        renamed += clashes
        copies.append(os.path.join(arguments.out, name + ".v"))
        with open(copies[-1], "w") as stream:
            stream.write(text)
    print("netlists: %s, %s (%d fill and decap cells left out, %d instances named after their net renamed)"
          % (arguments.top_netlist, arguments.partition_netlist, dropped, renamed))

    # simulation
    image = os.path.join(arguments.out, "phase.vvp")
    run(["iverilog", "-g2012", "-s", "rtx_phase_gates_tb", "-I", arguments.out, "-o", image,
         os.path.join(HERE, "rtx_phase_gates_tb.sv")] + copies + CELL_MODELS + SRAM_MODELS,
        os.path.join(arguments.out, "compile.log"), arguments.timeout)
    compiled = time.time()
    log = os.path.join(arguments.out, "phase.log")
    try:
        run(["vvp", "-n", image], log, arguments.timeout)
    finally:
        finished = time.time()
    lines = [line.rstrip() for line in open(log)]
    verdict = [line for line in lines if line.startswith("PHASE ")]
    for line in lines:
        if line.startswith(("PROBE", "SUMMARY", "PHASE", "ERROR")):
            print(line)
    print("prepare and compile %.0f s, simulation %.0f s" % (compiled - started, finished - compiled))
    if not verdict:
        raise PhaseError("the bench printed no verdict, log %s" % log)

    # the case must fail at the edited gate itself
    if expected is not None:
        reports = [line for line in lines if expected in line and "gate %s " % victim in line]
        if verdict[-1].startswith("PHASE FAIL") and reports:
            print("PHASE CASE PASS: the checker failed on %s as expected: %s" % (arguments.case, reports[0]))
            return 0
        print("PHASE CASE FAIL: the checker did not report '%s' at %s on %s" % (expected, victim, arguments.case))
        return 1
    return 0 if verdict[-1].startswith("PHASE PASS") else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PhaseError, OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        print("PHASE FAIL: %s" % error)
        sys.exit(1)
