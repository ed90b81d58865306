# bridgton-txfb

bridgton-txfb is the transmit filter bank of an HD-PLC IoT modem in IHP
SG13G2 at 137.5 MHz. It maps PAM symbols from the MAC through a tone map,
synthesizes a real 15.625 Msps line signal over 128 subbands with a
cosine-modulated filter bank (a 128-point DCT-IV through a 64-point FFT and
a 512-tap polyphase prototype), lowers its clip error by one
clip-and-refilter pass a symbol, and hands 12-bit samples to the DAC through an asynchronous
FIFO. It has nine SRAMs and is flat, with no level below `txfb`. The base
revision is `txfb`, and the final-drop revision `txfb_monitor` adds the
notch-depth monitor under the define `TXFB_NOTCH_MONITOR` in the same
outline. With the define off, the base is proved equivalent to the RTL
frozen at `cc0288f` and synthesizes to the same netlist. The third level,
`txfb_monitor_eco1`, is the final drop with late change 1 (repeat flags in
bits 7:4 of the notch flag, `ID` 0x54460201), made as an ECO on the frozen
final layout of `txfb_monitor` ([doc/eco.rst](doc/eco.rst)).

<img src="runs/50_route.png" width="260" alt="routed txfb, run 50, release 1.4">

| release | commit | built by | `signoff` |
|---|---|---|---|
| 1.0 | `1ab4fca` | run 26, `make signoff` from a clean checkout | PASS, 30 checks, both revisions |
| 1.1 | `f7b3c6c` | run 33, `make signoff` from a clean checkout | PASS, 30 checks, both revisions |
| 1.2 | `4897bb3` | run 39, `make signoff` from a clean checkout | PASS, 30 checks, both revisions |
| 1.3 | `553c570` | run 40 (the frozen levels from a clean checkout), then run 44, `make signoff` in run 40's build | PASS, 30 checks, all three levels |
| 1.4 | `3527069` | run 50: both revisions by `make signoff`'s commands from a clean checkout of `75a79ad` (the same flow), then `make eco1` and `make signoff-eco1` at `3527069` on that build | PASS, 30 checks for each revision and 31 for the late change's level |

