#!/usr/bin/env python3
# Scan shift check

import fnmatch
import os
import re
import subprocess
import sys
import time
from collections import Counter

NAME = "scan-shift"
LEVELS = ("frr_lane", "imlay_frr")
LANE_CHAINS = 8
TOP_CHAINS = 37
FLAVOR = re.compile(r"^(\w+_ASAP7_75t_)(L|R|SL)$")
SETTINGS = {"frr_lane": "flow/frr_lane/settings.tcl", "imlay_frr": "flow/imlay_frr/settings.tcl"}


class CheckError(Exception):
    pass


def fail(reason):
    raise CheckError(reason)


def say(text):
    print(f"{NAME}: {text}", flush=True)


def need(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} at {path}")
    return path


def read_lengths(path, chains):
    """Read a stitch report, in lines of 'chain N: L flops' or in rows of chain, clock and length."""
    lengths = {}
    with open(need(path, "chain report")) as handle:
        for line in handle:
            match = re.match(r"chain (\d+): (\d+) flops", line) or re.match(r"(\d+)\s+\S+\s+(\d+)\s", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    stray = sorted(chain for chain in lengths if chain not in chains)
    if stray:
        fail(f"{path} lists chains {stray}, which the level does not have")
    return lengths


def instances_of(netlist):
    """List the instances of a netlist as (module, instance name), escaped names without their backslash."""
    found = []
    with open(need(netlist, "netlist")) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def masters_of(netlist):
    """Count the instances of each module that a netlist instantiates."""
    return Counter(master for master, _ in instances_of(netlist))


def scan_flops(netlist):
    return sum(count for master, count in masters_of(netlist).items() if master.startswith("SDFH"))


def settings_list(path, name):
    """Return the words of the one plain 'set NAME {...}' line of a flow settings file."""
    found = []
    with open(need(path, "settings file")) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+" + name + r"\s+\{([^{}]*)\}\s*$", line)
            if match:
                found.append(match.group(1).split())
    if len(found) != 1:
        fail(f"{path} sets {name} as a plain list {len(found)} times, not once")
    return found[0]


def chain_count(settings):
    """Count the chains of a level from its settings' triples of clock, first chain and count."""
    words = settings_list(settings, "scan_chains")
    if not words or len(words) % 3 or not all(word.isdigit() for word in words[1::3] + words[2::3]):
        fail(f"{settings}: scan_chains is not a list of clock, first chain and count")
    return max(int(first) + int(count) for first, count in zip(words[1::3], words[2::3]))


def storage_bases():
    """Name the kit's flip-flops and latches without their threshold flavor, clock gates left out."""
    models = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    files = [name for name in sorted(os.listdir(models)) if "_SEQ_" in name] if os.path.isdir(models) else []
    if not files:
        fail(f"no sequential cell models of the kit under {models}")
    bases = set()
    for name in files:
        for module in module_ports(os.path.join(models, name)):
            match = FLAVOR.match(module)
            if match and not module.startswith("ICG"):
                bases.add(match.group(1))
    return bases


def unscanned_flops(netlist, settings, what):
    """Stop at any flop or latch of a netlist that is no scan flop and that the settings do not leave unscanned.

    The flow swaps every flop for its scan twin apart from the scan_skip list, and a
    plain flop elsewhere would neither shift nor be counted against the chains.
    """
    skip = settings_list(settings, "scan_skip")
    storage = storage_bases()
    left = []
    plain = []
    for master, name in instances_of(netlist):
        match = FLAVOR.match(master)
        if not match or match.group(1) not in storage or master.startswith("SDFH"):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in skip):
            left.append(name)
        else:
            plain.append(f"{name} ({master})")
    if left:
        say(f"{len(left)} flops of the {what} netlist left unscanned by the settings' scan_skip: {', '.join(sorted(left))}")
    if len(plain) == 1:
        fail(f"the {what} netlist has 1 flop that is no scan flop and not on the scan_skip list of "
             f"{settings}: {plain[0]}")
    if plain:
        fail(f"the {what} netlist has {len(plain)} flops that are no scan flops and not on the scan_skip list of "
             f"{settings}, e.g. {', '.join(plain[:5])}")


