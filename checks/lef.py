"""Masters of LEF files: class, area and pin directions."""

import glob
import os
import re


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.area = None
        self.outputs = set()
        self.inputs = set()


def read(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
                    if not match:
                        raise ValueError(f"{path}: cannot read '{line.strip()}'")
                    master.area = float(match.group(1)) * float(match.group(2))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] == "OUTPUT":
                        master.outputs.add(pin)
                    elif words[1] == "INPUT":
                        master.inputs.add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


def kit_cells():
    """The kit's standard-cell LEFs of every threshold voltage."""
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    paths = sorted(glob.glob(f"{home}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef"))
    paths = [path for path in paths if "_SRAM_" not in path]
    if len(paths) != 3:
        raise FileNotFoundError(f"expected the R, L and SL cell LEFs in {home}/platforms/asap7/lef, found {len(paths)}")
    return paths
