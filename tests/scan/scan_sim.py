#!/usr/bin/env python3
# ============================================================================
# scan_sim.py  Scan shift simulation of the stage netlists
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_VERILOG = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAMS = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# cells that pass the scan path unchanged, and scan flops
TRANSPARENT = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")


class ScanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}    # port bit -> input / output
        self.buses = {}         # name -> (msb, lsb)
        self.instances = {}     # name -> (cell, {pin: (bits, start, end)})
        self.assigns = {}       # net -> net


def bit_names(name, buses):
    if name in buses:
        msb, lsb = buses[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
    return [name]


def parse_verilog(text):
    """Modules of a gate-level netlist as written by OpenROAD or Yosys."""
    tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)]
    modules = {}
    position = 0

    def word(index):
        return tokens[index][0] if index < len(tokens) else ""

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(index):
        """Bits of one net expression from index; returns (bits, next index)."""
        token = word(index)
        if token == ")":
            return [], index
        if token == "{":
            bits = []
            index += 1
            while word(index) != "}":
                part, index = expression(index)
                bits.extend(part)
                if word(index) == ",":
                    index += 1
            return bits, index + 1
        if "'" in token:
            width = int(token.split("'")[0])
            return ["'const"] * width, index + 1
        name = name_of(token)
        if word(index + 1) == "[" and not token.startswith("\\"):
            if word(index + 3) == ":":
                msb, lsb = int(word(index + 2)), int(word(index + 4))
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)], index + 6
            return ["%s[%s]" % (name, word(index + 2))], index + 4
        return bit_names(name, module.buses), index + 1

    while position < len(tokens):
        token = word(position)
        if token != "module":
            position += 1
            continue
        module = Module(name_of(word(position + 1)))
        modules[module.name] = module
        while word(position) != ";":
            position += 1
        position += 1
        while word(position) != "endmodule":
            token = word(position)
            if token in ("input", "output", "wire", "inout"):
                position += 1
                width = None
                if word(position) == "[":
                    width = (int(word(position + 1)), int(word(position + 3)))
                    position += 5
                while True:
                    name = name_of(word(position))
                    if width:
                        module.buses[name] = width
                    if token in ("input", "output"):
                        for bit in bit_names(name, module.buses):
                            module.directions[bit] = token
                    position += 1
                    if word(position) == ",":
                        position += 1
                        continue
                    break
                position += 1
            elif token == "assign":
                left, position = expression(position + 1)
                right, position = expression(position + 1)
                for target, source in zip(left, right):
                    module.assigns[target] = source
                position += 1
            elif token in ("reg", "always", "initial", "parameter", "localparam"):
                while word(position) != ";":
                    position += 1
                position += 1
            else:
                cell = name_of(token)
                name = name_of(word(position + 1))
                position += 2
                if word(position) != "(":
                    raise ScanError("unexpected '%s' in module %s" % (word(position), module.name))
                position += 1
                pins = {}
                while word(position) == ".":
                    pin = word(position + 1)
                    start = tokens[position + 3][1]
                    bits, position = expression(position + 3)
                    end = tokens[position][1]
                    pins[pin] = (bits, start, end)
                    position += 1
                    if word(position) == ",":
                        position += 1
                module.instances[name] = (cell, pins)
                position += 2
        position += 1
    return modules


def model_directions(paths):
    """Pin directions of every cell and macro model."""
    directions = {}
    for path in paths:
        for body in open(path).read().split("endmodule"):
            name = re.search(r"\bmodule\s+(\S+?)\s*\(", body)
            if not name:
                continue
            pins = directions.setdefault(name.group(1), {})
            for direction, names in re.findall(r"\b(input|output)\b\s*(?:\[[^\]]*\])?\s*([^;]+);", body):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
    return directions


