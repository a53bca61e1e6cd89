# scdma_demod

scdma_demod is an eight-channel S-CDMA upstream burst demodulator for a cable headend receiver, in IHP SG13G2
at a core clock of 133.12 MHz. Samples of eight channels enter on the west edge from the tuner at 81.92 MHz.
Each 128-chip spreading interval is despread by a streaming 128-point fast Walsh-Hadamard transform, corrected
with the owning modem's complex gain and phase, sliced (QPSK to 64-QAM) and tracked per modem, and every
decision leaves on the east edge as a 16-bit word to the MAC. The chip is one flat level: 70 pads, 14 SRAM
macros and about 34,300 logic cells with 11,270 registers (release 1.0; release 1.1 adds 18 registers, 107
gates and 28 clusters of spare cells, release 1.2 rewires three of those spare cells in metal alone, and release
1.3 mends three host and output port faults in a functional ECO), with full scan in four staggered shift groups
and memory BIST.

![routed chip: pads, the frame-buffer column on the west, state and map macros on the east](runs/layout.png)

The design is specified in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, its use on a board
and tester in `doc/integration.rst`, and the review of its plan in `doc/design_review.rst`. Runs are listed in
`runs/runs.rst`; `runs/routed.png` is the large picture of the routed chip, and `runs/eco_layout.png` shows release
1.1's ECO database from final-4 (byte-identical in final-5; `make eco-image`) with the spare cells in green and the
other cells that the ECO added in yellow. `runs/metal_change.png` shows release 1.2's metal change from run metal-1
(`make metal-image`): the select branches and `shift_active` in one colour, the other rewired nets in another, over the
region where wire was cut or added. `runs/fix_layout.png` shows release 1.3's ECO database from final-8
(`make fix-image`), with the 189 cells that the ECO added in yellow. `runs/tm2_space.png` shows the TopMetal2 trim of
the head's release 1.3 from run tm2-space-1's GDS files (`make fix-tm2-image` at 4367471): TopMetal1, TopVia2 and
TopMetal2 at the core ring's south-west corner and at the west VSS pad's strap, release 1.2 above and release 1.3 below.

## Status

| release | what it is | state | commit |
|---|---|---|---|
| 1.0 | the chip as specified | **signed off and released** (final-3, `signoff run --release` passed) | 457d8d6, tag `release-1.0` |
| 1.1 | 1.0 with the capture overflow flag STATUS[6], made as a functional ECO on 1.0's routed database, with spare cells | **signed off and released** (final-5, the run of record: `make signoff` in a fresh clone of 7728791 passed both configurations' whole sign-off and every own script; `signoff run --release` passed, release-4) | 2299ba1, tag `release-1.1` (its build inputs are those of 7728791, which final-5 built) |
| 1.2 | 1.1 with the divider held at 1 in scan mode and the scan select tree on the qualified enable, made as a metal-only ECO on 1.1's database with its spare cells | **signed off and released** (final-7, the run of record: `make signoff` in a fresh clone of 1792aa5 passed the whole sign-off of releases 1.0, 1.1 and 1.2 and every own script of release 1.2; `signoff run --release` passed, release-5) | 1792aa5, tag `release-1.2` |
| 1.3 | 1.2 with a map write that never takes the current bank, an output port that a datapath reset stops only on `out_clk` edges, and a state access grant that a queued interval cannot deadlock, made as a functional ECO on 1.2's database | **signed off and released** (final-8, the run of record: `make signoff` in a fresh clone passed release 1.3's whole sign-off and every own script; `signoff run --release` passed, release-6) | fb18e03, tag `release-1.3` |

Release 1.3's run of record is final-8 (runs/final_8.rst): `make signoff` in a fresh clone of commit 86c1cd7
with an empty build folder, fast-forwarded to fb18e03 (run records, release 1.3's rows and an empty pending list,
no file that a stage reads) before its sign-off, rebuilt releases 1.0 to 1.3 and passed release 1.3's whole
sign-off (`SIGNOFF PASS scdma_demod_fix: 31 passed`, `record` 19 of 19 against run fix-2's rows) and every own
script of release 1.3, in 2 h 27 min. Its databases of releases 1.1 and 1.2 are byte for byte final-7's.
`signoff run --record` then left the rows unchanged, and `signoff run signoff/scdma_demod_fix.toml --release`
passed all 31 checks (runs/release_6.rst). Release 1.3 is commit fb18e03 (tag `release-1.3`). One own check,
`make fix-reset-path-broken`, passed in final-8 on a missing extraction of release 1.2's database rather than on
faults; the head (commit 90e3b3c on) builds that extraction first and requires faults at every corner, and so
mended it found 51 faults at each corner in final-8's folder, where `make fix-checks` at commit 7502f6e then
passed every own check. Nothing of release 1.3's sign-off is open.

After the release, the head adds one test to release 1.3's bench (`state_write_after_decisions`, see the
weaknesses of release 1.3), mends the documents and changes no design or layout input. final-9
(runs/final_9.rst): `make signoff` in a fresh clone of commit c3bb5a8 with an empty build folder rebuilt releases
1.0 to 1.3 byte for byte as final-8's and passed release 1.3's whole sign-off with that bench (`SIGNOFF PASS
scdma_demod_fix: 31 passed`, `record` 19 of 19; the new test passed on the RTL and on both netlists) and every own
script, in 2 h 39 min. The later commits change documents and the prerequisite of `make fix-reset-path`, which
passed again, with `make fix-reset-path-broken`, in final-9's folder at commit df445d2 (and alone at fe8a923).

**Pad ring.** The GDS of every release, 1.0 to 1.3, as released, breaks two of the kit's rules inside the west and
east VDD pads (`u_pad_vdd_west`, `u_pad_vdd_east`; run on release 1.0's database in pad-drc-1, built at 3b9720c,
and on releases 1.2 and 1.3 in pad-drc-2, built at 3b9720c and 717fe85; release 1.1's TopVia2 mask is release
1.2's, whose metal ECO left Via4 to TopMetal2 unchanged): the supply strap from each of those pads to the core ring
puts
70 TopVia2 cuts on the pad's own cuts, and the two arrays, on pitches of 1.96 and 2.0 um, merge and crowd (TV2.a,
cut width, and TV2.b, cut space). Sign-off reads the kit's I/O cells as black boxes and no cut inside them, so its
DRC passed every release without showing them. The head's release 1.3 ECO stage removes those 140 cuts after its
route session (`eco_fix/pad_cuts.tcl`); each strap then joins its pad's TopMetal2 directly, and the pad's own cuts
join its rail. For the pad ring the own check `make fix-pad-drc` stands in for sign-off: the kit's main deck and
extra rules on cut-outs of the four sides. In run pad-drc-2 (runs/pad_drc_2.rst) it counted no marker on the head's
GDS of release 1.3, and TV2.a 156 and TV2.b 936 on release 1.2's (`make fix-pad-drc-broken`) and on release
1.3's as the tag's stage builds it. final-10 (runs/final_10.rst): `make signoff` in a fresh clone of commit 6aca253,
fast-forwarded during release 1.0's flow to 717fe85 (changes that reach only the pad cut session and the pad ring
check), rebuilt releases 1.0 to 1.3 and passed release 1.3's whole sign-off on the head's layout (`SIGNOFF PASS
scdma_demod_fix: 31 passed`, `record` 19 of 19; IR drop VDD 7.64 mV, 0.637%) and every own script, the pad ring
check and its failing case included, in 3 h 09 min; its databases are byte for byte pad-drc-2's. The head's
layout of release 1.3 is not released; no tag holds it.

