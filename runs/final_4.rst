final-4: release 1.0 rebuilt and signed off, and release 1.1's ECO on its database
=================================================================================

This run is not the run of record that release 1.1 needs. It began as ``make signoff`` in a fresh clone of commit
68bc4bd with an empty build folder, at the pinned eight threads on this 15-core machine. Release 1.0's part of it
ran to the end. The ECO stage of 68bc4bd failed its first checks, and the two fixes that followed were run on the
same build folder, so release 1.1's ECO database and sign-off come from a folder that a fresh ``make signoff``
of the fixed commit would reach only from an empty start. Each step is listed below with its commit.

Release 1.0, fresh clone of 68bc4bd
-----------------------------------

``make signoff`` rebuilt release 1.0 from the empty folder in 77 minutes (synthesis to the sealed and filled GDS,
11:26 to 12:43). Release 1.0's sign-off and own checks then ran beside the ECO stage:

- ``SIGNOFF PASS scdma_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with ``record`` 19 of
  19 against the committed ``runs/signoff.csv`` (final-3's figures) and DRC in 3,806 s;
- setup +0.178 ns, hold +0.045 ns, IR drop 0.64% at 152.8 mW, as in final-3;
- own checks, all passed with final-3's figures::

    SCAN PASS: 0 mismatches in 16 chains of 704 to 705 flops, 11267 flops, 3 registers outside the chains, 135204 bits compared over 5 loads, 4 unloads and 3 capture edges, 0 clock edges on 14 macros in shift
    MBIST PASS: 14 macros clear, done after 2569 core cycles (out_data 0100000000000000); stuck-at-1 cell in macro 10 at address 90 bit 5 flagged alone (out_data 1100010000000000)
    XCHECK PASS: out_valid, out_clk and spi_miso known in all 1524 samples from rst_n release at 403.3 ns to 6103.3 ns (378 out_clk edges, spi_miso high on 7 host clocks)
    HOLD AREA PASS: 1.41% of standard-cell area (15790.7 of 1117784.7 um2, 967 hold buffers: 967 sg13g2_dlygate4sd3_1), limit 10%
    UTILIZATION PASS: 51.86% of the core (1117785 um2 of standard cells and 865669 um2 of macros in 3824768 um2), target 53% +/- 2 points
    IR SHIFT PASS: VDD 2.5 mV (0.21%), VSS 2.3 mV (0.19%) at 1.25 x 36.4 mW, limit 24.0 mV (2% of 1.2 V)
    IR FULL PASS: VDD 9.3 mV (0.77%), VSS 8.5 mV (0.71%) at 1.25 x 131.5 mW, limit 24.0 mV (2% of 1.2 V)

Release 1.0's database therefore rebuilds exactly from the committed flow, a second time after rebuild-1.

ECO attempt A, commit 68bc4bd
-----------------------------

The patch stage ran (1,317 s). ``signoff run --only structure,frozen,crossings,clocks,equiv`` on its database, run
while the next stages went on, failed two checks::

    fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": eco_cell_1.A
    fail registers: 2 of 11289 registers' next states differ from the synthesised netlist: u_core.u_adc_capture.clear_pending, u_core.u_adc_capture.clear_request

The resynthesized netlist reads ``clear_ack`` (the acknowledge synchronizer's output) through a buffer. The patch
generator mapped the buffered net to a net of its own that nothing drove, so an inverter of the clear handshake
had a floating input. Frozen, crossings (20 of 20) and clocks (38 of 38) passed on that database. The stage was
stopped during its routing. The same fault was in the development run of the ECO stage, which had not been
signed off. Commit 4ae3617 maps such a net to the register's output net and makes the patch stage stop on any net
of the patch without exactly one driver; that check fails on attempt A's patch (``eco_net_19 has 0 drivers``)
and passes on the mended one (206 nets).

ECO attempt B, commit 4ae3617
-----------------------------

The checkout moved to 4ae3617 and the ECO stage ran again on the same folder (``make eco`` with release 1.0's
database held as built). Structure, equivalence and frozen passed on its patch stage. Its sign-off failed one
check::

    FAIL  electrical   25 of 37 items passed
        fail fanout/func/slow_1p08V_125C: 11 pins over; worst eco_cell_69/Y 45 (at most 8), eco_cell_15/Y 44 (at most 8)

The cones were copied through the resynthesized netlist's buffer trees, so six copied gates (the capture FIFO
entries' write enables) drove 44 or 45 loads each, and the repair stage fixed only slew and capacitance. Setup
in func at the slow corner was +0.104 ns, on the frame buffer's read mux (``read_channel_pending[6]`` to
``read_data[21]``): the select net ``_26166_``, rerouted by the incremental routing, grew from 193 to 256 fF and
took four antenna diodes. Every other check that ran passed (LVS, gate-level simulation with the overflow run,
mutants, rtl, IR drop and power among them).

ECO attempt C, commit 523146e
-----------------------------

The repair stage now splits every patch net over the fanout limit into groups of at most eight loads behind new
buffers. Its content stamps left the patch stage of attempt B as built (patch.py, the patch stage and its scripts
are the same at 523146e), so ``make eco`` redid the repair, routing, extraction, timing and GDS. This ran in a
second checkout of 523146e whose build folder holds copies of attempt B's ECO folder and stamps and a link to
release 1.0's flow folder of this run.

- Repair: func added 61 fanout buffers and 3 drive buffers, and shift at the fast corner 5 hold buffers; no
  patch driver is over a limit.
- The ECO's own timing of what it wrote (``build/eco/reports/timing.txt``), on the route stage's extraction::

    func slow: setup 0.127 ns, hold 0.197 ns
    func fast: setup 4.746 ns, hold 0.052 ns
    bist slow: setup 0.127 ns, hold 0.197 ns
    bist fast: setup 4.746 ns, hold 0.052 ns
    shift slow: setup 2.803 ns, hold 0.205 ns
    shift fast: setup 7.390 ns, hold 0.052 ns
    capture slow: setup 18.904 ns, hold 0.180 ns
    capture fast: setup 27.198 ns, hold 0.052 ns

  Sign-off read +0.127 ns of setup and +0.045 ns of hold on the same database. The flow's view of fast hold is
  7 ps above sign-off's, as it was for release 1.0 (final-3: 0.052 against 0.045 ns); the cause of that offset
  was not looked into.

- Frozen, from ``signoff run --record`` of the figure checks: ``cells_added`` 504 (125 of the patch: 107 copied
  gates and 18 registers; 308 spare and tie cells; 2 clock buffers; 61 fanout, 3 drive and 5 hold buffers; the
  stage's 12 antenna diodes are not counted), ``cells_removed`` 130 (the swept gates
  that ``[frozen]`` lists), ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 705; pins, pin order,
  outline and placement unchanged.
- Figures: 11,288 registers, 34,514 logic cells, cell area 1,124,068 um2 (1.0: 1,117,785), utilization 52.02%,
  wire 3,217,471 um (1.0: 3,200,390), power 152.35 mW on the bench workload.

The ECO configuration's whole sign-off on attempt C's database, and the own checks on it::

    SIGNOFF PASS scdma_demod_eco: 31 passed; not applicable: rebuilt, levels, faults
        (drc 3 of 3 items, 3,426 s with the kit's extra rules; lvs 26 of 26; gatesim 24 of 24, the overflow run on
        the ECO's final netlist among them; frozen 5 of 5; goals 8 of 8; record 19 of 19 against the rows that the
        --record run had written from the same database)
    SCAN PASS: 0 mismatches in 16 chains of 704 to 722 flops, 11285 flops, 31 registers outside the chains, 135420 bits compared over 5 loads, 4 unloads and 3 capture edges, 0 clock edges on 14 macros in shift
    MBIST PASS: 14 macros clear, done after 2569 core cycles (out_data 0100000000000000); stuck-at-1 cell in macro 10 at address 90 bit 5 flagged alone (out_data 1100010000000000)
    XCHECK PASS: out_valid, out_clk and spi_miso known in all 1524 samples from rst_n release at 403.3 ns to 6103.3 ns (378 out_clk edges, spi_miso high on 7 host clocks)
    PASS scan chains: 16 chains of 704 to 722 registers, 11285 in all
    PASS shift groups: shares 25.1%, 25.0%, 25.0%, 25.0%, west to east
    HOLD AREA PASS: 1.41% of standard-cell area (15872.4 of 1124068.0 um2, 972 hold buffers: 972 sg13g2_dlygate4sd3_1), limit 10%
    UTILIZATION PASS: 52.02% of the core (1124068 um2 of standard cells and 865669 um2 of macros in 3824768 um2), target 53% +/- 2 points
    IR SHIFT PASS: VDD 2.5 mV (0.21%), VSS 2.3 mV (0.19%) at 1.25 x 36.5 mW, limit 24.0 mV (2% of 1.2 V)
    IR FULL PASS: VDD 9.2 mV (0.77%), VSS 8.5 mV (0.71%) at 1.25 x 131.1 mW, limit 24.0 mV (2% of 1.2 V)

The floorplan check passed all seven items. The 31 registers outside the chains are release 1.0's three (the
divide-by-two register and the two phase counter bits) and the 28 spare flops. The clock report at first stopped
on the spare flops, whose clock pins are tied (``no clock reaches spare_1_flop/CLK``); commit e2185e7 lists such
registers apart, and the report then ran on the ECO's final extraction with no net changed after it: core_clk
registers 3.047 to 3.853 ns at the slow corner (release 1.0: 3.046 to 3.864), 28 tied registers left out. The
ECO's sign-off took about an hour; ``signoff run --release`` on the same database passed all 31
checks (runs/release_3.rst).

