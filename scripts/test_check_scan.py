#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# each bad netlist must fail the check, with the expected message
CASES = {
    "scan_enable_low": r"FAIL chain \d+: [1-9]\d* of \d+ bits wrong",
    "gate_test_enable_low": r"FAIL 1 clock gates have SE off scan_en(.|\n)*FAIL chain \d+: [1-9]\d* of \d+ bits wrong",
    "stopped_clock": r"FAIL chain \d+: [1-9]\d* of \d+ bits wrong",
    "broken_chain": r"FAIL chain \d+: 0 scan inputs or outputs follow",
    "fast_enable_change": r"FAIL scan_en changed 2 times between edges under 11 functional periods apart",
    "spare_enable_untied": r"FAIL 1 spare flops have SE not tied low, among them spare_\w+ \(scan_en\)",
    "used_spare_off_chain": r"FAIL 1 scan flops are on no chain, among them \['spare_g00_flop_0'\]",
    "functional_period_zero": r"FAIL the functional period 0 ps is not positive",
}


def instance_block(text, cell_pattern, after=0, spare=False):
    # the first instance of the cell from that point on, a spare or a working one as asked
    statement = re.compile(r"^\s*(" + cell_pattern + r")\s+(\\\S+|\S+)\s*\(", re.M)
    match = statement.search(text, after)
    while match and match.group(2).startswith("spare_") != spare:
        match = statement.search(text, match.end())
    if not match:
        raise SystemExit(f"test_check_scan: no {'spare ' if spare else ''}instance of {cell_pattern} in the netlist")
    end = text.index(");", match.end())
    return match.start(), end


def reconnect(text, cell_pattern, pin, net, after=0, spare=False):
    start, end = instance_block(text, cell_pattern, after, spare)
    block, count = re.subn(r"\." + pin + r"\s*\((\\\S+\s*|[^()]*)\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"test_check_scan: {cell_pattern} has no pin {pin}")
    return text[:start] + block + text[end:]


def pin_net(connections, pin):
    match = re.search(r"\." + pin + r"\s*\((\\\S+\s*|[^()]*)\)", connections)
    return match.group(1).strip() if match else None


def busiest_gate(text):
    # the clock gate with the most flops behind it, through the tree's buffers, so that the
    # shift itself shows the fault
    statement = r"^\s*({})\s+(\\\S+|\S+)\s*\((.*?)\);"
    buffers = {}
    for match in re.finditer(statement.format(r"(?:BUF|HB|INV|CKINV)\w+"), text, re.M | re.S):
        buffers.setdefault(pin_net(match.group(3), "A"), []).append(pin_net(match.group(3), "Y"))
    clocked = {}
    for match in re.finditer(statement.format(r"SDFH\w+"), text, re.M | re.S):
        net = pin_net(match.group(3), "CLK")
        clocked[net] = clocked.get(net, 0) + 1
    best = (-1, 0)
    for match in re.finditer(statement.format(r"ICG\w+"), text, re.M | re.S):
        nets = [pin_net(match.group(3), "GCLK")]
        flops = 0
        while nets:
            net = nets.pop()
            flops += clocked.get(net, 0)
            nets += buffers.get(net, [])
        best = max(best, (flops, match.start()))
    return best[1]


def damage(case, text):
    # a flop half way down the file, away from the ends of the chains
    middle = len(text) // 2
    if case == "scan_enable_low":
        return reconnect(text, r"SDFH\w+", "SE", "1'b0", middle)
    if case == "gate_test_enable_low":
        return reconnect(text, r"ICG\w+", "SE", "1'b0", busiest_gate(text))
    if case == "stopped_clock":
        return reconnect(text, r"SDFH\w+", "CLK", "1'b0", middle)
    if case in ("fast_enable_change", "used_spare_off_chain", "functional_period_zero"):
        return text
    if case == "spare_enable_untied":
        return reconnect(text, r"SDFH\w+", "SE", "scan_en", spare=True)
    if case == "broken_chain":
        text = reconnect(text, r"SDFH\w+", "SI", "scan_link_open", middle)
        return text.replace(" wire ", " wire scan_link_open;\n wire ", 1)
    raise SystemExit(f"test_check_scan: no case {case}")


def run(case, netlist, bad_dir, functional_period):
    with open(netlist) as handle:
        text = handle.read()
    bad = os.path.join(bad_dir, f"scan_{case}.v")
    with open(bad, "w") as handle:
        handle.write(damage(case, text))
    period = ["--functional-period", str(functional_period)]
    # the good netlist, shifted with a clock of 10 functional periods
    if case == "fast_enable_change":
        period += ["--period", str(10 * functional_period)]
    # a period of zero would let any spacing of scan_en pass
    if case == "functional_period_zero":
        period = ["--functional-period", "0"]
    # a spare flop said to be used by a metal revision, though no chain holds it
    extra = []
    if case == "used_spare_off_chain":
        used = os.path.join(bad_dir, f"scan_{case}.txt")
        with open(used, "w") as handle:
            handle.write("spare_g00_flop_0\n")
        extra = ["--used-spares", used]
    result = subprocess.run([sys.executable, "scripts/check_scan.py", "--netlist", bad,
                             "--build", os.path.join(bad_dir, f"scan_{case}")] + period + extra,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="good netlist to damage; else the one check_scan.py wrote")
    parser.add_argument("--database", default="build/flow/5_place.odb")
    parser.add_argument("--functional-period", type=int, default=888, help="functional clock period in ps")
    parser.add_argument("--bad", default="build/own/bad", help="folder of the bad netlists and their runs")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(arguments.bad, exist_ok=True)

    netlist = arguments.netlist
    if netlist is None:
        netlist = os.path.join(arguments.bad, "scan_good", "netlist.v")
        result = subprocess.run([sys.executable, "scripts/check_scan.py", "--database", arguments.database,
                                 "--build", os.path.join(arguments.bad, "scan_good"),
                                 "--functional-period", str(arguments.functional_period)],
                                capture_output=True, text=True)
        print(result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output")
        if result.returncode:
            print("test_check_scan: the check must pass on the good netlist first")
            return 1

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = dict(zip(CASES, pool.map(
            lambda case: run(case, netlist, arguments.bad, arguments.functional_period), CASES)))
    failed = 0
    for case, expected in CASES.items():
        status, output = outcomes[case]
        if status and re.search(expected, output):
            print(f"{case}: the check fails as it must")
            for line in re.findall(r"^FAIL .*$", output, re.M)[:3]:
                print(f"    {line}")
        else:
            failed += 1
            print(f"{case}: the check did not report '{expected}'")
            print(output)
    print(f"{len(CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
