=============
Design review
=============

The plan was reviewed before any design work against the requirements,
by working concrete cases through it. The table keeps each fault that was
shown with a failing case, and the fix that the specification now carries.
A second reading of the plan, later, added the cases S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After a flush every unit gate closes. A coefficient write is then
       accepted and lost at the stopped SRAM clock, a coefficient read
       never answers and blocks the response stream, and the drain stops
       with output blocks left in the tail memories.
     - high
     - A gate's enable also covers a pending access to its unit and, for
       the polyphase array and the peak unit, undrained output blocks. Each
       enable is registered and rises before use.
     - bench run ``test=coefficients``
   * - R2
     - After power-up or a core reset, pass A reads random tails and turns
       them into correction, so the first 384 samples are wrong. A clipped
       flush leaves correction in the tails for the next burst.
     - high
     - A valid bit for each tail slot, cleared by the core reset, and flush
       symbols without correction.
     - bench run ``test=tails``; gate-level runs from random memory (not run
       yet)
   * - R3
     - Four bands with one multiplier need nine products a sample against
       eight cycles a sample, so the monitor either skips samples or stalls
       the drain until the FIFO empties.
     - high
     - Two 12x16 multipliers and a 12x12 squarer, four cycles a sample.
     - ``txfb_monitor`` workload with four bands (not built yet)
   * - R4
     - A page switch and a write to the old page rewrite the notch mask of
       a symbol that is still in its loop.
     - medium
     - Each symbol latches its mask at mapping and carries it. Every
       configuration packet but a register read waits until the loop and
       the flush are idle.
     - bench run ``test=tonemap``
   * - R5
     - A busy count that includes the wait for a free output buffer fails
       a correct design, and one without it misses a design that starves
       the DAC.
     - medium
     - ``SYMBOL_CYCLES`` counts step 1 to step 5 only, and the workload also
       counts ``dac_clk`` cycles without a sample inside the burst.
     - bench run ``test=workload`` and the fault ``slow_loop``
   * - R6
     - The channels between the strips cannot hold the logic assigned to
       them, and channel D is closed to the east.
     - high
     - Channel heights from their own cells at 55% or less, logic without
       SRAM pins in the spine and west of pair D, a track budget a cut.
     - floorplan check in CI; congestion at each channel mouth at global
       route in run 08 (fullest 61.6%, channel B east), after the corridor
       of run 07 overflowed
   * - R7
     - Tree, hold and repair cells were left out of the size budget, so a
       design tuned at synthesis places at about 60%.
     - medium
     - The size is a placed count with the back end's 4,300 cells
       budgeted, and the outline is derived from the placed area.
     - placed runs 01 and 03 in ``runs/``; cells, area and utilization
       against the plan in run 09
   * - R8
     - A TLAST within a symbol leaves the unit waiting for the rest of the
       symbol, and a following coefficient packet deadlocks behind it.
     - medium
     - TLAST or a TUSER-high beat ends the symbol, the missing subbands are
       zero, the flush starts and ``STREAM_ERRORS`` counts the event.
     - bench run ``test=partial``
   * - S1
     - Pass A clipped block 0 alone and windowed the error with taps 0 to
       127, where the prototype is small, so a peak at the block's centre
       passed almost uncorrected.
     - high
     - Pass A searches blocks 0 and 1 and analyses both with taps 0 to 255
       (980 cycles a symbol at four lanes).
     - bench run ``test=workload`` against the model
   * - S2
     - A page switch right after a burst changed the gains and mask of its
       last symbol, still unmapped, and a clip-level write changed symbols
       partway through their loops.
     - high
     - As for R4, every configuration write waits until the loop is idle.
     - bench runs ``test=tonemap``, ``test=stream`` and ``test=fifo``
   * - S3
     - The monitor's gate closed at the end of the flush with about 240
       samples still to drain, so the last window never completed.
     - medium
     - The monitor's gate stays open until both output blocks are drained
       and the window-end calculation ends, and an incomplete window at the
       end of a burst is discarded.
     - ``txfb_monitor`` bench (not built yet)
   * - S4
     - An asynchronous core reset could drop a clock-gate enable in mid
       pulse, so a shortened pulse reached the coefficient SRAMs with
       their enables still set.
     - high
     - Gate enables and SRAM controls are reset synchronously, and every
       unit gate is held open during the reset.
     - ``make gate-enables`` on the synthesized netlist (unit gates and
       SRAM controls); bench run ``test=resets``
   * - S5
     - A notch flag packet could not be told from a read response, so
       every later response was matched to the wrong request.
     - medium
     - Every response-stream packet starts with a type byte, in both
       revisions.
     - bench run ``test=registers``

