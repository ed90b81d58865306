# bridgton-txfb

bridgton-txfb is the transmit filter bank of an HD-PLC IoT modem in IHP
SG13G2 at 137.5 MHz. It maps PAM symbols from the MAC through a tone map,
synthesizes a real 15.625 Msps line signal over 128 subbands with a
cosine-modulated filter bank (a 128-point DCT-IV through a 64-point FFT and
a 512-tap polyphase prototype), reduces its peaks by one clip-and-refilter
pass a symbol, and hands 12-bit samples to the DAC through an asynchronous
FIFO. It has nine SRAMs. The base revision is `txfb`; the final-drop
revision `txfb_monitor` adds the notch-depth monitor in the same outline.

<img src="runs/21_route.png" width="260" alt="routed txfb, run 21">

**`txfb` passes `signoff` (SIGNOFF PASS, 30 checks) but is not signed off
as a whole**, because the project's own clock report misses its insertion
limit by 28 ps (2.728 ns against 2.7; skew 0.547 ns passes), after four
attempts; the miss stands in `signoff/pending`. Run 24 (`make signoff` from
a clean checkout of `9f9df33`) repeated run 21 (`8b9e717`) figure for
figure, in the landscape outline of the floorplan document (1,742.40 x
1,088.64 um, inside the locked 1,899,600 um2): setup +0.107 ns and hold
+0.057 ns at their worst corners, clock-pin slew 142.1 ps, DRC, LVS,
routing and antennas clean. Of the project's own checks, scan shift,
four-state, idle power (11.1%) and utilization (51.6%) pass.

**`txfb_monitor`, the final drop, is not signed off and has no routed
layout.** Its RTL, model, bench and sign-off configuration are in, its
bench and mutants pass and its four-state run passes. Its monitor is 1.5
times the planned size, and placed on its own the revision crowded the
transform unit into channel B's west mouth. Its placement now starts from
the base's (`flow/scripts/seed_place.tcl`): global route then has no
overflow and its repair finishes, but the detailed route of run 24 was
still clearing markers at the west mouths of channels A and B (1,652 after
twelve iterations, 4 h 10 min) when it was stopped for the session to
land.

**Release 1.0 is not named**, because the final drop is not signed off.
The base revision's hand-off views build (`make handoff`, run 21's
database, which run 24 repeats).

The RTL of `txfb` is frozen at `cc0288f` (see "RTL freeze" in the
specification); the monitor's additions stand under the define
`TXFB_NOTCH_MONITOR`, and with the define off the base is proved
equivalent to the frozen RTL and synthesizes to the same netlist.

The design is flat: there is no level below `txfb`, so no partition runs of
its own and no flat-timing script across levels exist.

## Targets and results

Figures of `txfb` come from run 21 (`make signoff` on a clean checkout of
`8b9e717`), which run 24 (a clean checkout of `9f9df33`) repeated exactly,
unless a row names another run; those of `txfb_monitor` from its bench run
on `e7128d7` and runs 19, 21, 22, 23 and 24. Runs are
recorded in [runs/](runs/index.rst).

| target | limit | `txfb` | run | `txfb_monitor` |
|---|---|---|---|---|
| symbol loop, `bench_symbol_cycles` | at most 1,126 | 1,065 (exact, checked) | 21 (`signoff run`) | 1,065 (bench, `e7128d7`) |
| DAC underflow, `bench_underflow_samples` | 0 | 0 | 21 | 0 (bench) |
| bench on the RTL | all pass | 15 of 15 | 21 | 16 of 16 (bench) |
| coverage | bars | pass | 21 | not run |
| mutants | 85% of 30, 70% of 20 | pass, survivors below | 21 | pass, survivors below |
| equivalence, RTL match | proved | pass, with `scan_enable` at 0 | 21 | not routed |
| gate-level bench | all runs | 22 of 22 | 21 | not routed |
| setup, all corners, extracted | 0 ns | +0.107 ns | 21 | not routed (-0.154 ns at the tree, estimate, run 19) |
| hold, all corners | 0 ns | +0.057 ns | 21 | not routed |
| slew, capacitance, fanout | none over | pass | 21 | not routed |
| port buffers | every port | pass | 21 | not routed |
| clock-pin slew, typical corner | 150 ps | 142.1 ps | 21 | not routed |
| port register skew | 0.5 ns | pass | 21 | not routed |
| clock insertion, skew (extracted, slow) | 2.7 ns, 0.6 ns | 2.728 ns (miss), 0.547 ns | 21, 24 (`make clock-report`) | not routed (latest sink 2.948 ns at the tree, estimate, run 24) |
| routing | clean | 0 markers | 21, 24 | no overflow at global route; 1,652 markers when stopped (run 24) |
| antennas | clean | pass | 21 | not routed |
| DRC, kit's deck | clean | 0 markers | 21 | not routed |
| LVS | clean | pass | 21 | not routed |
| power, func workload | none | 55.30 mW | 21 | not routed |
| static IR drop | 3% a rail | 0.157% | 21 | not routed |
| idle over workload, standard cells | at most 15% | 11.1% | 21 (`make idle-power`) | not routed |
| scan, 8 chains within 10% | shift intact | pass | 21 (`make scan-shift`) | not routed |
| four-state from reset (RTL) | no unknown control output | pass | 21 (`make fourstate`) | pass (`make fourstate REVISION=txfb_monitor`) |
| utilization | 51% (base), about 55% (drop) | 51.6% | 21 (`make utilization`) | 51.9% placed, 58.2% projected (run 19) |
| die area | at most 1,899,600 um2 | 1,896,846 um2 | 21 | same outline |
| synthesized cells | 61,000 (base), 66,000 (drop) | 26,256 | 21 | 30,907 (run 19) |

