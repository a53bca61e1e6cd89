# scdma_demod

scdma_demod is an eight-channel S-CDMA upstream burst demodulator for a cable headend receiver, in IHP SG13G2
at a core clock of 133.12 MHz. Samples of eight channels enter on the west edge from the tuner at 81.92 MHz.
Each 128-chip spreading interval is despread by a streaming 128-point fast Walsh-Hadamard transform, corrected
with the owning modem's complex gain and phase, sliced (QPSK to 64-QAM) and tracked per modem, and every
decision leaves on the east edge as a 16-bit word to the MAC. The chip is one flat level: 70 pads, 14 SRAM
macros and about 34,400 logic cells with 11,274 registers, with full scan in four staggered shift groups and
memory BIST.

![routed chip: pads, the frame-buffer column on the west, state and map macros on the east](runs/layout.png)

The design is specified in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, its use on a
board and tester in `doc/integration.rst`, and the review of its plan in `doc/design_review.rst`. Runs are listed
in `runs/runs.rst`; `runs/routed.png` is the large picture of the routed chip.

## Status

The chip is **not signed off**. The run of record is final-1: `make signoff` in a fresh clone of commit b843440
with an empty build folder (runs/final_1.rst). The head commit builds the same chip: its flow, scripts,
constraints and sign-off configuration equal b843440's, and later commits change documents, run records, the
record of figures and the pending list only. Figures below name their run.

`make signoff` ended with `SIGNOFF FAIL ... 26 passed; failed: drc, electrical; open: rtl, clocks`, and every own
script passed. The drc and electrical failures are rows of the clone's pending list, which b843440 still carried
from earlier runs and which the head commit has since dropped: the deck passed all 863 rules with density, and no
pin is over a limit. On final-1's database sign-off met setup and hold in func, bist, shift and capture at the slow, typical and fast
corners, every slew and capacitance limit, the antenna rule, the outline goals, IR drop, the bench, gate-level
simulation, coverage, mutants, equivalence with synthesis, crossings and structure. Two items stay open in
`signoff/pending`:

- rtl: the comparison proves the despread control's code table since synthesis keeps its address register
  (`-nordff`), but synthesis ties the low bit of each track level, a register without reset that is only ever
  loaded with 1, and the 84 registers that it reaches cannot be decided (runs/rtl_1.rst, two attempts);
- clocks: one frame-buffer read register's clock pin at 185.26 ps against 150 ps at the typical corner (route-10:
  a different register at 150.61 ps), in a tree net that reaches into a frame-buffer channel.

Closed since route-8 and shown on final-1: the state and map macros' outputs are under their 64 fF limit (route-8:
up to 124 fF) with their read registers placed in front of the pins, the frame buffers' BIST address and write data
pins are within their slew limits (route-8: 0.89 ns against 0.595 ns) through a buffer at each macro's pin edge,
test-mode hold is repaired on the extracted routing (route-10: -0.082 ns), the west and east supply pads have
straps of their own, every filler shape is on the 5 nm grid with TopMetal1 and TopMetal2 filled, and the core and
die keep the frozen outline.

**RTL freeze** is declared at commit bf2b39e. The core outline at 53% utilization, 1,694.88 by 2,256.66 um in a
die of 2,455.20 by 3,020.22 um, is derived in the specification from the synthesized netlist of that commit, and
the limits hold it as the goals core_area_um2 and die_area_um2. The RTL has not changed since.

| target | limit | measured | run (commit) |
|---|---|---|---|
| sustained throughput, core cycles per interval at the output | at most 3,328 | 2,046 | sign-off bench, final-1 (b843440) |
| latency, last chip at the input register to last decision at the output | at most 19,990 ns | 17,590 ns | sign-off bench, final-1 (b843440) |
| setup in every mode, extracted, 5% OCV, all corners | no negative slack | +0.078 ns (slow corner, func and bist, frame-buffer read mux) | sign-off, final-1 (b843440) |
| hold in every mode, extracted, all corners | no negative slack | +0.073 ns (fast corner, every mode) | sign-off, final-1 (b843440) |
| output timing at the MAC (review finding R9) | no negative slack | setup +1.604 ns, hold +0.346 ns | sign-off, final-1 (b843440) |
| clock slew at registers, typical corner | at most 150 ps | 185.26 ps at one register | sign-off, final-1 (b843440) |
| slew and capacitance limits | none over | none over | sign-off, final-1 (b843440) |
| antenna | none over | none over | sign-off, final-1 (b843440) |
| static IR drop per rail, full load | at most 1.6% at the workload's power (2% at 1.25x) | 0.62% VDD (7.43 mV), 0.61% VSS (7.37 mV) at 153.0 mW | sign-off, final-1 (b843440) |
| static IR drop per rail at 1.25x, both workloads, own script | at most 2% | full load 0.75% (VDD 8.9 mV at 1.25 x 131.6 mW), random-fill shift 0.22% (VDD 2.6 mV at 1.25 x 36.7 mW); maps in runs/ir_full_routed.png and runs/ir_shift_routed.png | ir-full and ir-shift, final-1 (b843440) |
| core and die area goals | 3,824,500 to 3,825,000 and 7,415,000 to 7,415,500 um2 | 3,824,768 and 7,415,244 um2 | sign-off, final-1 (b843440) |
| shift group share of scan flops | at most 30% | 25.0% each | floorplan check on the placed database, final-1 (b843440) |
| chain lengths | within 5% | 704 to 705 flops in 16 chains | scan-sim, final-1 (b843440) |
| scan shift through every chain, no macro clocked in shift | 0 mismatches | 0 mismatches in 135,252 bits over 5 loads, 4 unloads and 3 capture edges, 0 macro clock edges | scan-sim, final-1 (b843440) |
| memory BIST on the final netlist | passes, and catches a fault | 14 macros clear after 2,569 core cycles; a stuck-at-1 cell in macro 10 flagged alone | mbist-sim, final-1 (b843440) |
| control outputs known after reset, four-state | never unknown | out_valid, out_clk, spi_miso known in 1,524 samples | xcheck, final-1 (b843440) |
| hold buffers | under 10% of cell area | 1.18% (810 buffers) | hold-area, final-1 (b843440) |
| core utilization | 53% | 51.83% | utilization, final-1 (b843440) |
| LVS | clean | clean (26 of 26 items) | sign-off, final-1 (b843440) |
| DRC | clean | clean, fill density included; 867 recommended-rule markers inside the pad cells not counted | sign-off, final-1 (b843440) |
| fill density, global and worst window | at least 2 points inside every rule | Activ 39.5% (windows from 32.7%), GatPoly 17.3%, Metal1 54.7% (38.9%), Metal2 49.6% (28.6%), Metal3 51.5% (31.1%), Metal4 51.7% (35.9%), Metal5 53.4% (41.0%), TopMetal1 52.3%, TopMetal2 49.5% | the fill's own measurement, final-1 (b843440) |
| testbench on RTL and on the final netlist | every run passes | bench 16 of 16 items, gate-level 22 of 22 | sign-off bench and gatesim, final-1 (b843440) |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off mutants, final-1 (b843440) |
| coverage, lines and branches | 90% | 98.7%, 96.7% | sign-off coverage, final-1 (b843440) |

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
  frame-buffer column; it holds the chip's worst setup slack (final-1: +0.078 ns at the slow corner), and the read
  registers in the channels are clocked late (up to 3.76 ns against a core mean of 3.24 ns at the slow corner on
  final-1), which both costs that path and widens the core tree's spread.
