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
     - structure of the RTL; bench run ``test=resets``
   * - S5
     - A notch flag packet could not be told from a read response, so
       every later response was matched to the wrong request.
     - medium
     - Every response-stream packet starts with a type byte, in both
       revisions.
     - bench run ``test=registers``
