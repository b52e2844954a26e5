"""Runs the simulator on generated benches and cell models made from Liberty."""

import json
import os
import re
import shlex
import subprocess

# Our clock-gate model, since Liberty gives the cell no function. The latch opens while CLK is low.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class SimulationError(Exception):
    pass


def cell_models(liberty, masters, path, log):
    """Writes models of the given masters, from Liberty functions, to path."""
    script = "read_liberty -ignore_miss_func -ignore_miss_dir " + " ".join(liberty) + "; write_verilog -noattr -"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=300)
    with open(log, "w") as handle:
        handle.write(result.stderr)
    if result.returncode != 0:
        raise SimulationError(f"cell models from Liberty failed, see {log}")
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\n", result.stdout, re.M | re.S):
        modules[match.group(1)] = match.group()
    text = []
    for master in sorted(masters):
        if master.startswith("ICG"):
            text.append(CLOCK_GATE.format(name=master))
        elif master in modules:
            text.append(modules[master])
        else:
            raise SimulationError(f"no model for {master} in the Liberty files")
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def run(command, files, log, timeout):
    """Runs the simulator and returns its exit status and output lines."""
    arguments = shlex.split(command) + list(files)
    try:
        result = subprocess.run(arguments, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"simulation ran past {timeout} s")
    except OSError as error:
        raise SimulationError(f"cannot start the simulator: {error}")
    with open(log, "w") as handle:
        handle.write(" ".join(arguments) + "\n" + result.stdout + result.stderr)
    return result.returncode, (result.stdout + result.stderr).splitlines()


def run_workload(name, design_path, models, probes, command, work, timeout):
    """Runs a design file's plain workload run with the given probe files beside its bench, and returns
    the log's path and the output lines. The run must end on BENCH PASS."""
    design = json.load(open(design_path))
    bench = design["bench"]
    runs = [run for run in bench["plusargs"] if run.split()[:2] == ["+test=workload", "+case=workload"]]
    if len(runs) != 1:
        raise SimulationError(f"{design_path} lists {len(runs)} plain workload runs, not one")
    files = design["files"] + models + bench["files"] + probes
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise SimulationError("missing " + ", ".join(missing))
    log = os.path.join(work, f"{name}.log")
    status, lines = run(command, files + runs[0].split(), log, timeout)
    verdict = [line for line in lines if line.startswith("BENCH ")]
    if status != 0 or verdict[-1:] != ["BENCH PASS"]:
        raise SimulationError(f"{name}: exit {status}, bench verdict "
                              f"{verdict[-1] if verdict else 'missing'}, see {log}")
    return log, lines
