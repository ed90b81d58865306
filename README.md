# bridgton-txfb

bridgton-txfb is the transmit filter bank of an HD-PLC IoT modem in IHP
SG13G2 at 137.5 MHz. It maps PAM symbols from the MAC through a tone map,
synthesizes a real 15.625 Msps line signal over 128 subbands with a
cosine-modulated filter bank (a 128-point DCT-IV through a 64-point FFT and
a 512-tap polyphase prototype), reduces its peaks by one clip-and-refilter
pass a symbol, and hands 12-bit samples to the DAC through an asynchronous
FIFO. It has nine SRAMs. The base revision is `txfb`; the final-drop
revision `txfb_monitor` adds the notch-depth monitor in the same outline.

<img src="runs/33_route.png" width="260" alt="routed txfb, run 33, release 1.1">
<img src="runs/33_monitor_route.png" width="260" alt="routed txfb_monitor, run 33, release 1.1">

| release | commit | built by | verdict |
|---|---|---|---|
| 1.0 | `1ab4fca` | run 26, `make signoff` from a clean checkout | SIGNOFF PASS, 30 checks, in both revisions; own clock report and the final drop's utilization fail |
| 1.1 | `f7b3c6c` | run 33, `make signoff` from a clean checkout | SIGNOFF PASS, 30 checks, in both revisions; own clock report fails in both, the final drop's utilization fails |

**Release 1.1 is commit `f7b3c6c`, built by run 33** (`make signoff` of
both revisions from a clean checkout with `build/` empty, every stage and
ECO round in the one `make`; see [runs/33_release.rst](runs/33_release.rst)).
**Both revisions pass `signoff` (SIGNOFF PASS, 30 checks each).** Neither
is signed off as a whole: the project's clock report fails on both (the
base's skew and four SRAM clock pins, one SRAM pin of the final drop), and
utilization fails on the final drop. Every miss stands in
`signoff/pending` with its figure and cause. Release 1.0 (`1ab4fca`, run
26) stays buildable from its commit. The targets table below is run 33.

**`txfb`** passes `signoff` with 30 checks in the landscape outline of the
floorplan document (1,742.40 x 1,088.64 um, inside the locked 1,899,600
um2): setup +0.130 ns and hold +0.070 ns at their worst corners, clock-pin
slew 122.9 ps, 49.39 mW, IR drop 0.247%, DRC, LVS, routing and antennas
clean. Of the project's own checks, scan shift, four-state, idle power
(10.0%) and utilization (50.5%) pass. The clock report reads 2.385 ns of
insertion against 2.7 (passes), but 0.698 ns of skew against 0.6, and four
SRAM clock pins more than the report's own budget of 0.25 ns from a
capture register (coef0 0.363, coef1 0.299, bank 3 0.279, bank 2
0.274 ns).

**`txfb_monitor`**, the final drop, passes `signoff` with 30 checks in the
same outline, pins and macro placement: setup +0.046 ns and hold +0.100 ns
at their worst corners, clock-pin slew 139.2 ps, 57.01 mW, IR drop
0.148%, DRC, LVS, routing and antennas clean. Of the own checks, scan shift
(eight chains of 729 to 732), four-state and idle power (13.0%) pass. The
clock report reads 2.179 ns of insertion and 0.485 ns of skew (both pass)
and misses only at bank 3's SRAM, 0.258 ns from a capture register against
0.25; utilization is 59.6% against 55% with 1 point of tolerance.

### Release 1.1 against release 1.0

The clock tree forks at its pin, with a trunk down each column's inner
edge (doc/floorplan.rst, "Clock tree"; runs 28 and 30). It took the
extracted insertion from 2.729 and 2.733 ns to 2.385 and 2.179 ns, and the
func workload's power from 55.31 and 64.38 mW to 49.39 and 57.01 mW. The
base's skew now misses instead (0.548 ns in release 1.0). Run 29 built the
fork first and stopped in its ECO rounds
([runs/29_fork_signoff.rst](runs/29_fork_signoff.rst)); run 32, `make
signoff` of `3548819`, passed in `txfb` and failed in `txfb_monitor`
([runs/32_release_attempt.rst](runs/32_release_attempt.rst)); `f7b3c6c`
then put data splits beside their drivers, held the targeted round's
clock pads to the setup slack of the paths that they delay, and split the
nets over their limits in every later round, and run 33 passed in both.