Worst slack by mode and corner
------------------------------

Written by ``scripts/slack_table.py`` from the reports of release 1.0's sign-off in this run and the ECO's
whole sign-off on attempt C's database (setup is the lower of register and output setup, hold likewise):

.. list-table:: Worst slack by mode and corner (ns), release 1.0 and release 1.1, final-4
   :header-rows: 1

   * - mode, check
     - slow: 1.0, 1.1, change
     - typical: 1.0, 1.1, change
     - fast: 1.0, 1.1, change
   * - func, setup
     - +0.178, +0.127, -51 ps
     - +3.012, +2.975, -37 ps
     - +4.594, +4.590, -3 ps
   * - func, hold
     - +0.197, +0.197, +0 ps
     - +0.114, +0.114, +0 ps
     - +0.045, +0.045, -0 ps
   * - bist, setup
     - +0.178, +0.127, -51 ps
     - +3.012, +2.975, -37 ps
     - +4.594, +4.590, -3 ps
   * - bist, hold
     - +0.197, +0.197, +0 ps
     - +0.114, +0.114, +0 ps
     - +0.045, +0.045, -0 ps
   * - shift, setup
     - +2.808, +2.803, -5 ps
     - +5.724, +5.722, -2 ps
     - +7.242, +7.240, -2 ps
   * - shift, hold
     - +0.212, +0.205, -8 ps
     - +0.111, +0.114, +3 ps
     - +0.045, +0.045, +0 ps
   * - capture, setup
     - +18.906, +18.904, -2 ps
     - +24.289, +24.288, -1 ps
     - +27.121, +27.120, -1 ps
   * - capture, hold
     - +0.199, +0.180, -19 ps
     - +0.111, +0.114, +3 ps
     - +0.045, +0.045, -0 ps

