# Four-state reset simulation of the gate-level netlist: no control output may stay unknown

import os
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, Netlist, cell_models, run  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BUILD_DIR = Path(os.environ.get("BUILD_DIR", ROOT / "build/raycaster"))
NETLIST = Path(os.environ.get("NETLIST", BUILD_DIR / "6_final.v"))
WORK_DIR = Path(os.environ.get("WORK_DIR", ROOT / "build/simchecks/reset_xprop")).absolute()
REPORT = Path(os.environ.get("REPORT", BUILD_DIR / "checks/reset_xprop.rpt"))
SIM_TIMEOUT = int(os.environ.get("SIM_TIMEOUT", "600"))

CONTROL_OUTPUTS = ["ray_ready", "hit_valid", "axi_arvalid", "axi_rready", "ahb_hreadyout", "ahb_hresp"]

# Times in ns. The resets are held for 16 core and 8 fabric cycles and released off the
# clock edges. The first sample waits 16 fabric cycles for the synchronizers, the second
# another 100 idle core cycles.
CORE_PERIOD = 1.0
FABRIC_PERIOD = 2.0
RESET_RELEASE = 16.3
CHECKS = {"released": RESET_RELEASE + 16 * FABRIC_PERIOD, "idle": RESET_RELEASE + 16 * FABRIC_PERIOD + 100 * CORE_PERIOD}


def testbench(netlist, response_file):
    declarations = []
    connections = []
    outputs = []
    for direction, name, width in netlist.ports:
        vector = f"[{width - 1}:0] " if width else ""
        if name in ("clk_core", "clk_fabric", "rst_core_n", "rst_fabric_n"):
            connections.append(f"    .{name}({name})")
            continue
        if direction == "input":
            value = "1'b1" if name == "ahb_hready" else "'0"
            declarations.append(f"  wire {vector}{name} = {value};")
        else:
            declarations.append(f"  wire {vector}{name};")
            outputs.append(name)
        connections.append(f"    .{name}({name})")

    samples = []
    previous = 0.0
    for number, (point, at) in enumerate(CHECKS.items()):
        samples.append(f"    #{at - previous:.3f};")
        samples += [f'    $fwrite(response, "{point} {name} %b\\n", {name});' for name in outputs]
        if number == 0:
            samples.append("    watching = 1'b1;")
        previous = at
    controls = ", ".join(CONTROL_OUTPUTS)

    return f"""`timescale 1ns/1ps
module reset_xprop_tb;
  reg clk_core = 1'b0;
  reg clk_fabric = 1'b0;
  reg rst_core_n;
  reg rst_fabric_n;
  reg watching = 1'b0;
  integer response;
{chr(10).join(declarations)}

  {netlist.name} dut (
{("," + chr(10)).join(connections)}
  );

  always #{CORE_PERIOD / 2} clk_core = ~clk_core;
  always #{FABRIC_PERIOD / 2} clk_fabric = ~clk_fabric;

  initial begin
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #{RESET_RELEASE};
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
  end

  // Control outputs turning unknown between the samples
  // The reduction XOR stands in for $isunknown, which Icarus 13 still reports true here
  // in the time step where the last unknown bit returns to 0.
  always @({controls.replace(", ", " or ")})
    if (watching && (^{{{controls}}}) === 1'bx)
      $fwrite(response, "between %0.3f %b\\n", $realtime, {{{controls}}});

  initial begin
    response = $fopen("{response_file}", "w");
{chr(10).join(samples)}
    $fclose(response);
    $display("reset_xprop done at %0.3f ns", $realtime);
    $finish;
  end
endmodule
"""


