import argparse
import os
import re
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Prove a placed netlist equal to the RTL.")
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--stages", help="synthesis stages, which guide the search")
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE, an input held in the comparison")
parser.add_argument("--inserted-output", action="append", default=[], help="an output that layout rewired")
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--budget", type=int, default=1800, help="wall time in seconds")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("rtl", nargs="+")
args = parser.parse_args()

# WORK FOLDER
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level below.
work = os.path.realpath(args.work)
inputs = os.path.join(work, "in")
shutil.rmtree(work, ignore_errors=True)
os.makedirs(inputs)

# REFERENCE
# The inserted outputs are left out, since the RTL ties them and layout
# drives them from the scan chains.
reference = os.path.join(inputs, "ref.v")
command = ["gatesyn", "ref", "--top", args.top, "-o", reference,
           "--findings", os.path.join(inputs, "findings.txt")]
for lib in args.lib:
    command += ["--lib", lib]
for port in args.inserted_output:
    command += ["--remove-port", port]
command += args.rtl
with open(os.path.join(work, "ref.log"), "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0 or not os.path.exists(reference):
        sys.exit(f"equivalence: no reference for {args.top}, see {work}/ref.log")

# NETLIST COPY
# Each inserted output becomes an internal wire of the same width.
with open(args.netlist) as source:
    netlist = source.read()
header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", netlist, re.S)
if not header:
    sys.exit(f"equivalence: no module {args.top} in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port not in args.inserted_output]
netlist = netlist[:header.start(1)] + ",\n    ".join(kept) + netlist[header.end(1):]
for port in args.inserted_output:
    netlist, count = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                             r"\1wire\2 " + port + ";", netlist, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equivalence: {args.netlist} has no output {port}")
with open(os.path.join(inputs, "net.v"), "w") as copy:
    copy.write(netlist)

hints = []
if args.stages and os.path.isdir(args.stages):
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))
    hints = ["in/stages"]

# JOB
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"

held = dict(item.split("=", 1) for item in args.hold)
job = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(args.lib)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {quoted(args.clock)}",
]
if len(args.clock) > 1:
    job.append("control_rule: off")
if held:
    job.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}")
if hints:
    job.append(f"hints: {quoted(hints)}")
job += [
    f"threads: {args.threads}",
    f"budget_wall_s: {args.budget}",
    "report_json: 'report.json'",
    "log_file: 'log.txt'",
]
with open(os.path.join(work, "job.yaml"), "w") as job_file:
    job_file.write("\n".join(job) + "\n")

# PROOF
# Only exit 0 is a proof. A real difference can also end as 2, no answer.
start = time.time()
with open(os.path.join(work, "run.log"), "w") as log:
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
seconds = time.time() - start
verdict = "no verdict"
with open(os.path.join(work, "run.log")) as log:
    for line in log:
        if "Verdict:" in line:
            verdict = line.split("Verdict:", 1)[1].strip()
print(f"equivalence of {args.top}: {verdict}")
print(f"equivalence of {args.top}: exit {result.returncode} after {seconds:.0f} s")
sys.exit(0 if result.returncode == 0 else 1)
