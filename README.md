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

The picture shows the routed layout of run r21 (commit e05f831), drawn by
`flow/layout_image.py`: the pattern-table SRAMs P0 and P1 on the west, the
queue SRAMs Q0 to Q7 along the north and south edges, signal routing on M2
and M3 (green), M4 and M5 (blue) and M6 and M7 (amber) over the standard-cell
rows, and the signal pins on the west, east and south edges. The supply mesh
is left out.

## Release 1.2, in progress

Release 1.2 makes the block hold the reservation limit itself (Interface,
section Check issue, paragraph Reservation limit): a controller that keeps
a bank reserved past 16 samples while `dmd_ready` is low no longer hangs
the block, the bank is taken as clear from the 17th sample, and
`STATUS.reservation_override` (bit 14) records it. It is made as a
functional ECO on release 1.1's final database, so release 1.1's RTL,
constraints, flow scripts and settings are unchanged and `make` still
builds release 1.1. `eco/reservation_limit/` holds the RTL patch, the test
and model patch and the ECO's scripts, and
`signoff/integrity_scheduler_reservation_limit.toml` is its sign-off
configuration (Specification, section Release 1.2 ECO).

![ECO layout](doc/layout_eco.png)

The picture shows run e2's final ECO layout, drawn by
`flow/layout_image.py` from `build/eco/reservation_limit/flow/6_final.def`
with width 900, as the release's picture is. The floorplan is release
1.1's; 941 of the merge's 1,086 new cells lie in the western quarter of
the core (`runs/reservation_limit.rst`, section Netlist merge).

**Release 1.2 is not signed off.** What stands:

| item | result |
|---|---|
| bench on the patched RTL, twelve runs | 12 of 12 pass; every run but `test=reservation_hold` gives the release's figures and log lines exactly |
| broken limit, boundary and idle override (`test=reservation_hold`), `+resv_forever` | pass on the patched RTL; the release RTL fails both (job never presented, watchdog) |
| lockstep comparison of release and patched RTL, every output at every edge | 3 seeds of 1,000,000 cycles pass; the threshold-15 fault is found on all three |
| coverage and mutants on the patched RTL | 100% of lines (837) and branches (439); 28 of 30 and 19 of 20 in control |
| patched synthesis | 161 flops more (11,480), no new clock gate (336) |
| netlist merge on r22's final database | 1,086 cells added, 65 removed, no unchanged cell moved, core chains 753 to 754 flops, merged netlist equivalent to the patched synthesis with `scan_en` low |
| clock step on r22's final database (run e2) | 9 leaf and 3 branch buffers on the early free branch; leaves 31.6 ps from their targets summed, latest core clock pin unchanged at 636.2 ps at SS |
| buffer step before routing (run e2) | release's slew, load and setup repair on the new and changed nets at twice the platform's wire capacitance: 452 cells, no old cell resized or moved |
| incremental routing (run e2) | 4,446 nets; first run stopped on DRT-1231 at an untouched scan input, the access retry routed that net afresh and the second run ended with 0 violations |
| slew stage on the routed extraction (run e2) | 71 pins over their limit, 21 BUFx4 beside new drivers (count flops and new gates), 0 violations after routing |
| release's ECO steps on that layout (run e2) | core skew 75.6 to 75.2 ps at SS with 22 delay buffers; setup -65.4 ps to +5.21 ps after 1,266 threshold-voltage swaps; 109 hold buffers; no pin over its slew limit |
| timing of the ECO's final layout, every mode and corner (run e2) | setup worst 4.75 ps (func and mbist, SS), hold worst 1.34 ps (mbist, FF); all nine pass |
| core clock skew on the ECO's final layout (run e2) | own check over 11,296 register and 18 SRAM clock pins: 75.3 ps at SS, 62.9 at TT, 57.8 at FF (limit 80; release 1.1: 65.9 at SS); the flow's clock report reads 79.1 ps at SS on a later arrival basis (598.9 to 678.0 ps), not examined |
| frozen layout against release 1.1 (run e2, repaired database) | pass with the listed exceptions; cells added 1,702, removed 65, resized 809, moved 0, nets rerouted 4,600 |
| ECO's sign-off on run e2's final layout | SIGNOFF FAIL on `record` only: 29 checks passed (frozen, goals, equiv, rtl, bench, coverage, mutants, gatesim, timing, power, ir, drc, lvs and the rest); `record` failed because 13 layout and timing figures of this configuration were not yet in `runs/signoff.csv`; lock N/A in run e2's folder outside the project's place, antenna, rebuilt and levels N/A as for release 1.1 |
| own checks on the ECO's final layout (run e2) | all pass: scan shift through all 16 chains (753 and 754 flops), chain listing, floorplan, quarter/full 38.6% (at most 40%), idle/full 7.8%, gated flops 97.8%, SLVT 2.1% |

