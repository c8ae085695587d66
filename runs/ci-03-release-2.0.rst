CI entry point of release 2.0 with an empty HOME
================================================

``bash .ci/run`` ran once in a new clone of commit e166f3d (tag v2.0 and the README naming it), with
``CI=true``, no standard input, HOME set to a new, empty folder and every other environment variable
but PATH removed, which is stricter than CI. It took 10 min 57 s and exited 0. Its main lines::

  47 passed in 0.87s
  correlator16: pass, correlator64: pass, writer: pass, memories: pass, registers: pass,
  trim-control: pass, corr-pass: pass, stats: pass, bank: pass, slots: pass, indirect: pass
  21 passed, 0 failed
  LOCK PASS
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 7 s
  PASS  coverage     3 of 3 items passed, 48 s
  PASS  bench        16 of 16 items passed, 53 s
  PASS  mutants      2 of 2 items passed, 197 s
  SIGNOFF PARTIAL ventnor_ila_1600 (not signed off): 5 passed; not run: gatesim, size, ...
  route_verdict: PASS
  floorplan check: PASS
  SIGNOFF PARTIAL ventnor_ila_1600 (not signed off): 5 passed; not run: ...    (signoff run --early)

The 47 are the model tests, the eleven unit benches passed, and the 21 are the own checks' self-test,
now with the solver's reset proof and its planted output fault. Sign-off's lock, design, bench,
coverage and mutants passed at 625 ps. The flow ran at full size through detailed routing and the
routed checks in the flow, func and shift modes (func: setup +12.5 ps at the slow corner and hold
+6.3 ps at the fast one on the flow's extraction, no unmatched, unextracted or unconstrained end),
the floorplan check and the early run passed on its placed database, and the equivalence check
proved the routed netlist equal to the RTL in 15 s. CI ends at the routed database (``5_route``),
before the finishing stages, so its slack differs from sign-off's on ``6_final``. The run installed
its Python test package itself. It ran on the session's machine, whose system packages were already
in place, so a missing system install step would not have shown.