## Build and test

The project needs the installed tools `signoff` (the sign-off command),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, and the
IHP SG13G2 kit in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants and planted faults under `signoff`, the four-state simulation and its failing copy, the flow through placement with its stage and floorplan checks, `signoff --early` on the placed database, the gate-enable check, and the failing inputs of the clock, utilization and gate-enable checks |
| `make signoff` | both revisions from a clean checkout, side by side at pinned thread counts (6, and 7 for routing): each layout to GDS, the whole `signoff run --record`, and the own checks below on its final netlist and layout; logs in `build/signoff-<revision>.log` |
| `make handoff REVISION=...` | the hand-off views of a revision's final database in `build/handoff/<revision>/`: GDS, abstract LEF, Liberty at the slow and fast corners (each written alone), netlist, SPEF at both corners, SDC of each mode (see `doc/integration.rst`) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow by stage in `build/<revision>/` (`REVISION=txfb` by default, or `txfb_monitor`); `eco` is the timing ECO on the routed database in six rounds (`flow/scripts/eco.tcl`), each on parasitics extracted in a session of its own (`flow/scripts/extract.tcl`) at sign-off's corner factors: every SRAM net again, a split of what is over its extracted limits (`flow/scripts/eco_split.tcl`), a clean-up, the targeted edits of `flow/scripts/eco_targets.tcl` (clock arrival window, clock sinks over their slew, weak drivers and buffer chains on failing setup paths, port hold), and two rounds of timing repair; `make final FINAL_FROM=5_2_route` skips it |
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

- `txfb`: the project's clock report reads 2.728 ns of insertion against
  2.7 ns (runs 21 and 24; skew 0.547 ns passes), so the base is not signed
  off as a whole. The latest sinks are the polyphase unit's inner gated
  branch. Every sink shares about 0.13 ns of wire on the net from the
  clock port's buffer, which stands 417 um east of the north pin beside
  pair A's strip, round the strips to the root in channel C. Four attempts
  missed the limit: the trim on the extracted tree (run 17), the clock
  window (run 18), the retap round (run 21) and double width on that net
  (a trial in run 24, 2.742 ns). Sign-off's own clock checks pass.
- Release 1.0 is not named, and `make signoff` exits with an error, since
  `txfb_monitor` has no routed layout.
- `txfb_monitor` has no routed database. Its monitor is 82,408 um2 of
  cells against the plan's 8% of the logic, so its region reaches east to
  the core's edge, and the other cells need 58% of the rows outside it
  (runs 19 to 22). Placed on its own, the revision moved the transform
  unit into the west column at channel B's mouth and its global route kept
  overflow (runs 19, 21, 22). Seeded from the base's placement (run 23), its
  global route has no overflow and its tree's latest sink is 2.948 ns on
  the estimate, but its detailed route kept 1,652 markers after twelve
  iterations, most at the west mouths of channels A and B, and was stopped
  (run 24). Its own checks ran only on trial b's global-route netlist of
  run 23, as a test of their harness: scan shift passed (chains of 729 to
  732 flops) and idle power read 11.6% without parasitics. Its final
  utilization is not measured; the planned 55% (with 1 point of tolerance)
  assumed an 8% monitor, and the placed design projects to about 58%.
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