Release 1.4 is current: both revisions laid out again with spare-cell
clusters for metal-only changes, the clock tree's buffers sized to their
loads, the flow's review findings and the register-address mend
(interface, "Configuration packets"), and the late change made again as an
ECO on the new final drop. Releases 1.0 to 1.3 stay buildable from their
commits; release 1.3's late change (an ECO whose detailed route was free
to reroute neighbours) runs at `553c570`. Each release's runs are
described in the [run index](runs/index.rst). Of the project's own checks
on release 1.4, scan shift, four-state, idle power and the spare report
pass at every level; the clock report misses in every level (see "Open
items"), and utilization passes in `txfb` and misses in the final drop and
its ECO level, so no level is signed off as a whole by the own checks.

## Targets and results

The figures come from run 50: those of `txfb` and `txfb_monitor` from its
build of `75a79ad`, and those of `txfb_monitor_eco1` from `make eco1` and
`make signoff-eco1` at `3527069` on that build, whose flow is the same.
Runs are recorded in [runs/](runs/index.rst).

| target | limit | `txfb` | `txfb_monitor` | `txfb_monitor_eco1` |
|---|---|---|---|---|
| symbol loop, `bench_symbol_cycles` | at most 1,126 | 1,065 (exact, checked) | 1,065 | 1,065 |
| DAC underflow, `bench_underflow_samples` | 0 | 0 | 0 | 0 |
| bench on the RTL | all pass | 15 of 15 | 16 of 16 | 16 of 16 (patched bench) |
| coverage | bars | pass | pass | pass |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 | 29 of 30, 18 of 20 | 28 of 30, 18 of 20 (changed modules) |
| equivalence, RTL match | proved | pass, `scan_enable` at 0 | pass, `scan_enable` at 0 | pass, against the patched RTL |
| gate-level bench | all runs | 22 of 22 | 24 of 24 | 24 of 24 |
| setup, all corners, extracted | 0 ns | +0.164 ns | +0.093 ns | +0.109 ns |
| hold, all corners | 0 ns | +0.088 ns | +0.101 ns | +0.086 ns |
| slew, capacitance, fanout | none over | pass | pass | pass |
| port buffers | every port | pass | pass | pass |
| clock-pin slew, typical corner | 150 ps | 122.9 ps | 86.0 ps | 83.2 ps |
| port register skew | 0.5 ns | 0.111 ns | 0.437 ns | 0.441 ns |
| clock insertion, skew (extracted, slow) | 2.7 ns, 0.6 ns | 2.187 ns, 0.548 ns | 2.440 ns, 0.545 ns | 2.442 ns, 0.566 ns |
| SRAM clock pin to its capture registers | 0.25 ns (own budget) | at most 0.217 ns | 0.488 ns (miss, five SRAMs) | 0.488 ns (miss, five SRAMs) |
| spare flops from their domain's median | 0.15 ns (own budget) | 0.176 ns (miss, two of 154) | 0.090 ns | 0.090 ns |
| routing | clean | 0 markers | 0 markers | 0 markers |
| antennas | clean | pass | pass | pass |
| DRC, kit's deck | clean | pass | pass | pass |
| LVS | clean | pass | pass | pass |
| power, func workload | none | 47.25 mW | 56.37 mW | 56.38 mW |
| static IR drop | 3% a rail | 0.125% | 0.141% | 0.141% |
| idle over workload, standard cells | at most 15% | 10.2% | 13.0% | 13.0% (patched bench) |
| scan, 8 chains within 10% | shift intact | pass | pass | pass (730 to 745) |
| four-state from reset, RTL | no unknown control output | pass | pass | pass (patched RTL) |
| utilization | 51% (base), about 55% (drop), 1 point either way | 50.6% | 60.2% (miss) | 60.3% (miss) |
| die area | at most 1,899,600 um2 | 1,896,846 um2 | 1,896,846 um2, same outline | same outline |
| synthesized cells | 61,000 (base), 66,000 (drop) | 26,242 | 30,877 | 31,032 |
| frozen ports, pins, pin order, outline, placement | kept | n/a | n/a | pass |
| cells added, removed, resized, moved | 110 added at most | n/a | n/a | 60, 0, 0, 0 |
| nets rerouted | 270 at most | n/a | n/a | 265 |
| wire check: only the ECO's nets differ from the frozen database | own check | n/a | n/a | pass, 265 changed (fails on a spoiled copy, `make eco1-wires-fails`) |
| spare cells, reach to each kind | 150 um, x plus y | 142.8 um, 77 clusters | 143.0 um, 85 clusters | 143.0 um, 85 clusters |
| spare copies' free loads | at least 2 | 8 reset, 6 scan enable (fewest) | 8, 6 | 8, 6 |

## Build and test

The project needs the installed tools `signoff` (the sign-off command),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, and the
IHP SG13G2 kit in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants and planted faults under `signoff`, the four-state check and its failing copy for both revisions, the flow through placement with its stage and floorplan checks, `signoff --early` on the placed database of each revision, the gate-enable check, the bench checkers and their mutants, the failing inputs of the clock, utilization and gate-enable checks, and for `txfb_monitor_eco1` the patches, its bench, mutants and planted fault, and `signoff --early` on its synthesized netlist |
| `make signoff` | the three levels from a clean checkout at pinned thread counts (6, and 7 for routing and the late change's ECO): each revision's layout to GDS, then `txfb_monitor_eco1` on the frozen database of `txfb_monitor`; for each level `signoff run --record`, the own checks and the hand-off views on its final netlist and layout, logs in `build/signoff-<level>.log`. It exits with an error while an own check fails. |
| `make eco1`, `make signoff-eco1` | the late change's level alone: the frozen level by the released scripts, the patched copy (`make eco1-source`, `build/eco1/`), its synthesis, the ECO (`eco/repeat_flags.tcl`: the edits and their placement; `eco/route_changed.tcl`: the changed nets' route in a scratch session that holds every other net; `eco/splice_routes.tcl`: that route copied into the database) and the released final stage, into `build/txfb_monitor_eco1/`; then its sign-off, own checks and hand-off views (`build/handoff/txfb_monitor_eco1/`) |
| `make handoff REVISION=...` | the hand-off views of a revision's final database in `build/handoff/<revision>/` (see `doc/integration.rst`) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow by stage in `build/<revision>/` (`REVISION=txfb` by default, or `txfb_monitor`). `eco` runs eight timing ECO rounds on the routed database (`flow/scripts/eco.tcl`), each on its own extraction, and `make final FINAL_FROM=5_2_route` skips them. |
| `make rc-measure`, `make rc-compare` | the per-layer wire values behind `flow/txfb/parasitics.tcl`, and the global-route estimate against extraction |
| `make bench` | the bench alone under `signoff` |
| `make spare-check`, `make spare-report` | the spare cells of a database against the place stage's and the grid (`SPARE_ODB`), and their reach and free loads (`CHECK_ODB`); every stage of the flow runs the check on its own database |

Each stage of the flow depends on content stamps of its scripts, RTL and
settings in `build/<revision>/stamps/`, so it is redone only when the
content of an input changes, and a fresh checkout over a kept `build/`
rebuilds nothing. Note that `make -n` also brings the stamps up to date,
and that a stamp written for the first time takes its file's date.

## Own checks

| check | target | checks | limit |
|---|---|---|---|
| scan shift | `make scan-shift` | shift through all eight chains, final netlist (Icarus) | chains within 10% |
| four-state | `make fourstate` | simulation from reset, RTL (Icarus) | no unknown control output |
| clock report | `make clock-report` | insertion and skew, SRAM clock pins against their capture registers, spare flops against their domain's registers round the cluster | 2.7 ns, 0.6 ns, 0.25 ns, 0.15 ns |
| idle power | `make idle-power` | idle over workload standard-cell power (Verilator, OpenSTA) | 15% |
| utilization | `make utilization` | utilization as the plan defines it | 51% base, 55% drop, 1 point either way |
| spare check | after every stage, `make spare-check` | clusters against the grid, spares against the place stage's database: master, place, FIRM, dont_touch, inputs on their planned nets, outputs unused | none missing, moved or used |
| spare report | `make spare-report` | reach from every standard cell to each spare kind, free loads of each cluster's reset and scan-enable copies | 150 um, 2 loads |
| gate enables | `make gate-enables` | unit clock-gate enables and SRAM controls, synthesized netlist (the FIFO's word gates are listed, not judged) | none from an asynchronously reset flop |
| bench checks | `make bench-checks` | unit gate enables against the specification's gate conditions, `SYMBOL_COUNT` across its half wrap, `CONFIG_ERRORS` into bit 15 and at saturation (bound checkers, Verilator, RTL) | no checker error |
| tree shape | part of `make cts` | the port drives the two fork buffers, each trunk only taps and unit gates | 8 loads a clock net |
| cell classes | `flow/scripts/cell_classes.tcl` | cell area by class and unit | none, a report |
| channel mouths | `make channel-mouths` | nets through each channel mouth at global route | none, a report |
| wire check | `make eco1-wires`, and after the ECO stage | every net's wires in `txfb_monitor_eco1` against the frozen database | only the nets that the ECO routed differ |

`make signoff-eco1` runs the same checks on `txfb_monitor_eco1`, with
four-state on the patched RTL, idle power with the patched bench, and the
wire check. Every check with a limit must fail on a bad input. The first
nine have a `-fails` target (for example `make scan-shift-fails`), the
wire check has `make eco1-wires-fails` (a held net's wires taken out), and
`flow/scripts/spoil_clock_trunks.tcl` spoils a tree database for the shape
check (run 30).

## Open items

- Clock report, own budgets: in `txfb` two of 154 spare flops stand 0.176
  and 0.154 ns from their neighbours' median (0.15 ns); in `txfb_monitor`
  the capture registers of five SRAMs arrive up to 0.488 ns after the
  SRAM's clock pin (0.25 ns), with the tree's insertion at 2.440 ns
  against 2.190 ns in release 1.2; in `txfb_monitor_eco1` the same five SRAMs read up to 0.488 ns. Sign-off's timing passes
  at every level. The cause of the late capture leaves was not traced
  ([runs/50_release.rst](runs/50_release.rst)).
- Utilization: `txfb_monitor` reads 60.2% and `txfb_monitor_eco1`
  60.3% against 55% (`utilization` in `signoff/pending`); `txfb`
  passes at 50.6% (run 50). The spare clusters, the targeted ECO round's
  clock pads and the late rounds' cells were not measured apart.
- Late change 1: its 265 rerouted nets meet the goal of 270 with five to spare (run 50). The route is made in a scratch session
  that holds every other net, copied into the database and repaired there
  by a detailed route, which moved 63 held nets in run 50
  ([doc/eco.rst](doc/eco.rst), "Routing"). The reset of `window_chained`
  cannot be seen at the ports (finding E7; `doc/design_review.rst`, "Late
  change 1"). Seven mutant survivors are argued equivalent but not proved
  ([runs/45_survivors.rst](runs/45_survivors.rst)). The four-state check
  of the patched RTL (`make fourstate-eco1`) has no failing copy and runs
  only in `make signoff-eco1`.
- The four-state check watches the top-level control outputs only: with
  the reset of the monitor's `eval_state` taken out it still passes, so an
  unreset register that reaches no output within the run goes unseen.
- Finding T3: the tree stage removes runs of twelve or more rebuffers
  within 100 um, and the global-route stage runs within 200 um ahead of
  each full route; both spans come from single observations (run 50's
  record). Runs that the global-route stage's last repair strings inside
  its incremental route are reported, not removed, since removing them
  there stopped the route (GRT-0228, GRT-0229).
- A metal-only change needs the spare check to take a list of the spares
  that it uses (`doc/integration.rst`, "Metal-only changes"), and the
  spares' reset paths are timed only by such a change's own sign-off
  (finding N10).
- In run 39 the second ECO round split one leaf of `clk` in `txfb`
  (`u_peak.b_q`, a detoured route) and the `dac_clk` leaf of the scan
  lockup latch in both revisions ([runs/39_release.rst](runs/39_release.rst));
  run 50's rounds were not read for it.
