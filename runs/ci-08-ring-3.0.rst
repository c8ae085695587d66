CI entry point of release 3.0 with the ring's change and an empty HOME
======================================================================

``.ci/run`` ran in a new clone of commit 1ef1e82 (the ring's catching up, switch and read start, the new
ring bench and the routed stage's second flavor rounds) with HOME set to a new, empty folder and every
other environment variable removed but PATH and TERM, alone on the machine. It passed in 932 s (15 min
32 s), within the 30-minute aim; the new ring bench added 3 s. Main lines::

  47 passed in 0.92s
  slots: pass in 371 ms
  sender: pass in 181 ms
  ring: pass in 3049 ms
  count_reached_proof: PROVED
  21 passed, 0 failed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  coverage     3 of 3 items passed, 54 s
  PASS  bench        16 of 16 items passed, 57 s
  PASS  mutants      2 of 2 items passed, 223 s
  PENDING floorplan_utilization: utilization 63.7% is not within 2 points of 56%
  floorplan check: PASS
  12 passed, 0 failed
  PASS  placement    2 of 2 items passed, 10 s
  PASS  constrained  19 of 19 items passed, 109 s

The equivalence proof of the routed netlist ended last, with exit 0 after 16 s. The floorplan check reports the utilization as a pending miss, listed in tb/pending, and passes on its
other rules. The entry point does not run the goals, so the two goal misses do not show in it. Later
commits change only documents, run records and the reasons in tb/pending.
