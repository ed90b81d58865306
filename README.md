# bridgton-txfb

bridgton-txfb is the transmit filter bank of an HD-PLC IoT modem in IHP
SG13G2 at 137.5 MHz. It maps PAM symbols from the MAC through a tone map,
synthesizes a real 15.625 Msps line signal over 128 subbands with a
cosine-modulated filter bank (a 128-point DCT-IV through a 64-point FFT and
a 512-tap polyphase prototype), reduces its peaks by one clip-and-refilter
pass a symbol, and hands 12-bit samples to the DAC through an asynchronous
FIFO. It has nine SRAMs. The base revision is `txfb`; the final-drop
revision `txfb_monitor` adds the notch-depth monitor in the same outline.

<img src="runs/09_route.png" width="220" alt="routed txfb, run 09">

The design is **not signed off**. The base revision `txfb` has been taken once
from RTL to GDS (run 09), and `signoff run` has run on it whole; its
verdict and every miss stand below and in `signoff/pending`. The logic
checks passed there (bench, coverage, mutants, equivalence and the RTL match,
structure), as did placement, grid, macros, parasitics, corners, the
constraint and exception checks and the own checks for scan shift and
idle power. Routing, LVS, antennas, timing, electrical limits and the
extracted clock tree missed, because that database skipped the timing repair
on the global routes and stopped detailed routing after two iterations.
The verdict was SIGNOFF FAIL with 17 checks passed; `runs/signoff.csv` holds
that run's main figures, written by `signoff run --record`.

Since then (commits `6649888` to this one) synthesis keeps bus ports, so
that `signoff run --only gatesim` passes on the netlist after the clock tree
(its row in `signoff/pending` is gone); the clock tree passes `make
clock-report` on its placement estimate (run 14); clock nets over the
fanout limit are split; the tone map's pins sit on a Metal3 track; and a
scripted timing ECO on the routed database (`make eco`) stands between
detailed routing and fill. The second pass (run 14) reached detailed
routing with no global-route overflow and its timing repaired on the global
routes to -0.396 ns setup and -0.182 ns hold; its detailed routing came
down from 38,013 violations to 2 (two Metal5 shorts, left from iteration 30
to 40) and was still running when these figures were taken, so the ECO, the GDS and a second whole
`signoff run` are not reached yet, and every row of the table below that
names run 09 is still that run's figure. The `txfb_monitor` revision is not
built.

The RTL of `txfb` is frozen at `cc0288f` (see "RTL freeze" in the
specification): a later change to `rtl/` needs a reason from a report, a
review finding or a failing test.

The design is flat: there is no level below `txfb`, so no partition runs of
its own and no flat-timing script across levels exist.

## Targets and results

Figures come from the run named in each row; runs are recorded in
[runs/](runs/index.rst). Run 09 is the first pass to GDS, in the
1,149.6 x 1,837.08 um outline, built with the flow of commit `561015a`
before its scan-stitcher change, with its detailed routing stopped after
two iterations and without the repair on the global routes.

