import gzip
import json
import os
import re
import subprocess
import sys
from pathlib import Path
from string import Template

THREADS = 4
BUDGET_S = 1800
SCAN_OUTPUT = "scan_out"
SCAN_INPUT = "scan_in"


def fail(message):
    print(f"equivalence: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def run(command, **options):
    print("+", " ".join(str(word) for word in command), flush=True)
    return subprocess.run([str(word) for word in command], **options)


level = os.environ["LEVEL"]
netlist = Path(os.environ["NETLIST"])
hints = Path(os.environ["HINTS"]).resolve()
rtl_files = os.environ["RTL_FILES"].split()
boxes = os.environ.get("BLACKBOXES", "").split()
macro_libs = os.environ.get("MACRO_LIBS_SS", "").split()
clock_sdc = Path(os.environ["CLOCK_SDC"])

# The checker refuses paths through a link and inputs in its own folder.
work = Path(os.environ["STAGE_DIR"]).resolve()
inputs = work / "in"
inputs.mkdir(parents=True, exist_ok=True)

for path in [netlist, clock_sdc, *rtl_files, *macro_libs]:
    if not Path(path).is_file():
        fail(f"{path} is missing")
if not hints.is_dir():
    fail(f"{hints} is missing")

# LIBRARIES
kit = run(["tclsh"], input="source flow/common/kit.tcl\nputs [kit_liberty SS]\n",
          capture_output=True, text=True)
if kit.returncode != 0 or not kit.stdout.split():
    fail(f"no kit libraries: {kit.stderr.strip()}")
libraries = kit.stdout.split()

# A black box is compared at its pins, so its timing view stays out.
for lib in macro_libs:
    text = read_text(lib)
    if not any(re.search(rf'\bcell\s*\(\s*"?{re.escape(box)}"?\s*\)', text) for box in boxes):
        libraries.append(lib)
libraries = [str(Path(lib).resolve()) for lib in libraries]

# CLOCKS
clocks = re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?(\w+)\}?\s*\]",
                    clock_sdc.read_text(), re.MULTILINE)
if not clocks:
    fail(f"no clock in {clock_sdc}")

# REFERENCE
reference = inputs / "reference.v"
command = ["gatesyn", "ref", "--top", level, "--threads", THREADS,
           "--findings", inputs / "findings.txt", "--remove-port", SCAN_OUTPUT, "-o", reference]
for lib in libraries:
    command += ["--lib", lib]
for box in boxes:
    command += ["--blackbox", box]
if run(command + rtl_files).returncode != 0 or not reference.is_file():
    fail("the reference was not written")

notable = [line for line in (inputs / "findings.txt").read_text().splitlines()
           if line.split(" ", 1)[0] not in {"wire", "module", "file", "memory", "box", "warning"}]
for line in notable:
    print(f"reference finding: {line}")

# NETLIST COPY
# The scan outputs leave both designs, since the RTL ties them low.
text = netlist.read_text()
header = re.search(rf"\bmodule\s+{re.escape(level)}\s*\((.*?)\);", text, re.DOTALL)
if not header:
    fail(f"no module {level} in {netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
if SCAN_OUTPUT not in ports:
    fail(f"{netlist} has no port {SCAN_OUTPUT}")
ports.remove(SCAN_OUTPUT)
body = text[header.end():]
body, found = re.subn(rf"(\n\s*)output(\s+\[\d+:\d+\])?\s+{SCAN_OUTPUT}\s*;",
                      rf"\1wire\2 {SCAN_OUTPUT};", body, count=1)
if found != 1:
    fail(f"no declaration of {SCAN_OUTPUT} in {netlist}")
text = text[:header.start()] + f"module {level} (" + ",\n    ".join(ports) + ");" + body

# The RTL ties the chain inputs of a black box low and the layout stitches
# them, so the copy ties them low again. Each box's own check shows that
# they are not read while scan_en is low.
box_text = (inputs / "reference.v.boxes").read_text()
tied = 0
for box in boxes:
    width = re.search(rf"module\s+{re.escape(box)}\b.*?input\s*(?:\[(\d+):(\d+)\])?\s*{SCAN_INPUT}\s*;",
                      box_text, re.DOTALL)
    if not width:
        continue
    bits = abs(int(width.group(1) or 0) - int(width.group(2) or 0)) + 1

    def tie(instance):
        return re.sub(rf"\.{SCAN_INPUT}\((\{{[^}}]*\}}|[^()]*)\)",
                      f".{SCAN_INPUT}({bits}'b{'0' * bits})", instance.group(0))

    text, count = re.subn(rf"\n\s*{re.escape(box)}\s+[^;]*;", tie, text)
    tied += count
(inputs / "netlist.v").write_text(text)
unconnected = len(re.findall(r"\n\s*\S+\s+\S+\s*\(\s*\)\s*;", text))
print(f"netlist copy: {SCAN_OUTPUT} removed, {SCAN_INPUT} tied low on {tied} box instances, "
      f"{unconnected} instances without pins")

# JOB
template = Template((Path(__file__).parent / "equiv_job.yaml").read_text())
(work / "job.yaml").write_text(template.substitute(
    top=level,
    libraries=", ".join(f"'{lib}'" for lib in libraries),
    clocks=", ".join(clocks),
    control_rule="off" if len(clocks) > 1 else "on",
    hints=hints,
    threads=THREADS,
    budget=BUDGET_S))

# CHECK
# Exit 0 alone is a proof. A time-out, a refusal or no answer all fail.
report = work / "report.json"
report.unlink(missing_ok=True)
try:
    with open(work / "eqcheck.out", "w") as out:
        checker = run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=out,
                      stderr=subprocess.STDOUT, timeout=BUDGET_S + 300)
except subprocess.TimeoutExpired:
    fail(f"no answer within {BUDGET_S + 300} s")
for line in (work / "eqcheck.out").read_text().splitlines():
    if "Verdict:" in line:
        print(line.split("Verdict:", 1)[1].strip())
if not report.is_file():
    fail(f"no report, exit {checker.returncode}")
result = json.loads(report.read_text())
counted = result.get("counted", {})
with open(work / "summary.txt", "w") as out:
    print(f"{'verdict':<16} {result.get('verdict')}", file=out)
    print(f"{'exit':<16} {checker.returncode}", file=out)
    print(f"{'wall_s':<16} {result.get('resources', {}).get('wall_s', 0):.1f}", file=out)
    print(f"{'outputs':<16} {counted.get('outputs_compared')}", file=out)
    print(f"{'box_pins':<16} {counted.get('box_pins_compared')}", file=out)
    print(f"{'registers':<16} {' '.join(map(str, counted.get('stores', [])))}", file=out)
    print(f"{'dropped':<16} {' '.join(map(str, counted.get('instances_dropped', [])))}", file=out)
if checker.returncode != 0 or result.get("verdict") != "EQUIVALENT":
    fail(f"{result.get('verdict')} (exit {checker.returncode}), see {work / 'eqcheck.log'}")

# Only cells without pins, such as taps, may be left out of the netlist.
dropped = counted.get("instances_dropped", [None, None])[1]
if dropped != unconnected:
    fail(f"{dropped} instances of the netlist were left out, {unconnected} have no pins")
print(f"{level}: the netlist equals the RTL")
