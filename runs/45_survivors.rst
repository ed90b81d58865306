==========================================================================
Run 45: surviving mutants, the late change's planted fault and finding E5
==========================================================================

Run 45 runs the benches, mutants and planted faults of the three levels on
the RTL of ``bdfec53`` and builds no layout. Each level was run as
``signoff run signoff/<level>.toml --only lock,design,bench,mutants,faults
-j 4 --out build/signoff-<level>``, and ``txfb_monitor_eco1`` also with
``--seed 3``, ``4`` and ``5`` (``--only lock,design,bench,mutants``), the
three further draws of run 42. The same seeds were run first on the
released bench and cases, which gave run 42's figures and survivors. The
mutants of a level take two to three and a half minutes at four cores.
The own bench checks (``make bench-checks``, ``make bench-checks-fails``)
ran on ``702cfeb`` and the proofs on ``58b190d``. The steps of ``make
ci-eco1`` ran on ``5d01f2f`` at four cores instead of eight: ``make
eco1-synth``, the same figures again, and ``--early`` on the synthesized
netlist with 4 checks passed.

The bench and cases of ``txfb`` and ``txfb_monitor`` are unchanged. The
late change's level has a planted fault, a new pairing of merged notch
flags (finding E5 of the design review) and four new cases, all in the
patches of ``eco/``.

Caught mutants
==============

==================================  ===============  ===============  =================================
draw                                release 1.3      run 45           survivors in run 45
==================================  ===============  ===============  =================================
``txfb``, run 44's draw             28 of 30, 16/20  28 of 30, 16/20  2, 30, 92, 96, 103, 110
``txfb_monitor``, run 44's draw     29 of 30, 18/20  29 of 30, 18/20  2, 93, 98
``txfb_monitor_eco1``, run 44's     28 of 30, 18/20  28 of 30, 18/20  12, 20, 92, 104
``txfb_monitor_eco1``, seed 3       29 of 30, 17/20  29 of 30, 17/20  30, 94, 104, 109
``txfb_monitor_eco1``, seed 4       28 of 30, 18/20  29 of 30, 19/20  1, 92
``txfb_monitor_eco1``, seed 5       29 of 30, 17/20  30 of 30, 17/20  97, 102, 104
==================================  ===============  ===============  =================================

