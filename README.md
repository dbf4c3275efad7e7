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

The picture shows the routed layout of run r19 (commit 370a67f), drawn by
`flow/layout_image.py`: the pattern-table SRAMs P0 and P1 on the west, the
queue SRAMs Q0 to Q7 along the north and south edges, signal routing on M2
and M3 (green), M4 and M5 (blue) and M6 and M7 (amber) over the standard-cell
rows, and the signal pins on the west, east and south edges. The supply mesh
is left out.

## Status

The block is **not signed off**, and release 1.0 is not made. Run r19 is
the run of record: one `make signoff` from a clean checkout of commit
370a67f, every stage in a single pass with none resumed, in 15,124 s on
eight threads. Sign-off gave SIGNOFF FAIL on one item: the data slew limit
of 320 ps, which 34 pins break at FF (worst 332.2 ps) and 4 at SS (320.2
ps), all loads of one 66-load net driven by a `BUFx8`. Every other sign-off
check and every one of the project's own checks passes. The net was over
the limit before the ECO's threshold-voltage swaps already (30 pins, -7.8
ps at FF, after its clock step), since the slew repair at global route
runs before the setup and hold repairs there and no later step looked at
slew; the swaps made it worse.

Commits 22e4dd0 and 9074bfe add a slew step to the ECO: a net over its
limit gets a faster flavour of its driver, then a larger buffer, and the
ECO stage now fails on any pin over a slew or capacitance limit; its gate,
run on r19's ECO database, failed on the 34 pins. Run r19b took r19's
flow folder into a clean checkout of 9074bfe and ran `make signoff` from
the ECO on: the step took the net's driver to a `BUFx16f`, sign-off gave
SIGNOFF PASS, with the worst data slew at 288.8 ps at FF, setup +5.05 ps
and hold +2.06 ps, and every own check passed. Being resumed, r19b shows that the fix mends r19's
layout but does not sign the block off; that takes a clean run of 9074bfe
or later. `runs/electrical_eco.rst` records r19, the
cause, the fix and r19b; `runs/clock_eco.rst` the runs r18 and r18b before
it, and `runs/closure_runs.rst` and `runs/preroute_timing.rst` the runs
that led there.

What else stays open:

- The quarter-load ratio is 39.0%, under the 40% limit but over the 38%
  working figure that would leave two points of margin for the estimate.
- Sign-off's `lef` check cannot judge the block's abstract: it belongs to
  drawn layouts, and signoff has no deck for them in ASAP7 (`error run:
  asap7 has no deck for drawn layouts`). The block's configuration has no
  `lef` check, so no pending row can hold it (`signoff/pending:
  integrity_scheduler:lef must name one check of this configuration`).
  The hand-off check's first item, which holds the LEF against the GDS,
  stands in for it (see Hand-off views).
- The repairs do not repeat exactly with the same inputs: r19's stages up
  to the hold repair equal r18's, but its repair at global route read
  -1.25 ps where r18's read -1.36 ps, and every later figure differs a
  little. A new `make signoff` reproduces the figures below closely, not to
  the last digit.

`signoff/pending` is empty: the slew miss has its fix at commit 9074bfe,
which a clean run has still to confirm.

The RTL is frozen at commit 9e64f45, with one change since, the
quarter-load clock gating of commit e0ce3cb, whose reason is the
quarter-load power record (`runs/quarter_power.rst`).

| target | limit | measured in r19 | source |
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
| setup at SS, every mode | no negative slack | +5.05 ps | sign-off slack |
| hold at SS, TT and FF, every mode | no negative slack | +2.06 ps (FF) | sign-off slack |
| slew, capacitance, fanout | Liberty and SDC limits | **open**: slew 332.2 ps on 34 pins at FF and 320.2 ps on 4 at SS, against 320; capacitance met | sign-off electrical |
| clock pin slew at TT | at most 60 ps | 48.6 ps | sign-off clocks |
| core clock skew, every register and SRAM clock pin | at most 80 ps | 69.6 ps SS, 57.4 TT, 53.4 FF | `scripts/clock_skew.py` |
| port register skew | 5% of the clock period | 25.3 ps at SS (core), 18.2 ps (ring) | sign-off clocks |
| utilization at floorplan | 53% | 52.9% | `scripts/check_floorplan.py` |
| die aspect ratio | 1.3:1 | 1.3015:1 | `scripts/check_floorplan.py` |
| flops behind clock gates | at least 95% | 99.2% (11,225 of 11,319) | `scripts/power_ratios.py` |
| idle power / full load, standard cells at SS | at most 15% | 8.0% (estimate) | `scripts/power_ratios.py` |
| quarter load / full load, standard cells at SS | at most 40% | 39.0% (estimate), short of the 38% that would leave two points for the estimate | `scripts/power_ratios.py` |
| SLVT share of instances | at most 35% | 2.7% (2,243 of 83,375) | `scripts/slvt_share.py` |
| scan shift, 16 chains, final netlist | every chain | 16 of 16 pass | `scripts/scan_shift.py` |
| no control output unknown after reset | four-state run passes | passes, 256 checks | `tests/xprop/run_xprop.py` |
| static IR drop at workload power | at most 2.4% per rail | 1.49% VDD, 1.57% VSS (estimate) | sign-off ir |
| static IR drop at 1.25 times workload power | at most 3% per rail | 1.94% VDD, 2.16% VSS at SS (estimate) | `make reports`, `runs/handoff/ir.txt` |
| DRC and LVS | clean | 0 violations, 0 opens and shorts | sign-off drc and lvs |
| routing | no overflow, no violation | 0 overflow, 0 violations | flow and sign-off routing |
| hand-off views | load, place twelve times, agree with the block | hand-off check passes, and fails on each of its five bad inputs | `make views` |

Figures that rest on the SRAMs' typical-only views, the power ratios and the
IR drop among them, are estimates.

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

The hand-off check first holds the LEF against the GDS: the outline holds
the die, every pin shape lies on metal of its layer and on its own net, and
all metal of M1 to M9 lies under a PIN or an OBS. This item stands in for
sign-off's `lef` check, which cannot run here (see Status). It then loads
the LEF and the nine models in OpenROAD, places twelve copies at the
integration notes' pitch over the bump grid, and sets each model's port
timing at SS against the routed block's.

`runs/handoff/` holds the check's output and the power, IR and timing
reports of run r19. make signoff ran the check at 370a67f; after it had
finished, r19's checkout was brought to commit 2c7cf48, which adds the
LEF item, two bad inputs and the timing report's clock tree table and
changes no stage, and `make handoff_check handoff_check_cases` and `make
reports` ran there on r19's database. The views are built, not committed.

## Release 1.0

Release 1.0 is not made. The release bars admit no open item, and r19
misses the slew limit, so `signoff run signoff/integrity_scheduler.toml
--release` on its database cannot pass and was not run. The tag `v1.0`
waits for a run from a clean checkout of commit 9074bfe or later that
signs off; the views, the hand-off check and the reports of r19 show what
that release will hold.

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
took 4 h 12 min on eight threads for run r19. `.ci/run` passed on a clean clone of
commit 9074bfe with an empty HOME in 911 s. The run before it, on the same
commit, stopped in sign-off's mutant check, which could not start its
bench script (`prlimit: failed to execute .../test=workload.sh: Text file
busy`); nothing in the project changed between the two.
