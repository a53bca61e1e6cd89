fix-1: release 1.3's functional ECO on final-7's release 1.2 database, and a whole sign-off run of it
=====================================================================================================

Release 1.3's ECO stage (``make fix``) ran on release 1.2's final database as final-7 built it, in a copy of
final-7's build folder, at eight threads, then ``signoff run signoff/scdma_demod_fix.toml`` and the own checks.
The run took three databases to reach its result; the third is the one reported below.

The first database (scripts of commit 3aea1d8) failed sign-off's ``equiv``, ``rtl`` and ``gatesim`` on
``u_modem_state.host_state``: the patch had not copied the new access grant, because its next state differs from
release 1.2's only while an interval is queued and the datapath is otherwise idle, a state that none of the
16,384 random vectors reached. ``electrical`` failed on the fanout of ``u_out_port.read_pointer`` (25 against 8),
loaded by a copy of the FIFO read multiplexer. Before that, with the copied gates at the mean place of the pins
they connect to, func setup had read -2.585 ns after the patch (the map request cones sat 750 um from their
loads); placing each at the weighted centre of its nets gave -0.038 ns. The second database (commit 3cb2c19:
``holding_word`` in an always block of its own, so its multiplexer is not copied; ``--force`` on ``host_state``)
failed ``equiv`` again on ``host_state``, because the forced cone had the simulated value of the released one and
was mapped back to it. Commit 91e8b0d copies a forced cone whole to registers and ports. The sign-off's own lines
on the first and second databases::

    FAIL  equiv        5 of 6 items passed
            fail registers: 2 of 11289 registers' next states differ from the synthesised netlist:
            u_core.u_modem_state.host_state[0], u_core.u_modem_state.host_state[1]
    FAIL  gatesim      23 of 24 items passed
            fail final/test=directed: fails from seed1, seed2, seed3, ones: BENCH FAIL directed: 4 failures, after:
            803739.8 ns: state_access_handover, reads at the hand-over: interval 1 left 0 words, expected 1024
    FAIL  electrical   25 of 37 items passed   (first database only)
            fail fanout/func/slow_1p08V_125C: 3 pins over; worst u_core.u_out_port.read_pointer[0]$_DFFE_PN0P_/Q 25 (at most 8)

The third patch::

    patch: 94 anchor pins differ, 0 new registers, 103 released gate pins and 40 anchor pins rewired,
           138 gates copied, 94 released nets reused, 0 released registers without a counterpart
    patch: 262144 random vectors; copied whatever the vectors give: u_core.u_modem_state.host_state*/D
    renamed u_core.u_despread_ctrl.queue_frame_start[0]$_DFFE_PN0P_ to its released name ...$_DFF_PN0_

The stage took 1,161 s of stage time (patch 494 s, route 218 s); 159 released gates were swept. Func setup read
+0.127 ns before the repairs, which then had nothing to mend. The stage's closing timing on its own extraction::

    func slow: setup 0.127 ns, hold 0.205 ns       func fast: setup 4.591 ns, hold 0.045 ns
    shift slow: setup 2.796 ns, hold 0.205 ns      capture slow: setup 18.917 ns, hold 0.180 ns

Sign-off
--------

The whole sign-off of the configuration on the third database::

    SIGNOFF FAIL scdma_demod_fix (not signed off): 29 passed; failed: electrical, record;
        not applicable: rebuilt, levels, faults
    FAIL  electrical   25 of 37 items passed
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_core.u_modem_state.host_state[0]$_DFFE_PN0P_/Q 9 (at most 8)
        (the same pin in bist, shift and capture at every corner)
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for scdma_demod_fix: run once with --record, and commit it
    PASS  equiv 6 of 6, rtl 6 of 6, bench 17 of 17, gatesim 24 of 24, frozen 5 of 5, goals 8 of 8, slack 78 of 78
    PASS  drc 3 of 3 (2,639 s, with the kit's extra rules), lvs 26 of 26, antenna, ir, power, mutants, coverage
    figures: synth_cells=42366 cell_area_um2=1.1244e+06 wire_length_um=3.2364e+06 power_mw=152.41
             setup_slack_ns=0.12685 hold_slack_ns=0.044672 timed_endpoints=97239

The fanout fault: ``host_state[0]`` drives eight gates (five of them copied by the patch) and the scan data pin of
``u_alloc_map.host_write``. The repair stage splits drivers of the patch's nets that OpenSTA's fanout check lists in
each mode session, and it listed none there, while sign-off counts nine loads. Its rows were not recorded, since
the run did not pass.

Own checks
----------

All passed on the same database::

    reset path slow/typ/fast: 17 output registers, 0 faults (worst setup +0.723 ns slow, worst hold +0.873 ns fast)
    reset path on release 1.2's database: 51 faults at each corner, as make fix-reset-path-broken requires
    SCAN PASS: 0 mismatches in each run, and the unloads after 2 and 3 core_clk edges from reset agree in all 45140 bits
    select tree at a 10 ns lead: slack 3.338 ns slow, 6.068 ns typical, 7.663 ns fast
    floorplan: every item passed (11285 select pins on u_core.shift_active); the broken copy fails
    MBIST PASS, XCHECK PASS, HOLD AREA PASS 1.40%, UTILIZATION PASS 52.03%, IR SHIFT PASS 0.21%
    IR FULL PASS: VDD 9.2 mV (0.77%) at 1.25 x 131.2 mW

Not run: the integration figures.
