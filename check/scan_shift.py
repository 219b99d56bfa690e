# Scan shift simulation of every chain of the gate-level netlist

import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD_DIR = Path(os.environ.get("BUILD_DIR", ROOT / "build/raycaster"))
NETLIST = Path(os.environ.get("NETLIST", BUILD_DIR / "6_final.v"))
CHAINS = Path(os.environ.get("CHAINS", BUILD_DIR / "3_stitch.chains"))
WORK_DIR = Path(os.environ.get("WORK_DIR", ROOT / "build/simchecks/scan_shift")).absolute()
REPORT = Path(os.environ.get("REPORT", BUILD_DIR / "checks/scan_shift.rpt"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SIM_TIMEOUT = int(os.environ.get("SIM_TIMEOUT", "1800"))

SHIFT_PERIOD_NS = 10


class CheckError(Exception):
    pass


# Cell models

def cell_models(directory):
    """Kit models for all three threshold flavours, with a clock-to-output delay on flops.

    The kit ships RVT models only, so the LVT and SLVT files are copies with the cell
    suffix renamed. Every flop output gets a 10 ps delay, because with zero-delay clock
    buffers and clock gates a flop whose clock arrives a few delta cycles late would
    otherwise capture its neighbour's new value. The gates that only form timing-check
    conditions are dropped, since Icarus ignores specify blocks anyway, and they cost
    more than half the simulation time in shift.
    """
    kit = FLOW_HOME / "platforms/asap7/verilog/stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    if len(sources) != 6 or not sources[-1].is_file():
        raise CheckError(f"expected 5 RVT model files and empty.v in {kit}")
    directory.mkdir(parents=True, exist_ok=True)
    models = []
    for source in sources:
        text = source.read_text()
        text = re.sub(r"\n\t// Additional timing wires\n.*?(?=\n\tspecify)", "\n", text, flags=re.S)
        if "_SEQ_" in source.name:
            text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
            if count == 0:
                raise CheckError(f"no flop output found in {source.name}")
        for flavour in ("R", "L", "SL"):
            target = directory / source.name.replace("_RVT_", f"_{flavour}_").replace("empty", f"empty_{flavour}")
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(target)
    return models + [ROOT / "sim/fakeram_256x64.v", ROOT / "sim/fakeram7_256x256.v"]


# Netlist

class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one flat module, found {len(modules)}")
        self.name, _, body = modules[0]
        self.ports = []
        self.cells = {}
        self.alias = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.fullmatch(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
            if declaration:
                direction, _, msb, lsb, names = declaration.groups()
                if direction != "wire":
                    for name in re.split(r"\s*,\s*", names.strip()):
                        width = int(msb) - int(lsb) + 1 if msb else 0
                        self.ports.append((direction, name, width))
                continue
            alias = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
            if alias:
                self.alias[net_name(alias.group(1))] = net_name(alias.group(2))
                continue
            instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, flags=re.S)
            if not instance:
                raise CheckError(f"{path}: unparsed statement: {statement[:80]}")
            cell, name, connections = instance.groups()
            pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)", connections, flags=re.S)}
            self.cells[instance_name(name)] = (cell, pins)

        self.driver = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in ("Y", "QN", "Q", "GCLK"):
                    self.driver[net] = (name, cell, pin)

    def trace_back(self, net, stop):
        """Follows a net back through buffers and inverters to a cell that `stop` accepts or to a port."""
        inversions = 0
        for _ in range(256):
            net = self.alias.get(net, net)
            if net not in self.driver:
                return None, net, inversions
            name, cell, pin = self.driver[net]
            if stop(cell):
                return name, net, inversions
            if re.match(r"(BUF|HB)", cell):
                net = self.cells[name][1]["A"]
            elif re.match(r"(INV|CKINV)", cell):
                net = self.cells[name][1]["A"]
                inversions += 1
            else:
                raise CheckError(f"net {net} is driven by {name} ({cell}), not a buffer or inverter")
        raise CheckError(f"no source found behind net {net}")


def net_name(text):
    return re.sub(r"\s+", "", text)


def instance_name(text):
    return text[1:].strip() if text.startswith("\\") else text


def is_scan_flop(cell):
    return cell.startswith("SDFH")


# Chain file

def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (\w+) (\d+) (\d+) (scan_in\[\d+\]) (scan_out\[\d+\])", line)
        if header:
            index, clock, length, inversions, scan_in, scan_out = header.groups()
            if int(index) != len(chains):
                raise CheckError(f"{path}:{number}: chain {index} out of order")
            chains.append({"index": int(index), "clock": clock, "length": int(length),
                           "inversions": int(inversions), "scan_in": scan_in, "scan_out": scan_out,
                           "flops": []})
        elif line.startswith("  ") and chains and line.strip() == line[2:]:
            chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line[:80]}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"chain {chain['index']}: {len(chain['flops'])} flops listed, length {chain['length']}")
    return chains


# Structural check