class Netlist:
    def __init__(self, module, directions):
        self.module = module
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            cell_pins = directions.get(cell)
            if cell_pins is None:
                raise ScanError("no model for cell %s (%s)" % (cell, name))
            for pin, (bits, _, _) in pins.items():
                if cell_pins.get(pin) != "output":
                    continue
                for index, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                    self.drivers[net] = (name, pin_bit)

    def input_net(self, instance, pin):
        cell, pins = self.module.instances[instance]
        base = pin.split("[")[0]
        if base not in pins:
            return None
        bits = pins[base][0]
        if "[" in pin:
            index = int(pin.split("[")[1].rstrip("]"))
            return bits[len(bits) - 1 - index]
        return bits[0]

    def trace(self, net, inner_lengths):
        """Back from net to an input port: (port, chain length, own flops)."""
        flops = []
        length = 0
        while True:
            if self.module.directions.get(net) == "input":
                return net, length, flops
            if net in self.module.assigns:
                net = self.module.assigns[net]
                continue
            if net not in self.drivers:
                raise ScanError("chain broken at net %s after %d flops" % (net, length))
            instance, pin = self.drivers[net]
            cell = self.module.instances[instance][0]
            if SCAN_FLOP.match(cell):
                flops.append(instance)
                length += 1
                net = self.input_net(instance, "SCD")
            elif TRANSPARENT.match(cell):
                net = self.input_net(instance, "A")
            elif cell in inner_lengths and pin.startswith("scan_out["):
                chain = int(pin[len("scan_out["):-1])
                length += inner_lengths[cell][chain]
                net = self.input_net(instance, "scan_in[%d]" % chain)
            else:
                raise ScanError("chain runs through %s (%s) pin %s" % (instance, cell, pin))
            if net is None:
                raise ScanError("chain broken at an open pin after %d flops" % length)


def chain_lengths(netlist, chains, inner_lengths):
    lengths = []
    flops = []
    for chain in range(chains):
        port, length, chain_flops = netlist.trace("scan_out[%d]" % chain, inner_lengths)
        if port != "scan_in[%d]" % chain:
            raise ScanError("scan_out[%d] traces back to %s" % (chain, port))
        lengths.append(length)
        flops.append(chain_flops)
    return lengths, flops


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
def write_sram_stub(name, path):
    """Ports of the kit's SRAM model with the read data held at zero."""
    header = open(os.path.join(SRAM_VERILOG, name + ".v")).read()
    body = header.split("module %s" % name, 1)[1]
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)
    if not declarations:
        raise ScanError("no ports found in the model of %s" % name)
    lines = ["module %s (%s);" % (name, ", ".join(port for _, _, port in declarations))]
    for direction, width, port in declarations:
        lines.append("  %s %s %s;" % (direction, width or "", port))
        if direction == "output":
            lines.append("  assign %s = '0;" % port)
    lines.append("endmodule")
    with open(path, "a") as output:
        output.write("\n".join(lines) + "\n")


def build_models(folder):
    os.makedirs(folder, exist_ok=True)
    cells = os.path.join(folder, "cells.v")
    run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-p",
         "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (CELL_LIBERTY, cells)],
        os.path.join(folder, "yosys.out"))
    srams = os.path.join(folder, "srams.v")
    if os.path.exists(srams):
        os.remove(srams)
    for name in SRAMS:
        write_sram_stub(name, srams)
    return [cells, srams, os.path.join(HERE, "scan_cells.v")]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run(command, log, timeout=1800):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise ScanError("tool not found: %s" % command[0])
        except subprocess.TimeoutExpired:
            raise ScanError("%s timed out, log %s" % (command[0], log))
    if result.returncode != 0:
        raise ScanError("%s failed (exit %d), log %s" % (command[0], result.returncode, log))


