CI entry point with an empty HOME
=================================

``bash .ci/run`` ran once in a new clone of commit 399c89d (the layout inputs of c4866ce) with
``CI=true``, no standard input and HOME set to a new, empty folder, as CI runs it on a landing. It had
not been repeated since the simulator and hold-stage changes of release 1.0. It took 724 s and exited
0. Its main lines::

  47 passed in 0.80s
  memories: pass in 65 ms
  19 passed, 0 failed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 6 s
  PASS  coverage     3 of 3 items passed, 51 s
  PASS  bench        15 of 15 items passed, 58 s
  PASS  mutants      2 of 2 items passed, 246 s
  route_verdict: PASS
  floorplan check: PASS
  SIGNOFF PARTIAL ventnor_ila (not signed off): 5 passed; not run: ...    (signoff run --early)
  CI exit 0 after 724 s

The 47 are the model tests, the four unit benches passed, and the 19 are the own checks' self-test.
The flow ran at full size through detailed routing and the routed checks, and the early run passed
on its placed database. The equivalence check proved the routed netlist equal to the RTL in 15 s
(its runner's closing line is quoted with the tool notes, section Equivalence and views). The run installed its Python test
package itself. It ran on the session's machine, whose system packages were already in place, so a
missing system install step would not have shown.
