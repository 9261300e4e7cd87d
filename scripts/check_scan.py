#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCAN_FLOP = re.compile(r"^SDFH")
SPARE = re.compile(r"^spare_")
TIE_LOW = re.compile(r"^TIELO")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MULTICYCLE = 11


class CheckError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def parse_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, not one flat netlist")
    top, body = modules[0]
    ports = {}
    instances = {}
    assigns = []
    statements = body.split(";")[1:]
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = net_name(name)
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise CheckError(f"{path}: unparsed statement '{statement[:80]}'")
        cell, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^(){}]*?)\s*\)", connections):
            pins[pin] = net_name(net) if not net.startswith("{") else None
        remainder = re.sub(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^(){}]*?)\s*\)", "", connections)
        if remainder.replace(",", "").strip():
            raise CheckError(f"{path}: unparsed connections of {name} ({cell}): '{remainder.strip()[:80]}'")
        instances[name] = (cell, pins)
    return top, ports, instances, assigns


def cell_directions(models):
    directions = {}
    for cell, body in re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", models, re.S):
        pins = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
            for name in names.split(","):
                pins[name.strip()] = kind
        directions[cell] = pins
    return directions


class Netlist:
    def __init__(self, ports, instances, assigns, directions):
        self.ports = ports
        self.instances = instances
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in instances.items():
            if PHYSICAL.match(cell):
                continue
            if cell not in directions:
                raise CheckError(f"no model of {cell}, the master of {name}")
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = directions[cell].get(pin)
                if direction is None:
                    raise CheckError(f"{cell} has no pin {pin} (instance {name})")
                if direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    self.driver[net] = (name, pin)
        for target, source in assigns:
            self.loads.setdefault(source, []).append(("assign", target))
            self.driver[target] = ("assign", source)

    def cell(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)

    def next_stops(self, net, inverted, seen=None):
        # the next scan input or scan output port, through buffers, inverters and assigns
        seen = set() if seen is None else seen
        if net in seen:
            raise CheckError(f"a buffer loop at net {net}")
        seen.add(net)
        stops = []
        if self.ports.get(net) == "output" and net.startswith("scan_out["):
            stops.append(("port", net, inverted))
        for name, pin in self.loads.get(net, []):
            if name == "assign":
                stops += self.next_stops(pin, inverted, seen)
                continue
            cell = self.cell(name)
            if pin == "A" and BUFFER.match(cell):
                stops += self.next_stops(self.pin_net(name, "Y"), inverted, seen)
            elif pin == "A" and INVERTER.match(cell):
                stops += self.next_stops(self.pin_net(name, "Y"), not inverted, seen)
            elif pin == "SI" and SCAN_FLOP.match(cell):
                stops.append(("flop", name, inverted))
        return stops

    def source(self, net):
        # the port or instance output that drives a net, through buffers and assigns; a
        # repair buffer tree can be a long chain, so only a revisited net ends the search
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.ports and self.ports[net] == "input":
                return ("port", net)
            if net not in self.driver:
                return ("none", net)
            name, pin = self.driver[net]
            if name == "assign":
                net = pin
                continue
            if BUFFER.match(self.cell(name)):
                net = self.pin_net(name, "A")
                continue
            return ("cell", f"{name}/{pin}")
        raise CheckError(f"a buffer loop behind net {net}")


