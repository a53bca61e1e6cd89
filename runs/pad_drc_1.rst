pad-drc-1: the kit's decks on the pad ring of release 1.0's layout, before and after the pad cut removal
========================================================================================================

Release 1.0's database rebuilt by ``make fix`` from commit 3b9720c in an empty build folder, streamed, sealed and
filled by hand with the commands of the project's stream, seal and fill recipe into a scratch folder that is not
kept, then judged by ``eco_fix/pad_drc.py`` (the kit's main deck, every table, and its extra rules, on a cut-out of
each side from the die edge to the inner edge of the I/O cells plus a 56 um halo; KLayout 0.30.8, hierarchical
mode). The classification of markers was written during these runs: run A's reports were judged again by the
final version of the script without running the decks again.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - sides
     - counted markers in the pad ring
   * - A
     - release 1.0's database after the flow's first ECO session (the func session; the capture session that
       follows changes no supply wire)
     - west, east, south, north
     - TV2.a 156 and TV2.b 936, all in ``u_pad_vdd_west`` (x 282.6 to 295.5 um, y 691.3 to 710.7 um) and
       ``u_pad_vdd_east`` (x 2,159.6 to 2,172.5 um, the same y); ``PAD RING DRC FAIL``
   * - B
     - release 1.0's final database with ``eco_fix/pad_cuts.tcl`` applied (140 TopVia2 cuts removed, 70 at each
       of the two pads)
     - west, east
     - none; ``PAD RING DRC PASS``

In both runs every side's report also held markers that are listed and not counted: Pad.fR on every metal where a
bond pad meets its I/O cell (sign-off notes the same rule and does not count it), Pad.kR inside the bond pad cell
(144, reported once for all placements), Pad.d1R between a bond pad's opening and Activ inside its I/O cell (3 on
the west, 62 on the east, 17 on the north and 12 on the south side in run A), and Seal.n, 13 on each side, which a
cut-out raises because it breaks the seal ring's Passiv ring (the kit's seal ring alone, cut out along the west side,
gives the same 13; uncut it gives none). Markers in the halo only, such as Cnt.g2, pSD.c1 and metal widths along the cut-out's
inner edge, are listed and not judged; sign-off judges that area on the whole die.

In run A the decks took 163 to 242 s (main deck) and 320 to 375 s (extra rules) a side, eight runs with six at
once, 9 min 12 s in all.

The markers of run A are the faults named in the report that prompted the check: (283.060, 692.590),
(290.980, 707.430) and (2,164.020, 696.550) um are centres of markers among them.
