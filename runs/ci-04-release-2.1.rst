CI entry point of release 2.1 with an empty HOME
================================================

``bash .ci/run`` ran once in a new clone of commit 516bd37 (tag v2.1), with ``CI=true``, no standard
input, HOME set to a new, empty folder and every other environment variable but PATH removed, which is
stricter than CI. It took 16 min 50 s and ran to its last step, the equivalence check, with no error from
make. Its main lines::

  47 passed in 0.79s
  21 passed, 0 failed
  LOCK PASS
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  coverage     3 of 3 items passed, 46 s
  PASS  bench        16 of 16 items passed, 47 s
  PASS  mutants      2 of 2 items passed, 189 s
  route_verdict: PASS
  port registers: 571 checked, farthest 9.9 um (u_stats.u_tx.peer_tx_valid$_SDFF_PP0_)
  spares: 179.3 um2, 1.62% of 11104 um2 of standard cells (limit 2%)
  floorplan check: PASS
  11 passed, 0 failed
  SIGNOFF PARTIAL ventnor_ila_1600 (not signed off): 5 passed; not run: ...    (signoff run --early)

The 47 are the model tests, the eleven unit benches passed, and the 21 are the own checks' self-test.
Sign-off's lock, design, bench, coverage and mutants passed at 625 ps. The flow ran at full size through
detailed routing with the spares, the port registers at their pins and the routed hold repair's port
step, and the routed checks passed in the flow, func and shift modes (func: setup +9.0 ps at the slow
corner and hold +8.3 ps at the fast one on the flow's extraction, no unmatched, unextracted or
unconstrained end). The floorplan check passed on its placed layout, and its selftest passed its good
case and failed its ten bad copies and the missing file as expected (11 of 11). The early run passed, and
the equivalence check proved the routed netlist equal to the RTL in 16 s. CI ends at the routed database
(``5_route``), before the finishing stages, so its slack differs from sign-off's on ``6_final``. The run
took 6 minutes longer than release 2.0's (10 min 57 s), mostly the port step of the routed hold repair
and the floorplan selftest. It ran on the session's machine, whose system packages were already in
place, so a missing system install step would not have shown.
