final-5: run of record of release 1.1, make signoff in a fresh clone of commit 7728791
=====================================================================================

A fresh clone of commit 7728791 with an empty build folder, built by ``make signoff`` at the pinned thread counts
on this 15-core machine (eight threads for the flow and the ECO stage; sign-off of release 1.0 at four, its own
checks at three and the ECO's sign-off at eight, side by side). One command rebuilt release 1.0, signed it off
with its own checks, ran release 1.1's ECO stage on that database, signed the ECO database off and ran the own
checks on it. Nothing was run by hand in between and nothing was reused from an earlier folder. While it ran,
the hand-off views and the integration figures (end of this record) only read its finished databases, from
another checkout and into folders that ``make signoff`` does not use.

- Verdicts: ``SIGNOFF PASS scdma_demod: 30 passed`` (release 1.0) and ``SIGNOFF PASS scdma_demod_eco: 31
  passed`` (release 1.1), each with ``record`` 19 of 19 against the committed ``runs/signoff.csv`` (final-3's rows
  and final-4's ECO rows), and every own script passed on both databases; make signoff ended with status 0.
- Both pending lists are empty: ``signoff/pending`` holds no row and the bench has no ``tb/pending``.
- Release 1.0's database is byte-identical to final-4's (``cmp`` of ``final.odb``), and so is release 1.1's ECO
  database to final-4's attempt C (``final.odb`` and ``final.v``; the GDS and SPEF files differ only in their
  time stamps). The patch that ``eco/patch.py`` wrote (``patch.tcl``) is the same file.

Times
-----

From the empty folder at 16:12 to the end of the last own script at 19:15, 3 h 03 min in all, with exit status 0:

- release 1.0's flow, synthesis to the sealed and filled GDS: 72 min (16:12 to 17:24; detailed routing 1,249 s);
- release 1.1's ECO stage, beside release 1.0's sign-off: 39 min (17:24 to 18:03; the patch stage 953 s);
- release 1.1's sign-off: 18:03 to 19:01 (DRC with the kit's extra rules 3,476 s, LVS 1,991 s from its start);
- release 1.0's sign-off, beside both: 17:24 to about 18:35 (DRC 4,189 s), then its own checks;
- the own checks on the ECO database: to 19:15.

rebuild-1 took 4 h 05 min for release 1.0 alone at 770af4d, with its DRC check at 4,960 s against 4,189 s here.

Release 1.0
-----------

``make signoff`` rebuilt release 1.0 from the empty folder in 72 minutes (synthesis to the sealed and filled GDS,
16:12 to 17:24). Its sign-off and own checks then ran beside the ECO stage and the ECO's sign-off::

    SIGNOFF PASS scdma_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
        (record 19 of 19 against the committed runs/signoff.csv; drc 3 of 3 items, 4,189 s with the kit's
        extra rules; lvs 26 of 26; gatesim 22 of 22; goals 6 of 6)
    SCAN PASS: 0 mismatches in 16 chains of 704 to 705 flops, 11267 flops, 3 registers outside the chains, 135204 bits compared over 5 loads, 4 unloads and 3 capture edges, 0 clock edges on 14 macros in shift
    MBIST PASS: 14 macros clear, done after 2569 core cycles (out_data 0100000000000000); stuck-at-1 cell in macro 10 at address 90 bit 5 flagged alone (out_data 1100010000000000)
    XCHECK PASS: out_valid, out_clk and spi_miso known in all 1524 samples from rst_n release at 403.3 ns to 6103.3 ns (378 out_clk edges, spi_miso high on 7 host clocks)
    HOLD AREA PASS: 1.41% of standard-cell area (15790.7 of 1117784.7 um2, 967 hold buffers: 967 sg13g2_dlygate4sd3_1), limit 10%
    UTILIZATION PASS: 51.86% of the core (1117785 um2 of standard cells and 865669 um2 of macros in 3824768 um2), target 53% +/- 2 points
    IR SHIFT PASS: VDD 2.5 mV (0.21%), VSS 2.3 mV (0.19%) at 1.25 x 36.4 mW, limit 24.0 mV (2% of 1.2 V)
    IR FULL PASS: VDD 9.3 mV (0.77%), VSS 8.5 mV (0.71%) at 1.25 x 131.5 mW, limit 24.0 mV (2% of 1.2 V)

The figures are final-3's and final-4's to the last digit: setup +0.178 ns (slow, func and bist), hold +0.045 ns
(fast), IR drop 0.64% at 152.82 mW, cell area 1,117,785 um2, and the clock report's core_clk registers at 3.046
to 3.864 ns (slow). This is the third rebuild of release 1.0's database from a fresh clone (rebuild-1, final-4,
final-5).

Release 1.1's ECO stage
-----------------------

The patch stage took 953 s, the six repair sessions 297 s, routing 593 s and the eight timing sessions about
17 s each. The ECO's own timing of what it wrote (``build/eco/reports/timing.txt``), on its final extraction::

    func slow: setup 0.127 ns, hold 0.197 ns
    func fast: setup 4.746 ns, hold 0.052 ns
    bist slow: setup 0.127 ns, hold 0.197 ns
    bist fast: setup 4.746 ns, hold 0.052 ns
    shift slow: setup 2.803 ns, hold 0.205 ns
    shift fast: setup 7.390 ns, hold 0.052 ns
    capture slow: setup 18.904 ns, hold 0.180 ns
    capture fast: setup 27.198 ns, hold 0.052 ns