**TopMetal2 spacing.** The GDS of every release, 1.0 to 1.3, as released, breaks the kit's recommended rule TM2.bR (at
least 5.0 um between TopMetal2 lines where one is wider than 5.0 um and they run side by side for more than 50.0 um) at
four places of the supply grid that `flow/pdn.tcl` draws. The check below ran on releases 1.0 to 1.2; release 1.3's
tagged stage draws no TopMetal2, so its TopMetal2 is release 1.2's. On the north and south sides of the core ring the
VDD and VSS TopMetal2, 10 um wide each, stand 3 um apart over 1,727 um (markers at (1227.60, 2655.94) and (1227.60,
364.28) um); at the west and east VSS pads the 20 um strap from the pad to the ring runs 4.34 um beside the pad's own
13.33 um connection to the ring over 74 um (at (337.08, 612.49) and (2118.02, 612.49) um). These are the known issues
`scdma_demod:drc:rule/TM2.bR`, `scdma_demod_eco:drc:rule/TM2.bR`, `scdma_demod_metal:drc:rule/TM2.bR` and, for release
1.3 as tagged, `scdma_demod_fix:drc:rule/TM2.bR`. The kit's main deck codes the rule as a shielded separation check
between TopMetal2 and its own wide part, in which a wide line's own edge shields the facing one, and it reports none of
the four; sign-off's DRC passed every release. The head's release 1.3 ECO stage trims, after the pad cut session, the
VSS side of each pair of ring sides by 2 um and each of the two VSS pad straps by 0.66 um on the facing edge, so that
each pair stands 5.0 um apart, and takes out the 176 TopVia2 cuts that the trimmed wires no longer enclose
(`eco_fix/tm2_space.tcl`). For this rule the own check `make fix-tm2-drc` (`eco_fix/tm2_drc.py`: the rule as its table
states it, the same derivation unshielded, on the whole die) stands in for sign-off. In run tm2-space-1
(runs/tm2_space_1.rst, commit 430c02b) it found the four markers on the GDS of releases 1.0, 1.1 and 1.2 and none on the
head's release 1.3. final-11 (runs/final_11.rst): `make signoff` in a fresh clone of commit 2c85bec rebuilt releases 1.0
to 1.3 (databases byte for byte tm2-space-1's, release 1.3's GDS equal to it on every layer) and passed release 1.3's
whole sign-off on the head's layout (`SIGNOFF PASS scdma_demod_fix: 31 passed`, `record` 19 of 19) and every own script,
the TM2.bR check and its failing case included, in 2 h 59 min.

Release 1.2's run of record is final-7 (runs/final_7.rst): `make signoff` in a fresh clone of commit 1792aa5
with an empty build folder rebuilt releases 1.0 to 1.2, passed the whole sign-off of each (`SIGNOFF PASS
scdma_demod: 30 passed`, `scdma_demod_eco: 31 passed`, `scdma_demod_metal: 31 passed`, `record` 19 of 19 each)
and every own script of release 1.2, in 2 h 57 min. `signoff run --record` then wrote release 1.2's rows again
from that database (no figure changed), and `signoff run signoff/scdma_demod_metal.toml --release` passed all 31
checks (runs/release_5.rst). Release 1.2 is commit 1792aa5 (tag `release-1.2`); the records of final-7 and
release-5 landed later. Nothing of release 1.2's sign-off is open.