def module_ports(path):
    """Map each module of a model file to its ports as (direction, name)."""
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                current = match.group(1)
                modules[current] = []
                continue
            if re.match(r"\s*endmodule", line):
                current = None
                continue
            match = re.match(r"\s*(input|output)\s+(?:wire\s+|reg\s+)?([^;]+);", line)
            if current and match:
                for port in match.group(2).split(","):
                    modules[current].append((match.group(1), port.strip()))
    return modules


def flavor_wrappers(masters, defined, path):
    """Write an LVT or SLVT module around each RVT model, which has the same function."""
    missing = []
    lines = ["// Threshold flavors mapped to the RVT models", ""]
    for master in sorted(masters - set(defined)):
        match = FLAVOR.match(master)
        twin = match.group(1) + "R" if match else None
        if twin not in defined:
            missing.append(master)
            continue
        ports = defined[twin]
        lines.append(f"module {master} ({', '.join(name for _, name in ports)});")
        for direction, name in ports:
            lines.append(f"  {direction} {name};")
        if ports:
            connections = ", ".join(f".{name}({name})" for _, name in ports)
            lines.append(f"  {twin} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        fail(f"no model for {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def cell_models(netlists, work):
    """List the model files for netlists: own memory models, flavor wrappers and kit cells.

    The kit's files are read in place. Where a project model and a kit model share a
    name (the clock gate), the kit's is taken, because Icarus accepts one module of a
    name and the kit's sequential file cannot be read in part.
    """
    flow_home = os.environ.get("FLOW_HOME", "")
    models = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    if not flow_home or not os.path.isdir(models):
        fail(f"no ASAP7 cell models under FLOW_HOME ({models})")
    cell_files = sorted(os.path.join(models, name) for name in os.listdir(models)
                        if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    cell_files.append(os.path.join(models, "empty.v"))
    defined = {}
    for path in cell_files:
        defined.update(module_ports(path))
    own_files = []
    for name in sorted(os.listdir(os.path.join("rtl", "sim"))):
        path = os.path.join("rtl", "sim", name)
        if name.endswith(".v") and not set(module_ports(path)) & set(defined):
            own_files.append(path)
            defined.update(module_ports(path))
    masters = set()
    for netlist in netlists:
        masters |= set(masters_of(netlist))
    masters -= set(LEVELS)
    wrappers = os.path.join(work, "flavors.v")
    flavor_wrappers(masters, defined, wrappers)
    return own_files + [wrappers] + cell_files


def shift(level):
    lane_dir = os.environ.get("LANE_DIR", "build/frr_lane")
    top_dir = os.environ.get("TOP_DIR", "build/imlay_frr")
    work = os.environ.get("SIM_DIR", f"build/checks/scan_shift_{level}")
    lane_settings = os.environ.get("LANE_SETTINGS", SETTINGS["frr_lane"])
    top_settings = os.environ.get("TOP_SETTINGS", SETTINGS["imlay_frr"])
    os.makedirs(work, exist_ok=True)
    say(f"{level} from {top_dir if level == 'imlay_frr' else lane_dir}")

    # Check the chain counts of the settings against the testbench's
    for settings, chains in ((lane_settings, LANE_CHAINS), (top_settings, TOP_CHAINS)):
        if chain_count(settings) != chains:
            fail(f"{settings} gives {chain_count(settings)} chains, the testbench {chains}")

    # Find the netlists and chain lengths
    lane_netlist = os.environ.get("LANE_NETLIST", os.path.join(lane_dir, "6_final.v"))
    lane_lengths = read_lengths(os.path.join(lane_dir, "reports", "scan_chains.txt"), range(LANE_CHAINS))
    absent = [chain for chain in range(LANE_CHAINS) if chain not in lane_lengths]
    if absent:
        fail(f"the lane's chain report has no chains {absent}")
    netlists = [need(lane_netlist, "lane netlist")]
    if level == "frr_lane":
        chains = LANE_CHAINS
        lengths = lane_lengths
        define = []
    else:
        chains = TOP_CHAINS
        top_netlist = os.environ.get("TOP_NETLIST", os.path.join(top_dir, "6_final.v"))
        netlists.insert(0, need(top_netlist, "top netlist"))
        top_lengths = read_lengths(os.path.join(top_dir, "reports", "scan_chains.txt"), range(TOP_CHAINS))

        # Chains 0 to 31 run through lane k as its chains 0 to 7, with any top flops the top report lists
        lengths = {}
        for chain in range(TOP_CHAINS):
            through_lane = lane_lengths[chain % LANE_CHAINS] if chain < 4 * LANE_CHAINS else 0
            lengths[chain] = top_lengths.get(chain, 0) + through_lane
            if lengths[chain] == 0:
                fail(f"chain {chain} is in neither chain report")
        define = ["-DSCAN_TOP"]
    for chain in range(chains):
        say(f"chain {chain}: {lengths[chain]} flops expected")

    # Every flop must be a scan flop, apart from those that the settings leave unscanned
    unscanned_flops(lane_netlist, lane_settings, "lane")
    if level == "imlay_frr":
        unscanned_flops(top_netlist, top_settings, "top")

    # Every scan flop must be on a reported chain, or it would shift unseen
    lane_flops = scan_flops(lane_netlist)
    if lane_flops != sum(lane_lengths.values()):
        fail(f"the lane netlist has {lane_flops} scan flops and its chains {sum(lane_lengths.values())}")
    if level == "imlay_frr":
        top_flops = scan_flops(top_netlist)
        if top_flops != sum(top_lengths.values()):
            fail(f"the top netlist has {top_flops} scan flops and its chains {sum(top_lengths.values())}")
    say(f"{lane_flops} scan flops in the lane" + (f", {top_flops} in the top" if level == "imlay_frr" else ""))

    # Compile with the memory, clock gate and cell models
    models = cell_models(netlists, work)
    image = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", *define,
               "tb/scan_shift_tb.sv", *netlists, *models]
    with open(os.path.join(work, "compile.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    say("compiling with Icarus")
    start = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        errors = [line for line in result.stdout.splitlines() if "error" in line.lower()]
        print("\n".join(errors[:10]))
        fail(f"compilation failed ({os.path.join(work, 'compile.log')})")
    say(f"compiled in {time.time() - start:.0f} s")

    # Shift
    arguments = [f"+length{chain}={lengths[chain]}" for chain in range(chains)]
    start = time.time()
    log_path = os.path.join(work, "shift.log")
    verdict = None
    with open(log_path, "w") as log:
        process = subprocess.Popen(["vvp", "-n", image, *arguments], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            print(f"  {line.rstrip()}", flush=True)
            if line.startswith("SCAN PASS") or line.startswith("SCAN FAIL"):
                verdict = line.strip()
        process.wait()
    say(f"simulated in {time.time() - start:.0f} s")
    if process.returncode != 0:
        fail(f"the simulator stopped with code {process.returncode} ({log_path})")
    if verdict is None:
        fail(f"the testbench gave no verdict ({log_path})")
    if verdict != "SCAN PASS":
        fail(verdict[len("SCAN FAIL: "):])
    print(f"PASS {NAME}", flush=True)


def main():
    # List the models for other checks: scan_shift.py --models WORK NETLIST...
    if len(sys.argv) >= 4 and sys.argv[1] == "--models":
        os.makedirs(sys.argv[2], exist_ok=True)
        try:
            print("\n".join(cell_models(sys.argv[3:], sys.argv[2])))
        except CheckError as error:
            print(error, file=sys.stderr)
            sys.exit(1)
        return
    try:
        if len(sys.argv) != 2 or sys.argv[1] not in LEVELS:
            fail(f"usage: scan_shift.py {{{'|'.join(LEVELS)}}}")
        shift(sys.argv[1])
    except CheckError as error:
        print(f"FAIL {NAME}: {error}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
