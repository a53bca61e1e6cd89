rebuild-1: make signoff in a fresh clone of commit 770af4d
==========================================================

A fresh clone of commit 770af4d (release 1.0's flow, RTL, constraints and sign-off configuration, with later
documents) with an empty build folder, built by ``make signoff`` at the pinned eight threads on this 15-core
machine. It checked that release 1.0's database rebuilds from the committed files before release 1.1 was built
on it.

- Verdict: ``SIGNOFF PASS scdma_demod: 30 passed``, and every own script passed on the same database.
- Figures equal final-3's to the last digit: setup +0.178 ns, hold +0.045 ns, IR drop 0.64%, 967 hold buffers.
- Time: 4 h 05 min from the empty build folder to the last own script, of which the DRC check took 4,960 s. The
  README had said about two and a half hours; that figure is corrected from this run.

The build folder and logs of this run are not kept; the figures above are those printed at its end.
