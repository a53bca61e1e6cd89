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

The chip is **not signed off**. The figures below come from run route-10 (flow of commit 9415889, whole
sign-off on its routed, sealed and filled GDS) unless a row names another run. Route-10 passed 22 checks. It
failed or left open:

- hold in shift and capture mode, by up to 0.082 ns on 16 to 23 paths from the capture registers into the core
  trees, which the placement estimate could not see;
- slew at two pins of one net, 2.513 ns against 2.507 ns, a net that the ECO had routed again;
- clock slew at one register, 150.61 ps against 150 ps at the typical corner;
- one antenna net at a ratio of 205.5 against 200;
- two TopMetal2 notches (TM2.b) where the west and east VDD straps met their pads;
- the outline goals, because the floorplan recomputed the core from the later netlist (1,693.92 um wide);
- the RTL comparison (below) and the record.

Commits eb30ac4 and b843440 address all but the RTL comparison and the clock slew: the frozen outline is fixed in
the floorplan, the VDD straps end flush with the pads' TopMetal2, the ECO runs a second session in capture mode
on a new extraction that repairs hold and the drivers still over their limits, and antenna repair repeats. A
`make signoff` of commit b843440 in a fresh clone is the run of record for those; its result is not in this
README yet.

Closed since route-8 and shown on route-10: the state and map macros' outputs are under their 64 fF limit (route-8:
up to 124 fF) with their read registers placed in front of the pins, the BIST address and write data pins of the
frame buffers are within their slew limits (route-8: 0.89 ns against 0.595 ns) through a buffer at each macro's
pin edge, the west and east supply pads have straps of their own, and every filler shape is on the 5 nm grid with
TopMetal1 and TopMetal2 filled (DRC clean but for the two notches above).

Open in `signoff/pending`:

- rtl: the comparison proves the despread control's code table since synthesis keeps its address register
  (`-nordff`), but synthesis ties the low bit of each track level, a register without reset that is only ever
  loaded with 1, and the 84 registers that it reaches cannot be decided (runs/rtl_1.rst, two attempts).

**RTL freeze** is declared at commit bf2b39e. The core outline at 53% utilization, 1,694.88 by 2,256.66 um in a
die of 2,455.20 by 3,020.22 um, is derived in the specification from the synthesized netlist of that commit, and
the limits hold it as the goals core_area_um2 and die_area_um2. The RTL has not changed since.

| target | limit | measured | run (commit) |
|---|---|---|---|
| sustained throughput, core cycles per interval at the output | at most 3,328 | 2,046 | sign-off bench, route-10 (9415889) |
| latency, last chip at the input register to last decision at the output | at most 19,990 ns | 17,590 ns | sign-off bench, route-10 (9415889) |
| setup in every mode, extracted, 5% OCV, all corners | no negative slack | +0.061 ns (slow corner, func and bist) | sign-off, route-10 (9415889) |
| hold in every mode, extracted, all corners | no negative slack | func and bist +0.046 ns (fast corner); shift and capture -0.082 ns (slow corner) | sign-off, route-10 (9415889) |
| output timing at the MAC (review finding R9) | no negative slack | setup +1.352 ns, hold +0.491 ns | sign-off, route-10 (9415889) |
| clock slew at registers, typical corner | at most 150 ps | 150.61 ps at one register | sign-off, route-10 (9415889) |
| slew and capacitance limits | none over | 2 slew misses at 2.513 ns (2.507 ns limit), 0 capacitance misses | sign-off, route-10 (9415889) |
| static IR drop per rail, full load | at most 1.6% at the workload's power (2% at 1.25x) | 0.624% at 152.7 mW (sign-off) | sign-off, route-10 (9415889) |
| core and die area goals | 3,824,500 to 3,825,000 and 7,415,000 to 7,415,500 um2 | 3,822,602 and 7,412,345 um2 | sign-off, route-10 (9415889) |
| shift group share of scan flops | at most 30% | 25.0% each | floorplan check, route-10 (9415889) |
| chain lengths | within 5% | 704 to 705 flops in 16 chains | floorplan check, route-10 (9415889) |
| scan shift through every chain, no macro clocked in shift | 0 mismatches | 0 mismatches in 135,252 bits, 0 macro clock edges | scan-sim, route-10 (9415889) |
| memory BIST on the final netlist | passes, and catches a fault | 14 macros clear; a stuck-at-1 cell in macro 10 flagged alone | mbist-sim, route-10 (9415889) |
| control outputs known after reset, four-state | never unknown | out_valid, out_clk, spi_miso known in 1,524 samples | xcheck, route-10 (9415889) |
| hold buffers | under 10% of cell area | 1.38% (944 buffers) | hold-area, route-10 (9415889) |
| core utilization | 53% | 51.88% | utilization, route-10 (9415889) |
| LVS | clean | clean (26 of 26 items) | sign-off, route-10 (9415889) |
| DRC | clean | 2 TopMetal2 notches (TM2.b); every other rule clean, density included | sign-off, route-10 (9415889) |
| fill density, worst window and global | at least 2 points inside every rule | Activ 39.4% (windows from 32.4%), GatPoly 17.2%, Metal1 54.8% (38.9%), Metal2 49.7% (28.5%), Metal3 51.6% (31.0%), Metal4 51.7% (36.0%), Metal5 53.4% (41.1%), TopMetal1 52.3%, TopMetal2 49.5% | the fill's own measurement, route-10 (9415889) |
| antenna | none over | 1 net at 205.5 (200) | sign-off, route-10 (9415889) |
| testbench on RTL and on the final netlist | every run passes | bench 16 of 16 items, gate-level 22 of 22 | sign-off bench and gatesim, route-10 (9415889) |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off mutants, route-10 (9415889) |
| coverage, lines and branches | 90% | 98.7%, 96.7% | sign-off coverage, route-10 (9415889) |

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
  frame-buffer column; its setup slack is the chip's thinnest class (route-10: +0.030 ns on the ECO's extraction)
  and depends on the ECO's buffering.
- The spread of clock arrival within the gated trees is not designed (0.13 to 0.42 ns at the slow corner on
  route-8); a study on route-8's database estimated that removing it would save 35 to 45 hold buffers, at most
  about 80, against 944 in all, so the tree was left as it is.
- The Liberty models of the hand-off views have no arcs for the MAC port (`out_clk`, `out_data`, `out_valid`),
  whose outputs launch from clocks defined on internal pins; integration must time that port from the SDC and
  netlist.
- The kit's DRC marks 867 recommended-rule markers (Pad.fR, metal exit length) where each bond pad meets its I/O
  cell; sign-off does not count them, since they lie inside the pad cells.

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
`make views` ran on route-10's database with every read-back passing; the views of the final run are not yet
listed here.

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
database. It passed in a fresh clone of commit 189ace5 in about 15 minutes. `make signoff` rebuilds the chip from
a clean checkout through the clock tree, repair in every mode, global and detailed routing, finish, ECO and GDS,
then runs `signoff run signoff/scdma_demod.toml` and the own checks (scan shift, memory BIST, four-state reset,
hold-buffer area, utilization, clock report and both IR workloads) on the final database; it takes about two and
a half hours.