The ECO gives away margin in three places, each more than 10 ps below release 1.0:

- setup in func and bist at the slow and typical corners, -51 and -37 ps: the write data bit 23 of frame buffer
  7 (``macro_write_data[23]`` to ``g_macro[7]`` ``A_DIN[23]``), whose slack was +0.191 ns in release 1.0 and is
  now the worst path at +0.127 ns. Its first net, driven by the ``sg13g2_buf_1`` ``place19341``, was rerouted by
  the ECO's incremental routing and grew from 122.6 to 132.8 fF, which costs 46 ps at that driver; the launch
  clock is 8 ps later. The read mux path that limited release 1.0 (``read_channel_pending[8]`` to ``read_data[38]``) is unchanged
  at +0.178 ns, and attempt B's loss on ``read_data[21]`` did not recur (+0.240 ns).
- hold in capture at the slow corner, -19 ps: ``adc_frame`` to ``pad_frame`` now holds the worst figure
  (+0.180 ns, 1.0: +0.217 ns). The two clock buffers of the new ``adc_clk`` flops hang on
  ``clkbuf_2_1__f_u_core.adc_gclk``, whose load rose from 151 to 202 fF, so the ``adc_clk`` leaves below it,
  among them the input registers', are clocked 36 ps later.

Both stay well inside the limits. Neither was repaired, since the stage does not resize or move release 1.0's
cells and a buffer on those nets was not tried.
