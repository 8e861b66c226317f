# Wallflower-RRU

Wallflower-RRU is the rename-map recovery unit of a six-wide out-of-order core. It
keeps the speculative and retirement maps of 32 architectural registers, logs every
rename group in nine fakeram_32x46 macros, and after a recovery request rebuilds the
speculative map by copying the retirement map and replaying the surviving groups,
three a cycle. Two-bit reference counts on the 256 physical tags let eliminated
moves share a tag, and a background walk returns squashed tags to the allocator.
The block is flat, one level named `rru`, in ASAP7, for `core_clk` at 850 MHz with an AHB-Lite register
port on `fabric_clk` at 400 MHz.

![Placed rru, flops coloured by unit, macros in black](doc/placed.png)

The picture is the placement of run 05 after global routing, on the RTL before
commit 01e1a9a (flops of `rru_smap` blue,
`rru_replay_merge` orange, `rru_rmap` green, `rru_refcount` red, `rru_replay_ctrl`
purple, registers and AHB slave pink and grey, other cells light grey).

## Targets and results

The design is **not signed off**. Run 08, on the RTL of commit 01e1a9a, has taken
it through the clock tree, global routing with timing repair, and three
detailed-route passes, which left 41,918, 8,906 and 7,874 markers (58,842 after
the first in run 05), most of them end-of-line keep-outs on M2. No layout has
been routed to the end, so the checks that need one (timing after extraction,
power, IR drop, DRC, LVS) have not been run.

| Target | Specification | Measured | Made by |
| --- | --- | --- | --- |
| Full log replay | at most 32 cycles | 32 | bench `workload`, commit 5e6601a |
| Recovery latency over ceil(k/3)+3 | at most 0 | 0 | bench, every recovery of every run |
| Bench, mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants`, commit 5e6601a |
| Coverage | 90% of lines and branches | 99.12% and 99.12% | `signoff --only coverage`, commit 5e6601a |
| Cells | about 50,000 | 108,714 at synthesis (98,801 logic cells) | run 08, RTL of commit 01e1a9a, `signoff --only size` |
| Utilization | 48% at floorplan | 47.9% at floorplan, 51.5% after global routing | run 08 (RTL 01e1a9a, flow 5b206e1), `scripts/measure_cells.py` |
| core_clk setup at SS | met after extraction | -67.7 ps at global routing (estimate) | run 08 (RTL 01e1a9a, flow 5b206e1) |
| Hold at FF | met after extraction | -37.1 ps at global routing (estimate); the hold pass after it timed most nets without wires (run 08 record) | run 08 (RTL 01e1a9a, flow 5b206e1) |
| Clock skew at the flops, SS / FF | as small as the port budgets need | core_clk 63.7 / 56.7 ps, fabric_clk 22.4 / 12.6 ps; SRAM clocks 4 to 19 ps after the flops' mean at SS | run 08 global-route database with placement parasitics (RTL 01e1a9a, flow 5b206e1), `scripts/measure_clocks.py` |
| SLVT share | at most 25% | 0% (LVT, with 23 RVT cells) | run 08 global-route database, `scripts/measure_cells.py` |
| Scan | 8 chains under 600 flops | 7 of 575 to 577, 1 of 90; flush passes on the run-08 global-route netlist | `tests/scan/run.sh --odb`, run 08 (RTL 01e1a9a) |
| Netlist against synthesis and RTL | proved equal | equal, and the bench passes on it; crossings, structure, placement and macros pass too | `signoff --only equiv,rtl,gatesim,structure,crossings,placement,macros` on the run-08 global-route database |
| Routing, DRC, LVS, power, IR drop | sign-off clean | not run: detailed routing stopped in its fourth pass | run 08, 7,874 markers after the third pass |

Open items are listed in `signoff/pending`, with their figures.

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
and the four-state reset simulation. It prints `N passed, N failed` last.

| Command | What it does |
| --- | --- |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | The flow stages, into `build/flow` |
| `make eco` | Timing ECO on the routed database, as the flow variant `eco` |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC, into `build/views` |
| `make signoff` | The whole flow, the views, the scan flush, the measurements and `signoff run signoff/rru.toml` |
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
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/verification.rst`: the reference model, the runs and the known weaknesses.
- `runs/`: the runs that decided something, with their figures.
