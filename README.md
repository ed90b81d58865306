# bridgton-txfb

bridgton-txfb is the transmit filter bank of an HD-PLC IoT modem in IHP
SG13G2 at 137.5 MHz. It maps PAM symbols from the MAC through a tone map,
synthesizes a real 15.625 Msps line signal over 128 subbands with a
cosine-modulated filter bank (a 128-point DCT-IV through a 64-point FFT and
a 512-tap polyphase prototype), reduces its peaks by one clip-and-refilter
pass a symbol, and hands 12-bit samples to the DAC through an asynchronous
FIFO. It has nine SRAMs. The base revision is `txfb`; the final-drop
revision `txfb_monitor` adds the notch-depth monitor in the same outline.

<img src="runs/01_first_place.png" width="220" alt="placed txfb">

The design is **not signed off**. The RTL of `txfb` is complete and passes
its bench; the flow reaches detailed placement. Clock tree, routing, GDS
and the full sign-off run are still to come, and placed timing is not yet
met (below).

## Targets and results

Figures come from the run named in each row; runs are recorded in
[runs/](runs/index.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| symbol loop, `bench_symbol_cycles` | at most 1,126 | 905 | `signoff --only bench,coverage,mutants`, 0c11534 |
| DAC underflow, `bench_underflow_samples` | 0 | 0 | same run |
| bench runs on the RTL | all pass | 9 of 9 | same run |
| coverage, lines and branches | 90% | passed | same run |
| mutants | 26 of 30, 14 of 20 | passed, 8 survivors listed | same run |
| setup at the slow corner, placed | 0 ns (issue bar -0.36 ns) | -2.721 ns | run 01, bdb9ca8 |
| hold, slow and fast corners | 0 ns | not run (no clock tree) | |
| clock insertion, skew | 2.7 ns, 0.6 ns | not run | |
| utilization, cells over core less macros | 51% | 49.9% | run 01 |
| placed cells | about 30,500 | 39,573 instances | run 01 |
| idle power ratio | at most 15% | not run | |
| static IR drop | 3% a rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Build and test

The project needs the installed tools `signoff` (the sign-off command),
Yosys, OpenROAD, Verilator, KLayout and Python 3, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants under `signoff`, the flow through placement with its stage and floorplan checks, and `signoff --early` on the placed database |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, scan replacement, floorplan, power grid, placement and scan stitching in `build/txfb/` |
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

- Placed setup timing misses by 2.72 ns (run 01); the RTL fixes of the
  failing groups are in progress.
- The placed count (39,573 instances in run 01, about 5,350 of them tie
  cells since reduced to about 700) is above the planned 30,500. The
  transform engine synthesizes to about 14,500 cells against 9,000 in the
  plan, because each of its eight pipelined multipliers costs 1,000 to
  1,200 cells in this library.
- The locked limits give no `[[timing.port]]` entry for the clock and
  reset ports, nor for the functional ports in `scan_shift`, so the `sdc`
  items in `signoff/pending` stay open until the limits are revised.
- Clock tree, routing, GDS, the full `signoff run`, the own scripts of
  scan shift, four-state simulation, clock insertion and idle power, and
  the `txfb_monitor` revision are not done.
- The design is flat, so there is no flat-timing script across levels.
