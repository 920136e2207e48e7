import argparse
import re
import sys

# a copy of a handed-off SDC with one clock's period shortened, on which the read-back check must fail
parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--clock", required=True)
parser.add_argument("--by", type=float, required=True, help="ps, in the file's own unit")
arguments = parser.parse_args()

with open(arguments.input) as file:
    text = file.read()
if not re.search(r"^set_units -time ps\b", text, re.MULTILINE):
    sys.exit(f"{arguments.input}: no time unit of ps")

pattern = re.compile(rf"^(create_clock -name {re.escape(arguments.clock)} -period )([\d.]+)", re.MULTILINE)
periods = pattern.findall(text)
if len(periods) != 1:
    sys.exit(f"{arguments.input}: {len(periods)} periods of {arguments.clock}, expected one")
period = float(periods[0][1])
text = pattern.sub(lambda match: f"{match.group(1)}{period - arguments.by:.4f}", text)

with open(arguments.output, "w") as file:
    file.write(text)
print(f"{arguments.output}: {arguments.clock} period {period:g} ps shortened to {period - arguments.by:g} ps")
