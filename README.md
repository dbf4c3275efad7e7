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

The picture shows the routed layout of run r25 (release 1.2), drawn by
`flow/layout_image.py`: the pattern-table SRAMs P0 and P1 on the west, the
queue SRAMs Q0 to Q7 along the north and south edges, signal routing on M2
and M3 (green), M4 and M5 (blue) and M6 and M7 (amber) over the standard-cell
rows, and the signal pins on the west, east and south edges. The supply mesh
is left out.

## Release 1.2

Release 1.2 makes two changes to release 1.1's RTL:

- The block holds the reservation limit itself (Interface, section Check
  issue, paragraph Reservation limit). A controller that keeps a bank
  reserved past 16 samples while `dmd_ready` is low no longer hangs the
  block: the bank is taken as clear from the 17th sample, and
  `STATUS.reservation_override` (bit 14) records it.
- Every accepted demand is checked at the nodes of the bases in force at
  its acceptance (Interface, section Demand path). The demand front end
  keeps its own copy of the four bases, so a demand held in the input slice
  while software clears `enable` and rewrites the bases is no longer checked
  at nodes of the new bases. After such a rewrite, `dmd_ready` stays low
  until the held demands have left the input slice.

Release 1.2 is commit 58f2edb. Its RTL, flow, constraints and scripts for
every stage are those of commit a247896; the commits after it add only
r25's records, hand-off reports, layout picture and the sign-off record
`runs/signoff.csv` written from r25. It is laid out by the flow on twelve
threads, and is **signed off** from run r25 (`runs/release_1_2_layout.rst`): `make
signoff` from a clean clone, with the RTL of commit cc105ac and the flow of
commit a247896, resumed twice in the ECO stage from its saved databases.
Its final layout met setup and hold in every mode and corner, and every one
of the project's own checks passed. That run's sign-off passed every check
but `record`, which still held r21's figures. `signoff run --record`
wrote `runs/signoff.csv` from r25 in two runs (the checks that make the
figures, then `--only constrained` for `timed_endpoints`, which the first
left out), and `signoff run signoff/integrity_scheduler.toml --release`
on r25's database, from a checkout of commit 722d54a, gave SIGNOFF PASS in
3,398 s: 29 checks passed, with the record of r25's figures matched. An
earlier release run, before `timed_endpoints` was recorded, failed `record`
on that figure alone (73,969 against r21's 71,665). The targets table
below is r25's.

The reservation limit was first made as a functional ECO on release 1.1's
final database; the new layout replaces it. The ECO's patches, scripts and
sign-off configuration stay in `eco/reservation_limit/` and
`signoff/integrity_scheduler_reservation_limit.toml`, outside the build
and CI, and run at commit b1dbb6e, where `make signoff` builds release 1.1
and the ECO on it. `runs/reservation_limit.rst` records the ECO's runs:
its final layout in run e2 met setup and hold in every mode and corner and
passed 29 sign-off checks, with `record` failing until its figures were
written. `doc/layout_eco.png`, drawn by `flow/layout_image.py` at width
900 from run e2's `build/eco/reservation_limit/flow/6_final.def`, shows
that layout.

Tests of the two changes:

| item | result |
|---|---|
| held demands across a base rewrite (`test=base_rewrite`) | passes on the RTL of commit cc105ac and on 20 further seeds; fails on the RTL before the front end's copy of the bases (commit b4fb7b4) with a level 0 check of a demand accepted before the rewrite at its node under the new bases; fails on each of four hand mutants of the copy's logic on all 20 seeds |
| broken reservation limit, boundary and idle override (`test=reservation_hold`), `+resv_forever` | pass; the release 1.1 RTL fails both (job never presented, watchdog) |
| bench on the RTL | twelve runs; `test=base_rewrite` runs after `test=reservations` in one run, with a power-on between them |

What stays open in release 1.2:

- Mutant survivors 6 (`u_mbist.active_q`), 31 (queue 6's `bist_in_range`
  stuck at 0) and 93 (`|queue_busy` in the scoreboard's wake, which costs
  only power) have no test that catches them (`runs/mutants.rst`). A draw
  with another seed read 25 of 30, below the bar.
- A write that clears `STATUS.reservation_override` at the edge of a new
  override must leave it set; no bench check can tell that edge apart at
  the ports, so a fault that lets the clear win was not caught.
- The prefetcher forms its candidate's address from the live `CTR_BASE`
  about five cycles after a demand's acceptance. No base write can land
  that soon after `enable` is cleared, since a ring write takes several
  core cycles, but no bench run rewrites the bases with prefetches in
  flight.
- The ECO stage's make rule starts again from its first step, with the
  access retry's list of pins emptied, so a stage stopped after the clock
  step repeats the clock step's runs. r25 was resumed from the clock
  step's database by the rule's own commands (`runs/release_1_2_layout.rst`,
  section The stop).

## Status

Release 1.2 is **signed off** from run r25 (above). Release 1.1 was signed
off from run r21 (see Release 1.1), one `make signoff` from a clean
checkout of commit e05f831 with no stage resumed; `runs/release.rst` and
`runs/quarter_power.rst` record it and the runs that led there, with
`runs/electrical_eco.rst`, `runs/clock_eco.rst`, `runs/closure_runs.rst`
and `runs/preroute_timing.rst`. `signoff/pending` is empty.

What stays open:

- In the ECO session the worst setup slack reads about -3,000 ps after the
  leakage swaps (-2,890.89 ps in r21, -3,031.09 ps in r25), while the
  swapped database timed in a fresh session meets timing, as the mode gates
  and sign-off did (+5.63 ps in r21, +5.18 ps in r25). In r21 and r22 every
  path group's worst path met timing in the same session, so the figure is
  the timer's stale summary (`runs/eco_session_slack.rst`).
- Sign-off's `lef` check cannot judge the block's abstract: it belongs to
  drawn layouts, and signoff has no deck for them in ASAP7 (`error run:
  asap7 has no deck for drawn layouts`). The block's configuration has no
  `lef` check, so no pending row can hold it (`signoff/pending:
  integrity_scheduler:lef must name one check of this configuration`).
  Tried again with signoff 1.6d on 2026-12-30: `--only` still offers no
  `lef` for this block. The hand-off check's first item, which holds the
  LEF against the GDS, stands in for it (see Hand-off views).
- The repairs do not repeat exactly with the same inputs. r20 and r19 part
  at the detailed placement of the placement stage (26,037 cells mirrored
  against 26,038), and every later figure differs a little. The cause is
  the tool's mirroring step (`runs/placement_repeat.rst`). Run r20b, a
  second clean `make signoff` of f2d4b51, repeated r19's placement and
  figures and also gave SIGNOFF PASS with every own check passing. r25 has
  not been repeated, so a new `make signoff` of release 1.2 is expected
  to reproduce its figures closely, not always to the last digit.

Release 1.1's RTL was frozen at commit 9e64f45, with one change since, the
quarter-load clock gating of commit e0ce3cb, whose reason is the
quarter-load power record (`runs/quarter_power.rst`). Release 1.2 changes
it at commits b4fb7b4 (reservation limit) and cc105ac (bases of
acceptance).

| target | limit | measured in r25 | source |
|---|---|---|---|
| sustained demand rate | at least 0.999 per cycle | 1.0000 | bench `test=workload`, sign-off |
| sustained check rate | at least 3.996 per cycle | 4.0000 | bench `test=workload` |
| demand accept to first check | at most 10 cycles | 5 | bench `test=latency` |
| bench runs, RTL and final netlist | all pass | 12 of 12 on the RTL; every gate-level run on the synthesized and final netlists (24 of 24 items) | sign-off bench and gatesim |
| memory test on the final netlist | passes | passes (`test=mbist` in gatesim) | sign-off gatesim |
| line and branch coverage | 90% each | 100% (845 of 845) and 100% (443 of 443), two model branches excluded with reasons | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 and 19 of 20 | sign-off mutants |
| synthesized cells | at most 1.5 x 96,000 | 73,143 at `FILTER_ENTRIES` = 32 | sign-off size |
| die area, outline at 53% | 25,250 to 25,970 um2 | 25,656 um2 (182.736 x 140.400 um) | sign-off goals |
| setup at SS, every mode | no negative slack | +5.18 ps | sign-off slack |
| hold at SS, TT and FF, every mode | no negative slack | +2.05 ps (FF) | sign-off slack |
| slew, capacitance, fanout | Liberty and SDC limits | worst data slew 302.7 ps at SS against 320; worst capacitance 12.0 fF against 23.0; neither Liberty nor the SDC limits fanout | sign-off electrical |
| clock pin slew at TT | at most 60 ps | 49.6 ps | sign-off clocks |
| core clock skew, every register and SRAM clock pin | at most 80 ps | 73.9 ps SS, 62.2 TT, 60.2 FF | `scripts/clock_skew.py` |
| port register skew | 5% of the clock period | 26.9 ps at SS (core), 5.8 ps (ring) | sign-off clocks |
| utilization at floorplan | 53% | 53.9% | `scripts/check_floorplan.py` |
| die aspect ratio | 1.3:1 | 1.3015:1 | `scripts/check_floorplan.py` |
| flops behind clock gates | at least 95% | 97.8% (11,409 of 11,665) | `scripts/power_ratios.py` |
| idle power / full load, standard cells at SS | at most 15% | 7.7% (estimate) | `scripts/power_ratios.py` |
| quarter load / full load, standard cells at SS | at most 40% | 38.8% (estimate) | `scripts/power_ratios.py` |
| SLVT share of instances | at most 35% | 2.9% (2,417 of 82,675) | `scripts/slvt_share.py` |
| scan shift, 16 chains, final netlist | every chain | 16 of 16 pass | `scripts/scan_shift.py` |
| no control output unknown after reset | four-state run passes | passes, 256 checks | `tests/xprop/run_xprop.py` |
| static IR drop at workload power | at most 2.4% per rail | 1.48% VDD, 1.60% VSS (estimate) | sign-off ir |
| static IR drop at 1.25 times workload power | at most 3% per rail | 1.91% VDD, 2.20% VSS at SS (estimate) | `make reports`, `runs/handoff/ir.txt` |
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
reports of run r25, made from its final database by `make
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
| `make ci` | the test command that `.ci/run` calls: sign-off's lock, design, bench, coverage and mutant checks, the four-state reset run, the flow through global placement with its macro, supply, constraint and endpoint checks, sign-off's early checks on the placed database, and the floorplan and scan rules |
| `python3 tb/run.py` | the twelve bench runs against the reference model, one of which runs the reservations test and then the base rewrite test |
| `make place`, `make timing` | the flow through detailed placement and its timing reports per mode |
| `make gds` | the flow to GDS, with the timing gates per mode after the hold repair and the ECO |
| `make views`, `make reports` | the hand-off views with their check, and the power, IR and timing reports |
| `make signoff` | the flow from a clean build to GDS with its views, then the full sign-off alongside the project's own checks on the final database |
| `make checks` | the project's own checks on the final database: floorplan and scan rules, scan shift through every chain, core clock skew, power ratios, SLVT share and the four-state reset run |
| `make layout_image` | the picture above, from the final DEF |

`build/` holds every generated file and is not committed. In run r25 the
stages from synthesis to the final timing reports took 20,405 s (5 h 40
min) of run time on twelve threads, not counting the ECO clock step's
three stopped runs (2,864 s), and the full sign-off took 56 min beside
the project's own checks. Run r21 took 5 h 5 min on eight threads, with
trial runs sharing the machine. CI runs five steps (sign-off's lock,
design, bench, coverage and mutants; the four-state reset run; the flow
through global placement with its checks; sign-off's early checks; the
floorplan and scan rules), and passed on commit a247896 in 1,049 s. One
earlier run, on commit 9074bfe, stopped in sign-off's mutant check, which
could not start its bench script (`prlimit: failed to execute
.../test=workload.sh: Text file busy`), and passed when run again with
nothing changed.
