CI entry point of release 3.0 at the power and area goals
=========================================================

``.ci/run`` ran in a new clone of commit 1868225 (synthesis at high effort, the routed LVT to RVT step,
the clock tree's buffers up to BUFx12f, and tb/pending without the two goal rows) with HOME set to a new,
empty folder and every other environment variable removed but PATH and TERM. It passed in 1,197 s (19 min
57 s), within the 30-minute aim. In its first 7 minutes the timing class reports, clock reports and layout
picture of the signed-off block ran on cores 12 to 14, so the time is not the entry point's own. Main
lines::

  47 passed in 0.93s
  slots: pass in 1026 ms
  ring: pass in 2217 ms
  count_reached_proof: PROVED
  21 passed, 0 failed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        16 of 16 items passed, 57 s
  PASS  mutants      2 of 2 items passed, 250 s
  route_verdict: PASS
  PENDING floorplan_utilization: utilization 63.0% is not within 2 points of 56%
  floorplan check: PASS
  PASS  constrained  19 of 19 items passed, 132 s

The equivalence proof of the routed netlist ended last, with exit 0 after 16 s. The floorplan check
reports the utilization as the pending miss that tb/pending lists. The routed block's checks pass with no
other pending row. The entry point does not run the goals check.
