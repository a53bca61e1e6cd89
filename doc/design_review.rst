=========================
scdma_demod design review
=========================

The findings below were raised against the plan before any design work, each with a failing case, and the plan
was fixed before the specification was written. No requirement was eased. Five further cases, found after that review, are listed after the findings.
The status column says whether the covering test or run has been run, with the commit it ran on. The bench runs
are those of the sign-off command's bench check on RTL. The layout figures come from run final-3 (a fresh-clone
``make signoff`` of commit de20794, SIGNOFF PASS), routed to a sealed and filled GDS and judged by sign-off in
every mode at the slow, typical and fast corners; where a row names route-5, final-3 has not changed the figure's
standing.

Findings of the plan review
===========================

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 24 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Until the output FIFO's credit ran out, the pipes advanced every cycle, so the first 32 decisions of every
       interval reached tracking one per cycle. The single-port accumulator SRAM serves one update every two
       cycles, so about half of those updates were lost whatever the owners were.
     - high
     - Once decisions come out, the pipes advance at most once every two cycles. The frame buffer is read ahead
       so that a refused read costs no advance.
     - test=new_owner, with every modem's accumulators compared after each frame and an assertion that tracking
       never gets decisions in consecutive cycles; schedule model test of the decision spacing
     - test=new_owner passes on RTL with the assertion in place (22e4c40); schedule model test passes
   * - R2
     - The transform gives a block's last output 127 advances after its last input, and the pipes advanced only
       on frame-buffer reads. Channel 7's last 127 decisions waited for the next interval, about 27 us after the
       last chip, and an interval took about 3,460 cycles at the output.
     - high
     - After channel 7 the pipes make one pipe latency of flush advances on zero input (134 with two pipes, 261
       with one), paced like the rest, and the outputs of those inputs are dropped.
     - test=workload (FIGURE latency_ns at most 19,990, FIGURE interval_cycles at most 3,328);
       test=single_interval, which must deliver all 1,024 decisions with no interval after it
     - test=workload and test=single_interval pass on RTL (22e4c40): interval_cycles 2,046, latency 17,590 ns
   * - R3
     - ``adc_frame`` announcing frame f + 1 arrives while frame f's last interval is still waiting to be decoded.
       Swapping banks or restarting the hop sequence on that input event gave the last interval of frame f the
       owners, modulations and hop pattern of frame f + 1.
     - medium
     - Each frame-buffer half carries its interval number and frame-start flag. Hop, bank swap and frame-end
       update follow those tags at the decode, after the frame's last decision.
     - test=frame_changes, with owners, modulations and hop seeds changing at every frame boundary, checked
       word by word
     - test=frame_changes passes on RTL (22e4c40)
   * - R4
     - With MISO launched on rising sclk and no gap, the first data bit of a read left on the edge that sampled
       the last address bit. Register reads returned a wrong bit, and SRAM reads had nothing, since their slots
       can be busy for thousands of cycles.
     - medium
     - A read frame has eight turnaround clocks. Map and state reads are a request, a poll of the ready bit and a
       read of the data registers.
     - test=spi_traffic, with register, map and state reads under full traffic checked against the model
     - test=spi_traffic passes on RTL (22e4c40)
   * - R5
     - ``spi_sclk`` runs only inside a frame, so a reset synchronizer on it held the SPI logic in reset for the
       first two bits of the first frame after every reset. That write was misframed, and the port took bits
       while its logic was in reset.
     - high
     - The SPI shifter and counter are reset asynchronously by ``rst_n`` and by ``spi_cs_n`` high and released
       while the clock idles. The interface gives a 50 ns lead from ``spi_cs_n`` falling to the first edge.
     - test=spi_reset, with a write in the first frame after ``rst_n`` and a frame cut in mid-byte; sign-off
       recovery and removal on ``spi_sclk``
     - test=spi_reset passes on RTL (22e4c40); recovery and removal on ``spi_sclk`` met in route-5 (603e206), worst removal +1.18 ns at the fast corner from ``spi_cs_n``
   * - R6
     - In shift, the output registers on the divided clock moved at half the rate of their chain neighbours and
       lost every second bit. Reset synchronizers and SPI reset bits carried chain data and asserted resets during
       shift, clearing most scan flops on each load.
     - high
     - In shift and capture every clock root other than ``core_clk`` is muxed to ``core_clk``, a test-mode mux
       after each reset synchronizer and reset bit passes ``rst_n``, and only the phase counter and the divider
       are not scanned.
     - scan shift simulation through every chain on the final netlist, with patterns that expose a lost or
       cleared bit
     - scan shift simulation passes on final-3's final netlist (de20794): 0 mismatches in 16 chains of 704 to 705 flops
   * - R7
     - Modem m was read at t for a write-back at t + 3. A host clear of m in an idle slot at t + 2 was then
       overwritten by the old sum, so a newly ranged modem kept its predecessor's accumulators.
     - medium
     - A host state access is granted only while no tracking update or frame-end update is in flight, and it
       waits at most one interval.
     - test=state_contention, with host writes and reads of a modem's state while it owns codes in the current
       interval
     - test=state_contention passes on RTL (22e4c40)
   * - R8
     - If the unscanned phase counter counted the capture pulse, the unload began with group 2 before group 3 had
       taken its last bit. Every chain lost a bit at a group crossing and every pattern miscompared.
     - medium
     - The counter is held at group 3 while ``test_se`` is low, and loads and unloads are multiples of four
       tester cycles.
     - scan shift simulation on the final netlist: load, one and two capture pulses, unload, compared bit by bit
     - scan shift simulation passes on final-3's final netlist with one and two capture pulses (de20794)
   * - R9
     - At the fast corner the 16 mA pad into 10 pF falls 0.34 ns faster than it rises. With 5% derates and the
       unshared paths a falling data bit needed about 1.66 ns of lag behind the rising ``out_clk``, and the
       planned 1.3 ns left about -0.36 ns of hold at the MAC.
     - high
     - About 2.0 ns of planned delay on the data paths at the fast corner, judged from a falling data edge,
       which is about 4.2 ns at the slow corner and keeps over 2.5 ns of setup.
     - sign-off timing: output hold and setup on ``out_*`` at both corners, in func and bist
     - met in final-3 (de20794), equal in func and bist: setup +1.473 ns at the slow corner (``out_data[14]``),
       hold +0.493 ns at the fast corner (``out_data[2]``); final-1 had +1.604 ns and +0.346 ns
   * - R10
     - The early SRAM clock branch (about 0.66 ns after derates) plus clock-to-output (0.33 to 0.43 ns) against a
       data-input hold of 1.06 to 1.11 ns at the slow corner left -0.17 to -0.02 ns on the 576 frame-buffer data
       pins.
     - low
     - The data-input pins get small hold buffers (under 1% of cell area). Address and control pins rely on the
       branch skew.
     - sign-off hold at the slow corner; the hold-buffer area script
     - met in final-3 (de20794), where no hold path in any mode is under +0.045 ns at the fast corner, with hold
       buffers at 1.41% of cell area; route-5 had
       data-input hold +0.200 ns (slow) and +0.085 ns (fast), address and control +0.431 ns and +0.092 ns, and
       hold buffers at 1.14% of cell area