The trials and run e2 started from run r22, a clean `make signoff` of
release 1.1's commit 39d06d7 that gave SIGNOFF PASS with every own check
passing (`runs/reservation_limit.rst`). What stays open for release 1.2:

- The ECO's layout meets setup and hold in every mode and corner on
  run e2, after three steps that the first trials showed were needed: a
  buffer step before routing at twice the platform's wire capacitance, an
  access retry for the router's DRT-1231 stop on untouched pins, and a
  slew stage on the routed extraction (`runs/reservation_limit.rst`).
  Run e2 is not a clean run: it took the ECO's stages on r22's database in
  a folder where earlier trials had run, and make was told to keep
  release 1.1's files (`make -o`). Its sign-off passed every check but
  `record`, whose figures a run with `--record` writes; that run had not
  ended when this was written. No clean `make signoff` of a release 1.2
  commit has run, so the targets table below is still release 1.1's (run
  r21), and the hand-off in `runs/handoff/` is release 1.1's.
- The core skew on run e2's final layout is 75.3 ps at SS against the
  limit of 80 (65.9 on release 1.1): the ECO's wires beside old gated
  leaves make them later (below), and the release's clock balancing can
  only delay early branches.
- On the first routed layout the core skew before the release's clock
  balancing read 79.7 ps at SS, not from the new leaves but from old
  ones: ECO wires laid beside three gated subtrees' clock nets raised
  their coupling (one leaf net from 5.82 to 10.35 fF on an unchanged
  53.2 um wire) and made their pins 33 to 43 ps later. The balancing then
  added 26 delay buffers to the old tree; on run e2's final route it added
  22, which the frozen table lists by name with the old cells behind them.
- `make signoff` builds release 1.1, runs its sign-off alongside the
  ECO's stages, and then the ECO's sign-off alongside the lockstep and
  four-state runs on the patched design and the own checks on both final
  databases. No clean `make signoff` of a release 1.2 commit has run with
  it, and the hand-off views and reports in `runs/handoff/` are release
  1.1's. A clean run takes longer than one working session on this
  machine: r22's took 8 h 14 min for release 1.1 alone with other runs
  sharing the machine, and r21's 5 h 5 min.
  Run r24, a clean `make signoff` of commit 028426b started for release
  1.1's part, was stopped in release 1.1's hold step of the ECO stage by
  the kernel's out-of-memory kill (16.0 GB resident) while run e2's
  sign-off shared the machine; its earlier stages ran (detailed route
  2,772 s). Runs of this size need the machine's memory to themselves
  beside one other eight-thread run.
- Sign-off's mutant check passes on the patched design with its own draw
  (28 of 30, 19 of 20), but a draw with another seed read 25 of 30, below
  the bar, all eight survivors in release logic (`runs/mutants.rst`).
- A write that clears `STATUS.reservation_override` at the edge of a new
  override must leave it set; no bench check can tell that edge apart at
  the ports, so a fault that lets the clear win was not caught.
- Placement does not repeat exactly: the tool's mirroring step decides one
  tied cell either way, about one run in three, from identical inputs
  (`runs/placement_repeat.rst`). Release 1.1's flow keeps the command, so
  a rebuild gives one of the two placements that have been signed off.
- The ECO stage's session prints a worst setup slack that no path has
  (-2,890.96 ps in r22), from the timer's stale summary; its steps read
  path and pin slacks, and every stage is judged in fresh sessions
  (`runs/eco_session_slack.rst`).

## Status