The hand-off views of both revisions build (`make handoff`, from run 26's
databases); they were not built from run 33's.

The RTL of `txfb` is frozen at `cc0288f` (see "RTL freeze" in the
specification); the monitor's additions stand under the define
`TXFB_NOTCH_MONITOR`, and with the define off the base is proved
equivalent to the frozen RTL and synthesizes to the same netlist.

The design is flat: there is no level below `txfb`, so no partition runs of
its own and no flat-timing script across levels exist.

## Targets and results

Every figure comes from run 33 (`make signoff` on a clean checkout of
`f7b3c6c`, release 1.1). Runs are recorded in [runs/](runs/index.rst).

| target | limit | `txfb` | `txfb_monitor` |
|---|---|---|---|
| symbol loop, `bench_symbol_cycles` | at most 1,126 | 1,065 (exact, checked) | 1,065 |
| DAC underflow, `bench_underflow_samples` | 0 | 0 | 0 |
| bench on the RTL | all pass | 15 of 15 | 16 of 16 |
| coverage | bars | pass, lines 99.3%, branches 99.0% | pass, lines 99.3%, branches 99.1% |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 16 of 20; survivors below | 29 of 30, 18 of 20; survivors below |
| equivalence, RTL match | proved | pass, with `scan_enable` at 0 | pass, with `scan_enable` at 0 |
| gate-level bench | all runs | 22 of 22 | 24 of 24 |
| setup, all corners, extracted | 0 ns | +0.130 ns | +0.046 ns |
| hold, all corners | 0 ns | +0.070 ns | +0.100 ns |
| slew, capacitance, fanout | none over | pass | pass |
| port buffers | every port | pass | pass |
| clock-pin slew, typical corner | 150 ps | 122.9 ps | 139.2 ps |
| port register skew | 0.5 ns | 0.267 ns | 0.230 ns |
| clock insertion, skew (extracted, slow; `make clock-report`) | 2.7 ns, 0.6 ns | 2.385 ns, 0.698 ns (miss) | 2.179 ns, 0.485 ns |
| SRAM clock pin to its capture registers (`make clock-report`) | 0.25 ns (own budget) | coef0 0.363, coef1 0.299, bank 3 0.279, bank 2 0.274 ns (miss); the rest at most 0.222 ns | bank 3 0.258 ns (miss); the rest at most 0.225 ns |
| routing | clean | 0 markers | 0 markers |
| antennas | clean | pass | pass |
| DRC, kit's deck | clean | 0 markers | 0 markers |
| LVS | clean | pass | pass |
| power, func workload | none | 49.39 mW | 57.01 mW |
| static IR drop | 3% a rail | 0.247% | 0.148% |
| idle over workload, standard cells (`make idle-power`) | at most 15% | 10.0% | 13.0% |
| scan, 8 chains within 10% (`make scan-shift`) | shift intact | pass, 603 to 607 | pass, 729 to 732 |
| four-state from reset, RTL (`make fourstate`) | no unknown control output | pass | pass |
| utilization (`make utilization`) | 51% (base), about 55% (drop), 1 point either way | 50.5% | 59.6% (miss) |
| die area | at most 1,899,600 um2 | 1,896,846 um2 | 1,896,846 um2, same outline |
| synthesized cells | 61,000 (base), 66,000 (drop) | 26,256 | 30,898 |

## Build and test

