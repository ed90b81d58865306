# bridgton-txfb

bridgton-txfb is the transmit filter bank of an HD-PLC IoT modem in IHP
SG13G2 at 137.5 MHz. It maps PAM symbols from the MAC through a tone map,
synthesizes a real 15.625 Msps line signal over 128 subbands with a
cosine-modulated filter bank (a 128-point DCT-IV through a 64-point FFT and
a 512-tap polyphase prototype), reduces its peaks by one clip-and-refilter
pass a symbol, and hands 12-bit samples to the DAC through an asynchronous
FIFO. It has nine SRAMs. The base revision is `txfb`; the final-drop
revision `txfb_monitor` adds the notch-depth monitor in the same outline.

<img src="runs/17_route.png" width="260" alt="routed txfb, run 17">

The design is **not signed off**. The base revision `txfb` was built
twice in the landscape outline of the floorplan document (1,742.40 x
1,088.64 um, inside the locked 1,899,600 um2), and run 17 went from a
clean synthesis to GDS with the three-round timing ECO and through the
whole `signoff run --record`: SIGNOFF FAIL with 22 checks passed. The flow
is that of commit `649c182`; the sign-off and the project's own checks ran
on the tree of `e7128d7`, whose base RTL and netlist are those of the
build. Routing, antennas, LVS, slew, capacitance, port buffers, power, IR
drop and the die-area goal pass. Setup misses by 0.248 ns at 5 endpoints
in the first butterfly's adder, hold by 0.027 ns at one input port, the
clock-pin slew by 51 ps at 2 pins, and the kit's deck finds 3 M1.e
markers; the extracted clock tree misses its own report. Each miss stands
in `signoff/pending` with its figure and cause.

The final-drop revision `txfb_monitor` has its RTL, model, bench and
sign-off configuration; its bench passes and its mutants meet both bars,
but its layout is not built. Its monitor synthesizes to about 3,700 cells
(about 4,500 with its register additions), above the planned 2,500, so it
would fill its reserved place to about 72%.

The RTL of `txfb` is frozen at `cc0288f` (see "RTL freeze" in the
specification); the monitor's additions stand under the define
`TXFB_NOTCH_MONITOR`, and with the define off the base is proved
equivalent to the frozen RTL and synthesizes to the same netlist.

The design is flat: there is no level below `txfb`, so no partition runs of
its own and no flat-timing script across levels exist.

## Targets and results

Figures come from run 17 unless a row names another run; runs are recorded
in [runs/](runs/index.rst).

| target | limit | `txfb` | run | `txfb_monitor` |
|---|---|---|---|---|
| symbol loop, `bench_symbol_cycles` | at most 1,126 | 1,065 (exact, checked) | 17 (`signoff run`) | 1,065 (bench, `e7128d7`) |
| DAC underflow, `bench_underflow_samples` | 0 | 0 | 17 | 0 (bench) |
| bench on the RTL | all pass | 15 of 15 | 17 | 16 of 16 (bench) |
| coverage | bars | pass | 17 | not run |
| mutants | 85% of 30, 70% of 20 | pass, survivors below | 17 | pass, survivors below |
| equivalence, RTL match | proved | pass, with `scan_enable` at 0 | 17 | not built |
| gate-level bench | all runs | 22 of 22 | 17 | not built |
| setup, slow corner, extracted | 0 ns | -0.248 ns, 5 endpoints | 17 | not built |
| hold, all corners | 0 ns | -0.027 ns at the fast corner, 1 endpoint | 17 | not built |
| slew, capacitance, fanout | none over | pass | 17 | not built |
| port buffers | every port | pass | 17 | not built |
| clock-pin slew, typical corner | 150 ps | 201.2 ps at 2 pins | 17 | not built |
| port register skew | 0.5 ns | pass | 17 | not built |
| clock insertion, skew (extracted, slow) | 2.7 ns, 0.6 ns | 2.782 ns, 0.778 ns (2.645, 0.514 on the placement estimate) | 17 (`make clock-report`) | not built |
| routing | clean | 0 markers | 17 | not built |
| antennas | clean | pass | 17 | not built |
| DRC, kit's deck | clean | 3 M1.e markers | 17 | not built |
| LVS | clean | pass | 17 | not built |
| power, func workload | none | 55.10 mW | 17 | not built |
| static IR drop | 3% a rail | pass | 17 | not built |
| idle over workload, standard cells | at most 15% | 11.2% | 17 (`make idle-power`) | not built |
| scan, 8 chains within 10% | shift intact | pass | 17 (`make scan-shift`) | not built |
| four-state from reset (RTL) | no unknown control output | pass | `make fourstate` | not run |
| utilization | 51% (base), about 55% (drop) | 51.2% | 17 (`make utilization`) | not built |
| die area | at most 1,899,600 um2 | 1,896,835 um2 | 17 | same outline |
| synthesized cells | 61,000 (base), 66,000 (drop) | 26,256 | 17 | not built |

## Build and test

