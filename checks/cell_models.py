import re
from pathlib import Path

from layout import CheckError

# Registers and latches update 10 ps after their edge while clock buffers and
# gates have no delay, so a zero-delay clock tree can never race the data.
SEQUENTIAL = [
    (r"^SDFHx\d", "(QN, D, SE, SI, CLK)", "output reg QN; input D, SE, SI, CLK;",
     "always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);"),
    (r"^SDFLx\d", "(QN, D, SE, SI, CLK)", "output reg QN; input D, SE, SI, CLK;",
     "always @(negedge CLK) QN <= #0.01 ~(SE ? SI : D);"),
    (r"^DFFHQNx\d", "(QN, D, CLK)", "output reg QN; input D, CLK;",
     "always @(posedge CLK) QN <= #0.01 ~D;"),
    (r"^DFFLQNx\d", "(QN, D, CLK)", "output reg QN; input D, CLK;",
     "always @(negedge CLK) QN <= #0.01 ~D;"),
    (r"^DFFHQx\d", "(Q, D, CLK)", "output reg Q; input D, CLK;",
     "always @(posedge CLK) Q <= #0.01 D;"),
    (r"^DFFLQx\d", "(Q, D, CLK)", "output reg Q; input D, CLK;",
     "always @(negedge CLK) Q <= #0.01 D;"),
    (r"^DLLx\d", "(Q, D, CLK)", "output reg Q; input D, CLK;",
     "always @(CLK or D) if (!CLK) Q <= #0.01 D;"),
    (r"^DHLx\d", "(Q, D, CLK)", "output reg Q; input D, CLK;",
     "always @(CLK or D) if (CLK) Q <= #0.01 D;"),
    (r"^ICGx", "(GCLK, ENA, SE, CLK)", "output GCLK; input ENA, SE, CLK; reg enable;",
     "always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;"),
]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLCELL)")


def kit_modules(kit_folder):
    """Module texts of the kit's combinational models, by name with the RVT suffix taken off."""
    modules = {}
    for path in sorted(Path(kit_folder).glob("asap7sc7p5t_*_RVT_*.v")):
        if "_SEQ_" in path.name:
            continue
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    return modules


def write_models(masters, kit_folder, path):
    """Write models for every kit cell in masters; macros and unknown names are returned."""
    kit = None
    lines = ["`timescale 1ns/1ps", ""]
    others = []
    for master in sorted(masters):
        cell = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", master)
        if not cell:
            others.append(master)
            continue
        base = cell.group(1)
        if PHYSICAL.match(base):
            lines.append(f"module {master};\nendmodule\n")
            continue
        for pattern, ports, declarations, body in SEQUENTIAL:
            if re.match(pattern, base):
                lines.append(f"module {master} {ports};\n  {declarations}\n  {body}\nendmodule\n")
                break
        else:
            if kit is None:
                kit = kit_modules(kit_folder)
            if base not in kit:
                raise CheckError(f"no model of {master}")
            text = kit[base].replace(f"{base}_ASAP7_75t_R", master)
            text = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", text, flags=re.M | re.S)
            if re.search(r"\baltos_", text):
                raise CheckError(f"the kit model of {master} is sequential")
            lines.append(text + "\n")
    Path(path).write_text("\n".join(lines))
    return others