Later cases
===========

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - status
   * - L1
     - Banks swapped at every frame start. A host that was still writing the next bank when a frame started had
       part of its new allocation applied at once and the rest one frame later, and the bank it kept writing was
       then the current one.
     - high
     - Banks swap only at a frame start after a host commit. Map writes are refused while the commit is pending,
       and a commit written while an access is busy is ignored.
     - handled in the specification; test=frame_changes and test=spi_traffic pass on RTL (22e4c40)
   * - L2
     - The frame-end update cleared the timing accumulator and kept no trace of it, so the host could never read
       a modem's timing error.
     - medium
     - After the frame-end update, state word 0 [15:0] holds the frame's scaled timing sum, which the host reads
       with a state read.
     - handled in the specification; test=owner_patterns checks word 0 [15:0] after each frame end and passes on RTL (22e4c40)
   * - L3
     - A reset bit for the capture domain alone reset one side of the FIFO. The core side kept its pointers and
       read stale entries, so the first interval after the reset mixed samples from before and after it, and
       the frame in progress kept the accumulators it had gathered before the reset.
     - high
     - Either reset clears both FIFO sides, abandons the current frame and discards samples until ``adc_sync``
       with ``adc_frame``. The accumulators are cleared right after a datapath reset, and at the next frame start
       after a frame that a capture reset cut short.
     - handled in the specification; test=resets passes on RTL, including a host state access across a datapath reset (22e4c40)
   * - L4
     - A host write of the data registers while a deferred state write still waited for its slot changed the
       value that was written, without any sign to the host.
     - medium
     - Map and state accesses report busy and ready. A write to 0x05 to 0x0C while busy is ignored and sets the
       access error.
     - handled in the specification; test=state_contention sends a second state write while the first is busy and checks the error flag, and passes on RTL (22e4c40)
   * - L5
     - In shift the SRAM clocks toggled with random addresses and enables from the chains, corrupting the macro
       contents and drawing current that the shift IR workload did not include.
     - medium
     - The SRAM clock gate is off while ``test_mode`` is 01 and ``test_se`` is 1.
     - handled in the specification; the scan shift simulation counts macro clock edges in shift, 0 on final-3's final netlist (de20794), and 197,400 with the gate forced open on the placed netlist (4e069e7)

