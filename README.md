# scdma_demod

scdma_demod is an eight-channel S-CDMA upstream burst demodulator for a cable headend receiver, in IHP SG13G2
at a core clock of 133.12 MHz. Samples of eight channels enter on the west edge from the tuner at 81.92 MHz.
Each 128-chip spreading interval is despread by a streaming 128-point fast Walsh-Hadamard transform, corrected
with the owning modem's complex gain and phase, sliced (QPSK to 64-QAM) and tracked per modem, and every
decision leaves on the east edge as a 16-bit word to the MAC. The chip is one flat level: 70 pads, 14 SRAM
macros and about 34,000 logic cells with 11,281 registers, with full scan in four staggered shift groups and
memory BIST.

![routed chip](runs/routed.png)

The design is specified in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, and the
review of its plan in `doc/design_review.rst`. Runs are listed in `runs/runs.rst`.

## Status

The chip is **not signed off**. It is routed to a GDS with the kit's seal ring and the project's own fill. The
best database is eco-1: route-5's routed chip (flow of commit 603e206) taken through the finish, ECO and GDS
stages of commit 1418aee, which extract it at sign-off's corner RC and repair its last setup misses. Sign-off
judged it in every mode at the slow, typical and fast corners: 23 checks pass, setup and hold are met
everywhere, and clock slew (one register), slew and capacitance limits, the RTL-to-layout comparison and the
record are open. LVS passes on eco-1's GDS. Its DRC is clean on every rule, fill density included, except
9,976 metal filler shapes off the 5 nm grid, which the project's fill places where it leaves the fill origin to
KLayout; on route-3's GDS, with the kit's fill, DRC had failed on density only. The project's
own checks pass on route-5's final netlist and database. Every open item stands in `signoff/pending` with its
figure. `make signoff` at the head commit runs the later flow of route-8 (commit 5181111 with a9e3fd0's finish
and ECO), which times every stage at sign-off's corner RC. On route-8's database sign-off met setup, hold and clock slew in every mode and cut the slow-corner
slew misses to 29 and the capacitance misses to 24 (the outputs of modem state word 0); the function and logic
checks and the own scripts pass on it as on eco-1, and its GDS and decks were not run. The CI script passed in
a fresh clone of commit f049781.

**RTL freeze** is declared at commit bf2b39e. The core outline at 53% utilization, 1,694.88 by 2,256.66 um in a
die of 2,455.20 by 3,020.22 um, is derived in the specification from the synthesized netlist of that commit and
the placed area of route-5. Later RTL changes need a reason from a report, a review or a failing test. The
bench has changed since (a stronger state-contention run), the RTL has not.

| target | limit | measured | run (commit) |
|---|---|---|---|
| sustained throughput, core cycles per interval at the output | at most 3,328 | 2,046 | sign-off bench, eco-1 (1418aee) |
| latency, last chip at the input register to last decision at the output | at most 19,990 ns | 17,590 ns | sign-off bench, eco-1 (1418aee) |
| setup in every mode, extracted, 5% OCV, all corners | no negative slack | +0.199 ns (slow corner, func and bist) | sign-off, eco-1 (1418aee) |
| hold in every mode, extracted, all corners | no negative slack | +0.072 ns (fast corner) | sign-off, eco-1 (1418aee) |
| output timing at the MAC (review finding R9) | no negative slack | setup +1.647 ns, hold +0.380 ns | sign-off, route-5 (603e206) |
| clock slew at registers, typical corner | at most 150 ps | 163.9 ps at one register | sign-off, eco-1 (1418aee) |
| slew and capacitance limits | none over | 65 slew and 38 capacitance misses at the slow corner | sign-off, eco-1 (1418aee) |
| static IR drop per rail, full load | at most 1.6% at the workload's power (2% at 1.25x) | 0.61% (sign-off); 0.73% at 1.25x (own script) | sign-off and ir-full, route-5 (603e206) |
| static IR drop per rail at 1.25x, shift, random fill | at most 2% | 0.21% (own script) | ir-shift, route-5 (603e206) |
| shift group share of scan flops | at most 30% | 25.0% each | floorplan check, route-5 (603e206) |
| chain lengths | within 5% | 704 to 705 flops in 16 chains | scan-sim, route-5 (603e206) |
| scan shift through every chain, no macro clocked in shift | 0 mismatches | 0 mismatches in 135,336 bits, 0 macro clock edges | scan-sim, route-5 (603e206) |
| memory BIST on the final netlist | passes, and catches a fault | 14 macros clear; a stuck-at-1 cell in macro 10 flagged alone | mbist-sim, route-5 (603e206) |
| control outputs known after reset, four-state | never unknown | out_valid, out_clk, spi_miso known in 1,524 samples | xcheck, route-5 (603e206) |
| hold buffers | under 10% of cell area | 1.14% (779 buffers) | hold-area, route-5 (603e206) |
| core utilization | 53% | 51.73% | utilization, route-5 (603e206) |
| LVS | clean | clean (26 of 26 items) | sign-off, eco-1 (1418aee) |
| DRC | clean | 9,976 off-grid metal filler shapes; every other rule clean, density included (Activ 39.7%, GatPoly 17.4%, Metal1 to Metal5 49 to 52%) | sign-off, eco-1 (1418aee) |
| testbench on RTL and on the final netlist | every run passes | bench 16 of 16 items, gate-level 22 of 22 | sign-off bench and gatesim, eco-1 (1418aee) |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off mutants, eco-1 (1418aee) |
| coverage, lines and branches | 90% | 98.7%, 96.7% | sign-off coverage, eco-1 (1418aee) |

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
- The west and east VDD pads reach the core ring over about 16 um of the pad ring's own rail, not a strap of their
  own.
- The project's fill leaves TopMetal1 and TopMetal2 alone, so TopMetal2 stands at 25.22% against its 25% minimum,
  and the worst Metal1 window, over the west frame-buffer column, is 26.3% against 25% (eco-1, 1418aee).
- The kit's DRC marks 867 recommended-rule markers (Pad.fR, metal exit length) where each bond pad meets its I/O
  cell; sign-off does not count them, since they lie inside the pad cells.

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
database. `make signoff` rebuilds the chip from a clean checkout through the clock tree, repair in every mode,
global and detailed routing, finish, ECO and GDS, then runs `signoff run signoff/scdma_demod.toml` and the own
checks (scan shift, memory BIST, four-state reset, hold-buffer area, utilization, clock report and both IR
workloads) on the final database; it takes about two hours.
