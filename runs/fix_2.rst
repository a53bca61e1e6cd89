fix-2: release 1.3's ECO stage with the fanout split on bus-bit nets, and a whole sign-off run of it
=====================================================================================================

Release 1.3's ECO stage with the repair scripts of commit 231d8af, on run fix-1's patched database (the patch and
its routing are the same scripts' output, not run again), in the same build folder at eight threads: repairs in
every mode, routing of the changed nets, extraction, the stage's timing reports and the GDS. Then
``signoff run signoff/scdma_demod_fix.toml``, ``make fix-checks`` and ``signoff run --record`` of the figure checks.

The change: the repair stage picks the drivers of the patch's nets out of OpenSTA's fanout, slew and capacitance
violators by the net's name, and the patch's list holds the database's names, which escape a bus bit's brackets
(``host_state\[0\]``) where OpenSTA's names do not. With ``ECO_DB_NET_NAMES=1`` it looks each net up by its
database name, so ``u_core.u_modem_state.host_state[0]`` is now among the nets split. The func session's log::

    func slow/fast: 0 drivers of the patch's nets still over the fanout limit, 35 buffers added   (fix-1: 33)
    func slow/fast: 0 drivers of the patch's nets still over a limit, 1 buffers added
    func slow/fast: 56 nets to route again

The other five sessions added nothing. The ECO added 189 cells in all (138 copied gates, 35 fanout buffers, one
drive buffer, two setup repair buffers and 13 antenna diodes; fix-1: 187). Repairs took 245 s and routing 229 s. The stage's closing
timing on its own extraction equals fix-1's::

    func slow: setup 0.127 ns, hold 0.205 ns       func fast: setup 4.591 ns, hold 0.045 ns
    shift slow: setup 2.795 ns, hold 0.205 ns      capture slow: setup 18.917 ns, hold 0.180 ns

Sign-off
--------

The run started while ``signoff/pending`` still held the fanout row, and it ended::

    SIGNOFF FAIL scdma_demod_fix (not signed off): 29 passed; failed: electrical; open: record;
        not applicable: rebuilt, levels, faults
    FAIL  electrical   37 of 38 items passed
        fail pending/*: nothing fails under the pending row scdma_demod_fix:electrical: remove the row
    OPEN  record       0 of 1 items passed
        error run: runs/signoff.csv has no row for scdma_demod_fix: run once with --record, and commit it
    PASS  equiv 6 of 6, rtl 6 of 6, bench 17 of 17, gatesim 24 of 24, frozen 5 of 5, goals 8 of 8, slack 78 of 78
    PASS  drc 3 of 3 (2,427 s, with the kit's extra rules), lvs 26 of 26, antenna, ir, power, mutants, coverage
    figures: synth_cells=42366 cell_area_um2=1.1244e+06 wire_length_um=3.2364e+06 power_mw=152.41
             setup_slack_ns=0.12685 hold_slack_ns=0.044672 timed_endpoints=97239

Every fanout, slew and capacitance item passed; the one failed item is the stale pending row, removed in commit
86c1cd7. ``signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions,frozen``
then wrote the configuration's 17 rows of ``runs/signoff.csv`` (its record item failed only on the pending record
row, which the same commit as the rows removes).

Own checks
----------

``make fix-checks`` passed on the same database::

    reset path slow/typ/fast: 17 output registers, 0 faults; on release 1.2's database 51 faults at each corner
    SCAN PASS: 0 mismatches in each run, and the unloads after 2 and 3 core_clk edges from reset agree in all 45140 bits
    select tree at a 10 ns lead: slack 3.338 ns slow, 6.068 ns typical, 7.663 ns fast
    floorplan: every item passed (11285 select pins on u_core.shift_active); the broken copy fails
    MBIST PASS, XCHECK PASS, HOLD AREA PASS 1.40%, UTILIZATION PASS 52.03%, IR SHIFT PASS 0.21%
    IR FULL PASS: VDD 9.2 mV (0.77%) at 1.25 x 131.2 mW

Not run: the hand-off views and the integration figures.
