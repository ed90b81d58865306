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

<img src="runs/39_route.png" width="260" alt="routed txfb, run 39, release 1.2">

| release | commit | built by | `signoff` |
|---|---|---|---|
| 1.0 | `1ab4fca` | run 26, `make signoff` from a clean checkout | PASS, 30 checks, both revisions |
| 1.1 | `f7b3c6c` | run 33, `make signoff` from a clean checkout | PASS, 30 checks, both revisions |
| 1.2 | `4897bb3` | run 39, `make signoff` from a clean checkout | PASS, 30 checks, both revisions |
| 1.3 | `553c570` | run 40 (the frozen levels from a clean checkout), then run 44, `make signoff` in run 40's build | PASS, 30 checks, all three levels |

Release 1.3 is current. Release 1.4, a base-layer re-spin of both
revisions with spare-cell clusters for metal-only changes, the clock
tree's buffers sized to their loads and the flow's open review findings
closed, is in progress on `main` and has not been built by `make signoff`
yet (see "Open items"). Releases 1.0 to 1.3 stay buildable from their
commits, and each release's runs are described in the
[run index](runs/index.rst). Of the project's own checks, scan shift,
four-state, idle power and the clock report pass at every level of release
1.3. Utilization passes in `txfb` and misses in the final drop and its ECO
level (58.8% and 58.9% against 55%), so neither is signed off as a whole.

## Targets and results

The figures of `txfb` and `txfb_monitor` come from run 39 (`make
signoff` on a clean checkout of `4897bb3`, release 1.2), and came back
exactly in runs 40, 42 and 44. Those of `txfb_monitor_eco1` come from run
44 (`make signoff` of `553c570`), and run 42 read the same. Runs are
recorded in [runs/](runs/index.rst). The spare rows come from run 46, which took
the spares alone (`3f0e4c5`) through the whole flow on release 1.3's tree.
Both revisions passed `signoff` with 30 checks, and the late change's
level on its final drop with 31 once its ECO repaired antennas in more
rounds (`5a8d388`). Of the own checks,
`txfb` missed the clock report's SRAM section (bank 2 at 0.273 ns against
0.25 ns) and `txfb_monitor` utilization (61.8%, the tree not yet sized).
No release has the spares yet.

| target | limit | `txfb` | `txfb_monitor` | `txfb_monitor_eco1` |
|---|---|---|---|---|
| symbol loop, `bench_symbol_cycles` | at most 1,126 | 1,065 (exact, checked) | 1,065 | 1,065 |
| DAC underflow, `bench_underflow_samples` | 0 | 0 | 0 | 0 |
| bench on the RTL | all pass | 15 of 15 | 16 of 16 | 16 of 16 (patched bench) |
| coverage | bars | pass | pass | pass |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 16 of 20 (runs 26 and 33) | 29 of 30, 18 of 20 (runs 26 and 33) | 28 of 30, 18 of 20 (changed modules) |
| equivalence, RTL match | proved | pass, `scan_enable` at 0 | pass, `scan_enable` at 0 | pass, against the patched RTL |
| gate-level bench | all runs | 22 of 22 | 24 of 24 | 24 of 24 |
| setup, all corners, extracted | 0 ns | +0.205 ns | +0.114 ns | +0.114 ns |
| hold, all corners | 0 ns | +0.056 ns | +0.100 ns | +0.090 ns |
| slew, capacitance, fanout | none over | pass | pass | pass |
| port buffers | every port | pass | pass | pass |
| clock-pin slew, typical corner | 150 ps | 122.2 ps | 73.0 ps | 73.1 ps |
| port register skew | 0.5 ns | 0.258 ns | 0.213 ns | 0.213 ns |
| clock insertion, skew (extracted, slow) | 2.7 ns, 0.6 ns | 2.277 ns, 0.535 ns | 2.190 ns, 0.492 ns | 2.194 ns, 0.496 ns |
| SRAM clock pin to its capture registers | 0.25 ns (own budget) | at most 0.172 ns | at most 0.198 ns | at most 0.196 ns |
| routing | clean | 0 markers | 0 markers | 0 markers |
| antennas | clean | pass | pass | pass |
| DRC, kit's deck | clean | pass | pass | pass |
| LVS | clean | pass | pass | pass |
| power, func workload | none | 49.23 mW | 57.10 mW | 57.11 mW |
| static IR drop | 3% a rail | 0.159% | 0.148% | 0.148% |
| idle over workload, standard cells | at most 15% | 9.8% | 12.9% | 12.9% |
| scan, 8 chains within 10% | shift intact | pass | pass | pass (729 to 745) |
| four-state from reset, RTL | no unknown control output | pass | pass | pass |
| utilization | 51% (base), about 55% (drop), 1 point either way | 50.1% | 58.8% (miss) | 58.9% (miss) |
| die area | at most 1,899,600 um2 | 1,896,846 um2 | 1,896,846 um2, same outline | same outline |
| synthesized cells | 61,000 (base), 66,000 (drop) | 26,256 | 30,898 | 31,064 |
| frozen ports, pins, pin order, outline, placement | kept | n/a | n/a | pass |
| cells added, removed, resized, moved | 110 added at most | n/a | n/a | 56, 0, 0, 0 |
| nets rerouted | 550 at most | n/a | n/a | 272 |
| spare cells, reach to each kind (release 1.4 trial) | 150 um, x plus y | 142.6 um, 77 clusters | 142.7 um, 85 clusters | not built |
| spare copies' free loads (release 1.4 trial) | at least 2 | 8 reset, 6 scan enable | 8, 6 | not built |
| spare flops from their domain's median (release 1.4 trial) | 0.15 ns (own budget) | 0.126 ns | 0.107 ns | not built |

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

- Release 1.4 is not built. Its spare clusters, checks and reports, the
  tree's sizing and the flow findings' fixes are on `main`. The spares
  alone went through the whole flow (run 46), and all of them together to
  global route (run 48), but no `make signoff` from a clean checkout has
  run on them ([run index](runs/index.rst)).
- Utilization: release 1.3's `txfb_monitor` reads 58.8% and
  `txfb_monitor_eco1` 58.9% against 55% (`utilization` in
  `signoff/pending`). With the spares and the sized tree, run 48 reads
  0.3 points (`txfb`) and 0.4 to 0.5 points (`txfb_monitor`) above run 39
  at global route, an estimated 50.4% and 59.2% at the final databases,
  so neither revision is yet back to release 1.3's figure. The hold cells
  that stand well over their margin (about 4,700 um2 a revision, run 47)
  and the scan-enable tree (about 1,400 um2) are not yet taken.
- Finding T3: the rebuffer runs on the global-route stage's last route are
  reported, not removed, since the removal cost 2 ns in run 48.
- Findings T6, T7 and the ECO's sizing on estimated parasitics are made in
  the flow (`doc/design_review.rst`, "Tree-stage leaves"), but no ECO round
  with them has run on a release 1.4 database.
- A metal-only change needs the spare check to take a list of the spares
  that it uses (`doc/integration.rst`, "Metal-only changes"), and the
  spares' reset paths are timed only by such a change's own sign-off
  (finding N10).
- Late change 1: the reset of `window_chained` cannot be seen at the
  ports (finding E7); `doc/design_review.rst`, "Late change 1". Seven
  mutant survivors are argued equivalent but not proved
  ([runs/45_survivors.rst](runs/45_survivors.rst)).
- The second ECO round splits one leaf of `clk` in `txfb` (`u_peak.b_q`,
  a detoured route) and the `dac_clk` leaf of the scan lockup latch in
  both revisions ([runs/39_release.rst](runs/39_release.rst)).
