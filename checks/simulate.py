"""Runs the simulator on generated benches and cell models made from Liberty."""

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
