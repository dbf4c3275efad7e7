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

The picture shows the routed layout of run r18 (commit 7fb4edb), drawn by
`flow/layout_image.py`: the pattern-table SRAMs P0 and P1 on the west, the
queue SRAMs Q0 to Q7 along the north and south edges, signal routing on M2
and M3 (green), M4 and M5 (blue) and M6 and M7 (amber) over the standard-cell
rows, and the signal pins on the west, east and south edges. The supply mesh
is left out.

## Status

The block is **not signed off**. Run r18 is the run of record: one `make
signoff` from a clean checkout of commit 7fb4edb, every stage in a single
pass, in 15,675 s on eight threads. During its hold stage the checkout was
brought to commit 4ef5c48, which changes only `signoff/pending` and
documents, so that sign-off read the emptied pending list; no stage's
inputs changed. Sign-off gave SIGNOFF FAIL on one item: 13 clock pins over
the 60 ps slew limit at TT, all on one leaf net of queue 7 (75.2 ps). Every
other sign-off check and every one of the project's own checks passes,
the core clock skew among them (70.6 ps at SS against 80 ps).

The ECO's clock step, new in this run, resizes the drivers of slow clock
pins and balances the extracted tree. In r18 it brought the skew from
82.7 ps to 70.4 ps and resized seven leaf drivers, but one leaf net's
registers lie on the far side of queue 7's SRAM from their driver, and a
larger driver cannot speed up 73 um of wire. Commit 35fa316 moves such a
driver to the middle of its loads. Run r18b took r18's build folder after
detailed routing into a clean checkout of that commit and ran `make
signoff` from the ECO on: SIGNOFF PASS, and every own check passes, with
the worst register clock pin at 49.4 ps at TT, setup +5.2 ps, hold +2.1 ps
and a skew of 70.4 ps at SS. Being resumed, r18b shows that the fix closes
r18's layout but does not sign the block off; a run from a clean checkout
of commit 35fa316 or later is the next step, and `signoff/pending` is empty
for it. `runs/clock_eco.rst` records the clock step, its trials, r18 and
r18b, `runs/closure_runs.rst` the runs r14 to r17, and
`runs/preroute_timing.rst` the setup at each stage.

The hold repair does not repeat exactly from run to run with the same
inputs (r18 read -8.86 ps of setup where r16 read -9.01 ps), so a new run
reproduces the figures below closely but not to the last digit.

The RTL is frozen at commit 9e64f45, with one change since, the
quarter-load clock gating of commit e0ce3cb, whose reason is the
quarter-load power record (`runs/quarter_power.rst`).

| target | limit | measured in r18 | source |
|---|---|---|---|
| sustained demand rate | at least 0.999 per cycle | 1.0000 | bench `test=workload`, sign-off |
| sustained check rate | at least 3.996 per cycle | 4.0000 | bench `test=workload` |
| demand accept to first check | at most 10 cycles | 5 | bench `test=latency` |
| bench runs, RTL and final netlist | all pass | 12 of 12 on the RTL; every gate-level run on the synthesized and final netlists (24 of 24 items) | sign-off bench and gatesim |
| memory test on the final netlist | passes | passes (`test=mbist` in gatesim) | sign-off gatesim |
| line and branch coverage | 90% each | 100% (828 of 828) and 100% (433 of 433), two model branches excluded with reasons | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 and 19 of 20 | sign-off mutants |
| synthesized cells | at most 1.5 x 96,000 | 71,594 at `FILTER_ENTRIES` = 32 | sign-off size |
| die area, outline at 53% | 25,250 to 25,970 um2 | 25,656 um2 (182.736 x 140.400 um) | sign-off goals |
| setup at SS, every mode | no negative slack | +5.2 ps | sign-off slack |
| hold at SS, TT and FF, every mode | no negative slack | +2.2 ps (FF) | sign-off slack |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner, worst slew 311 ps at FF against 320 | sign-off electrical |
| clock pin slew at TT | at most 60 ps | 75.2 ps on 13 of 11,319 pins (open); 49.4 ps in the resumed run r18b at commit 35fa316 | sign-off clocks |
| core clock skew, every register and SRAM clock pin | at most 80 ps | 70.6 ps SS, 55.9 TT, 49.6 FF | `scripts/clock_skew.py` |
| port register skew | 5% of the clock period | 34.2 ps at SS (core), 17.9 ps (ring) | sign-off clocks |
| utilization at floorplan | 53% | 52.9% | `scripts/check_floorplan.py` |
| die aspect ratio | 1.3:1 | 1.3015:1 | `scripts/check_floorplan.py` |
| flops behind clock gates | at least 95% | 99.2% (11,225 of 11,319) | `scripts/power_ratios.py` |
| idle power / full load, standard cells at SS | at most 15% | 7.9% (estimate) | `scripts/power_ratios.py` |
| quarter load / full load, standard cells at SS | at most 40% | 39.0% (estimate), short of the 38% that would leave two points for the estimate | `scripts/power_ratios.py` |
| SLVT share of instances | at most 35% | 2.7% (2,257 of 83,361) | `scripts/slvt_share.py` |
| scan shift, 16 chains, final netlist | every chain | 16 of 16 pass | `scripts/scan_shift.py` |
| no control output unknown after reset | four-state run passes | passes, 256 checks | `tests/xprop/run_xprop.py` |
| static IR drop at workload power | at most 2.4% per rail | 1.49% VDD, 1.57% VSS (estimate) | sign-off ir |
| static IR drop at 1.25 times workload power | at most 3% per rail | 1.94% VDD, 2.16% VSS at SS (estimate, run r17) | `runs/handoff/ir.txt` |
| DRC and LVS | clean | 0 violations, 0 opens and shorts | sign-off drc and lvs |
| routing | no overflow, no violation | 0 overflow, 0 violations | flow and sign-off routing |
| hand-off views | load, place twelve times, agree with the block | hand-off check passes, and fails on its three bad inputs | `make views` |

Figures that rest on the SRAMs' typical-only views, the power ratios and the
IR drop among them, are estimates. The IR drop at 1.25 times the workload
power is from run r17's hand-off report, which r18 did not renew.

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

The power, IR and timing reports of run r17 are committed in
`runs/handoff/`. The power and IR reports name commit ea7a345 and the
timing report commit 06f18c2, which changed only the report script. Run
r18 built the views and passed the hand-off check, whose output is
`runs/handoff/views.txt`; its reports were not made.

## Release 1.0

Release 1.0 is not made. The release bars admit no open item, and run r18
misses the clock pin slew, so `signoff run signoff/integrity_scheduler.toml
--release` on its database cannot pass and was not run. The tag `v1.0`
waits for a run from a clean checkout that signs off.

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
took 4 h 21 min on eight threads for run r18.