| target | limit | measured | run, commit |
|---|---|---|---|
| symbol loop, `bench_symbol_cycles` | at most 1,126 | 1,065 | run 09 (`signoff run`), 561015a |
| DAC underflow, `bench_underflow_samples` | 0 | 0 | same run |
| bench runs on the RTL | all pass | 15 of 15 items, 11 runs | same run |
| coverage, lines and branches | 90% | pass | same run, and `make ci` |
| mutants | 85% of 30, 70% of 20 | pass; survivors below | same run |
| equivalence, RTL match | proved | pass, with `scan_enable` at 0 | same run |
| gate-level bench | all runs | error on run 09's bit-level ports; pass on the bus-port netlist after the tree (`--only gatesim`, 22 of 23 items, the 23rd its stale pending row) | run 09; run 11's tree, 6649888 |
| setup, slow corner, extracted | 0 ns | -7.916 ns, 903 endpoints | same run |
| hold, fast corner, extracted | 0 ns | -0.295 ns, 199 endpoints | same run |
| setup and hold on the routed estimate after repair | 0 ns | -0.335 ns and -0.269 ns, trial not carried to GDS; -0.396 ns and -0.182 ns | run 09 record; run 14, b4cc80a |
| clock insertion, skew (no derate) | 2.7 ns, 0.6 ns | 2.635 ns and 0.382 ns placed; 3.245 ns and 1.012 ns extracted; 2.589 ns and 0.473 ns placed | runs 08, 09; run 14 (`make clock-report` on `4_cts.odb`) |
| SRAM clock pin to capture registers | 0.25 ns | 0.261 ns (bank 2) placed; 0.579 ns (tone map) extracted; 0.189 ns (coefficients 1) placed | runs 08, 09; run 14 |
| routing | clean | 10,499 checker markers, 3,394 shorts; 2 router markers (Metal5 shorts) from iteration 30 to 40, still running | run 09; run 14 |
| antennas | clean | 24 nets | run 09 |
| DRC | clean | 2,882 markers, 2,666 of them M2.b | run 09 |
| LVS | clean | 1,266 shorts | run 09 |
| static IR drop | 3% | not run: bit-level ports, then no routed database since | run 09 |
| idle power ratio, standard cells | at most 15% | 10.1% (4.902 over 48.422 mW, slow corner, extracted) | `make idle-power` on run 09 |
| scan | 8 chains within 10% | 607 flops (603 in the last), all shift intact | `make scan-shift` on run 09 |
| four-state simulation from reset (RTL) | no unknown control output | pass; fails on a copy without the response-valid reset | `make fourstate`, `make ci` |
| global route overflow | 0 | 0 after 18 iterations; 0 after 16 | run 08; run 14 |
| channel mouths at global route (R6) | no overflow | fullest 61.6% (channel B, east) | run 08 |
| placed cells | about 30,500 | 30,581 before the tree, 32,768 final | run 09 |
| utilization, cells over core less macros | 51% | 44.0% (open) | run 09 |
| die area | 1,899,600 um2 (outline at 51%) | 2,111,907 um2 (open) | run 09 |

## Outline at RTL freeze

The outline at 51% utilization, derived with `make utilization` from the
standard-cell area after the clock tree of run 08 (642,561 um2), at 1.6:1
with the same core margins (20.16 and 22.68 um) and the 120 um east
corridor, is a die of **1,090.08 x 1,742.58 um, 1,899,541 um2** (core
1,049.76 x 1,697.22 um, west spine 145 um). Its macros stand at x = 165.12
um (pairs A to C) and 366.72 um (pair D), with pair A at y = 1,477.98 and
1,651.86 um, B at 1,043.28 and 1,217.16 um, C at 612.36 and 778.68 um, D at
22.68 and 275.94 um, and the tone map at (90.24, 22.68) um. It stands as a
goal on `die_area_um2` in `signoff/txfb.toml` (at most 1,899,600 um2).
Its first global route did not remove its overflow (run 10), so this pass
is built in the wider outline, and both the goal and the utilization
target are open items.

## Build and test

The project needs the installed tools `signoff` (the sign-off command),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, and the
IHP SG13G2 kit in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants and planted faults under `signoff`, the four-state simulation and its failing copy, the flow through placement with its stage and floorplan checks, `signoff --early` on the placed database, and the failing inputs of the clock and utilization reports |
| `make signoff` | the layout from a clean checkout to GDS, the whole `signoff run`, and the own checks below on the final netlist and layout |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow by stage in `build/txfb/`; `eco` is the timing ECO on the routed database (`flow/scripts/eco.tcl`) |
| `make bench` | the bench alone under `signoff` |

The project's own checks, each with a target that must fail on a bad input:

| check | target | bad input |
|---|---|---|
| scan shift through all eight chains (Icarus, final netlist) | `make scan-shift` | `make scan-shift-fails` (a lockup latch fed a constant) |
| four-state simulation from reset (Icarus, RTL) | `make fourstate` | `make fourstate-fails` (response valid without reset) |
| clock insertion and skew, SRAM clock pins and their capture registers | `make clock-report` | `make clock-report-fails` (ideal clocks) |
| idle over workload standard-cell power (Verilator and OpenSTA) | `make idle-power` | `make idle-power-fails` (unit gates tied open) |
| utilization as the plan defines it, and the outline at 51% | `make utilization` | `make utilization-fails` (an overfull core) |
| nets through each channel mouth at global route | `make channel-mouths` | none, a report |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the top-level testbench `txfb_tb`; `tb/unit/` unit benches, `tb/scan/` the scan shift bench, `tb/power/` the gate-level power harness |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated bench inputs; `tests/faults/` planted faults; `tests/fourstate/` the four-state run |
| `flow/` | constraints by mode, the flow's stage scripts, per-block setup and floorplan, own reports |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration, design review |
| `runs/` | run records with layout pictures and report excerpts |