Findings of the release 1.1 plan reviews
========================================

The plan of release 1.1, a capture overflow flag made as a functional ECO on release 1.0's database with spare
cells, was reviewed in the same way before the change was specified, with attention to limits, errors, mode
changes and budgets, and that review found E1 to E5. A second review of the same plan, made in the same way,
found E6 to E11. The findings below were fixed in the plan and the specification, except that E6's preferred fix
is not taken in release 1.1 for the reason given in its row, and no requirement was eased. The first review found
that the new flops keep the chains within 5% and the groups near 25%, and that the spare cells add about 0.1 point
of utilization. The second found sound the full compare, the absence of false drops at the specified clocks (at
most six of eight entries seen in use), slot reuse, the crossing constraints, the four-phase handshake, the 0 or 1
of a STATUS read, the 18 new flops with their resets and chains, and the unchanged datapath latency. The bench
cases named here are cases of the patched testbench on the patched RTL, given by what they check. They ran in the
ECO configuration's sign-off of final-4 (commit 523146e) and again in final-5, release 1.1's run of record (commit
7728791, a fresh-clone make signoff): the bench, 12 runs with test=overflow, passed on the patched RTL, and
gate-level simulation passed on the ECO's final netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 24 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - A sample is lost only while ``core_clk`` is stopped or slow. A one-cycle pulse on ``adc_clk`` is then never
       sampled, and a toggle flipped an even number of times shows nothing when ``core_clk`` restarts. After a
       clear and a capture reset, a core-side synchronizer reset by ``rst_n`` alone still held 1 and set the flag
       with no sample lost.
     - high
     - The flag is a sticky level on ``adc_clk``, crossed by ``sync_2ff`` and cleared by a four-phase handshake
       from the write of 1. A loss on the clearing edge keeps the flag. ``rst_n``, CONTROL[0] and CONTROL[1] each
       clear both sides.
     - test=overflow, cases overflow_single (one lost sample), overflow_stop_odd and overflow_stop_even
       (``core_clk`` stopped across 5 and 18 lost samples), overflow_rst_n, overflow_capture_reset and
       overflow_datapath_reset (each reset alone after an overflow) and overflow_set_wins (a loss on the clearing
       edge); model tests test_lost_sample_abandons_its_interval_at_the_next_adc_sync,
       test_loss_after_a_clear_sets_the_flag_again and test_each_reset_clears_overflow
     - passed in final-4 (523146e) and final-5 (7728791): bench 17 of 17 items on the patched RTL, gate-level 24
       of 24 on the ECO's netlist; model tests pass
   * - E2
     - A spare scan flop stood in no chain. A new flop hung on the nearest clock leaf could give that leaf a ninth
       sink, or come under the next group's gate, so that it shifted with the wrong group and a bit was lost at
       the crossing. An ``adc_clk`` flop placed east of the first group boundary did the same.
     - high
     - Spare flops are plain flops outside the chains, with their inputs tied low. Each new flop goes on a leaf
       with room under its own group's gate or gets a clock buffer of its own, and the ``adc_clk`` flops stay
       west of the first group boundary.
     - ``make eco-scan-sim`` (scan shift simulation of all 16 chains on the ECO database) and
       ``make eco-floorplan-check`` (floorplan and scan check on the ECO database)
     - final-4 (523146e) and final-5 (7728791), on the ECO database: make eco-scan-sim passed (0 mismatches in 16
       chains of 704 to 722 flops, 11,285 flops, the 28 spare flops outside the chains); make eco-floorplan-check
       passed (shift group shares 25.1%, 25.0%, 25.0%, 25.0%, west to east); the patch stage placed every new
       register west of x = 785.84 um, 100 um inside group 0's easternmost flop
   * - E3
     - The new paths from the read pointer into ``u_read_sync`` and from the flag into ``u_overflow_sync`` have
       no hold check in func, where the clocks are asynchronous. In shift and capture both ends run on the tester
       clock through trees about 0.5 ns apart at the fast corner, and an ECO closed in func alone left them
       unrepaired.
     - high
     - The ECO repairs and reports setup and hold in func, bist, shift and capture, times capture on a fresh
       extraction, and places a new buffer where a resize would move a cell of release 1.0.
     - sign-off setup and hold in func, bist, shift and capture at every corner on the ECO database
     - final-4 (523146e) and final-5 (7728791): sign-off slack 78 of 78 items, setup and hold met in func, bist,
       shift and capture at the slow, typical and fast corners
   * - E4
     - The plan changed the RTL at the head, so release 1.0 could be rebuilt only from an older commit. That fails
       in a shallow clone and adds a second full build to every trial, and the requirements keep the frozen
       design's RTL and scripts as they are.
     - high
     - ``rtl/`` and the flow stay as released. ``eco/`` holds the patches and the ECO script, make applies the
       patches to a copy, and the ECO configuration has the same limits, a [frozen] table on release 1.0's final
       database and its own goals. Release 1.0's sign-off runs beside the ECO stage.
     - ``make signoff`` in a fresh clone, with both configurations and the lock
     - closed by final-5: make signoff in a fresh clone of 7728791 rebuilt release 1.0, signed it off beside the
       ECO stage (SIGNOFF PASS, 30 checks), built the ECO from that database and signed it off (SIGNOFF PASS, 31
       checks, lock among them)
   * - E5
     - A failing overflow test kept as a listed miss fails the bench, gate-level simulation and mutants, so the
       verdict could never be PASS, while a pending row under which nothing fails must be removed. The plan's
       conditions for done contradicted each other.
     - medium
     - Release 1.1 is done at SIGNOFF PASS with empty pending lists, or at SIGNOFF OPEN with only targets missed
       by three attempts listed and the README saying so.
     - the run of record of release 1.1
     - closed by final-5: SIGNOFF PASS for both configurations, both pending lists empty, every own script
       passed; release-4 passed the release bars
   * - E6
     - With ``adc_sync`` on every interval, one lost sample left the rest of its interval one sample late, so the
       next ``adc_sync`` came before sample 2,047 and the interval was abandoned. The later intervals of the frame
       were numbered one lower and decoded with the hop offset of the interval before, which gave wrong logical
       codes, owners and modulations. No interval ended the frame, so the frame-end update was skipped and the
       next frame started with an accumulator clear (about 290 cycles). A loss in a frame's first interval lost
       the frame start too. With 256-interval frames the damage lasted up to 6.4 ms, where the plan named only
       the interval.
     - high
     - The preferred fix, which marks the next accepted entry after a loss and unlocks capture on it, is not
       taken in release 1.1. It widens the FIFO and changes its read side, so the ECO grows, and the host
       procedure bounds the damage. The specification and the interface state the outcome. On STATUS[6] = 1 the
       host discards every word since the last read of 0 up to the next frame start, and a capture reset pulse
       realigns capture at the next frame start.
     - model tests test_lost_sample_abandons_its_interval_at_the_next_adc_sync,
       test_lost_sample_leaves_the_rest_of_the_frame_one_hop_step_behind and
       test_lost_sample_in_a_first_interval_misses_the_frame_start; test=overflow, case overflow_fifo_intact (a
       sample lost with the frame start stored and no later ``adc_sync``, after which the interval still decodes
       in full). No bench case checks the words of a frame with a lost sample against the model.
     - passed in final-4 (523146e) and final-5 (7728791): bench 17 of 17 items on the patched RTL, gate-level 24
       of 24 on the ECO's netlist; model tests pass; no bench case compares a damaged frame with the model
   * - E7
     - The interface said that the register file is reset by ``rst_n`` only, while CONTROL[0] and CONTROL[1]
       also clear STATUS[6], so the datapath reset pulse erased the record of losses unseen. It held the bit-6
       clear to the eight-core-cycle write rule, which the clear does not keep. It gave no outcome for a clear
       on the ``adc_clk`` edge of a loss, a clear written while capture is in reset or while ``adc_clk`` is
       stopped, and a read while the flag sets.
     - medium
     - The interface names STATUS[6] as the exception to the register-file reset and the bit-6 clear as the
       exception to the write rule, has the host read STATUS before a reset pulse, and gives each of these
       outcomes among the requests that meet and the resets in mid-traffic.
     - test=overflow, cases overflow_rst_n, overflow_capture_reset, overflow_datapath_reset and
       overflow_reset_in_clear (each reset after an overflow and during a clear), overflow_set_wins and
       overflow_pending_set_wins (a loss on the clearing edge), overflow_clear_after_reset (a write of 1 while
       capture is held in reset and just after its release with ``adc_clk`` stopped), overflow_clear and
       overflow_adc_stop_in_clear (a write of 1 while ``adc_clk`` is stopped) and overflow_read_on_set (a read
       that lands on the set)
     - passed in final-4 (523146e) and final-5 (7728791): bench 17 of 17 items on the patched RTL, gate-level 24
       of 24 on the ECO's netlist
   * - E8
     - The plan put the set two to three ``core_clk`` edges after the lost sample and a clear about two
       ``adc_clk`` and two ``core_clk`` periods after the write. The crossing constraint allows 7.512 ns, a whole
       ``core_clk`` period, before the first synchronizer stage, so the set can take four edges, the clearing
       edge comes three or four ``adc_clk`` edges after the write is taken, and STATUS[6] can read 1 for up to
       116.4 ns after the 24th ``spi_sclk`` edge, past the write rule.
     - low
     - The specification counts each latency edge by edge from the RTL and the constraint and states it once, in
       edges and in nanoseconds at the specified clocks. The interface and the integration notes refer to it.
       The count of entries that the writer can see in use is redone the same way (at most six of eight).
     - No bench case compares the latency table. The cases of test=overflow step both clocks by whole edges,
       and overflow_set_wins, overflow_pending_set_wins and overflow_adc_stop_in_clear depend on the clearing
       edge being the third ``adc_clk`` edge after the request rises.
     - the cases named passed in final-4 (523146e) and final-5 (7728791); no bench case compares the latency
       table
   * - E9
     - A clear erases every loss before its clearing edge, including losses after the host's write, which no
       read then reports. At the specified clocks that window runs 39.4 to 86.4 ns from the write's 24th
       ``spi_sclk`` edge, and up to 251.7 ns for a write that becomes a pending clear. The plan did not state it.
     - low
     - The specification states the window in edges and nanoseconds, with and without a pending clear. The
       interface says that such losses are erased, and the host writes the clear right after its read of 1, so
       that they fall among the discarded words.
     - test=overflow, cases overflow_set_wins (losses between a write of 1 and its clearing edge, erased) and
       overflow_clear, overflow_adc_stop_in_clear and overflow_pending_set_wins (losses after a write of 1 and
       before the clearing edge of its pending clear, erased)
     - passed in final-4 (523146e) and final-5 (7728791): bench 17 of 17 items on the patched RTL, gate-level 24
       of 24 on the ECO's netlist
   * - E10
     - The spare cells serve no function in this change, and the spare flops are not scanned, which
       contradicted the specification's statement that the divide-by-two register and the phase counter are
       the only flops not scanned.
     - low
     - The spare cells stay, because they let a later change be made in the metal layers alone, which release
       1.0, with no spare cells, does not allow. The specification lists the spare flops among the unscanned flops as plain
       ``sg13g2_dfrbp_1`` cells with clock, data and reset tied low, in no chain and serving no function until a
       later change, and gives the spare table measured on a development run of the ECO stage.
     - ``make eco-scan-sim`` on the ECO database, with the spare flops outside the chains; the spare report of
       the ECO stage
     - final-4 (523146e) and final-5 (7728791): 28 clusters on a 250 um grid, 308 cells with their tie cells,
       4,064.3 um2; make eco-scan-sim passed (0 mismatches in 16 chains of 704 to 722 flops, 11,285 flops, the 28
       spare flops outside the chains)
   * - E11
     - The plan's tests left out a reset while ``clear_request`` and ``clear_seen`` are both 1, a write of 1 to
       STATUS[6] in the first core cycle after CONTROL[1] is released while ``adc_clk`` is stopped, ``adc_clk``
       stopping in mid-handshake, a read that lands on the set, and a loss on the clearing edge of a pending
       clear.
     - low
     - The specification and the interface give the outcome of each case, and each becomes a bench case of
       release 1.1.
     - test=overflow, cases overflow_reset_in_clear, overflow_clear_after_reset, overflow_adc_stop_in_clear,
       overflow_read_on_set and overflow_pending_set_wins, each of which also runs alone with +test=NAME
     - passed in final-4 (523146e) and final-5 (7728791): bench 17 of 17 items on the patched RTL, gate-level 24
       of 24 on the ECO's netlist

