CI entry point of release 3.0 with an empty HOME
================================================

``.ci/run`` ran in a new clone of commit 57119c2 (the compact outline of ad040f6 with the records of its
sign-off) with HOME set to a new, empty folder and every other environment variable removed but PATH,
TERM and TMPDIR, alone on the machine. It passed in 742 s (12 min 22 s), within the 30-minute aim.
Main lines::

  47 passed in 0.75s
  count_reached_proof: PROVED
  21 passed, 0 failed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  coverage     3 of 3 items passed, 40 s
  PASS  bench        16 of 16 items passed, 45 s
  PASS  mutants      2 of 2 items passed, 169 s
  PENDING floorplan_utilization: utilization 63.3% is not within 2 points of 56%
  floorplan check: PASS
  12 passed, 0 failed
  PASS  placement    2 of 2 items passed, 8 s
  PASS  constrained  19 of 19 items passed, 88 s
  equivalence of the routed netlist: exit 0

The floorplan check reports the utilization as a pending miss, listed in tb/pending, and passes on its
other rules. The entry point does not run the goals, so the two goal misses of the compact block do not
show in it (*Sign-off of release 3.0 from a new checkout*).