The project needs the installed tools `signoff` (the sign-off command),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, and the
IHP SG13G2 kit in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants and planted faults under `signoff`, the four-state simulation and its failing copy, the content stamps on a flow of fake tools and their failing versions, the flow through placement with its stage and floorplan checks, `signoff --early` on the placed database, the gate-enable check, the bound gate and count checkers on the RTL and their mutants, and the failing inputs of the clock, utilization and gate-enable checks |
| `make signoff` | both revisions from a clean checkout, side by side at pinned thread counts (6, and 7 for routing): each layout to GDS, the whole `signoff run --record`, and the own checks below on its final netlist and layout; logs in `build/signoff-<revision>.log` |
| `make handoff REVISION=...` | the hand-off views of a revision's final database in `build/handoff/<revision>/`: GDS, abstract LEF, Liberty at the slow and fast corners (each written alone), netlist, SPEF at both corners, SDC of each mode (see `doc/integration.rst`) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow by stage in `build/<revision>/` (`REVISION=txfb` by default, or `txfb_monitor`); `eco` is the timing ECO on the routed database in eight rounds (`flow/scripts/eco.tcl`), each on parasitics extracted in a session of its own (`flow/scripts/extract.tcl`) at sign-off's corner factors: every SRAM net again, a split of what is over its extracted limits (`flow/scripts/eco_split.tcl`), a clean-up, the targeted edits of `flow/scripts/eco_targets.tcl` (clock arrival window, clock sinks over their slew, weak drivers and buffer chains on failing setup paths, port hold), a split and repair with 0.1 ns of setup margin, hold repair with 0.1 ns of margin, the retap of late clock sinks' own buffers, and the alignment of the SRAMs' clock pins with their capture registers (`flow/scripts/eco_retap.tcl`); `make final FINAL_FROM=5_2_route` skips it |
| `make rc-measure`, `make rc-compare` | the per-layer wire values behind `flow/txfb/parasitics.tcl`, and the global-route estimate against extraction on the nets of the 100 worst paths |
| `make bench` | the bench alone under `signoff` |

Each stage of the flow depends on content stamps of its scripts, RTL and
settings in `build/<revision>/stamps/`, so it is redone only when the
content of an input changes, and a fresh checkout over a kept `build/`
rebuilds nothing. Note that `make -n` also brings the stamps up to date,
and that a stamp written for the first time takes its file's date.
`make ci` tests this on a flow of fake tools (`make stamps`), and with the
date rules and with stamps that are always or never rewritten, where it
must fail (`make stamps-fails`).

The project's own checks, each with a target that must fail on a bad input:

| check | target | bad input |
|---|---|---|
| scan shift through all eight chains (Icarus, final netlist) | `make scan-shift` | `make scan-shift-fails` (a lockup latch fed a constant) |
| four-state simulation from reset (Icarus, RTL) | `make fourstate` | `make fourstate-fails` (response valid without reset) |
| clock insertion and skew, SRAM clock pins and their capture registers | `make clock-report` | `make clock-report-fails` (ideal clocks) |
| idle over workload standard-cell power (Verilator and OpenSTA) | `make idle-power` | `make idle-power-fails` (unit gates tied open) |
| utilization as the plan defines it | `make utilization` | `make utilization-fails` (an overfull core) |
| no unit clock-gate enable or SRAM control from an asynchronously reset flop (synthesized netlist) | `make gate-enables` | `make gate-enables-fails` (two enables moved to an asynchronous reset) |
| unit gate enables against the specification's gate conditions, and `SYMBOL_COUNT` across its half wrap (bound checkers, Verilator, RTL) | `make bench-checks` | `make bench-checks-fails` (five mutants of the gates and the counter) |
| the tree stage's shape: the port drives the two fork buffers, each trunk only taps and unit gates, no clock net over 8 loads | part of `make cts` | `flow/scripts/spoil_clock_trunks.tcl` on a tree database (run once on run 28's tree, see run 30) |
| cell area by class and unit of a database | `flow/scripts/cell_classes.tcl` | none, a report |
| nets through each channel mouth at global route | `make channel-mouths` | none, a report |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the top-level testbench `txfb_tb`; `tb/unit/` unit benches, `tb/scan/` the scan shift bench, `tb/power/` the gate-level power harness, `tb/checks/` the bound gate and count checkers |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated bench inputs and the checkers' mutant patches; `tests/faults/` planted faults; `tests/fourstate/` the four-state run; `tests/stamps/` the content-stamp test |
| `flow/` | constraints by mode, the flow's stage scripts, per-block setup and floorplan, own reports |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration, design review |
| `runs/` | run records with layout pictures and report excerpts |