Floorplan revision
==================

The landscape floorplan was read twice against the requirements. The
first reading (F1 to F5) came with the plan's revision. The second (L1 to
L10) took the floorplan document, the signal counts and the first
placement of run 16, and worked each case in numbers.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The outline was derived from 642,561 um2 after the first pass's
       tree; the second pass ended at 661,169 um2, 52.8% of that outline,
       and the drop at about 714,000 um2 would read 57%.
     - high
     - No change to the locked outline. Utilization is read on the final
       database against 51%, and a reading over 52% gets its repair cells
       examined first.
     - ``make utilization`` on run 16
   * - F2
     - With only interface registers in the channels (26% full) the
       columns would reach 61% in the base and 67% in the drop.
     - high
     - The channels take their strips' first datapath stage as well, to
       about 55%.
     - per-area utilization of the floorplan check on run 16
   * - F3
     - From the middle of the west edge the farthest sink is about
       2,230 um away, 2.64 to 2.67 ns on the estimate.
     - medium
     - The clock pin moves to the middle of the north edge; the estimate
       is held at 2.4 ns or less.
     - ``make clock-report`` on run 16's tree and on its extraction
   * - F4
     - The worst path read -0.396 ns on the global routes and -3.652 ns
       extracted (run 15), so a global-route gate passes a failing
       floorplan.
     - medium
     - The flow's layer and via parasitics are taken from the sign-off
       extraction rules at the slow corner (``flow/txfb/parasitics.tcl``).
     - ``make rc-compare`` on run 16
   * - F5
     - The plan's floorplan section still described the portrait.
     - medium
     - The section was rewritten for the landscape outline.
     - floorplan check in CI
   * - L1
     - Each unit clock gate moved to its sinks' centre, which for the
       transform engine and the MAC array lies in a channel. A path from
       the pin through the polyphase gate in channel C to the south end of
       the west column is 2,255 um, 2.5 to 2.7 ns of wire.
     - high
     - A unit whose sinks span more than 900 um gets a second gate for
       the sinks east of the middle, and each gate stands at its own
       sinks' centre. Since the fork (F6) every unit gate with sinks on
       both sides of the middle is copied.
     - ``make clock-report`` on run 16 (the first tree without the copies
       read 2.859 ns and 0.810 ns on the estimate)
   * - L2
     - The farthest sink is 1,938 um of wire from the north pin, which
       leaves 0.07 to 0.27 ns of the 2.4 ns estimate for the gates and
       leaf levels.
     - medium
     - The delay buffers that the tree builder puts on the latest branches
       are trimmed back to 2.4 ns, and early leaves are padded to within
       0.45 ns of the latest sink.
     - ``make clock-report`` on run 16 and on its extraction
   * - L3
     - If the butterflies' 782 nets each ended in channels A and B, the two
       102 um mouths would carry them at 108% of their adjusted Metal3 and
       Metal5 tracks.
     - high
     - None to the floorplan: the butterflies and the engine's sequencing
       stand in the columns, and only the bank interfaces pass the mouths.
     - ``make channel-mouths`` on run 16
   * - L4
     - Metal5 over a strip serves only nets from column to column, and the
       SRAM straps take 17% of its tracks there.
     - medium
     - The cuts are counted at global route, with the straps as they are.
     - ``make channel-mouths`` and the global-route overflow of run 16
   * - L5
     - With 10 um margins the core less macros is 1,312,245 um2, where the
       plan's 642,561 um2 reads 49.0%, and the check then passed with its
       utilization line open.
     - medium
     - The plan's derivation is corrected in the floorplan document; the
       final database decides (run 16 read 50.6% after the repair on the
       global routes). An underfull core stays an open item in
       ``signoff/pending``.
     - ``make utilization`` on run 16
   * - L6
     - The outline is not the exact rotation of the RTL-freeze outline
       (1,742.40 x 1,088.64 against 1,742.58 x 1,090.08 um).
     - low
     - The locked limits hold the area (at most 1,899,600 um2) and the
       requirements the ratio; the outline is snapped to the site and row
       grid inside that area (1,896,835 um2).
     - ``signoff run`` goal ``die_area_um2``
   * - L7
     - The monitor's place, 420 um high, rose 52 um beside ``u_coef1`` and
       cut the drain lane there to 19 um.
     - medium
     - The place keeps its area at 266 by 363 um, no higher than pair D.
     - floorplan check on run 16
   * - L8
     - The clock-gate cell and the antenna diode stand on the dont-use
       list.
     - low
     - None: the list keeps them from the mapper and the resizer only. The
       gates are instantiated through the wrapper and by synthesis, and the
       antenna repair names its diode.
     - the synthesized netlist holds 61 gates; antenna check of run 16
   * - L9
     - The placed channel densities times the tree growth of 1.12 put
       channels C and D at 64 to 65%, above the placer's 62%.
     - low
     - None before the first tree: the floorplan check reports each area
       after the tree and the repairs.
     - floorplan check on run 16's final database
   * - L10
     - The floorplan document's figures disagreed with the settings (pair
       gap, channel heights, register-only nets, adjusted tracks, die
       area).
     - low
     - The document now takes its figures from the check's output and the
       settings.
     - floorplan check on run 16
   * - F6
     - With the pin in the middle of the north edge, the port's buffer
       stood 417 um away at the top of the east column, and every sink
       shared about 1,000 um of trunk round the strips' east ends to the
       root in channel C, from which the west column's branches crossed
       back. The extracted insertion read 2.729 and 2.733 ns against
       2.7 ns (run 26) after five attempts that worked below the detour.
     - high
     - The pin stays and the tree forks at it, with a buffer at the top of
       each column and a trunk per column down its inner edge. Unit gates
       are copied per column where their sinks lie in both.
     - ``make clock-report`` on the tree stage (run 28: 2.290 and 2.298 ns
       on the estimate) and on the extracted tree of run 29

