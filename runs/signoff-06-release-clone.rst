Sign-off from a fresh clone of release 1.0
==========================================

``make signoff`` ran in a fresh clone of tag v1.0 (commit 77c46d1) with an empty build folder. It took
43 min 54 s and gave SIGNOFF PASS::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ventnor_ila: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of the same run::

  equivalence of the routed netlist: EQUIVALENT, exit 0
  reserved_tracks: PASS
  model_check: PASS (slow)
  model_check: PASS (fast)
  scan_flush: PASS
  reset_x: PASS

``record`` compared every figure with runs/signoff.csv and found them equal, so the release commit
rebuilds the layout of signoff-05 and release-1.0. runs/signoff.csv was not written again.