def main():
    lines = ["# Four-state reset simulation, written by check/reset_xprop.py", f"netlist {NETLIST}", ""]
    started = time.time()
    if not NETLIST.is_file():
        raise CheckError(f"missing input {NETLIST}")
    netlist = Netlist(NETLIST)
    ports = {name: (direction, width) for direction, name, width in netlist.ports}
    missing = [name for name in CONTROL_OUTPUTS if ports.get(name, ("",))[0] != "output"]
    if missing:
        raise CheckError(f"control outputs missing from the netlist: {', '.join(missing)}")

    WORK_DIR.mkdir(parents=True, exist_ok=True)
    response_file = WORK_DIR / "response.txt"
    if response_file.exists():
        response_file.unlink()
    tb_file = WORK_DIR / "reset_xprop_tb.v"
    tb_file.write_text(testbench(netlist, response_file))
    models = cell_models(WORK_DIR / "models")

    compile_started = time.time()
    run(["iverilog", "-g2012", "-o", str(WORK_DIR / "reset_xprop.vvp"), "-s", "reset_xprop_tb",
         str(tb_file), str(NETLIST)] + [str(model) for model in models],
        WORK_DIR / "compile.log", SIM_TIMEOUT)
    simulate_started = time.time()
    run(["vvp", "-n", str(WORK_DIR / "reset_xprop.vvp")], WORK_DIR / "simulate.log", SIM_TIMEOUT)
    finished = time.time()

    values = {}
    between = []
    for line in response_file.read_text().splitlines():
        event = re.fullmatch(r"between ([\d.]+) ([01xz]+)", line)
        if event:
            between.append((float(event.group(1)), event.group(2)))
            continue
        match = re.fullmatch(r"(\w+) (\w+) ([01xz]+)", line)
        if not match:
            raise CheckError(f"{response_file}: unparsed line: {line[:80]}")
        point, name, bits = match.groups()
        values[(point, name)] = bits
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    for point in CHECKS:
        for name in outputs:
            if (point, name) not in values:
                raise CheckError(f"{response_file}: no value of {name} at {point}")

    lines.append(f"Stimulus: clk_core {CORE_PERIOD:g} ns, clk_fabric {FABRIC_PERIOD:g} ns, every flop and SRAM word "
                 f"unknown at start, resets asserted from 0 to {RESET_RELEASE} ns, scan_en = scan_mode = 0, "
                 f"inputs idle (valid signals 0, ahb_hsel 0, ahb_hready 1)")
    lines.append("")
    lines.append("Control outputs")
    lines.append("")
    header = "output          " + "".join(f"{point + f' ({CHECKS[point]:g} ns)':>24}" for point in CHECKS)
    lines.append(header)
    unknown = 0
    for name in CONTROL_OUTPUTS:
        cells = []
        for point in CHECKS:
            bits = values[(point, name)]
            if re.search(r"[xz]", bits):
                unknown += 1
                cells.append(f"{bits} (unknown)")
            else:
                cells.append(bits)
        lines.append(f"{name:<16}" + "".join(f"{cell:>24}" for cell in cells))
    lines.append("")
    first, last = CHECKS.values()
    lines.append(f"Control outputs turning unknown between {first:g} and {last:g} ns: {len(between)}")
    for at, bits in between[:20]:
        lines.append(f"  {at:.3f} ns: {', '.join(f'{name} {bit}' for name, bit in zip(CONTROL_OUTPUTS, bits))}")
    unknown += len(between)
    lines.append("")

    lines.append("Other outputs with unknown bits (reported, not checked)")
    lines.append("")
    lines.append(f"{'output':<16}{'width':>6}" + "".join(f"{point:>16}" for point in CHECKS))
    for name in outputs:
        if name in CONTROL_OUTPUTS:
            continue
        counts = [len(re.findall(r"[xz]", values[(point, name)])) for point in CHECKS]
        if any(counts):
            width = len(values[('released', name)])
            lines.append(f"{name:<16}{width:>6}" + "".join(f"{count:>16}" for count in counts))
    lines.append("")
    lines.append(f"Runtime: netlist read {compile_started - started:.0f} s, compile {simulate_started - compile_started:.0f} s, "
                 f"simulation {finished - simulate_started:.0f} s")
    return lines, unknown


if __name__ == "__main__":
    REPORT.parent.mkdir(parents=True, exist_ok=True)
    try:
        lines, unknown = main()
        result = "pass" if unknown == 0 else f"fail ({unknown} unknown control output samples)"
    except Exception as error:
        message = str(error) if isinstance(error, CheckError) else f"{type(error).__name__}: {error}"
        lines, result = ["# Four-state reset simulation, written by check/reset_xprop.py"], f"error: {message}"
    lines.append("")
    lines.append(f"Result: {result}")
    REPORT.write_text("\n".join(lines) + "\n")
    print(f"reset_xprop: {result.splitlines()[0]} (report {REPORT})")
    sys.exit(0 if result == "pass" else 1)