## Open items

- Clock insertion and skew: release 1.0 reads 2.729 ns (`txfb`) and
  2.733 ns (`txfb_monitor`) of insertion against 2.7 ns on the extracted
  tree (run 26), because every sink shared about 1,000 um of trunk round
  the strips; five attempts below that detour (runs 17 to 26) and the
  fork at the pin, the sixth, which took it to 2.438 and 2.471 ns (run 29).
  Run 29's skew missed instead, 0.690 and 0.686 ns against 0.6. Release
  1.1 (run 33) reads 2.385 ns and 0.698 ns of skew in `txfb` (miss: its
  earliest sinks, a polyphase multiplier lane and `u_transform.tf_done`,
  at 1.687 ns, its latest the polyphase `coef0_q` at 2.385 ns) and
  passes in `txfb_monitor` (2.179 and 0.485 ns). The targeted ECO round's
  pads cannot lift the earliest sinks, which hang from leaves that also
  drive other buffers (run 32's trials). Attempts at the skew since the
  fork: the tree stage's padding window (run 30), the ECO's pads (runs 29
  and 32) and pads held to setup (run 33). Sign-off's own clock checks
  pass in every run.
- SRAM clock pins against their capture registers, an own budget of
  0.25 ns: 0.272 ns at `txfb`'s bank 2 and 0.300 ns at `txfb_monitor`'s
  tail 1 in release 1.0 (run 26; tail 1's capture registers arrive
  0.518 ns apart among themselves). In release 1.1 (run 33) `txfb` misses
  at coef0 (0.363 ns), coef1 (0.299), bank 3 (0.279) and bank 2 (0.274),
  and `txfb_monitor` at bank 3 (0.258 ns); run 32's final drop had passed
  (0.221 ns at most), and its base's coef0 capture registers arrived
  between 1.726 and 2.391 ns among themselves, so that no single SRAM
  clock time lies within 0.25 ns of all of them.
- `txfb_monitor`: utilization is 61.1% in release 1.0, 59.4% in run 29 and
  59.6% in release 1.1 (runs 32 and 33), against 55% with 1 point of
  tolerance. The monitor's own cells and its
  control and status registers in the stream unit, with the flow's cells
  on both, read 60.5% alone (run 27). Three attempts: the classes behind
  the extra area (run 27), the monitor's registers against its function
  (run 31, 3 bits found and left for the monitor's next change) and the
  forked tree (run 29, 22,192 um2 less). The outline is locked, and the
  specification gives the monitor's size as built and the 59% it implies.
- Run 29's ECO rounds stopped on RSZ-0074 in `txfb` (buffering on a net
  whose global route reached one of its two pins) and on DRT-0352 in both
  revisions (the detailed router refused to start after an incremental
  global route with overflow). The late rounds now repair without
  buffering in both revisions, and an empty incremental global route runs
  before each detailed route of a round and after each antenna repair;
  runs 32 and 33 ran every round of both revisions without a stop.
- `txfb_monitor`'s ECO rounds pass through a break that the later rounds
  must mend. Its second round splits the clock leaf that drives banks 0, 1
  and 3's clock pins over 0.316 pF of wire (0.523 ns of slew at bank 3),
  which moves those pins from about 1.96 to 2.28 ns; their data pins under
  0.03 ns of hold go from 18 to 136, and the third round's 308 hold
  buffers (182 in run 32) stand in channel A's west mouth, where the
  incremental global route finds no horizontal track left, so that their
  routes go beyond the east end of bank 0 (0.43 pF for a 180 um
  connection, -8.737 ns). In run 32 the later rounds did not split what
  stayed over its limits and the final drop failed `signoff`; in run 33
  they did, and its tenth round ended at +0.046 ns. The cause, one leaf for
  three SRAMs far apart, lies at the tree stage and is not mended: leaving
  the SRAM pins off the split keeps bank 3's slew over the limit, and a
  trial with the router's layer reserves at 0 kept the detours (run 32).
- `make signoff` exits with an error while an own check fails, as it did
  in runs 26, 32 and 33.
- The final drop's placement put `u_transform.bf1_a[0]_reg` in channel B
  with its loads in channel A, and butterfly 1's `diff_sum` registers in
  the east column; its setup paths were 1.9 ns short after routing and
  were closed only by the targeted round's splits (run 25). A placement
  that keeps butterfly 1 together was not found.
- The `fifo` bench run drives `dac_clk` at 500 MHz for six symbols, faster
  than the specification allows, so that the drain's spacing shows at the
  port; the rest of the bench stays within the specified clock range.
- Six mutants survive the bench in `signoff run signoff/txfb.toml --only
  lock,design,bench,mutants -j 2` (28 of 30 and 16 of 20 caught, both
  bars met, the same survivors in runs 26 and 33). Mutant 32, which inverts
  bit 3 of the stored `SYMBOL_CYCLES`, is caught by the exact value that
  the workload reads, and 106, which keeps the drain's gap counter
  running while the drain waits, by the drain spacing after a DAC reset
  in the `fifo` run. Of the survivors, 2, 103 and 96 are caught by the
  project's own bench checks (`make bench-checks`), which run outside
  `signoff` and so do not raise its score. The signoff bench may neither
  bind a module into the design nor name anything inside `dut` (its
  design check `bench/inside` fails on both), and its mutant runs
  simulate a flattened netlist in which the unit state has no names.
  - 30 clears bit 2 of `cf_addr` while the stream unit is idle. The
    address is loaded again with every coefficient request, so no port
    differs.
  - 92 loads `tonemap_entry` in every cycle. The tone map's output changes
    only on a read, and every read is captured anyway, so no port differs.
  - 110 inverts bit 2 of each increment of the cycle counter, which only
    reorders the low three bits within each group of eight. Every symbol
    takes exactly 1,065 cycles, and after its 1,064 increments the counter
    ends on 1,065 as it should. No symbol of another length exists to
    show the difference.
  - 2 holds the test enable (pin SCE) of the transform gate high, and 103
    its registered enable. Only power changes at the ports. With 103 the
    mapping of a burst whose first beat carries TLAST may also start a
    cycle earlier, a latency that the specification leaves open. The gate
    checker (`tb/checks/txfb_gate_checker.sv`) holds the enable of every
    unit gate to the specification's table of gate conditions, one cycle
    after them, and every test enable to `scan_enable`, and it fails on
    both.
  - 96 drops the carry into the upper half of `SYMBOL_COUNT`, which shows
    only after 65,536 symbols, about 70 million clock cycles. The count
    checker (`tb/checks/txfb_count_checker.sv`) sets the counter to
    0x0000FFFD after the second symbol of the run `+test=workload
    +count_wrap`, expects 0x00010001 four symbols later and then restores
    the count, and it fails on this mutant.
- In `txfb_monitor` three mutants survive the same run (29 of 30 and 18 of
  20 caught, as in runs 26 and 33). Its mutant 2 is 2 of `txfb`, the transform
  gate's SCE pin on the net that the report names after
  `u_gate_monitor.test_enable`, and 93 and 98 are 92 and 96 of `txfb` on
  the same lines. The gate checker catches 2 and the count checker 98.
- `make bench-checks` builds each revision's signoff bench on the RTL with
  both checkers bound into `txfb` and runs its runs and the wrap run.
  `make bench-checks-fails` applies each mutant's change to a copy of the
  RTL (`tests/cases/mutants/`) and requires the checker's error. Both are
  part of `make ci`.
- The clock gates that synthesis puts on the FIFO's storage words take
  their enables from behind the write side's pointer synchronizer, which
  the core reset clears asynchronously. `make gate-enables` lists them and
  does not judge them, as the specification describes.