def simulate(name, bench, sources, lengths, folder, jobs):
    os.makedirs(folder, exist_ok=True)
    lengths_file = os.path.join(folder, "lengths.hex")
    with open(lengths_file, "w") as output:
        output.write("".join("%x\n" % length for length in lengths))
    objects = os.path.join(folder, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    started = time.time()
    run(["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", bench,
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps",
         "--x-initial", "unique", "-O1",
         "--Mdir", objects, "-o", "sim"] + sources,
        os.path.join(folder, "build.log"), timeout=3600)
    built = time.time()
    log = os.path.join(folder, "sim.log")
    run([os.path.join(objects, "sim"), "+lengths=" + lengths_file, "+verilator+rand+reset+2"], log,
        timeout=300)
    finished = time.time()
    lines = [line.rstrip() for line in open(log)]
    verdict = [line for line in lines if line.startswith("SCAN ")]
    for line in lines:
        if line.startswith("chain ") or line.startswith("SCAN ") or " chains, " in line:
            print("  " + line)
    print("  %s: build %.0f s, shift %.0f s" % (name, built - started, finished - built))
    if not verdict:
        raise ScanError("%s: the bench printed no verdict, log %s" % (name, log))
    failed = [int(line.split()[1]) for line in lines
              if line.startswith("chain ") and line.endswith("FAIL")]
    return verdict[-1] == "SCAN PASS", failed


def cut_scan_input(text, module, instance):
    """The netlist with one flop's scan input tied low."""
    cell, pins = module.instances[instance]
    _, start, end = pins["SCD"]
    return text[:start] + "1'b0" + text[end:]


def read_case(path):
    case = {}
    for line in open(path):
        line = line.split("#")[0].split()
        if len(line) == 2:
            case[line[0]] = line[1]
    for key in ("level", "chain", "flop"):
        if key not in case:
            raise ScanError("case %s has no '%s'" % (path, key))
    if case["level"] != "rtx_top":
        raise ScanError("case %s: only rtx_top cases are supported" % path)
    return case


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="place")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--case", help="cut one scan input as the case file says; the run must fail")
    arguments = parser.parse_args()

    partition_netlist = os.path.join(arguments.build, "rtx_partition", arguments.stage, "rtx_partition.v")
    top_netlist = os.path.join(arguments.build, "rtx_top", arguments.stage, "rtx_top.v")
    for path in (partition_netlist, top_netlist):
        if not os.path.exists(path):
            raise ScanError("netlist missing: %s" % path)
    case = read_case(arguments.case) if arguments.case else None

    models = build_models(os.path.join(arguments.out, "models"))
    directions = model_directions(models)

    # static trace of both netlists
    partition_text = open(partition_netlist).read()
    partition = parse_verilog(partition_text)["rtx_partition"]
    directions["rtx_partition"] = {bit.split("[")[0]: direction
                                   for bit, direction in partition.directions.items()}
    partition_lengths, _ = chain_lengths(Netlist(partition, directions), 4, {})
    print("rtx_partition chains traced: %s" % " ".join(map(str, partition_lengths)))

    top_text = open(top_netlist).read()
    top = parse_verilog(top_text)["rtx_top"]
    top_lengths, top_flops = chain_lengths(Netlist(top, directions), 17,
                                           {"rtx_partition": partition_lengths})
    print("rtx_top chains traced: %s" % " ".join(map(str, top_lengths)))

    benches = [os.path.join(HERE, "scan_shift.sv")]
    if case:
        chain = int(case["chain"])
        flop = int(case["flop"])
        if flop >= len(top_flops[chain]):
            raise ScanError("chain %d has only %d top flops" % (chain, len(top_flops[chain])))
        instance = top_flops[chain][flop]
        print("case %s: scan input of %s (chain %d, top flop %d from the output) tied low"
              % (arguments.case, instance, chain, flop))
        top_netlist = os.path.join(arguments.out, "rtx_top_cut.v")
        with open(top_netlist, "w") as output:
            output.write(cut_scan_input(top_text, top, instance))
        passed, failed = simulate("rtx_top", "scan_top_tb",
                                  models + [partition_netlist, top_netlist, os.path.join(HERE, "scan_top_tb.sv")]
                                  + benches, top_lengths, os.path.join(arguments.out, "rtx_top_cut"),
                                  arguments.jobs)
        if passed or failed != [chain]:
            print("SCAN CASE FAIL: expected chain %d alone to fail, failed: %s" % (chain, failed))
            return 1
        print("SCAN CASE PASS: the cut chain %d was caught" % chain)
        return 0

    passed_partition, _ = simulate("rtx_partition", "scan_partition_tb",
                                   models + [partition_netlist, os.path.join(HERE, "scan_partition_tb.sv")]
                                   + benches, partition_lengths,
                                   os.path.join(arguments.out, "rtx_partition"), arguments.jobs)
    passed_top, _ = simulate("rtx_top", "scan_top_tb",
                             models + [partition_netlist, top_netlist, os.path.join(HERE, "scan_top_tb.sv")]
                             + benches, top_lengths, os.path.join(arguments.out, "rtx_top"),
                             arguments.jobs)
    if passed_partition and passed_top:
        print("SCAN SIM PASS")
        return 0
    print("SCAN SIM FAIL")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScanError, OSError, KeyError, ValueError, IndexError) as error:
        print("SCAN SIM FAIL: %s" % error)
        sys.exit(1)
