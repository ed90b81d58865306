# bridgton-txfb

bridgton-txfb is the transmit filter bank of an HD-PLC IoT modem in IHP
SG13G2 at 137.5 MHz. It maps PAM symbols from the MAC through a tone map,
synthesizes a real 15.625 Msps line signal over 128 subbands with a
cosine-modulated filter bank (a 128-point DCT-IV through a 64-point FFT and
a 512-tap polyphase prototype), reduces its peaks by one clip-and-refilter
pass a symbol, and hands 12-bit samples to the DAC through an asynchronous
FIFO. It has nine SRAMs. The base revision is `txfb`; the final-drop
revision `txfb_monitor` adds the notch-depth monitor in the same outline.

<img src="runs/15_route.png" width="220" alt="routed txfb, run 15">

The design is **not signed off**. The base revision `txfb` has been taken
twice from RTL to GDS, and `signoff run` has run whole on both. The latest
is run 15 (the flow of commit `970159e`, and `signoff run --record` on the
tree of `72c0826` with the ECO and extraction changes of the next commit,
stages that run 15 skipped): SIGNOFF FAIL with 18 checks passed.
It took run 14's placement, clock tree and repair on the global routes,
routed in 17 iterations of the detailed router, and went to GDS without
the timing ECO. The logic checks, placement, grid, macros, parasitics,
corners, the constraint and exception checks, power (55.5 mW), IR drop
(0.24%) and the reset crossing now pass. Detailed routing left 7 markers,
the kit's deck 3, and LVS 5 shorts, all at three places. Setup misses by
3.652 ns at the slow corner and hold by 0.060 ns at the fast corner,
because extraction put the long nets round the strips 2.2 ns below their
global-route estimate, and 104 nets break the antenna rule, because the
antenna rounds belong to the ECO stage. Every miss stands in
`signoff/pending` with its figure, and `runs/signoff.csv` holds the run's
main figures.

The timing ECO on the routed database (`make eco`) repaired the same
extracted parasitics to -0.175 ns setup and +0.033 ns hold before its
routing (its own timing), and was still in its first antenna round when
these figures were taken, so no sign-off figure comes from it yet. The `txfb_monitor` revision is not
built.

The RTL of `txfb` is frozen at `cc0288f` (see "RTL freeze" in the
specification): a later change to `rtl/` needs a reason from a report, a
review finding or a failing test.

The design is flat: there is no level below `txfb`, so no partition runs of
its own and no flat-timing script across levels exist.

## Targets and results

Figures come from the run named in each row; runs are recorded in
[runs/](runs/index.rst). Run 15 is the second pass to GDS, in the
1,149.6 x 1,837.08 um outline, with the flow of commit `970159e` and
without the timing ECO; run 09 was the first, with detailed routing
stopped after two iterations and no repair on the global routes.