## Open items

- Run 14 is the second pass: its detailed routing was at 2 markers (Metal5
  shorts) from iteration 30 to 40 and still running when these figures were taken; its
  late iterations run on one thread (24 to 36 minutes each), and the
  antenna rounds, ECO, fill, GDS and sign-off run follow it. The ECO
  stage (`flow/scripts/eco.tcl`) has not yet run on a routed database of
  this flow; its incremental global route was tried on run 09's database
  and its extraction and timing report on a copy of it, nothing more.
- Detailed routing spends its first three iterations (54 minutes at 14
  threads in run 14) on the spine next to the strips, which the legalizer
  packs to full density: global placement spreads the stream unit over the
  open rows north of pair D, inside the spine region's bounding box, and
  legalization pulls those cells back into the L-shaped region (run 11).
  The three placements that removed the packing did not route globally
  (runs 12 and 13), because the same rows carry channel D's nets north.
  A floorplan that gives channel D its own way north is needed.
- The repair on the global routes leaves hold misses that it cannot mend
  within its margin (RSZ-0064, -0.182 ns in run 14) and ends with congestion
  after its antenna diodes (GRT-0115); the ECO is meant to take both.
- The clock tree passes its own report on the placement estimate (run 14),
  but has not been measured extracted since run 09 (3.245 and 1.012 ns).
- The outline at 51% did not route globally (run 10), so this pass is in a
  wider outline, and utilization (44.0%) and the die-area goal stand open.
  A floorplan in which fewer nets cross the strips is needed first.
- The DAC reset synchronizer's first stage fed chain 0's lockup latch in
  run 09 (crossings). The stitcher now hands over from another flop: in
  run 14 the latch's input is `u_dac_reset_sync.stage2_reg`, read from the
  timing report, not yet judged by `signoff run`.
- The power and IR-drop checks need a routed database; with bus ports they
  have not yet been run on one.
- The locked limits give no `[[timing.port]]` entry for the clock, reset
  and test ports in `func`, nor for the functional ports in `scan_shift`,
  so those `sdc` items stand in `signoff/pending` until the limits are
  revised.
- Timing-driven global placement stops with RSZ-2008 (run 02), so it is
  off, and setup is repaired after legalization.
- Eight mutants survive the bench in `signoff run --only
  lock,design,bench,coverage,mutants` on the RTL and bench of `01018a4`
  (27 of 30 and 15 of 20 caught, both bars met), and no check that the
  specification supports can catch any of them.
  - 30 clears bit 2 of `cf_addr` while the stream unit is idle. The
    address is loaded again with every coefficient request, so no port
    differs.
  - 92 loads `tonemap_entry` in every cycle. The tone map's output changes
    only on a read, and every read is captured anyway, so no port differs.
  - 110 inverts bit 2 of each increment of the cycle counter, which only
    reorders the low three bits within each group of eight. Every symbol
    of the bench runs takes 1,065 cycles, and after its 1,064 increments
    the counter ends on 1,065 as it should.
  - 2 holds the test enable of the transform gate high, and 103 its
    registered enable. The idle engine's registers hold or are loaded
    again before use, so only power changes, and the bench does not reach
    inside the design. With 103 the mapping of a burst whose first beat
    carries TLAST may also start a cycle earlier, a latency that the
    specification leaves open.
  - 32 inverts bit 3 of the value stored in `SYMBOL_CYCLES`, which then
    reads 1,057 instead of 1,065. The specification defines what is
    counted but bounds the value only from above (1,126), so the bench
    cannot tell the two.
  - 106 keeps the drain's gap counter running while the drain waits, which
    delays a read by up to seven cycles after a missed slot. The
    specification sets no drain rate or output latency, and the workload's
    sustained burst still shows no gap at the DAC.
  - 96 drops the carry into the upper half of `SYMBOL_COUNT`, which shows
    only after 65,536 symbols. That is about 70 million clock cycles, far
    beyond the bench's time budget.
- No check looks at the clock-gate enables for an asynchronous fall; the
  design holds every gate open during reset and resets the enables
  synchronously, which RTL simulation cannot show.
- The `txfb_monitor` revision is specified and not built.
