import argparse
import re
import sys

# The kit's models have no delay, and a gated clock reaches its flops a few evaluation steps after the
# ungated clock. Without a clock-to-output delay a flop behind a clock gate would sample its neighbour's
# new value, so every flop output in the simulation copy passes through a 100 ps delay.
DELAY_NS = 0.1

HEADER = re.compile(r"^module\b.*?\);\n", re.DOTALL | re.MULTILINE)
FLOP = re.compile(r"^\s*(?:SDF|DFF)\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
OUTPUT = re.compile(r"\.QN?\(([^()]*)\)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

count = 0
result = []
for module in re.split(r"(?<=\bendmodule\b)", text):
    wires = []
    assigns = []
    pieces = []
    done = 0

    # OUTPUT NETS
    for flop in FLOP.finditer(module):
        output = OUTPUT.search(module, flop.start(2), flop.end(2))
        # An unused spare flop has its output open, which the netlist leaves out
        if output is None and flop.group(1).lstrip("\\").startswith("spare_"):
            continue
        if output is None:
            sys.exit(f"{arguments.netlist}: flop {flop.group(1)} has no Q or QN pin")
        if not output.group(1).strip():
            continue
        count += 1
        raw = f"flop_output_{count}"
        wires.append(f" wire {raw};\n")
        assigns.append(f" assign #({DELAY_NS}) {output.group(1)} = {raw};\n")
        pieces.append(module[done:output.start(1)] + raw)
        done = output.end(1)
    pieces.append(module[done:])
    module = "".join(pieces)

    # NEW NETS AND DELAYS
    if wires:
        body = HEADER.search(module).end()
        end = module.rindex("endmodule")
        module = module[:body] + "".join(wires) + module[body:end] + "".join(assigns) + module[end:]
    result.append(module)

if count == 0:
    sys.exit(f"{arguments.netlist}: no flops found")

with open(arguments.output, "w") as output:
    output.write("".join(result))
print(f"{arguments.netlist}: {count} flop outputs delayed by {DELAY_NS} ns")