def check_structure(netlist, chains):
    """Each chain link as listed, every scan flop on one chain, the clock and inversion count as stated."""
    problems = []
    scan_flops = {name for name, (cell, _) in netlist.cells.items() if is_scan_flop(cell)}
    seen = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in seen:
                problems.append(f"{flop} is on chains {seen[flop]} and {chain['index']}")
            seen[flop] = chain["index"]
            if flop not in scan_flops:
                problems.append(f"chain {chain['index']}: {flop} is not a scan flop of the netlist")
    for flop in sorted(scan_flops - set(seen)):
        problems.append(f"scan flop {flop} is on no chain")
    if problems:
        return problems

    for chain in chains:
        index = chain["index"]
        inversions = 0
        previous = None
        for flop in chain["flops"] + [None]:
            net = netlist.cells[flop][1].get("SI") if flop else chain["scan_out"]
            target = flop or chain["scan_out"]
            try:
                source, end_net, count = netlist.trace_back(net, is_scan_flop)
            except CheckError as error:
                problems.append(f"chain {index}: {target}: {error}")
                source, end_net, count = None, None, 0
            if source != previous or (source is None and end_net != chain["scan_in"]):
                found = source or end_net
                wanted = previous or chain["scan_in"]
                problems.append(f"chain {index}: {target} shifts from {found}, expected {wanted}")
            inversions += count + (1 if flop else 0)
            previous = flop
        if inversions != chain["inversions"]:
            problems.append(f"chain {index}: {inversions} inversions in the netlist, {chain['inversions']} in the chain file")

        roots = set()
        for flop in chain["flops"]:
            net = netlist.cells[flop][1]["CLK"]
            for _ in range(64):
                net = netlist.alias.get(net, net)
                if net not in netlist.driver:
                    break
                name, cell, _ = netlist.driver[net]
                pin = "CLK" if cell.startswith("ICG") else "A"
                if not re.match(r"(ICG|BUF|HB|INV|CKINV)", cell):
                    problems.append(f"chain {index}: clock of {flop} passes {name} ({cell})")
                    break
                net = netlist.cells[name][1][pin]
            roots.add(net)
        if roots != {chain["clock"]}:
            problems.append(f"chain {index}: flops clocked from {sorted(roots)}, chain file says {chain['clock']}")
    return problems


def synchronizer_notes(netlist, chains):
    """First synchronizer stages that are not followed on their chain by their own second stage.

    Shift still works then, but the first stage drives a scan input besides its second stage.
    """
    following = {}
    for chain in chains:
        for flop, successor in zip(chain["flops"], chain["flops"][1:] + [chain["scan_out"]]):
            following[flop] = successor
    notes = []
    for name, (cell, pins) in sorted(netlist.cells.items()):
        if not is_scan_flop(cell):
            continue
        try:
            source, _, _ = netlist.trace_back(pins.get("D"), is_scan_flop)
        except CheckError:
            continue
        if source and re.fullmatch(r"u_\w+_sync\.stage\[0\]\S*", source) and following.get(source) != name:
            notes.append(f"{source} is followed by {following.get(source)}, not by its second stage {name}")
    return notes


# Stimulus