Clock fork
==========

The fork (``812d307``, ``dcd8eca``) was read against the requirements and
the plan by a reviewer who had no part in it, on the code, the floorplan
document and run 28's tree and global-route databases. It found every
sink of ``clk`` and ``dac_clk`` clocked, no clock net over a fanout of 8,
the port's net driving the two fork buffers alone, and every gate's enable
and test enable on their former sources. The review did not route, extract
or sign off. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The unit gates are copied before the fine gates of synthesis move,
       and a fine gate is not split. ``u_polyphase._1691_`` stands in
       channel C below the west polyphase gate, and its branch to
       ``u_polyphase.w_data[5]_reg`` in channel D crosses ``u_tail0`` and
       ``u_coef1`` twice. It is the latest sink of ``txfb`` on the global
       routes (2.503 ns, skew 0.685 ns). 99 sinks east of the middle hang
       below a west gate in ``txfb`` and 41 in ``txfb_monitor``, as in run
       26.
     - medium
     - The fine gates move to their sinks and split at the middle before
       the unit gates are copied (``1bc098d``, after release 1.1).
     - run 30: no register east of the middle below a west gate in either
       revision, at the tree stage
   * - C2
     - The tree stage ends with hold misses at SRAM inputs:
       ``u_bank1/A_DIN[62]`` at -0.076 ns in ``txfb`` and
       ``u_bank2/A_DIN[61]`` at -0.303 ns in ``txfb_monitor``, where run
       26's trees ended at +0.111 and +0.126 ns. The setup repair after
       the hold repair undid part of it. After the repair at global route
       they read +0.009 and +0.042 ns (run 26: +0.046 and +0.027).
     - medium
     - The setup repair keeps its buffers and hold is repaired once more
       after it (``1bc098d``, after release 1.1).
     - run 30: +0.051 and +0.050 ns at the tree stage; sign-off's hold in
       run 29 for release 1.1
   * - C3
     - Every unit gate with a sink on the far side is copied, so each
       enable drives two gates far apart. In ``txfb_monitor`` the peak
       enable's driver ``u_clock_control._25030_/Y`` reads 2.80 ns of
       slew against 2.507 and 0.306 pF against 0.300 at the tree stage,
       and the monitor gate's clock-gating setup slack falls from 0.214 to
       0.018 ns.
     - medium
     - Not made yet: copy a gate only above a count of far sinks, or give
       each column its own enable driver.
     - sign-off's slew, capacitance and gating checks in run 29
   * - C4
     - Delay buffers stand ahead of some unit gates, on the ungated clock:
       5 ahead of ``u_gate_peak.u_gate_east`` in ``txfb`` and 6 in
       ``txfb_monitor``, 4 ahead of ``u_gate_transform.u_gate_east`` in
       ``txfb``. The plan keeps the unit gates within two buffers of the
       root, so that in idle only the trunk toggles.
     - medium
     - The delay buffers move behind their gate (``1bc098d``, after
       release 1.1).
     - run 30: every unit gate behind the fork alone, but one behind the
       fork and a delay buffer; ``make idle-power`` in run 29 for
       release 1.1
   * - C5
     - The tree stage checks the port's net only before the tree, and
       does not fail when no tree buffer is taken off, when a trunk load
       is neither gate, tap nor delay buffer, or when a clock net is over
       the fanout limit after the edits. The clock window's floor comes
       out at -0.54 ns for a clock without sinks.
     - low
     - Checks that stop the tree stage and the ECO round on each case
       (``flow/scripts/clock_fanout.tcl``, ``flow/scripts/eco_targets.tcl``),
       after release 1.1.
     - the tree stage of run 28's trial 8 again, with the same tree
   * - C6
     - The SRAM round can feed a buffer from the port's net or a trunk,
       since it takes any buffer one level up where the net has room.
       It did not happen in run 28.
     - low
     - The round leaves the fork and tap buffers' nets alone
       (``flow/scripts/eco_retap.tcl``), after release 1.1.
     - the tree stage of run 28's trial 8 again
   * - C7
     - A gate moved to its sinks' centre can land in a macro:
       ``u_gate_polyphase.u_gate_east`` in ``u_tail0``, moved 119 um by the
       legalizer after the tree in ``txfb_monitor``.
     - low
     - The moved gates are legalized before the tree (``1bc098d``, after
       release 1.1).
     - run 30
   * - C8
     - The floorplan document said the delay buffers are trimmed to
       2.30 ns; the trim ended at 2.329 and 2.423 ns (derated), with no
       delay buffer left on the latest branch. It also said that no branch
       goes round the strips, which C1 contradicts, and did not name the
       tree stage's SRAM reading (``u_coef1`` at 0.250 ns). The
       integration notes still described one buffer 417 um from the pin.
     - low
     - The documents were corrected.
     - reading
   * - C9
     - The fork's inputs see 0.348 ns of slew on the placement estimate
       and 0.295 ns on the global routes, against 0.188 ns at run 26's one
       port buffer, since the board's sg13g2_buf_4 drives about 850 um of
       Metal5 to both.
     - low
     - None: the insertion counts from the pin, and the clock report
       reads it.
     - ``make clock-report`` on run 29