Release 1.1's run of record is final-5 (runs/final_5.rst): `make signoff` in a fresh clone of commit 7728791 with
an empty build folder rebuilt release 1.0, signed it off (`SIGNOFF PASS scdma_demod: 30 passed`, `record` 19 of
19), ran the ECO stage on that database and signed the ECO database off (`SIGNOFF PASS scdma_demod_eco: 31
passed`, `record` 19 of 19 against final-4's committed rows, `frozen` 5 of 5, `goals` 8 of 8), and every own
script passed on both databases, in 3 h 03 min. Both pending lists are empty. `signoff run --record` then renewed
both configurations' rows of `runs/signoff.csv` from the same databases (no figure changed), and `signoff run
--release` on the ECO configuration passed all 31 checks (runs/release_4.rst). Release 1.1 is commit 2299ba1
(tag `release-1.1`), which differs from 7728791 only in documents, run records, the hand-off views' scripts and
the integration figures' script, none of which `make signoff` runs.

Nothing of release 1.1's sign-off is open. The margin that the ECO gives away and its weaknesses are listed under
Release 1.1 below. Found after release 1.0 was handed off: its hand-off views' fast SPEF and fast Liberty model
carried 0.786 times the nominal wire capacitance instead of 0.88; the views that the head writes for either
release are right (section Hand-off views).

## Release 1.0 status

Release 1.0 is **signed off** and **released**. Its run of record is final-3: `make signoff` in a fresh clone
of commit de20794 with an empty build folder (runs/final_3.rst), which ended with `SIGNOFF PASS scdma_demod: 30
passed; not applicable: frozen, rebuilt, levels, faults`, with an empty `signoff/pending`, and every own script
passed on the same database. `signoff run --release` on that database then passed all 30 checks under the
release bars (runs/release_2.rst). The head commit rebuilds the same database: its flow, RTL and constraints equal
de20794's, release 1.0's sign-off configuration holds the same entries (those that the ECO's configuration shares
now stand in `signoff/scdma_demod.common.toml`, which both include), and `make signoff` in fresh clones of 68bc4bd
(final-4, runs/final_4.rst) and of 7728791 (final-5, runs/final_5.rst) with empty build folders rebuilt it byte
for byte and passed release 1.0's sign-off (30 checks, `record` 19 of 19 against final-3's figures) and every own
script with final-3's figures. Figures in this section name their run.

On final-3's database sign-off met setup and hold in func, bist, shift and capture at the slow, typical and fast
corners, every slew and capacitance limit, the clock checks, the antenna rule, the outline goals, IR drop, DRC
on all 863 rules with density, LVS, the bench, gate-level simulation, coverage, mutants, equivalence with
synthesis, the RTL-to-layout comparison, crossings and structure. Closed since final-1:

- rtl: the slicer stores its track levels without their constant low bit, a register without reset that was only
  ever loaded with 1 and that synthesis tied, so the comparison decides every register (runs/rtl_1.rst, attempt
  3, an RTL change after freeze);
- clocks: registers that the tree builder hung on trunk nets move to the nearest leaf with room, or get a clock
  buffer of their own; the worst register clock slew is 119.4 ps at the typical corner (final-1: 185.26 ps).

Run final-2 (runs/final_2.rst), the RTL change alone on final-1's flow, missed setup by 0.034 ns on the frame
buffer's read mux; final-3 meets it by +0.178 ns. The margin there depends on placement (see the weaknesses
below).

**RTL freeze** is declared at commit bf2b39e. The core outline at 53% utilization, 1,694.88 by 2,256.66 um in a
die of 2,455.20 by 3,020.22 um, is derived in the specification from the synthesized netlist of that commit, and
the limits hold it as the goals core_area_um2 and die_area_um2. The RTL has changed once since, in commit
016ad04, with the RTL comparison's report as its reason (runs/rtl_1.rst); the change removes a register that
synthesis had already tied, and the outline stands.

| target | limit | measured | run (commit) |
|---|---|---|---|
| sustained throughput, core cycles per interval at the output | at most 3,328 | 2,046 | sign-off bench, final-3 (de20794) |
| latency, last chip at the input register to last decision at the output | at most 19,990 ns | 17,590 ns | sign-off bench, final-3 (de20794) |
| setup in every mode, extracted, 5% OCV, all corners | no negative slack | +0.178 ns (slow corner, func and bist, frame-buffer read mux) | sign-off, final-3 (de20794) |
| hold in every mode, extracted, all corners | no negative slack | +0.045 ns (fast corner, every mode) | sign-off, final-3 (de20794) |
| output timing at the MAC (review finding R9) | no negative slack | setup +1.473 ns, hold +0.493 ns | sign-off, final-3 (de20794) |
| clock slew at registers, typical corner | at most 150 ps | 119.4 ps | sign-off, final-3 (de20794) |
| slew and capacitance limits | none over | none over | sign-off, final-3 (de20794) |
| antenna | none over | none over | sign-off, final-3 (de20794) |
| static IR drop per rail, full load | at most 1.6% at the workload's power (2% at 1.25x) | 0.64% (7.66 mV) at 152.8 mW | sign-off, final-3 (de20794) |
| static IR drop per rail at 1.25x, both workloads, own script | at most 2% | full load 0.77% (VDD 9.3 mV, VSS 8.5 mV at 1.25 x 131.5 mW), random-fill shift 0.21% (VDD 2.5 mV at 1.25 x 36.4 mW); maps in runs/ir_full_routed.png and runs/ir_shift_routed.png | ir-full and ir-shift, final-3 (de20794) |
| core and die area goals | 3,824,500 to 3,825,000 and 7,415,000 to 7,415,500 um2 | 3,824,768 and 7,415,244 um2 | sign-off, final-3 (de20794) |
| shift group share of scan flops | at most 30% | 25.0% each | floorplan check on the placed database, final-3 (de20794) |
| chain lengths | within 5% | 704 to 705 flops in 16 chains | scan-sim and floorplan check, final-3 (de20794) |
| scan shift through every chain, no macro clocked in shift | 0 mismatches | 0 mismatches in 135,204 bits over 5 loads, 4 unloads and 3 capture edges, 0 macro clock edges | scan-sim, final-3 (de20794) |
| memory BIST on the final netlist | passes, and catches a fault | 14 macros clear after 2,569 core cycles; a stuck-at-1 cell in macro 10 flagged alone | mbist-sim, final-3 (de20794) |
| control outputs known after reset, four-state | never unknown | out_valid, out_clk, spi_miso known in 1,524 samples | xcheck, final-3 (de20794) |
| hold buffers | under 10% of cell area | 1.41% (967 buffers) | hold-area, final-3 (de20794) |
| core utilization | 53% | 51.86% | utilization, final-3 (de20794) |
| LVS | clean | clean (26 of 26 items) | sign-off, final-3 (de20794) |
| DRC | clean | sign-off clean, fill density included; 867 recommended-rule markers inside the pad cells not counted. Sign-off reads no cut inside an I/O cell: the kit's decks on the pad ring find TV2.a and TV2.b in the west and east VDD pads (see Status; run pad-drc-1). The kit's recommended rule TM2.bR, read unshielded, finds four places in the supply grid, which the kit's deck does not report (see Status; run tm2-space-1) | sign-off, final-3 (de20794) |
| fill density, global and worst window | at least 2 points inside every rule | Activ 39.5% (windows from 32.7%), GatPoly 17.3%, Metal1 54.7% (39.0%), Metal2 49.6% (27.7%), Metal3 51.5% (30.8%), Metal4 51.7% (35.2%), Metal5 53.4% (41.2%), TopMetal1 52.3%, TopMetal2 49.5% | the fill's own measurement, final-3 (de20794) |
| testbench on RTL and on the final netlist | every run passes | bench 16 of 16 items, gate-level 22 of 22 | sign-off bench and gatesim, final-3 (de20794) |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off mutants, final-3 (de20794) |
| coverage, lines and branches | 90% | 98.7%, 96.7% | sign-off coverage, final-3 (de20794) |

Known weaknesses that are not failing items:

- Four mutants survive the bench, each argued unobservable at the outputs, not proved. The `~reset_clear` term
  never decides a despread start, because the pending clear fires long before capture can complete an interval
  after a reset. The lost resets of `clear_pending` (tracking) and `sample_valid` (capture) are cleared during
  any reset by their own next-state logic. Tracking's idle flag without `!clear_pending` decides only the host
  state grant, which also waits for the datapath, and the datapath stays busy until a cycle after tracking is
  idle again.
- Several clock-domain crossings are safe by the host's and tester's rules rather than by structure, and
  sign-off checks only their listing: the read holding register into the SPI transmit shifter (needs
  `spi_sclk` at or below 20 MHz), the SPI shifter's and frame registers' reset release (needs `spi_cs_n` high
  while `rst_n` rises, and 50 ns before the first `spi_sclk` edge), and `rst_n` held high through capture.
- Release 1.0's capture FIFO has no full flag. It cannot overflow while the core side never stalls and `core_clk`
  is faster than `adc_clk`. Release 1.1 drops a sample that finds it full and sets STATUS[6], but a lost sample
  still leaves the rest of its frame misaligned (decoded one sample late, later intervals numbered one lower),
  so the host discards the words up to the next frame start (*scdma_demod specification*, section Release 1.1
  capture overflow flag). The fix that marks the next accepted entry is not in release 1.1. A loss can also
  happen on the first two edges of an `adc_clk` that restarts after stopping with the FIFO seen full, a case that
  no bench case covers.
- A capture reset alone restarts the frame-buffer half at 0 while an earlier interval may still be decoded, so the
  interface requires the host to issue it only after the last word of any interval in decode.
- The divide-by-two register keeps running in scan mode, so in capture the output port's pop and holding logic
  see an uncontrolled phase. Release 1.2 holds it at 1 in scan mode.
- `test_se` reaches every scan flop through buffers only, so it must be held low in func and bist mode. Release
  1.2 drives the select pins from the qualified enable.
- The scan procedure's 5 ns lead of `test_se` before the first shift edge, which this release's integration
  manual gave, misses the SRAM clock gate's enable by 0.158 ns at the slow corner (run metal-1, on final-5's
  database); the procedure now gives 10 ns, which leaves +4.842 ns.
- With the read registers at the macros' pins, the frame buffer's read mux gathers its eight inputs along the whole
  frame-buffer column and holds the chip's worst setup slack: +0.178 ns on final-3, +0.078 ns on final-1 and -0.034
  ns on final-2, which ran final-1's flow on a netlist that differs only by the slicer change. Its select register
  drives about 350 fF and the mux gates up to 160 fF over long nets along the column (final-3), and its launch and
  capture registers may fall in different gated trees (final-2: launch 0.83 ns after capture, from the frame
  buffers' late tree).
- The func ECO's own timing after its slew repairs is stale, since a buffered net keeps its extracted wire on the
  driver's side and the new net has none, so its closing figure is not sign-off's: on final-3 it ended at
  -0.764 ns on a path that sign-off met (on final-2 the same path read +1.40 ns on the new extraction). Two
  trials of a second func round on final-2's database ended at 0.00 ns and -0.10 ns on the read mux
  (runs/final_2.rst); neither is in the flow, and the mux needs a change of structure or placement.
- The spread of clock arrival within the gated trees is not designed (see Clock tree).
- The Liberty models of the hand-off views have no arcs for the MAC port (`out_clk`, `out_data`, `out_valid`),
  whose outputs launch from clocks defined on internal pins; integration must time that port from the SDC and
  netlist.
- The kit's DRC marks 867 recommended-rule markers (Pad.fR, metal exit length) where each bond pad meets its I/O
  cell; sign-off does not count them, since they lie inside the pad cells.

## Release 1.3

Release 1.3 mends three faults of releases 1.0 to 1.2 under ordinary host use (*scdma_demod specification*,
section Release 1.3 host access and output port repairs):

- A map write or MAP_WRITE with ACCESS_ADDRESS[9] set wrote the current bank, which lookups use; bit 9 now
  chooses the bank of a read only.
- A datapath reset cleared `out_valid` and `out_data` on any `core_clk` edge, half of them inside an `out_clk`
  cycle; the holding and output registers now take the configuration reset, and the datapath reset reaches them
  as data on timed paths, so the word on the port finishes its cycle, `out_valid` falls at the next rising
  `out_clk` edge and `out_data` keeps its value.
- A state access still waiting when an interval was handed over deadlocked with it until the queue count wrapped;
  the grant now waits for `decode_busy`, which leaves a queued interval out.

It is made as a functional ECO on release 1.2's final database.

- `rtl/` and the stages of releases 1.0 to 1.2 stay as released. `eco_fix/rtl.patch` and `eco_fix/tb.patch` are
  applied by make after the earlier patches to a copy (`build/fix/source`), which the configuration
  `signoff/scdma_demod_fix.toml` names, with the same locked limits and common entries; its `[frozen]` table
  starts from release 1.2's final database and keeps pins, pin order, outline and placement but for the swept
  gates, and its goals allow no released cell to move and no more cells removed than the patch swept.
- The stage (`make fix`, `eco_fix/fix.mk`) runs release 1.1's ECO scripts on release 1.2's database with settings
  of its own: names of its own for added cells, no new spare grid, copied gates placed at the weighted centre of
  their nets, released cells held at size and place while the repairs size the copied gates, and the access
  grant's registers named for copying, since random vectors do not reach the state in which it differs.
- The bench's capture overflow run is now `test=directed`: the 15 overflow tests and four new tests
  (`map_write_next_bank`, `datapath_reset_port`, `state_access_handover`, `state_write_after_decisions`), so the
  bench keeps twelve runs. The first three fail on release 1.2's RTL and pass on release 1.3's. The fourth, added
  after the release, passes on both and catches a grant that leaves out the decode's drain (below); the release
  1.3 tag's bench has the first three only.
- After the route session the stage removes every supply TopVia2 cut that lies on or beside a pad pin's own joined
  TopMetal1 and TopMetal2 (`eco_fix/pad_cuts.tcl`, head only): the 140 cuts of the west and east VDD pads' straps,
  which break TV2.a and TV2.b against the pads' own cuts. It stops if it finds none, if a strap would lose its cuts
  without overlapping the pin's TopMetal2, or if a supply cut is left there.
- `make fix-pad-drc` runs the kit's DRC decks on the pad ring of release 1.3's GDS (`eco_fix/pad_drc.py`), and
  `make fix-pad-drc-broken` requires TV2.a and TV2.b on the west and east sides of release 1.2's GDS; both are in
  `make fix-checks` (head only).
- Then the stage trims the TopMetal2 supply wires that break the kit's TM2.bR (`eco_fix/tm2_space.tcl`, head
  only): in each pair closer than 5.0 um over more than 50 um, where one is wider than 5.0 um, it trims the wider
  wire, or at equal widths the one nearer the core's centre, on its facing edge to 5.0 um from the other, and
  takes out the TopVia2 cuts that the trimmed wire no longer encloses by 0.5 um (TV2.d); a block via keeps its
  other cuts and shapes in a definition of its own, its TopMetal2 clipped to the wire. It reads the three values
  and the enclosure from the kit's rule file. On this die it trims the VSS sides of the ring's north and south
  TopMetal2 from 10 to 8 um and the west and east VSS pad straps from 20 to 19.34 um, and takes out 176 cuts
  (tm2-space-1 at 430c02b, and the same in final-11):
  one row of single cuts in each of the west and east VSS straps' two arrays (28) and where the four north and
  south VSS straps cross the ring (40), and 108 cuts of the 48 block vias at the ring's corners and its crossings
  with the VSS TopMetal1 stripes, rebuilt on 4 new definitions. It stops if it finds no such pair (seen on a
  database that it had already trimmed), if another TopMetal2 wire of the net lies in a trimmed strip, if a trim
  would leave a wire under TM2.a or a block via without a cut, or if a pair is left.
- `make fix-tm2-drc` runs TM2.bR on the whole die of release 1.3's GDS (`eco_fix/tm2_drc.py`), unshielded, and
  `make fix-tm2-drc-broken` requires it broken on release 1.2's GDS; both are in `make fix-checks` (head only).
  `make fix-tm2-image` draws the two places before and after the trim (`runs/tm2_space.png`).
- `make fix-checks` runs release 1.2's own checks less the mask change list, and `make fix-reset-path`, which
  requires timed setup and hold paths from CONTROL[0] to the 17 output registers at three corners and their reset
  pins on the configuration reset; it fails on release 1.2's database, as `make fix-reset-path-broken` requires.

State: **signed off and released** (commit fb18e03, tag `release-1.3`). Its run of record is final-8
(runs/final_8.rst), and release-6 passed the release bars on the same database (runs/release_6.rst). The head's
layout of release 1.3 differs from the tag's in the TopVia2 mask (140 strap cuts removed in two VDD pads; a
layer-by-layer XOR of the two GDS files in run pad-drc-2 found no other difference at 717fe85) and, from commit
430c02b, in the supply grid's TopMetal2 and TopVia2 (four wires trimmed and 176 cuts removed for TM2.bR); see
Status. It passed the whole sign-off and every own script in tm2-space-1 (430c02b, runs/tm2_space_1.rst) and in
final-11 (a fresh clone of 2c85bec, runs/final_11.rst), and is not released.

- The repair stage splits every patch net over the fanout limit, bus bits included: it matches OpenSTA's nets to
  the patch by their database names (`ECO_DB_NET_NAMES`, set for release 1.3 only), and in final-8 it put 35
  fanout buffers and one drive buffer on the patch's nets.
- `make fix-views` and `make fix-views-test` write and test release 1.3's hand-off views in `build/fix/views`
  (section Hand-off views).

Figures of final-8 (release 1.3's run of record at fb18e03; release 1.2's from final-7 at 1792aa5):

| target | limit | release 1.3 (final-8) | release 1.2 (final-7) |
|---|---|---|---|
| whole sign-off of the configuration | SIGNOFF PASS | PASS, 31 checks, record 19 of 19; release bars passed (release-6) | PASS, 31 checks |
| frozen: pins, pin order, outline, placement but the swept gates | unchanged | 5 of 5 items; 159 released gates swept (at most 159), none moved | 11 of 11 (metal-only) |
| equivalence with the resynthesized patched RTL, and with the RTL | every register | pass (`equiv` 6 of 6, `rtl` 6 of 6) | pass |
| bench on the patched RTL, gate-level on both netlists | every run passes | 17 of 17 items (12 runs), gatesim 24 of 24 | 17 of 17, 24 of 24 |
| mutants, coverage | bars of the limits | pass (`mutants` 2 of 2, `coverage` 3 of 3; the survivors are release 1.2's four) | pass |
| setup and hold, every mode and corner | no negative slack | +0.127 ns (func slow) and +0.045 ns (fast), as release 1.2 (`slack` 78 of 78) | +0.127, +0.045 |
| slew, capacitance, fanout | none over | none over (`electrical` 37 of 37) | none over |
| DRC with the kit's extra rules, LVS | clean | clean (2,485 s), 26 of 26; the head's layout clean (2,817 s), 26 of 26 (tm2-space-1, 430c02b) | clean |
| the kit's main deck and extra rules on the pad ring (own check, head only) | no counted marker | the tag's layout: TV2.a 156, TV2.b 936 (pad-drc-2, 3b9720c's stage); the head's: none (pad-drc-2 at 717fe85 and final-10 at 6aca253 fast-forwarded to 717fe85, whose whole sign-off of the head's layout also passed, 31 checks) | TV2.a 156, TV2.b 936 (pad-drc-2 and final-10, `make fix-pad-drc-broken`) |
| the kit's TM2.bR, unshielded, on the whole die (own check, head only) | no marker | the tag's layout: not run (its stage draws no TopMetal2, which stays release 1.2's); the head's: none (tm2-space-1 at 430c02b, whose whole sign-off of the head's layout passed, 31 checks, record 19 of 19) | 4, at (1227.60, 364.28), (1227.60, 2655.94), (337.08, 612.49) and (2118.02, 612.49) um (tm2-space-1, `make fix-tm2-drc-broken`; releases 1.0 and 1.1 the same) |
| cells added by the ECO | as needed | 189: 138 copied gates, 36 buffers on the patch's nets (35 fanout, one drive), two setup repair buffers, 13 antenna diodes | none (metal-only) |
| reset path from CONTROL[0] to the 17 output registers | timed, positive slack | 0 faults at slow, typical and fast; release 1.2's database 51 faults at each corner | no path (fails, as the check requires) |
| scan unloads after 2 and 3 reset edges, select tree at 10 ns | equal; no negative slack | equal in all 45,140 bits; +3.338 ns slow | the same |
| memory BIST, four-state reset, hold buffers, utilization | pass, under limits | pass; pass; 1.40%; 52.03% | pass; pass; 1.41%; 52.02% |
| static IR drop at 1.25x, own script | at most 2% | full 0.77%, shift 0.21% | 0.77%, 0.21% |
| static IR drop at the workload's power, sign-off, the head's layout | at most 1.6% | VDD 7.64 mV (0.637%), VSS 7.79 mV (0.649%) (tm2-space-1 at 430c02b and final-11 at 2c85bec; VSS 7.63 mV, 0.636%, before the trim in pad-drc-2 at 717fe85) | pass (not recorded by net) |
| MAC port at the pins (integration figures, views' SPEF) | positive slack | setup +1.476 ns slow, hold +0.492 ns fast | +1.473, +0.493 (release 1.0, final-5) |

Weaknesses of release 1.3, not failing items:

- The pad ring check judges cut-outs, not the whole die with the I/O cells' layout. Markers only in the 56 um halo
  along a cut-out's inner edge are listed and not judged (the cut-out's edge makes some; sign-off judges that area
  on the whole die), and density rules are left to sign-off. Listed and not counted: Seal.n, which a cut-out raises
  by breaking the seal ring's Passiv ring; Pad.fR, where the bond pad cell meets its I/O cell (sign-off notes it and
  does not count it); and the recommended rules Pad.kR, inside the bond pad cell, and Pad.d1R, from a bond pad's
  opening to Activ inside its I/O cell. A marker that KLayout reports once inside a cell counts if any placement of
  the cell puts it in the pad ring, and counts once (run pad-drc-1, runs/pad_drc_1.rst).
- The strap cuts' removal is a change of the TopVia2 mask made after routing; its effect on the supply is not
  measured apart from sign-off's IR drop and the own IR scripts on the whole database.
- The TopMetal2 trim is also made after routing, on rectangles of the database: the stage finds pairs of single wires,
  not of merged shapes, and judges width by a wire's own rectangle. `make fix-tm2-drc` judges the merged layout of the
  whole die, the kit's cells included. The trim narrows the VSS ring's TopMetal2 sides by a fifth; sign-off's VSS drop
  rose from 7.63 to 7.79 mV (pad-drc-2 at 717fe85 to tm2-space-1 at 430c02b), and no other effect on the supply is
  measured.
- The kit's main deck as installed codes TM2.bR so that it reports none of the four places in releases 1.0 to 1.3
  as tagged; the own check reads the rule as its table states it. The deck codes the wide-line spacing rules of
  Metal1 to Metal5 (M1.e, M1.f, Mn.e, Mn.f) the same way, as a separation check against the layer's own wide part;
  they are not read again here, and the own check covers TM2.bR alone.

- In zero-delay simulation the output registers see the new datapath reset on the edge at which it changes, so no
  bench test catches a loss of the `&& datapath_rst_n` term of `out_valid`; the reset path check covers it on the
  layout. The bench infers the phase of the reset from `out_clk` at the 24th `spi_sclk` edge and bounds the fall
  of `out_valid` to ten core cycles, so a stop one cycle late would pass.
- The second case of `state_access_handover` uses one fill lead (60 core cycles); on release 1.2 leads of 20 to
  70 deadlock.
- Hand-made mutants of the access grant, each run through the twelve bench runs on the RTL (run grant-mutants-1,
  runs/grant_mutants_1.rst, bench of commit c3bb5a8): dropping `~drained` from `decode_busy` is caught by
  `state_write_after_decisions` (the write then lands before the update of the interval's last decision, which
  follows a run of decisions that update no modem and in that test reaches tracking 12 cycles after it leaves the
  decode). Three survive: dropping `clearing` or `update_pending` from `decode_busy`, or the queue count from
  `busy`. Read in the RTL, each moves one grant one core cycle earlier and changes no data. Without `clearing`, a
  state access waiting through the clear after a datapath reset is granted in the cycle in which `clear_done` is
  high, after the clear's last write (a clear at a frame start runs with the interval, which holds `running` high).
  Without `update_pending`, it is granted in the cycle in which `frame_update_done` is high, after the update's last
  write; the frame's last decision reaches tracking within the 32-cycle drain, so no earlier cycle opens. Without
  the queue count, a current-bank map read is issued in the cycle in which a queued interval starts (otherwise an
  interval stays queued with `decode_busy` low only behind a state access, beside which no map read runs, since the
  host runs one access at a time), and returns the bank as it was before that interval's frame start, as a read one
  cycle earlier does. At the ports each shows only as an access, or an interval queued behind it, ending one core
  cycle earlier, or as the boundary between reads answered before and after a hand-over moving by one cycle. The
  specification fixes neither to the cycle and no bench test measures them so; they are argued, not proved.
- `map_write_next_bank` writes the same value to every current-bank entry, so it does not show which way a clash
  between a host read and a lookup goes.
- The ECO stage finds changed register inputs by random simulation; a change that only a rare state reaches must
  be named (`--force`), and sign-off's equivalence checks are what catch a missed one, as they did on the first
  database of release 1.3.
- The stage's closing timing is compared with sign-off's by reading the reports, as for release 1.2.
- Under release 1.1's settings the repair stage still matches OpenSTA's nets to the patch by OpenSTA's names, which
  miss a net named after a bus bit; release 1.1's sign-off found no net over a limit, and the setting stays off
  there so that release 1.1 rebuilds as released. A later ECO sets `ECO_DB_NET_NAMES`.
- At the tag, `make fix-reset-path-broken` does not build release 1.2's extraction, and in a fresh `make signoff`
  it passes because each session stops on the missing file (final-8); the head builds it, requires faults and
  removes each corner's report before its session, so that an earlier report is never read.

## Release 1.2

Release 1.2 hardens scan mode, with the two changes that release 1.1's weaknesses named (*scdma_demod
specification*, section Release 1.2 scan-mode hardening). The divide-by-two register, which is not scanned, is
held at 1 in scan mode from the first `core_clk` edge after `rst_n` rises, so a capture no longer depends on the
count of edges since reset and the output port's pop and holding logic is plain logic for test. Every scan flop's
select pin hangs from the qualified enable `shift_active` (`scan_mode & test_se`) instead of the `test_se` pad, so
the chains cannot shift outside scan mode and the board no longer has to hold `test_se` low in func and bist mode.
The ports, registers and function are release 1.1's.

It is made as a metal-only ECO on release 1.1's final database: three spare cells of cluster 19 (an OR, an AND
and a multiplexer) and twelve rewired nets, with every cell, fill cell and base layer as released, and every
released wire kept but for the plan's cuts, the stubs to pins that moved and the stretches that ran over those pins
(*scdma_demod specification*, section Plan of the metal change).

- `rtl/`, the flow and release 1.1's ECO stay as released. `eco_metal/rtl.patch` and `eco_metal/tb.patch` are
  applied by make after release 1.1's patches to a copy (`build/metal/source`), which the configuration
  `signoff/scdma_demod_metal.toml` names. It includes the same locked limits and common entries, and its
  `[frozen]` table starts from release 1.1's final database and keeps pins, pin order, outline, placement, base
  layers and Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2; its goals allow no cell added, removed, moved
  or resized and at most 12 rerouted nets.
- The stage (`make metal`, scripts in `eco_metal/`, data in `eco_metal/plan.toml`) checks every planned pin
  against the release, moves the pins, cuts the planned vias, routes only the new connections in a scratch copy
  that holds every other wire as fixed shapes, splices them in and checks that each changed net is one piece on
  all its pins, checks the router's rules and antennas where the wires changed, extracts at sign-off's scaling,
  times every mode at three corners, writes the GDS, and compares the result with its start, stopping on any
  change outside the plan. The select tree is set here, since the chains are put in after synthesis.
- `make metal-checks` runs the own checks on the metal ECO's database: release 1.1's set, with the scan
  simulation at 2 and 3 `core_clk` edges from reset whose unloads must agree, the floorplan and scan check with
  the qualified enable as the select source (and a broken copy that must fail), the select tree's timing at the
  scan procedure's lead, and the mask change list against release 1.1's GDS.

State: **signed off and released** (commit 1792aa5, tag `release-1.2`). Its run of record is final-7
(runs/final_7.rst), `make signoff` in a fresh clone of 1792aa5 with an empty build folder, which passed the whole
sign-off of all three releases and every own script of release 1.2; `signoff run --release` then passed
(runs/release_5.rst). Earlier runs: metal-1 (runs/metal_1.rst), a whole sign-off on a copy of final-5's build
folder that failed only `record` for want of the configuration's rows, and final-6 (runs/final_6.rst), whose
release 1.2 sign-off was killed for memory with three sign-offs side by side.

Figures of run metal-1 (the stage, its sign-off and the own checks on final-5's release 1.1 database, at commit
e6225a9's scripts and configuration; the select tree check and the goal at 12 rerouted nets at commit 1fdb343):

| target | limit | release 1.2 (metal-1) | release 1.1 (final-5) |
|---|---|---|---|
| whole sign-off of the configuration | SIGNOFF PASS | 30 checks passed; `record` failed only for want of the configuration's rows, which `signoff run --record` then wrote (DRC with the kit's extra rules 2,440 s) | PASS, 31 checks |
| frozen: pins, pin order, outline, placement, base layers, Via4 to TopMetal2 | unchanged | 0 changes each; cells added, removed, moved and resized 0; nets rerouted 12 (at most 12, the plan's count) | cells added 504, removed 130, nets rerouted 705 (kept pins, pin order, outline, placement) |
| equivalence with the resynthesized patched RTL | every register and output | next states of 11,289 registers, 19 outputs, 2,668 macro inputs | the same counts |
| bench on the patched RTL | every run passes | 17 of 17 items (12 runs; `test_se_outside_scan` replays `single_interval` and adds the `test_se` pulses and a BIST part) | 17 of 17 items |
| gate-level simulation on the final netlist | every run passes | 24 of 24 items | 24 of 24 |
| mutants caught, coverage | at least release 1.1's | 29 of 30 and 17 of 20; 98.94% of lines, 97.15% of branches | 29 of 30 and 17 of 20; 98.76%, 96.93% |
| setup and hold in every mode, all corners | no slack more than 10 ps below release 1.1's | +0.127 ns and +0.045 ns; no mode or corner moved by more than 1 ps (runs/metal_1.rst gives all three releases) | +0.127 ns, +0.045 ns |
| slew, capacitance and fanout | none over | none over; the changed nets drive at most five loads | none over |
| DRC, LVS, antenna | clean | clean (sign-off; the pad ring's TV2.a and TV2.b, see Status, are outside what it reads, and TM2.bR's four places in the supply grid, see Status, are not reported by the kit's deck) | clean |
| static IR drop per rail, full load | at most 1.6% | 0.64% at 152.36 mW | 0.64% at 152.35 mW |
| mask layers changed | no base layer, no kept layer | Metal1 (one 0.005 um2 sliver), Metal2, Metal3, Metal4, Via1, Via2, Via3 changed; Activ, GatPoly, wells, implants, Cont and Via4 to TopMetal2 unchanged | not applicable |
| scan unloads after 2 and 3 reset edges | equal | equal in all 45,140 bits; each run 0 mismatches in 135,420 bits, 0 macro clock edges in shift | 24 bits differ (the same check, which fails on release 1.1) |
| `test_se` raised in func and bist mode | outputs match the model | pass on the RTL and the final netlist (gatesim) | fails on the final netlist (11 failures) |
| select tree at the first shift edge, 10 ns lead, 5% derates | no negative slack | +3.338 ns slow, +6.068 typical, +7.663 fast; latest select pin 8.481 ns after the pad (slow) | +4.841 ns slow; 6.925 ns |
| select source | every select pin from `shift_active`, no loop | 11,285 of 11,285, no loop | the pad |
| closing timing of the stage against sign-off | within 10 ps in every mode | equal to the ps, each mode and corner | not applicable |
| chains, groups, hold buffers, utilization | as release 1.1 | 704 to 722 flops; 25.1, 25.0, 25.0, 25.0%; 1.41%; 52.02% | the same |
| memory BIST, four-state reset | pass, fault caught | pass; stuck-at-1 in macro 10 flagged alone; outputs known in 1,524 samples | the same |
| static IR drop at 1.25x, own script | at most 2% | full 0.77% (9.2 mV at 1.25 x 131.1 mW), shift 0.21% | 0.77%, 0.21% |

The scan procedure's lead of `test_se` before the first shift edge is now 10 ns for every release
(*scdma_demod integration*, section Scan). At the old 5 ns the select tree check fails on release 1.2 (-1.662 ns
at the slow corner) and also on releases 1.1 and 1.0 (-0.159 and -0.158 ns, at the SRAM clock gate's enable), which the
design review lists as M6; all three pass at 10 ns.

Weaknesses of release 1.2, not failing items:

- The north select branches make a round trip: `shift_active` is formed beside `clk_rst_ctrl`, about 500 um south
  of the tree's root beside the `test_se` pad, so `scan_select_north` runs about 0.7 mm of new wire back north to
  buffers that stand beside the root, and the latest select pin follows the pad by 1.56 ns more than in release
  1.1. A second qualified enable on a spare cell near the root would shorten it, at the cost of two sources of the
  select tree in the checks.
- Metal1 changes by one sliver of 0.005 um2, a Via1 landing that overhangs its pin; keeping Metal1 unchanged would
  save one mask.
- The stage's scratch router reports one spacing marker against `_29911_` that the spliced database does not
  have (the router's check in the changed region finds none, and sign-off's DRC is clean); the marker comes from
  the special shapes that stand in for the kept wires.
- The plan's cuts are given by hand as via positions in `eco_metal/plan.toml`; the stage checks them against the
  release and stops if a piece of wire reaches pins of two nets.
- The trace of a select pin to its source stands in three scripts (the stage's comparison, the floorplan and scan
  check with its report, and the integration figures); the integration figures' trace stops at the spare cells, so
  on release 1.2's database it would name `spare_19_and2` and `spare_19_mux2` as roots (not run on it).
- The stage's closing timing is compared with sign-off's by reading the two reports (runs/metal_1.rst), not by a
  check of its own.
- No RTL test catches a mutant of the divider's new `|| scan_mode` term, since nothing at the ports shows the
  divider in scan mode on the RTL; the scan simulation at two reset edge counts covers it on the netlist.
- The scan bench, which all releases share, now fills the SRAMs after the edges that follow reset rather than before;
  releases 1.0 and 1.1 pass with it on final-5's databases (make scan-sim and eco-scan-sim).

## Release 1.1

Release 1.1 adds one function: STATUS[6], a sticky capture overflow flag that is set by every sample that the
capture FIFO drops because it is full, and is cleared by writing 1 to it or by any reset (*scdma_demod
specification*, section Release 1.1 capture overflow flag; *scdma_demod interface*, section Capture overflow; the
host's reaction and the tester program's change in *scdma_demod integration*, sections Capture overflow and Scan
in release 1.1). It is made the way a change to a released block is made:

- `rtl/` and the flow stay as released. `eco/rtl.patch` and `eco/tb.patch` are applied by make to a copy
  (`build/eco/source`), which the ECO configuration `signoff/scdma_demod_eco.toml` names; it includes the same
  locked limits and the entries shared with release 1.0's configuration, lists the three new synchronizer
  crossings, and has a `[frozen]` table whose start is release 1.0's final database (pins, pin order, outline and
  placement kept; the 130 gates that the patch's rewiring left without load are listed with the reason) and the
  goals `cells_moved` (0) and `cells_removed` (at most 130).
- The ECO stage (`make eco`, scripts in `eco/`) runs on release 1.0's final database as the frozen flow rebuilds
  it: the patched RTL is synthesized with the frozen settings, `eco/patch.py` compares it with the released
  netlist by simulation and writes the edits (18 new registers, 107 copied gates, 309 rewired gate pins), the
  patch stage applies them, checks that each net of the patch has one driver, sweeps the gates left without
  load, places 28 spare clusters in free rows, puts the new registers on clock leaves with room or on two new
  clock buffers, stitches them into chain 14 of shift group 0, legalizes only new cells and routes what it
  touched; then repairs in func, bist, shift and capture (new buffers only; the stage stops if a released cell
  moved or changed size), routing, antenna repair, extraction, timing of every mode and corner, fill, seal and
  GDS.
- `make eco-checks` runs the own checks on the ECO database: scan shift through all 16 chains, memory BIST,
  four-state reset, the floorplan and scan check, hold-buffer area, utilization, the clock report on the ECO's
  final extraction and IR drop for both workloads.

Figures of release 1.1 from final-5, its run of record (commit 7728791, fresh clone; runs/final_5.rst), against
release 1.0's from the same run. Both databases are byte-identical to final-4's (release 1.0 at 68bc4bd, release
1.1's attempt C at 523146e), and every figure below equals final-4's.

| target | limit | release 1.1 (final-5, 7728791) | release 1.0 (final-5, 7728791) | check in the run |
|---|---|---|---|---|
| whole sign-off of the configuration | SIGNOFF PASS | PASS, 31 checks (DRC with the kit's extra rules 3,476 s) | PASS, 30 checks (DRC 4,189 s) | sign-off, final-5 |
| release bars | SIGNOFF PASS, nothing open | PASS, 31 checks (release-4) | PASS, 30 checks (release-2, de20794) | signoff --release |
| frozen: pins, pin order, outline, placement | unchanged, listed exceptions only | unchanged; cells_moved 0, cells_removed 130 (the listed swept gates), cells_resized 0, cells_added 504, nets_rerouted 705 | not applicable | sign-off frozen and goals, final-5 |
| equivalence with the resynthesized patched RTL | every register and output | next states of 11,289 registers, 19 outputs, 2,668 macro inputs | 11,271 registers | sign-off equiv, final-5 |
| bench on the patched RTL, with the overflow run | every run passes | 17 of 17 items (12 runs) | 16 of 16 (11 runs) | sign-off bench, final-5 |
| gate-level simulation on the final netlist | every run passes | 24 of 24 items | 22 of 22 | sign-off gatesim, final-5 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | sign-off mutants, final-5 |
| coverage, lines and branches | 90% | 98.76%, 96.93% | 98.74%, 96.66% | sign-off coverage, final-5 |
| crossings | every one listed and of its scheme | 20 of 20 items, 3 new synchronizers | 17 of 17 | sign-off crossings, final-5 |
| setup in every mode, all corners | no negative slack | +0.127 ns (func and bist, slow corner, frame buffer 7 write data) | +0.178 ns | sign-off slack, final-5 |
| hold in every mode, all corners | no negative slack | +0.045 ns (fast corner) | +0.045 ns | sign-off slack, final-5 |
| slew, capacitance and fanout | none over | none over (the patch's high-fanout nets split behind 61 buffers) | none over | sign-off electrical, final-5 |
| DRC, LVS, antenna | clean | clean (sign-off; see Status for the pad ring and TM2.bR) | clean (the same) | sign-off, final-5 |
| static IR drop per rail, full load | at most 1.6% | 0.64% (7.65 mV) at 152.35 mW | 0.64% at 152.82 mW | sign-off ir, final-5 |
| static IR drop at 1.25x, both workloads, own script | at most 2% | full 0.77%, shift 0.21% | 0.77%, 0.21% | ir-full and ir-shift on the ECO database, final-5 |
| scan shift through every chain | 0 mismatches, no macro clocked | 0 mismatches in 135,420 bits, 16 chains of 704 to 722 flops | 704 to 705 flops | eco-scan-sim, final-5 |
| chain lengths | within 5% | 704 to 722 (2.6%) | 704 to 705 | eco-scan-sim and eco-floorplan-check, final-5 |
| shift group share of scan flops | at most 30% | 25.1%, 25.0%, 25.0%, 25.0% | 25.0% each | eco-floorplan-check, final-5 |
| memory BIST on the final netlist | passes, catches a fault | passes; stuck-at-1 in macro 10 flagged alone | the same | eco-mbist-sim, final-5 |
| control outputs known after reset | never unknown | known in 1,524 samples | the same | eco-xcheck, final-5 |
| hold buffers | under 10% of cell area | 1.41% (972) | 1.41% (967) | eco-hold-area, final-5 |
| core utilization | 53% +/- 2 points | 52.02% | 51.86% | eco-utilization, final-5 |
| clock slew at registers, typical corner | at most 150 ps | 119.4 ps | 119.4 ps | sign-off clocks, final-5 |
| spare cells | 0.5 to 1% of the logic cells | 224 in 28 clusters on a 250 um grid (0.65%), with 84 tie cells, 4,064.3 um2 | none | patch stage, final-5 |

The clock report on the ECO's final extraction (`make eco-clock-report`, final-5) gives core_clk register
arrivals of 3.047 to 3.853 ns at the slow corner (release 1.0: 3.046 to 3.864) and leaves out the 28 spare flops,
whose clock pins are tied. The 597 drivers that its extraction leaves unannotated are the tree's 295 dummy loads,
the 252 outputs of the spare cells (nine in each of 28 clusters), which drive no net, and the 31 input ports and
19 output pads, which reach their pins over the bond wire.

Both releases' worst slack by mode and corner is in runs/final_5.rst (and, with the same figures, in
runs/final_4.rst). The ECO gives away margin in three places by more than 10 ps, each named there with its cause:
setup in func and bist at the slow corner, +0.178 to +0.127 ns (-51 ps) and at the typical corner -37 ps, on the
write data bit 23 of frame buffer 7, whose first net the incremental routing rerouted (122.6 to 132.8 fF at a
`sg13g2_buf_1`); and hold in capture at the slow corner, +0.199 to +0.180 ns, on `adc_frame` into `pad_frame`,
whose `adc_clk` leaf is 36 ps later under the load of the two new clock buffers. The stage does not move or resize
released cells, and no buffer on those nets was tried.

Weaknesses of release 1.1's ECO, not failing items:

- The incremental routing reroutes released nets beside new cells (705 nets rerouted in all, final-5),
  which is where the margin above went; the stage neither limits that nor repairs a released net it made slower.
- The fanout limit is met at the repair stage, by splitting the patch's nets behind new buffers, rather than at
  its cause: `eco/patch.py` copies a cone through the resynthesized netlist's buffer trees and gives the copied
  gate every load of the tree. Keeping those trees in the copy would need no fanout repair.
- `eco/patch.py` decides which released nets to reuse and which pins changed by simulating both netlists on
  16,384 random vectors, not by proof. Sign-off's equivalence check proves the patched database against the
  resynthesized netlist afterwards; it caught attempt A's undriven net, after which the patch stage checks that
  every net of the patch has one driver.
- The flow's extraction (`flow/extract.tcl`, frozen with release 1.0 and run again by the ECO stage) writes its
  fast-corner SPEF with 0.786 times the nominal wire capacitance instead of sign-off's 0.88: `adjust_rc` scales
  the extracted values, and the script divides the fast factor by the slow one. The flow's and the ECO's hold
  repair at the fast corner therefore saw 7 ps more hold slack than sign-off does (the ECO's own timing reads
  +0.052 ns, and reads sign-off's +0.045 ns when given sign-off's fast SPEF; final-5), and the fast columns of
  the clock reports read the same file. Sign-off extracts for itself, so its verdicts stand. The script is left
  as it is, since mending it changes release 1.0's database; a later release's flow should take each corner's
  factor from the nominal extraction, as the hand-off views now do (commit 09d8641).

## Clock tree

The project's clock report on final-3's database (`make clock-report`, on the extraction of the routed database
before its ECO, 44 nets changed since and none in a clock network; arrivals in ns from the clock pad, midway
between early and late, without derates; final-4 and final-5 gave the same figures). Its fast column reads the
flow's fast extraction, which carries 0.786 times the nominal wire capacitance instead of sign-off's 0.88 (see
the weaknesses of release 1.1), so its fast arrivals are early: with the hand-off views' extraction the
integration figures put the latest gated flop at 1.665 ns against 1.599 ns (*scdma_demod integration*, section
Clock insertion).

| figure | slow corner | fast corner |
|---|---|---|
| core_clk registers, early taps left out (10,979 pins): min, mean, max | 3.046, 3.264, 3.864 | 1.271, 1.393, 1.709 |
| main tree skew, early taps left out | 0.818 | 0.438 |
| spread of the eight gated trees' means | 0.354 | 0.215 |
| early taps on purpose: shift phase counter, divide-by-two register | 1.107, 1.108 | 0.440, 0.440 |
| SRAM clock advance over the read registers, mean (min to max): frame buffers | 1.084 (0.785 to 1.565) | 0.488 (0.354 to 0.766) |
| the same, modem state | 0.830 (0.693 to 0.979) | 0.358 (0.283 to 0.456) |
| the same, allocation maps | 0.937 (0.894 to 1.103) | 0.391 (0.372 to 0.493) |
| insertion at the port registers: adc_clk inputs, spi_sclk inputs, spi_miso | 1.956, 1.880, 1.862 | 0.807, 0.779, 0.774 |
| insertion at the MAC port registers (out_clock_root) and at the out_clk pin | 3.416, 7.649 | 1.289, 3.005 |

The latest registers are the frame buffers' read registers in their channels, under `g_group[0]` (spread 0.532 ns
within that tree at the slow corner); the other gated trees spread by 0.09 to 0.28 ns. The spread is not
designed, and final-3's is wider than final-1's (main tree skew 0.697 ns, spread of the means 0.239 ns), with 967
hold buffers against 810. A study on route-8's database put the hold buffers that a zero-spread tree would save
at 35 to 45, at most about 80, so the tree was left as it is.

## Release 1.0

Release 1.0 is commit 457d8d6 (tag `release-1.0`), which carries runs/release_2.rst, final-3's `runs/signoff.csv`
and the hand-off notes for final-3's database. `signoff run --release` on final-3's database (runs/release_2.rst), after `signoff run --record`
had written `runs/signoff.csv` from the same database, passed all 30 checks with nothing pending. The kit's extra
DRC rules, which the release run leaves out at this size, ran and passed in final-3's whole sign-off.

## Hand-off views

`make views` writes, from the database that `make signoff` judged and with no step by hand, into `build/views/`:

| view | file | read back by |
|---|---|---|
| GDS with seal ring and fill (the sign-off GDS) | `scdma_demod.gds` | KLayout: one top cell of the die's size, no cell without layout |
| LEF abstract: outline, pins by side, obstructions on every routing layer | `scdma_demod.lef` | OpenROAD with the kit's LEFs and the netlist |
| Liberty models, func mode | `scdma_demod_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib` | OpenSTA with the netlist, each mode's SDC and the corner's SPEF |
| netlist, without and with supply pins | `scdma_demod.v`, `scdma_demod_supplies.v` | OpenROAD |
| SPEF at each corner | `scdma_demod_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef` | OpenSTA; each corner's total wire capacitance against the typical corner's (1.12 and 0.88) |
| SDC of each mode as the final timing reads it | `scdma_demod_{func,bist,shift,capture}.sdc` | OpenSTA |

Each Liberty model is written in a session of its own with only its corner loaded. The SPEF files come from one
extraction of the final database, each corner's capacitance scaled from the nominal values. Until commit 09d8641
the fast SPEF was scaled from the slow one's factor and carried 0.786 times nominal instead of 0.88, as the
flow's own extraction does (see the weaknesses of release 1.1), so release 1.0's fast SPEF and fast Liberty model,
as written at its tag, are wrong and must be written again from the head. `make views-test` breaks a copy of each
kind of view (a truncated GDS and Liberty, a LEF pin dropped, a garbled SDC command, a misnamed port, a net dropped
from a SPEF, a fast SPEF at the old 0.786 scale) and passes only if every read-back fails.

On final-5's database of release 1.0, `make views` passed every read-back (abstract of 54 pins, west 27, east 22,
south 10, north 11, obstructions on Metal1 to TopMetal2; GDS of 2,455.20 by 3,020.22 um; netlist of 168,315
instances; SPEF at 1.1200 and 0.8800 of the typical corner's 497.2 pF), `make views-test` caught all seven broken
views, and the fast model's `spi_miso` rises from 2.53 ns (2.46 ns with the old scale), against 6.47 ns in the
slow model. `make eco-views` and `make eco-views-test` do the same for release 1.1's ECO database, into
`build/eco/views`; on final-5's ECO database every read-back passed (168,283 instances, SPEF at 1.1200 and 0.8800
of 500.5 pF) and all seven broken views were caught. `make fix-views` and `make fix-views-test` do the same
for release 1.3's database, into `build/fix/views`; on final-8's database every read-back passed (168,295
instances, SPEF at 1.1200 and 0.8800 of the typical corner's 504.4 pF) and all seven broken views were caught.
`make metal-views` and `make metal-views-test` do the same for release 1.2's database, into `build/metal/views`; on
final-8's rebuild of it (runs/final_8.rst) (whose DEF and netlist equal final-7's), with its GDS streamed by `make metal-gds` at commit
85d6934, every read-back passed (168,283 instances, SPEF at 1.1200 and 0.8800 of the typical corner's 500.6 pF) and
all seven broken views were caught.

`make integration-figures` measures the integration manual's figures (pads, clock insertion, forwarded clock,
pin slacks, scan enable tree) on the final database, one corner per OpenSTA session; with `FIGURES_VIEWS` it reads
the hand-off views' SPEF instead of the flow's extraction, as the manual's figures now do. Registers whose clock
pin a tie cell holds (the spare flops of release 1.1) are counted apart.

## Tools

The project needs the installed tools of this machine: Yosys with its built-in slang reader, OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11 with
pytest, and `signoff` (the sign-off command, version 1.6d), which judges every result. Only a `SIGNOFF PASS`
from `signoff run signoff/scdma_demod.toml` (release 1.0), `signoff run signoff/scdma_demod_eco.toml` (release
1.1), `signoff run signoff/scdma_demod_metal.toml` (release 1.2) or `signoff run signoff/scdma_demod_fix.toml`
(release 1.3) is a sign-off. Sign-off reads the kit's I/O cells as black boxes and no cut inside them; on the pad
ring the own check `make fix-pad-drc` (the kit's own decks) stands in for it, as section Release 1.3 says.
Sign-off's DRC, like the kit's main deck, reports no marker of the recommended rule TM2.bR where two wide
TopMetal2 lines face each other; for that rule the own check `make fix-tm2-drc` stands in (section Status).

## Test command

    bash .ci/run

It installs pytest, runs the model tests, `signoff run --only lock,design,bench,mutants,coverage` on release 1.0's
configuration, `signoff run --only lock,design,bench` on the configurations of releases 1.1, 1.2 and 1.3 (each
bench on its patched copy of the RTL and bench), synthesis, the floorplan with pads, macros and power grid, scan
flop swap, global placement, shift group assignment and chain stitching, detailed placement, the floorplan and scan
check, and `signoff run --early` on the placed database. It passed in fresh clones of commits 65f14a5 (528 s),
7502f6e (about nine minutes), 47ddd93 (481 s), c3bb5a8 (493 s) and df445d2 (533 s), of c078a37 (about eight
minutes) and e9b1459 (about ten minutes), and of 6827760 (about nine minutes, beside a `make signoff`), with an
empty HOME (`ci: 8 passed, 0 failed`).

`make signoff` rebuilds release 1.0 from a clean checkout through the clock tree, repair in every mode, global
and detailed routing, finish, ECO and GDS, then release 1.1's ECO stage, release 1.2's metal ECO stage and
release 1.3's ECO stage, each on the database before it; then it runs `signoff run signoff/scdma_demod_fix.toml`
and the own checks on release 1.3's database (`make fix-checks`). `make signoff-releases` runs the sign-off of
releases 1.0 to 1.2 and release 1.2's own checks, as final-7 did at commit 1792aa5 (2 h 57 min); it is outside
`make signoff` and CI. Release 1.0's flow takes about 50 min, release 1.1's ECO stage 25 min, the metal stage
5 min and release 1.3's ECO stage about 17 min, and one whole sign-off about 70 min with the kit's extra DRC rules; in
final-8 `make signoff` took 2 h 27 min, in final-9 2 h 39 min, and in final-10, with the pad ring check and its
failing case (17 min together, the stream of release 1.2's GDS included) and beside other runs, 3 h 09 min.
