Runs
====

``signoff.csv`` holds the main figures of release 1.0 (rows ``scdma_demod``), of release 1.1's ECO database
(rows ``scdma_demod_eco``) and of release 1.2's metal ECO database (rows ``scdma_demod_metal``), each as written by
``signoff run --record`` of the figure checks (timing, layout and bench), against which later sign-off runs of each
configuration compare. The first two sets were last written from final-5's databases, after final-5's own record
checks had compared them with the rows of final-3 and final-4, and no figure changed. The third was first written
from run metal-1's database and written again, unchanged, from final-7's. Release 1.3's rows
(``scdma_demod_fix``) were first written from run fix-2's database and written again, unchanged, from final-8's. Each row below is one run of the flow on the whole chip at the slow corner (1.08 V, 125 C) with 5% derates and
225 ps of setup uncertainty, func mode. Placement figures use ideal clocks and placement parasitics. Areas are
standard cells without fill, with macros and pads left out.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place-1
     - c78a6d4
     - detailed placement
     - +0.61
     - 0
     - not timed
     - not routed
     - not routed
     - not recorded
     - :doc:`place_1`
   * - place-2
     - ba99e29
     - power grid (failed)
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - not reached
     - :doc:`place_2`
   * - place-3
     - 2694348
     - detailed placement
     - +0.11
     - 0
     - not timed
     - not routed
     - not routed
     - 1,046,043
     - :doc:`place_3`
   * - route-1
     - 79c122b
     - detailed route, not converged
     - -1.07
     - -20.51
     - -0.77 (fast)
     - 827
     - not checked
     - 1,093,419
     - :doc:`route_1`
   * - ir-1
     - 017244a
     - IR drop on the placed chip
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 1,046,043
     - :doc:`ir_1`
   * - place-4
     - f8ece55
     - detailed placement
     - +0.58
     - 0
     - not timed
     - not routed
     - not routed
     - 1,044,415
     - :doc:`place_4`
   * - route-2
     - f77798e with the macros turned, before the pin grid of a104376
     - global route
     - -1.70
     - -54.42
     - -0.33 (fast)
     - 103 (CUGR); 1 (FastRoute)
     - not routed
     - not recorded
     - :doc:`route_2`
   * - route-3
     - 6549a0f
     - GDS with seal ring and fill
     - +0.89 (extracted)
     - 0
     - +0.04 (slow), +0.06 (fast)
     - 0
     - 0 (router), 0 antenna
     - 1,104,454
     - :doc:`route_3`
   * - route-4
     - 603e206 on route-3's RTL
     - detailed route, stopped
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not reached
     - not recorded
     - :doc:`route_5`
   * - route-5
     - 603e206
     - GDS with seal ring and fill; sign-off without the decks
     - -0.060 (sign-off), +0.391 (flow)
     - -0.12
     - +0.072 (fast)
     - 0
     - 0 (router)
     - 1,112,931
     - :doc:`route_5`
   * - eco-1
     - 1418aee on route-5's database
     - GDS with the project's fill; whole sign-off
     - +0.199 (sign-off)
     - 0
     - +0.072 (fast)
     - 0
     - 9,976 off-grid fill shapes
     - 1,112,931
     - :doc:`eco_1`
   * - route-6, route-7
     - f439655, 7d8b8e2
     - stopped at placement and at global route
     - not recorded
     - not recorded
     - not recorded
     - 187 (route-7)
     - not reached
     - not recorded
     - :doc:`route_8`
   * - route-8
     - 5181111 with a9e3fd0's finish and ECO
     - ECO; sign-off of timing and layout only
     - met (sign-off)
     - 0
     - met (sign-off)
     - 0
     - 0 (router)
     - not recorded
     - :doc:`route_8`
   * - route-9
     - 3baefb1 (first form)
     - global route, stopped
     - -0.19 (global route)
     - -0.43
     - -0.045 (fast)
     - 11
     - not reached
     - not recorded
     - :doc:`route_9`
   * - route-10
     - 9415889 (ECO of 9415889); ECO trials 10b, 10c, 10d on its database
     - GDS with seal ring and fill; whole sign-off
     - +0.061 (sign-off)
     - 0
     - -0.082 (shift and capture, slow)
     - 0
     - 2 TopMetal2 notches; 0 router violations
     - 1,117,663
     - :doc:`route_10`
   * - rtl-1
     - 3baefb1, a keep attribute on a placed database, and 016ad04 on a placed database
     - RTL comparison only
     - not timed
     - not timed
     - not timed
     - not routed
     - not checked
     - not recorded
     - :doc:`rtl_1`
   * - final-1
     - b843440, fresh clone, make signoff
     - GDS with seal ring and fill; whole sign-off and own scripts
     - +0.078 (sign-off)
     - 0
     - +0.073 (fast, every mode)
     - 0
     - 0 (router)
     - 1,116,799
     - :doc:`final_1`
   * - release-1
     - b843440 (final-1's database)
     - release bars and the record
     - +0.078 (sign-off)
     - 0
     - +0.073 (fast)
     - 0
     - clean
     - 1,116,799
     - :doc:`release_1`
   * - final-2
     - 016ad04, fresh clone, make signoff
     - GDS with seal ring and fill; whole sign-off
     - -0.034 (sign-off, frame-buffer read mux)
     - -0.039
     - +0.042 (fast, shift and capture)
     - 0
     - clean
     - 1,117,661
     - :doc:`final_2`
   * - final-3
     - de20794, fresh clone, make signoff
     - GDS with seal ring and fill; whole sign-off (SIGNOFF PASS) and own scripts
     - +0.178 (sign-off)
     - 0
     - +0.045 (fast, every mode)
     - 0
     - clean
     - 1,117,785
     - :doc:`final_3`
   * - release-2
     - de20794 (final-3's database)
     - release bars and the record (SIGNOFF PASS)
     - +0.178 (sign-off)
     - 0
     - +0.045 (fast)
     - 0
     - clean
     - 1,117,785
     - :doc:`release_2`
   * - rebuild-1
     - 770af4d, fresh clone, make signoff
     - release 1.0's whole sign-off (SIGNOFF PASS) and own scripts, 4 h 05 min
     - +0.178 (sign-off)
     - 0
     - +0.045 (fast)
     - 0
     - clean
     - 1,117,785
     - :doc:`rebuild_1`
   * - final-4
     - 68bc4bd, fresh clone, make signoff (release 1.0); ECO of release 1.1 at 68bc4bd, 4ae3617 and 523146e on
       the same folder
     - release 1.0: whole sign-off (SIGNOFF PASS) and own scripts; release 1.1: ECO stage in three attempts, whole sign-off of attempt C (SIGNOFF PASS) and own scripts
     - release 1.0 +0.178, release 1.1 +0.127 (sign-off)
     - 0
     - release 1.0 +0.045, release 1.1 +0.045 (fast)
     - 0
     - clean
     - release 1.0 1,117,785, release 1.1 1,124,068
     - :doc:`final_4`
   * - release-3
     - 523146e (final-4's ECO database of release 1.1)
     - release bars and the record on the ECO configuration (SIGNOFF PASS)
     - +0.127 (sign-off)
     - 0
     - +0.045 (fast)
     - 0
     - clean
     - 1,124,068
     - :doc:`release_3`
   * - final-5
     - 7728791, fresh clone, make signoff (release 1.0 and release 1.1's ECO, the run of record)
     - release 1.0: whole sign-off (SIGNOFF PASS) and own scripts; release 1.1: ECO stage, whole sign-off (SIGNOFF PASS) and own scripts; 3 h 03 min
     - release 1.0 +0.178, release 1.1 +0.127 (sign-off)
     - 0
     - release 1.0 +0.045, release 1.1 +0.045 (fast)
     - 0
     - clean
     - release 1.0 1,117,785, release 1.1 1,124,068
     - :doc:`final_5`
   * - release-4
     - 7728791 (final-5's ECO database of release 1.1)
     - the record of both configurations renewed, then the release bars on the ECO configuration (SIGNOFF PASS)
     - +0.127 (sign-off)
     - 0
     - +0.045 (fast)
     - 0
     - clean
     - 1,124,068
     - :doc:`release_4`
   * - metal-1
     - e6225a9 (release 1.2's metal ECO stage on final-5's release 1.1 database, in a copy of its build folder)
     - metal ECO stage, whole sign-off (SIGNOFF FAIL on ``record`` alone, for want of the new configuration's rows), own scripts, then the configuration's first rows recorded
     - +0.127 (sign-off)
     - 0
     - +0.045 (fast)
     - 0
     - clean
     - 1,124,068
     - :doc:`metal_1`
   * - final-6
     - d111360, fresh clone, make signoff (releases 1.0, 1.1 and 1.2)
     - releases 1.0 and 1.1: whole sign-off (SIGNOFF PASS each); release 1.2: metal stage and own scripts passed, its sign-off killed for memory (three side by side), then run again by hand
     - release 1.0 +0.178, release 1.1 +0.127, release 1.2 +0.127 (sign-off)
     - 0
     - +0.045 (fast), each release
     - 0
     - clean
     - release 1.0 1,117,785, releases 1.1 and 1.2 1,124,068
     - :doc:`final_6`
   * - final-7
     - 1792aa5, fresh clone, make signoff (releases 1.0, 1.1 and 1.2); release 1.2's run of record
     - whole sign-off of releases 1.0, 1.1 and 1.2 (SIGNOFF PASS each, record 19 of 19 each), release 1.2's own scripts passed
     - release 1.0 +0.178, release 1.1 +0.127, release 1.2 +0.127 (sign-off)
     - 0
     - +0.045 (fast), each release
     - 0
     - clean
     - release 1.0 1,117,785, releases 1.1 and 1.2 1,124,068
     - :doc:`final_7`
   * - release-5
     - 1792aa5 (final-7's metal ECO database of release 1.2)
     - the record of release 1.2's configuration renewed, then the release bars on it (SIGNOFF PASS)
     - +0.127 (sign-off)
     - 0
     - +0.045 (fast)
     - 0
     - clean
     - 1,124,068
     - :doc:`release_5`
   * - fix-1
     - 91e8b0d (release 1.3's ECO stage on final-7's release 1.2 database, in a copy of its build folder)
     - ECO stage (third database), whole sign-off (SIGNOFF FAIL: 29 passed, electrical on one fanout, record for want of rows), own scripts passed
     - +0.127 (sign-off)
     - 0
     - +0.045 (fast)
     - 0
     - clean
     - 1,124,382
     - :doc:`fix_1`
   * - fix-2
     - 231d8af (release 1.3's repair stage and routing again on fix-1's patched database; rows recorded at the next commit)
     - ECO stage, whole sign-off (29 passed; electrical failed only on a stale pending row), own scripts passed, record written
     - +0.127 (sign-off)
     - 0
     - +0.045 (fast)
     - 0
     - clean
     - 1,124,411
     - :doc:`fix_2`
   * - final-8
     - 86c1cd7 fast-forwarded to fb18e03 before sign-off, fresh clone, make signoff; release 1.3's run of record
     - releases 1.0 to 1.3 rebuilt, release 1.3's whole sign-off (SIGNOFF PASS, 31 checks, record 19 of 19), own scripts passed
     - +0.127 (sign-off)
     - 0
     - +0.045 (fast)
     - 0
     - clean
     - 1,124,411
     - :doc:`final_8`
   * - release-6
     - fb18e03 (final-8's ECO database of release 1.3)
     - the release bars on release 1.3's configuration (SIGNOFF PASS)
     - +0.127 (sign-off)
     - 0
     - +0.045 (fast)
     - 0
     - clean
     - 1,124,411
     - :doc:`release_6`
   * - final-9
     - c3bb5a8, fresh clone, make signoff; the head's bench of release 1.3 (one test added), same databases
     - releases 1.0 to 1.3 rebuilt byte for byte as final-8's, release 1.3's whole sign-off (SIGNOFF PASS, 31 checks, record 19 of 19), own scripts passed
     - +0.127 (sign-off)
     - 0
     - +0.045 (fast)
     - 0
     - clean
     - 1,124,411
     - :doc:`final_9`
   * - grant-mutants-1
     - c3bb5a8 (release 1.3's bench and RTL, four hand-made mutants of the access grant)
     - bench runs on the RTL only: the ~drained mutant caught by state_write_after_decisions, three survive
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - :doc:`grant_mutants_1`
   * - pad-drc-1
     - 3b9720c to 6aca253 (release 1.0's database, streamed by hand; the kit's decks on the pad ring)
     - TV2.a 156 and TV2.b 936 in the west and east VDD pads; none once the pad cuts are removed
     - not timed
     - not timed
     - not timed
     - not routed
     - pad ring: see record
     - not recorded
     - :doc:`pad_drc_1`
   * - pad-drc-2
     - 3b9720c then 717fe85, one build folder (make fix-pad-drc, fix-pad-drc-broken)
     - head's release 1.3 pad ring clean; release 1.2's and the tag's release 1.3 TV2.a 156, TV2.b 936
     - +0.127 (stage report)
     - 0
     - +0.045 (fast)
     - not read
     - pad ring: see record
     - not recorded
     - :doc:`pad_drc_2`
   * - final-10
     - 6aca253 (fast-forwarded to 717fe85), fresh clone, make signoff; the pad cut session in release 1.3's stage
     - releases 1.0 to 1.3 rebuilt, release 1.3's whole sign-off (SIGNOFF PASS, 31 checks, record 19 of 19), own scripts with the pad ring check passed
     - +0.127 (sign-off)
     - 0
     - +0.045 (fast)
     - 0
     - clean; pad ring clean (own check)
     - 1,124,411
     - :doc:`final_10`
   * - tm2-space-1
     - 430c02b, this checkout from an empty build folder, make signoff; the TopMetal2 trim in release 1.3's stage
     - releases 1.0 to 1.3 rebuilt, release 1.3's whole sign-off (SIGNOFF PASS, 31 checks, record 19 of 19), own scripts with the TM2.bR check and its failing case passed
     - +0.127 (sign-off)
     - 0
     - +0.045 (fast)
     - 0
     - clean; TM2.bR (own check) none on the head's release 1.3, 4 on releases 1.0 to 1.2
     - 1,124,411
     - :doc:`tm2_space_1`
   * - final-11
     - 2c85bec, fresh clone, make signoff; the TopMetal2 trim in release 1.3's stage
     - releases 1.0 to 1.3 rebuilt (databases byte for byte tm2-space-1's), release 1.3's whole sign-off (SIGNOFF PASS, 31 checks, record 19 of 19), own scripts with the TM2.bR check and its failing case passed
     - +0.127 (sign-off)
     - 0
     - +0.045 (fast)
     - 0
     - clean; TM2.bR (own check) none on the head's release 1.3
     - 1,124,411
     - :doc:`final_11`