Tree-stage leaves
=================

Release 1.1 (run 33) missed the clock report's skew in ``txfb`` and its
SRAM budget in both revisions. A review of that release named two causes
at the tree stage, F7 and F8:

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F7
     - In ``txfb`` the earliest sinks (a polyphase multiplier lane and
       ``u_transform.tf_done``) arrive at 1.687 ns and the latest (the
       polyphase ``coef0_q`` registers) at 2.385 ns, 0.698 ns of skew
       against 0.6. The early sinks hang from leaves that also drive
       buffers, so a pad on such a leaf would delay the buffers' subtrees
       too, and the ECO's clock pads leave them alone.
     - high
     - Every leaf drives sink pins only: a leaf that drives registers
       beside buffers or gates hands its registers to a buffer of their
       own, and the early leaves are padded at the tree stage against the
       estimate, calibrated by run 33's growth from estimate to extraction
       (``9421bfb``).
     - ``make clock-report`` on the tree stage and on the extracted final
       databases of run 37
   * - F8
     - The final drop's tree put the clock pins of banks 0, 1 and 3 on
       one leaf with 0.316 pF of wire (0.523 ns of slew at bank 3). The
       second ECO round split it and moved their pins from about 1.96 to
       2.28 ns, their data pins under 0.03 ns of hold went from 18 to 136,
       and the 308 hold buffers of the third round routed round the strips
       (-8.737 ns). The base's coefficient capture registers arrive 0.66 ns
       apart, so no SRAM clock time lies within 0.25 ns of all of them.
     - high
     - Each SRAM clock pin gets its own buffer beside the pin, the leaves
       of one SRAM's capture registers are padded into a 0.20 ns window,
       and the SRAM pin is brought to 0.12 ns ahead of the latest of them
       (``9421bfb``).
     - the clock report's SRAM section at the tree stage and extracted,
       and the ECO rounds' figures, in run 37

