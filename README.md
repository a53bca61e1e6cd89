# scdma_demod

scdma_demod is an eight-channel S-CDMA upstream burst demodulator for a cable headend receiver, in IHP SG13G2
at a core clock of 133.12 MHz. Samples of eight channels enter on the west edge from the tuner at 81.92 MHz.
Each 128-chip spreading interval is despread by a streaming 128-point fast Walsh-Hadamard transform, corrected
with the owning modem's complex gain and phase, sliced (QPSK to 64-QAM) and tracked per modem, and every
decision leaves on the east edge as a 16-bit word to the MAC. The chip is one flat level: 70 pads, 14 SRAM
macros and about 34,300 logic cells with 11,270 registers, with full scan in four staggered shift groups and
memory BIST.

![routed chip: pads, the frame-buffer column on the west, state and map macros on the east](runs/layout.png)

The design is specified in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, its use on a
board and tester in `doc/integration.rst`, and the review of its plan in `doc/design_review.rst`. Runs are listed
in `runs/runs.rst`; `runs/routed.png` is the large picture of the routed chip.

## Status

The chip is **signed off** and **released as 1.0**. The run of record is final-3: `make signoff` in a fresh clone
of commit de20794 with an empty build folder (runs/final_3.rst), which ended with `SIGNOFF PASS scdma_demod: 30
passed; not applicable: frozen, rebuilt, levels, faults`, with an empty `signoff/pending`, and every own script
passed on the same database. `signoff run --release` on that database then passed all 30 checks under the
release bars (runs/release_2.rst). The head commit builds the same chip: its flow, RTL, constraints, sign-off
configuration and the scripts that `make signoff` runs equal de20794's. Later commits bring documents, run
records, the record of figures (`runs/signoff.csv`, rewritten by `signoff run --record` from final-3's database)
and the scripts of `make integration-figures`, which `make signoff` does not run; a fresh-clone `make signoff` of
the head commit itself was not run. Figures below name their run.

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
| DRC | clean | clean, fill density included; 867 recommended-rule markers inside the pad cells not counted | sign-off, final-3 (de20794) |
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
- The capture FIFO has no full flag. It cannot overflow while the core side never stalls and `core_clk` is
  faster than `adc_clk`.
- A capture reset alone restarts the frame-buffer half at 0 while an earlier interval may still be decoded, so the
  interface requires the host to issue it only after the last word of any interval in decode.
- The divide-by-two register keeps running in scan mode, so in capture the output port's pop and holding logic
  see an uncontrolled phase.
- `test_se` reaches every scan flop through buffers only, so it must be held low in func and bist mode.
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

## Clock tree

The project's clock report on final-3's database (`make clock-report`, on the extraction of the routed database
before its ECO, 44 nets changed since and none in a clock network; arrivals in ns from the clock pad, midway
between early and late, without derates):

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
| SPEF at each corner | `scdma_demod_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef` | OpenSTA |
| SDC of each mode as the final timing reads it | `scdma_demod_{func,bist,shift,capture}.sdc` | OpenSTA |

Each Liberty model is written in a session of its own with only its corner loaded. `make views-test` breaks a
copy of each kind of view (a truncated GDS and Liberty, a LEF pin dropped, a garbled SDC command, a misnamed port,
a net dropped from a SPEF) and passes only if every read-back fails; on final-3's database it caught all six
(`PASS 6 of 6 broken views fail their read-back`). `make views` ran on final-3's database with every read-back
passing (abstract of 54 pins, west 27, east 22, south 10, north 11, obstructions on Metal1 to TopMetal2; GDS of
2,455.20 by 3,020.22 um; netlist of 168,315 instances), and the fast model's delays are the fast corner's
(`spi_miso` rising from 2.46 ns, against 6.47 ns in the slow model).

`make integration-figures` measures the integration manual's figures (pads, clock insertion, forwarded clock,
pin slacks, scan enable tree) on the final database, one corner per OpenSTA session.

## Tools

The project needs the installed tools of this machine: Yosys with its built-in slang reader, OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11 with
pytest, and `signoff` (the sign-off command, version 1.6d), which judges every result. Only a `SIGNOFF PASS`
from `signoff run signoff/scdma_demod.toml` is a sign-off.

## Test command

    bash .ci/run

It installs pytest, runs the model tests, `signoff run --only lock,design,bench,mutants,coverage`, synthesis,
the floorplan with pads, macros and power grid, scan flop swap, global placement, shift group assignment and
chain stitching, detailed placement, the floorplan and scan check, and `signoff run --early` on the placed
database. It passed in a fresh clone of commit 457d8d6 (release 1.0), whose flow is that of final-3, with an
empty HOME, in about 9 minutes (`ci: 5 passed, 0 failed`). `make signoff` rebuilds the chip from
a clean checkout through the clock tree, repair in every mode, global and detailed routing, finish, ECO and GDS,
then runs `signoff run signoff/scdma_demod.toml` and the own checks (scan shift, memory BIST, four-state reset,
hold-buffer area, utilization, clock report and both IR workloads) on the final database; it takes about two and
a half hours.
