# Integrity scheduler

The integrity scheduler is the integrity-tree prefetch and verification
scheduler for one DDR5-7200 channel of a memory encryption engine. For each
demand read it derives the counter block and the level 1 to 3 tree nodes that
must be checked, queues those checks by DDR5 bank group, and issues up to four
per cycle to the MAC engines while skipping banks that the memory controller
holds for demand reads. A delta prefetcher requests counter blocks ahead of
demand. The block is built flat in ASAP7 with a 900 MHz core clock, a 200 MHz
control ring and ten SRAM macros, and is placed twelve times on the chip.

![layout](doc/layout.png)

The picture shows the routed layout of run r17 (commit ea7a345), drawn by
`flow/layout_image.py`: the pattern-table SRAMs P0 and P1 on the west, the
queue SRAMs Q0 to Q7 along the north and south edges, signal routing on M2
and M3 (green), M4 and M5 (blue) and M6 and M7 (amber) over the standard-cell
rows, and the signal pins on the west, east and south edges. The supply mesh
is left out.

## Status

The block is **not signed off**. Run r17 is the run of record. It took the
databases of run r16, which built every stage from a clean checkout of
commit a780299 to detailed routing, and ran the ECO and every stage after
it at commit ea7a345, whose inputs to the earlier stages equal r16's, as the
stage hashes showed. `make signoff` then gave SIGNOFF FAIL on two counts:
ten clock pins over the 60 ps slew limit at TT (70.7 ps) and the figure
record, which has since been renewed from r17. Of the project's own checks
the core clock skew fails at SS (86.5 ps against 80 ps). Both misses come
from the tree builder's root buffer, which is now `BUFx4` in place of
`BUFx12` to bring the quarter-load ratio under its limit. Every timing,
electrical, layout, power-grid, DRC and LVS check of sign-off passes, and
the quarter-load ratio reads 39.0% against 40%. `runs/closure_runs.rst`
records r14 to r17, `runs/preroute_timing.rst` the setup at each stage,
and `signoff/pending` the two open items.

The RTL is frozen at commit 9e64f45, with one change since, the
quarter-load clock gating of commit e0ce3cb, whose reason is the
quarter-load power record (`runs/quarter_power.rst`).

| target | limit | measured | source |
|---|---|---|---|
| sustained demand rate | at least 0.999 per cycle | 1.0000 | bench `test=workload`, sign-off of r17 |
| sustained check rate | at least 3.996 per cycle | 4.0000 | bench `test=workload`, r17 |
| demand accept to first check | at most 10 cycles | 5 | bench `test=latency`, r17 |
| bench runs, RTL and final netlist | all pass | 12 of 12 on the RTL; every gate-level run on the synthesized and final netlists (24 of 24 items) | sign-off bench and gatesim, r17 |
| memory test on the final netlist | passes | passes (`test=mbist` in gatesim) | sign-off gatesim, r17 |
| line and branch coverage | 90% each | 100% (828 of 828) and 100% (433 of 433), two model branches excluded with reasons | sign-off coverage, r17 |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 and 19 of 20 | sign-off mutants, r17 |
| synthesized cells | at most 1.5 x 96,000 | 71,594 at `FILTER_ENTRIES` = 32 | sign-off size, r17 |
| die area, outline at 53% | 25,250 to 25,970 um2 | 25,656 um2 (182.736 x 140.400 um) | sign-off goals, r17 |
| setup at SS, every mode | no negative slack | +9.8 ps | sign-off slack, r17 |
| hold at SS, TT and FF, every mode | no negative slack | +2.0 ps (FF) | sign-off slack, r17 |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner, worst slew 276 ps at SS against 320 | sign-off electrical, r17 |
| clock pin slew at TT | at most 60 ps | 70.7 ps on 10 of 11,319 pins (open) | sign-off clocks, r17 |
| core clock skew, every register and SRAM clock pin | at most 80 ps | 86.5 ps SS (open), 66.0 TT, 59.3 FF | `scripts/clock_skew.py`, r17 |
| port register skew | 5% of the clock period | 39.8 ps at SS (core), 17.7 ps (ring) | sign-off clocks, r17 |
| utilization at floorplan | 53% | 52.9% | `scripts/check_floorplan.py`, r17 |
| die aspect ratio | 1.3:1 | 1.3015:1 | `scripts/check_floorplan.py`, r17 |
| flops behind clock gates | at least 95% | 99.2% (11,225 of 11,319) | `scripts/power_ratios.py`, r17 |
| idle power / full load, standard cells at SS | at most 15% | 7.9% (estimate) | `scripts/power_ratios.py`, r17 |
| quarter load / full load, standard cells at SS | at most 40% | 39.0% (estimate) | `scripts/power_ratios.py`, r17 |
| SLVT share of instances | at most 35% | 2.6% (2,181 of 83,322) | `scripts/slvt_share.py`, r17 |
| scan shift, 16 chains, final netlist | every chain | 16 of 16 pass | `scripts/scan_shift.py`, r17 |
| no control output unknown after reset | four-state run passes | passes, 256 checks | `tests/xprop/run_xprop.py`, r17 |
| static IR drop at workload power | at most 2.4% per rail | 1.49% VDD, 1.57% VSS (estimate) | sign-off ir, r17 |
| static IR drop at 1.25 times workload power | at most 3% per rail | 1.94% VDD, 2.16% VSS at SS (estimate) | `runs/handoff/ir.txt`, r17 |
| DRC and LVS | clean | 0 violations, 0 opens and shorts | sign-off drc and lvs, r17 |
| routing | no overflow, no violation | 0 overflow, 0 violations | r17 |
| hand-off views | load, place twelve times, agree with the block | hand-off check passes, and fails on its three bad inputs | `make views`, r17 |

