rtl-1: the RTL-to-layout comparison, three attempts
===================================================

Route-8's comparison left seven registers of the despread control (``code_logical``) unmatched and three
frame-buffer address registers undecided. The seven unnamed flops of its netlist were not the code table's
address register, as first thought, but stood for the eight registers of ``[[retimed]]``: the low four bits of the
correction's carry-save sum (``product_sum``), the low two of the tracking's (``rotate_sum``) and the low bit of
each track level (``track_level_i``, ``track_level_q``).

Attempt 1, synthesis with ``-nordff`` (route-10, commit 3baefb1). Memory inference no longer folds registers into
the code table's read port. The comparison then proved ``code_logical``, and the seven unnamed flops were gone: the
sum bits had become dead logic, and the track level bits constants. With the eight registers in ``[[retimed]]``,
the random runs that must then decide the 84 registers they reach failed::

    OPEN  rtl          0 of 1 items passed, 816 s
        error run: nothing behind [[retimed]] changed in the random cycles (u_core.u_tracking.phase_product_i[0],
        u_core.u_tracking.phase_product_i[10], u_core.u_tracking.phase_product_i[11] and 81 more)

Without ``[[retimed]]`` the same database fails on those 84 registers, with the eight listed as having no
partner (run rtl_try2 on route-10's database).

Attempt 2, a keep attribute on ``product_sum`` and ``rotate_sum`` in synthesis, and on the track level registers'
flops. The six sum bits then stand as flops under their RTL names, but the track level bits do not: each is a
register without reset that is loaded with a constant 1, and synthesis ties it to 1 since its power-up value is
undefined, keep attribute or not. On a placed database of that netlist, with only the two track level bits in
``[[retimed]]``, the comparison failed as in attempt 1 on the same 84 registers (run rtl_try3). The change was not
kept, since it does not close the item.

Attempt 3, an RTL change after freeze (commit 016ad04, the rtl report above as its reason). Every track level is
odd, so the slicer now stores bits 3 to 1 of each level and drives bit 0 as a constant 1, which is what the netlist
already held; the two bits leave ``[[retimed]]``, and the six sum bits stay. ``signoff run --only rtl`` on the
placed database of that netlist (run rtl_try4, detailed placement of the fresh clone of 016ad04, a configuration
whose only change is the database path)::

    PASS  rtl          6 of 6 items passed, 81 s
            note: compared only with test_se = 0

The comparison is then decided on every register, and the item left ``signoff/pending`` (commit de20794); the
final run judges it on the routed database. By the RTL, the tracking engine reads the levels only after the first
decision of a burst, so the undefined power-up value that the old register held was never read; this is
reasoning, not a proof; the final run's bench and gate-level simulation judge the new RTL.
