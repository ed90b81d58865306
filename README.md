# bridgton-txfb

bridgton-txfb is the transmit filter bank of an HD-PLC IoT modem in IHP
SG13G2 at 137.5 MHz. It maps PAM symbols from the MAC through a tone map,
synthesizes a real 15.625 Msps line signal over 128 subbands with a
cosine-modulated filter bank (a 128-point DCT-IV through a 64-point FFT and
a 512-tap polyphase prototype), reduces its peaks by one clip-and-refilter
pass a symbol, and hands 12-bit samples to the DAC through an asynchronous
FIFO. It has nine SRAMs. The base revision is `txfb`; the final-drop
revision `txfb_monitor` adds the notch-depth monitor in the same outline.

<img src="runs/03_place.png" width="220" alt="placed txfb, run 03">

The design is **not signed off**. The RTL of `txfb` is complete and passes
its bench, coverage and mutants; the flow reaches detailed placement with
scan stitched, where setup timing is met with ideal clocks, and a trial
clock tree (`make cts`, not in CI) that misses its insertion and skew
limits. Routing, GDS and the full sign-off run are still to come.

## Targets and results

Figures come from the run named in each row; runs are recorded in
[runs/](runs/index.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| symbol loop, `bench_symbol_cycles` | at most 1,126 | 1,065 | `make ci-bench`, cc0288f |
| DAC underflow, `bench_underflow_samples` | 0 | 0 | same run |
| bench runs on the RTL | all pass | 10 of 10 | same run |
| coverage, lines and branches | 90% | passed | same run |
| mutants | 26 of 30, 14 of 20 | passed, 8 survivors (below) | same run |
| slowed-loop fault raises underflow | fails the bench | caught: `underflow_samples` 599, `symbol_cycles` 1,365 | `signoff --only faults`, cc0288f |
| setup, slow corner, placed, ideal clocks | 0 ns | +0.028 ns, TNS 0 | run 03, 7d3382c |
| hold, slow and fast corners | 0 ns | +0.051 ns at the slow corner after the trial tree; fast corner not run | run 04 |
| clock insertion, skew | 2.7 ns, 0.6 ns | 3.129 ns, 0.864 ns (missed; first trial tree) | run 04, 7d3382c |
| utilization, cells over core less macros | 51% | 48.1% in the plan's outline | run 03 |
| placed cells | about 30,500 | 30,517 standard cells before the tree | run 03 |
| scan | 8 chains within 10% | 8 chains of 603 to 607 flops | run 03 |
| four-state simulation from reset (RTL) | no unknown control output | pass; fails on a copy without the response-valid reset | `make fourstate`, 096a8bd |
| idle power ratio | at most 15% | not run | |
| static IR drop | 3% a rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Build and test

The project needs the installed tools `signoff` (the sign-off command),
Yosys, OpenROAD, Verilator, KLayout and Python 3, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants and planted faults under `signoff`, the four-state simulation and its failing copy, the flow through placement with its stage and floorplan checks, and `signoff --early` on the placed database |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, scan replacement, floorplan, power grid, placement and scan stitching in `build/txfb/` |
| `make cts` | the trial clock tree with hold and setup repair at the slow corner |
| `make bench` | the bench alone under `signoff` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the top-level testbench `txfb_tb`; `tb/unit/` holds unit benches |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated bench inputs; `tests/faults/` planted faults |
| `flow/` | constraints by mode, the Tcl flow library, per-block setup and floorplan |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run records with layout pictures and report excerpts |

## Open items

- The trial clock tree (runs 04 and 05) misses the insertion and skew
  limits; the plan's tree structure is not built yet.
- Routing, GDS and the full `signoff run`, with
  the own scripts for scan shift, four-state simulation, clock insertion,
  idle power and utilization, are not done. Neither is the
  `txfb_monitor` revision, whose interface is specified.
- The placed count equals the plan before the clock tree and hold repair,
  which the plan counts in, so the final count will be above it. The
  transform engine synthesizes to 14,706 cells against 9,000 in the plan,
  because each of its pipelined multipliers costs 1,000 to 1,200 cells in
  this library, and three lanes, the fewest allowed, are built.
- The locked limits give no `[[timing.port]]` entry for the clock, reset
  and test ports in `func`, nor for the functional ports in `scan_shift`,
  so those `sdc` items stand in `signoff/pending` until the limits are
  revised.
- Timing-driven global placement stops with RSZ-2008 (run 02), so it is
  off, and setup is repaired after legalization.
- Mutants that survive the bench: the clock-gate test enable and the
  transform gate enable held open (power only, not visible at the ports),
  the tone-map capture enable held high (the SRAM output holds, so no port
  sees it), the drain gap counter (the drain rate is not specified at the
  ports), and four in the `SYMBOL_CYCLES` counter and its update, whose
  exact value the specification leaves to the implementation within
  1,126 cycles.
- No check looks at the clock-gate enables for an asynchronous fall; the
  design holds every gate open during reset and resets the enables
  synchronously, which RTL simulation cannot show.
- The design is flat, so there is no flat-timing script across levels.
