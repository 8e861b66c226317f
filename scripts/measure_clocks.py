# Clock tree measurement

import argparse
import csv
import json
import os
import statistics
import sys

import odb
from openroad import Design, Tech, Timing

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LIBERTY = [
    "asap7sc7p5t_AO_{flavor}_{process}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{flavor}_{process}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{flavor}_{process}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{flavor}_{process}_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{flavor}_{process}_nldm_211120.lib.gz",
]
PROCESS = {"slow": "SS", "fast": "FF"}
FLAVORS = ["LVT", "RVT", "SLVT"]
MACRO_LIBERTY = "fakeram_32x46.lib"
CLOCK_GATE_PREFIX = "ICG"
KINDS = {"flops": "flops", "macros": "macros", "clock_gates": "clock gates"}


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} measure_result")
    result = design.evalTclString("set measure_result")
    if status != "0":
        fail(f"{command.split()[0]}: {result}")
    return result


def tcl_names(command):
    return [name for name in tcl(f'join [lmap object [{command}] {{get_full_name $object}}] "\\n"').split("\n") if name]


def register_pins(options):
    return {int(word) for word in tcl(f"lmap pin [all_registers {options} -clock_pins] {{[sta::sta_to_db_pin $pin] getId}}").split()}


def pin_name(iterm):
    return design.getITermName(iterm).replace("\\", "")


def liberty_files(corner):
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    files = [os.path.join(folder, pattern.format(flavor=flavor, process=PROCESS[corner]))
             for flavor in FLAVORS for pattern in LIBERTY]
    return files + [os.path.join(folder, MACRO_LIBERTY)]


def has_liberty(master):
    if master.getName() not in linked:
        linked[master.getName()] = tcl(f"llength [get_lib_cells -quiet */{master.getName()}]") != "0"
    return linked[master.getName()]


def outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def drives_loads(inst):
    return any(net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()) for net in outputs(inst))


def walk(net, registers):
    sinks = []
    tree = {"buffers": set(), "inverters": set(), "dummy_loads": set()}
    others = []
    queue = [(net, 0, 0)]
    seen = set()
    while queue:
        net, buffers, inverters = queue.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            name = pin_name(iterm)
            if iterm.getId() in registers:
                kind = "macros" if master.isBlock() else "flops"
                sinks.append({"kind": kind, "pin": name, "iterm": iterm, "buffers": buffers, "inverters": inverters})
            elif not has_liberty(master):
                others.append(name)
            elif master.getName().startswith(CLOCK_GATE_PREFIX):
                sinks.append({"kind": "clock_gates", "pin": name, "iterm": iterm, "buffers": buffers, "inverters": inverters})
                queue += [(output, buffers, inverters) for output in outputs(inst)]
            elif (design.isBuffer(master) or design.isInverter(master)) and not drives_loads(inst):
                tree["dummy_loads"].add(inst.getName())
            elif design.isBuffer(master):
                tree["buffers"].add(inst.getName())
                queue += [(output, buffers + 1, inverters) for output in outputs(inst)]
            elif design.isInverter(master):
                tree["inverters"].add(inst.getName())
                queue += [(output, buffers, inverters + 1) for output in outputs(inst)]
            else:
                others.append(name)
    return sinks, tree, others


parser = argparse.ArgumentParser(description="Clock skew and insertion delay at the registers, one corner per run")
parser.add_argument("--odb", required=True, help="database after clock tree synthesis")
parser.add_argument("--sdc", required=True)
parser.add_argument("--spef", help="extracted parasitics; without it, wires are estimated from placement")
parser.add_argument("--corner", required=True, choices=sorted(PROCESS))
parser.add_argument("--out", required=True, help="folder for clocks_CORNER.json and clock_pins_CORNER.csv")
args = parser.parse_args()

