CI entry point of release 1.2 with an empty HOME
================================================

``bash .ci/run`` ran in a new clone of commit d0578a5 beside the locked files, with ``CI=true``, no
standard input, HOME set to a new, empty folder and no other variable of the session's environment than
PATH. It took 13 min 4 s and exited 0. Its main lines, in order: the model tests, the memory wrapper
bench, the own checks' self-test, release 1.1's source checks, the register file bench of the patched copy,
the ECO's source checks, release 1.1's flow through detailed routing with its routed checks, the floorplan
check, the early run, release 1.1's equivalence check, the ECO stage's routed checks and the ECO's
equivalence check::

  47 passed in 0.81s
  memories: pass in 46 ms
  19 passed, 0 failed
  PASS  bench        15 of 15 items passed, 40 s
  PASS  mutants      2 of 2 items passed, 169 s
  registers: pass in 234 ms
  PASS  bench        16 of 16 items passed, 41 s
  PASS  mutants      2 of 2 items passed, 167 s
  route_verdict: PASS
  floorplan check: PASS
  SIGNOFF PARTIAL ventnor_ila (not signed off): 5 passed; ...
  route_verdict: PASS

Both source checks also passed lock, design and coverage, and the two equivalence checks, of release
1.1's routed netlist and of the ECO's, ended equivalent with exit 0 after 13 s and 14 s.

The first attempt, at a626607, failed at its last step: the ECO's equivalence target named the ECO's
``6_final.odb``, which only ``make signoff`` writes, and CI's flow ends at the ECO stage's ``5_route.odb``.
The target now takes the newest of the two, as the release's does. The ECO stage and its routed checks
take about two minutes after the base route, so CI runs them. The run was on the session's machine,
whose system packages were already in place, so a missing system install step would not have shown
(``patch`` is installed by .ci/run where it is missing).
