# Wallflower-RRU

Wallflower-RRU is the rename-map recovery unit of a six-wide out-of-order core. It
keeps the speculative and retirement maps of 32 architectural registers, logs every
rename group in nine fakeram_32x46 macros, and after a recovery request rebuilds the
speculative map by copying the retirement map and replaying the surviving groups,
three a cycle. Two-bit reference counts on the 256 physical tags let eliminated
moves share a tag, and a background walk returns squashed tags to the allocator.
The block is flat, one level named `rru`, in ASAP7, for `core_clk` at 850 MHz with an AHB-Lite register
port on `fabric_clk` at 400 MHz.

![Routed rru, flops coloured by unit, macros in black](doc/placed.png)

The picture is the routed layout of run 28: run 27's base layout (RTL and
flow of commit 3ce9ec3) and the timing ECO of commit 8e74aa7, variant `eco`
(`make picture`): flops of `rru_smap` blue, `rru_replay_merge`
orange, `rru_rmap` green, `rru_refcount` red, `rru_replay_ctrl` purple,
registers and AHB slave pink and grey, other cells light grey. Hatched rows
hold only filler. The count, share and map registers stand in tag slices under
the north pins, and the nine SRAMs in a row along the south edge.

## Targets and results

A0 of the head RTL and constraints is **signed off** in run 28: `SIGNOFF PASS
rru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record` (setup +10.0 ps at SS, hold +0.4 ps at FF with the macro inputs held
to 55 ps, worst slew 319.7 ps, clock slew 51.3 ps, routing, DRC and LVS
clean). Run 28 is the timing ECO of commit 8e74aa7 on run 27's base layout
(RTL and flow of commit 3ce9ec3). Since release 1.0 the restart copies the
retirement map with the retire of its own cycle, and the constraints raise the
setup and hold requirements at the SRAM macro inputs by 10%, to 55 ps.

B0 is built on run 28's A0 database (run 29) but is **not** signed off:
`SIGNOFF OPEN rru_b0 (not signed off): 28 passed; open: slack`. Its setup
misses by 471.8 ps at SS and 22.9 ps at TT through its new decision, the two
items that `signoff/pending` lists. It is proved equal to the B0 RTL and
routed with no router marker. Its ports, pins, outline, clock tree and A0's
cells stay as in A0, hold is met (+1.8 ps at FF), and the ECO counts 128
cells against the limit of 300. The hand-off views of A0 (run 28, `make views`) and
of B0 (run 29, `make views-b0`) come from these two databases, and B0 goes
out as the best routed B0 with its open items listed.

The timing ECO (`make eco`) works in two stages on the routed base layout.
The slew stage buffers only the nets that sign-off's extraction finds over the
slew or capacitance limit, moves register clock pins over the clock slew limit
to the nearest leaf of their own clock gate, and routes only the nets it
changed. The threshold voltage stage swaps LVT cells on paths under 10 ps of
setup slack for their SLVT twins, which have the same footprint and pins. In
run 28 the base layout missed setup by 113.7 ps at SS, with 276 slew pins and
3 clock pins over their limits; after the ECO every item passes at every
corner in both modes.

B0 is an ECO on A0's final database (`make b0`). ABC proves the netlist patch
equal to B0's synthesis, the new cells are placed with A0's cells held, and
only the changed nets are routed. A hold stage on sign-off's extraction then
buffers any register input that the routing left under 1 ps of hold slack.
Two faster forms of the new decision break the limit of under 100 gates
(runs/17).

