"""Write zero-delay copies of the kit's cell models for Icarus into a build folder.

The kit's models take every input through a delayed_* net that the timing checks in their
specify blocks drive. In Icarus those nets then lag the clock within a time step, and a
clock gate can miss an enable that falls on the same edge. Each copy drops the specify
blocks and ties the delayed nets to the inputs. An _SL copy of each library serves the
SLVT cells and an _L copy the LVT cells, since the kit ships models for its RVT cells only.
The physical cells (taps, fillers, decaps) get the same copies.
"""
import os
import re
import sys
from pathlib import Path

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
for source in sorted(folder.glob("asap7sc7p5t_*.v")):
    text = re.sub(r"\n\s*specify\b.*?\bendspecify", "\n", source.read_text(), flags=re.S)
    lines = []
    for line in text.splitlines():
        lines.append(line)
        declared = re.match(r"\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", line)
        if declared:
            # The scan flops' delayed_*__bar nets are driven by gates inside the model.
            for name in re.split(r"\s*,\s*", declared.group(1)):
                if not name.endswith("__bar"):
                    lines.append(f"\tassign {name} = {name[len('delayed_'):]};")
    text = "\n".join(lines) + "\n"
    (out / source.name).write_text(text)
    for flavor in ("L", "SL"):
        (out / f"{source.stem}_{flavor}.v").write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))

# taps, fillers and decaps
physical = (folder / "empty.v").read_text()
for flavor in ("R", "L", "SL"):
    (out / f"physical_cells_{flavor}.v").write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", physical))