The first column of the frozen levels and of run 44's draw is run 44
(``mutants.csv`` of release 1.3's sign-off), and that of the seeds the
released bench in this run. Planted faults are caught at every level
(``faults``, 1 of 1 each), and every bench passes (15, 16 and 16 items).

Survivors
=========

Three survivors of the seeds are caught by new cases. The others change no
port in any sequence that the specification allows, or only a gate enable,
or need more than a bench case can hold.

=========  ======  ==============================================  ====================================
level      mutant  change                                          outcome
=========  ======  ==============================================  ====================================
eco1 s4    12      ``header_go`` waits on a busy response for      caught, ``config_behind_response``
                   every packet, not only for reads
eco1 s4    100     ``run_complete`` taken in every cycle, not      caught, ``monitor_reset_window_end``
                   at ``run_next``
eco1 s5    23      bit 3 of the shift lost in the sine sum's       caught, ``monitor_long_window``
                   normalization
all        30, 12  ``cf_addr[2]`` cleared while the stream         equivalent, proved
                   unit is idle
all        92, 93  ``tonemap_entry`` loaded in every cycle         equivalent, proved
eco1 s3    104,    the tone-map enable high in the reset or in     equivalent, proved with the
           109     every cycle                                     kit's SRAM model
``txfb``   110     bit 2 of the cycle counter's increment          equivalent, argued
                   inverted
eco1       20      ``flush_run`` reset to 1                        equivalent, argued
eco1, s3   104,    ``power_window[22:0]`` written in every slot    equivalent, argued
           30      of the window's last sample
eco1 s3    94      ``read_waiting`` not reset                      equivalent, argued
eco1 s4    1       ``power_keep`` inverted                         equivalent, argued
eco1 s4    92      the evaluation copy taken before the last       equivalent, argued (run 42)
                   sample instead of with it
eco1 s5    102,    the monitor's busy or flag-waiting output       gate enable only, caught by the
           104     inverted                                        gate checker
eco1 s5    97      bit 15 of ``CONFIG_ERRORS`` stuck at 0          caught by the error checker
``txfb``   2, 103  the transform gate's test and registered        gate checker (run 33)
                   enable
frozen     96, 98  carry into the upper half of                    count checker (run 33)
                   ``SYMBOL_COUNT`` lost
=========  ======  ==============================================  ====================================

Cases
-----

The new cases are made by the late change's generator (``eco/model.patch``)
and carried in ``eco/cases.patch``, and run by the existing ``+test`` lines
of ``designs/txfb_monitor_eco1.json``. Each was run alone on the mutant
(``+signoff_mutant=N`` in the seed's bench) and without it.

========================  ======  ===========================================================  =========
case                      mutant  on the mutant                                                released
========================  ======  ===========================================================  =========
config_behind_response    s4 12   the write waits behind the held response, the burst never    pass
                                  starts, watchdog
monitor_long_window       s5 23   ``notch flag 0x0b, expected 0x0a``, ``MON_FAILS0`` 2, not 1  pass
monitor_reset_window_end  s4 100  ``MON_FAILSb`` 1, not 5, ``4 notch flags missing``            pass
========================  ======  ===========================================================  =========

``config_behind_response`` holds a read response with a back-pressure of
100% and sends a register write, a page switch and a burst behind it. Only
a read waits for the response, so the burst runs on the new clip level and
page, and the response leaves once the back-pressure ends.

``monitor_long_window`` takes windows of 64 symbols, whose sums need a shift
of 8 or 9, and thresholds on the edge between pass and fail on subbands
that need that shift (``edge_bands`` with the new ``shifts`` option). At
four symbols the shifts are 0 to 7, so no earlier case set bit 3.

``monitor_reset_window_end`` arms a DAC reset 18 samples before each of four
window ends. The drain waits through the reset with the sample 17 ahead of
the DAC's count when it is armed, which is then the window's last sample,
and writes the next one seven cycles after it, while the monitor is still
running the last sample's slots. The offset was read from the released RTL
in simulation (a probe on the monitor's sample strobe) and holds for every
window of the burst.

Equivalent mutants
------------------

``tests/formal/run.sh build/formal`` proves four properties by k-induction
(SBY, Yosys with ``read_slang``, yices, depth 20) on the stream unit in
``txfb``, ``txfb_monitor`` and the patched copy, and on the polyphase array.
The SRAMs and MAC lanes are cut out, with free outputs. Each proof also
fails on a copy with a planted error, as it must::

   stream: PASS, as it must
   stream_monitor: PASS, as it must
   stream_eco1: PASS, as it must
   polyphase: PASS, as it must
   stream_request_kept: FAIL, as it must
   polyphase_unrequested: FAIL, as it must

- ``cf_addr[2]`` (``txfb`` 30, eco1 12). The stream unit never holds
  ``cf_valid`` in its idle state, raises it only with a new address, and
  drops it only in a reset or two cycles after ``cf_done``. The polyphase
  array, given that, is in ``CF_READ`` or ``CF_MERGE`` only when the request
  stood in the cycle before. Those are the only states in which the
  coefficient SRAMs are enabled from the registered address, so the bit
  cleared while the stream unit is idle is never read. The proof takes the
  polyphase clock as ungated; its gate is open while a request stands.
- ``tonemap_entry`` (92 of ``txfb``, 93 of ``txfb_monitor``, 92 of eco1). The
  entry reaches the outputs through stage 2 of the mapping and through a
  tone-map read response. Stage 2 of a looked-up subband and a response in
  the tone-map read state both follow a capture in the cycle before, and a
  flush symbol's stage 2 has no subband present, so its value is zero and
  its mask bit set whatever the entry holds. In the cycle after a capture
  the mutant holds the same SRAM output as the released RTL.
- The tone-map enable (seed 3's 104 and 109) rises in every cycle with a
  write or read enable, so the mutants add only cycles with ``A_MEN`` high
  and ``A_WEN`` and ``A_REN`` low, which the kit's model ignores.

The others are argued, since signoff's proof did not finish within its
minute and no property was written for them.

- The cycle counter (``txfb`` 110) counts 1, 6, 3, 0, 5, 2, 7, 12 from the
  take, equal to the released count at every odd count. A symbol always
  ends at 1,065, since the loop's schedule does not depend on data
  (specification, "Symbol loop"), and every run with status reads checks
  ``SYMBOL_CYCLES`` at exactly 1,065.
- ``flush_run`` reset to 1 (eco1 20) is read only at a take, and the first
  symbol taken after a core reset is always a data symbol, whose take
  clears it. The monitor's gate is open while a burst is in flight.
- ``power_window[22:0]`` written in every slot of a window's last sample
  (eco1 104, seed 3's 30) is written again in slot 7 with the released value,
  and is read only in the evaluation that starts after that slot. The
  evaluation of the window before ended about 200 cycles after its own
  last sample, at least 512 samples earlier.
- ``read_waiting`` without its reset (seed 3's 94) is cleared in the second
  cycle of a core reset, once ``packet_valid`` has been reset, and a core
  reset lasts at least 8 ``dac_clk`` periods (interface, "Resets").
- ``power_keep`` inverted (seed 4's 1) also inverts its hold path, so it
  toggles after each load and holds the released value in slot 7, seven
  cycles after the load, the only slot that reads it.
- The evaluation copy taken before the last sample (seed 4's 92) copies the
  same values as with it, as the record of runs 42 to 44 gives.

Beyond the bench
----------------

Seed 5's 102 and 104 change only the monitor's gate enable. The gate
checker took its conditions from the same busy and flag-waiting outputs,
so it now forms them from the monitor's and the response unit's state.
Seed 5's 97 shows only after 32,768 configuration errors, one a packet,
where a case holds 8,192 commands and each case of a run starts from a
core reset. The new error checker (``tb/checks/txfb_error_checker.sv``)
sets ``CONFIG_ERRORS`` to 0x7FFF and then 0xFFFF ahead of the first two
errors of ``+test=registers +error_wrap`` and gives it back its own count.
``make bench-checks-fails`` applies each change to a copy of the released
RTL (``tests/cases/mutants/``) and requires the checker's error. Both
targets pass, with 13 runs of ``txfb`` and 14 of ``txfb_monitor`` and ten
planted changes, and the gate checker as it was passes 102::

   PASS txfb config_count_bit15 fails as it must: ERROR [46525.381 ns] CONFIG_ERRORS 0x0000 after 0x7fff, expected 0x8000
   PASS txfb_monitor monitor_busy_product fails as it must: ERROR [730.937 ns] monitor gate: enable 1, expected 0
   PASS txfb_monitor flag_waiting_inverted fails as it must: ERROR [730.937 ns] monitor gate: enable 1, expected 0

Planted fault
=============

``tests/faults/eco1_chain_across_bursts.patch`` edits the patched copy
(``build/eco1/rtl/txfb_notch_monitor.v``, after ``make eco1-source``) so
that ``window_chained`` is no longer cleared at a burst end. A burst that
follows one whose last window ended on its last flush sample then repeats
that window's bands. ``signoff/txfb_monitor_eco1.toml`` lists it under
``[[fault]]`` with ``fails = "bench"``, and ``make ci-eco1`` runs it. The
bench fails it in ``monitor_bands``, ``monitor_windows`` and the repeat
cases.

Finding E5
==========

The bench of ``413f590`` paired a window with a packet by time where it
could, and by value only in between, so that a window whose request merged
in the last 260 cycles before the packet started was left for the next
packet. The new case ``repeat_merge_equal_late`` is ``repeat_merge_equal``
with the held read let go 14 samples after the third window's last sample,
after the third window's request. The two requests of 0x33 merge there,
and the old bench fails it::

   ERROR notch flag 0x1d 32918.0 ns after the DAC sent the window's last sample 1535
   ERROR notch flag 0x1d, expected 0x33 from 1 windows
   ERROR 0 notch flags merged two windows or more, at least 1 expected
   ERROR 1 notch flags missing, the first for the window ending at sample 2047
   BENCH FAIL: 4 errors

The new pairing keeps the windows after a complete packet whose bands the
packet holds, and whose last sample may already be in the FIFO, as
optional. The next packet takes them only if it can hold them, by bands
and by time, and otherwise counts them as carried by the packet before.
Optional windows left at the end of a case are taken as carried. The
level's cases pass with it, and ``repeat_merge_equal_late`` counts its
merged packet. The held-read check of ``repeat_meeting`` counts the windows
that the pairing gives the held packet, so its two windows' bands must
still differ.

What failed or went unchecked
=============================

- Seven equivalent survivors are argued, not proved: ``txfb``'s 110, eco1's
  20 and 104, and seed 3's 30 and 94, seed 4's 1 and 92.
- The coefficient-address proof treats the polyphase clock as ungated.
- Seed 5's 97, 102 and 104 are caught only by the own bench checks, which
  run on ``txfb`` and ``txfb_monitor`` and outside ``signoff``, so they still
  count as survivors of the seed. No draw of the configuration changed.
- ``monitor_reset_window_end`` depends on the drain's offset of 17 samples
  behind a DAC reset, read on the released RTL, and would need a new offset
  after a change to the drain or the FIFO.
- The new cases run only at the late change's level. The bench of
  ``txfb_monitor`` has its twelve runs, and the stream and monitor logic
  that they test is the same there.
- No layout was built, and coverage, gate-level simulation and the other
  checks were not run, nor the own checks that read a layout. Idle power
  builds its bench from the patched testbench, whose pairing changed, and
  was not built here.