Figures that rest on the SRAMs' typical-only views, the power ratios and the
IR drop among them, are estimates. Every open item stands in
`signoff/pending` with its figure and cause.

## Hand-off views

`make views` builds the views for the chip's top level from the final
database into `build/flow/views` and checks them; `doc/integration.rst`
describes them and the rules for placing the block.

| view | file | make target |
|---|---|---|
| layout | `integrity_scheduler.gds` | `make views` (from `make gds`) |
| abstract | `integrity_scheduler.lef` | `make views` |
| timing models, `func`, `shift` and `mbist` at SS, TT and FF | `integrity_scheduler_MODE_CORNER.lib` | `make views` |
| netlist | `integrity_scheduler.v` | `make views` |
| parasitics per corner | `integrity_scheduler_CORNER.spef` | `make views` |
| constraints per mode | `integrity_scheduler_MODE.sdc` | `make views` |
| hand-off check | `build/checks/handoff/views.txt` | `make handoff_check`, `make handoff_check_cases` |
| power, IR and timing reports | `build/flow/handoff/{power,ir,timing}.txt` | `make reports` |

The reports of run r17 are committed in `runs/handoff/`, and the check's
output is `runs/handoff/views.txt`. The power and IR reports name commit
ea7a345 and the timing report commit 06f18c2, which changed only the report
script; the flow's inputs are the same at both.

## Release 1.0

Release 1.0 is not made. The release bars admit no open item, and the
two items of `signoff/pending` stand on run r17, so `signoff run
signoff/integrity_scheduler.toml --release` on its database cannot pass.
The hand-off views, their check and the reports are built and are
described above; the tag `v1.0` waits for a run that signs off.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports, fields, registers, ordering and resets
- `doc/integration.rst`: integration notes for the chip's top level
- `doc/design_review.rst`: the design review table
- `runs/`: the table of flow runs (`runs.csv`), the sign-off figures (`signoff.csv`), the hand-off reports (`handoff/`) and a record of each run that decided something

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus
Verilog, KLayout with its Python module, GNU make and Python 3, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, whose files
are used in place.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: sign-off's lock, design, bench, coverage and mutant checks, the four-state reset run, the flow through global placement with its macro, supply, constraint and endpoint checks, sign-off's early checks on the placed database, and the floorplan and scan rules |
| `python3 tb/run.py` | the twelve bench runs against the reference model |
| `make place`, `make timing` | the flow through detailed placement and its timing reports per mode |
| `make gds` | the flow to GDS, with the timing gates per mode after the hold repair and the ECO |
| `make views`, `make reports` | the hand-off views with their check, and the power, IR and timing reports |
| `make signoff` | every stage from a clean build, the views, the full sign-off run and the project's own checks |
| `make checks` | the project's own checks on the final database: floorplan and scan rules, scan shift through every chain, core clock skew, power ratios, SLVT share and the four-state reset run |
| `make layout_image` | the picture above, from the final DEF |

`build/` holds every generated file and is not committed. `make signoff`
took about four and a half hours on eight threads for run r16.
