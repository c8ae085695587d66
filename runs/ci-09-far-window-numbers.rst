CI entry point of release 3.0 with far window numbers and an empty HOME
=======================================================================

``.ci/run`` ran in a new clone of commit 99ef014 (the slot table's far window numbers and own slot
release, their bench cases and the records of the layout of ee24b50) with HOME set to a new, empty folder
and every other environment variable removed but PATH and TERM. A read-only review ran beside it, with
its runs pinned to three cores that the entry point's flow and simulations do not use. It passed in 933 s
(15 min 33 s), within the 30-minute aim. Main lines::

  47 passed in 1.38s
  slots: pass in 943 ms
  sender: pass in 98 ms
  ring: pass in 3947 ms
  count_reached_proof: PROVED
  21 passed, 0 failed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  coverage     3 of 3 items passed, 54 s
  PASS  bench        16 of 16 items passed, 57 s
  PASS  mutants      2 of 2 items passed, 220 s
  PENDING floorplan_utilization: utilization 63.9% is not within 2 points of 56%
  floorplan check: PASS
  12 passed, 0 failed
  PASS  placement    2 of 2 items passed, 10 s
  PASS  constrained  19 of 19 items passed, 99 s

The slot table bench takes about 0.6 s more than before with its far cases. The equivalence proof of the
routed netlist ended last, with exit 0 after 15 s. The floorplan check reports the utilization as a
pending miss, listed in tb/pending, and passes on its other rules. The entry point does not run the
goals, so the two goal misses do not show in it.

Second run: 7a6d3f4
--------------------

After the slot table bench's take check was made exact and the review rows were written, ``.ci/run`` ran
again in a new clone of 7a6d3f4 in the same way, alone on the machine. It passed in 928 s (15 min 28 s),
with the same lines but for the times (slot table bench 1,529 ms, ring bench 3,126 ms, mutants 217 s).