| Target | Specification | Measured | Made by |
| --- | --- | --- | --- |
| Full log replay | at most 32 cycles | 32 | bench `workload`, commit 5e6601a |
| Recovery latency over ceil(k/3)+3 | at most 0 | 0 | bench, every recovery of every run |
| Bench, mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants`, commit a34c368 |
| Coverage | 90% of lines and branches | 99.15% and 99.10% | `signoff --only coverage`, commit a34c368 |
| Cells | 100,000 planned (first estimated at 50,000), at most 150,000 at synthesis | 92,551 logic cells (102,177 with buffers and ties), passing | synthesis of run 27, RTL of commit 3ce9ec3, `signoff run` (size) in run 28 |
| Utilization | 48% at floorplan | 47.9% at floorplan, 47.61% after the ECO | run 08; run 28 routed, `make measure` |
| core_clk setup at SS | met after extraction | +10.0 ps after the ECO (the base layout before it: -113.7 ps, TNS -42.16 ns) | run 28, `signoff run`, ECO of commit 8e74aa7 on run 27's base (commit 3ce9ec3) |
| Hold at FF | met after extraction | +0.36 ps after the ECO, with the macro inputs held to 55 ps (+3.9 ps before it) | runs 27 and 28, `signoff run` |
| Clock skew at the flops, SS / FF | as small as the port budgets need | core_clk 34.1 / 22.4 ps, fabric_clk 17.9 / 8.1 ps | run 28 routed database, extracted, `make measure` |
| SLVT share | at most 25% | 9.53% of cells (9,836), 12.8% of cell area; 23 RVT cells | run 28 routed database, `make measure` |
| Scan | 8 chains under 600 flops | 7 of 581 to 583, 1 of 90; flush passes on the routed netlist | `tests/scan/run.sh`, runs 18, 20, 22, 25, 26 and 28 |
| Routing, DRC, LVS | sign-off clean | clean: no router marker, short or open, no DRC rule failing, no LVS short or open | run 28, `signoff run` (also runs 18, 21, 22, 25 and 26) |
| Setup, hold, clocks in sign-off | met in both modes at SS, TT and FF | run 28: setup +10.0 / +169.1 / +247.3 ps at SS / TT / FF, output setup +26.7 ps, hold +0.36 ps least; no pin over the slew limit (worst 319.7 / 301.4 / 306.1 ps at SS / TT / FF) or a capacitance limit. Port skew (17.1 ps) and clock slew (51.3 ps) met in both. Run 27's base: 276 slew pins, clock slew 90.9 ps | runs 27 and 28, `signoff run` |
| Power, IR drop | IR within 3% per rail, macros at 4 mW | 60.15 mW on the workload; IR 2.65% at most (18.6 mV) (estimates: the macro has a typical-only view) | run 28, `signoff run` |
| B0 ECO size | at most 300 cells added or moved | 128 added (80 of the patch, 46 repair buffers, 2 hold buffers), none moved, resized or removed, no flop; proved equal to B0 over 4,936 endpoints; routed with no marker | run 29, on run 28's A0 database, patch and layout ECO of commit 0c37231, hold stage of commit 0472dd0, `signoff run` (`eco_cells`, `frozen`) |
| B0 timing in sign-off | as A0 | setup -471.8 ps at SS (716 endpoints) and -22.9 ps at TT through the new decision, +211.5 ps at FF; hold +1.8 ps; slew, capacitance, clock slew (51.3 ps) and port skew (16.8 ps) met | run 29 (commits 0c37231 and 0472dd0), `signoff run signoff/rru_b0.toml` |

Run 28's figures come from run 27's base layout (RTL and flow of commit
3ce9ec3) and the ECO of commit 8e74aa7. Run 29's come from B0 on that
database, with the patch and layout ECO of commit 0c37231 and the hold stage
of commit 0472dd0. A0 and B0 were built in these separate steps, not by one
`make signoff` from a clean checkout. Open items of the signed-off layouts
are listed in `signoff/pending`, with their figures.

## Release 1.0

Release 1.0 (tag `v1.0`) is the state that run 26 built with `make signoff`
from a clean checkout at commit 0b48ad3: A0's database after the two-stage
timing ECO, B0 as an ECO on it, and for each the GDS, abstract LEF, Liberty at
SS and FF, netlist, SPEF and an SDC for each mode (`make views`, `make
views-b0`).

- A0 is signed off: `SIGNOFF PASS rru: 28 passed`, and with the release bars
  (`signoff run --release`, which leave nothing open) `SIGNOFF PASS rru: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults`.
- B0 is not signed off: `SIGNOFF OPEN rru_b0 (not signed off): 28 passed;
  open: slack`. Open: setup -575.1 ps at SS and -82.8 ps at TT through the new
  decision. With the release bars it fails on that item alone: `SIGNOFF FAIL
  rru_b0 (not signed off): 29 passed; failed: slack`.

Release 1.0's B0 is run 26's routed database (runs/26).

Release 1.0 predates the change to the restart's copy and the macro check
derate. Its A0 and B0 lose the writes of a retire beside a flush of the next
group, and its views time the macro inputs at the view's 50 ps.

## Using the repository

You need the tools of the `chip` machine image: Yosys with `read_slang`, OpenROAD
and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and
Python 3. Sign-off is the installed `signoff` command, which this project needs
and does not contain: `signoff run signoff/rru.toml` judges the block against the
limits in `signoff/rru.limits.toml`, which are locked copies of the
specification's.

The test command is:

    make ci

It runs the sign-off checks that need no layout (lock, design, bench, coverage
and mutants) beside the flow through global placement, then the placed-design
check, the floorplan and scan check, `signoff run --early` on the placed database
and the four-state reset simulation. It prints `N passed, N failed` last. Its
global placement runs without the timing- and routability-driven modes, which
take most of the placer's 22 minutes and change nothing that these checks
judge, so run `make place` again after a local `make ci`.

| Command | What it does |
| --- | --- |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | The flow stages, into `build/flow`; the router took nine passes and 3 h 50 min at 8 threads in run 18, and `make route DETAILED_ROUTE_END_ITERATION=1` stops it after its second pass, as in runs 09 and 12 |
| `make eco` | Timing ECO on the routed database in two stages. The slew stage (`flow/eco_slew.tcl`) buffers only the nets with a pin over its slew or capacitance limit in sign-off's extraction, with every other net and cell held, and routes only the nets that changed, in two passes: `repair_design` (variant `slew`), then, on sign-off's extraction of that result, a split by place of the nets still over a limit, with repeaters at most 60 um apart (variant `slew2`). Each pass also puts a far group of register clock pins over 65 ps at SS behind a clock buffer of the tree's own cell, since sign-off holds clock pins to 60 ps at TT. A detailed route that stops with DRT-1231 (a pin without access point) lists that pin's net, and the pass runs again in a new session, which destroys the listed nets' wires before it routes (`scripts/eco_retry.sh`, up to four sessions). The threshold voltage stage (`flow/eco_vt.tcl`, variant `eco`) then swaps LVT cells on paths under 10 ps of setup slack for SLVT twins, with no wire changed. The `eco` variant's final database is A0's for the views, `make signoff` and `make b0`. It runs again when the finished database or one of the ECO's files differs from the ones it started from, stops when a pass's detailed route leaves a router marker, and each pass ends with `make wire-growth` |
| `make wire-growth` | Lists the routed nets that an ECO stage (`WIRE_RESULTS`, the `eco` variant by default) made over 1.5 times and 20 um longer, and fails if there are any |
| `make congestion-picture` | The global router's usage map, with the detailed router's markers once routed (`PICTURE_DB`, `PICTURE_PNG`) |
| `make b0` | B0 from A0's routed database: B0 synthesis, the netlist patch and its proof (`make b0-patch`), the layout ECO (`make b0-layout`; the three are `make b0-place`) and its detailed routing (`make b0-route`), which ends with the hold stage (`make b0-hold`) |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and an SDC for each mode of the ECO's final database, into `build/views` |
| `make views-b0` | The same views of B0's final database, into `build/views/b0` as `rru_b0.*` |
| `make signoff` | The whole flow with the timing ECO and the views, then the scan flush, the measurements and `signoff run` on `rru` beside B0's synthesis, patch and layout ECO, then B0's detailed routing, views, scan flush, measurements and `signoff run` on `rru_b0`; fails unless both verdicts are PASS and every script passed |
| `make scan-flush` | Shifts a pattern through every chain of the final netlist at 100 MHz |
| `make measure` | Clock skew and insertion delay at both corners, and the cell mix and utilization |
| `make outline` | The die and core from the synthesized area, into `flow/outline.txt` |
| `make timing-place` | Setup at the slow corner after placement, by unit |
| `make check-placed PLACED=...` | Unconstrained endpoints, constraints that match nothing, macro legality, supplies |
| `make check-floorplan PLACED=...` | Utilization, keep-outs, pin sides, macro row, chains, layers |
| `make function`, `make early`, `make xprop` | The parts of `make ci` one by one |
| `python3 model/gen_cases.py` | Regenerates the test cases in `tests/cases` |

Build results go to `build/`, which is best made a link to a disk with room.

## Documents

- `doc/plan.rst`: the plan, with the recovery pipeline, clocks, floorplan and budgets.
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/pin_order.rst`: the order of the north and west pins.
- `doc/integration.rst`: pins, clocks, resets, timing views, supply pins and IR drop for the chip.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/verification.rst`: the reference model, the runs and the known weaknesses.
- `runs/`: the runs that decided something, with their figures.