def trace_chains(netlist, chains, used):
    failures = []
    traced = []
    on_chain = set()
    for chain in range(chains):
        order = []
        inverted = False
        net = f"scan_in[{chain}]"
        end = None
        while True:
            stops = netlist.next_stops(net, inverted)
            if len(stops) != 1:
                where = order[-1] if order else f"scan_in[{chain}]"
                failures.append(f"chain {chain}: {len(stops)} scan inputs or outputs follow {where}, not one")
                break
            kind, name, inverted = stops[0]
            if kind == "port":
                end = name
                break
            if name in on_chain:
                failures.append(f"chain {chain}: {name} is reached twice")
                break
            on_chain.add(name)
            order.append(name)
            # the flop holds its scan input and drives QN, so each one inverts
            inverted = not inverted
            net = netlist.pin_net(name, "QN")
            if net is None:
                failures.append(f"chain {chain}: {name} has no QN net")
                break
        if end is not None and end != f"scan_out[{chain}]":
            failures.append(f"chain {chain}: runs from scan_in[{chain}] to {end}")
            end = None
        if end is not None and not order:
            failures.append(f"chain {chain}: holds no flop")
            end = None
        traced.append((order, inverted, end is not None))
    scan_flops = [name for name, (cell, _) in netlist.instances.items()
                  if SCAN_FLOP.match(cell) and (not SPARE.match(name) or name in used)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops are on no chain, among them {off_chain[:3]}")
    return traced, scan_flops, failures


def check_enables(netlist, scan_flops):
    failures = []
    gates = [name for name, (cell, _) in netlist.instances.items() if CLOCK_GATE.match(cell)]
    for kind, names in (("scan flop", scan_flops), ("clock gate", gates)):
        wrong = []
        for name in names:
            net = netlist.pin_net(name, "SE")
            if net is None or netlist.source(net) != ("port", "scan_en"):
                wrong.append(f"{name} ({netlist.source(net)[1] if net else 'open'})")
        if wrong:
            failures.append(f"{len(wrong)} {kind}s have SE off scan_en, among them {', '.join(wrong[:3])}")
    return gates, failures


def check_spare_flops(netlist, used):
    # spare flops stay off the chains, with D, SI and SE on a tie-low cell, unless a metal
    # revision took them into its logic
    spares = sorted(name for name, (cell, _) in netlist.instances.items()
                    if SCAN_FLOP.match(cell) and SPARE.match(name) and name not in used)
    failures = []
    for pin in ("D", "SI", "SE"):
        wrong = []
        for name in spares:
            net = netlist.pin_net(name, pin)
            kind, where = netlist.source(net) if net else ("none", "open")
            tied = net == "1'b0" or (kind == "cell" and TIE_LOW.match(netlist.cell(where.split("/")[0])))
            if not tied:
                wrong.append(f"{name} ({where})")
        if wrong:
            failures.append(f"{len(wrong)} spare flops have {pin} not tied low, among them {', '.join(wrong[:3])}")
    return spares, failures


def cell_models(build, libraries):
    models = os.path.join(build, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"], check=True,
                   stdout=subprocess.DEVNULL, timeout=600)
    return models


BENCH = """// generated by scripts/check_scan.py
`timescale 1ns/1ps

module scan_shift_tb;

{declarations}

  tonbridge_sbr dut (
{connections}
  );

  // scan shift at 100 MHz; every functional input is unknown, since the shift must not depend on it
  initial clk_core = 1'b0;
  always #{half_period} clk_core = ~clk_core;

  localparam integer CHAINS = {chains};
  localparam integer CYCLES = {cycles};
{patterns}
  reg [CYCLES-1:0] pattern [0:CHAINS-1];
  integer length [0:CHAINS-1];
  reg inverted [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer edge_number;
  integer chain;
  reg expected;

  // the flow's multicycle of 11 on scan_en holds only while the first edge after each
  // change of scan_en comes at least 11 functional periods after the edge before it
  realtime last_rise;
  realtime rise_before_change;
  reg enable_changed;
  integer enable_changes;
  integer spacing_errors;

  initial begin
    last_rise = -1.0e6;
    enable_changed = 1'b0;
    enable_changes = 0;
    spacing_errors = 0;
  end

  always @(scan_en) begin
    if ($realtime > 0) begin
      enable_changed = 1'b1;
      rise_before_change = last_rise;
      enable_changes = enable_changes + 1;
    end
  end

  always @(posedge clk_core) begin
    if (enable_changed) begin
      if ($realtime - rise_before_change < {spacing_ns}) begin
        spacing_errors = spacing_errors + 1;
        $display("scan_en spacing: edges %0.3f ns apart around a change of scan_en", $realtime - rise_before_change);
      end
      enable_changed = 1'b0;
    end
    last_rise = $realtime;
  end

  initial begin
{settings}
    scan_en = 1'b1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      wrong[chain] = 0;
      checked[chain] = 0;
      scan_in[chain] = pattern[chain][0];
    end
    edge_number = 0;
  end

  // bit k enters before edge k + 1, so after edge m the output holds bit m - length, inverted
  // once for each flop and inverter of the chain
  always @(negedge clk_core) begin
    edge_number = edge_number + 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (edge_number >= length[chain] && edge_number <= CYCLES) begin
        expected = pattern[chain][edge_number - length[chain]] ^ inverted[chain];
        checked[chain] = checked[chain] + 1;
        if (scan_out[chain] !== expected) begin
          wrong[chain] = wrong[chain] + 1;
          if (wrong[chain] <= 3)
            $display("wrong bit: chain %0d after edge %0d gives %b, expected %b", chain, edge_number, scan_out[chain], expected);
        end
      end
      if (edge_number < CYCLES)
        scan_in[chain] = pattern[chain][edge_number];
    end
    if (edge_number == CYCLES) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], wrong[chain]);
      $display("shift done");
    end

    // one capture edge and two more shift edges, for the spacing of the enable
    if (edge_number == CYCLES)
      scan_en = 1'b0;
    if (edge_number == CYCLES + 1)
      scan_en = 1'b1;
    if (edge_number == CYCLES + 3) begin
      $display("scan_en: %0d changes, %0d spacing errors", enable_changes, spacing_errors);
      $finish;
    end
  end

endmodule
"""


def testbench(path, ports, traced, extra, seed, period_ps, functional_period_ps):
    generator = random.Random(seed)
    cycles = max(len(order) for order, _, _ in traced) + extra
    widths = {}
    for name, kind in ports.items():
        base = re.sub(r"\[\d+\]$", "", name)
        widths[base] = (widths.get(base, (0, kind, False))[0] + 1, kind, name != base)
    declarations = []
    connections = []
    settings = []
    for base, (width, kind, vector) in sorted(widths.items()):
        declarations.append(f"  {'reg' if kind == 'input' else 'wire'} {f'[{width - 1}:0] ' if vector else ''}{base};")
        connections.append(f"    .{base}({base})")
        if kind == "input" and base not in ("clk_core", "scan_en", "scan_in"):
            settings.append(f"    {base} = 'x;")
    patterns = []
    for chain, (order, inverted, _) in enumerate(traced):
        # a walking one, runs of each value, then random bits
        bits = [1 if index == chain + 1 else 0 for index in range(16)]
        bits += [(index // 3) % 2 for index in range(24)]
        bits += [generator.randint(0, 1) for _ in range(cycles - len(bits))]
        text = "".join(str(bit) for bit in reversed(bits[:cycles]))
        patterns.append(f"  localparam [CYCLES-1:0] PATTERN{chain} = {cycles}'b{text};")
        settings += [f"    pattern[{chain}] = PATTERN{chain};", f"    length[{chain}] = {len(order)};",
                     f"    inverted[{chain}] = 1'b{int(inverted)};"]
    with open(path, "w") as handle:
        handle.write(BENCH.format(declarations="\n".join(declarations), connections=",\n".join(connections),
                                  chains=len(traced), cycles=cycles, patterns="\n".join(patterns),
                                  settings="\n".join(settings), half_period=f"{period_ps / 2000:.3f}",
                                  spacing_ns=f"{MULTICYCLE * functional_period_ps / 1000:.3f}"))
    return cycles


def simulate(build, netlist_path, models, bench, instances, timeout):
    # fill, decap and taps have no function, so they get empty models
    physical = {}
    for cell, pins in instances.values():
        if PHYSICAL.match(cell):
            physical.setdefault(cell, set()).update(pins)
    stubs = os.path.join(build, "physical_cells.v")
    with open(stubs, "w") as handle:
        for cell, pins in sorted(physical.items()):
            ports = ", ".join(sorted(pins))
            declarations = "".join(f"  inout {pin};\n" for pin in sorted(pins))
            handle.write(f"module {cell}({ports});\n{declarations}endmodule\n\n")
    binary = os.path.join(build, "scan_shift.vvp")
    sources = [models, stubs, os.path.join(ROOT, "tests/own/ICGx1_ASAP7_75t_L.v")]
    sources += sorted(glob.glob(os.path.join(ROOT, "models/*.sv")))
    sources += [netlist_path, bench]
    build_log = os.path.join(build, "build.log")
    with open(build_log, "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"] + sources,
                                stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    if status:
        with open(build_log) as log:
            raise CheckError("the shift simulation does not build:\n" + "".join(log.readlines()[:10]))
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(build, "simulation.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    return run.returncode, run.stdout + run.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="flat gate netlist; else one written from --database")
    parser.add_argument("--database", default="build/flow/5_place.odb")
    parser.add_argument("--build", default="build/own/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=96, help="cycles beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--period", type=int, default=10000, help="shift clock period in ps")
    parser.add_argument("--functional-period", type=int, default=888,
                        help="functional clock period in ps, which sets the spacing of scan_en")
    parser.add_argument("--used-spares", help="spare cells that a metal revision uses, one a line")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(arguments.build, exist_ok=True)

    failures = []
    try:
        if arguments.functional_period <= 0:
            raise CheckError(f"the functional period {arguments.functional_period} ps is not positive")
        netlist_path = arguments.netlist
        if netlist_path is None:
            if not os.path.exists(arguments.database):
                raise CheckError(f"no database {arguments.database}")
            netlist_path = os.path.join(arguments.build, "netlist.v")
            script = os.path.join(arguments.build, "write_netlist.tcl")
            with open(script, "w") as handle:
                handle.write(f"read_db {arguments.database}\n"
                             "set physical {}\n"
                             "foreach lib [[ord::get_db] getLibs] {\n"
                             "    foreach master [$lib getMasters] {\n"
                             "        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {\n"
                             "            lappend physical [$master getName]\n"
                             "        }\n"
                             "    }\n"
                             "}\n"
                             f"write_verilog -remove_cells $physical {netlist_path}\n")
            if os.path.exists(netlist_path):
                os.remove(netlist_path)
            subprocess.run(["openroad", "-no_init", "-exit", script], check=True, stdout=subprocess.DEVNULL,
                           timeout=600)
        if not os.path.exists(netlist_path):
            raise CheckError(f"no netlist {netlist_path}")

        libraries = sorted(glob.glob("build/kit/lib/asap7sc7p5t_*_TT_nldm_*.lib"))
        if len(libraries) != 15:
            raise CheckError(f"{len(libraries)} typical cell libraries in build/kit/lib, not 15 (make kit)")
        models = cell_models(arguments.build, libraries)
        with open(models) as handle:
            directions = cell_directions(handle.read())
        directions["ICGx1_ASAP7_75t_L"] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
        for model in glob.glob("models/*.sv"):
            with open(model) as handle:
                text = handle.read()
            name = re.search(r"\bmodule\s+(\w+)", text).group(1)
            directions[name] = {pin: kind for kind, pin in
                                re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", text)}

        top, ports, instances, assigns = parse_netlist(netlist_path)
        if top != "tonbridge_sbr":
            raise CheckError(f"the netlist's top is {top}")
        netlist = Netlist(ports, instances, assigns, directions)
        chains = len([name for name in ports if name.startswith("scan_in[")])
        if chains == 0 or chains != len([name for name in ports if name.startswith("scan_out[")]):
            raise CheckError("the netlist has no matching scan_in and scan_out ports")
        used = set()
        if arguments.used_spares:
            with open(arguments.used_spares) as handle:
                used = {line.strip() for line in handle if line.strip()}
        for name in sorted(used):
            if name not in netlist.instances:
                failures.append(f"used spare {name} is not in the netlist")
        used_flops = sorted(name for name in used if name in netlist.instances
                            and SCAN_FLOP.match(netlist.instances[name][0]))
        traced, scan_flops, trace_failures = trace_chains(netlist, chains, used)
        failures += trace_failures
        gates, enable_failures = check_enables(netlist, scan_flops)
        failures += enable_failures
        spares, spare_failures = check_spare_flops(netlist, used)
        failures += spare_failures
        print(f"spare flops: {len(spares)} off the chains"
              + (", D, SI and SE tied low" if spares and not spare_failures else "")
              + (f"; used and on a chain: {' '.join(used_flops)}" if used_flops else ""))

        lengths = [len(order) for order, _, _ in traced]
        source = arguments.netlist or f"netlist written from {arguments.database}"
        summary = (f"{source}: {len(scan_flops)} scan flops, {len(gates)} clock gates, "
                   f"chains {' '.join(str(length) for length in lengths)}")
        if all(complete for _, _, complete in traced):
            bench = os.path.join(arguments.build, "scan_shift_tb.sv")
            cycles = testbench(bench, ports, traced, arguments.extra, arguments.seed, arguments.period,
                               arguments.functional_period)
            status, output = simulate(arguments.build, netlist_path, models, bench, instances, arguments.timeout)
            results = re.findall(r"^chain (\d+): length (\d+), (\d+) bits checked, (\d+) wrong$", output, re.M)
            for line in re.findall(r"^wrong bit: .*$", output, re.M):
                print(line)
            if status or "shift done" not in output or len(results) != chains:
                failures.append(f"the shift simulation ended without a result for every chain (exit {status})")
            for chain, length, checked, wrong in results:
                if int(wrong) or int(checked) != cycles - int(length) + 1:
                    failures.append(f"chain {chain}: {wrong} of {checked} bits wrong after {cycles} shift cycles")
            summary += f"; {cycles} shift cycles simulated, {sum(int(result[2]) for result in results)} bits checked"
            enable = re.search(r"^scan_en: (\d+) changes, (\d+) spacing errors$", output, re.M)
            if enable is None or int(enable.group(1)) != 2:
                failures.append("the shift simulation did not report the capture edge's two changes of scan_en")
            elif int(enable.group(2)):
                failures.append(f"scan_en changed {enable.group(2)} times between edges under {MULTICYCLE} "
                                f"functional periods apart, against the flow's multicycle")
            else:
                summary += f"; scan_en changed twice, each between edges {arguments.period} ps apart"
        else:
            summary += "; not simulated, since a chain is broken"
    except (CheckError, subprocess.CalledProcessError, subprocess.TimeoutExpired, OSError) as error:
        failures.append(str(error))
        summary = "not run to the end"

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_scan: {len(failures)} failures ({summary})")
        return 1
    print(f"check_scan: pass ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