summary_path = os.path.join(args.out, f"clocks_{args.corner}.json")
pins_path = os.path.join(args.out, f"clock_pins_{args.corner}.csv")
for path in (summary_path, pins_path):
    if os.path.exists(path):
        os.remove(path)

# Check the inputs
libraries = liberty_files(args.corner)
inputs = [args.odb, args.sdc] + ([args.spef] if args.spef else []) + libraries
inputs.append(os.path.join(PLATFORM, "setRC.tcl"))
missing = [path for path in inputs if not os.path.isfile(path)]
if missing:
    fail("missing input: " + ", ".join(missing))

tech = Tech()
design = Design(tech)
linked = {}

# Read the corner's Liberty and the database
print(f"reading {len(libraries)} Liberty files of the {args.corner} corner", flush=True)
tcl(f"source {PLATFORM}/liberty_suppressions.tcl")
for path in libraries:
    tcl(f"read_liberty {path}")
print(f"reading {args.odb}", flush=True)
tcl(f"read_db {args.odb}")
block = design.getBlock()
if block is None:
    fail(f"{args.odb} holds no design")

# Read the constraints with propagated clocks
# The placement estimate skips the nets of ideal clocks, so the clocks are
# propagated before any parasitics are estimated.
print(f"reading {args.sdc}", flush=True)
tcl(f"read_sdc {args.sdc}")
tcl("set_propagated_clock [all_clocks]")

# Drop the on-chip variation derates, so that the figures are the tree's own delays at this corner
tcl("unset_timing_derate")

# Load the wire parasitics
tcl(f"source {PLATFORM}/setRC.tcl")
if args.spef:
    print(f"reading {args.spef}", flush=True)
    tcl(f"read_spef {args.spef}")
    parasitics = os.path.abspath(args.spef)
else:
    print("estimating wire parasitics from placement", flush=True)
    tcl("estimate_parasitics -placement")
    parasitics = "placement estimate"

# Measure each clock
timing = Timing(design)
clocks = tcl_names("all_clocks")
if not clocks:
    fail(f"{args.sdc} defines no clock")
