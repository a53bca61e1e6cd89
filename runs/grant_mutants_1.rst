grant-mutants-1: hand-made mutants of the access grant against release 1.3's bench at commit c3bb5a8
======================================================================================================

The bench and RTL of release 1.3 as commit c3bb5a8 applies them (``build/fix/source``; the copies used were
compared with final-9's and are equal), built with Verilator 5.046 by the same command line as the sign-off's
bench build, with the kit's SRAM models and pass-through models of the pads, ``sg13g2_buf_2``, ``sg13g2_mux2_1``
and ``sg13g2_lgcp_1``, in a scratch folder that is not kept. Each mutant is one edit of
``rtl/despread_ctrl.sv``; all twelve bench runs (``+verilator+seed+1``, ``+period_ns=7.512``) ran on each.

.. list-table::
   :header-rows: 1

   * - mutant
     - edit
     - result
   * - none
     - none
     - 12 of 12 runs pass; the directed run ends ``1066433.0 ns: state_write_after_decisions passed``
   * - drained
     - ``assign decode_busy = running | clearing | update_pending;``
     - caught: the directed run fails, the other eleven pass
   * - clearing
     - ``assign decode_busy = running | update_pending | ~drained;``
     - survives: 12 of 12 pass
   * - update_pending
     - ``assign decode_busy = running | clearing | ~drained;``
     - survives: 12 of 12 pass
   * - queue count
     - ``assign busy = decode_busy;``
     - survives: 12 of 12 pass

The caught mutant's lines::

    1066431.1 ns: state_write_after_decisions: word 1 of modem 0x55 0x1230fb78a2320008, expected 0x123456789abc0007 as written
    1066433.0 ns: state_write_after_decisions failed
    BENCH FAIL directed: 1 failures

The same bench on release 1.2's RTL (``rtl/`` with the patches of releases 1.1 and 1.2), run with
``+test=state_write_after_decisions`` alone, passed (``91698.4 ns: state_write_after_decisions passed``).

A copy of the bench with a monitor of ``u_despread_ctrl`` and ``tracking_idle`` (not kept), on the unmutated RTL,
gave the timing that the test relies on: the last decision (channel 7, code 122) at the decision register at
76,235.5 ns, ``running`` low from 76,220.5 ns, and tracking busy with it from 76,325.7 ns, 12 core cycles later;
tracking was idle from 75,890.0 ns until then.