Findings of the release 1.2 plan reviews
========================================

The plan of release 1.2, the divide-by-two register held at 1 in scan mode and the scan select tree moved onto the
qualified enable, made as a metal-only ECO on release 1.1's spare cells, was reviewed in the same way before the
change was specified, and that review found M1 to M5. A second review of the plan as written, made in the same way with the stage's
reports and netlists of run metal-1, found M6 to M9. Each was fixed in the plan, the stage or the documents, and no
requirement was eased. The second review found sound the
divider's next state and its first edge after reset in scan mode, ``test_se`` high in func and bist mode (every
group and unit clock gate's mux takes ``scan_mode`` as its select), the fall of ``test_se`` against the 20 ns lead
before a capture edge, the clock gate enables at the first shift edge, the timing outside the select tree, the
fanout, capacitance and slew of the changed nets, and the scratch router's one spacing marker, which the spliced
database does not have.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 24 20 12

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
     - result
   * - M1
     - Release 1.1's stage destroyed the whole wire of every net whose pins changed, and its router moved a
       neighbour that was not in the patch. The changed nets of release 1.2 are long released nets, so a whole-net
       reroute changes kept layers, fails the frozen layer check and the rerouted-net goal, and a long new route can
       break the antenna rule, which no diode may fix.
     - high
     - Every released wire is kept and only cut by the plan's vias or stubs. The new connections are routed in a
       scratch copy that holds every other wire as fixed shapes, and only the new wires are spliced in. The stage
       compares its result with its start and stops on any change outside the plan. The kept layers and the net
       count come from that comparison.
     - the stage's comparison; sign-off frozen (layers, base layers) and goals, antenna, DRC and LVS on the metal
       ECO's database; the mask change list
     - run metal-1: 12 nets rerouted, only Metal1 to Metal4 and Via1 to Via3 changed, 0 antenna violations; sign-off
       frozen, goals, antenna and LVS passed; base and kept layers unchanged in the GDS
   * - M2
     - One buffer tree carried the select pins and ``clk_rst_ctrl``'s own ``test_se`` loads. Joining the tree above
       the gate of ``shift_active`` to ``shift_active`` makes it read its own output, so the chains never shift.
     - high
     - Only branches that carry nothing but select pins move. ``test_se``'s loads in ``clk_rst_ctrl`` go onto the
       pad's signal, ``net22985``. The stage stops on a loop through ``shift_active`` or a select pin that traces to
       another source.
     - scan shift simulation of all 16 chains on the metal ECO's database; sign-off structure and equiv; the stage's
       comparison
     - run metal-1: 0 mismatches in 16 chains at 2 and at 3 reset edges; structure and equiv passed; all 11,285
       select pins trace to ``shift_active``, no loop
   * - M3
     - The floorplan and scan check passed the chains only if every select pin traces to the ``test_se`` pad, so
       it would fail every scan flop of release 1.2.
     - medium
     - The check takes the expected source per release: the pad for 1.0 and 1.1, the qualified enable (inputs the
       pad's signal and the scan mode decode, no loop) for 1.2.
     - ``make metal-floorplan-check`` and ``make metal-floorplan-broken``; the check in pad mode on the databases
       of releases 1.0 and 1.1
     - run metal-1: passed on release 1.2's database and failed on a copy with one branch on the pad's net (1,394
       select pins); releases 1.0 and 1.1 pass in pad mode
   * - M4
     - Sign-off's record check fails with no row for the configuration, so the first ``make signoff`` of the release
       commit would fail for the new configuration.
     - medium
     - One whole sign-off of the metal ECO's database, then ``signoff run --record``, and the rows committed before
       the run of record.
     - the run that records the rows and the run of record
     - rows recorded from run metal-1; final-6's record checks of releases 1.0 and 1.1 passed against their
       rows, and final-7, release 1.2's run of record, passed its record check against them (19 of 19)
   * - M5
     - Each output is held to eight loads and the repaired trees fill their nets, so a tap can add a ninth load, and
       no buffer may be added.
     - medium
     - The plan gives each tapped net's loads before and after. The two long select branches get a spare cell each
       as their buffer.
     - sign-off electrical on the metal ECO's database
     - run metal-1: at most five loads on any net that gained one; electrical passed
   * - M6
     - The longer select path (the inverter, the NOR gate, a spare cell and a round trip of about 1.1 mm to the north
       branches) puts the latest select pin 8.48 ns after the ``test_se`` pad at the slow corner with derates. With
       the procedure's 5 ns lead, group 3's flops would capture again on the first shift edge instead of shifting
       (-1.662 ns). Nothing caught it: every mode holds ``test_se`` constant and the scan simulation has no delays.
       Release 1.1 already missed at 5 ns, by 0.159 ns at the SRAM clock gate's enable.
     - high
     - The scan procedure gives ``test_se`` a lead of 10 ns before the first shift edge, for every release, and the
       integration manual gives the select tree's insertion and slack at each corner. A timing check of the select
       tree with ``test_se`` free judges every select pin and clock gate enable at that lead.
     - ``make metal-select-timing``, seen to fail at a 5 ns lead on the databases of releases 1.1 and 1.2
     - run metal-1: passed at 10 ns (+3.338 ns slow, +6.068 typical, +7.663 fast); failed at 5 ns (-1.662 ns on
       release 1.2, -0.159 ns on release 1.1, -0.158 ns on release 1.0); releases 1.0 and 1.1 pass at 10 ns
   * - M7
     - The specification said each select pin sees its level later by one gate and one spare cell, said that
       ``test_se``'s loads in ``clk_rst_ctrl`` stay where they were, and said that no output drives more than five
       loads, which a tie net of cluster 19 (eight to six) contradicts.
     - low
     - The specification gives the cells on the new path, its delay against release 1.1's, and that the group
       enables and the SRAM gate now switch before the select pins; the load figure names the nets that gained a
       load.
     - reading the specification against the netlist of run metal-1
     - mended in the specification
   * - M8
     - The configuration allowed 13 rerouted nets while the plan lists 12, so one unplanned reroute of a neighbour
       would pass sign-off.
     - low
     - The goal ``nets_rerouted`` is at most 12.
     - sign-off goals on the metal ECO's database
     - mended in the configuration
   * - M9
     - The specification kept Metal5 free for antenna jumpers, but the [frozen] table keeps Via4 and Metal5, so a
       jumper would fail the frozen check and add two masks.
     - low
     - The specification says that a jumper would take Via4 and Metal5 out of the kept layers and add two masks to
       the change, and that none was needed.
     - sign-off antenna and the stage's antenna check
     - run metal-1: 0 antenna violations, no jumper

