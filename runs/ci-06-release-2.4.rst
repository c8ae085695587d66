CI entry point of release 2.4 with an empty HOME
================================================

``.ci/run`` ran in new clones with HOME set to a new, empty folder and every other environment variable
removed but PATH (and ``FLOW_CPUS=0-7`` in the second run, which is the default).

The first run, of commit 7f6dfa4 (the layout of f71ddd6 with the release's records), ran alone on the
machine and failed at the floorplan check after 970 s::

  spares within 40 um of 32 counter registers: 72 inv (need 70), 33 nand (need 44), 18 nor (need 8), 19 aoi (need 17), ...
  MISS the spares within 40 um of the counters fall short: 33 nand of 44
  floorplan check: FAIL

Each spare cluster then got six NAND2 in place of four, and a third try also centred each cluster on its
place, because with the larger clusters the middle of one fell into the next bin (b3d65b7).

The second run, of commit b3d65b7, passed in 2,337 s (38 min 57 s) and ran to its last step, the
equivalence check. It ran beside a whole ``make signoff`` of the same commit on cores 8 to 14, whose
flow and sign-off run shared the machine for most of that time, so the figure is not the entry point's
own time. The first run reached the floorplan check alone in 970 s, and the steps after it took about 4
minutes in release 2.3's run, so the entry point alone takes about 20 minutes, within the 30-minute aim;
no run of it alone to its end was made in this release. Main lines of the second run::

  47 passed in 0.82s
  21 passed, 0 failed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 7 s
  PASS  coverage     3 of 3 items passed, 55 s
  PASS  bench        16 of 16 items passed, 61 s
  PASS  mutants      2 of 2 items passed, 216 s
  route_verdict: PASS
  spares within 40 um of 32 counter registers: 73 inv (need 70), 56 nand (need 44), 20 nor (need 8), 18 aoi (need 17), ...
  floorplan check: PASS
  11 passed, 0 failed
  (the equivalence check of the routed netlist: exit 0 after 20 s)

The thirteen unit benches and the TIMEOUT compare's proof passed among the first steps. In the routed
checks the func mode read +0.7 ps of setup at the slow corner on the flow's extraction, at the peer link
input ``peer_rx_data[43]``, which the port window check of that layout then failed at sign-off
(runs/signoff-13-release-2.4.rst).

Run of 93e1b79 (the layout of ff7c885)
--------------------------------------

The third run, of commit 93e1b79 (the port step of ff7c885 with its sign-off record and the empty
tb/pending), ran alone on the machine, in a new clone with HOME set to a new, empty folder and only PATH
besides. It passed in 1,096 s (18 min 16 s), within the 30-minute aim, and ran to its last step, the
equivalence check of the routed netlist::

  47 passed in 0.85s
  21 passed, 0 failed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 6 s
  PASS  coverage     3 of 3 items passed, 69 s
  PASS  bench        16 of 16 items passed, 80 s
  PASS  mutants      2 of 2 items passed, 269 s
  route_verdict: PASS
  spares within 40 um of 32 counter registers: 73 inv (need 70), 56 nand (need 44), 20 nor (need 8), 18 aoi (need 17), ...
  floorplan check: PASS
  11 passed, 0 failed
  PASS  constrained  19 of 19 items passed, 132 s
  (the equivalence check of the routed netlist: exit 0 after 18 s)

The routed checks read +12.9 ps of setup at the slow corner and +7.1 ps of hold at the fast corner in the
func mode on the flow's extraction. A 7-second drawing of the layout picture ran beside its first minute.

A fourth run, of commit ca9745b (after the port step and the metal-only load step moved to tools/), ran
alone in a new clone the same way and passed in 995 s (16 min 35 s), with the same checks passing
(``route_verdict: PASS``, ``floorplan check: PASS``, the equivalence check of the routed netlist exit 0
after 21 s).