The project needs the installed tools `signoff` (the sign-off command),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, and the
IHP SG13G2 kit in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants and planted faults under `signoff`, the four-state simulation and its failing copy, the flow through placement with its stage and floorplan checks, `signoff --early` on the placed database, the gate-enable check, and the failing inputs of the clock, utilization and gate-enable checks |
| `make signoff` | the layout from a clean checkout to GDS, the whole `signoff run`, and the own checks below on the final netlist and layout |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow by stage in `build/txfb/`; `eco` is the timing ECO on the routed database in three rounds (`flow/scripts/eco.tcl`, `flow/scripts/eco_split.tcl`), each on parasitics extracted in a session of its own (`flow/scripts/extract.tcl`) at sign-off's corner factors; `make final FINAL_FROM=5_2_route` skips it |
| `make rc-measure`, `make rc-compare` | the per-layer wire values behind `flow/txfb/parasitics.tcl`, and the global-route estimate against extraction on the nets of the 100 worst paths |
| `make bench` | the bench alone under `signoff` |

The project's own checks, each with a target that must fail on a bad input:

| check | target | bad input |
|---|---|---|
| scan shift through all eight chains (Icarus, final netlist) | `make scan-shift` | `make scan-shift-fails` (a lockup latch fed a constant) |
| four-state simulation from reset (Icarus, RTL) | `make fourstate` | `make fourstate-fails` (response valid without reset) |
| clock insertion and skew, SRAM clock pins and their capture registers | `make clock-report` | `make clock-report-fails` (ideal clocks) |
| idle over workload standard-cell power (Verilator and OpenSTA) | `make idle-power` | `make idle-power-fails` (unit gates tied open) |
| utilization as the plan defines it | `make utilization` | `make utilization-fails` (an overfull core) |
| no unit clock-gate enable or SRAM control from an asynchronously reset flop (synthesized netlist) | `make gate-enables` | `make gate-enables-fails` (two enables moved to an asynchronous reset) |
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

- Setup misses by 0.248 ns at the slow corner at 5 endpoints, all in the
  adder of the first butterfly, after three ECO rounds that resize and
  buffer only. A change to the adder's pipeline would be an RTL change,
  which the freeze allows only with this report as its reason.
- Hold misses by 0.027 ns at the fast corner on `s_axis_tvalid` into the
  stream unit's skid register: the port's minimum delay of 0 ns against
  the mean clock arrival.
- The extracted clock tree reads 2.782 ns of insertion and 0.778 ns of
  skew at the slow corner (own report), against 2.645 and 0.514 ns on the
  placement estimate. The tree builder's root H-tree spans the whole die,
  with the unit gates at its leaves; the stream unit's padded branch comes
  out latest and the tone map's clock pin earliest. Two clock-pin slews at
  the typical corner (201.2 ps, the scan lockup latch's `dac_clk` leaf)
  are over 150 ps.
- The kit's deck finds 3 M1.e markers along the tone map's pin edge.
- `txfb_monitor` has no layout. Its monitor is larger than planned (about
  4,500 cells against 2,500), and its place in the east column (266 by
  363 um) holds about 53,000 um2 of cells at 55%.
- The hand-off views (`make handoff`: abstract LEF, Liberty at both
  corners, SPEF, SDC by mode) are not written, and release 1.0 is not
  named.
- The `fifo` bench run drives `dac_clk` at 500 MHz for six symbols, faster
  than the specification allows, so that the drain's spacing shows at the
  port; the rest of the bench stays within the specified clock range.
- Six mutants survive the bench in `signoff run --only
  lock,design,bench,mutants` (28 of 30 and 16 of 20 caught, both bars
  met), and no check that the specification supports can catch any of
  them. Mutant 32, which inverts bit 3 of the stored `SYMBOL_CYCLES`, is
  caught by the exact value that the workload reads, and 106, which keeps
  the drain's gap counter running while the drain waits, by the drain
  spacing after a DAC reset in the `fifo` run.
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
  - 2 holds the test enable of the transform gate high, and 103 its
    registered enable. The idle engine's registers hold or are loaded
    again before use, so only power changes, and the bench does not reach
    inside the design. With 103 the mapping of a burst whose first beat
    carries TLAST may also start a cycle earlier, a latency that the
    specification leaves open.
  - 96 drops the carry into the upper half of `SYMBOL_COUNT`, which shows
    only after 65,536 symbols. That is about 70 million clock cycles, far
    beyond the bench's time budget.
- In `txfb_monitor` three mutants survive the same run (29 of 30 and 18 of
  20 caught). Its mutant 2 holds the monitor gate's test enable high, which
  changes only power as 2 of `txfb` does, and 93 and 98 are 92 and 96 of
  `txfb` on the same lines.
- The clock gates that synthesis puts on the FIFO's storage words take
  their enables from behind the write side's pointer synchronizer, which
  the core reset clears asynchronously. `make gate-enables` lists them and
  does not judge them, as the specification describes.
