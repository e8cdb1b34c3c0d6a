Melaleuca-TLP design review
===========================

Each row is a fault in the architecture, shown with a concrete failing case.
R1 to R12 were found before design work began, and R13 to R15 in the review
of the revised architecture. The fixes are part of the specification, and
each row names the testbench run, model or check that covers it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - One slice alone, with a full-address request and a response every
       cycle. Pushing on any credit, with landing entries for half a round
       trip of 5 to 7 cycles behind a spine repeater, spends the credits on
       three-slot half-flits and then waits. The slice reaches 667 to 857
       headers per kcycle per class and a latency of 10 to 11 cycles.
     - high
     - Three landing entries at the slice's spine pins with no repeater
       (round trip 4), the push merged into E4, and a partial half-flit
       pushed only while two credits are available. The round trip, depth
       and rule are derived together.
     - ``pipeline.m``, workload (``slice_hdr_per_kcycle`` and
       ``tx_latency_max_cycles``)
   * - R2
     - A slot leaves E3 while the open half-flit is full and no credit is
       left, and nothing can hold it. Freezing E1 to E3 instead stretches a
       same-stream pair from distance 2 to 4, past the bypass, and the second
       request is compressed against a stale base.
     - high
     - A 16-slot FIFO between E3 and the packer. The readies follow its free
       space, counting the headers in E0 to E3, so E0 to E3 never stall.
     - ``pipeline.m``, b2b
   * - R3
     - With all four slices saturating the link a landing entry waits about
       8 cycles, so a latency read from the saturated run is about 16 against
       the uncontended limit of 9.
     - medium
     - The workload run prints each figure from its own phase, the latency
       with one header in flight on each slice in turn.
     - workload
   * - R4
     - A partner slice holds its landing entries and open half-flit while the
       other slices use the link, then releases them back to back and keeps
       sending at full rate. The decoder drains exactly that rate, so a store
       sized for the verdict window alone overflows, and the dropped slot's
       update never reaches the mirror.
     - medium
     - A store sized for the verdict window plus the largest burst of a
       conforming sender (16 half-flit entries by the derivation, built with
       24 after bench runs overflowed 16 with part-full half-flits), entries
       freed from a free list at their verdict. The bound on the sender is
       stated in the interface document, per slot, per class and per
       half-flit. The slice outline follows the netlist.
     - burst, replay, random_resets
   * - R5
     - After a core reset in mid-traffic, a transmit base written at E4 whose
       half-flit was lost in a landing FIFO stays valid. The next request
       compresses against it and the receiver decodes a wrong line without an
       error. From power-up the unwritten SRAM word is unknown, and so are
       the slot kinds on ``dl_tx_data``.
     - high
     - Valid bits in flops with a synchronous reset on both sides. A core
       reset is a link reset, which resets the partner's transmit cache, and
       a compressed slot naming an invalid mirror way is a protocol error.
     - reset_mid, random_resets, errors, the four-state reset simulation (after
       reset)
   * - R6
     - Flit A is bad. Go-back-N flags the flits behind it bad until its
       replay arrives right after the last of them, so the replay is already
       queued when that last bad verdict rolls the store back. The replay is
       lost, its good verdict raises an error, and the mirror misses its
       updates. This happens on every replay at full link rate.
     - high
     - Each verdict applies only to its own flit. Good passes that flit's
       slots and bad marks them skipped, with no rollback across flits.
     - ``messages.m``, replay
   * - R7
     - A ring reset lands while the core samples the held address and write
       data, and the core writes a torn address or reset values. A core reset
       just after its acknowledge lets the ring return cleared read data with
       a good status.
     - medium
     - The crossing's holding registers have no reset, and a reset drops
       only the request and acknowledge flags. An access that the core has
       taken may complete after a ring reset.
     - crossing, reset_min
   * - R8
     - Counted from the clock port, a slice's fabric output leaves about
       441 ps for insertion, clock-to-output and wire, which an insertion of
       370 to 510 ps misses.
     - medium, changed
     - Budgets count from the mean clock arrival, so insertion does not
       consume them. The real risk is the two levels' registers arriving
       apart, so the top's registers are balanced to the slices' registers,
       with insertion targets for both levels.
     - flat timing at SS and FF with the skew check in all four placements,
       the sign-off run (clocks)
   * - R9
     - 2 x 75 + 30 + 2 x 10 = 200 um and 3 x 140 + 2 x 10 = 440 um put every
       slice on the die boundary. ``u_slice0`` had its fabric pins on the
       east boundary with no way to its north-edge ports, and no top port had
       room for its buffer.
     - high
     - Margins of 10 um on the west and north edges and a 10 um channel east
       of ``u_slice0``, for a die of about 225 x 520 um.
     - floorplan check script, the sign-off run (routing of the top)
   * - R10
     - Registers outside every slice pin, spine repeaters and landing FIFOs
       came to 12,000 to 14,000 flops, 25,000 to 28,000 cells, against the
       top's estimate of 15,000.
     - medium
     - No top registers on the fabric ports, no spine repeaters, and landing
       FIFOs at the slice pins, for about 18,000 cells. If the first
       synthesis still differs, the planned size is corrected, not padded or
       cut.
     - counts of the first synthesis in the runs, the sign-off run (cell
       limits)
   * - R11
     - The kit's model of ``fakeregfile_64x64`` has one address and ORs
       writes into the old word, unlike its 1R1W LEF and Liberty. Nothing
       defines a read and a write of one address at one edge.
     - medium
     - The project's own 1R1W model of the macro. The bypass covers the
       same-edge case, so the design never depends on it.
     - ``pipeline.m`` (distance 3), b2b, vectors, the sign-off run
       (gate simulation)
   * - R12
     - Three slices stand west of the spine, and ``u_slice2`` and
       ``u_slice3`` mirror about the channel between them rather than about
       the spine. Two pairs about the spine above the notch need two slices
       stacked over it, and a box 31% to 54% larger with the space beside
       the notch empty.
     - medium, stated deviation
     - None. The compact L is kept and the deviation is stated with its
       arithmetic in the specification, section Floorplan. Mirrored pin
       order is still met, by ``u_slice2`` (FS) and ``u_slice0`` (FN).
     - floorplan check script (orientations, pin sides), flat timing of all
       four placements
   * - R13
     - A replay sent at one half-flit per cycle removes the idle cycles
       between the original half-flits. Replaying a full replay buffer
       delivers up to twice the sender's rate and overflows the receive
       store.
     - high
     - The arrival bound counts bad flits too, and a replay keeps the
       original spacing.
     - replay (a full replay buffer)
   * - R14
     - The receive interface cannot refuse flits during a core reset. A flit
       delivered then leaves no record, and every later verdict applies to
       the flit before its own.
     - high
     - The registered output ``dl_rx_enable``. While it is low no half-flit
       or verdict is delivered, after it rises delivery restarts with a
       whole flit, and its fall is a link reset.
     - reset_mid, reset_min, crossing
   * - R15
     - The configuration ring has no backpressure and no rule for accesses
       that overlap, so a second request can arrive while the first is in
       the crossing and its reply can meet forwarded traffic.
     - medium
     - The ring carries one access at a time (interface document, section
       Configuration ring), and a request that arrives while one is in
       progress is dropped without a reply.
     - regs
   * - R16
     - A flit whose second half arrives several cycles after its first keeps
       the arrival bound in decoder runs, yet its first half's runs wait for
       the verdict while the bound counts the gap as drain time. About 52
       runs queue against the 46 of the depth table, and 30 entries overflow
       (worked case of 114 cycles on slice 2, responses only).
     - high
     - The interface requires a flit's second half-flit in the cycle after
       its first (interface document, section Data-link receive), which the
       depth derivation relies on. A flit crosses the link as one unit, so a
       data-link layer that forwards half-flits as they arrive meets it. The store stays
       at 30 entries.
     - the testbench's check of consecutive halves at ``dl_rx``, in every
       run, with ``store_flit_gap`` as its spoiled input (run b3)
   * - R17
     - A slice of 30 entries cannot meet the outline frozen at RTL freeze:
       150.77 by 160.38 um against 133.92 um wide.
     - high
     - None yet. The deeper store stands, and the outline miss is listed.
     - goals check of the slice's sign-off (run so4)
   * - R18
     - A bad flit of another slice whose slice index is corrupted is stored
       by the slice that it names and counted against its bound, which no
       data-link layer can prevent.
     - low
     - None yet. The bound would be stated on the flits as sent, with an
       allowance for bad half-flits.
     - none yet
   * - R19
     - The interface's definition of a run skips empty slots, so a split
       full-address pair counts as one request item, while the decoder and
       the bench count two.
     - low
     - A pair is a first slot directly followed by its second slot in the
       same half-flit, and empty slots are not skipped inside it (interface
       document, section Data-link receive). The decoder and the bench
       already counted so.
     - the bench's run meter (``mel_run_meter``), in every run (run b3)
   * - R20
     - The property check that proves the half-flit part of the sender's
       bound is not in the repository, so it cannot be run again.
     - low
     - The check is in the repository with its job and reads the RTL of
       ``mel_fab_if``, ``mel_tx_pack`` and ``mel_tx_arb``. It proves the
       bound of 6, and the same check with a bound of 5 must end on a
       counterexample.
     - ``make prove-sender-bound``, with ``prove-sender-bound-bad`` as its
       spoiled twin