def shift_pattern(chain):
    """0011 repeated to fill the chain, then a marker that carries the chain number.

    The marker starts with five ones, a run that 0011 never has, so a chain longer or
    shorter than listed cannot line the pattern up with itself.
    """
    fill = ("0011" * (chain["length"] // 4 + 1))[:chain["length"]]
    marker = "111110" + format(chain["index"], "08b") + "0101001101"
    return fill + marker


def testbench(netlist, cycles, stimulus_file, response_file):
    connections = []
    declarations = []
    for direction, name, width in netlist.ports:
        vector = f"[{width - 1}:0] " if width else ""
        if name in ("clk_core", "clk_fabric"):
            connections.append(f"    .{name}(clock)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            value = "1'b1" if name in ("rst_core_n", "rst_fabric_n", "scan_en", "scan_mode", "ahb_hready") else "'0"
            declarations.append(f"  wire {vector}{name} = {value};")
            connections.append(f"    .{name}({name})")
        else:
            declarations.append(f"  wire {vector}{name};")
            connections.append(f"    .{name}({name})")
    return f"""// Generated by check/scan_shift.py
`timescale 1ns/10ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [16:0] scan_in;
  wire [16:0] scan_out;
  reg [16:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer response;
{chr(10).join(declarations)}

  {netlist.name} dut (
{("," + chr(10)).join(connections)}
  );

  // Scan input changes at the falling edge, scan_out is sampled just before the rising edge.
  initial begin
    $readmemb("{stimulus_file}", stimulus);
    response = $fopen("{response_file}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{SHIFT_PERIOD_NS / 2 - 1};
      $fwrite(response, "%b\\n", scan_out);
      #1 clock = 1'b1;
      #{SHIFT_PERIOD_NS / 2} clock = 1'b0;
    end
    $fclose(response);
    $display("shift done after %0d cycles", cycle);
    $finish;
  end
endmodule
"""


def run(command, log, timeout):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        tail = "".join(open(log).readlines()[-5:])
        raise CheckError(f"{command[0]} exited with {result.returncode}:\n{tail}")


# Check

def main():
    lines = ["# Scan shift simulation, written by check/scan_shift.py",
             f"netlist {NETLIST}", f"chains  {CHAINS}", ""]
    started = time.time()

    for path in (NETLIST, CHAINS):
        if not path.is_file():
            raise CheckError(f"missing input {path}")
    chains = read_chains(CHAINS)
    netlist = Netlist(NETLIST)
    if len(chains) != 17:
        raise CheckError(f"{len(chains)} chains in {CHAINS}, the design has 17")

    problems = check_structure(netlist, chains)
    lines.append(f"Structure: {len(netlist.cells)} cells, "
                 f"{sum(len(chain['flops']) for chain in chains)} scan flops on {len(chains)} chains, "
                 f"{len(problems)} problems")
    lines += [f"  {problem}" for problem in problems[:50]]
    if len(problems) > 50:
        lines.append(f"  ... {len(problems) - 50} more")
    notes = synchronizer_notes(netlist, chains) if not problems else []
    if notes:
        lines.append(f"Synchronizer order (reported, not checked): {len(notes)} first stages not followed by their second stage")
        lines += [f"  {note}" for note in notes]
    lines.append("")
    structure_time = time.time() - started

    # Stimulus and testbench
    patterns = [shift_pattern(chain) for chain in chains]
    cycles = max(chain["length"] + len(pattern) for chain, pattern in zip(chains, patterns)) + 1
    WORK_DIR.mkdir(parents=True, exist_ok=True)
    stimulus_file = WORK_DIR / "stimulus.mem"
    response_file = WORK_DIR / "response.txt"
    with open(stimulus_file, "w") as stimulus:
        for cycle in range(cycles):
            bits = [pattern[cycle] if cycle < len(pattern) else "0" for pattern in patterns]
            stimulus.write("".join(reversed(bits)) + "\n")
    tb_file = WORK_DIR / "scan_shift_tb.v"
    tb_file.write_text(testbench(netlist, cycles, stimulus_file, response_file))
    if response_file.exists():
        response_file.unlink()

    # Compile and shift
    models = cell_models(WORK_DIR / "models")
    compile_started = time.time()
    run(["iverilog", "-g2012", "-o", str(WORK_DIR / "scan_shift.vvp"), "-s", "scan_shift_tb",
         str(tb_file), str(NETLIST)] + [str(model) for model in models],
        WORK_DIR / "compile.log", SIM_TIMEOUT)
    simulate_started = time.time()
    run(["vvp", "-n", str(WORK_DIR / "scan_shift.vvp")], WORK_DIR / "simulate.log", SIM_TIMEOUT)
    finished = time.time()

    responses = response_file.read_text().split()
    if len(responses) != cycles or any(len(response) != 17 for response in responses):
        raise CheckError(f"{response_file}: {len(responses)} samples, expected {cycles}")

    # Compare
    lines.append(f"Shift: {cycles} cycles at {SHIFT_PERIOD_NS} ns, scan_en = 1, scan_mode = 1, resets released")
    lines.append("")
    lines.append("chain  clock        length  inversions  bits checked  mismatches  first mismatch  result")
    failing = 0
    for chain, pattern in zip(chains, patterns):
        index, length = chain["index"], chain["length"]
        invert = chain["inversions"] % 2
        mismatches = []
        for position, bit in enumerate(pattern):
            observed = responses[position + length][16 - index]
            expected = str(int(bit) ^ invert)
            if observed != expected:
                mismatches.append((position, expected, observed))
        if mismatches:
            failing += 1
            position, expected, observed = mismatches[0]
            first = f"bit {position}: {observed} not {expected}"
        else:
            first = "-"
        lines.append(f"{index:5d}  {chain['clock']:<10}  {length:6d}  {chain['inversions']:10d}  "
                     f"{len(pattern):12d}  {len(mismatches):10d}  {first:<14}  {'fail' if mismatches else 'pass'}")

    lines.append("")
    lines.append(f"Runtime: structure {structure_time:.0f} s, compile {simulate_started - compile_started:.0f} s, "
                 f"simulation {finished - simulate_started:.0f} s")
    return lines, len(problems), failing


if __name__ == "__main__":
    REPORT.parent.mkdir(parents=True, exist_ok=True)
    try:
        lines, problems, failing = main()
        result = "pass" if problems + failing == 0 else f"fail ({failing} of 17 chains, {problems} structural problems)"
    except Exception as error:
        message = str(error) if isinstance(error, CheckError) else f"{type(error).__name__}: {error}"
        lines, result = ["# Scan shift simulation, written by check/scan_shift.py"], f"error: {message}"
    lines.append("")
    lines.append(f"Result: {result}")
    REPORT.write_text("\n".join(lines) + "\n")
    print(f"scan_shift: {result.splitlines()[0]} (report {REPORT})")
    sys.exit(0 if result == "pass" else 1)