| target | limit | measured | run, commit |
|---|---|---|---|
| symbol loop, `bench_symbol_cycles` | at most 1,126 | 1,065 | run 15 (`signoff run`), 72c0826 |
| DAC underflow, `bench_underflow_samples` | 0 | 0 | same run |
| bench runs on the RTL | all pass | 15 of 15 items, 11 runs | same run |
| coverage, lines and branches | 90% | pass | same run, and `make ci` |
| mutants | 85% of 30, 70% of 20 | pass; survivors below | same run |
| equivalence, RTL match | proved | pass, with `scan_enable` at 0 | same run |
| gate-level bench | all runs | pass, 22 of 22 items | same run |
| setup, slow corner, extracted | 0 ns | -3.652 ns, 445 endpoints (run 09: -7.916 ns) | same run |
| hold, fast corner, extracted | 0 ns | -0.060 ns, 17 endpoints (run 09: -0.295 ns) | same run |
| setup and hold after the ECO's repair, extracted, before its routing | 0 ns | -0.175 ns and +0.033 ns, the ECO's own timing, not a sign-off figure | `make eco` on run 15's routed database |
| clock insertion, skew (no derate) | 2.7 ns, 0.6 ns | 2.893 ns and 0.713 ns extracted (2.589 and 0.473 ns on run 14's placement estimate) | run 15 (`make clock-report`) |
| port register skew | 0.5 ns | 0.507 ns, 1 of 141 registers over | run 15 (`signoff run`) |
| clock-pin slew, typical corner | 150 ps | 188.8 ps at 6 registers | same run |
| SRAM clock pin to capture registers | 0.25 ns | pass, extracted | run 15 (`make clock-report`) |
| slew and capacitance, slow corner | none over | 411 and 90 pins over | run 15 (`signoff run`) |
| routing | clean | 7 checker markers, 4 shorts in the trace (run 09: 10,499 and 3,394) | same run |
| antennas | clean | 104 nets, ratio up to 323 | same run |
| DRC | clean | 3 markers, 2 M1.b and 1 M1.e (run 09: 2,882) | same run |
| LVS | clean | 5 shorts (run 09: 1,266) | same run |
| power, func workload | none | 55.52 mW at the typical corner | same run |
| static IR drop | 3% | 0.24% (2.87 mV) | same run |
| idle power ratio, standard cells | at most 15% | 9.8% (4.774 over 48.769 mW, slow corner, extracted) | run 15 (`make idle-power`) |
| scan | 8 chains within 10% | 607 flops (603 in the last), all shift intact | run 15 (`make scan-shift`) |
| four-state simulation from reset (RTL) | no unknown control output | pass; fails on a copy without the response-valid reset | `make fourstate`, `make ci` |
| global route overflow | 0 | 0 after 16 iterations | run 14 (run 15's global route) |
| channel mouths at global route (R6) | no overflow | fullest 61.6% (channel B, east) | run 08 |
| placed cells | about 30,500 | 26,242 synthesized, 33,654 on the final database with the tree and repairs | run 15 (`signoff run`, `make utilization`) |
| utilization, cells over core less macros | 51% | 45.1% (open) | run 15 (`make utilization`) |
| die area | 1,899,600 um2 (outline at 51%) | 2,111,907 um2 (open) | run 15 (`signoff run`) |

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
| `make place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow by stage in `build/txfb/`; `eco` is the timing ECO on the routed database (`flow/scripts/eco.tcl`), on parasitics extracted in a session of its own (`flow/scripts/extract.tcl`); `make final FINAL_FROM=5_2_route` skips it |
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

- Run 15 went to GDS without the timing ECO, so setup (-3.652 ns), hold
  (-0.060 ns), slew and capacitance (411 and 90 pins) and the antennas
  (104 nets) miss. The ECO stage (`make eco`) takes all four on the
  extracted database. Its first run stopped in detailed routing with
  DRT-1010 on 38 untouched nets that end on SRAM pins. Its second run,
  with extraction in a session of its own and every SRAM net routed
  again, got past the error and ended its 17 routing iterations on 17
  markers (6 at best), then put 191 diodes on 106 nets in its first
  antenna round and was routing again when these figures were taken. It
  wrote no database, and nothing of it has been judged by `signoff run`.
- The router leaves markers at three places (run 15): bank 2's pin corner,
  a clock net against a VSS pin at bank 2's north edge, and a net against
  a cell of the DAC FIFO. They give the 7 routing markers, the 5 LVS
  shorts and 2 of the 3 DRC markers. The route stage stops the router
  after 17 iterations, because in run 14 the markers left there took two
  more hours to reach two shorts, which then stayed.
- Extraction puts the long nets round the strips about 2.2 ns of setup
  below their global-route estimate (run 15), and the extracted clock tree
  misses its own report (2.893 ns insertion and 0.713 ns skew, against
  2.589 and 0.473 ns on the placement estimate) and one port register's
  skew (0.507 ns).
- Detailed routing spends its first three iterations (54 minutes at 14
  threads in run 14) on the spine next to the strips, which the legalizer
  packs to full density: global placement spreads the stream unit over the
  open rows north of pair D, inside the spine region's bounding box, and
  legalization pulls those cells back into the L-shaped region (run 11).
  The three placements that removed the packing did not route globally
  (runs 12 and 13), because the same rows carry channel D's nets north.
  A floorplan that gives channel D its own way north is needed.
- The outline at 51% did not route globally (run 10), so this pass is in a
  wider outline, and utilization (45.1%) and the die-area goal stand open.
  A floorplan in which fewer nets cross the strips is needed first.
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