The change for F7 and F8 (``9421bfb``, ``8fb6626``, ``1bfe2a3``) was read
against the requirements and the plan by a reviewer who had no part in
it, on the code and on trial tree-stage and global-route databases built
on run 33's placements. It found every net of a tree buffer driving only
sinks or only buffers and gates (no mixed net, against 26 and 23 in run
33), no clock net over a fanout of 8, each SRAM clock pin on a buffer of
its own 10.7 to 31.4 um from the pin, every SRAM still behind its own
gate, and no new buffer on the ungated clock. It did not route, extract
or run the ECO rounds. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - One net feeds the own buffers of coef0, coef1 and tail0 across the
       strips between channels C and D in ``txfb``: 101 fF on the placement
       estimate, 271 fF on the global routes, where tail0's pin arrives at
       2.543 ns and the skew is 0.731 ns. In ``txfb_monitor`` one net
       feeds banks 0, 1 and 3 across pairs A and B (123 to 335 fF, bank 3
       0.348 ns from its capture registers). The tree was judged on the
       placement estimate only.
     - high
     - Each own buffer takes its clock from a net in its own channel and
       gate domain (``f38dc8a``); the tree is judged on the global routes
       as well.
     - global routes of the trial: ``txfb`` skew 0.580 ns, SRAMs within
       0.209 ns; ``txfb_monitor`` 0.474 and 0.171 ns; the extracted clock
       report of run 37
   * - T2
     - The capture registers of banks 0 to 3 hang from leaves at depths
       10 and 13 and spread over 0.232 to 0.240 ns after the tree stage's
       repair, against the 0.20 ns window, and the stage's own reading
       (0.148 ns) comes before that repair (0.183 ns after it).
     - medium
     - The stage reads the windows again on its repaired and legalized
       placement. A port whose capture registers spread over 0.20 ns, or
       whose pin lies over 0.18 ns from one of them, gets pads on its
       early capture leaves and the hold, setup and hold repair once
       more (``eed0e42``). A port that still misses stops the stage when
       it is beyond the clock report's 0.25 ns, and is otherwise left to
       the ECO's SRAM round, since the pads cannot delay an early SRAM pin
       (``3a31ae9``).
     - replay of release 1.3's tree stage (run 49): ``txfb``'s banks from
       0.232 to 0.239 ns of spread down to 0.045 to 0.199 ns with 76 pads;
       run 48, where the sized tree left banks 0 to 2 of ``txfb`` 0.184 to
       0.214 ns from their pins and the first form stopped the stage
   * - T3
     - In the final drop the global-route stage's last full route and
       hold repair come after the check for rebuffer runs, and its database
       keeps runs of 26 and 24 buf_1 on failing paths (-0.496 ns).
     - medium
     - Partly made: the check runs after each setup repair on paths
       within 0.3 ns of failing (``bccd39a``), and again on the last route
       after the last hold repair, where it reports the runs for the ECO's
       targeted round (``3a31ae9``). Removing them there, with a setup
       repair that places no buffer, took release 1.3's ``txfb`` from
       -0.065 to -0.097 ns (TNS -0.323 to -0.162 ns, run 49), but the
       re-spin's ``txfb`` from -0.175 to -2.068 ns (run 48), so the
       removal is not made.
     - runs 48, 49 and 50
   * - T4
     - The chain finder never counts a run that ends at the endpoint (the
       ``wire4326`` to ``wire4323`` run ahead of
       ``u_transform.analysed[13]``), takes ``wire*`` buffers of long nets
       for rebuffers, and no design repair follows a removal.
     - medium
     - The finder counts a run that ends on the endpoint and takes only
       ``rebuffer*`` cells, never a spare cell (a ``wire*`` buffer ends a
       run), in the global-route stage and the targeted round, and the
       global-route stage repairs the design after each removal
       (``085b0f5``). The global-route stage no longer removes runs
       (``cb8159d``): inside its incremental route the removal read
       -10.6 to -40.1 ns on the re-spin's ``txfb_monitor`` and the route
       stopped with GRT-0228 or GRT-0229, so runs are reported there and
       taken apart by the ECO's targeted round.
     - replay of release 1.3's global route (run 49): ``txfb_monitor``
       -0.436 ns, hold +0.040 ns, TNS -1.941 ns against -0.427, +0.046 and
       -2.252 ns; run 48, where the re-spin's ``txfb`` read -0.120 ns
       after its first setup repair with no run found, against -0.912 ns
       with the old finder; run 50, the removal's failures
   * - T5
     - The trial behind the chain limit of twelve had run with four.
     - low
     - The trial of ``f38dc8a`` and ``bccd39a`` ran with twelve (``txfb``
       -0.065 ns at the end of global route).
     - that trial
   * - T6
     - The ECO's trims and pads remove only ``clkbuf_pad_*`` and
       ``delaybuf_*``, so the tree's capture and SRAM pads cannot be taken
       back, and the SRAM round could leave a pad without a load after
       feeding an own buffer one level up. The cell classes count the new
       buffers as upper levels.
     - low
     - A pad left without a load goes (``8fdbe21``). The trims, the
       targeted round's balance and the SRAM round take back
       ``clkbuf_capture_pad_*`` and ``clkbuf_sram_pad_*`` too, never a
       spare, and the cell classes count them as padding and the own
       buffers as leaves (``fab5d4e``).
     - probe of release 1.3's fifth-round databases (run 49): the trim
       reaches 8 buffers in ``txfb`` (6 capture pads) against 3; release
       1.4 (run 50) ran every ECO round with it
   * - T7
     - Barring sg13g2_buf_1 and buf_2 in the ECO's design repair leaves its
       cause, antenna diodes that take nets over the fanout limit, in
       place, and it had not been tried in a round.
     - low
     - The bar was replayed on run 33's first round (-1.365 ns against
       -0.984) and taken out again (``25ff04e``). Each round that repairs
       the design first hands the far loads of a net that its diodes took
       over the limit, with their diodes, to a buffer or tie cell of their
       own (``e0d5a82``), and the design repair sizes its buffers on the
       placement estimate with the extracted parasitics kept on untouched
       nets, in place of wire-load models (``9316034``).
     - replays on release 1.3's databases (run 49): the split alone left
       the first rounds no fanout violation and read -0.133 and -0.240 ns
       against -0.193 and -0.330 ns; with the estimate as the source and a
       setup repair that only sizes, the final drop's second round read
       -0.274 ns against -1.049 ns, at a cost of up to 0.06 ns of hold in
       the first rounds; in release 1.4 (run 50) the final drop's second
       round read -0.738 ns after -0.734 ns in the first
   * - T8
     - The floorplan document still gave one pad skew for both revisions
       and did not describe the new leaves.
     - low
     - The document was brought to the new tree.
     - reading