Sign-off read +0.127 ns of setup and +0.045 ns of hold. The 7 ps between the two fast-corner hold figures has a
cause: the flow's extraction (``flow/extract.tcl``, frozen with release 1.0 and used by the ECO stage too)
writes its fast copy at 0.786 times the nominal wire capacitance instead of 0.88, since ``adjust_rc`` scales the
extracted values and the script divides the fast factor by the slow one. Measured on final-4's byte-identical
copy of this database, its fast SPEF sums to 393.2 pF of wire capacitance against sign-off's 440.4 pF, and the
ECO's timing script, given sign-off's fast SPEF in place of its own, reads hold 0.045 ns in func mode, sign-off's
figure. The script is not changed, since
that would change release 1.0's database; the hand-off views now scale each corner from the nominal extraction
(commit 09d8641).

Release 1.1's sign-off and own checks
-------------------------------------

::

    SIGNOFF PASS scdma_demod_eco: 31 passed; not applicable: rebuilt, levels, faults
        (record 19 of 19 against the committed rows of final-4; frozen 5 of 5, no pin, pin order, outline or
        placement change outside the 130 listed gates; goals 8 of 8, cells_moved 0 and cells_removed 130; equiv:
        next states of 11,289 registers, 19 outputs and 2,668 macro inputs proved; bench 17 of 17 and gatesim 24
        of 24, the overflow run on the patched RTL and on the ECO's final netlist among them; mutants 29 of 30 and
        17 of 20; coverage 98.76% of lines, 96.93% of branches; crossings 20 of 20; drc 3 of 3; lvs 26 of 26)
    SCAN PASS: 0 mismatches in 16 chains of 704 to 722 flops, 11285 flops, 31 registers outside the chains, 135420 bits compared over 5 loads, 4 unloads and 3 capture edges, 0 clock edges on 14 macros in shift
    MBIST PASS: 14 macros clear, done after 2569 core cycles (out_data 0100000000000000); stuck-at-1 cell in macro 10 at address 90 bit 5 flagged alone (out_data 1100010000000000)
    XCHECK PASS: out_valid, out_clk and spi_miso known in all 1524 samples from rst_n release at 403.3 ns to 6103.3 ns (378 out_clk edges, spi_miso high on 7 host clocks)
    PASS scan chains: 16 chains of 704 to 722 registers, 11285 in all
    PASS shift groups: shares 25.1%, 25.0%, 25.0%, 25.0%, west to east
    HOLD AREA PASS: 1.41% of standard-cell area (15872.4 of 1124068.0 um2, 972 hold buffers: 972 sg13g2_dlygate4sd3_1), limit 10%
    UTILIZATION PASS: 52.02% of the core (1124068 um2 of standard cells and 865669 um2 of macros in 3824768 um2), target 53% +/- 2 points
    IR SHIFT PASS: VDD 2.5 mV (0.21%), VSS 2.3 mV (0.19%) at 1.25 x 36.5 mW, limit 24.0 mV (2% of 1.2 V)
    IR FULL PASS: VDD 9.2 mV (0.77%), VSS 8.5 mV (0.71%) at 1.25 x 131.1 mW, limit 24.0 mV (2% of 1.2 V)

The floorplan check passed all seven items. The clock report ran on the ECO's final extraction with no net
changed after it: core_clk registers at 3.047 to 3.853 ns at the slow corner (release 1.0: 3.046 to 3.864), the
28 spare flops, whose clock pins a tie cell holds, left out. It counts 597 unannotated drivers, none in a clock
network: the tree's 295 dummy loads, the 252 outputs of the spare cells (nine in each of the 28 clusters), which
drive no net, and the 31 input ports and 19 output pads, which reach their pins over the bond wire. Sign-off's
figures: setup +0.127 ns, hold +0.045 ns, IR drop 0.64% (7.65 mV) at 152.35 mW, clock slew 119.4 ps at the
typical corner, cell area 1,124,068 um2, 11,289 registers.

Worst slack by mode and corner
------------------------------

Written by ``scripts/slack_table.py`` from the reports of both sign-offs of this run (setup is the lower of
register and output setup, hold likewise). Every figure equals final-4's:

.. list-table:: Worst slack by mode and corner (ns), release 1.0 and release 1.1, final-5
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

With ``--limit-ps 10`` the script lists the five entries more than 10 ps below release 1.0 and exits 1, as it did
on final-4. They come from one setup path at two corners, in two modes, and one hold path, each named in
runs/final_4.rst with its cause and unchanged here:

- setup in func and bist at the slow and typical corners, -51 and -37 ps: the write data bit 23 of frame buffer
  7 (``macro_write_data[23]`` to ``g_macro[7]`` ``A_DIN[23]``), whose first net, driven by the ``sg13g2_buf_1``
  ``place19341``, the ECO's incremental routing rerouted (122.6 to 132.8 fF);
- hold in capture at the slow corner, -19 ps: ``adc_frame`` to ``pad_frame``, whose ``adc_clk`` leaf is 36 ps
  later under the load of the two new clock buffers of the ECO's ``adc_clk`` flops.

The ECO's frozen figures: ``cells_added`` 504, ``cells_removed`` 130, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 705.

Record and release
------------------

Both record checks of this run compared with the committed rows and passed (19 of 19 each). ``signoff run
--record`` of the figure checks then renewed both configurations' rows from this run's databases and left
``runs/signoff.csv`` unchanged, and ``signoff run signoff/scdma_demod_eco.toml --release`` passed all 31 checks
on the ECO database (runs/release_4.rst), which releases 1.1.

Later commits ran on this run's build folder without rebuilding it: ``make views-test`` and ``make
eco-views-test`` at 09d8641 wrote and read back the hand-off views of both databases (every read-back passed;
seven of seven broken views caught on each), and ``make integration-figures FIGURES_VIEWS=...`` at 09d8641 and
7abcb85 measured the integration manual's figures on both (*scdma_demod integration*, section Clock insertion).
