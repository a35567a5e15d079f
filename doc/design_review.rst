Design review
=============

The plan was reviewed against the requirements by readers who had no part in
it. They worked concrete cases through it and reported only faults they could
show. Rows S1 to S4 come from a second reading of the plan and the
requirements, and S5 from a simulated sweep of reset pairs after release
1.0. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The macro registers its own read address. With a bank address
       register in the slice at the end of RA, data comes one cycle late and
       every later stage slips.
     - serious
     - The scheduler's per-slice read-command registers load at edge *L* and
       drive the macros' pins through the RA cycle.
     - ``test=hazard`` (read after write at distances 1 to 10), placed
       timing of the read-command inputs of the slice, and flat timing of
       the routed top (route-5), where the read rows of ``u_slice3`` hold
       setup by 11.0 ps at SS.
   * - R2
     - A compare delayed in DA by a bank conflict writes its mask one cycle
       late, and a masked op five cycles after it reads the old mask.
     - serious
     - The mask partition forwards the value being written to a read of the
       same register in that cycle. The scheduler holds a masked op in DA
       while a writer of its mask is in RA, RD or EX.
     - ``test=mask`` (readers at distances 1 to 6, a compare delayed by one and by two cycles)
   * - R3
     - A killed op's result reaches younger ops through the bypass, and they
       complete normally.
     - serious
     - A kill flushes. Each op accepted after the killed one is killed too,
       and ``iss_ready`` stays low until all have completed. This replaces
       the poison bits of the first plan (see S3).
     - ``test=parity`` (ops at distances 1 to 9 behind a killed op)
   * - R4
     - A stored upset, or an unwritten register after power-up, fails every
       retry and the core hangs.
     - serious
     - Zero with good parity is written to all rows after a core reset. A
       second retry of one ROB entry is uncorrectable by the rule of the
       core. Both read-path and stored injection exist.
     - ``test=parity`` (both injections), ``test=core_reset`` (every
       register zero after reset), and the four-state reset check of ``make
       own-checks``, which passed on route-5.
   * - R5
     - After a lone reset of one side of a toggle handshake, the core's copy
       of a control register depends on how many writes came before.
     - serious
     - Transfers run continuously, the destination follows the request
       while in reset, and the source side is reset only when both domains
       are, and each copy is reloaded after either reset.
     - ``test=core_reset`` and ``test=ring_reset`` (each reset alone in mid-traffic, every control register read back)
   * - R6
     - Bus words and ring nibbles in the first cycle after reset are lost.
     - serious
     - Stations and ring stage registers have no reset. Only the tap and the
       node decoders do.
     - ``test=core_reset`` (bus words in the first cycles after reset), ``test=ring_reset`` (packets from *j+4* to *k+5* after ring resets of 1, 2, 3 and 8 cycles)
   * - R7
     - ``iss_ready`` rises before the logic behind it leaves reset.
     - serious
     - ``iss_ready`` is cleared one edge ahead of the logic and held low
       by the logic's own reset stage too, which a one-cycle reset needs.
       It rises at a fixed count after the reset tree, once the register
       file is initialized and the control copies are loaded.
     - ``test=core_reset`` (an issue attempt in every cycle, first accept at *k+41*, core resets of 1, 2 and 3 cycles)
   * - R8
     - A permute and an execute op issued three cycles apart collide on the
       completion port and a bank's write port.
     - serious
     - Each op writes and completes at *L+8*, and each mask write is at
       *L+5*. Only loads reserve slots.
     - ``test=workload`` (permutes mixed into the sustained stream)
   * - R9
     - The kit's macro model ORs written data and ignores ``wmask_in``.
     - serious
     - The project's model writes only masked columns and is named in each
       simulation.
     - ``test=hazard`` and ``test=ops`` (predicated writes and reused
       registers) on RTL, and the gate-level bench (``gatesim``) of the
       sign-off runs of the top (route-3, route-5).
   * - R10
     - Over a slice the top owns only M7, which is vertical, so the 576-bit
       bus cannot run over the slices.
     - serious
     - A spine of about 40 um carries the bus on M5 and M7.
     - Global route of the top with 0 overflowing edges once the channel
       and the gap beside the mask partition were widened (the run record
       "Routing of the top").
   * - R11
     - With random tags about a quarter of two-source ops meet a bank
       conflict, which gives 0.81 op per cycle.
     - serious
     - None in hardware, because each bank has one read port by the
       requirements.
       The rate is specified for ops whose sources lie in distinct banks,
       and the interface document tells the renamer to spread tags.
     - ``test=workload`` (``operand_gbps`` on a conflict-free stream, ``random_tag_gbps`` on random tags)
   * - R12
     - Registering after each 4:1 stage of the crossbar keeps 2,048 bits of
       flops and overfills the top.
     - serious
     - One 16:1 select between input and output registers.
     - The first synthesis of the top, with 21,157 cells of its own,
       13,310 of them in the one-rank crossbar. The planned size of the top
       is corrected to 21,000.
   * - R13
     - With one feed point a bump, the IR drop of the top exceeds its share.
     - serious
     - Shares of 0.5% per partition and 2.5% for the top. Bumps are
       modelled as points under the pad on a 50 um grid for each rail.
     - The ``ir`` check at every level, which passes (mask 0.165%, slice
       0.467%, top 2.27%).
   * - R14
     - The straps of the mask partition end on M5 and the next layer of the
       top above it is M7, both vertical.
     - minor
     - M6 straps over the mask partition.
     - The ``grid`` and ``ir`` checks at the top, which pass at route-5.
   * - R15
     - Sizing ``MASK_REGS`` toward 18,000 cells was held to add logic for
       size.
     - rejected
     - The requirements give the range for exactly this use after trial
       synthesis; nothing is padded.
     - None needed.
   * - S1
     - A masked op leaves its disabled bytes alone in the SRAM, but the
       whole result register reached the bypass, so a near consumer saw
       other bytes than a far one.
     - serious
     - The bypass selects byte by byte the youngest in-flight write that
       enables the byte, else the SRAM byte. There is no merge at EX.
     - ``test=hazard`` (disabled bytes near and far, two writes of one register in flight)
   * - S2
     - A consumer accepted seven cycles after its producer has its read
       latched at the edge of the write, and the write pipeline no longer
       holds the result.
     - serious
     - S6 keeps the written data and enables one more cycle as a bypass
       source. The macro model returns X for such a read.
     - ``test=hazard`` (distance 7 through every operand slot, and the predicated same-edge wait)
   * - S3
     - A killed op is retried after a younger masked write to the same
       register has completed, and overwrites it.
     - serious
     - The flush of R3. No op after a killed one completes normally, and the
       retry replays them all in order.
     - ``test=parity`` (a younger masked write of the killed op's register)
   * - S4
     - A permute with both sources in one bank, meeting load slots, took
       nine cycles from first read to write.
     - serious
     - Load slots are ten cycles after the notice, and an op starts its
       reads only when the slot after its last read is free.
     - ``test=permute`` (same-bank sources while loads take the slots it would want)
   * - S5
     - A ring reset of nine cycles with a core reset of three cycles inside
       it resets the status crossing's source for three clk cycles while its
       acknowledge is still in flight. Two toggles then circulate, and the
       ring side captures the held word at every ring edge, 685 ps after it
       is loaded.
     - serious
     - The handshake resets are decided once, on ``ring_clk``, held for at
       least six ring cycles, and passed to ``clk`` through a synchronizer.
       The ECO of release 1.0 carries the change.
     - ``make reset-pairs`` (pairs of close and nested reset pulses, one
       transfer in flight in each of the twelve crossings), the crossings'
       equivalence proofs without a spacing assumption