Late change 1
=============

The plan's section on the repeat flags was read against the requirements,
the released specification and the RTL before the change was specified
(E1 to E4). The specification, the interface and the planned RTL were then
given with the requirements to a reviewer who had no part in them, before
the patch was written, who also worked cases through a unit bench of the
patched monitor and response unit (E5 to E9). The trial named in the table
is the ECO on release 1.2's database, signed off as run 41.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - W is 4 and band 0 fails every window. Burst A ends its third window
       on its last flush sample and burst B follows at once. A's
       evaluation writes the memory after B's first window has started,
       so B's first window sends 0x11.
     - medium
     - The memory is taken at the window's own last sample, from the
       flags of the last evaluated window, and only when
       ``window_chained`` says that the window before was complete and in
       the same burst. ``window_chained`` is cleared at every burst end, so
       a late evaluation of A cannot reach B.
     - case ``repeat_burst_joined``; the reviewer's unit bench (A's last
       sample in cycle 12,308, B's first 9 cycles later, A's request 172
       cycles after that)
   * - E2
     - Nearest-chain stitching puts a new ``clk`` flop between two
       ``dac_clk`` flops beside the DAC pins, with no lockup latch, and
       scan shift fails hold there by over 1 ns.
     - medium
     - The ECO takes only a hop between two flops whose clocks trace to
       ``clk``, never one that starts or ends on a latch or a buffer.
     - scan shift and ``scan_shift`` hold on the new level
   * - E3
     - The clock, scan-enable and reset nets stand at the fanout limit of
       8, and the new flops load them once more.
     - medium
     - Every load is taken from the nearest copy of its signal with room,
       and a copy's last free load feeds a new buffer. Clock leaves and tie
       cells are chosen with room, and a new tie cell is added where none
       within 40 um has room.
     - ``electrical`` on the new level
   * - E4
     - ``ID`` stays 0x54460101, so firmware cannot tell the changed
       revision from release 1.2's.
     - low
     - ``ID`` reads 0x54460201.
     - case ``repeat_id``, run ``registers``
   * - E5
     - The bench, model and cases of the new level were not patched yet:
       the released bench fails five runs on the patched RTL (flags with
       bits 7:4 set, the new ``ID``), and nothing checks the repeat rules
       at the top. The bench also pairs merged flags with windows by
       value, so two equal requests that merge would read as a failure.
     - high
     - ``eco/model.patch``, ``eco/cases.patch`` and ``eco/bench.patch``
       give the model's option, thirteen directed cases and a bench that
       checks all eight bits. A packet takes every window whose request
       must have been made when it started (the window's last sample left
       the DAC over 260 cycles before), and by value those in between.
       The windows after a complete packet whose bands it holds stay
       optional, and the next packet decides whether they were carried,
       since it cannot hold a window that it lacks the bands of or is too
       late for. An expected window dropped beside an equal one is still
       caught only by the count of merged packets.
     - cases ``repeat_merge_equal`` (0x33 and 0x33 merged), which the
       pairing by value alone fails with 4 errors, and
       ``repeat_merge_equal_late`` (the same within 260 cycles of the
       packet's start), which the pairing by time of ``413f590`` fails
       with 4 errors
   * - E6
     - A new flop hung on an ungated ``clk`` leaf with the synthesized
       next state, which has no hold term, changes while its siblings
       hold: the reviewer's bench saw packets of 0x33 for 0x03 and 0x52.
     - medium
     - Each new flop hangs on a leaf of its siblings' clock gate
       (``repeat_memory`` on the gate of ``enable_eval``, the packet bits
       on the response unit's two flag gates).
     - ``equiv`` and the gate-level runs on the new level
   * - E7
     - The reset of ``window_chained`` cannot be seen at the ports, since
       the same reset clears ``flag_bands`` and the first complete window
       after it takes a clear memory either way.
     - low
     - Kept, since the specification states that a core reset clears the
       memory. A mutant that drops it survives any bench.
     - none; an equivalent mutant
   * - E8
     - The interface let a checker read a merged packet that spans two
       bursts as the second burst's first window, and named only
       ``txfb_monitor`` for the flag and the monitor registers.
     - low
     - The interface gives the OR over the merged windows, across bursts
       too, and names both monitor revisions.
     - reading
   * - E9
     - The level's configuration had no goals on the cells added and nets
       rerouted, and did not carry ``txfb_monitor``'s planted fault. The
       change adds 13 flops, not about 16, since ``flag_repeats`` is not a
       register.
     - low
     - Goals of 110 cells and 270 nets (``doc/eco.rst``). The planted
       fault edits the released RTL, which this level does not read, so
       the level has one of its own on the patched copy, a repeat chain
       kept across a burst end. The specification's register table gives
       the 13 bits.
     - ``goals`` and ``faults`` on the new level

Spare cells
===========

Release 1.4 adds spare-cell clusters to both revisions (floorplan document,
"Spare cells"). The plan's section on them was read against the
requirements, the flow and the records of runs 39 and 42 before any script
was written, which gave S1 to S5 below (a reading of its own, apart from
the first reading's S1 to S5 above). The first version of the scripts
(``43fe200``), with the floorplan and specification sections, was then
given with the requirements to a reviewer who had no part in it, who also
ran its own scripts on the first placed and tree-stage databases of
``txfb`` (N1 to N11). Those databases had been built to see the scripts
run, and the trial placements and trees that the fixes were judged on
(run 46) came after the review.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A spare flop on the ungated clock arrives up to 0.45 ns before the
       SRAM capture registers beside it, so a change that uses it in
       channel C loses that much of the 1.38 ns read budget.
     - high
     - Each spare flop hangs on the unit domain of most registers within
       50 um of its cluster, and the tree stage moves a pair that arrives
       more than 0.10 ns from its domain's median there (N2). Each cluster
       holds a delay cell.
     - the clock report's spare section, tree stage of run 46: worst
       0.099 ns in ``txfb``, 0.096 ns in ``txfb_monitor``
   * - S2
     - Spares that are only PLACED are pushed aside by the later
       legalizations round tree buffers and pads.
     - medium
     - The spares are FIRM from their creation, and every stage is
       checked against the place stage's database.
     - the spare check after each stage of run 46; ``make
       spare-check-fails`` (a flop moved)
   * - S3
     - A used spare register needs a load on a reset copy and on a
       scan-enable copy, and the copies near a cluster often stand at the
       fanout limit.
     - medium
     - The flops' SCE is on the cluster's own scan-enable copy (six free
       loads), SCD is tied, and the cluster holds its own reset copy with
       eight free loads.
     - ``make spare-report`` (room of both copies of every cluster);
       ``make spare-report-fails`` (a copy loaded past its room)
   * - S4
     - The spares deepen the final drop's utilization miss by about 1.2
       points.
     - medium
     - The area is to be won back from the tree's upper-level
       ``sg13g2_buf_16`` and other cells that serve no budget.
     - open: see the run record of the re-spin
   * - S5
     - One 150 um grid over the whole core leaves cells 165 um from a
       cluster.
     - low
     - Each column, the drain lane, the strip east of the monitor's place,
       that place and each channel has its own origin, and the reach is
       counted to each spare's own centre.
     - ``make spare-report`` on run 46's placements: at most 142.7 um;
       ``make spare-report-fails`` (a cluster removed, 215 um)
   * - N1
     - The floorplan check counts the 154 spare flops as scan flops and
       fails the chain count on every placed database.
     - high
     - Spare flops are counted apart, and each must have its scan input on
       its own cluster's tie.
     - ``make check-floorplan`` on run 46's placements
   * - N2
     - Channel C's spares arrive 0.19 to 0.21 ns before ``u_coef0``'s
       capture registers, and the clock report passed them, since it took
       the window of every register within 50 um of any domain.
     - high
     - The report and the tree stage compare a spare with the median of
       its own unit domain's registers within 50 um of the cluster.
     - the spare section of run 46
   * - N3
     - 24 spare flops hang on synthesis gates of single enables (the FIFO's
       word gates, the stream unit's beat registers), so they would tick
       only with that enable.
     - high
     - The vote walks each neighbour's clock up through the synthesis
       gates to its unit gate or ``clk``, and the spare takes that net.
       The spare check fails a flop outside a unit domain.
     - the spare check and clock report of run 46
   * - N4
     - The clusters take 23,331 um2 in ``txfb`` (1.8 points), more than
       the plan's 18,000 um2, and nothing won the area back, so the base
       would end near 52% and the final drop near 60.8%.
     - high
     - The documents give the measured area. The win-back is the re-spin's
       own work.
     - open: see the run record of the re-spin
   * - N5
     - A cluster on ``dac_clk`` takes the core reset through its reset copy
       and would be stitched into a ``clk`` segment.
     - medium
     - Spares are on ``clk`` only.
     - the spare check (a flop's clock outside a unit domain of ``clk``)
   * - N6
     - The spare report ran only on a spoiled database, and the check
       compared each stage only with spares that the place stage already
       had, so a cluster lost at creation would pass.
     - medium
     - The report is one of the own checks of every level, and the check
       holds the clusters to the grid computed afresh.
     - ``make spare-check-fails`` (cluster b2 missing from the grid)
   * - N7
     - A clone of the reset synchronizer's output mux, or an antenna diode
       on a spare net, would fail a good database. ``make spare-check``
       renamed the final database on a miss, and the ECO's log went to the
       wrong folder.
     - low
     - The check accepts a clone with the same master and inputs and
       ignores antenna diodes. Only stage rules rename a database, the log
       lies beside the database, and the check runs on two threads under a
       time-out.
     - reading; the stage checks of run 46
   * - N8
     - The documents gave an older pitch, cluster count and area, said
       that every output is open, and understated how far a kind lies from
       its cluster's centre.
     - low
     - The documents give the trial's figures.
     - reading
   * - N9
     - The spoiled database cleared every dont_touch, so its failing run
       showed 1,339 violations and no dont_touch miss alone.
     - low
     - The spoiled database keeps every other dont_touch and loses one.
     - ``make spare-check-fails``
   * - N10
     - The reset copy's output is open, so no repair times its branch; on
       the placement it arrives at 5.668 ns behind four ``sg13g2_buf_1``.
     - low
     - None yet. A change that uses a reset copy is timed by the sign-off
       of its own level.
     - none
   * - N11
     - Four clusters a channel raise channel D's fill from 55.4% to 57.9%.
     - low
     - Noted in the floorplan document; the channels route at global route
       of run 46.
     - run 46's global routes