The block is **signed off**. Run r21 is the run of record: one `make
signoff` from a clean checkout of commit e05f831, every stage in a single
pass with none resumed, in 18,317 s on eight threads, with trial runs sharing the machine. Sign-off gave
SIGNOFF PASS, and every one of the project's own checks passed (`make
signoff` exit status 0). r21 is the first clean run of three changes for
quarter-load power: the clock tree's balancing chains are rebuilt from the
delay cell, hold repair may use the kit's delay cells, and the ECO returns
cells with setup slack to spare to a slower flavour for leakage. They took
the quarter-load ratio from 39.0% in r20 to 37.7%
(`runs/quarter_power.rst`, sections Delay chains, delay cells and leakage,
and Run r21). `signoff run --release` on r21's database gave SIGNOFF
PASS as well, and release 1.1 is made from it (see Release 1.1).
`runs/release.rst` records r20, the run of
record before, and `runs/electrical_eco.rst`, `runs/clock_eco.rst`,
`runs/closure_runs.rst` and `runs/preroute_timing.rst` the runs that led
there. `signoff/pending` is empty. Commits after e05f831 change records,
documents and one comment in `flow/eco.tcl`, and no command of the flow.

What stays open:

- In the ECO session of r21 the worst setup slack read -2,890.89 ps after
  the leakage swaps, while the swapped database timed in a fresh session
  read +5.63 ps, as the mode gates and sign-off did. r22 repeated it, and
  in the same session every path group's worst path met timing, so the
  figure is the timer's stale summary (`runs/eco_session_slack.rst`).
- Sign-off's `lef` check cannot judge the block's abstract: it belongs to
  drawn layouts, and signoff has no deck for them in ASAP7 (`error run:
  asap7 has no deck for drawn layouts`). The block's configuration has no
  `lef` check, so no pending row can hold it (`signoff/pending:
  integrity_scheduler:lef must name one check of this configuration`,
  tried again with signoff 1.6d and with the installed signoff on
  2026-12-28 and 2026-12-29, whose block checks still have no `lef`).
  The hand-off check's first item, which holds the LEF against the GDS,
  stands in for it (see Hand-off views).
- The repairs do not repeat exactly with the same inputs. r20 and r19 part
  at the detailed placement of the placement stage (26,037 cells mirrored
  against 26,038), and every later figure differs a little. The cause is
  the tool's mirroring step (`runs/placement_repeat.rst`). Run r20b, a
  second clean `make signoff` of f2d4b51, repeated r19's placement and
  figures and also gave SIGNOFF PASS with every own check passing. A new
  `make signoff` reproduces the figures below closely, not always to the
  last digit.

The RTL is frozen at commit 9e64f45, with one change since, the
quarter-load clock gating of commit e0ce3cb, whose reason is the
quarter-load power record (`runs/quarter_power.rst`).

| target | limit | measured in r21 | source |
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
| setup at SS, every mode | no negative slack | +5.63 ps | sign-off slack |
| hold at SS, TT and FF, every mode | no negative slack | +2.63 ps (FF) | sign-off slack |
| slew, capacitance, fanout | Liberty and SDC limits | worst data slew 289.9 ps at SS against 320; worst capacitance 12.1 fF against 23.0; neither Liberty nor the SDC limits fanout | sign-off electrical |
| clock pin slew at TT | at most 60 ps | 48.4 ps | sign-off clocks |
| core clock skew, every register and SRAM clock pin | at most 80 ps | 63.8 ps SS, 51.1 TT, 46.8 FF | `scripts/clock_skew.py` |
| port register skew | 5% of the clock period | 38.3 ps at SS (core), 16.5 ps (ring) | sign-off clocks |
| utilization at floorplan | 53% | 52.9% | `scripts/check_floorplan.py` |
| die aspect ratio | 1.3:1 | 1.3015:1 | `scripts/check_floorplan.py` |
| flops behind clock gates | at least 95% | 99.2% (11,225 of 11,319) | `scripts/power_ratios.py` |
| idle power / full load, standard cells at SS | at most 15% | 6.5% (estimate) | `scripts/power_ratios.py` |
| quarter load / full load, standard cells at SS | at most 40% | 37.7% (estimate), two points inside the limit for the estimate | `scripts/power_ratios.py` |
| SLVT share of instances | at most 35% | 2.3% (1,858 of 80,456) | `scripts/slvt_share.py` |
| scan shift, 16 chains, final netlist | every chain | 16 of 16 pass | `scripts/scan_shift.py` |
| no control output unknown after reset | four-state run passes | passes, 256 checks | `tests/xprop/run_xprop.py` |
| static IR drop at workload power | at most 2.4% per rail | 1.46% VDD, 1.56% VSS (estimate) | sign-off ir |
| static IR drop at 1.25 times workload power | at most 3% per rail | 1.89% VDD, 2.15% VSS at SS (estimate) | `make reports`, `runs/handoff/ir.txt` |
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
reports of run r21, made from its signed-off database by `make
handoff_check handoff_check_cases` and `make reports` after `make
signoff` had finished. The views are built, not committed.

## Release 1.1

Release 1.1 is commit 39d06d7. Its flow, constraints, RTL and
scripts for every stage are those of commit e05f831, which run r21 built
and signed off, apart from the wording of one comment in `flow/eco.tcl`.
The release commit adds the records, the reports and the layout picture of
r21 and the sign-off record `runs/signoff.csv` written from r21.
`signoff run signoff/integrity_scheduler.toml --release` on r21's
database gave SIGNOFF PASS in 2,149 s (`runs/release.rst`, section Run
r21).

## Release 1.0

Release 1.0 is commit b44501e. Its flow, constraints, RTL and
scripts for every stage are those of commit f2d4b51, which run r20 built
and signed off. The release commit adds the records, the reports and the
layout picture of r20, the sign-off record `runs/signoff.csv` written
from r20, and `scripts/power_groups.py`, which no stage runs.
`signoff run signoff/integrity_scheduler.toml --release` on r20's
database gave SIGNOFF PASS in 1,936 s, with the record of r20's figures
matched (`runs/release.rst`). The hand-off views are
built by `make views` from a clean checkout of the release commit, which
`make signoff` does as well.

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
| `make ci` | the test command that `.ci/run` calls: sign-off's lock, design, bench, coverage and mutant checks on release 1.1, its lock, design and bench checks on the patched design (whose coverage and mutants run in `make signoff`), the lockstep comparison, the four-state reset run, the flow through global placement with its macro, supply, constraint and endpoint checks, sign-off's early checks on the placed database, and the floorplan and scan rules |
| `python3 tb/run.py` | the twelve bench runs against the reference model |
| `make place`, `make timing` | the flow through detailed placement and its timing reports per mode |
| `make gds` | the flow to GDS, with the timing gates per mode after the hold repair and the ECO |
| `make views`, `make reports` | the hand-off views with their check, and the power, IR and timing reports |
| `make signoff` | release 1.1 from a clean build with its views, its full sign-off alongside the release 1.2 ECO's stages, the ECO's hand-off reports and full sign-off, the lockstep and four-state runs on the patched design, and the project's own checks on both final databases |
| `make checks` | the project's own checks on the final database: floorplan and scan rules, scan shift through every chain, core clock skew, power ratios, SLVT share and the four-state reset run |
| `make layout_image` | the picture above, from the final DEF |
| `make eco_src`, `make eco_lockstep`, `make eco_lockstep_fault`, `make eco_xprop` | release 1.2: the patched copy, the lockstep comparison with the release RTL and its fault, and the four-state run on the patched design |
| `make eco_merge`, `make eco_layout`, `make eco_checks`, `make eco_reports`, `make eco_signoff` | release 1.2's ECO stages on `build/flow/6_final.odb`, the own checks and hand-off reports on the ECO's database, and the ECO's full sign-off |

`build/` holds every generated file and is not committed. `make signoff`
took 5 h 5 min on eight threads for run r21, with trial runs sharing the machine (4 h 16 min for r20). `.ci/run` passed on a clean clone of
commit ae381ee with an empty HOME in 1,227 s, all 8 steps passing, while
run e2's ECO stages shared the machine. Since that commit CI runs the
patched design's lock, design and bench checks, and its coverage and
mutants (about twelve minutes) run in the ECO's full sign-off under `make
signoff`; with them, on commit 287f297, CI took 2,039 s. Before the
release 1.2 steps it passed on commit 2108ffe in 1,012 s. One earlier run, on commit
9074bfe, stopped in sign-off's mutant check, which could not start its
bench script (`prlimit: failed to execute .../test=workload.sh: Text file
busy`), and passed when run again with nothing changed.