- The spread of clock arrival within the gated trees is not designed (see Clock tree).
- The Liberty models of the hand-off views have no arcs for the MAC port (`out_clk`, `out_data`, `out_valid`),
  whose outputs launch from clocks defined on internal pins; integration must time that port from the SDC and
  netlist.
- The kit's DRC marks 867 recommended-rule markers (Pad.fR, metal exit length) where each bond pad meets its I/O
  cell; sign-off does not count them, since they lie inside the pad cells.

## Clock tree

The project's clock report on final-1's database (`make clock-report`, on the extraction of the routed database
before its ECO, 21 nets changed since; arrivals in ns from the clock pad, midway between early and late, without
derates):

| figure | slow corner | fast corner |
|---|---|---|
| core_clk registers, early taps left out (10,983 pins): min, mean, max | 3.061, 3.240, 3.758 | 1.294, 1.369, 1.663 |
| main tree skew, early taps left out | 0.697 | 0.369 |
| spread of the eight gated trees' means | 0.239 | 0.120 |
| early taps on purpose: shift phase counter, divide-by-two register | 1.287, 1.281 | 0.521, 0.518 |
| SRAM clock advance over the read registers, mean (min to max): frame buffers | 1.279 (0.889 to 1.712) | 0.579 (0.376 to 0.853) |
| the same, modem state | 1.169 (0.993 to 1.354) | 0.506 (0.432 to 0.601) |
| the same, allocation maps | 1.162 (1.076 to 1.370) | 0.493 (0.444 to 0.603) |
| insertion at the port registers: adc_clk inputs, spi_sclk inputs, spi_miso | 1.948, 1.928, 1.937 | 0.798, 0.793, 0.796 |
| insertion at the MAC port registers (out_clock_root) and at the out_clk pin | 3.048, 7.076 | 1.193, 2.877 |

The latest registers are the frame buffers' read registers in their channels, under `g_group[0]` (spread 0.468 ns
within that tree at the slow corner); the other gated trees spread by 0.05 to 0.28 ns. The spread is not designed.
A study on route-8's database put the hold buffers that a zero-spread tree would save at 35 to 45, at most about
80, of the 810 that final-1 holds (1.18% of cell area), so the tree was left as it is.

## Release 1.0

Release 1.0 is not declared. `signoff run --release` on final-1's database (runs/release_1.rst), after `signoff
run --record` had written `runs/signoff.csv` from the same database, passed 26 checks, the record included, and
failed on the RTL comparison and the one register's clock slew above. Its DRC and electrical checks failed only on
rows of the clone's pending list that b843440 still carried and that no longer apply: every rule and every limit
passed.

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
a net dropped from a SPEF) and passes only if every read-back fails; on route-8's database it caught all six.
`make views` ran on final-1's database with every read-back passing (abstract of 54 pins, west 27, east 22,
south 10, north 11, obstructions on Metal1 to TopMetal2; GDS of 2,455.20 by 3,020.22 um; netlist of 168,235
instances).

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
database. It passed in a fresh clone of commit e4adfff, whose flow is that of final-1, in about 10 minutes. `make signoff` rebuilds the chip from
a clean checkout through the clock tree, repair in every mode, global and detailed routing, finish, ECO and GDS,
then runs `signoff run signoff/scdma_demod.toml` and the own checks (scan shift, memory BIST, four-state reset,
hold-buffer area, utilization, clock report and both IR workloads) on the final database; it takes about two and
a half hours.
