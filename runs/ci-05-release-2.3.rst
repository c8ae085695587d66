CI entry point of release 2.3 with an empty HOME
================================================

``.ci/run`` ran once in a new clone of commit 95c6efd, with HOME set to a new, empty folder and every
other environment variable removed but PATH and ``FLOW_CPUS=8-14``, which pinned the flow to the cores
that the release's sign-off run left free (the thread count stayed at 8). It took 1,085 s (18 min 5 s)
and ran to its last step, the equivalence check, with no error from make. Its main lines::

  47 passed in 0.82s
  21 passed, 0 failed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  coverage     3 of 3 items passed, 56 s
  PASS  bench        16 of 16 items passed, 57 s
  PASS  mutants      2 of 2 items passed, 278 s
  route_verdict: PASS
  spares within 40 um of 32 counter registers: 76 inv (need 70), 44 nand (need 44), ...
  floorplan check: PASS
  11 passed, 0 failed
  SIGNOFF PARTIAL ventnor_ila_1600 (not signed off): 5 passed; ...    (signoff run --early)
  (the equivalence check of the routed netlist: exit 0 after 22 s)

The 47 are the model tests; the thirteen unit benches passed, the sender's new bench among them; the 21
are the own checks' self-test. The flow ran at full size through detailed routing, and the routed checks
passed in the flow, func and shift modes (func: setup +8.4 ps at the slow corner and hold +10.1 ps at
the fast one on the flow's extraction, 0 router violations). The floorplan check and its selftest (11 of
11) passed, and so did the early run and the equivalence check of the routed netlist.

An earlier run in a new clone of commit 226c2af (1,450 s) failed at the floorplan check: that layout
left 57 spare inverters within 40 um of the counter registers, against 70. Each cluster now has eight
inverters and five tie cells (0f29126, 95c6efd).

Not checked
-----------

The commits after 95c6efd change records, the README, the pending list's place (tb/pending) and the
order of make signoff's last steps; CI runs them on the landing. The 30-minute aim held with 12 minutes
in hand.