failures = []
results = {}
rows = []
owner = {}
for clock in clocks:
    print(f"tracing {clock}", flush=True)
    registers = register_pins(f"-clock {{{clock}}}")
    if not registers:
        fail(f"{clock} reaches no registers")
    falling = register_pins(f"-fall_clock {{{clock}}}")
    latches = register_pins(f"-clock {{{clock}}} -level_sensitive")
    if falling or latches:
        fail(f"{clock} clocks {len(falling)} falling-edge and {len(latches)} level-sensitive registers, which this measurement does not cover")
    for pin_id in registers:
        if pin_id in owner:
            fail(f"{pin_name(odb.dbITerm.getITerm(block, pin_id))} is clocked by both {owner[pin_id]} and {clock}")
        owner[pin_id] = clock

    # Trace the tree from the clock source
    waveform = [float(edge) for edge in tcl(f"[get_clocks {{{clock}}}] waveform").split()]
    sinks, tree, others = [], {"buffers": set(), "inverters": set(), "dummy_loads": set()}, []
    for source in tcl_names(f"get_property [get_clocks {{{clock}}}] sources"):
        terminal = block.findBTerm(source) or block.findITerm(source)
        if terminal is None or terminal.getNet() is None:
            fail(f"source {source} of {clock} drives no net")
        found, cells, loads = walk(terminal.getNet(), registers)
        sinks += found
        others += loads
        for group in tree:
            tree[group] |= cells[group]
    unreached = registers - {sink["iterm"].getId() for sink in sinks if sink["kind"] != "clock_gates"}
    if unreached:
        example = pin_name(odb.dbITerm.getITerm(block, min(unreached)))
        fail(f"{len(unreached)} register clock pins of {clock} are reached through cells other than buffers, inverters and clock gates, for example {example}")

    # Measure the latency of the rising edge at each pin
    # An odd count of inverters turns the source's falling edge into the rising edge at the pin.
    for sink in sinks:
        arrival = timing.getPinArrival(sink["iterm"], Timing.Rise, Timing.Max)
        if timing.isTimeInf(arrival):
            fail(f"no clock arrival at {sink['pin']}")
        sink["latency"] = (arrival - waveform[sink["inverters"] % 2]) * 1e12
        rows.append([clock, sink["kind"], sink["pin"], sink["buffers"] + sink["inverters"], f"{sink['latency']:.2f}"])

    # Summarize by kind of sink
    entry = {
        "period_ps": float(tcl(f"get_property [get_clocks {{{clock}}}] period")),
        "tree_buffers": len(tree["buffers"]),
        "tree_inverters": len(tree["inverters"]),
        "dummy_loads": len(tree["dummy_loads"]),
        "other_loads": len(others),
    }
    for kind in KINDS:
        latencies = [sink["latency"] for sink in sinks if sink["kind"] == kind]
        entry[kind] = {"pins": len(latencies)}
        if latencies:
            entry[kind].update(min=round(min(latencies), 2), mean=round(statistics.fmean(latencies), 2), max=round(max(latencies), 2))
    flops = [sink for sink in sinks if sink["kind"] == "flops"]
    levels = [sink["buffers"] + sink["inverters"] for sink in flops]
    latencies = [sink["latency"] for sink in flops]
    entry["levels"] = [min(levels), max(levels)] if flops else []
    entry["skew"] = round(max(latencies) - min(latencies), 2) if flops else None
    results[clock] = entry

    # Check that a tree was built
    if not flops:
        failures.append(f"{clock} reaches no flops")
        continue
    bare = [sink["pin"] for sink in sinks if sink["kind"] != "clock_gates" and sink["buffers"] + sink["inverters"] == 0]
    if bare:
        failures.append(f"{len(bare)} of {len(registers)} register clock pins of {clock} have no buffer between the source and the pin, so no clock tree is built")
    if entry["skew"] < 0.1:
        failures.append(f"every flop of {clock} sees the same arrival, so the clock is ideal")

# Report the table
print()
print(f"corner {args.corner}, parasitics: {parasitics}, derates removed, rising edge, latest arrival")
print(f"{'clock':<12} {'sinks':<12} {'pins':>6} {'min ps':>9} {'mean ps':>9} {'max ps':>9} {'skew ps':>9}")
for clock, entry in results.items():
    for kind, label in KINDS.items():
        figures = entry[kind]
        if not figures["pins"]:
            print(f"{clock:<12} {label:<12} {0:>6}")
            continue
        skew = f"{entry['skew']:>9.1f}" if kind == "flops" else ""
        print(f"{clock:<12} {label:<12} {figures['pins']:>6} {figures['min']:>9.1f} {figures['mean']:>9.1f} {figures['max']:>9.1f} {skew}".rstrip())
    levels = "-".join(str(level) for level in entry["levels"]) or "none"
    print(f"{'':<12} tree: {entry['tree_buffers']} buffers, {entry['tree_inverters']} inverters, {entry['dummy_loads']} dummy loads, {levels} levels to the flops, {entry['other_loads']} other loads")

if failures:
    for message in failures:
        print(f"FAIL  {message}", flush=True)
    sys.exit(1)

# Write the figures
os.makedirs(args.out, exist_ok=True)
with open(summary_path, "w") as handle:
    json.dump({
        "database": os.path.abspath(args.odb),
        "constraints": os.path.abspath(args.sdc),
        "parasitics": parasitics,
        "corner": args.corner,
        "liberty": libraries,
        "unit": "ps",
        "clocks": results,
    }, handle, indent=2)
    handle.write("\n")
with open(pins_path, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["clock", "kind", "pin", "levels", "latency_ps"])
    writer.writerows(rows)
print(f"\nwrote {summary_path} and {pins_path}", flush=True)
